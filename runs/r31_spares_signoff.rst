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
