=========================
Jaconet-TNR specification
=========================

Jaconet-TNR is the temporal noise reducer of a 1080p60 endoscopy camera
processor, built in IHP SG13G2 for a core clock of 150 MHz, which the same
layout also serves at 137 MHz. It filters each
16x16 block of the current frame against four motion-aligned past frames and
takes one pixel per clock in steady state. What is seen at the ports and
registers is specified in *Jaconet-TNR interface*, which wins wherever this
document differs from it.

Function
========

Frames are 10-bit 4:2:2 YCbCr in DRAM. For each block the motion estimator
sends four half-pel vectors, one for each past frame. The block fetches the
current block and four 17x17 reference blocks over a 256-bit AXI4 read master
and writes the filtered block over a 128-bit AXI4 write master.

Each past frame is served by one reference partition. The partition
interpolates its reference block at half pel, takes the absolute luma
difference to the current pixel and sums the clipped differences over a 5x3
window (five columns by three rows). The sum is scaled by the reciprocal noise level and mapped through a
32-segment weight curve to a weight w, and the partition returns w, w x Y and
w x C. The top adds the four results to the current pixel's own term and
normalizes by the reciprocal of the summed weights. Every output bit is
defined under "Filter arithmetic" at the end of this document.

Levels and instances
====================

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Contents
   * - ``tnr_top``
     - one
     - AXI masters, vector stream, APB bridge and registers, fetch,
       current-block buffer (2 SRAMs), sum, normalization and packer
   * - ``tnr_ref``
     - ``u_ref0`` to ``u_ref3``
     - reference slots (4 SRAMs), interpolation, residual window, weight
       curve and weighting

Instance ``u_refK`` serves past frame t-1-K. The partition is hardened once
and placed four times, and one set of port budgets must hold in all four
placements. The sizes of both levels are given under "Size". The square
outline lays out the same two modules as the levels ``tnr_ref_square`` and
``tnr_top_square`` ("Square outline", under "Floorplan").

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period in ``func``
     - Period in ``shift``
     - Clocks
   * - ``clk``
     - north edge
     - 6.667 ns (150 MHz), or 7.299 ns (137 MHz)
     - 40 ns
     - core, both AXI masters, vector stream, partitions
   * - ``apb_clk``
     - west edge
     - 20 ns (50 MHz)
     - 40 ns
     - APB half of the register bridge, asynchronous to ``clk``

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Use
   * - ``func``
     - 0
     - 0
     - normal operation
   * - ``shift``
     - 1
     - 1
     - scan shift at 25 MHz

Data formats
============

.. list-table::
   :header-rows: 1

   * - Item
     - Format
   * - Pixel pair in DRAM
     - five bytes, the 40-bit little-endian word ``{Y1, Cr, Y0, Cb}``
   * - Block row in DRAM
     - eight pairs (40 bytes) starting on a byte
   * - Line in DRAM
     - starts on a 32-byte boundary, line stride from ``STRIDE``
   * - Vector
     - ``{vy[7:0], vx[7:0]}``, signed, in half pels
   * - Vector beat
     - ``{v3, v2, v1, v0}``, one beat a block
   * - Partition SRAM word
     - ``{2'b0, Cr, Cb, Y}``, one reference pixel
   * - Current-block SRAM word
     - ``{12'b0, C, Y}``, with C = Cb at even x and Cr at odd x
   * - Partition result
     - ``res_w`` (8 bits), ``res_y`` and ``res_c`` (18 bits each)

A 1920 x 1080 picture is processed as 120 x 68 blocks, 8,160 a frame. The
last eight of the 1,088 lines processed are padding, which software allocates
in the current and output frames. Reference coordinates are clamped to the
picture row by row and column by column. A reference block that reaches
past an edge repeats the edge row or column, and a zero vector stays zero.

Reference row i is fetched as nine pairs (45 bytes) from pair
clamp(x0 // 2, 0, W/2 - 9) of line clamp(y0 + i, 0, H - 1), with x0 and y0
as defined under "Filter arithmetic". The nine pairs hold its 17 columns
and the chroma that their interpolation needs at either column parity.
Reference pixels carry both chroma components so that chroma is
interpolated with the same 2x2 weights as luma.

Pipeline
========

1. The vector FIFO (four entries) takes one beat per block. The fetch unit
   turns each beat into 68 reference rows and 16 current rows, one INCR burst
   per row on a single ID, in the order given under "Fetch order" below.
2. Read beats are registered at the north edge, piped down the spine and
   broadcast on ``fill_data`` to the four partitions and to the current-block
   writer. The destination's ``fill_valid`` marks each beat.
3. A partition writes a reference row into its slot through port A of its
   four SRAMs, two pixels a cycle. The top writes a current row into the idle
   half of its ping-pong buffer through both ports of that SRAM, also two
   pixels a cycle.
4. When the slot of block n is full in all four partitions and its current
   block is complete, the top pulses ``pix_start`` with ``pix_slot`` to all
   four partitions in one cycle, four cycles before it reads pixel 0 from the
   active half on port B. Pixel i is read in cycle i, registered and broadcast
   on ``pix_y``. Its Y and C go down a delay line to the sum, and the half is
   released at its last read.
5. Each partition reads the 2x2 neighborhood on port B into registers beside
   the SRAM pins, interpolates Y, Cb and Cr, and takes the absolute luma
   difference against ``pix_y``. The differences are clipped and summed over
   the window, scaled by the noise level and mapped through the curve to w.
   Interpolated Y and C wait in a delay line while the window completes. The
   products w x Y and w x C leave on ``res_*`` from boundary registers.
6. The top registers the four results and adds them to the own term
   (``OWN_WEIGHT`` times the current pixel) in one cycle. It then forms the
   denominator, its reciprocal and the normalized Y and C. The packer writes
   each 40-byte block row as three 128-bit beats with byte strobes at both
   ends, and splits a burst that would cross a 4 KB boundary as the fetch
   does.

Latency
-------

Cycle 0 is the read of pixel i from the top's current buffer. The table is
for the 3x3 window.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Level
     - Stage
   * - -4
     - top
     - ``pix_start`` leaves its register
   * - -3
     - partition
     - input register
   * - -2
     - partition
     - SRAM address register, beside the pins
   * - -1
     - partition
     - SRAM read register (2x2 neighborhood)
   * - 0
     - both
     - top SRAM read, partition interpolation register
   * - 1
     - top
     - read register
   * - 2
     - top
     - broadcast register (``pix_y``)
   * - 3
     - partition
     - input register
   * - 4
     - partition
     - absolute difference
   * - 21
     - partition
     - window complete (4 + 17 cycles of look-ahead)
   * - 22 to 23
     - partition
     - clip and window sum
   * - 24
     - partition
     - noise scaling
   * - 25 to 26
     - partition
     - curve look-up and interpolation
   * - 27
     - partition
     - w x Y and w x C
   * - 28
     - partition
     - output register
   * - 29
     - top
     - input register
   * - 30
     - top
     - four-way sum with the own term

Cycle -4 of this table is cycle 0 of "Pixel timing" in *Jaconet-TNR
interface*. The pixel's luma is therefore at the partition inputs in its cycle
6, and the partition's result in its cycle ``REF_LATENCY`` = 32. The sum at
cycle 30 is two cycles inside the limit of 32 cycles from the buffer read. An
assertion in the RTL measures that distance and fails above 32.

Window size
-----------

The window needs the difference of the pixel one row and one column ahead,
so its look-ahead is 16 x (``WINDOW_HEIGHT`` - 1) / 2 + (``WINDOW_WIDTH`` -
1) / 2 cycles. Every later stage moves with it.

.. list-table::
   :header-rows: 1

   * - Window
     - Look-ahead
     - Window complete
     - Sum
     - ``REF_LATENCY``
   * - 3x1
     - 1
     - 5
     - 14
     - 16
   * - 5x1
     - 2
     - 6
     - 15
     - 17
   * - 3x3
     - 17
     - 21
     - 30
     - 32
   * - 5x3
     - 18
     - 22
     - 31
     - 33

The design uses the 5x3 window, which leaves one cycle of margin to the
limit. Trial synthesis of the partition gave 10,854 cells at 3x1, 11,677 at
3x3 and 11,906 at 5x3, all below the planned 16,000, so the widest window
comes nearest the estimate. The frozen RTL gives a little more at 5x3 (see
"Size"). The latency table above is written for 3x3; at 5x3 every stage
from the window on moves one cycle later.
The top's own-term delay line follows the same parameters. Throughput does
not depend on the window.

Flow control
============

The partitions and the top's filter pipeline advance on one enable,
``pix_run``. The top drives it from one register to all four partitions,
which use it without a boundary register, and all pipeline registers hold in
the same cycle. While it is low the partitions' SRAM read ports are disabled.
A stalled cycle counts in no latency figure.

``pix_run`` falls only when the output FIFO could overflow. Write
back-pressure then stalls the whole pipeline in lockstep and no result is
lost. The FIFO holds four 128-bit beats, and ``pix_run`` falls while fewer
than two entries would stay free. Those two entries take the beats that are
already on their way when the registered ``pix_run`` acts.

The fill side does not use ``pix_run``. Reference and current prefetch go on
during a stall until the free slots and the free half are full.

Fetch order
===========

The RTL requests read bursts by these rules:

1. Blocks are fetched in the order of their vector beats. Block n uses
   partition slot n mod 3 and current half n mod 2.
2. The 68 reference rows of block n are requested as soon as its slot is
   free, that is once block n-3 has had its last pixel read. They are
   interleaved across the partitions: row i for partitions 0, 1, 2 and 3,
   then row i+1.
3. The 16 current rows of block n are requested only once its half is free,
   when block n-2 has had its last pixel read.
4. While rows of both kinds wait, one current row follows every three
   reference rows. The count of reference rows since the last current row
   stops at three and restarts at a frame start, so a current row that
   starts waiting after three or more reference rows goes next.
5. A row that would cross a 4 KB boundary is split into two bursts, each with
   a tag entry, which are requested back to back with no other burst
   between them.
6. At most 44 bursts are outstanding. Data returns in request order, and a
   tag FIFO gives the destination of each burst.
7. Each partition has two row buffers for reference rows (nine pairs a
   row), and the current-block writer has one for current rows (eight pairs
   a row). Each returns a credit per row. The writer returns its credit
   while the fourth of its eight pairs drains, since the next row's first
   beat reaches the buffer at least three cycles later and writes only the
   pairs that have drained by then. Outside reset and the first cycle after
   it, ``rd_rready`` is low only while the beat in the top's input register
   starts a row whose destination has no free row buffer.

In-order return cannot deadlock, because a row is requested only when its slot
or half is free and its row buffer can always drain. Reference prefetch runs
ahead while current rows wait for a half, and a waiting current row does not
hold reference data behind it.

Bandwidth
=========

At one pixel per clock a block takes 256 cycles. 1080p60 needs 8,160 blocks
60 times a second, which at 137 MHz is 279 cycles a block (279.8, rounded
down) or 915 pixels per 1,000 cycles. A 1920x1200 sensor at 60 frames a
second needs 120 x 75 blocks, 138.24 Mpixel/s, which at 150 MHz is 922
pixels per 1,000 cycles.

The fabric's read latency is a time, at most 0.72 us: 98 cycles at 137 MHz
and 108 cycles at 150 MHz. The fetch keeps enough read bursts outstanding to
cover 108 cycles at the 150 MHz rate.

A current row of 40 bytes starts at byte 0, 8, 16 or 24 of a beat and always
takes two beats. A reference row of 45 bytes
starts at byte 5q of its line. Because 5 and 32 have no common factor, all 32
offsets within a beat occur. A row that starts in bytes 0 to 19 takes two
beats and one that starts in bytes 20 to 31 takes three, 2.375 beats on
average. The payload counts 20 bits a pixel over 256 current and 4 x 289
reference pixels.

.. list-table::
   :header-rows: 1

   * - Traffic
     - Beats a block
     - Share at 256 cycles a block
     - Share at 279 cycles a block
   * - Current block (16 rows of 2 beats)
     - 32
     - 12.5%
     - 11%
   * - Four reference blocks, average (68 x 2.375)
     - 161.5
     - 63%
     - 58%
   * - Four reference blocks, worst (68 x 3)
     - 204
     - 80%
     - 73%
   * - Read port, average
     - 193.5
     - 76%
     - 69%
   * - Read port, worst
     - 236
     - 92%
     - 85%
   * - Read payload alone
     - 110
     - 43%
     - 39%
   * - Write port (16 rows of 3 beats)
     - 48
     - 19%
     - 17%

The payload alone is 43% of the port, which is the read-port share of about
40% planned for the design. Because 32-byte beats carry 45-byte rows, the
beats take 76% of the port on average, and that occupancy is what the memory
fabric must serve. Bursts
split at 4 KB add bursts but no beats, since 4 KB is a whole number of beats.

The writers set a second limit. A current row lands in two beats but takes 8
cycles to write at two pixels a cycle. The 16 current rows of a block,
requested together, would hold the in-order read data for about 128 cycles,
half of the block time, while reference rows waited behind them. With one
current row after every three reference rows, current rows come at least
3 x 2 + 2 = 8 beats apart, which the writer keeps up with. A reference row
takes 9 cycles to write into its partition, and a partition gets one
reference row in four, at least 8 beats apart and at least 10 while current
rows are interleaved. In a stretch of reference rows alone that all take two
beats, the partitions' writes set the pace at 8 beats in 9 cycles, which
happens only where the port's load is lightest.

Memories
========

All 18 SRAMs are ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (702.83 x 136.97 um, all
pins on one long edge, blocking Metal1 to Metal4) behind the wrapper
``sram_2p_256x32``. The wrapper ties the BIST inputs off, holds the DLY pins
high and writes whole words.

.. list-table::
   :header-rows: 1

   * - SRAMs
     - Level
     - Use
     - Port A
     - Port B
   * - 4 in each partition, 16 in all
     - ``tnr_ref``
     - reference slots, one bank each
     - fill writes
     - 2x2 neighborhood reads
   * - 2
     - ``tnr_top``
     - current-block ping-pong, one block each
     - fill writes to the idle half
     - fill writes to the idle half, pixel reads from the active half

A partition bank is selected by ``{row[0], col[0]}`` of the reference pixel.
A 2x2 neighborhood then takes one word from each bank in one cycle. Each
bank holds three slots of 81 words.

Only the banks that the block's phase weighs are read: one bank when both
``fx`` and ``fy`` are 0, the two of a row or a column when one of them is 1,
and all four when both are. Each bank's ``B_MEN`` is a need register beside
its address register, ANDed with ``pix_run``. A bank that is not read keeps
its read register through a clock gate, and the interpolation never selects
it. The pipeline depth is unchanged.

.. list-table::
   :header-rows: 1

   * - Bank ``{row[0], col[0]}``
     - Rows x columns of a 17x17 block
     - Words a slot
   * - 0
     - 9 x 9
     - 81
   * - 1
     - 9 x 8
     - 72
   * - 2
     - 8 x 9
     - 72
   * - 3
     - 8 x 8
     - 64

Three slots of 81 words take 243 of the 256 words. Port A writes a slot that
port B is not reading, and a current half is refilled only after its last
read. No word is addressed on both ports in one cycle.

Clock-to-output is 5.25 to 5.39 ns at the slow corner by load and slew, and
5.66 ns with the 5% late derate. After 0.22 ns of setup uncertainty, the
register's setup and the derate on the clock path, about 0.5 ns of the
6.667 ns period is left for wire and skew, so each read data bit goes
straight into a register beside the pins. The two halves of the top's
current-block buffer lie about 1 mm apart, and each has a read register of
its own; the half is chosen after the registers. ``B_MEN`` of a partition
bank is checked on its falling edge, with 0.5 to 1 ns of setup. Address and data hold
is up to 1.03 ns at the slow corner. To keep the hold buffers at the SRAM
inputs few, the SRAM clock pins may be clocked up to 0.3 ns ahead of the
flops that drive them.

Frame handling
==============

The working set of registers (geometry, stride, base addresses, noise scale,
clip level, own weight and curve) is copied when a frame starts. You can
write the next frame's values while a frame runs. A frame starts once
``CTRL.ARM`` has been written, no frame is active and ``STOP`` is 0. The
curve, clip level and noise scale are then sent to the partitions over
``cfg_*`` before ``vec_tready`` rises.

``vec_tready`` falls after the beat with ``vec_tlast`` and stays low until the
next frame starts. No block of the next frame enters while this one drains. The
frame ends when the write response of the last burst of its last block arrives.
``FRAME_DONE`` then sets and raises ``irq`` if enabled.

``FRAME_STARTED`` in the register ``FRAME_START`` (0x104) sets at the edge
that copies the working set, and raises ``irq`` while ``START_ENABLE`` is
set, so that software learns without polling ``STATUS.ARMED`` that it may
write the next frame's values. Release 2.2 added the register as a metal-only
change, and from Release 3.0 it is part of the main line.

To reset the block through ``rst_n`` while its interconnect keeps running, set
``STOP``, wait for ``STATUS.IDLE`` and then reset. The full sequence is given
in "Frame registers and frame control" in *Jaconet-TNR interface*.

Resets
======

Both resets are active low and asserted asynchronously in their domain.
Each is released through a two-stage synchronizer, and each partition has its
own. In test mode the synchronizers pass the reset pin through to avoid
disturbing shift. Effects and lengths are specified in "Resets" in *Jaconet-TNR
interface*.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Resets
     - Leaves running
   * - ``rst_n``
     - 8 periods of ``apb_clk`` and 8 of ``clk`` (160 ns at the nominal
       clocks)
     - all ``clk`` registers, including both AXI masters, the partitions and
       the ``clk`` half of the APB bridge, and the ``apb_clk`` half through a
       synchronous clear
     - SRAM contents, which are written again before they are read
   * - ``apb_rst_n``
     - 8 periods of ``apb_clk``
     - the ``apb_clk`` half of the bridge, and the ``clk`` half through a
       synchronous clear
     - registers, the running frame and both AXI masters

Each reset reaches the other half of the bridge through a two-stage
synchronizer and the register that clears it. That half is cleared within
three edges of its own clock and held through the second or third edge after
the release, which keeps an asynchronous edge out of its domain. The toggle
synchronizers have three stages, one more than that reset path, and a toggle
that the reset changes cannot reach the other half before its clear does.

The lengths give these margins:

* Reaching the other half takes three edges, and a further period covers an
  assertion that just misses an edge. Three more edges with the clear held
  flush the three-stage toggle synchronizers. That is seven periods of the
  other half's clock, and both resets last at least eight periods of
  ``apb_clk``, the slower clock.
* The ``clk`` side needs only the two edges of its release synchronizers, and
  8 ``clk`` periods exceed them.
* ``rst_n`` is also the reset of the interconnect ports on ``rd_*`` and
  ``wr_*``, for the same minimum time, so no beat of a burst from before the
  reset arrives after it.

Test
====

The design has full scan. Scan flip-flops are swapped in after the
floorplan, and the chains are stitched by location after global placement.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - ``scan_in`` and ``scan_out`` bits
   * - four in each partition, declared in its RTL
     - ``clk``
     - 4K+3 to 4K for ``u_refK``
   * - four in the top
     - ``clk``
     - 19 to 16
   * - one in the top
     - ``apb_clk``
     - 20

Clock gates are ``sg13g2_slgcp_1`` behind the wrapper ``clock_gate``, with
their test enable on ``scan_en``, which keeps gated registers shifting. Scan
ports are on the south edge with a budget of 12 ns of the 40 ns shift period.

Every register group of the top of 8 bits or more that loads in only a
small share of the cycles sits behind its own clock gate, whose enable is
the group's load condition. From Release 3.0 these groups, which loaded on
an enable before, are gated too:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Gate enable
     - Loads
   * - ``top_frame``
     - ``cfg_addr``, ``cfg_data``
     - ``sending``
     - 35 cycles a frame
   * - ``filter_pack``
     - ``base_step``, ``base_address``
     - ``context_load`` or ``base_step`` not 0
     - 12 cycles a block
   * - ``filter_pack``
     - ``next_row``, ``row_offset``, ``row_split``
     - first pixel of a row
     - 16 cycles a block
   * - ``filter_write``
     - ``aw_address``, ``aw_length``, ``aw_final``
     - a new write burst
     - about 16 cycles a block
   * - ``filter_write``
     - ``second_page``, ``second_length``, ``second_final``
     - ``row_pop``
     - 16 cycles a block
   * - ``fetch_read_master``
     - ``rd_araddr``, ``rd_arlen``, ``second_part``
     - ``request_load``
     - one read burst, about 85 cycles a block
   * - ``fetch_read_data``
     - each of the 12 reference descriptors
     - a descriptor write to that slot and partition
     - 17 cycles in three blocks
   * - ``filter_start``
     - block descriptor, ``context_x``, ``context_y``
     - ``start_now``
     - one cycle a block
   * - ``fetch_block_counter`` (three instances)
     - ``block_x``, ``block_y``
     - ``clear`` or ``advance``
     - one cycle a block
   * - ``filter_own``
     - ``held_word``
     - first cycle of a stall
     - once a stall
   * - ``apb_regs``
     - ``held_address``, ``held_write``, ``held_write_data``
     - ``request_start``
     - once an APB transfer
   * - ``apb_regs``
     - ``apb_prdata``
     - completion of a read
     - once an APB read

The shares are counted from the RTL for a block of 256 cycles at one pixel
a clock, not measured. Groups that load in every running cycle (the pixel
pipeline, the delay lines, the start gap counter and the current buffer's
read address) keep their enable.

Size
====

Synthesis of the Release 2.0 RTL at the 5x3 window gives the sizes below.
The synthesized figures count standard cells in the flat netlists that the
layout takes, without SRAMs and before scan, clock trees and repair. The
placed figures are counted in the final DEF of each level, with scan
flip-flops, clock buffers, port and hold buffers and antenna diodes but
without fill, and the placed area is their standard-cell area. The
partition's figures come from its sign-off run on its Release 1.0 layout
(commit c69ee80), which Release 2.0 keeps unchanged. The top's come from the
sign-off run of the Release 2.0 top on its layout of commit 57977a6
(``synth_cells``, ``registers``, ``placed_cells`` and ``cell_area_um2``).
Registers are the same in both, since scan insertion swaps each flip-flop
for a scan flip-flop.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Synthesized cells
     - Registers
     - Placed cells
     - Placed area (um2)
   * - ``tnr_ref``, each
     - 16,000
     - 12,131
     - 2,951
     - 16,335
     - 317,008
   * - ``tnr_top``, its own
     - 14,000
     - 21,173
     - 5,668
     - 29,271
     - 602,591
   * - Unique, one partition and the top
     - 30,000
     - 33,304
     - 8,619
     - 45,606
     - 919,599
   * - Die, four partitions and the top
     - 78,000
     - 69,697
     - 17,472
     - 94,611
     - 1,870,625

The partition comes out a quarter under its estimate and the top about half
again over it. At synthesis the die is 11% under the planned total, and the
placed die is about a fifth over it. Release 1.0 placed 36,166 cells in
777,035 um2 at the top, and Release 2.0 places 22% less area, under the goal
of 625,000 um2. Counted by instance name in the top's final DEF, the cells
that layout adds are mostly buffers of timing repair (about 4,000), followed
by 1,568 antenna diodes, the clock tree (1,160 cells), port buffers (671),
hold buffers (636) and the reset tree (192). The spine is sized for the
top's placed cells, as derived under "Utilization".

Cells by unit
-------------

To see where the cells go, each level is synthesized a second time with
every module kept (``make unit-cells``). Logic is still optimized across the
module borders, and each cell is then given back to the module that it came
from. The tables below are generated by that target and are not edited by
hand. Clock gates, synchronizers and SRAM wrappers count in the unit that
instantiates them, and ``ref_row_pixels``, which holds no register, is
merged into ``ref_fill``. The kept borders cost buffers, so the sums of the
units come out about 2% above the flat synthesis. Registers and area are
those of the kept run, and area is standard-cell area in um2.

.. include:: unit_cells.rst

In the partition, ``ref_fill`` is the largest unit. It rotates each 256-bit
beat to bring the row's first byte to lane 0, selects the bytes of the row,
and drains its row buffers into the four banks two columns a cycle.
``ref_weight`` comes next, with the noise scaling, the look-up among the 33
curve points and the interpolation in a segment.

The top's cells divide into three groups. The filter side (``top_filter``
and the ``filter_*`` units, 10,780 cells) takes half:

* ``filter_normalize`` looks up the reciprocal of the normalized 11-bit
  denominator in a table of 1,024 constants and multiplies the shifted sums
  by it, in two stages.
* ``filter_write`` holds the output FIFO of four 128-bit beats, the row
  FIFO and the write master with its 4 KB split. ``filter_pack`` places each
  five-byte pair into a one-beat buffer at any byte offset and forms the row
  addresses with their own stride multiplier.
* ``filter_own`` broadcasts each pixel, carries its Y and C down the delay
  line and multiplies them by the own weight. ``filter_sum`` adds the four
  partition results and the own term in one cycle.

The fetch side (``top_fetch`` and the ``fetch_*`` units, 7,368 cells) holds
the wide data paths:

* ``fetch_read_data`` keeps the 256-bit read data in two registers, the
  input register at the north edge and one broadcast register, 512 of its
  732 registers.
* ``fetch_current_writer`` keeps one current row of 320 bits, which drains
  into the current buffer before the next current row lands.
* ``fetch_address`` clamps each row to the picture, multiplies the row by
  the stride and adds the base and the 4 KB split, in three stages.
* The two ``fetch_fifo`` instances are the tag FIFO of 44 bursts in the read
  master and a four-entry FIFO of block positions. Each entry has its own
  clock gate.

Frame control and the registers (``top_frame`` and the ``apb_*`` units,
3,366 cells) hold the 47 clock-gated registers of the register file, among
them the 33 curve points, and the working set that ``top_frame`` copies at
each frame start. The plan counted about 3,600 flip-flops for the top, and
the design has about 5,700. The largest remaining groups are the output and
row FIFOs, the own-term delay line and the working set, each of which the
area plan below keeps for a reason of its own.

Area plan
---------

Release 2.0 takes area out of the top alone, so that the spine and the die
can narrow. Its baseline is the Release 1.0 RTL with the per-reference
enable merged, laid out at the Release 1.0 outline: 7,781 registers in
flat synthesis and 712,058 um2 of standard cells at global placement, where
the final layout of Release 1.0 placed 777,035 um2. Every register is
placed as the scan flip-flop ``sg13g2_sdfrbpq_1`` of 63.5 um2, so the
registers take about two thirds of the placed area, and each register
taken out saves at least that much. The goal is at most 625,000 um2 of
placed cells, a cut of about 152,000 um2.

The table gives the largest units at the baseline. Registers and area come
from the synthesis by unit (``make unit-cells``), and the slack is the worst
setup slack at the unit's registers in the baseline's global placement, at
the slow corner with ideal clocks and the flow's uncertainty.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Area (um2)
     - Setup slack (ns)
   * - ``fetch_read_data``
     - 1,275
     - 77,298
     - +0.31 (SRAM read register)
   * - ``filter_normalize``
     - 788
     - 74,595
     - +3.01
   * - ``filter_write``
     - 877
     - 57,954
     - +1.36
   * - ``fetch_current_writer``
     - 711
     - 50,757
     - +2.66
   * - ``filter_own``
     - 723
     - 44,006
     - +2.90
   * - ``filter_pack``
     - 412
     - 38,028
     - +0.31 (SRAM read register)
   * - ``fetch_fifo``, both
     - 539
     - 37,895
     - +0.31 (tag FIFO)
   * - ``fetch_address``
     - 454
     - 37,095
     - +2.83
   * - ``top_frame``
     - 548
     - 33,032
     - +1.92

The partitions' inputs had +2.94 ns of setup slack on ``fill_*``, +2.51 ns
on ``pix_*`` and +4.24 ns on ``cfg_*`` in the same placement. Their views
already count the budget that each input has inside the partition, so this
slack is what the top may spend.

.. list-table:: Candidates
   :header-rows: 1

   * - Candidate
     - Registers out
     - Expected saving (um2)
     - What allows it
   * - Read data: one broadcast stage instead of two, and a skid buffer only
       if ``rd_rready`` must come from a register
     - 512
     - 35,000
     - ``fill_*`` slack of +2.94 ns at placement. ``rd_rready`` has 3.6 ns
       of the cycle outside the block.
   * - Current rows: one row buffer of 320 bits instead of two
     - 320
     - 22,000
     - Current rows come at least 8 beats apart and take 8 cycles to write
       (see "Bandwidth"). The workload's throughput is measured before and
       after.
   * - Row addresses: the seven-stage pipeline only as deep as its paths
       need
     - 290
     - 19,000
     - +2.83 ns in ``fetch_address``
   * - Normalization: the ten-stage reciprocal pipeline only as deep as its
       paths need, with Y and C beside it
     - 300
     - 20,000
     - +3.01 ns in ``filter_normalize``
   * - Logic: the two stride multipliers, the divider and the FIFOs' read
       multiplexers at the size that the clock needs
     - none
     - 15,000
     - The slack of each unit, as above

The candidates account for about 1,400 registers and 110,000 um2. The rest
of the cut has to come from logic, and from the repair and port buffers
that a narrower spine with shorter wires needs less of. Each change is
taken only where its figures allow it, and the read-to-sum latency stays
within 32 cycles.

Some registers stay, each for a reason of its own:

* The tag FIFO keeps 44 bursts. That depth covers the fabric's 0.72 us of
  read latency, 108 cycles at 150 MHz, at the 1920x1200p60 rate, as the
  integration notes promise, and a shallower FIFO would pass the testbench,
  whose memory answers after 20 cycles, and still lose throughput on the
  fabric.
* The output FIFO keeps four beats. It could shrink only against a stall
  of the write channel that the specification and the integration notes
  state first, and they state none.
* The working set in ``top_frame`` stays. The configuration reaches the
  partitions over 35 cycles after a start, and without the copy a register
  write in those cycles would apply to the frame before the one it was
  written for.
* Every flip-flop cell of the kit has a reset pin, so no register saves
  area by losing its reset.

Floorplan
=========

Partition
---------

The partition (R0, port edge east) is 1,018.08 x 971.46 um, sized from
the synthesized cell area of the 5x3 window at 56% and, from Release 2.1,
widened by ten sites for its spare cells. Its four SRAMs
lie along the west side in two facing pairs, with the even-row banks in the
north half and the odd-row banks in the south half. Each pair turns its pin
edges toward a shared 70 um channel that holds the read and write-data
registers. The interpolator, residual, window and weight logic lie between
the pairs and in the east column.

All ports are on the east edge, grouped at its south end, and the clock pin
is the one nearest the corner. Mirrored, each instance has its pins near the
die center. The partition routes on Metal1 to Metal5. Its grid is Metal5
horizontal straps, which also cross the SRAMs' Metal4 supply pins, and
TopMetal1 vertical straps, which are its supply pins.

Top
---

The die is 2,714.40 x 2,023.14 um (5,491,611 um2). Across, it is two edge
margins of 20.16 um, two partition columns of 1,018.08 um, a 20.16 um gap
beside each side of the spine for the vertical runs of nets that the upper
and lower partitions share, and the 597.60 um spine:

  2 x (20.16 + 1,018.08 + 20.16) + 597.60 = 2,714.40 um

Up, it is two margins, two partition rows of 971.46 um and the 39.90 um
channel between them:

  2 x (20.16 + 971.46) + 39.90 = 2,023.14 um

Release 1.x had a spine of 750.24 um and a die of 2,857.44 x 2,023.14 um
(5,781,001 um2). Release 2.0 narrows the spine to 598.56 um for the area
goal of at most 5,530,000 um2 of die (2,705.76 x 2,023.14 um), and Release
2.1 widens both levels for their spare cells. Every other coordinate of the
top follows from the spine width and the partition's outline.

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Place
   * - ``u_ref0``
     - R0
     - upper left
   * - ``u_ref1``
     - MY
     - upper right
   * - ``u_ref2``
     - MX
     - lower left
   * - ``u_ref3``
     - R180
     - lower right

The spine runs the full height. Its two SRAMs stand upright (R90), one north
and one south of a center band of about 260 um, which holds the broadcast,
the own-term delay line, the result registers, the sum and normalization. The
output FIFO, packer, register file and current-block writer are placed in the
columns beside the SRAMs. The AXI registers are at the north end of the
spine. The vector and APB logic is at the west side of the center band.

The upper and lower partitions are 39.90 um apart on each side, under the
40 um limit for a plain channel. The west channel
is the only path from the vector and APB pins to the spine. Its 151 wires run
on Metal1, Metal3 and Metal5, which give 3 x 95 = 285 tracks at the 0.42 um
pitch across 40 um.

The 256-bit read data fans out to four partitions while the pixel broadcast
and four result buses meet at the center band, beside the SRAM strips, in
channels that the clock trunk shares. Bus pins are ordered to match and
routed on Metal4, Metal5 and TopMetal1. The top routes to TopMetal1. Its grid
is TopMetal1 over the spine and TopMetal2 over the whole die, joined to each
partition's TopMetal1 pins, and the chip's grid feeds the TopMetal2 straps at
the west and east die edges.

Utilization
-----------

Utilization is standard-cell area, measured after scan insertion at global
placement, over the core area less macros and their 10 um halos. An SRAM
with halos covers 722.83 x 156.97 = 113,460 um2.

.. list-table::
   :header-rows: 1

   * - Region
     - Outline (um2)
     - SRAMs with halos (um2)
     - Placeable (um2)
     - Cell area at 56% (um2)
   * - Partition, 1,018.08 x 971.46 um
     - 989,024
     - 453,850
     - 535,290 of rows
     - 299,762
   * - Spine, 597.60 um wide, 2,007.18 um of rows
     - 1,199,491 of rows
     - 228,527
     - 970,964
     - 543,740

The plan sized the spine for the top's estimated 14,000 cells (about
332,000 um2), which needed 406 um. The top synthesized to nearly twice that
count, and Release 1.0 sized its spine at 750.24 um from a placement in which
the top's cells covered 715,752 um2.

Release 2.0 sizes the spine from a placement of its own netlist in a spine
of 624.00 um. There the top's cells with scan, port buffers and repair
covered A = 544,817 um2, which is 53.2% of the spine's 1,023,953 um2 of rows
(the placement report of ``make top-report``). The rows that the two SRAMs
and their halos leave grow with the spine width S as
R(S) = 2,007.18 S - 228,527 um2, so 56% needs

  S = (A / 0.56 + 228,527) / 2,007.18 = 598.5 um

which is 598.56 um, or 1,247 sites of 0.48 um.

In the Release 2.0 layout, placed at 598.56 um, the top's cells cover
544,316 um2 after placement, as the placement step's own area figure gives
them, 501 um2 less than at 624 um. Over the 972,891 um2 of rows that R(S)
gives at 598.56 um that is 55.9%. The partition's cells cover
300,002 um2 of its rows (56.5%) in its Release 1.0 layout. Hold buffers up
to 10% of cell area would raise a region to about 62%. In the final layouts
they take 3.3% of the partition's cell area and 1.1% of the top's, as the
flat clock report of the build of the Release 2.0 views gives them.

Spare cells
-----------

From Release 2.1 both levels carry islands of spare cells, so that a late
change can be made in the metal masks alone. An island holds 18 cells of
274.0 um2: two scan flip-flops with reset (``sg13g2_sdfrbpq_1``), a 2:1
multiplexer, two NAND2, two NOR2, an AOI21, an OAI21, an XOR2, two
inverters, a buffer of drive 4, a delay cell (``sg13g2_dlygate4sd3_1``),
two antenna diodes and a tie-high and tie-low cell. Gate inputs are tied
by the island's own tie cells and outputs are left open. The flip-flops are
live: D tied low, clock on the ungated core clock, reset on the ``clk``
domain's core reset, and on the scan chains, so a change rewires only their
D and output and leaves the clock tree, the reset tree and full scan as they
are.

Islands stand on a regular grid over the rows, placed after global
placement and before the scan chains are stitched, and none stands in a
keep-out at an SRAM pin edge or in a channel between partitions. The spine
takes a grid of three by nine and one island beside each of the APB bridge
and register file, frame control, the fetch sequencer and the write
control, 31 islands in all, so that no point of a row is more than about
150 um from an island. The partition takes a grid of three by three, nine
islands. Its rows would need about 30 islands for the same reach, which
would widen it past its 990,000 um2, so its reach is about 235 um.

Each level is widened by what its spares take at the placed utilization.
The partition's spares add 2,466 um2, which at its Release 1.0 figure of
56.1% need 4,394 um2 more rows; its east column of rows runs the 963.9 um of
the core, so it grows by ten sites (4.80 um). The spine's 8,494 um2 of
spares give

  S = ((A + 8,494) / 0.56 + 228,527) / 2,007.18 = 606.1 um

which is 606.24 um, or 1,263 sites. After placement, the Release 2.1
layouts cover 56.05% of the partition's rows and 55.88% of the spine's with
the spares (55.59% and 55.02% without), as ``make spare-report`` gives them.

Release 3.0's clock gates take the enable multiplexers out of the top's
wide registers, so its cells took 542,604 um2 after placement in the
606.24 um spine, 54.90% of the rows. To hold Release 2.1's figure the spine
narrows to

  S = (542,604 / 0.5588 + 228,527) / 2,007.18 = 597.6 um

which is 597.60 um, or 1,245 sites. The Release 3.0 layouts then cover
56.34% of the partition's rows and 55.90% of the spine's with the spares
(55.88% and 55.02% without).

Release 4.0's tag FIFO of 44 bursts, the current-block read registers, the
normalization's product stage and the repair at 6.667 ns took the top's
cells after placement to 559,922 um2, 57.7% of the 597.60 um spine's rows,
so for 56% the spine widens to

  S = (559,922 / 0.56 + 228,527) / 2,007.18 = 612.0 um

which is 612.00 um, or 1,275 sites. The Release 4.0 layouts then cover
55.85% of the partition's rows and 56.00% of the spine's with the spares
(55.39% and 55.15% without).

Square outline
--------------

From Release 5.0 the same netlists are also laid out in a die that fits a
2,400 x 2,400 um slot, with the memory fabric to the north and the vector
and APB sources to the west as before. Its levels are ``tnr_ref_square``
and ``tnr_top_square``, which lay out the modules ``tnr_ref`` and
``tnr_top``, with the instances, orientations, port edges and port groups
of the standard outline.

Height binds. Two edge margins and the 39.90 um channel leave a partition
at most 1,159.8 um tall, and 306 rows of 3.78 um give 1,156.68 um. At that
height the standard partition's 989,024 um2 is 855.1 um wide, so the square
partition is 855.84 x 1,156.68 um (989,933 um2), with the standard core
margins. Its four SRAMs stand in the north-west in the same facing pairs,
stacked: banks 0 and 1 at the north edge, banks 2 and 3 below them, the
pairs back to back across one halo. The logic takes a band of about 440 um
to the south, next to the ports, and a column of 133 um to the east, which
also carries the channels' nets past the SRAM ends.

The spine's rows in a die 2,393.58 um high run 629 rows (2,377.62 um), and
its SRAMs block the same 228,527 um2 as in the standard spine, so
R(S) = 2,377.62 S - 228,527 um2, and Release 4.0's 559,955 um2 of placed
cells with the spares fill 56% at

  S = (559,955 / 0.56 + 228,527) / 2,377.62 = 516.7 um

which is 516.96 um, or 1,077 sites. The die is then

  2 x (20.16 + 855.84 + 20.16) + 516.96 = 2,309.28 um across
  2 x (20.16 + 1,156.68) + 39.90 = 2,393.58 um up

which is 5,527,446 um2. The square layouts cover 56.00% of the
partition's rows and 55.95% of the spine's with the spares (55.54% and
55.24% without). The spine's SRAMs, its center band and every script of
the top are those of the standard outline. The square partition gives its
fill inputs 4.6 ns and ``fill_credit`` 3.3 ns of budget (4.4 and 3.0 ns in
the standard one), for the longer way between the port groups and the
fetch at the spine's north end.

Pins
----

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - Edge
     - Clock
     - Budget
   * - AXI4 read master (``rd_*``)
     - 303
     - north
     - ``clk``
     - 3.6 ns
   * - AXI4 write master (``wr_*``)
     - 193
     - north
     - ``clk``
     - 3.6 ns
   * - ``clk``, ``rst_n``
     - 2
     - north
     -
     -
   * - Vector stream (``vec_*``)
     - 67
     - west
     - ``clk``
     - 2.9 ns
   * - APB (``apb_p*``)
     - 81
     - west
     - ``apb_clk``
     - 9 ns
   * - ``irq``
     - 1
     - west
     - ``clk``
     - 3.6 ns
   * - ``apb_clk``, ``apb_rst_n``
     - 2
     - west
     -
     -
   * - Scan (``scan_*``, ``test_mode``)
     - 44
     - south
     - ``clk``, ``apb_clk``
     - 12 ns

Clocking
========

``clk`` enters at the north edge at the spine. A trunk runs down the spine to
the center band, where it branches to the four partition clock pins and to
the top's tree. Each partition's tree has an insertion delay Lp from its
clock pin, which its timing view carries. The top delays its own sinks by
Lp. All flops and SRAM clock pins in the die then see the edge within 0.6 ns
of each other and under 5.1 ns after the pin. ``apb_clk`` has a small tree of
its own in the spine.

The SRAM clock pins may lead the flops that drive them by up to 0.3 ns, which
is inside the 0.6 ns skew and lowers the hold buffers needed at the SRAM
inputs. Hold at the partition boundaries and at the SRAM read registers must
close in flat timing.

Port budgets are counted from the mean clock arrival at the port registers,
not from the edge at the ``clk`` pin, so the insertion delay does not eat
into them. An AXI output register has 6.667 - 3.6 - 0.22 = 2.85 ns for its
clock-to-output, its own lateness against that mean and the wire to the pin.
What binds is therefore the spread of the port registers' arrivals, which
must stay within 3% of the period or 500 ps of their mean, so the port
registers of each interface sit on one branch of the tree near their pins.

The 3% IR-drop limit is split into 1.5% in the partitions and 1.5% at the
top, since the drops of the two levels add.

Frame start interrupt
=====================

The register file holds ``FRAME_STARTED`` and ``START_ENABLE`` in two
flip-flops without a clock gate, reset by the core reset of the register
file. ``FRAME_STARTED`` sets from the enable of the working set's clock gate
in ``top_frame`` (``frame_copy``). The function is that of "Frame start
interrupt" in *Jaconet-TNR interface*.

The decodes are those that Release 2.2 chose to keep the change small in
gates:

* The APB half lists word 65 (0x104) with a compare beside the other listed
  words.
* Only listed words reach the register file, and word 65 is the only one
  there with bits 6 and 0 set. The register file therefore selects
  ``FRAME_START`` on those two bits for the write and the read-back.
* ``irq`` stays a register. Its D input takes the new term beside the old
  one, so ``irq`` keeps its timing at the port.

Release 2.2 made this change on the spare cells of Release 2.1, as a change
of the top's metal layers alone, with its RTL, model and testbench as patches
beside the main line. Its netlist patch rewired 18 island cells (2
``sg13g2_sdfrbpq_1`` for the two bits, 4 NAND2, 4 inverters, 3 multiplexers,
2 AOI21, 2 NOR2 and 1 XOR2) and added, removed or resized no cell. In the
APB half it folded word 65 onto word 64 at the address list's gates, which
equivalence proved equal to the compare for every address. Release 3.0
brings the function into the main line's RTL, model and testbench, bit for
bit, and Release 2.2 is built from its own commit.

Targets
=======

All targets hold at the slow corner (1.08 V, 125 C) with OCV, and hold is
checked at the fast corner too.

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - Core clock ``clk``
     - 150 MHz (6.667 ns), and 137 MHz (7.299 ns) on the same layout
   * - APB clock ``apb_clk``
     - 50 MHz (20 ns), asynchronous
   * - Scan shift
     - 25 MHz (40 ns)
   * - Clock uncertainty
     - 0.22 ns setup, 50 ps hold
   * - Port budget, AXI4 and ``irq``
     - 3.6 ns input and output delay
   * - Port budget, vector stream
     - 2.9 ns
   * - Port budget, APB
     - 9 ns
   * - Port budget, scan ports in shift
     - 12 ns
   * - Clock insertion delay
     - under 5.1 ns
   * - Clock skew across the hierarchy
     - within 0.6 ns
   * - Hold buffers
     - under 10% of cell area
   * - Static IR drop
     - 1.5% in each level, 3% per rail in all
   * - Utilization, partitions and spine
     - 56%
   * - Channels between partitions
     - at most 40 um
   * - Throughput
     - at least 922 pixels per 1,000 cycles at 150 MHz with 108 cycles of
       read latency, and 915 at 137 MHz, on two frames of 8 x 4 blocks with
       random vectors run back to back, as the read-latency testbench runs
       them. Vectors that put every reference row in three beats give less,
       and at 150 MHz and 108 cycles of read latency they can fall under 922.
   * - Buffer read to sum
     - at most 32 cycles

.. include:: arithmetic.rst
