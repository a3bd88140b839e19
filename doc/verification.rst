Kirkland-SCE verification
=========================

We check the RTL against a Python model of the engine. The model computes everything the
Kirkland-SCE specification defines, from the 2-bit bases to the last bit of each record, and a
generator uses it to write the stimulus and the expected output of every testbench case as hex files
that ``$readmemh`` loads. The testbenches compare record for record and add the timing stimulus that
files cannot carry (answer order, latency, back-pressure and reset).

Model
-----

The model is plain Python 3 with no packages beyond the standard library. ``model/sce_model.py``
holds the functions, ``model/gen_cases.py`` writes the cases, and the pytest files pin the model to
hand-worked values and check every case folder against it.

======================  ===================================================================
function                computes
======================  ===================================================================
``canonical``           forward and reverse k-mer codes, strand, skip of symmetric k-mers
``hash32``              the six hash steps modulo 2^32
``minimizers``          window minimizers with ties to the later k-mer, each position once
``memory_lookup``       bucket record, rest blocks, the cap of 38, errors per block
``anchor``, ``gain``    anchor strand and query coordinate *y*, candidate test and gain
``chain``               the newest-first scan with the skip heuristic, giving f and p
``backtrack``           open chains, claims and chain scores
``map_read``            one read through lookups, overflow and error causes and records
``top_read``            the same from register values, with the *too long* cause and clamping
``score_entry``         the 16-bit score-store entry, with ``store_slots`` for slot numbers
======================  ===================================================================

The model tests cover the hash (cross-checked against a 32-bit C build), canonical codes, window
ties, lg8 and pen, gains on both strands, the six-anchor diagonal whose ties must go to the newest
predecessor, a skip break that changes f and p, the 32-anchor window, claims in backtracking, record
layouts, reads without minimizers, overflow at the 1,025th anchor and the precedence of a lookup
error. Each test was seen to fail against a model with the matching rule broken.

Running
-------

Both steps take a few seconds on one thread.

.. code-block:: sh

   python3 model/gen_cases.py          # writes tests/cases/, or the folder given as argument
   python3 -m pytest -q model          # model tests and the check of every case folder

The generator seeds each case from its own name (for example ``top/workload``), so the files are
the same on every run. It prints one line per case with the reads, the anchors scored and the
records, and the workload statistics below. ``SCE_CASES`` points the case check at another folder.

Test plan
---------

Partition cases
~~~~~~~~~~~~~~~

The partition testbench drives ``seq_`` from ``seq.hex`` and answers ``lkq_`` from the index in
``buckets.hex`` and ``positions.hex`` with random latency, up to four positions a beat. The output
order of a partition is fully defined, so ``chn_`` must match ``expect.hex`` beat for beat.

================  ================================================================================
case              covers
================  ================================================================================
basic             Eight reads of 33 to 1,100 bases on both strands, with k from 4 to 16, w from 3
                  to 16, narrow and wide bands, ``GAP_SCALE`` 0 and 90, ``MAX_SKIP`` 0 and 63, a
                  read split into three diagonals, and a read full of ``AT`` repeats where
                  symmetric k-mers are skipped. The bits past the last base are random.
diagonal_tie      Six anchors 5 bases apart on one diagonal (k = 15, w = 1), once on each strand.
                  Each must give one chain of 6 with score 40, which needs ties to go to the
                  newest predecessor.
skip_break        Ten anchors with ``MAX_SKIP`` 2, where the third marked candidate ends the scan
                  of the last anchor before an older and better one (f = 51 through the newer
                  chain, 62 without the break). The same read follows with ``MAX_SKIP`` 63.
overflow          Reads of exactly 1,024 anchors (chained) and 1,025 anchors (*overflow*), then an
                  ordinary read.
empty             Reads of length 0, 1 and 23 bases (one short of k + w - 1), of 24 bases with a
                  single minimizer and anchor, of ``AT`` repeats with k = 4 (every k-mer
                  skipped), and of 300 bases whose lookups all miss.
errors            A read with one bucket in error, a read of 1,100 anchors whose first bucket is
                  in error (the error takes precedence over overflow), and ordinary reads after
                  each.
order             One reference position hit from query positions 1,200 and 1,203, and a later
                  anchor whose two candidates tie. The testbench runs the case with lookups
                  answered oldest first, newest first and at random, and the records must not
                  change.
long_chain        Two back-to-back reads of 5,500 bases with about 1,000 anchors on one diagonal
                  each, one per strand. Each gives one chain of all its anchors.
backpressure      Six reads of eight diagonal pieces with ``MIN_SCORE`` 20 (59 records). The
                  testbench withholds ``chn_credit`` in stretches.
reset             Four reads of 800 bases, then two short reads after a reset (see below).
far_links         Two reads of 70 anchors on one diagonal, 16 bases or more apart. Filler anchors
                  that are candidates of nothing put the predecessor of every other anchor 2 to 31
                  places back (the two reads share the sweep) while the scores run from 256 to 511
                  and from 768 to 1,023, and the anchor before it one place further. Each read
                  gives one chain of 70. Then 16 reads of 300 bases whose lookups return 4 to 10
                  positions within 120 bases of one diagonal, with ``BAND`` 100, ``GAP_SCALE`` 0
                  or 38 and ``MAX_SKIP`` 0 to 6 and 10, so that skips, breaks and improvements
                  crowd every scan.
full              Two reads of exactly 1,024 anchors, an ordinary read between them, a read of
                  1,025 anchors and an ordinary read. The testbench answers oldest first and sends
                  the final beat of every lookup with positions 8 to 31 cycles after its last
                  position beat, then runs the case again with random answers.
anchor_rate       The long_chain case with lookups answered after 10 to 40 cycles and
                  ``chn_credit`` returned at once. Inside a read, every gap between two
                  ``sts_anchor`` pulses must be exactly one slot (32/``LANES`` cycles).
================  ================================================================================

The design's bench holds twelve runs, so ``anchor_rate`` runs as a second bench of the same
testbench, listed in the partition's sign-off configuration. The sign-off runs the partition as
built, at 4 lanes. ``make bench-part-8-lanes`` builds the same testbench at 8 lanes with Verilator
(``SCE_PART_LANES``) and runs ``anchor_rate``, which must give one anchor every 4 cycles. CI runs
it.

Top cases
~~~~~~~~~

The top testbench drives ``s_read_`` and APB and answers ``m_idx_`` from ``memory.hex`` with a
latency of 80 to 120 cycles, two beats an access and IDs out of order. Records of different reads
interleave on ``m_chain_``, so it compares the records of each read in order and the set of reads.
Every top case writes ``TABLE_BASE`` = 0x8C000000 before the first read, which puts the bucket
records at byte addresses of 37 bits. ``BUCKET_BITS`` stays at 24 and the
other registers at their reset values unless the case changes them. Rest blocks start at block
0x0A000000. Records of n <= 6 carry a random rest pointer, and every unused position slot holds
random bits.

The testbench also follows the dispatcher and the cache through the index port. The partition
number in ``m_idx_arid`` must be the same on every record request of a read, and the first four
reads staged after a core reset must go to four partitions in round-robin order, because every
``seq_`` channel is idle then. At the end of each read set the record requests taken on AR are
counted against the lookups of the case. A lookup of a bucket with positions, or of a record
block in error, must read the record. A lookup of an empty bucket may end at the cache, but each
empty bucket must be read at least once after each sweep.

================  ================================================================================
case              covers
================  ================================================================================
workload          Sixteen reads of 1,721 to 2,100 bases and 924 to 1,024 anchors, with the
                  statistics below. This case gives the throughput figure, and its index accesses
                  on AR must equal the count in ``params.hex``, which gives the anchors per access
                  that the run states.
basic             Reads of 0 and 20 bases, a 250-base read on strand 0, a 700-base read on strand
                  1 split into two diagonals, and a 1,500-base read whose buckets include n = 6,
                  7, 14, 15 and a record of n = 200, which is read as 38.
too_long          Reads of 16,385 bases (*too long*, dropped) and of exactly 16,384 bases
                  (staged) between ordinary reads. The 16,384-base read repeats a 10-base unit, so
                  its 1,637 lookups all go to one empty bucket, and all but the first few end
                  at the cache.
overflow          Reads of 1,025 and 1,024 anchors, then an ordinary read.
errors            A record block in error, the second rest block of an n = 20 bucket in error, a
                  read of 1,100 anchors with an error, the first read again (an error is not
                  cached, so it ends in error again), and ordinary reads between them.
collide           Four identical 300-base reads in a row, then another read. The dispatcher hands
                  the four to the four partitions at once, so they ask for the same buckets in
                  the same cycles. Their records differ only in the read identifier.
regs              Six reads with new ``SEED``, ``CHAIN0`` and ``CHAIN1`` values written before
                  reads 1 to 5. These include k = 20 and w = 0 (taken as 16 and 1), and k = 0 and
                  w = 31 (taken as 1 and 16) with ``MIN_SCORE`` 0, so every single anchor is sent
                  as a chain of score 1. The last read returns to the defaults.
reset             Six reads of 1,000 bases, then three short reads after a core reset.
far_links         Four far-link reads as in the partition case, each with the whole sweep of 2 to
                  31 places over four score ranges that set bit 8 (chains of 137 anchors). Each
                  partition gets one, and then, while it still chains, a read of 400 bases that
                  repeats a 10-base unit. Those lookups all go to one empty bucket, so most end at
                  the cache, and the read closes with no anchors. Twelve cluster reads as in the
                  partition case follow, with ``CHAIN1`` written before each. The index port
                  answers at full rate.
sparse            Twelve reads of 3,932 to 4,237 bases and 967 to 1,024 anchors at 1.36 hits a
                  minimizer, which is 735 lookups per 1,000 anchors. No bucket holds more than
                  two positions, so every lookup costs one record read of two beats. The run is
                  measured as the workload is, and its index accesses must equal the count in
                  ``params.hex``.
bank_pairs        Six reads of 1,200 bases with ``BUCKET_BITS`` 12, so that the two buckets of a
                  cache row differ only in bit 0. Even buckets are empty, and odd buckets hold one
                  position on their read's diagonal. At least 50 lookups of an odd bucket follow
                  a lookup of its even partner (the generator checks the count).
rest_pages        Seven reads whose first minimizer's rest list starts at blocks 0x2000007F,
                  0x2000017E, 0x2000027D, 0x2000037F, 0x2000047E, 0x2000057C (ends at a page
                  boundary) and 0xFFFFFFFF, with ``TABLE_BASE`` 0. The hit on the read's diagonal
                  is the list's last position. At least one list must be read in two bursts.
held_header       The chain stream is held until the staging table is full and a header is
                  accepted behind it. ``SEED``, ``CHAIN0`` and ``CHAIN1`` are then written, and the
                  held read's records must follow the configuration in force at its acceptance.
reset_valid       With both readies held at 0 until ``m_idx_arvalid`` and ``m_chain_tvalid``
                  are 1, ``rst_n`` falls for 30 ns at five phases of ``clk``. Both valids must
                  be 0 at every edge and every 20 ps between while ``rst_n`` is low. The basic
                  case then runs to completion.
================  ================================================================================

Every run's AR monitor checks that no burst crosses a 4 KB boundary.

The design's bench holds twelve runs, the most that the sign-off command takes, so ``sparse``,
``bank_pairs``, ``rest_pages``, ``held_header`` and ``reset_valid`` run as a second bench of the
same testbench, listed in the top's sign-off configuration. The coverage and mutant checks run it,
but the bench check does not, and a release run does not count it.

Reset cases
~~~~~~~~~~~

A reset case holds two read sets over one index. The first set (``seq.hex`` or ``reads.hex``, with
``expect.hex`` and ``params.hex``) is the traffic during which the testbench asserts the reset, at a
point of its choosing while lookups and records are in flight. Records taken before the reset must
each match the first set's expectation for their read, but reads may be cut short. The second set
has the same files with the suffix 2 and is sent after the reset (at the top, after the cache
sweep). It must match in full. The top's registers keep their values through a core reset, so the
second set uses the same configuration, and its read identifiers differ from the first set's.

Case files
----------

Every file begins with the line ``// Generated by model/gen_cases.py from the seed in its name; do
not edit.``. Entries are hex, one a line, most significant digit first, with a fixed number of
digits per file. A file with a present bit ends at the first entry whose present bit is 0, or at
the end of the file.

Partition files
~~~~~~~~~~~~~~~

=================  =====  ======  ===========================================================
file               bits   digits  fields
=================  =====  ======  ===========================================================
``seq.hex``        68     17      67 present, 66 ``seq_hdr``, 65 ``seq_last``, 64 zero, 63:0
                                  ``seq_data``. Two header beats per read, then the base
                                  beats. For a read of length 0 the second header beat has
                                  ``seq_last``.
``buckets.hex``    64     16      63 present, 62 error (the lookup ends with status error and
                                  no data), 55:32 bucket (hash mod 2^B), 31:24 n (0 to 38),
                                  23:0 index of the bucket's first position in
                                  ``positions.hex``. A bucket that is not listed answers status
                                  empty, and so does one listed with n = 0.
``positions.hex``  32     8       Positions, bit 31 strand and 30:0 reference position.
``params.hex``     32     8       0: B, 1: number of reads, 2: anchors scored, 3: number of
                                  records.
``expect.hex``     66     17      65 present, 64 last beat of a record, 63:0 data. The exact
                                  ``chn_`` beat sequence.
=================  =====  ======  ===========================================================

Top files
~~~~~~~~~

=================  =====  ======  ===========================================================
file               bits   digits  fields
=================  =====  ======  ===========================================================
``reads.hex``      66     17      65 present, 64 last beat of the read, 63:0
                                  ``s_read_tdata``.
``memory.hex``     296    74      295 present, 294 error (every beat of an access to this
                                  block gets RRESP 2), 293:256 block address in 32-byte units,
                                  255:0 the 32 bytes with beat 0 in bits 127:0. Only the blocks
                                  that reads touch are listed, and any other block reads as
                                  zeros (a record with n = 0).
``regs.hex``       64     16      63 present, 47:40 number of the read before whose header the
                                  write is done, 39:32 APB byte address, 31:0 data. Other bits
                                  are 0.
``expect.hex``     66     17      65 present, 64 last beat of a record, 63:0 data. The records
                                  read by read in stream order, each read's records in order
                                  and ending with its end-of-read record.
``params.hex``     32     8       0: number of reads, 1: anchors scored, 2: anchors per index
                                  access x 100, 3: hits per minimizer x 100, 4: index accesses,
                                  5: lookups.
=================  =====  ======  ===========================================================

The testbench must wait for a write to complete before it sends the header of the read it is
numbered for, because the new value applies to reads whose header is accepted after the write.

Counts
~~~~~~

An anchor is scored when its read ends normally. Reads that end with *overflow*, a lookup error or
*too long* score none, so the anchors in ``params.hex`` equal the ``sts_anchor`` pulses of a
partition and the final ``ANCHORS`` value at the top. The number of reads equals ``READS``.

For the top statistics, a lookup of a non-empty bucket counts as one record access, and one more
for each burst of its rest list where n > 6 (two where the list crosses a 4 KB boundary). Hits per minimizer is the anchors over the lookups. The count of index accesses is
what the port carries when no bucket is empty and no record block is in error, as in the workload
and sparse cases.

Workload statistics
-------------------

Each workload read is taken from a random place and strand of the reference. About 90% of the
minimizers carry their true position on the read's diagonal, and the other hits are random, 30%
of them within 3,000 bases of the diagonal. Every fourth read has a deletion of 1,500 bases in its
middle, which splits the diagonal in two. One lookup in 25 goes to a bucket of 7 to 16 positions,
which needs a rest access, and every other bucket holds 1 to 6. The generator prints these figures.

===================================  ======  ======  ======
quantity                             min     mean    max
===================================  ======  ======  ======
read length (bases)                  1,721   1,944   2,100
minimizers (lookups) per read        312     350     379
anchors per read                     924     1,004   1,024
chain records per read               2       7       13
===================================  ======  ======  ======

Over the 16 reads there are 16,059 anchors and 5,603 lookups, of which 218 need a rest access.
That is 2.87 hits per minimizer and 2.76 anchors per index access.

The mean stays below three because w = 10 gives about 0.18 minimizers a base, so a read longer
than about 1,880 bases would pass 1,024 anchors at three hits each. We cap those reads at 1,024
anchors rather than shorten them.

Since backtracking gives a contested claim to the chain of higher score, the diagonal chain of a
read leaves as one record, and the other records come from short chains of nearby random hits that
pass ``MIN_SCORE``.

The sparse case has reads of the same kind at 1.36 hits a minimizer. Its reads are 3,932 to 4,237
bases long (mean 4,067) with 703 to 790 minimizers, 967 to 1,024 anchors (mean 1,003) and 1 to 3
chain records. Over the 12 reads there are 12,035 anchors and 8,844 lookups, none with a rest
access, which is 1.36 anchors an access against 2.76 in the workload.

In the top's front checks on this change, the workload run of the bench check gave 479 anchors
per 1,000 cycles at 2.76 anchors an access (5,821 accesses), and the sparse run of the coverage
check gave 486 at 1.36 (8,844 accesses). The sparse run took 17,688 R beats by cycle 36,240,
about half a beat a cycle, so at 4 lanes the engine's own rate still sets the figure. At 8 lanes
the port would bound 1.36 anchors an access at about 680 anchors per 1,000 cycles, below the
goal of 900, which is why the workload states its anchors per access.

Mutants
-------

The sign-off draw of commit ``345626e`` caught 26 of 30 mutants over all modules of the
partition and 16 of 20 in its control logic, and passed both bars at the top. Every survivor of
that draw now has a test that catches it, or is listed below as a miss with its reason.

We checked each test by hand. The mutation went into a copy of the RTL outside the repository, the
testbench was built on that copy with the Verilator options of the bench check, and the run had to
fail. Where the draw names an expression that a loop unrolls (a move of the skip counter, a step of
the operand select, a partition of the result queue, a window entry), we mutated every copy in turn,
and the test caught each of them.

Partition draw
~~~~~~~~~~~~~~

==================================================  ===========  ==========================================
survivor                                            caught by    first failure on the mutated copy
==================================================  ===========  ==========================================
lane group 6, candidate 3 stuck at 0                far_links    second far-link read, chain of 69 anchors
                                                                 and score 1,035 instead of 70 and 1,050
anchor overflow test with ``beat_valid`` inverted   full         first read of 1,024 anchors ends with
                                                                 cause *overflow*
select ``start_room`` bit 0 inverted                far_links    a cluster read at ``MAX_SKIP`` 0, chain of
                                                                 4 anchors instead of 2 (all nine moves)
select operand 3, score bit 8 stuck at 0            far_links    first far-link read, chain of 66 anchors
                                                                 instead of 70 (all seven steps)
select ``position`` bit 2 stuck at 0 (control)      far_links    a cluster read at ``MAX_SKIP`` 10, chain of
                                                                 11 anchors and score 96 instead of 2 and 21
==================================================  ===========  ==========================================

Three partition survivors of that draw had no test. They are survivors 95, 99 and 107 of the
present draw below.

Top draw
~~~~~~~~

==================================================  ===========  ==========================================
survivor                                            caught by    first failure on the mutated copy
==================================================  ===========  ==========================================
result queue ``lkr_count`` bit 0 stuck at 1 on the  far_links    ``ANCHORS`` reads 6,700 at the end, the
empty final beat                                                 case scores 6,677 (each partition)
partition 2 window query, one bit stuck at 1        far_links    a cluster read, score 27 instead of 23
                                                                 (each of the 32 entries)
partition 0 select, lane 0 skip test (control)      far_links    a cluster read, chain of 3 anchors and
                                                                 score 37 instead of 2 and 29
partition 1 chained flag on a read without          far_links    the far-link read of partition 1, chain of
anchors (control)                                                135 anchors instead of 137
==================================================  ===========  ==========================================

The chained flag is caught because the read without anchors leaves the window while the last
anchors of the read before are still in the score pipeline. The stuck compare marks that read as
chained too early, and its backtracking can start before its last links are written.

Four top survivors of that draw had no test. They are survivors 13, 15, 95 and 105 of the present
draw below.

The top far_links run answers the index port at full rate, and far_links_stall sends the same
reads with ``ARREADY`` held back at random (60%, as in the other top runs). The first version of
the stalled run failed on the RTL as it stands::

    BENCH FAIL cycle 18193: ID 57 record request ahead of the rest owed on ID 9 since 18177

That check allowed a record request on AR at most 16 cycles after a rest became owed. A trace of
the fetch unit's pick stage in that run (a monitor in a copy of the testbench) showed the rest of
ID 9 pending from cycle 18179, two cycles after its record's last beat, and picked at the next
pick, in cycle 18181. The record of ID 57 had been picked in cycle 18178, before the rest was
pending, and six record requests picked earlier were still in the address path. With AR stalls
they took 14 cycles to go out, and the rest followed them in cycle 18195. The specification gives
rest requests priority over new record requests and sets no bound in cycles, so the check was
stricter than the rule.

The check now counts record requests taken on AR since the rest became owed and allows at most
nine ahead of it: the pick stage, four address stages, the skid and the AR register, and two
picks while the last beat is registered. With it the stalled run passes. On a copy of the RTL in
which record requests are picked ahead of pending rests, both far-link runs fail it::

    BENCH FAIL cycle 16942: ID 46 record request ahead of the rest owed on ID 11 since 16914, after 9 others

Runs behind the earlier draws
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``python3 model/gen_cases.py`` and ``python3 -m pytest -q model``. The existing case folders came
  out unchanged, and all 42 tests pass.
* The bench check of both levels on the unchanged RTL. All 12 partition runs and all 12 top runs
  pass. The partition runs take 3.4 seconds together in Verilator, of which far_links and full
  take 0.8 each. The top's bench check took 104 seconds with the two far-link runs.
* Each mutation above on a copy of the RTL, with the testbenches built in Verilator as the bench
  check builds them. The five partition mutants that are caught were also run against the ten
  earlier partition runs, and none of those fails.
* The mutant check of both levels on the same draws. The partition's catches 30 of 30 mutants over
  all modules and 17 of 20 in control logic, and the top's 28 of 30 and 18 of 20. The survivors
  are the seven misses above.
* The front sign-off checks again once far_links_stall had joined the top bench. The partition's
  mutant check gave the same result. The top's drew a different set, with 27 of 30 and 17 of 20
  caught, and its survivors are 13, 15, 95 and 105 above and two new ones, 24 and 93, which the
  present draw below takes up.

Present draw
~~~~~~~~~~~~

The front checks of both levels at commit ``45ab029``, run before the changes below, drew
survivors 95, 99 and 107 in the partition (30 of 30 caught over all modules, 17 of 20 in control
logic) and 13, 15, 24, 93, 95 and 105 at the top (27 of 30 and 17 of 20). They are the three
partition misses and the four top misses listed under the earlier draws, and the two new top
survivors named under far_links_stall. Two of the nine now fail a bench run. By the arguments
below, five are equivalent to the design at the ports and two change only the cycle in which an
output appears.

The mutant check had already run every run of its level on each of them without a failure. The
two caught mutants were put into a copy of the RTL outside the repository, in the one instance
that the draw names, built in Verilator with the options of the bench check and run on the runs
in the table and a few others (mutant 24 on workload, basic, collide and far_links, mutant 93 on
bank_pairs, workload, basic and errors).

=====================================  ===========================  ==============================================
survivor                               caught by                    first failure on the mutated copy
=====================================  ===========================  ==============================================
top 24, ``pick + 1`` bit 1 inverted    workload, basic, far_links   ``read bde4af05, staged read 1 since reset,
                                                                    looks up from partition 3, round robin gives
                                                                    1`` in the workload run
top 93, ``fill_bucket[0]`` stuck at 1  bank_pairs                   a chain of 83 anchors and score 838 instead of
                                                                    90 and 871, then ``1131 record requests on AR,
                                                                    the lookups of the case need 1212 to 1304``
=====================================  ===========================  ==============================================

Mutant 24 inverts bit 1 of the dispatcher's next partition (``pick + 1``), so the dispatcher
steps back one partition instead of forward and the second read after a reset goes to partition
3. The collide run passes on that copy, because its four reads
share their buckets and the check cannot tell them apart. Mutant 93 holds ``fill_bucket[0]`` at 1 in bank 1's ``fill_here``, so every fill of bank 0
also writes bank 1, so a later lookup of the odd bucket of the same row finds the even bucket's
count of 0 and ends empty without reading its record. An odd bucket that is empty too is then
never read, which the count of record requests shows. No earlier case aimed lookups at both
buckets of one row, since at B = 24 that needs two minimizers whose hashes agree in bits 23:1.

The following are equivalence arguments, not tests. Each shows from the RTL that the mutated
signal cannot change a port.

* **Partition 95, store, ``bt_slot[1]`` stuck at 0 in ``backtrack_hit`` of an even macro.** A
  backtracking read of an odd slot then also enables the even macro of ``bt_half``, as a read at
  row ``bt_slot[9:2]``. It writes nothing, since ``landing_hit`` takes the write, row and data of
  a macro first. It changes that macro's ``macro_read``, and it clears ``sort_grant`` or
  ``merge_grant`` where they name that macro. A read takes a half at ``read_start`` only where
  ``held`` shows it free, and ``bt_half`` stays held until ``half_free`` ends its backtracking, so in every cycle with
  ``bt_read`` the landing writes and the run former (``write_valid``, ``sort_valid``) work in the
  other half. The merge of the read being backtracked has ended before its chaining did, and
  ``merge_half`` then moves only to a read collected in the other half, so no ``merge_valid``
  names ``bt_half`` either. ``front_word`` and ``merge_word`` are used only in the cycle after a
  granted request of their own unit, and ``bt_anchor`` takes an odd slot from the odd macro
  through ``backtrack_place[1]``, so the extra read reaches nothing.
* **Partition 99, run former, ``sorted[place] > insert_anchor`` stuck at 0.** The same mutation at
  places 0, 28, 29 and 30 was caught in the earlier draw, and the mutant check's netlist shows the drawn compare
  feeding only the register of place 31. There ``greater[31]`` becomes ``!sorted_valid[31]``.
  The sorter's registers change only on ``sorter_clk``, which ``insert`` gates, so the compare
  matters only in an insert cycle. ``start`` clears ``sorted_valid``, each insert sets one more
  bit from the bottom, and a group has at most 32 inserts (``group_size`` is at most 32, and
  ``read_start`` clears ``insert`` and ``buffer_count``). So ``sorted_valid[31]`` is 0 in every
  insert cycle, and ``greater[31]`` is 1 there in both designs.
* **Top 13, ``credit_count == 3'd4`` stuck at 1 in stream 3's ``quiet``.** Stream 3 then counts
  as quiet whenever it is ``IDLE``, also with ``seq_`` credits out. ``quiet`` reaches only
  ``engine_quiet`` in ``sce_top``, and ``engine_quiet`` only ``quiet_count`` in ``u_handshake``,
  which must count eight quiet cycles in a row before ``engine_idle`` (``STATUS`` bit 1 and the
  permission of a layout write) rises. Stream 3 is ``IDLE`` with credits out only after it has
  sent a read, which until then stood in the staging table (``table_empty`` 0), so the stretch
  starts from a count of 0. Partition 3's ``sts_idle``, registered at the top, falls within three
  cycles of the stream's return to ``IDLE`` after the two header beats of a read of length 0,
  and for a longer read it has fallen before the stream returns. The credits come back long
  before the partition is idle again, since a read outlasts its last beat in the receive queue.
  So the mutant's ``engine_quiet`` differs for at most three cycles and the count never reaches
  eight. On a copy with a monitor, a read of length 0 sent alone to partition 3 gave a difference
  of one cycle and no difference in ``engine_idle``.
* **Top 95, partition 1's run merge, ``load_pending`` inverted where it clears
  ``update_index``.** ``update_index`` is used only in a cycle with ``update`` (by the head
  registers through ``writing`` and by ``refill``), and ``update`` follows a cycle with
  ``load_pending`` or ``fetch``. After ``fetch`` both designs hold ``next_index``, because that
  assignment comes last. After ``load_pending`` the design holds 0, and the mutant keeps the value
  it had. Loads come only in ``LOAD``, where ``refill_due`` and ``fetch`` are 0 (``MERGE`` is left
  only through ``choose``, which needs both clear), and the cycle before a run of
  ``load_pending`` cycles has neither ``load_pending`` nor ``fetch``, so the mutant clears
  ``update_index`` there. Every load still writes index 0.
* **Top 105, partition 0's score store, ``read_grant`` stuck at 1 in bank 1's read enable.**
  Bank 1 then reads at ``read_row`` in every cycle with ``read_bank`` 1, with or without a read or
  a grant. A write to bank 1 keeps its address and write enable as in the design. ``read_grant``
  and so ``data_bank`` are unchanged, and in a cycle with a grant the mutated enable equals the
  design's. The backtracking unit uses ``score_data`` only in the cycle after a granted read
  (``entry_valid`` is ``issued`` registered), so the data of an extra read is never used.

A copy of the RTL with monitors of the conditions that these arguments rest on (a backtracking
read in the half of a landing, sort or merge request, an insert with place 31 valid, the mutant's
``update_index`` differing from the design's in a cycle with ``update``, score data used after a
cycle without a grant, and the mutant's ``engine_idle`` differing from the design's) ran all 14
top runs and all 12 partition runs. None of the conditions occurred after reset.

Two survivors change only when an output appears. They stay in the list as misses.

* **Partition 107, ``write_valid == '0`` stuck at 1 in ``builder_idle``.** The store's sequence
  then moves on while the last words of a read are in ``write_valid``, which happens only when the
  last lookup of a read ends with a beat that carries positions. ``SEEDING`` passes to
  ``FLUSHING`` in the cycle in which those words are written, and ``SETTLING`` to ``SORTING`` in
  the cycle in which the flushed word is written. Both writes take their macro in that same cycle,
  and ``anchor_count``, ``landed_words`` and the flushed word are those of the design, so the sort,
  the scores and the records do not change. The read closes one or two cycles earlier, and so do
  its records and the next read's lookups.
* **Top 15, partition 2's ``window_pointer`` inverted.** The inverted register feeds its own
  next state, so the pointer that the window sees alternates every cycle and holds for one cycle
  on ``window_done``. An anchor is taken only at a slot boundary in which the pointer names an
  open context with anchors (``need_anchor``). Boundaries within a read are eight cycles apart, so
  the pointer names the same context at each, and a read whose first boundary names the other
  context waits until the pointer turns. Two contexts with anchors are open together only after
  the merge of the older read has ended, when its last anchors already wait in the intake queue,
  so they are taken in the older context. A read without anchors can close early, since
  ``empty_read`` needs no boundary, and the older read's last anchors then follow empty slots.
  Empty slots carry no token, and the window and the select's score window shift only with an
  anchor (``take``, ``final_valid``), so f, p and the records are unchanged. ``back_pointer``
  keeps the backtracking order.

The specification sets no latency for a read, so no check drawn from it can tell these two
mutants from the design, and a check of exact cycles would only compare the RTL with itself. A
copy with mutant 107 passed all 12 partition runs, and one with mutant 15 in partition 2 passed
all 14 top runs (and all 12 partition runs with the mutation in the partition bench). Only the
cycle counts of the runs differ, and the workload still gives 479 anchors per 1,000 cycles with
mutant 15.

Draw after the new runs
~~~~~~~~~~~~~~~~~~~~~~~

The front checks were run again with the new runs and checks, on the RTL of commit ``f3389d7``
(the select's windows as packed arrays), which moves some entries of the draw.

=========  ==========================  ===========================  ==============================
level      all modules                 control logic                survivors
=========  ==========================  ===========================  ==============================
partition  30 of 30 (100%, bar 85%)    17 of 20 (85%, bar 70%)      95, 99, 107
top        28 of 30 (93.3%, bar 85%)   18 of 20 (90%, bar 70%)      13, 15, 95, 105
=========  ==========================  ===========================  ==============================

The partition's survivors are the same three mutations, and its bench is unchanged.
At the top, mutant 24 is now caught by the errors run, the first run in which the round-robin
check fails, and mutant 93 by bank_pairs. The new draw's entry 7 is in the select
(``operand_candidate[0]`` in ``lane_mark`` of partition 2) and is caught by far_links. The four top
survivors are the equivalent mutants 13, 95 and 105 and the timing-only mutant 15 above. Since a
release run counts the design's bench alone, mutant 93 counts as a survivor there, and the top's
control score is then 17 of 20 (85%).

Mutant 93 in the design's bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A release run counts the design's bench alone, where mutant 93 survived. The case generator now
plants a pair of minimizers into the last read of the ``basic`` case, at query positions 100 and
1,400, whose hashes share bits 23:1. Their buckets fall in the two banks of one cache row. The even
bucket is empty and the odd one holds one position on the read's diagonal, and the generator
checks that the odd bucket's first lookup comes at least 100 lookups after the even one's and that
the records change without its hit. Only ``basic``'s case files changed. ``bank_pairs`` stays in
the second bench, since it is the only run in which a ``BUCKET_BITS`` write takes effect and it
makes at least 50 pair lookups.

* ``python3 model/gen_cases.py`` (case checks hold, ``top/basic reads 5 anchors 753 records 9``)
  and ``python3 -m pytest -q model`` (44 passed).
* ``signoff run signoff/sce_top.toml --only lock,design,bench``: ``bench 16 of 16 items passed``.
* The same bench on a copy of the RTL with mutant 93 (bank 1's ``fill_here`` set by every fill)
  fails ``basic`` and ``backpressure`` with ``BENCH FAIL cycle 11393: read d8de882f beat 0:
  expected 40c305a3d8de882f last 0, seen 40c205a1d8de882f last 0``.
* ``signoff run signoff/sce_top.toml --only mutants`` on this bench (454 s): 28 of 30 caught over
  all modules (93.3%) and 18 of 20 in control logic (90%), survivors 13, 15, 95 and 105, as in the
  draw above. The partition's mutant check was not run again, since its bench did not change.

What we ran for the present draw
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The front checks (lock, design, bench, coverage and mutants) of both levels at commit
  ``45ab029`` for the draw above, and again with the changes.
* ``python3 model/gen_cases.py`` and ``python3 -m pytest -q model``. The existing case folders
  came out unchanged except for entries 4 and 5 of every top ``params.hex``, and all 44 tests
  pass. With one access added to entry 4 of the sparse case the case check fails
  (``assert [12, 12035, 1...6, 8845, 8844] == [12, 12035, 1...6, 8844, 8844]``).
* The new testbench on the RTL of commit ``f3389d7`` in Verilator, built as the bench check builds
  it. All 14 top runs pass.
* Each new check on a bad input. The round-robin check fails on the copy with mutant 24 and the
  count of record requests on the copy with mutant 93 (both in the table above). The sparse run
  with one access added to entry 4 of its ``params.hex`` fails with ``BENCH FAIL cycle 36752: 8844
  index accesses for 12035 anchors, the case states 8845``.
* The mutated copies and the monitor copy described above.

Equivalence proofs of the survivors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make formal-mutants`` (``tb/formal/run.sh``) proves the equivalent survivors with SymbiYosys.
Each proof is a miter of the unit against a copy with the mutation, which ``run.sh`` writes from
``mutation.patch`` into ``build/formal/``. Both copies leave one reset cycle in a common state
(registers without a reset are free), and their outputs must agree in every later cycle. The
proofs run k-induction (smtbmc with yices), with invariants of the unit asserted beside the output
compare where induction needs them. A failed base case, a failed induction step, a crash or 1,200 s
without a result counts as FAILED, and the script exits 1 unless every mutant is PROVED.

The proofs hold in the functional mode only. Every miter ties ``test_mode`` to 0, since with it at
1 the clock gates open in every cycle. A bounded check from reset on mutant 95 of the top with
``test_mode`` at 1 found a difference in ``an_slot`` at step 14. Gated registers become registers
with enables (``formalff -declockgate``). The mutated copy reads each SRAM from the original
copy's array, and the two copies' write enable, address and data are asserted equal.

===============  ==========================================  ===========  ==========================
survivor         miter and invariants                        result       depth, time
===============  ==========================================  ===========  ==========================
partition 99     run former. Inserts never exceed the        PROVED       2, 127 s
                 group, ``sorted_valid`` is a thermometer
                 of ``inserted``, so place 31 is empty in
                 every insert cycle
top 95           run merge. ``update_index`` is compared     PROVED       1, 129 s
                 only in cycles with ``update``, no
                 ``fetch`` or ``refill_due`` outside
                 ``MERGE``
top 105          score store, backtracking unit and record   PROVED       1, 206 s and 9 s (two
                 queue, compared on ``chn_*``. A register                 miters)
                 that the extra bank 1 read can fill is
                 compared only while its stage is valid.
                 A second miter proves that the anchor
                 store's outputs do not depend on
                 ``bt_slot`` without ``bt_read``
top 13           stream 3, the handshake's quiet count and   PROVED       1, 1 s and 1 s (two
                 partition 3's intake with its reset and                  miters)
                 ``sts_idle`` registers. The credits are
                 conserved (four among stream, ring,
                 ``seq_``, intake and return), and from the
                 fourth ``IDLE`` cycle with credits out
                 ``sts_idle[3]`` is 0. A second proof on
                 the staging ring and dispatcher gives what
                 the miter assumes of them: stream 3 is
                 granted only while it requests, starts
                 only when ready, and its ring data arrives
                 three cycles after each grant
partition 95     store, run former and merge. Read data      PROVED       1, 462 s and 337 s (two
                 compared where the run former, the merge                 proofs)
                 or ``bt_anchor`` uses it. The chaining
                 unit's ``bt_*`` signals are free except
                 for its guarantee, which a second proof
                 on the partition gives
===============  ==========================================  ===========  ==========================

The top 13 proof assumes one thing of the environment that no proof gives: every core reset lasts
at least three cycles. The partition takes its reset two cycles after the stream, and a reset of
one or two cycles could leave credits in flight. The Resets section of the specification holds
``rst_n`` low for at least three ``pclk`` periods, which is 27 ``clk`` cycles at the constraints'
periods. Without this assumption, or without the ring's guarantee, bounded checks of the miter
fail, and a cover run reached the mutant's quiet count running ahead by 4 with stream 3 idle and
credits out.

The partition 95 miter assumes the chaining unit's guarantee to the store: in a cycle with
``bt_read``, the run former is idle or works in the other half, and the merge has no request
(``merge_valid``) in ``bt_half``. Without it the induction step finds ``bt_read`` in the half that
the run former is reading, and the mutant's ``sort_grant[0]`` drops. With it the miter proved at
depth 1 in 462 s. An earlier form held the merge idle in such a cycle, but the merge may stay in
``MERGE`` for a few cycles after its last anchor, and only cycle counts keep that apart from the
read's backtracking. The miter needs no more than the request form, since ``merge_grant`` and
``merge_word`` are used only after a request.

``backtrack_guarantee`` proves the guarantee on the partition RTL. It assumes one rule of the
environment: a ``lkr_`` beat carries the tag of a lookup sent on ``lkq_`` whose final beat has not
come yet. The interface description (Partition ports) has a lookup's beats come in order and end
with ``lkr_last``, and the design review (row R8) gives exactly one final beat per lookup. ``rst_n`` is low in the first cycle
only, so a reset in mid-run is not covered, and ``test_mode`` is 0. The store macros' and score banks' read data, the minimizer's ``fresh``, the merge heads'
keys and the backtracking scores (``link_gain``, ``next_reaches``, ``claimant_reaches``,
``contest_wins``) are free inputs, which only adds behaviours. Its invariants:

* the seeding pipeline, lookups and result beats are empty outside ``SEEDING``, so the anchor count
  and the run former's group hold from ``SORTING`` to the next read,
* each half has at most one owner (the read being collected, the merge's read before the chaining
  unit takes it, a read context, or the half being freed), and an owned half is held,
* the read contexts, the window's last tokens and the backtracking pipeline keep their order,
* the merge's heads, winner and refill agree with ``rd_count``, the scan holds every valid head it
  has passed, and a tree of counters over the 32 runs counts the anchors not yet chosen,
* while the merge has anchors left, its read is open in the context allocated last, and the
  window queue holds exactly the anchors handed over and not taken.

With the anchors left summed over the 32 runs in one expression, the solver gave no answer in
30 minutes on the partition, nor in 4 minutes on a trial proof of the merge alone. Counted per
node of the tree, each step of the induction changes one path, and the proof ends in 337 s. On a
copy of the store that always takes half 0 at ``read_start`` it fails::

    backtrack_guarantee induction failed, first failed assertion at backtrack_guarantee.sv:607.9-607.39

That line asserts at most one owner a half.

``make formal-mutants-test`` runs the top 95 proof on a variant that clears ``update_index`` to 1
instead of 0, and it fails::

    top95 FAILED: merge_miter induction failed, smtbmc yices, depth 1, 48 s, first failed assertion at merge_miter.sv:104.30-104.85

A bounded check of 24 steps from reset on that variant fails the output compare at step 14
(``an_slot`` 0 against 1), so the variant is not equivalent.
The bounded checks named in this section were single runs of the miters in ``bmc`` mode and are
not part of ``run.sh``.

Own checks of the layout
------------------------

Some targets are not measured by the sign-off command, so we check them with our own scripts. Each
was run once on a bad input and failed, as listed.

=======================================  =====================================  =======================================
check                                    what it measures                       bad input and what it printed
=======================================  =====================================  =======================================
``make scan-shift-part``,                traces every chain from                a chain list with two flops swapped:
``make scan-shift-top``                  ``scan_in`` to ``scan_out`` in the     ``flop 100 is ... in the netlist, ...
                                         netlist against ``scan_chains.txt``,   in the list``. A flop's SI tied to 0:
                                         then shifts a pattern through all      ``shift 2050 of 4196 bits wrong``
                                         chains at once in Verilator, the top
                                         with four partition netlists
``make reset-x-part``,                   the RTL in Icarus from unknown         a copy of ``sce_part_record.sv``
``make reset-x-top``                     registers through a reset of three     without one reset: ``chn_valid is X
                                         ``pclk`` periods; no X or Z on a       in cycle 3 after reset``
                                         control output after reset, and the
                                         four AXI outputs 0 during reset
``make flat-timing``                     both levels in one OpenSTA session     a missing SPEF: ``missing input``. Four
                                         with each partition's SPEF by          buffers on ``u_part2/clk``: ``spread of
                                         instance path; setup at SS, hold at    the partition clock pins is 415.3 ps,
                                         SS and FF, insertion, skew and the     over 20 ps``
                                         partition budgets at all four
                                         placements
``make targets-part``,                   utilization, plain channel width and   a copy of the partition with 24,051
``make targets-top``                     SLVT share from the database           cells swapped to SLVT: ``SLVT share
                                                                                31.9% is over 28%``
``make ir-sum``                          static drop per rail summed over the   a hand-made report of 2.60% at the
                                         two levels' sign-off reports           top: ``3.220% ... over 3%``
``make check-floorplan-part``,           utilization, halos, supply and         a trial partition with its macros
``make check-floorplan-top``             routing layers, the macros' pin edges  flipped (MX, R180): ``... stands
                                         against their strips, and the scan     R180, not R0 or MY`` and ``... do
                                         chains from ``scan_in`` to             not face one strip from both sides``
                                         ``scan_out``
``make formal-mutants``                  equivalence of the survivors and       ``make formal-mutants-test``: top 95
                                         their mutated copies by k-induction    clearing ``update_index`` to 1 gives
                                         (see the section above)                ``top95 FAILED: merge_miter induction
                                                                                failed``
=======================================  =====================================  =======================================

The reset check reads the RTL after slang has turned it into plain Verilog, since Icarus does not
parse some of its constructs. Every process becomes flops and multiplexers, so an unknown select
spreads as it would through gates. Data outputs (``chn_data``, ``m_chain_tdata``, ``m_idx_araddr``
and the like) may be X while their valid is low. The scan check found that the partition's tie net
kept the name ``scan_out[0]`` after the port was moved to a net of its own, which shorted the tie
to the port in the written netlist. The final stage now renames such nets.
