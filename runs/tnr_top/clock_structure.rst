Clock structure of the top
==========================

The clock is built in two steps of the layout flow. The hook before the
tree step (``flow/tnr_top/clock.tcl``) finds the ``clk`` port, the four
partition clock pins, the two SRAMs and the clock gates by query and builds:

* a trunk of four ``sg13g2_buf_16``, at most 250 um apart and 40 um east
  of the spine's centre line, from the north edge to a hub at the centre
  band;
* at the hub, a tap beside the partitions' clock pins on each side of the
  spine, a tap beside each current-block SRAM's clock pins, and the root of
  the top's own tree (``clk_top``);
* a root for ``apb_clk`` at the mouth of the west channel;
* the trees behind the 78 clock gates.

The tree step then builds the top's tree under ``clk_top`` and the APB tree.
The hook after it (``flow/tnr_top/balance.tcl``) pads whichever is earlier,
the top's registers or the partitions' registers (pin arrival plus the
partition's latency Lp from its clock record), with a chain of
``sg13g2_buf_2`` at its tap, and sets each SRAM a little ahead of the
registers that drive it. Timing repair follows.

Gated branches
--------------

In the first try, the gated nets and ``clk_top`` were built in one call.
Each gated tree was built on its own and the main tree did not see the
delay behind the gates::

    [WARNING CTS-0928] By the timer the registers of clk lie 2162.9 ps apart

Building the gated trees first lets the main tree balance against them::

    [INFO CTS-0901]  Latency 1412.8 - 1541.0 ps, skew 128.2 ps, largest slew at a register 102.4 ps

Balance against the partitions
------------------------------

With the partition's placed views (Lp = 0) the partitions came early and
their taps took the delay. With its routed views (Lp = 1.182 ns at the slow
corner) the final layout's taps took one buffer each::

    Clock before balancing: top registers 2.454 ns, partition registers 2.286 ns with Lp 1.182 ns
    clk_west_partitions_buffer delayed by 1 buffers, its pins now at 1.224 ns
    clk_east_partitions_buffer delayed by 1 buffers, its pins now at 1.218 ns
    Clock after balancing: top registers 2.438 ns, partition registers 2.391 ns

These are placement estimates at the slow corner.

SRAM lead
---------

The SRAM clock pins may lead the registers that drive them by up to 0.3 ns.
The first aim, 0.2 ns on placement estimates, gave 0.36 ns after routing.
The aim is now 0.05 ns, and the SRAMs' own clock pins are no longer counted
among their drivers.

.. list-table::
   :header-rows: 1

   * - Aim on placement estimates (ns)
     - Lead after routing, slow corner (ns)
     - Worst setup slack after routing (ns)
   * - 0.2
     - 0.36
     - 0.44
   * - 0.05, first layout
     - 0.17
     - 0.23
   * - 0.05, final layout
     - 0.07 and 0.08
     - 0.20

The lead is counted against the mean arrival of each SRAM's 60 driving
registers, and it stays under 0.15 ns against the latest of them. The setup
slack falls because the SRAMs' read data leaves later. Leads and slacks come
from the flow's own extraction.

Names of the clock nets
-----------------------

The first sign-off run found 24 clock nets with partial parasitics::

    fail slow_1p08V_125C: 24 of 34917 loaded nets have no or partial parasitics
    (unrouted or open?): apb_clk_root, clk_east_partitions, clk_hub, ...

Each hand-made buffer had been given its net's name, and the parasitics
file then named both alike. The buffers are now ``NAME_buffer``, and the
check passes.

Final tree
----------

The flat clock report (``make clock-report CHECK_STAGE=routed``) on the
routed top and partition, with the flow's extraction, gave at the slow
corner::

    owner        flops      min      max  srams      min      max
    u_ref0        2951    2.122    2.265      8    2.110    2.202
    tnr_top       7685    2.130    2.362      4    2.151    2.162
    clk insertion delay 2.362 ns (under 5.1), skew 0.259 ns (within 0.6) over 19525 sinks
    apb_clk insertion delay 0.854 ns (under 5.1), skew 0.016 ns (within 0.6) over 88 sinks
    hold buffers 2.35% of the die's cell area (under 10%)

The other three partitions read within 0.01 ns of ``u_ref0``. The top's own
hold buffers are 794 cells of 7,891 um2, 1.02% of its cell area.
