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

The balance on the final layouts found the top's registers 9 ps ahead of
the partitions' and added nothing::

    Clock before balancing: top registers 2.367 ns, partition registers 2.376 ns with Lp 1.274 ns
    Top tree delayed by 0 buffers, its registers now at 2.367 ns

The layout before it had added one ``sg13g2_buf_2`` for the same gap, since
the padding loop took its first step blind, and that buffer left the top's
registers 0.15 ns after the partitions' (2.511 against 2.358 ns). The loop
now charges the first buffer the 0.14 ns that it added there.

The flat clock report (``make own-checks``, on the sign-off run's netlists
and parasitics of both levels at commit f49e0e8) gave:

.. list-table::
   :header-rows: 1

   * - Owner
     - Flops
     - Slow corner, min to max (ns)
     - Fast corner, min to max (ns)
     - Hold buffers, share of its cell area
   * - ``u_ref0`` to ``u_ref3``, each
     - 2,951
     - 2.118 to 2.333
     - 0.900 to 1.009
     - 727, 3.28%
   * - ``tnr_top``
     - 7,685
     - 2.043 to 2.263
     - 0.864 to 0.962
     - 1,058, 1.15%

::

    clock report func slow: clk insertion delay 2.333 ns (under 5.1), skew 0.291 ns (within 0.6) over 19525 sinks
    clock report func fast: clk insertion delay 1.009 ns (under 5.1), skew 0.145 ns (within 0.6) over 19525 sinks
    clock report func slow: apb_clk insertion delay 0.838 ns (under 5.1), skew 0.025 ns (within 0.6) over 88 sinks
    clock report func slow: hold buffers 2.47% of the die's cell area (under 10%)

The SRAM clock pins of the partitions arrive 2.189 to 2.221 ns at the slow
corner and those of the top 2.060 to 2.075 ns.

The balance reads the partitions' latency at the slow corner only. At the
fast corner the top's registers arrive 0.864 to 0.962 ns and the
partitions' 0.900 to 1.009 ns, so the two sides overlap there as they do at
the slow corner, with the top up to 0.04 ns earlier. The partitions' fast
latency does not move the balance, and flat hold at the fast corner is
0.059 ns over the die and 0.190 ns across the partition boundary (flat
timing of the same run).
