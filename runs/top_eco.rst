.. ----------------------------------------------------------------------------
.. top_eco.rst
.. Top timing ECO rounds at 714 ps
.. ----------------------------------------------------------------------------

=================================
Run Record: Top Timing ECO Rounds
=================================

1 Round 1 on top-route-10
=========================

The base is now ``top-route-10`` (``runs/top_closure.rst`` section 12).
The round's script now reads the start database's wires before the
constraints and again after them, as the base's route stage does, so that
the register pin that the port budgets count from is chosen on the
extracted wires (``make bpr_top-eco``, ``top-eco-10``).

.. table:: Round 1 on top-route-10 (the flow's own timing at SS and FF, sign-off's extraction)

   ===============  ==================  ================
   Figure           Before (714 ps)     After
   ===============  ==================  ================
   setup WNS / TNS  -22.7 / -2371.6 ps  +2.5 / 0 ps
   hold worst       +3.2 ps             +2.0 ps
   router DRC       0                   0
   cells            35,189              35,195
   ===============  ==================  ================

The figures before are the repair's first row (all endpoints at 714 ps);
those after are the round's report. ``scripts/eco_count.py`` compared the
round's DEF with the start DEF: 6 added, 74 resized, 320 re-thresholded and
23 moved cells, none removed, 400 of 35,189 cells (1.14%) against the 4%
limit, and no frozen cell changed. Each of the 23 moved cells was also
resized or re-thresholded (three hold buffers, eight port buffers, two
repair buffers and ten candidate input registers, each moved at most
1.8 um across and 1.1 um up or down); they are the ``except`` list of the
bin's ``[frozen]`` table. ``make bpr_top-eco-check`` proved the round's
netlist equal to the RTL (EQUIVALENT, with ``scan_en`` at 0), shifted all
37 scan chains intact and counted 286 SLVT cells of 35,195 (0.8%, at most
35%).

The whole sign-off run of this bin (``signoff run
signoff/bpr_top_eco.toml -j 7 --record``, ``top-eco-signoff-10``, 83
minutes, with the engine bin's run ``engine-eco-signoff5`` on the same
engine GDS) read:

.. code-block:: text

   PASS  lock, size, structure, bench, equiv, design, coverage, rtl,
         gatesim, frozen (8 of 8; 23 listed changes), grid, crossings,
         placement, mutants, lvs, macros, electrical (13 of 13; worst
         slew fill_channel533/A 0.255 ns at SS), parasitics, slack (42 of
         42), corners, drc, power (412.5 mW), ir (1.19% VDD, 1.22% VSS),
         clocks, exceptions, constrained, sdc, routing, levels, goals
   figures: period_ns=0.714 setup_slack_ns=0.002449
            hold_slack_ns=0.002648 cell_area_um2=5258.3
   SIGNOFF PASS bpr_top_eco: 30 passed; not applicable: antenna,
            rebuilt, faults, record

The top's 1.40 GHz bin is signed off on this round.

2 Round 1 on top-route-9
========================

The base is now ``top-route-9``, the layout with the upper engines
mirrored (``runs/top_closure.rst`` section 11). The same script ran on it
at three threads (``top-eco-9``), and it now times the scan inputs' hold as
the base's last repair does.

.. table:: Round 1 on top-route-9 (the flow's own timing at SS and FF, sign-off's extraction)

   ===============  ==================  ================
   Figure           Before (714 ps)     After
   ===============  ==================  ================
   setup WNS / TNS  -22.2 / -1705.2 ps  +3.5 / 0 ps
   hold worst       +3.3 ps             +0.2 ps
   router DRC       0                   0
   cells            34,105              34,106
   ===============  ==================  ================

``scripts/eco_count.py`` compared the round's DEF with the start DEF: 1
added, 38 resized, 240 re-thresholded and 12 moved cells, none removed,
281 of 34,105 cells (0.82%) against the 4% limit, and no frozen cell
changed. The 12 moved cells lie on the candidate port paths (four hold
buffers, three port buffers, two repair buffers and one candidate input
register resized or re-thresholded, two hold buffers of unchanged size
moved 0.2 and 0.8 um aside); they are the ``except`` list of the bin's
``[frozen]`` table. ``make bpr_top-eco-check`` proved the round's netlist
equal to the RTL (EQUIVALENT, with ``scan_en`` at 0), shifted all 37 scan
chains intact and counted 227 SLVT cells of 34,106 (0.7%, at most 35%).

The bin's frozen, slack and electrical checks on the same round on
``top-route-8`` (``top-eco-quick-8``, ``--only``) passed frozen and setup
(+3.4 ps at 714 ps), and failed hold in shift mode by 50 ps at
``scan_in[32]``, the base's miss, which ``top-route-9`` repairs.

The bin's frozen, slack and electrical checks on this round
(``signoff run signoff/bpr_top_eco.toml --only frozen,slack,electrical
-j 8``, ``top-eco-quick-9``, after the engine abstract's symmetry line)
read:

.. code-block:: text

   PASS  frozen       8 of 8 items passed (12 listed changes)
   PASS  slack        42 of 42 items passed
   OPEN  electrical   9 of 13: slew/func/SS 2 pins over; worst
                      fill_channel873/A 0.3433 ns (at most 0.32)
   figures: period_ns=0.714 setup_slack_ns=0.006876 hold_slack_ns=0.001369

The whole sign-off run of this bin (``signoff run
signoff/bpr_top_eco.toml -j 8 --record``, ``top-eco-signoff-9``, 76
minutes) passed 29 checks, frozen, slack (setup +6.9 ps, hold +1.4 ps at
714 ps), gatesim, crossings, lvs, drc, power (412.6 mW), ir and routing
among them, and ended in SIGNOFF OPEN on electrical alone: the base's two
slew pins (``fill_channel873/A`` 343.3 ps at SS).

3 Round 1 on top-route-7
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
(section 4).

4 Sign-off of the Bin on top-route-7
====================================

``signoff run signoff/bpr_top_eco.toml -j 8 --record``
(``top-eco-signoff-7``, with the engine bin's run ``engine-eco-signoff5`` on
the same engine GDS) passed 29 checks: frozen (the 19 listed moves),
slack at 714 ps (setup +7.0 ps, hold +6.8 ps), crossings, gatesim, lvs,
drc, power (414.0 mW), ir, clocks, routing, levels and goals among them.
It ended in SIGNOFF OPEN on electrical alone: the base's slew misses over
the engines, which a round held to resizing, re-thresholding and buffers
on its own cells cannot buffer either (listed in ``signoff/pending``).

5 Earlier Round
===============

The same script on the fifth base layout (``top-eco-5``, on
``top-route-5``) touched 0.99% of the cells and met 714 ps in the flow at
+3.6 ps; that base is superseded by ``top-route-7``
(``runs/top_closure.rst`` section 9.7).
