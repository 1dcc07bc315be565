# Sidney-MSER

Sidney-MSER is the maximally stable extremal region detector of a camera SoC.
It takes 32x32 luminance tiles on a 32-bit AXI4-Stream, finds the dark and
bright stable regions of each tile, and sends a descriptor for each region
(area, centroid, second moments) on a 64-bit AXI4-Stream, with a trailer per
tile. It is one flat block, `mser`, in sky130hd at 78 MHz with ten SRAM
macros, configured over APB on its own 25 MHz clock.

![Routed layout](doc/layout.png)

The picture is run `full-3` after detailed routing, before fill: the image
and list banks along the south edge, the histogram in the north-west, the
record cluster in the north-east with the merge channel between its rows,
the parent-pointer island in the west, and flood's logic in the middle.

## Targets and results

The layout figures come from run `full-3`: the frozen RTL of commit
56a7a3e with the flow of commit dd4ac5f, routed to GDS. Its whole signoff
run was made on commit 4f43c12, whose RTL and constraints are those of the
run, and gave the signoff figures below (`runs/signoff.csv`). The scan row
comes from the same database. Run `full-2` (commit 428af0b, the RTL before
the flood retiming) had the first whole signoff run; see `runs/full-2.rst`.

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup | 78 MHz (12.82 ns) at ss, 1.60 V, 100 C, with OCV | -0.66 ns, 250 of 13,870 endpoints, -56 ns in all (signoff) | full-3, whole signoff run |
| hold | met at ss and ff | +0.016 ns, worst of ss, tt and ff (signoff) | full-3, whole signoff run |
| placed timing | within 5 % of the period (-0.64 ns) | -0.49 ns, TNS -28.5 ns (flow report, ideal clocks) | full-3, detailed placement |
| tile interval | at most 8,192 cycles sustained | 5,697 on the workload, on the RTL and on both netlists; model worst tile 7,229 | signoff bench and gatesim; `make cycles` |
| utilization | 48 % | 47.0 % routed (cells with taps 0.604 mm2, macros 2.214 mm2) | full-3 |
| outline | about 1.3:1, fixed at RTL freeze | proposed: die 2,784.38 x 2,146.08 um (5.976 mm2); the flow still has the trial core 2,790.36 x 2,146.08 um | doc/plan.rst |
| placed cells | about 36,000 | 69,004 besides taps (signoff), with 50,192 taps and 10 macros; synthesis 56,335 | full-3 |
| routing | met1 to met5, no overflow | no global-route overflow, no detailed-route violation | full-3 |
| DRC, LVS | clean | DRC 0 violations, LVS clean (signoff) | full-3, whole signoff run |
| antennas | none | 3 met5 nets into SRAM pins over the ratio | full-3, whole signoff run |
| slew, capacitance | kit limits, 0.75 ns | 741 pins over the slew limit at ss (worst 2.17 ns at a record macro data pin); one SRAM output 0.11 fF over its load limit | full-3, whole signoff run |
| clock skew | plan: under 300 ps at ss | 1,045 ps at ss, 440 ps at ff for clk; 52 ps for pclk (extracted) | `make clock-skew` |
| static IR drop | 3 % per rail | 0.05 % (0.9 mV), with the strap ends as the sources (estimate: the SRAM views are typical only) | full-3, whole signoff run |
| power | | 141.5 mW on the workload, 93.9 mW of it the macros at 6 mW each (estimate) | full-3, whole signoff run |
| bench, coverage | all runs pass, 90 % lines and branches | 11 of 11 runs; lines 99.8 %, branches 99.0 % | full-3's whole signoff run |
| mutants | 85 % of 30, 70 % of 20 | 26 of 30 and 20 of 20 in full-3's whole run; 27 of 30 in a run on commit 0f23ea6 | signoff mutants check |
| scan | eight chains, chain 7 on pclk | 6,711 flops on eight chains (128 on pclk), 957 bits shifted through each, no error | `make scan-shift`, full-3 |
| four-state | no unknown control output after reset | none in 23,412 clock edges | `make four-state` |

Nothing here is signed off. Only a whole `signoff run signoff/mser.toml`
that ends in SIGNOFF PASS is, and the whole runs so far end in SIGNOFF
FAIL with the misses listed in `signoff/pending`.

## What is closed and what is open

Closed, with what shows it:

- the specification, the interface, the review table and a cycle-exact
  reference model whose flood needs at most 3.53 cycles a pixel;
- the full RTL at full size, frozen at commit 56a7a3e, with a testbench
  written from the specification that compares every descriptor, trailer
  and tile cycle count with the model in 11 runs; signoff's bench, coverage
  and mutant checks pass, and so does its gate simulation on the synthesized
  and final netlists, with the model's 5,697 cycles a tile;
- placed timing within 5 % of the period (-0.49 ns in run full-3);
- the layout to GDS with no routing violation, and signoff's DRC, LVS,
  equivalence, crossings, placement, macros, grid, routing, IR drop, power,
  parasitics, corners, constraints and exceptions checks passing on it;
- the project's floorplan, scan-shift and four-state checks.

Open, each with its figure in `signoff/pending`:

- setup at ss after routing: -0.66 ns on 250 endpoints, mostly flood's
  parent hop; hold passes;
- slew at the record macros' data pins (741 pins over 0.75 ns at ss) and
  one SRAM output 0.1 fF over its capacitance limit;
- clock slew at tt (266 ps against 150 ps at 57 flops) and one port register
  0.006 ns over the port-skew limit; flop-to-flop skew is 1,045 ps at ss
  against the plan's 300 ps, because flops behind clock gates are early;
- three antenna violations on met5 nets into SRAM pins;
- the cell count: 69,004 besides taps against the planned 36,000,
  mostly in flood, which is why DESC_DEPTH is at its minimum of 8;
- the outline is proposed, not yet in the locked limits or the flow;
- revision B is not built.

Run `full-4` (commit bda7d6f: a clock buffer for each SRAM clock pin, a
hold margin of 0.15 ns and repair margins after global routing) took
full-3's placement to GDS. Its partial signoff run (slack, clocks,
electrical, antenna) reads -0.65 ns of setup on 178 endpoints, +0.13 ns of
hold, 217 slew misses at ss, one flop over the clock slew limit and two
antenna nets, so `signoff/pending` gives its figures for those checks. The
hand-off views (`make views`) were written from it. Its whole run, and the
next steps (an ECO stage on the routed database for the last setup and slew
misses, diodes or buffers at the SRAM pins for the antennas, and the
proposed outline) are not done.

The mutant check's full draw needs 26 of 30. It got 26 in full-3's whole
run, 27 in a run on commit 0f23ea6 and 26 in a run on commit ecbcc77, and
the control draw got 20 of 20 in each. The bench has fixed seeds, so every
catch repeats exactly. What varies between runs is signoff's equivalence
proof, which has about a minute for each mutant. A mutant that it proves
is drawn again, and one whose proof runs out counts as a survivor. In the
current draw this decides only mutant 1 (``read_prev_valid`` never reset),
which gives 27 when its proof finishes and 26 when it does not, so the
margin is one mutant at most. The run on commit 04cd7ee that read 25 under
load lost the proof of another mutant (``older`` inverted at
``blocked[lane]`` in ``u_replace_issue``), which no bench run caught and
every other stored run proved. That mutant is not in the current draw.

The other three survivors change nothing that a test may check, so we
wrote no test for them:

- Mutant 7 clears bit 7 of list bank 0's read register in every cycle
  without a read. Flood uses a list word only in the cycle after that
  register is loaded (``list_pipe[1]``), so the cleared bit is never used.
- Mutant 29 (``u_flood.read0_valid`` never reset) delays ``issue0_valid``
  by two cycles, and ``issue0_valid`` is 0 while flood is in reset. The core
  reset releases on the second ``clk`` edge after ``rst_n`` rises, so both
  stages hold 0 at every release, and each pass start clears them as well.
- Mutant 4 loads ``received_overflow`` in every ``pclk`` cycle except the
  copy, so STATUS takes the overflow bit one edge early. The status word
  changes between a send and its copy only when a core reset comes in
  between, and only a reset in the last ``pclk`` cycle before the copy shows
  the mutant. The mutant then reports the sent event and the base design
  loses it. The specification asks for the event, so no test can expect the
  base design's result.

That loss is a real difference from the specification. The core loads a new
status word in every cycle of a core reset, because ``status_request`` and
its synchronized acknowledge are both reset and ``status_send`` stays high.
A reset that starts less than 115 to 128 ns after a send, depending on the
``pclk`` phase, replaces the word before the APB side copies it, and the
overflow or framing event in it never reaches STATUS. In silicon the word
can also change on the copy edge itself. ``doc/clocking.rst`` and the
comment in ``mser_regs.v`` say that the word holds through a core reset. We
found this in a simulation of ``mser_regs`` alone with 240 ns resets, which
is not in the repository, and the bench does not test the case.

## Building and testing

The project needs the `signoff` command (the project's sign-off tool, not
part of this repository), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys,
Verilator, Icarus Verilog, OpenROAD, KLayout and the sky130A PDK in
`$PDK_ROOT`, and Python 3 with pytest.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: model tests, signoff's function checks (lock, design, bench, coverage, mutants), the four-state simulation, the flow through global placement with its constraint and floorplan checks, and signoff's early checks on the placed database |
| `make cycles` | the model's flood cycle counts on the standard tiles |
| `make final` | the flow to GDS; every stage reruns when the content of its inputs changes |
| `make views` | the hand-off views: GDS, abstract LEF, Liberty at ss and ff, netlist, SPEF and SDC |
| `make signoff` | the flow to GDS, a whole signoff run, then the project's own checks (`make own-checks`: floorplan, four-state, clock skew, scan shift) |

`build/` is the build folder. It may be a link to a cache folder.

## Where things are

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), clocks and resets (`clocking.rst`), integration notes (`integration.rst`), review table (`design_review.rst`) |
| `model/` | the Python reference model, its tests and the synthetic tiles |
| `rtl/` | the Verilog of `mser`, one module per file |
| `tb/` | the top-level testbench, the four-state and scan-shift benches, and behavioural models of the SRAM macros |
| `tests/` | the case generator and the generated cases |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/`, `scripts/` | ORFS configuration and hooks, and the project's own checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | the run table, records of the runs that decided something, and `signoff.csv` |
