revb-14: revision B on the final base, and sizing of base gates
================================================================

Both runs start from trim-13d's final database, the signed-off base, and
run ``make build/mser/stamps/revb.done FLOW_THREADS=8``. Revb-14a is the
stage as it was (flow of commit eae644a, in the build of eco-13), the
first revision B on the final base. Revb-14b adds the sizing of base
gates described below (commit c1ab5bd, in a copy of that build).

Patch, registers and chains
---------------------------

The patch is the one of every earlier base::

    patch: 80 cells added (76 gates, 4 registers), 5 loads moved, 24 base cells left without loads

The new registers take the same leaves and chain places in both runs:

==================================  ======================  ==============================
register                            leaf                    chain, after
==================================  ======================  ==============================
``u_flood.tie_birth``               ``clknet_leaf_160``     3, ``u_flood.merge_single[12]``
``u_regs.cfg_tie_birth``            ``clknet_leaf_99``      2, ``u_flood.alloc[183]``
``u_regs.ctrl_tie_birth``           ``clknet_4_2_0`` pclk   7, ``u_apb_reset.stage2``
``u_regs.hold_tie_birth``           ``clknet_4_6_0`` pclk   7, ``u_regs.hold_delta[2]``
==================================  ======================  ==============================

Why the repair stalled
----------------------

On revb-13 the worst path ran from the record RAM's read register
through the patch's birth compare into the base's merge logic::

    4.24   u_rec3.p1_rdata[11]$_DFFE_PP_/CLK
    5.28   u_rec3.p1_rdata[11]$_DFFE_PP_/Q
    9.87   revb_73/Y (sky130_fd_sc_hd__inv_4)           end of the new logic
   10.08   _53486_/Y (sky130_fd_sc_hd__nand2_1)         base gates from here
   12.70   _56438_/Y (sky130_fd_sc_hd__nand2_1)         34 fF, 0.55 ns slew
   16.49   place15967/X (sky130_fd_sc_hd__buf_2)        fan-out of ten
   16.70   u_flood.merge_single[3]$_DFFE_PP_/D          slack -0.965

Of the 11.4 ns of data path, 6.8 ns lie in base gates after the point
where the new logic joins. The base sized them for its own shorter paths
(a nand2_1 into 34 fF, a buf_2 into ten loads), and the stage held every
base cell dont_touch, so its repair could work only on the 3.4 ns of new
logic. A scratch session on revb-13's database, with the stage's own
extraction, freed for sizing alone the base gates that failing paths
cross most often: 16 to 35 resized cells took the estimate from
-0.965 ns to -0.37 to -0.51 ns. Letting the repair buffer those nets as
well stopped with RSZ-0074 (a route to 2 of 3 pins), as in run revby.

The change
----------

In each repair round after the first route, the stage now counts how
many failing paths cross each base gate (registers, clock cells and
macros aside), frees the most crossed for sizing only, and repairs setup
again with 0.1 ns of margin. The number freed is what is left of 140 new
and resized cells, so the goal of 150 cells added, resized or moved keeps
room for the moves. Unchanged base cells stay locked in placement; a
resized cell that no longer fits moves to the nearest legal site.

Results
-------

By the stage's own extraction with signoff's rules at ss:

===================  ======================  ======================
after                revb-14a (as before)    revb-14b (sizing)
===================  ======================  ======================
first route          -1.150 ns, 108 cells    -1.150 ns, 108 cells
round 2's route      -0.984 ns, 112 cells    -0.428 ns, 112 + 11 resized
round 3's route      -0.984 ns (stop)        -0.324 ns, 112 + 14 resized
round 4's route                              -0.325 ns, 112 + 15 resized
TNS at the end       -222.6 ns               -4.5 ns
cells                112 added, 23 removed   112 added, 15 resized,
                                             11 moved, 23 removed
merge loop, area     3.483 ns                4.023 ns
merge loop, birth    1.945 ns                2.663 ns
wall time            1 h 47 min              2 h 12 min
===================  ======================  ======================

Before the change the merge loop read 3.226 ns (survivor area) and
6.158 ns (survivor birth) on the base, against the 1.0 ns that the plan
reserves. The sized gates are ``_53486_``, ``_53488_``, ``_56196_``,
``_56438_``, ``_67963_``, ``_67981_`` to ``_67983_``, ``_67986_``,
``_67999_``, ``place15725``, ``place17578``, ``place17581``,
``place18322`` and ``place23384``; eleven of them moved, and
``signoff/mser_revb.toml`` lists those under its frozen exceptions.
Round 4 gained nothing, so more sizing rounds would not close the rest.

Signoff
-------

A first whole run of revb-14b failed only on the pending row
``mser_revb:clocks``, which had nothing left to cover, since the final
base gives the queue's registers a clock leaf of their own. It was
stopped, the row removed, and the second run (``make -k signoff-revb
SIGNOFF_FLAGS=--record``, 13:58 to 14:50 UTC, ``-j 8``) renewed revision
B's rows of ``runs/signoff.csv``::

    OPEN  slack        44 of 45 items passed
        fail setup/func/ss_100C_1v60: -0.3248 ns (at least 0),
        u_rec3.p1_rdata[10]$_DFFE_PP_/Q to u_flood.alloc[212]$_DFF_PN0_/D;
        63 of 13876 endpoints miss, by 4.495 ns in all
    PASS  frozen       6 of 6 items passed
    PASS  clocks       16 of 16 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF OPEN mser_revb (not signed off): 29 passed; open: slack

Signoff counts 106 cells added, 15 resized, 11 moved and 23 removed (132
against the goal of 150). Hold is +0.096 ns at ff, clock slew 131.9 ps at
tt, port skew 0.303 ns, and there is no slew, capacitance or fanout miss.
The equivalence check proves the ECO netlist against the patched RTL, and
the mutant check read 26 of 30 and 20 of 20. Setup at tt is +3.11 ns and
at ff +4.20 ns, so only ss misses.

The project's own checks on revision B ran in the same command. The
floorplan, four-state and scan-shift checks passed (6,715 flops on eight
chains, 958 bits shifted into each), clock skew failed at ss as on the
base (1,354 ps, the parent RAM's scheduled pins at +0.975 and +0.573 ns),
and the status-reset check failed as on the base (4 of 6 cases).

Revision B's hand-off views were then written from revb-14b's database
(``make build/mser/stamps/views_revb.done``) and passed ``make
views-check-revb`` at both corners in both modes.
