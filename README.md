# Amber-OFU

Amber-OFU is the coarse-to-fine census optical-flow unit of an ADAS SoC. It
takes 32x32-pixel tiles of 8-bit luma on a 128-bit AXI4-Stream, builds a
three-level pyramid, searches each 2x2 pixel group over +-2 pixels at every
level with a 5x5 census and a 20-lane Hamming-cost array, filters the coarse
fields with a 3x3 median, and returns one motion vector per pixel on a
64-bit AXI4-Stream. It is hardened flat on ASAP7 with eight SRAM macros, in
two speed grades from the same RTL and flow: 1.125 GHz and 1.25 GHz. It is
configured over AXI4-Lite at half the core clock. Release 3.0 lays out both
grades in a compact outline of 24,028 um2 (`amber_ofu_c`,
`amber_ofu_c_1250`), from release 2.1's RTL with `CTRL.HALT_ON_ERROR`.

![Routed block of release 3.0 at 1.125 GHz (run compact-1)](runs/amber_ofu_c_routed.png)

![Floorplan regions of release 3.0 at 1.125 GHz with their budgets, placed (run compact-1)](runs/amber_ofu_c_regions.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review record is in
[doc/design_review.rst](doc/design_review.rst), and what the SoC top must
provide is in [doc/integration.rst](doc/integration.rst).

## Releases

Each release is rebuilt from its own commit with its own command; its
figures are those of the run named. From release 3.0 the lock holds release
2.1's RTL and bench (release 2.0's with the two patches of release 2.1
applied), so the commands of releases 1.0 to 2.1 rebuild their layouts only
from their own commits.

| Release | Commit | Levels | Command | Signed off by |
|---|---|---|---|---|
| 1.0 | 3f36c37 | `amber_ofu` | `make signoff RELEASE=1` | run release-1.0 ([runs/release-1.0.rst](runs/release-1.0.rst)) |
| 1.1 | be3e610 | `amber_ofu`, `amber_ofu_1250` | `make signoff-grades RELEASE=1` | run release-1.1 ([runs/release-1.1.rst](runs/release-1.1.rst)) |
| 1.2 | 6435d6e | `amber_ofu_eco1`, `amber_ofu_1250_eco1` (ECOs on 1.1's layouts) | `make signoff-grades RELEASE=1` | run release-1.2 ([runs/release-1.2.rst](runs/release-1.2.rst)) |
| 2.0 | 3c0882a | `amber_ofu`, `amber_ofu_1250` | `make signoff-grades RELEASE=1` | run release-2.0 ([runs/release-2.0.rst](runs/release-2.0.rst)) |
| 2.1 | f9b07bd | `amber_ofu_eco2`, `amber_ofu_1250_eco2` (metal-only ECOs on 2.0's layouts) | `make signoff-grades ECO=1 RELEASE=1` | run release-2.1 ([runs/release-2.1.rst](runs/release-2.1.rst)) |
| 3.0 | 01afcb2 | `amber_ofu_c`, `amber_ofu_c_1250` (compact outline, new full-layer base) | `make signoff-grades RELEASE=1` | run release-3.0 ([runs/release-3.0.rst](runs/release-3.0.rst)) |

## Targets and results

Release 3.0 lays out both grades again in a 3:2 outline of 188.946 x
127.17 um, a core that the 1.125 GHz netlist fills to 65 % (specification,
section *Compact outline (release 3.0)*; design review, rows C1 to C13; run
record [runs/compact-1.rst](runs/compact-1.rst)). Function, ports, clocks,
modes, constraints, port budgets, pin edges, layers and every limit are
those of release 2.1. The release 3.0 figures are from run compact-1, the
development build of the release sources, unless a cell names another run;
run release-3.0 signed off the release commit from a clean checkout. The
release 2.0 columns are from run spares-1; release 2.1 kept release 2.0's
layouts apart from its ECO, whose figures are in run metal-eco-1.

Setup is at the slow corner (SS, 0.63 V, 100 C, 5 % OCV), hold at the fast
corner (FF). Memory figures rest on the fakeram abstracts, which have a
typical view only, and are estimates.

| Target | Limit | 3.0, 1.125 GHz (`amber_ofu_c`) | 3.0, 1.25 GHz (`amber_ofu_c_1250`) | 2.0, 1.125 GHz (`amber_ofu`) | 2.0, 1.25 GHz (`amber_ofu_1250`) |
|---|---|---|---|---|---|
| Die area | at most 24,500 um2 (compact levels), 30,273 um2 (locked) | 188.946 x 127.17 um, 24,028 um2; core 73.6 % routed, cells fill 66.1 % of the area beside the memories and halos | the same outline and LEF abstract; 73.9 %, 66.5 % | 212.011 x 142.788 um, 30,273 um2; 58.2 %, 44.7 % | the same outline; 58.5 %, 45.1 % |
| `clk_core` | 888.889 ps or 800 ps | setup +28.9 ps (SS), hold +12.5 ps (FF) | setup +32.9 ps, hold +12.6 ps | setup +36.0 ps, hold +8.7 ps | setup +33.1 ps, hold +9.2 ps |
| `clk_ctrl` | 1,777.778 or 1,600 ps, divided by two, synchronous | timed with `clk_core`, 20 ps port skew allowed | the same | the same | the same |
| Scan shift mode | 5 ns | setup +2,590 ps; all 8 chains shift; `clk_core` spare flops on chains 1 to 7 | setup +2,666 ps; all 8 chains shift | setup +2,593 ps; spare flops on chains 6 and 7 | setup +2,667 ps |
| Throughput | at most 2,200 cycles a tile | 1,885 | 1,885 | 1,885 | 1,885 |
| Insertion delay | at most 350 ps, both clocks | `clk_core` 250.9 to 294.4 ps, `clk_ctrl` 270.3 to 272.9 ps (SS, own check, memory clock pins included) | 241.0 to 306.7 ps, 271.7 to 275.4 ps | 233.9 to 288.8 ps, 257.6 to 259.9 ps | 241.2 to 290.9 ps, 274.1 to 275.8 ps |
| Skew | at most 80 ps, both clocks | `clk_core` 43.5 ps (SS), 28.1 ps (FF); sign-off 30.3 ps | 65.7 ps (SS), 34.5 ps (FF); sign-off 37.4 ps | 54.9 ps, 28.9 ps; sign-off 33.2 ps | 49.6 ps, 28.8 ps; sign-off 30.0 ps |
| Static IR drop | at most 2 % per rail | VDD 0.90 %, VSS 0.89 % (estimate); longest rail run to a via 5.32 um | VDD 0.79 %, VSS 1.07 % (estimate) | 0.94 % | 1.43 % (rail above `u_vec_store0` without vias for 23.6 um) |
| Vt mix, routed block | SLVT at most 32 %, RVT at least 30 % | SLVT 0.5 %, RVT 96.8 %, LVT 2.7 % of 46,768 cells | SLVT 0.9 %, RVT 95.9 %, LVT 3.2 % of 47,185 | SLVT 0.5 %, RVT 96.8 % of 46,562 | SLVT 1.1 %, RVT 95.7 % of 47,948 |
| TT leakage | reported before and after recovery | 1,052.8 to 1,044.6 uW (standard cells 21.61 to 13.37 uW); recovery band 30 ps | 1,056.6 to 1,046.0 uW (25.44 to 14.75 uW) | 1,049.5 to 1,044.8 uW | 1,065.6 to 1,048.4 uW |
| Hold buffers | counted by cause | 2,397, of which 18 on hops to spare flops and 3 between sibling gates | 2,332, 28 and 5 | 2,073, 0 and 2 | 2,501, 0 and 1 |
| Spare cells | about 2 % of the placed cells; every register within 20 um of a cluster | 1,050 in 59 clusters, 2.25 %; farthest register 18.68 um; within 20 um of `u_csr` 112 gates, 150 buffers, 24 flops | 1,042 in 58 clusters, 2.21 %; 18.68 um; 112, 150, 24 | 1,045 in 62 clusters, 2.24 %; 17.50 um; 72, 93, 14 | 1,087 in 63, 2.27 %; 17.60 um; 72, 101, 16 |
| Routing layers | signals on M1 to M7 | M2 to M7; supply pins on M7 | the same | the same | the same |
| DRC, LVS | no class of error beyond a stock block's | 0 router violations; 29,027 stock markers; traced | 0; 29,647; traced | 0; 33,964; traced | 0; 33,729; traced |
| Cells | ceiling 80,000 | 38,918 synthesized, 46,768 placed | 39,422 synthesized, 47,185 placed | 39,154, 46,562 | 40,016, 47,948 |
| Coverage, mutants | 90 % lines and branches; 26 of 30 and 14 of 20 | 99.9 % and 99.4 %; 28 of 30 and 18 of 20; the four survivors proved harmless on their units | the same RTL and bench | 29 of 30 and 18 of 20 | the same |
| Power, workload | reported | 61.26 mW, of which 45.41 mW memories (estimate) | 65.72 mW, 48.11 mW memories | 61.19 mW | 66.06 mW |
| Wire length | reported | 398,629 um | 403,438 um | 406,602 um | 411,523 um |

Insertion and skew come from the project's own clock check at SS and FF,
which counts the memories' clock pins, and from sign-off's skew over the
flops. TT leakage before and after recovery is the recovery stage's report;
recovery tried every clock-tree cell at RVT again and swapped 8 at each
grade (run compact-1).

## Status

Release 3.0 is signed off for both grades (run release-3.0, on commit
01afcb2, 2026-12-25, 56 min 53 s): `amber_ofu_c` and `amber_ofu_c_1250`
each gave SIGNOFF PASS with 29 checks passed, in the normal run and under
the release bars. Every own check of both levels (among them the rail
check, the spare check with the chain rules, the scan shift and the halt
bench with its bad case), `make views` of both with its checks, the checks
between the grades and the mutant proofs (8 of 8 proved) passed. Both
final DEFs equal run compact-1's byte for byte. Nothing is listed in
`signoff/pending`. The full-size levels were not signed off in release
3.0.

Closed in release 3.0: release 2.1's RTL and bench in `rtl/` and `tb/`,
equal to the lock, with the ECO build mode removed; the compact outline and
its 65 % rule, taken by the floorplan step and both checks for the level
that they judge, each rejecting the other outline; two arrangements laid
out to global route at both grades and the narrowed row chosen; region
budgets from release 2.0's placement, with a report and picture; the grid
fault of release 2.0 fixed and a rail check that rejects it; the
`clk_core` spare flops spread over chains 1 to 7 between gated runs, with
the chain rules in the spare check; the halt bench with its three orders;
a unit proof of mutant 15; the cause of the 1.25 GHz port-hold change of
release 2.1 (run metal-eco-1: the timer's reference register for the output
delays moved, not the path); review rows C1 to C13; and the integration
notes of release 3.0.

Open and known weaknesses:

- The loader's assertions can fire before reset from a two-state random
  start; the RTL is locked, so this stays a known gap (verification notes,
  section *Known gaps*).
- Skew of `clk_core` at 1.25 GHz by the project's own check is 65.7 ps at
  SS (release 2.0: 49.6 ps), between a median flop and `u_ref_bank0`'s clock
  pin, within the limit of 80 ps; four tree levels stayed low-Vt for it.
- Hold buffers at 1.125 GHz rose from 2,073 to 2,397, mostly on memory
  inputs (+279) and functional paths (+132); the hops to and from the spare
  flops took 18 and 28.
- The longest hops to and from a spare flop are 108.9 and 150.3 um, on
  chains whose longest functional hops are 186.6 and 235.7 um.
- The arrangement with the stores in the north corners was compared at
  global route only.
- The 16-lane configuration has no layout, so its stages are not timed.
- The mutant proofs start from zeros and rest on a bound of three refused
  grants in a row for the median, kept by argument, not by proof.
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

Every target builds one grade and one outline: `GRADE=1125` (default) or
`GRADE=1250`, and `OUTLINE=compact` (default, levels `amber_ofu_c` and
`amber_ofu_c_1250` in `build/amber_ofu_c/` and `build/amber_ofu_c_1250/`)
or `OUTLINE=full` (the outline of releases 1.0 to 2.1, levels `amber_ofu`
and `amber_ofu_1250` in `build/` and `build/amber_ofu_1250/`). Both outlines
of a grade share its synthesized netlist. The level's sign-off configuration
in `signoff/` gives its core clock period to the constraints.

| Command | What it does |
|---|---|
| `make test` | The CI checks (see below); `.ci/run` calls it |
| `make synth` | Synthesis, with a cell count per unit in `synth/cells_by_unit.txt` of the grade's build folder |
| `make place`, `make final` | The layout through detailed placement, or to the GDS |
| `make views` | The hand-off views of both grades, each checked: GDS, LEF, Liberty per corner, netlist, SPEF, SDC and the spare map (`make views-grade` for one grade) |
| `make signoff` | Everything to the GDS, then the level's `signoff run` and the project's own checks; `RELEASE=1` adds a second run under the release bars (`--release`) |
| `make signoff-grades` | The release command: both grades' layouts side by side to the GDS, each grade's `make signoff`, `make views`, then the checks between the grades (limits, LEF abstracts) and the mutant proofs |
| `make check-floorplan`, `make check-outline-rules` | The placed layout and settings against the outline's rule, arrangement, pins, layers and chains; each outline's rule against the other outline |
| `make region-areas`, `make region-image` | Each floorplan region's cell area against its budget (`flow/region_budget_*.json`), and the picture |
| `make check-rails` | The longest rail run from a strap via to an open end, on a good grid and on release 2.0's fault made again |
| `make check-spares`, `make check-spares-placed` | The layout against the spare map: spares present, unmoved, on their ties or their chains, the chain rules, and every register within 20 um of a cluster; also run on their bad cases |
| `make halt-bench`, `make halt-bench-case` | The halt bench's three runs on the RTL, and on a loader that lets a first beat through during a halt, where each must fail |
| `make port-hold` | Hold at FF by port group, for the integration notes |
| `make mutant-proofs` | Unit proofs that the four surviving mutants cannot change an output, each also run on a variant that must fail |
| `make sim TEST=workload` | One bench run on the RTL in the simulator |

`make test` runs synthesis of both grades, then in five lanes side by side:
`signoff run --only lock,design,bench,coverage,mutants` of `amber_ofu_c`
(the halt bench counts there as the extra bench); for each compact grade,
the flow through placement, the floorplan and scan check under its rule,
the rail check, the spare check with the chain rules on the placed layout,
the placed-block check (unconstrained endpoints, constraints that match
nothing, illegal macros, unconnected supplies), equivalence of the placed
netlist with the RTL and `signoff run --early` on the placed DEF, with the
scan shift through every chain for the 1.125 GHz grade; the full-size
1.125 GHz grade through placement with its floorplan and rail checks; and
the 16- and 20-lane search-pipeline test, the four-state reset run, the
check of the grades' limits and the halt bench with its bad case. Last,
`check-outline-rules` holds each outline's rule against the other outline.
Each of the project's own checks is also run on a bad case of its own (in
`tests/cases/`, or made from a built file), which it must reject. `.ci/run`
took 401 s in a clean clone of commit 430d959, with an empty home folder, on
15 cores (28 checks passed).

The ECO scripts of releases 1.2 and 2.1 (`scripts/eco_*.py`,
`flow/eco*.tcl`, `scripts/splice_routes.py`, `scripts/compare_*.py`) are
kept; no build mode of this commit runs them, and release 2.1 is rebuilt
from its own commit.

`build/` may be a link to a cache folder; the Makefile creates a plain one
when it is absent. Each stage is redone when the content of its inputs
changes.
