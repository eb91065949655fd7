Global routing overflow past the SRAMs
======================================

With the SRAM registers in the channels, about 160 nets a channel must reach
the logic band, and the SRAMs block Metal1 to Metal4 between them. The only
ways are the 4.8 um strip between the SRAMs' west ends and the die edge, and
the rows beside their east ends. With the layer adjustments that the flow had
(65% on Metal2, 50% on Metal3, 15% above), the first route left 428 tracks
of overflow on 204 gcell edges, and the stage ended with 210 tracks on 126
edges. The tightest area, (0, 216) to (28.8, 244.8) um, needed 126% of what
detailed routing can fill. The congestion report put the overflow in three places: the west strip beside
banks 1 and 2 (capacity 11, usage 18 on every gcell edge; the nets were the
read data ``u_read.g_bank[*].data``), the port column on the east edge
(26 against 27 to 29) and the rows beside the east end of bank 2 (19 against
20 to 22).

Tries that failed
-----------------

* SRAMs 4.8 um further from the west die edge, to widen the strip: the
  demand there rose from 18 to 30 tracks, and overflow from 428 to 718 tracks
  after the first route (449 at the end).
* 100 rounds of congestion repair in place of 30: the router gave up after
  26 rounds with the same 428 and 210 tracks.
* A region adjustment of 0 in the strip: region adjustments only take
  capacity away, and nothing changed.

Fix
---

The reserve of 65% on Metal2 and 50% on Metal3 is for pin access, and buys
speed in detailed routing. This partition routes in seconds, so every layer
now keeps 15%. That cleared the overflow in a trial, and the detailed router
finished it with 0 violations. The first build of the flow, from a synthesis
run with 6 threads in place of 8 (12,154 cells), still left one track, and
the build stopped::

    Global route of tnr_ref left overflow, see build/tnr_ref/orfs/reports/ihp-sg13g2/tnr_ref/base/congestion.rpt

The track was at (741.6, 316.8) um, beside the east end of bank 2, where the nets of
the south channel turn into the band. The rows beside the east end of each
inner SRAM, 80 um wide from the far side of the channel to the band, now take
cells at half density. Global routing then ends clean, and ``make grt`` stops
on any overflow left by the last route of the stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Layer adjustments
     - Beside the SRAM ends
     - Overflow after the first route (tracks)
     - Overflow at the end of the stage (tracks)
     - Tightest area
   * - Flow as it was
     - 65, 50, 15, 15%
     - full density
     - 428
     - 210
     - 126%
   * - SRAMs 4.8 um further in
     - 65, 50, 15, 15%
     - full density
     - 718
     - 449
     - 130%
   * - Trial
     - 15% on all
     - full density
     - 0
     - 0
     - 108%
   * - First build
     - 15% on all
     - full density
     - 0
     - 1
     - 111%
   * - Final
     - 15% on all
     - half density, 80 um
     - 0
     - 0
     - 106%

The detailed router then needed six passes (234 violations after the first)
and left none. Antenna repair put 11 diodes in at global route, and 10 more
for the 55 violations found after detailed routing, which one more pass
routed clean. Not checked: whether the
half-density rows cost setup. The slack at global route fell from 1.05 ns in
the trial to 0.74 ns, but the two runs also differ in their synthesis.

Budgets by interface
--------------------

Synthesis with the partition's port budgets set by interface (commit
cad808b) gave 12,164 cells, and the global route ended with five gcell edges
one track over the reserve, all with free tracks, around (698 to 749, 317 to
367) um beside bank 2's east end::

    [INFO GRT-9010] 5 gcell edges exceed the adjusted capacity by 5 tracks; all have free tracks.

The rows beside the SRAM ends now take cells at 40% density. That left one
edge, one track over the reserve at (698.4, 352.8) um::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.

The global route gate of both levels now passes edges over the reserve that
still have free tracks, as the top's gate already did, and stops on an edge
short of tracks. Detailed routing of that layout ended with no violation.
