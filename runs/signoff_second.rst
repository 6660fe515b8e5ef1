Second whole sign-off
=====================

The sign-off command ran whole with ``--record`` (``signoff run signoff/sfs.toml -j 6
--record``) on the final layout of ``make gds`` with the constraints and configuration of
commit 38eeb3d, built from an empty build folder. It took 33.2 minutes and gave
**SIGNOFF PASS**: 28 checks passed, and frozen, antenna (the kit has no antenna rules),
rebuilt, levels, faults and record (written by this run) had nothing to judge. The run wrote
``runs/signoff.csv``.

Report
------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 37 s
    PASS  design       14 of 14 items passed, 40 s
    PASS  structure    7 of 7 items passed, 42 s
    PASS  coverage     3 of 3 items passed, 62 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        15 of 15 items passed, 79 s
    PASS  crossings    4 of 4 items passed, 130 s
    PASS  lvs          7 of 7 items passed, 374 s
    PASS  grid         7 of 7 items passed, 405 s
    PASS  placement    4 of 4 items passed, 528 s
    PASS  electrical   13 of 13 items passed, 652 s
    PASS  parasitics   3 of 3 items passed, 654 s
    PASS  slack        42 of 42 items passed, 656 s
    PASS  corners      11 of 11 items passed, 656 s
    PASS  equiv        6 of 6 items passed, 696 s
    PASS  macros       11 of 11 items passed, 716 s
    PASS  rtl          6 of 6 items passed, 773 s
    PASS  power        4 of 4 items passed, 824 s
    PASS  ir           2 of 2 items passed, 1196 s
    PASS  gatesim      22 of 22 items passed, 1307 s
    PASS  routing      5 of 5 items passed, 1405 s
    PASS  exceptions   3 of 3 items passed, 1806 s
    PASS  constrained  19 of 19 items passed, 1807 s
    PASS  clocks       16 of 16 items passed, 1807 s
    PASS  sdc          21 of 21 items passed, 1808 s
    PASS  mutants      2 of 2 items passed, 1930 s
    PASS  drc          3 of 3 items passed, 1980 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sfs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    figures: bench_row_cycles=2289 synth_cells=57736 cell_area_um2=13122 power_mw=132.77
    setup_slack_ns=0.043261 hold_slack_ns=0.011314 clock_latency_ns=0.2843 clock_skew_ns=0.0396
    port_skew_ns=0.0230 clock_slew_ps=38.5 ir_drop_pct=1.93 mutants_percent=90 control_mutants_percent=100
    lines_percent=100 branches_percent=100 router_violations=0

The deck ran on a sample of the die's windows, and the markers in rules that stock blocks
break too were not judged. The memories are black boxes in drc and lvs and have typical-only
timing views, and their power is what the limits state, so their timing, the power and the IR
drop are estimates.

The project's own checks
------------------------

``make own-checks`` then ran (1.6 minutes). The slice check read the database and the
slow-corner extraction that sign-off judged. The clock rows come from the finish stage's
report on the same layout with the flow's own extraction, which ``scripts/check_flow`` holds
to their limits.

=========================================== =========================================== ========
Check                                       Result                                      Verdict
=========================================== =========================================== ========
Scan shift, 16 chains                       1,183 and 1,184 flops, no mismatch          pass
Four-state reset, RTL and netlist           no control output unknown after reset       pass
Equivalence of the final netlist with RTL   equivalent, 56 s                            pass
SLVT share                                  6.66% (limit 35%)                           pass
Lane registers on site                      3,192 of 3,192                              pass
Lane slack spread                           19.1 ps (limit 20 ps)                       pass
Floorplan, pins, layers, macros, chains     as specified                                pass
Insertion and skew of clk_core at SS        263 to 304 ps, skew 40.5 ps                 pass
Insertion and skew of clk_reg at SS         259 to 263 ps, skew 3.4 ps                  pass
E3 minus E2 arrival across lanes            0.18 ps (limit 5)                           pass
clk_reg against clk_core at the registers   -3.5 ps at SS, -3.8 ps at FF (window 10)    pass
Port registers from the mean arrival, SS    +23.4 ps (window 20)                        open
=========================================== =========================================== ========

The port-register window of 20 ps is the plan's own margin under sign-off's 30 ps, which the
clocks check passed (port skew 23.0 ps). The register farthest from the mean is a west input
register of the coefficient FIFO, among the sinks farthest from the tree's root; the miss stands
in ``signoff/pending`` under ``flow_port_registers``. The lane slack spread of 19.1 ps on the
sign-off extraction leaves 0.9 ps of margin, against 14.9 ps on the flow's own extraction.
