r31: spare cells, development sign-off of both grades
=====================================================

The spare stage at commit f152988 (``make spares THREADS=8``, the 1.25 GHz
grade with ``THREADS=6``) on both grades' release 2.1 ECO databases of r29,
then ``make spares-views``, ``signoff run --record`` on each spare
configuration, and ``make spares-checks``, in the development build folder.
This is no release run: the build folder was not empty, and releases 1.2, 2.0
and 2.1 were not rebuilt.

Stage
-----

.. code-block:: text

   spares.txt, 1.1 GHz                          spares.txt, 1.25 GHz
   groups 82 upper_leg 33 line_buffer 12 south  groups 81 upper_leg 33 line_buffer 11 south
     8 east 5 channel 24                          8 east 5 channel 24
   spare_cell_distance_um_max 5.42              group 73 moved by 0 -8 um for room
                                                spare_cell_distance_um_max 12.37
   leaf_distance_um_max 88.8 joins buffered 71  leaf_distance_um_max 105.7 joins buffered 71
     direct 11 model_leaf 11                      direct 10 model_leaf 14
   clock_nets_on_M4_to_M7 33                    clock_nets_on_M4_to_M7 43
   tie_wire_segments_by_layer_final M2 2800     tie_wire_segments_by_layer_final M2 2835
     M3 1571                                      M3 1550
   setup_wns_ps_after 26.0 (26.0 before)        setup_wns_ps_after 18.8 (18.8 before)
   hold_wns_ps_after 10.5 (10.5 before)         hold_wns_ps_after 10.0 (10.0 before)
   cells_added 1629 cells_moved 0               cells_added 1610 cells_moved 0
   spare_area_um2 187.3 share_percent 1.91      spare_area_um2 185.1 share_percent 1.88

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS gyulor_pdm-spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL gyulor_pdm_1250-spares (not signed off): 28 passed; failed: clocks; not applicable: ...
   FAIL  clocks       18 of 21 items passed
           fail slew/func/TT: 88.794 ps (at most 60), spare_g74_flop1/CLK; 8 of 13440 pins over

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - 1.1 GHz spares (goal)
     - 1.1 GHz release 2.1 (r29)
     - 1.25 GHz spares (goal)
     - 1.25 GHz release 2.1 (r29)
   * - setup, func and mbist, SS
     - +31.257 ps (+29.266)
     - +31.266 ps
     - +17.013 ps (+15.019)
     - +17.019 ps
   * - setup, shift, SS
     - +1,545.300 ps (+1,543.355)
     - +1,545.355 ps
     - +1,540.534 ps (+1,538.452)
     - +1,540.452 ps
   * - hold, every mode, FF
     - +9.866 ps (+9)
     - +9.905 ps
     - +9.890 ps (+9)
     - +9.890 ps
   * - clock skew, every clock pin with the spare flops (limit 80 ps)
     - 75.9 ps
     - 35.7 ps
     - 81.4 ps
     - 31.0 ps
   * - clock slew at TT (limit 60 ps)
     - passes
     - passes
     - 88.8 ps at 8 spare flop pins
     - passes
   * - power over the sustained stream
     - 71.08 mW
     - 70.41 mW
     - 81.79 mW
     - 80.97 mW
   * - worst static drop (2.4%)
     - 2.287% (16.0 mV)
     - 2.28% (15.9 mV)
     - 1.978% (13.8 mV)
     - 1.96% (13.7 mV)
   * - cells added, as the sign-off counts them; nets rerouted
     - 1,547; 317
     - 492; 762 (over release 2.0)
     - 1,529; 314
     - 534; 1,221 (over release 2.0)

Both runs wrote their rows of ``runs/signoff.csv`` (``--record``). The setup
and hold goals hold in both grades, and the equivalence check passed with the
spare flops in the netlist. The 1.25 GHz grade misses the clock slew limit at
eight spare flop clock pins, the worst at ``spare_g74_flop1``, whose group
stands 94.6 um from its leaf (the farthest 105.7 um). The buffers'
wires over 40 um were routed again on M4 to M7 (43 of them), and before that
the same pin's slew was 103.5 ps. The skew figure counts the spare flops behind their
buffers, which arrive after every register.

Own checks
----------

``make spares-checks`` on each spare database, after its sign-off:

.. list-table::
   :header-rows: 1

   * - check
     - 1.1 GHz spares
     - 1.25 GHz spares
   * - reset outputs, memory BIST clean and with faults, utilization, SLVT
       share, SDC read-back (every mode and corner within 0.2 ps), latency,
       flat timing
     - pass
     - pass, and the grade's parasitics check
   * - scan shift of all 16 chains, ``spare_*`` left out of the chain check
     - pass, 1,149 cycles
     - pass, 1,149 cycles
   * - the patched testbench on the spare netlist, 12 runs
     - pass
     - pass
   * - two-step proof, spare flops in the netlist
     - pass (exit 0)
     - pass (exit 0)
   * - LEF abstract against release 2.1's
     - equal
     - equal
   * - clock tree at SS, TT and FF
     - fails at SS: ``core_clk`` skew 81.4 ps against 80
     - fails at SS: ``core_clk`` skew 88.1 ps, insertion up to 335.5 ps
       against 350
   * - Liberty arcs within 1 ps of release 2.1's
     - fails: 383, 354 and 332 arc tables at SS, TT and FF, up to 6.0 ps
     - fails: 320, 194 and 129, up to 2.2 ps
   * - spare checks: reach, mix, ties, leaves, wiring
     - pass; worst reach 24.89 um
     - reach fails: 127 logic cells over 25 um, the worst 27.32 um
       (``rebuffer3146`` to ``spare_g69_flop0``); the rest pass

``make spares-checks-bad`` rejected every bad case on both spare databases:
the grade's own bad cases, the scan shift of a cut chain and with a start
flop in no chain, the patched testbench and the proof with one gate changed,
the abstract with one pin moved, the Liberty with one arc 2 ps later, and the
spare checks' twelve bad cases (a group removed, a cell missing, an excluded
cell, a tie of 17 inputs, a connected output, a flop on another leaf, a leaf
of two groups, a start register or another group's flop behind a spare clock
buffer, a clock buffer of another cell, a start wire moved). On the 1.25 GHz
database the reach bad case proves less, since the database itself already
fails reach: the rejection looks only for the check's FAIL line.

Open
----

Release 2.2 is not signed off: the 1.25 GHz configuration misses the clock
slew limit, the clock-tree check misses its skew limit in both grades, the
Liberty arcs move by more than 1 ps where groups load leaves of the timing
model, and the 1.25 GHz grade's reach misses in one pin channel. Each stands
in ``signoff/pending``. All four come from groups far from a clock leaf with
room: their flops take the clock through one buffer and a long wire, and
they arrive late. A second buffer on such wires, and a third point in that
channel, are the next attempts. The release run has not been made.

Release 2.1's clock skew
------------------------

The frame-counter ECO raised the sign-off's clock skew from 23.5 to 35.7 ps
in the 1.1 GHz grade and from 27.5 to 31.0 ps in the 1.25 GHz grade. The
figure is the largest spread of the sink arrivals of any clock, mode and
corner, each arrival the middle of its early and late latency, over every
register clock pin but the macros'; the ``sink`` lines of each run's
``timing/MODE/CORNER/sta.tsv`` give it again to 1 fs. These are the sinks
that set it, read from the r29 release build's sign-off folders
(``gyulor_pdm-eco``, ``gyulor_pdm-frames``, ``gyulor_pdm_1250``,
``gyulor_pdm_1250-frames``):

.. list-table::
   :header-rows: 1

   * - run
     - corner
     - earliest sink, arrival
     - latest sink, arrival
   * - 1.1 GHz release 2.0
     - FF
     - ``u_polarization.s2_q[14][17]`` 136.913 ps
     - ``u_line_buffer.read_bank_q[2]`` 160.397 ps
   * - 1.1 GHz release 2.1
     - SS
     - ``u_frame_count.out_head_q`` 236.535 ps
     - ``u_line_buffer.read_bank_q[2]`` 272.226 ps
   * - 1.25 GHz release 2.0
     - FF
     - ``u_line_buffer.current_word_q[109]`` 130.010 ps
     - ``u_polarization.tag_q[25][1]`` 157.480 ps
   * - 1.25 GHz release 2.1
     - FF
     - ``u_line_buffer.current_word_q[109]`` 130.021 ps
     - ``u_frame_count.frames_diff[1]`` 161.015 ps

In the 1.1 GHz grade the late end moved, by 12.2 ps at SS (the old sinks
alone give 35.5 ps). The leaf of ``read_bank_q[2]``,
``clknet_leaf_26_core_clk``, is the same before and after, but the net above
it, ``clknet_5_3__f_core_clk``, gained the ECO's leaf buffers
``eco_frames_clock_0``, ``_1`` and ``_2`` (each 2.26 fF of input), its fanout
went from 5 to 8 and its wire from 97.4 to 127.3 um (17.2 to 23.6 fF in the
sign-off's SPEF). Every leaf under it came later at SS: leaf 26 by 12.2 ps,
leaves 22, 23 and 25 by 9.8, 7.8 and 5.2 ps. So the new leaf buffers are the
cause, by the load that they put on the branch above them.

In the 1.25 GHz grade the old sinks alone still give 27.5 ps, and the new
latest sink is a counter flop, ``frames_diff[1]``, on the ECO's leaf
``eco_frames_net_428`` behind ``eco_frames_clock_0``. That leaf carries 16
flops on 73.6 um of wire (12.7 fF), because the flops were placed 26 to 30 um
from their buffer; its clock slew at TT is 58.0 ps against the limit of 60.
Here too the new leaf buffers are the cause, through that one long leaf.
