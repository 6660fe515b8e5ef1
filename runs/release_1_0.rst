Release 1.0
===========

Release 1.0 of sfs was built by ``make release`` in a clean checkout of commit 39d28b1 whose
build folder was empty: synthesis and every layout stage to GDS, the whole sign-off command
with the release bars (``signoff run signoff/sfs.toml -j 4 --release``), the project's own
checks on the database that sign-off judged, and the hand-off views of that layout. It ended
with exit status 0 after 52 minutes 14.6 seconds (``/usr/bin/time -v``): 8.3 minutes in the
flow on 8 threads, 40.6 in the sign-off command on 4 jobs, and 3.2 in the own checks and the
views. The largest single process took 14,242,920 kB (13.6 GiB).

The release's conditions held in this one run: **SIGNOFF PASS** with the release bars (29
checks passed; frozen, antenna, rebuilt, levels and faults had nothing to judge), every own
check passed, both slice results included, and ``signoff/pending`` was empty. Under the
release bars the record check compared the run's figures with ``runs/signoff.csv`` (the
closing run's) and passed all 17.

The layout is the closing run's bit for bit: ``final.def``, ``final.v`` and ``synth.v`` have the
same SHA-256 as in the closing build of commit 21bb721 (e1f831b3..., 2fd02337... and
0cf5f2b1...), and of the 92 figures in sign-off's report only the RTL simulation time
differs (1.57 s against 1.65 s).

First attempt
-------------

The first attempt, started the same way on commit 9adf2f4, built the layout and stopped when
the sign-off command refused its arguments before any check ran::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The release target had asked for ``--record`` with ``--release``. Commit 39d28b1 takes
``--record`` out, and the release run above started again from an empty build folder.

One commit landed while the run went on: 0955caf, which changes only ``tools/README.rst``,
a document that no step reads. The views were written after it, so ``MANIFEST.txt`` names
0955caf as the commit it was built from; every input of the build is the same at 39d28b1 and
0955caf (``git diff --stat 39d28b1 0955caf``: ``tools/README.rst | 11 +++++++++++``).

Report
------

::

    signoff run signoff/sfs.toml -j 4 --release
    signoff 1.6d: sfs (block, asap7); logs in /var/cache/sfs-release/signoff/sfs
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 34 s
            note: the design has 57275 of the 160000 cells planned
    PASS  structure    7 of 7 items passed, 39 s
            note: latches that are listed: 2
            note: constant outputs that are listed: 4
            note: unread inputs that are listed: 5
    PASS  design       14 of 14 items passed, 46 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 105 s
    PASS  crossings    4 of 4 items passed, 123 s
            note: declared related, and left to timing where the SDC times them together: clk_core, clk_reg
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: listed with a reason, and not verified: other/rst_core_n
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  lvs          7 of 7 items passed, 304 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram_256x128
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  grid         7 of 7 items passed, 326 s
    PASS  rtl          6 of 6 items passed, 396 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
    PASS  equiv        6 of 6 items passed, 487 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
    PASS  bench        16 of 16 items passed, 529 s
    PASS  coverage     3 of 3 items passed, 575 s
    PASS  macros       11 of 11 items passed, 697 s
    PASS  power        4 of 4 items passed, 728 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram7_256x256, fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  parasitics   3 of 3 items passed, 919 s
    PASS  electrical   13 of 13 items passed, 919 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        42 of 42 items passed, 921 s
            note: paths that touch fakeram7_256x256, fakeram_256x128 are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 921 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  ir           2 of 2 items passed, 1104 s
            note: static, with ideal supplies: VDD at the 324 points of power.sources; VSS at the 324 points of power.sources
    PASS  routing      5 of 5 items passed, 1192 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  gatesim      24 of 24 items passed, 1360 s
    PASS  exceptions   3 of 3 items passed, 1936 s
            note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/sfs_func.sdc:41, constraints/sfs_func.sdc:42
    PASS  clocks       16 of 16 items passed, 1937 s
    PASS  constrained  19 of 19 items passed, 1937 s
            note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_reg_n
    PASS  sdc          21 of 21 items passed, 1938 s
    PASS  mutants      2 of 2 items passed, 2399 s
            note: all: set aside by rule, without proof, and redrawn: 24. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 1 (all): rtl/sfs_coef_fifo.sv:172: bit 0 of a constant inverted in '2'(q) < read_offset', in the logic of u_frontend.u_coef_fifo.bank_beat (Yosys's $lt, pin A, bit 0 of 2)
            note: survivor 16 (all): rtl/sfs_sram_256x256.sv:12: u_backend.g_plane[6].u_packer.write stuck at 1 at pin we_in of u_backend.g_plane[6].u_sram.u_macro
    PASS  drc          3 of 3 items passed, 2426 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram_256x128
            note: the deck ran on 156 of the die's 780 windows; --seed draws others
            note: 100517 markers lie in 17 rules that stock blocks break too, and are not judged
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_row_cycles=2289 synth_cells=57405 die_area_um2=74743 core_area_um2=72261 cell_area_um2=13170 wire_length_um=8.3235e+05 power_mw=132.76 period_ns=0.7407 setup_slack_ns=0.036794 hold_slack_ns=0.01011 timed_endpoints=82894 exceptions=9 excepted_endpoints=614 max_delays_ns=5.7407 multicycles=3
    SIGNOFF PASS sfs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    

The memories are black boxes in drc and lvs, have typical-only timing views, and their power
is what the limits state, so their timing, the power and the IR drop are estimates.

The project's own checks
------------------------

``make own-checks`` ran on the same build. The slice check read the DEF and the slow-corner
extraction that sign-off exported.

============================================= ================================================ =======
Check                                         Result                                           Verdict
============================================= ================================================ =======
Frame count wrap, RTL (``bench-wrap``)        1 run passed                                     pass
Final report (``check-flow``)                 17 checks, 4 scenes                              pass
Floorplan, pins, layers, macros, chains       as specified, 62.1% at the floorplan             pass
Scan shift, 16 chains                         1,183 and 1,184 flops, no mismatch               pass
Four-state reset, RTL and netlist             no control output unknown after reset            pass
SLVT share                                    6.61% (limit 35%)                                pass
Equivalence of the final netlist with RTL     equivalent (exit 0), 42.3 s                      pass
Timing models at a top (``check-top``)        32 of 32 groups at SS and FF within 10 ps        pass
Its self-test                                 4 damaged models, each failed with its own line  pass
Lane registers on site                        3,192 of 3,192                                   pass
Lane slack spread                             9.8 ps (limit 20 ps)                             pass
============================================= ================================================ =======

The check-top run of the release (``build/top/check_top.log``):

::

    check_top: slow corner (SS), tolerance 10 ps, clk_core mean 294.79, reference 272.45 to 317.13 ps, clk_reg mean 288.45, reference 269.20 to 307.69 ps
    check_top: block is the flat block's own slack, credit its clock reconvergence credit, flat the block without it, which the top is held to
    check_top: group               check  block ps    credit   flat ps    top ps  top-flat    widest     ports  verdict
    check_top: pixel_inputs        setup      84.1       0.0      84.1      83.9      -0.2      -6.1   515/515  pass
    check_top: pixel_inputs        hold       58.3       0.0      58.3      59.6      +1.3      +5.9   515/515  pass
    check_top: pixel_ready         setup     101.8      15.8      86.1      84.8      -1.3      -1.3       1/1  pass
    check_top: pixel_ready         hold      190.6      15.8     174.9     174.1      -0.7      -0.7       1/1  pass
    check_top: coefficient_inputs  setup      37.0       0.0      37.0      35.5      -1.5      -1.5   515/515  pass
    check_top: coefficient_inputs  hold       55.4       0.0      55.4      55.1      -0.3      -0.8   515/515  pass
    check_top: coefficient_ready   setup      95.4      15.8      79.7      79.6      -0.1      -0.1       1/1  pass
    check_top: coefficient_ready   hold      102.3      15.8      86.5      86.2      -0.3      -0.3       1/1  pass
    check_top: plane_outputs       setup      92.5      25.4      67.1      69.2      +2.0      +9.8   275/275  pass
    check_top: plane_outputs       hold       79.0      25.4      53.6      53.1      -0.4      +4.3   275/275  pass
    check_top: plane_ready         setup      59.7       0.0      59.7      59.0      -0.7      -0.7       1/1  pass
    check_top: plane_ready         hold       92.4       0.0      92.4      92.2      -0.1      -0.1       1/1  pass
    check_top: register_inputs     setup     118.2       0.0     118.2     117.2      -1.0      -8.4     60/60  pass
    check_top: register_inputs     hold       55.5       0.0      55.5      55.1      -0.4      -0.5     60/60  pass
    check_top: register_outputs    setup     349.5      31.3     318.1     316.4      -1.7      -1.7     37/37  pass
    check_top: register_outputs    hold      118.0      31.3      86.7      86.1      -0.6      -0.7     37/37  pass
    check_top: slow plane_outputs: the flat worst path has the multicycle from u_core_reset.release_stage[1] to m_pln_*, which the model leaves out. Flat without it -492.2 ps, top 69.2 ps (+561.4). With the two-cycle path set at the top, top 809.9 ps against flat 67.1 ps (+742.7).
    check_top: fast corner (FF), tolerance 10 ps, clk_core mean 203.93, reference 189.58 to 218.27 ps, clk_reg mean 196.92, reference 184.42 to 209.43 ps
    check_top: block is the flat block's own slack, credit its clock reconvergence credit, flat the block without it, which the top is held to
    check_top: group               check  block ps    credit   flat ps    top ps  top-flat    widest     ports  verdict
    check_top: pixel_inputs        setup     211.4       0.0     211.4     211.1      -0.4      -7.0   515/515  pass
    check_top: pixel_inputs        hold       24.4       0.0      24.4      23.9      -0.5      +6.3   515/515  pass
    check_top: pixel_ready         setup     246.1      10.9     235.3     234.5      -0.7      -0.7       1/1  pass
    check_top: pixel_ready         hold       86.8      10.9      75.9      75.9      -0.0      -0.0       1/1  pass
    check_top: coefficient_inputs  setup     162.0       0.0     162.0     162.0      -0.1      -1.2   515/515  pass
    check_top: coefficient_inputs  hold       25.1       0.0      25.1      24.9      -0.2      -0.8   515/515  pass
    check_top: coefficient_ready   setup     202.4      10.9     191.5     191.4      -0.2      -0.2       1/1  pass
    check_top: coefficient_ready   hold       39.8      10.9      29.0      29.1      +0.1      +0.1       1/1  pass
    check_top: plane_outputs       setup     212.0      17.3     194.7     194.4      -0.3      +3.3   275/275  pass
    check_top: plane_outputs       hold       37.0      17.3      19.8      19.7      -0.1      +2.6   275/275  pass
    check_top: plane_ready         setup     195.1       0.0     195.1     194.7      -0.4      -0.4       1/1  pass
    check_top: plane_ready         hold       41.4       0.0      41.4      41.6      +0.2      +0.2       1/1  pass
    check_top: register_inputs     setup     377.2       0.0     377.2     376.8      -0.4      -2.5     60/60  pass
    check_top: register_inputs     hold       14.2       0.0      14.2      13.9      -0.3      -0.4     60/60  pass
    check_top: register_outputs    setup     541.9      20.4     521.6     520.6      -1.0      -1.0     37/37  pass
    check_top: register_outputs    hold       51.7      22.8      28.9      28.7      -0.2      -0.3     37/37  pass
    check_top: fast plane_outputs: the flat worst path has the multicycle from u_core_reset.release_stage[1] to m_pln_*, which the model leaves out. Flat without it -61.1 ps, top 194.4 ps (+255.5). With the two-cycle path set at the top, top 935.1 ps against flat 194.7 ps (+740.4).
    check_top: not compared: rst_core_n, rst_reg_n, scan_en, scan_in and scan_out, which carry no data budget in functional mode, and the scan shift mode
    check_top: PASS

The netlist that sign-off judged
--------------------------------

Sign-off reads the finish stage's ``final.def`` and writes its own netlist from it. The
finish stage writes ``final.def`` and ``final.v`` from the same database, and the views copy
``final.v`` as ``sfs.v``.

=========================================== ====================================================================
File                                        SHA-256
=========================================== ====================================================================
``build/flow/final.def``                    e1f831b3752f3581aa852806d00e75bd3de2e3bfa0feb19556bc41c2a2ae7c3a
sign-off's copy, ``layout/final.def``       e1f831b3752f3581aa852806d00e75bd3de2e3bfa0feb19556bc41c2a2ae7c3a
``build/flow/final.v``                      2fd02337c957efcc8f847f40d60062bb735dcf729fa4214f4cec759d8a61cf45
hand-off ``sfs.v``                          2fd02337c957efcc8f847f40d60062bb735dcf729fa4214f4cec759d8a61cf45
``build/flow/final.spef``, ``sfs.spef``     7eb3f1a8f08d2aa3cf550bb581a922bd5a758e5e158a03aea33c8347fc229da1
``build/flow/final.gds``, ``sfs.gds``       1c9259e76a4e24e99d55d3f00652d9f513a9bfcd30ade7254d9e5049d3b9b813
=========================================== ====================================================================

Compared instance by instance (by a short script run after the release, not part of the build),
``sfs.v`` and the netlist that sign-off wrote from the DEF hold the same 83,864 instances
(83,850 cells and 14 memories) with the same masters. In the same run the equivalence checker proved
``final.v`` equivalent to the RTL (``make equiv``, exit 0, with ``scan_en`` held at 0 and
``scan_out`` left out), and sign-off's own equiv check passed on its netlist.

Worst paths
-----------

From sign-off's reports of this run. Each setup path runs from a coefficient input into a
port register of the coefficient FIFO; each hold path is a scan hop in the pixel gearbox, the
same five in scan shift at FF.

===== ==================================== ============================================= ========
Check Start                                End                                           Slack
===== ==================================== ============================================= ========
setup ``s_coef_tdata[259]``                ``u_coef_fifo.port_data[259]``                36.8 ps
setup ``s_coef_tdata[268]``                ``u_coef_fifo.port_data[268]``                42.0 ps
setup ``s_coef_tdata[277]``                ``u_coef_fifo.port_data[277]``                42.6 ps
setup ``s_coef_tvalid``                    ``u_coef_fifo.u_port_gate.u_icg/ENA``         42.8 ps
setup ``s_coef_tdata[261]``                ``u_coef_fifo.port_data[261]``                44.1 ps
hold  ``u_pix_gearbox.port_data[162]``     ``u_pix_gearbox.g_slot[2].data[311]/SI``      10.1 ps
hold  ``u_pix_gearbox.port_data[23]``      ``u_pix_gearbox.g_slot[1].data[47]/SI``       10.3 ps
hold  ``u_pix_gearbox.port_data[449]``     ``u_pix_gearbox.g_slot[2].data[141]/SI``      10.5 ps
hold  ``u_pix_gearbox.port_data[46]``      ``u_pix_gearbox.g_slot[2].data[290]/SI``      10.7 ps
hold  ``u_pix_gearbox.code_capture[39]``   ``u_pix_gearbox.g_slot[2].data[160]/SI``      11.3 ps
===== ==================================== ============================================= ========

Manifest
--------

``build/flow/views/MANIFEST.txt`` as written by the run:

::

    # Hand-off views of sfs, built from commit 0955cafd0759247ed5e6234d38fc412e72c45e32
    # file size_bytes sha256
    sfs.gds 156474764 1c9259e76a4e24e99d55d3f00652d9f513a9bfcd30ade7254d9e5049d3b9b813
    sfs.lef 3046810 5643bb1a20135b7afd5db84e37dfced2f52fca4bb5bb41c83f3b90dcacdc96eb
    sfs.spef 152165873 7eb3f1a8f08d2aa3cf550bb581a922bd5a758e5e158a03aea33c8347fc229da1
    sfs.v 10711182 2fd02337c957efcc8f847f40d60062bb735dcf729fa4214f4cec759d8a61cf45
    sfs_fast.lib 3875639 d46c35673802ea781bedf1e3fffd4812c17d2eddfd27bd1038a393184ffa1c20
    sfs_func.sdc 742403 b2111c1c4834397d0777433f7853779efbc8d01a2d26d7494ffb3d0bb145754e
    sfs_shift.sdc 717089 49d99349aca3155136d52246739f18ad52e4e17287ce5bc36cad82ea72d1ef76
    sfs_slices.def 22434942 769c83c44a1bf99ae90520c3e8f927dfe608fd09509ba59dc4ed2d3440151074
    sfs_slow.lib 3832229 06527b074ae39e2a018e7069664880dcff1f3c1172415b65728c21339fa4fa06

Not done
--------

The drc deck ran on 156 of the die's 780 windows, as the sign-off command draws them, and
100,517 markers in 17 rules that stock blocks break too were not judged. The memories have
no layout and typical-only views. Scan shift was not timed at the top through the models,
which cover the functional mode only. The views were not read into any tool other than the
ones named in ``tools/README.rst``.
