Frame start interrupt: routing the changed nets alone
=====================================================

Release 2.2 may change only the metal layers of the Release 2.1 top. The
netlist patch rewires spare cells, and ``make irq-layout`` then routes the
nets whose pins changed while every other net keeps its wires exactly. This
record gives the trial of that routing on the Release 2.0 top, which has no
spare cells, with ``eco/frame_start/trial_edit.tcl`` in place of the patch.
The runs were made on the working copy of commit e8d894c after ``make final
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

On the Release 2.1 top
----------------------

The same runs were repeated on the Release 2.1 top, with its 31 spare
islands (558 spare cells), on the working copy of commit 8c6b525, which
merges the main line, after ``make final`` of both levels. The trial edit there picks other gates,
since the netlist differs. It changed 6 nets, which routed in 7 s with no
other net rewired. Clock arrival changed by at most 1.9 ps at the slow
corner and 0.6 ps at the fast one, and the worst slack stayed at 0.349 ns
(setup) and 0.051 ns (hold).

A second trial, the same edit without its guard against SRAM cones
(``trial_sram.tcl``, kept in the build folder only), exercised the mends.
One moved pin was ``_16267_/A1``, through whose pin the old net
``net7923`` reached its driver under a held clock wire on Metal2. Routed
anew, that net could reach its driver only across the clock wire, and the
router left a short after 12 rounds (and after a second call)::

    irq route: violation Short between net7923, clknet_leaf_23__00625_
    Error: route.tcl, 399 the held clock net clknet_leaf_23__00625_ blocks a routed net; take another spare, or set IRQ_RELEASE_CLOCKS=1 to route it again

With ``IRQ_RELEASE_CLOCKS=1`` the clock net was routed again with the
changed ones, and the new path into the SRAM took a spare delay cell::

    irq route: released held net clknet_leaf_23__00625_
    irq route: hold -0.056 ns at u_fetch.u_current1.u_macro/B_ADDR[1] mended by spare_07_delay, 95 um away

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial edit
     - Trial in front of an SRAM, clock net released
   * - Nets changed by the edit
     - 6
     - 6
   * - Nets routed (mends and released nets included)
     - 6
     - 10
   * - Held nets rewired
     - 0
     - 0
   * - Spare cells used
     - 0
     - 1 (``spare_07_delay``, island 07)
   * - Largest change of clock arrival, slow / fast (ps)
     - +1.9 / +0.6
     - +2.8 / +1.0, at a register of the released clock net
   * - Worst setup at slow, start and changed top (ns)
     - 0.349, 0.349
     - 0.349, 0.349
   * - Worst hold at fast, start and changed top (ns)
     - 0.051, 0.051
     - 0.051, 0.051
   * - Routing time (s)
     - 7
     - 25

The mend took the delay cell's input off its island's tie net
(``spare_07_low``, routed again), put it on the SRAM's old address net
``_00869_`` and drove ``B_ADDR[1]`` from the new net ``irq_hold_0``, whose
worst hold is then 0.245 ns. On the second trial the sign-off command's
``frozen`` check of ``signoff/tnr_top_irq.toml`` passed all seven items
with ``nets_rerouted`` 10 and no cell added, removed, resized or moved,
and its ``routing`` (6 of 6) and ``antenna`` checks passed.

No antenna violation arose on either trial, even with the router's own
antenna cure turned off. The diode mend ran only in a scratch copy of the
routing script that reported one pin (``_16275_/A``) as over its limit: it
took ``spare_13_diode1``, 73 um away, routed the net again and passed its
checks.

The netlist patch itself, ``eco/frame_start/patch.tcl``, stopped on this
top before it changed anything::

    frame_start_patch: found net=net7693 role=write_strobe polarity=true
    frame_start_patch: error: no net before apb_pslverr's register lists the words of Release 2.1

In this top's synthesis the address list and the reset's error term share
one gate (``_02868_``, whose cone holds ``apb_paddr[11:2]``, both resets and
``test_mode``), so that no net lists the words alone.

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
   * - A routed net that can reach its driver only across a held clock
       wire (Release 2.1)
     - the routing step stops and names the clock net

Not checked
-----------

The Release 2.2 layout itself was not made, since the netlist patch stops on
the Release 2.1 top. No real antenna violation was mended, and the release
of a held signal net (rather than a clock net) did not occur. The trials'
logic is not the design's, so only ``frozen``, ``routing`` and ``antenna``
of the sign-off ran on them.
