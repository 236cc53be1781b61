release-4.0: make signoff-grades RELEASE=1 from a clean checkout
================================================================

Release 4.0 is commit 21f5daf. Its record (``runs/signoff.csv``, with the
rows of ``amber_ofu`` and ``amber_ofu_1250`` written by the development
build of the same sources and flow, and the compact levels' rows of release
3.2) and its run record, outline-1, were committed before the run. The
release command ran as the README gives it, without ``--record``, so that
the normal runs and the runs under the release bars compared against the
committed record. After it only documents were committed.

The command, in a fresh clone of commit 21f5daf beside the lock's source,
with an empty build folder and an empty home folder, on 15 cores::

    HOME=$(mktemp -d) make signoff-grades RELEASE=1

It synthesized both grades and built the compact pair side by side to the
GDS, then the full-outline pair, then ran for each of the four levels the
sign-off command, the same build under the release bars and the project's
own checks, then ``make views`` for both outlines with their checks, the
abstracts of each outline against its reference and each other, the grades'
limits, the outline rules, the compact DEFs against release 3.2's digests,
the mutant proofs and the memory gate proofs. A clone of CI's check
(``.ci/run``, 43 checks passed in 603 s on the same commit) ran at the
lowest priority during the run's first 10 minutes.

===== ======= ==================== ================ ========================
Pass  Commit  Start (UTC)          Time             Result
===== ======= ==================== ================ ========================
1     21f5daf 2026-12-25 16:40:03  1 h 54 min 17 s  exit 0, every check run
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
    SIGNOFF PASS amber_ofu: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults
    SIGNOFF PASS amber_ofu: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults                          (release bars)
    SIGNOFF PASS amber_ofu_1250: 29 passed; not applicable: frozen,
      antenna, rebuilt, levels, faults
    SIGNOFF PASS amber_ofu_1250: 29 passed; not applicable: frozen,
      antenna, rebuilt, levels, faults                 (release bars)
    mutant proofs: 10 of 10 proved, 13 of 13 variants failed as they must
    gate proofs: 3 of 3 as expected (2 proofs, 1 bad variant)

In every run ``lock``, ``goals`` (the die goals of 30,273 and 24,500 um2 and
the power goals of 48.0, 51.0, 47.5 and 50.3 mW among them) and ``record``
were judged and passed. The full-outline levels' figures equal the
development build's (run outline-1, attempt 1): 47.23 and 50.29 mW, setup
+48.7 and +46.3 ps, hold +10.5 and +11.9 ps, 411,127 and 412,314 um of
wire, and so do the compact levels' (run respin-1): 47.09 and 50.06 mW,
setup +54.0 and +50.9 ps, hold +9.7 and +11.3 ps. ``make
check-compact-digests`` found both compact final DEFs equal to release
3.2's (sha256 beginning 81bb3bb472aa7267 and 1e123eead8787491) and rejected
a list with one digest changed. The full-outline final DEFs equal the
development build's byte for byte (sha256 beginning ac556abb8e9264d1 and
8c331f8a495b41df).

Checks
------

Every own check of all four levels passed and rejected its bad case:

- the clock check at SS and FF, the memory gate check (against release
  3.0's leaf buffers for the compact levels and release 2.0's for the full
  ones), the hold-buffer check at each level's own limits (full outline:
  1,945 and 427 against 2,073 and 530, 2,369 and 349 against 2,501 and 779;
  compact: release 3.2's 1,684 and 424, 2,235 and 623; limits one below the
  counts rejected), the memory clock plan's check and its short case, the
  utilization check under each outline's rule, the Vt mix, the leakage
  report, the Vt twins;
- the spare check with the chain rules, the plan and the dense groups, on
  the routed and the placed layout, with its moved-spare, removed-channel,
  removed-loader, absent-cluster and bunched-spares cases rejected; the
  spare figures, the scan shift of all 8 chains and its chain-3-short case,
  the floorplan check and its turned bank, the placed-block check, the
  views' pins;
- the region budgets of each outline, with the compact outline rejecting
  release 2.0's budget and the full outline a budget with the band doubled;
- the rail check and its bad case;
- the search test at 16 and 20 lanes, the four-state reset run, the halt
  bench and its case, the capture-assertion case and the loader assertion
  case;
- the power report with the standard cells' bound of each level (full
  outline: 15.305 mW against 15.61 mW, 17.156 mW against 17.42 mW; compact:
  15.155 and 16.917 mW against 15.39 and 16.96 mW) and its cases;
- the worst-path lists and their cases, the timer spread and its three
  cases, the memory clock plan;
- the port-hold check at 10 ps in both modes, with ``scan_in`` at 13.5 and
  12.9 ps in the full outline and 10.7 and 11.3 ps in the compact one, and
  its case of a table with ``scan_in`` at 8.4 ps rejected.

``make views`` built and checked every view of all four levels. Between the
grades, each compact abstract equals release 3.0's
(``tests/abstract/release-3.0.lef``) and the other compact level's, each
full-outline abstract equals release 1.1's (``tests/abstract/release-1.1.lef``)
and the other full-outline level's, and for each outline the copy with
``pix_tvalid`` moved was rejected. The grades' limits differ only in the
two functional periods, and each outline's rule rejected the other
outline's floorplan.

Not run
-------

The enable shares run in CI, not in the release command. Releases 3.1 and
3.2 were not rebuilt from their own commits in this run; release 3.2's
compact layouts are those of this commit, whose DEFs equal release 3.2's.
