Channel cells and legalization at the top
=========================================

The channels beside the slices may only hold taps, the position and edge
ties and the repeaters of the resets, the test controls and the ring and scan
returns. The floorplan script places those cells itself and fixes them. These
runs decided how the rest of the top is kept out of the channels during
placement, on the full top netlist with the placed-slice abstract.

Exclusive region from the floorplan on
--------------------------------------

We first put the channel cells into one group in an exclusive region with
five boxes. Global placement moved the group's cells across the whole span of
the region, over the slices. Once the channel cells were fixed, it stopped at
once::

   [WARNING GPL-0306] GPL component has no placed instances.
   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being -nan.

The region was therefore dropped from the floorplan, and the channels carry
soft placement blockages instead.

Soft blockages alone
--------------------

Global placement does not respect soft blockages. It left the lane drivers
next to the first slice's west pins in channel 0, and legalization kept them
there::

   FAIL top:channel_cells   7675 cells in 5 channels, 127 not taps, ties or repeaters _16842_ _16843_ _16846_

The place script now closes the channels with hard blockages for global
placement alone and removes them afterwards, because a hard blockage takes
the channel rows from the legalizer (7,531 endcaps and taps failed the
rows check in that attempt). The cells that global placement still leaves in a
channel (91 here) are moved back west of it. For legalization and repair, an
exclusive region made of the channel boxes holds the fixed channel cells, so
that new buffers stay out.

Region and row edges
--------------------

With the rows cut 0.54 um short of the die edges, the placement check read
past the last row of the region::

   Error: top_place.tcl, 155 vector::_M_range_check: __n (which is 726) >= this->size() (which is 725)

The die is now 2.16 um taller than a slice at each end, and the core ends
with the slices. 2.16 um is a multiple of both the row height and the M4
pitch, so the slice pins stay on the top's M4 tracks, and the outermost rails
keep their vias (no PDN-0195 warnings).

Slew repair
-----------

repair_design reported the lane inverters into the slice pins as repaired
and changed nothing, which left ten drivers over the 320 ps limit. The
slice's lane inputs present 11 fF each. A 20% slew and capacitance margin
makes it act.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Cells in channels that do not belong
     - Max slew violations
     - Setup WNS at SS
   * - Soft blockages, no repair margin
     - not checked
     - 10 (worst 350.9 ps)
     - +37.5 ps
   * - Soft blockages, 20% margin
     - 127
     - 0
     - +52.9 ps
   * - Hard blockages for global placement, eviction, exclusive region, 20% margin
     - 0
     - 0
     - +48.9 ps

Not checked
-----------

Legalization moves the evicted cells up to 50 um. Their nets are longer, and the worst
slack fell by 4 ps. No cell was routed, so the channel mouths at
the first slice have not been judged for congestion.
