Closing run
===========

The closing run rebuilt the block from an empty build folder with the committed files of commit
21bb721 and ran ``make signoff SIGNOFF_ARGS=--record``: synthesis and every layout stage to
GDS, the hand-off views, the whole sign-off command (``signoff run signoff/sfs.toml -j 4
--record``) and then the project's own checks on the database that sign-off judged. It took
51.5 minutes, 9 of them in the flow and 41 in the sign-off command, on 8 threads for the flow
and 4 jobs for sign-off. The largest single process took 13.6 GB.

Sign-off gave **SIGNOFF PASS**: 28 checks passed, and frozen, antenna (the kit has no antenna
rules), rebuilt, levels, faults and record (written by this run) had nothing to judge. Every
own check passed in the same run, both slice results included, and ``signoff/pending`` is
empty. The run wrote ``runs/signoff.csv``.

First attempt
-------------

The first closing attempt, on a clean clone of commit 10d9810, failed one check:

::

    FAIL  clocks       14 of 16 items passed, 1680 s
            fail slew/func/TT: 60.698 ps (at most 60), u_frontend.u_pix_gearbox.code_delay[331]$_DFFE_PP_/CLK; 44 of 18943 pins over

Global route had sized the leaf buffer ``clkbuf_leaf_90`` from BUFx16f to BUFx6f to bring the
one port register among its 65 loads nearer the clock's mean, and the other 64 registers got a
slow clock edge. The port leaf sizing now takes a size only where the slowest edge at every
load of the buffer stays within 50 ps at SS, or within its slew as built where that is more
(commit b311c74). In the closing run the slowest clock edge was 39.0 ps at TT.

Report
------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 41 s
    PASS  structure    7 of 7 items passed, 47 s
    PASS  design       14 of 14 items passed, 80 s
    PASS  crossings    4 of 4 items passed, 155 s
    PASS  coverage     3 of 3 items passed, 189 s
    PASS  equiv        6 of 6 items passed, 200 s
    PASS  bench        16 of 16 items passed, 200 s
    PASS  grid         7 of 7 items passed, 241 s
    PASS  lvs          7 of 7 items passed, 344 s
    PASS  placement    4 of 4 items passed, 402 s
    PASS  macros       11 of 11 items passed, 715 s
    PASS  parasitics   3 of 3 items passed, 743 s
    PASS  electrical   13 of 13 items passed, 743 s
    PASS  slack        42 of 42 items passed, 745 s
    PASS  corners      11 of 11 items passed, 745 s
    PASS  rtl          6 of 6 items passed, 774 s
    PASS  power        4 of 4 items passed, 1045 s
    PASS  ir           2 of 2 items passed, 1367 s
    PASS  routing      5 of 5 items passed, 1464 s
    PASS  gatesim      24 of 24 items passed, 1642 s
    PASS  exceptions   3 of 3 items passed, 1770 s
    PASS  constrained  19 of 19 items passed, 1770 s
    PASS  clocks       16 of 16 items passed, 1770 s
    PASS  sdc          21 of 21 items passed, 1775 s
    PASS  mutants      2 of 2 items passed, 2428 s
    PASS  drc          3 of 3 items passed, 2442 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sfs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    figures: bench_row_cycles=2289 synth_cells=57405 die_area_um2=74743 core_area_um2=72261
    cell_area_um2=13170 wire_length_um=8.3235e+05 power_mw=132.76 period_ns=0.7407
    setup_slack_ns=0.036794 hold_slack_ns=0.01011 timed_endpoints=82894 exceptions=9
    excepted_endpoints=614 max_delays_ns=5.7407 multicycles=3

The deck ran on 156 of the die's 780 windows, and 100,517 markers in 17 rules that stock blocks
break too were not judged. The memories are black boxes in drc and lvs, have typical-only
timing views, and their power is what the limits state, so their timing, the power and the IR
drop are estimates. Sign-off still notes that nets with a non-default rule were held to the
LEF's spacing, not to the rule's doubled spacing of the clock trunks.

The project's own checks
------------------------

``make own-checks`` ran on the same build. The slice check read the DEF and the slow-corner
extraction that sign-off exported. The clock rows come from the finish stage's report on the
same layout, whose extraction is now the same as sign-off's, and ``scripts/check_flow`` holds
them to their limits.

============================================= ================================================ =======
Check                                         Result                                           Verdict
============================================= ================================================ =======
Frame count wrap, RTL (``bench-wrap``)        frames 2^32 - 3 to 2^32 + 3, every beat matched  pass
Final report (``check-flow``)                 17 checks, 4 scenes                              pass
Floorplan, pins, layers, macros, chains       as specified, 62.1% at the floorplan             pass
Scan shift, 16 chains                         1,183 and 1,184 flops, no mismatch               pass
Four-state reset, RTL and netlist             no control output unknown after reset            pass
SLVT share                                    6.61% (limit 35%)                                pass
Equivalence of the final netlist with RTL     equivalent, 47.5 s                               pass
Lane registers on site                        3,192 of 3,192                                   pass
Lane slack spread                             9.8 ps (limit 20 ps)                             pass
clk_core, func and shift, SS                  274.5 to 317.9 ps, skew 43.4 ps                  pass
clk_core, func and shift, FF                  184.8 to 222.7 ps, skew 37.9 ps                  pass
clk_reg, func and shift, SS                   285.4 to 288.9 ps, skew 3.5 ps                   pass
clk_reg, func and shift, FF                   195.1 to 197.8 ps, skew 2.7 ps                   pass
Port registers from the mean arrival          -10.0 ps at SS, -13.7 ps at FF (window 20)       pass
clk_reg against clk_core at the registers     +0.7 ps at SS, +2.8 ps at FF (window 10)         pass
E3 minus E2 arrival across lanes              0.47 ps at SS, 0.46 ps at FF (limit 5)           pass
============================================= ================================================ =======

In scan shift every clock gate is open, and the trees measure the same as in the functional
mode, since the gates pass the clock by the same arcs in both.

Worst paths
-----------

The five worst setup paths at SS in the functional mode and the five worst hold paths at FF in
each mode, from sign-off's own reports of this run. Each setup path runs from a coefficient
input, whose budget of 380 ps leaves about 360 ps for the pin buffer, the wire along the west
strip and the register's setup, into a port register of the coefficient FIFO (the frontend)
that is clocked up to 10 ps before the mean. Each hold path is a scan hop in the pixel
gearbox, from a port register's QN to the SI of a gearbox register, with no logic between;
hold repair padded it to its margin of 10 ps.

===== ==================================== ============================================= ======== =========
Check Start                                End                                           Slack    Unit
===== ==================================== ============================================= ======== =========
setup ``s_coef_tdata[259]``                ``u_coef_fifo.port_data[259]``                36.8 ps  frontend
setup ``s_coef_tdata[268]``                ``u_coef_fifo.port_data[268]``                42.0 ps  frontend
setup ``s_coef_tdata[277]``                ``u_coef_fifo.port_data[277]``                42.6 ps  frontend
setup ``s_coef_tvalid``                    ``u_coef_fifo.u_port_gate.u_icg/ENA``         42.8 ps  frontend
setup ``s_coef_tdata[261]``                ``u_coef_fifo.port_data[261]``                44.1 ps  frontend
hold  ``u_pix_gearbox.port_data[162]``     ``u_pix_gearbox.g_slot[2].data[311]/SI``      10.1 ps  gearbox
hold  ``u_pix_gearbox.port_data[23]``      ``u_pix_gearbox.g_slot[1].data[47]/SI``       10.3 ps  gearbox
hold  ``u_pix_gearbox.port_data[449]``     ``u_pix_gearbox.g_slot[2].data[141]/SI``      10.5 ps  gearbox
hold  ``u_pix_gearbox.port_data[46]``      ``u_pix_gearbox.g_slot[2].data[290]/SI``      10.7 ps  gearbox
hold  ``u_pix_gearbox.code_capture[39]``   ``u_pix_gearbox.g_slot[2].data[160]/SI``      11.3 ps  gearbox
===== ==================================== ============================================= ======== =========

The hold paths of scan shift at FF are the same five with the same slacks, since the
functional mode times the SI pins too. The router's own timer, reading sign-off's extraction of
this layout, put the worst setup path (the same one) at 40.9 ps, 4.1 ps above sign-off's.

Lane slack spread
-----------------

The lanes' worst setup slacks, measured by ``scripts/check_slices`` on the extraction that
sign-off uses, on the routed database before the ECO (``eco_before.spef``) and on the final
layout that sign-off judged:

==== ======== ======== ==== ======== ======== ==== ======== ========
Lane Before   After    Lane Before   After    Lane Before   After
==== ======== ======== ==== ======== ======== ==== ======== ========
0    32.0     102.7    8    30.8     104.5    16   38.3     109.5
1    37.0     101.1    9    41.6     106.7    17   34.4     102.6
2    46.9     104.5    10   42.0     103.7    18   30.0     106.3
3    35.6     101.9    11   63.2     100.6    19   52.7     104.6
4    27.8     99.7     12   37.3     101.4    20   33.9     104.8
5    28.7     102.7    13   50.0     104.5    21   32.9     106.3
6    26.6     103.8    14   40.7     100.5    22   46.0     100.2
7    38.9     101.8    15   28.9     104.8    23   30.7     107.6
==== ======== ======== ==== ======== ======== ==== ======== ========

The spread was 36.6 ps before the ECO and is 9.8 ps after it, in ps of slack. The ECO's setup
repair raised every lane, and the levelling then made 2,444 cells of the lagging lanes' worst
paths SLVT until every lane was within 10 ps of the best. The lanes still differ before the
ECO because synthesis maps each lane's arithmetic on its own and the repairs size each lane's
cells apart (``runs/eco_lanes.rst``). What changed is that the levelling is now judged on the
same extraction as sign-off, so the 9.8 ps that the ECO reached is the figure that sign-off's
extraction gives too, with 10.2 ps in hand under the limit.

Figures before and after
------------------------

"Before" is the second whole sign-off (``runs/signoff_second.rst``, commit 38eeb3d) and its
flow report; "after" is this run.

=========================================== ======================== ========================
Figure                                      Before                   After
=========================================== ======================== ========================
Setup slack, sign-off                       +43.3 ps                 +36.8 ps
Hold slack, sign-off                        +11.3 ps                 +10.1 ps
Clock latency and skew, sign-off            284 ps, 39.6 ps          295 ps, 41.5 ps
Port skew, sign-off                         23.0 ps                  14.6 ps
Clock slew at TT, sign-off                  38.5 ps                  39.0 ps
Port registers off the mean, flow, SS / FF  +23.4 / +12.5 ps         -10.0 / -13.7 ps
clk_core insertion and skew, flow, SS       263 to 304 ps, 40.5 ps   274.5 to 317.9 ps, 43.4 ps
clk_core insertion and skew, flow, FF       181 to 210 ps, 28.9 ps   184.8 to 222.7 ps, 37.9 ps
Clocks in scan shift                        not reported             as in func, all pass
Lane slack spread, sign-off extraction      19.1 ps                  9.8 ps
Static IR drop                              1.93%                    1.86%
Power (estimate)                            132.8 mW                 132.8 mW
Mutants, all and control                    90%, 100%                93.3%, 100%
Coverage, lines and branches                100%, 100%               100%, 100%
Synthesized cells (sign-off's count)        57,736                   57,405
Placed cells                                83,170                   83,850
SLVT share                                  6.66%                    6.61%
Router warnings of the trunk rule           7                        none
Open items in ``signoff/pending``           1                        none
=========================================== ======================== ========================

Setup lost 6.5 ps. The worst path is a coefficient input into its port register, and the
input budgets count from the mean clock arrival, so a port register clocked before the mean
loses setup by its offset. The coefficient port registers now lie up to 10 ps before the mean
at SS, where before they lay up to 23 ps after it. Hold is 0.1 ps over the flow's margin of
10 ps at FF, as the repair leaves it.

Not checked
-----------

The hand-off views of this run were written but not compared with the block at a top. The
memories' figures rest on typical-only views. The DRC deck ran on a sample of windows. The
frame count wrap is simulated on the RTL alone.
