revb-18: revision B on the base of release 1.2
==============================================

Revision B's ECO stage stopped on the base of run full-17 (run revb-17):
-3.024 ns after its first route, -1.736 ns after three rounds, then
GRT-0116 in round 4 and no database. These runs read why and change the
stage. All ran in full-17's clone and build folder.

The worst path
--------------

A probe ran the stage's own script up to its first detailed route on
full-17's final database (commit 512d3d7's stage, cores 12 to 14), then
extracted with signoff's rules and reported the worst paths at ss. Every
one of the 60 worst endpoints is in flood's merge logic (``alloc``,
``merge_root``, ``merge_step``), and all start at the record RAMs' read
registers::

    3.97   u_rec3.p1_rdata[10]$_DFFE_PP_/CLK
    4.80   u_rec3.p1_rdata[10]$_DFFE_PP_/Q
    6.18   place25758/X (buf_4, 170 fF)              base buffers on the birth bit
    6.88   revb_input_buffer_430006/X (buf_2)
    7.38   revb_13/Y (inv_1)                         birth compare
    9.20   revb_44/Y (o311ai_4)
   12.00   revb_47/Y (a21boi_4, 80 fF)               three gates and four wire buffers
   12.80   place19977/X (clkbuf_4)                   base from here
   18.33   u_flood.alloc[83]$_DFF_PN0_/D             required 15.31, slack -3.02

The capture clock arrives at 3.11 ns, 0.86 ns before the launch clock (the
base's clock skew of 870 ps). The birth bits sit by the record RAMs near
(2,050, 1,650) um and the win signal's load ``place19977`` at (1,186,
1,232) um, about 1,280 um apart, and the new logic takes 7.2 ns of that
distance where release 1.0's took 4.4 ns (``runs/revb-15.rst``). The base
logic behind the win signal takes another 6.3 ns. After the stage's
first repair, placement estimates read -0.13 ns at worst; the extraction
of the route read -3.02 ns. The survivor-birth inputs of the
compare were wired to a copy of the signal behind a base hold buffer
(``hold29968``, dlygate4sd3_1, 1.2 to 1.3 ns at ss), which was the nearest
copy to the new gates.

revb-18a: inputs before hold buffers, and congestion allowed
------------------------------------------------------------

Commit 92650c2: a patch input no longer takes the output of a delay cell
while another copy of its signal is driven, and the rounds' incremental
global route allows congestion, so that an overflow leaves the stage
running. ``make revb``, 01:02 to 02:00 UTC.

=====================  ===================  ===================
after                  revb-17              revb-18a
=====================  ===================  ===================
first route            -3.024 ns, 87 cells  -2.719 ns, 85 cells
merge loop, birth      -0.282 ns            -0.022 ns
merge loop, area       1.782 ns             1.817 ns
round 2's route        -1.902 ns            -2.159 ns
round 3's route        -1.736 ns            -1.616 ns
round 4                GRT-0116             routed
=====================  ===================  ===================

The stage then stopped on its own limit::

    [INFO FLW-3720] 95 cells added, 37 resized, 21 moved, 6 removed.
    [ERROR FLW-3721] 153 cells added, resized or moved, more than 150.

The rounds had counted added and resized cells against 140, not the base
cells that a wider size pushes to another site, so round 4 ran with 130
counted and 21 moves uncounted.

revb-18b: moves counted
-----------------------

Commit f25c232: the rounds stop when added, resized and moved cells reach
140, and the sizing of base gates takes half of what is left, because a
sized gate that does not fit moves as well. ``make revb``, from 02:10 UTC.

The machine stopped at about 02:40 UTC while the stage ran. That ended the
run and emptied the build cache, so revb-18b has no result.

Cause and what is left
----------------------

Revision B's birth compare spans 1,280 um between the record RAMs and the
merge logic, against the clock skew, and ahead of 6.3 ns of base logic.
The stage's repairs judge the new nets by placement estimates that read
about 2.9 ns better than the extraction, and its budget of 150 cells ends before
the rounds on extracted parasitics catch up. Neither change above reaches
the cause. What would: a placement of the compare beside the birth bits
with one buffered wire to the merge logic, and repair on parasitics that
match the extraction.
