Runs
====

Every run that decided something, newest last. Timing is at the slow corner (SS, LVT first) with
5% derate and 33 ps setup uncertainty, before the clock tree. Area is standard-cell area without
macros. Stages not reached are marked with a dash.

=====  ==========================  ===============  ========  =========  ======  ========  =====  ============
run    design                      stage            WNS (ps)  TNS (ns)   hold    overflow  DRC    cells / area
=====  ==========================  ===============  ========  =========  ======  ========  =====  ============
P1     partition, 8 lanes          placement        -15.7     n/a        --      --        --     127,432
P2     partition, 4 lanes (a)      placement        -323.6    -323.7     --      --        --     101,373
P3     partition, 4 lanes          placement        +5.2      0.0        --      --        --     76,642 / 17,433 um2
T1     top, partitions as views    placement        +20.1     0.0        --      --        --     47,061 / 7,105 um2
P4     partition, buffers removed  placement        +8.7      0.0        --      --        --     76,634 / 11,748 um2 (b)
T2     top, plan's partition order placement        +14.6     0.0        --      --        --     47,061 / 7,105 um2
T3     top, 8 um north band        placement        +27.5     0.0        --      --        --     47,061 / 7,105 um2
P5     partition, first tree       clock tree (c)   +13.6     0.0        +0.35   --        --     83,253
P6     partition, gate clusters    clock tree (c)   +4.1      0.0        +8.1    --        --     83,988
=====  ==========================  ===============  ========  =========  ======  ========  =====  ============

(a) with an unfinished version of the run merge in the tree.
(b) cell area after the scan swap.
(c) after timing repair, with propagated clocks and placement parasitics.

Records:

* :doc:`p1_first_synthesis` (P1 to P3)
* :doc:`t1_top_placement` (T1 to T3)
* :doc:`p5_partition_clock_tree` (P5 and P6)
