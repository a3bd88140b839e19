Kirkland-SCE specification
==========================

Kirkland-SCE is the minimizer seed-and-chain engine that sits beside one LPDDR5X channel of a long-read
mapping accelerator. It receives reads as 2-bit bases on a 64-bit AXI4-Stream, selects window
minimizers, looks them up in a reference index held in channel memory, chains the anchors that the
lookups return and sends chain records out on a second 64-bit AXI4-Stream. It is built in ASAP7 for
one core clock of 900 MHz (``clk``, 1.111 ns) and has two levels: a shared top (``sce_top``) and one
hardened partition (``sce_part``) that is placed four times (``u_part0`` to ``u_part3``).

This document is the specification of function, formats, units, memories, floorplan, clocking, power,
test and resets. Ports and registers, and the outcome wherever requests meet on one resource, are in
:doc:`interface`. The Python model in ``model/`` computes exactly what is written here, and the
testbenches compare the RTL with it.

Data flow
---------

One read passes through the engine as follows.

#. The read intake accepts a header beat and the base beats of a read on ``s_read_`` and writes the
   bases into the staging ring, 128 bases to a 256-bit word. The ring is 512 words (65,536 bases) in
   two ``fakeram7_256x256`` macros and holds several reads. A read longer than 16,384 bases is not
   staged. Its beats are accepted and dropped, and one end-of-read record with cause *too long* is sent.
   The per-read configuration registers are latched with the header when the header is accepted.
#. The dispatcher hands the oldest staged read to the next partition in round-robin order whose
   ``seq_`` channel is idle, and streams it as two header beats and the base beats. Up to four reads
   stream out of the ring at once.
#. The partition computes the canonical k-mer hash at every position, four positions a cycle, and
   selects window minimizers. Every minimizer becomes one lookup on ``lkq_``, tagged with one of the
   partition's 16 lookup tags.
#. The top arbitrates the four partitions' lookups onto the two banks of the bucket-head cache. A hit
   on an empty bucket ends the lookup at once. Every other lookup fetches the bucket record, and the
   rest of the position list where the bucket has more than 6 positions, over ``m_idx_``. The top
   forwards each R beat to the partition that asked, and ends every lookup with exactly one final beat
   that carries its status.
#. The partition writes every returned position as a 64-bit anchor into the free half of its anchor
   store, in arrival order, so that it never stalls the shared R channel. The run former sorts each
   group of 32 landed anchors and writes the group back as a sorted run.
#. When all lookups of a read have ended, its half is closed. The run merge reads the sorted runs in
   key order and feeds the chaining unit, one anchor every 32/``LANES`` cycles (8 at 4 lanes).
#. The chaining unit scores each anchor against the 32 anchors before it and writes its predecessor
   link and its anchor-store address into the score store.
#. Backtracking scans the score store from the last anchor to the first while the next read chains,
   and emits chain records on ``chn_``, then one end-of-read record. The top merges the four
   partitions' records onto ``m_chain_``, one whole record at a time.

Every read ends with exactly one end-of-read record, including an empty read, a read without hits and
a read that ends in error. The error cases are a read too long to stage, a read whose anchors
exceed 1,024 (*overflow*), and a read with a lookup that ended in error (an RRESP error on the index
port). A read in error gives no chain records.

Data formats
------------

Bases and reads
~~~~~~~~~~~~~~~

A base is 2 bits: A = 0, C = 1, G = 2, T = 3. The complement of base *b* is 3 - *b*. A read has a
32-bit identifier and a length *L* of 0 to 16,777,215 bases. Base *j* of a read is at position *j*,
counted from 0.

K-mers and hash
~~~~~~~~~~~~~~~

The k-mer that ends at position *q* (for *q* >= k - 1) is the bases *q* - k + 1 to *q*. Its forward
code *x_f* has the first base in the most significant bits, 2k bits in all. Its reverse code *x_r* is
the code of the reverse complement. Where *x_f* < *x_r* the canonical code is *x_f* with strand 0,
where *x_r* < *x_f* it is *x_r* with strand 1, and a k-mer with *x_f* = *x_r* is skipped.

The 32-bit hash of a canonical code *x* is computed modulo 2^32 as::

    h = ~x + (x << 15)
    h = h ^ (h >> 12)
    h = h + (h << 2)
    h = h ^ (h >> 4)
    h = h + (h << 3) + (h << 11)
    h = h ^ (h >> 16)

Minimizers
~~~~~~~~~~

A window is w consecutive k-mer positions. Window *e* covers the k-mers that end at positions
*e* - w + 1 to *e*, for every *e* from k + w - 2 to *L* - 1. Its minimizer is the k-mer of smallest
hash among those not skipped, and of two with equal hash the one that ends later. A window whose
k-mers are all skipped has none. Each distinct minimizer position is looked up once, in order of
position, with its hash, its strand *s_m* and its position *q*. A read shorter than k + w - 1 bases
has no minimizers.

Index layout in channel memory
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bucket of a hash *h* is *b* = *h* mod 2^B, where B is the ``BUCKET_BITS`` register (12 to 24).
Bucket *b* has a 32-byte record at byte address ``TABLE_BASE`` x 32 + *b* x 32. The record is read
as two 128-bit beats, beat 0 holding bytes 0 to 15.

==========  =========  =========================================================
beat        bits       field
==========  =========  =========================================================
0           7:0        *n*, number of positions in the bucket (0 to 38)
0           31:8       reserved, 0
0           63:32      *rest*, address of the rest of the list in 32-byte units
0           95:64      position 0
0           127:96     position 1
1           127:0      positions 2 to 5, position 2 in bits 31:0
==========  =========  =========================================================

A position is 32 bits: bit 31 is the strand *s_x* of the indexed k-mer and bits 30:0 its reference
position *r*. Positions beyond the first six are stored in blocks of eight (32 bytes) from byte
address *rest* x 32, in order. A record with *n* > 38 is read as *n* = 38.

Anchors
~~~~~~~

A position returned for a lookup becomes an anchor with strand *s* = *s_m* XOR *s_x*, reference
position *r* and query position *q*. It is stored as a 64-bit word with *q* in bits 13:0, *r* in bits
44:14 and *s* in bit 45. The sort key is the 46-bit value (*s*, *r*, *q*), so the order never depends
on the order in which lookups return. For chaining, the query coordinate is *y* = *q* on strand 0 and
*y* = *L* + k - 2 - *q* on strand 1 (the end of the k-mer on the reverse complement).

Chaining
--------

The scoring function is the chaining score of Minimap2 (H. Li, *Minimap2: pairwise alignment for
nucleotide sequences*, Bioinformatics 2018, Section 2.1.1) with its skip heuristic as in the loop of
the RISC-V custom-instruction paper on Minimap2 chaining (Section III-C, Fig. 3), in integer
arithmetic.

Anchors of one read are numbered 0 to *n* - 1 in key order. For anchor *i* and an earlier anchor
*j* with *i* - 32 <= *j* < *i*, let *dr* = *r_i* - *r_j*, *dq* = *y_i* - *y_j* and
*dd* = abs(*dr* - *dq*). Anchor *j* is a candidate of *i* when *s_j* = *s_i*, 0 < *dr* <= ``MAX_DIST``,
0 < *dq* <= ``MAX_DIST`` and *dd* <= ``BAND``. Its gain is::

    gain(j, i) = min(dq, dr, k) - pen(dd)
    pen(0)     = 0
    pen(dd)    = (dd * GAP_SCALE + 16 * lg8(dd)) >> 8          for dd > 0
    lg8(dd)    = 8 * e + m

where *e* is the index of the most significant set bit of *dd* and *m* is the three bits of *dd*
below it (with zeros shifted in where *e* < 3). ``GAP_SCALE`` is 0.01 times the average seed span in
units of 1/256, so its default of 38 is round(0.01 x 15 x 256). The term 16 x lg8 is half of log2(*dd*)
in the same units. Both the linear and the log term are summed before the one truncating shift, as in
the reference's conversion of the float sum to an integer.

The score *f_i* and predecessor *p_i* are found by scanning the candidates newest first::

    best = k ; p = none ; skips = 0 ; marked = {}
    for j = i-1 down to max(0, i-32):
        if j is not a candidate of i: continue
        c = f[j] + gain(j, i)
        if c > best:
            best = c ; p = j ; if skips > 0: skips = skips - 1
        else if j in marked:
            skips = skips + 1
            if skips > MAX_SKIP: break
        if p[j] is not none: add p[j] to marked
    f[i] = best ; p[i] = p

Ties therefore go to the newest predecessor. ``marked`` holds, for this anchor alone, the
predecessors of the candidates already scanned, which is the reference's array ``t``. Since k is at
most 16, scores lie between k and 16,384, and a gain lies between -1,022 and 16.

Backtracking
------------

The score store keeps, for anchor *i*, a 16-bit entry: bit 15 set when *p_i* exists, bits 14:10 the
offset *i* - *p_i* - 1, and bits 9:0 the anchor's slot in the anchor store. Scores are not stored.
Backtracking recomputes each link's gain from the two anchors, which gives the same integers.

Backtracking visits the anchors from *n* - 1 down to 0. It keeps a set of open chains, each with its
end anchor, its current head *h*, its score and its anchor count, and each open chain has claimed the
predecessor of its head. At anchor *i*:

* If an open chain has claimed *i*, *i* becomes its head: the count grows by one and the score by
  gain(*i*, *h*).
* Otherwise a new chain opens with *i* as end and head, count 1 and score k.
* Then, if *p_i* exists and no open chain has claimed it, the chain claims *p_i*. If another chain
  has claimed *p_i* with a lower score, this chain takes the claim over and the other chain closes.
  Otherwise (no predecessor, or a claimant with an equal or higher score) this chain closes.
* A chain that closes is sent as a chain record when its score is at least ``MIN_SCORE``.

The takeover keeps a shared stretch of anchors with the chain of higher score, in the way that
Minimap2 backtracks from the best chain ends first. Without it, a stray anchor of high reference
position that links onto a long chain would be visited first and cut the chain in two. At most one
chain closes at each anchor, so records leave in the order of closing. A chain's score
equals f(end) - f(head) + k, which is f(end) for a chain that reaches an anchor without predecessor.
It is kept as a signed 16-bit value and compared with ``MIN_SCORE`` as signed.
The number of chain records is written into the end-of-read record.

Records
-------

A record on ``chn_`` and ``m_chain_`` is one to three 64-bit beats, the last with the last flag set.

===========  ========  =========================================================
record       beat      fields
===========  ========  =========================================================
chain        0         31:0 read identifier, 47:32 score (signed), 58:48 anchor
                       count, 59 strand, 63:62 type 1
chain        1         30:0 reference position of the head, 62:32 of the end
chain        2         13:0 query position *q* of the head, 29:16 of the end
end of read  0         31:0 read identifier, 47:32 number of chain records,
                       49:48 cause, 63:62 type 2
===========  ========  =========================================================

The cause is 0 for a read that ended normally, 1 for overflow, 2 for a lookup error and 3 for a read
too long to stage. A lookup error takes precedence over overflow. Reserved bits are 0.

Units and pipeline
------------------

Top
~~~

================  ===========================================================================
unit              job
================  ===========================================================================
read intake       AXI4-Stream slave, header parse, 256-bit word assembly, staging writes
dispatcher        staged-read table, round-robin partition choice, base streaming on ``seq_``
lookup arbiter    four lookup queues onto two cache banks, round robin per bank
bucket cache      4,096 entries in two banks, tag compare, fills, the clearing sweep
miss and fetch    outstanding-read table of 64 entries indexed by ARID, rest-of-list requests
index master      AR issue, R routing by ARID, dropping of beats with no open ID
result queues     one per partition, merging the R path and the hit path onto ``lkr_``
chain merge       record-at-a-time round robin of four partitions and the intake onto ``m_chain_``
registers         APB slave in ``pclk``, handshakes to ``clk``, counters
================  ===========================================================================

The ARID is the partition number (bits 5:4) and the lookup tag (bits 3:0), so the 64-entry table
needs no allocation and at most one access is open per ID. The record is one burst of two beats
(ARLEN 1). Where *n* > 6, the rest of 2 x ceil((*n* - 6) / 8) beats follows on the same ID after
the record's last beat. No burst crosses a 4 KB boundary, so a rest list that crosses one is read in
two bursts, the blocks up to the boundary and then, after their last beat, the blocks from the next
page. Rest requests take priority over new record requests, but
up to six record requests picked earlier can still reach the AR channel ahead of a rest request.

The protocol of lookups, fills and result return was model-checked in Murphi before its RTL was
written (``protocol/``, ``make model``). The models settled these rules:

* An R beat with an error response ends the lookup at once, but its ARID stays draining until the
  access's last beat, and a new record read on that ARID waits for it. Otherwise a reused tag
  could take the old access's later beats.
* A lookup that has passed arbitration already holds an entry of its partition's hit-final queue,
  so a partition gets at most two lookups into the bank pipeline while the queue has room for two.
* A fill write holds a lookup to the same bank for one cycle, so the lookup reads the filled
  entry.
* Every record whose two beats are OKAY fills the cache, also after a hit. Status empty comes only
  from a cache hit with n = 0, and a lookup that ends through R beats has status found.
* Beats of IDs opened before a core reset are dropped only while the sweep runs. The memory must
  drop its accesses at ARESETn, which the 2,048 cycles of the sweep cover with a wide margin.

The lookup latency is counted from the partition's ``lkq_`` output flop (edge 0). The top registers
the request at its boundary (edge 1), writes it into its input queue for that partition (edge 2),
arbitrates it and reads the bank (edge 3), and captures the read data in the read-data register
(edge 4). That is 4 of the 5 cycles allowed. The four input queues sit on the spine within 40 um of
the partitions' pins.

Partition
~~~~~~~~~

=====================  ======================================================================
unit                   job
=====================  ======================================================================
base intake            ``seq_`` receive queue, header capture, base unpacking
k-mer hash             four canonical k-mers and hashes a cycle, pipelined
minimizer queue        window minimum over w positions, four windows a cycle, deduplication
lookup interface       16 tags with (*s_m*, *q*), ``lkq_`` credits, read completion count
anchor builder         anchors from ``lkr_`` beats, up to four a cycle, word packing
run former             32-anchor insertion sorter, sorted runs written back in place
anchor store control   two halves, fill, run forming and drain arbitration, overflow
run merge              32-way merge of the runs of a closed half, one anchor a slot
predecessor window     32 anchors with their scores and links, in flops
score lanes            ``LANES`` gain units, 32/``LANES`` cycles an anchor
select                 newest add and compare, skip prefix, f and p registered in the slot
score store            two halves of 1,024 entries across four banks
backtrack              reverse scan, open chains by claimed slot, gain recomputation
record output          chain and end-of-read records, ``chn_`` credits
=====================  ======================================================================

The slot of an anchor is 32/``LANES`` cycles (4 at 8 lanes). During the slot of anchor *i* - 1 the
lanes compute the gains and the candidates f(*j*) + gain(*j*, *i*) of the 31 older anchors and the
gain of anchor *i* - 1. The select scans the candidates newest first, ``LANES`` a cycle, with the
running best, the marked set as a 32-bit mask and the skip counter, and registers f(*i*) and p(*i*)
before the next slot begins. Within a cycle each lane is compared in parallel with the best so far
and with the earlier lanes of its group, so a cycle holds one compare level, not a chain of four.
The newest candidate's sum is formed in the previous slot from the running best, so no adder stands
in front of the first compare.

``LANES`` is 4. The first synthesis at 8 lanes counted about 127,000 cells in the partition, and
the lanes with the parallel select of that version were the largest part, so 4 lanes with a
sequential select come nearest the estimate of 26,000 cells. At 8 lanes the select chains eight
compare steps in a cycle and does not meet 1.111 ns, and 16 lanes are not supported. The engine's
rate is then half an anchor a cycle, which the throughput goal scales to 8 lanes.

Memories
--------

=====  ===================  =================  =====  ===========================================
level  function             macro              count  use
=====  ===================  =================  =====  ===========================================
top    read staging         fakeram7_256x256   2      one ring of 512 words, even words in bank 0
top    bucket-head cache    fakeram7_2048x39   2      bank = bucket bit 0, row = bucket bits 11:1
part   anchor store         fakeram_256x128    4      half *h* in macros 2h and 2h+1, 2 anchors a word
part   score store          fakeram7_256x32    4      16-bit entries, two to a word, halves by row
=====  ===================  =================  =====  ===========================================

Every macro sits behind a wrapper (``sce_sram_*``) whose simulation model writes the word (the kit's
model ORs it in) and reads the old word on a write. Read data is valid in the cycle after a read and is
never used after a cycle without a read.

* Cache entry (39 bits): bit 38 valid, bits 37:26 the tag (bucket bits 23:12), bits 25:18 the count
  *n*, bits 17:0 zero.
* Anchor store: slot *s* of half *h* is in macro 2h + bit 1 of *s*, row *s* >> 2, bits 63:0 for an
  even slot and 127:64 for an odd one.
* Score store: the entry of anchor *i* of half *h* is in macro (*i* >> 1) mod 4, row
  128h + (*i* >> 3), bits 15:0 for an even *i* and 31:16 for an odd one. Chaining writes a word when
  its odd entry is known, or at the end of the read.

A half of the anchor store is held from the first anchor of a read until its backtracking ends,
because backtracking reads the positions through the slots. Collection of the next read can start
only then. Backtracking visits one anchor a cycle, and a contested claim holds it about 13 cycles
until the claim is settled. With 13 to 15% of anchors contested in random data, a 1,000-anchor read
takes about 2,900 cycles to backtrack, while chaining of the read between them takes 8,192.

Throughput
----------

The engine's target is one anchor scored a cycle at 8 lanes (``LANES``/8 in general), 900 anchors
per 1,000 cycles scaled to 8 lanes at sign-off. At 4 lanes each partition scores one anchor every 8
cycles, so the engine's own bound is 500 anchors per 1,000 cycles and every partition must be busy
90% of the time. A partition keeps chaining busy when the next read's anchors are collected before
the current read's chaining ends. The index port carries one beat a cycle, and a record costs two
beats, so it delivers 1.5 anchors a cycle at 3 anchors an access. Collection of a 1,024-anchor read
then takes about 2,700 cycles at a quarter of the port. Together with the 2,900 cycles that
backtracking holds the previous half, that is within the 8,192 cycles of chaining. At 8 lanes
the same sum is within 4,096 cycles only at about 3 anchors an access, and at 2 anchors an access
the port bounds the engine at one anchor a cycle.

The top workload uses reads of 1,700 to 2,100 bases with k = 15 and w = 10, three hits a minimizer
(three anchors an access) and reads of 900 to 1,024 anchors.

Floorplan
---------

The outline and the partition size follow from the first synthesis, as derived in the integration
notes. The plan is a rectangle of about 1.5:1 with the four partitions in a 2 x 2 array, a spine
between the columns and a band along the north edge. The partitions stand ``u_part0`` MX
(northwest), ``u_part1`` R180 (northeast), ``u_part2`` R0 (southwest) and ``u_part3`` MY
(southeast).

* The partition's pins all lie on its east edge (R0), which faces the spine in all four placements,
  within the upper 36 um of that edge. The clock pin sits at mid-height of that band. With the pins
  on the east edge, the west column stands R0 and the east column is mirrored (MY). The north row
  is flipped about the x axis as well, so that all four pin groups meet the channel beside the
  spine, and the clock's H reaches the four clock pins with equal legs.
* The spine holds the two staging macros side by side at its south end next to the stream pins, and
  the two cache banks back to back at its centre above them, with the lookup, dispatch and chain
  merge logic beside the banks, between their pins and the partitions' pins. The ``s_read_`` and ``m_chain_`` pins are on the south edge within the spine.
* The north band holds the index port at the northeast corner, the clock trunk from the ``clk`` pin,
  and the APB pins on the west edge with the register block.
* In a partition the eight macros stand in a band along the south edge, spread over the core's
  width with strips of 45.37 um between them, so that every macro's pins (left edge, M4) face a
  strip. Macros that share their data face one strip from both sides: store macros 0 and 2, store macros 1 and 3, and
  the four score banks. Soft blockages keep the global placer out of each strip except its top
  25 um, because the strips carry the wires from the pins to the north (the macros block M1 to M4,
  and so every horizontal layer of the partition). Each macro has a keep-out halo.
* A partition routes M1 to M5 and has nothing above M5. The top routes M1 to M7 and crosses the
  partitions on M6 and M7. M8 and M9 carry power.

Utilization at each level is standard-cell area plus macro area over the core area less the
footprints of the partitions placed in it. The targets are 53% in the partition and 52% at the top.

Clocking
--------

``clk`` enters on the east edge at the north band. The top's trunk is built by script: four
BUFx24 buffers 134.8 um apart run west along the north band and down the spine's east strip to
the H centre at the channel between the partition rows, with the trunk nets at double spacing on
M6 and M7. Two leg buffers beside the columns' pin edges drive the partitions' clock pins. The
north row is flipped about the x axis, so every partition has its clock pin 23 um from the
channel and the four legs of the H are equal. The top's own sinks hang on two return branches,
the north band's and the spine's, never on the trunk above the H centre. Each branch's head
stands at the centre of its sinks and is fed from the H centre by BUFx24 buffers at most 60 um
apart on the trunk's rule, so that no long clock wire is left to the tree builder's repair. The
spine's head gains buffers until its registers sit just under the partitions' mean, and the
band's until its registers sit at or below the spine's, because the index port's registers on the
band launch into the lookup logic on the spine.

Inside each level, every clock gate is cloned by location, so that each copy drives at most 16
registers within a span of 30 um and stands at their centre. The ungated registers get leaf
buffers of the same size. The gate copies, the leaf buffers and each SRAM's own branch buffer
(beside the macro's clock pin) are the sinks of one balanced tree, so an enable loses only the
leaf delay of its launching register against its gate.

Skew is the spread of sink arrivals at one corner under one derate (the late one). The early and
late variation between two sinks is taken by the setup and hold checks, and the flat timing
script reports the figure with both derates beside it. The budgets below are split with 15 ps of
margin in insertion and in skew. The trunk's share follows from the 404 um from the ``clk`` pin
to the H centre at 0.47 ps/um for a 135 um stage, plus the leg. The partition's share is the
partition pin's 140 um to the tree's root and six buffer levels to the leaves.

===============================================  ==========
budget at the slow corner, late derate           limit
===============================================  ==========
``clk`` pin to partition clock pins              290 ps
partition clock pin to its sinks                 290 ps
insertion delay to any flop or macro             595 ps
skew across both levels                          100 ps
skew inside a partition                          40 ps
skew between the partitions' clock pins          15 ps
top sinks below the partitions' mean             0 to 30 ps
===============================================  ==========

The split leaves 15 ps of the 595 ps and 15 ps of the 100 ps (40 + 15 + 30) as margin. Each SRAM
clock pin is clocked at or up to 30 ps after the registers that write it, and counts in the skew.
The top's boundary registers for a partition are clocked with the rest of the top's sinks, within
30 ps below the partitions' mean, and the partition's input hold is judged in flat timing at FF on
every port.

Every buffer of both clock trees, the trunk's and the branches' BUFx24 included, every leaf buffer
and every clock-gate copy is SLVT; every other cell is LVT. The SLVT cells count into each level's
SLVT share (at most 28% of cells). At the tree stage at SS, SLVT took the partition's latest sink
44 ps earlier and the top's partition clock pins 34 ps earlier than LVT did (clock trial S1,
``runs/r9_closure.rst``); the trunk's 0.47 ps/um above is the LVT figure and so an upper bound.

``pclk`` enters on the west edge and clocks only the register block. Clock gates are integrated
clock-gating cells behind the ``sce_clock_gate`` wrapper, with the test enable driven by
``test_mode``.

Power
-----

A partition has M1 and M2 rails and M5 straps, and its supply pins are the M5 straps. The top joins
them from M6, and has its own M1 and M2 rails, M5 to M7 straps and an M8/M9 mesh. Supply comes from
bumps on M9 at a pitch of 50 um per rail in x and y, VDD and VSS offset by 25 um. The 3% static IR
drop is shared as 2.25% at the top and 0.75% in a partition, since the drops add. Macro power for the
IR analysis uses the estimates 4 mW per 256x128, 1.5 mW per 256x32, 7 mW per 256x256 and 6 mW per
2048x39, so IR figures are estimates.

Test
----

Every flop is a scan flop (``SDFHx*``), swapped in and stitched by location after synthesis. A chain
stays in one clock domain and never ends on the first stage of a synchronizer. The partition has 4
chains. The top has 4 chains in ``clk`` and 1 in ``pclk``, and brings every chain to its own
``scan_in``/``scan_out`` pair: bits 4p to 4p + 3 are partition *p*, bits 16 to 19 the top's ``clk``
chains and bit 20 the ``pclk`` chain. In ``func``, ``scan_en`` and ``test_mode`` are 0 by case
analysis. In ``shift`` both are 1, and ``clk`` and ``pclk`` are 5 ns.

The kit's scan flops have no asynchronous reset, so every flop has a synchronous reset or none. Each
domain has a reset synchronizer (``sce_reset_sync``), which passes the reset pin through directly when
``test_mode`` is 1.

Resets
------

``rst_n`` resets the core domain and is the ARESETn of ``s_read_``, ``m_chain_`` and ``m_idx_``.
``presetn`` resets the APB domain. Both are active low, and ``rst_n`` must be low for at least three
``pclk`` periods.

* While the core domain is in reset, ``s_read_tready``, ``m_chain_tvalid``, ``m_idx_arvalid`` and
  ``m_idx_rready`` are 0. Every staged read, open lookup and record in flight is discarded, and the
  partitions are reset with the top. ``s_read_tready`` and ``m_idx_rready`` are 0 from the third
  rising edge of ``clk`` after ``rst_n`` falls, and ``m_idx_rready`` is 1 from the third edge after
  ``rst_n`` rises. Where ``rst_n`` changes within the setup window of an edge, it can be one edge
  later.
* After the core reset, the cache is cleared by a sweep of 2,048 cycles (both banks at once), and
  ``s_read_tready`` stays 0 until the sweep ends. R beats that arrive during the sweep are accepted
  and dropped. Otherwise every R beat must belong to an access whose AR has been accepted.
* Configuration registers keep their values through a core reset, since they live in ``pclk``.
  After a core reset the core takes the values of the configuration registers.
  An APB access to a core-domain register while the core is in reset completes at once with PSLVERR
  and changes nothing.
* A reset of the APB domain alone returns the registers to their defaults and ends any handshake.
  The core keeps the values it last received until a write to that register takes effect or the
  core is reset.

Configuration crosses from ``pclk`` to ``clk`` by a four-phase request and acknowledge with
two-flop synchronizers. The core accepts a request only after it has seen the request low since its
own reset ended. Reads whose header is accepted after a write to a per-read register completes use
the new value, reads accepted before its setup phase the old one, and a read accepted during the
access either. ``TABLE_BASE`` and ``BUCKET_BITS`` may be written only while the engine is idle
(``STATUS`` bit 1). Otherwise the write completes with PSLVERR and changes nothing. A completed
write to either starts a cache sweep, or restarts one that runs.

Verification
------------

The Python model in ``model/`` generates the stimulus and the expected records of every testbench
case into ``tests/cases/``. The partition testbench drives ``seq_`` and answers ``lkq_`` from an index
model. The top testbench drives all four port groups, with a memory model that charges two beats an
access, answers after 80 to 120 cycles and returns different IDs out of order. Record order between
partitions is free, so the top testbench compares the records of each read in order and the set of
reads.

RTL freeze
----------

The RTL is frozen at commit ``9b7d787``. Every later change is to the flow, the constraints, the
checks or the documents, apart from the RTL changes in the table below. At that RTL the partition measures 53.1% utilization in a die of
222.048 x 167.400 um (run P4) and the top 52.2% in a die of 531.360 x 355.320 um (run T3), both
measured on the placed databases by ``make targets-part`` and ``make targets-top``. A change to the
RTL after the freeze needs its reason from a report and a new run of both levels.

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - The select unit's score, predecessor and offset windows are packed arrays
       (``logic [31:0][14:0] score_window`` and the like) instead of unpacked ones.
     - Synthesis read each unpacked window as a memory, widened it to two words of 16 entries and
       named the flops by word, so that the sign-off ``rtl`` check found 300 registers of the RTL and
       300 of the netlist with no partner (run without a ``[[retimed]]`` entry on P10's netlist).
       The packed select unit was proved equal to the old one by Yosys's ``equiv_induct`` (1,638
       points proven, the clock gate modelled as an AND), so the change does not alter behaviour.
   * - Each entry of the read intake's two-entry queue also holds the per-read configuration
       (k, w, ``MAX_DIST``, ``BAND``, ``MAX_SKIP``, ``GAP_SCALE``, ``MIN_SCORE``) as its beat is
       accepted, and the staging table takes the configuration from the queue with the header.
     - A header accepted while the staging table was full waited in the intake and took the
       configuration in force when it left the queue, so a ``SEED``, ``CHAIN0`` or ``CHAIN1``
       write completed in the meantime changed a read accepted before it (Data flow, step 1).
       The top bench's run ``held_header`` fails on the earlier RTL and passes on this one.
   * - The fetch unit reads a rest list that crosses a 4 KB boundary as two bursts on the same
       ARID, the blocks up to the boundary and then, after their last beat, the blocks from the
       next page.
     - A rest list may start at any 32-byte block, and a list that starts in one of the last three
       blocks of a page was read as one burst across the boundary, which the AMBA AXI and ACE
       Protocol Specification forbids (A3.4.1). The workload and far_links cases each hold such a
       list. The bench now checks every AR against the boundary, and its run ``rest_pages`` reads
       lists from each crossing offset.
   * - ``m_idx_arvalid`` and ``m_chain_tvalid`` are their registers ANDed with the ``rst_n`` pin.
     - The registers clear only at the third rising edge of ``clk`` after ``rst_n`` falls, behind
       the reset synchronizer, so a waiting AR or record beat stayed valid during ARESETn, which
       AXI4 (A3.1.2) and AXI4-Stream forbid. The top bench's run ``reset_valid`` fails on the
       earlier RTL and passes on this one.
   * - The run merge takes ``LANES`` from the partition. At 8 lanes it reads eleven run heads a
       cycle for three cycles, so it gives one anchor every four cycles. At 4 lanes its logic is
       unchanged, and the synthesized 4-lane netlist is the same file as before.
     - At 8 lanes the merge gave one anchor every eight cycles, so chaining waited at every
       4-cycle slot and scored at half the rate of Data flow, step 6. The partition bench's run
       ``anchor_rate`` at 8 lanes (``make bench-part-8-lanes``) fails on the earlier RTL with
       7.98 cycles an anchor inside a read and passes on this one with 4.00.
