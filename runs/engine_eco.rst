.. ----------------------------------------------------------------------------
.. engine_eco.rst
.. Engine timing ECO rounds at 714 ps
.. ----------------------------------------------------------------------------

====================================
Run Record: Engine Timing ECO Rounds
====================================

1 Round 1
=========

The 714 ps bin of the engine starts from the routed database of the signed-off
741 ps base (``build/bpr_engine/final.odb``), which the ECO leaves as it is.
``make bpr_engine-eco`` runs ``flow/bpr_engine/eco.tcl`` at three threads: the
period is set to 714 ps before the constraints are read, the fillers are
removed, setup is repaired to a 10 ps margin by threshold swaps first and then
by sizing and buffering, hold is repaired, the cells that kept their width are
locked while new ones are legalized, and the changed nets are routed again
incrementally. The round writes its database, DEF, SPEF, netlist and views to
``build/bpr_engine_eco``. A second run of the round gave a byte-identical DEF
and netlist.

.. table:: Round 1 (the flow's own timing at SS and FF)

   ===============  ===============  ================
   Figure           Before           After
   ===============  ===============  ================
   setup WNS / TNS  -15.4 / -170 ps  +10.1 / 0 ps
   hold worst       +5.1 ps          +6.1 ps
   router DRC       0                0
   ===============  ===============  ================

``scripts/eco_count.py`` compares the round's DEF with the start DEF. It
counted 383 re-thresholded, 17 resized and 261 added cells, none moved or
removed: 661 of 64,277 cells (1.03%) against the 4% limit. On a bad input,
the base's ``cts.def`` against its ``final.def`` (12.13% touched), it failed
with exit 1, and a cut-off DEF also failed it.

``make bpr_engine-eco-check`` proved the round's netlist equal to the RTL
with the equivalence checker (EQUIVALENT, scan_en held low), shifted all 8
scan chains intact (2,045 shift cycles), and counted 362 SLVT cells (0.6%,
limit 35%).

2 Sign-off
==========

``signoff/bpr_engine_eco.toml`` keeps the base's locked limits and
constraints with ``clk_period`` at 714 ps, the base's feed points, a power
workload at the bin's period, and a ``[frozen]`` table against the base's
routed DEF (ports, pins, pin order, outline, logic, clock tree and
placement, with no exception). Its goals are the 714 ps period and the
frozen outline.

``signoff run signoff/bpr_engine_eco.toml`` judged the bin's layout of
commit ``c350210`` whole, with three cores, and ended in SIGNOFF PASS: 29
checks passed, and antenna, rebuilt, levels, faults and record were not
applicable (the record check wrote the configuration's figures, which equal
those already in ``runs/signoff.csv``).

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed   0.733% VDD, 0.94% VSS (at most 1)
   figures: power_mw=80.988 period_ns=0.714 setup_slack_ns=0.011728
            hold_slack_ns=0.006196 cell_area_um2=9886.3
   SIGNOFF PASS bpr_engine_eco: 29 passed; not applicable: antenna,
   rebuilt, levels, faults, record

.. table:: The bin against the base, as signed off

   ===================  ===============  ===============
   Figure               Base (741 ps)    Bin (714 ps)
   ===================  ===============  ===============
   setup slack          +15.7 ps         +11.7 ps
   hold slack           +2.5 ps          +6.2 ps
   power (workload)     78.5 mW          81.0 mW
   static drop VSS      0.91%            0.94%
   cell area            9,866.9 um2      9,886.3 um2
   ===================  ===============  ===============

3 Not Checked
=============

Only one round was needed and run; the make targets for further rounds were
read with ``make -n`` only. The ideal-clock views that the top's floorplan
reads are not written for the bin.
