Release 1.1
===========

Release 1.1 of sfs takes back the area and power that the first closure spent, with the
function unchanged apart from the lane clock gate. It was built by ``make release`` in a clean
checkout of commit 4c75ffb whose build folder was empty: synthesis and every layout stage to
GDS, the whole sign-off command with the release bars (``signoff run signoff/sfs.toml -j 4
--release``), the project's own checks on the database that sign-off judged, and the hand-off
views of that layout. It ended with exit status 0 after 52 minutes 0.6 seconds
(``/usr/bin/time -v``), of which the flow took about 8 minutes on 8 threads and the sign-off
command 41.6 minutes on 4 jobs. The largest single process took 14,178,716 kB (13.5 GiB).

The release's conditions held in this one run: **SIGNOFF PASS** with the release bars (29
checks passed; frozen, antenna, rebuilt, levels and faults had nothing to judge), every own
check passed, both slice results included, and ``signoff/pending`` was empty. Under the
release bars the record check compared the run's figures with ``runs/signoff.csv`` and passed
all 17. The record was written by ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of
commit 4d78107 with an empty build folder, which gave SIGNOFF PASS (27 checks; the lock check
had no locked files beside that clone) and passed every own check.

The layout is the record build's bit for bit: ``final.def``, ``final.v`` and ``synth.v`` have
the same SHA-256 in both builds (9eb0373d..., 24ca6378... and ecdfd89f...). The GDS and SPEF
differ only in the commit time that their headers carry. The commits between the two
(4d78107 to 4c75ffb) change only records and documents.

Goals
-----

=============================================== ==================== =====================
Goal                                            Release 1.1          Outcome
=============================================== ==================== =====================
Hold cells in final.v at most 9,651              8,963                met
Lanes within 15 ps before the ECO                11.2 ps              met
Same lane netlist in all 24 slices               732 cells each       met
Standard-cell power at most 39.4 mW              37.76 mW             met
SIGNOFF PASS under the release bars              29 checks            met
Setup slack at SS at least +25 ps                +30.6 ps             met
Lane spread at most 20 ps, 5 ps in hand          6.8 ps               met
Insertion at most 380 ps, skew at most 60 ps     317.5 ps, 34.8 ps    met
Port registers within 20 ps of the mean          10.1 ps SS, 8.1 FF   met
Outline, pins, scan chains, 7-cycle latency      unchanged            met
check-top                                        32 of 32 groups      met
=============================================== ==================== =====================

Release 1.1 against 1.0
-----------------------

Every 1.1 figure comes from this release run, every 1.0 figure from ``release_1_0.rst``'s run.
Power is sign-off's, at TT on the workload, split by ``scripts/power_classes.py``. Hold cells
are counted by ``make hold-classes``. Clock figures are the finish stage's at SS unless named.

=============================================== ==================== ====================
Figure                                          Release 1.0          Release 1.1
=============================================== ==================== ====================
Power, sign-off figure                          132.76 mW            126.74 mW
Standard cells (instance table less memories)   43.78 mW             37.76 mW
Lane registers                                  6.37 mW              3.99 mW
Other registers and lockup latches              14.82 mW             14.58 mW
Clock buffers and leaves                        8.45 mW              7.68 mW
Clock gates                                     0.07 mW (38)         0.08 mW (39)
Hold cells                                      3.38 mW              1.56 mW
Port buffers                                    0.51 mW              0.51 mW
Other logic                                     10.17 mW             9.35 mW
Cells, synthesized (sign-off's count)           57,405               58,339
Cells, placed                                   83,850               73,522
Hold cells in final.v                           19,302               8,963
Hold cells, scan hops                           7,644                3,132
Hold cells, input port registers                3,717                2,388
Hold cells, plane memory data                   2,303                2,195
Hold cells, coefficient memory data             1,024                535
Hold cells, several classes                     3,098                458
Hold cells, lane inputs                         598                  20
Hold cells, other classes                       918                  235
SLVT share of cells                             6.61%                3.06%
Standard-cell area (sign-off)                   13,170 um2           12,165 um2
Setup slack, SS (sign-off)                      +36.8 ps             +30.6 ps
Hold slack, FF (sign-off)                       +10.1 ps             +2.1 ps
clk_core insertion, SS                          274.5 to 317.9 ps    282.6 to 317.5 ps
clk_core skew, SS and FF                        43.4 ps, 37.9 ps     34.8 ps, 27.5 ps
clk_reg insertion and skew, SS                  285.4 to 288.9 ps,   290.5 to 293.7 ps,
                                                3.5 ps               3.2 ps
Latency, skew, slowest clock edge (sign-off)    294.8, 41.5, 39.0 ps 302.5, 33.8, 38.3 ps
Lane spread before the ECO (flow)               36.7 ps              11.2 ps
Lane spread after the ECO (flow)                9.8 ps               6.8 ps
Lane spread on sign-off's extraction            9.8 ps               6.8 ps
Cells made faster in the lanes by the ECO       2,444 to SLVT        6,192, alike in 24
                                                                     lanes
Static IR drop, VDD and VSS                     1.80%, 1.86%         1.88%, 1.67%
Mutants caught, all and control                 28 of 30, 20 of 20   26 of 30, 20 of 20
Widest port difference at a top                 9.8 ps               4.1 ps
Release run time                                52:14.6              52:00.6
Largest process                                 14,242,920 kB        14,178,716 kB
=============================================== ==================== ====================

The lane registers and their clock leaves take 3.2 mW less behind the new clock gate, and the
hold cells 1.8 mW less, with less than half the cells. Setup slack fell by 6.2 ps and hold
slack by 8.0 ps, since both margins are now held closer (``hold_buffers.rst``), and both stay
positive at every corner in both modes. The lanes agree without levelling
(``lanes_alike.rst``): the ECO makes every lane faster by the same cells, so the spread before
and after it is the layout's own.

Report
------

::

    signoff run signoff/sfs.toml -j 4 --release
    signoff 1.6d: sfs (block, asap7); logs in /var/cache/rel-build/signoff/sfs
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 33 s
            note: the design has 58317 of the 160000 cells planned
    PASS  structure    7 of 7 items passed, 36 s
            note: latches that are listed: 2
            note: constant outputs that are listed: 4
            note: unread inputs that are listed: 5
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 62 s
    PASS  crossings    4 of 4 items passed, 103 s
            note: declared related, and left to timing where the SDC times them together: clk_core, clk_reg
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: listed with a reason, and not verified: other/rst_core_n
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  equiv        6 of 6 items passed, 220 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
    PASS  coverage     3 of 3 items passed, 255 s
    PASS  placement    4 of 4 items passed, 310 s
    PASS  lvs          7 of 7 items passed, 312 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram_256x128
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  bench        16 of 16 items passed, 319 s
    PASS  rtl          6 of 6 items passed, 354 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
    PASS  electrical   13 of 13 items passed, 496 s
            note: neither Liberty nor the SDC limits fanout
    PASS  parasitics   3 of 3 items passed, 496 s
    PASS  slack        42 of 42 items passed, 499 s
            note: paths that touch fakeram7_256x256, fakeram_256x128 are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 499 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  grid         7 of 7 items passed, 638 s
    PASS  power        4 of 4 items passed, 835 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram7_256x256, fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  macros       11 of 11 items passed, 1034 s
    PASS  ir           2 of 2 items passed, 1432 s
            note: static, with ideal supplies: VDD at the 324 points of power.sources; VSS at the 324 points of power.sources
    PASS  gatesim      24 of 24 items passed, 1520 s
    PASS  exceptions   3 of 3 items passed, 1548 s
            note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/sfs_func.sdc:41, constraints/sfs_func.sdc:42
    PASS  clocks       16 of 16 items passed, 1548 s
    PASS  constrained  19 of 19 items passed, 1549 s
            note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_reg_n
    PASS  sdc          21 of 21 items passed, 1550 s
    PASS  routing      5 of 5 items passed, 1679 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  mutants      2 of 2 items passed, 2428 s
            note: survivor 1 (all): rtl/sfs_coef_fifo.sv:172: bit 0 of a constant inverted in '2'(q) < read_offset', in the logic of u_frontend.u_coef_fifo.bank_beat (Yosys's $lt, pin A, bit 0 of 2)
            note: survivor 14 (all): rtl/sfs.sv:176: lane_cycle_in_flight[2] stuck at 1 in '|lane_cycle_in_flight', in the logic of lane_clock_enable (Yosys's $reduce_or, pin A, bit 0 of 5)
            note: survivor 17 (all): rtl/sfs_sram_256x256.sv:12: u_backend.g_plane[6].u_packer.write stuck at 1 at pin we_in of u_backend.g_plane[6].u_sram.u_macro
            note: survivor 25 (all): rtl/sfs_packer.sv:67: bit 2 of a constant inverted in 'if (reset) begin', in the logic of u_backend.g_plane[0].u_packer.word_index (Yosys's $mux, pin B, bit 2 of 7)
    PASS  drc          3 of 3 items passed, 2495 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram_256x128
            note: the deck ran on 156 of the die's 780 windows; --seed draws others
            note: 99536 markers lie in 16 rules that stock blocks break too, and are not judged
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_row_cycles=2289 synth_cells=58339 die_area_um2=74743 core_area_um2=72261 cell_area_um2=12165 wire_length_um=8.2158e+05 power_mw=126.74 period_ns=0.7407 setup_slack_ns=0.030588 hold_slack_ns=0.002133 timed_endpoints=82916 exceptions=9 excepted_endpoints=614 max_delays_ns=5.7407 multicycles=3
    SIGNOFF PASS sfs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The memories are black boxes in drc and lvs, have typical-only timing views, and their power
is what Liberty and the limits state, so their timing, the power and the IR drop are
estimates. The mutant draw caught 26 of 30, the least that its bar allows. Survivor 14 is new
and changes only the power of the lane gate (``mutants.rst``).

The project's own checks
------------------------

``make own-checks`` ran on the same build, with the slice check on the DEF and the slow-corner
SPEF that sign-off exported.

::

    check_flow: PASSED, 17 checks and 4 scenes
    check_floorplan: PASSED
    scan_shift: PASSED, 16 chains of 1183 to 1184 flops shifted and compared
    four_state: PASSED, no control output unknown in 64 core cycles after reset
    check_slvt: PASSED, SLVT share 3.06% within 35%
    equiv: the final netlist proved equal to the RTL (42.8 s)
    check_top: PASS
    check_top_selftest: every damaged model failed with its own line
    check_slices: pass 3192 lane registers checked, all fixed on their sites
    check_slices: pass worst lane 2 at 43.8 ps, best lane 16 at 50.6 ps, lane slack spread 6.8 ps (limit 20 ps)
    check_slices: PASS

The frame count wrap run on the RTL passed. ``make check-top`` held every port group within
1.6 ps of the flat block at its worst port, and the widest single port within 4.1 ps
(``s_pix_tdata``, setup at SS), after the change to the view session recorded in
``top_timing.rst``.

Manifest
--------

``MANIFEST.txt`` of the views names commit 4c75ffb "with local changes": the one changed file in
the release checkout was the layout picture, which the run draws into ``doc/images``. The GDS
and SPEF headers carry that commit's time, so a rebuild of 4c75ffb gives the same digests.

::

    # Hand-off views of sfs, built from commit 4c75ffbdbdd28b440c8db17ba14b347b91202eee with local changes
    # file size_bytes sha256
    sfs.gds 159507882 fc3643608792aa7862a1bc46f28dcee8e5578d065bce82ab3625fd3f0a97754d
    sfs.lef 2873923 3a8a5fdbcf189f1488a8e76fb0283c90da094e78268429ea6130359c987550f1
    sfs.spef 151158467 5d82116459db029fabdd1fbec38a3ce213f80b68befc5a226e9398cd812d2b30
    sfs.v 12377902 24ca6378dc199a86ae746438d33affe254d0f3dea8cb35a2ef5be95c13dd1c8d
    sfs_fast.lib 3919195 e33cb1af80095edbfe933792f506c4a1fd767e2fb4b9d3e2f42159fac046c1c5
    sfs_func.sdc 755527 a1f57080ef7ec10bd708ba643ea6e94f93c00302a374064111cf7cf27b064860
    sfs_shift.sdc 730213 734da84250b5e84afad7de2319f1b65e0768a154fd80bcbe128f2e5b3053a357
    sfs_slices.def 24794670 3360f8f583c6399ba45344bc5a5e71c0805cd3ec2d8b36cc2a0f8b296164ee45
    sfs_slow.lib 3876527 3e4afdf37dddc47ade45d9e7a59aa935708745145d1de8652c7e88d22503fd8a

Not checked
-----------

The lane spread before the ECO is the flow's extraction of the routed database, which sign-off
does not judge. A rebuild of the release was not run a second time, so the manifest's digests
were compared only through the earlier test of the stamps (two builds of the views of one
database). The memory figures rest on the kit's typical-only views.
