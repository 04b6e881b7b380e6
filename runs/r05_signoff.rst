r05: first whole sign-off run
=============================

``make signoff`` on commit 86692da: every stage rebuilt to the GDS and the
views, then ``signoff run`` whole (25 minutes) and the project's own checks
(all pass). This is the first layout of the frozen RTL.

.. code-block:: text

   SIGNOFF FAIL gyulor_pdm (not signed off): 25 passed; failed: slack, electrical;
   open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

   FAIL  electrical   18 of 19 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: s_axil_araddr[3]
   FAIL  slack        53 of 54 items passed
         fail hold/shift/FF: -0.0008 ns (at least 0), test_scan_in[15] to
         u_lite_reset_sync.sync_q[0]$_DFF_P_/SI; 2 of 28004 endpoints miss
   FAIL  ir           (open)
         fail drop/VDD: 3.6171 % (at most 2.4), 25.3 mV at clkbuf_leaf_5_u_guide__01337_ (100.494, 294.57)
         fail drop/VSS: 3.5116 % (at most 2.4), 24.6 mV at clkbuf_leaf_2_u_gradient__01595_ (90.666, 294.84)

.. list-table::
   :header-rows: 1

   * - figure
     - r05
   * - synthesized cells, placed cells
     - 49,732, 56,688
   * - setup slack (worst mode and corner)
     - +25.6 ps
   * - hold slack func and mbist at FF
     - +8.9 ps
   * - hold slack shift at FF
     - -0.8 ps
   * - clock skew, clock latency, port skew (sign-off)
     - 29.5 ps, 250 ps, 20.8 ps
   * - power at the workload, of which macros
     - 104.0 mW, 55.5 mW
   * - static drop VDD, VSS
     - 3.62%, 3.51% (limit 2.4%)
   * - wire length, router violations, DRC, LVS
     - 564,983 um, 0, pass, pass
   * - lines and branches covered
     - 99.2%, 99.0%

Before this run, two classes failed on the previous layout (commit 5115991)
and were fixed in the RTL and configuration:

* ``crossings``: "core_rst_n reaches u_axis_out.u_head_gate.u_icg.ENA, which is
  no flip-flop ... and 503 more". Synthesis had mapped each synchronizer's
  test bypass to an OA222 with a mux's consensus term, so the raw reset reached
  every reset load structurally. The bypass is now two inverters and an AO22
  of the kit (commit f5cb57c), and crossings pass.
* ``structure``: the allow lists used bit ranges, which the check does not
  take; each unread input bit is now named.

A run between the two (rebuilt after the bypass change) missed setup in the
mbist mode by 71 ps on ``u_mbist.address_q[1]`` to ``u_mbist.data_odd_q``: the
flow's SDC held ``test_mbist_en`` at 0, so repair never saw the BIST paths. The
pin is now free in the flow's SDC (commit 83bab4c), and every setup item
passes in r05.

Open items and their causes:

* Hold in shift at FF. The lite chain's scan input is timed from the mean
  ``core_clk`` arrival (132.9 ps), while its first flop sits on the padded
  ``lite_clk`` tree (164.9 ps), so two delay buffers fall 0.8 ps short. The
  previous layout passed the same path by 2.3 ps. A delay buffer added by an
  ECO on the routed database is the fix.
* ``s_axil_araddr[3]``: repair on the routed wires left this input driving
  logic beside its port buffer. An ECO buffer at the pin is the fix.
* Static drop. The hot spot lies over the guide and gradient units in the
  upper leg (about 90 to 100 um, 295 um), where each rail's bumps stand only at
  x = 75 and 125 um, under the pipeline flip-flops and their clock buffers.
  The map is ``runs/ir_drop_before.png`` (VDD, red at 25.3 mV). The hot-spot
  straps are the planned fix, as a metal-only ECO.

The power figure rests on the macros' estimated 1.5 mW each at full access
(the specification's figure) and on typical-only macro timing, so both the
drop and the macro paths' timing are estimates.
