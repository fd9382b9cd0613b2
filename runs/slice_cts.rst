Slice clock tree
================

The slice builds one tree for ``clk`` and one for ``ring_clk`` from the
placed database (``make slice-cts``). Every buffer is ``BUFx12_ASAP7_75t_L``,
and clock wires are estimated on M5 (19 ohm/um) in place of the platform's
51 ohm/um. The constraints are read again with ``::clock_tree_built`` set,
so the port budgets count from the registers' mean arrival, and then setup
and hold are repaired with both the SS and the FF Liberty loaded. Hold
repair keeps a margin of 10 ps for the routed parasitics. Figures in this
record use placement parasitics and the typical-only SRAM view, so they are
estimates.

The budget inside the slice is about 280 ps of insertion at SS. Latencies
below are the mean of early and late arrival at each register and SRAM
clock pin, as the port budgets count them.

First tree
----------

The tree builder puts macros on a tree of its own. We therefore took the
five SRAM clock pins off the net before the build and hung each one on the
nearest leaf net of the ungated registers afterwards. That left the SRAMs
late and slow, because their clock pins lie at the outer ends of the
macros, 13 to 61 um from the nearest leaf buffer::

   clkbuf_leaf_133_clk_regs/Y (BUFx12_ASAP7_75t_L)   15   69.1   71.0   46.5  341.7 ^
   u_ctx2.u_macro/clk (fakeram_256x128)                         193.0   83.4  425.1 ^

The same report showed where the registers' insertion went. The port's
``BUFx2`` driver model charged the wire to the centre of the tree to every
register::

   clk (in)                                      2   23.9  194.8   89.6   89.6 ^
   clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_L)      1    1.4   20.3   54.2  143.8 ^

A second attempt put a buffer on each clock port before the build. The tree
builder then skipped both nets (``CTS-0105 Net "clk" already has clock
buffer``), built only the gated branches and balanced them with 136 delay
buffers. Insertion rose to 598 ps and we stopped that run.

Fix
---

- The port buffers go in after the build, beside each clock pin, so the
  driver model sees one buffer input.
- Each SRAM gets its own buffer beside its clock pin, driven from the net
  that feeds the nearest ungated leaf buffer. The pin is then one buffer
  deep, like the registers of that leaf.

.. list-table::
   :header-rows: 1

   * - Figure at SS (FF in brackets)
     - First tree
     - Final tree
   * - ``clk`` insertion, minimum (ps)
     - 295.5 (159.5)
     - 242.0 (149.0)
   * - ``clk`` insertion, mean (ps)
     - 319.2 (173.4)
     - 266.8 (163.1)
   * - ``clk`` insertion, maximum (ps)
     - 400.2 (248.3)
     - 297.1 (186.8)
   * - SRAM clock pins (ps)
     - 366 to 400
     - within the register spread
   * - ``ring_clk`` insertion, mean (ps)
     - 104.9 (57.9)
     - 103.1 (62.6)
   * - Setup WNS before repair (ps)
     - -132.8
     - -79.6
   * - Hold WNS at FF before repair (ps)
     - -70.5
     - -28.4
   * - Setup WNS and TNS after repair (ps)
     - +1.2, 0
     - +3.8, 0
   * - Hold WNS after repair, SS and FF (ps)
     - +17.2, +2.9
     - +25.4, +8.1
   * - Hold buffers
     - 2,340
     - 2,482

The step takes about 75 s on 6 threads.

Open items
----------

- Hold repair adds about 2,500 buffers, most of them on the scan hops,
  which have no logic between flops. Only the maximum insertion of 297 ps
  is over the 280 ps budget, and flat timing must show that the 595 ps cap
  holds.
- The worst setup path after repair starts at ``w_pos[1]``, whose paths are
  bounded by one period instead of a clocked check. It meets that bound by
  3.8 ps.
- The 16 queue clock gates stand on the builder's macro tree, and their
  branches are balanced only as a whole against the register tree.
