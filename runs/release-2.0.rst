release-2.0: make signoff-grades RELEASE=1 from a clean checkout
================================================================

Release 2.0 is commit 3c0882a. Its record (``runs/signoff.csv``, with the
rows of ``amber_ofu`` and ``amber_ofu_1250`` written by the development
build of the same sources and flow, run spares-1) was committed before the
run, and the release command ran as the README gives it, without
``--record``, so that the normal runs and the runs under the release bars
compared against the committed record. Only documents were committed after
it.

The command, in a fresh clone of commit 3c0882a beside the lock's source,
with an empty build folder and an empty home folder, on 15 cores::

    env -i PATH=$PATH HOME=$(mktemp -d) FLOW_HOME=/opt/orfs/flow \
      PDK_ROOT=/opt/pdk PYTHON_EXE=/opt/eda/bin/python3 TMPDIR=/tmp \
      make signoff-grades RELEASE=1

It built both grades side by side from the RTL to the GDS, spares and
leakage recovery included, then ran for each grade the sign-off command, the
same build under the release bars and the project's own checks, then
``make views`` for both grades with their checks, and last the checks
between the grades and the mutant proofs.

===== ======= ==================== ================ ========================
Pass  Commit  Start (UTC)          Time             Result
===== ======= ==================== ================ ========================
1     3c0882a 2026-12-24 15:24:56  1 h 10 min 36 s  exit 0, every check run
===== ======= ==================== ================ ========================

Verdicts
--------

::

    SIGNOFF PASS amber_ofu: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults
    SIGNOFF PASS amber_ofu: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults                          (release bars)
    SIGNOFF PASS amber_ofu_1250: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults
    SIGNOFF PASS amber_ofu_1250: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults                          (release bars)
    mutant proofs: 6 of 6 proved, 8 of 8 variants failed as they must

In every run ``lock`` was judged and passed (the checkout sat beside the
lock's source), and the record check passed against the committed record.

Checks
------

- Own checks of each grade, all passed: clocks (insertion and skew at SS and
  FF, memories' clock pins included), utilization, Vt mix with the spares
  counted, TT leakage, Vt twins, the spare check on the routed layout
  (``6 items checked, 0 failed``, largest register distance 17.50 um at
  1.125 GHz and 17.60 um at 1.25 GHz) with its two bad cases, the spare
  figures with their bad case, the scan shift through all eight chains
  (``scan: 8 passed, 0 failed`` in each grade) with its bad case, the
  floorplan and scan check, the placed-block check, the views check with its
  pins and port timing, the search test at 16 and 20 lanes, and the
  four-state reset run. Each check's bad case was rejected as it must be.
- ``make views`` built every view of both grades (GDS, LEF, Liberty and
  SPEF for three corners, netlist, both SDCs and the spare map) and its
  checks passed.
- Between the grades: the limits (only the two periods differ; a copy with
  the drop limit changed was rejected), the LEF abstracts against release
  1.1's committed reference and against each other (``PASS size 212.011 BY
  142.788, 320 pins (2 supplies) with equal shapes`` three times; a copy
  with ``pix_tvalid`` moved was rejected), and the mutant proofs.

Figures
-------

Both final DEFs of the run are identical, byte for byte, to those of the
development build of run spares-1 (sha256 0f56874e930ad7d7... at 1.125 GHz
and a78474163f83781f... at 1.25 GHz), and every sign-off figure below is the
same in the normal run and under the release bars. Run spares-1 gives the
spares and the whole block beside release 1.2.

============================== ===================== =====================
Figure (sign-off)              ``amber_ofu``         ``amber_ofu_1250``
============================== ===================== =====================
Setup, ``func``, SS            +36.0 ps              +33.1 ps
Hold, both modes, FF           +8.7 ps               +9.2 ps
Setup, ``shift``, SS           +2,593.0 ps           +2,667.4 ps
Placed cells                   46,562                47,948
Skew, latency                  33.2 ps, 239.2 ps     30.0 ps, 253.4 ps
IR drop (estimate)             0.94 %                1.43 %
Power, workload (estimate)     61.19 mW              66.06 mW
Coverage, lines and branches   99.9 %, 99.4 %        99.9 %, 99.4 %
Mutants, all and control       29 of 30, 18 of 20    29 of 30, 18 of 20
============================== ===================== =====================

Not run or not judged
---------------------

Not applicable in every sign-off run: nothing is frozen in the
configuration (release 2.0 changes every layer), the kit has no antenna
rules, no committed view is compared (``rebuilt``), no macro is a hardened
block (``levels``), and no project fault is listed. The DRC deck ran on 66
of the die's 330 windows; LVS traced metal and vias to the cells' pins with
the memories as black boxes. Nothing is listed in ``signoff/pending``.
