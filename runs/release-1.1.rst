release-1.1: make signoff-grades RELEASE=1 from a clean checkout
================================================================

``make signoff-grades RELEASE=1 SIGNOFF_ARGS=--record`` ran in a fresh clone
of commit d12830e, with an empty build folder and an empty home folder, on
15 cores. It built both grades side by side to the GDS, then ran for each
grade the sign-off command, the same build under the release bars and the
project's own checks, and last the checks between the grades and the mutant
proofs. It took 93 min 58 s in all.

The normal run of each grade wrote its figures to ``runs/signoff.csv``
(``--record``), and the run under the release bars then compared against
that record. The record that the release commit holds is release 1.0's for
``amber_ofu`` and has no rows for ``amber_ofu_1250``, so a run of that commit
without ``--record`` fails the record check. The renewed record was committed
after this run, and the layouts repeat exactly at the pinned thread count
(the final netlists of this run and of the build they were developed in are
identical).

::

    SIGNOFF PASS amber_ofu: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record
    SIGNOFF PASS amber_ofu: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults                          (release bars)
    SIGNOFF PASS amber_ofu_1250: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record
    SIGNOFF PASS amber_ofu_1250: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults                          (release bars)

After the sign-off runs, two of the project's own checks failed, both in the
scan-chain walk: the floorplan check of the 1.125 GHz grade (``FAIL chain 5:
scan_in[5] through 144 flops to 0 scan loads on net u_census._01101_``) and
the scan shift of the 1.25 GHz grade (``FAIL chain 1: 1735 flops stitched,
trace broken``, at ``CKINVDCx20_ASAP7_75t_R rebuffer2688``). Timing repair
had put CKINVDC inverters on two nets that also carry a scan hop, and both
checks knew only BUF, HB and INV cells. The chains were whole. Commit
c2a4efa teaches both checks the CKINVDC cells and changes nothing else that
the build reads. The same clone was moved to c2a4efa and every own check of
both grades ran again on the built layouts, in 5 min 25 s and 5 min 13 s,
and passed: clocks, Vt mix, leakage, utilization, Vt twins, the scan shift
through all eight chains and its bad case, the floorplan and placed-block
checks, the views with their pins and port timing, the search test at 16 and
20 lanes and the four-state reset run. The checks between the grades had
passed in the first run: the limits (only the two periods differ, and a copy
with the drop limit changed is rejected), the LEF abstracts (equal in size,
318 signal pins and the supply shapes, and a copy with ``pix_tvalid`` moved
is rejected), and the mutant proofs (6 of 6 proved, 8 of 8 variants failed
as they must). Release 1.1 is therefore commit c2a4efa, whose flow and
sources are those of d12830e.

Figures
-------

=================================== ================== ================== ==================
Figure                              release-1.0        1.125 GHz grade    1.25 GHz grade
=================================== ================== ================== ==================
Setup slack, ``func``, SS           +18.9 ps           +21.6 ps           +19.8 ps
Hold slack, both modes, FF          +8.4 ps            +12.0 ps           +11.9 ps
Setup slack, ``shift``, SS          +2,581 ps          +2,578 ps          +2,645 ps
``tile_cycles``                     1,885              1,885              1,885
Placed cells                        52,749             45,758             45,691
Cell area                           8,628 um2          8,061 um2          8,067 um2
Vt mix, SLVT and RVT                0.5 %, 97.3 %      0.3 %, 97.7 %      0.8 %, 97.0 %
TT leakage before and after         1,052.9, 1,045.5   1,051.4, 1,043.5   1,057.9, 1,047.4
recovery (uW, estimate)
Clock skew and latency (sign-off)   31.1 ps, 257 ps    38.0 ps, 261 ps    33.2 ps, 272 ps
IR drop (estimate)                  1.05 %             1.14 %             1.16 %
Power, workload (estimate)          61.5 mW            61.2 mW            65.7 mW
=================================== ================== ================== ==================

The hold repair inserted 2,099 buffers on the 1.125 GHz grade and 2,295 on
the 1.25 GHz grade, against 8,971 in release 1.0, because the chains now
follow the clock branches. Recovery swapped 2,134 and 3,950 logic cells to
RVT, 8 and no clock cells.

Worst paths of the 1.25 GHz grade
---------------------------------

From sign-off's reports of this run. Setup, ``func`` at SS:

- +19.8 and +19.9 ps, ``g_lane[6].u_lane.key[11]`` and
  ``g_lane[9].u_lane.key[11]`` from ``u_census.g_pixel[1].current[5]``: one
  current-census bit through the XOR and population count into two lanes'
  keys, the family that led run baseline-800.
- +20.0 ps, ``u_select.g_two_steps.partial[0][0][3]`` from
  ``g_lane[0].u_lane.best_key[0]``: the first step of the per-pixel minimum.
- +20.4 ps, ``u_decimator.ref_level2_pixel[7][7]`` from
  ``u_decimator.ref_upper_quad[7][1]``: the rounded mean of a level-2 pixel.
- +20.6 ps, ``u_core_reset.first_stage`` from ``rst_core_n``: the reset
  input, bounded to one core cycle.

Hold at FF, the same five endpoints in ``func`` and ``shift``:

- +11.9 ps, ``u_csr.error_copy[13]`` from ``u_loader.error_count[13]``, and
  +13.4 ps on bits 11 and 7: the error count read across into ``clk_ctrl``,
  with 28 ps of inter-clock hold uncertainty.
- +12.8 and +12.9 ps, ``u_csr.done_copy[15]`` and ``done_copy[13]`` from
  ``u_output.tiles_done``: the tile count, read across the same way.

The thinnest hold of release 1.0, scan hops into gated branches, is gone:
the worst scan input at FF is +20.4 ps (``scan_in[0]``). Port hold at FF by
group, for both grades, is in the integration notes.

Not run or not judged
---------------------

The checks that were not applicable are the same in every run: nothing is
frozen, the kit has no antenna rules, no committed view is compared, no
macro is a hardened block and no project fault is listed. The DRC deck ran
on 66 of the die's 330 windows, and LVS traced metal and vias to the cells'
pins with the memories as black boxes, since the kit has no LVS deck. No
16-lane layout was built.
