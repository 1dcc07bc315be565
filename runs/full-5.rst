full-5: fixed outline, signoff's wire resistance, SRAM pin buffers, balanced clocks
===================================================================================

Run full-5 is the first full run on the fixed outline (core 2,762.30 x
2,124.32 um). It started in a clean clone of commit 43182e3, and the clone
was moved to commit 8eef946 before the clock tree stage (the balancing
with series buffers) and to commit 1e82d85 before the ECO stage, so every
stage ran the flow as committed at the time it started. Its answers to
runs full-3 and full-4, each from a record:

- ``flow/set_rc.tcl``: the estimates use the kit's maximum wire resistance,
  as signoff's extraction does (``flow-gap.rst``), and the final report
  extracts with the same rules;
- 0.5 ns of setup margin in repair, the gap measured on run full-4;
- a ``buf_4`` in front of every SRAM input driven from more than 60 um
  away (293 pins), for the slew and antenna misses at the record macros;
- clock gates and SRAM clock buffers balanced to the ungated flops' mean
  arrival, with 15 ``clkbuf_2`` cells in series ahead of gates
  (``cts-skew.rst``);
- the ECO stage on the routed database with signoff's parasitics
  (``eco-4.rst``).

Stage figures
-------------

=====================  =========  ========  =====================================
stage                  WNS ns     hold ns   notes
=====================  =========  ========  =====================================
detailed placement     -1.15                flow report, ideal clocks
clock tree             +0.33      +0.15     after repair at 0.5 ns margin
global route           -0.36                no overflow; TNS -3.06 ns
routed, flow report    -0.66                TNS -71.77 ns, 121 slew misses
routed, signoff        -0.663     +0.088    278 of 13,868 endpoints, -71.77 ns
=====================  =========  ========  =====================================

The flow's final report and signoff now read the same slack and the same
total on the routed database (-0.66 ns, -71.77 ns), where full-4's read
-0.30 ns against -0.65 ns. Routing used 48 % of the core (2,808,274 um2 of
cells and macros) with no global-route overflow and no detailed-route
violation.

Partial signoff on the routed database
--------------------------------------

``signoff run signoff/mser.toml -D stage=routed --only
slack,electrical,antenna,clocks`` read, against run full-4:

==================  =======================  ========================
check               full-4                   full-5, routed
==================  =======================  ========================
setup ss            -0.65 ns, 178 ends       -0.66 ns, 278 ends
hold                +0.13 ns                 +0.088 ns
slew misses         217 ss, 12 tt, 1 ff      121 ss, none at tt, ff
worst slew          2.11 ns (rec3 din0)      1.04 ns (``_54146_/A2``)
clock slew at tt    1 flop, 293 ps           1 flop, 205 ps
port skew           pass                     pass
antenna             2 nets, SRAM data pins   1 net, ``u_img0`` clk0
==================  =======================  ========================

The buffers at the SRAM pins removed the record macros' slew and antenna
misses. The one antenna net left is an SRAM clock net
(``sram_clock_buffer_3_net`` on met3 into ``u_img0`` ``clk0``, ratio
15,134 against 12,973): the clock buffers drive their long wire straight
into the SRAM pin, and clock nets got no pin buffer. The worst setup path
is now in flood's merge stage (``u_flood.merge_write[0]`` to
``u_flood.merge_root[23]``).

Clock skew (``scripts/clock_skew.tcl`` on signoff's parasitics): 1,032 ps
at ss and 356 ps at ff, from ``u_sort1`` ``clk1`` (3.42 ns) to ``u_rec0``
``clk1`` (4.45 ns). The 6,583 clk flops alone span 754 ps (3.56 to 4.31 ns,
695 ps between the 1st and 99th percentiles), so the leaf stages of the
tree, not the gates, now set the skew. The gates' flops sit inside that
range.

ECO stage and whole signoff run
-------------------------------

The ECO stage (``flow/eco.tcl`` of commit 1e82d85) repaired on signoff's
parasitics of the routed database::

    [INFO FLW-3602] start
    worst slack max -0.663
    [INFO FLW-3604] start: 121 slew, capacitance and fanout misses
    [INFO RSZ-0045] Inserted 10 buffers, 10 to split loads.
    [INFO RSZ-0051] Resized 516 instances: 516 up, 0 up match, 0 down, 0 VT
    [INFO FLW-3602] repaired
    worst slack max 0.011
    [INFO FLW-3604] repaired: 13 slew, capacitance and fanout misses
    [INFO FLW-3603] 1170 cells added, resized or moved, 2538 nets to route again.

The incremental route needed about 90 minutes at eight threads, beside
another run, and ended with no violation and no antenna net. The whole
signoff run on the result (configuration of commit 3ad7388, 1,301 s at six
cores) read:

==================  ========================  ========================
check               routed (partial run)      final (whole run)
==================  ========================  ========================
setup ss            -0.66 ns, 278 ends        -1.77 ns, 391 ends
slew misses         121 at ss                 79 ss, 30 tt, 24 ff
capacitance         pass                      4 outputs over
antenna             1 net                     pass
clock slew at tt    1 flop, 205 ps            1 flop, 205 ps
==================  ========================  ========================

Signoff passed 25 checks, among them DRC, LVS, equivalence, the RTL
match, gate simulation (the model's 5,697 cycles a tile), crossings,
mutants (27 of 30, 20 of 20), coverage, IR drop (0.05 %), power
(141.8 mW) and the goals, the die area of the fixed outline included.

The ECO made setup and slew worse. Its worst path runs through
``split25548``, a ``buf_1`` that the setup repair added to split a load:
on estimated wires it paid, once routed it drove 145 fF at 2.65 ns of slew.
The same happened on run eco-4 with a removed buffer. The ECO's setup
repair now only sizes gates (``-skip_buffering``, commit after 3ad7388);
that version has not been run. The routed database before the ECO is
therefore the better base of run full-5.

Run full-6 is ``make signoff`` in a clean clone of commit 1e82d85, started
at 08:31 UTC. At landing it had reached the ECO stage, with the same
figures as full-5 so far (start -0.663 ns, repaired +0.011 ns); its end was
not waited for.
