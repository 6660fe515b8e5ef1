Clock tree: memory clock gates
==============================

Release 1.5 gives every memory a clock gate of its own, inside its wrapper (commit dfa6c01).
Until then the clock tree stage freed each memory's clock pin and gave it a leaf buffer on a
tree net that led the clock's mean by about one buffer (``cts_memories.rst``). The gate now
takes that buffer's place: the stage frees the gate's clock pin, moves the gate beside the
memory's clock pin, hangs it on a tree net that leads the mean, and sizes it. Three rules were
tried, each a full build from synthesis on 8 threads with the RTL of commit dfa6c01. The
figures are the flow's own reports at 1.5 GHz, and the memory offsets were read at the ECO stage
on its extraction by a short script that is not kept.

Runs
----

The first rule hung each gate on the nearest tree net that led the mean by 25 to 75 ps and took
the size, from ICGx2 to ICGx5, that brought the memory nearest the mean. Every gate came out as
ICGx5 and every memory still arrived late, because the nearest net led by too little for a gate
that drives 25 fF:

.. code-block:: text

   cts: u_backend.g_plane\[9\].u_sram.u_macro clock by a ICGx5_ASAP7_75t_SL from
        clknet_5_12__f_clk_core_trunk_0_clock11086, 92.2 um away, 49.3 ps from the mean

On the routed wires the memories stood 14 to 32 ps after the mean at SS and 5 to 24 ps after it
at FF. The layout held 9,255 hold cells against 7,895 in release 1.4, but the memory inputs took
only 86 more of them; the scan hops took 917 more (table below), so most of the growth came with
the changed tree, not with the memories' own lateness.

A design review of the gates then showed that ICGx2 and ICGx3 give the memory's 25 fF an edge
of 60 to 93 ps at TT, past the 60 ps that sign-off allows a clock pin (row C1 of the design
review). Only ICGx4 and ICGx5 are offered from the second run on, and a size is taken only
where the memory's edge at SS is at most 80 ps.

The second rule tried each of the four nearest nets that led by 35 to 110 ps with both sizes
and took the pair nearest the mean. At the tree stage every memory lay within 16.4 ps of the
mean, but the routed memories spread from 19 ps early to 25 ps late, and the changed loads left
one leaf of the output sideband registers 43 ps late:

.. code-block:: text

   final: clk_core slow 18848 sinks, insertion 284.4 to 346.5 ps, mean 303.5, skew 62.1 ps (limits 380 and 60): FAIL
   u_backend.u_scheduler.out_info[18]$_SDFF_PP0_/CLK 346.5

The output gate's enable from ``m_pln_tready`` also lost 14 ps of setup, since its own clock
moved with the tree.

The third rule, which is kept, hangs each gate on the nearest net that leads by 45 to 90 ps and
sizes it from ICGx5 and ICGx4. The memories stand from 21 ps early to 18 ps late at SS and from
17 ps early to 9 ps late at FF. Where a plane memory comes early its inputs need less padding,
and the hold cells fell to 7,473, 871 fewer than release 1.4's on the plane memory data.

================================== ============== ========= ========= ========== ==========
Rule (finish stage, 1.5 GHz)       Memories, SS   Skew, SS  Skew, FF  Setup, SS  Hold cells
================================== ============== ========= ========= ========== ==========
Release 1.4, leaf buffers          --             55.3 ps   44.1 ps   +13.9 ps   7,895
Nearest net, lead 25 to 75 ps      +14 to +32 ps  46.5 ps   37.3 ps   +17.8 ps   9,255
Best of four nets, 35 to 110 ps    -19 to +25 ps  62.1 ps   45.2 ps   +3.7 ps    8,373
Nearest net, lead 45 to 90 ps      -21 to +18 ps  48.8 ps   43.9 ps   +14.0 ps   7,473
================================== ============== ========= ========= ========== ==========

Hold at FF was +4.3, +7.4 and +5.7 ps at the finish stage of the three runs. ``make
hold-classes`` on the finish stage's DEF shows where the hold cells went:

=========================== ============ ================ ================
Class                       Release 1.4  Lead 25 to 75 ps Lead 45 to 90 ps
=========================== ============ ================ ================
Scan hops                   2,606        3,523            3,057
Input port registers        1,867        2,170            2,198
Plane memory data           2,019        2,072            1,148
Coefficient memory data     545          578              436
Other classes               858          912              634
All                         7,895        9,255            7,473
=========================== ============ ================ ================

The message of commit 4a5fd34 gives the third rule's setup at the ECO stage (+16.5 ps), which
the finish stage reads as +14.0 ps.

Slew limit
----------

The stage stops when no size keeps a memory's edge within the limit. Run once on the third
build's placed database with ICGx2 as the only size, it stopped at the first memory:

.. code-block:: text

   cts: 23 tree nets 45 to 90 ps ahead of the core mean of 306.2 ps
   Error: cts.tcl, 544 cts: no gate clocks u_backend.g_plane\[0\].u_sram.u_macro within 80 ps of slew

Not checked
-----------

The memories' clock pin load and internal timing come from their typical Liberty, so every
figure that includes them is an estimate. The first two rules were not signed off.
