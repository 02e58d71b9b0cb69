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
time: each is synchronized inside the block in assertion and release, and
each closes its domain's ports one cycle before its logic enters reset. The
streams into the block must restart at a CTU boundary after ``rst_n``.

The port budgets count from the mean clock arrival at the block's registers.
The clock tree has not been built yet, so the insertion delay from the
``clk`` pin to that mean is not known.

3 Scan
======

``scan_en`` selects shift for every scan flop and opens every clock gate. The
37 chains are laid out as the interface specification gives. In shift mode
``clk`` and ``pclk`` both run at 100 MHz, and the chain outputs are timed at
40% of the shift period.

4 Power
=======

The static drop budget is 3% per rail, of which the block takes 2% at its top
level and 1% in each engine. The estimates of the block's SRAM power for IR
analysis are 6, 4, 3 and 2 mW per 256x256, 256x128, 64x256 and 128x64 macro.

5 Views
=======

Routing has not been built yet, so no GDS, SPEF or routed netlist exists.
The placed DEF of each level and the engine's abstract and timing views from
placement exist, and their timing is an estimate with ideal clocks.
