Antennas with the stricter deck
===============================

The sign-off command checks antennas with the kit's deck, which takes any
diffusion on a net as its protection diode, even one that only a higher
metal joins. ``make antenna-strict LEVEL=...`` runs a copy of that deck,
made at run time in the level's build folder, in which a layer's area counts
against the gate until a diode or driver is joined through that layer or
one below it. Every gate is then held to the limit without a diode, 200 for
metal and 20 for vias. A ratio up to 1.1 times the limit may stand, and the
target fails on anything above it.

The bad case in ``tests/cases/antenna_strict_bad`` draws a gate with 150 um
of Metal2 and a diffusion that only Metal3 joins. The kit's deck passes that
layout, and the stricter one reports the gate at 301.6 on Metal2 and fails.

Release 2.1
-----------

The deck ran on copies of the Release 2.1 build's final GDS of each level,
the partition first, with two threads:

.. code-block:: text

   make antenna-strict LEVEL=tnr_ref THREADS=2
   antenna strict: deck finished in 2.9 min
   antenna strict: .../build/tnr_ref/antenna_strict/antenna_strict.lyrdb, top cell tnr_ref, 0 violations on 0 gates
   antenna strict: PASS

   make antenna-strict LEVEL=tnr_top THREADS=2
   antenna strict: deck finished in 11.9 min
   antenna strict: .../build/tnr_top/antenna_strict/antenna_strict.lyrdb, top cell tnr_top, 0 violations on 0 gates
   antenna strict: PASS

The top's GDS holds the four partition copies and the SRAMs merged in
(3.5 million Metal3 shapes, against 0.39 million in the partition alone),
so the top's run judges every net across the partition edges with the
partition's own wires and gates.

.. list-table::
   :header-rows: 1

   * - Level
     - Gates over 220 (fail)
     - Gates from 200 to 220 (may stand)
     - Run time with two threads
   * - ``tnr_ref``
     - 0
     - 0
     - 2 min 54 s
   * - ``tnr_top``
     - 0
     - 0
     - 11 min 54 s

The router's flag on ``cfg_data[13]``
-------------------------------------

The router's own check on the same top reports two nets over the limit,
both on ``cfg_data[13]``, one into the west partitions and one into the
east ones. Its repair left both as they were, because they lead into the
partitions (from the ECO log of that build)::

    eco:     net6570   Metal3   284.58   200.00   -42.3%
    eco:     net6569   Metal3   283.51   200.00   -41.8%

The ratio comes almost whole from inside the partition. Its view gives the
pin 50.90 um2 of Metal3 (``ANTENNAPARTIALMETALAREA``) against a gate area
of 0.1807 um2, which is 281.7. Inside the partition the pin's wire runs
252 um west on Metal3, from the port edge to x = 765 um, and climbs to
Metal4 there. Its only gate is the input buffer ``input3906``, 600 um from
the pin, which the wire reaches through Metal4 and which the partition's
own diode ``ANTENNA_25`` protects from Metal3 up. The partition's view
counts every pin's gate area from the pin's own layer, so the router sees
that gate on the 50.90 um2 of Metal3. The top's diodes for these pins
(``partition_diode_10`` and ``partition_diode_772`` on net6569) stand at
the spine edge, 20 um from the pins, and the top joined them to the pins
through Metal4 and Metal5, so the router finds no diode on Metal3 either.

In the GDS the 252 um of Metal3 carry no gate, as the buffer joins the net
only through Metal4, and the stricter deck finds nothing there. The flag is
therefore a count of the view and not a fault of the layout. It still
shows a weak point of the partition: three of its inputs carry more Metal3
on the pin side than 200 times their gate area (``cfg_data[10]`` 325,
``cfg_data[11]`` 288 and ``cfg_data[13]`` 282, against 196 for the next,
``fill_data[24]``). A top that reached a gate of its own on such a pin
through Metal3, with its diode joined higher, would break the rule in the
layout as well.

Mend
----

The cause sits in the partition, so the mend does too. Its global-route
hook (``flow/tnr_ref/antenna.tcl``) puts a diode beside every input pin
whose nearest gate lies over 100 um from the pin, at the core edge that the
pin faces, and legalizes it. A 0.18 um2 gate takes about 180 um of Metal3
at the limit, so 100 um leaves the rest to the top's wire. The Release 2.1
netlist has 88 such inputs, mostly configuration, fill data and pixel
inputs whose registers stand far inside, which adds 88 diodes of
5.44 um2 (479 um2). The diode then lies on the pin's own wire, and the
partition's router joins it there below Metal4. The abstract gives those
pins their diffusion area from Metal3, so the top's router counts the diode
on the same layer as the gate, whichever way the top joins its own diode. This mends both nets on ``cfg_data[13]``, and it
also covers ``cfg_data[10]`` and ``cfg_data[11]``, which the top happened
to join through Metal3.

The top's diodes at the partition pins stay as they are. The top's hook
already places one beside every partition input before global routing, and
the pins of ``cfg_data[10]`` show that they work when the top joins them
through the pin's layer.

Result
------

Both levels were laid out again from synthesis with two threads, the
partition with ``make views LEVEL=tnr_ref THREADS=2`` (86 s) and the top
with ``make gds LEVEL=tnr_top THREADS=2`` (355 s), and the deck ran on the
new GDS of each. A second run of both gave the same figures. A control
run of the same commands without the hook gave a final DEF of each level
equal byte for byte to that of Release 2.1, so the differences below come
from the hook alone. The top was synthesized
again too, because the partition's Liberty views changed with its pins.

The partition's view now gives the four inputs with the most Metal3 on the
pin side a diffusion area from Metal3::

    PIN cfg_data[13]
      ANTENNAPARTIALMETALAREA 41.384900 LAYER Metal3 ;
      ANTENNADIFFAREA 2.015400 LAYER Metal3 ;
      ANTENNAGATEAREA 0.180700 ;

and the router's check in the top's ECO stage finds no net over the limit::

    eco:   antennas       0 violations before, 0 after, 0 diodes added
    eco:     net11902                                 Metal4        184.99    200.00     7.5%

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - With the pin diodes
   * - Stricter deck, partition: gates over 220 / from 200 to 220
     - 0 / 0 (2.9 min)
     - 0 / 0 (2.6 min)
   * - Stricter deck, top: gates over 220 / from 200 to 220
     - 0 / 0 (11.9 min)
     - 0 / 0 (11.2 min)
   * - Router's check on the top, nets over the limit
     - 2 (284.58 and 283.51 on Metal3)
     - 0 (nearest 184.99 on Metal4)
   * - Partition inputs over 200 on Metal3 with no diffusion there
     - 3
     - 0
   * - Diodes placed at the partition's pins before routing, each copy
     - 0
     - 88 (479 um2)
   * - Partition: setup at slow / hold at fast, final (ns)
     - 0.18 / 0.05
     - 0.07 / 0.07
   * - Top: setup at slow / hold at fast, final (ns)
     - 0.35 / 0.05
     - 0.11 / 0.04
   * - Standard-cell area, partition / top, final (um2)
     - 319,374 / 608,285
     - 319,752 / 610,268
   * - Top cells after synthesis
     - 21,174
     - 21,127

Both levels still meet timing in the flow, but setup fell by 0.11 ns in the
partition and 0.24 ns in the top. The worst paths are not on the new
diodes' nets: in the partition a fill register path from
``u_fill.pair_index[2]`` to ``u_fill.g_bank[3].data[3]``, and in the top
the reciprocal in ``u_filter.u_normalize``. The placement and routing moved
around them. The sign-off command, flat timing and the other own checks
were not run on the new layouts, so the new setup figures are the flow's
own and not yet signed off.

Release 3.0
-----------

The pin diodes are part of Release 3.0's partition flow. The deck ran on
the final GDS of both levels of Release 3.0 (the layouts of commit c2d2c92),
with six threads beside other runs::

    make antenna-strict LEVEL=tnr_ref THREADS=6
    antenna strict: deck finished in 3.2 min
    antenna strict: 0 gates over 1.1 times the limit, 0 within it
    antenna strict: PASS

    make antenna-strict LEVEL=tnr_top THREADS=6
    antenna strict: deck finished in 15.2 min
    antenna strict: 0 gates over 1.1 times the limit, 0 within it
    antenna strict: PASS

The router's check in the top's ECO stage found no net over the limit
either (``eco:   antennas       0 violations before, 0 after, 0 diodes
added``), and the sign-off command's antenna check passed at both levels.

Release 4.0
-----------

The final layouts of Release 4.0 (commit 4262234's inputs), with the
default six threads beside other runs::

    make antenna-strict LEVEL=tnr_ref
    antenna strict: 0 gates over 1.1 times the limit, 0 within it
    antenna strict: PASS

    make antenna-strict LEVEL=tnr_top
    antenna strict: 0 gates over 1.1 times the limit, 0 within it
    antenna strict: PASS

Release 5.0
-----------

The standard product's layouts are Release 4.0's. The final layouts of the
square product (commit f0273f7's inputs), with the default six threads
beside other runs::

    make antenna-strict LEVEL=tnr_ref_square
    antenna strict: deck finished in 3.0 min
    antenna strict: 0 gates over 1.1 times the limit, 0 within it
    antenna strict: PASS

    make antenna-strict LEVEL=tnr_top_square
    antenna strict: deck finished in 10.4 min
    antenna strict: 0 gates over 1.1 times the limit, 0 within it
    antenna strict: PASS

The deck gave the same verdict on the square layouts of commit 5679b09,
before the square partition's fill budget changed.
