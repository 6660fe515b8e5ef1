==============================
Shungite-SFS integration notes
==============================

Shungite-SFS (block ``sfs``) sits between the video pipeline, the calibration DMA and the
panel's plane-write sink, and one instance drives the whole 7,680 x 4,320 panel at 120 Hz. It
is a flat ASAP7 block of 384.48 x 194.40 um with fourteen SRAMs, and comes in two speed grades
of one layout: a 1.35 GHz core clock with a 675 MHz register clock, and a 1.5 GHz core clock
with a 750 MHz register clock (`Speed grades`_). These notes give what the chip around the block
must provide and what you receive with it. The ports and registers are specified in the
interface specification, and the function and the physical plan in the specification. Every
measured figure is collected in the last section, `Figures of the release run`_.

Speed grades
============

Release 1.5, like release 1.4, is one layout signed off twice: against the 1.35 GHz limits as
``sfs`` and against the 1.5 GHz limits as ``sfs_1500``. The die, the abstract's pins and the netlist are the same
for both, so a top can take either grade, or change grade later, without a floorplan change.
What differs between the grades is what the top applies:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - 1.35 GHz grade
     - 1.5 GHz grade
   * - ``clk_core`` and ``clk_reg``
     - 740.7 ps and 1,481.4 ps
     - 666.6 ps and 1,333.2 ps
   * - Block constraints, functional mode
     - ``sfs_func.sdc``
     - ``sfs_1500_func.sdc``
   * - Block constraints, scan shift
     - ``sfs_shift.sdc``
     - ``sfs_shift.sdc`` (200 MHz in both)
   * - Timing models
     - ``sfs_slow.lib`` and ``sfs_fast.lib``
     - the same files
   * - Delays outside the block
     - 300 ps pixels, 380 ps coefficients, 330 ps plane writes, 740 ps AXI4-Lite
     - the same delays, so less time is left inside
   * - Power on the workload at TT, release 1.5
     - 82.2 mW (estimate, `Power`_), at most 95 mW
     - 91.1 mW (estimate, `Power`_), at most 105 mW

One pair of Liberty models serves both grades. A model holds the block's arcs (clock to output,
setup and hold at each port, and the minimum periods), which do not depend on the period that
the constraints set, and the top applies its own clocks. A slow model written from the 1.5 GHz
constraints of the same layout differed from the one written from the 1.35 GHz constraints in
three numbers, each by at most 0.01 ps (rounding). The two functional constraint files differ
only in the periods.

Hand-off views
==============

``make views`` writes the views of the final layout to ``build/flow/views``. They come from the
same build as the sign-off run that passed, and ``MANIFEST.txt`` lists every file with its size,
SHA-256 and the commit it was built from. Check the manifest against the files you receive
before you use them.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - File
     - Content
     - Corner and mode
   * - ``sfs.gds``
     - Layout of the block. The kit's memories have no layout, so the 14 memory instances are
       empty cells, and rule checks treat them as black boxes.
     - none
   * - ``sfs.lef``
     - Abstract with the outline, the 1,451 signal pins on M4 to M6, the supply pins on M9 and
       obstructions on M1 to M9.
     - none
   * - ``sfs.v``
     - The sign-off netlist, a copy of the finish stage's ``final.v``, with the scan chains
       stitched and the hold buffers in. Fillers and taps are left out.
     - none
   * - ``sfs_slow.lib``
     - Timing model of the block, with the block's derates inside (`Timing at the top`_).
     - SS, 0.63 V, 100 C, functional mode
   * - ``sfs_fast.lib``
     - Timing model of the block, with the block's derates inside (`Timing at the top`_).
     - FF, 0.77 V, 0 C, functional mode
   * - ``sfs.spef``
     - Parasitics of the final layout. One set of RC rules serves both corners.
     - SS and FF
   * - ``sfs_func.sdc``
     - Constraints of the functional mode of the 1.35 GHz grade, as the timer holds them on the
       final layout.
     - functional mode
   * - ``sfs_1500_func.sdc``
     - Constraints of the functional mode of the 1.5 GHz grade, likewise.
     - functional mode
   * - ``sfs_shift.sdc``
     - Constraints of scan shift.
     - scan shift
   * - ``sfs_slices.def``
     - Floorplan after the slice stage, with the lane registers on their sites (see `Lane
       slice floorplan`_).
     - none
   * - ``sfs.def``
     - The full final layout as DEF, the start of a metal-only fix (see `Spare cells and
       metal-only fixes`_).
     - none
   * - ``sfs_spares.txt``
     - The spare cell plan: every group's centre and every spare's master, place and
       orientation.
     - none
   * - ``MANIFEST.txt``
     - Size, SHA-256 and commit of every file above.
     - none

Each Liberty model is written in a session with only its own corner loaded, because with both
corners loaded the fast model takes the slow clock-to-output delays. Both models cover the
functional mode only. For timing scan shift at the top, use ``sfs.v`` with ``sfs.spef`` and
``sfs_shift.sdc``.

The kit's memory views are typical only (218 ps clock to output, 50 ps setup and hold), and the
same views serve both corners. The figures that rest on them are therefore estimates: the timing
of every path into or out of a memory, the power and the static IR drop. The memory clock pins
also load the clock trees with their typical capacitance. Every port of the block goes to or
comes from a register, never a memory, so the port arcs of the Liberty models do not pass
through a memory view.

The LEF abstract
----------------

The abstract is as large as the die, 384.48 x 194.40 um, with its origin at the die's southwest
corner. Its 1,451 signal pins lie on the edges that the specification gives, on M4 to M6. The
two clock pins and the two reset pins sit on M5 at the west end of the south edge, so that the
clocks enter at the southwest corner. The supply pins ``VDD`` and ``VSS`` are on M9. The
obstructions cover M1 to M9: signals use M1 to M7, and the block's own grid takes M8 and M9
around its supply pins, so route nothing of the top over the block on those layers either.
The figures below were read from ``sfs.lef`` of the release run's views.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Pins
     - Edge
     - Layers and places
   * - ``s_pix_*`` and ``s_coef_*``, 1,032
     - west
     - M4 and M6, pixels in the south half and coefficients in the north half
   * - ``m_pln_*``, 276
     - east
     - M4 and M6
   * - ``s_axil_*``, 106, and ``scan_*``, 33
     - south
     - M5, AXI4-Lite in the west half and scan in the east half
   * - ``clk_core``, ``clk_reg``, ``rst_core_n``, ``rst_reg_n``
     - south
     - M5, at x = 9.792, 11.520, 11.424 and 11.328 um

Lane slice floorplan
--------------------

``flow/slices.tcl`` places the registers of the 24 correction lanes in horizontal slices, and
``sfs_slices.def`` is the floorplan as that stage leaves it. It holds the outline, the rows,
the pins, the 14 memories, the well taps, the power grid and the 3,192 lane registers, all
fixed. The other cells are not placed yet. The zones below follow the specification, section
Floorplan, and x counts from the west edge of the core, which lies 2.16 um inside the die.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - x (um)
     - Zone
   * - 0 to 12
     - Port registers of both input streams, pixels in the south half and coefficients in the
       north half.
   * - 12 to 62
     - Coefficient FIFO, two columns of two ``fakeram_256x128`` facing a 16 um channel with the
       staging buffer, the bypass register and the read registers.
   * - 62 to 90
     - Pixel gearbox, issue unit, threshold unit and the register file near the AXI4-Lite pins.
   * - 90 to 160
     - Lane array, 24 slices of 28 rows stacked from south to north, lane l in slice l. Each
       slice holds the stage columns E2 to E6 and the threshold register from west to east.
   * - 160 to 365
     - Plane buffer, five columns of two ``fakeram7_256x256`` with channels A and B between
       them. Each plane's packer sits in the channel that its memory faces.
   * - 365 to 380
     - East strip with the last two packers, the merge of channels A and B and the output
       registers.

The slice script and the clock tree stage take the settings below from ``flow/settings.tcl``.
The leaf buffers of the lane array are placed at the clock tree stage, so they are not in
``sfs_slices.def``.

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - Setting
     - Value
     - Meaning
   * - ``slice_count``
     - 24
     - Slices, one per lane.
   * - ``slice_rows``
     - 28
     - Rows per slice (7.56 um). The even count gives every slice the same row orientations.
   * - ``slice_columns``
     - e2 0, e3 28, e4 44, e5 54, threshold 60.5, e6 63.5
     - West edge of each stage column in um from the west edge of the lane zone.
   * - ``slice_column_pitch``
     - 1.728 um
     - Pitch of the sub-columns. Bit i of a stage goes to sub-column i div 28, row i mod 28.
   * - ``lane_leaf_groups``
     - west: e2, e3. east: e4, e5, threshold, e6
     - The columns that each of a slice's two leaf buffers clocks.
   * - ``lane_leaf_row``
     - 14
     - Row of the slice in which both leaf buffers stand.
   * - ``lane_leaf_buffers``
     - BUFx12f, BUFx8, BUFx16f, BUFx24 (SLVT)
     - Sizes tried for the west and east leaves. The pair whose two sides arrive closest
       together is kept.

Plane-write sink
================

The sink on ``m_pln_*`` must accept at least one beat in two cycles of ``clk_core`` on average.
A row of 23,040 subpixels leaves as 900 beats, and at a line time of roughly 2,500 cycles that is
0.36 beats per cycle, so the sink needs 1.4 times the data rate. The block's input waits while
the first row of each pair goes out (the specification, section Throughput), so the sink's rate
sets the row time. For a sink that accepts r beats per cycle, with r at most 0.5, a row takes
about 900/r + 480 cycles, which is 2,280 at one beat in two cycles. Below about 0.45 beats per
cycle a row takes longer than the goal of 2,500 cycles, and the block falls behind the line
time. The workload run of the testbench uses a sink at one beat in two cycles, and its
``row_cycles`` is in the figures of the release run.

The sink receives the bursts in the order of the specification, section Row scheduler, and must
place each beat by ``m_pln_row`` and ``m_pln_plane``. Rows leave in pairs, and the order within a
pair and the first plane of each row change from frame to frame when ``pair_rotate`` and
``plane_rotate`` are set.

Video source
============

The block takes no input while the first row of a pair goes out, so the video source must
buffer what arrives meanwhile. That wait is 900/r cycles for a sink of r beats per cycle. With
the sink at one beat in two cycles it is 1,800 cycles, in which a source at one row of 720 beats
per 2,500 cycles delivers about 520 beats (33 KB), about 0.72 of a row. With an always-ready
sink the wait is 900 cycles and the buffer about 260 beats. Where the sink is slower than 0.45
beats per cycle the buffer grows with every row, and the source must hold back the video
pipeline.

The block takes up to 24 codes per cycle (one beat in 1.33 cycles) while it fills a row, and the
source's buffer should deliver at that rate, or the row takes longer than the figures above.
The source must send whole rows of L/32 beats, set ``s_pix_tuser`` on the first beat of each
frame and ``s_pix_tlast`` on the last beat of each row, and send the number of rows set in
FRAME.

Calibration DMA
===============

The DMA's framing must match the pixel framing beat for beat. It sends one calibration word per
subpixel in the same order, sets ``s_coef_tuser`` on the first beat of each frame and
``s_coef_tlast`` on the last beat of each row. Coefficient frame starts that differ from the
pixel frame starts set ``coef_frame_error`` and end the frame. A misplaced ``tlast`` sets the
same bit but changes nothing else.

The DMA can run up to 257 beats ahead of the pixels: 256 in the coefficient FIFO, its staging
buffer included, and one in the port register. ``s_coef_tready`` also stays low while 16 beats
with ``tuser`` or ``tlast`` wait, so with short rows the DMA runs fewer beats ahead. A DMA that
only keeps pace keeps its words on the bypass path, and the row takes 960 issue cycles.

Clocks
======

Both clocks enter at the southwest corner of the block, where the chip's clock spine ends. The
clock and reset pins sit on M5 within the first 12 um of the south edge, and the LEF abstract
gives their exact places.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Requirement
   * - ``clk_core``
     - 1.35 GHz (740.7 ps).
   * - ``clk_reg``
     - 675 MHz, ``clk_core`` divided by two outside the block and edge-aligned, so that it rises
       on every second rising edge of ``clk_core``.
   * - Arrival at the pins
     - The rising edges of both clocks arrive at the block's pins together. The block times the
       two as synchronous, so a difference at the pins uses up the margin of its paths between
       the domains.
   * - Insertion delay in the block
     - At most 380 ps on each clock, at SS and at FF, with the memories counted.
   * - Skew in the block
     - At most 60 ps on each clock.
   * - Scan shift
     - 200 MHz on both clock ports, edge-aligned, with ``scan_en`` high.

The insertion cap keeps the block balanced with the video pipeline. To balance your tree, take
the block's mean insertion delay of each clock at SS and at FF from the figures of the release
run, and clock the registers of the video source, the DMA and the sink at the same time as the
block's registers.

Inside the block, the ``clk_reg`` tree is padded so that its mean arrival matches that of the
``clk_core`` registers beside the register file within 10 ps at SS and at FF. The two trees
scale differently between the corners, so both corners are balanced and measured. With the
clocks edge-aligned at the pins, the paths between the domains then see the phase that the
constraints assume.

In scan shift the same trees carry both clocks. ``scan_en`` opens every clock gate, and the
gates pass the clock by the same arcs as in the functional mode, so insertion and skew measure
the same in both modes.

Port timing
===========

The specification's port budgets count from the mean clock arrival at the block's registers,
not from the clock pin. The constraints take every port delay against the clock pin of a
register that is clocked at the mean arrival of its clock, and the written ``sfs_func.sdc``
names that register as the reference pin of each delay. For your paths this means that the
clock at the block's registers is the pin arrival plus the block's mean insertion delay.

The constraints choose that register when they are read, from the clock arrivals at that
moment, so the view session reads the final parasitics first. ``sfs_func.sdc`` names the
register chosen at SS (``u_backend.g_plane[4].read_register[170]`` for ``clk_core`` and
``u_regs.rdata_q[15]`` for ``clk_reg``). Sign-off, on its own extraction and one corner at a
time, chose ``u_frontend.u_coef_fifo.port_data[64]`` and ``u_regs.rdata_q[12]`` at SS, whose
mean arrivals lie 0.02 ps and 0.26 ps from those of the written registers on the final
parasitics, and others again at FF; the written file keeps the SS choice for both corners.

.. list-table::
   :header-rows: 1
   :widths: 38 10 14 19 19

   * - Ports
     - Clock
     - Direction
     - Outside, max
     - Outside, min
   * - ``s_pix_tdata``, ``s_pix_tvalid``, ``s_pix_tuser``, ``s_pix_tlast``
     - core
     - in
     - 300 ps
     - 0 ps
   * - ``s_pix_tready``
     - core
     - out
     - 300 ps
     - 0 ps
   * - ``s_coef_tdata``, ``s_coef_tvalid``, ``s_coef_tuser``, ``s_coef_tlast``
     - core
     - in
     - 380 ps
     - 0 ps
   * - ``s_coef_tready``
     - core
     - out
     - 380 ps
     - 0 ps
   * - ``m_pln_tdata``, ``m_pln_tvalid``, ``m_pln_tlast``, ``m_pln_row``, ``m_pln_plane``
     - core
     - out
     - 330 ps
     - 0 ps
   * - ``m_pln_tready``
     - core
     - in
     - 330 ps
     - 0 ps
   * - ``s_axil_*``
     - reg
     - in and out
     - 740 ps
     - 0 ps
   * - ``scan_in``, ``scan_out``, scan shift only
     - both
     - in and out
     - 1,000 ps
     - 0 ps

Every input goes into a register at the pin, and every output comes from one. The port
registers lie within 20 ps of their clock's mean arrival at SS and at FF, so the mean stands
for every one of them. Sign-off drove each input from a ``BUFx2_ASAP7_75t_R`` and loaded each
output with 3 fF. The Liberty models are written with ideal inputs, because a driving cell would
be counted into every arc, so your top times its own drivers and loads.

The minimum of 0 ps means that your path to an input must not arrive before the mean clock
arrival at the block's registers. The block pads its input paths for hold against that
minimum, as `Hold buffers`_ describes.

Resets
======

``rst_core_n`` and ``rst_reg_n`` are asynchronous and active low, and each resets its own domain
only. Each pin must stay low for a minimum time with its clock running, and the block
synchronizes the release itself.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Reset
     - Minimum low time
     - Domain
   * - ``rst_core_n``
     - 4 cycles of ``clk_core``, 2,963 ps
     - ``clk_core``, the three streams
   * - ``rst_reg_n``
     - 4 cycles of ``clk_reg``, 5,926 ps
     - ``clk_reg``, the register port and the registers

The resets may assert and release in any order. The handshake outputs of a domain fall as soon
as its reset pin falls. After the pin rises they are still low at edges 1 to 5 of the domain's
clock. A request presented in the first cycle after the pin rises completes at edge 6 on the
register port, and a pixel or coefficient beat presented then is taken at edge 7 if the enable
is set. The interface specification, section Resets, gives the exact timing.

A core reset alone empties the block and realigns both streams at their next frame starts,
while the registers keep their values. A register reset alone clears the registers, so the
enable drops and the block stops taking input until software sets it again.

Software
========

At start, after both resets, software does the following.

1. Read ID and check that the lane count in bits 7:0 is 24. If you mean to set
   ``dither_static``, check also that the revision in bits 15:8 is 0x02 or later, because
   revision 0x01 ignores FRAME bit 31.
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

Release 1.3 adds ``dither_static`` in FRAME bit 31. Set it, with ``dither_enable``, for a panel
on which the movement of the dither pattern from frame to frame shows as flicker at low grey
levels. Every frame is then dithered with the pattern of frame 0, while the start plane and the
row order within a pair still rotate when ``plane_rotate`` and ``pair_rotate`` are set. The bit
takes effect at the next frame start like the rest of FRAME, and it takes no part in the
legality check of FRAME. Its reset value is 0, which gives the behaviour of release 1.2, and
FRAME still resets to 0x78705A00. Software written for release 1.2 needs no change if it writes
0 to bit 31. The only other change that software sees is the revision in ID, which reads
0x53460218.

Power
=====

The block's supply pins are on M9, as 19 VDD and 19 VSS straps across the full height, the two
rails alternating. Static IR drop inside the block is held to 3% per rail, with 3 mW per
``fakeram7_256x256`` and 1.5 mW per ``fakeram_256x128`` counted at 1.35 GHz, and 3.334 mW and
1.667 mW at 1.5 GHz. The analysis fed the grid at a
micro-bump array, not over every strap, and your chip grid must feed the M9 pins at least as
densely as the pattern below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Pattern
   * - Bumps per rail
     - 36, in 9 columns and 4 rows
   * - Columns
     - Every second M9 strap of the rail, 43.2 um apart
   * - Rows
     - 50 um apart, the VSS rows a quarter pitch (12.5 um) below the VDD rows
   * - Bump pad
     - 16 um, feeding its strap along 16 um (9 points 2 um apart)
   * - Feed points
     - 324 per rail, listed under ``[power]`` in ``signoff/sfs_common.toml``

``scripts/power_sources.py`` writes these points from the power grid stage's DEF. The
analysis holds the bumps at an ideal supply of 0.7 V. Your grid's own drop to the bumps adds to
the block's, so the chip's limit must be shared between your grid and the block.

Make-up of the power figure
---------------------------

The sign-off power figure is taken at TT on the workload run of the testbench, with the
extracted parasitics of the final layout. It has two parts. The first is the power of every
leaf instance of the final netlist as the timer computes it from Liberty, which the sign-off
run writes one row per instance to ``power/instances.tsv``. The memories are among these
instances, with the power that the kit's memory Liberty gives them. The second is
``power.macro_mw`` from the sign-off limits, which the sign-off command adds to each instance of
the named macro: 3.0 mW per ``fakeram7_256x256`` and 1.5 mW per ``fakeram_256x128``. These are
the macro figures that the specification counts for the static IR drop limit (section Power
grid), and the IR drop analysis takes each memory at its row of the table plus the same
addition. The command's power check notes that the memories' power is only what Liberty and
``power.macro_mw`` state, so the power figure and the IR drop are estimates.

The memories therefore appear in both parts. The kit's memory Liberty is a typical-only model whose
power does not depend on reads or writes. It charges 1.345 pJ at each edge of the clock pin and
gives 128.9 uW of leakage, the same for both sizes, so a memory clocked at every edge shows about
3.78 mW at the workload's 1.35 GHz, of which 3.63 mW is on the clock pin. The addition is a fixed
figure per macro that comes on top of it and does not replace it. The report's macro power
(``macro_power_mw``, 89.0 mW in release 1.0) is the sum of the two, 53.0 mW of Liberty power and
36.0 mW of ``power.macro_mw`` for the 14 memories.

``scripts/power_classes.py`` sorts the instance table into the classes below and checks the
sums against the sign-off report. Run it from the project root on a sign-off run's power
folder (``make power-classes GRADE=sfs_1500``, or ``GRADE=sfs``). It reads
``power.macro_mw`` from the grade's configuration and its includes, and ``report.json`` beside
the power folder. Each grade's power is taken with the bench running at that grade's clocks, so
every dynamic part of the 1.5 GHz figure is 1.5 / 1.35 times the 1.35 GHz one; release 1.5
uses 91.1 mW and 82.2 mW, of which the standard cells take 43.4 mW and 39.0 mW
(``runs/release_1_5.rst`` gives every class against release 1.4). A class is chosen by the
cell's master first, and a buffer by the name that the flow gives it when the flow adds it. A
cell that no rule takes fails the script, so a new kind of cell or a new macro must get its rule
before the figures can be read.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Class
     - Rule
   * - Memories
     - Masters listed under ``power.macro_mw``, given per master (plane macros and coefficient
       banks) and as a whole, Liberty and ``power.macro_mw`` apart.
   * - Lane registers
     - Flip-flops (``SDF*``, ``DFF*``, ``ASYNC_DFF*``) and latches (``DLL*``, ``DHL*``) under
       ``u_lanes.g_lane[*].u_lane``.
   * - Other registers and lockup latches
     - The other flip-flops and latches, with the reset synchronizers and the scan lockup
       latches.
   * - Clock buffers and leaves
     - Buffers and inverters named ``clkbuf_*`` by the tree builder, the trunks
       ``clk_core_trunk_*`` and ``clk_reg_trunk_*`` and their clones, the padding
       ``clk_reg_pad_*``, and the scripted ``lane_leaf_*``, ``lane_spine_*`` and
       ``memory_leaf_*`` of the releases up to 1.4.
   * - Clock gates
     - Every other ``ICG*``, wherever it stands in the hierarchy.
   * - Memory clock gates
     - The ``ICG*`` of each memory wrapper (``*.u_sram.u_clock_gate.u_icg``), from release 1.5.
   * - Hold buffers
     - Buffers named ``hold*`` by the hold repair.
   * - Port buffers
     - Buffers named ``port_buffer*`` at the clock tree stage.
   * - Other logic
     - Every other combinational cell of the kit, the repair's ``rebuffer*``, ``load_slew*`` and
       ``remap*`` among them.
   * - Fill and taps
     - ``FILLER*`` and ``TAPCELL*``, which must show no power.

The script fails on a cell that no class takes, a row that cannot be read, a missing file,
column or report figure, fill with power, and any of the sums below that differ by more than
0.1 mW.

* The instance table against the report's internal, switching and leakage power.
* The standard cells against the report's clock, sequential, combinational and pad power.
* The memories' Liberty power plus ``power.macro_mw`` against the report's macro power.
* The instance table plus ``power.macro_mw`` against the report's total.

The figures below come from the script on the power table and report of the release run of
version 1.0 (``runs/release_1_0.rst``), where every sum agreed within 0.001 mW. The classes
also match the timer's own groups in the report. Clock buffers and clock gates make its clock
power of 8.52 mW, the registers its sequential power of 21.19 mW, and hold buffers, port buffers
and other logic its combinational power of 14.06 mW.

.. list-table:: Power on the workload at TT by class
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Class
     - Release 1.0, cells
     - Release 1.0, mW
     - Release 1.1, cells
     - Release 1.1, mW
     - Release 1.2, cells
     - Release 1.2, mW
   * - Lane registers
     - 3,192
     - 6.37
     - 3,192
     - 3.99
     - 3,192
     - 3.99
   * - Other registers and lockup latches
     - 15,751
     - 14.82
     - 15,756
     - 14.58
     - 15,756
     - 14.57
   * - Clock buffers and leaves
     - 939
     - 8.45
     - 972
     - 7.68
     - 1,017
     - 7.43
   * - Clock gates
     - 38
     - 0.07
     - 39
     - 0.08
     - 39
     - 0.08
   * - Hold buffers
     - 19,302
     - 3.38
     - 8,963
     - 1.56
     - 8,216
     - 1.50
   * - Port buffers
     - 1,295
     - 0.51
     - 1,330
     - 0.51
     - 1,330
     - 0.52
   * - Other logic
     - 43,333
     - 10.17
     - 43,270
     - 9.35
     - 43,233
     - 9.38
   * - Spare cells
     - 0
     - 0.00
     - 0
     - 0.00
     - 1,635
     - 0.00
   * - Fill and taps
     - 734,948
     - 0.00
     - 770,187
     - 0.00
     - 765,309
     - 0.00
   * - Standard cells
     - 818,798
     - 43.78
     - 843,709
     - 37.76
     - 839,727
     - 37.46
   * - Memories, Liberty
     - 14
     - 52.98
     - 14
     - 52.98
     - 14
     - 52.98
   * - Instance table
     - 818,812
     - 96.76
     - 843,723
     - 90.74
     - 839,741
     - 90.43
   * - Memories, ``power.macro_mw``
     - 14
     - 36.00
     - 14
     - 36.00
     - 14
     - 36.00
   * - Sign-off figure
     -
     - 132.76
     -
     - 126.74
     -
     - 126.43

In release 1.1 the standard cells take 6.0 mW (13.7%) less. The lane registers and their leaves
stand behind one clock gate that is open only while a lane-cycle is in flight, which takes
2.4 mW off the lane registers and 0.8 mW off the clock buffers, and hold repair puts in less
than half the cells (1.8 mW). Other logic is 0.8 mW lower, which was not split further,
since the lanes' logic cells of release 1.0 carry no lane name. The 1.1 figures come
from the release run of version 1.1 (``runs/release_1_1.rst``), whose power table and report
equal those of the run that recorded its figures. In release 1.2 (``runs/release_1_2.rst``) the
1,635 spare cells draw under 0.001 mW, since their inputs are tied, and the standard cells take
0.3 mW less than in 1.1, mostly in the clock buffers and hold cells. In release 1.3
(``runs/release_1_3.rst``) every class equals its 1.2 figure to 0.01 mW but the spare cells,
whose 27 used cells draw 0.005 mW, and the sign-off figure is 126.44 mW.

Memory clock gates
------------------

From release 1.5 every memory takes its clock through its own clock gate, which opens in the
cycles in which the memory's chip enable is high, in reset and in shift (specification, section
Memory clocks). The memory model charges its clock pin at every edge, so the gates take most of
the memories' Liberty power out of the figure, while ``power.macro_mw`` stays as it is. The
figures below are sign-off's, from the release run of version 1.5 (``runs/release_1_5.rst``).

.. list-table:: Power on the workload at TT, mW
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Grade
     - Release 1.4
     - Release 1.5
     - of which memories, Liberty
     - Goal
   * - 1.35 GHz (``sfs``)
     - 128.67
     - 82.16
     - 7.12 (53.02 in 1.4)
     - at most 95
   * - 1.5 GHz (``sfs_1500``)
     - 142.75
     - 91.07
     - 7.71 (58.70 in 1.4)
     - at most 105

On the workload a plane macro takes 7.48% of the core's clock edges, coefficient banks 1 to 3
about 20.1% and bank 0 0.5%, since most calibration words pass the bypass register. A workload
whose DMA runs ahead of the pixels sends more words through the banks, which then take up to
about 63% of the edges (the specification's estimate of 90.0 mW and 99.8 mW covers that case).
A compiled memory gates its own clock when it is deselected, so on silicon the memories take
less power than the model gave them without the gates, and the gates save less than the figures
show.

Scan
====

The block has 16 scan chains on ``scan_in`` and ``scan_out``, whose lengths differ by at most
one, with ``scan_en`` as the shift enable, or by more where a metal-only fix has added
flip-flops (`Spare cells and metal-only fixes`_). The scan ports are on M5 in the east half of
the south edge.

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 60

   * - Port
     - Dir
     - Width
     - Use
   * - ``scan_en``
     - in
     - 1
     - High in shift, low in functional mode. It also opens every clock gate.
   * - ``scan_in``
     - in
     - 16
     - Chain n on bit n.
   * - ``scan_out``
     - out
     - 16
     - Last register of chain n on bit n, meaningful only in shift.

Shift runs at 200 MHz on both clock ports with ``scan_en`` high. The tester must hold both
resets inactive (high) during shift, because the four reset synchronizer flip-flops are outside
the chains and would otherwise clear the domain. Every other flip-flop is a scan flip-flop. Two
lockup latches sit where a chain passes between the clocks, at both ends of the one run of
``clk_reg`` flops. In functional mode ``scan_en`` must be low, and the scan inputs then change
no register.

The chains are stitched by the layout flow after placement, so the RTL ties ``scan_out`` low
and only the layout's netlist (``sfs.v``) has them. The flow writes the chain order to
``scan_chains.txt`` beside the final layout. A scan shift simulation of the netlist shifts
through every chain.

Hold buffers
============

About an eighth of the block's placed cells are hold cells: the kit's delay cells HB1 to HB4
and BUFx2 in RVT. The record of hold buffers by endpoint class (``runs/hold_buffers.rst``)
traces them to three causes that the layout cannot remove.

* The kit's memory views ask 50 ps of hold on every input, and sign-off adds 10%. The
  registers that launch into the memories have a short clock-to-output and little logic after
  it.
* The input ports have a minimum delay of 0 ps from the mean clock arrival, so a path from a pin
  through its port buffer arrives about 30 ps too early at FF. This follows from the port
  budgets, not from the layout.
* A scan hop joins one flop's QN to the next flop's SI with no logic between.

The flow repairs hold to 2 ps past the 10 ps uncertainty, the input ports at global route and
every other end once on the extracted wires of the ECO. If your paths into the block have a
known minimum delay above 0 ps, a rebuild with that minimum in the constraints should need
fewer cells at the input port registers. This was not run.

Spare cells and metal-only fixes
================================

The layout holds 1,674 spare cells in 114 groups of 13 and 24 lane groups of 8, placed as the
specification's section Spare cells describes. Every spare input is on its group's tie-low net,
so the spares draw only leakage (under 1 uW at TT). A functional fix can be made in the metal
layers alone: write a patch that takes spares and rewires them, and apply it to the routed base
with ``make metal-eco ECO_BASE=build/flow ECO_PATCH=FILE ECO_BUILD=FOLDER``. The patch format
and the stage's checks are in ``runs/metal_eco.rst``, and a full rehearsal of such a fix, with
its sign-off, is in ``runs/eco_rehearsal.rst``. The stage keeps every cell's master, site and
orientation, fill and taps included, and reroutes only the nets that the patch touches, so the
base layers of ``sfs.gds`` stay valid. A fix that adds flip-flops lengthens the scan chain that
they join, so the test program must take the new chain lengths from the fix's
``scan_chains.txt``.

Timing at the top
=================

The timing models ``sfs_slow.lib`` and ``sfs_fast.lib`` hold the block's boundary arcs with
the block's own on-chip variation inside them: cell delays 5% each way, the memories 10% with
their setup checks 10% longer, and wire delays 5% each way, as the block's constraints derate
them. The model writer leaves a session's derates out, so the view sessions read late and
early copies of the corner's libraries and parasitics, scaled by those factors
(``flow/derate_views.py``), for maximum and minimum timing. At your top:

* Propagate your clocks to the block's pins, and do not derate the models again: set
  ``set_timing_derate -early 1.0 -cell_delay`` and ``set_timing_derate -late 1.0 -cell_delay``
  on the model's library cell ``sfs`` after your design-wide derates, as
  ``scripts/top/sfs_top.sdc`` does.
* Clock the block's neighbours as the block's budgets count: from the clock arrival at the
  register nearest the mean (`Port timing`_), whose early and late arrivals are given in
  `Figures of the release run`_. They spread wider than the 5% derate alone, because the
  slews of the early and late clock paths differ as well.
* Every boundary path then reads the flat block's slack without its clock reconvergence
  credit. The block's own timing takes credit for the tree that its reference register shares
  with the register at the other end of a path, which no neighbour shares: up to 31.6 ps on the
  outputs at SS, none on the inputs. The least slack at the top is 29.4 ps of setup
  (``m_pln_tready``, SS) and 6.8 ps of hold (register inputs, FF).
* The models leave out the core reset's release into the plane-write gates, which the block
  times over two cycles from ``u_core_reset.release_stage[1]`` and signs off itself, so you need
  no exception for it. The functional constraints' false path to ``scan_out`` is left out as
  well: leave ``scan_out`` unconstrained in functional mode.

``make check-top`` times a small top around the block from its abstract and models, at SS and
FF, against the flat block timed without the credit, and fails where any port differs by more
than 10 ps. In the release run it passed: every group's worst port within 1.6 ps, and
4.1 ps at the widest single port (a pixel input, setup at SS), which comes from the lumped load
of the port net that a Liberty pin cannot carry; the timing record of the models at a top
(``runs/top_timing.rst``) gives the tables and traces release 1.0's widest port, 9.8 ps at
``m_pln_tdata[107]``, to the view session, which now keeps the block's slews. Its self-test sees it fail on four
damaged models.

Release 1.5
===========

Release 1.5 is a new layout of release 1.4's function in which every memory takes its clock
through a gate of its own (`Memory clock gates`_), signed off at both grades (`Speed grades`_).
Software sees no change: the register map and the ID (0x53460218) are release 1.4's.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 1.5 against release 1.4
   * - Die, pins and layers
     - Unchanged. Every pin's name, layer, shape and place equals release 1.3's, which ``make
       check-pins`` compares in the release run. The abstract's obstructions differ, since the
       cells and wires under them are new.
   * - Timing models, netlist, parasitics, GDS and DEF
     - New, written from the new layout. One pair of models serves both grades.
   * - Constraints
     - Unchanged: ``sfs_func.sdc`` for 1.35 GHz, ``sfs_1500_func.sdc`` for 1.5 GHz,
       ``sfs_shift.sdc`` for both.
   * - Port behaviour
     - Unchanged.
   * - Power on the workload at TT
     - 82.2 mW at 1.35 GHz and 91.1 mW at 1.5 GHz, against 128.7 mW and 142.7 mW.
   * - Scan chains
     - New, 16 chains of 1,184 and 1,185 flops. Take the lengths from the release's
       ``scan_chains.txt``.

Figures of the release run
==========================

Every figure below comes from the release run of version 1.5 (``runs/release_1_5.rst``), a
clean build of commit 2cb05e9 that gave SIGNOFF PASS under the release bars for ``sfs`` and for
``sfs_1500`` on one layout. The source column names the report of that build that the figure was
read from. The finish stage times the layout at 1.5 GHz, and its clock figures hold at both
grades, since the clocks' periods do not move the tree. Figures marked as estimates rest on the
typical-only memory views.

.. list-table:: Clock trees, functional mode and scan shift alike
   :header-rows: 1
   :widths: 14 8 10 24 14 12 18

   * - Clock
     - Corner
     - Sinks
     - Insertion delay
     - Mean
     - Skew
     - Source
   * - ``clk_core``
     - SS
     - 18,848
     - 286.0 to 334.8 ps
     - 307.1 ps
     - 48.8 ps
     - finish stage log
   * - ``clk_core``
     - FF
     - 18,848
     - 192.1 to 236.0 ps
     - 209.4 ps
     - 43.9 ps
     - finish stage log
   * - ``clk_reg``
     - SS
     - 118
     - 302.7 to 305.4 ps
     - 304.7 ps
     - 2.8 ps
     - finish stage log
   * - ``clk_reg``
     - FF
     - 118
     - 206.7 to 208.2 ps
     - 207.5 ps
     - 1.5 ps
     - finish stage log

.. list-table:: Other figures
   :header-rows: 1
   :widths: 42 38 20

   * - Figure
     - Value
     - Source
   * - ``clk_reg`` mean against the 74 ``clk_core`` registers beside the register file
     - +0.2 ps at SS (304.7 against 304.5 ps), +4.1 ps at FF (207.5 against 203.4 ps), window
       10 ps
     - finish stage log
   * - ``clk_core`` port registers (1,313), farthest from the mean
     - +13.4 ps at SS, +13.7 ps at FF, window 20 ps
     - finish stage log
   * - Port registers from the mean, sign-off, functional mode
     - 13.4 ps at SS and 13.7 ps at FF on ``clk_core`` (at most 33.3 ps at 1.5 GHz, 37.0 ps at
       1.35 GHz), 0.8 ps at SS on ``clk_reg``
     - sign-off report, clocks
   * - Reference register of the port budgets, ``clk_core``, early to late arrival
     - 283.2 to 331.0 ps at SS (mean of the registers 307.1 ps), 194.5 to 224.2 ps at FF (mean
       209.4 ps)
     - check-top flat session
   * - Reference register of the port budgets, ``clk_reg``, early to late arrival
     - 284.6 to 324.8 ps at SS (mean 304.7 ps), 194.5 to 220.5 ps at FF (mean 207.5 ps)
     - check-top flat session
   * - Least boundary slack at a top through the models
     - at 1.5 GHz 14.8 ps setup (``m_pln_tready``, SS), at 1.35 GHz 88.9 ps, and 6.2 ps hold
       (coefficient inputs, FF) at both; the block's own figures less its clock reconvergence
       credit at the outputs
     - check-top log of each grade
   * - Clock slew, worst pin at TT
     - 39.3 ps (at most 60 ps)
     - sign-off report, clocks
   * - Worst setup slack, SS, functional mode
     - +17.3 ps at 1.5 GHz and +91.4 ps at 1.35 GHz, from ``m_pln_tready`` to the plane-write
       output register's clock gate
     - sign-off report, slack
   * - Worst hold slack, FF, both modes
     - +5.7 ps, the scan hop into the coefficient port register ``port_data[101]``
     - sign-off report, slack
   * - Static IR drop, VDD and VSS
     - 1.49% and 1.87% (10.4 and 13.1 mV of 0.7 V) at 1.5 GHz, 1.34% and 1.69% (9.4 and
       11.8 mV) at 1.35 GHz, estimate
     - sign-off report, ir
   * - Power on the workload, TT
     - 91.1 mW at 1.5 GHz, 82.2 mW at 1.35 GHz, estimate
     - sign-off report, power
   * - Cycles per row, sink at one beat in two cycles
     - 2,289 (goal at most 2,500)
     - sign-off report, bench
   * - Scan chains
     - 16 chains, 14 of 1,184 and 2 of 1,185 flops (18,946), 2 lockup latches
     - stitch stage's chain list
   * - Hold buffers in ``final.v``
     - 7,473 of 75,251 placed cells (3,323 BUFx2 RVT, 114 BUFx4, 891 HB1xp67, 2,066 HB2xp67,
       965 HB3xp67 and 114 HB4xp67)
     - ``make hold-classes``
   * - Cells
     - 58,807 synthesized, 75,251 placed, of which 1,674 are spares
     - sign-off report, figures
