Metal-only ECO rehearsal
========================

The rehearsal makes a small functional change in the metal layers of the release 1.2 layout
alone, and signs the result off, to show that the next release can be such a change. The change
is a scratch change and is not released. It lives in ``tests/cases/eco_rehearsal``: changed
copies of four RTL files, their design list, a directed bench, the patch ``change.eco`` and the
sign-off configuration ``sfs.toml``.

The change
----------

=================== ===================================================================
Register            Rehearsal
=================== ===================================================================
ID, bits 15:8       ``revision`` reads 0x02 instead of 0x01.
STATUS, bit 4       ``half_wait``, sticky and write-one-to-clear like bits 0 to 3. It
                    sets when a lane-cycle could start a row but no plane-buffer half is
                    free.
=================== ===================================================================

The issue unit flags ``half_wait`` in ``clk_core``. One new core register holds it for one
cycle and is cleared by the core reset, and the sticky bit in ``clk_reg`` sets on the flag or
its held copy, so that a one-cycle wait is still seen at a ``clk_reg`` edge, as the
specification's section Clocks asks of every event that crosses to the register clock. The
directed bench (``make eco-rehearsal-sim``) passed on the changed RTL and failed, as it should,
on a copy without the held copy and on one that kept revision 0x01. The locked testbench fails
on this RTL (ID and STATUS read back other values), which is expected of a change that it does
not know. Synthesis of the changed RTL gives 58,346 cells against 58,353 for the release's RTL.

The patch
---------

The patch takes 17 spares of nine kinds from two groups: ``spare_g22`` beside the register
file at (146.7, 11.1) um and ``spare_g16`` beside the issue unit at (79.0, 111.2) um.

==================================== ==========================================================
Function                             Spares
==================================== ==========================================================
Revision bit 9 set at the ID address INV and NAND2 of ``spare_g22``, ahead of ``rdata_q[9]``
Revision bit 8 cleared at ID         the ID term of its read gate tied to ``spare_g22_one``,
                                     with no gate
``half_wait`` in the issue unit      NOR2, AOI21 and AO22 of ``spare_g16``
Core hold register                   INV, OAI21 (with the core reset) and ``ff0`` of
                                     ``spare_g16``, on the clock leaf of ``half_any``
Flag or held copy to the registers   NAND2 and BUFx2 of ``spare_g16``, about 165 um
Sticky bit, set, clear and reset     AO22, AOI21, OAI21, INV and ``ff0`` of ``spare_g22``, on
                                     the clock leaf of ``status_q[1]``
Read of bit 4 at the STATUS address  NOR2 and XOR2 of ``spare_g22``
==================================== ==========================================================

Every existing signal is taken from a pin of a synthesized cell (``connect ... pin``), not by
a net name, so repair buffers of a later base do not move the patch. Both new flops join scan
chain 5, the one chain that holds the ``clk_reg`` registers: the sticky bit after
``status_q[1]`` and the hold register after ``e1_word[309]``, the nearest flop of that chain,
15 um away. Chain 5 then holds 1,186 flops against 1,183 and 1,184 in the others, and the ECO
stage writes the two added flops beside the chains so that the shift test allows for them.

The run
-------

``make eco-rehearsal`` ran in the release 1.2 checkout (commit f80b8cf) on its finished build,
after the release run had written the build (33 minutes 27 seconds, 4 threads and 4 sign-off
jobs). It synthesized the changed RTL, applied the patch to ``build/flow/final.odb`` and merged
the GDS, and then ran the shift test, both slice results and the rehearsal's sign-off on the
patched layout. Every step passed.

The ECO stage took 60.5 s and its GDS merge 17.1 s. Its static checks passed (120 statements,
17 spares, 43 nets touched, 17 of them new). It took up the wires of the 43 touched nets only
and routed them again, with 0 router and 0 rule violations, and found every cell of the base,
fill and taps included, on its site with its master, orientation and status.

=============================================== ==================== ====================
Figure                                          Base (release 1.2)   After the ECO
=============================================== ==================== ====================
Cells added, removed, resized, moved (frozen)   --                   0, 0, 0, 0
Nets rerouted (frozen)                          --                   43
Base layers, pins, outline (frozen)             --                   0 changes each
Equivalence with the synthesized change         --                   18,948 registers,
                                                                     318 outputs proved
Setup slack at SS (sign-off)                    +32.0 ps             +28.0 ps
Hold slack at FF (sign-off)                     +2.2 ps              +2.2 ps
Setup slack at SS, shift (sign-off)             +2,214.7 ps          +2,214.7 ps
Clock latency, skew, slowest edge (sign-off)    293.4, 40.2, 38.7 ps 293.4, 40.2, 38.7 ps
Setup slack through the used spares, least      --                   +112.5 ps
Hold slack through the used spares, least       --                   +17.6 ps
Wire length (sign-off)                          816,588 um           816,884 um
Scan chains (shift test)                        16, 1,183 to 1,184   16, 1,183 to 1,186,
                                                                     all shift
Lane registers on site, lane spread             3,192, 6.1 ps        3,192, 6.1 ps
=============================================== ==================== ====================

The worst setup path moved: the patch adds two loads near the coefficient FIFO's head flags
(``spare_g16_nor0`` on the pins of gate ``_051062_``), and the path from ``head_ready`` to
``done_beat[0][7]`` now reads +28.0 ps at SS against +32.0 ps on the base's worst path. The
crossing into the sticky bit keeps over 200 ps. The lane slices are untouched, so both slice
results equal the base's (``make eco-rehearsal-slices``, on the stage's own extraction).

::

    make eco-rehearsal-signoff
    signoff 1.6d: sfs (block, asap7); logs in build/eco_rehearsal/signoff
    PASS  structure    7 of 7 items passed, 34 s
            note: latches that are listed: 2
            note: constant outputs that are listed: 4
            note: unread inputs that are listed: 5
    PASS  frozen       3 of 3 items passed, 172 s
    PASS  equiv        6 of 6 items passed, 268 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
    PASS  lvs          7 of 7 items passed, 279 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram_256x128
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  parasitics   3 of 3 items passed, 367 s
    PASS  electrical   13 of 13 items passed, 367 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        42 of 42 items passed, 368 s
            note: paths that touch fakeram7_256x256, fakeram_256x128 are estimates: the timing views are typical only
    PASS  routing      5 of 5 items passed, 807 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  clocks       16 of 16 items passed, 1429 s
    PASS  drc          3 of 3 items passed, 1915 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram_256x128
            note: the deck ran on 156 of the die's 780 windows; --seed draws others
            note: 99711 markers lie in 16 rules that stock blocks break too, and are not judged
    figures: wire_length_um=8.1688e+05 period_ns=0.7407 setup_slack_ns=0.028025 hold_slack_ns=0.002157
    SIGNOFF PARTIAL sfs (not signed off): 10 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, rtl, crossings, placement, macros, grid, antenna, power, ir, corners, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

The stage's closing report printed "cells added 2", although its own check a few lines above
and sign-off's frozen check both found no added cell: the count of stitched flops had taken the
name of the added-cell count. The fix (commit 6a5b6a5) changes only that report line. The
fixed stage, run again on the same base, wrote the same DEF, netlist and chain lists (equal
SHA-256) and the same parasitics apart from the date line, and reports 0 cells added.

What failed on the way
----------------------

* The first patch stitched the hold register into chain 3, after ``half_any``, so two chains
  grew. The shift test then had no allowance for flops that a fix adds, and would have failed
  on chains 3 and 5 at 1,185 against 1,183. The patch now puts both flops into chain 5, the ECO
  stage writes the number of added flops beside the chains, and the shift test allows one more
  flop of spread for each. With that line taken out of the rehearsal's chain list the test fails
  (``chain lengths differ by 3, more than 1 + 0 added by fixes``).
* The shift test also counted the 246 unused spare flops of the base as flops outside every
  chain and failed on the base itself. It now leaves out the spare flops whose clock is still on
  their group's tie-low net.
* While the stage was written, the database refused edits to the pins of don't-touch lane
  cells, lane nets and spares; the stage lifts the mark for each edit and restores it. The
  stage's first timing report read picoseconds as seconds, and its first make rule put the
  environment after ``/usr/bin/time``. None of these reached a committed run. The router's stop
  on a pin without access (DRT-1231, in the sign-off command's notes on ECOs) did not occur.
* While the patch was written, it was applied outside the flow to release 1.1's netlist with two
  spare groups added, and the equivalence checker proved that netlist equal to the changed RTL
  (56 s). Without the tie on revision bit 8 it found a difference at ``s_axil_rdata[8]``.
* A preview of the rehearsal on the development build of the same layout, with the first patch,
  passed the ten sign-off checks below as well (frozen: 43 nets rerouted, no cell changed).

Not checked
-----------

The rehearsal's sign-off ran the checks that a metal-only change touches (frozen, equiv,
structure, routing, drc, lvs, parasitics, slack, electrical, clocks), not the whole command: the
bench, coverage, mutants, power and IR drop were not run on the patched layout. The crossings
check was run afterwards on the same patched layout with its own output folder, and passed (4 of
4 items). It takes ``clk_core`` and ``clk_reg`` as related clocks and leaves the new crossing
from the core's ``half_wait`` logic into the ``clk_reg`` sticky bit to timing, where the slack
check timed it. ``make eco-rehearsal-signoff`` now runs crossings with the other ten. No hand-off
LEF, Liberty or constraints were written for the patched layout. The locked testbench was not
run against the changed RTL beyond the failure noted above.
