===============
Release 1.7 run
===============

Release 1.7 adds extent invalidation (opcode 6), which drops one extent's
cached map entry in order with the writes and trims to that extent. The
pins and the outline are release 1.4's, as in 1.6, and the layout is a
full-layer revision. The flow also changes: the route stage's hold repair
keeps to the ends under its margin, global placement keeps the passage
between the staging banks and the map cache half full, and the spare grid
keeps at least 72 clusters. The bench gains two runs for invalidates and
predicts hit or miss for every decided lookup.

Runs named here:

- **R1.6**, **F1.6**, **C1.6**: release 1.6's release runs (runs, Release
  1.6 run).
- **T1.7** to **T9.7**: trial builds in the working tree, ``make final
  TOOL_THREADS=8`` into folders of their own, each with its trial route
  (Builds, below). **S5.7** and **S6.7**: ``signoff run --only`` with the
  layout, power and timing groups on T5.7 and T6.7.
- **H0** to **H3**: the hold-repair builds on release 1.6's sources (runs,
  Hold buffers of the route stage).

Attribution
===========

Cells and area of the change
----------------------------

The flow's flat synthesis of the 1.7 sources gives 51,600 cells and
24,909.4 um2 at the layout's 909 ps, against 50,991 and 24,785.2 um2 for
1.6 (macros included in both, so the difference is standard cells): 609
cells and 124.2 um2 more, 167 of the cells registers. The flat netlist
merges logic across units, so the share of each unit comes from a
synthesis that keeps every module (``make report-unit-cells``, with
``UNIT_RTL`` naming 1.6's sources for the left columns):

======================= ======== ======== ======== ======== ======== ========
Unit                    1.6      1.6 um2  1.7      1.7 um2  cells    um2
======================= ======== ======== ======== ======== ======== ========
overlap table           18,907   3,155.51 19,120   3,192.45 +213     +36.94
configuration registers 1,781    247.27   2,248    318.24   +467     +70.97
issue stage             5,898    870.54   6,342    904.63   +444     +34.09
map port                3,046    598.19   3,114    598.98   +68      +0.79
lookup pipeline         1,627    215.61   1,652    216.91   +25      +1.30
command ingress         210      33.14    220      34.55    +10      +1.41
other units             20,716   3,151.68 20,885   3,162.56 +169     +10.88
total                   52,185   8,271.94 53,581   8,428.32 +1,396   +156.38
======================= ======== ======== ======== ======== ======== ========

The configuration registers hold the new logic's registers: four answer
slots with their command_id, the order of the markers and
``INVALIDATE_COUNT``. The overlap table gains an invalidate bit per entry
and the released command's fetch. The issue stage's own change is one more
term on its insert, so its 444 cells are the synthesis's timing-driven
sizing moving with the rest, as are the 169 cells of the units that did not
change. The figures were taken on the final sources (commit f9dbaeb). The
first version of the answer path read the command_id of every entry through
a new 16-bit read port and put 2,138 cells into the overlap table, which
the answer slots removed (Builds, below).

Match and insert timing
-----------------------

``make report-overlap-paths`` gives the worst placed path at the slow
corner from the command port register into each group of ends, at the
layout's 909 ps:

==================== ============= ============= =============
Ends                 1.6 (R1.6)    1.7 (T2.7)    1.7 (T9.7)
==================== ============= ============= =============
overlap entries      +112.0 ps     +139.0 ps     +118.9 ps
lookup stage         +148.0 ps     +216.4 ps     +134.3 ps
issue stage          +168.1 ps     +202.8 ps     +162.6 ps
map cache banks      +246.3 ps     +247.3 ps     +225.6 ps
==================== ============= ============= =============

The new kind adds one opcode compare to the insert and the slot check for
invalidates, and the tail match itself is unchanged, so the paths keep
their slack within the spread of placements.

Predictions
-----------

Written from the trial builds before the release runs:

======================================= ===================================================
Item                                    Prediction
======================================= ===================================================
standard-cell area                      about 10,650 um2 (T6.7 and T8.7: 10,648.6 and
                                        10,648.2), against the limit of 10,568.8 + 124.2 =
                                        10,692.9 um2
power at TT, workload, 1.0 GHz          93.9 mW (S6.7: 93.92 mW), that is the change's
                                        share of +0.35 mW: +0.18 mW in the 167 new
                                        registers and +0.30 mW of clock tree less 0.09 mW
                                        of hold buffers
hold buffers                            about 1,400 (T6.7 to T9.7: 1,379 to 1,391)
overflow, trial / after the tree        1 to 8 / 16 to 37 (T5.7 to T9.7); the after-tree
                                        limit of 20 may be missed
SRAM clocks within 10 ps at SS          15 to 20 of 20 (S5.7 16, S6.7 15; T8.7 and T9.7
                                        all 20 within 10 ps at the global route)
setup at SS, 1.0 / 1.1 GHz              about +0.10 / +0.01 ns
======================================= ===================================================

Builds
======

Each trial build went through the whole flow at 8 threads. Hold buffers
are those of the tree stage, the global route and the pass after detailed
routing. Overflow is in tracks, at the trial route after placement and
after the tree. The setup slack is the flow's own figure at the layout's
909 ps.

======= ================================================ ================== ========= ======== ========
Build   Change on the one before                         hold buffers       overflow  setup at spare
                                                                            trial /   909 ps   clusters
                                                                            after     (ps)
                                                                            tree
======= ================================================ ================== ========= ======== ========
T1.7    invalidate RTL, command_id through a new 16-bit  1,132 / 858 / 395  5 / 75    +6.2     62
        read port of the overlap table
T2.7    command_id kept in the invalidate's map entry    1,249 / 515 / 327  4 / 48    +24.5    71
        field instead of a read port
T3.7    50% density limit on the passage                 982 / 967 / 895    17 / 69   +8.3     69
T4.7    answer slots taken at acceptance, the slot       1,001 / 723 / 569  3 / 23    +15.7    71
        number in the mask field; passage limit off
T5.7    passage limit on again                           1,217 / 744 / 306  1 / 17    +16.5    68
T6.7    clock gates on the answer slots and the count;   1,193 / 90 / 96    1 / 16    -0.4     71
        hold repair of the missed ends alone (H3)
T7.7    spare dense ratio 1.4 instead of 1.5             same as T6.7       1 / 16    -0.4     71
T8.7    ratio 1.5 again, at least 72 spare clusters      1,225 / 102 / 64   3 / 17    -3.6     72
T9.7    the marker's drop registered in the map port     875 / 57 / 456     8 / 37    +31.1    72
======= ================================================ ================== ========= ======== ========

T3.7's first try stopped in detailed placement, because the density limit
is a blockage and the taps and spares under it are fixed. The limit now
steers global placement alone and goes before detailed placement, and the
spare placement no longer counts it as a keep-out (T4.7 on).

S5.7 drew 94.15 mW, 0.58 mW more than R1.6, of which 0.35 mW was clock
power. About 120 new registers in the configuration unit were clocked in
every cycle, though they change only with invalidates, which the workload
sends none of. Clock gates on the answer slots and the count took S6.7 to
93.92 mW. S6.7 also showed 5 of 20 SRAM clocks more than 10 ps late, the
descriptor queue's low half 16.9 ps, where T8.7 and T9.7 had all 20 within
10 ps at the global route, whose estimate lies within about 3 ps of the
extracted arrival. T8.7 missed setup at 909 ps by 3.6 ps from
``map_req_ready`` through the map port's pop to the enable of the
``INVALIDATE_COUNT`` clock gate, far to the west. The marker's drop is now
registered in the map port, which delays the answer and the count by one
cycle, and T9.7 met the 909 ps grade with +31.1 ps (sign-off's own timing
of T9.7 at 909 ps: setup +0.034 ns, hold +0.007 ns).

Changes
=======

The RTL change, in the specification's words (Invalidates): an invalidate
takes an overlap entry and is chained like a write. Unchained, it looks up
its extent, and a hit pins the way. In an update cycle of its own it clears
the valid bit of that way's tag word, retires, and puts a marker into the
map port's in-order request queue, which is dropped at the port register
once every request ahead of it has been handed over. That is when it takes
effect. A write or trim chained directly behind it is sent to fetch. Each
invalidate holds one of four answer slots from acceptance to answer, and
answers leave in acceptance order. The slot number travels in the entry's
sector-mask field, which an invalidate does not use.

The flow changes:

- The route stage's hold repair mends only the ends under its margin, at
  the global route and after detailed routing (runs, Hold buffers of the
  route stage). The margin after detailed routing is 10 ps, because the
  sign-off's extraction reads the staging SRAMs' write-data inputs up to
  5 ps worse than the flow's.
- Global placement keeps the passage between the staging banks and the map
  cache, east of the band above the sensor, at most half full.
- The spare grid keeps at least 72 clusters.
- The README picture draws the sensor's name inside the sensor and labels
  the halo and each soft ring band beside it, outside the ring.
