clean-16: make signoff from an empty build folder
=================================================

Run clean-16 is ``make -j2 -k signoff`` in a clean clone of commit c9178dc
with an empty build folder: the flow of the base, its ECO and trim
stages, revision B's ECO and trim stages, both ECO 1 stages, the four
whole signoff runs and every level's own checks. The clone and its build
folder sit in the machine's cache folder, so that a later session can
resume the same command on the same commit. Nothing in the build folder
was copied, renamed or touched by hand, and no stage ran outside that
command.

The run started at 06:40:32 UTC. It was pinned to eight of the fifteen
cores (``taskset -c 0-7``), because the release runs of the ECO 1 levels
and the hand-off views ran beside it on the other seven. Every stage pins
its own thread count (8), so the pinning changes its time, not its
result.

Stages finished, by the time of each stamp:

==========================================  ========  ===============
stage (make's stamp)                        finished  wall time
==========================================  ========  ===============
revision B's patched sources, synthesis     06:42:53  2 min 21 s
ECO 1's patched sources, synthesis (base)   06:43:00  2 min 28 s
base synthesis (``synth.done``)             06:45:21  4 min 49 s
ECO 1's synthesis on revision B             06:45:20  4 min 48 s
floorplan                                   06:46:08  47 s
global placement (``place_gp.done``)        07:14:26  28 min 18 s
detailed placement (``place.done``)         07:20:18  5 min 52 s
clock tree (``cts.done``)                   07:29:00  8 min 42 s
global route (``grt.done``)                 08:34:31  36 min 59 s, not
                                                      counting the pause
==========================================  ========  ===============

The three patched copies were synthesized beside the base's synthesis
(``make -j2``). Global placement printed the same figures as the build of
release 1.0 (``Iter: 1568, overflow: 0.193, HPWL: 2786441452`` and a
total routing overflow of 580.4151), and so did the clock tree's report.

The global route was paused from 07:44:29 to 08:13:01 (SIGSTOP and
SIGCONT to the run's process group), so that the release run rel-16rb2
had an otherwise idle machine (``runs/release-16.rst``). When the last
commit of this session was made, the run was in the base's detailed
route. A stop of the session ends it there.

Not reached: the base's detailed route and finishing, its ECO and trim
stages, revision B's ECO and trim stages, both ECO 1 stages, the four
whole signoff runs with the record check against ``runs/signoff.csv``,
and the own checks of every level. The stop of the session ended the run,
and the machine's cache folder, clone and build folder included, was gone
when the next session began, so clean-16 could not resume. Release 1.2
changed the RTL, and its layout run full-17 (``runs/full-17.rst``) started
from an empty build folder in a clean clone.
