Top: global-route overflow in the west column and the store channels
=====================================================================

Runs top-1 to top-5.

top-1 took the engine's routing settings (0.65 of Metal2 and 0.5 of Metal3
held back, 0.15 above), 80 um logic bands beside the bin macros and 40 um
channels between the macros of each store pair. Global routing overflowed::

   Metal2          341402         80478           23.57%             0 / 10 / 22222
   Metal3          609569         93984           15.42%             9 /  0 / 3847
   Total          3124217        471747           15.10%            12 / 13 / 32089
   [INFO GRT-9011] Tightest area (374.4, 892.8) (403.2, 921.6) um: 139% of what detailed routing can fill; 2.8% of the die is above 100%.

Summed by 100 um square, the vertical overflow lay in the two bands beside
the bin macros (x from 0 to 100 um and from 300 to 400 um, y from 800 to
1,800 um), where the engines' command buses and the stored records run up
and down the west column, and the horizontal overflow at the west mouths of
the store channels, which every capture register's output and every write
input of both macros of a pair leave. The detailed router still finished
with no violation, and timing was met (0.756 ns at the slow corner), but a
route that overflows its guides is no basis for the next steps.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow
     - slow setup slack after repair
   * - top-1
     - engine's adjustments, 80 um bands, 40 um store channels
     - 32,089
     - 0.701 ns (global route), 0.756 ns (routed)
   * - top-2
     - Metal2 and Metal3 0.3
     - 11,315
     - 0.185 ns
   * - top-3
     - and 110 um bands
     - 887
     - 0.576 ns
   * - top-4
     - and 60 um store channels
     - 4,678
     - 0.465 ns
   * - top-5
     - the same, with the engine rebuilt
     - 2,125
     - 0.860 ns (routed)

The bands gave the most: the west column's vertical capacity is what the
architecture's estimate of 286 crossing wires against about 580 tracks
assumed, and held back at 0.65 Metal2 had only a third of it. The wider
store channels moved the horizontal hot spots inward but did not remove
them. Between top-3 and top-4 the placement itself moved, and the overflow
rose although no change took capacity away; the spread between runs of one
setting is of that size. top-8 (see ``top_grid.rst``) settled at 0.15 on
Metal2 and Metal3 and 0.1 above, with 1,034 tracks left (at most 5 on one
edge), which the detailed router closed with no violation.
