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

The figures below come from the final layouts of both levels, at commit
c69ee80, and each names the run that made it: the sign-off run of a level,
the build of the hand-off views (``make handoff``) or the ECO stage that
ends each level's route.

Hand-off views and budgets
==========================

Each level is handed over as the views below, all taken from its final
layout. ``make handoff`` builds both levels from a clean checkout and writes
the views into ``build/handoff/tnr_ref`` and ``build/handoff/tnr_top``
(``make views LEVEL=...`` builds one level). The pin order, the clock
latency and the SDC files are small and also stand committed in ``views/``,
where sign-off compares them with the ones just built. The sizes are those of
the hand-off views built from the layouts of commit c69ee80.

.. list-table::
   :header-rows: 1

   * - View
     - Files of each level
     - ``tnr_ref``
     - ``tnr_top``
   * - GDS, the signed-off layout (the top with its four partitions and 18
       SRAMs merged)
     - ``LEVEL.gds``
     - 20.5 MB
     - 73.1 MB
   * - LEF abstract: outline, pins with their gate and diffusion antenna
       areas, supply pins, obstructions on every layer the level uses
     - ``LEVEL.lef``
     - 0.20 MB
     - 0.45 MB
   * - Liberty at slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
       (1.32 V, -40 C), each written in a session of its own from the
       parasitics of its corner
     - ``LEVEL_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - 1.4 MB each
     - 2.3 MB each
   * - Netlist without and with supply pins
     - ``LEVEL.v``, ``LEVEL_supply.v``
     - 2.8 MB, 3.8 MB
     - 7.1 MB, 9.5 MB
   * - SPEF of each corner
     - ``LEVEL_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - 24.7 MB each
     - 60.7 MB each
   * - SDC of each mode and corner
     - ``LEVEL_func_slow.sdc`` to ``LEVEL_shift_fast.sdc``
     - 3.2 KB (``func``), 2.7 KB (``shift``)
     - 16.8 KB (``func``), 16.4 KB (``shift``)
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
at the level's registers, which the sign-off command finds in the built tree.
The hand-off SDC gives the same checks as plain numbers. Each port delay
counts from the edge at the clock pin and includes the clock's arrival at a
register near the mean, as the file's header states. Input delays take the
late arrival for ``-max`` and the early one for ``-min``, output delays the
other way round. Because that arrival differs by corner, each mode has one
file for each corner, and you must read the file of the corner that you
time. The top's ``clk`` arrival is 2.220 ns late at the slow corner and
0.818 ns early at the fast one, so its AXI inputs read 3.6 + 2.220 = 5.820 ns
as their slow ``-max`` delay. Output checks lose the reconvergence credit of
the shared clock path, a few ps, on the safe side.

In ``func`` the scan and test inputs are held by case analysis, as in
sign-off. Every file was read alone in OpenSTA, with an empty environment in
an empty folder, against the level's netlist and parasitics of its corner:
it names no file, sources no script, reads no variable and leaves no
endpoint unconstrained. Its worst slack there agrees with the ECO stage's
final timing of the level to within a picosecond. The files read back
0.271 ns of setup at the slow corner and 0.064 ns of hold at the fast one
for the partition, and 0.267 and 0.052 ns for the top.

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

In the final layouts every budget holds in all four placements, and the
partition's own layout meets each with the slack left below:

.. list-table::
   :header-rows: 1

   * - Ports, ``func``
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
     - 2.377 (``u_ref3/cfg_data[10]``)
     - 2.780
   * - ``scan_en``, ``scan_in``
     - 4.6
     - 4.175 (``u_ref1/scan_in[0]``)
     - 1.581
   * - ``stat_slot_full``
     - 4.3
     - 3.946 (``u_ref1/stat_slot_full[0]``)
     - 1.821
   * - ``scan_out``
     - 3.8
     - 2.977 (``u_ref1/scan_out[3]``)
     - 2.279
   * - ``fill_credit``
     - 3.0
     - 1.289 (``u_ref0``)
     - 3.171
   * - ``res_*`` outputs
     - 3.0
     - 0.543 (``u_ref0/res_y[16]``)
     - 2.958

``pix_run`` is nearest its budget, with 0.13 ns to spare. In ``shift``
``scan_in`` takes 13.985 ns of its 16 ns in ``u_ref1``. The least delays are
all positive, the smallest 0.064 ns on ``u_ref3/res_y[6]``, so every hold
budget of 0 ns holds. ``test_mode`` is a constant in both modes and is not
timed in the die.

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
   * - ``u_ref0``, ``u_ref2``
     - 2,951 each
     - 2.138
     - 0.873
     - 2.135
   * - ``u_ref1``, ``u_ref3``
     - 2,951 each
     - 2.134
     - 0.872
     - 2.131
   * - top's own
     - 7,685
     - 2.115
     - 0.861
     - 2.055

``apb_clk`` reaches 88 flip-flops of the top at 0.820 ns (slow) and 0.325 ns
(fast). ``tnr_ref_clock.csv`` gives the partition's own latency behind its
``clk`` pin, 1.274 ns at the slow corner, which the top's tree balances
against. Both files come from the layouts of commit c69ee80.

Not checked
-----------

The handed GDS is the signed-off file itself. The Liberty views were read
back with the abstract, and their pins agree with it, but no tool compares
their figures with the layout. The typical corner has no sign-off of its
own. The budget SDCs give no input slew, so a top that drives a port more
weakly than ``sg13g2_buf_4`` must still be timed flat.

Die and pins
============

The die is 2,857.44 x 2,023.14 um (5.781 mm2), with its origin at the lower
left corner. Its pins sit on three edges, each in the region that the
floorplan gives it: the north pins over the spine, the west pins in the
39.90 um channel between ``u_ref0`` and ``u_ref2``, and the south pins under
the spine. The east edge has no signal pin. The positions below are those of
the final layout of commit c69ee80, as its pin order view gives them.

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
     - x = 1,113.12 to 1,800.48
     - Metal2 (395), Metal4 (103)
   * - West
     - ``vec_*`` (67), ``apb_*`` with ``apb_clk`` and ``apb_rst_n`` (83),
       ``irq``
     - 151
     - y = 992.04 to 1,031.52
     - Metal3 (76), Metal5 (75)
   * - South
     - ``scan_in[20:0]``, ``scan_out[20:0]``, ``scan_en``, ``test_mode``
     - 44
     - x = 1,033.44 to 1,823.52
     - Metal2 (26), Metal4 (18)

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
both ends.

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
without glitch power, in the sign-off runs of both levels on the layouts of
commit c69ee80 (``runs/signoff.csv``). Each level takes the workload run of
its own testbench, and the top counts each partition with the figure of the
partition's run.

.. list-table::
   :header-rows: 1

   * - Load
     - Power (mW)
     - Current on each net (mA)
   * - ``tnr_top``, its own cells and SRAMs
     - 69.0
     - 57.5
   * - ``tnr_ref``, each instance
     - 42.5
     - 35.5
   * - Die
     - 239.2
     - 199.3

Shared evenly, each of the 80 feed points of a net carries 2.5 mA, and each
edge 100 mA. Static IR drop is held to 1.5% in the partitions and 1.5% at the
top. The top's drop is measured from these feed points and each partition's
from its own supply pins, both with ideal supplies there. The sign-off runs
gave 0.103% (1.23 mV) in the partition and 0.241% (2.89 mV) at the top, both
on ``VDD``. The drop of your grid up to the feed points adds to these. Power
at the slow and fast corners, peak currents, the share of each feed point
and electromigration of the straps were not analyzed.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Pin
     - Place
     - Function
     - Requirement
   * - ``clk``
     - north, Metal4, x = 1,428.96 um
     - core clock
     - 137 MHz, 25 MHz in shift
   * - ``apb_clk``
     - west, Metal5, y = 1,031.52 um
     - APB clock
     - 50 MHz, 25 MHz in shift, no phase relation to ``clk``
   * - ``rst_n``
     - north, Metal2, x = 1,257.60 um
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
time. The flat clock report of the hand-off views build, on the layouts of
commit c69ee80, gives an insertion delay of 2.253 ns from the ``clk`` pin at
the slow corner, with 0.239 ns of skew over the 19,525 flip-flop and SRAM
clock pins. ``apb_clk`` has its own tree from the mouth of the west channel,
with an insertion delay of 0.831 ns. The clock latency view gives the
insertion delays at each corner. The top's tree is balanced against the
partitions' latency at placement. In the final layout the top's registers
came 9 ps ahead of the partitions' there (2.367 against 2.376 ns), so its
own tree got no delay buffer.

You can assert either reset at any time, without regard to the clocks, and
release them in either order. The clocks must run while a reset is low,
because each reset is cleared into the other domain through synchronizers.
The minimum lengths cover those synchronizers and the APB handshake, as
derived in *Jaconet-TNR specification* under "Resets". At the nominal
clocks both come to 160 ns.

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
     - write data follows its address, at the earliest in the next cycle
   * - Outstanding
     - up to 32 bursts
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

A block takes about 85 read bursts. With 32 outstanding, the requests cover
a read latency of about 32 x 256 / 85 = 96 cycles (0.70 us) at one pixel
per clock. The testbench ``tests/read_latency_tb.sv`` runs the workload with
the memory's read latency raised, and measures the cover. On the RTL of
Release 2.0 the workload gives 928 pixels per 1,000 cycles at 96 cycles of
read latency, 916 at 98 and 909 at 99, so the fabric's read latency must
stay at or below 98 cycles (0.72 us) to hold the 1080p60 rate of 915.
Earlier releases gave 105 cycles here, an estimate from the burst count
alone. The same testbench on the RTL of Release 1.1 gives 925 at 96 cycles,
919 at 97 and 913 at 98.

Frames in DRAM
==============

A frame is 10-bit 4:2:2 in five-byte pairs, as given in "Filter arithmetic"
in *Jaconet-TNR specification*. Lines start on 32-byte boundaries at the
stride in ``STRIDE``. The current and output frames must hold 16 x
``HEIGHT_BLOCKS`` lines, which is 1,088 lines of 4,800 bytes (5,222,400
bytes) at 1080p. Output blocks are written in full, padding lines included.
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
     - ``vec_tlast`` comes with a block other than the last of the geometry

``irq`` is a level in the ``clk`` domain. It is high while a bit is set in
both ``INT_STATUS`` and ``INT_ENABLE``, one cycle after the status. After an
error you can bring the block to a known state by setting ``STOP``, waiting
for ``IDLE`` and resetting ``rst_n``.

The APB slave follows APB3 with 12-bit byte addresses. Each transfer crosses
to ``clk`` and back through synchronizers, and ``apb_pready`` comes a few
``apb_clk`` periods after the access phase begins. An unlisted address, or a
transfer while either half of the bridge is in reset, completes with
``apb_pslverr`` and has no effect.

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
``apb_clk`` at 25 MHz. Every flip-flop of the die is on a chain. In the
final layouts of commit c69ee80 the 19,577 flip-flops lie on chains of 737
or 738 in the partitions, 1,921 or 1,922 in the top's ``clk`` chains and 88
in its ``apb_clk`` chain, so a full load takes 1,922 shift cycles. With
``test_mode`` high the reset pins reach the asynchronous clears directly.
Only the ``func`` and ``shift`` modes are timed. Capture with ``test_mode``
high and ``scan_en`` low has no timing view of its own, so run capture cycles
at the shift rate.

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
layout carries the kit's SRAM marker layer. They lie in these columns and
rows of the die, in um:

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
     - 2,129.65 to 2,832.48
     - as ``u_ref0``
   * - ``u_ref2``, four
     - 24.96 to 727.79
     - 23.94 to 160.91, 230.91 to 367.88, 643.90 to 780.87, 850.87 to
       987.84
   * - ``u_ref3``, four
     - 2,129.65 to 2,832.48
     - as ``u_ref2``
   * - ``u_fetch.u_current0``
     - 1,281.60 to 1,418.57
     - 1,141.98 to 1,844.81
   * - ``u_fetch.u_current1``
     - 1,438.56 to 1,575.53
     - 178.50 to 881.33

Some areas hold wires but no cells, so they have no active area, no poly and
no Metal1 but that of wires:

* the edge margins of 20.16 um between the partitions and the die edge;
* the two channels between the upper and lower partitions, y = 991.62 to
  1,031.52 um, of which the west one carries the 151 wires of the west pins
  on Metal1, Metal3 and Metal5;
* the gaps of 20.16 um between each partition and the spine, x = 1,033.44
  to 1,053.60 um and 1,803.84 to 1,824.00 um, which carry the vertical wires
  that the upper and lower partitions share;
* the halos of 10.08 um around every SRAM, and a further 10.08 um in front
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
input. In the final layouts the ECO stage found no violation. Its nearest
nets are ``net4724`` in the partition, at 179.58 on Metal4, and ``_00639_``
at the top, at 178.27 on Metal4, against a limit of 200.

The wires that your router adds at the block's pins end on these cells, from
the final layout of commit c69ee80 and the top's LEF abstract:

* Each input drives one port buffer or a hold delay cell. The largest gate
  area on an input is 1.45 um2 (``clk``, on ``sg13g2_buf_16``), and most
  inputs see the 0.18 um2 of ``sg13g2_buf_1``. 33 inputs also have a diode
  beside their buffer. ``apb_paddr[1:0]`` connect to nothing.
* Each output is driven by a buffer or a hold delay cell, with 0.63 to
  0.71 um2 of diffusion area. ``wr_awaddr[3:0]`` and ``wr_awlen[7:2]`` are
  driven by tie cells, with 0.30 um2.

The block's checks end at its pins, so judge the wires that you add against
these areas.

Known limitations
=================

Both levels pass the sign-off command on the layouts of commit 6a0bdad
(recorded at commit f49e0e8), and ``signoff/pending`` lists no open item.
These are the worst slacks of the two sign-off runs in ``func``:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at slow (ns)
     - Hold at fast (ns)
   * - ``tnr_ref``
     - 0.301
     - 0.059
   * - ``tnr_top``
     - 0.365
     - 0.059

The project's own checks passed on the same layouts: the scan shift through
all 21 chains, flat timing across both levels (setup 0.302 ns, hold
0.059 ns), the flat clock report and the four-state reset simulation. These
items remain open:

* The kit's density rules were not run on the block, and it carries no fill.
* The top's cells came to nearly twice their estimate, so the spine is
  750.24 um wide and the die 2,857.44 x 2,023.14 um, against a planned
  2,500 x 2,020 um.
* Zero-delay simulation cannot show a glitch on an asynchronous path. The
  crossing between the two reset domains rests on the structure that the
  sign-off command's crossing check reads.
* Flat timing uses the top's constraints for both levels.
* The partition's assertion that ties each ``pix_start`` to a result
  ``REF_LATENCY`` cycles later looks back across a reset, so a legal reset
  shorter than that latency, soon after a ``pix_start``, makes it fire in
  your simulation although the partition behaves as specified.
* The top's global route leaves 15 edges over the routing reserve, none
  short of tracks. Detailed routing and the ECO stage close with no router
  violation.

These also bound what the figures above tell you:

* The partitions' clock latency comes from their own layout at the slow
  corner. The top was balanced against it at placement and not again after
  routing. At the fast corner the top's registers and the partitions' arrive
  within 0.04 ns of each other's range (the top's clock record).
* The kit characterizes the SRAM's fast view at -55 C, while the cells' fast
  corner is at -40 C. The fast timing uses the two as the kit gives them.
* Capture in test mode has no timing view (see "Test mode and scan").
* Power comes from the typical corner without glitches, and IR drop from
  ideal supplies at the feed points (see "Power").
