Partition run R4
================

R4 builds the partition again from R3's placed database, in R3's clone and build folder, with
commit ``a507223``: ``make views-part gds-part ROUTE_THREADS=8``. Every stage up to placement read
``inputs unchanged``. Two changes from R3:

* Hold margin 10 ps (R3: 22 ps). With the clock layer's RC, R3's hold stage read -6.9 ps at FF
  after legalization and the partition's sign-off -6.7 ps, so the estimate now tracks sign-off.
  On R3's clock-tree database 16,666 endpoints lay under 22 ps at FF and 3,816 under 10 ps.
* The clock-tree views come from the hold stage's database. The top is not built again in R4, so
  this change is not yet exercised at the top.

=========================================  ==================  ==================
figure                                     R3                  R4
=========================================  ==================  ==================
hold buffers at the tree stage (SS)        2,618               807
FF hold stage: endpoints, buffers          16,666, 17,049      5,401, 5,649
FF hold after the stage                    -6.9 ps             +1.5 ps
global route, setup before repair          -97.7 ps            -104.6 ps
global route, setup and TNS after repair   -30.1 ps, -498 ps   -24.8 ps, -254 ps
global route, hold at SS after repair      +24.9 ps            +11.0 ps
=========================================  ==================  ==================

Setup repair at global route again stopped short of its margin (``RSZ-0062``).

The detailed route converged in 8 iterations in 51 min on 8 threads, with a peak of 32.0 GB::

    34245, 5656, 4790, 180, 13, 6, 6, 0

The final database read setup -35.7 ps (TNS -438 ps) at SS. ``signoff run signoff/sce_part.toml
--record --out build/signoff/r4_sce_part`` with the pending list of ``a507223``::

    SIGNOFF OPEN sce_part (not signed off): 25 passed; open: ir, slack, electrical

=====================  ==========================================  ==============================
check                  R4                                          R3
=====================  ==========================================  ==============================
setup at SS            -35.7 ps, 39 endpoints                      -45.7 ps, 82 endpoints
hold at SS, TT, FF     -1.1 ps (1), -5.2 ps (7), -18.8 ps (17)     met, met, -6.7 ps (1)
slew at SS, FF         10 and 15 pins over                         14 and 43 pins over
IR drop, VDD and VSS   0.861% and 0.889%                           0.887% and 0.848%
cells, cell area       87,948, 13,710 um2                          101,091, 14,659 um2
routing, lvs, drc      PASS                                        PASS
=====================  ==========================================  ==============================

The worst setup path now runs from ``u_anchor.anchor_count[1]`` to the enable of the clock-gate
copy ``u_anchor.u_word_gate.u_icg_leaf4``. The enable fans out to every copy of its gate (design
review row C5). The FF hold misses are SRAM write-data pins (``u_store.g_macro[3]`` ``wd_in[64]``),
whose 50 ps hold the 10 ps margin no longer covers after routing.

The partition's IR drop is the same as in R3, although R4 has 13,100 fewer cells and the same
power as R2 (39.2 mW), whose drop was 0.704%. So the hold buffers are not its cause, as R3's
record and pending row first stated. The worst instance is a clock leaf buffer at (99.2, 75.6) um
in both runs. The cause is not yet found.

R4's top was not built, so the top and flat timing stay at R3's figures, and the clock-tree views
written from the hold stage's database are not yet exercised at the top.
