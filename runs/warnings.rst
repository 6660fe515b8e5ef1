Warnings of the flow and notes of sign-off
==========================================

The counts come from the build of the configuration at commit 6e0545f, whose
final DEF is the one that the second whole sign-off judged (the same checksum).
Every line of the stage logs from the floorplan to the finish that the tools
mark as a warning was counted, and so were the flow's own FAIL lines and the
notes of every check in the sign-off report. The logs of the floorplan, macro,
pin, tap, grid, scan, slice, placement and stitching stages hold no warning.
The later stages hold 165 warning lines in 19 classes, and 10 FAIL lines.

Warnings by class
-----------------

==================== ====== ============================= ===============================================
Class                Count  Stages                        Outcome
==================== ====== ============================= ===============================================
CTS-9354             63     clock tree                    stands, the scripted lane nets are kept on purpose
STA-1556             31     clock tree to finish          stands, commands that name no scene stay functional
STA-1122             20     clock tree to finish          stands, a group of the kit's FF library
STA-9738             16     clock tree, route, ECO        stands, the constraints are read twice
STA-1140             10     clock tree to finish          stands, the memories serve both corners
STA-3373             4      global route to finish        stands, the shift scenes follow at once
ODB-1003             3      clock tree                    fixed, the trunk rule names every layer
DRT-9919, DRT-9973   2, 2   detailed route, ECO           fixed, the trunk keeps the least width
GRT-1345             2      global route                  stands, the routes are redone in the session
GRT-1347             2      ECO                           stands, the ECO routes those nets again
STA-3192, GRT-1279   1, 1   ECO                           stands
CTS-0912, 0927, 0928 4      clock tree                    stands, measured by the flow's clock report
CTS-0929             1      clock tree                    stands, the memory leaves, skew 40.5 ps routed
DRT-9957             1      finish                        fixed, back-to-back macros two sites apart
STA-0354             2      finish                        fixed, fillers and taps left out of the netlist
Port register window 6      global route to finish        fixed, port leaves sized to the mean
clk_reg balance      4      global route to ECO           stands, global route and ECO balance it
==================== ====== ============================= ===============================================

The GDS merge prints one more warning, that the DEF's 1,000 units per micron
differ from the 4,000 of the layout. Every DEF unit is exactly four layout
units, so the shapes land on the same grid, and it stands.

Causes and fixes
----------------

**Back-to-back plane macros (DRT-9957).** The rule check at the finish stage
reports that four pairs of memories abut:

::

    [WARNING DRT-9957] 4 pair(s) of macros abut, and their pins or obstructions meet or are too near (first: u_backend.g_plane\[2\].u_sram.u_macro and u_backend.g_plane\[4\].u_sram.u_macro).

The cause and the gap that cures it are given below under the abutting plane
macros.

**Fillers in the netlist (STA-0354).** The finish stage asked the timer for
the library cells ``FILLER*`` and ``TAPCELL*``, which have no timing view, so
nothing was left out and ``final.v`` held 737,827 filler and tap instances
beside the 83,184 cells and memories (40.2 MB). The finish stage now finds
these masters by name in the database, as the placement stage does. Run on the
reference final database, the new lines found 12 masters and wrote a netlist of
83,184 instances (10.6 MB) with no filler or tap and no warning. The hand-off
netlist is a copy of this file, so it shrinks the same way.

**Clock trunk rule (ODB-1003, DRT-9919, DRT-9973).** The trunk rule names
widths and spacings for M1 to M7 only, so the database fills in M8, M9 and Pad
(ODB-1003). More important, twice the M6 and M7 width is 0.064 um, which is not
in the width table of either layer (0.032, 0.16, 0.288 and up), so the router
writes every trunk wire at the least width and without the doubled spacing:

::

    [WARNING DRT-9973] Wires of wide rules on M6 M7 keep the least width and are written as taper, without the rule's spacing, ...
    [INFO DRT-9922] 389 um of the wire of nets with a non-default rule are written as TAPER.

Sign-off notes the same thing ("nets with a non-default rule were held to the
LEF's spacing, not to that rule's"). The trunks therefore ran at single width
and spacing, which the clock figures of this run already include. The rule
now keeps the least width on every layer, names every layer, and doubles the
spacing on M6 and M7:

::

    create_ndr -name clock_trunk -width {M1:Pad *1} -spacing {M1:M5 *1 M6:M7 *2 M8:Pad *1}

In the next full run of the flow, with the pair gap below, neither ODB-1003
nor DRT-9973 and DRT-9919 appeared, and 8 um of trunk wire near pins was
written as taper (DRT-9922, a note). A width from the table (0.16 um on M6 and
M7) was the other choice, at five times the least width, and was not tried.
The register clock's balance takes up the trunk's new delay.

**Constraints read twice (STA-9738, STA-1556, STA-3373).** After the tree is
built, and again around each repair of slew and load, the constraints of both
modes are read into a design that already holds them. The first scan input
delay of ``constraints/sfs_ports.sdc`` has no ``-add_delay``, so it drops the
``clk_reg`` delay of the earlier reading, and the next line puts it back. The
end state has both clocks on every scan port. STA-1556 says that commands
which name no scene apply to the first one. The constraints are read per mode,
so that is what is meant. STA-3373 comes from opening a saved database, whose
shift mode has no scene until the constraints are read a few lines later.

**Kit libraries (STA-1122, STA-1140).** The FF library of the simple cells
(``asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120``, named ``..._250407`` inside) gives
XOR2 and XNOR2 a non-unate A to Y group beside the positive and negative ones,
and the SS library has only the latter two. The timer links to the SS cell and
passes the extra group by, so both unate arcs are still timed at FF. STA-1140
comes from reading the typical memory views once for each corner, which the
flow does on purpose.

**Clock tree notes (CTS-9354, CTS-0912, CTS-0927, CTS-0928, CTS-0929).** The
63 nets of the lane spine and leaves (48 leaves and 15 spine buffers) are
named to the tree builder as kept nets, and it says so for each. The skew
notes are the tree builder's own estimates. CTS-0929 reports 47.4 ps against
the builder's bound of 40 ps after the memory leaves were hung on the tree,
and its retuning was taken back. The flow's own clock report measured 39.1 ps
at the clock tree stage and 40.5 ps on the extracted routes, against the
specification's limit of 60 ps. CTS-0927 counts the clock gates, which sit
early in the tree, as skew. They are not sinks of the report.

**Repairs after routing (GRT-1345, GRT-1347, GRT-1279, STA-3192).** When the
register clock is balanced again, a trunk pad moves and its net's global route
is out of date until the end of the incremental session, which routes it
again. In the ECO the hold repair takes up the wires of the 4,250 nets that it
changes, and the ECO then routes 7,926 nets to no violation. The congestion
markers and the estimate for the new pad are from the earlier route, and the
ECO extracts the whole design again before it reports.

**The flow's own FAIL lines.** The port register farthest from the clock mean
was 22.6 to 23.4 ps off at SS from global route on, against the flow's window
of 20 ps and sign-off's 30 ps, which the clocks check passed. The clock tree,
global route and ECO stages now size the leaves of the port registers to the
mean (the closure run's record gives the figures), and the row in
``signoff/pending`` is gone. The register clock is 10.2 to 19.8 ps off the core
registers beside the register file when global route and the ECO start, on
routes that the previous stage left. The balancing in both stages brings it to
-3.5 ps at SS and -3.8 ps at FF on the final layout.

The abutting plane macros
-------------------------

The plane buffer has five columns of two ``fakeram7_256x256`` memories. The
second and third columns, and the fourth and fifth, stood back to back with
no gap, at x = 248.116 um and 334.030 um. The figures below were read from
the final database of the reference build.

================================= ====================================================
Item                              Reference layout
================================= ====================================================
Gap at the shared edges           0.000 um for planes 2 and 4, 3 and 5, 6 and 8, 7 and 9
Signal pins                       523 per memory, all on M4 at the edge away from the pair
Supply pins                       109 VDD and 110 VSS bars on M4, 0.048 um inside each edge
M4 to M5 vias                     654 on VDD and 660 on VSS of every memory, 6 per bar
Vias within 0.25 um of an edge    none, the nearest M5 straps are 2.3 to 4.1 um inside
Cells or rows within 2 um         none at any of the four shared edges
M4 obstruction                    the whole memory, from edge to edge
================================= ====================================================

The power grid and pin access are intact. Every supply bar of every memory,
both of each pair included, meets six M5 straps, and the signal pins of each
pair face the two channels, away from the shared edge. The spacing is not
intact. Each memory's M4 obstruction runs to its edge, so across a shared edge
two wide M4 shapes touch, and each supply bar ends 0.048 um from the
neighbour's obstruction, where the kit asks 0.072 um next to wide M4. The rule
checker saw the pairs only as abutting. With the eastern memory of each pair
moved east by a trial gap on the routed reference, it marked one M4 spacing
violation along every shared edge at gaps of 0.024 and 0.036 um, and none at
0.072 and 0.108 um.

The fix places the back-to-back columns ``macro_pair_gap`` (0.108 um, two
placement sites) apart. The two channels give up the difference and are now
19.33 um wide instead of 19.44 um. The second and fourth columns move west by
0.108 um, and the rest of the floorplan stays as it was, inside the frozen core
of 380.16 x 190.08 um. The gap is too narrow for a row, a cell or a signal
track on M1 to M4.

Run of the fix
~~~~~~~~~~~~~~

The flow ran from the reference synthesized netlist through global route in a
build folder of its own, on 3 threads. The figures below are from its global
route, against the same stage of the reference build.

================================== ============ ============
Figure at global route             Reference    Pair gap
================================== ============ ============
Gap at the shared edges (um)       0.000        0.108
Rule check, abutting macros        4 pairs      none
Rule check, violations             0            0
Overflow                           none         none
Gcell edges over adjusted capacity 130          139
Setup WNS, SS (ps)                 9.7          23.7
Hold WNS, FF (ps)                  10.3         10.0
clk_core insertion, SS (ps)        274 to 315   284 to 334
clk_core skew, SS / FF (ps)        40.9 / 46.9  50.8 / 49.6
Lane registers on their sites      3,192        3,192
Cells                              79,498       81,420
SLVT share                         6.1%         11.0%
================================== ============ ============

Every memory of the new layout still has 654 and 660 vias on its 219 bars, and
the rule check of the global route database (fillers and wires aside) found no
violation and no abutting pair. Global placement starts again from the moved
memories, so the timing and the tree changed as a new placement does. The
clock skew at global route rose by 9.9 ps at SS, within the limit of 60 ps,
and the port register window failed at FF (-20.7 ps, at a reset synchronizer
flop) where the reference failed at SS.

Not checked
~~~~~~~~~~~

The fix was not run through detailed routing, the ECO or sign-off, so its
routed skew, lane spread and final slack are not known. The memories are
abstract views, so whether a real memory of this size may abut is not known
either.

Warnings after the fixes
------------------------

The same count on the logs of the closing run's build (commit 10d9810, built
from an empty folder) found 291 warning lines in 14 classes. ODB-1003,
DRT-9919, DRT-9973, DRT-9957 and STA-0354 are gone. The classes that stand
have the counts and causes above, with one change: GRT-1345 rose from 2 to
138 lines at global route. The port leaves are now sized inside the
incremental session of global route, and every size tried moves the pins of
a leaf's nets off their routes until the session ends and routes them again,
which it does. The flow's own FAIL lines are down to the four of the register
clock's balance on the routes that the detailed router leaves (+24.1 ps at
SS, +19.6 ps at FF), which the ECO balances to the figures of the closing
run's record.

Notes of the sign-off report
----------------------------

The report of the second whole sign-off holds 36 notes in 22 checks. None is a
fault of the layout. The table groups them.

================= ===== ===================================================================
Check             Notes What they say, and why it stands
================= ===== ===================================================================
mutants           3     survivors 1, 16 and 23, each answered in the mutant record
size              1     57,608 of 160,000 cells planned, the machine's limit
equiv, rtl        4     compared with ``scan_en`` at 0 and without the scan outputs, which
                        the scan shift simulation covers
structure         3     the lockup latches, constant outputs and unread inputs that the
                        configuration lists with reasons
crossings         5     the two clocks are related and timed together, shift is not
                        searched, the listed reset, structure only
routing           1     non-default rules held to the LEF's spacing, the trunk rule above
drc, lvs          5     the memories are black boxes, 156 of 780 windows were sampled,
                        99,851 markers of stock rules were not judged, no LVS deck
power, ir         3     activity without cell delays, macro power as the limits state,
                        static drop with ideal supplies at 324 points
slack, corners    2     memory paths rest on typical views, one set of RC rules
electrical        1     nothing limits fanout
constrained       1     the reset pins are bounded by ``set_max_delay`` alone
exceptions        1     the two multicycle lines need a proof, which the scheduler's
                        assertion on the quiet plane ports gives
frozen, antenna,  6     nothing to judge
rebuilt, levels,
faults, record
================= ===== ===================================================================
