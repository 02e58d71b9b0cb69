.. ----------------------------------------------------------------------------
.. integration.rst
.. Notes for chip integration
.. ----------------------------------------------------------------------------

================================
Baldock-BPR Integration Notes
================================

1 Block
=======

``bpr_top`` is one hard block with its own supply pins on M9, signal pins on
M4 and M5 at its west, north and south edges, and routing on M2 to M7. It
contains four placements of the hardened partition ``bpr_engine``. The ports,
budgets and stream rules are given in the Baldock-BPR Interface
Specification.

2 Clocks and Resets
===================

``clk`` and ``pclk`` are asynchronous to each other, and the block needs no
phase relation between them. In functional mode ``clk`` must run at least 5
times as fast as ``pclk``. The core then answers each change of a handshake
from the APB side within one ``pclk`` cycle, so that a commit waiting for its
bank never copies the reset values and ``presetn`` never ends a status
snapshot's handshake early. ``pclk`` may stop at any time. The
core runs on, and its fetch after ``rst_n``, commits and status snapshots wait
until ``pclk`` runs again.

Both resets may be asserted and released at any time: each is synchronized
inside the block in assertion and release. ``rst_n`` closes ``cand_ready``,
``ref_ready``, ``src_ready`` and ``res_valid`` at once through a gate of flops
that it clears directly, so these outputs are low from power-on and fall
without a clock edge; a partner that is not reset with the block must assert
``rst_n`` from a register on ``clk`` or tolerate that. The core logic is reset
at the fourth rising edge of ``clk`` after ``rst_n`` is asserted (the fifth
when the first stage misses the first edge). The APB master must share
``presetn``. ``apb_pready`` falls at the third rising edge of ``pclk`` after
``presetn`` is asserted (the fourth when the first stage misses the first
edge), and the APB registers are reset at the next edge. At power-on ``rst_n``
must be released no earlier than four ``pclk`` cycles after ``presetn`` is
asserted. The streams into the block must restart at a CTU boundary after
``rst_n``.

Because the assertion is synchronized too, the block is not in reset
until the reset has passed three edges of its clock. At power-up the logic
runs from its start state for those cycles, so each reset must be held for
at least three cycles of its clock before any stream starts.

The port budgets count from the mean clock arrival at the block's registers.
In the routed layout that mean lies about 500 ps after the ``clk`` pin at SS
and 305 ps at FF. Two groups of sinks are clocked apart on purpose. The 97
registers that take ``cand_valid`` and ``cand_data`` are reached 48 to 95 ps
before the mean at SS, so that the candidate inputs, which arrive at 65% of
the period with no minimum delay, meet hold at FF without hold buffers; the
chip sees no difference at the pins, but the hold margin of those inputs
rests on that offset. The four engines' clock pins are reached about 65 ps
later than the others, which gives the fill paths into them the time that
their 200 um trunks across the upper engines take. The port gate flops
and the ``cand_ready`` register are aimed at the mean.

Every data input goes straight into a register and every output comes
straight from one, so the budgets below, given in full in the Interface
Specification section 1, end at the registers listed. The delays are taken
from the mean clock arrival at the block's registers.

.. table:: Port budgets and the registers behind them

   ======================================  ============  ===============================================
   Ports                                   Budget        Registers
   ======================================  ============  ===============================================
   ``cand_valid``, ``cand_data``           65% in        ``u_cand.in_valid``, ``u_cand.accepted_data``
   ``cand_ready``                          65% out       ``u_cand.cand_ready`` and its port gate flop
   ``ref_valid``, ``ref_data``             45% in        ``u_ref.beat_valid``, ``u_ref.beat_data``
   ``ref_ready``                           50% out       ``u_ref.ref_ready`` and its port gate flop
   ``src_valid``, ``src_data``             40% in        ``u_src.beat_valid``, ``u_src.beat_data``
   ``src_ready``                           50% out       ``u_src.src_ready`` and its port gate flop
   ``res_valid``                           50% out       ``u_collect.res_valid`` and its port gate flop
   ``res_data``                            50% out       ``u_collect.res_data``
   ``res_ready``                           50% in        ``u_collect.res_valid``, ``u_collect.res_data``
   ``apb_*``                               4 ns on pclk  APB registers of ``u_apb``
   ``scan_en``, ``scan_in``, ``scan_out``  40% of shift  chain heads and tails (section 3)
   ======================================  ============  ===============================================

3 Scan
======

``scan_en`` selects shift for every scan flop and opens every clock gate. The
37 chains are laid out as the interface specification gives. In shift mode
``clk`` and ``pclk`` both run at 100 MHz, and the chain outputs are timed at
40% of the shift period.

4 Power
=======

The block's supply pins are the M9 straps of its grid, 1.6 um wide at a
5.4 um pitch per rail over the whole core, VDD and VSS alternating 2.7 um
apart. The chip feeds them from supply bumps directly above the block, each
pad joined by V9 arrays to every M9 strap of its own rail that it covers. The
block's static drop was signed off with the bump array below, so the chip
must provide it as given, aligned to the block's origin.

.. table:: Supply bumps over the block

   ===========================  ==================================================
   Item                         Value
   ===========================  ==================================================
   pad                          20 um square, on the chip's bump layer
   pitch                        43.2 um in x and y
   pattern                      checkerboard, VDD and VSS alternating
   first VDD pad centre         (21.6, 21.6) um from the block's lower-left corner
   count                        59 VDD and 58 VSS (9 columns, 13 rows)
   current                      573 mA per rail, about 15 mA per bump over the
                                engines and 10 mA on average, at TT
   ===========================  ==================================================

The static drop budget is 3% per rail, of which the block takes 2% at its top
level and 1% in each engine. The chip's own drop up to the pads comes on top.
The estimates of the block's SRAM power for IR analysis are 6, 4, 3 and 2 mW
per 256x256, 256x128, 64x256 and 128x64 macro.

5 Views
=======

``make handoff`` writes the views of both revisions to ``build/handoff``,
one folder each (``base`` at 741 ps and ``bin714`` at 714 ps), with a
checksum list in each. The GDS of the top holds the engines' layouts. The
timing views are written one corner to a session from the routed layout and
its extracted parasitics, with the engines' own views inside, and without
port drivers.

.. table:: Hand-off views of each revision

   =============================  ===============================================
   File                           Contents
   =============================  ===============================================
   ``bpr_top.gds``                layout, engines included
   ``bpr_engine.gds``             layout of the engine alone
   ``bpr_top.lef``                abstract, pins on M4 (west) and M5 (north, south)
   ``bpr_engine.lef``             abstract of the engine
   ``bpr_top_ss.lib``             timing view at SS; ``_tt`` and ``_ff`` likewise
   ``bpr_engine_ss.lib``          the engine's, likewise
   ``bpr_top.v``                  routed netlist, the engines as instances
   ``bpr_engine.v``               routed netlist of the engine
   ``bpr_top.spef``               extracted parasitics of the top
   ``bpr_engine.spef``            extracted parasitics of the engine
   ``bpr_top.func.sdc``           functional-mode constraints as resolved after
                                  the clock trees (port delays from one
                                  register's clock pin)
   ``bpr_top.shift.sdc``          shift-mode constraints, resolved likewise
   ``sdc/``                       the constraints of both modes and levels as
                                  the flow reads them, with ``period.sdc``
                                  setting ``clk_period`` for the revision
   =============================  ===============================================

The files in ``sdc/`` place the port budgets with ``at_mean_arrival``, a
procedure of the sign-off command's helper, which the chip's own timing
must provide or replace by the resolved files. In those, the port delays of
each mode count from the clock pin of the register that lies nearest the
registers' mean arrival at both SS and FF, as in sign-off. The views carry the open items that the README lists.
Paths through the window and region SRAMs rest on their typical-only views
and are estimates.

6 Revisions
===========

The base revision runs at 741 ps. The faster bin at 714 ps is reached by
timing ECO rounds on the base's routed databases, which change only cell
sizes, thresholds and buffers: ``make bpr_engine-eco`` writes the engine's
bin (LEF, Liberty per corner, GDS) to ``build/bpr_engine_eco``, and
``make bpr_top-eco`` the top's to ``build/bpr_top_eco`` with the engine's bin
inside. The chip's faster bin uses the ``bin714`` folder of the hand-off, whose
top holds the engine's bin. The sign-off status of each revision is in the
README.

7 Chip Context
==============

The chip carries eight of these blocks, one per encoder core. Each block is
placed whole, with its own ``clk``, ``pclk``, resets, APB port and scan ports,
and the blocks share no signal. The figures below are those of one block as
signed off, and eight times them for the chip.

.. table:: One block and eight blocks

   ===============================  =========================  =========================
   Item                             One block                  Eight blocks
   ===============================  =========================  =========================
   area                             223,140 um2                1.785 mm2
   power, base at 741 ps            401.1 mW                   3.21 W
   power, bin at 714 ps             412.7 mW                   3.30 W
   supply bumps                     59 VDD, 58 VSS             472 VDD, 464 VSS
   scan chains                      37                         296
   ===============================  =========================  =========================

The power figures are sign-off's at TT under the sustained workload
(``top-signoff-13`` and ``top-eco-signoff-13``). The 296 chains need the
chip's own scan compression or a shared scan bus, which is not part of the
block. Each block's static drop budget of 3% per rail counts from its own
bumps, so the chip's grid must hold every bump of every block within its
own share of the drop.

