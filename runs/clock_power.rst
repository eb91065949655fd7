Clock tree and downsizing for power (Release 3.0)
=================================================

These runs take power out of the clock trees and try the repair step's
power recovery, on the present RTL, starting from the Release 2.1 layouts
of both levels. Every figure below comes from ``make power-estimate``, which
reads a stage's database with the typical corner's Liberty, the stage's
parasitics (placement estimates at the tree, the typical extraction when
final) and the workload activity of the Release 2.1 sign-off runs. It is no
sign-off figure.

Calibration
-----------

On the Release 2.1 final layouts the estimate was compared with the groups
of the sign-off runs. The clock, combinational and macro groups agree within
1.2%. The sequential group reads about 31% low, because the router's timer
gives the flip-flops less internal power than the open timer, which matches
sign-off on the same database (14.654 mW for the partition). Judge a change
by the other groups, and take totals from sign-off.

.. list-table:: Estimate against sign-off, Release 2.1 final layouts (mW)
   :header-rows: 1

   * - Group
     - Partition, estimate
     - Partition, sign-off
     - Top's own, estimate
     - Top's own, sign-off
   * - Clock
     - 5.660
     - 5.598
     - 12.543
     - 12.397
   * - Sequential
     - 10.128
     - 14.693
     - 13.235
     - 19.443
   * - Combinational
     - 3.425
     - 3.398
     - 8.685
     - 8.702
   * - Macro (SRAMs)
     - 19.238
     - 19.235
     - 6.579
     - 6.573

Partition clock tree
--------------------

The tree's buffers draw 94% of the partition's clock group (5.55 mW in 521
buffers at the tree stage). The sinks are already grouped by the fanout
limit of 8, so the tree builder's slew aim is the setting that moves power.
It took 0.1 ns from the libraries, and at that aim it drove the leaves with
sg13g2_buf_8 and sg13g2_buf_16. The aim is now 0.18 ns at the slow corner
(``CTS_MAX_SLEW`` in ``flow/tnr_ref/clock.mk``).

.. list-table:: Partition at the tree stage (placement parasitics)
   :header-rows: 1

   * - Tree options
     - Clock (mW)
     - Buffers
     - Latency (ps)
     - Setup / hold (ns)
   * - Release 2.1 (slew from the libraries)
     - 5.886
     - 521
     - 1,364 to 1,473
     - +0.31 / +0.09
   * - Buffers without sg13g2_buf_16
     - 5.746
     - 639
     - 1,527 to 1,637
     - not timed
   * - Cluster diameter 120 um
     - 5.731
     - 846
     - 1,396 to 1,480
     - +0.43 / +0.10
   * - Slew aim 0.15 ns
     - 4.974
     - 517
     - 1,324 to 1,453
     - +0.41 / +0.10
   * - Slew aim 0.18 ns (taken)
     - 4.477
     - 558
     - 1,575 to 1,695
     - +0.37 / +0.08
   * - Slew aim 0.2 ns
     - 4.527
     - 541
     - 1,423 to 1,535
     - +0.41 / +0.10

The 0.18 ns aim was taken over 0.2 ns because it saves as much and keeps
more room under the sign-off bound on clock slew. On the final layout
(commit d2a0b22, ``make final abstract LEVEL=tnr_ref THREADS=4``):

.. list-table:: Partition, final layout
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Slew aim 0.18 ns
   * - Clock group (mW)
     - 5.660
     - 4.282
   * - Combinational (mW)
     - 3.425
     - 3.282
   * - Estimate total (mW)
     - 38.450
     - 36.886
   * - Register clock arrival, slow (ns)
     - 1.378 to 1.552
     - 1.631 to 1.860
   * - Mean register latency behind the clock pin, slow (ns)
     - 1.408
     - 1.677
   * - Largest clock slew at a register, typical / slow (ns)
     - 0.065 / 0.100
     - 0.113 / 0.181
   * - Setup slack, slow (ns)
     - +0.18
     - +0.30
   * - Hold slack, fast (ns)
     - +0.05
     - +0.05
   * - Standard-cell area (um2)
     - 319,374
     - 316,647
   * - Router violations, antenna nets
     - 0, 0
     - 0, 0

The saving is about 1.56 mW for each partition, or 6.3 mW for the four
copies. The clock slew at the typical corner was read from the final
database with the typical extraction, and sign-off bounds it at 0.15 ns.

Top clock tree
--------------

The top's tree draws 12.4 mW in 1,164 buffers, and 817 of them are
sg13g2_buf_16 at the leaves behind the clock gates (levels 11 to 13 of the
estimate). Three changes of the top's tree options were tried at the tree
stage: no sg13g2_buf_16 in the buffer list, sg13g2_buf_4 as the leaf
buffer, and a slew aim of 0.18 ns. None of them removed the sg13g2_buf_16
leaves, and each one broke setup after the repair (-2.1 to -2.3 ns at the
slow corner). The repair had padded the input path from ``wr_awready`` with
five delay cells (3 ns) against a hold miss at the fast corner. The top's
options stay as they were. They now sit in ``flow/tnr_top/clock.mk``, so
that a later trial restarts the top at the tree.

With the new partition views the top was built again from synthesis
(``make final LEVEL=tnr_top THREADS=4``, 18.6 minutes). The partitions'
registers now come 0.27 ns later behind their pins, so the balance delayed
the top's tree by two buffers, and its registers' mean arrival at the slow
corner went from 2.434 to 2.706 ns, well under the 5.1 ns target. At the
global route the top's own estimate is 40.393 mW (clock 12.466 mW in 1,148
buffers, combinational 7.879 mW), with setup +0.11 ns at the slow corner
and hold +0.09 ns at the fast one. Detailed routing then left one Metal2
spacing violation and six antenna nets into the partitions' pins, and the
ECO stopped on the violation it could not clear::

  eco:   router violations 1 before, 1 after
  Error: eco.tcl, 331 the ECO left 1 router violations

So the top has no final layout with the new partition yet, and its final
figures are missing.

Downsizing
----------

``repair_timing -recover_power 100 -setup_margin 0.146`` was run after the
repair at the tree stage of both levels. In the partition it resized 323
cells (62 down) and saved 0.009 mW. In the top it sized 329 cells down and
27 up, saved 0.033 mW, and cut the worst setup slack from +0.52 to +0.32 ns.
The repair at placement leaves few cells above minimum size, so nothing is
left to recover. The recovery is not in the flow.

Not checked
-----------

The sign-off command was not run on these layouts, so sign-off power,
flat timing across the hierarchy and the clock checks are still to be done.
The activity is that of the Release 2.1 runs, and the pins that a new
layout adds take the activity that the timer propagates to them.
