Routing: port buffers and scan enable slew
==========================================

The sign-off command was run with ``--only placement,electrical,slack,clocks,routing``
on the final layout of the first full flow, from a copy of the sign-off
configuration that named that run's synthesized netlist, DEF and GDS. Slack
(42 items), clocks (16), routing (5) and placement (4) passed. Electrical
failed:

::

    FAIL  electrical   12 of 13 items passed, 518 s
            fail port_buffers: 283 ports meet logic with no buffer or pad between: m_pln_row[9], m_pln_tdata[0], m_pln_tdata[100], m_pln_tdata[101], m_pln_tdata[102] and 278 more

Of the 283 ports, 201 were plane-write outputs driven by the inverter after a
register's QN, 80 were register interface ports, and the other two were
``m_pln_tready`` and ``s_pix_tready``. The input ports of both streams had passed only because hold
repair had happened to put a buffer at their pins.

Fix 1
-----

Before the tree, the clock tree stage puts a BUFx4 at the pin of every port
whose net meets anything but one buffer, ties and the two clock pins aside, and
holds these buffers against removal by later repairs. 1,308 ports got one.

The next sign-off run on a layout with the port buffers passed port_buffers,
but failed slew on the scan enable tree:

::

    FAIL  electrical   11 of 13 items passed, 499 s
            fail slew/func/SS: 85 pins over; worst u_backend.g_plane[7].u_packer.shift[251]$_DFF_P_/SE 0.3588 ns (at most 0.32), ...
            fail slew/shift/SS: 85 pins over; ...

``scan_en`` is constant under case analysis in both modes, so none of the
flow's repairs looked at its tree after placement, and none of its own reports
showed these slews. With the case analysis lifted on that layout's global
routes, 92 pins were over the limit at SS.

Fix 2
-----

Every repair of slew, load and fan-out (clock tree stage, global route and
ECO) lifts the case analysis on ``scan_en``, repairs, and reads the
constraints again. On the global routes of the same layout this inserted 35
buffers and resized 31 cells, and no pin was left over the limit.

Result
------

========================================= ============ ============ ============
Sign-off electrical items                 First run    Port buffers Both fixes
========================================= ============ ============ ============
port_buffers                              fail (283)   pass         pass
slew, func and shift, SS                  pass         fail (85)    pass
All 13 electrical items                   12 pass      11 pass      13 pass
========================================= ============ ============ ============

In the run with both fixes, placement, lvs, slack (42 items) and electrical
(13 items) passed as well.

Not checked
-----------

The first sign-off run read its files while later stages of the flow were
being run again in the same build folder, so its figures are indicative only.
The flow's own reports still leave out the scan enable's slew, which only the
sign-off run measures.
