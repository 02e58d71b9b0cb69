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
derates and the uncertainty, with ideal clocks (no clock tree yet). Hold,
overflow and DRC columns stay empty until the clock tree and routing stages
exist. Area is the placed standard-cell area without macros.

.. table:: Runs

   ====================  ==========  =======  ===========  =======  ======  ========  ===  ==========  ======================
   Run                   Level       Stage    WNS ps       TNS ps   Hold    Overflow  DRC  Area um2    Record
   ====================  ==========  =======  ===========  =======  ======  ========  ===  ==========  ======================
   engine-place-n4       bpr_engine  place    -37.0        -6,777   --      --        --   12,386      first_synthesis.rst
   engine-place-n2       bpr_engine  place    0.0 (+13.6)  0        --      --        --   9,546       first_synthesis.rst
   engine-place-n2-csa   bpr_engine  place    0.0 (+28.3)  0        --      --        --   9,379       engine_filters.rst
   top-place-1           bpr_top     place    -160.9       -9,181   --      --        --   5,041       top_placement.rst
   top-place-n2          bpr_top     place    -82.1        -3,334   --      --        --   --          top_placement.rst
   top-place-stitch      bpr_top     place    0.0 (+27.8)  0        --      --        --   5,180       top_placement.rst
   ====================  ==========  =======  ===========  =======  ======  ========  ===  ==========  ======================

A WNS of 0.0 means that no endpoint fails; the worst slack follows in
parentheses. The last row of each level is the current one, from commit
``e17ecbc``.
