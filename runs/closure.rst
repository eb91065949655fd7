Closure of both levels
======================

The first full pass signed the partition off and left the top failing on
one antenna ratio. This record takes each class of fault that the closure
met, its cause, the fix and the run that shows it closed. The final figures
are those of the sign-off runs on the layouts of commit 6a0bdad
(``signoff run --record`` on each level, recorded at commit f49e0e8), whose
layouts a clean checkout rebuilt file for file.

Antennas at the top
-------------------

The top failed the sign-off antenna check on one net, the fill data bit that
runs from the spine to ``u_ref1`` and ``u_ref3``::

    Pin:   u_ref1/fill_data[193] (tnr_ref)
      Layer: Metal4
        Cumulative area ratio:  207.31

Its route climbs to Metal5 to reach the diode placed for it, so while
Metal4 is etched the 270 um of Metal4 that ends on the partition pin sees
the partition's gate and no diode. The router's own check passed the net
because the partition's abstract gave each pin's gate area on the layer
where the partition's internal route first reaches a gate (Metal5 for this
pin), and so counted no gate below Metal5. The sign-off check counts the
gate from the pin.

The abstract now gives each gate area from the pin's own layer up (commit
9e18886). With it, the router's check on the same layout found the sign-off
check's net and two more, and the repair of the rebuilt top judges every
wire into a partition. The top then passed the antenna check::

    PASS  antenna      1 of 1 items passed, 26 s

The diodes placed beside the partition pins before global routing stay. A
trial without them left 538 jumpers to insert after detailed routing and 14
nets open after five rounds of repair and routing, so it was stopped.

Nets nearest the limit in the final layouts, from the ECO stage's summary
(the router's check, limit 200):

.. list-table::
   :header-rows: 1

   * - ``tnr_ref`` net
     - Layer
     - Ratio
     - Margin
     - ``tnr_top`` net
     - Layer
     - Ratio
     - Margin
   * - ``net4724``
     - Metal4
     - 179.58
     - 10.2%
     - ``_00639_``
     - Metal4
     - 178.27
     - 10.9%
   * - ``pix_last_row[1]``
     - Metal4
     - 179.56
     - 10.2%
     - ``net8684``
     - Metal3
     - 177.65
     - 11.2%
   * - ``_05617_``
     - Metal4
     - 178.62
     - 10.7%
     - ``vec_tdata[17]``
     - TopMetal1
     - 177.57
     - 11.2%
   * - ``u_output.u_delay.stages[21][16]``
     - Metal4
     - 178.08
     - 11.0%
     - ``clknet_1_0_0_clk_top``
     - Metal5
     - 176.16
     - 11.9%
   * - ``pix_last_row[0]``
     - Metal4
     - 176.93
     - 11.5%
     - ``apb_paddr[7]``
     - Metal5
     - 175.67
     - 12.2%
   * - ``_05606_``
     - Metal4
     - 176.19
     - 11.9%
     - ``apb_paddr[9]``
     - TopMetal1
     - 175.67
     - 12.2%
   * - ``fill_data[168]``
     - Metal5
     - 175.67
     - 12.2%
     - ``apb_pwdata[20]``
     - TopMetal1
     - 175.67
     - 12.2%
   * - ``fill_data[232]``
     - Metal5
     - 175.67
     - 12.2%
     - ``vec_tdata[13]``
     - Metal5
     - 175.67
     - 12.2%
   * - ``fill_data[56]``
     - Metal5
     - 175.67
     - 12.2%
     - ``vec_tdata[45]``
     - Metal5
     - 175.67
     - 12.2%
   * - ``fill_data[184]``
     - Metal5
     - 175.38
     - 12.3%
     - ``vec_tdata[56]``
     - Metal5
     - 175.67
     - 12.2%

The ECO stage repairs to a margin of 10%, so no net is left nearer the limit
than that.

Partition port budgets
----------------------

The hand-off views time every port of the four placements flat and compare
the top's share of each path with the partition's budgets. On the first
full build the top took more than the budgets that the partition signed off
with on five interfaces: the fill inputs 4.08 ns against 3.0, ``pix_run``
2.37 against 1.2, the other pixel inputs 3.59 against 3.0, the scan inputs
4.18 against 3.0 and the status outputs 3.27 against 3.0. Flat timing closed
on all of them, but one budget set did not hold in all four placements.

The constraints had derived the budgets from a plain wire of 1 mm between
registers. The top's paths are longer: its fill data leaves the read-data
registers through the shift of each row, and ``pix_run`` leaves one register
that also enables the whole filter pipeline, so the repair puts the
partitions' branches last in its tree.

The partition's budgets are now set by interface from the worst placement,
with a margin for the spread between layouts of the top (commits 5ad41d4,
cad808b and fcf3dc9), and the views fail where a placement takes more than
the configured budget (commit 8dad714; the budgets before cad808b fail it on
seven interfaces). Two layouts of the top moved ``pix_run`` by 0.83 ns and
the status outputs by 0.58 ns, the first of them from a clock balance that
padded the top's tree by one buffer for a gap of 9 ps and left the top's
registers 0.15 ns after the partitions'. The balance now charges the first
buffer its delay before it inserts one (commit 6a0bdad). The final layouts
give:

.. list-table::
   :header-rows: 1

   * - Interface, ``func``
     - Budget (ns)
     - Worst placement (ns)
     - Partition slack left (ns)
   * - ``fill_*`` inputs
     - 4.5
     - 3.643 (``u_ref2/fill_offset[4]``)
     - 1.505
   * - ``pix_run``
     - 3.6
     - 3.469 (``u_ref3``)
     - 1.108
   * - ``pix_*`` inputs
     - 4.0
     - 3.214 (``u_ref1/pix_y[1]``)
     - 2.110
   * - ``cfg_*`` inputs
     - 3.3
     - 2.377
     - 2.780
   * - ``scan_en``, ``scan_in``
     - 4.6
     - 4.175
     - 1.581
   * - ``stat_*`` outputs
     - 4.3
     - 3.946
     - 1.821
   * - ``scan_out`` outputs
     - 3.8
     - 2.977
     - 2.279
   * - ``res_*``, ``fill_credit`` outputs
     - 3.0
     - 1.289
     - 2.958

In ``shift`` every port has 16 ns, and ``scan_in`` takes 13.985 ns of it.
``pix_run`` keeps the least margin, 0.13 ns.

Partition setup after the new budgets
-------------------------------------

Synthesis and layout under the new budgets left one path of the fill unit
0.125 ns short at the slow corner on the flow's extraction, a drain-select
register through the row mux into bank 1's data register, with two weak
drivers on 0.3 pF. The new ECO stage resized four cells and met it::

    eco:   setup at slow  -0.125 ns before, 0.103 ns after

The final partition, with ``pix_run`` at 3.6 ns, needed no timing repair in
the ECO.

Global routing beside the SRAM ends
-----------------------------------

The partition's new synthesis left five gcell edges one track over the
routing reserve beside bank 2's east end. The rows there now take cells at
40% density in place of half, which left one edge, with free tracks. Both
levels now pass a global route whose edges over the reserve still have free
tracks, and stop on an edge short of tracks. The record of the partition's
routing overflow gives the lines.

Release bars on mutants
-----------------------

At a release only the bench that a level's design file names counts for
mutants, and the partition's was the top-level bench, which caught 25 of 30
(the bar is 26). The partition-level bench, which drives ``tnr_ref`` at its
own ports, is now the partition's bench. Its mid-block resets had taken
their target before the stream started and never hit a running block; with
that corrected and a sustained workload run added it catches 29 of 30, and
18 of 20 in control logic. The survivors can't be told apart at the ports
with legal inputs: a fourth beat in a row (rows have two or three), a row
landing without a credit, and a column index that changes ``res_*`` only
while ``res_valid`` is low. The top-level bench catches 26 of 30 and 17 of
20 at the top.

Hold at the fast corner
-----------------------

The ECO stage repairs hold on the extracted routed database to a margin of
0.03 ns at the fast corner. In the final layouts it found none to repair:
the flow's extraction gave 0.064 ns in the partition and 0.052 ns at the
top. The flat clock report at the fast corner is in the clock record of the
top.

Metal fill and density
----------------------

The kit's density rules were not run, and the block carries no metal fill.
The chip inserts fill and checks density for a block handed over as GDS;
the integration notes say what the integrator must know.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Where
     - Time
     - Result
   * - ``signoff run signoff/tnr_top.toml --only antenna``, top with the
       new abstract (commit 9e18886)
     - working build
     - 26 s
     - ``PASS  antenna      1 of 1 items passed``
   * - ``signoff run signoff/tnr_ref.toml --record``
     - working build, layouts of 6a0bdad
     - 14 min
     - ``SIGNOFF PASS tnr_ref: 30 passed; not applicable: frozen, levels,
       faults, record``
   * - ``signoff run signoff/tnr_top.toml --record``
     - working build, layouts of 6a0bdad
     - 25 min
     - ``SIGNOFF PASS tnr_top: 31 passed; not applicable: frozen, faults,
       record``
   * - ``make own-checks``
     - working build, the two runs above
     - 6 min
     - ``own checks: 4 passed, 0 failed``
   * - ``make handoff`` on a clean checkout of bafff7f, empty build folder
     - clean checkout
     - 15 min
     - final DEF and netlist of both levels and every text view equal to
       the working build's
   * - ``signoff run signoff/tnr_ref.toml --release``
     - clean checkout
     - 3 min
     - ``SIGNOFF PASS tnr_ref: 31 passed; not applicable: frozen, levels,
       faults``
   * - ``signoff run signoff/tnr_top.toml --release``
     - clean checkout
     - 9 min
     - ``SIGNOFF PASS tnr_top: 32 passed; not applicable: frozen, faults``
   * - ``make signoff``
     - clean checkout
     - 29 min
     - ``SIGNOFF PASS`` at both levels, ``own checks: 4 passed, 0 failed``

The ordinary runs read the kit's extra DRC rules as well; a release of the
top, which has over 10,000 cells, leaves them out. ``runs/release.rst`` gives
the verdict and figure lines of the clean checkout's runs.
