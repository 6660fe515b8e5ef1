ECO: the lanes' slack spread
============================

The plan asks that the worst setup slacks of the paths that each lane captures
agree within 20 ps on the routed design. The project's slice check measured
30.7 ps on the first routed database, and 53.6 ps on a later one:

::

    check_slices: FAIL worst lane 6 at 76.1 ps, best lane 22 at 106.8 ps, lane slack spread 30.7 ps (limit 20 ps)

Diagnosis
---------

The lane spine held every lane's clock arrivals within 2 ps, so the spread
came from the logic. Synthesis maps each lane's arithmetic on its own, and
timing repair picks threshold flavours and sizes cell by cell, so the same
stage of two lanes ended with different gates and different shares of LVT
and SLVT. In a scratch session, making the LVT cells of three lanes' worst E4
paths SLVT gained them 32 to 46 ps, more than the spread.

The two leaves of a slice also differed. The west leaf (E2 and E3, 78
registers) clocked its registers 7.4 ps after the east leaf (E4 to E6) with
one size for both, which every path from E3 into E4 paid for.

Fix
---

The clock tree stage now tries every pair of sizes from its list for the two
leaves and takes the pair that clocks both sides alike (BUFx24 in the west
and BUFx8 in the east, 1.2 ps apart).

The ECO then levels the lanes on the extracted wires after routing. Every lane
whose worst slack lies more than 15 ps under the best lane's gets the cells of
its worst path made SLVT, path after path, registers aside, and a cell goes
back to its own flavour if the hold slack through it falls under the 10 ps
margin. A flavour keeps a cell's footprint and pins, so no wire changes.
Lanes share some cells, so the best lane gains too; the passes repeat while
they change anything. The first version made one pass against the best lane
as it was before the pass, and left the spread at 21.5 ps.

Result
------

=============================================== ============ ============
Run                                             Before       After
=============================================== ============ ============
Levelling in one pass, one leaf size            56.0 ps      21.5 ps
Levelling in passes, one leaf size              56.0 ps      14.5 ps
Levelling in passes, leaves sized, full flow    23.1 ps      15.0 ps
=============================================== ============ ============

In the full flow 262 cells became SLVT (5.3% of all cells are SLVT, against
the limit of 35%). Setup WNS at SS was 27.5 ps after the ECO, against 12.3 ps
on the routed database, and hold at FF stayed at 11.4 ps. The slice check passed on the final database:

::

    check_slices: pass worst lane 21 at 31.1 ps, best lane 9 at 46.1 ps, lane slack spread 15.0 ps (limit 20 ps)

Not checked
-----------

The levelling aims at 15 ps on this flow's extraction, so that sign-off's may
differ by up to 5 ps and still pass; the sign-off run itself does not measure
the spread. The lanes are still different netlists, and a change of the RTL or
of synthesis can move the spread before the ECO; the ECO stops when no worst
path has a cell left to change, and then the spread can stay over the window.
