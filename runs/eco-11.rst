eco-11: the ECO stage with extraction on a written copy
========================================================

Run eco-11 ran the ECO stage of commit 6e06bc5 on run full-7's routed
database, in the clone that built full-7 (``make
build/mser/stamps/eco.done FLOW_THREADS=8``). Only the ECO stage ran
again, because the stage's digest now holds ``flow/extract_copy.tcl`` and
``flow/extract_run.tcl``. The stage is eco-7's, with one change: each
extraction runs on a written copy of the database in an OpenROAD process
of its own, so that the session keeps the router's min-area patches
(``runs/eco-9.rst``).

Stage
-----

The stage ran from 10:00 to 14:28 UTC, 4 h 28 min at 8 threads, against
5 h 56 min for eco-9.

=============================  ===============  ===============
step                           eco-9            eco-11
=============================  ===============  ===============
round 1, detailed route        2 h 20 min       2 h 18 min
round 1, antenna passes        about 60 min     31 and 18 min
round 2, cells and nets        415, 960         415, 960
round 2, detailed route        about 1 h 50     47 min
and its antenna passes         min together     9 min
whole stage                    5 h 56 min       4 h 28 min
=============================  ===============  ===============


Round 1 read exactly what eco-7 and eco-9 read, so the extraction on a
copy gives the same parasitics as the one in the session::

    [INFO FLW-3602] routed_1
    worst slack max -2.430
    worst slack min 0.043
    tns max -12.627
    [INFO FLW-3604] routed_1: 51 slew, capacitance and fanout misses

Round 2's repair also read what eco-9's did (+0.002 ns, 415 cells and 960
nets), but its route then differed, since round 1's wires now kept their
patches. It began at 11,316 violations and reached zero in 23 iterations,
and needed one antenna pass instead of two. The final extraction read::

    [INFO FLW-3602] routed_2
    worst slack max -0.076
    worst slack min 0.050
    tns max -0.643
    [INFO FLW-3604] routed_2: 33 slew, capacitance and fanout misses

against -0.222 ns and -6.343 ns in eco-9. We did not look into why the
second route was faster. In eco-9 that route started from wires without
their patches, whose min-area violations it had to mend again, which is
a likely cause but was not measured.

Signoff
-------

``make -j2 -k signoff SIGNOFF_FLAGS=--record FLOW_THREADS=8`` followed in
the same clone at 14:29 UTC, so the base's whole signoff run (``-j 6``)
ran beside revision B's ECO. It took 31 min, most of it in DRC (1,882 s)::

    SIGNOFF FAIL mser (not signed off): 25 passed; failed: routing, drc;
    open: slack, electrical; not applicable: frozen, rebuilt, levels,
    faults, record

    FAIL  routing      5 of 6 items passed, 620 s
        fail pending/*: nothing fails under the pending row mser:routing: remove the row
    FAIL  drc          3 of 4 items passed, 1882 s
        fail pending/*: nothing fails under the pending row mser:drc: remove the row
    OPEN  slack        44 of 45 items passed, 323 s
        fail setup/func/ss_100C_1v60: -0.076387 ns (at least 0),
        u_flood.u_stability.set_late_rec[1]$_DFF_P_/Q to u_rec3.u_sram/web0;
        22 of 13868 endpoints miss, by 0.6434 ns in all
    OPEN  electrical   17 of 19 items passed, 320 s
        fail slew/func/ss_100C_1v60: 33 pins over; worst
        sram_input_buffer_19824733/A 1.027 ns (at most 0.75)

Routing and DRC now pass. They failed only because the pending rows of
eco-9's misses were still listed, so both rows were removed. The record
check wrote the run's 14 figures to ``runs/signoff.csv``. LVS, equivalence,
gate simulation, antennas, clocks and the rest passed as in eco-9. Hold
reads +0.070 ns.

The worst path starts at a stability flop of flood and ends at the write
enable of the record macro ``u_rec3``, through 51 cells and 11.3 ns of
data path::

    u_flood.u_stability.set_late_rec[1]$_DFF_P_/Q (sdfxtp_2)    5.383
    place15212/X (buf_12)                                      15.597
    rebuffer25285/X (buf_16)                                   16.322
    sram_input_buffer_23024765/X (buf_4)                       16.633
    u_rec3.u_sram/web0                                         16.633
    clock at u_rec3.u_sram/clk0                                16.835
    data arrival 16.633, slack -0.076 (with 0.38 ns uncertainty)

The project's own checks after it: floorplan, four-state and scan shift
pass (6,711 flops on 8 chains), clock skew fails at ss with 1,137 ps (392
ps at ff, reported only), and the new status-reset check fails as listed
(4 of 6 cases).

With the pending list corrected, the whole run was made again on the same
database without ``--record``, so that the record check compares it with
the figures just written.

That run (``signoff run signoff/mser.toml -j 6``, 15:03 to 15:32 UTC,
beside revision B's ECO) ended::

    PASS  routing      5 of 5 items passed, 635 s
    PASS  drc          3 of 3 items passed, 1718 s
    PASS  record       16 of 16 items passed, 0 s
    OPEN  slack        44 of 45 items passed, 290 s
    OPEN  electrical   17 of 19 items passed, 286 s
    SIGNOFF OPEN mser (not signed off): 28 passed; open: slack,
    electrical; not applicable: frozen, rebuilt, levels, faults

This is the base's first whole run in which nothing fails outside the
pending list. Setup and slew stay open with the figures above, and the
own check for clock skew and the new status-reset check still fail.

A full detailed route after the ECO's global route
---------------------------------------------------

Beside the stage, we tried whether a detailed route from scratch is
faster than the router's incremental mode on an ECO round. The input was
round 1's database after its incremental global route, saved by the
experiments of ``runs/eco-9.rst`` (4,093 nets without wires, 29,835
violations after iteration 0 in incremental mode). Every signal net's
wire was destroyed (59,492 nets, clock nets kept), the global route's
guides stayed, and one ``detailed_route`` ran at 6 threads. The result
was extracted on a copy with signoff's rules and timed as the stage times
``routed_1``.

=======================  ===================  ====================
figure                   round 1, eco-11      full detailed route
=======================  ===================  ====================
threads                  8                    6
detailed route           2 h 18 min           1 h 57 min
CPU time                 7 h 08 min           7 h 00 min
iterations to zero       45                   29
wire length              3,188,002 um         3,181,776 um
setup at ss              -2.430 ns            -2.492 ns
TNS                      -12.63 ns            -14.79 ns
hold                     +0.043 ns            +0.044 ns
slew, cap, fanout misses 51                   47
=======================  ===================  ====================

The full route costs the same CPU time and gives about the same timing.
It reaches zero in fewer iterations (the incremental route spends most of its time on its last 60 violations), so at 8 threads it would probably
take about 1 h 30 min, which we did not measure. Its antenna passes were
not run. The ECO stage therefore keeps the incremental route: a full
route would save perhaps 40 minutes a round, which does not bring the
chain from a clean clone (flow 2 h 23 min, ECO about 6 h) into one
session.
