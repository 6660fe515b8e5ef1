Mutant survivors of the top-level testbench
===========================================

The function sign-off (``signoff run signoff/sfs.toml --only
lock,design,bench,coverage,mutants``) passed its bars with four survivors. It
caught 27 of the 30 mutants drawn over all modules and 19 of the 20 drawn in
control logic. Each survivor was planted by hand in a scratch copy of the RTL
and run through all eleven bench runs in Verilator. One of them now fails the
bench. The other three change no port under any input sequence that the
interface specification allows, and they stay as listed weaknesses below.

========= ===================================================== ==========================================
Survivor  Change                                                Outcome
========= ===================================================== ==========================================
91        reset value of ``u_frontend.u_issue.run`` inverted    caught by three runs
1         ``2'(q) < read_offset`` for bank 2 compares with 3    not observable, proved for the FIFO alone
16        ``we_in`` of the plane 6 macro stuck at 1             not observable, argued and probed
23        reset value of plane 0's ``word_index`` is 4, not 0   not observable, argued and probed
========= ===================================================== ==========================================

Enable copy after a core reset (survivor 91)
--------------------------------------------

With ``run`` reset to 1, the core acts as if the enable were set for one cycle
after a core reset. Both input readies go high for one cycle as the reset ends,
even when CTRL.enable is 0, so a beat offered then is taken. The interface
specification (sections Input streams and Resets) requires both readies to
stay low while the core's copy of the enable is 0. The bench only failed on a
beat taken while the enable was clear, and no run offered a beat right after a
core reset with the enable clear.

The bench now checks both readies in every core cycle while the enable is known
to be clear, whether or not a beat is offered. Every AXI4-Lite write that can
set the enable releases that check at its start, for the channel-order and
same-cycle cases as well. Three scenarios were added.

* ``test=reset_core``: four core resets of 4 to 7 cycles with the enable clear
  while both streams offer a frame throughout, a check that no beat is taken
  before the enable is set again, and the frame checked afterwards.
* ``test=reset_core``: twelve core resets with a CTRL clear started 0 to 11
  core cycles after the reset falls, and beats offered from the reset on. The
  clear lands before, during and after the release (no beat is taken for
  delays 0 to 7, one or three for 8 to 11, which the model follows).
* ``test=reset_both``: three resets of both domains in which the core reset
  (14 to 18 cycles) ends after the register reset has cleared the enable, with
  a frame offered from the reset on.

With the mutant planted, three runs fail, and the clean RTL passes all eleven.

::

  FAIL test=registers,seed=7    BENCH FAIL [0.236 us, core cycle 318] s_pix_tready is 1 while the enable is clear
  FAIL test=reset_core,seed=8   BENCH FAIL [4.324 us, core cycle 5835] s_pix_tready is 1 while the enable is clear
  FAIL test=reset_both,seed=10  BENCH FAIL [2.830 us, core cycle 3818] s_pix_tready is 1 while the enable is clear

With the ready check taken out of a scratch copy of the bench, the new
scenarios still fail ``test=reset_core`` and ``test=reset_both`` with "pixel
beat accepted while the enable is clear".

Bank address at read offset 3 (survivor 1)
------------------------------------------

The drawn compare is the one of bank 2, whose constant 2 becomes 3, so the
mutant differs only when ``read_offset`` is 3. Bank 2 then holds the fourth
group from the head, and a lane-cycle or a discard takes at most three groups,
so bank 2 is neither read nor loaded into the bypass in that cycle. Its
``bank_beat`` reaches only the bank read address, which is used only with a
read, and ``bypass_slot_q``, which is used only in the next cycle and only with
a bypass load of bank 2.

A sequential equivalence check of ``sfs_coef_fifo`` alone in Yosys
(``equiv_make`` and ``equiv_simple -seq 2``, clock gates written as load
enables, the four macros cut out as ports, ``bank_beat`` and
``bypass_slot_q`` left unmatched) proved all 7,358 compare points, among them
every output and macro pin. The same check on the neighbouring change for
bank 1 (constant 1 becomes 0) leaves 152 points unproven, and the bench
catches that change, and the one for bank 3, in all eleven runs. A scratch
change that makes every bank read ignore the wrap into the next beat also
fails all eleven runs, so the bank path is read at every offset. The change
for bank 0 (0 becomes 1) is equivalent for the same reason as survivor 1 and
passes the bench.

Stuck write enable of a plane macro (survivor 16)
-------------------------------------------------

The stuck enable changes only the scheduler's reads. The macro then also
writes the packer's write data into the word being read, while the read still
returns the old word. A word of a half is read once, in its plane's burst, and
the half is then freed. The next row in that half writes every word before any
of them is read, and a burst reads only the words of its own row. The word
that the mutant overwrites is therefore never read again.

A scratch copy of the plane macro model marked each word at a read and counted
reads of a marked word before its next write. Over the eleven runs the ten
macros made 53,466 writes and 52,322 reads (5,346 and 5,226 in plane 6), and
no word was read twice without a write in between. The bench passes with the
mutant planted. A stuck write enable on a read would only show through a
second read, which the specification never makes.

Packer word index reset value (survivor 23)
-------------------------------------------

``word_index`` loads at every lane-cycle and is used only by lane-cycles that
do not start a row. A core reset clears every valid flag from E1 to E7 at one
edge and puts the issue unit out of frame, and the issue unit leaves that state
only with the first lane-cycle of a frame, which carries the row-start flag. So
the reset value is always replaced before it is used.

A scratch probe in every packer counted the first lane-cycle after each reset.
Over the eleven runs plane 0 saw 65 of them, all with a row start, and no
packer saw one without. The bench passes with the mutant in plane 0 alone and
in all ten packers.

Coverage
--------

The earlier run reached 847 of 849 lines and 290 of 291 branches. The missing
ones were the scheduler's choice of a lone row in half 1. ``test=framing`` now
sends the rows of an odd frame into a slow sink, so that row 1 frees half 1
while half 0 is still sending, and ends the next frame after one row, which
leaves a lone row in half 1.

Results
-------

The last run, ``signoff run signoff/sfs.toml --only
lock,design,bench,coverage,mutants -j 4``, ended SIGNOFF PARTIAL with all five
checks passed.

======================= ================ ================
Figure                  Before           After
======================= ================ ================
Mutants, all            27 of 30 (90 %)  27 of 30 (90 %)
Mutants, control        19 of 20 (95 %)  20 of 20 (100 %)
Lines                   847 of 849       849 of 849
Branches                290 of 291       291 of 291
RTL simulation          1.57 s           1.72 s
======================= ================ ================

::

  PASS  mutants      2 of 2 items passed, 250 s
        note: survivor 1 (all): rtl/sfs_coef_fifo.sv:172: bit 0 of a constant inverted in '2'(q) < read_offset' ...
        note: survivor 16 (all): rtl/sfs_sram_256x256.sv:12: u_backend.g_plane[6].u_packer.write stuck at 1 ...
        note: survivor 23 (all): rtl/sfs_packer.sv:67: bit 2 of a constant inverted in 'if (reset) begin' ...

Survivor 91 is now caught by ``test=registers,seed=7``, the first run that
fails. The three survivors above remain, since the sign-off's own proof gave no
answer on them within its time limit. The mutant draw and the RTL are
unchanged, and the twelfth run is still free. The four-state simulator ran the
four reset runs, ``test=registers``, ``test=frames`` and ``test=framing``,
which pass. The other three runs were not run in it, and gate-level simulation
was not run for this change.

Release 1.1
-----------

The release 1.1 sign-off (``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit
4d78107) drew a new set after the lane clock gate came into ``sfs``. It caught 26 of the 30
mutants over all modules, the least that the bar allows, and 20 of the 20 in control logic.
Survivors 1, 17 and 25 are survivors 1, 16 and 23 above under new numbers. Survivor 14 is new::

  note: survivor 14 (all): rtl/sfs.sv:176: lane_cycle_in_flight[2] stuck at 1 in '|lane_cycle_in_flight', in the logic of lane_clock_enable (Yosys's $reduce_or, pin A, bit 0 of 5)

It holds the lane clock gate open in every cycle, which is the ungated array of release 1.0.
The array then reloads its registers with bubbles while no lane-cycle is in flight, and its
valid flags shift zeros, so no output of the array that a reader takes with ``e6_valid``
changes, and no port changes. Only the power does. Planted by hand in a scratch copy of the
RTL, it passed all twelve bench runs in Verilator. The sign-off's own proof, which replaces a
mutant that changes no output, gave no answer on it within its time limit. No port-level
test can catch it, and the bench, which is locked and may not reach inside the design, was not
changed. It is listed here as a weakness of the draw, not of the bench. The assertion
``lane_gate_closed`` in ``sfs`` checks the other direction (no valid lane-cycle behind a
closed gate), and the mutants run reads the RTL without assertions.

``make lane-gate`` now catches it. A monitor bound into ``sfs`` counts the core cycles in which
the lane gate's enable is high at the clock edge, and the cycles in which the specification
(section Clock gates) needs the gate open, which are those with ``e1_valid`` high in the cycle or
in one of the five before it since the last core reset, and those with the core reset asserted.
The check fails on a cycle of either kind that is not also of the other, and on a run that counts
no cycle or no lane-cycle. It runs three of the bench runs on the clean RTL.

=========================== ============== ========== ========== ==============
Run                         Cycles counted Gate open  Implied    Open per row
=========================== ============== ========== ========== ==============
``test=workload``           19,419         7,728      7,728      966
``test=reset_core,seed=8``  20,071         5,506      5,506      35
``test=reset_both,seed=10`` 5,088          1,549      1,549      74
=========================== ============== ========== ========== ==============

From the first to the last row start of the workload the gate is open 964 of 2,099 cycles per
row. The specification's figure of about 965 open cycles per row agrees. The window is shorter
per row than the bench's ``row_cycles`` of 2,289, which it measures between finished rows.

``make lane-gate-selftest`` plants the mutant in a copy of the RTL from its sed script in
``tests/cases/lane_gate``. The bench passes all three runs, and the monitor fails all three::

  test_workload: open 19419 implied 7728, 2427 open per row
  test_workload: FAIL gate open in 11691 cycles with no lane-cycle in E1 to E6 and no core reset, first at 0.011 us
  lane_gate: test_workload bench PASS monitor FAIL

A second planted fault leaves ``core_reset`` out of the enable, so the gate stays closed through a
core reset. The three bench runs pass it too, and the monitor fails it (293 closed cycles in
``test=reset_core``). The selftest then passes the clean RTL. On this machine ``make lane-gate``
took 14 s and ``make lane-gate-selftest`` 29 s, most of it in the three builds. All twelve bench
runs also passed with the monitor bound in, in one run of the bench script outside the target.
The sign-off's mutants check runs the bench without the monitor, so it still counts the mutant
as a survivor. The four-state simulator was not run with the monitor.

Release 1.4
-----------

The function checks of the 1.5 GHz configuration (``signoff run signoff/sfs_1500.toml --only
lock,design,bench,coverage,mutants``, run by CI on the 1.4 RTL) drew a new set after the port
gates came to open on the registered ready. It caught 26 of the 30 mutants over all modules,
the least that the bar allows, and 20 of the 20 in control logic. All four survivors are
survivors analysed above, under new numbers and line numbers::

  note: survivor 1 (all): rtl/sfs_coef_fifo.sv:176: bit 0 of a constant inverted in '2'(q) < read_offset', in the logic of u_frontend.u_coef_fifo.bank_beat (Yosys's $lt, pin A, bit 0 of 2)
  note: survivor 14 (all): rtl/sfs.sv:176: lane_cycle_in_flight[2] stuck at 1 in '|lane_cycle_in_flight', in the logic of lane_clock_enable (Yosys's $reduce_or, pin A, bit 0 of 5)
  note: survivor 17 (all): rtl/sfs_sram_256x256.sv:12: u_backend.g_plane[6].u_packer.write stuck at 1 at pin we_in of u_backend.g_plane[6].u_sram.u_macro
  note: survivor 26 (all): rtl/sfs_packer.sv:67: bit 2 of a constant inverted in 'if (reset) begin', in the logic of u_backend.g_plane[0].u_packer.word_index (Yosys's $mux, pin B, bit 2 of 7)

Survivor 1 is the bank compare (survivor 1 of the first draw), 14 the lane gate held open
(caught by ``make lane-gate``), 17 the stuck write enable of plane 6 (survivor 16 of the first
draw) and 26 the reset value of plane 0's word index (survivor 23 of the first draw). None of
them touches the port gates that changed, and the arguments above hold for each, since the RTL
behind them is unchanged. They were not planted by hand again for this release. The bench is
locked and was not changed.

Release 1.5
-----------

The memory clock gates changed the RTL that the mutants are drawn from, so both configurations
drew a new set in the record run of release 1.5 (``make signoff SIGNOFF_ARGS=--record`` on
commit 4a5fd34). Each caught 27 of the 30 mutants over all modules and 20 of the 20 in control
logic. One mutant of the draw sits on a new gate, ``u_backend.g_plane[6].u_sram.u_clock_gate``
with its enable stuck at 0, and ``test=registers,seed=7`` caught it, since plane 6 then never
takes a clock edge. The three survivors are survivors analysed above, under new numbers::

  note: survivor 1 (all): rtl/sfs_coef_fifo.sv:176: bit 0 of a constant inverted in '2'(q) < read_offset', in the logic of u_frontend.u_coef_fifo.bank_beat (Yosys's $lt, pin A, bit 0 of 2)
  note: survivor 15 (all): rtl/sfs.sv:176: lane_cycle_in_flight[2] stuck at 1 in '|lane_cycle_in_flight', in the logic of lane_clock_enable (Yosys's $reduce_or, pin A, bit 0 of 5)
  note: survivor 26 (all): rtl/sfs_packer.sv:67: bit 2 of a constant inverted in 'if (reset) begin', in the logic of u_backend.g_plane[0].u_packer.word_index (Yosys's $mux, pin B, bit 2 of 7)

Survivor 1 is the bank compare, 15 the lane gate held open (caught by ``make lane-gate``) and 26
the reset value of plane 0's word index. The stuck write enable of a plane macro was not drawn
this time. A memory gate held open would survive the bench in the same way as survivor 15, which
is why ``make memory-gate`` counts each memory's clock edges against its accesses; its selftest
plants such a gate, and the bench passes it while the check fails it. The bench is locked and
was not changed.
