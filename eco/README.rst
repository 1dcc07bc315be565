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

make copies the repository tree into ``build/revb`` and applies each patch
there with ``patch -p1``, so ``rtl/`` and ``doc/`` of the checkout stay at
the base. The revision B flow, bench and checks then run on that copy.
By hand the same step is::

    mkdir -p build/revb
    git archive HEAD | tar -x -C build/revb
    patch -d build/revb -p1 < eco/revb_rtl.patch
    patch -d build/revb -p1 < eco/revb_doc.patch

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
