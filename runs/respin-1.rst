respin-1: margin and area recovery on the low-power base
========================================================

Release 3.2 lays out both grades of release 3.1 again, in the same outline,
pins and abstract, to win back what release 3.1 gave away: setup at SS fell
to +14.6 ps at 1.125 GHz, the hold buffers rose to 2,733 (1,303 of them on
the memory inputs), and three spare clusters went missing near the control
block and the loader. This record starts with the diagnosis, made on release
3.1's routed blocks and sign-off runs (the development build of commit
3ed6146, levels ``amber_ofu_lp`` and ``amber_ofu_lp_1250``) before any
change. The attempts and the figures of the chosen layouts follow it.

Diagnosis
---------

Where the ``tile_active`` cone lost its margin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make stage-cone`` (``scripts/stage_cone.tcl``) times every path from
``u_loader.tile_active`` on each stage's database in the router's timer,
with the parasitics that the flow itself had at that stage: the placement
estimate after the tree and repair, the global routes, and the extraction of
the routed block before and after leakage recovery. Sign-off's reading is its
own table of every endpoint. Slack at SS in ps:

================================ ============= ============= ============= =============
Stage (router's timer)           1.125 GHz     1.125 GHz     1.25 GHz      1.25 GHz
                                 state[1][2]   word_row[5]   state[1][2]   word_row[5]
================================ ============= ============= ============= =============
Tree and repair (placement est.) 124.4         64.0          178.2         180.0
Global route and repair          149.2         208.7         138.6         124.7
Routed, before recovery          235.2         245.0         159.4         135.0
After leakage recovery           35.3          30.8          103.5         33.8
Sign-off (final block)           **14.6**      27.2          46.1 or more  43.0
================================ ============= ============= ============= =============

Sign-off only times the routed, extracted block, so it has no reading of the
earlier stages. Two steps took the 1.125 GHz margin. Leakage recovery took
the most: the cone's cells had been made fast by repair at global route, and
recovery put them back to RVT (the ``OR5x1``, ``AND5x1`` and ``INVx2`` of the
worst paths) down to its 30 ps band, as the router's timer read it. The
router's timer then read these paths 20.7 ps better than sign-off
(``state[1][2]``: +35.3 against +14.6 ps). The 1.25 GHz layout has the same
cone, but recovery stopped higher on it there (+103.5 ps on
``state[1][2]``), which is why none of its ten worst paths start at
``tile_active``. The RTL is not the cause.

The two timers, endpoint by endpoint
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make timer-spread`` times every endpoint in the router's timer, set up as
leakage recovery sets it up (its extraction, scenes, constraints and
libraries), on the database of the DEF that sign-off read, and compares it
with sign-off's table of every endpoint. Every endpoint matched in all eight
comparisons. Optimism is the router's slack less sign-off's, in ps:

========================= ========= ======= ====== ====== ===== ===== =====
Grade, check              Endpoints Max     Min    Median 95 %  99 %  Max near worst
========================= ========= ======= ====== ====== ===== ===== =====
1.125 GHz, setup at SS    25,634    23.1    -52.6  -2.7   0.1   3.0   21.0
1.125 GHz, hold at FF     25,632    14.4    -18.8  0.6    2.2   3.7   8.7
1.25 GHz, setup at SS     25,639    14.0    -57.4  -2.6   0.6   2.9   4.8
1.25 GHz, hold at FF      25,637    8.7     -18.2  0.7    2.8   4.2   7.2
========================= ========= ======= ====== ====== ===== ===== =====

"Near worst" is the endpoints that sign-off puts under 60 ps. The shift mode
gives the same figures. Memory pins read up to 4.0 and 4.8 ps optimistic for
setup and 8.4 and 5.8 ps for hold. At 1.125 GHz all eight near-worst
endpoints with more than 14 ps of optimism lie on paths from
``tile_active``; the rest stay at 7.5 ps or less. The extraction makes the
difference: with sign-off's parasitics the router's timer agrees with
sign-off within 0.4 ps on setup and 6.6 ps on hold. Setting the cuts to the
platform's via resistances did not change the router's extraction of the
database at all, so that is not the cause.

This sets two figures of the flow (review rows H1 and H2). The recovery band
must cover 25 ps plus the largest setup optimism, 23.1 ps, so it becomes
50 ps. The repair's hold margin of 18 ps covers the largest hold optimism,
14.4 ps, with 3.6 ps to spare, so it stays.

Memory clocks against their launchers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make memory-clock-plan`` (``scripts/memory_clock_plan.tcl``) reads
sign-off's layout, parasitics and constraints at one corner a session. For
each memory it gives the clock arrival at its pin (late at SS, early at FF),
the median arrival of the registers that launch into its input pins, the
worst hold at FF and setup at SS at those pins, the worst setup of a path
from its read data, and the setup of its gate's enable. In ps:

1.125 GHz (``amber_ofu_lp``):

============ ======== ========= ======== ========= ========= ======= ======== ======= =========
Memory       Clock SS Launch SS Clock FF Launch FF FF offset Hold FF Setup SS Read SS Enable SS
============ ======== ========= ======== ========= ========= ======= ======== ======= =========
u_cur_store0 294.9    269.0     144.0    133.4     +10.6     24.2    96.1     537.0   52.2
u_cur_store1 286.5    269.0     140.0    133.4     +6.6      16.2    46.3     562.3   39.9
u_ref_bank0  295.0    269.3     145.8    133.6     +12.2     24.5    47.3     539.3   192.9
u_ref_bank1  291.8    269.4     141.1    134.1     +7.0      27.6    101.3    536.8   294.5
u_ref_bank2  307.2    269.3     152.7    133.6     +19.1     27.5    52.1     518.4   218.1
u_ref_bank3  287.8    269.6     142.1    134.1     +8.0      21.6    64.6     539.2   138.3
u_vec_store0 276.4    267.7     135.2    132.0     +3.2      25.9    312.4    562.5   238.8
u_vec_store1 290.8    269.6     140.6    134.7     +5.9      20.1    181.8    470.8   267.1
============ ======== ========= ======== ========= ========= ======= ======== ======= =========

1.25 GHz (``amber_ofu_lp_1250``):

============ ======== ========= ======== ========= ========= ======= ======== ======= =========
Memory       Clock SS Launch SS Clock FF Launch FF FF offset Hold FF Setup SS Read SS Enable SS
============ ======== ========= ======== ========= ========= ======= ======== ======= =========
u_cur_store0 291.6    274.5     143.8    137.9     +5.9      24.1    32.5     418.8   99.7
u_cur_store1 293.2    274.5     144.8    137.9     +6.9      19.4    40.0     464.4   69.1
u_ref_bank0  282.6    275.6     141.7    143.4     -1.7      27.5    53.6     463.8   48.3
u_ref_bank1  281.6    277.6     141.0    143.4     -2.4      25.6    43.9     467.5   83.5
u_ref_bank2  291.9    275.6     148.4    143.4     +5.0      16.0    36.2     464.3   69.1
u_ref_bank3  293.3    277.6     149.2    143.4     +5.8      25.4    46.7     461.6   89.7
u_vec_store0 293.6    279.4     148.3    142.4     +5.9      16.3    197.7    463.4   81.9
u_vec_store1 260.7    269.8     130.8    138.2     -7.4      13.2    194.4    445.1   154.1
============ ======== ========= ======== ========= ========= ======= ======== ======= =========

Release 3.0's leaf buffers put every memory 5.6 to 12.2 ps after its
launchers' median at FF (1.125 GHz, same script). Release 3.1 moved bank 2 to
+19.1 ps and bank 0 to +12.2 ps. The read-data paths have over 400 ps to
spare at both grades, so an earlier memory clock costs nothing there; it
costs setup at the input pins (down to +32.5 ps at ``u_cur_store0``,
1.25 GHz) and at the gates' enables (+39.9 ps at ``u_cur_store1``,
1.125 GHz). The gates are RVT (``ICGx8DC_ASAP7_75t_R``) where release 3.0's
leaf buffers were LVT.

Hold buffers by memory
~~~~~~~~~~~~~~~~~~~~~~

``scripts/hold_buffer_families.py --memories`` counts the memory-input chains
by the memories that they reach, so a chain that forks into two memories is
counted once, under both. Area is from the cells' LEF and power from
sign-off's table of the instances (workload activity):

============================ ============= ============= ============= ==============
Memories                     3.1, 1.125    3.0, 1.125    3.1, 1.25     3.0, 1.25
                             (pins, um2,   buffers       (pins, um2,   buffers
                             uW)                         uW)
============================ ============= ============= ============= ==============
Banks 0 and 2 (write data)   602 (256,     349           362 (234,     449
                             51.39, 51.01)               31.20, 33.21)
Banks 1 and 3 (write data)   402 (256,     194           196 (176,     171
                             34.16, 36.72)               16.21, 19.83)
Current stores 0 and 1       98 (96, 7.76, 133           48 (80, 3.59, 61
                             10.32)                      10.10)
Bank 0, 1, 2, 3 alone        8, 6, 12, 0   29, 29, 14,   6, 6, 11, 31  38, 38, 11, 8
                                           12
Current store 0, 1 alone     28, 4         20, 4         11, 6         3, 19
Vector store 0, 1            78, 65        29, 81        8, 1          20, 29
Memory inputs in all         1,303         894           686           847
============================ ============= ============= ============= ==============

Most of the buffers sit on the write data of the bank pairs, where one net
forks into two memories. Repair buffered each branch on its own: bit 3 of
banks 0 and 2, for example, forks right after its driver and then takes three
buffers before bank 2 and four before bank 0, where three before the fork
would serve both. At 1.125 GHz each fork took 4.7 buffers into banks 0 and 2,
against 2.9 in release 3.0, because bank 2's clock came 19.1 ps after its
launchers.

Spare clusters
~~~~~~~~~~~~~~

Rerun on a copy of release 3.1's global placement at 1.125 GHz,
``flow/spares.tcl`` gives the build's plan again (968 spares in 56
clusters), and three causes:

- The control corner came out narrower. The 101 ``u_csr`` registers span
  x 139.5 to 159.6 um at 1.125 GHz (138.5 to 167.7 um at 1.25 GHz), so four
  half-pitch columns lie within 10 um of a register instead of five, and the
  corner got 8 clusters instead of 10: 11 clusters and 88 gates within
  20 um.
- The loader's points were all taken or skipped without a report. 17 of the
  24 framing and error registers landed in the control corner, whose test
  runs first. Six loader points fell in the channels between the banks and
  were passed over, and two lay over bank 0, where the cluster found no spot
  within the 3 um snap limit and the step dropped it without a message.
- The same silent drop removed 16 to 20 grid points over memories in every
  build of both releases. Release 3.0 and the 1.25 GHz grade kept their
  loader clusters only because those registers sat north of the memories.

Attempts
--------

Each attempt ran both grades from the floorplan to the GDS (about five
minutes a grade), and was judged first by the global route stage's setup and
edges over capacity, then by the hold buffers and recovery's figures, and by
a sign-off of slack, clocks and electrical limits alone (``signoff run
--only``) where it looked worth it. No global route overflowed: every edge
over its adjusted capacity still had free tracks.

========= ==================================== ============= ============= ============= =============
Attempt   Change                               1.125 GHz     1.125 GHz     1.25 GHz      1.25 GHz
                                               GR setup,     sign-off      GR setup,     sign-off
                                               hold buffers  setup/hold    hold buffers  setup/hold
                                               (memory)                    (memory)
========= ==================================== ============= ============= ============= =============
1         Gate flavor nearest the launchers'   +42.6,        +30.2/+10.2   +7.1,         +23.1/+11.3
          median, hold before the forks,       2,275 (921)                 1,928 (480)
          bands and margins as release 3.1
2         Recovery band 50 ps, repair to       +74.2,        +33.0/+12.3   +31.5,        not run
          50 ps, the net one stage up as a     2,376 (838)                 3,285 (1,614)
          trial, spare step fixed
3         Repair to 30 ps, two gates a net     +51.4,        not run       +28.2,        not run
                                               2,161 (710)                 2,573 (961)
4         One gate a net, the driver's flavor  +109.3,       +52.9/+13.1   +27.5,        not run
          as a trial                           1,986 (525)                 2,418 (782)
5         Earliest clock within the guard and  +113.9,       +54.0/+9.7    +27.8,        +50.9/+11.3
          8 ps of the median; repair to 50 ps  1,684 (424)                 2,235 (623)
          at 1.125 GHz, 30 ps at 1.25 GHz;
          recovery's hold band 15 ps
========= ==================================== ============= ============= ============= =============

Attempt 1 planned each memory gate's flavor (RVT, LVT or SLVT) at the tree
stage to bring the memory's clock at FF nearest the median of its launchers,
and put hold buffers on every net that forks into two memories before the
hold repair. The memory-input buffers fell from 1,303 to 921 at 1.125 GHz.
Setup at 1.25 GHz was +23.1 ps, on the input path from ``vec_tready`` into
``u_output.skid_count[1]``, which repair had left at about 20 ps in the
router's timer.

Attempt 2 set recovery's band to 50 ps from the measured spread and repaired
setup to 50 ps. At 1.25 GHz the repair sped up the write data into the
memories, and the tree put all four bank gates and vector store 1's on one
net, whose 28 fF of gate inputs left banks 0 and 1 16 ps after their
launchers at FF in SLVT: 1,614 memory-input buffers.

Attempt 3 repaired to 30 ps and allowed two gates a net. Banks 0 and 1 still
shared a net and came 10.4 and 10.2 ps late at 1.25 GHz (961 buffers). The
review of this attempt (rows H6 to H12 of the design review) found that the
30 ps margin does not hold at 1.125 GHz, where the optimism near the worst
paths is 21.0 ps.

Attempt 4 allowed one gate a net and tried the driver above each gate in
SLVT as a further step. The offsets came within 2 ps of the median at
1.125 GHz, but the count at 1.25 GHz was still 2,418. A side run at 1.25 GHz
with the tree stage's repair at 0 ps gave 2,391 (858): the margin was not the
cause, and it was dropped.

Attempt 5 took, for each memory, the earliest clock that keeps the setup
guard and comes at most 8 ps before its launchers' median, rather than the
nearest to the median; the read-data paths and the gates' enables had the
room. Repair works to 50 ps at 1.125 GHz and 30 ps at 1.25 GHz, and
recovery keeps 15 ps of hold (rows H7 and H8). Both grades meet every target
of the specification, and this is the layout below. A rerun at 1.25 GHz with
the last settings (recovery's hold band 15 ps, the plan's warnings) gave a
byte-identical recovered database.

Figures of the chosen layouts
-----------------------------

From each level's sign-off run of the development build of the release
sources (``make signoff SIGNOFF_ARGS=--record``), the own checks after it,
and release 3.1's run power-1 beside it. Both levels gave SIGNOFF PASS.
Memory figures rest on the typical-only abstracts and are estimates. The
spare gates near ``u_csr`` and the loader's figures count clusters within
20 um of the registers (the loader's own region's clusters among them).

============================== ================= ================ ================ ================
Figure                         3.2, 1.125 GHz    3.1, 1.125 GHz   3.2, 1.25 GHz    3.1, 1.25 GHz
============================== ================= ================ ================ ================
Setup at SS, sign-off          +54.0 ps          +14.6 ps         +50.9 ps         +29.2 ps
Hold at FF, both modes         +9.7 ps           +12.3 ps         +11.3 ps         +13.1 ps
Shift setup at SS              +2,641.3 ps       +2,615.5 ps      +2,691.3 ps      +2,649.6 ps
``tile_active`` paths, worst   +62.8 ps          +14.6 ps         +122.9 ps        +43.0 ps
Memory gates' enable setup, SS 60.8 ps           33.0 ps          101.8 ps         32.0 ps
Memory gates' enable hold, FF  107.1 ps          92.9 ps          101.5 ps         119.9 ps
Hold buffers in all (limit)    1,684 (2,397)     2,733            2,235 (2,332)    2,070
Memory inputs (limit)          424 (894)         1,303            623 (847)        686
Workload power (goal)          47.086 (47.5)     47.018           50.055 (50.3)    49.770
Standard cells (bound)         15.155 (15.39)    15.087           16.917 (16.96)   16.630
Energy per tile                78.89 nJ          78.78 nJ         75.48 nJ         75.05 nJ
``clk_core`` insertion, SS     228.6 to 276.5    254.5 to 312.1   220.7 to 278.6   247.2 to 293.9
``clk_core`` skew, SS / FF     47.9 / 22.6 ps    57.6 / 40.6 ps   57.9 / 41.3 ps   46.7 / 30.5 ps
``clk_ctrl`` insertion, SS     260.4 to 263.9    268.7 to 271.0   246.1 to 252.3   289.8 to 296.5
Sign-off skew                  27.6 ps           26.8 ps          48.2 ps          42.3 ps
IR drop VDD / VSS (estimate)   0.87 / 1.04 %     0.59 / 0.87 %    0.67 / 0.98 %    0.84 / 0.94 %
TT leakage before, after (uW)  1,061.1, 1,046.8  1,055.4, 1,045.1 1,078.0, 1,051.1 1,057.0, 1,048.4
Standard cells' TT leakage     29.88, 15.61      24.19, 13.90     46.77, 19.89     25.77, 17.16
Vt mix RVT / LVT / SLVT (%)    96.8 / 2.5 / 0.6  96.9 / 2.6 / 0.5 95.5 / 2.9 / 1.6 95.4 / 3.5 / 1.1
Placed cells                   45,908            46,722           46,287           46,328
Spares, clusters               1,092, 61         968, 56          1,083, 60        1,058, 59
Spares, share of placed cells  2.38 %            2.07 %           2.34 %           2.28 %
Spare gates near ``u_csr``     120 (15 clusters) 88 (11)          120 (15)         112 (14)
Loader: clusters, own, gates   17, 1, 136        12, 0, 96        19, 3, 152       18, 3, 144
Farthest register, cluster     18.85 um          18.85 um         18.90 um         18.90 um
Chain 0, chains 1 to 7 (flops) 115, 1,744-1,745  111, 1,743-1,744 114, 1,744-1,745 113, 1,744
Wire length                    396,225 um        400,768 um       401,861 um       400,056 um
DRC: router, stock markers     0, 29,915         0, 29,436        0, 29,761        0, 29,236
============================== ================= ================ ================ ================

Power by group from ``make power-report`` on each sign-off run, in mW
(estimates, since the memory figures rest on the abstracts):

====================== ============== ============== ============== ==============
Group                  3.2, 1.125 GHz 3.1, 1.125 GHz 3.2, 1.25 GHz  3.1, 1.25 GHz
====================== ============== ============== ============== ==============
Fixed memory figure    20.000         20.000         20.000         20.000
Memory abstracts       11.930         11.931         13.139         13.140
Sequential             7.511          7.477          8.502          8.364
Combinational          4.271          4.345          4.818          4.758
Clock network          3.373          3.264          3.597          3.508
Total                  47.086         47.018         50.055         49.770
====================== ============== ============== ============== ==============

The clock network and the registers draw a little more than in release 3.1:
more of the tree's drivers and of the memory gates are low-Vt, and repair
left more low-Vt cells at 1.25 GHz. The hold buffers draw less (0.155 mW
against 0.239 mW at 1.125 GHz).

The hold buffers per memory (``make check-hold-buffers``; area from the
LEF, power from sign-off's table of the instances):

============================ ===================== ===================== ====================
Memories                     3.2, 1.125 GHz        3.2, 1.25 GHz         3.1 (1.125, 1.25)
                             (buffers, pins, um2,  (buffers, pins, um2,  buffers
                             uW)                   uW)
============================ ===================== ===================== ====================
Banks 0 and 2                144, 216, 10.88,      294, 208, 23.53,      602, 362
                             34.23                 33.47
Banks 1 and 3                92, 92, 7.12, 9.33    92, 118, 7.35, 9.82   402, 196
Current stores 0 and 1       12, 12, 0.87, 1.13    47, 64, 3.46, 4.25    98, 48
Bank 0, 1, 2, 3 alone        0, 1, 16, 13          25, 0, 9, 40          8, 6, 12, 0 and
                                                                         6, 6, 11, 31
Current store 0, 1 alone     6, 8                  12, 12                28, 4 and 11, 6
Vector store 0, 1            132, 0                8, 84                 78, 65 and 8, 1
Memory inputs, area, power   424, 33.7 um2,        623, 49.2 um2,        1,303 and 686
                             77.3 uW               84.5 uW
============================ ===================== ===================== ====================

By cause, 1.125 / 1.25 GHz (release 3.1 in brackets): memory input 424 / 623
(1,303 / 686), port path 466 / 619 (527 / 528), scan hop on one branch
451 / 548 (428 / 411), free to gated 10 / 15 (8 / 19), gated to free 8 / 5
(9 / 6), between gates 13 / 10 (7 / 5), shift neighbour 72 / 174 (111 /
130), functional 228 / 123 (180 / 158), mixed 12 / 118 (160 / 127). Every
hold buffer together draws 0.155 mW at 1.125 GHz (release 3.1: 0.239 mW).

Memory clocks against their launchers on the sign-off layouts (``make
memory-clock-plan``, ps, as in the diagnosis):

1.125 GHz:

============ ======== ========= ======== ========= ========= ======= ======== ======= =========
Memory       Clock SS Launch SS Clock FF Launch FF FF offset Hold FF Setup SS Read SS Enable SS
============ ======== ========= ======== ========= ========= ======= ======== ======= =========
u_cur_store0 252.2    255.3     130.9    131.4     -0.5      19.1    90.5     541.9   77.0
u_cur_store1 245.0    255.3     126.4    131.4     -5.0      17.8    70.2     562.9   90.7
u_ref_bank0  246.0    256.3     127.7    132.1     -4.4      23.7    115.5    579.9   235.8
u_ref_bank1  230.5    257.2     123.5    132.3     -8.8      20.8    81.6     594.3   303.0
u_ref_bank2  251.8    256.3     132.4    132.1     +0.3      22.0    90.2     569.6   122.5
u_ref_bank3  226.0    257.2     121.8    132.3     -10.5     29.0    67.4     584.5   129.4
u_vec_store0 248.1    263.0     130.9    132.4     -1.5      25.9    302.3    568.1   264.4
u_vec_store1 249.0    255.6     125.7    131.8     -6.1      16.9    207.7    502.0   188.3
============ ======== ========= ======== ========= ========= ======= ======== ======= =========

1.25 GHz:

============ ======== ========= ======== ========= ========= ======= ======== ======= =========
Memory       Clock SS Launch SS Clock FF Launch FF FF offset Hold FF Setup SS Read SS Enable SS
============ ======== ========= ======== ========= ========= ======= ======== ======= =========
u_cur_store0 242.6    255.6     126.6    132.9     -6.3      17.8    65.7     487.5   143.2
u_cur_store1 248.2    255.6     124.0    132.9     -8.9      24.5    73.9     483.8   119.6
u_ref_bank0  244.6    258.5     131.1    131.6     -0.5      21.0    63.5     482.1   135.2
u_ref_bank1  235.0    259.7     122.4    133.3     -10.9     20.9    102.0    486.9   146.1
u_ref_bank2  236.6    258.5     123.3    131.6     -8.3      24.6    60.4     488.3   199.9
u_ref_bank3  255.1    259.7     138.8    133.3     +5.5      19.0    78.9     477.7   154.2
u_vec_store0 234.5    244.1     117.6    121.1     -3.5      16.7    225.2    490.9   182.1
u_vec_store1 242.1    244.8     127.5    123.5     +4.0      20.1    126.9    425.0   233.0
============ ======== ========= ======== ========= ========= ======= ======== ======= =========

At 1.125 GHz the plan chose SLVT for seven gates and RVT for vector store 1,
made the driver above six of them SLVT and moved three gates one stage up.
At 1.25 GHz it chose SLVT for six gates, LVT for bank 1 and RVT for current
store 1, made five drivers SLVT and moved one gate up. Banks 1 and 3 at 1.125 GHz and bank 1 at
1.25 GHz came up to 10.9 ps before their launchers' median in the routed
block, more than the plan's 8 ps in the placement estimate; the clocks still
span 47.9 and 57.9 ps at SS, inside the 80 ps limit, by the project's clock check with the memory pins
counted. Bank 3 at 1.25 GHz stayed 5.5 ps late: in
SLVT on its own net it was the best trial, and the net one stage up brought
it more than 8 ps early.

The ``tile_active`` cone by stage in the router's timer (``make
stage-cone``), then sign-off, slack at SS in ps:

===================================== =========== =========== =========== ===========
Stage                                 1.125 GHz   1.125 GHz   1.25 GHz    1.25 GHz
                                      state[1][2] word_row[5] state[1][2] word_row[5]
===================================== =========== =========== =========== ===========
Tree and repair (placement estimate)  198.6       153.9       201.2       173.0
Global route and repair               219.3       162.4       213.6       167.8
Routed, before recovery               243.2       186.7       236.3       175.7
After leakage recovery                58.3        57.1        132.0       64.9
Sign-off                              58.8 or     62.8        70.3 or     62.3 or
                                      more                    more        more
===================================== =========== =========== =========== ===========

Recovery still takes most of the cone's slack, but it now stops at its 50 ps
band, and the router's timer read these endpoints within 5 ps of sign-off
("or more" marks an endpoint whose worst path starts elsewhere).

The router's timer against sign-off on the new layouts (``make
timer-spread``), optimism in ps:

========================= ===== ===== ====== ===== ===== ==============
Grade, check              Max   Min   Median 95 %  99 %  Max near worst
========================= ===== ===== ====== ===== ===== ==============
1.125 GHz, setup at SS    10.0  -44.4 -2.6   0.1   2.8   -3.6
1.125 GHz, hold at FF     11.0  -19.9 0.6    2.6   3.6   6.2
1.25 GHz, setup at SS     11.4  -41.1 -2.5   0.4   4.5   1.2
1.25 GHz, hold at FF      10.8  -22.0 0.6    2.3   3.8   7.4
========================= ===== ===== ====== ===== ===== ==============

The largest optimism fell from 23.1 to 11.4 ps, since no path near the worst
now runs through the ``tile_active`` nets that the two extractions read so
differently. The bands were set from release 3.1's larger figures and are
kept.

The ten worst setup and hold endpoints of each grade, from sign-off's own
tables, are in ``runs/worst-paths-respin-1-1125.rst`` and
``runs/worst-paths-respin-1-1250.rst``. The worst setup paths are the
decimator's level-2 adders and the fetch unit's read address at 1.125 GHz
(+54.0 to +57.0 ps), and the core reset synchronizer's input, the
decimator's adders and the select tree at 1.25 GHz (+50.9 to +56.3 ps); the
worst hold endpoints are the control block's copies of the error and tile
counters (+9.7 to +14.5 ps). The static drop's worst points are the root
branch buffer ``clkbuf_1_0__f_clk_core`` at (87.0, 80.7) um on both rails at
1.125 GHz, and at 1.25 GHz a census queue gate at (114.9, 102.3) um on VDD
and the ``clk_core`` root buffer at (123.8, 124.7) um on VSS. The rail check
gives 5.316 um at both grades (limit 5.4 um), on the same grid. The layouts
are in ``runs/amber_ofu_lp_respin_routed.png`` and
``runs/amber_ofu_lp_1250_respin_routed.png``.

Not checked or still open
-------------------------

- At 1.25 GHz the standard cells draw 16.917 mW against the bound of
  16.96 mW: 0.04 mW to spare, mostly in the extra low-Vt cells that repair
  to 30 ps left (1.6 % SLVT against 1.1 %).
- Hold at FF fell at 1.125 GHz, from +12.3 to +9.7 ps (``u_csr.done_copy``),
  and port hold at FF on the pixel inputs and ``scan_in`` fell to 12.6 and
  8.4 ps; the top's balance figure changes with it (integration notes).
- The memory-clock offsets after routing differ from the plan's estimate by
  up to 5 ps, since the plan reads the placement estimate.
- The attempts changed the clock plan and the margins together with each
  tree; each tree differs, so the figures of one attempt are not the effect
  of its change alone.
