=======================
Jaconet-TNR integration
=======================

Jaconet-TNR is delivered as the hardened top level ``tnr_top``, which holds
four placements of the hardened reference partition ``tnr_ref`` and 18 SRAMs.
You place it as one rectangular block with its AXI masters on the north
edge, the vector stream, APB and interrupt on the west edge, and scan on the
south edge. Ports and registers are specified in *Jaconet-TNR interface*,
and the design, its floorplan and its targets in *Jaconet-TNR
specification*.

The figures below come from the final layouts of Release 2.1, and each
names the run that made it: the sign-off run of a level, the build of the
hand-off views (``make handoff``), the project's own checks or the ECO stage
that ends each level's route. Release 2.1 gives both levels new layouts with
spare cells, built at commit c75c3f5, so the partition's figures are those
of its Release 2.1 layout and no longer those of Release 1.0.

Hand-off views and budgets
==========================

Each level is handed over as the views below, all taken from its final
layout. ``make handoff`` builds both levels from a clean checkout and writes
the views into ``build/handoff/tnr_ref`` and ``build/handoff/tnr_top``
(``make views LEVEL=...`` builds one level). The pin order, the clock
latency and the SDC files are small and also stand committed in ``views/``,
where sign-off compares them with the ones just built. The sizes below are
those that ``make views`` wrote from the Release 2.1 layouts of both levels.

.. list-table::
   :header-rows: 1

   * - View
     - Files of each level
     - ``tnr_ref``
     - ``tnr_top``
   * - GDS, the signed-off layout (the top with its four partitions and 18
       SRAMs merged)
     - ``LEVEL.gds``
     - 20.6 MB
     - 64.0 MB
   * - LEF abstract: outline, pins with their gate and diffusion antenna
       areas, supply pins, obstructions on every layer the level uses
     - ``LEVEL.lef``
     - 0.20 MB
     - 0.46 MB
   * - Liberty at slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
       (1.32 V, -40 C), each written in a session of its own from the
       parasitics of its corner
     - ``LEVEL_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - 1.4 MB each
     - 2.3 MB each
   * - Netlist without and with supply pins
     - ``LEVEL.v``, ``LEVEL_supply.v``
     - 2.8 MB, 3.8 MB
     - 5.5 MB, 7.3 MB
   * - SPEF of each corner
     - ``LEVEL_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - 25.0 MB each
     - 53.7 MB each
   * - SDC of each mode and corner
     - ``LEVEL_func_slow.sdc`` to ``LEVEL_shift_fast.sdc``
     - 3.2 KB (``func``), 2.7 KB (``shift``)
     - 17.0 KB (``func``), 16.5 KB (``shift``)
   * - Pin order
     - ``LEVEL_pins.csv``
     - 381 pins
     - 693 pins
   * - Clock latency
     - ``LEVEL_clock.csv``
     - from its own pin
     - each instance and the top's own sinks
   * - Port budgets of the partition, one SDC for each mode
     - ``tnr_ref_budget_func.sdc``, ``tnr_ref_budget_shift.sdc``
     - 2.9 KB, 2.8 KB
     -

The kit characterizes the SRAM's fast view at -55 C, while the cells' fast
corner is at -40 C. The fast views use the two as the kit gives them. The
timing views take the parasitics of the flow's own extraction, whose slow and
fast files scale the nominal capacitance by 1.12 and 0.88.

Constraints
-----------

The committed constraints count every port delay from the mean clock arrival
at the level's registers, which the sign-off command finds in the built
tree. The hand-off SDC gives the same checks as plain numbers. Each port
delay counts from the edge at the clock pin and includes the clock's arrival
at a register near the mean, as the file's header states. Input delays take
the late arrival for ``-max`` and the early one for ``-min``, output delays
the other way round. Because that arrival differs by corner, each mode has
one file for each corner, and you must read the file of the corner that you
time. In the Release 2.1 views the top's ``clk`` arrival is 2.3200 ns late
at the slow corner and 0.8538 ns early at the fast one, so its AXI inputs
read 3.6 + 2.3200 = 5.9200 ns as their slow ``-max`` delay. Output checks
lose the reconvergence credit of the shared clock path, a few ps, on the
safe side.

In ``func`` the scan and test inputs are held by case analysis, as in
sign-off. Every file was read alone in OpenSTA, with an empty environment in
an empty folder, against the level's netlist and parasitics of its corner:
it names no file, sources no script, reads no variable and leaves no
endpoint unconstrained. The build of the Release 2.1 views read back these
worst slacks in ``func``, given here next to the ECO stage's final timing
and the sign-off run of each level:

.. list-table::
   :header-rows: 1

   * - Level and check
     - Hand-off SDC (ns)
     - ECO stage (ns)
     - Sign-off run (ns)
   * - ``tnr_ref``, setup at slow
     - 0.178
     - 0.178
     - 0.156
   * - ``tnr_ref``, hold at fast
     - 0.063
     - 0.054
     - 0.069
   * - ``tnr_top``, setup at slow
     - 0.349
     - 0.349
     - 0.448
   * - ``tnr_top``, hold at fast
     - 0.039
     - 0.051
     - 0.067

The hand-off files give the ECO stage's setup at both levels, while the
sign-off runs give 22 ps less in the partition and 99 ps more at the top.
At the top the hand-off files also give 28 ps less hold than the sign-off
run. These differences were not traced.

Partition budgets
-----------------

One budget set serves all four placements of ``tnr_ref``. The budgets are
set by interface in the partition's constraints and in the
``[[timing.port]]`` entries of its sign-off configuration, and they count
from the mean clock arrival at the partition's flip-flops. Each was set from
the delay that the top took in its worst placement, plus 0.4 ns or more for
the spread between layouts of the top. The result and credit outputs keep
3.0 ns, more than they need. The least delay is 0 ns on every port, and in
``shift`` every port has 16 ns.

The build of the hand-off views times both final layouts flat and gives,
for each port of each instance, the delay that the top's side of its paths
takes. An input's delay is its arrival at the first cells inside the
instance, less the instance's mean clock arrival. An output's delay is what
is left of the period after the time that the top requires at the
partition's driver. Setup delays come from the slow corner and hold delays
from the fast one. The early and late spread that the top's clock path adds
before the instance's clock pin is charged to the top, since the
partition's own check does not see it. The build fails where a placement
takes more than the configured budget, and where the partition's own layout
would not meet a budget. The budget SDCs therefore carry the configured
figures.

The build of the Release 4.0 views (``make handoff``) found every budget
held in all four placements of the top at 6.667 ns. The last column is the
partition's own, from its Release 4.0 layout, and gives the slack that it
leaves against each budget:

.. list-table::
   :header-rows: 1

   * - Ports, ``func``
     - Budget (ns)
     - Worst placement (ns)
     - Partition slack left (ns)
   * - ``fill_*`` inputs
     - 4.4
     - 4.113 (``u_ref3/fill_offset[4]``)
     - 0.677
   * - ``pix_run``
     - 3.0
     - 1.043 (``u_ref2``)
     - 0.288
   * - ``pix_*`` inputs
     - 4.0
     - 3.110 (``u_ref0/pix_y[5]``)
     - 1.345
   * - ``cfg_*`` inputs
     - 3.3
     - 2.742 (``u_ref1/cfg_valid``)
     - 1.288
   * - ``scan_en``, ``scan_in``
     - 4.6
     - 4.143 (``u_ref0/scan_in[1]``)
     - 0.958
   * - ``stat_slot_full``
     - 4.6
     - 3.114 (``u_ref0/stat_slot_full[2]``)
     - 0.862
   * - ``scan_out``
     - 4.6
     - 3.605 (``u_ref1/scan_out[3]``)
     - 0.903
   * - ``fill_credit``
     - 3.0
     - 2.789 (``u_ref3``)
     - 2.444
   * - ``res_*`` outputs
     - 3.0
     - 1.762 (``u_ref0/res_y[2]``)
     - 2.085

Against Release 3.0 the budgets give the partition 0.6 ns more on
``pix_run``, which reaches the SRAM read enables whose setup on the falling
edge is 0.5 to 1 ns, and 0.1 ns more on the fill inputs. They give the top
0.3 ns more after ``stat_slot_full`` and 0.8 ns more after ``scan_out``,
which the first layout of the wider spine took. ``pix_run`` leaves the
partition the least, 0.288 ns. The top's layout flow times the partitions'
``fill_*`` and ``pix_run`` inputs against their budgets less 0.1 ns, and
bounds the top's side of the path through each ``fill_credit`` output.
These bounds are in the layout flow's constraints only, and the hand-off SDC
keeps the budgets above. In ``shift`` ``scan_in`` takes 13.953 ns of its
16 ns in ``u_ref0``. The least delays are all positive, the smallest
0.089 ns on ``u_ref3/scan_in[1]``, so every hold budget of 0 ns holds.
``test_mode`` is a constant in both modes and is not timed in the die.

Clock latency
-------------

``tnr_top_clock.csv`` gives the arrival of each clock at the flip-flops and
SRAM clock pins of each instance and of the top's own logic, at each corner,
midway between early and late, as the flat clock report measures it.

.. list-table::
   :header-rows: 1

   * - Sinks of ``clk``
     - Flip-flops
     - Mean at slow (ns)
     - Mean at fast (ns)
     - SRAM pins, mean at slow (ns)
   * - ``u_ref0``
     - 2,969
     - 2.265
     - 0.918
     - 2.206
   * - ``u_ref1``
     - 2,969
     - 2.273
     - 0.919
     - 2.213
   * - ``u_ref2``
     - 2,969
     - 2.265
     - 0.918
     - 2.205
   * - ``u_ref3``
     - 2,969
     - 2.274
     - 0.920
     - 2.214
   * - top's own
     - 5,642
     - 2.210
     - 0.899
     - 2.167

``apb_clk`` reaches 88 flip-flops of the top at 0.925 ns (slow) and 0.359 ns
(fast). These figures come from ``tnr_top_clock.csv`` as the build of the
Release 2.1 views wrote it. ``tnr_ref_clock.csv`` gives the partition's own
latency behind its ``clk`` pin, 1.408 ns at the slow corner, which the top's
tree balances against. That file is the partition's, from its Release 2.1
layout.

Not checked
-----------

The handed GDS is the signed-off file itself. The Liberty views were read
back with the abstract, and their pins agree with it, but no tool compares
their figures with the layout. The typical corner has no sign-off of its
own. The budget SDCs give no input slew, so a top that drives a port more
weakly than ``sg13g2_buf_4`` must still be timed flat.

Die and pins
============

The die is 2,728.80 x 2,023.14 um (5.521 mm2), with its origin at the lower
left corner. Its pins sit on three edges, each in the region that the
floorplan gives it: the north pins over the spine, the west pins in the
39.90 um channel between ``u_ref0`` and ``u_ref2``, and the south pins under
the spine. The east edge has no signal pin. The positions below are those of
the Release 4.0 layout, as its pin order view (``tnr_top_pins.csv``, written
by ``make views LEVEL=tnr_top``) gives them.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Span along the edge (um)
     - Layers
   * - North
     - ``rd_*`` (303), ``wr_*`` (193), ``clk``, ``rst_n``
     - 498
     - x = 1,061.76 to 1,671.36
     - Metal2 (385), Metal4 (113)
   * - West
     - ``vec_*`` (67), ``apb_*`` with ``apb_clk`` and ``apb_rst_n`` (83),
       ``irq``
     - 151
     - y = 992.04 to 1,031.52
     - Metal3 (76), Metal5 (75)
   * - South
     - ``scan_in[20:0]``, ``scan_out[20:0]``, ``scan_en``, ``test_mode``
     - 44
     - x = 1,038.24 to 1,690.08
     - Metal2 (25), Metal4 (19)

Each pin is a 0.20 x 0.72 um shape at the die edge. North and south pins
lie on the 0.48 um grid of the vertical tracks, and west pins on the 0.42 um
grid of the horizontal tracks, alternating between Metal3 and Metal5 so that
151 pins fit the channel. The router's pin placer sets the order within each
region next to the logic that each pin serves, so the bits of the read and
write buses interleave on the north edge. Take the exact order and
coordinates from the pin labels in the top's GDS, which carry every port
name on its layer's text purpose.

Power
=====

The block has one supply, ``VDD`` (1.2 V nominal), and one ground, ``VSS``.
Its top layer of supply is a set of horizontal TopMetal2 straps across the
whole die, which join the spine's TopMetal1 straps and every partition's
TopMetal1 supply pins through vias. The straps run to the west and east die
edges and are the block's supply pins there. Feed them from your grid at
both ends. The feed points lie 5 um inside each edge, at x = 5.00 um on the
west and x = 2,723.80 um on the east.

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - Width
     - Centre lines
   * - ``VSS``
     - 40
     - 10 um
     - y = 17.56 + 50k um, k = 0 to 39
   * - ``VDD``
     - 40
     - 10 um
     - y = 42.56 + 50k um, k = 0 to 39

Each net has 80 feed points, two for each strap, and its straps repeat every
50 um with the other net's straps halfway between. The sign-off command's
power check gave these figures at the typical corner (1.20 V, 25 C),
without glitch power. The partition's figure comes from its sign-off run on
its Release 3.0 layout, and the die's from the sign-off run of the Release
3.0 top, which counts each partition with the figure of the partition's run.
Each level takes the workload run of its own testbench. The top's own figure
is the die's less four partitions.

.. list-table::
   :header-rows: 1

   * - Load
     - Power (mW)
     - Current on each net (mA)
     - Release 3.0 (mW)
   * - ``tnr_top``, its own cells and SRAMs
     - 44.6
     - 37.2
     - 44.5
   * - ``tnr_ref``, each instance
     - 36.7
     - 30.6
     - 33.2
   * - Die
     - 191.3
     - 159.4
     - 177.4

The table is for 150 MHz. At 137 MHz the same layouts take 41.0 mW in the
top's own cells and SRAMs, 33.5 mW in each partition and 175.0 mW in the
die, against Release 3.0's 177.4 mW, since the top's clock leaves are
smaller.

Release 1.x took 239.2 mW on the same workload and Release 2.0 216.6 mW.
Release 3.0 reads only the SRAM banks that a pixel's phase needs and gates
the clock of wide registers that seldom load, so a partition reads its
banks in 54% of the workload's cycles against 97% before. Shared evenly,
each of the 80 feed points of a net carries 2.0 mA at 150 MHz, and each
edge 80 mA.
Static IR drop is held to 1.5% in the partitions and 1.5% at the top. The
top's drop is measured from these feed points and each partition's from its
own supply pins, both with ideal supplies there. The partition's sign-off
run of Release 4.0 at 150 MHz gave 0.084% (1.01 mV) on ``VDD`` and 0.095%
(1.14 mV) on ``VSS``. The top's gave 0.225% (2.69 mV) on ``VDD`` and
0.208% (2.49 mV) on ``VSS``, against 0.186% in Release 3.0. The drop of your
grid up to the feed points adds to these. Power at the slow and fast
corners, peak currents, the share of each feed point and electromigration
of the straps were not analyzed.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Pin
     - Place
     - Function
     - Requirement
   * - ``clk``
     - north, Metal4, x = 1,361.76 um
     - core clock
     - 137 MHz, 25 MHz in shift
   * - ``apb_clk``
     - west, Metal5, y = 1,031.52 um
     - APB clock
     - 50 MHz, 25 MHz in shift, no phase relation to ``clk``
   * - ``rst_n``
     - north, Metal2, x = 1,645.44 um
     - core reset, active low
     - low for at least 8 periods of ``apb_clk`` and 8 of ``clk``
   * - ``apb_rst_n``
     - west, Metal5, y = 1,014.72 um
     - APB reset, active low
     - low for at least 8 periods of ``apb_clk``

``clk`` enters at the centre line of the spine and runs down a trunk to a hub
in the centre band, which drives the four partitions' clock pins and the
top's own tree. The tree is balanced across the hierarchy, so every
flip-flop and SRAM clock pin of the die sees the edge at about the same
time. The flat clock report of the build of the Release 2.1 views gives an
insertion delay of 2.360 ns from the ``clk`` pin at the slow corner, with
0.258 ns of skew over the 17,554 flip-flop and SRAM clock pins. ``apb_clk``
has its own tree from the mouth of the west channel, with an insertion delay
of 0.940 ns. The clock latency view gives the insertion delays at each
corner. The top's tree is balanced against the partitions' latency at
placement. In the clock tree step of the Release 2.1 layout the partitions'
registers came 42 ps after the top's there (2.476 against 2.434 ns), less
than half of the first delay buffer, so neither side got one. Each of the
top's two SRAMs got 13 delay buffers to bring its clock pin near the
registers that drive it.

You can assert either reset at any time, without regard to the clocks, and
release them in either order. The clocks must run while a reset is low,
because each reset is cleared into the other domain through synchronizers.
The minimum lengths cover those synchronizers and the APB handshake, as
derived in *Jaconet-TNR specification* under "Resets". At the nominal
clocks both come to 160 ns.

The top holds the partitions in reset for ``REF_LATENCY`` (33) ``clk``
cycles after the rest of the ``clk`` domain is released, and it starts no
frame before they are released. A frame armed within those 33 cycles
therefore starts no earlier than their end. In test mode the partitions'
reset bypasses the delay, as it bypasses the reset synchronizers, while a
frame still starts no earlier than 33 cycles after the release. The
partition's assertions that tie each ``pix_start`` to a result
``REF_LATENCY`` cycles later check only once the partition's reset has been
high for ``REF_LATENCY`` cycles with ``pix_run`` high, so a legal reset at
any time does not fire them in your simulation.

``rst_n`` is also the reset of the AXI interfaces. Reset the interconnect
ports on ``rd_*`` and ``wr_*`` with the same signal, for at least the same
time, so that no beat of a burst from before the reset arrives after it. To
reset the block alone, set ``CTRL.STOP``, wait for ``STATUS.IDLE`` and then
assert ``rst_n``. Tie ``test_mode`` and ``scan_en`` low in normal operation.

Port timing
===========

The constraints of both modes are delivered with the block, and your side
of each port has the share below of the period. A port's delay counts from
the mean arrival of its clock at the block's registers, not from the clock
pin. Clock the registers on your side of these interfaces with the insertion
delay that the clock latency view gives, and the shares hold as written.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay in ``func``
     - In ``shift``
   * - AXI read and write masters (``rd_*``, ``wr_*``)
     - ``clk``, 7.299 ns
     - 3.6 ns
     - 12 ns of 40 ns
   * - ``irq``
     - ``clk``
     - 3.6 ns (output)
     - 12 ns
   * - Vector stream (``vec_*``)
     - ``clk``
     - 2.9 ns
     - 12 ns
   * - APB (``apb_p*``)
     - ``apb_clk``, 20 ns
     - 9 ns
     - 12 ns
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - ``clk``
     - not used
     - 12 ns
   * - ``scan_in[20]``, ``scan_out[20]``
     - ``apb_clk``
     - not used
     - 12 ns

Every minimum input and output delay is 0, so data on your side must not
change before the edge at the block's registers. The timing assumes a
driver of the strength of ``sg13g2_buf_4`` on each input and a load of
10 fF on each output, with the specification's uncertainty (0.22 ns for
setup, 50 ps for hold) and 5% on-chip variation on cells and wires. Setup
holds at the slow corner (1.08 V, 125 C) and hold at the fast corner too.

The reset pins have no hold check. Each must reach every synchronizer and
asynchronous clear behind it within one ``clk`` period, which the block
holds from the pin, so deliver each reset to its pin as one clean edge.
``clk`` and ``apb_clk`` need no timing between them at the ports, since the
block crosses between them inside.

AXI masters
===========

Neither master has ID, size, burst, cache, protection or lock signals. Your
interconnect must take each burst as INCR on ID 0, with 32-byte beats on the
read master and 16-byte beats on the write master.

.. list-table::
   :header-rows: 1

   * - Rule
     - Read master (256 bit)
     - Write master (128 bit)
   * - Burst length
     - 1 to 3 beats
     - 1 to 3 beats
   * - Address
     - multiple of 32
     - multiple of 16, bytes chosen by ``wr_wstrb``
   * - 4 KB boundary
     - not crossed, a row is split into two bursts there
     - not crossed, a row is split into two bursts there
   * - Order
     - read data must return in request order
     - a burst's first data beat is valid at the earliest in the cycle after
       its address first appears, and can come before ``wr_awready``
   * - Outstanding
     - up to 44 bursts
     - not specified
   * - Back-pressure
     - ``rd_rready`` can fall in a burst
     - ``wr_bready`` is high outside reset
   * - Errors
     - a response other than OKAY, or ``rd_rlast`` against the burst length,
       sets ``READ_ERROR``
     - a response other than OKAY sets ``WRITE_ERROR``

The memory fabric must serve this occupancy of the ports. The read figures
count whole beats, because 32-byte beats carry 45-byte reference rows. The
payload alone is 43% of the read port at one pixel per clock.

.. list-table::
   :header-rows: 1

   * - Port
     - At one pixel per clock
     - At 1080p60
     - Bandwidth at 1080p60
   * - Read, average
     - 76%
     - 69%
     - 3.03 GB/s
   * - Read, worst alignment
     - 92%
     - 85%
     - 3.70 GB/s
   * - Write
     - 19%
     - 17%
     - 0.38 GB/s

A block takes about 85 read bursts in its 256 cycles at one pixel per clock.
The read master keeps up to 44 bursts outstanding, so your fabric must
accept 44 read bursts on ID 0 before it returns data for the first. A fabric
that accepts fewer holds ``rd_arready`` low and costs throughput, as a longer
latency does. Release 3.0 kept up to 32 bursts outstanding.

The fabric's read latency, from the cycle in which a read address is
accepted to the cycle in which its first data beat is taken, must stay at or
below 0.72 us, which is 108 cycles at 150 MHz and 98 cycles at 137 MHz. A
1920 x 1200 picture at 60 frames a second needs 922 pixels per 1,000 cycles
at 150 MHz, and 1080p60 needs 915 at 137 MHz. The testbench
``tests/read_latency_tb.sv`` runs two frames of the workload back to back
with the memory's read latency raised, the second frame armed while the
first runs. It measures the throughput from the first write of the first
frame to the last write of the second, so the run includes the frame
boundary, where the pipeline drains and fills again.

.. list-table::
   :header-rows: 1

   * - Read latency (cycles)
     - 44 bursts (Release 4.0)
     - 32 bursts (Release 3.0)
   * - 96
     - 964
     - 906
   * - 98
     - 961
     - 893
   * - 105
     - 942
     - 850
   * - 108
     - 932
     - 831
   * - 110
     - 926
     - 817

The figures are pixels per 1,000 cycles from ``make -s -f tools/simulate.mk
sim-four-state SIM_FILES=tests/read_latency.f SIM_DEFINES=FUNCTIONAL
SIM_TOP=read_latency_tb SIM_PLUSARGS=+read_latency=N``, on commit 19d7f3d
for 44 bursts and with the same testbench on the RTL of commit c51f95c for
32 bursts. Each frame alone, counted from its first write to its last as the
workload of the locked testbench counts it, gives 955 at 108 cycles with 44
bursts and 852 with 32. At 108 cycles and 44 bursts, 420 cycles pass
between the last write of one frame and the first write of the next.

Frames in DRAM
==============

A frame is 10-bit 4:2:2 in five-byte pairs, as given in "Filter arithmetic"
in *Jaconet-TNR specification*. Lines start on 32-byte boundaries at the
stride in ``STRIDE``. The current and output frames must hold 16 x
``HEIGHT_BLOCKS`` lines, which is 1,088 lines of 4,800 bytes (5,222,400
bytes) at 1080p, and 1,200 lines (5,760,000 bytes) at 1920 x 1200, where no
line is padding. Output blocks are written in full, padding lines included.
Past frames are earlier output frames, and a past frame's base must not equal
the output base of the running frame.

Software
========

The registers reset to 1080p values: 120 x 68 blocks, a picture of 1920 x
1080 and a stride of 4,800 bytes. To run frames:

1. Write the working set if it differs from the reset values: ``BLOCKS``,
   ``PICTURE``, ``STRIDE``, the base addresses, ``NOISE_SCALE``,
   ``CLIP_LEVEL``, ``OWN_WEIGHT`` and ``CURVE``.
2. Write ``INT_ENABLE``.
3. Write 1 to ``CTRL.ARM``. The frame starts, takes its copy of the working
   set, configures the partitions and then raises ``vec_tready``.
4. The motion estimator sends one vector beat per block in raster order, with
   ``vec_tlast`` on the last block.
5. When ``irq`` rises, read ``INT_STATUS`` and write the bits you have
   handled back as 1 to clear them. ``FRAME_DONE`` means that the last write
   of the frame has been answered.

To run frames back to back, write the next frame's working set and arm it
while the current frame runs. It starts as soon as the current one ends.

.. list-table::
   :header-rows: 1

   * - ``INT_STATUS`` bit
     - Name
     - Sets when
   * - 0
     - ``FRAME_DONE``
     - the write response of the last burst of the frame arrives
   * - 1
     - ``READ_ERROR``
     - a read response is not OKAY or ``rd_rlast`` disagrees with the burst
   * - 2
     - ``WRITE_ERROR``
     - a write response is not OKAY
   * - 3
     - ``VECTOR_ERROR``
     - ``vec_tlast`` comes with any beat but the frame's
       (``WIDTH_BLOCKS`` x ``HEIGHT_BLOCKS``)th

``irq`` is a level in the ``clk`` domain. It is high while a bit is set in
both ``INT_STATUS`` and ``INT_ENABLE``, one cycle after the status. After an
error you can bring the block to a known state by setting ``STOP``, waiting
for ``IDLE`` and resetting ``rst_n``.

The APB slave follows APB3 with 12-bit byte addresses. Each transfer crosses
to ``clk`` and back through synchronizers, and ``apb_pready`` rises at most
4 ``clk`` periods plus 5 ``apb_clk`` periods after the access phase begins
or, if either reset asserts during the transfer, by the third ``apb_clk``
edge after the assertion.
An unlisted address, or a transfer while either half of the bridge is in
reset, completes with ``apb_pslverr`` and has no effect.

Release 1.1
===========

Release 1.1 added ``REFERENCE_ENABLE`` (0x04C, reset 0xF) to the top as a
functional ECO on the layout of Release 1.0. Ports, pins, pin order, outline
and every released cell's place stayed those of Release 1.0, so the top
dropped into the same slot of the chip floorplan, and the partition and its
views were unchanged. Its views are rebuilt from its own commit, as the
README says.

For software, ``REFERENCE_ENABLE`` joins the working set. Clear bit K to
take past frame t-1-K out of the sum, at a scene cut and for the first four
frames of a stream. A disabled frame is still fetched, so keep its
``REFERENCE_BASE`` on a readable buffer of the frame's size, such as the
current frame's. In Release 1.0 the address completes with
``apb_pslverr``, and a driver that must serve both releases can tell them
apart by that error.

The change added 244 cells to the top (the run record of the ECO lists them
by kind) and 8 flip-flops to the top's clk scan chain 17, which then held
1,929 flip-flops. The top's power on the workload was 239.3 mW at the
typical corner, as before within 0.1 mW. From Release 2.0 on the enable is
part of the main line's RTL.

Release 2.0
===========

Release 2.0 is the compact top. Its sign-off run counts 602,591 um2 of
placed cells, 22% less than the 777,035 um2 of Release 1.0, and its spine
narrows from 750.24 to 598.56 um, so the block is 151.68 um narrower. The
partition, its layout, views and port budgets are those of Release 1.0.
Ports, function, registers and port timing budgets are those of Release 1.1,
``REFERENCE_ENABLE`` included, with one exception. A write byte lane whose
``wr_wstrb`` bit is low carries no data, and Release 2.0 leaves other values
there than Release 1.x did, as "AXI4 write master (128 bit)" in *Jaconet-TNR
interface* states.

What changes for you is the block's slot in the chip floorplan: the outline,
the pin positions, the clock latency and the power feed points. The figures
below compare the hand-off views that ``make views LEVEL=tnr_top`` built
from the Release 2.0 layout with the committed views of Release 1.x (commit
c56b446). The top of Release 1.1 has the outline and pins of Release 1.0,
and its clock latency differs from that of Release 1.0 by 5 ps at most.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.x
     - Release 2.0
   * - Die and LEF ``SIZE`` (um)
     - 2,857.44 x 2,023.14
     - 2,705.76 x 2,023.14
   * - Die area (mm2)
     - 5.781
     - 5.474
   * - Spine width (um)
     - 750.24
     - 598.56
   * - Origin of ``u_ref1`` and ``u_ref3``, x (um)
     - 1,824.00
     - 1,672.32

The origin stays at the lower left corner and the height is unchanged.
``u_ref0``, ``u_ref2``, the west channel and the gap west of the spine keep
their places. The east partitions, the gap east of the spine and the east
edge move 151.68 um west.

Pin positions
-------------

Every port keeps its edge, its layer set and its 0.20 x 0.72 um shape, but
most pins move:

* North: all 498 pins move. They now span x = 1,089.60 to 1,625.28 um
  instead of 1,113.12 to 1,800.48 um. The pin placer ordered them afresh
  next to the logic that each serves, so a pin moves by anything from
  646.08 um west to 378.24 um east, and 168 pins change between Metal2 and
  Metal4. ``clk`` is at x = 1,353.12 um (was 1,428.96) and ``rst_n`` at
  x = 1,601.76 um (was 1,257.60).
* West: the channel between ``u_ref0`` and ``u_ref2`` is unchanged, and the
  pins still span y = 992.04 to 1,031.52 um. 82 pins keep their place and
  layer: every ``apb_*`` pin except ``apb_paddr[1:0]``, and ``irq``. The 67
  vector pins are placed end for end, at y = 1,000.44 to 1,014.30 um instead
  of 992.04 to 1,005.90 um, and each changes between Metal3 and Metal5.
  ``apb_paddr[1:0]``, which connect to nothing, move to y = 992.04 um.
* South: the 16 scan pins of ``u_ref0`` and ``u_ref2`` (``scan_in`` and
  ``scan_out`` bits 0 to 3 and 8 to 11) keep their place in the gap west of
  the spine, x = 1,033.44 to 1,036.80 um. The 16 scan pins of ``u_ref1`` and
  ``u_ref3`` move 151.68 um west with the gap east of the spine, to
  x = 1,668.48 to 1,671.84 um. Of the top's own, ``scan_in[20:16]`` move
  from the east gap to the west one (x = 1,037.28 to 1,038.24 um), and
  ``scan_out[20:16]``, ``scan_en`` and ``test_mode`` are placed afresh under
  the spine, between x = 1,244.64 and 1,604.16 um.

Take the coordinates of the release that you integrate from its
``tnr_top_pins.csv`` or from the pin labels of its GDS, as "Die and pins"
says.

Clock latency
-------------

The table gives the mean arrival of each clock at each group of sinks, in ns
from the clock pin, as the clock latency view (``tnr_top_clock.csv``) gives
it at each corner.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Slow, 1.x
     - Slow, 2.0
     - Typical, 1.x
     - Typical, 2.0
     - Fast, 1.x
     - Fast, 2.0
   * - ``clk``, flip-flops of ``u_ref0`` and ``u_ref2``
     - 2.138
     - 2.146
     - 1.323
     - 1.327
     - 0.873
     - 0.875
   * - ``clk``, flip-flops of ``u_ref1`` and ``u_ref3``
     - 2.134
     - 2.143
     - 1.321
     - 1.326
     - 0.872
     - 0.874
   * - ``clk``, the top's own flip-flops (7,685, now 5,580)
     - 2.115
     - 2.179
     - 1.313
     - 1.352
     - 0.861
     - 0.890
   * - ``clk``, the top's two SRAMs
     - 2.055
     - 2.072
     - 1.276
     - 1.286
     - 0.859
     - 0.865
   * - ``apb_clk``, the top's 88 flip-flops
     - 0.820
     - 0.821
     - 0.505
     - 0.502
     - 0.325
     - 0.324

The partitions' registers arrive up to 9 ps later and the top's own up to
64 ps later than in Release 1.x. The hand-off SDC files count every port
delay from a register near the mean of its clock tree. For ``clk`` that
arrival is now 2.2875 ns late and 2.0697 ns early at the slow corner
(2.2203 and 2.0089 ns in Release 1.x), and 0.9341 and 0.8452 ns at the fast
corner (0.9037 and 0.8176 ns). For ``apb_clk`` it moves by 2.1 ps at most.
If you clock your side of the ports with the latency that the view gives,
the port budgets hold as before.

Power feed points
-----------------

The TopMetal2 straps keep their width, pitch and centre lines, so each net
still has 80 feed points at the same heights. The west points stay at
x = 5.00 um. The east points move with the east edge from x = 2,852.44 um to
x = 2,700.76 um, 5 um inside it, as the top's sign-off configuration of
Release 2.0 listed them.

Release 2.1
===========

Release 2.1 places islands of spare cells in both levels, so that a late
change of the block can be made in its metal layers alone. Nothing
functional changes. The RTL, ports, registers and port timing budgets are
those of Release 2.0, and so are the partition's port budgets. The sign-off
run of each level passed the testbench of Release 2.0 unchanged. With
``scan_en`` low it proved the routed netlist equal to the synthesized one,
and equal to the RTL but for a few compare points that rest on random
simulation (61 of 19,202 at the top and 57 of 10,134 in the partition).
Both levels take new layouts, built at commit c75c3f5, and are wider by what
their spares need.

What changes for you is again the block's slot in the chip floorplan: the
outline, the pin positions, the clock latency and the east power feed
points. The scan chains also grow by the spare flip-flops. The figures below
compare the hand-off views that ``make handoff`` built from the Release 2.1
layouts with the committed views of Release 2.0 (commit 75ee80d).

Spare cells
-----------

Every island holds the same 18 cells, 274.0 um2 in all: two scan flip-flops
with reset (``sg13g2_sdfrbpq_1``), a 2:1 multiplexer, two NAND2, two NOR2,
an AOI21, an OAI21, an XOR2, two inverters, a buffer of drive 4, a delay
cell (``sg13g2_dlygate4sd3_1``), two antenna diodes (``sg13g2_antennanp``),
and a tie-high and a tie-low cell.

.. list-table::
   :header-rows: 1

   * - Level
     - Islands
     - Cells
     - Area (um2)
     - Placement
     - Farthest row point from an island (um)
   * - ``tnr_ref``, each instance
     - 9
     - 162
     - 2,465.8
     - a grid of three by three over the partition's rows
     - 234.6
   * - ``tnr_top``
     - 31
     - 558
     - 8,493.2
     - a grid of three by nine over the spine's rows, and one island beside
       each of the APB bridge and register file, frame control, the fetch
       sequencer and the write control
     - 154.3
   * - Die
     - 67
     - 1,206
     - 18,356.4
     -
     -

The top's islands lie in the spine, between x = 1,151 and 1,564 um. No
island stands in a channel between partitions or in the keep-out at an
SRAM pin edge. ``make spare-report`` gives every island's position and the
scan chain of each spare flip-flop, in ``runs/tnr_top/spares.txt`` and, in
the partition's own coordinates, ``runs/tnr_ref/spares.txt``.

Spare cells are named ``spare_NN_ROLE``. ``NN`` is the island's number, 00
to 30 in the top and 00 to 08 in each partition (inside the instance, as in
``u_ref2/spare_04_flop0``). ``ROLE`` is one of ``flop0``, ``flop1``,
``mux``, ``nand0``, ``nand1``, ``nor0``, ``nor1``, ``aoi``, ``oai``,
``xor``, ``inv0``, ``inv1``, ``buf``, ``delay``, ``diode0``, ``diode1``,
``tiehi`` and ``tielo``. Each island ties the inputs of its gates to its own
nets ``spare_NN_high`` and ``spare_NN_low``, and leaves every gate output
open. The gates, diodes and tie cells are kept from removal and resizing.

The spare flip-flops are live cells, unlike the gates. Each has D tied low,
its clock on the ungated core clock and its reset on the ``clk`` domain's
core reset, and sits on a scan chain. The die therefore holds 134 more
flip-flops than in Release 2.0, 2 in each island, and the ``clk`` tree has
134 more sinks. Generate your test patterns from the Release 2.1 netlist
(see "Test mode and scan").

The spares serve the chip's metal-only changes. When your base layers are
frozen, a change inside the block can still be made on them in the block's
metal layers alone. The spare gates and flip-flops take the new logic, and
the spare diodes and delay cells serve the antenna and hold repairs of the
new wires. The block then keeps every cell and its place, its outline, pins,
pin order and clock tree, so it stays in its slot and only your metal masks
over it change. Release 2.2 is such a change. No port reaches a spare, and
the abstract blocks routing over the block, so the spares can be used only
through a change of the block's own layout.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Die and LEF ``SIZE`` of ``tnr_top`` (um)
     - 2,705.76 x 2,023.14
     - 2,723.04 x 2,023.14
   * - Die area (mm2)
     - 5.474
     - 5.509
   * - LEF ``SIZE`` of ``tnr_ref`` (um)
     - 1,013.28 x 971.46
     - 1,018.08 x 971.46
   * - Spine width (um)
     - 598.56
     - 606.24
   * - Gap west of the spine, x (um)
     - 1,033.44 to 1,053.60
     - 1,038.24 to 1,058.40
   * - Gap east of the spine, x (um)
     - 1,652.16 to 1,672.32
     - 1,664.64 to 1,684.80
   * - Origin of ``u_ref1`` and ``u_ref3``, x (um)
     - 1,672.32
     - 1,684.80

The origin stays at the lower left corner and the height is unchanged.
``u_ref0`` and ``u_ref2`` keep their origins and grow 4.80 um east, so the
west gap moves 4.80 um east. The spine widens by 7.68 um, and the east gap,
the east partitions and the east edge move 12.48 um east. Inside the
partition every pin moves 4.80 um east with its port edge and keeps its
height and layer, and the SRAMs keep their places.

Pin positions
-------------

Every port keeps its edge, its 0.20 x 0.72 um shape and, on the west and
south edges, its layer. These pins move:

* North: all 498 pins move. They now span x = 1,154.88 to 1,664.64 um
  instead of 1,089.60 to 1,625.28 um. The pin placer ordered them afresh, so
  a pin moves by anything from 354.24 um west to 520.80 um east, and 153
  pins change between Metal2 and Metal4. The read address channel
  (``rd_ar*``) now lies at the west end, x = 1,154.88 to 1,203.84 um, and
  the write address channel (``wr_aw*``) toward the east end, x = 1,524.48
  to 1,663.20 um. ``clk`` is at x = 1,361.76 um (was 1,353.12) and
  ``rst_n`` at x = 1,645.44 um (was 1,601.76).
* West: none. All 151 pins keep their place and layer in the unchanged
  channel between ``u_ref0`` and ``u_ref2``.
* South: all 44 pins move. The 16 scan pins of ``u_ref0`` and ``u_ref2``
  move 4.80 um east with the west gap, to x = 1,038.24 to 1,041.60 um, and
  the 16 of ``u_ref1`` and ``u_ref3`` move 12.48 um east with the east gap,
  to x = 1,680.96 to 1,684.32 um. Of the top's own, ``scan_in[20:16]`` move
  4.80 um east, to x = 1,042.08 to 1,043.04 um. ``scan_out[20:16]`` move
  from the west half of the spine to its east half, x = 1,633.44 to
  1,643.04 um (was 1,244.64 to 1,287.84). ``scan_en`` is at
  x = 1,368.96 um (was 1,359.36) and ``test_mode`` at x = 1,651.68 um (was
  1,604.16).

Clock latency
-------------

The table gives the mean arrival of each clock at each group of sinks, in ns
from the clock pin, as the clock latency views of the two releases give it.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Slow, 2.0
     - Slow, 2.1
     - Typical, 2.0
     - Typical, 2.1
     - Fast, 2.0
     - Fast, 2.1
   * - ``clk``, flip-flops of ``u_ref0`` and ``u_ref2``
     - 2.146
     - 2.265
     - 1.327
     - 1.403
     - 0.875
     - 0.918
   * - ``clk``, flip-flops of ``u_ref1`` and ``u_ref3``
     - 2.143
     - 2.273, 2.274
     - 1.326
     - 1.407, 1.408
     - 0.874
     - 0.919, 0.920
   * - ``clk``, the top's own flip-flops (5,580, now 5,642)
     - 2.179
     - 2.210
     - 1.352
     - 1.370
     - 0.890
     - 0.899
   * - ``clk``, the top's two SRAMs
     - 2.072
     - 2.167
     - 1.286
     - 1.345
     - 0.865
     - 0.905
   * - ``apb_clk``, the top's 88 flip-flops
     - 0.821
     - 0.925
     - 0.502
     - 0.563
     - 0.324
     - 0.359

At the slow corner the partitions' registers arrive 119 to 131 ps later than
in Release 2.0. Their own tree behind the ``clk`` pin grew from 1.274 to
1.408 ns in the new partition layout, and the top's tree was balanced
against it. The top's own registers arrive 31 ps later and its ``apb_clk``
registers 104 ps later. In the hand-off SDC files the ``clk`` arrival is
now 2.3200 ns late and 2.0991 ns early at the slow corner (2.2875 and
2.0697 ns in Release 2.0), and 0.9436 and 0.8538 ns at the fast corner
(0.9341 and 0.8452 ns). The ``apb_clk`` arrival is 0.9711 and 0.8786 ns at
the slow corner (0.8625 and 0.7803 ns), and 0.3771 and 0.3412 ns at the
fast corner (0.3404 and 0.3080 ns). If you clock your side of the ports
with the latency that the view gives, the port budgets hold as before.

Power feed points
-----------------

The TopMetal2 straps keep their width, pitch and centre lines, so each net
still has 80 feed points at the same heights. The west points stay at
x = 5.00 um. The east points move with the east edge from x = 2,700.76 um to
x = 2,718.04 um, 5 um inside it, as the top's sign-off configuration lists
them.

Release 2.2
===========

Release 2.2 adds a frame start interrupt to the top as a change of its
metal layers alone, made on the spare cells of Release 2.1. Every cell,
port, pin, the pin order and the outline stay those of Release 2.1, and so
does the partition. The change lived beside the main line with its own
sign-off configuration. From Release 3.0 the interrupt is part of the main
line's RTL, and Release 2.2 with its layout is built from its own commit.

For software, the new register ``FRAME_START`` (0x104) holds
``FRAME_STARTED`` in bit 0 and ``START_ENABLE`` in bit 1, both 0 after
``rst_n``. ``FRAME_STARTED`` sets when a frame takes its copy of the working
set, so you can write the next frame's values as soon as it is set, without
polling ``STATUS.ARMED``. Write 1 to bit 0 to clear it. With
``START_ENABLE`` set, it raises ``irq`` as the ``INT_STATUS`` bits do. To
change ``START_ENABLE`` alone, write 0 to bit 0.

``INT_ENABLE`` and ``INT_STATUS`` keep their four bits, so a driver written
for Release 2.1 sees the same ``irq`` even if it writes all ones to
``INT_ENABLE``. In Release 2.1 the address 0x104 completes with
``apb_pslverr``, and a driver that must serve both releases can tell them
apart by that error.

For the layout, only wires and vias changed, on Metal1 to TopMetal1 in the
west half of the spine: 47 nets, 35 of the change and 12 neighbours of the
19 spare cells that it took. Its hand-off, at a commit of its own, holds the
changed top's GDS with the partitions merged, its netlists, the parasitics
and Liberty of each corner and the constraints of each mode and corner. Its
pins kept their places and the arcs of Release 2.1's views
held for every port but ``apb_paddr``, whose decode ran through a spare
multiplexer, so time the APB half of Release 2.2 flat or against the budget
of its own SDC.

Release 3.0
===========

Release 3.0 is a new set of masks for both levels with less power on the
workload and the frame start interrupt of Release 2.2 in its RTL. The
registers, their reset values, the ports of both levels, the outlines of
the die and the partition, the spare islands, the power straps and feed
points, the partition's pins and its port budgets are those of Release 2.1
and 2.2. A driver written for Release 2.2 runs unchanged.

Each partition now enables the read port of an SRAM bank only in a cycle
whose pixel needs that bank: one bank at an integer position, two at a half
pel in one direction, four at a half pel in both. Wide registers that
seldom load have clock gates of their own at both levels, with their test
enable on ``scan_en``. The scan chains keep their ports and lengths per
chain, and every gated register shifts with ``scan_en`` high.

For the layout, every cell was placed and routed again, so take every view
of this release anew. The partition's registers are clocked about 0.12 ns
later behind its ``clk`` pin than in Release 2.1 (1.524 ns mean at the slow
corner, from 1.408 ns), because its clock tree now aims at 0.18 ns of slew
at the registers instead of 0.1 ns. The top's tree allows for that, and its
registers and the partitions' lie between 2.264 and 2.497 ns at the slow
corner. The ``apb_clk`` registers now sit behind clock gates of their own and
are clocked at 1.301 ns mean, from 0.925 ns. The top's AXI ports keep the
north edge over the spine and its test ports the south edge, but the router
placed them again within those edges for the new logic, so take their
positions from ``views/tnr_top_pins.csv``.

The spine is 8.64 um narrower (597.60 um), because the clock gates took the
enable multiplexers out of the top's logic and the spine keeps its
utilization. The die is therefore 2,714.40 x 2,023.14 um, every partition
east of the spine sits 8.64 um further west, and the east feed points of the
power straps move with the east edge to x = 2,709.40 um.

Release 4.0
===========

Release 4.0 is a new set of masks for both levels, closed at 6.667 ns
(150 MHz) so that one layout serves a 1920x1200p60 camera head at 150 MHz
and the 1080p60 head at 137 MHz. The registers, their reset values, every
written byte, the interrupts, the ports of both levels, the partition's
outline and pins, and the spare islands are those of Release 3.0. A driver
written for Release 3.0 runs unchanged.

What changes at the ports is timing alone. An output beat leaves one cycle
later after the sum, because the normalization registers its product
before the rounding. The fetch keeps up to 44 read bursts outstanding, so
the fabric must accept 44 (see the section on the AXI masters). The
external delays in ns are as before, so at 6.667 ns each port path has
0.632 ns less on the block's side. Give ``clk`` 6.667 ns for the 150 MHz
grade or 7.299 ns for the 137 MHz grade; the same views serve both, and
``constraints/tnr_top_func_137.sdc`` sets the 137 MHz period on the same
constraints.

For the layout, every cell was placed and routed again, so take every view
of this release anew. The spine is 14.40 um wider (612.00 um) for the
tag FIFO, the new registers and the repair at 6.667 ns, so the die is
2,728.80 x 2,023.14 um, every partition east of the spine sits 14.40 um
further east, and the east feed points of the power straps move with the
east edge to x = 2,723.80 um. The top's AXI and test pins keep their edges
and were placed again within them, so take their positions from
``views/tnr_top_pins.csv``. The leaves of the top's clock tree are smaller
buffers, and its registers and the partitions' lie between 2.210 and
2.539 ns at the slow corner; the partition's registers are clocked
1.476 ns mean behind its ``clk`` pin. The partition's port budgets changed
as the table above gives.

Release 5.0
===========

Release 5.0 keeps the standard block of Release 4.0, whose layouts and
views are unchanged, and adds a second block for a 2,400 x 2,400 um slot:
the same design, netlists, registers, ports, port edges, clocks, modes and
external delays in a square outline. Take the views of the block that fits
your floor. Each serves 150 MHz and 137 MHz as Release 4.0 does.

.. list-table::
   :header-rows: 1

   * - Item
     - Standard block
     - Square block
   * - Top level, as built
     - ``tnr_top``
     - ``tnr_top_square``, cell ``tnr_top``
   * - Partition, as built
     - ``tnr_ref``
     - ``tnr_ref_square``, cell ``tnr_ref``
   * - Hand-off views
     - ``build/handoff/tnr_top``, ``build/handoff/tnr_ref``
     - ``build/handoff/square/tnr_top_square``,
       ``build/handoff/square/tnr_ref_square``
   * - Committed text views
     - ``views/``
     - ``views/square/``
   * - Die
     - 2,728.80 x 2,023.14 um
     - 2,309.28 x 2,393.58 um
   * - Partition
     - 1,018.08 x 971.46 um
     - 855.84 x 1,156.68 um

The square block's views carry the level's name in their file names
(``tnr_top_square.lef``, ``tnr_ref_square_slow.lib``), while the cells in
them keep the module names ``tnr_top`` and ``tnr_ref``, so a floor holds
one block or the other, never both. ``make handoff-square`` builds them as
``make handoff`` builds the standard block's.

Square die and pins
-------------------

The partitions stand in the same 2x2 arrangement, mirrored as before, with
39.90 um channels and 20.16 um edge margins, around a 516.96 um spine that
runs the full height. The pins keep their edges and regions, and the
router's pin placer set them again within those regions
(``views/square/tnr_top_square_pins.csv``):

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Span along the edge (um)
     - Layers
   * - North
     - 498
     - x = 894.24 to 1,406.40
     - Metal2 (373), Metal4 (125)
   * - West
     - 151
     - y = 1,177.26 to 1,216.74
     - Metal3 (76), Metal5 (75)
   * - South
     - 44
     - x = 876.00 to 1,432.80
     - Metal2 (26), Metal4 (18)

The clock enters at the north edge at x = 1,154.88 um. The square
partition's SRAM pairs are stacked in its north-west, so in the die the
upper partitions hold their SRAMs along the north edge and the lower ones
along the south edge, with the logic toward the channel.

Square die power and clock
--------------------------

The TopMetal2 straps keep their width, pitch and first centre lines, so
the square die has 47 ``VDD`` and 48 ``VSS`` straps up to y = 2,367.56 um,
each fed at x = 5.00 um on the west and x = 2,304.28 um on the east, as
``signoff/tnr_top_square.toml`` lists them (``make power-sources
LEVEL=tnr_top_square``). On the workload at the typical corner the square
die takes 189.8 mW at 150 MHz (its own cells and SRAMs 45.2 mW, each
partition 36.2 mW) and 173.7 mW at 137 MHz. Its static IR drop at the top
is 0.17% on ``VDD`` and on ``VSS``, and in the partition 0.12% and 0.17%.

The square partition's registers are clocked 1.248 ns mean behind its
``clk`` pin at the slow corner (1.476 ns in the standard one). In the
square die the registers of the top and the partitions lie between 2.363
and 2.876 ns at the slow corner (``views/square/tnr_top_square_clock.csv``).

Square partition budgets
------------------------

The square partition's budgets are the standard partition's but for the
fill interface: ``fill_credit``'s output budget is 3.3 ns instead of 3.0
and the fill inputs' 4.6 ns instead of 4.4, because the way between the
port groups and the fetch at the spine's north end is about 1.2 mm long in
the square die. Every budget holds in all four placements, ``fill_credit``
at 2.95 of 3.3 ns and ``fill_data`` at 4.12 of 4.6 ns
(``views/square/tnr_ref_square_budget_func.sdc``).

Release 5.1
===========

Release 5.1 keeps both blocks of Release 5.0 as they are and times each die
flat at 137 MHz as well as at 150 MHz. Worst flat slack in ns over the die,
with the top's constraints, extracted parasitics and 5% OCV, setup at the
slow corner and hold at the fast one (``make own-checks`` and ``make
grade-137`` of each product; ``runs/flat_137.rst``):

.. list-table::
   :header-rows: 1

   * - Block
     - Functional, 6.667 ns
     - Functional, 7.299 ns
     - Scan shift, 40 ns
   * - Standard
     - setup +0.126, hold +0.055
     - setup +0.757, hold +0.055
     - setup +24.289, hold +0.055
   * - Square
     - setup +0.108, hold +0.039
     - setup +0.740, hold +0.039
     - setup +24.356, hold +0.039

Every path captured by ``clk`` gains the full 0.632 ns at 137 MHz, so a
floor that runs the block at 137 MHz has that much more room on every
core-clock path and the same hold margins. Paths timed on ``apb_clk``
keep their slack, as its 20 ns do not change with the grade. The clock
tree's arrivals do not depend on the grade: the tables of the hand-off's
``_clock.csv`` views hold at both.

Release 5.2
===========

Release 5.2 mends the write master and the partition's latency assertions,
and lays both tops out again. The partitions' layouts and views are those
of Release 5.1.

The write master now raises ``wr_wvalid`` without waiting for
``wr_awready``, as AXI4 requires of a master, so the first beat of a burst
can reach your interconnect before its address has been taken (*Jaconet-TNR
interface*, "AXI4 write master"). An interconnect or memory controller
that is AXI4 compliant takes this as it comes. A write slave that waits for
``WVALID`` before it raises ``AWREADY``, which made Release 5.1 hang, now
gets its data. A protocol monitor of your own that flags write data ahead
of its address must allow it.

The partition's latency assertions no longer fire after a legal reset, so
in your simulation a partition, or the top in test mode, can be reset at
any time for the specified length.

Both tops keep their outlines, floorplans, port edges and port regions,
but the pin placer moved 641 of the standard top's 694 pins and 573 of the
square top's within their regions. Take the pin order views
(``tnr_top_pins.csv``, ``tnr_top_square_pins.csv``), the LEF abstracts, the
clock latency views and the SDC views of this release. Worst flat slack in
ns over each die (``make own-checks`` and ``make grade-137`` of each
product):

.. list-table::
   :header-rows: 1

   * - Block
     - Functional, 6.667 ns
     - Functional, 7.299 ns
     - Scan shift, 40 ns
   * - Standard
     - setup +0.126, hold +0.076
     - setup +0.757, hold +0.076
     - setup +24.506, hold +0.076
   * - Square
     - setup +0.174, hold +0.049
     - setup +0.806, hold +0.049
     - setup +24.286, hold +0.049

The ``clk`` insertion delay at the slow corner is 2.602 ns in the standard
die and 2.693 ns in the square one, with a skew of 0.341 and 0.360 ns
across the hierarchy.

Test mode and scan
==================

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - ``scan_in[4K+3:4K]``, ``scan_out[4K+3:4K]``
     - four ``clk`` chains of ``u_refK``
   * - ``scan_in[19:16]``, ``scan_out[19:16]``
     - four ``clk`` chains of the top
   * - ``scan_in[20]``, ``scan_out[20]``
     - the ``apb_clk`` chain of the top
   * - ``scan_en``
     - shift enable, and test enable of the clock gates
   * - ``test_mode``
     - test mode, which bypasses the reset synchronizers

In shift, hold ``test_mode`` and ``scan_en`` high and run ``clk`` and
``apb_clk`` at 25 MHz. Every flip-flop of the die is on a chain, the spare
flip-flops included. The die of Release 2.1 holds 17,606 flip-flops, 134
more than Release 2.0. They lie on chains of 742 or 743 in the partitions,
1,410 or 1,411 in each of the top's four ``clk`` chains and 88 in its
``apb_clk`` chain, as the scan stitching of each level's placement step
reports them, so a full load takes 1,411 shift cycles (1,395 in Release
2.0). With ``test_mode`` high the reset pins reach the asynchronous clears
directly. Only the ``func`` and ``shift`` modes are timed. Capture with
``test_mode`` high and ``scan_en`` low has no timing view of its own, so run
capture cycles at the shift rate.

Metal fill and density
======================

The block carries no metal fill, and the kit's density rules were not run on
it. The chip inserts metal fill and checks density for a block handed over
as GDS, so your fill step must cover the block. These are the things that it
must know.

The block uses every routing layer of the kit:

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
   * - Metal1
     - standard cells and their supply rails in the rows of the partitions
       and the spine, and the top's signal wires outside the spine
   * - Metal2 to Metal5
     - signal wires at both levels. The partitions' Metal5 also carries
       supply straps over their SRAMs.
   * - TopMetal1
     - the top's signal wires and its supply straps over the spine (4 um wide,
       every 45.6 um), and each partition's supply straps (2.2 um wide, every
       75.6 um)
   * - TopMetal2
     - supply straps only, across the whole die (see "Power")

No layer is left free. Over each partition only the top's TopMetal2 straps
pass, since the partition's abstract blocks Metal1 to TopMetal1 over its
whole outline and holds its own wiring there.

The 18 SRAMs block Metal1 to Metal4 over their outlines, and their own
layout carries the kit's SRAM marker layer. In the Release 2.1 layout they
lie in these columns and rows of the die, in um:

.. list-table::
   :header-rows: 1

   * - SRAMs
     - x
     - y
   * - ``u_ref0``, four
     - 24.96 to 727.79
     - 1,035.30 to 1,172.27, 1,242.27 to 1,379.24, 1,655.26 to 1,792.23,
       1,862.23 to 1,999.20
   * - ``u_ref1``, four
     - 1,995.25 to 2,698.08
     - as ``u_ref0``
   * - ``u_ref2``, four
     - 24.96 to 727.79
     - 23.94 to 160.91, 230.91 to 367.88, 643.90 to 780.87, 850.87 to
       987.84
   * - ``u_ref3``, four
     - 1,995.25 to 2,698.08
     - as ``u_ref2``
   * - ``u_fetch.u_current0``
     - 1,214.40 to 1,351.37
     - 1,141.98 to 1,844.81
   * - ``u_fetch.u_current1``
     - 1,371.84 to 1,508.81
     - 178.50 to 881.33

Some areas hold wires but no cells, so they have no active area, no poly and
no Metal1 but that of wires:

* the edge margins of 20.16 um between the partitions and the die edge;
* the two channels between the upper and lower partitions, y = 991.62 to
  1,031.52 um, of which the west one carries the 151 wires of the west pins
  on Metal1, Metal3 and Metal5;
* the gaps of 20.16 um between each partition and the spine, x = 1,038.24
  to 1,058.40 um and 1,664.64 to 1,684.80 um, which carry the vertical wires
  that the upper and lower partitions share;
* the halos of 10.08 um around every SRAM, and a further 20.16 um in front
  of the pin edge of each spine SRAM.

The rows of the spine and the partitions are filled with the kit's plain
fill cells, without decap cells.

Antennas
========

Both levels repair antennas with diodes (``sg13g2_antennanp``) during
routing, and the ECO stage on each routed database repairs again to a margin
of 10% under the limit. The sign-off antenna check passes at both levels.
The partition's abstract gives the gate area of each pin from the pin's own
layer up, so that the top's router judges the wires that end on a partition
input. The ECO stage judges the margin on the global route, so the detailed
route can come closer to the limit of 200. In the Release 2.1 partition it
found no violation, and the nearest net is ``net4618``, at 179.64 on Metal4.

At the top of Release 2.1 the router's own check in the ECO stage reports
two nets over the limit, which the sign-off check passes. They are
``net6569`` and ``net6570``, which carry bit 13 of the configuration data
to ``u_ref0`` and ``u_ref2`` and to ``u_ref1`` and ``u_ref3``. The check
gives ratios of 283.51 to 284.58 on Metal3 at the four partition pins
``cfg_data[13]``. The repair left both nets as they were and reported that
they lead into blocks::

    eco:     net6570                                  Metal3        284.58    200.00   -42.3%
    eco:     net6569                                  Metal3        283.51    200.00   -41.8%

The next nearest net is ``u_fetch.u_read_data.fill_data[0]``, at 179.50 on
Metal4, 10.2% under the limit.

The two checks disagree because the router counts the gate from the pin's
layer. Inside the partition the wire of ``cfg_data[13]`` runs 252 um on
Metal3 from the pin and reaches its buffer only through Metal4, so the
Metal3 piece carries no gate in the layout. A stricter copy of the kit's
deck, which counts a diode only from the layer that joins it, passes both
Release 2.1 layouts (``make antenna-strict``). Later partitions put a diode
beside every input whose nearest gate lies over 100 um from its pin, and
their abstracts then give those pins a diffusion area from Metal3, so that
the top's router passes them as well.

The wires that your router adds at the block's pins end on these cells, from
the top's Release 2.1 layout and its LEF abstract:

* Each input drives one port buffer or a hold delay cell. The largest gate
  area on an input is 1.45 um2 (``clk``, on ``sg13g2_buf_16``), and most
  inputs see the 0.18 um2 of ``sg13g2_buf_1``. 58 inputs also have a diode
  beside their buffer. ``apb_paddr[1:0]`` connect to nothing.
* Each output is driven by a buffer or a hold delay cell, with 0.71 um2 of
  diffusion area, except ``scan_out[19]``, which ``sg13g2_buf_4`` drives
  with 1.41 um2. ``wr_awaddr[3:0]`` and ``wr_awlen[7:2]`` are driven by tie
  cells, with 0.30 um2.

The block's checks end at its pins, so judge the wires that you add against
these areas.

Known limitations
=================

Both levels pass every check of the sign-off command on their Release 4.0
layouts at 6.667 ns. The partition gave **SIGNOFF PASS** (32 checks passed)
with its die of 989,024 um2 within the locked 990,000 um2, and the top
**SIGNOFF PASS** (33 checks passed) with 606,412 um2 of placed cells and
5,520,744 um2 of die, within its goals of 625,000 and 5,530,000 um2, and
191.25 mW on the workload within its goal of 200.0 mW. These are the worst
slacks of the two sign-off runs in ``func``:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at slow (ns)
     - Hold at fast (ns)
   * - ``tnr_ref``
     - 0.126
     - 0.078
   * - ``tnr_top``
     - 0.163
     - 0.068

At 7.299 ns the same layouts give +0.758 and +0.795 ns of setup, with the
same hold. The project's own checks (``make own-checks``) passed all six on
the same layouts, on the parasitics of the two sign-off runs: the scan shift
through all 21 chains (17,856 flip-flops), flat timing across both levels
(setup 0.126 ns at the slow corner, hold 0.055 ns at the fast one, and
1.198 and 0.211 ns at the partition boundary), the flat clock report
(``clk`` insertion delay 2.591 ns and skew 0.353 ns at the slow corner,
hold buffers 2.72% of the die's cell area), the four-state reset
simulation, the partition's stall bench on its routed netlist from X and
the spare report (no fault in any island). These items remain open:

* The kit's density rules were not run on the block, and it carries no fill.
* The top's cells still exceed their estimate. The spine is 612.00 um wide
  and the die 2,728.80 x 2,023.14 um, against a planned 2,500 x 2,020 um.
* Zero-delay simulation cannot show a glitch on an asynchronous path. The
  crossing between the two reset domains rests on the structure that the
  sign-off command's crossing check reads.
* Flat timing uses the top's constraints for both levels.
* The top's global route in the Release 4.0 layout leaves 11 edges over
  the routing reserve, none short of tracks. Detailed routing and the ECO
  stage close with no router violation.
* The power figures come from zero-delay activity, so glitch power is left
  out, and from the typical corner alone.

These also bound what the figures above tell you:

* The partitions' clock latency comes from their own layout at the slow
  corner. The top was balanced against it at placement and not again after
  routing. At the fast corner the top's registers arrive between 0.918 and
  1.009 ns and the partitions' between 0.898 and 0.978 ns, as the clock
  latency view of Release 3.0 gives them.
* The kit characterizes the SRAM's fast view at -55 C, while the cells' fast
  corner is at -40 C. The fast timing uses the two as the kit gives them.
* Capture in test mode has no timing view (see "Test mode and scan").
* Power comes from the typical corner without glitches, and IR drop from
  ideal supplies at the feed points (see "Power").
