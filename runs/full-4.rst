full-4: clock buffers for the SRAMs and repair margins
======================================================

Run full-4 started from run full-3b's placement (RTL of commit 56a7a3e)
with the flow of commit bda7d6f, which answers three misses of run full-2's
signoff run: each SRAM clock pin gets a ``clkbuf_8`` of its own beside its
leaf's driver, the hold margin is 0.15 ns instead of 0.05 ns, and repair
after global routing keeps 30 % slew and 20 % capacitance margin.

The flow's reports: after the clock tree 0.00 ns of setup and +0.15 ns of
hold, at global route -0.15 ns (TNS -1.23 ns) with no overflow, no
detailed-route violation, and in the final report -0.30 ns (TNS -4.06 ns),
+0.13 ns of hold and 53 slew misses, against 522 for full-3.

Only a partial signoff run was made (slack, clocks, electrical, antenna),
because a whole run takes about 30 minutes beyond that, most of it DRC:

==================  =======================  =======================
check               full-3 (whole run)       full-4 (partial run)
==================  =======================  =======================
setup ss            -0.66 ns, 250 endpoints  -0.65 ns, 178 endpoints
hold                +0.016 ns                +0.13 ns
slew misses at ss   741                      217
capacitance         1 SRAM output over       pass
clock slew at tt    57 flops over 150 ps     1 flop over 150 ps
port skew           0.506 ns, 1 register     pass
antenna             3 nets                   2 nets
==================  =======================  =======================

The worst setup path is still the parent hop, now ``u_flood.lane_node``
into ``u_parent`` ``addr1``. The remaining slew misses are on the record
macros' data pins and on antenna diodes beside them. ``make views`` was
run on this database and wrote the GDS, netlist, SDC, SPEF, abstract LEF
and a Liberty model at ss and at ff, each corner in a session of its own.

The hand-off view check (``scripts/check_views.tcl``) passes on those
views at both corners in both modes (``runs/own-checks.rst``).

Not run on full-4: the rest of signoff (DRC, LVS, equivalence and so on)
and the project's other checks.
