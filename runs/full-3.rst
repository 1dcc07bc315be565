full-3: the retimed flood at placement
======================================

Run full-3 took the restructured flood (commit cfc4825) through placement
in its own build folder. Flood alone had reached 0.00 ns in a placed check
of its own, and in the whole design the detailed placement read:

::

    tns max -9.67
    wns max -0.71
    clk period_min = 13.53 fmax = 73.90

The three endpoints past -0.64 ns were all ``desc_tready -> tile_count``:
the 6.4 ns input budget of the descriptor stream left 6 ns for the pop, the
decode of a sent trailer and a 16-bit increment. Next came the record
macros' enables and addresses at -0.40 ns, from ``u_flood.start_late_rec``.
Commit 56a7a3e moves the sent pulses into flops, since they only feed the
status counts, and the placement was repeated (full-3b):

::

    tns max -28.48
    wns max -0.49
    clk period_min = 13.31 fmax = 75.14

The worst path is now ``u_flood.state[1]`` into the parent macro's port-0
pins, at -0.49 ns. Placed timing at ss with scan flops, clock gates, 5 %
OCV derates and 0.38 ns uncertainty is within 5 % of the period (limit
-0.64 ns). These are the flow's own figures with ideal clocks. Signoff has
not timed the placed database.

=====================  =========  ==========  =========  ================
placement              WNS ns     TNS ns      fmax MHz   instances
=====================  =========  ==========  =========  ================
full-2 (b22a0bd)       -2.55      -1,542      65.0       116,225
full-3 (dd4ac5f)       -0.71      -9.67       73.9       114,416
full-3b (56a7a3e)      -0.49      -28.48      75.1       114,477
=====================  =========  ==========  =========  ================

Utilization after detailed placement is 46.3 % (0.558 mm2 of cells with
taps, 2.214 mm2 of macros). Synthesis gave 56,088 cells.

Routing and the whole signoff run
---------------------------------

Full-3b went on to GDS with the flow of commit dd4ac5f. The flow's reports
read, after the clock tree and its repair, 0.00 ns of setup and +0.05 ns of
hold; at global route -0.11 ns (TNS -1.66 ns) with no overflow; after
detailed routing no violation, then five rounds of antenna repair, the last
ones stuck on four nets; and in the final report -0.39 ns of setup and 522
slew misses.

signoff's whole run (on commit 4f43c12, whose RTL and constraints are the
run's, with ``--record``) ended in SIGNOFF FAIL with 24 checks passing,
DRC and LVS among them, and four open:

::

    OPEN  slack        setup/func/ss_100C_1v60: -0.66047 ns, u_flood.read1_node[10] to
                       u_flood.read1_node[8]; 250 of 13870 endpoints miss, by 56.24 ns in all
    OPEN  electrical   slew/func/ss_100C_1v60: 741 pins over; worst u_rec3.u_sram/din0[24]
                       2.166 ns (at most 0.75)
    OPEN  clocks       slew/func/tt_025C_1v80: 265.8 ps (at most 150); 57 of 6711 pins over
                       port_skew/func/ss_100C_1v60/clk: 0.50582 ns (at most 0.5)
    OPEN  antenna      3 nets on met5 into u_parent addr0[4], addr0[6] and u_rec3 din0[31]

Its record check failed only on a stale pending row. Hold passes at every
corner (+0.016 ns). Against run full-2, setup went from -1.70 to -0.66 ns
and from 1,315 to 250 failing endpoints.

==================  ==========  ==========
figure              full-2      full-3
==================  ==========  ==========
setup ss (ns)       -1.70       -0.66
failing endpoints   1,315       250
hold (ns)           -0.17       +0.016
slew misses at ss   608         741
placed cells        70,747      69,004
power (mW)          141.6       141.5
==================  ==========  ==========

The project's own checks on the final database: floorplan passes (47.0 %),
scan trace and shift pass (6,711 flops, 957 bits into each chain), and the
skew script reads 1,045 ps at ss and 440 ps at ff for ``clk``.
