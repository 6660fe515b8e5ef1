Timing at the top through the hand-off models
=============================================

A small top (``scripts/top/sfs_top.v``) holds sfs as ``u_sfs`` with every port
wired to a top port of the same name. The block is read as its abstract and the
timing model of one corner, and ``scripts/top/sfs_top.sdc`` puts the port budgets
of the specification around it. ``make check-top`` times this top at SS with
``sfs_slow.lib`` and at FF with ``sfs_fast.lib``. It also times the flat block
(the final layout with its own extraction, the functional constraints and
propagated clocks) at the same corners, and compares the slack of every boundary
port, setup and hold.

Final check
-----------

The final check ran on the closing run's layout (the build of commit 21bb721),
with the views written by ``flow/views.tcl`` of commit 46729dd and the check
scripts of the commit that adds this section. It passes: every one of the 32
port groups at both corners lies within 1.7 ps of the flat block at its worst
port, and the widest difference at any one port is 9.8 ps. The release run of
version 1.0 (``runs/release_1_0.rst``), on the same layout bit for bit, gave
the same figures to 0.1 ps.

Three things changed from the first check, below:

1. The models hold the block's derates. The model writer sets the session's
   derates aside, so ``flow/derate_views.py`` writes late copies of the
   corner's libraries and parasitics scaled by the constraints' late factors
   (cells 1.05, memories 1.10 with their setup checks, wire resistance 1.05)
   and early copies scaled by the early factors (0.95, 0.90, 0.95), and the
   view session reads them for maximum and minimum timing. The top then
   derates its own cells but not the model.
2. The neighbours are clocked as the block's reference register is. The
   block's constraints take every port delay from the clock arrival at the
   register nearest the mean, early or late as the check needs, and that
   register's early and late arrivals spread wider than the 5% derates alone
   (272.5 to 317.1 ps on ``clk_core`` at SS around a mean of 294.8 ps), since
   the slews of the early and late paths differ as well. The top's neighbours
   now take those two arrivals as early and late source latency, in place of
   the mean. The flat session also reads the parasitics before the
   constraints, as sign-off does, since the constraints choose the reference
   register from the arrivals when they are read.
3. The flat block is compared without its clock reconvergence credit. The
   flat block takes credit for the part of the tree that the reference
   register shares with the register at the other end of the path. A
   neighbour at the top shares no part of the block's tree, so no model can
   give that credit. The check holds the top to the flat block timed without
   it, and shows the credit beside it.

========================== ======= ======= ======= ======= ======= =======
Group and check            Block   Credit  Flat    Top     Top-    Widest
                           SS      SS      SS      SS      flat    port
========================== ======= ======= ======= ======= ======= =======
pixel_inputs setup         84.1    0.0     84.1    83.9    -0.2    -6.1
pixel_inputs hold          58.3    0.0     58.3    59.6    +1.3    +5.9
pixel_ready setup          101.8   15.8    86.1    84.8    -1.3    -1.3
pixel_ready hold           190.6   15.8    174.9   174.1   -0.7    -0.7
coefficient_inputs setup   37.0    0.0     37.0    35.5    -1.5    -1.5
coefficient_inputs hold    55.4    0.0     55.4    55.1    -0.3    -0.8
coefficient_ready setup    95.4    15.8    79.7    79.6    -0.1    -0.1
coefficient_ready hold     102.3   15.8    86.5    86.2    -0.3    -0.3
plane_outputs setup        92.5    25.4    67.1    69.2    +2.0    +9.8
plane_outputs hold         79.0    25.4    53.6    53.1    -0.4    +4.3
plane_ready setup          59.7    0.0     59.7    59.0    -0.7    -0.7
plane_ready hold           92.4    0.0     92.4    92.2    -0.1    -0.1
register_inputs setup      118.2   0.0     118.2   117.2   -1.0    -8.4
register_inputs hold       55.5    0.0     55.5    55.1    -0.4    -0.5
register_outputs setup     349.5   31.3    318.1   316.4   -1.7    -1.7
register_outputs hold      118.0   31.3    86.7    86.1    -0.6    -0.7
========================== ======= ======= ======= ======= ======= =======

Slack in ps, worst over the group's ports. Block is the flat block's own
slack, Credit the clock reconvergence credit in it, Flat the block without the
credit, which the top is held to within 10 ps at every port. At FF every group
lies within 1.0 ps of the flat block at its worst port, and the widest port
difference is 7.0 ps (``pixel_inputs`` setup). The credit at FF is up to
22.8 ps (``register_outputs`` hold).

The timer gives the paths into the block no credit (0.0 ps in every input
group), so for them the block's own figure and the top's agree. The outputs
take 15.8 to 31.3 ps at SS.

What the integrator reads from this: at the top, every boundary path of the
block has its flat slack less that credit, which is up to 31.3 ps less than
the block's own sign-off gives at the outputs at SS. The least at the top is
35.5 ps of setup (``coefficient_inputs``) at SS and 13.9 ps of hold
(``register_inputs``) at FF.

The widest single-port differences (9.8 ps at ``m_pln_tdata[107]`` setup,
-8.4 ps at one register input at SS) are within the tolerance but close to it.
`Widest port differences`_ traces their cause.

First check: models at nominal delay
------------------------------------

The sections below record the first check, on the models written before the
derated copies, with the neighbours clocked at the mean arrival and the flat
block compared with its credit. It failed 22 of the 32 port groups.

Results at nominal delay
~~~~~~~~~~~~~~~~~~~~~~~~

Slack is the worst over the group's ports, in ps. Every port that the flat block
times is also timed at the top, so no arc is missing.

=================== ===== ======== ======= ======= ======== ======= =======
Group               Check Flat SS  Top SS  Widest  Flat FF  Top FF  Widest
=================== ===== ======== ======= ======= ======== ======= =======
pixel_inputs        setup 84.0     106.4   +22.4   211.6    225.8   +14.3
pixel_inputs        hold  59.8     82.1    +27.5   24.2     38.8    +21.5
pixel_ready         setup 107.7    107.7   +0.0    245.9    249.1   +3.2
pixel_ready         hold  195.0    197.0   +2.0    86.9     90.3    +3.4
coefficient_inputs  setup 36.9     58.4    +22.4   162.2    176.4   +14.3
coefficient_inputs  hold  56.8     77.8    +21.7   24.9     39.4    +15.4
coefficient_ready   setup 101.3    102.0   +0.8    202.2    205.8   +3.6
coefficient_ready   hold  106.6    108.5   +1.8    39.9     43.2    +3.3
plane_outputs       setup 84.3     -470.5  -606.8  211.8    -47.2   -308.1
plane_outputs       hold  69.2     75.7    +6.5    37.1     34.1    -3.3
plane_ready         setup 59.6     81.6    +22.0   195.2    209.1   +13.8
plane_ready         hold  93.8     115.0   +21.2   41.2     56.0    +14.8
register_inputs     setup 118.2    137.3   +19.1   377.2    389.7   +12.5
register_inputs     hold  55.4     74.7    +19.3   14.1     26.6    +12.5
register_outputs    setup 353.6    336.8   -16.8   544.6    533.6   -11.0
register_outputs    hold  118.1    105.6   -16.5   49.4     41.4    -10.6
=================== ===== ======== ======= ======= ======== ======= =======

Widest is the largest difference, top less flat, at any one port of the group.
A positive figure means that the top reads more slack than the block's own
timing. The check fails 22 of the 32 rows. The stream ready outputs and the
plane-write hold pass at both corners.

Causes
~~~~~~

The models hold nominal delays. ``write_timing_model`` does not apply the
session's 5% derate, so every arc reads 5% short of the flat figure. On the
worst plane-write path at SS the flat arrival is 1150.4 ps and the model's arc
with the top's clock pin gives 1096.1 ps without a derate at the top. For hold,
the flat arrival is 380.7 ps and the model gives 400.5 ps. The top constraints
derate cell delays by 5% each way, as the block's constraints do, and that
brings the clock-to-output arcs into line.

=================== ===== ========== ============== ==========
Group at SS         Check Flat (ps)  Top, no derate Top
=================== ===== ========== ============== ==========
pixel_ready         setup 107.7      136.4          107.7
coefficient_ready   setup 101.3      127.2          102.0
plane_outputs       hold  69.2       95.7           75.7
register_outputs    setup 353.6      368.6          336.8
=================== ===== ========== ============== ==========

Input checks cannot be repaired this way. A setup or hold value in the model
folds the input path and the capture insertion into one number, and the
block's derate scales the two apart (late on the data, early on the clock for
setup, the other way for hold). A derate on the check value cannot restore that,
so every group into the block reads 19 to 28 ps optimistic at SS and 12 to 22 ps
at FF, setup and hold alike. For hold at FF this is the direction that hides a
violation. The register inputs read 26.6 ps of hold at the top against 14.1 ps
in the block.

The register outputs read 11 to 17 ps pessimistic. The flat block's AXI4-Lite
output paths launch from registers that share the padded ``clk_reg`` trunk with
the reference register, and on ``s_axil_rvalid`` at SS the flat timing takes
35.5 ps of clock reconvergence credit. The neighbours' virtual clock at the top
shares no path with the block, so the top cannot take that credit. The error is
on the safe side, but it is over the tolerance.

Plane-write exception
~~~~~~~~~~~~~~~~~~~~~

The block's constraints give the paths from ``u_core_reset.release_stage[1]``
to the ``m_pln_*`` outputs two cycles. The model's clock-to-output arcs are
arrivals, and an arrival knows no exception, so the late arc of each plane-write
output is the reset release path. The writer leaves out every exception with
``-to`` or ``-through``. A false path from the release register to the plane
outputs, and a multicycle path from that register alone, set before a model was
written, both left the arcs unchanged. The top therefore reads the release path at one cycle:

.. code-block:: text

   1141.0 1150.9 v u_sfs/m_pln_tdata[30] (sfs)
           680.5   data required time
          -470.5   slack (VIOLATED)

The flat block with the multicycle path taken back gives -470.6 ps at SS and
-50.4 ps at FF. The top gives -470.5 ps and -47.2 ps, so the arcs themselves
are right. The only form that the exception can take on the model is a
two-cycle path from ``clk_core`` to ``m_pln_*`` (``plane_exception`` in the top
constraints). It also relaxes the plane-write data paths.

================ ============= ============== ==============
Corner           Flat (ps)     Top, one cycle Top, two cycles
================ ============= ============== ==============
SS               84.3          -470.5         270.2
FF               211.8         -47.2          693.5
================ ============= ============== ==============

At the top, neither form gives the block's figure. The two-cycle form is
186 ps optimistic at SS, so it must not be used. The plane writes must be timed
with the netlist and parasitic views, in which the exception can name the
release register as ``u_sfs/u_core_reset.release_stage[1]``. The
functional constraints also set a false path to ``scan_out``, which the models
leave out as well. The top leaves ``scan_out`` unconstrained in functional mode.

Reset release arcs left out
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The view sessions now disable, before the models are written, the arc from
each plane-write gate's input that the release register reaches to its output
(275 arcs, ``flow/views.tcl``). The block's own sign-off times those paths over
two cycles, so the models keep only the one-cycle data paths of the plane
writes. With the views rewritten so, ``make check-top`` gave at the plane
outputs:

============ ====== ============ =========== ====================== =======
Corner       Check  Flat worst   Top worst   Widest port difference Verdict
============ ====== ============ =========== ====================== =======
SS           setup  84.3 ps      92.2 ps     +15.5 ps               FAIL
SS           hold   69.2 ps      75.7 ps     +11.1 ps               FAIL
FF           setup  211.8 ps     209.7 ps    +5.2 ps                pass
FF           hold   37.1 ps      34.1 ps     -3.3 ps                pass
============ ====== ============ =========== ====================== =======

The plane writes now differ only as the other groups do, by the missing
derate, and no top-level exception is needed for them. The check still fails
22 of 32 port groups, all by the missing derate (up to 27.5 ps optimistic) or
the clock pessimism credit (up to 16.8 ps pessimistic). The table above the
section and the sections before it were read on the models written before this
change.

The models written with a driving cell on every input and those written with
ideal inputs are identical in every arc. At the top the inputs are driven by
BUFx2 as in the block's constraints. Against ideal inputs, the driver moves the
worst slack of the input groups at SS by 2 to 11 ps, in either direction.

Self-test
---------

``make check-top-selftest`` writes four damaged copies of ``sfs_slow.lib`` from
the cases in ``tests/cases/top_timing`` and requires a FAIL line of its own for
each, one that the undamaged model does not give. On the derated models of
the final check:

.. code-block:: text

   check_top: FAIL slow register_inputs setup: s_axil_wdata[3] reads 267.0 ps at the top against 251.2 ps flat, the widest port difference (+15.8)
   check_top: FAIL slow plane_ready setup: the model has no setup arc at m_pln_tready, which the flat block times
   check_top: FAIL slow pixel_ready setup: s_pix_tready reads -211.9 ps at the top against 86.1 ps flat, the widest port difference (-298.0)
   check_top: FAIL slow plane_outputs hold: m_pln_tdata[100] reads 208.0 ps at the top against 141.5 ps flat, the widest port difference (+66.5)

The case ``slow_early_arc`` slows one early arc that is not the worst of its
group, so only the comparison by port finds it. The case ``optimistic_check``
makes one setup check 10% smaller, as a check value without the block's
derates would read.

Not checked
-----------

The reset pins, ``scan_en``, ``scan_in`` and ``scan_out`` carry no data budget in
functional mode and are not compared, and the scan shift mode was not timed at
the top. Both corners use the one extraction of the final layout, as the models
do. The top has no wires between its ports and the block's pins. The neighbours'
latency comes from the flat run, so the check needs the final layout and cannot
judge a model on its own. Each port is compared by its worst slack only, so an
arc error under 10 ps, or one on a path that is not the port's worst, passes.
Rise and fall are not compared apart. Timing of the top with the netlist and
parasitic views, in which the plane-write exception could be timed at the top,
was not run. The flat figures without derate and the models written with
exceptions came from separate runs outside ``make check-top``.

The derated copies carry the wire derate as a change of resistance. That moves
each wire's delay by the factor, as the timer's derate does, but also the slews
at the wire's loads, which the timer's derate leaves alone. With ideal inputs
the derated copies put every port within 1.3 ps of the timer's derates at SS
(`Widest port differences`_). The flat block is compared without
its clock reconvergence credit, so the credit itself (up to 31.3 ps at SS) is
the block's own figure and is not judged at the top.

Widest port differences
-----------------------

The per-port results of the final check were ranked, and the sessions behind
the widest ports were repeated on the release layout, with the views of commit
46729dd and the check scripts of commit 3e23865. The widest ports at SS were
``m_pln_tdata[107]`` (+9.8 ps), ``m_pln_tdata[21]`` and ``m_pln_tdata[83]``
(+9.0 ps), and ``s_axil_wvalid`` and ``s_axil_awvalid`` (-8.4 ps). Of the 54
port checks over 5 ps, 48 were plane-write setups, three were handshake input
setups and three were pixel inputs. The first two kinds have causes in the
view session, not in the derated copies or the check.

Plane writes
~~~~~~~~~~~~

The path to ``m_pln_tdata[107]`` at SS runs from
``u_backend.u_scheduler.out_data[107]`` through the port gate ``_063644_``
(NOR2x1, data on B) and the port buffer ``port_buffer8136``. Its clock
arrival, clock-to-output, output delay and required time are the same in the
flat block and at the top. The clock latency is inside the arc, and the view
session with the derated copies gives the same arrival as the flat block to
0.7 ps before any arc is disabled. Read at an ideal clock and 3 fF of load, the
model's tables give its own session's arrivals within 0.9 ps at every output
(2.6 ps at ``s_axil_rvalid``). Only the port buffer differs:

.. code-block:: text

   flat block
                 50.65    0.34  415.47 v port_buffer8136/A (BUFx4_ASAP7_75t_R)
     1    3.18   21.81   59.28  474.74 v port_buffer8136/Y (BUFx4_ASAP7_75t_R)
   view session, release arcs disabled
          23.32    0.34  400.02 v port_buffer8136/A (BUFx4_ASAP7_75t_R)
   3.18   21.49   48.84  448.86 v port_buffer8136/Y (BUFx4_ASAP7_75t_R)

Input A of the port gate is the core reset release, which reaches every
plane-write gate and arrives with a slew of 113 to 151 ps. The timer gives a
gate output the worst slew of all its inputs for late paths (50.6 ps here) and
the least for early paths, whichever input the path comes through. The view
session disables the arc from A before the model is written, so the model's
data arcs read the data input's own slew (23.3 ps), and the buffer is 10.4 ps
faster than in the block. Disabling the same arcs in the flat block moves the
late arrivals at the plane-write ports by up to 10.5 ps and the early ones by
up to 7.8 ps, both in the direction that shows more slack at the top than the
block's sign-off gives. The release does not switch with the data, so the
merged slew is the timer's own pessimism, but the block was signed off with it.

Handshake inputs
~~~~~~~~~~~~~~~~

``s_axil_wvalid`` meets the block's own ``s_axil_wready`` output net at an
AND2 (``_070093_``), and the same holds for ``awvalid`` with ``awready``,
``arvalid`` with ``arready`` and ``rready`` with ``rvalid``. The model writer
times the inputs with every output at the last point of its load axis
(184.32 fF), and the larger slew of the output net then enters the input's
path at that gate. The session gives the setup value of ``s_axil_wvalid``
(rising) as 230.6 ps with the constraints' 3 fF on ``s_axil_wready`` and
238.3 ps with 184.32 fF, and the model holds 238.3 ps. The model's setup
values of these four inputs were 3.5 to 8.1 ps too large at SS, which is the
safe side. Their hold values agreed, since early paths take the least slew.

Fix
~~~

The view session now reads the slews at the input pins behind each
plane-write gate and at the loads inside the block of every output net, early
and late, rising and falling, before it disables the release arcs. It sets
them on the same pins again with ``set_assigned_transition`` after the
disables, so that the model writer neither loses the release input's slew nor
moves the fed-back slews with its load axis. It keeps 279 pins (275 port
buffers and the four handshake gates). The models in the after column were
written by ``flow/views.tcl`` of commit 46729dd with this change, on the
release layout:

.. code-block:: text

   before  1    3.18   21.54  455.46  465.45 v u_sfs/m_pln_tdata[107] (sfs)
                                      192.70   slack (MET)
   after   1    3.18   21.98  466.46  476.46 v u_sfs/m_pln_tdata[107] (sfs)
                                      181.69   slack (MET)

Against 182.9 ps in the flat block, ``m_pln_tdata[107]`` moves from +9.8 to
-1.2 ps, and ``s_axil_wvalid`` from -8.4 to -0.8 ps. No other port than the
plane writes and these four inputs moved by more than 0.05 ps.

========================= ======= ======= ======= =======
Widest port, top - flat   SS      SS      FF      FF
                          before  after   before  after
========================= ======= ======= ======= =======
plane_outputs setup       +9.8    -1.7    +3.3    -1.4
plane_outputs hold        +4.3    -1.1    +2.6    -0.5
register_inputs setup     -8.4    -1.0    -2.5    -0.5
pixel_inputs setup        -6.1    -6.1    -7.0    -7.0
pixel_inputs hold         +5.9    +5.9    +6.3    +6.3
Port checks over 5 ps     54      3       3       3
========================= ======= ======= ======= =======

Differences in ps at one port. Every other group stays as in the final check.
The worst plane-write setup at the top is now 66.4 ps against 67.1 ps flat
(+2.0 ps before). The check passes at both corners, and the self-test script,
run on the new slow model, still fails each of its four damaged copies.

Remaining differences
~~~~~~~~~~~~~~~~~~~~~

The widest port is now ``s_pix_tdata[156]`` (-6.1 ps setup and +5.9 ps hold at
SS, -7.0 and +6.3 ps at FF), followed by ``s_pix_tdata[139]`` (-5.1, +4.6 at
SS). With ideal inputs the model agrees with the flat block within 1 ps at
these ports. The net from the pin of ``s_pix_tdata[156]`` to its first buffer
holds 19.3 fF. The top's BUFx2 sees this as one lumped pin capacitance and
takes 67.2 ps, against 58.7 ps in the flat block, where the wire's resistance
shields part of the load. A Liberty pin holds no resistance, so this is left
as it is. The hold difference is on the optimistic side, by up to 6.3 ps at FF.

Not run
~~~~~~~

The changed view script was run by hand on a copy of the release layout, with
the same commands as ``make views`` and ``make check-top``, but the make rules
themselves were not run with it, and no other layout was tried. The figures in
the sections above this one, and in the integration notes, still come from the
release models.
