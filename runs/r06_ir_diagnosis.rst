r06: static drop diagnosis of the r05 layout
=============================================

The r05 sign-off failed static drop on both rails: 25.3 mV (3.62%) on VDD at
``clkbuf_leaf_5_u_guide__01337_`` (100.494, 294.57) and 24.6 mV (3.51%) on
VSS at ``clkbuf_leaf_2_u_gradient__01595_`` (90.666, 294.84), against the
specification's 2.4% at the workload's power. Before anything in the grid is
changed, we took the sign-off's own output files apart to see which levels of
the grid the drop sits in, who draws the current and where it comes from.
Figures marked r05 come from the sign-off's files; figures marked as
estimates come from our own grid analyses.

What was run
------------

``scripts/ir_diagnosis.py`` reads the r05 grid analysis's current and
voltage files, the routed DEF, the kit's technology LEF and the macro LEF,
the power table and the bump sources of ``signoff/gyulor_pdm.toml`` (or a
file it includes). With
``R05`` the folder that keeps the r05 sign-off outputs (``ir/``, ``power/``,
``final.def``)::

   python3 scripts/ir_diagnosis.py --ir R05/ir --def R05/final.def \
     --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
     --power R05/power/instances.tsv --config signoff/gyulor_pdm.toml --png runs/r06_current_map.png

It takes 2 to 3 minutes and 1.4 GB for both rails on one core. It exits
with 2 on an input it cannot read (a current file cut off in mid-line gave
``ir_diagnosis: .../VDD.current.csv: 4149451 fields in 592779 rows, expected 7
a row``) and with 1 when the rebuilt voltages fail a check (a current file
with every 5000th resistor removed gave ``75 nodes are not reached from the
sources``).

The current file holds every resistor of the analysis's grid model, but only
the magnitude of its current: none of the 986,908 VDD values is negative.
The script gives every resistor its resistance from the layout and finds the
node voltages as shortest paths from the source boxes, with I*R as the length
of each resistor. That works because, in a grid fed at one voltage, the node
with the least drop not yet known is always fed from a known node. Three rules
of the analysis had to be followed to the letter for the rebuilt voltages to
meet the voltage file:

* A wire step gets the sheet resistance times its length in its main
  direction, divided by the strap's extent across that direction. A step
  across a 1.6 um M8 strap thus sees the strap's 138 um length as its width.
* V5 cuts are 24 x 288 nm bars, which the kit's cut classes count as 8 cuts.
* Rail via arrays (V1) and the V7 and V8 arrays are split among several
  resistors. Each cut goes to a node within ten minimum widths of its layer,
  preferring existing nodes on the strap's centre line, and the remaining
  cuts are swept in x, then y, into new groups.

We checked the rebuilt resistances once against the SPICE netlist that our
own rerun of the r05 analysis wrote: all 986,908 VDD and 997,964 VSS values
are equal. The checks that the script runs on the r05 files:

.. code-block:: text

   I*R against the reconstructed voltages: largest mismatch 0.0041 mV, 0 resistors above 0.01 mV
   current law at 87225 nodes without load or source that pass over 1 uA: largest residue 0.041% of the node's current
   current out of the sources 148.64 mA, drawn at the M1 and M4 load nodes 148.63 mA
   pins: 712449, reconstructed drop minus the voltage file's: largest 0.0035 mV, 99.9th percentile 0.0031 mV,
     at the worst pin -0.0018 mV (clkbuf_leaf_5_u_guide__01337_, 25.32 mV filed)

VSS gives 0.0035 mV, 0.042%, 148.64 mA and a largest pin error of 0.0043 mV.
So the diagnosis below rests on voltages that match the sign-off's within
5 uV at every pin.

Where the drop sits
-------------------

From each worst pin we walked to a source along the steepest voltage rise and
added up the drop by level. The same walk from the 100 worst pin nodes gives
the average. M9 under the pad is the drop inside the bump's 16 um pad, which
a pad that fed all M9 under it would not have (r05, mV):

.. list-table::
   :header-rows: 1

   * - level
     - VDD worst pin
     - VDD 100 worst
     - VSS worst pin
     - VSS 100 worst
   * - M9 under the pad
     - 0.92
     - 0.28
     - 0.00
     - 0.00
   * - M9
     - 3.36
     - 3.92
     - 7.01
     - 4.57
   * - V8
     - 0.25
     - 0.44
     - 0.64
     - 0.59
   * - M8
     - 1.39
     - 4.61
     - 1.28
     - 4.17
   * - V7
     - 0.21
     - 0.28
     - 0.33
     - 0.24
   * - M7
     - 3.53
     - 2.00
     - 1.21
     - 1.23
   * - V6
     - 0.59
     - 0.61
     - 0.66
     - 0.64
   * - M6
     - 6.69
     - 5.81
     - 4.15
     - 5.54
   * - V5
     - 0.24
     - 0.30
     - 0.52
     - 0.35
   * - M5
     - 5.62
     - 5.29
     - 7.22
     - 5.61
   * - V4 to V2 stack
     - 0.48
     - 0.51
     - 0.70
     - 0.57
   * - M2, V1, M1 rails
     - 2.04
     - 0.73
     - 0.87
     - 0.57
   * - total
     - 25.32
     - 24.77
     - 24.58
     - 24.08

The VDD worst path, from the report:

.. code-block:: text

   M1  (100.494, 294.570) to (105.129, 294.570): 1.97 mV, 0.009 mA
   M5  (105.252, 294.570) to (105.252, 305.910): 5.62 mV, 0.198 mA
   V5  (105.252, 305.910) to (105.252, 305.944): 0.24 mV, 0.323 mA, array of 2 cuts (0.738 ohm lumped)
   M6  (105.252, 305.944) to (113.800, 305.944): 6.69 mV, 0.980 mA
   V6  (113.800, 305.944) to (113.800, 305.944): 0.59 mV, 2.003 mA, array of 28 cuts (0.293 ohm lumped)
   M7  (113.800, 305.944) to (113.800, 310.380): 3.53 mV, 1.080 mA
   M8  (114.034, 310.380) to (118.419, 311.787): 1.39 mV, 1.263 mA
   M9  (119.160, 312.151) to (119.673, 318.419): 4.28 mV, 2.575 mA   (source point at 119.16, 319.16)

Each M5 strap (0.12 um) is fed only where an M6 strap of its net crosses it,
every 21.6 um, and each M6 strap (0.288 um) only where an M7 strap crosses it,
again every 21.6 um. A cell therefore reaches M7 through up to 10.8 um of M5
and 10.8 um of M6. The VSS worst path is the same in its lower half, and above
M7 it runs west along M8 to the one VSS M9 strap at x = 83.16 and up 15 um of
it to the half pad at (75, 325), which carries 2.7 mA there.

Where the current comes from
----------------------------

The picture ``runs/r06_current_map.png`` shows the standard cells' current
per 10 x 10 um tile (blue none, red 0.677 mA), the VDD pads in white and the
VSS pads in cyan, filled in proportion to the current each delivers, and the
two worst pins as crosses. The upper leg draws 53.4 of the cells' 69.3 mA
(r05). Its hottest tiles, mostly between x = 90 and 130 um and y = 240 and
300 um, draw 0.5 to 0.68 mA each against a block mean of 0.17 mA, and the grid
analysis's load in each tile equals the power table's to within about 1%.

.. image:: r06_current_map.png
   :width: 150px

Current delivered by each bump through its source boxes (r05):

==========  ===  ==================  ======  =====
bump (um)   net  pad                 points  mA
==========  ===  ==================  ======  =====
(25, 25)    VDD  whole               4       10.74
(75, 25)    VSS  whole               6       13.46
(125, 25)   VDD  whole               4       10.66
(25, 75)    VSS  whole               4       14.02
(75, 75)    VDD  whole               4       15.51
(125, 75)   VSS  whole               4       13.59
(25, 125)   VDD  whole               4       16.93
(75, 125)   VSS  whole               6       19.31
(125, 125)  VDD  whole               4       14.60
(25, 175)   VSS  whole               4       12.80
(75, 175)   VDD  whole               4       19.98
(125, 175)  VSS  whole               4       13.83
(75, 225)   VSS  cut by the outline  4       12.54
(125, 225)  VDD  whole               4       15.34
(75, 275)   VDD  cut by the outline  2       8.06
(125, 275)  VSS  whole               4       16.63
(75, 325)   VSS  cut by the outline  2       8.62
(125, 325)  VDD  whole               4       16.53
(75, 375)   VDD  cut by the outline  2       7.34
(125, 375)  VSS  whole               4       15.82
(75, 425)   VSS  cut by the outline  2       8.02
(125, 425)  VDD  whole               4       12.95
==========  ===  ==================  ======  =====

The upper leg (y over 224.37 um) feeds itself. Of its 53.4 mA, VDD takes
35.2 mA from the source points on the whole pads at x = 125, 15.4 mA from the
half pads at x = 75 and only 2.8 mA through the waist from below (M5 1.8,
M9 0.9). VSS takes 32.5, 19.2 and 1.7 mA.

Which cells draw it
-------------------

Current by cell kind and unit, from the power table at the workload (r05):

.. list-table::
   :header-rows: 1

   * - area
     - current
     - by kind
     - by unit
   * - 30 x 30 um around the VDD worst pin
     - 4.09 mA
     - sequential 51%, combinational 37%, clock buffers 12%
     - u_guide 63%, u_gradient 24%, repair buffers 7%, u_window 4%
   * - 30 x 30 um around the VSS worst pin
     - 3.91 mA
     - sequential 52%, combinational 37%, clock buffers 11%
     - u_gradient 49%, u_guide 37%, repair buffers 8%, u_window 4%
   * - upper leg
     - 53.5 mA
     - sequential 57%, combinational 29%, clock buffers and gates 14%
     - u_polarization 38%, u_guide 18%, u_gradient 18%, u_window 13%,
       repair buffers 5%, u_interpolator 4%, u_axis_out 2%, u_stokes 1%

The scan flip-flops of the guide and gradient pipelines and their leaf clock
buffers make the hot spot, as the r05 record expected.

The base grid
-------------

The script checks every crossing of the net's straps on M2 and M5, M5 and M6,
M6 and M7, M7 and M8, and M8 and M9, in both parts of the L. All 11,678 VDD
and 11,772 VSS crossings have their via arrays (V2 to V4 stacked under M5),
and every layer keeps its pitch in the upper leg: M5 5.4 um, M6 and M7
21.6 um, M8 and M9 8 um for each net. No via level is a bottleneck either.
The fewest cuts on the worst paths are the V5 bars (16 cut equivalents,
0.74 ohm) and the V2 to V4 stack (3, 2 and 2 cuts, 20 ohm for 24 to 34 uA),
and all vias together take 7% to 12% of the drop.

The notch is where the base grid falls short:

* No M7 strap of either net lies within 17 um of the notch's edge. The
  21.6 um M7 grid keeps its phase from the die's west edge, so the upper
  leg's first lines are at x = 92.2 (VDD) and 91.56 (VSS), and its 75 um
  width holds three lines per net.
* The VSS M8 and M9 grid starts 7.6 and 8.4 um in from the notch's edge,
  because the line at x = 75.16 would reach past it and is left out in the
  upper leg. The VDD grid starts at 3.6 and 4.4 um.
* Each half pad at x = 75 feeds one M9 strap of its net. For VDD that strap
  (x = 78.36 to 79.96) lies wholly under the inside half of the pad, and both
  its M8 crossings are source points. For VSS (x = 82.36 to 83.96) only the
  west 0.64 um lies under the pad, which ends at x = 83.
* Every bump is fed at two to six points, 1.6 um boxes at the M8 crossings
  under its pad, rather than along all M9 under the pad.

Power
-----

The grid analysis drew 148.6 mA (104.0 mW) with 4.63 mW in each macro, but
the power table gives 86.0 mW with 3.13 mW per macro. The analysis added the
specification's 1.5 mW to the table's figure for each macro, so the macros
were counted twice. The macros sit below the notch, so at 1.5 mW each the
upper leg's worst drops fall only to 25.1 and 24.5 mV (estimate). The lower
part, where r05 reaches 19.6 mV (VDD, at 81.9, 212.0) and 20.7 mV (VSS, in
the macro channel at 74.6, 164.2), falls to 17.6 and 16.0 mV, and VDD stays
0.8 mV over the bar just below the waist at (92.4, 210.3).

Estimates
---------

Our own grid analyses used OpenROAD's ``analyze_power_grid`` on the r05 DEF
with the sign-off's layer resistances, source boxes and per-instance power.
With the sign-off's inputs it reproduced the r05 voltage and current files
byte for byte. The changed layouts are the r05 DEF with straps and via arrays
added where named, with no regard for signal routes, DRC or timing, so they
estimate what a grid change is worth and no more. Worst drop in the upper leg
and in the lower part, in mV, at the sign-off's power (macros at 4.63 mW)
unless marked 1.5 mW; the bar is 16.8 mV (2.4% of 0.7 V):

.. list-table::
   :header-rows: 1

   * - case
     - VDD upper
     - VDD lower
     - VSS upper
     - VSS lower
   * - r05 (sign-off)
     - 25.3
     - 19.6
     - 24.6
     - 20.7
   * - macros at 1.5 mW
     - 25.1
     - 17.6
     - 24.5
     - 16.0
   * - each bump fed along all M9 under its pad
     - 22.9
     - 17.3
     - 21.7
     - 18.7
   * - VSS M9 strap at x = 76.16 under the notch pads, M8 extended to it
     -
     -
     - 23.9
     - 20.7
   * - M8 and M9 2.8 um wide (1.2 um apart)
     - 21.9
     - 16.7
     - 20.9
     - 18.1
   * - pads fed along all M9, M8 and M9 2.8 um wide, 1.5 mW
     - 20.3
     - 14.1
     - 19.1
     - 13.1
   * - upper leg: M7 at half pitch, first VDD line at x = 81.4
     - 21.2
     - 19.1
     - 21.4
     - 20.7
   * - upper leg: M6 at half pitch (10.8 um a net)
     - 17.4
     - 19.1
     - 16.5
     - 20.7
   * - upper leg: M6 and M7 at half pitch
     - 14.8
     - 19.1
     - 14.9
     - 20.7
   * - same, 1.5 mW
     - 14.5
     - 15.7
     - 14.9
     - 15.0
   * - M6 and M7 at half pitch, pads fed along all M9
     - 12.7
     - 17.3
     - 13.6
     - 18.7
   * - same, and M8 and M9 2.8 um wide
     - 10.2
     - 15.5
     - 11.1
     - 16.7
   * - same, 1.5 mW
     - 10.1
     - 12.7
     - 11.1
     - 13.1

Conclusion
----------

The upper leg's drop in r05 has three main causes, in this order:

1. M5 and M6 between the cells and M7 take 45% to 49% of the worst drops
   (VDD 12.3 of 25.3 mV, VSS 11.4 of 24.6 mV). M6 and M7 are 21.6 um apart
   per net, so the 0.12 um M5 straps and 0.288 um M6 straps each carry the
   current up to 10.8 um.
2. M8 and M9 spread the current from few bumps: 22% to 36% (VDD 5.7 and
   8.8 mV for the worst pin and the 100 worst, VSS 8.3 and 8.7 mV). The upper
   leg has one whole bump column per net, the half pads at the notch reach one
   strap each (for VSS only its edge), and the analysis uses 0.401 ohm per
   square on both layers. The point sources inside the pads cost up to 0.9 mV
   of it.
3. M7, with three lines per net in the upper leg and none in the 17 um along
   the notch: 5% to 14%.

Vias take 7% to 12% and the rails 2% to 8%. The base grid has no missing via
level, no strap off its pitch and no via array short of cuts. Its faults are
at the notch: the empty M7 band and, for VSS, the M8 and M9 grid that starts
8 um in and a half pad that meets only the edge of its strap. Mending the
VSS notch alone is worth 0.7 mV. The lower part passes once the macros are
counted at 1.5 mW, except for VDD just below the waist, which the upper
leg's straps relieve as well.

What the data supports, in this order:

* The notch: add M7 lines of both nets at about x = 81 um and let a VSS M9
  line and the VSS M8 straps reach under the half pads at x = 75.
* Let each pad feed all M9 under it, in the grid and in the sources table
  (2.4 and 2.9 mV), and widen M8 and M9 to 2.8 um (3.4 and 3.7 mV). These
  cost no signal track, but together they leave the upper leg at 20.3 and
  19.1 mV even with the macros at 1.5 mW, because they cannot reach the M5
  and M6 part.
* M6 and M7 at half pitch over the upper leg, the one change that meets the
  bar: 14.5 and 14.9 mV in the upper leg and 15.7 and 15.0 mV in the lower
  part with the macros at 1.5 mW. M6 alone gives most of it (17.4 and
  16.5 mV at the sign-off's power). The added straps take about 4% of the M6
  and 6% of the M7 tracks in the upper leg, where they compete with the
  window's fanout, so they must go in with the timing of every mode checked.
  With the pad feed and the wider M8 and M9 as well, the block keeps
  about 4 mV of margin (12.7 and 13.1 mV).

Not run or not checked: no change was made to the flow, the grid scripts or
the sign-off configuration; the changed layouts were not routed, timed or
checked for DRC; the drop at 1.25 times the power-virus power was not run
(static drop scales with the current, hence the 2.4% bar at the workload);
the macros' power rests on their estimated figure, so every drop here is an
estimate in that respect.
