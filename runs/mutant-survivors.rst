Why no test catches the mutant survivors
========================================

The mutant check draws 30 mutants over the whole RTL and needs 26 caught.
The bench catches every mutant of the current draw except five, and a
mutant that signoff proves equivalent is replaced by another. We
looked for inputs that would show each survivor, so that a directed test
could raise the margin above one mutant. There are none, and no test was
added. This record gives the reasons and the simulations behind them.

The run
-------

``signoff run signoff/mser.toml --only bench,coverage,mutants -j 2`` on
commit 066c310, on a machine shared with layout runs:

::

    PASS  bench        15 of 15 items passed, 161 s
    PASS  coverage     3 of 3 items passed, 184 s
    FAIL  mutants      1 of 2 items passed, 1214 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
            note: survivor 1 (all): rtl/mser_stability.v:306: u_flood.u_stability.read_prev_valid is never reset
            note: survivor 4 (all): rtl/mser_regs.v:222: u_regs.status_capture inverted as the condition of 'if (status_capture) begin', in the logic of u_regs.received_overflow
            note: survivor 7 (all): rtl/mser_sram_list.v:34: u_sort0.p0_rdata[7] stuck at 0 in 'p0_rdata <= dout0;', in the logic of u_sort0.p0_rdata (Yosys's $mux, pin A, bit 7 of 32)
            note: survivor 29 (all): rtl/mser_flood.v:657: u_flood.read0_valid is never reset
            note: survivor 30 (all): rtl/mser_flood_issue.v:53: '!blocked[lane]' stuck at 0, in the logic of u_flood.u_replace_issue.found_free

The control draw caught 20 of 20. The bench took 16.7 s of processor time
in all. The same command on commit f320586, which adds this record and
changes no RTL or bench file, printed the same verdicts and survivors
(25 of 30 and 20 of 20, mutants in 1212 s). Mutant 5 (a bit of ``u_born_issue.node_any``) was proved
equivalent and mutant 17 was set aside, so mutants 30 and 31 came into
the draw. Both proofs that decide the count, those of mutants 1 and 30,
ran out of time in this run. The runs that the README lists read 26 and
27, so in them at most one of these proofs ran out.

The survivors
-------------

=======  ================================================  =================================
mutant   change                                            finding
=======  ================================================  =================================
1        ``read_prev_valid`` in ``mser_stability`` is      equivalent
         never reset
30       ``!blocked[lane]`` stuck at 0 in                  equivalent
         ``u_replace_issue``
29       ``read0_valid`` in ``mser_flood`` is never reset  equivalent
7        bit 7 of list bank 0's read register cleared in   equivalent
         every cycle without a read
4        ``received_overflow`` loaded in every ``pclk``    differs only where the base
         cycle except the copy                             design misses the specification
=======  ================================================  =================================

Mutant 1. ``read_prev_valid`` only holds the drain back (``held``), and
the drain is gated by ``run``. Flood enters RUN only from IDLE on
``flood_start``, and that edge is a tile start, whose ``pass_init`` clears
the register with priority over ``run``. A 1 kept through a core reset is
therefore cleared before flood runs again, whatever the reset's timing.

Mutant 30, and the ``older`` inversion at ``blocked[lane]`` in the same
instance that an earlier draw held. ``blocked`` only acts while
``write_valid`` is high, and ``u_replace_issue``'s outputs are only used
while ``replace`` (``taking`` or ``merging && wins``) is high. Those two
are never high together. ``taking`` and ``merging`` follow a cycle of
``go`` with ``merge_step`` at most ``merge_count``, so in their cycle the
step is at most ``merge_count + 1``, which is too early for ``writing``.
The new and join cases need ``merge_started`` low, and no merge can load
in between because ``merge_finish`` was low.

Mutant 29. ``read0_valid`` only reaches ``match0``, which acts on a lane
that is in flight in a valid slot. After a core reset every lane is
resolved and both slots are empty, and the next tile start clears the
register. In addition, the core reset releases two ``clk`` edges after
``rst_n`` rises, and both edges shift in the 0 that ``issue0_valid`` has
in reset.

Mutant 7. Flood reads a list word only in the cycle after the register is
loaded (``list_pipe[1]``). A read issued in cycle t loads the register at
the end of t+1, the word is used in t+2, and the register is loaded again
at the end of t+2 whenever t+1 also issued a read. The cleared bit is
never used.

Mutant 4. The status word changes between its send and its copy only
during a core reset. The mutant then copies the word of one ``pclk``
edge earlier, which still carries the event, while the base design
copies the cleared word and loses the event (the ``status_reset`` row in
``signoff/pending``). A test that passes on the base design must accept
the loss, so it cannot catch the mutant.

Simulation of each mutant beside the RTL
----------------------------------------

Each argument was checked with a twin of the bench, a scratch copy of
``tb/mser_tb.v`` that drives the real ``mser`` and a hand-mutated copy
from the same inputs. It compares all outputs (``desc_*``, ``pix_tready``,
``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``scan_out``) at both
edges of both clocks, from cycle 40 on. Both copies start from all ones,
because the two random starts differ in ``desc_tdata`` while
``desc_tvalid`` is low. The twin also counts the internal conditions that
the arguments rest on. Four more runs force a core reset at a
``clk`` falling edge where the mutated register is set: in the workload
and review runs, four resets each with ``read_prev_valid`` at 1 and flood
running, and four each with ``read0_valid`` not 00. The bench's own
checks fail in those runs, because it does not expect the resets, but
both copies get the same inputs.
This scratch twin and its copies are not kept in the repository. Its part
for mutants 1 and 30 and the control is now committed as
``make mutant-twins`` (next section). The rest, including the forced resets
and mutants 29, 7 and 4, cannot be repeated from committed files.

The hand mutants cover each drawn one. Mutant 30 was made at all eight
positions of the issue loop and the ``older`` inversion at all four
positions of the older slot, where signoff's mutants sit at one.

=========================  =============  ===========  ===========================================
mutant                     compares       output       internal count
                                          differences
=========================  =============  ===========  ===========================================
1, ``read_prev_valid``     5,075,347      0            differs in up to 211,168 cycles, never
                                                       while flood runs; 8 resets with it at 1
29, ``read0_valid``        5,075,347      0            differs in 2 to 10 cycles a run, all
                                                       within a core reset
30 and ``older`` at        5,075,347      0            ``replace`` with a parent write in 0
``blocked[lane]``          each                        cycles
7, list bank 0 bit 7       5,075,347      0            differs in 15,165 to 60,293 cycles a run,
                                                       never in a cycle flood uses the word
4, ``received_overflow``   3,110,595      0            no run resets the core just after a
                           (11 runs)                   status word with an overflow
=========================  =============  ===========  ===========================================

For mutant 4 we put the same change on ``received_framing`` in a scratch
copy and ran a scratch copy of ``tb/status_reset_tb.v`` with the core
reset 84 to 134 ns after the send, in 2 ns steps. The base design loses
the event in 19 of the 26 cases. The changed design loses it only at
88 ns, where the reset falls more than one ``pclk`` cycle before the
copy, and keeps it in the other 18. The drawn mutant on the overflow bit
gives the base design's result in every framing case. So the mutant
differs from the base design exactly where the base design misses the
specification, as the README says.

The committed twin
------------------

``make mutant-twins`` stands in for the two proofs that signoff's prover
leaves undecided. Its bench ``tb/mser_twin_tb.v`` instantiates
``tb/mser_tb.v`` unchanged, so the bench's ``dut`` is the real ``mser``, and
puts a copy named ``twin_mser`` beside it on the dut's own input nets. The
copy is built from ``rtl/`` and one patch from ``tests/cases/mutants``, and
it loses its immediate assertions, as signoff's mutants do. Every output of
the top is compared 1 ps after each edge of ``clk`` and ``pclk``, from the end
of the power-on reset. A probe counts the ``clk`` cycles in which the mutated
signal differs between the two copies, and an argued mutant whose probe never
differs fails the check. Each mutant goes through the 11 plusargs runs of the
signoff bench, with both copies started from all ones. The two runs that ask
for a random start therefore run from all ones as well.

The patches follow signoff's mutated netlist. In mutant 1 the reset pin of
``read_prev_valid`` is held inactive, so the register keeps its clocked
logic while ``rst_n`` is low. For mutant 30 signoff names only the line. Its
netlist gates the term whose result selects ``node_free`` against 0, which
is the first position of the issue loop, so the patch sticks that position
alone and only in ``u_replace_issue``. The control is the ``older``
inversion at ``blocked[lane]`` at the four positions of the older slot in
``u_keep_issue``, as in the scratch twin.

On commit 78f296e the check passed in 117 s on the shared machine, and in
101 s when held to four cores with ``taskset -c 0-3``. Every run compared
the same edges in the three builds. The table gives the differing compares
of each run, with the ``clk`` cycles of a changed probe in brackets. The
probe is ``read_prev_valid`` for mutant 1 and ``issued`` of the mutated issue
instance for the other two.

=============================================  =========  ===========  ===========  =====================
run                                            compares   mutant 1     mutant 30    control
                                                          (probe)      (probe)      (probe)
=============================================  =========  ===========  ===========  =====================
``workload``                                   408,535    0 (2,575)    0 (5,450)    349,333 (115,837)
``backpressure +seed=2``                       207,879    0 (2,601)    0 (2,977)    149,124 (53,566)
``config +pclk_phase_ps=7130``                 350,891    0 (2,710)    0 (3,454)    110,158 (30,699)
``config +seed=5 +pclk_phase_ps=26410``        350,894    0 (2,707)    0 (3,454)    110,149 (30,699)
``overflow``                                   418,651    0 (2,575)    0 (1,434)    39,581 (15,092)
``overflow +seed=7``, random start             418,651    0 (2,575)    0 (1,434)    39,581 (15,092)
``burst``                                      253,224    0 (2,575)    0 (3,094)    0 (28)
``review``                                     219,847    0 (2,575)    0 (3,760)    154,366 (43,638)
``reset_core +seed=3``                         152,764    0 (2,575)    0 (1,542)    46,523 (21,388)
``reset_apb +seed=4 +pclk_phase_ps=31170``     188,399    0 (2,575)    0 (1,812)    83,557 (22,612)
``reset_both``, random start                   140,301    0 (2,575)    0 (1,133)    36,992 (23,454)
all 11 runs                                    3,110,036  0 (28,618)   0 (29,544)   1,119,364 (372,105)
=============================================  =========  ===========  ===========  =====================

The control differs in 10 of the 11 runs, all but burst, as in the scratch
twin. The same stuck term in all three issue instances, which is a
different mutant, differs in all 11 runs (Own checks: seen to fail, section
Mutant twins).

A simulation is no proof. The check shows that no output changes in these 11
runs from an all-ones start. It says nothing about random starts or about
inputs that the bench does not make. In mutant 1 the register differs only
from the end of the power-on reset until the first tile start clears it,
2,575 to 2,710 cycles a run with flood in IDLE throughout (a scratch print of
the probe in three runs). No run resets the core while it holds 1, so the
committed check does not repeat the eight forced resets of the scratch twin. For mutant 30 the
mutated instance's ``issued`` differs in 1,133 to 5,450 cycles a run, but the
check does not count the cycles of ``replace`` with a parent write, on which
the argument rests. The check does not change signoff's count, which still
reads 25 of 30 when both proofs run out.

Mutants that the twin does show
-------------------------------

The same ``older`` inversion in ``u_keep_issue`` or ``u_born_issue``
does change the outputs, and the bench already catches both. In the
twin, the keep-issue mutant differs in 10 of the 11 runs (all but
burst). With the mutant as the bench's design and the parent RAM's
assertion removed, as in signoff's mutant runs, 10 runs fail on the
trailers' cycle counts for the keep issue and 8 for the born issue. With
the assertion in place, the keep-issue mutant stopped the workload run on
it at 44.6 us. A directed test of two slots that compete for one lane
would add nothing there.

What is left open
-----------------

The count is 25 of 30, a failing check, when both proofs run out. Each
proof that finishes brings in another mutant, which the bench has caught
so far, so it reads 26 or 27 otherwise. No bench change can move it,
because four survivors change no output under any legal input, and the
fifth only where the base design misses the specification. A margin of two
needs a change to the frozen RTL or another draw, and neither is in the
scope of this work. We did not run signoff's prover with a longer limit,
and no independent proof was made. The arguments above rest on reading the
RTL and on the simulations.

Retry on signoff 1.6d
---------------------

The 'tool:' rows were tried again on release 1.2's base with
``signoff run signoff/mser.toml --only mutants -j 4`` in the clone of run
full-19 (commit f25c232), at 412 s. The check passed with 26 of 30 and
20 of 20 control mutants, survivors 1, 4, 7 and 29, and mutant 30 proved
equivalent. Every proof command still holds ``prlimit --cpu=20``, so the
count still rests on whether mutant 30's proof finishes in time, and the
rows ``mser:mutants`` and ``mser_revb:mutants`` stay.
