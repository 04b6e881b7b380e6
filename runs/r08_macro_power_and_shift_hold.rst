r08: macro power at 1.5 mW, the register port's shift hold and kept port buffers
================================================================================

Three of r05's findings were fixed in the flow, and the layout rebuilt from
synthesis with the outline now held at 149.58 by 448.74 um. Then ``signoff
run --only slack,electrical,power,ir`` ran on it (working tree of commits
3e9bbe8 to 5c3dc2c, before the register port's inputs joined the shift-hold
constraint).

Macro power. r05 counted 4.6 mW for each macro: the 3.1 mW of the kit's
fakeram energy tables and leakage, which are placeholders, plus the
specification's 1.5 mW. The sign-off now reads a run-time copy of the macro's
Liberty without its internal power groups and leakage (the timing arcs are
byte for byte the kit's), named under ``[[macro]]``, so the macros count
exactly 1.5 mW each.

Shift hold. The flow timed ``test_scan_in[15]`` only against the lite_clk
mean arrival, while in shift the tester strobes from the mean over all flops,
which the core tree sets, and the padded lite tree arrives about 9 ps later at
FF. The flow constraints now also time that input's hold from the core_clk
mean, with 20 ps of minimum delay taking back the core-to-lite pin skew that
the hold uncertainty of those transfers carries.

Port buffers. ``s_axil_araddr[3]`` had lost its buffer to a rebuffering
repair on the routed wires. The clock tree stage now keeps the net between
every port and its buffer from repair (275 nets), and the new ECO stage finds
no port without its buffer.

.. code-block:: text

   FAIL  electrical   19 of 20 items passed
         fail pending/port_buffers: nothing fails under the pending row ...: remove the row
   FAIL  slack        54 of 55 items passed
         fail pending/hold/shift/FF: nothing fails under the pending row ...: remove the row
   PASS  power        4 of 4 items passed
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 3.5986 % (at most 2.4), 25.2 mV at clkbuf_leaf_21_u_guide__01337_ (118.53, 275.13)
         fail drop/VSS: 3.4911 % (at most 2.4), 24.4 mV at clkbuf_leaf_2_u_gradient__01595_ (90.666, 294.84)

.. list-table::
   :header-rows: 1

   * - figure
     - r05
     - r08
   * - power at the workload, of which macros
     - 104.0 mW, 55.5 mW
     - 66.8 mW, 18.2 mW
   * - static drop VDD, VSS
     - 3.62%, 3.51%
     - 3.60%, 3.49%
   * - worst setup slack
     - +25.6 ps
     - +26.2 ps
   * - hold slack func and mbist at FF
     - +8.9 ps
     - +9.1 ps
   * - hold slack shift at FF
     - -0.8 ps
     - +0.7 ps (``s_axil_awaddr[7]`` into the register file)

The drop hardly moved, because the macros sit below the notch and the upper
leg feeds itself from its own bumps. The shift hold was met but thin on the
register port's inputs, which have the same cause as chain 15; r09 extends the
constraint to them.
