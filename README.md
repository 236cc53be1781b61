# Amber-OFU

Amber-OFU is the coarse-to-fine census optical-flow unit of an ADAS SoC. It
takes 32x32-pixel tiles of 8-bit luma on a 128-bit AXI4-Stream, builds a
three-level pyramid, searches each 2x2 pixel group over +-2 pixels at every
level with a 5x5 census and a 20-lane Hamming-cost array, filters the coarse
fields with a 3x3 median, and returns one motion vector per pixel on a
64-bit AXI4-Stream. It is hardened flat on ASAP7 at 1.125 GHz with eight SRAM
macros, and is configured over AXI4-Lite at half the core clock.

![Routed block](runs/amber_ofu_routed.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review record is in
[doc/design_review.rst](doc/design_review.rst), and what the SoC top must
provide is in [doc/integration.rst](doc/integration.rst).

## Targets and results

Release 1.0 is commit 3f36c37. Its figures are from run
release-1.0 (`make signoff RELEASE=1` on a clean checkout of that commit,
record in [runs/release-1.0.rst](runs/release-1.0.rst)), which ended in
**SIGNOFF PASS**, under the release bars too. Setup is at the slow corner
(SS, 0.63 V, 100 C, 5 % OCV), hold at the fast corner (FF). Memory figures
rest on the fakeram abstracts, which have a typical view only, and are
estimates.

| Target | Limit | Measured |
|---|---|---|
| `clk_core` | 888.889 ps (1.125 GHz) | setup +18.9 ps (SS), hold +8.4 ps (FF) |
| `clk_ctrl` | 1,777.778 ps, divided by two, synchronous | timed with `clk_core`, 20 ps port skew allowed |
| Scan shift mode | 5 ns | setup +2,580.6 ps (SS), hold +8.4 ps (FF); all 8 chains shift |
| Throughput | at most 2,200 cycles a tile | 1,885, the largest steady-state interval of the twelve-tile workload |
| Search latency | 16 cycles, first read to word in memory | 16 at 20 and at 16 lanes (assertion) |
| Insertion delay | at most 350 ps, both clocks | `clk_core` 245.4 to 302.8 ps, `clk_ctrl` 277.7 to 280.6 ps (SS, own clock check, memory clock pins included) |
| Skew | at most 80 ps, both clocks | `clk_core` 57.4 ps, `clk_ctrl` 2.9 ps (SS); 40.6 and 3.2 ps (FF); sign-off's own figure 31.1 ps over the flops |
| Static IR drop | at most 2 % per rail | 1.05 % (7.3 mV, estimate), fed at the M8 crossings every 21.6 um |
| Vt mix, routed block | SLVT at most 32 %, RVT at least 30 % | SLVT 0.5 %, RVT 97.3 %, LVT 2.2 % of 52,749 cells |
| TT leakage | reported before and after recovery | before 1,052.9 uW, after 1,045.5 uW (standard cells 21.7 and 14.3 uW, memories 1,031.2 uW, an estimate) |
| Die area | at most 30,273 um2, outline frozen at RTL freeze | die 212.011 x 142.788 um (30,273 um2), core 207.684 x 138.24 um, 52.1 % at the frozen netlist, 59.9 % routed |
| Routing layers | signals on M1 to M7 | M2 to M7; supply pins on M7; nothing on M8, M9 |
| DRC, LVS | no class of error beyond a stock block's | 0 router violations; the deck on 66 of 330 windows found only the 30,985 markers of rules that stock blocks break too; metal and vias traced to the cells' pins (no LVS deck for the kit), memories as black boxes |
| Cells | planned about 40,000, ceiling 80,000 | 39,107 synthesized at `LANES = 20`, 52,749 placed with scan, tree and repair |
| Coverage, mutants | 90 % lines and branches; 26 of 30 and 14 of 20 | 99.9 % and 99.4 %; 29 of 30 and 18 of 20 |
| Power, workload | reported | 61.5 mW, of which 45.4 mW memories (estimate, 20 mW of it the memory power that the specification adds to the abstracts) |

## Status

Release 1.0 is signed off: one `make signoff RELEASE=1` run from a clean
checkout gave SIGNOFF PASS in the normal run and under the release bars,
and every own check passed. The RTL and the outline are frozen
(specification, section RTL freeze). Nothing is listed in
`signoff/pending`.

Closed since the first sign-off: the steady-state throughput figure, hold
repair to 18 ps (run margin-1), leakage recovery as a flow stage (run
recovery-1), the views' pin and timing check, and the release bars.

Open and known weaknesses:

- Setup at SS has +18.9 ps after leakage recovery, which spends setup down
  to a guard band of 15 ps in the router's timer. A later ECO on a timing
  path has that much room.
- The thinnest hold figures, +8.4 ps at FF, are scan shift paths into the
  SI pins of flops on gated clock branches. Stitching the chains so that
  they do not hop from a free into a gated branch would widen them. It was
  not done, because 8.4 ps is met at sign-off with the 8 ps of hold
  uncertainty on top and shift runs at 5 ns.
- No clock-tree cell was swapped to RVT: each level failed its trial on
  setup or hold (run recovery-1), so 1,025 clock cells stay low-Vt.
- Three mutants survive that no port sequence can expose, by the argument
  in [doc/verification.rst](doc/verification.rst). The unit proofs used in
  studying them are not in the repository.
- The three SPEF views hold the same wire values, because the kit has one
  set of RC rules.
- Memory timing, power and the drop that follows from them are estimates
  from typical-only abstracts.
- No 16-lane workload has been run; the 16-lane tile figure in the
  specification is derived.

## Building

The project needs the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys, KLayout, Verilator, the sign-off command
`signoff`, and the synthesis, place-and-route, simulation and equivalence
tools listed in [tools/README.rst](tools/README.rst), which also says which
tool runs each step.

| Command | What it does |
|---|---|
| `make test` | The CI checks (see below); `.ci/run` calls it |
| `make synth` | Synthesis, with a cell count per unit in `build/synth/cells_by_unit.txt` |
| `make place`, `make final` | The layout through detailed placement, or to the GDS |
| `make recover` | The layout through leakage recovery on the routed block |
| `make views` | The hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make signoff` | Everything from a clean checkout to the GDS, then `signoff run signoff/amber_ofu.toml` and the project's own checks; `RELEASE=1` adds a second run under the release bars (`--release`) into `build/signoff/release` |
| `make sim TEST=workload` | One bench run on the RTL in the simulator |

`make test` runs, in three lanes side by side: `signoff run --only
lock,design,bench,coverage,mutants`; synthesis and the flow through
placement, the floorplan and scan check, the placed-block check
(unconstrained endpoints, constraints that match nothing, illegal macros,
unconnected supplies), equivalence of the placed netlist with the RTL,
`signoff run --early` on the placed DEF and the scan shift through every
chain; and the 16- and 20-lane search-pipeline test and the four-state reset
run. Each of the project's own checks is also run on a bad case of its
own (in `tests/cases/`, or made from a built file), which it must reject. It took 9 minutes on 15 cores in a
clean clone of commit 9c41fb0.

`build/` may be a link to a cache folder; the Makefile creates a plain one
when it is absent. Each stage is redone when the content of its inputs
changes.
