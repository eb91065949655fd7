=======================
Jaconet-TNR integration
=======================

Jaconet-TNR is delivered as the hardened top level ``tnr_top``, 2,857.44 x
2,023.14 um, which holds four placements of the hardened reference partition
``tnr_ref``. You place it as one block with its AXI masters on the north
edge, the vector stream, APB and interrupt on the west edge, and scan on the
south edge. Ports and registers are specified in *Jaconet-TNR interface*, and
the design, its floorplan and its targets in *Jaconet-TNR specification*.

Hand-off views
==============

Build the views from a clean checkout with the Makefile. None of them is
committed.

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - Corners or modes
     - Contents
   * - GDS
     - ``tnr_top``, ``tnr_ref``
     -
     - layout, the top with its four partitions and 18 SRAMs merged
   * - LEF
     - ``tnr_top``, ``tnr_ref``
     -
     - outline, pins, routing blockages and supply pins
   * - Liberty
     - ``tnr_top``, ``tnr_ref``
     - slow 1.08 V 125 C, typical 1.20 V 25 C, fast 1.32 V -40 C
     - timing views from the routed layout
   * - Netlist
     - ``tnr_top``, ``tnr_ref``
     -
     - Verilog of the routed layout, with scan
   * - SPEF
     - ``tnr_top``, ``tnr_ref``
     - one for each corner
     - extracted parasitics
   * - SDC
     - ``tnr_top``, ``tnr_ref``
     - ``func`` and ``shift``
     - clocks, port budgets and case analysis of each mode
   * - Pin order
     - ``tnr_top``, ``tnr_ref``
     -
     - pins of each edge in order
   * - Clock latency
     - ``u_ref0`` to ``u_ref3`` and the top's own sinks
     - slow and fast
     - insertion delay from the ``clk`` pin

The kit characterizes the SRAM's fast view at -55 C, while the cells' fast
corner is at -40 C. The fast views use the two as the kit gives them.

Port timing assumes a driver of the strength of ``sg13g2_buf_4`` on each
input and a load of 10 fF on each output. Port delays count from the edge at
the pin of the port's clock. Your side has 3.6 ns of the ``clk`` period on the
AXI ports and ``irq``, 2.9 ns on the vector stream and 9 ns of the
``apb_clk`` period on APB, in each direction. The insertion delay of the
block's port registers lies inside the block's share, and the clock latency
view gives it so that you can balance your clock tree against it.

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
