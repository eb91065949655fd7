Square outline
==============

Release 5.0 builds a second product from the Release 4.0 netlists: the same
design in a die that fits a 2,400 x 2,400 um slot. The standard outline is
2,728.80 x 2,023.14 um and does not fit. This record keeps the trial of both
square floorplans, the choice between the partition's two SRAM
arrangements, each change with its slack and cost, the area ledger and the
final figures.

Sizes
-----

Height binds. Two edge margins of 20.16 um and the 39.90 um channel leave a
partition at most 1,159.8 um tall, and 306 rows of 3.78 um give
1,156.68 um. Release 4.0's partition die of 989,024 um2 at that height is
855.1 um wide, so the square partition is 855.84 x 1,156.68 um
(989,933 um2, under the locked 990,000). Its core keeps the standard
margins of ten sites and one row.

The spine's rows in a die 2,393.58 um high run 629 rows, 2,377.62 um, and
the spine's SRAMs, halos and pin keep-outs block the same 228,527 um2 as in
the standard spine. Release 4.0's placed top cells with the spares,
559,955 um2, fill 56% of

    R(S) = 2377.62 S - 228,527 um2

at S = 516.7 um, or 1,077 sites: 516.96 um. The die is then
2 x (20.16 + 855.84 + 20.16) + 516.96 = 2,309.28 um wide, 5,527,446 um2.

Trial of the partition
----------------------

Release 4.0's partition netlist was laid out in the square outline in both
arrangements that the plan allows, with the standard partition's flow and
budgets (``make final LEVEL=tnr_ref_square``, ``SRAM_ARRANGEMENT=stacked``
or ``upright``, with the two pairs 20 um apart, one halo each; from
Release 5.1 the flow builds the stacked arrangement alone, and that of
commit f0273f7 still takes ``upright``):

- Stacked: the facing pairs one above the other along the west side, pins
  facing north and south as in the standard partition, the logic in a band
  of 431 um to the south and a column of 133 um to the east.
- Upright: the pairs turned by a quarter and standing side by side from the
  west side, pins facing east and west, each channel running north to
  south onto the logic band.

``scripts/endpoint_list.tcl`` on each final database with the flow's
extraction, sorted by ``scripts/endpoint_classes.py``, gave the worst
setup slack of each class (ns; the standard partition of Release 4.0 on
the same extraction beside them):

.. list-table::
   :header-rows: 1

   * - Class
     - Standard
     - Stacked
     - Upright
   * - SRAM pins (read registers and SRAM inputs)
     - +0.129
     - +0.505
     - +0.217
   * - Fill and drain (the drain into the far bank among them)
     - +0.385
     - -0.025 (9 endpoints under 0)
     - -0.149 (22 endpoints under 0)
   * - Read-to-sum pipeline
     - +0.347
     - -0.041 (5)
     - -0.012 (5)
   * - ``pix_run`` to ``B_MEN``
     - +0.480
     - +0.399
     - +1.133
   * - Worst, and total negative slack
     - +0.126 at sign-off
     - -0.04, TNS -0.11
     - -0.15, TNS -0.73

.. list-table::
   :header-rows: 1

   * - Figure
     - Stacked
     - Upright
   * - Rows
     - 527,559 um2
     - 530,062 um2
   * - Utilization with / without spares
     - 56.63% / 56.17%
     - 56.37% / 55.91%
   * - Global route usage, Metal2 / 3 / 4 / 5
     - 20.1 / 22.0 / 27.6 / 19.1%
     - 18.2 / 18.9 / 27.7 / 20.5%
   * - Global route overflow
     - none
     - none
   * - Wire after global route
     - 1,359,619 um
     - 1,331,283 um
   * - SRAM supply
     - Metal5 straps across the SRAMs' upright Metal4 stripes, as in the
       standard partition
     - The SRAMs' Metal4 stripes run along Metal5. TopMetal1 straps of the
       SRAM grid's own left all four SRAMs cut off from the grid
       (PSM-0069); stacked vias to the core's TopMetal1 straps, 75.6 um
       apart, joined them.

Upright, the drain into the far bank's write data runs the length of a
channel, 700 um, and misses by 0.149 ns with 22 endpoints under 0.
Stacked, the east column carries the channels' nets past the SRAM ends as
in the standard partition, and both failing classes miss by under 0.05 ns.
The stacked arrangement was chosen: a sixth of the upright one's total
negative slack, the drain 0.12 ns better, the read-to-sum pipeline within
0.03 ns of it, and SRAM supplies and pin edges as in the standard
partition. Its rows were the only figure out of bounds: 56.63% with the
spares, over 56.5%.

Trial of the top
----------------

Release 4.0's top netlist was laid out in the square die with the first
stacked partition's views (``make grt LEVEL=tnr_top_square``), with the
standard top's scripts and only the spine's width changed:

- Placement: the spine's rows hold 560,018 um2 of cells on 1,000,607 um2,
  56.0% (north 57.4%, columns beside the SRAMs 54.8% and 56.2%, centre band
  57.4%, south 54.7%), and the placed worst slack with ideal clocks is
  -0.238 ns.
- Clock tree: four trunk buffers from the north edge to the hub at the die
  centre, the top's registers at 2.79 ns and the partitions' at 2.80 ns
  after balancing; setup +0.07, hold +0.08 ns at the fast corner.
- Global route: 27 gcell edges over the adjusted capacity, all with free
  tracks, the same test that the standard top passes with 16; setup
  +0.09 ns, hold +0.06 ns.

The global route by layer, against Release 4.0's (usage of the routing
resource, and edges over the adjusted capacity):

.. list-table::
   :header-rows: 1

   * - Layer
     - Standard usage
     - Standard edges over
     - Square usage
     - Square edges over
   * - Metal2
     - 35.96%
     - 11
     - 37.73%
     - 7
   * - Metal3
     - 29.07%
     - 0
     - 28.59%
     - 0
   * - Metal4
     - 36.73%
     - 4
     - 38.79%
     - 9
   * - Metal5
     - 21.03%
     - 0
     - 20.09%
     - 0
   * - TopMetal1
     - 25.11%
     - 0
     - 30.01%
     - 0

The tightest area is 108% of what detailed routing can fill in the square
top (109% in the standard), on 0.2% of the die. The congestion map of the
final square top is ``runs/tnr_top_square/congestion.png``.

The buses that the plan named, by layer at the final route
(``make bus-layers``; the last net before each pin, in um):

.. list-table::
   :header-rows: 1

   * - Group
     - Outline
     - Nets
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - TopMetal1
     - Total
   * - Read data at the partitions' fill pins
     - standard
     - 536
     - 92,753
     - 84,669
     - 163,786
     - 136,843
     - 12,092
     - 498,022
   * - Read data at the partitions' fill pins
     - square
     - 539
     - 85,308
     - 78,278
     - 168,481
     - 148,597
     - 11,190
     - 498,906
   * - Write data at the north ports
     - standard
     - 128
     - 1,606
     - 4,119
     - 1,243
     - 3,065
     - 0
     - 12,802
   * - Write data at the north ports
     - square
     - 128
     - 2,332
     - 438
     - 815
     - 26
     - 0
     - 3,757
   * - Current block SRAM words
     - standard
     - 128
     - 605
     - 1,428
     - 759
     - 2,722
     - 0
     - 6,821
   * - Current block SRAM words
     - square
     - 128
     - 862
     - 1,689
     - 1,201
     - 2,840
     - 0
     - 7,776

Neither overflow nor timing at global route called for the plan's other
means: the SRAMs' places, the pin order and the long buses' layers stayed
as in the standard top, and no fill-side stage was added. The RTL is
unchanged, so no stage needed the read-latency testbench; it runs at 108
cycles in CI on the one RTL.

The two SRAMs of the spine stand upright, so their Metal4 supply stripes
run along Metal5, and the spine's TopMetal1 straps reach them by stacked
vias as in the standard top. At 516.96 um the spine keeps eleven TopMetal1
strap sets, and the flow checks find both SRAMs' supply pins joined and
each grid in one piece.

Changes and what each gained
----------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Why
     - Slack
     - Cost
   * - Pairs back to back across one halo (10 um between the SRAM bodies)
     - The stacked rows filled 56.63% with the spares. The gap faces no
       pin, so one halo serves both SRAMs, and the logic band gains
       10 um of rows.
     - partition at sign-off +0.130 ns setup, +0.073 ns hold
     - rows 527,559 to 532,951 um2; 56.01% with the spares
   * - ``fill_credit`` output budget 3.3 ns in the square partition
     - The first routed square top's flat budget run found ``u_ref0``'s
       ``fill_credit`` taking 3.072 ns of the top against the 3.0 ns
       budget: a ``sg13g2_buf_2`` drove 0.252 pF over 1.2 mm to the
       fetch's credit counter (0.711 ns). The partition alone had 2.541 ns
       to spare there.
     - the square top's budgets hold, ``fill_credit`` at 2.94 of 3.3 ns;
       the partition re-laid out with it missed by -0.040 ns at sign-off
       (the drain into bank 1, an ``sg13g2_a22oi_1`` driving 0.12 pF)
     - none in area; the constraints of the two partitions differ in one
       entry
   * - Repair 0.2 ns over (``SETUP_SLACK_MARGIN``) in the square partition
     - Two placements of one netlist left the drain into the north pair at
       +0.130 and -0.040 ns after routing, where repair had left both at
       +0.1 ns or more.
     - partition at sign-off +0.211 ns setup, +0.079 ns hold
     - cells 322,867 um2, 1,927 um2 under the standard partition;
       56.04% of the rows with the spares
   * - Fill inputs 4.6 ns in the square partition, and the partition's
       views in a top's layout stamp
     - The first square top built from a clean checkout (commit 37cb4dc)
       took 4.452 ns of the 4.4 ns fill input budget at ``u_ref3``'s
       ``fill_data[237]``. The
       working build's top had been placed with the first square
       partition's views, since a top's layout stamp held none of the
       partition's views, while the clean build placed it with the final
       ones. The partition had 0.774 ns to spare on those inputs.
     - partition at sign-off +0.252 ns setup, +0.083 ns hold; in the
       square top ``fill_data`` takes 4.12 of 4.6 ns and ``fill_credit``
       2.95 of 3.3 ns, and the top signs off at +0.108 / +0.038 ns
     - partition cells 324,382 um2, 412 um2 under the standard one;
       56.00% of the rows with the spares. A changed partition view now
       places its top again.

The square top needed no change of its own. It routed with no violation,
its global route leaving 19 gcell edges over the adjusted capacity, all
with free tracks (109% of what detailed routing can fill at the tightest
area, on 0.1% of the die), and its ECO resized one cell. Built from a
clean checkout, all four levels' final DEFs and netlists equal the
working build's.

Area ledger
-----------

``make area-ledger`` on the final layouts, in um2 of standard cells
without fill. The standard levels are Release 4.0's layouts, rebuilt byte
for byte, so the ledger against Release 4.0 is the difference between the
columns.

.. list-table::
   :header-rows: 1

   * - Kind
     - ``tnr_ref``
     - ``tnr_ref_square``
     - ``tnr_top``
     - ``tnr_top_square``
   * - Flip-flops and latches
     - 187,936
     - 187,939
     - 374,376
     - 374,387
   * - Logic
     - 70,952
     - 70,921
     - 118,486
     - 118,633
   * - Repair and port buffers
     - 30,259
     - 30,957
     - 44,651
     - 47,929
   * - Clock tree
     - 11,873
     - 11,668
     - 33,644
     - 33,418
   * - Hold buffers
     - 10,547
     - 9,616
     - 9,749
     - 9,832
   * - Tie cells
     - 10,081
     - 10,139
     - 8,484
     - 8,375
   * - Antenna diodes
     - 680
     - 675
     - 8,529
     - 8,404
   * - Spare islands
     - 2,466
     - 2,466
     - 8,493
     - 7,123
   * - Cells without fill
     - 324,794
     - 324,382
     - 606,412
     - 608,102

Registers are the same in both products (2,958 in the partition's
synthesized netlist, 5,890 in the top's), since both lay out one netlist.
The square top spends 3,278 um2 more on repair and port buffers for its
longer buses and 1,370 um2 less on spare islands (26 against 31), 1,690 um2
more in all.

Every goal of both products against the final layouts:

.. list-table::
   :header-rows: 1

   * - Goal
     - Bound
     - Standard
     - Square
   * - Die width and height
     - square: each at most 2,400.00 um
     - 2,728.80 x 2,023.14 um
     - 2,309.28 x 2,393.58 um
   * - Die area
     - standard 5,530,000, square 5,580,000 um2
     - 5,520,744
     - 5,527,446
   * - Top's cell area
     - at most 625,000 um2
     - 606,412
     - 608,102
   * - Partition's die area
     - at most 990,000 um2
     - 989,024
     - 989,933
   * - Utilization with spares after placement
     - 55.5% to 56.5%
     - spine 56.00%, partition 55.85%
     - spine 55.95%, partition 56.00%

Final figures
-------------

Sign-off runs on the final square layouts (commit f0273f7's layout
inputs), each with ``--record`` for its figures in ``runs/signoff.csv``,
then ``--release`` on the same layouts, each level in a run of its own::

    SIGNOFF PASS tnr_ref_square: 32 passed; not applicable: frozen, levels
    figures: synth_cells=12196 die_area_um2=9.8993e+05 core_area_um2=9.7243e+05 cell_area_um2=3.2438e+05
      wire_length_um=1.018e+06 power_mw=36.151 period_ns=6.667 setup_slack_ns=0.25185 hold_slack_ns=0.083245
    SIGNOFF PASS tnr_top_square: 33 passed; not applicable: frozen
    figures: bench_pixels_per_kcycle=1000 synth_cells=20731 die_area_um2=5.5274e+06 core_area_um2=1.2291e+06
      cell_area_um2=6.081e+05 wire_length_um=2.6363e+06 power_mw=189.82 period_ns=6.667
      setup_slack_ns=0.10826 hold_slack_ns=0.037739 energy_per_pixel_nj=1.5224

``make grade-137 GRADE_PRODUCT=square`` on the same layouts::

    grade figures: build/grade_137/square/tnr_ref_timing/report.json: period 7.299 ns, setup +0.884 ns, hold +0.083 ns
    grade figures: build/grade_137/square/tnr_top_timing/report.json: period 7.299 ns, setup +0.740 ns, hold +0.038 ns
    grade figures: build/grade_137/square/tnr_top_power/report.json: top 41.60 mW without the partitions, and 4 copies of 33.02 mW
    grade figures: die power 173.68 mW (at most 196.9), workload energy 12347.4 nJ: pass

``make own-checks CHECK_PRODUCT=square`` passed all seven: scan shift
through all 21 chains of the square die, flat timing (functional setup
+0.108 ns at the slow corner, hold +0.039 ns at the fast one; shift
+24.356 ns and +0.039 ns), the clock report (``clk`` insertion 2.909 ns,
skew 0.489 ns over 17,794 sinks at the slow corner, hold buffers 2.53% of
the die's cell area), the reset check from X, the partition's stall bench
on its routed netlist from X, the spare check (top 26 islands reaching
172.8 um, partition 9 reaching 253.0 um) and the top floorplan check (die
2,309.28 x 2,393.58 um, channels of 39.90 um, the 2x2 arrangement, spine
rows over the full height, 693 ports on their edges).

.. list-table::
   :header-rows: 1

   * - Figure
     - Standard (Release 4.0)
     - Square
   * - Partition setup / hold, 6.667 ns
     - +0.126 / +0.078
     - +0.252 / +0.083
   * - Top setup / hold with views, 6.667 ns
     - +0.163 / +0.068
     - +0.108 / +0.038
   * - Flat setup / hold, 6.667 ns
     - +0.126 / +0.055
     - +0.108 / +0.039
   * - Partition / top setup at 7.299 ns
     - +0.758 / +0.795
     - +0.884 / +0.740
   * - Die power, 150 / 137 MHz
     - 191.25 / 174.99 mW
     - 189.82 / 173.68 mW
   * - Energy of one pixel, 150 / 137 MHz
     - 1.534 / 1.519 nJ
     - 1.522 / 1.507 nJ
   * - Partition's power, 150 MHz
     - 36.67 mW
     - 36.15 mW
   * - Clock insertion / skew, slow
     - 2.591 / 0.353 ns
     - 2.909 / 0.489 ns
   * - Hold buffers
     - 2.72%
     - 2.53%
   * - Static IR drop, top / partition
     - 0.225% / 0.095%
     - 0.175% / 0.170%

The square die's clock is 0.32 ns longer and its skew 0.14 ns wider than
the standard's: the trunk runs 370 um further from the north edge to the
hub, and the latest top registers (2.876 ns at the slow corner) sit at the
spine's ends. Both stay within the targets of 5.1 and 0.6 ns. The die's
worst setup paths are the top's own (+0.108 ns flat), and its worst hold
is +0.039 ns at the fast corner.

The stricter antenna deck (``make antenna-strict``, ``runs/antenna_strict.rst``)
finds no gate over the limit at either square level. What was not run on
the square product: flat timing at 7.299 ns (each level's
sign-off timing at that period passed). The kit's density rules were not
run on either product. The clean checkout's run of both products is in
``runs/release.rst``.
