Lanes alike at their cause
==========================

Release 1.0 held the lanes' slack spread (9.8 ps on sign-off's extraction) only through the
ECO's levelling, which made 2,444 cells SLVT in the slow lanes. Before the ECO the lanes were
36.7 ps apart. Each lane was synthesized and repaired apart, so the same stage of two lanes had
different gates. This record covers the changes that make the lanes the same netlist on the
same sites, and the runs that decided them. Every run was a full flow from the placed or the
synthesized database on 8 threads, in a build folder of its own, and the lane figures are the
flow's own extraction before (``eco_before``) and after the ECO.

Changes
-------

* Synthesis builds ``sfs_lane`` once and writes the netlist flat with the lane's path in every
  cell name, so the 24 lanes hold the same 732 cells.
* Global placement keeps the lanes' cells and the nets inside the lanes as synthesized, since
  its timing-driven repair otherwise resized, removed and buffered them differently in each
  lane.
* After global placement, the middle lane (lane 12) is legalized inside its slice, with the
  taps of every slice brought into it as blockages, and its places are copied into every other
  slice. The lane cells are then fixed and the other cells are legalized around them.
* Repair never touches a cell or a net inside a lane. Nets that enter or leave a lane may be
  buffered.
* After routing, lane paths short of 40 ps at SS are made faster by flavour, one cell at a time
  in all 24 lanes at once (RVT to LVT first, then LVT to SLVT), with a swap undone where it
  takes hold under the margin. The levelling of each lane apart is gone.

Runs
----

================================================ ========= ========= ========= ======== =======
Run                                              Spread    Spread    Worst     Setup    SLVT
                                                 before    after     lane      WNS SS   share
                                                 ECO (ps)  ECO (ps)  (ps)      (ps)
================================================ ========= ========= ========= ======== =======
A: lane built once, 1.0 flow and levelling       56.7      9.9       88.7      37.2     7.9%
B: lanes copied and kept from detailed place     12.4      10.8      -10.2     -10.2    4.3%
E: lanes sped alike after routing                11.4      20.3      42.3      -13.4    5.1%
H: lane nets kept from global placement on       10.3      8.1       46.0      32.2     3.1%
Record build of commit 4d78107                   11.2      6.8       43.8      31.1     3.1%
================================================ ========= ========= ========= ======== =======

The last row is the clean build that recorded the release's sign-off figures, with the hold
repair of ``hold_buffers.rst`` in place. In its final layout, on the flow's extraction at SS,
the mean clock arrival of each lane's 133 registers lies between 323.2 and 324.8 ps, 1.6 ps
apart across the 24 lanes, and every lane holds the same 732 cells in the same flavours on the
same sites relative to its slice.

Run A showed that one netlist alone does not make the lanes agree: placement and repair still
treated each lane apart, and the spread before the ECO (56.7 ps) was wider than in release 1.0.
In run B the lanes' cells stood on the same sites and repair left them alone, and the spread
fell to 12.4 ps, but the lanes missed setup by 10 ps, since nothing sped them. Run E sped them
alike and the spread grew to 20.3 ps. In run G, with the same change, the worst lane (lane 12)
had its limiting path from ``e2_gain[7]``, whose output net also carries a scan hop, and on that
net lane 12 had two buffers where lane 21 had one of another size:

::

     2    1.4   31.4   71.4  407.8 ^ u_lanes.g_lane[12].u_lane.e2_gain[7]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     2    2.5   14.5   22.0  429.8 ^ rebuffer2423/Y (BUFx3_ASAP7_75t_SL)
     9    9.8   23.6   20.8  450.6 ^ rebuffer12022/Y (BUFx6f_ASAP7_75t_SL)

The net was buffered by the timing-driven global placement, before the detailed placement
stage first kept the lane nets, and the buffer made the net look like one that leaves the
lane. From run H on, global placement keeps the nets too, and scan stitching frees them while
it joins the chains. Without any buffer inside, the lanes start 59 to 69 ps short of setup after
routing, and the speed-up makes 6,192 cells faster (258 a lane) to bring every lane past
40 ps.

The spread that remains before the ECO (10 to 12 ps) comes from the clock arrivals at the
leaves and from the detailed router, which wires the same nets of two slices differently where
their neighbours differ. It was not traced further.

Not checked
-----------

The figures above are the flow's extraction, not sign-off's. Sign-off's figures for the
released layout are in the release record.
