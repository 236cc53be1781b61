# Amber-OFU

Amber-OFU is the coarse-to-fine census optical-flow unit of an ADAS SoC. It
takes 32x32-pixel tiles of 8-bit luma on a 128-bit AXI4-Stream, builds a
three-level pyramid, searches each 2x2 pixel group over +-2 pixels at every
level with a 5x5 census and a 20-lane Hamming-cost array, filters the coarse
fields with a 3x3 median, and returns one motion vector per pixel on a
64-bit AXI4-Stream. It is hardened flat on ASAP7 with eight SRAM macros, in
two speed grades from the same RTL and flow: 1.125 GHz (`amber_ofu`) and
1.25 GHz (`amber_ofu_1250`). It is configured over AXI4-Lite at half the
core clock. Release 2.1 adds `CTRL.HALT_ON_ERROR` to both grades as a
metal-only ECO (`amber_ofu_eco2`, `amber_ofu_1250_eco2`).

![Routed block of release 2.1 at 1.125 GHz, with the ECO's used spares in red and its rerouted nets](runs/amber_ofu_eco2_block.png)

![Spare-cell clusters by region over the registers and memories, 1.125 GHz grade of release 2.0](runs/amber_ofu_spares.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review record is in
[doc/design_review.rst](doc/design_review.rst), and what the SoC top must
provide is in [doc/integration.rst](doc/integration.rst).

## Releases

Each release is rebuilt from its own commit with its own command; its
figures are those of the run named. From release 2.0 the lock holds release
1.2's RTL and bench, so the commands of releases 1.0 to 1.2 rebuild their
layouts only from their own commits.

| Release | Commit | Levels | Command | Signed off by |
|---|---|---|---|---|
| 1.0 | 3f36c37 | `amber_ofu` | `make signoff RELEASE=1` | run release-1.0 ([runs/release-1.0.rst](runs/release-1.0.rst)) |
| 1.1 | be3e610 | `amber_ofu`, `amber_ofu_1250` | `make signoff-grades RELEASE=1` | run release-1.1 ([runs/release-1.1.rst](runs/release-1.1.rst)) |
| 1.2 | 6435d6e | `amber_ofu_eco1`, `amber_ofu_1250_eco1` (ECOs on 1.1's layouts) | `make signoff-grades RELEASE=1` | run release-1.2 ([runs/release-1.2.rst](runs/release-1.2.rst)) |
| 2.0 | 3c0882a | `amber_ofu`, `amber_ofu_1250` | `make signoff-grades RELEASE=1` | run release-2.0 ([runs/release-2.0.rst](runs/release-2.0.rst)) |
| 2.1 | f9b07bd | `amber_ofu_eco2`, `amber_ofu_1250_eco2` (metal-only ECOs on 2.0's layouts) | `make signoff-grades ECO=1 RELEASE=1` | run release-2.1 ([runs/release-2.1.rst](runs/release-2.1.rst)) |

## Targets and results

Release 2.1 adds `CTRL.HALT_ON_ERROR` (specification, section *Halt on
error (release 2.1)*; design review, rows M1 to M3) to each grade's release
2.0 layout by rewiring 17 spare cells; no cell is added, removed, moved or
resized, and only the M2 to M7 and V1 to V6 masks change (run record
[runs/metal-eco-1.rst](runs/metal-eco-1.rst)). Release 2.0 is a full-layer
spin of both grades from release 1.2's RTL with those spare cells placed
with the logic (specification, section *Spare cells (release 2.0)*; design
review, rows B1 to B4; run record [runs/spares-1.rst](runs/spares-1.rst)).
Function, ports, clocks, modes, outline, pins, supply shapes and limits are
those of release 1.2, except the new bit.

Setup is at the slow corner (SS, 0.63 V, 100 C, 5 % OCV), hold at the fast
corner (FF). Memory figures rest on the fakeram abstracts, which have a
typical view only, and are estimates. The release 2.1 figures are from run
metal-eco-1 (the development build of the ECO, attempt 3) unless a cell
names another run; run release-2.1 signed off the release commit from a
clean checkout. The release 2.0 columns are from run spares-1 and release
1.2's from run release-1.2, in its commit.

| Target | Limit | 2.1, 1.125 GHz (`amber_ofu_eco2`) | 2.1, 1.25 GHz (`amber_ofu_1250_eco2`) | 2.0, 1.125 GHz (`amber_ofu`) | 2.0, 1.25 GHz (`amber_ofu_1250`) |
|---|---|---|---|---|---|
| `clk_core` | 888.889 ps or 800 ps | setup +30.6 ps (SS), hold +8.7 ps (FF) | setup +22.8 ps, hold +9.0 ps | setup +36.0 ps (SS), hold +8.7 ps (FF) | setup +33.1 ps, hold +9.2 ps |
| `clk_ctrl` | 1,777.778 or 1,600 ps, divided by two, synchronous | timed with `clk_core`, 20 ps port skew allowed | the same | timed with `clk_core`, 20 ps port skew allowed | the same |
| Scan shift mode | 5 ns | setup +2,593 ps, hold +8.7 ps; all 8 chains shift, the used spare flops included | setup +2,667 ps, hold +9.0 ps; all 8 chains shift | setup +2,593 ps, hold +8.7 ps; all 8 chains shift, spare flops included | setup +2,667 ps, hold +9.2 ps; all 8 chains shift |
| Throughput | at most 2,200 cycles a tile | 1,885 | 1,885 | 1,885 (1.68 us a tile) | 1,885 (1.51 us a tile) |
| Search latency | 16 cycles, first read to word in memory | the same RTL in the search | the same | 16 at 20 and at 16 lanes (assertion, RTL) | the same RTL |
| Insertion delay | at most 350 ps, both clocks | release 2.0's: `clk_core` 233.9 to 288.8 ps, `clk_ctrl` 257.6 to 259.9 ps | `clk_core` 241.3 to 291.1 ps, `clk_ctrl` 274.2 to 275.8 ps | `clk_core` 233.9 to 288.8 ps, `clk_ctrl` 257.6 to 259.9 ps (SS, own check, memory clock pins included) | `clk_core` 241.2 to 290.9 ps, `clk_ctrl` 274.1 to 275.8 ps |
| Skew | at most 80 ps, both clocks | release 2.0's; sign-off 33.2 ps | `clk_core` 49.8 ps, `clk_ctrl` 1.6 ps (SS); 28.9 and 1.2 ps (FF); sign-off 30.0 ps | `clk_core` 54.9 ps, `clk_ctrl` 2.3 ps (SS); 28.9 and 1.8 ps (FF); sign-off 33.2 ps | `clk_core` 49.6 ps, `clk_ctrl` 1.7 ps (SS); 28.8 and 1.2 ps (FF); sign-off 30.0 ps |
| Static IR drop | at most 2 % per rail | 0.94 % (6.55 mV, estimate) | 1.43 % (9.99 mV, estimate) | 0.94 % (6.55 mV, estimate) | 1.43 % (9.99 mV, estimate) |
| Vt mix, routed block, spares counted | SLVT at most 32 %, RVT at least 30 % | release 2.0's cells | release 2.0's cells | SLVT 0.5 %, RVT 96.8 %, LVT 2.7 % of 46,562 cells | SLVT 1.1 %, RVT 95.7 %, LVT 3.2 % of 47,948 cells |
| TT leakage | reported before and after recovery | release 2.0's cells; sign-off 1.046 mW | release 2.0's cells; sign-off 1.050 mW | 1,049.5 to 1,044.8 uW (standard cells 18.35 to 13.59 uW, memories 1,031.2 uW, an estimate); recovery band 30 ps | 1,065.6 to 1,048.4 uW (standard cells 34.43 to 17.23 uW) |
| Spare cells | about 2 % of the placed cells; every register within 20 um of a cluster | 17 used, 1,028 left; within 20 um of `u_csr` 64 gates, 92 buffers and 13 flops left | 17 used, 1,070 left; within 20 um of `u_csr` 64 gates, 100 buffers and 15 flops left | 1,045 in 62 clusters: 2.24 % of cells, 1.34 % of cell area, 1.94 % of standard-cell TT leakage; farthest register 17.50 um | 1,087 in 63 clusters: 2.27 %, 1.38 %, 1.58 %; farthest register 17.60 um |
| Die area | at most 30,273 um2, outline frozen | frozen; LEF abstract equal to release 1.1's | frozen | 212.011 x 142.788 um (30,273 um2), 58.2 % routed; LEF abstract equal to release 1.1's | the same outline, pins and supply shapes |
| Routing layers | signals on M1 to M7 | M2 to M7; masks changed: M2 to M7 and V1 to V6 only | the same | M2 to M7; supply pins on M7 | the same |
| DRC, LVS | no class of error beyond a stock block's | 0 router violations; 33,971 stock markers; traced | 0 router violations; 33,730 stock markers; traced | 0 router violations; 33,964 stock markers on 66 of 330 windows; metal and vias traced to the pins | 0 router violations; 33,729 stock markers; traced |
| Cells | ceiling 80,000 | 38,918 synthesized from the patched RTL, 46,562 placed (none added) | 39,422 synthesized, 47,948 placed | 39,154 synthesized, 46,562 placed | 40,016 synthesized, 47,948 placed |
| Coverage, mutants | 90 % lines and branches; 26 of 30 and 14 of 20 | 99.9 % and 99.4 %; 28 of 30 and 18 of 20; new survivor 15 equivalent by argument | the same | 99.9 % and 99.4 %; 29 of 30 and 18 of 20; the three survivors proved harmless on their units | the same RTL and bench |
| Power, workload | reported | 61.19 mW, of which 45.39 mW memories (estimate) | 66.07 mW, of which 48.11 mW memories (estimate) | 61.19 mW, of which 45.39 mW memories (estimate) | 66.06 mW, of which 48.11 mW memories (estimate) |

Insertion and skew come from the project's own clock check at SS and FF,
which counts the memories' clock pins, and from sign-off's skew over the
flops. TT leakage before and after recovery is the recovery stage's report;
sign-off's own TT leakage is 1.046 and 1.050 mW. The wider recovery band of
30 ps (review row B2) cost 0.32 and 0.79 uW of TT leakage against a 15 ps
trial on the same databases (run spares-1).

## Status

Release 2.1 is signed off for both grades (run release-2.1, on commit
f9b07bd, 2026-12-24, 1 h 15 min 32 s): `amber_ofu_eco2` and `amber_ofu_1250_eco2` each gave
SIGNOFF PASS with 30 checks passed, in the normal run and under the release
bars. Every own check of both ECO levels (among them the wiring comparison,
the mask comparison, the spare check with the used spares declared, the net
slack and the scan shift), `make views` of both with its checks, the start
digests, the checks between the grades and the mutant proofs passed.
Nothing is listed in `signoff/pending`.

Closed in release 2.1: `CTRL.HALT_ON_ERROR` in the specification, the
interface document and the RTL and bench patches; the mapping onto spares
by `scripts/eco_spares.py` for each grade from its spare map, with the
reused nets named; routing with every other net held, no net beyond the
patch; the ECO levels judged with `base_layers`, `placement`,
`clock_tree`, `ports`, `pins`, `pin_order` and `outline` kept and no cell
added, removed, resized or moved; the layer comparison of the GDS; the
spare map of the views marking the used spares; the net slack through
every rerouted net beside release 2.0's; pictures of 1,800 pixels; review
rows M1 to M3; the cause of the 1.25 GHz IR drop (run metal-eco-1); and the
integration notes of release 2.1.

Open and known weaknesses:

- The ECO levels' mutant draw leaves mutant 15 (bit 3 stuck at 1 on a
  write port of `ofu_decimator` that is never enabled after reset) uncaught.
  It is equivalent by argument and by a simulation probe, not by a proof
  (verification notes, section *Known gaps*).
- Setup at 1.25 GHz fell from +33.1 to +22.8 ps, on the NOT tile_drop
  carrier that the ECO's two gates load (`u_loader.beat_index[8]` into
  `u_scheduler.state[1][1]`); a later fix near the loader has that much
  less room.
- The 1.25 GHz grade's loader spares sit 20 to 40 um from their loads, and
  NOT HALT_ON_ERROR runs 60 and 119 um from the control corner to the
  loader on one `BUFx6f`.
- Port hold at FF of the 1.25 GHz `vec_*` outputs fell from 52.5 to
  39.1 ps in the ECO (`u_output.vec_tdata[55]`), and the latest `clk_core`
  arrival moved by 0.2 ps, though no clock or port net was rerouted; not
  traced. The smallest port hold is 8.1 ps at 1.125 GHz (`scan_in[2]`) and
  15.2 ps at 1.25 GHz.
- The 1.25 GHz IR drop of 1.43 % comes from a VDD rail segment above
  `u_vec_store0` with no via to the straps for 23.6 um, loaded by four
  output flops (run metal-eco-1); the grid is unchanged, so the next
  full-layer base must fix it.
- All `clk_core` spare flops fall on chains 6 and 7, and their chain hops are
  long (review row S3; release 2.0's review, finding 1e). The spare flops'
  clock pins draw 125.4 and 140.9 uW at the timer's default activity.
- The clusters within 20 um of the control registers hold 92 and 100
  buffers after the ECO (run metal-eco-1).
- The worst hold of the 1.125 GHz grade was +0.9 ps in attempt 1 of run
  spares-1; that path was not traced. The ECO's hold through every
  rerouted net is in run metal-eco-1 (27.6 ps at worst).
- Most clock-tree cells stay low-Vt: recovery's trials of the `clk_core`
  levels failed on setup, hold, insertion or skew (recovery report of each
  grade).
- The 16-lane configuration has no layout, so its stages at 800 ps and
  888.889 ps are not timed, and no 16-lane workload has been run.
- The shift-register neighbours between sibling clock gates still take hold
  buffers; release 1.1 counted about 170 to 240 a grade, and release 2.0 did
  not count them again.
- The mutant proofs start from zeros and rest on a bound of three refused
  grants in a row, which the design keeps by argument, not by proof.
- The three SPEF views hold the same wire values, because the kit has one
  set of RC rules.
- Memory timing, power and the drop that follows from them are estimates
  from typical-only abstracts.

## Building

The project needs the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys with sby and ABC, KLayout, Verilator, the
sign-off command `signoff`, and the synthesis, place-and-route, simulation
and equivalence tools listed in [tools/README.rst](tools/README.rst), which
also says which tool runs each step.

Every target builds the 1.125 GHz grade into `build/`, or the 1.25 GHz grade
into `build/amber_ofu_1250/` with `GRADE=1250`. The grade's sign-off
configuration (`signoff/amber_ofu.toml` or `signoff/amber_ofu_1250.toml`)
gives its core clock period to the constraints.

| Command | What it does |
|---|---|
| `make test` | The CI checks (see below); `.ci/run` calls it |
| `make synth` | Synthesis, with a cell count per unit in `synth/cells_by_unit.txt` of the grade's build folder |
| `make place`, `make final` | The layout through detailed placement, or to the GDS |
| `make recover` | The layout through leakage recovery on the routed block |
| `make views` | The hand-off views of both grades, each checked: GDS, LEF, Liberty per corner, netlist, SPEF, SDC and the spare map (`make views-grade` for one grade) |
| `make signoff` | Everything to the GDS, then the grade's `signoff run` and the project's own checks; `RELEASE=1` adds a second run under the release bars (`--release`) |
| `make signoff-grades` | The release command: both grades' layouts side by side to the GDS, each grade's `make signoff`, `make views`, then the checks between the grades (limits, LEF abstracts against each other and against release 1.1's) and the mutant proofs; with `ECO=1` the patched sources first, each grade's ECO after its layout, and the start digests |
| `make check-spares` | The routed layout against the spare map: every spare present, unmoved, unsized, on its ties or its chain, driving nothing, and every register within 20 um of a cluster; also run on its two bad cases |
| `make spare-figures`, `make spare-image` | The spares' counts, shares of cells, area and TT leakage, and the spares near the control registers; the picture of the clusters |
| `make port-hold` | Hold at FF by port group, for the integration notes |
| `make mutant-proofs` | Unit proofs that the three surviving mutants cannot change an output, each also run on a variant that must fail |
| `make sim TEST=workload` | One bench run on the RTL in the simulator |

`make test` runs, in four lanes side by side: `signoff run --only
lock,design,bench,coverage,mutants`; for each grade, synthesis and the flow
through placement, the floorplan and scan check, the spare check on the
placed layout, the placed-block check (unconstrained endpoints, constraints
that match nothing, illegal macros, unconnected supplies), equivalence of
the placed netlist with the RTL and `signoff run --early` on the placed DEF,
with the scan shift through every chain for the 1.125 GHz grade; and the
16- and 20-lane search-pipeline test, the four-state reset run and the check
of the grade's limits, with the ECO's source sign-off (lock, design and
bench on the patched copies) and its four-state reset run. Each of the
project's own checks is also run on a
bad case of its own (in `tests/cases/`, or made from a built file), which it
must reject. `.ci/run` took 411 s in a clean clone of commit 75b13a7, with an empty
home folder, on 15 cores (22 checks passed).

`ECO=1` takes each grade's release 2.1 ECO level (`amber_ofu_eco2`,
`amber_ofu_1250_eco2`): the build patches copies of the RTL and bench with
`eco/rtl.patch` and `eco/tb.patch` into `build/eco_src`, synthesizes the
patched RTL as the equivalence reference, and makes the ECO's layout from
the grade's release 2.0 layout, which must equal release 2.0's digests in
`eco/release-2.0.sha256`. `make ECO=1 eco` runs the plan on the spares
(`scripts/eco_spares.py`), the reconnection (`flow/eco_spares.tcl`), the
routing with every other net held (`flow/eco_route.tcl`,
`flow/eco_access.tcl`, `flow/eco_route_rounds.sh`, `scripts/splice_routes.py`)
and the stock flow's final steps. `make ECO=1 signoff` adds the ECO's own
checks: `check-wiring` (every net's wiring against release 2.0's),
`check-gds-layers` (the GDS layer by layer; only metal and via layers may
change), `eco-slack` (setup and hold through every rerouted net, beside
release 2.0's), `eco-image` and `eco-block-image`, and `check-spares`
against the ECO's map, which marks the used spares. The release command of
release 2.1 is `make signoff-grades ECO=1 RELEASE=1`. Release 1.2's patch,
repair and hold scripts (`scripts/eco_patch.py`, `flow/eco.tcl`,
`flow/eco_hold.tcl`, `scripts/eco_slack.tcl`, `flow/eco_image.tcl`) are
kept, and release 2.1 does not run them.

`build/` may be a link to a cache folder; the Makefile creates a plain one
when it is absent. Each stage is redone when the content of its inputs
changes.
