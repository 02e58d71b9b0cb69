.. ----------------------------------------------------------------------------
.. top_mend.rst
.. Top RTL mends, relayout and new timing checks after 1.0
.. ----------------------------------------------------------------------------

==========================================
Run Record: Top Mends after Release 1.0
==========================================

1 Faults and Changes
====================

Five faults were found in release 1.0 (commit ``6399b95``). Three lay in
the top's RTL and two in the timing checks. The changes are in commits
``c748134`` (RTL, testbench, interface and specification),
``86483e7`` (threshold trim in the top's layout), ``8c19508`` and
``eff05d8`` (shift-mode constraints), ``0704971`` (flat timing of the
port paths and resolved hand-off constraints of both modes), ``9de2ab3``
(frozen outline) and ``1f3f4fe`` (hold of the scan outputs in the flow).

.. table:: Faults and their mends

   ==============================  ==============================================  =========================================
   Fault                           Mend                                            Seen failing on 1.0
   ==============================  ==============================================  =========================================
   COMMIT written during the       held with a copy of the working registers,      ``commit_in_fetch``: COMMIT reads 0
   fetch after ``rst_n`` lost      pending until the fetch has ended               after a commit written 25.25 ns after
                                                                                   the release
   candidate sent to an idle       engines with 8 candidates' words unread are     ``results_held``: a_trip_read,
   engine with a full cost buffer  not idle                                        candidate on idle engine 0 read later
                                                                                   than cycle 4
   snapshot reloaded after         no snapshot load after ``rst_n`` until the      ``a_snapshot_still`` in
   ``rst_n`` while the APB side    fetch handshake has ended                       ``snapshot_resets``, ``config_reset`` and
   could copy it                                                                   both ``reset_core`` runs
   flat timing judged no port      every port path judged, against the hand-off    (no 1.0 miss; the check had no verdict)
   path                            reference and, for input hold and output
                                   setup, flat
   ``scan_en`` timed in no mode    left free in shift mode                         (no 1.0 miss; the tree was untimed)
   ==============================  ==============================================  =========================================

The cases were run with the simulator that the sign-off command uses, on
the 1.0 RTL with the new assertion added and on the mended RTL. On the
mended RTL all twelve bench runs and the three cases alone pass. The
top's synthesized netlist is the same with and without the new
assertion.

2 Layout
========

The mended RTL was laid out by the unchanged flow first
(``top-route-11``). Routing ended with setup -3.4 ps at SS on three
candidate input paths, with 3 to 6 ps of hold at FF on each.

.. code-block:: text

   u_cand.accepted_data[3]$_DFF_P_/D   setup -3.4 ps (SS)   hold 3.1 ps (FF)
   u_cand.accepted_data[55]$_DFF_P_/D  setup -3.1 ps        hold 6.2 ps
   u_cand.accepted_data[54]$_DFF_P_/D  setup -2.1 ps        hold 5.8 ps

The three paths run from the ports through two or three LVT hold buffers
into their early-clocked registers, and the repairs trade setup and hold
back and forth there. A trim step now follows the last repair on the
extracted routed wires (commit ``86483e7``). It swaps the threshold of one
cell at a time on the worst path of each endpoint under the setup margin,
keeping hold over the hold margin and the total negative slack from
growing, and a swap keeps footprint and wires. The bin's ECO round trims
the same way after its final extraction. ``top-route-11t`` closed with 15
swaps, and its bin with 56 (without the trim the round had read -9.4 ps).

Its sign-off run (``top-signoff-11t``, with ``--record``) passed 28 checks
and failed one goal: the die had grown by two sites to 2.232e5 um2 against
the frozen 223,141 um2, because the flow sized the core from the larger
netlist (22,463 synthesized cells against 22,102). The run was stopped
before its bin was signed off. The core is now the frozen 7,075 sites by
2,123 rows (commit ``9de2ab3``), at 62.0% utilization.

On that outline (``top-route-12``) routing closed without a swap, but the
route audit and flat timing found shift-mode hold -6.2 ps at FF from
``u_cand.accepted_data[75]``, an early-clocked candidate register that
ends chain 33, to ``scan_out[33]``. The functional constraints false-path
the scan outputs, so no repair had seen the path. The flow's last repairs
now keep the scan outputs' hold as they keep the scan inputs' (commit
``1f3f4fe``), and ``top-route-13`` is the signed-off layout.

.. table:: Top layouts (route or ECO report, SS setup and FF hold)

   ================  =========  ========  ========  =====  ====  ====  ======================
   Layout            Period ps  Setup ps  Hold ps   Swaps  DRC   SLVT  DEF sha256
   ================  =========  ========  ========  =====  ====  ====  ======================
   top-route-11      741        -3.4      +2.2      --     0     0     --
   top-route-11t     741        +3.0      +2.1      15     0     14    ``771eb1e7503a9829``
   top-eco-11t       714        +1.3      +1.2      56     0     301   ``7f2f1e38de9cdb6f``
   top-route-12      741        +13.0     +2.9      0      0     0     ``00286c5a196ccbad``
   top-eco-12        714        +10.0     +2.9      2      0     --    ``08ed92b25724fc3e``
   top-route-13      741        +11.5     +8.9      0      0     0     ``d3af45ae02a2be3a``
   top-eco-13        714        +10.0     +8.3      3      0     28    ``4b7c1cae90c80116``
   ================  =========  ========  ========  =====  ====  ====  ======================

The bin's round on ``top-route-13`` touched 40 cells (0.11%, limit 4%):
2 resized, 37 re-thresholded, 1 moved. The engine's layouts were rebuilt
by the same flow and are byte for byte those of 1.0 (base
``c73c877469d1aa3a``, bin ``09377869f5696124``).

3 Shift Mode
============

Both shift-mode files held ``scan_en`` at 1, so its tree was timed in no
mode. Left free, the engine's sign-off timing passed at once. The top's
failed shift setup by 4.9 ns at SS on 373 paths from ``scan_en`` to the
APB side's scan flops on ``pclk``, which fell under the 741 ps crossing
bound while ``scan_en`` arrives at 40% of the shift period on ``clk``.
Those paths are bounded to one shift period. The top's figures below
are those of ``top-route-11t``, read by a timing-only run of the sign-off
command.

.. table:: scan_en paths in shift mode (sign-off timing group, ps)

   ======  =========  =======  =======  =======
   Level   Endpoints  Setup    Setup    Hold
                      SS       FF       FF
   ======  =========  =======  =======  =======
   engine  12,305     +2709.3  +3739.1  +17.6
   top     5,907      +3707.7  +4645.2  +33.6
   ======  =========  =======  =======  =======

4 Flat Timing
=============

Flat timing now judges each port path. Its first run, on
``top-route-11t``, read the candidate inputs' hold at FF -1.0 ps on 11
endpoints against the hand-off reference, where the top's sign-off passed
them. The resolved constraints had been written in the SS session alone,
and their reference register lay 4.4 ps before the registers' mean at FF.
They are now resolved with SS and FF loaded, as in sign-off. On
``top-route-12`` the same check found the -6.2 ps of section 2. On
``top-route-13`` every item passes.

.. table:: Flat timing of top-route-13, port paths (worst slack, ps)

   =====  ======  =======  =========  ======  ======
   Mode   Check   Ports    Reference  SS      FF
   =====  ======  =======  =========  ======  ======
   func   setup   inputs   hand-off   +14.5   +113.0
   func   hold    inputs   hand-off   +31.1   +9.3
   func   setup   outputs  hand-off   +50.8   +137.3
   func   hold    outputs  hand-off   +56.6   +23.8
   func   hold    inputs   flat       +24.2   +15.5
   func   setup   outputs  flat       +29.2   +136.5
   shift  setup   inputs   hand-off   +268.9  +482.5
   shift  hold    inputs   hand-off   +31.1   +9.3
   shift  setup   outputs  hand-off   +3014   +3100
   shift  hold    outputs  hand-off   +56.6   +23.8
   shift  hold    inputs   flat       +24.2   +15.5
   shift  setup   outputs  flat       +2992   +3099
   =====  ======  =======  =========  ======  ======

Register paths read setup +11.5 ps at SS and hold +5.1 ps at FF in both
modes. ``scan_out[33]`` now reads +36.0 ps of hold at FF.

5 Sign-off
==========

The sign-off runs were started target by target in the working checkout,
each with ``--record``, which writes its figures to ``runs/signoff.csv``
in place of the record check.

.. table:: Sign-off runs

   ======================  ==========  =============  ========  ========  =======================
   Run                     Layout      Verdict        Setup ps  Hold ps   Notes
   ======================  ==========  =============  ========  ========  =======================
   engine-signoff-11       engine      SIGNOFF PASS   +15.7     +2.5      28 passed; shift mode
                                                                          times 64,123 endpoints
   engine-eco-signoff-11   engine bin  SIGNOFF PASS   +11.7     +6.2      29 passed
   top-signoff-11t         11t         SIGNOFF FAIL   +3.2      +2.3      28 passed; goal die
                                                                          area 2.232e5 um2
   top-signoff-13          13          SIGNOFF PASS   +11.6     +8.3      29 passed; 401.1 mW;
                                                                          IR 1.15/1.19%
   top-eco-signoff-13      eco-13      SIGNOFF PASS   +8.8      +8.2      30 passed; 412.7 mW;
                                                                          IR 1.19/1.22%
   ======================  ==========  =============  ========  ========  =======================

.. code-block:: text

   PASS  crossings    10 of 10 items passed
   PASS  slack        42 of 42 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS bpr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The base's run on ``top-route-12`` was stopped by hand when the flat check
and the route audit found the scan output's hold miss. The top's bin on
``top-route-13`` was started three times beside the base's run. The first
and third runs were killed by the kernel's out-of-memory handler (exit
137). The second was stopped by hand after its frozen-layout check failed
on the exception list of the earlier layout, which commit ``86c769f``
mended. The fourth, ``top-eco-signoff-13``, ran alone in the working
checkout at commit ``c1e69f0`` and took 85 minutes. Its frozen check found
no change outside the one listed cell, and its worst fill slew was 256 ps
at SS against 320 ps.

.. code-block:: text

   PASS  frozen       8 of 8 items passed
   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS bpr_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The own scripts all passed on ``top-route-13`` and its bin: scan shift
(8 of 8 and 37 of 37 chains), reset check, SLVT share (top 0.0%, bin
0.1%), flat timing, routed floorplan check (top 18 of 18), route audit,
the bin's equivalence, chain shift and SLVT count, and the hand-off.

6 Whole Sign-off from a Clean Checkout
======================================

A clean clone of commit ``4ace4f1``, with ``build`` linked to a folder
under ``/var/cache`` and an empty home folder, ran ``make release``, which
is ``make signoff`` with ``--release`` passed to every sign-off run. Its
build folder had been filled by the same layout targets from a clean clone
of ``c1e69f0``, which differs from ``4ace4f1`` only in records; every stage
was up to date by its content stamp. That build gave the DEFs of the table
below, the same as those signed off in section 5. The target then ran the
own scripts, the two engine runs side by side and the two top runs one
after the other, and ended with "signoff: every step passed" in 2 hours
and 42 minutes.

.. table:: Layouts of the clean build

   ============  ====================
   Layout        DEF sha256
   ============  ====================
   engine base   ``c73c877469d1aa3a``
   engine bin    ``09377869f5696124``
   top base      ``d3af45ae02a2be3a``
   top bin       ``4b7c1cae90c80116``
   ============  ====================

Every own script passed: scan shift (8 of 8 and 37 of 37 chains), reset
check (5 of 5 and 6 of 6 control outputs known), SLVT share (0.0% at both
levels), flat timing (registers +11.5 ps setup at SS and +5.1 ps hold at
FF; ports at least +9.3 ps), routed floorplan check, route audit, each ECO
round's equivalence (EQUIVALENT), chain shift and SLVT count (engine 0.6%,
top 0.1%), and the hand-off.

Each run went without ``--record``, so its record check compared its
figures with ``runs/signoff.csv`` as committed, and passed. The lock check
reads no lock in a clean clone and is not applicable there; ``signoff
lock`` in the working repository passed (0 of 2 locked files missing or
changed).

.. table:: Sign-off runs of the clean checkout

   =============================  ==============  ======  ========  =======  ========  =======  =======
   Run                            Configuration   Period  Setup ps  Hold ps  Power mW  IR drop  Minutes
   =============================  ==============  ======  ========  =======  ========  =======  =======
   clean-engine-signoff-11        bpr_engine      741 ps  +15.7     +2.5     78.5      0.91%    17
   clean-engine-eco-signoff-11    bpr_engine_eco  714 ps  +11.7     +6.2     81.0      0.94%    16
   clean-top-signoff-13           bpr_top         741 ps  +11.6     +8.3     401.1     1.19%    71
   clean-top-eco-signoff-13       bpr_top_eco     714 ps  +8.8      +8.2     412.7     1.22%    65
   =============================  ==============  ======  ========  =======  ========  =======  =======

The IR drop column gives the worse rail. The two engine runs shared the
machine with each other, and ``clean-top-signoff-13`` with a CI run for
its first 24 minutes.

.. code-block:: text

   SIGNOFF PASS bpr_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bpr_engine_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS bpr_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS bpr_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
   signoff: every step passed

7 Not Run
=========

The pclk-side paths of ``scan_en`` in shift mode carry a setup bound and no
hold check, like the other crossings. The testbench's core reset pulse of
``reset_core`` holds ``rst_n`` low across one ``clk`` edge, shorter than
the two edges of interface section 8.
