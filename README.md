# Jaconet-TNR

Jaconet-TNR is the temporal noise reducer of a 1080p60 endoscopy camera
processor, in IHP SG13G2 at 137 MHz. Each 16x16 block of 10-bit 4:2:2 video is
averaged with four motion-aligned past frames at one pixel per clock. The
reference partition `tnr_ref` serves one past frame and is placed four times
(`u_ref0` to `u_ref3`) around a central spine that holds the top level
`tnr_top`: AXI4 read and write masters, the vector stream, the APB register
file, the current-block buffer, the four-way sum and the normalization. The
die holds 18 two-port SRAMs of 256 x 32 bits.

![The whole die: four partitions around the spine, 18 SRAMs outlined](runs/tnr_top/die.png)

The die as built at commit 6a0bdad, drawn from the top's merged GDS by
`make die-picture`.

## Release 1.0

Release 1.0 is commit f49e0e8, whose layouts are those of commit 6a0bdad.
A clean checkout with an empty build folder (at commit bafff7f, then brought
to f49e0e8, which changes no input of the build) rebuilt both levels and
their hand-off views with `make handoff` file for file as committed. On it,
`signoff run signoff/LEVEL.toml --release` gave **SIGNOFF PASS** at both
levels, and `make signoff` ran the ordinary sign-off of both levels, with
the kit's extra DRC rules, and the project's own checks: **SIGNOFF PASS** at
both levels and all four own checks passing. `signoff/pending` is empty.
`runs/release.rst` gives the verdict and figure lines of these runs, and
`runs/closure.rst` the closure that led to them.

## Release 1.1

Release 1.1 adds the register `REFERENCE_ENABLE` (offset 0x04C), which
takes a past frame out of the sum, as a functional ECO on the released top.
The partition and the released RTL, scripts and layouts stay those of
Release 1.0, and `make` still builds them. The changes to the RTL, the
reference model and the testbench are patches in `eco/reference_enable/`,
which `make eco-source` applies to a copy in `build/eco/source/`. The script
`eco/reference_enable/layout.tcl` adds 244 cells to the released top's
routed database before filler cells, with every released cell in its place,
and the released flow's ECO stage, filler step and GDS merge follow it.
`signoff/tnr_top_eco.toml` is the changed top's sign-off configuration: the
top's locked limits, a frozen table on the released database, and the
ECO's own targets. `runs/tnr_top_eco/reference_enable.rst` records the ECO.

Release 1.1 is commit c56b446; its layouts and every
build input are those of commit be4f133, and later commits change
documents only. A clean checkout of be4f133 with an empty build folder ran
`make signoff` to exit status 0: **SIGNOFF PASS** at `tnr_ref`, `tnr_top`
and `tnr_top_eco`, with all four own checks passing on the released and on
the changed top. `signoff run signoff/tnr_top_eco.toml --release` gave
**SIGNOFF PASS** (34 passed). `runs/release.rst` gives the verdict and
figure lines of these runs. The figures below come from them.

| Target | Specification or ECO target | Release 1.1 |
|---|---|---|
| Core clock `clk`, flat | 137 MHz (7.299 ns) | setup +0.302, hold +0.059, TNS 0 |
| Scan shift, flat | 25 MHz | setup +23.459, hold +0.059 |
| Top with partition views | locked port budgets | setup +0.365, hold +0.059 |
| Partition boundary, flat | closes flat | setup +1.259, hold +0.205 |
| Result registers behind the new AND gates | | setup +4.90 (slow), hold +0.20 (fast) |
| Clock insertion delay | under 5.1 ns | 2.339 ns (slow), 1.011 ns (fast) |
| Clock skew across the hierarchy | within 0.6 ns | 0.293 ns (slow), 0.147 ns (fast) over 19,533 sinks |
| Hold buffers | under 10% of cell area | 2.47% of the die; the ECO added none |
| Static IR drop at the top | 1.5% | 0.241% (VDD), 0.234% (VSS) |
| Scan chains | every flop on a chain | 21 at the top, 19,585 flops, chain 17 at 1,929; all shifted back |
| Cells added (frozen check) | at most 265 | 244 |
| Cells moved or removed | none | none |
| Nets rerouted | at most 900 | 628 |
| Mutants caught, default draw | release bars | 27 of 30, 17 of 20 in control logic |
| Faults planted in the changed lines | every one caught | 12 of 12 |
| Coverage | release bars | 100% of lines and branches |
| Power | | 239.3 mW on the workload at the typical corner |

To build and sign off the changed top alone, once Release 1.0 is built:

    make eco-layout      # build/tnr_top_eco: the ECO's layout, netlist, parasitics and GDS
    make views-eco       # build/handoff/tnr_top_eco: its hand-off views
    make signoff-eco     # both, its sign-off run and the own checks on it

`make signoff` builds and signs off Release 1.0 and then runs
`make signoff-eco`.

## Targets and results

The figures come from the sign-off runs of both levels on the layouts of
commit 6a0bdad (`signoff run signoff/LEVEL.toml --record`, recorded at
commit f49e0e8), which a clean checkout rebuilt file for file, and from the
project's own checks on the same layouts. Slack is in ns with the sign-off
command's extraction, 5% OCV and the specified uncertainty: setup at the slow
corner (1.08 V, 125 C), hold at the fast one. Flat timing reads both levels'
netlists and parasitics together.

| Target | Specification | Measured |
|---|---|---|
| Core clock `clk`, flat | 137 MHz (7.299 ns) | setup +0.302, hold +0.059, TNS 0 |
| Scan shift, flat | 25 MHz | setup +23.642, hold +0.059 |
| Partition alone, on its own budgets | one budget set for all four placements | setup +0.301, hold +0.059; every budget holds in all four placements |
| Top with partition views | locked port budgets | setup +0.365, hold +0.059 |
| Partition boundary, flat | closes flat | setup +1.275, hold +0.190 |
| Clock insertion delay | under 5.1 ns | 2.333 ns (slow corner), 1.009 ns (fast) |
| Clock skew across the hierarchy | within 0.6 ns | 0.291 ns (slow), 0.145 ns (fast) over 19,525 flops and SRAM clock pins |
| Hold buffers | under 10% of cell area | 3.28% in each partition, 1.15% at the top, 2.47% of the die |
| Static IR drop | 1.5% at each level | partition 0.103%, top 0.241% |
| Utilization | 56% | partition 56.5%, spine 55.8% |
| Die area | partition at most 990,000 um2, top at most 5,800,000 um2 | 984,361 um2 (1,013.28 x 971.46 um), 5,781,001 um2 (2,857.44 x 2,023.14 um) |
| Plain channel between partitions | at most 40 um | 39.90 um |
| Router DRC, KLayout DRC (main and extra rules), LVS | clean | clean at both levels |
| Antennas | none | none at either level; nearest net 10.2% under the limit |
| Scan chains | every flop on a chain | 4 chains in each partition, 21 at the top, 19,577 flops, all shifted back |
| Throughput | at least 915 pixels per 1,000 cycles | 1,000 on the workload, 994 at worst alignment with a 50-cycle read stall |
| Read-to-sum latency | at most 32 cycles | 31 cycles; an RTL assertion checks every pixel in every testbench run |
| Mutants caught, each level's own testbench | release bars | partition 29 of 30 and 18 of 20 in control logic, top 26 of 30 and 17 of 20 (27 of 30 since the testbench's 4 KB split case, added after the release) |
| Coverage | release bars | partition 100% of lines and branches, top 99.7% and 99.6% |
| Partition size | about 16,000 cells | 12,131 cells at the 5x3 window, the largest accepted |
| Top size | about 14,000 cells of its own | 26,664 cells (by unit in the specification's "Size") |
| Power | | 239.2 mW on the workload at the typical corner, 42.5 mW of it in each partition |

`runs/closure.rst` records how the last faults were closed, and
`runs/runs.rst` holds the table of layout runs with a record of each run
that decided something.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make test

It runs the testbench, coverage and mutants at both levels, and on the top
of Release 1.1 as `make eco-source` patches it, through the sign-off
command, the partition's flow through global placement with its
flow checks, equivalence of the placed partition with its RTL, the early
sign-off of both levels, the floorplan check and the bad cases of the
floorplan and hand-off SDC checks. It ends with a line `N passed, M failed`.

Other targets:

| Target | What it does |
|---|---|
| `make synth LEVEL=tnr_ref` (or `tnr_top`) | synthesis of one level into `build/LEVEL/synth.v` |
| `make place`, `cts`, `grt`, `eco`, `route`, `final` | the layout stages of a level, each from the database before it; `eco` repairs timing, hold and antennas on the routed database |
| `make views LEVEL=tnr_ref` (or `tnr_top`) | hand-off views of one level in `build/handoff/LEVEL`: GDS, LEF with antenna areas, Liberty per corner, netlist with and without supplies, SPEF per corner, SDC per mode and corner, pin order, clock latency, and the partition's budgets |
| `make handoff` | the hand-off views of both levels; `make update-views` copies the small ones into `views/` |
| `make views-eco` | the same hand-off views of the changed top of Release 1.1, from the ECO's layout in `build/tnr_top_eco` into `build/handoff/tnr_top_eco`, with the partition's budgets checked in it; `make update-views-eco` copies the small ones into `views/reference_enable/` |
| `make signoff` | every level from a clean checkout to GDS with its views, then the sign-off command on both levels and the project's own checks, then `make signoff-eco`; it lists the steps that failed in `build/signoff/failed_steps.txt` |
| `make signoff-eco` | the ECO of Release 1.1 (`make eco-layout`), its hand-off views, the sign-off command on `signoff/tnr_top_eco.toml` and the own checks on the changed top |
| `make own-checks` | scan shift simulation, flat timing, flat clock report and the four-state reset check |
| `make own-checks-eco` | the same four checks on the changed top of Release 1.1, from `build/tnr_top_eco`, its sign-off run and the patched RTL, with results in `build/checks/tnr_top_eco`; `scan-shift-eco`, `flat-timing-eco`, `clock-report-eco` and `reset-xcheck-eco` run one each |
| `make unit-cells` | synthesis of both levels by unit, and the specification's generated table of cells |
| `make die-picture` | the picture of the whole die above, from the top's merged GDS |

`build/` holds every generated file and is never committed; it may be a link
to a larger disk.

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
  and clocking, with the main sizes derived.
- `doc/interface.rst`: every port and register, the resets and the
  partition protocol.
- `doc/arithmetic.rst`: the filter arithmetic, bit by bit.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: the review findings and the tests that cover
  them.
- `runs/runs.rst`: the table of layout runs, with a record of each run that
  decided something.

## RTL freeze

The RTL was frozen at commit a7b5948. The last changes before the freeze
were the 5x3 window (nearest the partition's planned size), a kit mux for
the reset synchronizers' test bypass (so that synthesis cannot rebuild it
from gates that could pulse the asynchronous clears) and one register per
current-row group in the fetch (so that the sign-off command's reading of
the RTL could map it). Later commits change the testbench, the layout and
the documents only. The RTL change of Release 1.1 stands as a patch in
`eco/reference_enable/`, and `rtl/` is still the frozen RTL.

## Closed in the last round

- The top's antenna fault: the partition's abstract now gives each pin's
  gate area from the pin's own layer, so the top's repair judges every wire
  into a partition.
- The partition's port budgets: set by interface from the top's worst
  placement, and the hand-off views fail where a placement exceeds them.
- The release bars on mutants: the partition-level testbench is now the
  partition's own bench.
- An ECO stage on each level's routed database repairs setup, hold and
  antennas on the extracted layout and stops on any router violation.

## Open items

- The cell counts differ from the plan's estimates. The partition is a
  quarter under its estimate at the largest accepted window (5x3), and the
  top nearly twice over, mostly in the normalization's divider pipeline, the
  256-bit read data, the output FIFO and packer, the current rows and the
  row addresses. The spine is therefore 750 um wide instead of 440 and the
  die 2,857 x 2,023 um instead of 2,500 x 2,020.
- The kit's density rules were not run on the block, and it carries no
  metal fill. The chip inserts fill and checks density for the block as
  handed over in GDS. The integration notes give the SRAM obstructions, the
  channels and gaps that hold no cells, and the layers that the block uses.
- Zero-delay simulation cannot show a glitch on an asynchronous path. The
  crossing between the reset domains rests on the structure that the
  sign-off command's crossing check reads.
- Flat timing uses the top's constraints for both levels.
- The partition's assertion that ties each `pix_start` to a result
  `REF_LATENCY` cycles later looks back across a reset: a legal reset
  shorter than that latency, soon after a `pix_start`, makes it fire
  although the partition behaves as specified. The testbenches keep their
  resets clear of it. The simulator in use does not take the forward form
  of the property, which a reset would cancel.
- `pix_run` keeps the least margin of the partition's budgets: the top
  takes 3.469 of its 3.6 ns in `u_ref3`.
- Each level's global route leaves a few gcell edges over the routing
  reserve (one in the partition, 15 at the top), none short of tracks;
  detailed routing closes them with no violation.
- A mutant draw over the modules that Release 1.1 changes, tried before the
  default draw was kept, left one control mutant alive: `apb_prdata` in
  `apb_regs.sv` loaded in each cycle instead of only at a completed read.
  It changes the port only while the interface leaves `apb_prdata`
  undefined, so no test written from the interface can catch it.
