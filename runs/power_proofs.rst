Equivalence of Release 3.0's power changes
==========================================

Release 3.0 changes the RTL for power in two ways: bank-selective reads in
``ref_read``, and clock gates on wide registers that loaded in every cycle
without need, in both levels. Each change is proved against Release 2.2 from
reset. Release 2.2's RTL is taken from the main line's commit 92b6ad1 with
that commit's frame-start patch applied, since the patch held Release 2.2's
changes to the top units. The new side is synthesized as the flow does. The partition's SRAM
enable pins differ by design and are left to the benches and the stall
cases.

You run the proofs with ``make gating-proofs`` (every unit of
``GATING_UNITS``), ``make gating-proof UNIT=name``, ``make read-path-proof``
and ``make read-path-model-check``. Each leaves ``equivalent``, ``different``,
``undecided`` or ``failed`` in the ``verdict`` file of its folder under
``build/proofs``. Only ``equivalent`` passes.

Gating proofs
-------------

All figures are from one run of ``make gating-proofs THREADS=2`` on the RTL
with the partition's bank-selective read and gates and the top's gates. The
times include both syntheses.

.. list-table::
   :header-rows: 1

   * - Unit
     - Compared at
     - Verdict
     - Time (s)
   * - ``ref_fill``
     - its ports, each bank's write address and data only with its write
     - equivalent
     - 22
   * - ``tnr_ref``
     - its ports and SRAM pins, with Release 2.2's ``ref_read`` and
       ``ref_fill``, clears from the reset synchronizer
     - equivalent
     - 43
   * - ``top_frame``
     - its ports
     - equivalent, after the gate's enable was mended (first different)
     - 1
   * - ``apb_regs``
     - its ports (both clocks and resets)
     - equivalent
     - 2
   * - ``fetch_read_data``
     - its ports
     - equivalent
     - 3
   * - ``fetch_read_master``
     - its ports
     - equivalent
     - 1
   * - ``fetch_sequencer``, ``fetch_vector``
     - their ports, with ``fetch_block_counter`` inside
     - equivalent
     - 1 and 0
   * - ``filter_own``, ``filter_pack``, ``filter_write``
     - their ports
     - equivalent
     - 1, 3 and 1
   * - ``top_filter``
     - its ports, with ``filter_start`` inside
     - equivalent
     - 28

``filter_start`` and ``fetch_block_counter`` gained a ``scan_en`` port for
their new gates, which the checker refuses to pair with Release 2.2's ports,
so they are proved inside the units that hold them. The whole run takes
about 110 s. The frame-start fold alone (``top_frame``, ``apb_regs``,
``apb_register_file`` and ``tnr_top`` before any gate) was proved equivalent
too, in 1 to 46 s.

``ref_fill`` at its ports
~~~~~~~~~~~~~~~~~~~~~~~~~

The plain proof of ``ref_fill`` was different at ``bank_address[11]``, with
bank 0's new word gate as the suspect (``tools/proof_logs.rst``). The gated write address and data now hold the last write's word, where
Release 2.2 loaded them in every cycle. Port A reads them only while its
enable is high, so ``tests/fill_write_harness.sv`` shows them only then, as
the current-writer harness does for the current-block buffer. The bad case
``tests/cases/gating_proof_bad`` opens the word gate on the registered write,
one cycle late, and is refused as different in 7 s.

``tnr_ref`` and the end of a clear
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With its changed submodules at Release 2.2, the partition differs only by its
configuration input gate. That proof was first different at ``res_c``, and a
plain load enable in place of the gate gave the same verdict. ``ref_config``
opens its gates in reset, and the checker lets a clock edge count as the one
at which a clear ends. At such an edge the configuration registers would take
the input registers' data, which now hold their last write. In the partition
every clear comes from the reset synchronizer, whose output changes after a
clock edge, never at one. With the checker told so (``tools/README.rst``) the
proof is equivalent. Scan mode, where ``test_mode`` bypasses the synchronizer, is
held off in every proof.

``top_frame`` was different
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The send gate first opened on ``sending``. Release 2.2 loaded ``cfg_addr``
and ``cfg_data`` only while sending and not starting, so a start that meets
a running send (a ``frame_done_event`` within the 35 cycles of the send, and
a new start at once) would load the next point of the old curve where
Release 2.2 held the last one. The checker named ``cfg_addr[0]`` and the new
``u_send_gate`` as the only suspect (``tools/proof_logs.rst``). In the top
such a start cannot come, because a frame's vectors are enabled only once
its send is done, so it cannot end within the send. The unit must still
equal Release 2.2 at its ports, so the gate now opens on ``sending &&
!start_now`` (commit 279cb77), and ``make gating-proof UNIT=top_frame``
proves it equivalent from reset.

Read path
---------

``tests/read_path_harness.sv`` holds ``ref_read`` and ``ref_interp``, with the
four SRAM read outputs as free inputs shared by both sides. The bank enables
and addresses are left open.

Comparing luma and chroma in every cycle was different in the first cycles
after reset. Outside a block, and in the pipeline's first cycles, Release 2.2
interpolated whatever the banks gave, while Release 3.0 holds the words of
banks that it did not read. The harness therefore counts the 256 pixels of
each block from ``block_start`` as the read counts them, carries the mark six
running edges to the interpolation's output, and compares luma and chroma only
there. Inputs are not constrained: ``block_start`` and ``pix_run`` are free in
every cycle. That the partition takes no result from the other cycles rests
on the benches, which compare every result with the model, and not on this
proof.

.. list-table::
   :header-rows: 1

   * - Run
     - Settings
     - Result
   * - ``make read-path-proof``, harness marking the pixels with the
       partition's start line and position counter
     - equivalence checker, budget 600 s
     - undecided at 556 s, no relation found between the registers, and
       no trace that parts the designs
   * - the same job, by hand
     - registers without a reset starting equal in both designs, 300 s
     - undecided at 271 s
   * - the same job, by hand
     - registers without a reset free after the reset, 300 s
     - undecided at 270 s
   * - the same job, by hand
     - no edge taken as the end of a clear, 300 s
     - undecided at 270 s
   * - bad case, column tap judged by the row's parity
     - equivalence checker
     - different, in 1 s

The equivalence holds only under a condition: the words of a bank are equal
on both sides when the pixel in flight selects that bank. The checker looks
for relations between registers and found none. ``make read-path-model-check``
therefore gives the same harness to the model checker, which the equivalence
checker's undecided verdict lets stand in here. ``tests/read_path_miter.sv``
puts both releases in one miter with reset held over the first two edges and
registers without a reset starting at any value. The gated clocks need the
multiclock model, so the clock gates are modelled as the library gate
(``tests/clock_gate_model.sv``). ``tests/read_path.sby`` builds the miter as
an AIGER, and ABC reduces it by signal correspondence and proves it by
property-directed reachability (``fold; strash; scorr; pdr``).

The harness first marked the pixels with the partition's start line and
position counter. The model checker then had to relate that counter to each
read's own, and did not finish. The harness now counts as the read counts, so
signal correspondence pairs the counters, and the proof closes.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - harness with the start line and position counter, PDR alone, in
       ABC's anytime mode
     - no result after 8 and 20 minutes (stopped), no counterexample
   * - the same, signal correspondence and then PDR
     - no result after 10 minutes (stopped at frame 200)
   * - harness that counts as the read counts, PDR alone, anytime mode
     - no result after 15 minutes (stopped)
   * - the same, signal correspondence and then PDR
     - proved in 634 s, invariant at frame 400 with 4,793 clauses
   * - ``make read-path-model-check``
     - equivalent: proved in 768 s, invariant at frame 400 with 4,793
       clauses, about 13 minutes in all
   * - bad case, column tap judged by the row's parity
     - different, asserted in frame 21, in 0.3 s

CI
--

``make test`` runs the gating proofs (about 110 s) and both bad cases (about
10 s). The read-path proofs stay out of it: the equivalence checker spends its 600 s
budget to end undecided, and the model check takes about 13 minutes.

Open and not run
----------------

Under the equivalence checker the harness that counts as the read counts also
ended undecided, at 545 s of its 600 s budget. The gating proofs hold ``scan_en`` and
``test_mode`` at 0, so the gates' test enables rest on the scan shift
simulation. The proofs cover the RTL: the netlists are compared with it by the
flow's own equivalence step.
