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

No committed check holds the pixel stream's timing bounds in the interface
specification (section Pixel stream): a first beat within three core edges,
and ``pix_tready`` high at least once in every 4 cycles of the current phase
and every 11 (20 lanes) or 9 (16 lanes) of the reference phase. They were
proved once, with a formal harness over the loader, decimator and scheduler
that frees the scheduler's group starts, slot states and port inputs, and
each was seen to fail one cycle lower. The harness is not in the
repository, and no bench run checks the figures.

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

The locked bench does not drive a write of ``CTRL`` while ERROR is set, nor
either reset during a halt. Its halt phase writes ``CTRL`` only before the
error tile is sent and after ERROR has been cleared, and the register run
sets HALT_ON_ERROR only before any tile is offered, so HALT_ON_ERROR is never
cleared between a drop and ENABLE low. Its own model of the halt flag
(``halted``) clears only when ENABLE goes low, and its model of the ENABLE
override reads HALT_ON_ERROR as it was before a write. Both differ from the
RTL only in orders that it does not drive. The halt bench below drives all
of these.

Halt bench (release 3.0)
------------------------

The locked bench already has the twelve runs that the sign-off allows, so
the halt orders are a second bench of the same top,
``tests/halt/amber_ofu_halt_tb.sv`` (top ``amber_ofu_halt_tb``), written
from the specification's section *Halt on error (release 2.1)*. It reuses
the bench package and the model. One monitor keeps ENABLE, HALT_ON_ERROR,
ERROR and the loader's halt flag as the specification defines them, and at
every core edge fails a first beat offered or taken while first beats are
held, ``pix_tready`` or ``vec_tvalid`` high during a core reset, and any
vector that differs from the model. Its ENABLE override takes
HALT_ON_ERROR as written at the same edge, and its flag clears at a core
edge that sees ENABLE or HALT_ON_ERROR low. Its ERROR is not set at a
``clk_ctrl`` edge where ``u_csr`` sees a core reset, which is from the third
core edge after ``rst_core_n`` falls.

A second check holds the design to the rule of the interface specification
(section *Pixel stream*) and shares nothing with the monitor's registers or
flag. It follows the ports and the register writes only, and keeps a hold
that opens at a drop taken with HALT_ON_ERROR set, or at a write that sets
HALT_ON_ERROR while the ERROR of a drop is set and not yet cleared. ERROR
counts as set from E+4 on, and a write of 1 to it counts as a clear only
from then on. The hold closes at a write of ENABLE = 1 after ERROR has been
cleared, or after a control reset. A first beat taken in a hold fails the
run when HALT_ON_ERROR was set as the loader saw it for that beat, that is
after the core edge two edges before the beat. We read the rule this way
because of the specification's table of write orders. First beats are not
held while HALT_ON_ERROR is clear, so a beat whose ``pix_tready`` was set
before a write of ``CTRL`` = 3 may still be taken. HALT_ON_ERROR set after a
drop taken with it clear, but before ERROR is set, opens no hold either,
since first beats go on until ENABLE falls at the ``clk_ctrl`` edge after
ERROR.

========================== =================================================================
Run                        What it covers
========================== =================================================================
``ctrl_while_error``       Read-back of ``CTRL``. ``CTRL`` = 3 written while ERROR is set in
                           four states: after a drop with HALT_ON_ERROR set and ENABLE low,
                           with ENABLE set and HALT_ON_ERROR clear after a write of
                           ``CTRL`` = 1, with ``CTRL`` at 0, and after a drop taken with
                           HALT_ON_ERROR clear. ``CTRL`` then reads 2, and the waiting tile
                           stays at the port until ERROR is cleared and ENABLE set, and is
                           taken two or three core edges after that write. ``CTRL`` = 1
                           written while ERROR is set reads back 1, and the waiting tile is
                           taken two or three core edges after it
``clear_before_disable``   ``CTRL`` = 1 swept around a one-beat drop at edge E in both clock
                           phases, with ``IRQ_MASK`` = 2. Each write is classed as before
                           the drop, between the drop and the edge that sets ERROR, at the
                           edge where ENABLE would fall (E+4 or E+5), or after ENABLE fell,
                           and every class must be seen. The second class must be seen at
                           E+2 (drop at a ``clk_ctrl`` edge) and at E+1 and E+3 (drop
                           between edges). In every class ``CTRL`` reads 1 and the tile
                           behind the drop is taken two or three core edges after the write
                           or the drop, whichever is later. After a write of the second
                           class, software clears ERROR and writes ``CTRL`` = 3, and with
                           ``CTRL`` reading 3, ``STATUS`` 0 and ``csr_irq`` low, a new
                           tile's first beat must be taken one or two core edges after
                           ``pix_tvalid`` rises
``reset_in_halt``          Core reset, control reset and both, each during a halt with ENABLE
                           low, and with the pins falling one and a half core cycles after a
                           drop, while the flag alone holds first beats, in both clock phases
``rearm_after_window``     ``CTRL`` = 1 at E+1, E+2 and E+3 of a drop with HALT_ON_ERROR set,
                           so in both clock phases, and the tile behind taken. With ERROR
                           still set, ``CTRL`` = 3 is then written at edge W, and a new tile
                           is offered with ``pix_tvalid`` rising at W-2 to W+3, each offset
                           after each of the three writes (18 trials). No first beat may be
                           taken from W+2 on until ERROR is cleared and ``CTRL`` = 3 written
                           again, and the tile is then taken two or three core edges after
                           that write. A tile taken before W+2 is followed by another that
                           must wait in the same way
========================== =================================================================

Every tile taken in these runs has its vectors checked against the model.
The bound in ``clear_before_disable`` holds because the loader is idle with
a free slot and has seen ENABLE, and ``pix_tready`` is a register that is
never high two cycles running (interface specification, section *Pixel
stream*). It is therefore set at the edge where ``pix_tvalid`` rises or at
the next one, and the beat is taken one edge later.

The flag can hold first beats with ENABLE and HALT_ON_ERROR set only from
the drop until ENABLE falls at E+4 or E+5, because clearing HALT_ON_ERROR
clears the flag. A lasting hold by the flag alone, with ENABLE and
HALT_ON_ERROR set and ERROR clear, cannot be reached, so a reset cannot be
applied in one at leisure. The reset run times those resets from the drop
instead. The core reset then acts at E+4, no later than the edge that
clears ENABLE, after ERROR has been set. The control reset acts at the
third ``clk_ctrl`` edge after its pin falls, when ENABLE is already low.

The sign-off lists the bench as its extra bench with ``ctrl_while_error``,
``clear_before_disable`` and ``reset_in_halt``, which count for coverage and
mutants outside a release. ``make halt-bench`` runs all four runs in CI and
in the release command. Each bad case below runs the bench on a patched
copy of the RTL (patches in ``tests/cases/``) and passes only when every
listed run fails with its message.

================================= ========================================== ==============================================
Target                            What the copy does wrong                   Runs, and the message each must fail with
================================= ========================================== ==============================================
``make halt-bench-case``          The loader's halt flag lasts one cycle     All four, ``pix_tready raised for a first
                                  (``halt_first_beat.patch``)                beat while first beats are held``
``make halt-bench-flag-case``     The flag clears only where the loader      ``clear_before_disable``, ``first beat not
                                  sees ENABLE low (``halt_flag_kept.patch``) taken within 2 core cycles of pix_tvalid ...
                                                                             after ERROR cleared and ENABLE set``
``make halt-bench-override-case`` The ENABLE override of ``u_csr`` reads     ``rearm_after_window``, ``interface rule:
                                  HALT_ON_ERROR as before a write            first beat taken with HALT_ON_ERROR set``
                                  (``halt_override_before_write.patch``)
================================= ========================================== ==============================================

On the first copy the interface rule check fails in all four runs as well.
On the second the tile stays at the port for more than 3,000 core cycles
with ``CTRL`` reading 3, ``IRQ_STATUS`` 1, ``STATUS`` 0 and ``csr_irq`` low,
after writes at E+1, E+2 and E+3. ``rearm_after_window`` passes there,
because its write of ``CTRL`` = 3 with ERROR set clears ENABLE and so the
flag. On the third, ``CTRL`` = 3 sets ENABLE for one ``clk_ctrl`` cycle, and
a tile offered with ``pix_tvalid`` rising at W is taken at W+2, where the
monitor fails it too. The target's run stops at its twentieth error, after
the offers at W following writes of ``CTRL`` = 1 at E+1 and E+2. In a run
with the bench's error limit raised, the offers at W and W+1 were taken at
W+2 after all three writes of ``CTRL`` = 1, and those from W+2 on waited.
``ctrl_while_error`` and ``clear_before_disable`` fail on that copy too, at
their writes of ``CTRL`` = 1 with ERROR set, which leave ENABLE low there,
but the target does not run them.

Not covered by it: resets whose pins fall before a drop or at other
offsets from it, HALT_ON_ERROR set between a drop taken with it clear and
the edge that sets ERROR, AXI back-pressure on the pixel side and
``vec_tready`` low during a halt, and random seeds. In every trial of
``rearm_after_window`` ``pix_tready`` is high at W and W+2, so a beat let
through would be taken at W+2, and the other phase, with the beat at W+3,
is not driven. The bench reads "no vector during a halt" as no vector from
the dropped or the waiting tile, since every halt in it starts with the
block idle.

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

Mutant proofs
-------------

``make mutant-proofs`` proves on the units that the mutants which no test
can catch cannot change an output. ``tests/proofs/derive.py`` takes each
unit from ``rtl/`` at run time, turns every clock gate into an enable (open
with its enable, its reset or ``scan_en``, as the gate is) and makes the
mutants and the bad variants by replacing exact lines of the RTL, so a change
to those lines stops the run instead of leaving a stale mutant. Each job is
an sby proof that runs ABC's register correspondence and then PDR, which has
no depth bound, so a pass holds in every cycle. Unless a job says otherwise,
every input is free, ``rst`` and ``scan_en`` included, and the registers
start from zeros. Every proof also runs on a bad variant, or with a looser
bound, on which it must find a counterexample. An undecided job fails the
target like a failed one.

Mutant 112 of the decimator holds ``ref_quad_valid`` at 1 in the write
enable of ``ref_upper_quad``. The upper quad row is then also written when
the gate opens without a valid row, which happens in the start cycle of the
next row and in reset. A start cycle writes the same sums that the valid
cycle before it wrote, so nothing changes while rows follow each other. The
one difference comes from a reset in the start cycle of an upper row: the RTL
never writes that row's sums, while the mutant writes them in reset, and a
lower row folded next would read them. The mutant is therefore harmless if
the first level 1 reference row that the decimator folds into level 2 after
a core reset is an upper one. We prove that it is row 0, on the loader and
the decimator together, and take it as given in the mutant's proof:

- ``m112_restart`` takes ``ofu_loader`` and ``ofu_decimator`` from the RTL
  as the top wires them, with ``scan_en`` low, every other input of the
  loader free, reset free and every register powering up to any value. It
  proves that ``ref_quad_row`` is 0 in the first cycle after a core reset in
  which ``ref_quad_valid`` is high. A cycle with ``rst`` high sets a flag,
  and the next cycle with ``ref_quad_valid`` high, in reset or not, is
  checked and clears it (``tests/proofs/row_restart.sv``). Its bad variant
  keeps the loader's tile and beat position through a reset, and there the
  first row after the reset is row 16.
- ``m112`` compares the mutant with the RTL at every decimator output in
  every cycle, with ``scan_en`` low and reset free, and assumes the same
  restart of the RTL's ``ref_quad_valid`` and ``ref_quad_row``. Without the
  assumption (task ``loose``) the proof finds the reset of the earlier unit
  proof, in the start cycle of row 0 with row 1 folded next. With
  ``ref_quad_valid`` also stuck at 1 in the write enable of
  ``ref_level2_pixel`` (task ``bad``) it fails because a reset in the start
  cycle of a lower row then writes ``ref_level2_data``.

In simulation the first fold after every core reset of ``reset_core``,
``reset_both`` and ``workload`` was row 0 as well (a probe bound into the
decimator, outside the make targets).

``make mutant-proofs`` on the RTL of release 3.1 closed with ``mutant
proofs: 10 of 10 proved, 13 of 13 variants failed as they must`` after
142 s with four jobs, as in the table, and two other runs of the same RTL
took 141 and 152 s. Frames are sby's steps of the PDR traces, which need
not be the shortest. Those of m105_census/bad and m15/bad moved by up to
three between the runs, the others stayed.

================ ========================================================== ================= =====
Job              Claim                                                      Result            Time
================ ========================================================== ================= =====
m101/mutant      Mutant 101 matches the RTL at every loader output          proved            3 s
m101/bad         The same, with the next tile reading the beat index        fails in frame 4  6 s
                 register
m105/mutant      Mutant 105 matches the RTL at every scheduler output, and  proved            1 s
                 ``grp_level[1]`` only while ``grp_start`` is high
m105/bad         The same, with a level 0 start loading level 2             fails in frame 5  2 s
m105_fetch/rtl   No ``ofu_fetch`` output depends on ``grp_level[1]`` while  proved            2 s
                 ``grp_start`` is low (``pred_addr`` only with ``pred_rd``)
m105_fetch/bad   The same, with the level taken a cycle after the start     fails in frame 3  3 s
m105_census/rtl  No ``ofu_census`` output depends on ``grp_level[1]`` while proved            79 s
                 ``grp_start`` is low
m105_census/bad  The same, with the level taken a cycle after the start     fails in frame 10 139 s
m30/mutant       Mutant 30 matches the RTL at every median output, port     proved            12 s
                 refused for at most three cycles in a row
m30/bad          The same, with finished words moving a cycle late          fails in frame 23 51 s
m30/loose        The same as m30/mutant, refused for up to four cycles      fails in frame 23 44 s
m30_stall/rtl    The median never holds a result in a stalled network       proved            1 s
m30_stall/bad    The same, with the late move                               fails in frame 21 2 s
m30_stall/loose  The same, refused for up to four cycles                    fails in frame 21 3 s
m15/mutant       Mutant 15 matches the RTL at every decimator output        proved            27 s
m15/bad          The same, with the bit stuck on pair 1's port              fails in frame 21 20 s
m15_column6/rtl  Pair 3 never selects its port into level 1 column 6        proved            3 s
m15_column6/bad  The same for pair 1                                        fails in frame 17 4 s
m112_restart/rtl After a core reset the first reference row folded into     proved            4 s
                 level 2 is row 0 (loader and decimator, any power-up
                 state)
m112_restart/bad The same, with the tile and beat position kept through a   fails in frame 7  5 s
                 reset
m112/mutant      Mutant 112 matches the RTL at every decimator output,      proved            18 s
                 given the restart
m112/loose       The same, without the restart                              fails in frame 12 15 s
m112/bad         The same, with the stuck bit also in the level 2 row's     fails in frame 14 17 s
                 write enable
================ ========================================================== ================= =====

PDR found the invariant of m112_restart in frame 33 (39 and 41 in the other
runs) and that of m112 in frame 8, after register correspondence had settled
all but one of m112's fourteen output comparisons.

Random start state
------------------

A bench that starts the design from a random two-state state (the
simulator's random start on every instance of ``amber_ofu``) must hold the
design's assertions off until its first reset has acted. They are disabled
only while ``rst`` is high, and before any reset the state is arbitrary, so
16 assertions of the top and seven units fired before the first reset in
such runs, the loader's bank-grant assertion among them. The locked bench
and the halt bench hold ``rst_core_n`` low from time zero and start from the
simulator's own initial state, in which the synchronizers hold every unit in
reset, so they check from their first reset on without a hold.

``make loader-assertion-case`` runs such a bench,
``tests/loader/ofu_loader_checks_tb.sv`` (top ``ofu_loader_checks_tb``). It
turns off every assertion of the design at time zero, runs 400 core cycles
with both resets high and random ``pix_tvalid``, ``pix_tlast``,
``pix_tdata`` and ``vec_tready``, then asserts both resets for 20 core
cycles. After ten of them, when both synchronizers and the synchronous
resets have acted, it turns the assertions on again. After the release it
sets ``CTRL.ENABLE`` where the run sends tiles, and does one thing. The grant
is that of the reference banks, forced on the top's net. In
``tests/cases/loader_pair_room.patch`` the loader takes a reference beat
that pushes a third pair write, and in ``tests/cases/loader_ready_twice.patch``
``pix_tready`` may stay high two cycles running.

========================= ============================ ===================== ==============================
Run                       Design                       After the first reset Must show
========================= ============================ ===================== ==============================
``quiet``, seeds 1 to 8   RTL                          two tiles             no error at all
``grant``, seed 1         RTL                          grant forced high for ``ofu_loader: bank write
                                                       a cycle               granted with nothing pending``
``pair_overflow``, seed 1 ``loader_pair_room.patch``   grant forced low, one ``ofu_loader: pair queue
                                                       tile                  overflow``
``ready_twice``, seed 1   ``loader_ready_twice.patch`` one tile              ``ofu_loader: current beat
                                                                             while its previous high word
                                                                             is pending``
``quiet`` without the     RTL, bench with              two tiles             a loader assertion before the
hold, seeds 1 to 8        ``loader_unheld.patch``                            first reset, on one seed at
                                                                             least
========================= ============================ ===================== ==============================

A firing run must show its message as the first loader assertion after the
assertions are turned on, and none before, and every run must reach its end.
No port input can fire the pair-count or the high-pending assertion, because
a reference beat is refused at a pair count of two and ``pix_tready`` is
never high two cycles running, so those two run on broken copies. Run by
hand on the released RTL, the same two runs are quiet (with the grant held
low the loader stops after 86 beats). The target passes in 9 s. Without the
hold the bank-grant assertion fires before the first reset on seeds 1, 2, 5,
7 and 8, and other units fire on seeds 1 to 5 and 8. On seed 7 the random
state of the core synchronizer makes a one-cycle reset, and the assertion
fires at the edge that ends it, because ``disable iff`` reads ``rst`` after
that edge while the values checked are still from before the reset acted.
The target fails when no seed fires without the hold (shown with seed 6
alone).

The hold belongs to the bench because no flag that a reset was seen can
reach the assertions in every bench. Synthesis keeps every register, so a
flag in the RTL would become a scan flop, and it also rejects an assertion
whose action writes a variable. A checker bound into ``ofu_loader`` from the
design description's bench files fails the sign-off's design check
(``bench/inside``), and the sign-off's simulator supports none of the
property operators (``until``, ``always``, unbounded repetition) that could
say the same without a flag. The RTL and its assertions are unchanged.

Known gaps
----------

Release 3.1's RTL moved the sign-off's draw (the same draw at both levels,
run power-1). Three mutants survive it: mutant 30 of the median and mutant
107 of the scheduler, which are release 3.0's mutants 30 and 105 (the same
change, renumbered), and mutant 112 of the decimator, new in this draw
(``u_decimator.ref_quad_valid`` stuck at 1 in the write enable of
``ref_upper_quad``). Release 3.0's mutant 101 of the loader is now number
102, which the sign-off sets aside by its own rule, and mutant 15 of the
decimator is proved equivalent by the sign-off itself. The bars hold with 29
of 30 and 18 of 20 caught. No test can catch any of the survivors. ``make
mutant-proofs`` proves on the units that none of them can change an output,
and the same for mutants 15 and 101 of release 3.0's draw (section *Mutant
proofs*), but the sign-off still counts mutant 112 as a survivor. The
proofs start from zeros, except ``m112_restart``, so registers without a
reset that power up to other values are not covered.

For mutant 112 the step from the units to the whole design is the restart
proof, which takes the decimator's inputs from the loader as the top does
and leaves the loader's own inputs free. Both jobs hold ``scan_en`` low, in
the functional mode. For the other mutants the step, the median's bound
included, is the argument below, not a proof.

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

The assertions of every unit can fire before the first reset when a bench
starts the design from a random two-state state and does not hold them
(section *Random start state*). The locked bench would need such a hold if
it were ever run from a random start, and it cannot be given one. The
sign-off starts only netlists from random states, and they carry no
assertions.

The bench does not wrap ``TILES_DONE``, and checks BUSY and SLOTS only
when the block is quiet. Two framing errors in consecutive core cycles cannot
be sent, because ``pix_tready`` is never high two cycles running.
