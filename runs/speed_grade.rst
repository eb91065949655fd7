150 MHz speed grade
===================

Release 4.0 closes the Release 3.0 design at 6.667 ns (150 MHz), so that one
layout serves the 137 MHz grade for 1080p60 and the 150 MHz grade for
1920x1200p60 sensors. This record keeps the baseline, each change with the
slack that it gained and its cost, and the final figures.

Baseline
--------

The netlists and layouts of Release 3.0 (commit c2d2c92, rebuilt from a
clean checkout) were timed at 6.667 ns with the Release 3.0 port budgets of
the partition and the rest of its constraints unchanged (commit c51f95c).

- Placed: ``scripts/endpoint_list.tcl`` on each level's ``3_place.odb``,
  ideal clocks and wires estimated from the placement.
- Routed: ``signoff run signoff/LEVEL.toml --only timing`` on the final
  layouts, the top with the partition's Release 3.0 views, and
  ``scripts/endpoint_list.tcl`` on the sign-off run's database and
  parasitics.
- Flat: ``make flat-timing`` on the two sign-off runs, with
  ``FLAT_ENDPOINTS`` set so that ``scripts/flat_timing.tcl`` lists the
  endpoints.

``scripts/endpoint_classes.py --below 0`` sorted the failing setup
endpoints at the slow corner into classes:

.. list-table::
   :header-rows: 1

   * - Data
     - Class
     - Endpoints
     - Worst slack (ns)
   * - Partition, placed
     - read-to-sum pipeline
     - 2
     - -0.081
   * - Partition, placed
     - fill and drain
     - 1
     - -0.053
   * - Partition, routed
     - fill and drain
     - 21
     - -0.321
   * - Partition, routed
     - read-to-sum pipeline
     - 2
     - -0.135
   * - Top, placed
     - fetch and addresses
     - 10
     - -0.645
   * - Top, placed
     - SRAM pins
     - 20
     - -0.634
   * - Top, placed
     - normalization and packer
     - 39
     - -0.594
   * - Top, placed
     - port paths
     - 3
     - -0.486
   * - Top, placed
     - read-to-sum pipeline
     - 4
     - -0.265
   * - Top, routed with views
     - normalization and packer
     - 27
     - -0.501
   * - Top, routed with views
     - SRAM pins
     - 20
     - -0.336
   * - Top, routed with views
     - fetch and addresses
     - 4
     - -0.284
   * - Top, routed with views
     - port paths
     - 1
     - -0.099
   * - Flat
     - normalization and packer
     - 27
     - -0.501
   * - Flat
     - SRAM pins
     - 20
     - -0.338
   * - Flat
     - fill and drain
     - 88
     - -0.322
   * - Flat
     - fetch and addresses
     - 4
     - -0.284
   * - Flat
     - read-to-sum pipeline
     - 8
     - -0.136
   * - Flat
     - port paths
     - 1
     - -0.030

No class is empty by design: the write master's only miss is the port path
from ``wr_wready`` to its credit counter, counted under port paths. The
sign-off run of the partition read 23 of 6,271 endpoints failing, the worst
at -0.321 ns::

    fail setup/func/slow_1p08V_125C: -0.32051 ns (at least 0), u_fill.pair_index[0]$_DFF_PN0_/Q
      to u_fill.g_bank[2].data[19]$_DFF_P_/D; 23 of 6271 endpoints miss, by 2.359 ns in all

and that of the top 52 of 12,949, with the partition's view failing its
minimum period at each copy, since the view was written at 7.299 ns::

    fail setup/func/slow_1p08V_125C: -0.50081 ns (at least 0), u_filter.u_normalize.reciprocal_low[2]$_DFF_P_/Q
      to u_filter.u_normalize.out_c[2]$_DFF_P_/D; 52 of 12949 endpoints miss, by 13.05 ns in all
    fail min_period/func/slow_1p08V_125C: -0.38519 ns (at least 0), u_ref0/clk; 4 of 4 endpoints miss

Flat, functional mode failed setup at the slow corner only (-0.501 ns, TNS
-22.599 ns); hold held at +0.179 ns (slow) and +0.053 ns (fast), and shift
mode passed at both corners.

What the paths show:

- Fill and drain (partition). The drain's pair select runs through the
  half-pel average of two pixels and then 1 mm of wire (303 fF, driven by
  an ``inv_2``) to the write data register beside the far bank. The wire
  alone takes 0.77 ns and slows the register's setup to 0.54 ns.
- SRAM pins (top). The two current-block halves sit 960 um apart in the
  spine, and one 20-bit read register served both through a multiplexer,
  so ``B_DOUT`` of ``u_current0`` crossed the spine (226 fF). The SRAM's
  clock came 0.11 ns after the read register's, against its driving
  registers' mean.
- Normalization (top). The 21 x 13 multiply after the reciprocal register
  and the lookup before it. The netlist had been synthesized at 7.299 ns.
- Fetch addresses (top). The product of the tag and the stride into the
  request address, again synthesized at 7.299 ns.
- ``pix_run`` to ``B_MEN``. No miss: the worst of the four banks had
  +0.790 ns at the falling-edge check in the routed partition.
- SRAM read registers of the partition. No miss: +0.127 ns at
  ``g_bank[2]`` in the routed partition.
