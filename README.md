# Sidney-MSER

Sidney-MSER is the maximally stable extremal region detector of a camera SoC.
It takes 32x32 luminance tiles on a 32-bit AXI4-Stream, finds the dark and
bright stable regions of each tile, and sends a descriptor for each region
(area, centroid, second moments) on a 64-bit AXI4-Stream, with a trailer per
tile. It is one flat block, `mser`, in sky130hd at 78 MHz with ten SRAM
macros, configured over APB on its own 25 MHz clock.

![Placed layout](doc/layout.png)

The picture is the placed design of run `full-1` (commit named below):
the image and list banks along the south edge, the histogram and the
record cluster on the north side, the parent-pointer island in the middle.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| core clock | 78 MHz (12.82 ns) at ss, 1.60 V, 100 C, with OCV | setup WNS -1.34 ns, TNS -633 ns (flow report, not signoff) | full-1, after the clock tree and repair |
| hold | met at ss and ff | +0.05 ns (flow report, both corners loaded) | full-1 |
| tile interval | at most 8,192 cycles sustained | 5,697 on the workload (RTL); model worst tile 7,229 | bench; `make cycles` |
| utilization | 48 % | 47.3 % placed, 47.9 % after the clock tree | full-1; floorplan check |
| outline | about 1.3:1 | core 2,790.36 x 2,146.08 um (1.30:1), not frozen | flow/config.mk |
| placed cells | about 36,000 | 72,774 plus 50,204 taps and 10 macros | full-1 |
| routing | met1 to met5, no overflow | global route overflow 6 (met2 to met4) | full-1 |
| clock skew | plan: under 300 ps at ss | not measured (script not written) | |
| static IR drop | 3 % per rail | not measured | |
| bench, coverage | all runs pass, 90 % lines and branches | 11 of 11 runs, coverage passes | signoff function checks |
| mutants | 85 % of 30, 70 % of 20 | 26 of 30, 18 of 20 | signoff function checks |

The layout figures and the picture come from run `full-1` on commit
5125043. The bench and coverage figures come from commit 04cd7ee, whose
flood differs from 5125043's only in timing structure (same cycle counts,
checked by the bench on both). Mutants were 26 of 30 on commit 8cb026a and
on 04cd7ee. One run on 04cd7ee, made while a placement ran beside it, read
25: the older-slot block in the find issue logic escaped there, so that
catch depends on machine load and the margin is one mutant.

Nothing here is signed off. Only a whole `signoff run signoff/mser.toml`
that ends in SIGNOFF PASS is, and no whole run has been made yet.

## What is closed and what is open

Closed, with the test that shows it:

- the specification, the interface, the review table and a cycle-exact
  reference model whose flood needs at most 3.53 cycles a pixel;
- the full RTL at full size, and a testbench written from the specification
  that compares every descriptor, trailer and tile cycle count with the
  model in 11 runs (workload, backpressure, configuration, overflow, burst,
  review cases, each reset alone and both together);
- signoff's lock, design, bench, coverage and mutant checks;
- the flow through the clock tree, with the floorplan check and signoff's
  early checks (constraints, exceptions and taps) passing on the placed
  design of run full-1.

Open, each with its figure in `signoff/pending`:

- timing: -1.34 ns of setup slack after the clock tree, in flood's first
  merge step; the clock port's slew; the merge loop's 1.0 ns margin for
  revision B;
- routing: six global-route overflows at macro top edges that lay off the
  routing grid (the placement script is fixed, the run is not repeated
  yet), so no detailed route, GDS or whole signoff run exists yet, and so no gate simulation, equivalence,
  crossings, power, IR drop, DRC or LVS result;
- size: 72,774 cells besides taps against the planned 36,000, and
  DESC_DEPTH at 20 where the sizing rule now gives 8;
- mutants: the older-slot block in the find issue logic is caught only on
  an unloaded machine and needs a better test;
- the project's own skew, scan-shift and four-state scripts;
- RTL freeze and the frozen outline; revision B.

## Building and testing

The project needs the `signoff` command (the project's sign-off tool, not
part of this repository), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys,
Verilator, OpenROAD, KLayout and the sky130A PDK in `$PDK_ROOT`, and Python 3
with pytest.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: model tests, signoff's function checks (lock, design, bench, coverage, mutants), the flow through global placement with its constraint and floorplan checks, and signoff's early checks on the placed database |
| `make cycles` | the model's flood cycle counts on the standard tiles |
| `make final` | the flow to GDS; every stage reruns when the content of its inputs changes |
| `make signoff` | the flow to GDS, the floorplan check on the final database and a whole signoff run |

`build/` is the build folder. It may be a link to a cache folder.

## Where things are

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), clocks and resets (`clocking.rst`), review table (`design_review.rst`) |
| `model/` | the Python reference model, its tests and the synthetic tiles |
| `rtl/` | the Verilog of `mser`, one module per file |
| `tb/` | the top-level testbench and behavioural models of the SRAM macros |
| `tests/` | the case generator and the generated cases |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/`, `scripts/` | ORFS configuration and hooks, the floorplan check |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | the run table and records of the runs that decided something |
