Partition clock tree
====================

The partition's tree was built by ``clock_tree_synthesis`` on the placed database of run P4
(``flow/scripts/cts.tcl``), with the clock wires estimated on M5 and the SRAMs taken off the net
before the tree is built. Latencies below are rise arrivals at the register and SRAM clock pins at
the slow corner with the 5% late derate and placement parasitics, from the ``clk`` pin with the
BUFx4 port driver of the constraints.

First tree (P5)
---------------

With a BUFx24 root, BUFx12f buffers and clusters of 20 sinks within 50 um, each SRAM was hung on
the nearest leaf net. The leaf nets took the SRAM pin and its wire, so the SRAMs were clocked up to
50 ps after the flops around them::

    253.2  network latency u_anchor.beat_positions[25]$_DFF_P_/CLK   (min)
    482.5  network latency u_store.g_macro[2].u_sram.u_macro/clk      (max)

Hold repair then inserted 5,804 buffers, most on SRAM inputs and on scan paths between flops of
different gated branches.

The tree is deep because most flops sit behind one of 137 clock gates. The tree builder puts the
gates on its macro tree, four levels below the root, builds up to three levels under each gate,
and then pads the tree of the ungated registers with a chain of four BUFx24 delay buffers to match.
The clock port itself costs 55 ps, since the BUFx4 driver sees both root buffers and their wire.

Changes
-------

* Every SRAM gets a BUFx12f of its own beside its clock pin, fed from the net that drives its
  nearest leaf buffer (P5b). Its latency then lies within the flops' range.
* ``-repair_clock_nets`` buffers the wire from the port to the root.
* The gates' clusters (``-macro_clustering_size`` and ``-macro_clustering_max_diameter``) were
  widened to 40 sinks within 150 um, which removes a level above the gates. Wider still (80 within
  300 um) made the far gates slower.

Trials of the tree alone, before repair, on the same placement:

=====  =========================================  ===========  ===========  ========
trial  settings                                   median (ps)  max (ps)     delay
                                                                            buffers
=====  =========================================  ===========  ===========  ========
P5b    own SRAM buffers, clusters 30 / 60 um      403          452          52
a      P5b and clock net repair                   398          451          52
b      a and gate clusters 40 / 150 um            357          423          18
c      a and gate clusters 80 / 300 um            398          560          --
d      b and register clusters 50 / 80 um         356          436          --
=====  =========================================  ===========  ===========  ========

Trial b became the flow's setting (P6). After repair the partition met setup by 4.1 ps and hold
by 8.1 ps with placement parasitics, with 6,809 hold buffers.

What is still open
------------------

The partition's insertion is about 360 ps against the plan's 250 ps, and its skew about 110 ps
against 40 ps. The gates' branches set both. We did not try SLVT clock buffers, a tree of our own
above the gates, or moving gates toward the root, and the hold buffers on scan paths were not
reduced by stitching the chains by clock branch.
