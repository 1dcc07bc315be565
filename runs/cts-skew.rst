cts-skew: clock tree tries on the placement of run full-2
==========================================================

The first attempt of run full-2 (commit 18fe433) had a clock port buffer
and its timing repair after the tree started at -5.7 ns and stalled at
-5.1 ns. The project's skew script showed why. ``insert_buffer`` marks the
new cell as a timing cell, and the tree builder skips a net that such a
cell drives:

::

    [WARNING CTS-0105] Net "clk" already has clock buffer ... Skipping

So ``clk`` had no real tree, only repair buffers and 844 delay buffers from
latency balancing (up to 62 levels, 13.3 ns of insertion). The run was
stopped, and the tree was tried again without timing repair on a copy of
its placement (about 2 minutes a try, skew script on placement
parasitics):

=====  ==============================================  ================  ========  ========
try    change                                          clk min/mean/max  skew ss   skew ff
                                                       at ss (ns)        (ps)      (ps)
=====  ==============================================  ================  ========  ========
try0   hooks of 18fe433                                5.00/9.66/13.32   8,322     3,024
try1   port buffers marked as netlist cells, SRAM      3.31/3.94/4.35    1,040     552
       clocks on the flop leaf nearest the mean
try2   try1 with ``-no_insertion_delay``, SRAM pins    3.15/3.86/5.10    1,953     716
       left on the net
try4   try2 with a buffer for every clock gate and     3.48/3.72/4.07    596       370
       SRAM pin, moved up or down the tree to the
       clock's mean arrival, six passes
=====  ==============================================  ================  ========  ========

``pclk`` stays at 18 ps from try1 on. The flow took try1 (commit 428af0b).
On run full-2 with repair it reads 954 ps at ss and 525 ps at ff.

In try1 the flops behind the 40 clock gates are up to 0.65 ns early, and
SRAM pins far from their leaf come in late. The ungated flops alone still
span about 320 ps, because the tree's leaf stages differ by 0.26 to 0.56 ns,
so the plan's 300 ps needs balancing at the leaves as well. ``-balance_levels``
was not tried, because the tree builder skips level balancing for a tree
whose sinks include clock gates taken with their insertion delay. Try4 is
the best skew seen, but it is a 356-line post-tree script, its gates arrive
about 1 ns ahead of their flops (which costs the enable paths that much
setup), and it has not been taken through repair and routing, so it is not
in the flow. Clustering size, diameter and buffer distance were not tried.

Balancing at the gates and SRAM pins
------------------------------------

The tree was tried again on run full-4's placement, with the flow's hooks of
commit 8eef946 and no timing repair, and measured with the skew script on
placement parasitics at ss:

=====  ==============================================  ================  ========
try    change                                          clk min/mean/max  skew ss
                                                       at ss (ns)        (ps)
=====  ==============================================  ================  ========
A2     hooks of 43182e3 without balancing              3.54/4.00/4.99    1,447
D      each clock gate and SRAM clock buffer moved to  3.54/4.12/4.72    1,179
       the tree net within 300 um whose arrival plus
       the sink's own delay is nearest the ungated
       flops' mean, five passes, worse moves undone
E      D, and a gate that no net can delay enough      3.74/4.15/4.51    770
       gets ``clkbuf_2`` cells in series, one a pass
=====  ==============================================  ================  ========

In A2 the flops of the eight descriptor-queue gates arrive at 3.54 to
3.59 ns and those of the 32 processed-row gates at 3.60 to 3.91 ns, against
a median of 4.26 ns for ungated flops; the SRAM pins arrive at 4.42 to
5.24 ns. Try D brought the row gates to 3.99 to 4.26 ns but left five
queue gates where they were and moved three too far (4.69 ns), because no
net within reach arrives between 2.3 and 3.4 ns. Try E adds the delay
those gates lack. What remains is the spread of the ungated leaves
themselves and the SRAM pins far from any early net. The flow of commit
8eef946 has try E (``flow/post_cts.tcl``, Balancing), and run full-5 is
the first to route it.
