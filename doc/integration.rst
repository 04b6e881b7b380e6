Integration notes
=================

Gyulor-PDM is delivered as one hard macro with its GDS, LEF, Liberty views for
the slow, typical and fast corners, the netlist, the SPEF and the SDC of each
mode. This page lists what the chip around it must provide. The port list and
the register map are in the interface document.

Placement
---------

The block is an L. Its bounding box is three times as tall as it is wide, and
its northwest quarter is left free for the sensor receiver, which drives the
input stream from the notch. The input stream pins, ``core_clk`` and
``core_rst_n`` sit on the notch's inner vertical edge, low on it, with the two
clock and reset pins at the inner corner. The output stream leaves on the east
edge toward the frame DMA. The register port, the test pins, ``lite_clk`` and
``lite_rst_n`` are on the south edge. Pins on vertical edges are on M4, pins on
horizontal edges on M5. Signals inside the block use M1 to M7, so the chip can
route over it on M8 and M9 only where its own power mesh leaves room.

Clocks
------

``core_clk`` runs at 1.1 GHz. ``lite_clk`` must be ``core_clk`` divided by two,
with each rising edge coinciding with a rising edge of ``core_clk``. The two
clocks reach the block at different pins, through separate branches of the
chip's tree and a divider. The block's timing assumes that their rising edges
differ by at most 20 ps at the block's pins, at every corner, and this is a
requirement on the chip's clock tree. The 20 ps are added to the setup and hold
uncertainty of every path between the two clocks in the block's constraints.
Inside the block both trees insert about 250 ps at the slow corner and 145 to
155 ps at the fast one (run r05); the Liberty views carry the exact figures.

Port timing
-----------

The block was closed against these external budgets, counted from the mean
clock arrival at the block's registers. The chip must leave the remainder of
the period to the block.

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
   * - ``test_*``
     - ``core_clk``, or the scan clock in shift
     - 40% of the period
   * - every port in scan shift
     - scan clock
     - 40% of 10 ns

Every input is assumed driven by a ``BUFx4_ASAP7_75t_R`` and every output to
carry 10 fF.

Resets
------

Both resets are asynchronous at the pins and synchronized inside, on both
edges, so the block's ready and valid outputs change only on clock edges. A
reset must stay low for at least four cycles of its own clock
(``core_rst_n``: 4 ``core_clk`` cycles, ``lite_rst_n``: 4 ``lite_clk`` cycles),
and both clocks must run while it is low. The two resets may be asserted and
released in any order. The interface document says what a reset of one domain
alone does.

Test
----

``test_mode`` is static in test. With it at 1 the reset synchronizers are
bypassed. Scan shift runs at 100 MHz with ``test_mode`` and ``test_scan_en`` at
1, the tester's clock on both ``core_clk`` and ``lite_clk``. There are 16
chains, from ``test_scan_in[n]`` to ``test_scan_out[n]``; chain 15 holds the
``lite_clk`` flip-flops. The scan flip-flops of the kit have only an inverted
output, so a chain may invert; the chain order and polarity come with the
netlist. Memory BIST runs at speed in functional clocking: raise
``test_mbist_en`` with the engine idle and wait for ``test_mbist_done``.

Power
-----

The block is fed from bumps at a 50 um pitch, VDD and VSS alternating, from
(25, 25) um in block coordinates, each connecting to the block's M9 straps
under a 16 by 16 um pad. M8 and M9 of the block carry power only. The static
drop limit of the block is 3% of the supply at 1.25 times the power-virus
power; a chip that adds its own grid drop above the bumps must share that
limit out between the levels.
