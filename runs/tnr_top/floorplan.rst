Die and spine of the top
========================

The partition's outline grew to 1,013.28 x 971.46 um with its 5x3 window, so
the die follows it. The spine stays sized from the top's placed cells at 56%:
the top synthesizes to about 26,600 cells (twice its estimate), which with
scan, port buffers and repair place as 715,752 um2. Beside the two SRAMs and
their halos (227,207 um2), the spine's 531 rows need
(715,752 / 0.56 + 227,207) / 2,007.18 = 749.9 um, which gives 750.24 um on
the site grid. The derivation stands in ``flow/tnr_top/sizes.tcl``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Partition outline (um)
     - 1,000.32 x 971.46
     - 1,013.28 x 971.46
   * - Gap beside the spine (um)
     - 10.08
     - 20.16
   * - Spine (um)
     - 750.24
     - 750.24
   * - Die (um)
     - 2,811.36 x 2,023.56
     - 2,857.44 x 2,023.14
   * - Channel between upper and lower partitions (um)
     - 40.32
     - 39.90

Across, the die is two edge margins, two partitions, two gaps and the spine:
2 x (20.16 + 1,013.28 + 20.16) + 750.24 = 2,857.44 um. With the old 10 um
gaps it would have been 2,837.28 um. The gaps were widened to 20 um for the
vertical runs of the partitions' shared nets, as ``route_overflow.rst``
records. Up, the die is two edge margins, two partitions and the channel:
2 x (20.16 + 971.46) + 39.90 = 2,023.14 um. The channel had been 40.32 um,
over the specification's 40 um, and is now 95 tracks of 0.42 um.

At global placement the spine holds 712,499 um2 of cells over 1,263,308 um2
of rows, 56.4%, once the keep-outs in front of the SRAM pins
(``sram_pin_edge.rst``) are taken off. The timing-driven placer pads the
cells by 4.6% while it spreads them. The east supply feeds of the sign-off grid moved with the die edge, to
x = 2,852.44 um.
