==========================
Shungite-SFS specification
==========================

Design
======

Shungite-SFS (top module ``sfs``) corrects the nonuniformity of every subpixel of a
7,680 x 4,320 micro-LED panel at 120 Hz and sends each row to the panel as ten bit planes.
Linear 16-bit subpixel codes arrive from the video pipeline on a 512-bit AXI4-Stream, 32 codes
per beat. Calibration words arrive from the calibration DMA on a second 512-bit AXI4-Stream,
one word per subpixel and in the same order. A datapath of ``LANES`` identical correction lanes
applies each word's gain and offset to its code, adds an ordered dither threshold and truncates
the result to 10 bits. A plane buffer collects each row as ten bit planes, and a row scheduler
sends the planes out as 256-bit plane writes. Registers sit behind AXI4-Lite.

The block is one flat ASAP7 block with two clocks and fourteen SRAMs. The plan estimated about
80,000 synthesized cells; the frozen RTL synthesizes to 58,048 cells at 24 lanes and 52,911 at
16, so the planned size is corrected to about 58,000 rather than padded. ``LANES`` is 24. A row of 23,040 subpixels
(7,680 pixels of three subpixels) then takes 960 lane-cycles against a line time of roughly
2,500 cycles of ``clk_core``.

The ports, the register map and everything seen at the ports are specified in the interface
specification. This document gives the function behind them and the physical plan.

Data flow
---------

Data flows from west to east, in the same order as the floorplan.

.. code-block:: text

   s_pix_*  --> port registers --> pixel gearbox --> code delay ---------------+
                                                                               |
   s_coef_* --> port registers --> staging buffer --> 4 bank SRAMs --> read register (E1)
                                        |                                  ^   |
                                        +-------> bypass register ---------+   |
                                                                               v
                          lane array (24 slices, E2 to E6) <-------------------+
                                        |
                                        v
                    10 packers --> 10 plane SRAMs --> row scheduler --> m_pln_*

   s_axil_* --> register file (clk_reg) --> enable and frame settings to the issue unit

The issue unit in the front end decides, lane-cycle by lane-cycle, when codes and words enter
the lanes. From the SRAM read onward nothing stalls, and bubbles flow through with a valid bit.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Module
     - Clock
     - Function
   * - ``sfs``
     - both
     - Top level with the reset synchronizers, the event hold, the lane clock gate with its
       five in-flight flags, and the latency assertions.
   * - ``sfs_reset_sync``
     - own
     - Reset synchronizer of one domain.
   * - ``sfs_event_hold``
     - core
     - Holds each error event for two core cycles for the status bits.
   * - ``sfs_regs``
     - reg
     - AXI4-Lite slave, CTRL, FRAME and STATUS, and the counter readback.
   * - ``sfs_frontend``
     - core
     - Front end with the gearbox, the coefficient FIFO, the issue unit and the code delay.
       Registers the E1 bus.
   * - ``sfs_pix_gearbox``
     - core
     - Turns 32-code beats into 24-code lane-cycles.
   * - ``sfs_coef_fifo``
     - core
     - Coefficient FIFO with four banks, staging buffer, bypass register and framing queue.
   * - ``sfs_issue``
     - core
     - Issue, framing checks, fill, tags, frame count and the settings copy.
   * - ``sfs_lane_array``
     - gated core
     - Threshold unit, 24 lanes and the flag pipeline E2 to E6. Registers the E6 bus.
   * - ``sfs_threshold``
     - gated core
     - Eight dither thresholds per row.
   * - ``sfs_lane``
     - gated core
     - One correction lane, stages E2 to E6, with its slice's threshold register.
   * - ``sfs_backend``
     - core
     - Back end with the packers, the plane macros and their read registers, the scheduler and
       the output registers.
   * - ``sfs_packer``
     - core
     - Gathers one plane's bits into 256-bit words.
   * - ``sfs_scheduler``
     - core
     - Half states, tags, pairing, plane rotation, reads with retry, output FIFO and merge.
   * - ``sfs_sram_256x128``, ``sfs_sram_256x256``
     - core
     - Wrappers of the kit macros ``fakeram_256x128`` and ``fakeram7_256x256``.
   * - ``sfs_clock_gate``
     - own
     - Wrapper of the kit's clock gate, with its test enable on ``scan_en``.

Lane arithmetic
===============

One lane-cycle takes 24 codes and the 24 calibration words of the same subpixels. Lane ``l``
takes code and word ``l`` of the lane-cycle. A calibration word holds a 10-bit unsigned gain
``g`` in bits 15:6, whose value is g/512, and a 6-bit signed offset ``o`` in bits 5:0, in steps
of 16 codes. Each lane computes exactly the steps below.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Step
     - Operation
     - Width
   * - gain
     - p = code x g
     - 26 bits
   * - round
     - r = (p + 256) >> 9, half up
     - 17 bits
   * - offset
     - s = r + 16 x o
     - 18 bits, signed
   * - clamp
     - c = s clamped to 0 .. 65,535
     - 16 bits
   * - dither
     - d = c + t
     - 17 bits
   * - truncate
     - q = min(d >> 6, 1,023)
     - 10 bits

The threshold is t = B8[(row + f) mod 8][(col + (f >> 3)) mod 8] when ``dither_enable`` is set,
and 0 otherwise. Here row is the row index within the frame, col is the subpixel index within
the row, and f is the frame count (section `Frame count, rotation and dither`_). In a static
frame, one whose copy of FRAME has ``dither_static`` set, the threshold is taken as for f = 0,
so t = B8[row mod 8][col mod 8] when ``dither_enable`` is set and 0 when it is clear. Every
static frame then has the same pattern. B8 is the standard 8x8 Bayer matrix, listed by rows
below.

.. code-block:: text

    0 32  8 40  2 34 10 42
   48 16 56 24 50 18 58 26
   12 44  4 36 14 46  6 38
   60 28 52 20 62 30 54 22
    3 35 11 43  1 33  9 41
   51 19 59 27 49 17 57 25
   15 47  7 39 13 45  5 37
   63 31 55 23 61 29 53 21

Because 24 is a multiple of 8, lane ``l`` always sees column phase ``l mod 8``. One shared unit
therefore computes eight thresholds per row, and lane ``l`` takes threshold
(l + ((f >> 3) mod 8)) mod 8 of that row, or l mod 8 in a static frame.

Worked example
--------------

Take subpixel column 37 of row 5 in the first frame after a core reset (f = 0), with the code
30,000 and the calibration word 0x823D (gain 520, offset bits 0x3D, which is -3). Column 37 lies
in beat 1 of the row as code 5 (bits 95:80) and in lane-cycle 1 as lane 13. Lane-cycle 1 reads
coefficient groups 3, 4 and 5, and the word lies in group 4, which is word 1 of bank 0 when
the row is the first of the stream.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Step
     - Computation
     - Result
   * - gain
     - 30,000 x 520
     - p = 15,600,000
   * - round
     - (15,600,000 + 256) >> 9
     - r = 30,469
   * - offset
     - 30,469 + 16 x (-3)
     - s = 30,421
   * - clamp
     - within range
     - c = 30,421
   * - threshold
     - B8[5][5]
     - t = 17
   * - dither
     - 30,421 + 17
     - d = 30,438
   * - truncate
     - 30,438 >> 6
     - q = 475 (0b01_1101_1011)

Bit 37 of ``m_pln_tdata`` in beat 0 of each plane burst of row 5 then carries one bit of q. Planes
0, 1, 3, 4, 6, 7 and 8 carry 1, and planes 2, 5 and 9 carry 0.

The limits of the range behave as follows, with ``dither_static`` clear.

.. list-table::
   :header-rows: 1
   :widths: 16 10 8 14 10 10 32

   * - Code
     - Gain
     - Offset
     - Row, col, f
     - c
     - t
     - q
   * - 64,000
     - 700
     - 10
     - 0, 0, 0
     - 65,535
     - 0
     - 1,023 (clamped high)
   * - 100
     - 300
     - -20
     - 1, 2, 9
     - 0
     - 36
     - 0 (clamped low)
   * - 65,535
     - 1,023
     - 31
     - 7, 7, 63
     - 65,535
     - 5
     - 1,023 (d >> 6 = 1,024 saturates)

Pipeline and latency
====================

Cycle numbers count from the clock edge at which the coefficient SRAMs read (E0). Each stage
below is the register that the named edge loads.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Edge
     - Stage
     - Registers
   * - E0
     - FIFO read
     - The three banks that hold the lane-cycle's 24 words read, or the bypass register loads
       three groups from the staging buffer.
   * - E1
     - read register
     - Beside the FIFO macros. Takes bank data or the bypass register, with the delayed codes
       and the lane-cycle's flags (the E1 bus).
   * - E2
     - lane input
     - Code and word of each lane, placed in its slice. A fill lane-cycle enters as code 0 and
       word 0.
   * - E3
     - multiply 1
     - Partial products reduced to carry-save form, with the rounding constant.
   * - E4
     - multiply 2
     - Carry-propagate add and rounding.
   * - E5
     - offset
     - Offset add and clamp. The slice's threshold register loads here with the row-start flag.
   * - E6
     - dither
     - Threshold add, truncate and saturate.

The dithered code is registered at E6, six cycles after the read, against the limit of seven
cycles. The spare cycle is kept for a distribution register between E1 and E2
if placed timing needs one, since the E1 to E2 paths fan out into all 24 slices. The pixel
gearbox delays the codes by the same two cycles, so each code meets its word at E2.

A row-start flag, carried beside the valid bit, loads each slice's 6-bit threshold register
at E5. The last lane-cycles of one row and the first of the next are then dithered with their
own rows, although they are in the pipeline together.

The RTL holds the latency with assertions in ``sfs``, one for the bank path and one for the
bypass path. Every E0 read is followed by ``e6_valid`` exactly six edges later, and every
``e6_valid`` comes from such a read or from a fill lane-cycle. Their failure messages contain
``latency``.

Memories
========

Coefficient FIFO
----------------

The coefficient FIFO has four independently addressed banks of one ``fakeram_256x128`` each. A
bank word holds one group of eight calibration words. Group k of the stream goes to bank
k mod 4 at word (k div 4) mod 256, so a 512-bit beat fills the same word of all four banks. A
lane-cycle reads three groups from three banks in rotation, and no word waits in a gearbox.
The banks hold 8,192 words (256 beats).

Incoming beats wait in a two-beat staging buffer. The banks and the staging buffer together
hold at most 256 beats. Each bank takes its quarter of a beat in any cycle in which it is not
read, and a beat leaves the staging buffer when all four quarters are written. Reads and
writes share each single-port bank, so words that pass through the banks flow at 16 words per
cycle at most, below the 24 that a lane-cycle needs.

When the banks hold no older words, groups go from the staging buffer through the bypass
register to E1. The bypass register stands in for the macro's read stage, so the latency stays
the same. A row then takes 960 cycles whenever the DMA keeps pace. Words go through the banks
only when the DMA runs ahead.

A bank word carries no ``tuser`` or ``tlast``. A framing queue of 16 entries, one for each beat
with ``tuser`` or ``tlast``, therefore keeps the group index of each coefficient frame start and
row end, and the issue unit compares it with the pixel framing. ``s_coef_tready`` falls when the
FIFO, its staging buffer or the framing queue has no room for another beat.

A bank read and a bank write in one cycle cannot both go ahead. The read goes ahead and the
write waits in the staging buffer.

Plane buffer
------------

The plane buffer holds ten ``fakeram7_256x256``, one per plane. Each macro holds two halves,
words 0 to 127 (half 0) and words 128 to 255 (half 1), which form the ping-pong pair. A row of
L subpixels fills L/256 words of one half in every plane macro, which is 90 words at 23,040.

The lane outputs turn from lane order into plane order at the packers. Each plane first takes
its own registered copy of its 24 lane bits and of the valid, row-start and half flags (stage
E7), so that no E6 register drives a wire across the macro columns into ten packers and no flag
fans out across the die. The E7 stage follows the dithered code, so the latency limit, which
ends at E6, is not affected. Each packer then gathers its 24 bits per lane-cycle in a byte shift
register and writes 256-bit words at bit offsets that are multiples of 8. Each packer writes a
word about once every 10.7 lane-cycles, and all ten write in the same cycles.

A packer write and a scheduler read of one plane macro in one cycle cannot both go ahead. The
write goes ahead and the read is retried in the next cycle, so the packers never stall and the
output loses one beat to each such collision.

Macro models
------------

The kit's behavioral models of these macros OR a write into the old word, read the old word
during a write and give X when ``ce_in`` is low. The testbench and the project's own
simulations therefore use the project's models (plain write, the old word on a read, ``rd_out``
held while ``ce_in`` is low). No path uses read data from a cycle without a read. Every
consumer of ``rd_out`` registers it only in the cycle after a read, in a register right beside
the macro.

Memory clocks
-------------

Every memory takes its clock through a clock gate of its own, ``u_clock_gate`` in its wrapper
(``sfs_sram_256x256`` or ``sfs_sram_256x128``). The gate is ``sfs_clock_gate`` around the kit's
ICG, like every other clock gate (section Clock gates). Its enable is the memory's chip enable
OR the core domain's ``reset``, so it opens in reset like every gate of the domain, and its test
enable is ``scan_en``. Outside reset and shift, a memory whose chip enable is low takes no clock
edge. It neither reads nor writes and holds ``rd_out``, as it did with an ungated clock, so the
function, the ports, the registers and the ID (0x53460218) do not change.

The layout places each gate beside its memory's clock pin, just outside the macro's halo. The
gate's clock pin hangs on the nearest net of the register tree that leads the clock's mean
arrival at SS by 45 to 90 ps, about one gate delay with the memory's 25 fF behind it, and the
gate takes the size, ICGx5 or ICGx4 (SLVT), that brings the memory's clock pin nearest to the
mean, among those that keep its clock edge within 80 ps at SS. The smaller gates are never used,
since their edge into 25 fF is 60 to 93 ps at TT, past sign-off's 60 ps for a clock pin. The
gate therefore takes the place of the leaf buffer that each memory had in release 1.4 and adds
no stage. On release 1.5's layout the memory clock pins lie from 21 ps before to 18 ps after
the clock's mean at SS, and from 17 ps before to 9 ps after it at FF. The memory clock pins stay sinks of ``clk_core``, and the insertion and skew limits count
them with the gate in the path (section Clock tree).

.. list-table:: Memory accesses on the workload
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Plane macro
     - Coefficient bank
   * - Macro and count
     - ``fakeram7_256x256``, 10
     - ``fakeram_256x128``, 4
   * - Accesses per row of 2,289 cycles
     - about 185 (90 writes, 90 reads and the retried reads)
     - at most about 1,440 (720 writes and 720 reads), fewer where words pass the bypass
       register
   * - Clock duty, plan
     - 8.1%
     - at most 62.9%
   * - Chip enable high in release 1.4's workload run
     - 7.4%
     - 20.1% in three banks, 0.4% in the fourth
   * - Gate open on the RTL's workload (``make memory-gate``)
     - 1,440 of 19,405 cycles, 7.4%
     - 3,888 to 3,900 of 19,405 cycles (20.0% to 20.1%) in banks 1 to 3, 84 (0.4%) in bank 0
   * - Clock edges at the memory in release 1.5's sign-off run
     - 7.48% of the core clock's
     - 20.09% to 20.15% in banks 1 to 3, 0.50% in bank 0

Most calibration words of the workload pass the bypass register, since the DMA keeps pace, and
bank 0 is the least used of the four. On the workload the gate opens exactly in the
cycles in which its memory is read or written: ``make memory-gate`` counts the edges at each
macro's clock pin against its chip enable and fails on any difference.

The kit's memory model charges 1.345 pJ at every edge of the clock pin, whatever ``ce_in`` is.
Its input pins take 0.013 pJ per transition, its outputs carry no internal power, and its
leakage is 128.9 uW. A memory clocked at every edge therefore draws 3.63 mW on its clock pin at
1.35 GHz and 4.03 mW at 1.5 GHz, nearly all of its power. Behind the gate the clock pin draws
that figure times the clock duty, and the rest of the memory's power does not change. Note that
a compiled memory gates its own clock when it is deselected, so on silicon the gate saves less
than the model shows.

The plan's figures below are estimates from the typical-only memory model and from the instance
table and workload activity of release 1.4's sign-off power run, with each class at its plan
duty. The last table gives release 1.5's sign-off figures, which rest on the same typical-only
model.

.. list-table:: Liberty power of one memory on the workload at TT, mW (estimate)
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Part
     - Plane, 1.35 GHz
     - Bank, 1.35 GHz
     - Plane, 1.5 GHz
     - Bank, 1.5 GHz
   * - Clock pin at every edge
     - 3.630
     - 3.630
     - 4.033
     - 4.033
   * - Leakage, inputs and outputs
     - 0.160
     - 0.149
     - 0.163
     - 0.151
   * - Release 1.4
     - 3.790
     - 3.779
     - 4.196
     - 4.184
   * - Clock pin behind the gate
     - 0.293
     - 2.284
     - 0.326
     - 2.537
   * - Behind the gate
     - 0.453
     - 2.433
     - 0.489
     - 2.688

.. list-table:: Block power on the workload at TT, mW
   :header-rows: 1
   :widths: 56 22 22

   * - Item
     - 1.35 GHz
     - 1.5 GHz
   * - Release 1.4, sign-off
     - 128.67
     - 142.75
   * - of which memories, Liberty
     - 53.02
     - 58.70
   * - of which memories, macro power for IR drop
     - 36.00
     - 40.01
   * - Saving in the plane macros (estimate)
     - 33.37
     - 37.07
   * - Saving in the coefficient banks (estimate)
     - 5.39
     - 5.99
   * - The 14 memory clock gates (estimate)
     - 0.1
     - 0.1
   * - Release 1.5 (estimate)
     - 90.0
     - 99.8
   * - Release 1.5 at the chip enable duty of release 1.4's workload (estimate)
     - 82.8
     - 91.8
   * - Goal
     - at most 95
     - at most 105

The macro power for IR drop is a fixed figure per macro, so the gates do not change it. The
gates are counted at 0.1 mW, for their own power (the largest clock gate of release 1.4 draws
6.6 uW at 1.5 GHz) and for the memory clock pin that each drives at its memory's duty. The tree
nets that clocked the memory pins at every edge in release 1.4 now drive only a gate's clock
pin, and that saving is not counted. The estimates lie 5.0 mW under the goal at 1.35 GHz and
5.2 mW under it at 1.5 GHz.

.. list-table:: Release 1.5, sign-off power on the workload at TT, mW
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Item
     - 1.35 GHz
     - 1.5 GHz
     - 1.4, 1.35 GHz
     - 1.4, 1.5 GHz
   * - Plane macros, Liberty
     - 4.31
     - 4.65
     - 37.90
     - 41.96
   * - Coefficient banks, Liberty
     - 2.81
     - 3.07
     - 15.12
     - 16.74
   * - Memory clock gates
     - 0.05
     - 0.05
     - --
     - --
   * - Other standard cells
     - 38.99
     - 43.30
     - 39.65
     - 44.04
   * - Memories, ``power.macro_mw``
     - 36.00
     - 40.01
     - 36.00
     - 40.01
   * - Block
     - 82.16
     - 91.07
     - 128.67
     - 142.75
   * - Goal
     - at most 95
     - at most 105
     - --
     - --

Each memory's Liberty power in the sign-off run is 1.345 pJ for every edge at its clock pin,
at the rate that the netlist simulation of the workload gives that pin, and 0.13 to 0.18 mW of
leakage and input switching. A plane macro takes 0.27 mW on its clock at 1.35 GHz (7.48% of the
core's edges) against 3.63 mW ungated. The sign-off figures lie under the estimates because the
coefficient banks run at 20% and not at the plan's largest duty of 63%.

Issue unit
==========

The issue unit starts a lane-cycle when all of the following hold.

* The core's copy of ``enable`` is set.
* The pixel gearbox holds 24 codes.
* The coefficient FIFO or its staging buffer holds 24 words.
* At a row start, a plane-buffer half is free. The row takes half 0 if both are free.

When the core's copy of the enable is clear, the issue unit neither issues, fills nor
discards, and both input ports stop accepting at once. Beats already accepted but not issued
are kept and resume when the enable is set again. Only lane-cycles that have issued drain
through the pipeline.

Frames and rows
---------------

A beat carries 32 codes or 32 words, which are four groups of eight. A lane-cycle takes three
groups. L is the row length of the current frame's settings, R its rows per frame, and a row
holds C = L/24 lane-cycles and L/32 beats. A frame start is a beat with ``tuser`` on its own
stream. Rows are always delimited by count, never by ``tlast``.

The issue unit is in one of two states, out of frame or in frame. It is out of frame after a
core reset and after every frame error.

Out of frame, each stream independently discards data from its current position up to, and not
including, its next frame-start beat. Discarded data are never processed or checked. When both
heads are at a frame-start beat, the next frame starts. FRAME is copied, the frame count steps,
the row index becomes 0, and the first lane-cycle issues under the conditions above. The
state becomes in frame.

In frame, at the start of row r (before its lane-cycle 0 issues), the issue unit looks at the
head beat of each stream. The table gives the outcome.

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 28 28

   * - Row
     - Pixel head
     - Coefficient head
     - Status bits set
     - Outcome
   * - r = R
     - frame start
     - frame start
     - none
     - The next frame starts.
   * - r = R
     - frame start
     - other
     - ``coef_frame_error``
     - Out of frame.
   * - r = R
     - other
     - frame start
     - ``pixel_frame_error``, ``coef_frame_error``
     - Out of frame.
   * - r = R
     - other
     - other
     - ``pixel_frame_error``
     - Out of frame (a late frame start).
   * - 0 < r < R
     - frame start
     - frame start
     - ``pixel_frame_error``
     - The frame ends and the next frame starts at once (an early frame start).
   * - 0 < r < R
     - frame start
     - other
     - ``pixel_frame_error``, ``coef_frame_error``
     - The frame ends, out of frame.
   * - 0 < r < R
     - other
     - frame start
     - ``coef_frame_error``
     - The frame ends, out of frame.
   * - 0 < r < R
     - other
     - other
     - none
     - Row r starts in a free half, and its tag is written.

Framing errors
--------------

A frame start can also arrive in the middle of a row. In lane-cycles 1 to C-1 of a row, the
issue unit checks whether any of the three pixel groups or the three coefficient groups of the
head lane-cycle begins a frame-start beat. If one does, it sets ``pixel_frame_error`` for the
pixel stream and ``coef_frame_error`` for the coefficient stream (both when both streams have
one). The rest of the row, from that lane-cycle c to C-1, is completed with fill lane-cycles.
A fill lane-cycle takes no input from either stream, enters E2 as code 0 and word 0, and gives
the code 0 in every lane. The frame then ends and the issue unit goes out of frame. Each stream
then discards up to its next frame start. A stream whose head is already at a frame-start beat
discards nothing, so the early frame start is kept.

Row ends are checked without resynchronising. A pixel beat with ``tlast`` that is not the last
beat of a row, or the last beat of a row without ``tlast``, sets ``pixel_tlast_error``. The
same faults on the coefficient stream set ``coef_frame_error``. A beat is checked when it issues,
and it issues with the lane-cycle that takes its first group. Discarded data and fill
lane-cycles are never checked.

A beat holds four groups and a lane-cycle three, so a frame start at beat n of a row lands on
group n mod 3 of lane-cycle 4n div 3. When n mod 3 is 1 or 2, the beat ahead of the frame start
is split. Its first groups have issued, and the rest lie in the head lane-cycle, which becomes a
fill lane-cycle, and are then discarded. The split beat counts as issued, so a ``tlast`` on it
sets ``pixel_tlast_error`` (or ``coef_frame_error`` on the coefficient stream) exactly as it
would if the frame start fell on a lane-cycle boundary. This holds on the stream without a frame
start too, whose beat at the same place is split in the same way. At 16 lanes a beat is two
whole lane-cycles and no beat is split, so the rule gives the same outcome at either lane count.
The frame-start beat itself is kept whole and is checked as beat 0 of row 0 of the next frame.
The last beat of the row that a fill completes never issues, so its missing ``tlast`` is not an
error.

When a frame ends early (an early frame start, an error at r = R, or a frame start in the
middle of a row) after an odd number of rows have started, the last row is a lone row. It is
sent alone, and the row order within a pair does not apply to it. A frame that ends normally
has an even number of rows, because R is even. A lone row is marked for the scheduler by
``lone_write``, which may arrive while the row is still filling. The plane buffer therefore
never holds two unpaired rows.

Frame count, rotation and dither
--------------------------------

The frame count f counts the frames started since the core reset, from 0, so the first frame
after a reset has f = 0. FRAME_COUNT reads f + 1 once the frame has started and 0 before the
first frame. Every frame that starts steps f, including frames that end early.

The count f does not wrap, but FRAME_COUNT holds only (f + 1) mod 2^32. It reads 0xFFFFFFFF
during frame 2^32 - 2 and 0 during frame 2^32 - 1, as before the first frame, and then counts on
from 1. At 120 Hz that happens after about 414 days of running without a core reset. The
settings below use f, never FRAME_COUNT. The core keeps f mod 10 in a counter of its own, so the
start plane goes on in its sequence across the wrap, although 2^32 is not a multiple of 10. The
moving dither and the row-pair order use f mod 64 and f mod 2, which a 32-bit count gives
without a jump because 2^32 is a multiple of 64.

.. list-table:: Frames around the wrap, with both rotations set
   :header-rows: 1
   :widths: 22 22 16 20 20

   * - f
     - FRAME_COUNT
     - s
     - f mod 64
     - First row of a pair
   * - 2^32 - 3
     - 0xFFFFFFFE
     - 3
     - 61
     - 2k+1
   * - 2^32 - 2
     - 0xFFFFFFFF
     - 4
     - 62
     - 2k
   * - 2^32 - 1
     - 0x00000000
     - 5
     - 63
     - 2k+1
   * - 2^32
     - 0x00000001
     - 6
     - 0
     - 2k
   * - 2^32 + 1
     - 0x00000002
     - 7
     - 1
     - 2k+1

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Setting
     - Effect
   * - ``plane_rotate``
     - The plane bursts of each row start at plane s = f mod 10, else at plane 0.
   * - ``pair_rotate``
     - Row 2k+1 goes out first when f is odd, else row 2k goes out first.
   * - ``dither_enable``
     - The threshold t of section `Lane arithmetic`_ is added, else t = 0.
   * - ``dither_static``
     - The threshold is taken as for f = 0 in every frame, else it follows f. The plane
       rotation, the row-pair order and FRAME_COUNT follow f either way.

The settings and f that apply to a row are those of the frame in which the row's first
lane-cycle issued. They travel with the row in its tag.

Static frames
-------------

A panel on which the movement of the dither pattern from frame to frame shows as flicker at low
grey levels can use a static pattern. Set ``dither_static`` together with ``dither_enable``, and
every frame is dithered as frame 0 is. Only the threshold changes. The frame count still steps,
so the start plane and the order within each pair go on rotating as set.

The table follows rows 0 and 3 through five frames with both rotations set. The Bayer row is the
first index of B8, (row + f) mod 8, or row mod 8 in a static frame. The column phase is the
shift (f >> 3) mod 8 that is added to col mod 8 for the second index, or 0 in a static frame.
The threshold is given for column 0 of row 3, and the last column names the row of the first
pair (rows 0 and 1) that goes out first.

.. list-table:: Frames with ``dither_static`` clear and set, both rotations set
   :header-rows: 1
   :widths: 8 14 13 13 13 13 12 14

   * - f
     - ``dither_static``
     - Bayer row, row 0
     - Bayer row, row 3
     - Column phase
     - t, row 3, col 0
     - Start plane s
     - First row
   * - 0
     - 0
     - 0
     - 3
     - 0
     - 60
     - 0
     - row 0
   * - 0
     - 1
     - 0
     - 3
     - 0
     - 60
     - 0
     - row 0
   * - 1
     - 0
     - 1
     - 4
     - 0
     - 3
     - 1
     - row 1
   * - 1
     - 1
     - 0
     - 3
     - 0
     - 60
     - 1
     - row 1
   * - 5
     - 0
     - 5
     - 0
     - 0
     - 0
     - 5
     - row 1
   * - 5
     - 1
     - 0
     - 3
     - 0
     - 60
     - 5
     - row 1
   * - 9
     - 0
     - 1
     - 4
     - 1
     - 35
     - 9
     - row 1
   * - 9
     - 1
     - 0
     - 3
     - 0
     - 60
     - 9
     - row 1
   * - 12
     - 0
     - 4
     - 7
     - 1
     - 31
     - 2
     - row 0
   * - 12
     - 1
     - 0
     - 3
     - 0
     - 60
     - 2
     - row 0

In frame 12, for example, column 0 of row 3 takes B8[7][1] = 31 with ``dither_static`` clear
and B8[3][0] = 60 with it set. A frame in which ``dither_enable`` is clear has t = 0 whatever
``dither_static`` holds.

The bit is copied with the rest of FRAME at the first lane-cycle of a frame, never in the middle
of a frame, so a write takes effect from the next frame start and a frame is never dithered
with two patterns.

Row scheduler
=============

The issue unit writes a tag for a half when a row's first lane-cycle issues. The tag holds the
row index, the start plane s, the pair order, the frame parity and the row length in words
(L/256). The scheduler and the sideband use only the tag, because the last row of a frame is
still being sent when the next frame's first row issues.

Each half passes through the states free, filling, full and sending. It becomes filling when
its tag is written, full when the packers write its last word, and free again one edge after
the last beat of its tenth plane burst is accepted (``m_pln_tvalid`` and ``m_pln_tready``
high). The extra edge keeps ``m_pln_tready`` away from the half states.

The plane-write port is a two-entry skid buffer: the output register and a spare register. The
output FIFO pops only into an empty spare, so ``m_pln_tready`` reaches only the output stage's
own registers and never the FIFO count or the read credits.

The scheduler sends a pair when rows 2k and 2k+1 of one frame are both full, which it tells from
the tags' row indices and frame parity. It sends the pair in the tag's pair order, one row
completely (ten plane bursts) and then the other. A full row that is marked lone is sent alone.
Each row goes out as ten plane bursts in the order s, s+1 and so on to s+9, modulo 10. A burst
has L/256 beats, and beat b of the burst for plane p holds bit p of the codes of columns 256b to
256b+255, column 256b in bit 0. ``m_pln_tlast`` marks the last beat of every burst, and
``m_pln_row`` and ``m_pln_plane`` give the row index and p.

The read path has a read register beside each plane macro and one merged read register in
each channel. An output FIFO with credits feeds the output registers, so the scheduler reads
only when the FIFO has room.

Throughput
----------

A row of L = 23,040 subpixels fills in 960 lane-cycles and leaves as 900 beats (ten planes of
90). Only one half is free while the other holds the first row of a pair, so the input waits
while that row goes out. Output and input overlap only while the second row of a pair goes out.
One pair then passes through three phases.

1. The first row of the pair goes out and the input waits.
2. The second row goes out while the first row of the next pair fills the freed half.
3. The second row of the next pair fills the other half, with no output.

With an always-ready sink, phase 1 takes 900 cycles. In phase 2 each packer writes its macro
90 times during the 960 cycles of the fill, and each write to the macro being read costs one
beat, so the 900 beats take about 990 cycles. Phase 3 takes 960 cycles. A pair takes 2,850
cycles, and the three hand-offs through the pipeline, the packers and the read path add a few
tens of cycles, which gives about 1,440 cycles per row.

With a sink that accepts one beat in two cycles, phases 1 and 2 take 1,800 cycles each. The
scheduler then needs a read only every second cycle, so a retried read costs nothing while the
output FIFO holds beats. Phase 3 takes 960 cycles, so a pair takes 4,560 cycles and a row about
2,290 with the hand-offs. This is below the goal of 2,500 cycles per row, which sits under the
line time.

At 16 lanes a row needs 1,440 lane-cycles to fill, and phase 3 grows by 480 cycles. With the
same sink a pair takes 1,800 + 1,800 + 1,440 = 5,040 cycles, or 2,520 per row before the
hand-offs, which misses the goal. ``LANES`` is therefore fixed at 24. The parameter accepts
only 16 and 24, the multiples of 8 in the range of 12 to 28 lanes that the requirements allow.

.. list-table::
   :header-rows: 1
   :widths: 26 8 12 12 12 14 16

   * - Sink
     - Lanes
     - Phase 1
     - Phase 2
     - Phase 3
     - Per pair
     - Per row
   * - always ready
     - 24
     - 900
     - about 990
     - 960
     - 2,850
     - about 1,440
   * - one beat in two cycles
     - 24
     - 1,800
     - 1,800
     - 960
     - 4,560
     - about 2,290
   * - one beat in two cycles
     - 16
     - 1,800
     - 1,800
     - 1,440
     - 5,040
     - over 2,520

The figures per pair leave out the hand-off latencies. The workload run of the testbench uses
a sink that accepts one beat in two cycles, prints the steady-state cycles per row as
``FIGURE row_cycles N`` and is held to the goal as ``bench_row_cycles``. The integration
notes state what the sink and the video source must provide.

Settings and enable
===================

The enable (CTRL) is live. The core registers it once in ``clk_core`` before use and acts on it
within two core cycles, as described in section `Issue unit`_. The frame settings (row length,
rows per frame, ``dither_enable``, ``plane_rotate``, ``pair_rotate`` and ``dither_static``) sit
in one register, FRAME, so they are never half-written. The core registers FRAME once in
``clk_core`` and copies it, and f steps, when the first lane-cycle of a frame issues. The register map and the rules
for writes outside the legal ranges are in the interface specification, section Registers.

A row length is legal when it is a multiple of 768 subpixels from 768 to 32,256. That is a whole
number of beats, lane-cycles and plane words at 16 or 24 lanes, and 126 words at most fit a
half. The rows per frame must be even and not 0.

Clocks and resets
=================

Clocks
------

``clk_core`` runs at 1.35 GHz (740.7 ps) in the base grade and at 1.5 GHz (666.6 ps) in the faster
grade (section Speed grades). ``clk_reg`` runs at half that, 675 MHz or 750 MHz, and is timed at
exactly twice the core period (1,481.4 ps or 1,333.2 ps), a tenth of a picosecond under the
nominal period, so that the two clocks' edges stay aligned. It is divided
outside the block and is edge-aligned with ``clk_core``, so it rises on every second rising edge
of ``clk_core``. The two clocks are timed as synchronous, with no clock groups and no
synchronizers between them. Paths between the domains get one core period.

Levels from ``clk_reg`` to ``clk_core`` (the enable and FRAME) are registered once in
``clk_core``, so the core sees a change within two core cycles. Events from ``clk_core`` to
``clk_reg`` (the error pulses) are held for two core cycles by a hold register in the core,
which the core reset clears, and are sampled by the sticky status bits in ``clk_reg``. Every
sticky bit lives in ``clk_reg``. A reset of either domain alone can therefore lose an event that
is being held, but never invents one.

Clock gates
-----------

Registers that load only now and then take their clock through ``sfs_clock_gate``. Each gate
opens while its enable is high and while its domain's ``reset`` is high, and ``scan_en`` opens
every gate in shift. Each memory also takes its clock through a gate of its own on its chip
enable (section Memory clocks).

The lane array has one gate, ``u_lane_gate`` in ``sfs``, in front of all of it: the lanes'
stage registers, the threshold registers, the valid and row flags and the threshold unit. Five
flags in ``sfs`` (``lane_cycle_in_flight``) follow ``e1_valid`` from E2 to E6, and the gate is
open while ``e1_valid`` or any of them is high. The array therefore runs from the cycle in which
a lane-cycle reaches E1 until the edge that clears ``e6_valid`` after the last one, and its own
valid flags are all zero whenever the gate is closed. While it is closed, every register of the
array holds its value, and ``e6_valid`` stays low, which an assertion in ``sfs`` checks. The
other outputs of the array (``e6_code`` and the row flags) then hold what the last open edge
loaded from a bubble on the E1 bus, which is no lane-cycle's result, and nothing reads them
without ``e6_valid``. On the workload the gate is open about 965 of the 2,289 cycles of a row.

The port registers of both input streams take their gate's clock whenever their port is ready
(``tready_q``), not only when a beat is accepted. The register is always free at the edge after a
ready cycle, so a beat that is not valid may load too, and ``port_valid`` leaves it unused. The
valid pins then reach no gate (section Speed grades).

The flags must cover every stage of the array from the first one that ``e1_valid`` loads to the
edge that clears ``e6_valid``. A distribution register between E1 and E2, for which the latency
keeps a spare cycle, therefore needs a sixth flag.

Reset synchronizer
------------------

Each reset pin (``rst_core_n``, ``rst_reg_n``, active low) is asynchronous and goes to its own
``sfs_reset_sync``. Two flip-flops with asynchronous clear give ``reset_n_async``, which
asserts at once and releases two edges after the pin rises. Two plain scan flip-flops without
asynchronous reset then delay it into ``reset`` (active high). ``reset`` asserts two edges
after the pin falls and releases two edges after ``reset_n_async`` rises. All logic of the
domain uses ``reset`` synchronously, because the kit's scan flip-flops have no asynchronous
reset. Every clock gate opens while ``reset`` is high, so gated registers see the reset too.

``reset_n_async`` falls between clock edges. If the domain's logic took it directly as a
synchronous reset, some registers would meet its setup time at the next edge and others would
miss it, and the core could copy a FRAME that is half reset. The two plain flip-flops make
``reset`` a register output that changes only at a clock edge and is timed to every register,
so every register of the domain enters and leaves reset at one edge. The first plain
flip-flop samples an asynchronous assertion and the second gives it a full cycle to settle.

``reset_n_async`` is used only to AND-gate the handshake outputs, ``s_axil_rdata`` and the
plane-write data and sideband, so that they fall at once when the pin falls. Every handshake
inside the block is computed from the gated ready and valid, so no transfer is taken while the
domain is in reset. The four asynchronous-clear flip-flops are the only flip-flops outside the
scan chains.

Minimum reset length
--------------------

Each reset pin must stay low for at least four cycles of its own clock, which is 2,963 ps for
``rst_core_n`` and 5,926 ps for ``rst_reg_n``. Its clock must run meanwhile. The four edges
after the pin falls do the following.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Edge
     - Action
   * - 1 and 2
     - The two plain stages carry the assertion into ``reset``.
   * - 3
     - Every register, gated or not, takes its reset value. The clock gates' latches pass the
       open enable in the low phase before this edge.
   * - 4
     - None. The fourth cycle is kept in hand.

Every register of the domain has a synchronous reset, so one edge clears the deepest pipeline
as well. After the pin rises, ``reset_n_async`` rises after two edges and ``reset`` falls after
two more, so the ready and valid outputs of the domain stay low for at least five of its edges.
The timing seen at the ports is given in the interface specification, section Resets.

Reset of one domain
-------------------

A core reset alone empties the pipeline, the gearbox, the coefficient FIFO, the plane buffer
and the scheduler. It zeroes the plane-write outputs, resets the frame count f and the row
count, and puts the issue unit out of frame, so both streams realign at their next frame starts.
The registers in ``clk_reg`` keep their values, and the next frame start copies FRAME as it
stands, ``dither_static`` included. That frame has f = 0, so its pattern is the same with the bit
set or clear.

A register reset alone returns every register to its reset value. The enable becomes 0, so
the input ports stop accepting and issue stops, and the status bits are cleared. The core keeps
the settings that its current frame copied, and the scheduler goes on sending the rows that are
ready. The current frame keeps its copy of ``dither_static`` as well, while the bit in FRAME
returns to 0 and is copied as 0 at the next frame start unless software sets it again.

Both resets may assert and release in any order.

Scan
====

Every flip-flop except the four asynchronous-clear stages of the reset synchronizers is a scan
flip-flop, stitched into 16 chains whose lengths differ by at most one. A metal-only fix that
adds a flip-flop puts it into the nearest chain of its clock, so the chains of such a layout may
differ by one more flop for every flip-flop the fix added. Unused spare flip-flops are in no
chain (section Spare cells). Shift runs at 200 MHz on both clock ports with ``scan_en`` high,
and the tester holds both resets inactive during shift. The clock gates are the kit's ICG behind
``sfs_clock_gate``, with their test enable on ``scan_en``. A lockup latch sits wherever a chain passes from one clock to the other. The scan
ports are in the RTL with ``scan_out`` tied low, and the layout flow swaps the flip-flops and
stitches the chains after placement.

The kit's scan flip-flop has only a QN output, which also drives the function, so a scan hop
loads the register that it leaves. The lane array is therefore stitched in one fixed order that
is the same in every slice, and every hop between columns or slices leaves from a register off
the multiplier path. This keeps the load on the lane registers equal in every lane. The rest of
the design is stitched by location.

Floorplan
=========

Outline
-------

The outline is a 2:1 rectangle with the long axis east-west, sized for 62% utilization of cells
and macros at the start. It was fixed at RTL freeze from the synthesized cell area of the frozen
RTL, counted with every register at its scan flop's size (``make synth``, then the floorplan
stage).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Area
   * - 4 ``fakeram_256x128``, 16.72 x 84.0 um each
     - 4 x 16.72 x 84 = 5,618 um2
   * - 10 ``fakeram7_256x256``, 33.25 x 84.0 um each
     - 10 x 33.25 x 84 = 27,930 um2
   * - macros
     - 33,548 um2
   * - cells, frozen RTL with scan flops
     - 11,255 um2
   * - total at 62% utilization
     - 72,261 um2
   * - core, 2:1, frozen
     - 380.16 x 190.08 um (72,261 um2, 62.0%); die 384.48 x 194.40 um

A column of two stacked macros is 168 um tall, which sets the height's lower bound at about
180 um. The macro sizes are those of the kit's LEF.

Zones
-----

Data flows from west to east, and the zones follow it.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - x (um)
     - Zone
   * - 0 to 12
     - Port registers of both input streams, pixels in the south half and coefficients in the
       north half.
   * - 12 to 62
     - Coefficient FIFO. Two columns of two macros (16.72 um wide) face a 16 um channel that
       holds the staging buffer, the bypass register and the read registers.
   * - 62 to 90
     - Pixel gearbox, issue unit, threshold unit, and the register file near the AXI4-Lite
       pins.
   * - 90 to 160
     - Lane array, 24 horizontal slices, each a row of stage columns E2 to E6 from west to east.
   * - 160 to 365
     - Plane buffer, five columns of two macros (33.25 um wide) and channels A and B of about
       19.4 um each. Each plane's packer sits in the channel that its macro faces, with one
       merged read register per channel.
   * - 365 to 380
     - East strip with the last two packers, the merge of channels A and B with its own planes,
       and the output registers.

The placer would pull the port registers towards their loads and sources, so global
placement holds the input streams' port registers in the west strip and the plane-write output
registers, with their port gates, in the east strip. The macros keep R0 or MY orientation so
that their M4 pins, which lie on the west edge in R0, stay on track. In the coefficient FIFO the west column is MY and the east column R0, so both
face the channel. In the plane buffer the columns from west to east are MY, R0, MY, R0 and MY.
The first two face channel A, the next two face channel B and the last faces the east strip.

Only one plane is read at a time, so each channel merges its own planes and only 512 read bits
cross macro columns on M6. The lane outputs bound for the packers of channel B and the east
strip also cross macro columns on M6, where nothing can be placed. The E7 copy of each plane's
lane bits is that repeater register.

Lane array slices
-----------------

A slice is 28 rows of 0.27 um, which is 7.56 um, and 24 slices take 181.4 um of the 190 um
height. The even row count gives every slice the same row orientations, so every slice is an
exact copy of the others. The slice script places every lane register (E2 to E6 and the
threshold register) on a fixed site and marks it fixed. A stage of more than 28 bits folds into
sub-columns, with bit i in sub-column i div 28 and row i mod 28. The placer puts the lane logic
between the columns.

Every lane is the same netlist, because synthesis builds the lane once. After global placement,
the middle lane's cells are held inside its slice and legalized there, and their places are
copied into every other slice, so each lane's logic stands on the same sites relative to its
slice. From then on the lane's cells and the nets inside it are kept as they are. Repair may
buffer the nets that enter or leave a lane, but never one inside it. The lane's flavours are
chosen where its places become final: after detailed placement, lane paths short of 20 ps on the
placement's wire estimate are made faster by threshold flavour, cell by cell alike in all lanes,
which changes no footprint. The tree, hold repair and the router then work on lanes that meet
their timing. Once the layout is routed, lane paths still short of 36 ps are corrected the same
way, which changes no wire.

Two results measure the slices on the routed design. Every scripted register is still on its
site, and the worst setup slacks of the paths captured by each lane agree within 20 ps. To hold
the second result, the E1 to E2 fan-out and the E6 to packer bus must keep more slack than the
multiplier stage in every lane.

Spare cells
-----------

The layout carries spare cells so that a functional fix can be made in the metal layers alone.
They are placed after scan stitching and before detailed placement, from a plan that the flow
derives from the netlist and the placed design. A whole group holds the cells below, all RVT,
on two adjacent rows with a site between neighbours.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Role
     - Cell
     - Use
   * - ``ff0``, ``ff1``
     - ``SDFHx1``
     - A register on either clock, the scan flip-flop of the design.
   * - ``nand0``, ``nor0``
     - ``NAND2x1``, ``NOR2x1``
     - Decodes and gating.
   * - ``inv0``, ``inv1``
     - ``INVx1``
     - Polarity.
   * - ``aoi0``, ``oai0``
     - ``AOI21x1``, ``OAI21x1``
     - Set, clear and hold terms of a register.
   * - ``ao0``
     - ``AO22x1``
     - A 2:1 multiplexer with ``inv0`` or ``inv1`` on the select.
   * - ``xor0``
     - ``XOR2x1``
     - Compares and parity.
   * - ``buf0``
     - ``BUFx2``
     - A long net or a hold delay.
   * - ``lo``, ``hi``
     - ``TIELOx1``, ``TIEHIx1``
     - The group's constant 0 and 1.

A lane group holds ``ff0``, ``nand0``, ``nor0``, ``inv0``, ``aoi0``, ``xor0``, ``lo`` and ``hi`` on
one row. The kit has no 2:1 multiplexer cell, and fractional drives are left out for their poor
pin access.

Groups stand where fixes are most likely to land, which is the control logic. A register counts
as control when its name holds at most 40 bits and it is outside the lane array, so the wide
pixel, plane and packer data registers drop out. The control registers are counted in 25 um
tiles, and each tile gets one group for every 25 of them, at their centroid. This puts groups at
the coefficient FIFO's bank control and the issue unit in the west, at the register file,
resets and frame count in the south, and at the scheduler and the packers' counters between the
plane macro columns. Further groups are then added wherever a row lies more than 22 um from the
centre of a group, aimed at the rows left uncovered, so that every standard cell of the
finished layout stands within 25 um of the centre of a whole group (straight-line distance
between centres). Every lane slice gets one lane group at the same place (row 14 of the slice,
between the E4 and E5 columns), so a lane fix can be made alike in all 24 lanes. The plan comes
to 111 whole groups (57 at the control logic, 54 for reach) and 24 lane groups, 1,635 cells,
which is about 2% of the finished layout's standard cells.

Every spare input is on the group's tie-low net and every output is open, apart from the tie
cells. The flip-flops' clock, data, scan input and scan enable are held low, so the tree
builder never takes them as sinks, and they are placed after stitching, so they are in no scan
chain. Spares are firm, so no legalization moves them, and the gates, tie cells and tie nets are
don't-touch, so no repair resizes, removes or buffers them. The flip-flops are not don't-touch,
because the tree builder stops at a don't-touch flip-flop, but nothing times them. A group's
cells are named ``spare_gNN_ROLE`` and a lane group's ``spare_laneNN_ROLE``, with NN the group
or lane number, and the tie nets ``spare_gNN_zero`` and ``spare_gNN_one``. The flow writes the
plan (every group's centre and every cell's place) beside the layout, and ``make check-spares``
compares the finished layout with it and measures the reach.

Pins
----

Signal pins sit on M4 to M6, on the layers that run across their edge. The west and east edges
use the horizontal layers M4 and M6, and the south edge uses the vertical layer M5.

.. list-table::
   :header-rows: 1
   :widths: 20 40 12 28

   * - Edge
     - Ports
     - Pins
     - Layers
   * - west, south half
     - ``s_pix_*``
     - 516
     - M4, M6
   * - west, north half
     - ``s_coef_*``
     - 516
     - M4, M6
   * - east
     - ``m_pln_*``
     - 276
     - M4, M6
   * - south, west end
     - clocks and resets
     - 4
     - M5
   * - south, west half
     - ``s_axil_*``
     - 106
     - M5
   * - south, east half
     - ``scan_*``
     - 33
     - M5

A half of the west edge (95 um) offers about 1,980 M4 tracks at 48 nm for 516 pins.

Clock tree
==========

Both clocks enter at the southwest corner. The farthest sink, at the northeast corner of the
plane buffer, is about 570 um away along the routes. Insertion delay must stay within 380 ps
and skew within 60 ps on each clock, with the macros counted.

A trunk runs from the corner to a root near the centre of the sinks on M6 and M7, at twice the
spacing, and a balanced tree follows it. Twice the least width of M6 and M7 is not in those
layers' table of widths, so the trunk keeps the least width. The SRAM clock pins hang on the
register tree, not on a tree of their own, because scattered SRAMs on their own tree spread by over
150 ps and run hold repair out of buffers. The leaf level of the lane array is scripted. Each
slice has its own leaf buffers at the same place in every slice, on one balanced spine, so that
the E3 minus E2 arrival difference agrees across lanes within 5 ps.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Budget
     - Limit
     - Corners
   * - insertion delay, both clocks
     - 380 ps
     - SS and FF
   * - skew, both clocks
     - 60 ps
     - SS and FF
   * - port registers from their clock's mean arrival
     - 20 ps
     - SS and FF
   * - E3 minus E2 arrival, across lanes
     - 5 ps
     - SS
   * - ``clk_reg`` against ``clk_core`` at the register file
     - balanced
     - SS and FF

Sign-off holds the registers on port paths within 5% of the period (37 ps) or 30 ps of the mean
arrival, so the tree keeps them within 20 ps. ``clk_reg`` is balanced to ``clk_core`` at the
register file at both corners, because their paths are timed together and the two trees scale
differently between corners. The tree is measured at the floorplan stage and after routing.

As built, each clock has a trunk of SLVT buffers from its pin to the centre of its sinks, and every
clock cell is SLVT, because LVT and RVT trees came out at 393 to 522 ps of insertion. Each memory
hangs on the register tree through a cell of its own one level above the leaves, since a memory
clock pin (25 fF) on a leaf net raised that leaf's slew to 100 ps. That cell was a buffer up to
release 1.4 and is the memory's clock gate from release 1.5 (section Memory clocks). The 39 clock
gates of the registers are sized up and placed at the centre of their registers. ``clk_reg`` is
padded with stacked buffers at its root, chosen for their small drift between SS and FF, and the
padding is balanced again at global route and in the ECO. The final figures are in the project's run
records.

Power grid
==========

The grid has M1 and M2 rails along every row, M5 and M6 straps, and a mesh on M7, M8 and M9
with the block's supply pins on M9. M5 straps cross each macro to reach its M4 supply pins.
Signals route on M2 to M7, within the limit of M1 to M7. The analysis feeds the grid at a
micro-bump array rather than over every strap: 36 points per rail on every second M9 strap of
that rail (43.2 um apart) in rows 50 um apart, with the VSS rows a quarter pitch below the VDD
rows.

Static IR drop is held to 3% per rail (21 mV of 0.7 V at the typical corner). The block is flat,
so the whole budget is its own. The analysis takes the power of every instance from the
workload's activity, the memories included at the power that their Liberty gives them, and adds
the macro power below to each memory on top of that. The macro power is therefore not the
memories' whole power: their Liberty power comes with it, as the integration notes explain
(section Power). That was about 3.8 mW per memory at 1.35 GHz in release 1.4, and the memory
clock gates of release 1.5 lower it (section Memory clocks).

.. list-table::
   :header-rows: 1
   :widths: 40 15 20 25

   * - Macro
     - Count
     - Each
     - Total
   * - ``fakeram7_256x256``
     - 10
     - 3 mW
     - 30 mW
   * - ``fakeram_256x128``
     - 4
     - 1.5 mW
     - 6 mW
   * - all macros
     - 14
     -
     - 36 mW (51 mA at 0.7 V)

The plane buffer carries 30 mW of macro power in its 205 x 190 um zone, so its straps set the
grid's density. The cell power is not known before the first power analysis.

Timing budgets
==============

All targets hold at SS, 0.63 V, 100 C with 5% OCV, early and late, on cells and nets. Hold must
also be met at FF, 0.77 V, 0 C. The macros have a typical Liberty only (218 ps clock to output,
50 ps setup and hold), and sign-off adds 10% to them (240 ps and 55 ps). A register therefore
sits right beside every macro output, and every macro input expects hold buffers. SLVT cells make up at most 35% of the
cells.

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 36

   * - Ports
     - Clock
     - Delay outside
     - Left inside
   * - pixel inputs
     - ``clk_core``
     - 300 ps
     - 415.7 ps to the port register
   * - coefficient inputs
     - ``clk_core``
     - 380 ps
     - 335.7 ps to the port register
   * - plane-write outputs
     - ``clk_core``
     - 330 ps
     - 385.7 ps from the port register
   * - AXI4-Lite inputs and outputs
     - ``clk_reg``
     - 740 ps
     - 716.4 ps each way

The period is 740.7 ps on ``clk_core`` and 1,481.4 ps on ``clk_reg``, and scan shift runs at
5 ns on both. What is left inside is the period less the delay outside and 25 ps of setup
uncertainty, and the port register's own setup or clock-to-output comes out of it. The port
budgets count from the mean clock arrival at the port registers. Uncertainty is 25 ps for setup
and 10 ps for hold on every clock. Every input goes into a register at the pin, and every
output comes from a register at the pin.

Speed grades
============

The block is sold in two speed grades of the same layout. The faster grade runs ``clk_core`` at
1.5 GHz and ``clk_reg`` at 750 MHz, and everything else stays as in the base grade: the function,
the ID (0x53460218), the latency of six cycles, the die, every pin, the modes and the scan shift
at 200 MHz. A top can therefore take either grade without a floorplan change. The layout is
closed at 1.5 GHz, and sign-off judges it twice, once against each grade's limits.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - 1.35 GHz grade
     - 1.5 GHz grade
   * - ``clk_core`` period
     - 740.7 ps
     - 666.6 ps
   * - ``clk_reg`` period
     - 1,481.4 ps
     - 1,333.2 ps
   * - Uncertainty, OCV, corners
     - 25 ps setup, 10 ps hold, 5%, SS and FF
     - the same
   * - Macro power for IR drop
     - 3 mW and 1.5 mW
     - 3.334 mW and 1.667 mW
   * - Power on the workload at TT
     - at most 95 mW
     - at most 105 mW
   * - SLVT share
     - at most 35%
     - at most 35%

Budgets at 1.5 GHz
------------------

A register-to-register path in ``clk_core`` has 641.6 ps after the setup uncertainty. A scan
flip-flop takes about 60 to 75 ps from clock to output and 30 to 40 ps of setup at SS, so about
530 ps are left for logic and wire, against about 605 ps in the base grade. The 5% OCV costs a
path that leaves and enters the tree at its mean arrival (about 300 ps at SS) about 30 ps of
that. The memory paths keep their registers beside the macros: a read has 641.6 ps less the
derated 240 ps of clock to output and a register's setup, so about 365 ps reach the read
register, and a write has 641.6 ps less the derated 55 ps of setup and a register's clock to
output, about 510 ps.

The port budgets keep the base grade's delays outside the block, so the time left inside
shrinks by the whole 74.1 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 36

   * - Ports
     - Clock
     - Delay outside
     - Left inside at 1.5 GHz
   * - pixel inputs
     - ``clk_core``
     - 300 ps
     - 341.6 ps to the port register
   * - coefficient inputs
     - ``clk_core``
     - 380 ps
     - 261.6 ps to the port register
   * - plane-write outputs
     - ``clk_core``
     - 330 ps
     - 311.6 ps from the port register
   * - AXI4-Lite inputs and outputs
     - ``clk_reg``
     - 740 ps
     - 568.2 ps each way

A port path holds the input buffer, the wire from the pin and the register's setup, or the
register's clock to output, the wire and the output buffer. The budget counts from the mean
clock arrival, and the OCV applies to the reference arrival and to the port register's own
clock with no common path between them, about 30 ps at SS. The coefficient inputs are the
tightest: 261.6 ps less 30 ps of OCV and 35 ps of setup leave about 196 ps for the input
buffer, the wire and the delay that hold at FF asks. A port register needs about 60 ps of
minimum delay at FF, because the port's hold budget is zero and its clock arrives about 200 ps
after the edge there, and the delay cells that give it take two to three times as long at SS.
The port registers' clocks are therefore held near the mean at both corners, so that neither
corner pays for an offset.

A clock gate's enable has less time than a register's input. The gate roots the tree of its
registers, so its clock leads theirs by the depth of that tree, and the gate's latch needs its
enable about 40 ps ahead of that early edge. Three gates had enables from ports: the pixel and
coefficient port registers opened on an accepted beat (``s_pix_tvalid`` and ``s_coef_tvalid``,
300 and 380 ps outside) and the plane-write output register on a move of the port
(``m_pln_tready``, 330 ps outside). Their registers had spread over 100 to 200 um, and the
gates' clocks led the mean by 120 to 160 ps. At 1.5 GHz the coefficient and plane-write gates
missed by 45 and 31 ps at the finish stage.

The port gates now open on the registered ready (section Clock gates), so their enables start
at a register. The plane-write output register must hold its beat while the sink is not ready,
so its load follows ``m_pln_tready`` in the same cycle, and its gate stays. What shortens that
path is the place of its registers: the placer had pulled them towards the output queue, over
about 200 um, and the flow now holds them and their port gates in the east strip beside their
pins, as the zones of the floorplan plan. The input streams' port registers are held in the west
strip the same way, which also shortens the coefficient input paths, whose registers had stood
up to 50 um from their pins. Three other fixes were tried on the way and failed: splitting the
gates into groups of 32 bits (the bits of one group stand far apart), cloning each gate by the
place of its registers (the enable must then reach each clone over the same distance), and
loading the output register through its input select with no gate (the select's fan-out cost
more than the gate's lead).

Sources of the faster timing
----------------------------

The layout reaches 1.5 GHz from the same floorplan, pins, tree structure and latency:

* Synthesis maps for the 666.6 ps clock.
* Timing repair after the clock tree may use SLVT cells, within the 35% share, and sizes cells
  and buffers on the routed estimate and again on the extracted wires.
* The lanes are sped alike at placement and in the timing ECO, as in the base grade.
* The port gates open on the registered ready, so no valid pin reaches a gate. This is the only
  RTL change, and it came from the timing report.
* The port registers of both streams are held beside their pins, as the floorplan's zones
  plan them.
* No distribution register is added between E1 and E2, and the latency stays six cycles, since
  no E1 to E2 path limited timing in any run.

Release 1.4's layout reached +11.0 ps of setup at SS and +4.8 ps of hold at FF at 1.5 GHz in
sign-off, and +85.1 ps of setup at 1.35 GHz. Its worst path is the plane-write output gate's
enable from ``m_pln_tready``, 2.0 ps short of the 13 ps that the release aimed at. Release 1.5's
layout, with the memory clock gates, reaches +17.3 ps at 1.5 GHz and +91.4 ps at 1.35 GHz on the
same path, and +5.7 ps of hold at FF, and the coefficient inputs follow at +18.9 ps. The gate's
clock depends on the tree that the flow builds, so the window is a figure of each layout, not a
margin of the design. The release records give the figures of both grades.

Power at 1.5 GHz
----------------

Release 1.3's layout used 126.4 mW on the workload at TT. The memories took 89.0 mW, of which
1.8 mW was leakage, and the standard cells 37.5 mW, of which 0.07 mW was leakage. At 1.5 GHz the
same activity takes 1.5 / 1.35 times the dynamic power: about 98.7 mW for the memories and
41.6 mW for the standard cells, 140.3 mW in all. The goal of 145 mW leaves about 4.7 mW for the
load and size of faster cells and for port registers that now load on every ready cycle. SLVT
leakage costs little here (about 13 nW a cell at TT, so 0.3 mW even at the 35% share). The
static IR drop scales with the power, from 1.83% to about 2.0% against 3%. Release 1.4 used
142.7 mW at 1.5 GHz and 128.7 mW at 1.35 GHz, with 2.01% and 1.81% of drop. Release 1.5 gates
the memory clocks, and the goals become 105 mW at 1.5 GHz and 95 mW at 1.35 GHz (section
Memory clocks).
