eco-13: the ECO and trim stages on full-8's routed database
============================================================

Run eco-13 ran the ECO stage and then the trim stage on run full-8's
routed database, in the clone that built full-8, at 8 threads (``make
build/mser/stamps/eco.done FLOW_THREADS=8``, then ``make
build/mser/stamps/trim.done``). Make's digests found every stage up to
the routed database current with the flow of the commits below, so only
the ECO and trim stages ran. Full-8's placement is routability-driven
(``runs/full-8.rst``), and the question was whether the ECO's reroute gets
shorter on it.

ECO stage
---------

The stage of commit 694df53 (the same ``flow/eco.tcl`` as eco-11) ran
from 03:19 to 03:56 UTC, 37 min in all, against 4 h 28 min for eco-11
on full-7. One round was enough.

==============================  ================  ================
step                            eco-11 (full-7)   eco-13 (full-8)
==============================  ================  ================
cells added, resized or moved   1,209             399
nets routed again               2,635             997
first detailed route iteration  29,835 viol.      5,505 viol.
round 1, detailed route         2 h 18 min        11 min
round 1, antenna passes         31 and 18 min     one pass, 6 min
rounds                          2                 1
whole stage                     4 h 28 min        37 min
==============================  ================  ================

The stage's own extraction (signoff's rules) read::

    [INFO FLW-3602] repaired_1
    worst slack max 0.049
    [INFO FLW-3603] round 1: 399 cells added, resized or moved, 997 nets to route again.
    [INFO FLW-3602] routed_1
    worst slack max 0.006
    worst slack min 0.115
    tns max 0.000
    [INFO FLW-3604] routed_1: 2 slew, capacitance and fanout misses

The reroute lost 0.04 ns of the repair's gain, where eco-11's first round
lost 2.4 ns. In the crowded flood rows of full-7 the incremental global
route ripped up about 1,460 nets beyond those that the round changed
(``runs/eco-9.rst``). Full-8's placement leaves those rows room, so the
router starts near a legal route and converges in seven iterations.

A partial signoff run on the ECO's database (``signoff run
signoff/mser.toml -D stage=eco --only slack,electrical,clocks -j 4``)
agreed:

=====================  ===============================================
check                  result
=====================  ===============================================
setup, ss              +0.0056 ns, no failing endpoint
hold                   +0.115 ns (ff)
slew                   2 pins at ss, ``u_rec1.u_sram/clk1`` 0.778 ns and
                       ``u_sort1.u_sram/clk1`` 0.764 ns
clock slew             131.8 ps at tt, pass
port skew              0.596 ns, limit 0.5: 64 of 144 port registers over,
                       all of them ``u_desc_queue.output_word``
clock skew             1,233 ps (signoff's figure, not judged there)
=====================  ===============================================

The port skew miss is new with full-8. The 64 descriptor output registers
sit behind ``u_desc_queue``'s output clock gate, whose clock pin hangs on a
level-5 net of the tree (3.27 ns at ss) with three levels of buffers
below the gate, so they are clocked at 4.49 to 4.52 ns against a mean of
3.92 ns. The two slew misses are long wires from two SRAM clock buffers
to their macro pins (696 and 1,622 um).

Trim stage
----------

Two additions to ``flow/eco_trim.tcl`` act in its first round, ahead of
repair:

- a ``clkdlybuf4s50_1`` ahead of each of ``u_parent``'s two SRAM clock
  buffers, which clocks the parent RAM about 0.85 ns later at ss
  (commit c41c298, measured in ``runs/full-8.rst``);
- a clock gate whose port registers arrive more than 0.3 ns after the
  mean takes its clock from one tree level higher (commit 4678cfd). Only
  ``u_desc_queue.u_output_gate.u_cell`` qualified, and it moved from
  ``clknet_5_29_0`` to ``clknet_3_7_0``.

The slew rules put a ``clkbuf_8`` repeater half way on each of the two
SRAM clock nets.

Trim-13a ran the stage of commit c41c298, without the port register
rules, from 04:04 to 04:27 UTC. Trim-13b (commit 4678cfd) moved the output
gate one level up, to ``clknet_3_7_0``. The gate and its 430 um of new
wire loaded that net, so the queue's own pointer and flag registers on
the leaves below it came 0.11 ns later, and 12 of them crossed the limit
(0.563 ns, ``u_desc_queue.ring_count[0]``), as the clock check of a whole
signoff run showed before that run was stopped by mistake. Trim-13c
(commit 95a0a83) also moved ungated port registers more than 0.4 ns late
from their leaf to the leaf buffer's input net, ``clknet_6_58__leaf``.
That met the port limit, but the net drives 13 leaf buffers over a long
wire, and its whole signoff run failed the clock slew limit on exactly
those 12 registers::

    fail slew/func/tt_025C_1v80: 369.2 ps (at most 150),
    u_desc_queue.read_pointer[0]$_DFFE_PN0P_/CLK; 12 of 6711 pins over

The net's slew is 0.58 ns at ss, and any leaf below it comes about
0.5 ns after it, so a new buffer there would have been as late as the old
leaves. Trim-13d (commit 29ea442) gives the late registers of each leaf a
``clkbuf_4`` of their own, fed from two levels above the leaf
(``clknet_5_29_0``), which a scratch session put 0.36 to 0.39 ns before
the mean with 0.08 to 0.11 ns of slew at ss. Three buffers took 4, 7 and 1
registers. No port register was left late after the route, so no second
round ran in 13c or 13d. Trim-13d ran in a copy of the build folder, from
06:38 to 07:18 UTC, and gave the final database.

The figures are the stage's own extraction with signoff's rules, and
signoff's where marked.

=====================  ===========  ===========  ===========  ===========
                       trim-13a     trim-13b     trim-13c     trim-13d
=====================  ===========  ===========  ===========  ===========
cells changed, nets    192, 466     252, 606     252, 610     275, 655
repaired               +0.175 ns    +0.175 ns    +0.175 ns    +0.175 ns
routed, setup          +0.157 ns    +0.159 ns    +0.155 ns    +0.158 ns
routed, hold           +0.115 ns    +0.101 ns    +0.074 ns    +0.095 ns
slew pins              0            0            0            0
antenna passes         0            1            1            1
signoff setup, ss      +0.157 ns    n/a          pass         +0.158 ns
signoff slew           none         n/a          none         none
signoff port skew      0.595 ns     0.563 ns     pass         0.297 ns
signoff clock slew     131.8 ps     n/a          369.2 ps     131.8 ps
=====================  ===========  ===========  ===========  ===========

Trim-13a had a partial signoff run (slack, electrical, clocks), trim-13b
the first checks of a whole run, and trim-13c a whole run that was stopped
during DRC once its clock result was known.

Signoff of the final database
-----------------------------

``make -k signoff-base SIGNOFF_FLAGS=--record`` ran on trim-13d's
database from 07:19 to 08:05 UTC (signoff 1.6d, ``-j 6``, beside revision
B's signoff run and CI) and renewed the base's rows of
``runs/signoff.csv``::

    PASS  electrical   19 of 19 items passed, 668 s
    PASS  slack        45 of 45 items passed, 709 s
    PASS  clocks       16 of 16 items passed, 860 s
    PASS  mutants      2 of 2 items passed, 1390 s
    PASS  lvs          12 of 12 items passed, 1618 s
    PASS  drc          3 of 3 items passed, 2752 s
    SIGNOFF PASS mser: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====================  ===========================================
figure                 value
=====================  ===========================================
setup, ss / tt / ff    +0.158 / +3.123 / +4.208 ns (func)
hold, ff / tt / ss     +0.096 / +0.177 / +0.457 ns
clock slew, tt         131.8 ps
port skew              0.297 ns
clock skew (signoff)   1,354 ps, not judged by signoff
utilization            48.2 %
placed cells           68,189
DRC, router            0, 0
IR drop                0.92 mV (0.05 %)
power, tt, workload    142.9 mW
mutants                26 of 30, 20 of 20
=====================  ===========================================

In this run the proof of mutant 30 finished within signoff's 20 s and the
draw read 26, as it did in trim-13c's run. ``make function`` in CI read 25
on the same commit, so the pending row ``mser:mutants`` stays, and signoff
only notes that nothing fails under it.

The project's own checks then ran in the same command. The floorplan,
four-state and scan-shift checks passed. The clock skew check failed at ss
(1,354 ps against 300, from ``u_desc_queue.slot[3].word[24]`` at 3.315 ns
to ``slot[0].word[55]`` at 4.669 ns) and held the two scheduled parent RAM
pins in their window (+0.976 and +0.575 ns). The status-reset check
failed as before (4 of 6 cases).

What was not run
----------------

The chain was not run as one ``make signoff`` from an empty build folder.
Full-8's flow stages and the ECO ran in one clone, and trim-13d and the
signoff run in a copy of its build folder, where make's digests found
every earlier stage current. The hand-off views of this database were
started but are not part of this record.
