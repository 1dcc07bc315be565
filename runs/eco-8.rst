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

The detailed route began with 35,203 violations, against a few thousand
in the flow's own route, and took about 6 minutes an iteration at 14
threads (35,203, 19,197, 16,929, 10,345, 7,377, 5,801, 4,456, 3,463,
2,631, 2,069, 1,288, 874, 799 and 626 violations after iterations 0 to
13, the last at 00:08 UTC).
