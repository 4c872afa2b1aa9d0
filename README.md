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

Each figure names the commit of the RTL and flow that produced it and the
run record in `runs/` that holds the report lines. Figures that rest on the
SRAMs' typical-only timing view are estimates.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Cycles per block (pass cap 4) | at most 5,000 at S = 8 | 4,794 | 1983d28, testbench workload run (`runs/sizing.rst`) |
| Samples per cycle | 16 or 8, nearer 50,000 cells | 8 | e586388, `runs/sizing.rst` |
| Cells at first synthesis | 50,000 planned, at most 150,000 | 113,033 at S = 16; 75,718 at S = 8 | 76d9f02 and e586388, `runs/synth_first.rst`, `runs/sizing.rst` |
| Step turnaround | at most 18 cycles | see `runs/` | own block harness |
| Setup WNS at placement, SS | -42 ps or better | not met, see the run table | `runs/runs.csv` |
| Starting utilization | 56% | see the run table | `runs/runs.csv` |
| Outline | 1.3:1, long side vertical | 1.300 | floorplan stage |

The run table `runs/runs.csv` lists every run that decided something, with
its stage, slack, overflow and area.

## Status

Closed: the specification (`doc/interface.rst`), the plan (`doc/plan.rst`),
the review table (`doc/design_review.rst`), the bit-exact reference model,
the RTL of every unit at full size, and the self-checking testbench, which
passes all ten runs with coverage and mutants in `signoff run --only
lock,design,bench,coverage,mutants`.

Open: timing closure at placement, the clock tree, routing, GDS and the full
sign-off. The design is not signed off. The open items stand in
`signoff/pending`.

## Tools

You need the installed sign-off command `signoff`, which judges every check
of the project, and OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys
with its built-in `read_slang`, Verilator, Icarus Verilog and Python 3. The
flow uses the ASAP7 platform of the flow scripts and copies none of its
files.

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
| `python3 model/make_cases.py` | Writes the test cases in `tests/cases` from the reference model |
| `signoff run signoff/rusizi_bpr.toml` | Every sign-off check |

Point `build/` at a scratch folder if you want the build outside the
checkout. Every result can be rebuilt from the committed files.
