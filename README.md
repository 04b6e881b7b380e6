# Gyulor-PDM

Gyulor-PDM is the polarization demosaic and Stokes engine of a machine-vision
processor. It takes the 0/45/90/135-degree mosaic of a polarization sensor, two
12-bit pixels a cycle on a 32-bit AXI4-Stream, estimates the three angles that
each pixel lacks by edge-directed residual interpolation, and returns S0, S1,
S2, the degree and the angle of linear polarization of every pixel, two pixels
a cycle on a 128-bit AXI4-Stream. It is one flat ASAP7 block at 1.1 GHz with
about 50,000 cells and twelve 256 x 128 SRAM macros holding six lines of up to
4,096 pixels.

<img src="runs/placement.png" alt="placed layout" width="160">

The picture is the placed layout of run r03 (commit 15f23e3): the L outline
with its northwest quarter left to the sensor receiver, the two rows of six
line-buffer macros in the lower leg, the pixel pipeline in the upper leg.

## Status

Figures below come from commit 15f23e3 and the runs named in `runs/runs.rst`.
The design is not signed off: it has been taken through detailed placement
only, and the clock tree, routing, GDS and the whole sign-off run are open.

| target (statement of work) | limit | measured | run |
|---|---|---|---|
| throughput | 2 pixels a cycle (2,000 a kcycle) | 2,000 a kcycle | bench `test=workload`, 15f23e3 |
| latency, first pixel to its result | 3 line times + 64 = 6,208 cycles at 4,096 | 6,184 cycles | bench `test=workload`, 15f23e3 |
| size | about 50,000 cells | 49,556 cells (EDGE_DIRECTIONS = 5) | r02, r03 |
| core clock | 909 ps at SS 0.63 V 100 C | +30.6 ps worst slack at placement, ideal clocks | r03 |
| hold, fast corner | 8 ps uncertainty | not measured yet (no clock tree) | |
| clock skew, insertion | 80 ps; 350 ps core, 420 ps lite | not measured yet | |
| modes | func, shift, mbist | constraints written; sign-off timing not run | |
| SLVT share | at most 25% of instances | 0% (synthesis uses RVT and LVT) | r03 |
| outline | L, bounding box about 3:1, starting utilization 52% | 149.58 x 448.74 um, 51.8% at the floorplan | r03 |
| pin edges | input on the notch, output east, register and test south | as required (floorplan check) | r03 |
| signal layers | M1 to M7, M8 and M9 power only | not routed yet | |
| static IR drop | 3% at 1.25 times virus power | not measured yet | |
| memory BIST and scan shift on the final netlist | pass | BIST passes on the RTL; no final netlist yet | bench `test=mbist` |

Closed: the specification, the reference model, the full RTL, the testbench
(all eleven runs pass in `signoff run --only lock,design,bench`), coverage,
sizing, and placed timing within the stage's target.
Open: clock trees, routing, GDS and hand-off views, power and IR drop, the
whole sign-off run and the project's own sign-off scripts.

## Layout of the repository

| folder | holds |
|---|---|
| `doc/` | specification (the plan, with floorplan and clocking), interface, integration notes, design review |
| `rtl/` | the SystemVerilog, one module per file, top `gyulor_pdm` |
| `sim/` | simulation models of the macro (plain overwrite) and the clock gate cell |
| `model/` | the bit-exact reference model and the generator of the test vectors |
| `tb/` | the top-level testbench |
| `tests/` | generated vectors (`tests/cases/`), the macro wrapper test, bad inputs of the project's own checks |
| `constraints/` | SDC by mode (func, shift, mbist) and the flow's SDC |
| `flow/` | the layout's Tcl flow library (floorplan, power grid, scan, placement) |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration and the locked limits |
| `runs/` | the run table, run records and the layout picture |

## Building and testing

The tools are those installed on the machine (see `tools/README.rst` for the
four named tools and their versions), the ASAP7 platform under `$FLOW_HOME`,
and the `signoff` command, which is the project's sign-off and is needed for
the tests. `build/` may be a link to a cache folder; every result rebuilds from
the committed files.

* `make ci` is the test command (`.ci/run` calls it): the model's self-checks,
  the macro wrapper test, `signoff run --only lock,design,bench,coverage,mutants`,
  synthesis through global placement with its checks and equivalence to the RTL,
  `signoff run --early` on the placed DEF, and the floorplan check with its bad
  case.
* `make synth`, `make floorplan`, `make global`, `make place` build the stages;
  each reruns only when its inputs' content changes.
* `python3 model/gen_cases.py --edge-directions 5 --out tests/cases` regenerates
  the vectors.
