Jaconet-TNR interface
=====================

This document specifies what is seen at the ports and registers of the two
levels, ``tnr_top`` and the reference partition ``tnr_ref``, fully enough to
verify the design from it. The arithmetic that produces each output pixel is
given in the specification under "Filter arithmetic"; the reference model
implements exactly that arithmetic.

All times are in cycles of ``clk`` unless another clock is named. A cycle in
which ``pix_run`` is low is not counted in any pixel-pipeline figure.

Top-level ports
---------------

AXI4 read master (256 bit)
~~~~~~~~~~~~~~~~~~~~~~~~~~

The read master carries no ID, size, burst, cache, protection or lock
signals. An interconnect must take every burst as INCR with a size of
32 bytes and ID 0, and must return read data in the order of the requests.
At most 44 read bursts are outstanding.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``rd_arvalid``
     - out
     - 1
     - Address valid
   * - ``rd_arready``
     - in
     - 1
     - Address ready
   * - ``rd_araddr``
     - out
     - 32
     - Byte address of the first beat, always a multiple of 32
   * - ``rd_arlen``
     - out
     - 8
     - Beats minus one: 0, 1 or 2
   * - ``rd_rvalid``
     - in
     - 1
     - Read data valid
   * - ``rd_rready``
     - out
     - 1
     - Read data ready
   * - ``rd_rdata``
     - in
     - 256
     - Read data, byte 0 in bits 7:0
   * - ``rd_rresp``
     - in
     - 2
     - Response. Any value other than OKAY sets ``READ_ERROR``, and the beat
       is used as it came.
   * - ``rd_rlast``
     - in
     - 1
     - Last beat; a value that disagrees with the burst length sets
       ``READ_ERROR``. The beat count of the request decides where a burst
       ends.

AXI4 write master (128 bit)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``wr_awvalid``
     - out
     - 1
     - Address valid
   * - ``wr_awready``
     - in
     - 1
     - Address ready
   * - ``wr_awaddr``
     - out
     - 32
     - Byte address of the first beat, always a multiple of 16
   * - ``wr_awlen``
     - out
     - 8
     - Beats minus one: 0, 1 or 2
   * - ``wr_wvalid``
     - out
     - 1
     - Write data valid
   * - ``wr_wready``
     - in
     - 1
     - Write data ready
   * - ``wr_wdata``
     - out
     - 128
     - Write data, byte 0 in bits 7:0
   * - ``wr_wstrb``
     - out
     - 16
     - Byte strobes
   * - ``wr_wlast``
     - out
     - 1
     - Last beat of a burst
   * - ``wr_bvalid``
     - in
     - 1
     - Response valid
   * - ``wr_bready``
     - out
     - 1
     - Response ready, always high outside reset
   * - ``wr_bresp``
     - in
     - 2
     - Response; any value other than OKAY sets ``WRITE_ERROR``

The write master has the same form: every burst is INCR with a size of 16
bytes and ID 0. ``wr_wvalid`` of a burst's first beat rises at the earliest
in the cycle after the one in which ``wr_awvalid`` first presents that
burst's address, so the data can come before ``wr_awready``.
A byte lane whose ``wr_wstrb`` bit is low carries no data, and its value is
not specified. Release 2.0 leaves other values there than Release 1.x did.

Vector stream
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``vec_tvalid``
     - in
     - 1
     - Beat valid
   * - ``vec_tready``
     - out
     - 1
     - Beat ready
   * - ``vec_tdata``
     - in
     - 64
     - Four vectors ``{v3, v2, v1, v0}``; vector ``vK`` in bits 16K+15:16K
       is ``{vy[7:0], vx[7:0]}``, signed, in half pels, for past frame
       t-1-K
   * - ``vec_tlast``
     - in
     - 1
     - Last block of a frame

One beat carries the vectors of one block. Blocks come in raster order:
block column ``bx`` counts from 0 to ``WIDTH_BLOCKS`` - 1, then block row
``by`` advances.

APB slave
~~~~~~~~~

``apb_clk`` clocks the slave. It follows APB3 with 12-bit byte addresses;
bits 1:0 of ``apb_paddr`` are ignored.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``apb_psel``
     - in
     - 1
     - Select
   * - ``apb_penable``
     - in
     - 1
     - Access phase
   * - ``apb_pwrite``
     - in
     - 1
     - Write
   * - ``apb_paddr``
     - in
     - 12
     - Byte address
   * - ``apb_pwdata``
     - in
     - 32
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - Read data, valid while ``apb_pready`` is high. It holds the word of
       the last completed read until the next read completes, and neither
       a write nor a transfer that ends with ``apb_pslverr`` changes it.
   * - ``apb_pready``
     - out
     - 1
     - Transfer complete
   * - ``apb_pslverr``
     - out
     - 1
     - Transfer failed and had no effect

Clocks, resets, interrupt and test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 137 MHz
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous assertion
   * - ``apb_clk``
     - in
     - 1
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``apb_rst_n``
     - in
     - 1
     - APB reset, active low, asynchronous assertion
   * - ``irq``
     - out
     - 1
     - Interrupt, active high, level, in the ``clk`` domain
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable; also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - Test mode; bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 21
     - Scan chain inputs: bits 4K+3:4K feed ``u_refK``, bits 19:16 the
       ``clk`` chains of the top, bit 20 its ``apb_clk`` chain
   * - ``scan_out``
     - out
     - 21
     - Scan chain outputs, in the same order

Register map
------------

Registers are 32 bits wide at word addresses. Bits not listed read as 0 and
ignore writes. An address that is not listed completes with ``apb_pslverr``
and has no effect. A write to ``STATUS`` completes without error and has no
effect. Every register lives in the ``clk`` domain and is reset by
``rst_n`` alone.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``ARM`` (write 1 to arm the next frame; reads as ``ARMED``);
       bit 1 ``STOP`` (while 1, no new burst is requested on either master)
   * - 0x004
     - ``STATUS``
     - RO
     - 0x4
     - bit 0 ``ACTIVE`` (a frame is running); bit 1 ``ARMED``; bit 2
       ``IDLE`` (no address valid and no burst awaiting its data or its
       write response)
   * - 0x008
     - ``INT_ENABLE``
     - RW
     - 0
     - one enable per bit of ``INT_STATUS``
   * - 0x00C
     - ``INT_STATUS``
     - RW1C
     - 0
     - bit 0 ``FRAME_DONE``; bit 1 ``READ_ERROR``; bit 2 ``WRITE_ERROR``;
       bit 3 ``VECTOR_ERROR``
   * - 0x010
     - ``BLOCKS``
     - RW
     - 0x0044_0078
     - bits 7:0 ``WIDTH_BLOCKS``; bits 23:16 ``HEIGHT_BLOCKS``
   * - 0x014
     - ``PICTURE``
     - RW
     - 0x0438_0780
     - bits 11:0 picture width in pixels; bits 27:16 picture height in
       lines
   * - 0x018
     - ``STRIDE``
     - RW
     - 0x12C0
     - bits 15:5 line stride in bytes; bits 4:0 read as 0
   * - 0x020
     - ``CURRENT_BASE``
     - RW
     - 0
     - bits 31:5 base of the current frame
   * - 0x024
     - ``OUTPUT_BASE``
     - RW
     - 0
     - bits 31:5 base of the output frame
   * - 0x028 + 4K
     - ``REFERENCE_BASE`` K, K = 0 to 3
     - RW
     - 0
     - bits 31:5 base of past frame t-1-K
   * - 0x040
     - ``NOISE_SCALE``
     - RW
     - 0x100
     - bits 15:0 reciprocal noise level, unsigned with 8 fraction bits
   * - 0x044
     - ``CLIP_LEVEL``
     - RW
     - 0x3FF
     - bits 9:0 clip level of each residual
   * - 0x048
     - ``OWN_WEIGHT``
     - RW
     - 0x40
     - bits 7:0 own weight w0
   * - 0x04C
     - ``REFERENCE_ENABLE``
     - RW
     - 0xF
     - bit K enables past frame t-1-K, K = 0 to 3
   * - 0x080 + 4K
     - ``CURVE`` K, K = 0 to 32
     - RW
     - 255 - 8K, floored at 0
     - bits 7:0 curve point K
   * - 0x104
     - ``FRAME_START``
     - RW, bit 0 RW1C
     - 0
     - bit 0 ``FRAME_STARTED`` (a frame has started); bit 1
       ``START_ENABLE`` (added in Release 2.2 and part of the main line
       from Release 3.0; in Release 2.1 the address completes with
       ``apb_pslverr``)

A bit of ``INT_STATUS`` sets at most three cycles after the handshake that
causes it, later for ``READ_ERROR`` by any wait of its beat for a row
buffer.

``irq`` is high while any bit of ``INT_STATUS`` and the same bit of
``INT_ENABLE`` are both set, and also while ``FRAME_STARTED`` and
``START_ENABLE`` are both set. It is registered, so it
follows the status by one cycle.

Frame registers and frame control
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``BLOCKS``, ``PICTURE``, ``STRIDE``, the base addresses, ``NOISE_SCALE``,
``CLIP_LEVEL``, ``OWN_WEIGHT``, ``REFERENCE_ENABLE`` and ``CURVE`` form the
working set. Software
can write them at any time. A frame uses the copy taken when it starts, so
writes during a frame take effect at the next frame.

1. Writing 1 to ``CTRL.ARM`` sets ``ARMED``.
2. A frame starts when ``ARMED`` is set, no frame is active and ``STOP`` is
   0. The working set is copied, ``ARMED`` clears and ``ACTIVE`` sets. The
   curve, clip level and noise scale are then sent to the four partitions
   over ``cfg_*`` (35 cycles), and only after that is ``vec_tready`` raised.
3. Vector beats are accepted while the vector FIFO (four entries) has room
   and until the beat with ``vec_tlast`` has been accepted. From then on
   ``vec_tready`` stays low until the next frame starts. An entry is freed
   when the fetch takes the last reference row of its block into its
   address pipeline, four or more cycles before ``rd_arvalid`` presents
   that row.
4. The frame ends when the write response of the last burst of the block
   that carried ``vec_tlast`` has arrived. ``FRAME_DONE`` sets and ``ACTIVE``
   clears. If ``ARMED`` is set by then, the next frame starts in the
   following cycles.

``VECTOR_ERROR`` sets when ``vec_tlast`` comes with any beat but the
frame's (``WIDTH_BLOCKS`` x ``HEIGHT_BLOCKS``)th. Block coordinates wrap
modulo the geometry, and the frame still ends at ``vec_tlast``.

``STOP`` lets software quiesce the block before a reset of ``rst_n`` alone:
set ``STOP``, wait for ``STATUS.IDLE``, then reset. Bursts already requested
complete, and a write burst whose address has been sent gets all of its data.

Disabled past frames
~~~~~~~~~~~~~~~~~~~~

A past frame whose bit of ``REFERENCE_ENABLE`` is 0
in the frame's working set contributes zero weight, zero weighted luma and
zero weighted chroma to every pixel of the frame (see "Sum and
normalization" under "Filter arithmetic"). Use it at a scene cut and for
the first four frames of a stream, where a past frame holds other content.

Nothing else changes. The block still fetches the disabled frame's blocks
and its partition still computes them, so fetch order, throughput and
latency are those of an enabled frame. Its ``REFERENCE_BASE`` must
therefore still name a readable buffer of the frame's size, or the reads
can end with an error response and set ``READ_ERROR``. The current frame's
base serves.

Frame start interrupt
~~~~~~~~~~~~~~~~~~~~~

Added in Release 2.2, and part of the main line from Release 3.0.
``FRAME_STARTED`` sets at the clock edge at which a
frame starts, the edge that copies the working set and sets ``ACTIVE``. From
then on you can write the next frame's working set. Write 1 to bit 0 of
``FRAME_START`` to clear it. A frame start in the cycle of that write wins,
and the bit stays 1. While ``START_ENABLE`` is 1, ``FRAME_STARTED`` raises
``irq``, one cycle after the bit sets. When you write ``START_ENABLE``
alone, write 0 to bit 0, or the write also clears ``FRAME_STARTED``.

Both bits are 0 after ``rst_n`` and keep their value through ``apb_rst_n``
alone. Nothing else changes against Release 2.1. ``INT_ENABLE`` keeps its
four bits, so a driver written for Release 2.1, including one that writes
all ones to ``INT_ENABLE``, sees the same ``irq``, registers, fetch order,
throughput and latency as before.

Frame geometry rules
~~~~~~~~~~~~~~~~~~~~

The picture width is a multiple of 16 of at least 32 and equals 16 x
``WIDTH_BLOCKS``. The picture height is more than
16 x (``HEIGHT_BLOCKS`` - 1) and at most 16 x ``HEIGHT_BLOCKS``. The lines
from the picture height to 16 x ``HEIGHT_BLOCKS`` - 1 are padding that
software allocates in the current and output frames. The stride is a
multiple of 32 and at least the bytes of one line (5/2 x width). Bases are
multiples of 32. Output blocks are written in full, padding lines included.

Request order and conflicts
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Where requests meet
     - Outcome
   * - Two APB writes, or a write and a read, to one register
     - Served in the order of the APB transfers; each transfer completes
       before the next can start
   * - APB write to a working register during a frame, ``REFERENCE_ENABLE``
       included
     - Visible to reads at once; used from the next frame start
   * - APB write of 1 to an ``INT_STATUS`` bit in the cycle that the bit
       sets
     - The set wins; the bit stays 1
   * - APB write of 1 to ``FRAME_STARTED`` in the cycle that a frame
       starts
     - The set wins; the bit stays 1
   * - APB write to ``CTRL.ARM`` while ``ARMED`` is already set
     - No further effect; one frame is armed
   * - Read bursts of reference rows and of current rows
     - Issued in the order given under "Fetch order" in the specification;
       data is taken in request order
   * - Two ports of one partition SRAM
     - Port A writes a slot that port B is not reading; the slot rule
       below guarantees it, so no address is ever on both ports in one
       cycle
   * - Two halves of the current-block buffer
     - A half is refilled only after its last pixel has been read; its two
       ports write two different words in one cycle
   * - Output frame and a past frame at one address
     - Software's choice; the write of a block can come before or after the
       reads of later blocks of the same frame, so a past-frame base must
       not equal the output base of the running frame

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it resets
     - What carries on
   * - ``rst_n``
     - 8 periods of ``apb_clk`` and 8 of ``clk``
     - Every ``clk`` register: registers, frame control, fetch, both AXI
       masters, the pipeline, the partitions, and the ``clk`` half of the
       APB bridge. The ``apb_clk`` half of the bridge is cleared
       synchronously within 3 ``apb_clk`` edges of the assertion and held
       through the second or third edge of its clock after the release.
     - SRAM contents (never read before they are written again)
   * - ``apb_rst_n``
     - 8 periods of ``apb_clk``
     - The ``apb_clk`` half of the APB bridge. The ``clk`` half is cleared
       synchronously within 3 ``clk`` edges of the assertion and held
       through the second or third edge of its clock after the release.
     - Registers, the running frame and both AXI masters

``rst_n`` is also the reset of the AXI interfaces: the interconnect ports
attached to ``rd_*`` and ``wr_*`` must be reset by the same signal, for at
least its minimum low time, so that no beat of a burst from before the reset
arrives after it. To reset this block without its interconnect, set
``STOP`` and wait for ``IDLE`` first.

While either half of the bridge is in reset, an APB transfer completes in
its access phase with ``apb_pslverr`` high and has no effect. Once both
resets are high, a transfer whose access phase is first sampled at the
fourth ``apb_clk`` edge after the later release, or later, is served. A
write whose request crossed to the ``clk`` half before an ``apb_rst_n``
assertion can still take effect. During ``rst_n`` low, ``rd_arvalid``, ``rd_rready``,
``wr_awvalid``, ``wr_wvalid``, ``wr_bready``, ``vec_tready`` and ``irq`` are
low, and no port accepts a transfer. ``apb_pready`` and ``apb_pslverr``
change only at ``apb_clk`` edges.

Partition ports
---------------

``tnr_ref`` registers every input except ``pix_run`` at its boundary and
drives every output from a register. The four instances share every input
except ``fill_valid``, ``scan_in`` and ``rst_n``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``fill_valid``
     - in
     - 1
     - A beat for this partition is on ``fill_data``
   * - ``fill_data``
     - in
     - 256
     - The read beat as it came from ``rd_rdata``
   * - ``fill_first``
     - in
     - 1
     - First beat of a reference row
   * - ``fill_last``
     - in
     - 1
     - Last beat of a reference row (the second or third)
   * - ``fill_offset``
     - in
     - 5
     - Byte of the row's first pair within its first beat
   * - ``fill_row``
     - in
     - 5
     - Row of the reference block, 0 to 16
   * - ``fill_slot``
     - in
     - 2
     - Slot, 0 to 2
   * - ``fill_shift``
     - in
     - 6
     - Signed column shift s, taken with each row: reference column j takes
       fetched pixel clamp(s + j, 0, 17)
   * - ``fill_frac``
     - in
     - 2
     - Half-pel phase ``{fy, fx}`` of the block, taken with row 0
   * - ``fill_credit``
     - out
     - 1
     - One-cycle pulse: a row buffer has been written to the SRAMs and is
       free
   * - ``pix_run``
     - in
     - 1
     - Pipeline enable, used unregistered
   * - ``pix_start``
     - in
     - 1
     - Start of a block, one cycle
   * - ``pix_slot``
     - in
     - 2
     - Slot of the block, with ``pix_start``
   * - ``pix_last_row``
     - in
     - 4
     - Last block row that lies in the picture, with ``pix_start``
   * - ``pix_y``
     - in
     - 10
     - Luma of the current pixel
   * - ``res_valid``
     - out
     - 1
     - ``res_y``, ``res_c`` and ``res_w`` carry a pixel
   * - ``res_y``
     - out
     - 18
     - w x interpolated Y
   * - ``res_c``
     - out
     - 18
     - w x interpolated chroma (Cb at even columns, Cr at odd columns)
   * - ``res_w``
     - out
     - 8
     - Weight w
   * - ``cfg_valid``
     - in
     - 1
     - A configuration write
   * - ``cfg_addr``
     - in
     - 6
     - 0 to 32: curve point; 33: clip level; 34: noise scale
   * - ``cfg_data``
     - in
     - 16
     - Value, right-aligned
   * - ``stat_slot_full``
     - out
     - 3
     - Bit S: all 17 rows of slot S are in the SRAMs
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Clock and reset; the partition releases ``rst_n`` through its own
       synchronizer
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - As at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - Four scan chains

Fill protocol
~~~~~~~~~~~~~

A reference row arrives as two or three beats for one partition, in order,
the first with ``fill_first`` and the last with ``fill_last``. The row's 45
bytes (nine pairs) start at byte ``fill_offset`` of the first beat and run
on through the next beats. An odd fetched pixel p takes the mean chroma of
pairs (p - 1)/2 and min((p + 1)/2, 8), rounded up at one half. All
descriptor inputs are held for the whole row. Rows of one slot arrive in
order 0 to 16, and slots may be filled in any order. The partition has two
row buffers; the top keeps a credit count of two for each partition, takes
one at each first beat and gets one back with each ``fill_credit`` pulse,
and never sends a first beat without a credit.

``stat_slot_full`` bit S clears within two cycles after ``pix_start`` names
slot S, whether or not ``pix_run`` is high in them, and sets once row 16 of
slot S is written. The top starts a block only when the bit of its slot is
set in all four partitions, and sends row 0 of a slot only after the block
that last used the slot has had its last pixel read.

Pixel timing
~~~~~~~~~~~~

Counting cycles in which ``pix_run`` is high, with ``pix_start`` high in
cycle 0 of the partition's inputs:

* ``pix_y`` carries the luma of pixel p of the block in cycle 6 + p, for p
  = 0 to 255 in raster order.
* ``res_valid`` is high and ``res_*`` carry pixel p in cycle ``REF_LATENCY``
  + p, with ``REF_LATENCY`` = 15 + 16 x (``WINDOW_HEIGHT`` - 1) / 2 +
  (``WINDOW_WIDTH`` - 1) / 2, which is 32 for the 3x3 window.
* A new ``pix_start`` can come 256 cycles after the previous one at the
  earliest. Blocks never share the window: rows and columns outside the
  block are replicated from its edge.

``pix_start``, ``pix_slot``, ``pix_last_row`` and ``pix_y`` are taken only
in cycles with ``pix_run`` high. When ``pix_run`` is low every pipeline
register holds, the SRAM read port is disabled, and the fill side carries
on.

Partition reset and configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` low clears the partition's control state at once: ``res_valid``,
``fill_credit`` and ``stat_slot_full`` are low from the assertion on, a block
in progress is dropped, and a row being filled is lost. ``rst_n`` must stay
low for at least one ``clk`` period. Outside test mode the release takes
effect two clock edges after ``rst_n`` rises; with
``test_mode`` high the synchronizer is bypassed and the release takes effect
at once. Each configuration register keeps its reset value until its first
``cfg_*`` write: curve point K is max(255 - 8K, 0), the clip level 0x3FF and
the noise scale 0x100, the same as the top's registers, so a block filtered
right after reset uses the top's reset curve. A ``cfg_*`` write can come at
any time outside reset. One that comes while a block is in the pipeline has
an unspecified effect on that block.
