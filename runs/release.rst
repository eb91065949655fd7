Release 1.0
===========

The release runs read a clean checkout whose build folder started empty.
The checkout was made at commit bafff7f, and ``make handoff`` built both
levels and their hand-off views there in 15 minutes. Its final DEF and
netlist of each level, and every text view, equal those of the working
build byte for byte. The checkout was then brought to commit f49e0e8, which
records the sign-off figures of those layouts and changes no input of the
build, so ``make`` rebuilt nothing.

Release runs
------------

``signoff run signoff/tnr_ref.toml --release``, 2 min 53 s::

    figures: synth_cells=12131 die_area_um2=9.8436e+05 core_area_um2=9.6745e+05 cell_area_um2=3.1701e+05 wire_length_um=1.0814e+06 power_mw=42.542 period_ns=7.299 setup_slack_ns=0.30113 hold_slack_ns=0.058952 timed_endpoints=13337 exceptions=6 excepted_endpoints=862 max_delays_ns=7.299
    SIGNOFF PASS tnr_ref: 31 passed; not applicable: frozen, levels, faults

``signoff run signoff/tnr_top.toml --release``, 9 min 17 s::

    figures: bench_pixels_per_kcycle=1000 synth_cells=26664 die_area_um2=5.781e+06 core_area_um2=1.5059e+06 cell_area_um2=7.7703e+05 wire_length_um=2.7961e+06 power_mw=239.19 period_ns=7.299 setup_slack_ns=0.36522 hold_slack_ns=0.059202 timed_endpoints=37462 exceptions=14 excepted_endpoints=5680 max_delays_ns=67.299
    SIGNOFF PASS tnr_top: 32 passed; not applicable: frozen, faults

At a release the mutant check counts each level's own testbench alone. It
passed with the partition-level bench catching 29 of 30 mutants (18 of 20 in
control logic) and the top-level bench 26 of 30 (17 of 20). The top's DRC
at a release leaves out the kit's extra rules, which the ordinary runs below
read. The rebuilt check compared the 10 and 8 committed text views with the
built ones, and the record check the main figures with
``runs/signoff.csv``.

A first pair of release runs on the same checkout, made before the locked
limits were reachable from it, gave the same verdicts with the lock check
not applicable (6 min 40 s and 9 min 39 s).

Ordinary sign-off
-----------------

``make signoff`` on the same checkout ran the ordinary sign-off of both
levels, with the kit's extra DRC rules at the top, and the project's own
checks, in 28 min 52 s (the layouts were already built)::

    figures: synth_cells=12131 die_area_um2=9.8436e+05 core_area_um2=9.6745e+05 cell_area_um2=3.1701e+05 wire_length_um=1.0814e+06 power_mw=42.542 period_ns=7.299 setup_slack_ns=0.30113 hold_slack_ns=0.058952 timed_endpoints=13337 exceptions=6 excepted_endpoints=862 max_delays_ns=7.299
    SIGNOFF PASS tnr_ref: 30 passed; not applicable: lock, frozen, levels, faults
    figures: bench_pixels_per_kcycle=1000 synth_cells=26664 die_area_um2=5.781e+06 core_area_um2=1.5059e+06 cell_area_um2=7.7703e+05 wire_length_um=2.7961e+06 power_mw=239.19 period_ns=7.299 setup_slack_ns=0.36522 hold_slack_ns=0.059202 timed_endpoints=37462 exceptions=14 excepted_endpoints=5680 max_delays_ns=67.299
    SIGNOFF PASS tnr_top: 32 passed; not applicable: frozen, faults
    flat timing func slow: setup 0.302 ns TNS 0.000 ns (boundary 1.275), hold 0.097 ns TNS 0.000 ns (boundary 0.643): pass
    flat timing func fast: setup 2.306 ns TNS 0.000 ns (boundary 3.874), hold 0.059 ns TNS 0.000 ns (boundary 0.190): pass
    clock report func slow: clk insertion delay 2.333 ns (under 5.1), skew 0.291 ns (within 0.6) over 19525 sinks
    clock report func fast: clk insertion delay 1.009 ns (under 5.1), skew 0.145 ns (within 0.6) over 19525 sinks
    own checks: 4 passed, 0 failed

The partition's run started before the locked limits were reachable from
the checkout, so its lock check reads not applicable there; the release
runs above passed it at both levels.


Release 1.1
===========

Release 1.1 adds ``REFERENCE_ENABLE`` as a functional ECO on the released
top (``runs/tnr_top_eco/reference_enable.rst``). A clean checkout of commit
be4f133 with an empty build folder ran ``make signoff`` in 51 minutes: it
built both levels of Release 1.0 and their hand-off views, signed them off,
ran the own checks, and then built the ECO, its hand-off views, its
sign-off run and the own checks on the changed top. It ended with exit
status 0. The released top's and the changed top's DEF and netlist, and the
changed top's text views, equal those of the working build byte for byte.
The Release 1.0 part gave SIGNOFF PASS at ``tnr_ref`` (31 passed) and
``tnr_top`` (32 passed), with figure lines equal to those of the release
runs above, and all four own checks passing. The ECO part gave::

    figures: bench_pixels_per_kcycle=1000 synth_cells=26835 die_area_um2=5.781e+06 core_area_um2=1.5059e+06 cell_area_um2=7.7976e+05 wire_length_um=2.8078e+06 power_mw=239.27 period_ns=7.299 setup_slack_ns=0.36522 hold_slack_ns=0.058742 timed_endpoints=37504 exceptions=14 excepted_endpoints=5710 max_delays_ns=67.299
    SIGNOFF PASS tnr_top_eco: 34 passed
    SCAN SHIFT PASS: tnr_top
    flat timing func slow: setup 0.302 ns TNS 0.000 ns (boundary 1.259), hold 0.097 ns TNS 0.000 ns (boundary 0.679): pass
    flat timing func fast: setup 2.305 ns TNS 0.000 ns (boundary 3.869), hold 0.059 ns TNS 0.000 ns (boundary 0.205): pass
    clock report func slow: clk insertion delay 2.339 ns (under 5.1), skew 0.293 ns (within 0.6) over 19533 sinks
    clock report func fast: clk insertion delay 1.011 ns (under 5.1), skew 0.147 ns (within 0.6) over 19533 sinks
    RESET XCHECK PASS
    own checks of tnr_top_eco: 4 passed, 0 failed

``signoff run signoff/tnr_top_eco.toml --release`` on the working build,
whose layout is the same, took about 12 minutes::

    figures: bench_pixels_per_kcycle=1000 synth_cells=26835 die_area_um2=5.781e+06 core_area_um2=1.5059e+06 cell_area_um2=7.7976e+05 wire_length_um=2.8078e+06 power_mw=239.27 period_ns=7.299 setup_slack_ns=0.36522 hold_slack_ns=0.058742 timed_endpoints=37504 exceptions=14 excepted_endpoints=5710 max_delays_ns=67.299
    SIGNOFF PASS tnr_top_eco: 34 passed

At the release the mutant check counted the changed top's own testbench
alone, with the default draw: 27 of 30 caught, 17 of 20 in control logic.
The faults check caught the 12 faults planted in the changed lines, the
frozen check kept ports, pins, pin order, outline, placement and clock tree
(244 cells added, none moved or removed, 628 nets rerouted), and the
rebuilt check compared the 8 committed text views of the changed top.

Release 2.0
===========

Release 2.0 is the compact top (``runs/tnr_top/area_recovery.rst``). A
clean checkout of commit 06d49d8 with an empty build folder ran ``make
signoff`` in 52 minutes to exit status 0. It built both levels and their
hand-off views, checked the partition's port budgets in the four
placements, signed both levels off and ran the own checks. The DEFs and
netlists of both levels and the top's committed text views equal those of
the working build byte for byte::

    PORT BUDGETS PASS
    figures: synth_cells=12131 die_area_um2=9.8436e+05 core_area_um2=9.6745e+05 cell_area_um2=3.1701e+05 wire_length_um=1.0814e+06 power_mw=42.542 period_ns=7.299 setup_slack_ns=0.30113 hold_slack_ns=0.058952 timed_endpoints=13337 exceptions=6 excepted_endpoints=862 max_delays_ns=7.299
    SIGNOFF PASS tnr_ref: 31 passed; not applicable: frozen, levels, faults
    figures: bench_pixels_per_kcycle=1000 synth_cells=21173 die_area_um2=5.4741e+06 core_area_um2=1.2014e+06 cell_area_um2=6.0259e+05 wire_length_um=2.5564e+06 power_mw=216.56 period_ns=7.299 setup_slack_ns=0.3865 hold_slack_ns=0.049046 timed_endpoints=28971 exceptions=14 excepted_endpoints=5552 max_delays_ns=67.299
    SIGNOFF PASS tnr_top: 33 passed; not applicable: frozen
    SCAN SHIFT PASS: tnr_ref
    SCAN SHIFT PASS: tnr_top
    FLAT TIMING PASS
    CLOCK REPORT PASS
    RESET XCHECK PASS
    own checks: 4 passed, 0 failed

``signoff run signoff/LEVEL.toml --release`` on the same clean build,
each level in a run of its own::

    SIGNOFF PASS tnr_ref: 31 passed; not applicable: frozen, levels, faults
    figures: bench_pixels_per_kcycle=1000 synth_cells=21173 die_area_um2=5.4741e+06 core_area_um2=1.2014e+06 cell_area_um2=6.0259e+05 wire_length_um=2.5564e+06 power_mw=216.56 period_ns=7.299 setup_slack_ns=0.3865 hold_slack_ns=0.049046 timed_endpoints=28971 exceptions=14 excepted_endpoints=5552 max_delays_ns=67.299
    SIGNOFF PASS tnr_top: 33 passed; not applicable: frozen

At the release the mutant check counted the top's own testbench alone, the
read-latency bench left out as the command does at a release: 27 of 30
caught (90%), 16 of 20 in control logic (80%). The top's release run notes
that the kit's extra DRC rules were not run, as the command leaves them out
of a release of over 10,000 cells; the ordinary run above ran them, 862
KLayout rules against 590, with no marker.

Release 2.1
===========

Release 2.1 puts spare cells into both levels (``runs/spare_cells.rst``). A
clean checkout of commit 0c37373 with an empty build folder ran ``make
signoff`` in 35 minutes to exit status 0, with both levels laid out afresh
for their spares. The DEFs and netlists of both levels equal those of the
working build byte for byte::

    PORT BUDGETS PASS
    figures: synth_cells=12131 die_area_um2=9.8902e+05 core_area_um2=9.7207e+05 cell_area_um2=3.1937e+05 wire_length_um=1.1023e+06 power_mw=42.924 period_ns=7.299 setup_slack_ns=0.15588 hold_slack_ns=0.069402 timed_endpoints=13409 exceptions=6 excepted_endpoints=898 max_delays_ns=7.299
    SIGNOFF PASS tnr_ref: 31 passed; not applicable: frozen, levels, faults
    figures: bench_pixels_per_kcycle=1000 synth_cells=21168 die_area_um2=5.5091e+06 core_area_um2=1.2168e+06 cell_area_um2=6.0828e+05 wire_length_um=2.5673e+06 power_mw=218.82 period_ns=7.299 setup_slack_ns=0.44819 hold_slack_ns=0.067165 timed_endpoints=29219 exceptions=14 excepted_endpoints=5676 max_delays_ns=67.299
    SIGNOFF PASS tnr_top: 33 passed; not applicable: frozen
    SCAN SHIFT PASS: tnr_ref
    SCAN SHIFT PASS: tnr_top
    FLAT TIMING PASS
    CLOCK REPORT PASS
    RESET XCHECK PASS
    spares: pass, 0 faults in 9 islands
    spares: pass, 0 faults in 31 islands
    own checks: 5 passed, 0 failed

``signoff run signoff/LEVEL.toml --release`` on the same clean build, each
level in a run of its own::

    SIGNOFF PASS tnr_ref: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS tnr_top: 33 passed; not applicable: frozen

The release's mutant check counted the top's own testbench alone, as at
Release 2.0: 27 of 30 caught, 16 of 20 in control logic.

Release 2.2
===========

Release 2.2 is the frame start interrupt, a change of the metal layers
alone on the spare cells of Release 2.1 (``runs/tnr_top_irq/frame_start.rst``).
A clean checkout of commit 87c383f with an empty build folder ran ``make
signoff`` in 52 minutes to exit status 0. It built Release 2.1 at both
levels with its views, signed both off and ran the own checks, then
synthesized the patched RTL, made the change on the top's final layout,
signed the changed top off and ran the own checks on it. The DEFs and
netlists of both levels and of the changed top, and the list of spare cells
that the change takes, equal those of the working build byte for byte::

    PORT BUDGETS PASS
    SIGNOFF PASS tnr_ref: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS tnr_top: 33 passed; not applicable: frozen
    own checks: 5 passed, 0 failed
    irq route:   nets routed 47 (35 changed by the patch)
    irq route:   held nets rewired 0
    Spare cells taken by the change: 19, in build/tnr_top_irq/spares_used.txt
    SIGNOFF PASS tnr_top_irq: 33 passed; not applicable: rebuilt
    own checks of tnr_top_irq: 5 passed, 0 failed

``signoff run signoff/tnr_top_irq.toml --release`` on the working build of
the same layouts::

    SIGNOFF PASS tnr_top_irq: 33 passed; not applicable: rebuilt

The release's mutant check counted the changed top's own testbench alone:
27 of 30 caught, 16 of 20 in control logic. No mutant fell on the lines of
the change, which its seven faults cover.

Release 2.2, hand-off
=====================

The hand-off of Release 2.2 is commit f9e771c: the layouts of commit 87c383f
with the changed top's views (``make irq-views``) and the table of the masks
that the change redraws (``runs/tnr_top_irq/masks.txt``). A clean checkout of
f9e771c with an empty build folder ran ``make signoff`` in 71 minutes, beside
other runs. The DEFs of the Release 2.1 top and of the changed top equal
those of the working build byte for byte, and the changed top's text views
equal the committed ``views/tnr_top_irq_*`` files. The own checks passed at
both tops::

    PORT BUDGETS PASS
    own checks: 5 passed, 0 failed
    irq route:   nets routed 47 (35 changed by the patch)
    Spare cells taken by the change: 19, in build/tnr_top_irq/spares_used.txt
    own checks of tnr_top_irq: 5 passed, 0 failed

Every sign-off run failed its ``lock`` check alone, and the tops ``levels``,
which follows from the partition's verdict. The locked testbench is now
Release 2.2's, with the ``FRAME_START`` cases, while the checkout holds
Release 2.1's::

    SIGNOFF FAIL tnr_ref (not signed off): 30 passed; failed: lock; not applicable: frozen, levels, faults
    SIGNOFF FAIL tnr_top (not signed off): 31 passed; failed: lock, levels; not applicable: frozen
    SIGNOFF FAIL tnr_top_irq (not signed off): 32 passed; failed: lock, levels

Release 3.0
===========

Release 3.0 is the power recovery with Release 2.2's frame start interrupt
in the main line's RTL (``runs/power_recovery.rst``). A clean checkout of
commit c2d2c92 with an empty build folder ran ``make signoff`` in 63 minutes
to exit status 0. It built both levels to GDS with their views, signed both
off and ran the own checks. The final DEFs and netlists of both levels
equal those of the working build byte for byte::

    PORT BUDGETS PASS
    SIGNOFF PASS tnr_ref: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS tnr_top: 33 passed; not applicable: frozen
    own checks: 6 passed, 0 failed

The top's figure line of its recording run on the same layouts::

    figures: bench_pixels_per_kcycle=1000 synth_cells=20211 die_area_um2=5.4916e+06 core_area_um2=1.1995e+06 cell_area_um2=6.0885e+05 wire_length_um=2.5155e+06 power_mw=177.4 period_ns=7.299 setup_slack_ns=0.1312 hold_slack_ns=0.083293 timed_endpoints=29260 exceptions=14 excepted_endpoints=5548 max_delays_ns=67.299 energy_per_pixel_nj=1.5391

``signoff run signoff/LEVEL.toml --release`` on the working build of the
same layouts, each level in a run of its own::

    SIGNOFF PASS tnr_ref: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS tnr_top: 33 passed; not applicable: frozen

The release's mutant check counted the top's own testbench alone: 26 of 30
caught, 17 of 20 in control logic. A clean checkout of commit 2d6e2fd, with
the same layouts, was stopped during the top's sign-off run: a release run
on the working build had failed ``record`` on two excepted endpoints
(5,548 against 5,546 recorded from the layout before the send gate was
mended). The figures were recorded again from the final layout (commit
c2d2c92) before this run.

Release 4.0
===========

Release 4.0 is the 150 MHz speed grade (``runs/speed_grade.rst``). A clean
checkout of commit 4262234 with an empty build folder ran ``make signoff``
in 37 minutes to exit status 0. It built both levels to GDS with their
views, signed both off at 6.667 ns, ran the 137 MHz grade's timing and
power runs, and ran the own checks. The final DEFs and netlists of both
levels equal those of the working build byte for byte::

    PORT BUDGETS PASS
    SIGNOFF PASS tnr_ref: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS tnr_top: 33 passed; not applicable: frozen
    grade figures: build/grade_137/tnr_ref_timing/report.json: period 7.299 ns, setup +0.758 ns, hold +0.078 ns
    grade figures: build/grade_137/tnr_top_timing/report.json: period 7.299 ns, setup +0.795 ns, hold +0.068 ns
    grade figures: build/grade_137/tnr_top_power/report.json: top 41.02 mW without the partitions, and 4 copies of 33.49 mW from build/grade_137/tnr_ref_power/report.json
    grade figures: die power 174.99 mW (at most 196.9), workload energy 11193.9 nJ: pass
    own checks: 6 passed, 0 failed

The energy on that line adds the partition run's energy, whose workload is
a run of its own. Commit 179d4a0 takes the die's power over the top's
workload instead, which gives 12,440.3 nJ from the same reports, 1.519 nJ a
pixel. The power and its verdict are unchanged.

The top's figure line of its recording run on the same layouts::

    figures: bench_pixels_per_kcycle=1000 synth_cells=20731 die_area_um2=5.5207e+06 core_area_um2=1.2284e+06 cell_area_um2=6.0641e+05 wire_length_um=2.5839e+06 power_mw=191.25 period_ns=6.667 setup_slack_ns=0.16339 hold_slack_ns=0.067937 timed_endpoints=30176 exceptions=14 excepted_endpoints=5562 max_delays_ns=66.667 energy_per_pixel_nj=1.5339

``signoff run signoff/LEVEL.toml --release`` on the working build of the
same layouts, each level in a run of its own::

    SIGNOFF PASS tnr_ref: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS tnr_top: 33 passed; not applicable: frozen

CI on a clean checkout of commit 4262234 (``.ci/run`` with an empty home,
beside the clean sign-off run) passed 32 steps in 14.6 minutes, and on
commit f78dc13, which adds the corrected energy of the 137 MHz grade and
records, 32 steps in 13.9 minutes.

Release 5.0
===========

Release 5.0 adds the square outline beside the standard one
(``runs/square_outline.rst``). A clean checkout of commit 0c29e40 with an
empty build folder ran ``make signoff`` in 70 minutes to exit status 0. It
built all four levels to GDS with their views, held every port budget of
each partition in its four placements, signed all four levels off at
6.667 ns, ran the 137 MHz grade of both products, and ran the own checks
of both. The final DEFs and netlists of all four levels equal those of the
working build byte for byte, and those of the standard levels equal
Release 4.0's::

    PORT BUDGETS PASS
    PORT BUDGETS PASS
    SIGNOFF PASS tnr_ref: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS tnr_top: 33 passed; not applicable: frozen
    SIGNOFF PASS tnr_ref_square: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS tnr_top_square: 33 passed; not applicable: frozen
    grade figures: die power 174.99 mW (at most 196.9), workload energy 12440.3 nJ: pass
    grade figures: build/grade_137/square/tnr_ref_timing/report.json: period 7.299 ns, setup +0.884 ns, hold +0.083 ns
    grade figures: build/grade_137/square/tnr_top_timing/report.json: period 7.299 ns, setup +0.740 ns, hold +0.038 ns
    grade figures: die power 173.68 mW (at most 196.9), workload energy 12347.4 nJ: pass
    own checks: 7 passed, 0 failed
    own checks of tnr_top_square: 7 passed, 0 failed

The own checks now hold seven: the top floorplan check joins them. Flat
timing of the standard die read +0.126 ns setup and +0.055 ns hold, and of
the square die +0.108 ns and +0.039 ns; the clock report 2.591 ns of
insertion and 0.353 ns of skew in the standard die and 2.909 ns and
0.489 ns in the square one, at the slow corner.

``signoff run signoff/LEVEL.toml --release``, each level in a run of its
own, on the working build (``tnr_ref``, ``tnr_ref_square``,
``tnr_top_square``) and on the clean checkout's build (``tnr_top``, whose
working build held a partition report older than its partition's GDS)::

    SIGNOFF PASS tnr_ref: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS tnr_ref_square: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS tnr_top_square: 33 passed; not applicable: frozen
    SIGNOFF PASS tnr_top: 33 passed; not applicable: frozen

CI on a clean checkout of commit fdf1efd (``.ci/run`` with an empty home)
passed 39 steps in 14.9 minutes.

With both products' views committed, ``signoff run signoff/tnr_ref.toml
--only rebuilt`` with its own ``--out`` passed its 10 items (review
finding D2). ``signoff lock`` passes.

An earlier clean checkout, of commit 37cb4dc, failed at the square top's
views: its flat budget run found ``fill_data`` taking 4.452 of 4.4 ns. The
working build's square top had been placed with the first square
partition's views. Commit f0273f7 gives the square partition's fill
inputs 4.6 ns and places a top again when its partition's views change.

Release 5.1
===========

Release 5.1 times both products' dies flat at 7.299 ns on Release 5.0's
layouts (``flat_137.rst``). A clean checkout of commit 6fe88c5 with an
empty build folder ran ``make signoff`` in 66 minutes to exit status 0. It
built all four levels to GDS with their views, held every port budget of
each partition in its four placements, signed all four levels off at
6.667 ns, ran the 137 MHz grade of both products with the flat die, ran the
own checks of both and compared both dies' setup paths at the two grades.
The final DEFs and netlists of all four levels equal Release 5.0's (commit
f0273f7) byte for byte::

    PORT BUDGETS PASS
    PORT BUDGETS PASS
    SIGNOFF PASS tnr_ref: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS tnr_top: 33 passed; not applicable: frozen
    SIGNOFF PASS tnr_ref_square: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS tnr_top_square: 33 passed; not applicable: frozen
    grade figures: die power 174.99 mW (at most 196.9), workload energy 12440.3 nJ: pass
    grade figures: flat func slow: setup 0.757 ns TNS 0.000 ns (boundary 1.830), hold 0.154 ns TNS 0.000 ns (boundary 0.629): pass
    grade figures: flat func fast: setup 2.535 ns TNS 0.000 ns (boundary 3.770), hold 0.055 ns TNS 0.000 ns (boundary 0.211): pass
    grade figures: flat shift slow: setup 24.289 ns TNS 0.000 ns (boundary 24.721), hold 0.154 ns TNS 0.000 ns (boundary 0.629): pass
    grade figures: flat shift fast: setup 26.485 ns TNS 0.000 ns (boundary 26.661), hold 0.055 ns TNS 0.000 ns (boundary 0.211): pass
    grade figures: flat func slow: clk insertion delay 2.591 ns (under 5.1), skew 0.353 ns (within 0.6) over 17804 sinks
    grade-137 of the standard product: pass
    grade figures: die power 173.68 mW (at most 196.9), workload energy 12347.4 nJ: pass
    grade figures: flat func slow: setup 0.740 ns TNS 0.000 ns (boundary 1.925), hold 0.169 ns TNS 0.000 ns (boundary 0.666): pass
    grade figures: flat func fast: setup 2.417 ns TNS 0.000 ns (boundary 3.814), hold 0.039 ns TNS 0.000 ns (boundary 0.216): pass
    grade figures: flat shift slow: setup 24.356 ns TNS 0.000 ns (boundary 24.858), hold 0.169 ns TNS 0.000 ns (boundary 0.666): pass
    grade figures: flat shift fast: setup 26.510 ns TNS 0.000 ns (boundary 26.705), hold 0.039 ns TNS 0.000 ns (boundary 0.216): pass
    grade figures: flat func slow: clk insertion delay 2.909 ns (under 5.1), skew 0.489 ns (within 0.6) over 17794 sinks
    grade-137 of the square product: pass
    own checks: 7 passed, 0 failed
    own checks of tnr_top_square: 7 passed, 0 failed
    grade compare: 40605 paths at 6.667 ns, 40605 at 7.299 ns; the step is 0.632 ns
    grade compare: 215 paths did not grow by the step
    grade compare: 0 paths miss at 7.299 ns
    grade compare: 40584 paths at 6.667 ns, 40584 at 7.299 ns; the step is 0.632 ns
    grade compare: 215 paths did not grow by the step
    grade compare: 0 paths miss at 7.299 ns

The grade's flat figures and the comparison equal those of the working
build in ``flat_137.rst``.

``signoff run signoff/LEVEL.toml --release`` on the clean checkout's
build, each level in a run of its own with its own ``--out`` (6.6 minutes
for each partition, 14.2 for each top)::

    SIGNOFF PASS tnr_ref: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS tnr_ref_square: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS tnr_top: 33 passed; not applicable: frozen
    SIGNOFF PASS tnr_top_square: 33 passed; not applicable: frozen

``signoff lock`` passes. CI on a clean checkout of commit 6fe88c5
(``.ci/run`` with an empty home) passed 42 steps in 14.7 minutes; the
three new steps are the bad cases of the flat timing, the clock report and
the grade comparison.


Release 5.2
===========

Release 5.2 mends the write master and the partition's latency assertions
and lays both tops out again (``write_master_order.rst``). A clean checkout
of commit eff7c7b with an empty build folder ran ``make signoff`` in 97
minutes to exit status 0, while release runs of the tops ran beside it. It
built all four levels to GDS with their views, held every port budget of
each partition in its four placements, signed all four levels off at
6.667 ns, ran the 137 MHz grade of both products with the flat die, ran the
own checks of both and compared both dies' setup paths at the two grades.
The final DEFs and netlists of all four levels equal those of the working
build of commit b21a177 byte for byte, and the partitions' equal Release
5.1's::

    PORT BUDGETS PASS
    PORT BUDGETS PASS
    SIGNOFF PASS tnr_ref: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS tnr_top: 33 passed; not applicable: frozen
    SIGNOFF PASS tnr_ref_square: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS tnr_top_square: 33 passed; not applicable: frozen
    grade figures: die power 175.15 mW (at most 196.9), workload energy 12451.9 nJ: pass
    grade figures: flat func slow: setup 0.757 ns TNS 0.000 ns (boundary 1.930), hold 0.192 ns TNS 0.000 ns (boundary 0.672): pass
    grade figures: flat func fast: setup 2.512 ns TNS 0.000 ns (boundary 3.832), hold 0.076 ns TNS 0.000 ns (boundary 0.219): pass
    grade figures: flat shift slow: setup 24.506 ns TNS 0.000 ns (boundary 24.821), hold 0.192 ns TNS 0.000 ns (boundary 0.672): pass
    grade figures: flat shift fast: setup 26.527 ns TNS 0.000 ns (boundary 26.723), hold 0.076 ns TNS 0.000 ns (boundary 0.219): pass
    grade-137 of the standard product: pass
    grade figures: die power 173.77 mW (at most 196.9), workload energy 12353.6 nJ: pass
    grade figures: flat func slow: setup 0.806 ns TNS 0.000 ns (boundary 1.985), hold 0.169 ns TNS 0.000 ns (boundary 0.752): pass
    grade figures: flat func fast: setup 2.428 ns TNS 0.000 ns (boundary 3.828), hold 0.049 ns TNS 0.000 ns (boundary 0.226): pass
    grade figures: flat shift slow: setup 24.286 ns TNS 0.000 ns (boundary 24.876), hold 0.169 ns TNS 0.000 ns (boundary 0.752): pass
    grade figures: flat shift fast: setup 26.459 ns TNS 0.000 ns (boundary 26.719), hold 0.049 ns TNS 0.000 ns (boundary 0.226): pass
    grade-137 of the square product: pass
    own checks: 7 passed, 0 failed
    own checks of tnr_top_square: 7 passed, 0 failed
    grade compare: 40603 paths at 6.667 ns, 40603 at 7.299 ns; the step is 0.632 ns
    grade compare: 215 paths did not grow by the step
    grade compare: 0 paths miss at 7.299 ns
    grade compare: 40583 paths at 6.667 ns, 40583 at 7.299 ns; the step is 0.632 ns
    grade compare: 215 paths did not grow by the step
    grade compare: 0 paths miss at 7.299 ns

The flat figures and the grade's equal those of the working build, on
which the README's table was read.

``signoff run signoff/LEVEL.toml --release``, each level in a run of its
own with its own ``--out``. The tops ran on the clean checkout's build,
after its sign-off of their partitions (12.5 and 12.8 minutes). The
partitions ran on the working build, a checkout of the same commit with the
same final layouts (8.5 and 8.4 minutes)::

    SIGNOFF PASS tnr_ref: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS tnr_ref_square: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS tnr_top: 33 passed; not applicable: frozen
    SIGNOFF PASS tnr_top_square: 33 passed; not applicable: frozen

A first pair of release runs of the tops on the working build failed only
the levels check, which found that ``rtl/tnr_ref.sv`` had changed since
that build's sign-off of the partition: those partition runs were made
before the commit that made the assertions' window exact. ``signoff lock``
passes.

On a second machine, a clean checkout of commit d243e42 (records and
documents over eff7c7b) with an empty build folder ran ``make signoff`` to
exit status 0 in 89 minutes: **SIGNOFF PASS** at all four levels (32, 33,
32 and 33 passed), both 137 MHz grades passed with the power and flat
figures above, the own checks passed (7 of 7 each), and both grade
comparisons found no path missing at 7.299 ns. Its final DEFs of all four
levels equal Release 5.2's byte for byte. ``signoff run
signoff/LEVEL.toml --release`` then passed at all four levels on that
build, each level with its own ``--out``, with the figures of the table
(``tnr_top`` setup +0.303 ns, hold +0.070 ns, 191.43 mW;
``tnr_top_square`` +0.186 ns, +0.073 ns, 189.91 mW), and ``signoff lock``
passed. ``.ci/run`` on a clean checkout of the same commit passed 48 of 48
steps.

Commit ec29469 changes one sentence of the integration notes ("Software"):
the APB completion bound now names the case of a reset asserting during the
transfer, when ``apb_pready`` rises by the third ``apb_clk`` edge after the
assertion, with ``apb_pslverr``. No RTL, constraint or layout changed, so
Release 5.2's layouts and sign-off figures stand; no layout or sign-off run
was made for it. ``.ci/run`` on a clean checkout of commit ec29469 passed 48
of 48 steps.
