Closure at 1.5 GHz
==================

The 1.5 GHz grade is closed on a fresh layout of release 1.3's function, synthesized and timed at
666.6 ps by every stage of the flow (``flow_constraints`` in the flow settings), and kept to
release 1.3's die and pins. Every run below is a full build on 8 threads from synthesis, so the
figures are the flow's own stage reports at SS with 5% OCV (setup) and at FF (hold). Runs that
were stopped early give their last stage.

Lane spine
----------

The first build stopped at the clock tree stage: ``cts: no free column near 125.739 um``. At
666.6 ps the placement stage speeds the lanes with larger cells (7,608 made faster against
5,424 in release 1.3), and the lane spares took the middle of row 14, so no column of sites
was free in all 672 rows of the lane array near the middle of the two leaves. Global placement
now blocks the nearest column clear of taps and lane registers, and the tree stage opens it once
the spine stands there. A first version of the blockage covered 34 taps and stopped the
legalizer (``DPL-0033``), so the column is now chosen clear of them.

Pins
----

The second build met timing at the finish stage (+27.2 ps at SS), but the pin placer had
followed the new netlist and moved 1,409 of the 1,451 pins, and hold at FF was -4.2 ps on a
coefficient port register. The pin stage now draws every pin from ``flow/pin_places.txt``, the
die and pin list of release 1.3's DEF (written by ``scripts/pin_list.py``), and ``make
check-pins`` compares the final DEF with it. With release 1.3's pins the third build missed by
45.0 ps at the finish stage:

.. code-block:: text

   u_frontend.u_coef_fifo.u_port_gate.u_icg/ENA     784.86  829.86  -45.01 (VIOLATED)
   u_backend.u_scheduler.u_output_gate.u_icg/ENA    (-31.2 ps in the path report)

Clock gates with port enables
-----------------------------

Three clock gates had enables from ports: the pixel and coefficient port registers opened on an
accepted beat (``s_pix_tvalid``, ``s_coef_tvalid``) and the plane-write output register on a
move of the port (``m_pln_tready``). A gate roots the tree of its registers, so its clock led
theirs by 120 to 160 ps. The output gate's path at the finish stage of the third build:

.. code-block:: text

   330.0  667.2 v input external delay
     5.0  672.2 v m_pln_tready (in)
    46.8  719.0 v port_buffer6852/Y (BUFx4_ASAP7_75t_R)
    ...   816.5 v u_backend.u_scheduler.u_output_gate.u_icg/ENA
   180.3  846.9   clock network delay (propagated), against 337.2 at the mean
   -31.2          slack (VIOLATED)

Four fixes were tried, each a full build:

* Splitting both gates into groups of 32 bits in the RTL. The coefficient gates' trees became
  shallow, but the output gate of bits 0 to 31 still missed by 58.0 ps at the tree stage and its
  clock still led by 147 ps, because release 1.3's pins put the bits of one group up to 100 um
  apart. Stopped after global route (-45.7 ps). Not kept.
* Cloning each gate with a port enable in the flow, one clone for every tile of at most 24
  neighbouring registers (60 clones). The clones' clocks came 68 ps later, and so did their
  enables, which now had to reach 24 gates over the same distance: -60.3 ps at the tree stage.
  Not kept.
* Loading the output register through its input select with no gate, and opening the port
  gates on the registered ready. The select's fan-out to 276 registers cost more than the
  gate's lead: -72.2 ps at the tree stage, -69.0 ps and -6,776 ps of TNS after global route.
  Not kept.
* Opening the port gates on the registered ready alone (commit efa3492). Neither port gate is
  then among the 50 worst endpoints. The output gate's enable still missed by 8.7 ps at the
  finish stage.

The output register must hold its beat while the sink is not ready, so its gate keeps the late
ready. The placer had pulled its registers towards the output queue, over 197 by 102 um, and the
plan's floorplan puts them in the east strip beside their pins. The flow now holds them and their
port gates there during global placement. That build reached -3.6 ps at the finish stage, now on
the coefficient port registers, which stood up to 53 um from their pins behind 134 ps of hold
buffers. Holding the input streams' port registers in the west strip as well, as the floorplan
plans them, gave +13.9 ps at the finish stage, with the output gate's enable as the worst path.

The output gate's enable path of that build, at the finish stage:

.. code-block:: text

   330.0  649.9 ^ input external delay
    40.5  693.2 ^ port_buffer9617/Y (BUFx4_ASAP7_75t_R)
    35.5  728.7 ^ remap14398/Y (OA21x2_ASAP7_75t_SL)
          730.7 ^ u_backend.u_scheduler.u_output_gate.u_icg/ENA
   151.3  817.9   clock network delay (propagated), against 319.9 at the mean
   -48.3  744.6   library setup time
    13.9          slack (MET)

An SLVT buffer on ``m_pln_tready`` was tried next. It took 27.4 ps instead of 40.5 ps, but the
repair rebuilt the logic behind it as two AO21 cells (49.2 ps), and the finish stage read
+13.2 ps, so it was not kept. The gate's clock still leads the mean by 168 ps, since its 276
registers stand along the whole east edge.

Hold at the finish stage
------------------------

That build's hold at FF was -0.2 ps on ``s_coef_tdata[260]``, after +0.9 ps in the timing ECO. The
ECO's hold repair could not take a path below 30 ps of setup, which stopped it on the
coefficient port registers short of its 2 ps margin, and the finish stage's extraction read 1.1
ps less. The floor of the ECO's hold repair is now 20 ps of setup (``eco_hold_setup_floor``).
The build with it read +2.0 ps, and the one with the SLVT port buffer -0.5 ps on
``s_coef_tdata[239]`` after +1.5 ps in the ECO, so the hold margin went from 2 to 4 ps.

.. list-table::
   :header-rows: 1
   :widths: 36 12 11 11 10 10 10

   * - Build
     - Stage
     - Setup (ps)
     - TNS (ps)
     - Hold (ps)
     - SLVT
     - Area (um2)
   * - 1.3 RTL at 666.6 ps, pins by the placer
     - tree (stopped)
     - --
     - --
     - --
     - --
     - --
   * - Lane spine column kept free
     - finish
     - +27.2
     - 0
     - -4.2
     - 5.8%
     - 46,201
   * - Release 1.3's pins
     - finish
     - -45.0
     - -91.4
     - +2.2
     - 5.8%
     - --
   * - Gates split into groups of 32 bits
     - global route (stopped)
     - -45.7
     - -223.4
     - --
     - 5.9%
     - --
   * - Gates with port enables cloned by place
     - tree (stopped)
     - -60.3
     - -1,076.9
     - --
     - 6.0%
     - --
   * - Output register without a gate
     - global route (stopped)
     - -69.0
     - -6,776.4
     - --
     - --
     - --
   * - Port gates on the registered ready
     - finish
     - -8.7
     - -8.7
     - +3.2
     - 5.1%
     - 46,164
   * - Output registers in the east strip
     - finish
     - -3.6
     - -9.0
     - +3.3
     - 6.9%
     - --
   * - Input port registers in the west strip
     - finish
     - +13.9
     - 0
     - -0.2
     - 7.0%
     - 46,287
   * - ECO hold repair down to 20 ps of setup
     - finish
     - +13.9
     - 0
     - +2.0
     - 7.0%
     - --
   * - SLVT buffer on ``m_pln_tready``
     - finish
     - +13.2
     - 0
     - -0.5
     - 6.9%
     - --
   * - Hold margin of 4 ps, the layout of the release
     - finish
     - +13.9
     - 0
     - +3.0
     - 7.0%
     - --

The builds ran in the working tree or in a worktree of it, with the changes above uncommitted
while they were tried; the commits that kept them are named in the run table. The stopped builds
were not extracted, so their figures are the global router's estimate or the tree stage's.
