Release 1.2: the range error ECO
================================

Release 1.2 adds the range error (ERROR bit 3) to release 1.1's routed top as
a functional ECO, with release 1.1's RTL and layout scripts left as they are.
The plan, the edit method and the size of the change are in
``eco/README.rst``. These runs decided how the edits are made. Each is one
``make rast_top_eco`` at four threads from release 1.1's routed database
(``build/rast_top/10_eco.odb``), judged by the ECO stage's own timing after
detailed routing, on extracted parasitics at the slow and fast corners.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - edits from
     - cells added
     - setup, slow (ns)
     - hold, fast (ns)
   * - eco-1
     - the patched RTL synthesized whole, every gate matched against the
       database
     - (8,780 gates unmatched, not applied)
     -
     -
   * - eco-2
     - the changed registers only, window check synthesized alone with no
       timing budget, tested straight into the empty flag's S2 register
     - 332
     - -4.816
     - 0.104
   * - eco-3
     - as eco-2, with the window test registered beside the differences
       (``outside_s1``) and the window check taken from the whole synthesis
     - 319
     - -3.538
     - 0.104
   * - eco-4
     - as eco-3, with the window check synthesized alone against its own
       budget (``eco/window_check.sdc``)
     - 383
     - 0.449
     - 0.103
   * - eco-5
     - as eco-4, with new loads kept off start nets that are full, and the
       new names escaped as the base flow's
     - 402
     - 0.279
     - 0.093
   * - eco-6
     - as eco-5, with the new logic reading a port's buffered net
     - 402
     - 0.281
     - 0.103

eco-1. Synthesis of the patched RTL gives a netlist that differs from release
1.1's almost everywhere, although only 16 registers change: of its gates,
8,780 had no gate of the same function on the same signals in the database.
Even release 1.1's own synthesized netlist against its routed database left
1,839 gates unmatched, where repair had resized, buffered and restructured.
The edits are therefore taken only for the registers that the RTL change
touches, with the next state of every other register and the enable of every
clock gate anchored to the database's (2,822 anchors), and the equivalence
proof of the final netlist behind that.

eco-2. The window check, synthesized alone without a clock, came out as
chains of AOI gates 40 deep, and the path from setup's half-size registers
through it into ``errors[3]`` missed by 4.82 ns:

::

    u_setup.half_x[0]$_DFF_P_/Q               2.66
    u_setup.u_window_check._308_/Y ... _571_  14.47   (the window check, 11.8 ns)
    eco__14487_/X (and3)                      14.79
    u_error_flags.errors[3]$_DFF_PP0_/D       15.00   required 10.19, slack -4.82

Two reset leaves were also full (8 sinks), which the plan's review had
foreseen, and a branch of three buffers of the reset tree's own kinds now
feeds ``errors[3]``.

eco-3. The window test was moved into a register of its own, loaded with
S1, so that it has a whole cycle. Taken from the whole synthesis, where the
top's constraints did not make it critical, the window check was still 11 ns
of ripple logic (slack -3.54 ns into ``outside_s1``).

eco-4. Synthesized alone with a virtual 8.68 ns clock and 3.5 ns of the
cycle held back for wires, the window check is 322 cells at about 4 ns, and
the routed ECO meets timing with 0.449 ns of setup slack at the slow corner
(release 1.1's stage figure at the same point: 0.595 ns at sign-off) and
0.103 ns of hold at the fast. The incremental detailed route finished with
no violation in five passes, and check_antennas found none.

Sign-off on eco-4 passed frozen (pins, pin order, outline and
placement), equiv, structure, crossings, placement, grid, slack, corners and
routing, and stopped in power: the new registers' names had their brackets
unescaped in the database, so the netlist wrote them as bits of a bus and the
parasitics did not match. The ECO now escapes them as the base flow's names
are.
A second run on eco-4 failed electrical fanout: 20 output pins drove more
than the cells' limit of 8 sinks, the setup's S0 coordinate registers among
them (``u_setup.start_x[11]$_DFF_P_/Q`` with 10), because the window check's
inputs had joined their nets. Every other check that had finished passed,
among them bench (the patched bench's 12 runs), gatesim (24 runs on the
patched synthesis and the final netlist), coverage, slack, clocks, sdc and
routing.

eco-5 gives each new load the buffered copy of its signal with the fewest
sinks, and where all copies are full a buffer takes up to seven new loads
(19 buffers, all on S0 coordinate registers). The extra buffer and loads
cost the empty flag's old path some slack: its worst path, from
``u_setup.end_y[0]`` through the box compare and the new OR gate into
``u_setup.pass_s2[10]``, has 0.28 ns at the ECO stage, against 1.36 ns at
release 1.1's sign-off.

Sign-off's full run on eco-5 (in ``build/signoff_runs/rast_top_eco``) then
failed one item of electrical, port buffers: the new clear logic read
``ahb_hwdata[2:0]`` from the ports' own nets, the copies of the signal with
the fewest sinks. Every other check passed, DRC, LVS, the RTL comparison,
mutants (28 of 30 and 18 of 20), gatesim and the static drop among them.
Mutant 15, which inverts bit 5 of the window test's upper sum, survived
undecided; only the sum's sign bit is read, and ``make eco-mutant-proof``
proves the window check equal to that mutant and sees a mutant of the sign
bit fail. eco-6 reads a port's signal from its port buffer's net only.

On eco-6 a sign-off run of every check but the long ones (``--only`` without
coverage, mutants, gatesim, rtl, crossings, macros, DRC, LVS and faults)
passed and recorded the figures in ``signoff.csv``:

::

    setup_slack_ns=0.4777 hold_slack_ns=0.10044 power_mw=37.543
    synth_cells=15541 cell_area_um2=4.3044e+05 wire_length_um=2.6918e+06
    cells_added 402, cells_removed 0, cells_moved 0, nets_rerouted 675

.. list-table:: Release 1.1 (top-46) against eco-6
   :header-rows: 1

   * - figure
     - top-46
     - eco-6
   * - setup slack, slow (ns)
     - 0.595
     - 0.478
   * - hold slack, fast (ns)
     - 0.101
     - 0.100
   * - workload power with the engines (mW)
     - 37.50
     - 37.54
   * - standard-cell area (um2)
     - 426,340
     - 430,440

The worst setup path is now the empty flag's, from ``u_setup.end_y[0]``
through the box compare and the ECO's OR gate into ``u_setup.pass_s2[10]``.

Release run
-----------

``make signoff`` from a fresh clone of commit 6688d22, with an empty build
folder, took 1 h 44 min and passed: SIGNOFF PASS for the engine (engine-17,
30 checks) and the ECO'd top (eco-7, 33 checks), the locked benches on the
ECO'd top (bench and gatesim, 12 runs), and every project check (scan
shift 21 of 21 with chains 16 to 20 at 849, 851, 850, 849 and 97 flops,
reset check 5 of 5, bench monitors, setup bench, flat timing in all three
modes with 0.478 ns setup and 0.100 ns hold, IR budget 0.097%, hand-off
read-back 36 of 36 within 0.077 ns, both final netlists equivalent to their
RTL, and the window check's mutant proof). ``signoff run --release`` on
the same build passed at both levels (engine-18, eco-8). At a release, eco-8
lists four survivors: 15 (proved equivalent by the project), 23 (a Gray bit
of BAND_COUNT that only the band count bench reaches), 92 and 100, with 28
of 30 and 18 of 20 caught. The ECO's final DEF, GDS and netlist, and
release 1.1's top and the engine, are identical to the development build's.
