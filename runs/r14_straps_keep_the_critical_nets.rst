r14: hot-spot straps that move no wire and keep off the critical nets
====================================================================

The fourth attempt at the ECO's slack goals, after r11, r12 and the threshold
swaps. ``signoff run signoff/gyulor_pdm_eco.toml --only
slack,power,ir,goals`` on the hand-off database of commit 5390314.

Cause
-----

We compared every endpoint and the parasitics of every net of the two whole
runs of r13, the block and the hand-off database. The worst hold path
(``u_polarization.s2_q[15][13]`` to ``s1_q[14][14]/SI``) kept its data net to
the last digit, and the worst setup path (``u_gradient...magnitude_q[1]`` to
``gradient_q[124]``) gained 1 to 3 aF on five of its 24 data nets. What moved
both was the clock:

.. code-block:: text

   net (extracted wire only)          block      hand-off   change
   clknet_0_u_gradient__01595_        18.82 fF   19.10 fF   +0.28 fF: -0.63 to ground, +0.99 to a rerouted net
   clknet_0_u_polarization__02114_    19.58 fF   19.84 fF   +0.25 fF, mostly to ground
   clknet_3_1__f_u_polarization...    11.25 fF   11.36 fF   +0.11 fF (hold capture branch)
   clknet_0_core_clk                  37.61 fF   37.69 fF   +0.08 fF
   clknet_leaf_24_u_polarization...    4.41 fF    4.49 fF   +0.08 fF (hold capture leaf)

The new M7 straps ran beside the M7 trunks, and some of the nets that the
straps displaced were routed again right beside a trunk. The launch and
capture branches took different shares of it, so the worst paths lost
0.08 ps and 0.05 ps. The rerouting moved single endpoints far more, by up to
15.9 ps of setup and 7.7 ps of hold, but none of those was near the worst.

Fix
---

``eco/hotspot_straps.tcl`` now cuts each new M6 and M7 strap into the parts
that keep clear of three kinds of keep-out, and sets each pair where the most
of it is kept, then nearest the half pitch:

* every signal wire and via on the strap's layer, by 0.1 um, more than the
  wide-metal spacing, so that no net is routed again (the edit stops if a
  strap comes closer, which a trial with no signal keep-out showed);
* every clock wire on the strap's layer, by 1 um;
* in plan view and on every layer, by 0.5 um, the wires of the critical nets:
  the data nets of every endpoint within 5 ps of the worst setup slack or
  1 ps of the worst hold slack, and the clock tree nets from the port to their
  launching and capturing registers. The edit times the frozen layout at both
  corners for this (3 setup and 24 hold endpoints, 154 nets).

A part is kept only where it crosses a strap of its own net on M5 (for M6) or
M8 (for M7), so that it has vias. The M9 widening of r11 and r12 is dropped:
its coupling through the gaps of M8 reached the M7 trunks again.

Trials
------

Each trial ran the ECO stage on a copy of the frozen database. The change of
clock net capacitance is from the flow's extraction against the frozen
layout's. The drop comes from rerunning the grid analysis step of the r13
sign-off run on each trial's DEF, outside the repository, and the chosen one
was then confirmed by sign-off itself.

.. list-table::
   :header-rows: 1

   * - trial
     - keep-outs
     - M9 widened
     - drop VDD, VSS
     - clock nets of the worst paths
   * - r13
     - none, 123 nets routed again
     - yes
     - 1.97%, 2.07%
     - trunks +0.08 to +0.28 fF
   * - A
     - signal 0.1 um, clock 1 um on the layer and 0.5 um on the layers next to it
     - yes
     - 2.20%, 2.10%
     - trunks +0.05 to +0.08 fF, hold capture leaf +0.017 fF
   * - B
     - as A
     - no
     - 2.27%, 2.13%
     - trunks unchanged, hold capture leaf +0.016 fF
   * - C
     - as A, and critical nets
     - yes
     - 2.27%, 2.08%
     - trunks +0.04 to +0.08 fF
   * - D
     - as C
     - no
     - 2.36%, 2.10%
     - unchanged
   * - E (chosen)
     - signal 0.1 um, clock 1 um on the layer, critical nets
     - no
     - 2.11%, 2.08%
     - unchanged
   * - F
     - as E with clock wires at 0.1 um
     - no
     - 2.11%, 2.07%
     - unchanged

The 0.5 um rule for clock wires on the layers next to the strap cost
0.25% of drop in D and bought nothing that the critical nets did not already
cover, so E leaves it out. F gains nothing over E and brings the straps close
to clock trunks, so the 1 um rule stays.

Result
------

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   ERROR goals        6 of 8 items passed
         error bench_pixels_per_kcycle: this run measured no figure ...
         error die_area_um2: this run measured no figure ...

The six slack goals pass. The two errors are figures of checks that this
partial run left out (bench and size). They are measured in the whole run r15.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen (r13 block)
     - r13 hand-off
     - r14 hand-off
   * - worst setup, func and mbist, SS
     - +31.265 ps
     - +31.184 ps
     - +31.265 ps
   * - worst hold, every mode, FF
     - +9.905 ps
     - +9.859 ps
     - +9.905 ps
   * - worst setup, shift, SS
     - +1,546.303 ps
     - +1,546.303 ps
     - +1,546.303 ps
   * - largest loss of any endpoint, setup SS and hold FF
     -
     - 15.9 ps, 7.7 ps
     - 1.4 ps, 0.5 ps
   * - static drop VDD, VSS
     - 2.80%, 2.48% (r10)
     - 1.97%, 2.07%
     - 2.10% (14.7 mV), 2.08% (14.5 mV)
   * - new strap length, parts, vias
     -
     - 28 straps, 2,875 um, 680 vias
     - 1,811 of 2,875 um, 158 parts, 450 vias

Every mode keeps the frozen worst slack at the sign-off's corners. Off them, the
worst setup at TT falls from +185.18 to +185.04 ps and at FF from +246.10 to
+246.05 ps, both on ``u_axis_out.entry[1].u_gate.u_icg/ENA``, which the
critical nets do not cover since it is far from the worst at SS. No goal or
limit reads those figures. The drop keeps 0.29% of the 2.4% in hand, against
0.33% in r13. The maps of this run used the 20 mV scale of the maps before
the ECO (they were replaced in ``runs/`` by those of r16). The worst VDD pin sits at
(135.8, 273.5) um, beside the leaf buffers of ``u_gradient`` whose nets are
critical, where the straps are thinnest.
