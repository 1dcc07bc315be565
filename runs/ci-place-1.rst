ci-place-1: first placement of the full RTL
===========================================

The first ``make ci-place`` on the full RTL (commit 43fbeba, core
2,674.90 x 2,059.04 um sized for 0.45 mm2 of cells) reached global
placement and failed the floorplan check on utilization:

::

    FAIL: utilization 51.1 % (cells 0.603 mm2, macros 2.214 mm2, target 48 %,
          allowed 40 to 49)
    ok:   every macro pin has an open side
    ok:   all 7108 scan flops on 8 chains

Synthesis gave 57,176 cells and placement 72,004 cells, against the plan's
36,000. Flood alone is about 32,500 cells: its two find slots of four
lanes, each storing a path of nine nodes, and the two 256-flag touched 
sets
with their find-first-one searches are far larger than the plan's budget.

The core was re-derived from the measured cell area (0.596 mm2 at global
placement, about 0.66 mm2 expected once routed): 2,790.36 x 2,146.08 um,
5.988 mm2 at 1.3:1. The timing-driven placement estimate was
WNS -5.85 ns, TNS -3,770 ns, worst path from flood's open touched-set
select into the touched flags.

DESC_DEPTH was then set to 20, from the first estimate of 28,500 cells
besides taps. That estimate counted the tap cells wrongly: the placed
design held 72,774 cells besides taps after the clock tree (run full-1),
so the sizing rule (nearest 36,000 placed cells) points to 8. The change waits for the next full run.

Not checked: clock tree, routing and sign-off.
