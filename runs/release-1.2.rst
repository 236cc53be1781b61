release-1.2: make signoff-grades RELEASE=1 from a clean checkout
================================================================

Release 1.2 is commit 6435d6e. Its record (``runs/signoff.csv``, with the rows of
``amber_ofu_eco1`` and ``amber_ofu_1250_eco1``) was committed before the run,
and the release command ran as the README gives it, without ``--record``, so
that the normal runs and the runs under the release bars compared against
the committed record. Only documents were committed after it.

The command, in a fresh clone with an empty build folder and an empty home
folder, on 15 cores::

    env -i PATH=$PATH HOME=$(mktemp -d) FLOW_HOME=/opt/orfs/flow \
      PDK_ROOT=/opt/pdk PYTHON_EXE=/opt/eda/bin/python3 TMPDIR=/tmp \
      make signoff-grades RELEASE=1

It made the patched sources, rebuilt both grades' release 1.1 layouts side
by side to the GDS, each followed by its ECO, held the two rebuilt final DEFs
to release 1.1's digests, then ran for each ECO level the sign-off command,
the same build under the release bars and the project's own checks, and last
the checks between the grades and the mutant proofs.

Passes
------

The command ran twice. The first pass, on commit a417b5d, passed
everything, but its checkout did not sit beside the lock's source, so
sign-off's ``lock`` check had nothing to compare and was not applicable,
and its log showed the patched sources made again at each change of grade,
which the two grades' parallel builds could race on. Commit 6435d6e makes
them once, ahead of both builds, and changes nothing else; the second pass
ran on it from a checkout where ``lock`` is judged. Release 1.2 is the
second pass. Both passes built identical layouts: the two ECO final DEFs are
the same byte for byte (sha256 69f9ba54... at 1.125 GHz and 8fb52bba... at
1.25 GHz), and every sign-off figure is equal except the bench's run time.

===== ======= ==================== ================ ========================
Pass  Commit  Start (UTC)          Time             Result
===== ======= ==================== ================ ========================
1     a417b5d 2026-12-24 03:01:34  2 h 1 min 11 s   exit 0, ``lock`` N/A
2     6435d6e 2026-12-24 05:06:10  1 h 59 min 53 s  exit 0, every check run
===== ======= ==================== ================ ========================

Verdicts
--------

Second pass, the release::

    SIGNOFF PASS amber_ofu_eco1: 30 passed; not applicable: antenna,
      rebuilt, levels, faults
    SIGNOFF PASS amber_ofu_eco1: 30 passed; not applicable: antenna,
      rebuilt, levels, faults                          (release bars)
    SIGNOFF PASS amber_ofu_1250_eco1: 30 passed; not applicable: antenna,
      rebuilt, levels, faults
    SIGNOFF PASS amber_ofu_1250_eco1: 30 passed; not applicable: antenna,
      rebuilt, levels, faults                          (release bars)
    mutant proofs: 6 of 6 proved, 8 of 8 variants failed as they must

First pass: the same four lines with 29 passed and ``lock`` also not
applicable. In every run the ``frozen`` check was judged and passed
(placement, clock tree, ports, pins and outline: 0 changes beyond the listed
ones), the goals passed (cells added 141 and 157 of at most 180, removed 39
and 34 of at most 80, nets rerouted 304 and 308 of at most 320), and the
record check passed against the committed record.

Checks of both passes
---------------------

- Start databases: ``build/flow/final.def: OK`` and
  ``build/amber_ofu_1250/flow/final.def: OK`` against the digests of release
  1.1 (6eaaed75... and b0719bf6...), and a list with one digit changed was
  rejected.
- Own checks of each ECO level, all passed: clocks, Vt mix, leakage,
  utilization, Vt twins, the scan shift through all eight chains with the
  ECO's chain report and its two bad cases, the floorplan and placed-block
  checks, the views check with its pins and port timing, the search test at
  16 and 20 lanes, the four-state reset run on the patched RTL, and the
  wiring comparison (``PASS wiring: 306 nets differ, all declared`` at
  1.125 GHz, 310 at 1.25 GHz) with its bad case.
- Between the grades: the limits (only the two periods differ; a copy with
  the drop limit changed was rejected), the LEF abstracts (equal; a copy
  with ``pix_tvalid`` moved was rejected), and the mutant proofs (6 of 6
  proved, 8 of 8 variants failed as they must).

After each pass, in its checkout and with nothing rebuilt, ``make ECO=1
views`` built every view of both ECO layouts (GDS, LEF, Liberty and SPEF for
three corners, netlist, both SDCs) and its checks passed, and ``make views``
built release 1.1's; each ECO LEF is identical to release 1.1's. After the
first pass, ``make ECO=1 eco-slack``, ``port-hold`` and ``eco-image``, and
``make port-hold`` on the release 1.1 layouts, gave the figures and pictures
of run eco-1.

Figures
-------

Every sign-off figure of the two passes is equal except the bench's run
time, and the record check passed against the record that the development
build wrote. The ECO's cells, nets, slack on the
changed paths and the whole block beside release 1.1 are in run eco-1.

============================== ===================== =====================
Figure (sign-off)              ``amber_ofu_eco1``    ``amber_ofu_1250_eco1``
============================== ===================== =====================
Setup, ``func``, SS            +21.7 ps              +19.4 ps
Hold, both modes, FF           +12.1 ps              +16.0 ps
Setup, ``shift``, SS           +2,579.3 ps           +2,643.9 ps
Cells added, removed           141, 39               157, 34
Nets rerouted                  304                   308
Frozen: placement, clock tree, 0 changes beyond the   0 changes beyond the
ports, pins, outline           listed ones           listed ones
Placed cells                   45,860                45,814
Skew, latency                  37.9 ps, 261.8 ps     33.2 ps, 272.3 ps
IR drop (estimate)             1.14 %                1.16 %
Power, workload (estimate)     61.2 mW               65.7 mW
Coverage, lines and branches   99.9 %, 99.4 %        99.9 %, 99.4 %
Mutants, all and control       29 of 30, 18 of 20    29 of 30, 18 of 20
============================== ===================== =====================

Not run or not judged
---------------------

Not applicable in every sign-off run: the kit has no antenna rules, no
committed view is compared (``rebuilt``), no macro is a hardened block
(``levels``), and no project fault is listed. The DRC deck ran on
66 of the die's 330 windows; LVS traced metal and vias to the cells' pins
with the memories as black boxes. Nothing is listed in ``signoff/pending``.
