full-1: first full run of the design
====================================

``make final`` on commit 5125043 (DESC_DEPTH 20, core 2,790.36 x
2,146.08 um) reached global routing and stopped there:

::

    met2   641676   160613   25.03%   0 /  1 /  2
    met3   677596   139195   20.54%   1 /  0 /  2
    met4   434790    60482   13.91%   0 /  1 /  2
    Total 2450442   522982   21.34%   1 /  2 /  6
    [ERROR GRT-0116] Global routing finished with congestion.

Average use is 21 %, so the overflows are local. The congestion report
names two routing cells with no vertical capacity at all, (1807.8, 1490.4)
and (1821.6, 1490.4), 6.9 um tall, just under the top edge of ``u_rec0``
at y = 1495.18. The macro placement aligned every top edge 0.8 um above a
multiple of 6.9 um counted from the core origin (y = 10.88), which put the
edges 4.78 um above the edge of a routing cell counted from the die origin.
Such a cell is two thirds covered by the macro, and over the dense port-0
pins of the record macro it had no track left. The placement script now
counts the 6.9 um grid from the die origin, and the floorplan check holds
the top edges to it (it reports all ten macros of full-1 at 4.78 um). The
change waits for the next full run.

Figures at each stage (slow corner, flow's own reports):

=====================  ========  =========  ========  ===============
stage                  WNS ns    TNS ns     hold ns   utilization
=====================  ========  =========  ========  ===============
detailed placement     -2.64     -1,591.6   n/a       47.4 %
after the clock tree   -1.34     -633.2     +0.05     47.9 %
and its repair
=====================  ========  =========  ========  ===============

The worst setup endpoints after repair are in stability
(``u_flood.u_stability.count``, the snapshot count, and the touched flags),
fed by the first cycle of a merge: root substitution, duplicate removal,
the snapshot-room check and the drain's block on the record being read.
The flood unit alone was measured at -3.25 ns before its last restructure
(commit a1e7720, not yet in a full run).

The tree report pairs ``u_flood.state[0]`` at 6.64 ns of latency with the
clock pin of a processed-row clock gate at 4.26 ns (2.76 ns of "setup
skew"). A clock gate's own clock pin is reached ahead of the flops behind
it, so this figure is not yet the flop-to-flop skew that the plan limits to
300 ps; the project's skew script, which would measure that, is not
written yet. The ``clk`` port, driven by the specification's buf_2 through
a long wire to the root buffer, misses its slew limit (3.39 ns against
0.75 ns) and needs a port buffer at the south pin gap.

The design holds 122,988 instances: 10 macros, 50,204 tap cells and
72,774 other cells. That is twice the planned 36,000, mostly in flood.

Not run: detailed routing, GDS, signoff's layout, timing and deck checks.

The unused ports of the image and list macros had their ``clk1`` tied low
in this run, which kept them off the tree. The CI constraint check then
reported them as unclocked register pins, so they take ``clk`` again from
commit 04cd7ee on.
