Clock tree skew and the SRAM clocks
===================================

The tree builder spends skew on timing unless the flow bounds it. On the
first placement it clocked the four SRAMs straight from the second level of
the tree, far ahead of their registers. It reported latencies of 0.68 to
1.76 ns and a skew of 1.08 ns, and the arrivals at the slow corner were::

    macro {g_bank[0].u_sram.u_macro/B_CLK} 0.768187
    flops 2951 min 1.771518 p5 1.796594 median 1.813581 p95 1.836931 max 1.846171

The SRAM clock pins led the registers that drive them by 1.0 to 1.1 ns,
where the specification allows 0.3 ns, and the top would have had to balance
its own sinks against a partition whose sinks spread over 1.1 ns. The sign-off
command's clock check does not look at this lead, so it passed.

Fix
---

A bound on the skew of the whole tree (``CTS_MAX_SKEW``) takes in the lead
of the SRAMs too.
Each run below was judged at the clock tree stage, with the tree propagated
and placement estimates, at the slow corner (arrivals are late arrivals with
the 5% derate). Runs 2 to 4 still kept the SRAM fences to the end (see
``sram_registers.rst``), which spoilt their clock slews.

.. list-table::
   :header-rows: 1

   * - Run
     - Register arrivals (ns)
     - SRAM clock pins (ns)
     - Largest clock slew (ps)
     - Hold buffers
     - Setup slack (ns)
   * - 1. First placement, no bound
     - 1.77 to 1.85
     - 0.71 to 0.77
     - 100
     - 313
     - 0.77 after routing
   * - 2. Fenced, no bound
     - 1.63 to 1.90
     - 0.88 to 0.92
     - 312
     - 491
     - 0.66
   * - 3. Fenced, bound 0.3 ns
     - 1.44 to 1.90
     - 1.39 to 1.40
     - 315
     - 711
     - 1.03
   * - 4. Fenced, bound 0.15 ns
     - 1.33 to 1.59
     - 1.32 to 1.35
     - 357
     - 720
     - 0.85
   * - 5. Fences released, bound 0.15 ns
     - 1.48 to 1.58
     - 1.40 to 1.43
     - 113
     - 723
     - 0.56
   * - 6. As 5, buffers at most 151 um apart
     - 2.08 to 2.20
     -
     - 83
     - 736
     - 1.05
   * - 7. Fences released, bound 0.1 ns
     - 1.36 to 1.46
     - 1.38
     - 101
     - 708
     - 1.10

Run 7 is the flow's setting. The buffer distance of run 6 is the least that
the tree builder takes (151.2 um). It made the tree 0.6 ns longer for no gain in skew, so no
distance is given. Clusters stay at 8 sinks because of the kit's fanout limit
of 8, which binds clock nets too.

The tighter tree costs hold buffers: 708 against 491 with the SRAMs 0.9 ns
early. In the final layout they are 705 cells of 9,997 um2, 3.2% of the cell
area of 315,156 um2 (target under 10%).

Final tree
----------

After routing, with extracted parasitics, the hand-off record
``build/tnr_ref/views/tnr_ref_clock.csv`` gives, from the ``clk`` pin::

    corner,registers,min_ns,mean_ns,max_ns,sram_pins,sram_min_ns,sram_max_ns
    slow,2951,1.115,1.182,1.264,8,1.102,1.199
    typ,2951,0.693,0.735,0.777,8,0.683,0.735
    fast,2951,0.457,0.482,0.510,8,0.445,0.474

The record is refused when a register's clock pin sees no edge. With the
clock pin of ``u_config.noise_scale[9]`` cut in a copy of the final database,
the views stopped on "1 register clock pins see no clock edge".

The registers spread over 0.15 ns at the slow corner, and no SRAM clock pin
is more than 0.16 ns ahead of any register. The partition's latency Lp is
1.18 ns (mean, slow corner), which leaves the top 3.9 ns of the 5.1 ns
insertion target.
