# Gyulor-PDM

Gyulor-PDM is the polarization demosaic and Stokes engine of a machine-vision
processor. It takes the 0/45/90/135-degree mosaic of a polarization sensor, two
12-bit pixels a cycle on a 32-bit AXI4-Stream, estimates the three angles that
each pixel lacks by edge-directed residual interpolation, and returns S0, S1,
S2, the degree and the angle of linear polarization of every pixel, two pixels
a cycle on a 128-bit AXI4-Stream. It is one flat ASAP7 block at 1.1 GHz with
about 50,000 cells and twelve 256 x 128 SRAM macros holding six lines of up to
4,096 pixels.

<img src="runs/r17_placement_small.png" alt="placement of the hand-off layout by unit" width="240">

The picture is the placement of the hand-off layout by unit (release run r17):
the L outline with its northwest quarter left to the sensor receiver, the two
rows of six line-buffer macros in the lower leg with the line buffer above
them, and the pixel pipeline in the upper leg, from the window at the waist
to the degree and angle pipelines at the top, beside the output stream on the
east edge. `runs/r17_placement.png` is the same with the pins labelled by
interface, and `runs/r17_supply.png` shows the base and hot-spot straps of
the upper leg.

## Releases

| release | commit | run | verdict | what it changed |
|---|---|---|---|---|
| 1.0 | 08dcee7 | r13 | SIGNOFF FAIL on the ECO's no-slack-loss goals, by 0.08 ps of setup and 0.05 ps of hold | first hand-off database with the hot-spot straps |
| 1.1 | ddfc230 | r15 | SIGNOFF PASS, 30 checks | straps that move no wire and keep off the critical nets |
| 1.2 | d814d19 | r17 | SIGNOFF PASS, 30 checks | power and drop over the stream that the virus sustains, the view SPEF from the sign-off's extraction, the SDC read back and the hand-off netlist proven as own checks, pictures by unit |

Each release is the hand-off configuration `signoff/gyulor_pdm_eco.toml` run
with `--release` from a clean checkout, after `make signoff` on the same
checkout. Commits after d814d19 change documents and records only.

## Targets

Figures of the hand-off database come from the release run r17 (release 1.2,
commit d814d19, rebuilt from a clean checkout) unless the row names another
run. The hand-off database is the block's final layout with the hot-spot
straps of `eco/`, and `signoff/gyulor_pdm_eco.toml` is the configuration that
signs it off; `signoff/gyulor_pdm.toml` checks the block as the flow builds
it, before the straps.

| target (statement of work) | limit | measured | run | commit |
|---|---|---|---|---|
| throughput | 2 pixels a cycle (2,000 a kcycle) | 2,000 a kcycle | r17, bench `test=workload` | d814d19 |
| latency, first pixel to its result | 3 line times + 64 = 6,208 cycles at 4,096 | 6,184 cycles | r17, bench `test=workload` | d814d19 |
| size | about 50,000 cells | 49,732 synthesized cells (EDGE_DIRECTIONS = 5) | r02, r17 | d8d00d2, d814d19 |
| setup, every mode, SS 0.63 V 100 C | 909 ps, 27 ps uncertainty, 5% OCV | +31.265 ps worst (func and mbist), +1,546.3 ps (shift), equal to the frozen layout | r17 | d814d19 |
| hold, every mode, SS and FF | 8 ps uncertainty | +9.905 ps worst (every mode, FF), equal to the frozen layout; +30.2 ps at SS | r17 | d814d19 |
| clock skew | 80 ps | 23.5 ps (sign-off); 24.1 ps core, 4.0 ps lite, 14.6 ps between them at SS (own check) | r17 | d814d19 |
| insertion delay | 350 ps core, 420 ps lite | at most 281.4 ps core, 266.6 ps lite at SS (own check) | r17 | d814d19 |
| modes | func, shift, mbist | all timed at SS, TT and FF; 54 of 54 slack items pass | r17 | d814d19 |
| SLVT share | at most 25% of instances | 0% | r17, own check | d814d19 |
| outline | L, bounding box about 3:1, starting utilization 52% | 149.58 x 448.74 um (67,123 um2, fixed at RTL freeze), 51.9% at the floorplan, 56.1% final | r17 | d814d19 |
| pin edges | input on the notch, output east, register and test south | as required | floorplan check | d814d19 |
| signal layers | M1 to M7, M8 and M9 power only | as required, 0 router violations; DRC and LVS pass within the limits under Status | r17 | d814d19 |
| power at the power virus | (for the drop) | 70.2 mW over the stream from the first output beat, of which 18.3 mW is counted in the 12 macros | r16, r17 | 176206f, d814d19 |
| static IR drop | 3% at 1.25 times virus power, so 2.4% at its own power | 2.24% (15.7 mV) VDD, 2.28% (15.9 mV) VSS (before the straps: 3.01% VDD, 2.65% VSS) | r16, r17 | 176206f, d814d19 |
| memory BIST and scan shift on the final netlist | pass | pass: BIST clean and with a fault in each of the 12 macros; 16 chains (14 of 872 flops, 2 of 873, 1 of 143) shifted 1,145 cycles | r17, own checks | d814d19 |
| power-virus workload | toggles every window bit, a macro access every cycle | every window bit at 0.49 toggles a cycle or more over the stream, 99.9% of cycles access a macro, 1.13 times a natural frame's power (whole run, r07) | r16, own estimate 70.4 mW | 176206f |

Figures that changed since release 1.1 (r15): the power and the drop are now
taken over the stream that the virus sustains, from its first output beat,
where the window registers toggle all the time. Over the whole run, with the
fill of the first three lines, release 1.1 gave 66.9 mW and 2.10% VDD, 2.08%
VSS. The own clock figures now read the view SPEF, the sign-off's extraction,
whose via resistance puts the insertion delay about 4 ps higher than the
router's own extraction did in release 1.1 (277.5 ps core at SS). Timing,
layout and cell figures are unchanged.

## Status

**The hand-off database is signed off (release 1.2).** The release run r17
(commit d814d19, from a clean checkout, `signoff run
signoff/gyulor_pdm_eco.toml --release`) ends in SIGNOFF PASS with 30
checks passed and nothing open: the specification's static drop at the power
that the virus sustains, timing in every mode and corner, the ECO's own goals
of no lost slack, the frozen table, DRC, LVS, equivalence, the locked limits
and the recorded figures among them. `make signoff` on the same checkout gave
the hand-off configuration SIGNOFF PASS, and the project's own checks passed
on the hand-off database, among them the read-back of the handed-off SDC and
the proof of the hand-off netlist against the RTL.

Closed: the specification and reference model, the RTL (frozen at 86692da),
the testbench (twelve runs, 99% of lines and branches, 28 of 30 and 20 of 20
mutants, BIST with a fault in each macro), constraints by mode, the layout
with the outline held at the frozen figure, the hand-off ECO with its own
goals, its views, the power-virus stimulus and its measurement, the
integration notes, and the project's own checks on the hand-off database.

The block's own configuration, `signoff/gyulor_pdm.toml`, checks the layout
as the flow builds it, before the straps. It passes every check but the static
drop (3.01% VDD, 2.65% VSS, runs r16 and r17), which stands in
`signoff/pending` with the ECO that closes it. That is by design: the straps
are a late ECO on the frozen layout.

The sign-off's pass has limits that come from the kit:

* DRC runs the flow's KLayout deck, as the kit has no sign-off deck, on 135
  of the die's 675 windows of 10 um (two other draws of 135 with `--seed 2`
  and `--seed 3` were clean too, r17). The markers of 13 rules that stock blocks
  of the kit break as well (79,980 in the release draw) are counted and not
  judged. The chip must run its own full DRC on the merged GDS.
* LVS holds each cell to its library layout and traces the GDS's metal and
  vias to every cell pin. The kit has no LVS deck, so no device is
  extracted, and device-level LVS is left to the chip.
* The macros are black boxes of their LEF with a typical-only fakeram timing
  view and no power figures, so every path through them, the power and the
  drop are estimates.
* One set of RC rules serves the slow and the fast corner. Hold at FF has no
  minimum-RC corner, and the 0.95 early net derate stands in for one. With
  the SPEF scaled down to 70% the worst hold slack is still +9.2 ps
  (`make hold-rc-spread`, r17), since the worst hold paths are scan shifts
  with almost no wire.
* The sign-off's own register comparison leaves 8 of 41,518 points to random
  simulation; the project's proof of the hand-off netlist (`make
  check-equivalence`) covers them through the outputs and macro pins.

The integration notes list what the chip must run itself. Open, none of them a
target of the statement of work: mutants 6 and 17 survive, since neither
changes anything observable under the resets that the specification allows;
the drop keeps only 0.16% (VDD) and 0.12% (VSS) of the 2.4% in hand; and the
flow's own stages time on the router's extraction, which gives more
capacitance than the sign-off's and no via resistance.

<img src="runs/r16_ir_before_VDD.png" alt="drop on VDD before the straps" width="110"> <img src="runs/r16_ir_before_VSS.png" alt="drop on VSS before the straps" width="110"> <img src="runs/r16_ir_after_VDD.png" alt="drop on VDD after the straps" width="110"> <img src="runs/r16_ir_after_VSS.png" alt="drop on VSS after the straps" width="110">

Static drop on VDD and VSS before the hot-spot straps (21.1 and 18.5 mV) and
after them (15.7 and 15.9 mV), over the stream that the power virus sustains
(run r16, sign-off settings of commit 176206f), on one scale from blue (none)
to red (22 mV) with the 16.8 mV limit marked. The hot spot over the gradient
and window pipelines in the upper leg is gone. The straps move no signal wire
and keep off the nets that set the worst slack, so every mode keeps the frozen
layout's worst setup and hold slack (runs r14, r15).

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
| `eco/` | the hot-spot straps, a metal-only ECO on the routed database |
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

* `make ci` is the test command (`.ci/run` calls it, about 9 minutes): the
  model's self-checks, the macro wrapper test, `signoff run --only
  lock,design,bench,coverage,mutants`, synthesis through global placement with
  its checks and equivalence to the RTL, `signoff run --early` on the placed
  DEF, and the floorplan check with its bad case.
* `make signoff` rebuilds every stage to the GDS, applies the hot-spot ECO to
  a copy of the final database (`make handoff`), builds the hand-off views
  from it, runs `signoff run` whole on the block's own configuration and on
  the hand-off configuration, and runs the project's own checks on the
  hand-off database (`make own-checks`; `make own-checks-bad` shows each of
  them rejecting its bad case).
* `make power-virus` and `make check-power-virus` write the power-virus
  stimulus, run it on the final netlist with its activity file, and measure
  the toggles, accesses and power by unit (`POWER_FROM=first_output` for the
  sustained stream that the sign-off's power window takes).
* `make check-sdc-readback` reads the handed-off SDC of each mode back with
  the view netlist and SPEF at every corner against the sign-off's slack, and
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
