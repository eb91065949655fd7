# Jaconet-TNR

Jaconet-TNR is the temporal noise reducer of a 1080p60 endoscopy camera
processor, in IHP SG13G2 at 137 MHz. Each 16x16 block of 10-bit 4:2:2 video is
averaged with four motion-aligned past frames at one pixel per clock. The
reference partition `tnr_ref` serves one past frame and is placed four times
(`u_ref0` to `u_ref3`) around a central spine that holds the top level
`tnr_top`: AXI4 read and write masters, the vector stream, the APB register
file, the current-block buffer, the four-way sum and the normalization. The
die holds 18 two-port SRAMs of 256 x 32 bits.

![The compact die of Release 2.0: four partitions around a 598.56 um spine, 18 SRAMs outlined](runs/tnr_top/die.png)

The die of Release 2.0 as built at commit 06d49d8, 2,705.76 x 2,023.14 um,
drawn from the top's merged GDS by `make die-picture`.

## Release 2.0

Release 2.0 is the compact top. It has the function of Release 1.1, with
`REFERENCE_ENABLE`, now in the main line's RTL, and takes area out of the
top's logic so that the spine narrows from 750.24 to 598.56 um. The
partition, its layout, views and port budgets are those of Release 1.0. The
specification's "Size" section holds the area plan with each change's
reason, and `runs/tnr_top/area_recovery.rst` records the changes, the
baseline against the release by unit, and what failed on the way. For chip
integration the outline, the pin positions, the clock latency of each pin
and the power feed points change, as the integration notes list.

The figures come from the layouts of commit 06d49d8: the sign-off run
`signoff run signoff/tnr_top.toml --record`, whose figures stand in
`runs/signoff.csv`, and the project's own checks (`make own-checks`) on the
same layouts. Slack is in ns with the sign-off command's extraction, 5% OCV
and the specified uncertainty: setup at the slow corner (1.08 V, 125 C),
hold at the fast one. The partition's figures are those of its unchanged
sign-off. A clean checkout with an empty build folder is then run through
`make signoff`, and its result is given below the table.

| Target | Specification or goal | Release 2.0 | Release 1.1 |
|---|---|---|---|
| Placed cell area of the top (goal) | at most 625,000 um2 | 602,591 um2 | 779,760 um2 |
| Die area (goal) | at most 5,530,000 um2 | 5,474,131 um2 (2,705.76 x 2,023.14 um) | 5,781,001 um2 |
| Core clock `clk`, flat | 137 MHz (7.299 ns) | setup +0.302, hold +0.046, TNS 0 | setup +0.302, hold +0.059 |
| Scan shift, flat | 25 MHz | setup +23.050, hold +0.046 | setup +23.459, hold +0.059 |
| Top with partition views | locked port budgets | setup +0.387, hold +0.049 | setup +0.365, hold +0.059 |
| Partition boundary, flat | closes flat | setup +1.832, hold +0.215 | setup +1.259, hold +0.205 |
| Partition's port budgets, all four placements | one set of budgets | every one holds; `fill_*` 3.72 of 4.5 ns, `pix_run` 1.76 of 3.6 ns | `pix_run` 3.469 of 3.6 ns |
| Clock insertion delay | under 5.1 ns | 2.343 ns (slow), 1.012 ns (fast) | 2.339 ns, 1.011 ns |
| Clock skew across the hierarchy | within 0.6 ns | 0.262 ns (slow), 0.128 ns (fast) over 17,420 sinks | 0.293 ns, 0.147 ns |
| Hold buffers | under 10% of cell area | 3.28% in each partition, 1.09% at the top, 2.58% of the die | 2.47% of the die |
| Static IR drop at the top | 1.5% | 0.206% | 0.241% |
| Utilization in the spine | 56% | 55.9% at global placement | 55.8% |
| Plain channel between partitions | at most 40 um | 39.90 um | 39.90 um |
| Router DRC, KLayout DRC, LVS, antennas | clean | clean | clean |
| Scan chains | every flop on a chain | 21 at the top, 17,472 flops, all shifted back | 19,585 flops |
| Throughput | at least 915 pixels per 1,000 cycles | 1,000 on the workload; 928 with the memory's read latency at 96 cycles | 1,000; 925 at 96 cycles |
| Read-to-sum latency | at most 32 cycles | unchanged, checked by the RTL assertion on every pixel | 31 cycles |
| Mutants caught, top's testbench | release bars | 27 of 30, 16 of 20 in control logic | 27 of 30, 17 of 20 |
| Coverage | release bars | 100% of lines and branches | 100% |
| Top size | about 14,000 cells of its own | 21,173 cells in synthesis, 5,668 registers | 26,835 cells |
| Power on the workload, typical corner | | 216.6 mW | 239.3 mW |

A clean checkout of commit 06d49d8 with an empty build folder ran `make
signoff` to exit status 0 in 52 minutes: **SIGNOFF PASS** at `tnr_ref` (31
passed) and `tnr_top` (33 passed, the record check included), every port
budget of the partition held in its four placements, and all four own checks
passing. Its final DEFs, netlists and committed text views equal those of
the working build byte for byte. On the same build, `signoff run
signoff/LEVEL.toml --release` gave **SIGNOFF PASS** at `tnr_ref` (31
passed) and `tnr_top` (33 passed). `runs/release.rst` gives the verdict and
figure lines. The pending list (`tb/pending`) is empty.

## Earlier releases

Each release rebuilds from its own commit, in a checkout of its own.
Release 1.0 is commit f49e0e8:

    git worktree add ../jaconet-1.0 f49e0e8 && cd ../jaconet-1.0
    make signoff      # both levels to GDS, their views, sign-off and own checks

Release 1.1 is commit c56b446, which adds `REFERENCE_ENABLE` as an ECO on the
layout of Release 1.0:

    git worktree add ../jaconet-1.1 c56b446 && cd ../jaconet-1.1
    make signoff      # Release 1.0, then the ECO of Release 1.1 and its sign-off

`runs/release.rst` keeps the verdict and figure lines of their sign-off runs,
and `runs/tnr_top_eco/reference_enable.rst` the record of the ECO.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make test

It runs the testbench, coverage and mutants at both levels through the
sign-off command, with the read-latency testbench and the normalization's
unit testbench (every divisor from 1 to 2,047 against the model) as extra
benches of the top, the partition's flow through global placement with its
flow checks, equivalence of the placed partition with its RTL, the proof of
the current-block writer's surviving mutant and its bad case, the early
sign-off of both levels, the floorplan check and the bad cases of the
floorplan and hand-off SDC checks. It ends with a line `N passed, M
failed`.

Other targets:

| Target | What it does |
|---|---|
| `make synth LEVEL=tnr_ref` (or `tnr_top`) | synthesis of one level into `build/LEVEL/synth.v` |
| `make place`, `cts`, `grt`, `eco`, `route`, `final` | the layout stages of a level, each from the database before it; `eco` repairs timing, hold and antennas on the routed database |
| `make views LEVEL=tnr_ref` (or `tnr_top`) | hand-off views of one level in `build/handoff/LEVEL`: GDS, LEF with antenna areas, Liberty per corner, netlist with and without supplies, SPEF per corner, SDC per mode and corner, pin order, clock latency, and the partition's budgets checked in all four placements |
| `make handoff` | the hand-off views of both levels; `make update-views` copies the small ones into `views/` |
| `make signoff` | every level from a clean checkout to GDS with its views, then the sign-off command on both levels and the project's own checks; it lists the steps that failed in `build/signoff/failed_steps.txt` |
| `make own-checks` | scan shift simulation, flat timing, flat clock report and the four-state reset check |
| `make unit-cells` | synthesis of both levels by unit, and the specification's generated table of cells |
| `make unit-report LEVEL=tnr_top` | cells, flip-flops, area and slack of each unit of the routed top |
| `make reset-report LEVEL=tnr_top RESET_STAGE=final` | the reset trees: loads, buffers, insertion delay, recovery and removal slack |
| `make mutant-proof` | the proof that the surviving mutant of the current-block writer changes nothing that the current-block buffer reads (`MUTANT=` another patch of `rtl/fetch_current_writer.sv`) |
| `make power-sources LEVEL=tnr_top` | the chip's feed points in the top's sign-off configuration, from the floorplan |
| `make die-picture`, `make congestion-picture` | the picture of the whole die above, and the congestion map of the top's global route |

Pass the same `THREADS` to every target of a build folder: the layout's
stamps hold it, and another count lays the level out again. `build/` holds
every generated file and is never committed; it may be a link to a larger
disk.

## What the project needs

- The `signoff` command, which is the project's sign-off: only SIGNOFF PASS
  at every level, with the project's own checks passing, signs the design
  off.
- OpenROAD-flow-scripts in `$FLOW_HOME` with the ihp-sg13g2 platform, the
  IHP SG13G2 kit in `$PDK_ROOT`, KLayout and Verilator.
- The synthesis, layout, simulation and equivalence tools named in
  `tools/README.rst`, which also says which tool runs each step.

## Documents

- `doc/specification.rst`: the design, its pipeline, bandwidth, floorplan
  and clocking, with the main sizes and the area plan derived.
- `doc/interface.rst`: every port and register, the resets and the
  partition protocol.
- `doc/arithmetic.rst`: the filter arithmetic, bit by bit.
- `doc/integration.rst`: notes for chip integration, with what Release 2.0
  changes.
- `doc/design_review.rst`: the review findings and the tests that cover
  them.
- `runs/runs.rst`: the table of layout runs, with a record of each run that
  decided something.

## Open items

- The cell counts differ from the plan's estimates. The partition is a
  quarter under its estimate at the largest accepted window (5x3), and the
  top, at 21,173 cells, half again over its 14,000. The die is 2,706 x 2,023
  um against the planned 2,500 x 2,020.
- The kit's density rules were not run on the block, and it carries no
  metal fill. The chip inserts fill and checks density for the block as
  handed over in GDS.
- Zero-delay simulation cannot show a glitch on an asynchronous path. The
  crossing between the reset domains rests on the structure that the
  sign-off command's crossing check reads.
- Flat timing uses the top's constraints for both levels.
- The partition's assertion that ties each `pix_start` to a result
  `REF_LATENCY` cycles later looks back across a reset. The top now holds
  the partitions in reset for `REF_LATENCY` edges after the rest of its
  clock domain, so every reset at the top's pins flushes it; a partition
  reset alone in another integration, shorter than that, can still fire it.
- The top's global route leaves 16 gcell edges over the routing reserve,
  none short of tracks; detailed routing closes them with no violation.
- Mutants that no test from the interface can catch: `apb_prdata` loaded in
  each cycle (it differs only while the interface leaves `apb_prdata`
  undefined), and in the current-block writer the inverted condition that
  loads the row number of a current row. The second joined the survivors
  of the default draw with Release 2.0, so control mutants caught fell from
  17 to 16 of 20, and the sign-off command still counts it as a survivor.
  It changes the write address only while no row drains. `make
  mutant-proof` at commit 7776d83 proved it equivalent to the RTL at the
  current-block buffer's ports, from reset, in 4.5 s. The proof holds for
  beats that follow the fetch's row protocol (a first and a last beat per
  row, both with the row number of its read request), which its harness
  states and which rests on reading of the fetch's RTL.
- Write byte lanes whose strobe is low carry other values than in Release
  1.x; the interface leaves them unspecified.
