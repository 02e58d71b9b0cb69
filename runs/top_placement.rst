.. ----------------------------------------------------------------------------
.. top_placement.rst
.. Top level placed timing
.. ----------------------------------------------------------------------------

==================================
Run Record: Top Placement Timing
==================================

1 Cause
=======

The first top placement missed by 161 ps. The worst paths were in the
collector, from the cost word register to the 8x8 sums, with about 400 ps of
index decode and adding and 300 ps of buffered wire to scattered sum
registers. Earlier netlists also showed the candidate input's block register
(-263 ps), the dispatcher's credit logic (-205 ps) and the collector's reach
back to the configuration banks (-223 ps).

.. code-block:: text

   u_collect.word[63] -> u_collect.sum8[27]    -160.9 ps
   u_cand.accepted_data -> u_dispatch.credit   -205 ps (earlier netlist)

The main cause was in the flow. The scan chains were stitched from a first
placement by wire length, and those links then held every flop in place
during the timing-driven placement, so registers of one stage lay up to
200 um from the engine pins that they drive.

2 Fix
=====

The placement now runs timing-driven first and stitches the chains from its
result, and moves the ``cand_ready`` register and its few gates next to their
pins before stitching. In the RTL the collector registers its quadrant decode
and copies the block's rates at the finishing stage, the queue count became a
thermometer, the dispatcher compares against one set of window bounds, and
each engine gets its own copy of the window fill controls.

.. table:: Before and after (same engine views)

   =======================================  ==========  ========  ======
   Run                                      WNS ps      TNS ps    Cells
   =======================================  ==========  ========  ======
   original RTL, original placement         -22.6       -179.2    30,205
   final RTL, original placement            -9.4        -9.4      32,000
   original RTL, chains after placement     +17.2       0         30,196
   final RTL, chains after placement,       +27.8       0         31,927
   cand_ready at its pins
   =======================================  ==========  ========  ======

Seeds 2, 3 and 4 of the final flow gave +31.7, +30.7 and +26.4 ps.

3 Not Checked
=============

Hold, clock tree and routing were not run. Small netlist changes move the
result by 30 to 60 ps. The cand_ready cells are moved by a scripted search,
not by the placer.

4 Later Runs
============

Two changes since then moved the top's placed timing: every top port
register is now held closed while either reset stage is asserted (a
correctness fix found by the bench), and the top reads engine views written
from the routed engine. The placement of commit ``3a0247e`` with the clock
tree and routing flow gave -38.1 ps, 1.1 ps beyond the target, on the path
below, which is listed in ``signoff/pending``.

.. code-block:: text

   u_cand.accepted_data[62] -> u_dispatch.record_push     -38.1 ps
   window check, 15 levels, then a 19.5 fF wire (125 ps slew at D)

A copy of the push register for the queue, meant to shorten that wire, gave
-202.2 ps on the same flow and was not kept. The cause of the larger miss was
not read out, for lack of time; the top's placement is known to move by tens
of picoseconds on small netlist changes.
