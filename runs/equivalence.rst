Equivalence: compare points left to random simulation
======================================================

Runs engine-7 and top-19, and the equivalence runs after them.

Sign-off's ``rtl`` check passed on both levels, but not by proof alone. It
left 1,279 of the engine's 7,476 compare points and 166 of the top's 14,063
to 64 random runs of 20,000 cycles, with notes such as::

   not a full proof: 1279 of 7476 compare points rest on 20000 random cycles
   (g_radius[0].e3_radius_squared_copy[10], ... and 1276 more)
   not a full proof: 166 of 14063 compare points rest on 20000 random cycles
   (u_setup.inverse_root[0], ... and 163 more)

Every undecided point is a register's next state. Outputs, clocks, resets
and all other registers were proved, and the ``equiv`` check proved every
register of the final netlists against the synthesized ones.

Causes
------

Each undecided register is fed by a product. The one exception is three
bits of the engine's column mask, where clamped bounds feed two shifts.

.. list-table:: Engine, engine-7
   :header-rows: 1

   * - registers
     - what feeds them
     - undecided
   * - ``u_bitmap.g_row[*].e4_pixels``
     - the lanes' two 12 x 12 squares, their sum and the radius compare
     - 1,024
   * - ``u_sequencer.g_copy[*].e2_along_copy``, ``e2_along_end_copy``,
       ``e2_across_copy``
     - run sums, two products of column or row and direction
     - 156
   * - ``u_setup.e1_accumulator``, ``u_setup.e1_across``
     - the setup's 17 x 16 multiply-accumulate
     - 59
   * - ``g_radius[*].e3_radius_squared_copy``
     - radius squared from three 6 x 6 products
     - 37
   * - ``u_setup.e1_column_mask`` bits 8 to 10
     - clamped column bounds and two shifts
     - 3
   * - total
     -
     - 1,279

.. list-table:: Top, top-19
   :header-rows: 1

   * - registers
     - what feeds them
     - undecided
   * - ``u_setup.newton_product``
     - norm times seed, then times seed again
     - 48
   * - ``u_setup.out_record`` bits 48 to 80
     - unit y and length fields, from the direction and length products
     - 33
   * - ``u_setup.square_sum``
     - squares of delta x and delta y
     - 26
   * - ``u_setup.length_high_s8``
     - the length product's first half
     - 26
   * - ``u_setup.inverse_root``
     - the Newton step's seed products
     - 17
   * - ``u_setup.unit_x_s8``
     - the direction product with its rounding
     - 16
   * - total
     -
     - 166

No point comes from merged or copied registers (registers keep their names,
and the ``_copy`` registers are the RTL's own), from scan or from clock
gates.

Synthesis builds each product as radix-4 digits or as rows of AND gates,
added up in one tree together with the sums and compares around it. The
check compares the netlist with its own reading of the RTL by a SAT sweep
with no hints, and in such a tree it finds no inner point to match, so the
registers behind it stay undecided. We tried three things to see whether
the flow was to blame:

- The check on the synthesized netlist alone, from a floorplan-only DEF
  with no scan, repair or clock tree, left 1,280 points, all in the same
  registers (three other column-mask bits and one more radius bit,
  which lie at the solver's limit). So layout adds nothing.
- The synthesis option that leaves out the rewrites hardest to prove gave
  the engine netlist byte for byte.
- The three 6 x 6 radius products are already built as AND rows, and 37 of
  their 48 bits are still undecided. So the choice of form would not help
  either, and synthesis has no setting to pick one anyway.

The flow therefore stays as it was. The engine keeps 19,765 cells and
0.23 ns of estimated setup slack at synthesis, and the top keeps 16,965
cells and 0.10 ns.

Proof by the project's own check
--------------------------------

The project's equivalence check is guided by the inner stages that
synthesis writes, and it proves the same netlists against the RTL:

.. list-table::
   :header-rows: 1

   * - level
     - netlist
     - result
     - time
   * - engine
     - stitched (``5_scan_stitch.v``)
     - equivalent
     - 6 s
   * - engine
     - final, after repair and routing (``final.v``)
     - equivalent
     - 6 s
   * - top
     - synthesized (``synth.v``, the same SHA-256 as top-19's)
     - equivalent, with the 12 SRAMs and 4 engines compared at their pins
     - 4 s

For the top this is combined with sign-off's ``equiv`` check, which proved
top-19's final netlist equal to that synthesized netlist.

Two faults in the check's script came to light on the way. It stopped at
the top's reference without a message, because the reference had no model
for the three SRAM cells. It also refused a final netlist, where a buffer
drives each ``scan_out`` bit. The script now reads the SRAMs' slow Liberty
on both sides, prints the reference log when that step fails, and turns
``scan_out`` into an internal wire of the netlist copy.

The check was seen to fail on two damaged netlists. In the engine's final
netlist, a NOR2 on ``g_lane[3].u_lane.e3_along_magnitude[5]`` inside a
square was changed to a NAND2. In the top's synthesized netlist, one on
``u_setup.seed_s4[1]`` in the Newton product was changed the same way.
Both were reported not equivalent, the engine's after about 6 minutes and
the top's after 9 s.

What remains
------------

Sign-off's ``rtl`` check still leaves the same 1,279 and 166 points to its
random runs. A rerun of ``rtl`` and ``equiv`` on engine-7's netlists gave
1,279 of 7,476 again, and ``equiv`` passed. They are proved only by the project's own check, as above.
The top's final netlist was not put through the project's check in this
work, because no routed top was built here, so for the top the chain rests
on sign-off's ``equiv``. ``make LEVEL-equivalence`` still checks only the
stitched netlist. To cover the final one it would need a target of its own.
