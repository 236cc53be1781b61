compact-1: both grades in the compact outline
=============================================

Release 3.0 lays out both grades from release 2.1's RTL in a 188.946 x
127.17 um die (24,028 um2, 19 % below the 30,273 um2 of releases 1.0 to
2.1), as the specification's section *Compact outline (release 3.0)*
describes. This record gives the attempts that led to it and the figures
of the chosen layout, beside release 2.0's (run spares-1). Every compact
figure is from the development build of the sources committed with this
record, signed off as levels ``amber_ofu_c`` and ``amber_ofu_c_1250``.
Memory figures rest on the typical-only fakeram abstracts and are
estimates.

Outline
-------

Synthesis of release 2.1's RTL at 1.125 GHz reports 38,926 cells and
14,773.5 um2 of cells and memories. At 65 % that is a core of 22,728.5 um2,
184.64 x 123.09 um as a 3:2 rectangle, rounded down to 3,419 sites and 455
rows (184.626 x 122.85 um), with the 2.16 um pin margin on each side. The
floorplan step then reports::

   Core 184.63 x 122.85 um, synthesized area 14773.5 um2, utilization 65.1 %
   (1.25 GHz: synthesized area 14801.9 um2, utilization 65.3 %)

Attempts
--------

Attempt 1, the first floorplans. The 1.25 GHz floorplan stopped at once
(``Utilization 66.0 % is not 65 %``): the step summed the cells' LEF
outlines, about 1 % larger than the area that synthesis reports and by
which the outline was sized. The rule is now taken on the synthesized area
at every step and check, and the LEF figure is reported beside it. The scan
stitch then failed three ways: a sort of spare costs that returned a
fraction, 17 clock gates whose test enable hung on a ``scan_en`` net that
timing-driven placement had already buffered (``17 scan or enable pins are
not stitched``), and at 1.25 GHz ``Spare flop spare_c51_flop_0 has no place
on chain 5 within its longest functional hop``, because a spare had been put
into chain 5's longest hop and the chain's limit fell from 65.4 to 29.8 um.
The stitch now takes every clock gate, shares the spares by a least-detour
assignment with exact counts, and keeps each chain's longest hop functional.

Attempt 2, two arrangements to global route at both grades, with the same
stitch and settings (``FLOORPLAN_ARRANGEMENT`` = ``row`` or ``corners``).
The narrowed row keeps release 2.0's order, with a 24 um west strip and
10.15 um pin channels. The corners arrangement stands both stores in the
north corners facing the band and gives the four banks 30.15 um channels.

=============================== =================== =================== =================== ===================
At global route (SS, repaired)  Row, 1.125 GHz      Row, 1.25 GHz       Corners, 1.125 GHz  Corners, 1.25 GHz
=============================== =================== =================== =================== ===================
Worst setup                     +29.0 ps            +29.9 ps            +23.3 ps            +25.1 ps
Wire length (global route)      506,981 um          511,126 um          505,517 um          523,707 um
Edges over adjusted capacity    29, all with free   31, all with free   2, all with free    1, with free tracks
                                tracks              tracks              tracks
West, cells / free area         1,586 / 2,426 um2   1,551 / 2,426 um2   932 / 1,374 um2     901 / 1,374 um2
Channel 0-1                     926 / 1,382 um2     951 / 1,382 um2     1,481 / 2,252 um2   1,467 / 2,252 um2
Channel 2-3                     871 / 1,382 um2     862 / 1,382 um2     1,414 / 2,241 um2   1,443 / 2,241 um2
East                            376 / 534 um2       374 / 534 um2       911 / 1,374 um2     890 / 1,374 um2
Band                            4,519 / 6,801 um2   4,590 / 6,801 um2   3,579 / 5,423 um2   3,649 / 5,423 um2
=============================== =================== =================== =================== ===================

Neither overflowed: every edge over its adjusted capacity still had free
tracks, and none was short. Every region filled to 62 to 70 % of its free
area in both, at the placement density of 0.70. The budgets of the row
arrangement are those of the specification's region table (band 4,450,
west 1,672, channels 896 and 925, east 345 um2); at placement its regions
hold 4,356, 1,504, 874, 835 and 357 um2. For the corners arrangement the
budgets were west and east 950, channels 1,500 and 1,450, and band 3,437
um2. The narrowed row was chosen: 5.7 and 4.8 ps more setup, less wire at
1.25 GHz, and release 2.0's data flow with the pixel and vector pins beside
their logic, where the corners put the west and east pins below the stores.
In the placed pictures the corners arrangement left empty patches beside
the banks' upper ends, and the row filled the band evenly (``runs/amber_ofu_c_regions.png``
shows the chosen floorplan with its budgets).

The first runs of both arrangements at 1.125 GHz had used the earlier
stitch, with the spares still on chains 6 and 7 and fewer branch crossings:
the row then gave +77.1 ps and the corners +21.9 ps at global route. The
stitch, not the floorplan, made the row's difference between those runs.

Attempt 3, the row routed and signed off at both grades: SIGNOFF PASS for
``amber_ofu_c_1250`` with 28 passed (run with ``--record``). The first run of
``amber_ofu_c`` passed every check but ``record``, which needs the level's
rows in ``runs/signoff.csv``; its run with ``--record`` then gave SIGNOFF
PASS with 28 passed. Run release-3.0 rebuilt both layouts byte for byte
from a clean checkout and signed them off with 29 passed, ``record``
included.

Figures
-------

=============================== ================= ================= ================= =================
Figure                          3.0, 1.125 GHz    3.0, 1.25 GHz     2.0, 1.125 GHz    2.0, 1.25 GHz
=============================== ================= ================= ================= =================
Die area                        24,028 um2        24,028 um2        30,273 um2        30,273 um2
Routed utilization of the core  73.6 %            73.9 %            58.2 %            58.5 %
Cells in the area beside the    66.1 %            66.5 %            44.7 %            45.1 %
memories and their halos
Placed cells                    46,768            47,185            46,562            47,948
Wire length (sign-off)          398,629 um        403,438 um        406,602 um        411,523 um
Workload power (estimate)       61.26 mW          65.72 mW          61.19 mW          66.06 mW
TT leakage before, after        1,052.8, 1,044.6  1,056.6, 1,046.0  1,049.5, 1,044.8  1,065.6, 1,048.4
recovery (uW, memories 1,031.2)
Setup at SS, hold at FF         +28.9, +12.5 ps   +32.9, +12.6 ps   +36.0, +8.7 ps    +33.1, +9.2 ps
Shift setup at SS               +2,590.3 ps       +2,666.1 ps       +2,592.6 ps       +2,667.4 ps
``clk_core`` insertion at SS    250.9 to 294.4 ps 241.0 to 306.7 ps 233.9 to 288.8 ps 241.2 to 290.9 ps
``clk_ctrl`` insertion at SS    270.3 to 272.9 ps 271.7 to 275.4 ps 257.6 to 259.9 ps 274.1 to 275.8 ps
Skew, own check, SS (FF)        43.5 (28.1) ps    65.7 (34.5) ps    54.9 (28.9) ps    49.6 (28.8) ps
Skew, sign-off                  30.3 ps           37.4 ps           33.2 ps           30.0 ps
Static IR drop (estimate)       0.90 %            1.07 %            0.94 %            1.43 %
Hold buffers                    2,397             2,332             2,073             2,501
Vt mix: RVT, LVT, SLVT          96.8, 2.7, 0.5 %  95.9, 3.2, 0.9 %  96.8, 2.7, 0.5 %  95.7, 3.2, 1.1 %
Spares                          1,050 in 59       1,042 in 58       1,045 in 62       1,087 in 63
                                clusters, 2.25 %  clusters, 2.21 %  clusters, 2.24 %  clusters, 2.27 %
Farthest register from a        18.68 um          18.68 um          17.50 um          17.60 um
cluster
Chains 0 to 7 (flops)           113, 1,744 x 7    113, 1,743,       107, 1,744 to     109, 1,744 to
                                                  1,744 x 6         1,745             1,745
``clk_core`` spare flops on     9, 9, 9, 8, 8,    9, 9, 8, 8, 8,    0, 0, 0, 0, 0,    0, 0, 0, 0, 0,
chains 1 to 7                   8, 8              8, 8              52, 10            51, 12
Router DRC, stock markers       0, 29,027         0, 29,647         0, 33,964         0, 33,729
=============================== ================= ================= ================= =================

Insertion counts the memories' clock pins (the project's clock check); the
latest ``clk_core`` arrival at 1.25 GHz is ``u_ref_bank0``'s clock pin at
306.7 ps, and its skew of 65.7 ps at SS, against the limit of 80 ps, is
between a median flop and that pin. Sign-off's skew counts the flops only.
Recovery tried every clock-tree cell at RVT again and swapped 8 at each
grade (one ``clk_core`` leaf level and seven ``clk_ctrl`` buffers); the
others were kept, most for setup slack at SS and, at 1.25 GHz, four levels
for ``clk_core`` skew (72.3 to 79.5 ps at SS had they been swapped, against
the recovery's own bound of 70 ps). Release 2.0's hold-buffer count at
1.25 GHz is 2,501 by ``scripts/hold_buffer_families.py`` on its rebuilt
netlist; the release review gave 2,503.

Hold buffers by cause (``scripts/hold_buffer_families.py`` on each final
netlist; chains of buffers are counted once, by the family of their sinks):

=============================== ========== ========== ========== ==========
Family                          3.0, 1.125 3.0, 1.25  2.0, 1.125 2.0, 1.25
=============================== ========== ========== ========== ==========
Memory input                    894        847        615        870
Port path                       499        522        493        649
Scan hop, same branch           481        436        455        439
Scan hop, free to gated         8          16         0          0
Scan hop, gated to free         7          7          0          0
Scan hop, between sibling gates 3          5          2          1
Shift neighbour                 94         239        193        222
Functional                      252        113        120        122
Mixed                           159        147        195        198
Total                           2,397      2,332      2,073      2,501
=============================== ========== ========== ========== ==========

The scan hops to and from the spare flops, which now sit where the order
changes branch, took 18 and 28 hold buffers. At 1.125 GHz the memory inputs
(+279) and functional paths (+132) took more, since the denser block has
shorter wires into the memories and between the census registers.

Port hold at FF by port group, the worse of both modes (``make port-hold``):

=========================== ============ ============ ============ ============
Ports                       3.0, 1.125   3.0, 1.25    2.0, 1.125   2.0, 1.25
=========================== ============ ============ ============ ============
``scan_in`` into the chains 12.5 ps      15.8 ps      7.4 ps       15.2 ps
``csr_*`` inputs            16.3 ps      16.3 ps      17.3 ps      18.8 ps
``pix_*`` inputs            21.2 ps      22.1 ps      20.7 ps      29.2 ps
``vec_tready``              28.5 ps      28.7 ps      45.8 ps      31.2 ps
``scan_out``                41.7 ps      39.6 ps      38.5 ps      38.4 ps
``csr_*`` outputs           54.3 ps      54.0 ps      54.6 ps      54.8 ps
``vec_*`` outputs           37.6 ps      36.4 ps      40.5 ps      52.5 ps
``pix_tready``              95.4 ps      103.5 ps     115.1 ps     109.5 ps
=========================== ============ ============ ============ ============

Power grid and IR drop
----------------------

``make check-rails`` passes on both grades' grids::

   VDD: longest end run 5.232 um: VDD M2 y 87.750 x 18.852 to 24.084, east end
   VSS: longest end run 5.316 um: VSS M2 y 88.020 x 45.660 to 50.976, east end
   PASS rails: all 6928 segment ends within 5.400 um of a strap via

On release 2.0's own grid, read from its routed full-size block (212.011 x
142.788 um, the same grid at both grades), the same check fails with ``east
end 23.592 um from the stack at x 186.252`` on the VDD rail at y = 88.29 um,
and 638 more
ends lie 48 to 84 nm beyond 5.4 um, where the 2 um grid halo removed the
strap nearest the halo's side edge. The 1.9 um halo clears all of them.

Sign-off's static drop, per rail, against the limit of 2 %:

=========== ====================================================== ======================================================
Rail        1.125 GHz                                              1.25 GHz
=========== ====================================================== ======================================================
VDD         0.90 %, 6.33 mV at ``clkbuf_leaf_13_clk_core``         0.79 %, 5.53 mV at ``clkbuf_leaf_10_clk_core``
            (23.49, 35.91 um)                                      (50.38, 28.89 um)
VSS         0.89 %, 6.26 mV at ``clkbuf_leaf_9_u_census__05592_``  1.07 %, 7.52 mV at ``clkbuf_0_clk_core``
            (130.73, 123.12 um)                                    (124.04, 124.74 um)
=========== ====================================================== ======================================================

Each worst point is a clock buffer, which draws the largest current in its
rows. The 1.25 GHz worst is the root buffer of ``clk_core``, in the top row
below the clock pin, on the rail nearest the core's north edge; the
1.125 GHz worst points lie in the west strip and at the north edge of the
band. None lies on a rail end far from a via: every end in the block is
within 5.32 um of one.

Spares and chains
-----------------

Within 20 um of the 101 ``u_csr`` registers: 112 gates, 150 buffers and 24
flops at both grades (release 2.0: 72, 93, 14 and 72, 101, 16); within 20 um
of the loader's framing registers: 144, 178, 27 at 1.125 GHz and 136, 181,
26 at 1.25 GHz. Chain 0 holds the ``clk_ctrl`` flops and spares. The longest
hop to or from a ``clk_core`` spare is 108.9 um (chain 2, whose longest
functional hop is 186.6 um) at 1.125 GHz and 150.3 um (chain 1, 235.7 um) at
1.25 GHz; branch crossings rose from 84 to 106 and 104. The spare check
passes at both grades and rejects release 2.0's chains::

   FAIL chains: clk_core spare flops on chains 1 to 7: 0, 0, 0, 0, 0, 52, 10, 52 apart
   FAIL hops: chain 6: u_census.g_pixel\[1\].queue\[14\]\[4\]$_DFF_P_ to spare_c49_flop_0 186.7 um, longer than the chain's longest functional hop 113.1 um

Not run or not met
------------------

- The arrangements were compared at global route only; the corners
  arrangement was not routed.
- The IR figures are static, on the typical-only memory abstracts, with
  the feed points of ``scripts/feed_points.py`` for the compact outline.
- Skew at 1.25 GHz by the project's own check is 65.7 ps at SS, within the
  limit of 80 ps but above release 2.0's 49.6 ps; the recovery's own bound of
  70 ps kept four tree levels at low Vt for it.
- The longest spare hops (108.9 and 150.3 um) follow long functional hops
  on the same chains, which the rule allows.
