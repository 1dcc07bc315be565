Integration notes
=================

``mser`` is one hard block for the camera SoC. It takes pixel tiles from
the scaler on its west edge, sends descriptors to the classifier's DMA on
its east edge, and has its APB slave, clocks, resets and scan ports on the
south edge. Its ports and registers are in the interface description
(Sidney-MSER interface).

The block comes in two revisions, the base and revision B (see Revision
B), and this page describes the current release of both. Earlier releases
are listed under Releases at the end. Figures on this page name the run
they come from. For timing, take the delivered views of the level you
integrate (see Clocks and resets).

Hand-off views
--------------

``make views`` writes these files into ``build/mser/handoff`` from the
base's final database and into ``build/mser/handoff_revb`` from revision
B's, each Liberty corner in its own session:

==========================  ================================================  ===============
file                        contents                                          checked by
==========================  ================================================  ===============
``mser.lef``                abstract: outline, pins, supply straps,           check_views.tcl
                            obstructions
``mser_slow.lib``           timing model at ss, 1.60 V, 100 C                 check_views.tcl
``mser_fast.lib``           timing model at ff, 1.95 V, -40 C                 check_views.tcl
``6_final.v``               routed netlist with the stitched scan chains      signoff (equiv, gatesim)
``ss_100C_1v60.spef``       signoff's parasitics, one file per corner         not checked here
``tt_025C_1v80.spef``
``ff_n40C_1v95.spef``
``mser_func.sdc``           constraints of the functional mode                check_views.tcl
``mser_shift.sdc``          constraints of scan shift                         check_views.tcl
``clock_arrival_slow.txt``  mean arrival of each clock at the registers,      check_views.tcl
``clock_arrival_fast.txt``  at ss and at ff (``scripts/clock_skew.tcl``)
``6_final.gds``             layout                                            signoff (DRC, LVS)
==========================  ================================================  ===============

``scripts/check_views.tcl`` reads the abstract with the sky130hd
technology LEF and one Liberty model into OpenROAD, as an integrator would,
and fails on any miss. It holds the outline to the die of
``flow/config.mk`` and every port of the interface description to its
direction, width and edge in both views. It looks for VPWR and VGND, with
straps on met4 and met5 that reach all four edges, checks that every
clocked port has timing arcs to its own clock only, and then times the
model in a wrapper against the port budgets of one mode SDC. It
runs once per corner and mode (``make views-check``, ``make
views-check-revb``). Its rule is set out under Port budgets.

The script does not read the netlist, the SPEF or the GDS. Signoff checks
those (DRC, LVS, equivalence) on the database that the views copy.

Outline and pins
----------------

The block is 2,784.38 x 2,146.08 um, the outline fixed at RTL freeze
(specification, RTL freeze and outline). The core sits 11.04 um inside the
west and east edges and 10.88 um inside the south and north edges.

Every signal pin is a single shape on the die edge. South pins are met2
(0.14 x 0.485 um) and west and east pins are met3 (0.8 x 0.3 um). The
flow holds each group to its edge, and the south group to the gap in the
south row of macros, while the pin placer picks the positions, so they
change from run to run. Run full-6 has them here (pin centres, measured
from the south-west corner, read from its abstract):

============================================  =====  ========================
pins                                          edge   position (um)
============================================  =====  ========================
pixel stream (``pix_*``)                      west   y 523.9 to 578.3
descriptor stream (``desc_*``)                east   y 1,477.3 to 1,643.2
``clk``                                       south  x 1,163.1
``pclk``                                      south  x 1,204.5
APB, ``rst_n``, ``presetn``, scan and test    south  x 1,020.5 to 1,308.5
============================================  =====  ========================

The south pins lie in the gap between the image and sorted-list macros of
the south row, with ``clk`` at its centre, because that is where the clock
trees start (clocking description, Clock trees).

Routing over the block
~~~~~~~~~~~~~~~~~~~~~~

The abstract obstructs li1, met1 to met5 and both wells over the whole
outline, so nothing of the SoC may route over the block, and the SoC's
met4 and met5 grid stops at its edges. Inside, the block routes signals on
met1 to met5. Pins are reached from outside the outline only.

Supplies and grid
-----------------

The block has one supply pair, VPWR and VGND at 1.8 V, with no other
domain. The macros' own supply pins are joined to the same nets.

=====  ===========  ==========  ==========  ==========================================
layer  direction    width (um)  pitch (um)  ends
=====  ===========  ==========  ==========  ==========================================
met1   horizontal   0.48        5.44        rails on the row boundaries, inside the core
met4   vertical     1.6         27.14       at the south and north edges
met5   horizontal   1.6         27.2        at the west and east edges
=====  ===========  ==========  ==========  ==========================================

The pitch is from one VPWR shape to the next, and VGND lies half a pitch
away (13.57 um on met4, 13.6 um on met5). In run full-4 the abstract has
met4 straps of each net at 103 x positions, and met5 straps of VPWR and
VGND at 79 and 80 y positions. ``flow/pdn.tcl`` builds the grid, and the
SRAMs get a grid of their own that joins their met4 supply pins to the met5
straps.

The SoC ring meets the grid at the strap ends on all four edges, the met4
ends on the south and north sides and the met5 ends on the west and east
sides. Signoff's static IR drop analysis takes every strap end as an ideal
source, so its figure holds only if the ring connects every one of them.

The block's own drop is 0.05 % (0.9 mV) with every macro counted as
accessed every cycle at 6 mW (run full-3, whole signoff run). That figure
is an estimate, because the SRAM views are typical only. Drops of the
levels add, so the SoC's grid and ring up to the strap ends get what is
left of the chip's budget after those 0.9 mV.

Power
~~~~~

On the testbench workload (26 tiles back to back) the block takes
141.5 mW at the typical corner, 93.9 mW of it in the ten macros (run
full-3, whole signoff run). The macro share is an estimate, for the same
reasons as the IR drop. Power at ss or ff was not computed, and run full-4
has no power figure.

Clocks and resets
-----------------

``clk`` (core, SRAM wrappers, core side of ``mser_regs``) is timed at
78 MHz and ``pclk`` (APB side of ``mser_regs``, scan chain 7) at 25 MHz.
Either may run slower, with no phase relation, as long as ``clk`` runs at
least 1.5 times as fast as ``pclk`` and ``pclk`` at 1 MHz or faster
(clocking description, Clocks). In scan shift both run
at 20 MHz (50 ns) from separate tester channels.

Each clock pin drives one buffer just inside the core, which roots the
block's own tree. Take the insertion delay of each clock, its skew and the
timing of every port from the delivered Liberty views of the level you
integrate (``mser_slow.lib`` and ``mser_fast.lib``, written by ``make
views``). The views give the insertion delay as the clock tree paths from
the pin to the registers, and ``make views-check`` prints each clock's
range. That range also covers the six SRAM clock pins that are clocked
late on purpose (clocking description, Clock trees), up to 1.8 ns after the
other registers at ss, so its middle lies well after the registers' mean.
The port budgets count from the mean arrival of the clock at the block's
registers, which the hand-off gives in ``clock_arrival_slow.txt`` and
``clock_arrival_fast.txt``. On the base of release 1.2 (run full-19) that
is 3.661 ns for ``clk`` and 1.331 ns for ``pclk`` at ss, and 1.364 ns and
0.514 ns at ff. Revision B (run revb-20) reads 3.663 ns and 1.335 ns at
ss, and 1.365 ns and 0.515 ns at ff. The SoC's tree must reach the ``clk`` pin earlier than the
SoC's own interface flops by that mean. If the pin were clocked together
with the SoC's interface flops instead, inputs such as ``desc_tready`` and
``pix_tvalid`` would miss hold, and with the middle of the range outputs
such as ``desc_tdata`` would miss hold at ff.

Both resets are active low, asserted asynchronously and released through a
synchronizer of the domain they reset, so the SoC may drive them from any
clock or none. ``presetn`` also reaches the ``clk`` domain through a
synchronizer of its own (``u_apb_reset_seen``), so the views give it a
setup arc to both clocks, and ``rst_n`` one to ``clk``. Those paths need
no budget outside the block, because every release is resynchronized
inside. No port accepts a transfer while the logic behind it is in reset.

===========  ==============================================================
reset        rule
===========  ==============================================================
``rst_n``    asserted for at least six ``pclk`` periods, with ``pclk``
             running (240 ns at 25 MHz)
``presetn``  asserted for at least the flops' minimum reset pulse width
power-on     both asserted together for at least two ``clk`` cycles, with
             ``clk`` running
===========  ==============================================================

The clocking description derives these rules and gives what a reset of
one domain alone does to the other.

In normal operation ``scan_en`` and ``test_mode`` must be tied to 0. With
``test_mode`` at 1 the reset synchronizers are bypassed and the raw resets
reach every register, so the tester controls the reset timing.

Port budgets
------------

The specification gives each interface a share of its clock period
outside the block. The mode SDCs (``constraints/mser_func.sdc`` and
``constraints/mser_shift.sdc``) hold the block to them, with a
``sky130_fd_sc_hd__buf_2`` driving every input, 20 fF on every output,
0.38 ns of setup and 0.05 ns of hold uncertainty.

=================================  =====  ============  ============
ports                              clock  input (ns)    output (ns)
=================================  =====  ============  ============
pixel stream inputs                clk    0 to 5.8
``pix_tready``                     clk                  0 to 5.8
``desc_tready``                    clk    0 to 6.4
descriptor stream outputs          clk                  0 to 6.4
APB inputs                         pclk   0 to 16
APB outputs                        pclk                 0 to 16
tester ports in scan shift         both   0 to 10       0 to 10
=================================  =====  ============  ============

The tester ports are every port but the clocks, resets, ``scan_en`` and
``test_mode``, with both clocks at 50 ns. In functional mode the scan
ports get a nominal 2 ns, which nothing outside uses. ``make views-check``
prints the worst slack of each group at each corner for the delivered
views.

The check takes the model's setup S and clock-to-output C, which count
from the clock at the pin, and moves the outside's clock to the mean
register arrival L of the hand-off's file for that corner. It fails when L
lies more than 0.05 ns outside the model's insertion range, since the
model is written with the final report's extraction at both corners. For an
input with budget B at period T and setup uncertainty U it then needs
L + B + S + U <= T, and for an output C + B + U <= T + L. An APB read that
passes straight through the block sees both budgets, and L cancels.

Some paths go straight from input to output. The read data is a
multiplexer on ``apb_paddr``, and ``apb_pslverr`` follows ``apb_psel``,
``apb_penable`` and ``apb_paddr``. The 16 ns of each APB side leave these
paths 8 ns of the 40 ns period. ``apb_pready`` comes from a register.

Twenty-nine APB data bits have no timing arc at all. Write data bits 31:11
reach no register, since the widest field has 11 bits, and read data bits
18, 19, 21, 23, 25, 28, 29 and 31 are tied low, since only VERSION drives
bits 31:16 and it has zeros there.

What the models assume
~~~~~~~~~~~~~~~~~~~~~~

- The SRAMs have a typical view only (1.8 V, 25 C), which both corners
  use. Every macro path in the slow and fast models, and every power and IR
  figure, is therefore an estimate. The mode SDCs give the macros a 10 %
  derate at each corner to cover this.
- The models carry no on-chip variation. The mode SDCs time the block with
  5 % derates on cells and wires, so signoff's margins at the ports are a
  little smaller than those that the views check reports.
- They were written with the flow's constraints, in which ``scan_en`` and
  ``test_mode`` are free, so both have setup arcs. ``scan_en`` drives every
  scan flop, so its setup to each clock is long. The tester must let it
  settle for that time, as the views give it, before the first shift
  edge.
- ``6_final.sdc`` is those flow constraints after routing, with the
  budgets tied to one register's clock pin. The mode SDCs in
  ``constraints/`` are the ones signoff uses.
- VPWR and VGND appear in the Liberty models as plain input pins without
  ``pg_pin`` groups.

Scan
----

Every flop is a scan flop on one of eight chains. Chains 0 to 6 hold the
``clk`` flops and chain 7 the ``pclk`` flops, and no chain crosses
between the clocks, so there are no lockup latches. Chain k runs from
``scan_in[k]`` to ``scan_out[k]``.

===========  =====  ======================
chains       clock  flops (run full-3)
===========  =====  ======================
0, 2, 4      clk    941 each
1, 3, 5, 6   clk    940 each
7            pclk   128
===========  =====  ======================

That is 6,711 flops in all. The chains are stitched by location after
placement, so their order belongs to the run, and ``6_final.v`` carries
it. ``scripts/scan_chains.tcl`` lists the chains of a database, and ``make
scan-shift`` shifted 957 bits through each chain of run full-3 in Icarus
without an error. The chains of run full-4 were not traced.

In shift ``scan_en`` and ``test_mode`` are both 1. ``scan_en`` selects the
scan input of every flop and forces every clock gate open, and
``test_mode`` bypasses the reset synchronizers. Both clocks run at 20 MHz
and the tester ports have 10 ns of the 50 ns period on each side.

Revision B
----------

Revision B gives an area tie between two merging components to the one
with the older birth level, where the base gives it to the lower root
index. It comes as a functional ECO on the routed base and changes no
port.

Software tells the revisions apart by VERSION (0x020), which reads
0x4D530001 in the base and 0x4D530002 in revision B. In revision B, CTRL
bit 1 (``tie_birth``) selects the new rule. It resets to 0, so CTRL still
resets to 0x1 and the block behaves as the base until software sets the
bit, for example by writing 0x3 to CTRL. The bit travels with the rest of
the configuration, so it takes effect when flood starts its next tile, and
a tile already started keeps the rule it began with. In the base, bit 1
is reserved, reads 0 and ignores writes, so software must read VERSION
before it relies on the bit.

Releases
--------

The current release is 1.2, which this page, the interface and the
clocking description describe. Its base was laid out anew and signed off
in runs trim-18 and full-19, the second rebuilt on one commit, and its
views from full-19's database passed the views check at both corners in
both modes. Revision B of release 1.2 is a functional ECO of 118 cells
on that database, signed off in run revb-20, and its views passed the
same check. Every release has the ports, outline,
register map and reset values of release 1.0, and VERSION reads 0x4D530001
in the base and 0x4D530002 in revision B in each of them, so software
cannot tell the releases apart by a register.

Releases 1.0 and 1.1 differ from 1.2 in two ways:

- A configuration write waits with ``apb_pready`` low while an earlier
  change is on its way to the core. During a core reset none or the first
  completes (two when one completes as the reset asserts), and the next
  waits until the core is out of reset and has taken the change.
- The descriptor queue holds 8 beats (four descriptors).

Release 1.0 (commit 3c65b8f) has its views from the final databases of
runs eco-13 (base) and revb-15 (revision B), which passed the views check
at both corners in both modes and signoff's DRC, LVS and equivalence.
Besides the above:

- A core reset reloads the status word in every cycle of the reset, so an
  overflow or framing event whose word was sent up to about 120 ns before
  the reset can be lost.
- At power-on both resets must be asserted together for at least two
  ``clk`` cycles, as in the later releases. An APB reset before the first
  core reset leaves a random status word that can set STATUS bit 0 with no
  event.
- Events that the core detects in the first two ``clk`` cycles of an APB
  reset can be lost, as in the later releases.

Release 1.1 (commit 1c0968f) is release 1.0 with ECO 1, a functional ECO
of 15 added cells on each revision's final database, which holds the
status word through a core reset as release 1.2 does. Its views, in
``handoff_eco1`` and ``handoff_revb_eco1``, were written from run
eco1-16's two databases and passed the views check at both corners in both
modes. ECO 1 puts its three flops (``u_apb_reset_seen.stage1`` and
``stage2``, ``u_regs.status_repeat``) on scan chain 2, which holds 944
flops on the base and 945 on revision B.
