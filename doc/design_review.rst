.. ----------------------------------------------------------------------------
.. design_review.rst
.. Plan review findings and their cover
.. ----------------------------------------------------------------------------

==========================
Baldock-BPR Design Review
==========================

1 Findings
==========

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, each working concrete cases through it. A second
reading of the plan and the requirements added cases S1 to S5. Each finding
below gives the failing case, its severity, the fix (or the reason for none) and
the test or run that covers it. Bench runs are named as ``bench:RUN``.

.. table:: Review findings

   ====  ========  ===============================================  ===================================================  ============================================
   Id    Severity  Failing case                                     Fix or reason for none                               Covered by
   ====  ========  ===============================================  ===================================================  ============================================
   R1    high      With fill writes winning over reads, a block's   The fill starts when the ``first`` candidate is      trip assertions in the top and the engine;
                   64 consecutive fill writes locked the first      accepted. While an engine may read the buffer        ``bench:fill_race``; the workload's
                   candidate out of its window until cycle 69, so   under fill, fill words come at most every other      ``pair_cycles``
                   ``pair_cycles`` was about 126 against 92.        cycle and the engine reads in between.
   R2    high      Dispatch to idle engines only left a 3 to 5      A one-entry descriptor slot per engine; the          the workload's ``pair_cycles`` against the
                   cycle gap between pairs (``pair_cycles`` 95 to   sequencer starts the held descriptor in the cycle    locked goal; the engine bench's back-to-back
                   97).                                             after the last read.                                 run
   R3    high      A block's first read could take block b-2's      64 word-valid bits per buffer tagged with the        ``bench:fill_race`` with alternating
                   words from the same buffer with no flag.         block's generation bit, carried by the fill and the  blocks; the engine bench's read-behind-fill
                                                                    descriptor. The first candidate's words are          run with a stale generation in the buffer
                                                                    written first.
   R4    high      The 6-cycle trip failed for back-to-back         Acceptance is paced instead (interface section       trip assertions; ``bench:ctu_change``
                   one-candidate blocks, a third block waiting for  2.4): after a ``first`` until its fill completes,    (one-candidate blocks and CTU changes)
                   a buffer, and the first block of a new CTU.      after a ``last`` until the next buffer is free in
                                                                    every engine, after an ``end`` until the next CTU
                                                                    is complete.
   R5    medium    One configuration switch point served two        Two configuration banks; each block is stamped with  ``bench:config`` (commits at block
                   pipeline stages that work on different blocks,   the bank active when its ``first`` candidate was     boundaries under result back-pressure)
                   so a block could mix two weight or rate sets.    accepted, and engines and collector use the stamp.
   R6    high      The core copied live ``pclk`` registers at an    Working registers and a committed shadow held        ``bench:config``, ``bench:config_reset``
                   unbounded later time: torn fields, uncommitted   stable until acknowledged; a level request whose     (writes after a commit, ``presetn`` with a
                   sets, spurious commits on ``presetn``.           fall in reset is never a commit; copy within 3       commit pending, ``rst_n`` after writes)
                                                                    cycles into the idle bank.
   R7    high      Registered readies still showed 1 at the edge    Three-stage synchronizers; the second stage closes   assertions that no transfer completes in
                   at which the logic entered reset, so transfers   every port, engine handshakes included, one cycle    reset; ``bench:reset_core``, ``bench:reset_apb``
                   were accepted into logic being reset.            before the third resets the logic.                   at several offsets, access right after
   R8    medium    Source fill writes stalled running candidates    Source rows are prefetched into a row register in    the workload's ``pair_cycles``; the engine
                   by 9 to 16 cycles per block.                     free cycles and the top sends source rows at most    bench's source-fill run
                                                                    every other cycle.
   R9    none      Output budgets seemed to miss by the clock       Rejected: budgets count from the mean clock          sign-off timing (sdc, clocks); flat timing
                   insertion delay.                                 arrival, and port registers stay within 30 ps of     script
                                                                    it, so the insertion delay cancels.
   L1    medium    The single-buffered top windows idle the         No fix: the requirements fix one window per list.    the workload's system figure beside
                   engines for about 900 cycles at each CTU         The bench prints the system figure beside            ``pair_cycles``; README
                   change.                                          ``pair_cycles``.
   L2    low       VVC's half-sample phase reaches 22,506 after     Horizontal results are 16-bit signed; vertical       ``bench:edges``; the engine bench's
                   the horizontal pass for 10-bit samples.          results are kept at 17 bits (specification section   extremes run
                                                                    3.1 derives both ranges).
   L3    medium    Fill streams carry no position, so a reset in    Fill counters reset with the core; the streams       ``bench:reset_core`` (``rst_n`` in mid-refill)
                   mid-refill puts windows and candidates out of    restart at a CTU boundary after ``rst_n``; every
                   step.                                            window set sent is used.
   L4    low       An unevaluated candidate looked like a           It is never chosen over an evaluated one, the        ``bench:edges``
                   saturated one.                                   result counts it and flags a block with none.
   L5    low       Status read zero after ``presetn`` until the     The core sends snapshots continually.                ``bench:apb``
                   core next sent it.
   L6    medium    The drop along the engine's M6 straps between    The engine's IR run is fed only where the top's M7   sign-off ir check of ``bpr_engine``
                   the top's M7 straps was counted at neither       straps cross its M6 straps.
                   level.
   L7    low       Variable-coefficient filters and blends come     The first synthesis counts cells and sets            first synthesis record in runs/
                   to about 48,000 cells at 4 samples per cycle.    ``SAMPLES_PER_CYCLE``; the floorplan is resized.
   S1    high      After an ``end``, ``cand_ready`` waited only     ``cand_ready`` also waits until the CTU's source     ``bench:ctu_change`` with the source
                   for the reference windows, so a block could be   region is complete (interface section 2.4).          stream delayed beyond the reference stream
                   scored against an older CTU's source.
   S2    high      The first synchronizer stage, which can be       A third stage: the second closes the ports and the   reset assertions; not shown by RTL
                   metastable, closed the ports while the second    third resets the logic; nothing but the second       simulation, which never goes metastable,
                   reset the logic, so one port could accept a      reads the first. Every port also stays closed while  so the synchronizer structure is held by the
                   transfer during reset.                           the third stage is asserted, since a one-cycle       sign-off crossings check; ``bench:reset_core``
                                                                    reset reopened ports from stale state.               sweeps one-cycle resets
   S3    high      The core's copy after ``rst_n`` could capture    The core fetches by its own request and              ``bench:config_reset`` (commit as ``rst_n``
                   a shadow that a commit was changing.             acknowledge, during which no commit starts.          ends, at five offsets)
   S4    medium    ``presetn`` during a commit waiting for its      The second stage clears the request one ``pclk``     ``bench:config`` (``presetn`` with a commit
                   bank could let the core copy a cleared shadow.   cycle before the third resets the shadow.            waiting behind result back-pressure)
   S5    medium    A lowest-index picker queued a candidate         The dispatcher picks an idle engine with an empty    end-to-end trip assertion from acceptance
                   behind a busy engine while others were free.     slot before a busy one.                              to first read whenever an engine is free;
                                                                                                                         ``bench:dispatch``
   ====  ========  ===============================================  ===================================================  ============================================

2 Acceptance Pacing and Port Gate Change
========================================

2.1 Change
----------

``cand_ready`` is now registered from internal state only. Its register is
cleared in every cycle after one in which it was high, so candidates are
accepted at most every other cycle. Each decision then sees the flags of the
candidate in the input register, and the flag terms of the accepted word no
longer reach the register. The queue test counts the candidates in the input
register, the skid buffer and the dispatch register, and leaves room for exactly
one more. The skid test counts the input register and the skid buffer.

The same change adds a port gate to each reset synchronizer. Two set-reset flops
are cleared by the raw reset and released through both flops. Their output is
ANDed into ``cand_ready``, ``ref_ready``, ``src_ready`` and ``res_valid`` in the
core domain, and into ``apb_pready`` and ``apb_pslverr`` in the APB domain. The
modules keep using their ungated registers. Specification sections 5.4, 6.2 and
8 and interface sections 1, 2.4, 7 and 8 were changed to match, and a minimum
reset length of two edges of the domain's own clock was added.

2.2 Cases Worked
----------------

Each case below was worked by hand from the RTL. Where the table says
simulation, the case was also run on the RTL of the whole top in a directed
testbench outside the repository, with zero reference and source data so that
every evaluated candidate costs zero and the block's first candidate is the
expected result. That testbench compares every collector queue push with the
candidates transferred at the port, in order. It checks every result tag and
skipped count. Each acceptance is checked against the rules of section 5.4 from
outside the pacing logic, except the buffer rule, which reads the dispatcher's
own buffer-in-use signal. The RTL assertions were active throughout. The
testbench was seen to fail on a copy of the pacing logic that dropped the
every-other-cycle term. That copy failed the testbench's own checks as well as
the RTL's pacing, fill and trip assertions.

.. table:: Cases and outcomes

   ====================================================  ==========  ==========================================================
   Case                                                  Settled by  Outcome
   ====================================================  ==========  ==========================================================
   Back-to-back one-candidate blocks (first and last),   simulation  No loss, duplicate or reordering. The next block's first
   two- and four-candidate blocks                                    candidate waits for the fill and for the next buffer.
                                                                     ``cand_ready`` was never high in two cycles running.
   First, last and end in one candidate                  simulation  The end waits for the fill. ``ctu_release`` comes in the
                                                                     cycle after ``fill_done``, and ``ctu_ready`` is low in the
                                                                     cycle the next decision reads it.
   End right after first (first, then last and end)      simulation  The end candidate is accepted after the fill. The windows
                                                                     and region are released at once, and no candidate is
                                                                     accepted before the next CTU is complete.
   Skid buffer full when a flagged candidate arrives     simulation  The port stays low while the input register and the skid
                                                                     buffer hold four (flagged candidates waited 345 cycles
                                                                     in this state).
   Skid buffer one short of full                         simulation  Four flagged candidates were accepted with three waiting.
                                                                     Because the next decision counts the new candidate, the
                                                                     skid buffer never overflows.
   Dispatch queue one or two entries short of full       simulation  Flagged candidates were accepted with 29, 30 and 31
                                                                     entries counted ahead. None was accepted with 32
                                                                     counted, and the queue never overflowed. The count
                                                                     misses no candidate and counts none twice.
   ``cand_valid`` dropped and returned around first,     simulation  The decisions are unaffected, since no port reaches the
   last and end candidates                                           register. No candidate was lost or taken twice.
   Reset asserted in the cycle of an acceptance          simulation  No transfer at the port. The same candidate was taken
                                                                     twice inside and pushed into the queue, then dropped by
                                                                     the logic reset (finding C3).
   Reset asserted in the cycle after an acceptance       simulation  Ports closed at once. The candidate in the input register
                                                                     is dropped.
   Reset during a result handshake                       simulation  ``res_valid`` falls at once. The collector counts the
                                                                     result as sent, and the logic reset drops it.
   Reset low across one, two and three edges             simulation  Ports were low at every edge and just after each
                                                                     assertion. The logic reset lasted one, two and three
                                                                     edges. Metastability in the first stage, which the
                                                                     simulation cannot show, was worked by hand (C5).
   Power-on with random synchronizer and port state      simulation  Twelve random power-up states of the stages and port
                                                                     registers. Ports were closed from time zero, up to three
                                                                     transfers were taken inside and dropped, and every run
                                                                     then scored its CTU correctly. One run tripped two logic
                                                                     checks at the first edge (C6).
   Power-on with random APB handshake state              simulation  The core copied the APB domain's power-up shadow into
                                                                     bank 0 before the APB logic was reset (C4).
   ``presetn`` during an APB write to ``COMMIT``         simulation  ``apb_pready`` stayed low, but the write completed inside
                                                                     and started a commit. The held access completed again
                                                                     after release (C1).
   Gate release against the second stage                 reading     Both sample the release at the same edge. When
                                                                     metastability in either one shifts the release by an edge,
                                                                     the ungated registers are still held by the second or
                                                                     third stage, so no port opens early.
   6-cycle trip of a first candidate                     simulation  Nothing after the input register changed. The trip
                                                                     assertion held for the 19 first candidates that found an
                                                                     idle engine and an empty skid buffer.
   ====================================================  ==========  ==========================================================

Section 5.4 matches the RTL in every pacing case except the skid wording of C8.
The peak acceptance rate is halved. This does not affect ``pair_cycles``,
because four engines need at least 46 cycles per candidate at two samples per
cycle. Candidates outside their windows also now arrive at most every other
cycle.

2.3 Findings
------------

The findings below were raised on the change. C4 and part of C6 were not caused
by it but came up in its cases. Sections 5.4, 6.2 and 6.3 are those of the
specification, and sections 1, 2.4, 7 and 8 those of the interface.

.. table:: Findings on the change

   ====  ========  ===============================================  ===================================================
   Id    Severity  Failing case                                     Proposed fix
   ====  ========  ===============================================  ===================================================
   C1    medium    ``presetn`` is asserted in the access phase of   Leave ``apb_pready`` and ``apb_pslverr`` out of the
                   a ``COMMIT`` write. ``apb_pready`` stays low,    gate, as the engine handshakes are, and restore the
                   but the APB logic still sees its own ready and   previous ``presetn`` row of interface section 7.
                   completes the write at the next two edges. A     The master is relied on to keep ``apb_psel`` low
                   commit therefore starts after ``presetn`` is     while ``presetn`` is asserted, which also covers
                   asserted, and the core switches to the written   power-on. Otherwise ``write`` must be formed from
                   weights. The master holds the access, which      the gated ready, and a commit must wait one
                   completes again after release, so a second       ``pclk`` cycle to see the gate still open.
                   commit with the reset values follows. One write
                   gives two commits, against section 6.3 ("never
                   starts a commit").
   C2    medium    The gated outputs fall as soon as the raw reset  State in interface section 1 that these outputs
                   is asserted, at any point in the cycle. A        fall asynchronously on reset assertion. Also state
                   partner that is not reset with the unit (the     that a partner not reset with the unit must either
                   case section 8 describes) can see                assert ``rst_n`` in step with ``clk`` or tolerate
                   ``cand_ready`` or ``res_valid`` change in its    the change. Constrain the path from the reset to
                   setup window. The new path from ``rst_n`` to     the outputs as a port path in its own right, and
                   the outputs runs through the flop's reset arc.   correct the comment on the reset constraint.
                   It is bounded only by the reset crossing bound,
                   whose comment still says that the resets only
                   enter their synchronizers.
   C3    medium    The modules keep their ungated registers. While  Use the gated ready and valid inside as well, so
                   the gate is closed they take candidates, beats   that a transfer happens on both sides or on
                   and results that never passed the port. The      neither. Failing that, state in section 6.2 that a
                   simulation showed one candidate taken twice      pulse shorter than the rule corrupts the streams
                   inside and one result counted as sent. A legal   and needs a full reset.
                   reset drops all of this. If the first stage
                   misses a pulse shorter than the rule, the logic
                   keeps running. The sender then repeats beats
                   and candidates, which shifts the windows, and a
                   result is lost. Before the change such a pulse
                   had no effect.
   C4    high      At power-on both resets are held for the         Require at power-on that ``rst_n`` be released no
                   minimum of two edges. The core leaves reset      earlier than four ``pclk`` cycles after ``presetn``
                   after about five ``clk`` cycles and requests     is asserted (or after ``presetn`` is released), and
                   its fetch. The APB logic is reset only at the    add the rule to section 8. A fetch cannot tell a
                   fourth ``pclk`` edge, about 30 ns later. In      power-up acknowledge from a real one, so the RTL
                   simulation a power-up state of the fetch         alone cannot close this.
                   synchronizer acknowledged the request. The core
                   copied the power-up shadow into bank 0 and
                   raised ``config_ready`` within 23 ``clk``
                   cycles, long before the APB reset at about 47.
                   It never fetched again.
   C5    low       The first stage can miss the first edge of a     Word section 8 as the third or fourth edge, and
                   legal two-edge pulse (metastable). The logic is  state that the logic reset can last a single edge.
                   then reset across one edge only. The             Alternatively, raise the minimum to three edges.
                   ``bpr_sync`` comment that the receiving logic
                   stays in reset for longer than the chain no
                   longer holds. The "third rising edge" of
                   interface section 8 is the third or the fourth.
   C6    low       ``a_trip_read``, ``a_trip_first_read`` and       Disable the trip checks on the port stage over
                   ``a_trip_descriptor`` are disabled by the third  their whole window. Set ``reset_seen`` when the raw
                   stage only. A reset inside a trip closes the     reset is seen low at an edge, not from the third
                   engine handshakes first, so the checks fail (9   stage.
                   false failures over 6 such resets).
                   ``reset_seen`` is also set by a third stage
                   that powers up low. With random power-up state,
                   the logic checks therefore start at the first
                   edge and fail on the engines' power-up state.
   C7    low       The gate instantiates ``DFFASRHQNx1``, which     Put a size-only or do-not-touch attribute on the
                   the synthesis script and the layout flow list    two instances, and correct the comments in the scan
                   as do-not-use. The scan script and the           and constraint files. Add a simulation model of the
                   constraints still say that the design has no     cell beside the clock gate model.
                   asynchronous reset. The change adds no
                   simulation model of the cell.
   C8    low       Specification section 5.4 and interface section  Say "while the input register and the skid buffer
                   2.4 say that ``cand_ready`` falls while four     together hold four candidates".
                   candidates wait for a descriptor slot. The RTL
                   counts the input register and the skid buffer,
                   whether or not their candidates are evaluated
                   or leave in that cycle.
   ====  ========  ===============================================  ===================================================

2.4 Not Examined
----------------

The timing of the gated outputs was not run. One core gate flop drives outputs on
the west and north edges, and it is not among the port registers that are held
within 30 ps of the mean clock. Metastability and reset recovery at the gate flops
were worked by hand only, and so was the missed first stage of C5. Scan insertion,
equivalence and gate-level simulation of the change were not run. Whether the
project's testbenches read a model of the set-reset cell was not checked. Cost
values were not checked beyond zero data. The fix for C1 was reasoned only. It
relies on the APB master holding ``apb_psel`` low while ``presetn`` is asserted,
and that behaviour was not checked.

2.5 Resolution
--------------

The findings were acted on before the layout was rebuilt, as the table below
records. The port gate's timing was then run: with one second flop for the
whole core domain, the path from that flop to ``src_ready`` missed setup by
124 ps after the clock tree, since the flop fed pins on two edges. Each gated
output now has its own pair of gate flops, the second placed beside its pin;
a shared first flop feeding four second flops failed the sign-off crossings
check, which wants a synchronizer's first stage to feed one flop.

.. table:: Resolution of the findings

   ====  ================================================================================
   Id    Resolution
   ====  ================================================================================
   C1    The APB domain has no gate. ``apb_pready`` and ``apb_pslverr`` close with the
         second synchronizer stage as before, and interface section 8 requires the APB
         master to share ``presetn``.
   C2    Interface section 1 states that the gated outputs fall without a clock edge and
         what a partner that is not reset with the unit must do. The reset constraint's
         comment names the gate; the path stays under the reset's delay bound.
   C3    Specification 6.2 and interface section 8 state that a pulse shorter than the
         rule can leave a transfer taken behind the closed gate and needs a full reset.
         The internal handshakes were not changed.
   C4    Interface section 8 requires ``rst_n`` to be released no earlier than four
         ``pclk`` cycles after ``presetn`` is asserted at power-on.
   C5    Interface section 8 says the third or fourth edge; specification 6.2 states
         that the logic may be reset across a single edge.
   C6    The top's trip checks wait until the ports have been open for eight cycles, and
         the top's first-reset flag is set from the raw ``rst_n``. The modules' own
         first-reset flags are still set from their logic reset.
   C7    The reset constraint's comment is corrected. No size-only attribute was added:
         the cell has one size and is barred from repair. The sign-off benches compile
         the kit's model of the cell.
   C8    Specification 5.4 and interface section 2.4 use the suggested wording.
   ====  ================================================================================
