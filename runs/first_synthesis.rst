.. ----------------------------------------------------------------------------
.. first_synthesis.rst
.. First synthesis and the choice of samples per cycle
.. ----------------------------------------------------------------------------

=================================
Run Record: First Synthesis
=================================

1 Purpose
=========

The engine was planned at 65,000 cells with ``SAMPLES_PER_CYCLE`` at 4, and
the plan lets the first synthesis set the parameter (4 or 2) to whichever
comes nearest that size. Both values were synthesized by the project's own
synthesis step (``make bpr_engine-synth``, LVT and RVT, registers kept, scan-less
flops barred) from the same engine RTL (commit ``27963f0``).

2 Result
========

The counts below are the synthesized netlist's, before scan insertion and
placement buffering.

.. table:: Engine synthesis by samples per cycle

   ==================  ========  =========  ==============  ==========================
   Samples per cycle   Cells     Registers  Cell area um2   Pre-layout worst slack ps
   ==================  ========  =========  ==============  ==========================
   4                   76,044    13,450     18,643          -200
   2                   56,209    12,359     16,060          -140
   ==================  ========  =========  ==============  ==========================

At 4 samples per cycle the engine is 11,044 cells over the estimate, and at
2 it is 8,791 under it, so the parameter is set to 2. The walk then takes 184
cycles per pair, and the locked throughput goal becomes 184 cycles. The
register count barely moves, because the vertical history (eight rows of all
16 columns per list), the SATD accumulators and the cost buffer control do
not scale with the parameter. The top's own logic synthesized to 20,361
cells, against its estimate of 25,000.

The first placement at 4 samples per cycle (81,878 placed cells, core 156.9
by 203.9 um, 63.9% utilization) met the placed-timing target exactly at
-37.0 ps WNS, and is kept in the run table for comparison. The floorplans
are sized by the flow from each synthesis, at 62% utilization.

3 Not Checked
=============

The pre-layout slack of the synthesis step rests on fan-out wire estimates
and ideal clocks and is used only to compare the two settings.
