r26: the frame counters at 800 ps
=================================

After r25 the 1.1 GHz grade's ECO met its timing, and the 1.25 GHz grade's
still missed on the counters alone. Each step of a count had been written as
a chain of carry terms (``carry = carry && value[index]``), which the
1.1 GHz synthesis built well enough. At 800 ps synthesis built the same text
as a chain again, one carry term after the other, and the placed path from a
difference register to an input count ran through twelve gates:

.. code-block:: text

   Startpoint: u_frame_count.frames_diff[2]$_DFFE_PP_ (core_clk)
   Endpoint: u_frame_count.frames_diff[15]$_DFFE_PP_ (core_clk)
      4    4.4   64.7  112.0  538.2 v u_frame_count._436_/Y (OR4x1_ASAP7_75t_R)
      4    3.8   43.3   61.0  599.2 v u_frame_count._452_/Y (OR3x1_ASAP7_75t_L)
      ...  (the borrow terms, OR3x1 after OR3x1)
                            1248.3   data arrival time
                            1003.5   data required time
                            -244.8   slack (VIOLATED)

Synthesis estimates its own timing with wires by fanout, and by that estimate
the chain met the clock, so it saw no reason to build it otherwise. The
router's repair on routed wires sizes and buffers but does not write logic
anew, and with ``-keep_cones 0`` on the routed design it still ended at
-245.4 ps.

Fix. Each bit of a step now takes its carry from all the bits below it at
once (``value[index] ^ &(value | ~below)``, with ``below`` the bits under
``index``), so synthesis builds each carry as a tree of its own. The ECO's
repair also runs once on the global routes, where it may still write the new
logic anew, before the routed repair. A start net that the rounds leave with
a loop in its wire (one in this run, ``net3138``, which failed the flow's
wiring check) is routed again.

.. list-table::
   :header-rows: 1

   * - form of the steps
     - 1.25 GHz setup (ps, SS)
     - hold (ps, FF)
   * - adder with a variable operand (r25)
     - -526.7
     - +3.2
   * - chain of carry terms
     - -268.5
     - +9.6
   * - chain, with the repair allowed to write logic anew on routed wires
     - -245.4
     - +10.0
   * - carry from all lower bits at once, repair on the global routes too
     - +18.8
     - +10.0

The start design's own figures in the router's view are +18.8 ps and +9.6 ps,
so the ECO gives up no setup and gains 0.4 ps of hold in that view. The
sign-off's figures of both ECO configurations are in r27.
