Partition routing
=================

Global route of run P6 (``flow/scripts/grt.tcl``, M2 to M5, a layer adjustment of 0.2) left the
partition congested, and every overflow lay in the south half, where the eight SRAMs stand::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2        776447   301977      38.89%        3 /  1 / 8888
    M3       1062174   392459      36.95%        1 /  8 / 3304
    M4        807851   164971      20.42%        5 /  1 / 10029
    M5        768502    69153       9.00%        0 /  4 / 1018
    worst slack max -389.58
    worst slack min -182.38

The placer had packed the cells to its target density of 0.62 around the SRAMs and in the 18 um
strips between the pairs, where the macros' pins also escape, and left about a third of the core
empty, since the movable cells fill only 41% of the free area. The global router also spent one
round per clock net taking off the non-default rules of congested nets, which took longer than the
routing.

Changes (P7)
------------

* Placement density 0.50 and logic strips of 22 um between the SRAM pairs.
* Non-default rules taken off every clock net before global route (the top keeps them on its trunk).
* Three rounds of rip-up instead of ten. With ten, the overflow fell to 13,204, but the detours
  took setup to -661 ps and hold to -376 ps. With three, the overflow was 30,234 and setup -225 ps.

========================  ==========  ===========  ===========
figure                    P6          P7, 10       P7, 3
                                      rounds       rounds
========================  ==========  ===========  ===========
setup after clock tree    +4.1 ps     -98.4 ps     -98.4 ps
overflow, M2              8,888       9,017        17,081
overflow, M4              10,029      2,154        13,070
overflow, total           23,239      13,204       30,234
setup after global route  -389.6 ps   -660.8 ps    -224.7 ps
hold after global route   -182.4 ps   -375.8 ps    -40.4 ps
========================  ==========  ===========  ===========

Spreading the cells cost setup at the clock tree (+4.1 to -98.4 ps): the worst paths broadcast the
sorter's insert key to its 1,024 entries, and those entries now cover more of the core. The tree's
skew of about 110 ps, between the ungated registers behind six delay buffers and the gated
branches, adds to the loss on the same paths.

The horizontal layers carry the overflow. M5 is 8% used and M3 37%, while M2 and M4 overflow.
The pins sit in the upper 36 um of the east edge and the SRAMs fill the south band, so most of
the partition's wiring runs east to west.

Detailed route
--------------

The first detailed route of P7 (``flow/scripts/route.tcl``, 8 threads) started beside the top's and
was stopped by the kernel when the machine ran out of memory, 29 minutes into its first iteration::

    Completing 60% with 29440 violations.
        elapsed time = 00:20:58, memory = 23475.87 (MB).
        elapsed time = 00:29:20, memory = 26760.45 (MB).
    /bin/bash: line 1: 13792 Killed    ( SCE_LEVEL=sce_part ... flow/scripts/route.tcl )

The top's detailed route held 21 GB at the same time, on a machine of 47 GB. The partition was not
routed again in this pass. With the overflow above, we do not expect it to route cleanly at this
size and floorplan in M2 to M5, so the next pass starts from the floorplan: the pins spread along
the whole east edge, the SRAMs away from the pin edge's rows, and the sorter's broadcast of its
insert key, which sets the worst setup paths, kept local.
