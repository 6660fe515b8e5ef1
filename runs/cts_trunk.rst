Clock tree: trunk, tree builder and clock cells
===============================================

The plan asks for a trunk from the clock pins at the southwest corner to a
root near the centre of the sinks, a balanced tree below it, and at most
380 ps of insertion delay and 60 ps of skew on each clock, memories counted.
These runs started from the same placed database (61,185 cells from the first
24-lane synthesis) and were judged with placement estimates, clocks propagated,
at SS and FF.

Runs
----

The first run let the tree builder work alone from the clock pins with a skew
bound of 40 ps. It built 12 levels and 1,289 buffers, and reported

::

    [INFO CTS-0901]  Latency 506.1 - 522.3 ps, skew 16.2 ps, largest slew at a register 38.3 ps

so the insertion delay was 140 ps over the limit before routing.

The second run laid a trunk of four BUFx24 (LVT) buffers from the pin to the
sink centre at (170.3, 91.7) um and built trees below its root and below each
clock gate (``-clk_nets``). The gated trees came out unbalanced against the
rest, because a gate's own tree is not counted when the tree above it is
built:

::

    an: clk_core slow 18260 sinks, insertion 399.1 to 669.6 ps, mean 506.4, skew 270.5 ps

The third run kept the trunk and the lane spine out of the tree builder
(``set_cts_config -skip_nets``) and let it start at the pins, so that it
counts the scripted cells by their delay and balances the gated branches.
Skew fell to 26 ps, but the trunk alone took 209 ps in four stages of 44 to
68 ps each, mostly the buffers' own delay. With one buffer at the pin and one
at the root, driving the whole trunk wire in one stage on M6 and M7 at twice
the width, the trunk took 147 ps. SLVT for every clock cell took the rest of
the excess away.

========================================= ============ ============ ========= =========
Run (clk_core, placement estimate)        Insertion SS Skew SS      Skew FF   Buffers
========================================= ============ ============ ========= =========
Tree builder alone, RVT                   506 to 522   16 (own)     n/a       1,289
Trunk of 4, trees below root and gates    399 to 670   270.5        168.5     about 700
Trunk of 4, trunk and spine kept, LVT     416 to 443   26.2         34.1      about 700
Trunk of 2, trunk and spine kept, LVT     393 to 418   25.4         34.8      about 700
Trunk of 2, SLVT clock cells              329 to 356   27.8         32.9      about 700
========================================= ============ ============ ========= =========

SLVT clock cells are about 1.3% of the cells, far under the 35% share that
the specification allows.

Decision
--------

The clock tree stage lays two-stage trunks of BUFx24 (SLVT) on M6 and M7 with
a rule of twice the width and spacing, builds the lane spine by script, keeps
both out of the tree builder, and builds every other level with SLVT buffers
and a skew bound of 40 ps. The stage reports insertion and skew with the
memories counted, at both corners.

Not checked
-----------

These figures rest on placement estimates; the routed figures are in the
record of the first full run. The memories' Liberty is typical only, so their
clock pins' load and every figure that includes them are estimates.
