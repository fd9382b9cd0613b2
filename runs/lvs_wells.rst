The top's n-well item of lvs
============================

Sign-off of the top reports n-wells without a tap inside the slices, while
the slice's own run passes the same item on the same GDS. We ran the item
again with ``signoff run signoff/pdc_cache.toml --only lvs`` (signoff 1.6d)
on the working build, whose databases equal release 1.1's::

    OPEN  lvs          6 of 7 items passed, 292 s
            fail wells: 2208 n-wells reach no tap (fill every row): 241.164,109.62 um,
                 441.612,109.62 um, 140.94,109.62 um, 341.388,109.62 um, 441.612,214.92 um and 2203 more
            note: traced to their pins, and not checked inside: pdc_slice

The count is the same as in release 1.0 and 1.1. Every printed marker is
the middle of a slice's n-well that spans the whole slice width.

The n-wells of a slice
----------------------

``scripts/well_taps.py build/pdc_slice/final.gds pdc_slice --groups``
counts the slice's n-wells by their west edge and width. All 737 hold a
tap, and 2,208 is four times 552.

.. list-table::
   :header-rows: 1

   * - From x (um)
     - Width (um)
     - N-wells
     - Place in the slice
   * - 0
     - 5.994
     - 326
     - west strip, beside both macro rows
   * - 0
     - 91.800
     - 71
     - middle band (63), and four rows at each of the north and south edges
   * - 26.784
     - 11.934
     - 14
     - rows at the four ends of the pair channels
   * - 59.508
     - 32.292
     - 163
     - east of ctx3
   * - 76.248
     - 15.552
     - 7
     - rows at the two ends of the tag channel
   * - 82.242
     - 9.558
     - 156
     - east of the tag

Only one set of whole groups adds up to 552: the west strip, the full-width
n-wells and the n-wells east of the tag (326 + 70 + 156, with one of the
71 full-width n-wells, a half-height one at the edge, among the others).
The printed markers agree with that set. A scratch session counted the tap
cells whose n-type diffusion lies in each n-well. Every n-well of every
group holds a ``TAPCELL_ASAP7_75t_L`` at each end, and the wider ones hold
more at the 25 um tap distance, so neither the number, the orientation nor
the place of the taps separates the 552 from the other 185.

``make well-taps`` traces the merged top GDS and finds 5,303 n-wells, each
holding a tap, 2,948 of them tapped only by the slices' own taps.

Result
------

The item stayed a ``tool:`` row in ``signoff/pending``, with our trace in
its place. One difference between the levels was seen and not tried: the
slice used ``TAPCELL_ASAP7_75t_L`` (LVT is its first flavour) and the top
``TAPCELL_ASAP7_75t_R``. It was tried later (see "Tap master" below).

Tried again
-----------

After sign-off's guide for closing timing and layout changed, the item was
run once more, ``signoff run signoff/pdc_cache.toml --only lvs`` (signoff
1.6d) on the same working build, with a fresh output folder. It gave the
same line, ``fail wells: 2208 n-wells reach no tap``, with the same first
markers (241.164, 109.62 um and on) and the same note that ``pdc_slice`` is
traced to its pins and not checked inside. The row stays ``tool:``.

Tap master
----------

The one difference between the levels that had not been tried was tried
in a scratch build on the working build's databases:

1. In OpenROAD, every ``TAPCELL_ASAP7_75t_L`` of the slice's final database
   (3,329 instances, taps and end caps) was swapped to
   ``TAPCELL_ASAP7_75t_R`` by ``swapMaster``. The two masters have the same
   size and pins, so no wire moved. The slice's DEF and GDS were written
   again with the flow's own stream-out, and the top's GDS was merged again
   from its unchanged DEF and the new slice GDS.
2. ``signoff run signoff/pdc_slice.toml --only lvs,drc`` on the new slice
   GDS and database: lvs 7 of 7 items passed, drc 3 of 3.
3. ``signoff run signoff/pdc_cache.toml --only lvs`` on the new top GDS::

     PASS  lvs          7 of 7 items passed, 253 s
             note: traced to their pins, and not checked inside: pdc_slice
             note: nothing fails under the pending row pdc_cache:lvs:wells in signoff 1.6d: remove the row if its fault is mended

So the top's n-well item accepts the slices' n-wells once they are tapped
by the same master as the top's own. Why 185 of each slice's 737 n-wells
passed with the other master was not found. The slice's floorplan now
places ``TAPCELL_ASAP7_75t_R`` as taps and end caps, and the pending row
is removed. Release 1.2, built from a clean checkout with that floorplan,
passes the item at both levels (runs/release_1_2.rst)::

   PASS  lvs          7 of 7 items passed, 498 s
   wells: 0 n-wells reach no tap (fill every row)
