signoff-2: make signoff from a clean checkout
=============================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
c3ce34a, with an empty build folder, on 15 cores. It took 32 min 54 s in
all: synthesis and the layout to GDS in about 7 minutes, the sign-off
command in 25, and the project's own checks after it.

::

    PASS  slack        36 of 36 items passed, 469 s
    PASS  routing      6 of 6 items passed, 950 s
    PASS  gatesim      24 of 24 items passed, 1046 s
    PASS  drc          3 of 3 items passed, 1132 s
    PASS  mutants      2 of 2 items passed, 1209 s
    PASS  ir           2 of 2 items passed, 1502 s
    SIGNOFF PASS amber_ofu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ``[[allow]]`` entries added after signoff-1 cleared ``structure``, and
the run wrote ``runs/signoff.csv``, which the ``record`` check of later runs
compares against. Every own check passed after the command: clocks, Vt mix,
TT leakage, utilization, the scan shift through all eight chains (and the
chain with a flop bypassed, which it must reject), the floorplan and
placed-block checks, the views, the search test and the four-state reset
run.

=================================== ================== ===================
Figure                              signoff-1          signoff-2
=================================== ================== ===================
Verdict                             FAIL (2 checks)    PASS
Setup slack, ``func``, SS           +97.5 ps           +94.2 ps
Hold slack, ``func``, FF            +2.2 ps            +1.9 ps
Clock skew, latency                 28.9 ps, 257 ps    32.0 ps, 257 ps
IR drop                             1.03 %             1.03 %
Power                               61.3 mW            61.3 mW
Placed cells, cell area             49,780, 8,398 um2  49,780, 8,398 um2
=================================== ================== ===================

Hold at FF is the thinnest figure: 1.9 ps on ``scan_in[1]`` into an SI pin.
The memory figures rest on typical-only abstracts and are estimates.
