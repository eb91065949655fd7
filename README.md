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

The die of the top's final layout (commit 1d056a6), drawn from its merged
GDS by `make die-picture`.

The design is **not signed off yet**: the open items are listed below and in
`signoff/pending`.

## Targets and results

The figures come from `make signoff` on a clean checkout of commit ea0a176,
which rebuilt both levels to GDS in 33 minutes and ran the sign-off command
and the project's own checks. The partition gave **SIGNOFF PASS**. The top
failed on one antenna ratio, which stands in `signoff/pending`, so the design
is not signed off. Slack is in ns with the sign-off command's extraction, 5%
OCV and the specified uncertainty: setup at the slow corner (1.08 V, 125 C),
hold at the fast one. Flat timing reads both levels' netlists and parasitics
together.

| Target | Specification | Measured |
|---|---|---|
| Core clock `clk`, flat | 137 MHz (7.299 ns) | setup +0.276, hold +0.054, TNS 0 |
| Scan shift, flat | 25 MHz | setup +23.65, hold +0.054 |
| Partition alone | its own budgets | setup +0.553, hold +0.060 |
| Top with partition views | locked port budgets | setup +0.276, hold +0.049 |
| Partition boundary, flat | closes flat | setup +1.466, hold +0.159 |
| Clock insertion delay | under 5.1 ns | 2.385 ns (slow corner) |
| Clock skew across the hierarchy | within 0.6 ns | 0.231 ns over 19,525 flops and SRAM clock pins |
| Hold buffers | under 10% of cell area | 3.2% in each partition, 1.0% at the top, 2.35% of the die |
| Static IR drop | 1.5% at each level | partition 0.087%, top 0.17% |
| Utilization | 56% | partition 55.5%, spine 56.4% at global placement |
| Plain channel between partitions | at most 40 um | 39.90 um |
| Router DRC, KLayout DRC (main and extra rules), LVS | clean | clean at both levels |
| Antennas | none | partition none; top one net at 207 against 200 (open) |
| Scan chains | every flop on a chain | 4 chains in each partition, 21 at the top, 19,577 flops, all shifted back |
| Throughput | at least 915 pixels per 1,000 cycles | 1,000 on the workload, 994 at worst alignment with a 50-cycle read stall |
| Read-to-sum latency | at most 32 cycles | 31 cycles; an RTL assertion checks every pixel in every testbench run |
| Partition size | about 16,000 cells | 12,150 cells at the 5x3 window, the largest accepted |
| Top size | about 14,000 cells of its own | 26,657 cells (by unit in the specification's "Size") |
| Die | | 2,857 x 2,023 um, 221 mW on the workload at the typical corner |

The run records in `runs/` give the history behind these figures, and
`runs/runs.rst` holds the table of layout runs.

Each level meets the release bars on mutants with its own testbench alone.
The partition-level testbench catches 29 of 30 mutants and 18 of 20 in
control logic, and the top-level testbench 26 of 30 and 17 of 20. Both
cover at least 99.6% of the RTL's lines and branches. These figures come
from `signoff run signoff/LEVEL.toml --only lock,design,bench,mutants,coverage`
at commit 3533992.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make test

It runs the testbench, coverage and mutants at both levels through the
sign-off command, the partition's flow through global placement with its
flow checks, equivalence of the placed partition with its RTL, the early
sign-off of both levels and the floorplan check. It ends with a line
`N passed, M failed`.

Other targets:

| Target | What it does |
|---|---|
| `make synth LEVEL=tnr_ref` (or `tnr_top`) | synthesis of one level into `build/LEVEL/synth.v` |
| `make place`, `cts`, `grt`, `route`, `final` | the layout stages of a level, each from the database before it |
| `make views LEVEL=tnr_ref` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode, pin order, clock latency |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command on both levels and the project's own checks |
| `make own-checks` | scan shift simulation, flat timing, flat clock report and the four-state reset check |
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
the documents only.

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
- One antenna ratio at the top (net `u_ref1/fill_data[193]`, 207.31
  against 200 on Metal4), where the sign-off command sees the diode beside
  the partition pin joined only through Metal5 while the router's own check
  counts it from Metal4.
- The top's global route leaves 13 edges over the routing reserve, none
  short of tracks; detailed routing closes with no violation.
