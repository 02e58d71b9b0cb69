.. ----------------------------------------------------------------------------
.. spec.rst
.. Baldock-BPR design specification
.. ----------------------------------------------------------------------------

=======================================
Baldock-BPR Weighted Bi-Prediction Unit
=======================================

1 Overview
==========

Baldock-BPR scores bi-predicted 16x16 blocks for a VVC and AV1 encoder. For every
candidate pair of motion vectors it interpolates the list 0 and list 1
predictions, blends them under five programmable weight pairs, subtracts the
source block and produces the 4x4 Hadamard cost (SATD) of every 4x4 block under
every weight. A collector adds rate terms and reports, for each block, the best
candidate and weight with its 16x16, 16x8 and 8x8 costs.

The unit is built as two levels on ASAP7. The hardened partition ``bpr_engine``
is placed four times (``u_engine0`` to ``u_engine3``). The top ``bpr_top``
holds the candidate input, the dispatcher, the reference windows and source
regions with their fill logic, the collector, the APB registers and the clock
domain crossings. The core clock ``clk`` runs at 1.35 GHz (741 ps) in the base
revision and at 1.40 GHz (714 ps) after the timing ECO. The APB clock ``pclk``
runs at 100 MHz and is asynchronous to ``clk``.

Port, word and register layouts are given in the Baldock-BPR Interface
Specification. This document gives the function, the arithmetic, the
micro-architecture, the floorplan and the clocking.

2 Data Flow
===========

Samples are 10 bits wide. The steps below take one candidate through the
design.

.. table:: Candidate steps

   ====  ============  ===========================================================
   Step  Where         What
   ====  ============  ===========================================================
   1     top, west     The candidate is taken into the input skid buffer.
   2     top, west     A ``first`` candidate fixes its block's two 32x32 engine
                       windows and starts the block's broadcast fill. The
                       dispatcher checks that the candidate lies inside its
                       block's windows and passes it to an engine.
   3     engine        The sequencer walks 23 rows of the candidate's 23x23
                       reference area per list, one segment of
                       ``SAMPLES_PER_CYCLE`` + 7 samples per list per cycle.
   4     engine        Horizontal and then vertical 8-tap filters give
                       ``SAMPLES_PER_CYCLE`` samples per list per cycle.
   5     engine        Five blends, source subtraction and five 4x4 Hadamard
                       trees, one per weight.
   6     engine        One word of five saturating 12-bit costs per 4x4 block
                       goes into the cost buffer.
   7     top, west     The collector reads the 16 cost words of the candidate,
                       forms 8x8, 16x8 and 16x16 sums, adds the rate terms and
                       keeps the block's best candidate and weight.
   8     top, west     After the block's ``last`` candidate, one 128-bit result
                       leaves on ``res_data``, in block order.
   ====  ============  ===========================================================

A coding tree unit (CTU) is 64x64 samples, with 16 positions for a 16x16
block. The reference fill writes one 128x96 window per list, centred on the
CTU, so the window starts 32 samples left of and 16 samples above the CTU. The
source fill writes the CTU's 64x64 source region into one of two regions,
which alternate from one CTU to the next.

The first candidate of a block fixes the block's 32x32 engine window for each
list. For list ``L`` with vector ``(mvx, mvy)`` in 1/16 sample and block position
``(bx, by)`` in 16-sample units, the reference area starts at top window
coordinates

``ax = 16*bx + (mvx >>> 4) - 3 + 32`` and ``ay = 16*by + (mvy >>> 4) - 3 + 16``

and the engine window starts at ``wx = clamp(ax - 4, 0, 96)`` and
``wy = clamp(ay - 4, 0, 64)``. The top copies both windows into every engine at
once (broadcast fill). A candidate is evaluated when, for both lists, its area
offset ``(ax - wx, ay - wy)`` lies in 0 to 9 in both directions, so that its
23x23 area lies inside the 32x32 window. A candidate that is not evaluated is
never passed to an engine. It can never be chosen over an evaluated candidate,
and the result counts it.

3 Arithmetic
============

3.1 Interpolation
-----------------

The phase of each list is ``(mvx & 15, mvy & 15)``. Let ``R[r][c]`` be the
area samples, ``r`` and ``c`` in 0 to 22, and ``f`` the 8 taps of the phase from
the candidate's filter set (section 3.5). The horizontal pass gives, for
``r`` in 0 to 22 and ``c`` in 0 to 15,

``H[r][c] = (sum over k of f_x[k] * R[r][c+k]) >>> 2``

which fits a 16-bit signed value (the largest positive tap sum is 92 and the
largest negative one is -28, so ``H`` lies in -7161 to 23529). The vertical
pass gives, for ``r`` and ``c`` in 0 to 15,

``P[r][c] = (sum over k of f_y[k] * H[r+k][c]) >>> 6``

which lies in -20588 to 36955 and is kept as a 17-bit signed value. Both shifts
are arithmetic (rounding towards minus infinity) and nothing is clipped.

3.2 Blend and residual
----------------------

Each weight ``j`` (0 to 4) has a signed 6-bit ``w1`` and ``w0 = 16 - w1``. The
blended sample is

``B_j = clamp((16*P0 + w1_j*(P1 - P0) + 128) >>> 8, 0, 1023)``

and the residual is ``E_j = B_j - S``, where ``S`` is the unsigned 10-bit
source sample, so the residual is an 11-bit signed value (-1023 to 1023).

3.3 SATD
--------

Each 4x4 block of ``E_j`` is transformed by the 4-point Hadamard matrix on
rows and columns, ``T = M * E * M`` with
``M = [[1,1,1,1],[1,-1,1,-1],[1,1,-1,-1],[1,-1,-1,1]]``. The cost of the 4x4
block is

``C = min(4095, (sum of |T[u][v]| + 1) >> 1)``

a saturating 12-bit value. A candidate has 16 cost words, one per 4x4 block,
each holding the five weights' costs.

3.4 Collector
-------------

For each weight the collector adds the 4x4 costs into four 8x8 sums (14 bits),
two 16x8 sums (top and bottom halves, 15 bits) and one 16x16 sum (16 bits). The
candidate's total under weight ``j`` is

``total_j = cost16_j + rate_j + vector_rate``

with ``rate_j`` the 12-bit rate term of weight ``j`` from the block's
configuration bank and ``vector_rate`` the candidate's 15-bit term, so a total
fits 17 bits. The candidate's weight is the ``j`` with the least total, the
lower index winning a tie. The block's best candidate is the evaluated one with
the least total, the earlier accepted winning a tie. The result reports the best
candidate's tag and context, its weight, its total and its 16x8 and 8x8 costs
under that weight. A block with no evaluated candidate reports the tag and
context of its last candidate, weight 0, zero costs and the flag that says so.

3.5 Filter tables
-----------------

The filter set is 0 for VVC luma, 1 for AV1 regular, 2 for AV1 smooth and 3 for
AV1 sharp. The AV1 coefficients are all even and are halved here so that every
phase sums to 64 and shares the VVC arithmetic. AV1 costs are therefore
estimates, not bit-exact AV1 predictions. Every set is symmetric: phase
``16 - p`` is phase ``p`` reversed.

The VVC luma taps, phase 0 to 15, are listed below.

.. code-block:: text

    0:   0   0   0  64   0   0   0   0
    1:   0   1  -3  63   4  -2   1   0
    2:  -1   2  -5  62   8  -3   1   0
    3:  -1   3  -8  60  13  -4   1   0
    4:  -1   4 -10  58  17  -5   1   0
    5:  -1   4 -11  52  26  -8   3  -1
    6:  -1   3  -9  47  31 -10   4  -1
    7:  -1   4 -11  45  34 -10   4  -1
    8:  -1   4 -11  40  40 -11   4  -1
    9:  -1   4 -10  34  45 -11   4  -1
   10:  -1   4 -10  31  47  -9   3  -1
   11:  -1   3  -8  26  52 -11   4  -1
   12:   0   1  -5  17  58 -10   4  -1
   13:   0   1  -4  13  60  -8   3  -1
   14:   0   1  -3   8  62  -5   2  -1
   15:   0   1  -2   4  63  -3   1   0

The AV1 regular taps, halved, are listed below.

.. code-block:: text

    0:   0   0   0  64   0   0   0   0
    1:   0   1  -3  63   4  -1   0   0
    2:   0   1  -5  61   9  -2   0   0
    3:   0   1  -6  58  14  -4   1   0
    4:   0   1  -7  55  19  -5   1   0
    5:   0   1  -7  51  24  -6   1   0
    6:   0   1  -8  47  29  -6   1   0
    7:   0   1  -7  42  33  -6   1   0
    8:   0   1  -7  38  38  -7   1   0
    9:   0   1  -6  33  42  -7   1   0
   10:   0   1  -6  29  47  -8   1   0
   11:   0   1  -6  24  51  -7   1   0
   12:   0   1  -5  19  55  -7   1   0
   13:   0   1  -4  14  58  -6   1   0
   14:   0   0  -2   9  61  -5   1   0
   15:   0   0  -1   4  63  -3   1   0

The AV1 smooth taps, halved, are listed below.

.. code-block:: text

    0:   0   0   0  64   0   0   0   0
    1:   0   1  14  31  17   1   0   0
    2:   0   0  13  31  18   2   0   0
    3:   0   0  11  31  20   2   0   0
    4:   0   0  10  30  21   3   0   0
    5:   0   0   9  29  22   4   0   0
    6:   0   0   8  28  23   5   0   0
    7:   0  -1   8  27  24   6   0   0
    8:   0  -1   7  26  26   7  -1   0
    9:   0   0   6  24  27   8  -1   0
   10:   0   0   5  23  28   8   0   0
   11:   0   0   4  22  29   9   0   0
   12:   0   0   3  21  30  10   0   0
   13:   0   0   2  20  31  11   0   0
   14:   0   0   2  18  31  13   0   0
   15:   0   0   1  17  31  14   1   0

The AV1 sharp taps, halved, are listed below.

.. code-block:: text

    0:   0   0   0  64   0   0   0   0
    1:  -1   1  -3  63   4  -1   1   0
    2:  -1   3  -6  62   8  -3   2  -1
    3:  -1   4  -9  60  13  -5   3  -1
    4:  -2   5 -11  58  19  -7   3  -1
    5:  -2   5 -11  54  24  -9   4  -1
    6:  -2   5 -12  50  30 -10   4  -1
    7:  -2   5 -12  45  35 -11   5  -1
    8:  -2   6 -12  40  40 -12   6  -2
    9:  -1   5 -11  35  45 -12   5  -2
   10:  -1   4 -10  30  50 -12   5  -2
   11:  -1   4  -9  24  54 -11   5  -2
   12:  -1   3  -7  19  58 -11   5  -2
   13:  -1   3  -5  13  60  -9   4  -1
   14:  -1   2  -3   8  62  -6   3  -1
   15:   0   1  -1   4  63  -3   1  -1

4 Engine
========

4.1 Walk
--------

Let ``N`` be ``SAMPLES_PER_CYCLE`` (4, or 2 where the cell count calls for it).
The engine walks the 23 rows of the area in order. In each row it reads
``16 / N`` segments per list, segment ``j`` holding the ``N + 7`` samples from
area column ``N*j``, so a candidate takes ``23 * 16 / N`` read cycles (92 at 4,
184 at 2). Both lists are read in the same cycle. The sequencer starts a held
descriptor in the cycle after the last read of the one before, so candidates
follow with no gap.

The horizontal filter turns each segment into ``N`` samples of ``H``. A history
of the last eight rows of ``H`` for all 16 columns feeds the vertical filter,
which gives ``N`` samples of ``P`` per list from row 7 of the area onwards. Rows
0 to 6 of a candidate only fill the history, so candidates never mix.

4.2 Window memories
-------------------

Each list has two 64x256 macros, one for each window buffer (ping and pong).
Row ``r`` of the 32x32 window is held as two overlapping 25-sample words:
address ``2r`` holds columns 0 to 24 and address ``2r + 1`` holds columns 7 to
31. A segment starting at window column ``x`` is read from the even word when
``x + N + 6`` is at most 24, and from the odd word otherwise, so every segment
reads in one cycle. A 15-to-1 aligner then selects the segment.

Every word has a valid bit and a generation bit. A fill write sets the word's
valid bit and stores the generation of the block that it belongs to. A read
waits until the word is valid with the descriptor's generation, so a read never
takes a stale word of an older block. A fill write takes the macro in its cycle
and a read of the same macro waits for the next cycle. The top sends fill words
at most every other cycle while an engine may read the buffer under fill, so
the reader is never locked out.

4.3 Source tile
---------------

The source tile is one 64x256 macro with four slots of 16 rows, slot ``s`` row
``r`` at address ``16s + r``, one 16-sample row per word. The engine reads the
source row of each output row into a row register ahead of use. A source fill
write takes the tile in its cycle, and the top sends source rows at most every
other cycle, so a source fill never stalls a running candidate.

4.4 Blend and SATD
------------------

The ``N`` samples of ``P0`` and ``P1`` of each cycle feed five blends, one per
weight, and five residual subtractions. For each weight the 4-point row
transform is applied to each 4-sample residual row of a 4x4 block and the
column transform is accumulated over the block's four rows in a one-cycle loop
per weight. After the fourth row the absolute values are summed and saturated
to the 12-bit cost. The five costs of a 4x4 block form one cost word.

4.5 Cost buffer
---------------

The cost buffer is a 128x64 register file used as a FIFO of 16 words per
candidate, 8 candidates deep. The sequencer starts a candidate only when the
buffer has room for its 16 words. The top requests a candidate's words with
``cost_ready`` and the engine sends them once all 16 are in the buffer.

5 Top
=====

5.1 Windows and regions
-----------------------

Each list's 128x96 reference window is held in two 256x256 macros, 24 samples
per 240-bit word in raster order, even words in one macro and odd words in the
other. Any 25 consecutive samples then lie in one even and one odd word and read
in one cycle, and a 48-to-25 aligner selects them.

Each 64x64 source region is held in two 256x128 macros, eight 16-bit
containers per word as received, even words in one macro and odd words in the
other. One 16-sample row of a block is one even and one odd word.

5.2 Block fill
--------------

A block's fill copies, for both lists in parallel, the 64 words of its engine
window into every engine, and its 16 source rows into source slot
``block_count mod 4`` of every engine. Window words are written row by row,
starting at the first candidate's area row and wrapping round, each row's even
word first, so the first candidate's words arrive first. The fill starts in the
cycle after the ``first`` candidate is accepted and needs 64 cycles when no
engine reads the buffer under fill, and 128 when one does.

5.3 Dispatch
------------

The dispatcher takes candidates in acceptance order. An evaluated candidate goes
to an engine whose descriptor slot is empty, an idle engine (nothing held or
running, and room in its cost buffer) before the others and the lowest index
first. The top counts, per engine, the candidates sent whose last cost word it
has not yet read, so an engine whose cost buffer is full under result
back-pressure is not idle. Descriptors carry the
block's weights from its configuration bank. Every candidate, evaluated or not,
enters a 32-entry queue in acceptance order, which the collector reads.

5.4 Acceptance pacing
---------------------

``cand_ready`` comes from a register whose input reads no port. The flags of
a candidate are known only once it is in the input register, so ``cand_ready``
is low in every cycle that follows one in which it was high. Candidates are
therefore accepted at most every other cycle, and each decision sees the
flags of the candidate accepted before it.

``cand_ready`` is low in reset, until the core has copied the committed
configuration, and until the current CTU's reference windows and source
region are completely filled. It stays low after the acceptance of a
``first`` candidate until that block's fill is complete, after a ``last``
candidate until the next block's window buffer is free in every engine (no
engine holds or reads a candidate of the block two back), and after an
``end`` candidate until the next CTU's windows and source region are
complete. It is also low while the dispatch queue, counting the candidates
accepted and not yet in it, has no free entry, and while four accepted
candidates wait in the input register and the dispatcher's skid buffer
together.

With an engine free, a ``first`` candidate's first window read comes at most 6
cycles after its acceptance: acceptance (0), window origin (1), top window read
(2), aligned fill word (3), engine boundary register (4), engine write (5),
engine read (6). Any other candidate finds its windows complete and reads at
cycle 4. Assertions in the top and in the engine hold each part of this budget.

5.5 Collector
-------------

The collector reads the dispatch queue in order. For an evaluated candidate it
requests the 16 cost words from the engine that took it, accumulates them and
compares the candidate with the block's best. For a candidate that was not
evaluated it only counts it. After a block's ``last`` candidate the result goes
to the output register. Results therefore leave in block order.

6 Clocks, Resets and Configuration
==================================

6.1 Clocks
----------

``clk`` drives the top and the four engines. The top's clock tree treats each
engine clock pin as a sink whose latency is the engine's own insertion delay,
so that registers of both levels see the clock within about 30 ps of each
other. SRAM clock pins hang on the register tree. Clock gates are instances of
the wrapper ``bpr_clock_gate`` around ``ICGx1_ASAP7_75t_R``, with ``scan_en``
on SE. ``pclk`` clocks the APB registers only.

6.2 Resets
----------

Each reset passes a three-stage synchronizer of its own clock, in assertion and
in release. The second stage closes the ports of its domain and the third stage
resets the logic, one cycle later. Nothing but the second stage reads the
first, which may be metastable. Every flop of the logic resets synchronously.
The ports that are closed are ``cand_ready``, ``ref_ready``, ``src_ready``,
``res_valid``, the engine boundary handshakes (``desc_valid``, ``cost_ready``
and the fill valids) and, in the APB domain, ``apb_pready`` and
``apb_pslverr``. A port reopens no
earlier than the first cycle in which its logic is out of reset. The top
drives each engine's ``rst_n`` from the second stage, and the engine registers
it at its edge, so the engines enter and leave reset in the same cycle as the
top's logic.

The stages power up in any state and pass a reset on only at clock edges. On
their own they can hold the second and third stages released for the first
two edges after power-on, and the port registers can then offer or take a
transfer from their power-up state while the reset is asserted. The core
synchronizer therefore also holds a port gate of flops with asynchronous
reset, cleared by the raw ``rst_n``: a pair of flops for each of
``cand_ready``, ``ref_ready``, ``src_ready`` and ``res_valid``, the second
placed beside the output's pin. Each first flop, which may be metastable at
release, feeds only its own second flop. The gate forces these outputs low from the moment
``rst_n`` is asserted, with no clock edge, and releases through both flops at
the edge at which the second stage releases. The APB domain has no gate,
since its bus master shares ``presetn`` and starts no access while it is
asserted.

Inside the top each module keeps using its own port register. Whatever it
takes or sends while the gate is closed is dropped by the logic reset that
follows. The engine boundary handshakes are not gated, because the engines
are reset with the top's logic. The gate flops are the only flops with an
asynchronous reset. Like every synchronizer flop they stay plain and out of
the scan chains.

A reset must be low across at least two rising edges of its clock. A shorter
pulse closes the gate for up to two cycles but can be missed by the first
stage. The logic is then not reset, and may have taken a transfer behind the
closed gate that the sender did not see, so only a full reset restores the
streams. When the first stage misses the first edge of a two-edge pulse, the
logic is in reset for one edge, which is enough for its synchronous reset.

6.3 Configuration
-----------------

Software writes ``pclk`` working registers and then commits them. A commit
copies the working registers into a committed shadow and raises a request
level. The shadow stays unchanged until the core acknowledges. The core copies
the shadow into the idle one of its two configuration banks within 3 ``clk``
cycles of the synchronized request, and only when no block in flight uses that
bank, then makes that bank active and acknowledges. Each block is stamped with
the bank that was active when its ``first`` candidate was accepted, and both
the engines and the collector use that bank.

After ``rst_n`` the core fetches the committed shadow by a request and
acknowledge of its own. The ``pclk`` side starts no commit while a fetch is
requested or acknowledged, so the shadow is stable when the core copies it,
and the core raises no ready before the copy is complete. A commit written
during the fetch is held with a copy of the working registers and starts once
the fetch handshake has ended, so it is never lost.

``presetn`` resets the working registers and the shadow, never starts a commit
and leaves the core's banks as they were. Its second synchronizer stage clears
the commit request one ``pclk`` cycle before the third stage resets the
shadow, so a copy that the core has already started takes the committed
values. A commit that is pending when ``presetn`` is asserted is either applied
with its committed values or dropped.

Status counters cross from the core as snapshots, which the core sends
continually through a request and acknowledge handshake. The snapshot stands
still from its request until the ``pclk`` side has copied it. ``rst_n`` clears
the request at once, so after ``rst_n`` the core loads no snapshot until its
fetch handshake has ended, by which time any copy of the old request is over. These crossings and the
two resets are the only ones.

7 Floorplan
===========

7.1 Sizes
---------

Each level's core is sized by the flow from its own synthesized netlist, with
every flop counted as its scan twin, at 62% utilization and the required aspect
ratio (height over width: 1.3 for the engine, 1.5 for the top). The figures
below are those of the current placement at two samples per cycle (runs
table, rows ``engine-place-n2-csa`` and ``top-place-stitch``).

.. table:: Outline derivation

   ============  ===============  ==============  ==============  ================
   Level         Cell area um2    Macro area um2  Core um2        Core um
   ============  ===============  ==============  ==============  ================
   bpr_engine    8,879            8,061           27,323          144.99 x 188.46
   bpr_top       3,798            131,926         218,995         382.05 x 573.21
   ============  ===============  ==============  ==============  ================

The top's macro area holds its eight SRAMs (16,790 um2) and the four engines
at their die size of 149.31 x 192.78 um (115,136 um2). Each die has a margin of
2.16 um (eight rows) round its core for the pins.

7.2 Engine
----------

The two L0 window macros are stacked at the top of the west edge and turned MY,
so that their pins, which are all on one edge, face the centre. The two L1
window macros are stacked on the east edge in R0. The source tile sits in the
south-west corner and the cost buffer in the south-east corner. The filters and
blends fill the centre column between the window stacks, with the SATD trees
below them. The centre column carries the fan-out of every interpolated sample
to five blends and five trees, so global placement holds it to 55% density.
Rows stop 2 um short of every macro, and the 6 um strip in front of each macro's
pin edge is held at half density to leave room for hold buffers at the SRAM
inputs.

Every signal pin is on the north edge on M5: L0 fill above the west stack, L1
fill above the east stack, and the source fill, descriptor, costs, status,
clock, reset and scan pins between them.

7.3 Top
-------

The engines stand in a 2x2 array in the south-east, with plain channels of
12 um between them and above a 40 um band along the south edge that holds the
APB registers, the configuration and the crossings. The lower engines are
placed in R0 and the upper ones mirrored (MX), so that the pins of all four
face the channel between the rows. No repeater can stand over an engine, and
with every engine in R0 the upper engines' outputs ran back across their own
engine to the collector on 200 um of unbuffered M7, over the slew limit. The eight top macros stand
in a row along the north edge next to the fill pins, the even and odd macro of
each pair facing each other (the west one turned MY) so that one channel holds
their read, write and aligner logic. The fill logic sits in the band between
the macro row and the engines. A column of about 71 um on the west holds the
candidate input, the dispatcher, the collector and the result output. The
broadcast fill crosses the upper engines on M7 to a repeater in the channel
between the rows, which drives the same pin of both engines in its column.

Candidates, results, ``clk`` and ``rst_n`` are on the west edge on M4 above
the channel between the rows, and the scan ports on the same edge in the
60 um below it, next to the engines' scan pins. The reference and source fills
are on the north edge on M5, and APB, ``pclk`` and ``presetn`` on the south
edge on M5.

7.4 Power Grid
--------------

The engine has M1 and M2 rails, M5 straps at a 2.16 um pitch and M6 straps at
a 4.32 um pitch, which are its supply pins. The SRAMs' M4 rails are crossed by
the M5 straps. Signals route on M2 to M6 in the engine and M2 to M7 at the
top, so M8 and M9 carry supply alone.

The top repeats the rails and the M5 and M6 straps over its own cells and adds
the straps below over the whole core. Each pitch is that of one rail, and the
other rail's straps lie between.

.. table:: Top grid straps

   =====  ==========  ========  ========  ==========================================
   Layer  Direction   Width um  Pitch um  Use
   =====  ==========  ========  ========  ==========================================
   M7     vertical    0.544     10.8      over the top's cells, and over each engine
   M8     horizontal  1.600     5.4       mesh, 1.1 um between the rails
   M9     vertical    1.600     5.4       mesh and supply pins, 1.1 um between the rails
   =====  ==========  ========  ========  ==========================================

Over each engine the top places its own M7 straps from the engine's outline,
with a ground and a power strap 0.432 um either side of the engine's vertical
centre line, and feeds the engine where they cross its M6 pins. The M9 straps
stand 1.35 um either side of the centre line of the west engines. The east
column lies 161.136 um further on, so its M9 straps fall 0.864 um off that
position.

The chip feeds the block from a bump array over it, with 20 um pads at a
43.2 um pitch, VDD and VSS alternating in a checkerboard, and the first VDD
pad centred at (21.6, 21.6) um. Each pad lands on the M9 straps of its own
rail. The static drop analysis of the top is fed at the V8 arrays under each
pad, where an M8 strap of the same rail crosses one of those straps. A feed
along the whole length of every M9 pin would hide the drop in M8 and M9.

7.5 Drop Budget
---------------

The static drop budget of 3% per rail is shared as 1% in the engine and 2% at
the top (14 mV of the 0.7 V typical supply). The engine's own analysis is fed
at the points where the top's M7 straps cross its M6 straps, so that the drop
along M6 between them is counted in the engine.

Each engine draws 78.5 mW in the workload, 112 mA a rail over 28,784 um2
(3.9 uA/um2), and the top as a whole 401 mW. The top's analysis takes an
engine's current at the middle of each of its 45 M6 pins of a rail, 2.5 mA
each, so the M7 strap next to the centre line and the M8 straps above it carry
the engine's whole current. The straps are sized for that case, which is
harsher than the spread current. M7, M8 and M9 have 0.40 ohm a square, a V7
cut 8.2 ohm and a V8 cut 6.3 ohm. The table below gives the terms of one rail
over an engine.

.. table:: Top drop over an engine, one rail

   ===========================  ======================================  ==========  =========
   Path                         Model                                   Current     Drop mV
   ===========================  ======================================  ==========  =========
   M6, centre line to M7 strap  0.432 um at 1.32 ohm/um                 2.5 mA      1.4
   M7 strap between M8 straps   5.4 um at 0.74 ohm/um, i r p^2 / 8      0.58 mA/um  1.6
   M8 and M9 mesh to a bump     1.35 ohm a square, I Rs ln(3) / 2 pi    14.6 mA     3.5
   Total                                                                            6.5 (0.9%)
   ===========================  ======================================  ==========  =========

A bump of one rail serves 3,732 um2, so it carries 14.6 mA over an engine and
about 10 mA on average (59 VDD and 58 VSS bumps for 573 mA). With the former
M7 straps 3.6 um from the centre line and M8 straps 43.2 um apart, the first
two terms alone exceeded 14 mV. An analysis of the placed top with these
straps and bump points gave 1.34% on VDD and 1.45% on VSS, over the east
engines. Bump arrays shifted by a quarter or half a pitch gave 0.99% to 1.34%
on VDD.

8 Timing
========

The targets hold at SS, 0.63 V, 100 C, with 5% on-chip variation on cells and
nets, 10% more on the SRAMs (which have a typical view only), 22.3 ps setup and
8 ps hold uncertainty. The ECO revision keeps 22.3 ps, which is more than 3% of
714 ps. The scan shift mode runs both clocks at 10 ns with 300 ps setup
uncertainty.

The paths below set the pipeline, and each has its own register stage.

.. table:: Pipeline budgets

   ============================================  ===========================================
   Path                                          Budget
   ============================================  ===========================================
   window read: SRAM (240 ps with derate), wire  one cycle, nothing else
   and the segment aligner
   8-tap filters                                 two stages horizontal, three vertical
   blend, residual with fan-out to five trees    one stage each
   per-weight accumulation over a block's rows   one-cycle loop
   top window read and 48-to-25 aligner          one cycle
   top to engine wire (up to about 350 um)       one cycle, registered at both ends
   candidate port to the input register          the register alone; ``cand_ready`` reads
                                                 no port
   ============================================  ===========================================

Port budgets count from the mean clock arrival at the level's registers, and
the port registers are kept within 30 ps of that mean. The engine's own budgets
are 50% of the period in and out. The placed timing at SS, with scan flops,
clock gates, derates and uncertainty, must be within 5% of 741 ps (WNS of at
least -37 ps) at both levels before clock tree and routing. Synthesis uses LVT
and RVT cells. SLVT is left to timing repair and held under 15% in the base
revision, so that the 714 ps ECO has room under the 35% limit.

9 Verification
==============

The reference model (package ``bpr_model_pkg``) is written from this
specification and is the scoreboard of both testbenches. ``bpr_engine_tb``
drives the engine through its ports and checks every cost word, pulse and
status bit. ``bpr_top_tb`` checks every result word in block order and the
handshake and reset rules of every port. Its workload run (two CTUs of 16
blocks of 8 candidates) prints ``FIGURE samples_per_cycle``, ``FIGURE
pair_cycles`` (4 times the cycles between the 9th and the last candidate
accepted in one CTU, divided by the candidates accepted in between) and the
whole run's cycles per candidate. The locked goal is ``pair_cycles`` of at most
368 / ``SAMPLES_PER_CYCLE``.
