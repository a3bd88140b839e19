Closure run R8 (release 1.1)
============================

R8 is one ``make -j4 signoff ROUTES=side-by-side SIGNOFF_FLAGS=--record`` on a clean clone of
commit ``f3f17fe`` with build/ empty (a link to an empty folder under /var/cache), followed by
``signoff run signoff/NAME.toml --release --out build/signoff/release_NAME`` on each level. It
started at 18:26:22 and the make ended at 22:19:39: **3 h 53 min** of wall time for both levels
from synthesis to GDS, both sign-off runs and the own checks, with the partition's ECO stage in
the chain. The machine had 15 cores, 47 GB and a 32 GB swap file.

The make exits 1, since ``make flat-timing`` fails. Its verdicts::

    SIGNOFF PASS sce_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN sce_top (not signed off): 27 passed; open: slack, goals; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable in a ``--record`` run; it wrote the figures to ``runs/signoff.csv``,
which is committed with this record.

Time line
---------

The stage times come from the make's log and the stamps that ``scripts/stage.sh`` writes.

=====================================================  =================  ==================
stage                                                  partition          top
=====================================================  =================  ==================
synthesis to placement                                 18:26 to 18:33     18:26 to 18:38
clock tree, FF hold stage                              1 min 24 s, 75 s   3 min 55 s, 136 s
global route with repair, ``grt_hold``                 603 s, 70 s        523 s, 125 s
detailed route (7 threads, side by side)               18:47 to 20:07,    18:55 to 19:52,
                                                       80.6 min, 29.6 GB  57.0 min, 21.6 GB
ECO stage                                              20:07 to 21:01     not in the chain
final, GDS, routed views                               21:01 to 21:06     19:52 to 21:04
sign-off (``-j 6`` and ``-j 10``)                      21:06 to 21:30     21:30 to 22:20
own checks, beside the partition's sign-off            21:04 to 21:24
=====================================================  =================  ==================

The make's log does not name the level of each line; each time is paired with its level by the
stamps' times.

With both detailed routes side by side the machine used up to 13 GB of swap. The partition's
detailed route and its ECO stage are the critical path (2 h 14 min together).

Repeatability
-------------

Every figure that R8 shares with R7 is equal: the top's clock tree (-4.74 ps), global route
(+20.35 and +20.98 ps after each round of repair), the partition's ECO (the same 5 buffers on the
same 14 nets), and every sign-off and flat-timing figure below. R7 came from the same stages run
in two makes with the ECO copied in, so R8 shows that the chain gives them in one clean make.

Partition
---------

=======================  ===========================================
check                    R8 (equal to R7)
=======================  ===========================================
setup at SS, TT, FF      +2.5, +177.6, +216.8 ps
hold at SS, TT, FF       +10.4, +5.1, +0.1 ps
slew, capacitance        none over
IR drop                  0.393%
cells, cell area         84,486, 13,029 um2
power                    38.4 mW
=======================  ===========================================

Top
---

=======================  ===========================================
check                    R8 (equal to R7)
=======================  ===========================================
setup at SS, TT, FF      -12.1 ps (1 endpoint), +172.3, +212.8 ps
hold at SS, TT, FF       +18.0, +11.7, -2.9 ps (4 endpoints)
port-register skew       55.1 ps against 55.6 ps
IR drop                  1.722%
power                    173.9 mW
cells                    64,315
levels                   PASS (reads the make's partition run)
goals                    open on its pending row (die-aspect figure names)
=======================  ===========================================

Flat timing and own checks
--------------------------

``make flat-timing`` fails, with R7's figures: setup -12.1 ps at SS, hold +9.5 ps at SS and
-3.9 ps at FF (15 endpoints), insertion 699.7 ps, skew 113.0 ps, the partition budgets met at all
four placements. Every other own check passes: targets of both levels, the pin tables, scan shift
through 4 and 21 chains, the four-state reset check at both levels and ``make ir-sum`` (2.115%).

Release runs
------------

``signoff run signoff/NAME.toml --release --out build/signoff/release_NAME`` on each level, side
by side (``-j 4`` and ``-j 6``) after the make, beside the top ECO's sign-off::

    SIGNOFF PASS sce_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL sce_top (not signed off): 28 passed; failed: slack, goals; not applicable: frozen, antenna, rebuilt, faults

The partition's release run took 46 min and the top's 79 min (drc alone 79 min, beside two other
runs). Both ``record`` checks passed against the record that the make's runs wrote. A release run
counts open items as failed, so the top fails on its two open rows: slack (-12.1 ps setup, -2.9 ps
FF hold) and the die-aspect goal.

Top ECO stage on R8's routed database
-------------------------------------

The top's ECO stage (``eco_buffer.tcl`` with ``flow/sce_top/eco.tcl``) came after R8 had started.
It ran in a folder of its own on a copy of R8's build, at commit ``d8c591b``, with ``make eco-top
final-top`` (8 threads), where make read every stage up to the top's ``route.odb`` as unchanged.
Its first three tries stopped on faults of the new code, each fixed in a commit of its own: the
worst-slack report read a list of three paths (one per path group) as one, a search inside the
loop over hold paths freed their paths (a crash), and the hold step named a scene that loading FF
alone does not make. The fourth ran in 29 min::

    eco: before
    eco: worst max slack at slow -12.1 ps to u_lookup.u_fetch.fill_bucket[19]$_DFF_P_/D
    eco: worst SE slew 0.300 ns on u_lookup.u_result.u_position_gate.u_icg/SE, 28 SE pins over 0.28 ns
    eco: hold -2.9 ps at u_lookup.u_fetch.g_entry[41].rest_pointer[9]$_DFF_P_/D (setup 832.5 ps): 2 x BUFx2_ASAP7_75t_L
    eco: 5 data pins to pad for hold
    eco: 20 cells added or sized (...), 25 nets routed again
    eco: after
    eco: worst max slack at slow 3.3 ps to u_lookup.u_fetch.fill_bucket[2]$_DFF_P_/D
    eco: worst SE slew 0.277 ns on u_staging.u_next_gate.u_icg/SE, 0 SE pins over 0.28 ns

It sized the eight BUFx2 and BUFx3 of the last path to BUFx6f, split two test-enable nets and one
net of that path by BUFx12f, and put 9 BUFx2 before five register data pins (the four FF hold
misses and one at +4.8 ps). The detailed route went back over more than the 25 nets it opened (269
violations after its first iteration, none after its fourth), and no run stopped on DRT-1231.

The flow's ``final`` on ``eco.odb`` reads -4.3 ps at SS, on ``scan_en`` into ``u_part3``. That
path is timed only in the flow's own constraints: ``scan_en`` is 0 by case analysis in ``func``,
and ``shift`` runs at 5 ns. The ECO's own report, with SS and FF loaded, read the same path
above +3.3 ps, so the two sessions read the partition's view of ``scan_en`` apart by about 8 ps.

``signoff run signoff/sce_top.toml -j 5 --out build/signoff/sce_top_eco`` on the result, with
the partition's views, GDS and sign-off run of R8 copied in and the top's GDS written by
``scripts/gds.sh`` (96 min, beside R8's top sign-off)::

    FAIL  slack        36 of 37 items passed, 776 s
            fail pending/*: nothing fails under the pending row sce_top:slack: remove the row
    FAIL  record       14 of 19 items passed, 0 s
    SIGNOFF FAIL sce_top (not signed off): 27 passed; failed: slack, record; open: goals; not applicable: frozen, antenna, rebuilt, faults

``slack`` fails only on its pending row, which this commit removes. ``record`` compared with the
trial clone's ``runs/signoff.csv``, which was still R2's (setup -51.0 ps, hold -88.9 ps, cell
area 8,082.5 um2); R8's record, committed with this run, lies within the check's tolerance of
every figure below. Every other check passed, ``levels`` against R8's partition run.

=======================  ======================  ======================
check                    R8                      R8 and top ECO
=======================  ======================  ======================
setup at SS, TT, FF      -12.1, +172.3, +212.8   +3.3, +172.5, +212.9
hold at SS, TT, FF       +18.0, +11.7, -2.9      +18.0, +11.9, +3.5
port-register skew       55.1 ps                 55.1 ps
cells, cell area         64,315, 9,012.3 um2     64,327, 9,014.3 um2
IR drop, power           1.722%, 173.9 mW        1.722%, 173.9 mW
=======================  ======================  ======================

``make flat-timing`` on the ECO'd top and R8's partition (in the trial folder):

=========================================  ==============  ==============
figure                                     R8              R8 and top ECO
=========================================  ==============  ==============
setup at SS                                -12.1 ps (1)    +2.5 ps
hold at SS                                 +9.5 ps         +10.6 ps
hold at FF                                 -3.9 ps (15)    -4.7 ps (14)
insertion, skew                            699.7, 113.0    699.6, 113.1
=========================================  ==============  ==============

The four padded endpoints pass in flat timing. What is left at FF runs from the top's input ports
(``m_idx_rid[5]`` into ``u_lookup.u_index.beat_id[5]`` at -4.7 ps, ``s_read_tdata[62]`` and
``[9]`` into the stream intake at -2.2 to -1.4 ps). Their minimum input delay of 0 is taken from
a partition register at the clock's mean arrival (``at_mean_arrival``), and flat timing picks that
register among the partitions' real sinks with their early arrival at FF, while the top alone
reads the partition's view. The ECO's hold step times the top alone, where these pins read over
its 5 ps target. Between R8 and the trial the register that flat timing took changed (from
``u_part2/u_chain.u_select.offset_window[57]`` to ``u_part0/u_hash.low_c[5]``), and the
reference moved 0.9 ps earlier.

Not done in R8: the top's ECO stage in the same clean make, and a second clean make at the commit
that has it in the chain.
