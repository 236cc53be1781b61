release-3.0: make signoff-grades RELEASE=1 from a clean checkout
================================================================

Release 3.0 is commit 01afcb2. Its record (``runs/signoff.csv``, with the
rows of ``amber_ofu_c`` and ``amber_ofu_c_1250`` written by the development
build of the same sources and flow) and its run record, compact-1, were
committed before the run. The release command ran as the README gives it,
without ``--record``, so that the normal runs and the runs under the
release bars compared against the committed record. Only documents were
committed after it.

The command, in a fresh clone of commit 01afcb2 beside the lock's source,
with an empty build folder and an empty home folder, on 15 cores::

    HOME=$(mktemp -d) make signoff-grades RELEASE=1

It synthesized and built both compact levels side by side from the RTL to
the GDS, then ran for each level the sign-off command, the same build under
the release bars and the project's own checks, then ``make views`` for both
levels with their checks, and last the checks between the grades and the
mutant proofs. The clone of CI's check (``.ci/run``, 28 checks passed in
657 s on commit b8267cd) ran at the lowest priority during the run's first
minutes.

===== ======= ==================== ================ ========================
Pass  Commit  Start (UTC)          Time             Result
===== ======= ==================== ================ ========================
1     01afcb2 2026-12-25 02:50:20  56 min 53 s      exit 0, every check run
===== ======= ==================== ================ ========================

Verdicts
--------

::

    SIGNOFF PASS amber_ofu_c: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults
    SIGNOFF PASS amber_ofu_c: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults                          (release bars)
    SIGNOFF PASS amber_ofu_c_1250: 29 passed; not applicable: frozen,
      antenna, rebuilt, levels, faults
    SIGNOFF PASS amber_ofu_c_1250: 29 passed; not applicable: frozen,
      antenna, rebuilt, levels, faults                 (release bars)
    mutant proofs: 8 of 8 proved, 10 of 10 variants failed as they must

In every run ``lock``, ``goals`` (the die goal of 24,500 um2 among them,
24,028 um2 measured) and ``record`` were judged and passed. The figures
equal the development build's: setup +28.9 and +32.9 ps, hold +12.5 and
+12.6 ps, 398,629 and 403,438 um of wire, 61.26 and 65.72 mW. Both final
DEFs equal the development build's byte for byte (sha256 beginning
8ca6622d104de9a7 and 9a15b13fb3654757).

Checks
------

Every own check of both levels passed and rejected its bad case:

- the clock check at SS and FF, the utilization check under the 65 % rule,
  the Vt mix, the leakage report, the Vt twins;
- the spare check with the chain rules, on the routed and the placed
  layout, with the spare moved, the channel removed and the spares bunched
  on chains 6 and 7 each rejected (``FAIL chains: clk_core spare flops on
  chains 1 to 7: 0, 0, 0, 0, 0, 51, 8, 51 apart``);
- the spare figures, the scan shift (``scan: 8 passed, 0 failed`` at both
  levels) and its chain-3-short case, the floorplan check and its turned
  bank, the placed-block check, the views' pins;
- the rail check (``PASS rails: all 6928 segment ends within 5.400 um of a
  strap via``) and its bad case, release 2.0's fault made again by
  ``tests/cases/rails_release_2_0.py`` in release 3.0's compact grid over
  ``u_vec_store0`` (``east end 49.134 um`` at both grades). The 23.592 um of run compact-1
  comes from release 2.0's own full-size grid, not from this case;
- the search test at 16 and 20 lanes, the four-state reset run, and the
  halt bench::

    halt bench, ctrl_while_error: BENCH PASS
    halt bench, clear_before_disable: BENCH PASS
    halt bench, reset_in_halt: BENCH PASS
    halt bench case, ctrl_while_error: failed as it must
    halt bench case, clear_before_disable: failed as it must
    halt bench case, reset_in_halt: failed as it must

``make views`` built and checked every view of both levels. Between the
grades::

    PASS 54 entries compared, only the periods of clk_core and clk_ctrl in func differ
    PASS size 188.946 BY 127.17, 320 pins (2 supplies) with equal shapes

Not run
-------

The full-size levels ``amber_ofu`` and ``amber_ofu_1250`` were not signed
off in release 3.0; CI places the full-size 1.125 GHz grade and holds it to
its 52 % rule. The check of the outline rules across both outlines runs in
CI, not in the release command.
