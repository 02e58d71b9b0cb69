.. ----------------------------------------------------------------------------
.. runs.rst
.. Table of layout runs
.. ----------------------------------------------------------------------------

==================
Baldock-BPR Runs
==================

1 Run Table
===========

Every run below is at full size, at SS with scan flops, clock gates, 5%
derates and the uncertainty. Placement rows have ideal clocks and no hold
figure; route and sign-off rows have the built tree, hold at FF and
extracted parasitics. Area is the standard-cell area without macros.

.. table:: Runs

   =====================  ==========  =======  ===========  ======  =====  ========  =====  ========  ===================
   Run                    Level       Stage    WNS ps       TNS ps  Hold   Overflow  DRC    Area um2  Record
   =====================  ==========  =======  ===========  ======  =====  ========  =====  ========  ===================
   engine-place-n4        bpr_engine  place    -37.0        -6,777  --     --        --     12,386    first_synthesis.rst
   engine-place-n2        bpr_engine  place    0.0 (+13.6)  0       --     --        --     9,546     first_synthesis.rst
   engine-place-n2-csa    bpr_engine  place    0.0 (+28.3)  0       --     --        --     9,379     engine_filters.rst
   top-place-1            bpr_top     place    -160.9       -9,181  --     --        --     5,041     top_placement.rst
   top-place-n2           bpr_top     place    -82.1        -3,334  --     --        --     --        top_placement.rst
   top-place-stitch       bpr_top     place    0.0 (+27.8)  0       --     --        --     5,180     top_placement.rst
   top-place-reset-fix    bpr_top     place    -38.1        -871    --     --        --     --        README, open items
   top-place-push-copy    bpr_top     place    -202.2       --      --     --        --     --        README, open items
   top-cts-1              bpr_top     cts      -78.0        -8,222  -9.8   --        --     --        README, open items
   engine-route-1         bpr_engine  route    0.0 (+11.6)  0       +5.1   0         0      9,948     engine_signoff.rst
   engine-signoff-1       bpr_engine  signoff  +15.7        0       +2.5   0         0      9,867     engine_signoff.rst
   engine-signoff-2       bpr_engine  signoff  +15.7        0       +2.5   0         0      9,867     engine_signoff.rst
   top-route-1            bpr_top     groute   --           --      --     5% die    --     --        README, open items
   top-place-repeaters    bpr_top     place    0.0 (+49.8)  0       --     --        --     5,241     top_route.rst
   top-route-m6m7         bpr_top     droute   --           --      --     0         1,010  --        top_route.rst
   top-route-2            bpr_top     route    -76.8        -3,193  -4.5   0         0      5,962     top_route.rst
   top-signoff-1          bpr_top     signoff  -82.6        -4,710  met    0         0      --        top_signoff.rst
   top-cts-3              bpr_top     cts      -141.9       -1,209  +1.4   --        --     5,520     top_route.rst
   top-route-3            bpr_top     route    -37.5        -1,288  -3.2   0         0      5,781     top_route.rst
   top-signoff-2          bpr_top     signoff  -34.5        -1,032  +1.0   0         0      5,373     top_signoff.rst
   engine-signoff-3       bpr_engine  signoff  +15.7        0       +2.5   0         0      9,867     top_closure.rst
   top-route-3b           bpr_top     route    -14.6        -328    -1.3   0         0      --        top_closure.rst
   top-route-4            bpr_top     route    -26.6        -609    +1.9   0         0      5,945     top_closure.rst
   top-route-4p           bpr_top     droute   --           --      --     --        364    --        top_closure.rst
   top-signoff-3          bpr_top     signoff  --           --      --     --        --     --        top_closure.rst
   top-signoff-4          bpr_top     signoff  -50.7        -982    +6.9   0         0      5,536     top_closure.rst
   engine-eco-1           bpr_engine  eco      +10.1        0       +6.1   --        0      9,968     engine_eco.rst
   engine-eco-signoff     bpr_engine  signoff  +11.7        0       +6.2   0         0      9,886     engine_eco.rst
   top-route-5a           bpr_top     route    -1.6         -2      +8.5   0         0      --        top_closure.rst
   top-quick-5a           bpr_top     signoff  -1.4         -1      --     --        --     --        top_closure.rst
   top-route-5            bpr_top     route    -0.9         -1      +6.6   0         0      6,193     top_closure.rst
   top-eco-5              bpr_top     eco      0.0 (+3.6)   0       +6.6   --        0      6,195     top_closure.rst
   top-signoff-5          bpr_top     signoff  -0.2         0       +6.6   0         0      5,784     top_closure.rst
   top-signoff-5b         bpr_top     signoff  --           --      --     --        --     --        top_closure.rst
   engine-signoff-5       bpr_engine  signoff  +15.7        0       +2.5   0         0      9,867     top_closure.rst
   engine-eco-signoff5    bpr_engine  signoff  +11.7        0       +6.2   0         0      9,886     top_closure.rst
   top-eco-signoff-5      bpr_top     signoff  0.0          0       --     --        --     --        top_closure.rst
   top-eco-signoff-5b     bpr_top     signoff  --           --      --     --        --     --        top_closure.rst
   top-route-6            bpr_top     route    -4.1         -6      +7.0   0         106    6,198     top_closure.rst
   top-route-6a           bpr_top     route    -2.2         -2      +7.0   0         74     6,198     top_closure.rst
   top-route-6c           bpr_top     route    0.0 (+3.5)   0       +7.0   0         22     --        top_closure.rst
   top-route-6d           bpr_top     route    0.0 (+3.5)   0       +7.0   0         4      --        top_closure.rst
   top-route-7            bpr_top     route    0.0 (+3.7)   0       +7.0   0         0      6,199     top_closure.rst
   top-signoff-7          bpr_top     signoff  +5.6         0       +7.0   0         0      5,790     top_closure.rst
   top-eco-signoff-7      bpr_top     signoff  +7.0         0       +6.8   0         0      5,793     top_eco.rst
   top-eco-7              bpr_top     eco      0.0 (+4.9)   0       +6.8   --        0      6,201     top_eco.rst
   top-route-8            bpr_top     route    0.0 (+3.7)   0       +3.3   0         0      5,587     top_closure.rst
   top-signoff-8          bpr_top     signoff  +4.9         0       -50.1  0         0      5,179     top_closure.rst
   top-eco-quick-8        bpr_top     signoff  +3.4         0       -50.0  --        --     --        top_closure.rst
   top-route-8a           bpr_top     route    --           --      --     0         644    --        top_closure.rst
   top-route-8b           bpr_top     route    0.0 (+3.7)   0       +3.3   0         0      5,587     top_closure.rst
   top-route-8c           bpr_top     route    -2.1         -4      +3.5   0         0      5,545     top_closure.rst
   top-route-8d           bpr_top     route    -11.9        -24     +3.7   0         2      5,545     top_closure.rst
   top-route-9            bpr_top     route    0.0 (+3.7)   0       +3.3   0         0      5,588     top_closure.rst
   top-signoff-9          bpr_top     signoff  +4.9         0       +4.2   0         0      5,179     top_closure.rst
   top-eco-9              bpr_top     eco      0.0 (+3.5)   0       +0.2   --        0      5,588     top_eco.rst
   top-eco-quick-9        bpr_top     signoff  +6.9         0       +1.4   --        --     --        top_eco.rst
   top-eco-signoff-9      bpr_top     signoff  +6.9         0       +1.4   --        0      5,180     top_eco.rst
   top-route-9a           bpr_top     route    -9.2         -33     +2.0   0         0      5,694     top_closure.rst
   top-route-9b           bpr_top     route    0.0 (+0.4)   0       +2.2   0         0      5,669     top_closure.rst
   top-route-10           bpr_top     route    0.0 (+0.0)   0       +3.2   0         0      5,665     top_closure.rst
   top-signoff-10         bpr_top     signoff  +0.07        0       +3.8   0         0      5,256     top_closure.rst
   top-signoff-10a        bpr_top     signoff  +0.07        0       +3.8   0         0      5,256     top_closure.rst
   top-eco-10             bpr_top     eco      0.0 (+2.5)   0       +2.0   --        0      5,667     top_eco.rst
   top-eco-signoff-10     bpr_top     signoff  +2.4         0       +2.6   --        0      5,258     top_eco.rst
   release-engine         bpr_engine  signoff  +15.7        0       +2.5   0         0      9,867     release.rst
   release-engine-eco     bpr_engine  signoff  +11.7        0       +6.2   0         0      9,886     release.rst
   release-top            bpr_top     signoff  +0.07        0       +3.8   0         0      5,256     release.rst
   release-top-eco        bpr_top     signoff  +2.4         0       +2.6   --        0      5,258     release.rst
   engine-signoff-11      bpr_engine  signoff  +15.7        0       +2.5   0         0      9,867     top_mend.rst
   engine-eco-signoff-11  bpr_engine  signoff  +11.7        0       +6.2   0         0      9,886     top_mend.rst
   top-route-11           bpr_top     route    -3.4         -9      +2.2   0         0      5,725     top_mend.rst
   top-route-11t          bpr_top     route    0.0 (+3.0)   0       +2.1   0         0      5,725     top_mend.rst
   top-eco-11t            bpr_top     eco      0.0 (+1.3)   0       +1.2   --        0      5,727     top_mend.rst
   top-signoff-11t        bpr_top     signoff  +3.2         0       +2.3   0         0      5,317     top_mend.rst
   top-route-12           bpr_top     route    0.0 (+13.0)  0       +2.9   0         0      --        top_mend.rst
   top-route-13           bpr_top     route    0.0 (+11.5)  0       +8.9   0         0      5,679     top_mend.rst
   top-eco-13             bpr_top     eco      0.0 (+10.0)  0       +8.3   --        0      --        top_mend.rst
   top-signoff-13         bpr_top     signoff  +11.6        0       +8.3   0         0      5,271     top_mend.rst
   top-eco-signoff-13     bpr_top     signoff  +8.8         0       +8.2   --        0      5,271     top_mend.rst
   =====================  ==========  =======  ===========  ======  =====  ========  =====  ========  ===================

A WNS of 0.0 means that no endpoint fails; the worst slack follows in
parentheses. The placement rows come from commit ``e17ecbc``; the engine's
route and sign-off rows from its layout at commit ``3a0247e`` with the clock
tree and routing stages that follow it. The top's global routing stopped with
5% of the die over capacity (GRT-0116), so it has no routed row. The rows
from ``top-place-repeaters`` on come from the flow of commits ``91055fa``
(repeaters, ``top-route-2``, judged by ``top-signoff-1``, which was
stopped before IR drop and DRC) and ``a2179bc``
(clock trunks and repair on the global routes, ``top-cts-3``,
``top-route-3`` and ``top-signoff-2``), at eight threads. ``top-route-m6m7`` stopped in detailed
routing with the repeater nets held to M6-M7.

The rows from ``engine-signoff-3`` on come from this round of closure.
``top-route-3b`` is the flow of ``e0d4533`` without the dense grid,
``top-route-4`` the flow of commit ``e0d4533`` (the layout that the
current commit builds), and ``top-route-4p`` the same flow with a pair of
port gate flops per output (commit ``8c15597``), which stopped with 364
markers after detailed routing. ``top-signoff-3`` ran out of disk space in
its timing checks and has no figures. ``engine-eco-1`` is the first timing
ECO round of the engine at 714 ps (its period); its area includes the
added hold buffers.

The rows from ``top-route-5a`` on come from the fifth top layout
(``runs/top_closure.rst`` section 9): ``top-route-5a`` is the flow of commit
``1aae717`` and ``top-quick-5a`` the sign-off command's slack and
electrical checks on it (``--only``); ``top-route-5`` is the flow of commit
``ac17f4e`` and ``top-eco-5`` the first timing ECO round of the top at
714 ps on it. From ``top-route-5a`` on, the route and ECO figures are read
on the same extraction as sign-off's. ``top-signoff-5`` is the whole run on
``top-route-5``, ``top-signoff-5b`` its levels, power and drop checks again
once ``engine-signoff-5`` (the engine's whole run on the same GDS as
``engine-signoff-3``) stood; ``engine-eco-signoff5`` is the engine bin's
whole run again; ``top-eco-signoff-5`` is the top bin's whole run, ended by
the machine's memory limit after its mutants check (slack passed at 714 ps,
no hold figure kept), and ``top-eco-signoff-5b`` its remaining checks, which had not finished
when the table was written (``runs/top_closure.rst`` section 9.7).

The rows from ``top-route-6`` on come from the seventh top layout
(``runs/top_closure.rst`` section 10): ``top-route-6`` and ``top-route-6a``
are the wide M7 rule on the slow nets and ``top-route-6c`` and
``top-route-6d`` the spacing rule on every slow net (all four stopped with
router markers),
``top-route-7`` the flow of commit ``8dddf04`` and ``top-eco-7`` the top's timing ECO round at
714 ps on it.

The rows from ``top-route-8`` on come from the mirrored engines
(``runs/top_closure.rst`` section 11): ``top-route-8`` is the flow of
commit ``99e1576``, ``top-signoff-8`` the whole run on it (hold is the
shift-mode miss at ``scan_in[32]``) and ``top-eco-quick-8`` the bin's
frozen, slack and electrical checks on its ECO round (``--only``).
``top-route-8a`` (the spacing rule on every trunk, stopped in detailed
routing), ``top-route-8b`` (a fourth pass with the rule), ``top-route-8c``
(scan input hold seen by every repair) and ``top-route-8d`` (neighbouring
trunks routed again after a slow one) are experiments that were not taken.
``top-route-9`` is the flow of commit ``12c6314`` (the layout that the
current commit builds), ``top-signoff-9`` the whole run on it,
``top-eco-quick-9`` the bin's frozen, slack and electrical checks (``--only``) and ``top-eco-9`` the top's timing ECO round at
714 ps on it, and ``top-eco-signoff-9`` the bin's whole run on that round.
``top-route-9a`` (trunks spread from the start of placement) and
``top-route-9b`` (trunk repeaters moved after global placement, with the
constraints still read once) are experiments that were not taken
(``runs/top_closure.rst`` section 12). ``top-route-10`` is the flow of
commit ``5dcf766`` (the layout that the current commit builds); its route
row is the flow's report, whose worst slack rounds to 0.0 ps, while the
sign-off order of reading gives +0.17 ps there. ``top-signoff-10`` is
the whole run on it (every check passed but electrical, which failed only
on the stale pending row of the slew miss), ``top-signoff-10a`` the
whole run after the row's removal (SIGNOFF PASS), ``top-eco-10`` the
top's ECO round on it and ``top-eco-signoff-10`` the bin's whole run on
that round (SIGNOFF PASS). From ``top-route-8`` on,
route and ECO areas are the flow report's cell area with taps, and
sign-off areas the sign-off command's cell area.

The ``release-`` rows are the whole runs with the release bars of release
1.0 (commit ``6399b95``), from one clean checkout built by ``make
release`` (``runs/release.rst``). Their base layouts are byte for byte those of
``engine-signoff-5`` and ``top-signoff-10a``. No checksum of the bins'
earlier DEFs was kept; their rounds touched the same cells in the same
counts as recorded, and the record check found the figures within 2%.

The rows from ``engine-signoff-11`` on come from the mends after release
1.0 (``runs/top_mend.rst``): the engine's unchanged layouts signed off
again with the new shift-mode constraints, the top's layouts of the
mended RTL (``11``, ``11t`` with the threshold trim, ``12`` on the frozen
outline, ``13`` with the scan outputs' hold repaired), and their runs.
``top-signoff-11t`` failed the die area goal alone, and the bin of
``top-route-13`` has no ended sign-off run.
