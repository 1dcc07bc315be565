Runs
====

One row per flow run of the full design. Slack is setup at the slow corner
(ss, 100 C, 1.60 V) and hold at the fast corner, as the flow's own report
gives them, except where a run has a whole signoff run.

==========  =======  =============  ======  ======  ======  ========  =====  =======================
run         commit   stage reached  WNS ns  TNS ns  hold    overflow  DRC    area
==========  =======  =============  ======  ======  ======  ========  =====  =======================
ci-place-1  43fbeba  global place   -5.85   -3,770  n/a     n/a       n/a    51.0 % (core 5.51 mm2)
full-1      5125043  global route   -1.34   -633    +0.05   6         n/a    47.9 % (core 5.99 mm2)
full-2      dd4ac5f  GDS, signoff   -1.70   -1,130  -0.17   0         0      47.6 % (core 5.99 mm2)
full-3      56a7a3e  GDS, signoff   -0.66   -56.2   +0.02   0         0      47.0 % (core 5.99 mm2)
full-4      bda7d6f  GDS, partial   -0.65   -43.8   +0.13   0         n/a    47.2 % (core 5.99 mm2)
eco-4       43182e3  ECO, partial   -0.88   -52.6   n/a     n/a       n/a    on full-4
full-5      1e82d85  routed,part.   -0.66   -71.8   +0.09   0         0      48 % (core 5.87 mm2)
full-5 ECO  1e82d85  GDS, signoff   -1.77   -344.7  pass    0         0      48 % (core 5.87 mm2)
full-6      1e82d85  GDS, signoff   -1.77   -344.7  pass    0         0      48 % (core 5.87 mm2)
eco-7       76bd52e  GDS, partial   -0.22   -6.34   +0.07   n/a       n/a    on full-6, two rounds
revb-full6  95aae7d  GDS, signoff   -1.79   -372.9  pass    n/a       0      48 % (core 5.87 mm2)
full-7      c00e784  routed, GDS    -0.66   -71.8   +0.09   0         0      48 % (core 5.87 mm2)
eco-8a      5f100f8  ECO, stopped   n/a     n/a     n/a     n/a       n/a    on full-7
eco-8b      c9b2756  ECO, stopped   -0.05*  -0.08*  +0.09   n/a       150    on full-7, one round
eco-9       eab0ca0  GDS, signoff   -0.22   -6.34   +0.07   n/a       1,561  on full-7, two rounds
eco-10      eab0ca0  ECO, stopped   -4.57   -475.0  +0.06   876       0      on full-7, round 1 only
eco-11      6e06bc5  GDS, signoff   -0.08   -0.64   +0.07   n/a       0      on full-7, two rounds
revb-eco11  1fc25ea  GDS, signoff   -1.11   -210.7  pass    n/a       0      on eco-11
trim-12     6cb1a94  trim, stopped  -0.19   -0.63   +0.05   n/a       n/a    on eco-11, round 1 of 2
revbx       7079f3e  revb, ended    -0.61   -57.4   n/a     n/a       n/a    on eco-11, four rounds
revby       7079f3e  revb, crashed  -1.61   n/a     n/a     n/a       n/a    on eco-11, first route
place-8a    066c310  global route   -0.36   -3.06   +0.15   0         n/a    48 %, flow as before
place-8c    066c310  global route   -0.76   -78.4   +0.15   0         n/a    48 %, density 0.3
full-8      14a4655  routed, part.  -0.80   -16.6   pass    0         0      48 %, routability
eco-13      694df53  ECO, partial   +0.006  0       +0.12   n/a       n/a    on full-8, one round
trim-13a    c41c298  trim, partial  +0.157  0       +0.12   n/a       n/a    on eco-13
trim-13b    4678cfd  trim, stopped  +0.16*  0*      0.10*   n/a       n/a    on eco-13
trim-13c    95a0a83  GDS, stopped   pass    0       pass    n/a       n/a    on eco-13, clock slew
trim-13d    29ea442  GDS, signoff   +0.158  0       +0.10   n/a       0      48.2 %, SIGNOFF PASS
revb-13     95a0a83  GDS, signoff   -0.97   -214.4  +0.10   n/a       0      on trim-13c
clean-14    eae644a  global route   -0.10   -0.49   n/a     0         n/a    48 %, repeat of full-8
revb-14a    eae644a  revb stage     -0.98   -222.6  n/a     n/a       n/a    on trim-13d
revb-14b    c1ab5bd  GDS, signoff   -0.325  -4.50   +0.10   n/a       0      on trim-13d, sizing
revb-15     0dbff3f  GDS, signoff   +0.065  0       +0.10   n/a       0      on revb-14b, trim stage
eco1-16     da39300  GDS, signoff   +0.153  0       +0.10   n/a       0      ECO 1 on trim-13d, 15 cells
eco1-16rb   da39300  GDS, signoff   +0.065  0       +0.10   n/a       0      ECO 1 on revb-15, 15 cells
full-17a    c0d9f4a  routed, GDS    -1.41   -26.6   +0.11   0         0      48 %, release 1.2 RTL
full-17b    1edc2a2  global route   n/a     n/a     n/a     13        n/a    48 %, pins in the channel
full-17     357db2b  GDS, signoff   +0.168  0       +0.033  n/a       0      48.7 %, ECO and trim on full-17a
revb-17     357db2b  revb, stopped  -1.736  n/a     n/a     n/a       n/a    on full-17, round 4, overflow
trim-18     512d3d7  GDS, signoff   +0.159  0       +0.032  n/a       0      48.7 %, SIGNOFF PASS
revb-18a    92650c2  revb, stopped  -1.616  n/a     n/a     n/a       n/a    on trim-18, 153 cells > 150
revb-18b    f25c232  revb, cut off  n/a     n/a     n/a     n/a       n/a    on trim-18, machine stopped
full-19     f25c232  GDS, signoff   +0.157  0       +0.034  0         0      48.7 %, rebuilt on one commit
revb-19     f2849bc  revb, ECO      -0.319  -11.15  +0.050  n/a       n/a    on full-19, 126 cells, trim wrote none
revb-20     f966a5e  GDS, signoff   +0.144  0       +0.034  n/a       0      on full-19, 118 cells, SIGNOFF PASS
==========  =======  =============  ======  ======  ======  ========  =====  =======================

Figures marked * are on the old wires, before the reroute. From full-2 on
the figures are signoff's (setup at ss, hold the worst of
ss, tt and ff, TNS the sum over failing endpoints); full-4 had a partial
signoff run only. Full-2 ran the RTL of commit 428af0b with the flow of
dd4ac5f, full-3 placed twice (commits dd4ac5f and 56a7a3e, see its record)
and routed with the flow of dd4ac5f, and full-4 took full-3's placement
with the flow of bda7d6f.

Records: ``model-flood-schedule.rst`` (the flood schedule, model only),
``ci-place-1.rst``, ``full-1.rst``, ``full-2.rst``, ``cts-skew.rst`` (clock
tree tries on full-2's placement), ``full-3.rst``, ``full-4.rst``, and
``own-checks.rst`` (each own check on a bad input), ``flow-gap.rst``
(flow against signoff), ``eco-4.rst``, ``full-5.rst``, ``full-6.rst``
(the first ``make signoff`` from a clean clone), ``eco-7.rst`` (sizing-only
ECO rounds on full-6's routed database, with a partial signoff run),
``revb-eco-full4.rst`` (revision B as an ECO on full-4's routed database),
``revb-eco-full6.rst`` (revision B through make on full-6's final
database, with a whole signoff run), ``full-7.rst`` (the flow again from
a clean clone), ``eco-8.rst`` (single-round ECO stages on full-7),
``eco-9.rst`` (why the ECO's detailed route is as slow as a full route,
and run eco-10, whose ECO stage let the incremental global route end with
overflow) and ``eco-11.rst`` (the ECO stage with extraction on a written
copy, and a detailed route from scratch after an ECO round's global
route). Row eco-10 ran commit eab0ca0 with one change to
``flow/eco.tcl``, which is not committed; its figures are the stage's own
extraction after round 1, and its overflow is the global route's.
Rows place-8a and place-8c are the other two placements of
``full-8.rst``, stopped at global route; full-8 ran the flow of commit
066c310 with the setting that commit 14a4655 made, and its figures are
signoff's (a partial run: slack and electrical).
Rows trim-12, revbx and revby are the stages' own extractions with
signoff's rules at ss (``trim-12.rst``, ``revb-place.rst``); none had a
signoff run, and revby ran with a placement change that is not kept.
Row revb-full6 is revision B on the base of run full-6, whose own ECO
result reads -1.77 ns. Row revb-eco11 is revision B on eco-11's database
(``revb-eco-eco11.rst``).
``mutant-survivors.rst`` records no flow run. It gives the survivors of the
mutant check, why no test can catch them, and the figures of
``make mutant-twins``.
Rows eco-13 to trim-13d are ``eco-13.rst``: the ECO stage on full-8's
routed database and four tries of the trim stage on its result, the last
of which gives the final database and the first SIGNOFF PASS of the base.
Trim-13b's figures are the stage's own, since its signoff run was stopped
after the clock check, and trim-13c's whole run was stopped during DRC.
Row revb-13 (``revb-13.rst``) is revision B on trim-13c's database. Row
clean-14 (``clean-14.rst``) is the flow from a clean clone at the pinned
8 threads, stopped at global route, where it matched full-8 line for line.
Rows revb-14a and revb-14b (``revb-14.rst``) are revision B on trim-13d's
final database, before and after the stage's sizing of base gates;
revb-14a's figures are the stage's own extraction with signoff's rules at
ss. ``skew-14.rst`` records no flow run: it balances the routed clock tree
in a scratch session, on estimates.
Row revb-15 (``revb-15.rst``) is revision B's trim stage on revb-14b's
ECO database. It is revision B's final database, and its whole run
ends in SIGNOFF OPEN with only the mutant check's tool row open.
``release-15.rst`` records no flow run. It gives the release runs
(``--release``) of both levels' final databases.
Rows eco1-16 and eco1-16rb (``eco1-16.rst``) are ECO 1 on the base's
and revision B's final databases, the two ECO 1 levels of release 1.1.
Their whole runs (content of commit da39300) end in SIGNOFF PASS
mser_eco1 and in SIGNOFF OPEN mser_revb_eco1, open only on the mutant
check's tool row. ``release-16.rst`` gives their release runs, and
``clean-16.rst`` the run of ``make -j2 -k signoff`` from an empty build
folder on commit c9178dc, which did not finish.
Rows full-17a and full-17b (``full-17.rst``) lay out the RTL of release
1.2 from clean clones: full-17a with the flow as it was, full-17b with the
descriptor pins held to the merge channel, which overflowed at global
route and was dropped. Row full-17 is full-17a after the ECO and trim
stages, with its whole signoff run (SIGNOFF FAIL on electrical alone), and
row revb-17 is revision B's ECO stage on it, which stopped. Row trim-18
(``trim-18.rst``) is full-17's trim stage run again with the rule for a
macro output's capacitance, and its whole signoff run, SIGNOFF PASS.
Rows revb-18a and revb-18b (``revb-18.rst``) are revision B's ECO stage
on trim-18's database: revb-18a stopped on its cell limit, and revb-18b
was cut off when the machine stopped. Row full-19 (``full-19.rst``)
rebuilds the base of release 1.2 on one commit from a clean clone, with
its whole signoff run, SIGNOFF PASS, and row revb-19 (``revb-19.rst``) is
revision B's ECO stage on it with the gates placed for timing. Row
revb-20 (``revb-20.rst``) is revision B on full-19 with its inverted
birth inputs taken ahead of the base's hold delays, its ECO stage at
ad05e5c and its trim stage at f966a5e, with its whole signoff run,
SIGNOFF PASS. ``signoff.csv`` holds the figures of the whole signoff runs
of full-19 (base of release 1.2) and revb-20 (revision B of release 1.2),
their ``--record`` runs. Row eco-9's DRC is signoff's count (1,560 met3
min-area and one met1 spacing miss).
