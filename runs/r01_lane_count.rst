Run 1: lanes counted at five
============================

The plan sets ``LANES`` from the first cell count at five lanes. The lanes
were synthesized alone at SS with LVT cells before the top existed, and the
demapper came to 19,627 cells and 1,640 registers a lane, met at 1,000 ps by
the synthesis layout estimate with 5 ps. Five demapper and five derotator
lanes (2,449 cells each) alone would have been about 110,000 cells, more than
the whole block's planned size of about 50,000 and over the locked ceiling of
100,000 once the other units were added.

About 62% of the demapper's area was multipliers: four 25 x 16 products for
the weights, the reciprocal products of the normalization and the products
of the arc distances.

.. table:: Demapper lane before and after

   ============================== ============= ==============
   figure                         first form    smaller form
   ============================== ============= ==============
   cells                          19,627        8,331
   registers                      1,640         980
   latency (cycles)               14            11
   slack at 1,000 ps (estimate)   +5 ps         +12 ps
   ============================== ============= ==============

The demapper was specified again (:doc:`../doc/algorithm`, Soft demapper):
arcs on each ring's point spacing, weights relative to the nearest
candidate, and a power-of-two normalization that keeps the ratio of the
mean arc to the magnitude exact. The model's convergence check passed 96 of
96 frames on the new form, within 2 to 13% of the old RMS phase error on
256APSK, and much better under a 20% input gain error (0.39 against 1.06
degrees).

``LANES`` stays at 5, although 4 would come nearer 50,000 cells. The buffer
layout keeps every entry on a ten-symbol word and every group of five within
one entry (review finding 14), which four lanes cannot do without groups
that span two entries' sums. At four lanes the top would be about 81,000
cells by the per-lane figures, still far from 50,000. This departs from the
plan's sizing step and is listed as an open item.
