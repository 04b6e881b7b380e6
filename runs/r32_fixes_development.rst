r32: release 2.3 fix ECO, development runs
===========================================

Release 2.3 takes the mended pause count, the injection arm and the freed
``test_mbist_en`` into both grades as a functional ECO on their release 2.1
databases (specification, section "Fixes (release 2.3)"). These runs were made
in the development build folder at commits 83d275f and 31fd011 and the working
trees around them, after ``make frames`` had rebuilt both grades' release 2.1
databases there. They are not a release run.

Change finder
-------------

The patched netlist has 25 registers whose next state differs from release
2.1's (the 16 pause count bits, ``input_open_q``, ``discard_q``,
``errors_q[4]``, the four parity bits of ``write_word_q`` that the injection
inverts, ``u_regfile.inject_arm`` and ``u_regfile.rdata_q[8]``), one new
register (``inject_done_q``) and two gone (``arm_seen_q``, ``inject_armed_q``).

.. code-block:: text

   fix changes: 25 registers changed, 1 new (1 on reused flops), 2 gone, 127 cone cells,
   138 taps, 94 logic cells and 1 flops removed                          (1.1 GHz)

Four attempts decided the stage's form:

#. A first trial with a plain compare in the pause count put an 11-cell
   ripple chain from ``cfg_flush_timeout`` to ``errors_q[4]``: -67.0 ps at SS
   in the 1.1 GHz grade after the ECO. The patch's compare is a tree.
#. With the patch, the 1.1 GHz ECO missed by 11.5 ps at ``write_word_q[38]``:
   the injection's XOR sat 22 um from its flop and its full adder, at the
   plain mean of its connections, since its other input is shared with three
   far XORs. Start cells now weigh four times a new neighbour, and the XOR
   lands beside them (+26.0 ps, the start design's worst).
#. In the 1.25 GHz grade a start path to ``even_pixels_q[25]`` fell from
   +18.8 to -22.4 ps, because a full adder's output net gained a direct load
   and wire to the new XOR. Every start net that new cells read now gets a tap
   beside its driver, as release 2.1's ECO does, and the grade keeps +18.8 ps.
#. The sign-off's ``rtl`` check then failed on 15 registers
   (``pause_low_q[0:7]``, ``pause_high_q[0:6]``), and the own register-by-
   register proof was inconclusive at ``input_open_q``. Random values almost
   never put the 16-bit count at its maximum, so a start net without the
   saturation term had matched one with it. A match now also needs the same
   source registers, ports and macro outputs, and both proofs pass. A copy of
   the ECO netlist gives the changed registers their patched names for the
   own proof, which pairs by name.

ECO and sign-off
----------------

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - 1.1 GHz fixes
     - 1.1 GHz release 2.1 (r29)
     - 1.25 GHz fixes
     - 1.25 GHz release 2.1 (r29)
   * - verdict
     - 29 passed; ``record`` failed (run without ``--record``)
     - SIGNOFF PASS, 29
     - SIGNOFF PASS, 29 (with ``--record``)
     - SIGNOFF PASS, 29
   * - setup func and mbist, SS (goal: within 2 ps)
     - +31.266 ps
     - +31.266 ps
     - +17.156 ps
     - +17.019 ps
   * - setup shift, SS (goal: within 2 ps)
     - +1,545.2 ps
     - +1,545.4 ps
     - +1,542.0 ps
     - +1,540.5 ps
   * - hold, every mode, FF (goal: at least +9 ps)
     - +9.905 ps
     - +9.905 ps
     - +9.890 ps
     - +9.890 ps
   * - power over the sustained stream
     - 70.42 mW
     - 70.41 mW
     - 80.99 mW
     - 80.97 mW
   * - worst static drop
     - 2.28% (16.0 mV)
     - 2.28% (15.9 mV)
     - 1.96% (13.7 mV)
     - 1.96% (13.7 mV)
   * - clock skew
     - 35.7 ps
     - 35.7 ps
     - 30.9 ps
     - 31.0 ps
   * - cells added, removed, moved
     - 272, 96, 0
     -
     - 272, 95, 0
     -
   * - nets rerouted
     - 871
     -
     - 1,375
     -

The functional figures now include ``test_mbist_en``, which is not among the
worst paths. ``make check-bist-request`` on the ECO views:

.. code-block:: text

   bist request SS max rise: 36 endpoints at core_clk, worst slack 145.872 ps      (1.1 GHz)
   bist request SS max fall: 36 endpoints at core_clk, worst slack 144.662 ps
   bist request FF min rise: 36 endpoints at core_clk, worst slack 70.025 ps
   bist request FF min fall: 36 endpoints at core_clk, worst slack 71.072 ps
   bist request SS: gyulor_pdm_SS.lib holds the setup_rising check of test_mbist_en against core_clk
   bist request FF: gyulor_pdm_FF.lib holds the hold_rising check of test_mbist_en against core_clk
   bist request SS max rise: 36 endpoints at core_clk, worst slack 126.312 ps      (1.25 GHz)
   bist request SS max fall: 36 endpoints at core_clk, worst slack 123.562 ps
   bist request FF min rise: 36 endpoints at core_clk, worst slack 61.725 ps
   bist request FF min fall: 36 endpoints at core_clk, worst slack 59.438 ps

Its bad case, with release 2.1's functional SDC, gave ``MISS no timed path
starts at test_mbist_en`` and was rejected. A first version of the check gave
``-from`` and ``-rise_from`` together, and then timed the worse edge twice; it
now names one edge at a time.

Own checks
----------

``make fixes-checks`` passed in both grades: scan shift of 16 chains (1,149
cycles), reset outputs, BIST with and without faults on the ECO netlist,
utilization, SLVT share, clock tree in every corner and mode, SDC read-back
within 0.4 ps of the sign-off, latency 6,184 cycles, flat timing, the
two-step proof, the LEF abstract equal to release 2.1's and the BIST request
check, and in the 1.25 GHz grade the parasitics comparison. ``make
fixes-checks-bad`` rejected every bad case of both ECO databases: the grade's
own bad cases, the ECO netlist with one gate changed, the abstract with one
pin moved and release 2.1's functional SDC.

Unchecked here: the release run, which rebuilds every level from a clean
checkout.
