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
   S4    medium    ``presetn`` during a commit waiting for its bank The second stage clears the request one ``pclk``     ``bench:config`` (``presetn`` with a commit
                   could let the core copy a cleared shadow.        cycle before the third resets the shadow.            waiting behind result back-pressure)
   S5    medium    A lowest-index picker queued a candidate         The dispatcher picks an idle engine with an empty    end-to-end trip assertion from acceptance
                   behind a busy engine while others were free.     slot before a busy one.                              to first read whenever an engine is free;
                                                                                                                         ``bench:dispatch``
   ====  ========  ===============================================  ===================================================  ============================================
