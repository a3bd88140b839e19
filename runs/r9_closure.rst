Closure run R9: SLVT clock trees, both ECO stages in the chain
===============================================================

R9 is ``make -j4 signoff ROUTES=side-by-side SIGNOFF_FLAGS=--record`` from an empty build/ (a
link to an empty folder under /var/cache), in three makes in one clone, each at a later commit
than the one before and each going on from the stages the one before had finished:

==========  ============  ===========  ======================================================
make        commit        times        how it ended
==========  ============  ===========  ======================================================
1           ``37780ab``   01:26-02:42  the top's detailed route ran 48 min and stopped at its
                                       fill: DPL-0050, "No fillers found for SLVTN", since
                                       only LVT fillers were named. The partition's route,
                                       which would have stopped the same way, was stopped.
2           ``e44e289``   02:43-04:11  fillers of every flavour (``flow/scripts/fillers.tcl``).
                                       Both detailed routes passed (top 52 min, partition
                                       88 min); the top's ECO stopped twice with DRT-1231 on
                                       pins it had not touched, and the stage allowed two tries.
3           ``5760775``   04:11-       the ECO's apply step may run six times. Both ECO stages,
                                       final, GDS, views, sign-off and the own checks.
==========  ============  ===========  ======================================================

A stage is redone when the content of its inputs changes (``scripts/stage.sh``), and make 2 and 3
read every stage before the detailed routes as unchanged: the commits between them change only the
route, ECO and final stages' scripts, the Makefile's recipe of the ECO stages and the scan-shift
check. R9 is therefore what one clean make of ``5760775`` would build, but it was not run as one;
its wall time is not one make's. The machine had 15 cores, 47 GB and a 32 GB swap file.

Before R9, a clean make of ``637d3c9`` (the top ECO's port hold target, below) was started at
00:48 and stopped at 01:26 during its detailed routes, once clock trial S1 had shown its result.

Verdicts
--------

Partition (make 3, 04:59 to 05:30)::

    SIGNOFF FAIL sce_part (not signed off): 26 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top (make 3, 05:30 to 06:30)::

    SIGNOFF FAIL sce_top (not signed off): 26 passed; failed: electrical, levels; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

``levels`` fails because the partition's run fails. The own checks: ``make flat-timing`` fails
(exit 2, below); targets of both levels, the pin tables, scan shift at both levels, the four-state
reset check at both levels and ``make ir-sum`` (0.474% + 1.772% = 2.247% against 3%) pass. Make 3
ran from 04:11 to 06:30 and exits 1. ``runs/signoff.csv`` is R9's record, written by both runs.

What R9 changed
---------------

* **SLVT clock trees** (``37780ab``): every buffer of both clock trees, the trunk's and the
  return branches' ``BUFx24``, every leaf buffer and every clock-gate copy is SLVT; every other
  cell stays LVT. The flow's stages read the SLVT Liberty and LEF and keep SLVT out of every other
  use (``set_cell_rules``); ``scripts/gds.sh`` merges the layouts of each flavour read; the
  partition's later abstracts are compared with the placed one apart from the SLVT implant layers
  (``scripts/same_abstract.sh``); the fill takes fillers of each flavour (``e44e289``).
* **Port hold target in the top's ECO** (``637d3c9``): paths from the top's input ports are padded
  to 17 ps at FF alone, since flat timing read them at least 9.7 ps worse than the top alone in R8.
* **ECO retries** (``5760775``): the apply step runs up to six times while the router stops on a
  pin that the ECO did not touch (DRT-1231).

Clock trial S1: SLVT clock trees, judged at the tree stage
-----------------------------------------------------------

The trial ran, on the placed and clock-tree databases of the stopped make of ``637d3c9`` (its LVT
side), the flow's own ``cts.tcl``, ``hold.tcl``, ``abstract.tcl`` (clock-tree views, one
corner a session) and the partition's ``grt.tcl`` in a folder of its own, with every clock master of both levels changed to its SLVT twin (``BUFx16f``,
``BUFx12f``, ``BUFx6f``, ``BUFx24`` and ``ICGx4``) and SLVT kept out of every other use; the SLVT
LEF was read into the placed database there. It is the change of commit ``37780ab``. The figures
are at SS with the clock layer's wire estimate, as the tree stage builds, read by
``runs/scripts/r9_clock_arrivals.tcl`` over every register clock pin of ``clk``
(``all_registers -clock_pins``):

===================================================  ==============  ==============
partition, tree stage                                LVT             SLVT
===================================================  ==============  ==============
register and SRAM clock pins                         16,391          16,391
earliest, mean, latest arrival                       292.4, 318.5,   258.0, 280.0,
                                                     349.8 ps        305.7 ps
spread                                               57.4 ps         47.7 ps
SRAM clock pins                                      335.8 to 349.8  295.7 to 305.7
worst register clock slew                            52.3 ps         45.4 ps
setup, hold at SS (the same script)                  +40.3, +8.7 ps  +49.1, +9.0 ps
hold stage at FF: endpoints under margin, buffers    4,886, 5,091    4,511, 4,850
global route, before repair: setup at SS, hold       -36.6, +3.5 ps  -20.4, +15.1 ps
SLVT cells                                           0 of 82,480     1,948 of 82,142
===================================================  ==============  ==============

===================================================  ==============  ==============
top, tree stage (partition views of its own side)    LVT             SLVT
===================================================  ==============  ==============
partition clock pins                                 279.2 to 290.6  245.3 to 256.2
latest top sink (the cache SRAMs)                    611.4 ps        525.8 ps
partitions' register mean (the stage's own report)   535.4 ps        467.3 ps
setup at SS (the stage's report)                     -4.7 ps         +17.2 ps
SLVT cells                                           0 of 57,633     1,318 of 57,205
===================================================  ==============  ==============

The partition's global route with SLVT was stopped during its repair, with the make that followed.
Not done in the trial: the top's global route, any detailed route, and flat timing. The message
of commit ``37780ab`` quotes -77.6 ps as the LVT top's setup at the tree stage; that figure came
from the trial's script timing the LVT top against the SLVT partition's views and is void; the
LVT figure is the stage's own -4.7 ps.

ECO stages
----------

Top (``make eco-top``, 38 min in make 3, on the third apply in all)::

    eco: before
    eco: worst max slack at slow -33.2 ps to u_part3/scan_en
    eco: worst min slack at fast 5.7 ps to u_intake.write_pointer$_SDFFE_PN0P_/D
    eco: worst SE slew 0.299 ns on u_merge.g_queue[3].u_queue.g_entry[3].u_gate.u_icg/SE, 27 SE pins over 0.28 ns
    eco: hold -0.2 ps at u_intake.write_pointer$_SDFFE_PN0P_/D against 17.0 ps (setup 550.8 ps): 3 x BUFx2_ASAP7_75t_L
    eco: 38 data pins to pad for hold
    eco: 76 cells added or sized (...)
    eco: after
    eco: worst max slack at slow -26.6 ps to u_part3/scan_en
    eco: worst min slack at fast 7.8 ps to u_lookup.g_queue[1].u_queue.g_entry[2].stored[7]$_DFF_P_/SI
    eco: worst SE slew 0.275 ns on u_intake.g_entry[0].u_gate.u_icg/SE, 0 SE pins over 0.28 ns

It sized 19 synthesis buffers to BUFx6f, split 10 nets by BUFx12f and put BUFx2 pads before 38
data pins, most of them on paths from the input ports (``u_intake``, ``u_lookup.u_index``) and
four clock-gate test enables. The worst setup figure of the stage is ``scan_en`` into
``u_part3``, which only the flow's own mode times (``func`` holds ``scan_en`` at 0, ``shift``
runs at 5 ns); the flow's ``final`` reads -41.9 ps there. Read in ``func`` at SS on the final
database and extraction against the partition's clock-tree views, outside the make, the top's
worst setup path is +8.6 ps (``u_lookup.u_index.beat_id[1]`` into
``u_lookup.u_fetch.fill_bucket[5]``).

Partition (``make eco-part``, 44 min)::

    eco: before
    eco: worst max slack at slow -3.4 ps to u_merge.pair[0][103]$_DFF_P_/D
    eco: worst min slack at fast 2.4 ps to u_chain.u_backtrack.g_chain[5].stored_count[1]$_DFF_P_/SI
    eco: worst SE slew 0.328 ns on u_anchor.u_word_gate.u_icg_leaf17/SE, 32 SE pins over 0.28 ns
    eco: after
    eco: worst max slack at slow -6.8 ps to u_merge.pair[0][103]$_DFF_P_/D

Its two BUFx12f splits cleared the test-enable slew, but one of them (``net6419``, driven by
``place6419``) also carries data: the path from ``u_merge.state[1]`` to ``u_merge.pair[0][103]``
runs through it, and the new buffer adds 51.8 ps to that path, which went from -3.4 to -6.8 ps.
The ECO's plan chooses its splits by slew alone and reads no setup slack at the loads it moves.

Partition sign-off
------------------

``signoff run signoff/sce_part.toml -j 6 --record`` in make 3 (04:59 to 05:30)::

    FAIL  electrical   7 of 13 items passed, 532 s
            fail slew/func/SS: 2 pins over; worst _092512_/C 0.3943 ns (at most 0.32), _095556_/C 0.3942 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed, 535 s
            fail setup/func/SS: -0.006792 ns (at least 0), u_merge.state[1]$_DFF_P_/QN to u_merge.pair[0][103]$_DFF_P_/D; 3 of 34832 endpoints miss, by 0.01215 ns in all
    PASS  lvs          7 of 7 items passed, 388 s
    PASS  drc          3 of 3 items passed, 1728 s
    SIGNOFF FAIL sce_part (not signed off): 26 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The slew item fails at SS, TT and FF in both modes on the same two pins: ``net7575``, the two loads
of ``place7575`` (a BUFx2 from placement repair), which no stage after the detailed route
repairs. LVS and DRC pass with the SLVT cells merged.

=======================  ======================  ======================
check                    R9                      R8
=======================  ======================  ======================
setup at SS, TT, FF      -6.8, +187.7, +221.7    +2.5, +177.6, +216.8
hold at SS, TT, FF       +22.9, +11.8, +2.4      +10.4, +5.1, +0.1
slew                     2 pins over             none over
IR drop, power           0.474%, 39.5 mW         0.393%, 38.4 mW
cells (``make targets``)  83,795                  84,486
SLVT share               2.3%                    0%
=======================  ======================  ======================

The tree's SLVT cells raise the partition's power by 1.1 mW and its IR drop by 0.08 points; hold at
FF has 2.3 ps more margin.

Flat timing and own checks
--------------------------

``make flat-timing`` (SS 5.1 min, FF 5.3 min) fails::

    setup SS       -6.8         -48.6      12   path delay 468.0, clk -6.8, pclk 4547.0
    hold  SS       22.9           0.0       0   clk 22.9, pclk 41.1
    hold  FF       -2.0          -2.0       1   clk -2.0, pclk 14.1
    insertion, clk port to any sink               576.3    595
    skew across both levels                        87.2    100
    skew inside u_part0                            58.5     40  over
    spread of the partition clock pins             12.3     15
    trunk, clk port to u_part0/clk                287.8    290
    branch, u_part0/clk to its sinks              276.3    290
    top sinks, lowest offset from the mean        -30.4    -30  under
    top sinks, highest offset from the mean        56.8      0  over

The setup miss is the partition's own path (above) in each copy; the FF hold miss is
``u_part1/sts_idle`` into the top's ``sts_idle[1]``. No path from a top input port misses: the top
ECO's 17 ps port target padded them. Insertion and skew across both levels are met for the first
time; the partitions' inside skew, the top's sinks against the partitions' mean (519.5 ps) and the
SRAM offsets (+7.2 to +35.9 ps) are not. The partition budgets hold at all four placements, with at
least 71.7 ps left. The targets of both levels, the pin tables, scan shift through the partition's
4 chains and the top's 21 (with the model of the SLVT gate copies) and the four-state reset check
at both levels pass.

Top sign-off
------------

``signoff run signoff/sce_top.toml -j 10 --record`` in make 3, 05:30 to 06:30. The checks that
matter here::

    FAIL  electrical   11 of 13 items passed, 965 s
            fail slew/func/SS: 1 pins over; worst u_lookup.u_index.beat_data[33]$_DFF_P_/D 0.3559 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst u_lookup.u_index.beat_data[33]$_DFF_P_/D 0.3559 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 1008 s
    PASS  clocks       16 of 16 items passed, 1316 s
    PASS  lvs          7 of 7 items passed, 1527 s
    PASS  mutants      2 of 2 items passed, 1567 s
    PASS  drc          3 of 3 items passed, 3341 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail sce_part: build/signoff/sce_part/report.json says FAIL
    OPEN  goals        3 of 4 items passed, 0 s

The worst slack of each corner in ``func``, from the run's ``setup.rpt`` and ``hold.rpt``: setup
+8.6, +170.6 and +226.3 ps and hold +31.7, +20.8 and +7.0 ps at SS, TT and FF (R8: setup -12.1 ps,
FF hold -2.9 ps). The slew pin was over on the routed database before the ECO too (the ECO's
report lists it at 0.356 ns); no stage after the detailed route repairs a data net's slew.

Port-register skew is 40.4 ps against 55.6 (R8: 55.1 ps), IR drop 1.772%, power 179.5 mW, 63,893
cells. ``goals`` is open on its pending row (the die-aspect figure names).
