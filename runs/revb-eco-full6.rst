revb-eco-full6: revision B through make on run full-6
=====================================================

We built revision B with the new make stages on run full-6's final
database (the base after its own ECO stage, commit 1e82d85) and gave it a
whole signoff run. The commands, at four threads, were::

    make revb FLOW_THREADS=4
    signoff run signoff/mser_revb.toml -j 4 --out build/signoff/mser_revb
    make -k own-checks-revb FLOW_THREADS=4

==========================================  ===========
step                                        wall time
==========================================  ===========
``revb-synth`` (patched sources, Yosys)     1 min 19 s
``revb-patch`` (``eco_patch.py``)           19 s
signoff's parasitics of the base            3 min
``revb_eco.tcl``                            40 min 35 s
final report and GDS of variant ``revb``    4 min
whole signoff run                           52 min
==========================================  ===========

Patch
-----

``eco_patch.py`` found the same patch as on full-4: 8,625 compare points,
99 of them differ, and 205 of 8,192 patterns show a difference. Revision
B's net ``_10316_`` takes over the three loads of the base's win signal
``_10304_`` (``_53486_``, ``_58828_``, ``_64201_``) through an inverter.
The cone behind it holds the 8-bit birth compare of ``rec1_rdata[111:104]``
against ``u_flood.survivor_birth``, gated by ``u_flood.tie_birth``, and a
copy of the root-index and area-equality terms of the old win logic. The
VERSION bits and CTRL bit 1 reach ``apb_prdata[0]`` and ``apb_prdata[1]``
through three cells at the port buffers' inputs. The patch has 76 gates and
4 registers and moves 5 loads. On the first run the script stopped because
the base's ``scan_out`` ports differ from the synthesized netlist, which
ties them low, so the stage now gives ``--exclude-output 'scan_out*'`` as
the [[inserted]] entry does for signoff.

Cells
-----

=========  =====  ================================================================
change     count  cells
=========  =====  ================================================================
added      115    76 patch gates, 4 registers, 22 buffers beside far drivers,
                  7 repair buffers, 6 antenna diodes
resized    0
moved      0
removed    23     base cells left without loads (24 in the patch's list,
                  ``place19234`` kept because a nearer choice reads it)
=========  =====  ================================================================

signoff counts 109 cells added (the diodes aside), none resized or moved,
23 removed and 881 nets rerouted, so the goal ``eco_cells`` reads 109 of
150. The ECO also changed 313 fill cells and added 179. Fill is no change
to the [frozen] items, and the check passed with the 23 removed cells and
the 4 registers as its only exceptions. A first try that also listed the
added cells failed, because a listed name that matches no change fails.

==============================  =====  ====================================  =====  ========
register                        clock  leaf                                  chain  position
==============================  =====  ====================================  =====  ========
``u_regs.ctrl_tie_birth``       pclk   ``clknet_4_2_0_pclk_root24102``        7      11
``u_regs.hold_tie_birth``       pclk   ``clknet_4_6_0_pclk_root24102``        7      34
``u_regs.cfg_tie_birth``        clk    ``clknet_leaf_100_clk_root24101_regs``  2      356
``u_flood.tie_birth``           clk    ``clknet_leaf_147_clk_root24101_regs``  3      575
==============================  =====  ====================================  =====  ========

Timing
------

Before is the base with signoff's parasitics of full-6's final database.
After is OpenRCX with signoff's rules at ss for the merge loop, and
signoff's own run for the rest.

===================================================  ===========  ==========
figure (ss)                                          before       after
===================================================  ===========  ==========
merge loop, ``survivor_area`` into the survivor      +3.288 ns    +3.441 ns
merge loop, ``survivor_birth`` into the survivor     +6.467 ns    +2.382 ns
worst setup (``u_parent`` ``addr1[0]``, base path)    -1.772 ns    -1.786 ns
endpoints that miss                                  391          517
TNS                                                  -344.7 ns    -372.9 ns
worst hold                                           +0.088 ns    +0.088 ns
===================================================  ===========  ==========

The merge loop itself keeps 2.4 ns. The cost is again on the win signal's
other loads. Comparing signoff's endpoint slacks of both runs, 480
endpoints lost more than 50 ps, 393 of them from
``u_rec3.p1_rdata[9]`` (birth bit 1), by 1.12 to 1.17 ns. 126 endpoints
that passed in the base now miss, the worst ``u_flood.alloc[30]`` at
-0.651 ns (+0.412 ns in the base), and they add 29 ns of TNS. The win
signal therefore arrives about 1.15 ns later than the base's, more than
the 1.0 ns that the plan reserves and more than the 0.75 ns of full-4.

The birth flops for bits 8 to 11 of ``u_rec3`` sit 300 to 570 um east of
the birth compare (``p1_rdata[9]`` at x = 2,088 um, the compare near
x = 1,750 um), and the win logic at the loads is another 650 um to the
south-west. After the first route the path from ``survivor_birth[3]``
still ran through a ``buf_2`` input buffer at 0.75 ns of slew and
``nor2_1`` gates::

    _67728_/Y (inv_1)                          5.072
    revb_input_buffer_1125559/X (buf_2)        5.941
    revb_51/Y (o31ai_4)                        8.447
    revb_73/Y (inv_4)                         10.743
    u_flood.survivor_rec[5]$_DFF_P_/D         14.806   slack 1.397

The second repair round, on the extraction, changed nothing that it kept:
``repair_timing`` starts from the worst endpoint, which is the base's own
``u_parent`` path at -1.786 ns behind dont_touch cells, and it ended with
WNS unchanged and ``0 routed nets lose their wires``. On full-4 the ECO's
own path was the worst, so the same round worked there. The second round
therefore does nothing on any base that misses by more than the ECO's
paths. We did not try a fix in this run (a placement of the compare by its
loads, or a repair that sees only the ECO's paths), because the whole run
left no time for a second ECO and signoff run.

Signoff
-------

::

    SIGNOFF FAIL mser_revb (not signed off): 27 passed; failed: slack,
    clocks, electrical, record; not applicable: rebuilt, levels, faults

===========  ==========================================================
check        result
===========  ==========================================================
lock         pass
design       pass, after the bench went from 17 runs to 12 (limit 12)
size         pass
structure    pass
bench        pass, 12 runs, tile interval 5,697 cycles
crossings    pass, ``u_regs.hold_tie_birth`` qualified
equiv        pass against ``build/revb/synth.v``
rtl          pass against the patched RTL
antenna      pass
placement    pass
frozen       pass, 23 removed cells and 4 registers excepted
coverage     pass
grid         pass
power        pass, 141.85 mW (estimate)
parasitics   pass
corners      pass
constrained  pass
sdc          pass
exceptions   pass
ir           pass
gatesim      pass, 24 items
lvs          pass
mutants      pass, 4 survivors noted (as in the base's draw)
drc          pass
goals        pass, ``eco_cells`` 109 of 150, tile cycles and die area
slack        fail, -1.7862 ns at ss on the base's ``u_parent`` path, 517 of
             13,876 endpoints, -372.9 ns
electrical   fail, 81 slew pins at ss (base 79), worst ``ANTENNA_576/DIODE``
             3.429 ns, 4 capacitance pins (``split25544/X`` 186.1 fF), all
             the base's ECO buffers as in full-6
clocks       fail, 205.35 ps of clock slew at tt at ``u_loader.beat_data[6]``,
             the base's
record       error, ``runs/signoff.csv`` has no row for ``mser_revb``
===========  ==========================================================

Slack, clocks and electrical are the base's open items of full-6. Revision
B adds the 126 endpoints above to slack and two slew pins at ss.

Own checks
----------

``make -k own-checks-revb`` took 5 minutes and failed on clock skew alone,
with the base's figure.

=================  ==========================================================
check              result
=================  ==========================================================
floorplan-final    pass, utilization 47.9 %, 6,715 scan flops on 8 chains
four-state         pass, no unknown control output in 23,412 cycles
clock-skew         fail, 1,034 ps of clk skew at ss (``u_sort1`` clk1 to
                   ``u_rec0`` clk1, base 1,033 ps), 357 ps at ff, pclk 22 ps
scan-shift         pass, 958 bits into each chain, no error (chains 0 to 6:
                   940 to 942 flops, chain 7: 130)
=================  ==========================================================

Not run
-------

No fix of the win signal's delay was tried. The hand-off views of
revision B (``make views`` has no revision B variant) were not built. The
record check needs a run with ``--record``, which was not made.
