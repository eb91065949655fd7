Spine width of the compact top
==============================

Release 2.0 narrows the spine to 624.00 um, the width that 625,000 um2 of
final cells needs at 56% (``flow/tnr_top/sizes.tcl`` derives it). The die
becomes 2,731.20 x 2,023.14 um, 5,525,600 um2. The top's RTL is being cut at
the same time, so these runs place the netlist that synthesis gives for the
RTL of commit 75483b0 (26,841 cells, 7,781 registers) at that width and at
three others, to find which limit binds first: the cells at 56%, or the
vertical tracks beside the two SRAMs.

Each width ran ``make place cts grt LEVEL=tnr_top THREADS=6`` and
``make top-report LEVEL=tnr_top`` on commit d3c332a, with
``set ::spine_width`` changed in the working copy and the 10 um keep-out in
front of the SRAM pins. Utilization is the top's cells at global placement over
the spine's rows less the SRAMs and halos. Overflow is the last global
route's count of gcell edges over the adjusted capacity, and the tightest
area is the router's own figure for the fullest 4 x 4 gcells.

.. list-table::
   :header-rows: 1

   * - Spine (um)
     - Die (um2)
     - Utilization
     - Overflow (edges, tracks)
     - Tightest area
     - Setup after global route, slow (ns)
     - Hold after global route, fast (ns)
   * - 746.40
     - 5,773,233
     - 55.9%
     - 16, 16
     - 108%
     - +0.44
     - +0.07
   * - 624.00
     - 5,525,600
     - 69.5%
     - 30, 31
     - 103%
     - +0.47
     - +0.09
   * - 560.16
     - 5,396,443
     - 79.0%
     - 41, 44
     - 108%
     - +0.34
     - +0.10
   * - 499.68
     - 5,274,083
     - 91.1%
     - stopped before routing
     -
     -
     -

At 499.68 um the diodes that the global route stage puts at the partition
pins left no legal place::

    [INFO LPN-0112] The cells, with padding, take 768077.25 um^2, and the rows have 760170.10 um^2 beside taps, fixed cells and blockages: 4358 sites are lacking.
    [ERROR DPL-0038] Utilization greater than 100%, impossible to legalize

Every overflowing edge still had free tracks, and they lie where they lay
in the 750 um spine (``route_overflow.rst``): at the west channel's mouth
and at the corners of the partitions' port edges, between y = 860 and
1,060 um. None lies beside an SRAM.

Tracks beside the SRAMs
-----------------------

The route guides of the global route were counted across a horizontal cut
through the middle of each SRAM, over the spine and its gaps: one for each
net and vertical layer (Metal2, Metal4, TopMetal1) in a column. Their
capacity is the width beside the SRAM, S + 40.32 - 136.97 um, in Metal2
tracks less the 30% reserve and Metal4 tracks less 10%, 3.33 tracks per um.

.. list-table::
   :header-rows: 1

   * - Spine (um)
     - Nets across the north SRAM
     - Nets across the south SRAM
     - Tracks beside an SRAM
     - Use at the south SRAM
   * - 746.40
     - 665
     - 516
     - 2,165
     - 24%
   * - 624.00
     - 668
     - 821
     - 1,757
     - 47%
   * - 560.16
     - 625
     - 831
     - 1,545
     - 54%

The crossings hardly change with the width, since they are the through
traffic (read data, pixel broadcast, result buses) and the wires of the
cells in the columns. About 830 nets would fill the reserve-adjusted tracks
beside an SRAM at a spine of about 350 um, far below the 500 um at which
this netlist no longer fits the rows. The cells at 56% bind first: this
netlist needs (711,290 / 0.56 + 227,207) / 2,007.18 = 746.0 um, so
746.40 um, and the netlist of the area goal needs 624.00 um.

SRAM pin edge
-------------

At 624.00 um the first detailed route kept the three faults that
``sram_pin_edge.rst`` records for the 750 um spine, on the first Metal2
track beside the north SRAM's pins (now x = 1,355.69 um)::

    violation type: Same Net
        srcs: net:net74 net:net15477
        bbox = (1355.9000, 1171.4800) - (1356.1000, 1171.6000) on Layer Metal2

Each is again a tied BIST input beside a data or address input behind a hold
buffer (``A_BIST_DIN[1]`` and ``A_DIN[1]``). With the cells packed at 69.5%,
the 10 um keep-out in front of the halo was no longer enough. A global route
reserve of 80% of Metal2 over the halo in front of each pin edge moved
little of its Metal2 (4,814 to 4,423 um of guides) and left the same three
faults. A 20 um keep-out closed them: the first call of the router ended
clean. The wider keep-out takes another 14,170 um2 from the spine's rows.
Both unfinished routes were stopped after five to ten minutes of repeated
fourth rounds with three or four faults.

Layout at 624 um
----------------

With the 20 um keep-out, ``make final LEVEL=tnr_top THREADS=6`` ran to GDS.
The clock and flat figures come from ``make clock-report flat-timing
CHECK_STAGE=routed``, with the partition's hand-off netlist and parasitics
in place of its routed data. These use the flow's extraction, not the
sign-off command's, which was not run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - Placement, ideal clocks
     - -0.038
     - -0.511, before hold repair
   * - Clock tree, placement estimates
     - +0.37
     - +0.10
   * - Global route
     - +0.30
     - +0.10
   * - Detailed route and ECO
     - +0.403
     - +0.061
   * - Final, extracted
     - +0.40
     - +0.06
   * - Flat, both levels
     - +0.400
     - +0.028

Global route left 27 edges over by 27 tracks, all with free tracks, and the
router and antenna checks found nothing::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The clock of both levels reaches its 19,533 sinks with 2.397 ns of insertion
delay and 0.291 ns of skew at the slow corner (0.948 ns and 0.097 ns fast).
Hold buffers are 629 cells, 0.84% of the top's 773,941 um2 of cells and
2.28% of the die's. The top's trunk kept its four buffers, and the partition
taps each took one delay buffer to meet the top's later registers.

What failed or was not checked
------------------------------

The partition's port budgets were checked in its four placements with
``scripts/port_budgets.sh`` on the same data, with the committed budget
constraints. One budget missed at each of the two widths laid out:

.. list-table::
   :header-rows: 1

   * - Spine (um)
     - Budget missed
     - Worst placement (ns)
     - Budget (ns)
   * - 624.00
     - ``stat_*`` outputs
     - 4.418 (``u_ref2/stat_slot_full[0]``)
     - 4.3
   * - 746.40
     - ``cfg_*`` inputs
     - 3.481 (``u_ref0/cfg_addr[0]``)
     - 3.3

``pix_run`` took 3.553 ns of its 3.6 at 624.00 um. Both paths meet the
clock by more than a nanosecond in the top's own timing, which sees the
partition's real input and output times in its timing views, not the
budgets. The layout flow therefore has no reason to shorten them, and which
budget holds depends on the placement. At 746.40 um the ``cfg_addr`` net is
driven through two ``sg13g2_buf_2`` over 0.3 pF each, with about 1 ns of
slew. A fix needs the budgets in the flow's timing of the top.

``signoff run signoff/tnr_top.toml --only grid,placement,goals`` on this
layout passed the grid with the feed points that ``make power-sources``
wrote (7 of 7 items) and the placement. Of the goals, the die passed at
5.5256e+06 um2, and the cells failed at 7.7337e+05 um2 against 6.25e+05,
as expected of the Release 1.1 RTL. The throughput goal had no figure,
since the testbench was not part of that run.

``signoff run signoff/tnr_top.toml --only power,ir`` then fed the grid at
the same 80 points of each supply: the static drop is 0.157% on VDD and
0.150% on VSS, against the top's 1.5% (0.241% and 0.234% at Release 1.1).
The command marks both as estimates, since the partition's power comes
from its Liberty alone.

Not run: the rest of the sign-off command, so neither its extraction nor
its slack and electrical checks; the scan-shift and reset checks; the
hand-off views, whose committed pin and clock tables still describe the
750 um die.
