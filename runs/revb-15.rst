revb-15: revision B's trim stage
================================

Run revb-15 adds a trim stage to revision B (``flow/revb_trim.tcl``,
``make build/mser/stamps/revb_trim.done``). It starts from revb-14b's
ECO database, unchanged, in a copy of that build, and sizes the gates
on the failing paths on signoff's own extraction of that database.
Revision B's final database is now this stage's result.

Why a fourth attempt
--------------------

In revb-14b, the ECO stage could size only the base gates that the most
failing paths cross, and only up to what its budget left (14 gates in
its last round). Its last round gained nothing. The three attempts of
``runs/revb-14.rst`` left -0.325 ns at ss on 63 endpoints::

    4.08   u_rec3.p1_rdata[10]$_DFFE_PP_/CLK
    5.16   u_rec3.p1_rdata[10]$_DFFE_PP_/Q   (sdfxtp_2, 70 fF)
    5.89   place23385/X (buf_4, 106 fF)                   base
    9.55   revb_73/Y (inv_8)                              end of the new logic
   12.94   _67967_/X (or2_2, 56 fF, fan-out 8)            base
   14.10   _68180_/Y (nand3_1)                            base
   16.05   u_flood.alloc[212]$_DFF_PN0_/D                 slack -0.325

A scratch session read revb-14b's database with signoff's ss
parasitics. It let repair resize every gate on the paths within 0.1 ns
of failing, with no limit on how many. Setup went from -0.325 to
+0.123 ns with 12 gates resized, among them ``place23385``,
``_67967_``, ``_67969_`` and ``_68180_``. The ECO stage had not freed
these, because it ranked gates by how many failing paths cross them.
Resizing the launch registers (``p1_rdata[10]``, ``p1_rdata[8]`` and
``survivor_birth[6]`` to sdfxtp_4) gave -0.232 ns alone. The stage does
not do that, since registers stay out of its sizing.

The stage
---------

1. ``signoff run signoff/mser_revb.toml -D stage=revb_eco --only
   parasitics`` extracts the ECO stage's database (now written as
   ``revb_eco.odb``).
2. The stage reads those parasitics at ss and ff. It frees for sizing
   every gate on the paths within 0.1 ns of failing. Registers, latches,
   clock cells and macros stay out. It then runs ``repair_timing
   -skip_buffering`` with a margin of 0.05 ns, in at most two passes.
3. A resized gate keeps its place where its new width fits there. The
   width may overlap cells that the ECO stage added or moved, since those
   may move aside at no cost. Otherwise the gate moves to the nearest
   free sites. Every other cell is locked for the legalization.
4. The budget follows signoff's count of the goal. Cells added, resized
   or moved all count, but antenna diodes do not: revb-14b had 106 added
   by signoff and 112 by the stage, and the six diodes are the
   difference. A cell already counted for a change costs nothing more
   for that change. That leaves 18 of 150 on revb-14b. A pass that
   would go over the budget is undone as a whole.
5. Only the nets of resized and moved cells are routed again. An
   antenna miss on those nets gets a diode, in at most two rounds. The
   stage then extracts with signoff's rules, places fill, and writes the
   database as the fill stage of the flow variant ``revb_trim``.

Three tries came before the stage in its committed form:

=======  =======  ====================================  ==========================
try      commit   rule                                  result
=======  =======  ====================================  ==========================
1        cd914b3  every cell fixed, up to four passes,  71 resizes (68 new to the
                  budget 12 by the stage's own count    count) to reach -0.000 ns;
                                                        stopped over the budget
2        f18d8fa  cells added or moved may move aside;  6 small resizes,
                  a gate that does not fit is undone    -0.325 ns; pass 2 wanted
                                                        29 cells and was undone
3        6915822  a gate that does not fit moves, and   +0.065 ns on signoff's
                  counts as moved                       parasitics; routed clean;
                                                        stopped on an antenna
                                                        miss at rec1_rdata[106]
revb-15  0dbff3f  as 3, with antenna repair             below
=======  =======  ====================================  ==========================

Each try ran ``make build/mser/stamps/revb_trim.done`` in the same copy
of revb-14b's build. Try 2 was stopped by hand once its result was clear.

The key gates do not fit at their own places. In try 1, nine of the
first pass's 14 resizes did not fit, among them ``place23385``,
``_67967_`` and ``_68180_``. Repair then spread over a hundred small
gates instead.

Results
-------

Stage (the flow of commit 0dbff3f, 17:35 to 18:10 UTC, 8 threads), with
signoff's parasitics and then its own extraction with signoff's rules:

=========================  ============  =============  ===========
after                      setup at ss   TNS            hold at ff
=========================  ============  =============  ===========
start (revb-14b)           -0.325 ns     -4.495 ns      +0.096 ns
sizing, pass 1             +0.065 ns     0              +0.096 ns
routed, own extraction     +0.065 ns     0              +0.096 ns
=========================  ============  =============  ===========

Eleven gates were resized: ``place23385`` (buf_4 to buf_6), ``_67967_``
(or2_2 to or2_4), ``_67969_`` (inv_2 to inv_4), ``_68180_`` (nand3_1 to
nand3_2), ``_56493_`` (nand3_2 to nand3_4), ``_56488_`` (nand4_1 to
nand4_2), ``place17582``, ``place15969`` and ``place15703`` (one size
up each), ``place23384`` (already resized by the ECO stage, buf_8 to
buf_12) and ``revb_20`` (an added cell). Six base gates moved for their
wider cells. ``signoff/mser_revb.toml`` lists them under its frozen
exceptions: ``_56488_``, ``_56493_``, ``_67967_``, ``_67969_``,
``_68180_`` and ``place23385``. The added cell ``revb_20`` moved as well.
The stage routed 29 nets again, and one diode went onto
``rec1_rdata[106]`` in the antenna repair. The stage adds 15 cells to
signoff's count.

Signoff
-------

The whole run (``make -k signoff-revb SIGNOFF_FLAGS=--record`` on commit
98e412f, signoff at ``-j 8``, 18:15 to 19:15 UTC) renewed revision B's
rows of ``runs/signoff.csv``::

    PASS  slack        45 of 45 items passed
    PASS  frozen       6 of 6 items passed
    PASS  goals        4 of 4 items passed
    OPEN  mutants      1 of 2 items passed
        fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved
        equivalent, 1 set aside) [open: tool: ...]
    PASS  drc          3 of 3 items passed
    figures: ... setup_slack_ns=0.065349 hold_slack_ns=0.096001 ... eco_cells=147
    SIGNOFF OPEN mser_revb (not signed off): 29 passed; open: mutants;
    not applicable: rebuilt, levels, faults, record

Setup is met at every corner in both modes: +0.065 ns at ss, +3.11 at
tt and +4.20 at ff in the functional mode. The worst path runs from
``u_rec3.p1_rdata[8]`` to ``u_flood.merge_root[25]``, through the
patch's birth compare. Hold is +0.096 ns at ff, +0.178 at tt and +0.458
at ss. There is no slew, capacitance or fanout miss. Clock slew is
131.9 ps at tt and port skew 0.303 ns. Signoff counts 106 cells added,
24 resized, 17 moved and 23 removed, which is 147 against the goal of
150, and 767 nets routed again. Frozen, equivalence, clocks, antennas,
routing, DRC and LVS pass. The only open check is the mutant check. It
read 25 of 30 in this run, and its pending row ``mser_revb:mutants`` is
a 'tool:' row (``signoff/pending``, and ``runs/release-15.rst``, whose
release run of the same database read 26).

The merge loop at ss, from a scratch session on this database with the
run's ss parasitics (``report_merge_loop``'s query, not a flow report):
from the survivor area +4.022 ns, from the survivor birth +2.820 ns.
On revb-14b, by the stage's own extraction, these were 4.023 and
2.663 ns, and on the base 3.226 and 6.158 ns. The plan reserves 1.0 ns.

The project's own checks ran in the same command, on
``build/mser/revb.odb``. The floorplan, four-state and scan-shift checks
pass: 6,715 flops on eight chains, 940 to 942 flops on clk and 130 on
pclk, with 958 bits shifted into each chain. Clock skew fails at ss as
on the base: 1,354 ps, with the parent RAM's scheduled pins at +0.974 and
+0.573 ns. At ff it is 513 ps, reported only. The status-reset check
fails as on the base, with 4 of 6 cases.

Revision B's hand-off views were then written from this database (``make
build/mser/stamps/views_revb.done``, now from the variant
``revb_trim``). ``make views-check-revb`` passed them at both corners in
both modes.
