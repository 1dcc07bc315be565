flow-gap: the flow's slack against signoff's on one database
=============================================================

On run full-3 the flow's final report read -0.39 ns of setup where signoff
read -0.66 ns, and on run full-4 -0.30 ns against -0.65 ns. Repair in the
flow therefore stopped short of what signoff times, and the slew misses at
the record macros (2.1 ns at ss) did not show in the flow at all.

We timed run full-4's final database in one OpenROAD session with
signoff's constraints (``constraints/mser_func.sdc``), the ss cell library
and the SRAM views, once with each extraction:

=====================================  ========  ==========
parasitics                             WNS ns    TNS ns
=====================================  ========  ==========
signoff's SPEF at ss                   -0.651    -43.81
platform rules (``rcx_patterns``)      +1.505    0.00
signoff's own report                   -0.651    -43.77
=====================================  ========  ==========

Constraints, derates and libraries are the same in both sessions, so the
whole gap is the extraction. The flow's final report ran in a session with
both corners loaded and read -0.30 ns; that session was not taken apart.

The cause is wire resistance. Signoff extracts with the kit's maximum rules
at ss, whose resistance at minimum width is well above the platform's
per-layer values that the flow's estimates use:

======  ===============  ===============
layer   platform ohm/um  kit max ohm/um
======  ===============  ===============
met1    0.893            1.665
met2    0.893            1.665
met3    0.157            0.232
met4    0.157            0.232
met5    0.018            0.024
======  ===============  ===============

The kit's via resistances are also higher on via3 (3.41 against 0.38 ohm)
and via4 (0.38 against 0.006 ohm). One net shows what it does. The net into
``u_rec3`` ``din0[24]`` (``net18931``) runs from a ``buf_12`` 712 um away,
routed round the record cluster in 1.16 mm of met1 and 0.83 mm of met2.
Signoff's SPEF gives it 0.398 pF and 3,869 ohm of segment resistance,
where the platform's values give about 1,800 ohm, and signoff reads a slew
of 2.11 ns at the pin.

Fixes, in the flow of commit 8eef946:

- ``flow/set_rc.tcl`` gives the estimates the kit's maximum resistance
  (platform capacitance kept), through ``LAYER_PARASITICS_FILE``;
- the final report extracts with the kit's maximum rules, as signoff does
  at ss (``RCX_RULES`` on the finishing stage's command line, since the
  platform sets it itself);
- the ECO stage (``flow/eco.tcl``) repairs with signoff's own SPEF at ss and
  ff, so its last repair sees exactly what signoff times;
- the repair margin for setup is 0.5 ns, the gap measured between the flow's
  global-route report (-0.15 ns) and signoff (-0.65 ns) on run full-4.

Run full-5 is the first run with these fixes; its figures are in
``full-5.rst``.
