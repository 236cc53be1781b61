signoff-3: the routed block with hold repair to 18 ps and leakage recovery
==========================================================================

``signoff run signoff/amber_ofu.toml --record`` ran on the working build of
commit 1f64432, whose layout has the hold repair of run margin-1 and the
leakage recovery stage of run recovery-1, and whose bench measures the
steady-state ``tile_cycles``. It took 22 min 54 s and rewrote
``runs/signoff.csv``, which later runs are compared with.

::

    PASS  slack        36 of 36 items passed, 448 s
    PASS  gatesim      24 of 24 items passed, 1106 s
    PASS  drc          3 of 3 items passed, 1144 s
    PASS  mutants      2 of 2 items passed, 1231 s
    PASS  ir           2 of 2 items passed, 1339 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS amber_ofu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The same build was then held to the release bars (``--release``, its own
output folder), with the record compared:

::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS amber_ofu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=================================== ================== ===================
Figure                              signoff-2          signoff-3
=================================== ================== ===================
Setup slack, ``func``, SS           +94.2 ps           +18.9 ps
Hold slack, both modes, FF          +1.9 ps            +8.4 ps
``tile_cycles``                     1,813 (mean)       1,885 (largest)
Placed cells, cell area             49,780, 8,398 um2  52,749, 8,628 um2
Leakage at TT (sign-off's figure)   1.057 mW           1.047 mW
Power, workload                     61.3 mW            61.5 mW
IR drop                             1.03 %             1.05 %
=================================== ================== ===================

Setup went to the leakage recovery, which spends it down to its guard band,
and the extra hold buffers of the repair to 18 ps account for the larger
cell count. The memory figures rest on typical-only abstracts and are
estimates.
