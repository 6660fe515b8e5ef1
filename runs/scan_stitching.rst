Scan stitching and the scan, reset and equivalence checks
=========================================================

Placement now runs in three stages. Global placement spreads the cells, the
stitching stage (``flow/stitch.tcl``) builds the 16 scan chains from the
global placement, and the last stage repairs the design and places it in
detail, so that the stitched layout is legal. This record covers the first
stitched run and the checks that judge it.

The run used ``BUILD=build/scan`` on 4 threads, with the RTL of the working
tree while the RTL was still being changed, so its synthesis holds 18,937
scan flops and not the 18,371 of the committed RTL. Every figure below comes
from one make call, ``make build/scan/placed.odb scan-sim scan-sim-selftest
four-state four-state-selftest check-slvt check-slvt-selftest equiv
equiv-selftest check-floorplan``, which passed in 112 s.

Chains
------

The 24 lane slices are stitched in one order, the same in every slice. The
chain enters a slice at its E6 column, runs west through the lower half of
each stage column, turns in the E2 column and runs east through the upper
halves, and leaves from ``e6_code[9]`` into the next slice just above. A hop
out of the E2 or E3 column leaves from an offset register (``e2_offset``,
``e3_offset``), since these feed no multiplier or adder. The stage checks that
all 264 hops out of a column or a slice leave from such a register. Eight
slices fill most of one chain, and the rest of that chain takes the flops
nearest to its entry. The other flops are stitched along a path through
vertical strips of 10.8 um, and the 113 flops on ``clk_reg`` form one run.

======= ======== ======== ============================================
Chain   Flops    Lockups  Content
======= ======== ======== ============================================
0 to 4  1,184    0        input ports, coefficient FIFO, pixel gearbox
5       1,184    2        gearbox, register file, plane buffer
6 to 8  1,184    0        120 flops near the lanes, then 8 slices
9 to 15 1,183    0        plane buffer, packers, scheduler
======= ======== ======== ============================================

Both lockup latches (``DLLx1_ASAP7_75t_R``, named ``scan_lockup_*``) sit in
chain 5, where the path enters and leaves the ``clk_reg`` run. No chain ends on
a reset synchronizer stage. The stage also checks that the scan enables of
all 18,937 scan flops and 38 clock gates come from ``scan_en``. The longest
hop is 173 um, where a strip passes a macro row, and the longest hop in the
lane array is 34 um, from the E3 to the E2 column.

Cost at placement
-----------------

Each scan flop drives its successor's scan input from its only output, so
stitching loads every register. The table compares the stitched run with a
second detailed placement of the same global placement without stitching,
both with ideal clocks and wires estimated from the placement.

=================================== ============ ============
Figure                              Not stitched Stitched
=================================== ============ ============
Worst setup slack                   -20.5 ps     -29.9 ps
Total negative slack                -140.1 ps    -566.2 ps
Worst lane slack, best lane         15.1 ps      3.0 ps
Worst lane slack, worst lane        -20.5 ps     -29.9 ps
Spread of worst slack over lanes    35.6 ps      32.9 ps
Cell area                           45,088 um2   45,096 um2
=================================== ============ ============

Every lane lost 2 to 15 ps, 9 ps at the median. The spread over the lanes did
not grow, as intended. The worst lane path now runs from ``e3_sum[7]`` of
lane 20 through the E4 adder, and its register drives 3.9 fF, the hop to the
next E3 register included. Every register but the last of a column drives
such a hop, so upsizing the E3 registers is the remaining lever.

Checks
------

=================== ================================================ ========
Check               Result                                           Time
=================== ================================================ ========
``scan-sim``        16 chains, 1,183 or 1,184 flops each, measured   1 s
                    and compared with the expected inversion, PASS
``four-state``      RTL and synthesized netlist: no control output   1 s
                    unknown, no zero output nonzero, in 64 core
                    cycles after resets of 4 cycles, PASS
``equiv``           ``placed.v`` against the RTL: EQUIVALENT, exit 0 57 s
``check-slvt``      62,327 standard cells, SLVT 0%, PASS             2 s
``check-floorplan`` PASSED, slice registers still on their sites     1 s
=================== ================================================ ========

The simulator ran the shift at 200 MHz on both clocks with both resets held
inactive and counted each chain's length as the cycles before its output left
X. Each negative test was seen to fail:

- ``tests/cases/scan_shift/si_open.txt``: ``FAIL chain 5 never showed a known
  bit at scan_out[5]``.
- ``tests/cases/scan_shift/hop_swapped.txt``: ``FAIL chain 9 measured 1182
  flops against 1183``.
- ``tests/cases/four_state/tlast_no_reset.txt``: ``FAIL m_pln_tlast is x after
  reset, core cycle 7``.
- ``tests/cases/check_slvt/slvt_over.v``: ``FAIL SLVT share 40.00% is over the
  limit of 35%``, and ``unreadable_statement.v``: ``FAIL cannot read the
  statement``.
- ``tests/cases/equiv/tlast_inverted.txt``: ``NOT-EQUIVALENT (exit 1)``.

Not checked
-----------

The proof holds from the reset with ``scan_en`` at 0, and with
``control_rule: off``, so glitches on clocks and resets were not looked for.
Shift timing and hold on the scan paths were not analysed, and no netlist
with a clock tree was simulated. The simulation has no delays, so on such a
netlist a leaf that is several cells deeper than its neighbour could show a
race that the silicon would not have. The lane slack figures rest on ideal
clocks and were not taken after routing.
