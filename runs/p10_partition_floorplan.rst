Partition floorplan with a full-width macro band (P10 trials)
==============================================================

In run P9 the worst setup path runs from a store macro's read data into ``u_run.buffer``
(sign-off, SS: -396.7 ps). The SRAM pin ``rd_out[78]`` of store macro 2, at x = 39.6 um, drives
three loads at x = 209.6 to 210.2 um and y = 23 um (P9's final database), and the wire takes
717 ps to its first gate. The band of macros spans the core's west 150 um (strips of 22 um), so
the placer has a 70 um wide corner east of the band at the band's height, and it put the store's
read multiplexers there. The macros block M1 to M4 and the partition routes no higher than M5
(vertical), so those wires go round the band to the north.

The change spreads the core width that the macros leave over the three strips, so that the band
spans the core from edge to edge (strips of 45.37 um), and opens the top 25 um of each strip to
the global placer, where a wire between two strips goes round the macros at little cost. The rest
of each strip keeps its soft blockage. Commit ``flow/sce_part/floorplan.tcl``
(``strip_width``) and ``flow/sce_part/settings.tcl`` (``strip_open``); the floorplan check
(``make check-floorplan-part``) passed on the placed database.

Trial on placement and global route
-----------------------------------

The trial ran the flow's stages from P9's synthesized netlist in a working copy of its own,
on 2 threads beside the top's sign-off run (the flow runs 8), with the floorplan above set by
environment variables in that copy. ``scripts/trial_grt.tcl`` with STAGE=place, ITER=30 and no
repair then routed the placed database globally, as trial e' did for P8's floorplan
(``runs/p8_partition_floorplan.rst``). Slow corner, ideal clocks, 5% derate.

====================  ============================  =============================
figure                P8/P9 floorplan (trial e')    full-width band (F1c)
====================  ============================  =============================
placement setup       -30.7 ps, TNS -0.25 ns        +10.1 ps, TNS 0.0 ns
global placement      --                            minimum feasible density 0.63
global route rounds   30 needed for no overflow     no overflow after 6
wire length           769,283 um                    655,111 um
setup after global    -246.8 ps                     -100.7 ps
route, no repair
====================  ============================  =============================

After global route no path from a macro leads the list. The worst twenty end in
``u_anchor.pending`` and ``u_anchor.write_valid``, from ``u_anchor.anchor_count[1]`` through a
chain of eight slew-repair buffers (300 ps) that ``repair_design`` built on its high-fanout net
at placement. The cells now fill the north of the core and the top of the strips at about 70%
of the area open to the global placer; the lower strips are left to the legalizer.

Clock tree and global route (P10)
---------------------------------

Run P10 is the partition built by ``make`` at commit ``c5658a7`` (8 threads) in a working copy
of its own, from P9's synthesized netlist, whose inputs are unchanged. It repeated the trial's
placement and tree exactly (setup -22.92 ps and hold +9.77 ps after the tree's repair, 8,173 hold
buffers against P9's 8,421).

=========================  =========================  =========================
figure                     P9                         P10
=========================  =========================  =========================
placement setup            -30.7 ps                   +10.1 ps
tree, after repair         -17.1 ps / +11.7 ps        -22.9 ps / +9.8 ps
global route, no repair    -298.2 ps / -83.3 ps       -227.5 ps / -60.7 ps
global route wire          809,863 um                 699,693 um
=========================  =========================  =========================

With the tree built, global route loses another 127 ps against the trial on the placed database
(-227.5 against -100.7 ps). In the trial that repeated the flow with timing repair after global
route, ``repair_design`` left -252.4 ps over 1,369 endpoints, led by a clock gate's enable
(``u_anchor.u_word_gate.u_icg/ENA``), and setup repair printed no row past its first in
25 minutes, so that trial was stopped and P10 keeps the partition's setting of no timing repair
after global route.

Routing and final database (P10)
--------------------------------

P10's detailed route ended clean after eight iterations and 124 minutes on 8 threads (32,217,
5,185, 4,119, 149, 30, 1, 1 and 0 violations), with 556,856 um of wire. P9 needed ten iterations
and 147 minutes. It ran beside the clock-tree trials below and the benches' mutant runs.

=====================================  =============  ==============
final database, extracted, SS          P9             P10
=====================================  =============  ==============
setup WNS                              -396.7 ps      -290.6 ps
setup TNS                              -71.8 ns       -71.8 ns
hold WNS                               -94.9 ps       -73.3 ps
utilization (``make targets-part``)    56.3% (fails)  55.8% (passes)
cells                                  86,592         85,649
scan shift (``make scan-shift-part``)  4 of 4 chains  4 of 4 chains
=====================================  =============  ==============

The picture of P10's final database was ``doc/layout_part.png`` (``make picture-part``) until release run R2 drew it again.

Partition sign-off (P10)
------------------------

``signoff run signoff/sce_part.toml -j 14 --record`` ran on P10's final database, netlist and
GDS in the working copy at commit ``82ad8e9``, so with the benches of that commit (the far-link
and late-final runs), from 22:25 to 23:01 with nothing else running. Check lines as printed::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 61 s
    PASS  structure    7 of 7 items passed, 75 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 89 s
    PASS  bench        15 of 15 items passed, 118 s
    PASS  placement    4 of 4 items passed, 150 s
    PASS  crossings    2 of 2 items passed, 199 s
    PASS  coverage     3 of 3 items passed, 234 s
    PASS  equiv        6 of 6 items passed, 264 s
    PASS  mutants      2 of 2 items passed, 359 s
    PASS  gatesim      24 of 24 items passed, 474 s
    PASS  grid         7 of 7 items passed, 496 s
    PASS  macros       11 of 11 items passed, 666 s
    PASS  lvs          7 of 7 items passed, 692 s
    PASS  power        3 of 3 items passed, 760 s
    OPEN  electrical   1 of 13 items passed, 772 s
    PASS  parasitics   3 of 3 items passed, 781 s
    PASS  corners      11 of 11 items passed, 785 s
    OPEN  slack        29 of 36 items passed, 787 s
    PASS  drc          3 of 3 items passed, 1446 s
    PASS  rtl          7 of 7 items passed, 1487 s
    PASS  exceptions   3 of 3 items passed, 1671 s
    PASS  constrained  19 of 19 items passed, 1672 s
    OPEN  clocks       8 of 10 items passed, 1673 s
    PASS  sdc          20 of 20 items passed, 1673 s
    FAIL  ir           2 of 3 items passed, 1900 s
    PASS  routing      6 of 6 items passed, 2137 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL sce_part (not signed off): 23 passed; failed: ir; open: slack, clocks, electrical

The ir check passes (static drop 0.57% on VDD and 0.54% on VSS against 0.75%; P9 read 0.938% and
1.026%). Its one failed item is the pending row that still listed the miss, and the row is now
removed, so the same checks give SIGNOFF OPEN. Setup now passes at TT and FF and the port skew is
met. Open:

* slack: setup -290.6 ps at SS over 1,451 endpoints, led by the clock-gate enable of
  ``u_anchor.u_word_gate`` from ``u_anchor.anchor_count[1]``; hold -73.3 ps at SS, -83.0 ps at TT
  and -104.6 ps at FF (2,491 endpoints, ``u_store.front_half`` into store macro 3's write data).
* clocks: 135 register clock pins over 60 ps of slew at TT (249.8 ps on
  ``u_anchor.write_data[167]``), against 9 in P9.
* electrical: 159 pins over the slew limit at SS (0.408 ns on ``hold8850/A``), 57 at TT and FF,
  and one over capacitance (``_095585_/Y``, 23.5 fF against 23.04 fF at FF).

The top was not built again on P10's views, so no flat timing or top sign-off uses P10.

Clock gate enables
------------------

On P10's tree database (placement parasitics, SS) the worst clock-gating check is that enable::

    225.5 ^ clkbuf_regs_0_clk/Y     after seven delay buffers on the register tree
    440.1 ^ clkbuf_leaf_76_clk_regs/Y
    441.5 ^ u_anchor.anchor_count[1]$_SDFF_PP0_/CLK
   1278.0 ^ u_anchor.u_word_gate.u_icg/ENA
   1317.9 ^ u_anchor.u_word_gate.u_icg/CLK (next edge, 1111 ps later)
    -46.6   slack (VIOLATED)

The 137 clock gates are clocked 186 to 377 ps after the port (median 326 ps), and the flops
328 to 476 ps. The tree builder balances the ungated registers against the gated branches by
seven delay buffers (155 ps) at the head of the register tree, so every enable launched from an
ungated register starts about 120 ps after its gate is clocked, on top of the gate's own 54 ps
setup time. The enables are long (``anchor_count`` to the word gate crosses 17 cells), so these
checks and the skew between the two kinds of branch hold the partition now that the macro
detours are gone.

SRAM clock branches
-------------------

Each SRAM's branch buffer hangs on the net above the nearest register-tree leaf, and all four
score banks share one (``clknet_3_5_0_clk_regs``). On P10's tree database the SRAM clock pins are
reached at 478 to 525 ps, 80 to 125 ps after the flops' median, because the shared net drives the
long wire to each buffer beside its macro. Moving the buffers halfway toward their parent's driver
brought the pins to 420 to 482 ps, and hanging them one or two levels higher to 356 to 430 ps,
but setup on that database, with no repair after the move, then read -43.5, -67.6 and
-86.8 ps against -22.9 ps, since writes into the SRAMs lost that time. The read paths from the SRAMs keep more
than 280 ps of slack with the full-width band, so the branches stay as they are.

Register tree without its head delay
------------------------------------

``clock_tree_synthesis -delay_buffer_derate 0`` and ``-balance_levels`` each built the same tree
as P10 (29 delay buffers, the same latencies). Taking the seven delay buffers at the head of the
register tree out after the tree is built (``remove_buffers``), ahead of the SRAM branches and the
stage's repair, was then tried on P10's placed database with the flow's scripts on 4 threads.
Global route is the flow's stage with no timing repair, as in P10.

==================================  ===================  ===================
figure                              P10                  head delay removed
==================================  ===================  ===================
flop latency, min (placement)       258.9 ps             218.8 ps
tree, after repair                  -22.9 ps / +9.8 ps   +6.9 ps / +9.8 ps
hold buffers                        8,173                7,181
global route, before repair         -227.5 ps / -60.7 ps -204.2 ps / -65.1 ps
global route, after repair_design   -260.9 ps / -85.9 ps -223.5 ps / -63.1 ps
TNS after repair_design             -64.2 ns             -17.6 ns
==================================  ===================  ===================

The clock-tree stage now does this in the partition (``cts_register_head_delay`` in
``flow/sce_part/clock.tcl``; the top keeps its tree). P10 itself was built before the change.
