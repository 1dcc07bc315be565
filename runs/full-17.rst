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
stage with ``make -j2 -k signoff SIGNOFF_FLAGS=--record``::

    [INFO FLW-3804] repaired_2    worst slack max 0.137   worst slack min 0.052
    [INFO FLW-3807] round 2: 90 cells added, resized or moved, 157 nets to route again.
    [INFO FLW-3804] routed_2      worst slack max 0.168   worst slack min 0.044

So the clone's stages up to the ECO stage ran at commit c0d9f4a, and the
trim stage, the signoff runs and the own checks at 357db2b. The commits in
between change no input of those earlier stages (make's digests kept
them).

Signoff of the base
-------------------

The whole run (``signoff run signoff/mser.toml -j 3 --record``, about 50 min)
ended::

    SIGNOFF FAIL mser (not signed off): 28 passed; failed: electrical;
        not applicable: frozen, rebuilt, levels, faults, record
    fail capacitance/func/ss_100C_1v60: 1 pins over; worst
        u_parent.u_sram/dout0[22] 30.19 fF (at most 27.56)

Everything else passed: setup +0.168 ns at ss and hold +0.033 ns at ff in
both modes, clock slew 117.6 ps at tt, port skew 0.193 ns, DRC, LVS,
antennas, IR drop (0.05 %), equivalence, gate simulation (24 runs), the
bench (16 items), coverage (lines 99.9 %, branches 99.1 %) and mutants
(26 of 30, survivors 1, 4, 7 and 29; 20 of 20 in control logic). The run
counted 70,598 placed cells (57,810 synthesized) at 48.7 % utilization.

The one miss is the macro's own output limit on one parent RAM data pin.
Its only load, a ``buf_4``, sits 87 um from the pin along the macro's
edge, with an antenna diode on the net. The trim stage mends slew misses
by rule but has no rule for the capacitance of a macro output. Because
signoff's locked pending list has no row for it, the miss stands as a
failure of this run. A buffer at the pin is now a rule of the trim stage.
Tried on this final database with signoff's parasitics, it found the one
violator and left none on placement estimates, with the macro driving only
the new buffer. It has not been run inside the stage.

The own checks on the final database:

=====================  ====================================================
check                  result
=====================  ====================================================
floorplan-final        pass, 48.7 %, 7,237 scan flops on 8 chains
four-state             pass
status-reset           pass, 6 of 6
clock-skew             fail at ss: 870 ps (u_sort1 clk1 at 3.226 ns to
                       u_rec1 clk1 at 4.097 ns), and u_rec3's clk0 1.801 ns
                       after the mean against its window of 0.4 to 1.6 ns;
                       pass at ff (321 ps, reported only)
scan-shift             pass, 1,032 bits shifted through each chain
reset-sweep-cover      pass, 116 resets, every needed transfer cycle hit
=====================  ====================================================

The skew is better than release 1.0's 1,354 ps but still over the plan's
300 ps. The window of the record pins came from placement estimates before
the route, and u_rec3's pin, behind its own buffer and the delay cell,
came 0.2 ns later than it allows. Both are in the row ``clock_skew`` of
``signoff/pending``.

Revision B
----------

Revision B's patch (``eco_patch.py``) came to 54 cells (50 gates, 4
registers) and 3 moved loads. Before the ECO the merge loop had 2.208 ns
of setup slack at ss from ``survivor_area``, more than the 1.0 ns that the
plan reserves. The ECO stage (``flow/functional_eco.tcl``, as in release
1.0) did not close::

    [INFO FLW-3702] routed: merge loop from survivor_birth, slack at ss -0.282 ns
    [INFO FLW-3728] Before round 2: worst setup slack -3.024 ns, 87 new cells, 0 base cells resized.
    [INFO FLW-3728] Before round 3: worst setup slack -1.902 ns, 90 new cells, 33 base cells resized.
    [INFO FLW-3728] Before round 4: worst setup slack -1.736 ns, 90 new cells, 37 base cells resized.
    [INFO FLW-3729] 1261 base gates on failing paths, 12 free for sizing.
    [ERROR GRT-0116] Global routing finished with congestion.

On release 1.0's base the same stage began at -0.98 ns. Here the first
route lost 3 ns, and the failing paths run through more than 1,200 base gates,
so the patch's new logic lies on far more of the base's critical paths
than before. Which paths, and why, was not read in this session. The
stage stopped on an overflow of its incremental global route in round 4,
so no revision B database of release 1.2 exists, and signoff did not
judge revision B.

Not run: revision B's trim stage, signoff run and own checks, the
hand-off views of both levels (``make views``), and a release run.
