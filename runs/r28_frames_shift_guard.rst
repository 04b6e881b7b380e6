r28: guarded scan shift paths in the frame-counter ECO
=====================================================

Development runs of the frame-counter ECO on both grades, in a build folder
that held the hand-off databases of the release run r27. Each ran ``make
frames THREADS=8`` and then ``signoff run`` on the ECO configuration with
``--only parasitics,slack,frozen,routing,goals``. The goals check also reports
two figures of the included limits that such a partial run does not measure
(the bench's throughput and the die area), and it fails on those alone.

Cause
-----

In r27 both ECO configurations missed the goal of worst shift-mode setup within
2 ps of release 2.0's. The worst shift path runs from ``lite_rst_n`` through
the reset bypass and the register file's reset tree to a ready or valid
output of the register port. Its nets lie in the channel beside the register
file where the counters go, and no pin was added to them. Comparing the
sign-off's SPEF of each ECO database with release 2.0's, net by net, gave
three causes:

* New wires on the tracks beside the path's nets (``net6977`` of the
  1.1 GHz grade: 19 um of ``eco_frames_net_425`` and 7 um of
  ``eco_frames_net_427`` within two tracks).
* In the 1.25 GHz grade, the router ripped up two of the path's own nets,
  ``net2202`` and ``net2203``, near new cells and routed them again. Their
  wires are not release 2.0's, and ``net2203`` gained 0.6 fF.
* Start nets that the router rerouted for the same reason, which then ran
  beside the path (``u_line_buffer._02843_``, 0.43 fF onto ``net2198``).

Fix
---

``eco/shift_paths.tcl`` (stage ``frames_guarded``) times the hand-off
database in scan shift with the flow's extraction and lists the nets of the
paths within 30 ps of the worst: 11 nets in each grade. The ECO then guards
them (specification, section "ECO script"):

* their wiring is held fixed, which the router respects;
* the fillers under their M2 wires and within 0.5 um of their cells stay,
  so that new cells are placed elsewhere;
* after each detailed route, any wire within two tracks of a guarded net
  that was not there in the start design is routed again with that stretch
  blocked, until none is left.

.. code-block:: text

   eco.txt, 1.1 GHz                            eco.txt, 1.25 GHz
   guarded_nets 11 start_wires_beside_them 18  guarded_nets 11 start_wires_beside_them 102
   guard_boxes 73 fillers_kept 271             guard_boxes 174 fillers_kept 228
   guard_route_round_1_nets 7 stretches 10     guard_route_round_1_nets 50 stretches 59
   guard_route_round_4_nets 1 stretches 2      guard_route_round_4_nets 2 stretches 2
   guard_route_round_5_nets 0 stretches 0      guard_route_round_5_nets 0 stretches 0
   guard_repair_round_1_nets 0 stretches 0     guard_repair_round_1_nets 0 stretches 0

Steps on the way
----------------

#. Rerouting only new and reconnected wires beside the guarded nets: the
   1.1 GHz grade met the goal, and the 1.25 GHz grade reached 1.5318 ns
   against at least 1.5332 ns, because the router had rerouted ``net2202``
   and ``net2203``.
#. Placement blockages over the guarded nets' M2 wires kept new cells off
   them, but ``check_placement`` then found the start cells under them outside
   the rows, and the two nets were still rerouted. A detailed route of the
   unchanged hand-off database left both nets as they were, so the new wires
   and cells caused it.
#. Fixed wiring on the guarded nets, with the fillers kept in their place,
   left them as release 2.0 has them. The 1.1 GHz grade reached 1.5452 ns and
   the 1.25 GHz grade 1.5329 ns, still 0.3 ps short, from rerouted start nets
   beside the path.
#. Rerouting every changed wire beside a guarded net met the goal in both
   grades.

Result
------

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - 1.1 GHz, r27
     - 1.1 GHz, r28
     - 1.25 GHz, r27
     - 1.25 GHz, r28
   * - setup shift, SS (goal)
     - +1,532.2 ps (at least +1,544.3)
     - +1,545.4 ps
     - +1,523.9 ps (at least +1,533.2)
     - +1,540.5 ps
   * - setup func and mbist, SS
     - +31.266 ps
     - +31.266 ps
     - +15.825 ps
     - +17.019 ps
   * - hold, every mode, FF
     - +9.905 ps
     - +9.905 ps
     - +9.890 ps
     - +9.890 ps
   * - cells added, removed, moved, resized
     - 481, 0, 0, 0
     - 492, 0, 0, 0
     - 504, 0, 0, 0
     - 534, 0, 0, 0
   * - nets rerouted
     - 748
     - 762
     - 1,148
     - 1,221
   * - wire length
     - 576,642 um
     - 576,683 um
     - 594,170 um
     - 600,368 um

The 1.25 GHz grade's worst shift path is now 5.2 ps faster than release
2.0's, and the 1.1 GHz grade's 0.9 ps slower. The 1.25 GHz grade adds 30 more
repair buffers than in r27: its new cells keep off the guard boxes and moved
up to 23 um from their ideal places, against 9 um before. The frozen
placement, parasitics, slack and routing checks passed in both grades.

Not run here: the rest of the sign-off (bench, equivalence, power, drop, DRC,
LVS) and the own checks of the ECO databases, which the release run r29
runs from a clean checkout.
