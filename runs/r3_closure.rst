Closure run R3
==============

R3 is ``make -k -j4 signoff ROUTES=side-by-side SIGNOFF_FLAGS=--record`` on a clean clone of commit
``50493a0`` with ``build/`` an empty link, on the same machine as R2 (15 cores, 47 GB, 32 GB swap
file). It started at 23:50 UTC and built both levels to GDS in 1 h 45 min (R2: 1 h 55 min).

What was new in ``50493a0`` against R2 (``51928be``), each from a cause read in R2:

* The partition's clock-tree views and both hold stages estimate the tree's wires on the clock
  layer, as the tree stage does. R2's clock-tree views used the platform's default clock RC and
  gave clock-to-output 56 ps later than the routed views at SS and FF, so the top was balanced
  and repaired against a partition that was slower than the one it got. Written again from R2's
  clock-tree database with the clock layer's RC, the views came within 0.4 ps (FF) and 4.6 ps (SS)
  of the routed views on average. On the same database the FF hold estimate went from -31.3 ps
  (TNS -14.5 ns) to -23.2 ps (TNS -3.4 ns).
* A placement blockage over the partition's pin band, east of the last M5 stripe pair, where
  R2's detailed route left a short and a spacing fault on two hold-buffer nets.
* ``repair_design`` keeps 20% inside the slew limit and 10% inside the capacitance limit, since
  R2's extracted slews were up to 15% over the estimates.
* Setup margin 35 ps at both levels, hold margin 22 ps in the partition (15 ps at the top).
* Every path from ``pclk`` into ``clk`` is bounded by 1,111 ps with no hold check. The handshake
  decodes the held index and operation without a register into ``u_intake`` (``sweep_starting``),
  and R2 timed those paths as synchronous (hold -89.0 ps at FF into ``u_intake.s_read_tready``).
  On R2's top database the new constraints pass ``constrained``, ``exceptions`` and ``sdc``.
* The top has an FF hold stage too (``make hold-top``), with the buffer limit at 30%.

Stage times
-----------

==========================  ====================  ====================
stage                       partition             top
==========================  ====================  ====================
synthesis                   101 s                 50 s
floorplan, grid, placement  244 s                 201 s
clock tree                  211 s                 511 s
hold at FF                  162 s                 160 s
global route with repair    1,044 s               1,348 s
detailed route              4,400 s               2,716 s
final, GDS, views           254 s                 83 s
built to GDS                1 h 45 min from the start
==========================  ====================  ====================

The two detailed routes ran side by side on 7 threads each and peaked at 31.8 GB (partition) and
21.0 GB (top), so the machine used up to 16 GB of swap while both ran.

Partition
---------

With the clock layer's RC the hold stage saw -18.1 ps at FF (TNS -2.0 ns), but its 22 ps margin
put 16,666 endpoints under repair, and it inserted 17,049 buffers (+6.1% area; R2: 11,592 at a
15 ps margin). It stopped 5.8 ps short of the margin at a score bank's ``addr_in[2]``, and hold at
FF read -6.9 ps after legalization. Global route had no overflow and read -97.7 ps before repair
(R2: -294.4 ps). Setup repair at SS did not reach its margin (``RSZ-0062``), and after hold repair
and the incremental route the stage read -30.1 ps (TNS -498 ps), hold +24.9 ps at SS. On the same
database placement parasitics read +40.9 ps, so global routing's wires cost about 70 ps on the
worst paths. The detailed route converged in 15 iterations::

    36435, 6715, 6101, 622, 155, 100, 100, 10, 9, 9, 9, 5, 5, 3, 0

The final database reads setup -45.7 ps (TNS -793 ps) and hold +19.3 ps at SS. The worst path
runs from ``u_anchor.write_valid[0]`` to ``u_store.g_macro[2]``'s ``addr_in[2]``::

    u_anchor.write_valid[0]/QN     58.1   370.3
    hold17087/Y, hold17088/Y       two FF hold buffers at the start of the path
    load_slew5389 .. load_slew5380 eight BUFx6f in a chain on the select's fanout, 30 ps each
    load_slew3064 .. load_slew3056 eight more after _095485_ (NOR2x2)
    hold9812/Y (BUFx3)             50.5  1335.7, 112 ps of slew into the macro pin
    addr_in[2]                     65.9  1401.6   required 1355.9   slack -45.7

The SRAM's 50 ps hold requirement draws hold buffers onto its address and data paths, and
``repair_design`` buffers the high-fanout selects as chains of single buffers rather than trees.
Both cost setup that repair at global route could not take back. The partition's IR drop rose
too, but partition run R4 reads the same drop with a third of the hold buffers, so they are not
its cause (``runs/r4_partition.rst``).

Top
---

The top balanced its branches against the corrected views: the partitions' registers at
551.7 ps on average from the clock pin (R2: 590.5 ps). The clock-tree stage read setup +2.5 ps
and hold +13.2 ps at SS (R2: -38.8 and +11.9 ps). The FF hold stage found 7,055 endpoints at
-23.8 ps (TNS -12.0 ns) and inserted 9,430 buffers, ending at -6.4 ps after legalization. Global
route had no overflow (R2: 96), read -187.3 ps before repair and +8.9 ps after, with hold
+17.1 ps at SS. The detailed route converged in 8 iterations in 45 min::

    21250, 3548, 2613, 54, 10, 9, 9, 0

The final database reads setup -41.4 ps and hold +4.1 ps at SS. The worst path runs from
``u_lookup.u_index.beat_id[1]`` (clocked at 671.3 ps, on the north band's branch) to
``u_lookup.u_result.positions[19]`` (545.7 ps), so 126 ps of the top's skew works against it,
and its last net has 313 ps of slew at the flop.

Sign-off
--------

The sign-off runs used the pending list of ``50493a0``, which still held R2's rows. A check that
now passes under a pending row fails with ``remove the row``, as the partition's routing and lvs
and the top's drc did. Those rows are removed since. The partition::

    SIGNOFF FAIL sce_part (not signed off): 23 passed; failed: routing, ir, lvs; open: slack, electrical

=====================  =====================================================================
check                  result
=====================  =====================================================================
routing, lvs           pass; fail only on R2's pending rows
slack (open)           setup -45.7 ps at SS (82 endpoints); hold -6.7 ps at FF on one
                       endpoint (score bank 2 ``addr_in[2]``), met at SS and TT
electrical (open)      14 pins over the slew limit at SS and TT, 43 at FF (R2: 292, 112 and
                       129); 0.519 ns at SS on the two loads of ``_095374_`` (store macro 3's
                       write data), the rest the run sorter's clock-gate test enables
ir (fail)              0.887% on VDD, 0.848% on VSS against 0.75% (R2: 0.704%)
goals                  PASS: the die's area now reads from the layout figures
drc, mutants           PASS
=====================  =====================================================================

The top::

    SIGNOFF FAIL sce_top (not signed off): 22 passed; failed: ir, drc, clocks; open: slack, electrical, levels, goals

=====================  =====================================================================
check                  result
=====================  =====================================================================
drc                    its own items pass; fails only on R2's pending row
slack (open)           setup -41.4 ps at SS (211 endpoints); hold -1.4 ps at SS, -14.8 ps at
                       TT and -27.5 ps at FF (189 endpoints, ``m_idx_rdata`` into
                       ``u_lookup.u_index.beat_data``)
electrical (open)      15 pins over the slew limit at SS (0.401 ns on ``input328/Y``), 2 at TT,
                       7 at FF (R2: 410, 60 and 72)
clocks (fail)          port-register skew 74.9 ps at SS against 55.6 ps, with
                       ``u_lookup.u_index.beat_last`` at 644.2 ps against a mean of 569.3 ps
ir (fail)              2.255% on VDD against 2.25% (R2: 2.073%)
goals (open)           ``die_aspect`` is the formula ``width_um / height_um``, and the command
                       writes ``die_width_um`` and ``die_height_um``
levels (open)          the partition's run fails
lvs, routing, rtl      PASS
=====================  =====================================================================

Flat timing and own checks
--------------------------

``make flat-timing`` on the final netlists and SPEF of both levels (SS 4.3 min, FF 4.0 min)::

    setup SS      -81.1       -5241.9     541   path delay 480.5, clk -81.1, pclk 4515.0
    hold  SS       13.3           0.0       0   clk 13.3, pclk 25.1
    hold  FF      -20.7       -1099.0     169   clk -20.7, pclk 13.4
    insertion, clk port to any sink               686.9    595  over
    skew across both levels                       130.3    100  over
    skew inside u_part0                            66.1     40  over
    spread of the partition clock pins             14.2     15

The worst setup path runs from ``scan_in[10]`` through the top's input buffer ``input316``
(214 ps of slew, 325 ps of wire to ``u_part2``) and four of the partition's hold buffers. The
top was built against the partition's clock-tree views, which are written before the hold stage,
so it saw that input without them. The partition budgets hold at all four placements, with at
least 28.1 ps left inside a partition.

================================  =======================================================
check                             result
================================  =======================================================
``make scan-shift-part``, -top    PASS, 4 of 4 and 21 of 21 chains
``make reset-x-part``, -top       PASS
``make targets-part``, -top       PASS (SLVT 0%, final utilization 59.9% and 55.8%)
``make check-pin-tables``         FAIL on the tables of ``51928be``: the pin places moved by up
                                  to 6.4 um within the band. Written again from R3 since
``make flat-timing``              FAIL, figures above
``make ir-sum``                   FAIL, 3.143% per rail (0.887% + 2.255%) against 3%
================================  =======================================================

The partition's SRAMs stand +5.9 to +40.5 ps after their partition's register mean in flat
timing. On R3's clock-tree database with the clock layer's RC the partition's registers spread
from 264.2 to 345.4 ps at SS (mean 317.9 ps) and its SRAMs from 333.1 to 350.2 ps.

The sign-off command wrote its record into the clone's ``runs/signoff.csv``. The committed record
stays R2's, the release's.

What R3 leaves for the next run
-------------------------------

* Take the partition's hold margin back, now that the estimate is not pessimistic, and repair
  the SRAM pins' hold next to the macro rather than at the launching register (R4 tried 10 ps).
* Write the partition's clock-tree views from the hold stage's database.
* Buffer the high-fanout selects as trees, or duplicate ``u_anchor.write_valid`` where the report
  shows it.
* Clock the index port's registers from a branch that lands with the other port registers.
