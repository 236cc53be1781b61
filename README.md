# Amber-OFU

Amber-OFU is the coarse-to-fine census optical-flow unit of an ADAS SoC. It
takes 32x32-pixel tiles of 8-bit luma on a 128-bit AXI4-Stream, builds a
three-level pyramid, searches each 2x2 pixel group over +-2 pixels at every
level with a 5x5 census and a 20-lane Hamming-cost array, filters the coarse
fields with a 3x3 median, and returns one motion vector per pixel on a
64-bit AXI4-Stream. It is hardened flat on ASAP7 with eight SRAM macros, in
two speed grades from the same RTL and flow: 1.125 GHz and 1.25 GHz. It is
configured over AXI4-Lite at half the core clock.

Release 4.0 (`amber_ofu`, `amber_ofu_1250`) is the block in the
specification's own outline, the 212.011 x 142.788 um die of releases 1.0
to 2.1 with their pins, supply shapes and LEF abstract, for an SoC that
keeps that slot. It lays out release 3.2's RTL, with a clock gate in front
of each memory and of 36 register groups, at both grades, and draws about a
quarter less workload power than release 2.0 in the same outline.

![Routed block of release 4.0 at 1.125 GHz (run outline-1)](runs/amber_ofu_outline_routed.png)

Releases 3.0 to 3.2 (`amber_ofu_lp`, `amber_ofu_lp_1250`) are a compact
derivative of 24,028 um2 with the same RTL from release 3.1, built from the
same commit, and release 4.0 keeps release 3.2's compact layouts byte for
byte.

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review record is in
[doc/design_review.rst](doc/design_review.rst), and what the SoC top must
provide is in [doc/integration.rst](doc/integration.rst).

## Releases

Each release is rebuilt from its own commit with its own command; its
figures are those of the run named. The lock holds release 2.1's bench and
model; from release 3.1 the RTL is the project's own again, so releases 1.0
to 3.1, release 3.0's levels `amber_ofu_c` and `amber_ofu_c_1250` among them,
are rebuilt only from their own commits. Release 3.1, whose levels have the
same names as release 3.2's, is rebuilt from commit 3ed6146.

| Release | Commit | Levels | Command | Signed off by |
|---|---|---|---|---|
| 1.0 | 3f36c37 | `amber_ofu` | `make signoff RELEASE=1` | run release-1.0 ([runs/release-1.0.rst](runs/release-1.0.rst)) |
| 1.1 | be3e610 | `amber_ofu`, `amber_ofu_1250` | `make signoff-grades RELEASE=1` | run release-1.1 ([runs/release-1.1.rst](runs/release-1.1.rst)) |
| 1.2 | 6435d6e | `amber_ofu_eco1`, `amber_ofu_1250_eco1` (ECOs on 1.1's layouts) | `make signoff-grades RELEASE=1` | run release-1.2 ([runs/release-1.2.rst](runs/release-1.2.rst)) |
| 2.0 | 3c0882a | `amber_ofu`, `amber_ofu_1250` | `make signoff-grades RELEASE=1` | run release-2.0 ([runs/release-2.0.rst](runs/release-2.0.rst)) |
| 2.1 | f9b07bd | `amber_ofu_eco2`, `amber_ofu_1250_eco2` (metal-only ECOs on 2.0's layouts) | `make signoff-grades ECO=1 RELEASE=1` | run release-2.1 ([runs/release-2.1.rst](runs/release-2.1.rst)) |
| 3.0 | 01afcb2 | `amber_ofu_c`, `amber_ofu_c_1250` (compact outline, new full-layer base) | `make signoff-grades RELEASE=1` | run release-3.0 ([runs/release-3.0.rst](runs/release-3.0.rst)) |
| 3.1 | 3ed6146 | `amber_ofu_lp`, `amber_ofu_lp_1250` (clock gates in front of the memories, in release 3.0's outline) | `make signoff-grades RELEASE=1` | run release-3.1 ([runs/release-3.1.rst](runs/release-3.1.rst)) |
| 3.2 | 373cd14 | `amber_ofu_lp`, `amber_ofu_lp_1250` (release 3.1 laid out again for setup margin, hold-buffer area and spare reach) | `make signoff-grades RELEASE=1` | run release-3.2 ([runs/release-3.2.rst](runs/release-3.2.rst)) |
| 4.0 | 21f5daf | `amber_ofu`, `amber_ofu_1250` (release 3.2's RTL in the specification's outline, new full-layer base), with the compact levels of release 3.2 signed off in the same run | `make signoff-grades RELEASE=1` | run release-4.0 ([runs/release-4.0.rst](runs/release-4.0.rst)) |

## Targets and results

Release 4.0 keeps release 3.2's RTL, memory and register gates, clocks,
modes, constraints, port budgets and flow, and release 2.0's outline, pins,
abstract and floorplan arrangement (specification, section *The
specification's outline again (release 4.0)*; design review, rows F1 to
F17; run record [runs/outline-1.rst](runs/outline-1.rst)). Its figures are
from run outline-1, attempt 1, the development build of the release
sources. Release 2.0's are from its sign-off folders read again with this
commit's scripts (run release-2.0), and release 3.2's from run respin-1.

| Target | Limit | 4.0, 1.125 GHz (`amber_ofu`) | 4.0, 1.25 GHz (`amber_ofu_1250`) | 2.0, 1.125 GHz | 2.0, 1.25 GHz | 3.2, 1.125 GHz (compact) | 3.2, 1.25 GHz (compact) |
|---|---|---|---|---|---|---|---|
| `clk_core` setup, SS | +25 ps or more by sign-off, memory gates' enables included | +48.7 ps; gates' enables 101.6 ps or more | +46.3 ps; 53.0 ps | +36.0 ps | +33.1 ps | +54.0 ps; 60.8 ps | +50.9 ps; 101.8 ps |
| Hold, FF | met in both modes | +10.5 ps | +11.9 ps | +8.7 ps | +9.2 ps | +9.7 ps | +11.3 ps |
| Port hold, FF, each group | at least 10 ps in both modes by sign-off's parasitics | 13.5 ps (`scan_in`) | 12.9 ps (`scan_in`) | 8.7 ps (`scan_in`) | 15.8 ps (`scan_in`) | 10.7 ps | 11.3 ps |
| Hold buffers | at most 2,073 and 2,501 in all, 530 and 779 on memory inputs | 1,945, of which 427 on memory inputs | 2,369, 349 | 2,073, 615 | 2,501, 870 | 1,684, 424 | 2,235, 623 |
| Workload power | at most 48.0 and 51.0 mW (goals) | 47.23 mW, memories 31.92 mW (estimate) | 50.29 mW, 33.14 mW | 61.19 mW | 66.07 mW | 47.09 mW | 50.06 mW |
| Standard cells' power | at most 15.61 and 17.42 mW | 15.31 mW | 17.16 mW | 15.79 mW | 17.95 mW | 15.16 mW | 16.92 mW |
| Energy per tile | reported | 79.13 nJ, 25.65 nJ in the standard cells | 75.84 nJ, 25.87 nJ | 102.52 nJ, 26.46 nJ | 99.63 nJ, 27.07 nJ | 78.89 nJ, 25.4 nJ | 75.48 nJ, 25.5 nJ |
| Spares | about 2 % of the placed cells; every register within 20 um of a cluster; 112 gates or more within 20 um of `u_csr` and a loader cluster | 1,195 in 68 clusters, 2.59 %; 17.66 um; 112 gates near `u_csr`; 1 loader cluster | 1,220 in 69, 2.62 %; 17.77 um; 120; 1 | 1,045 in 62, 2.24 %; 17.50 um; 72; 1 | 1,087 in 63, 2.27 %; 17.60 um; 72; 2 | 1,092 in 61; 120; 1 | 1,083 in 60; 120; 3 |
| Die area | at most 30,273 um2 (compact: 24,500) | 212.011 x 142.788 um, 30,273 um2; 51.3 % at the start, 58.1 % routed | the same outline and abstract; 51.3 %, 58.3 % | the same; 52.1 %, 58.2 % | the same; 52.2 %, 58.5 % | 24,028 um2; 73.4 % routed | 73.6 % |
| Throughput | at most 2,200 cycles a tile | 1,885 | 1,885 | 1,885 | 1,885 | 1,885 | 1,885 |
| Insertion delay | at most 350 ps, both clocks | `clk_core` 237.4 to 291.3 ps, `clk_ctrl` 274.8 to 279.4 ps | 239.0 to 286.9 ps, 273.4 to 283.2 ps | 233.9 to 288.8 ps, 257.6 to 259.9 ps | 241.2 to 290.9 ps, 274.1 to 275.8 ps | 228.6 to 276.5 ps | 220.7 to 278.6 ps |
| Skew | at most 80 ps, both clocks | `clk_core` 53.9 ps (SS), 34.5 ps (FF); sign-off 30.3 ps | 47.9 ps, 36.3 ps; 42.2 ps | 54.9 ps, 28.9 ps; 33.2 ps | 49.6 ps, 28.8 ps; 30.0 ps | 47.9 ps, 22.6 ps; 27.6 ps | 57.9 ps, 41.3 ps; 48.2 ps |
| Static IR drop | at most 2 % per rail | VDD 1.08 %, VSS 1.25 % (estimate) | 0.54 %, 0.77 % | 0.94 %, 0.89 % | 1.43 %, 1.11 % | 0.87 %, 1.04 % | 0.67 %, 0.98 % |
| Vt mix, routed block | SLVT at most 32 %, RVT at least 30 % | SLVT 0.6 %, RVT 96.6 % of 46,145 cells | SLVT 1.1 %, RVT 95.0 % of 46,652 | SLVT 0.5 %, RVT 96.8 % | SLVT 1.1 %, RVT 95.7 % | SLVT 0.6 %, RVT 96.8 % | SLVT 1.6 %, RVT 95.5 % |
| TT leakage | reported before and after recovery | 1,055.0 to 1,046.2 uW (standard cells 23.83 to 14.96 uW) | 1,060.7 to 1,048.4 uW (29.52 to 17.18 uW) | 1,044.8 uW after | 1,048.4 uW after | 1,061.1 to 1,046.8 uW | 1,078.0 to 1,051.1 uW |
| Scan shift mode | 5 ns | setup +2,621 ps; all 8 chains shift | +2,663 ps; all 8 chains shift | +2,593 ps | +2,667 ps | +2,641 ps | +2,691 ps |
| DRC, LVS | no class of error beyond a stock block's | 0 router violations; 33,828 stock markers; traced | 0; 35,527; traced | 0; 33,964 | 0; 33,729 | 0; 29,915 | 0; 29,761 |
| Wire length | reported | 411,127 um | 412,314 um | 406,602 um | 411,523 um | 396,225 um | 401,861 um |

Release 2.0's port hold is read by this commit's check on its sign-off
folders (`scan_in` 8.7 ps at 1.125 GHz, under the 10 ps that release 4.0
adds); release 3.2's by the same check on its own (the compact levels are
held to 10 ps as well). Insertion and skew come from the project's own clock
check at SS and FF, which counts the memories' clock pins through their
gates, and from sign-off's skew over the flops. The worst paths of each grade
are in [runs/worst-paths-outline-1-1125.rst](runs/worst-paths-outline-1-1125.rst)
and [runs/worst-paths-outline-1-1250.rst](runs/worst-paths-outline-1-1250.rst).

### Compact derivative (release 3.2)


Release 3.2 keeps release 3.1's RTL, outline (188.946 x 127.17 um), pins, LEF
abstract, memory and register gates, clocks, modes, constraints and port
budgets, and lays both grades out again (specification, section *Margin and
area recovery (release 3.2)*; design review, rows H1 to H12; run record
[runs/respin-1.rst](runs/respin-1.rst)). It adds targets: setup at SS of at
least +25 ps by sign-off, at most release 3.0's hold buffers (in all and on
the memory inputs), power goals of release 3.1's figure plus 1 % with the
standard cells' part within release 3.1's plus 2 %, and release 3.0's spare
reach near the control block and the loader. The release 3.2 figures are
from run respin-1, the development build of the release sources; the
release 3.1 columns are from run power-1.

Setup is at the slow corner (SS, 0.63 V, 100 C, 5 % OCV), hold at the fast
corner (FF). Memory figures rest on the fakeram abstracts, which have a
typical view only and charge their clock energy on every edge, and are
estimates.

| Target | Limit | 3.2, 1.125 GHz (`amber_ofu_lp`) | 3.2, 1.25 GHz (`amber_ofu_lp_1250`) | 3.1, 1.125 GHz | 3.1, 1.25 GHz |
|---|---|---|---|---|---|
| `clk_core` setup, SS | +25 ps or more by sign-off (release 3.2), memory gates' enables included | +54.0 ps; gates' enables 60.8 ps or more | +50.9 ps; 101.8 ps | +14.6 ps; 33.0 ps | +29.2 ps; 32.0 ps |
| Hold, FF | met in both modes | +9.7 ps | +11.3 ps | +12.3 ps | +13.1 ps |
| Hold buffers | at most 2,397 and 2,332 in all, 894 and 847 on memory inputs | 1,684, of which 424 on memory inputs | 2,235, 623 | 2,733, 1,303 | 2,070, 686 |
| Workload power | at most 47.5 and 50.3 mW (goals) | 47.09 mW, memories 31.93 mW (estimate) | 50.06 mW, 33.14 mW | 47.02 mW | 49.77 mW |
| Standard cells' power | at most 15.39 and 16.96 mW | 15.16 mW | 16.92 mW | 15.09 mW | 16.63 mW |
| Energy per tile | reported | 78.9 nJ, 25.4 nJ of it in the standard cells | 75.5 nJ, 25.5 nJ | 78.8 nJ, 25.3 nJ | 75.1 nJ, 25.1 nJ |
| Spares | about 2 % of the placed cells; every register within 20 um of a cluster; 112 gates or more within 20 um of `u_csr` and a loader cluster | 1,092 in 61 clusters, 2.38 %; 18.85 um; 120 gates near `u_csr`; 1 loader cluster | 1,083 in 60, 2.34 %; 18.90 um; 120; 3 | 968 in 56, 2.07 %; 88; none | 1,058 in 59, 2.28 %; 112; 3 |
| Die area | at most 24,500 um2 | 188.946 x 127.17 um, 24,028 um2; core 73.4 % routed | the same outline and LEF abstract; 73.6 % | the same; 73.6 % | the same; 73.4 % |
| `clk_ctrl` | 1,777.778 or 1,600 ps, divided by two, synchronous | timed with `clk_core` | the same | the same | the same |
| Scan shift mode | 5 ns | setup +2,641 ps; all 8 chains shift | setup +2,691 ps; all 8 chains shift | +2,616 ps | +2,650 ps |
| Throughput | at most 2,200 cycles a tile | 1,885 | 1,885 | 1,885 | 1,885 |
| Insertion delay | at most 350 ps, both clocks | `clk_core` 228.6 to 276.5 ps, `clk_ctrl` 260.4 to 263.9 ps (SS, own check, memory clock pins through their gates) | 220.7 to 278.6 ps, 246.1 to 252.3 ps | 254.5 to 312.1 ps, 268.7 to 271.0 ps | 247.2 to 293.9 ps, 289.8 to 296.5 ps |
| Skew | at most 80 ps, both clocks | `clk_core` 47.9 ps (SS), 22.6 ps (FF); sign-off 27.6 ps | 57.9 ps, 41.3 ps; sign-off 48.2 ps | 57.6 ps, 40.6 ps; 26.8 ps | 46.7 ps, 30.5 ps; 42.3 ps |
| Static IR drop | at most 2 % per rail | VDD 0.87 %, VSS 1.04 % (estimate); longest rail run to a via 5.32 um | VDD 0.67 %, VSS 0.98 % | 0.59 %, 0.87 % | 0.84 %, 0.94 % |
| Vt mix, routed block | SLVT at most 32 %, RVT at least 30 % | SLVT 0.6 %, RVT 96.8 %, LVT 2.5 % of 45,908 cells | SLVT 1.6 %, RVT 95.5 %, LVT 2.9 % of 46,287 | SLVT 0.5 %, RVT 96.9 % | SLVT 1.1 %, RVT 95.4 % |
| TT leakage | reported before and after recovery | 1,061.1 to 1,046.8 uW (standard cells 29.88 to 15.61 uW); band 50 ps | 1,078.0 to 1,051.1 uW (46.77 to 19.89 uW) | 1,055.4 to 1,045.1 uW | 1,057.0 to 1,048.4 uW |
| Routing layers | signals on M1 to M7 | M2 to M7; supply pins on M7 | the same | the same | the same |
| DRC, LVS | no class of error beyond a stock block's | 0 router violations; 29,915 stock markers; traced | 0; 29,761; traced | 0; 29,436 | 0; 29,236 |
| Cells | ceiling 80,000 | 38,670 synthesized, 45,908 placed; 128 clock gates | 38,741, 46,287 | 38,670, 46,722 | 38,741, 46,328 |
| Coverage, mutants | 90 % lines and branches; 26 of 30 and 14 of 20 | 99.9 % and 99.4 %; 29 of 30 and 18 of 20; survivors 30, 107, 112, each proved harmless | the same RTL and bench | the same | the same |
| Wire length | reported | 396,225 um | 401,861 um | 400,768 um | 400,056 um |

Insertion and skew come from the project's own clock check at SS and FF,
which counts the memories' clock pins through their gates, and from
sign-off's skew over the flops. The worst paths of each grade are listed in
run respin-1.

## Status

Release 4.0 is signed off at all four levels (run release-4.0, on commit
21f5daf, 2026-12-25, 1 h 54 min 17 s): `amber_ofu`, `amber_ofu_1250`,
`amber_ofu_lp` and `amber_ofu_lp_1250` each gave SIGNOFF PASS with 29
checks passed, in the normal run and under the release bars, with every
power goal met. Every own check of the four levels passed, among them the
hold-buffer check at the level's own limits, the port-hold check at 10 ps,
the memory clock plan's check, the memory gate check, the power report with
the standard cells' bound, the spare check with its plan and dense groups,
the region budgets, the timer spread, the scan shift of all 8 chains, the
halt bench and the loader assertion case. `make views` of all four levels
with its checks, the checks between the grades (each outline's abstracts
against release 3.0's or release 1.1's and each other), the outline rules,
the compact DEFs against release 3.2's digests, the mutant proofs (10 of
10) and the memory gate proofs passed. The full-outline final DEFs equal
run outline-1's byte for byte. Nothing is listed in `signoff/pending`.
Releases 3.2 and 3.1 stay signed off by their own runs.

Closed in release 4.0: the compact levels' own checks and the full levels'
take their limits by level; a port-hold check per group and mode by
sign-off's parasitics (`make check-port-hold`) and a hold target of the
repair's own on the port paths; the memory clock plan's check
(`make check-memory-plan`), which fails a memory that kept no trial within
its guard; trials of the plan on a clock buffer of the gate's own, which
took the memory-input hold buffers at 1.125 GHz from 548 to 427; the fork
loop's unexplained 20 ps reserve replaced by a check after each buffer;
guards on the tree stage's changes to the port delays (FLW 945 to 947); the
repair and recovery settings kept or set again from the timer spread of
both new layouts; a bad case for the full outline's region budgets; CI on
all four levels; review rows F1 to F17.

Open and known weaknesses:

- Port hold at FF rests on a small extra target on the placement estimate
  and on the check: detailed routing took 7 to 9 ps from the port paths
  after the last repair, and no repair runs on the routed block. The
  smallest group keeps 13.5 and 12.9 ps (`scan_in`), 3.5 and 2.9 ps above
  the 10 ps.
- The memory clock plan reads the placement estimate, and a clock buffer of
  a gate's own is not counted against the net it hangs from: once routed,
  five memories sit 9.0 to 14.1 ps before their launchers' median at FF,
  past the plan's 8 ps early limit (review row F12). Hold and skew are met.
- The spare gates within 20 um of `u_csr` at 1.125 GHz are exactly the 112
  asked for.
- The memory power saving of release 3.1 rests on abstracts that charge a
  clock edge's energy whatever the chip enable says; a macro that stops its
  own clock would save less. All memory figures are estimates.
- Compact derivative: at 1.25 GHz its standard cells draw 16.92 mW against
  their bound of 16.96 mW, and the memory clock plan's offsets there are
  those of release 3.2.
- The locked bench and the halt bench check the loader's assertions from
  their first reset because they hold reset from time zero; a run of them
  from a random start would need the case bench's hold, which lives in
  `tests/loader/`, not in the locked bench.
- The 16-lane configuration has no layout, the median proof's bound rests
  on an argument, and the kit has one set of RC rules.

## Building

The project needs the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys with sby and ABC, KLayout, Verilator, the
sign-off command `signoff`, and the synthesis, place-and-route, simulation
and equivalence tools listed in [tools/README.rst](tools/README.rst), which
also says which tool runs each step.

Every target builds one grade and one outline: `GRADE=1125` (default) or
`GRADE=1250`, and `OUTLINE=compact` (default, levels `amber_ofu_lp` and
`amber_ofu_lp_1250` in `build/amber_ofu_lp/` and
`build/amber_ofu_lp_1250/`, the compact derivative of releases 3.0 to 3.2)
or `OUTLINE=full` (the specification's outline of releases 1.0 to 2.1 and
4.0, levels `amber_ofu` and `amber_ofu_1250` in `build/` and
`build/amber_ofu_1250/`). CI and the release command build and check all
four levels. Both outlines of a grade share its synthesized
netlist. The level's sign-off configuration in `signoff/` gives its core
clock period to the constraints.

| Command | What it does |
|---|---|
| `make test` | The CI checks (see below); `.ci/run` calls it |
| `make synth` | Synthesis, with a cell count per unit in `synth/cells_by_unit.txt` of the grade's build folder |
| `make place`, `make final` | The layout through detailed placement, or to the GDS |
| `make views` | The hand-off views of both grades of the outline, each checked: GDS, LEF, Liberty per corner, netlist, SPEF, SDC and the spare map (`make views-grade` for one grade) |
| `make signoff` | Everything to the GDS, then the level's `signoff run` and the project's own checks; `RELEASE=1` adds a second run under the release bars (`--release`) |
| `make signoff-grades` | The release command, for all four levels: the layouts to the GDS, the two grades of an outline side by side and the compact outline first, each level's `make signoff` in turn, `make views` of both outlines, then the checks between the grades (the limits, and for each outline the LEF abstracts against each other and against release 3.0's or 1.1's), the outline rules, the compact DEFs against release 3.2's, the mutant proofs and the memory gate proofs. A failing step fails the command, and the steps after it still run |
| `make check-compact-digests` | The compact levels' final DEFs against the SHA-256 digests of release 3.2's, listed in `tests/release/`, and its failure on a copy of the list with one digest changed |
| `make check-floorplan`, `make check-outline-rules` | The placed layout and settings against the outline's rule, arrangement, pins, layers and chains; each outline's rule against the other outline |
| `make region-areas`, `make region-image` | Each floorplan region's cell area against its budget (`flow/region_budget_*.json`), and the picture |
| `make check-rails` | The longest rail run from a strap via to an open end, on a good grid and on release 2.0's fault made again |
| `make check-spares`, `make check-spares-placed` | The layout against the spare map: spares present, unmoved, on their ties or their chains, the chain rules, and every register within 20 um of a cluster; also run on their bad cases |
| `make halt-bench`, `make halt-bench-case`, `make halt-bench-flag-case`, `make halt-bench-override-case` | The halt bench's four runs on the RTL; each run again on a loader that lets a first beat through during a halt, `clear_before_disable` on a loader whose halt flag outlasts a cleared HALT_ON_ERROR, and `rearm_after_window` on an ENABLE override that reads HALT_ON_ERROR as before a write, where each must fail |
| `make port-hold`, `make check-port-hold` | Hold at FF of the paths from and to each port group in both modes, on the level's sign-off layout, parasitics and constraints; the check holds every group to the level's floor and must reject a table with `scan_in` at 8.4 ps |
| `make mutant-proofs` | Unit proofs that the surviving mutants (15, 30, 101, 105 and 112 by their changes) cannot change an output, each also run on a variant that must fail |
| `make loader-assertion-case` | The loader's assertions quiet from a random start before reset, and each seen firing after it on a forced grant or a mutated copy |
| `make gate-proofs` | Unit proof that each memory's clock rises in exactly the cycles with its chip enable (or `scan_en`) high, and its failure on a gate enable a cycle late |
| `make check-memory-gates` | Each memory gate against the leaf buffer that it replaced plus 14 ps (release 3.0's for the compact levels, release 2.0's for the full ones), its slew and its clock-gating slacks at SS and FF |
| `make power-report`, `make power-report-case` | The workload power by group, unit and memory, energy per tile and the standard cells against their bound, from the level's sign-off run; and its failures on a cut table and a figure over the bound |
| `make enable-shares` | The listed register groups' enable shares on the workload run of the RTL |
| `make worst-paths` | The ten worst setup endpoints at SS and hold endpoints at FF of the level's sign-off run |
| `make timer-spread` | The router's timer against sign-off, endpoint by endpoint, setup at SS and hold at FF in both modes, on the level's sign-off layout |
| `make memory-clock-plan` | Each memory's clock against the registers that launch into it at SS and FF, with the slacks at its pins, its read data and its gate's enable |
| `make stage-cone` | Setup of the paths from one register (`CONE_FROM`, default `u_loader.tile_active`) at each layout stage, in the router's timer |
| `make check-hold-buffers` | Hold buffers by cause and per memory against the level's limits, and its failure with limits one below the block's own |
| `make check-memory-plan` | Every memory's clock plan from the tree stage kept its setup guard and early limit, for exactly the 8 memories, and its failure on a copy with one memory short |
| `make sim TEST=workload` | One bench run on the RTL in the simulator |

`make test` runs synthesis of both grades, then in six lanes side by side:
`signoff run --only lock,design,bench,coverage,mutants` of `amber_ofu_lp`
(the halt bench counts there as the extra bench); for each of the four
levels, compact and full-size at both grades, the flow through placement,
the floorplan and scan check under its outline's rule, the rail check, the
spare check with the chain rules on the placed layout, the placed-block
check (unconstrained endpoints, constraints that match nothing, illegal
macros, unconnected supplies), equivalence of the placed netlist with the
RTL and `signoff run --early` on the placed DEF, with the scan shift
through every chain for `amber_ofu_lp`; and the 16- and 20-lane
search-pipeline test, the four-state reset run, the check of the grades'
limits, the halt bench with its three bad cases, the capture-assertion case, the
memory gate proofs, the enable-share case and the loader assertion case.
The two outlines of a grade share its synthesis, which runs once before the
lanes, and each level checks its placed netlist in its own folder
(`equiv/placed` in the level's build folder).
Last, `check-outline-rules` holds each outline's rule against the other
outline. Each of the project's own checks is also run on a bad case of its
own (in `tests/cases/`, or made from a built file), which it must reject.
`.ci/run` with the four levels passed 43 checks in 401 s in a clean clone
of commit 918509f, with an empty home folder, on 15 cores, and in 603 s on
the release commit 21f5daf, at the lowest priority beside its release run.
The commit after 918509f changed only this paragraph.

The ECO scripts of releases 1.2 and 2.1 (`scripts/eco_*.py`,
`flow/eco*.tcl`, `scripts/splice_routes.py`, `scripts/compare_*.py`) are
kept; no build mode of this commit runs them, and release 2.1 is rebuilt
from its own commit.

`build/` may be a link to a cache folder; the Makefile creates a plain one
when it is absent. Each stage is redone when the content of its inputs
changes.
