=======================================
Placement at the trial and 54% outlines
=======================================

The first placement of the full RTL used the plan's trial outline of
320 x 150 um (commit 61dc7e5). It placed 56,612 cells with worst setup slack
of -4.0 ps at the slow corner in ``func`` (clock ideal, 30 ps uncertainty,
scan flops in), but the floorplan check failed on utilization: 58.4% against
the 54% of the specification. Global route left 2,954 tracks of overflow on
2,874 gcell edges, 2,290 of them on M6, in two places: over the low half of
staging bank 2, east of the sensor, and over the map cache north of the
sensor. That is the crossing of review finding 9. Moving banks 2 and 3 a
channel further east made it worse (5,980 tracks) and was taken back.

The cell and tap area placed was 26,857 um2, so 54% needs a core of about
49,700 um2. With the width 2.1 times the height, the die became 330 x 157 um
(commit 893166e). Every macro, the sensor and the pins moved with it, since
the floorplan script derives them from the die.

============================= ============ ============
Figure                        320 x 150    330 x 157
============================= ============ ============
utilization (cells, taps,     58.4%        54.1%
macros over the core)
placed cells                  56,612       56,295
worst setup slack, placed     -4.0 ps      -57.7 ps
global route overflow         2,954        1,162
slack with route parasitics   -74.8 ps     -145.6 ps
============================= ============ ============

Overflow fell by 60%, but the longer wires cost 54 ps at placement. The one
violating path at the larger outline runs from the map port's fill set
register through the pin query over every entry into the lookup pipeline's
way register; it is being shortened in the RTL. The remaining overflow is
still on M6 over the staging and map banks, so detailed routing waits for
both.

The layout at the 54% outline after placement (runs/congestion.png shows it) and the
global router's congestion markers over it (runs/congestion.png) were drawn
by flow/picture.tcl at 0.5 um a pixel from the global route's DEF.

The violating path was not the pin query itself, which already ended in a
register, but the 8-bit compare of the fill's set with the set of the hit in
the compare stage, which fed the victim choice. That compare is now
registered a cycle early beside the pin query (commit ea388da), since the
fill's set cannot change between the two cycles. Placed worst setup slack
went from -57.7 to +49.4 ps with no negative slack left; the next paths are
the tag read and compare (+49 to +61 ps) and the egress's in-flight count
from ``eng_data_tready`` (+64 ps). Placed cells: 56,460, utilization 53.9%.
