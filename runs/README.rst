Runs
====

Each row is a run that decided something, with the stage that it reached and its figures
there. Setup slack is at SS with 5% OCV and 25 ps of uncertainty, hold at FF with 10 ps. Up
to the clock tree stage the clocks are ideal and the wires are placement estimates; from the
clock tree on, clocks are propagated; after detailed routing the wires are extracted. Area is
the placed standard-cell area with the 14 memories added (33,548 um2). A dash marks a figure
that the stage does not have. A commit of "trial" marks a run of scripts that were changed in
the working tree and not committed as they stood; its record says what they held. Each record
in this folder gives the failing paths or report lines, the diagnosis, the fix and the figures
before and after.

The RTL was frozen at commit ce29826, after the first full flow to GDS, with the outline fixed
at a core of 380.16 x 190.08 um. Five changes came since. Commit 06505c0 checks ``tlast`` on
the beat that a mid-row frame start splits, for the failing test of ``bench_framing_wrap.rst``.
Commit 7e1295c puts the lane array behind one clock gate, for the power that its registers
took while they held. Commit 346c2b6 takes release 1.3's static dither change into the RTL,
where it had been a patch. Commit efa3492 opens the stream port gates on the registered ready,
for the setup of those gates at 1.5 GHz (``closure_1500.rst``). Commit dfa6c01 gates each
memory's clock on its own chip enable, for the power that the memory models charge at every
clock edge (``cts_memory_gates.rst``, ``release_1_5.rst``).

.. list-table::
   :header-rows: 1
   :widths: 24 12 9 10 9 8 6 10 12

   * - Run (record)
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Commit
   * - First synthesis, 24 and 16 lanes (``synthesis_lanes.rst``)
     - synthesis
     - -173.3
     - -13,816.7
     - --
     - --
     - --
     - 42,761
     - 1ff908c
   * - First placement, lane outputs straight into the packers
     - placement
     - -178.9
     - -5,915
     - --
     - --
     - --
     - 45,333
     - 1ff908c
   * - E7 repeaters, skid buffer, registered last-row compare
     - placement
     - -21.5
     - -147
     - --
     - --
     - --
     - --
     - 194cefe
   * - Plane-write reset gates timed over two cycles
     - placement
     - -27.8
     - -297.5
     - --
     - --
     - --
     - 45,133
     - c3af5c6
   * - Scan stitching (``scan_stitching.rst``)
     - placement
     - -29.9
     - -566
     - --
     - --
     - --
     - --
     - a711e67
   * - Clock trunk, tree builder and clock cells (``cts_trunk.rst``)
     - clock tree
     - see record
     - --
     - --
     - --
     - --
     - --
     - 279790e
   * - Memories on the register tree (``cts_memories.rst``)
     - clock tree
     - see record
     - --
     - --
     - --
     - --
     - --
     - 279790e
   * - Clock gate size and place (``cts_gates.rst``)
     - clock tree
     - -5.9
     - -5.9
     - --
     - --
     - --
     - --
     - 279790e
   * - Register clock against the core clock (``cts_register_balance.rst``)
     - final
     - see record
     - --
     - --
     - --
     - --
     - --
     - 279790e
   * - Hold in scan shift (``route_shift_hold.rst``)
     - final
     - --
     - --
     - -48.1 to +10.0
     - --
     - --
     - --
     - 279790e
   * - Port buffers and scan enable slew (``route_electrical.rst``)
     - final
     - --
     - --
     - --
     - --
     - --
     - --
     - 279790e
   * - Lane slack spread after routing (``slices_routed.rst``)
     - final
     - --
     - 0
     - --
     - 0
     - 0
     - --
     - 279790e
   * - Lane levelling in the ECO (``eco_lanes.rst``)
     - final
     - +27.5
     - 0
     - +11.4
     - 0
     - 0
     - 46,889
     - 279790e
   * - First full flow to GDS (``route_first_full.rst``)
     - GDS
     - +27.5
     - 0
     - +11.4
     - 0
     - 0
     - 46,889
     - 279790e
   * - Mutants answered (``mutants.rst``)
     - RTL
     - --
     - --
     - --
     - --
     - --
     - --
     - 6ff051c
   * - First whole sign-off (``signoff_first.rst``)
     - sign-off
     - +36.4
     - 0
     - +10.5
     - 0
     - 0
     - 46,619
     - 3cdb84c
   * - Second whole sign-off, SIGNOFF PASS (``signoff_second.rst``)
     - sign-off
     - +43.3
     - 0
     - +11.3
     - 0
     - 0
     - 46,670
     - 38eeb3d
   * - Split beats and frame count wrap (``bench_framing_wrap.rst``)
     - RTL
     - --
     - --
     - --
     - --
     - --
     - --
     - 06505c0
   * - Warnings by class, plane macro pairs (``warnings.rst``)
     - flow logs
     - --
     - --
     - --
     - --
     - --
     - --
     - 6e0545f
   * - Hold buffers by endpoint class (``hold_buffers.rst``)
     - global route
     - +9.7
     - 0
     - +10.3
     - 0
     - --
     - --
     - 6e0545f
   * - First closing attempt, clock slew at TT failed (``closure.rst``)
     - sign-off
     - +44.0
     - 0
     - +10.3
     - 0
     - 0
     - 46,757
     - 10d9810
   * - Closing run, SIGNOFF PASS (``closure.rst``)
     - sign-off
     - +36.8
     - 0
     - +10.1
     - 0
     - 0
     - 46,718
     - 21bb721
   * - Timing models at a top, 22 of 32 port groups over 10 ps (``top_timing.rst``)
     - hand-off views
     - --
     - --
     - --
     - --
     - --
     - --
     - e964bba
   * - Timing models with the block's derates at a top, 32 of 32 port groups within 10 ps
       (``top_timing.rst``)
     - hand-off views
     - --
     - --
     - --
     - --
     - --
     - --
     - 46729dd
   * - Release 1.0, SIGNOFF PASS with the release bars, layout as the closing run's
       (``release_1_0.rst``)
     - sign-off
     - +36.8
     - 0
     - +10.1
     - 0
     - 0
     - 46,718
     - 39d28b1
   * - Lane built once, lane clock gate, release 1.0's flow (``lanes_alike.rst``, run A)
     - final
     - +37.2
     - 0
     - +11.4
     - 0
     - 0
     - 47,044
     - d652724
   * - Lanes copied and kept from detailed placement, hold at global route (``lanes_alike.rst``, run B)
     - final
     - -10.2
     - -142.9
     - +2.8
     - 0
     - 0
     - 46,236
     - trial
   * - Lanes sped alike, hold in the ECO alone (``lanes_alike.rst``, run E; ``hold_buffers.rst``)
     - final
     - -13.4
     - -13.4
     - +2.9
     - 0
     - 0
     - 46,020
     - trial
   * - Lane nets kept from global placement (``lanes_alike.rst``, run H)
     - final
     - +32.2
     - 0
     - +2.4
     - 0
     - 0
     - 45,971
     - trial
   * - Release 1.1 record, SIGNOFF PASS (``hold_buffers.rst``, ``lanes_alike.rst``)
     - sign-off
     - +30.6
     - 0
     - +2.1
     - 0
     - 0
     - 45,983
     - 4d78107
   * - Release 1.1, SIGNOFF PASS with the release bars, layout as the record build's (``release_1_1.rst``)
     - sign-off
     - +30.6
     - 0
     - +2.1
     - 0
     - 0
     - 45,983
     - 4c75ffb
   * - Spare cells, lane flavours chosen at placement to 10 ps, ECO aim 40 ps (``release_1_2.rst``)
     - final
     - +38.2
     - 0
     - +1.8
     - 0
     - 0
     - 46,137
     - trial
   * - Lane aims 20 ps at placement and 36 ps in the ECO (``release_1_2.rst``)
     - final
     - +31.3
     - 0
     - +2.1
     - 0
     - 0
     - 46,134
     - d75d625
   * - Release 1.2 record, SIGNOFF PASS (``release_1_2.rst``)
     - sign-off
     - +32.0
     - 0
     - +2.2
     - 0
     - 0
     - 46,134
     - 0cd4423
   * - Release 1.2, SIGNOFF PASS with the release bars, layout as the record build's (``release_1_2.rst``)
     - sign-off
     - +32.0
     - 0
     - +2.2
     - 0
     - 0
     - 46,134
     - f80b8cf
   * - Metal-only ECO rehearsal on the release 1.2 build, ten sign-off checks pass (``eco_rehearsal.rst``)
     - sign-off
     - +28.0
     - 0
     - +2.2
     - 0
     - 0
     - 46,134
     - f80b8cf
   * - First 1.3 patch on the release 1.2 build, the static flag ahead of the Bayer adder (``release_1_3.rst``)
     - metal ECO
     - +2.1
     - 0
     - +2.1
     - 0
     - 0
     - 46,134
     - trial
   * - Release 1.3 record, 1.2 base rebuilt from f80b8cf and patched, SIGNOFF PASS (``release_1_3.rst``)
     - sign-off
     - +32.0
     - 0
     - +2.2
     - 0
     - 0
     - 46,134
     - dddaeac
   * - Release 1.3, SIGNOFF PASS with the release bars (``release_1_3.rst``)
     - sign-off
     - +32.0
     - 0
     - +2.2
     - 0
     - 0
     - 46,134
     - d5d4fb9
   * - 1.5 GHz, lane spine column kept free, pins by the placer (``closure_1500.rst``)
     - finish
     - +27.2
     - 0
     - -4.2
     - 0
     - 0
     - 46,201
     - trial
   * - 1.5 GHz, release 1.3's pins (``closure_1500.rst``)
     - finish
     - -45.0
     - -91.4
     - +2.2
     - 0
     - 0
     - 46,307
     - a6ff4bd
   * - 1.5 GHz, gates split into groups of 32 bits (``closure_1500.rst``)
     - global route
     - -45.7
     - -223.4
     - --
     - 0
     - --
     - --
     - trial
   * - 1.5 GHz, gates with port enables cloned by place (``closure_1500.rst``)
     - clock tree
     - -60.3
     - -1,076.9
     - --
     - --
     - --
     - --
     - trial
   * - 1.5 GHz, output register without a gate (``closure_1500.rst``)
     - global route
     - -69.0
     - -6,776.4
     - --
     - 0
     - --
     - --
     - trial
   * - 1.5 GHz, port gates on the registered ready (``closure_1500.rst``)
     - finish
     - -8.7
     - -8.7
     - +3.2
     - 0
     - 0
     - 46,164
     - trial
   * - 1.5 GHz, stream port registers held at their edges (``closure_1500.rst``)
     - finish
     - +13.9
     - 0
     - -0.2
     - 0
     - 0
     - 46,287
     - e8ea7f8
   * - 1.5 GHz, hold margin of 4 ps (``closure_1500.rst``)
     - finish
     - +13.9
     - 0
     - +3.0
     - 0
     - 0
     - 46,260
     - d2afab1
   * - Release 1.4 record, both grades on one layout, SIGNOFF PASS at each (``release_1_4.rst``)
     - sign-off
     - +11.0 at 1.5 GHz, +85.1 at 1.35 GHz
     - 0
     - +4.8
     - 0
     - 0
     - 45,990
     - 1baa3c2
   * - Release 1.4, SIGNOFF PASS with the release bars at each grade (``release_1_4.rst``)
     - sign-off
     - +11.0 at 1.5 GHz, +85.1 at 1.35 GHz
     - 0
     - +4.8
     - 0
     - 0
     - 45,990
     - 6edbdc2
   * - Memory gates on the nearest net leading by 25 to 75 ps, memories 14 to 32 ps late (``cts_memory_gates.rst``)
     - finish
     - +17.8
     - 0
     - +4.3
     - 0
     - 0
     - 46,121
     - trial
   * - Memory gates on the best of four nets, one sideband leaf 43 ps late, skew 62.1 ps (``cts_memory_gates.rst``)
     - finish
     - +3.7
     - 0
     - +7.4
     - 0
     - 0
     - 46,029
     - trial
   * - Memory gates on the nearest net leading by 45 to 90 ps (``cts_memory_gates.rst``)
     - finish
     - +14.0
     - 0
     - +5.7
     - 0
     - 0
     - 45,944
     - 4a5fd34
   * - Record of release 1.5, SIGNOFF PASS at each grade (``release_1_5.rst``)
     - sign-off
     - +17.3 at 1.5 GHz, +91.4 at 1.35 GHz
     - 0
     - +5.7
     - 0
     - 0
     - 45,944
     - 4a5fd34
   * - Release 1.5, SIGNOFF PASS with the release bars at each grade (``release_1_5.rst``)
     - sign-off
     - +17.3 at 1.5 GHz, +91.4 at 1.35 GHz
     - 0
     - +5.7
     - 0
     - 0
     - 45,944
     - 2cb05e9
