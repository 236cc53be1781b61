baseline-800: release 1.0 timed at 800 ps before leakage recovery
==================================================================

Before any change for the 1.25 GHz grade we timed the routed database of
release 1.0 before leakage recovery (``5_3_fillcell``, commit 3f36c37) with
the grade's constraints, that is ``clk_core`` at 800 ps and ``clk_ctrl`` at
1,600 ps, in sign-off's timer (``signoff run --only slack``, extraction and
both modes at SS and FF). The same layout had +64.5 ps of setup at
888.889 ps.

::

    figures: period_ns=0.8 setup_slack_ns=-0.024399 hold_slack_ns=0.008397

Setup by family
---------------

``scripts/slack_families.py`` sorts every setup endpoint of ``func`` at SS by
the family of its path. Only 11 endpoints fail, for a TNS of -107.4 ps, and
45 lie below +20 ps.

=========================== ========= ======= ========= ======== =======
Family                      Endpoints Failing Below 20  Worst ps TNS ps
=========================== ========= ======= ========= ======== =======
Census into lane key              354       5        12    -24.4   -40.9
Input port (``vec_tready``)       182       4        11    -20.6   -64.6
Decimator mean                    768       1         3     -1.0    -1.0
Scheduler                         220       1         1     -0.8    -0.8
Memory write and address          848       0         8     +5.2       0
Census, other                  12,290       0         9    +13.5       0
Loader                          1,717       0         1    +18.8       0
Decimator, other                3,419       0         0    +25.8       0
Lane, other                       765       0         0    +26.1       0
Clock-gate enable                  84       0         0    +97.9       0
Control registers at 1.6 ns       176       0         0   +248.0       0
Memory read                       800       0         0   +432.5       0
=========================== ========= ======= ========= ======== =======

The census family is one current-census bit,
``u_census.g_pixel[3].current[4]``, fanned out to the key of lanes 15, 16
and 19. The port family is ``vec_tready`` into the output's tile-done count,
328 ps inside the block at 800 ps. The decimator's worst is the level-1
mean from the look-ahead register, and the scheduler's the store-room flag.
Memory reads, clock-gate enables and the control registers have room.

The failing set is small, so we planned no RTL change ahead of a run of the
flow at the grade's own period, which repairs against 800 ps from synthesis
on. Run grade1250-1 records that run.

Hold buffers by family
----------------------

The same layout has 8,971 hold buffers among 52,749 placed cells.
``scripts/hold_buffer_families.py`` follows each chain of hold buffers from
its first other driver to the pins beyond it and gives it the family of those
pins. The slacks are sign-off's hold slacks at FF of the endpoints served.

========================== ======= ====== ========== ===========
Family                     Buffers Chains Worst (ps) Median (ps)
========================== ======= ====== ========== ===========
Scan hop, between gates      6,052  5,465       14.5        25.2
Scan hop, free to gated        406    307       14.7        28.4
Scan hop, gated to free        223    214       18.0        28.5
Scan hop, same branch          169    168       19.1        29.6
Memory input                   840    404       10.8        39.9
Port path                      499    158        8.5        22.3
Mixed                          440    150       14.9        32.1
Functional                     201    118       18.1        44.3
Shift-register neighbour       141    125       16.0        28.8
Clock-gate enable                0      0        n/a         n/a
Total                        8,971  7,109
========================== ======= ====== ========== ===========

Scan hops take 6,850 buffers (76 %), and 6,681 of them lie on hops from one
clock branch to another. The chains were stitched by location alone, so a
hop joined two neighbouring flops (1.6 um apart in the median) whatever clock
gate they hang from. Whether a hop needs a buffer depends almost only on how
much clock path its two flops share:

=========================== ====== ======= ============= =========
Scan hop, clock relation    Hops   Buffers Skew ps (med) CRPR ps
=========================== ====== ======= ============= =========
Same leaf buffer             3,538       8           0.3     -23
Same gate, other leaf        1,319     170           4.5     -18
Gated to free                  503     227           7.3     -9.4
Free to gated                  503     506          17.6     -9.4
Between gates                6,378   6,192          13.4     -9.5
=========================== ====== ======= ============= =========

Skew is the capture arrival (late) less the launch arrival (early) plus the
reconvergence credit, as the hold check counts it. The tree is balanced, but
the gates branch off near the root, so a hop between gates gets about 9.5 ps
of credit back against 23 ps on one leaf, and the 5 % derates act on the
unshared path. A sample of 200 buffered endpoints had a zero-skew slack of
21.2 ps in the median, above the 18 ps repair margin, so the margin alone
would need few of these buffers. The cause is the stitch order, and it can be
removed.

The fix is a stitch order by clock branch: the flops of one gate (or of the
free tree) form a run, ordered by location inside it, so that a chain leaves
a branch only where a run ends. The estimate was about 540 buffers in place
of 6,850. The shift-register neighbours are functional pairs between sibling
gates (mostly ``u_loader.even_word`` into the pair registers and the
decimator's sums into the look-ahead sums). They cannot share a leaf, and we
left them as they are. Memory inputs, port paths and functional paths were
counted but not traced to a cause.

Not run
-------

The timing covers ``func`` and ``shift`` at SS and FF only (no other sign-off
check). The hold-buffer figures rest on one layout. ``hold_buffer_families.py``
was seen to fail on a netlist cut short (``FAIL netlist ends inside a
statement``) and on a slack table without hold rows, and
``slack_families.py`` on a file without setup rows.
