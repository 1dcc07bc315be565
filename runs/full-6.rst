full-6: one `make signoff` from a clean clone
==============================================

Run full-6 is the first run of the whole chain as one command. A clean
clone of commit 1e82d85 (the flow of run full-5, without its changes
during the run) with an empty build folder ran ``make signoff``: synthesis
to GDS, the ECO stage, the whole ``signoff run signoff/mser.toml`` and the
project's own checks. It took 14,631 s (4 h 04 min) at 8 threads.

=====================  ========  ==================================
stage                  ended     notes
=====================  ========  ==================================
start                  08:31
synthesis              08:33
floorplan              08:33
global placement       08:44
detailed placement     08:47
clock tree             08:51
global route           09:11
detailed route, fill   10:40     about 1 h 30 min
final report, GDS      10:43
signoff's parasitics   10:46     for the ECO stage
ECO stage              12:11     one round, 1 h 25 min
signoff run            12:32     about 21 min at -j 8
own checks             12:35
=====================  ========  ==================================

Every figure equals run full-5's: routed setup -0.663 ns, the ECO's
repair to +0.011 ns on the old wires, and -1.7724 ns on 391 endpoints
after its reroute, with the same worst path. The flow repeats exactly at
a pinned thread count, so later ECO work can start from this run's
routed database and stand for a clean run of the same commit.

Verdict
-------

::

    SIGNOFF FAIL mser (not signed off): 25 passed; failed: antenna, record;
    open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

==============  ========================================================
check           result
==============  ========================================================
antenna         fail only because the pending row ``mser:antenna`` had
                nothing left to cover (row removed at commit 57d6961)
record          fail: ``runs/signoff.csv`` still held full-3's figures
slack           open: -1.7724 ns, ``u_flood.read1_node[18]`` into
                ``u_parent`` ``addr1[0]``, 391 of 13,868 endpoints
electrical      open: 79 slew misses at ss, 4 capacitance misses, all on
                the ECO's split-load buffers and their diodes
clocks          open: 205 ps clock slew at tt at
                ``u_loader.beat_data[6]``, port skew passes
==============  ========================================================

Own checks: floorplan-final, four-state and scan-shift passed (8 chains,
957 bits each, no error), clock-skew failed with 1,033 ps at ss
(``u_sort1`` clk1 3.426 ns to ``u_rec0`` clk1 4.460 ns) and reported
357 ps at ff.

The run was not made with ``--record``, so ``runs/signoff.csv`` was not
renewed.
