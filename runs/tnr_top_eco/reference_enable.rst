Per-reference enable: the ECO on the released top
=================================================

The files and targets named here stand at commit c56b446 (Release 1.1). From
Release 2.0 on, the enable is part of the main line's RTL, and the ECO's
folder, configuration and targets have left the main line.

Release 1.1 adds ``REFERENCE_ENABLE`` to the top as a functional ECO. The
script ``eco/reference_enable/layout.tcl`` edits the released top's routed
database before filler cells (``5_2_route.odb`` of the released build), and
the released flow's ECO stage, filler step and GDS merge follow it in a
build folder of its own (``make eco-layout``). The partition is that of
Release 1.0. The figures below come from the sign-off run of
``signoff/tnr_top_eco.toml`` (``--record``) on the layout that commit
be4f133 builds, against the released top's sign-off run on the layout of
commit 6a0bdad, which the same build reproduces file for file.

What the script adds
--------------------

The script finds every object by query: registers by their RTL names, the
APB half's listed-address term as the one cell that reads ``apb_paddr``
bits 11 to 9, the register write enable as the input that the clock gates
of ``OWN_WEIGHT`` and ``CLIP_LEVEL`` share. It prints what it found::

    eco edit: APB decode at _21867_, sg13g2_nor4_1, net _03070_
    eco edit: held address terms _19650_ (bits 1 and 0 set) and _19734_ (bits 2, 3, 8 and 9 clear)
    eco edit: register write enable net13216
    eco edit: register reset net16842, 3 loads before
    eco edit: scan chain lengthened by 8 ahead of u_regs.u_register_file.u_own_weight.value\[0\]$_DFF_PN0_
    eco edit: mask of u_ref0 drives 44 gates through 8 leaf buffers

.. list-table::
   :header-rows: 1

   * - Function
     - Cells
   * - AND gate in front of each result register (``result_y``, ``result_c``
       and ``result_w`` of the four partitions)
     - 176 ``sg13g2_and2_1``
   * - Mask trees: one root and eight leaves for each partition's 44 gates
     - 4 ``sg13g2_buf_4``, 32 ``sg13g2_buf_2``
   * - Word 19 in the APB half's decode
     - ``sg13g2_nor4_1``, ``sg13g2_nor3_1``, 2 ``sg13g2_and3_1``,
       ``sg13g2_or2_1``
   * - Word 19 of the held address and the write enable
     - ``sg13g2_nor3_1``, ``sg13g2_and3_1``, 2 ``sg13g2_and2_1``
   * - Register: clock gate, four flip-flops holding the inverted value,
       inverters of the write data and the value
     - ``sg13g2_slgcp_1``, 4 ``sg13g2_sdfrbpq_1``, 8 ``sg13g2_inv_1``
   * - Read-back of bits 3 to 0
     - 4 ``sg13g2_a21o_1``
   * - Working copy: four flip-flops, a leaf buffer of the copy clock, a tie
       cell for the unused reset
     - 4 ``sg13g2_sdfrbpq_1``, ``sg13g2_buf_16``, ``sg13g2_tiehi``
   * - Total
     - 244

The eight flip-flops join the scan chain of ``OWN_WEIGHT``'s bit 0 (clk
chain 17, now 1,929 flip-flops). The register's clock gate hangs on the
leaf of ``OWN_WEIGHT``'s gate, and the working copy's leaf buffer on the
parent of the leaf that clocks ``OWN_WEIGHT``'s working copy, so both sit at
their neighbours' latency. New cells were placed beside their loads and
legalized with every released cell locked (largest move 37 um). The script
then routed the 452 nets that are new or whose pins changed, 208 of them
with released wires, in 2 s.

The ECO stage on the result found nothing to repair::

    eco: before the ECO, setup 0.267 ns at slow, hold 0.052 ns at fast, 0 antenna and 0 router violations
    eco: the repair added 0 cells and resized 0
    eco: the antenna repair changed nothing

Frozen check and targets
------------------------

The sign-off ``frozen`` check compares the final layout with the released
routed database before filler cells. Ports, pins, pin order, outline,
placement and clock tree are unchanged, apart from the ten clock-tree cells
that the configuration excepts (eight flip-flops, the clock gate and the
leaf buffer). The targets stand in the configuration as goals. They were
written after the first trial layouts of the ECO, from the plan's count of
about 240 cells and about 450 nets whose pins change, not from the trials'
figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Result
   * - Cells added
     - at most 265
     - 244
   * - Cells removed
     - none
     - 0
   * - Cells moved
     - none
     - 0
   * - Cells resized
     -
     - 0
   * - Nets rerouted
     - at most 900
     - 628

Slack before and after
----------------------

Sign-off slack in ns, with the partition's views, extracted parasitics and
5% OCV. Setup of the functional mode is the worst path of the top, which
the change does not touch. The result paths keep about 5 ns of setup margin
after their AND gate.

.. list-table::
   :header-rows: 1

   * - Mode, check, corner
     - Release 1.0
     - Release 1.1
   * - functional, setup, slow
     - +0.365
     - +0.365
   * - functional, setup, fast
     - +2.320
     - +2.320
   * - functional, hold, slow
     - +0.255
     - +0.254
   * - functional, hold, fast
     - +0.059
     - +0.059
   * - shift, setup, slow
     - +23.643
     - +23.459
   * - shift, setup, fast
     - +26.237
     - +26.164
   * - result registers, setup, slow
     - +5.00
     - +4.90
   * - result registers, hold, fast
     - +0.15
     - +0.20

The result-register rows come from a timing query on each sign-off run's
database and parasitics, to the D pins of the 176 result registers. The
shift setup moved with the eight flip-flops added to clk chain 17.

Flat checks of the changed top
-------------------------------

``make own-checks-eco`` on the layout above, with the four released
partitions:

- flat timing: functional setup +0.302 ns (slow), hold +0.059 ns (fast);
  shift setup +23.459 ns, hold +0.059 ns; partition boundary setup +1.259 ns
  (slow) and hold +0.205 ns (fast), against +1.275 and +0.190 at Release
  1.0, whose worst boundary hold was ``u_ref3`` ``res_w[6]``, behind one of
  the new AND gates now;
- clock report: insertion 2.339 ns and skew 0.293 ns at the slow corner,
  1.011 and 0.147 ns at the fast one, over 19,533 sinks; hold buffers 2.47%
  of the die's cell area;
- scan shift: 21 chains at the top, 19,585 flip-flops, chain 17 at 1,929,
  every pattern shifted back;
- four-state reset check on the patched RTL: 9 control outputs, no unknown
  value after reset.

The sign-off ``rtl`` check proved all but 17 of 25,538 compare points; those
17 lie in the normalization's unchanged divider (``part2_c``) and rest on
20,000 random cycles, as its note says.

What failed on the way
----------------------

The first layout could not be read by the sign-off checks. Each new cell
and its output net had the same name, which a Verilog netlist cannot hold::

    ERROR: Cannot add cell `\eco_address_word19' because a signal with the same name was already created

The cells got names of their own (``eco_address_word19_gate`` and so on).

The next layout passed ``frozen`` and ``equiv`` but failed the fanout limit
of 8 on three pins::

    fail fanout/func/slow_1p08V_125C: 3 pins over; worst rebuffer12540/X 12 (at most 8), u_regs.held_address[1]$_DFFE_PP_/Q 9 (at most 8)

The new register bits had taken ``OWN_WEIGHT``'s reset net, which already
had eight loads, and the decode read held address bits 1 and 2, which also
had eight. The script now takes the register file's least loaded reset net
(three loads) and reads those bits through two terms of the released decode,
an AND of bits 1 and 0 and a NOR of bits 2, 3, 8 and 9. The change also
saved one cell.

A first picture of the changed region drew every wire over the cells and
hid the new ones. It now draws cell outlines only.

A mutant draw over the changed modules alone was tried for the
configuration. It was dropped for the sign-off command's default draw over
every module, and twelve faults planted in the changed lines stand in for
mutants there (``faults`` in the configuration).

Faults in the changed lines
---------------------------

The sign-off command's default mutant draw seldom falls on the lines that
the change adds, so the configuration plants twelve faults there, one at a
time, each in a copy of the patched RTL. Every one is caught by the
testbench run named:

.. list-table::
   :header-rows: 1

   * - Fault
     - Damage
     - Caught by
   * - ``decode_drops_reference_enable``
     - word 19 left out of the APB half's decode
     - ``registers``
   * - ``decode_lists_word_23``
     - the decode lists word 23 in place of 19
     - ``registers``
   * - ``write_enable_on_own_weight``
     - the register written at the address of ``OWN_WEIGHT``
     - ``registers``
   * - ``reset_value_bit_0_clear``
     - reset value 0xE
     - ``registers``
   * - ``write_data_bit_3_stuck_high``
     - bit 3 of the written value stuck at 1
     - ``registers``
   * - ``read_back_bit_2_stuck_low``
     - bit 2 of the read-back stuck at 0
     - ``registers``
   * - ``working_copy_bit_1_stuck_high``
     - bit 1 of the frame's working copy stuck at 1
     - ``frames``
   * - ``working_copy_every_cycle``
     - the working copy loaded in every cycle, not at frame start
     - ``frames``
   * - ``result_y_unmasked_for_reference_3``
     - ``result_y`` of ``u_ref3`` never masked
     - ``frames``
   * - ``result_c_unmasked_for_reference_2``
     - ``result_c`` of ``u_ref2`` never masked
     - ``frames``
   * - ``result_w_unmasked_for_reference_0``
     - ``result_w`` of ``u_ref0`` never masked
     - ``frames``
   * - ``result_mask_index_reversed``
     - partition K masked by bit 3-K
     - ``frames``

Changed region
--------------

``changed_region.png`` shows the new cells highlighted over the cell
outlines of the spine (``make eco-picture``): the register and its decode
at the register file, the working copy beside the other working registers,
and the AND gates and mask trees beside the result registers.
