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
