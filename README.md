# Amber-OFU

Amber-OFU is the coarse-to-fine census optical-flow unit of an ADAS SoC. It
takes 32x32-pixel tiles of 8-bit luma on a 128-bit AXI4-Stream, builds a
three-level pyramid, searches each 2x2 pixel group over +-2 pixels at every
level with a 5x5 census and a 20-lane Hamming-cost array, filters the coarse
fields with a 3x3 median, and returns one motion vector per pixel on a
64-bit AXI4-Stream. It is hardened flat on ASAP7 with eight SRAM macros, in
two speed grades from the same RTL and flow: 1.125 GHz and 1.25 GHz. It is
configured over AXI4-Lite at half the core clock. Release 3.1 (`amber_ofu_lp`,
`amber_ofu_lp_1250`) puts a clock gate in front of each memory and of 36
register groups, which cuts the workload power by about a quarter, in
release 3.0's compact outline of 24,028 um2, pins and abstract.

![Routed block of release 3.1 at 1.125 GHz (run power-1)](runs/amber_ofu_lp_routed.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review record is in
[doc/design_review.rst](doc/design_review.rst), and what the SoC top must
provide is in [doc/integration.rst](doc/integration.rst).

## Releases

Each release is rebuilt from its own commit with its own command; its
figures are those of the run named. The lock holds release 2.1's bench and
model; from release 3.1 the RTL is the project's own again, so releases 1.0
to 3.0, release 3.0's levels `amber_ofu_c` and `amber_ofu_c_1250` among them,
are rebuilt only from their own commits.

| Release | Commit | Levels | Command | Signed off by |
|---|---|---|---|---|
| 1.0 | 3f36c37 | `amber_ofu` | `make signoff RELEASE=1` | run release-1.0 ([runs/release-1.0.rst](runs/release-1.0.rst)) |
| 1.1 | be3e610 | `amber_ofu`, `amber_ofu_1250` | `make signoff-grades RELEASE=1` | run release-1.1 ([runs/release-1.1.rst](runs/release-1.1.rst)) |
| 1.2 | 6435d6e | `amber_ofu_eco1`, `amber_ofu_1250_eco1` (ECOs on 1.1's layouts) | `make signoff-grades RELEASE=1` | run release-1.2 ([runs/release-1.2.rst](runs/release-1.2.rst)) |
| 2.0 | 3c0882a | `amber_ofu`, `amber_ofu_1250` | `make signoff-grades RELEASE=1` | run release-2.0 ([runs/release-2.0.rst](runs/release-2.0.rst)) |
| 2.1 | f9b07bd | `amber_ofu_eco2`, `amber_ofu_1250_eco2` (metal-only ECOs on 2.0's layouts) | `make signoff-grades ECO=1 RELEASE=1` | run release-2.1 ([runs/release-2.1.rst](runs/release-2.1.rst)) |
| 3.0 | 01afcb2 | `amber_ofu_c`, `amber_ofu_c_1250` (compact outline, new full-layer base) | `make signoff-grades RELEASE=1` | run release-3.0 ([runs/release-3.0.rst](runs/release-3.0.rst)) |
| 3.1 | 3ed6146 | `amber_ofu_lp`, `amber_ofu_lp_1250` (clock gates in front of the memories, in release 3.0's outline) | `make signoff-grades RELEASE=1` | run release-3.1 ([runs/release-3.1.rst](runs/release-3.1.rst)) |

## Targets and results

Release 3.1 keeps release 3.0's outline (188.946 x 127.17 um), pins and
LEF abstract, and adds a clock gate in front of each memory, opened by its
chip enable, and in front of the 38 register groups that the power report
listed (specification, section *Memory clock gates (release 3.1)*; design
review, rows P1 to P8; run record [runs/power-1.rst](runs/power-1.rst)).
Function, ports, clocks, modes, constraints, port budgets and every limit
are those of release 3.0, and each level adds a power goal at least 15 %
below release 3.0's. The release 3.1 figures are from run power-1, the
development build of the release sources; the release 3.0 columns are from
run compact-1.

Setup is at the slow corner (SS, 0.63 V, 100 C, 5 % OCV), hold at the fast
corner (FF). Memory figures rest on the fakeram abstracts, which have a
typical view only and charge their clock energy on every edge, and are
estimates.

| Target | Limit | 3.1, 1.125 GHz (`amber_ofu_lp`) | 3.1, 1.25 GHz (`amber_ofu_lp_1250`) | 3.0, 1.125 GHz (`amber_ofu_c`) | 3.0, 1.25 GHz (`amber_ofu_c_1250`) |
|---|---|---|---|---|---|
| Workload power | at most 52.0 mW and 55.8 mW (goals) | 47.02 mW (23.3 % below 3.0), memories 31.93 mW (estimate) | 49.77 mW (24.3 % below), 33.14 mW | 61.26 mW, 45.41 mW | 65.72 mW, 48.11 mW |
| Standard cells' power | at most 16.34 and 18.14 mW (3 % over 3.0) | 15.09 mW | 16.63 mW | 15.86 mW | 17.61 mW |
| Energy per tile | reported | 78.8 nJ, 25.3 nJ of it in the standard cells | 75.1 nJ, 25.1 nJ | 102.7 nJ, 26.6 nJ | 99.1 nJ, 26.6 nJ |
| Memory gates | delay at SS at most the replaced leaf buffer's plus 14 ps | `ICGx8DC`, 41.7 to 54.7 ps (leaf buffers 53.6 to 61.1 ps); enable setup at SS 33.0 ps or more, hold at FF 92.9 ps or more | 44.2 to 56.7 ps (47.1 to 61.3 ps), at most +6.8 ps; 32.0 ps, 119.9 ps | leaf buffers | leaf buffers |
| Die area | at most 24,500 um2 | 188.946 x 127.17 um, 24,028 um2; core 73.6 % routed | the same outline and LEF abstract; 73.4 % | the same; 73.6 % | the same; 73.9 % |
| `clk_core` | 888.889 ps or 800 ps | setup +14.6 ps (SS), hold +12.3 ps (FF) | setup +29.2 ps, hold +13.1 ps | setup +28.9 ps, hold +12.5 ps | setup +32.9 ps, hold +12.6 ps |
| `clk_ctrl` | 1,777.778 or 1,600 ps, divided by two, synchronous | timed with `clk_core` | the same | the same | the same |
| Scan shift mode | 5 ns | setup +2,616 ps; all 8 chains shift | setup +2,650 ps; all 8 chains shift | +2,590 ps | +2,666 ps |
| Throughput | at most 2,200 cycles a tile | 1,885 | 1,885 | 1,885 | 1,885 |
| Insertion delay | at most 350 ps, both clocks | `clk_core` 254.5 to 312.1 ps, `clk_ctrl` 268.7 to 271.0 ps (SS, own check, memory clock pins through their gates) | 247.2 to 293.9 ps, 289.8 to 296.5 ps | 250.9 to 294.4 ps, 270.3 to 272.9 ps | 241.0 to 306.7 ps, 271.7 to 275.4 ps |
| Skew | at most 80 ps, both clocks | `clk_core` 57.6 ps (SS), 40.6 ps (FF); sign-off 26.8 ps | 46.7 ps, 30.5 ps; sign-off 42.3 ps | 43.5 ps, 28.1 ps; 30.3 ps | 65.7 ps, 34.5 ps; 37.4 ps |
| Static IR drop | at most 2 % per rail | VDD 0.59 %, VSS 0.87 % (estimate); longest rail run to a via 5.32 um | VDD 0.84 %, VSS 0.94 % | 0.90 %, 0.89 % | 0.79 %, 1.07 % |
| Vt mix, routed block | SLVT at most 32 %, RVT at least 30 % | SLVT 0.5 %, RVT 96.9 %, LVT 2.6 % of 46,722 cells | SLVT 1.1 %, RVT 95.4 %, LVT 3.5 % of 46,328 | SLVT 0.5 %, RVT 96.8 % | SLVT 0.9 %, RVT 95.9 % |
| TT leakage | reported before and after recovery | 1,055.4 to 1,045.1 uW (standard cells 24.19 to 13.90 uW); band 30 ps | 1,057.0 to 1,048.4 uW (25.77 to 17.16 uW) | 1,052.8 to 1,044.6 uW | 1,056.6 to 1,046.0 uW |
| Hold buffers | counted by cause | 2,733, of which 1,303 on memory inputs | 2,070, 686 | 2,397, 894 | 2,332, 847 |
| Spare cells | about 2 % of the placed cells; every register within 20 um of a cluster | 968 in 56 clusters, 2.07 %; farthest register 18.85 um | 1,058 in 59, 2.28 %; 18.90 um | 1,050 in 59, 2.25 %; 18.68 um | 1,042 in 58, 2.21 %; 18.68 um |
| Routing layers | signals on M1 to M7 | M2 to M7; supply pins on M7 | the same | the same | the same |
| DRC, LVS | no class of error beyond a stock block's | 0 router violations; 29,436 stock markers; traced | 0; 29,236; traced | 0; 29,027 | 0; 29,647 |
| Cells | ceiling 80,000 | 38,670 synthesized, 46,722 placed; 128 clock gates | 38,741, 46,328 | 38,918, 46,768; 84 | 39,422, 47,185 |
| Coverage, mutants | 90 % lines and branches; 26 of 30 and 14 of 20 | 99.9 % and 99.4 %; 29 of 30 and 18 of 20; survivors 30, 107, 112 | the same RTL and bench | 99.9 % and 99.4 %; 28 of 30 and 18 of 20 | the same |
| Wire length | reported | 400,768 um | 400,056 um | 398,629 um | 403,438 um |

Insertion and skew come from the project's own clock check at SS and FF,
which counts the memories' clock pins through their gates, and from
sign-off's skew over the flops. The worst paths of each grade are listed in
run power-1.

## Status

Release 3.1 is signed off for both grades (run release-3.1, on commit
3ed6146, 2026-12-25, 50 min 29 s): `amber_ofu_lp` and `amber_ofu_lp_1250`
each gave SIGNOFF PASS with 29 checks passed, in the normal run and under
the release bars, with both power goals met. Every own check of both
levels (among them the memory gate check, the power report with the
standard cells' bound, the capture-assertion case, the rail, spare and
chain checks, the scan shift and the halt bench), `make views` of both with
its checks, the checks between the grades (the abstracts against release
3.0's among them), the mutant proofs (8 of 8) and the memory gate proofs
passed. Both final DEFs equal run power-1's byte for byte. Nothing is
listed in `signoff/pending`. Release 3.0 stays signed off by run
release-3.0 and is rebuilt from its commit 01afcb2.

Closed in release 3.1: the power report of release 3.0 (`make power-report`)
and the worst-path lists in the run records (`make worst-paths`); a clock
gate in front of each memory with a strong cell, shut in reset, hung on the
tree in place of the memory's leaf buffer, with a unit proof and read-capture
assertions; 36 gates for the 38 register groups that the report listed, by
their measured enable shares (`make enable-shares`); each memory gate held
to release 3.0's leaf buffer plus 14 ps with its clock-gating slacks (`make
check-memory-gates`); both abstracts held to release 3.0's; review rows P1 to
P8; the integration notes of release 3.1; and which grid each rail-check
figure of release 3.0 comes from.

Open and known weaknesses:

- The memory power saving rests on abstracts that charge a clock edge's
  energy whatever the chip enable says; a macro that stops its own clock
  would save less. All memory figures are estimates.
- At 1.125 GHz setup fell from +28.9 to +14.6 ps: `u_loader.tile_active`
  now also feeds the beat-index gate's enable, and its paths into the
  scheduler's state are the worst. The memory gates' own enables from the
  current stores have 33.0 ps at SS.
- Hold buffers on the memory inputs at 1.125 GHz rose from 894 to 1,303,
  because the memories' clocks arrive up to 40.6 ps after the earliest
  flops at FF (release 3.0: 28.1 ps).
- The 1.125 GHz layout has three spare clusters fewer than release 3.0,
  none in the loader's region: 88 spare gates within 20 um of `u_csr`
  (112 before).
- Mutant 112 of the decimator, new in release 3.1's draw, survives; it is
  argued harmless, with a unit proof run only with reset and `scan_en`
  held low (verification notes, section *Known gaps*).
- The loader's assertions can fire before reset from a two-state random
  start (verification notes, section *Known gaps*).
- The 16-lane configuration has no layout, the mutant proofs rest on a
  bound kept by argument, the kit has one set of RC rules, and the full-size
  outline (`OUTLINE=full`) was laid out only to placement in release 3.1.

## Building

The project needs the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys with sby and ABC, KLayout, Verilator, the
sign-off command `signoff`, and the synthesis, place-and-route, simulation
and equivalence tools listed in [tools/README.rst](tools/README.rst), which
also says which tool runs each step.

Every target builds one grade and one outline: `GRADE=1125` (default) or
`GRADE=1250`, and `OUTLINE=compact` (default, levels `amber_ofu_lp` and
`amber_ofu_lp_1250` in `build/amber_ofu_lp/` and `build/amber_ofu_lp_1250/`)
or `OUTLINE=full` (the outline of releases 1.0 to 2.1, levels `amber_ofu`
and `amber_ofu_1250` in `build/` and `build/amber_ofu_1250/`, kept for the
outline rules). Both outlines of a grade share its synthesized netlist. The
level's sign-off configuration in `signoff/` gives its core clock period to
the constraints.

| Command | What it does |
|---|---|
| `make test` | The CI checks (see below); `.ci/run` calls it |
| `make synth` | Synthesis, with a cell count per unit in `synth/cells_by_unit.txt` of the grade's build folder |
| `make place`, `make final` | The layout through detailed placement, or to the GDS |
| `make views` | The hand-off views of both grades, each checked: GDS, LEF, Liberty per corner, netlist, SPEF, SDC and the spare map (`make views-grade` for one grade) |
| `make signoff` | Everything to the GDS, then the level's `signoff run` and the project's own checks; `RELEASE=1` adds a second run under the release bars (`--release`) |
| `make signoff-grades` | The release command: both grades' layouts side by side to the GDS, each grade's `make signoff`, `make views`, then the checks between the grades (limits, LEF abstracts against each other and release 3.0's), the mutant proofs and the memory gate proofs |
| `make check-floorplan`, `make check-outline-rules` | The placed layout and settings against the outline's rule, arrangement, pins, layers and chains; each outline's rule against the other outline |
| `make region-areas`, `make region-image` | Each floorplan region's cell area against its budget (`flow/region_budget_*.json`), and the picture |
| `make check-rails` | The longest rail run from a strap via to an open end, on a good grid and on release 2.0's fault made again |
| `make check-spares`, `make check-spares-placed` | The layout against the spare map: spares present, unmoved, on their ties or their chains, the chain rules, and every register within 20 um of a cluster; also run on their bad cases |
| `make halt-bench`, `make halt-bench-case` | The halt bench's three runs on the RTL, and on a loader that lets a first beat through during a halt, where each must fail |
| `make port-hold` | Hold at FF by port group, for the integration notes |
| `make mutant-proofs` | Unit proofs that the four surviving mutants cannot change an output, each also run on a variant that must fail |
| `make gate-proofs` | Unit proof that each memory's clock rises in exactly the cycles with its chip enable (or `scan_en`) high, and its failure on a gate enable a cycle late |
| `make check-memory-gates` | Each memory gate against release 3.0's leaf buffer plus 14 ps, its slew and its clock-gating slacks at SS and FF |
| `make power-report`, `make power-report-case` | The workload power by group, unit and memory, energy per tile and the standard cells against their bound, from the level's sign-off run; and its failures on a cut table and a figure over the bound |
| `make enable-shares` | The listed register groups' enable shares on the workload run of the RTL |
| `make worst-paths` | The ten worst setup endpoints at SS and hold endpoints at FF of the level's sign-off run |
| `make sim TEST=workload` | One bench run on the RTL in the simulator |

`make test` runs synthesis of both grades, then in five lanes side by side:
`signoff run --only lock,design,bench,coverage,mutants` of `amber_ofu_lp`
(the halt bench counts there as the extra bench); for each compact grade,
the flow through placement, the floorplan and scan check under its rule,
the rail check, the spare check with the chain rules on the placed layout,
the placed-block check (unconstrained endpoints, constraints that match
nothing, illegal macros, unconnected supplies), equivalence of the placed
netlist with the RTL and `signoff run --early` on the placed DEF, with the
scan shift through every chain for the 1.125 GHz grade; the full-size
1.125 GHz grade through placement with its floorplan and rail checks; and
the 16- and 20-lane search-pipeline test, the four-state reset run, the
check of the grades' limits, the halt bench with its bad case, the
capture-assertion case, the memory gate proofs and the enable-share case.
Last, `check-outline-rules` holds each outline's rule against the other
outline. Each of the project's own checks is also run on a bad case of its
own (in `tests/cases/`, or made from a built file), which it must reject.
`.ci/run` took 309 s in a clean clone of commit 35a62df, with an empty
home folder, on 15 cores (31 checks passed).

The ECO scripts of releases 1.2 and 2.1 (`scripts/eco_*.py`,
`flow/eco*.tcl`, `scripts/splice_routes.py`, `scripts/compare_*.py`) are
kept; no build mode of this commit runs them, and release 2.1 is rebuilt
from its own commit.

`build/` may be a link to a cache folder; the Makefile creates a plain one
when it is absent. Each stage is redone when the content of its inputs
changes.
