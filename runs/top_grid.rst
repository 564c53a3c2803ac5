Top: TopMetal1 pitch for the static drop
========================================

Runs top-6 to top-8.

The placement stage's drop estimate (the timer's default activity, slow
corner, fed from the top straps) of top-5 was over the top's 2% share::

   Net              : VDD
   Percentage drop  : 3.45 %
   Net              : VSS
   Percentage drop  : 4.22 %

The worst pins lay in the setup pipeline's logic in the west column, around
(90, 2000) um. Their current reaches TopMetal1 along the Metal1 rails, which
met a TopMetal1 strap only every 60 um; the TopMetal2 straps, which are the
level's pins, and TopMetal1 itself drop little. Closer TopMetal1 straps
shorten the rails, but every crossing stacks vias from Metal1 to TopMetal1,
which takes tracks from every signal layer.

.. list-table::
   :header-rows: 1

   * - run
     - TopMetal1 pitch
     - drop VDD / VSS
     - overflow
     - slow setup slack
   * - top-5
     - 60 um
     - 3.45% / 4.22%
     - 2,125
     - 0.860 ns (routed)
   * - top-6
     - 20 um
     - 0.64% / 0.66%
     - 6,474
     - 0.431 ns (global route)
   * - top-7
     - 30 um
     - 0.93% / 1.31%
     - 6,639
     - 0.586 ns (global route)
   * - top-8
     - 30 um, less capacity held back
     - 0.93% / 1.31%
     - 1,034
     - 0.529 ns (routed)

30 um meets the 2% share with room, so the grid stands there. The overflow
that the extra via stacks brought was taken back in top-8 by holding less
global routing capacity back (0.15 on Metal2 and Metal3, 0.1 above, from 0.3
and 0.15), since the top's cells fill only part of its core. The detailed
router ended top-8 with no violation, and the ECO stage left the worst hold
slack at 0.114 ns at the fast corner.

What went unchecked
-------------------

The drop here is the flow's estimate with default activity. Sign-off
measures it with the top bench's workload and the engines' own runs.
