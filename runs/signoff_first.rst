First whole sign-off
====================

The sign-off command ran whole (``signoff run signoff/sfs.toml -j 4``) on the final layout of
``make gds`` at commit 3cdb84c, built from an empty build folder on 8 threads. It took 44.6
minutes. The verdict was SIGNOFF FAIL with 25 checks passed and four failed: ir, sdc,
constrained and record. Antenna, frozen, rebuilt, levels and faults had nothing to judge.

Passed
------

Function (design, bench, coverage, mutants, gatesim), logic (equiv, rtl, structure,
crossings), timing (slack in both modes at SS, TT and FF, clocks, electrical, corners,
parasitics, exceptions), layout (placement, macros, grid, routing, power), decks (drc, lvs),
size, lock and goals. The figures of the run were::

    figures: bench_row_cycles=2289 synth_cells=58034 die_area_um2=74743 core_area_um2=72261 cell_area_um2=13071
    wire_length_um=8.373e+05 power_mw=132.93 period_ns=0.7407 setup_slack_ns=0.036383 hold_slack_ns=0.010514

The deck ran on 156 of the die's 780 windows, and its 99,358 markers lie in 17 rules that
stock blocks break too. The memories are black boxes in drc and lvs, and their power is what
the limits state, so power and IR drop are estimates.

Failed, and what followed
-------------------------

::

    FAIL  ir           1 of 2 items passed
            fail drop/VDD: 3.1411 % (at most 3), 22 mV at memory_leaf_08669 (198.126, 86.13)
    FAIL  constrained  18 of 19 items passed
            fail crossings/func: clk_reg to clk_core: no bound on the paths to u_backend.g_plane[1].u_packer.shift[90]$_DFF_P_/SI, ... and 14 more
    FAIL  sdc          19 of 21 items passed
            fail input_delay/shift: scan_in[0], ... : no [[timing.port]] gives input_ns
            fail output_delay/shift: scan_out[0], ... : no [[timing.port]] gives output_ns
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for sfs: run once with --record, and commit it

**ir.** The grid was fed at 36 points a rail, each a 1.6 um square on an M9 strap. Even the
cells nearest a feed point read 6 mV of drop and the median 13.6 mV, so most of the drop lay in
the thin M9 straps between a point and the cells. A bump lands on a pad that covers its strap
over the pad's width, so each bump now feeds its strap at points along 16 um. With the same
layout and workload, ``--only power,ir`` then read 1.79% on VDD and 1.87% on VSS (limit 3%).

**constrained.** The functional constraints false-pathed the scan inputs, which the shift
constraints time against both clocks, and the check found a crossing from ``clk_reg`` to
``clk_core`` with no bound at the first flop of each chain. The scan inputs now keep the shift
period as a bound, with no hold check. A first try with one core period as the bound broke
setup by 214 ps on those first flops, which sit by location far from the scan pins.

**sdc.** The configuration gave no budget to the scan ports in shift mode. They now have the
shift constraints' 1 ns.

**record.** The next whole run is made with ``--record``, and its ``runs/signoff.csv`` is
committed.

The next run of the flow with these constraints met setup by 32.3 ps at SS and hold by
12.7 ps at FF, with the lane slack spread at 14.9 ps, but put the west input registers up to
23.4 ps from the core clock's mean arrival, over the flow's own window of 20 ps and within
sign-off's 30 ps. That miss stands in ``signoff/pending``.
