# Gyulor-PDM

Gyulor-PDM is the polarization demosaic and Stokes engine of a machine-vision
processor. It takes the 0/45/90/135-degree mosaic of a polarization sensor, two
12-bit pixels a cycle on a 32-bit AXI4-Stream, estimates the three angles that
each pixel lacks by edge-directed residual interpolation, and returns S0, S1,
S2, the degree and the angle of linear polarization of every pixel, two pixels
a cycle on a 128-bit AXI4-Stream. It is one flat ASAP7 block with about 50,000
cells and twelve 256 x 128 SRAM macros holding six lines of up to 4,096
pixels. It comes in two speed grades for the same slot of the processor: the
1.1 GHz grade of release 1.2, and a 1.25 GHz grade for a sensor at 180 frames
per second, built from the same RTL with its own constraints, grid and
layout settings (`make GRADE=1250`). Release 2.1 adds a register of frame
counts (`FRAME_COUNT`) to both grades as a functional ECO on their release
2.0 hand-off databases, with the outline, pins, LEF abstract and placement
kept. Release 2.2, in development and not signed off, adds spare cells to both
grades' release 2.1 databases for metal-only fixes after the chip's base
layers are made. Release 2.3 mends the flush abort under output
back-pressure, the live read of `FLUSH_TIMEOUT` and the parity injection arm
across resets, and times `test_mbist_en` at speed, as a functional ECO on both
grades' release 2.1 databases.

<img src="runs/r17_placement_small.png" alt="placement of the hand-off layout by unit" width="240">

The picture is the 1.1 GHz grade's hand-off layout by unit (release run r17):
the L outline with its northwest quarter left to the sensor receiver, the two
rows of six line-buffer macros in the lower leg with the line buffer above
them, and the pixel pipeline in the upper leg, from the window at the waist
to the degree and angle pipelines at the top, beside the output stream on the
east edge. `runs/r17_placement.png` is the same with the pins labelled by
interface, and `runs/r17_supply.png` shows the base and hot-spot straps of
the upper leg. `runs/r22_placement_1250.png` is the 1.25 GHz grade's
placement by unit, which keeps the same regions, macros and pins.

<img src="runs/r29_eco_1100.png" alt="frame-counter ECO, 1.1 GHz grade" width="200"> <img src="runs/r29_eco_1250.png" alt="frame-counter ECO, 1.25 GHz grade" width="200">

The release 2.1 ECO layouts of the 1.1 GHz and the 1.25 GHz grade (run r29,
commit c95022c), with the cells that the ECO added in red: the counters and
the register file's changes in the channel beside the register file, the
input event at the notch's inner edge, the output head state near the output
FIFO, and the taps, leaf buffers and scan buffers beside the start nets that
they serve.

## Releases

| release | commit | run | verdict | what it changed |
|---|---|---|---|---|
| 1.0 | 08dcee7 | r13 | SIGNOFF FAIL on the ECO's no-slack-loss goals, by 0.08 ps of setup and 0.05 ps of hold | first hand-off database with the hot-spot straps |
| 1.1 | ddfc230 | r15 | SIGNOFF PASS, 30 checks | straps that move no wire and keep off the critical nets |
| 1.2 | d814d19 | r17 | SIGNOFF PASS, 30 checks | power and drop over the stream that the virus sustains, the view SPEF from the sign-off's extraction, the SDC read back and the hand-off netlist proven as own checks, pictures by unit |
| 2.0 | af02818 | r24 | 1.1 GHz: SIGNOFF PASS, 30 checks; 1.25 GHz: SIGNOFF PASS, 29 checks; every own check of both grades passes | the 1.25 GHz grade beside the unchanged 1.1 GHz grade |
| 2.1 (first run, not signed off) | 0e1e339 | r27 | releases 1.2 and 2.0 rebuilt with their verdicts and figures; both ECO configurations SIGNOFF FAIL on one own goal, shift-mode setup 12.1 ps (1.1 GHz) and 9.3 ps (1.25 GHz) beyond its 2 ps allowance; `--release` not run | `FRAME_COUNT`, `CONTROL[1]` and `ID` revision 0x02 as a functional ECO on both grades |
| 2.1 | c95022c | r29 | releases 1.2 and 2.0 rebuilt with their verdicts and figures; both ECO configurations SIGNOFF PASS, 29 checks, and `--release` SIGNOFF PASS, 30 checks each; every own check of both ECO databases passes | the ECO keeps its new wires and cells off the worst scan shift paths |
| 2.2 (development, not released) | f152988 | r31 | no release run; development sign-off: 1.1 GHz spares SIGNOFF PASS, 29 checks, 1.25 GHz spares SIGNOFF FAIL on clock slew at 8 spare flop clock pins; own checks open (skew, Liberty arcs, reach at 1.25 GHz) | spare cells in both grades' release 2.1 databases |
| 2.3 | f1c200d | r33 | releases 1.2, 2.0 and 2.1 rebuilt with their verdicts and figures; both fix configurations SIGNOFF PASS, 29 checks, and `--release` SIGNOFF PASS, 30 checks each; every own check of both fix databases passes | the flush pause count, the parity injection arm and `test_mbist_en` timed at speed, as a functional ECO on both grades' release 2.1 databases (development runs r32) |

Each release is `make signoff` from a clean checkout under the project's
parent, with `--record`, and then `signoff run --release` on the same
checkout: on the hand-off configuration `signoff/gyulor_pdm_eco.toml` of the
1.1 GHz grade, from release 2.0 also on `signoff/gyulor_pdm_1250.toml`, and
for release 2.1 on the two ECO configurations `signoff/gyulor_pdm_frames.toml`
and `signoff/gyulor_pdm_1250_frames.toml`, for release 2.3 on the two fix
configurations `signoff/gyulor_pdm_fixes.toml` and
`signoff/gyulor_pdm_1250_fixes.toml`.
Release 2.0 was first run at 8a7c685 (r22), where the 1.25 GHz grade's own
read-back of its view SDC missed by 0.7 ps. The grade's views now hold an SDC
for each mode and corner (r23), and r24 repeated the release at af02818 with
the same layouts and figures. Release 2.1 was first run at 0e1e339 (r27),
where both ECO configurations missed their shift-mode setup goal, and again
at c95022c (r29) with the ECO's guarded shift paths (r28). Release 2.3 was
run at f1c200d (r33). Commits after f1c200d change documents, records, the
recorded figures of the two fix configurations and `tools/README.rst`, none
of which changes a build input.

## Targets

The 1.1 GHz grade's figures are release 1.2's (run r17, commit d814d19),
which release 2.0 rebuilt from its own checkout with the same netlist, DEF
and figures (runs r22 and r24, commits 8a7c685 and af02818). The 1.25 GHz
grade's figures come from the release run r22 (commit 8a7c685), which r24
(commit af02818) repeated byte for byte, unless the row names another run. The
1.1 GHz grade's hand-off database is its final layout with the hot-spot
straps of `eco/` (`signoff/gyulor_pdm_eco.toml`); the 1.25 GHz grade has no
strap ECO, and its final layout is its hand-off database
(`signoff/gyulor_pdm_1250.toml`).

| target (statement of work) | limit | 1.1 GHz grade (r17, r22, r24) | 1.25 GHz grade (r22, r24) |
|---|---|---|---|
| core clock | 909 ps, 800 ps | 909 ps | 800 ps |
| throughput | 2 pixels a cycle (2,000 a kcycle) | 2,000 a kcycle | 2,000 a kcycle |
| latency, first pixel to its result | 3 line times + 64 = 6,208 cycles at 4,096 | 6,184 cycles (5.62 us) | 6,184 cycles (4.95 us) |
| size | about 50,000 cells | 49,732 synthesized cells (EDGE_DIRECTIONS = 5) | 49,720 synthesized cells, the same RTL (synthesis with SLVT gives 12 fewer) |
| setup, every mode, SS 0.63 V 100 C | 27 ps uncertainty, 5% OCV | +31.265 ps worst (func and mbist), +1,546.3 ps (shift) | +16.231 ps worst (func and mbist, SS), +1,535.2 ps (shift) |
| hold, every mode, SS and FF | 8 ps uncertainty | +9.905 ps worst (every mode, FF); +30.2 ps at SS | +9.659 ps worst (every mode, FF); +22.9 ps at SS |
| clock skew | 80 ps | 23.5 ps (sign-off); 24.1 ps core, 4.0 ps lite at SS (own check) | 27.5 ps (sign-off); 24.1 ps core, 3.2 ps lite, 11.8 ps between them at SS (own check) |
| insertion delay | 350 ps core, 420 ps lite | at most 281.4 ps core, 266.6 ps lite at SS (own check) | at most 270.5 ps core, 259.7 ps lite at SS (own check) |
| modes | func, shift, mbist | all timed at SS, TT and FF; 54 of 54 slack items pass | all timed at SS, TT and FF; 54 of 54 slack items pass |
| SLVT share | at most 25% of instances | 0% | 7.8% of the logic cells of the final netlist (own check) |
| outline | L, bounding box about 3:1, starting utilization 52% | 149.58 x 448.74 um (67,123 um2), 51.9% at the floorplan, 56.1% final | the same slot (67,123 um2), 51.9% at the floorplan, 56.2% final |
| pin edges | input on the notch, output east, register and test south | as required (floorplan check) | as required, every pin where the 1.1 GHz grade has it |
| signal layers | M1 to M7, M8 and M9 power only | as required, 0 router violations; DRC and LVS pass within the limits under Status | as required, 0 router violations; DRC and LVS pass within the limits under Status |
| power at the power virus | (for the drop) | 70.2 mW over the stream from its first output beat (r16) | 80.7 mW over the stream from its first output beat, of which 20.9 mW is counted in the 12 macros |
| static IR drop | 3% at 1.25 times virus power, so 2.4% (16.8 mV) at its own power | 2.24% (15.7 mV) VDD, 2.28% (15.9 mV) VSS with the hot-spot straps (r16) | 1.95% (13.7 mV) VDD, 1.78% (12.4 mV) VSS, with no strap ECO |
| memory BIST and scan shift on the final netlist | pass | pass: BIST clean and with a fault in each of the 12 macros; 16 chains shifted 1,145 cycles | pass: BIST clean and with a fault in each of the 12 macros; 16 chains shifted 1,145 cycles |
| power-virus workload | toggles every window bit, a macro access every cycle | every window bit at 0.49 toggles a cycle or more over the stream, 99.9% of cycles access a macro (r16) | the same, on the grade's final netlist; own estimate 80.3 mW at TT against the sign-off's 80.7 mW (r24) |

## Release 2.1: frame counters

**Release 2.1 (run r29, commit c95022c, a clean checkout) is signed off on
both grades.** `make signoff` rebuilt releases 1.2 and 2.0 byte for byte with
their verdicts and recorded figures, and ran the frame-counter ECO of each
grade on its hand-off database (`eco/`, `signoff/gyulor_pdm_frames.toml` and
`signoff/gyulor_pdm_1250_frames.toml`). Both ECO configurations gave SIGNOFF
PASS with 29 checks, and `signoff run --release` gave SIGNOFF PASS with 30
checks on each, with nothing open. Every own check of both ECO databases
passes, the two-step proof of the ECO netlist against the patched RTL and the
LEF abstract's equality with release 2.0's among them.

The first release run (r27) missed the ECO's goal of worst shift-mode setup
within 2 ps of release 2.0's in both grades. The test-mode path from
`lite_rst_n` through the register file's reset tree to the register port's
outputs runs through the channel where the counters go. The ECO's new wires
beside it, and in the 1.25 GHz grade the router's rerouting of two of its
nets, slowed it by 14.1 and 11.3 ps. The ECO now guards the nets of the
worst shift paths: their wiring is held fixed, fillers keep new cells off
them, and any wire that the ECO puts beside them is routed again elsewhere
(r28, specification section "ECO script").

| figure (sign-off, run r29) | limit or goal | 1.1 GHz ECO | 1.1 GHz release 2.0 | 1.25 GHz ECO | 1.25 GHz release 2.0 |
|---|---|---|---|---|---|
| setup func and mbist, SS | not negative; goal within 2 ps of release 2.0 | +31.266 ps | +31.265 ps | +17.019 ps | +16.231 ps |
| setup shift, SS | the same | +1,545.4 ps | +1,546.3 ps | +1,540.5 ps | +1,535.2 ps |
| hold, every mode, FF | goal at least +9 ps | +9.905 ps | +9.905 ps | +9.890 ps | +9.659 ps |
| cells added, removed, moved, resized | no start cell moved or removed | 492, 0, 0, 0 | | 534, 0, 0, 0 | |
| nets rerouted | recorded | 762 | | 1,221 | |
| power over the sustained stream | (for the drop) | 70.41 mW | 70.23 mW | 80.97 mW | 80.73 mW |
| worst static drop | 2.4% at the workload's power | 2.28% (15.9 mV) | 2.28% (15.9 mV) | 1.96% (13.7 mV) | 1.95% (13.7 mV) |
| clock skew | 80 ps | 35.7 ps | 23.5 ps | 31.0 ps | 27.5 ps |
| scan chains | balanced | 872 to 877 flops, `lite_clk` 144 | 872 to 873, 143 | 872 to 877, 144 | 872 to 873, 143 |
| synthesized cells | about 50,000 | 50,040 | 49,732 | 50,178 | 49,720 |

Closed for release 2.1: the specification of `FRAME_COUNT` (interface
document, section "Frame counters"), the reference model, the RTL and
testbench patches (the patch mends the bench's race at 800 ps, so the ECO
configurations run every test at their grade's own period), the tests of the
new function in the twelve runs and the counters' unit testbench, coverage and
mutants on the patched design, the ECO script for both grades, the views and
the integration notes (which list the Liberty arcs that moved), the review
rows F1 to F9, and the sign-off of both ECO configurations. The bad cases of
the ECO databases' own checks were all rejected on the r29 databases (`make
frames-checks-bad`). Nothing of release 2.1 is open.

## Release 2.3: fixes

**Release 2.3 (run r33, commit f1c200d, a clean checkout) is signed off on
both grades.** `make signoff` rebuilt releases 1.2, 2.0 and 2.1 with their
verdicts and recorded figures, and ran the fix ECO of each grade on its
release 2.1 database. Both fix configurations gave SIGNOFF PASS with 29
checks, and `signoff run --release` gave SIGNOFF PASS with 30 checks on each,
with nothing open. The figures below are r33's, which equal those of the
development runs r32. Three patches of `eco/` take release 2.1's patched
copy of the RTL, the testbench and the constraints a step further (`make
fixes-sources`), and `make fixes` runs the ECO on each grade's release 2.1
database (specification, section "Fixes (release 2.3)"):

* The pause of a frame running in step with a flush is counted in advancing
  cycles only, so output back-pressure neither counts nor ends it, and the
  count is compared with the live `FLUSH_TIMEOUT` in every cycle.
* The parity injection arm is register port state: the register port's reset
  disarms it, a core reset keeps it, and a write that meets a core reset is
  no longer lost.
* The functional mode times both edges of `test_mbist_en` at `core_clk`, and
  the views' timing models carry its check.

<img src="runs/r32_fixes_1100.png" alt="fix ECO, 1.1 GHz grade" width="200"> <img src="runs/r32_fixes_1250.png" alt="fix ECO, 1.25 GHz grade" width="200">

| figure (sign-off, run r33) | limit or goal | 1.1 GHz release 2.3 | 1.1 GHz release 2.1 | 1.25 GHz release 2.3 | 1.25 GHz release 2.1 |
|---|---|---|---|---|---|
| verdict, `--release` | | SIGNOFF PASS, 30 | SIGNOFF PASS, 30 (r29) | SIGNOFF PASS, 30 | SIGNOFF PASS, 30 (r29) |
| setup func and mbist, SS | goal within 2 ps of release 2.1 | +31.266 ps | +31.266 ps | +17.156 ps | +17.019 ps |
| setup shift, SS | the same | +1,545.2 ps | +1,545.4 ps | +1,542.0 ps | +1,540.5 ps |
| hold, every mode, FF | goal at least +9 ps | +9.905 ps | +9.905 ps | +9.890 ps | +9.890 ps |
| `test_mbist_en`, setup at SS and hold at FF | not negative | +144.7 ps, +70.0 ps | not timed | +123.6 ps, +59.4 ps | not timed |
| power over the sustained stream | (for the drop) | 70.42 mW | 70.41 mW | 80.99 mW | 80.97 mW |
| worst static drop | 2.4% | 2.28% (16.0 mV) | 2.28% (15.9 mV) | 1.96% (13.7 mV) | 1.96% (13.7 mV) |
| clock skew | 80 ps | 35.7 ps | 35.7 ps | 30.9 ps | 31.0 ps |
| cells added, removed, moved | no start cell moved | 272, 96, 0 | | 272, 95, 0 | |

Closed for release 2.3: the RTL, testbench and constraint patches; the
tests of each defect in the patched testbench, which fail on release 2.1's RTL
(`test=malformed` with 2 errors, `test=parity` with 85) and pass on the
patched RTL in all twelve runs; the change finder, the ECO script and the
sign-off configurations `signoff/gyulor_pdm_fixes.toml` and
`signoff/gyulor_pdm_1250_fixes.toml` for both grades; the proof of both ECO
netlists against the patched RTL; every own check of both ECO databases
(r32, r33), each of whose bad cases is rejected (r32); the sign-off of both fix
configurations with `--release` (r33); and the documents (interface,
specification, integration and verification notes) with review rows H1 to
H5. Nothing of release 2.3 is open.

Release 2.3 replaces release 2.1 as the hand-off. Its ECO puts cells on new
sites, so its base layers differ from release 2.1's, and it carries none of
release 2.2's spare cells. The `ID` register still reads revision 0x02.

## Release 2.2: spare cells (in development)

**Release 2.2 is not signed off, and no release run has been made.** The
spare stage (`spares/`, specification section "Spare cells (release 2.2)")
puts 82 groups of 16 spare gates and flops and three ties into the 1.1 GHz
grade's release 2.1 database and 81 into the 1.25 GHz grade's, on a staggered
grid over every region that holds logic, with every start cell locked and
start wiring fixed but on the clock leaves that the spare flops join. Each
group's flops join a leaf off the guarded paths directly within 3 um, or
through a clock buffer beside the leaf. The figures below are from the
development run r31 (commit f152988, in the development build folder, after
release 2.1's r29 databases; releases 1.2, 2.0 and 2.1 were not rebuilt).

<img src="runs/r31_spares_1100.png" alt="spare cells, 1.1 GHz grade" width="200"> <img src="runs/r31_spares_1250.png" alt="spare cells, 1.25 GHz grade" width="200">

| figure (sign-off, run r31) | limit or goal | 1.1 GHz spares | 1.1 GHz release 2.1 | 1.25 GHz spares | 1.25 GHz release 2.1 |
|---|---|---|---|---|---|
| verdict | | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 | SIGNOFF FAIL on `clocks` | SIGNOFF PASS, 29 |
| setup func and mbist, SS | goal at most 2 ps under release 2.1 | +31.257 ps | +31.266 ps | +17.013 ps | +17.019 ps |
| setup shift, SS | the same | +1,545.3 ps | +1,545.4 ps | +1,540.5 ps | +1,540.5 ps |
| hold, every mode, FF | goal at least +9 ps | +9.866 ps | +9.905 ps | +9.890 ps | +9.890 ps |
| clock skew (spare flops counted) | 80 ps | 75.9 ps (own check 81.4 ps, open) | 35.7 ps | 81.4 ps (own check 88.1 ps, open) | 31.0 ps |
| clock slew at TT | 60 ps | passes | passes | 88.8 ps at 8 spare flop clock pins (open) | passes |
| power over the sustained stream | (for the drop) | 71.08 mW | 70.41 mW | 81.79 mW | 80.97 mW |
| worst static drop | 2.4% | 2.29% (16.0 mV) | 2.28% (15.9 mV) | 1.98% (13.8 mV) | 1.96% (13.7 mV) |
| cells added (stage), start cells moved | none moved | 1,629, 0 | | 1,610, 0 | |
| start nets routed again (chosen leaves) | recorded | 82 | | 81 | |
| spare count and area share | under 2% | 1,558 spares, 71 clock buffers, 1.91% | | 1,539 spares, 71 clock buffers, 1.88% | |
| worst reach, logic cell to a spare of each type | 25 um | 24.9 um | | 27.3 um, 127 cells over (open) | |

Closed for release 2.2 so far: the stage and its make rules, the guarded
paths of every mode and corner, the sign-off configurations
(`signoff/gyulor_pdm_spares.toml`, `signoff/gyulor_pdm_1250_spares.toml`),
the views with the spare list, the own checks and their bad cases, the
documents and review rows G1 to G8 (in part: G8 needs the release run), and
CI's hold on release 2.1's files (`make check-release-files-2-1`) with the
spare configurations' lock and design groups. The sign-off's equivalence and
the own two-step proof take the spare flops in the netlist, so no 'tool:' row
was needed.

Open, and listed in `signoff/pending`: the 1.25 GHz grade's clock slew at the
spare flops that hang farthest from their leaves; the clock skew, which the
spare flops behind their buffers set (the own check reads 81.4 and 88.1 ps
against 80); the Liberty arcs of the spare views, which move by up to
6.0 ps (1.1 GHz) and 2.2 ps (1.25 GHz) against the 1 ps goal where groups load
leaves of the timing model; and the 1.25 GHz grade's reach in one pin channel
(27.3 um). The release run itself (`make signoff` from a clean checkout and
`--release` on both spare configurations) has not been made. Runs r30 and r31
give the trials and the figures.

## Status of release 2.0

**Release 2.0 (run r24): both grades are signed off.** The release run
(commit af02818, from a clean checkout under the project's parent) ran `make
signoff`, which gave both hand-off configurations SIGNOFF PASS and passed
every own check of both grades, and then `signoff run --release` on
`signoff/gyulor_pdm_eco.toml` (30 checks passed) and on
`signoff/gyulor_pdm_1250.toml` (29 checks passed), with nothing open in
either: timing in every mode and corner, the static drop at the power that
the virus sustains, DRC, LVS, equivalence, gate-level simulation, coverage
and mutants, the locked limits and the recorded figures among them. The
first run of release 2.0 (r22, commit 8a7c685) had the same layouts and
verdicts, but the 1.25 GHz grade's read-back of its view SDC missed its 1 ps
bound by 0.7 ps. Its views now hold an SDC for each mode and corner, which
reads back the sign-off's slack exactly (r23, r24).

The 1.1 GHz grade was rebuilt from the release checkout with the same
synthesized netlist, final DEF and netlist as release 1.2, byte for byte but
for the tool's header lines, and `make check-release-files`, in CI, holds
every file that it reads to release 1.2. Its block configuration,
`signoff/gyulor_pdm.toml`, checks the layout as the flow builds it, before
the straps, and passes every check but the static drop (3.01% VDD, 2.65% VSS,
runs r16, r17, r22, r24), which stands in `signoff/pending` with the ECO that closes
it. That is by design: the straps are a late ECO on the frozen layout.

The 1.25 GHz grade keeps the RTL, the latency and the cell count of release
1.2. Synthesis asked for 800 ps, with SLVT on 11% of the cells, met the clock
at placement without a pipeline stage (r19). Its grid has M6 and M7 at half
the 1.1 GHz pitch over the whole L from the floorplan on, so no strap ECO
follows (r20). Its flow times on parasitics fitted to the sign-off's
extraction, within 3% at the median net by net (r18, own check
`check-parasitics`), where the 1.1 GHz flow reads about 15% more capacitance.

Closed for both grades: the specification and reference model, the RTL
(frozen at 86692da), the testbench (twelve runs, 99% of lines and branches,
28 of 30 and 20 of 20 mutants, BIST with a fault in each macro), constraints by
mode, the layouts with the outline held at the slot's figure, the hand-off
views, the power-virus stimulus and its measurement, the integration notes,
and the project's own checks on each hand-off database.

The sign-off's pass has limits that come from the kit:

* DRC runs the flow's KLayout deck, as the kit has no sign-off deck, on 135
  of the die's 675 windows of 10 um. The markers of rules that stock blocks
  of the kit break as well are counted and not judged: 13 rules in the 1.1 GHz
  grade (79,980 markers in r17), 14 in the 1.25 GHz grade (92,863 markers in r22).
  The extra rule is GATE.S.1, 11 markers at the edge of one FAx1 cell of the
  line buffer beside a filler (r24 record). The chip must run its own full DRC
  on the merged GDS.
* LVS holds each cell to its library layout and traces the GDS's metal and
  vias to every cell pin. The kit has no LVS deck, so no device is
  extracted, and device-level LVS is left to the chip.
* The macros are black boxes of their LEF with a typical-only fakeram timing
  view and no power figures, so every path through them, the power and the
  drop are estimates.
* One set of RC rules serves the slow and the fast corner. Hold at FF has no
  minimum-RC corner, and the 0.95 early net derate stands in for one. With
  the SPEF scaled down to 70% the worst hold slack is still +9.2 ps in the
  1.1 GHz grade (r17) and +8.5 ps in the 1.25 GHz grade (`make
  hold-rc-spread` on the r21 layout, which r22 rebuilt byte for byte).
* The locked testbench races its own falling edge when the period is a
  multiple of 4 ps, so the 1.25 GHz grade runs its `test=resets` at 801 ps
  (see the verification notes). The bench itself is unchanged.

Open, none of them a target of the statement of work: mutants 6 and 17
survive the locked testbench in both grades, since neither changes anything
observable under the resets that the interface allows. Mutant 17 is caught by
the extra one-cycle reset bench that CI runs (`make check-reset-cycle`),
which does not count at a release; mutant 6 only leaves a start-of-frame flag
set beside a clear valid flag, which nothing reads (the verification notes
give both). The 1.1 GHz grade's drop keeps only 0.16% (VDD) and 0.12% (VSS) of
the 2.4% in hand, and the 1.1 GHz flow's own stages time on the router's
extraction, which release 1.2 holds.

<img src="runs/r22_ir_VDD.png" alt="drop on VDD, 1.25 GHz grade" width="110"> <img src="runs/r22_ir_VSS.png" alt="drop on VSS, 1.25 GHz grade" width="110"> <img src="runs/r16_ir_after_VDD.png" alt="drop on VDD after the straps, 1.1 GHz grade" width="110"> <img src="runs/r16_ir_after_VSS.png" alt="drop on VSS after the straps, 1.1 GHz grade" width="110">

Static drop on VDD and VSS of the 1.25 GHz grade (run r22, commit 8a7c685,
13.7 and 12.4 mV) and of the 1.1 GHz grade with its hot-spot straps (run r16, 15.7
and 15.9 mV), over the stream that the power virus sustains, on one scale from
blue (none) to red (22 mV) with the 16.8 mV limit marked. `runs/r16_ir_before_*.png`
shows the 1.1 GHz grade's base grid before the straps.

## Layout of the repository

| folder | holds |
|---|---|
| `doc/` | specification (the plan, with floorplan and clocking), interface, integration notes, design review, verification |
| `rtl/` | the SystemVerilog, one module per file, top `gyulor_pdm` |
| `sim/` | simulation models of the macro (plain overwrite) and the clock gate cell |
| `model/` | the bit-exact reference model and the generator of the test vectors |
| `tb/` | the top-level testbench |
| `tests/` | generated vectors (`tests/cases/`), the macro wrapper test, the own checks' benches and bad inputs |
| `constraints/` | SDC by mode (func, shift, mbist) and the flow's SDC |
| `flow/` | the layout's Tcl flow library: floorplan, power grid, scan, placement, clock tree, routing, ECO, finish, views |
| `eco/` | the hot-spot straps, a metal-only ECO on the routed database; the frame-counter ECO of release 2.1 (RTL and testbench patches, the difference finder and the ECO script); the fix ECO of release 2.3 (RTL, testbench and constraint patches, the change finder, the ECO script and its make rules in `eco/fixes.mk`) |
| `spares/` | the spare cells of release 2.2: the guarded paths, the spare stage, its views and own checks, the spare list and the spare checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `scripts/` | the project's own checks and small utilities |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the run table, run records, sign-off figures and pictures |

## Building and testing

The tools are those installed on the machine (`tools/README.rst` names the
four tools of the team and their versions), the ASAP7 platform under
`$FLOW_HOME`, and the `signoff` command, which is the project's sign-off and is
needed for the tests. `build/` may be a link to a cache folder; every result
rebuilds from the committed files.

* `make ci` is the test command (`.ci/run` calls it; 19 minutes on a clean
  clone of fdda2d0 with an empty HOME and a bare environment, about 3 of them
  for the two ECO configurations' design and bench, which are the only
  landing check of the patched testbench; 24.6 minutes on a clean clone of
  45e145d, with the spare configurations' lock and design groups and the
  release 2.1 files check, while other sessions ran beside it; 16.8 minutes on
  a clean clone of 2cdbd44, with the fix configurations' lock, design and
  bench, beside a release sign-off, and 15.7 minutes alone on a clean clone of
  69d2d7a): the model's self-checks, the macro wrapper test, `signoff run
  --only lock,design,bench,coverage,mutants`, synthesis through global
  placement with its checks and equivalence to the RTL, `signoff run --early`
  on the placed DEF, the floorplan check with its bad case, and the check that
  every file the 1.1 GHz grade reads is release 1.2's (`check-release-files`,
  with its bad case), the one-cycle reset bench with its bad case, the check
  that every file of release 2.0's 1.25 GHz grade is unchanged
  (`check-release-files-1250`, with its bad case), that release 2.1's own
  files, the testbench that its patch changes and the scripts of its build
  and checks are unchanged, with the commands of its layout, views, sign-off
  and checks in both grades (`check-release-files-2-1`, with its bad case),
  the patched design and bench of the ECO configuration (`signoff run --only
  lock,design,bench`), the same for the fix configuration, the spare
  configuration's lock and design groups, the
  counters' unit testbench with its bad case, and then the same function
  checks, reset bench, flow, equivalence, early sign-off, floorplan check,
  ECO design and bench, fix design and bench and spare lock and design for the
  1.25 GHz grade
  (`make GRADE=1250 ci-grade`).
* `GRADE=1250` on any target below builds or checks the 1.25 GHz grade in
  `build/grade_1250/`; without it every target is that of release 1.2.
* `make signoff` rebuilds every stage to the GDS, applies the hot-spot ECO to
  a copy of the final database (`make handoff`), builds the hand-off views
  from it, runs `signoff run` whole on the block's own configuration and on
  the hand-off configuration, and runs the project's own checks on the
  hand-off database (`make own-checks`; `make own-checks-bad` shows each of
  them rejecting its bad case). The 1.25 GHz grade runs the same beside it,
  whose final layout is its hand-off database and whose own checks add
  `check-parasitics`. Each grade then runs the frame-counter ECO of release
  2.1 on its hand-off database, its sign-off configuration and its own checks
  (`make signoff-frames`), and the fix ECO of release 2.3 on that ECO's
  database the same way (`make signoff-fixes`). The spare cells of release
  2.2 are signed off apart (`make signoff-spares`).
* `make fixes-sources`, `make fixes`, `make fixes-views`, `make fixes-checks`
  (with `fixes-checks-bad`), `make fixes-except` and `make fixes-picture` do
  for the fix ECO what the `frames` targets do for release 2.1's, on the
  release 2.1 database; `make check-bist-request` times `test_mbist_en`.
* `make frames-sources` applies the RTL and testbench patches of `eco/` to a
  copy in `build/frames/source`; `make frames` synthesizes the patched RTL and
  runs the ECO on the grade's hand-off database, `make frames-views` writes
  its views, `make frames-checks` runs every own check of the grade on it
  with the LEF comparison against release 2.0 (`make frames-checks-bad` for
  the bad cases), `make frames-picture` marks its added cells, and
  `make check-frame-count` runs the counters' unit testbench.
* `make power-virus` and `make check-power-virus` write the power-virus
  stimulus, run it on the final netlist with its activity file, and measure
  the toggles, accesses and power by unit (`POWER_FROM=first_output` for the
  sustained stream that the sign-off's power window takes).
* `make check-sdc-readback` reads the handed-off SDC of each mode (in the
  1.25 GHz grade, of each mode and corner) back with the view netlist and
  SPEF at every corner against the sign-off's slack, and
  `make check-equivalence` proves the hand-off netlist equal to the RTL; both
  are among the own checks. `make hold-rc-spread` times hold at FF with the
  view SPEF scaled down.
* `make pictures` draws the placement by unit, the upper leg's straps and the
  drop maps before and after the straps, titled with `PICTURE_RUN` and the
  commit.
* `make synth`, `floorplan`, `global`, `place`, `cts`, `route`, `eco`,
  `final`, `handoff`, `views` build the stages; each reruns only when its inputs' content changes.
* `python3 model/gen_cases.py --edge-directions 5 --out tests/cases`
  regenerates the vectors.
