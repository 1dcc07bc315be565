Design review
=============

The plan was reviewed twice against the requirements by working concrete
cases through it. Each finding below is kept with the fix now in the
specification and the test or run that covers it. A row stays open until
that test or run has passed on the design; the last column says which.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Pixel (5,5) with left and down neighbours in component A and the up
       neighbour in B finds roots A, B, A, and A is merged twice.
     - serious
     - The merge stage drops duplicate roots after substitution, so each
       distinct root merges once.
     - Model test ``test_pixel_with_repeated_root`` (passes). Bench run
       ``review`` (passes on the RTL).
   * - R2
     - On a ramp, a pixel writes its half of a parent word while the next
       pixel reads its up neighbour from the same word, which the macro
       leaves undefined.
     - serious
     - A find lane whose word is written on port 0 in that cycle does not
       take port 1, and reads use port 0 only when nothing is written. The
       same rule holds for the histogram and record macros.
     - Assertions in the dual-port wrappers, exercised by the ramp tiles
       of the workload and review runs (silent on the RTL).
   * - R3
     - The last pixel of a level joins A after stability has read A, so A
       is judged one pixel short.
     - serious
     - Stability no longer reads records. The plateau test runs in flood at
       a record's first touch, on the record as it was during the plateau.
     - Model region check ``test_regions_are_components`` (passes). Bench
       run ``review`` (passes on the RTL).
   * - R4
     - Flood writes a whole record back and loses a history update that
       stability made in between.
     - serious
     - Byte masks: flood never writes byte 14 after allocation, stability
       writes only byte 14. A flood read that would race a stability write
       holds the drain for a cycle.
     - Bench run ``review`` (growth on consecutive levels with a union
       after a close; passes on the RTL).
   * - R5
     - A component touched in consecutive levels is missed because its
       flag from the earlier level is still set.
     - serious
     - Two touched sets alternate by level. Flood waits at a close only
       until the older set is drained.
     - Bench workload: every trailer's cycle count equals the model's
       (passes on the RTL).
   * - R6
     - A configuration write lands while the core samples the bus, which
       can then hold a value never written.
     - serious
     - Held bus, toggle, staging copy and acknowledge. A further
       configuration write waits for the acknowledge. Staged values apply
       at flood's next tile start.
     - Bench runs ``config`` at two clock phases (pass on the RTL).
   * - R7
     - After an even number of writes a core reset alone leaves the core on
       defaults while APB reads back the written values.
     - serious
     - Each reset of either domain raises a reload request.
     - Bench runs ``reset_core`` and ``reset_apb`` (pass on the RTL).
   * - R8
     - The 257th component of a checkerboard is marked processed without a
       parent entry, and later finds read a stale entry.
     - serious
     - An overflowing pixel sets the overflow bit, joins nothing and stays
       unprocessed.
     - Model test ``test_checkerboard_overflows`` (passes). Bench run
       ``overflow`` from random memory contents (passes on the RTL;
       gate simulation not run yet).
   * - R9
     - The last level of a pass never closes, and a flat tile sends
       nothing at all.
     - serious
     - The end of a pass tests the last component, the touched sets are
       cleared before the next pass, and every tile ends with a trailer.
     - Model test ``test_flat_tile_sends_trailer_only`` (passes). Flat
       tiles in the bench workload (pass on the RTL).
   * - R10
     - Every non-root neighbour needs two reads, so two passes cannot fit
       in 8,192 cycles.
     - serious
     - Two find slots beside the merge stage, forwarding of pixels in
       flight, substitution over the last two merges, hops in the data
       cycle. The model gives at most 3.53 cycles a pixel on the standard
       flat, ramp, natural and text tiles.
     - Model test ``test_cycles_within_tile_interval`` and
       ``model/cycle_report.py`` (pass). Bench ``FIGURE tile_cycles 5697``
       on the RTL (goal 8,192); not yet on a final netlist.
   * - R11
     - Mirrored images and lists put the unused port's pins on the core's
       south edge, where they cannot be tied.
     - serious
     - The south macro row is raised by two row heights, and the floorplan
       script checks that every macro signal pin has an open side.
     - Floorplan check script in CI: every macro pin has an open side in
       runs ci-place-1 and full-1. Tie cells not yet checked after routing.
   * - R12
     - The fitter needs about 155 cycles a region, and a burst of marks at
       one close stalls flood.
     - minor
     - The fitter is fixed at 160 cycles a region and the model counts
       every stall on the snapshot buffer.
     - Bench run ``burst`` (passes on the RTL).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A 10x10 square at gray 50 on 200 is never evaluated again after
       level 50 and is lost, or reported with the whole tile's sums.
     - serious
     - The plateau rule tests a record at its first touch in a new level,
       using the levels elapsed since its plateau started, and reports the
       record as it was then.
     - Model test ``test_square_is_stable`` (passes). Bench run ``review``
       (passes on the RTL).
   * - S2
     - Six fraction bits in the centroid make the variance of a thin
       stroke at column 31 read 0.96 instead of 0.045.
     - serious
     - Twelve fraction bits for the centroids and moments, negative
       variances clamped at zero. The fitter stays at 160 cycles.
     - Model test ``test_edge_stroke_variance`` (passes). Bench run
       ``review`` (passes on the RTL).
   * - S3
     - The stack entry of a component that lost a union is still evaluated
       at the close, or evaluated twice when its record is reused.
     - serious
     - Freeing a record clears its flags in both touched sets, and
       stability drains flags, not entries, so a freed record is never
       drained. A newborn is not flagged in its birth level.
     - Model region check (passes). Bench workload and ``review`` (pass on the RTL).
   * - S4
     - 36 separate dots at one level overflow a 32-entry stack, so four of
       them miss their evaluation.
     - serious
     - The touched sets hold a flag for every one of the 256 records and
       are drained by a find-first-one, so they cannot overflow.
     - Model test ``test_many_dots_all_reported`` (passes). Bench run
       ``review`` (passes on the RTL).
   * - S5
     - Marks from several successive closes pile up in a snapshot buffer
       sized for one close, and flood stalls for thousands of cycles.
     - serious
     - The buffer holds eight snapshots and every stall is counted by the
       model, so the bench compares the cycle count of such a tile. The
       model's largest backlog on the standard tiles is three; 36 marks at
       one close reach seven and cost 3,112 cycles, within the interval.
     - Bench run ``burst`` (passes on the RTL).

Review of ECO 1
---------------

ECO 1 holds the status word through a core reset and repeats it after the
release (see the clocking description). Before its layout work, the change
was reviewed from the requirements, the clocking description and the RTL
patch alone. The review worked through the assertion and release of each
reset in each cycle of the status and configuration transfers, both
resets together, power-on from unknown values, and a first synchronizer
sample that goes metastable, by reasoning and in a simulation of its own.
It found no serious fault. A word sent before a core reset of 240 ns
reached STATUS one to three times in 12,000 simulated resets, and was
never copied while it changed. The review saw a first form of the patch in
which ``status_armed`` was cleared by the reset. The patch now holds its
complement, ``status_repeat``, which the reset sets, so that the ECO's new
registers at 0 give the base's behaviour. The logic is the same.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - ``presetn`` falls within a setup time of the first ``clk`` edge after
       a core reset's release. The new synchronizer clears its output
       asynchronously, so some bits of the word repeat and others load,
       and after its release the APB side shows a mix of two counts for
       one round trip.
     - minor
     - None in the RTL. The case is listed under reset races. A fix would
       need a synchronizer whose assertion is also synchronous, and a
       longer overlap at power-on.
     - No run can show it in RTL simulation. The crossing is checked by
       signoff's crossings check on both revisions.
   * - T2
     - The minimum reset length was derived from the wrong events. The
       first miss is the core's acknowledge synchronizer taking a stale
       acknowledge after the release, which loses the first new word for
       resets shorter than 135 ns.
     - minor
     - Derivation rewritten: 160 ns for the last acknowledge against
       25.6 ns after the release gives 135 ns. The required 240 ns stands.
     - The reset sweep asserts every core reset for 240 ns. No run of the
       project varies the length. The review's simulation (words lost at
       128 to 136 ns, none from 138 ns) is not kept.
   * - T3
     - A core reset can let two configuration writes complete, not one,
       when it asserts as a write completes.
     - minor
     - Superseded: a configuration write no longer waits for the core, so
       every write completes during a core reset.
     - Bench run ``reset_core``: five configuration writes during a
       5.13 us core reset, each with no wait state (fails on the RTL of
       release 1.1).
   * - T4
     - The repeated word carries the old fetch flag, so ``cfg_valid``
       returns about 0.5 us after a core reset where the text said 0.3 us.
     - minor
     - The text gives 0.5 us. The histogram clear takes 3.3 us, so no
       tile waits for it.
     - Reset sweep: the first pixel beat after every core reset is taken
       within 6 us (passes on the patched RTL).
   * - T5
     - An APB reset that falls while the last acknowledge sits in the
       core's synchronizer loses a word loaded in the next two ``clk``
       cycles, with its events. Release 1.0 behaves the same.
     - minor
     - The text says that such events can be lost.
     - Reset sweep, APB cases: STATUS is checked only against what the
       text allows. No directed run.
   * - T6
     - The text said that every crossing goes through ``mser_sync`` and
       left ``u_apb_reset_seen`` out of the table of crossings.
     - minor
     - Sentence and table updated.
     - signoff's crossings check on both revisions.

Review of release 1.2
---------------------

Release 1.2 lets a configuration write complete while a change is still on
its way to the core, so that software can configure the block while the
core is held in reset, and doubles the descriptor queue to 8 descriptors
(16 beats). The change was reviewed from the requirements, the
specification, the clocking description and the interface, with the RTL
of ``mser_regs`` and the queue to check the text against. The review
simulated ``mser_regs`` with its reset synchronizers in Icarus (random
writes and resets of both kinds at 78 and 25 MHz, other clock ratios,
reset sweeps, and a late first synchronizer sample), and the queue alone
under random traffic. It found no write lost, no tile with a mixed
configuration and no serious fault, and confirmed the queue at 16 beats.
Its two minor findings were in the text:

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - U1
     - With ``clk`` at 8.33 MHz and ``pclk`` at 25 MHz, a ``presetn`` pulse
       just after the APB side sends a change lets it send the defaults
       before the core has answered. The core sees the turned-back request
       in one sample only and never copies the defaults, so the staged
       configuration keeps the old values. The text allowed any ratio of
       the clocks. The send logic is that of release 1.0.
     - minor
     - The clocking description requires ``clk`` at least 1.5 times as
       fast as ``pclk``, and ``pclk`` at 1 MHz or faster, so that values
       written during a core reset reach the core before the histogram
       clear ends.
     - Not tested by a run of the project. The required clocks are 3.1
       times apart.
   * - U2
     - A write that completes in the last ``pclk`` cycle before a core
       reset is sent against the acknowledge that the reset has just
       cleared, so no request is pending at the release. Its value comes
       with the fetch, about 0.5 us after the release, where the text said
       0.3 us.
     - minor
     - The text gives both cases. ``cfg_valid`` stays low until the first
       copy, so no tile uses the old values.
     - Not tested by a run of the project.
