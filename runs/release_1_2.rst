Release 1.2
===========

Release 1.2 of sfs is the base for fixes in the metal layers alone. The layout now carries 1,635
spare cells, a scripted metal-only ECO applies a readable patch to it, and the ECO was rehearsed
end to end on a scratch change. The lanes are closed before routing instead of after it. The
function and the RTL are those of release 1.1.

The release was built by ``make release`` in a clean checkout of commit f80b8cf whose build
folder was empty: synthesis and every layout stage to GDS, the whole sign-off command with the
release bars (``signoff run signoff/sfs.toml -j 4 --release``), the project's own checks on the
database that sign-off judged, and the hand-off views of that layout. It ended with exit status
0 after 50 minutes 17.1 seconds (``/usr/bin/time -v``), of which the flow took about 7 minutes
on 8 threads and the sign-off command 39.6 minutes on 4 jobs. The largest single process took
13,999,952 kB (13.4 GiB).

The release's conditions held in this one run: **SIGNOFF PASS** with the release bars (29
checks passed; frozen, antenna, rebuilt, levels and faults had nothing to judge), every own
check passed, both slice results included, and ``signoff/pending`` was empty. The record check
compared the run's figures with ``runs/signoff.csv`` and passed all 17. The record was written
by ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 0cd4423 with an empty build
folder, which gave SIGNOFF PASS (28 checks; the record check writes there and does not compare)
and passed every own check. The layout is that build's bit for bit (``final.def``, ``final.v``
and ``synth.v`` have the same SHA-256), and so is the layout of the clean-clone ``make ci`` run
of commit f80b8cf. The commits between 0cd4423 and f80b8cf change scripts, records and
documents, and no layout stage.

Goals
-----

=============================================== ==================== =====================
Goal                                            Release 1.2          Outcome
=============================================== ==================== =====================
Spare cells, about 2% of placed cells            1,635, 2.20%         met
Reach to the nearest whole group, 25 um          22.2 um              met
Metal-only ECO stage with a readable patch       ``make metal-eco``   met
Rehearsal: frozen, equivalence, timing           10 checks pass       met
Global route starts within -37 ps at SS          -16.2 ps             met
Post-route lane correction, a few hundred cells  624 cells            met
Lanes within 15 ps before the ECO                2.7 ps               met
Test for survivor 14, in CI                      ``make lane-gate``   met
Release checkout stays clean                     plain commit         met
SIGNOFF PASS under the release bars              29 checks            met
Setup slack at SS at least +25 ps                +32.0 ps             met
Hold slack at FF positive                        +2.2 ps              met
Standard-cell power at most 39.4 mW              37.46 mW             met
Hold cells in final.v at most 9,651              8,216                met
SLVT share at most 3.06%                         3.05%                met
Lane spread at most 20 ps, 5 ps in hand          6.1 ps               met
Insertion at most 380 ps, skew at most 60 ps     319.5 ps, 40.1 ps    met
Port registers within 20 ps of the mean          7.4 ps SS, 9.7 FF    met
Outline, pins, scan chains, 7-cycle latency      unchanged            met
check-top                                        32 of 32 groups      met
Mutants caught, at least 26 of 30                26 of 30             met
=============================================== ==================== =====================

Lanes closed before routing
---------------------------

In release 1.1 nothing closed the lanes before routing, because repair leaves them alone so
that they stay alike. The tree, hold repair and the router all worked on a layout whose lanes
missed by about 100 ps, and one swap after routing made 6,192 lane cells faster. The lanes'
flavours are now chosen at placement (``flow/place.tcl``), once the places are final: lane
paths short of 20 ps on the placement's wire estimate are made faster by flavour, cell by cell
alike in all 24 lanes (5,424 cells, 226 a lane, all RVT to LVT). After routing the ECO corrects
the lane paths still short of 36 ps (624 cells, 26 a lane). The routed lanes read about 10 ps
better than the placement's estimate, which sets the two aims. A first run with aims of 10 and
40 ps (a trial in the working tree) reached the ECO at 29.0 to 32.2 ps, and the ECO then made
744 lane cells faster, for 3.19% SLVT and +38.2 ps of setup slack at the finish stage. Aims of
20 and 36 ps hold the SLVT share at 3.05%.

Worst setup slack and total negative slack at SS by stage, from the flow's own logs of the two
release builds (the tree and global route stages report before and after their repair):

=============================== ============================ ============================
Stage                           Release 1.1                  Release 1.2
=============================== ============================ ============================
Placement                       -96.6 ps, -36,729 ps         +20.1 ps, 0
Clock tree, before repair       -98.7 ps, -41,020 ps         -35.4 ps, -426 ps
Clock tree, after repair        -98.7 ps, -40,492 ps         +9.4 ps, 0
Global route, before repair     -113.1 ps, -40,300 ps        -16.2 ps, -69 ps
Global route, after repair      -113.1 ps, -40,124 ps        +13.4 ps, 0
Detailed route                  -69.2 ps, -19,267 ps         +25.3 ps, 0
ECO                             +30.2 ps, 0                  +31.3 ps, 0
Finish                          +31.1 ps, 0                  +31.3 ps, 0
=============================== ============================ ============================

Before its repair the tree stage misses at the plane-write outputs and two clock-gate enables,
where the tree's latency first counts against the port budgets, and repair removes them. The
lanes reach the ECO at 29.6 to 32.3 ps (2.7 ps apart), against -69.2 to -58.1 ps (11.2 ps apart)
in release 1.1.

Spare cells
-----------

``flow/spares.tcl`` runs between scan stitching and detailed placement and writes the plan
``spares.txt`` beside the layout. The specification's section Spare cells gives the rules.

========================================== ============================================
Figure                                     Release 1.2
========================================== ============================================
Whole groups at the control registers      57
Whole groups added for reach               54
Lane groups, one a slice                   24, row 14 of the slice at x 140.6 um
Spare cells                                1,635, 2.20% of 74,418 standard cells
Mix                                        246 SDFHx1, 246 INVx1, 135 each of NAND2x1,
                                           NOR2x1, AOI21x1, XOR2x1, TIELOx1 and TIEHIx1,
                                           111 each of OAI21x1, AO22x1 and BUFx2
Area                                       210.8 um2
Utilization at the floorplan               61.7% with the spares (61.4% without)
Reach, any cell to the nearest whole group 22.2 um (limit 25 um), at a cell in the
                                           coefficient FIFO's channel
Power at TT on the workload                under 0.001 mW
========================================== ============================================

The utilization at the floorplan is the floorplan stage's cell and macro area (10,852.1 and
33,547.9 um2) with the spares' area added, over the core. ``make check-spares`` found every
spare on its planned site, master and orientation, every input on its group's tie-low net and
every output open in the final layout.

Metal-only ECO and its rehearsal
--------------------------------

``flow/metal_eco.tcl`` (``make metal-eco``) applies a patch of ``use``, ``connect``,
``disconnect`` and ``scan`` statements to the routed base by changing connections only, checks
it, routes again only the nets that it touched, and writes the same views as the finish stage
(``runs/metal_eco.rst``). ``make metal-eco-selftest`` runs in CI and saw each of 13 bad patches
fail the stage's checks and the good one pass.

The rehearsal (``runs/eco_rehearsal.rst``) applied a scratch change, ID revision 0x02 and a
sticky STATUS bit 4 with one new register on each clock, to this release's build with 17 spares
of nine kinds, one clock leaf for each new flop and both flops in scan chain 5. Sign-off of the
patched layout with the frozen start at this release's ``final.def``, and the changed RTL
resynthesized for equivalence, passed all ten checks that it ran (frozen, equiv, structure,
routing, drc, lvs, parasitics, slack, electrical, clocks): 0 cells added, removed, resized or
moved, 43 nets rerouted, setup at SS +28.0 ps, hold at FF +2.2 ps. The shift test and both
slice results passed on the patched layout.

Release 1.2 against 1.1
-----------------------

Every 1.2 figure comes from this release run, every 1.1 figure from ``release_1_1.rst``'s run.
Power is sign-off's, at TT on the workload, split by ``scripts/power_classes.py``. Hold cells
are counted by ``make hold-classes``. Clock figures are the finish stage's at SS unless named.

=============================================== ==================== ====================
Figure                                          Release 1.1          Release 1.2
=============================================== ==================== ====================
Power, sign-off figure                          126.74 mW            126.43 mW
Standard cells (instance table less memories)   37.76 mW             37.46 mW
Lane registers                                  3.99 mW              3.99 mW
Other registers and lockup latches              14.58 mW             14.57 mW
Clock buffers and leaves                        7.68 mW              7.43 mW
Clock gates                                     0.08 mW              0.08 mW
Hold cells                                      1.56 mW              1.50 mW
Port buffers                                    0.51 mW              0.52 mW
Other logic                                     9.35 mW              9.38 mW
Spare cells                                     none                 under 0.001 mW
Cells, synthesized (sign-off's count)           58,339               58,339
Cells, placed (before the tree)                 61,908               63,543 with spares
Cells, final                                    73,522               74,418 with spares
Utilization at the floorplan                    61.4%                61.7% with spares
Utilization, placed and routed                  62%, 64%             63%, 64%
Hold cells in final.v                           8,963                8,216
Hold cells, scan hops                           3,132                2,420
Hold cells, input port registers                2,388                2,009
Hold cells, plane memory data                   2,195                2,144
Hold cells, coefficient memory data             535                  524
Hold cells, several classes                     458                  799
SLVT share of cells                             3.06%                3.05%
Standard-cell area (sign-off)                   12,165 um2           12,316 um2
Setup slack, SS (sign-off)                      +30.6 ps             +32.0 ps
Hold slack, FF (sign-off)                       +2.1 ps              +2.2 ps
clk_core insertion, SS                          282.6 to 317.5 ps    279.4 to 319.5 ps
clk_core skew, SS and FF                        34.8 ps, 27.5 ps     40.1 ps, 37.1 ps
clk_reg insertion and skew, SS                  290.5 to 293.7 ps,   282.3 to 287.5 ps,
                                                3.2 ps               5.2 ps
Latency, skew, slowest clock edge (sign-off)    302.5, 33.8, 38.3 ps 293.4, 40.2, 38.7 ps
Lane cells made faster at placement             none                 5,424, alike in 24
Lane cells made faster by the ECO               6,192                624, alike in 24
Lane spread before the ECO (flow)               11.2 ps              2.7 ps
Lane spread after the ECO (flow)                6.8 ps               6.1 ps
Lane spread on sign-off's extraction            6.8 ps               6.1 ps
Static IR drop, VDD and VSS                     1.88%, 1.67%         1.82%, 1.83%
Mutants caught, all and control                 26 of 30, 20 of 20   26 of 30, 20 of 20
Release run time                                52:00.6              50:17.1
Largest process                                 14,178,716 kB        13,999,952 kB
=============================================== ==================== ====================

The spares cost 210.8 um2 and no measurable power. The hold cells fell by 747, mostly at scan
hops, since the lanes now reach the tree and routing at their final speed. The clk_core skew
rose from 34.8 to 40.1 ps at SS, still within 60 ps, and setup slack rose by 1.4 ps.

Report
------

::

    signoff run signoff/sfs.toml -j 4 --release
    signoff 1.6d: sfs (block, asap7); logs in build/signoff/sfs
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 30 s
            note: the design has 58317 of the 160000 cells planned
    PASS  structure    7 of 7 items passed, 33 s
            note: latches that are listed: 2
            note: constant outputs that are listed: 4
            note: unread inputs that are listed: 5
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 66 s
    PASS  crossings    4 of 4 items passed, 100 s
            note: declared related, and left to timing where the SDC times them together: clk_core, clk_reg
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: listed with a reason, and not verified: other/rst_core_n
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  rtl          6 of 6 items passed, 177 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
    PASS  equiv        6 of 6 items passed, 178 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
    PASS  coverage     3 of 3 items passed, 225 s
    PASS  lvs          7 of 7 items passed, 272 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram_256x128
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  bench        16 of 16 items passed, 280 s
    PASS  placement    4 of 4 items passed, 330 s
    PASS  grid         7 of 7 items passed, 330 s
    PASS  parasitics   3 of 3 items passed, 684 s
    PASS  electrical   13 of 13 items passed, 684 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        42 of 42 items passed, 686 s
            note: paths that touch fakeram7_256x256, fakeram_256x128 are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 686 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  macros       11 of 11 items passed, 808 s
    PASS  power        4 of 4 items passed, 1092 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram7_256x256, fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  gatesim      24 of 24 items passed, 1473 s
    PASS  ir           2 of 2 items passed, 1518 s
            note: static, with ideal supplies: VDD at the 324 points of power.sources; VSS at the 324 points of power.sources
    PASS  routing      5 of 5 items passed, 1642 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  exceptions   3 of 3 items passed, 1708 s
            note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/sfs_func.sdc:41, constraints/sfs_func.sdc:42
    PASS  clocks       16 of 16 items passed, 1709 s
    PASS  constrained  19 of 19 items passed, 1709 s
            note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_reg_n
    PASS  sdc          21 of 21 items passed, 1710 s
    PASS  drc          3 of 3 items passed, 2352 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram_256x128
            note: the deck ran on 156 of the die's 780 windows; --seed draws others
            note: 99699 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 2364 s
            note: survivor 1 (all): rtl/sfs_coef_fifo.sv:172: bit 0 of a constant inverted in '2'(q) < read_offset', in the logic of u_frontend.u_coef_fifo.bank_beat (Yosys's $lt, pin A, bit 0 of 2)
            note: survivor 14 (all): rtl/sfs.sv:176: lane_cycle_in_flight[2] stuck at 1 in '|lane_cycle_in_flight', in the logic of lane_clock_enable (Yosys's $reduce_or, pin A, bit 0 of 5)
            note: survivor 17 (all): rtl/sfs_sram_256x256.sv:12: u_backend.g_plane[6].u_packer.write stuck at 1 at pin we_in of u_backend.g_plane[6].u_sram.u_macro
            note: survivor 25 (all): rtl/sfs_packer.sv:67: bit 2 of a constant inverted in 'if (reset) begin', in the logic of u_backend.g_plane[0].u_packer.word_index (Yosys's $mux, pin B, bit 2 of 7)
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_row_cycles=2289 synth_cells=58339 die_area_um2=74743 core_area_um2=72261 cell_area_um2=12316 wire_length_um=8.1659e+05 power_mw=126.43 period_ns=0.7407 setup_slack_ns=0.031987 hold_slack_ns=0.002157 timed_endpoints=82916 exceptions=9 excepted_endpoints=614 max_delays_ns=5.7407 multicycles=3
    SIGNOFF PASS sfs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The memories are black boxes in drc and lvs, have typical-only timing views, and their power
is what Liberty and the limits state, so their timing, the power and the IR drop are
estimates. The mutant draw caught 26 of 30, the least that its bar allows. Survivor 14, the
lane gate held open, is now caught by ``make lane-gate`` in CI (``mutants.rst``), while the
sign-off bench, which runs without that monitor, still counts it.

The project's own checks
------------------------

``make own-checks`` ran on the same build, with the slice check on the DEF and the slow-corner
SPEF that sign-off exported.

::

    check_flow: PASSED, 17 checks and 4 scenes
    check_floorplan: PASSED
    scan_shift: 246 spare flops with their clocks tied off are in no chain
    scan_shift: PASSED, 16 chains of 1183 to 1184 flops shifted and compared
    four_state: PASSED, no control output unknown in 64 core cycles after reset
    check_slvt: PASSED, SLVT share 3.05% within 35%
    equiv: the final netlist proved equal to the RTL (53.9 s)
    check_top: PASS
    check_top_selftest: every damaged model failed with its own line
    check_slices: pass 3192 lane registers checked, all fixed on their sites
    check_slices: pass worst lane 5 at 43.2 ps, best lane 23 at 49.3 ps, lane slack spread 6.1 ps (limit 20 ps)
    check_slices: PASS
    check_spares: 1635 spares, 2.20% of 74418 standard cells
    check_spares: reach 22.2 um at _057678_ (limit 25.0 um)
    check_spares: PASS
    lane_gate: PASS 3 runs

Manifest
--------

``MANIFEST.txt`` of the views names commit f80b8cf with no local changes: the run drew both
layout pictures into the build folder and left the checkout clean (``git status`` showed
nothing after the run). The GDS and SPEF headers carry that commit's time, so a rebuild of
f80b8cf gives the same digests. ``sfs.def`` and ``sfs_spares.txt`` are new in this release.

::

    # Hand-off views of sfs, built from commit f80b8cf8fdb737e234f78df98ee361fbb0861315
    # file size_bytes sha256
    sfs.def 157116380 c1e49c6fa60c0d14b907382c7373da74d9d9565386c08a9ae8608f03ddd3c0e9
    sfs.gds 157923948 7d98ae83d59c905ede7d83ac5c18027d05b72aaa1d58c685dbb7bbadaca394d4
    sfs.lef 2880525 bc216589247c0763c7ecbb60861167966d29de6a316187f5a6ee06a562230e3e
    sfs.spef 149180407 6c6bf30144ef5b052c132babc0b13261a68dcf319a96a857d93103849957a466
    sfs.v 12473400 77e4cb4b2ffb0bd5288e08e83a17766138cf2ad062ca68a1876f9a7345ab2f89
    sfs_fast.lib 3915778 2a46b3ad6f36e2636d6fab33e47966c6230157c0fad95ad9362e95271b9a6a30
    sfs_func.sdc 752847 d50a98de8226f722d517e6e0a5c73912816a9fca038033fdd9d8bd1bea3f8df6
    sfs_shift.sdc 727533 9fe1c7a43693f261f655fc0effde4b36b3328586b7bc6768845b237ee2275073
    sfs_slices.def 24794670 3360f8f583c6399ba45344bc5a5e71c0805cd3ec2d8b36cc2a0f8b296164ee45
    sfs_slow.lib 3880593 5ee36336377e44815fa44e8514dbaa529980ce399342eeb9a20f0b39d2868ede
    sfs_spares.txt 98936 f10a43600eb01ec5caaa04d425b44a3c7a3998e2d08b0fc7f41097225e2bbb4b

Not checked
-----------

The lane spread before the ECO is the flow's extraction of the routed database, which sign-off
does not judge. The rehearsal's sign-off ran the checks that a metal-only change touches, not
the whole command. The memory figures rest on the kit's typical-only views.
