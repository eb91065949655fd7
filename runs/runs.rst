Layout runs
===========

Each row is a run of the layout flow that decided something, and its record
is named in the last column. WNS is the worst setup slack at the slow corner
and the worst hold slack is at the fast corner, both in functional mode. They
use the parasitics of the stage reached: placement estimates up to the clock
tree, global routes after it, and extraction once routed (from the sign-off
command where it ran). Positive WNS means that every path meets. Overflow is
in global-routing tracks over the adjusted capacity after the last route of
the stage, DRC is the detailed router's count, and area is the standard-cell
area without fill. Commits marked "+ trial" ran on the working copy of that
commit with the change that the record describes. The router's own log lines
behind the partition's records are kept with the tool notes.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Worst hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - First placement, stock tree
     - ``tnr_ref``
     - 435369f
     - GDS
     - 0.774
     - 0
     - 0.063
     - 247
     - 0
     - 311,811
     - ``tnr_ref/sram_registers.rst``
   * - SRAM fences kept, skew bound 0.15 ns
     - ``tnr_ref``
     - 435369f + trial
     - clock tree
     - 0.85
     - 0
     - 0.09
     -
     -
     - 304,891
     - ``tnr_ref/sram_registers.rst``
   * - Fences released, skew bound 0.1 ns
     - ``tnr_ref``
     - 435369f + trial
     - clock tree
     - 1.10
     - 0
     - 0.10
     -
     -
     - 305,185
     - ``tnr_ref/clock_skew.rst``
   * - Layer adjustments as they were
     - ``tnr_ref``
     - 435369f + trial
     - global route
     - 1.09
     - 0
     -
     - 210
     -
     - 315,124
     - ``tnr_ref/route_overflow.rst``
   * - SRAMs 4.8 um further in
     - ``tnr_ref``
     - 435369f + trial
     - global route
     - 1.07
     - 0
     -
     - 449
     -
     - 315,995
     - ``tnr_ref/route_overflow.rst``
   * - 15% on every layer
     - ``tnr_ref``
     - 435369f + trial
     - global route
     - 1.05
     - 0
     -
     - 0
     -
     - 315,192
     - ``tnr_ref/route_overflow.rst``
   * - First build of the flow
     - ``tnr_ref``
     - 435369f + trial
     - global route, stopped
     - 1.09
     - 0
     -
     - 1
     -
     -
     - ``tnr_ref/route_overflow.rst``
   * - Half density beside the SRAM ends
     - ``tnr_ref``
     - 25f0c5b
     - GDS, open on the bench alone
     - 0.553
     - 0
     - 0.060
     - 0
     - 0
     - 315,156
     - ``tnr_ref/signoff.rst``
   * - Placement on the 1,013.28 um partition, reset pins bounded
     - ``tnr_top``
     - 791b27f
     - placement
     - 0.47
     - 0
     -
     -
     -
     - 707,400
     - ``tnr_top/reset_pins.rst``
   * - Gated trees built with the main tree
     - ``tnr_top``
     - 791b27f + trial
     - clock tree
     -
     -
     -
     -
     -
     -
     - ``tnr_top/clock_structure.rst``
   * - Layer reserves as handed over
     - ``tnr_top``
     - 791b27f + trial
     - global route
     - 0.69
     - 0
     -
     - 4,528
     -
     -
     - ``tnr_top/route_overflow.rst``
   * - Metal1 in the channels, reserves 0.35, 0.3 and 0.1
     - ``tnr_top``
     - 791b27f + trial
     - detailed route
     -
     -
     -
     - 18
     - 0
     -
     - ``tnr_top/route_overflow.rst``
   * - 20 um gaps, SRAMs aimed 0.2 ns ahead
     - ``tnr_top``
     - de8eddc
     - GDS, timing group of the sign-off
     - 0.387
     - 0
     - 0.041
     - 11
     - 0
     -
     - ``tnr_top/clock_structure.rst``
   * - SRAMs aimed 0.05 ns ahead
     - ``tnr_top``
     - 8e4637e
     - GDS, whole sign-off
     - 0.315
     - 0
     - 0.048
     - 16
     - 0
     - 776,510
     - ``tnr_top/signoff.rst``
   * - Channel 39.90 um
     - ``tnr_top``
     - 8e4637e + trial
     - detailed route, 3 violations
     - 0.09
     - 0
     - 0.08
     - 26
     - 3
     -
     - ``tnr_top/sram_pin_edge.rst``
   * - Keep-out in front of the SRAM pins, final
     - ``tnr_top``
     - 1d056a6
     - GDS, whole sign-off
     - 0.276
     - 0
     - 0.049
     - 13
     - 0
     - 776,324
     - ``tnr_top/signoff.rst``
   * - Top, partition gate areas from the pin layer
     - ``tnr_top``
     - 9e18886
     - GDS, antenna check
     - 0.276
     - 0
     - 0.049
     - 13 edges, free tracks
     - 0
     -
     - ``closure.rst``
   * - Top without the diodes at partition pins
     - ``tnr_top``
     - 9e18886 + trial
     - detailed route, stopped
     -
     -
     -
     -
     - 14 antenna nets open after five rounds
     -
     - ``closure.rst``
   * - Partition budgets by interface
     - ``tnr_ref``
     - cad808b
     - global route, stopped
     - 0.49
     - 0
     - 0.06
     - 5 edges, free tracks
     -
     -
     - ``tnr_ref/route_overflow.rst``
   * - Rows beside the SRAM ends at 40%
     - ``tnr_ref``
     - 6274428
     - GDS, before the ECO
     - -0.13
     -
     - 0.08
     - 1 edge, free tracks
     - 0
     -
     - ``closure.rst``
   * - ECO stage on that layout
     - ``tnr_ref``
     - 4199c7c
     - GDS
     - 0.10
     - 0
     - 0.08
     - 1 edge, free tracks
     - 0
     -
     - ``closure.rst``
   * - Top with the ECO stage
     - ``tnr_top``
     - 44e2fca
     - hand-off views, budget check failed (pix_run 3.23 ns)
     - 0.30
     - 0
     - 0.05
     - 13 edges, free tracks
     - 0
     -
     - ``closure.rst``
   * - Final, pix_run at 3.6 ns, balance without the blind buffer
     - ``tnr_ref``
     - 6a0bdad
     - GDS, whole sign-off
     - 0.301
     - 0
     - 0.059
     - 1 edge, free tracks
     - 0
     - 317,008
     - ``closure.rst``
   * - Final, pix_run at 3.6 ns, balance without the blind buffer
     - ``tnr_top``
     - 6a0bdad
     - GDS, whole sign-off
     - 0.365
     - 0
     - 0.059
     - 15 edges, free tracks
     - 0
     - 777,035
     - ``closure.rst``
   * - Release 1.1, per-reference enable as an ECO on the final top
     - ``tnr_top``
     - be4f133
     - GDS, whole sign-off
     - 0.365
     - 0
     - 0.059
     - not reported by the incremental route
     - 0
     - 779,760
     - ``tnr_top_eco/reference_enable.rst``
   * - Release 1.1 main line, reset left to repair
     - ``tnr_top``
     - 75483b0
     - global route
     - 0.47
     - 0
     - 0.08
     - 24 edges, free tracks
     -
     - 776,990
     - ``tnr_top/reset_tree.rst``
   * - Reset tree built before the placement's repair
     - ``tnr_top``
     - 199730c
     - GDS, slack and electrical sign-off checks
     - 0.572
     - 0
     - 0.049
     - 19 edges, free tracks
     - 0
     - 776,209
     - ``tnr_top/reset_tree.rst``
   * - Spine 624.00 um for the area goal, Release 1.1 RTL at 69.5%
     - ``tnr_top``
     - d3c332a
     - detailed route, stopped on 3 faults
     - 0.47
     - 0
     - 0.09
     - 31
     - 3
     -
     - ``tnr_top/compact_spine.rst``
   * - Spine 624.00 um, 20 um keep-out at the SRAM pins
     - ``tnr_top``
     - 2537231
     - GDS
     - 0.40
     - 0
     - 0.06
     - 27
     - 0
     - 773,941
     - ``tnr_top/compact_spine.rst``
   * - Baseline of Release 2.0: Release 1.1 RTL merged, Release 1.0 outline
     - ``tnr_top``
     - 4f2ed26
     - GDS, ECO stage
     - 0.516
     - 0
     - 0.082
     - free tracks
     - 0
     - 777,140
     - ``tnr_top/area_recovery.rst``
   * - Release 2.0 RTL, spine 598.56 um
     - ``tnr_top``
     - c96e0eb
     - GDS, ECO stage; two port budgets missed
     - 0.400
     - 0
     - 0.044
     - 25 edges, free tracks
     - 0
     -
     - ``tnr_top/area_recovery.rst``
   * - Release 2.0, port budgets timed in the flow
     - ``tnr_top``
     - 06d49d8
     - sign-off, SIGNOFF PASS
     - 0.387
     - 0
     - 0.049
     - 16 edges, free tracks
     - 0
     - 602,591
     - ``tnr_top/area_recovery.rst``
   * - Trial metal-only edit on the Release 2.0 top, other nets held
     - ``tnr_top``
     - e8d894c + trial
     - 6 nets routed; sign-off frozen, routing and antenna checks
     - 0.293
     - 0
     - 0.049
     -
     - 0
     - unchanged
     - ``tnr_top_irq/metal_routing.rst``
   * - Trial metal-only edits on the Release 2.1 top, clock net released
       and hold mended by a spare delay cell in the second
     - ``tnr_top``
     - 8c6b525 + trial
     - 6 and 10 nets routed; sign-off frozen, routing and antenna checks
     - 0.349
     - 0
     - 0.051
     -
     - 0
     - unchanged
     - ``tnr_top_irq/metal_routing.rst``
   * - Release 2.1, spare islands, partition
     - ``tnr_ref``
     - 0c37373
     - sign-off, SIGNOFF PASS
     - 0.156
     - 0
     - 0.069
     - 
     - 0
     - 319,374
     - ``spare_cells.rst``
   * - Release 2.1, spare islands and fill_credit in the flow, top
     - ``tnr_top``
     - 0c37373
     - sign-off, SIGNOFF PASS
     - 0.448
     - 0
     - 0.067
     - 
     - 0
     - 608,285
     - ``spare_cells.rst``
   * - Release 2.2, metal-only change on the Release 2.1 top
     - ``tnr_top``
     - 87c383f
     - sign-off, SIGNOFF PASS; 47 nets routed
     - 0.448
     - 0
     - 0.066
     - 
     - 0
     - 608,285
     - ``tnr_top_irq/frame_start.rst``
   * - Diodes at the partition's far-reaching inputs, partition
     - ``tnr_ref``
     - e9a9766
     - final
     - 0.07
     - 0
     - 0.07
     - 1 edge, free tracks
     - 0
     - 319,752
     - ``antenna_strict.rst``
   * - Diodes at the partition's far-reaching inputs, top
     - ``tnr_top``
     - e9a9766
     - final
     - 0.11
     - 0
     - 0.04
     - 21 edges, free tracks
     - 0
     - 610,268
     - ``antenna_strict.rst``
   * - Release 3.0, bank-selective reads alone, partition
     - ``tnr_ref``
     - 4a118ab
     - final; power, slack and clocks checks
     - 0.355
     - 0
     - 0.072
     - 
     - 
     - 
     - ``power_recovery.rst``
   * - Release 3.0, 606.24 um spine, partition
     - ``tnr_ref``
     - 0b87e11
     - sign-off, SIGNOFF PASS
     - 0.311
     - 0
     - 0.080
     - 1 edge, free tracks
     - 0
     - 318,340
     - ``power_recovery.rst``
   * - Release 3.0, 606.24 um spine, top
     - ``tnr_top``
     - e8875ac
     - sign-off, SIGNOFF PASS; spine at 54.90% after placement
     - 0.401
     - 0
     - 0.058
     - 12 edges, free tracks
     - 0
     - 612,001
     - ``power_recovery.rst``
   * - Release 3.0, 597.60 um spine, top
     - ``tnr_top``
     - 7c9480e
     - sign-off, SIGNOFF PASS
     - 0.184
     - 0
     - 0.064
     - 16 edges, free tracks
     - 0
     - 608,795
     - ``power_recovery.rst``
   * - Release 3.0, send gate mended, ECO knots cleared by a fresh route, top
     - ``tnr_top``
     - 2d6e2fd
     - sign-off, SIGNOFF PASS; ECO 3 router violations before, 0 after
     - 0.131
     - 0
     - 0.083
     - 16 edges, free tracks
     - 0
     - 608,846
     - ``power_recovery.rst``
   * - Release 3.0 timed at 6.667 ns, partition
     - ``tnr_ref``
     - c51f95c
     - sign-off timing only
     - -0.321
     - -2.359
     - 0.080
     -
     -
     - 318,340
     - ``speed_grade.rst``
   * - Release 3.0 timed at 6.667 ns, top with views
     - ``tnr_top``
     - c51f95c
     - sign-off timing only
     - -0.501
     - -13.05
     - 0.083
     -
     -
     - 608,846
     - ``speed_grade.rst``
   * - Synthesized at 6.667 ns, budgets split again, placement buffers kept, partition
     - ``tnr_ref``
     - f78e782
     - GDS; rows 56.9% after placement
     - 0.11 (flow)
     - 0
     - 0.076 (flow)
     - none
     - 0
     - 323,157
     - ``speed_grade.rst``
   * - Placement buffers dropped, partition
     - ``tnr_ref``
     - 18ddc76
     - sign-off timing
     - 0.267
     - 0
     - 0.073
     - none
     - 0
     - 324,562
     - ``speed_grade.rst``
   * - Current-block read registers, 32 bursts, top
     - ``tnr_top``
     - 036d05f
     - sign-off timing
     - 0.128
     - 0
     - 0.051
     - 7 edges, free tracks
     - 0
     - 612,760
     - ``speed_grade.rst``
   * - 44 read bursts, top
     - ``tnr_top``
     - 19d7f3d
     - GDS; spine 57.7%, cells over the goal
     - -0.17 (flow)
     - -2.17 (flow)
     - 0.04 (flow)
     - free tracks
     - 0
     - 629,524
     - ``speed_grade.rst``
   * - Normalization stage, smaller clock leaves, top
     - ``tnr_top``
     - e977510
     - sign-off timing; ECO knot cleared in round 5
     - 0.104
     - 0
     - 0.065
     - free tracks
     - 0
     - 608,555
     - ``speed_grade.rst``
   * - 612.00 um spine, top
     - ``tnr_top``
     - 717a253
     - sign-off timing; two partition budgets missed
     - 0.074
     - 0
     - 0.073
     - free tracks
     - 0
     - 604,040
     - ``speed_grade.rst``
   * - Release 4.0, stat and scan outputs 4.6 ns, partition
     - ``tnr_ref``
     - 14d06ab
     - sign-off, SIGNOFF PASS
     - 0.126
     - 0
     - 0.078
     - none
     - 0
     - 324,794
     - ``speed_grade.rst``
   * - Release 4.0, stat and scan outputs 4.6 ns, top
     - ``tnr_top``
     - 14d06ab
     - sign-off, SIGNOFF PASS
     - 0.163
     - 0
     - 0.068
     - 11 edges, free tracks
     - 0
     - 606,412
     - ``speed_grade.rst``
   * - Release 5.0 trial, square partition, SRAM pairs stacked 20 um apart
     - ``tnr_ref_square``
     - 8dcd797 + trial
     - GDS
     - -0.04
     - -0.11
     - 0.04
     - none
     - 0
     -
     - ``square_outline.rst``
   * - Release 5.0 trial, square partition, SRAM pairs upright
     - ``tnr_ref_square``
     - 8dcd797 + trial
     - GDS
     - -0.15
     - -0.73
     - 0.08
     - none
     - 0
     -
     - ``square_outline.rst``
   * - Square partition, pairs back to back
     - ``tnr_ref_square``
     - 8dcd797 + trial
     - sign-off timing
     - 0.130
     - 0
     - 0.073
     - none
     - 0
     -
     - ``square_outline.rst``
   * - Square top on that partition, first route
     - ``tnr_top_square``
     - 5679b09 + trial
     - GDS, flat port budgets
     - 0.10
     - 0
     - 0.05
     - 27 edges, free tracks
     - 0
     -
     - ``square_outline.rst``
   * - Square partition, ``fill_credit`` budget 3.3 ns
     - ``tnr_ref_square``
     - 8dcd797 + trial
     - sign-off timing
     - -0.040
     - -0.047
     - 0.063
     - none
     - 0
     -
     - ``square_outline.rst``
   * - Square partition, repair 0.2 ns over
     - ``tnr_ref_square``
     - 8dcd797
     - sign-off
     - 0.211
     - 0
     - 0.079
     - none
     - 0
     - 322,867
     - ``square_outline.rst``
   * - Square top on that partition, placed with the first partition's views
     - ``tnr_top_square``
     - 5679b09
     - sign-off, 31 passed, ``levels`` after the partition's run
     - 0.119
     - 0
     - 0.077
     - 13 edges, free tracks
     - 0
     - 604,360
     - ``square_outline.rst``
   * - The same top from a clean checkout
     - ``tnr_top_square``
     - 37cb4dc
     - views, flat port budgets failed (``fill_data`` 4.452 of 4.4 ns)
     -
     -
     -
     -
     - 0
     -
     - ``square_outline.rst``
   * - Release 5.0, square partition, fill inputs 4.6 ns
     - ``tnr_ref_square``
     - f0273f7
     - sign-off, SIGNOFF PASS
     - 0.252
     - 0
     - 0.083
     - none
     - 0
     - 324,382
     - ``square_outline.rst``
   * - Release 5.0, square top
     - ``tnr_top_square``
     - f0273f7
     - sign-off, SIGNOFF PASS
     - 0.108
     - 0
     - 0.038
     - 19 edges, free tracks
     - 0
     - 608,102
     - ``square_outline.rst``
   * - Release 5.1, square partition laid out again without the upright arrangement in its flow
     - ``tnr_ref_square``
     - fb48ac9
     - GDS and views, final DEF and netlist equal to Release 5.0's, so its figures are Release 5.0's
     -
     -
     -
     -
     -
     -
     - ``flat_137.rst``
   * - Release 5.1, square top on those views
     - ``tnr_top_square``
     - fb48ac9
     - GDS and views, final DEF and netlist equal to Release 5.0's, so its figures are Release 5.0's
     -
     -
     -
     -
     -
     -
     - ``flat_137.rst``
   * - Release 5.1, standard die flat at 7.299 ns (``make grade-137``)
     - ``tnr_top`` with four ``tnr_ref``
     - 6fe88c5
     - flat timing and clock report of the routed layouts
     - 0.757
     - 0
     - 0.055
     -
     -
     -
     - ``flat_137.rst``
   * - Release 5.1, square die flat at 7.299 ns (``make grade-137 GRADE_PRODUCT=square``)
     - ``tnr_top_square`` with four ``tnr_ref_square``
     - 6fe88c5
     - flat timing and clock report of the routed layouts
     - 0.740
     - 0
     - 0.039
     -
     -
     -
     - ``flat_137.rst``
   * - Release 5.2, square top from the mended write master
     - ``tnr_top_square``
     - d3fb93e
     - ECO, one router violation left after six clearing rounds
     - 0.203
     - 0
     - 0.037
     - 16 edges, free tracks
     - 1
     -
     - ``write_master_order.rst``
   * - Release 5.2, square top, cleared nets routed first by slack
     - ``tnr_top_square``
     - e6398b8
     - ECO, the same violation left after six clearing rounds
     - 0.203
     - 0
     - 0.037
     - 16 edges, free tracks
     - 1
     -
     - ``write_master_order.rst``
   * - Release 5.2, standard top
     - ``tnr_top``
     - b21a177
     - sign-off, every check passed but the comparison with the views committed before
     - 0.303
     - 0
     - 0.070
     - 15 edges, free tracks
     - 0
     - 608,446
     - ``write_master_order.rst``
   * - Release 5.2, square top, cleared nets routed first without timing
     - ``tnr_top_square``
     - b21a177
     - sign-off, every check passed but the comparison with the views committed before
     - 0.186
     - 0
     - 0.073
     - 16 edges, free tracks
     - 0
     - 611,231
     - ``write_master_order.rst``
   * - Release 5.2, both partitions
     - ``tnr_ref``, ``tnr_ref_square``
     - b21a177
     - GDS and views, final DEFs and netlists equal to Release 5.1's
     - 0.126, 0.252
     - 0
     - 0.078, 0.083
     -
     - 0
     - 324,794, 324,382
     - ``write_master_order.rst``

Pictures
--------

``tnr_top/die.png`` is the whole die of Release 5.2 (commit b21a177), drawn by ``make die-picture`` with ``flow/common/die_picture.py``
from the merged GDS, so that the partitions and SRAMs show their contents.
It draws Metal1 to TopMetal1 in every cell and outlines the die, the four
partitions and the 18 SRAMs. TopMetal2 is left out, because its supply
straps would cover two fifths of the picture. Run the target again after a
new top layout and commit the picture with the run's record.
``tnr_ref/final.png`` is the partition's final layout of Release 4.0
(commit 4262234), which Release 5.2 keeps, and ``tnr_top/final.png`` the
top's of Release 5.2 (commit b21a177), drawn by ``make picture``.
``tnr_top/congestion.png`` is the congestion map of the Release 5.2 top's
global route (commit b21a177), drawn by ``make congestion-picture``.

``tnr_ref_square/final.png`` is the square partition's final layout of
Release 5.0 (commit f0273f7), which Release 5.2 keeps, and
``tnr_top_square/final.png`` the square top's of Release 5.2 (commit
b21a177), drawn by ``make picture``, ``tnr_top_square/die.png`` its whole
die (``make die-picture LEVEL=tnr_top_square``) and
``tnr_top_square/congestion.png`` the square top's global route (``make
congestion-picture LEVEL=tnr_top_square``).

``tnr_top_eco/changed_region.png`` shows the cells that the ECO of Release
1.1 adds over the cell outlines of the spine, drawn by ``make eco-picture``.

``tnr_ref/spares.png`` and ``tnr_top/spares.png`` mark each level's spare
islands of Release 2.1 (``make spare-picture``), and
``tnr_top_irq/changed_region.png`` shows the nets and spare pins of the
change of Release 2.2 (``make irq-picture``).
