Release 1.4: stop on error as a metal-only ECO
==============================================

Release 1.4 adds CONTROL bit 1 (stop on error) to release 1.3's routed top
without touching a base layer. The fix's logic is three registers and eleven
gates, mapped onto spare cells of release 1.3, and only wires and vias
change. These runs decided how the touched nets are routed. Each is one
pass of ``eco/metal_edit.tcl``, ``eco/metal_route.tcl``, the splice and
``eco/metal_finish.tcl`` at four threads on release 1.3's final DEF, which
takes under a minute; the sign-off rows are one ``signoff run`` each.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what was routed
     - what it showed
   * - metal-1
     - the 36 touched nets with wires, every other net held as special
       wiring built from its path shapes
     - 8 router violations in the final check, all Metal2 spacing between a
       new wire and a held net, each at a minimum-area patch of the held
       net. The path shapes leave out the patches, so the router could not
       see them.
   * - metal-2
     - as metal-1, with each held net's patches added from the wire's
       decoded ``RECT`` entries
     - no router violation, antennas and wiring clean, slack as release
       1.3 (0.463 ns setup, 0.077 ns hold in the flow). The first complete
       result.
   * - metal-3
     - old wires kept: a net that lost a pin was trimmed back to its last
       junction, and the new pins of an old net were routed as a branch
       from its nearest old pin, then joined to it
     - 29 router violations and 12 wiring faults: dead ends, minimum area
       and shorts where trimmed wires passed over a pin that had moved to
       another net, and doubled vias where branches met their nets
   * - metal-4
     - old wires kept only for the 10 nets that gain pins, branches as in
       metal-3, the rest routed whole
     - 10 router violations, all at the joins of branches with their nets
   * - metal-5
     - metal-2 with the names of the new nets tidied, the build that
       ``make`` now makes
     - as metal-2

Keeping old wires would have confined the change to Metal1 to Metal3, the
layers that the new wires use. Routed whole, four of the touched nets
(``u_error_flags.errors[0]``, ``errors[2]``, ``u_ahb_regs.read_select[4]``
and ``u_sync_hold.sync_out``) and the two scan nets that the new flops cut
into lose Metal4 and Metal5 segments, so Via3, Metal4, Via4 and Metal5
change as well. The hold net's old route to the band control runs on
Metal5, and with the fix it must carry ``band_hold``, so a change of Metal5
could only have been avoided by reusing that wire with a new driver, which
the scripts do not do. The branch and trim variants were set aside.

Sign-off of the fixed top
-------------------------

The fixed top has its own configuration, ``signoff/rast_top_metal_eco.toml``,
with the locked top limits, a ``[frozen]`` table on release 1.3's final DEF
(keep base layers, pins, pin order, outline and clock tree; TopVia1 to
TopMetal2 unchanged) and goals of no cell added, removed, moved or resized
and at most 55 nets rerouted. Before the bench patch was written, a run of
the logic, timing and layout groups with the locked bench (l1) passed
structure, crossings (with the new synchronizer), equivalence with the
patched RTL, frozen, antenna, parasitics and slack in every mode, and
failed power and drop only because the locked bench's CONTROL read-back
check fails on the fixed top (see below). A run of the decks passed DRC and
LVS.

metal-6 was the first whole run with the patched bench, at commit 93b8bbd's
content. Every check passed but ``faults``, which caught three faults of
the project's own checks that did not work:

.. code-block:: text

   error used_spare_off_chain: the fault's build failed, which is no catch (...): the ahb spare flops of
         build/rast_top_metal_eco/final.v are all unused
   fail abstract_pin_moved: the command exited with 0 and did not print 'pin VDD differs'
   fail base_layer_changed: the command exited with 0 and did not print 'changed outside the allowed layers'

The off-chain fault took the first ``ahb_clk`` spare flop, which the fix
does not use. The mask and abstract checks named the GDS and abstract as
make prerequisites, so in sign-off's copy of the project, which lacks the
large built files, make rebuilt them (the whole top) and overwrote the
damaged file before the check read it. The fault now takes the used spare
and ties its own scan input low, and both checks read the built files as
they are (commits 06915cc and a96a8a6). metal-6 recorded its figures in
``runs/signoff.csv`` (``--record``).

.. list-table:: metal-6 against release 1.3 (top-50), sign-off's figures
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4 (metal-6)
   * - setup slack, ``func`` slow; ``shift`` slow
     - 0.321 ns; 7.645 ns
     - 0.321 ns; 7.641 ns
   * - hold slack, every mode (fast corner)
     - 0.070 ns
     - 0.070 ns
   * - cells added, removed, moved, resized; nets rerouted
     - (start)
     - 0, 0, 0, 0; 36
   * - signal wiring, router's total
     - 2,622,056 um
     - 2,625,024 um
   * - workload power with the engines
     - 39.86 mW
     - 39.87 mW
   * - static drop, top alone
     - 0.189%
     - 0.189%
   * - line and branch coverage; mutants all and control
     - 100%, 98.7%; 96.7%, 90.0%
     - 100%, 98.7%; 96.7%, 90.0% (survivors 16, 92 and 100)

The project's own checks on this build passed: floorplan targets with the
used spares as design flops, scan shift through all 24 chains (chains 18
and 19 of 478 flops, 23 of 98), four-state reset, bench monitors, setup
bench, flat timing with the engines (``func`` 0.321 ns setup and 0.070 ns
hold, ``shift`` and ``capture`` 7.641 ns), IR budget (0.0935%, 1.122 mV on
``VSS``, engine and top together), hand-off read-back (36 of 36 within
0.094 ns), the equivalence of the final netlist with the patched RTL (the
project's own proof: EQUIVALENT), release 1.3's digests (6 files), the
masks (nine changed, all allowed) and the abstract (286 pins and the
obstructions equal to release 1.3's).

The locked bench, unpatched, fails on the fixed top in every run at one
check, which writes ones to CONTROL and reads back:

.. code-block:: text

   ERROR cycle 219: read right after a write of ffffffff to 004 gives 00000003, expected 00000001

Bit 1 is a register bit in release 1.4, so that check cannot pass. The
patched bench expects 0x3 there and changes no other check of release 1.3.

metal-7, the whole run at a96a8a6 after those fixes, gave SIGNOFF PASS: 33
checks passed (``faults`` 7 of 7, ``record`` 19 of 19 against metal-6's
figures) and ``rebuilt`` had nothing to judge. Its figures equal metal-6's.
Commit f32f7e5 then changed the patched bench's bin overflow case, so that
the band's one overflowing append is its last; sign-off's bench check
passed all 16 runs on it, and the whole run was not repeated.
The release run below repeated it whole.

Release run
-----------

.. list-table::
   :header-rows: 1

   * - run
     - what was run
     - what it showed
   * - metal-8
     - ``make -j3 signoff`` from a fresh clone of f32f7e5, ``build/``
       linked to an empty folder
     - stopped after 3 seconds, before any stage: make had no rule for
       release 1.3's final DEF, which the fill stage writes beside its
       database, and the mapping needs. The development build never met it,
       since the file was already there. Commit abcb14e gives every such
       file (final DEF and netlist, abstract, the mapping's lists) a rule
       on the output that writes it, and changes nothing else.
   * - engine-23, metal-9
     - ``make -j3 signoff`` from a fresh clone of abcb14e, ``build/``
       linked to an empty folder, 2 h 43 min
     - SIGNOFF PASS for the engine (30 checks) and the fixed top (33
       checks, ``faults`` 7 of 7, ``record`` 19 of 19). Release 1.3's top
       rebuilt equal to its digests (6 of 6); every project check passed
       but the listed locked bench run, which failed its 12 runs at the
       CONTROL read-back as before, so the target ended in an error for that
       check alone. The final GDS, DEF and netlists of the engine, release
       1.3's top and the fixed top equal those of the development build
       (metal-7) by SHA-256.
   * - engine-24, metal-10
     - ``signoff run --release`` on the same build, each with its own
       ``--out``, beside the make target's own runs
     - SIGNOFF PASS at both levels (30 and 33 checks). At the release the
       fixed top's mutants stand at 29 of 30 and 18 of 20, survivors 16,
       92 and 100.

Excerpts of the release run (``make signoff`` log and the ``--release``
logs):

.. code-block:: text

   SIGNOFF PASS rast_engine: 30 passed; not applicable: frozen, macros, rebuilt, levels
   SIGNOFF PASS rast_top_metal_eco: 33 passed; not applicable: rebuilt
   PASS  frozen       9 of 9 items passed
   PASS  crossings    13 of 13 items passed
   PASS  mutants      2 of 2 items passed
   figures: ... power_mw=39.868 period_ns=8.68 setup_slack_ns=0.32081 hold_slack_ns=0.069712 ...
   scan shift: 24 of 24 chains pass, 71 spare flops off the chains
   chains of core_clk: 7, 476 to 478 flops, 0.4% apart
   flat timing func slow: worst setup slack 0.321 ns
   flat timing func fast: worst hold slack 0.070 ns
   flat timing shift slow: worst setup slack 7.641 ns
   IR budget PASS
   lef compare: PASS, header, 286 pins and the obstructions equal
   release digests: PASS: 6 files as recorded in runs/release_1_3_digests.csv
   mask compare: PASS: changed, all allowed: Metal1.drawing (8/0), Metal2.drawing (10/0), Via1.drawing (19/0),
     Via2.drawing (29/0), Metal3.drawing (30/0), Via3.drawing (49/0), Metal4.drawing (50/0), Via4.drawing (66/0),
     Metal5.drawing (67/0)
   window check proof: PASS
   equivalence: EQUIVALENT   (engine and fixed top final netlists)
   SIGNOFF FAIL rast_top_metal_eco (not signed off): 0 passed; failed: bench, gatesim   (locked bench, unpatched)

The hand-off read-back compared 36 level, mode and corner pairs, all within
0.174 ns, the largest difference 0.094 ns (engine setup, slow). ``make
handoff`` afterwards found nothing to build.

Sign-off under the lock's planned cells
---------------------------------------

The specification's lock now plans 18,000 cells for the engine and 13,000
for the top, where the limits had 36,000 and 26,000, so sign-off's size
check allows at most 27,000 and 19,500 cells, buffers and ties aside.
Commit 0e00ae6 takes the lock's limits, runs the exit criterion's band at 4
lanes in the bench monitor check (``workload_whole``, 512 runs in every
tile) and changes no RTL, constraint or layout script. Its layouts were
built by ``make all handoff`` into an empty build folder on a new machine.

.. list-table::
   :header-rows: 1

   * - run
     - what was run
     - what it showed
   * - engine-25
     - ``signoff run signoff/rast_engine.toml``, ``-j 4``, own ``--out``
     - SIGNOFF PASS, 30 checks; size 17,428 cells of at most 27,000
       (17,898 at synthesis); every figure as in engine-23
   * - metal-11
     - ``signoff run signoff/rast_top_metal_eco.toml``, ``-j 6``, own
       ``--out``, beside top-52
     - SIGNOFF PASS, 33 checks (``frozen`` 9 of 9, ``faults`` 7 of 7,
       ``record`` 19 of 19); size 15,022 cells of at most 19,500 (15,413
       at synthesis); setup 0.321 ns, hold 0.070 ns, 39.87 mW, mutants
       29 of 30 and 18 of 20, as in metal-9
   * - top-52
     - ``signoff run signoff/rast_top.toml`` on release 1.3's top as HEAD
       rebuilds it, ``-j 6``, own ``--out``
     - SIGNOFF PASS, 32 checks; size 15,048 cells of at most 19,500
       (15,442 at synthesis); figures as in top-50

``make check-bench-monitors-rast_top_metal_eco`` at 0e00ae6 passed, with
4,434 cycles a band at 4 lanes on ``workload_whole`` (17,736 cycle-lanes,
bound 20,800), every other run of the check as before. Release 1.3's
``make check-bench-monitors`` passed with 3,843 cycles a band on the locked
bench's workload, which costs 320 to 512 runs a tile at 4 lanes.

.. code-block:: text

   PASS  size         2 of 2 items passed   (engine-25, metal-11, top-52)
   17428 cells (at most 27000), buffers and ties aside; 18000 planned
   15022 cells (at most 19500), buffers and ties aside; 13000 planned
   15048 cells (at most 19500), buffers and ties aside; 13000 planned
   SIGNOFF PASS rast_engine: 30 passed; not applicable: frozen, macros, rebuilt, levels
   SIGNOFF PASS rast_top_metal_eco: 33 passed; not applicable: rebuilt
   SIGNOFF PASS rast_top: 32 passed; not applicable: frozen, rebuilt
   PASS lanes_4 +test=workload_whole: BENCH PASS, 4434 cycles a band at 4 lanes
