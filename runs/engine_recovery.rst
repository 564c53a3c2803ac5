Engine: area and power recovery for release 1.1
================================================

Release 1.0's engine synthesized to 19,765 cells (283,847 um2, 2,477
registers, 42.8% of the area in registers). We brought it to 17,898 cells
(253,880 um2, 2,199 registers) at ``LANES`` = 8 by changing the RTL alone,
with every port cycle for cycle as before, and its workload power from
7.83 mW to 7.36 mW. One step before the last, the engine was at 17,639
cells but drew as much power as release 1.0, and the last step trades 259
cells for the lower power. The cell counts are the first line
of ``build/rast_engine/synth_counts.txt`` after ``make rast_engine-synth``.
The changes follow the patterns of "A New Benchmark for the Appropriate
Evaluation of RTL Code Optimization", section "RTL-OPT Analysis:
Optimization Patterns": strength reduction, bit-width trimming, resource
sharing across cycles and registers that carry bits nobody reads.

Accounting
----------

We first synthesized each unit alone with the project's synthesis settings
(same library, cell exclusions, register policy and polarity), a clock on
its clock port and nothing else, and the glue as ``rast_engine`` with the
units as black boxes. The sums differ from the whole engine's count by the
buffers that the whole design needs.

.. list-table:: Units synthesized alone, release 1.0 and now
   :header-rows: 1

   * - unit
     - 1.0 cells
     - 1.0 area (um2)
     - 1.0 registers
     - now cells
     - now area (um2)
     - now registers
   * - setup
     - 2,500
     - 41,240
     - 446
     - 2,929
     - 41,105
     - 334
   * - sequencer
     - 2,444
     - 32,354
     - 230
     - 936
     - 17,516
     - 212
   * - lane, each of 8
     - 985
     - 10,610
     - 26
     - 970
     - 10,490
     - 26
   * - bitmap
     - 4,602
     - 82,307
     - 1,024
     - 4,602
     - 82,307
     - 1,024
   * - drain
     - 110
     - 3,496
     - 62
     - 110
     - 3,496
     - 62
   * - glue (``rast_engine.sv``)
     - 1,760
     - 36,556
     - 507
     - 1,083
     - 24,255
     - 359
   * - whole engine
     - 19,765
     - 283,847
     - 2,477
     - 17,898
     - 253,880
     - 2,199

What each unit spent in release 1.0 beyond what the number formats of the
specification and the model, and the ports, need:

- Setup. The 17 x 16 multiply-accumulate (about 1,120 cells, measured by
  taking it out) forms the four products that the formats need. Beyond it
  the setup held four pairs of direction copies (128 registers) that only
  fed the lane-step multiplies, a second along register that only held the
  sum for two cycles, the low ten bits of along less length, which equal
  those of along, and a constant adder for the pixel center's half step.
- Sequencer. Every run formed four products of its column and row with the
  directions (about 1,200 cells), although a run differs from the run
  before by a constant column step and a row from the row before by a
  constant row step. It also kept copies of its run and row counters for
  those products and carried the low ten bits of along less length.
- Lanes. The two 12-bit squares and the radius compare (about 620 cells a
  lane) are what the formats need, and folded or fused forms came out larger.
  Each lane added its step to the whole 29 and 30-bit run sums, although the
  step is below 2^19 and the bits above 21 only take a carry, and formed the
  low carry of along less length a second time.
- Bitmap. The 1,024 pixel flops, two gates a pixel for set, clear and the
  drain's clear, and the 32-to-1 read multiplexer. We found nothing beyond
  what the interface needs, and a write-mask form came out 69 cells larger.
- Drain. Nothing.
- Glue. Seven pairs of lane-step registers (266 registers), where the steps
  of lanes 2, 4 and 6 are the steps of lanes 1, 2 and 3 shifted, and six
  copies of the radius halves in E2 with the radius squarer on the E2 path,
  where the radius can be squared once in the setup.

Changes
-------

Each change is a commit of its own, in the order made.

.. list-table:: Changes, cells and evidence
   :header-rows: 1

   * - change
     - cells after
     - registers after
     - evidence beyond the bench
   * - run sums by column and row steps, and the port register takes the start
       point relative to the first run's first pixel
     - 18,837
     - 2,573
     - register set changes
   * - even lanes take the half lane's step shifted, and lane steps share the
       sequencer's direction copies
     - 18,487
     - 2,331
     - register set changes
   * - along and along less length share their low ten bits
     - 18,197
     - 2,291
     - register set changes
   * - the port register takes the pixel center's half step too, so the
       setup's constant adder goes
     - 18,163
     - 2,289
     - register set changes (port register contents)
   * - lanes add their steps to the low 22 bits and test the high bits by
       the carry
     - 18,024
     - 2,289
     - equivalence checker, netlist against the previous RTL, exit 0
   * - radius squared in the setup, loaded straight into the E3 copies
     - 17,740
     - 2,265
     - register set changes
   * - one adder for each run sum, with the row or column step selected
     - 17,729
     - 2,277
     - register set changes
   * - the setup's along register loads when the sum is formed
     - 17,639
     - 2,248
     - register set changes
   * - the setup forms the step from a row's last run to the next row's
       first run, so the sequencer's row registers go
     - 17,898
     - 2,199
     - register set changes

Every step passed all twelve runs of the engine bench in the simulator, the
placed layout's stage balance (every stage from 77% to 83% of the period)
and flop fanout (24 sinks at most), with positive setup slack at
placement. The first version of the step adders failed fanout: the sign
bits of the directions drove 44 and 37 sinks, and the first-run select
91, so the sign extension now comes from copies of the direction signs and
the selects are copied, each steering at most ten bits. Where the register
set changed, the locked bench and the mutants carry the proof.

Small edits move the synthesized count by up to about 150 cells either way,
so some tried changes did not pay: tile bounds by comparisons instead of
subtractions (+95 cells), one register for the high bits of the run sums
(+131 cells, -600 um2), and a fused or folded squarer in the lane (+4 and
+122 cells).

Power
-----

We rebuilt release 1.0's engine by the same flow from a clean checkout and
let sign-off's power check run on both routed layouts (typical corner, the
random run, no glitch power). Release 1.0 drew 7.83 mW. At 17,639 cells the
new engine drew 7.85 mW: its logic took 283 uW less, but its flops 93 uW
and its clock tree 207 uW more, the flops mostly in the sequencer's 78 row
registers and 24 select copies. The last change removes those registers and
half of the selects and brings the engine to 7.36 mW:

.. list-table:: Power by kind of cell, typical corner, random run (uW)
   :header-rows: 1

   * - cells
     - release 1.0
     - 17,639 cells
     - 17,898 cells
   * - flops
     - 3,468
     - 3,561
     - 3,267
   * - logic
     - 3,095
     - 2,812
     - 2,789
   * - clock tree
     - 1,164
     - 1,371
     - 1,207
   * - clock gates
     - 99
     - 102
     - 97
   * - total
     - 7,826
     - 7,846
     - 7,360

The clock trees differ by more than their sinks do, since the tree builder
chose other buffer sizes on the smaller outline, so about 0.1 mW of the
comparison rests on that.

Results
-------

.. list-table:: Release 1.0 and now
   :header-rows: 1

   * - figure
     - release 1.0
     - now
   * - cells at synthesis
     - 19,765
     - 17,898
   * - area at synthesis
     - 283,847 um2
     - 253,880 um2
   * - registers
     - 2,477
     - 2,199
   * - engine die from 58% starting utilization
     - 1,349.46 x 449.82 um
     - 1,281.42 x 427.14 um
   * - shortest stage at placement, slow corner
     - 82% (7.16 ns, e3)
     - 79% (6.85 ns, e3)
   * - most sinks of one flop after placement
     - 22
     - 23
   * - setup and hold slack, sign-off timing of the routed layout
     - 0.803 ns, 0.093 ns
     - 1.189 ns, 0.096 ns
   * - power, typical corner, random run
     - 7.83 mW
     - 7.36 mW
   * - line and branch coverage
     - 100% / 100%
     - 100% / 100%
   * - mutants caught, all / control
     - 29 of 30 / 20 of 20
     - 30 of 30 / 20 of 20

From the stage balance and fanout checks at placement::

   stage e1: 7.04 ns, 81% of 8.68 ns, from u_setup.e1_select_negated[0]$_DFF_PN0_ to u_setup.e1_accumulator[30]$_DFF_PN0_/D
   stage e2: 6.90 ns, 80% of 8.68 ns, from u_setup.e1_row_step_across[1]$_DFF_PN0_ to u_sequencer.g_copy[0].e2_across_copy[28]$_DFF_PN0_/D
   stage e3: 6.85 ns, 79% of 8.68 ns, from u_sequencer.g_copy[1].e2_along_copy[1]$_DFF_PN0_ to g_lane[7].u_lane.e3_along_magnitude[2]$_DFF_PN0_/D
   stage e4: 7.00 ns, 81% of 8.68 ns, from g_radius[1].e3_radius_squared_copy[4]$_DFF_PN0_ to u_bitmap.g_row[28].e4_pixels[22]$_DFF_PN0_/D
   stage balance: PASS
   flop fanout: 23 sinks at g_lane[5].u_lane.e3_across_magnitude[5]$_DFF_PN0_, limit 24, 0 of 2199 flops over

Sign-off's function checks on the last commit
(``signoff run signoff/rast_engine.toml --only design,bench,coverage,mutants``)::

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        15 of 15 items passed, 211 s
   PASS  coverage     3 of 3 items passed, 272 s
   PASS  mutants      2 of 2 items passed, 278 s
   figures: bench_record_latency=7 bench_lanes=8 bench_tile_cycles=128

Coverage reached 100% of lines and branches. All 30 mutants of the full
draw and all 20 of the control draw were caught. Two more were replaced as
proved equivalent: ``e0_length`` and ``e2_first`` without their reset, which
no output can see before their first load. On the routed layout, slack and electrical passed
with 1.189 ns of setup and 0.096 ns of hold slack.

What was not run
----------------

Sign-off ran only its function checks and, on the routed layout, slack,
electrical and power. DRC, LVS, static drop, gate-level simulation, the rtl
and equivalence checks of the layout and the project's scan and reset
checks were not run on the new engine, and the top was not rebuilt with its
smaller outline. The equivalence checker proved one change against the RTL
before it. For the changes that alter registers we tried a proof of the
netlist against the RTL before the change: against release 1.0 for the
first change and against the previous commit for the along register, and neither
gave an answer (stopped after 12 and 16 minutes), so neither is a pass. The specification's engine pipeline section still describes the E1
sums at the tile's first pixel and the E2 run products, and needs the forms
described here.
