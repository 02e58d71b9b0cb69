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
phase relation between them. Both resets may be asserted and released at any
time: each is synchronized inside the block in assertion and release.
``rst_n`` closes ``cand_ready``, ``ref_ready``, ``src_ready`` and
``res_valid`` at once through a gate of flops that it clears directly, so
these outputs are low from power-on and fall without a clock edge; a partner
that is not reset with the block must assert ``rst_n`` from a register on
``clk`` or tolerate that. ``presetn`` closes ``apb_pready`` one cycle before
the APB logic enters reset, and the APB master must share ``presetn``. At
power-on ``rst_n`` must be released no earlier than four ``pclk`` cycles
after ``presetn`` is asserted. The
streams into the block must restart at a CTU boundary after ``rst_n``.

Because the assertion is synchronized too, the block is not in reset
until the reset has passed three edges of its clock. At power-up the logic
runs from its start state for those cycles, so each reset must be held for
at least three cycles of its clock before any stream starts.

The port budgets count from the mean clock arrival at the block's registers.
In the routed layout that mean lies about 480 ps after the ``clk`` pin at SS
and 280 ps at FF.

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

``make handoff`` writes the block's views to ``build/handoff`` with a
checksum list. The GDS holds the engines' layouts. The timing views are
written one corner to a session from the routed layout and its extracted
parasitics, with the engines' own views inside, and without port drivers.
The constraints are those of functional mode as the analysis resolved them
after the clock trees were built.

.. table:: Hand-off views

   ======================  ====================================================
   File                    Contents
   ======================  ====================================================
   ``bpr_top.gds``         layout, engines included
   ``bpr_top.lef``         abstract, pins on M4 (west) and M5 (north, south)
   ``bpr_top_ss.lib``      timing view at SS; ``_tt`` and ``_ff`` likewise
   ``bpr_top.v``           routed netlist, the engines as instances
   ``bpr_engine.v``        routed netlist of the engine
   ``bpr_top.spef``        extracted parasitics of the top
   ``bpr_engine.spef``     extracted parasitics of the engine
   ``bpr_top.sdc``         resolved functional-mode constraints
   ======================  ====================================================

The views come from a layout that is not signed off, so they carry its
open items, which the README lists. Paths through the window and region
SRAMs rest on their typical-only views and are estimates.

6 Revisions
===========

The base revision runs at 741 ps. The faster bin at 714 ps is reached by
timing ECO rounds on the base's routed databases, which change only cell
sizes, thresholds and buffers: ``make bpr_engine-eco`` writes the engine's
bin (LEF, Liberty per corner, GDS) to ``build/bpr_engine_eco``, and
``make bpr_top-eco`` the top's to ``build/bpr_top_eco`` with the engine's bin
inside. Only the engine's bin has been judged by a whole sign-off run; the
top's bin does not meet 714 ps (README section 3), and ``make handoff``
gathers the base revision alone.
