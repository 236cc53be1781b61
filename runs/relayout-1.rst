relayout-1: release 4.1 at all four levels
==========================================

Release 4.1 mends the halt on error in the RTL (the loader's flag also clears
where it sees HALT_ON_ERROR low, and ``u_csr``'s ENABLE override reads
HALT_ON_ERROR as written) and lets ``scan_en`` switch in the shift mode's
constraints. The RTL change reopens every level, so all four were laid out
again from the floorplan with release 4.0's settings: ``amber_ofu`` and
``amber_ofu_1250`` in the specification's outline, ``amber_ofu_lp`` and
``amber_ofu_lp_1250`` in the compact one. This record gives the attempts,
the three flow changes they called for, and the figures of the layouts that
were signed off, beside release 4.0 (run outline-1) and release 3.2 (run
respin-1).

Attempts
--------

Each attempt ran the levels from the floorplan to the GDS, about five
minutes a level with two side by side, and was judged by the hold-buffer,
spare and memory plan checks on the routed block. The global route verdict
was not held back: every final global route below had no edge short of
tracks. Attempts 0 and 1 had the loader's new flag alone; attempts 2 to 4
the RTL of release 4.1.

========= ========================================== ================== ================== ================== ==================
Attempt   Change                                     ``amber_ofu``      ``amber_ofu_1250`` ``amber_ofu_lp``   ``amber_ofu_lp_1250``
========= ========================================== ================== ================== ================== ==================
0         Release 4.0's flow                         2,235 (671),       1,872 (505);       1,550 (254)        1,754 (407)
                                                     over 2,073 (530)   spare hop 95.3 um
                                                                        over 94.3 um
1         Deferred plan, spare hop margin 5 um       1,732 (435)        2,961 (1,112),     not judged         not judged
                                                                        over 2,501 (779)
2         Branch buffer counted on its net, new RTL  1,653 (264)        1,910 (305)        2,139 (711)        2,247 (377); plan:
                                                                                                              current store 1
                                                                                                              11.7 ps early
3         Retry's branch from the gate's own net     same DEF           same DEF           same DEF           2,250 (364)
========= ========================================== ================== ================== ================== ==================

Hold buffers in all, with those on the memory inputs in brackets, against
each level's limits (2,073 and 530, 2,501 and 779, 2,397 and 894, 2,332
and 847). A build with the branch count on the loader's new flag alone was
superseded by the override's RTL before it was judged.

Attempt 0. At 1.125 GHz the memory clock plan found no trial for either
current store that kept 50 ps of setup in the placement estimate (-19.5 and
-35.1 ps), so it took their latest clocks, 6.0 and 2.3 ps after their
launchers' median at FF, and hold repair put 122 buffers on their shared
pins. A report on the block after the tree stage read +116.6 and +120.1 ps
at the same pins: the paths had not yet been repaired when the plan read
them. At 1.25 GHz chain 3's longest spare hop was 94.9 um at the stitch
against a longest functional hop of 96.2 um, and 95.3 against 94.3 um once
routed, which the spare check fails.

Attempt 1 left a memory without a fitting trial as built and planned it
again after a first setup repair, and kept spare hops 5 um under the limit
at the stitch. The current stores then kept their guard at 1.125 GHz. At
1.25 GHz the new stitch moved the layout, and banks 1 and 3 both took a
branch buffer from one leaf net. Bank 1's plan, made before bank 3's branch
joined the net, read its clock 6.2 ps before its launchers; on the tree
stage's block it came at 187.7 ps against a launcher at 144.4 ps, and
1,042 hold buffers went on the bank pairs' write data.

Attempt 2 counted a branch buffer as a memory gate on the net it hangs
from, with the RTL of release 4.1. Three levels passed the hold-buffer, spare
and plan checks. At
1.25 GHz in the compact outline every trial put current store 1 at least
11.7 ps before its launchers, past the 8 ps early limit, and
``make check-memory-plan`` failed. Attempt 3 lets the second plan also try a
branch buffer from the gate's own net, which comes later than the gate
alone, with the tree's buffers in each flavor where the outline has no
branch list: current store 1 took a ``BUFx4f`` SLVT and came at -7.6 ps.
Only deferred memories take these trials, and the other three levels
defer none, so their final DEFs stayed byte for byte.

Final DEFs (sha256): ``amber_ofu`` c84e9ce76865..., ``amber_ofu_1250``
e7412e980515..., ``amber_ofu_lp`` 8c1ea046d195..., ``amber_ofu_lp_1250``
ac38608b735c....

Sign-off of the development build
---------------------------------

Each level ran ``signoff run --record`` in turn and then its own checks
(``make`` with the Makefile's own-check list), every one of which passed::

    SIGNOFF PASS amber_ofu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS amber_ofu_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS amber_ofu_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS amber_ofu_lp_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check is not applicable in a run that writes the record. With
``scan_en`` switching, the shift mode times 38,114 endpoints against the
functional mode's 25,652 at 1.125 GHz, the scan enables and clock-gate test
enables among them, and its worst setup is now a ``scan_en`` path (+2,132 ps
against +2,621 ps in release 4.0). The crossings check passed with the reset
pins' entry for the shift mode (review row G7).

Results
-------

Sign-off figures, apart from those marked own. Release 4.0 is run
outline-1 and release 3.2 run respin-1.

============================== ============= ============= ============= ============= ============= =============
Figure                         4.1 full,     4.1 full,     4.1 compact,  4.1 compact,  4.0 full,     3.2 compact,
                               1.125 GHz     1.25 GHz      1.125 GHz     1.25 GHz      1.125/1.25    1.125/1.25
============================== ============= ============= ============= ============= ============= =============
Setup, SS                      +51.6 ps      +27.0 ps      +52.9 ps      +51.3 ps      +48.7/+46.3   +54.0/+50.9
Hold, FF, both modes           +13.9 ps      +10.9 ps      +11.6 ps      +14.2 ps      +10.5/+11.9   +9.7/+11.3
Shift setup, SS                +2,132 ps     +2,081 ps     +2,084 ps     +2,136 ps     +2,621/+2,663 +2,641/+2,691
Gates' enable setup, SS (own)  86.7 ps       100.3 ps      77.7 ps       55.3 ps       101.6/53.0    60.8/101.8
Hold buffers (memory inputs)   1,653 (264)   1,910 (305)   2,139 (711)   2,250 (364)   1,945/2,369   1,684/2,235
Port hold, smallest (own)      16.6 ps       18.3 ps       11.6 ps       18.7 ps       13.5/12.9     10.7/11.3
Workload power                 47.23 mW      50.27 mW      47.05 mW      49.86 mW      47.23/50.29   47.09/50.06
Standard cells' part           15.31 mW      17.13 mW      15.13 mW      16.72 mW      15.31/17.16   15.16/16.92
Energy per tile (cells)        79.14 (25.65) 75.81 (25.84) 78.84 (25.35) 75.19 (25.21) 79.13/75.84   78.89/75.48
``clk_core`` insertion, SS     249.8-286.3   253.7-299.5   235.5-290.8   215.1-273.9   see outline-1 see respin-1
``clk_core`` skew, SS/FF (own) 36.4/22.6 ps  45.8/27.0 ps  55.2/38.7 ps  58.8/41.2 ps  53.9/34.5,    47.9/22.6,
                                                                                       47.9/36.3     57.9/41.3
Sign-off skew                  26.2 ps       39.7 ps       41.0 ps       48.8 ps       30.3/42.2     27.6/48.2
IR drop VDD / VSS              0.63/0.72 %   0.67/0.89 %   0.63/0.90 %   1.11/1.08 %   1.08/1.25,    0.87/1.04,
                                                                                       0.54/0.77     0.67/0.98
TT leakage, cells before/after 27.22/15.02   63.72/18.04   26.18/15.05   27.94/17.77   23.83/14.96,  29.88/15.61,
                               uW            uW            uW            uW            29.52/17.18   46.77/19.89
Vt mix RVT/LVT/SLVT            96.6/2.8/0.6  95.7/3.0/1.4  96.7/2.7/0.6  95.5/3.4/1.1  96.6/2.8/0.6, 96.8/2.5/0.6,
                                                                                       95.0/3.9/1.1  95.5/2.9/1.6
Spares, clusters, share        1,268, 70,    1,228, 69,    1,059, 59,    1,219, 65,    1,195/1,220   1,092/1,083
                               2.75 %        2.66 %        2.29 %        2.61 %
Spare gates near ``u_csr``     120           112           120           120           112/120       120/120
Loader: near, own clusters     25, 5         18, 2         19, 2         26, 10        18, 1/19, 1   17, 1/19, 3
Utilization, routed            58.2 %        58.3 %        73.5 %        73.7 %        58.1/58.3     73.4/73.6
Wire length                    403,696 um    409,772 um    393,146 um    399,633 um    411,127/      396,225/
                                                                                       412,314       401,861
DRC: router, stock markers     0; 34,383     0; 35,475     0; 30,012     0; 29,833     0/0           0/0
Global route overflow          12 on 12      1 on 1        53 on 52      65 on 60      7/17 edges    not recorded
                               edges         edge          edges         edges
============================== ============= ============= ============= ============= ============= =============

Global route overflow is tracks over adjusted capacity on gcell edges, none
of them short of tracks. Every chain shifts in both final netlists of each
level (``make scan-sim``); chain 0 holds the 115 or 114 ``clk_ctrl`` flops
and chains 1 to 7 hold 1,744 to 1,746 flops each. The ten worst paths of
the full-outline levels are in ``worst-paths-relayout-1-1125.rst`` and
``worst-paths-relayout-1-1250.rst``.

Timer spread (``make timer-spread``, router minus sign-off, every endpoint
matched): setup at SS near the worst endpoints (sign-off under 60 ps) at
most -0.7 ps at 1.125 GHz and 6.2 ps at 1.25 GHz, where it is
``rst_core_n`` into the core reset's first stage (33.1 ps in the router
against 27.0 ps); hold at FF at most 9.6 and 10.1 ps at any endpoint. The
repair's setup margin at 1.25 GHz, 30 ps, was set as 25 ps plus release
4.0's 2.5 ps there; this layout's 6.2 ps would ask for 31.2 ps. It was not
changed, and the reset path keeps 27.0 ps, 2.0 ps over the 25 ps target.
The 18 ps hold margin covers both levels' hold optimism with the 5 ps guard.

Weak points and what was not run
--------------------------------

- At 1.25 GHz in the specification's outline the worst setup path is the
  reset input's bound, 2.0 ps over the target; the next is +52.2 ps.
- The compact level at 1.125 GHz has 711 hold buffers on its memory
  inputs (release 3.2: 424), under its limit of 894.
- At 1.25 GHz in the specification's outline the spare gates within 20 um
  of ``u_csr`` are exactly the 112 asked for.
- The attempts were judged on the routed block, not at global route.
- The plan's table mixes setup read before the first repair with setup
  read after it for deferred memories (review row G14).
