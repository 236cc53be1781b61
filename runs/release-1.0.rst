release-1.0: make signoff RELEASE=1 from a clean checkout
=========================================================

``make signoff RELEASE=1`` ran in a fresh clone of commit 3f36c37, with an
empty build folder and an empty home folder, on 15 cores.
It took 50 min 31 s in all: synthesis and the layout to GDS, with leakage
recovery, in about 6 minutes, the sign-off command in 20 min 6 s, the same build
under the release bars in 19 min 28 s, and the project's own checks in
about 5 minutes after them.
The run and this record serve both the closure of the frozen outline and
release 1.0.

The sign-off, with the record of run signoff-3 compared:

::

    PASS  slack        36 of 36 items passed, 321 s
    PASS  gatesim      24 of 24 items passed, 771 s
    PASS  drc          3 of 3 items passed, 801 s
    PASS  mutants      2 of 2 items passed, 885 s
    PASS  ir           2 of 2 items passed, 1204 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS amber_ofu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The same build under the release bars (``--release``), where an open item
fails:

::

    PASS  slack        36 of 36 items passed, 342 s
    PASS  gatesim      24 of 24 items passed, 771 s
    PASS  drc          3 of 3 items passed, 805 s
    PASS  mutants      2 of 2 items passed, 876 s
    PASS  ir           2 of 2 items passed, 1140 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS amber_ofu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing is listed in ``signoff/pending``, and the checks that were not
applicable are the same in both runs: nothing is frozen, the kit has no
antenna rules, no committed view is compared, no macro is a hardened block
and no project fault is listed. The DRC deck ran on 66 of the die's 330
windows, and LVS traced metal and vias to the cells' pins with the memories
as black boxes, since the kit has no LVS deck.

Every own check passed after the two runs: clocks, the Vt mix, TT leakage,
utilization, the Vt twins of the LEFs, the scan shift through all eight
chains (and the chain with a flop bypassed, which it must reject), the
floorplan and placed-block checks, the views and their pins and port timing,
the search test and the four-state reset run.

Figures
-------

=================================== ================== ===================
Figure                              signoff-2          release-1.0
=================================== ================== ===================
Verdict                             PASS               PASS, release bars too
Setup slack, ``func``, SS           +94.2 ps           +18.9 ps
Hold slack, both modes, FF          +1.9 ps            +8.4 ps
Setup slack, ``shift``, SS          +2,653 ps          +2,581 ps
``tile_cycles``                     1,813 (mean)       1,885 (largest)
Placed cells, cell area             49,780, 8,398 um2  52,749, 8,628 um2
Vt mix, SLVT and RVT                2.3 %, 89.8 %      0.5 %, 97.3 %
TT leakage, block (estimate)        1,055 uW           1,047 uW
Clock skew and latency (sign-off)   32.0 ps, 257 ps    31.1 ps, 257 ps
IR drop (estimate)                  1.03 %             1.05 %
Power, workload (estimate)          61.3 mW            61.5 mW
=================================== ================== ===================

The recovery stage's own report on this build gave the same before and
after figures as run recovery-1: standard-cell leakage at TT from 21.72 to
14.29 uW, 3,340 logic cells swapped to RVT and no clock cell.

Worst paths
-----------

From sign-off's reports of this run. Setup, ``func`` at SS:

- +18.9 ps, ``g_lane[0].u_lane.key[11]`` from
  ``u_census.g_pixel[0].queue[0][4]``: a census bit of the current window
  through the XOR and the population-count adders into lane 0's cost key.
- +19.9 ps, ``u_decimator.ref_level1_pixel[9][6]`` from
  ``u_decimator.ref_look_upper[1][1]``: the rounded mean of a 2x2 block of
  the reference tile into a level-1 pixel.
- +20.2 ps, ``u_decimator.ref_level1_pixel[21][7]`` from
  ``u_decimator.ref_look_sum[5][2]``: the same mean, from the lower pair's
  sum.
- +21.1 ps, ``g_lane[16].u_lane.key[11]`` from
  ``u_census.g_pixel[3].current[18]``: a current census bit into lane 16's
  cost key.
- +21.5 ps, ``u_decimator.level1_pixel[8][7]`` from
  ``u_decimator.look_sum[1][2]``: the rounded mean of a 2x2 block of the
  current tile into a level-1 pixel.

Hold at FF, the same five endpoints in ``func`` and ``shift``:

- +8.4 ps, the SI pin of ``u_decimator.upper_sum[5][5]`` from
  ``scan_in[1]``: the scan input port into the first flop of chain 1,
  behind the decimator's row gate.
- +8.4 ps, the SI pin of ``u_census.g_store[1].word_data[36]`` from
  ``u_census.store_launch_address[0][1]``: a chain hop from a free-running
  flop into one behind a store word's clock gate.
- +8.8 ps, the SI pin of ``u_census.g_store[1].word_data[41]`` from
  ``u_census.store_launch_address[0][6]``: the same kind of hop.
- +10.7 ps, ``u_csr.done_copy[8]`` from ``u_output.tiles_done[8]``: the
  tile-done count read across from ``clk_core`` as a level, with 28 ps of
  hold uncertainty between the clocks.
- +10.8 ps, ``u_ref_bank3.u_macro/wd_in[0]`` from
  ``u_loader.pair_second[128]``: loader write data into a reference bank, an
  estimate on the memory's typical view.

The thinnest are scan shift paths: a flop on a free-running branch, or the
``scan_in[1]`` port, straight into the SI pin of a flop behind a clock gate,
whose clock arrives later. Run margin-1 widened them from +1.9 to +8.4 ps by
raising the flow's hold repair to 18 ps. Widening them further would take a
stitch order that never hops from a free into a gated branch, or a delay cell
on the few SI nets, and a new layout from placement. That is not worth doing
before the release: 8.4 ps is met at sign-off with the 8 ps of hold
uncertainty on top, and these paths carry only scan shift data at 5 ns.

The memory paths rest on typical-only views and are estimates. The worst
read path from a memory has +521 ps at SS, from ``u_vec_store1`` into
the predictor word of ``u_fetch``.
