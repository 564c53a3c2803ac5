Unit accounting at release 1.0
==============================

Cells, area and registers of every unit of both levels, from release 1.0's
RTL (commit dccc15a). The generator is ``make accounting`` (or
``make accounting-rast_engine`` and ``make accounting-rast_top``), which
writes ``build/accounting/LEVEL.csv`` and a ranked table beside it.

Method
------

Each level is synthesized again with the flow's own settings (slow corner,
the technology LEF for wire estimates, register policy ``keep``, same
polarity, the level's functional constraints), but with every module kept.
Logic is still optimised across module borders, and each cell is then put
into the module it came from, so the sum stays close to the flat count. Area
is the cells' Liberty area, and a register is a flip-flop or latch cell
(clock gates are not counted as registers).

.. list-table:: Kept hierarchy against the flat synthesis
   :header-rows: 1

   * - level
     - flat synthesis, cells
     - kept hierarchy, cells
     - difference
   * - engine
     - 19,765
     - 19,802
     - +37 (+0.19%)
   * - top, without SRAMs and engines
     - 16,968
     - 17,222
     - +254 (+1.50%)

Most of the top's difference is port buffers that a kept module gets: the
twelve SRAM wrappers alone hold 426 single buffers on their tied BIST pins.
