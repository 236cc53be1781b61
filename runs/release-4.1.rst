release-4.1: make signoff-grades RELEASE=1 from a clean checkout
================================================================

Release 4.1 is commit ec9abee. Its record (``runs/signoff.csv``, with the
rows of all four levels written by the development build of the same
sources and flow) and its run record, relayout-1, were committed before
the run. The release command ran as the README gives it, without
``--record``, so that the normal runs and the runs under the release bars
compared against the committed record. After it only documents were
committed.

The command, in a fresh clone of commit ec9abee beside the lock's source,
with an empty build folder and an empty home folder, on 15 cores::

    HOME=$(mktemp -d) make signoff-grades RELEASE=1

It synthesized both grades and built the compact pair side by side to the
GDS, then the full-outline pair, then ran for each of the four levels the
sign-off command, the same build under the release bars and the project's
own checks, then ``make views`` for both outlines with their checks, the
abstracts of each outline against its reference and each other, the grades'
limits, the outline rules, the mutant proofs and the memory gate proofs.
A clone of CI's check (``.ci/run``, 45 checks passed in 579 s on the same
commit) ran at the lowest priority during the run's first 10 minutes.

===== ======= ==================== ================ ========================
Pass  Commit  Start (UTC)          Time             Result
===== ======= ==================== ================ ========================
1     ec9abee 2026-12-26 04:29:44  2 h 28 min 54 s  exit 0, every check run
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
were judged and passed. Every level's final DEF equals the development
build's byte for byte (run relayout-1; sha256 beginning c84e9ce76865,
e7412e980515, 8c1ea046d195 and ac38608b735c), so its figures are run
relayout-1's.

Checks
------

Every own check of all four levels passed and rejected its bad case:

- the clock check at SS and FF, the memory gate check (against release
  3.0's leaf buffers for the compact levels and release 2.0's for the full
  ones), the hold-buffer check at each level's own limits (1,653 and 264
  against 2,073 and 530, 1,910 and 305 against 2,501 and 779, 2,139 and 711
  against 2,397 and 894, 2,250 and 364 against 2,332 and 847; limits one
  below the counts rejected), the memory clock plan's check and its short
  case, the utilization check under each outline's rule, the Vt mix, the
  leakage report, the Vt twins;
- the spare check with the chain rules, the plan and the dense groups, with
  its bad cases rejected; the spare figures, the scan shift of all 8 chains
  and its chain-3-short case, the floorplan check and its turned bank, the
  placed-block check, the views' pins;
- the region budgets of each outline and their bad cases; the rail check
  and its bad case;
- the search test at 16 and 20 lanes, the four-state reset run, the halt
  bench's four runs with its three cases (first beat let through, flag kept
  past a cleared HALT_ON_ERROR, override reading HALT_ON_ERROR before the
  write), the capture-assertion case and the loader assertion case;
- the power report with the standard cells' bound of each level (15.310,
  17.134, 15.131 and 16.719 mW against 15.61, 17.42, 15.39 and 16.96 mW)
  and its cases;
- the worst-path lists and their cases, the timer spread and its cases, the
  memory clock plan;
- the port-hold check at 10 ps in both modes, with ``scan_in`` the smallest
  group at every level (16.6, 18.3, 11.6 and 18.7 ps), and its case of a
  table with ``scan_in`` at 8.4 ps rejected.

``make views`` built and checked every view of all four levels. Between the
grades, each compact abstract equals release 3.0's and the other compact
level's, each full-outline abstract equals release 1.1's and the other
full-outline level's, and for each outline the copy with ``pix_tvalid``
moved was rejected. The grades' limits differ only in the two functional
periods, and each outline's rule rejected the other outline's floorplan.

Not run
-------

The enable shares run in CI, not in the release command. Releases 4.0 and
3.2 were not rebuilt from their own commits in this run, and release 4.0's
``make check-compact-digests`` is not part of it.
