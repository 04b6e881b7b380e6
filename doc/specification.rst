Gyulor-PDM specification
========================

Gyulor-PDM is the polarization demosaic and Stokes engine of a machine-vision
processor. It takes the four-angle mosaic of a polarization sensor (0, 45, 90
and 135 degrees in 2 x 2 cells), two 12-bit pixels a cycle, estimates the three
angles that each pixel lacks, and returns S0, S1, S2, the degree and the angle
of linear polarization for every pixel, two pixels a cycle. It is one flat
ASAP7 block of about 50,000 cells and twelve ``fakeram_256x128`` macros,
clocked at 1.1 GHz, sized for a 12-megapixel sensor at 160 frames per second.
A second speed grade at 1.25 GHz for the same slot is described in "Speed
grade 1.25 GHz".

Ports, registers and the behaviour at the pins are in the Gyulor-PDM
interface document. This page covers the algorithm, the pipeline, the memory,
the clocks and the floorplan. The reference model in ``model/`` follows it bit
for bit.

Data flow
---------

Every accepted input beat advances the engine by one column pair, and so does
a flush beat at the end of a frame. Output back-pressure is the only thing
that stops it.

1. ``gpdm_axis_in`` registers each beat at the pins into a three-entry input
   queue, samples the configuration with each start of frame and checks
   ``tuser`` and ``tlast``.
2. ``gpdm_line_buffer`` holds the six previous lines. For every four columns
   it reads one 312-bit word (four pixels of each of six lines, 12 bits and an
   odd-parity bit each) and writes it back shifted by one line, with the four
   new pixels in the newest slot. It feeds the window one column pair of seven
   rows a beat, with the border codes of the output pair that the beat
   completes.
3. ``gpdm_window`` holds ten columns by seven rows and substitutes border
   samples, giving a 7 x 8 window (7 x 7 for each pixel of the pair).
4. ``gpdm_guide`` computes the low-passed intensity guide and the residuals.
   ``gpdm_gradient`` computes intra-angle gradients along ``EDGE_DIRECTIONS``
   directions for each of the three missing angles and picks the flattest.
5. ``gpdm_interpolator`` estimates each missing angle from the residuals along
   the chosen direction and adds the guide back.
6. ``gpdm_stokes`` forms S0, S1 and S2.
7. ``gpdm_polarization`` squares and adds S1 and S2, takes the root
   (``gpdm_sqrt``) and divides by S0 (``gpdm_divide``), and in parallel takes
   the angle by CORDIC (``gpdm_atan``).
8. ``gpdm_axis_out`` packs two results a beat into an eight-beat FIFO. The
   stall is taken from the FIFO's registered fill level, so ``m_axis_tready``
   never fans out into the pipeline.

From the window on, the pipeline moves every cycle that it is not stalled, and
a valid bit marks the stages that hold a pixel pair. The input queue, the line
buffer sequencer and the window's column register move only on beats.

Notation
--------

A window sample is ``I(dr, dc)``, the 12-bit pixel at row offset ``dr`` and
column offset ``dc`` from the pixel being computed (the centre), after border
substitution. Offsets run from -3 to 3 for each pixel. Division ``/`` of
integers in formulas below is floor division and ``>>`` is an arithmetic shift
(floor for negative values). ``clamp(x, a, b)`` limits ``x`` to ``[a, b]``.

The missing angles of a pixel are named by where their samples lie:

* H, the angle of the horizontal neighbours: ``dr`` even, ``dc`` odd;
* V, the angle of the vertical neighbours: ``dr`` odd, ``dc`` even;
* D, the angle of the diagonal neighbours: ``dr`` odd, ``dc`` odd.

The centre's own angle C has ``dr`` and ``dc`` even. Which angle is H, V, D or
C depends on the pixel's row and column parity:

.. list-table::
   :header-rows: 1

   * - pixel
     - C
     - H
     - V
     - D
   * - even row, even column
     - 90
     - 45
     - 135
     - 0
   * - even row, odd column
     - 45
     - 90
     - 0
     - 135
   * - odd row, even column
     - 135
     - 0
     - 90
     - 45
   * - odd row, odd column
     - 0
     - 135
     - 45
     - 90

Borders
-------

Rows above 0 or below ``HEIGHT - 1`` and columns left of 0 or right of
``WIDTH - 1`` are substituted inside the window. Let ``n`` be the number of
valid rows (or columns) on one side of the centre, at most 3, and ``d`` (1 to
3) the distance of a missing sample on that side (``d > n``). By
``BORDER``:

.. list-table::
   :header-rows: 1

   * - mode
     - substitute at distance ``d``
   * - 0, 3 mirror
     - the sample at distance ``2n - d`` on the same side (a negative value
       means the other side), that is, reflected about the last valid row
   * - 1 replicate
     - the sample at distance ``n`` if ``d - n`` is even, else ``n - 1``
       (where ``n`` is 0, distance -1 means one sample on the other side):
       the nearest valid sample of the same angle
   * - 2 zero
     - 0

Both substitutions keep the mosaic's parity, so a substitute always has the
angle of the sample that it replaces. Columns are substituted first, then rows,
so a corner sample is both. For the pair, the column counts are taken once: the
valid columns left of the even pixel and right of the odd pixel. Because
``HEIGHT`` is at least 4 and ``WIDTH`` at least 16, every substitute lies
inside the frame.

Guide and residuals
-------------------

The guide at offset ``p`` is the 3 x 3 binomial sum

``Gs(p) = sum over i, j in {-1, 0, 1} of w(i) * w(j) * I(p + (i, j))``, with
``w(-1) = w(1) = 1`` and ``w(0) = 2``.

It is 16 times a local mean in which every angle has the same weight (a quarter
each), so it follows intensity and not polarization. ``Gs`` is 16 bits
unsigned. The residual of a sample is ``R(q) = 16 * I(q) - Gs(q)``, 18 bits
signed. Guide values are needed within two of the centre, so the window of
three is enough.

Gradients and direction
-----------------------

Directions are numbered ``k = 0 .. EDGE_DIRECTIONS - 1`` with these steps
``u(k)`` (row, column):

.. list-table::
   :header-rows: 1

   * - k
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - u(k)
     - (0, 1)
     - (1, 0)
     - (1, 1)
     - (1, -1)
     - (1, 2)
     - (2, 1)
     - (2, -1)
     - (1, -2)

The gradient of missing angle X along direction k is the sum of four absolute
differences between samples of angle X that lie ``2 u(k)`` apart:

``g(X, k) = sum over the four pairs (a, b) of |I(a) - I(b)|``, 14 bits.

The pairs are found by a fixed rule. Take every pair ``(a, a + 2 u(k))`` with
both ends inside the 7 x 7 window and ``a`` of angle X. Sort by the squared
distance of the pair's midpoint from the centre, then by ``a``'s row, then by
``a``'s column, all ascending. Take the first four, repeating from the start of
the list where there are fewer than four. The resulting table, as
``model/gpdm_model.py`` prints it (``python3 model/gpdm_model.py --pairs``),
lists ``a`` and ``b`` as (row, column):

.. code-block:: text

   H 0: (0,-1)(0,1)    (-2,-1)(-2,1)  (0,-3)(0,-1)   (0,1)(0,3)
   H 1: (-2,-1)(0,-1)  (-2,1)(0,1)    (0,-1)(2,-1)   (0,1)(2,1)
   H 2: (-2,-1)(0,1)   (0,-1)(2,1)    (-2,-3)(0,-1)  (-2,1)(0,3)
   H 3: (-2,1)(0,-1)   (0,1)(2,-1)    (-2,-1)(0,-3)  (-2,3)(0,1)
   H 4: (-2,-3)(0,1)   (-2,-1)(0,3)   (0,-3)(2,1)    (0,-1)(2,3)
   H 5: (-2,-1)(2,1)   (-2,-3)(2,-1)  (-2,1)(2,3)    (-2,-1)(2,1)
   H 6: (-2,1)(2,-1)   (-2,-1)(2,-3)  (-2,3)(2,1)    (-2,1)(2,-1)
   H 7: (-2,1)(0,-3)   (-2,3)(0,-1)   (0,1)(2,-3)    (0,3)(2,-1)
   V 0: (-1,-2)(-1,0)  (-1,0)(-1,2)   (1,-2)(1,0)    (1,0)(1,2)
   V 1: (-1,0)(1,0)    (-3,0)(-1,0)   (-1,-2)(1,-2)  (-1,2)(1,2)
   V 2: (-1,-2)(1,0)   (-1,0)(1,2)    (-3,-2)(-1,0)  (-3,0)(-1,2)
   V 3: (-1,0)(1,-2)   (-1,2)(1,0)    (-3,0)(-1,-2)  (-3,2)(-1,0)
   V 4: (-1,-2)(1,2)   (-3,-2)(-1,2)  (1,-2)(3,2)    (-1,-2)(1,2)
   V 5: (-3,-2)(1,0)   (-3,0)(1,2)    (-1,-2)(3,0)   (-1,0)(3,2)
   V 6: (-3,0)(1,-2)   (-3,2)(1,0)    (-1,0)(3,-2)   (-1,2)(3,0)
   V 7: (-1,2)(1,-2)   (-3,2)(-1,-2)  (1,2)(3,-2)    (-1,2)(1,-2)
   D 0: (-1,-1)(-1,1)  (1,-1)(1,1)    (-1,-3)(-1,-1) (-1,1)(-1,3)
   D 1: (-1,-1)(1,-1)  (-1,1)(1,1)    (-3,-1)(-1,-1) (-3,1)(-1,1)
   D 2: (-1,-1)(1,1)   (-3,-1)(-1,1)  (-1,-3)(1,-1)  (-1,1)(1,3)
   D 3: (-1,1)(1,-1)   (-3,1)(-1,-1)  (-1,-1)(1,-3)  (-1,3)(1,1)
   D 4: (-1,-3)(1,1)   (-1,-1)(1,3)   (-3,-3)(-1,1)  (-3,-1)(-1,3)
   D 5: (-3,-1)(1,1)   (-1,-1)(3,1)   (-3,-3)(1,-1)  (-3,1)(1,3)
   D 6: (-3,1)(1,-1)   (-1,1)(3,-1)   (-3,-1)(1,-3)  (-3,3)(1,1)
   D 7: (-1,1)(1,-3)   (-1,3)(1,-1)   (-3,1)(-1,-3)  (-3,3)(-1,-1)

For each missing angle, the chosen direction is the ``k`` with the smallest
``g(X, k)``, the lowest ``k`` on a tie. The pixel is flat for X when
``max_k g(X, k) - min_k g(X, k) < FLAT_THRESHOLD`` (of the frame's sampled
configuration).

Interpolation
-------------

Each missing angle X and direction k has two sample offsets ``p1`` and ``p2``
of angle X. The estimate uses the four samples ``p1, -p1, p2, -p2``:

``E = clamp((4 * Gs(0) + R(p1) + R(-p1) + R(p2) + R(-p2) + 32) >> 6, 0, 4095)``

The sum before the shift is 21 bits signed. A flat pixel uses the flat entry.
The table below is binding. Its entries were chosen among the offsets of
angle X within two of the centre as those lying nearest a line through the
centre along the direction, preferring the nearest samples and averaging two
pairs where no single pair stands out:

.. list-table::
   :header-rows: 1

   * - k
     - H: p1, p2
     - V: p1, p2
     - D: p1, p2
   * - 0
     - (0,1), (0,1)
     - (1,2), (1,-2)
     - (1,1), (1,-1)
   * - 1
     - (2,1), (2,-1)
     - (1,0), (1,0)
     - (1,1), (1,-1)
   * - 2
     - (0,1), (2,1)
     - (1,0), (1,2)
     - (1,1), (1,1)
   * - 3
     - (0,1), (2,-1)
     - (1,0), (1,-2)
     - (1,-1), (1,-1)
   * - 4
     - (0,1), (0,1)
     - (1,2), (1,2)
     - (1,1), (1,1)
   * - 5
     - (2,1), (2,1)
     - (1,0), (1,0)
     - (1,1), (1,1)
   * - 6
     - (2,-1), (2,-1)
     - (1,0), (1,0)
     - (1,-1), (1,-1)
   * - 7
     - (0,1), (0,1)
     - (1,-2), (1,-2)
     - (1,-1), (1,-1)
   * - flat
     - (0,1), (0,1)
     - (1,0), (1,0)
     - (1,1), (1,-1)

The measured angle C is the centre sample ``I(0, 0)`` itself.

Stokes
------

With the four intensities ``I0, I45, I90, I135`` placed by the angle table:

* ``S0 = (I0 + I45 + I90 + I135) >> 1``, 0 to 8,190;
* ``S1 = I0 - I90``, -4,095 to 4,095;
* ``S2 = I45 - I135``, -4,095 to 4,095.

The clamp of the estimates keeps S1 and S2 within 13 bits signed, so the root
below fits 13 bits.

Polarization results
--------------------

Degree. ``M = S1 * S1 + S2 * S2`` (25 bits). ``Q = floor(sqrt(M))`` (13 bits,
at most 5,791). Then:

* ``degree = 0`` where ``S0 = 0``;
* ``degree = 1024`` where ``Q >= S0``;
* otherwise ``degree = (Q * 1024) / S0``, below 1,024.

The root is a 13-step restoring square root and the quotient a 10-step
restoring division, one step a stage.

Angle. The angle is ``atan2(S2, S1) / 2`` mapped to 0 to 180 degrees, which is
``atan2(S2, S1)`` as an 11-bit binary angle (2,048 a full turn). It is computed
by a vectoring CORDIC on integers:

1. ``x = S1 * 16``, ``y = S2 * 16`` (18 bits signed), ``z = 0`` (16 bits, 65,536
   a turn). If ``x < 0``: ``x = -x``, ``y = -y``, ``z = 32768``.
2. For ``i = 0 .. 13``: if ``y >= 0``: ``x, y, z = x + (y >> i), y - (x >> i),
   z + A(i)``; else ``x, y, z = x - (y >> i), y + (x >> i), z - A(i)``. All
   updates are simultaneous, from the old values. ``x`` (at most 152,587) and
   ``y`` never overflow 19 and 18 bits signed; ``z`` is 16 bits and wraps.
   The step angles are ``A(i) = round(65536 * atan(2^-i) / (2 pi))``: 8192,
   4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1.
3. ``angle = ((z + 16) >> 5) mod 2048``.

The angle is 0 where ``S0 = 0``, where ``S1 = S2 = 0``, and where ``degree <
DOLP_THRESHOLD``. The CORDIC loses accuracy on short vectors, since ``x >> i``
becomes 0 in the late steps: the angle is within 1.5 codes of the exact value
where ``S1 * S1 + S2 * S2`` is at least 4,096, within 3.1 codes from 256, and
within 25 codes below that (``S1 = 1, S2 = 0`` gives 25). Such pixels carry a
degree near 0, and ``DOLP_THRESHOLD`` is the means to suppress their angle.

The degree and angle pipelines have the same length, and S0, S1 and S2 are
delayed to meet them at the output.

Line buffer
-----------

Twelve ``fakeram_256x128`` macros form four banks of three macros side by side
(384 bits, 312 used). A word holds four columns ``4w .. 4w + 3`` of six lines.
Slot ``s`` (0 newest, 5 oldest) takes bits ``[52 s + 51 : 52 s]``, and within a
slot pixel ``j`` (column ``4w + j``) takes 13 bits ``[13 j + 12 : 13 j]``, the
12-bit value below its odd-parity bit. Bits 312 to 383 are written 0 and never
read. Word ``w`` lies in bank ``w mod 4`` at macro address ``w / 4``; bits
``[127:0]`` of the word are in macro column 0, ``[255:128]`` in column 1,
``[383:256]`` in column 2. Macro ``3 * bank + column`` is numbered as in the
BIST fail map.

Word pointer. The sequencer keeps one word pointer that runs through words 0
to ``WIDTH / 4 - 1`` and wraps, one word every two beats, whatever frame the
beats belong to. Each frame's column 0 lies at the word where the pointer was
at its start of frame (its origin), so a frame that starts in step with a flush
stores its columns rotated. Every word is read and written exactly once per
pass of the pointer, so slot ``s`` of a word always holds the line written
``s + 1`` passes before.

Access schedule. Each beat issues at most one macro access, in the cycle after
the beat enters the sequencer. The first beat of a word (even beat) reads the
next word. The second beat (odd beat) writes its own word back, shifted, with
its four new pixels in slot 0. No macro is ever asked for two accesses in one
cycle, whatever the width, the gaps or the stalls. An assertion in the
sequencer checks it. Read data are registered through the 4:1 bank select one
cycle after the read, and the window takes them from there, at the earliest
two cycles after the read.

After reset, after memory BIST and whenever a frame of another width starts,
the pointer returns to word 0 with no extra read. The word registers then hold
stale data for the frame's first word, which no output uses, since a frame
that starts from idle takes no line above its own row 0 and checks no parity
there. A width change costs one cycle, which the input queue absorbs.

Parity. Each pixel is stored with odd parity. At the beat that takes a word's
first column pair into the window, slot ``s`` is checked when the line that it
holds is a line of the frame being output or of the frame being input at that
beat. If any of the four pixels of a checked slot fails parity, parity counter
``s`` counts one. Placeholder lines written by the flush, lines of abandoned
frames, lines of older frames and whatever reset, power-up or BIST left are
never checked.

Frames and the flush
--------------------

Output row ``R`` of a frame needs input row ``R + 3``, and output pair ``J``
(columns ``2J`` and ``2J + 1``) needs input columns up to ``2J + 4``. The beat
that brings input pair ``j`` of row ``r`` completes output pair ``j - 2`` of row
``r - 3`` for ``j >= 2``, and pair ``WIDTH / 2 - 2 + j`` of row ``r - 4`` for
``j`` of 0 and 1.

After the frame's last beat, the engine runs flush beats on its own, one a
cycle, for three more lines and two beats. Flush beats read as usual and write
placeholder pixels (value 0, valid parity). A start of frame can arrive in any
cycle of the flush. If its sampled width equals the flushing frame's, it joins
at the next word boundary (at most one beat later, which the input queue
absorbs), and from then on each of its beats is also a flush beat: it reads the
old frame's lines for the flush output and writes the new frame's pixels. The
flush then advances only on the new frame's beats. If the input queue holds
no beat of the new frame for more than ``FLUSH_TIMEOUT`` counted cycles in this
state, it is abandoned and the flush goes on alone. A cycle stalled by output
back-pressure is not counted and does not end the pause. A start of frame
whose width differs waits in the input queue until the flush ends.

The border codes of each output pair come from its own frame's row and column
counts, and its configuration from its own frame's sampled set. The sampled
configurations sit in four banks indexed by a two-bit frame tag that travels
with every pixel pair, so a frame's last rows use its own border mode and
thresholds even while the next frame is being input.

Latency
-------

Cycles from the first pixel of a frame at the input pins (for a start that
waited for the flush of another width, from the end of that flush) to its
result at the output pins, with no back-pressure and input every cycle:

.. list-table::
   :header-rows: 1

   * - part
     - cycles
   * - three lines and two beats of look-ahead
     - 3 x WIDTH / 2 + 2
   * - input register, input queue, sequencer
     - 3
   * - window column register, border substitution
     - 2
   * - guide rows and columns, residuals
     - 3
   * - gradients, direction select
     - (within the guide and residual stages)
   * - interpolation sum, clamp
     - 2
   * - Stokes
     - 1
   * - square and add
     - 2
   * - root (13), divide (10), result select
     - 24
   * - output FIFO register
     - 1
   * - total beyond the line times
     - about 40, against the limit of 64

The exact figure is measured by the testbench on every run.

Size
----

``EDGE_DIRECTIONS`` (2 to 8) sets the number of gradients and estimates per
missing angle. It moves the cell count and never the throughput. It is set in
``rtl/gyulor_pdm.sv`` from the first synthesis, to bring the cell count nearest
50,000.

Clocks and clock gating
-----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - modes
   * - ``core_clk``
     - port ``core_clk``
     - 909 ps
     - func, mbist
   * - ``lite_clk``
     - port ``lite_clk``, the core clock divided by two outside
     - 1,818 ps
     - func, mbist
   * - ``scan_clk``
     - ports ``core_clk`` and ``lite_clk``, both driven by the tester
     - 10 ns
     - shift

Only the register file runs on ``lite_clk``. Paths between the clocks are
ordinary single-cycle paths: the core samples the configuration at start of
frame, and the register file reads the core's status, error flags and parity
counters. Because the two clock pins are driven by separate branches of the
chip's tree, those paths carry 20 ps of extra setup and hold uncertainty (47
and 28 ps), which the integration notes state as a limit on the chip.

The kit has no flip-flop with an enable, so registers that hold during a stall
are clocked through ``gpdm_clock_gate``, the kit's integrated clock gate. Each
pipeline unit has one gate on ``advance``, the window's column register and
the line buffer's word registers have gates on their own enables, 22 gates in
all. In scan shift every gate is opened by its test pin. The trees are built
with ``core_clk`` entering at the inner corner of the L, where no sink lies
farther than about 290 um, and ``lite_clk`` on the south edge with its short
tree padded to the core tree's insertion. The limits are 350 ps of insertion
for ``core_clk``, 420 ps for ``lite_clk`` and 80 ps of skew.

Timing budgets
--------------

The read path from a macro is the tightest fixed path. Of the 909 ps, 27 ps go
to uncertainty and 240 ps to the macro's access (218 ps with the 10% derate of
a typical-only view), leaving about 640 ps for the read bus, the 4:1 bank
select (one AND-OR level) and the register's setup. The farthest read pin is
about 250 um of wire from the bank-select register, about 120 ps buffered.

Port budgets count from the mean clock arrival at the registers. The input
stream's 360 ps leaves about 520 ps inside the block for the pin register,
which stands next to the pins on the notch's inner edge. The output stream
leaves 455 ps, enough for the output FIFO's head register beside the east pins
and a reset gate. The register port has 820 ps of its 1,818 ps each way.

Floorplan
---------

The outline is an L whose bounding box is three times as tall as it is wide,
with the northwest quarter left to the sensor receiver. Its width ``W`` follows
from the synthesized area at the starting utilization of 52%: the core is the
L less a 2.16 um margin, ``(W - 2m)(1.5W - 2m) + (W/2 - 2m) 1.5W``, and must
hold the standard cells and the twelve macros (16,854 um2 by their LEF size)
at 52%. For the 7,914 um2 of run r03 this gives ``W`` = 149.58 um, a die of
149.58 by 448.74 um with a 74.79 by 224.37 um notch. The two macro rows need
143 um of width, so utilization, not the macros, sets the die.

.. list-table::
   :header-rows: 1

   * - region
     - box (um, at W = 149.58)
     - holds
   * - south strip
     - x 2 to 148, y 2 to 14
     - register file, memory BIST, test control, reset synchronizers
   * - macro array
     - x 2 to 148, y 15.1 to 183.4
     - twelve macros in two rows of six, each with a 6 um pin channel on its
       west side for its wrapper and hold buffers
   * - line buffer strip
     - x 2 to 148, y 184.4 to 222.2
     - input queue, sequencer, write path, bank select
   * - upper long leg
     - x 77 to 148, y 222.2 to 446.6
     - window, guide, gradients, interpolator, Stokes, degree and angle
       pipelines, output FIFO

The lower row holds banks 0 and 1 (west and east three macros), the upper row
banks 2 and 3. Every macro stays unrotated, so its pins on the west edge keep
their M4 tracks. Macro rows stand on multiples of 2.16 um, where the M4 tracks
and the cell rows meet. The regions hold their units for a first global
placement and are then released, so that timing-driven placement and later
buffers can use the whole core.

Pins. ``core_clk`` and ``core_rst_n`` are lowest on the notch's inner
vertical edge (the inner corner), the input stream just above them, low on that
edge next to the line buffer strip. The output stream is on the east edge of
the upper leg, beside the output FIFO. The register port, test pins,
``lite_clk`` and ``lite_rst_n`` are on the south edge. Pins are on M4 on
vertical edges and M5 on horizontal ones.

Power grid. M1 and M2 rails follow the rows, and straps on M5 to M9 feed them
from the bumps. The grid, its drop budget and the hot-spot straps are in
"Power grid and static drop" below.

Scan. The flip-flops are swapped for scan flip-flops after the floorplan and
stitched by location after the first global placement into 16 chains: 15 of
about 840 ``core_clk`` flip-flops and one of the 143 ``lite_clk`` flip-flops.
The kit's scan flip-flop has only an inverted output, so each stage inverts.

Power grid and static drop
--------------------------

The block takes its supply from the chip's bumps, which stand at a 50 um pitch
from (25, 25) um over the block, VDD and VSS in a checkerboard (VDD at
(25, 25) um), each with a 16 by 16 um pad that lands on the M9 straps beneath
it. The pattern is the chip's and is not ours to move. Static drop is judged at
the typical corner (0.7 V) with the power that the power-virus workload
sustains, over its stream from the first output beat to the last (see
"Power-virus workload" below). The specification allows 3% at 1.25 times that
power, and drop scales with current, so the bar at the workload's own power is
2.4%, or 16.8 mV on each rail.

Budget. Over the workload's stream the block draws 70.2 mW (run r16), of
which the twelve macros take 18.3 mW (the specification's 1.5 mW each and the
switching of their read data), so each rail carries about 100 mA. The kit's fakeram Liberty has placeholder
energy tables and leakage, so the sign-off reads a copy without them and adds
the 1.5 mW. The upper leg draws about three quarters of the standard cells'
current from one whole bump column a rail (x = 125 um) and the inside halves
of the pads at x = 75 um, which the notch cuts (run r06). Almost nothing comes
up through the waist, so the upper leg has to be fed from its own bumps, and
the drop there is the one to budget.

Grid. Each level is sized for the current that it carries and the tracks that
it may take:

.. list-table::
   :header-rows: 1

   * - level
     - straps
     - reason
   * - M1, M2
     - rails on every row, 18 nm, joined along their length
     - the cells' own rails
   * - M5
     - 0.12 um at 5.4 um, V2 to V4 stacked at every rail
     - short rail runs; M5 is a main vertical signal layer
   * - M6, M7
     - 0.288 and 0.544 um at 21.6 um
     - sparse, since the window's fanout and the 384-bit read buses need
       their tracks
   * - M8, M9
     - 1.6 um at 8 um, two of each net under every pad
     - supply only, so as wide as the spacing rules of wide metal allow
       across the pad

The M7 and M9 offsets put a pair of each just inside the notch's vertical
edge. Without that the upper leg had no M7 within 17 um of its west edge, and
the VSS pads cut by the notch reached only 0.64 um of one strap (run r06).
Each bump is fed along every M9 strap of its net under its pad.

Where the drop sits. Run r06 split the drop along the worst paths by level:
M5 and M6 take about half of it, because a cell's current runs up to 10.8 um
along each before it reaches the next level, and M8 and M9 a quarter to a
third. The vias take 7% to 12% and the rails 2% to 8%. With the base grid the
upper leg stays over the bar (run r16: 3.01%, 21.1 mV on VDD, 2.65%, 18.5 mV on
VSS, at leaf clock buffers of the gradient and window units).

Hot-spot straps. The hot-spot straps are a late, metal-only ECO on the routed
database (``eco/hotspot_straps.tcl``, ``make handoff``). Over the upper leg and
one base pitch below the waist it adds an M6 and an M7 pair between each two
pairs of the base grid, which halves both pitches there, with the vias down to
M5 and up to M8. M6 and M7 also carry signals, and the specification allows
the late straps no cost in timing, so the straps move no wire and keep off the
nets that set the worst slack. Each strap is cut into the parts that keep
0.1 um from every signal wire of its layer, 1 um from every clock wire of its
layer, and 0.5 um in plan view from any wire of a critical net. The critical
nets are found by timing the frozen layout at both corners: the data nets of
the endpoints within 5 ps of the worst setup slack and 1 ps of the worst hold
slack, and the clock nets from the port to their registers. A part stays only
where it crosses a strap of its own net on M5 or M8, so that it has vias. Each
pair stands at least 2 um from the base pairs, where the most of it is kept,
and then nearest the half pitch. Halving M6 and M7 shortens the current's run
along M5 and M6 and halves the current in each strap, which the estimates of
r06 put at about 10 mV of the upper leg's drop.

Result. With the straps the drop is 2.24% (15.7 mV) on VDD and 2.28%
(15.9 mV) on VSS at 70.2 mW (run r16), against 3.01% and 2.65% before them,
which leaves 0.16% of the 2.4% in hand on VDD and 0.12% on VSS (1.1 and
0.9 mV). The
worst VDD pin is a ``core_clk`` buffer at (108.5, 293.5) um in the upper leg.
The worst VSS pin lies at (75.1, 165.8) um, between the upper row's macros and
below the region of the straps. 1,811 um of the 2,875 um of
strap that the pairs would have at full length stands, in 158 parts with 450
vias. No signal net is routed again, and the worst setup and hold slack of
every mode equal those of the frozen layout to the picosecond's thousandth
(r14). Over the whole run, fill of the first lines included, the same
straps gave 2.10% and 2.08% at 66.9 mW (r14, r15).

Speed grade 1.25 GHz
--------------------

The block also comes in a 1.25 GHz grade (800 ps), for a processor whose
12-megapixel four-angle sensor runs at 180 frames per second. That sensor
gives 12e6 x 180 / 2 = 1.08e9 beats a second. At 160 frames per second the
1.1 GHz grade has 14.6% more cycles than beats (1.1e9 against 0.96e9), which
is the allowance for blanking, and the same allowance at 180 frames per second
asks for 1.08e9 x 1.146 = 1.238 GHz.

The grade goes into the same slot of the processor, so all that the
neighbours see stays as it is: the outline of 149.58 by 448.74 um, the pins
and their edges, the macros and their places, the interfaces, the register
map, the modes and the latency limit in cycles. The port delays are set by the
neighbours' own timing and wires, so they stay the same in ns. The clock
uncertainties (27 ps setup, 8 ps hold), scan shift at 100 MHz and the clock
tree limits (80 ps of skew, 350 ps of insertion for ``core_clk`` and 420 ps
for ``lite_clk``) stay as well. Everything else in this specification holds
for the grade, except what this section gives.

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - 1.1 GHz grade
     - 1.25 GHz grade
   * - ``core_clk``
     - 909 ps
     - 800 ps
   * - ``lite_clk`` (``core_clk`` divided by two)
     - 1,818 ps
     - 1,600 ps
   * - ``scan_clk``
     - 10 ns
     - 10 ns

Each reset pin must reach its synchronizer within one period of its own
clock, counted from the pin, which is now 800 ps for ``core_rst_n`` and
1,600 ps for ``lite_rst_n``.

Timing budgets
~~~~~~~~~~~~~~

We take the budgets of "Timing budgets" again at 800 ps. Because the port
delays keep their values in ns, the block loses the whole 109 ps of each
``core_clk`` period (218 ps of each ``lite_clk`` period) on its side of every
port. The test pins keep 40% of the period outside.

.. list-table::
   :header-rows: 1

   * - path
     - period
     - taken outside the block or by the macro
     - left in the block
   * - macro read data to the bank-select register
     - 800 ps
     - 27 ps uncertainty, 240 ps access (218 ps with the 10% derate)
     - 533 ps for the read bus, the 4:1 select and setup
   * - input stream, pin to the pin register
     - 800 ps
     - 27 ps uncertainty, 360 ps input delay
     - 413 ps
   * - output stream, clock to pin
     - 800 ps
     - 27 ps uncertainty, 455 ps output delay
     - 318 ps
   * - register port, each way
     - 1,600 ps
     - 27 ps uncertainty, 820 ps
     - 753 ps
   * - test pins except chain 15
     - 800 ps
     - 27 ps uncertainty, 320 ps (40%)
     - 453 ps
   * - ``test_scan_in[15]``, ``test_scan_out[15]``
     - 1,600 ps
     - 27 ps uncertainty, 640 ps (40%)
     - 933 ps

The farthest read pin still needs about 120 ps of buffered wire, the select
and setup, so the 533 ps leave the memory floorplan as it is. That figure
rests on the macro's typical-only view and is an estimate.

The logic is the harder part. The worst path of the 1.1 GHz layout takes
851 ps at SS (909 ps less 27 ps of uncertainty less 31 ps of slack), and at
800 ps it has 773 ps, so the logic had to get about 9% faster. Synthesis
already maps the 1.1 GHz grade to RVT and LVT, and the worst gradient paths
are LVT there. We therefore planned three measures, in this order: SLVT cells
on the critical paths (15% to 19% faster than LVT a cell at SS), sizing and
placement, and then pipeline stages in the units that the placed timing names.
The specification allows SLVT in at most 25% of the instances. A filler must
match the implant of its neighbours, so the grade fills its rows with SLVT
fillers as well as RVT and LVT ones.

Run r19 synthesized the unchanged RTL for 800 ps and placed it with ideal
clocks. Asked for 800 ps, synthesis builds the guide and gradient sums with
wider carry networks, so it finds part of the 9% by itself. Run r20 is the
grade's first full layout. Its figures come from the router's own timing on
its own extraction, not from the sign-off, and every path through a macro in
them is an estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - worst setup slack at placement, SS, RVT and LVT
     - +12.7 ps, 50,453 cells
     - r19
   * - worst setup slack at placement, SS, with SLVT
     - +30.8 ps, 49,732 cells
     - r19
   * - SLVT share
     - 11.4% of the logic cells, 9.3% of all instances
     - r19
   * - utilization at the floorplan
     - 51.9%
     - r19, r20
   * - routing violations
     - 0
     - r20
   * - worst setup slack, SS
     - +23.0 ps
     - r20
   * - worst hold slack, FF
     - +9.7 ps
     - r20
   * - ``core_clk`` insertion at SS
     - 221 to 253 ps (skew 32 ps)
     - r20
   * - ``lite_clk`` insertion at SS
     - 232 to 235 ps, with 9 balance buffers
     - r20

In both trials of r19 the worst endpoints lie in the guide's vertical sums and
the gradient's four-term sums, as in release 1.2. The grade synthesizes with
RVT, LVT and SLVT.

Pipeline stages and latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~

No unit misses at placement (run r19), so no pipeline stage is added. The
grade keeps the RTL of release 1.2, its cell count and its latency of 6,184
cycles at a width of 4,096 (run r17) against the limit of 3 x 4,096 / 2 + 64
= 6,208 cycles. That is 4.95 us at 800 ps, against 5.62 us at 909 ps.

The limit leaves 24 cycles for stages that a later change might add, and each
matched stage costs one. A stage must be matched on every path up to the next
merge point, because the parallel paths there are aligned only by their depth.
The gradient unit has no valid bit of its own and meets the guide at the
interpolator, so a register in the gradient's four-term sums needs one in the
guide. Otherwise pair n would be interpolated with the direction of pair
n - 1. Likewise, the angle takes S1 and S2 from a tap of the degree path's
delay line and meets the degree at the output packing, so a stage in the root
or divide needs the tap moved or a stage in the arctangent.

Power and grid
~~~~~~~~~~~~~~

We plan the grade's power from release 1.2's. Over the virus stream the
1.1 GHz block draws 70.23 mW, of which the macros take 18.27 mW (run r16,
sign-off), so the cells take 51.96 mW. Their power scales with the clock,
which gives 51.96 x 909 / 800 = 59.0 mW at 800 ps. The specification's
1.5 mW a macro at full access holds at 1.1 GHz and scales with the access
rate to 1.705 mW, and the locked limits of the grade take 1.71 mW, or 20.5 mW
for the twelve. The grade thus draws about 80 mW against 70.2 mW, before the
SLVT leakage and larger cells add to it. These figures are estimates, since
the macro's power is not characterized.

Static drop scales with the current. Release 1.2's worst VSS pin, at (75.1,
165.8) um between the upper row of macros and below the hot-spot straps, has
15.9 mV at 70.2 mW, so at about 80 mW it reaches 18.0 mV (2.58%) against the
bar of 16.8 mV (2.4%). The upper leg's worst VDD pin, with the straps,
reaches about 17.8 mV. Straps added over the upper leg alone would therefore
leave the lower leg over the bar.

The grade's grid (``flow/grade_1250/pdn.tcl``) is built for that current
across the whole L, over the macro array and the waist as well as the upper
leg, from the floorplan on:

.. list-table::
   :header-rows: 1

   * - level
     - 1.1 GHz grade
     - 1.25 GHz grade
   * - M1, M2
     - rails on every row
     - the same
   * - M5
     - 0.12 um at 5.4 um, over the macros at 5.2 um
     - the same
   * - M6, M7
     - 0.288 and 0.544 um at 21.6 um, halved over the upper leg by the
       hot-spot ECO
     - 0.288 and 0.544 um at 10.8 um over the whole L
   * - M8, M9
     - 1.6 um at 8 um
     - the same
   * - late straps
     - hot-spot ECO on the routed database
     - none

The halved pitch keeps every strap of the 1.1 GHz grid, the M7 pair just
inside the notch's edge included, and adds a pair between each two, as the
hot-spot ECO did in the upper leg alone. Run r06 found about half of the drop
in M5 and M6, and put the halving of M6 and M7 at about 10 mV of the upper
leg's drop. The added straps take M6 and M7 tracks from the read buses and the
window's fanout, but they are there from the floorplan on, so placement and
routing see them and no late change can cost timing. The grade's hand-off
database is its final layout. Both rails must stay under 16.8 mV with margin.
The drop was estimated by the sign-off on the grade's first routed database
(run r20). The virus stream draws 81.7 mW there, 61.2 mW of it in the cells,
and the worst pins drop 14.2 mV (2.03%) on VDD and 12.5 mV (1.78%) on VSS,
both in the upper leg over the guide and gradient units. Below the waist no
pin drops more than 9.8 mV. These rest on the macro's estimated power.

Floorplan
~~~~~~~~~

The outline is fixed, so utilization at the floorplan follows from the
grade's cells and is recorded, not set. It is 51.9% in runs r19 and r20,
against the 52% of release 1.2. Above about 60% the upper leg's routing is at
risk, and the architecture is reconsidered before the flow goes on. The
grade's floorplan check fails above 60% and holds the die to the slot's width
of 149.58 um, besides the L, the pin edges and the macros' rows and sides that
it checks for both grades.

Building the grade
~~~~~~~~~~~~~~~~~~

Both grades build from one checkout. ``make GRADE=1250 <target>`` builds the
1.25 GHz grade, and the default, ``GRADE=1100``, builds release 1.2 exactly as
before. The grade reads its own files and builds in its own folder, so both
grades can stand side by side:

.. list-table::
   :header-rows: 1

   * - item
     - 1.1 GHz grade
     - 1.25 GHz grade
   * - design description (RTL files, clocks)
     - ``design.json``
     - ``design_1250.json``
   * - constraints by mode
     - ``constraints/``
     - ``constraints/grade_1250/``
   * - power grid
     - ``flow/pdn.tcl``
     - ``flow/grade_1250/pdn.tcl``
   * - sign-off configuration
     - ``signoff/gyulor_pdm.toml``
     - ``signoff/gyulor_pdm_1250.toml``
   * - locked limits
     - ``signoff/gyulor_pdm.limits.toml``
     - ``signoff/gyulor_pdm_1250.limits.toml``
   * - threshold voltages
     - RVT, LVT
     - RVT, LVT, SLVT
   * - build folder
     - ``build/``
     - ``build/grade_1250/``

The grade's design description lists the same RTL files as the 1.1 GHz
grade's. A unit that the grade had to change would get its own file for the
grade with the same module name, listed in place of the shared one. Of the
grade's constraints, ``clocks.sdc``, ``ports.sdc`` and ``resets.sdc`` carry the
periods, test pin delays and reset bounds given above, and the other files are
those of the 1.1 GHz grade. The sign-off level of the grade is
``gyulor_pdm_1250``, with the same modes, clocks and port names. The testbench
is release 1.2's, unchanged, and both grades must pass it. CI carries each
grade through global placement, and ``make signoff`` of the 1.1 GHz grade goes
on to sign off the 1.25 GHz grade.

The grade's layout times on parasitics that agree with the sign-off's
extraction. The router's own extraction with the kit's rules reads about 15%
more capacitance a net than the sign-off's, and its estimates before routing
about 31% more, so release 1.2's flow repairs paths that are not short. The
grade names a copy of the rules whose capacitance is scaled layer by layer,
sets the via resistances that the sign-off counts, and fits the per-layer
values of its global-route estimates, from the first stage on (run r18).
``make GRADE=1250 check-parasitics`` compares the final DEF's extraction and
global-route estimates with the sign-off's net by net, and fails above 3% at
the median. On the release layout both read within 0.4% for capacitance and
2% for resistance (run r22), and the router's final slack came within 2.6 ps
of the sign-off's (run r21).

Keeping release 1.2
~~~~~~~~~~~~~~~~~~~

Release 1.2's hand-off configuration holds absolute goals on the rebuilt
1.1 GHz layout (functional setup slack at least +31.265 ps, hold at least
+9.905 ps), so any change in that rebuild could fail them even where the
netlists are equal. ``make check-release-files``, in CI, holds the 1.1 GHz
build to release 1.2 in three ways:

* Every file that only the 1.1 GHz grade reads must equal release 1.2's byte
  for byte.
* The shared scripts that gained a grade variable (the floorplan script that
  sources the grid named by the grade, the floorplan check with its slot width
  and utilization bound, and the flow settings) must equal release 1.2's but
  for that patch.
* The commands that make runs for the 1.1 GHz build must equal those of
  release 1.2, compared as a dry run.

The check must reject a tree whose ``constraints/clocks.sdc`` has an 800 ps
core clock (``make check-release-files-bad``). The routing, ECO and final
scripts take their filler cells from the grade, and for the 1.1 GHz grade that
is the same RVT and LVT list as before. ``make signoff`` of the 1.1 GHz grade
then shows the same by repeating release 1.2's verdicts and figures.

Frame counters (release 2.1)
----------------------------

Release 2.1 adds ``FRAME_COUNT`` and ``CONTROL[1]`` (see the Gyulor-PDM
interface, section "Frame counters") to both grades as a functional ECO on
their release 2.0 hand-off databases. The outline, the pins, the LEF abstract,
the supply and the placement of every start cell stay as they are, so the chip
integrates the new block in the same slot. ``rtl/`` and ``tb/`` stay as release
2.0 has them. The change is two patches that make applies to a copy in
``build/frames/source`` (``make frames-sources``), and one ECO script that
serves both grades.

Logic
~~~~~

The patched RTL keeps the new logic in two modules of its own, which synthesis
keeps with their borders, so that the ECO can find their cells by name.

.. list-table::
   :header-rows: 1

   * - module
     - clock
     - flops
     - holds
   * - ``gpdm_frame_count`` (``u_frame_count``)
     - ``core_clk``
     - 52
     - the input event, the output head state and event, the register
       port's reset taken into the core domain, and the input, output and
       difference counts of 16 bits each
   * - ``gpdm_frame_register`` (``u_regfile.u_frame_register``)
     - ``lite_clk``
     - 1
     - the clear request, the ``FRAME_COUNT`` read select, the ``ID``
       revision byte and the ``OKAY`` responses for address 0x28

The input event is the port-side handshake (``s_axis_tvalid``,
``s_axis_tready`` after its reset gate, ``s_axis_tuser``), registered. The
output event never reads ``m_axis_tready``, which arrives 455 ps into the
cycle and lies on the 1.25 GHz grade's worst path. It is read from the head
register instead: ``out_head_q`` holds that a start-of-frame beat was valid at
the port in the last cycle, and the event is set once that beat is gone from
the head. A reset empties the head without a transfer, and ``out_head_q`` is
clear after every reset cycle, so a dropped beat is never counted. The event
of a beat taken on the edge on which the reset asserts is kept, because that
beat has left the block.

A clear must keep the frames in flight, which takes input minus output. The
counters hold that difference in a third register, updated with the other two,
so a clear only selects it and no subtraction lies on any path. Each count
moves by one at most in a cycle. Both the plain adders and a chain of carry
terms came out of synthesis as ripple chains that missed the period (runs r25
and r26), so each bit of a step takes its carry from all the bits below it at
once. The register port's reset reaches the counters through a core-domain
register, so that the long reset tree of the register file is not on their
paths. The clear request is a ``lite_clk`` register, so every clear lasts two
``core_clk`` cycles, and the counters give the same counts when it acts twice.

The register file's decode stays as release 2.0 has it. Its read data and
response registers take their next values through ``gpdm_frame_register``,
which changes them only for address 0x28 and the ``ID`` revision byte. The
ECO therefore adds cells ahead of those registers and removes none.

Each counter lags its beat by a fixed number of cycles, 1 for the input count
and 2 for the output count, the same in both grades. The register count (53)
is fixed in the patched RTL, so both ECO netlists are proved against the same
design.

ECO script
~~~~~~~~~~

``make frames`` runs the ECO of a grade as stages of its own, from the grade's
rebuilt release 2.0 hand-off database (the 1.1 GHz one with the hot-spot
straps):

#. ``frames_synth`` synthesizes the patched RTL with the block's own
   synthesis script.
#. ``eco/frame_changes.py`` finds the difference. The cells of the modules
   that only the patched netlist has are the new cells. Every net that enters
   them is found in the hand-off netlist by its function, from random values
   on every register, macro output and port of both netlists, and where a
   function has several equal nets (the branches of a reset tree), the one
   driven nearest the new loads is taken. The registers that the new modules
   feed are registers of the hand-off netlist whose data input they take
   over. Every other register of the patched netlist must have a name in the
   hand-off netlist, or the script stops.
#. The same script places each new cell at the mean of its fixed and new
   connections, hangs the new flops of each clock on new leaf buffers (copies
   of the nearest ungated leaf buffer of that clock, fed from its input net,
   at most 16 flops each), gives each cluster a scan-enable buffer beside the
   nearest start flop, and appends the new flops to the ends of the nearest
   scan chains, at most four a chain, and the ``lite_clk`` flop to the
   ``lite_clk`` chain.
#. ``eco/frame_counters.tcl`` adds the cells and nets to the hand-off
   database, legalizes the new cells with every start cell locked, routes the
   changed nets, and repairs. Start cells and start nets are kept as they
   are, so only the new nets gain buffers. The new paths are repaired to the
   start design's worst setup slack and to the flow's hold margin of 10 ps.
   The rerouted clock nets move the clock of a few start registers, and a
   start register that falls under 10 ps of hold has its data net opened to
   repair. The rows are then filled again.

Before the ECO, ``eco/shift_paths.tcl`` times the hand-off database in scan
shift and lists the nets of every path within 30 ps of the worst shift slack.
Those paths run from ``lite_rst_n`` through the register file's reset tree to
a ready or valid output of the register port, in the channel where the
counters are placed. In run r27 the ECO slowed the worst of them by 11 to 14 ps
without adding a pin to them, through the coupling of new wires on the tracks
beside them and, in the 1.25 GHz grade, because the router ripped up two of
their nets near new cells and routed them again. The ECO therefore guards
these nets:

* Their wiring is held fixed during the ECO, so the router leaves it as it is.
* The fillers under their M2 wires (with two tracks of margin) and within
  0.5 um of their cells stay in place, so that no new cell is put where its
  pins would need their tracks.
* After each detailed route, a new or rerouted wire that runs within two
  tracks of a guarded net on the same layer, for 0.5 um or more, is routed
  again with its old place on that stretch blocked. This repeats until no such
  wire is left, and the blockages are removed before the rows are filled.

A tap buffer isolates every start net that gains new loads, so that no start
path sees more than one pin and a short stub.

Keeping release 2.0
~~~~~~~~~~~~~~~~~~~

``make check-release-files-1250`` holds every file that builds release 2.0's
1.25 GHz grade to that release byte for byte, together with the commands of
its build as a dry run, in the same way as ``make check-release-files`` holds
the 1.1 GHz grade to release 1.2. Its bad case makes the grade's core clock
760 ps and must be rejected.

Spare cells (release 2.2)
-------------------------

Release 2.2 puts spare cells into both grades, so that a fix found after the
chip's base layers are made can be a metal-only change instead of a new
tapeout. The spares go into the free sites of each grade's release 2.1 ECO
database, in a stage of their own. The function, the start cells and their
places, the pins, the LEF abstract and the scan chains of release 2.1 stay as
they are. Of the start nets, only the clock leaves that feed the spare flops
are routed again. Spares placed before global placement would be spread more
evenly, but that would throw away the closure of both grades for cells that
switch nothing. The ``ID`` register keeps revision 0x02, as the function does
not change.

Groups
~~~~~~

The spares come in groups of 16 cells and three ties:

.. list-table::
   :header-rows: 1

   * - cell
     - cells a group
     - mnemonic
     - notes
   * - ``INVx2``
     - 4
     - ``inv``
     -
   * - ``BUFx2``
     - 2
     - ``buf``
     -
   * - ``BUFx4``
     - 1
     - ``bufs``
     - a long wire, or a clock leaf for a moved flop
   * - ``NAND2x1``
     - 2
     - ``nand``
     -
   * - ``NOR2x1``
     - 2
     - ``nor``
     -
   * - ``AOI22x1``
     - 1
     - ``aoi``
     - also the hold mux of a used flop
   * - ``OAI22x1``
     - 1
     - ``oai``
     -
   * - ``XOR2x1``
     - 1
     - ``xor``
     -
   * - ``SDFHx1``
     - 2
     - ``flop``
     - scan flops, so that a used one joins a chain by its SI and SE pins
   * - ``TIELOx1``
     - 2
     - ``tielo``
     - the group's two low ties
   * - ``TIEHIx1``
     - 1
     - ``tiehi``
     - a constant source for a later change

Every spare is of the flavour that most of the grade's logic cells use, which
the stage counts on the database. That is RVT in both grades, from the spare
stage's summaries: 46,604 RVT against 9,950 LVT logic cells in the 1.1 GHz
grade, and 43,217 RVT against 9,198 LVT and 4,638 SLVT in the 1.25 GHz grade.
No xp cell is used, because the flow keeps them off its cell list
(they crowd the lower layers). A spare is named
``spare_g<group>_<mnemonic><n>``, with groups and ``n`` counted from 0, for
example ``spare_g12_nand1`` or ``spare_g0_flop0``. Most groups also have a
clock buffer for their flops, ``spare_g<group>_clock0`` (see "Spare flops").

Every spare input is tied low except the flops' clock pins, and every output
is left open. The gates and flops of a group have 31 such inputs. In the mix's
order, the first 16 are on ``spare_g<group>_low0``, driven by ``tielo0``, and
the other 15 on ``spare_g<group>_low1``, driven by ``tielo1``. No tie cell
drives more than 16 inputs. The ``TIEHIx1`` output stays open. With D, SI and
SE low, an unused spare flop's output never toggles.

Placement grid
~~~~~~~~~~~~~~

Group points stand on a staggered grid over every region that holds logic. The
stage finds the regions from the core, the macros and the one corner of the
outline that lies inside its bounding box, which is the notch's inner corner.
Both grades have the same outline, core and macros, and with them the same
regions and the same 91 grid points.

In each region the rows lie on both edges and at most 20 um apart. Points
stand 40 um apart in a row, from the west edge in even rows and from 20 um
inside it in odd rows. A row whose last point stands more than 20 um short of
the region's east edge takes one more point on that edge. The east strip,
under 20 um wide, takes one point in the middle of each row instead. A point
within 10 um of one already taken is left out, where two regions share an
edge.

The twelve macros stand in six columns of two. Each column has one pin
channel on its west side, 6 um wide, which runs from the south strip to the
line buffer strip. A column's channel takes two points a macro, spread evenly
between 30 um from each end of the column, so its four points stand 36.08 um
apart.

A grid point is then left out where every logic cell that has it as its
nearest point has another point within 20 um, or no farther than this one. The
points that serve the fewest cells are looked at first, and the channel points
are all kept. Each point that is left takes one group. The pruning depends on
where the logic cells stand, so the grades differ by one point in the line
buffer strip. The boxes and counts are from the spare stage's summaries.

.. list-table::
   :header-rows: 1

   * - region
     - box (um)
     - groups, 1.1 GHz
     - groups, 1.25 GHz
   * - upper leg
     - x 76.95 to 147.42, y 224.37 to 446.58
     - 33
     - 33
   * - line buffer strip
     - x 2.16 to 147.42, y 183.36 to 224.37
     - 12
     - 11
   * - south strip
     - x 2.16 to 147.42, y 2.16 to 15.12
     - 8
     - 8
   * - east strip
     - x 138.60 to 147.42, y 15.12 to 183.36
     - 5
     - 5
   * - pin channels
     - six columns, 6 um wide, y 15.12 to 183.36
     - 24
     - 24
   * - total
     -
     - 82
     - 81

The spares add 1,629 cells in the 1.1 GHz grade (82 groups of 19 cells and 71
clock buffers) and 1,610 in the 1.25 GHz grade (81 groups and 71 clock
buffers). With their ties and clock buffers they take 187.3 um2, 1.91% of the
cell area, in the 1.1 GHz grade and 185.1 um2, 1.88%, in the 1.25 GHz grade.

Reach. In a region, the points of two neighbouring rows are staggered by
20 um, so a place between two rows that lie ``s`` apart is at most
``(20 + s) / 2`` from a point of one of them, and a place on a row at most
20 um. With ``s`` at most 20 um, every place of a region lies within 20 um
Manhattan of a point, and the points at the rows' east ends keep this true on
the east edge. In the east strip (8.82 um wide, rows 18.69 um
apart) a place is at most 13.8 um from a point. In a channel, a place between
two points is at most 18.0 um along the channel and 3.0 um across it from one
of them, 21.1 um in all.

Near the end of a column this no longer holds. The last point stands 30 um
from the end, where the strip's edge row runs, and the nearest point of that
row can stand up to 20 um to the side of the channel. A place ``d`` into the
channel then lies ``30 - d`` from the column's last point and up to ``20 + d``
from the row's point, which gives up to 25 um at ``d`` = 5 um, and 28 um with
the offset across the channel. The pruning keeps every logic cell within 20 um
of a point, or as near as before. The stage measures the distance from each
logic cell to its nearest point, and the summaries give at most 23.5 um in the
1.1 GHz grade and 23.4 um in the 1.25 GHz grade, both at channel ends.

A group's cells lie around its point, the farthest 5.42 um from it in the
1.1 GHz grade and 12.37 um in the 1.25 GHz grade (the summaries'
``spare_cell_distance_um_max``), and in both grades that cell is a flop. The
12.37 um is in the group that moved 8 um for room (see "Spare stage"). Added
to the distance to a point, even 20 um in a region's interior, this spread
goes past the goal of 25 um, so the grid alone does not give the reach. The
own reach check of the spare databases therefore measures the Manhattan
distance from every logic cell to the nearest cell of each spare type, centre
to centre, and every distance must be 25 um or less.

Guarded paths
~~~~~~~~~~~~~

The spares keep away from the worst paths of every mode. The stage finds them
first on the grade's release 2.1 database, in one timing session for each mode
(func, shift and mbist) and corner (``spares/guarded_paths.tcl``). A session
loads one corner, as the sign-off times them, because with both corners loaded
the fast corner took the slow corner's latency of the divided clock and showed
hold misses that the sign-off does not. The constraints are read once the
wires are extracted, since the port delays count from the mean clock arrival.

Each session takes the worst path of every endpoint in these windows:

* setup at SS within 20 ps of the mode's worst,
* hold at each corner within 5 ps of the mode's worst, and every hold path
  under 15 ps.

The 15 ps is the flow's hold margin of 10 ps plus the window. The router's
timing at the fast corner reads one path of the 1.25 GHz grade 9 ps under the
sign-off's figure, and a window of 5 ps from that path would leave out every
other path that the sign-off finds near its worst. The guarded nets are the
signal nets of these paths, and the guarded clock nets are those from each of
their registers up to the clock port.

.. list-table::
   :header-rows: 1

   * - guarded, all modes and corners
     - 1.1 GHz
     - 1.25 GHz
   * - signal nets
     - 1,433
     - 1,422
   * - clock nets
     - 355
     - 318
   * - registers
     - 1,319
     - 1,228

The same sessions record two slacks of each register for the clock rule below,
from the paths up to 40 ps beyond the window: the worst hold slack of the
paths that end at it and the worst setup slack of the paths that start at it,
with the mode's worst setup slack. A later clock at a register takes hold slack
from the first and setup slack from the second. A register that no such path
meets has more slack than that, and no limit is set for it.

Spare flops
~~~~~~~~~~~

The sign-off's constraint check reports every register clock pin that no clock
reaches, a tied pin included, so the spare flops are clocked. Each group's two
flops take their clock from one clock leaf net, gated or not, whose registers
lie on no guarded path and which is no guarded clock net. A leaf serves one
group at most. A leaf that gains a pin is routed again, which is why no leaf of
a guarded register is taken. The flops follow the leaf's gate, so in a
pipeline unit a used spare flop holds in a stall with its neighbours. The
spare list records each flop's leaf, gate and clock.

A group's flops join the leaf directly only where the leaf comes within 3 um of
the group's point and its registers allow that much wire. Every other group
has a clock buffer, ``spare_g<group>_clock0``, a ``BUFx6f`` of the grade's
flavour in the free site nearest the place where the leaf comes nearest the
group (within 12 um each way). Its input is on the leaf, and its output drives
a new clock net, ``spare_g<group>_clock``, which carries the group's two flops
alone. The leaf then sees one more input pin (1.12 fF at SS) and a stub of a
few microns. In the first trials, flops hung on leaves up to 146 um away made
those leaves up to 16 ps later at FF and broke hold in the 1.25 GHz grade, and
a later leaf also moves the block's timing model. A clock buffer's wire of
more than 40 um is routed again on M4 to M7, where its lower resistance keeps
the flops' clock slew under the 60 ps limit: on M2 and M3 a wire of 105 um
gave 103 ps at TT.

The distance from a group to a leaf is measured from the group's point to the
leaf's nearest register, or to a point of its wire (taken a micron apart),
because the router joins the new wire where the leaf comes nearest. The leaves
are given out to all groups at once by the Hungarian method, at the least sum
of costs. A direct join costs its squared distance in um2, and a buffered join
its squared distance plus 2,000 um2, so direct joins are preferred. Squaring
the distance makes one long connection cost more than several short ones. A
leaf whose registers meet a port in the function, or a leaf of ``lite_clk``,
costs 5,000 um2 more, because its clock is part of the block's timing model
(a load on such leaves moved the model's ``lite_clk`` insertion and the
register port's arcs by up to 6 ps in a trial). A buffered join of more than
95 um costs more than any other choice. A pair that the rule below refuses can
be taken only where no other assignment serves every group, and the stage then
stops.

Each register allows a length of clock wire, which its slacks set. In the
trials a group's wire made its leaf later by up to 0.23 ps a micron at FF, so
the stage counts a rate of 0.25 ps a micron at FF and 0.35 ps a micron at SS.
The hold goal is 9 ps and the setup goal 2 ps under the mode's worst setup
slack (worst in the table), and a register keeps both with 2 ps to spare for
a direct join and 1 ps for the stub of a buffered join:

.. list-table::
   :header-rows: 1

   * - slack
     - direct join, length allowed
     - buffered join, length allowed
   * - hold, of the paths that end at the register
     - (slack - 11 ps) / rate
     - (slack - 10 ps) / rate
   * - setup, of the paths that start at it
     - (slack - worst) / rate
     - (slack - worst + 1 ps) / rate

A leaf allows the least length of its registers. A direct join needs that
length to reach the group, and a buffered join needs 3 um for the stub. The
leaves and joins are from the spare stage's summaries:

.. list-table::
   :header-rows: 1

   * - clock leaves
     - 1.1 GHz
     - 1.25 GHz
   * - leaves with register clock pins
     - 356
     - 303
   * - free of guarded registers and guarded clock nets
     - 102
     - 81
   * - groups joined directly
     - 11
     - 10
   * - groups joined through a clock buffer
     - 71
     - 71
   * - chosen leaves of the timing model (port registers or ``lite_clk``)
     - 11
     - 14
   * - clock buffers' wires routed again on M4 to M7
     - 33
     - 43
   * - farthest group from its leaf
     - 88.8 um
     - 105.7 um
   * - farthest clock buffer from where its leaf comes nearest
     - 13.5 um
     - 6.4 um

The spare views' timing model (Liberty, at SS, TT and FF) is written with the
clock stopped at the spare flops' clock pins. No path starts or ends at a
spare flop, and a buffered flop's clock runs through a clock buffer and a long
wire, so it would set the model's clock insertion and pulse width, and the
chip would balance its tree to a register that does nothing. The model's
constraints are the function's view SDC with ``set_clock_sense
-stop_propagation`` on ``spare_*/CLK``, in ``model_SS.sdc``, ``model_TT.sdc``
and ``model_FF.sdc`` beside the views.

Wire delay
~~~~~~~~~~

A fix that uses a spare 25 um away adds that much wire behind the spare's
output. We take the platform's per-layer values for wire estimates
(``setRC.tcl``), which give M2 0.0462 kOhm and 0.1845 fF a micron and M3
0.0363 kOhm and 0.1540 fF. For 25 um that is 0.91 kOhm and 3.85 fF on M3 and
1.16 kOhm and 4.61 fF on M2, and a wire of 25 um Manhattan lies between the
two. The added delay of each drive is the difference of its delay table in
the slow-corner Liberty (RVT, SS, 0.63 V, 100 C) between a load of one
``NAND2x1`` input (0.92 fF) and the same load with the wire, at an input slew
of 40 ps, for the worst of the cell's arcs. The slew is a point of the tables.
On the worst setup path of the 1.1 GHz grade's frame-counter ECO at SS, the
launching flop's clock pin sees 37.5 ps and the data slews run from 16 to
88 ps (the ECO's setup path report at SS). The tables of ``BUFx4`` and
``BUFx6f`` start at 2.88 fF, and their delay at 0.92 fF is extrapolated from
the first two points.

.. list-table::
   :header-rows: 1

   * - drive
     - worst arc
     - delay at 0.92 fF
     - added by 25 um of M3
     - added by 25 um of M2
   * - ``INVx2``
     - A, rising output
     - 16.6 ps
     - 16.1 ps
     - 18.8 ps
   * - ``BUFx2``
     - A, rising output
     - 34.8 ps
     - 13.6 ps
     - 16.1 ps
   * - ``BUFx4``
     - A, rising output
     - 42.5 ps
     - 7.9 ps
     - 9.5 ps
   * - ``NAND2x1``
     - B, rising output
     - 24.9 ps
     - 26.6 ps
     - 31.5 ps
   * - ``NOR2x1``
     - B, rising output
     - 22.3 ps
     - 26.7 ps
     - 31.6 ps
   * - ``AOI22x1``
     - A2, rising output
     - 25.8 ps
     - 25.9 ps
     - 30.8 ps
   * - ``OAI22x1``
     - A1, rising output
     - 24.6 ps
     - 26.1 ps
     - 31.1 ps
   * - ``XOR2x1``
     - B, rising output
     - 23.4 ps
     - 26.3 ps
     - 31.3 ps
   * - ``SDFHx1``
     - CLK to QN, rising output
     - 85.4 ps
     - 31.9 ps
     - 37.5 ps
   * - ``BUFx6f`` (clock buffer)
     - A, rising output
     - 30.1 ps
     - 5.0 ps
     - 6.0 ps

The wire's own RC delay to its far end adds 2.6 ps on M3 and 3.7 ps on M2.
A lumped load overstates the cell's delay a little, since it ignores the
shielding of the wire's resistance. The platform's values also lie above the
sign-off's extraction (the values that the 1.25 GHz grade fits to it give
3.49 fF for 25 um of M2), and the table errs on the safe side.

The 1.25 GHz grade's worst setup slack on its release 2.1 database is 18.8 ps
in the spare stage's own timing. Behind an x1 gate or the flop, 25 um of wire
adds 26 to 38 ps, and 28 to 41 ps with its own RC, well over that slack.
Behind an ``INVx2`` it adds 19 to 23 ps with the RC, and behind a ``BUFx2``
16 to 20 ps, about the slack. Only the ``BUFx4`` stays clearly under it, at
10.5 to 13.3 ps. A fix on a path with little slack therefore drives the wire
from a spare buffer, the ``BUFx4`` where it can, with the gate that it uses
beside that buffer in the group.

Using a spare
~~~~~~~~~~~~~

A metal-only fix uses a spare in these steps:

#. Cut the inputs that the fix needs from the group's tie net in metal. The
   other inputs stay tied.
#. Wire those inputs and the spare's output in metal to the nets of the fix,
   with a spare buffer ahead of a long wire.
#. Stitch a used flop into the end of the nearest scan chain. Its SI takes
   the QN of that chain's last flop, its QN drives what that flop drove (the
   chain's scan output or the next SI), and its SE goes to the scan enable.
   The chain then has one flop and one inversion more, and the scan patterns
   are written again for it.
#. Keep a used flop's clock on the gate of the registers that it joins. If
   its leaf follows another gate, move its clock pin in metal to a leaf of the
   right gate, or leave it and build a hold mux ahead of its D from the
   group's ``AOI22x1`` and the stage's advance signal. In a group with a clock
   buffer, the buffer's input can move instead.

Because the kit's flop has only QN, the hold mux takes the flop's QN and the
inverted data and advance from two of the group's ``INVx2``. With
``A1 = advance``, ``A2 = !d``, ``B1 = !advance`` and ``B2 = QN``, the
``AOI22x1`` gives ``D = advance ? d : q``.

Spare stage
~~~~~~~~~~~

``make spares`` runs the stage on the grade's release 2.1 ECO database as
make rebuilds it (``make GRADE=1250 spares`` for the 1.25 GHz grade), in the
grade's own spare folder. It first runs the six guarded-path sessions
(``make spares-guarded``), and then ``spares/spare_cells.tcl``, one script for
both grades.

Every start cell is locked while the stage runs. Fillers give way, except
those in the guard boxes, which stay locked with the start cells. The guard
boxes cover the rows under the guarded signal nets' M2 wires, with a margin of
three M2 tracks, and 0.5 um on each side of their cells. Each spare takes the
free site nearest its group's point within a window of 12 um each way, in the
mix's order, so that the ties sit in the middle of the group. A site is free
where no start cell, kept filler, guard box or earlier spare stands. The
``SDFHx1`` and ``XOR2x1`` have pins and obstructions on M2, and the other
cells' pins are reached from M2, so every cell takes a site that no start wire
on M2 crosses where the window has one, and the nearest free site otherwise.
A group with no room for all its cells moves by 4 um steps, up to 12 um, along
the channel in a channel and in any of the four directions elsewhere. Every
move is tried, and the one whose farthest cell stays nearest the group's point
is taken. The 1.25 GHz grade's group 73 moved 8 um south in this way.

Every start net's wiring is set fixed before the routes. The ties are routed
first, in an incremental route of their own with the signal layers set to M2
and M3, because M1 is not a routing layer in this flow and a tie stays within
its group. The flops' clock pins and the clock buffers are then connected, and
the leaves and the new clock nets are routed in a second incremental route on
the flow's layers. A chosen leaf keeps its fixed wire type there, so that the
router would only add the branch to the group. The router still routed most
of the chosen leaves again in both grades, so their start wiring is not
kept.

After each of the two routes, and once more after the guard rounds below,
rounds of moves mend what the routing markers name. A spare that a marker
names, or that lies at a marker on its group's tie or clock net, is made anew
at the next free site of its group's window, its old site staying taken, and
its nets are routed again. A clock buffer stays where it is and only its
nets are routed again, and after the second route a chosen leaf that a marker
names is routed again too. The rounds end when no marker names a spare or a
leaf, and the stage stops if one is still named after four.

Guard blockages are laid ahead of both routes, on the layer of each guarded
wire (of the signal and clock nets) and over the two tracks on each side of
it. They lie only within each group's window and within the box from its point
to the place where its leaf comes nearest, 3 um wider each way, where the new
wires run. A blockage that would cover a cell that a new wire must reach (a
spare, or any cell on a chosen leaf) is left out, because the router leaves a
wire against a blockage over a pin that it must reach as a short that no round
mends.

The frame-counter ECO's wire guard (see "ECO script") is carried over on every
layer, with the guarded clock nets among the guarded nets. After the second
route and its rounds, every stretch of a tie net, a spare clock net or a
chosen leaf that runs within two tracks of a guarded wire, on the same layer
and in the same direction, for 0.5 um or more, is blocked, and the nets that
have such a stretch are routed again. A leaf's start wire that already lay
there is left out, by segment. The check then runs again, until no such
stretch is left, and the stage stops if one is left after ten rounds. Every
blockage is then removed, and the stage checks that none is left. A tie net
that a later route took above M3 is routed again on M2 and M3 alone, and the
guard check runs once more.

The stage repairs nothing, because a buffer on a start net would change the
frozen netlist. If hold or setup falls short, the leaf choice or the group's
place is revised instead. The rows are filled again at the end.

The stage's summary (``spares.txt`` among the stage's reports) gives what it
found and what changed:

.. list-table::
   :header-rows: 1

   * - summary
     - 1.1 GHz
     - 1.25 GHz
   * - groups moved for room
     - none
     - group 73, 8 um south
   * - spares moved for routing markers
     - 4 after the tie route, 2 after the clock route
     - 2, after the tie route
   * - guard rounds that found new wires beside guarded nets
     - 4
     - 4
   * - guard blockages, laid ahead and in all
     - 60,619 and 60,741
     - 53,223 and 53,362
   * - tie nets routed again on M2 and M3
     - 9
     - 10
   * - tie wire segments at the end, M2 and M3 (none above)
     - 2,800 and 1,571
     - 2,835 and 1,550
   * - cells added
     - 1,629
     - 1,610
   * - start cells moved, resized or removed
     - none
     - none
   * - start nets routed again (the chosen leaves)
     - 82
     - 81
   * - worst setup and hold in the stage's timing, before and after
     - 26.0 and 10.5 ps, both unchanged
     - 18.8 and 10.0 ps, both unchanged

Fixes (release 2.3)
-------------------

Release 2.3 mends three defects of the function and one of its sign-off, in
both grades, as a functional ECO on each grade's release 2.1 database. The
outline, the pins, the LEF abstract, the supply and the place of every start
cell that the ECO keeps stay as they are. Three patches take release 2.1's
patched copy a step further in ``build/fixes/source`` (``make
fixes-sources``): ``eco/fixes_rtl.patch`` for the RTL, ``eco/fixes_tb.patch``
for the tests and ``eco/fixes_constraints.patch`` for the functional mode's
constraints, which the ECO's views, sign-off and own checks read.

Release 2.3 replaces release 2.1 as the hand-off of each grade. The ECO puts
new cells on free sites, so its base layers differ from release 2.1's and it
needs a base tapeout of its own. It carries none of the spare cells of release
2.2, which are in development on release 2.1's databases and not signed off.

Logic
~~~~~

.. list-table::
   :header-rows: 1

   * - registers
     - clock
     - holds
   * - ``u_line_buffer.pause_low_q``, ``pause_high_q``
     - ``core_clk``
     - the count of the current pause, 16 bits, saturating
   * - ``u_regfile.inject_arm``
     - ``lite_clk``
     - the pending parity injection, which ``CONTROL[8]`` reads
   * - ``u_line_buffer.inject_done_q``
     - ``core_clk``
     - that the core has written the injected word for the pending arm

Pause count. We count up the cycles of a pause in which the engine advances:
an advancing cycle that is no pause cycle clears the count, and a stalled cycle
holds it, so output back-pressure neither counts nor ends the pause. A frame is
abandoned in an advancing pause cycle in which the count has reached the live
``FLUSH_TIMEOUT`` (not 0). Without stalls that gives the timing of release
2.1, so a pause of exactly ``FLUSH_TIMEOUT`` cycles at the queue head keeps
the frame. The compare starts at a ``lite_clk`` register and ends at
``input_open_q``, ``discard_q`` and the ``ABORTED`` flag, so it is written as
a tree of greater and equal terms. Synthesis built a plain compare as a ripple
chain.

Injection arm. The arm is register port state: a write of 1 to ``CONTROL[8]``
sets it, and the register port's reset and the core's report clear it. The
core injects while the arm is set and ``inject_done_q`` is clear.
``inject_done_q`` is set on the injecting write-back and holds until the arm
has fallen, so a core event between two ``lite_clk`` edges is never lost. It
has no core reset, because a core reset between the injection and the
``lite_clk`` edge that clears the arm would let the same arm inject twice, and
the register port's reset clears it through the arm within one cycle. A
write-back in a core reset cycle does not reach the macros and does not count.
The report wins over a write of ``CONTROL[8]`` on the same edge, since the
core must see the arm fall before a new one. The other requests from the
register port to the core (the parity clear, the frame count clear and the
``ERRORS`` clear) act on state that a core reset clears itself, or on the
frame counts, whose clear acts as it would alone.

Constraints. The functional mode no longer holds ``test_mbist_en`` at 0, so
both edges of the pin are timed at ``core_clk`` into the BIST controller's 36
registers with the test pins' budget, and the views' timing models carry its
setup and hold check. The mbist mode still holds the pin at 1, as during a
March run.

ECO script
~~~~~~~~~~

``make fixes`` runs the ECO of a grade as stages of its own, from the grade's
rebuilt release 2.1 database:

#. ``fixes_synth`` synthesizes the patched RTL with the block's own synthesis
   script.
#. ``eco/fixes_changes.py`` finds the difference. Registers are matched by
   name. Both netlists are simulated over 16,384 random values of every
   register, macro output and port, and a register whose next state differs
   is a changed register. The outputs, macro inputs and clock gate inputs must
   be the same in both, or the script stops. The input cone of each changed or
   new register is taken from the patched netlist back to nets that the start
   netlist already has, found by their values (a net that the random values
   leave constant, such as a wide AND, is never matched). A new register takes
   the flop of a removed register on the same ungated clock, so that no clock
   net gains a sink, and keeps its place in the scan chain. A removed flop
   that no new register takes leaves its chain, and the next scan input takes
   the net that fed it. Start cells whose outputs then reach no load are
   removed.
#. The same script puts a buffer or inverter beside the driver of each start
   net that the new cells read, so that the start net gains one pin and no
   wire, except the old input net of a changed register, which loses that
   register. Each new cell is placed at the weighted mean of its connections,
   a start cell weighing four times a new neighbour. As a check, the start
   netlist with the changes is simulated with another seed and must match the
   patched netlist at every register input, output and macro pin.
#. ``eco/fixes.tcl`` removes the dead cells, adds the new ones, legalizes them
   with every start cell locked, routes the changed nets and repairs them, as
   the release 2.1 ECO does, with the same guard of the worst scan shift
   paths. The reused flop then takes the new register's name.
#. ``eco/frozen_except.py`` (``make fixes-except``) writes the removed cells
   and the renamed flop into the ``[frozen]`` exceptions of the grade's
   configuration, ``signoff/gyulor_pdm_fixes.toml`` or
   ``signoff/gyulor_pdm_1250_fixes.toml``. A stale list fails the sign-off's
   frozen check.

The configurations have the grades' own limits and goals of release 2.1's
figures (run r29) less 2 ps of setup in every mode, and at least 9 ps of hold.
Their own checks are the grade's own checks on the ECO database, the two-step
proof of the ECO netlist against the patched RTL, the LEF abstract against
release 2.1's (``make fixes-checks``) and ``make check-bist-request``, which
times both edges of ``test_mbist_en`` at ``core_clk`` at SS and FF on the
views' netlist and parasitics and finds the pin's check in the timing models.
Its bad case reads release 2.1's functional constraints, in which no path
starts at the pin.

Power-virus workload
--------------------

The power virus is the stimulus that the block's power and IR-drop figures
rest on. It is one frame of 16 lines of 4,096 pixels in which every pixel is an
independent, uniformly distributed 12-bit value, so that every bit of every
window sample changes with a probability of one half from one column pair to
the next. The case generator makes it as the case ``workload``
(``noise_frame`` with the seed ``gyulor-pdm:workload``), and the testbench's
run ``test=workload`` drives it: one beat in every cycle from the end of reset
and ``m_axis_tready`` held high. The registers are:

.. list-table::
   :header-rows: 1

   * - register
     - value
   * - ``WIDTH``, ``HEIGHT``
     - 4,096, 16
   * - ``BORDER``
     - 0 (mirror)
   * - ``FLAT_THRESHOLD``
     - 64
   * - ``DOLP_THRESHOLD``
     - 0
   * - ``FLUSH_TIMEOUT``
     - 4,096

The run window goes from the clock edge that takes the first input beat to
the edge that takes the last output beat. It holds the 32,768 input beats, the
6,146 flush beats and the pipeline ahead of the line buffer and behind it. The
workload is a power virus when, in the simulation of the final netlist:

* every window register bit (``u_window.window_q``) toggles in at least 0.25
  of the window's cycles, which is half of what uniform noise gives, and
* a macro is accessed (``ce_in`` high at a clock edge) in every cycle from the
  first access to the last and in at least 99.8% of the window's cycles.

It must also draw more than the case ``scene``, a natural frame of the same
size: slanted edges between a dozen surfaces (wall, glass, a shaded cylinder,
fabric with fine texture, sky, asphalt) under smooth light, with a degree and
angle of polarization that follow each surface, and a little sensor noise.

Synthesis keeps 636 of the 672 window bits. The samples at row 0 column 7, row
6 column 0 and row 6 column 7 feed no result, so they have no register.

Measured figures
~~~~~~~~~~~~~~~~

Run r07 measured the workload on the r05 final netlist. The window has 38,952
cycles. A macro is accessed in 38,914 of them (99.90%), always the three macros
of one bank, and there is no gap between the first and the last access. The
line starts cost nothing, because the word pointer runs on without a pause. The
38 cycles without an access are the first 2, while the first beat passes the
input register and queue, and the last 36, while the last flush beat's pair
passes the pipeline to the output.

.. list-table::
   :header-rows: 1

   * - figure (toggles per cycle)
     - whole window
     - from the first output beat
   * - window register bits
     - 636
     - 636
   * - lowest bit (``window_q[199]``)
     - 0.414
     - 0.492
   * - mean
     - 0.442
     - 0.500
   * - highest
     - 0.509
     - 0.509
   * - bits that never toggle
     - none
     - none

The window registers are unknown and still for the first 6,150 cycles (15.8%
of the window). The lines above the frame's first rows are read from macros
that hold no data yet, and no output uses them. A block that runs frame after
frame keeps toggling there, so the second column, measured from the first
output beat (32,768 cycles), is the steady state of a stream.

The power is our own estimate, not the sign-off's: the timer at the typical
corner (TT, 0.7 V) on the final netlist with its extracted SPEF and the
activity of every pin from the simulation, summed by instance name. The macros
have no characterized power and count 1.5 mW each. The simulated clock period
is 910 ps (see below), so the figures are about 0.1% below those at 909 ps.

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - mW, whole window
     - mW, from the first output beat
   * - ``u_window``
     - 7,642
     - 5.82
     - 6.32
   * - ``u_guide``
     - 6,121
     - 5.85
     - 6.53
   * - ``u_gradient``
     - 8,682
     - 7.21
     - 8.13
   * - ``u_interpolator``
     - 1,734
     - 1.26
     - 1.41
   * - ``u_stokes``
     - 407
     - 0.34
     - 0.38
   * - ``u_polarization``
     - 13,214
     - 11.62
     - 12.78
   * - ``u_line_buffer``
     - 4,802
     - 2.99
     - 3.18
   * - ``u_axis_in``
     - 320
     - 0.17
     - 0.17
   * - ``u_axis_out``
     - 1,911
     - 0.59
     - 0.70
   * - ``u_regfile``, ``u_mbist``, reset synchronizers
     - 720
     - 0.15
     - 0.15
   * - SRAM wrappers (``gen_bank``)
     - 2,581
     - 0.16
     - 0.16
   * - clock tree buffers
     - 422
     - 7.24
     - 7.26
   * - top (repair and port buffers, glue)
     - 8,132
     - 4.58
     - 5.18
   * - macros, 12 at 1.5 mW
     - 12
     - 18.00
     - 18.00
   * - total
     - 56,700
     - 65.97
     - 70.34

The cells draw 47.97 mW over the whole window. The sign-off's own power check
of r05, over the same window, gave 48.5 mW for the cells. The natural scene
draws 58.56 mW over its window, so the virus draws 1.13 times as much. Its
lowest window bit toggles in 0.024 of the cycles, and 206 bits fall below 0.25.

The same measurement on the hand-off netlist and parasitics of run r15 gave
the same toggles and accesses (lowest window bit 0.414, mean 0.442, 99.90% of
cycles with an access) and 66.07 mW in all, of which 7.57 mW in the clock
tree buffers and 11.60 mW in ``u_polarization`` (r12 gave 66.09 mW). The
sign-off's power check of r15 gave 66.86 mW.

Sign-off window
~~~~~~~~~~~~~~~

The sign-off takes power, and the drop with it, over the stream that the
workload sustains: from the first output beat (5,657 ns, which the testbench
prints as ``FIGURE workload_first_output_ns``) to the last (35,475 ns), in
``[power]`` of the shared sign-off settings. Before the first output beat the
first three lines fill the line buffer and the window registers stand still,
and a block that runs frame after frame never sees that pause. Over the whole
run the sign-off read 5% less (66.9 against 70.2 mW, runs r15 and r16), and
our estimate of the gradient unit, beside the worst VDD pin of the base grid,
11% less (7.08 against 7.98 mW).

Run r16 measured both, the sign-off's power check and our own estimate, on
the hand-off database over that window (29,818 ns). The sign-off reads the
macros' read data switching into the macros' figure, where our estimate keeps
exactly 1.5 mW each. Every other group agrees within 1.6%, and the totals
within 0.3%. The SRAM wrappers differ by 0.04 mW, mostly in the internal power
of their compare cells, which was not traced further.

.. list-table::
   :header-rows: 1

   * - unit
     - mW, sign-off
     - mW, own estimate
   * - ``u_window``
     - 6.24
     - 6.33
   * - ``u_guide``
     - 6.50
     - 6.57
   * - ``u_gradient``
     - 7.90
     - 7.98
   * - ``u_interpolator``
     - 1.40
     - 1.41
   * - ``u_stokes``
     - 0.36
     - 0.37
   * - ``u_polarization``
     - 12.69
     - 12.76
   * - ``u_line_buffer``
     - 3.19
     - 3.19
   * - ``u_axis_in``, ``u_axis_out``
     - 0.86
     - 0.86
   * - ``u_regfile``, ``u_mbist``, reset synchronizers
     - 0.15
     - 0.15
   * - SRAM wrappers (``gen_bank``)
     - 0.21
     - 0.16
   * - clock tree buffers
     - 7.46
     - 7.58
   * - top (repair and port buffers, glue)
     - 5.00
     - 5.06
   * - macros
     - 18.27
     - 18.00
   * - total
     - 70.23
     - 70.42

Rerunning the workload
~~~~~~~~~~~~~~~~~~~~~~

``make power-virus`` writes the stimulus from the case generator (it must equal
``tests/cases/workload``), runs it on the RTL, where it must pass, and then on
the netlist that ``CHECK_NETLIST`` names (by default the flow's
``final.v``). The activity of the window lands in
``build/power_virus/workload/activity.saif``: SAIF 2.0 for the instance
``gyulor_pdm_tb/dut``, in ps. ``make check-power-virus`` (with ``CHECK_SPEF``
for the parasitics) measures the toggles, the accesses and the power by unit,
prints them and fails where a rule above is missed. ``make
check-power-virus-bad`` runs the same measurement on the natural scene, which
it must reject. ``make power-virus-compare`` compares the two after both have
been measured. ``POWER_FROM=first_output`` (with another ``POWER_VIRUS``
folder) starts the activity at the first output beat instead.

The clock is ``core_clk`` at 909 ps. The testbench's half period of 454.5 ps
is rounded to 455 ps at its 1 ps precision, so the simulated cycle is 910 ps
and the window lasts 35,446 ns. Rates per cycle carry over unchanged, and rates
per second scale by 910 / 909 to the 1.1 GHz clock. ``lite_clk`` runs at half
the core clock, and the register port is idle in the window. The netlist run
takes about 14 minutes and the measurement about 5.
