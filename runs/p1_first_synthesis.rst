First synthesis and the choice of LANES
=======================================

We synthesized the partition at 8 lanes with the flow's synthesis (ORFS, ``SYNTH_ARGS = -noabc``,
empty adder map, LVT, WC corner) and counted cells per module. The total was 127,432 cells against
the estimate of 26,000 and the ceiling of 52,000, whose size check allows 78,000.

==========================  =========
module                      cells (P1)
==========================  =========
select                      41,733
run merge                   17,848
run former                  12,378
minimizer                   10,814
backtrack                   9,720
hash                        6,227
gain units (9 of 1,846)     16,614
other                       12,098
==========================  =========

The select held a parallel prefix of the skip counter over all 31 older candidates, and the merge
a 32 x 32 order matrix of its run heads. Both bought rate that 4 lanes do not need. We set
``LANES`` to 4, which the plan allows and which comes nearest the estimate, rewrote the select as
a newest-first scan of four candidates a cycle over the 8-cycle slot, and the merge as a scan of
five heads a cycle. Backtracking keeps a chain's end as a slot instead of its positions, and the
record queue is two deep.

==========================  ==========  ==========
figure                      P1          P3
==========================  ==========  ==========
lanes                       8           4
cells                       127,432     76,642
select                      41,733      5,492
merge                       17,848      6,762 (a)
placed WNS (ps)             -15.7       +5.2
global placement time (s)   2,190       213
==========================  ==========  ==========

(a) from a flow-like synthesis of the merge alone.

P2 ran with an unfinished merge in the tree and failed by 323.6 ps on the merge's scan group to
its anchor register::

    Startpoint: u_merge.scan_group[1]$_SDFFE_PP0P_
    Endpoint: u_merge.an_anchor[22]$_DFFE_PP_
    -323.6   slack (VIOLATED)

The finished merge splits the scan into two pipeline stages. At P3 the worst path runs from the
chaining unit's phase counter to a lane's query register and meets with 5.2 ps to spare. The
partition is now 222.0 x 167.4 um instead of the plan's 163.5 x 122.7 um, from the measured mean
cell area of 0.1533 um2.

Not checked in these runs: hold, the clock tree, routing and the shift mode.
