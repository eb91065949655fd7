Frame start interrupt: the metal-only change of Release 2.2
===========================================================

Release 2.2 adds ``FRAME_START`` (0x104) to the top as a change of its metal
layers alone, on the spare cells of Release 2.1. ``make irq-layout`` takes
the top's final database, runs the netlist patch
(``eco/frame_start/patch.tcl``) on it, routes the nets whose pins changed
with every other net held as a fixed wire, and writes the changed top's
DEF, netlist, parasitics and merged GDS in ``build/tnr_top_irq``. The runs
below are those of the working build of commit 87c383f, whose Release 2.1
layouts are those of commit 0c37373. ``make irq-record`` compares the
changed top with its start, and its output is kept beside this record
(``record.txt``).

The patch on the Release 2.1 layout
-----------------------------------

On the routed Release 2.1 top the patch first stopped at its search for the
APB half's address list. Timing repair there merged the list's last gates
with the bridge's reset terms, so no net before ``apb_pslverr``'s register
lists the words alone. The patch now takes the whole cone of that register
as the decode when no such net exists. It folds word bit 0 at the one decode
gate that reads it, and checks the register's input over all 18 leaves of
its cone, 262,144 rows, against its table before the change with word 65
read as 64::

    frame_start_patch: found net=net7693 role=write_strobe polarity=true
    frame_start_patch: found net=_16032_ role=address_list_in_error leaves=18
    frame_start_patch: buffered net=u_regs.held_address\[0\] loads=9 moved=2 copy=frame_start_u_regs_held_address_0_copy
    frame_start_patch: checked address_list_in_error rows=262144
    frame_start_patch: summary cells=19 islands=03,04,13 nets=35 placed=1

Two more faults showed only on the real layout. A spare gate and its tie net
are kept from the flow's repairs, and a kept cell or net refuses a new
connection, so the patch lifts the mark for the moment of each move. The
first sign-off run of the changed top then failed the fanout limit at
``u_regs.held_address[0]``, which already drove eight loads and took a ninth
from the select gate. The patch now gives such a net a spare buffer, which
takes the spare load and the existing load nearest the driver, so the net
drives eight again. That is the 19th spare cell.

Routing the changed nets
------------------------

The first route left four violations on Metal1 at spare cell pins, between
routed nets or against one held net. The routing step routes such nets
again once, and then releases the held nets of the cells within 1.5 um of a
violation that remains. One violation stayed through four rounds at the
multiplexer of island 12, which abuts the island's tie cell, so the layout
lists ``spare_12_mux`` for the patch to leave alone, and the patch takes the
multiplexer of island 13. The final route then closed in four rounds with 12
neighbouring nets released, none of them a clock net. No held net's wiring
moved, and no cell was added, removed, moved or resized::

    Cells whose statement differs from the start (fill included): 0
    Nets whose wiring or pins differ from the start: 47
      of them routed by the change: 47 of 47
      others: 0

Releasing neighbours departs from routing the changed nets alone. Their
wires grew by up to 76 um, and the paths through them keep 0.625 ns of setup
or more.

The new nets climb to Metal4 and Metal5, and the three longest reach
TopMetal1: word bit 0 from its input buffer runs 1,061 um (753 before), the
folded bit 455 um and ``irq``'s new D net 324 um. No antenna violation was
left after the router's metal bridges, so neither spare diode of any island
was taken, and no hold miss came within the 30 ps margin, so no spare delay
cell was taken either.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Start (Release 2.1)
     - Changed top (Release 2.2)
   * - Spare cells used
     - none
     - 19 of 558: 2 ``sdfrbpq_1``, 4 ``nand2_1``, 4 ``inv_1``, 3 ``mux2_1``,
       2 ``a21oi_1``, 2 ``nor2_1``, 1 ``xor2_1``, 1 ``buf_4``; islands 03,
       04 and 13
   * - Nets routed
     -
     - 47: 35 of the patch and 12 released beside spare pins
   * - Worst setup at slow, flow's extraction (ns)
     - 0.3489
     - 0.3486
   * - Worst hold at fast, flow's extraction (ns)
     - 0.0512
     - 0.0514
   * - Clock arrival at the top's 5,738 sinks
     -
     - up to +11.7 ps later at slow, +3.3 ps at fast
   * - Routing run time
     -
     - 222 s, and 72 s for the patch

Every path through a routed net keeps positive slack, the least setup
0.625 ns (a released net, ``_03776_``) and the least hold 0.206 ns (the
scan link out of ``spare_03_flop1``), as ``record.txt`` lists net by net. No clock net was routed, so
the arrival changes come from the new wires' coupling on the held clock
wires, and the worst hold moved the other way.

``changed_region.png`` shows the routed nets and the pins of the spare cells
in the west half of the spine (``make irq-picture``).

Sign-off
--------

``signoff run signoff/tnr_top_irq.toml --record`` on the changed top ended
in SIGNOFF PASS (32 passed; ``rebuilt`` and ``record`` not applicable). Its
``[frozen]`` check kept ports, pins, pin order, outline, placement, base
layers and clock tree, with the figures that the configuration bounds::

    frozen       7 of 7 items passed
    goals        9 of 9 items passed: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 47 (at most 50)
    antenna      0 nets break an antenna rule
    equiv        6 of 6 items passed (against the patched RTL's synthesis)
    rtl          7 of 7 items passed (against the patched RTL)
    faults       7 of 7 items passed
    figures: bench_pixels_per_kcycle=1000 synth_cells=21150 die_area_um2=5.5091e+06 core_area_um2=1.2168e+06 cell_area_um2=6.0828e+05 wire_length_um=2.5713e+06 power_mw=218.82 period_ns=7.299 setup_slack_ns=0.44761 hold_slack_ns=0.066069 timed_endpoints=29223 exceptions=14 excepted_endpoints=5688 max_delays_ns=67.299
    SIGNOFF PASS tnr_top_irq: 32 passed; not applicable: rebuilt, record

The first sign-off run, before the patch buffered ``held_address[0]``,
failed only ``electrical`` on that net's fanout (9 against 8). The own
checks on the changed top (``make own-checks CHECK_TOP=tnr_top_irq``)
passed all five: scan shift through 17,606 flip-flops with the two taken
spare flip-flops still on their chain, flat timing (``func`` setup
+0.156 ns, hold +0.048 ns), the clock report (2.426 ns insertion delay,
0.281 ns skew over 17,554 sinks at the slow corner), the reset check on the
patched RTL and the spare check, which skips the 19 taken cells and finds
the other 539 of the top's spares as they were.
