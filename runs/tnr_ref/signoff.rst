Sign-off of the routed partition
================================

The layout of commit 25f0c5b, built by ``make views LEVEL=tnr_ref``, was run
through the whole sign-off command with ``--record``, and again at commit
3e83d91, whose clean build gives the same DEF. Every check of the layout,
the decks, timing and logic passed. What stays open is the bench's, and
stands in ``signoff/pending``. From the first run::

    PASS  slack        39 of 39 items passed, 69 s
    PASS  electrical   19 of 19 items passed, 62 s
    PASS  clocks       10 of 10 items passed, 107 s
    PASS  routing      6 of 6 items passed, 122 s
    PASS  ir           2 of 2 items passed, 141 s
    PASS  lvs          10 of 10 items passed, 181 s
    PASS  drc          3 of 3 items passed, 391 s
    OPEN  gatesim      0 of 24 items passed, 127 s
    OPEN  mutants      1 of 2 items passed, 182 s
    SIGNOFF OPEN tnr_ref (not signed off): 26 passed; open: mutants, gatesim; not applicable: frozen, rebuilt, levels, goals, faults, record

The second run held the figures to the record::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN tnr_ref (not signed off): 27 passed; open: mutants, gatesim; not applicable: frozen, rebuilt, levels, goals, faults

Every run of the gate-level bench stops 4 ns in, from the all-ones and the
seed-3 start, on an assertion in the top's fetch RTL (``outstanding <= 32``
in ``fetch_read_master.sv``), before the partition's netlist does anything.
The bench catches 25 of 30 mutants (83.3% against 85%). Both are open until
the bench is finished.

Timing
------

Slack in nanoseconds, with the sign-off command's extraction (the kit's
nominal rules, capacitance times 1.12 at the slow corner and 0.88 at the
fast one), 5% derates and the specification's uncertainty. TNS is 0
everywhere.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - ``func``
     - slow 1.08 V 125 C
     - 0.553
     - 0.180
   * - ``func``
     - typical 1.20 V 25 C
     - 3.143
     - 0.104
   * - ``func``
     - fast 1.32 V -40 C
     - 3.638
     - 0.060
   * - ``shift``
     - slow
     - 3.722
     - 0.180
   * - ``shift``
     - typical
     - 5.099
     - 0.104
   * - ``shift``
     - fast
     - 5.848
     - 0.060

The worst setup path runs from ``u_fill.drain_source`` into the write data
register ``u_fill.g_bank[3].data[26]`` in the south channel. The worst hold
is at the SRAM inputs (``A_MEN`` of bank 2 at the fast corner, ``A_DIN[0]``
of bank 3 at the slow one), where the repair aimed at a hold margin of 0.1 ns.

Figures against the targets
---------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
   * - Setup and hold, both modes, slow and fast
     - met
     - met, worst 0.553 and 0.060 ns
   * - Clock latency of the partition (Lp)
     - short, within the die's 5.1 ns
     - 1.18 ns mean, 1.12 to 1.26 ns, slow corner
   * - Clock skew of the partition's registers
     - tight, within the die's 0.6 ns
     - 0.15 ns, slow corner (0.117 ns by the sign-off command)
   * - SRAM clock pins ahead of their registers
     - at most 0.3 ns
     - at most 0.16 ns
   * - Clock slew at the register pins, typical
     - at most 150 ps
     - 52.7 ps
   * - Hold buffers
     - under 10% of cell area
     - 3.2% (705 cells, 9,997 um2)
   * - Static IR drop
     - under 1.5%
     - 0.087% (1.04 mV)
   * - Slew, capacitance, fanout
     - the libraries' limits, fanout 8
     - no pin over; worst capacitance 276 fF of 300
   * - Router DRC, antennas
     - 0
     - 0, 0
   * - KLayout DRC (main and extra rules), LVS
     - clean, no waiver
     - clean
   * - Routing layers
     - Metal2 to Metal5, supply pins on TopMetal1
     - as specified
   * - Utilization at global placement
     - 56%
     - 55.5% (294,539 um2 of cells in 530,663 um2 of rows)

The cell area grows to 315,156 um2 with the clock tree, the repairs and the
hold buffers, 59.4% of the rows. The total power is 38.1 mW on the bench's
workload at the typical corner, of which 16.8 mW is in the SRAMs. The
density rules of the kit were not checked.
