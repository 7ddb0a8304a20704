========================================
Clock tree and hold buffers, release 1.1
========================================

Release 1.0 carried 4,948 hold buffers (scan SI 595, functional D 2,451,
other logic 1,225, SRAM inputs 668, ports 9) on a tree of up to ten BUFx12
levels with about 365 ps of mean insertion at the slow corner. Every
picosecond of a clock path outside the part that launch and capture share
costs the 5% derate on both checks, so we looked for the skew that the hold
buffers repair, and fixed it in the tree.

Cause
=====

We read the hold paths of the 1.0 floorplan (``report_checks -path_delay
min -format full_clock_expanded`` at FF on the endpoint of every chain of
hold buffers) and the clock arrivals of every register (midpoint of early
and late at SS).

1. SRAM feeds on the trunk. Right after the tree builder the registers
   arrived within 31.8 ps of each other at SS, gated and free branches alike
   (350.4 and 350.6 ps). Our SRAM clock step then hung feed wires of up to
   200 um on eleven trunk nets, which slowed the 13,123 registers below them
   by 28.2 ps on average and up to 77.9 ps, and spread the registers over
   91.7 ps. This is what made the free branches 17 ps later than the gated
   ones.
2. Far-sink buffers. The 17 registers that our tree step buffered for being
   more than 40 um from their leaf buffer arrived 46.7 ps late, the latest
   of the block. One of them, a map-port register, set the port-register
   spread (40.9 ps).
3. SRAM clock targets. The SRAM clocks landed 22 ps early to 77 ps late
   against their target, because the trunk levels lie 40 to 70 ps apart,
   which left 668 hold buffers at their inputs.
4. Cluster shape. Leaf clusters spanned up to 77 um (median 27 um), and the
   tree needed ten levels.
5. Short paths between gated branches. Each overlap-table entry's action
   registers load its map register through one mux, from one gated branch
   into another, and the staging channel registers feed the egress buffer
   directly. These paths held about 1,150 and 240 of the buffers.
6. The macros' 10% derate costs setup on the SRAM read paths but no hold
   buffers, since hold from the SRAM outputs has over 150 ps to spare.

The five worst setup paths of 1.0, from ``u_write_ingress.claimed_slots[0]``
to the overlap table's entry state registers, carried three BUFx2 each on
the D pin (29 ps at FF, 58 ps on the slow setup path). They served the short
path from the entry's ``trim_q`` register through three gates to
``state_q[0]``, launched from a branch at 192 ps and captured on a free
branch at 243 ps, 39 ps apart after the common path's pessimism is removed.

Fix
===

- A BUFx12 tap buffer at the trunk net's nearest pin drives each SRAM's
  feed wire, so the trunk sees one pin (``flow/cts.tcl``).
- The SRAM clock choice never aims late, a trunk net may feed six SRAMs,
  and an SRAM clock more than 10 ps early gets delay buffers at its pins
  (``SRAM_CLOCK_TOLERANCE``).
- Leaf clusters are at most 40 um across (``CTS_CLUSTER_DIAMETER``), which
  leaves one or two far sinks, and the tree may use BUFx16f and BUFx24.
- Two BUFx4 ahead of each overlap-table action gate and one ahead of each
  staging channel gate launch those registers later (``CLOCK_DELAY_GATES``).
  Setup from the action registers had 631 ps to spare and hold into them
  45 ps. Two buffers on the channel gates failed the port-register skew,
  because chain-end scan flops in the channels are port registers; one
  passed.

Results
=======

The steps were judged one at a time on the 1.0 floorplan (4 threads, routed
DEF, ``scripts/count_hold_buffers.tcl``; register arrivals at SS from
``report_arrival``; port registers from the project's skew check):

======================== ======= ======== =========== ========= ============ =========== ===========
Step                     Levels  Mean SS  Port spread Hold bufs Scan/D/other Setup SS    Hold FF/TT
                                 (ps)     (ps)                  /SRAM/port   func (ps)   (ps)
======================== ======= ======== =========== ========= ============ =========== ===========
1.0 tree                 10      365      40.9        4,948     595/2451/    48.4        9.6/15.6
                                                                1225/668/9
tap buffers on feeds     10      347      48.4        3,038     573/1912/    80.3        9.7/15.6
                                                                344/209/0
clusters of 40 um        8       316      21.4        3,066     728/1989/    85.8        10.1/15.5
                                                                191/158/0
BUFx16f and BUFx24       9       296      17.8        2,712     628/1652/    62.9        10.7/16.1
                                                                203/229/0
SRAM padding, six a net  9       293      19.4        3,080     616/2039/    82.5        10.5/16.0
                                                                318/98/9
action gates delayed     9       293      20.4        2,170     631/1298/    62.9        10.7/16.2
                                                                145/96/0
channel gates delayed    9       296      35.9        1,621     638/787/     49.3        10.6/16.2
(kept)                                                          105/91/0
======================== ======= ======== =========== ========= ============ =========== ===========

The setup column is the flow's estimate after routing. On the kept tree,
sign-off's ``slack`` and ``electrical`` passed (setup +51.4 ps at SS, hold
+10.4 ps at FF and +15.7 ps at TT) and its ``clocks`` check too (clock-pin
slew 30.6 ps at TT, port-register skew 31.8 ps at SS). With the
claimed-slots endpoints no longer behind a late free branch, no
``state_q`` D pin carries a hold buffer, and their setup slack rose from
48.8 to 110.7 ps.

A tighter slew target for the tree builder (45 ps) kept eight levels but
raised the builder's skew to 33.5 ps and the hold buffers to 2,645, and was
dropped.

On the 1.1 floorplan the same tree, with the descriptor queue's SRAM clock
buffers moved out of its channel (runs, Release 1.1 run), gives 9 levels,
a builder latency of 287 to 311 ps, a port-register mean of 296 ps and a
skew of 19.0 ps at SS, and 2,374 hold buffers (scan SI 850, functional D
1,098, other logic 203, SRAM inputs 222, ports 1). The count moves by
a few hundred between builds that differ in one hook: keeping every input
port buffer through repair took it to 2,803, and a build of the kept tree
before the queue's buffers moved gave 2,157.

SRAM clock pins, release 1.2
============================

Each SRAM clock pin hangs on a BUFx4 of its own (flow/cts.tcl). The
register file of the descriptor queue has a read and a write clock pin on
one net, 25 fF each against 25 fF for one SRAM pin, so its BUFx4 drove twice
the load and its pins saw 84 ps of slew at TT in release 1.1, above the
60 ps that the block holds its register clock pins to. Its buffer is now a
BUFx8 (``SRAM_CLOCK_BUFFER_CELL_PAIR``); the place, past the macro's end
and out of the channel, stays.

Slew at every macro clock pin, func at TT, the larger of rise and fall, by
``make report-sram-clock-slew`` on the database and typical parasitics of
each release's sign-off run (R1.1: the release 1.1 run of 669885f; R1.2: the
release 1.2 run, runs, Release 1.2 run; R1.1's sensor view read from this
commit, where it has not changed). The sign-off's own register table
gives the same figures for every pin that it lists; it lists ``rclk`` but
not ``wclk`` of the register files.

============================================ ============ ============
Clock pin                                    R1.1 (ps)    R1.2 (ps)
============================================ ============ ============
descriptor queue high, ``rclk`` and ``wclk`` 84.4         49.3
descriptor queue low, ``rclk`` and ``wclk``  84.4 to 84.7 49.2
map cache entry ways 0 to 3                  42.1 to 43.4 42.2
map cache tag ways 0 to 3                    42.2 to 42.3 42.2 to 42.8
staging banks 0 to 3, low and high halves    42.3 to 43.2 42.3 to 43.2
sensor ``clk``                               19.1         19.4
============================================ ============ ============

Tree levels, release 1.3
========================

Release 1.2's tenth level came from the tree builder copying the sensor
clock divider's output inverter, which also feeds logic. From release 1.3
the builder copies no gates, and release 1.3's tree has 9 levels at 301 to
328 ps (runs, Release 1.3 run, Clock tree). Release 1.4 keeps that tree: its
ECO changed the pins of no clock net, and the router moved the wires of one,
``clknet_0__017101_``, to clear a conflict with the patch.

Macro clock gates, release 1.5
==============================

From release 1.5 every SRAM clock pin sits behind a clock gate in its
wrapper. The tree plan is the same: flow/cts_prepare.tcl takes the 20 gates'
clock pins off ``clk`` before the tree is built, moves each gate next to its
macro's clock pin (the queue's past the macro's end, like its buffers) and
gives it ICGx3. flow/cts.tcl then feeds them as it fed the pins before,
through a tap buffer on a trunk net and a buffer at the gate, and judges
the arrival at the macro pin. Figures from the flow's build of 550b949,
whose routed DEF is R1.5's (the same SHA-256):

================================== ================== ==================
Figure                             1.4 (base layout)  1.5
================================== ================== ==================
tree levels                        9                  9
builder latency, SS                301.0 to 328.4 ps  277.0 to 307.7 ps
register mean arrival, SS          307.0 ps           283.8 ps
SRAM clock arrival, SS (at the     258.9 to 282.5 ps  234.3 to 279.9 ps
pins, after the tree step)
SRAM clock-pin slew, TT            42 to 49 ps        52.9 to 56.1 ps
================================== ================== ==================

The gate adds its delay to the estimate of SRAM_CLOCK_BUFFER_DELAY, which
was not raised, so the latest SRAM clocks came out up to 36 ps behind the
40 ps lead that they aim for. Sign-off timing passes at both grades with
them. The ICGx3 drives the pin more weakly than the BUFx4 did, so the
slew at the macro clock pins rose to at most 56.1 ps (``make
report-sram-clock-slew`` on the sign-off timing of that layout at
1.0 GHz), under the 60 ps that the register clock pins are held to but
closer to it. That figure left out the register files' write clock pins:
the check that replaced the report (``make check-sram-clock``) reads
64.0 ps there on R1.5's own sign-off run, over 60 ps. Release 1.6 counts
the gate in the plan, drives the pins with ICGx5 and trims the SRAM clocks
after the global route (runs, Release 1.6 run).

What is left
============

- The derate on the branches that launch and capture do not share is now
  the main cause: for register pairs with hold buffers, 4.9 ps of nominal
  skew against 20.8 ps effective. Pairs share two to four tree cells.
- Input ports have a minimum delay of 0 from the mean register arrival, so
  every input path pays the derate on the whole insertion: the 235
  ``host_wdata`` endpoints carried 652 buffers. Clocking the input
  registers early was not tried.
- Scan SI buffers stayed at about 600 to 900. Stitching that weighs the
  derate, and keeping delayed-gate flops off chain ends so the channel gates
  could take a second buffer, were not tried.
- Sign-off's clock-pin slew check judges the registers, not the macros, so
  the SRAM clock pins were held to 60 ps only by the report above, which
  judged nothing. From release 1.6 the project's own check fails above
  60 ps.
- Equivalence, the scan shift check and four-state simulation on this tree
  were run only in the release sign-off (release record).
