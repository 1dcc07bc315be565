skew-14: balancing the routed clock tree
========================================

The final base (trim-13d) reads 1,354 ps of ``clk`` skew at ss against
the plan's 300 ps. Grouped by the clock gate above them, the register
clock pins at ss on signoff's parasitics are:

===============================================  =====  =================
group                                            pins   arrival ns
===============================================  =====  =================
ungated registers                                5,040  3.595 to 4.521
``u_desc_queue`` slot gates 0 to 2 and 4 to 7     455   4.575 to 4.669
``u_desc_queue`` slot gate 3                        65   3.315 to 3.350
``u_desc_queue`` output gate                       64   4.187 to 4.218
flood's 32 processed-row gates                  1,024   3.639 to 4.131
===============================================  =====  =================

The same pattern is there right after the tree is built (placement
estimates on full-8's tree: slot gates at 4.68 to 4.75 ns, slot 3 at
3.52 ns, ungated registers 3.89 to 4.45 ns), so the post-tree balancing
of ``flow/post_cts.tcl`` misses the queue's gates, and the detailed route
widens the ungated spread from 0.56 to 0.93 ns.

This is the third attempt at the skew, after the tree's settings
(``cts-skew.rst``, tries 1 to 4) and the balancing of gates and SRAM pins
after the tree (tries D and E, in the flow since full-5). It balances the
routed tree by rule, in a scratch session on trim-13d's final database
with signoff's parasitics. From the top of the tree, the first buffer,
clock gate or SRAM clock buffer whose registers lie within 130 ps of each
other is one balancing point. An early point gets a clock delay cell
(``clkbuf_2``, +0.20 ns, to ``clkdlybuf4s50_1``, +0.92 ns) ahead of its
input, and a late one takes its clock from an earlier tree net within
400 um, with a delay cell where that overshoots. About 14,200 data paths
with little slack (setup under 0.9 ns, hold under 0.4 ns) are timed
again against the planned shifts, and a point is held back where one
would break, with 0.05 ns of setup and 0.03 ns of hold kept. A second
call on the changed parasitics takes up the load effects that the first
cannot foresee.

Figures after the moves are estimates: the 85 to 101 changed nets carry
placement estimates and every other net keeps signoff's extraction. A
placement estimate of the whole tree reads clock pins 0.27 ns later than
extraction at ss (median), so these figures carry an error of about
30 ps a tree stage. Nothing was routed, extracted or signed off.

===========  ======================================  =====  ========  ========  ========  ========
try          rule                                    cells  skew ss   skew ff   setup ss  hold ff
===========  ======================================  =====  ========  ========  ========  ========
base         trim-13d, extracted                     0      1,354 ps  512 ps    +0.158    +0.096
t2           no data-path check                      61     561 ps    236 ps    -0.160    -0.056
f1           path check, one pass                    55     580 ps    217 ps    -0.014    -0.017
f2           f1, second pass                         65     555 ps    192 ps    -0.079    -0.017
h1           setup check only                        57     559 ps    236 ps    -0.014    -0.058
g1           registers hung on wider nodes too       54     646 ps    269 ps    -0.014    -0.067
k1, k2       points on one net take one choice       49+13  654, 613  286, 216  -0.088    +0.010
===========  ======================================  =====  ========  ========  ========  ========

The best, f2, spans 3.643 to 4.198 ns (mean 3.965 ns). Clock slew at tt
stays at 130.5 ps on register pins, there is no slew miss at ss or ff, and
the parent RAM's scheduled pins move to +1.24 and +0.84 ns, inside their
window. It stops short of 300 ps for three reasons:

- Bringing the queue's slot gates the whole 0.7 ns earlier breaks hold on
  the scan chain between slots (Q to SCD, 0.05 to 0.09 ns at ff) and on
  paths into ``u_ellipse``; t2, without the check, reached -0.056 ns on
  ``u_desc_queue.slot[2].word[30]`` to ``u_ellipse.product_low[6]``.
- Leaves such as ``clknet_leaf_142`` (nine registers at 3.64 ns) also
  drive a second leaf, so the rule never takes them as points, and
  taking them (g1) cascaded onto the SRAM clock buffers.
- A move changes the load on the nets it leaves and joins, by 0.1 to
  0.3 ns against the table, which a rule from one snapshot cannot hold
  within ±150 ps. The setup miss of f2 (``u_flood.survivor_area[6]`` to
  ``merge_single[8]``) is a path that used the old offset.

So the skew stays open: the best estimate reaches 555 ps, and breaks
setup and hold by a few tens of picoseconds before any repair. The
proc file is kept on branch ``trial/clock-balance`` and is not in the
trim stage. Reaching 300 ps needs the tree built balanced: the queue's
gates placed and hung by the tree builder with their insertion delay, and
leaves of equal depth, judged at the tree stage and carried through the
route, where the spread grows. Routing, extraction, port skew after the
moves, tt setup, ss hold and the trim stage's repair after balancing were
not measured.
