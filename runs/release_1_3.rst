Release 1.3
===========

Release 1.3 of sfs adds a static dither pattern and ID revision 0x02, made in the metal layers of
the 1.2 layout. FRAME bit 31 becomes ``dither_static``: while a frame's copy of FRAME has it set,
the thresholds are those of frame 0, and the plane rotation, the row-pair order and FRAME_COUNT
still follow the frame count (specification, section Static frames). Every cell of 1.2, fill and
taps included, keeps its master, place and orientation. The change rewires 27 spare cells and
reroutes 67 nets. The RTL and the bench in ``rtl/`` and ``tb/`` stay those of 1.2, and the change
lives in ``eco/dither_static``: ``rtl.patch`` and ``bench.patch``, which make applies to a copy
of the sources, the metal patch ``change.eco``, and the release's sign-off configuration
``sfs.toml`` with its frozen table.

The release was built by ``make release`` in a clean checkout of commit d5d4fb9 whose build
folder was empty. The run cloned commit f80b8cf and built its layout there with that commit's
own Makefile, found its ``final.def`` equal to the ``sfs.def`` that release 1.2's
``MANIFEST.txt`` lists (SHA-256 c1e49c6f...c0e9), synthesized the patched RTL as the reference
for equivalence, applied ``change.eco`` with ``make metal-eco``, wrote the views of the patched
layout, ran the whole sign-off command with the release bars (``signoff run
eco/dither_static/sfs.toml -D base=build/dither_static/base/build/flow -j 4 --release``) and the
project's own checks on the database that it judged. It ended with exit status 0 after
56 minutes 31.8 seconds (``/usr/bin/time -v``), and the largest single process took
15,421,268 kB (14.7 GiB).

The release's conditions held in this one run: **SIGNOFF PASS** with the release bars (30
checks passed; antenna, rebuilt, levels and faults had nothing to judge), every own check passed,
both slice results included, and ``signoff/pending`` was empty. The frozen check compared the
patched layout with the rebuilt base's ``final.def``. The record check compared the run's
figures with ``runs/signoff.csv`` and passed all 17. The record was written by ``make
signoff SIGNOFF_ARGS=--record`` on a clean clone of commit dddaeac, which gave SIGNOFF PASS (29
checks; the record check writes there and does not compare) in 1:00:57 and 15,812,612 kB. Its own
checks ran from commit ab52359, which only adds the register names that the equivalence checker
reads (below), and every one of them passed.

The change and its review
-------------------------

Software sees two register changes, and no port, pin or other register changes.

=========== ====== ================================================================================
Register    Bits   Release 1.3
=========== ====== ================================================================================
ID          15:8   ``revision`` 0x02, so ID reads 0x53460218 at 24 lanes
FRAME       31     ``dither_static``, RW, reset 0, copied with the rest of FRAME at the first
                   lane-cycle of a frame, outside the legality check, under byte strobe 3
=========== ====== ================================================================================

In the RTL (``eco/dither_static/rtl.patch``) the register file holds a 32nd bit of write data and
the register ``frame_static``, the issue unit copies the bit into the core domain
(``dither_static_q``, as for ``dither_enable``) and into the frame's settings
(``frame_dither_static``), and a static frame's Bayer phase ``start_phase`` is 0 instead of the
low bits of the frame count. A review of the change before its release, from the specification,
the change, both patches and the spare plan, found three faults, recorded in
``doc/design_review.rst`` (Findings on the static dither change):

==== ======== ==================================================================== =========================
ID   Severity Failing case                                                         Resolution
==== ======== ==================================================================== =========================
D1   serious  the bench and model had not learned the bit, so the 1.3 bench        fixed by ``bench.patch``
              failed on ID and FRAME read-backs and nothing checked a static frame
D2   minor    the metal-only rehearsal took revision 0x02 first                    said in the case's README
D3   minor    ``s_axil_wdata[31]``'s pin stands about 131 um from the register     judged by the release's
              file, beyond the spares' reach from both ends                        timing
==== ======== ==================================================================== =========================

What the bench gained
---------------------

``eco/dither_static/bench.patch`` changes the model and adds sections at the end of four of the
twelve runs. The bench already has the twelve runs that sign-off allows, so no run was added;
every run, seed, check and bar of 1.2 stays. Before the new sections, every run's log on the 1.3
RTL equals its 1.2 log, but for the expected values that now come from the model (ID 0x53460218,
and three FRAME read-backs of a written bit 31).

============================ ===================================================================
Run                          Added checks
============================ ===================================================================
``test=registers``           bit 31 under all 16 byte strobes with address and data together,
                             address first and data first (48 writes, each read back); a FRAME
                             read and write in one cycle; five illegal writes with the bit set
                             (FRAME unchanged, setting error set); the bit across a core reset
                             alone and a register reset alone
``test=frames``              the bit written in mid-frame, set and then cleared, taking effect at
                             the next frame start; seven frames on the same input with both
                             rotations, where the static frames give equal codes while the start
                             plane and the pair order move; a switch back; ``dither_enable`` 0
                             with the bit set; every beat against the model
``test=reset_core``          a core reset in the middle of static frames
``test=reset_reg``           a register reset in the middle of a static frame
============================ ===================================================================

The twelve runs take about 2 s in Verilator (1.95 s in 1.2). On the 1.2 RTL, ``test=registers``,
``test=frames``, ``test=reset_core`` and ``test=reset_reg`` fail in their new sections, and each
of eleven faults planted by hand in scratch copies of the 1.3 RTL (among them a setting taken in
mid-frame, the byte strobe ignored, the bit lost when data arrives first, and the plane rotation
stopped in static frames) was caught by the check written for it. In the release run, coverage
stayed at 100% of lines and branches, and sign-off's mutant draw caught 27 of 30 (20 of 20 in
control). Both mutants drawn in the new logic were caught: ``dither_static_q`` held at 0 (mutant
20, by ``test=reset_reg``) and ``frame_dither_static`` never loaded (mutant 27, by
``test=registers``). The three survivors are 1.2's, in modules that the change does
not touch, and ``runs/mutants.rst`` gives their analysis: 1 (a constant bit of the coefficient
FIFO's bank compare), 14 (the lane clock gate held open, which ``make lane-gate`` catches) and 17
(plane 6's write enable held high, which no port shows). 1.2's fourth survivor, the packer's word
index reset value, was drawn as mutant 26 and proved equivalent by sign-off, so it is not
counted.

The metal patch
---------------

``change.eco`` takes its spares where the data flows. The register file's logic sits in the
south around x 146 um, and the logic of the issue unit that the change touches was placed at x
148 to 151 um, y 40 to 58 um, beside the lane array, not in the issue unit's zone.

========================== =================================================================
Figure                     Release 1.3
========================== =================================================================
Spares used                27: 10 INVx1, 5 NAND2x1, 4 AO22x1, 4 SDFHx1, 2 NOR2x1, 1 XOR2x1,
                           1 BUFx2
Groups                     g21, g22, g23 and g26 at the register file, g24, g25, g32 and g33
                           beside the Bayer phase registers
Spares left                1,338 besides the tie cells, in 103 whole groups and 8 groups with
                           used cells
Reach of the whole groups  22.2 um (limit 25 um), as in 1.2
Nets touched, rerouted     67 (27 new), 67, no neighbour's wires moved
Cells added, removed,      0, 0, 0, 0 (sign-off's frozen check: base layers, pins and outline
resized, moved             unchanged)
========================== =================================================================

Each new flop hangs on the clock leaf of the register beside it, and its arrival lies inside
its clock's range at both corners (the metal ECO report, functional mode):

=================== ================================= ====================== ======================
Register            Leaf                              SS (ps), clock's range FF (ps), clock's range
=================== ================================= ====================== ======================
held_data[31]       clk_reg leaf 1 (held_data[30])    287.2 in 282.4-287.5   197.3 in 194.5-197.9
frame_static        clk_reg leaf 2 (frame_options)    286.9 in 282.4-287.5   197.2 in 194.5-197.9
dither_static_q     clk_core leaf 159 (dither_q)      283.9 in 279.4-319.6   198.7 in 192.7-229.9
frame_dither_static clk_core leaf 148 (frame_dither)  290.6 in 279.4-319.6   203.3 in 192.7-229.9
=================== ================================= ====================== ======================

The two register flops go into chain 5 after ``held_data[30]`` and ``frame_options[2]``, since
chain 5 holds every ``clk_reg`` register and a second clock segment in another chain would need a
lockup latch that no spare group has. The two core flops go into chain 6 after ``dither_q`` and
chain 8 after ``tag_words[2]`` (6 um away). Chains 14 and 15, the two short ones, pass more than
90 um from either flop. The chains are now 1,183 (2), 1,184 (11), 1,185 (2) and 1,186 (1), a
spread of 3 flops against 1 in 1.2. ``make scan-sim`` shifted and compared every chain.

The first trial of the patch put the static flag, which depends on ``frame_start``, ahead of all
three row bits of the Bayer adder, and the path from ``frame_start`` through it had +2.1 ps of
setup at SS (trial in the working tree, on the 1.2 release build). The carry of bit 0 is now held
off by the frame's copy of the bit in ``frame_low[0]``'s term, which ``frame_start`` clears by
itself at a frame start, and bit 1 takes the flag straight from its AO22 without the inverter.
The worst slack through a used spare is now +58.3 ps, and the worst setup of the layout stays
+32.0 ps (sign-off).

Equivalence
-----------

Sign-off's ``equiv`` proved the patched netlist equal to the resynthesized 1.3 RTL (6 of 6
items). The project's equivalence check proves it again with the team's checker, which pairs
registers by search. On the patched netlist that search had not ended after 15 minutes, since the
four spare flops carry spare names. ``make dither-equiv`` therefore gives the checker a copy in
which ``scripts/name_patch_flops.py`` names each spare flop after the register that its ``use``
line gives, and it then proved the netlist in 55 to 58 s. The names guide the search and are not
taken on trust: with two of the four names swapped, the checker went back to searching and had
neither passed nor failed the copy when it was stopped after 7 minutes.

Release 1.3 against 1.2
-----------------------

Every 1.3 figure comes from this release run, every 1.2 figure from ``release_1_2.rst``'s run.
Power is sign-off's, at TT on the workload, split by ``scripts/power_classes.py``. Hold cells
are counted by ``scripts/hold_classes.py`` on the final DEF. Clock figures are the metal ECO
stage's (1.3) and the finish stage's (1.2) at SS unless named.

=============================================== ==================== ====================
Figure                                          Release 1.2          Release 1.3
=============================================== ==================== ====================
Setup slack, SS (sign-off)                      +32.0 ps             +32.0 ps
Hold slack, FF (sign-off)                       +2.2 ps              +2.2 ps
Worst slack through a used spare, SS            none used            +58.3 ps
Power, sign-off figure                          126.43 mW            126.44 mW
Standard cells (instance table less memories)   37.46 mW             37.46 mW
Lane registers                                  3.99 mW              3.99 mW
Other registers and lockup latches              14.57 mW             14.57 mW
Clock buffers and leaves                        7.43 mW              7.43 mW
Clock gates                                     0.08 mW              0.08 mW
Hold cells                                      1.50 mW              1.50 mW
Port buffers                                    0.52 mW              0.52 mW
Other logic                                     9.38 mW              9.38 mW
Spare cells                                     under 0.001 mW       0.005 mW
clk_core insertion, SS                          279.4 to 319.5 ps    279.4 to 319.6 ps
clk_core skew, SS and FF                        40.1 ps, 37.1 ps     40.1 ps, 37.1 ps
clk_reg insertion and skew, SS                  282.3 to 287.5 ps,   282.4 to 287.5 ps,
                                                5.2 ps               5.2 ps
Port registers from the mean, SS and FF         7.4 ps, 9.7 ps       7.4 ps, 9.7 ps
Latency, skew, slowest clock edge (sign-off)    293.4, 40.2, 38.7 ps 293.4, 40.2, 38.7 ps
Lane registers on their sites                   3,192 of 3,192       3,192 of 3,192
Lane spread on sign-off's extraction            6.1 ps               6.1 ps
Hold cells in final.v                           8,216                8,216
SLVT share of cells                             3.05%                3.05%
Spares used and left                            0, 1,635             27, 1,608 with the
                                                                     tie cells
Reach of the whole groups left                  22.2 um              22.2 um
Static IR drop, VDD and VSS                     1.82%, 1.83%         1.82%, 1.83%
Cells, synthesized (sign-off's count)           58,339               58,413 (the 1.3 RTL)
Cells, final                                    74,418               74,418
bench_row_cycles                                2,289                2,289
Mutants caught, all and control                 26 of 30, 20 of 20   27 of 30, 20 of 20
Scan chains                                     1,183 to 1,184       1,183 to 1,186
check-top                                       32 of 32 groups      32 of 32 groups
Release run time                                50:17.1              56:31.8
Largest process                                 13,999,952 kB        15,421,268 kB
=============================================== ==================== ====================

The patch costs 0.005 mW, all of it in the used spares, and moves no clock or timing figure by
more than 0.1 ps. The sign-off cell count rises by 74 because it counts the synthesized 1.3
RTL, which is also the equivalence reference; the layout's cells are 1.2's.

Goals
-----

=============================================== ==================== =====================
Goal                                            Release 1.3          Outcome
=============================================== ==================== =====================
Review first, rows in the design review         D1 to D3             met
Specification, interface, model                 updated              met
Bench only gains, coverage 100%                 4 runs gain, 100%    met
Mutants caught, at least 26 of 30               27 of 30             met
RTL patch, fresh synthesis as reference         58,413 cells         met
Readable patch, spares from the data flow       27 spares            met
New flops on named leaves within the skew       4 of 4               met
Chains as balanced as clocks and places allow   spread 3             met, stated above
Base rebuilt from f80b8cf, SHA-256 checked      equal                met
Whole sign-off under the release bars           SIGNOFF PASS, 30     met
Frozen: cells added, removed, resized, moved    0, 0, 0, 0           met
Setup slack at SS at least +25 ps               +32.0 ps             met
Hold slack at FF positive                       +2.2 ps              met
Standard-cell power at most 39.4 mW             37.46 mW             met
Hold cells at most 9,651                        8,216                met
SLVT share at most 3.06%                        3.05%                met
Insertion at most 380 ps, skew at most 60 ps    319.6 ps, 40.1 ps    met
Port registers within 20 ps of the mean         7.4 ps SS, 9.7 FF    met
Slice results, 5 ps in hand                     3,192, 6.1 ps        met
IR drop at most 3%                              1.83%                met
bench_row_cycles at most 2,500                  2,289                met
Latency 6 of 7 cycles, outline and pins         unchanged            met
Views of the patched layout in MANIFEST.txt     11 files             met
=============================================== ==================== =====================

The views hold the GDS, LEF, both Liberty models, netlist, SPEF, the SDC of each mode, the final
DEF, the slice floorplan (the base's, since no cell moved) and the spare list, in which each used
spare's line ends with ``used`` and its label. The LEF is not 1.2's: its header and all 1,453
pins are equal, but 434 lines of obstruction rectangles on M3 to M7 differ, because the abstract
draws its obstructions from the routed metal and the patch rerouted 67 nets.

Findings of the 1.2 review
--------------------------

* F5, both rehearsal flops in chain 5: the register flops can only join chain 5, which holds
  every ``clk_reg`` register, and the core flops went to chains 6 and 8, the nearest chains
  (above).
* F6, a FAIL line for the register clock's balance in a passing build: the readings before the
  ECO stage now say whether the offset is within or over the window and that the ECO stage
  rebalances it, and only the ECO and final readings say pass or FAIL (commit 61aa415). The
  database is unchanged, as the base's bit-equal rebuild in CI shows. The release's base is
  built by the scripts of commit f80b8cf, so its own log still prints 1.2's wording.
* F7, a tied spare flop recognized by pin order: ``scripts/scan_shift.tcl`` now finds the clock
  pin by name (commit 2a63423). A netlist copy with every spare's clock pin moved last passed,
  and one with a spare clocked from a real clock net failed.
* F8, no full sign-off and no views for the rehearsal's patch: this release ran the whole
  sign-off on the patched layout and wrote every view from it.

Not checked, and weaknesses
---------------------------

* Hold at FF is +2.2 ps, as in 1.2, at a scan hop.
* The memories have typical-only views, so memory timing, power and IR drop are estimates.
* The unit benches in ``tb/unit`` are run by no target. ``sfs_regs_tb.sv`` expects release 1.2
  and fails on the 1.3 RTL, and ``sfs_frontend_tb.sv`` fails 6 checks on both releases.
* ``runs/signoff.csv`` now holds the 1.3 figures, so a sign-off of a fresh 1.2 layout (``make
  signoff-base``) compares against them; its synthesized cell count differs by 74.
* The rehearsal case still reads revision 0x02 (D2).

Report
------

::

    signoff run eco/dither_static/sfs.toml -D base=build/dither_static/base/build/flow -j 4 --release
    signoff 1.6d: sfs (block, asap7); logs in build/signoff/sfs
    PASS  frozen       3 of 3 items passed, 234 s
    PASS  slack        42 of 42 items passed, 475 s
    PASS  equiv        6 of 6 items passed, 519 s
    PASS  power        4 of 4 items passed, 1326 s
    PASS  clocks       16 of 16 items passed, 1536 s
    PASS  ir           2 of 2 items passed, 1781 s
    PASS  gatesim      24 of 24 items passed, 1782 s
    PASS  mutants      2 of 2 items passed, 2441 s
    PASS  drc          3 of 3 items passed, 2573 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_row_cycles=2289 synth_cells=58413 die_area_um2=74743 core_area_um2=72261
      cell_area_um2=12316 wire_length_um=8.1706e+05 power_mw=126.44 period_ns=0.7407
      setup_slack_ns=0.031987 hold_slack_ns=0.002157 timed_endpoints=82932 exceptions=9
      excepted_endpoints=614 max_delays_ns=5.7407 multicycles=3
    SIGNOFF PASS sfs: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lines above are ten of the thirty checks' lines, and the figures line, as the run printed
them. The frozen check's items read ``base_layers: 0 changes``, ``pins: 0 changes`` and
``outline: 0 changes``, with the figures cells_added 0, cells_removed 0, cells_resized 0,
cells_moved 0 and nets_rerouted 67. The metal ECO stage's own report of the same build::

    metal_eco: nets touched         67, 27 of them new
    metal_eco: nets rerouted        67, 0 of them untouched neighbours
    metal_eco: cells moved          0
    metal_eco: cells resized        0
    metal_eco: cells added          0
    metal_eco: cells removed        0
    metal_eco: router violations    0
    metal_eco: rule violations      0
    metal_eco: slow                 setup WNS 31.3 ps, hold WNS 23.9 ps
    metal_eco: fast                 setup WNS 151.6 ps, hold WNS 2.1 ps

Manifest
--------

::

    # Hand-off views of sfs, built from commit d5d4fb9f2e596e6d2712f2f6f2d7908a29edacd6
    # file size_bytes sha256
    sfs.def 157147770 b4d592a99c14d52ee86eae97378b143c64794b482b583531d4cc59aed477c30e
    sfs.gds 157968134 5a585a9094921dec30e383ece26f61a73624c0e9cd37b08a50366b61f66f01f7
    sfs.lef 2879467 c41cc1b79f25b7d2cb14fdcccd1bdd8ad90b6b4a553a37f6e7bc9ce5008ce343
    sfs.spef 149254283 c8be1f73e6919b86bbc0f78ea28ced759567820fa38cda68b5498a896f6c4c95
    sfs.v 12474887 bdfecf797d95786e9718ce71cd2dae5d04a45bfcb184bbcebd0790a2ec3e5e3e
    sfs_fast.lib 3918947 f7eca240412a2bb7aaaea59635be17df85d3ea9039c28df4ff9804c2203791ef
    sfs_func.sdc 753123 87d44762abd88e0aea7f13206a4cf3a2db5caf103c92ec6589875d893c4facee
    sfs_shift.sdc 727809 153c4b6eb5e7bcaad4117e3fd804a19db2d7e78999e756b7eacff2935596cc69
    sfs_slices.def 24794670 3360f8f583c6399ba45344bc5a5e71c0805cd3ec2d8b36cc2a0f8b296164ee45
    sfs_slow.lib 3883187 6291c249acb800912e5f3bd2689613873b35ec9a7ba1067d9e95928185d94abd
    sfs_spares.txt 99760 53b621837d9712964b06e38f6e7fc9e84b84e339a1d85119fcb0e5ed6af842dc
