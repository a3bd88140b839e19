Release run R2
==============

R2 is release 1.0's run: ``make -j4 signoff ROUTES=side-by-side`` on a clean clone of commit
``51928be`` with ``build/`` an empty link, on a machine of 15 cores and 47 GB with a 32 GB swap
file added for the two detailed routes. It started at 18:22 UTC. Both levels were built to GDS
from committed files in 1 h 55 min. The first sign-off call, with ``--release --record`` as the
Makefile then said, stopped at once on each level::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

So the same ``make -j4 signoff`` ran again at 20:31 with ``SIGNOFF_FLAGS=--record`` on the same
build. Every stage read ``inputs unchanged``, and only the sign-off runs and the own checks ran.
The first call's own checks were still running until 20:39, beside the second call's, in the same
build folder; the figures here are the second call's. It ended at 21:48, so the run took 3 h 26
min from an empty ``build/`` to the last check, of which 1 h 17 min was the second call. The
Makefile now names the two calls. Its summary::

    check-pin-tables: exit 2      flat-timing: exit 2       ir-sum: exit 0
    reset-x-part: exit 0          reset-x-top: exit 0       scan-shift-part: exit 0
    scan-shift-top: exit 0        sce_part: exit 1          sce_top: exit 1
    targets-part: exit 0          targets-top: exit 0

The record (``runs/signoff.csv``) is the one this call wrote.

What was new in ``51928be`` against P11b and T7:

* Hold at FF is repaired on the partition's clock-tree database in a stage of its own, with the
  FF Liberty alone loaded (``hold-part``, ``flow/scripts/hold.tcl``).
* Both dies are held at the outline of RTL freeze (``die_size``).
* The detailed routes run side by side on 7 threads each under ``/usr/bin/time -v``.

Stage times
-----------

==========================  ====================  ====================
stage                       partition             top
==========================  ====================  ====================
synthesis                   100 s                 53 s
floorplan, grid, placement  200 s                 226 s
clock tree                  109 s                 750 s
hold at FF                  102 s                 --
global route with repair    1,221 s               632 s
detailed route              4,992 s               2,379 s
final, GDS, views           194 s                 81 s
built to GDS                1 h 55 min from the start
==========================  ====================  ====================

The top's floorplan waited for the partition's placed views (5 min in) and its clock tree for
the clock-tree views (9 min in).

Partition
---------

The hold stage found 10,426 endpoints at FF with placement parasitics and inserted 11,592
buffers (+4.2% area). It stopped short of its margin at the score banks' ``ce_in``::

    Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
            0 |       0 |       0 |            0 |    +0.0% | -31.251 | -14457.653 | u_chain.u_score.g_bank[3].u_sram.u_macro/wd_in[8]
        final |       0 |   11592 |            0 |    +4.2% | -14.672 | -194.312 | u_chain.u_score.g_bank[3].u_sram.u_macro/ce_in
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

After legalization hold at FF read -11.0 ps (TNS -168 ps), against -31.3 ps before. Global
route read -294.4 ps of setup before repair (P11b: -63.3 ps), since the hold buffers were sized
against FF alone, and setup repair at SS took it to +2.9 ps with hold +16.3 ps at SS. The global
route had no overflow.

The detailed route did not converge. It started from 35,709 violations (P11b: 32,374) and ended
its 31 iterations with 2, both at the east pin band, where the ports' buffers and hold buffers
crowd the corner::

    violation type: Metal Spacing   srcs: net:VSS net:net4831   on Layer M3 at (217.209, 160.903)
    violation type: Short           srcs: net:VDD net:net6689   on Layer M4 at (217.304, 160.656)

Both nets are driven by hold buffers (``hold4835``, ``hold6693``). The router peaked at 29.8 GB
on 7 threads (P11b: 29.2 GB on 8), and its log shows the memory growing from 2.8 GB to 27 GB
through the first iteration, so the thread count does not set it.

Sign-off of the partition (``SIGNOFF FAIL``, 23 checks passed):

=====================  =====================================================================
check                  result
=====================  =====================================================================
slack (open)           setup -30.4 ps at SS (48 endpoints, ``u_merge.state[1]`` to
                       ``u_merge.pair[0][153]``); hold -6.3 ps at FF (20 endpoints, a scan
                       path ``u_run.buffer[5]`` to ``u_anchor.pending[7]/SI``); hold met at SS
                       and TT. P11b: -15.5 ps and -26.6 ps (595 endpoints)
electrical (open)      292 pins over the slew limit at SS, 112 at TT and 129 at FF, led by the
                       test enable of the clock-gate copies (0.399 ns at FF against 0.32); 6
                       over capacitance at FF
routing (fail)         the two violations above
lvs (fail)             6 of 7 items, from the short to VDD
ir (fail)              the drop now passes, and the check fails on the stale pending row
                       ``sce_part:ir``, which is removed
drc                    PASS on 79 of 391 windows
mutants                PASS, survivors 95, 99 and 107
=====================  =====================================================================

Top
---

The top's clock tree read setup -38.8 ps (TNS -5.0 ns) and hold +11.9 ps (T7: +8.1 and +12.6 ps),
with a setup skew of 367.5 ps from the index port's ``m_idx_rready`` register (623.0 ps) to the
partition clock pin (261.4 ps). Global route read 96 overflows after three rounds (T7: 0), -64.7
ps before repair and +11.2 ps after, with 809 hold buffers. The detailed route converged in seven
iterations (19,736, 2,900, 2,135, 59, 7, 7 and 0) in 40 min, with a peak of 20.7 GB. The final
database read setup -51.0 ps and hold -21.9 ps at SS.

Sign-off of the top (``SIGNOFF FAIL``, 24 checks passed), against the partition's routed views:

=====================  =====================================================================
check                  result
=====================  =====================================================================
slack (open)           setup -51.0 ps at SS (97 endpoints, ``u_merge.source[0]`` to
                       ``u_merge.g_queue[0].u_queue.read_pointer[0]``); hold -33.9 ps at SS
                       (``u_part1/lkq_tag[0]`` into ``g_boundary[1].request_tag[0]``), -62.0
                       ps at TT and -89.0 ps at FF (2,745 endpoints, ``u_regs.index[0]`` to
                       ``u_intake.s_read_tready``)
electrical (open)      410 pins over the slew limit at SS, 60 at TT and 72 at FF; one over
                       capacitance at FF
drc (fail)             6 markers of ``M4.AUX.3`` (M4 may not bend) on 389 of 1,944 windows,
                       at (218.17, 185.25), (313.19, 185.25) and (313.19, 161.76) um. These
                       are the partition's M4 short at (217.30, 160.66) um in its own frame,
                       at ``u_part0`` (MX), ``u_part1`` (R180) and ``u_part3`` (MY)
levels (open)          the partition's run ends in SIGNOFF FAIL
goals (open)           ``die_aspect`` cannot be read (``tool:`` row); ``make targets-top``
                       reads 1.495
ir                     PASS, 2.073% at the top
lvs, routing, rtl      PASS
mutants                PASS, 93.3% and 90.0% on the design's bench, survivors 13, 15, 95, 105
=====================  =====================================================================

Flat timing
-----------

``make flat-timing`` on the final netlists and SPEF of both levels::

    setup SS      -51.0       -3190.6     293   path delay 374.1, clk -51.0, pclk 4477.0
    hold  SS      -51.2       -6005.8     435   clk -51.2, pclk 21.8
    hold  FF      -89.0      -52797.8    3039   clk -89.0, pclk 2.5
    insertion, clk port to any sink               720.2    595  over
    skew across both levels                       127.3    100  over
    skew inside u_part0                            67.3     40  over
    spread of the partition clock pins             11.2     15
    trunk, clk port to u_part0/clk                338.1    290  over
    branch, u_part0/clk to its sinks              322.1    290  over
    top sinks, highest offset from the mean        93.4      0  over
    u_part1: partition share 482.1 ps over 461 ps on seq_data[26]

The SRAM clock pins land +8.0 to +38.9 ps after their partition's register mean. The partition's
share of one budget is now missed at ``u_part1`` (``seq_data[26]`` into the intake queue), where
P11b and T7 met all four placements.

Own checks
----------

================================  =======================================================
check                             result
================================  =======================================================
``make scan-shift-part``, -top    PASS, 4 of 4 and 21 of 21 chains
``make reset-x-part``, -top       PASS
``make targets-part``, -top       PASS (die 222.048 x 167.400 um, SLVT 0%)
``make check-pin-tables``         FAIL at ``51928be``: the committed tables were those of the
                                  earlier outline. Written again from R2's databases since
``make flat-timing``              FAIL, figures above
``make ir-sum``                   PASS, 2.777% per rail (0.704% + 2.073%) against 3%
================================  =======================================================

Trials on R2's databases after the run
--------------------------------------

* FF hold repair on the top's clock-tree database, in a session of its own with the FF Liberty
  alone (4 threads): from -192.8 ps over 12,269 endpoints to -137.4 ps, where it stopped at the
  resizer's buffer limit (``RSZ-0060``, 11,449 buffers). The worst endpoints left are scan inputs
  (``u_lookup.u_fetch.g_entry[17].bucket[13]/SI``), whose hold follows the top tree's spread, so
  buffers are not the fix there.
* ``flow/scripts/eco_route.tcl`` on the partition's routed database (4 threads): the two nets
  lose their wires and get new guides, and the router runs again. Its first try stopped after
  6 minutes of the first iteration with ``DRT-1231`` on a pin of a net that was not touched
  (``u_chain.u_backtrack.g_chain[2].stored_score[0]/SE``), as the router's notes on ECOs warn,
  and a retry in the same session started from a design without wires (35,160 violations after
  its first iteration), so it was stopped. The script now keeps the pin's nets and a new run
  starts from the routed database with all six nets. That run passed the pin, and the router went
  from 90 violations to 11, then 2 in each of four more iterations, in about 40 minutes on 4
  threads with a peak of 30.4 GB. It was stopped there, so the ECO does not clear the two faults:
  the nets of the pin corner need room, not a new route.

``make -j3 handoff`` in the clean clone wrote all 18 hand-off views of both levels from R2's
databases in 153 s.

Release bars
------------

``signoff run signoff/NAME.toml --release --out build/signoff/release_NAME`` ran on each level in
the clean clone after the record had been written, with the record of this run and the pending
list of ``51928be``. Both compare their figures with the record and pass that check (15 of 15 and
19 of 19 items), and both end in ``SIGNOFF FAIL``, since a release leaves nothing open::

    SIGNOFF FAIL sce_part (not signed off): 24 passed; failed: routing, ir, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL sce_top (not signed off): 25 passed; failed: drc, slack, electrical, levels, goals; not applicable: frozen, antenna, rebuilt, faults

The partition's ir fails there on the stale pending row of that commit, as in the run above.

CI
--

``bash .ci/run`` on a fresh clone of ``bf006fc`` with an empty ``HOME`` passed in 1,028 s, beside
the top's release run and the ECO trial.
