# Sidney-MSER

Sidney-MSER is the maximally stable extremal region detector of a camera SoC.
It takes 32x32 luminance tiles on a 32-bit AXI4-Stream, finds the dark and
bright stable regions of each tile, and sends a descriptor for each region
(area, centroid, second moments) on a 64-bit AXI4-Stream, with a trailer per
tile. It is one flat block, `mser`, in sky130hd at 78 MHz with ten SRAM
macros, configured over APB on its own 25 MHz clock.

![Final layout](doc/layout.png)

The picture is the base's final database of run trim-18 (`make picture
PICTURE_DB=build/mser/final.odb`, which leaves filler, decap and tap cells
out): the image and list banks along the south edge, the histogram in the
north-west, the record cluster in the north-east with the merge channel
between its rows, the parent-pointer island in the west, and flood's logic
in the middle.

## What stands

The current release is 1.2. Its RTL holds the status word through a core
reset (ECO 1 of release 1.1), lets a configuration write complete while the
core is held in reset, and has a descriptor queue of 8 descriptors (16
beats). That needed a new layout of the base, and revision B is again a
functional ECO on it. Only a whole `signoff run` that ends in SIGNOFF PASS
signs a level off. The base's figures in this README come from run
full-19 (`runs/full-19.rst`), which rebuilt the base from a clean clone
of commit f25c232 with `make trim` and `make signoff-base`, unless they
name another run. Revision B's figures come from run revb-20, whose
ECO stage ran at commit ad05e5c, its trim stage and recorded signoff run
at f966a5e, and its release run at 541406a (`runs/revb-20.rst`). Its
earlier runs are in `runs/revb-18.rst` and `runs/revb-19.rst`.

| level | final database | whole run | verdict |
|---|---|---|---|
| base 1.2 `mser` | `build/mser/final.odb`, run full-19 | `signoff run signoff/mser.toml -j 3 --record`: 28 passed, lock not applicable in the clone; release run (`--release`): 29 passed | **SIGNOFF PASS** |
| revision B 1.2 `mser_revb` | `build/mser/revb.odb`, run revb-20 | `signoff run signoff/mser_revb.toml -j 8 --record`: 29 passed, lock not applicable in the clone; release run (`--release`): 30 passed | **SIGNOFF PASS** |

The project calls the design signed off when one `make signoff` from a
clean clone ends in SIGNOFF PASS at every level and every own check
passes or is listed after three attempts. **That is not met.**

- Clock skew fails the project's own check at both levels: 870 ps at ss
  against the plan's 300 ps, and the record RAM `u_rec3`'s delayed clock
  at 1.764 ns (base) and 1.762 ns (revision B) against its window of 0.4
  to 1.6 ns (`signoff/pending`, row `clock_skew`).
- The base was rebuilt on one commit from a clean clone (run full-19),
  but revision B's layout ran in a copy of that build folder at later
  commits, so one `make signoff` over both levels has still not run.
- The mutant check reads 25 or 26 of 30 depending on the machine's load,
  because signoff's prover has a fixed CPU time (see Mutants). It read 26
  in the base's whole runs trim-18 and full-19 and in revision B's run
  revb-20. Each level has a 'tool:' row for it.

Releases 1.0 (commit 3c65b8f) and 1.1 (commit 1c0968f, tag v1.1) stay as
released, with their known defects listed under Earlier releases.

## Targets and results

The figures are signoff's, from the whole runs of full-19 (base) and
revb-20 (revision B), unless the source says otherwise, and
`runs/signoff.csv` holds them. Paths into and out of the SRAM macros are
timed on their typical-only views with a 10 % derate, so their slack,
like every power and IR figure here, is an estimate. Release 1.0's figures are in `runs/eco-13.rst` and
`runs/revb-15.rst`.

| target | specification | base 1.2 (run full-19) | revision B 1.2 (run revb-20) | source |
|---|---|---|---|---|
| core clock, setup | 78 MHz (12.82 ns) at ss, 1.60 V, 100 C, with OCV | +0.157 ns, no failing endpoint | +0.144 ns, no failing endpoint | signoff slack; macro paths estimates |
| hold | met at every corner | +0.034 ns at ff | +0.034 ns at ff | signoff slack |
| tile interval | at most 8,192 cycles sustained | 5,697 on the workload, RTL and netlist | 5,697 | signoff bench and gatesim |
| utilization | 48 % | 48.7 % | 48.7 % | signoff, `make floorplan-final` |
| outline | die 5,975,000 to 5,976,000 um2 | 2,784.38 x 2,146.08 um, 5,975,502 um2 | the same | signoff goals |
| placed cells | estimate about 36,000 | 70,586 by signoff's count, synthesis 57,810 | 70,715, synthesis 58,239 | signoff |
| descriptor queue | 8 to 20 descriptors, 16 planned | 8 descriptors (16 beats); 18 beats on consecutive cycles after a long hold | the same RTL | RTL, bench run `burst` |
| configuration writes | complete while the core is in reset | every write with no wait state during a 5.13 us core reset | the same RTL | bench run `reset_core` |
| routing, DRC, LVS | clean | pass | pass | signoff |
| antennas | none | pass | pass | signoff |
| slew, capacitance | kit and macro limits | pass; worst macro output 24.91 fF against 27.56 fF | pass; 24.91 fF | signoff electrical |
| clock slew, port skew | 150 ps at tt, port limits | 117.6 ps, 0.193 ns | 117.6 ps, 0.194 ns | signoff clocks |
| clock skew | plan: under 300 ps at ss | **870 ps** at ss | **870 ps** at ss | `make clock-skew` |
| static IR drop | 3 % per rail | 0.05 % (0.92 mV), estimate | 0.05 % (0.92 mV), estimate | signoff |
| power | | 142.6 mW at tt on the workload, estimate | 142.6 mW, estimate | signoff |
| bench, coverage | all runs pass, 90 % | 16 of 16 items; lines 99.9 %, branches 99.1 % | 16 of 16; 99.9 %, 99.1 % | signoff |
| mutants | 85 % of 30, 70 % of 20 | 26 of 30, 20 of 20 | 26 of 30, 20 of 20 | signoff, `make mutant-twins` |
| equivalence | netlist against RTL | pass | pass | signoff equiv, rtl |
| scan | eight chains, chain 7 on pclk | 7,237 flops on 8 chains (1,015 or 1,016 on chains 0 to 6, 128 on chain 7), shift simulated through each | 7,241 flops (1,015 to 1,017 on chains 0 to 6, 130 on chain 7), shift simulated | `make scan-shift` |
| four-state | no unknown control output after reset | none | none | `make four-state` |
| status events | an event reaches STATUS across a core reset | 6 of 6 | 6 of 6 | `make status-reset` |
| reset sweep | a reset of each kind in each cycle of both transfers | 116 cases pass, and every cycle of both transfers has a reset of each kind | 116 cases pass, every cycle covered | signoff bench, `make reset-sweep-cover` |
| hand-off views | LEF, Liberty at ss and ff | written; every port group within its budget at both corners in both modes | the same | `make views`, `make views-check` |
| ECO size | at most 150 cells added, resized or moved | | 118 (110 added, 4 resized, 4 moved; 27 antenna diodes aside, as signoff counts) | signoff goal `eco_cells` |

## What is closed and what is open

Closed, with what shows it:

- the specification, the interface, the clocking description, the
  integration notes and the review table, with release 1.2's change
  reviewed from the requirements and the documents (two minor findings,
  both mended in the text), and a cycle-exact reference model;
- the RTL of release 1.2, with a testbench written from the specification
  that compares every descriptor, trailer and tile cycle count with the
  model in 12 runs (`make function`: lock, design, bench, coverage and
  mutants pass; lines and branches above 90 %, 26 of 30 mutants caught);
- configuration writes during a core reset: the bench run `reset_core`
  writes all five configuration registers during a 5.13 us core reset,
  each with no wait state, and checks the first two tiles after the
  release against the model; the run fails on release 1.1's RTL (a write
  took 126 wait states);
- the descriptor queue of 8 descriptors: the bench run `burst` holds
  `desc_tready` low for 24,576 cycles on a tile of 202 regions and needs at
  least 16 beats on consecutive cycles after each hold (18 seen; release
  1.1's queue gave 10);
- the status word through a core reset, from release 1.1: `make
  status-reset` passes 6 of 6 and the reset sweep (116 cases) passes, with
  `make reset-sweep-cover` showing every cycle of both transfers hit;
- the fixed outline (die 2,784.38 x 2,146.08 um), in the locked limits and
  in the flow;
- the base's layout of release 1.2: SIGNOFF PASS in its whole runs
  trim-18 and full-19, the second rebuilt on one commit from a clean
  clone, with the trim stage's buffer at a parent RAM output that had
  exceeded the macro's capacitance limit in full-17;
- revision B of release 1.2 as a functional ECO on full-19's database:
  SIGNOFF PASS in run revb-20's whole run, with 118 of its 150 cells, the
  frozen placement and clock tree kept, and setup +0.144 ns at ss;
- the hand-off views of both levels, from full-19's and revb-20's
  databases: LEF, Liberty at ss and ff, and the mean register arrival of
  each clock, which the port budgets count from, read back by `make
  views-check` and `make views-check-revb` at both corners in both modes;
- the project's floorplan, four-state, status-reset, scan-shift and
  reset-sweep cover checks on both levels' final databases, and the mutant
  twins that stand in for signoff's two undecided proofs (no difference
  in 5,193,868 compares each).

Open:

- clock skew, 870 ps at ss, and the record RAM `u_rec3`'s clock offset
  outside its window (`signoff/pending`, `clock_skew`);
- the mutant check's dependence on the prover's time limit, a 'tool:' row
  for each level;
- one uninterrupted `make signoff` over both levels on one commit from a
  clean clone (the base alone was rebuilt and signed off on one commit,
  with `make trim` and then `make signoff-base`, in run full-19);
- limits of the testbench: the queue's drain check (at least 16 beats on
  consecutive cycles) arms only after a hold in a run without random
  stalls and outside resets, the wait after disabling the block is a
  fixed 500 ns (`CONFIG_SETTLE_NS`), and the reference model has no
  descriptor queue, so `desc_tready`'s effect on timing is checked only
  by the bench's own counts.

## Mutants

The mutant check's full draw needs 26 of 30 caught. Signoff's equivalence
prover gives each mutant 20 s of CPU time (`prlimit --cpu=20` in its proof
logs of signoff 1.6d), the same at every patience. The proofs of mutants 1
and 30 finish in that time in some runs and not in others, so the draw
reads 26 or 25 of 30 depending on the machine's load. On release 1.2's
RTL, `make function`, the base's whole runs trim-18 and full-19 (its
recorded and release runs), a retry of the check alone on full-19's
clone, and revision B's recorded run of revb-20 read 26 of 30 with
survivors 1, 4, 7 and 29 and mutant 30 proved, and the control draw
passed. The check is listed as the pending rows `mser:mutants` and
`mser_revb:mutants`, whose reasons start with "tool:". `make
mutant-twins` stands in for the two proofs. It runs each mutant beside the
real `mser` through the 12 runs of the signoff bench and compares every
output after each clock edge. On release 1.2's RTL mutants 1 and 30 show
no difference in 5,193,868 compares each, while a control mutant differs
in 10 of the 12 runs. That is a simulation, not a proof, and it runs on
the base RTL only: revision B's patch leaves both mutants' lines
unchanged. `runs/mutant-survivors.rst` gives the argument for each
survivor and what the twin does not cover.

## Earlier releases

Releases 1.0 and 1.1 stay as released. Neither is rebuilt by this
commit's `make signoff`, and their views were written from databases
that no longer exist on the build machine. Their known defects, which
release 1.2 mends, are listed here and in the integration notes
(Releases):

| defect | release 1.0 | release 1.1 |
|---|---|---|
| a status event sent 20 to 80 ns before a core reset never reaches STATUS (`make status-reset`, 4 of 6 cases fail) | yes | mended by ECO 1 |
| a configuration write during a core reset waits until the core is out of reset (none or the first of several completes), so software that releases the reset from the same CPU after configuring hangs | yes | yes |
| the descriptor queue holds 8 beats (4 descriptors), below the accepted 8 to 20 descriptors | yes | yes |

Release 1.0 is commit 3c65b8f. Its signoff inputs are those of commit
47d2b8f, on which both levels' release runs gave SIGNOFF PASS
(`runs/release-15.rst`): base `mser` from run eco-13 and revision B
`mser_revb` from run revb-15. Release 1.1 is commit 1c0968f (tag v1.1). It
added ECO 1, a functional ECO of 15 cells on each revision's final
database (`runs/eco1-16.rst`). Its release runs (`runs/release-16.rst`)
gave SIGNOFF PASS for `mser_eco1` and SIGNOFF FAIL for `mser_revb_eco1`
on the mutant check alone (25 of 30, the prover's time limit). The ECO 1
patches stay in `eco/` as its record and run at commit 1c0968f (`make
eco1`, `make revb-eco1`, `make signoff-eco1`, `make signoff-revb-eco1`
there), outside this commit's build and CI. Neither earlier release had a
`make signoff` from a clean clone that reached its end
(`runs/clean-16.rst`).

## Building and testing

The project needs the `signoff` command (the project's sign-off tool, not
part of this repository), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys,
Verilator, Icarus Verilog, OpenROAD, KLayout and the sky130A PDK in
`$PDK_ROOT`, and Python 3 with pytest.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: model tests, signoff's function checks (lock, design, bench, coverage, mutants), the mutant twins, the four-state simulation, the flow through global placement with its constraint and floorplan checks, and signoff's early checks on the placed database |
| `make mutant-twins` | mutants 1 and 30 of the mutant check, and a control, each simulated beside the real `mser` through the bench's runs (about 3 min) |
| `make cycles` | the model's flood cycle counts on the standard tiles |
| `make final` | the flow to GDS, the ECO stage on the routed database (`make eco`) and the trim stage on the ECO's database (`make trim`: slew rules, the parent RAM's clock offset, the port registers' clocks, sizing); every stage reruns when the content of its inputs changes |
| `make revb-synth` | revision B's sources (the base with the `eco/` patches, in `build/revb`) and their synthesis |
| `make revb` | revision B's patch, its layout ECO on the base's final database (`make revb-eco`, to `build/mser/revb_eco.odb`) and its trim stage on signoff's extraction of that (sizing for setup and for the slew of the ECO's nets, or the ECO's database unchanged where both are met), to `build/mser/revb.gds` |
| `make signoff-revb` | a whole signoff run of revision B and its own checks |
| `make reset-sweep-cover` | the reset sweep in Icarus with a monitor inside the design, which needs a reset of each kind in each cycle of both transfers (about 8 min) |
| `make views-check`, `make views-check-revb` | each level's hand-off LEF and Liberty against the port table and budgets |
| `make unit-cells` | cells and flops of each unit from a hierarchical synthesis |
| `make views` | the hand-off views of both levels: GDS, abstract LEF, Liberty at ss and ff, netlist, signoff's SPEF per corner, the SDC per mode and the mean register arrival of each clock at ss and ff |
| `make -j2 -k signoff` | the flow to GDS, then a whole signoff run and the project's own checks of each level (`make signoff-base` and `signoff-revb`; own checks: floorplan, four-state, status events across a core reset, clock skew, scan shift and the reset sweep's cover); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |

`build/` is the build folder. It may be a link to a cache folder. The flow
runs at 12 threads (`FLOW_THREADS` in the Makefile).

## Where things are

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), clocks and resets (`clocking.rst`), integration notes (`integration.rst`), review table (`design_review.rst`) |
| `model/` | the Python reference model, its tests and the synthetic tiles |
| `rtl/` | the Verilog of `mser`, one module per file |
| `tb/` | the top-level testbench, the four-state, status-reset, reset-sweep cover and scan-shift benches, and behavioural models of the SRAM macros |
| `tests/` | the case generator and the generated cases |
| `eco/` | revision B as patches to the base's RTL, documents and bench, and the ECO 1 patches of release 1.1 (`eco/README.rst`) |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/`, `scripts/` | ORFS configuration and hooks, and the project's own checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | the run table, records of the runs that decided something, and `signoff.csv` |
