.. ----------------------------------------------------------------------------
.. top_eco.rst
.. Top timing ECO rounds at 714 ps
.. ----------------------------------------------------------------------------

=================================
Run Record: Top Timing ECO Rounds
=================================

1 Round 1 on top-route-7
========================

The 714 ps bin of the top starts from the routed database of the 741 ps
base ``top-route-7`` (``build/bpr_top/final.odb``), which the round leaves
as it is. ``make bpr_top-eco`` runs ``flow/bpr_top/eco.tcl`` at three
threads, after the engine's own round, whose views it times the engines
by: the period is set to 714 ps before the constraints are read, the
fillers are removed, setup is repaired to a 10 ps margin by threshold
swaps first and then by sizing and buffering (no RVT buffers, no pin
swaps, clones or removed cells), hold is repaired in full, the cells that
kept their width are locked while new and resized ones are legalized, and
the changed nets are routed again and extracted in OpenROAD as sign-off
extracts them. The round writes its database, DEF, SPEF, netlist, views
and GDS to ``build/bpr_top_eco`` (``top-eco-7``).

.. table:: Round 1 (the flow's own timing at SS and FF, sign-off's extraction)

   ===============  =================  ================
   Figure           Before (714 ps)    After
   ===============  =================  ================
   setup WNS / TNS  -21.5 / -430.6 ps  +4.9 / 0 ps
   hold worst       +7.0 ps            +6.8 ps
   router DRC       0                  0
   cells            39,925             39,941
   ===============  =================  ================

``scripts/eco_count.py`` compared the round's DEF with the start DEF: 16
added, 50 resized, 335 re-thresholded and 19 moved cells, none removed,
403 of 39,925 cells (1.01%) against the 4% limit, and no frozen cell
changed. The 19 moved cells lie on the candidate port paths (twelve hold
buffers and three port buffers resized or re-thresholded, two candidate
input registers, two hold buffers moved 0.054 um aside), each moved at
most 2.0 um by the legalizer; they are the ``except`` list of the bin's
``[frozen]`` table.

``make bpr_top-eco-check`` proved the round's netlist equal to the RTL
(EQUIVALENT, with ``scan_en`` at 0), shifted all 37 scan chains intact and
counted 348 SLVT cells of 39,941 (0.9%, at most 35%).

The whole sign-off run of the bin is ``top-eco-signoff-7``
(section 2).

2 Sign-off of the Bin
=====================

``signoff run signoff/bpr_top_eco.toml -j 8 --record``
(``top-eco-signoff-7``, with the engine bin's run ``engine-eco-signoff5`` on
the same engine GDS) passed 29 checks: frozen (the 19 listed moves),
slack at 714 ps (setup +7.0 ps, hold +6.8 ps), crossings, gatesim, lvs,
drc, power (414.0 mW), ir, clocks, routing, levels and goals among them.
It ended in SIGNOFF OPEN on electrical alone: the base's slew misses over
the engines, which a round held to resizing, re-thresholding and buffers
on its own cells cannot buffer either (listed in ``signoff/pending``).

3 Earlier Round
===============

The same script on the fifth base layout (``top-eco-5``, on
``top-route-5``) touched 0.99% of the cells and met 714 ps in the flow at
+3.6 ps; that base is superseded by ``top-route-7``
(``runs/top_closure.rst`` section 9.7).
