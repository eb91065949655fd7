Spare cells of Release 2.1
==========================

Release 2.1 is the layout of Release 2.0 with spare-cell islands in both
levels, so that a late change can be made in the metal masks alone. The RTL,
the testbench and the partition's port budgets are those of Release 2.0.

An island holds 18 cells of 274.0 um2 in all:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Inputs in the base
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - D tied low, clock on the ungated core clock, reset on the ``clk``
       domain's core reset, scan input, enable and output on a chain
   * - ``sg13g2_mux2_1``, ``sg13g2_nor2_1`` (2), ``sg13g2_a21oi_1``,
       ``sg13g2_xor2_1``, ``sg13g2_inv_1`` (2), ``sg13g2_buf_4``,
       ``sg13g2_dlygate4sd3_1``
     - 10
     - tied low by the island's ``sg13g2_tielo``
   * - ``sg13g2_nand2_1`` (2), ``sg13g2_o21ai_1``
     - 3
     - tied high by the island's ``sg13g2_tiehi``
   * - ``sg13g2_antennanp``
     - 2
     - unconnected
   * - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - 2
     - drive the island's nets ``spare_NN_high`` and ``spare_NN_low``

Cells are named ``spare_NN_ROLE``. Every gate output is open. Gates, diodes
and ties are kept from removal and resizing; the flip-flops are not, because
the clock tree builder stops on a kept flip-flop, and they are live sinks of
the tree instead.

Placement
---------

``flow/common/spare_cells.tcl`` runs after global placement and before the
scan chains are stitched, in both levels. It sets a regular grid over the
extent of the rows and puts each island on the free pair of rows nearest to
its grid point. Hard blockages are cut out of the rows first, so the 20 um
keep-outs at the top's SRAM pin edges stay empty, and the top's rows span
only the spine, so no island lands in a channel between partitions. The top
also gets one island at the mean position of the cells of each unit where
late changes land: the APB bridge and register file (``u_regs``), frame
control (``u_frame``), the fetch sequencer and the write control. Detailed
placement then legalizes the islands with the rest, and their cells end
within 15 to 36 um of the island's centre.

The grid follows from the reach, the distance from any point of a row to the
nearest island's centre, which should be about 150 um. In the spine a grid
of three columns and nine rows of islands (a 225 um pitch) gives 154.3 um.
The partition is bound by its area instead. Its rows are a band across the
core, a column east of the SRAMs and the two channels between the SRAM pairs;
a greedy cover of those rows at 150 um takes about 31 islands, over
8,000 um2, which would widen the partition past its locked 990,000 um2. A
grid of three by three (a 330 um pitch) widens it by ten sites to
989,024 um2 and reaches 234.6 um, the farthest point lying at the east edge
of the column.

Results
-------

From ``make spare-report`` on the placed and final layouts of commit
c75c3f5 (``SPARE_STAGE=place`` and ``final``). Utilization is the standard
cells without filler over the rows, with and without the spares.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Islands, cells
     - 9, 162
     - 31, 558
   * - Spare cell area
     - 2,465.8 um2
     - 8,493.2 um2
   * - Farthest row point from an island
     - 234.6 um
     - 154.3 um
   * - Utilization after placement, with / without spares
     - 56.05% / 55.59%
     - 55.88% / 55.02%
   * - Utilization of the final layout, with / without spares
     - 59.66% / 59.20%
     - 61.55% / 60.69%
   * - Width
     - core 1,008.48 um, die 1,018.08 x 971.46 um
     - spine 606.24 um, die 2,723.04 x 2,023.14 um

The widths follow as in Release 2.0. The partition keeps its Release 1.0
utilization: its placed cells cover 56.05% of the rows with the spares,
against 56.1% in Release 1.0. The spine's width comes from the Release 2.0
figure, 544,817 um2 of cells at global placement, with 8,494 um2 of spares
added, at 56% over the rows that the spine leaves beside its SRAMs
(``flow/tnr_top/sizes.tcl``).

The island positions and the scan chain that each spare flip-flop reaches
are in ``runs/tnr_ref/spares.txt`` and ``runs/tnr_top/spares.txt``, the
report's output for the final layouts. ``runs/tnr_ref/spares.png`` and
``runs/tnr_top/spares.png`` show the islands highlighted (``make
spare-picture``).

Clock and scan
--------------

The spare flip-flops are sinks of the core clock's tree like any other. The
flat clock report of the own checks (``make own-checks`` on the same
layouts) counts 17,554 sinks of ``clk``, 134 more than Release 2.0's 17,420:
62 in the top's islands and 18 in each placement of the partition::

    clock report func slow: clk insertion delay 2.425 ns (under 5.1), skew 0.282 ns (within 0.6) over 17554 sinks
    clock report func fast: clk insertion delay 1.038 ns (under 5.1), skew 0.129 ns (within 0.6) over 17554 sinks

Their resets come from the core reset synchronizers, ``u_reset_sync`` in the
partition and ``u_core_reset`` at the top, through the top's reset tree,
which takes them as leaves like the other flip-flops. The scan stitching
puts them on the chains by location, and the own checks' scan shift passes
a pattern through every chain of both levels::

    scan shift: tnr_ref has 2969 flip-flops (2969 of its own), 2969 on its chains
    scan shift: tnr_top has 17606 flip-flops (5730 of its own), 17606 on its chains
    SCAN SHIFT PASS: tnr_top

Sign-off
--------

``signoff run signoff/LEVEL.toml --record`` on the same layouts passed every
check at both levels but the top's ``levels``, which read the partition's
report of a run made before ``make update-views`` had brought the committed
views to the new layout. The partition's run after it ended in SIGNOFF PASS
(31 passed), and the top's ``levels`` then passed on its own (``--only
levels``). The figures stand in ``runs/signoff.csv``. Flat timing is from
the own checks, all five of which passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target or goal
     - Release 2.1
     - Release 2.0
   * - Top's placed cell area
     - at most 625,000 um2
     - 608,285 um2
     - 602,591 um2
   * - Die area
     - at most 5,530,000 um2
     - 5,509,091 um2
     - 5,474,131 um2
   * - Partition's die area
     - at most 990,000 um2
     - 989,024 um2
     - 984,361 um2
   * - Top with views, setup / hold (ns)
     - at least 0
     - +0.448 / +0.067
     - +0.387 / +0.049
   * - Partition, setup / hold (ns)
     - at least 0
     - +0.156 / +0.069
     - +0.301 / +0.059
   * - Flat ``func``, setup / hold (ns)
     - at least 0
     - +0.156 / +0.048
     - +0.302 / +0.046
   * - Insertion delay / skew, slow (ns)
     - under 5.1 / within 0.6
     - 2.425 / 0.282
     - 2.343 / 0.262
   * - Hold buffers of the die's cell area
     - under 10%
     - 2.66%
     - 2.58%
   * - Static IR drop at the top
     - 1.5%
     - 0.264%
     - 0.206%
   * - Power on the workload, typical
     -
     - 218.8 mW
     - 216.6 mW

The flat setup of 0.156 ns is the partition's own worst path. The
partition's new layout, which places the spares and repairs afresh, closes
0.145 ns nearer the clock than Release 1.0's, and its sign-off reads the
same figure.
