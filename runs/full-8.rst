full-8: routability-driven placement
====================================

The machine lost every build folder when it was shut down, so this
session began without a database. Run eco-9 had found that the ECO's
detailed route takes two hours because flood's rows are the most crowded
part of the die, and that a shorter ECO needs more room there. The
picture of eco-11 shows why: the standard cells cover 13 % of the free
core (0.46 mm2 of 3.44 mm2 beside the macros), but at a target density
of 0.5 the placer packs them into about a quarter of it, in the middle of
the die, and leaves the rest empty::

    [INFO GPL-0017] Fixed instances area:       2426772.467 um^2
    [INFO GPL-0018] Movable instances area:     459018.425 um^2
    [INFO GPL-0019] Utilization:                    13.339 %

Three placements of commit 066c310 ran side by side from clean clones,
each to global route: the flow as it was (a repeat of full-7), the same
with routability-driven placement, and the same with a target density of
0.3 in place of 0.5. The first ran at 8 threads, the other two at 6.
``scripts/crowding.tcl`` then measured each global route in 100 um
tiles: the cells' share of the free area and the guides' area on each
layer over the tile's area (a measure of demand, not of overflow).

At global route
---------------

===============================  =============  ===============  ============
figure                           as before      routability      density 0.3
===============================  =============  ===============  ============
HPWL after detailed placement    2.52 m         2.78 m           3.10 m
slack after the tree's repair    +0.33 ns       +0.47 ns         +0.42 ns
setup after global route         -0.36 ns       **-0.10 ns**     -0.76 ns
TNS after global route           -3.06 ns       -0.49 ns         -78.4 ns
failing endpoints                21             10               313
global-route wire length         4.22 m         4.45 m           4.86 m
overflow                         none           none             none
antenna diodes                   1,479          1,497            1,389
flood window, cells / free area  0.40           0.36             0.29
flood window, met1, met2, met3   12.9, 9.1,     12.5, 8.6,       10.9, 7.7,
                                 5.0            4.8              3.2
ten fullest tiles, met1, met2,   18.5, 14.3,    15.9, 11.3,      13.5, 10.1,
met3                             9.4            7.9              6.7
===============================  =============  ===============  ============

The flood window is x = 1,000 to 1,600 um, y = 600 to 1,800 um. The
flow as before read exactly what full-5 read at global route (-0.36 ns,
-3.06 ns), so it repeats. With routability the placer's congestion
estimate found a third of its tiles over capacity and inflated the cells
there; the fullest tiles lost 14 to 17 % of their demand on met1 to met3
for 5 % more wire, and setup after the global route's repair improved by
0.26 ns. A density of 0.3 spread flood's logic further and lowered the
demand most, but the longer wires cost 0.4 ns of setup, with the parent
SRAM's address pins and flood's allocation flops worst. It was stopped
at global route.

Routability-driven placement is now the flow's setting (commit 14a4655),
and run full-8 carried it on to the detailed route at 8 threads. Its
placement and global route ran at 6 threads, so a clean build at the
pinned 8 threads has not yet shown that it repeats them.

Routed
------

Full-8's detailed route began at 43,681 violations after iteration 0 and
reached none after 59 min (7 h 03 min of CPU time). The antenna check
then found 155 nets, and the flow's five antenna passes, each with a
detailed route, left none (155, 14, 5, 2 and 2 before each pass). The
route stage took 2 h 11 min in all, against 1 h 34 min for full-7's,
whose split between the first route and its antenna passes was not
recorded.

The flow's final report extracts with signoff's rules at ss:

===============================  =============  ===============
figure                           full-7         full-8
===============================  =============  ===============
setup at ss                      -0.66 ns       -0.80 ns
TNS                              -71.8 ns       -16.6 ns
hold (ss and ff)                 +0.09 ns       +0.12 ns
utilization                      48 %           48.1 %
slew, cap and fanout misses      121            72 (slew only)
===============================  =============  ===============

The worst path is now the parent hop, the known risk of the
requirements: flood's find logic through a chain of small nand gates
(``_54768_`` to ``_54773_``, slews up to 0.61 ns) into ``u_parent``
``addr1[3]``::

    0.41    0.44   16.42 v _54773_/Y (sky130_fd_sc_hd__nand3_4)
    0.09    0.00   16.86 v u_parent.u_sram/addr1[3]
                   16.86   data arrival time
                   16.06   data required time
                   -0.80   slack (VIOLATED)

A partial signoff run on the routed database (``signoff run
signoff/mser.toml -D stage=routed --only slack,electrical -j 6``) read the
same::

    OPEN  slack        44 of 45 items passed
        fail setup/func/ss_100C_1v60: -0.79907 ns (at least 0),
        u_flood.read1_node[17]$_DFF_P_/Q to u_parent.u_sram/addr1[3];
        106 of 13868 endpoints miss, by 16.56 ns in all
    OPEN  electrical   17 of 19 items passed
        fail slew/func/ss_100C_1v60: 72 pins over; worst
        ANTENNA_183/DIODE 0.8318 ns (at most 0.75)

Hold passes at every corner, and no slew miss is left at tt or ff. Full-7
had 278 failing endpoints.

Routability gave 0.26 ns at global route and lost 0.7 ns of it in the
detailed route, where the flow as before lost 0.3 ns. The total miss is a
quarter of full-7's, and the slew misses fell by 40 %. The detailed
route's wire length was 3.39 m. Whether the
ECO's reroute is shorter on this placement, the point of the change, has
not been measured: the ECO, trim and revision B stages did not run on
full-8 in this session.

Parent RAM clock offset
-----------------------

The parent hop misses where the parent RAM's read data has time to spare.
On the routed database with signoff's parasitics, the worst slack at the
RAM's pins read:

========  ==============  ===========
pins      setup at ss ns  hold at ff ns
========  ==============  ===========
addr1     -0.799          0.861
addr0     -0.444          0.837
csb1      -0.350          1.334
csb0      0.348           1.301
din0      2.567           0.736
wmask0    6.986           0.653
dout0     3.347           (7.27 at ss)
dout1     4.257           (6.77 at ss)
========  ==============  ===========

The record RAMs have no such room. Their write data would lose its hold at
ff (``din0`` has 0.19 to 0.35 ns there), so they keep their clock.

In a scratch session on the same database and parasitics, a
``clkdlybuf4s50_1`` ahead of each of ``u_parent``'s two SRAM clock buffers
(``sram_clock_buffer_7`` and ``_8``) moved the RAM's clock 0.85 ns later at
ss and 0.30 ns at ff, with the new nets not yet routed. Setup at ``addr1``
went to -0.034 ns, ``addr0`` to +0.326 and ``csb1`` to +0.415, the read
data kept 2.59 ns (``dout0``), and the least hold at the RAM's inputs at ff
was 0.320 ns (``wmask0``). The worst path of the design became
``u_flood.read1_node[4]`` at -0.656 ns. The trim stage now inserts these
two cells in its first round, ahead of its repair, and the skew check
holds the two pins to a window of 0.4 to 1.5 ns from the mean of ``clk``
(``flow/clock_offsets.txt``). Two cells in series gave 1.67 ns at ss but
left ``wmask0`` at -0.004 ns of hold at ff.
