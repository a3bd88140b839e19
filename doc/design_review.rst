Design review
=============

The plan was reviewed against the requirements before design work, by reading and arithmetic, in
three directions: ordinary operation, limits and errors and mode changes, and budgets. A second
review of the plan added four cases (S1 to S4), and the change of ``LANES`` after the first
synthesis was reviewed the same way (A1). Each row gives the failing case, its severity, the
fix now in the specification and the test or run that covers it. A run named as pending is not
built yet and is listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A spine 246 um high cannot hold a 256x256 staging macro (84 um) under a 2048x39 bank
       (166.6 um), and no rotation fits 75 um.
     - serious
     - Outline of about 402 x 268 um with 12.6 um north band and 255 um spine. Staging pair at the
       south end, cache banks side by side above, partition pins in the upper 36 um of their edge.
     - Top floorplan stage with ``check_placement``, and ``scripts/check_floorplan.py`` in CI.
   * - R2
     - Top region of 31,810 um2 with 12,360 um2 of macros and 14,000 cells at 0.139 um2 gives 45%
       against the 52% target.
     - serious
     - Outline of R1. Both levels are resized from the mean cell area measured at the first
       synthesis.
     - Utilization figure of ``scripts/check_floorplan.py`` at placement.
   * - R3
     - One read per staging macro and seeding at 2 bases a cycle cap the engine at 0.75 anchors a
       cycle for 5,000-base reads with 1,000 anchors.
     - serious
     - Staging is one 512-word ring shared by four streams. Seeding takes 4 bases a cycle.
     - Top bench run ``workload`` (``FIGURE anchors_per_kcycle``).
   * - R4
     - One score store stalls chaining while a 1,024-anchor chain is walked back, giving 800
       anchors per 1,000 cycles.
     - serious
     - 16-bit entries, two halves, backtracking at one anchor a cycle while the next read chains.
     - Partition bench run ``long_chain`` and top run ``workload``.
   * - R5
     - At 2 beats an access and 727 lookups per 1,000 anchors the index port carries at most 0.69
       anchors a cycle.
     - serious
     - One 32-byte record holds the count and the first six positions. Empty buckets are cached.
       64 open reads. The workload states its anchors per access.
     - Top run ``workload`` with the two-beat memory model (2.76 anchors per access), and the
       top run ``sparse`` at 1.36 anchors per access (735 lookups per 1,000 anchors), 486 anchors
       per 1,000 cycles at 4 lanes. Both check the index accesses counted on the port against the
       count the case states. ``sparse`` is a second bench of the top testbench
       (``[[extra_bench]]``), so the bench check does not run it; coverage and mutants do.
   * - R6
     - Reads open at ``rst_n`` return after reset and are taken for new ones, or ``rready`` stays
       low, or the intake parses a base beat as a header.
     - serious
     - ``rst_n`` is ARESETn of all three AXI ports. R beats that arrive during the cache sweep after
       a core reset are dropped. Every other R beat must belong to an access whose AR was accepted.
     - Top run ``reset_core`` with stale R beats after reset, and the Murphi message model.
   * - R7
     - w changes from 10 to 19 while a read seeds, so the result depends on synchronizer timing.
       A new table base leaves stale heads cached.
     - serious
     - Per-read configuration latched at header acceptance. Index-layout writes only while idle,
       each followed by a cache sweep.
     - Top run ``regs``.
   * - R8
     - A minimizer absent from the index returns nothing, so the read never closes. An RRESP
       error hangs or is cached.
     - serious
     - Exactly one final ``lkr_`` beat per lookup with a status. Errors are never cached and end
       the read with an error record. Every read gets an end-of-read record.
     - Partition runs ``empty`` and ``errors``, top run ``errors``.
   * - R9
     - An APB write raises its request, ``rst_n`` pulses for 15 ns, and the core may or may not
       perform the write after PSLVERR returned.
     - moderate
     - ``rst_n`` synchronized into ``pclk``, both sides of the handshake held in reset while either
       domain is, the core waits to see the request low, minimum ``rst_n`` pulse of three ``pclk``
       periods.
     - Top run ``reset_core`` (APB access during the core reset).
   * - R10
     - Six macro columns on a 118 um edge, five facing another macro, need 156% of M4 to their
       west.
     - moderate
     - Back-to-back pairs with 18 um logic strips between pairs and at the outer edge.
     - Global-route congestion reports of runs P6 to P10 in ``runs/``. With the 18 um strips (P6)
       the overflow lay over the macro band, 10,029 of 23,239 on M4, and 22 um strips (P7) left
       30,234. P8 faced each data-sharing group to one strip and routed with no overflow after
       thirty rounds of rip-up, as did P9. P10 spreads the strips over the core's width (45.37 um)
       and routed with no overflow, and the trial of that floorplan reached none after six
       rounds.
   * - R11
     - Top sinks allowed 40 ps above the partitions' 550 ps reach 619.5 ps with the late derate.
     - moderate
     - Top sinks balanced into [mean - 40 ps, mean], judged at the slow corner with derates.
     - ``make flat-timing`` on runs P9 and T6, at the slow corner with the late derate. Not met,
       with the top sinks from -45.9 to +333.3 ps around the partitions' mean of 708.5 ps. The
       script holds the farthest top sink within 40 ps of the mean on either side, so a top sink
       up to 40 ps above the mean, outside the window, is not caught.
   * - R12
     - The newest add and compare alone in a cycle reads as 5 cycles an anchor, and evaluating the
       newest last sends ties to an older predecessor.
     - moderate
     - Older candidates computed in the previous slot, the scan taken newest first with ties to
       the newest.
     - Partition runs ``diagonal_tie`` and ``skip_break``, and the model's unit tests.
   * - R13
     - One reference position hit from query positions 1,200 and 1,203; a later anchor ties
       between them and the winner follows memory latency.
     - moderate
     - Sort key (strand, reference position, forward query position).
     - Partition run ``order``.
   * - S1
     - Backtracking finds a chain's sorted indices but not where the anchors lie in the anchor
       store, and the next read may overwrite the half being backtracked.
     - serious
     - Each score-store entry holds the predecessor link and the anchor's slot. A half is held
       until its backtracking ends. Scores are recomputed from positions, so no score is stored.
       Throughput holds with collection at 3 anchors an access.
     - Partition runs ``long_chain`` and ``basic``, top run ``workload``.
   * - S2
     - Reserving a whole result per open read needs 16,384 bits of queue at the top, and cutting
       it to 2,048 bits caps the engine at about 160 anchors per 1,000 cycles.
     - serious
     - No reservation. A partition takes every ``lkr_`` beat, because it issues lookups only for a
       read that holds a free half and writes positions straight into it. The top keeps a
       2-entry queue per partition for cache-hit final beats only.
     - Top run ``workload``, and the Murphi pipeline model (R channel always accepted).
   * - S3
     - The valid bit lives in the SRAM entry, so neither reset nor a layout write clears it, and
       lookups right after either can hit stale or random entries.
     - serious
     - A 2,048-cycle sweep clears both banks after every core reset and every index-layout write,
       and ``s_read_tready`` stays 0 until it ends.
     - Top runs ``reset_core`` and ``regs`` with random initial SRAM contents in gate simulation.
   * - S4
     - A ready captured into a flop acts one cycle late, so a beat is taken twice or lost, and a
       lost lookup hangs the partition.
     - serious
     - Credit flow control on ``seq_``, ``lkq_`` and ``chn_`` with 4-entry receive queues and 4
       credits after reset. ``lkr_`` needs none.
     - Both benches check the credit rule in every cycle, and partition run ``backpressure``.
   * - A1
     - At 8 lanes the parallel skip prefix over 31 candidates and a 32 x 32 merge order matrix
       gave 127,432 partition cells against a ceiling of 52,000 (78,000 in the size check).
     - serious
     - ``LANES`` is 4. The select scans four candidates a cycle over the 8-cycle slot and the merge
       five heads a cycle, which gives 70,984 logic cells. The engine's bound becomes 500 anchors
       per 1,000 cycles, which the goal scales to 8 lanes.
     - Run P3 in ``runs/``, and top run ``workload`` (479 at 4 lanes, 958 scaled).

Clock and floorplan revision
----------------------------

The review of the clock and floorplan revision found the seven cases below. The clock-tree
trials on the placed databases of both levels are in ``runs/p11_t7_clock_structure.rst``. Flat
timing on the final pair built with the revision (P11b and T7) is listed in ``runs/`` once it has
run.

.. list-table::
   :header-rows: 1
   :widths: 5 24 8 27 18 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - C1
     - The skew split (40 ps inside a partition, 20 ps between the partition clock pins, 40 ps for
       the top sinks) uses up the 100 ps across both levels and leaves no room for the derate.
     - serious
     - Skew is the spread of sink arrivals at one corner under one derate, and the early and late
       variation is taken by the timing checks. The split is derived with margin below 100 ps, and
       the centre of the H is the common point of every sink.
     - The flat insertion and skew script, reporting both the spread under one derate and the
       figure with the early and late derates.
     - The flat script now reports both (commit ``b44dd23``), with the specification's split (40,
       15 and 30 ps). On P11b and T7: 132.4 ps under the late derate and 211.4 ps with early and
       late, 61.5 ps inside a partition, 1.7 ps between the partition pins; not met. Closure run R3:
       130.3 ps and 203.8 ps, 66.1 ps inside a partition, 14.2 ps between the pins; not met.
       Closure run R6: 132.3 ps and 204.1 ps, 70.3 ps inside a partition, 13.1 ps between the
       pins; not met.
   * - C2
     - SRAM clock pins at the depth of the clock gates are clocked before the flops that write
       them.
     - serious
     - Each SRAM clock pin gets a branch of its own at a stated offset at or after its writers'
       arrival (0 to +30 ps), counted in the skew. Write setup at SS and write-data hold at FF are
       checked.
     - The clock-tree trial record, and flat timing on the SRAM write pins.
     - Trial: with the SRAM buffer at the macro's middle (P11) the SRAMs were clocked 21 to 44 ps
       after the registers' mean; the buffer now stands level with the clock pin (P11b). Flat
       timing on P11b and T7: the SRAMs +0.3 to +33.7 ps after their partition's register mean.
       Hold at FF misses on store macro 3's write data (-26.6 ps in the partition's sign-off).
       Closure run R3: +5.9 to +40.5 ps, and hold at FF misses on one SRAM address pin by 6.7 ps.
       Closure run R6: +6.8 to +46.4 ps, and hold is met at SS, TT and FF in the partition's
       sign-off, with FF hold repaired again on the global routes.
   * - C3
     - Top sinks on early taps of the trunk would need long delay chains to come down to the
       partitions' arrival.
     - serious
     - No top sink hangs on the trunk above the centre of the H. The north band and the upper spine
       are fed from the H centre by buffered return branches on M6 and M7.
     - The top's clock-tree trial, and flat hold at FF on the index and APB-side registers.
     - Built (T7): the band and the spine hang on return branches of their own from the H centre,
       with 4 and 5 buffers at their heads. Trial on one return branch: the top's registers spread
       over 115 ps, the index port's at the northeast corner the latest, which the band's own
       branch answers. Flat timing on P11b and T7: the top's sinks -0.8 to +104.0 ps from the
       partitions' mean, the latest a staging SRAM; hold at FF -89.6 ps, not met. Closure run R3,
       balanced against corrected partition views: -72.6 to +57.7 ps, the index port's registers
       the latest; flat hold at FF -20.7 ps, not met. Closure run R6: -79.4 to +44.3 ps, the index
       port's registers again the latest, and 117 ps after the spine's registers they feed (top
       setup -100.4 ps); flat hold at FF -5.5 ps on two endpoints, not met.
       Closure run R7, with each return branch's head at its sinks' centre and fed by buffers at
       most 60 um apart: -48.3 to +64.7 ps, the index port's registers now the earliest and the
       spine's the latest; top setup -12.1 ps on one endpoint, flat hold at FF -3.9 ps on 15
       endpoints, not met.
   * - C4
     - Once the boundary flops sit at the pins, every port from the top to a partition is a hold
       path between the two trees.
     - serious
     - The top's boundary flops for each partition are clocked from the H leg at that partition's
       clock pin, within 10 ps of the partition's boundary flops. Otherwise the partition inputs
       get a minimum input delay that carries the top's early launch.
     - Flat hold at FF on every partition port, and the partition budgets check.
     - Not built. The top's boundary registers hang on the return branches with the rest of its
       sinks, and the partition's minimum input delay is still 0. Flat timing on P11b and T7 meets
       the partition budgets at all four placements; hold at FF is not met (-89.6 ps worst).
       Closure run R3 meets the budgets at all four placements and reads flat hold at FF -20.7 ps;
       the minimum input delay is still 0. Closure run R6 meets them with at least 97.7 ps left
       and reads flat hold at FF -5.5 ps on two partition inputs of ``u_part2``.
   * - C5
     - A clock-gate enable fans out to every clone of its gate.
     - serious
     - Gates are cloned only within one region of sinks, and the enable's last gate is duplicated
       for each clone. Otherwise the enable is registered, with a report as the reason for the RTL
       change.
     - The clock-gating checks in the clock-tree trial and in sign-off.
     - Gates are cloned within groups of 16 registers and 30 um. The enable's last gate is not
       duplicated. After the tree of P11 the worst of 1,552 gate enables has +28.2 ps (P10: the
       worst path of the partition), and setup repair at the top after the tree stalled on gate
       cloning of enables until it was turned off there. In closure run R6 the partition's one
       setup miss (-2.7 ps) is the enable of ``u_anchor.u_word_gate.u_icg``, and its 3 slew misses
       are the test enables of the same gate's copies.
   * - C6
     - The split of 300 ps to the partition clock pins and 250 ps inside was set against a
       partition clock pin in a corner of its edge.
     - moderate
     - The split is set from the clock-tree trial, or ``clk`` enters the partition nearer its
       centre.
     - The clock-tree trial record.
     - Trial: the partition pin is 140 um from the tree's root and its registers are clocked 271
       to 317 ps after the pin; the split is now 290 and 290 ps, and the pin stays in the corner.
   * - C7
     - The text of the plan disagreed with the code on orientations and pin places.
     - moderate
     - The specification states the orientations as built (west column R0, east column MY,
       partition pins in the top 36 um of the east edge) and the revised ones, with the north row
       flipped about the x axis (``u_part0`` MX, ``u_part1`` R180).
     - The CI floorplan check of orientations and pin sides (``scripts/check_floorplan.tcl``).
     - ``make check-floorplan-top`` holds each partition to its row and column's orientation (MX,
       R180, R0, MY). It passes on T7's placement and fails on T6's (``u_part0 stands R0, not MX``). CI runs the floorplan check on the partition
       alone. The specification's Floorplan section states the orientations as built.
