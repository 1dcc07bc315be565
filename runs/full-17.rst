full-17: the RTL of release 1.2 laid out anew
==============================================

Release 1.2 changes the RTL in three ways: the status word's hold through a
core reset (formerly ECO 1) is part of the sources, a configuration write no
longer waits for the core, and the descriptor queue holds 8 descriptors (16
beats) instead of 8 beats. The queue adds 520 flops and 8 slot clock gates,
more than an ECO on the routed base could take, so the base was laid out
again from synthesis with the flow of release 1.1. Each try ran ``make`` in a
clean clone with an empty build folder in the machine's cache, at the
Makefile's 12 threads.

Synthesis gave 57,820 cells, against 56,563 for release 1.1's sources.

full-17a: the flow as it was
----------------------------

Commit c0d9f4a, ``make final``, pinned to cores 0 to 11. Stage times:

=================  ==========
stage              wall time
=================  ==========
synthesis          1 min 37 s
floorplan          34 s
global placement   18 min 38 s
detailed place     3 min 50 s
clock tree         5 min 56 s
global route       30 min 38 s
=================  ==========

Global placement ended at ``Iter: 1538, overflow: 0.194, HPWL:
2963523031``, 6 % above release 1.0's build. The tree's repair reached its
0.50 ns margin. Global route needed 14 extra iterations to clear its
overflow, and its repair then stopped short::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    final | ... | -1.153 | ... | u_rec3.u_sram/web0

Release 1.0's build read -0.10 ns at the same point (run full-8). Every one
of the 20 worst endpoints was a record macro's port-0 pin (``web0``,
``csb0``, ``addr0``), at +0.26 ns on placement estimates and -1.27 ns on
the global route, so the wires to the record cluster had grown by about
1.5 ns.

The congestion reports of the extra iterations put the overflow in the
tiles over ``u_rec0`` and ``u_rec1`` (x 2,000 to 2,400 um, y 1,200 to
1,600 um), on nets of ``u_ellipse`` and stability among others. A map of
the placed cells showed why. The pin placer had put ``desc_*`` on the east
edge at y 914 to 1,041 um, below the east column's record macros
(``u_rec1`` spans y 1,073 to 1,470 um), and the queue, now 1,072 flops,
followed the pins there. The ellipse fitter stayed in the merge channel
beside stability, whose snapshots it reads. The 64-bit beat bus between
the two then crossed the record macros, where only met4 and met5 are free,
and pushed the record macros' own nets round.

The first idea was that the pins had drawn the queue below the column.
Run full-17b (commit 1edc2a2) held ``desc_*`` to the merge channel
between ``u_rec1`` and ``u_rec3`` (``East pins between 1480.5 and 1663.3
um``) and placed again, on cores 12 to 14 beside full-17a's detailed
route. Its placement was shorter (``Iter: 1045, overflow: 0.194, HPWL:
2846106834``), but global route was worse over the same macros and did
not finish:

=====================================  ==========  ==========
overflowing spots in the reports       full-17a    full-17b
=====================================  ==========  ==========
after 5 extra iterations               71          1,466
after 10 extra iterations              10          435
left after 30                          0           13
=====================================  ==========  ==========

The last 13 overflows lay beside the image macros in the south-west
(``GRT-0116``), and the flow stopped there. With the queue in the channel
the crossing over the record macros grew, so the pins were not its cause,
and the change was taken back (commit 1340c21). Full-17a's database
stands.

full-17a routed
---------------

The detailed route of full-17a reached no violation in 54 min, with its
antenna passes. The final report, with signoff's extraction rules at ss,
reads::

    tns max -26.61
    wns max -1.41

=====================  ==============  ==============
figure                 full-8 (1.0)    full-17a (1.2)
=====================  ==============  ==============
setup after route      -0.80 ns        -1.41 ns
TNS                    -16.6 ns        -26.6 ns
=====================  ==============  ==============

The worst path is the same family as at global route: from flood's
``start_late_rec[0]`` through about 35 gates to ``u_rec1.u_sram/web0``, with
0.9 ns of buffered wire from x 1,666 um to the record column.

ECO stage
---------

The ECO stage (``flow/eco.tcl``, unchanged) repaired on signoff's
extraction of the routed database and needed both of its rounds::

    [INFO FLW-3602] repaired_1    worst slack max -0.277   tns max -3.473
    [INFO FLW-3603] round 1: 1382 cells added, resized or moved, 2832 nets to route again.
    [INFO FLW-3602] routed_1      worst slack max -0.604   tns max -8.709
    [INFO FLW-3602] repaired_2    worst slack max  0.020
    [INFO FLW-3603] round 2: 869 cells added, resized or moved, 1926 nets to route again.
    [INFO FLW-3602] routed_2      worst slack max -0.358   tns max -1.741

Sizing alone could not take the write paths into the record RAMs further.
Port 0 of those RAMs only writes, since flood reads records on port 1
(``rec0_rdata`` has no load), so their clk0 can come later at no cost on
the read side. On the routed database of full-17a the write pins had 0.21
to 0.49 ns of hold at ff. The trim stage now puts a delay cell ahead of
each record RAM's clk0, and a clock buffer of its own first where the
RAM's clock buffer also clocks flops (``u_rec2`` and ``u_rec3``), as it
already did for the parent RAM (commit bce783c). The skew check holds the
four pins to a window of 0.4 to 1.6 ns after the mean. On the routed
database the delay moved clk0 0.87 to 1.29 ns later at ss, and the worst
write path went from +0.29 to +1.09 ns on placement estimates (-1.41 ns
on signoff's extraction before the delay).

Trim stage
----------

The first trim run (commit 8cd5782) reached its setup target but left a
hold miss, because its second round ran only for setup, slew and port
clocks::

    [INFO FLW-3804] repaired_1    worst slack max 0.202   worst slack min  0.050
    [INFO FLW-3807] round 1: 130 cells added, resized or moved, 270 nets to route again.
    [INFO FLW-3804] routed_1      worst slack max 0.204   worst slack min -0.222

The misses were all on ``din0`` of ``u_rec3`` and ``u_rec2`` (-0.15 ns at
ff on the trim's own extraction). The 40 hold buffers of round 1 were
sized on estimates, and the routed delay cells and buffers clocked the two
RAMs later at ff than the estimate. The stage now runs its second round
when hold fails too (commit 357db2b), and the build went on from the trim
stage.
