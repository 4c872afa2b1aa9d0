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

![Placed block](runs/placed.png)

## Targets and results

Each figure names the commit and the run record in `runs/` that holds the
report lines. Timing at placement uses ideal clocks and placement
parasitics, and the SRAM paths rest on the SRAMs' typical-only view derated
by 10%, so those figures are estimates.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Samples per cycle | 16 or 8, whichever is nearer 50,000 cells | 8 | e586388, `runs/sizing.rst` |
| Cells at first synthesis | 50,000 planned, at most 150,000 | 113,033 at S = 16; 75,718 at S = 8 | 76d9f02 and e586388, `runs/synth_first.rst`, `runs/sizing.rst` |
| Cycles per block, pass cap 4 | at most 5,000 at S = 8 | 4,786 | e1d3ee5, testbench workload run |
| Step turnaround | at most 18 cycles | 16 (1 at a pass boundary) | ef09039, `make turnaround` |
| Setup WNS at placement, SS (estimate) | -42 ps or better | 0.0 ps, TNS 0 (placement parasitics); -34.6 ps, TNS -34.6 ps (global-route parasitics) | 805d290 with the flow of 902e9af, `runs/place_s8_abc_area.rst`, `runs/place_s8_global_route.rst` |
| Global route overflow after placement | none | 0, 18.8% of resources used | 902e9af, `runs/place_s8_global_route.rst` |
| Compare and select slack (estimate) | at least 126 ps (15%) | 243.4 ps | as above |
| Hold WNS at placement, FF, before repair | 0 after the clock tree | -6.1 ps | as above |
| Starting utilization | 56% | 56.0% | as above |
| Outline | 1.3:1, long side vertical | die 204.39 x 265.68 um, core 200.07 x 261.36 um | as above |
| SLVT share | at most 32% of cells | 20.2% | as above |

The run table `runs/runs.csv` lists every run that decided something, with
its stage, slack, overflow and area.

## Status

Closed: the specification (Rusizi-BPR interface), the plan (Rusizi-BPR
implementation plan), the review table (Rusizi-BPR design review), all three in `doc/`, the
bit-exact reference model,
the RTL of every unit at full size, the self-checking testbench with all ten
runs passing, coverage and mutants in `signoff run --only
lock,design,bench,coverage,mutants`, and placement on the designed
floorplan within the slack target at the slow corner.

Open: the clock tree, routing, GDS and the full sign-off, so the design is
not signed off. Each open check stands in `signoff/pending`. Two mutants
survive, both reset values whose effect no port can show (the mutant record
in `runs/`).

The block is flat, so flat timing across a hierarchy has nothing to judge.

## Tools

You need the installed sign-off command `signoff`, which judges every check
of the project, and OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys
with its built-in `read_slang`, Verilator, Icarus Verilog and Python 3. The
flow uses the ASAP7 platform of the flow scripts and copies none of its
files. ImageMagick's `convert` reduces the placement picture for this page.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
checks of the function (lock, design, bench, mutants), the flow through
global placement with its own floorplan and scan check, and `signoff run
--early` on the placed database.

| Command | What it does |
|---|---|
| `make ci` | The continuous integration run |
| `make synth` | Synthesis through the flow scripts at the slow corner |
| `make floorplan` | Scan swap, floorplan, pins and power grid |
| `make place` | Placement, repair and timing at the slow corner |
| `make turnaround` | The step turnaround on the RTL, failing above 18 cycles |
| `make scan-sim` | A scan shift through all nine chains on the netlist of `ODB` (by default the placed database) |
| `make reset-sim` | A four-state simulation (Icarus) of the RTL through both resets, failing where a control output is unknown, or high while its domain is in reset |
| `make check-clocks` | Clock-path slew at every clock-tree pin (at most 60 ps), insertion, skew and the SRAM lead in each mode and corner, the SRAM clock drivers and the winner leaf's room for five sinks, on the final database or `ODB` |
| `make check-cells` | SLVT share (at most 32%), utilization, core area and outline (1.3:1 within 1%) of the final database or `ODB` |
| `make picture` | The small layout picture in `runs/` |
| `python3 model/make_cases.py` | Writes the test cases in `tests/cases` from the reference model |
| `signoff run signoff/rusizi_bpr.toml` | Every sign-off check |

Point `build/` at a scratch folder if you want the build outside the
checkout. Every result can be rebuilt from the committed files.
