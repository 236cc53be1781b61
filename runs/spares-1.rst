spares-1: a second base of both grades with spare cells
=======================================================

Release 2.0 is a full-layer spin of both grades from release 1.2's RTL, with
spare cells placed with the logic so that later fixes can be made in the
metal layers alone (design review, section *Spare-cell base review*, rows B1
to B4). The spares are made by ``flow/spares.tcl`` after the first global
placement, stitched by ``flow/scan_stitch.tcl`` and then legalized, fixed,
with the logic. The figures below are from the development build of commit
3c0882a's sources and flow (attempt 2), from sign-off's reports
(``make signoff`` with ``SIGNOFF_ARGS=--record``), the project's own checks
and ``make spare-figures``, ``make port-hold`` and a trial of the recovery
stage; the release run on a clean checkout is recorded in
`release-2.0 <release-2.0.rst>`_.

Cluster contents
----------------

Every cluster has two rows, the first with the flop, the ties and the small
gates, the second with the wider gates and buffers, two sites apart. Gate
inputs are on the cluster's own ties (the NAND, its LVT twin and the AND-OR
on the tie-high, the others on the tie-low) and outputs are open. The flop
has D on the tie-low, its clock on the ungated port net, SE on the
scan-enable tree and SI and QN on its chain.

=============================== ========================= =====================
Kind                            Cell                      Per cluster
=============================== ========================= =====================
Two-input NAND, NOR             ``NAND2x1``, ``NOR2x1``   1 each
Inverter                        ``INVx1``                 2
AND-OR, OR-AND of two pairs     ``AO22x1``, ``OA22x2``    1 each
XOR                             ``XOR2x2``                1
Small buffer                    ``BUFx2``                 3, and 8 more beside
                                                          the control and
                                                          loader registers
Strong buffer                   ``BUFx6f``                1
LVT twins                       ``BUFx2`` and ``NAND2x1`` 1 each
                                in LVT
Scan flop on ``clk_core``       ``SDFHx1``                1
Scan flop on ``clk_ctrl``       ``SDFHx1``                1 beside the control
                                                          registers
Tie-high, tie-low               ``TIEHIx1``, ``TIELOx1``  1 each
**Cells**                                                 **16**; 24 beside the
                                                          loader, 25 beside the
                                                          control registers
=============================== ========================= =====================

Each kind's reason is given beside the list in ``flow/config.mk``; all are
RVT except the two twins, and all are on the library's usable list.

Spares by region
----------------

Clusters stand on a 20 um grid over the standard-cell area, on a line along
the middle of each channel between the memories, and on a 10 um lattice
within 10 um of the control registers and the loader's framing and error
registers. No fill cluster was needed. ``runs/amber_ofu_spares.png`` (made by
``make spare-image`` from the 1.125 GHz layout) shows them by region.

==================================== ================== ==================
Figure                               1.125 GHz          1.25 GHz
==================================== ================== ==================
Clusters: grid, channel, control,    44, 12, 5, 1 (62)  42, 12, 7, 2 (63)
loader (all)
Spares: grid, channel, control,      704, 192, 125, 24  672, 192, 175, 48
loader                               (1,045)            (1,087)
Spare flops on ``clk_core``,         62, 5              63, 7
``clk_ctrl``
Share of placed cells (fill, decap,  2.24 % of 46,562   2.27 % of 47,948
taps and memories left out)
Area                                 109.3 um2, 1.34 %  113.4 um2, 1.38 %
                                     of 8,155.1 um2     of 8,238.4 um2
TT leakage                           0.264 uW, 1.94 %   0.272 uW, 1.58 %
                                     of 13.59 uW        of 17.23 uW
Largest register-to-cluster          17.50 um           17.60 um
distance (limit 20 um)
Within 20 um of the 100 control      9 clusters: 72     9 clusters: 72
registers                            gates, 93 buffers, gates, 101
                                     14 flops           buffers, 16 flops
Within 40 um of them                 14 clusters: 112   14 clusters: 112
                                     gates, 118         gates, 126
                                     buffers, 19 flops  buffers, 21 flops
==================================== ================== ==================

Release 1.2's change took about 50 gates, up to 30 hold buffers and 80
branch buffers (run eco-1); the clusters within 40 um of the control
registers hold that in both grades, and those within 20 um hold the gates and
about 90 to 100 of the 110 buffers. The leakage of the spares is the timer's
state-independent figure at TT; the spare flops' clock pins also draw 125.4
and 140.9 uW of internal power at the timer's default activity, which the
workload figures below include.

Timing and cells
----------------

Setup is at SS from sign-off, hold at FF from sign-off. "Before recovery" is
the routed block before leakage recovery, in the router's timer, which
recovery reads; release 1.2's ECO ran no recovery of its own.

=================================== ============== ============== ============== ==============
Figure                              2.0, 1.125 GHz 2.0, 1.25 GHz  1.2, 1.125 GHz 1.2, 1.25 GHz
=================================== ============== ============== ============== ==============
Setup, sign-off                     +36.0 ps       +33.1 ps       +21.7 ps       +19.4 ps
Hold, sign-off                      +8.7 ps        +9.2 ps        +12.1 ps       +16.0 ps
Setup before recovery (router)      +39.2 ps       +45.0 ps       not recorded   not recorded
Setup after recovery (router)       +30.0 ps       +29.8 ps       not recorded   not recorded
Hold buffers (tree, global route)   36 + 1,576 +   51 + 1,846 +   not recorded   not recorded
                                    461 = 2,073    606 = 2,503
Synthesized cells                   39,154         40,016         39,154         40,016
Placed cells, before and after      46,562         47,948         45,860         45,814
recovery
Cell area                           8,155.1 um2    8,238.4 um2    8,070 um2      8,076 um2
=================================== ============== ============== ============== ==============

Sign-off's worst setup paths are ``u_census.g_pixel[1].current[21]`` into
``g_lane[9].u_lane.key[11]`` at 1.125 GHz and ``vec_tready`` into
``u_output.skid_count[1]`` at 1.25 GHz. Its worst hold is ``scan_in[2]``
into an SI pin at 1.125 GHz and ``u_loader.pair_second[77]`` into a
memory's write data at 1.25 GHz. Hold is repaired to 18 ps in the router's
timer, as in release 1.1, and the router's timer reads hold up to about 11
ps more optimistic than sign-off (run margin-1).

Leakage recovery and the 30 ps band
-----------------------------------

=================================== ============== ============== ============== ==============
TT leakage, standard cells          2.0, 1.125 GHz 2.0, 1.25 GHz  1.1, 1.125 GHz 1.1, 1.25 GHz
=================================== ============== ============== ============== ==============
Before recovery                     18.35 uW       34.43 uW       20.2 uW        26.7 uW
After recovery (band 30 ps)         13.59 uW       17.23 uW       12.3 uW        16.2 uW
Trial on the same database, band    13.27 uW       16.44 uW       n/a            n/a
15 ps
Block with memories, after          1,044.8 uW     1,048.4 uW     1,043.5 uW     1,047.4 uW
Vt mix after (SLVT / LVT / RVT)     0.5 / 2.7 /    1.1 / 3.2 /    0.3 / 2.0 /    0.8 / 2.3 /
                                    96.8 %         95.7 %         97.7 %         97.0 %
=================================== ============== ============== ============== ==============

The wider band cost 0.32 uW at 1.125 GHz and 0.79 uW at 1.25 GHz against a
trial of the recovery stage with the 15 ps band on the same routed database
(run in a scratch folder; it ended at +15.1 and +15.0 ps in the router's
timer, and was not signed off), that is 0.03 % and 0.08 % of the block's TT
leakage. With the 30 ps band, sign-off setup is +36.0 and +33.1 ps against
release 1.2's +21.7 and +19.4 ps. Sign-off's own TT leakage figures are 1.0464 and
1.0502 mW. The memory figures rest on typical-only abstracts and are
estimates.

Whole block
-----------

=================================== ============== ============== ============== ==============
Figure                              2.0, 1.125 GHz 2.0, 1.25 GHz  1.2, 1.125 GHz 1.2, 1.25 GHz
=================================== ============== ============== ============== ==============
``clk_core`` insertion at SS (own   233.9 to       241.2 to       253.5 to       252.4 to
check, memories included)           288.8 ps       290.9 ps       296.6 ps       307.3 ps
``clk_ctrl`` insertion at SS        257.6 to       274.1 to       283.4 to       294.8 to
                                    259.9 ps       275.8 ps       284.7 ps       296.0 ps
Skew at SS, ``clk_core`` /          54.9 / 2.3 ps  49.6 / 1.7 ps  43.1 / 1.4 ps  54.9 / 1.2 ps
``clk_ctrl`` (own check)
Skew at FF (own check)              28.9 / 1.8 ps  28.8 / 1.2 ps  25.0 / 1.9 ps  32.2 / 1.5 ps
Sign-off skew over the flops        33.2 ps        30.0 ps        37.9 ps        33.2 ps
Static IR drop (estimate)           0.94 %         1.43 %         1.14 %         1.16 %
                                    (6.55 mV)      (9.99 mV)
Wire length                         406,602 um     411,523 um     not recorded   not recorded
Router violations; stock DRC        0; 33,964      0; 33,729      0; 32,825      0; 32,807
markers
Power, workload (estimate)          61.19 mW       66.06 mW       61.2 mW        65.7 mW
Scan shift, sign-off setup / hold   +2,593 /       +2,667 /       +2,579.3 /     +2,643.9 /
                                    +8.7 ps        +9.2 ps        +12.1 ps       +16.0 ps
=================================== ============== ============== ============== ==============

The drop of the 1.25 GHz grade rose from 1.16 to 1.43 % at the worst VDD
point, ``u_output.vec_tdata[45]`` near the east edge; its cause was not
traced. Both grades stay under the limit of 2 %.

Attempts
--------

Trial builds at 1.125 GHz came before the base was reviewed, with a first,
uncommitted form of the spare step. The stock steps before the stitch
skipped their global placement because every pin is placed, so the chains
and the spares were laid out against cells still at the origin, and the tree
hung a memory on a leaf of spare flops alone: 91.6 ps of skew (review rows
S1 and S2). Changed: the stock global placement now runs in full first, and
spare-only leaves are passed over for the memories. Gained: chains ordered
on real places, and skew back within its limit. The 1.25 GHz recovery then
stopped 1.4 ps under its new 30 ps floor, where a swapped cell drove a side
input of a path; the drivers of side inputs became a fourth group that
recovery undoes (commit 66d933f).

#. Commit 66d933f, five buffers a cluster: 997 spares at 1.125 GHz and
   1,015 at 1.25 GHz. The 1.125 GHz grade passed every sign-off check but
   the record (cell area 8,257.7 against release 1.1's 8,061.5 um2, wire
   length 414,270 against 392,371 um) and every own check, with setup +34.1
   ps and hold +0.9 ps at sign-off. The 14 clusters within 40 um of the
   control registers held 70 buffers, short of release 1.2's change.
#. Commit 00b6bc4, eight more ``BUFx2`` in each cluster beside the control
   and loader registers: 48 and 72 more cells. Gained: 118 and 126 buffers
   within 40 um, and both grades SIGNOFF PASS with the record renewed, with
   setup +36.0 and +33.1 ps and hold +8.7 and +9.2 ps; the worst hold at
   1.125 GHz moved from +0.9 to +8.7 ps with the changed placement, and the
   path of attempt 1 was not traced.
