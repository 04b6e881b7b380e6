r16: power and drop over the stream that the power virus sustains
================================================================

The sign-off's power window ran from the first input beat of the workload to
its last output beat. For the first 6,150 cycles of it (15.8%) the first
three lines fill the line buffer and the window registers stand still, so the
window averaged the virus down. Run r07 had already shown the steady stream,
from the first output beat on, drawing 6.6% more by our own estimate, and the
gradient unit 12.8% more.

The testbench now prints ``FIGURE workload_first_output_ns`` (5,657 ns), the
time of the edge that takes the first output beat of the workload, and
``[power] from_ns`` of the shared sign-off settings names that figure, so
both configurations take power from there to the last output beat (35,475 ns,
29,818 ns in all). With the settings of commit 176206f, on the hand-off
database rebuilt in the working tree from the scripts of release 1.1 (its
worst setup and hold slack equal those of r15), we ran:

.. code-block:: text

   signoff run signoff/gyulor_pdm_eco.toml --only power,ir     (21 minutes)
   signoff run signoff/gyulor_pdm.toml --only power,ir         (21 minutes, beside it)
   make power-virus check-power-virus POWER_FROM=first_output POWER_VIRUS=build/power_virus/steady
                                                               (20 minutes, the own estimate)

.. code-block:: text

   gyulor_pdm-eco:
   PASS  power        4 of 4 items passed
         note: activity is counted from 5657 to 35475 ns of the run's 35596.5
   PASS  ir           2 of 2 items passed
         drop/VDD: 2.2386 % (at most 2.4), 15.7 mV at clkbuf_5_9__f_core_clk (108.54, 293.49)
         drop/VSS: 2.2766 % (at most 2.4), 15.9 mV at rebuffer7302 (75.06, 165.78)
   figures: power_mw=70.229
   gyulor_pdm:
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 3.0149 % (at most 2.4), 21.1 mV at clkbuf_leaf_36_u_gradient__01595_ (135.756, 273.51)
         fail drop/VSS: 2.6484 % (at most 2.4), 18.5 mV at clkbuf_leaf_10_u_window__00876_ (124.794, 255.42)
   figures: power_mw=70.223

.. list-table::
   :header-rows: 1

   * - figure
     - whole run (r15)
     - stream (r16)
   * - sign-off power, hand-off database
     - 66.88 mW
     - 70.23 mW
   * - own estimate, hand-off database
     - 66.07 mW
     - 70.42 mW
   * - own estimate, ``u_gradient``
     - 7.08 mW
     - 7.98 mW
   * - lowest and mean window bit toggles a cycle
     - 0.414, 0.442
     - 0.492, 0.500
   * - drop with the straps, VDD and VSS
     - 2.10%, 2.08%
     - 2.24%, 2.28%
   * - drop with the base grid, VDD and VSS
     - 2.80%, 2.48% (r10)
     - 3.01%, 2.65%

The straps of r14 hold the drop within 2.4% at the sustained power, so they
were not extended. The margin left is 0.16% on VDD and 0.12% on VSS (1.1 and
0.9 mV). The worst VDD pin is still in the upper leg, a ``core_clk`` buffer
at (108.5, 293.5) um. The worst VSS pin is now in the lower leg, between the
upper row's macros at (75.1, 165.8) um, below the region of the straps. Both
are on the maps.

The sign-off and our estimate agree within 0.3% in all and within 1.6% for
every unit but two small groups. The sign-off puts the switching of the
macros' read data nets (0.27 mW) into the macros, which our estimate counts
at exactly 1.5 mW each. The SRAM wrappers read 0.21 mW in the sign-off and
0.16 mW in our estimate, mostly internal power of their compare cells. That
is 0.06% of the total and was not traced further. The table by unit is in the
specification's power-virus section.

The block's own configuration stays open on the drop, which its pending rows
now give with these figures.

.. list-table::
   :header-rows: 1

   * - map
     - rail
     - database
   * - ``r16_ir_before_VDD.png``, ``r16_ir_before_VSS.png``
     - VDD, VSS
     - the block's final layout, before the straps
   * - ``r16_ir_after_VDD.png``, ``r16_ir_after_VSS.png``
     - VDD, VSS
     - the hand-off database, with the straps

Each map is drawn by ``make pictures`` from the voltage files of these runs,
on one scale from blue (none) to red (22 mV), with the 16.8 mV limit marked
and the worst pin as a black square.
