eco-1: ERRORS saturates, as an ECO on both grades' release 1.1 databases
==========================================================================

Release 1.2 changes one register's behaviour after hand-off: ``ERRORS``
counts framing errors up to 65,535 and then holds (specification, section
*Saturating error count (release 1.2)*). The change is made by ``make eco``
on each grade's routed database of release 1.1 after leakage recovery, which
``make`` rebuilds from the frozen sources. The figures below are from run
release-1.2 (``make signoff-grades RELEASE=1`` in a clean checkout, record in
`release-1.2 <release-1.2.rst>`_), which rebuilt both start databases and
both ECOs and signed off both ECO levels. Its two passes, on commits a417b5d
and 6435d6e, built byte-identical ECO layouts; the slack in the router's
timer (``make ECO=1 eco-slack``), the port hold and the pictures were taken
in the first pass's checkout, the rest from sign-off's reports and the
project's own checks. The development build of the last attempt gave the
same figures.

How the ECO runs
----------------

#. The rebuilt start database is held to release 1.1's final DEF digests
   (``make check-start-digests``): both matched.
#. The patched RTL (``eco/rtl.patch`` on a copy in the build folder) is
   synthesized with the release script for the grade's period. That netlist
   is the ECO's reference and sign-off's ``files.synth``.
#. ``scripts/eco_patch.py`` simulates both netlists on biased random words
   and finds the registers whose next state changed: the 16 read-data
   registers ``u_csr.csr_rdata[15:0]``, and one new register,
   ``u_loader.error_saturated``. It copies their fan-in cones from the new
   netlist up to old nets of equal value.
#. ``flow/eco.tcl`` applies the patch with every old cell locked: it removes
   the gates that no longer drive anything, places the new cells in free
   sites beside the old cells that they read, puts a buffer at the old
   driver of each new branch on an old net, stitches the new flop into a
   chain of its clock ahead of a neighbour on the same clock leaf, and
   repairs the new cells only.
#. The changed nets and the clock leaf that gains a sink are routed in a
   scratch session where every other net is special wiring, and the new
   routes are spliced back. Where held wires shut the router out of a pin or
   hem in a violation, those nets are taken up and routed too.
#. After the first route, every endpoint under 18 ps of hold at FF on a path
   through a rerouted net gets a delay buffer, and a rerouted net on a path
   under 15 ps of setup at SS moves loads that have room behind a split
   buffer; their nets are routed in a second round.
#. The stock flow's fill, report and GDS steps finish the layout.

Cells
-----

========================================= ============================== ==================================
Cells                                     1.125 GHz (``amber_ofu_eco1``) 1.25 GHz (``amber_ofu_1250_eco1``)
========================================= ============================== ==================================
New flop (``SDFHx1``, RVT)                1                              1
Copied gates of the new cones (RVT)       50                             48
Branch buffers at old drivers (``BUFx2``) 83                             77
Slew buffer of the repair                 1 ``BUFx2``                    1 ``BUFx3``
Hold buffers after the first route        5 ``BUFx2``                    30 ``BUFx2``
Split buffer after the first route        1 ``BUFx2``                    none
**Added** (sign-off's ``cells_added``)    **141**                        **157**
**Removed** (``cells_removed``)           **39**                         **34**
Moved or resized old cells                0                              0
Placed cells, release 1.1 to ECO          45,758 to 45,860               45,691 to 45,814
========================================= ============================== ==================================

Copied gates by type, 1.125 GHz: 10 AO332x1, 9 AO21x1, 9 AO32x1, 7 OA21x2,
4 AO221x1, 4 OA331x1, 2 OR4x1, and one each of INVx2, NOR2x1, OR2x2, OR3x1
and OR5x1. At 1.25 GHz: 12 OA21x2, 10 AO332x1, 9 AO21x1, 4 AO32x1, 4
OA331x1, 3 AO221x1, 2 OR4x1, and one each of INVx1, NOR2x1, OR2x2 and OR5x1.
Every added cell is RVT, since no path needed a faster one.

Removed gates by type, 1.125 GHz: 12 AO32x1, 8 AO21x1, 5 AO332x1, 5 AO33x2,
4 AO221x1, 3 INVx1, one OA21x2 and one OR3x1. At 1.25 GHz: 10 AO32x1,
6 AO21x1, 6 AO332x1, 5 AO33x2, 4 AO221x1, and one each of AO222x2, OA21x2
and OR3x1. The removed gates are listed by name under ``frozen.except`` of
each ECO configuration.

The hold buffers sit at the inputs of ``u_csr.error_copy`` and
``u_csr.done_copy``, the counts read across into ``clk_ctrl``, whose paths
now pass rerouted nets: 5 endpoints at 1.125 GHz, 28 at 1.25 GHz (two of
them with two buffers). The split buffer at 1.125 GHz takes three loads off
net ``_3150_``, which gained a branch and lay on a path at +8.7 ps of setup
in the router's timer after the first route.

Nets
----

================================================ ================= =================
Nets                                             1.125 GHz         1.25 GHz
================================================ ================= =================
Changed by the patch (new, or pins changed)      238               219
Taken up: held wires shut a new pin out          4 (round 1)       0
Taken up: held wires hemmed in a violation       20 (round 2, 33   9 (round 1, 5
                                                 markers)          markers)
Routed in the second round (hold, split)         12                58
Removed with the dead gates                      39                34
Rerouted (sign-off's ``nets_rerouted``)          304               308
================================================ ================= =================

The rows overlap, since a net that gains a hold buffer was routed in the first round too; sign-off counts
the nets whose wiring differs from the start. The patch's nets include the clock leaf that gains the new flop
(``clknet_leaf_78_clk_core`` at 1.125 GHz, ``clknet_leaf_61_clk_core`` at
1.25 GHz). Of the nets taken up, one is a clock net: at 1.125 GHz the leaf
``clknet_leaf_69_clk_core``, whose held wires stood in the new routes' way.
The others are signal nets. At 1.125 GHz, where the new pins of
``eco1_branch13/A`` and ``eco1_cell23/B`` had no access in round 1 and 33
markers were left in round 2, they are four nets of the scan-enable tree,
six of ``u_csr``, four of the lanes, one of ``u_select`` and eight at the
top. At 1.25 GHz they are six census nets and three at the top. The router
could not hold these nets, since the new cells' pins and routes could not be
reached with their wires in place; their timing is in the slack below and in
sign-off's, and the views are written from the routed ECO layout as it is.
``make ECO=1 check-wiring`` compared each net's wiring with release 1.1's
final layout and found only the declared nets changed: those routed, those
removed, and the supply nets in their new pins alone (306 and
310 nets differ, sign-off's count and the two supply nets).

Scan
----

The new flop joins chain 1 in both grades, ahead of a flop whose scan input
is a hop of its own, on the same clock leaf: ``g_lane[15].u_lane.key[10]``
at 1.125 GHz and ``u_census.g_pixel[0].current[20]`` at 1.25 GHz. Chain 1
goes from 1,735 flops and inverting to 1,736 and non-inverting; the other
seven chains are as in release 1.1. The scan shift passed through all eight
chains on both ECO layouts, with the lengths and polarity that the ECO
writes.

Layout
------

``make ECO=1 eco-image`` draws the control corner of each ECO layout (x from 130
to 200 um, y from 100 um to the top edge) with the signal wires and the grid
hidden, and the new cells highlighted by group: the copied gates, the branch
buffers, the hold and split buffers, and the new flop. The pictures are
generated files, made by that target in run release-1.2.

.. image:: amber_ofu_eco1.png
   :alt: The 1.125 GHz ECO around the control registers, new cells highlighted

.. image:: amber_ofu_1250_eco1.png
   :alt: The 1.25 GHz ECO around the control registers, new cells highlighted

Slack on the changed paths
--------------------------

``make ECO=1 eco-slack`` times, in the router's timer on the extracted
routing, every path that passes an added cell, a branched net or a rerouted
net:

============================ ================ ================
Changed paths                1.125 GHz        1.25 GHz
============================ ================ ================
Worst setup, ``func``, SS    +27.3 ps          +18.3 ps
Worst hold, ``func``, FF     +18.0 ps          +18.5 ps
============================ ================ ================

Whole block
-----------

From sign-off's reports (setup, hold, skew and latency over the flops, IR
drop, power, cells) and the project's own checks (insertion at SS with the
memories' clock pins, Vt mix, TT leakage), release 1.1 beside the ECO.

================================ ====================== ===================== ===================== =====================
Figure                           1.125 GHz, release 1.1 1.125 GHz, ECO        1.25 GHz, release 1.1 1.25 GHz, ECO
================================ ====================== ===================== ===================== =====================
Setup, ``func``, SS              +21.6 ps               +21.7 ps              +19.8 ps              +19.4 ps
Hold, both modes, FF             +12.0 ps               +12.1 ps              +11.9 ps              +16.0 ps
Setup, ``shift``, SS             +2,577.8 ps            +2,579.3 ps           +2,644.5 ps           +2,643.9 ps
Vt mix: SLVT, RVT, LVT           0.3, 97.7, 2.0 %       0.3, 97.7, 2.0 %      0.8, 97.0, 2.3 %      0.7, 97.0, 2.3 %
TT leakage, uW (estimate)        1,043.5 (cells 12.3)   1,043.5 (cells 12.29) 1,047.4 (cells 16.2)  1,047.4 (cells 16.23)
``clk_core`` insertion, SS, own  253.4 to 296.6 ps      253.5 to 296.6 ps     252.4 to 307.3 ps     252.4 to 307.3 ps
``clk_ctrl`` insertion, SS, own  282.3 to 283.9 ps      283.4 to 284.7 ps     294.0 to 295.3 ps     294.8 to 296.0 ps
Skew SS, core and ctrl, own      43.2, 1.6 ps           43.1, 1.4 ps          54.9, 1.3 ps          54.9, 1.2 ps
Skew FF, core and ctrl, own      25.0, 2.0 ps           25.0, 1.9 ps          32.2, 1.6 ps          32.2, 1.5 ps
Skew and latency, sign-off       38.0 ps, 261 ps        37.9 ps, 261.8 ps     33.2 ps, 272 ps       33.2 ps, 272.3 ps
IR drop (estimate)               1.14 %                 1.14 % (7.98 mV)      1.16 %                1.16 % (8.15 mV)
Power, workload (estimate)       61.2 mW                61.2 mW               65.7 mW               65.7 mW
Placed cells                     45,758                 45,860                45,691                45,814
Cell area                        8,061 um2              8,069.8 um2           8,067 um2             8,076.3 um2
Router violations; stock markers 0; 32,762              0; 32,825             0; 32,885             0; 32,807
================================ ====================== ===================== ===================== =====================

The Vt mix and leakage did not move, since every added cell is RVT and no
recovery ran. The 1.25 GHz grade's hold rose from +11.9 to +16.0 ps: its
worst hold endpoints in release 1.1 were the count copies ``u_csr.error_copy``
and ``done_copy``, whose paths now pass rerouted nets and so got hold buffers
to the 18 ps margin of the router's timer. The ``clk_ctrl`` registers are
clocked 0.6 to 1.1 ps later than in release 1.1 although the frozen check
found the tree's cells, placement and wiring unchanged; the ECO's new routes
run in the control registers' area, next to that tree's wires, which is the
likely cause (not traced). The ECO's reference netlists have 39,154 and
40,016 cells against 39,107 and 39,086 in release 1.1: synthesis of the
patched RTL restructured more than the change at 800 ps, but only the cones
of the changed registers were copied, and sign-off's equivalence check proved
every output and every register's next state of the final netlist equal to
that synthesized netlist (12,250 registers, with ``scan_en`` at 0).

Attempts
--------

Three attempts, each from the same rebuilt start, were needed.

#. Attempt 1 (commits 94bb028 and a68c36d). The new flop was stitched after
   its nearest neighbour, and the new cells were repaired before routing
   only. Paths through rerouted old nets were left under the bands in the
   router's timer: setup +8.7 ps at 1.125 GHz (``beat_valid_in`` into
   ``pix_tready``, whose net gained a branch) and +0.7 ps at 1.25 GHz (a
   census bit whose output gained the new flop's scan branch), hold +15.2
   and +9.8 ps at the count copies of the control side. The first sign-off
   of the 1.125 GHz grade also failed ``grid`` and ``ir``: 143 new cells
   were on no supply net, since they were joined to the rails before the old
   cells were released.
#. Attempt 2 (commit b1a4871). The new flop took over its neighbour's scan
   input, so that no functional net gained a load, and a second routing
   round added hold buffers and split buffers from the extracted route.
   The router's timer read +31.6/+18.0 ps and +24.6/+18.2 ps on the changed
   paths, but sign-off failed setup at 1.125 GHz by 46.3 ps: the neighbour's
   scan input was a census bit's net that also feeds the lanes, so that net
   was rerouted, and the split step put six late lane loads behind one
   buffer.
#. Attempt 3 (commit 43c07e3). The new flop goes ahead of a flop whose scan
   input is a hop of its own, a split moves only loads with twice the margin
   to spare, and ``eco-slack`` times every rerouted net's paths too. Both
   grades met every band and gave SIGNOFF PASS at their ECO levels.

Not run or not judged
---------------------

The sign-off checks that were not applicable in the ECO runs: the kit has
no antenna rules, no committed view is compared, no macro is a hardened
block, and no project fault is listed; ``lock`` was judged in the second
pass only (see run release-1.2). The DRC
deck ran on 66 of the die's 330 windows. The changed paths were timed in the
router's timer only for ``func``; sign-off timed both modes at every corner.
Sign-off's ``placement`` check passed on both ECO layouts with the new cells
in place, and the frozen check found no old cell moved.
