power-1: clock gates in front of the memories and 36 register groups
====================================================================

Release 3.1 puts a clock gate in front of each of the eight memories and in
front of the 38 ungated register groups that the power report listed, as the
specification's section *Memory clock gates (release 3.1)* describes, in
release 3.0's outline, pins and abstract. This record gives the power report
of release 3.0 that the change rests on, the three attempts, and the figures
of the chosen layouts beside release 3.0's (run compact-1). Every release
3.1 figure is from the development build of the sources committed with this
record, signed off as levels ``amber_ofu_lp`` and ``amber_ofu_lp_1250``.

The saving rests on the memory abstracts, which charge their clock pin's
energy on every rising edge whatever ``ce_in`` says. A gate that stops the
clock therefore removes that energy in every cycle with the chip enable low.
A real macro that already stops its own clock when its enable is low would
save less, so the saving, like every memory figure here, is an estimate.

Power report of release 3.0
---------------------------

``make power-report-3.0`` (``scripts/power_report.py`` on release 3.0's two
sign-off runs, ``runs/power-release-3.0-1125.txt`` and ``-1250.txt``) split
the workload power as follows. Each memory drew about 3.03 mW (3.36 mW at
1.25 GHz) of clock energy on top of the specification's fixed 3 or 2 mW, in
every cycle, while its chip enable was high in 10.6 % to 71.1 % of them.

======================== ============== ==============
Group (mW)               3.0, 1.125 GHz 3.0, 1.25 GHz
======================== ============== ==============
Fixed memory figure      20.000         20.000
Memory abstracts         25.406         28.114
Sequential               8.043          9.013
Combinational            4.452          4.958
Clock network            3.362          3.639
Total                    61.263         65.724
Standard cells           15.857         17.610
======================== ============== ==============

The report also listed 38 groups of at least eight flops behind no clock
gate, 570 flops in all, whose enable may be low in more than half of the
cycles, with at most 0.62 and 0.71 mW to gain. The workload run of the RTL
then measured each group's enable (``make enable-shares``): high in 0 % to
17.1 % of the cycles for every group but the lanes' ``best_key`` (45.0 to
46.5 %). By the report's flop power, each gate saves 8.1 to 77.9 uW at
1.125 GHz and 9.4 to 86.7 uW at 1.25 GHz, against a gate's own 0.75 and
0.52 uW, so every group was gated (specification, section *Memory clock
gates*, register table).

Attempts
--------

Attempt 1, the memory gates alone. Each macro got an ``ICGx8DC`` gate in its
wrapper, and the clock-tree hook hung the gate's clock input, in place of
the macro's own leaf buffer, on the net above the nearest leaf. Both levels
passed every check of sign-off but the run record's (not yet written) and
every own check: 47.64 mW at 1.125 GHz and 50.53 mW at 1.25 GHz, standard
cells 15.709 and 17.384 mW, setup +29.8 and +35.4 ps, skew at SS 63.4 and
51.3 ps by the own clock check. The gates took 44.7 to 59.2 ps at SS against
the leaf buffers' 47.1 to 61.3 ps of release 3.0.

Attempt 2, the 36 register gates added. The 1.125 GHz sign-off failed its
clock check::

   port_skew/func/SS/clk_core fail 0.045887 ns (at most 0.044444),
   u_loader.pix_tready$_DFF_P_/CLK at 0.2776, mean 0.2317

and the own clock check failed with ``skew 90.8 ps over 80 ps
(u_median.write_data[61]$_DFFE_PP_/CLK to u_ref_bank2.u_macro/clk)``. The
new tree had put the gates of ``u_ref_bank1`` and ``u_ref_bank2`` and the
leaf of ``pix_tready``'s register under one ``BUFx4f`` (``clkbuf_4_6__f``),
which drove 31.8 fF in 52.8 ps; with that slow edge the bank gate itself took
90.3 ps, and ``u_ref_bank2``'s clock arrived at 328.1 ps. The 1.25 GHz grade
was laid out but not signed off in this attempt.

Attempt 3, the drivers above the memory gates made strong. Each tree driver
that now feeds a memory gate is made at least a ``BUFx12f`` in its own Vt
flavor (four of them at 1.125 GHz, all ``BUFx4f`` before). ``u_ref_bank2``'s
clock came in at 312.1 ps, skew fell to 57.6 ps, and both levels gave
SIGNOFF PASS with 28 checks passed. This is the layout below.

At global route neither grade overflowed: 34 and 47 edges were over their
adjusted capacity, each with free tracks left (0 edges short of tracks), and
setup was met by the flow's estimate (+82.4 and +7.2 ps).

Power
-----

From ``make power-report`` on each level's sign-off run, beside release
3.0's report. All memory figures are estimates.

=========================== ============ ============ ============ ============
Group (mW)                  3.1, 1.125   3.0, 1.125   3.1, 1.25    3.0, 1.25
=========================== ============ ============ ============ ============
Fixed memory figure         20.000       20.000       20.000       20.000
Memory abstracts            11.931       25.406       13.140       28.114
Sequential                  7.477        8.043        8.364        9.013
Combinational               4.345        4.452        4.758        4.958
Clock network               3.264        3.362        3.508        3.639
Total (goal 52.0, 55.8)     47.018       61.263       49.770       65.724
Below release 3.0           23.3 %                    24.3 %
Standard cells (bound)      15.087       15.857       16.630       17.610
                            (16.34)                   (18.14)
Energy per tile, total      78.78 nJ     102.65 nJ    75.05 nJ     99.11 nJ
Energy per tile, cells      25.28 nJ     26.57 nJ     25.08 nJ     26.56 nJ
=========================== ============ ============ ============ ============

Energy per tile is the power times 1,885 cycles of the grade's period. The
next table gives each memory's abstract power in mW (the fixed 3 or 2 mW
comes on top) and its chip enable's share of the workload's cycles. With the
gates, the clock pin rises in exactly that share of cycles.

==================== ======== ============ ============ ============ ============
Macro                Enable   3.1, 1.125   3.0, 1.125   3.1, 1.25    3.0, 1.25
==================== ======== ============ ============ ============ ============
``u_ref_bank0``      71.1 %   2.299        3.177        2.540        3.517
``u_ref_bank1``      65.1 %   2.110        3.170        2.335        3.511
``u_ref_bank2``      71.1 %   2.298        3.171        2.534        3.514
``u_ref_bank3``      65.1 %   2.120        3.175        2.338        3.514
``u_cur_store0``     10.6 %   0.457        3.165        0.495        3.502
``u_cur_store1``     10.6 %   0.451        3.158        0.487        3.495
``u_vec_store0``     26.0 %   0.927        3.189        1.027        3.528
``u_vec_store1``     36.5 %   1.268        3.200        1.383        3.533
==================== ======== ============ ============ ============ ============

By unit (mW), the units with most power and the cells that the flow adds:

==================== ============ ============ ============ ============
Unit                 3.1, 1.125   3.0, 1.125   3.1, 1.25    3.0, 1.25
==================== ============ ============ ============ ============
``u_census``         5.818        5.965        6.567        6.648
Lanes (20)           1.500        1.659        1.677        1.820
``u_fetch``          0.909        0.947        1.017        1.071
``u_select``         0.618        0.614        0.679        0.668
``u_decimator``      0.500        0.498        0.559        0.555
``u_median``         0.363        0.375        0.404        0.414
``u_loader``         0.218        0.351        0.247        0.396
Top-level logic      0.251        0.240        0.253        0.274
``u_scheduler``      0.171        0.177        0.188        0.201
``u_output``         0.157        0.193        0.166        0.215
``u_csr``            0.048        0.069        0.053        0.077
Clock tree           2.919        3.044        3.114        3.303
Repair cells         1.133        1.218        1.262        1.428
Hold buffers         0.239        0.212        0.175        0.204
Spare cells          0.082        0.088        0.097        0.096
==================== ============ ============ ============ ============

Against attempt 1, which had the memory gates alone, the register gates
lowered the total by 0.62 mW at 1.125 GHz (sequential power 8.025 to 7.477
mW) and by 0.76 mW at 1.25 GHz (8.869 to 8.364 mW), against the 0.55 and
0.63 mW that the specification estimates for the listed groups alone.

Memory gates and clocks
-----------------------

``make check-memory-gates``: each gate's delay at SS against the leaf buffer
that drove the same memory in release 3.0 (limit: that plus 14 ps), the
macro clock's slew (limit 227 ps), and the gate's clock-gating setup at SS
and hold at FF. Every gate is ``ICGx8DC_ASAP7_75t_R``.

================ ====================== ====================== ======================
Memory           Delay, 1.125 (3.0)     Delay, 1.25 (3.0)      Setup SS / hold FF,
                                                               1.125; 1.25
================ ====================== ====================== ======================
``u_cur_store0`` 47.7 ps (61.1)         48.5 ps (50.4)         42.5 / 134.2; 90.0 / 128.9
``u_cur_store1`` 41.7 ps (59.9)         48.7 ps (61.1)         33.0 / 122.1; 59.3 / 120.8
``u_ref_bank0``  49.2 ps (57.4)         54.5 ps (61.3)         169.1 / 140.8; 32.0 / 119.9
``u_ref_bank1``  50.7 ps (60.1)         54.2 ps (56.8)         276.6 / 163.3; 80.9 / 140.6
``u_ref_bank2``  54.7 ps (59.1)         56.7 ps (56.3)         203.0 / 92.9; 63.1 / 140.2
``u_ref_bank3``  46.8 ps (59.8)         56.4 ps (49.6)         123.2 / 147.6; 83.5 / 136.4
``u_vec_store0`` 43.5 ps (53.6)         44.2 ps (56.3)         228.7 / 131.3; 60.9 / 126.9
``u_vec_store1`` 46.4 ps (55.5)         48.7 ps (47.1)         246.4 / 106.3; 146.1 / 132.7
================ ====================== ====================== ======================

The macro clocks' slew is 40.2 to 42.6 ps. The largest excess over the
replaced buffer is +6.8 ps (``u_ref_bank3`` at 1.25 GHz). Setup at FF and
hold at SS are 412.8 ps and 220.9 ps or more. The tightest register gate
enable is ``u_loader``'s beat-index gate, +21.8 ps at SS at 1.125 GHz.

Insertion and skew by the project's clock check, the macros counted at
their clock pins through the gates:

============== ====================== ====================== ====================== ======================
Clock          3.1, 1.125 GHz         3.0, 1.125 GHz         3.1, 1.25 GHz          3.0, 1.25 GHz
============== ====================== ====================== ====================== ======================
``clk_core``   254.5 to 312.1 ps      250.9 to 294.4 ps      247.2 to 293.9 ps      241.0 to 306.7 ps
SS (skew)      (57.6)                 (43.5)                 (46.7)                 (65.7)
``clk_core``   145.8 to 186.4 ps      (28.1)                 149.9 to 180.4 ps      (34.5)
FF (skew)      (40.6)                                        (30.5)
``clk_ctrl``   268.7 to 271.0 ps      270.3 to 272.9 ps      289.8 to 296.5 ps      271.7 to 275.4 ps
SS (skew)      (2.4)                                         (6.7)
Sign-off skew  26.8 ps                30.3 ps                42.3 ps                37.4 ps
============== ====================== ====================== ====================== ======================

At 1.125 GHz the latest sink is ``u_ref_bank2``'s clock pin, whose gate
hangs with ``u_ref_bank1``'s on one driver. At 1.25 GHz, where release 3.0
was closest to the limit with ``u_ref_bank0`` at 306.7 ps, the latest sink is
``u_vec_store0`` at 293.9 ps.

Timing, hold and ports
----------------------

==================================== ============ ============ ============ ============
Figure                               3.1, 1.125   3.0, 1.125   3.1, 1.25    3.0, 1.25
==================================== ============ ============ ============ ============
Setup at SS                          +14.6 ps     +28.9 ps     +29.2 ps     +32.9 ps
Hold at FF                           +12.3 ps     +12.5 ps     +13.1 ps     +12.6 ps
Shift setup at SS                    +2,615.5 ps  +2,590.3 ps  +2,649.6 ps  +2,666.1 ps
Wire length                          400,768 um   398,629 um   400,056 um   403,438 um
Placed cells                         46,722       46,768       46,328       47,185
Router violations, DRC stock markers 0, 29,436     0, 29,027     0, 29,236     0, 29,647
==================================== ============ ============ ============ ============

The 1.125 GHz grade's worst setup paths now run from ``u_loader.tile_active``,
which also feeds the new beat-index gate's enable through an ``AND5x1``
driving 7.6 fF, into the scheduler's state (+14.6 ps). They are met, with
half of release 3.0's margin.

Hold buffers by cause (``scripts/hold_buffer_families.py`` on each final
netlist):

=============================== ========== ========== ========== ==========
Family                          3.1, 1.125 3.0, 1.125 3.1, 1.25  3.0, 1.25
=============================== ========== ========== ========== ==========
Memory input                    1,303      894        686        847
Port path                       527        499        528        522
Scan hop, same branch           428        481        411        436
Scan hop, free to gated         8          8          19         16
Scan hop, gated to free         9          7          6          7
Scan hop, between gates         7          3          5          5
Shift neighbour                 111        94         130        239
Functional                      180        252        158        113
Mixed                           160        159        127        147
Total                           2,733      2,397      2,070      2,332
=============================== ========== ========== ========== ==========

At 1.125 GHz the memory inputs took 409 more buffers: the macros' clocks
arrive up to 40.6 ps after the earliest flops at FF (release 3.0: 28.1 ps),
and the 848 macro input pins need that much more delay. The buffers draw
0.24 mW, inside the standard cells' bound. At 1.25 GHz the memory clocks
came earlier and the count fell.

Port hold at FF by port group, the worse of both modes (``make
port-hold``):

=========================== ============ ============ ============ ============
Ports                       3.1, 1.125   3.0, 1.125   3.1, 1.25    3.0, 1.25
=========================== ============ ============ ============ ============
``scan_in`` into the chains 13.4 ps      12.5 ps      14.5 ps      15.8 ps
``csr_*`` inputs            17.2 ps      16.3 ps      17.7 ps      16.3 ps
``pix_*`` inputs            19.4 ps      21.2 ps      21.9 ps      22.1 ps
``vec_tready``              36.0 ps      28.5 ps      32.3 ps      28.7 ps
``scan_out``                41.3 ps      41.7 ps      43.1 ps      39.6 ps
``csr_*`` outputs           53.8 ps      54.3 ps      53.9 ps      54.0 ps
``vec_*`` outputs           50.8 ps      37.6 ps      39.8 ps      36.4 ps
``pix_tready``              127.1 ps     95.4 ps      68.8 ps      103.5 ps
=========================== ============ ============ ============ ============

The ten worst setup endpoints at SS and hold endpoints at FF, with sign-off's
slacks (``make worst-paths``):

.. include:: worst-paths-power-1-1125.rst

.. include:: worst-paths-power-1-1250.rst

Release 3.0's lists are in ``runs/worst-paths-release-3.0-1125.rst`` and
``-1250.rst``.

Power grid, leakage, Vt and spares
----------------------------------

======================== ==================================== ==================================== ==================
Figure                   3.1, 1.125 GHz                       3.1, 1.25 GHz                        3.0 (1.125, 1.25)
======================== ==================================== ==================================== ==================
Static IR drop, VDD      0.59 %, 4.16 mV at                   0.84 %, 5.86 mV at                   0.90 %, 0.79 %
                         ``clkbuf_0_u_census__05599_``        ``clkbuf_leaf_6_clk_core``
                         (118.69, 106.11 um)                  (23.49, 76.95 um)
Static IR drop, VSS      0.87 %, 6.10 mV at                   0.94 %, 6.61 mV at                   0.89 %, 1.07 %
                         ``clkbuf_leaf_12_u_census__05593_``  ``clkbuf_0_clk_core``
                         (124.15, 121.50 um)                  (141.75, 119.34 um)
Rail check               5.232 um (VDD), 5.316 um (VSS),      the same                             the same
                         limit 5.4 um
TT leakage before,       1,055.4, 1,045.1 uW (cells           1,057.0, 1,048.4 uW (cells           1,052.8, 1,044.6;
after recovery           24.19, 13.90)                        25.77, 17.16)                        1,056.6, 1,046.0
Vt mix: RVT, LVT, SLVT   96.9, 2.6, 0.5 %                     95.4, 3.5, 1.1 %                     96.8, 2.7, 0.5 %;
                                                                                                   95.9, 3.2, 0.9 %
Spares                   968 in 56 clusters, 2.07 %;          1,058 in 59, 2.28 %; 18.90 um        1,050 in 59;
                         farthest register 18.85 um                                                1,042 in 58
Near ``u_csr`` (20 um):  88, 119, 19                          112, 150, 24                         112, 150, 24
gates, buffers, flops
Chains                   0: 111 ``clk_ctrl`` flops; 1 to      0: 113; 1 to 7: 1,744, spare         113 and 1,744
                         7: 1,743 to 1,744, spare flops 8     flops 9, 9, 9, 8, 8, 8, 8
                         each
======================== ==================================== ==================================== ==================

The memory figures in the drop (3 mW a 256x128 macro, 2 mW a 256x64) are
the specification's, so the gates do not change them; the drop moved with
the cells. Recovery kept its 30 ps band. The spare, chain, floorplan and
rail checks passed at both grades with release 3.0's rules. The 1.125 GHz
layout got three spare clusters fewer than release 3.0, none in the
loader's region, so fewer spares stand near ``u_csr`` (88 gates against
112) and the loader's framing registers (96 against 144).

Pictures
--------

.. image:: amber_ofu_lp_routed.png
   :alt: Routed block of release 3.1 at 1.125 GHz

The routed 1.125 GHz block at 0.1 um a pixel (2,016 px wide,
``runs/amber_ofu_lp_routed.png``); the 1.25 GHz block is
``runs/amber_ofu_lp_1250_routed.png``.

Not checked
-----------

The memory power is that of typical-only abstracts that charge a clock
edge's energy whatever the chip enable says; no macro model was available
that does otherwise. The register gates' saving was measured only as the
sign-off's total. Mutant 112, new in release 3.1's draw, survives with an
argument and a proof run outside the make targets (verification notes,
*Known gaps*).
