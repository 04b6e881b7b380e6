Design review
=============

The plan was reviewed from the statement of work and the plan alone, by
readings that worked concrete cases through it by arithmetic. A second set of
cases came later from a reading of the plan against the statement of work.
Each finding below has the fix that the plan took, or the reason for none, and
the test or run that covers it. Test runs are named as in ``design.json``.
The plan's section on the 1.25 GHz grade and its limits were read the same
way, and rows S1 to L2 hold what that reading found. The plan's section on the
frame-counter ECO of release 2.1 was read twice more in the same way, against
the released design's documents, RTL, constraints and sign-off
configurations, and rows F1 to F9 hold what those readings found. The runs of
the patched testbench are those of ``design_frames.json``. The plan's section
on the spare cells of release 2.2 was read once more in the same way, against
the released design's specification, ECO script, sign-off configurations and
flow settings, and rows G1 to G8 hold what that reading found. The plan's
section on the fixes of release 2.3 was read once more in the same way,
against its patches, its ECO scripts and its sign-off configurations, and rows
H1 to H5 hold what that reading found.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - D1
     - With banks taken from the top address bits, the write-back of word c
       and the read of word c + 1 fall on the same single-port macros for
       almost every word pair of a 4,096-pixel line.
     - serious
     - Banks interleaved on the low two word-address bits, and at most one
       macro access per beat (reads on even beats, writes on odd beats), so no
       macro can see two accesses in a cycle.
     - RTL assertion in ``gpdm_line_buffer``, exercised by ``test=workload``,
       ``test=frames`` and ``test=backpressure`` (full-width frames, random
       back-pressure and input gaps)
   * - D2
     - The kit's macro model ORs write data into the stored word, so March C-
       fails its first r0 and data written 0 over 1 read back 1.
     - serious
     - The project's own overwrite model (``sim/fakeram_256x128.v``) is the
       macro's model in every simulation and in the sign-off configuration.
     - ``tests/sram_wrapper_tb.sv`` (0 over 1 and over an unknown word, four
       states); ``test=mbist``
   * - D3
     - A start of frame one cycle after the last line waits for the whole
       three-line flush, stalling the input without back-pressure.
     - serious
     - A start of frame is accepted in any cycle of the flush and runs in step
       with it; only a width change waits.
     - ``test=frames`` (gaps of 0, 1, 2, 300 cycles and one line, tready
       checked; a width change)
   * - D4
     - I0 = 4,095 with the other angles 0 gives a degree of 2.0; a black frame
       gives 0/0.
     - serious
     - Estimates clamped to 0..4,095, degree saturated at 1,024, degree and
       angle 0 where S0 is 0.
     - ``test=borders`` (cases ``bright_*``, ``black``, ``white``) against the
       reference model
   * - D5
     - Parity is checked in slots that hold no line of the current frame:
       false errors after BIST, power-up or a width increase.
     - serious
     - Parity checked only in slots that hold a line of the frame being output
       or input.
     - ``test=mbist`` and ``test=random`` (zero counts after BIST and from a
       random start); ``test=parity`` (exact count with injection)
   * - D6
     - A port completes a handshake on the edge after its reset is asserted.
     - serious
     - Every ready and valid output is gated by its domain's synchronized
       reset; an AXI4-Lite transaction outstanding at reset is abandoned.
     - ``test=resets``
   * - D7
     - With the clock pins on the south edge, the farthest sinks are 460 um
       away and the 350 ps insertion limit is missed at the slow corner.
     - serious
     - ``core_clk`` and ``core_rst_n`` enter at the inner corner of the L.
     - floorplan check script (pin sides); insertion and skew are measured on
       the routed layout
   * - D8
     - The locked ``cells = 100000`` lets a netlist of 150,000 cells pass.
     - serious
     - None. The planned size stays 50,000 and sets ``EDGE_DIRECTIONS``; the
       locked figure is a ceiling.
     - cell count of each synthesis in the run table
   * - D9
     - The line buffer strip ran into the notch and the lower regions added up
       to more than the leg.
     - minor
     - The strip runs from the top of the macro array to half height.
     - floorplan check script
   * - D10
     - The first cell-area estimate left 0.06 um2 a non-flop cell.
     - minor
     - Area estimated from the flop count; the first synthesis replaces it.
     - first synthesis in the run table
   * - D11
     - A 14-bit S1 or S2 would need a 14-bit root.
     - minor
     - The clamp of D4 keeps S1 and S2 within 13 bits signed.
     - same cases as D4
   * - R1
     - Width 4,084 (1,021 words): the last word of a line and word 0 of the
       next line lie in bank 0, and a write-back two cycles after a read meets
       the next line's first read.
     - serious for the plan
     - Already handled: the access schedule issues one access per beat, so
       the line wrap cannot put two accesses in one cycle at any width.
     - ``test=frames`` and ``test=backpressure`` with widths of every
       ``WIDTH / 4 mod 4``, lines back to back; RTL assertion
   * - R2
     - A new frame sampled during the flush applies its border mode and
       thresholds to the last rows of the previous frame.
     - serious for the plan
     - Configuration banks indexed by a frame tag that travels with every
       pixel pair.
     - ``test=frames`` (cases ``seq_a0`` and ``seq_a1``, gap 0, different
       configuration)
   * - R3
     - The next frame stops during the flush, and the previous frame's last
       three lines never leave.
     - serious for the plan
     - A paused next frame holds the flush for at most ``FLUSH_TIMEOUT``
       cycles; then it is abandoned (flag ``ABORTED``) and the flush finishes
       alone. Short pauses such as line blanking keep both frames intact.
     - ``test=malformed`` (flush abort case)
   * - R4
     - An asynchronous reset assertion changes ready and valid inside the
       neighbours' setup window.
     - serious for the plan
     - Both edges of each reset are synchronized; ready and valid fall two
       edges after the pin, and the minimum reset lengths include those
       cycles.
     - ``test=resets``; reset crossings in sign-off
   * - R5
     - Core-to-lite hold is closed against zero skew between two clock pins
       that have separate branches and a divider outside the block.
     - serious for the plan
     - 20 ps of pin-to-pin skew added to setup and hold uncertainty on paths
       between ``core_clk`` and ``lite_clk``, and stated in the integration
       notes as a requirement on the chip's clock tree.
     - sign-off timing in every mode
   * - C1
     - The flow repairs hold against the flow constraints alone, which time
       the lite_clk inputs from the lite_clk mean arrival. In shift the tester
       strobes from the mean over all flops, so ``test_scan_in[15]`` into the
       lite chain missed hold by 0.8 ps at FF (r05), and the register port's
       inputs and ``lite_rst_n`` kept 0.7 and 3.5 ps (r08, r09).
     - serious
     - The flow constraints also time the hold of every input that a lite_clk
       flop captures from the core_clk mean arrival, less the 20 ps of
       pin-to-pin skew that does not exist in shift.
     - sign-off slack, shift at FF: +9.9 ps (r10, r11)
   * - C2
     - A rebuffering repair on the routed wires moved ``s_axil_araddr[3]``'s
       loads off its port buffer (r05).
     - minor
     - The net between each port and its buffer is kept from repair from the
       clock tree stage on, and the ECO stage puts back any port buffer that
       is still bypassed.
     - sign-off electrical, port buffers (r08 to r11); the ECO stage's
       ``unbuffered_ports 0``
   * - C3
     - The sign-off added the specification's 1.5 mW to the placeholder
       energy tables of the kit's fakeram Liberty, 4.6 mW a macro, so the
       drop was judged at 104 mW rather than 67 mW.
     - serious
     - The sign-off reads a run-time copy of the macro's Liberty without its
       internal power and leakage, timing untouched, so each macro counts
       exactly 1.5 mW.
     - sign-off power: 18.2 mW in the macros, 66.8 mW in all (r08)
   * - C4
     - Nothing showed that the power virus toggles every window bit, keeps a
       macro busy every cycle and draws more than ordinary frames.
     - serious
     - ``make power-virus`` and ``make check-power-virus`` measure the
       toggles, the accesses and the power by unit on the final netlist, and
       reject a natural frame.
     - r07 (every window bit at 0.41 toggles a cycle or more, 99.9% of
       cycles with an access, 1.13 times the natural frame's power);
       ``make check-power-virus-bad``
   * - C5
     - The flow library had no ECO file, so a miss on the routed design could
       only be mended by rerunning the flow.
     - minor
     - ``flow/eco.tcl`` runs on the routed design between routing and the
       final stage, and under ``make handoff`` with the hot-spot straps.
     - the ECO stage in every flow run; r11
   * - C6
     - The floorplan solved the die width from the synthesized area at every
       run, so a change of synthesis settings moved the outline after RTL
       freeze.
     - minor
     - The width is held at 149.58 um, the figure that the frozen netlist
       gave at 52%, and the locked limits bound the die area.
     - sign-off goal ``die_area_um2`` (67,123 um2, r10, r11); the floorplan
       stops if the netlist fills over 56% of the outline
   * - C7
     - No simulation makes a macro fail BIST, so ``test_mbist_fail`` and the
       12-bit fail map are only ever seen at 0. A fail map bit stuck at 0 in
       the ``STATUS`` read data (mutant 3) survives every run.
     - serious
     - The project's macro model takes one stuck or inverted bit in a macro
       chosen by instance path, and a bench run moves it through all twelve
       macros. The same run and the netlist BIST check expect
       ``test_mbist_fail`` and exactly that macro's map bit.
     - ``test=mbist_faults``; ``make check-mbist-netlist`` and its bad case
       on the final netlist; mutant 3 caught
   * - C8
     - The power window began at the first input beat, so the 6,150 cycles in
       which the first three lines fill, with the window registers still,
       averaged the virus down: the drop was signed off about 5% below the
       power that the virus sustains (66.9 against 70.2 mW).
     - serious
     - The testbench prints the time of the first output beat, and the
       shared sign-off settings start the power window there. The straps
       hold the drop at that window without change.
     - sign-off ``power`` and ``ir`` at the new window on both databases
       (r16: 2.24% VDD, 2.28% VSS with the straps; 3.01% and 2.65% without);
       release run r17
   * - C9
     - The releases were not named, so a reader could not tell which run and
       commit a figure belonged to.
     - minor
     - The README and the run table name each release with its commit, run
       and verdict.
     - README "Releases"; ``runs/runs.rst``
   * - C10
     - The handed-off SDC was last read back with the netlist and SPEF on an
       older database, by hand.
     - serious
     - ``make check-sdc-readback`` reads each mode's view SDC with the view
       netlist and SPEF at every corner, and fails on an unmatched object, a
       port without a delay or a worst slack more than 1 ps from the
       sign-off's. It is one of the own checks.
     - r17; ``make check-sdc-readback-bad`` (a view SDC without the input
       delays of ``s_axis_tvalid``)
   * - C11
     - No picture showed the placement by unit, the macros, the pins or the
       straps: the layout picture drew every routed wire.
     - minor
     - ``make pictures`` draws the placement by unit with the macros and pin
       edges labelled, the upper leg's base and hot-spot straps, and the drop
       maps, each titled with its run and commit.
     - the pictures of r16 and r17 in ``runs/``
   * - C12
     - The final netlists were proven equal to the RTL only in part: the
       sign-off's register comparison left 8 of 41,518 points to 20,000
       random cycles.
     - serious
     - ``make check-equivalence`` proves the hand-off netlist equal to the RTL
       at its outputs and macro pins, and passes only on a full proof. It is
       one of the own checks, so ``make signoff`` runs it.
     - r17; ``make check-equivalence-bad`` (one gate of the Stokes adders
       changed)
   * - C13
     - The README said that DRC and LVS pass without the limits of those
       checks on this kit: one set of RC rules for both corners, LVS that
       extracts no device, DRC on a sample of windows with the rules that stock
       blocks break left out, and macros that are black boxes with a
       typical-only timing view.
     - minor
     - The README status and the integration notes state each limit where the
       figure is given, and what chip integration must run itself.
     - README "Status"; integration notes, "What was run on the views"
   * - S1
     - An added stage matched only inside its own unit misaligns the merge.
       A register in the gradient's four-term sums makes that unit one stage
       deeper than the guide, so pair n is interpolated with the direction of
       pair n - 1. A stage in the root or divide does the same to the angle,
       which takes S1 and S2 from a tap of the degree path.
     - serious
     - Every added stage is matched on every path up to its merge point
       (gradient with guide at the interpolator, degree with angle at the
       output packing). No stage is added, since the grade meets 800 ps
       without one.
     - the testbench of release 1.2, unchanged, on the grade's RTL and final
       netlist (every run, the workload and the random runs against the
       model). The alignment is that of release 1.2, as no stage is added
       (r19).
   * - S2
     - Straps over the upper leg alone leave the lower leg over the bar.
       Release 1.2's worst VSS pin, at (75.1, 165.8) um between the upper row
       of macros, has 15.9 mV at 70.2 mW, which is about 18.0 mV (2.58%) at
       the grade's 80 mW against 16.8 mV.
     - serious
     - The grade's grid has M6 and M7 at 10.8 um over the whole L from the
       floorplan on, for about 80 mW, and no late strap ECO.
     - the grade's grid (``flow/grade_1250/pdn.tcl``) from the floorplan on,
       the drop estimate on its first routed database (r20) and the
       sign-off's ``ir`` check of the grade
   * - S3
     - A define or parameter for the grade edits the files that rebuild
       release 1.2, whose hand-off configuration holds absolute goals on the
       rebuilt layout (setup at least +31.265 ps, hold at least +9.905 ps).
       Any change there can fail them even with equal netlists.
     - serious
     - The grade is chosen by its own design description, constraints, grid
       and sign-off configuration (``make GRADE=1250``). The files of the
       1.1 GHz grade stay as release 1.2 has them, and shared scripts gain a
       grade variable only where the 1.1 GHz build runs the same commands.
     - ``make check-release-files`` in CI, with its bad case (an 800 ps core
       clock in ``constraints/clocks.sdc``), and ``make signoff`` of the
       1.1 GHz grade repeating release 1.2's verdicts and figures (r22, with
       the synthesized netlist and final DEF of r17 byte for byte)
   * - M1
     - The first timing measure was partly spent. Synthesis already maps to
       RVT and LVT, and the worst gradient paths are LVT, so only SLVT is
       left among the threshold voltages.
     - minor
     - Measures reordered: SLVT on the critical paths, then sizing and
       placement, then pipeline stages.
     - r19 (SLVT on the critical paths suffices, +30.8 ps placed against
       +12.7 ps without, 9.3% of instances SLVT)
   * - M2
     - The starting utilization of 52% cannot be held in the fixed outline.
       One matched stage in the gradient and guide units brings about 52.4%,
       and upsizing more.
     - minor
     - Utilization follows from the grade's cells and is recorded. Above
       about 60% at the floorplan the architecture is reconsidered.
     - the grade's floorplan check, which fails above 60% (51.9% in r19 and
       r20)
   * - L1
     - A macro power of 1.7 mW lay just under the specification's 1.5 mW
       scaled to 800 ps (1.705 mW).
     - minor
     - 1.71 mW a macro in the grade's locked limits.
     - the locked 1.71 mW and the sign-off's ``power`` check of the grade
   * - L2
     - With only a maximum die area, a smaller or different outline would
       pass, although the grade must fill the same slot.
     - minor
     - The die area is held from both sides (67,120 to 67,125 um2), and the
       floorplan check holds the L, the pin edges and the macros' rows.
     - the locked die-area goal of the grade, and the grade's floorplan check
       at a die width of 149.58 um
   * - F1
     - Frames 1 to 7 accepted and 1 to 6 delivered, then a core reset of four
       cycles in line 100 of frame 7. Counters that clear on the core reset
       read 0 on both sides, and the lost frame cannot be seen.
     - serious
     - The counts keep their values through the core reset and clear on the
       synchronized register port reset and on ``CONTROL[1]``. The input event
       and the output head state still clear on the core reset.
     - ``test=resets`` of the patched testbench (a core reset in mid-frame
       leaves input minus output one higher, a register port reset alone
       gives 0 on both counts), in both grades
   * - F2
     - New flops on the nearest clock leaf: most output FIFO flops hang on a
       gate that opens only when the head loads, and the register file's
       neighbours are on ``lite_clk``, which misses a one-cycle core pulse in
       every other cycle.
     - serious
     - Every new core-domain flop hangs on a new leaf buffer fed from the
       input of an ungated ``core_clk`` leaf buffer, chosen by clock and gate
       (``eco/frame_changes.py``), and the clear request on ``lite_clk``. The
       new leaf buffers stand under the frozen clock tree's exceptions.
     - the sign-off's ``equiv``, ``rtl`` and ``gatesim`` checks of both ECO
       configurations, and ``test=backpressure`` (an output start beat held
       100 cycles at the head) on both ECO netlists in ``gatesim``
   * - F3
     - A clear between a frame's input and output start beats leaves input 0
       and output 1, so input minus output reads 65,535.
     - minor
     - A clear sets the input count to input minus output and the output
       count to 0. The counters keep that difference in a register of their
       own, so the clear only selects it.
     - ``test=backpressure`` (a clear while an output start beat is held) and
       ``test=regs`` (a clear swept across an input and an output count), and
       the unit testbench ``make check-frame-count``
   * - F4
     - Events from the stream units' own registers: a one-cycle core reset
       holds ``m_axis_tvalid`` low with a start beat at the head and
       ``m_axis_tready`` high, and the output count rises with no beat out. A
       start beat held across the end of a core reset is counted twice.
     - serious
     - The input event is taken from ``s_axis_tready`` after its reset gate,
       and the output event from the head's state only after a cycle in which
       ``m_axis_tvalid`` was high. The input event and the head state clear on
       the core reset, and a beat taken on the edge on which the reset asserts
       is still counted, since it has left the block.
     - ``test=resets`` (a core reset of one and of four cycles with a start
       beat at the head, and an input start beat held valid across the end of
       a core reset, counted once)
   * - F5
     - A second register on the long output pulse, left to the layout of one
       grade, is a register that the patched RTL lacks, and the lag would
       differ between the grades.
     - minor
     - The register count (53) is fixed in the patched RTL and is the same in
       both grades, with no second register on the pulse.
     - the sign-off's ``equiv`` and ``rtl`` checks and the own equivalence
       proof on both ECO netlists, and the lag checks of ``test=regs`` at
       909 and 800 ps
   * - F6
     - The output event loads ``m_axis_tready``, which lies on the 1.25 GHz
       grade's worst path, and a repair that sets start cells back to placed
       can move one.
     - serious
     - The output event never reads ``m_axis_tready``. Every start cell stays
       locked and marked do-not-touch through the ECO's placement and
       repair, and start nets gain buffers only where a rerouted clock net
       moved a start register's hold under the flow's margin. The nets of the
       worst scan shift paths keep their wiring, and the ECO's cells and wires
       keep off them.
     - the sign-off's ``slack`` and ``frozen`` checks and the setup goals of
       both ECO configurations (r29: no start cell moved, functional setup
       within 0.001 ps of release 2.0's at 1.1 GHz and 0.8 ps better at
       1.25 GHz, shift setup 0.9 ps worse and 5.3 ps better; in r27 the new
       wires' coupling had slowed a test-mode reset path of the register port
       by 14.1 and 11.3 ps)
   * - F7
     - The ECO's repair of hold only where the slack is under 5 ps, and only
       to 5 ps, leaves new short paths at +5 to +9 ps.
     - minor
     - New paths are repaired to the flow's 10 ps, and an own goal holds every
       mode's worst hold at +9 ps or more.
     - the hold goals of both ECO configurations (r29: +9.905 and +9.890 ps
       at FF in every mode)
   * - F8
     - The purpose overclaimed: a frame dropped upstream while
       ``s_axis_tready`` is low never reaches the block, and input minus
       output reads 1 for up to 6,208 cycles after each input start beat.
     - minor
     - The interface document names losses inside the block and gives the
       in-flight window.
     - the interface document's section "Frame counters", and ``test=frames``
       (reads before, within and after the window)
   * - F9
     - Stitched by location, the new flops in the south strip all join chain
       0, from 872 to about 905 flops.
     - minor
     - The new flops are spread over the chains whose ends are nearest, four
       at most a chain, and the ``lite_clk`` flop goes into the ``lite_clk``
       chain.
     - the own scan shift check on both ECO netlists, whose report gives the
       chain lengths
   * - G1
     - Spare flops with their clock pins tied low fail the sign-off's
       constraint check as unclocked registers in every mode, and the scan
       check reports them as scan flops outside every chain.
     - serious
     - Each group's flops are clocked from a clock leaf of the registers
       around them, off the guarded paths, one group a leaf. The spare
       configurations' scan check (``spares/scan_chains_spares.py``) leaves
       ``spare_*`` out by name and still fails on any other flop outside a
       chain.
     - the sign-off's ``constrained`` check in every mode of both spare
       configurations (r31); ``check-spares-scan-shift`` and its bad cases, a
       chain cut and a start flop taken out of the chain file
   * - G2
     - A used spare flop on an ungated branch loads in every cycle while its
       neighbours hold on their stage's gate, so a stalled pipeline falls a
       pair out of step.
     - serious
     - A spare flop hangs on the nearest leaf off the guarded paths, gated or
       not, directly or through its group's clock buffer on that leaf, so it
       follows the leaf's gate. The spare list records each flop's leaf, gate
       and way, and the specification gives the metal-only fix that moves a
       used flop's clock or builds a hold mux.
     - the own ``leaves`` check against the clock tree traced in the DEF, and
       its bad cases (r31)
   * - G3
     - A square grid of 25 um leaves places 25 um from every point, and the
       strip east of the last macro column lay in no region.
     - serious
     - A staggered grid of 20 and 40 um over every region, the east strip
       among them, with rows and row ends on each region's edges (a first grid
       in the middle of each region left 940 logic cells beyond 25 um, r30),
       points that serve no logic cell alone left out, and two points a macro
       in each pin channel. Reach is measured to each spare cell.
     - the own ``reach`` check and its bad case with one group removed (r31)
   * - G4
     - The reach delay held only for x2 cells, and three xp5 cells of the mix
       are kept off the flow's cell list.
     - serious
     - ``AOI22x1``, ``OAI22x1`` and ``XOR2x1``, no xp cell, and the delay of
       25 um of wire behind each drive in the specification.
     - the own ``mix`` check against the flow's excluded list, and its bad
       cases (r31)
   * - G5
     - Coupling from new wires slowed a shift path by 14.1 ps in release 2.1,
       and guard boxes covered only the rows under M2 wires.
     - serious
     - The guarded paths of every mode and corner, their clock nets among the
       guarded nets, guard blockages on every layer laid ahead of the new
       routes, and the frame-counter ECO's wire check after each route.
     - the setup goals of both spare configurations (r31)
   * - G6
     - M1 is not a routing layer in this flow.
     - minor
     - Tie wires are routed on M2 and M3 alone, and ties that later rounds
       took above M3 are routed there again.
     - the stage's summary (``tie_wire_segments_by_layer_final``, r31)
   * - G7
     - The two-step proof pairs registers one to one and the sign-off's
       equivalence compares register by register, so some 160 extra registers
       need a treatment.
     - minor
     - Both run with the spare flops in the netlist; no 'tool:' row was needed.
     - the sign-off's ``equiv`` check of both spare configurations and
       ``check-spares-equivalence`` (r31)
   * - G8
     - Two ``--release`` runs side by side ran the machine out of memory in
       release 2.1, and two more configurations lengthen the release run and
       CI.
     - minor
     - ``--release`` one configuration at a time; CI adds only the spare
       configurations' lock and design groups and the release-files check.
     - the release record's times (release 2.2 not yet run); two development
       sign-offs side by side with other sessions ran out of memory again
       (r30)
   * - H1
     - The tests put resets only around the write response of ``CONTROL[8]``
       with the engine idle. With ``inject_done_q`` given a core reset, a
       core reset that acts on the first edge after the injected write-back,
       when that write-back lands on a ``lite_clk`` edge, clears the flag
       before the register port sees it, and the next frame injects again
       (every ``PARITY_COUNTn`` reads 2), yet all twelve runs passed.
     - serious
     - ``test=parity`` sweeps a core reset over the 0th to 3rd edge and a
       register port reset over the 1st to 3rd ``lite_clk`` edge after the
       injected write-back, on both phases, and a ``CONTROL[8]`` write whose
       response rises on the edge on which the arm clears.
     - ``test=parity``: the mutant fails with 7 errors, and a register file
       whose write wins over the clear with 2
   * - H2
     - Release 2.3 is built on release 2.1's databases and puts cells on new
       sites, so it carries none of release 2.2's spare cells and its base
       layers differ, which no document said.
     - minor
     - The specification, the integration notes and the README say that
       release 2.3 replaces release 2.1 as the hand-off, needs a base tapeout
       of its own and has no spare cells.
     - none (documents)
   * - H3
     - Scan chain 1 loses ``inject_armed_q`` and falls from 876 to 875 flops,
       so its output inversion flips and its patterns change, while the
       integration notes said the chains were release 2.1's.
     - minor
     - The integration notes give chain 1's new length and inversion.
     - the own scan shift check on both ECO netlists (16 chains, 1,149 cycles)
   * - H4
     - ``ID`` keeps revision 0x02 although the abort timing under
       back-pressure and the meaning of ``CONTROL[8]`` change.
     - minor
     - The release changes no register beyond its mends, and the interface
       document says that software cannot tell release 2.3 from release 2.1
       by ``ID``.
     - none (documents)
   * - H5
     - The arm's clear was stated from the word's write, but the register
       port sees the flag one or two ``core_clk`` cycles after the edge that
       loads the injected write-back, which may itself be a ``lite_clk``
       edge.
     - minor
     - The interface states the clear from that edge.
     - ``test=parity`` (the reads that find the clearing edge and the reads
       one ``lite_clk`` cycle after it)
