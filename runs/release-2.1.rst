release-2.1: make signoff-grades ECO=1 RELEASE=1 from a clean checkout
=======================================================================

Release 2.1 is commit f9b07bd. Its record (``runs/signoff.csv``, with the
rows of ``amber_ofu_eco2`` and ``amber_ofu_1250_eco2`` written by the
development build of the same sources and flow, run metal-eco-1) and its
run record were committed before the run. The release command ran as the
README gives it, without ``--record``, so that the normal runs and the runs
under the release bars compared against the committed record. Only
documents were committed after it.

The command, in a fresh clone of commit f9b07bd beside the lock's source,
with an empty build folder and an empty home folder, on 15 cores::

    HOME=$(mktemp -d) make signoff-grades ECO=1 RELEASE=1

It made the patched sources once, built both grades side by side from the
RTL to release 2.0's GDS and on to each grade's ECO and the patched RTL's
netlist, checked the rebuilt release 2.0 layouts against
``eco/release-2.0.sha256``, then ran for each ECO level the sign-off
command, the same build under the release bars and the project's own
checks, then ``make ECO=1 views`` for both levels with their checks, and
last the checks between the grades and the mutant proofs.

===== ======= ==================== ================ ========================
Pass  Commit  Start (UTC)          Time             Result
===== ======= ==================== ================ ========================
1     f9b07bd 2026-12-24 21:37:56  1 h 15 min 32 s  exit 0, every check run
===== ======= ==================== ================ ========================

A first pass on commit 38c5b51, the commit before, was stopped early in
the first grade's sign-off. The sign-off lacked the patched RTL's
netlist, which equivalence reads, and the digest check's bad case equalled
the good list, because release 2.0's first digest begins with 0. Commit
f9b07bd fixes both and changes nothing else.

Verdicts
--------

::

    build/flow/final.def: OK
    build/amber_ofu_1250/flow/final.def: OK
    SIGNOFF PASS amber_ofu_eco2: 30 passed; not applicable: antenna, rebuilt,
      levels, faults
    SIGNOFF PASS amber_ofu_eco2: 30 passed; not applicable: antenna, rebuilt,
      levels, faults                                   (release bars)
    SIGNOFF PASS amber_ofu_1250_eco2: 30 passed; not applicable: antenna,
      rebuilt, levels, faults
    SIGNOFF PASS amber_ofu_1250_eco2: 30 passed; not applicable: antenna,
      rebuilt, levels, faults                          (release bars)
    mutant proofs: 6 of 6 proved, 8 of 8 variants failed as they must

In every run ``lock``, ``frozen`` (``base_layers``, ``placement``,
``clock_tree``, ``ports``, ``pins``, ``pin_order`` and ``outline``, 0
changes each), ``goals`` and ``record`` were judged and passed.

Checks
------

- The rebuilt release 2.0 layouts equal release 2.0's digests, and a list
  with its first digit changed was rejected.
- Own checks of each ECO level, all passed: clocks, utilization, Vt mix, TT
  leakage, Vt twins, the spare check against the ECO's map (``6 items
  checked, 0 failed``, 17 used spares declared) with its bad cases, the
  unmarked used spare among them; the spare figures; the scan shift through
  all eight chains against release 2.0's chain report (``scan: 8 passed, 0
  failed``) with its bad case; the floorplan and placed-block checks; the
  views check; the search test; the four-state reset run of the patched
  RTL; the wiring comparison (``PASS wiring: 40 nets differ, all
  declared`` and 41 at 1.25 GHz) with its bad case; the mask comparison
  (``PASS gds layers: 12 changed, all metal or via`` at both grades) with
  its bad case; the net slack; and the pictures.
- ``make ECO=1 views`` built every view of both ECO levels (GDS, LEF,
  Liberty and SPEF for three corners, netlist, both SDCs and the spare map
  with the used spares marked) and its checks passed.
- Between the grades: the limits, and both ECO abstracts against release
  1.1's reference and each other (``PASS size 212.011 BY 142.788, 320 pins
  (2 supplies) with equal shapes`` three times), each with its bad case.

Figures
-------

Both ECO final DEFs of the run equal those of the development build of run
metal-eco-1, byte for byte (sha256 1e154ccf7a7af330... at 1.125 GHz and
190aa6a18a4c94e4... at 1.25 GHz), and every sign-off figure below is the
same in the normal run and under the release bars.

============================== ===================== =====================
Figure (sign-off)              ``amber_ofu_eco2``    ``amber_ofu_1250_eco2``
============================== ===================== =====================
Setup, ``func``, SS            +30.6 ps              +22.8 ps
Hold, both modes, FF           +8.7 ps               +9.0 ps
Setup, ``shift``, SS           +2,592.6 ps           +2,667.4 ps
Nets rerouted                  40 (at most 44)       41 (at most 45)
Cells added, removed,          0                     0
resized, moved
Placed cells                   46,562                47,948
Skew, latency                  33.2 ps, 239.3 ps     30.0 ps, 253.5 ps
IR drop (estimate)             0.94 %                1.43 %
Power, workload (estimate)     61.19 mW              66.07 mW
Mutants, all and control       28 of 30, 18 of 20    28 of 30, 18 of 20
============================== ===================== =====================

Not run or not judged
---------------------

Not applicable in every sign-off run: the kit has no antenna rules, no
committed view is compared (``rebuilt``), no macro is a hardened block
(``levels``), and no project fault is listed. The mutant check passed with
mutant 15 uncaught, which run metal-eco-1 and the verification notes argue
equivalent without a proof. Nothing is listed in ``signoff/pending``.
