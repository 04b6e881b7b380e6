r09: every lite_clk input's shift hold seen by the flow
========================================================

r08 left the register port's inputs at +0.7 ps of hold in shift at FF, for the
same reason as chain 15. The flow's minimum-delay constraint from the core_clk
mean now covers every input that a lite_clk flop captures (``s_axil_*`` and
``test_scan_in[15]``), and the layout was rebuilt from synthesis (commit
a667bf8). ``signoff run --only slack,electrical,clocks``:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  clocks       21 of 21 items passed
   figures: period_ns=0.909 setup_slack_ns=0.032948 hold_slack_ns=0.003521

.. list-table::
   :header-rows: 1

   * - figure
     - r08
     - r09
   * - worst setup slack
     - +26.2 ps
     - +32.9 ps
   * - hold slack func and mbist at FF
     - +9.1 ps
     - +8.9 ps
   * - hold slack shift at FF
     - +0.7 ps
     - +3.5 ps (``lite_rst_n`` through the test bypass)

The last thin path was ``lite_rst_n`` into the lite reset synchronizer through
the test bypass, which the flow had repaired against the lite_clk mean. It
joined the constraint in the next layout (r10). The hot-spot ECO was first
tried on this layout: the sign-off's power and drop checks on it gave 66.6 mW
and 1.94% on VDD, 2.04% on VSS.
