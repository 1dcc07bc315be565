clean-14: the base flow from a clean clone, to global route
===========================================================

Run full-8 placed and globally routed the base at 6 threads and routed it
at 8, so whether the pinned 8 threads give the same database had not been
shown. A clean clone of commit eae644a, with an empty build folder, ran
``make build/mser/stamps/grt.done`` at the Makefile's 8 threads, from
09:58 to 12:12 UTC (2 h 14 min), beside revision B stages and scratch
sessions.

Every figure that the logs print matched full-8's::

    global place   Iter: 1568, overflow: 0.193, HPWL: 2786441452
    detail place   Final HPWL 2706189.3 u
    clock tree     Balancing pass 5: 33 of 60 sinks moved, 21 undone, mean 2.965 ns
    global route   Total wirelength: 4410894 um
                   Resized 2257 instances, swapped pins on 288 instances
                   worst slack max -0.10, tns max -0.49

A dump of both global-route databases (each instance's name, master,
location and orientation, and each net's pins; 182,451 lines) is the same
line for line. Only the database files' checksums differ. So the flow
repeats at 8 threads up to global route, and a clean build reproduces
full-8's placement, tree and repair.

The detailed route was not repeated here: it would have taken 2 h 11 min
of 8 threads beside revision B's stage and signoff runs. Full-8 routed at
8 threads too. The whole chain as one ``make signoff`` from a clean clone
(about 4 h 30 min to the routed base, then the ECO, trim and revision B
stages and two signoff runs) is longer than this session could hold, and
was not run.

Stage times at 8 threads, against full-8's:

=================  ===========  ===========
stage              clean-14     full-8
=================  ===========  ===========
global place       38 min 48 s  32 min 36 s
clock tree         14 min 22 s  12 min 45 s
global route       1 h 03 min   1 h 06 min
=================  ===========  ===========
