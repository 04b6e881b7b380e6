r30: spare cells, development of the stage
==========================================

Development runs of the spare stage (``make spares THREADS=8`` and
``make GRADE=1250 spares THREADS=6``) on both grades' release 2.1 ECO
databases, in the build folder of the release run r29, whose frame-counter
results they left as r29 had them. Between trials the stage's summary, the
router's timing in the stage, single-corner timing sessions of
``spares/guarded_paths.tcl`` on the spare databases, the spare checks of
``spares/check_spares.py`` and, twice, the sign-off were read. The figures
below are the router's unless a line names the sign-off.

Grid and reach
--------------

The first grid stood in the middle of each region, as the plan drew it (rows
20 um apart from 10 um inside the region, 68 groups). The reach check failed
on both grades: 940 logic cells of the 1.1 GHz grade and 827 of the 1.25 GHz
grade were more than 25 um from some spare type, the worst 35.18 um at
(145.56, 219.64) um, in the line buffer strip's northeast corner. The lattice
covers 20 um only inside a region, and a region's edge lay up to 10 um from
the nearest row. The grid now puts rows and row ends on every region's edge,
which gave 91 points, and then leaves out each grid point whose logic cells
all have another point as near: 82 groups remain in the 1.1 GHz grade and 81
in the 1.25 GHz grade. The channel points of each macro column stand 36 um
apart, between 30 um from the column's ends, in place of a quarter of each
macro's height from its ends.

Clock leaves
------------

The first trials hung each group's flops on the nearest leaf off the guarded
paths and routed that leaf again. Only 102 of 356 leaves (1.1 GHz) and 81 of
303 (1.25 GHz) lie off the guarded paths, most of them in the upper leg, so
groups in the macro channels and strips took leaves up to 146 um away. In the
1.25 GHz grade the worst hold at FF fell from +10.0 to +3.1 ps:

.. code-block:: text

   u_line_buffer.current_word_q[238] -> write_word_q[264]/SI, FF, shift
   capture leaf clknet_leaf_6_u_line_buffer__00881_, its group 120 um away
   capture clock 146.0 ps before, 157.3 ps after; hold +17.2 -> +3.1 ps

A leaf 66.7 um from its group in the 1.1 GHz grade gained 71 um of wire and
its registers' clock 10.3 ps at FF, about 0.15 ps a micron, and one 58.5 um
from its group in the 1.25 GHz grade gained 70 um and 16 ps, 0.23 ps a
micron.

Three changes followed.

* A rule on each leaf's registers, from their hold and setup slack at each
  corner (0.25 ps a micron at FF, 0.35 at SS, the goals with 2 ps to spare),
  with the leaves given out by the Hungarian method at the least sum of
  squared distances. The first version read no hold slack at all: the
  timer's ``[$path_end path] pins`` list runs from the path's end back to the
  launching register's clock pin and up its tree, so the ``lindex end`` of
  that list was the clock port. The end register is now taken from
  ``[$path_end pin]`` and the start register from the first flop clock pin in
  the list. With the slacks read, 36 of the 81 groups of the 1.25 GHz grade
  had no leaf within what its registers allow.
* A clock buffer beside the leaf for a group whose leaf is farther than 3 um:
  the leaf then sees one input pin and a short stub. With a ``BUFx4`` and 19
  buffered groups, the sign-off of the 1.1 GHz grade failed only its clock
  slew, 67.9 ps at ``spare_g76_flop0/CLK`` at TT against 60 ps. A ``BUFx6f``
  passed it.
* A trial fed the buffers from the net above the leaf, so that the spare flops
  would arrive as the neighbouring leaves do. Two buffers on one such net took
  the worst hold from +10.5 to +9.5 ps (1.1 GHz) and from +10.0 to +9.1 ps
  (1.25 GHz), so the buffers stay on the leaves.

Other faults met on the way: a spare cell placed under a start wire on M2
shorted with it (the flop and the XOR gate have M2 shapes), so sites under
start M2 wires are taken last; guard blockages laid over a cell that a leaf
had to reach left a short that no round mended, so they leave such cells
clear; the 1.25 GHz sign-off configuration had lost its macro, mode and
crossing tables in the first copy, and its run stopped on the macro's
unknown LEF cell; two trial sign-offs side by side with other sessions ran the
machine out of memory (the 1.25 GHz one was killed twice).

Timing model
------------

The own check of the Liberty arcs against release 2.1's failed on every trial.
With flops on long wires, 216 of the 550 arcs of the 1.1 GHz grade's SS
model moved by more than 1 ps, the largest the ``core_clk`` pulse width
(32 ps), and the clock insertion moved by up to 27 ps. The spare views' model
is now written with the clock stopped at the spare flops' clock pins, since
they would set its insertion and pulse width. On the database of the first
1.1 GHz sign-off below the check still found 388, 365 and 341 misses (arc
tables moved by more than 1 ps) at SS, TT and FF, the largest 6.1 ps on the
``lite_clk`` insertion and up to 5.8 ps on ``s_axil_araddr`` setup and hold:
all eight ``lite_clk`` leaves, and 16 leaves of port registers, carried a
group. Leaves of the timing model now cost as much as 30 um more wire.

First sign-off
--------------

The 1.1 GHz spare database of the stage at commit a7279be (82 groups, 14
direct and 68 buffered joins) ran the whole sign-off once. It failed only the
``record`` item, since ``runs/signoff.csv`` had no row for the configuration
yet:

.. code-block:: text

   SIGNOFF FAIL gyulor_pdm-spares (not signed off): 29 passed; failed: record
   setup_slack_func_SS_ns 0.031257  setup_slack_shift_SS_ns 1.545172
   hold_slack_func_FF_ns 0.009913   clock_skew_ns 0.074956  power_mw 71.064
   ir_drop_pct 2.2877  cells_added 1544  nets_rerouted 314

The skew figure counts the spare flops' clock pins, which the buffered groups
reach through a buffer and up to 89 um of wire, and it rose from 35.7 ps in
release 2.1 to 75.0 ps.

Not run
-------

No trial ran the own checks as a whole; each was run on its own as named
above.
