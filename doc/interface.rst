======================
Shungite-SFS interface
======================

The block ``sfs`` takes subpixel codes and calibration words on two 512-bit AXI4-Stream inputs,
sends bit planes on one 256-bit AXI4-Stream output and has its registers behind AXI4-Lite. The
three streams run on ``clk_core`` and the register port on ``clk_reg``. This document gives
everything that you can observe at the ports. The function behind them is in the
specification, which this document cites by section.

Ports
=====

The parameter ``LANES`` is 24. The block accepts 16 and 24 only, and the sign-off netlist uses
24. Every output is driven from a register, and the handshake outputs, ``s_axil_rdata`` and the
plane-write data and sideband also pass one AND gate with their domain's synchronized reset.

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 11 14 41

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - south, west end
     - Core clock, 1.35 GHz (740.7 ps).
   * - ``clk_reg``
     - in
     - 1
     -
     - south, west end
     - Register clock, 675 MHz, ``clk_core`` divided by two outside and edge-aligned.
   * - ``rst_core_n``
     - in
     - 1
     - async
     - south, west end
     - Core reset, active low.
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - south, west end
     - Register reset, active low.
   * - ``s_pix_tdata``
     - in
     - 512
     - ``clk_core``
     - west, south half
     - 32 codes, code k in bits 16k+15:16k.
   * - ``s_pix_tvalid``
     - in
     - 1
     - ``clk_core``
     - west, south half
     - Pixel beat valid.
   * - ``s_pix_tready``
     - out
     - 1
     - ``clk_core``
     - west, south half
     - Pixel beat accepted.
   * - ``s_pix_tuser``
     - in
     - 1
     - ``clk_core``
     - west, south half
     - Frame start, on the first beat of a frame.
   * - ``s_pix_tlast``
     - in
     - 1
     - ``clk_core``
     - west, south half
     - Row end, on the last beat of a row.
   * - ``s_coef_tdata``
     - in
     - 512
     - ``clk_core``
     - west, north half
     - 32 calibration words, word k in bits 16k+15:16k, each with the gain in bits 15:6 and
       the offset in bits 5:0.
   * - ``s_coef_tvalid``
     - in
     - 1
     - ``clk_core``
     - west, north half
     - Coefficient beat valid.
   * - ``s_coef_tready``
     - out
     - 1
     - ``clk_core``
     - west, north half
     - Coefficient beat accepted.
   * - ``s_coef_tuser``
     - in
     - 1
     - ``clk_core``
     - west, north half
     - Frame start, on the first beat of a frame.
   * - ``s_coef_tlast``
     - in
     - 1
     - ``clk_core``
     - west, north half
     - Row end, on the last beat of a row.
   * - ``m_pln_tdata``
     - out
     - 256
     - ``clk_core``
     - east
     - 256 columns of one plane, column 256b+i in bit i of beat b.
   * - ``m_pln_tvalid``
     - out
     - 1
     - ``clk_core``
     - east
     - Plane beat valid.
   * - ``m_pln_tready``
     - in
     - 1
     - ``clk_core``
     - east
     - Plane beat accepted by the sink.
   * - ``m_pln_tlast``
     - out
     - 1
     - ``clk_core``
     - east
     - Last beat of a plane burst.
   * - ``m_pln_row``
     - out
     - 13
     - ``clk_core``
     - east
     - Row index within the frame.
   * - ``m_pln_plane``
     - out
     - 4
     - ``clk_core``
     - east
     - Plane index 0 to 9, plane 9 holding the most significant bit.
   * - ``s_axil_awaddr``
     - in
     - 12
     - ``clk_reg``
     - south, west half
     - Write byte address.
   * - ``s_axil_awvalid``
     - in
     - 1
     - ``clk_reg``
     - south, west half
     - Write address valid.
   * - ``s_axil_awready``
     - out
     - 1
     - ``clk_reg``
     - south, west half
     - Write address accepted.
   * - ``s_axil_wdata``
     - in
     - 32
     - ``clk_reg``
     - south, west half
     - Write data.
   * - ``s_axil_wstrb``
     - in
     - 4
     - ``clk_reg``
     - south, west half
     - Byte strobes, bit n for bits 8n+7:8n.
   * - ``s_axil_wvalid``
     - in
     - 1
     - ``clk_reg``
     - south, west half
     - Write data valid.
   * - ``s_axil_wready``
     - out
     - 1
     - ``clk_reg``
     - south, west half
     - Write data accepted.
   * - ``s_axil_bresp``
     - out
     - 2
     - ``clk_reg``
     - south, west half
     - Write response, always 0 (OKAY).
   * - ``s_axil_bvalid``
     - out
     - 1
     - ``clk_reg``
     - south, west half
     - Write response valid.
   * - ``s_axil_bready``
     - in
     - 1
     - ``clk_reg``
     - south, west half
     - Write response accepted.
   * - ``s_axil_araddr``
     - in
     - 12
     - ``clk_reg``
     - south, west half
     - Read byte address.
   * - ``s_axil_arvalid``
     - in
     - 1
     - ``clk_reg``
     - south, west half
     - Read address valid.
   * - ``s_axil_arready``
     - out
     - 1
     - ``clk_reg``
     - south, west half
     - Read address accepted.
   * - ``s_axil_rdata``
     - out
     - 32
     - ``clk_reg``
     - south, west half
     - Read data, zero whenever ``s_axil_rvalid`` is low.
   * - ``s_axil_rresp``
     - out
     - 2
     - ``clk_reg``
     - south, west half
     - Read response, always 0 (OKAY).
   * - ``s_axil_rvalid``
     - out
     - 1
     - ``clk_reg``
     - south, west half
     - Read data valid.
   * - ``s_axil_rready``
     - in
     - 1
     - ``clk_reg``
     - south, west half
     - Read data accepted.
   * - ``scan_en``
     - in
     - 1
     - shift
     - south, east half
     - Scan shift enable, low in functional mode.
   * - ``scan_in``
     - in
     - 16
     - shift
     - south, east half
     - Scan chain inputs, chain n on bit n.
   * - ``scan_out``
     - out
     - 16
     - shift
     - south, east half
     - Scan chain outputs, chain n on bit n.

``scan_out`` is tied low in the RTL. Once the chains are stitched it carries the last register of
each chain, and it has no meaning outside shift.

Input streams
=============

A beat is accepted at a rising edge of ``clk_core`` at which its stream's ``tvalid`` and
``tready`` are both high. The source must hold ``tvalid``, ``tdata``, ``tuser`` and ``tlast``
until its beat is accepted, as AXI4-Stream requires. The two streams are accepted
independently.

Both streams carry one row as L/32 beats, where L is the row length in subpixels. Beat n of a
row holds columns 32n to 32n+31, and code or word k of the beat belongs to column 32n+k. The
pixel and coefficient streams carry the same subpixels in the same order. ``tuser`` marks the
first beat of a frame, which is the first beat of row 0. ``tlast`` marks the last beat of every
row.

``s_pix_tready`` and ``s_coef_tready`` are low while their domain is in reset and while the
core's copy of the enable is 0. Otherwise they may be low in any cycle in which the block has no
room, for instance while the issue unit waits for a free plane-buffer half or the coefficient
staging buffer is full. The block never drops an accepted beat, except by the out-of-frame
discard of the specification, section Frames and rows, and a core reset.

Row ends around a frame start
-----------------------------

The block checks ``tlast`` on every beat of which at least one code or word enters a row. It
compares the flag with the beat's position in the row, and a beat with ``tlast`` that is not the
last beat of its row sets ``pixel_tlast_error`` on the pixel stream and ``coef_frame_error`` on
the coefficient stream. Discarded beats are never checked.

A frame start at beat n of a row, with 0 < n < L/32, ends the frame early. The row is completed
with fill, and a stream without a frame start at that place discards the rest of its row. The
beat ahead of the frame start (beat n-1) is checked on both streams, although at 24 lanes the
block discards the end of it when n is not a multiple of 3. Where the beat is cut never changes
the status bits. The frame-start beat is kept and is checked as beat 0 of the next frame. The
table gives the status bits that a frame start at beat n sets, together with the stated
``tlast``, when the streams are otherwise correct.

.. list-table::
   :header-rows: 1
   :widths: 34 34 32

   * - Frame start at beat n on
     - ``tlast``
     - Status bits set
   * - pixels
     - none before beat n
     - ``pixel_frame_error``
   * - pixels
     - on pixel beat n-1
     - ``pixel_frame_error``, ``pixel_tlast_error``
   * - pixels
     - on coefficient beat n-1
     - ``pixel_frame_error``, ``coef_frame_error``
   * - both streams
     - on the pixel frame-start beat
     - ``pixel_frame_error``, ``coef_frame_error``, and ``pixel_tlast_error`` from beat 0 of the
       next frame
   * - coefficients
     - on coefficient beat n-1, or none
     - ``coef_frame_error``
   * - both streams
     - on beat n-1 of both
     - ``pixel_frame_error``, ``coef_frame_error``, ``pixel_tlast_error``

A frame start in place of the last beat of a row (n = L/32 - 1) follows the same rows. The last
beat never arrives, so the missing ``tlast`` sets nothing. The row-end rules are given in full in
the specification, section Framing errors.

Plane-write stream
==================

A beat is taken by the sink at a rising edge of ``clk_core`` at which ``m_pln_tvalid`` and
``m_pln_tready`` are both high. Once ``m_pln_tvalid`` is high it stays high, with
``m_pln_tdata``, ``m_pln_tlast``, ``m_pln_row`` and ``m_pln_plane`` unchanged, until the beat is
taken. Only a core reset takes it low earlier. ``m_pln_tvalid`` may be low between any two beats,
within a burst too.

Each row leaves as ten plane bursts of L/256 beats. Beat b of the burst for plane p holds bit p
of the dithered codes of columns 256b to 256b+255, column 256b in bit 0. ``m_pln_tlast`` is high
on the last beat of every burst. ``m_pln_row`` is the row index and ``m_pln_plane`` is p. The
order of the bursts and of the rows is given in the specification, section Row scheduler.

Outside a valid beat (``m_pln_tvalid`` low), ``m_pln_tdata``, ``m_pln_row``, ``m_pln_plane`` and
``m_pln_tlast`` hold their last values. When ``rst_core_n`` falls they become zero at once, and
after the core reset they stay zero until the first beat.

AXI4-Lite
=========

The register port is AXI4-Lite on ``clk_reg`` with a 12-bit byte address and 32-bit data. The
low two address bits are ignored. ``s_axil_wstrb`` is honoured per byte on CTRL, FRAME and
STATUS, and a byte whose strobe is low is unchanged or clears nothing. Every response is OKAY,
so ``s_axil_bresp`` and ``s_axil_rresp`` are always 0. One write and one read can be in progress
at a time, and the ready outputs hold off any further request.

Below, a transfer on a channel happens in cycle k when its valid and ready are both high in
that ``clk_reg`` cycle. It completes at the rising edge that ends cycle k.

Write
-----

The write address and the write data may arrive in either order or together.
``s_axil_awready`` and ``s_axil_wready`` are high while no write is pending. Each one drops in
the cycle after its own transfer and stays low until the write response has been taken. In the
cycle k in which the later of the two transfers happens, the register updates at the edge that
ends cycle k, and ``s_axil_bvalid`` is high from cycle k+1. ``s_axil_bvalid`` holds until
``s_axil_bready`` is high. ``s_axil_awready`` and ``s_axil_wready`` stay low while
``s_axil_bvalid`` is high, and rise in the cycle after the response is taken.

.. list-table:: Write with the address and data together and bready high
   :header-rows: 1
   :widths: 10 15 15 15 15 15 15

   * - Cycle
     - awvalid
     - awready
     - wvalid
     - wready
     - bvalid
     - Register
   * - 0
     - 1
     - 1
     - 1
     - 1
     - 0
     - old
   * - 1
     - 0
     - 0
     - 0
     - 0
     - 1
     - new
   * - 2
     - 0
     - 1
     - 0
     - 1
     - 0
     - new

.. list-table:: Write with the data one cycle ahead of the address and bready high
   :header-rows: 1
   :widths: 10 15 15 15 15 15 15

   * - Cycle
     - awvalid
     - awready
     - wvalid
     - wready
     - bvalid
     - Register
   * - 0
     - 0
     - 1
     - 1
     - 1
     - 0
     - old
   * - 1
     - 1
     - 1
     - 0
     - 0
     - 0
     - old
   * - 2
     - 0
     - 0
     - 0
     - 0
     - 1
     - new
   * - 3
     - 0
     - 1
     - 0
     - 1
     - 0
     - new

Read
----

``s_axil_arready`` is high while ``s_axil_rvalid`` is low. After a read address transfer in
cycle k, ``s_axil_rvalid`` is high from cycle k+1, and ``s_axil_rdata`` holds the register's
value in cycle k, before the edge that takes the address. ``s_axil_rvalid`` and
``s_axil_rdata`` hold until ``s_axil_rready`` is high. ``s_axil_rdata`` is zero whenever
``s_axil_rvalid`` is low.

.. list-table:: Read with the response taken one cycle late
   :header-rows: 1
   :widths: 10 16 16 16 16 26

   * - Cycle
     - arvalid
     - arready
     - rvalid
     - rready
     - rdata
   * - 0
     - 1
     - 1
     - 0
     - 0
     - 0
   * - 1
     - 0
     - 0
     - 1
     - 0
     - value in cycle 0
   * - 2
     - 0
     - 0
     - 1
     - 1
     - value in cycle 0
   * - 3
     - 0
     - 1
     - 0
     - 0
     - 0

Registers
=========

Addresses not listed read 0, ignore writes and respond OKAY. Writes to read-only registers are
ignored.

.. list-table::
   :header-rows: 1
   :widths: 12 20 14 18 36

   * - Address
     - Name
     - Access
     - Reset value
     - Content
   * - 0x000
     - ID
     - RO
     - 0x53460218
     - Identification and lane count.
   * - 0x004
     - CTRL
     - RW
     - 0x00000000
     - Live enable.
   * - 0x008
     - FRAME
     - RW
     - 0x78705A00
     - Frame settings, copied by the core at each frame start.
   * - 0x00C
     - STATUS
     - W1C
     - 0x00000000
     - Sticky error bits.
   * - 0x010
     - FRAME_COUNT
     - RO
     - 0 after a core reset
     - Frames started since the core reset.
   * - 0x014
     - ROW_COUNT
     - RO
     - 0 after a core reset
     - Rows started in the current frame.

ID (0x000)
----------

.. list-table::
   :header-rows: 1
   :widths: 14 26 12 14 34

   * - Bits
     - Field
     - Access
     - Value
     - Meaning
   * - 31:16
     - ``code``
     - RO
     - 0x5346
     - Block code, the ASCII letters SF.
   * - 15:8
     - ``revision``
     - RO
     - 0x02
     - Revision.
   * - 7:0
     - ``lanes``
     - RO
     - 0x18
     - ``LANES`` (24).

ID reads 0x53460218 at 24 lanes. Revision 0x02 (release 1.3) adds ``dither_static`` in FRAME.
Revision 0x01 (releases 1.0 to 1.2) has no such bit, and there FRAME bit 31 reads 0 and ignores
writes.

CTRL (0x004)
------------

.. list-table::
   :header-rows: 1
   :widths: 14 26 12 14 34

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 0
     - ``enable``
     - RW
     - 0
     - Accept input and issue lane-cycles.
   * - 31:1
     -
     - RO
     - 0
     - Read 0, writes ignored.

The enable is live. The core sees a change within two ``clk_core`` cycles of the edge that
updates CTRL. After a clear, the input ports accept no beat later than the second core edge
after that update, and no lane-cycle issues after it. After a set, a port with room takes a
waiting beat at the third core edge after that update. Beats already accepted but not issued are
kept and resume when the enable is set again. Lane-cycles that have issued drain normally, and
the scheduler goes on sending the rows that are ready.

FRAME (0x008)
-------------

.. list-table::
   :header-rows: 1
   :widths: 14 26 12 14 34

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 14:0
     - ``row_length``
     - RW
     - 23,040
     - Subpixels per row, L.
   * - 27:15
     - ``rows_per_frame``
     - RW
     - 4,320
     - Rows per frame, R.
   * - 28
     - ``dither_enable``
     - RW
     - 1
     - Add the Bayer threshold.
   * - 29
     - ``plane_rotate``
     - RW
     - 1
     - Start each row's bursts at plane f mod 10.
   * - 30
     - ``pair_rotate``
     - RW
     - 1
     - Send row 2k+1 first in odd frames.
   * - 31
     - ``dither_static``
     - RW
     - 0
     - Take the Bayer threshold of frame 0 in every frame.

A write is merged with the current value byte by byte under ``s_axil_wstrb``. The merged value
is legal when ``row_length`` is a multiple of 768 from 768 to 32,256 and ``rows_per_frame`` is
even and not 0. A write whose merged value is not legal leaves FRAME unchanged, bit 31
included, and sets ``setting_error``, and its response is still OKAY. ``dither_static`` takes
no part in the legality check and, like the other bits, is written only when its byte strobe
(``s_axil_wstrb[3]``) is high. The core copies FRAME, whole, when the first lane-cycle of a
frame issues. The fields are explained in the specification, sections Lane arithmetic and Frame
count, rotation and dither.

With ``dither_static`` at 0 the block behaves as revision 0x01 did, and the reset value of
FRAME stays 0x78705A00. Software written for revision 0x01 therefore sees no change as long as
it writes 0 to bit 31, for instance by writing back the value that it read.

STATUS (0x00C)
--------------

.. list-table::
   :header-rows: 1
   :widths: 8 24 10 8 50

   * - Bits
     - Field
     - Access
     - Reset
     - Set when
   * - 0
     - ``pixel_tlast_error``
     - W1C
     - 0
     - A pixel beat that issues has ``tlast`` and is not the last beat of its row, or is the
       last beat of its row without ``tlast``.
   * - 1
     - ``pixel_frame_error``
     - W1C
     - 0
     - The pixel stream has a frame start early or in the middle of a row, or none where a
       frame is due.
   * - 2
     - ``coef_frame_error``
     - W1C
     - 0
     - The coefficient framing differs from the pixel framing, or a coefficient beat that
       issues has ``tlast`` in the wrong place.
   * - 3
     - ``setting_error``
     - W1C
     - 0
     - A FRAME write was not legal.
   * - 31:4
     -
     - RO
     - 0
     - Read 0.

Every bit is sticky. Writing 1 clears a bit and writing 0 leaves it. The exact conditions for
bits 0 to 2 are in the specification, sections Frames and rows and Framing errors. An error
that the core detects is held for two core cycles and reaches STATUS at the next ``clk_reg``
edge.

FRAME_COUNT (0x010) and ROW_COUNT (0x014)
-----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 14 24 12 32

   * - Register
     - Bits
     - Field
     - Access
     - Meaning
   * - FRAME_COUNT
     - 31:0
     - ``frame_count``
     - RO
     - Frames started since the core reset, modulo 2^32, so (f + 1) mod 2^32 during frame f.
   * - ROW_COUNT
     - 12:0
     - ``row_count``
     - RO
     - Rows started in the current frame.
   * - ROW_COUNT
     - 31:13
     -
     - RO
     - Read 0.

Both read 0 after a core reset. FRAME_COUNT steps when the first lane-cycle of a frame issues,
and every frame that starts counts, including frames that end early. FRAME_COUNT wraps from
0xFFFFFFFF to 0, and the plane rotation, the row-pair order and the dither run on across the wrap
without a jump, as the specification states in section Frame count, rotation and dither.
ROW_COUNT becomes r + 1 when row r starts, so it reads 1 once a frame has started. It keeps its value after the frame
ends until the next frame starts. A read returns the counts as the core holds them at the edge
that takes the read address.

Resets
======

Each reset pin is asynchronous and active low, and each resets its own domain only. The pin
must stay low for at least four cycles of its own clock, with that clock running.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Reset
     - Minimum low time
     - Domain
   * - ``rst_core_n``
     - 4 cycles, 2,963 ps
     - ``clk_core``, the three streams
   * - ``rst_reg_n``
     - 4 cycles, 5,926 ps
     - ``clk_reg``, the register port and the registers

Edges below are rising edges of the reset's own clock, counted from the pin's change.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - When
     - Ports of the domain
   * - the pin falls
     - The handshake outputs fall at once (``s_pix_tready``, ``s_coef_tready`` and
       ``m_pln_tvalid``, or ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``,
       ``s_axil_bvalid`` and ``s_axil_rvalid``). ``s_axil_rdata`` becomes zero at once, and so
       do ``m_pln_tdata``, ``m_pln_tlast``, ``m_pln_row`` and ``m_pln_plane``. No
       transfer is taken from then on.
   * - by edge 4 after the fall
     - Every register of the domain holds its reset value. ``m_pln_tdata``, ``m_pln_tlast``, ``m_pln_row``
       and ``m_pln_plane`` are zero.
   * - edges 1 to 5 after the pin rises
     - The handshake outputs are still low at each of these edges.
   * - edge 6 after the pin rises
     - The earliest edge at which a register transfer can complete.
   * - edge 7 after the pin rises
     - The earliest edge at which a pixel or coefficient beat is taken.

A request presented in the first cycle after the pin rises completes at edge 6 on the register
port. A pixel or coefficient beat presented then is taken at edge 7 if the enable is set.

A core reset alone empties the pipeline, the input buffers, the plane buffer and the scheduler.
Accepted beats that have not left the block are lost, and ``m_pln_tvalid`` stays low until a new
row pair or lone row is ready. FRAME_COUNT and ROW_COUNT read 0, and the next frame starts at
the next frame start on both streams, with f = 0 and the value that FRAME then holds. The
register port and the registers go on unchanged, and a core reset sets no status bit. An error
that the core detects less than two core cycles before its reset takes effect may be lost.

A register reset alone returns every register to its reset value. The enable becomes 0 by edge
4 after ``rst_reg_n`` falls, and the input ports then stop as for a cleared enable. The core
keeps the settings that its current frame copied, ``dither_static`` included, and goes on
draining and sending. The next frame start copies FRAME at its reset value, with
``dither_static`` at 0, unless software writes FRAME first. A write or read in progress when
``rst_reg_n`` falls is abandoned without a response. An error that the core detects while the
register domain is in reset is not recorded.

Both resets may assert and release in any order and at any time relative to each other.

Requests that meet
==================

The table gives the outcome wherever two requests can meet on one address or resource.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - AXI4-Lite read and write of one register, both completing in one cycle
     - The read returns the old value, and the register takes the new one.
   * - AXI4-Lite read and write of different registers in one cycle
     - Each completes as alone.
   * - Hardware set and software clear (W1C) of one status bit at one edge
     - The set wins and the bit reads 1.
   * - FRAME write and the first lane-cycle of a frame
     - The frame takes the old or the new settings whole, ``dither_static`` included, never a
       mix. Which one is free when the write updates FRAME within two core cycles before the
       lane-cycle issues.
   * - FRAME write and the rows of a frame in progress
     - The frame keeps the settings that it copied, ``dither_static`` included, so its dither
       pattern never changes within the frame. The new value applies from the next frame start.
   * - CTRL clear and beats arriving on the input streams
     - Beats accepted up to the second core edge after the update are kept and wait. No later
       beat is accepted.
   * - Packer write and scheduler read of one plane macro in one cycle
     - The write goes ahead and the read is retried in the next cycle. The output loses one beat
       and ``m_pln_tvalid`` can fall for a cycle within a burst.
   * - Coefficient FIFO bank read and bank write in one cycle
     - The read goes ahead and the write waits in the staging buffer. ``s_coef_tready`` falls
       while the staging buffer is full.
   * - Issue unit and scheduler on one plane-buffer half
     - A row starts only in a free half. A half becomes free when the last beat of its tenth
       burst is taken.
   * - Core reset and register reset together
     - Each does what it does alone. The order is free.
