Closure run R7
==============

R7 rebuilt both levels on a clean clone of ``7050807`` with build/ empty, with the top's return
branches fed by buffer lines from the H centre. It ran in two makes. ``make -k -j4 route-part
route-top`` started at 12:47 and ended with the top's detailed route at 15:13. After the
partition's ECO stage landed (``92c7762``), the clone was pulled and ``make -k -j4 signoff
SIGNOFF_FLAGS=--record`` ran from 15:56.

The ECO stage did not run in R7's folder. It ran from 15:04 to 15:50 in a trial folder, on a
partition ``route.odb`` whose checksum equals R7's (and R6's), with the script and Makefile of
``92c7762``. Its ``eco.odb`` and record were copied into R7's build, where make read the stage
as ``inputs unchanged``. A clean run with the stage in the chain is therefore R7's 3 h 39 min to
both detailed routes, plus 45 min of ECO, plus the sign-off.

Top clock
---------

In R6 the tree builder had moved the band's head 257 um from its driver at the H centre to its
sinks, and the wire behind it read 52 ps later extracted than estimated. The index port's
registers were clocked 117 ps after the spine's registers they feed, and every one of the top's
worst paths started at ``u_lookup.u_index.beat_id``. In R7 each head stands at its sinks' centre
and is fed by BUFx24 buffers at most 60 um apart on the trunk rule, and the band is balanced to at
or below the spine's mean. The clock-tree stage put the band 39 ps ahead of the spine by estimate
(496.7 against 536.0 ps), with no buffer added to either head.

=============================================  ====================  ====================
figure                                         R6                    R7
=============================================  ====================  ====================
clock tree, after repair                       -7.0 ps               -4.7 ps
FF hold stage: endpoints, buffers, after       7,112, 9,417, -6.4    7,255, 9,469, -6.4
global route, before repair                    -329.4 ps             -381.3 ps
after the first and second round of repair     -8.7 ps, -2.4 ps      +20.4 ps, +21.0 ps
``grt_hold``: FF hold before, buffers, after   -10.1, 1,176, +0.7    -19.6, 1,613, +14.6
global route overflow                          15                    165 (M6)
detailed route iterations, time, peak          5, 41 min, 22.6 GB    9, 47 min, 22.5 GB
final, extracted (flow)                        -100.4 ps             -12.1 ps (1 endpoint)
=============================================  ====================  ====================

The global route stage took 8 min against R6's 54, since one round of repair closed it. Its first
global route overflowed on M6 by 165, with the feed lines beside the trunk at double spacing, and
the detailed route cleared it::

    24433, 5112, 4111, 180, 33, 1, 1, 8, 0

The last setup path runs from ``u_lookup.u_index.beat_id[0]`` (band, 623.4 ps) to
``u_lookup.u_fetch.fill_bucket[19]``, through eight BUFx2 and BUFx3 from synthesis that drive
long wires at 75 to 145 ps of slew. The band's sinks still read later extracted than estimated:
the last feed segment and the band's head take 73 ps.

Partition
---------

The partition's stages up to ``route.odb`` were unchanged from R6, and the database is
byte-identical. The ECO stage (``flow/scripts/eco_buffer.tcl``) put in 5 BUFx12f on three
clock-gate test-enable nets and two nets of the gate-enable path::

    eco: worst max slack at slow -2.7 ps to u_anchor.u_word_gate.u_icg/ENA
    eco: worst SE slew 0.341 ns on u_anchor.u_word_gate.u_icg/SE, 44 SE pins over 0.28 ns
    eco: 5 buffers added (...), 14 nets routed again
    eco: worst max slack at slow 2.5 ps to u_merge.pair[0][105]$_DFF_P_/D
    eco: worst SE slew 0.259 ns on u_anchor.u_word_gate.u_icg_leaf9/SE, 0 SE pins over 0.28 ns

Its first apply run stopped on DRT-1231 at the SE pin of an untouched scan flop, and the second
routed that flop's nets with the rest. Its detailed route went over far more than the 14 nets it
had opened (341 violations after the first iteration, none after the fifth).

The partition's sign-off in the make, with the pending list of ``92c7762``::

    SIGNOFF OPEN sce_part (not signed off): 27 passed; open: rtl

======================  ===========================================  ===========================
check                   R7                                           R6
======================  ===========================================  ===========================
setup at SS, TT, FF     +2.5, +177.6, +216.8 ps                      -2.7 ps (1 endpoint) at SS
hold at SS, TT, FF      +10.4, +5.1, +0.1 ps                         met (+0.7 ps worst)
slew, capacitance       none over                                    3 (SS) and 29 (FF) pins over
IR drop                 0.393%                                       0.39%
cells, cell area        84,486, 13,029 um2                           84,481, 13,027 um2
power                   38.4 mW                                      38.4 mW
rtl                     open on its ``tool:`` row                    fails
======================  ===========================================  ===========================

The ``rtl`` check's note asks for merged or recoded registers to be listed under ``[[retimed]]``.
``u_hash.forward_mask[0]`` and ``[2]`` are merged by synthesis into ``[1]`` and ``[3]``, since
the RTL writes each pair with one value, so they are now listed there with that reason. With it,
``signoff run --only rtl`` on R7's final netlist passes (82 of 50,199 compare points rest on the
random runs) and names the ``tool:`` row as stale, so the row is removed.

Top sign-off
------------

The top's sign-off in the make, against the partition's routed views::

    SIGNOFF FAIL sce_top (not signed off): 24 passed; failed: clocks, electrical; open: slack, levels, goals

``clocks`` and ``electrical`` fail only on their stale pending rows, which are removed: the
port-register skew is 55.1 ps against 55.6 ps, and no pin is over a slew or capacitance limit.
``levels`` reads the make's partition run, which was open on the ``rtl`` row.

======================  ===========================================  ===========================
check                   R7                                           R6
======================  ===========================================  ===========================
setup at SS             -12.1 ps, 1 endpoint                         -100.4 ps, 669 endpoints
hold at SS, TT, FF      met, met, -2.9 ps (4)                        met, met, -11.4 ps (28)
slew at SS, TT, FF      none over                                    2, 0 and 0 pins over
port-register skew      55.1 ps                                      66.8 ps (17 of 394 over)
IR drop                 1.722%                                       1.79%
power                   173.9 mW                                     --
rtl, lvs, drc, routing  PASS                                         PASS
======================  ===========================================  ===========================

The FF hold misses run from the band's index registers (``u_lookup.u_index.beat_data[41]``) into
the spine's ``u_lookup.u_fetch.g_entry[41..43].rest_pointer[9]``: with the band now ahead of the
spine, paths in that direction lose hold. After the hold repair on the global routes the worst
hold at FF read +14.6 ps.

Flat timing and own checks
--------------------------

``make flat-timing`` fails: setup -12.1 ps at SS on the top's path above, hold +9.5 ps at SS
and -3.9 ps at FF on 15 endpoints (``m_idx_rid[5]`` into ``u_lookup.u_index.beat_id[5]``, and
the band's registers into the spine's). The partition budgets hold at all four placements with at
least 50.4 ps left (into ``u_part1``; R6: 97.7 ps).

========================================  ==============  ==============  ======
figure                                    R7              R6              limit
========================================  ==============  ==============  ======
insertion, ``clk`` to the latest sink     699.7 ps        672.3 ps        595
skew across both levels                   113.0 ps        132.3 ps        100
skew inside a partition                   70.3 ps         70.3 ps         40
trunk to the partition clock pins         336.7-352.3 ps  322.1-335.2 ps  290
spread of the partition clock pins        15.6 ps         13.1 ps         15
top sinks from the partitions' mean       -48.3..+64.7    -79.4..+44.3    -30..0
========================================  ==============  ==============  ======

The latest sink is now a spine register (``u_lookup.u_fetch.g_entry[40].bucket[2]``) and the
earliest top sink the band's ``u_lookup.u_index.m_idx_arid[0]``. The trunk's last buffer, which
now drives the two feed lines and the legs, takes 120 ps against 91 ps in R6, which moved the
partition pins 15 ps later. The spine's head got no balance buffer, and its sinks read 64.7 ps
above the partitions' mean at sign-off against 0.6 ps by the clock-tree stage's estimate.

The other own checks pass: targets of both levels, the pin tables against both final databases,
scan shift through 4 and 21 chains, the four-state reset check at both levels, and ``make
ir-sum`` (0.393% + 1.722% = 2.115% per rail against 3%).

The make's sign-off ran from 15:56 to 17:05: the partition's run took 24 min, and the top's,
after it, 45 min, most of it in drc.

Partition sign-off again
------------------------

With the ``[[retimed]]`` entry and the pending list of the commit that records this run,
``signoff run signoff/sce_part.toml`` on R7's databases, each time with its own ``--out``, gave::

    SIGNOFF PASS sce_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The first run wrote to ``build/signoff/sce_part_final``, and the second to
``build/signoff/sce_part``, where the top's ``levels`` check reads it. ``signoff run
signoff/sce_top.toml --only levels`` (own ``--out``) then passes and names the ``sce_top:levels``
row as stale, so the row is removed. With the pending list of this commit, the top's sign-off on
R7 is open on slack (-12.1 ps setup, -2.9 ps FF hold) and goals (the die-aspect figure names)
alone; the top's full run was not repeated with this list.

Not done in R7: the top's ECO stage, which is still out of the chain, and a clean run with the
partition's ECO stage in the same folder.
