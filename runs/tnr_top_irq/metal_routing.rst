Frame start interrupt: routing the changed nets alone
=====================================================

Release 2.2 may change only the metal layers of the Release 2.1 top. The
netlist patch rewires spare cells, and ``make irq-layout`` then routes the
nets whose pins changed while every other net keeps its wires exactly. This
record gives the trial of that routing on the Release 2.0 top, which has no
spare cells, with ``eco/frame_start/trial_edit.tcl`` in place of the patch.
The runs were made on the working copy of commit 0b15025 after ``make final
LEVEL=tnr_top`` at THREADS=6::

    make irq-record IRQ_PATCH=eco/frame_start/trial_edit.tcl

The trial edit
--------------

The edit moves three gate inputs in the spine onto register outputs 100 to
300 um away, so that wires of that length appear, as the patch's new nets
to distant spares will. It leaves out resets, crossings and any gate whose
cone reaches an SRAM or partition pin before a register::

    trial edit: _16138_/A from net9891 to u_fetch.read_word\[11\] (driven by u_fetch.read_word\[11\]$_DFF_P_, 298 um away)
    trial edit: _16745_/A1 from u_frame.reference_copy\[1\]\[10\] to u_fetch.u_address.request_address\[10\] (driven by u_fetch.u_address.request_address\[10\]$_DFF_P_, 233 um away)
    trial edit: _16258_/A from net7615 to u_fetch.u_read_data.fill_data\[101\] (driven by u_fetch.u_read_data.fill_data\[101\]$_DFF_P_, 130 um away)

Six nets change: each moved pin's old net and its new one.

Holding the other nets
----------------------

The routing step removes the changed nets' wires, routes them globally and
in detail, and compares the raw wiring of every other net with the start.
Three ways of holding the others were tried on the same edit:

.. list-table::
   :header-rows: 1

   * - Other nets
     - Other nets rewired
   * - Left as they were
     - 49
   * - Marked ``dont_touch``
     - 49
   * - Wires of type ``FIXED``
     - 0

The router pushes other wires aside to make room, and ``dont_touch`` does
not stop it, so the routing step gives every other net a ``FIXED`` wire and
gives the old type back at the end. The nets moved in the first two runs
were signal nets and one net of the core reset tree
(``reset_u_core_reset_2_17``).

A fixed clock wire then lost its wider spacing: the router's check found
metal of the new nets inside the clock rule's spacing at 14 places (first
on ``clknet_leaf_5_clk_top``), although no rule of the technology failed.
The routed nets therefore take the rule that most clock nets carry
(``CTS_NDR_0`` here), and the check finds no such place. The router's own
lines are kept in ``tools/layout_logs.rst``.

Results
-------

From ``build/tnr_top_irq/record.txt``. Slack is the worst through each
net, setup at the slow corner and hold at the fast one, with the flow's
extraction of each layout:

.. list-table::
   :header-rows: 1

   * - Net
     - Length before (um)
     - Length after (um)
     - Setup before (ns)
     - Setup after (ns)
     - Hold before (ns)
     - Hold after (ns)
   * - ``net7615``
     - 233.1
     - 214.0
     - 2.586
     - 2.644
     - 0.755
     - 0.739
   * - ``net9891``
     - 64.8
     - 58.9
     - 4.912
     - 4.948
     - no path
     - no path
   * - ``u_fetch.read_word[11]``
     - 326.2
     - 634.5
     - 5.452
     - 3.108
     - 0.274
     - 0.290
   * - ``u_fetch.u_address.request_address[10]``
     - 103.9
     - 380.1
     - 5.958
     - 1.522
     - 0.209
     - 0.264
   * - ``u_fetch.u_read_data.fill_data[101]``
     - 338.0
     - 362.6
     - 1.899
     - 1.880
     - 0.243
     - 0.249
   * - ``u_frame.reference_copy[1][10]``
     - 49.1
     - 40.5
     - 1.673
     - 6.257
     - 0.154
     - 0.139

The long new runs went up to Metal4 and Metal5 (``u_fetch.read_word[11]``:
354 um on Metal4 and 169 um on Metal5 of 635 um). The setup loss on the new
paths is the trial edit's own logic, not the routing's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Start
     - Changed top
   * - Nets whose wiring or pins differ
     -
     - 6, all of them routed ones
   * - Cells that differ, fill included
     -
     - 0
   * - Worst setup at slow (ns)
     - 0.293
     - 0.293
   * - Worst hold at fast (ns)
     - 0.049
     - 0.049
   * - Largest change of clock arrival, 5,676 sinks, slow
     -
     - +1.2 ps (``u_regs.u_register_file.read_data[14]``)
   * - Largest change of clock arrival, fast
     -
     - +0.4 ps (same sink)

Clock arrival changed by a fraction of a picosecond at 2,523 sinks at the
slow corner, through the coupling of the new wires to the clock nets; no
clock wire moved. The patch took 1 s and the routing 6 s, and the whole of
``make irq-layout`` 36 s after the top's own build.

The sign-off command's ``frozen`` check, on a scratch configuration that
named the trial's ``start.def`` and ``final.def``, passed all seven items
(ports, pins, pin order, outline, placement, base layers, clock tree) with
``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` 0
and ``nets_rerouted`` 6. Its ``routing`` (6 of 6) and ``antenna`` checks
passed on the trial's ``final.def``.

Checks seen to fail
-------------------

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - A patch that also moves one gate by a site
     - the patch step stops: ``the patch changed the base layers``
   * - Routing without the ``FIXED`` wires
     - the routing step stops: ``49 held nets rewired``, and the record
       lists 49 other nets that differ
   * - A trial edit in front of an SRAM address pin, on a top without
       spares
     - the routing step stops: ``no free spare delay cell for the hold
       miss at u_fetch.u_current1.u_macro/B_ADDR[1] (-0.088 ns)``

Not checked
-----------

The Release 2.0 top has no spare cells, so the mends by spare diodes and
delay cells did not run here, and no antenna violation arose on the trial's
nets. The trial's timing misses nothing, but its logic is not the design's,
so only ``frozen``, ``routing`` and ``antenna`` of the sign-off ran.
