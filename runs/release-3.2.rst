release-3.2: make signoff-grades RELEASE=1 from a clean checkout
================================================================

Release 3.2 is commit 373cd14. Its record (``runs/signoff.csv``, with the
rows of ``amber_ofu_lp`` and ``amber_ofu_lp_1250`` written by the
development build of the same sources and flow) and its run record,
respin-1, were committed before the run. The release command ran as the
README gives it, without ``--record``, so that the normal runs and the runs
under the release bars compared against the committed record. After it only
documents were committed.

The command, in a fresh clone of commit 373cd14 beside the lock's source,
with an empty build folder and an empty home folder, on 15 cores::

    HOME=$(mktemp -d) make signoff-grades RELEASE=1

It synthesized and built both levels side by side from the RTL to the GDS,
then ran for each level the sign-off command, the same build under the
release bars and the project's own checks, then ``make views`` for both
levels with their checks, and last the checks between the grades, the
mutant proofs and the memory gate proofs. A clone of CI's check
(``.ci/run``, 32 checks passed in 966 s on the same commit) ran at the
lowest priority during the run's first 16 minutes.

===== ======= ==================== ================ ========================
Pass  Commit  Start (UTC)          Time             Result
===== ======= ==================== ================ ========================
1     373cd14 2026-12-25 11:15:54  1 h 6 min 20 s   exit 0, every check run
===== ======= ==================== ================ ========================

Verdicts
--------

::

    SIGNOFF PASS amber_ofu_lp: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults
    SIGNOFF PASS amber_ofu_lp: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults                          (release bars)
    SIGNOFF PASS amber_ofu_lp_1250: 29 passed; not applicable: frozen,
      antenna, rebuilt, levels, faults
    SIGNOFF PASS amber_ofu_lp_1250: 29 passed; not applicable: frozen,
      antenna, rebuilt, levels, faults                 (release bars)
    mutant proofs: 10 of 10 proved, 13 of 13 variants failed as they must
    gate proofs: 3 of 3 as expected (2 proofs, 1 bad variant)

In every run ``lock``, ``goals`` (the die goal of 24,500 um2 and the power
goals of 47.5 and 50.3 mW among them) and ``record`` were judged and
passed. The figures equal the development build's (run respin-1): 47.09 and
50.06 mW, setup +54.0 and +50.9 ps, hold +9.7 and +11.3 ps, 396,225 and
401,861 um of wire. Both final DEFs equal the development build's byte for
byte (sha256 beginning 81bb3bb472aa7267 and 1e123eead8787491).

Checks
------

Every own check of both levels passed and rejected its bad case:

- the clock check at SS and FF, the memory gate check, the hold-buffer
  check (``make check-hold-buffers``: 1,684 and 424, 2,235 and 623 against
  2,397 and 894, 2,332 and 847; limits one below the counts rejected), the
  utilization check under the 65 % rule, the Vt mix, the leakage report,
  the Vt twins;
- the spare check with the chain rules and the plan, on the routed and the
  placed layout, with its moved-spare, removed-channel, removed-loader,
  absent-cluster and bunched-spares cases rejected; the spare figures, the
  scan shift and its chain-3-short case, the floorplan check and its turned
  bank, the placed-block check, the views' pins;
- the rail check and its bad case;
- the search test at 16 and 20 lanes, the four-state reset run, the halt
  bench and its case, the capture-assertion case and the loader assertion
  case;
- the power report with the standard cells' bound (15.155 mW against
  15.39 mW, 16.917 mW against 16.96 mW) and its cases;
- the worst-path lists, whose worst slacks equal sign-off's, and their
  cases; the timer spread and its three cases; the memory clock plan.

``make views`` built and checked every view of both levels. Between the
grades, each level's abstract equals release 3.0's
(``tests/abstract/release-3.0.lef``) and the other level's, and the copy
with ``pix_tvalid`` moved was rejected.

Not run
-------

The full-size levels ``amber_ofu`` and ``amber_ofu_1250`` were not signed
off in release 3.2; CI places the full-size 1.125 GHz grade and holds it to
its 52 % rule. The outline rules across both outlines and the enable shares
run in CI, not in the release command. Release 3.1 was not rebuilt in this
run; it is rebuilt from commit 3ed6146.
