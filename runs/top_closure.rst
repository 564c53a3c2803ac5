Reset distribution and the last global-route overflow
=====================================================

Runs engine-8 to engine-11 and top-20 to top-33.

Core reset
----------

top-18's worst setup path at sign-off was not a register path but the core
reset pin into its own synchronizer, which the functional constraints bound
to 3 ns::

   Startpoint: core_rst_n (input port clocked by core_clk)
   Endpoint: u_reset_sync.second_stage$_DFF_PN0_
      0.9121 ^ load_slew29548/X (sg13g2_dlygate4sd2_1)
      2.0414 ^ hold29752/X (sg13g2_dlygate4sd3_1)
      2.4751   data arrival time
      0.3272   slack (MET)

Placement had pulled the two synchronizer stages towards their loads: the
first stage stood at (269, 869) um and the second at (585, 654) um, 800 um
from the pin at (0, 1,407) um. Five slew repeaters carried the wire, and
three delay cells and two buffers padded the shift mode's removal check on
top of that. The
release behind the synchronizer went through up to 28 repair buffers in a
row (``load_slew27463`` to ``load_slew33438``, 6.2 ns from the bypass mux to
``u_setup.valid[5]``, 1.291 ns of recovery slack). The engine had the same
pattern from its ``core_rst_n`` port: the release was its worst path
(1.233 ns, engine-7) through 13 repair buffers, four of them ``buf_1``
driving eight registers each.

The synchronizer now has a fence of its own by the ``core_rst_n`` pin
(``flow/rast_top/pre_global_place.tcl``), and after global placement every
net that clears more than eight registers gets a tree, built the way the
scan enable tree is: the loads are cut into strips by x and groups of eight
by y, each group gets a buffer at its centre, and so on up to a single
buffer beside the driver (``flow/common/scan_stitch.tcl``). Leaves are
``buf_4``, the next level ``buf_8`` and the levels above ``buf_16``.

.. list-table::
   :header-rows: 1

   * - net
     - registers
     - levels
     - buffers (leaves up)
   * - engine ``core_rst_n``
     - 2,477
     - 4
     - 310, 39, 5, 1
   * - top core reset after the synchronizer
     - 764 and 4 engine pins
     - 4
     - 96, 12, 2, 1
   * - top ``ahb_rst_n``
     - 46
     - 2
     - 6, 1

In engine-8 and top-28 the trees were left to repair like any other net.
Repair resized the upper buffers down to ``buf_1`` and ``buf_2``, and moved
loads of one tree buffer under another, so that up to nine tree and fanout
buffers stood in a row in the engine's routed database (engine-8, 1.327 ns
of recovery slack). From engine-9 and top-29 on the tree buffers and their
nets are marked don't-touch once built. The routed databases then hold the
trees exactly as built (every leaf drives registers only, every other level
tree buffers only), and the engine's release reads in the flow::

   core_rst_n (in)                   4.32
   reset_tree_0_39858/X (buf_16)     4.49
   reset_tree_0_29853/X (buf_16)     4.81
   reset_tree_0_19810/X (buf_8)      5.01
   reset_tree_0_09461/X (buf_4)      5.26
   3.98   slack (MET)

Global-route overflow
---------------------

top-18 started detailed routing with 2 tracks over the adjusted capacity,
at the east edge of a bin macro (460.8, 878.4) um, in a gcell that the macro
covers but for 1.28 um. The trees changed placement, and top-20 left 99
tracks. Summed by 50 x 100 um squares, the overflow lay across the west
column at y 1,700 to 1,800 um, where the north ends of the upper bin pair
leave only the binner's and the dispatcher's bands for vertical wires. In
top-22, of the 442 nets on the congested edges between y 1,650 and 1,850
um, 251 ran between repair buffers on long wires, 79 reached the
dispatcher and 27 the setup pipeline, whose logic sits north of the bins
(x 80 to 537 um, y 1,595 to 2,075 um for 80% of its cells) and sends every
record to the south store pair past them.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow (tracks)
     - flow setup after the ECO
   * - top-20
     - reset trees and synchronizer fence
     - 99
     - 0.474 ns
   * - top-21
     - and a full global route after repair
     - 96 (143 incremental)
     - 0.868 ns
   * - top-22
     - both west bands 230 um
     - 21, at the bitmaps
     - 0.676 ns
   * - top-23
     - TopMetal1 every 60 um
     - 8
     - 0.854 ns
   * - top-24
     - no setup margin in repair at global route
     - 56
     - 0.521 ns
   * - top-25
     - no reset trees, fence kept
     - 9
     - 0.834 ns
   * - top-26
     - dispatcher band 230 um, binner band 210 um
     - 2
     - 0.722 ns
   * - top-27
     - bins moved so no macro edge leaves a lane of one or two tracks
     - 27
     - 0.554 ns
   * - top-29
     - top-26 with the reset trees held as built
     - 0 (71 incremental)
     - 0.328 ns
   * - top-30
     - top-29 with the core frozen (see below)
     - 4, 3 of them beside the bins
     - 0.640 ns
   * - top-31
     - lanes beside macros blocked
     - 2
     - 0.471 ns

The incremental route after repair only reroutes what repair touched, and
left more overflow than a full route of the same netlist (143 against 96
tracks in top-21), so the stage now routes every net again before the
antenna repair. The global router's database counts the same 22,208
blockages with TopMetal1 at 30 or 60 um, so the via stacks were not the
cause, and top-23's placement estimate of the drop (3.80% and 5.39%) ruled
out the wider pitch anyway. Routability-driven placement and 100 rounds of
rip-up instead of the router's own stopping point gave exactly the figures
of top-21. Giving up setup repair at global route (top-24) left 1,235 hold
buffers to the ECO. The dispatcher's band, which carries the records south
beside the bins together with the command buses, is now 20 um wider than
the binner's, and the engines moved 20 um east (top-26).

With the trees held (top-29), global routing ended with no overflow and no
edge short of tracks before detailed routing. Its placement is not
top-26's, and the worst setup path moved to the north store's record into
the dispatcher's wait counters (0.328 ns in the flow, 0.722 ns in top-28).

top-29's record run found the top die at 7,275,640 um2, over the locked
7,258,000: with the engines' new trees the top synthesized 19 cells larger
(16,984), and the floorplan, which sized the core from the cell area,
rounded it up by one row to 2,657.34 um. The top's floorplan now keeps the
core frozen at RTL freeze (2,653.92 x 2,653.56 um) and logs what the
utilization alone would give (top-30). That placement ended with 4 tracks,
3 of them on edges like top-18's, at the bins' east edges::

   comment: capacity:2 usage:3 congestion:1
   bbox = (460.8000, 878.4000) - (468.0000, 885.6000) on Layer -
   comment: capacity:2 usage:3 congestion:1
   bbox = (460.8000, 1792.8000) - (468.0000, 1800.0000) on Layer -

The bins end 1.28 um short of a gcell boundary, which leaves a lane of two
Metal2 tracks along the whole macro that the global router fills and then
overflows where the wires turn at the macro's corners. Region adjustments
of the global router's capacity over those lanes changed no figure of the
run. Routing blockages on the layers along the edge, for every macro edge
that leaves a lane under 1.5 um (11 edges at the top), removed all three
(top-31). Two single tracks remain, one in the dispatcher's band at
(540.0, 1,735.2) um and one in the lower bitmap pair's channel at
(2,174.4, 1,108.8) um, where runs of this series have left between 0 and 4
without any change in the area. The detailed router closes them with no
violation.

Sign-off
--------

top-28 (top-26's layout, trees not yet held) passed every sign-off check
that ran before it was stopped for top-29: setup 0.722 ns, hold 0.114 ns,
both the flow's own figures to the picosecond. mutants, drc and lvs did not
run. engine-8 passed sign-off (30 checks) with setup 1.114 ns in the
setup stage's multiply-accumulate and 1.327 ns on the release.

engine-9 (trees held) passed every check but ``record``, whose setup slack
had moved from 1.233 ns to 0.803 ns, more than the 0.174 ns it allows. The
worst path is now a lane's distance into the bitmap, and the release has
3.920 ns of recovery slack. Its figures and top-31's were
recorded by sign-off's placement, routing, power and slack checks::

   engine-9  setup_slack_ns=0.80263 hold_slack_ns=0.093163 power_mw=7.8259
   top-31    setup_slack_ns=0.53758 hold_slack_ns=0.11449 power_mw=39.473

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - top setup slack, slow corner
     - 0.327 ns (top-18, reset pin into the synchronizer)
     - 0.538 ns (top-31, store record into the dispatcher)
   * - top release, serial repair buffers
     - up to 28
     - none: 4 tree levels
   * - engine release, recovery slack
     - 1.233 ns (engine-7, its worst path)
     - 3.920 ns (engine-9)
   * - engine setup slack, slow corner
     - 1.233 ns (engine-7)
     - 0.803 ns (engine-9, lane 7 into the bitmap's paint stage)
   * - global-route overflow before detailed routing
     - 2 tracks (top-18)
     - 2 tracks (top-31)

Release run
-----------

``make signoff`` from a fresh clone at commit 1efba40, with ``build/``
linked to an empty folder, took 48 minutes 47 seconds and rebuilt
top-31's and engine-9's layouts exactly (engine-10, top-32)::

   SIGNOFF PASS rast_engine: 30 passed; not applicable: frozen, macros, rebuilt, levels
   SIGNOFF PASS rast_top: 32 passed; not applicable: frozen, rebuilt
   flop fanout: PASS
   floorplan targets: PASS
   scan shift: 21 of 21 chains pass
   bench monitors: PASS
   flat timing func slow: worst setup slack 0.538 ns
   flat timing func fast: worst hold slack 0.110 ns
   IR budget PASS

The shortest engine stage was 82% of the period (e3), both final netlists
proved equal to the RTL, and all 24 hand-off read-backs lay within
0.061 ns of sign-off's slacks. ``signoff run --release`` on that build, each
level with its own output folder, gave the same figures (engine-11,
top-33)::

   SIGNOFF PASS rast_engine: 30 passed; not applicable: frozen, macros, rebuilt, levels
   SIGNOFF PASS rast_top: 32 passed; not applicable: frozen, rebuilt
   note: survivor 22 (all): rtl/lib/sync_2ff.sv:13: u_ahb_regs.u_sync_core.first_stage[13] stuck at 0
   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   note: density was not checked

What was not checked
--------------------

The spread between runs of one setting is large here: the overflow of
top-20 to top-29 ranges from 0 to 99 tracks with changes that add no wire
to the congested area. Each setting was run once at four threads, where
the flow repeats exactly. A run of one setting at another thread count or
with another placement seed was not made.
