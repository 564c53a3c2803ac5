Unit accounting
===============

Cells, area, registers and workload power of every unit of both levels, for
release 1.0's RTL (commit dccc15a). ``make accounting`` made every figure
below (``make accounting-rast_engine`` and ``make accounting-rast_top`` for
one level). It writes ``build/accounting/LEVEL.csv`` and the ranked table
``build/accounting/LEVEL.txt``. From a fresh clone with an empty build
folder it took 1 min 22 s, the engine's placement for the top's synthesis
views included, and gave the same files as the working build.

Method
------

Each level is synthesized again with the flow's own settings (slow corner,
the technology LEF for wire estimates, register policy ``keep``, same
polarity, the level's functional constraints), but with every module kept
and built on its own, with the ports of its text. Each cell therefore belongs
to the module whose RTL made it. Area is the cells' Liberty area, and a
register is a flip-flop or latch cell, so clock gates are not counted as
registers. A unit is a child instance of the level's top, with its variants
merged, and the cells directly in the top are its glue. At the top the SRAM
wrappers, clock gates and synchronizers form one unit wherever they sit, the
macros are listed by type, and each engine counts with the engine's own
totals.

We first kept the hierarchy with logic optimised across the borders, which
came within 0.2% of the flat engine. It moved the lanes' squares and compares
into the bitmap module, though, so the lanes showed 2,469 cells and the
bitmap 9,528, against 8,600 and 4,593 when each module is built alone. Per
unit figures need the strict borders, and they cost a little more area.

.. list-table:: Kept hierarchy against the flat synthesis
   :header-rows: 1

   * - level
     - flat synthesis
     - kept hierarchy
     - difference
   * - engine
     - 19,765 cells, 2,477 registers
     - 20,156 cells, 2,477 registers
     - +391 cells (+1.98%)
   * - top, without SRAMs and engines
     - 16,968 cells, 3,746 registers
     - 17,035 cells, 3,754 registers
     - +67 cells (+0.39%), +8 registers

The engine's difference is logic that can no longer be shared or simplified
across a module border, since no constant passes one. Lane 0's step, for
example, is the constant bias, and its lane is still built like the others.
The top's eight extra registers capture bits 15:14
of the bin entries, which are always zero and which the dispatcher never
reads. The flat synthesis removes them.

Power is taken at the typical corner (1.20 V, 25 C) with OpenSTA, from the
kept-hierarchy netlist and the activity of the run that sign-off's power
check uses: the engine bench's random run and the top bench's workload run.
That run is simulated on the same netlist with the kit's cell models and no
delays, and its VCD gives every cell pin its activity. The top's simulation
runs its engines as RTL. The bench passed on both netlists. No wire
capacitance, clock tree or repair buffer is in these figures.

Engine
------

.. list-table:: rast_engine, ranked by area (power from the random run)
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
     - registers
     - power (mW)
   * - ``engine_lane``, 8 instances
     - 8,600
     - 89,884 (31.2%)
     - 208
     - 3.102 (46.5%)
   * - ``engine_bitmap``
     - 4,593
     - 82,282 (28.6%)
     - 1,024
     - 0.594 (8.9%)
   * - ``engine_setup``
     - 2,574
     - 41,813 (14.5%)
     - 446
     - 0.306 (4.6%)
   * - glue in ``rast_engine``
     - 1,763
     - 36,940 (12.8%)
     - 507
     - 0.439 (6.6%)
   * - ``engine_sequencer``
     - 2,518
     - 33,235 (11.6%)
     - 230
     - 2.152 (32.3%)
   * - ``engine_drain``
     - 108
     - 3,487 (1.2%)
     - 62
     - 0.075 (1.1%)
   * - engine
     - 20,156
     - 287,641
     - 2,477
     - 6.668

Ranked by power, the order is the lanes, the sequencer, the bitmap, the glue,
setup and the drain. Every lane has 1,075 cells, 11,236 um2 and 26
registers, since each is built once. Their power runs from 0.381 mW (lane 0)
to 0.392 mW (lane 3).

``engine_lane``
  The lane holds what the formats need, 12-bit magnitudes and two 12-bit
  squares compared with the 24-bit radius squared, and the specification's
  4,096 bound keeps it there. It also adds its step to the 29- and 30-bit run
  sums, which is the price of sharing those sums. It spends most in power,
  because a lane loads and squares its magnitudes in every run, also when its
  pixel lies outside the box and in every rectangle run, whose result is the
  mask alone. Holding the squarer inputs in those runs would save power. How
  much depends on the workload's share of such runs, which was not measured.

``engine_bitmap``
  The 1,024 pixel flops are what the requirements fix. The rest, about 3,600
  cells, sets and clears pixels by mask, clears a row as it is read and
  selects the row for the drain. The 32 row clock gates keep its power at
  0.59 mW although it holds 41% of the engine's registers.

``engine_setup``
  The four products of a record share one multiplier over four cycles, so the
  arithmetic is close to the minimum. Beyond it, 128 registers are four copies
  of the lane directions, kept for the fanout limit of 24, and 29 hold the
  along sum while the multiplier forms the next product.

Glue in ``rast_engine``
  The west port register (127 flops) holds the 115 record bits that the
  engine reads, leaving out ``hy`` and bit 127, with the tile, group span and
  valid bit. Most of the rest is 266 registers of lane steps, 19 bits along
  and across for lanes 1 to 7, which travel with the runs so that a new record
  can load while the last runs of the previous one are in flight. Another 48
  registers are two copies of the radius squared, one for each group of four
  lanes, and 36 are the radius halves with their copies for the three
  partial products.

``engine_sequencer``
  The run sums of the first pixel are formed once a run from small products
  of the column and row, which is already strength-reduced. Of its 230
  registers, 176 are two copies of the along, along-end and across sums, one
  for each four lanes. These sums and their adders change in every run, which
  makes the sequencer the second consumer of power with 12% of the area.

``engine_drain``
  The east port needs its 32-bit row register with tile, row index and band,
  and the drain adds only its row counter and select. It spends nothing
  beyond the interface.

Top
---

.. list-table:: rast_top, ranked by area (power from the workload run)
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
     - registers
     - power (mW)
   * - ``rast_engine``, 4 instances
     - 80,624
     - 1,150,562 (49.4%)
     - 9,908
     - 26.672 (82.7%)
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist``, 4
     - 4
     - 372,722 (16.0%)
     - 0
     - 0.258 (0.8%)
   * - ``RM_IHPSG13_1P_512x32_c2_bm_bist``, 4
     - 4
     - 318,880 (13.7%)
     - 0
     - 0.494 (1.5%)
   * - ``RM_IHPSG13_1P_512x16_c2_bm_bist``, 4
     - 4
     - 181,237 (7.8%)
     - 0
     - 0.026 (0.1%)
   * - ``setup``
     - 9,343
     - 136,426 (5.9%)
     - 1,243
     - 1.175 (3.6%)
   * - ``dispatcher``
     - 2,985
     - 65,187 (2.8%)
     - 964
     - 1.573 (4.9%)
   * - ``binner``
     - 1,630
     - 35,053 (1.5%)
     - 515
     - 0.186 (0.6%)
   * - ``band_writer``
     - 1,022
     - 17,012 (0.7%)
     - 192
     - 0.279 (0.9%)
   * - ``prim_store``
     - 601
     - 15,346 (0.7%)
     - 256
     - 0.076 (0.2%)
   * - ``read_port``
     - 450
     - 12,200 (0.5%)
     - 209
     - 0.295 (0.9%)
   * - ``prim_rx``
     - 444
     - 12,167 (0.5%)
     - 209
     - 0.289 (0.9%)
   * - wrappers, 65 instances
     - 137
     - 4,269 (0.2%)
     - 50
     - 0.347 (1.1%)
   * - ``band_ctrl``
     - 191
     - 4,113 (0.2%)
     - 59
     - 0.376 (1.2%)
   * - ``ahb_regs``
     - 187
     - 3,672 (0.2%)
     - 49
     - 0.135 (0.4%)
   * - ``error_flags``
     - 23
     - 522 (0.0%)
     - 8
     - 0.053 (0.2%)
   * - glue in ``rast_top``
     - 22
     - 160 (0.0%)
     - 0
     - 0.000
   * - top standard cells
     - 17,035
     - 306,126
     - 3,754
     - 4.784
   * - top with SRAMs and engines
     - 96,442
     - 2,317,383
     - 13,654
     - 32.232

The area is cell area, so the engines count at their cells and not at their
outlines. Ranked by power, the engines lead, then the dispatcher, setup, the
bitmap SRAMs, ``band_ctrl``, the wrappers, ``read_port``, ``prim_rx``,
``band_writer``, the store SRAMs, ``binner``, ``ahb_regs``, ``prim_store``,
``error_flags``, the bin SRAMs and the glue. The wrappers are 49 clock gates
(0.187 mW), three synchronizers with 48 flops (0.145 mW), the reset
synchronizer and the twelve SRAM wrappers, each with a tie-high, a tie-low
and the OR gate of its macro enable.

``setup``
  The arithmetic runs at the specification's widths (17-bit differences, the
  34-bit squared length, the Newton step and the final products), with each
  multiplier serving two stages. Beyond the arithmetic, 508 registers carry
  127 bits of record fields and tags beside it at S2, S4, S6 and S8, and 128
  more are the output register. These 636 flops are about 23% of its area.
  They are the cost of a nine-stage pipeline with a primitive every second
  cycle.

``dispatcher``
  Its four 128-bit output registers (512 flops) sit by the engines' west
  edges, as the floorplan asks. They hold every record bit, ``hy`` and the
  zero bit 127 included, which no engine reads, so 52 flops and their wires
  across the top serve nothing. Each engine also has a two-entry queue of
  14-bit bin entries and its drain and wait counters. The output registers
  load with every record sent, which makes it the top's largest consumer.

``binner``
  Its 384 fill-counter flops are two sets of 32 six-bit counters, one for
  each side of the double buffer, and six bits is the least that holds 0 to
  32. The 64 capture registers beside the four bin macros include the 8
  spare bits above, and the dispatcher reads only the 32 of the buffer that
  it owns.

``band_writer``
  Write data and address registers sit beside each of the four bitmap macros
  (128 and 36 flops), so every macro input leaves a register by its pins.
  Only the two macros of one buffer take a band at a time, so half of them
  hold data for the buffer that is not being written.

``prim_store``
  The 256 capture registers are one 64-bit register beside each store macro.
  The dispatcher reads one buffer at a time, so 128 of them serve a band.

``read_port``
  The fixed 4-cycle read needs the 64-bit output register and capture
  registers beside the macros. Capturing beside all four macros takes 128
  flops, where a band is only ever read from two, so 64 of them hold the
  other buffer's data.

``prim_rx``
  A primitive carries 64 + 28 used bits, and the receiver holds up to three
  beats, two 65-bit queue slots with their ``prim_first`` bit and a 64-bit
  beat 0 register, 194 flops. A slot that holds beat 1 keeps 36 zero bits.
  The queue is there for the registered ``prim_ready``.

``band_ctrl``
  It holds the 16-bit band count and its 16-bit Gray copy that BAND_COUNT
  needs, with the buffer state. It has no clock gate, so its 59 flops take
  the clock in every cycle, and it uses twice the power of ``binner``,
  whose 515 flops are gated. The band counts change once a band.

``ahb_regs``
  The 32-bit read data register and the decode of five registers are what
  AHB-Lite asks for. The 22-bit synchronizer of the core's status, errors and
  Gray count is counted with the wrappers.

``error_flags``
  Three sticky bits, their clear mask and the handshake, with nothing spare.

Glue in ``rast_top``
  19 buffers on the wiring between the units, a tie, an AND gate and an
  inverter.

Power against sign-off
----------------------

.. list-table:: Workload power at the typical corner (mW)
   :header-rows: 1

   * - part
     - this accounting
     - sign-off at release 1.0
   * - engine, random run
     - 6.67
     - 7.83
   * - top standard cells
     - 4.78
     - 7.39, of which 2.40 in the clock tree
   * - twelve SRAMs
     - 0.78
     - 0.78
   * - top with four engines
     - 32.23
     - 39.47

The sign-off figures are those of engine-10 and top-32, as the integration
notes give them (section Workload power). Sign-off, too, counts each engine
with its own random run. The accounting comes to 85% of sign-off's engine
and 82% of its top, because it reads the synthesized netlist without wires.
To check that, the engine was laid out here through fill with the release's
scripts, its final netlist was simulated in the same random run, and OpenSTA
gave it 6.91 mW without parasitics and 8.13 mW with the flow's extracted
parasitics. The routed netlist's clock tree, scan flops and buffers add
0.24 mW to the synthesized one, and its wires add 1.22 mW. Sign-off's own
extraction gives 7.83 mW. At the top the clock tree alone is 2.40 mW of the
difference. The SRAMs agree to the 0.01 mW that the notes give, since their
power comes from their pin activity alone. The unit shares are therefore
shares of cell power, and a unit with long wires, such as the dispatcher's
record buses, is worth more than its share here.

What was not run
----------------

No figure comes from a routed top. The engines' power under the top's
workload was not taken, since the top counts them with their own run as
sign-off does. The activity has no glitches, as the simulation has no
delays. The fast and slow corners were not taken for power. The routed
engine check above was run by hand, and ``make accounting`` does not repeat
it.

Release 1.1
-----------

``make accounting`` on the RTL of release 1.1 (commit ed32b25, the same
script and settings) gives the figures below. Power is again the cell power
of the synthesized netlist in sign-off's workload runs, at the typical
corner, so it compares with the release 1.0 figures above and not with
sign-off's.

.. list-table:: Engine, release 1.0 and 1.1
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
     - registers
     - power (mW)
   * - lanes (8)
     - 8,600 -> 8,368
     - 89,884 -> 87,157
     - 208 -> 208
     - 3.102 -> 3.088
   * - bitmap
     - 4,593 -> 4,584
     - 82,282 -> 82,300
     - 1,024 -> 1,024
     - 0.594 -> 0.594
   * - setup
     - 2,574 -> 3,127
     - 41,813 -> 42,617
     - 446 -> 334
     - 0.306 -> 0.265
   * - glue
     - 1,763 -> 1,160
     - 36,940 -> 25,304
     - 507 -> 359
     - 0.439 -> 0.454
   * - sequencer
     - 2,518 -> 947
     - 33,235 -> 17,785
     - 230 -> 212
     - 2.152 -> 1.734
   * - drain
     - 108 -> 108
     - 3,487 -> 3,487
     - 62 -> 62
     - 0.075 -> 0.075
   * - engine
     - 20,156 -> 18,294
     - 287,641 -> 258,649
     - 2,477 -> 2,199
     - 6.668 -> 6.209

.. list-table:: Top, standard cells, release 1.0 and 1.1
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
     - registers
     - power (mW)
   * - setup
     - 9,343 -> 8,522
     - 136,426 -> 121,997
     - 1,243 -> 1,076
     - 1.175 -> 1.098
   * - dispatcher
     - 2,985 -> 2,586
     - 65,187 -> 59,096
     - 964 -> 900
     - 1.573 -> 0.997
   * - binner
     - 1,630 -> 1,180
     - 35,053 -> 31,191
     - 515 -> 507
     - 0.186 -> 0.149
   * - band writer
     - 1,022 -> 1,016
     - 17,012 -> 16,975
     - 192 -> 192
     - 0.279 -> 0.279
   * - store
     - 601 -> 558
     - 15,346 -> 13,892
     - 256 -> 230
     - 0.076 -> 0.069
   * - read port
     - 450 -> 450
     - 12,200 -> 12,200
     - 209 -> 209
     - 0.295 -> 0.295
   * - stream receiver
     - 444 -> 445
     - 12,167 -> 12,167
     - 209 -> 209
     - 0.289 -> 0.289
   * - register file
     - 187 -> 145
     - 3,672 -> 3,298
     - 49 -> 49
     - 0.135 -> 0.049
   * - top standard cells
     - 17,035 -> 15,323
     - 306,126 -> 281,360
     - 3,754 -> 3,489
     - 4.784 -> 4.092

The sequencer's run sums, formed by additions instead of products, and the
dispatcher's gated counts and narrower output registers saved the most
power. The lanes, which square both distances of every lane on every run,
masked lanes included, still take half the engine's cell power, and the
bitmap's 1,024 flops a third of its area; neither changed. The engine's
setup grew by 553 cells while losing 112 registers, since it now forms the
run and row steps that the sequencer multiplied before.

Release 1.3
-----------

``make accounting`` at b73bada, whose sources of the RTL, constraints and
flow are those of release 1.3 (commit f3f3a8f), gives the figures below in
51 s for both levels. The stage outputs that the accounting reads (each
level's ``synth.v``, synthesis counts, ``final.odb`` and ``final.def``, and
the engine's placed views) came from the development build, which the
record Release 1.3 digests shows to be what f3f3a8f builds, and they were
held with make's ``-o`` so that nothing was built again. The tables went to
a scratch folder (``ACCOUNTING=``) rather than into the build. Both
workload runs passed (``BENCH PASS``).

The engine's figures are those of release 1.1 in every unit, since its RTL
changed only in comments since then: 18,294 cells, 258,649 um2, 2,199
registers and 6.209 mW. Its flat synthesis has 17,898 cells and 2,199
registers, so the kept hierarchy adds 396 cells (+2.21%).

.. list-table:: Top, release 1.1 and 1.3
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
     - registers
     - power (mW)
   * - setup
     - 8,522 -> 8,800
     - 121,997 -> 122,115
     - 1,076 -> 1,016
     - 1.098 -> 1.073
   * - dispatcher
     - 2,586
     - 59,096
     - 900
     - 0.997
   * - binner
     - 1,180
     - 31,191
     - 507
     - 0.149
   * - band writer
     - 1,016 -> 1,021
     - 16,975 -> 17,024
     - 192
     - 0.279
   * - store
     - 558
     - 13,892
     - 230
     - 0.069
   * - read port
     - 450
     - 12,200
     - 209
     - 0.295
   * - stream receiver
     - 445
     - 12,167
     - 209
     - 0.289
   * - wrappers, 114 instances
     - 187
     - 5,848
     - 52
     - 0.441
   * - ``band_ctrl``
     - 191
     - 4,113
     - 59
     - 0.376
   * - register file
     - 145 -> 152
     - 3,298 -> 3,434
     - 49 -> 51
     - 0.049 -> 0.055
   * - error flags
     - 29
     - 657
     - 10
     - 0.067
   * - glue in ``rast_top``
     - 25
     - 181
     - 0
     - 0.000
   * - top standard cells
     - 15,323 -> 15,624
     - 281,360 -> 281,917
     - 3,489 -> 3,435
     - 4.092 -> 4.089
   * - top with SRAMs and engines
     - 88,812
     - 2,189,353
     - 12,231
     - 29.693

Rows with one figure did not change or have none recorded for release 1.1.
The setup took in the window check of release 1.2's range error, 278 cells
more, and carries 60 registers fewer, since ``hy`` is dropped after the box
and the output register leaves out ``hy`` and bit 127. The register file
and the error flags hold ERROR bit 3, and its synchronizer makes the fourth
``sync_2ff`` among the wrappers (97 clock gates, four synchronizers with 50
flops, the reset synchronizer and the twelve SRAM wrappers). The band
writer's RTL has not changed since release 1.1, and its five extra cells
were not traced. The top's flat synthesis has 15,442 cells and 3,435
registers, so the kept hierarchy adds 182 cells (+1.18%).

Sign-off's workload power of release 1.3 is 7.82 mW for the engine
(engine-20) and 39.86 mW for the top with its engines (top-49), as the
integration notes give them (section Workload power). This accounting comes
to 79% and 74% of them, against 85% and 82% at release 1.0. Besides the
wires and the clock tree, the accounting now also leaves out the spare
flops (20 in each engine and 74 at the top), which are clocked in sign-off's
figures. How much of the wider gap each of them makes was not measured.

Spare cells and decap
~~~~~~~~~~~~~~~~~~~~~

Spare cells, the buffers of the spare trees and decap are added by the
layout flow, so the accounting counts them from each level's final DEF and
in no unit. A spare cell is one named ``spare_gNN_KIND_K``. The other
``spare_*`` cells are the trees' buffers and repeaters.

.. list-table:: Layout additions of release 1.3
   :header-rows: 1

   * - level
     - spare cells
     - spare area (um2)
     - tree buffers
     - decap
   * - engine
     - 300 in 20 groups (1.68% of the flat synthesis), 20 registers
     - 3,665
     - 10 (279 um2)
     - 10,063 cells, 118,408 um2
   * - top
     - 822 in 68 groups (5.32%), 74 registers
     - 11,485
     - 118 (1,918 um2)
     - 160,498 cells, 2,017,420 um2

.. list-table:: Spare cells by kind at release 1.3 (placed, and every one left)
   :header-rows: 1

   * - kind
     - cell
     - engine
     - top
     - expected use by release 1.4 (top)
   * - ``sdfrbpq``, on ``core_clk``
     - ``sg13g2_sdfrbpq_1``
     - 20
     - 68
     - 2
   * - ``ahb_sdfrbpq``, on ``ahb_clk``
     - ``sg13g2_sdfrbpq_1``
     - none
     - 6
     - 1
   * - ``nand2``
     - ``sg13g2_nand2_1``
     - 40
     - 68
     - 2
   * - ``nor2``
     - ``sg13g2_nor2_1``
     - 40
     - 68
     - 4
   * - ``inv``
     - ``sg13g2_inv_1``
     - 40
     - 68
     - 2
   * - ``a21oi``
     - ``sg13g2_a21oi_1``
     - 20
     - 68
     - 2
   * - ``o21ai``
     - ``sg13g2_o21ai_1``
     - 20
     - 68
     - 0
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - 20
     - 68
     - 1
   * - ``xor2``
     - ``sg13g2_xor2_1``
     - 20
     - 68
     - 0
   * - ``buf``
     - ``sg13g2_buf_1``
     - 20
     - 68
     - 0
   * - ``tie_lo``
     - ``sg13g2_tielo``
     - 60
     - 204
     - 0
   * - all
     -
     - 300
     - 822
     - 14

No spare is used at release 1.3.

Release 1.4
~~~~~~~~~~~

Release 1.4's stop on error is a metal-only fix on release 1.3's top, so
every unit keeps release 1.3's cells, area and registers, and only the
spare counts change. ``make accounting-rast_top`` with the fix's list of
used spares (``build/rast_top_metal_eco/reports/spare_use.txt``, written
by the fix's mapping; ``SPARE_USE=`` names another list or none) gave 14
used and 808 left of the top's 822 spare cells, in the mix that the fix's
plan expected (the last column above). By kind: two core flops and one
``ahb_clk`` flop, four NOR2, two each of NAND2, A21OI and inverter, and
one MUX2; no O21AI, XOR2, buffer or tie cell. The engine uses none. By
group: seven cells of g08, three each of g42 and g45 and one of g07, the
four groups by the register file (integration notes, Release 1.4).

.. code-block:: text

   kind           cell               placed  used  left  area um2
   sdfrbpq        sg13g2_sdfrbpq_1       68     2    66    4318.3
   ahb_sdfrbpq    sg13g2_sdfrbpq_1        6     1     5     381.0
   a21oi          sg13g2_a21oi_1         68     2    66     616.9
   buf            sg13g2_buf_1           68     0    68     493.5
   inv            sg13g2_inv_1           68     2    66     370.1
   mux2           sg13g2_mux2_1          68     1    67    1233.8
   nand2          sg13g2_nand2_1         68     2    66     493.5
   nor2           sg13g2_nor2_1          68     4    64     493.5
   o21ai          sg13g2_o21ai_1         68     0    68     616.9
   tie_lo         sg13g2_tielo          204     0   204    1480.6
   xor2           sg13g2_xor2_1          68     0    68     987.0

A list that names no spare of the DEF fails the target. A list that named
``spare_g08_nor2_3``, which does not exist, failed it:

.. code-block:: text

   unit accounting: FAIL: used spare spare_g08_nor2_3 is no spare cell of build/rast_top/final.def

The spares' power is not in these tables, since they are not in the
kept-hierarchy netlist. No figure here comes from a routed netlist, as
before.
