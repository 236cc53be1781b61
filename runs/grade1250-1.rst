grade1250-1: the flow at 800 ps, chains stitched by location
============================================================

The first attempt at the 1.25 GHz grade changed no RTL and no flow setting
beyond the period. ``make GRADE=1250`` ran synthesis, placement, the tree,
routing and leakage recovery with ``clk_core`` at 800 ps and ``clk_ctrl`` at
1,600 ps, from the sources of commit 75790d1 (the flow then still stitched
the scan chains by location).

Two things had to be mended on the way. The flow times ``func`` with
``scan_en`` free, so that hold repair covers the shift paths, and at 800 ps
that made the scan-enable tree the worst path of placement (-109.3 ps into
``u_median.column_buffer[0][84]/SE``), which the shift mode alone needs at
5 ns. Its setup in ``func`` is now left out of the flow's timing (commit
75790d1). Leakage recovery then stopped, because setup before the stage
(13.9 ps in the router's timer) was already under its 15 ps band. The slack
before the stage is now the floor where it is lower, as it was for hold.

================================ ============ ============ ============
Figure                           Synthesis    Global route Sign-off
================================ ============ ============ ============
Setup, ``func``, SS              +2 (est.)    +11.4        +16.9
Hold, ``func``, FF               n/a          not read     +11.1
Cells (placed)                   39,094       52,474       52,474
================================ ============ ============ ============

The sign-off column is ``signoff run --only slack`` on the routed block
before recovery. The whole sign-off of the recovered block then passed
every check but three, with setup +9.5 ps and hold +10.9 ps::

    FAIL  power   fail period/clk_core: the workload test=workload runs clk_core
                  at 0.889 ns, and the mode func signs it off at 0.8 ns
    ERROR ir      (no power)
    ERROR record  runs/signoff.csv has no row for amber_ofu_1250

The grade's sign-off configuration now runs the workload with the bench's
``+period_ns=0.8``, and its record is written by ``--record``. So the RTL
meets 800 ps with the flow alone, and no RTL change was planned. What stood
out was the hold repair, which added about 9,000 buffers as in release 1.0,
most of them on scan hops between clock branches (run baseline-800). Run
grade1250-2 stitches the chains by branch.
