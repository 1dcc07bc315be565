revb-eco-full4: revision B as an ECO on run full-4
==================================================

We made revision B as a functional ECO on run full-4's routed database, to
develop the patch and layout scripts before run full-5 exists. The
revision B RTL (``eco/revb_rtl.patch`` on commit 9d1b3f0) was synthesized
by the flow's synthesis stage into 55,635 cells. ``scripts/eco_patch.py``
compared it with full-4's ``6_final.v`` at 8,625 compare points, of which
99 differ, and 205 of the 8,192 patterns show a difference. The patch
replaces the union's win signal at one substitution point (revision B net
``_10316_``, which takes over the loads of base net ``_10304_`` through an
inverter), adds the birth compare and the four registers, and gives the
APB read data the new VERSION bits and CTRL bit 1 with three cells at the
port buffers' inputs. Two matches of the main patterns failed the further
pattern sets and were dropped. The patch has 76 gates and 4 registers,
moves 5 loads and leaves 25 base cells without loads. The script took 18 s
and 1 GB. ``flow/revb_eco.tcl`` then ran on full-4's ``final.odb``
in 31 minutes at 4 threads.

Cells
-----

=========  =====  ================================================================
change     count  cells
=========  =====  ================================================================
added      108    76 patch gates, 4 registers, 19 buffers beside far drivers,
                  8 repair buffers, 1 antenna diode
resized    0
moved      0
removed    24     base cells left without loads (25 in the patch's list, one
                  buffer kept because a new gate reads its output)
=========  =====  ================================================================

==============================  =====  ====================================  =====  ========
register                        clock  leaf                                  chain  position
==============================  =====  ====================================  =====  ========
``u_regs.ctrl_tie_birth``       pclk   ``clknet_4_3_0_pclk_root29841``        7      1
``u_regs.hold_tie_birth``       pclk   ``clknet_4_5_0_pclk_root29841``        7      37
``u_regs.cfg_tie_birth``        clk    ``clknet_leaf_110_clk_root29840_regs``  2      593
``u_flood.tie_birth``           clk    ``clknet_leaf_161_clk_root29840_regs``  3      547
==============================  =====  ====================================  =====  ========

Timing
------

Before is the base with signoff's parasitics of full-4 (partial run). After
is an OpenRCX extraction with the rules that signoff uses at ss, so it is
an estimate. The base extracted the same way reads -0.648 ns of setup and
-43.3 ns of TNS, within 5 ps of signoff's figures, so the two columns
compare.

===================================================  ===========  ==========
figure (ss unless noted)                             before       after
===================================================  ===========  ==========
merge loop, ``survivor_area`` into the survivor      +3.068 ns    +3.741 ns
merge loop, ``survivor_birth`` into the survivor     +6.968 ns    +2.489 ns
worst setup                                          -0.651 ns    -1.003 ns
TNS                                                  -43.8 ns     -124.6 ns
worst hold                                           +0.13 ns     +0.125 ns
``apb_prdata[0]``                                    +1.660 ns    +1.308 ns
antenna violations                                   2 nets       2 nets
===================================================  ===========  ==========

The merge loop itself keeps its margin, and the tie rule's path from the
birth levels has 2.5 ns. The cost is on the win signal's other loads. The
worst setup moves from the parent hop (``u_parent`` ``addr1``) to
``u_flood.merge_root[24]``, whose path from the record data now runs
through the birth compare::

    u_rec3.p1_rdata[8]$_DFFE_PP_/Q          5.161
    revb_input_buffer_930791/X (buf_8)      6.326
    revb_51/Y (o31ai_4)                     7.682
    revb_73/Y (inv_6)                       9.756
    _53486_/Y (nand2_2)                     9.963
    u_flood.merge_root[24]$_DFFE_PP_/D     16.933   slack -1.003

The birth compare reaches the win signal 0.75 ns after the area compare
did in the base (9.22 ns at ``_53486_``). Between ``revb_51`` and
``revb_68`` the path crosses a few hundred um from the birth registers to the
union logic. The hold figure after is read with the maximum extraction at
the fast corner too.

What failed on the way
----------------------

Holding ``test_mode`` at 0 in the patch simulation made the core reset
mux equal to the synchronizer's second stage, and ``cfg_tie_birth`` took
its reset from ``u_core_reset.stage2``, behind the test-mode bypass. The
script now holds ``scan_en`` alone.

The first layout run added 28, 22 and 22 diodes in three antenna rounds,
167 cells in all. Round 2 and 3 went to the base's two record-macro nets
(``net18934``, ``net18922``), where diodes do not help (GRT-0243). The
base's own antenna misses are now made special for the repair.

With the revision B cell sizes and no repair, slews reached 4.9 ns and the
worst setup -10.2 ns. ``repair_design`` with every base cell dont_touch
stopped with RSZ-3006, since it cannot buffer in front of a dont_touch
load. Far base nets now get a buffer beside their driver, and the loads
on nets that new cells drive are free for ``repair_design`` only. One
repair on placement estimates left -4.97 ns after extraction, because
those estimates read up to 3.6 ns better on the patch's long nets. A
second repair on the extraction with a 0.05 ns margin gave -1.251 ns, and
a 0.7 ns margin gave -1.003 ns.

The two read-data bits first took their whole revision B cones, 18 gates,
and ``apb_prdata[0]`` lost 3.75 ns. The difference fix made them three
cells at the port buffers.

One run stopped with STA-0341 (incomplete command at end of file) because
the script was edited while openroad was still reading it.

Checks run and not run
----------------------

``eco_patch.py`` checked the patch on three pattern sets. The scan chain
trace (``scripts/scan_chains.tcl``) found 6,715 flops on 8 chains, with
chain 2 at 942, chain 3 at 941 and chain 7 at 130 flops, and the shift
simulation (``scripts/scan_shift.py``) passed with 958 bits into each
chain and no error.

Not run on the ECO database: signoff (``equiv``, ``rtl``, ``frozen``,
timing, DRC, LVS, antenna and the rest), gate-level simulation, the clock
skew and floorplan checks. Run full-5 was not yet there, so the scripts
have run on full-4 only.
