Clock tree: clock gate size and place
=====================================

The 37 clock gates of the RTL's wrapper came out of synthesis as ICGx1 (RVT),
each driving 256 to 514 registers. This run followed the trunk and memory
records, with timing repaired after the tree at both corners on placement
estimates.

Failing paths
-------------

The tree builder reported

::

    [WARNING CTS-0927] clk_core reaches a clock gate or divider 154.7 ps before its last register.

A weak gate needs a deep tree of its own, so its clock pin sits high in the
tree and its enable is checked against an early clock. After repair the worst
ends were two gate enables, one behind the ``m_pln_tready`` input and one
behind ``s_coef_tvalid`` with its 380 ps input budget:

::

    u_backend.u_scheduler.u_output_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)  842.60  895.02  -52.41 (VIOLATED)
    u_frontend.u_coef_fifo.u_port_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)  841.99  861.45  -19.46 (VIOLATED)

    192.2  932.9   clock network delay (propagated)       (gate clock pin, mean 340 ps)
    -65.3  842.6   library setup time

Fix
---

Before the tree is built, each gate becomes ICGx4 (SLVT) and moves to the
centre of its registers, from where detailed placement legalizes it. The
stronger gate drives a shallow tree, so its clock arrives later, and its setup
time is shorter.

========================================== ================= =================
Figure (after repair, placement estimate)  ICGx1 RVT, placed ICGx4 SLVT, centred
========================================== ================= =================
Setup WNS at SS                            -52.4 ps          -5.9 ps
Setup TNS at SS                            -78.4 ps          -5.9 ps
clk_core skew at SS, FF                    33.5, 38.7 ps     35.4, 28.2 ps
Hold buffers inserted                      15,036            11,561
Cells                                      81,605            78,078
========================================== ================= =================

The last end that missed, the output gate's enable, was met by the repair on
the global routes. Most hold buffers stand before memory inputs, whose Liberty
asks 50 ps of hold (55 ps with the sign-off derate): 3,025 of the 4,052 ends
that missed hold before repair were memory data, address and enable pins, and
958 were the input port registers of both streams.

Not checked
-----------

Swapping the gates' master keeps their function, but the final netlist has not
been proved equal to the RTL in this run.
