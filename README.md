# Amber-OFU

Amber-OFU is the coarse-to-fine census optical-flow unit of an ADAS SoC. It
takes 32x32-pixel tiles of 8-bit luma on a 128-bit AXI4-Stream, builds a
three-level pyramid, searches each 2x2 pixel group over +-2 pixels at every
level with a 5x5 census and a 20-lane Hamming-cost array, filters the coarse
fields with a 3x3 median, and returns one motion vector per pixel on a
64-bit AXI4-Stream. It is hardened flat on ASAP7 with eight SRAM macros, in
two speed grades from the same RTL and flow: 1.125 GHz (`amber_ofu`) and
1.25 GHz (`amber_ofu_1250`). It is configured over AXI4-Lite at half the
core clock.

![Routed block, 1.25 GHz grade of release 2.0](runs/amber_ofu_routed.png)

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

## Targets and results

Release 2.0 is a full-layer spin of both grades from release 1.2's RTL
(`ERRORS` saturating at 65,535; specification, section *Saturating error
count (release 1.2)*), with spare cells placed with the logic so that a
later fix can be made in the metal layers alone (specification, sections
*RTL freeze* and *Spare cells (release 2.0)*; design review, rows B1 to B4; run record
[runs/spares-1.rst](runs/spares-1.rst)). Function, ports, clocks, modes,
outline, pins, supply shapes and limits are those of release 1.2. Each
cluster holds a two-input NAND and NOR, two inverters, an AND-OR and an
OR-AND of two pairs, an XOR, three small buffers and a strong one, LVT
twins of a buffer and of the NAND, a scan flop on the clock tree and a scan
chain, and a tie pair; beside the control and loader registers the clusters
are twice as dense and hold eight more buffers, and beside the control
registers a second flop on `clk_ctrl`. Every spare is fixed, and the flow
writes a spare map that the views deliver and the spare check reads.

Setup is at the slow corner (SS, 0.63 V, 100 C, 5 % OCV), hold at the fast
corner (FF). Memory figures rest on the fakeram abstracts, which have a
typical view only, and are estimates. The release 2.0 figures are from run
spares-1 (the development build of release 2.0's sources and flow) unless a
cell names another run; run release-2.0 signed off the release commit from a
clean checkout. The release 1.2 columns are from run release-1.2.

| Target | Limit | 2.0, 1.125 GHz (`amber_ofu`) | 2.0, 1.25 GHz (`amber_ofu_1250`) | 1.2, 1.125 GHz ECO | 1.2, 1.25 GHz ECO |
|---|---|---|---|---|---|
| `clk_core` | 888.889 ps or 800 ps | setup +36.0 ps (SS), hold +8.7 ps (FF) | setup +33.1 ps, hold +9.2 ps | setup +21.7 ps, hold +12.1 ps | setup +19.4 ps, hold +16.0 ps |
| `clk_ctrl` | 1,777.778 or 1,600 ps, divided by two, synchronous | timed with `clk_core`, 20 ps port skew allowed | the same | the same | the same |
| Scan shift mode | 5 ns | setup +2,593 ps, hold +8.7 ps; all 8 chains shift, spare flops included | setup +2,667 ps, hold +9.2 ps; all 8 chains shift | setup +2,579.3 ps, hold +12.1 ps | setup +2,643.9 ps, hold +16.0 ps |
| Throughput | at most 2,200 cycles a tile | 1,885 (1.68 us a tile) | 1,885 (1.51 us a tile) | 1,885 | 1,885 |
| Search latency | 16 cycles, first read to word in memory | 16 at 20 and at 16 lanes (assertion, RTL) | the same RTL | the same | the same |
| Insertion delay | at most 350 ps, both clocks | `clk_core` 233.9 to 288.8 ps, `clk_ctrl` 257.6 to 259.9 ps (SS, own check, memory clock pins included) | `clk_core` 241.2 to 290.9 ps, `clk_ctrl` 274.1 to 275.8 ps | `clk_core` 253.5 to 296.6 ps, `clk_ctrl` 283.4 to 284.7 ps | `clk_core` 252.4 to 307.3 ps, `clk_ctrl` 294.8 to 296.0 ps |
| Skew | at most 80 ps, both clocks | `clk_core` 54.9 ps, `clk_ctrl` 2.3 ps (SS); 28.9 and 1.8 ps (FF); sign-off 33.2 ps | `clk_core` 49.6 ps, `clk_ctrl` 1.7 ps (SS); 28.8 and 1.2 ps (FF); sign-off 30.0 ps | `clk_core` 43.1 ps, `clk_ctrl` 1.4 ps (SS); sign-off 37.9 ps | `clk_core` 54.9 ps, `clk_ctrl` 1.2 ps (SS); sign-off 33.2 ps |
| Static IR drop | at most 2 % per rail | 0.94 % (6.55 mV, estimate) | 1.43 % (9.99 mV, estimate) | 1.14 % (8.0 mV, estimate) | 1.16 % (8.2 mV, estimate) |
| Vt mix, routed block, spares counted | SLVT at most 32 %, RVT at least 30 % | SLVT 0.5 %, RVT 96.8 %, LVT 2.7 % of 46,562 cells | SLVT 1.1 %, RVT 95.7 %, LVT 3.2 % of 47,948 cells | SLVT 0.3 %, RVT 97.7 %, LVT 2.0 % of 45,860 cells | SLVT 0.7 %, RVT 97.0 %, LVT 2.3 % of 45,814 cells |
| TT leakage | reported before and after recovery | 1,049.5 to 1,044.8 uW (standard cells 18.35 to 13.59 uW, memories 1,031.2 uW, an estimate); recovery band 30 ps | 1,065.6 to 1,048.4 uW (standard cells 34.43 to 17.23 uW) | 1,043.5 uW (standard cells 12.3 uW); no recovery in the ECO | 1,047.4 uW (standard cells 16.2 uW); no recovery |
| Spare cells | about 2 % of the placed cells; every register within 20 um of a cluster | 1,045 in 62 clusters: 2.24 % of cells, 1.34 % of cell area, 1.94 % of standard-cell TT leakage; farthest register 17.50 um | 1,087 in 63 clusters: 2.27 %, 1.38 %, 1.58 %; farthest register 17.60 um | none | none |
| Die area | at most 30,273 um2, outline frozen | 212.011 x 142.788 um (30,273 um2), 58.2 % routed; LEF abstract equal to release 1.1's | the same outline, pins and supply shapes | frozen | frozen |
| Routing layers | signals on M1 to M7 | M2 to M7; supply pins on M7 | the same | the same | the same |
| DRC, LVS | no class of error beyond a stock block's | 0 router violations; 33,964 stock markers on 66 of 330 windows; metal and vias traced to the pins | 0 router violations; 33,729 stock markers; traced | 0 router violations; 32,825 stock markers; traced | 0 router violations; 32,807 stock markers; traced |
| Cells | ceiling 80,000 | 39,154 synthesized, 46,562 placed | 40,016 synthesized, 47,948 placed | 39,154 synthesized, 45,860 placed | 40,016 synthesized, 45,814 placed |
| Coverage, mutants | 90 % lines and branches; 26 of 30 and 14 of 20 | 99.9 % and 99.4 %; 29 of 30 and 18 of 20; the three survivors proved harmless on their units | the same RTL and bench | the same | the same |
| Power, workload | reported | 61.19 mW, of which 45.39 mW memories (estimate) | 66.06 mW, of which 48.11 mW memories (estimate) | 61.2 mW, of which 45.4 mW memories (estimate) | 65.7 mW, of which 48.1 mW memories (estimate) |

Insertion and skew come from the project's own clock check at SS and FF,
which counts the memories' clock pins, and from sign-off's skew over the
flops. TT leakage before and after recovery is the recovery stage's report;
sign-off's own TT leakage is 1.046 and 1.050 mW. The wider recovery band of
30 ps (review row B2) cost 0.32 and 0.79 uW of TT leakage against a 15 ps
trial on the same databases (run spares-1).

## Status

Release 2.0 is signed off for both grades (run release-2.0, on commit
3c0882a, 2026-12-24, 1 h 10 min 36 s): `amber_ofu` and `amber_ofu_1250`
each gave SIGNOFF PASS with 29 checks passed (lock and record included), in
the normal run and under the release bars. Every own check of both grades,
`make views` of both grades with its checks, the checks between the grades
(limits, and the LEF abstracts against release 1.1's reference and each
other) and the mutant proofs passed. The run rebuilt the development
layouts of run spares-1 byte for byte. Nothing is listed in
`signoff/pending`.

Closed in release 2.0: release 1.2's change in the RTL and bench (the lock
holds them) with the ECO build mode removed; the spare clusters of both
grades (grid, channel lines, denser clusters beside the control and loader
registers, every register within 20 um) with their map in the views; the
spare flops on the tree and the chains; the spare check with its two bad
cases, in the sign-off's own checks and, on the placed layout, in CI; the
recovery band of 30 ps with its cost measured; the spare figures and
picture; the LEF reference of release 1.1 with its generator; `make views`
for both grades in the release command (release 1.2's review, finding 1b);
the review rows B1 to B4 and S1 to S9; the integration notes of release
2.0; and the release table above.

Open and known weaknesses:

- No metal-only fix has yet been made on the spare base. The ECO scripts of
  release 1.2 are kept for it but were not run on this base, so the use of
  the spares (design review, row B1, its second test) is untried.
- The smallest port hold at FF of the 1.125 GHz grade fell from 13.6 to
  7.4 ps (`scan_in[2]` into the first flop of chain 2; sign-off gives +8.7 ps
  on the path), so the top must balance its clock to the block within 7.4 ps.
  The hold repair margin was left at 18 ps.
- The clusters within 20 um of the control registers hold 93 and 101
  buffers (small, strong and LVT), short of the about 110 of release 1.2's
  change; those within 40 um hold 118 and 126 (run spares-1).
- All `clk_core` spare flops fall on chains 6 and 7, and their chain hops are
  long (up to 188 um in a trial build; review row S3). The spare flops' clock
  pins draw 125.4 and 140.9 uW at the timer's default activity.
- The static IR drop of the 1.25 GHz grade rose from 1.16 % to 1.43 % at a
  VDD point near the east edge; the cause was not traced.
- The worst hold of the 1.125 GHz grade was +0.9 ps in attempt 1 and +8.7 ps
  in attempt 2 of run spares-1; the path of attempt 1 was not traced.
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
| `make signoff-grades` | The release command: both grades' layouts side by side to the GDS, each grade's `make signoff`, `make views`, then the checks between the grades (limits, LEF abstracts against each other and against release 1.1's) and the mutant proofs |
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
of the grade's limits. Each of the project's own checks is also run on a
bad case of its own (in `tests/cases/`, or made from a built file), which it
must reject. `.ci/run` took 442 s on 15 cores in a clean clone of commit
65612ce, with an empty home folder (20 checks passed).

The ECO scripts of release 1.2 stay for a later metal-only fix, which will
reuse them: the patch from both netlists (`scripts/eco_patch.py`), the
placement, repair and routing with every other net held
(`flow/eco.tcl`, `flow/eco_access.tcl`, `flow/eco_database.tcl`,
`flow/eco_hold.tcl`, `flow/eco_route.tcl`, `flow/eco_route_rounds.sh`), the
splicing of the new routes (`scripts/splice_routes.py`), the wiring
comparison (`scripts/compare_wiring.py`, with its bad case
`tests/cases/wiring_moved_net.py`), the slack on changed paths
(`scripts/eco_slack.tcl`) and the ECO picture (`flow/eco_image.tcl`).
Release 2.0 runs none of them, and main has no make target for them; their
targets are in release 1.2's commit.

`build/` may be a link to a cache folder; the Makefile creates a plain one
when it is absent. Each stage is redone when the content of its inputs
changes.
