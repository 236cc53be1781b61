Amber-OFU verification
======================

The testbench checks the block at its ports against the reference model, an
untimed class written from the specification. It drives tiles on ``pix_``,
takes vectors on ``vec_`` and programs the registers over AXI4-Lite, and
every vector word is compared with the model. The sign-off command runs the
same twelve runs on the RTL, on the synthesized and the final netlists from
random and all-ones start states, and on its mutants.

Bench runs
----------

================ ==============================================================
Run              What it covers
================ ==============================================================
workload         Twelve tiles, input always valid and output always ready;
                 prints every interval between tile ends and
                 ``FIGURE tile_cycles``, the largest steady-state interval
                 (1,885 in run release-1.0, limit 2,200)
random, seed 1   Random tiles with random gaps on ``pix_tvalid`` and random
random, seed 2   ``vec_tready``
motion           Reference windows shifted so that the true motion lies at the
                 corners of the +-14 range
texture          Flat and repeated textures, which reach every tie-break rule
back_to_back     Tiles back to back from reset and after an idle gap, where two
                 tiles' coarse levels would otherwise collide in vector store 1
framing          Early and missing ``pix_tlast``, and two errors as close as the
                 loader allows in both clock phases, each followed by a good
                 tile; ``ERRORS`` and ``IRQ_STATUS.ERROR`` checked
loader           The ``pix_tready`` pattern, and tiles taken only with
                 ``CTRL.ENABLE``
registers        Every register, reset values, write-one-to-clear, strobes,
                 unmapped addresses, the mask and ``csr_irq``, and a read and a
                 write of one register in the same cycle
reset_core       Core reset alone at the minimum length, in mid-traffic, with
                 events pending, in both phases, with an access right after
reset_ctrl       Control reset alone, the same cases, and the core finishing
                 the tiles it has taken
reset_both       Both resets together at the minimum length
================ ==============================================================

Run release-1.0 measured 99.9 % of lines and 99.4 % of branches, and the
mutant check caught 29 of 30 mutants over all modules and 18 of 20 in
control logic.

Other tests
-----------

- ``make search-test`` runs the search pipeline alone at 16 and 20 lanes
  against the model, with an assertion that every word is written 15 cycles
  after its group's first bank read.
- ``make xreset`` runs the design four-state from reset, once with
  ``vec_tready`` held low, and fails if a control output is unknown after
  reset has acted.
- ``make scan-sim`` shifts a pattern through every scan chain of the placed
  or final netlist, with the chain lengths traced from the netlist.

Saturation test (release 1.2 on)
--------------------------------

Release 1.2 added one phase to the framing run, after its release 1.1
checks: the saturation test of ``ERRORS``. In release 1.2 it was a patch
applied to a copy of the bench; from release 2.0 it is in the bench, and
sign-off runs it on the RTL, on both netlists and on the mutants like every
other run.

#. The watchdog of the framing run is raised for that run only.
#. One-beat tiles with ``pix_tlast`` on the first beat go out at the loader's
   full rate, one error every two core cycles, in batches of up to 16,384,
   until 65,532 errors have been made since reset. ``ERRORS`` is read after
   each batch (16,420, 32,804, 49,188 and 65,532).
#. Errors 65,533 to 65,538 are made one at a time, each from a two-beat tile
   with ``pix_tlast`` on beat 2, and alternately in the cycle of a
   ``clk_ctrl`` edge and between two edges. After each, ``ERRORS`` must read
   65,533, 65,534 and then 65,535 four times, ``IRQ_STATUS`` must be exactly
   ERROR with ``csr_irq`` high, and a write of one clears it again. The run
   fails if either phase is missing at or above 65,535.
#. A good tile is checked against the model while the count holds, then a
   reset of the control side alone (``ERRORS`` stays 65,535) and a core reset
   (``ERRORS`` reads 0, and one more error reads 1, so the flag was cleared).
#. A last good tile is checked against the model.

In release 1.2 (run eco-1) the phase took the framing run from 0.97 s to
4.45 s of CPU time on the RTL, and to 10.3 to 11.8 s on the ECO's synthesized
netlist from each of the four
starts of the gate-level check. A copy of the patched bench on the released
RTL, which wraps, fails at error 65,536 (``register 18 reads 00000000,
expected 0000ffff``). Coverage on the patched copy is 99.9 % of lines and
99.4 % of branches, and the mutant check caught 29 of 30 mutants and 18 of 20
in control logic; it drew none in the new logic. Four hand-made mutants of
the new logic were run in the framing run and each was caught: a count that
stops at 65,535 (ERROR is then lost), the flag without its reset, the flag
set at 65,533 and bit 15 of the OR held low. A flag set one error early
(at count 65,534) cannot be told apart at the ports, since ``ERRORS`` reads
65,535 either way.

Release 1.2's own ECO checks (the wiring comparison, the ECO's chain report
and the start digests) belonged to its ECO build, which release 2.0 does not
run.

Spare cells (release 2.0)
-------------------------

- ``make check-spares`` reads each grade's routed layout against its spare
  map: every spare present, unmoved and unsized, gate inputs on their own
  cluster's ties with no load on an output, tie nets holding their own
  cluster's spares alone, each spare flop tied low at D, clocked ungated
  from its port, on ``scan_en`` and at its place on its chain, and every
  register within 20 um (x plus y) of a cluster. It must reject a layout
  with one spare moved by a site, and a map and layout without one
  channel's clusters (on reach). CI runs it on the placed layout
  (``check-spares-placed``).
- ``make scan-sim`` shifts through the eight chains with the spare flops on
  them, and the floorplan and scan check requires what it required before.
- ``make spare-figures`` gives the counts by kind and region, the spares'
  share of cells, area and TT leakage, and the spares within 20 and 40 um of
  the control registers. It must fail on a power report that lacks one
  spare's row.

Halt on error (release 2.1)
---------------------------

The halt phase, added in release 2.1 by a bench patch and part of ``tb/``
from release 3.0, is a phase of nine trials to the framing
run, between its framing and saturation phases. Each trial clears
``IRQ_STATUS``, writes ``CTRL`` = 3, sends a one-beat error tile (the last
trial: beat 337 without ``pix_tlast`` and three discarded beats) followed at
once by two good tiles, and checks that no beat of the first good tile is
taken while halted. Timed reads check ``IRQ_STATUS.ERROR`` at E+2 and E+4
(E+3 and E+5 for a drop between ``clk_ctrl`` edges) and ``CTRL`` reading 3
and then 2 at E+4 and E+6 (E+5 and E+7). ``pix_tready`` must stay low from
E+1 on. The trial then clears ERROR, checks that ``CTRL`` still reads 2 and
no beat is taken, writes ``CTRL`` again, and requires both good tiles to be
taken, at least two cycles after the write, with their vectors checked
against the model. The bench's first-beat check and its core monitor also
fail any first beat taken while the halt holds. The register run checks
that ``0xFFFF_FFFE`` and ``0xFFFF_FFFF`` written to ``CTRL`` read back 2 and
3, then writes ``CTRL`` to 1 (design review, row M2).

All twelve runs pass on the patched RTL, and sign-off's bench and gate-level
runs pass on both ECO levels (run metal-eco-1). Five broken copies of the
patched RTL each fail the framing run: the drop term or the whole halt
removed from the loader's first-beat room, the flag kept without ENABLE,
the ENABLE override removed, and bit 1 missing from the read data.

The ECO's own checks (``make ECO=1`` with ``check-wiring``,
``check-gds-layers``, ``check-start-digests``, ``check-spares`` with the
used spares declared, ``eco-slack`` and ``scan-sim``) each reject a bad case
of their own; run metal-eco-1 lists them.

The locked bench does not drive ``CTRL`` = 3 or 1 written while ERROR is
still set, ``CTRL`` = 3 with ERROR set and HALT_ON_ERROR clear,
HALT_ON_ERROR cleared between the drop and ENABLE low, or either reset
during a halt. The halt bench below does.

Halt bench (release 3.0)
------------------------

The locked bench already has the twelve runs that the sign-off allows, so
the three halt orders are a second bench of the same top,
``tests/halt/amber_ofu_halt_tb.sv`` (top ``amber_ofu_halt_tb``), written
from the specification's section *Halt on error (release 2.1)*. It reuses
the bench package and the model. One monitor keeps ENABLE, HALT_ON_ERROR,
ERROR and the loader's halt flag as the specification defines them, and at
every core edge fails a first beat offered or taken while first beats are
held, ``pix_tready`` or ``vec_tvalid`` high during a core reset, and any
vector that differs from the model.

======================== ===================================================================
Run                      What it covers
======================== ===================================================================
``ctrl_while_error``     ``CTRL`` = 3 and 1 written while ERROR is set, with HALT_ON_ERROR set
                         and clear; read-back of ``CTRL``; the waiting tile held until ERROR
                         is cleared and ENABLE set, then taken two core edges later
``clear_before_disable`` ``CTRL`` = 1 swept around the drop in both clock phases, each write
                         classed as before the drop, between the drop and ENABLE low, or after
``reset_in_halt``        core reset, control reset and both, each during a halt with ENABLE
                         low and during a hold by the flag alone
======================== ===================================================================

The sign-off lists it as its extra bench, which counts for coverage and
mutants outside a release. ``make halt-bench`` runs it in CI and in the
release command, and ``make halt-bench-case`` runs it on a copy of the
loader whose halt flag no longer holds while ENABLE is high
(``tests/cases/halt_first_beat.patch``): every run fails there with
``pix_tready raised for a first beat while first beats are held``.

Not covered by it: a drop close to a reset, AXI back-pressure on the
pixel side and ``vec_tready`` low during a halt, and random seeds. It reads
"no vector during a halt" as no vector from the dropped or the waiting
tile, since every halt in it starts with the block idle.

Clock gates (release 3.1)
-------------------------

The memory gates and the register gates change no port or register in any
cycle, so the locked bench and the halt bench run unchanged. Three checks of
the project's own cover what the bench cannot see.

- ``make gate-proofs`` proves on each memory wrapper, with the gate's latch
  modelled and the core clock a free input, that the macro's clock pin rises
  once in a core cycle whose chip enable or ``scan_en`` is high at the
  cycle's rising edge, and never in another cycle. Nothing is assumed about
  reset. Both proofs close by property-directed reachability in about a
  second, and the same proof fails on a copy of the wrapper whose enable is
  registered one cycle late (``tests/cases/memory_gate_late.patch``).
- Assertions in the RTL check that read data is taken only one cycle after
  a read of the same macro. Each consumer checks its capture against its own
  request of the cycle before, and the top checks that every request is a read
  of that macro (chip enable high, write enable low) in the same cycle:

  ================== ============================== =====================================
  Consumer           Capture                        Read, one cycle before
  ================== ============================== =====================================
  ``u_fetch``        bank word, predictor word      ``bank_rd``, ``pred_rd``
  ``u_census``       current store word             ``cur_rd``
  ``u_median``       vector store 1 word            ``med_rd`` with ``med_grant``
  ``u_output``       vector store 0 word (skid)     ``out_rd`` with ``out_grant``
  ================== ============================== =====================================

  The locked bench (in the sign-off and in ``make sim``) and the halt bench
  run them. ``make capture-assertion-case`` runs ``back_to_back`` on a copy
  whose census unit takes store words a cycle late
  (``tests/cases/capture_late.patch``), which must fail with the census
  unit's assertion. Inside a burst of back-to-back reads a late capture still
  follows some read, so it is caught at the end of the burst.
- ``make enable-shares`` measures the register groups' enable shares on the
  workload run of the RTL, and ``make enable-shares-case`` shows the script
  failing on a table that names a signal the run does not have.

The netlist with all 128 gates was proved equal to the RTL with ``scan_en``
held at 0 (synthesis and sign-off's equivalence check), and to release
3.0's RTL as well, which shows that the gates changed no function.

Known gaps
----------

Release 3.1's RTL moved the sign-off's draw (the same draw at both levels,
run power-1). Three mutants survive it: mutant 30 of the
median and mutant 107 of the scheduler, which are release 3.0's mutants 30
and 105 (the same change, renumbered), and mutant 112, new in this draw:
``u_decimator.ref_quad_valid`` stuck at 1 in the write enable of
``ref_upper_quad``. Release 3.0's mutant 101 of the loader is now number 102,
which the sign-off sets aside by its own rule, and mutant 15 of the
decimator is proved equivalent by the sign-off itself. The bars hold with 29
of 30 and 18 of 20 caught. No test can catch any of the survivors. The make
target ``mutant-proofs`` proves release 3.0's four (15, 30, 101 and 105 by
their changes) on the units, which it takes from the RTL with the clock gates
as enables, every input free and a start from zeros, and each proof also
runs on a bad variant, on which it must find a counterexample. On release
3.1's RTL (run power-1) all eight proofs closed and none was undecided: mutant 15
matches the RTL of the decimator and pair 3 never selects its port into
column 6, mutant 101 matches the RTL of the loader, mutant 105 that of the
scheduler except in ``grp_level[1]`` between group starts, the fetch and
census units ignore that bit there, and mutant 30 matches the RTL of the
median, whose network then never stalls. The median proofs hold while vector
store 1 refuses the unit for at most three cycles in a row, and fail at four.
Mutant 112 has no proof in the make targets and stays listed. It writes the
upper quad row also on quad-start cycles, which the next valid cycle
overwrites before any read. A unit proof run outside the make targets, with
reset and ``scan_en`` held low, found that it changes no output from a start
of zeros; without that constraint the proof finds a reset that falls between
a quad start and its valid with an odd row next, which the whole design does
not produce because reference rows restart at row 0 after a core reset. That
last step is argued, not proved.

The step from the units to the whole design, that bound included, is the
argument below, not a proof.

- ``ofu_decimator``, pair 3's port into level-1 column 6: the port is never
  enabled. Pair 3 meets column 6 only at window column 14, which a word of
  phase 1 carries, and phases 0 to 4 lie in even window rows, which are upper
  rows, so pair 3 only ever stores an upper sum there. Column 6's mean is
  always written by pair 1. A walk of the 162 words of a window agrees, and
  so does simulation: with a probe on the port, all twelve runs of the
  mutated copy pass with the port never enabled and every vector equal to the
  unmutated run's, while the same bit forced on pair 1's port fails the
  workload run at once. The unit proof of the select needs no bound on the
  inputs, and it holds from any power-up state once reset has lasted three
  core cycles, far below the minimum of 16. The registers that decide the
  select (the word phase and row, the pair's column, row parity and tile
  flag, and the select itself) take fixed values by then, because reset
  opens their clock gates. A write in the first cycles of reset, from a
  select that powered up high, is not covered by the proof.
- ``ofu_loader``, the beat index on a framing error: the mutant advances an
  index that the dropped tile no longer reads, and the next tile's first
  beat loads the same value in both designs.
- ``ofu_scheduler``, bit 1 of the group level between group starts: every
  reader of the level takes it only in the start cycle, when the mutant has
  not changed it.
- ``ofu_median``, the stall of the median network: the network stalls only
  when its write to vector store 1 is refused for four cycles running. The
  port is taken only by single-cycle select writes and predictor reads at
  least five cycles apart, so it is refused for two cycles at most, and one
  while a median runs. The stall logic, which coverage also lists as the one
  branch not taken in ``ofu_median``, is therefore never used in this design.

The loader's assertions can fire before reset when the bench starts the
design from a random two-state state (seen in a probe during release 2.1;
the twelve runs start from the simulator's own initial state and do not
show it). Release 3.1 changes the RTL only for the clock gates, so this
stays a known gap.

The bench does not wrap ``TILES_DONE``, and checks BUSY and SLOTS only
when the block is quiet. Two framing errors in consecutive core cycles cannot
be sent, because ``pix_tready`` is never high two cycles running.
