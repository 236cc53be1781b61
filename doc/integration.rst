Amber-OFU integration notes
===========================

Amber-OFU is delivered as a hard block, ``amber_ofu``, routed on M1 to M7 of
ASAP7 with its supply pins on M7. It comes in two speed grades, 1.125 GHz
and 1.25 GHz, which share the outline, the pins and the supply shapes, so
that the top can place either in the same spot. They do not share timing:
each grade has its own netlist and clock tree, and so its own insertion
delay and port timing. These notes give what the SoC top must
provide and what it can rely on. The ports and registers are in the
*Amber-OFU interface*, and the function and floorplan in the *Amber-OFU
specification*.

Clocks
------

``clk_ctrl`` must be ``clk_core`` divided by two from the same source, with
rising edges aligned at the block's pins. Paths between the two domains are
timed as synchronous, with no synchronizer.

============================================== ========================== ==========================
Item                                           1.125 GHz grade            1.25 GHz grade
============================================== ========================== ==========================
``clk_core`` period                            888.889 ps                 800 ps
``clk_ctrl`` period                            1,777.778 ps               1,600 ps
Skew between the two clock pins, either sign   at most 20 ps              at most 20 ps
Insertion delay inside the block               at most 350 ps             at most 350 ps
Skew at the block's registers                  at most 80 ps              at most 80 ps
============================================== ========================== ==========================

The 20 ps between the clock pins is added to the setup and hold uncertainty
of every path between the domains in the block's constraints (47 ps and
28 ps), because the block's Liberty view does not show those internal paths
to the top. A top that cannot hold 20 ps must tell the block owner, and the
block is timed again with its figure.

Both trees are built to the same insertion, so that the ISP and NoC
neighbours can balance their port registers to it. Each grade has its own
tree, so its insertion differs. The mean clock arrival at the registers,
which the Liberty views carry and the port budgets count from, was in run
release-1.1:

=============== ========= ================= ================
Clock           Corner    1.125 GHz grade   1.25 GHz grade
=============== ========= ================= ================
``clk_core``    SS        250.8 ps          253.4 ps
``clk_ctrl``    SS        260.9 ps          271.7 ps
``clk_core``    FF        147.5 ps          153.3 ps
``clk_ctrl``    FF        148.6 ps          155.9 ps
=============== ========= ================= ================

Release 2.0 rebuilt both trees; its figures are in section *Release 2.0:
the spare-cell base*. Release 1.0 had a latency of 257 ps at SS by the same measure. The README's
table of results gives the earliest and latest arrival and the skew of each
grade.

Resets
------

``rst_core_n`` and ``rst_ctrl_n`` are asynchronous, active low, and each
enters a two-flop synchronizer in its own domain. Each must be held low for
at least eight ``clk_ctrl`` cycles, with both clocks running. Either may be
asserted alone. The block's behaviour under each reset is in the interface
specification.

Port timing
-----------

The budgets below are the delays outside the block, counted from the mean
clock arrival at the block's registers. Every output leaves a register and
every data input enters one. What is left inside the block is the period
less the outside delay and the 27 ps of setup uncertainty, and it is spent
on wiring and the port buffers.

=================== ========== =============== ================= =================
Ports               Clock      Outside delay   Inside, 1.125 GHz Inside, 1.25 GHz
=================== ========== =============== ================= =================
``pix_*``           clk_core   400 ps          462 ps            373 ps
``vec_*``           clk_core   445 ps          417 ps            328 ps
``csr_*``           clk_ctrl   980 ps          771 ps            593 ps
Others              clk_core   445 ps          417 ps            328 ps
=================== ========== =============== ================= =================

Every input is driven as by a ``BUFx2_ASAP7_75t_R`` and every output sees
8 fF.

Hold at the ports is judged with a minimum outside delay of 0 ps, counted
from the same mean clock arrival, at the fast corner with 8 ps of hold
uncertainty. The slack below is what each grade left at each group of ports
in both modes, with release 1.0 beside them (runs release-1.0 and
release-1.1). A top whose launching or capturing registers are clocked
earlier or later than the block's mean arrival moves these figures by that
difference, so a top must keep its clock at the block's pins balanced to the
insertion in the Liberty views of the grade it takes, within the smallest of
these figures.

=========================== =========== ================= ================
Ports                       Release 1.0 1.125 GHz grade   1.25 GHz grade
=========================== =========== ================= ================
``scan_in`` into the chains 8.4 ps      12.5 ps           20.4 ps
``csr_*`` inputs            16.5 ps     16.7 ps           18.2 ps
``pix_*`` inputs            16.9 ps     20.3 ps           27.5 ps
``vec_tready``              34.6 ps     40.5 ps           34.9 ps
``scan_out``                47.9 ps     53.7 ps           49.2 ps
``csr_*`` outputs           51.6 ps     51.8 ps           55.8 ps
``vec_*`` outputs           63.1 ps     55.6 ps           55.0 ps
``pix_tready``              129.3 ps    100.4 ps          102.7 ps
=========================== =========== ================= ================

Release 2.0's figures are in section *Release 2.0: the spare-cell base*;
they are the ones that hold for its views. The two grades' figures differ from each other and from release 1.0, since
each layout has its own tree. A top that was balanced for release 1.0, or
for the other grade, must be timed and balanced again with the views of the
grade it takes before it can rely on these figures.

The reset inputs are false paths for hold. ``scan_en`` is held at 0 in
``func`` and switches in ``shift``, where its setup and hold are timed at
5 ns. The Liberty views carry a setup and a hold check for ``scan_en``, for
the top's own shift mode.

Power
-----

The block's grid runs from M1 to M7. M7 carries vertical straps, 0.544 um
wide at a pitch of 10.8 um per pair, which are also the block's supply pins.
Nothing of the block is drawn on M8 or M9.

The top lands its grid on the M7 straps through horizontal M8 straps, each
net every 21.6 um, VDD first at 7.56 um above the die's lower edge and VSS
half a pitch (10.8 um) above each VDD strap. The block's static IR drop is
judged with feed points at exactly those crossings. The limit is 2% of the
supply for each rail, counting 3 mW for each 256x128 memory and 2 mW for
each 256x64 on top of what their typical-only abstracts give, so the
memory currents, and the drop that follows from them, are estimates. Since
the drops of the levels add, the 2% is the block's share from the M8 landing
downwards. Run release-1.0 measured 1.05 % (7.3 mV) of it, an estimate,
and the top's grid must keep its own drop to the M8 straps within the SoC's
remaining budget.

Layers
------

Signals use M1 to M7 (the router starts at M2). M8 and M9 are free for the
top over the whole block.

Scan
----

Every flop is on one of eight chains: ``scan_in[i]`` to ``scan_out[i]``.
Chain 0 holds the ``clk_ctrl`` registers and chains 1 to 7 the ``clk_core``
registers, so no chain crosses clocks. Because the ASAP7 scan flop has only
an inverted output, a chain with an odd number of inverting stages inverts
the shifted data. The stitch step reports the length and inversion of each
chain. During shift cycles ``scan_en`` is 1 and both clocks run at 5 ns.
``scan_en`` also opens every clock gate, through the gates' test enable. The
block's ``shift`` mode times ``scan_en`` itself at 5 ns, setup and hold.

Hand-off views
--------------

``make views`` writes the views of both grades, the 1.125 GHz grade's into
``build/views/`` and the 1.25 GHz grade's into
``build/amber_ofu_1250/views/`` (``make views-grade`` makes one grade's,
``GRADE=1250`` for the faster), each from its grade's routed block after
leakage recovery, the database that the sign-off judges. Both sets have the
same file names and the same cell name, ``amber_ofu``. The LEF abstracts of
the two grades are equal in size, pins and supply shapes, which
``make check-grade-abstracts`` holds, and the pins stand where release 1.0
put them. Everything else differs between the grades: the GDS, the netlist,
the Liberty views, the SPEF and the period in ``amber_ofu_func.sdc``. Each Liberty
view and its SPEF are written in a session with that corner's libraries
alone, because with several corners loaded a fast view would take the slow
clock-to-output and hide hold misses at the top. The views are written from
the functional constraints without the port drive, since the model would
otherwise count the driving cell into every arc, and with ``scan_en``
switching, so that it has its own checks.

=========================== ====================== =========== =========================================
View                        Built from             Corner      Read by the top
=========================== ====================== =========== =========================================
``amber_ofu.gds``           final GDS, cells and   none        stream merge, DRC and LVS of the top
                            memories merged
``amber_ofu.lef``           final DEF              none        placement and routing; every layer that
                                                               the block uses is closed over the die,
                                                               pins and the M7 supply straps excepted
``amber_ofu_slow.lib``      final DEF, extracted   SS, 0.63 V, timing at the slow corner (setup)
                                                   100 C
``amber_ofu_typical.lib``   final DEF, extracted   TT          timing and power at the typical corner
``amber_ofu_fast.lib``      final DEF, extracted   FF          timing at the fast corner (hold)
``amber_ofu.v``             final netlist          none        flat timing and gate-level simulation
``amber_ofu_*.spef``        extraction of the      SS, TT, FF  flat timing with ``read_spef -path``;
                            final DEF                          the kit has one set of RC rules, so the
                                                               three files hold the same wire values
``amber_ofu_func.sdc``,     the block's            none        the modes of the block, for flat timing
``amber_ofu_shift.sdc``     constraints
``amber_ofu_spares.tsv``    the spare map of the   none        a later metal-only fix: where each spare
                            layout                             cell is and what it is tied to
=========================== ====================== =========== =========================================

The memories have typical timing views only, so every figure of the Liberty
views on a path through a memory, and the memories' power, are estimates.
``make views`` ends with two checks. One compares the ports of the LEF and of
each Liberty view with the final netlist. The other holds each LEF pin to its
edge and layer (``pix_`` west and ``vec_`` east on M4, the rest north on M5),
the supply pins to M7, and every port to a timing check or arc against a
clock in each Liberty view, except the constant response codes and the
ignored write bits that the sign-off configuration lists.

Release 2.1: halt on error, a metal-only ECO
--------------------------------------------

Release 2.1 adds ``CTRL.HALT_ON_ERROR`` (bit 1 of ``CTRL`` at 0x04,
read-write, reset 0) to both grades by rewiring release 2.0's spare cells
(run metal-eco-1). With the bit set, the loader takes no first beat after a
tile that it dropped for a framing error until software has cleared
``IRQ_STATUS.ERROR`` and set ``CTRL.ENABLE`` again. The specification,
section *Halt on error (release 2.1)*, gives the cycles and the order of
the two writes. With the bit clear the block behaves as release 2.0, except
that a write of ``0xFFFF_FFFE`` to ``CTRL`` now reads back 2. The levels
are ``amber_ofu_eco2`` (1.125 GHz) and ``amber_ofu_1250_eco2`` (1.25 GHz).

Masks. Only M2 to M7 and V1 to V6 changed, in both grades (the layer
comparison of each ECO's GDS with release 2.0's). Every base layer, M1, the
middle-of-line layers, the cells, fill and taps are release 2.0's, so a
mask set needs new metal and via masks from M2 and V1 up to M7 and V6
alone.

Spares used, 17 in each grade: 2 flops (HALT_ON_ERROR on ``clk_ctrl`` in
the control corner, the halt flag on ``clk_core`` beside the loader), 5
``NOR2x1``, 3 ``AO22x1``, 2 ``OA22x2``, 2 ``NAND2x1``, 1 LVT ``NAND2x1``,
1 ``INVx1`` and 1 ``BUFx6f``. The spare map in each grade's views marks
them ``used`` in a last field; every other spare stays on its ties.

=================== ============================ ============================
Spare               1.125 GHz                    1.25 GHz
=================== ============================ ============================
HALT_ON_ERROR flop  ``spare_c57_flop_1``,        ``spare_c58_flop_1``,
                    chain 0, place 15            chain 0, place 3
Halt flag flop      ``spare_c9_flop_0``,         ``spare_c6_flop_0``,
                    chain 6, place 834           chain 6, place 971
Gates               clusters 57, 58, 59 (CSR)    clusters 48, 58, 59 (CSR)
                    and 9, 31 (loader)           and 6, 7, 8 (loader)
=================== ============================ ============================

Clocks, port hold and chains. No clock net was rerouted and no cell moved,
so the clock trees are release 2.0's. The project's clock check gives
``clk_core`` 233.9 to 288.8 ps and ``clk_ctrl`` 257.6 to 259.9 ps at SS at
1.125 GHz, as release 2.0, and 241.3 to 291.1 ps and 274.2 to 275.8 ps at
1.25 GHz. Hold at FF by port group (``make ECO=1 port-hold``):

=========================== ================= ================= ================= =================
Ports                       1.125 GHz, 2.0    1.125 GHz, 2.1    1.25 GHz, 2.0     1.25 GHz, 2.1
=========================== ================= ================= ================= =================
``scan_in`` into the chains 7.4 ps            8.1 ps            15.2 ps           15.2 ps
``csr_*`` inputs            17.3 ps           17.3 ps           18.8 ps           18.8 ps
``pix_*`` inputs            20.7 ps           21.4 ps           29.2 ps           28.7 ps
``vec_tready``              45.8 ps           46.5 ps           31.2 ps           30.7 ps
``scan_out``                38.5 ps           39.2 ps           38.4 ps           42.3 ps
``csr_*`` outputs           54.6 ps           54.6 ps           54.8 ps           54.7 ps
``vec_*`` outputs           40.5 ps           41.2 ps           52.5 ps           39.1 ps
``pix_tready``              115.1 ps          115.7 ps          109.5 ps          101.8 ps
=========================== ================= ================= ================= =================

The release 2.0 column comes from run spares-1 and the release 2.1 column
from the ECO's development build (run metal-eco-1), both by the same
script. No clock net was rerouted, and the figures were still taken again
on the ECO layouts. The changes of up to 13 ps at the ``vec_*`` outputs of
the 1.25 GHz grade are not traced to a net, since no port net was
rerouted either. At 1.25 GHz the clock check's latest ``clk_core`` arrival
moved from 290.9 to 291.1 ps, most likely from the coupling of new wires
beside the tree (not traced); at 1.125 GHz every arrival is release
2.0's. The top's clock at the block's pins must stay balanced
within 8.1 ps at 1.125 GHz and 15.2 ps at 1.25 GHz.

The scan chains keep release 2.0's lengths and polarity (section *Release
2.0: the spare-cell base*); the two used flops keep their places on them,
and the scan shift passed through all 8 chains of both ECO netlists.

What the top must redo for release 2.1:

- Replace the GDS, netlist, SPEF, Liberty views, SDCs and spare map of the
  grade it takes, and run the merge, DRC and LVS again. The LEF abstract
  is unchanged (``make ECO=1 check-grade-abstracts`` holds both ECO
  abstracts against release 1.1's), so floorplan, placement and routing of
  the top stay.
- Time the top again with the new views. The clock insertion is unchanged.
  Setup inside the block fell from +36.0 to +30.6 ps at 1.125 GHz and from
  +33.1 to +22.8 ps at 1.25 GHz.
- Keep the scan patterns: the chains are release 2.0's. A pattern that
  loads the two used flops now sees them drive logic in capture, so
  regenerate the expected responses.
- Simulate the top's tests with the new netlist, and set ``CTRL`` bit 1
  only where the halt is wanted. Software that wrote ones to the reserved
  bits of ``CTRL`` now sets HALT_ON_ERROR.

Release 2.0: the spare-cell base
--------------------------------

Release 2.0 is a full-layer spin of both grades from release 1.2's RTL, with
spare cells placed with the logic for later fixes in the metal layers alone
(run record spares-1). Function, ports, clocks, modes, outline, pins and
supply shapes are those of release 1.2: each grade's LEF abstract equals
release 1.1's in size, pins and supply shapes, which
``make check-grade-abstracts`` holds against a committed reference of it.
Every other view is new. The figures below are from the development build of
release 2.0's sources and flow (run spares-1), beside release 1.2's (run
release-1.2); the release run rebuilt the same layouts (run release-2.0).

Mean clock arrival at the registers, from sign-off's reports:

=============== ====== ================= ================= ================= =================
Clock           Corner 1.125 GHz, 1.2    1.125 GHz, 2.0    1.25 GHz, 1.2     1.25 GHz, 2.0
=============== ====== ================= ================= ================= =================
``clk_core``    SS     250.9 ps          233.2 ps          253.4 ps          242.8 ps
``clk_ctrl``    SS     261.8 ps          239.2 ps          272.3 ps          253.4 ps
``clk_core``    FF     147.5 ps          141.8 ps          153.3 ps          142.5 ps
``clk_ctrl``    FF     149.0 ps          137.4 ps          156.2 ps          143.7 ps
=============== ====== ================= ================= ================= =================

Earliest and latest arrival at SS, memories' clock pins included (the
project's clock check): ``clk_core`` 233.9 to 288.8 ps and ``clk_ctrl``
257.6 to 259.9 ps at 1.125 GHz, 241.2 to 290.9 ps and 274.1 to 275.8 ps at
1.25 GHz, against 253.5 to 296.6 ps and 283.4 to 284.7 ps, and 252.4 to
307.3 ps and 294.8 to 296.0 ps, in release 1.2.

Hold at FF by port group, the worse of both modes, from the project's
port-hold script (``make port-hold``), which extracts on its own:

=========================== ================= ================= ================= =================
Ports                       1.125 GHz, 1.2    1.125 GHz, 2.0    1.25 GHz, 1.2     1.25 GHz, 2.0
=========================== ================= ================= ================= =================
``scan_in`` into the chains 13.6 ps           7.4 ps            18.4 ps           15.2 ps
``csr_*`` inputs            16.2 ps           17.3 ps           17.8 ps           18.8 ps
``pix_*`` inputs            21.8 ps           20.7 ps           25.3 ps           29.2 ps
``vec_tready``              38.5 ps           45.8 ps           32.0 ps           31.2 ps
``scan_out``                45.4 ps           38.5 ps           39.1 ps           38.4 ps
``csr_*`` outputs           49.7 ps           54.6 ps           54.0 ps           54.8 ps
``vec_*`` outputs           37.1 ps           40.5 ps           35.6 ps           52.5 ps
``pix_tready``              89.3 ps           115.1 ps          87.3 ps           109.5 ps
=========================== ================= ================= ================= =================

The smallest figure of the 1.125 GHz grade fell from 13.6 to 7.4 ps, at
``scan_in[2]`` into the first flop of chain 2 (sign-off gives +8.7 ps on the
same path); the top's clock at the block's pins must be balanced within
7.4 ps at 1.125 GHz and 15.2 ps at 1.25 GHz.

Scan chains, from the stitch step, with the polarity traced by the scan
shift on the final netlist:

===== ========================== ========================== ==========================
Chain Release 1.2, both grades   2.0, 1.125 GHz             2.0, 1.25 GHz
===== ========================== ========================== ==========================
0     102 flops, non-inverting   107 flops, inverting       109 flops, inverting
1     1,736 flops, non-inverting 1,744, non-inverting       1,744, non-inverting
2     1,735 flops, inverting     1,744, non-inverting       1,744, non-inverting
3     1,735 flops, inverting     1,744, non-inverting       1,745, inverting
4     1,736 flops, non-inverting 1,745, inverting           1,744, non-inverting
5     1,735 flops, inverting     1,744, non-inverting       1,745, inverting
6     1,735 flops, inverting     1,744, non-inverting       1,745, inverting
7     1,736 flops, non-inverting 1,745, inverting           1,744, non-inverting
===== ========================== ========================== ==========================

Each chain now holds its share of the 12,250 registers and of the spare
flops: 67 at 1.125 GHz (62 on ``clk_core``, all on chains 6 and 7, and 5 on
``clk_ctrl`` in chain 0) and 70 at 1.25 GHz (63 and 7). A chain inverts
when it holds an odd number of flops, since the scan flop has an inverted
output.

The spare map, ``amber_ofu_spares.tsv`` in each grade's views, lists every
cluster (region, centre and box in um) and every spare: instance, cluster,
region, kind, cell, place and orientation, clock, chain and place on it for
a flop, and the tie net of each input. A metal-only fix rewires a spare's
inputs from its ties and its output to the logic; a spare flop keeps its
clock, SE and chain, and only its D and its output load change, so the chain
lengths and polarity above stay. The project's spare check
(``make check-spares``) reads a layout against the map.

What the top must redo for release 2.0:

- Replace every view of the block, the GDS, netlist, SPEF, Liberty views,
  SDCs and spare map, and run the top's merge, DRC and LVS again. The LEF
  abstract is unchanged, so the top's floorplan, placement and routing stay.
- Time the top again and balance its clocks to the new insertion: the mean
  arrivals moved by up to 22.6 ps (``clk_ctrl`` at SS, 1.125 GHz), and the
  smallest port hold is 7.4 ps at 1.125 GHz.
- Regenerate the scan patterns and the shift test: every chain's length
  changed, and the polarity changed on chains 0, 2, 3, 4, 5, 6 and 7 at
  1.125 GHz and on chains 0 and 2 at 1.25 GHz.
- Simulate the top's tests with the new netlist. The function is release
  1.2's, so ``ERRORS`` holds at 65,535.

Release 1.2: the ECO layouts
----------------------------

This section is release 1.2's, kept for comparison. Its make targets
(``ECO=1``) are those of release 1.2's commit; release 2.0 has none of them.

Release 1.2 makes ``ERRORS`` saturate (specification, section *Saturating
error count (release 1.2)*) by an ECO on each grade's routed layout of
release 1.1. ``make ECO=1 views`` (with ``GRADE=1250`` for the 1.25 GHz
grade) writes the ECO layout's views into ``build/eco/views/`` or
``build/amber_ofu_1250/eco/views/``, with the same file names, the same
checks and the same rules as above. The outline, pins, supply shapes and
every old cell's place and clock branch are those of release 1.1: sign-off's
frozen check judged placement, clock tree, ports, pins and outline
unchanged, apart from the new flop and the removed gates that it lists. The
figures below are from run release-1.2; the port hold of both releases is
from the project's port-hold script (``make port-hold``, and ``ECO=1``),
which extracts on its own. Its release 1.1 figures differ from the port-hold
table above by up to 19.4 ps (``vec_*`` outputs), so each table compares only
within itself.

Mean clock arrival at the registers, from sign-off's reports:

=============== ====== ================= ================= ================= =================
Clock           Corner 1.125 GHz, 1.1    1.125 GHz, ECO    1.25 GHz, 1.1     1.25 GHz, ECO
=============== ====== ================= ================= ================= =================
``clk_core``    SS     250.8 ps          250.9 ps          253.4 ps          253.4 ps
``clk_ctrl``    SS     260.9 ps          261.8 ps          271.7 ps          272.3 ps
``clk_core``    FF     147.5 ps          147.5 ps          153.3 ps          153.3 ps
``clk_ctrl``    FF     148.6 ps          149.0 ps          155.9 ps          156.2 ps
=============== ====== ================= ================= ================= =================

The earliest and latest arrival at SS, memories' clock pins included, moved
by at most 1.1 ps (``clk_ctrl``, 282.3 to 283.9 ps in release 1.1, 283.4 to
284.7 ps in the ECO at 1.125 GHz).

Hold at FF by port group, the worse of both modes:

=========================== ================= ================= ================= =================
Ports                       1.125 GHz, 1.1    1.125 GHz, ECO    1.25 GHz, 1.1     1.25 GHz, ECO
=========================== ================= ================= ================= =================
``scan_in`` into the chains 13.3 ps           13.6 ps           18.4 ps           18.4 ps
``csr_*`` inputs            16.2 ps           16.2 ps           17.8 ps           17.8 ps
``pix_*`` inputs            21.6 ps           21.8 ps           25.2 ps           25.3 ps
``vec_tready``              38.3 ps           38.5 ps           31.9 ps           32.0 ps
``scan_out``                45.3 ps           45.4 ps           45.2 ps           39.1 ps
``csr_*`` outputs           49.0 ps           49.7 ps           54.0 ps           54.0 ps
``vec_*`` outputs           36.9 ps           37.1 ps           35.6 ps           35.6 ps
``pix_tready``              84.4 ps           89.3 ps           87.3 ps           87.3 ps
=========================== ================= ================= ================= =================

The 1.25 GHz ECO's ``scan_out`` figure comes from a new worst start point,
``u_census.g_level0_pair[3].g_word[8].pixels[45]`` (release 1.1:
``u_output.skid_second[0]``); that path was not traced to a rerouted net. Each grade's smallest
figures, at the ``scan_in`` and ``csr_*`` inputs, moved by 0.3 ps at most.

Scan chains, from the chain report that the ECO writes (release 1.1's from
its stitch step):

===== ========================== ==========================
Chain Release 1.1, both grades   ECO, both grades
===== ========================== ==========================
0     102 flops, non-inverting   the same
1     1,735 flops, inverting     1,736 flops, non-inverting
2, 3  1,735 flops, inverting     the same
4     1,736 flops, non-inverting the same
5, 6  1,735 flops, inverting     the same
7     1,736 flops, non-inverting the same
===== ========================== ==========================

The new flop, ``u_loader.error_saturated``, is in chain 1 of both grades,
ahead of ``g_lane[15].u_lane.key[10]`` at 1.125 GHz and
``u_census.g_pixel[0].current[20]`` at 1.25 GHz, on that flop's clock leaf.
Its ``SDFHx1`` has an inverting output, so chain 1 changes polarity.

What the top must redo for release 1.2:

- Replace the block's GDS, netlist, SPEF and Liberty views with the ECO's,
  and run the top's merge, DRC and LVS again. The LEF abstract is unchanged
  (the abstract written from each ECO layout is identical, byte for byte,
  to release 1.1's, in both grades), so the top's floorplan, placement and routing stay.
- Time the top again, flat or with the new Liberty views. Its clock balance
  to the block holds, since the mean arrivals moved by 0.9 ps at most, but
  the port hold at FF moved by up to 6.1 ps at ``scan_out`` of the 1.25 GHz
  grade, and must be judged again with the new views.
- Regenerate the scan patterns and the shift test for chain 1: 1,736 flops
  and non-inverting in both grades, one more flop and the opposite polarity
  of release 1.1.
- Simulate the top's tests that read ``ERRORS`` with the new netlist, and
  tell the safety software that ``ERRORS`` holds at 65,535 rather than
  wrapping.

What the top must keep
----------------------

The block's figures hold only while the top keeps these:

- ``clk_core`` and ``clk_ctrl`` from one source, rising edges aligned, at most
  20 ps apart at the block's pins.
- Its clock arrival at the block's pins balanced to the insertion in the
  Liberty views of the grade it takes, within that grade's smallest port
  hold slack of release 2.0 (7.4 ps at 1.125 GHz, 15.2 ps at 1.25 GHz). Moving from
  one grade to the other means timing and balancing the top again.
- Horizontal M8 straps landing on the block's M7 straps, each net every
  21.6 um from 7.56 um above the die's lower edge, VSS half a pitch above
  VDD, and nothing else of the top drawn on M1 to M7 over the block.
- Its own drop down to the M8 straps within what the SoC leaves after the
  block's 2 %.
- The port drive and load of the constraints: a ``BUFx2_ASAP7_75t_R`` at each
  input and 8 fF at each output, or the block is timed again.

Release 3.0: the compact outline
--------------------------------

Release 3.0 lays out both grades again from release 2.1's RTL in a smaller
outline, as a new full-layer base with spare cells (run compact-1). The
levels are ``amber_ofu_c`` (1.125 GHz) and ``amber_ofu_c_1250``
(1.25 GHz). Function, ports, registers (``CTRL.HALT_ON_ERROR`` included),
clocks, modes, constraints, port budgets, pin edges and layers are those of
release 2.1. Both grades share one LEF abstract: outline, pins and supply
shapes are the same at both (``make check-grade-abstracts``).

Outline. The die is 188.946 x 127.17 um (24,028 um2, against 212.011 x
142.788 um and 30,273 um2 before), with the core at 2.16 um from each edge.
The memories stand in one south row as before, with a 24 um west strip and
10.15 um pin channels.

Pins. Every signal pin keeps its layer, its edge and release 2.0's order
along that edge; its place along the edge moved with the outline
(``scripts/pins_for_outline.py``), so the top must take the new abstract.

=================================== ===== ===== ======================================
Ports                               Pins  Layer Span along the edge
=================================== ===== ===== ======================================
``pix_*``                           131   M4    West, y = 1.980 to 80.364 um
``vec_*``                           67    M4    East, y = 88.332 to 94.668 um, above the
                                                vector stores
``csr_*``, clocks, resets, scan     120   M5    North, x = 0.684 to 188.268 um
=================================== ===== ===== ======================================

Supply pins. The M7 straps are the supply pins as before: 0.544 um wide,
each net every 10.8 um, VSS from x = 3.888 um and VDD from x = 4.976 um,
running from y = 2.151 to 125.019 um. The top's M8 straps land on them as
before, each net every 21.6 um from y = 7.56 um (VDD) and 18.36 um (VSS);
the drop was judged with feed points at those crossings (0.90 % and 1.07 %
at the two grades, estimates).

Clocks. Insertion at SS, the memories' clock pins included (the project's
clock check), and mean arrival at the registers from sign-off:

=============== ============================== ============================== =============================
Clock           1.125 GHz, 3.0                 1.25 GHz, 3.0                  Release 2.0 (1.125, 1.25 GHz)
=============== ============================== ============================== =============================
``clk_core``    250.9 to 294.4 ps, mean 245.2  241.0 to 306.7 ps, mean 238.8  233.9 to 288.8, 241.2 to 290.9
``clk_ctrl``    270.3 to 272.9 ps, mean 249.9  271.7 to 275.4 ps, mean 251.9  257.6 to 259.9, 274.1 to 275.8
=============== ============================== ============================== =============================

Port hold at FF by group, the worse of both modes (``make port-hold``):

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

The top's clock at the block's pins must be balanced within 12.5 ps at
1.125 GHz and 15.8 ps at 1.25 GHz, the smallest figures above.

Chains. Chain 0 holds the 113 ``clk_ctrl`` flops, spares included, and
chains 1 to 7 hold 1,744 flops each (one chain of 1,743 at 1.25 GHz). The
``clk_core`` spare flops are now spread over chains 1 to 7 (9, 9, 9, 8, 8,
8, 8 at 1.125 GHz and 9, 9, 8, 8, 8, 8, 8 at 1.25 GHz), each where the
chain passes from one clock branch to another, so a chain's length and its
polarity (inverting when it holds an odd number of flops) come from the
spare map and the chain report of the grade's own views, not from release
2.0's. The spare map marks no spare used.

Release 3.1: gated memory clocks
--------------------------------

Release 3.1 keeps release 3.0's outline, pins, supply shapes and LEF
abstract, so it drops into the same slot (``make check-grade-abstracts``
holds both grades' abstracts to release 3.0's, kept in
``tests/abstract/release-3.0.lef``). The levels are ``amber_ofu_lp``
(1.125 GHz) and ``amber_ofu_lp_1250`` (1.25 GHz). Ports, registers,
protocols, the 1,885-cycle tile, clocks, modes, constraints and port budgets
are those of release 3.0. What changed is inside: a clock gate in front of
each memory, opened by the memory's chip enable, and 36 more register gates
(run power-1).

Power. The workload power falls by about a quarter (estimates, since the
memory figures rest on abstracts that charge their clock energy on every
edge; a macro that stops its own clock would save less):

============================== ============== ============== ============== ==============
Figure                         3.1, 1.125 GHz 3.0, 1.125 GHz 3.1, 1.25 GHz  3.0, 1.25 GHz
============================== ============== ============== ============== ==============
Workload power                 47.02 mW       61.26 mW       49.77 mW       65.72 mW
Memories (with the fixed part) 31.93 mW       45.41 mW       33.14 mW       48.11 mW
Standard cells                 15.09 mW       15.86 mW       16.63 mW       17.61 mW
Energy per tile                78.8 nJ        102.7 nJ       75.1 nJ        99.1 nJ
TT leakage after recovery      1,045.1 uW     1,044.6 uW     1,048.4 uW     1,046.0 uW
============================== ============== ============== ============== ==============

The supply current the top must provide falls with it. The drop is judged
with the specification's fixed memory figures, which the gates do not
change: 0.59 % and 0.87 % (VDD, VSS) at 1.125 GHz, 0.84 % and 0.94 % at
1.25 GHz, estimates.

Clocks. Each memory's clock pin is now driven by its own gate
(``ICGx8DC``), which stands where release 3.0 had the memory's leaf buffer,
and takes 41.7 to 56.7 ps at SS against that buffer's 47.1 to 61.3 ps. Both
clocks stay within 350 ps of insertion and 80 ps of skew, the memories'
clock pins counted (the project's clock check):

=============== ============================== ============================== ==============================
Clock, SS       3.1, 1.125 GHz                 3.1, 1.25 GHz                  3.0 (1.125, 1.25 GHz)
=============== ============================== ============================== ==============================
``clk_core``    254.5 to 312.1 ps, skew 57.6   247.2 to 293.9 ps, skew 46.7   250.9 to 294.4, 241.0 to 306.7
``clk_ctrl``    268.7 to 271.0 ps              289.8 to 296.5 ps              270.3 to 272.9, 271.7 to 275.4
=============== ============================== ============================== ==============================

At FF, ``clk_core`` spans 145.8 to 186.4 ps and 149.9 to 180.4 ps. The top
balances its clock to the block's mean arrival at the registers as before;
sign-off's port skew check holds the port registers within its limits at
both grades.

Port hold at FF by group, the worse of both modes (``make port-hold``):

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

The top's clock at the block's pins must be balanced within 13.4 ps at
1.125 GHz and 14.5 ps at 1.25 GHz, the smallest figures above.

Chains. Chain 0 holds the ``clk_ctrl`` flops with their spares (111 at
1.125 GHz, 113 at 1.25 GHz), and chains 1 to 7 hold 1,743 or 1,744 flops
at 1.125 GHz and 1,744 each at 1.25 GHz. The new gates are not on a chain,
and their test enable is ``scan_en``, so the memories are clocked in every
shift cycle as before. Each chain's length and polarity come from the
grade's own spare map and chain report in its views.

Release 3.2: margin and area recovery
-------------------------------------

Release 3.2 is a new layout of both grades of release 3.1, with the same
RTL, ports, registers, outline, pins, supply shapes and LEF abstract, so it
drops into the same slot (``make check-grade-abstracts`` holds both grades'
abstracts to release 3.0's). The levels keep their names, ``amber_ofu_lp``
and ``amber_ofu_lp_1250``. Clocks, modes, constraints and port budgets are
unchanged. Inside, each memory's clock is planned against the registers that
launch into it, hold delay stands before the forks into two memories, and
leakage recovery keeps more setup (run respin-1).

What the top sees:

============================== ============== ============== ============== ==============
Figure                         3.2, 1.125 GHz 3.1, 1.125 GHz 3.2, 1.25 GHz  3.1, 1.25 GHz
============================== ============== ============== ============== ==============
Workload power                 47.09 mW       47.02 mW       50.06 mW       49.77 mW
Standard cells                 15.16 mW       15.09 mW       16.92 mW       16.63 mW
Energy per tile                78.9 nJ        78.8 nJ        75.5 nJ        75.1 nJ
TT leakage after recovery      1,046.8 uW     1,045.1 uW     1,051.1 uW     1,048.4 uW
Static drop VDD / VSS          0.87 / 1.04 %  0.59 / 0.87 %  0.67 / 0.98 %  0.84 / 0.94 %
``clk_core`` insertion, SS     228.6 to 276.5 254.5 to 312.1 220.7 to 278.6 247.2 to 293.9
``clk_core`` skew, SS / FF     47.9 / 22.6 ps 57.6 / 40.6 ps 57.9 / 41.3 ps 46.7 / 30.5 ps
``clk_ctrl`` insertion, SS     260.4 to 263.9 268.7 to 271.0 246.1 to 252.3 289.8 to 296.5
Mean clock arrival, SS         234.9 ps       247.5 ps       234.4 ps       255.0 ps
============================== ============== ============== ============== ==============

Power is within 1 % of release 3.1's and the drop stays well inside the
block's share of the 2 % limit (estimates; the memory figures rest on the
abstracts). Insertion and skew come from the project's clock check with the
memories' clock pins counted through their gates. The clocks arrive earlier
than in release 3.1 at both grades (the mean arrival at the registers by
12.6 and 20.6 ps at SS): the top balances its clock to the block's mean arrival at the
registers, as before, and sign-off's port skew check holds the port
registers within its limits.

Port hold at FF by group, the worse of both modes (``make port-hold``):

=========================== ============ ============ ============ ============
Ports                       3.2, 1.125   3.1, 1.125   3.2, 1.25    3.1, 1.25
=========================== ============ ============ ============ ============
``scan_in`` into the chains 8.4 ps       13.4 ps      10.3 ps      14.5 ps
``csr_*`` inputs            17.4 ps      17.2 ps      19.6 ps      17.7 ps
``pix_*`` inputs            12.6 ps      19.4 ps      25.5 ps      21.9 ps
``vec_tready``              31.3 ps      36.0 ps      31.7 ps      32.3 ps
``scan_out``                36.2 ps      41.3 ps      30.3 ps      43.1 ps
``csr_*`` outputs           52.7 ps      53.8 ps      52.9 ps      53.9 ps
``vec_*`` outputs           44.7 ps      50.8 ps      30.3 ps      39.8 ps
``pix_tready``              103.5 ps     127.1 ps     76.2 ps      68.8 ps
=========================== ============ ============ ============ ============

The top's clock at the block's pins must now be balanced within 8.4 ps at
1.125 GHz and 10.3 ps at 1.25 GHz, the smallest figures above, against 13.4
and 14.5 ps for release 3.1. These figures are the router's extraction of
the routed block; sign-off's hold at FF over the whole block is +9.7 and
+11.3 ps.

Chains. Chain 0 holds the ``clk_ctrl`` flops with their spares (115 at
1.125 GHz, 114 at 1.25 GHz), and chains 1 to 7 hold 1,744 or 1,745 flops at
both grades. The spare clusters moved: 1,092 and 1,083 spares in 61 and 60
clusters, with 120 spare gates within 20 um of the control block at both
grades. Each chain's length and polarity and each spare's place come from
the grade's own spare map and chain report in its views.

Release 4.0: the specification's outline
----------------------------------------

Release 4.0 lays out release 3.2's RTL at both grades in the outline of
releases 1.0 to 2.1, as a new full-layer base (run outline-1). The
levels are ``amber_ofu`` (1.125 GHz) and ``amber_ofu_1250`` (1.25 GHz), and
the cell in the views is ``amber_ofu`` as before. A top that holds release
2.1 keeps its slot. The die (212.011 x 142.788 um), the pins, the supply
shapes and the LEF abstract are release 2.0's, which release 2.1 kept, and
each level's abstract equals the committed release 1.1 reference and the
other grade's (``make check-grade-abstracts``). Ports, registers, clocks,
modes, constraints and port budgets are those of release 2.1 too. Inside,
everything is new: the netlist with the memory and register clock gates of
release 3.1, the clock trees, the scan chains and the spare cells.

Views. Every view but the LEF abstract is new: the GDS, the netlist, the
SPEF, the Liberty views, both SDCs and the spare map. The top's floorplan,
placement and routing stay, and its merge, DRC and LVS must run again. The
spare map lists new clusters placed by release 3.2's rules, with every spare
on its ties, since ``CTRL.HALT_ON_ERROR`` is now in the RTL and release
2.1's 17 used spares are gone. A metal-only fix planned on release 2.1's
map must be planned again on the new one.

Timing and clock balance. Each grade has a new tree, and the memories are
now clocked through their gates. Insertion and skew come from the project's
clock check, with the memories' clock pins counted through their gates, and
the mean arrival at the registers, which the Liberty views carry, from
sign-off. Release 2.1's setup and hold are from run release-2.1. It kept
release 2.0's trees, so its skew and mean arrivals below are release 2.0's
(run spares-1) and its insertion its own (run metal-eco-1).

============================= ================= ================= ================= =================
Figure                        4.0, 1.125 GHz    4.0, 1.25 GHz     2.1, 1.125 GHz    2.1, 1.25 GHz
============================= ================= ================= ================= =================
Setup at SS, sign-off         +48.7 ps          +46.3 ps          +30.6 ps          +22.8 ps
Hold at FF, both modes        +10.5 ps          +11.9 ps          +8.7 ps           +9.0 ps
``clk_core`` insertion, SS    237.4 to 291.3 ps 239.0 to 286.9 ps 233.9 to 288.8 ps 241.3 to 291.1 ps
``clk_core`` skew, SS         53.9 ps           47.9 ps           54.9 ps           49.6 ps
``clk_core`` skew, FF         34.5 ps           36.3 ps           28.9 ps           28.8 ps
``clk_ctrl`` insertion, SS    274.8 to 279.4 ps 273.4 to 283.2 ps 257.6 to 259.9 ps 274.2 to 275.8 ps
``clk_core`` mean arrival, SS 249.5 ps          247.0 ps          233.2 ps          242.8 ps
``clk_ctrl`` mean arrival, SS 256.0 ps          253.7 ps          239.2 ps          253.4 ps
``clk_core`` mean arrival, FF 152.5 ps          148.6 ps          141.8 ps          142.5 ps
``clk_ctrl`` mean arrival, FF 147.5 ps          143.4 ps          137.4 ps          143.7 ps
============================= ================= ================= ================= =================

Port hold. Release 4.0 holds the smallest hold at FF of every port group to
at least 10 ps, in both modes, by sign-off's parasitics
(``make check-port-hold``). Release 2.1's figures came from the router's
extraction (``make ECO=1 port-hold``, run metal-eco-1), which reads hold up
to 11.0 ps more optimistic than sign-off, and are given below as the
smallest of each group.

============ ============== ============= ========== =========
Ports        4.0, 1.125 GHz 4.0, 1.25 GHz 2.1, 1.125 2.1, 1.25
============ ============== ============= ========== =========
``pix_*``    24.0 ps        22.4 ps       21.4 ps    28.7 ps
``vec_*``    40.1 ps        32.9 ps       41.2 ps    30.7 ps
``csr_*``    20.0 ps        18.9 ps       17.3 ps    18.8 ps
``scan_in``  13.5 ps        12.9 ps       8.1 ps     15.2 ps
``scan_out`` 41.6 ps        47.8 ps       39.2 ps    42.3 ps
============ ============== ============= ========== =========

The top's clock at the block's pins must be balanced to the mean arrival in
the new Liberty views, within the smallest figure of its grade above. That
is at least 10 ps at both grades, against 8.1 ps at 1.125 GHz in release
2.1, but it can be less than release 2.1's 15.2 ps at 1.25 GHz.

Scan. The chains are new. Chain 0 keeps the ``clk_ctrl`` flops with their
spare flops, and the ``clk_core`` spare flops are spread over chains 1 to 7,
each where a chain passes from one clock branch to another, where release
2.0 put them all on chains 6 and 7. Every chain's length changes, and so
does the polarity of some (a chain inverts when it holds an odd number of
flops). The RTL has 128 clock gates against release 2.1's 84, the eight
memory gates and 36 register gates of release 3.1 among them, and each has
``scan_en`` on its test enable, so every register and every memory is still
clocked in each shift cycle.

============================ ======================== ========================= ===================== =====================
Chains                       4.0, 1.125 GHz           4.0, 1.25 GHz             2.1, 1.125 GHz        2.1, 1.25 GHz
============================ ======================== ========================= ===================== =====================
Chain 0, flops               114                      115                       107                   109
Chains 1 to 7, flops         1,745 to 1,746           1,745 to 1,746            1,744 to 1,745        1,744 to 1,745
Spare flops on chains 1 to 7 10, 10, 10, 10, 10, 9, 9 10, 10, 10, 10, 10, 10, 9 0, 0, 0, 0, 0, 52, 10 0, 0, 0, 0, 0, 51, 12
Inverting chains             1, 2, 3, 5 and 6         0, 1, 2, 4 and 6          0, 4 and 7            0, 3, 5 and 6
============================ ======================== ========================= ===================== =====================

Each chain's length and polarity come from the chain report and the spare
map in the grade's own views.

Power. The memory and register clock gates of release 3.1 lower the
workload power, and the goals of 48.0 and 51.0 mW lie 21.6 % and 22.8 %
below release 2.1's figures. The supply current that the top provides falls
with it. The figures are estimates, since the memory figures rest on
abstracts that charge a clock edge's energy whatever the chip enable says,
and a macro that stops its own clock would save less. The static drop is
judged with the specification's fixed memory figures and the top's M8
straps as before. Release 2.1's leakage is release 2.0's (run spares-1), and
its drop is release 2.0's as sign-off read it (run release-2.0).

============================= =================== =================== =============== ===============
Figure                        4.0, 1.125 GHz      4.0, 1.25 GHz       2.1, 1.125 GHz  2.1, 1.25 GHz
============================= =================== =================== =============== ===============
Workload power                47.23 mW            50.29 mW            61.19 mW        66.07 mW
Memories, with the fixed part 31.92 mW (estimate) 33.14 mW (estimate) not split       not split
Standard cells                15.31 mW            17.16 mW            not split       not split
Energy per tile               79.13 nJ            75.84 nJ            not recorded    not recorded
TT leakage after recovery     1,046.2 uW          1,048.4 uW          1,044.8 uW      1,048.4 uW
Static drop, VDD / VSS        1.08 % / 1.25 %     0.54 % / 0.77 %     0.94 % / 0.89 % 1.43 % / 1.11 %
============================= =================== =================== =============== ===============

Function. The function is release 3.2's, which at the ports is release
2.1's. The registers, ``CTRL.HALT_ON_ERROR`` with its cycles and the
outcome of each order of writes (specification, section *Halt on error
(release 2.1)*), ``ERRORS`` holding at 65,535, the 1,885-cycle tile and the
16-cycle group latency all stay. Release 3.0 moved the halt from a patch
into the RTL with the same behaviour. The clock gates of release 3.1 change
nothing at the ports either (interface specification, section *Memory
clocks (release 3.1)*). A macro is now clocked only in the cycles in which
its chip enable is high, and in every shift cycle, and no unit takes its
read data in any other cycle. Software needs no change.

What the top must redo for release 4.0:

- Replace the GDS, netlist, SPEF, Liberty views, SDCs and spare map of the
  grade it takes, and run the merge, DRC and LVS again. The LEF abstract is
  unchanged, so the top's floorplan, placement and routing stay.
- Time the top again with the new views, balance its clocks to the new mean
  arrivals, and judge its balance against the new port hold of its grade.
- Regenerate the scan patterns and the shift test from the new chain report
  and spare map, with the new clock gates in the test model.
- Take the new power figures into the SoC's power and supply budgets.
- Simulate the top's tests with the new netlist. They need no change, since
  the function at the ports is release 2.1's.

Release 4.1: halt and scan enable
---------------------------------

Release 4.1 changes the halt on error in the RTL and the shift mode's
constraints, and lays out all four levels again (run relayout-1). The level
names, outlines, pins, supply shapes and LEF abstracts stay those of release
4.0 and of the compact derivative, and each level's abstract equals its
outline's reference and the other grade's (``make check-grade-abstracts``).
Ports, registers, clocks, the functional constraints and the port budgets
stay as well.

Function. Three orders of writes around a tile dropped with HALT_ON_ERROR
set change (specification, section *Halt and scan enable (release 4.1)*).
Software that clears ERROR before it writes ``CTRL``, as the specification
advises, sees no change.

=============================================== ================================ ================================
Order                                           Release 4.0                      Release 4.1
=============================================== ================================ ================================
``CTRL`` = 1 between the drop and the edge that The next tile waits at the port  The next tile is taken
sets ERROR, ERROR cleared, ``CTRL`` = 3         until ENABLE is written 0 and 1
``CTRL`` = 3 while ERROR is set and             ENABLE set for one ``clk_ctrl``  ENABLE low from that edge
HALT_ON_ERROR clear                             cycle, in which a first beat can
                                                be taken
``CTRL`` = 1 while ERROR is set and             ENABLE stays low, and a second   ENABLE set by that write
HALT_ON_ERROR set                               write of 1 sets it
=============================================== ================================ ================================

Shift mode. ``amber_ofu_shift.sdc`` no longer holds ``scan_en`` at 1, so
the block's shift mode times ``scan_en`` into every scan enable and
clock-gate test enable at 5 ns, setup and hold. The Liberty views carry
both checks for ``scan_en`` as before.

Views. Every view but the LEF abstract is new at every level: the GDS, the
netlist, the SPEF, the Liberty views, both SDCs and the spare map. The
top's floorplan, placement and routing stay, and its merge, DRC and LVS
must run again. A metal-only fix planned on release 4.0's spare map must be
planned again on the new one.

Timing and clock balance. Each level has a new tree. Setup, hold and the
mean arrivals are sign-off's; insertion and skew come from the project's
clock check, with the memories' clock pins counted through their gates.

============================= ============== ============== ============== ============== ==============
Figure                        ``amber_ofu``  ``amber_ofu_   ``amber_ofu_   ``amber_ofu_   4.0,
                                             1250``         lp``           lp_1250``      1.125/1.25 GHz
============================= ============== ============== ============== ============== ==============
Setup at SS, sign-off         +51.6 ps       +27.0 ps       +52.9 ps       +51.3 ps       +48.7/+46.3
Hold at FF, both modes        +13.9 ps       +10.9 ps       +11.6 ps       +14.2 ps       +10.5/+11.9
``clk_core`` insertion, SS    249.8-286.3 ps 253.7-299.5 ps 235.5-290.8 ps 215.1-273.9 ps 237.4-291.3,
                                                                                          239.0-286.9
``clk_core`` skew, SS / FF    36.4 / 22.6 ps 45.8 / 27.0 ps 55.2 / 38.7 ps 58.8 / 41.2 ps 53.9/34.5,
                                                                                          47.9/36.3
``clk_ctrl`` insertion, SS    266.8-271.7 ps 278.9-282.3 ps 296.4-306.2 ps 244.3-250.2 ps 274.8-279.4,
                                                                                          273.4-283.2
``clk_core`` mean arrival, SS 247.6 ps       258.4 ps       248.8 ps       228.4 ps       249.5/247.0
``clk_ctrl`` mean arrival, SS 247.5 ps       258.6 ps       275.2 ps       228.3 ps       256.0/253.7
``clk_core`` mean arrival, FF 147.4 ps       153.0 ps       146.6 ps       137.8 ps       152.5/148.6
``clk_ctrl`` mean arrival, FF 141.4 ps       148.6 ps       154.6 ps       130.8 ps       147.5/143.4
Smallest port hold at FF      16.6 ps        18.3 ps        11.6 ps        18.7 ps        13.5/12.9
(``scan_in``)
============================= ============== ============== ============== ============== ==============

The top's clock at the block's pins must be balanced to the mean arrival in
the new Liberty views of the level it takes, within the smallest port hold
of that level, which is at least 10 ps at every level.

Scan. The chains are new at every level, and so are their lengths and
polarities, from the chain report and spare map of each level.

Power. Workload power is 47.23, 50.27, 47.05 and 49.86 mW at the four
levels in the order of the table (release 4.0: 47.23 and 50.29 mW), and the
memories' part is an estimate.

What the top must redo for release 4.1:

- Replace the GDS, netlist, SPEF, Liberty views, SDCs and spare map of the
  level it takes, and run the merge, DRC and LVS again. The LEF abstract is
  unchanged.
- Time the top again with the new views, balance its clocks to the new mean
  arrivals, and judge its balance against the new port hold of its level.
- Regenerate the scan patterns and the shift test from the new chain report
  and spare map.
- Check any driver code that writes ``CTRL`` while ERROR may be set
  against the table above.
- Simulate the top's tests with the new netlist.
