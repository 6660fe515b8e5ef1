Release 1.5
===========

Release 1.5 of sfs gates every memory's clock on the memory's own chip enable, for power. The
kit's memory models charge each clock edge the same energy whatever the chip enable, and in
release 1.4 the 14 memories took 53.02 mW of Liberty power at 1.35 GHz, 41% of the block, while
a plane macro is accessed in about 8% of the cycles of a workload row. The function, the ports,
the registers and the ID (0x53460218) are release 1.4's, and so are the die, the pins and the
locked bench (release 1.3's). It is a new layout, closed at 1.5 GHz and signed off twice: as
``sfs`` against the 1.35 GHz limits and as ``sfs_1500`` against the 1.5 GHz limits, whose power
goals are now at most 95 mW and at most 105 mW.

The release was built by ``make release`` in a clean checkout of commit 2cb05e9 whose build
folder was empty. The run synthesized and built the layout at 1.5 GHz, wrote the views, ran
``signoff run signoff/sfs.toml -j 8 --release``, then ``signoff run signoff/sfs_1500.toml -j 8
--release`` beside the 1.35 GHz grade's own checks, and then the 1.5 GHz grade's own checks.
It ended with exit status 0 after 59:12 (``/usr/bin/time -v``), and the largest single process
took 14,710,856 kB (14.0 GiB). Its ``final.def`` and ``final.v`` equal the record build's byte for
byte (SHA-256 d9ac8d41...5c44e and a5510c6e...c5c8), and the checkout stayed clean.

The release's conditions held in this one run: **SIGNOFF PASS** with the release bars for
``sfs`` and for ``sfs_1500`` (29 checks each; antenna, rebuilt, levels, faults and frozen had
nothing to judge, and the record check compared 15 figures of each with ``runs/signoff.csv``), and every own check passed at each grade, both
slice results, the memory gate check, the die and pin check and the timing at a small top on
each grade's constraints included. ``signoff/pending`` is empty in the release commit. The
record was written before by ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit
4a5fd34 (SIGNOFF PASS for both configurations, 28 checks each, and every own check at each
grade, in 66:43), whose layout is the release's.

Lines of the release run's log, 1.5 GHz grade (the 1.35 GHz grade's are alike, with power
82.155 mW against at most 95)::

  PASS  slack        42 of 42 items passed, 449 s
  PASS  power        4 of 4 items passed, 530 s
  PASS  ir           2 of 2 items passed, 895 s
  PASS  mutants      2 of 2 items passed, 1148 s
  PASS  clocks       16 of 16 items passed, 1491 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS sfs_1500: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and from its report: ``goals power_mw 91.073 (at most 105)``, ``record setup_slack_ns
0.017274, recorded as 0.017274``.

The change
----------

Each memory wrapper holds a clock gate behind the project's gate wrapper, enabled by the
memory's chip enable or the core reset, with its test enable on ``scan_en`` (commit dfa6c01,
RTL). The clock tree stage frees the gate's clock pin, moves the gate beside the memory's clock
pin and hangs it on the nearest tree net that leads the clock's mean by 45 to 90 ps, sized
ICGx5 or ICGx4 to bring the memory nearest the mean (commit 4a5fd34, flow). The gate takes the
place of the leaf buffer that release 1.4 gave each memory. ``runs/cts_memory_gates.rst``
records the three rules that were tried, each a full build:

=================================== ============== ========= ========== ==========
Rule (finish stage, 1.5 GHz)        Memories, SS   Skew, SS  Setup, SS  Hold cells
=================================== ============== ========= ========== ==========
Release 1.4, leaf buffers           --             55.3 ps   +13.9 ps   7,895
Nearest net, lead 25 to 75 ps       +14 to +32 ps  46.5 ps   +17.8 ps   9,255
Best of four nets, 35 to 110 ps     -19 to +25 ps  62.1 ps   +3.7 ps    8,373
Nearest net, lead 45 to 90 ps       -21 to +18 ps  48.8 ps   +14.0 ps   7,473
=================================== ============== ========= ========== ==========

``make memory-gate`` binds a monitor into the bench that counts, for each memory outside core
reset, the cycles in which its chip enable is high and those in which its macro's clock pin
rises, and fails on any difference. It was seen to fail on a plane gate held open, a bank gate
that opens only for writes and a plane macro on the ungated clock, of which the bench passes
the first and the last.

The review
----------

The gated memory clocks were reviewed from the requirements, the plan, the specification, the
RTL change and the clock tree script before the layout was closed. Its rows are C1 and C2 of the
design review (Findings on the memory clocks). The same change gave the speed grade rows IDs of
their own (H1 to H5, formerly a second S1 to S5).

==== ======== ============================================================ ==============================
ID   Severity Failing case                                                 Resolution
==== ======== ============================================================ ==============================
C1   serious  ICGx2 and ICGx3 give a memory's 25 fF a clock edge of 60 to  only ICGx4 and ICGx5 offered,
              93 ps at TT, past sign-off's 60 ps, and the tree stage chose the stage stops over 80 ps at
              by arrival alone                                             SS (seen to stop with ICGx2)
C2   minor    the plan's "one gate later" for the memory clock: the gate   specification states where the
              takes the leaf buffer's place and adds no stage              memory clock lands
==== ======== ============================================================ ==============================

The review found no fault in the gate enables (at least +130 ps at 1.5 GHz by its hand
estimate), the memory read data, a read meeting a packer write on one plane macro, scan shift or
reset. Sign-off's slack at both grades covers the first three.

Worst paths
-----------

Sign-off's worst setup paths at SS of each grade are the same paths, 74.1 ps apart:

======================================================================= ======== =========
Path                                                                    1.5 GHz  1.35 GHz
======================================================================= ======== =========
``m_pln_tready`` to ``u_backend.u_scheduler.u_output_gate.u_icg`` (ENA) +17.3 ps +91.4 ps
``s_coef_tdata[200]`` to ``u_frontend.u_coef_fifo.port_data[200]``      +18.9 ps +93.0 ps
``s_coef_tvalid`` to ``u_frontend.u_coef_fifo.port_valid``              +19.6 ps +93.7 ps
``s_axil_wstrb[1]`` to ``u_regs.frame_options[2]`` (``clk_reg``)        +81.0 ps +229.2 ps
======================================================================= ======== =========

The first still limits the 1.5 GHz grade. The output register's clock gate takes the sink's
ready, which arrives 330 ps into the cycle, and its clock leads the registers' mean, because the
gate roots the tree of the output registers. On this layout the path has +17.3 ps, and the
release meets the window of 13 ps (2% of the period) that release 1.4 missed by 2.0 ps. The
gate's clock moves with the tree (+3.7 ps on the second rule's tree, above), so the window is a
figure of this layout. The coefficient inputs follow. Worst hold at FF, the same at both grades,
is +5.7 ps on a scan hop into the coefficient port register ``port_data[101]``.

Memory power
------------

Sign-off takes power from a simulation of the final netlist on the workload, with an activity
for every pin. Each memory's Liberty power in its instance table is 1.345 pJ for every edge that
the simulation gives the memory's clock pin, and 0.13 to 0.18 mW of leakage and input switching.
Read from the record run's activity and instance table at 1.35 GHz:

================================ ================= ================ ==================
Memory                           Clock edges,      Liberty power    of which the clock
                                 share of the core (sign-off)       pin, 1.345 pJ an edge
================================ ================= ================ ==================
Each plane macro                 7.48%             0.42 to 0.45 mW  0.27 mW
Coefficient banks 1 to 3         20.09% to 20.15%  0.88 to 0.91 mW  0.73 mW
Coefficient bank 0               0.50%             0.15 mW          0.02 mW
Any memory, ungated (1.4)        100%              3.78 mW          3.63 mW
================================ ================= ================ ==================

``make memory-gate`` on the RTL gives the same duties: 1,440 of 19,405 cycles (7.4%) for each
plane macro, 3,888 to 3,900 (20.0% to 20.1%) for banks 1 to 3 and 84 (0.4%) for bank 0. The
specification's plan took about 8.1% for the planes and at most 62.9% for the banks, which a
workload whose DMA runs ahead would reach. On this workload most calibration words pass the
bypass register, so the sign-off figure lies 7.8 mW under the plan's estimate at 1.35 GHz.

1.5 against 1.4
---------------

Every 1.5 figure is from the release run; setup, hold, power, IR and the clock latency, skew
and slew are sign-off's, the clock ranges and port windows the finish stage's, the slices
``make check-slices`` on sign-off's extraction. The 1.4 figures are from its release run
(``release_1_4.rst``).

============================================= =========== =========== =========== ===========
Figure                                        1.5,        1.5,        1.4,        1.4,
                                              1.5 GHz     1.35 GHz    1.5 GHz     1.35 GHz
============================================= =========== =========== =========== ===========
Setup at SS                                   +17.3 ps    +91.4 ps    +11.0 ps    +85.1 ps
Hold at FF                                    +5.7 ps     +5.7 ps     +4.8 ps     +4.8 ps
Power at TT on the workload                   91.07 mW    82.16 mW    142.75 mW   128.67 mW
Standard cells                                43.35 mW    39.03 mW    44.04 mW    39.65 mW
Lane registers                                4.52 mW     4.07 mW     4.49 mW     4.05 mW
Other registers and lockup latches            16.97 mW    15.27 mW    16.91 mW    15.22 mW
Clock buffers and leaves                      7.73 mW     6.96 mW     8.42 mW     7.58 mW
Clock gates                                   0.10 mW     0.09 mW     0.09 mW     0.08 mW
Memory clock gates (14)                       0.05 mW     0.05 mW     --          --
Hold buffers                                  1.25 mW     1.12 mW     1.54 mW     1.38 mW
Port buffers                                  0.47 mW     0.42 mW     0.50 mW     0.45 mW
Other logic                                   12.27 mW    11.05 mW    12.09 mW    10.89 mW
Plane macros, Liberty                         4.65 mW     4.31 mW     41.96 mW    37.90 mW
Coefficient banks, Liberty                    3.07 mW     2.81 mW     16.74 mW    15.12 mW
Plane macros, ``power.macro_mw``              33.34 mW    30.00 mW    33.34 mW    30.00 mW
Coefficient banks, ``power.macro_mw``         6.67 mW     6.00 mW     6.67 mW     6.00 mW
Static IR drop, VDD and VSS                   1.49% and   1.34% and   2.01% and   1.81% and
                                              1.87%       1.69%       2.01%       1.81%
``clk_core`` at SS, insertion and skew        286.0 to    the same    276.4 to    the same
                                              334.8,                  331.6,
                                              48.8 ps                 55.3 ps
``clk_core`` at FF, insertion and skew        192.1 to    the same    189.2 to    the same
                                              236.0,                  233.3,
                                              43.9 ps                 44.1 ps
``clk_reg`` at SS, skew                       2.8 ps      the same    2.6 ps      the same
Sign-off latency, skew, slowest edge at TT    307.1,      the same    304.1,      the same
                                              47.4, 39.3              51.6, 39.0
Port registers from the mean, SS and FF       13.4 and    the same    8.3 and     the same
                                              13.7 ps                 8.1 ps
Port skew, sign-off                           17.9 ps     the same    11.1 ps     the same
Lane slices, registers on site                3,192 of    3,192 of    3,192 of    3,192 of
                                              3,192       3,192       3,192       3,192
Lane slack spread                             5.3 ps      5.3 ps      2.6 ps      2.6 ps
Hold cells                                    7,473       the same    7,895       the same
SLVT share                                    6.81%       the same    7.05%       the same
Spares                                        1,674       the same    1,609       the same
                                              (2.22%),                (2.13%),
                                              reach 22.4              reach 21.5
                                              um                      um
Cells, synthesized and placed                 58,807,     the same    58,715,     the same
                                              75,251                  75,504
Run time, largest process                     59:12,      the same    1:09:31,    the same
                                              14.0 GiB    run         13.7 GiB    run
============================================= =========== =========== =========== ===========

The memories' Liberty power fell from 53.02 mW to 7.12 mW at 1.35 GHz and from 58.70 mW to
7.71 mW at 1.5 GHz, and the 14 gates take 0.05 mW. The standard cells take 0.62 mW less at
1.35 GHz. The clock buffers take 0.62 mW less, since a memory gate drives its memory's 25 fF at
the memory's duty where release 1.4's leaf buffer drove it at every edge, and the hold cells
0.26 mW less, with 422 fewer cells: 871 fewer at the plane memory inputs, where several plane
memories now clock a little early (``runs/cts_memory_gates.rst``), and 451 more on scan hops. The other logic takes
0.16 mW more. ``power.macro_mw`` is a fixed figure per memory and does not change. The model
charges a memory's clock at every edge, where a compiled memory gates its own clock when it is
deselected, so on silicon the saving is smaller than these figures show.

The port registers lie 13.4 ps from the mean at SS, against 8.3 ps in 1.4 and the window of
20 ps, and the lane slack spread is 5.3 ps against 2.6 ps and the limit of 20 ps. Both moved
with the new tree, and both are within their limits.

Not checked
-----------

Every figure that rests on the kit's typical-only memory views (memory timing, power, IR drop)
is an estimate. The first two tree rules were not signed off. The memory gate check runs the
RTL in Verilator and was not run on the netlist; sign-off's netlist simulation gives the
memories the same duties (above). The mutant draw caught 27 of 30; ``runs/mutants.rst`` gives
the survivors.

Manifest
--------

``build/flow/views/MANIFEST.txt`` of the release run, which ``make views`` writes::

  # Hand-off views of sfs, built from commit 2cb05e9ef9ec2763d7427301964e0d3f036664fc
  # file size_bytes sha256
  sfs.def 159880206 d9ac8d41073c079c5d2fdcd783f4cc18b558fb2a42d14abc45ce579ff3d5c44e
  sfs.gds 161979480 59dbb618cb55f15d4b639cc9731ea63591ec65dd4fa037b6606f819a03ac890d
  sfs.lef 3343290 98856399989a00776da0d529ce13c0a7dc5a6f792e13469190c8b61f17471797
  sfs.spef 154764521 e3e40a2e592f1bd83be888d45c11098324a7d4fd4c3c63e8f74e8fa738c63365
  sfs.v 12614565 a5510c6e7e3932e485a1f616b37281f9c14a1a2128fa84ff1605df6a16d6c5c8
  sfs_1500_func.sdc 739171 a845a8729ac683d313b76d818e46739dbd3fc56638f82e70eb739ac83b6321fd
  sfs_fast.lib 3980006 ffb1eab5cd35d6572df4c6b12a5c7896b920eb464e9ef29290eb2b09bf056c5b
  sfs_func.sdc 739171 590284e894c48f97e19174d793a03ff8ee364546d8eac35459b35b00aab45200
  sfs_shift.sdc 713857 bfdc801943939b903607a9796c5c105474cbc30a24b9eb28cee60544a8ef135e
  sfs_slices.def 24897256 d8305a0658c0d2ddf7d590dddb2e55ba1abc5f0590377c91fc4ba7c8792c73bd
  sfs_slow.lib 3959862 df7683e58d08f5d2d69fd702b4357f23bc8c80975b3e47dc544160432c9259e9
  sfs_spares.txt 101352 861522b1515e71fd6e670fe2e8252c475c7dc66ea67affd2ebe7f4381fe6b5f8

One pair of timing models serves both grades (integration notes, section Speed grades).
