eco-7: sizing-only ECO in two rounds on full-6's routed database
=================================================================

Run eco-7 repeats the ECO stage of commit 76bd52e on run full-6's routed
database (a copy of its build folder, in which only the ECO stage's
digest changed, so make redid that stage alone). Full-6's own ECO had
made setup worse: split-load buffers, placed on estimates, were routed
long and ended at 2.65 ns of slew (-0.66 ns routed, -1.77 ns after).

Changes against full-6's ECO
----------------------------

- Setup repair only sizes gates (no buffering, cloning, pin swaps or
  buffer removal), so no new long net is made.
- The one register that the clock tree had hung on a branch net, 550 um
  from the branch's driver (``u_loader.beat_data[6]``, 205 ps of clock
  slew at tt), joins the nearest leaf buffer on that branch, 144 um away:

  ::

      [INFO FLW-3605] u_loader.beat_data\[6\]$_DFFE_PP_ moves from
      clknet_6_1__leaf_clk_root24101_regs to clknet_leaf_0_clk_root24101_regs, 143.82 um away.

- After the reroute the stage extracts with signoff's rules and, when
  setup still misses, runs a second sizing round on that extraction. The
  extraction of full-6's routed database read -0.663 ns, as signoff did.

Figures by step
---------------

================================  =========  ========  ==========  ===============
step                              WNS ns     TNS ns    hold ns     slew/cap misses
================================  =========  ========  ==========  ===============
routed (signoff's parasitics)     -0.663     -71.77    +0.088      121
round 1, repaired (old wires)     -0.048     -0.08     +0.088      13
round 1, rerouted (extraction)    -2.430     -12.63    +0.043      51
round 2, repaired (old wires)     +0.002     0.00      +0.051      26
round 2, rerouted (extraction)    -0.222     -6.34     +0.050      33
================================  =========  ========  ==========  ===============

Round 1 resized 557 gates for setup and 206 for slew and added 3 buffers;
with the neighbours that legalization shifted, 1,209 cells changed and
2,635 nets were routed again. After that reroute 93 endpoints missed, by
12.6 ns in all, against 285 before. One path lost 1.8 ns to its new
wires. Round 2 resized 193 gates for setup and 52 for slew, added 2
buffers and 1 hold buffer, and routed 960 nets again. After that reroute
the stage's own extraction read -0.222 ns and 6.3 ns of TNS, the best
setup of any database of the design so far, against -0.66 ns before the
ECO and -1.77 ns after full-6's ECO. Each reroute took back part of what
sizing gained. A third round was not run, since it would cost another
1.5 to 2 h of routing.

Detailed routing is most of the time. Round 1's first route took about
2 h at 8 threads (13:42 to 15:42 UTC), and two antenna passes followed
(42 nets and 63 diodes, then 5 nets and 6 diodes) of about 45 and 25
minutes.

Signoff on the result
---------------------

``signoff run signoff/mser.toml --only slack,electrical,clocks,antenna``
on the stage's final database (about 4 minutes at -j 12):

==================  =====================================  ===========================
check               full-6 (final)                         eco-7 (final)
==================  =====================================  ===========================
setup ss            -1.77 ns, 391 ends, -344.7 ns          -0.2216 ns, 77 ends, -6.34 ns
hold                +0.088 ns                              +0.070 ns
slew                79 ss, 30 tt, 24 ff, 4 capacitance     33 at ss only, worst 1.03 ns
clock slew at tt    1 flop at 205 ps                       pass
antenna             pass                                   pass
==================  =====================================  ===========================

The worst path now runs from ``u_flood.lane_node[16]`` to
``u_flood.merge_rec[22]``. Signoff's setup and TNS equal the stage's own
extraction to the last digit. The clock check failed only because the
pending row ``mser:clocks`` had nothing left to cover, and the row was
removed. DRC, LVS, equivalence, gate simulation and the other checks were
not run on this database, and revision B was not run on it.
