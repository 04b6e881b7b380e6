r25: the frame-counter ECO, first rounds on both grades
=======================================================

The first rounds of the release 2.1 ECO ran ``make frames`` of each grade on
the rebuilt release 2.0 hand-off databases (byte for byte those of r24), with
the ECO script and the patched RTL as they stood, and judged each round on the
ECO's own timing report (``build/*/frames/reports/eco``, the router's
extraction) and, from the fifth round on, on the sign-off's run of the 1.1 GHz
ECO configuration. Each round below failed, or failed a later check, and
changed the next one. The figures are those of the ECO stage unless a line
names the sign-off.

Counters built as ripple chains
-------------------------------

The first RTL formed the clear as ``frames_in - frames_out + in - out``.
Synthesis kept the new module with its borders, as the ECO needs, and built
the sum as a ripple of 16 full adders behind the clear request and its
inverter of fanout 34. Its own estimate read -284 ps at 800 ps, and the placed
path of the 1.25 GHz grade missed by 719 ps:

.. code-block:: text

   Startpoint: u_regfile.u_frame_register.clear_frames$_DFF_P_ (lite_clk)
   Endpoint: u_frame_count.frames_in[15]$_DFF_P_ (core_clk)
     24   20.5  224.8  116.0  549.4 ^ u_frame_count._224_/Y (INVx1_ASAP7_75t_SL)
      1    2.4   73.3   56.3  738.7 v u_frame_count._226_/CON (FAx1_ASAP7_75t_L)
      ...  (14 more FAx1 and MAJx2 stages)
                            1668.3   data arrival time
                             949.2   data required time
                            -719.1   slack (VIOLATED)

A difference register (input minus output, updated with the counts) took the
subtraction away, so that a clear only selects it. Written with ``+ 1`` and
``- 1``, synthesis merged the two steps into one adder with a variable
operand, again a ripple of full adders: -127.6 ps at 909 ps and -526.7 ps at
800 ps, from ``out_event_q`` to ``frames_in[15]``. The steps were then written
as carry terms, which r26 follows on the 1.25 GHz grade.

Clock of the new flops
----------------------

On existing leaves, three new sinks at most a leaf, the new flops passed, but
the rerouted leaf nets moved the clock of start registers. The worst fast hold
fell from +10.5 ps to +6.2 ps on a start path that the ECO did not touch
otherwise (a scan hop in the line buffer). New leaf buffers fed from the input
net of the nearest ungated leaf buffer keep every existing leaf as it was, but
the rerouted branch net moved the leaves under it: +6.7 ps, on the scan hop
``gen_bank[1].gen_column[0].u_sram.mismatch_q[5]`` to ``bist_error``, whose
capture clock came 31 ps after its launch.

Hold repair on start nets
-------------------------

Opening every start net to the routed repair at the flow's 10 ps margin fixed
that, but the router's repair then padded every endpoint near its margin: 2,326
cells added and 16,521 fillers moved. The ECO now keeps every start net
do-not-touch and opens only the data net of a start register whose hold slack
falls under 10 ps after routing, one round at a time: one net in the 1.1 GHz
grade, five in the 1.25 GHz grade.

Setup of the new paths, and the repair's pricing
------------------------------------------------

With setup repaired only to 0, a new path from the register port's reset tree
to the counters ended at +3.6 ps, against the goal of 2 ps below release
2.0's worst slack (+31.3 ps). The routed repair now aims at the start design's
worst slack (26.0 ps in the router's view). On the 1.25 GHz grade the router
stopped short with "further steps gained less than they cost" at its default
pricing of area against period, so the ECO's repair procedure prices period
higher. The register port's reset now reaches the counters through a
core-domain register, so the 4-level reset tree and the 47 ps inter-clock
uncertainty are off the counters' paths.

Scan enable and scan input slew
-------------------------------

New flops on the scan enable of the nearest start flop put 63 pins over their
slew limit (``u_regfile.rdata_q[0]/SE`` among them) on a start net that the
repair may not touch. A scan-enable buffer for each cluster, beside the
nearest start flop, mended it. The first scan hop of a chain was a start net
too, and the hop to ``out_head_q``, which sits at the output head in the upper
leg, read 0.439 ns of slew at SS against 0.32 ns in the sign-off. The chain's
last start net now feeds the new flops through a buffer beside the port
buffer, and the rest of the hop is a new net that the repair buffers.

Names of the new cells
----------------------

The sign-off's run of the 1.1 GHz ECO configuration found 135 nets without
parasitics and could not run power and drop ("instance
u_frame_count.frames_out\[8\]$_DFFE_PP_:SI not found"). The database keeps the
brackets of the netlist's names escaped, and the new cells had been made with
plain brackets. The ECO now escapes them.

Shift mode's port path
----------------------

With every fix above, the sign-off passed every check of the 1.1 GHz ECO but
one goal: shift-mode setup of +1.537 ns against at least +1.5443 ns. The path
runs from ``lite_rst_n`` through the reset bypass and the register file's
reset tree to ``s_axil_rvalid``, and the counters' tap on ``net6977`` slowed
``rebuffer6977`` from 73.7 to 80.3 ps:

.. code-block:: text

                       release 2.0    ECO
   rebuffer6977/Y       73.7 ps       80.3 ps
   data arrival          4.6905 ns     4.7026 ns
   slack                 1.5463 ns     1.5370 ns

Of the frozen nets equal to a new module's input, the ECO now takes one with
no path through logic to an output port where one exists (``net7043`` for
the register port's reset).

.. list-table::
   :header-rows: 1

   * - round
     - change
     - 1.1 GHz setup / hold (ps)
     - 1.25 GHz setup / hold (ps)
   * - start (release 2.0)
     - none
     - +26.0 / +10.5
     - +18.8 / +9.6
   * - 1
     - adder for the clear, flops on existing leaves
     - +26.0 / +6.2
     - -719.1 / +10.5
   * - 2
     - difference register, ``+ 1`` and ``- 1``
     - -127.6 / +6.2
     - -526.7 / +3.2
   * - 3
     - new leaf buffers, targeted hold repair, setup to the start's slack
     - +26.0 / +10.5
     - -476.7 / +9.6
   * - 4
     - escaped names, scan enable and scan input buffers
     - +26.0 / +10.6
     - see r26
