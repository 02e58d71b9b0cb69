.. ----------------------------------------------------------------------------
.. release.rst
.. Release 1.0 sign-off from a clean checkout
.. ----------------------------------------------------------------------------

============================
Run Record: Release 1.0
============================

1 Run
=====

Release 1.0 is commit ``6399b95``. A clean clone of it, with ``build``
linked to an empty folder under ``/var/cache`` and an empty home folder,
ran ``make release``, which is ``make signoff`` with ``--release`` passed to
every sign-off run. The run rebuilt both levels from the RTL to GDS, the
engine's abstract and views, the top's views, and ECO round 1 of each level
with its views and GDS, in 10 minutes on 15 cores. It then ran the own
scripts (12 minutes) and the four sign-off configurations, two at a time at
seven threads each.

The first attempt was stopped by hand three minutes into its sign-off
runs, when a CI run that shared its process group was stopped to free
memory. ``make release`` was started again in the same checkout: every
layout stage was up to date by its content stamp, and the own scripts and
all four sign-off runs ran again from the start. The figures below are
those of the second attempt.

In the second attempt the two engine runs went side by side, and then the
two top runs. 33 minutes in, with 16 of its checks done, the top bin's run
was killed by the kernel's out-of-memory handler (its main process held
13.9 GB, exit 137), while the base's run went on. ``make release``
therefore ended in failure on that step alone. When the base's run had
ended, the top bin's run was repeated alone in the same checkout with
``make bpr_top-eco-signoff SIGNOFF_FLAGS=--release``. Commit ``8d1d996``
then changed ``make signoff`` to run the top configurations one at a time;
that order has not yet been run from a clean checkout.

2 Layouts
=========

The clean build gave the same routed base DEFs as the layouts signed off
before. No checksum of the bins' earlier DEFs was kept, so the bins are
compared by their ECO counts, which equal the recorded ones, and by the
record check of each sign-off run.

.. table:: Layouts built by the release run

   ============  ====================  ==============================================
   Layout        DEF sha256            Earlier layout
   ============  ====================  ==============================================
   engine base   ``c73c877469d1aa3a``  the same DEF as ``engine-signoff-5``
   engine bin    ``09377869f5696124``  661 cells touched (1.03%), as recorded
   top base      ``6d230b2e1528cfca``  the same DEF as ``top-route-10``
   top bin       ``2de2f9f6159e95db``  400 cells touched (1.14%), as recorded
   ============  ====================  ==============================================

3 Own Scripts
=============

Every own script that ``make signoff`` runs passed.

.. table:: Own scripts in the release run

   ===============================  ====================================================
   Script                           Result
   ===============================  ====================================================
   scan shift, base                 8 of 8 engine chains and 37 of 37 top chains intact
   reset check, base                5 of 5 engine and 6 of 6 top control outputs known
   SLVT share, base                 0.0% at both levels
   flat timing                      PASS, worst register setup +4.3 ps at SS, hold +5.1 ps at FF
   routed floorplan check           engine 16 of 16, top 18 of 18
   route audit                      0 in every counted item at both levels
   ECO round 1, engine              661 cells (1.03%), EQUIVALENT, 8 of 8 chains, 0.6% SLVT
   ECO round 1, top                 400 cells (1.14%), EQUIVALENT, 37 of 37 chains, 0.8% SLVT
   hand-off                         ``base`` and ``bin714`` written with checksum lists
   ===============================  ====================================================

Flat timing judges register paths only. Its port columns, listed and not
judged, read as before (candidate inputs -28.7 ps at SS in functional mode,
README open items).

4 Sign-off Runs
===============

Each configuration was run whole with ``signoff run NAME.toml --release``
and without ``--record``, so that each run's record check compared its
figures with ``runs/signoff.csv`` as committed. The lock check reads no
lock in a clean clone and is not applicable there; ``signoff lock`` in the
working repository passed (0 of 2 locked files missing or changed).

.. table:: Release runs

   ===================  ====================  ========  =========  ========  ========  =======  ========
   Run                  Configuration         Period    Setup      Hold      Power     IR drop  Minutes
   ===================  ====================  ========  =========  ========  ========  =======  ========
   release-engine       bpr_engine            741 ps    +15.7 ps   +2.5 ps   78.5 mW   0.91%    20
   release-engine-eco   bpr_engine_eco        714 ps    +11.7 ps   +6.2 ps   81.0 mW   0.94%    18
   release-top          bpr_top               741 ps    +0.07 ps   +3.8 ps   401.0 mW  1.19%    93
   release-top-eco      bpr_top_eco           714 ps    +2.4 ps    +2.6 ps   412.5 mW  1.22%    87
   ===================  ====================  ========  =========  ========  ========  =======  ========

The IR drop column gives the worse rail. The two engine runs shared the
machine with each other, and ``release-top`` with the first top bin run
for its first 33 minutes and with a CI run for its last 20.

The verdicts read:

.. code-block:: text

   release-engine      SIGNOFF PASS bpr_engine: 28 passed; not applicable:
                       lock, frozen, antenna, rebuilt, levels, faults
   release-engine-eco  SIGNOFF PASS bpr_engine_eco: 29 passed; not
                       applicable: lock, antenna, rebuilt, levels, faults
   release-top         SIGNOFF PASS bpr_top: 29 passed; not applicable:
                       lock, frozen, antenna, rebuilt, faults
   release-top-eco     SIGNOFF PASS bpr_top_eco: 30 passed; not applicable:
                       lock, antenna, rebuilt, faults

In the top bin's run the frozen check found no change to the ports, pins,
pin order, outline, logic, clock tree or placement beyond the 23 listed
moves, each of which matched a change. The worst slew is 255 ps at SS
(``fill_channel533/A``, against 320 ps) in both top runs, and the drop is
1.15% VDD and 1.19% VSS in the base and 1.19% and 1.22% in the bin.

5 Result
========

Every configuration of both revisions ended in SIGNOFF PASS with the release
bars on the layouts of one clean build, and every own script passed. The top
bin's run needed the repeat described in section 1, and ``make release``
has not yet passed in one go.
