Gyulor-PDM interface
====================

Gyulor-PDM has two clocks, two resets, a pixel input stream, a result output
stream, an AXI4-Lite register port and test pins. Everything here is what a
user of the block sees at its pins. The algorithm behind the results is in the
specification (Gyulor-PDM specification, sections "Borders" to "Polarization
results").

Ports
-----

All ports are active high unless the name ends in ``_n``. The stream and
register ports follow AXI4-Stream and AXI4-Lite.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.1 GHz (909 ps)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``lite_clk``
     - in
     - 1
     -
     - register clock, ``core_clk`` divided by two outside the block
   * - ``lite_rst_n``
     - in
     - 1
     - async
     - register reset, active low
   * - ``s_axis_tdata``
     - in
     - 32
     - core
     - two pixels: ``[11:0]`` even column, ``[27:16]`` odd column; other bits ignored
   * - ``s_axis_tvalid``
     - in
     - 1
     - core
     - input beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - core
     - input beat accepted
   * - ``s_axis_tuser``
     - in
     - 1
     - core
     - start of frame, on the first beat of a frame
   * - ``s_axis_tlast``
     - in
     - 1
     - core
     - end of line, on the last beat of each line
   * - ``m_axis_tdata``
     - out
     - 128
     - core
     - two results: ``[63:0]`` even column, ``[127:64]`` odd column
   * - ``m_axis_tvalid``
     - out
     - 1
     - core
     - output beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - core
     - output beat taken
   * - ``m_axis_tuser``
     - out
     - 1
     - core
     - start of frame, on the first result beat of a frame
   * - ``m_axis_tlast``
     - out
     - 1
     - core
     - end of line, on the last result beat of each line
   * - ``s_axil_awaddr``
     - in
     - 8
     - lite
     - write address (byte address, bits ``[1:0]`` ignored)
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1
     - lite
     - write address handshake
   * - ``s_axil_wdata``
     - in
     - 32
     - lite
     - write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - lite
     - byte strobes
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1
     - lite
     - write data handshake
   * - ``s_axil_bresp``
     - out
     - 2
     - lite
     - write response
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1
     - lite
     - write response handshake
   * - ``s_axil_araddr``
     - in
     - 8
     - lite
     - read address
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1
     - lite
     - read address handshake
   * - ``s_axil_rdata``
     - out
     - 32
     - lite
     - read data
   * - ``s_axil_rresp``
     - out
     - 2
     - lite
     - read response
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1
     - lite
     - read data handshake
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode: reset synchronizers bypassed, clock gates controllable
   * - ``test_scan_en``
     - in
     - 1
     - scan
     - scan shift enable; while it is 1 the macros are disabled and every
       clock gate is open
   * - ``test_scan_in``
     - in
     - 16
     - scan
     - scan chain inputs, chain 15 is the ``lite_clk`` chain
   * - ``test_scan_out``
     - out
     - 16
     - scan
     - scan chain outputs, tied low in the RTL and stitched by the flow
   * - ``test_mbist_en``
     - in
     - 1
     - core
     - memory BIST run request (level)
   * - ``test_mbist_done``
     - out
     - 1
     - core
     - memory BIST finished
   * - ``test_mbist_fail``
     - out
     - 1
     - core
     - memory BIST found a fault in at least one macro

Clocks and resets
-----------------

The block comes in two speed grades for the same slot, which differ only in
their clock periods:

.. list-table::
   :header-rows: 1

   * - grade
     - ``core_clk``
     - ``lite_clk``
     - scan shift
   * - 1.1 GHz (release 1.2)
     - 909 ps
     - 1,818 ps
     - 10 ns
   * - 1.25 GHz
     - 800 ps
     - 1,600 ps
     - 10 ns

Everything else in this document holds for both grades, and every figure
given in cycles stays the same in cycles.

``lite_clk`` is ``core_clk`` divided by two outside the block. Every rising edge
of ``lite_clk`` coincides with a rising edge of ``core_clk`` at the pins, within
the skew stated in the integration notes. All paths between the two clocks are
timed as ordinary single-cycle paths.

Each reset pin passes through a two-stage synchronizer in its own clock domain.
Both edges of the reset are synchronized, so assertion and release take effect
two clock edges after the pin changes. Every ready and valid output of a domain
is forced low while that domain's synchronized reset is asserted. No flip-flop
has an asynchronous reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it clears
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
     - input stream, line buffer sequencer, pixel pipeline, output FIFO,
       frame configuration banks, error flags, parity counters, memory BIST,
       frame counter events (the counts themselves are kept)
   * - ``lite_rst_n``
     - 4 ``lite_clk`` cycles (8 ``core_clk`` cycles)
     - register file: configuration registers return to their reset values,
       a pending parity injection (``CONTROL[8]``) is disarmed, the AXI4-Lite
       channels return to idle, both frame counts return to 0

The four cycles are two for the synchronizer, one for the synchronous reset to
act and one of margin. The line buffer macros are not cleared by any reset.

The synchronous reset acts on the first edge of the synchronized core reset.
While the core is in reset the pipeline's stage clock gates are open, even
when back-pressure has stalled the pipeline, so every valid flag of the
pipeline clears on that edge. The start-of-frame and end-of-line flags that
travel beside the valid flags mean nothing without them, and some keep their
values through a reset. A ``core_rst_n`` pulse of one ``core_clk`` cycle at
the pin gives one cycle of synchronized reset. Such a pulse is shorter than
the minimum, and a user must not rely on it, but the pipeline holds no beat
after it, so no result is output until a new frame has been sent.

A reset of one domain alone:

* ``core_rst_n`` alone. A frame in progress is abandoned. Beats of it that were
  accepted but not yet output are lost, and no further result of that frame is
  output. ``s_axis_tready`` and ``m_axis_tvalid`` are low from the second
  ``core_clk`` edge after the pin falls until two edges after it rises. The
  configuration registers keep their values. The error flags and parity
  counters read 0 after the reset. A pending parity injection stays armed and
  acts on the first frame after the reset, also when its write completed while
  the core was in reset. The frame counts keep their values, so a frame
  abandoned by the reset stays counted on the input side only. The
  first beat after the reset must carry ``s_axis_tuser``, otherwise it is
  dropped as described under "Malformed input".
* ``lite_rst_n`` alone. The configuration registers return to their reset
  values. The core keeps running. A frame in progress finishes with the
  configuration that it sampled at its start. The next frame samples the reset
  values. An AXI4-Lite transaction that is outstanding when the synchronized
  reset asserts is abandoned: an address or data beat already accepted is
  discarded, no response is given for it, and ``s_axil_bvalid`` and
  ``s_axil_rvalid`` fall. The master is expected to be reset together with the
  register port. A write that has completed its response before the reset
  asserts has taken effect. Both frame counts read 0 after the reset.

With ``test_mode`` at 1 the synchronizer outputs follow the reset pins directly.

Input stream
------------

A frame is ``HEIGHT`` lines of ``WIDTH`` pixels, sent as ``WIDTH / 2`` beats a
line, line after line. Pixel ``(r, c)`` of the frame is in beat ``c / 2`` of
line ``r``, in the even or odd lane by ``c mod 2``. The mosaic is fixed: even
rows hold 90 and 45 degrees (even and odd columns), odd rows hold 135 and 0
degrees.

``s_axis_tready`` is high whenever the engine can take a beat. It is low only:

* while the output FIFO is full (output back-pressure),
* while a start of frame waits for the previous frame's flush because its width
  differs from the previous frame's,
* for one cycle at a start of frame that joins a flush on the second beat of a
  word or changes the width, while the input queue still holds a beat left by
  an earlier such start, a beat dropped as ``NO_SOF`` or output back-pressure
  (with a beat offered in every cycle since),
* while the core is in reset or running memory BIST (``test_mbist_en`` at 1).

``s_axis_tready`` never depends combinationally on ``s_axis_tvalid`` or
``m_axis_tready``. Each such start costs the engine one cycle, which the
three-entry input queue absorbs, and each idle input cycle gives one back, so
well-formed input without back-pressure never sees the third case.

The configuration (``WIDTH``, ``HEIGHT``, ``BORDER``, ``FLAT_THRESHOLD``,
``DOLP_THRESHOLD``) is sampled from the registers when the start-of-frame beat
is accepted. A start-of-frame beat accepted on the edge on which a register
write takes effect (the ``lite_clk`` edge on which ``s_axil_bvalid`` rises)
samples the value before the write, and one accepted on any later edge samples
the new value. A register write during a frame affects the next frame only.
``FLUSH_TIMEOUT`` is the exception: it is read live, in every cycle that a
paused frame holds a flush. The
results of each frame are computed with that frame's own sampled
configuration, also where its last rows are output while the next frame is
already being input.

Malformed input
---------------

The engine counts beats against the sampled width and height. ``s_axis_tlast``
is checked but never used for alignment.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
     - flag in ``ERRORS``
   * - beat without ``tuser`` while no frame is open
     - beat accepted and dropped (its ``tlast`` is not checked)
     - ``NO_SOF``
   * - ``tuser`` on a beat that is not the first of a frame
     - ``tuser`` ignored, the beat is a pixel beat of the open frame
     - ``SOF_MID``
   * - ``tlast`` on a beat that is not the last of a line
     - ignored
     - ``TLAST_EARLY``
   * - no ``tlast`` on the last beat of a line
     - ignored
     - ``TLAST_MISSING``
   * - ``WIDTH`` outside 16 to 4,096 or not a multiple of 4, or ``HEIGHT``
       outside 4 to 4,096, at start of frame
     - clamped into range, width rounded down to a multiple of 4
     - ``CLAMPED``
   * - next frame runs in step with the previous frame's flush, and for more
       than ``FLUSH_TIMEOUT`` consecutive cycles the input queue holds no beat
       of it (a cycle stalled by output back-pressure is not counted and does
       not end the pause). At the pins the pause runs one cycle later for each
       beat still queued: one after a start that waited for a word boundary,
       up to two after output back-pressure.
     - the flush goes on alone and finishes the previous frame, the paused
       frame is abandoned (its later beats are dropped without ``NO_SOF``,
       their ``tlast`` unchecked, up to the next beat with ``tuser``, and it
       gives no results)
     - ``ABORTED``

A frame ends after its last counted beat, whatever ``tlast`` says. A frame is
always output in full: ``HEIGHT`` lines of ``WIDTH / 2`` beats.

Output stream
-------------

Each result beat holds two pixels of one line. The 64-bit lane of each pixel is:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
   * - ``[13:0]``
     - S0
     - unsigned, 0 to 8,190
   * - ``[27:14]``
     - S1
     - two's complement, -4,095 to 4,095
   * - ``[41:28]``
     - S2
     - two's complement, -4,095 to 4,095
   * - ``[52:42]``
     - degree of linear polarization
     - unsigned, 1,024 for 1.0
   * - ``[63:53]``
     - angle of linear polarization
     - unsigned, 0 to 2,047 for 0 to 180 degrees (2,048 is 180)

``m_axis_tuser`` is high on the beat of pixels (0, 0) and (0, 1) of a frame,
``m_axis_tlast`` on the last beat of each line. Beats come in raster order.
``m_axis_tvalid`` and ``m_axis_tdata`` come from the output FIFO's registers.
Once ``m_axis_tvalid`` is high the beat holds until ``m_axis_tready`` takes it.

Throughput and latency. With ``m_axis_tready`` held high and input beats
every cycle, the output carries one beat (two pixels) every cycle from the
first result beat of a frame to its last. The first result beat of a frame
leaves at most ``3 * WIDTH / 2 + 64`` cycles after the frame's first input
beat is accepted. For a frame whose start-of-frame beat waited for the flush of
a frame of another width, the limit counts from the end of that flush. At a
width of 4,096 the limit is 6,208 cycles, and the block takes 6,184 (run r17).
Both grades have the same pipeline, so the cycles are the same:

.. list-table::
   :header-rows: 1

   * - grade
     - limit
     - taken by the block
   * - 1.1 GHz
     - 6,208 cycles, 5.64 us
     - 6,184 cycles, 5.62 us
   * - 1.25 GHz
     - 6,208 cycles, 4.97 us
     - 6,184 cycles, 4.95 us

After the last beat of a frame the engine runs three flush lines and two
beats on its own to output the frame's last three lines. A start of frame is
accepted in any cycle of the flush, and the new frame's beats then run in step
with the flush. If the new frame's width differs, its start-of-frame beat waits
until the flush ends.

Register map
------------

The register port is AXI4-Lite with 32-bit data and an 8-bit byte address.
Bits outside a register's fields read 0.
Write address and write data are accepted independently, in either order, one
of each outstanding. ``s_axil_bvalid`` rises on the ``lite_clk`` edge after the
one that accepts the later of the address and the data. A read is accepted when
no read response is pending, and its data follow one cycle later. ``wstrb``
selects bytes of a writable register. An address not in the table reads 0 and
ignores writes, with response ``SLVERR`` (2). Every other access answers
``OKAY`` (0).

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x00
     - ``ID``
     - RO
     - 0x47504402
     - block identifier; ``[7:0]`` is the revision, 0x02 from release 2.1
       (0x01 in releases 1.2 and 2.0). Release 2.3 keeps 0x02, so software
       cannot tell it from release 2.1 by this register
   * - 0x04
     - ``CONTROL``
     - RW
     - 0
     - ``[0]`` clear parity counters (write 1, reads 0); ``[1]`` clear the
       frame counts (write 1, reads 0); ``[8]`` parity injection armed (write 1
       to arm, reads 1 until the core has acted on it)
   * - 0x08
     - ``WIDTH``
     - RW
     - 4096
     - ``[12:0]`` line width in pixels
   * - 0x0C
     - ``HEIGHT``
     - RW
     - 4096
     - ``[12:0]`` frame height in lines
   * - 0x10
     - ``BORDER``
     - RW
     - 0
     - ``[1:0]`` border mode: 0 mirror, 1 replicate, 2 zero, 3 mirror
   * - 0x14
     - ``FLAT_THRESHOLD``
     - RW
     - 64
     - ``[13:0]`` gradient spread below which a pixel is treated as flat
   * - 0x18
     - ``DOLP_THRESHOLD``
     - RW
     - 0
     - ``[10:0]`` degree below which the angle is reported as 0
   * - 0x1C
     - ``FLUSH_TIMEOUT``
     - RW
     - 4096
     - ``[15:0]`` cycles that a paused frame may hold the previous frame's
       flush; 0 never abandons it
   * - 0x20
     - ``STATUS``
     - RO
     - 0
     - ``[0]`` input frame open (0 while a flush runs alone); ``[1]`` flush
       running; ``[2]`` next frame in step
       with the flush; ``[3]`` memory BIST done; ``[4]`` memory BIST fail;
       ``[27:16]`` memory BIST fail map, one bit a macro
   * - 0x24
     - ``ERRORS``
     - W1C
     - 0
     - ``[0]`` ``NO_SOF``; ``[1]`` ``SOF_MID``; ``[2]`` ``TLAST_EARLY``;
       ``[3]`` ``TLAST_MISSING``; ``[4]`` ``ABORTED``; ``[5]`` ``CLAMPED``
   * - 0x28
     - ``FRAME_COUNT``
     - RO
     - 0
     - ``[15:0]`` start-of-frame beats accepted on the input stream;
       ``[31:16]`` start-of-frame beats delivered on the output stream; each
       wraps at 65,536 (from release 2.1)
   * - 0x40 to 0x54
     - ``PARITY_COUNT0`` to ``PARITY_COUNT5``
     - RO
     - 0
     - ``[15:0]`` parity errors seen in line slot 0 (newest stored line) to 5
       (oldest), saturating at 65,535

Registers ``ERRORS``, ``STATUS`` and ``PARITY_COUNTn`` live in the core domain
and read the value that they had one or two ``core_clk`` cycles before the read
response.

``FRAME_COUNT`` and ``CONTROL[1]`` are new in release 2.1. Release 2.0's RTL in
``rtl/`` lacks them, and there address 0x28 answers ``SLVERR`` and ``ID`` reads
0x47504401. The release 2.1 netlists of both grades, made by the functional
ECO of ``eco/`` on the release 2.0 layouts, have them.

Frame counters
~~~~~~~~~~~~~~

``FRAME_COUNT`` lets software tell a frame that the block took from one that
it delivered. The input count (bits ``[15:0]``) rises by one for every beat
with ``s_axis_tvalid``, ``s_axis_tready`` and ``s_axis_tuser`` all high on a
``core_clk`` edge, whatever becomes of the frame later, so malformed and
aborted frames count too. The output count (bits ``[31:16]``) rises by one for
every beat with ``m_axis_tvalid``, ``m_axis_tready`` and ``m_axis_tuser`` all
high on an edge. Both wrap from 65,535 to 0.

Input minus output, modulo 65,536, is the number of frames in flight or lost
inside the block, plus the beats with ``tuser`` inside a frame (``SOF_MID``),
which count as start beats too. A frame lost to a core reset stays counted on
the input side only. A frame that the sensor receiver drops while
``s_axis_tready`` is low never reaches the block and is not counted.

.. list-table::
   :header-rows: 1

   * - count
     - a beat taken on ``core_clk`` edge n is in the count from edge
     - a read accepted on ``lite_clk`` edge R includes beats taken up to edge
   * - input
     - n + 1
     - R - 2 (``core_clk`` edges)
   * - output
     - n + 2
     - R - 3 (``core_clk`` edges)

The lags are the same in both grades. A read returns the counts as they stand
just before the edge that accepts the read.

Frames in flight. While frames stream, each frame adds 1 to input minus output
from its input start beat until its output start beat has been counted. Without
back-pressure the output start beat is taken at most ``3 * WIDTH / 2 + 64``
cycles after the input start beat (the latency limit under "Output stream"), so
a read accepted from 2 to ``3 * WIDTH / 2 + 66`` ``core_clk`` cycles after the
input start beat may read 1 more than before the frame. For a frame whose start
beat waited for the flush of a frame of another width, the window still opens 2
cycles after the start beat, and it closes ``3 * WIDTH / 2 + 66`` cycles after
the end of that flush. Frames start at least ``2 * WIDTH`` cycles apart, so
without back-pressure the difference reads at most 1 from a width of 132 up, at
most 2 from 28 to 128, and at most 3 from 16 to 24. Back-pressure holds the
output start beat and lengthens the window.

Clear. A write of 1 to ``CONTROL[1]`` clears the counts while keeping the
frames in flight: the input count becomes input minus output and the output
count becomes 0. The clear acts on the two ``core_clk`` edges after the
``lite_clk`` edge on which the write takes effect, which is the edge on which
``s_axil_bvalid`` rises. A read accepted on that edge returns the counts before
the clear, and a read accepted on any later edge returns them after it.

Resets. A core reset alone keeps both counts, and no beat is counted while the
core is in reset, because the ports are held. A start-of-frame beat held valid
across the end of a core reset is counted once, on the edge that takes it. A
start-of-frame output beat taken on the edge on which the synchronized core
reset asserts has left the block and is counted. A beat that the reset drops
from the output head is not counted. The register port's reset sets both counts
to 0 on every ``core_clk`` edge while its synchronized reset is asserted, and on
the one after, since the counters take that reset through a register of their
own. Input start beats taken up to the edge on which the synchronized reset
falls are not counted, nor are output start beats taken before that edge,
since each lags by its own number of cycles. A frame in flight across the
reset then makes the output count pass the input count by one. From power-up the
counts are unknown until the register port has been reset with the core reset
applied at least once before the register reset ends.

Requests that meet
~~~~~~~~~~~~~~~~~~

* A write and a read of the same register complete in the same ``lite_clk``
  cycle: the read returns the value before the write.
* A write of 1 to an ``ERRORS`` bit in the cycle when the core sets that bit:
  the bit stays set.
* A clear of the parity counters in the cycle when a counter would count: the
  counter reads 0 afterwards (the clear wins).
* Parity injection. Writing ``CONTROL[8]`` arms the injection. The next word
  that the line buffer writes with pixels of an open frame is written with the
  parity bit of its four newest pixels inverted, and the arm bit clears on the
  first ``lite_clk`` edge after the ``core_clk`` edge on which the line buffer
  takes that word into its write register, one or two ``core_clk`` cycles
  later, so a read accepted on that edge still returns 1. Each
  later read of that word that is checked counts one error in the counter of
  the slot where the injected line then is (slot 0 on the next line, up to slot
  5). Writing ``CONTROL[8]`` while armed keeps it armed once, and a write that
  takes effect on the edge on which the arm clears counts as a write while
  armed, so it arms nothing.
* Register writes during a frame: the frame uses the values sampled at its
  start. Two frames in flight never share a sampled configuration.
* A clear of the frame counts on the edge on which a beat is counted: an input
  beat stays counted on the input side, and an output beat is taken off the
  input count with the rest. Input minus output is the same after the clear as
  it would have been without it.
* A clear of the frame counts with a frame in flight: input minus output is
  unchanged, so the frame's output start beat, taken after the clear, brings
  both counts level again.
* A read of ``FRAME_COUNT`` in the same ``lite_clk`` cycle as the write of
  ``CONTROL[1]`` returns the counts before the clear.
* A register port reset on the edge on which a beat is counted: the reset wins
  and both counts read 0.
* A core reset and a clear or register port reset together: the clear or reset
  acts as it would alone, and the core reset counts no beat.
* A read of ``FRAME_COUNT`` in the first ``lite_clk`` cycle after the register
  port's reset ends returns 0 on both counts. A
  read in the first cycle after a core reset ends returns the counts from
  before the reset.

Memory BIST
-----------

Raising ``test_mbist_en`` while the core is idle starts March C- on all twelve
macros in parallel, first with an all-zero background and then with a
checkerboard (0x5555... on even addresses, 0xAAAA... on odd). The pixel engine
is held while ``test_mbist_en`` is 1: ``s_axis_tready`` is low from the third
``core_clk`` edge after ``test_mbist_en`` rises (or after the core's
synchronized reset ends with ``test_mbist_en`` at 1) until the third edge after
``test_mbist_en`` falls, and beats taken before then wait in the input queue
until BIST has ended. A core reset stops BIST, and if ``test_mbist_en`` is
still 1 when the reset ends, BIST starts again from the beginning. ``m_axis_tvalid`` stays low, since the engine must be idle, with
its output drained, when BIST starts. BIST does not check that it is. ``test_mbist_done`` rises when both passes are over (5,120 operations
and a few cycles of pipeline) and stays high, together with
``test_mbist_fail`` and the fail map in ``STATUS``, until ``test_mbist_en``
falls. Macro ``3 * bank + column`` (bank ``w mod 4`` of line buffer word
``w``, column 0 to 2 for word bits 0 to 127, 128 to 255 and 256 to 383) owns
fail map bit ``3 * bank + column``, which is ``STATUS`` bit
``16 + 3 * bank + column``. That bit is set when any read of that macro
returned a wrong word, and a fault in one macro sets no other bit, so
``test_mbist_fail`` is the OR of the map. The macro contents after BIST are the
last background, and they are never counted as parity errors.
