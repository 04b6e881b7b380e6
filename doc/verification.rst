Verification
============

The design is checked against the reference model in ``model/gpdm_model.py``,
which follows the specification bit for bit. The model's generator writes the
vectors of every case under ``tests/cases/``; the top-level testbench drives
them through the block's pins and compares every result beat. The testbench
and the model were written from the specification, independently of the RTL.

Testbench runs
--------------

Each run ends with ``BENCH PASS`` only if every check passed. All twelve take
about 7 s together in Verilator (7.2 s in the sign-off bench check, of which
``test=mbist_faults`` takes 1.2 s).

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``test=workload``
     - the power-virus workload: 16 lines of 4,096 pixels of full-swing noise,
       input every cycle, every result beat, the throughput (``FIGURE
       pixels_per_kcycle``, at least 2,000) and the latency (at most three
       line times and 64 cycles)
   * - ``test=frames``
     - small and full-width frames back to back with gaps of 0, 1, 2 and 300
       cycles and one line, a frame that starts in the previous one's flush
       with another configuration, a width change, a 16 x 4,096 frame;
       ``s_axis_tready`` never falls while ``m_axis_tready`` is high
   * - ``test=backpressure``
     - random ``m_axis_tready`` and input gaps over full-width frames of every
       ``WIDTH / 4 mod 4``; no beat lost, duplicated or changed while held
   * - ``test=borders``
     - every border mode, single bright pixels of each angle, black and white
       frames, the degree threshold, flat thresholds 0, 2,050 and 16,383
   * - ``test=malformed``
     - early and missing ``tlast``, ``tuser`` in mid-frame, beats without a
       frame, clamped width and height, the flush abort (pauses of exactly
       ``FLUSH_TIMEOUT`` and two cycles more), ``ERRORS`` and its clearing
   * - ``test=parity``
     - parity injection with exact counts per slot, clearing
   * - ``test=regs``
     - reset values, every byte strobe of every register, unmapped addresses,
       write address and data in either order, a read and a write meeting on
       one register
   * - ``test=mbist``
     - March C- through the pins, BIST stopped mid-run and restarted, a core
       reset during BIST, a frame after BIST with zero parity counts
   * - ``test=mbist_faults``
     - BIST with no fault, then with one faulty macro bit in each of the
       twelve macros in turn, then with none again. A faulty run must end
       with ``test_mbist_fail`` high and exactly that macro's bit in the
       ``STATUS`` fail map, and both clear when ``test_mbist_en`` falls. The
       faults are stuck at 0, stuck at 1 and inverted bits, one in every
       16-bit compare group of the wrappers
   * - ``test=resets``
     - each reset alone and both, in mid-traffic, at the minimum length, in
       every phase of a handshake and in both phases of ``lite_clk``, during a
       full output FIFO, and an access in the first cycle after each
   * - ``test=random``, seeds 1 and 2
     - random frames, configurations, gaps, back-pressure and register traffic

The design's own assertions (at most one macro access a cycle, a beat only
with ``advance``) run in every simulation.

The 1.25 GHz grade runs the same testbench, unchanged, at 800 ps, except that
``test=resets`` runs at 801 ps (``+period_ns=0.801`` in ``design_1250.json``,
which comes ahead of the period that the sign-off appends). The stream driver
waits a quarter period after a rising edge and another quarter at the top of
its loop, and then waits for the falling edge. When the period is an exact
multiple of 4 ps, as 800 ps is, those two waits end on the falling edge
itself, and whether the driver still sees that edge depends on the order in
which the simulator runs the two processes. In ``test=resets`` the first beat
after a core reset then goes out one cycle late, and the run reports nine
errors on release 1.2's RTL as well. At 801 ps the waits end a picosecond
before the edge, as they do at 909 ps, and every run passes. The RTL
simulation has no delays, so the period changes nothing in the design's
behaviour. The bench itself is left as it is.

Macro faults
------------

The project's macro model (``sim/fakeram_256x128.v``) can hold one faulty bit,
which is off unless a run asks for it. The plusargs below set it at the start
of a run, and ``test=mbist_faults`` moves it between its BIST runs by writing
the same settings in the model's package ``fakeram_256x128_fault``. We use the
package because one run has to cover all twelve macros: the sign-off bench
takes twelve runs at most and may not reach into the design.

.. list-table::
   :header-rows: 1

   * - plusarg
     - default
     - meaning
   * - ``+sram_fault=PATH``
     - none
     - part of an instance path, for example ``gen_bank[2].gen_column[1].``
       for macro 7. Every macro whose path contains it is faulty.
   * - ``+sram_fault_address=N``
     - 0
     - macro address of the faulty word
   * - ``+sram_fault_bit=N``
     - 0
     - faulty bit, 0 to 127
   * - ``+sram_fault_kind=K``
     - ``stuck0``
     - ``stuck0``, ``stuck1``, or ``flip`` for a bit that reads back inverted

The fault acts on the read data. The same path part matches the RTL's
instance and the netlist's escaped name (``\gen_bank[2].gen_column[1].u_sram.u_macro``),
because the simulators print an escaped name without its backslash. On the
final netlist of the last whole sign-off run, flattened and built in Verilator
as the sign-off's gate-level check does, ``test=mbist_faults`` passed from a
random start and from all ones in about 10 s a run.

Other tests
-----------

* ``tests/sram_wrapper_tb.sv`` runs in the four-state simulator: through
  ``gpdm_sram_256x128`` and the project's macro model it writes 0 over 1 and
  over an unknown word and reads exactly 0. With the kit's model, which ORs
  writes, it fails.
* ``model/test_model.py`` holds the model to the specification's tables and
  to hand-worked cases.
* ``make check-mbist-netlist`` runs ``test=mbist`` and ``test=mbist_faults``
  on the final netlist in the four-state simulator. Its bad case
  (``make check-mbist-netlist-bad``) must be rejected twice, once for
  ``test=mbist_faults`` with a macro model that ignores the fault settings
  (``tests/cases/mbist_netlist_bad/``) and once for ``test=mbist`` with a bit
  of macro 7 stuck at 0 by plusargs. On the final netlist of run r05 the check
  passed in 27 s, and both bad cases were rejected in 28 s. It passed again on
  the hand-off netlist of run r11.
* ``make check-scan-shift`` shifts a random pattern through every scan
  chain of the hand-off netlist in the four-state simulator and compares each
  chain's output bit by bit, true or inverted as the chain's inversions give.
  On the hand-off netlist of run r11 the 16 chains hold 872 flops each (14
  chains), 873 (2 chains) and 143 (the lite_clk chain), so the core chains are
  balanced to one flop, and all 1,145 shift cycles compared without a wrong
  bit, and again in the release runs r13, r15 and r17. Its bad case cuts a
  chain and must be rejected.
* The project's other own checks (``make own-checks``: reset outputs,
  memory BIST, utilization, SLVT share, clock trees in every corner and
  mode, latency, flat timing) read the hand-off database, and each has a bad
  case that ``make own-checks-bad`` shows rejected. All passed on runs r11, r13,
  r15 and r17, and every bad case was rejected on the hand-off databases of
  r12, r15 and r17 (the layout rebuilt in the working tree, with the same
  figures).
* ``make check-equivalence`` proves the hand-off netlist equal to the RTL,
  with scan enable held at 0 and the scan outputs left out, and passes only on
  a full proof. The proof compares the 175 outputs and the 1,668 macro pins
  with the registers free, so each register of the RTL is covered through
  every output and macro pin that it reaches and is not compared on its own.
  It took 36 s on the hand-off netlist of r15. The sign-off's register
  comparison leaves 8 of its 41,518 points to random simulation, and this
  proof covers them. Its bad case turns one OR gate of the Stokes adders into
  an AND gate, and the proof finds the difference (8 minutes).
* ``make check-reset-cycle`` runs an extra bench, ``tests/reset_cycle_tb.sv``,
  on the RTL. It pulses ``core_rst_n`` low for one cycle, once while
  back-pressure stalls a full pipeline and once on the edge that would set the
  window's start-of-frame flag. After each pulse every valid flag of the
  pipeline must be clear, ``m_axis_tvalid`` must stay low for 400 cycles with
  ``m_axis_tready`` high, and the next frame must match the model, as the
  interface document states for such a pulse. Its bad case is mutant 17 of
  the sign-off's mutation check (``advance`` without its reset term), which
  the locked testbench cannot catch, and it is rejected at cycle 728 with
  ``m_axis_tvalid`` high in 34 cycles. CI runs both in each grade (the RTL is
  the same). The bench does not count at a release, since the sign-off's
  mutation check runs the locked testbench alone.
* ``make check-sdc-readback`` reads each mode's view SDC back with the view
  netlist and SPEF at SS, TT and FF, and fails on a warning while reading the
  views, on a port without a delay, or on a worst slack more than 1 ps from
  the sign-off's figure for that mode and corner. The view SPEF is OpenROAD's
  extraction, as the sign-off's is. Its bad case drops the input delays of
  ``s_axis_tvalid`` from the functional view and must be rejected. The
  1.25 GHz grade reads back the SDC of each mode and corner at its own corner.
  Its single SDC a mode missed by 1.7 ps in r22, and the SDC of each corner
  gave the sign-off's slack exactly in r23.
* The sign-off command's coverage check needs 90% of lines and branches and
  passes. Its mutation check, run alone on the twelve runs above, catches 28
  of 30 mutants over all modules (one more proved equivalent) and 20 of 20 in
  control logic. Mutant 3, fail map bit 7 stuck at 0 in the register read
  data, is caught by ``test=mbist_faults``.

Frame counters (release 2.1)
----------------------------

Release 2.1 adds ``FRAME_COUNT``, ``CONTROL[1]`` and the ``ID`` revision 0x02.
The locked testbench stays as it is in ``tb/``, and ``make frames-sources``
applies ``eco/frame_counters_tb.patch`` to a copy in ``build/frames/source``,
beside the RTL patch. The ECO configurations (``design_frames.json`` and
``design_1250_frames.json``) run that copy. The patch keeps the twelve runs
and adds checks to them, since the sign-off bench takes twelve runs at most.
It changes only the expectations that release 2.1 changes (``ID`` reads
0x47504402, and 0x28 is a mapped address that answers ``OKAY``) and the
stream driver's race.

The patch adds ``tb/gpdm_tb_frames.svh``, which holds a model of the two
counts built from what the bench sees at the pins. On every ``core_clk`` edge
it takes the start-of-frame handshakes of both streams and enters them with
the lags of the interface document (input one edge, output two). It applies a
clear on the two edges after the one on which the write response of
``CONTROL[1]`` rises. It holds the counts at 0 while the register port's
synchronized reset is asserted and on the edge after, and drops the input
start beats taken up to the edge on which that reset falls and the output
start beats taken before it. Every read of ``FRAME_COUNT`` in every run is
compared with the model on the edge that accepts it, the reads of the random
register traffic included. Each run ends with one more read, and fails if no
read reached the model. The new sequences also check values that we work out
from the jobs that the driver sent, so that the model is not the only judge.

Stream driver race. After an idle cycle the stream driver waits a quarter
period twice and then waits for the falling edge of ``core_clk``. At a period
that is an exact multiple of 4 ps the two waits end in the time step of that
falling edge, and if the clock generator has already run in that step, the
edge wait misses the edge and the beat goes out one cycle late. The patch
replaces the edge wait in ``stream_cycle`` with a wait for ``core_clk`` to be
low, which returns at once when the edge has already happened in that step.
With this change alone each of the twelve runs at 909 ps printed the same log
as the locked testbench, cycle for cycle, and at 800 ps no beat goes out late.
The ECO configuration of the 1.25 GHz grade therefore runs ``test=resets`` at
800 ps. Release 2.0's own configuration keeps the locked bench and its 801 ps.

.. list-table::
   :header-rows: 1

   * - run
     - what the patch adds
   * - every run
     - each ``FRAME_COUNT`` read against the port model, and a last read at
       the end
   * - ``test=frames``
     - 25 frames counted on both streams, one frame in flight while a frame
       runs in step with the flush, reads from before a frame's input start
       beat to past ``3 * WIDTH / 2 + 66`` cycles after it (in flight inside,
       level after)
   * - ``test=malformed``
     - counts after each malformed case (two start beats counted for
       ``SOF_MID``, none for the beats of ``NO_SOF``), after the abandoned
       frame (counted on the input side only) and after each pause around
       ``FLUSH_TIMEOUT``
   * - ``test=backpressure``
     - reads during the random back-pressure, an output start beat held 100
       cycles at the head (output count unchanged), a clear while it is held
       (input minus output kept), both counts level once it is taken
   * - ``test=regs``
     - revision 0x02, ``FRAME_COUNT`` read-only with ``OKAY`` on read and
       write, ``CONTROL[1]`` without its byte strobe, ``CONTROL[0]`` leaving
       the counts alone, ``CONTROL`` reading 0 after a clear, the lag of each
       count on both sides of its edge (a read accepted on ``lite_clk`` edge R
       holds input beats up to R - 2 and output beats up to R - 3), a clear
       swept across the count of an input and of an output start beat, a read
       that meets a clear
   * - ``test=resets``
     - each reset alone in mid-frame (the core reset keeps the counts, the
       register port reset clears them), a read in the first cycle after
       each, a clear with the output count above the input count (65,535),
       an input and an output start beat taken on each edge around the end of
       a register port reset, a core reset of one and of four cycles with an
       output start beat at the head (dropped, or taken on the edge on which
       the reset asserts), an input start beat held valid across the end of a
       core reset (counted once), a clear swept across a core reset, and 16
       rounds of minimum-length resets, alone and together, from a random
       point of one or two frames and of a read or clear
   * - ``test=random``, seeds 1 and 2
     - reads and clears of the frame counts at random times, and input minus
       output 0 at the end

Every added check was made to fail once by a wrong expectation in a copy of
the bench, 63 of them in all, and each of those runs failed with the message
of that check. The first read after a register port reset was made to fail
again after its expectation followed the final text of the interface
document.

The unit testbench ``tests/frame_count_tb.sv`` (``make check-frame-count``, in
CI) drives ``gpdm_frame_count`` alone in the four-state simulator, behind an
output head that behaves as the output FIFO's (``m_axis_tvalid`` gated by the
core reset, the start-of-frame flag kept). It covers what the full bench
cannot reach in its time: the wrap of both counts at 65,536, a clear swept
from 8 cycles before to 8 cycles after an output start beat (the outcome must
change once) and across an input start beat (it must not change), the
register port reset with beats and a clear inside it, and a start beat on
each stream swept across the end of that reset. It checks counts after six
quiet cycles and never the cycle on which they change, which the full bench
does. Thirty wrong expectations were each seen to fail, and its bad case, a
counter whose clear drops the frames in flight
(``tests/cases/frame_count_bad``), must fail (``make check-frame-count-bad``).

``model/gpdm_model.py`` holds ``FrameCounter`` (both counts, the clear, the
register port reset, the wrap), tested by ``model/test_model.py``. The case
generator does not use it, and the generated cases are the same as before.

.. list-table::
   :header-rows: 1

   * - twelve runs, one thread
     - 909 ps
     - 800 ps
   * - locked testbench on the release 2.1 RTL
     - 5.4 s
     - 5.9 s
   * - patched testbench
     - 6.3 s
     - 6.8 s

The limit for all twelve is 40 s. On the patched RTL every run of the
patched testbench passes at both periods, in the sign-off's bench check
(SIGNOFF PARTIAL with ``--only bench``, 16 of 16 items) and in the four-state
simulator, and the unit testbench passes.

Not tested:

* The wrap at 65,536 is tested on the counter alone, never through the pins.
* A clear that meets the start or the end of a register port reset is checked
  only through the model in the random reset rounds.
* ``test_mode`` with the synchronizers bypassed, and memory BIST, see the
  counts only through the read at the end of each run.
* The model and the explicit checks both rest on the bench's own view of the
  ports, so a fault in how the bench samples a handshake would mislead both.
* The in-flight window is checked against its limit only without
  back-pressure. With back-pressure only the model checks the reads.

Spare cells (release 2.2)
-------------------------

The spare cells add no function, and the release 2.1 testbench and its
patch stay as they are. No spare is tested while it is unused. Its inputs are
tied low and its output is open, which leaves it neither controllable nor
observable. The spare flops are in no scan chain, and a fault in one of them
shows only once a fix uses it and stitches it into a chain.

``make spares-checks`` runs the grade's own checks on the spare netlist,
layout and views, with release 2.1's scan chains and patched RTL, and the
checks below, whose scan shift and proof take the place of release 2.1's.
``make spares-checks-bad`` runs their bad cases, each of which must be
rejected.

.. list-table::
   :header-rows: 1

   * - check
     - passes when
     - bad case
   * - ``check-spares-cells``, reach
     - every logic cell lies within the specification's reach of the nearest
       cell of each spare type
     - the group nearest the middle removed
   * - ``check-spares-cells``, mix
     - every group holds the mix in the grade's flavour, and no spare matches
       the flow's excluded cells
     - one cell of a group removed, and a spare of an excluded cell
   * - ``check-spares-cells``, ties
     - every spare input but a flop's clock is on its group's low ties, no
       tie cell, spare or not, drives more inputs than the specification
       allows, no spare output is connected, and a clock buffer drives its
       group's two flops alone
     - 17 inputs on one tie, and a spare output connected
   * - ``check-spares-cells``, leaves
     - each flop is on the leaf, gate, clock and way that the spare list
       gives, a group on one leaf, a leaf with one group, and a clock buffer
       on its group's leaf
     - a flop on another leaf, a leaf of two groups, a start register behind
       a spare clock buffer, a flop of another group behind one, and a clock
       buffer made a ``BUFx2``
   * - ``check-spares-cells``, wiring
     - every start net has release 2.1's connections and wiring, except the
       listed leaves, which gain only the pins that the list puts on them
     - one start wire moved by a track
   * - ``check-spares-lef``, ``check-spares-liberty``
     - the LEF abstract equals release 2.1's, and every Liberty arc lies as
       near release 2.1's as the integration notes require
     - one pin moved by a track, and one clock-to-output arc 2 ps later
   * - ``check-spares-equivalence``
     - the patched synthesis equals the patched RTL, and the spare netlist
       the patched synthesis, register by register
     - one OR gate of the Stokes adders made an AND gate
   * - ``check-spares-bench``
     - every run of the patched testbench passes on the spare netlist
     - the same gate changed, in the workload run

The prover leaves the spare flops unpaired, because their outputs reach no
compared point, and the ties check finds any spare output that is connected.

The scan shift check of the spare databases (``make check-spares-scan-shift``)
traces the chains with every ``spare_*`` instance left out by name, and still
fails on any other scan flop that lies outside a chain. The simulation then
shifts the whole netlist, spares included. Release 2.1's scan check stays as
it was. The bad case (``make check-spares-scan-shift-bad``) must be rejected
twice, once for the chain cut of ``tests/cases/scan_shift_bad``, which gives
wrong bits, and once for the same start flop left out of the chain file,
which must show as a scan flop in no chain.

Fixes (release 2.3)
-------------------

``make fixes-sources`` applies ``eco/fixes_tb.patch`` to the copy of the
release 2.1 patched bench, and the fix configurations (``design_fixes.json``
and ``design_1250_fixes.json``) run it on the patched RTL. The patch adds
``tb/gpdm_tb_fixes.svh`` and calls its sequences at the end of two runs. It
changes no earlier test, since none failed on the patched RTL. Each pause case
sends frame F (``bright_a0``, 16 x 8) and frame G (``bright_a45``, the same
configuration) two idle cycles after F's last beat, so that G joins F's flush.
A frame that must be abandoned is posted with no output, so any result of it
is an error, and a clean frame follows it.

.. list-table::
   :header-rows: 1

   * - run
     - what the patch adds
   * - ``test=malformed``
     - FLUSH_TIMEOUT 20 and a pause of 120 cycles after 6 beats with
       ``m_axis_tready`` low for the whole pause (``ERRORS`` read at pause
       cycle 60 while stalled, both frames in full); FLUSH_TIMEOUT 40 and a
       pause of 150 cycles with ``m_axis_tready`` low in cycles 4 to 133 (G
       kept) and in cycles 14 to 119 (G abandoned, though each part of the
       pause alone is under 40); FLUSH_TIMEOUT written in a pause of 400
       cycles, its write response rising at pause cycle 104 (1,000 to 20 and
       1,000 to 150, abandoned), 8 (30 to 1,000, kept) and 34 (60 to 0, kept),
       with ``ERRORS`` read before and after the point where each abort must
       fall
   * - ``test=parity``
     - ``CONTROL[8]`` written with the engine idle, then a core reset of 5
       cycles, and a core reset that falls 5 to -2 cycles before the write's
       response (every lead from 0 to 4 must be hit): ``CONTROL`` reads 0x100
       until the frame's start beat and 0 within 16 cycles of it, and every
       ``PARITY_COUNTn`` reads exactly 1; and a register port reset of 4, 5
       and 6 ``lite_clk`` cycles after the write: ``CONTROL`` reads 0 and every
       ``PARITY_COUNTn`` stays 0; a core reset of 5 cycles acting 0 to 3
       ``core_clk`` edges after the edge that loads the injected write-back,
       on both ``lite_clk`` phases (from 1 edge on ``CONTROL`` reads 0 and the
       next frame injects nothing, at 0 the write-back is in a reset cycle and
       the next frame injects once); a register port reset of 4 cycles acting
       on the 1st to 3rd ``lite_clk`` edge after the write-back, on both
       phases; and a second ``CONTROL[8]`` write whose response rises on the
       edge on which the arm clears (it arms nothing) or one ``lite_clk`` cycle
       later (it arms once)

The arm cases find the edge of the injected write-back from the pins: four
armed frames, with the start beat on and off a ``lite_clk`` edge, each take a
train of ``CONTROL`` reads at planned edges, which gives the edge on which the
arm clears, and each later case checks the edges that it hit against its plan.
A copy of the patched RTL whose ``inject_done_q`` takes the core reset fails
``test=parity`` with 7 errors, and one whose register file lets a write win
over the clear fails with 2.

On release 2.1's RTL with the patched bench of the first cases,
``test=malformed`` fails with 2 errors and ``test=parity`` with 85, and the
other ten runs pass. Each case was
also run alone in a copy of the bench, and each failed on release 2.1's RTL
with the message of its check, except the write of 0 at cycle 34, which
release 2.1 already kept. On the patched RTL all twelve runs pass, in the
four-state simulator and in Verilator. ``test=malformed`` now takes 6,703
cycles and ``test=parity`` 12,113, well within their 60,000-cycle limits.

The stall cases have margins of 10 to 14 cycles: a sweep of the end of the
stall on the patched RTL moves the kept case to abandoned only when
``m_axis_tready`` rises before about cycle 120, and the abandoned case to kept
only when it stays low until about cycle 132. The number of stalled cycles is
not visible at the pins, so these cases rest on the margins and on a check
that a result is still held when ``m_axis_tready`` rises.

``make check-bist-request`` (in ``make fixes-checks``) times ``test_mbist_en``
at ``core_clk`` on the ECO's views, setup at SS and hold at FF, from each edge
of the pin, and fails where no path starts at it, where one ends at another
clock, where a slack is negative, or where the corner's timing model lacks the
pin's check. Its bad case (``make check-bist-request-bad``) reads release
2.1's functional constraints and must be rejected.

Known weaknesses
----------------

These were found by the mutation check or by reading, and are not covered.

* The locked testbench races its own falling edge at periods that are a
  multiple of 4 ps (800 ps among them), so release 2.0's configuration of the
  1.25 GHz grade runs ``test=resets`` at 801 ps, as described under
  "Testbench runs". The release 2.1 bench patch mends the race, and the ECO
  configurations run every test at their grade's own period.

* BIST sees only single faults of the macro model, one stuck or inverted bit
  at a time. Coupling and address faults are never injected, and no run puts
  faults in two macros at once.
* Mutant 6, the window's start-of-frame register without its reset, survives
  and is equivalent at every port. The flag travels beside ``win_valid`` and
  means nothing without it, and two edges of any reset clear it through
  ``pending_q``. The interface document does not specify the sideband flags
  after a reset, and the extra reset bench checks only the valid flags.
* Mutant 17, ``advance`` without its reset term, survives the locked
  testbench, since it changes ``m_axis_tdata`` only while ``m_axis_tvalid`` is
  low under every reset of the minimum length. The locked bench lacks a test
  with a one-cycle core reset during a stall, which ``make check-reset-cycle``
  adds (see above).
* ``FLUSH_TIMEOUT`` counts the cycles in which the input queue holds no beat of
  the paused frame, so at the pins the pause runs one cycle later for each beat
  still queued (interface document, "Malformed input"). The locked bench tests
  a pause of exactly the timeout and one two cycles longer, which holds for
  every start that leaves at most one beat queued.
* The release 2.3 bench bounds the moment of an abort through ``ERRORS``
  reads a few cycles apart, and the clear of ``CONTROL[8]`` within 16 cycles
  of the start beat, not to the cycle. The write response of ``FLUSH_TIMEOUT``
  may land one cycle either side of its target, because of the phase of
  ``lite_clk``, and the bench checks that it is within one.
* The locked bench times the latency only of frames that did not wait for a
  flush of another width. For a frame that did, the limit counts from the end
  of that flush (interface document, "Output stream"), and no run measures it.
* The parity arm cases use ``w24_h6`` (24 x 6), since no 16 x 6 case exists.
  The injected line still passes slots 0 to 5, slot 5 during the flush.
* The arm cases find their edges with the same clearing edge that they test,
  so a design that moved the clear and the write-back together would move the
  plan with them. They run from an idle engine without back-pressure, at the
  minimum reset lengths only, and leave out core reset leads of 4 edges or
  more and a register port reset on the write-back edge itself.
