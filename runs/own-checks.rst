Own checks: seen to fail
========================

Each of the project's own checks was run once on a bad input and failed.
The bad inputs were scratch copies outside the repository.

Four-state simulation
---------------------

``scripts/four_state.sh`` on the RTL of commit 18fe433 found a
real fault on its first run: ``desc_tlast`` was unknown from reset until the
first descriptor beat (5,655 edges), because it was bit 64 of the gated
output register, which has no reset. Commit b22a0bd gave it a flop of its
own. The run then passes:

::

    four-state: 6 outputs checked, 23412 cycles checked (17727 clk, 5685 pclk), X found: 0
    FOUR-STATE PASS

On RTL copies it failed as it should:

==========================================  ====  ==================================
copy                                        exit  result
==========================================  ====  ==================================
``desc_tvalid`` register without its reset  1     5,655 X on ``desc_tvalid``
``pix_tready`` out of the loader's reset    1     1 X, at the first checked edge
``pix_tready`` stuck at 0                   1     watchdog, 60,000 clk cycles
RTL folder that does not exist              1     ``FOUR-STATE FAIL: compile``
==========================================  ====  ==================================

Icarus takes an unknown ``if`` condition as false, so a register without a
reset is caught only when its unknown value reaches an output. No gate-level
four-state run was made.

Scan chains and shift
---------------------

``scripts/scan_chains.tcl`` and ``scripts/scan_shift.py`` were developed on
the clock-tree database of run full-1 (7,405 scan flops, chains 0 to 6 of
1,039 or 1,040 flops, chain 7 of 128). There both pass: 1,056 bits into each
chain, no mismatch, no flop out of place, 93 s in all. Copies made by
``scripts/scan_shift_fault.tcl`` failed the trace:

========  ================================================================
fault     trace result
========  ================================================================
cut       ``chain 3 is broken after ... position 399``, 636 flops on no chain
swap      chain 2 of 639 flops, 395 flops on no chain
cross     ``chain 6 runs from scan_in[6] to scan_out[7]``, a clk flop on chain 7
fork      ``chain 4 forks after ...``
enable    a flop whose SCE does not come from ``scan_en``
plain     a flop without a scan input
sync      ``chain 0 ends on ... stage1_index[5]``, which only feeds one D
========  ================================================================

A reordered chain is whole and passes the trace, so the shift simulation
was run with the good chain list on the reordered netlist: ``chain 2
position 100 ... holds 0, expected 1``, 2 flops misplaced, exit 1. The cut
netlist failed it with 1,697 mismatches. The simulation uses no delays, so
it says nothing about hold in shift.

Clock skew
----------

``scripts/clock_skew.tcl`` on the clock-tree database of run full-1 read
1,771 ps of skew on ``clk`` at ss against 300 ps, and failed. With the limit
raised to 2,000 ps it passed on a good copy (1,941 ps) and failed on a copy
whose leaf buffer ``clkbuf_leaf_376_clk_regs`` was made a ``clkbuf_1``
(5,401 ps). It also fails on a placed database without a tree, on a SPEF
from another database (2,531 clock nets without parasitics), and on a
missing database, SPEF, corner or view.

Scheduled clock pins are listed in ``flow/clock_offsets.txt`` with a
window for their offset from the mean of their clock's other registers.
On the routed database of run full-8, which has no offset yet, both
``u_parent.u_sram`` pins fell outside the window of 0.4 to 1.5 ns and the
check failed on them::

    FAIL: scheduled pin u_parent.u_sram/clk0 is 0.173 ns from the mean of clk, outside 0.4 to 1.5 ns
    FAIL: scheduled pin u_parent.u_sram/clk1 is -0.235 ns from the mean of clk, outside 0.4 to 1.5 ns

Floorplan check
---------------

``scripts/check_floorplan.tcl`` failed on the placed database of run full-1,
whose macro top edges lay 4.78 um off the 6.9 um grid, and passes on the
placement of run full-2.

Unit cell count
---------------

``scripts/unit_cells.sh`` on the frozen RTL prints the unit counts that
``doc/plan.rst`` gives under Size and exits 0 (69 s). On RTL copies it failed as
it should:

=========================================  ====  ==========================================
copy                                       exit  result
=========================================  ====  ==========================================
``rtl/mser_ellipse.v`` left out            1     ``unknown module 'mser_ellipse'``,
                                                 ``UNIT CELLS FAIL: yosys``
``mser_ellipse`` renamed ``mser_fitter``   1     ``UNIT CELLS FAIL: no cells for
                                                 mser_ellipse``
=========================================  ====  ==========================================

Hand-off views
--------------

``scripts/check_views.tcl`` passes on the hand-off views of run full-4 at
ss and ff, each with the functional and the shift SDC, in under a second
a session. The smallest margin is ``desc_tready`` at ss:

::

    ok:   desc_tready  in  clk  budget  6.40 ns of 12.82, setup slack +0.218 ns (desc_tready) hold slack +1.516 ns (desc_tready)
    check_views: passed, slow corner, constraints/mser_func.sdc, /var/cache/mser-build/full4/handoff

On scratch copies of those views it failed as it should:

.. list-table::
   :header-rows: 1
   :widths: 40 6 54

   * - copy
     - exit
     - result
   * - LEF with ``pix_tvalid`` moved to the south edge and ``desc_tlast``
       renamed ``desc_last``
     - 1
     - ``LEF pin pix_tvalid is on the south edge, doc/interface.rst says
       west``, no pin ``desc_tlast``, and ``desc_last`` not in the table
   * - slow Liberty with 0.5 ns more setup on ``desc_tready``
     - 1
     - setup slack -0.282 ns on ``desc_tready`` in functional mode, a pass
       in shift
   * - folder without ``mser_fast.lib``
     - 1
     - ``cannot read .../mser_fast.lib``, cannot run
   * - slow Liberty without the clock tree arcs of ``clk``
     - 1
     - ``Liberty pin clk has no clock tree insertion delay``, cannot run
   * - port table of commit ecbcc77, which has no edge column
     - 1
     - ``the port table of doc/interface.rst has no 'edge' column``, cannot
       run

Run through the ``views-check`` recipe, each of the bad folders made it
fail. The netlist, SPEF, GDS and ``6_final.sdc`` of the
hand-off are not read by the check.

ECO patch
---------

``scripts/eco_patch.py`` was run on two scratch copies of run full-4's
``6_final.v`` against the revision B synthesized netlist, with the same
arguments as the good run. Both stopped with exit 1:

=============================================  =========================================================
copy                                           result
=============================================  =========================================================
``_53412_`` changed from ``nor2_1`` to         220 compare points differ from the base with the new
``nand2_1`` (area compare of the merge loop)   registers at 0 and are not declared as changed, first
                                               ``u_flood.alloc[0]``
``_53412_`` given a cell that does not exist   ``_53412_ is a sky130_fd_sc_hd__nor2_7, which is in no
                                               Liberty file``
=============================================  =========================================================

On the good copy it found a patch of 76 gates and 4 registers that equals
revision B at all 8,625 compare points on three sets of 8,192 patterns.
The simulation is no proof, which is left to signoff's ``equiv``.

Status events across a core reset
---------------------------------

``make status-reset`` (``tb/status_reset_tb.v`` in Icarus, 0.9 s) sends a
framing error into the block, waits for the status word that carries it,
pulls ``rst_n`` low for 240 ns at a set delay after that send, and reads
STATUS over APB 2 us later. The bench was written from the interface and
clocking documents. It reads two internal signals to find the send
(``u_regs.status_request`` and ``u_regs.message_framing``) and drives
none. On the frozen RTL both controls pass and every short delay fails,
as the difference from the specification in the README predicts::

    PASS no_reset
    FAIL reset_20ns: STATUS reads 00000000, framing bit clear, core reset 20 ns after the send
    FAIL reset_40ns: STATUS reads 00000000, framing bit clear, core reset 40 ns after the send
    FAIL reset_60ns: STATUS reads 00000000, framing bit clear, core reset 60 ns after the send
    FAIL reset_80ns: STATUS reads 00000000, framing bit clear, core reset 80 ns after the send
    PASS reset_400ns
    status_reset: 2 passed, 4 failed, 6 cases
    STATUS-RESET FAIL

The failing cases stay in, and the row ``status_reset`` in
``signoff/pending`` lists them. Revision B's RTL gives the same result.
On scratch copies of the bench, the check also failed when the final read
went to address 0x018 instead of STATUS (all six cases fail, the controls
included), when ``rst_n`` was never released (time-out at the first case)
and with no ``iverilog`` on the path. With only the two controls it
passed. A sweep of the delay from 84 to 200 ns in 4 ns steps failed up to
112 ns, passed at 116, failed at 120 and 124 ns and passed from 128 ns on,
as the ``pclk`` phase of each case moves.

Twin bench for mutant survivors
-------------------------------

The survivors of the mutant check were judged with a scratch twin of
``tb/mser_tb.v``, which drives the real ``mser`` and a hand-mutated copy
from the same inputs and compares every output at both edges of both
clocks (``runs/mutant-survivors.rst``). With an unmutated copy it found no
difference in the 11 runs when both copies start from all ones. From two
random starts it found differences in ``desc_tdata`` while ``desc_tvalid``
is low, which is why the twin starts from all ones. On the ``older``
inversion at ``blocked[lane]`` in ``u_keep_issue``, a mutant that does
reach the outputs, it failed as it should in 10 of the 11 runs (39,597 to
349,466 differing compares a run, none in burst). No directed test was
added to the bench, so there is no new bench test to see fail.

Mutant twins
------------

``make mutant-twins`` (``scripts/mutant_twins.py`` with
``tb/mser_twin_tb.v``) passes on commit 78f296e in 117 s. Mutants 1 and 30
show no output difference in any of the 11 runs, and the control differs in
10 of them::

    mutant_1  same    all 11 runs      3110036            0    28618  0 runs differ
    mutant_30 same    all 11 runs      3110036            0    29544  0 runs differ
    control   differ  all 11 runs      3110036      1119364   372105  10 runs differ
    MUTANT TWINS PASS

To see it fail we added the same stuck term in all three instances of
``mser_flood_issue`` to a scratch copy of the list, declared as ``same``,
beside the three committed mutants, and ran
``make mutant-twins MUTANT_TWINS=build/scratch/bad/twins.txt``. It failed
with make's exit 2 in 178 s. Every run of the scratch mutant differs, the
first time at ``pix_tready`` 108,053 ns into the workload run::

    mutant_30_all same    +test=workload                                 408535       363552   122734  FAIL outputs differ
    mutant_30_all same    all 11 runs                                   3110036      2088271   525262  11 runs differ
      mutant_30_all: outputs differ in 11 runs, 2088271 compares
    MUTANT TWINS FAIL: 1 problem

Other scratch inputs made it fail as well, each with exit 1:

=============================================  ==================================================
input                                          result
=============================================  ==================================================
the committed list with the control declared   ``no control``, before any build
``same``
mutant 30's patch with a context line changed  ``does not apply``, 1 of 2 hunks failed
``--timeout 2`` on mutant 1 and the control    ``time-out after 2 s`` in 20 of 22 runs
an unmutated copy (a comment changed),         no output difference in 11 runs, but the probe
declared ``same``, beside the control          ``never differs``
no ``verilator`` on the path                   ``missing tool verilator``
only ``/usr/bin`` on the path, which has       ``Verilator build failed``, because 5.032 does
Verilator 5.032                                not support the UDP table of the kit's clock gate
=============================================  ==================================================

The first version of the check found two faults of its own. It compared at
the edge itself, and mutants 1 and 30 both showed 7 to 55 differences a run,
all on ``apb_prdata`` at ``pclk`` rising edges and equal in the two mutants.
At the edge Verilator can run the compare after one copy's read data has
followed a register write and before the other's has, so the compare now
waits 1 ps after the edge. That
version also kept the copy's assertions, and every control run stopped on
the parent RAM's assertion with exit 1 (in workload at 44.6 us), which the
check reported as a failure of each run. With the unmutated copy above and
the random start of ``reset_both`` left to each copy, the final version
finds 22,679 differences, the first on ``desc_tdata`` at the end of the
power-on reset, which is why both copies start from all ones. The check runs in Verilator
only, and no four-state run of the twin was made.
