.. ----------------------------------------------------------------------------
.. engine_filters.rst
.. Engine filter stage one and placed timing
.. ----------------------------------------------------------------------------

==================================
Run Record: Engine Filter Timing
==================================

1 Cause
=======

The first engine placement at four samples per cycle met the placed target
only at its edge (-37.0 ps). Its worst path ran from the per-candidate
coefficient registers of the vertical filter into the first stage's partial
sums, and the horizontal filter's stage two was next.

.. code-block:: text

   u_vfilter.coef -> u_vfilter.s1_pairs     -37.0 ps   full-adder chain
   u_hfilter.s1_pairs -> u_hfilter.h_l0     -33.0 ps

The first stage held Booth selection, a tree of up to seven partial-product
rows and a 23-bit carry-propagate adder, and each coefficient bit drove about
90 loads through buffer trees. Placement repair stalled on that path and left
about 15 path groups between -10 and -33 ps.

2 Fix
=====

Stage one now reduces the eight taps to a sum row and a carry row with
3-input adders and registers both, and stage two ends in one adder. Each
column has its own copy of the coefficient registers, which synthesis keeps
because registers are kept by policy. Latency and walk rate are unchanged.

.. table:: Before and after

   ==================  ===========  ===========  ============  ============
   Samples per cycle   WNS before   WNS after    Cells before  Cells after
   ==================  ===========  ===========  ============  ============
   4                   -37.0        +15.6        81,878        77,232
   2                   +13.6        +28.3        59,966        57,991
   ==================  ===========  ===========  ============  ============

3 Not Checked
=============

Hold, clock tree and routing were not run. The margin rests on every path
being built close to its synthesis estimate.
