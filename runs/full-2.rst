full-2: first routed GDS and first whole signoff run
=====================================================

Run full-2 took the design to GDS with DESC_DEPTH 8, the clock port
buffers and the grid-aligned macros. Its RTL is that of commit 428af0b
(flood not yet retimed) and its flow that of commit dd4ac5f. It was made in
three parts.

The first part (commit 18fe433) placed at -3.22 ns and built a clock tree
that was no tree at all: the tree builder skipped the port buffer's net
(``CTS-0105``), and timing repair stalled at -5.1 ns. It was stopped in the
clock tree step, and ``runs/cts-skew.rst`` records the tree tries that
followed. The placement was then repeated with the four-state fix to
``desc_tlast`` (-2.55 ns, TNS -1,542 ns), and the clock tree of commit
428af0b repaired setup to -1.24 ns with hold at +0.05 ns.

Global routing first overflowed after the repair that follows it:

::

    violation type: Vertical congestion
        comment: capacity:15 usage:16 overflow:1
        bbox = (1656.0000, 1083.3000) - (1662.9000, 1090.2000) on Layer -
    [ERROR GRT-0116] Global routing finished with congestion.

The report named 17 routing cells with 21 overflows in all, in the flood
logic between the parent and record macros and beside the descriptor queue,
at an average use of 19 %. The first global route had reached zero only in
its 14th extra iteration, so the router was short of vertical tracks in
those spots. With the met2 adjustment at 0.25 instead of 0.35 it routed
with no overflow. Detailed routing ended with no violations, then antenna
repair added diodes in several rounds.

Signoff, whole run on the routed database (both modes, ss, tt and ff):

==================  =========================================================
check               result
==================  =========================================================
DRC, LVS            pass, no violations (DRC took 31 minutes)
routing, grid, IR   pass; IR drop 0.05 % (0.9 mV) with the strap ends as
                    sources
gatesim, equiv      pass; tile_cycles 5697 on the netlists
crossings           pass, 82 crossings
slack               setup -1.70 ns at ss (1,315 of 13,748 endpoints, in
                    flood), hold -0.17 ns at ss and -0.10 ns at ff (scan
                    inputs of the processed bitmap)
clocks              clock slew 240 ps at tt against 150 ps at 29 flops
electrical          608 pins over 0.75 ns at ss (worst u_rec3 din0[29],
                    1.70 ns), one SRAM output at 29.6 fF against 27.6 fF
antenna             two met5 nets into u_parent's addr0 pins
structure           8 constant read-data bits and 21 unread write-data bits,
                    not yet listed (listed in commit fc28574)
==================  =========================================================

Figures: 70,747 placed cells besides taps, cell area 0.576 mm2,
utilization 47.6 %, 3.35 m of wire, power 141.6 mW on the workload (93.9 mW
of it the macros' 6 mW each), clock latency 3.89 ns at ss.

The project's own checks on the final database: the scan trace and shift
pass (eight chains, 6,651 flops, 948 bits into each chain, no error), and
the skew script reads 1,202 ps for ``clk`` at ss and 442 ps at ff, with the
extracted parasitics, against the plan's 300 ps.

What followed: the retimed flood (commit cfc4825) and the status counts
(56a7a3e) in run full-3, and in the flow a clock buffer for each SRAM
clock pin, a hold margin of 0.15 ns and repair margins after global
routing (commit bda7d6f), in run full-4.
