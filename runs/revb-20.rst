revb-20: revision B with its inverted birth inputs taken ahead of the hold delays
=================================================================================

Run revb-19 ended at -0.319 ns (``runs/revb-19.rst``). Its worst path
read the inverted survivor birth bit 7 from the base's only copy, an
``inv_4`` behind the 1.36 ns hold delay cell ``hold29962`` that guards the
register's own short path. Four more birth bits had the same shape.

Change
------

Commit ad05e5c makes three changes to the ECO stage and one to the trim
stage:

- An inverted input whose base inverter reads a delay cell chain may be
  taken ahead of the chain by an inverter of the ECO's own, placed beside
  the register. The placement estimate offers it as one more copy of the
  signal, at the register's arrival plus one gate. Chains from input ports
  are left alone, because their delay serves the port's hold budget.
- The placement search orders by lateness first and wire length second,
  in place of revb-19's small wire weight, which had traded 0.3 ns of the
  estimate for shorter wires.
- The ECO stage counts cells as signoff's goal does, antenna diodes aside,
  as the trim stage already did. In revb-19 the two stages read 126 and
  100 for the same database.
- The trim stage writes the ECO's database unchanged when setup is met on
  signoff's parasitics, and retries a pass that exceeds the budget on the
  failing paths alone.

Run
---

``make revb FLOW_THREADS=8`` in a copy of full-19's build folder, in a
clone of ad05e5c, from 09:32 UTC. The ECO stage's placement on signoff's
parasitics of full-19::

    [INFO FLW-3741] Placement of 54 cells among 181 points: at the loads, the latest load by -0.564 ns on the estimate.
    [INFO FLW-3743] 5 inverted inputs are tapped ahead of buffers or delay cells.
    [INFO FLW-3723] 19 base nets read from farther than 80 um get a buffer.

The five taps are survivor birth bits, all behind base hold delays. The
rounds, on the stage's own extraction with signoff's rules at ss:

====================  ====================  ====================
after                 revb-19               revb-20
====================  ====================  ====================
placement estimate    0.321 ns late         0.564 ns early
first route           -1.033 ns             -0.967 ns
round 2's route       -0.509 ns             -0.151 ns
round 3's route       -0.318 ns             +0.137 ns
cells counted         126 (diodes in)       118 (diodes aside)
====================  ====================  ====================

The stage stopped after round 3 with setup met and wrote its database at
10:21 UTC::

    [INFO FLW-3720] 137 cells added (27 antenna diodes), 4 resized, 4 moved, 8 removed: 118 count against the limit.
    worst slack min 0.048
    tns max 0.000
    worst slack max 0.137

The 110 added cells other than diodes are the patch's 50 gates and 4
registers, the 5 tap inverters, 19 input buffers and 32 buffers from
repair. The trim stage read the same +0.137 ns on signoff's extraction of
that database (hold +0.034 ns at ff) and wrote it unchanged::

    [INFO FLW-3903] The ECO stage's cells count 118 against the goal: 32 left of 150.
    [INFO FLW-3918] Setup is met on signoff's parasitics, so the ECO's database is written unchanged.

``scripts/revb_frozen.py`` then wrote the frozen exceptions of
``signoff/mser_revb.toml`` from the two stages' reports (commit 73ef9cd).

Slew
----

The whole signoff run on that database failed one check::

    FAIL  electrical   17 of 19 items passed, 298 s
            fail slew/func/ss_100C_1v60: 2 pins over; worst revb_44/Y 0.8132 ns (at most 0.75), revb_45/A 0.8132 ns (at most 0.75)
    SIGNOFF FAIL mser_revb (not signed off): 28 passed; failed: electrical; not applicable: lock, rebuilt, levels, faults, record

``revb_44`` is a patch gate at its synthesized size, an ``o311ai_0``. Its
net got an antenna diode in the first route, and the ECO stage keeps such
nets and their cells dont_touch, so repair never sized it, and the stage
does not judge slew for revision B. The trim stage now gives a net of an
ECO-added cell that misses the limit on signoff's extraction the smallest
driver of its family that meets it (commits 4e6a1fa and f966a5e, the
second to clear the dont_touch flag, which stopped the first attempt with
ODB-0368). Rerun from the ECO stage's database, with 6 threads::

    [INFO FLW-3921] 1 nets of the ECO's cells miss the slew limit.
    [INFO FLW-3924] revb_44 from sky130_fd_sc_hd__o311ai_0 to sky130_fd_sc_hd__o311ai_1 for the slew of revb_net_44.
    [INFO FLW-3908] 1 gates resized; they add 0 resized or moved cells to the count, of 32 left.
    [INFO FLW-3911] 6 nets to route again.
    worst slack max 0.144
    worst slack min 0.048

Signoff
-------

``make signoff-revb SIGNOFF_FLAGS=--record`` in the same clone at commit
f966a5e, from 11:06 UTC::

    PASS  electrical   19 of 19 items passed, 314 s
    PASS  frozen       6 of 6 items passed, 358 s
    PASS  drc          3 of 3 items passed, 2176 s
    SIGNOFF PASS mser_revb: 29 passed; not applicable: lock, rebuilt, levels, faults, record

=======================  ==================  ==================
figure                   revb-19 (ECO only)  revb-20
=======================  ==================  ==================
setup at ss              -0.319 ns           +0.144 ns
hold at ff               +0.050 ns (own)     +0.034 ns
ECO cells (signoff)      not run             118 of 150
mutants                  not run             26 of 30, 20 of 20
=======================  ==================  ==================

Setup at tt and ff is +3.153 ns and +4.183 ns, the clock slew 117.6 ps,
the port skew 0.194 ns, placed cells 70,715, utilization 48.7 % and power
142.6 mW at tt. The lock check was not applicable in the clone, which has
no locked limits beside it; ``signoff lock`` passes in the working tree.
The project's own checks on the revision B database: floorplan,
four-state, status-reset (6 of 6) and scan shift pass, and the clock skew
check fails as on the base (870 ps at ss, ``u_rec3``'s clock pin 1.762 ns
after the mean), the pending row ``clock_skew``.
The reset sweep cover check passes too (117 resets, every needed cycle of
both transfers with a reset of each kind).

Release run
-----------

After ``runs/signoff.csv`` took the recorded run's figures (commit
541406a), ``signoff run signoff/mser_revb.toml --release -j 8`` in the
same clone at that commit, 11:50 to 12:24 UTC::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mser_revb: 30 passed; not applicable: lock, rebuilt, levels, faults

``make views-revb`` wrote revision B's views from this database, and
``make views-check-revb`` passed at both corners in both modes (mean
``clk`` arrival 3.663 ns at ss and 1.365 ns at ff).

What is left
------------

Revision B is signed off on this database. It was built in a copy of
full-19's build folder at later commits than the base, so one ``make
signoff`` over both levels on one commit has still not run. The clock
skew miss is the base's, and the ECO leaves the tree as it is.
