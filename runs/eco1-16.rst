eco1-16: ECO 1 on both revisions
================================

Run eco1-16 puts ECO 1 on the final databases of release 1.0: the base's
(``final.odb``, run trim-13d) and revision B's (``revb.odb``, run revb-15).
ECO 1 keeps the status word through a core reset, so that an overflow or
framing event whose word was sent just before the reset still reaches
STATUS. The change, its tests and its documents are patches in ``eco/``
(``eco/README.rst``). Both levels were built by make's stages in build
folders that link the parents' databases and results from revb-15's
build, and their whole runs ran on the content of commit da39300.

The defect
----------

In release 1.0 ``status_send`` stays high through a core reset, because
``status_request`` and the acknowledge synchronizer are both reset. The
core then reloads the held word in every cycle of the reset, and a word
that was sent 20 to 80 ns before the reset reaches STATUS without its
event (``make status-reset``: 4 of 6 cases fail on both 1.0 levels).

The change
----------

The word now loads on ``status_load``, which the reset holds off.
``status_repeat`` is set by the core reset and cleared on the first
``clk`` edge after the release, and the first send after the release
repeats the held word. The reset may have turned the request back before
the APB side took the word, so the repeat is what brings it across. A
new synchronizer, ``u_apb_reset_seen``, passes ``presetn`` into the
``clk`` domain. While both resets are asserted every send loads, so no
stale or power-on word reaches STATUS. The pending event flags clear on
the same load enable.

The review (``doc/design_review.rst``, Review of ECO 1) found no serious
fault and six minor ones, all in the documents but one reset race that is
now listed. It reviewed a first form in which ``status_armed`` was
cleared by the reset. That form gave ``eco_patch.py`` no net to
substitute, since with the new registers at 0 and ``test_mode`` free its
load enable matched no base net: 37 compare points took their whole cones
and the patch came to 106 cells. ``status_repeat`` is its complement, and
with it the patch is 11 cells (8 gates, 3 registers) and 6 loads moved
from the base's send net, on both revisions.

On revision B the script first stopped: two base registers
(``u_flood.survivor_sum_yy[1]`` and ``survivor_sum_xx[1]``, named
``_98220_`` and ``_98221_`` by the base's synthesis) were not matched,
because their revised twin's name was held by a base gate. ``eco_patch.py``
now renames such a revised register before matching. The script gives
revision B's own patch (release 1.0) byte for byte as before.

Layout
------

One stage serves both levels: ``flow/functional_eco.tcl``, the former
``revb_eco.tcl`` with ``ECO_NAME`` and ``ECO_CELL_LIMIT`` (40 for ECO 1).
Three tries, each ``make eco1 revb-eco1`` on the parents' final databases:

=====  =======  ==================================  ======================================
try    commit   rule                                result
=====  =======  ==================================  ======================================
1      2429012  new registers start where their     leaves 336, 341 and 372 among flood's
                connections put them                lane registers, not beside the status
                                                    word; stopped
2      2429012  ``ECO_REGISTERS_NEAR``: the         leaves 98 and 311 of the status word,
       + rule   registers start at the mean of      chain 2; 15 cells added; whole runs
                the status word's registers         failed on slew alone (below)
3      da39300  ``ECO_REPAIR_SLEW``: rounds on the  no slew miss after round 2 on either
                extraction while a net of a new     level; 15 cells added, none resized,
                cell misses the slew limit, and     moved or removed
                its driver upsized
=====  =======  ==================================  ======================================

Try 2's whole runs (commit 2429012 with the register rule, stopped after
the mutant check) passed every check but electrical, which read, at ss::

    eco1_6/B                       0.941 ns   (status_repeat's net, sdfstp_1)
    eco1_input_buffer_1/X          0.866 ns   (presetn, 1,200 um from its buffer)
    eco1_6/Y                       0.755 ns

The stage's first repair judges wires by its own estimate and left these
nets as they were. Its extraction after the first route reads them as
signoff does (0.941 and 0.866 ns), but the rounds on the extraction ran
only while setup missed, and repair left the presetn wire alone. In try 3
the round runs while such a net misses, and the drivers take the largest
size of their family up to 8: ``status_repeat`` sdfstp_4, the presetn
buffer buf_8 and ``eco1_6`` nand2_8 on the base (the first two on
revision B). Revision B's own stage sets neither rule, so it rebuilds
release 1.0's revision B unchanged.

=====================================  ==============  ================
figure (stage's extraction, ss)        mser_eco1       mser_revb_eco1
=====================================  ==============  ================
setup before round 2                   +0.155 ns       +0.064 ns
nets of new cells over 0.75 ns         3               2
setup after round 2                    +0.153 ns       +0.065 ns
nets of new cells over 0.75 ns         0               0
cells added, resized, moved, removed   15, 0, 0, 0     15, 0, 0, 0
=====================================  ==============  ================

The three new registers sit on leaves ``clknet_leaf_98`` and
``clknet_leaf_311``, which clock ``status_request`` and the message
registers, and join scan chain 2 at positions 321, 344 and 364. The 15
cells are the patch's 11, three buffers for base nets read from farther
than 80 um, and one repair buffer. The two stages ran side by side at 8 threads each in 34
minutes.

Whole runs
----------

``make -k signoff-eco1 signoff-revb-eco1 SIGNOFF_FLAGS=--record`` ran both
whole runs side by side at ``-j 6`` (05:43 to 06:36 UTC), with make told to
take the parents' and the ECO stages' stamps as done (``-o``), since the
copy of the build holds no stamps of the base's flow. Their figures are
the ECO 1 rows of ``runs/signoff.csv``.

=============================  ========================  ========================
figure                         mser_eco1                 mser_revb_eco1
=============================  ========================  ========================
verdict                        SIGNOFF PASS, 30 passed   SIGNOFF OPEN, 29 passed,
                                                         open: mutants (tool: row)
setup at ss                    +0.153 ns                 +0.065 ns
hold at ff                     +0.096 ns                 +0.096 ns
cells added, resized, moved    15, 0, 0 (goal 40)        15, 0, 0 (goal 40)
placed cells                   68,204                    68,294
mutants                        26 of 30, 20 of 20        25 of 30 (30 undecided),
                                                         20 of 20
lines, branches                99.9 %, 99.1 %            99.9 %, 99.1 %
clock skew (signoff), slew     1,354 ps, 131.8 ps        1,355 ps, 131.9 ps
power at tt                    142.9 mW                  143.0 mW
=============================  ========================  ========================

Bench and gate simulation passed every run, the reset sweep among them,
on the patched RTL, its synthesis and the ECO netlist. Equivalence,
frozen (ports, pins, outline, placement and clock tree against the
parent), crossings, routing, antennas, DRC and LVS passed on both.

The project's own checks ran next, with the make variables of
``own-checks-eco1`` and ``own-checks-revb-eco1`` but with the database
itself as the stamp, because the sub-make of those targets would have
rebuilt the base's flow in this build folder (it started to, and
was stopped at global placement):

==========================  ======================  ======================
check                       mser_eco1               mser_revb_eco1
==========================  ======================  ======================
floorplan-final             pass                    pass
four-state                  pass                    pass
status-reset                6 of 6 pass             6 of 6 pass
clock-skew                  1,354 ps at ss, FAIL    1,355 ps at ss, FAIL
scan-shift                  pass, 960 bits a chain  pass, 961 bits a chain
reset-sweep-cover           pass, 116 resets        pass, 117 resets
==========================  ======================  ======================

Clock skew is the base's own miss, between two flops of
``u_desc_queue``, and ECO 1 leaves the tree as it was.

Mutants
-------

The draw of both levels has the survivors 1, 7 and 29 of release 1.0,
mutant 30 where its proof runs out of time, and mutant 4:
``status_capture`` inverted in the logic of ``received_overflow`` alone.
That mutant loads ``received_overflow`` in every ``pclk`` cycle but the
capture, so in the cycle after the capture it holds the word's bit of the
cycle before. It differs from the design only if the word changes between
those two cycles. The word loads only on a send, which needs the
acknowledge of the word being copied, and with ECO 1 it no longer loads
during a core reset. The one remaining load during a copy is the reload
while both resets are asserted, when the APB side is in reset and copies
nothing. So no legal stimulus shows mutant 4, by this argument. No proof
was run.

Tests
-----

The testbench patch adds the reset sweep (run ``reset_sweep`` on the
base, and ``+then=reset_sweep`` after ``revb_reset`` on revision B, whose
bench already has twelve runs). It places 116 resets from the ports: a
core reset of 240 ns, an APB reset or both, in each cycle of a status
transfer (timed from the status copy that ``apb_prdata`` shows) and of a
configuration transfer (timed from the write), each from random earlier
traffic, and checks STATUS, TILE_COUNT, REGION_COUNT, the registers, the
staged configuration (by the regions of the next tile) and an access in
the first cycle after each reset.

=================================  ==================  ==================
run                                release 1.0 RTL     ECO 1 RTL
=================================  ==================  ==================
sweep, base                        30 of 116 fail      pass
sweep, revision B                  31 of 116 fail      pass
``make status-reset``              4 of 6 fail         6 of 6 pass
=================================  ==================  ==================

The failures on 1.0 are core resets (23 and 22 in status transfers, 7 and
9 in configuration transfers), each first seen as TILE_COUNT read 0 in
the first ``pclk`` cycle after the release, where the held word's count
is due. The bench cannot see the lost word itself, because it may not
look inside the design, and ``make status-reset`` shows that. Every
existing run gives the same result as before.

``make reset-sweep-cover`` runs the sweep in Icarus with a monitor inside
the design. Status transfers last 12 cycles (cycles 0 to 11) and
configuration transfers 10, and each of those cycles holds a core reset,
an APB reset and both, on both levels. The longer transfers that follow a
disturbance (cycles 12 to 20, under 1 % of 56,052 clean transfers) are
not covered. The check failed on the sweep of commit 2429012, which left
two cycles without a reset.

Not run or not covered: overflow events in the sweep (its events are
framing errors), and a reset at the edge of a load, which the
specification lists as a race. In one case on the 1.0 RTL a core reset
came 818 ns after its framing beat, later than the sweep aims, and the
cause was not found.
