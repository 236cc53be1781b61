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

Figures are from run signoff-2 (`make signoff` on a clean checkout of
commit c3ce34a, record in [runs/signoff-2.rst](runs/signoff-2.rst)), which
ended in **SIGNOFF PASS**. Setup is at the slow corner (SS, 0.63 V, 100 C,
5 % OCV), hold at the fast corner (FF). Memory figures rest on the fakeram
abstracts, which have a typical view only, and are estimates.

| Target | Limit | Measured |
|---|---|---|
| `clk_core` | 888.889 ps (1.125 GHz) | setup +94.2 ps (SS), hold +1.9 ps (FF) |
| `clk_ctrl` | 1,777.778 ps, divided by two, synchronous | timed with `clk_core`, 20 ps port skew allowed |
| Scan shift mode | 5 ns | setup +2,653 ps (SS), hold +1.9 ps (FF); all 8 chains shift |
| Throughput | at most 2,200 cycles a tile | 1,813 (`FIGURE tile_cycles`, workload run) |
| Search latency | 16 cycles, first read to word in memory | 16 at 20 and at 16 lanes (assertion) |
| Insertion delay | at most 350 ps, both clocks | `clk_core` 245 to 295 ps, `clk_ctrl` 278 to 281 ps (SS) |
| Skew | at most 80 ps, both clocks | `clk_core` 49.8 ps, `clk_ctrl` 3.0 ps (SS); 35.3 and 3.3 ps (FF) |
| Static IR drop | at most 2 % per rail | 1.03 % (7.2 mV), fed at the M8 crossings every 21.6 um |
| Vt mix, routed block | SLVT at most 32 %, RVT at least 30 % | SLVT 2.3 %, RVT 89.8 %, LVT 8.0 % of 49,780 cells |
| TT leakage | reported before and after recovery | 1,055 uW (23.9 uW cells, 1,031 uW memories, estimate); no recovery was needed, so before and after are equal |
| Outline | 3:2 from 52 % starting utilization | core 207.684 x 138.24 um (28,710 um2), die 212.011 x 142.788 um (30,273 um2), 52.1 % at the frozen netlist, 59.1 % routed |
| Routing layers | signals on M1 to M7 | M2 to M7; supply pins on M7; nothing on M8, M9 |
| DRC, LVS | no class of error beyond a stock block's | 0 router violations, DRC pass (30,910 stock markers), LVS pass |
| Cells | about 48,000 estimated | 39,107 synthesized at `LANES = 20`, 49,780 placed with scan, tree and repair |
| Coverage, mutants | 90 % lines and branches; 26 of 30 and 14 of 20 | 99.9 % and 99.4 %; 29 of 30 and 18 of 20 |
| Power, workload | reported | 61.3 mW, of which 45.4 mW memories (estimate) |

## Status

The block is signed off: one `make signoff` run from a clean checkout
gave SIGNOFF PASS and every own check passed, in 33 minutes on 15 cores.
The RTL and the outline are frozen (specification, section RTL freeze).

Open and known weaknesses:

- Hold at FF has 1.9 ps of margin, on `scan_in[1]` into an SI pin. A top
  that times the block flat has been seen to lose 4 to 6 ps of hold inside
  a block, so a hold ECO on the few thin endpoints may be needed at
  integration. It is not built.
- Three mutants survive that no port sequence can expose; the reasons are
  in [doc/verification.rst](doc/verification.rst). One of them marks the
  median's stall logic, which this design never uses.
- The locked planned size (96,000 cells) is twice the statement of work's
  estimate; the design meets both, and `signoff/pending` lists the point.
- The three SPEF views hold the same wire values, because the kit has one
  set of RC rules.
- The cell count stays below the 48,000 estimate: `LANES` is already at
  its larger value, and nothing was added to reach a size.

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
| `make views` | The hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make signoff` | Everything from a clean checkout to the GDS, then `signoff run signoff/amber_ofu.toml` and the project's own checks |
| `make sim TEST=workload` | One bench run on the RTL in the simulator |

`make test` runs, in three lanes side by side: `signoff run --only
lock,design,bench,coverage,mutants`; synthesis and the flow through
placement, the floorplan and scan check, the placed-block check
(unconstrained endpoints, constraints that match nothing, illegal macros,
unconnected supplies), equivalence of the placed netlist with the RTL,
`signoff run --early` on the placed DEF and the scan shift through every
chain; and the 16- and 20-lane search-pipeline test and the four-state reset
run. Each of the project's own checks is also run on a bad case in
`tests/cases/`, which it must reject. It takes about 11 minutes on 15 cores.

`build/` may be a link to a cache folder; the Makefile creates a plain one
when it is absent. Each stage is redone when the content of its inputs
changes.
