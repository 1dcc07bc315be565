revb-eco11: revision B on the ECO'd base of run eco-11
=======================================================

Revision B's make stages ran on run eco-11's final database, in the same
clone, as part of ``make -j2 -k signoff SIGNOFF_FLAGS=--record
FLOW_THREADS=8`` (commit 1fc25ea). This is the first revision B built on a
base after its ECO stage. The patch stage did not run again, because its
digest did not change: eco-11's netlist is the same file as eco-9's, on
which ``eco_patch.py`` had found the patch of 76 gates and 4 registers.

=====================================  ================
step                                   wall time
=====================================  ================
signoff's parasitics of the base       3 min
``revb_eco.tcl``                       37 min
final report                           4 min
GDS                                    see below
=====================================  ================

The GDS step failed on its first try::

    ERROR: RuntimeError: Unable to open file:
    .../results/sky130hd/mser/revb//6_final.def (errno=2) in Layout.read

Under ``make -j2`` the flow's own goals ``do-6_report`` and ``do-gds`` ran
at the same time, and the GDS step read a DEF that the report step had
not yet written. The flow's goals now run one job at a time (``make
-j1`` in the ``ORFS`` variable, commit ec86c61). In this clone the
remaining steps of the stage's recipe were then run by hand with the same
arguments (``do-gds``, the two copies and the stamp), since the stage
itself had finished. A run of the stage through make with the fix was not
made.

Cells and flops
---------------

==========================  ======================================
figure                      eco-11's base
==========================  ======================================
patch                       80 cells added, 5 loads moved,
                            23 cells removed
buffers at far base nets    22
cells added, stage's count  118, none resized or moved, 23 removed
==========================  ======================================

==============================  =====  ========================================  =====
register                        clock  leaf                                      chain
==============================  =====  ========================================  =====
``u_flood.tie_birth``           clk    ``clknet_leaf_147_clk_root24101_regs``    3
``u_regs.cfg_tie_birth``        clk    ``clknet_leaf_100_clk_root24101_regs``    2
``u_regs.ctrl_tie_birth``       pclk   ``clknet_4_2_0_pclk_root24102``           7
``u_regs.hold_tie_birth``       pclk   ``clknet_4_6_0_pclk_root24102``           7
==============================  =====  ========================================  =====

Timing
------

The stage's own extraction (signoff's rules at ss) read:

===================================================  ===========  ==========
figure (ss)                                          before       after
===================================================  ===========  ==========
merge loop, ``survivor_area`` into the survivor      +3.280 ns    +3.270 ns
merge loop, ``survivor_birth`` into the survivor     +6.472 ns    +2.370 ns
worst setup                                          -0.076 ns    -1.113 ns
TNS                                                  -0.64 ns     -210.7 ns
worst hold                                           +0.050 ns    +0.048 ns
===================================================  ===========  ==========

After the first route the worst slack was -1.812 ns, and the second
repair round brought it to -1.113 ns. On full-6's base the same ECO
cost 126 endpoints up to 0.65 ns, because the birth compare reaches the
union's win signal about 1.15 ns later than the base's logic. On eco-11's
base the paths behind the win signal had less slack to give, so revision
B's own paths are now the worst of the design by about 1 ns.

The worst path in signoff's run starts at birth bit 0 of the record
read (``u_rec3.p1_rdata[8]``) and runs through the patch into the win
signal's old loads. The patch's eleven cells and the buffers on its long
nets take 5.05 ns, from the flop's output at 5.27 ns to ``revb_73`` at
10.32 ns::

    u_rec3.p1_rdata[8]$_DFFE_PP_/Q (sdfxtp_2)            5.267
    revb_input_buffer_825549/X (clkbuf_4, 135 fF)        6.508
    revb_51/Y (o31ai_4)                                  8.276
    max_cap25566/X, wire25565/X (buf_6, buf_8)           8.962
    revb_73/Y (inv_6)                                   10.321
    _53486_/Y (nand2_1, the base's logic from here)     10.634
    u_flood.merge_root[23]$_DFFE_PP_/D                  17.125
    slack -1.114

A fix has to shorten that part, for example by placing the compare by
the birth flops and the win logic by its loads, so that only one signal
crosses the distance between them. No fix was tried in this run.

Signoff
-------

``signoff run signoff/mser_revb.toml -j 8 --record`` then ran on the
database (16:02 to 16:40 UTC), followed by ``make -k
own-checks-revb``::

    SIGNOFF FAIL mser_revb (not signed off): 27 passed; failed: clocks;
    open: slack, electrical; not applicable: rebuilt, levels, faults,
    record

    FAIL  clocks       16 of 17 items passed, 382 s
        fail pending/*: nothing fails under the pending row mser_revb:clocks: remove the row
    OPEN  slack        44 of 45 items passed, 242 s
        fail setup/func/ss_100C_1v60: -1.1135 ns (at least 0),
        u_rec3.p1_rdata[8]$_DFFE_PP_/Q to u_flood.merge_root[23]$_DFFE_PP_/D;
        390 of 13876 endpoints miss, by 210.7 ns in all
    OPEN  electrical   17 of 19 items passed, 239 s
        fail slew/func/ss_100C_1v60: 37 pins over; worst
        sram_input_buffer_19824733/A 1.028 ns (at most 0.75)
    PASS  goals        4 of 4 items passed, 0 s

The clock check itself passes, since eco-11's base no longer has the
register at 205 ps of clock slew. It failed only on the stale pending
row, which was removed afterwards. The run was not repeated with the
corrected list. Equivalence against the patched RTL, frozen (the 23
removed cells and 4 registers excepted), goals (111 cells added of 150 by
signoff's count), bench (16 runs, 5,697 cycles a tile), gate simulation,
routing, DRC, LVS and antennas pass. The record check wrote revision B's
15 figures to ``runs/signoff.csv`` for the first time.

=================  ==========================================================
own check          result
=================  ==========================================================
floorplan-final    pass
four-state         pass
status-reset       fail, 4 of 6 cases, as on the base
clock-skew         fail, 1,136 ps of clk skew at ss (391 ps at ff), pclk 21 ps
scan-shift         pass, 6,715 flops on 8 chains
=================  ==========================================================

