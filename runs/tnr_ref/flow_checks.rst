Endpoints bounded by set_max_delay in the flow checks
=====================================================

The flow checks after placement failed on the top level, on three endpoints
that a ``set_max_delay`` from the reset pins bounds::

    check endpoints: FAIL, Warning: There are 3 unconstrained endpoints.

They are the first stages of the synchronizers that show one domain's reset
to the other (``u_regs.u_core_reset_view``, ``u_regs.u_apb_reset_view`` and
``u_regs.u_apb_reset_core_view``). Their D input comes from a reset pin that
has no input delay, so no clocked check ends there, and the timer's
``check_setup`` reports them although the bound holds (5.25 ns of slack on
``u_core_reset_view``). Sign-off counts such an endpoint as constrained.

Fix
---

The check now reads the verbose report line by line. An endpoint whose
latest path ends on a ``set_max_delay`` counts as constrained. Any other
endpoint, an unclocked register, or a line that it cannot read, fails.

Results, on the top's placed database of 23:20 and on the partition's:

.. list-table::
   :header-rows: 1

   * - Layout
     - Constraints
     - Result
   * - ``tnr_top``
     - as committed before the top gave its reset pins an input delay
     - pass, "every endpoint is constrained and clocked, 3 by set_max_delay alone"
   * - ``tnr_top``
     - the same without the ``set_max_delay`` from the reset pins
     - FAIL, "3 found, such as ``u_regs.u_apb_reset_core_view.stages[0]$_DFF_P_/D``
       (unconstrained endpoints); ..."
   * - ``tnr_ref``
     - as committed
     - pass
   * - ``tnr_ref``
     - the same without the output delays of ``res_*``
     - FAIL, "45 found, such as ``res_c[0]`` (unconstrained endpoints); ..."

The top's constraints have since given both reset pins an input delay, so
``make place LEVEL=tnr_top`` passes either way.
