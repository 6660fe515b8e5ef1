==============================
Shungite-SFS integration notes
==============================

Shungite-SFS sits between the video pipeline, the calibration DMA and the panel's plane-write
sink, and drives the whole 7,680 x 4,320 panel at 120 Hz from one instance. These notes give
what the chip around the block must provide. The ports and registers are specified in the
interface specification, and the function and the physical plan in the specification.

Plane-write sink
================

The sink on ``m_pln_*`` must accept at least one beat in two cycles of ``clk_core`` on average.
A row of 23,040 subpixels leaves as 900 beats, and at a line time of 2,500 cycles that is 0.36
beats per cycle, so the sink needs 1.4 times the data rate. A row then takes about 2,290 cycles
against the goal of 2,500. A slower sink lengthens the row, because the block's input waits
while the first row of each pair goes out (the specification, section Throughput). A sink that
accepts 40% of cycles gives more than 2,700 cycles per row, over the line time.

The sink receives the bursts in the order of the specification, section Row scheduler, and must
place each beat by ``m_pln_row`` and ``m_pln_plane``. Rows leave in pairs, and the order within a pair and the first plane of each row
change from frame to frame when ``pair_rotate`` and ``plane_rotate`` are set.

Video source
============

The block takes no input while the first row of a pair goes out, so the video source must buffer
what arrives meanwhile. With the sink at one beat in two cycles that wait is 1,800 cycles, in
which a source at one row per 2,500 cycles delivers about 520 beats (33 KB), about 0.72 of a
row. With an always-ready sink the wait is 900 cycles and the buffer about 260 beats. The block
takes up to 24 codes per cycle (one beat in 1.33 cycles) while it fills a row, and the source's
buffer should deliver at that rate, or the row takes longer than the figures above.

The source must send whole rows of L/32 beats, set ``s_pix_tuser`` on the first beat of each
frame and ``s_pix_tlast`` on the last beat of each row, and send the number of rows in FRAME.

Calibration DMA
===============

The DMA's framing must match the pixel framing beat for beat. It sends one calibration word per
subpixel in the same order, sets ``s_coef_tuser`` on the first beat of each frame and
``s_coef_tlast`` on the last beat of each row. Coefficient frame starts that differ from the pixel
frame starts set ``coef_frame_error`` and end the frame. A misplaced ``tlast`` sets the
same bit but changes nothing else.

The DMA may run ahead of the pixels. The coefficient FIFO holds 256 beats and the staging
buffer two more. Beyond that ``s_coef_tready`` stays low until the lanes read words. A DMA that
only keeps pace keeps its words on the bypass path, and the row takes 960 issue cycles.

Clocks
======

Both clocks enter at the southwest corner of the block, where the chip's clock spine ends.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Requirement
   * - ``clk_core``
     - 1.35 GHz (740.7 ps).
   * - ``clk_reg``
     - 675 MHz, ``clk_core`` divided by two outside the block, edge-aligned, so that it rises on
       every second rising edge of ``clk_core``.
   * - Arrival at the pins
     - The rising edges of both clocks arrive at the block's pins together. The block times the
       two as synchronous, so a difference at the pins uses up the margin of its paths between
       the domains.
   * - Insertion delay in the block
     - At most 380 ps on each clock, which keeps the block balanced with the video pipeline.
   * - Skew in the block
     - At most 60 ps on each clock.
   * - Scan shift
     - 200 MHz on both clock ports.

The timing budgets of the ports (300 ps for pixels, 380 ps for coefficients, 330 ps for plane
writes and 740 ps each way for AXI4-Lite) are given in the specification, section Timing
budgets. The chip's paths to and from the block must fit them.

Resets
======

``rst_core_n`` and ``rst_reg_n`` are asynchronous and active low. Each must stay low for at least
four cycles of its own clock (2,963 ps for ``rst_core_n`` and 5,926 ps for ``rst_reg_n``), and
its clock must run while it is low. The block synchronizes the release itself. The resets may
assert and release in any order.

A core reset alone empties the block and realigns both streams at their next frame starts,
while the registers keep their values. A register reset alone clears the registers, so the
enable drops and the block stops taking input until software sets it again. The handshake
outputs of a domain fall as soon as its reset pin falls, and rise no earlier than the fifth edge
of its clock after the pin rises. The interface specification, section Resets, gives the exact
timing.

Software
========

At start, after both resets, software does the following.

1. Read ID and check that the lane count in bits 7:0 is 24.
2. Write FRAME with the row length, the rows per frame and the options.
3. Read STATUS and check that ``setting_error`` is 0, because a rejected FRAME write leaves the
   old value.
4. Set ``enable`` in CTRL.

The block then discards input up to the next frame start on both streams and starts with that
frame. Software may write FRAME at any time. The new value applies from the next frame start,
so write it early in a frame to be sure which frame takes it.

Software reads STATUS to find framing errors, and clears a bit by writing 1 to it. No action is
needed to recover, since the block realigns at the next frame start on both streams. Clearing
``enable`` stops input without losing accepted beats, and setting it again resumes where the
block stopped. To start afresh, use a core reset.

Scan
====

The block has 16 scan chains on ``scan_in`` and ``scan_out``, whose lengths differ by at most one.
Shift runs at 200 MHz on both clock ports with ``scan_en`` high. The tester must hold both resets
inactive (high) during shift, because the four reset synchronizer flip-flops are outside the
chains and would otherwise clear the domain. Lockup latches sit where a chain passes between the
clocks. ``scan_en`` is low in functional mode. The chains are stitched by the layout flow, so the
RTL ties ``scan_out`` low and only the layout's netlist has them.

Power
=====

The block's supply pins are on M9. Static IR drop inside the block is held to 3% per rail, with
3 mW per ``fakeram7_256x256`` and 1.5 mW per ``fakeram_256x128`` counted. The chip grid above
must feed the M9 pins at the chip's bump pitch, and its own drop adds to the block's.
