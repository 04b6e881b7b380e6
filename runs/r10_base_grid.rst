r10: whole sign-off of the block with the mended base grid
==========================================================

``make signoff-block`` on the layout rebuilt from synthesis with the base grid
mended at the notch and the bump sources along all M9 under each pad (commit
d273855, with ``lite_rst_n`` in the flow's shift-hold constraint), 26 minutes.
This layout is the frozen start of the hot-spot ECO (r11), and its drop is
the map before the hot-spot work.

Changes since r09, from the diagnosis r06:

* M7 offset 11.04 um (was 3.0): the upper leg's first M7 pair now stands at
  x = 78.0 and 78.6 um, just inside the notch, and the leg has four pairs a
  net rather than three.
* M9 offset 3.76 um (was 1.0): both nets have an M9 strap wholly under the
  inside half of each pad at x = 75 um (VSS at 77.92, VDD at 81.92 um), where
  VSS had reached only 0.64 um of one strap.
* The sources tile every M9 strap of the net under its 16 um pad at one strap
  width (200 points on VDD, 193 on VSS), where they had been the two M8
  crossings of each strap. A pad lands on all the M9 beneath it.

.. code-block:: text

   SIGNOFF FAIL gyulor_pdm (not signed off): 27 passed; failed: record; open: ir;
   not applicable: frozen, antenna, rebuilt, levels, faults
   OPEN  ir           0 of 2 items passed, 1551 s
         fail drop/VDD: 2.8046 % (at most 2.4), 19.6 mV at clkbuf_leaf_36_u_gradient__01595_ (135.756, 273.51)
         fail drop/VSS: 2.477 % (at most 2.4), 17.3 mV at clkbuf_5_9__f_core_clk (108.54, 293.76)
   FAIL  record       19 of 20 items passed, 0 s
         fail power_mw: 66.856, recorded as 104.05 (within 2.08)

The record check fails only because the power fell with the macro correction
of r08; the figures are recorded in the final run. Every other check passes,
and the hold slack of shift at FF is back to the functional modes' +9.9 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - r05
     - r08
     - r10
   * - power at the workload
     - 104.0 mW
     - 66.8 mW
     - 66.9 mW
   * - static drop VDD, VSS
     - 3.62%, 3.51%
     - 3.60%, 3.49%
     - 2.80%, 2.48%
   * - worst setup slack (func and mbist, SS)
     - +25.6 ps
     - +26.2 ps
     - +31.3 ps
   * - worst hold slack (every mode, FF)
     - -0.8 ps (shift)
     - +0.7 ps (shift)
     - +9.9 ps
   * - clock skew, port skew
     - 29.5 ps, 20.8 ps
     -
     - 23.5 ps, 16.9 ps
   * - placed cells, cell area
     - 56,688, 9,607 um2
     -
     - 56,174, 9,571 um2

The drop maps of this run (blue none, red 20 mV, the scale of the maps after
the ECO too; they were replaced in ``runs/`` by those of r16) showed the hot spot
over the gradient and guide pipelines in the upper leg, between y = 250 and
310 um. Both rails still miss the 2.4% there, so the hot-spot straps are
needed.
