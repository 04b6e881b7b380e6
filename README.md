# Gyulor-PDM

Gyulor-PDM is the polarization demosaic and Stokes engine of a machine-vision
processor. It takes the 0/45/90/135-degree mosaic of a polarization sensor, two
12-bit pixels a cycle on a 32-bit AXI4-Stream, estimates the three angles that
each pixel lacks by edge-directed residual interpolation, and returns S0, S1,
S2, the degree and the angle of linear polarization of every pixel, two pixels
a cycle on a 128-bit AXI4-Stream. It is one flat ASAP7 block at 1.1 GHz with
about 50,000 cells and twelve 256 x 128 SRAM macros holding six lines of up to
4,096 pixels.

<img src="runs/layout.png" alt="routed hand-off layout" width="90">

The picture is the routed hand-off layout (run r15): the L outline with its
northwest quarter left to the sensor receiver, the two rows of six line-buffer
macros in the lower leg and the pixel pipeline in the upper leg.
`runs/r15_layout.png` is the same layout about 600 pixels tall.

## Targets

Figures of the hand-off database come from the release run r15 (commit
ddfc230, rebuilt from a clean checkout) unless the row names another run.
Later commits change documents and one comment of the ECO script only.
The hand-off database is the block's final layout with the hot-spot straps of
`eco/`, and `signoff/gyulor_pdm_eco.toml` is the configuration that signs it
off; `signoff/gyulor_pdm.toml` checks the block as the flow builds it, before
the straps.

| target (statement of work) | limit | measured | run | commit |
|---|---|---|---|---|
| throughput | 2 pixels a cycle (2,000 a kcycle) | 2,000 a kcycle | r15, bench `test=workload` | ddfc230 |
| latency, first pixel to its result | 3 line times + 64 = 6,208 cycles at 4,096 | 6,184 cycles | r15, bench `test=workload` | ddfc230 |
| size | about 50,000 cells | 49,732 synthesized cells (EDGE_DIRECTIONS = 5) | r02, r15 | d8d00d2, ddfc230 |
| setup, every mode, SS 0.63 V 100 C | 909 ps, 27 ps uncertainty, 5% OCV | +31.265 ps worst (func and mbist), +1,546.3 ps (shift), equal to the frozen layout | r15 | ddfc230 |
| hold, every mode, SS and FF | 8 ps uncertainty | +9.905 ps worst (every mode, FF), equal to the frozen layout; +30.2 ps at SS | r15 | ddfc230 |
| clock skew | 80 ps | 23.5 ps (sign-off); 25.4 ps core, 4.5 ps lite, 11.2 ps between them at SS (own check) | r15 | ddfc230 |
| insertion delay | 350 ps core, 420 ps lite | at most 277.5 ps core, 267.5 ps lite at SS (own check) | r15 | ddfc230 |
| modes | func, shift, mbist | all timed at SS, TT and FF; 54 of 54 slack items pass | r15 | ddfc230 |
| SLVT share | at most 25% of instances | 0% | r15, own check | ddfc230 |
| outline | L, bounding box about 3:1, starting utilization 52% | 149.58 x 448.74 um (67,123 um2, fixed at RTL freeze), 51.9% at the floorplan, 56.1% final | r15 | ddfc230 |
| pin edges | input on the notch, output east, register and test south | as required | floorplan check | ddfc230 |
| signal layers | M1 to M7, M8 and M9 power only | as required, 0 router violations, DRC and LVS pass | r15 | ddfc230 |
| power at the power virus | (for the drop) | 66.9 mW, of which 18.2 mW is counted in the 12 macros | r15 | ddfc230 |
| static IR drop | 3% at 1.25 times virus power, so 2.4% at its own power | 2.10% (14.7 mV) VDD, 2.08% (14.5 mV) VSS | r15, r14 (before the straps: 2.80% VDD, 2.48% VSS, r10) | ddfc230, d273855 |
| memory BIST and scan shift on the final netlist | pass | pass: BIST clean and with a fault in each of the 12 macros; 16 chains (14 of 872 flops, 2 of 873, 1 of 143) shifted 1,145 cycles | r15, own checks | ddfc230 |
| power-virus workload | toggles every window bit, a macro access every cycle | every window bit at 0.41 toggles a cycle or more, 99.9% of cycles access a macro, 1.13 times a natural frame's power | r07, and on the hand-off netlist 66.1 mW (own estimate, r15) | 86692da, ddfc230 |

## Status

**The hand-off database is signed off.** The release run r15 (commit
ddfc230, from a clean checkout, `signoff run signoff/gyulor_pdm_eco.toml
--release`) ends in SIGNOFF PASS with 30 checks passed and nothing open: the
specification's static drop, timing in every mode and corner, the ECO's own
goals of no lost slack, DRC, LVS, equivalence, the frozen table, the locked
limits and the recorded figures among them. The project's own checks pass on
the same database. `signoff/gyulor_pdm_eco.toml` is the configuration that
signs off the hand-off.

Closed: the specification and reference model, the RTL (frozen at 86692da),
the testbench (twelve runs, 99% of lines and branches, 28 of 30 and 20 of 20
mutants, BIST with a fault in each macro), constraints by mode, the layout
with the outline held at the frozen figure, the hand-off ECO with its own
goals, its views, the power-virus stimulus and its measurement, the
integration notes, and the project's own checks on the hand-off database,
which all pass.

The block's own configuration, `signoff/gyulor_pdm.toml`, checks the layout
as the flow builds it, before the straps. It passes every check but the static
drop (2.80% VDD, 2.48% VSS, runs r10 and r15), which stands in
`signoff/pending` with the ECO that closes it. That is by design: the straps
are a late ECO on the frozen layout.

Open or not checked, none of them a target of the statement of work: mutants 6
and 17 survive, since neither changes anything observable under the resets
that the specification allows; the macro's timing and power rest on a
typical-only fakeram view without a layout, so those figures are estimates;
and the handed-off SDC was last read back with the netlist and SPEF on the
r11 database.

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
  the toggles, accesses and power by unit.
* `make synth`, `floorplan`, `global`, `place`, `cts`, `route`, `eco`,
  `final`, `handoff`, `views` build the stages; each reruns only when its inputs' content changes.
* `python3 model/gen_cases.py --edge-directions 5 --out tests/cases`
  regenerates the vectors.
