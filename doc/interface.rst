.. ----------------------------------------------------------------------------
.. interface.rst
.. Baldock-BPR ports, words and registers
.. ----------------------------------------------------------------------------

=====================================
Baldock-BPR Interface Specification
=====================================

1 Top Ports
===========

Every interface is valid/ready. A transfer takes place at the rising edge of
``clk`` at which both ``valid`` and ``ready`` are high. A sender may lower
``valid`` before its transfer, and only transferred words count. ``res_valid``
and ``res_data`` hold until the result is taken. Every output comes
from a register and every input goes straight into one. The core
handshake outputs (``cand_ready``, ``ref_ready``, ``src_ready`` and
``res_valid``) also pass a gate that holds them low while ``rst_n`` is
asserted (section 8). The gate acts without a clock edge, so a partner that is
not reset together with the unit must assert ``rst_n`` from a register on
``clk``, or must tolerate a handshake output that falls between its edges. The port budgets count
from the mean clock arrival at the level's registers.

.. table:: bpr_top ports

   =================  ====  =====  ======  =====================================
   Port               Dir   Width  Edge    Description
   =================  ====  =====  ======  =====================================
   clk                in    1      west    core clock, 741 ps
   rst_n              in    1      west    core reset, active low, asynchronous
   pclk               in    1      south   APB clock, 10 ns, asynchronous to clk
   presetn            in    1      south   APB reset, active low, asynchronous
   cand_valid         in    1      west    candidate valid
   cand_ready         out   1      west    candidate ready
   cand_data          in    96     west    candidate word (section 3)
   ref_valid          in    1      north   reference fill beat valid
   ref_ready          out   1      north   reference fill ready
   ref_data           in    240    north   24 samples, sample 0 in [9:0]
   src_valid          in    1      north   source fill beat valid
   src_ready          out   1      north   source fill ready
   src_data           in    128    north   eight 16-bit containers, 0 in
                                           [15:0], sample in bits [9:0] of
                                           each, bits [15:10] are ignored
   res_valid          out   1      west    result valid
   res_ready          in    1      west    result ready
   res_data           out   128    west    result word (section 4)
   apb_psel           in    1      south   APB select
   apb_penable        in    1      south   APB enable
   apb_pwrite         in    1      south   APB write
   apb_paddr          in    12     south   APB byte address
   apb_pwdata         in    32     south   APB write data
   apb_prdata         out   32     south   APB read data
   apb_pready         out   1      south   APB ready
   apb_pslverr        out   1      south   APB error
   scan_en            in    1      west    scan shift enable
   scan_in            in    37     west    scan chain inputs
   scan_out           out   37     west    scan chain outputs
   =================  ====  =====  ======  =====================================

The budgets below are percentages of the ``clk`` period, and APB is timed on
``pclk``.

.. table:: Port budgets

   ===============  =======================================
   Interface        Budget
   ===============  =======================================
   candidates       65% in and out (482 ps, then 464 ps)
   reference fill   45% in, ``ref_ready`` out at 50%
   source fill      40% in, ``src_ready`` out at 50%
   results          50% out, ``res_ready`` in at 50%
   APB              4 ns in and out
   scan             40% of the shift period
   ===============  =======================================

Scan bits 0 to 31 are the engines' chains (engine ``e`` chain ``c`` at bit
``8e + c``), bits 32 to 35 are chains of top ``clk`` registers and bit 36 is the
chain of ``pclk`` registers.

2 Streams
=========

2.1 Order of work
-----------------

The three input streams restart at a CTU boundary after ``rst_n``. For each CTU
the reference stream carries 1024 beats (512 for the list 0 window, then 512
for list 1), the source stream carries 512 beats, and the candidate stream
carries the CTU's blocks. A CTU may carry any number of blocks, at any
positions, but every CTU whose windows are sent must be used by at least one.
The CTU's last block ends with a candidate whose ``end`` flag is set. Tags must
be distinct within a block, and a block is a run of candidates from a
``first`` candidate to a ``last`` candidate.

2.2 Reference beats
-------------------

Beat ``k`` of a list carries window samples ``24k`` to ``24k + 23`` in raster
order, where sample index ``i`` is row ``i / 128`` and column ``i mod 128`` of
the 128x96 window. Window column 0 is CTU column -32 and window row 0 is CTU
row -16. ``ref_ready`` is high while the top windows are free, which is from
reset until the first CTU's 1024 beats have been taken, and again from the end
of the block fill of each CTU's ``end`` block until the next CTU's 1024 beats
have been taken.

2.3 Source beats
----------------

Beat ``k`` of a CTU carries source samples ``8k`` to ``8k + 7`` of the 64x64 CTU
in raster order. The two source regions are used alternately, CTU by CTU.
``src_ready`` is high while a region is free, except in the two cycles after a
CTU's last beat. A region is free after reset, and again once the block fill
of its CTU's ``end`` block has finished.

2.4 Candidate acceptance
------------------------

``cand_ready`` is low while any of the following holds, and high otherwise:

* ``cand_ready`` was high in the previous cycle;
* the core is in reset or has not yet copied the committed configuration;
* the current CTU's reference windows or its source region are not complete;
* a ``first`` candidate has been accepted and its block fill is not complete;
* a ``last`` candidate has been accepted and the next block's window buffer is
  still held or read by some engine;
* an ``end`` candidate has been accepted and the next CTU's windows or source
  region are not complete;
* the dispatch queue, counting the candidates accepted and not yet in it,
  has no free entry;
* the input register and the skid buffer together hold four candidates.

3 Candidate Word
================

The candidate word is laid out as follows.

.. table:: cand_data

   =======  =========  =====================================================
   Bits     Field      Description
   =======  =========  =====================================================
   7:0      tag        returned in the result
   8        first      first candidate of a block
   9        last       last candidate of a block
   10       end        last candidate of the CTU's last block
   12:11    bx         block column in the CTU, 16-sample units
   14:13    by         block row in the CTU, 16-sample units
   28:15    l0_mvx     list 0 horizontal vector, signed, 1/16 sample
   42:29    l0_mvy     list 0 vertical vector, signed, 1/16 sample
   56:43    l1_mvx     list 1 horizontal vector
   70:57    l1_mvy     list 1 vertical vector
   72:71    filter     0 VVC luma, 1 AV1 regular, 2 AV1 smooth, 3 AV1 sharp
   87:73    mv_rate    vector rate term, unsigned
   95:88    context    returned in the result
   =======  =========  =====================================================

The block position, ``bx`` and ``by``, is read from the ``first`` candidate,
and the engine windows of the block follow from that candidate's vectors. When
the ``FILTER`` register's override bit is set in the block's configuration
bank, its filter set replaces the candidate's.

4 Result Word
=============

One result leaves for each block, in block order.

.. table:: res_data

   ========  ===========  ====================================================
   Bits      Field        Description
   ========  ===========  ====================================================
   7:0       tag          best candidate's tag
   15:8      context      best candidate's context
   18:16     weight       best weight index, 0 to 4
   19        none         no candidate of the block was evaluated
   24:20     skipped      candidates not evaluated, saturating at 31
   41:25     total        16x16 cost plus weight rate plus vector rate
   56:42     cost_top     16x8 cost of rows 0 to 7
   71:57     cost_bottom  16x8 cost of rows 8 to 15
   85:72     cost_00      8x8 cost, rows 0 to 7, columns 0 to 7
   99:86     cost_01      8x8 cost, rows 0 to 7, columns 8 to 15
   113:100   cost_10      8x8 cost, rows 8 to 15, columns 0 to 7
   127:114   cost_11      8x8 cost, rows 8 to 15, columns 8 to 15
   ========  ===========  ====================================================

When ``none`` is set, ``tag`` and ``context`` are the block's last candidate's,
and ``weight``, ``total`` and every cost are zero.

5 Registers
===========

The registers are 32 bits wide, on the APB at the byte addresses below. Every
access completes with no wait state. An access to an address that is not
listed, or a write to a read-only register, completes with ``apb_pslverr`` set
and changes nothing; such a read returns zero.

.. table:: Register map

   =======  ========  ======  ====================================================
   Address  Name      Access  Description
   =======  ========  ======  ====================================================
   0x000    WEIGHTS   RW      five signed 6-bit ``w1``, weight ``j`` in bits
                              ``6j+5:6j``; reset -4, 6, 8, 10, 20
   0x004    RATE01    RW      rate 0 in 11:0, rate 1 in 27:16; reset 0
   0x008    RATE23    RW      rate 2 in 11:0, rate 3 in 27:16; reset 0
   0x00C    RATE4     RW      rate 4 in 11:0; reset 0
   0x010    FILTER    RW      filter set in 1:0, override in 2; reset 0
   0x014    COMMIT    RW      write 1 to bit 0 to commit; bit 0 reads 1 while a
                              commit is pending
   0x018    STATUS0   RO      candidates accepted in 15:0, results sent in 31:16
   0x01C    STATUS1   RO      candidates not evaluated in 15:0, engines busy in
                              19:16, active bank in 20
   =======  ========  ======  ====================================================

Unused bits read as zero. A write of 1 to ``COMMIT`` while a commit is pending
is ignored, so software polls bit 0 before the next commit. Any other write of
1 is taken, and bit 0 reads 1 until the core has copied the committed values
into its idle bank. A commit written while the core fetches the shadow after
``rst_n`` keeps the working registers as they were at the write and starts once
the fetch has ended. The status counters wrap and are snapshots that the core sends
continually. A read can be up to 150 ns old, and the first snapshot after
``presetn`` can predate its assertion. While ``rst_n`` is asserted, and until
the core's fetch after it has ended, a read shows the last snapshot from
before ``rst_n``.

6 Engine Ports
==============

Every signal port of ``bpr_engine`` is registered inside the engine at its
edge, and the top registers what it drives. All signal pins are on the north
edge, list 0 fill towards the west and list 1 fill towards the east.

.. table:: bpr_engine ports

   ===================  ====  =====  ==============================================
   Port                 Dir   Width  Description
   ===================  ====  =====  ==============================================
   clk                  in    1      core clock
   rst_n                in    1      synchronous reset from the top, active low
   scan_en              in    1      scan shift enable
   scan_in              in    8      scan chain inputs
   scan_out             out   8      scan chain outputs
   fill_l0_valid        in    1      list 0 window word valid
   fill_l0_buf          in    1      window buffer
   fill_l0_gen          in    1      generation of the block under fill
   fill_l0_addr         in    6      ``2*row + half``
   fill_l0_data         in    250    25 samples, sample 0 in [9:0]
   fill_l1_*            in    259    the same for list 1
   fill_src_valid       in    1      source row valid
   fill_src_slot        in    2      source slot
   fill_src_row         in    4      row of the 16x16 block
   fill_src_data        in    160    16 samples, sample 0 in [9:0]
   desc_valid           in    1      descriptor transfer
   desc_data            in    69     descriptor
   desc_ready           out   1      pulse: descriptor slot emptied
   cost_ready           in    1      pulse: request one candidate's cost words
   cost_valid           out   1      cost word valid
   cost_data            out   64     cost word
   done_valid           out   1      pulse: a candidate's last window read issued
   done_buf             out   1      that candidate's window buffer
   busy                 out   1      a candidate is held or running
   buf_busy             out   2      a held or running candidate uses buffer 0, 1
   ===================  ====  =====  ==============================================

The descriptor and cost handshakes use credits, because both directions are
registered at both ends. The top holds one descriptor credit per engine after
reset, spends it on each ``desc_valid`` and gets it back with each
``desc_ready`` pulse, which the engine gives when the sequencer takes the held
descriptor. Each ``cost_ready`` pulse asks for the next candidate's 16 cost
words, which the engine sends in order of the 4x4 block index once all 16 are
in its buffer. The top sends the next request only after the 16th word of the
last one. Fill words carry no handshake; the top paces them.

``done_buf`` is data that ``done_valid`` qualifies, not a control output. It
follows the buffer of the last window read issued, whose register has no
reset, so ``done_buf`` is 0 in reset and unknown from the first cycle after
reset until the first read of a candidate. The top registers it and uses it
only together with ``done_valid``. The four-state reset check, which drives
no traffic, lists it among the outputs that it does not judge, and the engine
testbench fails a run in which ``done_buf`` is unknown while ``done_valid`` is
high.

The descriptor is laid out as follows.

.. table:: desc_data

   =======  ===========  ================================================
   Bits     Field        Description
   =======  ===========  ================================================
   3:0      l0_col       list 0 area column in the engine window, 0 to 9
   7:4      l0_row       list 0 area row in the engine window, 0 to 9
   11:8     l0_phase_x   list 0 horizontal phase
   15:12    l0_phase_y   list 0 vertical phase
   31:16    l1_*         the same four fields for list 1
   32       buffer       window buffer
   33       generation   generation of the block
   35:34    slot         source slot
   37:36    filter       filter set
   67:38    weights      five signed 6-bit ``w1``, weight ``j`` at ``38+6j``
   68       bank         configuration bank, carried for the record
   =======  ===========  ================================================

The cost word holds the 4x4 block index (``4*row + column`` of the block, 0 to
15) in bits 63:60 and the five 12-bit costs in bits 59:0, weight 0 in 11:0.

The generation of a window buffer starts at 0 after reset and toggles each time
a new block is assigned to that buffer. After reset every word of the engine is
invalid.

7 Contention and Ordering
=========================

Where two requests can meet on one resource, the outcome is fixed as follows.

.. table:: Outcomes

   ==========================================  ===================================================
   Case                                        Outcome
   ==========================================  ===================================================
   fill write and window read on one macro     the write takes the cycle and the read follows in
                                               the next; the top sends fill words at most every
                                               other cycle while the buffer may be read
   read of a word not yet filled               the read waits until the word is valid with the
                                               descriptor's generation
   source fill write and source row read       the write takes the cycle; the read uses a free
                                               cycle, and the row is prefetched ahead of use
   cost buffer full                            the sequencer starts no candidate until there is
                                               room for 16 words; the top sends a candidate to
                                               an idle engine with room before any other
   cost buffer empty at a request              the words follow once the candidate is complete
   result port blocked                         the collector stops, the queue fills and
                                               ``cand_ready`` falls
   equal totals in a block                     the earlier accepted candidate wins
   equal totals under two weights              the lower weight index wins
   commit against a block boundary             the block uses the bank that was active when its
                                               ``first`` candidate was accepted
   commit while both banks hold blocks         the copy waits until the idle bank's blocks have
                                               left the collector; a block leaves the collector
                                               when its result enters the output register
   second commit while one is pending          ignored; ``COMMIT`` bit 0 shows the pending one
   commit during the fetch after ``rst_n``     held with the working registers as written; it
                                               starts once the fetch has ended, and ``COMMIT``
                                               bit 0 reads 1 until the core has copied it
   ``rst_n`` against any core handshake        no transfer completes once ``rst_n`` is asserted;
                                               in-flight work, windows, regions and cost buffers
                                               are dropped
   ``presetn`` against an APB access           ``apb_pready`` stays low; the access completes once
                                               the APB logic is out of reset
   ``presetn`` against a pending commit        the commit is applied with its committed values or
                                               dropped; the core's banks are never partly written
   ==========================================  ===================================================

8 Resets
========

Each reset must be low across at least two rising edges of its own clock. A
shorter pulse can close the core gate while the first synchronizer stage
misses it; the logic is then not reset, while the core may have taken a
transfer that the sender did not see, and only a full reset restores the
streams. At power-on, ``rst_n`` must be released no earlier than four ``pclk``
cycles after ``presetn`` is asserted, so that the APB logic is in reset before
the core fetches its first configuration: the fetch handshake's synchronizers
power up in any state, and one of them can otherwise acknowledge that fetch
with the power-up contents of the shadow. A reset of one domain alone has the
following effect.

``rst_n`` closes ``cand_ready``, ``ref_ready``, ``src_ready`` and ``res_valid``
as soon as it is asserted, with no clock edge, so they are also low from
power-on. The engine handshakes close at the third rising edge of ``clk``
after the assertion (the fourth when the first stage misses the first edge),
and the core logic is reset at the next edge. The core drops all work in
flight, every window, region and cost buffer is emptied, and the fill counters
restart. ``ref_ready`` and ``src_ready`` rise at the fourth rising edge of
``clk`` after release (the fifth when the first stage misses the first edge).
The core fetches the committed configuration, and ``cand_ready`` rises once
that copy is complete and the first CTU's windows and region are complete.
When ``rst_n`` is released while ``presetn`` is asserted, the fetch after
``rst_n`` waits until the APB logic is out of reset, so ``cand_ready`` stays
low while ``presetn`` is asserted. A transfer offered in the first cycle after
release waits until its port is open and then completes normally. The APB
registers are not touched.

The APB master must share ``presetn``, as the APB protocol has it, so that no
access is under way while ``presetn`` is asserted. ``apb_pready`` is not gated.
It falls at the third rising edge of ``pclk`` after ``presetn`` is asserted
(the fourth when the first stage misses the first edge), and the APB registers
(the working registers, the committed shadow and the status snapshot) are reset
at the next edge. ``apb_pslverr`` counts only with ``apb_pready``. The core
keeps running with its banks as they were. An access whose setup phase falls
in the first cycle after release completes with the reset values, and the
status registers read zero until the core's next snapshot arrives. ``COMMIT``
bit 0 can read 1 for up to four ``pclk`` cycles after release while the
acknowledge of a commit that the core had taken returns.
