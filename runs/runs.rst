Runs
====

One row per flow run of the full design. Slack is setup at the slow corner
(ss, 100 C, 1.60 V) as the flow's own report gives it, hold at the fast
corner; signoff has not timed any of these runs.

==========  =======  ==============  =======  ========  =====  ========  =====  ====================
run         commit   stage reached   WNS ns   TNS ns    hold   overflow  DRC    area
==========  =======  ==============  =======  ========  =====  ========  =====  ====================
ci-place-1  43fbeba  global place    -5.85    -3,770    n/a    n/a       n/a    51.0 % (core 5.51 mm2)
full-1      5125043  global route    -1.34    -633      +0.05  6         n/a    47.9 % (core 5.99 mm2)
==========  =======  ==============  =======  ========  =====  ========  =====  ====================

Records: ``model-flood-schedule.rst`` (the flood schedule, model only),
``ci-place-1.rst``, ``full-1.rst``.
