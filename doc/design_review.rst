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
     - Top run ``workload`` with the two-beat memory model. A run at low anchors per access is
       pending.
   * - R6
     - Reads open at ``rst_n`` return after reset and are taken for new ones, or ``rready`` stays
       low, or the intake parses a base beat as a header.
     - serious
     - ``rst_n`` is ARESETn of all three AXI ports. Beats of IDs with no open access are dropped.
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
     - Partition global-route congestion report (pending, next milestone).
   * - R11
     - Top sinks allowed 40 ps above the partitions' 550 ps reach 619.5 ps with the late derate.
     - moderate
     - Top sinks balanced into [mean - 40 ps, mean], judged at the slow corner with derates.
     - Flat insertion and skew script (pending, next milestone).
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
