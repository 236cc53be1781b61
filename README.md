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

![Routed block, 1.25 GHz grade](runs/amber_ofu_routed.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review record is in
[doc/design_review.rst](doc/design_review.rst), and what the SoC top must
provide is in [doc/integration.rst](doc/integration.rst).

## Targets and results

Release 1.1 is commit be3e610. Its sources, flow and scripts equal those of
c2a4efa, which was first named as the release, and it is the first commit that
also holds release 1.1's own sign-off record in `runs/signoff.csv`: at
c2a4efa the record still had release 1.0's rows for `amber_ofu` and none for
`amber_ofu_1250`, so `make signoff-grades RELEASE=1` failed the record check
there. Its figures are from run release-1.1
(`make signoff-grades RELEASE=1 SIGNOFF_ARGS=--record` on a clean checkout of
commit d12830e, whose flow and sources c2a4efa keeps, with the project's own
checks run again on c2a4efa; record in
[runs/release-1.1.rst](runs/release-1.1.rst)). It ended in **SIGNOFF PASS**
for both grades, in the normal run and under the release bars. Release 1.0
(commit 3f36c37, run release-1.0) had the 1.125 GHz grade alone. Setup is at
the slow corner (SS, 0.63 V, 100 C, 5 % OCV), hold at the fast corner (FF).
Memory figures rest on the fakeram abstracts, which have a typical view only,
and are estimates.

| Target | Limit | 1.125 GHz grade (`amber_ofu`) | 1.25 GHz grade (`amber_ofu_1250`) |
|---|---|---|---|
| `clk_core` | 888.889 ps or 800 ps | setup +21.6 ps (SS), hold +12.0 ps (FF) | setup +19.8 ps (SS), hold +11.9 ps (FF) |
| `clk_ctrl` | 1,777.778 or 1,600 ps, divided by two, synchronous | timed with `clk_core`, 20 ps port skew allowed | the same |
| Scan shift mode | 5 ns | setup +2,577.8 ps, hold +12.0 ps; all 8 chains shift | setup +2,644.5 ps, hold +11.9 ps; all 8 chains shift |
| Throughput | at most 2,200 cycles a tile | 1,885 (1.68 us a tile) | 1,885 (1.51 us a tile) |
| Search latency | 16 cycles, first read to word in memory | 16 at 20 and at 16 lanes (assertion, RTL) | the same RTL |
| Insertion delay | at most 350 ps, both clocks | `clk_core` 253.4 to 296.6 ps, `clk_ctrl` 282.3 to 283.9 ps (SS, own check, memory clock pins included) | `clk_core` 252.4 to 307.3 ps, `clk_ctrl` 294.0 to 295.3 ps |
| Skew | at most 80 ps, both clocks | `clk_core` 43.2 ps, `clk_ctrl` 1.6 ps (SS); 25.0 and 2.0 ps (FF); sign-off 38.0 ps | `clk_core` 54.9 ps, `clk_ctrl` 1.3 ps (SS); 32.2 and 1.6 ps (FF); sign-off 33.2 ps |
| Static IR drop | at most 2 % per rail | 1.14 % (8.0 mV, estimate) | 1.16 % (8.2 mV, estimate) |
| Vt mix, routed block | SLVT at most 32 %, RVT at least 30 % | SLVT 0.3 %, RVT 97.7 %, LVT 2.0 % of 45,758 cells | SLVT 0.8 %, RVT 97.0 %, LVT 2.3 % of 45,691 cells |
| TT leakage | reported before and after recovery | 1,051.4 to 1,043.5 uW (standard cells 20.2 to 12.3 uW, memories 1,031.2 uW, an estimate) | 1,057.9 to 1,047.4 uW (standard cells 26.7 to 16.2 uW) |
| Die area | at most 30,273 um2, outline frozen | 212.011 x 142.788 um (30,273 um2), 57.9 % routed | the same outline, pins and supply shapes |
| Routing layers | signals on M1 to M7 | M2 to M7; supply pins on M7 | the same |
| DRC, LVS | no class of error beyond a stock block's | 0 router violations; 32,762 stock markers on 66 of 330 windows; metal and vias traced to the pins | 0 router violations; 32,885 stock markers; traced |
| Cells | ceiling 80,000 | 39,107 synthesized, 45,758 placed | 39,086 synthesized, 45,691 placed |
| Coverage, mutants | 90 % lines and branches; 26 of 30 and 14 of 20 | 99.9 % and 99.4 %; 29 of 30 and 18 of 20; the three survivors proved harmless on their units | the same RTL and bench |
| Power, workload | reported | 61.2 mW, of which 45.4 mW memories (estimate) | 65.7 mW, of which 48.1 mW memories (estimate) |

Every figure of both columns is from run release-1.1. Insertion and skew come
from the project's own clock check at SS and FF, which counts the memories'
clock pins, and from sign-off's skew over the flops. The 1.25 GHz grade's
pins and supply shapes equal those of release 1.0.

## Status

Release 1.2 (ERRORS saturates, as an ECO on both grades' release 1.1
databases) is built by `make eco` and signed off at each ECO level in the
development build: `make ECO=1 signoff SIGNOFF_ARGS=--record` gave SIGNOFF
PASS, 29 passed, for `amber_ofu_eco1` (setup +21.7 ps, hold +12.1 ps, 141
cells added, 39 removed, 304 nets rerouted) and `amber_ofu_1250_eco1` (setup
+19.4 ps, hold +16.0 ps, 157 added, 34 removed, 308 rerouted), with frozen
judged and every own check passing, the wiring comparison and the scan
shift through all eight chains included. The record of those runs is
committed. Not yet done: the release run (`make signoff-grades RELEASE=1`
from a clean checkout, without `--record`), the run records eco-1 and
release-1.2, the ECO columns of the table above and the ECO section of the
integration notes; release 1.2 is therefore not yet named.


Release 1.1 is signed off for both grades: one `make signoff-grades
RELEASE=1` run from a clean checkout gave SIGNOFF PASS for each grade in the
normal run and under the release bars, and the checks between the grades and
the mutant proofs passed. Two own checks of that run failed on a fault of the
checks themselves (they did not follow CKINVDC inverters on a scan hop);
commit c2a4efa mends them, and every own check then passed on the same
layouts (run release-1.1). The RTL is as
frozen for release 1.0 (specification, section RTL freeze), since the
1.25 GHz grade met timing with the flow alone. Nothing is listed in
`signoff/pending`.

Closed in release 1.1: the 1.25 GHz grade (runs baseline-800, grade1250-1
and grade1250-2), the scan chains stitched by clock branch, which took the
hold buffers from 8,971 to about 2,100 a grade, pins fixed at release 1.0's
positions in both grades, leakage recovery that keeps the slew limits, and
the unit proofs of the three surviving mutants (run mutant-proofs).

Open and known weaknesses:

- The normal runs of release 1.1 wrote `runs/signoff.csv` (`--record`), and
  the runs under the release bars compared against it. The release commit
  still holds release 1.0's record for `amber_ofu` and none for
  `amber_ofu_1250`; the renewed record was committed after the run.
- Setup at SS has about +20 ps in both grades after leakage recovery, which
  spends setup down to a band of 15 ps in the router's timer.
- Most clock-tree cells stay low-Vt: every clock level of the 1.25 GHz
  grade, and all but 8 cells of the 1.125 GHz grade, failed their trial on
  setup, hold or slew (recovery report of each grade).
- The 16-lane configuration has no layout, so its stages at 800 ps and
  888.889 ps are not timed, and no 16-lane workload has been run.
- The shift-register neighbours between sibling clock gates still take hold
  buffers (about 170 to 240 a grade), and memory inputs and port paths were
  counted but not traced to a cause.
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
| `make views` | The hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make signoff` | Everything to the GDS, then the grade's `signoff run` and the project's own checks; `RELEASE=1` adds a second run under the release bars (`--release`) |
| `make signoff-grades` | Both grades side by side to the GDS, each grade's `make signoff`, then the checks between the grades (limits, LEF abstracts) and the mutant proofs |
| `make mutant-proofs` | Unit proofs that the three surviving mutants cannot change an output, each also run on a variant that must fail |
| `make sim TEST=workload` | One bench run on the RTL in the simulator |

`make test` runs, in four lanes side by side: `signoff run --only
lock,design,bench,coverage,mutants`; for each grade, synthesis and the flow
through placement, the floorplan and scan check, the placed-block check
(unconstrained endpoints, constraints that match nothing, illegal macros,
unconnected supplies), equivalence of the placed netlist with the RTL and
`signoff run --early` on the placed DEF, with the scan shift through every
chain for the 1.125 GHz grade; and the 16- and 20-lane search-pipeline
test, the four-state reset run and the check of the grade's limits. Each of
the project's own checks is also run on a bad case of its own (in
`tests/cases/`, or made from a built file), which it must reject. It took 12 min on 15 cores in a clean clone of commit c2a4efa (18 checks passed).

`build/` may be a link to a cache folder; the Makefile creates a plain one
when it is absent. Each stage is redone when the content of its inputs
changes.
