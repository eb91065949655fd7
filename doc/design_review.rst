=============
Design review
=============

The plan of Jaconet-TNR was worked through concrete cases before design work
began: area and pins against the floorplan, timing budgets across boundaries
and corners, the clock and power plans, and the design's own hazards. Each
row below is a fault that a case showed, the change made to the plan, and the
test or run that covers it. Tests are runs of the testbench, named by their
``+test`` argument. A later change to the architecture is checked the same
way and adds its rows here.

.. list-table::
   :header-rows: 1
   :widths: 14 34 9 25 18

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - R1. Row bursts cross 4 KB boundaries on both masters
     - With a 4,800-byte stride and a 4 KB aligned base, block column 102 of
       line 0 covers bytes 4,080 to 4,119. Its two-beat read at 4,064 and
       its three-beat write at 4,080 both cross 4,096. About 0.85 read
       bursts a block cross such a boundary.
     - serious
     - A row burst that would cross 4 KB is split into two bursts, each with
       a tag entry, on the read and the write master.
     - ``boundary``, with a 4,800-byte stride and then 4,128 bytes to move
       the boundary through a line. The memory models assert in every run
       that no burst crosses 4 KB. Passes.
   * - R2. Port A of the current buffer is claimed twice
     - The own term re-read pixels 229 to 255 of block n on port A in cycles
       256 to 282, while the fill of block n+2 wanted both ports of that half
       from cycle 256. With write back-pressure at the block boundary the
       fill overwrote those pixels before their own term was read, and the
       output was wrong without an error.
     - serious
     - No re-read. Each pixel's Y and C go down a delay line to the sum, and
       a half is released at its last read.
     - ``stalls``, with back-to-back blocks and 300-cycle write stalls at
       block boundaries, checked pixel by pixel against the model. Passes.
   * - R3. The APB toggle handshake breaks under a reset of one domain
     - A core reset alone after an odd-numbered write clears the core's copy
       of the request while the APB side keeps it at 1, and the core runs the
       held write again after the release. An APB reset alone clears the
       request against an acknowledge of 1, which makes a phantom transfer
       and leaves later transfers one out of step.
     - serious
     - Either reset clears both halves of the bridge, synchronized into each
       half's domain. A transfer while either half is in reset completes
       with ``apb_pslverr``. The minimum reset lengths cover both
       synchronizers and the turnaround.
     - ``resets`` and ``crossing``: each reset alone at its minimum length,
       in each cycle of an APB transfer and in mid-traffic, then an access in
       the first cycle after the release, with read-back. Passes.
   * - R4. Clamping the vector at the picture edge moves zero vectors
     - Zero vectors in block column 119 (x0 = 1,904) became -0.5 pel, and
       in block row 67 of a 1,080-line picture -8.5 lines. The bottom lines
       were filtered against the wrong content or left unfiltered.
     - serious
     - Each reference row and column is clamped to the picture, which
       repeats the edge row or column.
     - ``edges``, with zero and extreme vectors (-64 and +63.5 pels) at the
       picture edges, against the model. Passes.
   * - R5. The normalization denominator can be zero
     - Own weight 0 and all four weights 0, as after a scene cut with all
       residuals past the last curve point.
     - moderate
     - A zero denominator passes the current pixel unchanged.
     - ``zero``, with own weight 0 and an all-zero curve. Passes.
   * - R6. The spine does not close at 56%
     - A 370 um spine leaves 520,000 um2 beside its two SRAMs, room for
       291,000 um2 of cells, against about 332,000 um2 for the top's 14,000
       cells (64%). The center band was overfull and the output FIFO had no
       place.
     - serious
     - Spine about 440 um wide and die about 2,500 x 2,020 um. Output FIFO,
       packer and register file beside the SRAM strips. Outline set from the
       trial synthesis.
     - Floorplan check at global placement, utilization per region at both
       levels. The top's cells came to twice the estimate, so the spine was
       sized from them: 750 um at 55.7% (``runs/tnr_top/floorplan.rst``).
   * - R7. Read-port traffic exceeds the planned 40%
     - The payload is 43% of the port at one pixel per clock (39% at
       1080p60), but 32-byte beats over 45-byte rows give 194 beats a block
       on average and 236 at worst. That is 76% and 92% of the port, and 69%
       and 85% at 1080p60.
     - serious
     - No change to the architecture, because the 40% is the payload's
       share. The specification states the beat occupancy as what the memory
       fabric must serve.
     - ``workload``, which prints the beats a block and the pixels per 1,000
       cycles at the memory model's stated latency: 1,000 pixels.
   * - R8. The fill side cannot sustain one pixel per clock
     - Current rows of block n+2 interleaved with its reference rows stall
       the in-order read data until a current half is free, and prefetch is
       lost. A single landing buffer per destination needs 3 cycles in, 9 to
       drain and 2 to 3 for the credit, 14 to 16 cycles a row against 10
       between rows (71%).
     - serious
     - Reference rows are requested as soon as their slot is free and
       current rows only once a half is released. Each destination has two
       row buffers and a credit per row.
     - ``workload`` and ``alignment`` (every row three beats, 236 read beats
       a block, and a 50-cycle read stall), each held to 915 pixels per 1,000
       cycles or more: 1,000 and 994.
   * - R9. The latency table left out the partition's SRAM read
     - With ``pix_start`` sent with the first buffer read, the difference
       lands at cycle 5 or 6 and the sum at 32 to 33 for the accepted 5x3
       window.
     - moderate
     - ``pix_start`` leads the first buffer read by four cycles, and the
       table lists the partition's read stages.
     - Latency assertion in the RTL, active in every testbench run: buffer
       read to sum in 32 cycles or fewer (31 with the 5x3 window).
   * - R10. The residual window reads padding below the picture
     - In block row 67 of a 1,080-line picture the window for line 1,079
       takes line 1,080 from padding, and the line is filtered by whatever
       the padding holds.
     - moderate
     - Picture width and height registers. The window repeats the last
       picture line.
     - ``edges``, with picture heights of 40 and 17 lines and random
       padding, against the model. Passes.
   * - C1. Chroma of an output pair comes from two reference positions
     - Cb of an output pair came from the interpolation at its even pixel
       and Cr from that at its odd pixel, one pixel apart. An odd reference
       column also repeated its pair's chroma, which is sited at the even
       pixel.
     - serious
     - Odd reference columns carry the mean chroma of the pairs on either
       side. Both chroma components of an output pair come from its even
       pixel's interpolation.
     - ``alignment``: pairs (400, 600) and (600, 400) with a one-pixel
       vector must give (500, 500) in output pair 0 of every row, and the
       whole frame is compared with the model. Passes.
   * - C2. Current rows hold the read port on a simple pan
     - On a steady pan the reference slots run full, and a released half has
       its 16 current rows requested together. At 8 cycles a row to write
       they hold the in-order read data for about 128 cycles while the next
       reference rows wait.
     - serious
     - One current row follows every three reference rows. The current rows'
       write time is counted in the bandwidth budget.
     - ``pan``, a two-pixel pan in every block, at full rate and at one
       block per 279 cycles, held to 915 pixels per 1,000 cycles: 996 and
       916, with 193.5 read beats a block.
   * - C3. Nothing separates consecutive frames
     - Base addresses written for the next frame change under the blocks of
       the running frame that are still being fetched, and software cannot
       tell when the frame's output is in memory.
     - serious
     - The working set is copied at frame start (``CTRL.ARM``). The vector
       stream closes after ``vec_tlast`` until the frame's last write
       response, which sets ``FRAME_DONE`` and raises ``irq``.
     - ``frames``: the next frame's vectors wait behind ``vec_tlast``, and
       every base is rewritten 171 cycles after it is accepted; both frames
       match the model. ``registers``. Passes.
   * - C4. A reset of one domain disturbs the other asynchronously
     - A reset that cleared both halves of the bridge at its assertion
       reached the other half at any point in that half's clock cycle, and
       registers fed from it could capture a changing value.
     - serious
     - The other domain's reset is synchronized at assertion too and clears
       the bridge half synchronously. The toggles get one more synchronizer
       stage, which keeps a toggle changed by the reset from arriving before
       the clear.
     - ``crossing``: each reset alone at 50 points 3.65 ns apart across an
       ``OUTPUT_BASE`` write, and both together; the register is old or new
       and no other moves. Passes. Zero-delay simulation cannot show an
       asynchronous glitch, so the structure rests on the sign-off command's
       crossing check.
   * - C5. Old AXI read data is taken as new after a core reset
     - ``rst_n`` is asserted with read bursts outstanding. The interconnect
       returns their beats after the release, and the new fetch takes them
       as data for its first requests.
     - serious
     - ``rst_n`` is specified as the reset of the AXI interfaces too.
       ``STOP`` and ``IDLE`` let software reset the block alone.
     - ``resets``, with ``rst_n`` at its minimum length while 20 read
       bursts are outstanding, and with ``STOP``, ``IDLE`` and then ``rst_n``
       alone, each followed by a checked frame. Passes.

Review of the per-reference enable (Release 1.1)
------------------------------------------------

Release 1.1 adds ``REFERENCE_ENABLE`` as a functional ECO on the released
top. The change was worked through the same way, against the released
design, before its patches and its ECO script were written.

.. list-table::
   :header-rows: 1
   :widths: 14 34 9 25 18

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - E1. The APB half does not list the new address
     - Software writes 0x1 to 0x04C. The APB half's decode does not list
       word 19, so the transfer completes at once with ``apb_pslverr``, no
       request crosses, and the register keeps 0xF. The Release 1.0
       testbench even required that error.
     - high
     - Word 19 joins the APB half's decode (an OR term on the released
       decode, no flip-flop), and ``apb_paddr`` stays timed to
       ``apb_pready`` and ``apb_pslverr``. 0x04C leaves the testbench's
       unlisted addresses and enters the register map.
     - ``registers`` of the Release 1.1 testbench: reset value and
       read-back of 0x04C after ``rst_n`` alone and after ``apb_rst_n``
       alone. The sign-off command's ``slack`` and ``constrained`` checks
       time the APB paths of the changed top.
   * - E2. A disabled past frame is still fetched
     - At stream start the driver sets ``REFERENCE_ENABLE`` to 0 and leaves
       the four bases at 0. The fetch still reads 68 bursts a block from
       address 0, which may answer with an error and set ``READ_ERROR``
       every frame.
     - medium
     - The interface states that a disabled frame's base must still name a
       readable buffer of the frame's size, and that the current frame's
       base serves.
     - ``zero`` of the Release 1.1 testbench: every past frame disabled with
       every base on the current frame, at own weights 255, 1, 0 and a
       random one; the output equals the current frame byte for byte.
   * - E3. A resynthesized patch would not keep the released layout
     - Copying the patched RTL's synthesized cones replaces the read-back
       multiplexer and decode cells, and placing new cells in the final
       layout removes filler cells, so the frozen placement fails. AND gates
       beside the sum would add about 800 um to each of the 176 result
       paths.
     - medium
     - The patch only adds cells, to the routed database before filler
       cells. The AND gates stand beside the result registers, next to the
       partition pins. The ECO's sign-off configuration keeps ports, pins,
       pin order, outline, placement and the clock tree of the released
       database, with the new flip-flops and clock cells excepted.
     - The ECO's sign-off run (``frozen``), recorded in the ECO's run record.

Review of the compact top (Release 2.0)
---------------------------------------

Release 2.0 takes area out of the top and narrows the spine, with the
function of Release 1.1. The plan was worked through in the same way before
any RTL changed.

.. list-table::
   :header-rows: 1
   :widths: 14 34 9 25 18

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - A1. The tag FIFO sized from the testbench
     - The testbench's memory answers every read after 20 cycles. A tag
       FIFO of 20 bursts passes it and the workload, but covers about 66
       cycles of read latency, so a fabric with 0.6 us of latency, which
       Release 1.x serves, falls below 915 pixels per 1,000 cycles with
       nothing in sign-off showing it.
     - high
     - The tag FIFO keeps 32 bursts. The output FIFO keeps four beats,
       since no write-stall cover is stated that a shallower one could be
       held to.
     - ``tests/read_latency_tb.sv``: the locked testbench's workload with
       the read latency at 96 cycles, an extra bench of the top's sign-off,
       so its coverage and mutant checks in CI fail below 915. The fault
       ``tag_fifo_20_bursts`` caps the outstanding bursts at 20, and the
       bench then measures 609. From Release 4.0 the bench runs two
       frames at 108 cycles of latency and fails below 922 (finding G2).
   * - A2. The working-set copy looks removable
     - Without the copy in ``top_frame``, the 35-cycle configuration send
       after a start reads the live registers. Software that polls
       ``ARMED`` and writes ``NOISE_SCALE`` for frame N+2 lands the write
       10 to 25 cycles after the start of N+1, so all four partitions
       filter N+1 with N+2's noise scale. The testbench never writes during
       the send.
     - high
     - The copy stays, and ``top_frame`` is unchanged.
     - The locked testbench and the sign-off equivalence on an unchanged
       ``top_frame``.
   * - A3. Goals that disagree
     - Goals of 585,000 um2 of cells and 5,450,000 um2 of die disagree,
       flip-flops are two thirds of the placed area rather than three
       quarters, and dropping resets saves nothing, since every flip-flop
       cell of the kit has a reset pin.
     - medium
     - One consistent pair: at most 625,000 um2 of placed cells and
       5,530,000 um2 of die. The reset item is dropped.
     - The goals ``cell_area_um2`` and ``die_area_um2`` of the top's
       sign-off configuration.

Three questions could not be settled by reading, and each was settled by a
run. The vertical tracks beside the SRAMs were counted on the global route
of the narrower spine, and stay under half of the reserve-adjusted supply
(see the run record of the compact spine). The throughput with one
current-row buffer is measured by the workload at both read latencies. The
``pix_run`` margin is read in the partition's port budgets, which the
hand-off views check in all four placements of the compact top.

Review of the spare cells and the metal-only change (Releases 2.1 and 2.2)
--------------------------------------------------------------------------

Release 2.1 puts spare cells into both levels, and Release 2.2 makes the
first metal-only change on them, a frame start interrupt. The plan of both
was worked through in the same way before the layouts changed.

.. list-table::
   :header-rows: 1
   :widths: 14 34 9 25 18

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - S1. A new wire breaks the antenna rule
     - A new net runs 150 to 300 um on Metal2 or Metal3 to a drive-1 spare
       gate and breaks the antenna rule. Repairing it with new diodes adds
       cells, which a metal-only change forbids.
     - high
     - Two antenna diodes in every island. New wires climb to an upper
       layer near their sinks, and a violation left takes an island's
       diode.
     - The changed top's sign-off antenna check (0 nets), and the routing
       step, which mends any antenna left after the router's metal bridges
       with the nearest free island diode; none was needed.
   * - S2. Routing the change moves other wires
     - Detailed routing of the changed database also reroutes neighbouring
       nets and clock trunk branches. With 0.046 ns of flat hold, a moved
       branch to a partition clock pin or an SRAM read register can lose
       it, while the frozen clock tree (cells, places, sinks) still passes.
     - high
     - Only the changed nets are routed, every other net held, and each
       island holds a delay cell for a hold repair.
     - The change's record: clock arrival at all 5,738 sinks of the top
       within +11.7 ps (slow) and +3.3 ps (fast), worst hold 0.0512 to
       0.0514 ns, no held net rewired; 12 neighbours of spare pins were
       released and routed again, none a clock net.
   * - S3. A resynthesized cone needs cells the islands lack
     - Resynthesizing the changed RTL rebuilds the ``irq`` cone and the read
       multiplexer over about 40 registers and the address. Copying those
       cones takes dozens of gates of types that the islands do not hold,
       and sweeping the old ones removes cells.
     - high
     - The patch is written as a change on existing nets, mapped onto the
       island cell types only, and the whole netlist is proved equivalent to
       the changed RTL.
     - The changed top's sign-off ``equiv`` and ``rtl`` checks, and the
       record's count of 19 spare cells by type and island.
   * - S4. A driver of Release 2.1 gets a stuck ``irq``
     - With the enable in bit 4 of ``INT_ENABLE``, a Release 2.1 driver
       that writes all ones there gets ``irq`` held high by the new status
       at every frame start, since it clears only the bits it knows.
     - high
     - The status and its enable sit in a new register at an address that
       completed with ``apb_pslverr`` in Release 2.1 (``FRAME_START``,
       0x104), added to the APB half's address list.
     - The patched testbench's registers run: a frame with
       ``INT_ENABLE`` written all ones and ``FRAME_START`` untouched gives
       Release 2.1's ``irq``, and the new register completes without
       ``apb_pslverr``; the faults of the changed top's configuration.
   * - S5. Kept spare flip-flops stop the clock tree
     - Spare flip-flops kept from removal and resizing stop the clock tree
       builder, and a spare flip-flop on the APB half's reset would be
       cleared by ``apb_rst_n``, so the new register's reset would not match
       the RTL.
     - high
     - Only gates, diodes and ties are kept. The spare flip-flops are live
       sinks of the ungated core clock, on the core reset of the ``clk``
       domain and on the scan chains, created before the chains are
       stitched.
     - The own checks' scan shift with every spare flip-flop on a chain
       (17,606 flip-flops at the top), the flat clock report's 17,554
       sinks, and the spare report, which fails a spare flip-flop whose
       reset does not come from the core reset synchronizer.
   * - S6. No sign-off record of the spares
     - The sign-off command lists no spare cells, so nothing in its report
       shows where they are.
     - low
     - The project's own spare report records them.
     - ``make spare-report`` and the own check ``spares``: positions, area,
       reach and wiring of every island, with a bad case in CI.
   * - S7. Utilization measured before the spares exist
     - Utilization is measured at global placement, before the spares are
       placed.
     - low
     - Utilization is measured after they are placed, with and without
       them.
     - The spare report on the placed and final layouts, in the spare
       record: 56.05% and 55.59% in the partition, 55.88% and 55.02% in
       the spine.
   * - S8. The partition cannot reach 56% within its area
     - The partition stands at 56.5% on the site grid. Widening it by
       4.80 um for its spares gives about 989,000 um2 against its locked
       990,000, while exactly 56% would need about 9.7 um and break that
       limit.
     - low
     - The partition keeps its Release 1.0 utilization and grows by ten
       sites.
     - The partition's sign-off: 989,024 um2 of die, and 56.05% of its rows
       after placement against 56.1% in Release 1.0.

Review of the power recovery (Release 3.0)
------------------------------------------

Release 3.0 takes power out of the die on the workload and brings the frame
start interrupt of Release 2.2 into the main line. Its plan was worked
through in the same way before the RTL changed.

.. list-table::
   :header-rows: 1
   :widths: 14 34 9 25 18

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - P1. A stall reads the next pixel's words
     - A read enable taken only from a register beside the SRAM pins holds
       through a stall, since that register runs on the ``pix_run`` gated
       clock. Pixel 37 at phase (1,1) is read at edge E1, ``pix_run`` falls
       before E2, and at E2 all four banks read the address of pixel 38,
       so pixel 37 is filtered with the wrong neighbourhood. The workload
       runs never stall.
     - high
     - ``B_MEN`` of each bank is its need register AND ``pix_run``. The
       read register of a bank holds unless its bank was read at the last
       running edge. ``pix_run`` is timed through that gate to the four
       ``B_MEN`` pins within its 3.6 ns budget.
     - The partition's stall bench (``make ref-stall``, in CI): stalls of
       one cycle, seven cycles and random lengths at every phase pair and
       parity, each result against the model, with assertions on
       ``B_MEN`` during a stall, the banks read per phase and the read
       registers. The fault "``B_MEN`` without ``pix_run``" fails the
       locked bench's ``stalls`` run and the stall bench. The port budgets
       of ``pix_run`` in all four placements.
   * - P2. The figure rests on an unnamed stimulus
     - About four fifths of the top's ``power_mw`` (171.7 of 218.8 mW)
       comes from the partition's own run. A changed seed or test there
       would move the figure with no change of the design.
     - medium
     - Both runs keep Release 2.1's stimulus, plusargs, seed and period,
       and the partition's bench is locked with the top's. The figure is
       stated as the top's own power plus four partition runs.
     - ``make power-cross-check``: ``u_ref0`` on the top's workload through
       a partition configuration whose bench names the instance, beside
       the partition's own run (``runs/power_recovery.rst``).
   * - P3. Gating list and goal not derived
     - The plan listed groups that are gated already, and bank-selective
       reads alone give about 20 mW of a 33 mW goal, with no estimate for
       the rest.
     - medium
     - The baseline lists the ungated registers of 8 bits or more with
       their load share, measured on both workloads. The goal is 10%
       (196.9 mW) and every justified means is taken.
     - ``make register-activity`` and ``make power-units`` on the Release
       2.1 runs, and the top's sign-off goal ``power_mw`` at most
       196.9 mW.
   * - P4. Equivalence with Release 2.2 cannot hold at the SRAM pins
     - Bank-selective reads change ``ref_read``'s and the partition's SRAM
       enable pins by design, so a proof at those ports gives a
       counterexample.
     - medium
     - Units changed only by clock gating are proved at their ports from
       reset. The read path is proved at its interpolated luma and chroma
       with the SRAM outputs as shared free inputs. The enable pins rest on
       the benches and the stall cases.
     - ``make gating-proofs`` against the RTL of Release 2.2 (every gated
       unit equivalent, ``top_frame`` after its send gate was mended), in
       CI with its bad case. The read path on block pixels: ``make
       read-path-model-check`` proves it equivalent in about 13 minutes,
       while ``make read-path-proof`` ends undecided and is listed so
       (``runs/power_proofs.rst``).

Three questions could not be settled by reading, and each was settled by a
run. The partition's read duty on the workload is 0.968 at Release 2.1 and
0.544 at Release 3.0, from the sign-off runs' activity. The unread banks'
read registers, which have no reset, leave no unknown at a result in a
four-state simulation of the routed partition netlist on the stall bench
(``make ref-gate-xcheck``, one of the project's own checks). Hold at
the new ``B_MEN`` drivers is in the partition's sign-off at the fast corner,
whose worst hold slack is listed in ``runs/power_recovery.rst``.

Review of the 150 MHz speed grade (Release 4.0)
-----------------------------------------------

Release 4.0 closes the same design at 6.667 ns, so that one layout serves a
1920x1200p60 camera head at 150 MHz and the 1080p60 head at 137 MHz. Its
plan was worked through in the same way before the RTL changed.

.. list-table::
   :header-rows: 1
   :widths: 14 34 9 25 18

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - G1. No room in the partition for a stage
     - The partition stood at 989,024 of its 990,000 um2 and at 56.34% of
       its rows against the 56.5% ceiling. Spending the read-to-sum path's
       spare cycle adds 29 to 57 flip-flops, 1,840 to 3,600 um2, which
       takes the rows to about 57.0% before any sizing.
     - high
     - An area ledger at each level. The partition adds a register only
       where one is removed, and the spare cycle only where the ledger pays
       for it. The read-to-sum path needed no stage, so ``REF_LATENCY``
       stays 48 and the partition adds no register.
     - The ledger and the utilization after placement in
       ``runs/speed_grade.rst``: the partition's rows at 55.85% with the
       spares in the same outline, and its final cells by kind against
       Release 3.0.
   * - G2. The tag FIFO's depth is a power of two
     - Any limit above 32 outstanding bursts built 64 entries, about
       30,000 um2 with its gates and multiplexer, against the top's
       16,154 um2 of cell headroom, while 32 bursts give about 850 pixels
       per 1,000 cycles at 108 cycles of latency.
     - high
     - A tag FIFO whose depth need not be a power of two, decided from the
       read-latency testbench with its area before the RTL changed: 44
       bursts (932 at 108 cycles, 10,646 um2). Issuing a released half's
       current rows first gave at most 842. One ledger holds the FIFO, the
       other stages and the sizing.
     - The read-latency testbench of two frames at 108 cycles, an extra
       bench of the top and a CI step, failing below 922, with the fault
       that leaves the limit at 32 (831). ``runs/speed_grade_fetch.rst``.
   * - G3. The power goal and the 137 MHz grade
     - The workload's 9,737 cycles take 64.92 us at 6.667 ns, so the cap of
       1.585 nJ a pixel is 200.0 mW, over the 196.9 mW goal that "every
       other target holds" kept, and no run at 7.299 ns would show the
       137 MHz grade against its goal.
     - medium
     - The 150 MHz goal is ``power_mw`` at most 200.0 mW with
       ``energy_per_pixel_nj`` at most 1.585. Both power runs move to
       6.667 ns with their stimulus, test and seed held. The same layouts
       are timed and their power run at 7.299 ns.
     - The goals in both sign-off configurations, and ``make grade-137``:
       one timing and one power run at each level at 7.299 ns, holding the
       die to 196.9 mW (``scripts/grade_figures.py``, with a bad case in
       CI).
   * - G4. The SRAM bound left out the derate and the clock lead
     - With the 5% late derate the SRAM's clock-to-output is 5.66 ns, so
       about 0.53 ns remains for wire and skew, and ``B_MEN``'s
       falling-edge setup, which a stall uses, is 0.46 to 0.97 ns. The
       plan also barred any offset between SRAM and register clocks, while
       the top's SRAM read registers rested on a lead of 0.07 to 0.08 ns.
     - medium
     - The bound with the derated arc and the falling-edge check. Each
       current-block half got its own read register beside its pins, and
       ``pix_run``'s budget in the partition fell from 3.6 to 3.0 ns. The
       lead of up to 0.3 ns stays a means; the lead of Release 3.0 sufficed,
       so no extra SRAM-input hold was spent at the fast corner.
     - The SRAM pin and ``B_MEN`` paths in the baseline and the final
       timing of ``runs/speed_grade.rst``, and the proof of the read
       registers against Release 3.0 (``make speed-proofs``, in CI with a
       bad case).

Four questions could not be settled by reading. The baseline settled how
many paths lay within 0.632 ns at each level and the slack of ``pix_run``
to ``B_MEN`` and of the top's SRAM read registers. The fabric's bandwidth
at 1200p60 was not measured: the testbenches' memory answers every read at
a fixed latency. The per-frame overhead rests on the two-frame
read-latency testbench, which counts one frame boundary for every 32
blocks against one for every 9,000 in a 1920x1200 frame.

Review of the square outline (Release 5.0)
------------------------------------------

Release 5.0 builds a second product, the same design in a die that fits a
2,400 x 2,400 um slot, beside the standard outline, from one RTL. Its plan
was worked through in the same way before the floorplans were written.

.. list-table::
   :header-rows: 1
   :widths: 14 34 9 25 18

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - D1. A fill-side stage would break the standard product's goals
     - The plan's means included a register stage in the spine on the fill
       side, and an RTL change goes into both products. The fill side is
       282 bits, about 17,900 um2 of scan flip-flops. The standard spine
       holds 559,955 um2 on 999,867 um2 of rows (56.00%), so it would go to
       57.8%, and widening it back to 56.5% gives a die of about
       5,544,000 um2, over the standard's 5,530,000 goal. A partition stage
       of 128 bits (about 8,100 um2) fits neither the 3,480 um2 of cells to
       56.5% nor the 976 um2 of die under the locked 990,000.
     - high
     - No spine stage by default, and the read-beat registers that exist
       placed down the spine. A new stage only as a parameter whose
       standard value leaves Release 4.0's netlists unchanged, paid for in
       the square product's ledger, and a partition change paid for by a
       register removed. Each level of both products keeps an area ledger.
     - The trial in ``runs/square_outline.rst``, with utilization with
       spares, cell area and die area of both products against every goal.
       Global route and timing called for no stage, so the RTL is
       unchanged and the read-latency testbench at 108 cycles runs on it
       in CI; the ledger shows both products against Release 4.0.
   * - D2. The square partition's views match the standard's rebuilt names
     - The views flow names each view after its level, so the square
       partition's committed views (``tnr_ref_square_pins.csv``,
       ``tnr_ref_square_func_slow.sdc``) match the standard partition's
       rebuilt patterns ``views/tnr_ref_*.csv`` and ``views/tnr_ref_*.sdc``.
       The standard build has no such files, so the rebuilt check fails at
       ``tnr_ref`` and the standard product loses SIGNOFF PASS.
     - medium
     - The square product's views stand in ``views/square`` and its
       hand-off in ``build/handoff/square``, and each level's rebuilt
       entries name only its own views.
     - With both products' views committed, ``signoff run
       signoff/tnr_ref.toml --only rebuilt`` with its own ``--out`` passes
       its 10 items, and so do both products' full sign-off runs.

The review could not settle six questions by reading; the trial settled
them. An upright partition SRAM's Metal4 supply stripes, parallel to the
Metal5 straps, were joined only by stacked vias to the core's TopMetal1
straps, and the chosen arrangement keeps the standard SRAM grid. In the
516.96 um spine the south SRAM's supply pins reach the spine's TopMetal1
straps as the north one's do: the flow's grid checks find every supply pin
joined, and the square top's static drop is 0.175%. The
stacked arrangement with the pairs 20 um apart filled 56.63% of its rows,
and back to back across one halo 56.00%. Its east column carried the
channels' nets with no overflow. The square partition's clock reaches its
registers at 1.25 ns on average at the slow corner (1.48 ns in the
standard), and the top's tree balances it, with 0.489 ns of skew across
the square die against 0.353 ns in the standard one. The square top's repair took
the cell area given in the ledger. The read-latency figure with an added
fill-side cycle was not measured, since no stage was added; the figure
without one stays 932 pixels per 1,000 cycles.
