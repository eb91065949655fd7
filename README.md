# Jaconet-TNR

Jaconet-TNR is the temporal noise reducer of a 1080p60 endoscopy camera
processor, in IHP SG13G2. It closes at 150 MHz for 1920x1200p60 sensors, and
the same layout serves 1080p60 at 137 MHz. It comes in two outlines built
from one RTL: the standard block of 2,728.80 x 2,023.14 um and a square
block of 2,309.28 x 2,393.58 um for a 2,400 x 2,400 um slot. Each 16x16 block of 10-bit 4:2:2
video is averaged with four motion-aligned past frames at one pixel per
clock. The reference partition `tnr_ref` serves one past frame and is placed
four times (`u_ref0` to `u_ref3`) around a central spine that holds the top
level `tnr_top`: AXI4 read and write masters, the vector stream, the APB
register file, the current-block buffer, the four-way sum and the
normalization. The die holds 18 two-port SRAMs of 256 x 32 bits.

![The die of Release 5.2: four partitions around a 612.00 um spine, 18 SRAMs outlined](runs/tnr_top/die.png)

The die of Release 5.2 as built at commit b21a177, 2,728.80 x 2,023.14 um,
drawn from the top's merged GDS by `make die-picture`. `runs/tnr_top/final.png`
shows the top's final layout of the same commit (`make picture`),
`runs/tnr_ref/final.png` the partition's, which is Release 4.0's, and
`runs/tnr_top/congestion.png` the top's global route (`make
congestion-picture`).

## Release 5.2

Release 5.2 mends two faults of the RTL and lays both products out again
from it. The write master counted a burst's data credit only at its address
handshake, so it never raised `wr_wvalid` before `wr_awready`, and against
an AXI4 slave that waits for the data before it takes the address the
block hung. It now counts the credit when the burst's address is loaded
onto the address channel, so the first beat can follow one cycle after the
address first appears. The partition's assertions that tie each
`pix_start` to a result `REF_LATENCY` cycles later looked back across a
reset and fired after a legal reset that dropped a block. They now check
only once the reset has been high for `REF_LATENCY` cycles of the pixel
clock, and the RTL gains no register for it. The partitions' final DEFs
and netlists equal Release 5.1's byte for byte. Both tops were laid out
again, and the ECO stage now routes the nets at a router violation first
and without timing when it routes them again, which closed one knot beside
an SRAM of the square top. The tops' pins stay on their edges and in their
regions, but most of them moved within those, so use the new pin order
views. `runs/write_master_order.rst` records both faults, their tests, the
knot and the figures before and after.

The figures come from the layouts of commit b21a177 (later commits are
records and documents): the sign-off runs `signoff run signoff/LEVEL.toml
--record` (figures in `runs/signoff.csv`), `make grade-137` of each
product, the project's own checks (`make own-checks` of each product) and
the spare report at placement. Slack is in ns with the sign-off command's
extraction, 5% OCV and the specified uncertainty: setup at the slow corner
(1.08 V, 125 C), hold at the fast one. Power is the sign-off command's
power check at the typical corner (1.20 V, 25 C) on each level's workload
run, the top counting four partition copies at the partition's own run.

| Target | Specification or goal | Standard outline | Square outline |
|---|---|---|---|
| Die outline (goal) | square: each side at most 2,400.00 um | 2,728.80 x 2,023.14 um | 2,309.28 x 2,393.58 um |
| Die area (goal) | standard at most 5,530,000, square at most 5,580,000 um2 | 5,520,744 um2 | 5,527,446 um2 |
| Partition's outline | at most 990,000 um2 | 1,018.08 x 971.46 um, 989,024 um2 | 855.84 x 1,156.68 um, 989,933 um2 |
| Utilization after placement, with / without spares | 55.5% to 56.5% | spine 55.97% / 55.13%, partition 55.85% / 55.39% | spine 55.85% / 55.13%, partition 56.00% / 55.54% |
| Partition on its own budgets, 6.667 ns | sign-off | setup +0.126, hold +0.078 | setup +0.252, hold +0.083 |
| Partition at 7.299 ns | sign-off timing | setup +0.758, hold +0.078 | setup +0.884, hold +0.083 |
| Top with partition views, 6.667 ns | sign-off | setup +0.303, hold +0.070 | setup +0.186, hold +0.073 |
| Top at 7.299 ns | sign-off timing | setup +0.935, hold +0.070 | setup +0.818, hold +0.073 |
| Core clock `clk`, flat, 6.667 ns | setup and hold, both corners | setup +0.126, hold +0.076 | setup +0.174, hold +0.049 |
| Core clock `clk`, flat, 7.299 ns | setup and hold, both corners | setup +0.757, hold +0.076 | setup +0.806, hold +0.049 |
| Scan shift, flat | 25 MHz | setup +24.506, hold +0.076 | setup +24.286, hold +0.049 |
| Power on the workload, 150 MHz (goal) | at most 200.0 mW | 191.43 mW | 189.91 mW |
| Energy of one pixel, 150 MHz (goal) | at most 1.585 nJ | 1.535 nJ | 1.523 nJ |
| Power on the workload, 137 MHz (goal) | at most 196.9 mW | 175.15 mW | 173.77 mW |
| Throughput at 108 cycles of read latency | at least 922 pixels per 1,000 cycles | 932, one RTL | 932, one RTL |
| Throughput on the workload | at least 922 | 1,000 | 1,000 |
| Cell area of the top (goal) | at most 625,000 um2 | 608,446 um2 | 611,231 um2 |
| Partition's cell area | ledger | 324,794 um2 | 324,382 um2 |
| Cells after synthesis, top; partition | estimates 14,000; 16,000 | 20,774; 12,196 | the same |
| Partition's port budgets, all four placements | one set each | every one holds; `fill_credit` 2.87 of 3.0 ns | every one holds; `fill_credit` 2.60 of 3.3 ns |
| Clock insertion delay, slow (fast) | under 5.1 ns | 2.602 (1.078) ns | 2.693 (1.143) ns |
| Clock skew across the hierarchy, slow (fast) | within 0.6 ns | 0.341 (0.127) ns over 17,804 sinks | 0.360 (0.154) ns over 17,794 sinks |
| Hold buffers | under 10% of cell area | 2.74% of the die | 2.62% of the die |
| Static IR drop | 1.5% at each level | top 0.250%, partition 0.095% | top 0.206%, partition 0.170% |
| Spare islands, reach in the final layout | | top 31, partition 9; 152.5 / 235.1 um | top 26, partition 9; 170.6 / 253.0 um |
| Plain channel between partitions | at most 40 um | 39.90 um | 39.90 um |
| Router DRC, KLayout DRC, LVS, antennas | clean | clean | clean |
| Mutants caught, top's testbench; partition's | release bars | 27 of 30, 18 of 20 in control logic; 29 of 30, 18 of 20 | the same |
| Coverage | release bars | 100% of lines and branches | 100% |

The 137 MHz power adds four partition runs of 33.49 mW (square 33.02 mW)
to the top's own 41.18 mW (41.68 mW). The throughput at 108 cycles is the
read-latency testbench's over two frames, run by `make test` on the RTL of
this release. The
flat setup slack at 6.667 ns of the standard die is at the partition's SRAM
read registers, as in Release 5.1, and that of the square die at the top's
own paths.

A clean checkout of commit eff7c7b with an empty build folder ran `make
signoff` to exit status 0 in 97 minutes, with release runs beside it:
**SIGNOFF PASS** at `tnr_ref` (32 passed), `tnr_top` (33), `tnr_ref_square`
(32) and `tnr_top_square` (33, every goal included), every port budget
held, both products' 137 MHz grades passed with their flat runs, the own
checks of both products passed (7 of 7 each), and both grade comparisons
ran with no path missing at 7.299 ns. Its final DEFs and netlists of all
four levels equal those of the working build byte for byte.
A clean checkout of commit d243e42 on a second machine repeated the
`make signoff` run (89 minutes) with the same verdicts and figures and the
same final DEFs.
`signoff run signoff/LEVEL.toml --release` passes at all four levels, and
`signoff lock` passes. `runs/release.rst` gives the verdict and figure
lines.

## Release 5.1

Release 5.1 times both products' dies flat at the requirements' 137 MHz
clock (7.299 ns) on Release 5.0's layouts, whose final DEFs and netlists it
keeps byte for byte. `make grade-137` now also times the whole die flat at
7.299 ns on its timing runs' extraction, in functional and scan shift modes
at the slow and fast corners, and writes the flat clock report at the same
period; a failing or unfinished flat run fails the grade. `make
grade-compare` sets every setup path of the flat die at both grades side by
side, by class and by capturing clock, and names each path whose slack does
not grow by the 0.632 ns of period. The square partition's flow no longer
offers the upright SRAM arrangement of the trial; the flow of commit
f0273f7 rebuilds it.

Figures of `make grade-137` (both products) on the working build of commit
6fe88c5, whose layouts are Release 5.0's, recorded in `runs/flat_137.rst`.
Flat slack in ns, TNS 0 in every run:

| Flat die at 7.299 ns | Target | Standard outline | Square outline |
|---|---|---|---|
| Functional, slow corner | setup and hold met | setup +0.757, hold +0.154 | setup +0.740, hold +0.169 |
| Functional, fast corner | setup and hold met | setup +2.535, hold +0.055 | setup +2.417, hold +0.039 |
| Scan shift, slow corner (40 ns) | setup and hold met | setup +24.289, hold +0.154 | setup +24.356, hold +0.169 |
| Scan shift, fast corner (40 ns) | setup and hold met | setup +26.485, hold +0.055 | setup +26.510, hold +0.039 |
| Worst path through a partition pin, functional | | setup +1.830 (slow), hold +0.211 (fast) | setup +1.925 (slow), hold +0.216 (fast) |
| `clk` insertion delay, slow (fast) | under 5.1 ns | 2.591 (1.102) ns | 2.909 (1.235) ns |
| `clk` skew across the hierarchy, slow (fast) | within 0.6 ns | 0.353 (0.150) ns over 17,804 sinks | 0.489 (0.178) ns over 17,794 sinks |
| `clk` arrival per instance, slow: `u_ref0` to `u_ref3`; `tnr_top` | | 2.423 to 2.591; 2.238 to 2.575 ns | 2.529 to 2.692; 2.421 to 2.909 ns |
| Hold buffers, each partition; top; die | under 10% of cell area | 3.25%; 1.61%; 2.72% | 2.96%; 1.62%; 2.53% |

At 6.667 ns the same dies give functional setup +0.126 and +0.108 ns flat,
and the same hold. Every one of the 39,365 (square 39,345) setup paths
captured by `clk` gains exactly the 0.632 ns of period, so no multicycle,
half-cycle or period-scaled bound sets a worst path; the worst path is the
same at both grades. The 215 paths in each die that do not gain are all
timed on `apb_clk`, whose 20 ns are the same at both grades, with +7.289 ns
or more, and four paths from the reset pins gain the full step because the
constraints bound them by one core period. No path misses, and nothing was
changed for the grade. The clock reports at 7.299 ns equal those at
6.667 ns line for line.

A clean checkout of commit 6fe88c5 with an empty build folder ran `make
signoff` to exit status 0 in 66 minutes: **SIGNOFF PASS** at `tnr_ref` (32
passed), `tnr_top` (33), `tnr_ref_square` (32) and `tnr_top_square` (33,
every goal included), every port budget held, both products' 137 MHz
grades passed with their flat runs at 7.299 ns, the own checks of both
products passed (7 of 7 each), and both grade comparisons ran. Its final
DEFs and netlists of all four levels equal Release 5.0's byte for byte, and
its flat figures equal the table's. `signoff run signoff/LEVEL.toml
--release` passes at all four levels on that build, and `signoff lock`
passes. `runs/release.rst` gives the verdict and figure lines. The other
figures of both products are Release 5.0's, below.

## Release 5.0

Release 5.0 builds two products from one main line and one RTL. The
standard outline is Release 4.0 as it stands: rebuilt from this main line,
its final DEFs and netlists equal Release 4.0's byte for byte. The square
outline lays the same netlists out in a die of 2,309.28 x 2,393.58 um,
which fits a 2,400 x 2,400 um slot with the memory fabric to the north and
the vector and APB sources to the west. Its levels are `tnr_ref_square`
and `tnr_top_square`, which lay out the modules `tnr_ref` and `tnr_top`
with Release 4.0's instances, clocks, modes, ports and port prefixes, and
are signed off by `signoff/tnr_ref_square.toml` and
`signoff/tnr_top_square.toml`. Each product serves 150 MHz and 137 MHz on
one layout. What the square outline changes:

- The partition is 855.84 x 1,156.68 um (306 rows), with its two facing
  SRAM pairs stacked back to back in the north-west and the logic in a
  band to the south and a column to the east. The trial placed both
  arrangements that the plan allows and chose this one over the pairs
  turned upright side by side, whose drain into the far bank missed by
  0.149 ns.
- The spine is 516.96 um wide and runs the die's full 2,393.58 um, with
  the standard top's scripts, SRAM places and center band.
- The square partition gives `fill_credit` an output budget of 3.3 ns and
  its fill inputs 4.6 ns (3.0 and 4.4 in the standard one), as the square
  die's fetch stands about 1.2 mm from the port groups, and its timing
  repair aims 0.2 ns over, for the drain into the north pair's write data.
- A top is placed again when its partition's views change, so that a
  working build follows the same path as a clean one.
- The RTL, the netlists and every register are Release 4.0's. No stage was
  added, since the square top's global route had no overflow and its
  timing closed.

`runs/square_outline.rst` records the trial of both floorplans, the
choice, each change with its slack and cost, the area ledger and the final
figures. The square product's pictures are `runs/tnr_top_square/die.png`,
`runs/tnr_ref_square/final.png`, `runs/tnr_top_square/final.png` and
`runs/tnr_top_square/congestion.png`, of commit f0273f7.

The figures come from the layouts of commit f0273f7 (later commits are
records and documents): the sign-off runs `signoff run signoff/LEVEL.toml`
(figures in `runs/signoff.csv`), `make grade-137` with `GRADE_PRODUCT=square`
for the square product, and the project's own checks (`make own-checks`,
with `CHECK_PRODUCT=square`). The standard product's layouts are those of
Release 4.0, and so are its figures. Slack is in ns with the sign-off
command's extraction, 5% OCV and the specified uncertainty: setup at the
slow corner (1.08 V, 125 C), hold at the fast one. Power is the sign-off
command's power check at the typical corner (1.20 V, 25 C) on each level's
workload run, the top counting four partition copies at the partition's
own run.

| Target | Specification or goal | Standard outline | Square outline |
|---|---|---|---|
| Die outline (goal) | square: each side at most 2,400.00 um | 2,728.80 x 2,023.14 um | 2,309.28 x 2,393.58 um |
| Die area (goal) | standard at most 5,530,000, square at most 5,580,000 um2 | 5,520,744 um2 | 5,527,446 um2 |
| Partition's outline | at most 990,000 um2 | 1,018.08 x 971.46 um, 989,024 um2 | 855.84 x 1,156.68 um, 989,933 um2 |
| Spine | | 612.00 um | 516.96 um |
| Utilization after placement, with / without spares | 55.5% to 56.5% | spine 56.00% / 55.15%, partition 55.85% / 55.39% | spine 55.95% / 55.24%, partition 56.00% / 55.54% |
| Partition on its own budgets, 6.667 ns | sign-off | setup +0.126, hold +0.078 | setup +0.252, hold +0.083 |
| Partition at 7.299 ns | sign-off timing | setup +0.758, hold +0.078 | setup +0.884, hold +0.083 |
| Top with partition views, 6.667 ns | sign-off | setup +0.163, hold +0.068 | setup +0.108, hold +0.038 |
| Top at 7.299 ns | sign-off timing | setup +0.795, hold +0.068 | setup +0.740, hold +0.038 |
| Core clock `clk`, flat, 6.667 ns | setup and hold, both corners | setup +0.126, hold +0.055 | setup +0.108, hold +0.039 |
| Scan shift, flat | 25 MHz | setup +24.289, hold +0.055 | setup +24.356, hold +0.039 |
| Power on the workload, 150 MHz (goal) | at most 200.0 mW | 191.25 mW | 189.82 mW |
| Energy of one pixel, 150 MHz (goal) | at most 1.585 nJ | 1.534 nJ | 1.522 nJ |
| Power on the workload, 137 MHz (goal) | at most 196.9 mW | 174.99 mW | 173.68 mW |
| Energy of one pixel, 137 MHz | | 1.519 nJ | 1.507 nJ |
| Throughput at 108 cycles of read latency | at least 922 pixels per 1,000 cycles | 932, one RTL | 932, one RTL |
| Cell area of the top (goal) | at most 625,000 um2 | 606,412 um2 | 608,102 um2 |
| Partition's cell area | ledger | 324,794 um2 | 324,382 um2 |
| Partition's port budgets, all four placements | one set each | every one holds | every one holds; `fill_credit` 2.95 of 3.3 ns, `fill_*` 4.12 of 4.6 in |
| Clock insertion delay, slow | under 5.1 ns | 2.591 ns | 2.909 ns |
| Clock skew across the hierarchy, slow | within 0.6 ns | 0.353 ns over 17,804 sinks | 0.489 ns over 17,794 sinks |
| Hold buffers | under 10% of cell area | 2.72% of the die | 2.53% of the die |
| Static IR drop | 1.5% at each level | top 0.225%, partition 0.095% | top 0.175%, partition 0.170% |
| Spare islands, reach | | top 31, partition 9; 153.7 / 235.1 um | top 26, partition 9; 170.7 / 252.7 um |
| Plain channel between partitions | at most 40 um | 39.90 um | 39.90 um |
| Router DRC, KLayout DRC, LVS, antennas | clean | clean; stricter antenna deck 0 gates | clean; stricter antenna deck 0 gates |

The standard column is Release 4.0's, whose table below gives the Release
3.0 figures beside it.

A clean checkout of commit 0c29e40 with an empty build folder ran `make
signoff` to exit status 0 in 70 minutes: **SIGNOFF PASS** at `tnr_ref` (32
passed), `tnr_top` (33), `tnr_ref_square` (32) and `tnr_top_square` (33,
every goal included), every port budget of both partitions held in their
four placements, both products' 137 MHz runs passed, and the own checks of
both products passed (7 of 7 each). Its final DEFs and netlists of all four
levels equal those of the working build byte for byte, and the standard
levels' equal Release 4.0's. `signoff run signoff/LEVEL.toml --release`
passes at all four levels, and `signoff lock` passes. `runs/release.rst`
gives the verdict and figure lines. The square die's spine has 26 spare islands (22 on
its grid and four at the units where late changes land) against 31 in the
standard spine, since the grid's pitch of 225 um fits two columns in
516.96 um.

## Release 4.0

Release 4.0 is Release 3.0 closed at 6.667 ns (150 MHz), so that one layout
serves a camera head with a 1920x1200 sensor at 60 frames a second (138.24
Mpixel/s, 922 pixels per 1,000 cycles at 150 MHz) and the 1080p60 head at
137 MHz. Every written byte, register and interrupt is Release 3.0's, and
the locked testbench of Release 3.0 passes unchanged. An output beat leaves
one cycle later after the sum. What changed:

- The fetch keeps up to 44 read bursts outstanding, with a tag FIFO of 44
  entries, so that it gives 932 pixels per 1,000 cycles at the fabric's
  0.72 us of read latency (108 cycles at 150 MHz) over a run with a frame
  boundary, against 831 with Release 3.0's 32.
- Each current-block half has its own read register beside its SRAM, and
  the normalization registers its product before the rounding.
- The partition's port budgets were split again for 6.667 ns, the spine is
  612.00 um wide for 56% of its rows, and the leaves of the top's clock tree
  take the smallest buffer that keeps their slew within 0.12 ns, which takes
  21,616 um2 of clock buffers out of the top.
- `make grade-137` times both levels and runs their power at 7.299 ns on the
  same layouts.

`runs/speed_grade.rst` records the baseline, each change with the slack it
gained and its cost, and the area ledger of both levels;
`runs/speed_grade_fetch.rst` records the read-latency work. The figures come
from the layouts of commit 4262234: the sign-off runs `signoff run
signoff/LEVEL.toml --record` (figures in `runs/signoff.csv`), `make
grade-137`, and the project's own checks (`make own-checks`). Slack is in ns
with the sign-off command's extraction, 5% OCV and the specified
uncertainty: setup at the slow corner (1.08 V, 125 C), hold at the fast one.
Power is the sign-off command's power check at the typical corner (1.20 V,
25 C) on each level's workload run, the top counting four partition copies
at the partition's own run.

| Target | Specification or goal | Release 4.0 at 6.667 ns | Release 4.0 at 7.299 ns | Release 3.0 at 7.299 ns | Release 3.0 at 6.667 ns |
|---|---|---|---|---|---|
| Partition on its own budgets | sign-off | setup +0.126, hold +0.078 | setup +0.758, hold +0.078 | setup +0.311, hold +0.080 | setup -0.321 (23 endpoints) |
| Top with partition views | sign-off | setup +0.163, hold +0.068 | setup +0.795, hold +0.068 | setup +0.131, hold +0.083 | setup -0.501 (52 endpoints) |
| Core clock `clk`, flat | period of the grade | setup +0.126, hold +0.055, TNS 0 | not run flat | setup +0.131, hold +0.053 | setup -0.501, TNS -22.599 |
| Scan shift, flat | 25 MHz | setup +24.289, hold +0.055 | the same, as shift runs at 40 ns in both grades | setup +24.379, hold +0.053 | the same |
| Power on the workload (goal) | 200.0 mW at 150 MHz, 196.9 mW at 137 MHz | 191.25 mW | 174.99 mW | 177.40 mW | not run |
| Energy of one pixel on the workload (goal) | at most 1.585 nJ at 150 MHz | 1.534 nJ | 1.519 nJ | 1.539 nJ | not run |
| Throughput at 108 cycles of read latency | at least 922 pixels per 1,000 cycles | 932 (two frames) | | 831 | 831 |
| Throughput on the workload | at least 922 | 1,000 | 1,000 | 1,000 | 1,000 |
| Cell area of the top (goal) | at most 625,000 um2 | 606,412 um2, spares included | the same | 608,846 um2 | |
| Die area (goal) | at most 5,530,000 um2 | 5,520,744 um2 (2,728.80 x 2,023.14 um) | the same | 5,491,611 um2 | |
| Partition's die area | at most 990,000 um2 | 989,024 um2 (1,018.08 x 971.46 um) | the same | the same | |
| Partition's cell area | | 324,794 um2 | the same | 318,340 um2 | |
| Utilization after placement, with / without spares | 55.5% to 56.5% | spine 56.00% / 55.15%, partition 55.85% / 55.39% | the same | spine 55.90% / 55.02%, partition 56.34% / 55.88% | |
| Registers in the synthesized netlists | ledger | top 5,890, partition 2,958 | the same | top 5,670, partition 2,958 | |
| Partition's port budgets, all four placements | one set | every one holds; `pix_run` 1.04 of 3.0 ns, `fill_*` 4.11 of 4.4 in | | every one holds at 3.6 and 4.5 ns | |
| Clock insertion delay | under 5.1 ns | 2.591 ns (slow) | | 2.521 ns | |
| Clock skew across the hierarchy | within 0.6 ns | 0.353 ns (slow) over 17,804 sinks | | 0.238 ns over 17,584 sinks | |
| Hold buffers | under 10% of cell area | 2.72% of the die | | 2.62% | |
| Static IR drop at the top | 1.5% | 0.225% | | 0.186% | |
| Read to sum | at most 32 cycles, partitions in lockstep | cycle 31 of 32, `REF_LATENCY` 33 | | the same | |
| Spare islands | | top 31, partition 9, reach 153.6 / 235.1 um | | reach 151.1 / 233.6 um | |
| Router DRC, KLayout DRC, LVS, antennas | clean | clean | | clean | |
| Mutants caught, top's testbench | release bars | 27 of 30, 18 of 20 in control logic | | 27 of 30, 18 of 20 | |
| Coverage | release bars | 100% of lines and branches | | 100% | |

The Release 3.0 columns at 6.667 ns are its layouts timed at the new period
(the baseline of `runs/speed_grade.rst`); their power was not run. Release
5.1 timed these layouts flat at 7.299 ns as well: setup +0.757 ns and hold
+0.055 ns (Release 5.1 above). The
137 MHz power adds four partition runs of 33.49 mW to the top's own
41.02 mW, since the top's power run at that period leaves the partitions
out. At 150 MHz the partition takes 36.67 mW and the top's own cells and
SRAMs 44.58 mW.

A clean checkout of commit 4262234 with an empty build folder ran `make
signoff` to exit status 0 in 37 minutes: **SIGNOFF PASS** at `tnr_ref` (32
passed, the record check included) and `tnr_top` (33 passed, every goal
included), every port budget of the partition held in its four placements,
the 137 MHz runs passed, and all six own checks passed. Its final DEFs and
netlists equal those of the working build byte for byte. On that working
build, `signoff run signoff/LEVEL.toml --release` gave **SIGNOFF PASS** at
both levels (32 and 33 passed).
`signoff lock` passes, and the pending list (`tb/pending`) is empty.
`runs/release.rst` gives the verdict and figure lines.

## Release 3.0

Release 3.0 takes a fifth of the power out of the die on the workload and
brings the frame start interrupt of Release 2.2 into the main line's RTL,
model and testbench. A driver written for Release 2.2 runs unchanged. Each
partition now reads only the SRAM banks that a pixel's half-pel phase
weighs (one, two or four of four), with each bank's read enable taken from
a need register beside its pins and gated by `pix_run`, so a stall reads
nothing. Wide registers that seldom load got clock gates of their own at
both levels, and the partition's clock tree aims at 0.18 ns of slew instead
of 0.1 ns. The spine narrows to 597.60 um to keep Release 2.1's utilization
with the smaller top, and the partition puts a diode beside each input far
from its gate. `runs/power_recovery.rst` records the baseline, each step
with its saving and cost, and the final figures.

The figures come from the layouts of commit c2d2c92: the sign-off runs
`signoff run signoff/LEVEL.toml --record`, whose figures stand in
`runs/signoff.csv`, and the project's own checks (`make own-checks`) on the
same layouts. Slack is in ns with the sign-off command's extraction, 5% OCV
and the specified uncertainty: setup at the slow corner (1.08 V, 125 C),
hold at the fast one. Power is the sign-off command's power check at the
typical corner (1.20 V, 25 C) on each level's workload run.

| Target | Specification or goal | Release 3.0 | Release 2.1 |
|---|---|---|---|
| Power on the workload (goal) | at most 196.9 mW | 177.40 mW | 218.8 mW |
| Energy of one pixel on the workload | | 1.539 nJ | 1.898 nJ |
| Placed cell area of the top (goal) | at most 625,000 um2 | 608,846 um2, spares included | 608,285 um2 |
| Die area (goal) | at most 5,530,000 um2 | 5,491,611 um2 (2,714.40 x 2,023.14 um) | 5,509,091 um2 |
| Partition's die area | at most 990,000 um2 | 989,024 um2 (1,018.08 x 971.46 um) | the same |
| Utilization after placement, with / without spares | 56% | spine 55.90% / 55.02%, partition 56.34% / 55.88% | spine 55.88% / 55.02%, partition 56.05% / 55.59% |
| Core clock `clk`, flat | 137 MHz (7.299 ns) | setup +0.131, hold +0.053, TNS 0 | setup +0.156, hold +0.048 |
| Scan shift, flat | 25 MHz | setup +24.379, hold +0.053 | setup +22.823, hold +0.048 |
| Top with partition views | locked port budgets | setup +0.131, hold +0.083 | setup +0.448, hold +0.067 |
| Partition on its own budgets | sign-off | setup +0.311, hold +0.080 | setup +0.156, hold +0.069 |
| Partition's port budgets, all four placements | one set of budgets | every one holds; `fill_*` 3.83 of 4.5 ns in, 1.88 of 3.0 ns out; `pix_run` 1.96 of 3.6 | `fill_*` 3.64 of 4.5 ns in, 1.84 of 3.0 out; `pix_run` 1.76 of 3.6 |
| Clock insertion delay | under 5.1 ns | 2.521 ns (slow), 1.070 ns (fast) | 2.425 ns (slow), 1.038 ns (fast) |
| Clock skew across the hierarchy | within 0.6 ns | 0.238 ns (slow), 0.128 ns (fast) over 17,584 sinks | 0.282 ns (slow), 0.129 ns (fast) over 17,554 sinks |
| Hold buffers | under 10% of cell area | 2.62% of the die | 2.66% of the die |
| Static IR drop at the top | 1.5% | 0.186% | 0.264% |
| Spare islands | | top 31, partition 9, reach 151.1 / 233.6 um | top 31, partition 9, reach 154.3 / 234.6 um |
| Plain channel between partitions | at most 40 um | 39.90 um | 39.90 um |
| Router DRC, KLayout DRC, LVS, antennas | clean | clean; stricter antenna deck 0 gates over the limit at both levels | clean |
| Scan chains | every flop on a chain | 21 at the top, 17,636 flops, all shifted back | 17,606 flops |
| Throughput | at least 915 pixels per 1,000 cycles | 1,000 on the workload | 1,000 |
| Mutants caught, top's testbench | release bars | 27 of 30, 18 of 20 in control logic (26 and 17 with the locked bench alone) | 27 of 30, 16 of 20 |
| Coverage | release bars | 100% of lines and branches | 100% |

Power by level and category, from the sign-off runs of Release 2.1 (commit
87c383f's clean checkout) and Release 3.0. The top's figure is its own
cells and SRAMs on the top's workload plus four partition copies at the
partition's own run.

| mW | Partition 2.1 | Partition 3.0 | Die 2.1 | Die 3.0 |
|---|---|---|---|---|
| `power_mw` | 42.924 | 33.223 | 218.816 | 177.405 |
| clock | 5.598 | 4.062 | 12.397 | 11.787 |
| sequential | 14.693 | 12.819 | 19.443 | 17.398 |
| combinational | 3.398 | 3.191 | 8.702 | 8.758 |
| macros (SRAMs; at the die also the partitions) | 19.235 | 13.150 | 178.274 | 139.462 |
| internal | 37.050 | 27.534 | 34.005 | 31.697 |
| switching | 5.869 | 5.684 | 13.107 | 12.809 |
| leakage | 0.005 | 0.005 | 0.008 | 0.009 |
| energy on the workload (nJ) | 2,652.1 | 2,052.7 | 15,551.1 | 12,608.0 |

The die's clock, sequential, combinational, internal, switching and leakage
figures count the top's own cells. The top's own cells and SRAMs take
44.51 mW against 47.12 mW. The workload filters 32 blocks of 256 pixels,
so a pixel takes 1.539 nJ against 1.898 nJ.

A clean checkout of commit c2d2c92 with an empty build folder ran `make
signoff` to exit status 0 in 63 minutes: **SIGNOFF PASS** at `tnr_ref` (32
passed, the record check included) and `tnr_top` (33 passed, the power goal
included), every port budget of the partition held in its four placements,
and all six own checks passing. Its final DEFs and netlists equal those of
the working build byte for byte. On that working build, `signoff run
signoff/LEVEL.toml --release` gave **SIGNOFF PASS** at both levels (32 and
33 passed). `signoff lock` passes, and the pending list (`tb/pending`) is
empty. `runs/release.rst` gives the verdict and figure lines.

## Release 2.1

Release 2.1 is Release 2.0 with spare cells, so that a late change can be
made in the metal masks alone. The RTL, the testbench and the partition's
port budgets are those of Release 2.0. Both levels carry islands of 18
spare cells (274.0 um2 each: two scan flip-flops with reset, a 2:1 mux, two
NAND2, two NOR2, an AOI21, an OAI21, an XOR2, two inverters, a drive-4
buffer, a delay cell, two antenna diodes and a tie pair), 31 in the spine
and 9 in each partition. The spare flip-flops are live on the core clock,
the core reset and the scan chains; the gates' inputs are tied and their
outputs open. Each level is widened by what its spares take at its placed
utilization, so the partition grows to 1,018.08 x 971.46 um and the spine
to 606.24 um. The specification's "Spare cells" section derives both, and
`runs/spare_cells.rst` records the islands, their reach and the runs.

Its figures come from the layouts of commit 0c37373, and the table of
Release 3.0 above gives them beside its own.

A clean checkout of commit 0c37373 with an empty build folder ran `make
signoff` to exit status 0 in 35 minutes: **SIGNOFF PASS** at `tnr_ref` (31
passed) and `tnr_top` (33 passed, the record check included), every port
budget of the partition held in its four placements, and all five own
checks passing, the spare check among them. Its final DEFs and netlists
equal those of the working build byte for byte. On the same build, `signoff
run signoff/LEVEL.toml --release` gave **SIGNOFF PASS** at both levels.
`runs/release.rst` gives the verdict and figure lines.

## Release 2.2

Release 2.2 adds a frame start interrupt as a change of the metal layers
alone, on the spare cells of Release 2.1. The new register `FRAME_START`
(0x104, which completes with `apb_pslverr` in Release 2.1) holds
`FRAME_STARTED`, set in the cycle a frame starts and cleared by writing 1,
and its enable `START_ENABLE`; `irq` is also high while both are set. A
driver written for Release 2.1 sees the same `irq`, registers, fetch order,
throughput and latency. Release 3.0 brings the register into the main
line's RTL, model and testbench.

Up to commit f9e771c the change lived beside the main line in
`eco/frame_start`: patches of the
RTL, model and testbench, the netlist patch, which rewires spare cells on
existing nets, and the layout step, which routes the changed nets with every
other net held. `signoff/tnr_top_irq.toml` signed the changed top off, with
a `[frozen]` section against the Release 2.1 layout and seven faults of the
change. `runs/tnr_top_irq/frame_start.rst` records the change on the
Release 2.1 layout.

The figures come from the changed layout of commit 87c383f: the sign-off
run `signoff run signoff/tnr_top_irq.toml --record`, the change's record
(`make irq-record`) and the own checks on the changed top.

| Target | Specification or goal | Release 2.2 |
|---|---|---|
| Cells added, removed, resized, moved (`[frozen]`) | 0 | 0, 0, 0, 0; base layers, placement, pins, pin order, outline and clock tree kept |
| Spare cells used | island cell types only | 19 of 558 in islands 03, 04 and 13: 2 flip-flops, 4 NAND2, 4 inverters, 3 muxes, 2 AOI21, 2 NOR2, 1 XOR2, 1 buffer |
| Nets routed | the changed nets, every other held | 47: 35 of the patch and 12 neighbours of spare pins; no clock net |
| Equivalence with the patched RTL | proved | `equiv` 6 of 6, `rtl` 7 of 7 |
| Top with partition views | locked port budgets | setup +0.448, hold +0.066 |
| Core clock `clk`, flat | 137 MHz | setup +0.156, hold +0.048 |
| Clock arrival at the top's sinks against Release 2.1 | | within +11.7 ps (slow), +3.3 ps (fast) |
| Antennas, router DRC, KLayout DRC, LVS | clean | clean, no spare diode needed |
| Faults of the change | each caught | 7 of 7 |
| Cell area, die | goals of Release 2.0 | 608,285 um2, 5,509,091 um2 |

A clean checkout of commit 87c383f with an empty build folder ran `make
signoff` to exit status 0 in 52 minutes: Release 2.1 with **SIGNOFF PASS**
at `tnr_ref` (31 passed) and `tnr_top` (33 passed) and its five own checks,
then the change with **SIGNOFF PASS** at `tnr_top_irq` (33 passed, the
record check included) and five own checks on the changed top. Its layouts
equal those of the working build byte for byte, and `signoff run
signoff/tnr_top_irq.toml --release` gave **SIGNOFF PASS** (33 passed).

### Hand-off of Release 2.2

The hand-off of Release 2.2 is commit f9e771c, on the layouts of commit
87c383f. `make irq-views` writes the changed top's views into
`build/handoff/tnr_top_irq`, as `make views` does for the top: GDS, LEF,
Liberty and parasitics at the slow, typical and fast corners, netlists with
and without supplies, pin order, the flat clock latency of each instance and
the constraints of each mode and corner, each read back alone. The small
ones stand in `views/tnr_top_irq_*` and sign-off compares them. In that run
the pin order equals Release 2.1's, the clock latency and port delays lie
within 2 ps of Release 2.1's at 17,642 sinks, and the partition's budgets
are those released.

`make irq-masks` compares the changed top's GDS with Release 2.1's layer by
layer, partitions and SRAMs merged in (`scripts/mask_compare.py`, which
fails on any base layer that differs, with a bad case in CI). The masks
that the change redraws are Metal1 to Metal5, TopMetal1 and Via1 to TopVia1,
11 of 40 layers. No base layer (wells, active, poly, implants, contacts),
TopVia2 or TopMetal2 differs. `runs/tnr_top_irq/masks.txt` holds the table.

## Building each release

Release 5.2 builds from this commit, both products in one run:

    make signoff      # all four levels to GDS, their views, sign-off at 150 MHz, the 137 MHz runs with the flat die, own checks and grade comparison of both products

Each product can also be built alone:

    make handoff                                  # the standard product's levels to GDS with their views
    make handoff-square                           # the square product's
    signoff run signoff/tnr_ref_square.toml --out build/signoff/tnr_ref_square
    signoff run signoff/tnr_top_square.toml --out build/signoff/tnr_top_square
    make grade-137 GRADE_PRODUCT=square           # the square product at 7.299 ns, levels and flat die
    make own-checks CHECK_PRODUCT=square          # the own checks of the square product
    make grade-compare CHECK_PRODUCT=square       # its flat setup paths at both grades side by side

Release 5.1 rebuilds from commit 970b1a7, with Release 5.0's layouts and
the write master and partition assertions that Release 5.2 mends:

    git worktree add ../jaconet-5.1 970b1a7 && cd ../jaconet-5.1
    make signoff      # all four levels to GDS, their views, sign-off, the 137 MHz runs with the flat die, own checks and grade comparison

Release 5.0's layouts are those of Release 5.1: its commit f0273f7 also
rebuilds the upright SRAM arrangement of the square partition's trial
(`SRAM_ARRANGEMENT=upright`).

The standard product's layouts are Release 4.0's. Release 4.0 itself
rebuilds from commit 4262234, whose later commits are records and
documents:

    git worktree add ../jaconet-4.0 4262234 && cd ../jaconet-4.0
    make signoff      # both levels to GDS, their views, sign-off at 150 MHz, the 137 MHz runs and own checks

Each earlier release rebuilds from its own commit, in a checkout of its own.
Release 3.0 is commit c2d2c92, whose layouts its later commits of records
and documents leave as they are:

    git worktree add ../jaconet-3.0 c2d2c92 && cd ../jaconet-3.0
    make signoff      # both levels to GDS, their views, sign-off and own checks

Release 2.1 is commit 0c37373:

    git worktree add ../jaconet-2.1 0c37373 && cd ../jaconet-2.1
    make signoff      # both levels to GDS, their views, sign-off and own checks

Release 2.2 is the change of commit 87c383f on the layouts of Release 2.1,
and its hand-off, with the changed top's views, is commit f9e771c:

    git worktree add ../jaconet-2.2 f9e771c && cd ../jaconet-2.2
    make signoff      # Release 2.1, then the change of Release 2.2, its views and its sign-off
    make irq-masks    # the masks that the change redraws

The sign-off command's `lock` check compares a checkout with the locked
files of the day, so at a commit before Release 5.2 it fails on the
testbench, whose locked copy now keeps write beats that come ahead of their
address, and before Release 3.0 also on the testbench of Release 2.2. Each release's own sign-off runs are
recorded in `runs/release.rst`.

Release 1.0 is commit f49e0e8:

    git worktree add ../jaconet-1.0 f49e0e8 && cd ../jaconet-1.0
    make signoff      # both levels to GDS, their views, sign-off and own checks

Release 1.1 is commit c56b446, which adds `REFERENCE_ENABLE` as an ECO on the
layout of Release 1.0:

    git worktree add ../jaconet-1.1 c56b446 && cd ../jaconet-1.1
    make signoff      # Release 1.0, then the ECO of Release 1.1 and its sign-off

Release 2.0, the compact top with `REFERENCE_ENABLE` in the main line's
RTL, is commit 75ee80d, whose layouts are those of commit 06d49d8:

    git worktree add ../jaconet-2.0 75ee80d && cd ../jaconet-2.0
    make signoff      # both levels to GDS, their views, sign-off and own checks

`runs/release.rst` keeps the verdict and figure lines of their sign-off runs,
`runs/tnr_top_eco/reference_enable.rst` the record of the ECO of Release 1.1,
and `runs/tnr_top/area_recovery.rst` that of the area work of Release 2.0.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make test

It runs the testbench, coverage and mutants at both levels through the
sign-off command, with the read-latency, normalization, tall-frame and
1200-line frame testbenches as extra benches of the top and the power-up
bench as one of the partition, the read-latency testbench at 108 cycles on
its own, the partition's stall bench against the model, the write order
bench and the reset sweeps of the partition and of the top in test mode, the partition's
flow through global placement with its flow checks and spare islands,
equivalence of the placed partition with its RTL, the mutant proofs and
benches of the surviving mutants, the gating proofs of Release 3.0 against
Release 2.2, the proofs of Release 4.0's units against Release 3.0, the
early sign-off of both levels, the floorplan check, the square partition's
placement with its floorplan check and the early sign-off of both square
levels, and the bad cases of the project's own checks and scripts. It ends with a line `N passed, M
failed`.

Other targets:

| Target | What it does |
|---|---|
| `make synth LEVEL=tnr_ref` (or `tnr_top`) | synthesis of one level into `build/LEVEL/synth.v` |
| `make place`, `cts`, `grt`, `eco`, `route`, `final` | the layout stages of a level, each from the database before it; `eco` repairs timing, hold and antennas on the routed database |
| `make views LEVEL=tnr_ref` (or `tnr_top`) | hand-off views of one level in `build/handoff/LEVEL`: GDS, LEF with antenna areas, Liberty per corner, netlist with and without supplies, SPEF per corner, SDC per mode and corner, pin order, clock latency, and the partition's budgets checked in all four placements |
| `make handoff`, `make handoff-square` | the hand-off views of both levels of a product, the square product's in `build/handoff/square`; `make update-views` copies the small ones into `views/` and `views/square/` |
| `make signoff` | every level of both products from a clean checkout to GDS with its views, then the sign-off command on all four levels, `make grade-137` and the project's own checks on each product; it lists the steps that failed in `build/signoff/failed_steps.txt` |
| `make own-checks` (`CHECK_PRODUCT=square` for the square product) | scan shift simulation, flat timing, flat clock report, the four-state reset check, the partition's stall bench on its routed netlist from X (`make ref-gate-xcheck`, `NETLIST=` for another netlist), the spare check and the top's floorplan check (arrangement, channels, spine rows, port sides and, for the square die, the slot) |
| `make area-ledger` | the standard-cell area of all four routed levels by kind |
| `make bus-layers LEVEL=tnr_top` (or `tnr_top_square`) | the routed wire of the top's read data at the fill pins, write data at the north ports and current-block SRAM words, by layer |
| `make unit-cells` | synthesis of both levels by unit, and the specification's generated table of cells |
| `make unit-report LEVEL=tnr_top` | cells, flip-flops, area and slack of each unit of the routed top |
| `make reset-report LEVEL=tnr_top RESET_STAGE=final` | the reset trees: loads, buffers, insertion delay, recovery and removal slack |
| `make mutant-proof MUTANT=tests/cases/NAME/mutant.patch` | the equivalence proof from reset that a surviving mutant changes nothing at the ports of the unit or harness that the case's `mutant.mk` names; by default the current-block writer's mutant |
| `make mutant-model-check MUTANT=...` | the same question for the model checker, on the case's miter of the harness on the RTL and on the mutant |
| `make mutant-proofs` | every case of `MUTANT_CASES` and `MUTANT_MODEL_CASES` in the Makefile, with a summary of verdicts in `build/mutant_proof/summary.txt` |
| `make mutant-bench MUTANT=...` | the bench that the case names, on a copy of the RTL with the mutant in; it passes when the bench fails |
| `make speed-proofs`, `make speed-proof UNIT=name` | the proofs from reset that each unit whose Release 4.0 change keeps its latency equals its Release 3.0 version at its ports (`SPEED_UNITS` in the Makefile), with a summary in `build/proofs/speed_summary.txt` |
| `make grade-137` (`GRADE_PRODUCT=square` for the square product) | the 137 MHz grade on the same layouts: one timing and one power run at each level at 7.299 ns, each in its own folder under `build/grade_137` (`build/grade_137/square`), the die's power against 196.9 mW, and the die's flat timing in both modes at both corners with the flat clock report at 7.299 ns |
| `make grade-compare` (`CHECK_PRODUCT=square`) | every setup path of the flat die at 6.667 and 7.299 ns side by side, by class and capturing clock, with each path whose slack does not grow by the 0.632 ns of period; after `make flat-timing` and `make grade-137` of the same product |
| `make gating-proofs`, `make gating-proof UNIT=name` | the proofs from reset that each unit of Release 3.0 changed only by clock gating equals its Release 2.2 version at its ports (`GATING_UNITS` in the Makefile), with a summary of verdicts in `build/proofs/gating_summary.txt` |
| `make read-path-proof`, `make read-path-model-check` | the read path of Release 3.0 (`ref_read` with the interpolation) against Release 2.2 at the interpolated luma and chroma of every block's pixels, by the equivalence checker and by the model checker; `PROOF_PATCH=` applies a patch of the RTL first |
| `make power-sources LEVEL=tnr_top` | the chip's feed points in the top's sign-off configuration, from the floorplan |
| `make antenna-strict LEVEL=...` | a stricter copy of the kit's antenna deck, made at run time, on the level's `build/LEVEL/final.gds`, with a table of the gates over the limit |
| `make ref-stall` | the partition's stall bench: `pix_run` stalls at every phase pair against the model, with the read enables and read registers checked |
| `make ref-power-up` | the partition's power-up bench from random starts with no reset edge, `rst_n` and `pix_run` low from time zero, then idle running and two blocks against the model |
| `make write-order` | the top against a write slave that raises `wr_awready` only after a beat, or the last beat, of the burst whose address waits: two frames, one with rows split at 4 KB and a `STOP` in mid-frame, every byte checked against the model |
| `make ref-reset-sweep` | the partition reset in each cycle 0 to `REF_LATENCY` of a block, through its synchronizer and bypassed, each reset followed by blocks against the model |
| `make top-reset-sweep` | the top in test mode reset in each cycle 0 to `REF_LATENCY` of a partition's block, for one and for eight clock periods, each reset followed by a frame against the model |
| `make power-units LEVEL=...` | the power of a level's sign-off run by unit and by kind, from the power check's per-instance table |
| `make register-activity LEVEL=...` | the registers of 8 bits or more with their clock gate and the share of cycles in which each loads on the workload |
| `make power-estimate LEVEL=... POWER_STAGE=cts` (or `grt`, `final`) | a power estimate of a layout stage for judging a flow change, with the clock tree by level; not a sign-off figure |
| `make power-cross-check` | `u_ref0`'s power on the top's workload beside the partition's own run |
| `make die-picture`, `make congestion-picture` (`LEVEL=tnr_top_square` for the square die) | the picture of the whole die above, and the congestion map of the top's global route |
| `make spare-report LEVEL=... SPARE_STAGE=place` (or `final`), `make spare-picture` | the spare islands of a level: positions, area, reach, utilization with and without them, how each is wired, and a picture |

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
- `doc/integration.rst`: notes for chip integration, with what each release
  changes.
- `doc/design_review.rst`: the review findings and the tests that cover
  them.
- `runs/runs.rst`: the table of layout runs, with a record of each run that
  decided something; `runs/spare_cells.rst` and
  `runs/tnr_top_irq/frame_start.rst` are those of Releases 2.1 and 2.2, and
  `runs/power_recovery.rst`, `runs/clock_power.rst` and
  `runs/antenna_strict.rst` those of Release 3.0, and
  `runs/speed_grade.rst`, `runs/speed_grade_fetch.rst` and
  `runs/mutant_survivors.rst` those of Release 4.0, and
  `runs/square_outline.rst` that of Release 5.0, `runs/flat_137.rst`
  that of Release 5.1, and `runs/write_master_order.rst` that of Release
  5.2.

## Open items

- The standard die's setup slack at 6.667 ns is +0.126 ns flat, at the
  partition's SRAM read registers, under the plan's 2% margin for
  downsizing (0.133 ns); no downsizing was used. The square die has
  +0.174 ns flat. The square die's hold slack is +0.049 ns flat at the fast
  corner, and its clock skew 0.360 ns of the 0.6 ns allowed.
- The flow places the tops' pins at each layout, within the edge and
  region that it gives each group of ports. The layouts of Release 5.2
  moved 641 of the standard top's 694 pins and 573 of the square top's
  within their regions, so a floor built on Release 5.1's pin order views
  must be routed to the new ones. Pins fixed at an earlier release's places
  were not tried.
- The square partition's `fill_*` input budget (4.6 ns) and `fill_credit`
  budget (3.3 ns) differ from the standard one's (4.4 and 3.0 ns), so the
  two partitions' constraints are not interchangeable.
- The square spine carries 26 spare islands against the standard's 31,
  reaching every row of the final layout within 170.6 um, and the square
  partition's nine reach 253.0 um.

- The cell counts differ from the plan's estimates. The partition is a
  quarter under its estimate at the largest accepted window (5x3), and the
  top, at 20,774 cells, nearly half again over its 14,000. The die is
  2,729 x 2,023 um against the planned 2,500 x 2,020.
- The partition's spare islands reach only 235.1 um, against about 150 um
  in the spine. Its rows would need about 30 islands for 150 um, over
  8,000 um2, which would widen the partition past its locked 990,000 um2;
  nine islands keep it at 989,024 um2.
- Release 2.1's router check flagged two nets of `cfg_data[13]` into the
  partitions at 284 against 200 on Metal3, while the sign-off command's
  check and the stricter antenna deck (`make antenna-strict`) passed. The
  partition's flow now puts a diode beside every input whose nearest gate
  lies over 100 um from its pin, and on Release 3.0 the router's check
  finds no net over the limit and the stricter deck no gate at either
  level (`runs/antenna_strict.rst`). On Release 4.0 the stricter deck
  finds no gate over the limit at either level (`make antenna-strict`).
- Release 2.2 routed 12 held nets again besides its own 35: the neighbours
  of three spare pins that the router could not reach with their wires
  fixed. No clock net was among them, and the patch left the multiplexer
  of island 12 alone, which the router could not reach beside its tie cell.
- The kit's density rules were not run on the block, and it carries no
  metal fill. The chip inserts fill and checks density for the block as
  handed over in GDS.
- Zero-delay simulation cannot show a glitch on an asynchronous path. The
  crossing between the reset domains rests on the structure that the
  sign-off command's crossing check reads.
- Flat timing uses the top's constraints for both levels.
- The grade comparison keeps one path for each endpoint and state of the
  exceptions, its worst startpoint's, so another path to the same endpoint
  is compared only through that worst one. It names clock gates' enables
  "no clock sink", as the clock report lists flip-flops and SRAMs only.
- The tops' global routes leave 15 gcell edges (square 16) over the
  routing reserve, none short of tracks; detailed routing closes them, and
  the ECO stage routes the nets at the one violation that the square top's
  detailed route leaves again until none is left.
- The read path of Release 3.0 (`ref_read` with the interpolation) is
  proved equal to Release 2.2's at the interpolated luma and chroma of every
  block pixel by the open model checker (`make read-path-model-check`, about
  13 minutes), while the equivalence tool ends undecided within its
  600 s budget (`make read-path-proof`), which stays listed as undecided.
  Outside block pixels the two releases differ by design, and that the
  partition uses no result there rests on the testbenches. Both proofs run
  outside CI. The gating proofs hold `scan_en` at 0, so the new gates' test
  enables rest on the scan shift simulation.
- Five mutants of the top's default draw survive the top's tests (27 of 30
  caught, 18 of 20 in control logic), the same five on the RTL of Release
  5.2. `runs/mutant_survivors.rst` gives each with the test or proof that
  now covers it and what stays undecided.
- The 1200-line frame testbench runs a strip three blocks wide with all 75
  block rows and the 4,800-byte stride of a 1920x1200 frame, since a full
  frame of 9,000 blocks would take 2.3 million cycles in every gate-level
  and mutant run.
- The read-latency testbench counts one frame boundary for every 32
  blocks, against one for every 9,000 in a 1920x1200 frame, so it charges
  the boundary far more than the product sees. The fabric's bandwidth at
  1200p60 was not measured: the testbenches' memory answers at a fixed
  latency.
- The top's flow bounds the path through each partition's `fill_credit`
  output more tightly than the budget, and its final layout misses that
  bound by 0.05 ns at `rd_rready`; the path passes the budget in the views
  and flat by over 1 ns.
- Write byte lanes whose strobe is low carry other values than in Release
  1.x; the interface leaves them unspecified.
