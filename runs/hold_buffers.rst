Hold buffers by endpoint class
==============================

The final layout of the build at commit 6e0545f, the one that the second whole
sign-off judged, holds 83,170 cells against 57,736 from synthesis. Of the
25,434 added, 18,671 are hold buffers, which hold repair names ``hold`` and a
number. None was taken out by a later stage. They went in at three stages, and
every one is a BUFx2 or BUFx4 in RVT.

=================== ========== =============== ========== ========
Stage               Inserted   Endpoints found BUFx2      BUFx4
=================== ========== =============== ========== ========
Clock tree          10,895     5,867           5,205      5,690
Global route        4,103      989             3,545      558
ECO                 3,673      11              3,649      24
All                 18,671                     12,399     6,272
=================== ========== =============== ========== ========

The endpoints are those that the hold repair of each stage reported before it
started. The hold passes inside the setup repair put in 216 of the buffers at
the clock tree stage and 219 at global route. The cells are as they stand in
the final layout. Of the clock tree stage's buffers, 3,329 went in as BUFx4,
and global route made 2,361 more of them BUFx4 to add delay.

Classes
-------

Each buffer was followed forward through the buffers after it to the cell
that it serves, and the worst early path through that pin at FF, in the
functional or the shift mode, gave the endpoint, its launch and capture clocks
and the delay of the buffers on it. The timing is that of the ECO database
with its extraction, which the finish stage leaves unchanged. Of the buffers,
202 serve endpoints of two classes and are counted with the larger one.

=========================== ======= ========= ======== ======== ========= =============== =========
Endpoint class              Buffers Endpoints Per end  Slack    Without   Capture less    Per buffer
                                                       (ps)     (ps)      launch (ps)     (ps)
=========================== ======= ========= ======== ======== ========= =============== =========
Scan hops                   7,266   5,700     1.27     29.2     8.7       +0.9            16.6
Plane memory data           5,292   2,288     2.31     31.4     -0.7      +1.6            15.7
Input port registers        3,454   1,071     3.23     27.3     -28.5     port            15.8
Coefficient memory data     1,388   510       2.72     31.7     -20.3     +6.1            17.4
Scheduler registers         616     505       1.22     32.9     14.4      +8.5            14.6
Plane channel registers     230     196       1.17     33.4     17.6      +4.1            13.2
Plane memory address        146     70        2.09     31.4     1.9       +2.3            17.5
Lane registers              144     135       1.07     33.0     17.8      +4.8            14.1
Coefficient memory address  46      27        1.70     28.7     -3.4      +8.5            18.4
Crossings clk_reg, clk_core 34      33        1.03     34.8     17.5      +2.8            15.1
Plane memory control        21      15        1.40     30.2     4.8       +1.5            16.6
Scan input ports            17      5         3.40     40.8     -32.3     port            16.3
Coefficient memory control  14      8         1.75     29.6     -15.9     +7.0            18.5
Scan hops across clocks     3       1         3.00     25.7     -12.9     +5.4            12.7
=========================== ======= ========= ======== ======== ========= =============== =========

Slack is the median hold slack at FF of the endpoints of a class, and Without
is the same median with the delay of that path's hold buffers taken off, which
ignores the change in slew. The clock columns are medians of the arrival midway
between early and late at FF. A crossing is an endpoint whose worst early path starts on the other clock,
and a scan hop is a path from one flop's QN into the next flop's SI.

By stage the classes split as follows.

=========================== =========== ============ =====
Endpoint class              Clock tree  Global route ECO
=========================== =========== ============ =====
Scan hops                   2,952       1,768        2,546
Plane memory data           3,746       1,200        346
Input port registers        2,529       546          379
Coefficient memory data     1,369       15           4
Scheduler registers         77          439          100
Plane channel registers     62          87           81
Lane registers              7           0            137
Other classes               153         48           80
=========================== =========== ============ =====

Causes
------

**Memory inputs.** The kit's memory view asks 50 ps of hold on every input,
which the timer takes as it stands, and sign-off adds 10% to it. The
10 ps of hold uncertainty, the repair's margin of 10 ps, and the 5% early
derate on the launching path come on top. The registers that launch into the
plane memories (the packers' shift, address and write registers) and into the
coefficient banks (the staging registers) have a clock-to-output of 38 to
43 ps at FF and little logic after it. The memories are clocked at the clock's
mean, 189 to 210 ps at FF for the plane memories and 199 to 202 ps for the
coefficient banks, against 195 ps for all sinks. The launching registers sit
behind clock gates at about the same time (plane) or 6 ps earlier
(coefficient banks). A plane memory data input therefore needs about 11 ps, or
one buffer, on the final wires, and the coefficient banks about 30 ps, or two.
Each carries 2.3 and 2.7 buffers.

**Input ports.** The input delays are 0 ps at the least, from the clock's mean
arrival, and a port register is clocked at about 199 ps at FF. The path from
the pin through its port buffer then arrives about 38 ps too early for the
margin, which takes three buffers. This follows from the constraints' port budget, not from the layout.

**Scan hops.** A hop joins QN to SI with no logic between, so it needs the SI
hold time, the uncertainty and the margin from the clock-to-output alone.
On the final wires the median hop lacks 1.3 ps, and most hops carry one
buffer. The functional mode times SI too, with the same clocks, so the shift
mode's need is the same in both.

**Delay per buffer.** A BUFx2 in RVT adds 13 to 18 ps at FF on these paths
(15.7 ps at the median plane memory input). The dont-use list in
``flow/settings.tcl`` bars every cell with ``xp`` in its name, for the poor
pin access of fractional drives, and that bars the kit's delay cells HB1xp67
to HB4xp67 too. At FF with a light load the kit's Liberty gives them 15, 22,
29 and 38 ps, at an area of 0.058 to 0.102 um2 against 0.073 um2 for a BUFx2.

**Repair on estimates.** Most buffers went in at the clock tree stage, where
wires are placement estimates and clock wires are priced as M5. The routed
tree is faster at FF (mean 222 ps at the clock tree stage, 195 ps on the final
wires) and the endpoints end far past the margin of 10 ps, at a median of 26
to 41 ps in every class. The repair also keeps some slack in hand at ends that
already meet the margin. At the ECO it found 11 failing endpoints and put in
3,673 buffers.

Recoveries
----------

Each recovery below was run from the reference placement through global route
with a scratch copy of the clock tree and global route scripts outside the
repository, in a build folder of its own on 4 threads, or estimated from the
final database where it was not run.

=============================== ============ ============ ================
At global route                 Reference    Delay cells  Missed ends only
=============================== ============ ============ ================
Hold buffers, clock tree        10,895       7,138        10,270
Hold buffers, global route      4,103        5,644        1,843
Hold buffers in all             14,998       12,782       12,113
Cells                           79,498       77,281       76,612
Setup WNS, SS (ps)              9.7          13.9         13.2
Hold WNS, FF (ps)               10.3         10.1         9.5
Overflow, edges over adjusted   none, 130    none, 131    none, 113
=============================== ============ ============ ================

**Delay cells.** With HB1xp67 to HB4xp67 in RVT let into hold repair, the
clock tree stage put in 7,138 cells (3,985 HB1, 1,497 HB2, 927 HB3, 503 HB4
and 226 buffers) where it put in 10,895 buffers, and the total at global
route fell by 2,216 cells (15%), with 4.2 ps more setup slack and the same
hold slack. The proposed change, in the barred cells of ``flow/settings.tcl``,
keeps the bar on fractional drives and lets the delay cells through in the
stages that repair hold:

::

    # Delay cells
    # Hold repair may use the kit's delay cells, which the bar on fractional
    # drives would also catch.
    set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

with ``unset_dont_use [get_lib_cells $hold_delay_cells]`` before each
``repair_timing -hold`` in the clock tree, global route and ECO scripts. The
pin access of these cells was not tried by the detailed router in this run, so
the change needs a full run to detailed routing before it lands. No signed-off
margin is spent at global route, where setup gained.

**Missed ends only.** The repair keeps slack in hand at ends that already meet
the margin, and an option of its own limits it to the ends that miss. It
saved 625 buffers at the clock tree stage and 2,260 at global route, 2,885
(19%) in all, with 3.5 ps more setup slack. Hold at FF ended at 9.5 ps, 0.5 ps inside the flow's margin of
10 ps, which is kept for the difference between this extraction and
sign-off's. The ECO repairs to the same margin, so the cost would show there.
The option belongs to the tool, so it would go in a hook under ``tools/``.

**Coefficient banks led by 15 ps.** The coefficient banks' leaves aim at the
clock's mean. Their launching registers are clocked about 6 ps earlier and
their read registers have setup to spare: the worst input of a bank has 98.4 ps
of setup at SS and the worst read path 85.0 ps, and the worst hold from a
bank's output is 235.9 ps at FF. Leading the four banks by 15 ps moves those to
83.4 ps, 100.0 ps and 220.9 ps, and they stay within the sinks' spread (263.1
to 303.6 ps at SS), so the skew of 40.5 ps does not change. On the final
wires that would free about 830 of the 1,448 buffers at the banks' inputs, by
the slack of each input less its buffers. Not run.

**Plane memories.** Leading the plane memories would cost setup one for one.
Their worst data input is the block's worst setup path at SS (32.3 ps, from a
packer's ``write_select``), so an earlier clock is not free there.

**Hold repair after routing.** Taken on the final wires, about 8,400 buffers
could go with every endpoint still 10 ps past hold, counting each path's
buffers against its own slack. That is an upper bound, since shared buffers
and slews are not counted. Hold repair at the clock tree stage pads against
skew that routing takes away. Repairing hold there only down to the ends that
miss by more than a routed tree can recover, and leaving the rest to global
route and the ECO, is the way to it, but it was not run.

Delay cells in a full run
-------------------------

The delay cells were then let into every hold repair of a full run to the final layout, in a
copy of the flow of commit 10d9810 with the hold repair of the clock tree, global route and ECO
stages allowed HB1xp67 to HB4xp67 in RVT. It is compared with the clean build of the same
commit without them.

=========================================== ============ ============
Final layout                                Without      With delay cells
=========================================== ============ ============
Cells                                       84,157       82,248
Setup WNS, SS (ps)                          43.8         40.7
Hold WNS, FF (ps)                           10.3         11.4
clk_core skew, SS (ps)                      44.4         52.1
Lane slack spread (ps)                      14.3         29.6
=========================================== ============ ============

It saved 1,909 cells, 2.3% of the placed cells, and lost setup, clock skew and most of all the
lanes' agreement: the ECO's levelling could not bring the lanes within its window (28.1 ps
before it and 29.6 ps after), over the limit of 20 ps. The change was not taken, and no hold
buffer was recovered; the recoveries above stay open until the lanes' agreement no longer rests
on the ECO.

Not checked
-----------

None of the recoveries was run through detailed routing, the ECO or sign-off,
so their routed hold, the lane spread and their DRC are not known. The memory
figures rest on the kit's typical-only views and are estimates. The class of
each buffer comes from the worst early path through the pin it serves, which
may differ from the path that the repair saw when it put the buffer in.

Release 1.1
-----------

Release 1.1 takes the causes above at their source. The figures in this section come from the
build that recorded the release's sign-off figures (``make signoff SIGNOFF_ARGS=--record`` on a
clean clone of commit 4d78107 with an empty build folder), counted by ``make hold-classes``,
which follows each hold cell through the logic after it to the register and memory pins it
serves. Release 1.0's layout is counted the same way for comparison, so its classes differ a
little from the table above, which followed the worst early path instead.

* The margin past the specification's 10 ps of hold uncertainty is 2 ps. The routed stages
  extract the layout as sign-off does, and in release 1.0 the flow's last hold slack at FF
  (10.1 ps) equalled sign-off's to 0.01 ps, so the margin covers only the wires that the ECO
  routes again after its repair. The flow's last hold slack at FF is 2.1 ps.
* The clock tree stage no longer repairs hold on placement estimates. Its setup repair still
  puts in 241 cells for the ends that it would otherwise break.
* The input port registers are repaired at global route, where their cells are placed and
  routed with the rest, with 6 ps in hand. Left to the ECO, with every routed cell locked, they
  crowded the west edge and their detoured wires took the worst port path to -11 ps of setup
  at SS (run E in ``lanes_alike.rst``).
* Every other end is repaired once, in the ECO, on the extracted wires, with the kit's delay
  cells HB2 to HB4 let in. With HB1 let in too, the repair stacked it two and three deep.
* Hold repair may not take a path below 30 ps of setup, the ECO's setup margin.

=================== ============ ============ =================================================
Stage               Release 1.0  Release 1.1  Cells in 1.1
=================== ============ ============ =================================================
Clock tree          11,066       241          within the setup repair
Global route        4,479        2,450        2,361 at the input ports, 89 within setup repair
ECO                 3,645        6,272        every other end, on the extracted wires
Stage logs          19,190       8,963
In final.v          19,302       8,963
=================== ============ ============ =================================================

The stage figures are the sums of the repair's own counts in each stage's log. In release 1.0
they fall 112 short of the cells named ``hold`` in its ``final.v``, a gap that was not traced.
In release 1.1 they agree.

=========================== ============ ============
Class                       Release 1.0  Release 1.1
=========================== ============ ============
Scan hops                   7,644        3,132
Input port registers        3,717        2,388
Plane memory data           2,303        2,195
Coefficient memory data     1,024        535
Several classes             3,098        458
Lane inputs                 598          20
Other classes               918          235
All                         19,302       8,963
=========================== ============ ============

What remains, and why:

* **Scan hops (3,132).** A hop joins QN to SI with no logic between, so its hold slack is the
  clock-to-output less the SI hold time, the uncertainty and the skew between the two flops. On
  the final wires most hops lie within a few ps of the 2 ps margin, and one HB1 or HB2 mends
  one. The shift mode and the functional mode both time SI, so neither can be left out.
* **Input port registers (2,388).** The specification's budget puts the least input delay at
  0 ps from the clock's mean arrival, and the port register is clocked at about that mean, so
  each input path needs about 30 ps at FF beyond its port buffer whatever the layout. That
  comes from the constraints, not from the layout, and takes about two cells a port.
* **Plane memory data (2,195).** The kit's memory view asks 50 ps of hold, and sign-off adds
  10%. The packers launch into the plane memories with about 40 ps of clock-to-output and
  little logic, so each data input takes one cell.
* **Coefficient memory data (535).** The same cause. Leading the four banks' clocks by 15 ps
  was tried and not kept: the register tree has no net 40 ps or more ahead of the mean near the
  banks, and in a trial run the nearest such net put them 20 to 45 ps late instead.
* **Several classes (458).** Cells that serve pins of more than one class, mostly scan hops
  beside functional loads.
* **Lane inputs (20).** Nets into the lanes. Nothing inside a lane takes a hold cell, because
  repair keeps to the lanes' boundaries.

Not checked: the classes count the pins that a cell serves, not the path that the repair saw
when it put the cell in.
