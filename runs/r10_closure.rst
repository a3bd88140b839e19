Closure run R10: the RTL changes after R9, IR on the specified loads
====================================================================

R10 lays out the RTL with its four changes after R9 (``doc/spec.rst``, RTL freeze) and signs off
both levels with the ``[power]`` settings of the sign-off configurations: each SRAM at its
specified power, and the top fed at its bumps. It builds both levels from an empty build/ (a link
to an empty folder under /var/cache) in one clone, in makes at several commits, each going on from
the stages the one before had finished:

==========  ============  ===========  ======================================================
make        commit        started      targets
==========  ============  ===========  ======================================================
1           ``bd29422``   18:27        ``route-part``, and ``abstract-part`` beside it: the
                                       partition from synthesis to its detailed route
2           ``cc1ec3c``   19:58        ``final-top``: the top from synthesis to its final
                                       database
3           ``548f482``   22:57        ``signoff-part``: the partition's ECO, final database,
                                       GDS, views and sign-off (ended 00:54)
4           ``190890b``   00:54        ``make -o signoff-part signoff``: the top's GDS and
                                       sign-off, the own checks and ``make ir-sum``
==========  ============  ===========  ======================================================

The partition's layout started from the RTL of ``bd29422``. Its RTL change (``f0980f4``, the run
merge at 8 lanes) leaves the 4-lane netlist as it was: synthesis of ``f0980f4`` writes the same
``synth.v`` file, byte for byte, so no later stage's inputs change. The top's synthesized netlist
at ``f0980f4`` is likewise the same file as at ``cc1ec3c``. A stage is redone when the content of its
inputs changes (``scripts/stage.sh``), so R10 builds what one clean make of its last commit builds,
but it was not run as one make, and its wall time is not one make's. The machine had 15 cores,
47 GB and a 32 GB swap file. In its first two hours it also ran the front checks, mutant runs and
proofs of the RTL changes.

Partition to its detailed route
-------------------------------

Every stage of the partition up to its detailed route gave R9's figures (``runs/runs.rst``), as
it must with the same netlist and scripts at the same thread counts. The detailed route took
3 h 45 min (R9: 88 min), ran to 0 violations and peaked at 31.0 GB, beside the top's stages and
the checks above. Memory was full and 3 GB went to swap while both detailed routes ran.

Top to its detailed route
-------------------------

============================  ========  ======  ========
stage                         setup     hold    overflow
============================  ========  ======  ========
placement                     -3.9 ps   --      --
clock tree                    +37.6 ps  +13.8   --
hold at FF                    --        +3.9    --
global route, before repair   -362.5    +26.4   0
global route, after repair    +35.6     +23.9   --
FF hold on the global routes  --        +4.3    --
============================  ========  ======  ========

The global route's figure before repair is ``scan_en`` into ``u_part2``, which only the flow's
constraints time (R9: -376.2 ps on the same kind of path).

Partition ECO plan
------------------

The plan step of ``make eco-part`` (make 3) read the routed database, extracted::

    eco: worst max slack at slow -3.4 ps to u_merge.pair[0][103]$_DFF_P_/D
    eco: worst min slack at fast 2.4 ps to u_chain.u_backtrack.g_chain[5].stored_count[1]$_DFF_P_/SI
    eco: worst SE slew 0.328 ns on u_anchor.u_word_gate.u_icg_leaf17/SE, 32 SE pins over 0.28 ns
    eco: 9 data nets with a load over 0.28 ns
    eco: net net6419 not split, every far load is on a path under 60.0 ps
    eco: net net7575 (driver place7575, worst slew 0.395 ns): 2 of 2 loads to a buffer at 96.02 69.05

R9's ECO split ``net6419`` and took its setup from -3.4 to -6.8 ps. The new plan keeps its 24 far
loads on the driver (setup slack 8.6 to 43.7 ps at SS) and splits it no more. It buffers the loads
of ``net7575``, whose two pins failed R9's slew check, and of seven other data nets over the 0.28 ns
target, and the clock-gate enable net ``net14752``: 9 buffers, 18 nets routed again. The setup miss
of -3.4 ps before the ECO (``u_merge.state[1]`` to ``u_merge.pair[0][103]``) is R9's, which no stage
of the partition's flow repairs.

Partition ECO and sign-off
--------------------------

After its apply step, the ECO's own report (extracted, SS and FF loaded together)::

    eco: worst max slack at slow -3.4 ps to u_merge.pair[0][103]$_DFF_P_/D
    eco: worst min slack at fast 2.4 ps to u_chain.u_backtrack.g_chain[5].stored_count[1]$_DFF_P_/SI
    eco: worst SE slew 0.271 ns on u_anchor.u_word_gate.u_icg_leaf9/SE, 0 SE pins over 0.28 ns

``signoff run signoff/sce_part.toml -j 6 --record`` in make 3 (about 00:10 to 00:54)::

    FAIL  electrical   13 of 14 items passed, 1164 s
            fail pending/*: nothing fails under the pending row sce_part:electrical: remove the row
    OPEN  slack        35 of 36 items passed, 1166 s
            fail setup/func/SS: -0.003396 ns (at least 0), u_merge.state[1]$_DFF_P_/QN to u_merge.pair[0][103]$_DFF_P_/D; 2 of 34832 endpoints miss, by 0.00441 ns in all
    PASS  ir           2 of 2 items passed, 2586 s
    SIGNOFF FAIL sce_part (not signed off): 26 passed; failed: electrical; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

No pin is over a slew or capacitance limit any more, and electrical failed only on its pending
row, which R9's two slew pins had needed. The row was removed at ``190890b``, after the run, so
with that list the partition is open on slack alone. The slack row now gives R10's figure.

======================================  =============  ===============
figure (sign-off)                       R9             R10
======================================  =============  ===============
setup at SS                             -6.8 ps (3)    -3.4 ps (2)
hold at FF                              +2.4 ps        +2.4 ps
pins over the slew limit                2              0
power                                   39.5 mW        45.3 mW
SRAM power                              --             26.24 mW
static IR drop                          0.474%         0.474%
======================================  =============  ===============

The SRAM power is the Liberty's 2.55 to 2.57 mW for each of the eight (``power/instances.tsv``)
and 1.45 mW more for each 256x128 (``macro_mw``). The IR drop does not move, because the
partition is fed over its M5 pin shapes and each SRAM's supply pins join those straps directly.

Flat timing and the own checks
------------------------------

``make flat-timing`` in make 4 (SS 8.0 min, FF 6.7 min) fails::

    setup SS       -3.4         -17.6       8   path delay 138.1, clk -3.4, pclk 4544.0
    hold  FF       -5.6         -18.9       9   clk -5.6, pclk 14.4
    insertion, clk port to any sink               614.6    595  over
    skew across both levels                       118.6    100  over
    skew inside u_part0                            58.6     40  over
    trunk, clk port to u_part0/clk                293.1    290  over
    top sinks, highest offset from the mean        91.1      0  over

==========================================  ========  ========
figure (flat, SS with late derate)          R9        R10
==========================================  ========  ========
setup WNS at SS                             -6.8 ps   -3.4 ps
hold WNS at FF                              -2.0 ps   -5.6 ps
insertion                                   576.3 ps  614.6 ps
skew across both levels                     87.2 ps   118.6 ps
skew inside a partition                     58.5 ps   58.6 ps
trunk to the partition pins                 275.5 to  278.5 to
                                            287.8 ps  293.1 ps
top sinks from the partitions' mean         -30.4 to  -22.6 to
                                            +56.8 ps  +91.1 ps
==========================================  ========  ========

The latest sink is the clock pin of the top's cache SRAM ``u_lookup.u_cache.g_bank[1]``, and
the top's placement and tree are new with its RTL, so the top's clock figures of R9 do not carry
over. The partition budgets hold at all four placements. ``make targets-part``,
``make targets-top`` and ``make scan-shift-part`` pass. ``make check-pin-tables`` failed on the
top: its placement moved the stream, scan and reset pins by up to 14 um, and the top's table in
``doc/pins_sce_top.rst`` is now R10's (``make pin-tables``).

Top sign-off
------------

``signoff run signoff/sce_top.toml -j 10 --record`` in make 4, from 01:05, had not ended when
this record was written. Its finished checks that did not pass::

    FAIL  electrical   13 of 14 items passed, 1618 s
            fail pending/*: nothing fails under the pending row sce_top:electrical: remove the row
    FAIL  slack        33 of 36 items passed, 1630 s
            fail output_setup/shift/SS: -1.3619 ns (at least 0), rst_n to m_chain_tvalid; 2 of 165 endpoints miss, by 2.638 ns in all
    FAIL  ir           0 of 2 items passed, 2166 s
            fail drop/VDD: 3.3954 % (at most 2.25), 23.8 mV at u_part3 (419.293, 84.804)
            fail drop/VSS: 3.7093 % (at most 2.25), 26 mV at u_part3 (419.485, 84.804)

In ``func`` the worst paths are +138.1 ps (setup) and +34.8 ps (hold) at SS, and +3.7 ps (hold)
at FF. The shift-mode miss is the combinational path that the AND of ``rst_n`` into the two AXI
valids makes, timed against the shift mode's port budgets. The IR drop is the first one judged
with the bump feeds and the specified SRAM powers (R9: 1.772% with the whole M9 straps fed and the
Liberty's SRAM power). The electrical failure is the pending row of R9's slew pin, which the ECO's
new slew splits cleared (21 data nets, among them 8 input-port nets up to 0.491 ns). The rows in
``signoff/pending`` now give these three misses.

Not yet recorded
----------------

``make scan-shift-top``, ``make reset-x-part`` and ``make reset-x-top`` passed. The end of the
top's sign-off and ``make ir-sum`` had not come when this record was written.
