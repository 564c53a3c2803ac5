Layout runs
===========

Each row of ``runs.csv`` is one run of the layout flow that decided
something, from the first routed engine on. A run is named by its level and
number, and its record (last column) tells what it tried and what followed.
``signoff.csv`` holds the figures of the last recorded sign-off run of each
level, which sign-off's ``record`` check compares every later run with.

The columns are the stage that the run reached, the worst setup slack at the
slow corner (``wns_ns``), the total negative slack (``tns_ns``), the worst
hold slack over both corners (``hold_ns``), the total overflow of global
routing in tracks, the router's violation count after detailed routing
(``drc``), and the standard cell area with the utilization of the core. A
sign-off row gives sign-off's own slacks and figures on extracted
parasitics; the other rows give the flow's own, at the last stage reached.
The area column (``cell_area_um2``) holds standard cells only, at both
levels: the SRAMs and the engines' outlines are not in the top's figure.
Runs top-1, top-8 and top-9 logged cells and macros together, and the
macros' 3,300,895 um2 (the top floorplan's log line ``floorplan: cells
..., macros ...``) were taken off their figures. The utilization column
counts the macros, as the starting utilization does.
An empty field was not measured in that run.

.. list-table:: Records
   :header-rows: 1

   * - record
     - runs
     - what it decided
   * - ``engine_signoff.rst``
     - engine-1 to engine-4
     - the engine's first routed layout, and what sign-off found on it
   * - ``top_congestion.rst``
     - top-1 to top-5, top-18 and top-19, engine-7
     - the top's global-route overflow in the west column and store channels,
       and the wider west column that removed it
   * - ``top_grid.rst``
     - top-6 to top-8
     - the top's TopMetal1 pitch for its share of the static drop, and the
       routing capacity it costs
   * - ``top_signoff.rst``
     - top-9 to top-11
     - the top's whole sign-off runs and the repair margins they called for
   * - ``top_flat_timing.rst``
     - top-12 to top-17, engine-5 and engine-6
     - flat timing across the hierarchy, the engines' clock arrival against
       the top's, and the repair of the long store-to-dispatcher wires
   * - ``top_sram_clock.rst``
     - top-1
     - how the SRAM clock pins join the top's register tree
   * - ``equivalence.rst``
     - engine-7 and top-19
     - which registers sign-off's RTL comparison leaves to random runs, why
       the flow is not the cause, and their proof by the project's own
       equivalence check
   * - ``top_closure.rst``
     - engine-8 to engine-11, top-20 to top-33
     - the reset trees, the last global-route overflow, the frozen top
       core, and the release run of ``make signoff``
   * - ``outline_1_1.rst``
     - engine-12 to engine-16, top-34 to top-47
     - release 1.1's outlines, the top's global route without overflow,
       the engine's Metal4 pitch and the top's fences
   * - ``engine_recovery.rst``, ``top_recovery.rst``
     - (synthesis and benches)
     - release 1.1's RTL changes for area and power, with their evidence
   * - ``eco_range_error.rst``
     - eco-2 to eco-6 (level ``rast_top_eco``, release 1.2)
     - how the range error ECO's edits are taken, the window check's own
       synthesis and register, the fanout and port buffer fixes, and
       sign-off on the ECO'd top
   * - ``respin_1_3.rst``
     - engine-19 to engine-22, top-48 to top-51 (release 1.3)
     - the wire model and cell Liberty of the layout stages against
       sign-off's, the engine's hold margin before decap, the top's last
       global-route overflow, the window check's timing, and the release
       run
   * - ``metal_eco_1_4.rst``
     - metal-1 to metal-11 (level ``rast_top_metal_eco``, release 1.4),
       engine-23 to engine-25, top-52
     - how the touched nets of the metal-only fix are routed with every
       other wire held, why old wires are not kept, the masks that
       change, the sign-off runs of the fixed top, the release run and the
       sign-off runs under the lock's planned cells
   * - ``release_1_3_digests.rst``
     - (release 1.3's development build)
     - the SHA-256 of release 1.3's final DEF, GDS and netlists, which the
       fix starts from
   * - ``unit_accounting.rst``
     - (synthesis)
     - cells, area, registers and workload power of every unit at
       releases 1.0, 1.1 and 1.3, and the spare cells used by release 1.4

The figures come from the stage logs in ``build/LEVEL/`` (the lines
``slow corner: worst setup slack``, ``report_tns`` and the global router's
final congestion report) and from sign-off's ``report.json``.
