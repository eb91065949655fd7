Reset pins in the placement checks
==================================

The first placement on the partition's 1,013.28 um outline stopped on the
flow checks::

    check endpoints: FAIL, Warning: There are 3 unconstrained endpoints.
      u_regs.u_apb_reset_core_view.stages[0]$_DFF_P_/D
      u_regs.u_apb_reset_view.stages[0]$_DFF_P_/D
      u_regs.u_core_reset_view.stages[0]$_DFF_P_/D

These are the first stages of the synchronizers that show each reset pin to
the other clock domain. The reset pins had no input delay, so the bound that
``set_max_delay`` puts on them had no start to count from.

Fix
---

Each reset pin got an input delay of 0 in its own domain. In the flow,
``test_mode`` is left free, so the same bound of 7.299 ns then also timed
``rst_n`` through the reset synchronizer's test bypass
(``u_core_reset.u_bypass/A1``) into every asynchronous clear, and the
placement's repair strung buffers along the reset tree for it::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_filter.u_write.wr_wdata[24]$_DFFE_PN0P_ (recovery check)
       8.42   data arrival time
      -1.434  slack (VIOLATED)

That path exists only in test mode, where the shift period of 40 ns bounds
it. The flow's branch of the functional constraints now gives it that bound.
Sign-off holds ``test_mode`` at 0 in ``func`` and at 1 in ``shift``, so it
reads neither of these flow settings.

.. list-table::
   :header-rows: 1

   * - Run
     - Unconstrained endpoints
     - Worst recovery slack (ns)
     - Worst setup slack, ``clk`` (ns)
   * - Before
     - 3
     - not timed, the flow stopped
     - not timed
   * - Input delays alone
     - 0
     - -1.43 (through the bypass)
     - 0.04
   * - Input delays and the bypass bound
     - 0
     - 0.65 (from the synchronizers)
     - 0.47

Figures are placement estimates at the slow corner with ideal clocks. The
second run's setup slack is lower because its placement's repair spent its
effort on the reset tree.
