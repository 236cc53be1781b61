recovery-1: leakage recovery on the routed block
================================================

The recovery stage (``make recover``, ``flow/recover_leakage.tcl``) runs
between detailed routing with filler and the GDS. It reads the routed
database, extracts it, and times both modes at SS and FF in one session, with
the functional mode at TT for leakage. It first confirms on the LEFs that
every LVT and SLVT cell has an RVT twin with the same size, site, symmetry,
pins, pin shapes and obstructions, the threshold implant layers aside
(``scripts/check_vt_twins.py``, 424 cells compared), so that a swap changes
no wire.

Logic cells are then swapped to RVT one at a time, most slack first. A swap
stays only if the worst setup slack through the cell keeps the guard band of
15 ps at SS in both modes, on top of the 27 ps of setup uncertainty. A slower
cell only adds delay to its own paths, so hold through it can only gain, and
the whole block is checked afterwards against 12 ps of hold at FF (or the
slack before the stage, where that was lower), on top of the 8 ps of hold
uncertainty. The bands come from run margin-1, where the router's timer read
setup up to 12.2 ps and hold up to 10.9 ps more optimistic than sign-off.
Clock cells are tried afterwards, all the cells of one clock at one height
above the registers together, and a level stays only if insertion stays
within 340 ps and skew within 70 ps at SS (10 ps inside the limits of 350 and
80 ps) and timing keeps its bands. The stage extracts the block again and
times it once more before it writes the database.

The figures below are from the stage's report on the layout of run
release-1.0 (hold repair to 18 ps), in the router's own timing. Leakage is at
TT with the memories' figure from their typical-only abstract, so it is an
estimate.

=================================== ================== ==================
Figure                              Before recovery    After recovery
=================================== ================== ==================
TT leakage, standard cells          21.72 uW           14.29 uW
TT leakage, memories (estimate)     1,031.2 uW         1,031.2 uW
TT leakage, block                   1,052.9 uW         1,045.5 uW
RVT, of 52,749 cells                47,969 (90.9 %)    51,309 (97.3 %)
LVT                                 3,844 (7.3 %)      1,185 (2.2 %)
SLVT                                936 (1.8 %)        255 (0.5 %)
Setup, ``func``, SS                 +50.8 ps           +15.1 ps
Setup, ``shift``, SS                +2,619.2 ps        +2,571.9 ps
Hold, ``func`` and ``shift``, FF    +8.5 ps            +8.5 ps
``clk_core`` insertion, skew, SS    240.9-296.7, 55.8  unchanged
``clk_ctrl`` insertion, skew, SS    276.4-279.1, 2.7   unchanged
=================================== ================== ==================

Standard-cell leakage fell by 34 %. Of the 3,747 low-Vt logic cells, 3,340
went to RVT. The other 407 were tried and put back, because each alone took
its paths below the setup band. They are spread over the decimator (116), the
census unit (107), repair buffers (72), the lanes (about 60) and a few other
units. No cell had to be put back after the whole-block check.

No clock cell was swapped. Every level of both trees failed its trial, and
none of them on insertion or skew:

::

  clk_core level 1: 801 cells kept, for setup slack 9.6 ps at func_slow hold slack 7.0 ps at func_fast ...
  clk_core level 2: 93 cells kept, for setup slack 6.3 ps at func_slow hold slack 0.7 ps at func_fast ...
  clk_core level 3: 77 cells kept, for setup slack 1.3 ps at func_slow
  clk_ctrl level 1: 13 cells kept, for hold slack 5.3 ps at func_fast hold slack 5.3 ps at shift_fast

The trial of the leaf level shows hold falling from 8.5 to 7.0 ps at FF, on
the scan paths from free into gated branches (the thinnest of the block),
and the upper levels of ``clk_core`` push setup below the band once the logic
swaps have used it. The 1,025 clock cells therefore stay LVT and SLVT, and
they are most of the low-Vt cells left. The memories hold 99 % of the
block's leakage, and nothing in the layout changes their figure.
