Release 1.4
===========

Release 1.4 of sfs adds a 1.5 GHz speed grade to release 1.3's function. It is a new layout,
closed at 1.5 GHz on release 1.3's die and pins, and signed off twice: as ``sfs`` against the
1.35 GHz limits and as ``sfs_1500`` against the 1.5 GHz limits. The function and the ID
(0x53460218) are release 1.3's. The static dither change, a metal-only patch in 1.3, is now in
``rtl/`` and ``tb/``, and the locked bench is release 1.3's bench. One RTL change came from the
grade's timing: the stream port registers' clock gates open on the registered ready.

The release was built by ``make release`` in a clean checkout of commit 6edbdc2 whose build
folder was empty. The run synthesized and built the layout at 1.5 GHz, wrote the views, ran
``signoff run signoff/sfs.toml -j 8 --release``, then ``signoff run signoff/sfs_1500.toml -j 8
--release`` beside the 1.35 GHz grade's own checks, and then the 1.5 GHz grade's own checks.
It ended with exit status 0 after 1:09:31 (``/usr/bin/time -v``), and the largest single process
took 14,318,160 kB (13.7 GiB). Its ``final.def`` and ``final.v`` equal the record build's byte for
byte (SHA-256 5ee08d93...936d and 7967644f...0ccf), and the checkout stayed clean.

The release's conditions held in this one run: **SIGNOFF PASS** with the release bars for
``sfs`` and for ``sfs_1500`` (29 checks each; antenna, rebuilt, levels, faults and frozen had
nothing to judge, and the record check compared 17 figures of each with ``runs/signoff.csv``),
and every own check passed at each grade, both slice results, the die and pin check and the
timing at a small top on each grade's constraints included. The record was written by ``make signoff SIGNOFF_ARGS=--record`` on a clean
clone of commit 1baa3c2, which gave SIGNOFF PASS for both configurations (28 checks each; the
record check writes there and does not compare); its layout is the release's bit for bit
(below), and its own checks passed at both grades once the top timing self-test's damaged case
was made larger (commit 1bee184, below).

The review
----------

The grade's plan in the specification (section Speed grades) was reviewed from the requirements,
the plan's figures and the first stage reports at 1.5 GHz, with release 1.3's sign-off as
evidence, before the grade was closed. Its rows are H1 to H5 of the design review (Findings on
the 1.5 GHz speed grade).

==== ======== ============================================================ ==============================
ID   Severity Failing case                                                 Resolution
==== ======== ============================================================ ==============================
H1   serious  the plane-write output gate split by bits still missed by    output registers held in the
              58.0 ps, its bits standing up to 100 um apart                east strip, port gates on the
                                                                           registered ready
H2   serious  the coefficient input budget left out the OCV of the         budget restated, port
              reference clock and the hold padding                         registers held at the mean
H3   minor    the plan claimed closure before a run met both corners       figures taken from this record
H4   minor    the power split put the memories' leakage on the cells       specification corrected
H5   minor    two periods given for the register clock                     one rule: twice the core period
==== ======== ============================================================ ==============================

Closure
-------

``runs/closure_1500.rst`` records the builds that decided the layout. In short: the lane spine
needed a column kept free, the pins are now drawn from release 1.3's list, the three clock gates
whose enables came from ports missed by up to 46 ps, and four fixes were tried on them. Splitting
the gates by bits, cloning them by place and loading the output register without a gate each
failed. Opening the port gates on the registered ready (commit efa3492, RTL) and holding the
stream port registers beside their pins in the west and east strips (commit e8ea7f8, flow)
closed the layout. The timing ECO's hold repair then got a floor of 20 ps of setup and a margin
of 4 ps.

=================================== =========== =========== ======== =======
Build                               Setup (ps)  TNS (ps)    Hold     Stage
=================================== =========== =========== ======== =======
release 1.3's pins, 1.3 RTL         -45.0       -91.4       +2.2     finish
port gates on the registered ready  -8.7        -8.7        +3.2     finish
port registers in both strips       +13.9       0           -0.2     finish
hold margin 4 ps (this release)     +13.9       0           +3.0     finish
=================================== =========== =========== ======== =======

Worst paths
-----------

Sign-off's worst setup paths at SS of each grade are the same paths, 74.1 ps apart:

======================================================================= ======== =========
Path                                                                    1.5 GHz  1.35 GHz
======================================================================= ======== =========
``m_pln_tready`` to ``u_backend.u_scheduler.u_output_gate.u_icg`` (ENA) +11.0 ps +85.1 ps
``s_coef_tdata[33]`` to ``u_frontend.u_coef_fifo.port_data[33]``        +18.5 ps +92.6 ps
``s_coef_tdata[282]`` to ``u_frontend.u_coef_fifo.port_data[282]``      +19.2 ps +93.3 ps
``s_axil_wstrb[2]`` to ``u_regs.frame_pairs[5]`` (``clk_reg``)          +76.3 ps +224.5 ps
======================================================================= ======== =========

The first limits the 1.5 GHz grade. The output register must hold its beat while the sink is not
ready, so its clock gate takes the sink's ready, which arrives 330 ps into the cycle, and the
gate's clock leads the mean by about 168 ps, because the gate roots the tree of 276 registers
along the east edge. The path is the port buffer and one or two AO21 cells. It misses the
release's window of 13 ps (2% of the period) by 2.0 ps, which stands in ``signoff/pending``.
The coefficient inputs are next: 261.6 ps inside the block, less the OCV of both clocks and the
hold padding that FF asks of the port registers. Worst hold at FF, the same at both grades, is
+4.8 ps on ``s_coef_tdata[15]``.

1.4 at both grades against 1.3
------------------------------

Every 1.4 figure is from the release run; setup, hold, power, IR and the clock latency, skew
and slew are sign-off's, the clock ranges and port windows the finish stage's, the slices
``make check-slices`` on sign-off's extraction. The 1.3 figures are from its release run
(``release_1_3.rst``).

============================================= ================= ================= =================
Figure                                        1.4 at 1.5 GHz    1.4 at 1.35 GHz   1.3 at 1.35 GHz
============================================= ================= ================= =================
Setup at SS                                   +11.0 ps          +85.1 ps          +32.0 ps
Hold at FF                                    +4.8 ps           +4.8 ps           +2.2 ps
Power at TT on the workload                   142.75 mW         128.67 mW         126.44 mW
Standard cells                                44.04 mW          39.65 mW          37.46 mW
Lane registers                                4.49 mW           4.05 mW           3.99 mW
Other registers and lockup latches            16.91 mW          15.22 mW          14.57 mW
Clock buffers and leaves                      8.42 mW           7.58 mW           7.43 mW
Clock gates                                   0.09 mW           0.08 mW           0.08 mW
Hold buffers                                  1.54 mW           1.38 mW           1.50 mW
Port buffers                                  0.50 mW           0.45 mW           0.52 mW
Other logic                                   12.09 mW          10.89 mW          9.38 mW
Memories, Liberty                             58.70 mW          53.02 mW          52.98 mW
Memories, power.macro_mw                      40.01 mW          36.00 mW          36.00 mW
Static IR drop, worst rail                    2.01%             1.81%             1.83%
``clk_core`` at SS, insertion and skew        276.4 to 331.6,   the same          279.4 to 319.6,
                                              55.3 ps                             40.1 ps
``clk_core`` at FF, insertion and skew        189.2 to 233.3,   the same          192.7 to 229.9,
                                              44.1 ps                             37.1 ps
``clk_reg`` at SS, skew                       2.6 ps            the same          5.2 ps
Sign-off latency, skew, slowest edge at TT    304.1, 51.6,      the same          293.4, 40.2,
                                              39.0 ps                             38.7 ps
Port registers from the mean, SS and FF       8.3 and 8.1 ps    the same          7.4 and 9.7 ps
Port skew, sign-off                           11.1 ps           the same          10.3 ps
Lane slices, registers on site                3,192 of 3,192    3,192 of 3,192    3,192 of 3,192
Lane slack spread                             2.6 ps            2.6 ps            6.1 ps
Hold cells                                    7,895             the same          8,216
SLVT share                                    7.05%             the same          3.05%
Spares                                        1,609 (2.13%)     the same          1,635, 27 used
Cells, synthesized and placed                 58,715, 75,504    the same          58,413, 74,418
Run time, largest process                     1:09:31,          the same run      56:32, 14.7 GiB
                                              13.7 GiB
============================================= ================= ================= =================

At the same clock, release 1.4 takes 2.2 mW more in the standard cells than 1.3. The other logic
takes 1.5 mW of it: synthesis at 666.6 ps and the repairs at 1.5 GHz give larger and faster cells
(SLVT 7.05% against 3.05%). The other registers take 0.65 mW, mostly the 1,028 stream port
registers, which now take a clock edge in every ready cycle instead of every accepted beat. The
wider tree (55.3 ps of skew against 40.1 ps, since the port registers now stand at the west and
east edges) takes 0.15 mW. Hold cells fell by 321 and 0.12 mW. At 1.5 GHz every dynamic part
scales by 1.5 / 1.35 and the leakage (1.91 mW, 1.8 mW of it in the memories) does not, which
gives 142.75 mW against the goal of 145 mW.

Manifest
--------

``build/flow/views/MANIFEST.txt`` of the release run, which ``make views`` writes::

  # Hand-off views of sfs, built from commit 6edbdc2bbb37621939c963ab2e3bc3dc03e898d6
  # file size_bytes sha256
  sfs.def 158780217 5ee08d935fdb36b096c33a1d588ccfd2b84bc1cf7ee62c8ea4cc777b655a936d
  sfs.gds 160244786 7f9fc961723c87737e158ab4dd696bd41f090fc8fcc6b3545cf9b255148c575c
  sfs.lef 3370783 363c856ba16d5f3f5170937ddadffe9026306e52e329ca813872cdac4da9935d
  sfs.spef 152299809 f8ab4bae218c210c4843fb001d875324183d32b1c906d3ea9a356c3a0b451891
  sfs.v 12607901 7967644fcf6e5495d911cc8783de9a8ed964ab43efd85e4791f51be51a930ccf
  sfs_1500_func.sdc 741851 5972804dfe3d11365084ea8857286b0b71a0604ee00115163a82559b2a912471
  sfs_fast.lib 3979810 c34d46a26964f15b42787fb39e08921de661e9badfc98dad52481843b0709cc5
  sfs_func.sdc 741851 326528d0c503b6459f8689b869086cd2d965c02eb10b784255550559bfd333b7
  sfs_shift.sdc 716537 e54c62b12f43f95cc18d09ee216221d66712ab0b7eebd4fb5556c2bfc4e86823
  sfs_slices.def 24867778 b7de0ac7df0bdc30ac839f2a484f943b399198840d5929346ef2353dc408007f
  sfs_slow.lib 3940090 9dc1e58175a31bb7e2c2bb536282addfb95bd98501527196703f66cb74338f91
  sfs_spares.txt 97293 2cf5c3ffad1b1bb7dccf4b9f2d1ea358e88230fb724a599344347467d4fc27de

One pair of timing models serves both grades (integration notes, section Speed grades).
