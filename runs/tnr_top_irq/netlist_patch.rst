Frame start interrupt: the netlist patch on stand-in islands
=============================================================

Release 2.2 is made on the spare cells of Release 2.1, and
``eco/frame_start/patch.tcl`` is meant for that layout's routed database.
It was tried at commit 4e6fab4 on the main line's top (Release 2.0, whose
RTL Release 2.1 keeps), with islands that
``eco/frame_start/test_islands.tcl`` adds as a stand-in: the same cells,
names and tie nets, and the flip-flops on the clock and reset of ``irq``'s
register. The stand-in serves this test alone and is no part of the layout
flow. ``make irq-patch-test`` patches the synthesized netlist
(``build/tnr_top/synth.v``) with three unplaced islands and proves the
result equivalent to the patched RTL (``make irq-source``). The same target
with ``PATCH_DEF`` runs on a placed DEF.

What the script found and used
------------------------------

Both runs found the same terms of the existing logic. The write strobe is
the net through which the enable of ``INT_ENABLE``'s clock gate is exactly
the strobe and the compare with word 2. The address list is the net before
``apb_pslverr``'s register whose truth table over ``apb_paddr[11:2]`` is
that of Release 2.1 (here inverted, the unlisted words)::

    frame_start_patch: found net=_00796_ role=write_strobe polarity=true
    frame_start_patch: found net=_02556_ role=address_list polarity=inverted
    frame_start_patch: summary cells=18 islands=00,01,02 nets=34 placed=0

On the placed DEF (``build/tnr_top/place.def``, where repair has buffered
the strobe and the address pins) the strobe is a buffered copy::

    frame_start_patch: found net=net9850 role=write_strobe polarity=true
    frame_start_patch: found net=_02556_ role=address_list polarity=inverted
    frame_start_patch: summary cells=18 islands=00,01,02 nets=34 placed=1

.. list-table::
   :header-rows: 1

   * - Cell
     - Used
   * - ``sg13g2_sdfrbpq_1``
     - 2
   * - ``sg13g2_nand2_1``
     - 4
   * - ``sg13g2_inv_1``
     - 4
   * - ``sg13g2_mux2_1``
     - 3
   * - ``sg13g2_a21oi_1``
     - 2
   * - ``sg13g2_nor2_1``
     - 2
   * - ``sg13g2_xor2_1``
     - 1
   * - Total
     - 18

Four existing nets are cut, each between its driver and one load: the D
inputs of ``irq``'s register and of ``read_data[0]`` and ``read_data[1]``,
and word bit 0 at the decode's ``nor2`` (``_17924_``). 34 nets change in
all, the islands' tie nets among them.

The same target ran on the routed top as well (``build/tnr_top/final.def``,
from ``make final LEVEL=tnr_top`` at commit 73083b0). It found the same
write strobe (``net9850``) and address list, took the same islands and cells,
and cut the same four nets.

For the placed and routed runs the islands stood at (1110, 450) and (1140, 520) um
beside the register file, at (1060, 950) um beside ``apb_pslverr``'s
register and at (100, 100) um in a far corner (``PATCH_ISLAND_POINTS``). The
multiplexer of the address list went to the island beside the APB half, the
register file's terms filled the two islands beside it, and the far island
stayed untouched.

Equivalence
-----------

The equivalence check of both patched netlists with the patched RTL passed,
in the job of ``make equivalence`` (functional mode, ``scan_en`` and
``test_mode`` at 0, registers free). The whole target takes 23 s. The
check's report counts six cells of the patched netlist that only load a
net, which it leaves out.

The sign-off command's own ``equiv`` and ``rtl`` checks ran on the patched
routed top too, through a scratch configuration whose ``[files]`` named that
DEF. ``equiv`` compares it with ``build/tnr_top_irq/synth.v``
(``make irq-synth``), ``rtl`` with the patched RTL. Both first stopped while
reading the netlist back, because the stand-in names each tie net as its tie
cell (``spare_00_high``), and a Verilog module cannot hold a cell and a wire
of one name::

    ERROR: Cannot add cell `\spare_00_high' because a signal with the same name was already created

With the tie nets renamed in the DEF, ``equiv`` passed 6 of 6 items and
``rtl`` 7 of 7, with the spare flip-flops standing for the new registers.
``rtl`` notes that 61 of its 19,208 compare points rest on random cycles,
all in ``u_fetch.u_address.product``, outside the change. The layout of
Release 2.1 therefore names its tie cells ``spare_NN_tiehi`` and
``spare_NN_tielo``, apart from their nets. The script finds the tie nets
from the tie cells, so it takes either naming.

Each check was seen to fail on a bad input:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - The islands without the patch
     - not equivalent to the patched RTL
   * - The kept term of ``FRAME_STARTED`` wired to write data bit 1
     - the script stops: ``FRAME_STARTED does not compute its term``
   * - A design without islands
     - the script stops: ``the design has no spare islands``
   * - Spare flip-flops on the APB half's reset
     - the script stops: ``no free spare of type flop``

Not checked
-----------

The routed database of Release 2.1, its island positions and the timing,
routing and antennas of the 34 changed nets are the layout flow's, and were
not run here. Of the changed top's sign-off, only ``design``, ``bench``,
``coverage``, ``mutants`` and ``faults`` ran on its own configuration, and
all passed: every line and branch of the patched RTL is covered, the
mutant bars hold (90% of all drawn mutants and 80% of those in control
logic caught, with no mutant drawn on the change's lines, which the seven
faults cover instead), and each fault fails the registers run.
