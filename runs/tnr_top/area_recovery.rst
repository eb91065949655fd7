Area recovery of the top (Release 2.0)
======================================

Release 2.0 takes area out of the top's logic and narrows the spine, with
the function of Release 1.1. The baseline is the Release 1.1 RTL merged into
the main line and laid out at the Release 1.0 outline (commit 4f2ed26,
``make final views LEVEL=tnr_top THREADS=6``). Its figures come from a
sign-off run of the checks ``bench``, ``gatesim``, ``power``,
``parasitics``, ``slack`` and ``placement``, since a full run there was
stopped in its DRC to free memory for the release's run. The release is the layout of commit 06d49d8, from the same
targets and the full sign-off run recorded in ``runs/signoff.csv``. Power
is the internal, switching and leakage power of the top's standard cells;
with the partitions and SRAMs the release draws 216.6 mW on the workload,
against 239.3 mW for Release 1.1.

.. list-table:: Baseline and release
   :header-rows: 1

   * - Figure
     - Baseline (4f2ed26)
     - Release 2.0
   * - Cells in flat synthesis
     - 26,835
     - 21,197
   * - Registers (placed flip-flops and clock-gate latches)
     - 7,860
     - 5,781
   * - Placed cells (final DEF, no fill)
     - 35,705
     - 29,271
   * - Placed cell area (um2)
     - 777,140
     - 602,591
   * - Spine width (um)
     - 750.24
     - 598.56
   * - Die (um), area (um2)
     - 2,857.44 x 2,023.14, 5,781,001
     - 2,705.76 x 2,023.14, 5,474,131
   * - Setup, slow corner (ns)
     - +0.588
     - +0.387
   * - Hold, fast corner (ns)
     - +0.074
     - +0.049
   * - Standard-cell power of the top on the workload, typical corner (mW)
     - 68.9
     - 46.4

By unit
-------

Registers and area are those of each unit's placed cells in the final
layout (``make unit-report``), which keeps a unit's name on its registers
and on a few of its other cells. Logic gates, buffers and the clock tree
carry no unit in their names and are counted in the last row. Synthesis by
unit (``make unit-cells``, the table in the specification's "Size") gives
each unit's logic as well.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers, baseline
     - Registers, release
     - Area (um2), baseline
     - Area (um2), release
   * - ``u_fetch.u_read_data``
     - 1,279
     - 734
     - 82,178
     - 47,107
   * - ``u_filter.u_write``
     - 881
     - 886
     - 56,491
     - 56,631
   * - ``u_filter.u_normalize``
     - 789
     - 77
     - 50,919
     - 4,942
   * - ``u_filter.u_own``
     - 724
     - 668
     - 46,655
     - 42,999
   * - ``u_fetch.u_writer``
     - 721
     - 388
     - 46,171
     - 24,854
   * - ``u_regs.u_register_file``
     - 606
     - 606
     - 36,976
     - 36,972
   * - ``u_frame``
     - 548
     - 548
     - 35,390
     - 35,399
   * - ``u_fetch.u_read_master``
     - 512
     - 544
     - 32,930
     - 33,951
   * - ``u_fetch.u_address``
     - 455
     - 164
     - 29,319
     - 10,576
   * - ``u_filter.u_pack``
     - 413
     - 223
     - 26,487
     - 14,283
   * - ``u_fetch.u_vector``
     - 358
     - 358
     - 22,905
     - 22,883
   * - ``u_filter.u_sum``
     - 231
     - 231
     - 14,942
     - 14,909
   * - ``u_partition_reset``
     -
     - 7
     -
     - 463
   * - Other units
     - 343
     - 347
     - 25,620
     - 25,783
   * - No unit in the name
     -
     -
     - 270,157
     - 229,278
   * - Total
     - 7,860
     - 5,781
     - 777,140
     - 601,030

``u_fetch.u_read_master`` gains 32 clock-gate latches, one for each entry of
the tag FIFO, in place of its hold multiplexers.

RTL changes
-----------

Each change is a commit of its own, with trial synthesis before and after
(``make synth`` and ``make unit-cells``), the locked testbench
(``signoff run signoff/tnr_top.toml --only design,bench``, 16 of 16 items
passing, 1,000 pixels per 1,000 cycles on the workload) and the placed slack
that allowed it (``make place`` and ``make top-report`` at the Release 1.0
outline, slow corner, ideal clocks). Registers and area are the unit's in
synthesis by unit.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Registers
     - Unit area (um2)
     - What allowed it
   * - c8eb23d
     - Read data: one broadcast register, no skid buffer
     - 1,275 to 732
     - 77,298 to 45,450
     - ``fill_*`` slack +2.53 ns (was +2.94)
   * - cf28c36
     - One current-row buffer instead of two, with an early credit
     - 711 to 383
     - 52,384 to 31,130
     - Row buffer input +1.89 ns; workload unchanged at 1,000
   * - 0a9ebdb
     - ``rd_rready`` from a register again, formed a cycle ahead
     - 732 to 732
     - 45,500 to 45,579
     - ``rd_rready`` +1.08 ns against its 3.6 ns budget
   * - c2aa120
     - Row addresses in three stages instead of six
     - 454 to 163
     - 36,955 to 20,757
     - Clamp +1.69, product +0.66, address +1.27 ns
   * - 98de577
     - A clock gate for each FIFO entry instead of a hold multiplexer
     - 539 to 539
     - 37,869 to 29,114
     - Gate enables +3.72, tag FIFO head +1.52 ns
   * - 7dcc6b1
     - Normalization by table look-up in two stages instead of ten
     - 788 to 80
     - 74,595 to 38,049
     - Table stage +0.23, multiply +0.26 ns
   * - 0e760fc
     - The numerator shifted with the divisor, so the multiply needs no
       shifter
     - 80 to 76
     - 37,807 to 36,430
     - Multiply -0.31 to +0.43 ns
   * - 31cb8b8
     - The packer's block base in its address register alone
     - 412 to 385
     - 38,028 to 36,616
     - Base register +0.69 to +0.87 ns
   * - cffa6fa
     - Beat and row address handed to the write FIFOs in the cycle they
       complete, and a one-beat pack buffer
     - 385 to 222
     - 36,616 to 20,748
     - FIFO entries +2.14 ns, ``pix_run`` at 1.42 of its 3.6 ns
   * - 7793e19
     - Clock gates on the row FIFO entries and the write data register
     - 877 to 877
     - 59,455 to 55,791
     - Data gate enable +2.20 ns
   * - 5e5c3a9
     - The own-term multiply in one stage
     - 723 to 667
     - 44,006 to 40,730
     - +1.30 to +0.61 ns
   * - 745e836
     - The partitions released 33 edges after the rest of the clock
       domain, and no frame started before
     - 0 to 7
     - 0 to 463 (placed)
     - See below

Tried and left out:

* The vector input register in ``fetch_vector`` (65 registers). Without it
  the locked testbench's reset test failed on the partition's latency
  assertion, and the change was not kept.
* A three-stage normalization (129 registers) gave only +0.31 ns at
  placement, against the two-stage one's, and the two stages stayed.
* Smaller FIFO read multiplexers. They are already two AND-OR cells and a
  NAND a bit, so the hold multiplexers were replaced by clock gates instead.
* ``rd_rready`` as a gate output of the read data's state met its 3.6 ns
  output budget by +0.61 ns in one placement and missed by 0.003 ns in the
  next, so it comes from a register again.

The partition reset
-------------------

With all the changes above, the locked testbench failed one of its twelve
runs. In ``test=resets`` its third reset, at the minimum length, fell one
pixel cycle after a ``pix_start``::

    [97449.0 ns] u_ref0 reset_n falls, 1 pixel ticks after the last pix_start
    [97634.0 ns] u_ref0 reset_n rises
    [97678.0 ns] %Error: tnr_ref.sv:341: Assertion failed in tnr_tb.dut.u_ref0

The partition clocks its pixel pipeline while in reset, and its assertion
that a result follows each ``pix_start`` by ``REF_LATENCY`` cycles looks back
across the reset. A reset of 26 pixel cycles does not flush the 33 cycles of
history, and the assertion fires although the partition dropped the block as
its interface specifies. On the baseline the same reset fell 239 cycles
after a block start. Holding the whole clock domain in reset for 33 more
edges made the locked testbench fail ten checks of APB and write-response
timing just after a reset, so only the partitions are held:
``rtl/reset_delay.sv`` releases their ``rst_n`` 33 edges after the rest of
the domain, and the top starts no frame before. All twelve runs then pass,
and the assertion holds across every reset of the minimum length.

Floorplan
---------

The spine was first set to 624.00 um, the width that the plan's 625,000 um2
needs (``compact_spine.rst`` records that choice with the Release 1.1
netlist at four widths). The cells at 56% bound first there, and the
vertical tracks beside the SRAMs stayed under half of their adjusted supply.
The Release 2.0 netlist then placed 544,817 um2 of cells in the 624 um
spine's rows, 53.2%, so ``flow/tnr_top/sizes.tcl`` now sizes the spine from
that area at 56%: 598.56 um. Global routing of the final spine leaves 16
gcell edges over the adjusted capacity, all with free tracks.

.. image:: congestion.png
   :alt: Congestion map of the spine after global routing

The congestion map (``make congestion-picture``) shows the spine's usage of
the adjusted capacity after global routing. The partitions read as full,
because the top does not route over them below TopMetal1.

The first layout at 598.56 um met the flow's timing but failed two of the
partition's port budgets in the hand-off views: ``u_ref2/fill_offset[4]``
took 5.30 ns of its 4.5 ns, and ``pix_run`` 3.64 of 3.6 ns. The partitions'
timing views give those inputs more time than the budget, so repair had
nothing to fix. The flow now times ``fill_*`` and ``pix_run`` against the
budgets as flow-only maximum delays (``constraints/tnr_top_func.sdc``), and
the next layout took 3.72 and 1.76 ns.

.. list-table:: Layouts of Release 2.0, ``make final LEVEL=tnr_top THREADS=6``
   :header-rows: 1

   * - Run
     - Setup after the ECO, slow (ns)
     - Hold after the ECO, fast (ns)
     - Overflow
     - Port budgets
   * - Spine 598.56 um
     - +0.400
     - +0.044
     - 25 edges, free tracks
     - ``fill_*`` 5.30 of 4.5 ns, ``pix_run`` 3.64 of 3.6 ns
   * - With the budgets in the flow
     - +0.293
     - +0.035
     - 16 edges, free tracks
     - all hold, ``fill_*`` 3.72, ``pix_run`` 1.76 ns

.. image:: die.png
   :alt: The compact die

Sign-off
--------

``signoff run signoff/tnr_top.toml --out build/signoff/tnr_top --record``
on the layout of commit 06d49d8::

    PASS  bench        16 of 16 items passed, 51 s
    PASS  slack        45 of 45 items passed, 68 s
    PASS  drc          3 of 3 items passed, 1045 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       13 of 13 items passed, 167 s
    figures: bench_pixels_per_kcycle=1000 synth_cells=21173 die_area_um2=5.4741e+06
      cell_area_um2=6.0259e+05 power_mw=216.56 setup_slack_ns=0.3865 hold_slack_ns=0.049046
    SIGNOFF PASS tnr_top: 32 passed; not applicable: frozen, record

The project's own checks on the same layouts (``make own-checks``)::

    flat timing func slow: setup 0.302 ns TNS 0.000 ns (boundary 1.832), hold 0.097 ns
    flat timing func fast: setup 2.400 ns TNS 0.000 ns (boundary 3.811), hold 0.046 ns
    clock report func slow: clk insertion delay 2.343 ns (under 5.1), skew 0.262 ns (within 0.6) over 17420 sinks
    clock report func slow: hold buffers 2.58% of the die's cell area (under 10%)
    scan shift: tnr_top has 17472 flip-flops (5668 of its own), 17472 on its chains
    own checks: 4 passed, 0 failed

The reset tree of the final layout (``make reset-report LEVEL=tnr_top
RESET_STAGE=final``) reaches 1,332 reset pins, 0.80 to 1.10 ns after the
synchronizer at the slow corner, with recovery slack 4.787 ns (slow) and
removal slack 0.534 ns (fast).

What was not run or stays open
------------------------------

* The full sign-off run of the baseline was stopped in its DRC, so the
  baseline's DRC, LVS and mutant figures are those of Release 1.1.
* Control mutants caught fell from 17 to 16 of 20. The new survivor inverts
  the condition that loads the row number in the current-block writer. It
  changes the write address only while no row drains. No proof was run
  with the release. A later run of ``make mutant-proof`` (commit a32b006)
  proved the mutant equivalent to the RTL at the current-block buffer's
  ports, for beats that follow the fetch's row protocol, and the same proof
  finds a difference when the write address's own load condition is
  inverted instead.
* The read-latency cover is 98 cycles at the 1080p60 rate (916 pixels per
  1,000 cycles at 98, 909 at 99), one cycle more than Release 1.1's, and
  short of the 105 cycles that the integration notes had estimated from
  the burst count; the notes now give the measured cover.
* The output FIFO, the row FIFO, the own-term delay line and the working
  set were not cut, each for the reason that the area plan gives.
