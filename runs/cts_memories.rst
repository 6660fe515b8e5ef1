Clock tree: memories on the register tree
=========================================

The plan hangs the 14 memory clock pins on the register tree rather than on a
tree of their own. The stage frees the pins before the tree builder runs and
joins them to the built tree afterwards. These runs used the trunk and SLVT
clock cells of the trunk record, placement estimates, at SS and FF.

Runs
----

The first run joined each memory's clock pin to the leaf net whose buffer
stood nearest. The memories' Liberty gives their clock pin 25 fF, as much as
fifty register clock pins, and some leaves were shallow ones, so the memories
spread from 262 ps to 382 ps. Two memories on one BUFx6f leaf gave

::

    27   67.9  100.2   58.3  775.9 v clkbuf_leaf_131_clk_core_trunk_0_clock6765/Y (BUFx6f_ASAP7_75t_SL)
    an: clk_core slow 18274 sinks, insertion 261.6 to 382.5 ps, mean 340.1, skew 120.8 ps

The second run gave each memory a buffer of its own on a tree net one level
above the register leaves, but let only one memory use each net. The eastern
memories then went to nets up to 325 um away and arrived up to 157 ps late.

The third run let memories share a net, took nets that lead the clock's mean
by 15 to 60 ps, about one buffer, and sized each memory's buffer to come
nearest the mean. Three memories on one net still slowed that net's own
registers (insertion up to 373 ps at SS, skew 54 ps at FF). The tree builder's
own repair of a standing tree (run with the scripted cells held) took that
back:

============================================ ============== ======== ========
Run (clk_core, placement estimate)           Insertion SS   Skew SS  Skew FF
============================================ ============== ======== ========
Memory pins on the nearest leaf net          262 to 382     120.8    81.7
Own buffer, one memory a net                 329 to 496     167.5    137.0
Own buffer, nets shared                      329 to 373     44.7     54.4
Own buffer, nets shared, tree evened out     328 to 363     35.2     39.3
============================================ ============== ======== ========

Decision
--------

Each memory gets a leaf buffer of its own on the nearest tree net that leads
the clock's mean by 15 to 60 ps, sized from BUFx4 to BUFx16f, and the standing
tree is then evened out with the lane spine, the trunks and the memory buffers
held. In the first full flow that reached GDS every memory lay within 5.1 ps
of the mean at the clock tree stage, and the routed tree's insertion with the
memories counted was 278 to 315 ps at SS.

Not checked
-----------

The memories' clock pin load and internal timing come from their typical
Liberty, so every figure that includes them is an estimate.
