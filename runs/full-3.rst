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
