metal-eco-1: CTRL.HALT_ON_ERROR as a metal-only ECO on the spares
===================================================================

Release 2.1 adds ``CTRL.HALT_ON_ERROR`` (specification, section *Halt on
error (release 2.1)*) to each grade's release 2.0 layout by rewiring spare
cells. No cell is added, removed, moved, resized or swapped, fill and taps
included. The figures below are from the development build of attempt 3,
the configuration that release 2.1 carries: sign-off's reports of ``make ECO=1 signoff`` with
``SIGNOFF_ARGS=--record`` for each grade, and the project's own checks that
it runs. The release run on a clean checkout is recorded in
`release-2.1 <release-2.1.rst>`_.

How the change is built
-----------------------

The RTL and bench patches in ``eco/`` are applied by make to copies of the
locked release 2.0 sources in ``build/eco_src``, and ``eco/design.json``
names the copies. The patched RTL is synthesized for each grade. That
netlist is the reference for sign-off's equivalence check, and the layout
still starts from the released netlist. Make rebuilds each grade's release
2.0 layout from the current sources, and its final DEF must match
``eco/release-2.0.sha256``: 0f56874e930ad7d7... at 1.125 GHz and
a78474163f83781f... at 1.25 GHz, the digests of run release-2.0, which the
rebuilt layouts equal (their ``5_route.def`` begin 2144f46c49a3bfad and
d1e1df98977cd693).

``scripts/eco_spares.py`` plans the change for each grade from the grade's
release 2.0 netlist, layout and spare map. It simulates the netlist with
1,024 random register states and finds each signal that the patch reuses as
the net that carries exactly its function, nearest the new gate. The new
gates take the nearest free spare of their kind. ``flow/eco_spares.tcl``
reconnects the pins on the routed database and fails if a cell was added,
moved or resized. Release 1.2's held-wire scripts (``flow/eco_route.tcl``,
``flow/eco_access.tcl``, ``flow/eco_route_rounds.sh``) route the nets whose
pins changed, with every other net held as special wiring, and the stock
flow's final steps write the database, the report and the GDS.

The changed cones are those of the new ``clk_ctrl`` register, of
``CTRL.ENABLE``'s next state, of read-data bit 1, of the new ``clk_core``
halt flag and of ``pix_tready``, whose first-beat term joins at the loader's
NOT ENABLE pin.

=================================================== ============= ========================================
New logic                                           Spare kind    Inputs
=================================================== ============= ========================================
HALT_ON_ERROR register                              ``SDFHx1`` on D from the NOR below; QN is NOT
                                                    ``clk_ctrl``  HALT_ON_ERROR
NOT HALT_ON_ERROR's next value before reset         ``AO22x1``    CTRL write or reset, NOT write data 1,
                                                                  its complement, NOT HALT_ON_ERROR
HALT_ON_ERROR's next value                          ``NOR2x1``    control reset, the AO22
CTRL.ENABLE's next value with the halt              ``OA22x2``    release 2.0's next value twice, NOT
                                                                  HALT_ON_ERROR, NOT IRQ_STATUS.ERROR
Read address bit 2 with HALT_ON_ERROR               ``NOR2x1``    NOT read address 2, NOT HALT_ON_ERROR
Upper read address zero, inverted                   ``NAND2x1``   address bits 5:4 zero, bits 7:6 zero
Bit 3 zero with the read taken, inverted            ``NAND2x1``   NOT read address 3, read taken
CTRL read taken, but for bit 2                      ``NOR2x1``    the two NANDs
Read data bit 1's next value                        ``AO22x1``    the two NORs, release 2.0's next value
                                                                  twice
NOT HALT_ON_ERROR towards the loader                ``BUFx6f``    NOT HALT_ON_ERROR
HALT_ON_ERROR at the loader                         ``INVx1``     the strong buffer
tile_drop or the halt flag                          LVT           NOT tile_drop, NOT halt flag
                                                    ``NAND2x1``
NOT ENABLE, or the first beat held                  ``AO22x1``    HALT_ON_ERROR, the NAND, NOT ENABLE
                                                                  twice; drives the loader's NOT ENABLE pin
Halt flag register                                  ``SDFHx1`` on D from the OA22 below
                                                    ``clk_core``
Drop under HALT_ON_ERROR                            ``NOR2x1``    the strong buffer, NOT tile_drop
Flag kept while ENABLE is seen                      ``NOR2x1``    NOT halt flag, NOT ENABLE
Halt flag's next value                              ``OA22x2``    the two NORs, NOT core reset twice
=================================================== ============= ========================================

Seventeen spares are used in each grade: 2 flops, 5 ``NOR2x1``, 3
``AO22x1``, 2 ``OA22x2``, 2 ``NAND2x1``, 1 LVT ``NAND2x1``, 1 ``INVx1`` and
1 ``BUFx6f``. No old gate is bypassed, so none is left with an open output.
Every input of a used spare left its cluster's tie (40 pins in each grade,
listed with their old and new nets in ``metal-eco-1-plan-1125.tsv`` and
``metal-eco-1-plan-1250.tsv`` beside this record), and every unused
spare stays on its ties, which ``make ECO=1 check-spares`` holds.

Reused nets and why they carry the function, 1.125 GHz (the 1.25 GHz grade
reuses the nets of the same functions under its own names):

=================== ================================== =============================================
Net                 Function                           Why this one
=================== ================================== =============================================
``u_csr._223_``     CTRL write or control reset        The select that CTRL.ENABLE's next value uses
``u_csr._224_``     its complement                     The hold term of the same next value
``u_csr._002_``     NOT write data bit 1               Its port register's output
``_3149_``          control reset                      The synchronizer's output
``u_csr._053_``     NOT IRQ_STATUS.ERROR               The register's output
``u_csr._225_``     release 2.0's next ENABLE          Now read by the new OA22 only
``u_csr._074_``     NOT read address bit 2             Nearest carrier to the read data register
``u_csr._039_``     NOT read address bit 3             The register's output
``u_csr._073_``     read address bits 5:4 zero         The decode that every register select uses
``u_csr._066_``     read address bits 7:6 zero         The same
``net394``          read taken                         The enable of the read data register
``u_csr._098_``     release 2.0's next read data bit 1 Now read by the new AO22 only
``net1604``         NOT tile_drop                      The carrier that the first-beat logic reads
``net3373``         NOT core reset                     Nearest carrier to the halt flag
``net395``          NOT ENABLE                         The loader's enable input
=================== ================================== =============================================

Spares used, by cluster, with the largest distance from the spare to a
pin that its output drives (from the plan):

=================================== ================== ================== ================== ==================
Role                                1.125 GHz spare    Distance           1.25 GHz spare     Distance
=================================== ================== ================== ================== ==================
HALT_ON_ERROR register              c57 (control)      14.1 um            c58 (control)      12.4 um
Halt flag register                  c9 (channel)       19.3 um            c6 (channel)       20.1 um
CSR gates (7)                       c57, c58, c59      2.4 to 19.5 um     c48, c58, c59      2.4 to 14.4 um
NOT HALT_ON_ERROR to the loader     c57 ``BUFx6f``     59.6 um            c58 ``BUFx6f``     119.4 um
Loader gates (6)                    c9, c31            0.7 to 19.0 um     c6, c7, c8         0.7 to 39.8 um
=================================== ================== ================== ================== ==================

The strong buffer drives the one long wire, from the control corner to the
loader. The 39.8 um at 1.25 GHz is the inverter that turns it back to
HALT_ON_ERROR beside the loader, a static level.

What is left near the registers (``make ECO=1 spare-figures``, spares of
clusters whose box lies within the distance of a register of the group):

=============================== ======================================= =======================================
Registers and distance          1.125 GHz: gates, buffers, flops, ties  1.25 GHz: gates, buffers, flops, ties
=============================== ======================================= =======================================
``u_csr``, 20 um                64, 92, 13, 18 (10 used)                64, 100, 15, 18 (10 used)
``u_csr``, 40 um                104, 117, 18, 28 (10 used)              104, 125, 20, 28 (10 used)
Loader framing, 20 um           122, 132, 20, 34 (17 used)              131, 161, 23, 36 (16 used)
Loader framing, 40 um           234, 202, 34, 62 (17 used)              234, 226, 36, 62 (17 used)
=============================== ======================================= =======================================

Release 2.0 had 72 gates, 93 buffers and 14 flops within 20 um of ``u_csr``
at 1.125 GHz, and 72, 101 and 16 at 1.25 GHz. The loader's framing
registers are the 24 that the spare step places its loader clusters for
(``u_loader.error_*``, ``tile_active``, ``pix_tready``, ``in_reference``,
``finishing``, ``beat_last``, ``discard``, ``ready_seen``); within 20 um of
them lie the control corner's clusters too, so the used count there holds
the control corner's spares.

Attempts
--------

=========== ========================================================= ================= =================
Attempt     What changed                                              Setup SS, 1.125   Setup SS, 1.25
=========== ========================================================= ================= =================
1           Drop under the halt by two RVT gates (NOR, OA22) from     -52.3 ps          +25.7 ps
            the nearest NOT tile_drop carrier, after its second
            buffer, into the loader's NOT ENABLE pin
2           The drop taken from the first-beat logic's own carrier    +34.4 ps          -33.8 ps
            through the LVT NAND twin and one AO22; the flag's gate
            on a later copy of NOT tile_drop
3           The flag's gate on the same carrier as the NAND           +30.6 ps          +22.8 ps
=========== ========================================================= ================= =================

Attempt 1 missed at 1.125 GHz from ``u_loader.beat_index[5]`` into
``u_loader.pix_tready``: the drop passed a ``BUFx2`` that the new wire
loaded (82 ps), then a NOR and an OA22 (59 and 65 ps), 19 um away at
cluster c31. Attempt 2 read the drop where the first-beat logic reads it,
before the buffer, and replaced the two RVT gates with the LVT NAND twin and
one AND-OR beside the pin. At 1.25 GHz its flag gate loaded a later copy of
NOT tile_drop, an ``INVx1`` that also feeds the scheduler, and
``u_loader.beat_index[8]`` into ``u_scheduler.state[1][1]`` missed by
33.8 ps (the inverter took 77 ps at 9.1 fF). Attempt 3 puts both gates on
the first carrier, an ``INVx4`` and a ``BUFx3``.

Routing
-------

The patch changed the pins of 40 nets at 1.125 GHz and 41 at 1.25 GHz: 15
new spare outputs, 8 and 9 tie nets that lost pins, the two spare flops'
output nets, and 15 old nets that gained or lost a load. The router took every one in the first round with
0 violations. No held net was taken up, no hold round was needed, and no
clock net was rerouted, so the clock insertion and port hold of release 2.0
stand (the clock check gives the same arrivals as release 2.0 in both
grades). Sign-off counts 40 nets rerouted at 1.125 GHz and
41 at 1.25 GHz; the comparison of every net's wiring with release 2.0's DEF
(``make ECO=1 check-wiring``) finds the same nets changed, all of them among
the patch's nets.

The bound in the ECO levels' goals is the patch's nets plus 11 %, the
larger ratio of run eco-1 (304 nets rerouted against 274 that its patch,
its taken-up nets and its hold round named): 44 and 45.

Masks. The comparison of each ECO's GDS with release 2.0's, layer by layer
(``make ECO=1 check-gds-layers``), finds 12 layers changed: M2 to M7 and
V1 to V6. No base layer changed. M1 and the middle-of-line layers are
unchanged, since the router reached every pin from M2.

Timing
------

======================== ================= ================= ================= =================
Sign-off, whole block    2.1, 1.125 GHz    2.0, 1.125 GHz    2.1, 1.25 GHz     2.0, 1.25 GHz
======================== ================= ================= ================= =================
Setup, func SS           +30.6 ps          +36.0 ps          +22.8 ps          +33.1 ps
Hold, FF                 +8.7 ps           +8.7 ps           +9.0 ps           +9.2 ps
Shift setup, SS          +2,593 ps         +2,593 ps         +2,667 ps         +2,667 ps
======================== ================= ================= ================= =================

Worst slack of the paths through each net that the ECO rerouted
(``make ECO=1 eco-slack``, the project's own extraction, setup at SS and
hold at FF in the functional mode), beside the same nets in release 2.0:

1.125 GHz, in ps (tie nets carry constants and are untimed):

========================= ======== ============= ======= ============
Net                       Setup SS Setup SS, 2.0 Hold FF Hold FF, 2.0
========================= ======== ============= ======= ============
``_3149_``                1365.2   1397.0        46.0    39.9
``eco2_drop_or_flag``     48.2     new           117.7   new
``eco2_enable_next``      1329.6   new           52.9    new
``eco2_first_held``       48.2     new           117.7   new
``eco2_flag_keep``        386.1    new           84.3    new
``eco2_flag_next``        229.3    new           54.4    new
``eco2_halt``             269.8    new           132.8   new
``eco2_halt_drop``        229.3    new           54.4    new
``eco2_halt_n_loader``    269.8    new           54.4    new
``eco2_halt_next``        1363.9   new           61.0    new
``eco2_halt_next_n``      1363.9   new           62.5    new
``eco2_read_ctrl``        1359.4   new           98.1    new
``eco2_read_data1_next``  263.2    new           65.2    new
``eco2_read_halt``        1456.2   new           77.6    new
``eco2_read_taken_n``     1359.4   new           105.0   new
``eco2_read_upper_n``     1423.3   new           98.1    new
``net1604``               15.8     24.4          102.4   132.7
``net3373``               288.7    312.3         110.3   105.8
``net394``                1334.3   1372.5        77.2    75.3
``net395``                242.0    336.2         87.3    97.3
``spare_c57_flop_1_scan`` 269.8    1599.8        54.4    29.7
``spare_c9_flop_0_scan``  416.3    678.1         49.4    30.3
``u_csr._002_``           1489.0   1517.0        28.4    18.4
``u_csr._039_``           1229.5   1257.0        38.2    29.1
``u_csr._053_``           1363.2   1445.7        27.6    22.9
``u_csr._066_``           1252.5   1265.1        82.3    78.9
``u_csr._073_``           1283.2   1329.1        71.1    68.0
``u_csr._074_``           1232.8   1255.6        89.0    84.8
``u_csr._098_``           263.2    332.5         65.2    48.6
``u_csr._223_``           1329.6   1438.8        82.1    68.2
``u_csr._224_``           1329.6   1438.8        95.0    68.2
``u_csr._225_``           1329.6   1438.8        82.1    61.3
========================= ======== ============= ======= ============

1.25 GHz, in ps:

========================= ======== ============= ======= ============
Net                       Setup SS Setup SS, 2.0 Hold FF Hold FF, 2.0
========================= ======== ============= ======= ============
``_3149_``                1195.6   1218.0        43.2    36.8
``eco2_drop_or_flag``     90.2     new           115.2   new
``eco2_enable_next``      1163.2   new           47.7    new
``eco2_first_held``       90.2     new           115.2   new
``eco2_flag_keep``        235.5    new           87.8    new
``eco2_flag_next``        203.4    new           60.3    new
``eco2_halt``             247.7    new           125.6   new
``eco2_halt_drop``        203.4    new           60.3    new
``eco2_halt_n_loader``    247.7    new           60.3    new
``eco2_halt_next``        1198.7   new           55.0    new
``eco2_halt_next_n``      1198.7   new           63.4    new
``eco2_read_ctrl``        1237.7   new           92.4    new
``eco2_read_data1_next``  224.5    new           62.6    new
``eco2_read_halt``        1268.4   new           71.5    new
``eco2_read_taken_n``     1247.1   new           92.8    new
``eco2_read_upper_n``     1237.7   new           92.4    new
``net158``                379.0    406.6         68.0    57.4
``net1701``               10.3     27.6          127.3   154.6
``net3806``               55.7     57.5          128.4   125.8
``net479``                172.6    240.7         113.1   115.4
``spare_c58_flop_1_scan`` 247.7    1440.6        60.3    21.0
``spare_c6_flop_0_scan``  424.7    655.8         39.8    23.6
``u_csr._002_``           1299.0   1328.4        31.8    21.3
``u_csr._039_``           985.9    1071.6        38.0    30.3
``u_csr._053_``           1192.3   1271.9        27.6    22.8
``u_csr._062_``           968.2    1037.6        83.4    78.8
``u_csr._070_``           1096.2   1150.1        70.5    66.9
``u_csr._071_``           981.0    1060.9        84.1    83.7
``u_csr._095_``           224.5    289.3         62.6    47.0
``u_csr._224_``           1163.2   1269.9        85.0    66.7
``u_csr._225_``           1163.2   1269.9        98.9    66.7
``u_csr._226_``           1163.2   1269.9        72.7    50.5
========================= ======== ============= ======= ============

Finding 1d of the release 2.0 review asked for the worst hold at FF of every
path through a new, reloaded or rerouted net. The tables give it. The
smallest is 27.6 ps at both grades, through ``u_csr._053_`` (NOT
IRQ_STATUS.ERROR, now also read by the ENABLE gate), against 18.4 and
21.0 ps for the smallest of the same nets in release 2.0; no hold buffer
was needed. The worst setup through the rerouted nets is on the NOT
tile_drop carrier, 15.8 and 10.3 ps in this extraction against 24.4 and
27.6 ps in release 2.0.

Scan
----

Both used flops keep their clock, SE, SI and place on their chains (the
halt flag's flop is on chain 6 at both grades, HALT_ON_ERROR's on chain 0).
The scan shift passed through all 8 chains on both ECO netlists against
release 2.0's chain report, so the chain lengths and polarity are release
2.0's.

IR drop of the 1.25 GHz grade (finding 1b)
------------------------------------------

The 1.43 % of release 2.0 at 1.25 GHz (9.99 mV on VDD at (206.307,
88.29) um) is set by one rail segment. The VDD rail at y = 88.29 um is the
first row above ``u_vec_store0``, whose M5 straps start one rail higher
(at y = 88.807 um), so the rail has no via to the straps east of
x = 186.25 um and the 23.6 um to the core's east edge are fed from their
west end only, through the M1 and M2 rails. Release 2.0's placement at
1.25 GHz put four busy output flops (``u_output.vec_tdata[39]``, ``[3]``,
``[43]``, ``[45]``, about 1.6 uW each) on that segment, beyond the memory's
LVT clock-leaf buffer. The segment's load rose from 25.8 to 36.1 uA and
the worst point moved 13 um further from the last via stack. At 1.125 GHz
the same segment holds only quiet flops (5.54 mV there), and that grade's
worst is a different rail end, 6.55 mV at ``clkbuf_leaf_18_clk_core``. The
spare clusters are not the cause: the nearest one sits 2.9 um away on a
rail with vias, at about 1.5 mV. This was traced from the drop and current
maps and the cells and straps around the point; release 1.2's maps were
not available, so why the four flops landed there in release 2.0 and not
before was not established. The ECO left the figures unchanged: 0.94 % and 1.43 %, at the same
points.

Checks and their bad cases
--------------------------

=================================== ==========================================================================
Check                               Bad case it was seen to fail on
=================================== ==========================================================================
``check-start-digests``             The digest list with one digit changed
``check-spares`` (ECO map)          The map with one used spare unmarked: fails on that spare's tie and load
``check-wiring``                    A copy of the start with one held signal net and one clock net moved
``check-gds-layers``                A copy of release 2.0's GDS with one inverter's gate moved by one pitch
``scan-sim``                        Chain 3 cut short (``scan-sim-case``)
Bench halt phase                    Five broken copies of the patched RTL, each failing the framing run
=================================== ==========================================================================

Still open
----------

- The loader's spares at 1.25 GHz lie 20 to 40 um from the gates they feed,
  since the west channel holds the only clusters there.
- The NOT HALT_ON_ERROR wire runs 60 and 119 um from the control corner to
  the loader on one ``BUFx6f``.
- All ``clk_core`` spare flops still sit on chains 6 and 7 with long hops
  (finding 1e); this stays for the next full-layer base.
- The router's timer and sign-off differ: ``eco-slack`` gives the worst
  setup through the rerouted nets as 15.8 and 10.3 ps, and sign-off's whole
  block +30.6 and +22.8 ps.
- Sign-off's mutant draw on the patched RTL leaves mutant 15 in
  ``ofu_decimator``, a write port that is never enabled after reset. It is
  equivalent by argument and by a simulation probe of the port in all
  twelve runs (verification notes, section *Known gaps*), not by a proof.
- In that probe, a two-state random start state made the loader's
  assertions fire before reset in four of eight seeds (for example
  ``current beat while its previous high word is pending``), although the
  bench passed. The assertions are enabled whenever the synchronized reset
  reads exactly 0, which a two-state random start can give before the first
  reset; the twelve runs, with their fixed seed, do not show it.
- The 1.25 GHz grade lost 10.3 ps of its setup margin (+33.1 to +22.8 ps),
  on ``u_loader.beat_index[8]`` into ``u_scheduler.state[1][1]``, through
  the NOT tile_drop carrier that the two new gates load.

Pictures
--------

Drawn by ``scripts/eco_picture.py`` (``make ECO=1 eco-image
eco-block-image``) from each ECO's final DEF, 1,800 pixels wide: the used
spares in red, numbered as in the caption, and every rerouted net's wires
by layer. The control corner and the loader at 1.125 GHz are in
``amber_ofu_eco2_control.png`` and ``amber_ofu_eco2_loader.png``, the
whole block in ``amber_ofu_eco2_block.png``, and the 1.25 GHz grade's in
the files named ``amber_ofu_1250_eco2_*.png``.

Port hold of the 1.25 GHz vector outputs (finding of the release review)
------------------------------------------------------------------------

The port-hold script gave the ``vec_*`` outputs of the 1.25 GHz grade
52.5 ps in release 2.0 and 39.1 ps in release 2.1, both on
``u_output.vec_tdata[55]`` into port ``vec_tdata[55]``. We took that path
from both final DEFs with the script's own set-up (the router's timer, its
extraction, FF libraries, functional mode) and compared it stage by stage.
The data path and the launching clock path are the same to 0.01 ps in every
cell delay, net delay, slew and load, and none of their nets is in the
ECO's changed list. What changed is the capture side. The functional
constraints give every ``vec_*`` output delay a reference pin, the
``clk_core`` register whose clock arrival (midway between early and late)
is nearest the mean over all its registers, and the timer credits the
clock reconvergence pessimism of the tree that this register shares with
the launching flop.

================================= ================================ ================================================
``vec_tdata[55]``, hold at FF     Release 2.0                      Release 2.1
================================= ================================ ================================================
Data arrival at the port          197.57 ps                        197.57 ps
Clock at the launching flop       133.52 ps                        133.52 ps
Reference register                ``u_output.vec_tdata[48]``       ``u_census.g_coarse_row[7].left_pixels[77]``
Its distance from the mean        0.4 fs (nearest)                 0.1 fs (nearest, ``vec_tdata[48]`` sixth)
Tree shared with the launch       to ``u_output._133_``, the ICG   to ``clknet_1_0__f_clk_core``
                                  output
Reference clock arrival (late)    156.52 ps                        156.99 ps
Reconvergence pessimism           -19.45 ps                        -6.50 ps
Data required time                145.07 ps                        158.49 ps
Slack                             52.50 ps                         39.08 ps
================================= ================================ ================================================

So the ECO did not touch the path. The new wires' coupling moved the clock
arrival of 9,307 registers by -0.01 to +0.30 ps at FF, and the mean by
4.3 fs (145.0896 to 145.0939 ps), which was enough to change the nearest
register. Of the 13.4 ps, 12.95 ps is the smaller reconvergence credit of a
reference that leaves the launching flop's branch at the second level of
the tree, and 0.47 ps is its later arrival. With the reference pinned, the
two DEFs give the same slack (52.50 ps against ``vec_tdata[48]``, 39.08 ps
against ``left_pixels[77]``). The ``clk_ctrl`` reference changed as well
(``u_csr.read_address[2]`` to ``u_csr.write_response``), and the ``csr_*``
outputs moved by 0.1 ps.

No clock net was rerouted (the wire resistance of every clock net is
unchanged), but 71 of them changed capacitance by -0.02 to +0.20 fF, six
of them through new coupling to a net of the ECO. The largest is the gated
tree of ``u_decimator.ref_look_*``, whose ``clknet_0_u_decimator__01494_``
gained 0.20 fF beside ``eco2_halt_n_loader`` (+0.28 ps at those flops). The
latest ``clk_core`` arrival, ``u_ref_bank2.u_macro/clk``, moved because its
clock leaf net gained 0.15 fF of coupling to ``net3806``, one of the
rerouted nets (+0.12 ps at FF, which we take to be the 0.2 ps that the
clock check shows at SS).

The ``vec_*`` figure therefore swings by the reconvergence credit whenever
the tie among the registers nearest the mean breaks another way, here by a
few femtoseconds, and the physical hold margin of the path is release
2.0's. The other ``clk_core`` port groups count from the same register and
moved too (``pix_tready`` by -7.7 ps, ``scan_out`` by +3.9 ps), most likely
for the same reason. Not checked: those paths, the SS corner, the shift
mode, sign-off's own timer (its reference can differ), the 1.125 GHz
grade's 0.7 ps move and release 1.2's 35.6 ps.
