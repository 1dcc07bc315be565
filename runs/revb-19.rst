revb-19: revision B with its gates placed for timing
=====================================================

Runs revb-17 and revb-18a placed the patch's gates at the weighted mean
of the cells they connect to. That strung the birth compare along the
1,280 um between the record RAMs and the merge logic, and both read
-2.7 to -3.0 ns after the first route (``runs/revb-18.rst``).

The patch
---------

On full-19's database the patch has 50 gates and 4 registers. Its main
substitution is the win signal of the merge (``_010487_``, whose load
``place19977`` is at (1,186, 1,232) um), and two small cones give VERSION
and CTRL's read data on ``apb_prdata``. On the clock tree database of the
rebuild every input of the birth compare lies in one corner of the record
cluster:

=================================  ================================
signal                             drivers (um)
=================================  ================================
``rec1_rdata[104:111]`` (u_rec3)   (1,737 to 2,250, 1,642 to 1,665)
``u_flood.survivor_birth[7:0]``    (1,674 to 1,763, 1,605 to 1,629)
area compare, first gate           (1,160 to 1,173, 1,126 to 1,134)
area compare, last gate            (1,677, 1,216 to 1,297)
=================================  ================================

So the compare can sit beside its inputs and hand on two wires, where the
weighted mean put it half way.

Change
------

Commit f2849bc places each gate on an estimate of the latest load: a base
input counts from its arrival at ss, a wire adds 1 ns/mm plus 0.3 ns
when it is longer than 100 um, and a gate adds 0.2 ns. The search moves a
gate alone and with every patch gate ahead of it, among the locations of
the inputs' copies and of the loads, and each input takes the copy that
arrives first. A small weight on the new wire length (0.05 ns/mm) breaks
ties. On the clock tree database the compare went to (1,738, 1,629) um and
the win signal's two gates to (1,561, 1,246) um.

Run
---

``make revb FLOW_THREADS=8``, in a copy of full-19's build folder in a
clean clone of f2849bc, on cores 6 to 13, from 05:59 UTC. The stage's
placement, on signoff's parasitics of full-19::

    [INFO FLW-3741] Placement of 54 cells among 181 points: at the loads, the latest load by 0.021 ns on the estimate.
    [INFO FLW-3742] Placement sweep 1: 14 moves, the latest load by 0.321 ns on the estimate.
    [INFO FLW-3723] 14 base nets read from farther than 80 um get a buffer.

The wire weight traded 0.3 ns of the estimate for shorter wires of the
configuration gates and registers, which a search by lateness first and
wire second would not have done. That was seen during the run and is not
changed.

The rounds, on the stage's own extraction with signoff's rules at ss:

=====================  ===================  ===================
after                  revb-18a             revb-19
=====================  ===================  ===================
first route            -2.719 ns, 85 cells  -1.033 ns, 94 cells
merge loop, birth      -0.022 ns            +0.940 ns
merge loop, area       1.817 ns             2.362 ns
round 2's route        -2.159 ns            -0.509 ns
round 3's route        -1.616 ns            -0.318 ns
round 4's route        153 cells, stopped   -0.319 ns
=====================  ===================  ===================

Before round 4 the count stood at 103 new cells, 12 resized and 4 moved
base cells, 119 against the limit of 150. Round 4 gained nothing, and the
stage wrote its database at 08:01 UTC::

    [INFO FLW-3720] 107 cells added, 14 resized, 5 moved, 8 removed.
    worst slack max -0.319
    tns max -11.152
    worst slack min 0.050
    [INFO FLW-3702] after: merge loop from survivor_area, slack at ss 2.426 ns
    [INFO FLW-3702] after: merge loop from survivor_birth, slack at ss 1.432 ns

That is 126 cells against the limit of 150. Revision B's trim stage, which
sizes gates in place on signoff's extraction, took revision B of release
1.0 from -0.325 ns to +0.065 ns (run revb-15). Here it ran from 08:05 UTC
and wrote nothing::

    [INFO FLW-3903] The ECO stage's cells count 100 against the goal: 50 left of 150.
    [INFO FLW-3905] Pass 1: 626 gates on paths within 0.1 ns, free for sizing.
    [WARNING FLW-3909] Pass 1 would bring the cells to 59, over the 50 left: it is undone, and the stage keeps the passes before it.
    [ERROR FLW-3913] No gate was resized: the stage has nothing to write.

Its first pass sized 59 cells' worth of the 626 gates within 0.1 ns of
the worst, and it keeps only whole passes. Note also that the two stages
count differently: the ECO stage counts the 26 antenna diodes that it
added (126), and the trim stage leaves them out (100). Revision B of
release 1.2 therefore has no trim database, and signoff has not run on
it.
A timing run on the stage's database and its extraction at ss (the
flow's SDC with propagated clocks, outside the stage) gives 109 failing
endpoints, all in flood's merge logic (``alloc``, ``merge_root``,
``merge_node``, ``read0_node``). The worst::

    4.759   u_flood.survivor_birth[7]$_DFFE_PP_/Q
    6.119   hold29962/X (dlygate4sd3_1)          base hold delay, 1.36 ns
    6.376   _068690_/Y (inv_4)                   the only copy of ~survivor_birth[7]
    8.232   revb_35/Y (nand2_4)                  birth compare, five gates
    8.648   wire30022/X (buf_12)
    9.445   revb_47/Y (a21boi_4)                 win signal
   10.341   place19977/X (clkbuf_4)              base from here
   15.349   u_flood.alloc[87]$_DFF_PN0_/D        required 15.030, slack -0.319

The patch reads the inverted survivor birth bit 7 (``_024326_``), and the
base has it only behind the hold delay cell that guards
``survivor_birth[7]``'s own short path, so the placement's estimate counted
that delay too and had no other copy to offer. An inverter of the ECO's
own on the register's output, ahead of the delay cell, would take about
1.3 ns off this path.

What is left
------------

The compare's placement is no longer what limits revision B. What is
left is 0.32 ns on the paths through the win signal, most of it the base
hold delay ahead of the one inverted copy of a survivor birth bit. An
input of the patch taken ahead of that delay, with an inverter of its
own, would cover it at the cost of one cell, where the trim stage's
sizing needed more cells than were left. The search's wire weight should
also give way to a search by lateness first, and the two stages should
count antenna diodes alike. Then ``make revb`` and ``make signoff-revb``,
after ``scripts/revb_frozen.py`` has written the frozen exceptions of
``signoff/mser_revb.toml`` from the two stages' cell reports.
