# Amber-OFU

Amber-OFU is the coarse-to-fine census optical-flow unit of an ADAS SoC. It
takes 32x32-pixel tiles of 8-bit luma on a 128-bit AXI4-Stream, builds a
three-level pyramid, searches each 2x2 pixel group over +-2 pixels at every
level with a 5x5 census and a 20-lane Hamming-cost array, filters the coarse
fields with a 3x3 median, and returns one motion vector per pixel on a
64-bit AXI4-Stream. It is hardened flat on ASAP7 with eight SRAM macros, in
two speed grades from the same RTL and flow: 1.125 GHz and 1.25 GHz. It is
configured over AXI4-Lite at half the core clock.

Release 4.1 mends the halt on error and times `scan_en` in the shift mode,
and lays out all four levels again from its RTL with one flow. `amber_ofu`
and `amber_ofu_1250` are the block in the specification's own outline, the
212.011 x 142.788 um die of releases 1.0 to 2.1 and 4.0 with their pins,
supply shapes and LEF abstract. `amber_ofu_lp` and `amber_ofu_lp_1250` are
the compact derivative of releases 3.0 to 3.2, 188.946 x 127.17 um (24,028
um2), with its own pins and abstract. Every level has a clock gate in front
of each memory and of 36 register groups.

![Routed block of release 4.1 at 1.125 GHz in the specification's outline (run relayout-1)](runs/amber_ofu_relayout_routed.png)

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
same names as release 3.2's, is rebuilt from commit 3ed6146, and releases
3.2 and 4.0, whose levels have the same names as release 4.1's, from
commits 373cd14 and 21f5daf.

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
| 4.1 | ec9abee | `amber_ofu`, `amber_ofu_1250`, `amber_ofu_lp`, `amber_ofu_lp_1250` (the halt mended and `scan_en` timed in the shift mode, all four levels laid out again) | `make signoff-grades RELEASE=1` | run release-4.1 ([runs/release-4.1.rst](runs/release-4.1.rst)) |

## Targets and results

Release 4.1 keeps release 4.0's clocks, modes, port budgets, outlines, pins,
abstracts and flow settings, and every target of release 4.0 and of the
compact derivative (specification, section *Halt and scan enable (release
4.1)*; design review, rows G1 to G18; run record
[runs/relayout-1.rst](runs/relayout-1.rst)). Its figures are from run
relayout-1, the development build of the release sources, and release
4.0's from run outline-1. Where a limit has two values, the first is the
1.125 GHz level's and the second the 1.25 GHz level's; "compact" marks the
compact levels' own limits.

Setup is at the slow corner (SS, 0.63 V, 100 C, 5 % OCV), hold at the fast
corner (FF). Memory figures rest on the fakeram abstracts, which have a
typical view only and charge their clock energy on every edge, and are
estimates.

| Target | Limit | 4.1 `amber_ofu` | 4.1 `amber_ofu_1250` | 4.1 `amber_ofu_lp` | 4.1 `amber_ofu_lp_1250` | 4.0 `amber_ofu` | 4.0 `amber_ofu_1250` |
|---|---|---|---|---|---|---|---|
| `clk_core` setup, SS | +25 ps or more by sign-off, memory gates' enables included | +51.6 ps; gates' enables 86.7 ps or more | +27.0 ps (reset input; next +52.2 ps); 100.3 ps | +52.9 ps; 77.7 ps | +51.3 ps; 55.3 ps | +48.7 ps; 101.6 ps | +46.3 ps; 53.0 ps |
| Hold, FF | met in both modes | +13.9 ps | +10.9 ps | +11.6 ps | +14.2 ps | +10.5 ps | +11.9 ps |
| Port hold, FF, each group | at least 10 ps in both modes by sign-off's parasitics | 16.6 ps (`scan_in`) | 18.3 ps (`scan_in`) | 11.6 ps (`scan_in`) | 18.7 ps (`scan_in`) | 13.5 ps | 12.9 ps |
| Hold buffers | at most 2,073 and 2,501 in all, 530 and 779 on memory inputs; compact 2,397 and 2,332, 894 and 847 | 1,653, of which 264 on memory inputs | 1,910, 305 | 2,139, 711 | 2,250, 364 | 1,945, 427 | 2,369, 349 |
| Workload power | at most 48.0 and 51.0 mW (goals); compact 47.5 and 50.3 mW | 47.23 mW, memories 31.92 mW (estimate) | 50.27 mW, 33.14 mW | 47.05 mW, 31.92 mW | 49.86 mW, 33.14 mW | 47.23 mW | 50.29 mW |
| Standard cells' power | at most 15.61 and 17.42 mW; compact 15.39 and 16.96 mW | 15.31 mW | 17.13 mW | 15.13 mW | 16.72 mW | 15.31 mW | 17.16 mW |
| Energy per tile | reported | 79.14 nJ, 25.65 nJ in the standard cells | 75.81 nJ, 25.84 nJ | 78.84 nJ, 25.35 nJ | 75.19 nJ, 25.21 nJ | 79.13 nJ | 75.84 nJ |
| Spares | about 2 % of the placed cells; every register within 20 um of a cluster; 112 gates or more within 20 um of `u_csr` and a loader cluster | 1,268 in 70 clusters, 2.75 %; 17.39 um; 120 gates near `u_csr`; 5 loader clusters | 1,228 in 69, 2.66 %; 17.60 um; 112; 2 | 1,059 in 59, 2.29 %; 17.98 um; 120; 2 | 1,219 in 65, 2.61 %; 17.60 um; 120; 10 | 1,195 in 68; 112; 1 | 1,220 in 69; 120; 1 |
| Die area | at most 30,273 um2; compact 24,500 um2 | 212.011 x 142.788 um, 30,273 um2; 58.2 % routed | the same outline and abstract; 58.3 % | 188.946 x 127.17 um, 24,028 um2; 73.5 % | the same; 73.7 % | 30,273 um2; 58.1 % | 58.3 % |
| Throughput | at most 2,200 cycles a tile | 1,885 | 1,885 | 1,885 | 1,885 | 1,885 | 1,885 |
| Insertion delay | at most 350 ps, both clocks | `clk_core` 249.8 to 286.3 ps, `clk_ctrl` 266.8 to 271.7 ps | 253.7 to 299.5 ps, 278.9 to 282.3 ps | 235.5 to 290.8 ps, 296.4 to 306.2 ps | 215.1 to 273.9 ps, 244.3 to 250.2 ps | 237.4 to 291.3 ps | 239.0 to 286.9 ps |
| Skew | at most 80 ps, both clocks | `clk_core` 36.4 ps (SS), 22.6 ps (FF); sign-off 26.2 ps | 45.8 ps, 27.0 ps; 39.7 ps | 55.2 ps, 38.7 ps; 41.0 ps | 58.8 ps, 41.2 ps; 48.8 ps | 53.9 ps, 34.5 ps; 30.3 ps | 47.9 ps, 36.3 ps; 42.2 ps |
| Static IR drop | at most 2 % per rail | VDD 0.63 %, VSS 0.72 % (estimate) | 0.67 %, 0.89 % | 0.63 %, 0.90 % | 1.11 %, 1.08 % | 1.08 %, 1.25 % | 0.54 %, 0.77 % |
| Vt mix, routed block | SLVT at most 32 %, RVT at least 30 % | SLVT 0.6 %, RVT 96.6 % of 46,130 cells | SLVT 1.4 %, RVT 95.7 % of 46,151 | SLVT 0.6 %, RVT 96.7 % of 46,307 | SLVT 1.1 %, RVT 95.5 % of 46,733 | SLVT 0.6 %, RVT 96.6 % | SLVT 1.1 %, RVT 95.0 % |
| TT leakage | reported before and after recovery | 1,058.4 to 1,046.2 uW (standard cells 27.22 to 15.02 uW) | 1,094.9 to 1,049.2 uW (63.72 to 18.04 uW) | 1,057.4 to 1,046.3 uW (26.18 to 15.05 uW) | 1,059.1 to 1,049.0 uW (27.94 to 17.77 uW) | 1,055.0 to 1,046.2 uW | 1,060.7 to 1,048.4 uW |
| Scan shift mode | 5 ns, `scan_en` timed | setup +2,132 ps; all 8 chains shift | +2,081 ps; all 8 chains shift | +2,084 ps; all 8 | +2,136 ps; all 8 | +2,621 ps, `scan_en` held at 1 | +2,663 ps, held at 1 |
| DRC, LVS | no class of error beyond a stock block's | 0 router violations; 34,383 stock markers; traced | 0; 35,475; traced | 0; 30,012; traced | 0; 29,833; traced | 0; 33,828 | 0; 35,527 |
| Cells | ceiling 80,000 | 38,660 synthesized, 46,130 placed; 128 clock gates | 38,709, 46,151 | 38,660, 46,307 | 38,709, 46,733 | 46,145 placed | 46,652 placed |
| Coverage, mutants | 90 % lines and branches; 26 of 30 and 14 of 20 | 99.9 % and 99.4 %; 29 of 30 and 18 of 20 | the same RTL and bench | the same | the same | the same | the same |
| Wire length | reported | 403,696 um | 409,772 um | 393,146 um | 399,633 um | 411,127 um | 412,314 um |

Port hold is read by the project's check with sign-off's parasitics.
Insertion and skew come from the project's own clock check at SS and FF,
which counts the memories' clock pins through their gates, and from
sign-off's skew over the flops. The worst paths of the full-outline levels
are in [runs/worst-paths-relayout-1-1125.rst](runs/worst-paths-relayout-1-1125.rst)
and [runs/worst-paths-relayout-1-1250.rst](runs/worst-paths-relayout-1-1250.rst).
The compact derivative's earlier figures (releases 3.0 to 3.2) are in runs
respin-1 and release-3.2, and release 2.0's in the specification's outline
in run release-2.0.

## Status

Release 4.1 is signed off at all four levels (run release-4.1, on commit
ec9abee, 2026-12-26, 2 h 28 min 54 s): `amber_ofu`, `amber_ofu_1250`,
`amber_ofu_lp` and `amber_ofu_lp_1250` each gave SIGNOFF PASS with 29
checks passed, in the normal run and under the release bars, with every
power goal met and the record of the development build (run relayout-1)
matched. Every own check of the four levels passed, among them the
hold-buffer check at the level's own limits, the port-hold check at 10 ps,
the memory clock plan's check, the power report with the standard cells'
bound, the spare check with its plan and dense groups, the halt bench with
its three bad cases and the loader assertion case. `make views` of all four
levels with its checks, the checks between the grades, the outline rules,
the mutant proofs (10 of 10) and the memory gate proofs passed. Every final
DEF equals run relayout-1's byte for byte. Nothing is listed in
`signoff/pending`. Releases 4.0 and 3.2 stay signed off by their own runs.

Closed in release 4.1: the halt ends once ERROR has been cleared and ENABLE
set, whatever HALT_ON_ERROR did in between (the loader's flag clears where
it sees HALT_ON_ERROR low), and setting HALT_ON_ERROR while ERROR is set no
longer lets a first beat through (the ENABLE override reads HALT_ON_ERROR as
written); the halt bench's runs for both orders and an interface-rule check
apart from its model, each seen failing on the RTL before the change;
`scan_en` timed at 5 ns, setup and hold, in the shift mode, so the written
reason of the flow's setup false path on it is true; the memory clock plan
plans a memory again after a first setup repair where no trial kept its
guard, and counts a branch buffer against the net it hangs from (review row
F12 of release 4.0); spare flops' scan hops keep 5 um under the chain's
limit at the stitch; review rows G1 to G18.

Open and known weaknesses:

- At 1.25 GHz in the specification's outline the worst setup path is the
  reset input's one-cycle bound into the core reset's first stage, at
  +27.0 ps, 2.0 ps over the +25 ps target; the router read it 6.2 ps more
  optimistic than sign-off, beyond the 2.5 ps that set that grade's 30 ps
  repair margin. The next path has +52.2 ps.
- Port hold at FF rests on a small extra target on the placement estimate
  and on the check: no repair runs on the routed block. The smallest group
  keeps 11.6 ps (`scan_in`, compact 1.125 GHz), 1.6 ps above the 10 ps.
- The memory clock plan reads the placement estimate: a memory that fits
  only with a late clock before the first repair keeps it, deferred
  memories are planned after the others have taken the upper nets, and the
  plan's table mixes setup read before and after that repair (rows G13,
  G14).
- The spare gates within 20 um of `u_csr` at 1.25 GHz in the specification's
  outline are exactly the 112 asked for. The spare hop margin holds at the
  stitch only (row G16).
- The compact level at 1.125 GHz has 711 hold buffers on its memory inputs,
  against 424 in release 3.2 and its limit of 894.
- The pixel stream's timing bounds in the interface (first beat within
  three core edges, gaps of 4, 11 and 9 cycles) were proved once with a
  harness that is not in the repository, and no committed check holds them.
- The memory power saving of release 3.1 rests on abstracts that charge a
  clock edge's energy whatever the chip enable says; a macro that stops its
  own clock would save less. All memory figures are estimates.
- The locked bench's halt belief keeps release 2.1's rule; none of its runs
  drives the write orders that release 4.1 changes, which the halt bench
  covers. The locked bench and the halt bench check the loader's assertions
  from their first reset; a run from a random start lives in
  `tests/loader/`.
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
| `make signoff-grades` | The release command, for all four levels: the layouts to the GDS, the two grades of an outline side by side and the compact outline first, each level's `make signoff` in turn, `make views` of both outlines, then the checks between the grades (the limits, and for each outline the LEF abstracts against each other and against release 3.0's or 1.1's), the outline rules, the mutant proofs and the memory gate proofs. A failing step fails the command, and the steps after it still run |
| `make check-compact-digests` | Release 4.0's check, which holds at commit 21f5daf only: the compact levels' final DEFs against the SHA-256 digests of release 3.2's, listed in `tests/release/`, and its failure on a copy of the list with one digest changed. From release 4.1 the compact levels are laid out from new RTL, and the release run leaves it out |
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
`.ci/run` with the four levels passed 45 checks in 551 s in a clean clone
of commit 0573d63, with an empty home folder, on 15 cores, and in 579 s on
the release commit ec9abee, at the lowest priority beside its release run.
The commit after 0573d63 changed only this paragraph.

The ECO scripts of releases 1.2 and 2.1 (`scripts/eco_*.py`,
`flow/eco*.tcl`, `scripts/splice_routes.py`, `scripts/compare_*.py`) are
kept; no build mode or CI step of this commit runs them. They run at the
commits of those releases, 6435d6e and f9b07bd, and so does release 4.0's
`make check-compact-digests` at 21f5daf.

`build/` may be a link to a cache folder; the Makefile creates a plain one
when it is absent. Each stage is redone when the content of its inputs
changes.
