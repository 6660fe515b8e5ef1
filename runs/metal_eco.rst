Metal-only ECO
==============

The metal-only ECO changes the logic of a routed layout by wiring up spare
cells that the layout already holds. Every cell keeps its master, site,
orientation and placement status, so only the metal above the cells changes.
You describe the change as a patch, a plain text file of connections. The
stage ``flow/metal_eco.tcl`` applies it to the routed database of a base
build, checks the patched netlist, routes again only the nets that the patch
touched, and writes a new final database with its DEF, netlist, parasitics,
scan chain lists and a short report. ``make metal-eco`` then merges the new DEF
into a GDS.

The spares are placed in groups by the layout flow. A control group
``spare_gNN`` holds two scan flops (``_ff0``, ``_ff1``), ``_nand0``,
``_nor0``, ``_inv0``, ``_inv1``, ``_aoi0``, ``_oai0``, ``_ao0``, ``_xor0`` and
``_buf0``, all RVT. A lane group ``spare_laneNN`` holds ``_ff0``, ``_nand0``,
``_nor0``, ``_inv0``, ``_aoi0`` and ``_xor0``. Each group has a tie-low cell
``_lo`` on the net ``spare_gNN_zero`` (or ``spare_laneNN_zero``) and a
tie-high cell ``_hi`` on ``spare_gNN_one``. Every spare input is on the zero
net, every spare output is open, the spares are FIRM, and no spare flop is in
a scan chain. The build folder's ``spares.txt`` lists them.

Writing a patch
---------------

A patch holds one statement a line. A ``#`` starts a comment, and blank lines
are allowed. Any other line is an error, and the whole patch is then refused.
The statements apply in order.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Statement
     - Effect
   * - ``use SPARE LABEL...``
     - Takes the spare cell SPARE. The label is free text that says what the
       cell becomes, and it is printed in the report.
   * - ``disconnect INST/PIN``
     - Takes the pin off its net.
   * - ``connect INST/PIN net NAME``
     - Puts an open pin on the existing net NAME.
   * - ``connect INST/PIN new NAME``
     - Creates the net NAME and puts the pin on it. Later lines name it with
       ``net NAME``.
   * - ``connect INST/PIN pin INST2/PIN2``
     - Puts the pin on the net that INST2/PIN2 is on when the line is applied.
   * - ``scan SPARE after INST``
     - Puts the spare flop into the scan chain of INST, right after INST.

The following rules hold for every patch:

- A spare's pins may change only after a ``use`` line above has taken it, and
  each spare is taken once. Pins of base cells may always change.
- A spare can be taken only while it is free, with every input on its group's
  zero net and its output open. A spare that an earlier ECO used is therefore
  refused when the ECO's output serves as the next base.
- Tie cells are not taken. To tie a pin high, connect it to
  ``net spare_gNN_one``.
- A pin must be disconnected before it is connected again. This also holds for
  the tie connections of a spare, which only ``disconnect`` lines remove.
- Instance and net names are written as the netlist gives them, with or
  without the backslashes before brackets.

For ``scan SPARE after INST``, the spare's ``SI`` must already be
disconnected, and its ``CLK`` and ``SE`` must be connected by the patch. The
spare's ``SI`` goes on the net that feeds the next element of the chain, after
any hop buffers. That element is the next flop's ``SI``, a lockup latch's
``D``, or, after the last flop of a chain, the input of the buffer that drives
``scan_out``. The next element then takes its scan input from the spare's
``QN``. Because ASAP7's scan flop has only ``QN``, which also drives the
function, a ``QN`` that the patch has already connected keeps its net and
loads, and the hop joins that net. An open ``QN`` gets a new net named
``SPARE_scan``. The spare takes the next position in the chain, and every
later position of that chain moves up by one.

The example below puts two inverters on the scan hop into a read register.

::

    use spare_g00_inv0 first inverter on the hop into read_register[111]
    use spare_g00_inv1 second inverter on the hop into read_register[111]
    disconnect spare_g00_inv0/A
    connect spare_g00_inv0/A pin u_backend.g_plane[0].read_register[111]$_DFF_P_/SI
    connect spare_g00_inv0/Y new eco_hop_inverted
    disconnect spare_g00_inv1/A
    connect spare_g00_inv1/A net eco_hop_inverted
    disconnect u_backend.g_plane[0].read_register[111]$_DFF_P_/SI
    connect u_backend.g_plane[0].read_register[111]$_DFF_P_/SI new eco_hop_restored
    connect spare_g00_inv1/Y net eco_hop_restored

Running the stage
-----------------

The base is a build folder that holds ``final.odb``, ``scan_chains.txt``,
``scan_order.txt`` and ``spares.txt``. Give make the base, the patch and a new
folder for the result, and pin the thread count.

::

    make metal-eco ECO_BASE=build/flow ECO_PATCH=eco/change.eco ECO_BUILD=build/metal_eco TOOL_THREADS=4

``ECO_BUILD`` defaults to ``build/metal_eco``. The stage's log is
``metal_eco.log`` in that folder, and every check that fails prints a line
that starts with ``metal_eco: FAIL`` and stops the stage. With
``ECO_CHECK_ONLY=1`` in the environment the stage stops after the static
checks, before any routing, and writes no output.

The stage runs these steps:

1. It reads the whole patch and refuses it if any line cannot be parsed.
2. It opens the base at the slow and fast corners, reads the spare plan and
   the scan chains, and records every instance (name, master, location,
   orientation and placement status, taps and fillers included) and the wires
   of every net.
3. It applies the statements in order. Kept cells and nets of the lanes
   refuse new connections, so their marks are lifted for the edit and put
   back before the database is saved.
4. It checks the patched netlist statically (see the table below).
5. It takes up the wires of the touched nets, closes the incremental global
   route, and routes them in detail. No repair, sizing, buffering or
   placement runs, and the cell check fails the stage if the router adds a
   cell of its own.
6. It checks the routed result, then extracts and times both corners and
   both modes exactly as the finish stage does, with the same report lines
   (``final: ...``) and report files.
7. It writes the outputs.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Fails when
   * - parsing
     - a line is not one of the statements above
   * - statements
     - a name, pin or net is missing, a pin is already connected, a new net
       exists, a supply net is named, or a spare's pin changes before its
       ``use`` line
   * - spares
     - a ``use`` names a cell that is not a spare of the plan, is not FIRM,
       is a tie cell, is not free, or is taken twice
   * - drivers
     - any net has two drivers, or has loads and no driver
   * - inputs
     - any input pin of any cell is open
   * - loads
     - a used spare drives no load
   * - scan
     - a ``scan`` names a cell that is not a scan flop or not in a chain, the
       spare's ``SI`` is still connected, the two flops are not clocked from
       one clock port with one polarity, or the spare's ``SE`` does not come
       from ``scan_en``
   * - routing
     - the router leaves a violation or stops, the rule checker over the
       whole die finds a violation, or a touched net has no wires
   * - cells
     - any cell is moved, resized, added, removed or given another placement
       status
   * - wiring
     - the wiring check of the finish stage finds an open or a dead end

The stage counts every net whose wires changed, not only the touched nets,
since the router may move a neighbour's wires to make room. It reports
slack but does not judge it, because the ECO's own sign-off does that.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Output in ``ECO_BUILD``
     - Content
   * - ``final.odb``, ``final.def``
     - the patched and routed layout
   * - ``final.v``
     - the netlist without taps and fillers
   * - ``final.spef``
     - the extraction of the new wires, read by every corner and mode
   * - ``scan_chains.txt``, ``scan_order.txt``
     - the chains with the spare flops in place, in the stitching format
   * - ``spares.txt``
     - the spare plan, copied from the base for the next ECO
   * - ``metal_eco.rpt``
     - statements, spares used with their labels and slack, nets touched and
       rerouted, cell changes, router and rule violations, worst setup and
       hold in each corner and mode, and the run time
   * - ``final_*.rpt``
     - the finish stage's timing, limit and rule reports
   * - ``final.gds``
     - the GDS merge of ``final.def`` (``make metal-eco`` only)
   * - ``metal_eco_failed.odb``
     - the routed database when a routed check failed, for diagnosis

``make metal-eco-selftest ECO_BASE=...`` runs the static checks on every
patch in ``tests/cases/metal_eco``. Each case names the failures that it
expects in ``# expect:`` lines, or ``# expect: pass``. A bad case passes the
test only if the stage fails with a ``metal_eco: FAIL`` line for every
expectation, and the good case only if the static checks pass. The cases
name ``spare_g00``, ``spare_g01`` and ``spare_lane05`` and a few registers of
the RTL, so they hold on any base with the spare plan.

Results
-------

The stage was developed on a scratch copy of the release 1.1 routed layout.
A scratch script, which is not kept, placed three groups on free sites
(``spare_g00`` and ``spare_g01`` with the control set, ``spare_lane05`` with
the lane set), tied them as the plan does and routed their tie nets. The
final runs used the first routed build with the spare plan (74,418 cells,
135 groups), copied into a work folder. Every run used 4 threads and the
stage as committed. The patches were ``good.eco`` from the test cases (two
inverters on a backend scan hop, a spare flop stitched after the same
register, and a NAND and an inverter on a scan hop inside lane 5), a scratch
patch that put one flop after the last flop of chain 5 and one before its
first lockup latch, and the rehearsal patch
``tests/cases/eco_rehearsal/change.eco`` (revision bits of the ID register and
a new sticky status bit, with one spare flop on each clock).

.. list-table::
   :header-rows: 1
   :widths: 26 9 8 10 10 10 9 9 9

   * - Run
     - Lines
     - Spares
     - Nets touched (new)
     - Nets rerouted
     - Router violations
     - Stage (s)
     - SS setup WNS (ps)
     - FF hold WNS (ps)
   * - scratch, ``good.eco``
     - 29
     - 5
     - 12 (5)
     - 12
     - 0
     - 65
     - 31.1
     - 2.1
   * - scratch, chain ends
     - 15
     - 2
     - 9 (2)
     - 9
     - 0
     - 67
     - 31.1
     - 2.1
   * - spare build, ``good.eco``
     - 29
     - 5
     - 12 (5)
     - 12
     - 0
     - 68
     - 31.3
     - 2.1
   * - spare build, rehearsal
     - 120
     - 17
     - 43 (17)
     - 43
     - 0
     - 69
     - 27.5
     - 2.1

The bases had 31.1 ps (scratch) and 31.3 ps (spare build) of setup slack at
SS and 2.1 ps of hold slack at FF. The lines column counts statements, not
comments or blank lines. No run moved, resized, added or removed a cell, and
in no run did the router move a neighbour's wires. The detailed route itself took 2.1 to 3.0 s, and
the extraction and the clock and timing reports most of the rest. The GDS
merge took another 17 to 20 s. The self-test took 99 s on the scratch base and
113 s on the spare build, the latter beside a sign-off run.

In the rehearsal run the worst setup path at SS ends at
``u_frontend.u_coef_fifo.done_beat[0][7]`` as in the base, but now starts at
another head register and passes ``_051062_``. The patch takes both the
input and the output net of that gate to ``spare_g16_nor0``, 2 um away, and
with the two extra loads this path became the worst, at 27.5 ps against the
base's 31.3 ps:

::

    3    2.9   21.3   41.2  440.9 v _051052_/Y (OR2x2_ASAP7_75t_L)
    4    2.9   39.2   21.1  462.0 ^ _051062_/Y (NOR2x1_ASAP7_75t_SL)
    ...
                             27.5   slack (MET)

The worst hold slack through a used spare was 18.0 ps (``spare_g22_ao0``
and the status bit logic behind it). The spare flop stitched after
``read_register[111]`` in the scratch run had 2.8 ps of hold slack on its hop
at FF in shift mode, close to the repair margin of 2 ps, because the hop has
no delay cell.

Three comparisons outside the stage agreed with its counts. A comparison of
the NETS sections of the base and output DEFs found exactly the rerouted nets
that the stage reported (12, 12 and 43 on the runs above). The sign-off
command's ``frozen`` check, which compares placement, base layers, pins and
outline with the base DEF, and its ``routing`` check passed on the rehearsal
output, with ``cells_moved``, ``cells_resized``, ``cells_added`` and
``cells_removed`` at 0, ``nets_rerouted`` at 43 and no open among 80,429
signal nets. They passed on the first scratch run as well, with 11 nets
rerouted, the stage's own figure for an earlier form of ``good.eco``. Its
``antenna`` check has nothing to judge on this kit, whose rules hold no
antenna limits. A scratch trace of every scan chain through the netlist, from
``scan_in`` to ``scan_out`` through hop buffers and inverter pairs, found each
chain in the order that the written ``scan_order.txt`` gives, in both bases
and in the scratch and spare build outputs (18,960 to 18,962 hops, none
wrong).

The self-test passed on both bases: the good patch passed the static checks,
and all 13 bad patches failed with their expected lines. The test itself
failed, as it must, when a case expected the wrong outcome. The checks that
no case in the folder reaches were seen to fail once in scratch runs: a spare
reused on the output of an ECO (not free), a spare left out of the plan, a
spare made PLACED, and, in a scratch copy of the stage that moved a filler,
resized a spare flop and took up one touched net's wires after the route, the
cell, rule, wiring and unrouted checks.

What failed on the way
----------------------

The database refuses to connect or disconnect a pin of a kept cell, and the
lane cells, the lane nets and the plan's non-flop spares and tie nets are all
kept. The stage lifts the mark of each cell and net that it edits and sets it
again before saving. A resize of a kept spare in the fault run was refused the
same way, so that run resized a spare flop instead.

The slack through the used spares first came out as "none" for every spare,
because the pin slack is given in the constraints' unit (ps) and the stage
took it for seconds.

The first committed stage gave the detailed route an option of the team's
router that cures antennas with metal alone. It is not an OpenROAD option,
so it was dropped. Without it the four runs above gave the same wires, net
for net in the DEF, and the figures in the table come from the runs without
it. The DEF, sign-off and chain comparisons above were made on the outputs
with it.

The first make rule put the environment settings after the timing wrapper,
which then tried to run them as a command. They now go through ``env``.

The lane group of the plan has no buffer, so the good patch's lane hop uses a
NAND with both inputs on the hop as its first inverter.

Not checked
-----------

The scan shift simulation was not run on any output. Its script counts every
scan flop of the netlist into the chains, and the unused spare flops are in
no chain, so it fails on every base with the plan, ECO or not. An ECO that
adds a flop to a chain of the longer length also leaves the chains differing
by two flops, against the rule of one. No equivalence proof or gate-level
bench was run on an ECO netlist, and no whole sign-off. The known failure of
a detailed route on a routed block that stops on a pin with no access point
was not met in these runs; the stage would stop with a ``metal_eco: FAIL``
line, and no retry is built in.
