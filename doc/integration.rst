Integration notes
=================

Gyulor-PDM is handed to chip integration as one hard block, an L of 149.58 by
448.74 um with its northwest quarter (74.79 by 224.37 um) left free for the
sensor receiver. This page says what the chip must provide and what it may
assume. The port list, the register map and the behaviour at the pins are in
the Gyulor-PDM interface document. Every figure below names the run or the
report that it comes from, or is the specification's. The block comes in two
speed grades for the same slot. This page describes the 1.1 GHz grade of
release 1.2, and "Speed grade 1.25 GHz" at the end gives what differs for the
other.

The views come from the hand-off database, which is the block's final layout
with the hot-spot supply straps of the ECO stage (``make handoff``).
``make views`` writes them to ``build/eco/views``.

Placement and pins
------------------

The sensor receiver sits in the notch and drives the input stream across the
notch's inner edge. The output stream leaves on the east edge toward the frame
DMA, and the register port and the test pins are on the south edge. Pins on
vertical edges are on M4 and pins on horizontal edges on M5. The positions
below are those of the LEF abstract, in block coordinates.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - position (um)
   * - ``core_clk``, ``core_rst_n``
     - notch, inner vertical edge (x = 74.79)
     - M4
     - y = 225.37, 226.38
   * - ``s_axis_*``
     - notch, inner vertical edge
     - M4
     - y = 228.35 to 264.35
   * - ``m_axis_*``
     - east
     - M4
     - y = 299.15 to 433.79
   * - ``test_*``
     - south
     - M5
     - x = 6.16 to 42.49
   * - ``lite_clk``, ``lite_rst_n``
     - south
     - M5
     - x = 43.50, 44.51
   * - ``s_axil_*``
     - south
     - M5
     - x = 45.52 to 143.44

LEF has no L-shaped outline, so the abstract's size is the bounding box. Its
obstructions cover the L on every layer, M1 to M9, and leave the notch free,
so that the receiver can be placed there and its wires can reach the pins on
the notch's edge. A chip tool that takes the whole bounding box as occupied
must be given the notch back as free area. The block's signals use M1 to M7,
and M8 and M9 carry its supply mesh, so no chip signal can be routed over the
block.

Clocks
------

``core_clk`` runs at 1.1 GHz (909 ps). ``lite_clk`` must be ``core_clk``
divided by two outside the block, each of its rising edges on a rising edge of
``core_clk``. The two clocks come through separate branches of the chip's tree,
and the block's timing assumes that their rising edges differ by at most
20 ps at the block's pins, at every corner. This is a requirement on the
chip's clock tree. The block adds the 20 ps to the setup and hold uncertainty
of every path between the two clocks (47 and 28 ps). In scan shift the tester
drives one clock into both pins.

Inside the block the trees are balanced so that ``lite_clk`` reaches its
registers about when ``core_clk`` reaches its own. The measured insertion
delay and skew are in the table under "Figures of the hand-off database".

Resets
------

Both resets are asynchronous at the pins and synchronized inside on both
edges. A reset must stay low for at least four cycles of its own clock
(``core_rst_n``: 4 ``core_clk`` cycles, ``lite_rst_n``: 4 ``lite_clk``
cycles, which are 8 ``core_clk`` cycles), and both clocks must run while it is
low. The two resets may be asserted and released in any order. The interface
document says what a reset of one domain alone does.

Port timing
-----------

The block was closed against the external budgets below. A budget counts from
the mean arrival of the clock at the block's registers, not from the clock
pin. For example, an input stream signal must be stable at its pin no later
than 360 ps after a ``core_clk`` edge reaches the block's registers, and at SS
that is on average about 245 ps after the edge enters ``core_clk`` (see
"Figures of the hand-off database"). The chip must leave the rest of the
period to the block.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - external delay, each way
   * - ``s_axis_*``
     - ``core_clk``
     - 360 ps (the sensor receiver is adjacent)
   * - ``m_axis_*``
     - ``core_clk``
     - 455 ps (the frame DMA is across the die)
   * - ``s_axil_*``
     - ``lite_clk``
     - 820 ps
   * - ``test_*`` except chain 15
     - ``core_clk``
     - 363.6 ps (40% of the period)
   * - ``test_scan_in[15]``, ``test_scan_out[15]``
     - ``lite_clk``
     - 727.2 ps (40% of the period)
   * - every port in scan shift
     - the tester's 10 ns clock
     - 4,000 ps

Every minimum external delay is 0. The block was closed with a
``BUFx4_ASAP7_75t_R`` driving every input and 10 fF on every output. The
handed-off SDC files leave the driving cell out, as the Liberty models do, so
the chip times its own drivers.

Power
-----

The block is fed from bumps at a 50 um pitch from (25, 25) um in block
coordinates, VDD and VSS in a checkerboard with VDD at (25, 25). Each bump's
16 by 16 um pad lands on the block's M9 straps under it, and the chip's supply
must connect to the block there, on M9. Bumps that fall in the notch are left
out, and those on the notch's edge reach only the straps on the block's side.
The IR sign-off feeds each rail at points on the M9 straps under these pads
(``make power-sources`` lists them) and assumes an ideal supply at each point.

M8 (horizontal) and M9 (vertical) form a mesh of 1.6 um straps at an 8 um
pitch for each net. The hot-spot ECO added M6 and M7 straps over the upper
leg (from y = 202.8 um up) and left M8 and M9 as they were, so the LEF's M9
pins are the straps as drawn.

.. list-table::
   :header-rows: 1

   * - workload
     - power
     - source
   * - power virus (noise frame) over its stream, sign-off
     - 70.2 mW
     - run r16, sign-off power check, first to last output beat
   * - power virus over its stream, own estimate
     - 70.4 mW
     - run r16
   * - power virus over the whole run, fill of the first lines included
     - 66.9 mW
     - run r15, sign-off power check
   * - natural scene (typical operation), own estimate
     - 58.6 mW
     - run r07, whole run

Every figure is at the typical corner (TT, 0.7 V) and counts the twelve
macros at the specification's 1.5 mW each (18 mW). The static drop limit is 3%
of the supply on each rail at 1.25 times the power-virus power, within the
block. The sign-off checks it as 2.4% at the virus power itself, since the
static drop scales with the current. In a hierarchy the chip's own drop above
the bumps adds to the block's, so the two levels must share the 3% between
them. The chip's share is then 3% less 1.25 times the block's own drop at the
virus power. With the block's 2.28% on VSS and 2.24% on VDD (run r16), that
leaves the chip 0.15% on VSS and 0.20% on VDD at 1.25 times the virus power.

Line buffer macros
------------------

The twelve ``fakeram_256x128`` macros have a typical Liberty view only. Their
218 ps access is timed with a 10% derate each way (240 ps late), and every
path through them is an estimate. They have no characterized power, so power
and drop count the specification's 1.5 mW for each. They have no layout
either. The GDS holds each of them as an empty cell named ``fakeram_256x128``
at its place, which the block's DRC and LVS take as a black box of its LEF
pins, so the chip must merge the macro's own layout into those cells.

Test
----

``test_mode`` is static in test and bypasses the reset synchronizers. Scan
shift runs at 100 MHz with ``test_mode`` and ``test_scan_en`` at 1 and the
tester's clock on both ``core_clk`` and ``lite_clk``. There are 16 chains,
from ``test_scan_in[n]`` to ``test_scan_out[n]``, and chain 15 holds the
``lite_clk`` flip-flops. The kit's scan flip-flop has only an inverted output,
so a chain may invert. Memory BIST runs at speed in functional clocking:
raise ``test_mbist_en`` with the engine idle and wait for ``test_mbist_done``.

Views
-----

.. list-table::
   :header-rows: 1

   * - file
     - content
     - corners
     - checked here
   * - ``gyulor_pdm.gds``
     - the hand-off GDS, macros as empty cells
     - all
     - equal byte for byte to the hand-off database's
   * - ``gyulor_pdm.lef``
     - abstract: 307 signal pins, VDD and VSS on M9, obstructions over the L
     - all
     - read back by the router (309 pins), notch free on every layer
   * - ``gyulor_pdm_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model: checks and arcs of the ports, clock tree delays, pin loads
     - SS 0.63 V 100 C, TT 0.7 V 25 C, FF 0.77 V 0 C
     - read back by the timer (307 pins each)
   * - ``gyulor_pdm.v``
     - netlist without taps and fillers
     - all
     - equal byte for byte to the hand-off database's
   * - ``gyulor_pdm.spef``
     - parasitics of one extraction
     - all
     - equal byte for byte to the hand-off database's
   * - ``gyulor_pdm_func.sdc``, ``_shift.sdc``, ``_mbist.sdc``
     - constraints of each mode after the clock tree, without driving cells
     - SS, TT and FF
     - read back with the netlist and SPEF at every corner by ``make
       check-sdc-readback`` (figures below)

Each Liberty model is written in a session of its own corner, from the
functional SDC. With several corners loaded, the fast model would take the
slow corner's clock-to-output and hide hold misses in the chip. The kit has
one set of extraction rules, so one SPEF serves every corner. The SDC files set
propagated clocks and count the port delays from one register of the block
(``-reference_pin``), chosen nearest the mean clock arrival at SS and FF
together, so they hold no latency figure. Because that register is inside
the block, the port delays apply to flat timing with the netlist and SPEF.
The SDC files also carry the block's own 5% derates, its macro derate and its
clock uncertainties.

Not checked on the views: the Liberty models were not timed against the
block's own sign-off or against flat timing, and none of the views was read
into a chip-level placement.

What the sign-off covers, and what it does not
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off of the hand-off database passes, but several of its checks are
limited by the kit, and chip integration must run the missing parts itself.

Timing. Setup and hold are timed at SS, TT and FF with 5% OCV on the
extracted parasitics. The kit has one set of extraction rules, so the slow
and the fast corner share one SPEF, and there is no minimum-RC corner for
hold. The 0.95 early derate on net delays is what stands in for one. To see
whether that is enough, ``make hold-rc-spread`` reads the functional view SDC
back at FF with the view SPEF's resistance and capacitance scaled down
together (run r17). The worst hold slack is +9.9 ps as extracted, +9.8 ps at
85% and +9.2 ps at 70%. The worst hold paths run from one scan flip-flop's QN
to the next one's SI with under 0.1 ps of wire, so they rest on the skew
between the launching and capturing branches of the clock tree and on the
flip-flop's own delay, and a lower RC moves them little. The derate is thus
enough on these paths with margin, but the figures rest on a uniform scaling,
not on minimum-RC rules, which the kit does not have. A chip flow with such
rules should time hold into and inside the block with them.

DRC. The kit has no sign-off deck. The sign-off runs the flow's KLayout deck
on a sample of the die's 10 um windows (135 of 675 in the release run, and
two other draws of 135 with ``--seed 2`` and ``--seed 3`` in run r17, all
clean), and counts
without judging the markers of the rules that stock blocks of the kit break
as well (13 rules, 70,000 to 80,000 markers in a draw). The macros are
black boxes of their LEF pins. The chip must run its own full DRC on the
merged GDS with the macros' layouts.

LVS. The kit has no LVS deck either. The sign-off holds each cell's layout to
its library's and traces the GDS's metal and vias to every cell pin, supplies
included (opens, shorts, ports, wells). No device is extracted, and the
macros are black boxes. Device-level LVS is left to the chip.

Macros. The fakeram view is typical only, with a 10% derate on its access,
and it has no power figures and no layout, so every path through a macro,
the power and the drop are estimates (see "Line buffer macros").

Equivalence. The sign-off's register comparison of the final netlists left 8
of 41,518 points to random simulation. ``make check-equivalence`` proves the
hand-off netlist equal to the RTL at every output and macro pin, with scan
enable held at 0, and passes only on a full proof (run r17).

Figures of the hand-off database
--------------------------------

These figures were measured on the hand-off database of the release run r17
(commit d814d19) and are renewed with each hand-off. Clock figures come from
the project's clock check (``make check-clock-tree``, functional mode) on the
view SPEF: the late arrival of the rising edge at every register clock pin,
with the 5% derate, against the specification's limits of 350 ps
(``core_clk``), 420 ps (``lite_clk``) and 80 ps of skew.

.. list-table::
   :header-rows: 1

   * - corner
     - ``core_clk`` insertion
     - ``core_clk`` skew
     - ``lite_clk`` insertion
     - ``lite_clk`` skew
     - skew between the clocks
   * - SS
     - 257.3 to 281.4 ps
     - 24.1 ps
     - 262.6 to 266.6 ps
     - 4.0 ps
     - 14.6 ps
   * - TT
     - 186.9 to 211.0 ps
     - 24.1 ps
     - 197.4 to 200.8 ps
     - 3.4 ps
     - 10.8 ps
   * - FF
     - 147.7 to 172.6 ps
     - 25.0 ps
     - 160.2 to 164.1 ps
     - 3.8 ps
     - 10.1 ps

The mean arrival at the registers, from which the port budgets count, is
242.7 ps (``core_clk``) and 247.4 ps (``lite_clk``) at SS, and 141.1 and
151.8 ps at FF (the hand-off ECO's timing report of r15, midway between the
early and late arrival, on the router's own extraction).

Worst slack with the handed-off SDC, read back with the view netlist and SPEF
by ``make check-sdc-readback`` in run r17, in ps, with the sign-off's figure
where it differs. No constraint matched nothing and every port but the clocks
has a delay. The read-back adds the block's own input driver, which the views
leave to the chip and the sign-off assumes.

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - hold SS
     - setup TT
     - hold TT
     - setup FF
     - hold FF
   * - func
     - 31.265
     - 30.168
     - 185.489 (185.042)
     - 18.319
     - 245.992 (246.054)
     - 9.905
   * - shift
     - 1,546.303
     - 30.168
     - 1,694.493
     - 18.319
     - 1,776.402
     - 9.905
   * - mbist
     - 31.265
     - 30.168
     - 185.489 (185.042)
     - 18.319
     - 245.992 (246.054)
     - 9.905

At TT and FF the worst setup path starts at ``m_axis_tready``, and its port
delay counts from the reference register that the view SDC names, which was
chosen for SS and FF together. The sign-off's own reference differs by the
0.45 ps at TT and 0.06 ps at FF, within the 1 ps that the check allows.

The sign-off's own checks of the r17 hand-off database, its timing, power,
drop, DRC and LVS among them, are in the release record r17.

Speed grade 1.25 GHz
--------------------

The block also comes in a 1.25 GHz grade for the same slot, and the chip
carries one grade in each slot. The grade's first layout (run r20) has the
same L and every pin at the position given under "Placement and pins", and
its grid keeps the M8 and M9 mesh, so its M9 supply pins lie under the same
bumps. The macros, the obstructions, the resets, the test pins and the
interface are as for the 1.1 GHz grade. What differs for the chip is below.

.. list-table::
   :header-rows: 1

   * - item
     - 1.1 GHz grade (release 1.2)
     - 1.25 GHz grade
   * - ``core_clk``, ``lite_clk``
     - 909 ps, 1,818 ps
     - 800 ps, 1,600 ps
   * - stream and register port delays
     - 360, 455 and 820 ps
     - the same
   * - test pins, chain 15 (40% of the period)
     - 363.6 ps, 727.2 ps
     - 320 ps, 640 ps
   * - power virus over its stream
     - 70.2 mW (run r16)
     - 81.7 mW (run r20)
   * - worst static drop, VDD and VSS
     - 15.7 and 15.9 mV (run r16)
     - 14.2 and 12.5 mV (run r20)
   * - M6 and M7 straps
     - 21.6 um pitch, halved from y = 202.8 um up by the hot-spot ECO
     - 10.8 um pitch over the whole L
   * - hand-off database
     - final layout with the hot-spot ECO (``make handoff``)
     - final layout (``make GRADE=1250 handoff``)
   * - views
     - ``make views``, in ``build/eco/views``, one SDC a mode
     - ``make GRADE=1250 views``, in ``build/grade_1250/views``, one SDC a
       mode and corner
   * - threshold voltages
     - RVT, LVT
     - RVT, LVT, SLVT

Clocks and resets. The rest of "Clocks" holds for the grade, including the
limit of 20 ps between the rising edges of the two clock pins. The resets
keep their minimum of four cycles of their own clock, which is now 3.2 ns for
``core_rst_n`` and 6.4 ns for ``lite_rst_n``.

Port timing. The stream and register port delays are set by the neighbours'
own timing and wires, so they keep their values in ps, and the block keeps
109 ps less of each ``core_clk`` period than the 1.1 GHz grade does. Minimum
delays, drivers and loads are as under "Port timing".

Power and drop. The specification planned the grade's virus power at about
80 mW, 59.0 mW of cells (release 1.2's 51.96 mW scaled by 909 / 800) and
20.5 mW of macros (twelve at 1.71 mW, the 1.5 mW scaled with the access
rate). The sign-off measured 81.7 mW on the grade's first layout (run r20),
61.2 mW of it in the cells, SLVT leakage included. The macros' share rests on
their estimated power, so both figures are estimates. The block's own
drop must stay under 2.4% (16.8 mV) at the virus power, as for release 1.2,
and the chip's share of the 3% follows from it in the same way once it is
measured.

Grid. The grade's M6 and M7 straps are at 10.8 um over the whole L from the
floorplan on, and no strap ECO follows, so its hand-off database is its final
layout. The LEF's M9 pins are the straps as drawn.

SLVT. The grade uses SLVT cells beside RVT and LVT (9.3% of all instances in
run r19, against the specification's 25%), and its rows hold fillers of all
three threshold voltages. The Liberty models of the block cover them, but
flat timing with the grade's netlist needs the kit's SLVT libraries as well.

Views. ``make GRADE=1250 views`` writes the grade's views to
``build/grade_1250/views``. The netlist, SPEF, LEF and Liberty files have the
same names as in "Views", so only the folder tells the grades apart. The SDC
comes once for each mode and corner (``gyulor_pdm_func_SS.sdc`` to
``gyulor_pdm_mbist_FF.sdc``), each written with that corner alone loaded, and
its port delays count from the register nearest that corner's own mean clock
arrival, as the sign-off's do. The chip takes the SDC of the corner that it
times. With one SDC a mode for every corner, as in the 1.1 GHz grade, the
``m_axis_tready`` paths read 1.7 ps more setup slack at SS than the sign-off
(run r22). With the SDC of each corner, the read-back on the view netlist and
SPEF gives the sign-off's worst setup and hold slack exactly in every corner
and mode (run r23). Each Liberty model is written from its own corner's
functional SDC. The grade's ``core_clk``
reaches its registers in 246.3 to 270.5 ps at SS and ``lite_clk`` in 256.4 to
259.7 ps (r22, own clock check).

Release 2.1: frame counters
---------------------------

Release 2.1 adds ``FRAME_COUNT`` and ``CONTROL[1]`` to both grades as a
functional ECO on their release 2.0 hand-off databases (the interface
document, section "Frame counters", and the specification, section "Frame
counters (release 2.1)"). For the chip:

* Register map. ``FRAME_COUNT`` at 0x28 is new and read-only, and 0x28 now
  answers ``OKAY`` on read and write where it answered ``SLVERR``. ``CONTROL``
  gains bit 1 (clear the frame counts, reads 0). The ``ID`` revision byte reads
  0x02, so software can tell the releases apart (0x47504402 against
  0x47504401). No other address or field changes.
* Outline, pins, supply and LEF abstract. The ECO keeps the outline, every
  pin, the grid and the placement of every start cell. The LEF abstract of
  each grade equals release 2.0's, statement for statement
  (``make frames-checks``, ``scripts/compare_lef.py``), so the chip's
  floorplan and routing need no change.
* Views. ``make frames-views`` writes each grade's views to
  ``build/frames/views`` and ``build/grade_1250/frames/views`` under the same
  names as release 2.0's, the 1.25 GHz grade's SDC once for each mode and
  corner.

Timing model. The new logic reads the stream ports' handshakes and the
register port's decode and reset, and the ECO reroutes the clock nets that
feed its new leaf buffers, so the Liberty arcs of those ports move. The
table gives the largest change of each port group against release 2.0's
model at SS, from ``scripts/compare_liberty.py`` on the views of run r29
(every arc kind of the group, the largest difference over its table). Arcs
not named moved by less than 0.5 ps. Where a table changed its index points,
it is counted as a new table and left out of the largest change.

.. list-table::
   :header-rows: 1

   * - arc
     - 1.1 GHz grade
     - 1.25 GHz grade
     - cause
   * - ``s_axil_araddr``, ``s_axil_arvalid`` setup
     - up to +194.6 ps
     - up to +110.9 ps
     - the address now also selects ``FRAME_COUNT`` ahead of the read data
       register
   * - ``s_axil_araddr``, ``s_axil_arvalid`` hold
     - up to 96.6 ps
     - up to 84.5 ps
     - the same paths, whose shortest branch changed
   * - ``s_axil_rdata``, ``s_axil_rresp`` clock to output
     - 7 new tables, up to 11.9 ps elsewhere
     - 4 new tables, up to 36.5 ps elsewhere
     - the read data and response registers' clock leaves were rerouted
   * - other ``s_axil_*`` and ``lite_rst_n`` arcs
     - up to 10.8 ps (``s_axil_awready``), half of them 5 ps or less
     - up to 11.0 ps (``s_axil_wdata[9]`` setup), half 3 ps or less, and new
       tables for ``s_axil_bresp[0]`` and ``s_axil_rvalid``
     - the ``lite_clk`` branch that feeds the new clear register's leaf was
       rerouted
   * - ``s_axis_tuser`` setup
     - +195.0 ps
     - +80.9 ps
     - a new path to the input event register
   * - other stream arcs (``s_axis_tvalid``, ``s_axis_tready``,
       ``s_axis_tlast``, ``m_axis_*``)
     - up to 23.5 ps (``m_axis_tdata[112]``), the others under 10 ps, and a
       new table for ``m_axis_tuser``
     - under 9 ps, and new tables for ``s_axis_tready``,
       ``m_axis_tdata[86]`` and ``m_axis_tdata[108]``
     - the taps of the event logic on these nets, and new wires beside the
       output head
   * - ``test_scan_in``, ``test_scan_out``
     - 12 new tables, up to 46.5 ps elsewhere (``test_scan_out[2]``)
     - 10 new tables, up to 262.5 ps elsewhere (``test_scan_out[15]``, the
       ``lite_clk`` chain)
     - the new flops at the ends of the chains, placed away from the scan
       outputs
   * - ``core_clk`` insertion (clock tree path), ``test_mbist_*`` outputs
     - up to 11.4 ps
     - up to 11.7 ps
     - the new clock leaf buffers
   * - ``lite_clk`` minimum period
     - 830 to 1,136 ps, against its 1,818 ps period
     - 796 to 903 ps, against its 1,600 ps period
     - the new paths between the counters and the register file

The scan arcs count only in shift, at 10 ns. The table of the first release
run (r27) left out the address hold arcs, and gave smaller figures for the
read data and scan outputs than the same comparison gives on r27's views
(16 ps in that table for the 1.25 GHz grade's scan arcs, against 266.8 ps at
``test_scan_out[15]``).

The sign-off still meets every port budget of the specification with these
arcs (run r29), so a chip that times the block with its SDC budgets sees no
new failure. A chip that times with the Liberty model must take the release
2.1 model, above all for ``s_axis_tuser`` and the register port's address.

Release 2.2: spare cells
------------------------

Release 2.2 adds spare cells to both grades' release 2.1 databases for a
later metal-only change (the specification, section "Spare cells (release
2.2)"). The 1.1 GHz grade gets 82 groups and the 1.25 GHz grade 81, each of
16 spare gates and flops and three tie cells, named
``spare_g<group>_<mnemonic><n>`` (``spare_g12_nand1``), with their tie nets
``spare_g<group>_low0`` and ``spare_g<group>_low1``. Where a group's flops
stand away from their clock leaf, they take their clock through a clock buffer
``spare_g<group>_clock0`` and its net ``spare_g<group>_clock`` (71 groups in
the 1.1 GHz grade, 71 in the 1.25 GHz grade). The function, the register map,
the pins, the outline, the supply and the scan chains are release 2.1's. The
``ID`` register still reads revision 0x02, so software cannot tell release 2.2
from release 2.1.

Keeping the spares. The spares switch nothing, their outputs are open and
their inputs tied low, so a chip step that removes unused logic or dangling
cells would take them out. The chip's own steps must keep every ``spare_*``
cell and its tie nets as they are: its placement, its repair and buffering,
its netlist clean-up and its fill. A spare that moves or loses its tie is no
longer where the block's reach was measured, or no longer held at a constant.
The spare clock buffers ``spare_g*_clock0`` and their nets ``spare_g*_clock``
are part of the block's clock tree, each fed from a start leaf. A chip step
that builds, buffers or balances clocks must keep them as they are, with the
spare flops on them.

Views. ``make spares-views`` writes each grade's spare views to
``build/spares/views`` and ``build/grade_1250/spares/views``, under the same
names as release 2.1's, with the DEF beside them. The netlist, DEF, GDS and
SPEF carry the spares. The LEF abstract must equal release 2.1's and every
Liberty arc must lie within 1 ps of release 2.1's, and the own checks of the
spare databases compare both. The Liberty model of each corner leaves the
spare flops' clocks out, because its clock stops at their clock pins (the
constraints of the model are ``model_SS.sdc``, ``model_TT.sdc`` and
``model_FF.sdc`` beside the views), so a chip that times the block with the
model sees no spare flop.

The spare list among the spare views,
``build/spares/views/gyulor_pdm_spares.tsv`` and
``build/grade_1250/spares/views/gyulor_pdm_spares.tsv``, gives every spare
cell with its group, place, name and type. For each spare flop it gives the
clock leaf net that it hangs on, the clock gate that the leaf follows, its
clock and whether it joins the leaf directly or through its group's clock
buffer, and for each clock buffer its leaf. A fix that uses a spare starts
from that list.

Test. The unused spare flops are in no scan chain, so the chains, their
lengths and the tester's patterns are release 2.1's. A fault model of the
chip sees the unused spares as untestable logic. A fix that uses a spare flop
adds it to the end of a chain, and the patterns of that chain change with
it.

Release 2.3
-----------

Release 2.3 mends the flush abort under output back-pressure, the live read
of ``FLUSH_TIMEOUT`` and the parity injection arm across resets, and times
``test_mbist_en`` at speed, in both grades, as a functional ECO on their
release 2.1 databases (the specification, section "Fixes (release 2.3)"). It
replaces release 2.1 as the hand-off. The ECO puts new cells on free sites, so
the base layers differ from release 2.1's, and none of the spare cells of
release 2.2 are in it. The ``ID`` register still reads revision 0x02, so
software cannot tell release 2.3 from release 2.1. For the chip:

Pins and abstract. The outline, the pins and the LEF abstract are release
2.1's, which ``make check-fixes-lef`` holds byte for byte in each grade (run
r32).

Timing model. The functional mode now times ``test_mbist_en`` at ``core_clk``
with the test pins' budget of 40% of the period, so each Liberty model gains a
setup and a hold check of the pin against ``core_clk``. The pin reaches the 36
registers of the BIST controller, with +144.7 ps of setup slack at SS and
+70.0 ps of hold slack at FF in the 1.1 GHz grade and +123.6 and +59.4 ps in
the 1.25 GHz grade (``make check-bist-request``, run r32). The chip must time
the pin as an ordinary ``core_clk`` input. The new read path of ``CONTROL[8]``
and the taps that the ECO puts on start nets move some arcs against release
2.1's model at SS (``scripts/compare_liberty.py`` on the views of run r32,
largest change in ps, 1.1 GHz and 1.25 GHz grade):

.. list-table::
   :header-rows: 1

   * - ports
     - arcs
     - 1.1 GHz
     - 1.25 GHz
   * - ``s_axil_araddr``, ``s_axil_arvalid``
     - setup and hold
     - 21.5
     - 14.6
   * - ``s_axil_rdata``
     - clock to output
     - 9.4, and one table of ``s_axil_rdata[8]`` changes its shape
     - 6.8, and one table of ``s_axil_rdata[13]`` changes its shape
   * - ``s_axil_wdata``, ``s_axil_wstrb``, ``s_axil_wvalid``, ``s_axil_wready``
     - setup, hold, clock to output
     - under 1
     - 1.4
   * - ``s_axis_tuser``
     - setup
     - under 1
     - 6.4
   * - ``test_scan_in``, ``test_scan_out``
     - setup, hold, clock to output
     - 8.2
     - 5.9
   * - ``test_mbist_done``
     - clock to output
     - under 1
     - 1.7

The sign-off meets every port budget of the specification with these arcs
(run r32).

Test. The ECO removes one flop from scan chain 1, which now holds 875 flops in
each grade. Each scan flop passes its inverted output on, so the chain's
output no longer inverts as it did, and that chain's patterns change. Every
other chain keeps its flops and order. The flop that the new
``inject_done_q`` takes over keeps its place in chain 1.

Views. ``make fixes-views`` writes each grade's views to
``build/fixes/views`` and ``build/grade_1250/fixes/views``, under the same
names as release 2.1's.
