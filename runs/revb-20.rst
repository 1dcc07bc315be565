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

=================  ===================  ===================
after              revb-19              revb-20
=================  ===================  ===================
placement estimate +0.321 ns late       0.564 ns early
first route        -1.033 ns            -0.967 ns
round 2's route    -0.509 ns            -0.151 ns
round 3's route    -0.318 ns            +0.137 ns
cells counted      126 (diodes in)      118 (diodes aside)
=================  ===================  ===================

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
