r03: placement at five directions
=================================

Commit 15f23e3 was taken from synthesis through detailed placement with
``make place`` (4 threads: synthesis 18 s, floorplan 2 s, global placement
29 s, detailed placement 18 s).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells (synthesis)
     - 49,556 (49,477 without buffers and ties)
   * - flip-flops
     - 13,225
   * - die
     - 149.58 x 448.74 um, northwest quarter cut out
   * - utilization at the floorplan
     - 51.8% (target 52%)
   * - utilization with scan flops and taps
     - 54.6%
   * - worst setup slack, ideal clocks
     - +30.6 ps
   * - failing endpoints
     - 0 (functional and test pins)

The worst paths are now the gradient's four-term sums::

    Startpoint: u_gradient.g_step[4].g_row[1].g_col[1].g_pair.magnitude_q[12]
    Endpoint: u_gradient.gradient_q[279]
    slack (MET) 30.6

Placed timing meets the target of this stage (no worse than -45 ps) with 30 ps
to spare, before the clock tree, hold repair and routing. The layout picture is
``runs/placement.png``.
