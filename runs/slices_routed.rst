Slice results on the routed database
====================================

The plan measures the lane slices with two results on the routed design.
Every register that the slice script places must still be on its site, and
the worst setup slacks of the paths that each lane captures must agree within
20 ps. ``make check-slices`` measures both on one database and its own
extraction. It recomputes each register's site from the flow settings with the
slice script's arithmetic, then times the lanes at SS with 5% derates,
propagated clocks and the functional constraints. This record covers its first
run, on the finish stage's ``final.odb`` and ``final.spef`` in ``build/route``.

Registers on their sites
------------------------

All 3,192 lane registers (133 in each of 24 lanes) stand on their sites with
the row's orientation and are fixed. The slice script marks them FIRM, which
the DEF writes as FIXED. The recomputed columns match the slice stage's own
report, from e2 at 92.178 um to e6 at 155.682 um.

::

    check_slices: pass 3192 lane registers checked, all fixed on their sites

Lane slack spread
-----------------

Every lane meets setup, but the lanes do not agree. Lane 6 is worst at
76.1 ps and lane 22 best at 106.8 ps, a spread of 30.7 ps against the limit of
20 ps, so this result is missed.

::

    check_slices: FAIL worst lane 6 at 76.1 ps, best lane 22 at 106.8 ps, lane slack spread 30.7 ps (limit 20 ps)

The table gives each lane's worst slack and its limiting path, and the worst
slack captured by each stage column. The columns were read in a separate
timing session with the same files and settings.

==== ========== ======================== ======= ======= ======= =======
Lane Worst (ps) Limiting path            E3      E4      E5      E6
==== ========== ======================== ======= ======= ======= =======
0    96.1       threshold to e6_code     112.4   119.2   127.8   96.1
1    83.0       threshold to e6_code     107.4   83.4    162.9   83.0
2    83.9       e4_offset to e5_clamp    117.8   87.6    83.9    112.1
3    84.9       e4_offset to e5_clamp    116.6   128.5   84.9    102.9
4    83.3       e3_sum to e4_round       117.3   83.3    106.0   165.5
5    103.4      threshold to e6_code     110.7   112.1   144.5   103.4
6    76.1       e3_carry to e4_round     110.2   76.1    128.2   98.7
7    76.6       e4_offset to e5_clamp    114.1   130.4   76.6    84.2
8    76.2       e4_offset to e5_clamp    122.8   116.8   76.2    107.6
9    90.2       threshold to e6_code     98.2    102.4   139.3   90.2
10   90.9       e3_sum to e4_round       98.6    90.9    134.6   105.6
11   81.2       e3_sum to e4_round       97.6    81.2    136.6   97.5
12   92.4       e3_carry to e4_round     95.4    92.4    127.2   111.0
13   95.5       e2_code to e3_sum        95.5    120.4   150.1   98.1
14   96.9       e2_code to e3_sum        96.9    117.9   150.0   108.3
15   98.5       e3_sum to e4_round       103.1   98.5    140.5   106.8
16   82.2       e2_code to e3_sum        82.2    129.7   92.1    98.5
17   90.6       e3_carry to e4_round     112.8   90.6    109.7   95.2
18   82.1       e3_sum to e4_round       102.4   82.1    156.9   93.7
19   78.2       e3_sum to e4_round       111.6   78.2    110.1   82.0
20   89.1       e2_code to e3_sum        89.1    101.8   143.7   105.4
21   93.9       e3_sum to e4_round       120.9   93.9    160.6   162.5
22   106.8      threshold to e6_code     120.4   128.5   139.6   106.8
23   88.6       threshold to e6_code     140.6   131.3   148.0   88.6
==== ========== ======================== ======= ======= ======= =======

The E1 to E2 fan-out keeps 143.7 to 300.4 ps in every lane, well above the
multiplier stages, as the plan asks.

Cause
-----

The clock is not the cause. In every lane the E3 registers' clock arrives
between 320.6 and 322.2 ps, and the E4 registers' capture edge between 270.5
and 271.4 ps, so the lane spine holds the arrivals within 2 ps. The sites are
not the cause either, since every register is on its site.

The logic between the columns differs from lane to lane. Synthesis maps each
lane's arithmetic on its own, so the 24 copies are not the same netlist. In
the synthesized netlist the cone that feeds lane 6's E4 column has 72 cells
with seven MAJ gates, while lane 23's has 73 cells with seven AO21 and seven
NAND2 gates. The E3 cones of the five lanes compared (0, 6, 11, 22 and 23)
range from 400 to 433 cells. Timing repair then
chooses threshold flavours and sizes cell by cell. Lane 6's E4 cone ends with
14 LVT and 10 SLVT cells, and lane 23's with 7 LVT and 26 SLVT cells. The
limiting path of lane 6 (``e3_carry[6]`` to ``e4_round[16]``, 16 gates) holds
six LVT cells, where the limiting E4 path of lane 23 is all SLVT.

In a scratch timing session the LVT cells on the limiting E4 paths of three
lanes were replaced by their SLVT twins, with the wires left as extracted.
The database was not changed.

==== ================== ============= ================
Lane E4 worst as routed Cells changed E4 worst after
==== ================== ============= ================
6    76.1 ps            11            116.3 ps
11   81.2 ps            7             113.5 ps
19   78.2 ps            11            123.9 ps
==== ================== ============= ================

The flavour mix alone therefore accounts for 32 to 46 ps on these paths, more
than the whole spread. Each stage column spreads by 45 to 87 ps across the
lanes, so mending one stage alone would not bring the lanes within the limit. The lanes need the
same gates and the same flavours: one synthesized lane kept as 24 identical
copies, and timing repair that treats every lane alike. The design was not
changed here.

Sign-off database
-----------------

The check was also pointed at the database and slow-corner extraction that the
sign-off command had exported in ``build/signoff/sfs_route2``, which come from
a later routed database. All 3,192 registers were on their sites there, and
the spread was 53.6 ps (lane 3 at 30.3 ps, lane 12 at 83.9 ps), limited by
E2 to E3 paths.

Self-test
---------

``make check-slices-selftest`` runs the check on the routed DEF as it is and
then on three bad inputs. Each must fail with its own line, one that the
routed DEF does not print, and the routed DEF itself fails only on the
spread. The moved register is a copy of the routed DEF that the self-test writes with one
register shifted by one site. The late lane reads the functional constraints
with lane 11's registers derated late by 1.5.

::

    selftest: late_lane fails as it must
      check_slices: FAIL worst lane 11 at 35.9 ps, best lane 22 at 106.8 ps, lane slack spread 70.9 ps (limit 20 ps)
    selftest: missing_parasitics fails as it must
      check_slices: FAIL build/slices/no_such.spef is missing or empty
    selftest: moved_register fails as it must
      check_slices: FAIL u_lanes.g_lane[11].u_lane.e3_sum[6]$_DFF_P_ stands at 120.204 96.660 um N, its site is 120.150 96.660 um N
    selftest: PASSED, 3 cases

The DEF gives the same slacks as the database. The check takes 5 s on four
threads, and the self-test about 20 s.

Not checked
-----------

The check judges setup at SS in the functional mode only. The site check
counts taps and macros as the only fixed cells when the slice script runs, as
they are now, so a change to how that script finds its columns must be made in
the check too. A register inside a lane that the slice pattern does not name
fails the check, and none was found.
