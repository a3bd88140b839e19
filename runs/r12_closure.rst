Closure run R12: the top's clock ECO stage
===========================================

R12 goes on from closure run R11's build (``runs/r11_closure.rst``): a copy of R11's ``build/``
folder under /var/cache, in a clone of ``ac5b463`` (R11's last commit) with the changes below,
where ``scripts/stage.sh`` read every stage up to the top's detailed route as unchanged. It adds
one stage to the top, ``make clock-top`` (``flow/scripts/clock_eco.tcl``, settings in
``flow/sce_top/clock_eco.tcl``), between the detailed route and the ECO stage, and runs the top's
ECO, final, GDS, sign-off and the own checks again. The partition's databases are R11's. R12 is
therefore not one clean make: its partition and the top up to the detailed route were built by
R11's four makes. The machine had 15 cores, 47 GB and a 32 GB swap file.

The ECO stage's script (``flow/scripts/eco_buffer.tcl``) now reads the database it starts from in
``SCE_ECO_FROM`` (the top: ``clock``; the partition, unset: ``route``, as before). The change
leaves the partition's stage as it was, and its stamp was recorded again by hand
(``scripts/stage.sh record``) so that the partition's ECO was not run a second time.

What R11's flat timing showed
-----------------------------

R11's ``make flat-timing`` read insertion 613.3 ps against 595 and skew across both levels
118.1 ps against 100. A trace of the clock paths on R11's final top with its SPEF at SS (the
top's sinks read the same arrivals there as in flat timing) gave three causes:

* **The SRAM branches hang one stage low.** ``flow/scripts/cts.tcl`` gives each SRAM clock pin a
  branch buffer (``clkbuf_sram_*``), and the leaf builder that runs after it clusters that
  buffer's input with registers under a leaf buffer. The cache SRAM ``g_bank[1]``'s branch buffer
  had a BUFx6f leaf buffer of its own (``clkleaf_130``, 21 ps) between it and the tree:
  ``clkbuf_leaf_83_clk_spine`` 557.7 ps, ``clkleaf_130`` 583.2 ps, ``clkbuf_sram_1_0`` 610.0
  ps, the SRAM's pin 613.3 ps. The other three SRAMs' branches sat below leaf buffers too.
* **One level-4 buffer stands far from its leaves.** ``clkbuf_4_6_0_clk_spine`` at (242.1,
  203.0) drove five leaf buffers 40 to 90 um away, at x 268 to 293 um and y 214 to 274 um; their
  input slews were 100 to 158 ps at SS and the net took 30 to 52 ps. Its 538 sinks (the fetch
  unit's entry registers) reached 601 ps, where the top's other registers ended at 578.8 ps.
* **The west partitions' pins come late.** The H centre (``clkbuf_trunk_3``) stands at the
  spine's east strip, so the west leg's input crosses the spine (76 um): ``u_part0`` and
  ``u_part2`` at 280.6 ps, ``u_part1`` and ``u_part3`` at 265.3 ps, 15.3 ps apart (flat timing
  measures 12.5 ps further in, at the first buffer inside: 293.1 and 277.6 ps). The trunk net
  into the H centre read 2.76 kohm over 134 um, and the H centre's input slew was 144 ps.

The earliest sinks were ``u_part1``'s registers (495.2 ps in flat timing), the latest the cache
SRAM; the top's other registers spanned 500.2 to 578.8 ps.

Clock ECO stage
---------------

``make clock-top`` (3,420 s, one attempt) on R11's routed top, in the functional mode:

* each SRAM branch buffer is hung on the input net of the leaf buffer above it, and
  ``clkleaf_130``, left without loads, is removed;
* ``clkbuf_4_6_0_clk_spine`` goes 0.6 of the way toward its leaves' centre, to (266.1, 233.0),
  which the legaliser moved to (289.0, 233.0), and the tree builder's dummy load on its net
  (``clkload2``) is removed;
* the east leg is sized from BUFx24 to BUFx10, which on R11's extracted top moved the east
  partitions' pins from 265.3 to 269.8 ps, with the west ones at 280.2 ps; sizes tried there:
  BUFx16f 262.2, BUFx12f 262.0, BUFx10 269.8, BUFx8 276.7 (slew 67 ps), BUFx6f 274.8 ps;
* the four trunk nets are routed again on M6 and M7.

Thirteen nets were routed again; the detailed route ended with 0 violations and no antenna
violation. By the stage's own extraction at SS::

    clock_eco: u_part0/clk at 278.9 ps
    clock_eco: u_part1/clk at 270.8 ps
    clock_eco: u_part2/clk at 278.9 ps
    clock_eco: u_part3/clk at 270.9 ps
    clock_eco: top clk sinks from 500.3 ps (u_lookup.u_index.beat_data[70]$_DFF_P_/CLK) to 585.0 ps (u_lookup.u_result.positions[31]$_DFF_P_/CLK)

The fetch unit's registers and the SRAMs are no longer the latest sinks. The top's other
registers came about 6 ps later than in R11 (578.8 to 585.0 ps), and the trunk reroute gained
only 1.7 ps at the west pins (280.6 to 278.9 ps). Setup at SS against the partition's clock-tree
views fell from +1.0 to -0.3 ps on ``u_lookup.u_fetch.entry_request[41]`` to
``u_lookup.u_fetch.pick_id[4]``, whose endpoint lies outside the moved branch.

Top ECO
-------

``make eco-top`` (6,629 s with both tries) started from the clock ECO's database. Its plan step,
with SS and FF loaded together::

    eco: worst max slack at slow -0.3 ps to u_lookup.u_fetch.pick_id[4]$_SDFFCE_PP1P_/D
    eco: worst min slack at fast -2.5 ps to u_lookup.u_fetch.entry_page[1]$_SDFFE_PP0P_/SI
    eco: setup -0.3 ps at u_lookup.u_fetch.pick_id[4]$_SDFFCE_PP1P_/D: _67855_ (AND3x1_ASAP7_75t_L) to AND3x4_ASAP7_75t_L, 29.3 ps
    eco: worst setup slack at SS after sizing 16.6 ps, worst FF hold -2.5 ps
    eco: 357 data pins to pad for hold

The setup sizing is new at the top (``flow/sce_top/eco.tcl``, the partition's settings): one AND3
on the path took it from -0.3 to +16.6 ps. The first try of the stage stopped in its ``plan_hold``
step: FF hold at ``u_lookup.u_cache.g_bank[0].u_sram.u_macro/addr_in[8]`` read 2.0 ps against the
5 ps target, and the plan step had listed no SRAM pin as a candidate. The candidates now leave out
only the level's hardened blocks' pins (``eco_buffer.tcl``), and the address pin took two BUFx2.
The apply step put in 22 splits, 4 sizes and the hold pads, 468 cells, and routed 685 nets again.
Its first detailed route stopped with DRT-1231 on ``g_boundary[3].result_pos[47]$_DFF_P_/D``,
after about 50 min; the second, with that register's nets routed again too, ended with 0
violations. By the stage's own extraction::

    eco: worst max slack at slow 19.2 ps to u_intake.g_lane[0].u_gate.u_icg_leaf1/ENA
    eco: worst min slack at fast 4.3 ps to u_lookup.u_cache.g_bank[0].u_sram.u_macro/addr_in[8]
    eco: worst SE slew 0.277 ns on u_lookup.u_result.u_position_gate.u_icg/SE, 0 SE pins over 0.28 ns

Final (120 s) and GDS (48 s) followed.

Partition sign-off
------------------

``make signoff-part SIGNOFF_FLAGS=--record`` (``signoff run signoff/sce_part.toml -j 6 --record``)
on R11's partition databases, beside the clock ECO stage::

    SIGNOFF PASS sce_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_cycles=10042 synth_cells=77902 ... power_mw=45.327 period_ns=1.111 setup_slack_ns=0.014357 hold_slack_ns=0.002421 ...

Its figures equal R11's, and ``runs/signoff.csv`` was written with the same partition rows.

Flat timing
-----------

``make flat-timing`` (SS 7.0 min, FF 6.4 min), beside the top's sign-off::

    setup SS       14.4           0.0       0   path delay 136.9, clk 14.4, pclk 4544.0
    hold  SS       21.3           0.0       0   clk 21.3, pclk 39.8
    hold  FF        2.4           0.0       0   clk 2.4, pclk 14.4
    sinks: top 10656, u_part0 16391, u_part1 16391, u_part2 16391, u_part3 16391; partitions' mean 524.3 ps
    top sinks -24.2 to +59.4 ps from the mean, 0 below the window and 10054 above it
    partition clock pins: u_part0 291.0, u_part1 281.3, u_part2 290.9, u_part3 281.4
    insertion, clk port to any sink               583.7    595
    skew across both levels                        84.0    100
    skew across both levels, early and late       149.0      -
    skew inside u_part0                            58.5     40  over
    spread of the partition clock pins              9.7     15
    trunk, clk port to u_part0/clk                291.0    290  over
    branch, u_part0/clk to its sinks              276.3    290
    top sinks, lowest offset from the mean        -24.2    -30
    top sinks, highest offset from the mean        59.4      0  over

======================================  =============  ===============
figure (flat timing, SS, late derate)   R11            R12
======================================  =============  ===============
insertion                               613.3 ps       583.7 ps
skew across both levels                 118.1 ps       84.0 ps
latest sink                             cache SRAM     top register
earliest sink                           495.2 ps       499.7 ps
partition clock pins                    277.6 to       281.3 to
                                        293.1 ps       291.0 ps
spread of the partition clock pins      15.5 ps        9.7 ps
top sinks against the mean              -22.8 to       -24.2 to
                                        +90.3 ps       +59.4 ps
setup at SS                             +1.0 ps        +14.4 ps
hold at SS, FF                          +22.9, +2.4    +21.3, +2.4
======================================  =============  ===============

The latest sink is ``u_lookup.u_result.positions[31]`` (583.7 ps), the earliest
``u_part1/u_chain.token[2][17]`` (499.7 ps). Insertion and skew across both levels meet the
requirements' targets; the check fails on the trunk to the west partitions (1.0 ps over its 290),
skew inside a partition (the partition's tree, unchanged) and the top's sinks against the
partitions' mean. Every partition budget holds (at least 78.3 ps left inside the partitions).

Top sign-off and own checks
---------------------------

``make -j4 -o signoff-part signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS_TOP=14``, from 15:11, after
the top's ECO stage (the make was restarted at that stage's end to give the top's run 14 jobs;
the partition's run above had ended). The top's run (``signoff run signoff/sce_top.toml -j 14
--record``, about 80 min, its drc check 4,718 s)::

    PASS  slack        36 of 36 items passed, 597 s
    PASS  clocks       16 of 16 items passed, 1580 s
    PASS  ir           2 of 2 items passed, 1825 s
    PASS  lvs          7 of 7 items passed, 2345 s
    PASS  drc          3 of 3 items passed, 4718 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS sce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

======================================  ==================  ==================
figure (top sign-off)                   R11                 R12
======================================  ==================  ==================
``func`` setup at SS, TT, FF            +1.0, +168.6,       +19.2, +173.9,
                                        +222.6 ps           +235.6 ps
``func`` hold at SS, TT, FF             +35.3, +19.6,       +21.3, +12.2,
                                        +5.1 ps             +4.3 ps
``shift`` setup at SS                   +512.3 ps           +512.3 ps
port-register skew at SS                43.6 ps             42.5 ps
static IR drop (VDD, VSS)               1.05%, 1.227%       1.049%, 1.227%
power                                   219.2 mW            219.1 mW
cells (placed)                          64,663              64,757
======================================  ==================  ==================

R11's setup figures at TT and FF are its run's ``setup_slack_func_TT_ns`` and
``setup_slack_func_FF_ns``. ``make ir-sum``::

    VDD: 0.474% + 1.227% = 1.701% (11.91 mV), within 3%
    VSS: 0.474% + 1.227% = 1.701% (11.91 mV), within 3%

``make targets-part``, ``make targets-top`` (SLVT 2.7% of 64,757 cells, utilization 56.5%),
``make check-pin-tables``, scan shift at both levels (4 and 21 chains) and the four-state reset
check at both levels pass. The make ends with exit 1, because ``make flat-timing`` exits 2
(above); every other status is 0. ``runs/signoff.csv`` is written by both runs' ``--record``.
