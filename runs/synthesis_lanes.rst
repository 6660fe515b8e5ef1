Synthesis at 24 and 16 lanes
============================

The lane count sets the size of the block, and the plan asks for the legal
count that comes nearest to about 80,000 synthesized cells. Only 16 and 24
lanes are legal, because a lane-cycle must take whole groups of eight words
from the coefficient banks. Both were synthesized from the RTL of the same
commit as this record, with the same script and constraints, at the slow
corner and the functional clock of 740.7 ps.

Runs
----

The 24-lane figures come from ``make synth``, which writes
``build/flow/synth.v``, and the 16-lane figures from ``make synth-lanes16``,
which writes ``build/flow/lanes16/synth.v``. Cells, registers, area and slack
are those that synthesis printed at the end of each run. The area counts the
14 memories at their Liberty area of 33,022.6 um2, and the cell area is the
rest.

=========================== ============== ==============
Figure                      LANES=24       LANES=16
=========================== ============== ==============
Cells, memories included    61,185         52,911
Registers                   18,375         16,702
Area (um2)                  42,761.0       41,354.9
Cell area (um2)             9,738.4        8,332.3
Clock miss by the estimate  21 ps          32 ps
Worst slack, ideal clocks   -173.3 ps      -90.4 ps
Total negative slack        -13,816.7 ps   -15,575.8 ps
LVT share of cells          11.4%          9.1%
SLVT share of cells         0%             0%
Run time                    5.8 s          4.5 s
=========================== ============== ==============

A lane costs about 1,030 cells. At 24 lanes the block has 61,185 cells, about
a quarter under the plan's estimate, and 28 lanes, the only larger count near
it, is not legal. The block therefore stays at 24 lanes.

The clock miss by the estimate counts wires, the clock tree and port buffers.
The worst slack under ideal clocks counts wires by fan-out alone. At 24 lanes
it ends at the scheduler's credit counter, which takes ``m_pln_tready`` from
the port through about 550 ps of logic after the 330 ps input budget. At 16
lanes the worst path also starts at ``m_pln_tready`` and ends at the count of
the scheduler's output FIFO. The plan has every input go into a register at
the pin, which this input does not.

Not checked
-----------

Neither netlist was proved equal to the RTL, and neither went through the
simulator. Only the 24-lane netlist was placed.
