Routing: hold in scan shift
===========================

The first full flow repaired hold in the functional mode only, where
``scan_en`` is held low and no scan input is timed. Timing the final layout
with the shift constraints and the extracted wires showed four chains whose
first register missed hold behind its ``scan_in`` port:

::

    shift slow setup 2179.4 hold -54.8
    shift fast setup 2356.8 hold -48.1

    u_backend.u_scheduler.g_channel[2].channel_register[58]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  238.87  190.79  -48.08 (VIOLATED)
    u_backend.u_scheduler.u_fifo.g_entry[1].entry_register[134]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  236.47  192.96  -43.51 (VIOLATED)
    u_backend.u_scheduler.g_channel[2].channel_register[90]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  229.29  217.37  -11.91 (VIOLATED)
    u_frontend.u_coef_fifo.port_data[261]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  243.64  241.78   -1.86 (VIOLATED)

The hops between registers met hold, since the skew is small against a
register's own clock-to-output delay.

Fix
---

Every stage from the clock tree on now reads the shift constraints as a second
mode, with a slow and a fast scene of its own, beside the functional mode.
Reading them into the same mode would keep the functional mode's false paths
from the scan ports and drop its case analysis, so each mode keeps its own.
Every hold repair then covers both modes, and the stage reports give setup and
hold of all four scenes. Extraction reads the one SPEF into every scene.

======================================== ================ ================
Hold at FF, scan shift, final layout     Before           After
======================================== ================ ================
Worst hold slack                         -48.1 ps         +10.0 ps
Ends that miss                           4                0
======================================== ================ ================

The repair at the clock tree stage added 160 buffers in the scan paths.

Not checked
-----------

Only setup and hold of the shift mode are reported. Its clock report (insertion,
skew, port registers) is taken in the functional mode alone.
