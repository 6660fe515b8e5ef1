Clock tree: register clock against the core clock
=================================================

``clk_reg`` reaches only the 116 registers of the register file, so its own
tree is two levels deep and arrives about 210 ps before ``clk_core``. Their
paths are timed together, and the design review (finding R17) asks for the two
to be balanced at the register file at SS and at FF. The stage compares the
mean arrival of the ``clk_reg`` registers with that of the 73 ``clk_core``
registers that exchange data with them, and pads the ``clk_reg`` trunk with
buffers stacked just ahead of its root until the slow corner is met; the last
pad is then sized to come nearest at both corners. The window is 10 ps.

Runs
----

Padding with BUFx4 stages met the slow corner, but the fast corner then lay
13 ps the other way. Pads that drive one another without wire are cell delay
alone and slow down from FF to SS by a larger factor than the core tree, whose
levels include wire. The routed extraction then made the core tree 34 ps
faster than its placement estimate while the stacked pads stayed as they were:

::

    routed: slow clk_reg mean 329.5 ps against 290.9 ps at 71 core registers beside the register file, +38.6 ps (window 10): FAIL
    routed: fast clk_reg mean 212.9 ps against 198.5 ps at 71 core registers beside the register file, +14.4 ps (window 10): FAIL

Two changes followed. The padding is balanced again at each stage that has
better wires (global route and the ECO on extracted wires), where a pad may
also come out. And the pad master was chosen by the drift between the
corners, measured at the clock tree stage on the same placement:

========================================= ============ =========== ===========
Padding (clock tree stage)                Pads         SS offset   FF offset
========================================= ============ =========== ===========
BUFx4, stacked                            11           +7.8 ps     -14.9 ps
BUFx4, 20 um apart                        9            +12.7 ps    -17.2 ps
BUFx4, 40 um apart                        8            +25.6 ps    -8.8 ps
BUFx2, stacked                            15           +3.1 ps     -25.6 ps
HB4xp67, stacked                          4            +17.5 ps    -19.7 ps
BUFx12f, stacked                          17           -0.4 ps     -9.6 ps
BUFx16f, stacked                          15           +10.4 ps    -0.9 ps
BUFx24, stacked                           11           +2.9 ps     -4.9 ps
========================================= ============ =========== ===========

Wire between pads made the drift worse, since the pads' own drive sets that
wire's delay. Strong stages drifted least.

Result
------

With BUFx24 stages and rebalancing at global route and in the ECO, the first
full flow that reached GDS gave:

============== ============== ============== ==============
Stage          Pads           SS offset      FF offset
============== ============== ============== ==============
Clock tree     10             -0.5 ps        -1.5 ps
Global route   9              -2.9 ps        +0.4 ps
Routed         9              +1.1 ps        +1.1 ps
ECO, final     9              +1.6 ps        +1.6 ps
============== ============== ============== ==============

Not checked
-----------

The comparison takes the mean over registers, not the worst pair. Only the
clock report checks it; the sign-off run times the paths between the clocks
but does not measure the offset itself.
