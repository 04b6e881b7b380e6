r11: whole sign-off of the hand-off database with the hot-spot straps
====================================================================

``make signoff-handoff`` on the r10 layout with ``eco/hotspot_straps.tcl``
applied by ``make handoff`` (commit 2a38107 with the straps' clock-weighted
band choice), 27 minutes, and ``make own-checks`` on the same database.

The edit added eleven M6 and three M7 pairs over the upper leg and one pitch
below the waist, 686 vias, and widened 61 M8 and 18 M9 straps to 1.96 um. It
routed 144 signal nets again, 16 of them clock nets. The router left no
marker, and the frozen table held (no cell added, moved or resized).

.. code-block:: text

   SIGNOFF FAIL gyulor_pdm-eco (not signed off): 28 passed; failed: goals, record
   PASS  ir           2 of 2 items passed
   PASS  frozen       4 of 4 items passed
   FAIL  goals        3 of 8 items passed
         fail setup_slack_func_SS_ns: 0.031238 (at least 0.031265)
         fail hold_slack_func_FF_ns: 0.009835 (at least 0.009905)
   ERROR record       runs/signoff.csv has no row for gyulor_pdm-eco: run once with --record

The static drop fell from 2.80% to 1.97% on VDD and from 2.48% to 2.07% on
VSS. Every check of the layout passes, and the own checks pass on the
hand-off netlist (scan shift through all 16 chains, BIST clean and with
faults, clock trees, latency). The record check only asks for a first
``--record``.

The goals, which ask for no loss of worst slack against the frozen layout,
miss by 0.03 ps of setup and 0.07 ps of hold. The worst hold path is a direct
scan connection in ``u_polarization`` (QN to SI), and both its clocks arrive
about 1 ps later: the trunk net ``clknet_0_u_polarization`` gained 0.8 fF. The
rerouted clock nets and the wider M8 over the M7 clock trunks both add load
there. r12 tries the band choice without clock wires and M8 left narrow.
