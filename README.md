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

Release 1.2 is commit 6435d6e. It changes one behaviour, `ERRORS` saturating
at 65,535 (specification, section *Saturating error count (release 1.2)*),
as an ECO on each grade's routed release 1.1 database, with the released
RTL, constraints and layout scripts left as they are. Its record was
committed before the run, and run release-1.2 (`make signoff-grades
RELEASE=1` as written, on a clean checkout of 6435d6e; record in
[runs/release-1.2.rst](runs/release-1.2.rst)) ended in **SIGNOFF PASS** for
both ECO levels, `amber_ofu_eco1` and `amber_ofu_1250_eco1`, in the normal
run and under the release bars, with the frozen check judged, and every own
check passed. A first pass of the same command on commit a417b5d also
passed and built the same layouts byte for byte; 6435d6e makes the patched
sources once for both grades and changes nothing else. Its figures are in
the two ECO columns below, and the ECO itself is described in
[runs/eco-1.rst](runs/eco-1.rst).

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

| Target | Limit | 1.125 GHz grade (`amber_ofu`) | 1.25 GHz grade (`amber_ofu_1250`) | 1.125 GHz ECO (`amber_ofu_eco1`) | 1.25 GHz ECO (`amber_ofu_1250_eco1`) |
|---|---|---|---|---|---|
| `clk_core` | 888.889 ps or 800 ps | setup +21.6 ps (SS), hold +12.0 ps (FF) | setup +19.8 ps (SS), hold +11.9 ps (FF) | setup +21.7 ps, hold +12.1 ps | setup +19.4 ps, hold +16.0 ps |
| `clk_ctrl` | 1,777.778 or 1,600 ps, divided by two, synchronous | timed with `clk_core`, 20 ps port skew allowed | the same | the same | the same |
| Scan shift mode | 5 ns | setup +2,577.8 ps, hold +12.0 ps; all 8 chains shift | setup +2,644.5 ps, hold +11.9 ps; all 8 chains shift | setup +2,579.3 ps, hold +12.1 ps; all 8 chains shift, chain 1 now 1,736 flops, non-inverting | setup +2,643.9 ps, hold +16.0 ps; all 8 chains shift, chain 1 as at 1.125 GHz |
| Throughput | at most 2,200 cycles a tile | 1,885 (1.68 us a tile) | 1,885 (1.51 us a tile) | 1,885 | 1,885 |
| Search latency | 16 cycles, first read to word in memory | 16 at 20 and at 16 lanes (assertion, RTL) | the same RTL | the search units are not patched; search test passed again | the same |
| Insertion delay | at most 350 ps, both clocks | `clk_core` 253.4 to 296.6 ps, `clk_ctrl` 282.3 to 283.9 ps (SS, own check, memory clock pins included) | `clk_core` 252.4 to 307.3 ps, `clk_ctrl` 294.0 to 295.3 ps | `clk_core` 253.5 to 296.6 ps, `clk_ctrl` 283.4 to 284.7 ps | `clk_core` 252.4 to 307.3 ps, `clk_ctrl` 294.8 to 296.0 ps |
| Skew | at most 80 ps, both clocks | `clk_core` 43.2 ps, `clk_ctrl` 1.6 ps (SS); 25.0 and 2.0 ps (FF); sign-off 38.0 ps | `clk_core` 54.9 ps, `clk_ctrl` 1.3 ps (SS); 32.2 and 1.6 ps (FF); sign-off 33.2 ps | `clk_core` 43.1 ps, `clk_ctrl` 1.4 ps (SS); 25.0 and 1.9 ps (FF); sign-off 37.9 ps | `clk_core` 54.9 ps, `clk_ctrl` 1.2 ps (SS); 32.2 and 1.5 ps (FF); sign-off 33.2 ps |
| Static IR drop | at most 2 % per rail | 1.14 % (8.0 mV, estimate) | 1.16 % (8.2 mV, estimate) | 1.14 % (8.0 mV, estimate) | 1.16 % (8.2 mV, estimate) |
| Vt mix, routed block | SLVT at most 32 %, RVT at least 30 % | SLVT 0.3 %, RVT 97.7 %, LVT 2.0 % of 45,758 cells | SLVT 0.8 %, RVT 97.0 %, LVT 2.3 % of 45,691 cells | SLVT 0.3 %, RVT 97.7 %, LVT 2.0 % of 45,860 cells | SLVT 0.7 %, RVT 97.0 %, LVT 2.3 % of 45,814 cells |
| TT leakage | reported before and after recovery | 1,051.4 to 1,043.5 uW (standard cells 20.2 to 12.3 uW, memories 1,031.2 uW, an estimate) | 1,057.9 to 1,047.4 uW (standard cells 26.7 to 16.2 uW) | 1,043.5 uW (standard cells 12.3 uW); no recovery in the ECO | 1,047.4 uW (standard cells 16.2 uW); no recovery |
| Die area | at most 30,273 um2, outline frozen | 212.011 x 142.788 um (30,273 um2), 57.9 % routed | the same outline, pins and supply shapes | frozen: outline, pins, ports, placement and clock tree unchanged (sign-off `frozen`) | the same |
| Routing layers | signals on M1 to M7 | M2 to M7; supply pins on M7 | the same | the same | the same |
| DRC, LVS | no class of error beyond a stock block's | 0 router violations; 32,762 stock markers on 66 of 330 windows; metal and vias traced to the pins | 0 router violations; 32,885 stock markers; traced | 0 router violations; 32,825 stock markers; traced | 0 router violations; 32,807 stock markers; traced |
| Cells | ceiling 80,000 | 39,107 synthesized, 45,758 placed | 39,086 synthesized, 45,691 placed | 39,154 synthesized (patched RTL), 45,860 placed: 141 added, 39 removed, 304 nets rerouted | 40,016 synthesized, 45,814 placed: 157 added, 34 removed, 308 nets rerouted |
| Coverage, mutants | 90 % lines and branches; 26 of 30 and 14 of 20 | 99.9 % and 99.4 %; 29 of 30 and 18 of 20; the three survivors proved harmless on their units | the same RTL and bench | patched bench: 99.9 % and 99.4 %; 29 of 30 and 18 of 20 | the same |
| Power, workload | reported | 61.2 mW, of which 45.4 mW memories (estimate) | 65.7 mW, of which 48.1 mW memories (estimate) | 61.2 mW, of which 45.4 mW memories (estimate) | 65.7 mW, of which 48.1 mW memories (estimate) |

Every figure of the two grade columns is from run release-1.1, and every
figure of the two ECO columns from run release-1.2 (the ECO's own record is
[runs/eco-1.rst](runs/eco-1.rst)). Insertion and skew come
from the project's own clock check at SS and FF, which counts the memories'
clock pins, and from sign-off's skew over the flops. The 1.25 GHz grade's
pins and supply shapes equal those of release 1.0.

## Status

Release 1.2 is signed off for both grades (run release-1.2, on commit
6435d6e, 2026-12-24, 1 h 59 min): `amber_ofu_eco1` and `amber_ofu_1250_eco1`
each gave SIGNOFF PASS with 30 checks passed (lock and frozen included), in
the normal run and under the release bars, with
`frozen` judged against the rebuilt release 1.1 database (no old cell moved
or resized, and no change of clock tree, ports, pins or outline beyond the
listed new flop and removed gates). Every own check of both ECO levels, the
checks between the grades and the mutant proofs passed. Nothing is listed
in `signoff/pending`.

Closed in release 1.2: the saturating `ERRORS` with its event design (the
specification's section on it), the patched RTL and bench in `eco/`, the
saturation test in the framing run, the ECO database stage of both grades
(`make eco`), the ECO sign-off configurations with their frozen tables and
goals, the wiring comparison, the chain report read by the scan check, the
views of both ECO layouts, and the review rows E1 to E5 and R1 to R4.

Release 1.1 is signed off for both grades: one `make signoff-grades
RELEASE=1` run from a clean checkout gave SIGNOFF PASS for each grade in the
normal run and under the release bars (run release-1.1). The RTL of release
1.1 is locked beside the bench, and release 1.2 changes it only through the
patch in `eco/`.

Open and known weaknesses:

- Release 1.2's ECO could not hold every other net as it was: the router
  needed 24 old nets at 1.125 GHz (one of them the clock leaf
  `clknet_leaf_69_clk_core`) and 9 at 1.25 GHz taken up and rerouted, where
  their wires shut a new pin out or hemmed in a violation (run eco-1). They
  are timed by sign-off and counted in `nets_rerouted`.
- The `clk_ctrl` registers of both ECO layouts are clocked 0.6 to 1.1 ps
  later than in release 1.1 with their tree unchanged, most likely from new
  wires beside it; not traced.
- The release command builds the ECO views' timing models and checks them,
  but the copies of the GDS, netlist and SDCs into the ECO's views folder
  are made by `make ECO=1 views` on its own, which was run after each pass
  of the release run, in its checkout, and passed.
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
| `make signoff-grades` | Release 1.2: the patched sources, both grades' release 1.1 layouts side by side to the GDS, each with its ECO, the start databases against release 1.1's digests, each ECO level's `make ECO=1 signoff`, then the checks between the grades (limits, LEF abstracts) and the mutant proofs |
| `make eco` | The ECO of release 1.2 on the grade's release 1.1 database after leakage recovery: patch, placement of the new cells, repair, routing of the changed nets with every other net held, hold and split buffers, fill and GDS, into `eco/flow/` of the grade's build folder |
| `ECO=1` | With any target: the ECO level instead of the release 1.1 layout (`make ECO=1 signoff`, `make ECO=1 views`, `make ECO=1 sim TEST=framing`) |
| `make ECO=1 check-wiring` | Every net's wiring against release 1.1's final layout; fails on a net that differs and was not routed or removed by the ECO |
| `make ECO=1 eco-slack`, `make ECO=1 eco-image` | Worst setup and hold on the paths through the ECO's cells and rerouted nets; the picture of the ECO's cells |
| `make port-hold` | Hold at FF by port group, for the integration notes |
| `make mutant-proofs` | Unit proofs that the three surviving mutants cannot change an output, each also run on a variant that must fail |
| `make sim TEST=workload` | One bench run on the RTL in the simulator |

`make test` runs, in four lanes side by side: `signoff run --only
lock,design,bench,coverage,mutants`; for each grade, synthesis and the flow
through placement, the floorplan and scan check, the placed-block check
(unconstrained endpoints, constraints that match nothing, illegal macros,
unconnected supplies), equivalence of the placed netlist with the RTL and
`signoff run --early` on the placed DEF, with the scan shift through every
chain for the 1.125 GHz grade; and the 16- and 20-lane search-pipeline
test, the four-state reset run and the check of the grade's limits; and the
ECO levels' source checks (`signoff run --only lock,design,bench` of
`amber_ofu_eco1` on the patched copy, and `lock,design` of
`amber_ofu_1250_eco1`). Each of the project's own checks is also run on a
bad case of its own (in `tests/cases/`, or made from a built file), which it
must reject. `.ci/run` took 750 s on 15 cores in a clean clone of commit
0835f99, with an empty home folder (19 checks passed).

`build/` may be a link to a cache folder; the Makefile creates a plain one
when it is absent. Each stage is redone when the content of its inputs
changes.
