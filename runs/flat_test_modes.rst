Flat timing in the test modes
=============================

Flat timing (``make flat-timing``) reads both levels' final netlists with
the SPEF of each level, one OpenSTA session a mode and corner. These runs
used the working build, whose databases equal release 1.1's.

Cause
-----

In the shift mode the SDC holds ``scan_en`` at 1 by case analysis. OpenSTA
then passes no clock through an ``ICGx1_ASAP7_75t_R`` whose SE pin is held
at 1, and times nothing launched or captured by the registers behind it.
Those are the 16 entries of each slice's request queue, 126 flops an entry.
A probe session of the old check counted the register data pins without a
setup path::

   mode func:  59325 register data pins, 19043 with no setup path; queue entry pins 24192, 8064 of them with none
   mode shift: 59325 register data pins, 35223 with no setup path; queue entry pins 24192, 24192 of them with none

In the functional mode the 8,064 pins without a path are the entries' SE
pins, which the case value holds. In the shift mode none of the entries'
pins had a path, so the old check passed the shift mode with 8,064 of the
18,759 scan flops untimed. The flow check of the placed slice in CI had
skipped the shift mode's endpoint check for the same reason. Run on the
shift mode, it reports ``There are 2016 unconstrained endpoints`` (the
queue entries of one slice).

The specification defines no capture mode, so the capture cycle and the
switch of ``scan_en`` were timed nowhere.

Fix
---

- The shift mode of flat timing and of the flow check holds only the scan
  flops' SE pins at 1. The clock gates take ``scan_en`` as data with its
  port budget of 4,000 ps.
- Flat timing has a third mode, ``capture``: the shift mode's constraints
  with ``scan_en`` free. The functional and scan inputs of every flop are
  then timed at 10 ns, and ``scan_en`` reaches every SE pin, which times
  its switch on either side of a capture cycle at the shift clock.
- Flat timing fails when a scan flop's scan input has no setup path
  (``registers:`` line). The test ``tests/flat_timing_fails.sh`` now also
  holds every SE pin at 1 in a copy of the shift SDC and expects that
  failure.

The first capture run failed setup by 4,421.8 ps, because the shift SDC
times ``scan_en`` against ``clk`` alone and its paths into the ring node's
flops then fell under the ``clk`` to ``ring_clk`` crossing bound of
1,176 ps::

   flat capture SS: setup WNS -4421.8 ps, TNS -1909826.6 ps, hold WNS 7.9 ps, TNS 0.0 ps
   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_slice3/u_ring_node.stage_data[12]$_DFFE_PP_

The tester drives ``scan_en`` in step with both shift clocks, so the
capture mode gives it the same budget against ``ring_clk`` and counts each
clock's launch only toward its own flops.

Results
-------

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Scan flops untimed
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - shift SS, before
     - 8,064 of 18,759
     - +373.3
     - +26.1
   * - shift FF, before
     - 8,064 of 18,759
     - +765.0
     - +5.4
   * - func SS and FF, after
     - 0
     - +5.4 (SS)
     - +5.4 (FF)
   * - shift SS and FF, after
     - 0
     - +373.3 (SS)
     - +5.4 (FF)
   * - capture SS and FF, after
     - 0
     - +373.3 (SS)
     - +5.4 (FF)

The figures after the fix come from ``make checks`` on the working build.
The queue entries add no worse path in the shift mode, so its figures did
not move. The worst hold at a switching SE pin is +6.3 ps at FF, from
``scan_en`` to ``u_ingress_tx.skid_q[10]`` of the top. Into the slices the
switch has at least 74.9 ps of hold and 4,494.8 ps of setup.

At-speed capture
----------------

A launch and a capture pulse at the functional clocks, with ``scan_en`` low
and ``test_mode`` high, were timed nowhere. Flat timing has a fourth mode,
``atspeed``, for them: the functional constraints with ``test_mode`` held
at 1. Test mode disables the SRAMs and takes both resets from their pins
past the synchronizers, so ``rst_n`` then reaches the core reset registers
through the bypass, under the 1,176 ps bound of the functional SDC. The
switch of ``scan_en`` around the two pulses stays with the capture mode at
the shift clock.

On the working build (run atspeed_mode, commit b993dd5 of the check) the
mode passes, with the functional mode's figures::

   flat atspeed SS: setup WNS 5.4 ps, TNS 0.0 ps, hold WNS 16.9 ps, TNS 0.0 ps
   flat atspeed FF: setup WNS 272.0 ps, TNS 0.0 ps, hold WNS 3.7 ps, TNS 0.0 ps
   registers: 0 of 18764 scan flops without a timed scan input

``tests/flat_timing_fails.sh`` has a third case for it. A copy of the
functional SDC bounds the path from ``rst_n`` to the D pin of the top's
core reset register to 300 ps. The func mode has no such path and passes,
and the atspeed mode fails on it::

   flat atspeed SS: setup WNS -424.6 ps, TNS -424.6 ps, hold WNS 16.9 ps, TNS 0.0 ps
   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_reset.core_reset_n$_DFF_P_

Sign-off's own modes were not changed, and its figures are those of its
runs.
