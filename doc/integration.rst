=======================
Jaconet-TNR integration
=======================

Jaconet-TNR is delivered as the hardened top level ``tnr_top``, 2,857.44 x
2,023.14 um, which holds four placements of the hardened reference partition
``tnr_ref``. You place it as one block with its AXI masters on the north
edge, the vector stream, APB and interrupt on the west edge, and scan on the
south edge. Ports and registers are specified in *Jaconet-TNR interface*, and
the design, its floorplan and its targets in *Jaconet-TNR specification*.

Hand-off views and budgets
==========================

Each level is handed over as the views below, all taken from its final
layout. ``make handoff`` builds both levels from a clean checkout and writes
the views into ``build/handoff/tnr_ref`` and ``build/handoff/tnr_top``
(``make views LEVEL=...`` builds one level). The pin order, the clock
latency and the SDC files are small and also stand committed in ``views/``,
where sign-off compares them with the ones just built. The sizes are those of
``make handoff`` on the layouts of commit 9e18886.

.. list-table::
   :header-rows: 1

   * - View
     - Files of each level
     - ``tnr_ref``
     - ``tnr_top``
   * - GDS, the signed-off layout (the top with its four partitions and 18
       SRAMs merged)
     - ``LEVEL.gds``
     - 20.4 MB
     - 72.6 MB
   * - LEF abstract: outline, pins with their gate and diffusion antenna
       areas, supply pins, obstructions on every layer the level uses
     - ``LEVEL.lef``
     - 0.21 MB
     - 0.44 MB
   * - Liberty at slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
       (1.32 V, -40 C), each written in a session of its own from the
       parasitics of its corner
     - ``LEVEL_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - 1.4 MB each
     - 2.3 MB each
   * - Netlist without and with supply pins
     - ``LEVEL.v``, ``LEVEL_supply.v``
     - 2.9 MB, 3.8 MB
     - 7.1 MB, 9.4 MB
   * - SPEF of each corner
     - ``LEVEL_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - 24.7 MB each
     - 60.2 MB each
   * - SDC of each mode and corner
     - ``LEVEL_func_slow.sdc`` to ``LEVEL_shift_fast.sdc``
     - 2.7 KB each
     - 17 KB each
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
     - 2.9 KB each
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
time. The top's ``clk`` arrival is 2.338 ns late at the slow corner and
0.857 ns early at the fast one, so its AXI inputs read 3.6 + 2.338 = 5.938 ns
as their slow ``-max`` delay. Output checks lose the reconvergence credit of
the shared clock path, a few ps, on the safe side.

In ``func`` the scan and test inputs are held by case analysis, as in
sign-off. Every file was read alone in OpenSTA, with an empty environment in
an empty folder, against the level's netlist and parasitics of its corner:
it names no file, sources no script, reads no variable and leaves no
endpoint unconstrained. Its worst slack there equals the flow's own final
timing of the level, 0.539 ns of setup at the slow corner and 0.028 ns of
hold at the fast one for the partition, 0.203 and 0.067 ns for the top.

Partition budgets
-----------------

One budget set serves all four placements of ``tnr_ref``. Its delays count
from the mean clock arrival at the partition's flip-flops, as the
``[[timing.port]]`` entries of its sign-off configuration give them: 3.0 ns
on every port and 1.2 ns on ``pix_run`` in ``func``, 14 ns in ``shift``, and
0 ns as the least delay. The budget SDCs take these figures and raise each
one that some placement exceeds.

The flat timing of both final layouts gives, for each port of each instance,
the delay that the top's side of its paths takes. An input's delay is its
arrival at the first cells inside the instance, less the instance's mean
clock arrival. An output's delay is what is left of the period after the
time that the top requires at the partition's driver. Setup delays come from
the slow corner and hold delays from the fast one. The early and late spread
that the top's clock path adds before the instance's clock pin is charged to
the top, since the partition's own check does not see it. Each raised budget
is the worst delay over the four placements, rounded up to 0.05 ns. The
partition's own final layout must then still meet it, and it does with the
slack left below.

.. list-table::
   :header-rows: 1

   * - Ports, ``func``
     - Configured (ns)
     - Worst placement (ns)
     - Budget (ns)
     - Partition slack left (ns)
   * - ``fill_*`` inputs
     - 3.0
     - 4.081 (``u_ref2/fill_data[96]``)
     - 4.1
     - 1.920
   * - ``pix_run``
     - 1.2
     - 2.365 (``u_ref3``)
     - 2.4
     - 1.558
   * - ``pix_*`` inputs
     - 3.0
     - 3.586 (``u_ref1/pix_y[5]``)
     - 3.6
     - 2.378
   * - ``scan_en``, ``scan_in``
     - 3.0
     - 4.183 (``u_ref1/scan_in[0]``)
     - 4.2
     - 2.050
   * - ``stat_slot_full``
     - 3.0
     - 3.270 (``u_ref2``)
     - 3.3
     - 2.856
   * - ``cfg_*`` inputs
     - 3.0
     - 2.884
     - 3.0
     - 3.116
   * - ``res_*`` outputs
     - 3.0
     - 0.554
     - 3.0
     - 2.993

Every other budget holds as configured, and in ``shift`` all of them do
(``scan_in`` takes 13.993 ns of its 14 ns in ``u_ref1``). The least delays
are all positive, so no hold budget changes. ``test_mode`` is a constant in
both modes and is not timed in the die.

The five raised budgets are wider than those that the partition signs off
with today, because the top's paths to the partitions are slower than the
budgets' own derivation in the constraints assumed. On ``u_ref3/pix_run``,
for example, the top's register takes 0.76 ns from clock to output and its
three repeaters 1.39 ns, against 0.29 and 0.38 ns there. The flat timing
closes on them all: the worst flat setup path through ``u_ref3/pix_run`` has
1.481 ns of slack, 0.08 ns less than the budget estimate, since the last
repeater's slow slew at the partition pin is not part of an arrival budget.
To sign the partition off against the budgets that hold, raise its
``[[timing.port]]`` entries and its port constraints to the figures above.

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
     - 2.186
     - 0.887
     - 2.141
   * - ``u_ref1``, ``u_ref3``
     - 2,951 each
     - 2.179, 2.180
     - 0.885
     - 2.134, 2.135
   * - top's own
     - 7,685
     - 2.226
     - 0.902
     - 2.157

``apb_clk`` reaches 88 flip-flops of the top at 0.843 ns (slow) and 0.331 ns
(fast). ``tnr_ref_clock.csv`` gives the partition's own latency behind its
``clk`` pin, 1.182 ns at the slow corner, which the top's tree balances
against.

Not checked
-----------

The handed GDS is the signed-off file itself. The Liberty views were read
back with the abstract, and their pins agree with it, but no tool compares
their figures with the layout. The typical corner has no sign-off of its
own. The budget SDCs give no input slew, so a top that drives a port more
weakly than ``sg13g2_buf_4`` must still be timed flat.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Pin
     - Edge
     - Function
     - Requirement
   * - ``clk``
     - north
     - core clock
     - 137 MHz, 25 MHz in shift
   * - ``apb_clk``
     - west
     - APB clock
     - 50 MHz, 25 MHz in shift, no phase relation to ``clk``
   * - ``rst_n``
     - north
     - core reset, active low
     - low for at least 8 periods of ``apb_clk`` and 8 of ``clk``
   * - ``apb_rst_n``
     - west
     - APB reset, active low
     - low for at least 8 periods of ``apb_clk``

You can assert either reset at any time, without regard to the clocks, and
release them in either order. The clocks must run while a reset is low,
because each reset is cleared into the other domain through synchronizers.
Tie ``test_mode`` and ``scan_en`` low in normal operation.

``rst_n`` is also the reset of the AXI interfaces. Reset the interconnect
ports on ``rd_*`` and ``wr_*`` with the same signal, for at least the same
time, so that no beat of a burst from before the reset arrives after it. To
reset the block alone, set ``CTRL.STOP``, wait for ``STATUS.IDLE`` and then
assert ``rst_n``.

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
a read latency of about 96 cycles (0.70 us) at one pixel per clock and 105
cycles at the 1080p60 rate. These are estimates from the burst count. Beyond
105 cycles the throughput falls below the 1080p60 rate.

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

Scan
====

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
``apb_clk`` at 25 MHz. The scan ports are on the south edge and have 12 ns of
input and output delay in shift. Only the ``func`` and ``shift`` modes are
timed. Capture with ``test_mode`` high and ``scan_en`` low has no timing view
of its own. Run capture cycles at the shift rate.

Power
=====

The block has one supply, ``VDD``, and one ground, ``VSS``. The top's grid is
TopMetal1 over the spine and TopMetal2 over the whole die. Feed the TopMetal2
straps where they end at the west and east die edges. Inside the block,
static IR drop is held to 1.5% in the partitions and 1.5% at the top, 3% in
all from those feed points, and the drop of your grid up to them adds to it.

Sign-off status
===============

Sign-off is in progress at both levels. Until one full rebuild signs off,
treat the views and their figures as preliminary.
