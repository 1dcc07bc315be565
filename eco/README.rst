Revision B
==========

Revision B changes one rule of the merge stage. In the base revision an
area tie between two merging components goes to the lower root pixel
index. In revision B a new control bit, CTRL.tie_birth (CTRL bit 1, reset
0), gives the tie to the component with the lower birth level instead, and
equal birth levels still fall back to the lower root index. VERSION reads
0x4D530002 in revision B and 0x4D530001 in the base.

The base RTL is frozen, so revision B is built as a functional ECO on the
routed base database and its source changes are kept here as patches
against the frozen tree.

=====================  ==============================================================
file                   contents
=====================  ==============================================================
``revb_rtl.patch``     ``rtl/mser_regs.v``, ``rtl/mser.v`` and ``rtl/mser_flood.v``:
                       the control bit, its copies and the tie rule
``revb_doc.patch``     ``doc/interface.rst`` (CTRL bit 1, VERSION, the held word) and
                       ``doc/plan.rst`` (the tie rule)
=====================  ==============================================================

Applying the patches
--------------------

make copies ``rtl/``, ``tb/`` and ``doc/`` into ``build/revb/src`` and
applies each patch there with ``patch -p1``, so the checkout stays at the
base. The revision B synthesis, bench and checks then run on that copy.
By hand the same step is::

    mkdir -p build/revb
    git archive HEAD | tar -x -C build/revb
    patch -d build/revb -p1 < eco/revb_rtl.patch
    patch -d build/revb -p1 < eco/revb_doc.patch

Make targets
------------

Revision B is built on the base's final database (``build/mser/final.odb``,
after the base's own ECO stage) by these targets:

======================  ===================================================================
target                  what it does
======================  ===================================================================
``make revb-synth``     patched sources in ``build/revb/src`` and their synthesis
                        (``build/revb/synth.v``)
``make revb-patch``     ``eco_patch.py`` on the eco variant's ``6_final.v`` and
                        ``build/revb/synth.v``, written to ``build/mser/revb_patch.json``
``make revb``           signoff's parasitics of the base's final database, then
                        ``functional_eco.tcl`` as the fill stage of the flow variant ``revb``,
                        its final report and GDS, copied to ``build/mser/revb.odb`` and
                        ``build/mser/revb.gds``
``make signoff-revb``   ``signoff run signoff/mser_revb.toml`` and the own checks on the
                        revision B database (``own-checks-revb``)
``make signoff``        the base's signoff and own checks, then ``signoff-revb``
======================  ===================================================================

Each stage keeps a digest of what it reads in ``build/mser/stamps``: the
scripts, the patched netlist, the base's final netlist and database, the
patch and the base's parasitics. A stage runs again only when that content
changes, so copying a newer base final database into the build folder
redoes the patch and the layout even where the base's own stamps are left
as they are. ``make signoff`` runs every step when an earlier one fails
and returns one status at the end.

The [frozen] exceptions of ``signoff/mser_revb.toml`` name the four new
registers (clock_tree) and the base cells that the layout ECO removed
(placement), as listed in
``build/mser/reports/sky130hd/mser/revb/revb_eco_cells.rpt`` (lines
``register`` and ``removed``). Added cells and fill are no change to those
items, and an exception that matches no change fails the check. The
removed names follow the base database, so after a run on another base the
list must be taken from that report again.

RTL change
----------

The bit travels with the configuration word like CTRL.enable and takes
effect at the start of the next tile. Each copy is one new flop, and no
existing register is renamed, because the ECO matches registers between
the base and revision B netlists by name.

==========================  =====  ========  ===================================
register                    clock  reset     loaded from
==========================  =====  ========  ===================================
``u_regs.ctrl_tie_birth``   pclk   0         ``apb_pwdata[1]`` on a CTRL write
``u_regs.hold_tie_birth``   pclk   none      ``ctrl_tie_birth`` on ``config_send``
``u_regs.cfg_tie_birth``    clk    0         ``hold_tie_birth`` on ``config_copy``
``u_flood.tie_birth``       clk    none      ``cfg_tie_birth`` at tile start
==========================  =====  ========  ===================================

The logic added besides the flops is bit 1 of the CTRL read data, the
VERSION constant, and the birth compare in the union, where
``u_flood.tie_birth`` replaces the base parameter ``TIE_BIRTH``. The merge
schedule and the tile cycle count do not change.

Note that ``u_regs.hold_tie_birth`` is a held word register crossing from
pclk to clk, so it belongs with the other ``u_regs.hold_*`` registers
wherever those are listed as qualified crossings.

Layout ECO
----------

The layout change is made in three steps. The patched copy is synthesized
by the flow's own synthesis stage, ``scripts/eco_patch.py`` computes the
patch from the base's final netlist and that synthesized netlist, and
``flow/functional_eco.tcl`` applies it to the base's routed database.

Patch
~~~~~

No tool computes a functional patch, so ``eco_patch.py`` finds one by
simulation. Both netlists are evaluated on the same random patterns
(8,192 by default, bit-parallel, fixed seed), with primary inputs,
register outputs and SRAM outputs as free inputs, and with register next
states, clock-gate enables, SRAM inputs and outputs as compare points.
Registers are matched by instance name and else by output net. The
revision B netlist is evaluated twice, with the new registers random and
at 0. A net whose value changes with the new registers is changed, and on
each path from a new register the first changed net whose value at 0 is
carried by a base net, in either polarity, becomes a substitution point.
It takes over the loads of that base net. Each substituted net and each
new register's inputs are copied from the revision B netlist down to nets
whose value a base net carries.

Compare points that still differ take a fix at the top of their buffer
chain. Where the difference to the base net is itself carried by a base
net, or is such a term gated by one new register, the fix is one or two
cells on the base net. This is how the VERSION bits and CTRL bit 1 reach
the APB read data. Otherwise the compare point gets its whole revision B
cone. The patched base is simulated again and must equal revision B at
every compare point, on the main patterns and on two further pattern sets.
A match that the further sets tell apart is dropped and the patch computed
again.

Wide compares such as the area equality and the address decode almost
never fire on uniform patterns, so each bus takes a pattern mode per group
of 64 patterns (uniform, sparse, dense, low bits only, counting, or equal
to every other bus in the same mode). Only ``scan_en`` is held at 0.
Holding ``test_mode`` as well made the reset bypass muxes equal to the
synchronizer outputs, and a new flop then took its reset from behind the
bypass.

The script stops when a compare point differs from the base with the new
registers at 0 and is not declared with ``--changed`` (revision B declares
``apb_prdata*`` for VERSION), when no patch is found, and when the patch
adds more than 150 cells. The proof of the result is signoff's ``equiv``
against the synthesized netlist, not the simulation.

Layout
~~~~~~

``functional_eco.tcl`` reads the patch and these variables:

========================  ========================================================================
variable                  contents
========================  ========================================================================
``ECO_NAME``              the change's name (``revb``), which prefixes report and cell names
``ECO_CELL_LIMIT``        the most cells that the change may add, resize or move (150)
``ECO_REGISTERS_NEAR``    optional, base cells (patterns) beside which the new registers start
``ECO_REPAIR_SLEW``       optional; when set, rounds on the extraction also run while a net
                          that a new cell drives misses the slew limit
``ECO_IN``                the base's routed database
``ECO_PATCH``             the patch from ``eco_patch.py``
``ECO_OUT``               the database written
``ECO_REPORTS``           folder for the reports
``SRAM_VIEWS``            folder of the run-time SRAM Liberty views
``MSER_FLOW_SDC``         ``flow/mser_flow.sdc``, with ``MSER_FUNC_SDC`` for the functional SDC
``ECO_RCX_RULES``         extraction rules, signoff's at ss
``ECO_SPEF_DIR``          optional, signoff's parasitics of the base, for the merge loop before
``ECO_VERILOG``           optional, the netlist written as the flow writes ``6_final.v``
========================  ========================================================================

The new gates are named ``revb_1`` onwards and start with their revision
B cell. Each starts at the mean position of the cells it connects to and
then takes the nearest of the equal base nets that the patch offers. A
base net read from farther than 80 um gets a buffer beside its driver, so
that its own wire stays short. The new registers keep their revision B
names and become the base's scan flops (``sdfxtp_1``, or ``sdfrtp_1`` with
a reset). Each joins the nearest ungated leaf of its clock and is spliced
into the scan chain behind the nearest flop of the same clock, at the pin
that carried the chain on, so hold buffers already on the chain stay in
front of it. Base cells left without loads are removed.

Timing is repaired twice, first on placement estimates and then on an
extraction with ``ECO_RCX_RULES`` after the first detailed route. Every
base cell and net is dont_touch for ``repair_design`` and
``repair_timing``, so only the new cells are sized and only the nets they
drive are buffered. Only new cells are legalized, with every other cell
locked, and every net whose pins changed is routed again. Antenna repair
runs up to three rounds after each route and stops when no net violates
beyond the base's own misses. Those misses, at SRAM inputs, take more
diodes in every round without being mended, so they are hidden from the
repair. The script writes the added, resized, moved and removed cells to
``revb_eco_cells.rpt`` (``NAME_eco_cells.rpt`` for ``ECO_NAME``) and stops
when more than ``ECO_CELL_LIMIT`` cells are added, resized or moved.

ECO 1
=====

ECO 1 was the functional ECO of release 1.1. It kept the status word
through a core reset on both revisions of release 1.0. From release 1.2 on,
the same change is part of the base sources, so the build no longer applies
these patches. They stay here as the record of release 1.1 and apply to the
sources of commit 1c0968f (tag v1.1), where ``make eco1``, ``make
revb-eco1``, ``make signoff-eco1`` and ``make signoff-revb-eco1`` build and
judge the two ECO 1 levels ``mser_eco1`` and ``mser_revb_eco1``, with the
configurations ``signoff/mser_eco1.toml`` and ``signoff/mser_revb_eco1.toml``
of that commit.

=====================  ==============================================================
file                   contents
=====================  ==============================================================
``eco1_rtl.patch``     ``rtl/mser.v`` (``u_apb_reset_seen``) and ``rtl/mser_regs.v``
                       (``status_repeat`` and the load enable ``status_load``)
``eco1_tb.patch``      ``tb/mser_tb.v`` (the run ``reset_sweep``),
                       ``tb/reset_sweep_monitor.v`` and ``tb/reset_sweep_cover_tb.v``
``eco1_doc.patch``     ``doc/clocking.rst``, ``doc/interface.rst`` and
                       ``doc/design_review.rst``
=====================  ==============================================================

At that commit the stage ran ``flow/functional_eco.tcl`` with a limit of 40
cells, ``ECO_REGISTERS_NEAR`` set to the status word's registers and
``ECO_REPAIR_SLEW`` set. The script is still the one that builds revision B.
