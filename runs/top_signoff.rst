Top: whole sign-off runs
========================

Runs top-9 to top-11, each a whole sign-off of the top with the engine's
passing run beside it.

top-9
-----

The first run (layout top-8) was stopped during its decks, because the
layout was rebuilt under it; what it had found by then still held::

   FAIL  structure    6 of 7 items passed, 11 s
           fail constant_output: 1 constant outputs not listed under [[allow]] what = "constant_output": ahb_hresp
   FAIL  electrical   17 of 19 items passed, 105 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst _16998_/B1 2.858 ns (at most 2.507), _15696_/B2 2.588 ns (at most 2.507)
   FAIL  gatesim      0 of 24 items passed, 166 s
           fail synth/test=workload: fails from seed2: BENCH FAIL 63 errors, after: ERROR cycle 3129: band 0 word 0 is 9d0af0aa1b0eb520, model 0000000000000000

``ahb_hresp`` is OKAY for every transfer, as the interface's Register port
section says, and is now listed with that reason. Both slew misses were the
far ends of single ``sg13g2_buf_4`` repeaters driving about 480 fF of wire
from the north store's capture registers down to the dispatcher, about
2.3 mm; the flow's repair had judged them on the nominal extraction, and
sign-off's slow corner reads 12% more capacitance. Repair now keeps 20% in
hand on slew and capacitance. The gate simulations failed from the second
random start only, on the synthesized and the routed netlist alike. The RTL
itself, built the same way from random starts, failed from 3 of 15 seeds
with the same symptom (stale SRAM words in one half of a band word), so the
cause lay in the RTL or the bench, not in the layout; the next run, on the
then current bench, passed all 24.

top-10
------

Layout with 20% repair margins and the ECO stage's repair on extracted
wires. Every check but electrical passed, the decks, LVS and levels
included::

   FAIL  electrical   15 of 19 items passed, 78 s
           fail slew/func/slow_1p08V_125C: 3 pins over; worst load_slew29360/A 2.727 ns (at most 2.507), _17473_/B_N 2.539 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst load_slew29682/X 321 fF (at most 300), load_slew29686/X 303.1 fF (at most 300)

The repeaters that the margin added still drove wires whose routes came out
longer than their estimates. Long wires now get a buffer every 800 um at
most. An ``--only electrical,slack`` run on that layout passed both, with
0.158 ns of setup slack and 0.001 ns of removal slack in shift mode.

.. list-table:: Sign-off figures of top-10
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow / typical / fast
     - 0.465 / 2.728 / 2.826 ns
   * - hold slack, func, slow / typical / fast
     - 0.395 / 0.210 / 0.085 ns
   * - hold slack, shift, slow / typical / fast
     - 0.097 / 0.046 / 0.024 ns
   * - mean clock arrival, slow (core_clk)
     - 2.209 ns
   * - port register skew, func, slow
     - 0.108 ns (limit 0.5)
   * - clock slew, typical
     - 122 ps (limit 150)
   * - power, workload run
     - 39.6 mW, of which 31.8 mW in the four engines and the SRAMs
   * - static drop, VDD / VSS
     - 0.031% / 0.038% (limit 2%)
   * - DRC, LVS, router violations, antennas
     - 0, clean, 0, 0
   * - cell area, utilization with macros
     - 446,208 um2, 53.2%
   * - band cycles times lanes
     - 19,088 (goal at most 20,800)

The kit's antenna deck, made stricter so that it counts no diode that only
a higher metal joins, found no marker on the top's GDS with the engines
merged in (11 minutes in KLayout).

top-11
------

The layout with 800 um wires (flow figures: 0.417 ns of setup slack at the
slow corner, 0.100 ns of hold at the fast one, 4,915 tracks of global-route
overflow and no router violation). Its whole sign-off, with ``--record``,
passed every check::

   SIGNOFF PASS rast_top: 31 passed; not applicable: frozen, rebuilt, record

with 0.158 ns of setup slack (north store to the dispatcher, slow corner),
0.001 ns of removal slack in shift mode at the fast corner (``core_rst_n``
into the reset synchronizer's first stage), 39.6 mW and 435,540 um2 of
cells. A try to give the shift mode's removal
at the reset synchronizer more room, by holding the repair to it, broke the
functional recovery bound of 3 ns (-0.20 ns), since the two leave a window
of under 0.7 ns, and was taken back.

Mutant survivors
----------------

From top-12 on, sign-off's mutant runs on the top caught 29 of 30 mutants in
the full draw and 18 of 20 in control logic, over the bars of 26 and 14. The
three survivors were traced through the RTL and tried with longer or
instrumented benches outside the project::

   survivor 22 (all): rtl/lib/sync_2ff.sv:13: u_ahb_regs.u_sync_core.first_stage[13] stuck at 0
   survivor 92 (control): rtl/top/dispatcher.sv:210: '!rec_ready[f2_engine]' inverted, in the logic of u_dispatcher.stall
   survivor 100 (control): rtl/top/error_flags.sv:39: u_error_flags.clear_acknowledge is never reset

- 22 is bit 13 of the band count's Gray code on its way to the register
  domain. It is 1 only from the 8,192nd band on, and an empty band takes
  about 497 cycles, so a test needs over 4 million core cycles. Written into
  the main bench's overflow run, that phase alone took 47 s in Verilator,
  over the 40 s that all runs share. A second bench,
  ``tb/rast_top_band_count_tb.sv``, sends 8,193 empty bands and reads
  BAND_COUNT exactly on both sides of every Gray bit's first rise and fall.
  It runs in about 13 s in Verilator and 54 s in the simulator, and is listed
  as an extra bench, so sign-off's coverage and mutant checks run it. It
  reads 8,191 at 8,192 bands on the mutant, and the full draw is now caught
  30 of 30. Sign-off counts an extra bench everywhere but at a release, where
  22 would stand as a survivor again. Gray bits 14 and 15 are never set in
  that run, so a fault on them would still survive.
- 92 inverts the dispatcher's stall on an engine that is not ready when a
  record lands. The dispatcher counts each record's runs as the engine does
  and fetches the next record only when the engine will take it, so the
  correct stall never fires (none in 132 runs of an instrumented copy). The
  mutant stalls when a landing meets the acceptance of the record before,
  which costs one cycle and loses nothing (2,387 band cycles against
  2,386). The specification bounds the band time but fixes no exact cycle
  count, so no check at the ports can tell the two apart.
- 100 leaves the clear acknowledge high for part of one core cycle after a
  core reset asserts. In 4,800 trials of a reset during a merged clear, the
  two designs differed in 39, all with a new error raised in the first or
  second cycle after release, and for those error times the correct design
  itself clears or keeps the bit depending on the reset's phase. The
  interface allows either outcome for an error that meets a clear, so a
  check that separates them would decide what the specification leaves open.

The main bench's core reset run now also resets the core at each of seven
steps of an error clear's handshake and checks what the interface fixes:
ERROR, STATUS and BAND_COUNT read zero during the reset, and a later clear
still removes a new error within 8 cycles. It catches error bits that lose
their reset, which the bench already caught elsewhere, and none of the other
faults tried with it.

Second bench round on the register file and the survivors
---------------------------------------------------------

The interface now settles two cases that the bench had left open. A write
to ERROR while a clear is in flight adds its bits to the next clear, and
that clear removes the union of the merged writes and nothing else. A core
reset alone does not end a clear, so what is pending completes after the
release. Counting from the first cycle with ``prim_ready`` high, a bit that
no pending clear names is never cleared, an error raised 24 ``ahb_clk``
cycles or more later stays set, and an earlier error on a named bit may be
cleared or kept.

The ahb_reset run now writes seven clears into a clear in flight, back to
back and 2 to 8 cycles after it, with bits 0 and 2 set and bit 1 clear. The
core_reset run clears bits 1:0 over a core reset and raises a framing error
in the first cycles after the release, whose bit must stay. We tried each
check on a damaged copy of the RTL, built and run outside sign-off:

.. list-table:: Damaged register files against the new checks
   :header-rows: 1

   * - damage
     - caught by
   * - a write to ERROR in the cycle a clear starts is dropped
     - ahb_reset, merged clear 0 (no other run)
   * - a merged write replaces the pending bits instead of adding to them
     - ahb_reset, merged clear 6 (no other run)
   * - the core clears every bit on any clear
     - core_reset, framing error after the release
   * - a merged clear starts before the acknowledge has fallen
     - not caught

The last one works at the ports with these clocks, since the request's
one-cycle low at 50 MHz always spans two ``core_clk`` edges.

Sign-off's function checks on this bench (a589ace, ``--only
design,bench,coverage,mutants``) passed::

   PASS  bench        16 of 16 items passed, 34 s
   PASS  coverage     3 of 3 items passed, 69 s
   PASS  mutants      2 of 2 items passed, 349 s
           all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 3 set aside)
           control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

Lines stay at 965 of 965 and branches go from 336 to 337 of 343. By the
main bench alone, which is what counts at a release, the full draw is 96.7%
and control 90%. The survivors are still 92 and 100. Sign-off refuses
``--release`` together with ``--only``, so no release run was made. Gatesim
on the changed bench, with the synthesized and routed netlists of a rebuild
of the same RTL after top-19, passed 24 of 24 runs in 45 s (266 s before).

- 100 is still not caught (all 12 runs pass on a copy of the RTL with the
  mutant). The mutant's acknowledge is a plain register that takes the
  reset request's value at every edge, so it stays high until the first
  ``core_clk`` edge after ``core_rst_n`` falls instead of falling at once.
  The register file notices the difference only when it samples the
  acknowledge inside that part of a cycle and had not yet seen it. The
  correct design shows the same at the ports when the reset falls a little
  later, or the ``ahb_clk`` edge a little earlier, so every outcome of the
  mutant is one that the interface must allow for some phase between the
  two clocks. No check that holds for every phase can separate them.
- 92 cannot be reached at the ports, and the bench cannot hold an assertion
  on the stall. Sign-off's design check fails a bench that reaches inside
  the design, it builds the RTL and the netlist benches with the same
  defines, and the mutant runs simulate a flattened netlist without the
  dispatcher's names. We bound a monitor to the dispatcher in a copy of the
  main bench outside sign-off. Over the 12 runs, 2,659 records landed and
  237 landed on an output register that its engine was emptying in that
  cycle, which is where the mutant stalls. The correct stall condition held
  in none of them. With the fetch lead raised from 6 to 9 cycles it holds
  in the workload run, so the monitor does fail.
- Gray bits 14 and 15 of BAND_COUNT are now read exactly by the band count
  bench with ``+bands=65537``. The run takes 32.6 million cycles and 121 s
  in Verilator, reads 61 counts exactly including the wrap to 0, and fails
  at 16,384 bands on a register file whose synchronized bit 14 is stuck at
  0. It stays out of sign-off's list, which runs the bench with its
  default of 8,193 bands (14 s), because every coverage and mutant run
  would repeat it and the benches together should stay under 40 s. The
  count cannot be preset and counts only bands that become readable, and
  an empty band takes about 497 cycles, so no shorter run reaches these
  bits.

Testbench speed
---------------

The top bench ran at about 79,000 cycles a second in Verilator on the
workload run. A bare bench that streams the same case and reads the bands,
but leaves ``fmt_rdata`` unread, ran about three times as fast, because
Verilator then removes the bitmaps and the read path as unused logic. With
every output read, the bare bench ran at 122,000 cycles a second. The rest
came from the core clock. Its half period was read from ``+period_ns`` at
run time, and with a delay that is not a constant Verilator evaluates the
update of every register in an extra phase of each time step. The bench
now uses a constant 8.68 ns and fails when asked for another period, as the
band count bench already did. The workload run went to 117,000 cycles a
second, within 5% of the bare bench. These rates are the best of five runs
of each bench, built with sign-off's Verilator command line on one machine
with other work on it, and vary by about a third from run to run. In the
sign-off run above the bench check took 34 s and the mutant check 349 s,
against 64 s and 1,071 s in the top's last whole sign-off run.
