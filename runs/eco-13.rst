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

==============================  ==============  ==============
step                            eco-11 (full-7) eco-13 (full-8)
==============================  ==============  ==============
cells added, resized or moved   1,209           399
nets routed again               2,635           997
first detailed route iteration  29,835 viol.    5,505 viol.
round 1, detailed route         2 h 18 min      11 min
round 1, antenna passes         31 and 18 min   one pass, 6 min
rounds                          2               1
whole stage                     4 h 28 min      37 min
==============================  ==============  ==============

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
(0.563 ns, ``u_desc_queue.ring_count[0]``), as the first checks of a
whole signoff run showed before the run was stopped by mistake. Trim-13c
(commit 95a0a83) also moves ungated port registers more than 0.4 ns late
from their leaf to the leaf buffer's input net. In its first round that
rule moved exactly those 12 registers to ``clknet_6_58__leaf``, together
with the gate, and no port register was left late after the route, so no
second round ran. Trim-13c ran from 05:33 to 06:11 UTC and gave the final
database.

The figures are the stage's own extraction with signoff's rules, and
signoff's partial runs where marked.

=====================  ==============  ==============  ==============
                       trim-13a        trim-13b        trim-13c
=====================  ==============  ==============  ==============
cells changed, nets    192, 466        252, 606        252, 610
repaired               +0.175 ns       +0.175 ns       +0.175 ns
routed, setup          +0.157 ns       +0.159 ns       +0.155 ns
routed, hold           +0.115 ns       +0.101 ns       +0.074 ns
slew pins              0               0               0
antenna passes         0               1               1
signoff setup, ss      +0.157 ns       n/a             see below
signoff slew           none            n/a             see below
signoff port skew      0.595 ns        0.563 ns        see below
=====================  ==============  ==============  ==============
