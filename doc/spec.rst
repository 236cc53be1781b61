Amber-OFU specification
=======================

Amber-OFU computes a dense motion field for 32x32-pixel tiles of 8-bit luma.
For each tile it builds a three-level pyramid of the current and reference
windows, runs a 5x5 census search at level 2 with a zero predictor, filters
that field with a 3x3 median, doubles it as the predictor for level 1, and
repeats down to level 0. Level 0 gives one vector per pixel, which leaves on
the vector stream. The block is hardened flat on ASAP7 as one level,
``amber_ofu``, with ``clk_core`` at 1.125 GHz (888.889 ps) and ``clk_ctrl`` at
half that rate.

The ports and registers are in the interface specification
(*Amber-OFU interface*). This document gives the function, bit for bit, and
the micro-architecture that the RTL, the reference model and the testbench
share.

Function
--------

Tiles and windows
~~~~~~~~~~~~~~~~~

A tile arrives as 337 beats of 16 pixels, pixel *i* of a beat in bits
``8i+7:8i``. The first 81 beats carry the 36x36 current window in raster
order, and the next 256 beats the 64x64 reference window. The tile itself is
current rows and columns 2 to 33 and reference rows and columns 16 to 47. We
write tile pixels as (x, y) with x the column, both from 0 to 31.

Pyramid
~~~~~~~

Levels 1 and 2 are rounded 2x2 means, ``(a + b + c + d + 2) >> 2``, each of
the level below. Level 1 of the reference is 32x32 and level 2 is 16x16. The
current pyramid is tile-aligned: level 1 of the current window covers the
tile alone (16x16, from current rows and columns 2 to 33) and level 2 is 8x8.
At level L the tile starts at reference offset o = 16, 8, 4 for L = 0, 1, 2.

Census
~~~~~~

The census of a pixel is 24 bits, one for each neighbour of its 5x5
neighbourhood in raster order (dy from -2 to 2, then dx from -2 to 2), the
centre left out. Bit 0 is the neighbour at (-2, -2) and bit 23 the one at
(2, 2). A bit is set when the neighbour is below the centre.

At level 0 the current census reads real neighbours from the 36x36 window. At
levels 1 and 2 the current image is the tile alone, and a neighbour outside
it takes the nearest edge pixel (each coordinate clamped to 0..N-1). The
reference census never needs replication, because the search range plus the
census radius lands exactly inside the 64x64, 32x32 and 16x16 reference
images.

Search
~~~~~~

Pixels are searched in 2x2 groups that share one predictor P. Group (gx, gy)
holds tile pixels (2gx + px, 2gy + py) with px and py in {0, 1}. Each pixel
compares 25 candidates, at offsets (dx, dy) from -2 to 2 around P. The cost of
a candidate is the population count of the XOR of the current census of the
pixel and the reference census at (o + x + Px + dx, o + y + Py + dy).

The least cost wins. Ties go to the smaller ``|dx| + |dy|``, then to raster
order, dy first and then dx. Both tie-breaks use the offset from the
predictor, not the final vector. In hardware the winner is the least key
``{cost[4:0], |dx|+|dy| [2:0], (dy+2)*5 + (dx+2) [4:0]}``. The vector is
P + (dx, dy).

The predictor is zero at level 2. At levels 1 and 0 it is twice the filtered
vector of the pixel at (gx, gy) of the level above, so all four pixels of a
group share it. The vector ranges are +-2, +-6 and +-14 at levels 2, 1 and 0.

Median
~~~~~~

Each coarse field (8x8 at level 2, 16x16 at level 1) is filtered by a 3x3
median, dx and dy apart. A neighbour outside the field takes the nearest edge
vector. The filtered field is what the level below reads as its predictor.
Level 0 is not filtered.

Vector word
~~~~~~~~~~~

A vector is 16 bits: dx in bits 4:0 and dy in bits 9:5 (two's complement),
the cost in bits 14:10, and bit 15 valid, set when the cost is at or below
the cost limit that the tile sampled when it started loading. A group word
holds pixels (0,0), (1,0), (0,1) and (1,1) of the group in bits 15:0 upward.
Every level writes this format. The median writes dx and dy and zeros in bits
15:10.

Sizing parameter
~~~~~~~~~~~~~~~~

``LANES`` is 20 or 16, and the RTL refuses any other value. Each pixel of a
group has LANES/4 lanes, so a lane never mixes pixels. At 20 lanes lane
(p, dx) takes pixel p = 2py + px and one column offset, and the five
candidate rows pass through it in five cycles. At 16 lanes the four lanes of a
pixel take its candidates n = 4c + k in raster order, lane k in search cycle c
(seven cycles, the last with one candidate). The block is built at
``LANES = 20``. At 16 lanes a group takes seven search cycles, so a tile
takes about 336 x 7 + 176 + 60 = 2,588 cycles by the cycle budget below (no
16-lane workload has been run). That meets the statement of work's limit
stretched in proportion (2,200 x 20 / 16 = 2,750), but not the sign-off goal,
which is held at 2,200 cycles for both values, so 16 lanes stay a fallback
that only the search test exercises.

Micro-architecture
------------------

Units
~~~~~

==================== =========================================================
Module               Function
==================== =========================================================
``ofu_csr``          AXI4-Lite slave, registers and interrupt (``clk_ctrl``)
``ofu_loader``       Tile framing and unpacking, writes to the stores
``ofu_decimator``    Level 1 and 2 rows of the current and reference windows
``ofu_scheduler``    Tile slots, level order, group issue, memory port grants
``ofu_fetch``        Predictor read, bank addresses, row alignment
``ofu_census``       Current strips and census, reference census
``ofu_lane``         One candidate lane
``ofu_select``       Per-pixel minimum, vector word, write
``ofu_median``       3x3 median of a coarse field
``ofu_output``       Drains the level 0 field to ``vec_``
``ofu_sram_256x128`` Wrapper of ``fakeram_256x128``
``ofu_sram_256x64``  Wrapper of ``fakeram_256x64``
``ofu_clock_gate``   Wrapper of the ICG cell, with a drive parameter
``ofu_reset_sync``   Two-flop reset synchronizer
==================== =========================================================

Search pipeline
~~~~~~~~~~~~~~~

Cycle 0 is the first reference read of a group. The scheduler starts the
group three cycles earlier: the predictor word is read from vector store 1 in
cycle -3 and registered in cycle -2, and the window origin and the bank
addresses are registered in cycle -1. A group issues only as a whole, so the
pipeline never stalls inside it, and its word is written to a vector store in
cycle 15, a fixed latency of 16 cycles from the first read.

The 10x10 reference window of group (gx, gy) starts at column
C0 = o + 2gx + Px - 4 and row R0 = o + 2gy + Py - 4. In read cycle i the
window rows R0 + 2i and R0 + 2i + 1 are read, one from each row-parity pair of
banks. Each row reads word C0 >> 4 and the next word, which lie in opposite
column banks, and the alignment stage takes pixels (C0 & 15) to (C0 & 15) + 9
of the 32 read. C0 is always even, since the predictor is twice a vector and
the group's column is even, so the aligner shifts by pixel pairs. The second
word is needed only when (C0 & 15) is 8 or more, and it then always exists.

The reference census is taken at the 6x6 candidate grid, grid position (i, j)
being reference pixel (C0 + 2 + i, R0 + 2 + j). Pixel (px, py) at offset
(dx, dy) uses grid position (px + dx + 2, py + dy + 2). Census row j needs
window rows j to j + 4.

At 20 lanes:

========== ================================================================
Cycle      Stage
========== ================================================================
-3         Predictor read from vector store 1 (levels 1 and 0)
-2         Predictor word registered
-1         Window origin and bank addresses registered
0 to 4     Row-pair reads from the four reference banks
1 to 5     Read words registered
2 to 6     Aligned rows registered, 10 pixels a row, two rows a cycle
5 to 7     Reference census rows registered, two a cycle; current census
           of the group's four pixels registered by cycle 5
6 to 10    Lanes, first stage: XOR and population count, one candidate row
           a cycle
7 to 11    Lanes, second stage: key compared with the lane's best
12 to 13   Per-pixel 5-way minimum of the lanes' keys, in two steps
14         Vector word assembled
15         Word written to vector store 0 (level 0) or 1 (levels 2 and 1)
========== ================================================================

At 16 lanes the reference census is computed in the alignment cycle, so its
rows are registered in cycles 4 to 6 and the current census by cycle 4. The
lanes' first stage runs in cycles 5 to 11 and the second in 6 to 12. The
per-pixel 4-way minimum takes cycle 13, and cycles 14 and 15 are as above.

Current strips
~~~~~~~~~~~~~~

The current census of a group needs a 6x6 block of current pixels. The census
unit keeps them in two strips of eight rows, loaded from the current stores.
Rows are counted in window coordinates: at level 0 these are the 36 rows of
the current window, and at levels 1 and 2 the N tile rows with two
replicated rows above and below (N + 4 rows, each N + 4 pixels wide with two
replicated pixels at each end). Group row gy needs rows 2gy to 2gy + 5. Row r
lives in strip slot r mod 8.

The level 0 strip serves the older tile's level 0 and the coarse strip serves
the newer tile's levels 2 and 1, so a switch between them needs no reload.
A strip first loads rows 0 to 7. When the first group of group row gy (gy of
1 or more) has taken its census, rows 2gy + 6 and 2gy + 7 replace rows 2gy - 2
and 2gy - 1, if they exist. The two rows take 9 reads of the current store at
level 0, 4 at level 1 and 2 at level 2, well inside the 80, 40 and 20 search
cycles of a group row. A group issues only when its six rows are in the
strip.

Lanes and selection
~~~~~~~~~~~~~~~~~~~

A lane holds its best key. Its first stage registers the 5-bit cost of the
candidate of the cycle, and its second stage replaces the best key when the
new key is smaller. The selection unit takes the least key of each pixel's
lanes, forms the vector as P plus the offset that the key encodes, sets the
valid bit from the tile's cost limit, and writes the group word.

Memories
--------

Every macro is single-ported with one cycle of read latency (address in
cycle t, data registered at the end of cycle t + 1). A tile occupies one of
two slots, and tiles take the slots in turn, so the slot also picks the
current store and the filtered level 1 area of vector store 1.

========================= ============ ================================== =============
Instances                 Macro        Holds                              Per tile
========================= ============ ================================== =============
``u_ref_bank[0..3]``      256x128      Reference pyramid, two slots       88 words a bank
``u_cur_store[0..1]``     256x64       Current pyramid, one slot each     202 words
``u_vec_store0``          256x64       Level 0 field, a FIFO of group     256 words
                                       words
``u_vec_store1``          256x64       Coarse fields                      224 words in all
========================= ============ ================================== =============

Reference banks
~~~~~~~~~~~~~~~

Bank b = 2p + c holds the rows of parity p and the 16-pixel words of parity c.
A row of level L has 4, 2 or 1 words. Within slot s the address of word w of
reference row r is:

===== ============================================== ====================
Level Address                                        Banks
===== ============================================== ====================
0     128s + 2 (r >> 1) + (w >> 1)                   all four, 64 words
1     128s + 64 + (r >> 1)                           all four, 16 words
2     128s + 80 + (r >> 1)                           c = 0 only, 8 words
===== ============================================== ====================

Current stores
~~~~~~~~~~~~~~

Store s holds the tile of slot s. Level 0 is packed linearly as it arrives,
eight pixels a word, pixel k of a word in bits ``8k+7:8k``: the 1,296 pixels
of the window fill words 0 to 161. Level 1 row r fills words 162 + 2r and
163 + 2r, and level 2 row r fills word 194 + r.

Vector stores
~~~~~~~~~~~~~

Vector store 0 holds level 0 group words at address 16gy + gx, written in
group order and drained by ``ofu_output`` behind the writer. A level 0 group
of a tile issues only when the previous tile's word at the same address has
been drained.

Vector store 1 holds the coarse fields, by group word 4gy + gx at level 2 and
8gy + gx at level 1:

=========== ========================================================
Words       Contents
=========== ========================================================
0 to 63     Filtered level 1 field of the tile in slot 0
64 to 127   Filtered level 1 field of the tile in slot 1
128 to 191  Raw level 1 field of the newer tile
192 to 207  Raw level 2 field of the newer tile
208 to 223  Filtered level 2 field of the newer tile
=========== ========================================================

The predictor of a level 1 group (gx, gy) is vector (gy & 1) * 2 + (gx & 1) of
word 208 + 4 (gy >> 1) + (gx >> 1). The predictor of a level 0 group is
vector (gy & 1) * 2 + (gx & 1) of word 64s + 8 (gy >> 1) + (gx >> 1).

Port arbitration
~~~~~~~~~~~~~~~~

Each macro has one fixed priority. The scheduler plans the fixed-latency
users ahead, so that they never meet.

============== ========================================================== =================================
Macro          Users, highest priority first                              How a conflict is avoided
============== ========================================================== =================================
Reference bank Fetch reads (cycles 0 to 4), loader writes                 A write takes a cycle with no
                                                                          read; a due write holds the next
                                                                          group back
Current store  Loader writes (slot loading), census reads (slot searched) Never both: a slot loads or is
                                                                          searched
Vector store 1 Select writes (cycle 15), predictor reads (cycle -3),      A group starts only when its
               median                                                     predictor read meets no select
                                                                          write; the median waits
Vector store 0 Select writes (cycle 15), output reads                     The output waits
============== ========================================================== =================================

Loader
------

The loader takes a tile's first beat only when ``CTRL.ENABLE`` is set and a
slot is free, and samples ``COST_LIMIT`` for the tile on that beat.

In the current phase each beat takes two writes to the current store of its
slot, and each finished level 1 or level 2 current word takes one more. The
loader takes a beat only when no store write is due after the cycle, so
``pix_tready`` is never high in two consecutive current-phase cycles, and
with the input always valid the 81 current beats take 202 store write
cycles.

In the reference phase the loader pairs the words of a row, 0 with 1 and 2
with 3, and writes each pair to the two banks of the row's parity in one
cycle. Level 1 reference rows (two words, both banks of the row's parity) and
level 2 rows (one word, column bank 0) are written in cycles of their own. A
tile takes 128 + 32 + 16 = 176 bank write cycles. The last word of a row can
complete up to three writes at once (the level 0 pair, a level 1 row and a
level 2 row, on word 3 of rows 4k + 3), so the loader holds up to four pending
writes and takes a reference beat only when the free entries cover the writes
that the beat completes. The pending writes are kept as two entries of paired
words, one level 1 row and one level 2 row. In both phases ``pix_tready`` is
never high in two consecutive cycles, so two beats, and two framing errors,
are at least two core cycles apart.

Framing errors
~~~~~~~~~~~~~~

``pix_tlast`` is due exactly on beat 337 of a tile.

- A beat with ``pix_tlast`` before beat 337 ends the tile there. The tile is
  dropped and the next beat starts a new tile.
- A 337th beat without ``pix_tlast`` drops the tile, and the loader discards
  beats up to and including the next beat with ``pix_tlast``. The next beat
  then starts a new tile.

Either error adds one to the 16-bit error count, which is kept in
``clk_core``. A dropped tile frees its slot at the core edge after the beat
that drops it, and nothing of it is searched. A tile dropped on its first
beat never takes a slot.

Scheduler
---------

Each slot goes through loading, level 2, the level 2 median, level 1, the
level 1 median and level 0, and is free again once its last level 0 group has
finished its reference reads. The rules are:

1. A tile's level 2 starts once it is loaded and the previous tile's level 1
   median has ended, because vector store 1 holds the coarse fields of one
   tile in progress.
2. A median starts when the last word of its level has been written, and the
   next level starts when the median has ended.
3. A tile's level 0 starts once its level 1 median has ended, the previous
   tile's level 0 groups have all issued, and the level 0 strip holds its
   first rows.
4. A level 0 group issues only when the previous tile's word at its address
   in vector store 0 has been drained.
5. Groups issue at most once in five cycles (seven at 16 lanes), since each
   holds the banks for five read cycles and the lanes for five (seven). A due loader write goes first. Then a coarse group of
   the newer tile goes ahead of a level 0 group of the older one, so the
   newer tile's coarse levels fill the gaps in the older tile's level 0.
6. Groups within a level issue in raster order of the group grid.

Output
------

``ofu_output`` reads vector store 0 in order, at most one word a cycle, into
a two-entry skid buffer ahead of the ``vec_`` register. ``vec_tlast`` marks
word 255 of each tile. The tile-done count in ``clk_core`` rises when that
beat is taken.

Cycle budget
------------

=================================================== =========== ==========
Work per tile at 20 lanes                           Planned     Measured
=================================================== =========== ==========
Level 2, 16 groups                                  80
Level 1, 64 groups                                  320
Level 0, 256 groups                                 1,280
Reference bank writes                               176
Level switches and strip fills not hidden by the    about 60
other tile
Total, steady state                                 about 1,920 1,885
=================================================== =========== ==========

The limit is 2,200 cycles a tile, input loading included. The sustained
workload runs twelve tiles with the input always valid and the output
always ready, and measures ``tile_cycles``, the largest interval between the
ends of consecutive tiles (the cycle in which ``vec_tlast`` is taken). Only
tiles past the first two count, and only those with a newer tile already
loading behind them, because a tile with nothing behind it has the banks to
itself and ends early. The bench prints every interval.

In the workload run of the bench (seed 1) every counted interval is
1,885 cycles, so the steady state sets in by the second tile. The last tile,
with nothing behind it, ends 1,309 cycles after the one before. The
measurement is 35 cycles under the planned total. The search and bank
writes are fixed at 1,856 cycles, so the level switches and strip fills cost
29 cycles a tile where 60 were allowed. The remaining 315 cycles below the
limit are left as margin.

Clocks and resets
-----------------

``clk_ctrl`` is divided by two from the source of ``clk_core`` at the SoC top,
with rising edges aligned. Paths between the domains are synchronous and
timed, with no synchronizer. Signals that cross are levels, never one-cycle
pulses: the tile-done and error counts are kept in ``clk_core`` and read
across as levels, and the configuration is read by the core as levels.

The control side keeps a copy of each count. An interrupt status bit is set
when the count differs from its copy at a ``clk_ctrl`` edge, and the copy
then follows the count. Two events in consecutive core cycles therefore
raise the bit in either phase of the clocks. While either domain is in reset
the copies follow the counts and no bit is set, so a reset of one side alone
gives no false event.

Each reset enters through a two-flop synchronizer in its own domain and then
acts synchronously. The control side learns that the core is in reset from
the core's own synchronized reset, read across as a level like the counts.
That reset rises one core edge before the counts clear, so the copies already
follow when the counts change. The minimum reset length is eight ``clk_ctrl`` cycles
(16 ``clk_core`` cycles) for either reset.

================ ==============================================================
Reset alone      Effect
================ ==============================================================
``rst_core_n``   Empties both slots, drops tiles in flight and groups in the
                 pipeline, empties the output and vector store 0 FIFO, clears
                 both counts, and holds ``pix_tready`` and ``vec_tvalid`` low
``rst_ctrl_n``   Returns every register to its reset value and holds
                 ``csr_awready``, ``csr_wready``, ``csr_bvalid``,
                 ``csr_arready``, ``csr_rvalid`` and ``csr_irq`` low. The
                 core finishes the tiles it has accepted and takes no new
                 tile, since ``CTRL.ENABLE`` is clear
================ ==============================================================

Clock gating and scan
---------------------

Clock gates are ICG cells behind ``ofu_clock_gate``, with ``scan_en`` on the
test enable. A register gate opens while its domain is in reset, so that
every register behind it sees the synchronous reset. Of the register gates
added in release 3.1, those in front of registers that have no reset have
their reset input tied low: in reset they pass only their own enable, so
the registers load in exactly the cycles in which they loaded before they
were gated (``csr_rdata`` keeps ``RDATA`` through a control reset, for
example). Each macro has a gate of its own, which likewise passes only its
chip enable in reset (see *Memory clock gates*). Every flip-flop becomes a scan
flop after the floorplan, and eight chains are stitched by location after
global placement: chain 0 holds the ``clk_ctrl`` registers and chains 1 to 7
the ``clk_core`` registers, so no chain crosses clocks. The macros are not on
a chain. In the ``shift`` mode both clocks run at 5 ns and ``scan_en``
switches, so its paths into every scan enable and clock-gate test enable are
timed there, setup and hold. In ``func`` it is held at 0.

Floorplan
---------

The block is one flat level with its eight memories in a single row along
the south edge of the core. Pixels come in on the west edge, vectors leave
on the east edge, and everything else enters from the north. Standard cells
fill a west strip beside the memories, the channels between them and the
centre band above them, where the window and census registers, the lanes,
the select stage and the scheduler sit. The floorplan script places the
memories by finding them by master and instance name, so it follows the
netlist without a list of coordinates.

Outline
~~~~~~~

The core is a 3:2 rectangle, wider than tall, sized so that the synthesized
netlist fills 52 % of it, memories included. The die adds a margin of
2.16 um (eight rows) on each side for the pins. The outline was derived from
the netlist with this rule until RTL freeze and is now fixed in the flow's
settings. The floorplan check still holds the frozen netlist in the fixed
core to 52 % within one point.

The frozen netlist (39,107 cells) gives these figures, as the floorplan step
reports them.

=================================== =======================
Item                                Value
=================================== =======================
Standard cells, as synthesized      6,528 um2
Memories, 4 x 16.72 x 84 and
4 x 16.72 x 42                      8,427 um2
Utilization of the core             52.1 %
Core, width x height                207.684 x 138.24 um
Core area                           28,710.2 um2
Die, width x height                 212.011 x 142.788 um
Die area                            30,272.6 um2
=================================== =======================

The area follows as (6,527.6 + 8,426.9) / 0.52 = 28,759 um2. A 3:2 core of
that area is 207.70 x 138.46 um, which is rounded down to whole placement
sites (3,846 of 0.054 um, 207.684 um) and whole rows (512 of 0.27 um,
138.24 um).

The die area of 30,273 um2 is a goal of the sign-off from RTL freeze on, so
that a later netlist must fit the frozen outline.

Planned size
~~~~~~~~~~~~

The first estimate of about 48,000 cells assumed larger lanes. A lane is
about 110 cells, so the lane count cannot bring the netlist near that
figure, and the planned size is about 40,000 synthesized cells at
``LANES = 20`` (39,107 in the frozen netlist). The sign-off's cell ceiling is
twice the planned size, 80,000 cells. Scan, the clock trees and repair add
about a third after synthesis (52,749 placed cells in the layout of the
release, run record release-1.0).

RTL freeze
~~~~~~~~~~

The RTL is frozen as it stands at the first full sign-off of the routed
block (run record signoff-1), together with the outline above. Later RTL
changes need a reason from a report, a review or a failing test, and are
recorded with it.

The 1.25 GHz grade made no RTL change. Its 800 ps timing report met setup
and hold at sign-off with the frozen RTL (runs grade1250-1 and
grade1250-2), so the search pipeline, the bench and the proofs stand as
released.

Release 1.2 makes one change after the freeze, as an ECO on the routed
layouts of both grades. Reason: ``ERRORS`` wrapped to zero after 65,536
framing errors and then read as a healthy count to the SoC's safety
monitor (section Saturating error count). The change adds the loader's
saturation flag and ORs it into the read data of ``ERRORS``. In release 1.2
the released RTL and bench stayed locked as they were, and the change was a
patch that the build applied to a copy of them.

From release 2.0 the change is in the RTL and the bench themselves: the
locked sources are release 1.2's, and both grades are built from them in a
full-layer spin (section Spare cells (release 2.0)). Release 2.0 makes no
other RTL change.

Release 2.1 makes the second change after the freeze, ``CTRL.HALT_ON_ERROR``
(section Halt on error (release 2.1)), as a metal-only ECO on the release
2.0 layouts of both grades. Reason: with input waiting, the tile behind
every early ``pix_tlast`` loaded before software could see the error. The
lock keeps release 2.0's RTL and bench, and the change is again a patch that
the build applies to copies of them.

From release 3.0 ``CTRL.HALT_ON_ERROR`` is in the RTL and the bench
themselves: the locked sources are release 2.1's, that is release 2.0's with
the two patches applied, and both grades are laid out again from them in the
compact outline (section Compact outline (release 3.0)). Release 3.0 makes
no RTL change of its own.

South macro row
~~~~~~~~~~~~~~~

Every memory is 16.72 um wide and has all its signal pins on one long edge
on M4, with the read data in the lower part and the address and control at
the top. The row is built from the west as follows.

========================= ================ ===========================================
Part                      Width (um)       Contents and orientation
========================= ================ ===========================================
West strip                35.0             ``pix_`` port registers, loader, decimator
Current stores            16.72            ``u_cur_store1`` on ``u_cur_store0``, MY,
                                           pins facing east
Pin channel               16.18            Census strip reads and loader writes
Banks 0 and 1             53.44            Bank 0 in R180, a 20 um channel, bank 1 in MX
Banks 2 and 3             53.44            Bank 2 in R180, a 20 um channel, bank 3 in MX
Pin channel               16.18            Median and output logic
Vector stores             16.72            ``u_vec_store0`` on ``u_vec_store1``, R0,
                                           pins facing west, flush with the east edge
========================= ================ ===========================================

The stacked stores stand 96 nm (two M4 tracks) apart, because their wide M4
obstructions need 72 nm between them. The banks of a pair face each other
across their 20 um channel, which holds
the row aligners. Both banks of a pair are flipped top to bottom, so that
their read data pins sit at the top of the channel, next to the census
registers in the centre band, and the address pins, which have a spare
cycle, sit at the bottom. Banks 1 and 2 stand back to back with no gap. The
two pin channels share what is left of the core width after the fixed parts
(175.3 um). The floorplan script stops with an error when either would be
narrower than 10 um, or when the centre band above the banks would be lower
than 40 um. In the frozen core both channels are 16.18 um and the centre
band is about 52 um high.

Halos, rows and taps
~~~~~~~~~~~~~~~~~~~~

Every memory has a halo of 2 um on each side, in which no row and no
standard cell is placed. Rows are 0.27 um high on the 0.054 um site. Each
column of memories starts on the site grid, and the placement command then
moves each memory so that its M4 pins lie on the M4 tracks (0.048 um pitch).
This lifts the flipped banks by 24 nm, which is the only departure from a
flush south edge.

Well taps are placed every 25 um along each row, with a tap as the end cap
at both ends of every row segment. The rows in the pin channels are only
12.2 um long after the halos, which is too short for the tap pattern alone,
and the end caps tap them.

Pins
~~~~

All signal pins are on M4 (west and east edges) or M5 (north edge). The pin
placer orders them along their edge after a first global placement.

================================================ ===== ======================================
Ports                                            Pins  Edge
================================================ ===== ======================================
``pix_tdata``, ``pix_tvalid``, ``pix_tlast``,    131   West
``pix_tready``
``vec_tdata``, ``vec_tvalid``, ``vec_tlast``,    67    East, above the vector stores
``vec_tready``
``csr_*``                                        99    North
``clk_core``, ``clk_ctrl``, ``rst_core_n``,      21    North
``rst_ctrl_n``, ``scan_en``, ``scan_in``,
``scan_out``
================================================ ===== ======================================

Power grid
~~~~~~~~~~

The grid carries VDD and VSS from M1 to M7. Nothing of the block is drawn on
M8 or M9, which carry the top's grid, and signals are routed on M2 to M7.

======= ========== ======== ========== ==========================================
Layer   Width (um) Pitch    Direction  Use
======= ========== ======== ========== ==========================================
M1, M2  0.018      0.54     Horizontal Rails along the rows
M5      0.12       5.4      Vertical   Straps, VDD and VSS 0.072 um apart
M6      0.288      5.4      Horizontal Straps, VDD and VSS 0.096 um apart
M7      0.544      10.8     Vertical   Straps and the block's supply pins
======= ========== ======== ========== ==========================================

The top lands its M8 straps on the M7 straps. The vias between M6 and M7 are
spaced at 80 nm in both directions, because the default via array puts its
cuts 34 nm apart and the rules want 45 nm. Over each memory, M5 straps at a
pitch of 2.16 um cross the memory's own M4 supply stripes, with vias down to
them and up to the M6 straps.

Scan chains
~~~~~~~~~~~

Chains are stitched by clock branch and location after the first global
placement. A branch is the set of flops behind one clock gate, or on the free
tree of a clock. The flops of one branch form a run, ordered inside it down
and up bands 8 um wide, and the runs follow each other from west to east by
their centres. The ``clk_ctrl`` flops form chain 0, and the ``clk_core`` order
is cut into seven chains of equal count. A hop between two branches shares
little of the clock path, so its skew at FF needs hold buffers, where a hop
inside one branch needs almost none. Stitching by location alone had put 6,681
hold buffers on such hops (run baseline-800), and the order by branch leaves
84 hops between branches in all. The first flop of each reset
synchronizer is scanned straight into its second flop, so that no chain ends
on it. The scan enable reaches the flops through a buffer tree: a leaf buffer
drives 24 consecutive flops of a chain, a branch buffer drives 12 leaves, and
the port drives the branches. The clock gates' test enables join the
nearest leaf.

Threshold voltages and margins
------------------------------

Synthesis may use RVT, LVT and SLVT cells, and the clock trees are built
from LVT buffers to keep insertion under 350 ps. The routed block must keep
at most 32 % SLVT and at least 30 % RVT by cell count, with all timing met.

The router's timer and sign-off extract and time the routed block
differently. On the layout of run signoff-2 the router's timer read setup at
SS up to 12.2 ps and hold at FF up to 10.9 ps more optimistic than sign-off,
endpoint by endpoint (run margin-1). Two margins follow from that:

- Hold is repaired to 18 ps after the clock tree and after global routing,
  so that sign-off sees about 8 ps on the thinnest endpoint.
- A leakage recovery stage after detailed routing swaps LVT and SLVT cells
  to RVT, most slack first, while setup at SS keeps 15 ps and hold at FF
  keeps 12 ps (or the slack it had, if lower) in both modes, on top of the
  constraints' uncertainty. Clock-tree cells are swapped by whole levels,
  and only while insertion stays within 340 ps and skew within 70 ps at SS,
  10 ps inside their limits. The three flavours of a cell share footprint,
  pins and pin shapes, so the swaps need no routing.

Run recovery-1 gives what the stage achieved on the released layout.

Speed grades
------------

The block is built in two speed grades from one RTL, one flow and one set of
constraints. They differ only in the two functional clock periods. Each
grade has its own sign-off configuration, limits and build folder, and its
own netlist, clock tree and layout.

==================== ======================= ===================================
Item                 1.125 GHz grade         1.25 GHz grade
==================== ======================= ===================================
Sign-off level       ``amber_ofu``           ``amber_ofu_1250``
``clk_core``         888.889 ps              800 ps
``clk_ctrl``         1,777.778 ps            1,600 ps
Build folder         ``build``               ``build/amber_ofu_1250``
Make                 ``make ...``            ``make GRADE=1250 ...``
==================== ======================= ===================================

Every other target is the same in both grades: the corners and OCV, the
uncertainties, the I/O delays in picoseconds, scan shift at 5 ns, insertion
and skew, the drop, the Vt mix, the layers, the cell ceiling, the 16-cycle
search latency and 2,200 cycles a tile. The 1.25 GHz grade's limits are the
locked limits with the two periods changed, which a check holds. Both grades
keep the outline, the pin positions and the supply shapes of release 1.0, so
that the top can place either in the same spot, and a second check compares
their LEF abstracts. Their timing views differ (see the integration notes).

The cycle counts do not depend on the grade, so a tile of the steady state
takes 1,885 cycles, 1.68 us at 1.125 GHz and 1.51 us at 1.25 GHz. The I/O
delays leave less time inside the block at 800 ps: 373 ps for ``pix_``,
328 ps for ``vec_`` and the other ports, and 593 ps for ``csr_`` at
1,600 ps.

Timing at 800 ps
~~~~~~~~~~~~~~~~

Timed at 800 ps before leakage recovery, the layout of release 1.0 missed
setup by 24.4 ps on 11 endpoints (run baseline-800): five lane keys behind
one current-census bit, four paths from ``vec_tready`` into the tile-done
count, one decimator mean and the scheduler's store-room flag. That set is
small, so the first attempt was the flow at the grade's own period, with
synthesis, placement and every repair aiming at 800 ps and no RTL change.
It met setup with +16.9 ps and hold with +11.1 ps at sign-off before
recovery (run grade1250-1). The scan chains were then stitched by clock
branch for both grades, which took most of the hold buffers out (run
grade1250-2).

The search pipeline keeps its 16 cycles at both lane counts. No RTL change
was made for the grade, so none is listed under RTL freeze. The stage table
below gives the worst setup slack of each stage of the 20-lane pipeline at
800 ps.

=========== ============================================ ========= ============ ============
Cycle       Stage at 20 lanes                            Endpoints grade1250-2  baseline-800
=========== ============================================ ========= ============ ============
-3          Predictor read from vector store 1           10        +130.7       +99.9
-2          Predictor word registered                    32        +438.8       +432.5
-1          Window origin and bank addresses registered  70        +98.1        +67.8
0 to 4      Row-pair reads from the reference banks      40        +128.4       +24.9
1 to 5      Read words registered                        512       +428.2       +432.8
2 to 6      Aligned rows registered                      480       +112.9       +88.6
4           Current block cut from a strip               288       +72.9        +13.5
5           Current census registered                    96        +109.0       +79.6
5 to 7      Reference census rows registered             1,440     +96.3        +64.0
6 to 10     Lanes, first stage (XOR, population count)   300       +26.3        -24.4
7 to 11     Lanes, second stage (key against the best)   260       +101.0       +26.1
12          Minimum, first step                          104       +88.6        +49.3
13          Minimum, second step and offset              60        +116.3       +105.5
14          Vector word assembled                        72        +195.7       +161.4
15          Word written to vector store 0 or 1          138       +225.0       +196.8
=========== ============================================ ========= ============ ============

The figures are sign-off's setup slack in ps at SS in ``func``, for the
routed blocks before leakage recovery, printed by ``scripts/stage_slack.py``
from each run's timing table. Register stages are timed at their D pins, and
memory stages at the macro's input pins, so a memory row gives the worst
path of any user of those pins, and the stage's own paths have at least that
much. The lanes' first stage is the thinnest at 800 ps, as in release 1.0,
and the census-to-key path is the one to move first if a later change costs
setup there. Registered copies of the current census beside each lane
cluster, loaded with ``current`` in cycle 5, would take the fan-out of the
census out of that path without a new cycle. The decimator can register its
window selection ahead of the mean in the same way.

At 16 lanes the reference census is computed in the alignment cycle and
registered in cycles 4 to 6, the lanes run in cycles 5 to 12, and the 4-way
minimum with its offset takes cycle 13 alone. No 16-lane layout was built
or timed, so those stages have no figure at 800 ps. Their logic is the
aligner and the census comparisons in one cycle, which leave about 113 and
96 ps in the 20-lane table, and a minimum with one more comparison than the
20-lane first step. Whether they meet 800 ps is open.

Saturating error count (release 1.2)
------------------------------------

Release 1.2 changes one behaviour, by an ECO on the routed layout of each
speed grade. ``ERRORS`` is a health figure that the SoC's safety monitor
reads, and a count that wraps after 65,536 framing errors reads as a healthy
one, so the count now holds at 65,535.

==================== ============================================ ============================================
Item                 Release 1.1                                  Release 1.2
==================== ============================================ ============================================
``ERRORS`` (0x18)    Bits 15:0 count framing errors modulo        Bits 15:0 count framing errors up to
                     65,536: error 65,536 reads 0                 65,535 and then hold at 65,535
``IRQ_STATUS.ERROR`` Set by every framing error                   Set by every framing error, after
                                                                  saturation too
Reset of the core    Clears the count                             Clears the count and the saturation
                                                                  flag
==================== ============================================ ============================================

Event design. The control side raises ``IRQ_STATUS.ERROR`` when the error
count that it reads across differs from its copy (see Clocks and resets). A
count that stops at 65,535 would stop raising the bit, so the loader keeps
its 16-bit count running as before, wrapping after 65,535, and adds one
register beside it, the sticky saturation flag ``error_saturated``. The
flag is set by the framing error that takes the running count from 65,535
to 0, and only a core reset clears it. The control side reads two things
across:

- the running count, into its copy, exactly as in release 1.1, so every
  framing error still changes what it compares and sets ERROR at the next
  ``clk_ctrl`` edge, in either phase of the clocks;
- the flag, into the read data of ``ERRORS``, which is the running count
  OR 65,535 while the flag is set.

Both are ``clk_core`` registers that change on the same core edge, so a
read never sees the wrapped count without the flag. The new crossing is one
level from a core register into the control side's read data, timed in one
core period like the count's. No register, port, pin, clock or memory is
added or removed beyond the flag, and every other register and field is
unchanged.

A read of ``ERRORS`` returns, for ``n`` framing errors since the core's
reset: ``n`` for ``n`` up to 65,535, and 65,535 for every ``n`` above. A
core reset alone clears the count and the flag together; a reset of the
control side alone clears neither.

In release 1.2 the RTL change and the bench's saturation phase were
patches that the build applied to a copy of the released sources, and the
change was made as an ECO on each grade's routed database of release 1.1;
the ECO's sources, database script and sign-off are described in the run
record eco-1. From release 2.0 both are part of the RTL and the bench.

Spare cells (release 2.0)
-------------------------

Release 2.0 is a full-layer spin of both grades with release 1.2's RTL, and
places spare cells with the logic so that a later change can be made in the
metal layers alone, on the base layers of this release. Function, ports,
clocks, modes, outline, pins, supply shapes and limits are those of release
1.2.

- Clusters stand on a grid of 20 um over the standard-cell area, on a line
  along the middle of each channel between the memories, clear of the pin
  rows, and at half the pitch within 10 um of the control registers and of
  the loader's framing and error registers. More clusters are added where a
  row point is still over 18.5 um (x plus y) from one, so that no register
  is more than 20 um from a cluster.
- Each cluster holds a two-input NAND and NOR, two inverters, an AND-OR and
  an OR-AND of two pairs, an XOR, three small buffers and one strong buffer,
  LVT twins of a buffer and of the NAND, one scan flop on ``clk_core``, and a
  tie-high and a tie-low cell. The clusters beside the control and loader
  registers hold eight more small buffers, and those beside the control
  registers a second scan flop on ``clk_ctrl``. The counts are sized from
  release 1.2's change (about 50 gates, 30 hold buffers and 80 branch
  buffers).
- Spare gates take their inputs from their cluster's ties and leave their
  outputs open. Every spare is placed fixed after the first global placement
  and legalized with the logic; repair, the clock tree's legalization and
  leakage recovery neither move, size, swap, use nor remove it.
- Each spare flop is a sink of the ungated clock of its domain and a member
  of a scan chain, stitched with its clock's free-tree run, with SE on the
  scan-enable tree and only D tied low. A later change rewires its D and its
  output load alone, so the chain lengths and polarity stay.
- Leakage recovery stops at a setup band of 30 ps in the router's timer, so
  that a metal-only change finds setup to spend on a path it loads.
- The flow writes a spare map for each grade, delivered with the views,
  which gives each spare's cluster, cell, kind, place, clock, chain and ties.

The cells, their counts by region and the costs are in run record spares-1.

Halt on error (release 2.1)
---------------------------

Release 2.1 adds ``CTRL.HALT_ON_ERROR`` (bit 1) as a metal-only ECO on the
release 2.0 layout of each grade. Without it, the tile behind a framing
error loads before software can react: at an early ``pix_tlast`` the loader
raises ``pix_tready`` for the next first beat one to three cycles after the
drop, while ``IRQ_STATUS.ERROR`` is set two or three core cycles after the
drop. With the bit set, the loader takes no first beat after a dropped tile
until software has cleared ``IRQ_STATUS.ERROR`` and set ``CTRL.ENABLE``
again.

================================= ======================================== ==========================================
Item                              Release 2.0                              Release 2.1
================================= ======================================== ==========================================
``CTRL`` bit 1                    Reserved, reads 0, writes ignored        HALT_ON_ERROR, read-write, reset 0
``CTRL`` bits 31:2                Reserved, read 0                         Unchanged
Write of ``0xFFFF_FFFE`` to CTRL  Reads back 0                             Reads back 2
``CTRL.ENABLE``                   As written                               Cleared at every ``clk_ctrl`` edge while
                                                                           HALT_ON_ERROR and ``IRQ_STATUS.ERROR``
                                                                           are both set, and a write of one is
                                                                           overridden
First beat after a dropped tile   Taken when ENABLE is set and a slot is   Also held while HALT_ON_ERROR is set,
                                  free                                     until the loader has seen ENABLE low
================================= ======================================== ==========================================

The error interrupt, ``ERRORS`` and its saturation are unchanged, and so is
every behaviour with HALT_ON_ERROR clear.

Two parts make the halt, as release 4.1 has them (section *Halt and scan
enable (release 4.1)* gives those of releases 2.1 to 4.0). In ``u_csr`` the next ENABLE is the value that
release 2.0 would load, ANDed with NOT (HALT_ON_ERROR AND
``IRQ_STATUS.ERROR``), with HALT_ON_ERROR as written at that edge and ERROR
from its register. In the loader the
first-beat room is ANDed with NOT (HALT_ON_ERROR AND (``tile_drop`` OR the
halt flag)). The halt flag is a ``clk_core`` register, set at a core edge
where ``tile_drop`` and HALT_ON_ERROR are both high, held while the loader
sees ENABLE and HALT_ON_ERROR high, and cleared at the first core edge where
it sees either low. A core reset clears it. HALT_ON_ERROR reaches the loader as a level
from its ``clk_ctrl`` register and is timed in one core period, as ENABLE
is.

Cycles. Let the beat that drops its tile be taken at core edge E (an early
``pix_tlast``, or beat 337 without ``pix_tlast``).

===================================== ================================= =====================================
Event                                 Release 2.0, or HALT_ON_ERROR 0   HALT_ON_ERROR 1
===================================== ================================= =====================================
``tile_drop`` high                    Between E and E+1                 Between E and E+1
``pix_tready`` for the next first     Rises at E+2 (E+1 after a         Stays low from E+1 on
beat (early ``pix_tlast``)            one-beat tile), or up to E+3
                                      while finished level 1 or 2
                                      current words are still to be
                                      written. Beat taken one cycle
                                      later
Halt flag                             Not used                          Set at E+1
``ERRORS`` counts the error           E+1                               E+1
``IRQ_STATUS.ERROR`` set              E+2 or E+3 (next ``clk_ctrl``     E+2 or E+3
                                      edge)
``CTRL.ENABLE`` low                   Not changed                       E+4 or E+5 (next ``clk_ctrl`` edge)
Halt flag cleared                     Not used                          E+5 or E+6 (next core edge)
===================================== ================================= =====================================

For beat 337 without ``pix_tlast`` the loader first discards beats up to
and including the next beat with ``pix_tlast``, as before, and ``pix_tready``
keeps rising every other cycle for them. Only the first beat after them is
held.

The tile behind the error waits at the port. Software clears the error and
then sets ENABLE, and the waiting tile is taken as a first beat once ENABLE
reaches the loader (section Collisions of the interface document gives the
timing of an ENABLE write). The outcome of each order of the two writes:

=============================================== ================================================================
Software                                        Outcome
=============================================== ================================================================
Writes 1 to ``IRQ_STATUS.ERROR``, then writes   ENABLE is set by the second write, and the waiting tile loads.
``CTRL`` = 3 or 1                               HALT_ON_ERROR stays as written
Writes ``CTRL`` = 3 while ERROR is still set,    ENABLE is low from that edge on: the write of one is overridden,
whatever HALT_ON_ERROR was                      also where HALT_ON_ERROR was clear and ENABLE set. HALT_ON_ERROR
                                                is set
Writes ``CTRL`` = 1 while ERROR is still set    HALT_ON_ERROR is cleared and ENABLE set at that edge, since the
                                                override reads HALT_ON_ERROR as written, and the waiting tile
                                                loads. ERROR stays set until it is cleared
Clears HALT_ON_ERROR between the drop and the   First beats are no longer held, the halt flag clears at the next
edge at which ENABLE would fall                 core edge, and ENABLE stays set. Setting HALT_ON_ERROR again
                                                while ERROR is still set clears ENABLE at that edge, as in the
                                                second row. Once ERROR is cleared, only a new drop holds first
                                                beats
=============================================== ================================================================

A reset of the control side clears HALT_ON_ERROR and ENABLE. A reset of the
core alone clears the halt flag and leaves both ``CTRL`` bits as they are.

In release 2.1 the change was a patch to copies of the release 2.0 RTL and
bench, applied by the build, with its own design description, as release
1.2's was. From release 3.0 it is in ``rtl/`` and ``tb/``. The reference model has no ``CTRL`` and is unchanged. The bench
patch adds a halt phase to the framing run: it sets HALT_ON_ERROR, sends a
one-beat error tile followed at once by a good tile, and requires that no
beat of the good tile is taken. It then reads ENABLE low, clears ERROR, sets
ENABLE, and requires that the waiting tile and those behind it are taken,
with every vector checked against the model. The register run's field
checks cover bit 1, after which ``CTRL`` is written to 1 so that the rest of
every run keeps release 2.0's expectations.

Compact outline (release 3.0)
-----------------------------

Release 3.0 lays out both grades again in a smaller slot of the SoC's next
version. Function, ports, clocks, modes, constraints, port budgets, pin
edges and layers stay as they are, and so does every target. The area comes
from the floorplan, the grid, placement, the clock tree and repair alone.
The levels are ``amber_ofu_c`` (888.889 ps) and ``amber_ofu_c_1250``
(800 ps). Both take one outline and one pin order, and the full-size
outline of releases 1.0 to 2.1 stays a setting of the same flow
(``OUTLINE=full``).

Outline rule
~~~~~~~~~~~~

The compact core is the 3:2 rectangle that the 1.125 GHz grade's
synthesized netlist fills to 65 %, memories included, rounded down to whole
sites and rows, with the same 2.16 um pin margin. The 65 % is the compact
levels' own rule. The full-size rule of 52 % left room that release 2.0
used at about 45 % in its densest region, and the slot now bounds the die
at 24,500 um2, which a 52 % core cannot meet (about 29,900 um2). At 65 %
the standard cells fill about two thirds of the area that the memories and
their halos leave, which placement still spreads at a density of 0.70. The
outline is derived once, from the 1.125 GHz netlist, and fixed in the
flow's settings, so both grades share it. The floorplan step, the floorplan
check and the utilization check then hold each grade's own netlist in that
core to the rule of the level that they judge, with one point either way,
on the area that synthesis reports (65.1 % and 65.3 %). The full-size
levels keep 52 %.

=================================== =======================
Item                                Value
=================================== =======================
Cells and memories, as synthesized  14,773.5 um2 (38,926 cells, 1.125 GHz)
Core area at 65 %                   22,728.5 um2
Core, width x height                184.626 x 122.85 um (3,419 sites, 455 rows)
Utilization of that core            65.1 % (65.3 % at 1.25 GHz)
Die, width x height                 188.946 x 127.17 um
Die area                            24,028 um2 (goal: at most 24,500)
=================================== =======================

A 3:2 core of 22,728.5 um2 is 184.64 x 123.09 um, which is rounded down to
whole sites of 0.054 um and rows of 0.27 um.

Arrangement
~~~~~~~~~~~

Release 1.0's south row does not fit: its fixed parts (35 um west strip,
the current stores, both bank pairs with their 20 um channels) take
175.3 um of the 184.6 um core. The banks stand upright in every
arrangement that keeps them on the south edge, so the band above them is
36.85 um high (the floorplan's floor for it is 36 um). Two arrangements
were laid out to global route at both grades (run compact-1). In the first,
the row is narrowed: the west strip is 24 um and the pin channels take what
is left (10.15 um each, against a floor of 10 um). In the second, the
stores stand in the north corners, facing the band, and the four banks
alone in the south row get 30.15 um channels for the lanes. The narrowed
row is the one taken: at global route it met setup at SS with 29.0 and
29.9 ps at the two grades, against 23.3 and 25.1 ps, with less wire (507.0
and 511.1 mm against 505.5 and 523.7 mm) and no overflow in either. It also
keeps release 2.0's data flow and pin edges, where the corners would put the
pixel and vector pins below the stores.

========================= ================ ===========================================
Part                      Width (um)       Contents and orientation
========================= ================ ===========================================
West strip                24.0             ``pix_`` port registers, loader, decimator
Current stores            16.72            ``u_cur_store1`` on ``u_cur_store0``, MY
Pin channel               10.15            Census strip reads and loader writes
Banks 0 and 1             53.44            Bank 0 in R180, a 20 um channel, bank 1 in MX
Banks 2 and 3             53.44            Bank 2 in R180, a 20 um channel, bank 3 in MX
Pin channel               10.15            Median and output logic
Vector stores             16.72            ``u_vec_store0`` on ``u_vec_store1``, R0
========================= ================ ===========================================

The floorplan step and the floorplan check hold the row to these floors,
each with its reason:

- The west strip is 24 um. It holds the ``pix_`` port registers, the loader
  and most of the decimator. With the west pin channel it takes release
  2.0's west region (1,672 um2), at 69 % of its free area.
- Each pin channel is at least 10 um. After the 2 um halos that leaves 6 um
  of rows beside the memories' M4 pins, for the census strip reads on the
  west and the median and output logic on the east.
- The bank channels stay 20 um, as in release 1.0, for the row aligners
  between the facing read pins.
- The band above the banks is at least 36 um. With the banks upright it is
  36.85 um in any arrangement that keeps them south, and its budget keeps it
  under the placement density.

Pins keep release 2.0's order along each edge. ``scripts/pins_for_outline.py``
maps each pin's place along its old edge onto the new edge and keeps two M4
or M5 tracks between pins; the vector pins stay above the vector stores.

Regions
~~~~~~~

Each region's cell area is budgeted from release 2.0's routed placement,
and no region is planned above the placement density of 70 %. The band
cannot take release 2.0's 4,829 um2 (71 % of its 6,801 um2), nor the east
pin channel release 2.0's median (608 um2 in 534 um2), so about 380 um2 of
census logic goes into the bank channels beside the read data pins and
about 265 um2 of the median into the channel of banks 2 and 3. The east
channel holds only 113 whole sites between the halos (525.6 um2 of rows),
so its budget keeps a margin under the density.
``scripts/region_areas.py`` reports each region against its budget at
placement and fails on a budget, or a placed cell area, above the
density; it rejects release 2.0's regions taken as the compact budget.

============= ========== ================= ============== =============
Region        Free (um2) Release 2.0 (um2) Budget (um2)   Planned fill
============= ========== ================= ============== =============
West          2,426      1,672             1,672          68.9 %
Channel 0-1   1,382      706               896            64.8 %
Channel 2-3   1,382      472               925            66.9 %
East          534        608               345            64.6 %
Band          6,801      4,829             4,450          65.4 %
============= ========== ================= ============== =============

Power grid of the compact outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The straps and pitches are release 1.0's. Every M1 and M2 rail segment must
reach a via stack up to the M5 straps at both ends, or within one strap
pitch (5.4 um) of each end. In release 2.0 the memory grid's halo of 2 um
cut the core's M5 straps above each store so that they lost their stack on
the first rail above it, and the VDD rail above ``u_vec_store0`` ran 23.6 um
from its last via to its open end. The memory grid's halo is now 1.9 um,
inside the rows' keep-out of 2 um. ``scripts/check_rails.py`` finds the
longest run from a last via to an open end on every rail.

Scan chains of the compact outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Chain 0 stays the ``clk_ctrl`` chain with the ``clk_ctrl`` spare flops. The
``clk_core`` spare flops, which hang on the free tree, are taken out of the
order and each is put where the functional order changes clock branch, or
inside a run of ungated flops, so that no gated run is split. They are
shared out over chains 1 to 7 by least detour, with the seven counts within
one flop, and no hop to or from a spare may be longer than the longest hop
between functional flops on its chain, which is kept functional. At the
stitch a spare's hop keeps 5 um under that hop, since legalization and
repair still move the flops. The order
is then cut into seven chains of equal length within one flop. The spare
check holds the layout to these rules.

Memory clock gates (release 3.1)
--------------------------------

The memory abstracts charge a clock pin's energy on every rising edge,
whatever ``ce_in`` says, so in release 3.0 the eight macros drew about
3.03 mW each at 1.125 GHz (3.36 mW at 1.25 GHz) while their chip enables were
high in only 10.6 % to 71.1 % of the workload's cycles. Release 3.1 puts a
clock gate in front of each macro inside its wrapper. The gate's enable is
the macro's ``ce`` net, the same net as ``ce_in``, so the macro sees a rising
edge in exactly the cycles in which it samples a high chip enable, and in no
other cycle while ``scan_en`` is low. Nothing else in the function changes:
ports, registers, arbitration, the 1,885-cycle tile and the 16-cycle group
latency are release 3.0's. The levels are ``amber_ofu_lp`` (888.889 ps) and
``amber_ofu_lp_1250`` (800 ps), in release 3.0's outline, pins and abstract.

======================= ==========================================================
Item                    Memory gate
======================= ==========================================================
Cell                    ``ICGx8DC_ASAP7_75t_R`` (``ofu_clock_gate`` with
                        ``DRIVE = 8``); register gates keep ``ICGx1`` (``DRIVE = 1``)
Enable                  The macro's chip enable ``ce``
Test enable             ``scan_en``, so the macros are clocked in every shift cycle
Reset                   No effect: the gate stays shut in reset unless ``ce`` is high
Load                    The macro's clock pin alone
Place                   Beside the macro's clock pin, where release 3.0 had the
                        macro's leaf buffer
======================= ==========================================================

The smallest gate would give about 196 ps of delay and 385 ps of slew into
the 25 fF clock pin at SS, against the abstract's 227 ps slew limit and a
leaf buffer's 47 to 61 ps. ``ICGx8DC`` gives about 50 ps and 53 ps from the
Liberty tables, so the macro is still clocked at the depth of the flops
around it. Its delay at SS must stay within 14 ps of the leaf buffer that it
replaces, which is what the 1.25 GHz grade's skew leaves.

A gate does not open in reset, because the macro holds nothing that a reset
clears and nothing reads it until a tile has been loaded after the reset.
Opening it would only spend clock energy through the reset. The enables are
driven by registers that are reset synchronously, so in the first cycle of a
reset an enable can still be high (for example the level-0 write flag of
``u_vec_store0`` or a bank read flag). The macro is then clocked once, as
in release 3.0. Nothing is claimed about the enables in that cycle.

Read data. Every consumer takes a macro's read data exactly in the cycle
after a read of that macro (``ce`` high and ``we`` low at the previous edge).
In any other cycle a gated macro's output holds the last word read, where an
ungated one would have been clocked with ``ce`` low. No consumer uses it then,
and assertions in the RTL check it (see the verification notes).

The gate's enable is timed as a clock-gating check against the gate's own
clock. That clock is taken from the net above the leaf buffer nearest the
macro, so it arrives one leaf delay (about 50 ps at SS) before the clock of
the registers that drive the enable: setup loses that delay and hold gains
it. The current stores' enables, which come from the loader and the census
unit through a few gates, are the tightest, with 33 to 42 ps of setup at SS
at 1.125 GHz in the first layout with all gates.

By the abstracts' model the gates remove about 13.5 mW at 1.125 GHz and
15.0 mW at 1.25 GHz: the sum over the eight macros of the clock energy times
the share of cycles with the enable low. A real macro that stops its own
clock when its enable is low would save less, so the figure is an estimate,
as every memory figure here is. The standard cells' part of the power
(``power_mw`` less ``macro_power_mw``) may grow by at most 3 % over release
3.0's 15.86 and 17.61 mW, to 16.34 and 18.14 mW: about 2 % is the layout's own
noise between releases with the same RTL, and about 1 % pays for the gates and
their enable wires.

Power goals. ``amber_ofu_lp`` must draw at most 52.0 mW and
``amber_ofu_lp_1250`` at most 55.8 mW on the sustained workload, at least
15 % below release 3.0's 61.26 and 65.72 mW.

Register groups. The power report lists every group of at least eight
registers behind no clock gate whose enable may be low in more than half of
the workload's cycles. Such a group is gated only if a gate saves more than
it costs at both grades. In release 3.0 it listed 38 groups (570 flops), and
the workload's enable shares, measured on the RTL (``make enable-shares``,
with each group's load enable in ``flow/register_enables.tsv``), put every
one of them over its gate's cost at both grades:

============================================ ===== ============== ==========================
Registers listed                             Flops Enable high    Gate
============================================ ===== ============== ==========================
``u_loader.high_data``, ``high_address``     72    4.1 %          ``u_high_data_gate``
``u_census`` pixel ``current`` (four)        96    17.1 %         ``u_current_gate``
``u_csr.csr_rdata``                          32    0.0 %          ``u_read_data_gate``
``u_loader.error_count``                     16    0.0 %          ``u_error_count_gate``
``u_output.tiles_done``                      16    0.1 %          ``u_tiles_done_gate``
``best_key`` of each lane (20)               260   45.0 to 46.5 % ``u_best_key_gate``
``u_loader.slot_cost_limit``                 10    0.1 %          ``u_slot_cost_limit_gate``
``u_fetch.read_step``                        8     17.1 %         ``u_descriptor_gate``
``u_median.words_written``                   8     4.2 %          ``u_words_written_gate``
``u_output.read_count``, ``written_count``   18    13.0 %         two gates
``u_scheduler.issued_count``                 9     13.0 %         ``u_issued_count_gate``
``u_loader.beat_index``, ``reference_count`` 17    17.1 %         ``u_beat_index_gate``
``u_census.level0_fill_address``             8     8.3 %          ``u_level0_fill_gate``
============================================ ===== ============== ==========================

That is 36 new gates, as two pairs of groups share an enable. Registers
with the same enable that the report did not list moved behind the same
gates: the group fields of ``u_fetch``'s descriptor (26 flops beside
``read_step``), ``in_reference``, ``return_last`` and
``level0_fill_word``. By the release 3.0 power report's flop power of the
listed groups, less each gate's own, the gates save about 0.55 mW at
1.125 GHz and 0.63 mW at 1.25 GHz, which leaves out those other registers.
The registers keep their function in every cycle, reset included.

Margin and area recovery (release 3.2)
--------------------------------------

Release 3.2 lays out both grades of release 3.1 again, with the same RTL,
ports, registers, outline (188.946 x 127.17 um), pins, abstract, memory and
register clock gates, clocks, modes, constraints and port budgets. It wins
back what release 3.1 gave away in the layout: setup at SS had fallen to
+14.6 ps at 1.125 GHz, the hold buffers had risen to 2,733 (1,303 on the
memory inputs), and the control corner and the loader had lost spare
clusters. The levels keep their names, ``amber_ofu_lp`` (888.889 ps) and
``amber_ofu_lp_1250`` (800 ps). Run respin-1 gives the diagnosis on release
3.1's layouts that the figures below come from.

============================== ======================== ========================
Target                         1.125 GHz                1.25 GHz
============================== ======================== ========================
Setup at SS by sign-off        at least +25 ps          at least +25 ps
Memory gates' enable setup, SS at least +25 ps          at least +25 ps
Hold at FF by sign-off         met in both modes        met in both modes
Hold buffers in all            at most 2,397            at most 2,332
Hold buffers, memory inputs    at most 894              at most 847
Workload power (goal)          at most 47.5 mW          at most 50.3 mW
Standard cells' part           at most 15.39 mW         at most 16.96 mW
Spare gates near ``u_csr``     112 or more within 20 um 112 or more within 20 um
Spare cluster, loader's region at least one             at least one
============================== ======================== ========================

The hold-buffer targets are release 3.0's counts, by cause, from
``scripts/hold_buffer_families.py``. The power goals are release 3.1's
figures plus 1 %, and the standard cells' bound release 3.1's part plus 2 %,
which is the layout's own noise between releases with the same RTL. Every
other limit of release 3.1 stays, among them insertion of at most 350 ps and
skew within 80 ps on both clocks with the memories counted at their pins.

Setup margin. Leakage recovery judges its swaps in the router's timer, which
read setup up to 23.1 ps more optimistic than sign-off on release 3.1's
1.125 GHz layout, endpoint by endpoint, and up to 14.0 ps at 1.25 GHz. The
difference comes from the extraction: with sign-off's parasitics the two
timers agree within 0.4 ps. Recovery's setup band is therefore 25 ps plus
23.1 ps, rounded up to 50 ps, at both grades. Repair after the tree and at
global route works to 25 ps plus the largest optimism among the endpoints
that sign-off puts under 60 ps: 21.0 ps at 1.125 GHz, so 50 ps, and 4.8 ps at
1.25 GHz, so 30 ps. Paths that recovery leaves under its band then still read
25 ps at sign-off. A repair to 50 ps at 1.25 GHz sped up the write data into
the memories and nearly doubled their hold buffers (run respin-1).

Hold margin. The hold repair keeps its margin of 18 ps. Near the worst
endpoints the router's timer read hold at most 8.7 ps more optimistic than
sign-off (14.4 ps at an endpoint with over 100 ps to spare), and the routed
blocks read at least about 9 ps in the router's timer, so recovery's hold
band is raised from 12 to 15 ps, above the largest optimism measured.

Memory clock plan. A memory's inputs are launched by the registers around
it, and the abstracts ask for 50 ps of hold at every corner, so each
picosecond by which a memory's clock follows its launchers at FF costs hold
delay on all its pins. An earlier memory clock costs setup at its input pins
and at its gate's enable instead, while the paths from read data have over
400 ps to spare. The clock-tree hook therefore plans each memory's clock
after the tree is built:

- The gate is hung on the net above the leaf buffer nearest the memory's
  clock pin, as in release 3.1, but a net takes one memory gate at most.
  With four banks and a store on one net, that net's 28 fF of gate inputs
  kept two banks 16 ps after their launchers at FF in the fastest flavor.
- The hook tries the gate in each Vt flavor (RVT, LVT, SLVT), with the
  driver of its net as built and in SLVT, on that net and on the net one
  tree stage above it if that net has no memory gate yet. It keeps the
  trial that brings the memory's clock at FF earliest against the median
  arrival of the registers that launch into its pins, as long as setup at
  SS in the placement estimate keeps 50 ps at the memory's pins and at the
  gate's enable and the clock comes at most 8 ps before that median, which
  bounds what the memory adds to the skew. A memory without such a trial
  is left as built and planned again after a first setup repair, with a
  branch buffer from the gate's own net among the trials (the tree's
  buffers in each flavor where the outline lists no branch buffers), and
  only then keeps the trial with the most setup. A flavor moves the clock by finer steps than a tree
  stage (47 to 61 ps at SS).
- Leakage recovery leaves the memory gates in the flavor that the plan gave
  them.
- The plan is written for each grade to the layout's
  ``memory_clock_plan.tsv``.

The groups that share launchers are planned against the same registers:
banks 0 and 2 take one half of the write data and banks 1 and 3 the other,
the loader's write address reaches all four, and the two current stores
share theirs.

Hold before the forks. Where one net drives input pins of two memories and
nothing else (a write-data bit of a bank pair or of the current stores), the
hook adds hold buffers on that net ahead of the fork, before the hold repair,
until the pin with the most hold slack reaches the 18 ps margin or setup at
the pins would fall under 70 ps. Repair then adds only what the later memory
needs alone. These buffers are named ``hold_fork<N>`` and count as hold
buffers everywhere.

Spares. The spare step of release 2.0 keeps its rules: clusters on a 20 um
grid, along the channels and at half the pitch beside the control and loader
registers, about 2 % of the placed cells, and every register within 20 um of
a cluster. Release 3.1's 1.125 GHz placement packed the control registers
into four half-pitch columns instead of five and put the loader's registers
in the control corner, the bank channels and over bank 0, where the step
dropped clusters that found no spot without a message. From release 3.2:

- A cluster with no free spot within 3 um is shifted up to 10 um. Where even
  that finds none, the step stops with a message that names the cluster.
  Lattice points over a memory and points inside a channel, which the
  channel line serves, are counted in the log.
- The control and the loader registers each get at least 14 clusters within
  the planned reach of 18.5 um, at least one of them of their own region,
  added on a 5 um lattice nearest the registers first.
- The spare plan lists every intended cluster, and the spare check fails on
  a planned cluster missing from the layout and on a group without a
  cluster of its own region or with fewer than 14 within 20 um.

The specification's outline again (release 4.0)
-----------------------------------------------

Release 4.0 lays out release 3.2's RTL at both grades in the outline that
was fixed at RTL freeze (section *Outline*), a 3:2 die of 212.011 x
142.788 um (30,273 um2), whose core the frozen netlist filled to 52 % at the
start, with pixels in on the west, vectors out on the east, and control and
clocks on the north. It is a new full-layer base for an SoC that keeps the
original slot. Releases 3.0 to 3.2 were laid out in the compact outline
alone, and this outline was last signed off by release 2.1, whose RTL had
no memory or register clock gates. The levels are ``amber_ofu``
(888.889 ps) and ``amber_ofu_1250`` (800 ps). Each includes its grade's
limits, the locked ones at 1.125 GHz, and adds the die goal of at most
30,273 um2 and a ``power_mw`` goal.

The block is release 3.2's inside and release 2.0's at its boundary:

- Function, registers, clocks, modes, constraints and port budgets are
  release 3.2's, the memory and register clock gates included. No RTL
  change is planned. One would need a reason under the freeze rule (section
  *RTL freeze*) and would reopen the compact levels, which share the RTL.
  The lock keeps release 2.1's bench and model.
- Pins, supply shapes and the LEF abstract are release 2.0's. Each level's
  abstract must equal the committed release 1.1 reference and the other
  grade's (``make check-grade-abstracts``), so a top that holds release 2.1
  keeps its floorplan.
- The floorplan is release 2.0's arrangement (section *South macro row*):
  the 35 um west strip, the current stores stacked on the south-west, the
  two bank pairs along the south edge with their 20 um aligner channels, the
  vector stores on the east, and a band of about 52 um above the banks for
  the census registers, lanes, select stage and scheduler. It changes only
  for a cause seen in the paths, the congestion map or the picture, and the
  run record names that cause. Each memory gate stands at its macro's clock
  pin, as in release 3.1.
- The layout flow is release 3.2's, with its memory clock plan, hold before
  the forks into two memories, and spare step (section *Margin and area
  recovery (release 3.2)*). The settings that came from measured figures
  are kept or set again by the rule in *Carried settings* below.

Release 3.2's netlists are not the frozen netlist, so the run record gives
the starting utilization of each grade's own netlist in this core against
the 52 % rule, and the routed utilization. Both grades' netlists fill the
core to 51.3 % (14,731 and 14,734 um2 of cells and memories).

Targets
~~~~~~~

Both levels must give SIGNOFF PASS with every limit of their grade, among
them the tile time on the workload (1,885 cycles against 2,200), the die,
the static IR drop of each rail within 2 % with its worst point reported,
signals on M1 to M7 and the ceiling of 80,000 cells. They must also meet
the following.

================================ ================== ================== ==========================================
Target                           ``amber_ofu``      ``amber_ofu_1250`` Reason
================================ ================== ================== ==========================================
Setup at SS by sign-off          at least +25 ps    at least +25 ps    Release 3.2's target in ``func``, which
                                                                       the same RTL met with +54.0 and +50.9 ps
                                                                       (run respin-1)
Memory gates' enable setup, SS   at least +25 ps    at least +25 ps    Counted with setup, as in release 3.2
Hold at FF by sign-off           met in both modes  met in both modes  The grade's limits
Workload power (goal)            at most 48.0 mW    at most 51.0 mW    Release 3.2's 47.086 and 50.055 mW plus
                                                                       2 %
Standard cells' part             at most 15.61 mW   at most 17.42 mW   Release 3.2's 15.155 and 16.917 mW plus
                                                                       3 %
Hold buffers in all              at most 2,073      at most 2,501      Release 2.0's counts in this outline
Hold buffers, memory inputs      at most 530        at most 779        Release 3.2's 424 and 623 plus 25 %
Port hold at FF, each group      at least 10 ps     at least 10 ps     What the top needs to balance its clock
                                 in both modes      in both modes      at the block's pins, by sign-off's
                                                                       parasitics
Insertion and skew, both clocks  at most 350 ps,    at most 350 ps,    The specification's limits, with the
                                 within 80 ps       within 80 ps       memories counted at their pins through
                                                                       their gates, at SS and FF
Vt mix                           at most 32 % SLVT, at most 32 % SLVT, The specification's limits, with TT
                                 30 % RVT or more   30 % RVT or more   leakage reported before and after
                                                                       recovery
Spares                           release 3.2's      release 3.2's      The reach that release 3.2 won back
                                 rules              rules
================================ ================== ================== ==========================================

Power. With the same RTL, releases 2.0 and 3.0 drew -0.1 % and +0.5 % apart
in the two outlines, so 2 % over release 3.2 leaves room for the layout and
still puts the goals 21.6 % and 22.8 % below release 2.0's 61.19 and
66.06 mW in this outline (run release-2.0). The standard cells' part
(``power_mw`` less ``macro_power_mw``) moved by +0.4 % and -1.9 % between
the two outlines from release 2.0 to 3.0, and the longer wires of this
outline can cost up to about 2 %, hence 3 %.

Hold buffers. The count in all may not exceed release 2.0's in the same
outline, 2,073 and 2,501 by ``scripts/hold_buffer_families.py`` (run
compact-1). The memory inputs follow release 3.2's clock plan, so their
bound is release 3.2's count plus 25 % for the layout's spread, which is
still below release 2.0's 615 and 870 in this outline. Both are counted by
cause and per memory.

Spares. Release 3.2's rules hold in this outline too. The spares are about
2 % of the placed cells, every register lies within 20 um of a cluster, at
least 112 spare gates stand within 20 um of ``u_csr`` (release 2.0 had 72
here), the loader's own region has a cluster, and each dense group has 14
clusters within reach. Chain 0 keeps ``clk_ctrl`` with its spare flops,
chains 1 to 7 stay within one flop of each other, and the spare flops keep
the rules of section *Scan chains of the compact outline*.

Memory clock plan. A memory for which no trial keeps the plan's setup guard
now fails the plan's check (``make check-memory-plan``), where release 3.2
only warned.

Carried settings
~~~~~~~~~~~~~~~~

The flow's margins and bands were each set from a measured spread between
the router's timer and sign-off, and not all of them in this outline.

================================ ============ =============================================
Setting                          Release 3.2  Set from
================================ ============ =============================================
Recovery's setup band            50 ps        Timer spread on release 3.1's compact layouts
                                              (run respin-1)
Repair's setup margin            50 and 30 ps Timer spread near the worst paths, the same
                                              layouts
Repair's hold margin             18 ps        Run margin-1, release 1.1 in this outline
Recovery's hold band             15 ps        Timer spread on release 3.1's compact layouts
Memory plan's early limit        8 ps         Run respin-1's attempts
================================ ============ =============================================

``make timer-spread`` measures the spread endpoint by endpoint on the first
layouts of both grades in this outline. A setup setting is kept where it is
at least 25 ps plus the largest setup optimism among the endpoints that
repair and recovery reach, which we take as the endpoints that sign-off puts
under 60 ps. A hold setting is kept where it is at least the largest hold
optimism at any endpoint plus a guard of 5 ps. A setting that misses its
rule is set again for this outline and grade alone, with its figure in the
settings' comment. The early limit bounds what a memory adds to the skew
and is kept.

The spread was measured on the first layouts (run outline-1, attempt 0) and
again on the released ones (attempt 1). Figures in ps, the released
layouts' in brackets:

======================== ========================== ==========================
Figure                   ``amber_ofu``              ``amber_ofu_1250``
======================== ========================== ==========================
Setup optimism, near     6.1 (1.3)                  2.5 (1.1)
worst
Setup optimism, any      13.7 (13.7)                8.4 (10.3)
endpoint
Hold optimism, any       8.3 (12.5)                 10.1 (9.6)
endpoint
Recovery's setup band    50, kept                   50, kept
Repair's setup margin    50, kept                   30, kept
Repair's hold margin     18, kept                   18, kept
Recovery's hold band     18, set again              16, set again
======================== ========================== ==========================

The hold band at 1.125 GHz follows the released layout's 12.5 ps. The band
only acts where the block's worst hold before recovery is above it, and in
this outline the routed block comes to recovery with 10 to 11 ps, so the
band changes no cell of either layout.

Memory clock plan in this outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan's trials (the gate's flavor, the flavor of the driver above it and
the net one stage up) left gaps here. At 1.125 GHz bank 1 came 9.4 ps after
its launchers on its leaf net and 20.1 ps before them one stage up, and
bank 2 stayed 8.6 ps late even one stage up, so the write data shared by
the bank pairs needed 548 hold buffers on the memory inputs. In this
outline the plan also tries the gate on a clock buffer of its own
(``BUFx4f``, ``BUFx8`` or ``BUFx12f`` in each flavor) hung from the net one
or two stages above the gate's leaf, and keeps the earliest trial within
the guard and the early limit as before. Such a buffer counts as a memory
gate on the net it hangs from, so that net takes no other. Leakage recovery keeps such a
buffer in its planned flavor, as it keeps the gates. The compact levels take
no such trial.

Hold at the ports
~~~~~~~~~~~~~~~~~

The top balances its clock at the block's pins within the smallest port
hold at FF, so release 4.0 gives it at least 10 ps in every port group
(``pix_*``, ``vec_*``, ``csr_*``, ``scan_in`` and ``scan_out``), in both
modes, at both grades. At 1.125 GHz in this outline, releases 1.0, 2.0 and
2.1 missed that figure at ``scan_in`` with 8.4, 7.4 and 8.1 ps, with the
same 18 ps hold margin, and release 3.2 left 8.4 ps in the compact outline.
Those figures came from the router's own extraction, which read hold up to
11.0 ps more optimistic than sign-off (run respin-1). The figure therefore
needs a mechanism of its own, not a lucky layout.

The repair has a hold target of its own on the paths from and to the ports.
During the hold repair after the tree only, the minimum input and output
delays of the constraints are lowered by 3 ps at 1.125 GHz and 5 ps at
1.25 GHz. The repair then buffers the port paths to its hold margin plus
that figure, while every other path keeps the margin alone. The constraints
are written out before and after, and the stage stops if they differ
(FLW 946) or if no minimum delay was found (FLW 945), so the constraints
that later stages, sign-off, the views and the top read are unchanged. On
the first layouts sign-off read 15.7 ps at ``scan_in`` at 1.125 GHz, where
no extra was needed, and 8.2 ps at 1.25 GHz. Each picosecond of extra costs
about 20 to 50 hold buffers on the port paths, so the extra is small and
the check below is what holds the figure. Most of the loss comes in
detailed routing: at 1.25 GHz the smallest ``scan_in`` hold read 27.7 ps
after the tree, 20.3 ps at global route and 11.1 ps routed, in the router's
timer (run outline-1).

``make check-port-hold`` judges the smallest hold at FF of each port group,
in both modes, by sign-off's parasitics against 10 ps. It runs with every
sign-off and in the release run, fails on a group without a path or on a
missing table, and is seen to fail on a layout or table that misses the
figure.

Checks by level
~~~~~~~~~~~~~~~

The project's own checks take their limits by level, not by grade, so the
compact levels keep release 3.2's limits and the full-outline levels get the
targets above. Each check is seen to fail on a bad case at its new limits.

================================ ============================= ==============================
Check                            ``amber_ofu_lp``,             ``amber_ofu``,
                                 ``amber_ofu_lp_1250``         ``amber_ofu_1250``
================================ ============================= ==============================
Hold buffers in all              2,397 and 2,332               2,073 and 2,501
Hold buffers, memory inputs      894 and 847                   530 and 779
Standard cells' part             15.39 and 16.96 mW            15.61 and 17.42 mW
Memory gate check's reference    Release 3.0's leaf buffers    Release 2.0's leaf buffers
Spare check, each dense group    14 clusters within 20 um      14 clusters within 20 um
Region budgets                   Section *Regions*             Release 2.0's regions
Floorplan and utilization        65 % and the compact row's    52 % and release 2.0's row
                                 floors                        (section *South macro row*)
================================ ============================= ==============================

The memory gate check's reference is the leaf buffer that drove each memory
in the outline's last layout without memory gates, which is release 3.0's
in the compact outline and release 2.0's in this one. A gate's delay at SS
may exceed it by at most 14 ps.

Both outlines from one commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One commit builds all four levels (``OUTLINE=compact`` for
``amber_ofu_lp`` and ``amber_ofu_lp_1250``, ``OUTLINE=full`` for
``amber_ofu`` and ``amber_ofu_1250``). Every layout stage stamps the whole
of the flow settings, and the repair's setup margin was keyed by the period
alone, so a setting changed for the 800 ps grade of this outline would also
have moved ``amber_ofu_lp_1250``. Every setting that release 4.0 sets again
is therefore keyed by outline. The compact levels' stages were stamped
anew, since the settings file changed, but in release 4.0 their final DEFs
stayed release 3.2's byte for byte (sha256 beginning 81bb3bb472aa7267 at
1.125 GHz and 1e123eead8787491 at 1.25 GHz), which
``make check-compact-digests`` held in that release's run. The release run
still signs off all four levels, because the design is signed off only by a
run that passes at every level.

Halt and scan enable (release 4.1)
----------------------------------

Release 4.1 changes the halt on error and the shift mode's constraints, and
lays out all four levels again from the new RTL, in both outlines and at
both grades. Outlines, pins, abstracts, clocks, port budgets and every
target of release 4.0 stay.

============================== ================================== ======================================
Item                           Releases 2.1 to 4.0                Release 4.1
============================== ================================== ======================================
Halt flag cleared              Where the loader sees ENABLE low   Where it sees ENABLE or HALT_ON_ERROR
                                                                  low
ENABLE override in ``u_csr``   HALT_ON_ERROR register as before   HALT_ON_ERROR as written at that edge
                               the write
``scan_en`` in ``shift``       Held at 1 by case analysis         Switches, so its setup and hold into
                                                                  every scan enable and clock-gate test
                                                                  enable are timed at 5 ns
============================== ================================== ======================================

A halt thus ends once ERROR has been cleared and ENABLE set, whatever
HALT_ON_ERROR did in between, and setting HALT_ON_ERROR while ERROR is set
never lets a first beat through. Section *Halt on error (release 2.1)*
gives the cycles and the outcome of each order of writes.

The layout flow keeps release 4.0's settings and adds three rules, each
stated where its stage is described (run relayout-1 gives the layouts that
called for them):

- A memory whose plan trials all miss the guard is planned again after a
  first setup repair, with branch buffers from its gate's own net among the
  trials (section *Margin and area recovery (release 3.2)*, Memory clock
  plan).
- A branch buffer counts as a memory gate on the net it hangs from
  (section *Memory clock plan in this outline*).
- A spare flop's scan hop keeps 5 um under its chain's longest functional
  hop at the stitch, since legalization and repair still move the flops
  (section *Scan chains of the compact outline*).

The compact levels are laid out again as well, so their DEFs are no longer
release 3.2's and ``make check-compact-digests`` is release 4.0's check
alone.
