.. ----------------------------------------------------------------------------
.. engine_signoff.rst
.. First whole sign-off of the engine
.. ----------------------------------------------------------------------------

=====================================
Run Record: Engine Whole Sign-off
=====================================

1 Run
=====

The routed engine (clock tree, detailed routing, GDS) was judged by a whole
``signoff run signoff/bpr_engine.toml`` with four cores, 31 minutes a run.
The layout came from the engine RTL of commit ``0964fc8`` and the clock tree,
routing and GDS stages that commit ``b8884ad`` holds. A clean build of that
commit gives a routed DEF of the same size and the same route report as the
judged one, and a DEF identical byte for byte to a rebuild made after the
runs in the same working folder.

2 Result
========

In the first run, 26 checks passed, six were not applicable and two failed.

.. code-block:: text

   FAIL  structure    5 of 6 items passed
         fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": desc_data[68]
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for bpr_engine: run once with --record, and commit it
   figures: synth_cells=54436 die_area_um2=28784 core_area_um2=27325 cell_area_um2=9866.9
            power_mw=78.533 period_ns=0.741 setup_slack_ns=0.015715 hold_slack_ns=0.002542
   SIGNOFF FAIL bpr_engine (not signed off): 26 passed; failed: structure, record

The descriptor's bit 68 carries the block's configuration bank, which the
interface specification defines as carried for the record and unused by the
engine, so synthesis leaves the input unread. It is now listed under
``[[allow]]`` with that reason. The record check needs a first run with
``--record``, which writes ``runs/signoff.csv``.

.. table:: Main figures of the run

   ===========================  ===============  ==================
   Figure                       Measured         Limit
   ===========================  ===============  ==================
   setup slack, SS func         +15.7 ps         0
   hold slack, FF func          +2.5 ps          0
   clock skew at registers      20.5 ps          --
   port register spread         9.5 ps           30 ps
   clock slew at TT             32.4 ps          60 ps
   static IR drop               0.68%            1%
   power (workload, TT)         78.5 mW          --
   utilization                  65.9%            --
   router DRC markers           0                0
   ===========================  ===============  ==================

3 Second Run
============

With the unread bank bit listed and the run repeated with ``--record`` on the
same layout, every check passed or was not applicable, and the run wrote its
main figures to ``runs/signoff.csv``.

.. code-block:: text

   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bpr_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

4 Third Run
===========

The engine was rebuilt on a new machine with the flow of commit
``a2179bc``, which gave the same routed DEF and GDS, and judged again whole
with the die area goal of RTL freeze added and ``--record``. Every check
passed or was not applicable, with the same main figures.

.. code-block:: text

   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS bpr_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

5 Not Checked
=============

The SRAM timing and power rest on the typical-only fakeram views and are
estimates. The DRC deck ran on 60 of the die's 300 windows, as the command
draws them. Three mutants survive, as the README lists. No ``[[fault]]`` is
configured for the engine.
