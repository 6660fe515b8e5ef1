==========================
Shungite-SFS design review
==========================

Before any design work, the plan was reviewed against the requirements alone. The review worked
concrete cases through the plan in ordinary operation, at the limits, under errors and mode
changes, and against the area, timing, clock and power budgets. Each finding below has its
failing case, the fix that the specification now carries and the test or run that covers it.
Figures marked modelled came from small cycle models of the plan, not from the RTL.

.. list-table:: Findings on the plan
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The last row of a pair in frame f still goes out when row 0 of frame f+1 issues into the
       freed half, so it takes the new plane order, and after a change of row length from 23,040
       to 768 it loses 870 of its 900 beats.
     - serious
     - A tag per half (row index, start plane, frame parity, row length), written at the row's
       first lane-cycle and used alone by the scheduler and the sideband. Settings are copied
       and f steps at the first lane-cycle of a frame.
     - ``test=frames``
   * - R2
     - Each word needs one write and one read of a single-port bank, so four banks of eight words
       pass at most 16 words per cycle and a row takes 1,442 cycles instead of 960 (modelled).
     - serious
     - A bypass register from the staging buffer to E1 when the banks hold no older words, with
       the same latency.
     - ``test=workload`` (DMA keeping pace), ``test=frames`` (DMA far ahead, bank path), the
       ``latency`` assertions on both paths in every run
   * - R3
     - Output and input overlap only during the second row of a pair, so a sink that accepts 40%
       of cycles gives about 2,850 cycles per row (modelled), over the line time.
     - serious
     - The sink must accept at least one beat in two cycles on average, stated in the
       integration notes. The workload runs such a sink and prints ``row_cycles``.
     - ``test=workload``
   * - R4
     - A disabled block holds ``s_pix_tready`` low, so an enable shadowed until the next
       frame-start beat can never be set again.
     - serious
     - The enable is live and gates acceptance and issue at once.
     - ``test=enable``
   * - R5
     - A frame start after an odd number of rows leaves row 2k waiting for row 2k+1 in one half,
       row 0 of the next frame fills the other, and row 1 never finds a half, so
       ``s_pix_tready`` stays low until a reset.
     - serious
     - A frame start that finds a lone row sends it alone and sets a sticky error. Rows per frame
       are even.
     - ``test=framing``
   * - R6
     - From a random start state, a packer register behind a closed clock gate sees no clock
       during reset, keeps its power-up value and packs every later row wrongly.
     - serious
     - Every clock gate opens while its domain is in reset, and the minimum reset length counts
       the gate's latch.
     - ``test=reset_core``, ``test=reset_reg``, ``test=reset_both``, each at the minimum length
       from a random start
   * - R7
     - With a two-stage synchronizer and registered outputs, ``s_pix_tready``, ``m_pln_tvalid``,
       ``s_axil_bvalid`` and the other handshake outputs stay high for up to three edges after
       the reset pin falls, while AXI requires valid low during reset.
     - serious
     - Each reset asserts at once through two flip-flops with asynchronous clear, and the
       handshake outputs pass one AND gate with that reset.
     - ``test=reset_core``, ``test=reset_reg``, ``test=reset_both``, with the reset asserted in
       each cycle of a transfer between the clocks
   * - R8
     - At 24 lanes a 29-row slice is 7.9 um, E2 holds 32 bits and E3 about 57, so no stage fits
       one column, and the odd row count makes every other slice a mirror image.
     - serious
     - Slices of 28 rows (7.56 um), with stages folded into sub-columns, bit i in sub-column
       i div 28 and row i mod 28.
     - ``scripts/check_floorplan`` after placement, registers on site after routing by
       ``scripts/check_slices``
   * - R9
     - The tree builder can put one lane's E2 and E3 columns on one leaf buffer and the next
       lane's on two leaves 25 ps apart, a spread within the 60 ps skew limit that breaks the
       20 ps agreement of the lanes.
     - serious
     - Scripted leaf buffers at the same place in every slice on one balanced spine, and a check
       that the E3 minus E2 arrival agrees across lanes within 5 ps.
     - The clock report of the finish stage (E3 minus E2 spread 0.47 ps in the closing run),
       held to its limit by ``scripts/check_flow``, and the lane slack spread by ``scripts/check_slices``
   * - R10
     - Because the scan flip-flop has only QN, stitching by location adds about 3 fF to a
       multiplier input register in some lanes and not in others, about 18 ps at SS in LVT.
     - serious
     - One fixed stitch order in every slice, with every hop between columns or slices leaving
       from a register off the multiplier path.
     - Chains by ``scripts/scan_shift``, lane slack spread after stitching and routing by
       ``scripts/check_slices``
   * - R11
     - Sign-off holds port-path registers within 37 ps (5% of the period) or 30 ps of the mean
       arrival, and a 0 to 55 ps spread that meets the skew limit puts the west input and east
       output registers, farthest from the root, about 35 ps out.
     - serious
     - A check at the clock tree stage of a 20 ps window for port registers at SS and FF, and
       the clock buffers of the port registers sized to the clock's mean arrival at the clock
       tree, global route and ECO stages.
     - The clock report of the finish stage at SS and FF, held by ``scripts/check_flow``, and
       the clocks check of the sign-off run
   * - R12
     - The next row issues while the last five lane-cycles of a row are in E1 to E5, so a
       threshold switched once per row dithers 120 subpixels per row with the wrong Bayer row,
       and an unregistered threshold path reaches the lanes with 60 to 85 ps of spread.
     - serious
     - A 6-bit threshold register in each slice, loaded when a row-start flag beside the valid
       bit reaches E5.
     - ``test=workload`` and ``test=random`` (two seeds) against the model, lane slack spread by
       ``scripts/check_slices``
   * - R13
     - Two geometry registers can be half-written when a frame starts.
     - minor
     - One frame-settings register, FRAME.
     - ``test=frames``
   * - R14
     - A toggle crossing invents an event when one domain alone is reset, and a sticky bit in
       the core loses a set to a two-cycle clear.
     - minor
     - Events held for two core cycles, every sticky bit in ``clk_reg``, and a set wins over a
       clear.
     - ``test=reset_core`` and ``test=reset_reg`` with an event pending, ``test=registers`` for
       a set in the cycle of a clear
   * - R15
     - A row length of 0 or above 32,256, and the plane-write outputs after reset, were
       undefined.
     - minor
     - Legal ranges, an illegal FRAME write that changes nothing and sets ``setting_error``,
       and plane-write outputs zeroed by a core reset.
     - ``test=frames`` and ``test=registers`` (illegal writes), ``test=reset_core``, the
       four-state simulation ``scripts/four_state``
   * - R16
     - A ten-way output merge in the east strip would use about 84% of the M6 tracks over the
       last macro columns.
     - minor
     - Each channel merges its own planes, so only 512 read bits cross macro columns.
     - Global route of the full flow: no overflow, M6 at 25% of its capacity
       (runs, first full flow to GDS)
   * - R17
     - ``clk_reg`` balanced to ``clk_core`` at one corner drifts about 23 ps at the other
       (estimate).
     - minor
     - Both clocks balanced and checked at SS and FF.
     - The register clock balance of the finish stage at SS and FF (+0.7 and +2.8 ps in the
       closing run), held by
       ``scripts/check_flow``

The refinements that followed (the reset synchronizer, the framing rules, the enable and the
lane count) changed the architecture and had a second review of the same kind.

.. list-table:: Findings on the refinements
   :header-rows: 1
   :widths: 5 30 8 22 15 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Resolution
     - Covered by
   * - S1
     - The synchronizer's output asserts between clock edges, so taken as a synchronous reset it
       meets setup at some registers and misses it at others, and the core can copy half-reset
       settings.
     - serious
     - Two plain flip-flops after each synchronizer, so every register enters and leaves reset
       at one edge.
     - Fixed in the design.
     - ``test=reset_core``, ``test=reset_reg``, ``test=reset_both``
   * - S2
     - Nothing realigned the two streams after a core reset or a framing error, so every later
       row could meet the wrong calibration words.
     - serious
     - Out-of-frame discard of each stream up to its next frame start, with the next frame
       starting when both streams are there.
     - Fixed in the design.
     - ``test=framing``, ``test=reset_core``
   * - S3
     - Clearing the enable stopped issue while accepted data were to drain, so the beats waiting
       in the gearbox and the staging buffer had no defined outcome.
     - minor
     - Only issued lane-cycles drain, and accepted beats are kept until the enable is set again.
     - Resolved in the specification, with no change to the hardware.
     - ``test=enable``
   * - S4
     - At 16 lanes with a sink that accepts one beat in two cycles, a pair takes 5,040 cycles,
       2,520 per row, over the goal of 2,500.
     - serious
     - ``LANES`` fixed at 24.
     - Parameter fixed.
     - ``test=workload``
   * - S5
     - When the register reset asserts between edges, ``s_axil_rvalid`` falls at once but
       ``s_axil_rdata`` keeps a nonzero value until the synchronous reset clears it.
     - minor
     - ``s_axil_rdata`` AND-gated with the synchronized reset.
     - Fixed in the design.
     - ``test=reset_reg``

Two gaps were found later by directed tests, not by a review. They are listed here with their
fixes.

.. list-table:: Findings of later tests
   :header-rows: 1
   :widths: 5 30 8 22 15 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Resolution
     - Covered by
   * - T1
     - A frame start in the middle of a row splits the beat ahead of it at 24 lanes. The tail of
       that beat lies in the head lane-cycle, which becomes fill, so a ``tlast`` on it was never
       checked and ``pixel_tlast_error`` or ``coef_frame_error`` stayed clear in five of nine
       cases.
     - minor
     - A beat is checked with the lane-cycle that takes its first group, and the issue unit also
       checks the head of the fill lane-cycle that a mid-row frame start begins.
     - Fixed in the specification and the design.
     - ``test=framing_split``
   * - T2
     - The frame count's wrap was not specified. A start plane taken from FRAME_COUNT mod 10
       would jump from 5 to 0 at frame 2^32, since 2^32 is not a multiple of 10.
     - minor
     - FRAME_COUNT holds (f + 1) mod 2^32, and the start plane, the dither index and the
       row-pair order follow f across the wrap.
     - Resolved in the specification, with no change to the hardware.
     - ``test=frame_wrap`` (``make bench-wrap``, RTL only)

The clock gate in front of the lane array, added to save power, changed the clock plan and had
a review of the same kind, from the requirements, the specification and the change alone. It
worked cases cycle by cycle through the gated array and found no serious fault. Its own scratch
simulation of the gated array beside an ungated copy, which is not part of the project, failed
on two broken enables (without the E6 flag, and without the reset term) and passed the change.

.. list-table:: Findings on the lane clock gate
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The RTL comment said that the lanes load while a lane-cycle is in E1 to E5. The gate must
       also open the edge after a lane-cycle's E6 cycle, which clears ``e6_valid``. An enable
       trimmed to the comment holds ``e6_valid`` high, and the packers take the same lane-cycle
       in every cycle.
     - minor
     - Comment corrected to E1 to E6. The RTL was right.
     - Assertion ``lane_gate_closed`` in ``sfs`` (``e6_valid`` low whenever the gate is closed),
       in every bench run
   * - G2
     - The spare latency cycle is kept for a distribution register between E1 and E2. With that
       register the five flags no longer cover E6, and ``e6_valid`` stays high behind a closed
       gate.
     - minor
     - The specification states that the flags cover every array stage up to the edge that
       clears ``e6_valid``, so such a register needs a sixth flag.
     - Assertion ``lane_gate_closed``
   * - G3
     - The gate count in the clock tree section went from 37 to 39 for one new gate. A second
       copy of ``u_lane_gate`` would split the slices over two gates and put the 5 ps E3 minus
       E2 agreement at risk.
     - minor
     - The count is taken from the run. The earlier figure of 37 was stale, since release 1.0
       had 38 gates. Synthesis keeps every wrapper gate as one cell.
     - Synthesis log (39 gates kept), clock tree stage log (39 gates placed), E3 minus E2
       report in every stage
   * - G4
     - The minimum reset length table had the latches pass the open enable at edge 3 and the
       registers reset at edge 4. The latch passes ``reset`` in the low phase before edge 3, so
       gated and ungated registers both reset at edge 3.
     - minor
     - Table corrected. The four-cycle minimum is kept, with one edge in hand.
     - ``test=reset_core``, ``test=reset_both`` at the minimum length
   * - G5
     - The specification said that ``e6_code`` and the row flags hold an earlier lane-cycle's
       values behind a closed gate. They hold what the last open edge loaded from a bubble on
       the E1 bus.
     - minor
     - Reworded. Every reader in the back end qualifies them with the valid flag.
     - Every bench run, which checks each output in every cycle
   * - G6
     - The table of units still gave the lane array, the lanes and the threshold unit on the
       core clock and did not list the gate in ``sfs``.
     - minor
     - Table updated.
     - None needed (document only)

The review left four points open, because they need layout figures. The setup of the gate's
enable against its early clock, the gate's threshold flavour against the SLVT tree, and the
balance of the gated branch against the rest of the tree are settled by the release run's timing
and clock reports. The readers of the held outputs were checked in the RTL, but no four-state run
forces them to X outside a valid lane-cycle.

The static dither change of release 1.3 (FRAME bit 31 ``dither_static`` and ID revision 0x02,
made in the metal layers of the 1.2 layout) had a review of the same kind before its release,
from the specification, the change, its RTL and metal patches, the spare plan and the 1.2
netlist. It worked a FRAME write at the frame start edge under each byte strobe and in either
order of address and data, the bit across each reset alone, an illegal write with the bit set,
``dither_enable`` clear with the bit set, the wrap of f, frames that end early, and the spares
for every new gate and flop. Its own scratch bench, stepping a FRAME write across the frame
start one core cycle at a time, saw every one of 68 frames take the old or the new settings
whole. It also proved, outside the project, the next-state function of each register that the
metal patch touches against the 1.2 netlist. It did not check the patched layout, which the
release's sign-off judges.

.. list-table:: Findings on the static dither change
   :header-rows: 1
   :widths: 5 30 8 22 15 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Resolution
     - Covered by
   * - D1
     - The release's bench and model were not changed with the RTL. On the 1.3 RTL the bench
       expects ID 0x53460118 and FRAME reads with bit 31 dropped (``test=registers`` reads ID
       0x53460218, ``test=frames`` reads 0xF0020300 for 0x70020300), and the model predicts the
       moving pattern in a static frame, so nothing checks the new function.
     - serious
     - The bench and model learn the bit, as a patch of the 1.2 bench
       (``eco/dither_static/bench.patch``).
     - Fixed in the bench. Every run, seed and check of 1.2 stays.
     - ``test=registers``, ``test=frames``, ``test=reset_core``, ``test=reset_reg`` on the
       patched sources, which fail on the 1.2 RTL
   * - D2
     - The metal-only rehearsal took revision 0x02 first, so a scratch build of it reads release
       1.3's ID without FRAME bit 31, and software that checks the revision first would find the
       write ignored there.
     - minor
     - None in the design. The rehearsal is a test case and is never released.
     - Said in the rehearsal case's README.
     - None needed (document only)
   * - D3
     - ``s_axil_wdata[31]`` had no load in 1.2, so its pin stands at the west end of the south
       edge, about 131 um from the register file, and no spare lies within the plan's reach of
       both ends.
     - minor
     - The pin drives one spare buffer at the register file over the full distance.
     - The release's timing judges the wire. No fault was shown.
     - Slack through ``spare_g21_buf0`` in the metal ECO report, and sign-off's slack and
       electrical checks of the release run

The 1.5 GHz speed grade had a review of the same kind, from the requirements, the plan's figures
for the grade and the specification's section Speed grades, with the stage reports of the first
layouts closed at 1.5 GHz and release 1.3's sign-off as evidence. It worked the pixel,
coefficient and plane-write port paths at 666.6 ps, the lane stages, the E1 to E2 fan-out and
what a distribution register would need (a sixth flag, the latency assertions at seven edges and
a three-cycle gearbox delay), the clock gates' enables, ``clk_reg`` at 750 MHz against the
register interface budgets, hold at FF and the hold cell count, the IR drop with the scaled
macro power, and the SLVT share and the power estimate. The lanes (worst lane slack 36 to 40 ps
after the timing ECO, spread 3.3 ps), the E1 to E2 paths (none among the worst 120 endpoints),
the AXI4-Lite paths (568.2 ps each way, at least +40 ps), the IR drop (about 2.03%) and the SLVT
share (5.8%) worked out. It ran no flow and no sign-off.

.. list-table:: Findings on the 1.5 GHz speed grade
   :header-rows: 1
   :widths: 5 30 8 22 15 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Resolution
     - Covered by
   * - H1
     - Splitting the plane-write output register's gate into eight gates of 32 bits did not
       help: after the split the gate of bits 0 to 31 missed by 58.0 ps at the clock tree stage,
       against 56.1 ps for the single gate, and its clock still arrived 147 ps ahead of the
       mean, because the bits of one group stand up to 100 um apart.
     - serious
     - Take ``m_pln_tready`` out of the gate's enable by loading the output register through
       its input select with no gate, or give each group its own copy of the load logic.
     - The select was tried and missed by 72 ps, since its fan-out cost more than the gate's
       lead, and cloning the gates by place missed by as much. The output registers are held
       in the east strip beside their pins instead, which shortens the gate's tree, and the
       port gates open on the registered ready, so ``s_coef_tvalid`` and ``s_pix_tvalid``
       leave their gates.
     - Setup of the gate enables and the output register at every stage report, and
       ``sfs_1500`` sign-off timing at SS
   * - H2
     - The coefficient input budget counted 15 ps of OCV and left out the hold padding. The
       OCV applies to both clock paths with no common part (about 31 ps at SS), and hold at FF
       asks about 59 ps of minimum delay, which costs about 96 ps at SS in delay cells. One
       early layout missed setup there by 6.5 ps and another hold at FF by 4.2 ps.
     - serious
     - The budget is restated with both, and the port registers' clocks are held near the mean
       at both corners.
     - Specification corrected. The release's timing judges the paths.
     - Setup at SS and hold at FF on ``s_coef_*`` in the ``sfs_1500`` and ``sfs`` sign-offs
   * - H3
     - The plan said that the layout reaches 1.5 GHz before any run of it had met both corners
       (one finished at +27.2 ps setup and -4.2 ps hold, another at -45.0 ps and +2.2 ps).
     - minor
     - The section says that its figures are those of the release record.
     - Specification corrected.
     - The release record
   * - H4
     - The power estimate gave the 1.9 mW of leakage to the standard cells, where release 1.3's
       power table puts 1.8 mW of it on the 14 macros.
     - minor
     - At 1.5 GHz the standard cells take about 41.6 mW and the memories 98.7 mW, 140.3 mW in
       all, and the rest of the goal pays for load and size, not leakage.
     - Specification corrected.
     - ``sfs_1500`` sign-off power on the workload
   * - H5
     - The register clock's period was given as 1,481.5 and 1,481.4 ps, and 1,333.2 and
       1,333.3 ps, in different places.
     - minor
     - One rule: ``clk_reg`` is timed at exactly twice the core period.
     - Specification corrected.
     - None needed (document only)

The memory clock gates of release 1.5, one per memory on its own chip enable, changed the clock
plan and had a review of the same kind. It read the requirements, the plan, the specification,
the RTL change and the clock tree script, and worked each case from Liberty tables: each gate's
enable path at both grades, hold at the memory inputs at FF, the read data into the plane read
registers and the coefficient bypass, a read and a packer write on one plane macro, scan shift,
reset, skew, and the power estimate from each memory's access duty. It found no fault in the
enable paths (at least +130 ps at 1.5 GHz at SS), the read data (at least +220 ps), the
read-write collision, shift or reset, and recomputed the power estimate at 90.0 mW and 99.8 mW.

.. list-table:: Findings on the memory clocks
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The clock tree stage chose each memory's gate from ICGx2 to ICGx5 by arrival alone. A
       tree net that leads the mean by 70 ps picks ICGx2, whose edge into the memory's 25 fF is
       87 to 93 ps at TT, and ICGx3 gives 60 to 64 ps, both past the 60 ps that sign-off allows
       a clock pin.
     - serious
     - Only ICGx4 and ICGx5 are offered, and a size is taken only where the memory's clock
       edge is at most 80 ps at SS. The stage stops when no size qualifies.
     - The clock tree stage's line per memory (size, offset from the mean, slew), and the
       clock slew in the sign-off of both grades
   * - C2
     - The plan says that the memory inputs see their clock one gate later than before. The
       gate takes the place of release 1.4's memory leaf buffer and is sized to bring the
       memory to the clock's mean at SS, so no stage is added. At FF the gate scales faster
       than the tree and lands a few ps early, so hold at the memory inputs is no harder.
     - minor
     - The specification states where the memory clock lands.
     - Hold at FF into the memory pins in the routed stage reports and sign-off
