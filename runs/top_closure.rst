.. ----------------------------------------------------------------------------
.. top_closure.rst
.. Top closure at 741 ps, class by class
.. ----------------------------------------------------------------------------

==================================
Run Record: Top Closure at 741 ps
==================================

1 Starting Point
================

The top of commit ``a2179bc`` failed its whole sign-off run (``top-signoff-2``)
on four classes: setup -34.5 ps on the candidate input ports, slew on 39
broadcast fill pins of the lower engines, static IR drop of 4.93% against 2%,
and the gate-level bench from two of its start states. Each class was taken
to its cause, and the fixes were built into one layout (``top-route-4``, flow
of commit ``e0d4533``, the RTL of ``9d59484``), which the third whole run
(``top-signoff-4``) judged. Section 7 gives that run's result; the run
before it (``top-signoff-3``) ran out of disk space in its timing checks.

2 Broadcast Fill Slew
=====================

One ``BUFx12f`` repeater per column and fill net drove both engines of the
column over about 200 um of M7. The upper engines' fill pins lie 0.096 um
apart, up to 250 of them in 24 um, while global routing sees about four M7
tracks over a 0.57 um cell. Trunks were therefore pushed up to 90 um aside
on M6: ``net1310`` was 445 um long with its trunk at x = 212 um for a pin at
x = 118 um.

Each fill net now has three repeaters per column: a ``BUFx4f`` in the fill
band above the upper engine's pin, a ``BUFx12f`` trunk repeater in the band
that drives a straight M7 trunk, and a ``BUFx4f`` in the upper half of the
row channel that drives the lower engine's pin over a short wire. The
trunks are spread evenly over the free M7 between the supply straps, in pin
order, from 40 um outside the array to the middle of the column channel.
Only ``fill_*`` pins are grouped; ``scan_en`` and the other nets to all four
engines are left to repair. The route stage's repair keeps a 10% slew and
capacitance margin, since one address net repaired on placement estimates
came out 3% over its pin limit after routing.

.. table:: Worst slew at the engines' fill pins, SS (ps, limit 320)

   ==========  ======================  =====================
   Engine      Before (top-route-3)    After (fill rework)
   ==========  ======================  =====================
   u_engine0   515                     103
   u_engine1   451                     134
   u_engine2   95                      118
   u_engine3   120                     115
   ==========  ======================  =====================

The lower engines' fill nets had a median routed length of 224 um (85 over
300 um); the trunks now have a median of 202 um and a maximum of 260 um, and
a channel repeater reaches its pin over 66 um at most. The rework also took
the top's detailed routing from 19 minutes to under one minute at eight
threads, since the trunks no longer crowd M7 over the upper engines.

3 Power Grid and IR Drop
========================

Sign-off fed the top only at its nine M9 pin stripes, and the four engines
draw 78.5 mW each through the M7 straps over them. The drop analysis also
injects each engine's current at the middle of its M6 supply pins, which lay
3.6 um from the nearest top M7 strap.

The grid is now derived in specification section 7.5. M8 and M9 carry a
dense mesh (1.6 um straps, 5.4 um per rail), the chip feeds the block from a
bump array (20 um pads at 43.2 um, VDD and VSS in a checkerboard), and the
flow writes one feed point per V8 array under each pad to
``build/bpr_top/power_sources.toml``, which sign-off includes. The top's M7
straps over each engine are placed so that a power and a ground strap lie
0.432 um either side of the engine's centre line. The engine's own feed
points move with them (572 per rail).

.. table:: Static drop

   ========================  ========  ================  =====
   Level and rail            Before    After             Limit
   ========================  ========  ================  =====
   top, VDD (sign-off)       4.93%     1.14%             2%
   top, VSS (sign-off)       4.38%     1.18%             2%
   engine, VDD (sign-off)    0.68%     0.71%             1%
   engine, VSS (sign-off)    0.57%     0.91%             1%
   ========================  ========  ================  =====

An estimate of the new grid with OpenROAD's own analysis on the placed top
read 1.34% on VDD and 1.45% on VSS; the same script reproduced sign-off's
4.93% on the old layout. With the grid in place, detailed routing of the
top converged on the layout of ``top-route-4``, but not on two other
placements: a run with the earlier fill repeaters, and the layout of the
netlist with a pair of port gate flops per output (section 5). Both left
violations in the fill band above the upper engines (y 440 to 460 um,
mostly M2 to M6). The band's routing margin is therefore thin, and the cause
was not isolated.

4 Candidate Port Timing
=======================

The candidate inputs arrive at 65% of the period after the mean clock
arrival at the registers. Sign-off takes that mean from a reference
register's clock pin, late at SS, and the port register captures on its
own early clock, so the 5% derates act on the whole latency and no common
path is credited. Read on ``top-route-4``:

.. code-block:: text

   SS setup, cand_data[94] -> u_cand.accepted_data[94]
     reference clock (late)      498.4   input delay 481.6
     8 hold buffers + input buf  178.8   arrival 1161.9
     capture clock (early)       432.9   uncertainty -22.3   setup -16.3
     slack                       -26.6
   FF hold, the same endpoints: slack +6.5 to +11.4 ps

Of the 77 ps gap at SS on the path read before these changes, 52 ps lay on
the clock path that the reference and the capture register share. At FF the
same mechanism asks for about 50 ps of delay before the port register, which
the hold buffers buy at about twice that cost at SS.

.. table:: Clock latency of the top (after the tree, placement estimates)

   ==========================================  =========  =========
   Part                                        SS (ps)    FF (ps)
   ==========================================  =========  =========
   top trunk, clk port to engine clock pins    230-254    135-160
   engine's own tree (its timing view)         242        149
   engine registers (sum)                      472-496    285-309
   top registers, mean (spread)                481.9 (7)  277.0 (21)
   top register tree alone, not balanced       301.6      187.0
   ==========================================  =========  =========

Three well-founded attempts were made, none of which closed the ports:

1. Lower latency from the top side: tree builder options (root buffer,
   cluster size, buffer distance, buffer list, slew), a hand-built trunk to
   the engines, and the engine trunk built ahead of the register tree. Each
   left the latency at 474 to 596 ps or the engines outside the 30 ps window
   round the mean.
2. Cheaper hold delay: LVT-only repair buffers after the tree (an LVT
   buffer's SS delay is about 2.1 times its FF delay, RVT 2.3 to 2.5), a
   hold margin of 2 ps in place of 5, and hold repaired in full at route.
   Sign-off on that layout read -16.3 ps on the candidate ports.
3. The registers at their pins, and ``cand_ready`` from a register that
   reads no port (section 5): the placer had left ``u_cand.accepted_data``
   up to 70 um from its pins. ``top-route-3b`` (before the new grid) routed
   at -14.6 ps, ``top-route-4`` at -26.6 ps with one more hold buffer on the
   worst ports.

On ``top-route-4`` the worst ports have +11 ps of hold slack at FF against
-27 ps of setup at SS, so even exact hold buffering would leave them short.
Closing them needs a shorter clock: chiefly a shorter engine tree (each
10 ps less at SS gives the port window about 3.5 ps), which means rebuilding
and signing off the engine again. The report-only timing at 714 ps gave -24.5
ps into ``accepted_data`` and -34.0 ps into ``cand_ready`` on the layout of
attempt 2; the other ports keep 50 ps or more, except ``res_ready`` at
+2.3 ps.

5 Gate-Level Bench and Power-On
===============================

The gate-level bench failed from its third random start and from all ones:
the top's reset synchronizers start in any state, and until ``rst_n`` had
passed them the engines ran from their power-up state and an engine
assertion fired. Working through every port showed a real fault at
power-on: ``res_valid`` could present a result of power-up contents, and
the input readies could take a transfer, while ``rst_n`` was asserted.

The RTL change of ``9d59484`` adds a port gate: flops with an asynchronous
clear from ``rst_n`` that close ``cand_ready``, ``ref_ready``, ``src_ready``
and ``res_valid`` at once, and release with the synchronizer's second stage.
Each output has its own second gate flop beside its pin; one flop for all
four missed setup by 124 ps after the tree, since it fed pins on two edges.
The assertions of both levels now start at the first reset. The change was
reviewed as an architecture change (design review section 2): C1 removed
the APB gate, the other findings changed the documents and the trip checks.

The shared first gate flop fails the sign-off crossings rule that a
synchronizer's first stage feed one flop. A pair of gate flops per output
(commit ``8c15597``) meets the rule, but its layout left 364 router
violations in the fill band (section 3), so ``6174cd9`` went back to the
shared flop, and the crossings item is listed.

6 Tests
=======

Checks bound to the engines' macro models caught two of the engine's three
surviving mutants (an always-enabled window macro, a register file written
on the falling edge), but the sign-off design check does not let a bench
reach inside the design, so they were not kept. The engine instead asserts
in its RTL that a source tile row is read only after the fill of its block
wrote it (``a_row_filled``). The assertion was seen to fire on a copy of the
RTL whose fill skipped row 0, in all seven engine bench runs. The sign-only
compare bit of the blend stays a survivor: a proof outside the repository
found the mutated comparison equal to the original. The top's skid entry
bit stays a survivor, since legal traffic cannot reach it. ``done_buf`` is
written down as data qualified by ``done_valid`` (interface section 2).

7 Results
=========

.. table:: Main figures before and after

   =====================  ===============  ==============  =====
   Figure                 top-signoff-2    top-signoff-4   Limit
   =====================  ===============  ==============  =====
   setup slack, SS func   -34.5 ps         -50.7 ps        0
   failing endpoints      63               45              0
   hold slack             +1.0 ps          +6.9 ps         0
   slew misses, SS        39 pins          39 pins         0
   static drop VDD / VSS  4.93 / 4.38%     1.14 / 1.18%    2%
   gate-level bench       0 of 24          24 of 24        --
   DRC, LVS, routing      passed           passed          --
   routed cells           36,413           36,923          --
   =====================  ===============  ==============  =====

.. table:: Routed cells of top-route-4 by kind (make bpr_top-cells)

   ==========  ======  =====
   Kind        Cells   Share
   ==========  ======  =====
   logic       16,327  44.2%
   registers   5,809   15.7%
   repair      6,698   18.1%
   repeaters   4,002   10.8%
   hold        3,079   8.3%
   port        661     1.8%
   clock       278     0.8%
   tie         69      0.2%
   ==========  ======  =====

The fourth whole run (``signoff run signoff/bpr_top.toml``, six cores, the
layout of commit ``e0d4533`` as commit ``42da777`` builds it) read:

.. code-block:: text

   PASS  lock, size, structure, design, equiv, bench, coverage, rtl, gatesim,
         mutants, placement, lvs, power, grid, drc, parasitics, corners, macros,
         ir (1.14% VDD, 1.18% VSS in ir/VDD.log and ir/VSS.log, at most 2%)
   OPEN  crossings    7 of 8: rst_n to the port gate's first flop, which feeds
                      four second flops
   FAIL  electrical   6 of 13: slew/func/SS 39 pins over; worst rebuffer7789/A
                      0.3709 ns (at most 0.32), u_collect.cost_data_q[139]/D
                      0.3621 ns; port_buffers: rst_n meets logic with no buffer
   OPEN  slack        41 of 42: setup/func/SS -0.050692 ns,
                      u_fill.fill_window_data[455] to u_engine1/fill_l1_data[205];
                      45 of 16171 endpoints miss
   PASS  ir, clocks, constrained, exceptions, sdc, routing, levels, goals
   figures: synth_cells=22100 power_mw=401.94 setup_slack_ns=-0.050692
            hold_slack_ns=0.006855 cell_area_um2=5536.2
   SIGNOFF FAIL bpr_top (not signed off): 26 passed; failed: electrical;
   open: crossings, slack

The gate-level bench passes from every start state, and DRC passes with the
dense grid. (This paragraph first said that the broadcast fill pins no
longer broke the slew limit; read again, 36 of the 39 pins over it were the
lower engines' channel repeaters, ``fill_lower*/A``; section 9.) Two new
misses came with the rework. The worst setup paths are now fill data into
the lower engines through the channel stub repeaters: sign-off's extraction
prices the stub stage about 60 ps above the route stage's own extraction
(199 ps against 136 ps on one such stage, read on the ECO layout), so the
route stage saw them pass. The slew misses lie on other routed wires that
sign-off prices above the route stage, where the repair kept a 10% margin.
``rst_n`` now reaches the port gate's asynchronous clears with no buffer,
which the port buffer rule fails. These were listed in ``signoff/pending``
after the run; the next layout needs a port buffer on ``rst_n`` and a repair
margin taken from sign-off's extraction.

8 Not Checked
=============

DRC of the top ran inside the whole sign-off run only. The port paths at
714 ps were read by report-only timing on an earlier layout, not on
``top-route-4``. The fill band's routing margin (section 3) was not
measured.

9 Fifth Layout: Extraction, Clock Offsets and Repair After Routing
===================================================================

``top-route-5`` is the layout of commit ``ac17f4e`` (RTL of ``7b67f0b``,
flow of ``1aae717`` and ``ac17f4e``), built at eight threads.

9.1 Why the route stage saw the misses pass
-------------------------------------------

The route stage extracted its wires with the layout tool, and sign-off
extracts them with OpenROAD from the same rules. On the fourth layout the
two gave the same totals for a fill trunk (``net1605``: 2.78 and 2.79 kohm,
51 and 54 fF), but the tool's network is finer (59 resistors against 10),
and the timer read 66 ps of wire delay and 203 ps of slew from it against
111 ps and 340 ps from sign-off's. The difference is the network, not the
via resistance: the route stage's stage delay for ``fill_lower1604`` was
133.6 ps, sign-off's 195.3 ps, and OpenROAD timing the layout tool's SPEF
gave the route stage's figure. The route stage now hands its DEF to
OpenROAD (``flow/extract.tcl``), whose SPEF, run on the fourth layout's
DEF, equalled sign-off's byte for byte but for the date. Repair after
routing, the route report, the views and the ECO rounds read that SPEF.

9.2 Repair on the extracted wires
---------------------------------

After detailed routing the wires are extracted and slew, capacitance, setup
and hold are repaired on them, as in a timing ECO round (only new and
resized cells move, and only the nets they touch are routed again), in
three passes. On ``top-route-5`` the first extraction read -80.1 ps
(TNS -371 ps at SS, func); after pass 1 -9.5 ps, after passes 2 and 3 -0.9 ps. On ``top-route-5a`` (the flow of ``1aae717``, one pass) the route report read -1.6 ps, and ``signoff --only slack,electrical`` on it read -1.4 ps and 53 slew misses.

9.3 Candidate ports: registers clocked early
--------------------------------------------

The 5% derates act on the whole latency at the ports, and the hold delay
that the same gap asks at FF costs about 2.1 times as much at SS in hold
buffers, against about 1.7 times for clock delay. The 97 registers that take
``cand_valid`` and ``cand_data`` now hang on four buffers of their own,
each driven from the tree net near its group of 25 whose arrival lies
closest to 125 ps ahead of the registers' mean less the buffer's delay;
they came 48 to 95 ps ahead at SS after the tree. A first try that hung
copies of the leaf buffers two stages up the tree loaded nets that ran
across the die: it made the registers below them late, and the port
registers came out 19 to 40 ps behind the mean. The registers are listed
under ``[[timing.offset]]`` in both top configurations. The port gate's
second flops and the ``cand_ready`` register hang on buffers aimed at the
mean: the tree had reached the ``cand_ready`` gate flop 45 ps late, which
left its path 0.7 ps short at 714 ps in the first ECO round on
``top-route-5a``.

9.4 Fill paths: lower engines clocked later
-------------------------------------------

With repair on the extracted wires the fill paths into the lower engines
still missed by up to 52 ps (``top-route-5a``, before the change below):
each trunk crosses the upper engine, where no repeater can stand, and
sign-off prices that stage at about 195 ps. The lower engines' outputs kept
68 ps or more (engine 0) and 94 ps (engine 1). Their clock pins are now
reached 65 and 67 ps later at SS through four delay buffers each. The
engines' outputs are the lower engines' cost and status data into the
collector.

9.5 Slew on the trunks
----------------------

The trunks over the limit were outliers. On ``top-route-5a`` the median
trunk had 2.7 kohm and 26 fF; the 39 over the limit had up to 6.1 kohm
(routed round on lower layers) or 54 fF (neighbours at the least M7 spacing
on both sides for the whole length). Attempts, in order:

1. One repeater per column for both engines (``top-route-3``): 515 ps.
2. Three repeaters per net and column (``top-route-4``): 36 of the lower
   engines' channel repeaters over the limit at sign-off, up to 349 ps.
3. A 0.096 um M7 spacing rule on every trunk before global routing: a fifth
   of the die over capacity, 200% at the channel between the rows; stopped
   at global routing.
4. The same rule on the 33 trunks over 290 ps after routing, and routing
   them again: 5,600 router markers; stopped.
5. Routing the trunks over 280 ps again first (42 of them), then the rule
   on those still over 300 ps (8), then repair of slew alone
   (``top-route-5``): 2 trunks over the limit (358 and 360 ps).

The other 11 slew misses of ``top-route-5`` are nets from a driver above
the upper engines to a load below them, or the reverse (cost data of the
lower engines into the collector, scan inputs of the engines), which
repair could not buffer, since no buffer can stand over the engine
(RSZ-9430 in pass 3).

9.6 Port gate and port buffers
------------------------------

The port gate is back to a pair of flops per gated output (``7b67f0b``), so
that each first stage feeds one flop, and the crossings check passes. Its
layout had left 3,138 router markers in the fill band over the channel
between the columns, where the band's cells sat at the placement's density;
the band is held to 50% now, and the layout routes clean. After the tree,
every input that meets logic with no buffer gets a port buffer; ``rst_n``
now meets one buffer.

9.7 Results
-----------

.. table:: Main figures, fourth and fifth layouts

   =====================  ==============  ==================  =====
   Figure                 top-signoff-4   top-signoff-5       Limit
   =====================  ==============  ==================  =====
   setup slack, SS func   -50.7 ps        -0.2 ps             0
   failing endpoints      45              1                   0
   hold slack             +6.9 ps         +6.6 ps             0
   slew misses, SS        39 pins         13 pins             0
   static drop VDD / VSS  1.14 / 1.18%    1.14 / 1.18%        2%
   crossings              open            passed              --
   port buffers           failed          passed              --
   gate-level bench       24 of 24        24 of 24            --
   DRC, LVS, routing      passed          passed              --
   routed cells           36,923          39,907              --
   =====================  ==============  ==================  =====

.. table:: Routed cells of top-route-5 by kind (make bpr_top-cells)

   ==========  ======  =====
   Kind        Cells   Share
   ==========  ======  =====
   logic       16,335  40.9%
   registers   5,812   14.6%
   repair      8,113   20.3%
   hold        4,458   11.2%
   repeaters   4,002   10.0%
   port        713     1.8%
   clock       400     1.0%
   tie         74      0.2%
   ==========  ======  =====

The fifth whole run (``signoff run signoff/bpr_top.toml -j 5 --record``,
the layout of commit ``ac17f4e``) read:

.. code-block:: text

   PASS  lock, size, structure, equiv, design, coverage, bench, rtl,
         crossings (8 of 8), gatesim (24 of 24), mutants, power, grid,
         placement, parasitics, corners, clocks (97 listed registers not
         held to the mean), constrained, exceptions, sdc, lvs, ir, macros,
         routing, drc, goals
   OPEN  electrical   7 of 13: slew/func/SS 13 pins over; worst
                      load_slew12744/A 0.3685 ns (at most 0.32)
   OPEN  slack        41 of 42: setup/func/SS -0.0002 ns,
                      u_dispatch.record_bank to u_dispatch.desc_data[268];
                      1 of 16171 endpoints miss
   FAIL  levels       bpr_engine: no run of its own has judged this GDS
   SIGNOFF FAIL bpr_top (not signed off): 26 passed; failed: levels;
   open: slack, electrical

The engine's own sign-off run had been left in a build folder that was
cleared before this run, so ``levels`` found none, and the power and drop
checks counted the engines with no power of their own (88.3 mW for the
top). The engine's whole run was made again on the same GDS
(``engine-signoff-5``: SIGNOFF PASS, 28 checks), and the top's
``levels``, ``power`` and ``ir`` checks were run again with it
(``top-signoff-5b``, ``--only``): levels, power (402.4 mW, each engine with the 78.53 mW of its own run) and ir (1.14% VDD, 1.18% VSS) passed. The drop figures in the
table are that run's.

The bin (``top-eco-5``) was judged by ``signoff run
signoff/bpr_top_eco.toml``. The whole run was ended by the machine's
memory limit after its mutants check, while the engines' two runs and CI
shared the machine: every check that it reached passed (frozen with the 13
listed moves, slack at 714 ps, crossings, gatesim, lvs, grid, placement)
except electrical, open on the base's slew misses. Its remaining checks
(power, ir, drc, routing, levels, goals, clocks, constrained, exceptions,
sdc, macros) were started with ``--only`` (``top-eco-signoff-5b``) and had
not finished when this record was written (DRC had covered about 130 of the
453 windows that it draws); none of their verdicts is known, so those
checks of the bin stand unjudged.

9.8 Not Checked
---------------

The port paths at 714 ps were read by report-only timing of the base
(``clk_period`` 714, the base's SPEF): the candidate inputs miss by up to
6.2 ps and ``cand_ready`` by 5.4 ps there, which the bin's round closes;
the closure target of no failing port path on the base at 714 ps is not met.
The worst flat-timing path (-18.0 ps) was not read. The spacing rule's own
spacing on the eight spaced trunks was not checked.

10 Seventh Layout: Setup Margin, and the Slew over the Engines
===============================================================

``top-route-7`` is the layout of commit ``8dddf04``: the flow of section 9
with a 3 ps setup margin in the first two passes of repair on the routed
wires. It was built at eight threads, and an experiment with the same
script (``top-route-6b``) gave the same DEF byte for byte.

10.1 Setup
----------

On ``top-route-5`` repair on the extracted wires had reached -0.9 ps in
the route report and -0.2 ps at sign-off (one endpoint,
``u_dispatch.record_bank`` to ``u_dispatch.desc_data[268]``): each pass
reroutes the nets that it touched, and the third pass, which repairs slew
alone, moved wires that the second had timed. With the margin the first
extraction reads -80.1 ps as before, the second -11.3 ps and the last
+3.5 ps; the route report reads WNS +3.7 ps (TNS 0) and hold +7.0 ps, with
no router marker, on the same extraction as sign-off's.

10.2 Slew over the engines
--------------------------

The 13 pins over the limit on ``top-route-5`` were read one by one
(driver, load, wire and the SPEF of each net). All 13 are loads of two-pin
nets of about 200 um of M7 across one engine: from a repair buffer or fill
repeater just north of an upper engine (y 442 to 449 um) to a load in the
channel between the rows (y 237 to 245 um), or the reverse, or across a
lower engine from the south band. The drivers' own slew is 18 to 45 ps
(111 ps at one), so the wire makes the slew: 2.7 to 4.1 kohm and 50 to
60 fF, of which about 50 fF is coupling to the neighbours. Of the ten
such nets on ``top-route-7``, traced back through their buffers, four
carry the upper engines' outputs into the collector (the engine's pins
face north in all four instances, and the collector sits in the channel
between the rows, so those nets run back south across their own engine),
four join top logic that placement put on both sides of an upper engine
(one of them leaves a collector register), one is a fill trunk and one the scan input ``scan_in[9]``
from the south edge across a lower engine. The fill trunk that kept the
spacing rule (``net1176``) still had 50 fF of coupling in the extraction,
so that rule, as the router applies it, does not lower what sign-off
extracts.

Attempts after those of section 9.5, in order:

6. A wide M7 rule, 0.16 um (the next width that both the technology's
   width table and the layout rule M7.W.3, which bars even multiples of
   the least width, allow) at the table's spacing for wide wires, on every
   net over 290 ps in the second and third passes (18, then 16 nets;
   ``top-route-6``): the wide nets fell to 112 to 244 ps, but their
   neighbours were pushed onto slower routes (up to 398 ps), 106 router
   markers stood where the nets drop through V6 at the engines' edges, and
   setup ended at -4.1 ps. Stopped.
7. The same rule on the nets over 320 ps, then over 315 ps (14, then 10
   nets), at 0.096 um spacing (``top-route-6a``): 74 markers, neighbours
   again up to 386 ps, setup -2.2 ps. Stopped.
8. The flow of section 9 with the setup margin (``top-route-7``): 10 pins
   over the limit in the flow's own timing on the sign-off extraction
   (worst ``fill_lower1175/A``, 352 ps), one of them a fill trunk.
9. The slow nets of ``top-route-7`` each run their whole 193 um beside a
   neighbour at the least pitch on both sides (read from the DEF), while
   M7 over an upper engine is only 27% used at its middle: the crossing
   nets run in bundles. The spacing rule of the second pass was given to
   every net over 300 ps, not only to fill trunks, in the second and third
   passes (17, then 6 nets; ``top-route-6c``): 4 pins over the limit
   (worst 345 ps), but 22 router markers stood at the same drop points at
   the upper engines' edges. Stopped.
10. As 9, with the rule taken off the nets of the markers left and those
    nets routed again first (``top-route-6d``): 4 markers, 8 pins over the
    limit, worst 410 ps. Stopped.

The router writes a net whose rule it cannot keep as tapered wire (the
DEF marks each such segment ``TAPER``): ``net1176`` kept the rule's name
but was routed at the default spacing throughout, which is why its coupling
stayed at 50 fF.

The cause is the floorplan: a net that enters an engine's footprint on M7
must leave it unbuffered, and the engines' pins all face north. What would
remove it is a change that the ECO revision's frozen floorplan rules out
and that this base did not make: the upper engines mirrored so that their
pins face the channel between the rows, or the collector's registers for
the upper engines' outputs placed north of them with a buffered route
through the channel between the columns. The miss stays listed
(``signoff/pending``), with ten attempts recorded here and in section 9.5.

10.3 Flat timing
----------------

The -18.0 ps that flat timing read on ``top-route-5`` was read this time:
it is the candidate inputs (``cand_data[15]`` to
``u_cand.accepted_data[15]``). Port budgets count from the registers' mean
clock arrival, and flat timing takes that mean over both levels' registers,
17.9 ps after the top's own at SS, against which the top is signed off and
handed over. Flat timing now judges the register paths and lists the port
paths apart (``build/flat_timing.txt``). On ``top-route-7`` the register
paths pass in both modes at SS and FF (worst setup +5.6 ps on a fill path
into ``u_engine1``, hold +5.1 ps inside an engine at FF); the port paths,
on the later mean, read -17.8 ps at SS, and pass at the top's sign-off.

10.4 Ports at 714 ps
--------------------

Report-only timing of ``top-route-7`` at 714 ps (``clk_period`` 714, the
base's SPEF) leaves the candidate inputs 5.7 ps short
(``u_cand.accepted_data[44]``) and ``cand_ready`` 5.6 ps short; every other
port path passes. The bin's round closes both; the base does not meet the
target of no failing port path at 714 ps.

10.5 Results
------------

The seventh whole run (``signoff run signoff/bpr_top.toml -j 8 --record``,
``top-signoff-7``, the layout that commit ``a35b904`` builds, with the
engine's runs ``engine-signoff-5`` and ``engine-eco-signoff5`` on the same
engine GDS) read:

.. code-block:: text

   PASS  lock, size, structure, equiv, design, bench, coverage, rtl,
         gatesim (24 of 24), crossings (8 of 8), mutants, lvs, placement,
         grid, drc, power (402.4 mW), parasitics, slack (42 of 42), corners,
         macros, ir (1.14% VDD, 1.18% VSS), clocks, constrained,
         exceptions, sdc, routing, levels, goals
   OPEN  electrical   7 of 13: slew/func/SS 10 pins over; worst
                      fill_lower1175/A 0.3519 ns (at most 0.32),
                      load_slew12744/A 0.3502 ns; TT 7 pins, FF 6 pins, and
                      the same in shift mode
   figures: setup_slack_ns=0.005589 hold_slack_ns=0.006989
            power_mw=402.41 cell_area_um2=5790.1
   SIGNOFF OPEN bpr_top (not signed off): 28 passed; open: electrical

.. table:: Main figures, fifth and seventh layouts

   =====================  ==============  ==================  =====
   Figure                 top-signoff-5   top-signoff-7       Limit
   =====================  ==============  ==================  =====
   setup slack, SS func   -0.2 ps         +5.6 ps             0
   failing endpoints      1               0                   0
   hold slack             +6.6 ps         +7.0 ps             0
   slew misses, SS        13 pins         10 pins             0
   static drop VDD / VSS  1.14 / 1.18%    1.14 / 1.18%        2%
   DRC, LVS, routing      passed          passed              --
   routed cells           39,907          39,925              --
   =====================  ==============  ==================  =====

The routed cells of ``top-route-7`` by kind (``make bpr_top-cells``):
logic 16,335, registers 5,812, repair 8,130, hold 4,459, repeaters 4,002,
port 713, clock 400, tie 74. The picture ``runs/bpr_top_route.png`` is
this layout.

11 Ninth Layout: Engines Mirrored
=================================

``top-route-9`` is the layout of commit ``12c6314``. It differs from
``top-route-7`` in the floorplan, which removes the cause of section 10.2,
and in the scan ports, which the floorplan change moved.

11.1 Floorplan
--------------

The upper engines are placed MX, so that the pins of all four engines face
the channel between the rows. The upper engines' outputs now reach the
collector in that channel without crossing their own engine, and each fill
net has one repeater in the middle of the channel, which drives the same pin
of both engines in its column (the pins lie 12 um apart at the same x). The
fill band loses the upper engines' 1,334 stub repeaters. The fill trunks
still cross the upper engines, so all four engines' clock pins are reached
about 68 ps late through delay buffers, as the lower ones were before. The
scan ports moved from the south edge to the west edge in the 60 um below
the channel, next to the engines' scan pins: from the south edge, the
wires to the lower engines' scan pins crossed an engine unbuffered
(``scan_in[9]`` was among the ten slow pins of ``top-route-7``).

``top-route-8`` (commit ``99e1576``) was the first layout of this
floorplan. The route report read WNS +3.7 ps, hold +3.3 ps and no router
marker, and the wires over the engines were the 1,334 trunks and eight
other nets (1,342 M7 segments cross the upper engines at half height). The
flow's timing on the sign-off extraction left two pins over the slew limit
(``fill_channel873/A`` 343 ps and ``fill_channel883/A`` 342 ps at SS),
against ten on ``top-route-7``.

The whole sign-off run on it (``top-signoff-8``) passed lock, size,
structure, equiv, design, coverage, bench, rtl, gatesim, mutants, lvs,
placement, grid, crossings, drc, parasitics, corners, constrained, clocks,
sdc, macros, power (401.1 mW), ir, routing, levels and goals, the mirrored
engines in DRC and LVS among them, and took 66 minutes at eight cores. It
failed slack on one shift-mode hold path:

.. code-block:: text

   fail hold/shift/SS: -0.050058 ns (at least 0), scan_in[32] to
        u_config.snapshot_request$_SDFFE_PP0P_/SI; 1 of 16200 endpoints miss

Chain 32's first flop sat one port buffer from its pin, and the flow's
constraints took the scan inputs as false paths, so no repair saw it. The
constraints file was edited while that run was still going, and its
exceptions check read the edited file against the older timing (five
exceptions without a reason and eight matching no path), so that verdict
was not used; ``top-signoff-9`` judges the file as committed.

11.2 Scan input hold
--------------------

The flow's constraints keep the scan inputs' hold where a step sets
``flow_scan_in_hold``. A first version (``top-route-8c``) let the tree and
every repair see them: the layout changed throughout and ended at
-2.1 ps of setup (a fill path into ``u_engine3``) with four slow pins. The
route stage now holds their least input delay at a whole period until its
last pass on the routed wires, which repairs them with four hold buffers
(-47.2 ps at the flow's FF before). The earlier passes repeat those of
``top-route-8`` figure for figure.

11.3 The last slew misses
-------------------------

The two slow pins of ``top-route-8`` and ``top-route-9`` are the loads of
the trunks ``net874`` and ``net884`` at x = 329 um over ``u_engine3``:
193 um of M7 each, 2.9 kohm, 50 fF of coupling, with other trunks at the
least pitch (0.064 um) on both sides for the whole length. Eight trunk
repeaters stand within 1.4 um there, left of an engine strap. In the second
pass of repair on the routed wires the spacing rule went to four trunks
over 300 ps; their rerouting left eight router markers on them and their
neighbours, and the third pass mended those by packing ``net874`` and
``net884`` at the least pitch, after the last check of the trunks. Attempts
after those of section 10.2:

11. The upper engines mirrored (``top-route-8``, above): ten pins over the
    limit fell to two, worst 343 ps.
12. The spacing rule on every trunk from the start (``top-route-8a``):
    global routing passed with no overflow, but detailed routing held 500
    to 650 markers from its fifth to its eighth iteration, nearly all
    within 6 um of the core's east edge, where the east column's trunks
    have no room to spread. Stopped.
13. A fourth pass on the routed wires with the rule again
    (``top-route-8b``): the third pass found no trunk over 300 ps, and
    the fourth pass's routing of the markers left the same two pins at
    346 and 342 ps.
14. Under the rule, the trunks whose repeaters stand within 1 um of a slow
    one routed again after it (``top-route-8d``, on the placement of
    ``top-route-8c``): one pin over (342 ps), but setup -11.9 ps and two
    router markers. Not taken.

The miss stays listed (``signoff/pending``) at two pins on
``top-route-9``.

11.4 Ports at 714 ps
--------------------

Report-only timing of ``top-route-9`` at 714 ps (``clk_period`` 714, the
base's SPEF) leaves the candidate inputs 5.8 ps short
(``u_cand.in_valid``) and ``res_valid`` 0.9 ps short; ``cand_ready`` now
passes (+14.1 ps) and every other port path passes. The bin's round closes
the candidate inputs; the base still misses the aim of no failing port path
at 714 ps.

11.5 Route audit
----------------

The route audit of ``top-route-9`` in CI failed on the mirrored engines:

.. code-block:: text

   audit: illegal macro: u_engine2 is turned MX
   audit: illegal macro: u_engine3 is turned MX
   bpr_top: illegal_macros                 2 FAIL

The engine's abstract declared no symmetry, which in LEF allows R0 alone.
Both the base's and the bin's abstract now carry ``SYMMETRY X Y``
(commit ``b7bad30``); the engine's layout is unchanged, and sign-off's DRC
and LVS of the top judge the mirrored copies.

11.6 Results
------------

The ninth whole run (``signoff run signoff/bpr_top.toml -j 8 --record``,
``top-signoff-9``, 72 minutes, on the layout of commit ``12c6314`` with the
engine's runs ``engine-signoff-5`` and ``engine-eco-signoff5`` on the same
engine GDS) read:

.. code-block:: text

   PASS  lock, size, structure, design, equiv, bench, rtl, coverage,
         gatesim, mutants, lvs, grid, power (401.1 mW), placement, drc,
         parasitics, slack (42 of 42), corners, macros, constrained,
         clocks, exceptions, sdc, ir (1.15% VDD, 1.19% VSS), crossings
         (8 of 8), routing, levels, goals
   OPEN  electrical   9 of 13: slew/func/SS 2 pins over; worst
                      fill_channel873/A 0.3433 ns (at most 0.32),
                      fill_channel883/A 0.341 ns; TT 2 pins, and the same
                      in shift mode
   figures: setup_slack_ns=0.004856 hold_slack_ns=0.004229
            power_mw=401.05 cell_area_um2=5179.2
   SIGNOFF OPEN bpr_top (not signed off): 28 passed; open: electrical

That run read the engine abstract before commit ``b7bad30`` added its
symmetry statement; the top's DEF and GDS that the current commit builds
are the ones it judged (sha256 ``58afc3be...`` and ``342311b2...``).

.. table:: Main figures, seventh and ninth layouts

   =====================  ==============  ==================  =====
   Figure                 top-signoff-7   top-signoff-9       Limit
   =====================  ==============  ==================  =====
   setup slack, SS func   +5.6 ps         +4.9 ps             0
   hold slack             +7.0 ps         +4.2 ps             0
   slew misses, SS        10 pins         2 pins              0
   static drop VDD / VSS  1.14 / 1.18%    1.15 / 1.19%        2%
   power                  402.4 mW        401.1 mW            --
   DRC, LVS, routing      passed          passed              --
   routed cells           39,925          34,105              --
   =====================  ==============  ==================  =====

The routed cells of ``top-route-9`` by kind (``make bpr_top-cells``):
logic 17,689, registers 5,812, repair 5,031, hold 3,107, repeaters 1,334,
port 708, clock 349, tie 75. The picture ``runs/bpr_top_route.png``
showed this layout until the tenth (section 12).

Flat timing on ``top-route-9`` (``make flat-timing``) passed on the
register paths in both modes at SS and FF (worst setup +4.7 ps on a fill
path into ``u_engine3``, hold +5.1 ps inside an engine at FF).

12 Tenth Layout: Trunk Paths and the Port Reference
===================================================

``top-route-10`` is the layout of commit ``5dcf766``. It keeps the
floorplan of ``top-route-9`` and changes three things in the flow.

12.1 Why the last two trunks were slow
--------------------------------------

The M7 straps over an engine come from the engine's outline; those of the
fill band and of the channel between the rows stand at other x (in the
east column at x = 328.86 and 329.72 um, where the engine's straps stand
at 320.46 and 330.40 um). The trunks were spread over the free tracks over
the engine alone, so the trunks whose repeaters stand under a band strap
had to step round it on M6 at both ends. The router then ran seven of them
(``net870`` to ``net882``, ``net874`` and ``net884`` among them) on
adjacent tracks between the straps' ends, at the least pitch for their
whole 193 um, while two free tracks lay between most other trunks (read
from the DEF of ``top-route-9``).

The trunks are now spread over the tracks that are free along their whole
path, from the channel repeater's row to the trunk repeaters' rows: 114.2
um of free M7 in the east column (0.171 um apart) and 149.0 um in the west
(0.224 um), against 132.6 and 169.8 um over the engine alone.

15. The trunk positions from the whole path, from the start of placement
    (``top-route-9a``): no trunk over 280 ps after the first route and the
    worst pin at 254.7 ps in the flow's timing on the sign-off extraction,
    but the whole placement changed with the repeaters, and the clock tree
    built on it came out 68 ps longer at SS (645 against 577 ps). The
    candidate inputs then missed setup by 10.3 ps (``cand_data[17]``).
    Not taken. A candidate register offset of 110 ps instead of 125 ps on
    the same placement changed no early leaf (the nearest tree nets were
    the same) and gave the same layout.
16. The same positions taken by the repeaters after global placement
    (``top-route-9b``): 2,647 of the 2,668 repeaters moved, the tree came
    out near that of ``top-route-9``, and the worst slew pin read 255.0 ps.
    The flow's final report read +0.4 ps of setup, but the candidate inputs
    missed by 1.0 ps in the order of reading that sign-off uses (section
    12.2).

12.2 The register pin that the port budgets count from
------------------------------------------------------

The constraints take each port's budget from the registers' mean clock
arrival, as a register clock pin that they choose on the parasitics loaded
when they are read. The route stage read them once, on the tree's
estimates, before any wire was extracted, and kept that pin through its
three passes on the routed wires. On the wires of ``top-route-9b``, the
registers' mean arrival at SS is 557.6 ps; read before the wires, the
constraints chose a pin at 563.7 ps (SS alone) or 550.7 ps (SS and FF);
read after them, at 557.6 ps or 558.4 ps. On ``top-route-9`` the same
timing with the wires read first gave 4.79 ps on the worst endpoint, where
sign-off reported 4.86 ps.

The route stage now reads the constraints again after each extraction, and
the wires once more after them (the constraints' port loads undo the
annotation); the ECO round does the same on its start database and before
its final report. With that change alone, the route stage on the placement
and tree of ``top-route-9b`` repaired the candidate inputs to +0.17 ps in
that order of reading, and that is ``top-route-10``.

The route audit (``make bpr_top-audit``) read the constraints before any
wire. On ``top-route-10`` it failed setup by 11.6 ps and shift-mode hold
by 14.4 ps that way; with the wires read before the constraints and again
after them (commit ``1305c25``) both pass, and the engine's audit still
passes.

12.3 Clock tree step
--------------------

On the placement of ``top-route-9a`` the tree step stopped: an early leaf
for the candidate registers was to be driven from a tree net that an
earlier group had emptied and removed (the list of tree nets still held
it). Removed nets now leave the list. A removed net could not have been
picked without stopping the step, so the change leaves the picks of a run
that did not stop as they were.

12.4 Own checks and flat timing
-------------------------------

On ``top-route-10`` the floorplan check (placed and routed, 18 of 18), the
placed-timing limit, the route audit, the equivalence of the routed
netlist (EQUIVALENT, ``scan_en`` at 0), the scan shift (37 of 37 chains),
the reset check (6 of 6 control outputs known) and the SLVT count (0.0%)
passed. Flat timing passed on the register paths in both modes at SS and
FF: worst setup +4.3 ps, hold +5.1 ps inside an engine at FF, worst
crossing +19.9 ps at SS (a fill path into ``u_engine3``). The port paths,
listed and not judged, read -28.7 ps at SS on the candidate inputs flat,
where the mean arrival is taken over both levels' registers (section
10.3).

The routed cells by kind (``make bpr_top-cells``): logic 17,692,
registers 5,812, repair 5,339, hold 3,915, repeaters 1,334, port 708,
clock 314, tie 75; 35,189 in all. The picture ``runs/bpr_top_route.png``
is this layout.

12.5 Results
------------

The tenth whole run (``signoff run signoff/bpr_top.toml -j 8 --record``,
``top-signoff-10``, 78 minutes, on the layout of commit ``5dcf766`` with the
engine's runs ``engine-signoff-5`` and ``engine-eco-signoff5`` on the same
engine GDS) read:

.. code-block:: text

   PASS  lock, size, structure, equiv, bench, design, coverage, rtl,
         gatesim, crossings, mutants, placement, grid, lvs, power
         (401.0 mW), drc, parasitics, slack (42 of 42), corners, clocks,
         constrained, exceptions, sdc, ir (1.15% VDD, 1.19% VSS), macros,
         routing, levels, goals
   FAIL  electrical   13 of 14: every slew and capacitance item passed
                      (worst slew fill_channel533/A 0.255 ns at SS, at
                      most 0.32); fail pending/*: nothing fails under the
                      pending row bpr_top:electrical: remove the row
   figures: setup_slack_ns=7.1e-05 hold_slack_ns=0.003766
            power_mw=400.97 cell_area_um2=5256.4
   SIGNOFF FAIL bpr_top (not signed off): 28 passed; failed: electrical

The run had read ``signoff/pending`` with the slew row of ``top-route-9``
still in it; the row is removed (commit ``b3d0b2e``). The next whole run on the same layout (``top-signoff-10a``, 84 minutes)
passed all 29 checks, electrical among them, with the same figures, and
ended in ``SIGNOFF PASS bpr_top: 29 passed; not applicable: frozen,
antenna, rebuilt, faults, record``.

.. table:: Main figures, ninth and tenth layouts

   =====================  ==============  ==================  =====
   Figure                 top-signoff-9   top-signoff-10      Limit
   =====================  ==============  ==================  =====
   setup slack, SS func   +4.9 ps         +0.07 ps            0
   hold slack             +4.2 ps         +3.8 ps             0
   worst slew, SS         343.3 ps        255.0 ps            320
   static drop VDD / VSS  1.15 / 1.19%    1.15 / 1.19%        2%
   power                  401.1 mW        401.0 mW            --
   DRC, LVS, routing      passed          passed              --
   routed cells           34,105          35,189              --
   =====================  ==============  ==================  =====

Report-only timing of ``top-route-10`` at 714 ps (``clk_period`` 714, the
base's SPEF, wires read before the constraints) leaves the candidate
inputs 9.3 ps short (``u_cand.accepted_data[12]``); ``cand_ready``
(+4.6 ps), ``res_valid`` (+27.1 ps) and every other port path pass. The
bin's round closes the candidate inputs (``runs/top_eco.rst`` section 1).
