Closure run R6
==============

R6 is ``make -k -j4 signoff ROUTES=side-by-side SIGNOFF_FLAGS=--record`` on a clean clone of
``9f8e3f3`` with build/ empty. It has R5's flow (supply-grid rail ends, FF hold on the global
routes, 30% slew margin and two rounds of setup repair at global route) and timing-driven global
placement in the partition.

The make started at 06:36. At 07:08 it was stopped by mistake together with R5's, whose command
line it shared, while the partition's detailed route and the top's clock tree ran. It was started
again at 07:19 in the same folder; every stage through the partition's ``grt_hold`` and the top's
placement read ``inputs unchanged``, and the partition's detailed route and the top's clock tree
ran again from their start. The wall times below count from 07:19.

Partition
---------

Timing-driven placement reached global route 68 ps better than R5's placement, and the two rounds
of repair there ended 27 ps better:

===============================================  ====================  ====================
figure                                           R5                    R6
===============================================  ====================  ====================
placement, after repair                          +12.6 ps              +80.6 ps
cells and buffers at placement                   78,036, 5,879         75,540, 3,395
clock tree, after repair                         +19.1 ps              +40.3 ps
FF hold stage: endpoints, buffers                5,401, 5,649          4,886, 5,091
global route, before repair                      -104.3 ps             -36.6 ps
after the first and second round of repair       -5.4 ps, +9.6 ps      +30.2 ps, +36.7 ps
``grt_hold``: FF hold before, buffers, after     -16.4 ps, 843, +9.8   -13.5 ps, 727, +5.8
cells at global route                            89,199                84,481
===============================================  ====================  ====================

The detailed route converged in 13 iterations in 62 min on 7 threads, with a peak of 31.6 GB::

    26592, 6425, 5378, 746, 246, 83, 31, 34, 11, 5, 1, 1, 0

The final database read setup -2.7 ps at SS (one endpoint) and hold +5.1 ps. The partition's
sign-off, with the pending list of ``9f8e3f3``::

    SIGNOFF FAIL sce_part (not signed off): 24 passed; failed: rtl, ir; open: slack, electrical

======================  ===========================================  ===========================
check                   R6                                           R4
======================  ===========================================  ===========================
setup at SS             -2.7 ps, 1 endpoint                          -35.7 ps, 39 endpoints
hold at SS, TT, FF      met (+0.7 ps worst)                          -1.1, -5.2, -18.8 ps
slew at SS, FF          3 and 29 pins over                           10 and 15 pins over
IR drop, VDD and VSS    0.39% and 0.33%                              0.861% and 0.889%
cells, cell area        84,481, 13,027 um2                           87,948, 13,710 um2
power                   38.4 mW                                      39.2 mW
rtl                     fails (see below)                            passes
routing, lvs, drc       PASS                                         PASS
======================  ===========================================  ===========================

* ``ir`` fails only because its pending row now names nothing that fails: the stripe pairs at the
  rail ends took the drop from 0.89% to 0.39%, as the regridded R4 database had predicted (0.30%).
  The row is removed.
* The one setup path runs from ``u_anchor.anchor_count[2]`` to the enable of the clock gate
  ``u_anchor.u_word_gate.u_icg``, the path class of design review row C5. The slew misses are the
  test enables of the same gate's copies. Both are left for an ECO on the routed database.
* ``rtl`` reports 18 registers of ``u_hash`` as differing from the RTL and
  ``u_hash.forward_mask[0]`` and ``[2]`` as only in the RTL. Synthesis merges each even bit of
  ``forward_mask`` into its odd neighbour, since the RTL writes each pair with one value, and the
  18 registers read those bits. The synthesized netlist is the one whose R4 route passed ``rtl``,
  and ``equiv`` proves R6's final netlist equal to it, so this is listed as a fault of the check's
  matching (``sce_part:rtl``, a ``tool:`` row).

Top
---

The top was placed against R6's placed partition views and built from its clock tree on against
the views written from the partition's hold database.

===============================================  ====================  ====================
figure                                           R3                    R6
===============================================  ====================  ====================
placement, after repair                          --                    +17.8 ps
clock tree, after repair                         +2.5 ps               -7.0 ps
FF hold stage: endpoints, buffers, after         7,055, 9,430, -6.4    7,112, 9,417, -6.4
global route, before repair                      -187.3 ps             -329.4 ps
after the first and second round of repair       +8.9 ps (one round)   -8.7 ps, -2.4 ps
``grt_hold``: FF hold before, buffers, after     --                    -10.1 ps, 1,176, +0.7
final, extracted                                 -41.4 ps              -100.4 ps
cells                                            62,782                64,355
===============================================  ====================  ====================

The top's first global route left 15 overflows (R3: 0). The detailed route converged in 5
iterations in 41 min on 7 threads, with a peak of 22.6 GB::

    18126, 4158, 3249, 79, 0

The top's sign-off against the partition's routed views::

    SIGNOFF FAIL sce_top (not signed off): 23 passed; failed: ir; open: slack, clocks, electrical, levels, goals

``ir`` fails only on its stale pending row (1.787% against 2.25%), which is removed.

======================  ===========================================  ===========================
check                   R6                                           R3
======================  ===========================================  ===========================
setup at SS             -100.4 ps, 669 endpoints                     -41.4 ps, 211 endpoints
hold at SS, TT, FF      met, met, -11.4 ps (28)                      -1.4, -14.8, -27.5 ps (189)
slew at SS, TT, FF      2, 0 and 0 pins over                         15, 2 and 7 pins over
port-register skew      66.8 ps (17 of 394 over)                     74.9 ps (173 over)
IR drop, VDD and VSS    1.72% and 1.79%                              2.255% and 1.91%
rtl, lvs, routing       PASS                                         PASS
======================  ===========================================  ===========================

The worst setup path runs from ``u_lookup.u_index.beat_id[1]``, clocked at 643.7 ps on the north
band's return branch, to ``u_lookup.u_result.positions[18]`` on the spine's branch, whose early
arrival is 526.9 ps. The same path read +3.6 ps on the global routes' parasitics, with the same
clock arrivals. Extracted, the net from its last gate (``_53821_``, OA21x2) to the flop carries
33.0 fF against 23.6 fF, its wire takes 80.8 ps against 32.6 ps, and the flop's setup time rises
with the 309 ps slew at D from 40.5 to 51.0 ps. The top loses 98 ps from global route to sign-off
(R3: 50 ps), mostly on such long signal nets; the global routes' parasitics read them short.

Flat timing and own checks
--------------------------

``make flat-timing`` fails: setup -100.4 ps at
SS on the top's own path above, hold +14.2 ps at SS and -5.5 ps at FF on two inputs of
``u_part2``, insertion 672.3 ps, skew 132.3 ps and 70.3 ps inside a partition. The partition
budgets hold at all four placements with at least 97.7 ps left. No scan input path is among the
setup misses (R3: -81.1 ps from ``scan_in[10]``), since the top now sees the partition's hold
buffers in its views. The other own checks pass: targets of both levels, the pin tables against
both final databases, scan shift through 4 and 21 chains, and the four-state reset check at both
levels. ``make ir-sum`` passes: 0.393% + 1.787% = 2.180% per rail against 3% (R3: 3.143%), so
its pending row is removed.

From the restart at 07:19 both levels reached GDS in 1 h 54 min (the top's at 09:13), and the
last check ended at 09:56, 2 h 37 min after it. The partition's sign-off ran beside the top's
build and took 21 min; the top's took 43 min, most of it in drc.

With the pending list of ``e2e722d``, ``signoff run --only ir,rtl`` on the partition and
``--only ir`` on the top (each with its own ``--out``) on R6's databases gave ``PASS ir`` at both
levels and ``OPEN rtl`` in the partition, its ``tool:`` row taken as open. Every failing check of
R6 is then on the pending list. The rtl check's own note names ``u_hash.forward_mask[0]`` and
``[2]`` as the registers without a partner and suggests ``[[retimed]]``; synthesis merged them
rather than moved them, so they are not listed there.
