# Rusizi-BPR

Rusizi-BPR is the bi-predictive joint motion refinement unit of an 8K60
broadcast encoder core. It takes a 16x16 block of 10-bit luma with the two
vectors from motion estimation, interpolates with the HEVC 8-tap filters,
and refines the lists in turn (integer, half and quarter steps of eight
candidates each, for up to four passes) against an 8x8 Hadamard SATD plus
lambda-weighted vector bits. It is one flat block in ASAP7 at 1.188 GHz
with twelve `fakeram7_64x256` SRAMs, a fill port from the reference cache, a
job and result port to motion estimation and mode decision, and a register
ring on its own 100 MHz clock.

![Routed block](runs/routed.png)

## Targets and results

Each figure names the commit and the run record in `runs/` that holds the
report lines. The SRAM paths and the power rest on the SRAMs' typical-only
view (derated by 10% in timing), so those figures are estimates. Sign-off
figures are from `signoff run` on extracted parasitics.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Samples per cycle | 16 or 8, whichever is nearer 50,000 cells | 8 | e586388, `runs/sizing.rst` |
| Cells at first synthesis | 50,000 planned, at most 100,000 | 75,718 at S = 8 (113,033 at S = 16) | e586388, `runs/sizing.rst` |
| Cycles per block, pass cap 4 | at most 5,000 at S = 8 | 4,786 | 637740d, testbench workload run |
| Step turnaround | at most 18 cycles | 16 (1 at a pass boundary) | 637740d, `make turnaround` in CI |
| Core clock, SS, `func` (estimate) | 842 ps | setup slack +22.0 ps | 9a78d15, `runs/route_second.rst` |
| Hold, SS and FF, both modes (estimate) | 0 or better | hold slack +4.7 ps | 9a78d15, `runs/route_second.rst` |
| Clock-path slew, every tree pin | at most 60 ps at every corner and mode | worst 54.6 ps at SS and 49.1 ps at FF, in both modes | 9a78d15, `make check-clocks`, `runs/own_checks.rst` |
| Port skew | within 42.1 ps of the port registers' mean | 43.7 ps at SS on 1 of 427 registers (open) | 9a78d15, `runs/route_second.rst` |
| Static IR drop (estimate) | at most 2% per rail, 3 mW per SRAM | VDD 2.08% (open), VSS 1.34% | 9a78d15, `runs/route_second.rst` |
| DRC, LVS, routing | clean | no marker from the router, DRC or LVS | 9a78d15, `runs/route_second.rst` |
| Compare and select slack (estimate) | at least 126 ps (15%) | 243.4 ps at placement | 805d290, `runs/place_s8_abc_area.rst` |
| SLVT share | at most 32% of cells | 18.9% of 83,751 cells | 9a78d15, `make check-cells` |
| Utilization at the floorplan | 56% | 55.9% | 1dc5443, `make floorplan` |
| Outline | 1.3:1, long side vertical | die 204.39 x 265.68 um (ratio 1.300) | 9a78d15, `make check-cells` |

The run table `runs/runs.csv` lists every run that decided something, with
its stage, slack, hold, overflow, DRC markers and area, and
`runs/signoff.csv` holds the figures of the last whole sign-off run.

## Status

The block is not signed off. The last whole run of `signoff run` gave
SIGNOFF OPEN: every check passed but those listed in `signoff/pending`,
each with its figure and cause. Two checks are open. The static drop on VDD is 2.08% against
2%, at the east SRAM stack, which sits 26 um east of the last VDD bump
column; a denser M8 and M9 grid needs a new pass from the power grid. The
port skew of one register of 427, the last flop of a scan chain on a late
gated leaf, is 43.7 ps against 42.1 ps, because the chain reorder picks the
chain ends by location, not by clock latency. The clock-tree wire above the
leaves runs on M5 and M6, while the leaf nets, each within 40 um, use M2
and M3 (`runs/route_second.rst`).

RTL freeze is declared at commit 4e92443, the last change to `rtl/`. After
the freeze an RTL change needs a reason from a report, a review or a failing
test, keeps every register, is proved equivalent to the revision before it,
and leaves the testbench's cycle trace unchanged, and each one is recorded
in `runs/`. The outline, a die of 204.39 x 265.68 um, is fixed from the
freeze on.

The block is flat, so flat timing across a hierarchy has nothing to judge.
Two mutants survive, both reset values whose effect no port can show
(`runs/mutants.rst`).

## Tools

You need the installed sign-off command `signoff`, which judges every check
of the project, and OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys
with its built-in `read_slang`, Verilator, Icarus Verilog 13, KLayout and
Python 3. The flow uses the ASAP7 platform of the flow scripts and copies
none of its files. ImageMagick's `convert` reduces the layout picture for
this page.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
checks of the function (lock, design, bench, coverage, mutants), the cycle
trace comparison, the step turnaround and the reset simulation, the flow
through global placement with its own floorplan and scan check,
`signoff run --early` on the placed database, and the scan shift simulation
on it.

`make signoff` builds the base from synthesis to GDS, runs every check of
`signoff run` on it and then the project's own checks of the layout, and
then does the same for the ECO revision on the base's final database. It
fails if any of them fails. The base alone took 94 minutes on eight threads
from an empty build folder (`runs/route_third.rst`).

| Command | What it does |
|---|---|
| `make ci` | The continuous integration run |
| `make synth` | Synthesis through the flow scripts at the slow corner |
| `make floorplan` | Scan swap, floorplan, pins and power grid |
| `make sources` | Writes the supply feed points at the bumps, `signoff/rusizi_bpr.sources.toml`, from the power grid |
| `make place` | Placement, scan stitch, tie cells, repair and timing at the slow corner |
| `make cts` | Clock trees, the SRAM clock branch, slew repair, chain reorder by clock leaf and arrival, and setup and hold repair with the tree |
| `make grt` | Global route on M2 to M7 and repair on its parasitics |
| `make route` | Fill and detailed route |
| `make finish` | Timing on extracted parasitics, repair and reroute where a miss remains, and the final database, DEF and netlist |
| `make gds` | The GDS, streamed with KLayout |
| `make eco` | The ECO revision: patched sources, synthesis, its cones rebuilt in the base's final database, incremental route, GDS |
| `make views` | Hand-off views of both revisions in `build/*/views`: GDS, LEF abstract, Liberty and SPEF for SS, TT and FF (one session each), netlist and SDC |
| `make signoff` | The whole sign-off and the own checks of both revisions (`base-signoff`, `eco-signoff`) |
| `make eco-bench` | The ECO testbench on every bench run and the tie cases |
| `make trace-check` | The testbench's cycle trace of every run against the digests in `tests/cases`; `make trace-digests` writes them |
| `make turnaround` | The step turnaround on the RTL, failing above 18 cycles |
| `make scan-sim` | A scan shift through all nine chains on the netlist of `ODB` (by default the placed database) |
| `make reset-sim` | A four-state simulation (Icarus) of the RTL through both resets, failing where a control output is unknown, or high while its domain is in reset |
| `make check-clocks` | Clock-path slew at every clock-tree pin (at most 60 ps), insertion, skew, registers by clock gate, port registers by interface and the SRAM lead in each mode and corner, the SRAM clock drivers and the winner leaf's room for five sinks, on the final database or `ODB` |
| `make check-cells` | SLVT share (at most 32%), utilization, core area and outline (1.3:1 within 1%) of the final database or `ODB` |
| `make eco-ready` | Compare-and-select slack at SS (at least 126 ps), free sites beside the compare, the winner leaves with five more sinks and the scan order there, on the final database or `ODB` |
| `make picture` | The small layout picture in `runs/` |
| `python3 model/make_cases.py` | Writes the test cases in `tests/cases` from the reference model; `model/make_eco_cases.py` writes the ECO's tie cases and results |
| `signoff run signoff/rusizi_bpr.toml` | Every sign-off check of the base; `-D build=DIR` judges another build; `signoff/rusizi_bpr_eco.toml` judges the ECO revision |

Point `build/` at a scratch folder if you want the build outside the
checkout. Every result can be rebuilt from the committed files.
