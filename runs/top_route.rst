.. ----------------------------------------------------------------------------
.. top_route.rst
.. First routing of the top level
.. ----------------------------------------------------------------------------

=================================
Run Record: Top Level Routing
=================================

1 Cause
=======

The top's first global routing stopped with 5% of the die over capacity.
Each broadcast fill net (reference windows and source region, 669 nets)
reaches the same north-edge pin of all four engines. Routed as one tree
from the fill band, these wires ran down the 12 um channel between the
engine columns and along the channel between the rows to reach the lower
engines, and both channels overflowed where they meet. The placer had also
filled the column channel with cells, which drew more wires into it.

2 Fix
=====

The place stage now puts one repeater (``BUFx12f``) for each fill net and
engine column in the fill band, fixed straight above the column's pins, so
that each wire drops across the upper engine on M7 to the lower engine's
pin and no fill wire runs along a channel. The column channel has no rows
left, and the repeater and engine nets are held to M4-M7.

With the repeater nets held to M6-M7 only, global routing passed but
detailed routing stalled: about 1,000 markers after 20 rounds, 912 of them
shorts on M7 between two pairs of fill nets at the foot of an upper engine,
where the wires have to step down to the lower engine's M5 pins in the
12 um row channel. Widened to M4-M7, the same layout converged.

.. code-block:: text

   repeater nets M6-M7   round 8   1,010 markers (912 M7 shorts, 2 net pairs)   stopped
   repeater nets M4-M7   round 27      7 markers on 4 nets
                         marked nets routed again first: 0 markers, check_drc 0 violations

3 Result
========

The run below is ``make bpr_top-route`` at eight threads on the flow of
commit ``91055fa``. Seven and eight threads gave the same routed DEF, byte
for byte. Detailed routing took 19 minutes.

.. table:: Top after routing (SS setup, FF hold, extracted parasitics)

   ===================  ==============  ==============
   Figure               Clock tree      Routed
   ===================  ==============  ==============
   setup WNS            -141.9 ps       -76.8 ps
   setup TNS            -1,209 ps       -3,193 ps
   hold WNS             +1.4 ps         -4.5 ps
   overflow             --              0
   router DRC markers   --              0
   clk latency (SS)     481.8 ps        482.5 ps
   clk spread (SS)      8.6 ps          81.2 ps
   cells                33,059          38,369
   ===================  ==============  ==============

The clock spread grew from 8.6 ps at the clock tree stage, on placement
estimates, to 81 ps after routing. About 770 fill-band registers near x = 290-298 um
arrive at 520-547 ps against 460-500 ps for the rest, on a branch that the
tree builder laid as a long loop west and back. Many of the failing paths
have a late launch or an early capture from this spread, among them the
fill source data to the lower west engine (-61 ps) and the cost words into
the collector (-74 ps). The routed clock nets also run on M2-M5 for much of
their length, although the clock layers are M6-M7.

4 Clock Spread
==============

Per-register arrivals were compared at the clock tree stage (placement
estimates, 8.6 ps spread), on the global routes and after extraction
(81.2 ps). The route-stage repair had added, removed or resized no clock
cell, so the spread came from the wires. Two causes were found. The
detailed router took some fill-band trunks down to M4 and M2 (93 um of M4 on
``clknet_3_1_0_clk``), and the clock layer range did not hold them. And in
the crowded fill band the trunks that stayed on M6-M7 ran 11 to 28% longer
than their spanning trees, about 6 ps a stage along the loop. The tool's own
pricing of global routes also put the spread at 105 ps, so the route-stage
hold repair worked against a wrong clock and added 2,103 buffers in its
last round.

The trunks are now held to M6-M7 from the clock tree stage on, the
estimates on global routes come from the extraction rules, and the trees
are repaired once more on the global routes before timing repair. Repair of
the tree after detailed routing was tried and rejected: it brought the
spread to 20-42 ps but cost 50 to 70 ps of setup slack.

.. table:: Route stage before and after the clock fix (commit ``a2179bc``)

   ===================  ==============  ==============
   Figure               Before          After
   ===================  ==============  ==============
   clk spread (SS)      81.2 ps         14.8 ps
   clk spread (FF)      61.6 ps         22.0 ps
   setup WNS            -76.8 ps        -37.5 ps
   setup TNS            -3,193 ps       -1,288 ps
   hold WNS             -4.5 ps         -3.2 ps
   last hold repair     2,103 buffers   831 buffers
   cells                38,369          36,413
   router DRC markers   0               0
   ===================  ==============  ==============

With the trees evened out, one reroute of the marked nets moved the markers
onto neighbouring nets; a second pass, carrying the nets of the first,
cleared them. The worst paths are now the candidate data ports into
``u_cand.accepted_data`` (-33.5 ps with ``scan_en`` held low), where the 65%
input budget meets the 5% derates on about 480 ps of clock latency and five
hold buffers that FF needs (166 ps at SS).

5 Not Checked
=============

The top's figures rest on the engine's timing views and on the typical-only
SRAM views, and are estimates where those enter. Flat timing of both levels
of the first routed layout gave the same setup WNS (-76.8 ps) and a hold
WNS of -10.1 ps at FF; on the layout after the clock fix it gave -36.0 ps
of setup at SS (crossings +2.4 ps, inside the engines +11.6 ps) and no hold
miss.
