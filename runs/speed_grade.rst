150 MHz speed grade
===================

Release 4.0 closes the Release 3.0 design at 6.667 ns (150 MHz), so that one
layout serves the 137 MHz grade for 1080p60 and the 150 MHz grade for
1920x1200p60 sensors. This record keeps the baseline, each change with the
slack that it gained and its cost, and the final figures.

Baseline
--------

The netlists and layouts of Release 3.0 (commit c2d2c92, rebuilt from a
clean checkout) were timed at 6.667 ns with the Release 3.0 port budgets of
the partition and the rest of its constraints unchanged (commit c51f95c).

- Placed: ``scripts/endpoint_list.tcl`` on each level's ``3_place.odb``,
  ideal clocks and wires estimated from the placement.
- Routed: ``signoff run signoff/LEVEL.toml --only timing`` on the final
  layouts, the top with the partition's Release 3.0 views, and
  ``scripts/endpoint_list.tcl`` on the sign-off run's database and
  parasitics.
- Flat: ``make flat-timing`` on the two sign-off runs, with
  ``FLAT_ENDPOINTS`` set so that ``scripts/flat_timing.tcl`` lists the
  endpoints.

``scripts/endpoint_classes.py --below 0`` sorted the failing setup
endpoints at the slow corner into classes:

.. list-table::
   :header-rows: 1

   * - Data
     - Class
     - Endpoints
     - Worst slack (ns)
   * - Partition, placed
     - read-to-sum pipeline
     - 2
     - -0.081
   * - Partition, placed
     - fill and drain
     - 1
     - -0.053
   * - Partition, routed
     - fill and drain
     - 21
     - -0.321
   * - Partition, routed
     - read-to-sum pipeline
     - 2
     - -0.135
   * - Top, placed
     - fetch and addresses
     - 10
     - -0.645
   * - Top, placed
     - SRAM pins
     - 20
     - -0.634
   * - Top, placed
     - normalization and packer
     - 39
     - -0.594
   * - Top, placed
     - port paths
     - 3
     - -0.486
   * - Top, placed
     - read-to-sum pipeline
     - 4
     - -0.265
   * - Top, routed with views
     - normalization and packer
     - 27
     - -0.501
   * - Top, routed with views
     - SRAM pins
     - 20
     - -0.336
   * - Top, routed with views
     - fetch and addresses
     - 4
     - -0.284
   * - Top, routed with views
     - port paths
     - 1
     - -0.099
   * - Flat
     - normalization and packer
     - 27
     - -0.501
   * - Flat
     - SRAM pins
     - 20
     - -0.338
   * - Flat
     - fill and drain
     - 88
     - -0.322
   * - Flat
     - fetch and addresses
     - 4
     - -0.284
   * - Flat
     - read-to-sum pipeline
     - 8
     - -0.136
   * - Flat
     - port paths
     - 1
     - -0.030

No class is empty by design: the write master's only miss is the port path
from ``wr_wready`` to its credit counter, counted under port paths. The
sign-off run of the partition read 23 of 6,271 endpoints failing, the worst
at -0.321 ns::

    fail setup/func/slow_1p08V_125C: -0.32051 ns (at least 0), u_fill.pair_index[0]$_DFF_PN0_/Q
      to u_fill.g_bank[2].data[19]$_DFF_P_/D; 23 of 6271 endpoints miss, by 2.359 ns in all

and that of the top 52 of 12,949, with the partition's view failing its
minimum period at each copy, since the view was written at 7.299 ns::

    fail setup/func/slow_1p08V_125C: -0.50081 ns (at least 0), u_filter.u_normalize.reciprocal_low[2]$_DFF_P_/Q
      to u_filter.u_normalize.out_c[2]$_DFF_P_/D; 52 of 12949 endpoints miss, by 13.05 ns in all
    fail min_period/func/slow_1p08V_125C: -0.38519 ns (at least 0), u_ref0/clk; 4 of 4 endpoints miss

Flat, functional mode failed setup at the slow corner only (-0.501 ns, TNS
-22.599 ns); hold held at +0.179 ns (slow) and +0.053 ns (fast), and shift
mode passed at both corners.

What the paths show:

- Fill and drain (partition). The drain's pair select runs through the
  half-pel average of two pixels and then 1 mm of wire (303 fF, driven by
  an ``inv_2``) to the write data register beside the far bank. The wire
  alone takes 0.77 ns and slows the register's setup to 0.54 ns.
- SRAM pins (top). The two current-block halves sit 960 um apart in the
  spine, and one 20-bit read register served both through a multiplexer,
  so ``B_DOUT`` of ``u_current0`` crossed the spine (226 fF). The SRAM's
  clock came 0.11 ns after the read register's, against its driving
  registers' mean.
- Normalization (top). The 21 x 13 multiply after the reciprocal register
  and the lookup before it. The netlist had been synthesized at 7.299 ns.
- Fetch addresses (top). The product of the tag and the stride into the
  request address, again synthesized at 7.299 ns.
- ``pix_run`` to ``B_MEN``. No miss: the worst of the four banks had
  +0.790 ns at the falling-edge check in the routed partition.
- SRAM read registers of the partition. No miss: +0.127 ns at
  ``g_bank[2]`` in the routed partition.

Memory latency
--------------

At 108 cycles of read latency the Release 3.0 fetch gives 831 pixels per
1,000 cycles over two frames. A limit of 44 read bursts, with a tag FIFO of
44 entries, gives 932, and issuing a released half's current rows first
gave at most 842. The limit costs 10,646 um2 and 172 registers in the read
master. ``runs/speed_grade_fetch.rst`` records the curve, the candidates and
the choice.

Changes and what each gained
----------------------------

Slack is the flat slow-corner setup slack of the class, in ns, from the
baseline above and from the final layouts (``make own-checks`` with
``FLAT_ENDPOINTS`` set). Area is cell area in um2.

.. list-table::
   :header-rows: 1

   * - Change
     - Class
     - Slack before, after
     - Area
     - Energy and latency
   * - Top, each current-block half's read word in a register beside its
       SRAM, the half chosen after the registers (``top_fetch``)
     - SRAM pins
     - -0.338, +0.265
     - 21 flip-flops, about 1,300
     - latency unchanged, proved equivalent to Release 3.0
       (``make speed-proofs``)
   * - Top, the normalization's product registered before the rounding
       (``filter_normalize``)
     - normalization and packer
     - -0.501, +0.310
     - 27 flip-flops, about 1,600
     - one cycle more from the sum to an output beat, which the locked
       bench and the extra benches pass
   * - Top, fetch addresses synthesized at 6.667 ns, no RTL change
     - fetch and addresses
     - -0.284, +0.163
     - in the synthesis below
     - none
   * - Partition, drain synthesized and repaired at 6.667 ns, no RTL change;
       the drain select was not copied per bank
     - fill and drain
     - -0.322, +0.424 (partition alone)
     - in the repair below
     - none
   * - Partition budgets split again: ``pix_run`` 3.0 ns, ``fill_*``
       4.4 ns, ``stat_*`` and ``scan_out*`` 4.6 ns
     - ``pix_run`` to ``B_MEN``, port paths
     - ``B_MEN`` +0.790 at 3.6 ns, +0.490 at 3.0 ns in the final
       partition, whose SRAM read registers keep +0.126 (+0.127 at the
       baseline)
     - none
     - none
   * - Partition placement without the buffers that timing-driven
       placement sizes against ideal clocks (``GPL_KEEP_OVERFLOW = 0``)
     - all
     - placed rows 56.9% with them, 55.85% without
     - -2,647 at placement
     - none
   * - Top clock tree: each leaf buffer the smallest that keeps its sinks'
       slew within 0.12 ns at the slow corner (``balance.tcl``)
     - all
     - none needed
     - -21,616 (1,223 clock cells of 50,634 um2 become 1,273 of 29,018)
     - clock power, see the final figures
   * - Spine 612.00 um instead of 597.60 um
     - all
     - none needed
     - rows +28,904, die +29,133 um2
     - none
   * - ECO: cells that the repair moves count as changed; up to six rounds
       of routing the nets at router knots again
     - none
     - the top's last router knot cleared in round five
     - none
     - none

The read-to-sum path needed no change. ``REF_LATENCY`` stays 48, the sum is
still in cycle 31 of 32 at the 5x3 window, the four partitions stay in
lockstep, and the spare cycle is not spent, so the partition's ledger pays
for no stage on that path.

The SRAM clock lead stays as at Release 3.0: each top SRAM is aimed 0.05 ns
ahead of the registers that drive it at the tree stage. With its read
register beside its pins the current block's read met 6.667 ns without a
larger lead, so the extra SRAM-input hold that a larger lead would put at
the fast corner was not spent.

Area ledger
-----------

Cell area of each final layout by kind, from the final DEF and the cells'
LEF sizes, in um2. The totals equal the sign-off command's ``cell_area_um2``.

.. list-table::
   :header-rows: 1

   * - Kind
     - Partition 3.0
     - Partition 4.0
     - Top 3.0
     - Top 4.0
   * - Logic and registers
     - 279,788
     - 281,121
     - 508,629
     - 524,607
   * - Repair buffers
     - 17,848
     - 22,548
     - 32,487
     - 34,290
   * - Hold buffers
     - 10,233
     - 10,547
     - 8,373
     - 9,749
   * - Clock tree
     - 7,270
     - 7,432
     - 50,634
     - 29,018
   * - Antenna diodes
     - 735
     - 680
     - 229
     - 256
   * - Spare islands
     - 2,466
     - 2,466
     - 8,493
     - 8,493
   * - Total
     - 318,340
     - 324,794
     - 608,846
     - 606,412

The partition adds no register (2,958 in its synthesized netlist at both
releases), so its ledger has no register to pay for. Its rows after
placement hold 298,959 um2 (55.85% with the spares, 55.39% without) against
301,606 um2 (56.34%) at Release 3.0, within the 990,000 um2 outline. Its
final cells grow by 6,454 um2, of which the repair after the clock tree takes
4,700 and the synthesis at 6.667 ns and its sizing 1,333.

The top adds 220 registers (5,670 to 5,890 in its synthesized netlist): 172
in the read master, 21 at the current-block SRAMs and 27 in the
normalization. The logic grows by 15,978 um2, the tag FIFO's 10,646 among
it. The smaller clock leaves take 21,616 um2 out, so the top's cells come to
606,412 um2 against the goal of 625,000. The spine's rows after placement
hold 559,955 um2 (56.00% with the spares, 55.15% without) in 612.00 um.

Final figures
-------------

Sign-off runs on the final layouts (commit 14d06ab's layout inputs), with
``--record``:

::

    SIGNOFF PASS tnr_ref: 31 passed; not applicable: frozen, levels, record
    figures: ... cell_area_um2=3.2479e+05 power_mw=36.667 period_ns=6.667
      setup_slack_ns=0.12619 hold_slack_ns=0.078426
    SIGNOFF PASS tnr_top: 32 passed; not applicable: frozen, record
    figures: bench_pixels_per_kcycle=1000 die_area_um2=5.5207e+06 cell_area_um2=6.0641e+05
      power_mw=191.25 period_ns=6.667 setup_slack_ns=0.16339 hold_slack_ns=0.067937
      energy_per_pixel_nj=1.5339

``make own-checks`` on the same runs passed all six. Flat timing gives
+0.126 ns setup and +0.055 ns hold in functional mode, the clock report
2.591 ns of insertion and 0.353 ns of skew at the slow corner over 17,804
sinks, and hold buffers take 2.72% of the die's cell area. The die's worst
setup endpoints are the partition's SRAM read registers (+0.126 flat, as in
the partition alone), and the top's the fetch's request address (+0.163).
The classes of the flat run under 0.5 ns: SRAM pins 464 endpoints from
+0.126 (the top's current-block read registers from +0.265), fetch and
addresses 6 from +0.163, normalization and packer 7 from +0.310, fill and
drain 32 from +0.425, read-to-sum pipeline 13 from +0.439, port paths 1 at
+0.489.

``make grade-137`` on the same layouts at 7.299 ns::

    grade figures: build/grade_137/tnr_ref_timing/report.json: period 7.299 ns, setup +0.758 ns, hold +0.078 ns
    grade figures: build/grade_137/tnr_top_timing/report.json: period 7.299 ns, setup +0.795 ns, hold +0.068 ns
    grade figures: build/grade_137/tnr_top_power/report.json: top 41.02 mW without the partitions, and 4 copies of 33.49 mW
    grade figures: die power 174.99 mW (at most 196.9), workload energy 12440.3 nJ: pass

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 at 7.299 ns
     - Release 4.0 at 7.299 ns
     - Release 4.0 at 6.667 ns
   * - Die power on the workload
     - 177.40 mW
     - 174.99 mW
     - 191.25 mW
   * - Energy of one pixel
     - 1.539 nJ
     - 1.519 nJ
     - 1.534 nJ
   * - Partition's power
     - 33.22 mW
     - 33.49 mW
     - 36.67 mW
   * - Top's own cells and SRAMs
     - 44.51 mW
     - 41.02 mW
     - 44.58 mW

At 7.299 ns the die takes 2.41 mW less than Release 3.0: the top's own clock
power falls from 11.79 to 7.87 mW with the smaller clock leaves, while the
new registers, the repair and the partitions' sizing add about 1.5 mW. At 6.667 ns the die stays
under the 200.0 mW goal and the 1.585 nJ a pixel that it allows.

What was not done: the SRAM clock lead was not raised, the drain select was
not copied per bank, and the read-to-sum path's spare cycle was not spent,
since no path needed them. The 137 MHz grade was not timed flat; its
sign-off timing of each level passed.
