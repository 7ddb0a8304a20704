==========
Congestion
==========

The trial global route of the placed design overflows by about 1,300 tracks,
and the flow's global route after the clock tree by 2,500 to 3,100. Nearly
all of it is on M6, the one horizontal layer that passes over the SRAMs,
because the macros block M1 to M4::

  Layer   Resource   Demand   Usage   Overflow        (trial route, new grid)
  M2      827991     141772   17.1%     111
  M4      884338     301618   34.1%     125
  M6      792623     366350   46.2%    1009
  Total                                1252

The detailed router has closed every layout so far with no violation, at
2,380 tracks (second sign-off) and at 3,107 (the layout with the new grid),
so the global router's capacity on M6 is pessimistic there. It stays open
because the flow should reach detailed routing with none.

Where it comes from
===================

Summed in 20 um squares, the overflow sits in two places. One is a column
from the sensor's east halo down to the south edge, at x = 140 to 180 um,
where the free rows under the sensor end at the west edge of bank 2's low
half. The other is above the sensor and the map cache channel beside it, at
x = 120 to 160 um and y = 100 to 157 um. The south one is 820 horizontal
items out of 823.

Listing the nets of the congested cells by their pins showed what crosses
the south column. The read chain runs from bank 0 east through the four
bank channels and ends in the egress buffer, and the read data leave each
bank on the lower 37 um of its pin edge (``rd_out`` lies from 0 to 36.6 um
of the macro, ``wd_in`` above it). The placer spreads the egress buffer
(2,064 registers) and the ``eng_data`` registers from x = 123 to 271 um
along the south edge, so bank 3's read data run west under the sensor
(their loads have a median x of 143 um against the pins at 214 um) and the
output runs east again to the engine pins, over banks 2 and 3 on M6, in the
same 37 um band. At x = 155 um, 1,187 nets cross, against a capacity of
about 3,600 tracks over the whole height, so the cut itself has room. The
band near the pins does not.

Attempts
========

Four changes were tried at placement and trial global route, each from
this diagnosis. None reached zero; the fourth is kept.

1. Soft placement blockages over the 12 um channels of the staging banks
   and the map cache, so that the placer keeps logic out of the pin
   channels. The channel registers then sat at the channel mouths, and the
   column at x = 140 to 160 um overflowed over the whole height.

2. A fence for the egress buffer east of bank 3, so that the read chain
   runs one way. An exclusive fence of 40 um height for the buffer and the
   port registers cleared the south column completely, but moved the load
   to bank 3's channel mouth (620 tracks), where the chain now enters the
   fence in the same low band, and to the corridor above the sensor, where
   the egress control (west of the sensor, beside the staging control) now
   talks to the buffer. A fence of the full bank height (inclusive) and a
   fence holding the whole egress were worse.

3. Banks turned upside down (low halves R180, high halves MX), so that the
   read data leave at the top of the pin edge, next to the free band between
   the macro rows. The south column shrank, and the corridor above the
   sensor took the difference.

4. Narrower M6 supply straps. The power straps took 5.75 of every 84 M6
   tracks a strap pitch, 13.6% of the one horizontal layer over the
   macros. Once M7 straps ran every 10.8 um, and over every SRAM every
   5.4 um, no M6 strap carried current further than 5.4 um, so the core's
   M6 straps went from 0.288 to 0.160 um (the next width that the kit
   allows), freeing two tracks in five of those. The descriptor queue, the
   densest load, then read 1.97% on ``VSS``. Full-width M6 straps in a grid
   of its own made it worse (2.03%), because they end at the macro's halo
   and cut it off from the core straps beside it. M7 pairs every 2.7 um over
   the register files, with the narrow core M6 running through, brought it
   to 1.78%. Overflow fell by about half.

=================================== ============= =================
Trial global route                  Overflow      Worst setup (ps)
=================================== ============= =================
baseline, grid of the first runs    1,252         \-31.6
baseline, new grid                  1,332         +64.3
1. channel blockages                2,120         \-25.4
2. egress fence, 40 um, buffer      1,798         \-85.8
2. egress fence, full height        3,711         \-92.6
2. egress fence, whole egress       2,523         \-95.1
3. banks turned upside down         1,409         \-28.8
baseline, grid with SRAM straps     1,483         +53.3
4. narrower M6 straps               494           +71.1
=================================== ============= =================

The first seven rows are from commit 5121f41's synthesis with 4 threads (the
baselines with ``make groute``, the attempts in a copy of the tree with the
one change). The last two are the tree of commit c252c1f before and after
attempt 4. In the flow's global route after the clock tree, attempt 4 took
the overflow from 2,508 to 1,430 tracks, and detailed routing again ended
with no violation.
The worst setup is the trial route's estimate with ideal clocks. Run to run,
the overflow moved by about 15% when nothing but the scan order changed, so
differences below that are noise.

What is left
============

After attempt 4, 494 tracks remain at the trial global route and 1,430 after
the clock tree, in the same two places. They lie where the sensor's 40 um
keep-out meets the macro rows, so every east-west net between the halves of
the die passes either over a macro on M6 or through the 14 um corridor above
the sensor halo. We have not found a placement or pin change that spreads
the read chain over the full height of the banks. Moving the staging banks
so that the read chain never turns back (all four east of the sensor, which
fits only with 10 um channels) is a change of the architecture and was not
tried. The layout goes on to detailed routing with the overflow, and the
router's result is judged by sign-off's routing check.
