Kirkland-SCE interface
======================

This is what is seen at the ports and registers of ``sce_top`` and ``sce_part``. The formats of
reads, index records, anchors and records are in :doc:`spec`.

Top ports
---------

Every AXI and APB port is registered at the top's boundary, and ``m_idx_arvalid`` and
``m_chain_tvalid`` also pass an AND with ``rst_n`` after their registers. ``rst_n`` is ARESETn of
all three AXI interfaces. ``m_idx_arvalid`` and ``m_chain_tvalid`` are 0 from the moment ``rst_n``
falls until the core has left reset. The other outputs follow the synchronized reset and reach
their reset values by the third rising edge of ``clk`` after ``rst_n`` falls.

=====================  ====  =====  ======  ================================================
port                   dir   width  clock   meaning
=====================  ====  =====  ======  ================================================
``clk``                in    1              core clock, 1.111 ns
``rst_n``              in    1      async   core-domain reset, active low
``pclk``               in    1              APB clock, 10 ns, asynchronous to ``clk``
``presetn``            in    1      async   APB-domain reset, active low
``s_read_tdata``       in    64     clk     header or 32 bases
``s_read_tkeep``       in    8      clk     ignored
``s_read_tlast``       in    1      clk     ignored, the header's length governs
``s_read_tvalid``      in    1      clk
``s_read_tready``      out   1      clk
``m_chain_tdata``      out   64     clk     record beat
``m_chain_tkeep``      out   8      clk     always 8'hff
``m_chain_tlast``      out   1      clk     last beat of a record
``m_chain_tvalid``     out   1      clk
``m_chain_tready``     in    1      clk
``m_idx_araddr``       out   40     clk     byte address, 32-byte aligned
``m_idx_arid``         out   6      clk     partition (5:4) and lookup tag (3:0)
``m_idx_arlen``        out   8      clk     1 for a record, 2 x blocks - 1 for a rest burst
``m_idx_arsize``       out   3      clk     always 4 (16 bytes)
``m_idx_arburst``      out   2      clk     always 1 (INCR)
``m_idx_arvalid``      out   1      clk
``m_idx_arready``      in    1      clk
``m_idx_rdata``        in    128    clk
``m_idx_rid``          in    6      clk
``m_idx_rresp``        in    2      clk     OKAY (0) or an error (2 or 3); 1 is taken as OKAY
``m_idx_rlast``        in    1      clk
``m_idx_rvalid``       in    1      clk
``m_idx_rready``       out   1      clk     1 outside reset
``apb_paddr``          in    8      pclk    byte address, bits 1:0 ignored
``apb_psel``           in    1      pclk
``apb_penable``        in    1      pclk
``apb_pwrite``         in    1      pclk
``apb_pwdata``         in    32     pclk
``apb_prdata``         out   32     pclk
``apb_pready``         out   1      pclk
``apb_pslverr``        out   1      pclk
``scan_en``            in    1      both    0 in ``func``
``test_mode``          in    1      both    0 in ``func``
``scan_in``            in    21     both    chains: 4p to 4p+3 partition p, 16 to 19 top, 20 APB
``scan_out``           out   21     both
=====================  ====  =====  ======  ================================================

Read stream
~~~~~~~~~~~

A read is a header beat followed by ceil(*L* / 32) base beats. The header carries the read
identifier in bits 31:0 and the length *L* in bits 55:32, and bits 63:56 are ignored. Base *j* is in
beat 1 + *j* / 32, bits 2(*j* mod 32) + 1 to 2(*j* mod 32). Bits beyond the read's last base are
ignored. A read of length 0 is the header alone. The length alone decides where the next header is,
so ``s_read_tlast`` and ``s_read_tkeep`` are not checked.

``s_read_tready`` is 0 while the core is in reset, during a cache sweep, and while the staging ring
or its table of 8 reads has no room for the next word or header and the intake already holds two
beats waiting for that room. A header accepted while the table is full waits in the intake and
keeps the configuration in force when it was accepted. A read longer than 16,384 bases
takes no room in the ring or the table, and its beats are accepted at one a cycle and dropped. Its
header still waits behind any earlier beat that waits for room, and while the end-of-read record of
an earlier too-long read waits to be sent.

Chain stream
~~~~~~~~~~~~

Records leave whole: once the first beat of a record is valid, its other beats follow, each held until
taken. Records of one read leave in the order the partition made them, with the end-of-read record
last. Records of different reads interleave at record boundaries in any order. The intake's
*too long* records join the same round robin as the four partitions.

Index port
~~~~~~~~~~

One access is open at most per ARID. The top issues a record read (ARLEN 1) only for a lookup that
missed the cache or hit a bucket with *n* > 0. Where *n* > 6, the rest of the list is read on the
same ARID after the record's last beat. No burst crosses a 4 KB boundary. A rest list that crosses
one is read in two bursts on that ARID, the second after the first one's last beat. ``m_idx_rready`` is 1 whenever the core is out of reset. R
beats that arrive during the sweep after a core reset are accepted and dropped. Otherwise every R beat
must belong to an access whose AR has been accepted. A beat with RRESP of 2 or 3 ends the lookup with
status error, and the record is not cached. Beats after an error beat on the same access are dropped.

Registers
---------

The register block is in ``pclk`` and registers the APB inputs, so every access has at least one
wait state. Reads of ``ID`` and of the configuration registers complete in the APB domain after
exactly one wait state. A write to ``ID``, ``STATUS``, ``READS`` or ``ANCHORS`` completes there too,
with PSLVERR, and changes nothing. A write to ``SEED``, ``CHAIN0``, ``CHAIN1``, ``TABLE_BASE`` or
``BUCKET_BITS`` and a read of ``STATUS``, ``READS`` or ``ANCHORS`` cross to the core by the handshake,
and PREADY stays low until the core acknowledges (about 6 ``pclk`` cycles). Such an access while the
core is in reset completes after one wait state with PSLVERR and changes nothing, except a ``STATUS``
read (below). An access that a core reset cuts completes either normally, and a write then takes
effect, or as it would during the reset, and a write then changes nothing. The exception is a write
whose acknowledge reaches the register block in the same ``pclk`` cycle as the reset. It completes
with PSLVERR and still takes effect. An access whose setup phase falls inside the synchronized APB
reset completes normally once the reset ends. An address that is not listed reads 0 and completes
with PSLVERR. Bits outside the fields read as 0 and are ignored on writes.

=======  ===============  ====  ============  =================================================
offset   name             type  reset         fields
=======  ===============  ====  ============  =================================================
0x00     ``ID``           RO    0x5CE00001    identifier
0x04     ``STATUS``       RO    0             0: core in reset, 1: engine idle, 2: sweep active
0x08     ``SEED``         RW    0x00000A0F    4:0 k (1 to 16), 12:8 w (1 to 16)
0x0C     ``CHAIN0``       RW    0x01F41388    15:0 ``MAX_DIST`` (5,000), 25:16 ``BAND`` (500)
0x10     ``CHAIN1``       RW    0x00282619    5:0 ``MAX_SKIP`` (25), 15:8 ``GAP_SCALE`` (38),
                                              30:16 ``MIN_SCORE`` (40)
0x14     ``TABLE_BASE``   RW    0             bucket table address in 32-byte units
0x18     ``BUCKET_BITS``  RW    24            4:0 B (12 to 24)
0x1C     ``READS``        RO    0             end-of-read records sent since core reset
0x20     ``ANCHORS``      RO    0             anchors scored since core reset
=======  ===============  ====  ============  =================================================

``STATUS`` reads bits 1 and 2 through the handshake. While the core is in reset it completes at once
with 1 and without PSLVERR. Bit 1 is set when no read is staged, in a partition or waiting to send a
record and no index access is open, also during a sweep. ``TABLE_BASE`` and ``BUCKET_BITS`` writes
complete with PSLVERR and change nothing while bit 1 is clear. A write to either during a sweep is
taken and restarts the sweep. A write whose access overlaps the acceptance of a header may be taken
or refused.

Values of k or w outside 1 to 16 are written as given and read back, and a read that uses them is
taken with k or w clamped to 1 to 16. Values of ``BUCKET_BITS`` outside 12 to 24 are stored and read
back and must not be used for reads. ``READS`` and ``ANCHORS`` wrap at 2^32. Reads that end in error
or overflow are not scored, so they add nothing to ``ANCHORS``.

Partition ports
---------------

Every partition port is driven from a flop or captured into a flop. ``rst_n`` of the partition is
the top's synchronized core reset, registered once more at the top, and the partition registers it
again before use.

=================  ====  =====  ==============================================================
port               dir   width  meaning
=================  ====  =====  ==============================================================
``clk``            in    1      core clock
``rst_n``          in    1      synchronous reset, active low
``seq_valid``      in    1      one beat
``seq_data``       in    64     header or 32 bases
``seq_hdr``        in    1      header beat (two per read); not read by the partition
``seq_last``       in    1      last beat of the read; not read by the partition
``seq_credit``     out   1      one entry of the 4-entry receive queue was freed
``lkq_valid``      out   1      one lookup
``lkq_tag``        out   4
``lkq_hash``       out   32
``lkq_credit``     in    1      one entry of the top's 4-entry lookup queue was freed
``lkr_valid``      in    1      one result beat, always accepted
``lkr_tag``        in    4
``lkr_count``      in    3      positions in this beat (0 to 4)
``lkr_pos``        in    128    position 0 in bits 31:0
``lkr_last``       in    1      final beat of the lookup
``lkr_status``     in    2      with last: 0 found, 1 empty, 2 error
``chn_valid``      out   1      one record beat
``chn_data``       out   64
``chn_last``       out   1      last beat of a record
``chn_credit``     in    1      one entry of the top's 4-entry record queue was freed
``sts_idle``       out   1      no read in the partition
``sts_anchor``     out   1      one anchor scored in the previous cycle, never for a read that
                                ends in error or overflow
``scan_en``        in    1
``test_mode``      in    1
``scan_in``        in    4
``scan_out``       out   4
=================  ====  =====  ==============================================================

Credits
~~~~~~~

``seq_``, ``lkq_`` and ``chn_`` use credits instead of ready, since a ready captured into a flop acts
one cycle late. The sender holds a counter that is 4 after reset, sends a beat only while the counter
is above 0, and takes one from it for each beat. The receiver has a queue of 4 entries and raises
``*_credit`` for one cycle for each entry that it frees. The sender adds one for each credit pulse.
A credit and a beat in the same cycle leave the counter as it was. The round trip (beat flop, queue,
credit flop, counter) is 3 cycles, so 4 entries sustain one beat a cycle.

The top sends nothing to a partition for 4 cycles after its own reset ends, so that the partition's
registered reset has ended first.

``lkr_`` has no flow control. The partition accepts a beat in every cycle, which it can because it
writes positions straight into its anchor store and issues lookups only for a read that holds a free
half. A lookup's data beats come in order, and the final beat has ``lkr_last`` set and can carry
positions. Data of different tags can interleave.

The two header beats of a read on ``seq_``:

=====  =======  ==========================================
beat   bits     field
=====  =======  ==========================================
0      31:0     read identifier
0      46:32    length *L* (0 to 16,384)
0      51:47    k
0      56:52    w
1      15:0     ``MAX_DIST``
1      25:16    ``BAND``
1      31:26    ``MAX_SKIP``
1      39:32    ``GAP_SCALE``
1      54:40    ``MIN_SCORE``
=====  =======  ==========================================

Where requests meet
-------------------

=======================================================  ===========================================
case                                                     outcome
=======================================================  ===========================================
two or four partitions on one bucket in one cycle        served one a cycle per bank, round robin
                                                         from the partition after the last served;
                                                         every one gets the same result, order free
two partitions on the two banks in one cycle             both served in that cycle
a lookup meeting the fill of its own line                the fill writes first, the lookup reads the
                                                         next cycle and sees the filled entry
a lookup missing while its line's fill is in flight      it fetches the record itself, the second
                                                         fill writes the same entry again
fill against lookup on one bank                          fill first, lookup held one cycle
sweep against lookup                                     lookups wait until the sweep ends
rest request against new record request                  rest request first
R beat for a partition against a hit-empty final beat    R beat first, final beat queued (2 entries);
                                                         lookups for that partition wait while full
two read headers, one partition free                     the oldest staged read goes first
``SEED``, ``CHAIN0`` or ``CHAIN1`` write during traffic  reads whose header is accepted after the
                                                         write completes use the new value, reads
                                                         accepted before its setup phase the old
                                                         one, and a read accepted during the access
                                                         either
APB access to a core register during core reset          PSLVERR at once, nothing written
APB access while the core comes out of reset             waits until the core's handshake side has
                                                         seen the request low, then completes
``TABLE_BASE`` or ``BUCKET_BITS`` write while busy       PSLVERR, nothing written
core reset during traffic                                staged reads, lookups and records are lost;
                                                         R beats during the sweep that follows are
                                                         dropped
APB reset alone                                          registers to defaults; the core keeps each
                                                         value until a write to that register takes
                                                         effect or the core is reset
=======================================================  ===========================================
