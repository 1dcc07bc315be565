revb-13: revision B on the base of run eco-13
=============================================

Revision B's make stages ran on trim-13c's final database, in the clone
of full-8 and eco-13 (``make build/mser/stamps/revb.done
FLOW_THREADS=8``, flow of commit 95a0a83, ``flow/revb_eco.tcl`` as of
commit 066c310). Trim-13c is not the final base: trim-13d, which gives
the queue's 12 late port registers a leaf buffer of their own, came
later, and revision B was not built on it in this session. The two bases
differ only in the trim stage's last step and its reroute.

Patch and cells
---------------

``scripts/eco_patch.py`` found the same patch as on earlier bases::

    patch: 80 cells added (76 gates, 4 registers), 5 loads moved, 24 base cells left without loads

The stage buffered 18 base nets read from farther than 80 um, put each new
flop on a clock leaf of its own clock and spliced it into a scan chain:

==================================  ======================  ==============================
flop                                leaf                    chain, after
==================================  ======================  ==============================
``u_flood.tie_birth``               ``clknet_leaf_160``     3, ``u_flood.merge_single[12]``
``u_regs.cfg_tie_birth``            ``clknet_leaf_99``      2, ``u_flood.alloc[183]``
``u_regs.ctrl_tie_birth``           ``clknet_4_2_0`` pclk   7, ``u_apb_reset.stage2``
``u_regs.hold_tie_birth``           ``clknet_4_6_0`` pclk   7, ``u_regs.hold_delta[2]``
==================================  ======================  ==============================

Repair rounds
-------------

By the stage's own extraction with signoff's rules:

===================  ===========  =========
after                setup        new cells
===================  ===========  =========
first route          -1.262 ns    108
round 2's route      -0.965 ns    110
round 3's route      -0.965 ns    110
===================  ===========  =========

Round 3 gained nothing, so the stage stopped with 110 cells added, none
resized or moved, and 23 removed. On eco-11's base (run revbx) the same
rounds went from -1.812 to -0.612 ns. The merge loop read::

    before: merge loop from survivor_area, slack at ss 3.226 ns
    before: merge loop from survivor_birth, slack at ss 6.158 ns
    routed: merge loop from survivor_area, slack at ss 3.465 ns
    routed: merge loop from survivor_birth, slack at ss 2.042 ns

The stage ran from 06:11 to 07:37 UTC (1 h 26 min with the patch and
signoff's parasitics of the base), beside the base's signoff run and a
trim stage.

Signoff
-------

A first whole run failed the frozen check on three names in
``signoff/mser_revb.toml``: the placement buffers that the patch leaves
without loads are named by the base's placement, and full-8's names
differ from full-7's. The list now holds full-8's names, and the run was
started again.

The second run (``make -k signoff-revb SIGNOFF_FLAGS=--record``, 07:53
to 08:40 UTC, ``-j 8``) renewed revision B's rows of ``runs/signoff.csv``::

    OPEN  slack        44 of 45 items passed
        fail setup/func/ss_100C_1v60: -0.9651 ns (at least 0),
        u_rec3.p1_rdata[11]$_DFFE_PP_/Q to u_flood.merge_single[3]$_DFFE_PP_/D;
        417 of 13876 endpoints miss, by 214.4 ns in all
    PASS  frozen       6 of 6 items passed
    OPEN  clocks       14 of 16 items passed
        fail slew/func/tt_025C_1v80: 369.2 ps (at most 150),
        u_desc_queue.read_pointer[0]$_DFFE_PN0P_/CLK; 12 of 6715 pins over
    PASS  drc          3 of 3 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF OPEN mser_revb (not signed off): 28 passed; open: slack, clocks

Signoff counts 106 cells added, 23 removed and none resized or moved,
against the goal of 150. Hold is +0.104 ns, and there is no slew,
capacitance or fanout miss. The clock slew miss is trim-13c's (its
``clknet_6_58__leaf`` registers), which the final base mends. The
equivalence check proves the ECO netlist against the patched RTL, and the
mutant check read 26 of 30 and 20 of 20.

The project's own checks on revision B then ran in the same command. The
floorplan, four-state and scan-shift checks passed (6,715 flops on eight
chains, 940 to 942 on ``clk`` and 130 on ``pclk``, 958 bits shifted into
each). Clock skew failed at ss as on the base (1,355 ps), with the two
scheduled parent RAM pins in their window (+0.972 and +0.571 ns), and the
status-reset check failed as on the base (4 of 6 cases).

Next, revision B on trim-13d's base: the same stage, with no change
expected to its own paths, which miss by 0.965 ns. Its miss needs the
birth compare nearer the record RAM's read registers or the win logic,
which three placement tries on eco-11 did not find (``runs/revb-place.rst``).
