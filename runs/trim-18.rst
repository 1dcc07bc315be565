trim-18: the base of release 1.2 signed off
===========================================

Run full-17 ended in SIGNOFF FAIL on one item, the capacitance on the
parent RAM's output ``u_parent.u_sram/dout0[22]`` (30.19 fF against the
macro's 27.56 fF at ss). Commit 053408d gave the trim stage a rule for it:
a ``buf_4`` at any macro output over its limit, which takes every load.
This run is that trim stage and the base's whole signoff, in full-17's
clone and build folder, so the stages before the trim stage are full-17's
(make's digests kept them). Commit 512d3d7, ``make signoff-base
SIGNOFF_FLAGS=--record``, pinned to cores 0 to 11, 00:08 to about 02:00
UTC on 27 December.

Trim stage
----------

The stage's log, with its own extraction at ss and ff::

    [INFO FLW-3805] start: 17 pins over 0.75 ns of slew
    [INFO FLW-3807] round 1: 131 cells added, resized or moved, 272 nets to route again.
    [INFO FLW-3808] u_parent.u_sram/dout0[22]: buf_4 at the pin for 2 loads
    [INFO FLW-3804] routed_1    worst slack max 0.204   worst slack min -0.203
    [INFO FLW-3807] round 2: 92 cells added, resized or moved, 160 nets to route again.
    [INFO FLW-3804] routed_2    worst slack max 0.159   worst slack min  0.046

Apart from the new buffer, round 1 did what it did in full-17 (130 cells
then, 131 now), and round 2 again mended the hold misses on the record
RAMs' ``din0`` that round 1's routed delay cells leave. The stage took
about 50 minutes.

Signoff of the base
-------------------

``signoff run signoff/mser.toml -j 3 --record`` (about 55 min) ended::

    PASS  electrical   19 of 19 items passed
        capacitance/func/ss_100C_1v60: 0 pins over; worst
        u_parent.u_sram/dout0[24] 24.91 fF (at most 27.56)
    PASS  slack        45 of 45 items passed
    PASS  mutants      2 of 2 items passed
        all: 26 of 30 caught (2 others proved equivalent, 1 set aside)
    SIGNOFF PASS mser: 29 passed; not applicable: frozen, rebuilt, levels,
        faults, record

=========================  ===============  ===============
figure                     full-17          trim-18
=========================  ===============  ===============
verdict                    FAIL             PASS
worst macro output, ss     30.19 fF         24.91 fF
setup at ss                +0.168 ns        +0.159 ns
hold at ff                 +0.033 ns        +0.032 ns
setup at tt, ff            n/a              +3.153, +4.183 ns
clock slew                 117.6 ps         117.6 ps
port skew                  0.193 ns         0.193 ns
placed cells               70,598           70,586
utilization                48.7 %           48.7 %
power                      142.6 mW         142.6 mW
IR drop                    0.05 %           0.05 %
mutants                    26 of 30         26 of 30
=========================  ===============  ===============

DRC, LVS, antennas, routing, the power grid, equivalence, gate simulation
(24 runs), crossings, the bench (16 items) and coverage (lines 99.9 %,
branches 99.1 %) passed. The survivors are mutants 1, 4, 7 and 29, and
mutant 30, which other runs leave undecided, was proved equivalent within
the prover's 20 s of CPU time. ``runs/signoff.csv`` holds the run's
figures.

Own checks
----------

=====================  ====================================================
check                  result
=====================  ====================================================
floorplan-final        pass, 48.7 %
four-state             pass
status-reset           pass, 6 of 6
clock-skew             fail at ss: 870 ps (u_sort1 clk1 at 3.226 ns to
                       u_rec1 clk1 at 4.097 ns), and u_rec3's clk0 1.762 ns
                       after the mean against its window of 0.4 to 1.6 ns;
                       pass at ff (321 ps, reported only)
scan-shift             pass, 1,032 bits through each of the 8 chains
reset-sweep-cover      pass, 116 resets, every needed transfer cycle hit
=====================  ====================================================

The clock skew and the record pin's window stay in the row ``clock_skew``
of ``signoff/pending``. The other record pins read 0.862, 1.021 and
1.465 ns, the parent RAM's 1.004 and 0.760 ns.
