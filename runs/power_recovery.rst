Power recovery of Release 3.0
=============================

Release 3.0 takes power out of the design of Release 2.1 with its function,
speed and area held. The figure is the top's sign-off ``power_mw`` on the
workload at the typical corner (1.20 V, 25 C). It is the top's own cells and
SRAMs on the top's workload run plus each of the four partition copies at
the power of the partition's own sign-off run.

Release 3.0 draws 177.40 mW against 218.82 mW, 18.9% less and 19.50 mW
under the goal of 196.9 mW. Each partition takes 33.22 mW against 42.92 mW,
and the top's own cells and SRAMs 44.51 mW against 47.12 mW. A pixel of the
workload takes 1.539 nJ against 1.898 nJ. These are the sign-off runs of the
Release 3.0 layouts (commit c2d2c92), both SIGNOFF PASS.

Release 3.0, step by step
-------------------------

Each step was laid out to the final layout and measured by the sign-off
command's power check on the partition's own workload run. The step of the
read path is commit 4a118ab, laid out alone for this record. The gating step
is the layout of commit 1bd5fda, and the last row the final layout of
commit c2d2c92. Slack is the sign-off slack of the partition on its own
budgets (setup slow, hold fast), not run for the gating step.

.. list-table::
   :header-rows: 1

   * - Partition, mW
     - Power
     - Clock
     - Sequential
     - Combinational
     - SRAMs
     - Setup / hold, ns
   * - Release 2.1
     - 42.924
     - 5.598
     - 14.693
     - 3.398
     - 19.235
     - +0.156 / +0.069
   * - Bank-selective reads
     - 36.159
     - 5.083
     - 14.368
     - 3.424
     - 13.284
     - +0.355 / +0.072
   * - Clock gates on the fill's write words, configuration and drain
     - 34.485
     - 5.251
     - 12.883
     - 3.201
     - 13.150
     - not run
   * - Clock tree aimed at 0.18 ns of slew, diodes at far inputs
     - 33.223
     - 4.062
     - 12.819
     - 3.191
     - 13.150
     - +0.311 / +0.080

Bank-selective reads saved 6.77 mW a partition, 27.1 mW on the die. The
read enable's duty fell from 0.968 to 0.544, as 2.25 of 4 banks predict, and
the SRAMs' figure fell by 5.95 mW. The read registers of unread banks hold,
which took 0.3 mW off the sequential figure. The step added 7 flip-flops and
4 clock gates. The clock gates of the fill's write address and data, the
configuration input and the fill's drain saved 1.67 mW more, mostly in the
flip-flops (1.49 mW). Their synthesis gave 618,263 um2 against 617,469 um2
before both steps, and the partition's placed utilization went from 56.05%
to 56.34%, within half a point.

The clock tree's aim of 0.18 ns of slew at the slow corner took 1.19 mW out
of the partition's clock figure. Its registers are
clocked 0.12 ns later behind the partition's pin, 1.524 ns mean at the slow
corner, and the largest slew at a register is 0.102 ns. The diodes that the
antenna mend puts at far inputs (``runs/antenna_strict.rst``) cost no power.
``runs/clock_power.rst`` records the tree trials at both levels, among them
the top's, which broke setup, and the repair step's power recovery, which
saved under 0.04 mW at either level and was left out.

At the top, the new clock gates took 2.03 mW out of the gated units'
flip-flops, by ``make power-units`` on both top runs: 0.57 mW in the
read-data unit, 0.32 mW in the pack unit, 0.26 mW in the write master and
0.88 mW in seven others. The top's clock tree buffers drew 11.43 mW against
12.10 mW. Its cell area is 608,846 um2 against 608,285 um2, within the goal
of 625,000 um2, in a spine narrowed from 606.24 to 597.60 um to keep its
utilization, and its synthesis 20,211 cells against 21,168.

.. list-table::
   :header-rows: 1

   * - mW
     - Release 2.1 partition
     - Release 3.0 partition
     - Release 2.1 top
     - Release 3.0 top
   * - ``power_mw``
     - 42.924
     - 33.223
     - 218.816
     - 177.405
   * - ``clock_power_mw``
     - 5.598
     - 4.062
     - 12.397
     - 11.787
   * - ``sequential_power_mw``
     - 14.693
     - 12.819
     - 19.443
     - 17.398
   * - ``combinational_power_mw``
     - 3.398
     - 3.191
     - 8.702
     - 8.758
   * - ``macro_power_mw``
     - 19.235
     - 13.150
     - 178.274
     - 139.462
   * - ``internal_power_mw``
     - 37.050
     - 27.534
     - 34.005
     - 31.697
   * - ``switching_power_mw``
     - 5.869
     - 5.684
     - 13.107
     - 12.809
   * - ``leakage_power_mw``
     - 0.005
     - 0.005
     - 0.008
     - 0.009
   * - ``workload_energy_nj``
     - 2,652.1
     - 2,052.7
     - 15,551.1
     - 12,608.0

The top's categories count its own cells, and its macro figure holds its
two SRAMs (6.58 mW in both releases) and the four partition copies. On the
top's workload, ``make power-cross-check`` gives ``u_ref0`` 30.19 mW on the
final partition layout against the partition's own 33.22 mW, with a read
duty of 0.440 against 0.544. So the top's figure counts each copy 3.0 mW
above what ``u_ref0`` draws there, as at Release 2.1.

What the steps cost, besides the area above: the top's worst setup slack
with the partition's views is +0.131 ns against +0.448 ns, and the flat
hold slack at the fast corner +0.053 ns against +0.048 ns (``make
own-checks``, flat timing). Insertion delay is 2.521 ns against 2.425 ns and
skew 0.238 ns against 0.282 ns over 17,584 sinks (flat clock report). No
repair downsized a cell for power, so the margin of 0.146 ns that downsizing
must keep was not spent.

Baseline: Release 2.1
---------------------

Every figure in this section comes from the sign-off runs of the clean
checkout of commit 87c383f, whose ``tnr_ref`` and ``tnr_top`` layouts are
the Release 2.1 layouts. Their ``report.json`` gives the categories, and
``make power-units`` on their ``power/instances.tsv`` gives the units. No
sign-off run was repeated for this record. The top's run counts 9,735 cycles
of ``+test=workload`` (71,069 ns), and the partition's run counts 8,464
cycles of ``+test=workload +seed=7`` (61,787 ns, 32 blocks).

By category
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - Partition
     - Top
   * - ``power_mw``
     - 42.924
     - 218.816
   * - ``clock_power_mw``
     - 5.598
     - 12.397
   * - ``sequential_power_mw``
     - 14.693
     - 19.443
   * - ``combinational_power_mw``
     - 3.398
     - 8.702
   * - ``macro_power_mw``
     - 19.235
     - 178.274
   * - ``internal_power_mw``
     - 37.050
     - 34.005
   * - ``switching_power_mw``
     - 5.869
     - 13.107
   * - ``leakage_power_mw``
     - 0.005
     - 0.008
   * - ``workload_energy_nj``
     - 2,652.1
     - 15,551.1

The top's macro figure holds its two SRAMs (6.578 mW) and the four
partition copies at 42.924 mW each (171.695 mW). Its internal, switching
and leakage figures cover its own cells and SRAMs alone (47.120 mW), so the
top's figure is built as follows:

.. list-table::
   :header-rows: 1

   * - Part
     - mW
     - Share
   * - Top's own cells
     - 40.542
     - 18.5%
   * - Top's two SRAMs
     - 6.578
     - 3.0%
   * - Four partition copies (4 x 42.924)
     - 171.695
     - 78.5%
   * - ``power_mw``
     - 218.816
     -

The kinds of ``make power-units`` give each of the runs' categories to
0.001 mW. Clock buffers and gates are the cells that the tree builder and
the team's clock scripts name with ``clk``, and the ``clock_gate``
wrappers' cells. Fill, tap and antenna cells draw under 1 uW at either
level.

By unit
~~~~~~~

Flat synthesis keeps the hierarchy in the names of registers, clock gates
and SRAMs, but not in those of logic gates or of the cells that the layout
adds. A unit's row therefore holds its registers, and logic gates appear
apart (the level's own cells, and the repair, hold and port buffers).

.. list-table:: Partition (``make power-units LEVEL=tnr_ref``)
   :header-rows: 1

   * - Unit
     - Cells
     - mW
     - Share
   * - Clock tree buffers
     - 521
     - 5.252
     - 12.2%
   * - Four SRAMs (``g_bank[0..3].u_sram.u_macro``)
     - 4
     - 19.235
     - 44.8%
   * - ``u_output``
     - 617
     - 4.323
     - 10.1%
   * - ``u_residual``
     - 500
     - 3.412
     - 7.9%
   * - Own cells of ``tnr_ref`` (1.461 mW registers, 1.810 mW logic)
     - 8,617
     - 3.271
     - 7.6%
   * - ``u_fill``
     - 1,063
     - 1.641
     - 3.8%
   * - ``u_read``
     - 203
     - 1.220
     - 2.8%
   * - ``u_interp``
     - 147
     - 0.879
     - 2.0%
   * - ``u_config``
     - 290
     - 0.810
     - 1.9%
   * - Repair buffers
     - 1,796
     - 0.752
     - 1.8%
   * - ``u_weight``
     - 99
     - 0.664
     - 1.5%
   * - Hold buffers
     - 768
     - 0.503
     - 1.2%
   * - Clock gates
     - 134
     - 0.345
     - 0.8%
   * - Port buffers
     - 372
     - 0.334
     - 0.8%
   * - Others (``u_start_line``, spares, ``u_reset_sync``, SRAM ties)
     - 1,204
     - 0.283
     - 0.7%

.. list-table:: Top (``make power-units LEVEL=tnr_top``), partition copies left out
   :header-rows: 1

   * - Unit
     - Cells
     - mW
     - Share of 218.816
   * - Clock tree buffers
     - 1,164
     - 12.104
     - 5.5%
   * - ``u_filter.u_own``
     - 758
     - 5.162
     - 2.4%
   * - Repair buffers
     - 3,912
     - 4.839
     - 2.2%
   * - ``u_fetch.u_read_data``
     - 806
     - 4.644
     - 2.1%
   * - Own cells of ``tnr_top`` (logic)
     - 14,263
     - 3.412
     - 1.6%
   * - Two SRAMs (``u_fetch.u_current0/1.u_macro``)
     - 2
     - 6.578
     - 3.0%
   * - ``u_filter.u_sum``
     - 261
     - 1.978
     - 0.9%
   * - ``u_filter.u_write``
     - 969
     - 1.270
     - 0.6%
   * - ``u_filter.u_pack``
     - 241
     - 1.197
     - 0.5%
   * - ``u_fetch.u_writer``
     - 432
     - 1.030
     - 0.5%
   * - ``u_fetch.u_address``
     - 186
     - 0.765
     - 0.3%
   * - ``u_filter.u_normalize``
     - 88
     - 0.702
     - 0.3%
   * - ``u_fetch.u_read_master``
     - 575
     - 0.595
     - 0.3%
   * - Others (19 units, SRAM ties, spares, clock gates, port and hold
       buffers)
     - 4,294
     - 2.847
     - 1.3%

SRAM reads and writes
~~~~~~~~~~~~~~~~~~~~~

The power check weighs each ``when`` condition of an SRAM clock pin by the
product of the duties of ``MEN``, ``WEN`` and ``REN`` that
``activity/activity.tcl`` gives those pins, as if they were independent. A
read costs 26.006 pJ, a write 33.450 pJ, and an idle edge 0.504 pJ with the
write enable high or 0.302 pJ with the read enable high, at 137.0 MHz.

In the partition the write and read enables are constant (``A_WEN`` high and
``B_WEN`` low), so the weighting is exact. The annotation gives these
duties:

.. list-table::
   :header-rows: 1

   * - Bank
     - ``A_MEN`` (writes)
     - ``B_MEN`` (reads)
     - Writes (mW)
     - Reads (mW)
   * - 0
     - 0.306
     - 0.968
     - 1.403
     - 3.448
   * - 1
     - 0.272
     - 0.968
     - 1.247
     - 3.448
   * - 2
     - 0.272
     - 0.968
     - 1.247
     - 3.448
   * - 3
     - 0.242
     - 0.968
     - 1.109
     - 3.448
   * - Partition
     -
     -
     - 5.007
     - 13.794

Reads are 13.79 mW and writes 5.01 mW of the partition's 19.235 mW of
SRAMs. Idle edges add 0.21 mW and the data and address pins with leakage
the remaining 0.23 mW. Each bank is read in 96.8% of cycles, which is every
cycle in which the partition returns a result (8,192 of 8,464), so the four
copies read for 55.2 mW of the die's 218.8 mW.

At the top, port A of each current-block SRAM writes (``A_MEN`` 0.210) and
port B both reads and writes, with ``B_REN`` the inverse of ``B_WEN``
(``B_MEN`` 0.631, ``B_WEN`` 0.579, ``B_REN`` 0.421). Because the check
takes these as independent, it gives 48.8% of port B's edges to enable
pairs that never occur (both high or both low) and weighs port B at
2.19 mW. By
cycles, port B reads in 42.1% and writes in 21.0% of cycles (its enable's
duty less its read share), which gives 1.50 mW of reads and 0.96 mW of
writes, 2.49 mW. The top's SRAMs are therefore about 0.6 mW above the
3.29 mW each that the check reports, a 0.3% error in the die's figure that
the check keeps.

Wide registers without a clock gate
-----------------------------------

``make register-activity LEVEL=...`` lists, from a flat copy of the RTL,
every register of 8 bits or more with its clock gate and enable, and runs
the level's first workload run on that copy in the simulator with every
enable named. It counts the share of clock cycles in which a register takes
a new value (loads) and in which its enable is true. Registers behind gates
of one kind, such as the 90 row-buffer bytes, are counted as one group. Both
runs passed their benches: the partition's (``+test=workload +seed=7``,
8,464 cycles, 13 s) and the top's (``+test=workload``, 9,733 core and 3,552
APB cycles, 46 s). The top's count leaves out the partitions' registers.

.. list-table:: Ungated registers of 8 bits or more
   :header-rows: 1

   * - Register
     - Bits
     - Load
     - Loads
     - Enabled
   * - ``tnr_ref`` ``cfg_data_q``
     - 16
     - every cycle
     - 100.0%
     - 100.0%
   * - ``tnr_ref`` ``u_fill.g_bank[*].address``
     - 4 x 8
     - every cycle
     - 61.6%
     - 100.0%
   * - ``tnr_ref`` ``u_fill.g_bank[*].data``
     - 4 x 30
     - every cycle
     - 41.2%
     - 100.0%
   * - ``u_fetch.read_word``
     - 20
     - every cycle
     - 84.2%
     - 100.0%
   * - ``u_fetch.u_read_data.credits``
     - 10
     - every cycle
     - 38.8%
     - 100.0%
   * - ``u_fetch.u_read_data.reference_descriptors``
     - 156
     - enable
     - 1.3%
     - 22.6%
   * - ``u_fetch.u_read_master.rd_araddr``
     - 32
     - enable
     - 27.9%
     - 27.9%
   * - ``u_fetch.u_writer.write_even``, ``write_odd``
     - 2 x 20
     - every cycle
     - 44.3%
     - 100.0%
   * - ``u_filter.u_own.held_word``
     - 20
     - enable
     - 0.0%
     - 0.0%
   * - ``u_filter.u_own.valid``
     - 30
     - enable
     - 0.6%
     - 100.0%
   * - ``u_filter.u_pack.base_address``
     - 29
     - enable
     - 1.6%
     - 3.9%
   * - ``u_filter.u_pack.next_row``
     - 29
     - enable
     - 5.3%
     - 5.3%
   * - ``u_filter.u_pack.pixel``
     - 8
     - enable
     - 84.2%
     - 84.2%
   * - ``u_filter.u_start.current_read_address``, ``gap``
     - 2 x 8
     - enable
     - 84.2%
     - 84.2%
   * - ``u_filter.u_start.context_x``, ``context_y``
     - 2 x 8
     - enable
     - 0.3%
     - 0.3%
   * - ``u_filter.u_write.second_page``
     - 20
     - enable
     - 0.7%
     - 5.3%
   * - ``u_filter.u_write.wr_awaddr``
     - 28
     - enable
     - 5.3%
     - 5.3%
   * - ``u_frame.cfg_data``
     - 16
     - enable
     - 0.4%
     - 0.4%
   * - Block positions of ``u_fetch.u_sequencer`` (two) and
       ``u_fetch.u_vector``, ``block_x`` and ``block_y``
     - 6 x 8
     - enable
     - 0.3% / 0.0%
     - 0.3% / 0.1%
   * - ``u_regs.apb_prdata`` (``apb_clk``)
     - 32
     - enable
     - 0.0%
     - 0.0%
   * - ``u_regs.held_address``, ``held_write_data`` (``apb_clk``)
     - 10, 32
     - enable
     - 1.4%
     - 1.4%

The partition's ``cfg_data_q`` loads in every cycle on its own bench
because that bench drives random data on ``cfg_data`` while ``cfg_valid`` is
low (``cfg_valid`` is high in 0.5% of the time). In the die it follows the
top's ``u_frame.cfg_data``, which changes in 0.4% of cycles. The fill's
per-bank address and data take a new value in 41 to 62% of cycles, but the
bank writes only in 24 to 31% of them (``A_MEN``), so the other loads are
not needed.

For comparison, the gated groups of the partition load in the share of
cycles that their gates are open, or less: the fill input ``fill_data_q``
(256 bits) 15.3%, the row buffers (720 bits) 15.3%, the curve points and
configuration 0.0 to 0.4% with the gates open in 0.2 to 0.6%. The pixel
pipeline behind the run gates (``u_read``, ``u_interp``, ``u_residual``,
``u_weight``, ``u_output`` with its 480-bit delay line) loads in 27 to 99%
of cycles with its gates open in every cycle, because ``pix_run`` is high
through the whole partition run. At the top, ``u_fetch.u_read_data.main_data``
and ``u_fetch.u_writer.beat_data`` (256 bits each) load in 63.8% of cycles,
the read tags (448 bits) in 27.9%, the write entries (512 bits) in 15.8%,
the register file and frame copies in under 0.4%, and the filter's pixel
path (``u_filter.u_own``, ``u_sum``, ``u_normalize``) in 78 to 85%.

Candidates for clock gating
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A group is a candidate where it is wide and needs a new value in a small
share of cycles. Registers that already load only on their enable, such as
``held_word``, ``apb_prdata`` or the block positions, gain only the clock
pin's power from a gate, so they follow the wider groups.

.. list-table::
   :header-rows: 1

   * - Group
     - Bits
     - Needed in
     - Enable for the gate
   * - ``tnr_ref`` ``u_fill.g_bank[*].address`` and ``data``
     - 4 x 38 (x 4 copies)
     - 24 to 31% (bank writes)
     - the bank's write in the next cycle
   * - ``tnr_ref`` ``cfg_data_q``
     - 16 (x 4 copies)
     - 0.5%
     - ``cfg_valid``
   * - ``u_fetch.u_read_data.reference_descriptors``
     - 156
     - 1.3%
     - its enable (22.6%)
   * - ``u_frame.cfg_data`` with ``cfg_addr``
     - 16 + 6
     - 0.4%
     - its enable
   * - ``u_filter.u_pack.base_address``, ``next_row``
     - 58
     - 1.6 to 5.3%
     - their enables
   * - ``u_filter.u_write.wr_awaddr``, ``second_page``
     - 48
     - 0.7 to 5.3%
     - their enables
   * - ``u_filter.u_own.valid``, ``held_word``
     - 50
     - 0.6%
     - their enables
   * - ``u_regs.held_address``, ``held_write_data``, ``apb_prdata``
     - 74 (``apb_clk``)
     - 1.4%
     - their enables

``u_fetch.u_read_master.rd_araddr`` (27.9%), ``u_fetch.u_writer.write_even``
and ``write_odd`` (44.3%), ``u_fetch.u_read_data.credits`` (38.8%),
``u_fetch.read_word`` and the filter's start and pixel counters (84.2%) load
too often to gain much from a gate.

Not checked here
~~~~~~~~~~~~~~~~

The shares are those of the two workload runs alone. The register count
reads a flat copy of the RTL made by the open synthesis tool, not the
netlist, so it does not show registers that synthesis merged or removed.
No sign-off run was repeated, and the clock power that each candidate's
gate would save was not estimated. The partition's own workload holds
``pix_run`` high throughout, so it shows no stall.

Partition power on the top's workload
-------------------------------------

The top's ``power_mw`` counts each partition copy at the power of the
partition's own run (``+test=workload +seed=7``), not at what the copy draws
on the top's workload. To see how far the two differ, ``u_ref0`` was run on
the top's workload through ``signoff/tnr_ref_top_workload.toml``. That
configuration keeps the partition's layout files and limits, and takes the
top-level bench with the rest of the RTL as its bench, with the instance
``dut.u_ref0`` and the top's first run (``+test=workload``, which takes
the bench's default seed 1). In that run all four copies are simulated as
the partition's final netlist. You repeat both runs on a partition layout
with these two commands:

.. code-block:: sh

   signoff run signoff/tnr_ref.toml --only power --out build/signoff/tnr_ref_power
   make power-cross-check THREADS=2 POWER_OWN=build/signoff/tnr_ref_power

The second command writes ``build/signoff/tnr_ref_top_workload`` and
prints both runs' figures and the read duty of each bank, taken from
``activity/activity.tcl``. In all four runs below the bench printed
``BENCH PASS`` on the final netlist (the top's run with ``all 32 blocks
match the model``), and the power check passed with every pin annotated and
the clock at 7.3 ns.

The runs were made on two partition layouts:

- Release 3.0: the partition layout built for the integration branch at
  commit 4da19bb (the partition RTL of commit 234ecc8). Its stage keys
  were made with four threads. With that count set to two in the copy, they
  match this branch's RTL and flow files, and ``make -n final`` has nothing
  to rebuild. Runs ``build/signoff/tnr_ref_power`` and
  ``build/signoff/tnr_ref_top_workload``.
- Release 2.1: the partition layout of the clean-checkout build of commit
  87c383f, with the partition RTL of commit 92b6ad1. Around it stand the
  top RTL of that commit with the four files that carry the frame-start
  interrupt taken from this branch, and the Release 2.2 bench. Runs
  ``build/signoff/r21_tnr_ref_power`` and
  ``build/signoff/r21_tnr_ref_top_workload``. The partition's own run gives
  42.924 mW, the figure of the baseline above.

.. list-table:: ``u_ref0`` on its own workload and on the top's
   :header-rows: 1

   * - Figure
     - 2.1 own
     - 2.1 top
     - 3.0 own
     - 3.0 top
   * - ``power_mw``
     - 42.924
     - 38.814
     - 34.485
     - 31.424
   * - ``clock_power_mw``
     - 5.598
     - 5.573
     - 5.251
     - 5.167
   * - ``sequential_power_mw``
     - 14.693
     - 13.444
     - 12.883
     - 12.306
   * - ``combinational_power_mw``
     - 3.398
     - 2.935
     - 3.201
     - 2.883
   * - ``macro_power_mw``
     - 19.235
     - 16.863
     - 13.150
     - 11.068
   * - ``internal_power_mw``
     - 37.050
     - 33.203
     - 29.045
     - 26.150
   * - ``switching_power_mw``
     - 5.869
     - 5.607
     - 5.435
     - 5.270
   * - ``leakage_power_mw``
     - 0.005
     - 0.005
     - 0.005
     - 0.005
   * - ``workload_ns``
     - 61,787
     - 71,069
     - 61,787
     - 71,069
   * - ``workload_energy_nj``
     - 2,652.1
     - 2,758.5
     - 2,130.7
     - 2,233.3
   * - ``B_MEN`` duty, each bank
     - 0.968
     - 0.841
     - 0.544
     - 0.440
   * - Bank reads per pixel
     - 4.00
     - 4.00
     - 2.25
     - 2.09
   * - Cycles with ``res_valid`` low
     - 272
     - 1,543
     - 272
     - 1,543

The four banks have the same ``B_MEN`` duty in every run. Reads per pixel
are the duty times the run's cycles (8,464 and 9,735) times four banks,
over the 8,192 results.

What explains the difference
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both runs give ``u_ref0`` the same work. Each returns 8,192 results (32
blocks of 256 pixels) and writes 9,248 words into its banks (289 a block).
``pix_run`` is high throughout the partition's run and rises once, near the
start, in the top's run (duty 0.999993), so neither run stalls. The figures
differ for two reasons.

The top's run is 15% longer. It spends 1,543 cycles in which the partition
returns no result, against 272 in the partition's own run. Its log gives
1,000 pixels per 1,000 cycles from the first write to the last
(``FIGURE pixels_per_kcycle 1000``), so the blocks stream back to back, and
these cycles lie before the first result (reset, the frame's set-up and the
first fetch) and after the last. In those cycles the clock tree and the
register clock pins still draw power, while the SRAMs and the logic hardly
do. Averaged over the longer run, the data path's power falls and the clock
power stays almost as it was. In energy the order turns: at Release 3.0 the
top's run takes 102.6 nJ more (clock 42.8 nJ, sequential 78.6 nJ and
combinational 7.1 nJ more, macro 25.9 nJ less).

At Release 3.0, ``u_ref0`` also reads fewer banks on the top's workload.
The partition's bench puts the four phase pairs in turn, which gives
exactly 2.25 reads per pixel (72 bank-blocks over 32 blocks). The top's
bench draws its vectors at random, and ``u_ref0``'s 32 vectors need 67
bank-blocks, or 2.09 reads per pixel. That is 1,280 fewer reads, about
33 nJ at 26.0 pJ a read. At Release 2.1 every bank is read for every pixel,
so there the longer run alone explains the difference.

The saving of Release 3.0 holds on either workload. It is 8.44 mW (19.7%)
on the partition's own run and 7.39 mW (19.0%) on the top's workload. The
top's ``power_mw`` counts every copy at 34.485 mW, which is 3.06 mW (9.7%)
above what ``u_ref0`` draws on the top's workload. About 0.47 mW of that
comes from the fewer reads (33 nJ over 71,069 ns) and the rest from the
same work spread over the longer run. The top's figure therefore does not
understate ``u_ref0``.

Not checked here
~~~~~~~~~~~~~~~~

Only ``u_ref0`` was run on the top's workload. The other three copies have
vectors of their own, so their read counts and power were not measured.
The top's run was not split into its start, its blocks and its drain, so
the share of the 1,543 cycles without a result that each part takes was
not measured. The activity comes from a run without cell delays, so glitch
power is left out, as in every power check here.

Mutant survivors
----------------

``signoff run signoff/tnr_top.toml --only lock,design,bench,mutants,coverage``
was run on the Release 3.0 RTL before and after the tall frame bench
(``tests/tall_frame_tb.sv``) was added as an extra bench of the top. The
RTL and the draw are the same in both runs.

.. list-table::
   :header-rows: 1

   * - Run
     - All mutants caught
     - Control mutants caught
   * - Before (commit 0b582e5)
     - 26 of 30
     - 17 of 20
   * - After (commit 761d8a9)
     - 27 of 30
     - 18 of 20

Two survivors were new in Release 3.0. Mutant 2 holds the test pin of
``u_regs.u_return_gate`` at 1, so ``apb_prdata`` loads at every ``apb_clk``
edge and takes the read word a few edges before ``apb_pready`` rises.
Mutant 102 holds bit 7 of the next ``block_y`` of
``u_fetch.u_sequencer.u_current_position`` at 0, which shows only in a
picture of more than 128 block rows. The tall frame bench runs one frame of
2 x 129 blocks and watches ``apb_prdata`` at every edge, and catches both.

The five that remain can't be caught at the top's ports:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no test catches it
   * - 5
     - ``ref_fill.sv:183``, bit 5 of ``next_position`` inverted in
       ``next_position < 7'sd0`` (``u_ref1``)
     - The comparison reads only the sign bit (bit 6) of the 7-bit value,
       so the mutant is equivalent. The proof did not finish within its
       minute on the whole top.
   * - 6
     - ``fetch_sequencer.sv:106``, ``reference_part`` never reset
     - Every frame start clears the counter before the first reference row
       is launched, and nothing reads it outside a frame.
   * - 27
     - ``ref_position.sv:19``, ``active`` stuck at 1 in the count condition
       of ``u_ref2.u_residual.u_sum_position``
     - The position keeps counting after a block's last pixel, so the
       partition's ``res_valid`` rises again between blocks. The top reads
       ``res_valid`` only in an assertion, which the mutant check leaves
       out, and takes ``res_*`` only in the cycles of its own count.
   * - 103
     - ``ref_position.sv:21``, ``index != 8'd255`` stuck at 1 in
       ``u_ref2.u_residual.u_row_position``
     - The row position stays active between blocks, which changes only
       the line buffer entries written between blocks. The window of a
       block never reads rows from outside it.
   * - 108
     - ``ref_residual.sv:33``, ``!rst_n`` stuck at 0 in the enable of
       ``u_ref0.u_residual.u_run_gate``
     - The gate is opened in reset only for a simulation from a random
       start that sees no reset edge. Every reset in RTL simulation falls
       asynchronously, so the registers clear without the clock.

The reasons for mutants 6, 27, 103 and 108 were found by reading the RTL.
No proof was run for them, and the partition's own bench, which sees
``res_valid`` at its ports, was not run for this record. The faults check of
the top, with the two new faults, was not run either.

Release 4.0 gives each of the five a proof, a bench at the partition's
ports, or both, and lists what stays undecided, in
``runs/mutant_survivors.rst``.
