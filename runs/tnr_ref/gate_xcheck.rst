Stall run of the routed partition from X
========================================

Release 3.0 reads only the banks that a pixel's phase needs, and the read
registers have no reset, so a bank that has not been read yet holds X from
power-up. The interpolation's tap multiplexers must keep that X away from
the results in the netlist as they do in the RTL. ``make ref-gate-xcheck``
runs the partition's stall bench (``tests/ref_stall_tb.sv`` with
``GATE_LEVEL``) on the routed netlist with the kit's cell and SRAM models,
in four states from X, with ``scan_en``, ``test_mode`` and ``scan_in`` at 0.
It fails on an unknown ``res_y``, ``res_c`` or ``res_w`` in a cycle with
``res_valid`` high, on an unknown ``res_valid``, ``fill_credit`` or
``stat_slot_full`` after reset, and on any mismatch against the model.

The bench runs once for each phase of the first block (``+first_phase``).
At phase (0, 0) the first block reads bank 2 first at pixel 16 and bank 3 at
pixel 17, so pixels 0 to 15 are interpolated while those two banks hold X.
At (0, 1) banks 2 and 3 stay unread for the whole first row, and at (1, 0)
banks 1 and 3 are unread at pixel 0.

Run
---

The netlist was the routed Release 3.0 partition with its scan chains
(``final.v`` of the integration layout, 2,976 scan flip-flops, four SRAM
macros), copied to ``build/tnr_ref/final.v``. Seed 1, the bench's defaults
otherwise. The four runs took 3 s in all on two threads.

.. list-table::
   :header-rows: 1

   * - First phase (fy, fx)
     - Cycles after reset
     - Cycles with ``res_valid`` high
     - Results checked
     - Unknowns
     - Bench
   * - (0, 0)
     - 6,810
     - 4,403
     - 3,072
     - 0
     - pass
   * - (0, 1)
     - 6,810
     - 4,403
     - 3,072
     - 0
     - pass
   * - (1, 0)
     - 6,810
     - 4,403
     - 3,072
     - 0
     - pass
   * - (1, 1)
     - 6,810
     - 4,403
     - 3,072
     - 0
     - pass

The check printed::

  ref gate xcheck: 4 runs, 27240 cycles after reset, 12288 results checked, 3 s
  REF GATE XCHECK PASS

No unknown reached a result or a control output, so no cause had to be
traced in the netlist. The read enables, taken at the macros' ``B_MEN``
pins, matched the banks of each phase and stayed low in every stall, at
2.25 banks read per pixel as in the RTL run.

Bad cases
---------

``tests/cases/ref_gate_xcheck_bad`` changes a copy of the same netlist, and
``make check-bad-cases`` ran it with the other checks' cases (6 passed, 0
failed, 30 s).

.. list-table::
   :header-rows: 1

   * - Case
     - Change in the copy
     - Refused with
   * - ``read_register``
     - ``Q`` of ``u_read.g_bank[1].data[3]`` on an undriven net
     - 3,905 unknowns at the outputs
   * - ``unread_bank``
     - ``GATE`` of bank 3's read-data clock gate at 0, so the register
       keeps its X
     - 4,403 unknowns at the outputs
   * - ``row_select``
     - ``Q`` of ``u_interp.vertical_half`` on an undriven net
     - 4,403 unknowns at the outputs
   * - ``slot_status``
     - input of the ``stat_slot_full[2]`` output buffer undriven
     - 7,145 unknowns at the outputs
   * - ``result_bit``
     - ``D`` of ``u_output.res_y[0]`` at 0
     - the bench failed against the model
   * - ``credit``
     - ``Q`` of ``u_fill.fill_credit`` on an undriven net
     - the run hung waiting for a credit and passed its 20 s limit
   * - ``missing``
     - no netlist
     - missing netlist

Not checked
-----------

The runs are zero-delay (no timing, no SDF), so they show neither glitches
nor hold faults. At gate level the bench leaves out its checks of the read
registers' clocks and contents, which need the RTL's nets, and ``scan_out``
is not checked, since it follows the last flip-flop of a chain. Only seed 1
was run, only the partition's netlist, and neither the placed netlist nor
the top with its four partitions.
