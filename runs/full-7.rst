full-7: the flow again from a clean clone, and two ECO stages on it
====================================================================

Run full-7 built the routed database again, since no build folder was
left from earlier runs. A clean clone of commit c00e784 with an empty
build folder ran ``make build/mser/stamps/eco_parasitics.done`` at 8
threads: synthesis to GDS and signoff's parasitics for the ECO stage.

=====================  ========  ==================================
stage                  ended     notes
=====================  ========  ==================================
start                  19:50
synthesis, floorplan   19:52
global placement       20:03
detailed placement     20:06
clock tree             20:11
global route           20:30
detailed route, fill   22:05     detailed route 1 h 34 min
final report, GDS      22:09
signoff's parasitics   22:13     2 h 23 min in all
=====================  ========  ==================================

The ECO stage's first report on this database reads exactly what it read
on run full-6's: -0.663 ns of setup, -71.771 ns of TNS, +0.088 ns of hold
and 121 slew, capacitance and fanout misses. The flow has now repeated
three times at 8 threads (full-5, full-6, full-7).

The ECO stages that followed in the same clone, after ``git pull``, are in
``runs/eco-8.rst``. The flow stages did not run again there, because
their digests did not change. So the whole chain was not one command from
a clean clone in this run, but two commands in one clone.
