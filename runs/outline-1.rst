outline-1: release 3.2's block in the specification's outline
=============================================================

Release 4.0 lays out release 3.2's RTL at both grades in the outline fixed at
RTL freeze, 212.011 x 142.788 um, with release 2.0's pins, supply shapes,
abstract and floorplan arrangement, and release 3.2's flow (levels
``amber_ofu`` and ``amber_ofu_1250``). This record gives the attempts, the
settings that the timer spread kept or set again, and the released layouts
beside release 2.0 (same outline, run release-2.0) and release 3.2 (same RTL,
compact outline, runs respin-1 and release-3.2). The released layouts are
those of attempt 1, built again from the committed settings with the same
final DEFs (sha256 ac556abb8e92... at 1.125 GHz and 8c331f8a495b... at
1.25 GHz). The compact levels were rebuilt with every change of this run and
kept release 3.2's final DEFs byte for byte.

Attempts
--------

Each attempt ran both grades from the floorplan to the GDS, about five
minutes a grade, so detailed routing was not held back for a global route
verdict. Each was judged by the memory clock plan's trials in the tree
stage's log, the router's setup and hold after routing (the recovery
report), the hold buffers in the routed netlist, and a whole sign-off for
attempts 0 and 1. Attempt 1's final global route had 7 and 17 edges over
their adjusted capacity on M6, each with free tracks, and no overflow;
attempt 0's and the trials' congestion reports were not kept.

========= ======================================= ================== ==================
Attempt   Change                                  1.125 GHz          1.25 GHz
========= ======================================= ================== ==================
0         Release 3.2's flow as it stands         +46.6 / +11.1 ps;  +46.9 / +7.5 ps;
                                                  2,047 (548) hold   2,127 (341);
                                                  buffers; scan_in   scan_in 8.2 ps,
                                                  15.7 ps; 47.19 mW  under 10; 50.25 mW
trial A   Early limit 16 ps, port extra 3 ps      2,082 (537), not   not run
          (no sign-off)                           signed off
trial B   Branch trials, port extra 3 ps (no      1,945 (427)        2,284 (338)
          sign-off)
1         Branch trials, port extra 3 and 5 ps,   +48.7 / +10.5 ps;  +46.3 / +11.9 ps;
          recovery hold band 16 ps at 1.25 GHz    1,945 (427);       2,369 (349);
                                                  scan_in 13.5 ps;   scan_in 12.9 ps;
                                                  47.23 mW           50.29 mW
========= ======================================= ================== ==================

Setup and hold are sign-off's at SS and FF, hold buffers in all with those on
the memory inputs in brackets, ``scan_in`` the smallest port hold by
sign-off's parasitics.

Attempt 0 met every target but two. At 1.125 GHz 548 hold buffers sat on the
memory inputs, over the 530 allowed, and at 1.25 GHz ``scan_in[7]`` kept
8.2 ps of hold, under the 10 ps that the top needs at the block's pins. The
memory clock plan's trials, read from the tree stage's log, showed the first
cause. Bank 1 at 1.125 GHz came 9.4 ps after its launchers' median at FF on
its own leaf net in the fastest flavors and 20.1 ps before it one stage up,
with no trial between, and bank 2 stayed 8.6 ps late even one stage up. The
write data that each bank pair shares took the hold delay of the later bank.
Widening the early limit to 16 ps (trial A) changed neither bank and only
moved the current stores. Trial B added trials on a clock buffer of the
gate's own, hung from the net one or two stages up. In the plan's
placement estimate that put bank 1 at -7.2 ps and, at 1.25 GHz, six
memories within 8 ps before their launchers, and it cut the memory-input
buffers at 1.125 GHz to 427.

The port target raised the port-path buffers from 490 to 602 at 1.125 GHz
(3 ps) and from 522 to 705 at 1.25 GHz (5 ps). Traced stage by stage in the
router's timer on attempt 1, the smallest ``scan_in`` hold was 22.1, 19.8,
13.1 and 13.1 ps after the tree, at global route, routed and after recovery at
1.125 GHz, and 27.7, 20.3, 11.1 and 11.1 ps at 1.25 GHz. Detailed routing
takes most of it, which no repair before it sees, and recovery takes
nothing. Sign-off gave 13.5 and 12.9 ps.

The tree stage's check on the port delays was seen to fail once: with the
functional constraints' pixel-input minimum delay given ``-add_delay`` (a
copy passed as ``FLOW_SDC``), the restored constraints differed from those
before the repair and the stage stopped with FLW 946.

Timer spread and settings
-------------------------

``make timer-spread``, router minus sign-off slack, every endpoint matched
(25,647 to 25,651). "Near worst" is the endpoints that sign-off puts under
60 ps. Attempt 1 in brackets:

=============================== =============== ===============
Optimism (ps)                   1.125 GHz       1.25 GHz
=============================== =============== ===============
Setup at SS, near worst         6.1 (1.3)       2.5 (1.1)
Setup at SS, any endpoint       13.7 (13.7)     8.4 (10.3)
Hold at FF, any endpoint        8.3 (12.5)      10.1 (9.6)
Hold at FF, memory pins         7.5 (9.5)       4.8 (8.6)
Hold at FF, output ports        -1.6 (-1.7)     0.2 (0.2)
=============================== =============== ===============

The shift mode gives the same figures. Repair's setup margins (50 and
30 ps), recovery's setup band (50 ps) and repair's hold margin (18 ps) are
kept, since each covers its rule: 25 ps plus the setup optimism near the
worst, and the hold optimism at any endpoint plus a guard of 5 ps. Recovery's
hold band is set again to 18 and 16 ps. It changes no cell here, because the
routed block reaches recovery with 10.3 and 11.2 ps of hold in the router,
under the band, and recovery then keeps that figure instead. Rebuilding with
the band at 18 ps gave the same DEF.

Results
-------

Release 4.0 beside release 2.0 in the same outline (run release-2.0, its
figures read again from its sign-off folders with this commit's scripts) and
release 3.2 with the same RTL (run respin-1, compact outline). Sign-off
figures, apart from those marked own, which come from the project's checks.

============================== ================ ================ ================ ================ ================ ================
Figure                         4.0, 1.125 GHz   2.0, 1.125 GHz   3.2, 1.125 GHz   4.0, 1.25 GHz    2.0, 1.25 GHz    3.2, 1.25 GHz
============================== ================ ================ ================ ================ ================ ================
Setup, SS                      +48.7 ps         +36.0 ps         +54.0 ps         +46.3 ps         +33.1 ps         +50.9 ps
Hold, FF, both modes           +10.5 ps         +8.7 ps          +9.7 ps          +11.9 ps         +9.2 ps          +11.3 ps
Shift setup, SS                +2,621.1 ps      +2,593.0 ps      +2,641.3 ps      +2,663.4 ps      +2,667.4 ps      +2,691.3 ps
Gates' enable setup, SS        101.6 ps or more none             60.8 ps or more  53.0 ps or more  none             101.8 ps or more
Hold buffers (memory inputs)   1,945 (427)      2,073 (615)      1,684 (424)      2,369 (349)      2,501 (870)      2,235 (623)
Workload power                 47.23 mW         61.19 mW         47.09 mW         50.29 mW         66.07 mW         50.06 mW
Standard cells' part           15.31 mW         15.79 mW         15.16 mW         17.16 mW         17.95 mW         16.92 mW
Energy per tile (cells)        79.13 (25.65) nJ 102.52 (26.46)   78.89 (25.4)     75.84 (25.87)    99.63 (27.07)    75.48 (25.5)
``clk_core`` insertion, SS     237.4-291.3 ps   233.9-288.8      228.6-276.5      239.0-286.9      241.2-290.9      220.7-278.6
``clk_core`` skew, SS/FF       53.9/34.5 ps     54.9/28.9        47.9/22.6        47.9/36.3        49.6/28.8        57.9/41.3
``clk_ctrl`` insertion, SS     274.8-279.4 ps   257.6-259.9      260.4-263.9      273.4-283.2      274.1-275.8      246.1-252.3
Sign-off skew                  30.3 ps          33.2 ps          27.6 ps          42.2 ps          30.0 ps          48.2 ps
IR drop VDD / VSS              1.08 / 1.25 %    0.94 / 0.89 %    0.87 / 1.04 %    0.54 / 0.77 %    1.43 / 1.11 %    0.67 / 0.98 %
TT leakage, cells before/after 23.83/14.96 uW   18.35/13.59      29.88/15.61      29.52/17.18      34.43/17.23      46.77/19.89
Vt mix RVT/LVT/SLVT            96.6/2.8/0.6 %   96.8/2.7/0.5     96.8/2.5/0.6     95.0/3.9/1.1 %   95.7/3.2/1.1     95.5/2.9/1.6
Spares, share                  1,195 in 68,     1,045 in 62,     1,092 in 61,     1,220 in 69,     1,087 in 63,     1,083 in 60,
                               2.59 %           2.24 %           2.38 %           2.62 %           2.27 %           2.34 %
Spare gates near ``u_csr``     112 (14 clust.)  72 (9)           120              120 (15)         72 (9)           120
Loader: near, own clusters     18, 1            17, 1            17, 1            19, 1            18, 2            19, 3
Chains: 0 / 1 to 7 (flops)     114 / 1,745-1746 107 / 1,744-1745 115 / 1,744-1745 115 / 1,745-1746 109 / 1,744-1745 114 / 1,744-1745
Utilization, start / routed    51.3 / 58.1 %    52.1 / 58.2 %    65 / 73.4 %      51.3 / 58.3 %    52.2 / 58.5 %    65 / 73.6 %
Wire length                    411,127 um       406,602 um       396,225 um       412,314 um       411,523 um       401,861 um
DRC                            0; 33,828 stock  0; 33,964        0; 29,915        0; 35,527        0; 33,729        0; 29,761
============================== ================ ================ ================ ================ ================ ================

The gates' enable setup, insertion and skew at SS and FF come from the
project's own clock checks, which count the memories at their pins through
their gates. Release 3.2's utilization is against its own 65 % rule in the
compact outline. DRC gives router violations, then the markers in the 13 rules that
stock blocks break too, which sign-off does not judge (its deck ran on 66 of
330 windows). The ten worst setup and hold endpoints of each grade are in
`worst-paths-outline-1-1125.rst <worst-paths-outline-1-1125.rst>`_ and
`worst-paths-outline-1-1250.rst <worst-paths-outline-1-1250.rst>`_. At
1.125 GHz the worst setup path runs from ``u_loader.beat_index[4]`` to
``u_loader.pix_tready`` (``AND5x1``, +48.7 ps), at 1.25 GHz from
``rst_core_n`` to ``u_core_reset.first_stage`` (+46.3 ps). Hold is worst at
the control block's error and done copies at both grades (+10.5 and
+11.9 ps), as in release 3.2.

IR drop's worst points: 1.125 GHz VDD at ``clkbuf_5_3__f_clk_core`` (157.6,
78.6 um, 7.53 mV) and VSS at ``clkbuf_1_0__f_clk_core`` (104.0, 70.7 um,
8.76 mV); 1.25 GHz VDD at ``clkbuf_0_u_census__05593_`` (125.4, 118.5 um,
3.78 mV) and VSS at the bank 3 gate ``u_ref_bank3.u_clock_gate`` (156.8,
2.7 um, 5.38 mV). The drop is an estimate, since the memories' power is.

Hold buffers by cause (the project's count, release 2.0 and release 3.2 in
brackets):

======================== ====================== ======================
Family                   1.125 GHz              1.25 GHz
======================== ====================== ======================
Memory input             427 (615, 424)         349 (870, 623)
Port path                602 (493, 466)         705 (649, 619)
Scan hop, same branch    366 (455, 451)         560 (439, 548)
Scan hop, free to gated  11 (0, 10)             22 (0, 15)
Scan hop, gated to free  10 (0, 8)              5 (0, 5)
Scan hop, between gates  12 (2, 13)             12 (1, 10)
Shift neighbour          289 (193, 72)          402 (222, 174)
Functional               133 (120, 228)         201 (122, 123)
Mixed                    95 (195, 12)           113 (198, 118)
Total                    1,945 (2,073, 1,684)   2,369 (2,501, 2,235)
======================== ====================== ======================

Memory-input buffers by the memories they reach, 1.125 GHz: banks 0 and 2
together 283, banks 1 and 3 together 98, ``u_vec_store0`` 29,
``u_cur_store0`` 7, bank 3 4, ``u_cur_store1``, bank 0 and bank 1 2 each.
1.25 GHz: banks 0 and 2 together 100 (release 2.0: 347), banks 1 and 3
together 60 (332), the two current stores together 40, bank 3 51,
``u_cur_store1`` 47, bank 0 14, bank 2 11, bank 1 10, ``u_vec_store0`` 8,
``u_cur_store0`` 6, ``u_vec_store1`` 2.

Each memory's clock at FF against its launchers' median, with sign-off's
parasitics (``make memory-clock-plan``), in ps. The tree stage's plan, on
the placement estimate, kept every memory within its guard.

=============== ========== ========== ========== ========== ========== ========== ========== ==========
Grade           cur 0      cur 1      bank 0     bank 1     bank 2     bank 3     vec 0      vec 1
=============== ========== ========== ========== ========== ========== ========== ========== ==========
1.125 GHz       -14.1      -5.1       -1.9       -7.2       +2.7       -5.3       -7.9       -10.7
1.25 GHz        -1.8       +5.8       -5.7       -9.5       -11.7      -9.0       -2.4       -7.2
2.0, 1.125 GHz  +1.7       +4.4       +9.0       +8.2       +12.7      +12.9      +10.6      +10.2
2.0, 1.25 GHz   +1.0       +0.3       +4.8       +6.8       +11.9      +13.1      +6.9       +8.0
=============== ========== ========== ========== ========== ========== ========== ========== ==========

Five memories sit further ahead of their launchers than the plan's 8 ps
early limit once routed, because the plan reads the placement estimate and
later branches load the nets that earlier ones hang from (review row F12).
Their pins keep 17.3 ps or more of hold and 53.0 ps or more of setup at the
gates' enables.

Port hold at FF by sign-off's parasitics, the same in both modes
(``make check-port-hold``; release 2.0 and release 3.2 in brackets):

=============== ======================= =======================
Group           1.125 GHz               1.25 GHz
=============== ======================= =======================
``pix_*``       24.0 (21.7, 13.2) ps    22.4 (27.7, 25.6) ps
``vec_*``       40.1 (42.5, 33.5) ps    32.9 (33.7, 31.8) ps
``csr_*``       20.0 (17.7, 16.8) ps    18.9 (19.4, 20.4) ps
``scan_in``     13.5 (8.7, 10.7) ps     12.9 (15.8, 11.3) ps
``scan_out``    41.6 (38.5, 39.0) ps    47.8 (38.3, 32.6) ps
``scan_en``     76.0 (61.2, 75.9) ps    72.5 (68.1, 73.9) ps
=============== ======================= =======================

Power by group, 1.125 GHz: fixed memory figure 20.000 mW, memory abstracts
11.922, sequential 7.574, combinational 4.243, clock network 3.488 (release
2.0: 20.000, 25.394, 8.021, 4.392, 3.381). 1.25 GHz: 20.000, 13.136, 8.386,
4.822, 3.948 (20.000, 28.113, 8.948, 4.994, 4.010). The memories' figures
rest on the typical-only abstracts and are estimates.

Pictures of both routed blocks, 2,016 pixels wide:
`amber_ofu_outline_routed.png <amber_ofu_outline_routed.png>`_ and
`amber_ofu_1250_outline_routed.png <amber_ofu_1250_outline_routed.png>`_.

Not done or open
----------------

- Port hold rests on a small extra target on the placement estimate and on
  ``make check-port-hold``: detailed routing took 7 to 9 ps from the port
  paths after the last repair, and no repair on the routed block is run.
  The smallest group keeps 3.5 and 2.9 ps above the 10 ps.
- The memory clock plan reads the placement estimate, and a branch is not
  counted against the net it hangs from (review rows F12 and F17).
- The spare gates near ``u_csr`` at 1.125 GHz are exactly the 112 asked
  for.
- The 1.25 GHz grade's starting utilization was checked against the 52 %
  rule with its own netlist (51.3 %), as at 1.125 GHz.
