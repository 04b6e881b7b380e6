r19: trial of the 1.25 GHz grade at placement
=============================================

The plan expected the 1.25 GHz grade to need about 9% faster logic than the
1.1 GHz layout, whose worst path takes 851 ps at SS, and listed the levers in
order: SLVT on the critical paths, sizing and placement, then pipeline stages
where the placed timing names a unit. We synthesized the unchanged RTL with
the grade's constraints (800 ps, 27 ps uncertainty, 5% derates) and took it
through floorplan, scan flops, global placement with scan stitching, and
repair and timing repair at SS with ideal clocks (``make GRADE=1250 place``
with the RTL of release 1.2). We did this twice, once with RVT and LVT alone
as release 1.2 maps, and once with SLVT added.

What the placed timing says
---------------------------

Both trials meet 800 ps at placement. Synthesis that is asked for 800 ps
builds the gradient and guide sums with wider carry networks than it did for
909 ps, so the 9% that the plan derived from the 1.1 GHz layout is partly
found by synthesis itself. SLVT then adds 18 ps of slack for 11.4% of the
logic cells.

.. list-table::
   :header-rows: 1

   * - figure
     - RVT and LVT
     - RVT, LVT and SLVT
   * - synthesized cells
     - 50,453
     - 49,732
   * - worst setup slack at placement (SS, ideal clocks)
     - +12.7 ps
     - +30.8 ps
   * - failing endpoints
     - 0
     - 0
   * - utilization at the floorplan
     - 52.0%
     - 51.9%
   * - SLVT share of the logic cells
     - 0%
     - 11.4% (9.3% of all instances)

The worst endpoints by unit among the 500 worst of each path group
(``scripts/paths_by_unit.tcl`` on the placed database; the register file's
423 are the ``lite_clk`` group at 1,600 ps):

.. code-block:: text

   RVT and LVT                        RVT, LVT and SLVT
   unit            endpoints  worst   unit            endpoints  worst
   u_guide               104   12.7   u_guide               149   30.8
   u_gradient            242   17.8   u_gradient            158   31.4
   u_polarization        108   23.8   u_interpolator         63   38.1
   u_stokes                5   30.7   u_polarization         83   41.2
   u_interpolator         36   35.9   top                    54   43.5
   cells on the 100 worst paths:      cells on the 100 worst paths:
   RVT 164, LVT 1,782, SLVT 0         RVT 217, LVT 997, SLVT 709

The worst paths are the guide's vertical three-term sums and the gradient's
four-term sums, as in release 1.2, followed by the degree pipeline's
squares. No unit misses, so the third lever, a pipeline stage, is not
taken, and the grade keeps the RTL, the latency and the cell count of
release 1.2.

Decision
--------

The grade synthesizes with RVT, LVT and SLVT, and goes on to the full flow
from the unchanged RTL. Its design description lists the same files as the
1.1 GHz grade's. The 18 ps that SLVT adds are kept as margin for the clock
tree and the routed wires, which took release 1.2 from +30.6 ps at placement
to +31.3 ps after routing and repair.

Not run here: hold, which has no meaning with ideal clocks, and the drop.
