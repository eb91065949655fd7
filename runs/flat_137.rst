Flat timing at 137 MHz
======================

The requirements' core clock is 137 MHz (7.299 ns), and their first exit
criterion asks for flat timing with extracted parasitics across both
levels, in both modes at both corners. Since Release 4.0 the own flat check
timed the die at 6.667 ns only, and at 7.299 ns each level was timed alone
with its partition's views. Release 5.1 times both products' dies flat at
7.299 ns on Release 5.0's layouts (commit f0273f7), whose final DEFs and
netlists it keeps byte for byte.

What was run
------------

On the working build of commit 6fe88c5, whose final DEFs and netlists of
all four levels equal Release 5.0's:

- ``make grade-137`` and ``make grade-137 GRADE_PRODUCT=square``: the
  137 MHz grade's sign-off timing and power runs of both levels, then the
  flat timing of the die on the timing runs' extraction (functional mode
  with ``constraints/tnr_top_func_137.sdc``, scan shift with
  ``constraints/tnr_top_shift.sdc``, slow and fast corners, 5% OCV, 0.22 /
  0.05 ns uncertainty, each partition instance with its own parasitics),
  and the flat clock report with the same constraints. Each functional run
  confirms that its constraints give ``clk`` 7.299 ns.
- ``make flat-timing`` and ``make flat-timing CHECK_PRODUCT=square``: the
  own flat check at 6.667 ns, which now also lists every setup endpoint.
- ``make grade-compare`` and ``make grade-compare CHECK_PRODUCT=square``:
  the setup paths of both grades side by side (``scripts/grade_compare.py``).

Each list holds every setup endpoint of the die in functional mode at the
slow corner, once for each state of the exceptions on its paths, with its
worst startpoint: 40,605 paths in the standard die and 40,584 in the square
one, recovery checks included. The comparison keys them by startpoint and
endpoint, and names each by the unit class of ``scripts/endpoint_classes.py``
and by the clock of the register or SRAM that captures it, read from the
clock report's list of sinks.

Flat slack
----------

Worst slack in ns over the die; the boundary figure is the worst path
through a partition pin.

.. list-table::
   :header-rows: 1

   * - Product, mode, corner
     - Setup at 6.667 ns
     - Setup at 7.299 ns
     - Boundary setup at 7.299 ns
     - Hold at 6.667 ns
     - Hold at 7.299 ns
   * - Standard, functional, slow
     - +0.126
     - +0.757
     - +1.830
     - +0.154
     - +0.154
   * - Standard, functional, fast
     - +1.903
     - +2.535
     - +3.770
     - +0.055
     - +0.055
   * - Standard, scan shift, slow
     - +24.289
     - +24.289
     - +24.721
     - +0.154
     - +0.154
   * - Standard, scan shift, fast
     - +26.485
     - +26.485
     - +26.661
     - +0.055
     - +0.055
   * - Square, functional, slow
     - +0.108
     - +0.740
     - +1.925
     - +0.169
     - +0.169
   * - Square, functional, fast
     - +1.785
     - +2.417
     - +3.814
     - +0.039
     - +0.039
   * - Square, scan shift, slow
     - +24.356
     - +24.356
     - +24.858
     - +0.169
     - +0.169
   * - Square, scan shift, fast
     - +26.510
     - +26.510
     - +26.705
     - +0.039
     - +0.039

TNS is 0 in every run. Scan shift runs at 40 ns in both grades with the
same constraints, so its figures do not move. The worst setup path is the
same at both grades: in the standard die the read data of a partition's
bank 0 from the SRAM's ``B_DOUT[9]`` to its read register (+0.1255 and
+0.7575 ns), in the square die the normalization's reciprocal from
``u_filter.u_sum.sum_weight[2]`` (+0.1080 and +0.7400 ns).

Flat clock report at 7.299 ns
-----------------------------

Arrival of the rising edge of ``clk`` at the slow corner, in ns, midway
between early and late, at the flip-flops and SRAMs of each instance, and
the hold buffers' share of each instance's cell area:

.. list-table::
   :header-rows: 1

   * - Instance
     - Standard flops
     - Standard SRAMs
     - Standard hold buffers
     - Square flops
     - Square SRAMs
     - Square hold buffers
   * - ``u_ref0``
     - 2.425 to 2.590
     - 2.480 to 2.489
     - 3.25%
     - 2.529 to 2.690
     - 2.542 to 2.614
     - 2.96%
   * - ``u_ref1``
     - 2.423 to 2.588
     - 2.478 to 2.487
     - 3.25%
     - 2.532 to 2.692
     - 2.545 to 2.616
     - 2.96%
   * - ``u_ref2``
     - 2.426 to 2.591
     - 2.481 to 2.490
     - 3.25%
     - 2.530 to 2.690
     - 2.543 to 2.614
     - 2.96%
   * - ``u_ref3``
     - 2.423 to 2.588
     - 2.478 to 2.486
     - 3.25%
     - 2.529 to 2.690
     - 2.542 to 2.613
     - 2.96%
   * - ``tnr_top``
     - 2.238 to 2.575
     - 2.356 to 2.357
     - 1.61%
     - 2.421 to 2.909
     - 2.474 to 2.515
     - 1.62%

Insertion delay and skew of ``clk`` over the die: standard 2.591 ns and
0.353 ns over 17,804 sinks at the slow corner (1.102 and 0.150 ns at the
fast one), square 2.909 ns and 0.489 ns over 17,794 sinks (1.235 and
0.178 ns). ``apb_clk``: standard 1.354 and 0.125 ns, square 1.239 and
0.050 ns, over 88 sinks at the slow corner. Hold buffers take 2.72% of the
standard die's cell area and 2.53% of the square die's. Every target holds
(insertion under 5.1 ns, skew within 0.6 ns, hold buffers under 10%). The
reports at 7.299 ns equal those of the own checks at 6.667 ns line for
line, as clock arrival does not depend on the period.

Paths by class
--------------

``make grade-compare`` of the standard product (``build/grade_137/grade_compare.txt``)::

    grade compare: 40605 paths at 6.667 ns, 40605 at 7.299 ns; the step is 0.632 ns
    class                          paths  worst at  worst at  by step   less   more one list
                                             6.667     7.299
    SRAM pins                       1388     0.126     0.757     1388      0      0        0
    fetch and addresses             6254     0.163     0.795     6254      0      0        0
    fill and drain                 10224     0.425     1.057    10224      0      0        0
    normalization and packer         731     0.310     0.942      731      0      0        0
    other                           2505     1.286     1.918     2374    131      0        0
    pix_run to B_MEN                  18     1.755     2.387       18      0      0        0
    port paths                       722     0.489     1.121      638     84      0        0
    read-to-sum pipeline           16798     0.439     1.071    16798      0      0        0
    write master                    1965     1.102     1.734     1965      0      0        0
    captured by                    paths  by step   less   more one list
    apb_clk                          182        4    178      0        0
    clk                            39365    39365      0      0        0
    no clock sink                    781      779      2      0        0
    output port                      277      242     35      0        0
    grade compare: 215 paths did not grow by the step
    grade compare: 0 paths miss at 7.299 ns

and of the square product (``build/grade_137/square/grade_compare.txt``)::

    grade compare: 40584 paths at 6.667 ns, 40584 at 7.299 ns; the step is 0.632 ns
    class                          paths  worst at  worst at  by step   less   more one list
                                             6.667     7.299
    SRAM pins                       1388     0.179     0.811     1388      0      0        0
    fetch and addresses             6254     0.194     0.826     6254      0      0        0
    fill and drain                 10228     0.252     0.884    10228      0      0        0
    normalization and packer         731     0.108     0.740      731      0      0        0
    other                           2485     1.258     1.890     2354    131      0        0
    pix_run to B_MEN                  18     2.333     2.965       18      0      0        0
    port paths                       721     0.272     0.904      637     84      0        0
    read-to-sum pipeline           16794     0.321     0.953    16794      0      0        0
    write master                    1965     0.784     1.416     1965      0      0        0
    captured by                    paths  by step   less   more one list
    apb_clk                          182        4    178      0        0
    clk                            39345    39345      0      0        0
    no clock sink                    780      778      2      0        0
    output port                      277      242     35      0        0
    grade compare: 215 paths did not grow by the step
    grade compare: 0 paths miss at 7.299 ns

"By step" counts the paths whose slack grew by the 0.632 ns of period
within 0.002 ns. "No clock sink" are the clock gates' enable pins, which
the clock report does not list among its sinks.

What the comparison found
-------------------------

- No path that passes at 6.667 ns misses at 7.299 ns, and both lists hold
  the same paths.
- Every path captured by ``clk`` grows by the full 0.632 ns, the SRAM pins
  included: no multicycle path, half-cycle path or period-scaled bound on
  the core clock sets a worst path of either die. The same holds for the
  clock gates' enables on ``clk`` and for every output port timed on
  ``clk``.
- 215 paths in each die do not grow, and each is timed on ``apb_clk``,
  whose period is 20 ns at both grades: 130 inside the register block (the
  APB registers, the scan paths among them and the first stage of the
  acknowledge synchronizer, whose crossing from ``clk`` is bounded by the
  20 ns of ``apb_clk``), 48 from the APB input ports, 35 to the output ports
  that ``apb_clk`` times (``apb_prdata``, ``apb_pready``, ``apb_pslverr``
  and ``scan_out[20]``, the end of the scan chain on ``apb_clk``), and the
  enables of the two clock gates on ``apb_clk`` in the register block
  (``u_request_gate`` from ``apb_paddr[5]``, ``u_return_gate``). Their
  slack is +7.289 ns or more at both grades.
- Four paths captured on ``apb_clk`` grow by the full step: from ``rst_n``
  and ``apb_rst_n`` to the reset view synchronizers and to the clears of
  the APB reset synchronizer. The top's constraints bound every path from
  the reset pins by one core period (``to_core_bound``), so this bound
  follows the grade; it is tighter at 6.667 ns, where the four pass by
  +2.358 ns or more.
- Flat hold is the same at both grades in every mode and corner.

Nothing was changed for the 137 MHz grade: no path misses, and every path
whose slack does not follow the period has its cause above.

The upright SRAM arrangement
----------------------------

The square partition's floorplan script no longer knows the upright SRAM
arrangement of the trial in ``square_outline.rst`` (commit fb48ac9): its
branch, its quarter-turned SRAM supply grid and the choice between the two
arrangements are gone, and ``SRAM_ARRANGEMENT`` stays fixed at ``stacked``
for the floorplan check to read. The flow of commit f0273f7 rebuilds the
upright trial. The square partition and top were laid out again from the
floorplan on the working build, and their final DEFs and netlists equal
Release 5.0's byte for byte, as do the committed views.
