eco-8: one ECO round on full-7's routed database
=================================================

Run eco-7 reached -0.22 ns in two rounds, but each round costs a detailed
route of 1.5 to 2 h, and its first reroute turned -0.05 ns on the old
wires into -2.43 ns. Run eco-8 tried to get the same result from a single
detailed route, at 14 pinned threads, in two ways. Both ran in the clone
of run full-7 (``runs/full-7.rst``), on its routed database, whose figures
equal full-6's.

eco-8a: sizing passes on global routes (commit 5f100f8)
--------------------------------------------------------

After round 1's repair and legalization, the nets that had lost their
wires were timed on their global routes (``estimate_parasitics
-global_routing`` written as SPEF and read back for those nets only) and
every other net on signoff's extraction, and sizing was to be repeated on
that view before the one detailed route.

::

    [INFO FLW-3606] 1004 of 2635 nets kept in .../eco_new_slow.spef
    [INFO FLW-3602] estimated_1_1
    worst slack max -0.274
    ...
    [INFO RSZ-0098] No setup violations found

Two faults showed in the first pass. The global router's SPEF held only
1,004 of the 2,635 rerouted nets, so the rest were timed on placement
estimates. And repair found no setup violation at a margin of 0.1 ns
where STA had just read -0.274 ns: once ``estimate_parasitics`` has run,
repair times every net it looks at on its own estimates and not on the
SPEF read after them. The next report read +1.655 ns, which no routed
database of this design has come near. The passes could not act, so the
run was stopped before its detailed route, and the passes were taken out
of the stage.

eco-8b: neighbours locked during legalization (commit c9b2756)
---------------------------------------------------------------

In eco-7's round 1, the legalizer shifted 443 neighbours of resized
cells, and all their nets were routed again. In eco-8b every cell that
was neither new nor resized is locked during legalization, so that only
new and resized cells move.

::

    max displacement           25.6 u
    [INFO FLW-3603] 711 cells added, resized or moved, 1682 nets to route again.

=====================================  =========  ========  ========  ===============
step                                   WNS ns     TNS ns    hold ns   slew/cap misses
=====================================  =========  ========  ========  ===============
routed (signoff's parasitics)          -0.663     -71.77    +0.088    121
eco-7 round 1, rerouted                -2.430     -12.63    +0.043    51
eco-8b repaired (old wires)            -0.048     -0.08     +0.088    13
=====================================  =========  ========  ========  ===============

The detailed route began with 35,203 violations, against 46,753 in the
flow's own route of the whole design, so the router reworked most of the
block even though 1,682 nets had lost their wires. It took 6 to 10
minutes an iteration at 14 threads:

==========  ======================================================
iterations  violations at the end of each
==========  ======================================================
0 to 6      35,203, 19,197, 16,929, 10,345, 7,377, 5,801, 4,456
7 to 13     3,463, 2,631, 2,069, 1,288, 874, 799, 626
14 to 20    595, 591, 481, 1,012, 328, 267, 205
21 to 25    164, 162, 162, 150, 150
==========  ======================================================

After 2 h 35 min (at 01:13 UTC) 150 violations were left, 110 of them
shorts and 13 spacing errors on met1, the rest on met2 and met3, and the
count had stopped falling, so the run was stopped in iteration 26. The
flow's route of the whole design had reached 0 by iteration 14. The DRC
report is written only at the end of a route, so the places of the last
violations were not read. A likely cause is pin access for resized cells
that the legalizer put against locked neighbours whose wires stayed, but
this was not shown.

Outcome
-------

Neither single-round stage gave a database. The ECO stage goes back to
eco-7's script (commit 76bd52e: unlocked legalization, a second round on
the stage's own extraction, 8 threads), whose result is still the best
(-0.22 ns, ``runs/eco-7.rst``), so ``make`` rebuilds that database again.
A clean run of it takes about 2 h 23 min of flow and 5 h 20 min of ECO,
which did not fit in this session. Still to try: detailed routing of an
ECO limited to its own nets, which the router's options here do not
offer, and repair on signoff's parasitics that keeps the SPEF for the
nets it changes.
