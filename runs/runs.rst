Runs
====

Every run that decided something, newest last. Timing is at the slow corner (SS, LVT first) with
5% derate and 33 ps setup uncertainty, with ideal clocks at placement and propagated clocks after. Area is standard-cell area without
macros. Stages not reached are marked with a dash.

=====  ==========================  ================  ========  =========  ======  ========  ==========  ============
run    design                      stage             WNS (ps)  TNS (ns)   hold    overflow  DRC         cells / area
=====  ==========================  ================  ========  =========  ======  ========  ==========  ============
P1     partition, 8 lanes          placement         -15.7     n/a        --      --        --          127,432
P2     partition, 4 lanes (a)      placement         -323.6    -323.7     --      --        --          101,373
P3     partition, 4 lanes          placement         +5.2      0.0        --      --        --          76,642 / 17,433 um2
T1     top, partitions as views    placement         +20.1     0.0        --      --        --          47,061 / 7,105 um2
P4     partition, buffers removed  placement         +8.7      0.0        --      --        --          76,634 / 11,748 um2 (b)
T2     top, plan's order           placement         +14.6     0.0        --      --        --          47,061 / 7,105 um2
T3     top, 8 um north band        placement         +27.5     0.0        --      --        --          47,061 / 7,105 um2
P5     partition, first tree       clock tree (c)    +13.6     0.0        +0.35   --        --          83,253
P6     partition, gate clusters    clock tree (c)    +4.1      0.0        +8.1    --        --          83,988
P6     partition, gate clusters    global route      -389.6    n/a        -182.4  23,239    --          --
P7     partition, density 0.50     placement         -38.2     -0.6       --      --        --          --
P7     partition, density 0.50     clock tree (c)    -98.4     -11.5      +7.3    --        --          83,925
P7     partition, density 0.50     global route      -252.3    -128.2     -33.9   30,234    --          --
T4     top, P7's views             placement         -2.7      -0.01      --      --        --          49,340
T4     top, P7's views             clock tree (c)    -5.7      0.0        +9.9    --        --          61,411
T4     top, P7's views             global route      -9.8      -0.1       +13.4   0         --          --
T4     top, P7's views             detailed route    --        --         --      --        16,267 (d)  --
T4     top, P7's views             detailed route    --        --         --      --        3,756 (g)   --
P8     partition, P8 floorplan     placement         -30.7     -0.25      --      --        --          80,488 (e)
P8     partition, P8 floorplan     clock tree (c)    +3.3      0.0        +11.7   --        --          89,251 (e)
T5     top, P8's views             placement         +5.6      0.0        --      --        --          54,214 (e)
T5     top, P8's views             clock tree (c)    -32.6     -0.08      +2.9    --        --          67,351 (e)
T5     top, P8's views             global route      +4.6      0.0        +4.8    369 (f)   --          --
T5     top, P8's views             detailed route    --        --         --      --        0           --
T5     top, P8's views             final (h)         -30.4     -1.42      -1.9    --        0           64,401 (i)
P9     partition, second pass      placement         -30.7     -0.25      --      --        --          --
P9     partition, second pass      clock tree (c)    -17.1     -0.04      +11.7   --        --          --
P9     partition, second pass      global route      -298.2    n/a        -83.3   0         --          --
P9     partition, second pass      global route (j)  -477.1    -99.2      -104.2  0         --          --
P9     partition, second pass      detailed route    --        --         --      --        0           --
P9     partition, second pass      final (h)         -396.7    -71.77     -94.9   --        0           86,592 (i)
T6     top, P9's views             placement         +5.6      0.0        --      --        --          --
T6     top, P9's views             clock tree (c)    -14.2     -0.02      -2.9    --        --          --
T6     top, P9's views             global route      -30.1     n/a        -20.9   0         --          --
T6     top, P9's views             global route (j)  +1.5      0.0        +3.7    0         --          --
T6     top, P9's views             detailed route    --        --         --      --        0           --
T6     top, P9's views             final (h)         -40.7     -0.85      -6.9    --        0           --
P10    partition, full-width band  placement         +10.1     0.0        --      --        --          --
P10    partition, full-width band  clock tree (c)    -22.9     -0.02      +9.8    --        --          --
P10    partition, full-width band  global route      -227.5    n/a        -60.7   0         --          --
P10    partition, full-width band  global route (j)  -260.9    -64.2      -85.9   0         --          --
P10    partition, full-width band  detailed route    --        --         --      --        0           --
P10    partition, full-width band  final (h)         -290.6    -71.83     -73.3   --        0           85,649 (i)
P11    partition, clock leaves     placement         +7.4      0.0        --      --        --          --
P11    partition, clock leaves     clock tree (c)    +11.5     0.0        +11.6   --        --          --
P11    partition, clock leaves     global route      -90.4     n/a        +5.8    0         --          --
P11    partition, clock leaves     global route (k)  -86.2     -14.5      +5.2    0         --          --
P11b   partition, SRAM branches    clock tree (c)    +11.6     0.0        +12.7   --        --          --
T7     top, trunk and H, P11b      placement         -7.7      -0.02      --      --        --          --
T7     top, trunk and H, P11b      clock tree (c)    +8.1      0.0        +12.6   --        --          --
P11b   partition, SRAM branches    global route      -63.3     n/a        -3.6    0         --          --
P11b   partition, SRAM branches    global route (j)  +8.0      0.0        +12.9   0         --          --
T7     top, trunk and H, P11b      global route      -129.9    n/a        -27.7   0         --          --
T7     top, trunk and H, P11b      global route (j)  +6.6      0.0        +13.9   0         --          --
P11b   partition, SRAM branches    detailed route    --        --         --      --        0           --
T7     top, trunk and H, P11b      detailed route    --        --         --      --        0           --
P11b   partition, SRAM branches    final (h)         -15.5     -0.19      -0.2    --        0           --
T7     top, trunk and H, P11b      final (h)         -48.6     -8.62      -18.7   --        0           --
R1     partition, P11b rebuilt     clock tree (c)    +11.6     0.0        +12.7   --        --          --
R1     partition, P11b rebuilt     global route (j)  +8.0      0.0        +12.9   0         --          --
R1     partition, P11b rebuilt     detailed route    --        --         --      --        killed (l)  --
R1     top, T7 rebuilt             clock tree (c)    +8.1      0.0        +12.6   --        --          --
R2     partition, release 1.0      clock tree (c)    +6.1      0.0        +10.3   --        --          --
R2     partition, release 1.0      hold at FF (m)    +214.5    0.0        -11.0   --        --          --
R2     partition, release 1.0      global route      -294.4    n/a        +16.8   0         --          --
R2     partition, release 1.0      global route (j)  +2.9      0.0        +16.3   0         --          --
R2     partition, release 1.0      detailed route    --        --         --      --        2           --
R2     partition, release 1.0      final (h)         -30.4     -0.45      +11.7   --        2           92,220 (i)
R2     top, release 1.0            clock tree (c)    -38.8     -5.00      +11.9   --        --          --
R2     top, release 1.0            global route      -64.7     n/a        -9.4    96        --          --
R2     top, release 1.0            global route (j)  +11.2     0.0        +10.6   96        --          --
R2     top, release 1.0            detailed route    --        --         --      --        0           --
R2     top, release 1.0            final (h)         -51.0     -1.29      -21.9   --        0           53,283 (i)
R3     partition, closure          clock tree (c)    +19.1     0.0        +14.7   --        --          --
R3     partition, closure          hold at FF (m)    +230.7    0.0        -6.9    --        --          --
R3     partition, closure          global route      -97.7     n/a        +27.1   0         --          --
R3     partition, closure          global route (j)  -30.1     -0.50      +24.9   0         --          --
R3     partition, closure          detailed route    --        --         --      --        0           --
R3     partition, closure          final (h)         -45.7     -0.79      +19.3   --        0           101,091 (i)
R3     top, closure                clock tree (c)    +2.5      0.0        +13.2   --        --          --
R3     top, closure                hold at FF (m)    +171.0    0.0        -6.4    --        --          --
R3     top, closure                global route      -187.3    n/a        +5.0    0         --          --
R3     top, closure                global route (j)  +8.9      0.0        +17.1   0         --          --
R3     top, closure                detailed route    --        --         --      --        0           --
R3     top, closure                final (h)         -41.4     -1.97      +4.1    --        0           62,782 (i)
R4     partition, hold margin 10   clock tree (c)    +19.1     0.0        +3.7    --        --          --
R4     partition, hold margin 10   hold at FF (m)    +230.7    0.0        +1.5    --        --          --
R4     partition, hold margin 10   global route      -104.6    n/a        +7.9    0         --          --
R4     partition, hold margin 10   global route (j)  -24.8     -0.25      +11.0   0         --          --
R4     partition, hold margin 10   detailed route    --        --         --      --        0           --
R4     partition, hold margin 10   final (h)         -35.7     -0.44      0.0     --        0           87,948
R5     partition, grid and repair  clock tree (c)    +19.1     0.0        +3.7    --        --          --
R5     partition, grid and repair  hold at FF (m)    +230.7    0.0        +1.5    --        --          --
R5     partition, grid and repair  global route      -104.3    n/a        +8.9    0         --          --
R5     partition, grid and repair  global route (j)  +9.6      0.0        +10.1   0         --          --
R5     partition, grid and repair  FF hold, GRT (n)  +239.5    0.0        +9.8    --        --          89,199 (e)
R5     partition, grid and repair  detailed route    --        --         --      --        (o)         --
R5     top, grid and repair        clock tree (c)    +2.5      0.0        +13.2   --        --          --
R5     top, grid and repair        hold at FF (m)    +170.3    0.0        -6.4    --        --          --
R5     top, grid and repair        global route      -209.6    n/a        +3.1    0         --          --
R5     top, grid and repair        global route (p)  -13.0     -0.40      --      --        --          --
R6     partition, timing-driven    placement         +80.6     0.0        --      --        --          75,540 (e)
R6     partition, timing-driven    clock tree (c)    +40.3     0.0        +8.7    --        --          --
R6     partition, timing-driven    hold at FF (m)    +232.6    0.0        +2.6    --        --          --
R6     partition, timing-driven    global route      -36.6     n/a        +3.5    0         --          --
R6     partition, timing-driven    global route (j)  +36.7     0.0        +10.1   0         --          --
R6     partition, timing-driven    FF hold, GRT (n)  +212.5    0.0        +5.8    --        --          84,481 (e)
R6     partition, timing-driven    detailed route    --        --         --      --        0           --
R6     partition, timing-driven    final (h)         -2.7      -0.003     +5.1    --        0           84,481 (i)
R6     top, R6's views             placement         +17.8     0.0        --      --        --          --
R6     top, R6's views             clock tree (c)    -7.0      -0.02      +13.2   --        --          --
R6     top, R6's views             hold at FF (m)    +169.5    0.0        -6.4    --        --          --
R6     top, R6's views             global route      -329.4    n/a        +3.3    15        --          --
R6     top, R6's views             global route (j)  -2.4      -0.015     +16.1   --        --          --
R6     top, R6's views             FF hold, GRT (n)  +221.5    0.0        +0.7    --        --          --
R6     top, R6's views             detailed route    --        --         --      --        0           --
R6     top, R6's views             final (h)         -100.4    -10.82     +22.4   --        0           64,355 (i)
R7     partition, R6's flow        route (q)         --        --         --      --        0           --
R7     partition, R6's flow        ECO (h)           +2.5      0.0        --      --        0           --
R7     partition, R6's flow        final (h)         +2.5      0.0        +5.3    --        0           84,486 (i)
R7     top, fed return branches    placement         +17.8     0.0        --      --        --          --
R7     top, fed return branches    clock tree (c)    -4.7      -0.005     +13.2   --        --          --
R7     top, fed return branches    hold at FF (m)    +166.6    0.0        -6.4    --        --          --
R7     top, fed return branches    global route      -381.3    n/a        +15.1   165       --          --
R7     top, fed return branches    global route (j)  +21.0     0.0        +15.1   --        --          --
R7     top, fed return branches    FF hold, GRT (n)  +196.0    0.0        +14.6   --        --          --
R7     top, fed return branches    detailed route    --        --         --      --        0           --
R7     top, fed return branches    final (h)         -12.1     -0.016     +25.3   --        0           64,315 (i)
R8     partition, clean make       ECO (h)           +2.5      0.0        --      --        0           --
R8     partition, clean make       final (h)         +2.5      0.0        +5.3    --        0           84,486 (i)
R8     top, clean make             clock tree (c)    -4.7      -0.005     +13.2   --        --          --
R8     top, clean make             global route (j)  +21.0     0.0        +15.1   --        --          --
R8     top, clean make             detailed route    --        --         --      --        0           --
R8     top, clean make             final (h)         -12.1     -0.016     +25.3   --        0           64,315 (i)
R8     top, ECO on R8 (r)          ECO (s)           +3.3      0.0        --      --        0           --
R8     top, ECO on R8 (r)          final (h)         -4.3 (t)  -0.004     +25.3   --        0           --
R9     partition, SLVT clock       clock tree (c)    +49.1     0.0        +8.6    --        --          --
R9     partition, SLVT clock       hold at FF (m)    +246.0    0.0        +5.8    --        --          --
R9     partition, SLVT clock       global route      -3.0      n/a        +20.2   0         --          --
R9     partition, SLVT clock       global route (j)  +35.4     0.0        +12.9   0         --          --
R9     partition, SLVT clock       FF hold, GRT (n)  +233.3    0.0        +9.7    --        --          --
R9     partition, SLVT clock       detailed route    --        --         --      --        0           --
R9     partition, SLVT clock       ECO (s)           -6.8      --         +2.4    --        0           --
R9     partition, SLVT clock       final (h)         -6.8      -0.012     +22.9   --        0           83,795 (i)
R9     top, SLVT clock             clock tree (c)    +42.9     0.0        +13.4   --        --          --
R9     top, SLVT clock             hold at FF (m)    +182.5    0.0        +2.4    --        --          --
R9     top, SLVT clock             global route      -376.2    n/a        +25.2   17        --          --
R9     top, SLVT clock             global route (j)  +35.8     0.0        +16.4   --        --          --
R9     top, SLVT clock             FF hold, GRT (n)  +221.5    0.0        +7.8    --        --          --
R9     top, SLVT clock             detailed route    --        --         --      --        0           --
R9     top, SLVT clock             ECO (s)           -26.6     --         +7.8    --        0           --
R9     top, SLVT clock             final (h)         -41.9     -0.072     +31.7   --        0           63,893 (i)
R10    partition, new RTL (u)      clock tree (c)    +49.1     0.0        +8.6    --        --          --
R10    partition, new RTL (u)      hold at FF (m)    +246.0    0.0        +5.8    --        --          --
R10    partition, new RTL (u)      global route      -3.0      n/a        +20.2   0         --          --
R10    partition, new RTL (u)      global route (j)  +35.4     0.0        +12.9   0         --          --
R10    partition, new RTL (u)      FF hold, GRT (n)  +233.3    0.0        +9.7    --        --          --
R10    partition, new RTL (u)      detailed route    --        --         --      --        0           --
R10    top, new RTL                placement         -3.9      -0.004     --      --        --          50,602
R10    top, new RTL                clock tree (c)    +37.6     0.0        +13.8   --        --          --
R10    top, new RTL                hold at FF (m)    +178.1    0.0        +3.9    --        --          --
R10    top, new RTL                global route      -362.5    n/a        +26.4   0         --          --
R10    top, new RTL                global route (j)  +35.6     0.0        +23.9   --        --          --
R10    top, new RTL                FF hold, GRT (n)  +188.7    0.0        +4.3    --        --          --
R11    partition, ECO sizing (v)   detailed route    --        --         --      --        0           --
R11    partition, ECO sizing (v)   ECO (s)           +14.4     --         +2.4    --        0           --
R11    partition, ECO sizing (v)   final (h)         +14.4     0.0        +22.9   --        0           83,802 (i)
R11    top, bump mesh (v)          detailed route    --        --         --      --        0           --
R11    top, bump mesh (v)          ECO (s)           +1.0      --         +5.1    --        0           --
R11    top, bump mesh (v)          final (h)         +1.0      0.0        +35.3   --        0           64,663 (i)
R12    top, clock ECO (w)          clock ECO         --        --         --      --        0           --
R12    top, clock ECO (w)          ECO (s)           +19.2     --         +4.3    --        0           --
R12    top, clock ECO (w)          final (h)         +19.2     0.0        +21.3   --        0           --
=====  ==========================  ================  ========  =========  ======  ========  ==========  ============

(a) with an unfinished version of the run merge in the tree.
(b) cell area after the scan swap.
(c) after timing repair, with propagated clocks and placement parasitics.

(d) at 40% of the second iteration, when the run was stopped; 22,159 after the first.
(e) instances other than macros, taps and tie cells included.
(f) before repair; the rounds of rip-up after repair ended with some congestion left.
(g) T4's global route again, routed to the end of its second iteration, with the report written.
(h) extracted parasitics (OpenRCX), against the partition's clock-tree views.
(i) cells counted by ``make targets-top`` or ``make targets-part``: clock buffers and ties in,
    fillers and taps out.
(j) after the repair of the global route stage: ``repair_design`` alone in the partition up to
    P10, and ``repair_design``, setup and hold repair at the top and from P11b in the partition.
(k) after ``repair_design`` alone; the run was stopped there and built again from its clock tree
    as P11b.

T4 is the top placed against P7's placed views and built from its clock tree on against P7's
clock-tree views. Its balance step took 42 delay buffers out of the top's tree, which moved the
top's registers from 888 to 729 ps against 720 ps for the partitions' registers. Its global route
had no overflow, and repair there took setup from -137.8 to -9.8 ps with 1,333 more hold buffers.
Its detailed route held 20 GB, and its first iteration took 29 minutes and left 22,159
violations. The second had reached 40% with 16,267 after 17 minutes when we stopped the run,
since the ten iterations of the first pass would not have ended within the session.

Rerun to the end of its second iteration, T4's detailed route left 3,756 violations, mostly M2
end-of-line keep-out and M3 spacing among the standard cells of the spine's north part (x from 225
to 300 um, y from 250 to 340 um), and few at the partitions' pins. The count fell from 22,159 to
3,756 in one iteration, so the detailed route converges at the top.

P8 is the partition with the floorplan of ``runs/p8_partition_floorplan.rst`` (commit ``5ab1016``):
store and score macros facing shared strips, the strips kept free of cells, a tie cell for each
load and thirty rounds of rip-up. Its tree met setup and hold (+3.3 and +11.7 ps) with 6,847 hold
buffers, and its global route had no overflow before repair (setup -239.7 ps, hold -111.9 ps).
The tree's registers are clocked between 321 and 450 ps (median 381 ps) from the partition's pin,
still over the 250 ps budget and the 40 ps skew.

T5 is the top with the cache banks back to back at the spine's centre, placed against P8's placed
views and built from its clock tree on against P8's clock-tree views. Balancing took 31 delay
buffers out of the top's tree, which moved its registers from 823.2 to 728.0 ps against 691.6 ps
for the partitions' registers, 36 ps over the window's top. Its detailed route took 91 minutes
on 8 threads and peaked at 22.3 GB; the violations fell from 22,607 after the first iteration to
3,636, 2,806, 53, 4, 4 and none.

(l) killed by the kernel out of memory (28.4 GB) with the top's detailed route beside it; the
release attempt R1 stopped there.
(m) at FF with placement parasitics, after the stage's hold repair with the FF Liberty alone;
the setup column is FF's.
(n) the ``grt_hold`` stage: at FF on the global routes' parasitics, after its hold repair with
the FF Liberty alone; the setup column is FF's.
(o) stopped in its third iteration (26,507 and 6,416 violations after the first two).
(p) after the first of two rounds of setup repair; the run was stopped in the second.
(q) byte-identical to R6's ``route.odb``.
(r) the top's ECO stage of commit ``d8c591b`` on a copy of R8's build, in a folder of its own.
(s) the stage's own report after its edits, extracted, SS and FF loaded together.
(t) ``scan_en`` into ``u_part3``, timed only in the flow's constraints; the sign-off's ``func``
mode holds ``scan_en`` at 0, and its slack check passes on this database.
(u) the same database as R9's at every stage shown: the partition's synthesized netlist is the
same file, and every stage reproduces R9's figures.

(v) R11: every stage before the detailed route gave R10's figures at both levels, so only the
later rows are shown. The top's ECO and final rows are read with SS and FF loaded together; its
sign-off slack is in ``r11_closure``.

(w) R12: the top from R11's routed database on, through the clock ECO stage (``make
clock-top``); the partition's databases are R11's. The ECO row is read with SS and FF loaded
together; the final row is the top's sign-off slack at SS (setup, and hold).

R9 built both levels from an empty build/ in three makes at ``37780ab``, ``e44e289`` and
``5760775``, each going on from the stages the one before had finished (``r9_closure``); the
setup figures of the top's ECO and final rows are ``scan_en`` into ``u_part3``, as under (t), and
the top's worst path in ``func`` on its final database reads +8.6 ps against the partition's
clock-tree views.

R8 is one clean ``make signoff`` of commit ``f3f17fe`` (release 1.1). Every figure it shares with
R7 is equal, so its rows up to the top's final repeat R7's.

Records:

* :doc:`p1_first_synthesis` (P1 to P3)
* :doc:`t1_top_placement` (T1 to T3)
* :doc:`p5_partition_clock_tree` (P5 and P6)
* :doc:`p7_partition_routing` (P6 and P7)
* :doc:`p8_partition_floorplan` (P8 trials, P8, the SRAM clock fault)
* :doc:`signoff_p8_t5` (first full sign-off runs and flat timing)
* :doc:`p9_t6_full_pass` (second full pass: trials, stopped tries, routing and sign-off)
* :doc:`p10_partition_floorplan` (P10: full-width macro band)
* :doc:`p11_t7_clock_structure` (P11, P11b and T7: clock leaves, the top's trunk and H)
* :doc:`r1_release_attempt` (R1: release attempt on a clean clone, out of memory in detailed route)
* :doc:`r2_release` (R2: release 1.0, ``make signoff`` on a clean clone of ``51928be``)
* :doc:`r3_closure` (R3: closure run, ``make signoff`` on a clean clone of ``50493a0``)
* :doc:`r4_partition` (R4: the partition again from R3's placement, hold margin 10 ps)
* :doc:`r5_closure` (R5: supply-grid rail ends, FF hold on the global routes, stopped at detailed route)
* :doc:`r6_closure` (R6: closure run, ``make signoff`` on a clean clone of ``9f8e3f3``)
* :doc:`r7_closure` (R7: fed return branches at the top and the partition ECO stage, on a clean clone of ``7050807``)
* :doc:`r8_closure` (R8: release 1.1, one clean ``make signoff`` of ``f3f17fe`` in 3 h 53 min, and the top's ECO stage on its routed database)
* :doc:`r9_closure` (R9: SLVT clock trees and both ECO stages, in three makes; clock trial S1)
* :doc:`r10_closure` (R10: the RTL changes after R9, IR on the specified SRAM powers and bumps, in four makes)
* :doc:`r11_closure` (R11: the top's mesh from the bump grid, setup sizing in the partition's ECO, in four makes)
* :doc:`r12_closure` (R12: the top's clock ECO stage on R11's routed top, flat insertion and skew met)
