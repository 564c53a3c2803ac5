Release 1.1: outlines and global routing
========================================

The recovered RTL of release 1.1 (engine 17,898 cells, top 15,169 without
its macros and engines) gives smaller outlines at the same starting
utilization, and this release starts detailed routing only from a global
route without overflow: the global-route stage writes the count of
overflowing gcell edges from the router's congestion report, and the route
stage stops on any count above zero. At release 1.0's layout the guard
stopped the top on its 2 edges and let the engine (0) through.

Every run here was one ``make all`` at four threads, judged at global
routing from ``reports/global_route_overflow.txt`` and the congestion
report. The overflow column of ``runs.csv`` gives that count of edges, each
one track over its capacity. To find the cause we wrote each run's route
guides out of its global-route database and counted the vertical and
horizontal guide segments over every gcell.

Outlines
--------

The engine outline follows its netlist at 58% with every flop counted as a
scan flop: 1,281.42 x 427.14 um (release 1.0: 1,349.46 x 449.82 um). The
top's core, at 52% with its cells, SRAMs and engine outlines, is 2,555.04 x
2,555.28 um (release 1.0: 2,653.92 x 2,653.56 um), and it is frozen at this
size in the top's settings, as release 1.0's was, so that a later
resynthesis fills the same core.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflowing edges
     - where
   * - top-34
     - RTL partly recovered, release 1.0's frozen core and floorplan
     - 37
     - a row of gcells in the dispatcher's band level with the north end of
       the upper bins, and the logic band's east edge beside them
   * - top-35
     - core from the utilization (2,558.9 um), TopMetal1 every 60 um
     - 4
     - two in the dispatcher's band, two at the west mouth of the lower
       bitmap pair's channel
   * - top-36
     - logic band 200 um, dispatcher's band 250 um, bitmap channel 60 um
     - 1
     - the west mouth of the channel between engines 2 and 3
   * - engine-12
     - the final engine RTL, Metal4 pairs every 20 um
     - 1
     - one vertical edge in the middle of the engine (capacity 13)
   * - engine-13, top-37
     - Metal4 pairs every 40 um; the final top RTL
     - engine 0, top 10
     - three at the east mouth of the lower bin pair's channel, seven in
       the dispatcher's band beside the upper bins
   * - top-38
     - logic band 180 um, dispatcher's band 270 um
     - 3
     - the band writer's strip west of the bitmaps, 85 um wide
   * - top-39
     - logic band 190 um, dispatcher's band 280 um
     - none
     - the power grid stopped (PDN-0215, a TopMetal1 strap found no
       routing grid to snap to); not followed up
   * - top-40
     - logic band 180 um, dispatcher's band 260 um, band writer's strip
       110 um
     - 5
     - bin channel mouths and the dispatcher's band beside the bins
   * - top-41
     - logic band 180 um, dispatcher's band 270 um, band writer's strip
       110 um
     - 5
     - a row level with the upper bin pair's channel, in the bins' east
       end and the dispatcher's band
   * - top-42
     - top-41 with a placement density of 0.45 (from 0.60)
     - 0
     - routed with no violation
   * - top-43
     - top-41 with the placer's routability target at 0.9 (from 1.0)
     - 1
     - not followed up
   * - top-44
     - sign-off's placement, routing, power and slack checks on top-42
     - 0
     - placement failed: five hold buffers stood in another fence's
       region
   * - top-45
     - top-42 with the fences sized at a density of 0.60 and checked for
       overlap
     - 0
     - routed with no violation; whole sign-off run, figures recorded

Causes and fixes
----------------

Beside the bins only two bands of the west column carry vertical wires, the
logic band west of them and the dispatcher's band east of them. The guide
counts of top-34 and top-37 showed the dispatcher's band full beside the
bins while the logic band had tracks to spare: the records from both store
pairs, the setup's writes to both and the engines' command buses all run
through it. Three changes took capacity to it. TopMetal1 stacks vias down
to every rail it crosses, and each stack takes Metal2 to Metal4 tracks
along the strap, so TopMetal1 now stands every 60 um instead of 30 um. The
top's own static drop was 0.037% with straps every 30 um, and the rails
between straps drop with the square of their distance, so about 0.15% is
expected, a thirteenth of the top's 2% share. The logic band, which the
smaller setup no longer fills, gave 30 um to the dispatcher's band (180 um
and 270 um). The top-38 guide counts then showed the band writer's strip
full: centred in the east column, the bitmaps left it 85 um for the four
engines' row buses and the writes into both pairs, so it now has 110 um,
and the bitmap pairs' channel is 60 um wide, since both its mouths carry
buses.

That left single edges that moved from run to run (top-40, top-41), each
beside a block of densely placed dispatcher or setup cells. The top's cells
fill about a fifth of the west column, and at a target density of 0.60 the
placer packed them into blocks whose pins crowded the buses. At 0.45
(top-42) they spread, and global routing ended without overflow.

The lower density also sized the top's fences, which are sized for their
registers at the placement density. The dispatcher's four fences grew
taller than an engine and its channel, and neighbours overlapped by a row.
Sign-off's placement check on top-42 failed there (top-44)::

   FAIL  placement    2 of 3 items passed, 29 s
           fail legal: check_placement: region placement (5): hold30112, hold30596 and 3 more

Hold buffers of engine 0's group stood in the row that engine 1's region
also covered. The fences now keep release 1.0's density of 0.60 while the
other cells place at 0.45, and global placement stops when two fences
overlap, which it did at 0.45 (``fences dispatch_u_engine0 and
dispatch_u_engine1 overlap``). With that (top-45) the top routed without
overflow or violation, with 0.721 ns of setup slack and 0.104 ns of hold
slack in the flow's own timing after fill.

The engine's one edge (engine-12) lay where its vertical capacity was
lowest. Its Metal4 pairs, each with its via stacks, took about six vertical
tracks every 20 um. The engine's drop at sign-off was 0.032% of its 1%
share, and the placement runs of the grid put pairs every 40 um at about
2.5 times the drop of pairs every 20 um, so about 0.08% is expected. With
pairs every 40 um (engine-13) the engine routed without overflow.

Sign-off on these layouts
-------------------------

The engine's whole sign-off run on engine-13's layout (engine-14) and the
top's on top-45 passed and recorded their figures::

   SIGNOFF PASS rast_engine: 29 passed; not applicable: frozen, macros, rebuilt, levels, record
   SIGNOFF PASS rast_top: 31 passed; not applicable: frozen, rebuilt, record

The static drop came out at 0.058% in the engine (0.032% with Metal4 pairs
every 20 um) and 0.061% at the top (0.037% with TopMetal1 every 30 um),
below the expected 0.08% and 0.15%, and within a tenth of each share.
Setup slack is 1.079 ns in the engine and 0.595 ns at the top, hold slack
0.120 ns and 0.101 ns.

Release run
-----------

``make signoff`` from a fresh clone at commit 4b2c6b9, with ``build/``
linked to an empty folder, rebuilt both levels to the same final GDS, DEF
and netlists as engine-13 and top-45 and gave::

   SIGNOFF PASS rast_engine: 30 passed; not applicable: frozen, macros, rebuilt, levels
   SIGNOFF PASS rast_top: 32 passed; not applicable: frozen, rebuilt

with every project check passing (engine-15, top-46). ``signoff run
--release`` on the development checkout's build of the same layout passed
at both levels (engine-16, top-47); at a release the top's extra bench does
not count, so the band count mutant 22 survives there, and the kit's extra
DRC rules and density were left out.

What was not checked
--------------------

Each setting was run once at four threads. The power grid's failure at a
logic band of 190 um (top-39) was not followed up. The placement density
and routability target were each tried once, on top-41.
