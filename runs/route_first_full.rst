First full flow to GDS
======================

This run took the block from the RTL through synthesis, the floorplan, scan
stitching and placement to the clock trees, global and detailed routing, the
timing ECO, fill and the GDS, with ``make`` in an empty build folder on 8
threads. It is the first run with every back-end stage in place: the scripted
trunks, lane spine and memory leaves of the clock tree records, lane leaves
sized so that both sides of a slice are clocked alike, port buffers, the
register clock padding in BUFx24 stages, hold repair in both modes, the scan
enable's slew repair, and the levelling of the lanes in the ECO.

Figures by stage
----------------

Slack and clocks are midway between early and late arrival with 5% derates,
at SS for setup and at FF for hold, on placement estimates up to the clock tree
stage, global-route estimates at global route and extracted wires after it.
Insertion and skew count the memories.

=================================== ========= ========= ========= ========= =========
Figure                              Tree      Global    Detailed  ECO       Final
=================================== ========= ========= ========= ========= =========
Setup WNS, SS (ps)                  16.0      10.9      12.3      27.5      27.5
Setup TNS, SS (ps)                  0         0         0         0         0
Hold WNS, FF (ps)                   10.0      10.4      5.8       11.4      11.4
Hold WNS, FF, scan shift (ps)       10.0      10.4      5.8       11.4      11.4
clk_core insertion, SS (ps)         323-354   307-359   294-327   294-327   294-327
clk_core skew, SS / FF (ps)         30.7/28.0 51.9/39.4 33.4/22.7 33.4/22.7 33.4/22.7
Port registers off the mean (ps)    9.9       13.4      11.7      12.0      12.0
clk_reg less clk_core, SS / FF (ps) +4.8/-2.3 -3.2/-5.4 +7.5/+1.8 +2.8/-2.3 +2.8/-2.3
Lane E3-E2 spread, SS (ps)          0.01      1.60      0.92      0.92      0.92
Lane worst slack spread, SS (ps)                        23.1      15.0      15.0
Overflow (tracks)                             0
Router violations                                       0         0         0
Cells                               76,644    80,169    80,169    82,943    82,943
SLVT share                          4.9%      5.2%      5.2%      5.3%      5.3%
Utilization                         64%       65%       65%       65%       65%
Runtime (s)                         108       59        24        52        18
Peak memory (GB)                    4.4       4.8       3.7       4.7       2.8
=================================== ========= ========= ========= ========= =========

``clk_reg`` has 116 registers, clocked 301 to 304 ps after its pin at SS on the
final layout. The GDS merge took 19 s and 1.1 GB, and the stages before the
tree (synthesis to detailed placement) about 25 s. The whole flow from an
empty folder took 5 minutes.

Global route
------------

The route ended without overflow. Against the capacity left after a quarter
of every layer is kept back, 147 gcell edges were over, and the router named
its tightest spot at the west strip beside the coefficient FIFO:

::

    [INFO GRT-9011] Tightest area (9.1, 93.5) (11.4, 95.8) um: 105% of what detailed routing can fill; 0.1% of the die is above 100%.

    M2              977880        150294           15.37%             1 /  0 / 45
    M4             1070116        315677           29.50%             1 /  0 / 61
    M6             1163644        288076           24.76%             1 /  0 / 29

Setup was met at global route with 10.9 ps, so detailed routing went ahead.
It took eight iterations from 6,317 violations to none.

ECO
---

On the extracted wires the register clock was 7.5 ps late at SS and kept its
10 pads with the last one resized, and hold at FF was 5.8 ps against a margin of 10 ps. The ECO added
2,774 cells, nearly all hold buffers, resized or moved 265, took up the wires
of the 5,972 nets that they touch and routed them again without violation.
It then levelled the lanes (see the record on the lanes' slack spread): 262
cells became SLVT, and the spread of the lanes' worst slacks fell from 23.1 ps
to 15.0 ps, which the project's slice check confirmed on the final database
(``check_slices: pass worst lane 21 at 31.1 ps, best lane 9 at 46.1 ps, lane
slack spread 15.0 ps (limit 20 ps)``).

Sign-off
--------

The sign-off command ran on this run's synthesized netlist, final DEF and GDS
(a copy of the sign-off configuration that names them) with
``--only placement,electrical,slack,clocks,routing,drc,lvs``:

::

    PASS  placement    4 of 4 items passed, 81 s
    PASS  lvs          7 of 7 items passed, 325 s
    PASS  electrical   13 of 13 items passed, 432 s
    PASS  slack        42 of 42 items passed, 435 s
    PASS  drc          3 of 3 items passed, 632 s
    PASS  routing      5 of 5 items passed, 670 s
    PASS  clocks       16 of 16 items passed, 1487 s
    figures: ... cell_area_um2=13071 wire_length_um=8.373e+05 period_ns=0.7407 setup_slack_ns=0.036383 hold_slack_ns=0.010514
    SIGNOFF PARTIAL sfs_route2 (not signed off): 7 passed; not run: lock, design, bench, ...

Its setup slack (36.4 ps) is 8.9 ps better than this flow's, and its hold
slack (10.5 ps) 0.9 ps worse. The DRC deck ran on 156 of the die's 780
windows, and 99,358 markers of 17 rules that stock blocks break too were not
judged. The other checks were not run here.

Checks that were seen to fail
-----------------------------

Each check of the finish stage was run once on a broken copy of an earlier
run's ECO database and stopped the stage with exit status 1: three routed
cells moved by 0.27 um onto their neighbours (``check_placement``, DPL-0033),
one net's wires taken up (``finish: 1 wiring faults``), and a 10 um strip of
VSS on M5 across signal wires (``finish: 3 rule violations``). The clock report printed FAIL lines in
earlier runs, for the register clock 38.6 ps late and a port register 25.5 ps
off the mean.

Not checked
-----------

Figures that touch the memories rest on their typical-only Liberty and are
estimates. The clock report measures means and spreads by this flow's own
extraction; the sign-off extraction may differ. The final netlist was not
proved equal to the RTL in this run.
