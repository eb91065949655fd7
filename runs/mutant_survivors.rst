Surviving mutants of the top
============================

The top's mutant check draws 30 mutants over all modules and 20 more in
control logic, over the top's RTL with the partition's inside it. On the
main line at the start of Release 4.0 (commit c51f95c, the RTL of
Release 3.0 timed at 6.667 ns) it catches 27 of 30 and 18 of 20, and the same
five mutants survive as at Release 3.0. Each of them now has a proof, a bench
that catches it at the partition's ports, or both, except mutant 103, whose
proofs end undecided. None of them can be caught at the top's ports, so the
top's counts stay where they were.

You rerun the check with::

    signoff run signoff/tnr_top.toml --only lock,design,bench,mutants,coverage --out build/mut

and the proofs and benches of this record with ``make mutant-proofs``,
``make mutant-model-check MUTANT=...`` and ``make mutant-bench MUTANT=...``
(each case is a folder of ``tests/cases`` with the mutant as a patch of the
RTL and a ``mutant.mk`` naming its harness and bench). The draw follows the
RTL, so after the changes of the fetch and the partition for Release 4.0 the
survivors can differ, and a patch that no longer applies fails its proof.
The sign-off run of the top on the Release 4.0 RTL and layouts (``signoff
run signoff/tnr_top.toml --record``) caught 27 of 30 and 18 of 20 again,
and its survivors are the same five mutants, the sum position one drawn as
number 26 there.

The survivors
-------------

The changes are as the check's report gives them.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - At the top's ports
     - Covered by
   * - 5
     - ``rtl/ref_fill.sv:183``: ``u_ref1.u_fill.next_position[5]``
       inverted in ``next_position < 7'sd0``, in the logic of
       ``u_ref1.u_fill.repeated``
     - equivalent
     - proof at the ports of ``ref_fill`` (equivalence checker, CI)
   * - 6
     - ``rtl/fetch_sequencer.sv:106``: ``u_fetch.u_sequencer.reference_part``
       is never reset
     - equivalent
     - proof of the row sequencer as the fetch drives and reads it (model
       checker, CI)
   * - 27
     - ``rtl/ref_position.sv:19``: ``u_ref2.u_residual.u_sum_position.active``
       stuck at 1 in ``end else if (active) begin``
     - equivalent
     - proof of the residual window (model checker, CI), and the
       partition's power-up bench at ``res_valid``
   * - 103
     - ``rtl/ref_position.sv:21``: ``index != 8'd255`` stuck at 1, in the
       logic of ``u_ref2.u_residual.u_row_position.active``
     - equivalent by reading; not proved
     - open: both proofs undecided, and no bench can see it
   * - 108
     - ``rtl/ref_residual.sv:33``: ``!rst_n`` stuck at 0 in
       ``pix_run || !rst_n``, in the logic of
       ``u_ref0.u_residual.u_run_gate.enable``
     - equivalent from any reset edge; not proved
     - the partition's power-up bench at ``res_valid``; both proofs
       undecided

Mutant 5
~~~~~~~~

A signed comparison with zero reads only the sign bit, bit 6 of the 7-bit
position, so inverting bit 5 changes nothing. The check's own proof runs on
the whole top and did not finish within its minute. At the ports of
``ref_fill`` alone the equivalence checker proves it from reset in about a
second (``tests/cases/fill_sign_mutant``). Every partition holds the same
unit, so the proof covers ``u_ref1`` and the three other copies. The bad
case inverts the sign bit instead and is refused at ``bank_data``.

Mutant 6
~~~~~~~~

After a reset the vector queue is empty, and vectors come in only once the
frame control has sent the configuration that follows a start, so no row is
launched before the first frame start, and that start clears the counter.
The row register does take the counter at every ``advance``, valid or not,
but the address stages and the read master take a row only with its valid
bit.

The equivalence checker did not decide the whole top with the partitions as
boxes: it found no relation between the registers within its 600 s budget
and named ``reference_part`` as the suspect (``tools/proof_logs.rst`` gives
the command and its lines). The model checker proves
``tests/sequencer_harness.sv``, the sequencer with vectors only after a frame
start and its row fields only with ``row_valid``, with every register
without a reset starting at any value, in about 8 s::

    Invariant F[55] : 684 clauses with 0 flops (out of 397) (cex = 0, ave = 12.55)
    Property proved.  Time =     8.23 sec

Without the frame-start condition on the vectors the same miter fails at
frame 5 (run by hand), which shows that the unreset counter does start free.
The bad case clears the counter to 1 at a frame start and fails at frame 7.

Mutant 27
~~~~~~~~~

The sum position counter runs on after a block's last pixel, so the
partition's ``sum_valid`` and ``res_valid`` rise between blocks and soon
after a reset, and the window sum takes other values there. Within a block
the counter starts from zero at ``start_sum`` as before. The top reads
``res_valid`` only in an assertion, which the mutant check leaves out, and
takes ``res_*`` only in its own arrival cycles.

``tests/residual_sum_harness.sv`` drives ``ref_residual`` from a start line
as ``tnr_ref`` does, with luma, current luma, clip level and last row free in
every cycle. ``tests/residual_sum_miter.sv`` compares the window sum
wherever the RTL's ``sum_valid`` is high. The weight and output stages carry
the sum and that bit through the same number of running edges to ``res_*``
and ``res_valid`` (the partition's own latency check holds them so), which is
what the top reads. With the harness's registers free on each side, signal
correspondence pairs nothing and the model checker had no answer after
30 minutes. From a start of zeros on both sides, as the sign-off command's
own mutant proofs start, it proves it in about 4 s::

    Invariant F[22] : 74 clauses with 0 flops (out of 592) (cex = 0, ave = 8.60)
    Property proved.  Time =     3.70 sec

The partition's ports show the mutant, so it also has a bench there. The
power-up bench (``tests/ref_power_up_tb.sv``) fails on it in all six runs of
``make mutant-bench MUTANT=tests/cases/sum_count_mutant/mutant.patch``, first
with ``res_valid 1 in running cycle 7, expected 0``. The bad case of both
harnesses starts the sum counter at column 1 and is refused by both tools.

Mutant 103
~~~~~~~~~~

The row position's active flag never falls, so between blocks the line
buffer repeats line 16 instead of taking the residual whenever the row
counter passes the block's last picture row. The window of a block reads
only rows of that block, since the column sums clamp at rows 0 and 15, so
the results in the top's arrival cycles do not change. At the partition's
ports only ``res_*`` while ``res_valid`` is low change, which the interface
leaves free, so no bench may hold them and the power-up bench passes on it
(which ``tests/cases/mutant_bench_bad`` checks).

Both proofs end undecided, and it stays open:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - equivalence checker, the partition as the top reads it
       (``tests/partition_result_harness.sv``)
     - undecided after about a minute, on a configuration register of the
       mutant without a partner (``tools/proof_logs.rst``)
   * - model checker, residual window from a start of zeros
     - undecided at 1,800 s, frame 183
   * - the same by hand, with starts spaced 256 running cycles as the
       interface allows, and then also with lemmas that tie the line
       entries to the row and column counters
     - undecided at 900 s and 600 s

The proof needs an invariant that relates each of the 32 line entries to the
row and column counters, which the model checker did not find.

Mutant 108
~~~~~~~~~~

The residual's clock gate no longer opens in reset. The gate's reset term
serves simulation only: a flip-flop with an asynchronous clear is cleared in
silicon while ``rst_n`` is low whatever its clock does, and in simulation at
the clear's falling edge. The term matters only where the clear has no edge,
a simulation from a random start with ``rst_n`` low from time zero, where
the flip-flop clears at its next clock edge.

* The top's mutant check runs each bench from all ones. The partitions'
  reset and their synchronizers then start high and fall once the clock
  runs, so every clear sees an edge and the mutant does nothing.
* The gate-level check runs from three random starts, but on the netlist of
  the RTL, never on a mutant.
* At the top's ports even a random start cannot show it. Until ``pix_run``
  first rises the residual's ``sum_valid`` and its three position counters
  keep their drawn values. That reaches ``res_valid``, which the top reads
  only in an assertion, and data outside any block. This was found by
  reading; no top-level run from a random start was made on the mutant.

At the partition's ports it shows. The power-up bench holds ``rst_n`` and
``pix_run`` low from time zero, as the top does, with every register drawn
at random, and checks that ``res_valid`` stays low until a block's first
result. With the synchronizer bypassed, as test mode does, no clear sees an
edge. ``make mutant-bench MUTANT=tests/cases/residual_gate_mutant/mutant.patch``
fails in 4 of 6 runs, all four with the bypass, with ``res_valid 1 in running
cycle 5, expected 0``; the runs through the synchronizer pass, since its
stages drawn high fall at the first edge. The partition's sign-off runs the
bench as an extra bench of its mutant and coverage checks, ten times from
the simulator's own random starts, eight of them with the bypass.

In silicon the two are alike after any reset, but neither proof from reset
closed. The equivalence checker on the partition as the top reads it was
undecided within its 600 s budget, and the model checker on the residual
window had no answer after 1,800 s (frame 182). During reset the RTL's gate
clocks the unreset residual, line and column registers while the mutant's
does not, and the proof would need the same line invariant as mutant 103.

Mutant checks before and after
------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - All mutants caught
     - Control mutants caught
   * - Top, before (commit c51f95c)
     - 27 of 30 (26 with the locked bench alone)
     - 18 of 20 (17 with the locked bench alone)
   * - Top, after (commit 252ef11, the same RTL)
     - 27 of 30 (26)
     - 18 of 20 (17)
   * - Partition, with the power-up bench
     - 29 of 30, 2 others proved equivalent
     - 18 of 20, 1 other proved equivalent

The top's counts cannot move, because every bench of the top watches its
ports, where the five survivors do not show. The partition's own draw
contains none of the five, and its counts with the power-up bench equal
those of its own bench alone. Its survivors there (18, 95 and 99) were not
looked at for this record.

CI and what was not run
-----------------------

``make test`` now runs ``make mutant-proofs`` (the current-block writer's
mutant of Release 2.0 and mutants 5, 6 and 27, about 20 s), the bad cases of
the three harnesses and of the bench check, ``make ref-power-up`` and the
benches on mutants 27 and 108, about a minute in all. The undecided proofs
of mutants 27, 103 and 108 on the partition as the top reads it, and those
of 103 and 108 on the residual window, run outside it and are listed here as
undecided, not as passes.

Not run for this record: the partition's locked bench on any of the
mutants, the gate-level check, and the rest of the sign-off of either level.
The proofs of mutants 27, 103 and 108 start registers without a reset at
zero, not at any value.
