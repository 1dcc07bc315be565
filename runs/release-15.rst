rel-15: release runs of both levels
===================================

``signoff run CONFIG --release`` applies the release bars, under which
an open item fails. These runs were made on each level's final database.
Each ran in a clone of the commit named below, whose ``build/`` links to
the build that made the database, with its own ``--out``. None of them
is the ``make signoff`` from a clean clone that the release asks for
first. That chain (the flow, the ECO and trim stages, revision B's ECO
and trim stages, and two signoff runs) takes about 9 h 30 min here, more
than a session, and it has not been run as one command.

=======  ====================  =======  ==  ===========  ======================================
run      database              commit   -j  UTC          verdict
=======  ====================  =======  ==  ===========  ======================================
rel-15   base, trim-13d        3135a31  4   16:39-17:47  SIGNOFF FAIL mser: mutants
rel-15   revision B, revb-14b  3135a31  4   16:39-17:43  SIGNOFF FAIL mser_revb: mutants, slack
rel-15b  revision B, revb-15   98e412f  6   18:15-19:07  SIGNOFF FAIL mser_revb: record
rel-15c  base, trim-13d        47d2b8f  7   19:17-20:03  **SIGNOFF PASS mser**
rel-15c  revision B, revb-15   47d2b8f  7   19:17-20:06  **SIGNOFF PASS mser_revb**
=======  ====================  =======  ==  ===========  ======================================

rel-15
------

The base::

    FAIL  mutants      1 of 2 items passed, 2777 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved
        equivalent, 1 set aside)
    SIGNOFF FAIL mser (not signed off): 29 passed; failed: mutants;
    not applicable: frozen, rebuilt, levels, faults

Every other check passed under the release bars. The two undecided
proofs are those of mutants 1 and 30. Their proof command still reads
``prlimit --cpu=20 --core=0 yosys-abc ...`` at patience 3
(``mutants/proofs/proof1.log.cmd``), so the pending row ``mser:mutants``
keeps its 'tool:' reason. At a release, a pending row fails all the
same.

Revision B on revb-14b failed on the same mutant check, and on setup
(-0.325 ns). Its mutant check had no pending row of its own, because
``mser:mutants`` covers only the configuration named ``mser``. The row
``mser_revb:mutants`` now carries the same 'tool:' reason.

rel-15b
-------

This run started on revb-15's database at the same time as that
database's recorded run, so ``runs/signoff.csv`` still held revb-14b's
figures::

    PASS  mutants      2 of 2 items passed, 1380 s
        note: nothing fails under the pending row mser_revb:mutants in
        signoff 1.6d: remove the row if its fault is mended
    FAIL  record       15 of 17 items passed, 0 s
        fail eco_cells: 147, recorded as 132 (within 2.64)
        fail setup_slack_ns: 0.065349, recorded as -0.3248 (within 0.256)
    SIGNOFF FAIL mser_revb (not signed off): 30 passed; failed: record;
    not applicable: rebuilt, levels, faults

Its mutant check read 26 of 30, where the recorded run on the same
database read 25.

rel-15c
-------

Both levels again, after revb-15's recorded figures had been committed
(47d2b8f)::

    PASS  mutants      2 of 2 items passed, 1155 s
        note: nothing fails under the pending row mser:mutants in signoff
        1.6d: remove the row if its fault is mended
    PASS  record       16 of 16 items passed, 0 s
    figures: ... setup_slack_ns=0.1577 hold_slack_ns=0.095542 ...
    SIGNOFF PASS mser: 30 passed; not applicable: frozen, rebuilt,
    levels, faults

    PASS  mutants      2 of 2 items passed, 1125 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... setup_slack_ns=0.065349 hold_slack_ns=0.096001 ...
    eco_cells=147
    SIGNOFF PASS mser_revb: 31 passed; not applicable: rebuilt, levels,
    faults

Both mutant checks read 26 of 30 (86.7 %) and 20 of 20 in control logic.
In each, one of the two proofs finished within its 20 s. The runs were
made with both levels' signoff runs side by side at ``-j 7`` each. The
mutant rows stay in ``signoff/pending``, since the same runs read 25 in
other conditions (rel-15, and revb-15's recorded run). The clock skew and
status-reset rows are the project's own and stay open. They are not
signoff checks, so the release bars do not read them.
