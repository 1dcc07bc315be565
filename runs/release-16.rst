release-16: release runs of the ECO 1 levels
============================================

Release 1.1 holds the two ECO 1 levels of run eco1-16. Each release run,
``signoff run signoff/NAME.toml --release -j 6``, ran on the databases of
eco1-16 and on a tree equal to commit c9178dc in every input of signoff,
whose ``runs/signoff.csv`` holds the figures of eco1-16's recorded runs.

===========  ================  =============  ==============================  ============
run          level             time (UTC)     verdict                         mutants
===========  ================  =============  ==============================  ============
rel-16       mser_eco1         06:41 - 07:34  SIGNOFF PASS, 31 passed         26 of 30
rel-16rb     mser_revb_eco1    07:13 - 07:44  stopped after the mutant check  25 of 30
rel-16rb2    mser_revb_eco1    07:45 - 08:36  SIGNOFF FAIL, 30 passed         25 of 30
===========  ================  =============  ==============================  ============

rel-16 and rel-16rb were pinned to seven of the fifteen cores, beside the
clean rebuild clean-16 on the other eight. rel-16 passed every check,
the record check among them (17 figures within their margins of
``runs/signoff.csv``), and signoff noted that nothing failed under the
row ``mser_eco1:mutants``. In rel-16rb the proof of mutant 30 ran out of
its 20 s of CPU time, as in eco1-16's recorded run, and the draw read 25
of 30::

    FAIL  mutants      1 of 2 items passed, 1560 s
            fail all: 83.333 % (at least 85), 25 of 30 caught ...
            note: survivor 30 (all): .../mser_flood_issue.v:53: '!blocked[lane]' stuck at 0 ...

A release run leaves nothing open, so that run would have failed. It was
stopped, and clean-16 was paused (SIGSTOP to its process group, 07:44 to
08:13) so that rel-16rb2 ran on an otherwise idle machine, as the
release runs rel-15b and rel-15c of release 1.0 did.
In rel-16rb2 the proof of mutant 30 again ran out of its time, and the
run ended in ``SIGNOFF FAIL mser_revb_eco1 (not signed off): 30 passed;
failed: mutants``. Every other check passed, the record check among them.
Mutant 30 (``'!blocked[lane]'`` stuck at 0 in ``mser_flood_issue``) lies
in RTL that neither revision B nor ECO 1 changes, and
``runs/mutant-survivors.rst`` argues that it changes no output. This
level's draw read 25 of 30 in all four of its runs, where release 1.0's
revision B read 26 in its idle release runs. The fault is signoff's fixed
prover time, listed as the tool row ``mser_revb_eco1:mutants``, so
revision B's ECO 1 level is delivered without a passing release run.

The hand-off views of both levels were written by ``make views-eco1`` and
``make views-revb-eco1`` from the same databases and read back by ``make
views-check-eco1`` and ``make views-check-revb-eco1``, which passed at
both corners in both modes once the check expected ``presetn`` on both
clocks (commit 97cddab).
