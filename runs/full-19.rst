full-19: the base of release 1.2 rebuilt on one commit
=======================================================

The base of release 1.2 was first laid out over several commits (full-17
was stopped twice, and trim-18 ran its trim stage again at a later
commit). This run builds it again from synthesis to signoff on one
commit, in a clean clone with an empty build folder in the machine's
cache: commit f25c232, ``make trim`` pinned to cores 0 to 11 at the
Makefile's 12 threads, 02:48 to 05:58 UTC on 27 December, and then
``make signoff-base SIGNOFF_FLAGS=--record`` on cores 0 to 2, which ran
signoff and the own checks on the same build folder. Commits after
f25c232 change none of the base's inputs.

Stages
------

=================  ===============
stage              ended (UTC)
=================  ===============
synthesis          02:49
floorplan          02:50
global placement   03:06
detailed place     03:10
clock tree         03:16
global route       03:41
detailed route     04:25
finish             04:29
ECO stage          05:22
trim stage         05:58
=================  ===============

Every stage up to the ECO stage repeated full-17a's figures: global
placement ended at ``Iter: 1538, overflow: 0.194, HPWL: 2963523031``, the
route read ``tns max -26.607``, and the ECO stage's two rounds changed
1,382 and 869 cells. The trim stage's second round read differently from
trim-18 in the third decimal::

    [INFO FLW-3807] round 1: 131 cells added, resized or moved, 272 nets to route again.
    [INFO FLW-3808] u_parent.u_sram/dout0[22]: buf_4 at the pin for 2 loads
    [INFO FLW-3804] routed_1    worst slack max 0.204   worst slack min -0.203
    [INFO FLW-3807] round 2: 92 cells added, resized or moved, 160 nets to route again.
    [INFO FLW-3804] routed_2    worst slack max 0.157   worst slack min  0.047

Signoff
-------

``signoff run signoff/mser.toml -j 3 --record`` took 54 minutes and
ended::

    PASS  mutants      2 of 2 items passed, 3127 s
    SIGNOFF PASS mser: 28 passed; not applicable: lock, frozen, rebuilt,
        levels, faults, record

The lock check was not applicable because the clone had no locked limits
beside it. The working tree's
``signoff/mser.limits.toml`` is the locked file, and trim-18's run, which
had them, passed the check.

=========================  ===============  ===============
figure                     trim-18          full-19
=========================  ===============  ===============
verdict                    PASS             PASS
setup at ss                +0.159 ns        +0.157 ns
hold at ff                 +0.032 ns        +0.034 ns
setup at tt, ff            +3.153, +4.183   +3.153, +4.183
worst macro output, ss     24.91 fF         24.91 fF
clock slew                 117.6 ps         117.6 ps
port skew                  0.193 ns         0.193 ns
IR drop                    0.05 %           0.05 %
power                      142.6 mW         142.6 mW
mutants                    26 of 30         26 of 30
=========================  ===============  ===============

The survivors are again mutants 1, 4, 7 and 29, and mutant 30 was proved
equivalent. Coverage read 99.9 % of lines and 99.1 % of branches.
``runs/signoff.csv`` holds this run's figures.

Own checks
----------

=====================  ====================================================
check                  result
=====================  ====================================================
floorplan-final        pass, 48.7 %
four-state             pass
status-reset           pass, 6 of 6
clock-skew             fail at ss: 870 ps, and u_rec3's clk0 1.764 ns after
                       the mean against 0.4 to 1.6 ns; pass at ff
scan-shift             pass, 1,032 bits through each of the 8 chains
reset-sweep-cover      pass, 116 resets, every needed transfer cycle hit
=====================  ====================================================

``make signoff-base`` therefore ended with status 2, on the clock skew
alone, at 07:04 UTC. The row ``clock_skew`` of ``signoff/pending`` stays.

Release run
-----------

The first release run started beside the recorded run and revision B's
ECO stage and was killed by the kernel's out-of-memory handler at 06:32
UTC, after its slack check, when one of signoff's Python processes held
8.7 GB. It was started again at 07:04 on cores 3 to 5 and 14, once the
recorded run had ended, as ``signoff run signoff/mser.toml --release -j 4
--out build/signoff/mser_release``, and it ended at 07:44::

    PASS  mutants      2 of 2 items passed, 2268 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mser: 29 passed; not applicable: lock, frozen, rebuilt,
        levels, faults

The record check held the run's figures to those that the recorded run
had just written to ``runs/signoff.csv``. The mutant draw again read 26 of
30 with mutant 30 proved.

Views
-----

``make build/mser/stamps/views.done`` and ``make views-check`` on the same
build folder wrote the hand-off views and passed at both corners in both
modes. The mean register arrival of ``clk`` is 3.661 ns at ss and 1.364 ns
at ff, and of ``pclk`` 1.331 and 0.514 ns, as on trim-18's database.
