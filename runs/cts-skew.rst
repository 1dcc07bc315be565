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
