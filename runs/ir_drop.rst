===============
Static IR drop
===============

The rebuild of commit 5121f41 with the first grid gave the same drop as the
clean rebuild before it, at 125.4 mW on the workload (101.7 mW in the
macros)::

  fail drop/VDD: 6.9421 % (at most 2), 48.6 mV at u_descriptor_queue.u_queue_high.u_macro (323.59, 137.904)
  fail drop/VSS: 9.3046 % (at most 2), 65.1 mV at u_descriptor_queue.u_queue_high.u_macro (323.59, 137.52)

Diagnosis
=========

The first grid had one M7, M8 and M9 strap of each net every 50 um, under
the bump columns and rows only. To see where the 48.6 mV went, we ran the
sign-off's own drop analysis again on its database and power, each time
with the layers above a level made ideal (resistance near zero). What each
step takes away is the drop in those layers. Each column of the grid adds
to the one before it:

=============================== =========== =========== =========== ===========
Drop on VDD in                  first grid  new M7 to   SRAM M5     SRAM M7
                                            M9          straps      straps
=============================== =========== =========== =========== ===========
M8, M9 and their vias           0.5 mV      1.7 mV      1.7 mV      \-
M7, V6 and V7                   31.5 mV     2.4 mV      3.1 mV      \-
M5, V5 and M6                   13.0 mV     8.5 mV      6.1 mV      \-
below M5                        3.6 mV      4.0 mV      3.6 mV      \-
total                           48.6 mV     16.6 mV     14.5 mV     7.0 mV
=============================== =========== =========== =========== ===========

With the first grid nearly all of it was in M7: current ran up to 25 um
along the M6 straps to the one M7 strap of its net, and then up to 25 um
along that to an M8 strap under a bump row. The M8 and M9 straps themselves
cost little, because the feed points sit on them. The bump map was not the
cause. The north-east corner is 42 um from its nearest ``VDD`` bump, against
35 um at the middle of a bump square, and with the new mesh the worst drop
is still at the descriptor queue there, within the limit.

Fix
===

The grid is now sized from a budget (the specification, Power). M8 and M9
carry one 1.6 um strap of each net every 50/9 um, so a strap of each net
runs through every bump of that net and three lie under every pad, each
with five feed points. M7 has a pair of 0.288 um straps every 10.8 um, two
M6 pitches. Over every SRAM, its own M5 straps every 1.08 um put a via into
each M4 supply pin along its length, and its own M7 pair every 5.4 um takes
the current from M6 straight up to the mesh. The last step was needed at
the descriptor queue, a 8.36 um wide register file at the east edge, whose
current otherwise ran 10 um along M6 to the nearest core M7 strap.

=============================== ============ ============ ============ ============
Rail                            first grid   new M7 to M9 SRAM M5      SRAM M7
=============================== ============ ============ ============ ============
``VDD``                         6.94%        2.37%        2.06%        1.00%
                                (48.6 mV)    (16.6 mV)    (14.5 mV)    (7.0 mV)
``VSS``                         9.30%        2.46%        1.93%        1.72%
                                (65.1 mV)    (17.2 mV)    (13.5 mV)    (12.0 mV)
``VDD_SENSOR``, ``VSS_SENSOR``  0.24%, 0.25% \-           0.24%, 0.25% 0.24%, 0.25%
=============================== ============ ============ ============ ============

The first and the last two columns are the sign-off's ``ir`` check
(``signoff run signoff/resolver.toml --only power,ir``) on full layouts, the
runs rebuild-first-grid, grid-sram-m5 and grid-sram-m7 of the runs table;
the second is the same analysis run by hand on that step's database with
its 15 feed points a pad. The run recorded at defa89c, whose layout is
grid-sram-m7's with the clock changes, gave 1.02% (7.2 mV, at a cell beside
bank 2) and 1.72% (12.0 mV).

To relieve M6, the core's M6 straps then went from 0.288 to 0.160 um (runs,
Congestion). That alone took ``VSS`` at the descriptor queue to 1.97%, and
M7 pairs every 2.7 um over the register files brought it back to 1.78%. The
release run at 57e1962 gave 1.18% (8.2 mV) on ``VDD`` and 1.78% (12.5 mV) on
``VSS``, still worst at the descriptor queue. With only the middle strap of each pad as feed
points, as the first bump script gave, the second step read 2.79% and
2.75%. The sensor's own rails are unchanged. ``VSS`` stays higher than
``VDD`` because the bump map gives it 17 sites against 20.

The new M7 straps take about 7% of M7's tracks over the logic and 11% over
the SRAMs, against 2.6% before. The congestion of the layout is on M6
(runs, Congestion), which the grid did not change.

Drop maps
=========

One pixel is a square micron, coloured by the largest drop of the pins in
it, from blue (none) to red at 14 mV and dark red above. They were drawn by
scripts/drop_map.py from the sign-off's ``ir/NET.voltage.csv``.

============= ================================ ================================
Rail          First grid                       New grid
============= ================================ ================================
``VDD``       .. image:: ir_vdd_before.png     .. image:: ir_vdd_after.png
``VSS``       .. image:: ir_vss_before.png     .. image:: ir_vss_after.png
============= ================================ ================================

Release 1.1
===========

Release 1.1 moved all staging banks east of the sensor and the descriptor
queue onto the highest ``VDD`` bump row, and set the core's M7 pairs every
5.4 um instead of 10.8 um (runs, Floorplan by data flow). The SRAM straps
and the M7 pairs over the macros follow each macro's place, since they are
drawn per macro; the bump feed points and the sensor's own rails did not
move. A release candidate read 1.26% (8.81 mV) on ``VDD`` at the
queue's SRAM clock buffer, which sat in the 4 um row stubs of the queue's
channel, fed along 3 um of the 18 nm rails from one M5 pair; with those
buffers past the macro's end the release run gave 0.94% (6.56 mV) on
``VDD`` and 1.30% (9.1 mV) on ``VSS``, against 1.18% and 1.78% for 1.0
(runs, Release 1.1 run, where the drop maps of both releases stand side by
side).
