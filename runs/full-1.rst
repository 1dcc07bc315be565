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

Average use is 21 %, so the six overflows are local. Their places were not
read from the failed database in this session, so the cause (most likely a
channel mouth between macros, or the crowded flood cluster in the middle of
the core) is not yet known.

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
