KOWARI-RAST design review
=========================

Before design work the plan was reviewed against the requirements alone, by
working concrete cases through it and recomputing its budgets. A second
review then went through the ports, the clock crossings and the resets of the
specification's first draft. Every row below is a case that failed, with its
severity, the fix that the specification now holds and the test or run that
covers it. Rows DR-1 to DR-13 come from the first review and rows DR-14 to
DR-18 from the second. Rows DR-19 to DR-23 come from a third review, of the
changes made in implementation (record latency 7, coefficients that travel
with the runs in place of two banks, the shared multipliers of setup and the
engine, and the stream and register rules of the second review). It found
the other changes sound, including the drain timing by count, records of
four runs back to back, the band budget at latency 7 and the clear
handshake's timing. Row DR-24 comes from a fourth review, of release 1.1's
area and power changes (run sums by steps, lane steps shared between lanes,
lane adders on the low bits, coefficients loaded straight from E1, setup
widths held to the clipping window, record bits dropped past the store,
counts sized from the lanes and the new clock gates). It worked those cases
against the model in simulation at 8 and 4 lanes and found them sound; it
did not time them. Rows DR-25 to DR-30 come from a fifth review, of the plan
of release 1.2's range error ECO before the patch was written. It ran the
window test's RTL against the window's formula over every 16-bit coordinate
at twelve half-sizes (9.4 million vectors, no mismatch), found the setup
widths hold at the largest half-size, and found the four-bit clear and merge,
the new synchronizer and the pairs that can set the bit sound. Rows DR-31 to
DR-42 come from a sixth review, of the plan of release 1.3's re-spin before
the layout work (24 scan chains, spare cells, decap, hy dropped after the box,
the technology LEF's wire model). It read the plan against the requirements,
the documents, the top's floorplan, scan and constraint scripts and the top
synthesized from HEAD's RTL, worked the spare cover and the wire model's
figures from the floorplan and the technology LEF, and measured wire
capacitance on a development build's routed engine. It ran no layout flow,
no sign-off check and no simulation. It found the constraints sound for the
moved ``ahb_clk`` chain, since all three modes take the last scan port as
the register file's chain, and found no reader of record bits 104:93 past
the store. Rows DR-43 to DR-48 come from a seventh review, of the plan of
release 1.4's stop on error as a metal-only ECO, before the ECO work. It read
the plan against the requirements, the RTL, the interface and specification,
the constraints, the sign-off configuration and release 1.3's routed netlist,
DEF and sign-off timing tables, and worked each error's timing against the
band start from the RTL. It ran no layout flow, no sign-off check and no
simulation. It found the band hold logic and the read-back of bit 1 exact
against the RTL, the spare flops' resets and scan enables right, no net near
the fanout limit, and at least 4.9 ns of setup slack at the band start, off
the top's worst path.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Engine 3 is still painting a heavy tile 31 of band n when engine 0
       takes tile 0 of band n+1. Its rows, tagged only with tile and row,
       land about 300 cycles later in band n's bitmap buffer, which the
       formatter has not read yet. A slow formatter that still holds band
       n-1 causes the same overwrite.
     - high
     - Band n+1 starts only when its bitmap buffer is free. Every command
       and every drained row carries the buffer bit that the band writer
       uses.
     - Top bench, back-to-back bands with a heavy last tile and a slow
       formatter, bitmaps compared with the model.
   * - DR-2
     - A round flash at (256, 256) with radius 80 has a squared length of 0,
       so its direction is (0, 0) and every pixel of its 10 x 10 box tests
       inside. It paints 100 pixels instead of about 80, and a model with
       the same formula agrees with the RTL.
     - high
     - A zero-length primitive gets the direction (1.0, 0) and length 0. The
       model checks itself against a floating-point geometric reference.
     - Flash cases in the engine and top benches, and the model's geometric
       check.
   * - DR-3
     - With 256 runs in every tile, the two engines on even tiles finish
       together in every round. Sharing the even macro row by row stretches
       both drains to about 62 cycles and keeps the pair in step, which
       loses 240 cycles against a margin of 232 (about 2,620 cycles a band).
     - high
     - The band writer grants a macro to one engine for a whole 32-row
       drain. The pair collides once and then stays 32 cycles apart, about
       2,410 cycles a band.
     - Sustained throughput run (band cycles figure) at the chosen lane
       count.
   * - DR-4
     - With one set of coefficient registers, a new record overwrites the
       direction, bounds and polarity while the previous record's last
       runs are still in flight. Waiting for them costs 3 cycles a
       primitive, 768 cycles a band at 32 primitives a tile.
     - high
     - Each pipeline stage loads the record's coefficients as its first run
       enters, and they travel with the runs, so records follow each other
       with no gap. The plan's two banks were dropped in implementation,
       since they needed an interlock for records of few runs.
     - Engine bench, back-to-back short primitives of alternating shape and
       polarity, checked bit-exact and for their cycle count.
   * - DR-5
     - At 16 lanes the drain and the turnaround do not shrink, so the exit
       workload takes 8 x (128 + 32 + 8) = 1,344 cycles against
       20,800 / 16 = 1,300.
     - high
     - ``LANES`` is 4 or 8. Going to 16 needs a drain that overlaps
       painting and a fresh review.
     - Sustained throughput run at the chosen lane count.
   * - DR-6
     - Behind a two-stage reset synchronizer the register file is still in
       reset at the first ``ahb_clk`` edge after ``ahb_rst_n`` rises. A
       write in that cycle is lost but answered OKAY.
     - high
     - The register file takes ``ahb_rst_n`` directly, since the fabric
       releases it synchronously to ``ahb_clk``, and its release is timed
       as a recovery check within the AHB input budget.
     - Top bench reset run, with a write and its read-back in the first
       cycle after ``ahb_rst_n`` rises, and a stream beat and a formatter
       request in the first cycle after the core reset ends.
   * - DR-7
     - In a band of 300 primitives the 257th finds no store slot and
       ``prim_ready`` falls. The band can only close with its last-in-band
       beat, which waits behind the stall, so only a reset recovers. A
       wrapping index would overwrite record 0 instead.
     - high
     - Primitives past the 256th are dropped with ``prim_ready`` high and
       set a sticky store-overflow error. The band closes as usual.
     - Top bench overflow run, 300 primitives and then a normal band, with
       the error bit and both bitmaps checked.
   * - DR-8
     - With the store in the west column, the width adds up to 784.48 + 30
       + 1,364.6 + 416.64 + 30 = 2,625.7 um of a 2,637 um side. That leaves
       11 um for the dispatcher's registers, the 128-bit record trunk and the
       band writer.
     - high
     - Each store buffer is a facing pair in the strip north or south of the
       engine stack, and the west column is about 400 um wide.
     - First top floorplan and placement, with the utilization and channel
       scripts.
   * - DR-9
     - With about 0.85 ns of register overhead at the slow corner, clamp
       (about 1.9 ns) and squarer (6.8 ns) in one stage need 9.55 ns
       against 8.42 ns. A clamp stage of its own is about 2.75 ns, well
       below the 5.21 ns that the 60% rule asks.
     - high
     - The clamp shares its stage with the lane add and the magnitudes (E3),
       the squares with the sum and compare (E4), and the heavy per-record
       multiplies move to E1 with strength reduction in E2. The run sums
       are shared by the lanes.
     - Placed timing at the slow corner and the stage-balance script on the
       placed engine.
   * - DR-10
     - With one coefficient copy for each pair of lanes, a direction bit
       feeds two products in each of two lanes, about 40 gate inputs
       against the limit of 24.
     - medium
     - The run products are formed once and each lane has its own offset
       registers. A coefficient that still fans out is copied until each
       copy drives at most 24 sinks, and the copies carry keep attributes.
     - Fanout script on the placed engine.
   * - DR-11
     - The engine outline was sized before scan insertion. Its 3,000 flops
       grow by 14.5 um2 each in the swap, 43,500 um2 in all, so an outline
       sized at 58% places at about 66%.
     - medium
     - The outline counts every flop as a scan flop, and the top's side is
       derived again from it.
     - Utilization script after the scan swap, in CI.
   * - DR-12
     - A vertical trace 6,000 lines long, seen from a band 1,000 lines below
       its start, ends at +5,000 pixels. That is 80,000 sixteenths, outside
       the signed 16-bit stream coordinates.
     - medium
     - The parser clips every primitive to the band widened by its
       half-size plus one pixel, and the model rejects a coordinate outside
       that window.
     - Model test that a clipped long trace paints the same band as the
       whole trace, and a bench assertion on the input range.
   * - DR-13
     - The record's fields took 107 bits and the end point needs 32 more.
       Without it E1 has to rebuild the bounding box from length times
       direction, a 6.8 ns multiply and an add, and the dispatcher cannot
       count a record's runs.
     - medium
     - The record holds the first and last pixel column of the bounding box
       (20 bits), 127 bits in all.
     - Engine bench long diagonal cases and the stage-balance script.
   * - DR-14
     - The formatter releases band n while band n+1 is already finished.
       ``fmt_band_valid`` stays high without a break, so the formatter cannot
       tell where band n+1 begins, and a request just after the release can
       be answered from either band.
     - high
     - ``fmt_band_valid`` falls exactly two cycles after a release, for at
       least one cycle. Requests from the cycle after a release until it
       rises again get no data.
     - Top bench, back-to-back bands with the next band finished before the
       release.
   * - DR-15
     - A core reset between the two beats of a primitive leaves the receiver
       expecting beat 0 while the parser sends beat 1. Every later pair is
       then read with its beats crossed, and the stream never recovers.
     - high
     - A new input, ``prim_first``, marks beat 0 of the first primitive of
       every band. After a core reset the receiver discards beats until it
       sees it.
     - Top bench reset run, core reset between the beats of a primitive.
   * - DR-16
     - Dropping every primitive past the 256th also drops the end of the
       band when the last-in-band flag comes on a null pair as the 257th
       pair or on a later shape. The band never closes and the block hangs
       as in DR-7.
     - high
     - An excess shape is dropped but its last-in-band flag is kept. A null
       pair takes no index and never sets the error.
     - Top bench full256 case, with 256 shapes and a closing null pair,
       and with a dropped shape that ends the band.
   * - DR-17
     - With a toggle handshake for the error clear, a register reset returns
       the register side's toggle to zero while the core keeps its own copy.
       After an odd number of clears the two differ, and the core clears the
       errors that nobody asked to clear.
     - medium
     - The clear is a four-phase request and acknowledge on levels that
       rest at zero. The error bits are held in the core and kept over a
       register reset.
     - Top bench, clears before and during a register reset with errors
       set.
   * - DR-18
     - A read needs ``ahb_hreadyout`` low in its first data-phase cycle. If
       every AHB input is registered before any decoding, that wait can
       only start a cycle late, so the read completes at once with data not
       yet fetched.
     - high
     - The address phase is decoded before the data-phase registers. Reads
       take one wait state and writes none, and a selected IDLE or BUSY
       transfer gets a zero-wait OKAY.
     - Top bench, register accesses back to back and with IDLE transfers
       between them.
   * - DR-19
     - The specification still gave the planned record latency of 5, the
       stage timing of run ``j`` and two coefficient banks, while the engine
       and ``rast_pkg`` have latency 7. A bench written from the document
       would check the wrong timing.
     - medium
     - The specification's stage table, latency and band budget now follow
       the engine as built.
     - Engine bench record latency figure against ``RECORD_LATENCY``.
   * - DR-20
     - A record with ``gl < gf`` or with columns that miss its tile has no
       runs, so the next record could enter one cycle later and overwrite
       the shared multiply-accumulate of E1.
     - low
     - Such records lie outside the engine's contract, and the engine
       still walks at least one run in each of four rows for them.
     - Engine bench random sweeps include records that miss their tile.
   * - DR-21
     - The record latency figure depends on the record measured. A
       whole-tile record, or one that starts in a later group, gives 128 or
       4.
     - low
     - The figure is defined on a record with one run in each of rows 0
       to 3.
     - Engine bench latency run, on the latency case of that shape.
   * - DR-22
     - If the engine took new records by count after a drain, an engine
       that lost the bitmap macro for 32 cycles would paint the next tile
       into rows it has not drained yet.
     - low
     - The engine takes no command until the drain's last row has been
       handed over, which follows ``row_ready``.
     - Engine bench runs with random ``row_ready`` stalls, and the top
       workload, whose first round collides on a macro.
   * - DR-23
     - A parser that raises ``prim_first`` on a beat 1 after a core reset
       puts the receiver out of step for good. Every later pair is built
       from halves of two, and bands close at random with no error.
     - low
     - The receiver checks ``prim_first`` in step, sets a sticky framing
       error on a mismatch, and restarts at a misplaced ``prim_first``,
       closing the band before it.
     - Top bench framing run, and the model's framing case.
   * - DR-24
     - Two comments give the wrong cycle for coefficients that no longer
       travel with the runs: the engine setup's along sum loads one cycle
       before the other coefficients (a + 3 against a + 4), not two, and the
       radius-squared copies' source can change no earlier than the end of
       a + 8. The behaviour is correct; the specification states it rightly.
     - low
     - The comments are corrected with the next RTL change, since release
       1.1's RTL is frozen and signed off.
     - A probe of the load cycles with records accepted in cycles 4 and 20.
   * - DR-25
     - The range error cannot be tested as planned. The top bench has all
       twelve of its runs, reads case errors as three bits and fails on any
       case with an out-of-window shape, and the model rejects such a shape,
       so no case can hold one and mutants of the window test survive.
     - high
     - Patches to the model, the case writer and the bench in a copy. Range
       cases at every window edge, and range tests folded into the locked
       runs.
     - ``make eco-model-test eco-cases``, and the ECO configuration's bench
       and mutants.
   * - DR-26
     - ``ahb_hwdata[3]`` becomes read, but in release 1.1 it has no port
       buffer, so the new clear logic would sit on the port. The top's
       configuration also lists it as an unread input, which no longer
       matches.
     - medium
     - The ECO gives the port its buffer, and the ECO configuration drops
       it from the unread inputs.
     - The ECO configuration's structure and electrical checks.
   * - DR-27
     - Joining the new flops to their siblings' reset, tie and scan enable
       nets breaks the fanout limit of 8. The reset leaf of ``errors[2]``
       and the tie of ``clear_mask[0]`` already have 8 sinks, and 107 of 110
       core reset leaves are full.
     - medium
     - A full leaf is left for the nearest leaf of the same tree at the same
       depth with room, or a branch of the same buffers from the lowest net
       with room, and each tie is a cell of its own.
     - The ECO configuration's electrical check.
   * - DR-28
     - The plan said a read three ``ahb_clk`` cycles after the band becomes
       readable always shows bit 3, but a clear written during a core reset
       may remove a range error raised in the first 24 cycles after the
       release.
     - low
     - The plan and the interface state that the clear and reset rules
       hold for bit 3 as for the other bits.
     - The range tests of a core reset alone in the ECO bench.
   * - DR-29
     - The plan placed the setting of bit 3 one stage early (first stage
       into the third, where it is S1 into S2).
     - low
     - The wording follows the RTL.
     - None needed beyond the documents.
   * - DR-30
     - The plan left the documents of release 1.1 unchanged, so the ERROR
       register, the stream's out-of-window text, the specification's model
       note and the chain sizes describe the old block.
     - low
     - The interface, the specification and the integration notes describe
       release 1.2.
     - The documents of release 1.2.
   * - DR-31
     - Existing pins cannot keep release 1.1's places. The top's floorplan
       puts every pin with the pin placer inside a region of its edge, and
       nothing holds a pin's place. The scan region runs from 1,387.6 to
       1,597.6 um, and release 1.1's 44 scan pins already span it (1,388 to
       1,597 um), so the placer must spread 50 pins over it and moves every
       one. The stream pins took 1,300 to 1,357 um of a region from 1,237.6
       um, a choice of the placer's cost, which a new netlist can change.
     - high
     - The floorplan places release 1.1's 278 pins from a table that
       ``scripts/pin_table.py`` wrote from release 1.1's DEF, and the six new
       scan pins by hand just north of the scan pins (1,598.1 to
       1,602.3 um), in chain order.
     - A comparison of every pin of release 1.1's floorplan, built from
       5de1fd4, with release 1.3's at the floorplan and after placement: all
       278 match in layer, box and edge. It is not repeated in CI.
   * - DR-32
     - A chip team that takes release 1.3 finds no list of what changed at
       the edge. ``scan_in[20]`` and ``scan_out[20]`` now belong to a
       ``core_clk`` chain, so a chip constraint that still times them
       against ``ahb_clk`` is wrong in ``func``, the tester's chain map and
       lengths change (chains 16 to 22 about 485 flops, 23 the register
       file's), the ports grow from 21 to 24 bits and pins are added.
     - medium
     - The integration notes have a table of what release 1.3 changes at the
       block's edge and in its base layers, with the chain map, the chain
       lengths, the longest load (550 x 40 ns = 22.0 us against 34.04 us)
       and the new pins.
     - ``make check-handoff`` on the functional SDC of each corner
       (``scan_in[20]`` on ``core_clk``, ``scan_in[23]`` on ``ahb_clk``),
       and the scan shift check's chain lengths on the final netlist.
   * - DR-33
     - About 2% of the top's cells cannot put a spare group within 150 um of
       every logic cell. Discs of 150 um need at least about 27 groups for
       the west column (690 x 2,555 um less the bins) even at an ideal
       packing, 7 for the band writer's band, 6 for the store channels, 4
       for the bitmap channels and 1 for the read port, about 45 in all.
       At the engine's group of 13 spare cells and 4 ties that is about 765
       cells, 4.9% of 15,541, and at the 120 um that the placement builds to
       about 1.6 times that. 2% is about 310 cells, 18 groups. In a 40 um
       bin channel no group fits beside the capture fence, so a capture
       register at the channel's middle is about 146 um from the nearest
       place for one. The engine meets both (24 groups, 408 cells, 2.3%).
     - high
     - The 150 um rule stays, and the group make-up became a setting of
       each level. The top's group holds one cell of each kind with its
       ties (12 cells), the engine's keeps two NAND2, NOR2 and inverters
       (15 cells). The specification gives the top's share from the cover
       and says why it misses 2%.
     - The spare report of each level's placement in the release 1.3
       trial run with the spare trees: engine 20 groups, 300 cells, 1.7%
       of its synthesized cells, and top 71 groups, 856 cells, 5.5% of its
       synthesized cells, farthest logic cell 145.4 um.
   * - DR-34
     - A spare flop cannot be given a reset or a scan enable by metal
       alone. Its ``RESET_B`` is tied high and its ``SE`` low, but the core
       reset tree and the ``scan_en`` tree are built in groups of eight
       loads, and 107 of 110 core reset leaves were full at release 1.1
       (DR-27). Joining a flop to a leaf, or hanging a spare buffer on one,
       breaks the kit's fanout limit of 8 or the tree's balance, the same
       fault that the plan avoids for the clock.
     - high
     - The spare flops' ``RESET_B`` and ``SCE`` hang on buffer trees of
       their own in the base layers (``spare_reset``,
       ``spare_ahb_reset``, ``spare_scan_enable``), fixed like the reset
       trees and fed from the net that feeds the level's own tree, so no
       net passes 8 loads. A metal-only ECO rewires only ``D``, ``SCD``
       and ``Q`` and the chain neighbours' ``SCD``.
     - The spare check of the placement stage and the spare report in the
       release 1.3 trial run with the spare trees (engine through fill,
       top through detailed routing): every spare flop on its trees, at
       most 8 loads a net (engine 5 and 5 buffers, top 62, 39 and 2). The
       trial metal-only ECO is still to run.
   * - DR-35
     - Release 1.2's range error ECO, whose cell kinds the plan copies,
       added 4 of its 7 flops on ``ahb_clk`` (the register file's chain
       went from 93 to 97 flops: clear mask and the range synchronizer).
       Every spare flop of the plan is on ``core_clk``, so that ECO could
       not be repeated in metal.
     - medium
     - Each top group within 150 um of an ``ahb_clk`` register carries two
       more flops on ``ahb_clk``, reset by ``ahb_rst_n`` through their own
       tree, and the procedure stitches them into chain 23.
     - The spare report lists spare flops by clock: 4 on ``ahb_clk`` in
       the release 1.3 trial run with the spare trees, where sign-off's
       crossings check passed on the top's routed netlist. The
       trial ECO of DR-34 with an ``ahb_clk`` flop is still to run.
   * - DR-36
     - The metal-only ECO procedure leaves out what base layers forbid. The
       top mends antennas with diode cells, and rerouted long nets break
       the rule again, but a diode is a base-layer change. Repair that
       resizes or buffers changes them as well, so hold, also on the new
       scan hop in ``shift``, can only be mended with spare buffers. Fill
       and decap must stay in place. A chain one flop longer changes the
       tester's patterns.
     - medium
     - The specification's procedure fixes antennas by layer changes only,
       runs no resizing repair, keeps fill and decap, and names the
       ``[frozen]`` table: keep base_layers, pins, outline and clock_tree
       (not logic), with layers Metal1 to Metal5 and Via1 to Via4.
     - The trial ECO's sign-off configuration: frozen, antenna and hold in
       every mode.
   * - DR-37
     - Decap may break the kit's Metal1 spacing (M1.b). The integration
       notes and the flow's fill comments record that the kit's decap
       cells broke it beside some cells, and the sign-off decks warn of it.
       The engine with decap was checked only by the router's checker,
       which does not run the kit's deck.
     - medium
     - Decap goes in before detailed routing, so the router works around
       it. The engine's sign-off DRC with decap ran clean (engine-19)
       before the top took decap.
     - Sign-off's DRC on both levels in the development and release runs
       (engine-19, engine-20, top-49 and the release run).
   * - DR-38
     - The final netlist leaves decap out while the GDS holds it, so a chip
       that runs LVS or power on the hand-off netlist misses about 10,000
       decap cells an engine (9,999 in the engine trial).
     - low
     - The hand-off netlist leaves decap and fill out, as physical cells
       without signal pins, and the integration notes say so and that an LVS
       or power flow at the chip takes the cells from the DEF or GDS.
       Sign-off's LVS, which reads the layout, passed with decap.
     - Sign-off's LVS on both levels with decap (engine-19, engine-20,
       top-49), and the integration notes.
   * - DR-39
     - The technology LEF's wire figures are not what sign-off's extraction
       uses. Sign-off takes wire resistance and capacitance from the flow's
       extraction rules and only the via resistance from the LEF. The LEF's
       area and edge terms give 0.089 to 0.093 fF/um on Metal2 to Metal5,
       with no coupling, where the platform model has 0.169, 0.183, 0.166
       and 0.086 fF/um and a routed engine extracts to 0.150 fF/um (nets
       over 50 um). Its wire resistance on Metal2 is 0.52 ohm/um against
       2.54. Placement, the clock tree and global routing would read wires
       about 40% light, so repair leaves slew and setup short and the tree's
       latency, the engine pins' delay buffers and hold move after routing,
       while the margins of 0.3 ns and 20% were set for the old model.
     - high
     - The layout sessions set the LEF's figures and then read the
       extraction rules, so estimates and extraction take wire resistance
       and capacitance from the rules, as sign-off does, and only the cut
       resistance comes from the LEF. Read in the other order, the engine's
       placement read 0.33 ns more slack. The gap that remained came from
       the cell Liberty, and the layout stages now read sign-off's.
     - The plan's run record table (flow slack after placement, clock tree,
       global and detailed routing against sign-off's, both levels) and a
       per-layer table of model against extracted capacitance.
   * - DR-40
     - A spare cell's output has no net, so the workload's activity cannot
       cover it: 12 pins a group, about 540 to 900 pins at the top. The
       power check needs the activity of 95% of the pins.
     - low
     - Every spare output drives a net of its own without loads, named
       after the cell (``spare_g07_nand2_1_out``), so the workload records
       activity on it.
     - The routed netlists of both levels in the release 1.3 trial run
       with the spare trees hold a net on every spare output. Sign-off's power check on the top with its spares is
       still to run.
   * - DR-41
     - The specification's record table and the model still put ``hy`` in
       bits 104:93, and the model's tests decode it, while the setup now
       writes zero there, so the store keeps a different record than
       release 1.2's. The setup bench masks the bits, so nothing checks them.
     - low
     - The specification says that setup writes zero into bits 104:93 and
       127. The model's record keeps ``hy``, since the locked engine cases
       carry it in their commands to show that the engine ignores it, and
       the setup bench's generator clears the bits, so the bench compares
       all 128 bits against zero there.
     - The setup bench, which failed on 1,501 of 2,000 records when the
       expected records kept ``hy``, and the model's tests on every case
       file.
   * - DR-42
     - Synthesis of HEAD's top keeps the setup's output register for bits
       104:93, twelve flops with D on the tie-low net beside the one of bit
       127. After the swap they are scan flops on the chains that serve no
       function (about 760 um2).
     - low
     - The setup's output register leaves out bits 104:93 and 127, and its
       record port gives them as zero.
     - Synthesis register count of ``u_setup.out_record`` (115 bits), and
       the equivalence of the final netlist with the RTL.
   * - DR-43
     - ERROR bit 0 is set by band n-1 and the host writes a clear. Band n's
       last primitive overflows a bin before the core applies that clear,
       so the clear removes the new error too. Band n starts with bit 1 set
       and no read of ERROR shows the error. A clear pending across a core
       reset does the same to the first band. The plan's promise that an
       errored band is never started cannot be proved.
     - high
     - No metal-only change lets a clear tell an old error from a new one.
       The interface and specification state the guarantee the design
       gives (no band starts in a cycle in which an error bit is set) and
       the host's rule that keeps the stronger one (clear only while no
       band is pending).
     - The interface's Hold and stop on error section, the specification's
       proof, and the top bench's ``stop_clears`` run.
   * - DR-44
     - A clear that leaves no bit set starts the errored band in the next
       cycle. ``ahb_rst_n`` alone drops bit 1 while the error bits stay
       set, so the errored band starts within three cycles. A clean band
       that only waits for a bitmap buffer is held by a later band's error.
       The plan gave none of these outcomes.
     - medium
     - The interface states each outcome, and that only a core reset
       discards an errored band, losing a finished band that the formatter
       has not read as well.
     - The top bench's ``stop_clears``, ``stop_ahb_reset`` and
       ``stop_core_reset`` runs.
   * - DR-45
     - A write that swaps bits 0 and 1 (0b10 to 0b01) crosses in two
       synchronizers. If the bit being set resolves one ``core_clk`` edge
       later than the bit being cleared, neither holds for one cycle, and a
       band held on an error starts. Simulation of the RTL never shows it.
     - medium
     - Stated as a freedom in the interface, with the host's rule (write
       0b11 first, then the target). One crossing for both bits would need
       new logic, not a metal fix.
     - The interface's Where requests meet table. Not simulated: the
       bench's clocks give both synchronizers the same edges.
   * - DR-46
     - The project's scan shift and floorplan checks fail every chain that
       holds a ``spare_*`` flop, and run on the pre-ECO stages, so they
       never see the fixed top's chains. Their chain-end rule matches only
       ``*first_stage*``, so a spare first stage at a chain end would pass
       them.
     - medium
     - Both checks run on the fixed top's final netlist and DEF, read the
       used spare flops from the ECO's list, take them as design flops and
       add the new first stage to the chain-end rule.
     - ``make checks-rast_top_metal_eco``, with the faults
       ``used_spare_off_chain`` and ``synchronizer_first_stage_at_chain_end``
       of ``signoff/rast_top_metal_eco.toml``.
   * - DR-47
     - The plan takes ``ahb_hwdata[1]`` as unread and on sign-off's list of
       unread inputs. It feeds the clear of ERROR bit 1 through the port
       buffer ``input22523`` (net ``net22524``), and the list holds bits 4
       to 31 only.
     - low
     - The mapping takes the port's buffered net, and the list stays as it
       is.
     - ``eco/spare_map.py`` (a port's single buffer is followed), and
       sign-off's structure and timing checks on the fixed top.
   * - DR-48
     - The plan's ``[frozen]`` table has no ``layers`` line, so no check
       reads which wiring layers must stay.
     - low
     - ``layers`` names the thick metals and their vias, which must not
       change, and a layer-by-layer GDS comparison lists the masks that do.
     - Sign-off's frozen check, and ``make check-masks`` with the fault
       ``base_layer_changed``.
