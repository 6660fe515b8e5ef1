Split beats at a mid-row frame start, and the frame count wrap
==============================================================

Two runs were added to the top-level testbench. ``test=framing_split`` drives a frame start into
the middle of a row at places where a beat and a lane-cycle do not line up, with ``tlast`` on
either side of the split. ``test=frame_wrap`` runs frames 2^32 - 3 to 2^32 + 3. Both check
every plane-write beat against the reference model, and read STATUS, FRAME_COUNT and ROW_COUNT
at the end of each case. The first failed on the frozen RTL (commit ce29826), which was then
fixed at the cause. The second passes, but it can run on the RTL only.

Split beats (test=framing_split)
--------------------------------

At 24 lanes a beat holds four groups and a lane-cycle three, so a frame start at beat n of a row
lands on group n mod 3 of lane-cycle 4n div 3. For n mod 3 of 1 or 2 the beat ahead of it is
split. Its first groups issue, and the rest lie in the head lane-cycle, which becomes a fill
lane-cycle. The specification left open whether such a beat is checked for ``tlast``. It now
says that a beat is checked with the lane-cycle that takes its first group (section Framing
errors), because the status bits must not depend on where the lane-cycle boundaries fall, which
you cannot see at the ports and which differ at 16 lanes. The interface specification gives the
outcome per case (section Row ends around a frame start). The model already checked a beat at
its first group.

The run uses rows of 768 subpixels (24 beats, 32 lane-cycles) and four rows per frame, with a
correct frame after each case. The cycle is that of the STATUS read after the case settled.

.. list-table::
   :header-rows: 1
   :widths: 32 22 12 12 22

   * - Frame start
     - ``tlast`` on
     - Expected
     - RTL
     - Result
   * - pixels, beat 1 of row 1 (lane-cycle 1, group 1)
     - pixel beat 0
     - 0x3
     - 0x2
     - fails, cycle 544
   * - pixels, beat 5 of row 0 (lane-cycle 6, group 2)
     - pixel beat 4
     - 0x3
     - 0x2
     - fails, cycle 1,008
   * - pixels, beat 6 of row 1 (lane-cycle 8, group 0)
     - pixel beat 5
     - 0x3
     - 0x3
     - passes
   * - pixels, beat 23 of row 1 (lane-cycle 30, group 2)
     - none
     - 0x2
     - 0x2
     - passes
   * - pixels, beat 23 of row 1
     - pixel beat 22
     - 0x3
     - 0x2
     - fails, cycle 2,592
   * - both, beat 4 of row 1 (lane-cycle 5, group 1)
     - pixel frame-start beat
     - 0x7
     - 0x7
     - passes
   * - pixels, beat 4 of row 1
     - coefficient beat 3
     - 0x6
     - 0x2
     - fails, cycle 3,664
   * - coefficients, beat 5 of row 1
     - coefficient beat 4
     - 0x4
     - 0x4
     - passes
   * - both, beat 4 of row 1
     - beat 3 of both
     - 0x7
     - 0x6
     - fails, cycle 4,752

All 1,590 plane-write beats of the run match the model, so the rows, the fill and the lone row
are right. Only the sticky ``tlast`` check differs::

  BENCH FAIL [    0.403 us, core cycle 544] split 3 and 1, tlast on the split beat: STATUS 00000002, expected 0011
  BENCH FAIL [    3.522 us, core cycle 4752] both streams, tlast on both split beats: STATUS 00000006, expected 0111
  BENCH FAIL: 5 failures in framing_split

The cause is in the front end. ``sfs_pix_gearbox`` and ``sfs_coef_fifo`` raise a head group's
``tlast`` flag at the last group of a beat, and ``sfs_issue`` checks the flags only in lane-cycles
that issue. When a mid-row frame start turns the head lane-cycle into fill, the split beat's last
group is never checked on either stream, and its first groups already issued without a check. A
change in a scratch copy of ``sfs_issue`` that also takes the head flags of both streams in the
first fill lane-cycle passed all twelve runs and ``test=frame_wrap``.

Fix
~~~

The issue unit now checks the head flags of both streams in the fill lane-cycle that a mid-row
frame start begins, beside the flags of issued lane-cycles, as that scratch change did. Only the
head lane-cycle of the fill is checked, whose groups ahead of the frame start are the tail of
the split beat; the frame-start beat's own last group lies at least four groups on. With the
fix, ``make bench`` passed all twelve runs (2.2 s), ``test=framing_split`` with every case
reading the expected STATUS, and the listed miss was removed.

Frame count wrap (test=frame_wrap)
----------------------------------

The specification now states the wrap (section Frame count, rotation and dither). FRAME_COUNT
reads (f + 1) mod 2^32, and the start plane, the dither and the row-pair order follow the
frame count f without a jump. The model keeps f as a 64-bit count and compares FRAME_COUNT with
its low 32 bits.

No run can reach 2^32 frames through the ports. A frame takes at least 32 core cycles, so that
would be over 10^11 cycles. The run therefore writes ``frame_count`` and ``count_mod10`` of ``u_frontend.u_issue`` directly
before its first frame. That reaches inside the design, which the design's own bench must not
do, and the register names do not exist in a netlist. The deposit is compiled only where
``SFS_FRAME_COUNT_DEPOSIT`` is defined. Without it the run fails at once with "frame_wrap needs
the frame count deposit", so it is never a silent pass.

Sign-off runs the design's bench list on the RTL and the same list on both netlists, with the
same defines, so that list cannot exclude a run per level, and the bench it runs may not reach
inside the design. ``test=frame_wrap`` is therefore not in ``design.json`` and not in the
sign-off bench. ``make bench-wrap`` builds the bench with the define and runs it on the RTL, in
CI and among the project's own checks of ``make signoff``.

With the define, the run passes on the RTL in 0.03 s. FRAME_COUNT read 0xFFFFFFFE, 0xFFFFFFFF,
0x00000000 and then 1 to 4 as frames 2^32 - 3 to 2^32 + 3 started, and all 420 beats matched,
with start planes 3 to 9 and the dither index running 61, 62, 63, 0, 1, 2, 3. A scratch copy of
``sfs_issue`` that takes the start plane from FRAME_COUNT mod 10 instead of ``count_mod10`` fails
at the first frame past the wrap::

  BENCH FAIL [    0.364 us, core cycle 491] beat 180 (row 0 of frame 4294967296, plane step 0, beat 0 of 3): m_pln_plane 0, expected 6

Sign-off
--------

Before the fix, ``signoff run signoff/sfs.toml --only bench,coverage`` gave SIGNOFF PARTIAL
with both checks open. The bench passed 15 of 16 items, and the open item was
``run/test=framing_split,seed=11``. Coverage stops at a failing run, so it measured nothing.
``--only design`` passed with 12 runs, the most that the bench may have. The sign-off figures
after the fix are in the closure run's record.

Not checked
-----------

``test=frame_wrap`` sets the count through two RTL register names, and nothing but its build
checks that they still exist. It is not run on the netlists, and it counts for neither coverage
nor mutants.
