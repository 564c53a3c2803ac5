Top: area and power recovery in the RTL
=======================================

Release 1.0's top synthesized to 16,984 cells, 16,968 of them standard
cells beside the twelve SRAMs and four engines, with 3,746 registers. The
plan holds the top at 13,000 cells. We synthesized each unit of the top
with its hierarchy kept to see where the cells go, compared each with what
the specification's number formats and the interface need, and changed the
RTL largest first. The top now synthesizes to 15,185 cells (15,169 standard
cells) with 3,489 registers, so the plan's 13,000 is not reached.

Accounting
----------

The table comes from one synthesis of the top with every unit kept as a
module of its own, so the units do not share logic across their ports and
the sum (17,010 standard cells before, 15,301 after) is a little above the
flat figures. Area is standard cells in um2 and leaves out the SRAMs.

.. list-table:: Units before (release 1.0) and after
   :header-rows: 1

   * - unit
     - cells
     - area
     - registers
     - spent beyond need at release 1.0
   * - setup
     - 9,362 / 8,534
     - 136,401 / 122,266
     - 1,243 / 1,076
     - widths for any 16-bit input; zero bits of the normalized operands
       in the products; a second pass field for a rectangle's corner
   * - dispatcher
     - 2,994 / 2,624
     - 65,626 / 60,043
     - 964 / 900
     - 13 unread record bits in each output register; feedback choices
       on counts, queue entries and fetch fields; 9-bit counts
   * - binner (without SRAMs)
     - 1,645 / 1,221
     - 35,360 / 32,399
     - 515 / 507
     - a feedback choice on every fill count; entry bits 15:14
   * - band_writer
     - 1,017 / 1,017
     - 17,110 / 17,110
     - 192 / 192
     - nothing found
   * - prim_store (without SRAMs)
     - 606 / 560
     - 15,459 / 13,941
     - 256 / 230
     - 13 unread record bits in each capture register
   * - read_port (without SRAMs)
     - 462 / 462
     - 12,410 / 12,410
     - 209 / 209
     - nothing found
   * - prim_rx
     - 448 / 447
     - 12,277 / 12,266
     - 209 / 209
     - nothing found
   * - ahb_regs
     - 232 / 191
     - 5,834 / 5,490
     - 93 / 93
     - 32 feedback choices on the read data
   * - band_ctrl
     - 191 / 191
     - 4,109 / 4,109
     - 59 / 59
     - nothing found
   * - error_flags
     - 25 / 25
     - 620 / 620
     - 10 / 10
     - nothing found
   * - glue, reset synchronizer, hold synchronizer
     - 28 / 29
     - 381 / 388
     - 4 / 4
     - nothing found

Setup's five multipliers (squarer, Newton product, Newton step, direction,
length) take about 5,300 of its cells after the change, measured by
replacing each in turn with a plain exclusive-or. Each already serves both
cycles of a primitive but the Newton step, which runs in one stage while the
direction and length products keep their pair busy. The register floor is
the record's own storage: four output registers of 115 bits in the
dispatcher, two capture registers of 115 bits beside the store, 384 fill
count bits in the binner and five primitives in flight in setup.

Changes
-------

.. list-table:: Changes, each checked on its own
   :header-rows: 1

   * - change
     - flat cells
     - evidence
   * - setup widths held to the clipping window (differences of 16 and 15
       bits, a 30-bit squared length), zero bits of the scaled operands left
       out of the products, the seed's constant top bit, the Newton step as
       one product
     - 16,984 to 16,101
     - top bench, setup bench
   * - unread record bits (hy and bit 127) out of the dispatcher's output
       registers and the store's capture registers; bin entry bits 15:14 out
       of the bin capture registers
     - 16,101 to 15,972
     - top bench
   * - one clock gate for each binner fill count
     - 15,972 to 15,614
     - equivalence proof
   * - clock gates for the dispatcher's counts, queue entries and fetch
       fields
     - 15,614 to 15,352
     - equivalence proof
   * - a rectangle's box corner carried in setup's difference registers;
       length rounding added to the high half
     - about 0 (124 registers and 5,100 um2 fewer)
     - top bench, setup bench
   * - a clock gate for the register file's read data
     - 15,352 to 15,294 (with the change above)
     - equivalence proof
   * - dispatcher counts sized from the lanes (8 bits at 8 lanes, 9 at 4)
     - 15,294 to 15,171
     - top bench, 4-lane workload
   * - setup reads the y coordinates at 16 bits again, for the record and
       the box (see below)
     - 15,171 to 15,185
     - top bench, setup bench

A proof is the equivalence checker on the synthesized top against the RTL
just before the change, registers free and scan held off, which passed each
time in under a minute. The widths, the dropped bits and the shared
registers change the register set, and outside the clipping window setup's
result was never specified, so those changes rest on the benches: every run
of the top bench with the dispatcher's stall monitor bound (12 runs, the
band count bench through 65,537 bands and the 4-lane workload), and the new
setup bench, which checks setup alone against the model for 20,000 random
primitives inside the window and fails on a Newton step that keeps too few
product bits.

A routed layout of the 15,171-cell netlist failed sign-off's structure
check::

   FAIL  structure    6 of 7 items passed, 21 s
           fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": prim_data[30], prim_data[31], prim_data[62], prim_data[63]

Setup had taken ``sy`` and ``ey`` at the 14 bits that the window needs, so
the top two bits of each on the stream went unread. Setup now takes them at
16 bits and forms the box's y values and the record's ``sy`` at 16 bits, as
the record's fields are, and only the arithmetic stays trimmed. This costs
21 registers and 14 cells.

The first trimmed setup failed the top bench in every run but the flash
one. Its Newton step cast the product to the 17 bits it keeps, which sizes
the product itself to 17 bits before the shift. The setup bench found the
same fault, and the product is now cast to 28 bits first.

Results
-------

.. list-table:: Release 1.0 and after
   :header-rows: 1

   * - figure
     - release 1.0
     - after
   * - cells, flat synthesis
     - 16,984
     - 15,185
   * - standard cell area, um2
     - 306,223
     - 280,318
   * - registers
     - 3,746
     - 3,489
   * - clock gates
     - 49
     - 97
   * - synthesis estimate of the layout at 8.68 ns
     - met with 0.21 ns to spare
     - met with 0.08 ns to spare
   * - band time at 8 lanes (FIGURE band_cycles)
     - 2,386 cycles
     - 2,386 cycles
   * - read latency
     - 4 cycles
     - 4 cycles

The flow was then run from the floorplan to fill on the final netlist
(``make rast_top-fill``, 4 min 29 s) in the frozen floorplan. Its own
timing reports, against the same stages of release 1.0's build:

.. list-table:: Layout, release 1.0 and after
   :header-rows: 1

   * - figure
     - release 1.0
     - after
   * - after placement, slow corner, worst setup slack
     - 0.912 ns
     - 0.884 ns
   * - after placement, worst hold slack, slow and fast
     - 0.233 ns, 0.100 ns
     - 0.122 ns, 0.100 ns
   * - after the ECO stage, slow corner, worst setup slack
     - 0.471 ns
     - 0.528 ns
   * - after the ECO stage, worst hold slack, fast corner
     - 0.107 ns
     - 0.105 ns
   * - utilization after placement
     - 53.0%
     - 52.6%
   * - global routing overflow before detailed routing
     - 2 tracks on 2 edges
     - 6 tracks on 6 edges
   * - detailed routing violations
     - 0
     - 0
   * - total wire length
     - 2.82 m
     - 2.64 m

On that layout, ``signoff run signoff/rast_top.toml --only
structure,crossings,slack`` passed all three checks, with every mode and
corner on extracted parasitics::

   PASS  slack        48 of 48 items passed, 83 s
   figures: period_ns=8.68 setup_slack_ns=0.71588 hold_slack_ns=0.09406

Release 1.0's sign-off (top-32) had 0.538 ns of setup slack and 0.114 ns
of hold slack.

Sign-off's power check on the same layout needs the engine's sign-off
report, so the engine's power check ran first (``signoff run
signoff/rast_engine.toml --only power``, 7.83 mW, as at release). The top's
check then passed with ``power_mw=8.0496`` for the top's cells and SRAMs on
the workload run, and it notes that the engines' own power is not in that
figure. Release 1.0 gave 39.5 mW with the engines, which less four engines
at 7.83 mW leaves about 8.2 mW for the same part. That comparison is by
subtraction across two runs, so the saving of some 2% is an estimate.

Sign-off's function checks on the final RTL (``signoff run
signoff/rast_top.toml --only lock,design,bench,coverage,mutants``) passed:
line coverage 100.0%, branch coverage 98.5%, mutants 96.7% of all and
90.0% of control, with the same two control survivors as release 1.0
(92, the stall's ``rec_ready`` term, and 100, the acknowledge's reset).
``make check-reset-rast_top`` passed with all five control outputs known
after reset.

Not run
-------

Sign-off's layout, electrical, IR, DRC and LVS checks were not run on the
new layout, and neither were its rtl, equiv and gatesim checks, the scan
shift simulation or the flat timing script. The equivalence checker was not
run on the changes that alter the register set. The run table was not
extended with this layout.

Open
----

Setup still carries ``hy`` through four pass stages and its output
register (60 registers), and the store keeps it, although no unit reads it
after the store. The specification's Record section places ``hy`` in bits
104:93, so it stays until that section changes. The plan's 13,000 cells
would need a change of architecture, such as fewer records in flight or a
narrower record.
