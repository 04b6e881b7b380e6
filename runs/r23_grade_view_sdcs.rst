r23: the 1.25 GHz grade's view SDC for each corner
==================================================

Release 2.0 (run r22) left one own check of the grade open. Read back on the
view netlist and SPEF, the view SDC gave 1.703 ps (SS) and 1.060 ps (TT) more
setup slack in func and mbist than the sign-off, against the 1 ps bound. The
worst setup path of the grade starts at the ``m_axis_tready`` input, whose
455 ps budget counts from the register nearest the mean clock arrival. This
run rewrites the grade's view SDCs on the r22 layout (``final.def`` and the
view netlist equal to r22's byte for byte) and reads them back against r22's
sign-off report.

Cause
-----

The register that a budget counts from is chosen when the SDC is read, and
the sign-off reads it at one corner a session. The grade's views were written
like release 1.2's, one SDC a mode with the slow and fast corners loaded
together, in the router's shell. Two things then differed from the
sign-off. With both corners loaded, the register is the one nearest the mean
at both, which is not the one nearest the mean at SS. And the router's shell
lacks the timer's inner commands, so the mean is approximated there (edge
triggered registers only, arrivals from the arrival report). A first try with
one corner a session in the router's shell, and the sign-off's reading of the
clock gates, still chose another ``core_clk`` register than the sign-off at
every corner:

.. code-block:: text

   corner  router's shell, one corner                        sign-off
   SS      u_gradient...g_pair.magnitude_q[11]$_DFF_P_/CLK    u_polarization.s2_q[17][23]$_DFF_P_/CLK
   TT      u_axis_in.g_entry[0].entry_q[11]$_DFF_P_/CLK       u_polarization.s0_q[8][25]$_DFF_P_/CLK
   FF      u_gradient...g_pair.magnitude_q[8]$_DFF_P_/CLK     u_guide.g_row[4].g_col[1]...sum_q[2]$_DFF_P_/CLK

The registers' late arrivals differ by up to 1.75 ps, which is the miss.

Fix
---

The grade writes nine view SDCs, one for each mode and corner
(``gyulor_pdm_func_SS.sdc`` and so on), each in a session of its own in the
open timer (``flow/grade_1250/view_constraints.tcl``). The session reads the
view netlist, the view SPEF, the corner's Liberty with the sign-off's reading
of the clock gates, and the mode's SDC, and writes the SDC without driving
cells. Its Liberty model of each corner reads that corner's functional SDC.
The nine sessions run side by side on one thread each (103 s). The 1.1 GHz
grade's views are unchanged: its dry run of ``make views`` is release 1.2's
(``make check-release-files`` passes).

Every ``core_clk``, ``lite_clk`` and ``scan_clk`` reference register in the
nine SDCs is now the sign-off's, and the read-back agrees to the femtosecond
in the worst setup and hold slack of every session:

.. code-block:: text

   sdc readback SS func: PASS, setup 16.231 ps (sign-off 16.231, difference +0.000), hold 22.915 ps (sign-off 22.915, difference +0.000)
   sdc readback TT func: PASS, setup 103.225 ps (sign-off 103.225, difference +0.000), hold 15.067 ps (sign-off 15.067, difference +0.000)
   sdc readback FF func: PASS, setup 151.007 ps (sign-off 151.007, difference +0.000), hold 9.659 ps (sign-off 9.659, difference +0.000)
   sdc readback TT shift: PASS, setup 1673.428 ps (sign-off 1673.429, difference -0.001), hold 15.067 ps (sign-off 15.067, difference +0.000)
   sdc readback: PASS in every corner and mode

.. list-table::
   :header-rows: 1

   * - session
     - r22 difference (ps)
     - r23 difference (ps)
   * - SS func, SS mbist (setup)
     - +1.703
     - +0.000
   * - TT func, TT mbist (setup)
     - +1.060
     - +0.000
   * - FF func, FF mbist (setup)
     - +0.136
     - +0.000
   * - every session (hold)
     - +0.000
     - +0.000

``make check-sdc-readback-bad`` (the SS functional view SDC without the input
delay of ``s_axis_tvalid``) was rejected, and ``make hold-rc-spread`` read the
FF SDC: +9.659, +9.834 and +8.461 ps at 1.0, 0.85 and 0.7 of the extracted R
and C, as in r22. The chip now takes the grade's SDC of the corner that it
times. Not run here: the whole sign-off, which r22 ran on the same layout.
