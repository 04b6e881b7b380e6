Runs
====

One row for each run that decided something. Timing is at the slow corner (SS,
0.63 V, 100 C) with 5% derates and 27 ps setup uncertainty; before the clock
tree the clocks are ideal. Cell counts are those of the synthesized netlist,
from r05 on as the sign-off counts them, without the twelve macros. The
1.25 GHz grade's rows were first written with synthesis' own count, which is
12 higher, and now give the sign-off's count too. Area is the standard-cell
area without macros.
The fakeram Liberty view is typical only, so every figure that rests on the
macros' timing is an estimate.

Releases
--------

Each release is the hand-off configuration run with ``--release`` from a
clean checkout, after ``make signoff`` on the same checkout. From release 2.0
the 1.25 GHz grade's configuration is run with ``--release`` as well.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - run
     - verdict
   * - 1.0
     - 08dcee7
     - r13
     - SIGNOFF FAIL on the ECO's no-slack-loss goals, by 0.08 ps of setup
       and 0.05 ps of hold
   * - 1.1
     - ddfc230
     - r15
     - SIGNOFF PASS, 30 checks
   * - 1.2
     - d814d19
     - r17
     - SIGNOFF PASS, 30 checks
   * - 2.0 (first run)
     - 8a7c685
     - r22
     - 1.1 GHz: SIGNOFF PASS, 30 checks; 1.25 GHz: SIGNOFF PASS, 29 checks;
       the 1.25 GHz grade's own SDC read-back missed by 0.7 ps
   * - 2.0
     - af02818
     - r24
     - 1.1 GHz: SIGNOFF PASS, 30 checks; 1.25 GHz: SIGNOFF PASS, 29 checks;
       every own check of both grades passes
   * - 2.1 (first run, not signed off)
     - 0e1e339
     - r27
     - releases 1.2 and 2.0 as in r24; both ECO configurations SIGNOFF FAIL
       on the shift-mode setup goal (1.532 and 1.524 ns against at least
       1.544 and 1.533 ns); every own check of both ECO databases passes;
       ``--release`` not run
   * - 2.1
     - c95022c
     - r29
     - releases 1.2 and 2.0 as in r24; both ECO configurations SIGNOFF PASS,
       29 checks, and ``--release`` SIGNOFF PASS, 30 checks each; every own check of both ECO
       databases passes
   * - 2.3
     - f1c200d
     - r33
     - releases 1.2, 2.0 and 2.1 as in r29; both fix configurations SIGNOFF
       PASS, 29 checks, and ``--release`` SIGNOFF PASS, 30 checks each; every
       own check of both fix databases passes

Table of runs
-------------

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - cells
     - cell area um2
     - WNS ps
     - TNS ps
     - hold
     - overflow
     - DRC
     - record
   * - r01
     - working tree before d8d00d2
     - placement
     - 46,885
     - 7,335
     - -31.0
     - -14,794
     - not run
     - not run
     - not run
     - r01_first_synthesis.rst
   * - r02
     - d8d00d2 (parameter overridden)
     - synthesis, 4 to 7 directions
     - 47,763 to 53,989
     - 7,624 to 8,584
     - not run
     - not run
     - not run
     - not run
     - not run
     - r02_sizing.rst
   * - r03
     - 15f23e3
     - detailed placement
     - 49,556
     - 7,914
     - +30.6
     - 0
     - not run
     - not run
     - not run
     - r03_placement.rst
   * - r04
     - 3f6eeb3
     - routed, GDS
     - 49,544
     - 9,620 (placed)
     - +22.2
     - 0
     - +2.3 ps
     - 0
     - 0
     - r04_route.rst
   * - r05
     - 86692da
     - whole sign-off
     - 49,732
     - 9,607 (placed)
     - +25.6
     - 0
     - -0.8 ps (shift, FF)
     - 0
     - 0
     - r05_signoff.rst
   * - r06
     - 86692da (r05 layout)
     - static drop diagnosis
     - 49,732
     - 9,607 (placed)
     - +25.6
     - 0
     - -0.8 ps (shift, FF)
     - 0
     - 0
     - r06_ir_diagnosis.rst
   * - r07
     - 86692da (r05 netlist)
     - power-virus measurement
     - 49,732
     - 9,607 (placed)
     - not run
     - not run
     - not run
     - not run
     - not run
     - r07_power_virus.rst
   * - r08
     - working tree before a667bf8
     - sign-off slack, electrical, power, drop
     - 49,732
     - not run
     - +26.2
     - 0
     - +0.7 ps (shift, FF)
     - 0
     - 0 (router)
     - r08_macro_power_and_shift_hold.rst
   * - r09
     - a667bf8
     - sign-off slack, electrical, clocks
     - 49,732
     - not run
     - +32.9
     - 0
     - +3.5 ps (shift, FF)
     - 0
     - 0 (router)
     - r09_register_port_shift_hold.rst
   * - r10
     - d273855
     - whole sign-off of the block
     - 49,732
     - 9,571 (placed)
     - +31.3
     - 0
     - +9.9 ps
     - 0
     - 0
     - r10_base_grid.rst
   * - r11
     - 2a38107 (hand-off)
     - whole sign-off of the hand-off database
     - 49,732
     - 9,571 (placed)
     - +31.2
     - 0
     - +9.8 ps
     - 0
     - 0
     - r11_hotspot_straps.rst
   * - r12
     - 36c5dac (hand-off)
     - sign-off slack, power, drop, goals
     - 49,732
     - 9,571 (placed)
     - +31.2
     - 0
     - +9.9 ps
     - 0
     - 0 (router)
     - r12_straps_clear_of_clocks.rst
   * - r13
     - 08dcee7 (clean checkout)
     - make signoff, release run of the hand-off database
     - 49,732
     - 9,571 (placed)
     - +31.2
     - 0
     - +9.9 ps
     - 0
     - 0
     - r13_release.rst
   * - r14
     - 5390314 (hand-off)
     - sign-off slack, power, drop, goals
     - 49,732
     - 9,571 (placed)
     - +31.3
     - 0
     - +9.9 ps
     - 0
     - 0 (router)
     - r14_straps_keep_the_critical_nets.rst
   * - r15
     - ddfc230 (clean checkout)
     - make signoff, release run of the hand-off database
     - 49,732
     - 9,571 (placed)
     - +31.3
     - 0
     - +9.9 ps
     - 0
     - 0
     - r15_release.rst
   * - r16
     - 176206f (r15 hand-off database)
     - sign-off power and drop over the sustained stream
     - 49,732
     - 9,571 (placed)
     - not run
     - not run
     - not run
     - not run
     - not run
     - r16_sustained_power_window.rst
   * - r17
     - d814d19 (clean checkout)
     - make signoff, release run of the hand-off database
     - 49,732
     - 9,571 (placed)
     - +31.3
     - 0
     - +9.9 ps
     - 0
     - 0
     - r17_release.rst
   * - r18
     - 5619d08 (r17 layout, then the r20 layout)
     - flow parasitics against the sign-off's extraction
     - 49,732
     - 9,571 (placed)
     - not run
     - not run
     - not run
     - not run
     - not run
     - r18_flow_parasitics.rst
   * - r19
     - b0044a2, grade 1.25 GHz (release 1.2's RTL)
     - placement, RVT and LVT, then with SLVT
     - 50,441; 49,720
     - 9,652; 9,641 (placed)
     - +12.7; +30.8
     - 0
     - not run
     - not run
     - not run
     - r19_grade_trial.rst
   * - r20
     - 5619d08, grade 1.25 GHz
     - routed, GDS; sign-off slack, clocks, power and drop
     - 49,720
     - 9,641 (placed)
     - +27.2
     - 0
     - +9.0 ps
     - 0
     - 0 (router)
     - r20_grade_first_layout.rst
   * - r21
     - ef91424, grade 1.25 GHz
     - whole sign-off of the grade
     - 49,720
     - 9,630 (placed)
     - +16.2
     - 0
     - +9.7 ps
     - 0
     - 0
     - r21_grade_whole_signoff.rst
   * - r22
     - 8a7c685 (clean checkout)
     - make signoff of both grades, release runs
     - 49,732; 49,720
     - 9,571; 9,630 (placed)
     - +31.3; +16.2
     - 0
     - +9.9 ps; +9.7 ps
     - 0
     - 0
     - r22_release.rst
   * - r23
     - 511ce43 + view SDC change, grade 1.25 GHz
     - view SDC of each mode and corner, read back
     - 49,720
     - 9,630 (placed)
     - +16.2
     - 0
     - +9.7 ps
     - 0
     - 0
     - r23_grade_view_sdcs.rst
   * - r24
     - af02818 (clean checkout)
     - make signoff of both grades, release runs
     - 49,732; 49,720
     - 9,571; 9,630 (placed)
     - +31.3; +16.2
     - 0
     - +9.9 ps; +9.7 ps
     - 0
     - 0
     - r24_release.rst
   * - r25
     - d40bc12 and the working tree before it, both grades
     - frame-counter ECO, routed, first rounds
     - 50,040; 50,178 (patched synthesis of r27)
     - 9,630 (placed, 1.1 GHz, r27)
     - -719.1 to +26.0 (ECO stage)
     - up to -11,480
     - +3.2 to +10.6 ps
     - 0
     - 0
     - r25_frames_eco_development.rst
   * - r26
     - c8e5b09 and the working tree before it, grade 1.25 GHz
     - frame-counter ECO, routed
     - 50,178 (patched synthesis of r27)
     - 9,683 (placed, r27)
     - -268.5 to +18.8 (ECO stage)
     - up to -5,624
     - +9.6 to +10.0 ps
     - 0
     - 0
     - r26_frames_counters_1250.rst
   * - r27
     - 0e1e339 (clean checkout)
     - make signoff of both grades and both ECO databases
     - 49,732; 49,720; ECO 50,040; 50,178
     - 9,571; 9,621; ECO 9,630; 9,683 (placed)
     - +31.3; +16.2; ECO +31.3; +15.8
     - 0
     - +9.9 ps; +9.7 ps; ECO +9.9 ps; +9.9 ps
     - 0
     - 0
     - r27_release_2_1.rst
   * - r28
     - efe8545 and the working tree before it, both grades
     - frame-counter ECO with the guarded shift paths, routed and signed off
       in part (parasitics, slack, frozen, routing, goals)
     - ECO 50,040; 50,178
     - not measured
     - ECO +31.3; +17.0 (shift +1,545.4; +1,540.5)
     - 0
     - ECO +9.9 ps; +9.9 ps
     - 0
     - 0
     - r28_frames_shift_guard.rst
   * - r29
     - c95022c (clean checkout)
     - make signoff of both grades and both ECO databases, release runs of
       the ECO configurations
     - 49,732; 49,720; ECO 50,040; 50,178
     - 9,571; 9,621; ECO 9,631; 9,686 (placed)
     - +31.3; +16.2; ECO +31.3; +17.0
     - 0
     - +9.9 ps; +9.7 ps; ECO +9.9 ps; +9.9 ps
     - 0
     - 0
     - r29_release_2_1.rst
   * - r30
     - a7279be to f152988 and the working trees between, both grades
     - spare stage trials on the release 2.1 ECO databases, one sign-off of
       a 1.1 GHz spare database
     - spares 50,040; 50,178
     - 9,818 (1.1 GHz spares, sign-off)
     - spares +31.3 (sign-off, 1.1 GHz)
     - 0
     - spares +9.9 ps (sign-off, 1.1 GHz); router's hold down to -3.8 ps in
       the 1.25 GHz trials
     - 0
     - 0
     - r30_spares_development.rst
   * - r31
     - f152988 (development build)
     - spare databases of both grades, views, sign-off with --record, own
       checks
     - spares 50,040; 50,178
     - 9,818; 9,871
     - spares +31.3; +17.0 (shift +1,545.3; +1,540.5)
     - 0
     - spares +9.9 ps; +9.9 ps
     - 0
     - 0
     - r31_spares_signoff.rst
   * - r32
     - 83d275f, 31fd011 and the working trees around them (development
       build), both grades
     - fix ECO on the release 2.1 databases, views, sign-off (1.25 GHz with
       --record), own checks of the 1.1 GHz ECO database
     - fixes 50,180; 50,083
     - 9,645; 9,700
     - fixes +31.3; +17.2 (shift +1,545.2; +1,542.0)
     - 0
     - fixes +9.9 ps; +9.9 ps
     - 0
     - 0
     - r32_fixes_development.rst
   * - r33
     - f1c200d (clean checkout)
     - make signoff of both grades, both ECO and both fix databases, release
       runs of the fix configurations
     - 49,732; 49,720; ECO 50,040; 50,178; fixes 50,180; 50,083
     - fixes 9,645; 9,700 (placed)
     - +31.3; +16.2; ECO +31.3; +17.0; fixes +31.3; +17.2
     - 0
     - +9.9 ps; +9.7 ps; ECO +9.9 ps; +9.9 ps; fixes +9.9 ps; +9.9 ps
     - 0
     - 0
     - r33_release_2_3.rst
