Reset tree of the top
=====================

The core reset leaves its synchronizer at the bypass mux
``u_core_reset.u_bypass`` and reaches 1,412 flip-flop ``RESET_B`` pins and
the four partitions' ``rst_n``. Until now the flow left its buffering to
timing-driven placement and the placement's repair, which strung 262 buffers
along it, 2 to 17 deep. The reset then reached its pins between 0.40 and
4.95 ns after the synchronizer at the slow corner. The APB reset
(``u_regs.u_apb_reset.u_bypass``) reaches five pins and needs no tree. The
reset ports reach only the synchronizers' first stages, and the flip-flops
without a reset have their ``RESET_B`` tied high, so neither is a reset net
in this sense.

``make reset-report LEVEL=tnr_top RESET_STAGE=place`` on the placement that
commit 75483b0 builds, the flow before the change, gave::

    reset: u_core_reset.u_bypass/X repeaters 262, area 2113.8 um2, cells sg13g2_buf_1 209 sg13g2_buf_2 40 sg13g2_buf_4 8 sg13g2_buf_8 5
    reset: u_core_reset.u_bypass/X repeaters from root to reset pin (min max) 2.000 17.000
    reset: u_core_reset.u_bypass/X slow recovery: 1412 paths, slack (worst best) 1.217 5.797, arrival at the reset pins (min max) 1.018 5.564, after the root (min max) 0.402 4.947

Fix
---

``flow/tnr_top/reset_tree.tcl`` runs as ``PRE_RESIZE_TCL``, after global
placement and the scan stitching and before the placement's repair. It
traces every ``RESET_B`` pin up through buffers and inverters to the first
other cell, which is a synchronizer's output. Behind each synchronizer with
more than eight loads it takes out the buffers that placement had added and
builds a tree from the loads up. The loads are cut by location into groups
of at most eight, a partition pin counting twice for the antenna diode that
global routing puts beside it. Each group gets a buffer on the row site
nearest its centre, and the buffers are grouped in turn until one root
buffer is left. Each buffer is the smallest whose drive resistance times its
estimated load stays under 0.3 ns, and whose drive resistance times the wire
part of that load stays under 0.15 ns. The flow's detailed placement then
legalizes the buffers with the rest (median move 10.5 um, largest 26.3 um).

The tree's buffers and nets are kept from later repair. In a trial on the
same global placement with the nets left free, the placement's repair put
buffers of its own on 82 of the 177 leaf nets. In a trial with the load
rule alone, the placement's repair judged two nets near the root at risk
from switching neighbours, which the wire rule removed. The router's own
lines behind both trials are kept with the tool notes. Because a kept net
refuses new connections, ``antenna.tcl`` opens it for the diode beside a
partition pin and keeps it again afterwards.

Results
-------

Before is commit 75483b0, after is commit 199730c, both from ``make place
cts grt LEVEL=tnr_top THREADS=6`` and ``make reset-report`` at each stage in
functional mode. Placement has ideal clocks, the clock tree stage propagated
clocks with placement parasitics, and global routing its own parasitics.
Insertion delay is the arrival of the reset's release at the ``RESET_B``
pins, which includes the clock latency once the tree is built. The delay
after the synchronizer is that arrival less the arrival at the mux output.

.. list-table::
   :header-rows: 1

   * - Core reset
     - Placement, before
     - Placement, after
     - Clock tree, before
     - Clock tree, after
     - Global route, before
     - Global route, after
   * - Buffers on the reset nets
     - 262
     - 205
     - 252
     - 205
     - 262
     - 205
   * - Their area (um2)
     - 2,114
     - 2,406
     - 2,047
     - 2,406
     - 2,150
     - 2,406
   * - Buffers from synchronizer to pin
     - 2 to 17
     - 4
     - 3 to 15
     - 4
     - 3 to 15
     - 4
   * - Delay after the synchronizer, slow (ns)
     - 0.40 to 4.95
     - 0.87 to 1.30
     - 0.59 to 3.30
     - 0.87 to 1.30
     - 0.60 to 3.31
     - 0.87 to 1.15
   * - Insertion delay, slow (ns)
     - 1.02 to 5.56
     - 1.62 to 2.05
     - 3.77 to 6.48
     - 4.17 to 4.60
     - 3.71 to 6.42
     - 4.10 to 4.38
   * - Insertion delay, fast (ns)
     - 0.43 to 2.34
     - 0.70 to 1.03
     - 1.66 to 2.79
     - 1.86 to 2.19
     - 1.59 to 2.72
     - 1.74 to 1.88
   * - Worst recovery slack, slow (ns)
     - 1.217
     - 4.744
     - 2.670
     - 4.570
     - 2.729
     - 4.695
   * - Worst recovery slack, fast (ns)
     - 4.631
     - 5.947
     - 5.252
     - 5.908
     - 5.268
     - 6.078
   * - Worst removal slack, slow (ns)
     - 1.098
     - 1.616
     - 1.168
     - 1.474
     - 1.146
     - 1.551
   * - Worst removal slack, fast (ns)
     - 0.418
     - 0.656
     - 0.429
     - 0.584
     - 0.450
     - 0.608
   * - Largest slew at a reset pin (ns)
     - 0.440
     - 0.225
     - 0.573
     - 0.225
     - 0.483
     - 0.262
   * - Standard-cell area (um2)
     - 712,058
     - 712,350
     - 765,954
     - 764,653
     - 776,990
     - 776,013

The tree has 154 ``sg13g2_buf_2``, 31 ``sg13g2_buf_4``, 16 ``sg13g2_buf_8`` and
4 ``sg13g2_buf_16``. The APB reset is the same in both runs, with worst
recovery slack 18.72 ns and removal slack 0.33 ns at placement. The area
at global routing includes the partition-pin diodes. The difference in
total area beyond the reset buffers comes from the later repairs, which
settle differently on each placement: the clock tree stage added 608 hold
buffers after the change against 632 before, and global routing 192 against
158.

The rest of the timing comes from the stage targets' own reports, and at
placement from ``make top-report``, whose hold figure is with ideal clocks
and before hold repair:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Hold, fast (ns)
     - Global-route overflow
   * - Placement, before
     - 0.530
     - -0.425 at the worse corner
     -
     -
   * - Placement, after
     - 0.539
     - -0.432 at the worse corner
     -
     -
   * - Clock tree, before
     - 0.53
     - 0.26
     - 0.08
     -
   * - Clock tree, after
     - 0.50
     - 0.26
     - 0.08
     -
   * - Global route, before
     - 0.47
     - 0.20
     - 0.08
     - 24 edges by 25 tracks, free tracks
   * - Global route, after
     - 0.45
     - 0.14
     - 0.05
     - 19 edges by 19 tracks, free tracks

The worst hold paths at global routing end at ``u_fetch.u_read_data.skid_data``
and ``u_fetch.u_vector.beat_vectors``, away from the reset, in both runs.
``make equivalence LEVEL=tnr_top`` passed on the placement after the change.

Routed layout
-------------

The layout after the change then went on with ``make route final
LEVEL=tnr_top THREADS=6``. Detailed routing ended with no violation and no
antenna net, and the ECO on the routed database added no cell and no diode,
so no repair after routing had to touch a kept net. ``make reset-report
LEVEL=tnr_top RESET_STAGE=final`` on the extracted parasitics gave::

    reset: u_core_reset.u_bypass/X repeaters 205, area 2405.9 um2, cells sg13g2_buf_16 4 sg13g2_buf_2 154 sg13g2_buf_4 31 sg13g2_buf_8 16
    reset: u_core_reset.u_bypass/X slew at the reset pins, rising, worse corner (min max) 0.080 0.254
    reset: u_core_reset.u_bypass/X slow recovery: 1412 paths, slack (worst best) 4.770 5.114, arrival at the reset pins (min max) 4.104 4.334, after the root (min max) 0.844 1.075
    reset: u_core_reset.u_bypass/X fast removal: 1412 paths, slack (worst best) 0.545 0.707, arrival at the reset pins (min max) 1.466 1.551, after the root (min max) 0.289 0.374

``signoff run signoff/tnr_top.toml --only slack,electrical`` on that layout
passed both checks (setup slack 0.572 ns, hold slack 0.049 ns). Its worst
recovery slack in functional mode, 3.519 ns at the slow corner, is on the
path from ``rst_n`` to the synchronizer's own first stage, and its worst
removal slack, 0.285 ns at the fast corner, is on the APB reset. Neither
path passes the new tree.

Open
----

* The whole sign-off run was not made. Only the slack and electrical
  checks ran on the routed layout.
* The repairs after routing can add antenna diodes. On this layout they
  added none, so whether they open a kept net as the global route step
  does has not been seen.
* The flow's timing reports and this record read functional mode only. In
  shift mode the pins reach the resets through the synchronizers' bypass
  and the same trees, and the sign-off run above timed that mode too.
* ``apb_rst_n`` runs 1,072 um along the west channel, which has no rows,
  before its first buffer. The placement's repair judges it at risk from
  switching neighbours before and after the change, and no tree can reach
  it.
