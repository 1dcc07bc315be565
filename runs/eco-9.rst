eco-9 and eco-10: why the ECO's detailed route is as slow as a full route
==========================================================================

The ECO stage of eco-7 takes 5 h 20 min at 8 threads, almost all of it in
detailed routing, although each round changes only about 1,200 of
115,000 placed cells. Run eco-9 repeats that stage (the ECO script of
commit 76bd52e, unchanged at eab0ca0) in the clone of run full-7, so that
the chain from a clean clone to an ECO'd database is built once from
committed files. Beside it we looked for the cause of the slow route
with short detailed routes (iteration 0 only, or a few iterations) on
copies of full-7's routed database, at 3 to 6 threads. Run eco-10 then
tried the one fix that the experiments pointed to.

What the router gets
--------------------

============================================  =============  ===============
case                                          nets unrouted  violations,
                                                             iteration 0
============================================  =============  ===============
routed database as it is                      0              350
the same after ``global_route -start_``/      0              350
``-end_incremental`` with no change
wires of 1,769 random signal nets destroyed   1,769          3,515 (858 after
                                                             iteration 1)
ECO round 1 as in eco-7 and eco-9             4,093          29,835
the same with ``-allow_congestion``           2,669          15,393
============================================  =============  ===============

The 350 markers of the untouched database are met1 and met2 spacing
between clock nets with their non-default rule and their neighbours, as
the router reads them back. The flow's own route ended at zero, and
signoff's DRC passes on that database, so these are a property of the
reload and cost one iteration.

The router does keep existing wires. When any net has wires, its first
three iterations run in incremental mode and leave those nets alone. The
random case shows that 1,769 unrouted nets, spread over the die, give a
tenth of the ECO's violations.

The ECO's own script destroys the wires of 2,635 nets (those on the 1,209
added, resized or moved cells). After ``global_route -end_incremental``,
4,093 nets had no wire, not counting the nets that never have one. When
the incremental global route leaves overflow, it rips up every net through
an overflowed gcell and routes it again, and those nets lose their wires
too. That took about 1,460 nets beyond the script's
list, and 37 % of the 16,626 markers that the router reported after
iteration 0 lay between two nets of which neither was on the list. The
markers sit in the flood unit's rows, x = 1,000 to 1,600 um and
y = 600 to 1,800 um, 5,014 of them in the 200 um square at (1,200, 1,400).
That region was already the most crowded of the die, and every ECO round
resizes gates there, since the worst paths run through it.

The ECO script sets no layer adjustments before its incremental global
route, where the flow's global route sets 0.45, 0.25 and 0.1 and keeps the
clock on met3 to met5. With the flow's settings the same round left
exactly the same 60,383 nets with wires (and reported no overflow at the
end of its rip-up rounds), so the settings are not the cause.

eco-10: the incremental global route allowed to end with overflow
-----------------------------------------------------------------

With ``-allow_congestion`` on ``global_route -end_incremental`` and on
``repair_antennas``, the global router rerouted 489 nets, left 876 gcell
overflows, and only the script's nets had lost their wires. The detailed
route of round 1 then took 20 min 36 s at 7 threads (15,393 violations to
none in 12 iterations), and its two antenna passes 12 and 6 minutes. Run
eco-9, with the same script at 8 threads and without the option, was
still at 9 violations after 1 h 20 min.

The wires that it drew were bad for timing. Round 1's extraction read::

    [INFO FLW-3602] routed_1
    worst slack max -4.567
    worst slack min 0.062
    tns max -475.048
    [INFO FLW-3604] routed_1: 405 slew, capacitance and fanout misses

where eco-7's round 1 read -2.430 ns, -12.63 ns of TNS and 51 misses.
The detailed router resolves the overflow that the global route leaves
with long detours, up to 2.71 ns of slew on a diode and a scan input.
Round 2's repair on those wires reached only -1.624 ns (eco-7: +0.002 ns)
and had to change 1,847 cells and 3,529 nets, so the run was stopped
before round 2's route. The ECO stage stays as it is.

The ECO's slow route is therefore the price of rerouting the crowded flood
rows properly. A shorter ECO needs either fewer changes in those rows or
more room in them, which is a change to the floorplan or placement of the
flow and costs a full run.

eco-9: result and signoff
-------------------------

Run eco-9 ran from 02:12 to 08:08 UTC (5 h 56 min at 8 threads) and
repeats eco-7 exactly. Round 1 changed 1,209 cells and 2,635 nets, its
detailed route took 2 h 20 min and its two antenna passes about 40 and 20
minutes. Round 2 changed 415 cells and 960 nets, and its route began at
11,070 violations and took about 1 h 50 min with its antenna passes. The
stage's own extractions read::

    [INFO FLW-3602] routed_1
    worst slack max -2.430
    tns max -12.627
    [INFO FLW-3604] routed_1: 51 slew, capacitance and fanout misses
    [INFO FLW-3602] repaired_2
    worst slack max 0.002
    [INFO FLW-3602] routed_2
    worst slack max -0.222
    worst slack min 0.050
    tns max -6.343
    [INFO FLW-3604] routed_2: 33 slew, capacitance and fanout misses

The base's whole signoff run on this database (``make signoff-base
SIGNOFF_FLAGS=--record``, started at 08:09 UTC) is the first whole run of
an ECO'd database of this stage, since eco-7 had a partial run only. It
reads signoff's setup of -0.2216 ns on 77 endpoints and 33 slew pins at
ss, as eco-7 did, and it fails the routing check, which no partial run
had included::

    FAIL  routing      4 of 6 items passed, 666 s
        fail rules/Metal_Spacing/met1: 3 ... _14194_ at 1161.660 695.085 um ...
        fail rules/Min_Area/met3: 1560 ... _00348_ at 2428.238 1574.540 um ...
        note: no wire has a patch: extract_parasitics drops them, so write
        the database and the DEF before it

The ECO extracts in its own session after each round and writes the
database at the end, so the router's min-area patches were lost. Written
as DEF, full-7's routed database holds 5,390 patch rectangles, the same
database after an ``extract_parasitics`` 4, and eco-9's final database 4.
Revision B's ECO, started on eco-9's database beside the signoff run,
stopped in its first detailed route on wires that it read from that
database::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2419.83, 1470.5)
    end=(2420.06, 1471.18), layer met4 on net rec0_wdata\[40\]

The fix (``flow/extract_copy.tcl``) writes the database to a copy and
extracts that copy in an OpenROAD process of its own, so the session's
wires stay as routed. Both ECO stages use it. On full-7's routed database
the copy's SPEF held all 64,473 routed nets and the session's DEF kept
its 5,390 patches, and a wrong rules file stopped the stage with an
error. The ECO stage has not been run with the fix, which needs the
5 h 56 min again.

The whole signoff run ended at 08:32 UTC (22 min at ``-j 6``)::

    OPEN  electrical   17 of 19 items passed, 269 s
    OPEN  slack        44 of 45 items passed, 269 s
    FAIL  routing      4 of 6 items passed, 666 s
    FAIL  drc          3 of 5 items passed, 1362 s
        fail rule/m3.6: 1560 of 'm3.6 : min. m3 area : 0.240um²' ...
    FAIL  record       0 of 1 items passed, 0 s
        fail pending/*: nothing fails under the pending row mser:record: remove the row
    SIGNOFF FAIL mser (not signed off): 25 passed; failed: routing, drc, record;
    open: slack, electrical; not applicable: frozen, rebuilt, levels, faults

LVS, equivalence, gate simulation, clocks, antenna and the rest passed.
The record check failed only because the pending row for the missing
record was still listed, and the run wrote its 14 figures to
``runs/signoff.csv``, which the row therefore leaves. Among the project's
own checks, floorplan, four-state and scan shift passed, and the clock
skew script read 1,137 ps at ss (full-6: 1,033 ps), against the plan's
300 ps.
