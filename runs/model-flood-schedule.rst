Flood schedule in the reference model
=====================================

The first cycle-level model of flood had one find slot beside the merge
stage. A pixel entered the find stage only when the previous pixel moved on
to the merge stage, so every pixel that needed a parent read took at least
three cycles, and a hop two more. The model gave, with the default
configuration (``model/cycle_report.py`` at the time):

==============  ================  ==================
tile            one find slot     two find slots
==============  ================  ==================
flat            6,057 (2.96)      3,075 (1.50)
ramp            8,015 (3.91)      4,362 (2.13)
natural 0 to 5  8,379 to 9,133    5,815 to 6,522
text 0 to 2     9,868 to 9,898    7,149 to 7,230
==============  ================  ==================

Figures are flood cycles for both passes, with cycles a pixel in
parentheses. With one slot, natural and text tiles missed the 8,192-cycle
tile interval (4.1 to 4.8 cycles a pixel). Most of the time went to finds
waiting for read data while the merge stage was idle: a survivor hit needs
one merge cycle, but its find took three.

The schedule was changed to two find slots. A neighbour still in flight is
forwarded instead of read, and roots that the last two merges demoted are
substituted at the merge stage's entry, so reads issued before those
writes still give the right root. A one-slot rule for ramp tiles showed a
second cost: the merge stage's own write in its first cycle took port 0 from
the next pixel's second read. With two slots that read moves to the next
cycle without stalling the pipeline.

The plateau rule was also changed in this step. Its first form measured the
growth over ``delta`` levels by the last change alone, and marked 37
regions a pass on a ramp, so the 160-cycle fitter stalled flood for 1,258
cycles. Keeping the previous plateau's length (``plen``) lets the rule see
when the window reaches past the previous plateau, and a ramp now gives no
region, as it should.

Not checked by this run: the RTL (the model alone was run), and timing.
