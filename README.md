# Gyulor-PDM

Gyulor-PDM is the polarization demosaic and Stokes engine of a machine-vision
processor. It takes the 0/45/90/135-degree mosaic of a polarization sensor, two
12-bit pixels a cycle on a 32-bit AXI4-Stream, estimates the three angles that
each pixel lacks by edge-directed residual interpolation, and returns S0, S1,
S2, the degree and the angle of linear polarization of every pixel, two pixels
a cycle on a 128-bit AXI4-Stream. It is one flat ASAP7 block at 1.1 GHz with
about 50,000 cells and twelve 256 x 128 SRAM macros holding six lines of up to
4,096 pixels.

<img src="runs/layout.png" alt="routed layout" width="120"> <img src="runs/ir_drop_before.png" alt="static drop on VDD" width="120">

The pictures are the routed layout and the static drop on VDD of run r05: the
L outline with its northwest quarter left to the sensor receiver, the two rows
of six line-buffer macros in the lower leg, the pixel pipeline in the upper
leg, and the drop's hot spot over the pipeline in the upper leg.

## Status

**Not signed off.** The whole sign-off run r05 (commit 86692da, 25 minutes)
passes 25 checks. Three stand open in `signoff/pending`: the static IR drop,
one shift-mode hold path 0.8 ps short at FF, and one port left without its
buffer by repair. The RTL
is frozen at commit 86692da: later RTL changes need a reason from a report, a
review or a failing test. For the frozen netlist the 52% starting utilization
gives a die of 149.58 by 448.74 um (bounding box of the L).

| target (statement of work) | limit | measured | run |
|---|---|---|---|
| throughput | 2 pixels a cycle (2,000 a kcycle) | 2,000 a kcycle | r05, bench `test=workload` |
| latency, first pixel to its result | 3 line times + 64 = 6,208 cycles at 4,096 | 6,184 cycles | r05, bench `test=workload` |
| size | about 50,000 cells | 49,732 synthesized cells (EDGE_DIRECTIONS = 5) | r02, r05 |
| setup, every mode, SS 0.63 V 100 C | 909 ps, 27 ps uncertainty, 5% OCV | +25.6 ps worst | r05 |
| hold, every mode, SS and FF | 8 ps uncertainty | +8.9 ps func and mbist; -0.8 ps on 2 shift paths at FF: **open** | r05 |
| clock skew | 80 ps | 29.5 ps core, 2.9 ps lite, 19.4 ps between them (own check, SS) | r05 |
| insertion delay | 350 ps core, 420 ps lite | at most 278 ps core, 269 ps lite at SS (own check, derated) | r05 |
| modes | func, shift, mbist | all timed at SS, TT and FF; 53 of 54 slack items pass | r05 |
| SLVT share | at most 25% of instances | 0% | r05, own check |
| outline | L, bounding box about 3:1, starting utilization 52% | 149.58 x 448.74 um, 51.9% at the floorplan, 56.1% final | r05 |
| pin edges | input on the notch, output east, register and test south | as required | floorplan check |
| signal layers | M1 to M7, M8 and M9 power only | as required, 0 router violations, DRC and LVS pass | r05 |
| static IR drop | 3% at 1.25 times virus power (2.4% at its own power, 104 mW) | 3.62% VDD, 3.51% VSS at its own power: **open** | r05 |
| memory BIST and scan shift on the final netlist | pass | pass (16 chains, 1,145 shift cycles) | r05, own checks |
| electrical | a buffer at every port that switches | 1 port (`s_axil_araddr[3]`) without: **open** | r05 |

Closed: the specification and reference model, the full RTL, the testbench
(eleven runs, 99% of lines and branches, 27 of 30 and 20 of 20 mutants),
sizing, constraints by mode, the layout to a routed GDS with hand-off views,
setup in every mode and corner, and the project's own sign-off scripts, all of
which pass. Open: the static IR drop (the hot-spot straps of the upper leg are
not built), the shift-mode hold path and the port buffer, each meant for an
ECO stage on the routed database that does not exist yet.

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
| `flow/` | the layout's Tcl flow library: floorplan, power grid, scan, placement, clock tree, routing, finish, views |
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
* `make signoff` rebuilds every stage to the GDS and the hand-off views, runs
  `signoff run` whole and the project's own checks (`make own-checks`; `make
  own-checks-bad` shows each of them rejecting its bad case).
* `make synth`, `floorplan`, `global`, `place`, `cts`, `route`, `final`,
  `views` build the stages; each reruns only when its inputs' content changes.
* `python3 model/gen_cases.py --edge-directions 5 --out tests/cases`
  regenerates the vectors.
