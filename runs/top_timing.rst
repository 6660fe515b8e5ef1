Timing at the top through the hand-off models
=============================================

A small top (``scripts/top/sfs_top.v``) holds sfs as ``u_sfs`` with every port
wired to a top port of the same name. The block is read as its abstract and the
timing model of one corner, and ``scripts/top/sfs_top.sdc`` puts the port budgets
of the specification around it. ``make check-top`` times this top at SS with
``sfs_slow.lib`` and at FF with ``sfs_fast.lib``. It also times the flat block
(the final layout with its own extraction, the functional constraints and
propagated clocks) at the same corners, and compares the slack of every boundary
port, setup and hold. The check ran on the hand-off views of the closing run
(commit 84ccd4a), once on the views written with the input driving cell and
once on those written without it. Both runs gave the figures below to 0.1 ps.

Clocks and tolerance
--------------------

The block's port constraints count each budget from the clock arrival at the
register nearest the clock's mean. The top therefore clocks the block's
neighbours with virtual clocks whose source latency is the block's mean arrival
at its registers, measured on the flat block at the same corner, while the
top's own clocks are propagated from the block's pins. With an ideal clock the
timer takes the model's clock tree path back out of the arcs, so the clocks must
be propagated.

======== ============== ==============
Clock    Mean at SS     Mean at FF
======== ============== ==============
clk_core 294.8 ps       203.9 ps
clk_reg  288.4 ps       196.9 ps
======== ============== ==============

In the flat block the reference register's arrival is derated and gets credit
for clock reconvergence pessimism. On the plane-write paths that were read at
SS, it lands up to 5 ps before the mean for setup and 7 ps after it for hold.
The stream ready outputs, whose paths differ from the flat ones in little else,
agree within 4 ps at both corners. The tolerance is 10 ps on each port, in
either direction.

Results
-------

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
------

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
---------------------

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~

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

``make check-top-selftest`` writes three damaged copies of ``sfs_slow.lib`` from
the cases in ``tests/cases/top_timing`` and requires a FAIL line of its own for
each, one that the undamaged model does not give:

.. code-block:: text

   check_top: FAIL slow plane_ready setup: the model has no setup arc at m_pln_tready, which the flat block times
   check_top: FAIL slow pixel_ready setup: s_pix_tready reads -188.7 ps at the top against 107.7 ps flat, the widest port difference (-296.4)
   check_top: FAIL slow plane_outputs hold: m_pln_tdata[100] reads 302.0 ps at the top against 157.2 ps flat, the widest port difference (+144.9)

The last case slows one early arc that is not the worst of its group, so only
the comparison by port finds it.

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
parasitic views, which the exception above needs, was not run. The flat figures
without derate and the models written with exceptions came from separate runs
outside ``make check-top``.
