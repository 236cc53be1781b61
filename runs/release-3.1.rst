release-3.1: make signoff-grades RELEASE=1 from a clean checkout
================================================================

Release 3.1 is commit 3ed6146. Its record (``runs/signoff.csv``, with the
rows of ``amber_ofu_lp`` and ``amber_ofu_lp_1250`` written by the
development build of the same sources and flow) and its run record,
power-1, were committed before the run. The release command ran as the
README gives it, without ``--record``, so that the normal runs and the runs
under the release bars compared against the committed record. After it
only documents were committed, and one change of the Makefile's content
stamps: CI on the next commit failed once when two of its lanes rewrote the
synthesis stamp at the same moment (``mv: cannot stat
'build/synth/inputs.sha256.new'``), so each make now writes a temporary file
of its own. The stamps' content, and so every result, is unchanged.

The command, in a fresh clone of commit 3ed6146 beside the lock's source,
with an empty build folder and an empty home folder, on 15 cores::

    HOME=$(mktemp -d) make signoff-grades RELEASE=1

It synthesized and built both levels side by side from the RTL to the GDS,
then ran for each level the sign-off command, the same build under the
release bars and the project's own checks, then ``make views`` for both
levels with their checks, and last the checks between the grades, the
mutant proofs and the memory gate proofs. A clone of CI's check
(``.ci/run``, 31 checks passed in 825 s on the same commit) ran at the
lowest priority during the run's first 14 minutes.

===== ======= ==================== ================ ========================
Pass  Commit  Start (UTC)          Time             Result
===== ======= ==================== ================ ========================
1     3ed6146 2026-12-25 07:12:57  50 min 29 s      exit 0, every check run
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
    mutant proofs: 8 of 8 proved, 10 of 10 variants failed as they must
    gate proofs: 3 of 3 as expected (2 proofs, 1 bad variant)

In every run ``lock``, ``goals`` (the die goal of 24,500 um2 and the power
goals of 52.0 and 55.8 mW among them) and ``record`` were judged and
passed. The figures equal the development build's (run power-1): 47.02 and
49.77 mW, setup +14.6 and +29.2 ps, hold +12.3 and +13.1 ps, 400,768 and
400,056 um of wire. Both final DEFs equal the development build's byte for
byte (sha256 beginning 331b7f80d252d2cc and 01aff3f24fae8f99).

Checks
------

Every own check of both levels passed and rejected its bad case:

- the clock check at SS and FF and the memory gate check (each gate within
  release 3.0's leaf buffer plus 14 ps, its slew and clock-gating slacks;
  release 3.0's buffers rejected), the utilization check under the 65 %
  rule, the Vt mix, the leakage report, the Vt twins;
- the spare check with the chain rules, on the routed and the placed
  layout, with its moved-spare, removed-channel and bunched-spares cases
  rejected; the spare figures, the scan shift (``scan: 8 passed, 0
  failed`` at both levels) and its chain-3-short case, the floorplan check
  and its turned bank, the placed-block check, the views' pins;
- the rail check (``PASS rails: all 6928 segment ends within 5.400 um of a
  strap via``) and its bad case (``east end 49.134 um``);
- the search test at 16 and 20 lanes, the four-state reset run, the halt
  bench and its case, and the capture-assertion case::

    capture assertion case, back_to_back: failed as it must

- the power report with the standard cells' bound, and its cases::

    power_mw less macro_power_mw: 15.087 mW, within the bound of 16.34 mW
    power_mw less macro_power_mw: 16.630 mW, within the bound of 18.14 mW

- the worst-path lists, whose worst slacks equal sign-off's (+14.61 and
  +29.23 ps setup, +12.31 and +13.10 ps hold), and their three cases.

``make views`` built and checked every view of both levels. Between the
grades::

    PASS 54 entries compared, only the periods of clk_core and clk_ctrl in func differ
    PASS size 188.946 BY 127.17, 320 pins (2 supplies) with equal shapes

The last line came three times: each level's abstract against release
3.0's (``tests/abstract/release-3.0.lef``), and the two levels against each
other. The copy with ``pix_tvalid`` moved was rejected against release
3.0's abstract.

Not run
-------

The full-size levels ``amber_ofu`` and ``amber_ofu_1250`` were not signed
off in release 3.1; CI places the full-size 1.125 GHz grade and holds it to
its 52 % rule. The outline rules across both outlines, the enable shares
and their case run in CI, not in the release command. Release 3.0's levels
were not rebuilt in this run; they are rebuilt from commit 01afcb2.
