======================
Floorplan by data flow
======================

Release 1.0 reached detailed routing with 494 tracks of overflow at the trial
global route and 1,430 after the clock tree, nearly all on M6 (runs,
Congestion). Banks 0 and 1 stood west of the sensor and banks 2 and 3 east of
it, so 512 bits of staging data crossed the sensor column, and the read chain
ran back west under the sensor before it reached the engine pins. For 1.1 we
moved the macros so that the data flow no longer folds back, and judged each
arrangement at placement and the trial global route, then at the flow's
global route after the clock tree.

Arrangements
============

``flow/floorplan.tcl`` takes the arrangement from settings in
``flow/config.mk``, so every trial below is the flow with other settings on
make's command line (``STAGING_ARRANGEMENT``, ``STAGING_CHANNEL``,
``STAGING_FLIP``, ``STAGING_LIFT``, ``MAP_CACHE_PLACE``, ``MAP_PINS``,
``SENSOR_CORRIDOR_BLOCKAGE``, ``SENSOR_RING_BLOCKAGE``).

Bit slice
   The four low halves (bits 0 to 127) west of the sensor and the four high
   halves east of it, each side in two pairs facing 12 um channels. Each
   slice's read chain then runs one way. The overflow left the south column
   but moved north, to the map port and the corridor above the sensor
   (120 to 180 um, 100 to 157 um), and grew to 2,042 tracks after the tree.
   The egress registers' enable from ``eng_data_tready`` also missed setup by
   74 ps at the trial route, because the egress spread between the halves.

All east
   The eight macros east of the sensor halo, each bank a pair facing a 10 um
   channel, the read chain running east into the egress, which now sits
   above the banks at the east edge. The descriptor queue moved to the north
   edge beside the north-east corner, and the engine pins to the east edge
   above the banks. This halved the overflow (249 trial, 1,586 after the
   tree), and what was left lay in the 14 um corridor between the sensor
   halo and the map cache.

Both were judged on the same synthesis, with the 1.0 arrangement as the
baseline. All east was kept, and the rest of the work removed the causes of
its remaining overflow, one at a time:

1. The first all-east floorplan put the queue's halves side by side, the
   east one's pins facing the west one's back, and left the west pins above
   the (now absent) west banks. With the halves facing an 8 um channel and
   the host pins along the whole west edge, the overflow fell to 102 and 471.
2. After the tree, the corridor above the sensor carried 226 of the 471
   tracks, and the cells placed there (lookup muxes, overlap-table logic and
   the repair buffers of nets crossing the sensor column) used its tracks. A
   soft blockage over the corridor, 10 um beyond the halo on each side, took
   the overflow after the tree to 107.
3. What remained lay where bank 0 met the halo. Narrower channels (8 and
   9 um) opened a passage there, but moved the overflow to the map pins over
   the map cache. Placing the map pins between the map cache and the queue,
   where no macro lies under them, with 10 um channels, gave 236 and 67.
4. Now the strip along the south edge under the banks overflowed (200 to
   260 um, y below 20 um). The read chain runs from each bank's channel to
   the next, and each macro's read data pins lie in the lowest 37 um of its
   pin edge, so the chain ran along the south edge. Turning the pairs upside
   down (R180 and MX) faces the read pins to the band above the banks, where
   the egress is: 2 and 31 tracks. Raising the banks 4.32 um instead, with a
   soft blockage under them, gave 20 and 30, and both together 7 and 28.
5. The overflow after the tree was then in the corridor again (120 to
   140 um). Widening its blockage to 20 um either side gave 4 and 6 tracks.
   A ring blockage round the halo, a 30 um corridor, 9 um channels and a
   raised bank row of 2.16 or 4.32 um were each worse (see the table).
6. That layout failed the drop. At the north edge the queue lay 37 um from
   the nearest ``VDD`` bump, and the cells in its 8 um channel, which holds
   one M5 pair and no M7 strap, read 11.1 mV (1.58%) on ``VDD``. Centred on
   the highest ``VDD`` bump row (y = 116 um) the queue read 1.25% and
   1.49%, and as 1.0's column of two R0 halves 12 um from the east edge,
   1.25% and 1.48%. Core M7 pairs every 5.4 um instead of 10.8 um, with the
   queue on the bump row, gave 1.12% and 1.31%, below 1.0's 1.18% and
   1.78% (runs, Static IR drop). M7 carries few signals (16% used), so the
   extra straps cost no overflow that the trials can tell from noise.

Trials
======

All trials ran on the synthesis of commit c3755c5 with 4 threads; the flow
gives the same result at 4 and 8 threads (trial 5 repeated at 8 threads gave
the same figures). Overflow is in tracks, the worst setup is the trial
route's estimate with ideal clocks, and places are the 20 um squares with
the most overflow (``scripts/congestion_squares.py``, lower-left corner in
um).

.. csv-table::
   :header-rows: 1

   Trial,Settings,"Trial route overflow (M2/M4/M6/other)",Worst place,Setup (ps),Wire length (um),After the tree (M6),Worst place after the tree
   1.0 arrangement,bank_pairs,"494 (29/26/435/4)","160, 0",+71.1,"944,533","1,430 (release run)","140 to 180, 0 to 40"
   bit slice,bit_slice,"468 (59/107/295/7)","120, 140",\-73.9,"909,197","2,042 (1,379)","120, 100"
   bit slice with map cache east,bit_slice east,"550 (93/134/278/45)","140, 100",\-30.8,"920,283","2,011 (1,282)","140, 100"
   1.0 with map cache east,bank_pairs east,"706 (67/61/559/19)","140, 0",+46.4,"987,296","2,022 (1,447)","140, 0"
   all east,all_east 10,"249 (24/70/132/23)","120, 100",\-8.5,"907,581","1,586 (968)","120, 100"
   all east 1. queue and west pins,all_east 10,"102 (6/14/69/13)","200, 0",+23.5,"896,588","471 (192)","120, 100"
   1. and map cache 2 x 2 north-west,northwest,"657 (88/51/466/52)","80, 140",\-37.8,"1,027,507","489 (277)","80, 140"
   1. and map pins split,map pins split,"205 (33/89/76/7)","120, 100",\-0.4,"882,442","620 (261)","120, 100"
   2. corridor blockage 10 um,corridor 10,"146 (9/3/111/23)","140, 40",+22.4,"913,263","107 (71)","140, 40"
   3. channels 8 um,channel 8,"228 (23/24/172/9)","200, 0",+16.7,"941,120","180 (128)","160, 140"
   3. channels 9 um,channel 9,"208 (27/23/151/7)","200, 0",\-27.3,"915,293","156 (93)","200, 0"
   3. channels 9 um and map pins between,channel 9 between,"238 (24/22/181/11)","180, 0",+13.4,"949,709","125 (98)","180, 0"
   3. channels 10 um and map pins between,channel 10 between,"236 (12/22/160/42)","200, 0",+40.5,"935,600","67 (56)","220, 0"
   4. pairs upside down,flip,"2 (0/0/2/0)","160, 0",+15.7,"871,947","31 (15)","120, 100"
   4. banks raised 4.32 um,lift 4.32,"20 (0/0/20/0)","200, 0",+52.4,"910,844","30 (29)","120, 140"
   4. both,flip lift 4.32,"7 (0/0/6/1)","200, 20",\-15.4,"880,811","28 (17)","200, 20"
   5. corridor blockage 20 um (kept),flip corridor 20,"4 (0/1/3/0)","160, 0",+7.9,"891,163","6 (1)","140, 80"
   5. and ring blockage 5 um,flip ring 5,"9 (0/0/9/0)","160, 0",\-26.7,"876,116","20 (14)","100, 80"
   5. both blockages,corridor 20 ring 5,"8 (0/6/2/0)","180, 80",\-33.5,"891,225","39 (4)","180, 80"
   5. corridor blockage 30 um,corridor 30,"5 (0/1/3/1)","160, 0",+45.8,"896,117","36 (15)","120, 100"
   5. channels 9 um,flip corridor 20 channel 9,"5 (0/0/5/0)","200, 0",+33.2,"893,951","65 (30)","160, 0"
   5. banks raised 2.16 um,lift 2.16,"22 (5/0/16/1)","140, 140",+13.3,"899,572",\-,\-
   5. banks raised 4.32 um,lift 4.32,"13 (0/0/9/4)","140, 40",+13.9,"883,132",\-,\-
   6. queue on the VDD bump row,queue pair on row,"1 (0/0/1/0)","200, 0",+2.8,"891,000","36 (15)","120, 100"
   6. queue as a column 12 um in,queue stack,"11 (0/0/11/0)","300, 120",\-206.7,"881,221","14 (11)","300, 120"
   6. queue on the row and M7 every 5.4 um (kept),queue pair on row,"3 (0/0/3/0)","220, 0",+10.1,"891,792","45","not read"
   release 1.1 (669885f: new clock tree and port buffer),queue pair on row,"12 (1/1/7/3)","220, 0",+8.5,"891,206","20 (3)","120, 100"
   7. placer's routability target 0.9,rc 0.9,"7 (0/1/4/2)","200, 0",+21.4,"894,803","26 (4)","120, 100"
   7. placer's routability target 0.8,rc 0.8,"3 (1/0/2/0)","140, 0",+9.2,"890,564","13 (7)","180, 0"
   7. placement density 0.55,density 0.55,"7 (0/0/6/1)","140, 40",+18.1,"898,530","63 (29)","100, 40"

The first all-east trial and trial 1's variants ran on earlier states of
``flow/floorplan.tcl`` (queue side by side, west pins above the banks); the
settings of the kept floorplan and of trials 2 to 5 reproduce with the
committed script. The last two rows stopped before the tree, since their
trial route was already worse. Differences of a few tracks between trials
are within the run-to-run spread: moving a blockage or a channel by a few
microns moved the overflow after the tree between 6 and 65 tracks.

What is left
============

The release layout (669885f, runs table, trial-1.1 and release-1.1) has
12 tracks at the trial route, 8 of them along the south edge under the
western banks, and 20 after the tree, in the band between the banks and the
map cache (120 to 220 um, 80 to 120 um), each gcell edge over by one track.
Its placement differs from the kept trial's only through the port buffer
hook, and that moved the trial figure from 3 to 12, which is within the
spread that the trials show. It is not zero. The detailed router closes
with no violation, and the nets through the overflowing cells have no one
source (release record, Global route).

After the release, two ways of making room for wires in the placement were
tried on its commit (step 7, 4 threads, ``GLOBAL_PLACEMENT_ARGS`` and
``PLACE_DENSITY`` on make's command line). The release route's tightest
gcells were at 101% (trial) and 107% (after the tree) of what the detailed
router can fill, so the placer's routability target, the ratio of routing
demand to capacity at which it swells cells, went from 1.0 to 0.9 and 0.8;
a lower density target (0.55 against 0.62) spread all cells instead. A
target of 0.8 gave 3 and 13 tracks, 0.9 gave 7 and 26, and density 0.55
gave 7 and 63. None reached zero, and the best lies within the spread of
the trials, so the release keeps the flow's settings. Most of the overflow
after the tree comes from cells that the clock-tree stage adds after
placement (clock buffers, hold and repair buffers), which these settings do
not see.

Not tried: moving the overlap table, which fills that band, west of the
sensor.
