eco-4: the first ECO on a routed database
=========================================

Run eco-4 took run full-4's final database through ``flow/eco.tcl`` as of
commit 43182e3, with signoff's own parasitics of full-4 at ss and ff. It
tried the ECO stage before any run with it in the flow.

The repair on signoff's parasitics went well::

    [INFO FLW-3602] start
    worst slack max -0.651
    [INFO FLW-3604] start: 217 slew, capacitance and fanout misses
    [INFO RSZ-0039] Resized 113 instances.
    [INFO RSZ-0038] Inserted 18 buffers in 64 nets.
    [INFO RSZ-0051] Resized 169 instances: 169 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0049] Cloned 4 instances.
    [INFO FLW-3602] repaired
    worst slack max -0.089
    [INFO FLW-3604] repaired: 14 slew, capacitance and fanout misses
    [INFO FLW-3603] 293 cells added or resized, 756 nets to route again.

The incremental route ended with no violation after 17 iterations, and
three rounds of antenna repair left two nets. A partial signoff run on the
result (slack, electrical, antenna, clocks) then read:

==================  ======================  ======================
check               full-4                  eco-4
==================  ======================  ======================
setup ss            -0.65 ns, 178 ends      -0.88 ns, 147 ends
slew misses at ss   217                     45
antenna             2 nets                  2 nets (the same)
==================  ======================  ======================

Slew improved, setup got worse. The new worst path runs through
``_70729_``, a ``nor2_8`` that now drives 172 fF alone at a slew of
0.97 ns: repair had removed the buffer after it (``place18871``), which
paid on the old wires, and the rerouted net was longer. Repair also
legalized upsized cells between locked neighbours, and some moved up to
216 um, so their nets came back longer too.

Fix, in commit 1e82d85: setup repair in the ECO keeps the netlist's buffers
(``-skip_buffer_removal``) and clones no gate (``-skip_gate_cloning``), the
legalizer may shift neighbours, and every net of a moved cell is routed
again. The two antenna nets are the met5 routes into ``u_rec3`` data pins
that the ECO does not touch; the buffers at the SRAM pins in the flow of
run full-5 are meant for them.

The ECO took 66 minutes at four threads, most of it the detailed route and
its three antenna rounds.
