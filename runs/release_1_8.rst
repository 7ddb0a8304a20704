===============
Release 1.8 run
===============

Release 1.8 settles the stop that a bench phase met in release 1.7, brings
the sign-off's mutant score back to 29 of 30, and takes release 1.7's open
layout targets at their causes. The pins and outline are release 1.4's, and
the layout is a full-layer revision. The RTL changes in one term: a
finished sensor read's answer now hands the turn to a waiting invalidate
answer, as the specification states, which a new phase of the bench found.

Runs named here:

- **R1.7**, **F1.7**, **C1.7**: release 1.7's release runs (runs, Release
  1.7 run).
- **B1** to **B9** (clock tree) and **P1** to **P6** (placement and route
  stage): trial builds at 4 threads on release 1.7's RTL with the bench of
  af58ae0, each ``make final`` into a folder of its own, judged with
  ``signoff run --only`` on the timing, electrical, power, drop and clock
  groups and the own checks. P1 to P6 are the builds called B1 to B6 in the
  placement work below.
- **I1** to **I3**: integrated builds of the release 1.8 sources. I3 is
  ``make final TOOL_THREADS=8`` of the release sources, judged with
  ``signoff run --only slack,electrical,power,ir`` and the own checks.
- **M1.8**: ``signoff run --only lock,design,bench,mutants`` on the bench of
  af58ae0 and release 1.7's RTL.

The stall
=========

Release 1.7's record lists a phase that walked the write released by an
invalidate over the overlap entries and stopped partway. Its source was not
kept, but its simulator binary was, so we ran it again with the bench's
transfer trace (``+trace``) and read the last 3,000 cycles.

The phase held the low entries with one-sector writes, holding back both
their data and their completions, and sent all of them again for each
target entry. At entry 23 (the released write's descriptor names entry 23)
it released 23 writes whose data had not been sent: 18 held writes in
entries 0 to 17, the three hits that pin the set, the write to the fifth
extent and the released write. The transfer trace from the release on:

.. code-block:: text

  81893 response 6040800000000001          invalidate 0408 answered, bit 0 = 1
  81900 map response ...d94412d2...         fill of the fifth extent
  81903 map response ...2a5de8d2...         fill of the released write 0409
  81913 descriptor d70409042a5de8d2...      0409 handed over in entry 23
  81919 beat in 03f20000                    first beat of the first held write
  84785 map request 80000000d94412d2...     last write-through
  84874 beat out 0409007f                   last beat of 0409
  BENCH FAIL cycle 84918: not quiet after 3000 cycles: 1 commands open,
    0 queued, 0 beats to send, 0 writes at the engine, 1 completions,
    0 map responses, 0 responses

From 81913 to 84874 the 2,944 beats of the 23 writes crossed the block,
and ``eng_data`` was idle in 17 of those 2,961 cycles. Completions and
their write-throughs followed every 100 to 190 cycles. At cycle 84918 the
state was:

=========================== ==================================================
Item                        State
=========================== ==================================================
overlap entries             one occupied: entry 23, write 0409, descriptor
                            handed over and every beat sent, so waiting for
                            its completion
staging buffer              empty (the last slot was freed with beat 127)
answer slots                empty (invalidate 0408 answered at 81893)
map request queue           empty (the last write-through left at 84785)
host command, data, answers idle; the bench was waiting for the block to be
                            quiet, with nothing left to send
map request and response    idle, nothing outstanding
engine descriptor and data  idle, every descriptor and beat taken
engine completion           the model held the completion of 0409, drawn at
                            1 to 100 cycles after its last beat (84874), so
                            due by 84974
=========================== ==================================================

The block waited for the engine's completion of its last write and for
nothing else, and the interface lets it (What each neighbour must do). The
stop was the phase's own limit: 3,000 cycles for 2,944 beats and a
completion. The entry states come from the ports and the bench's own
counts, because that binary has no waveform.

The phase was written again from the record's description before anything
else changed (af58ae0). It builds the held writes up one at a time, holds
back only their completions, and reads the released write's entry from its
descriptor. It reached every entry from 5 to 34, and entries 0 to 4 by
freeing a low entry between the invalidate and the released write, and it
passed at the first run. The verdict is that the bench held back what the
block may wait for, and no RTL changed. The interface now states what the
block waits for when held completions are released together (Where
requests meet), and the bench notes say why the first version stopped.

Predictions
===========

Written from I3 before the release runs. The release commit differs from
I3's sources in documents and a comment of the flow settings, so the
release build should give I3's routed DEF (SHA-256 be504e305329d991...).

======================================= ===================================================
Item                                    Prediction
======================================= ===================================================
RTL change (answer turn)                one OR term on the turn flag's clear; flat synthesis
                                        gives 51,680 cells and 24,891.0 um2 with the macros
                                        against 51,764 and 24,900.6 for release 1.7's RTL,
                                        a difference that is the mapper's and not the term's;
                                        no power change (the flag's register is one flop)
standard-cell area                      10,627 um2 (I3), limit 10,650 um2
power at TT, workload, 1.0 GHz          93.2 mW (I3), limit 93.92 mW
hold buffers                            1,101 (861 / 144 / 96, I3), limit 1,400
overflow, trial / after the tree        0 / 24 (I3); the after-tree target of 20 stays open
SRAM clocks within 10 ps at SS          20 of 20 (I3: worst 9.1 ps, early)
register clock-pin slew at TT           about 25 ps (B7: 25.1 ps), target 30 ps
port skew, own check / sign-off         19.9 ps (I3) / about 20.4 ps (B3, B7); the
                                        sign-off's target of 19.2 ps stays open
SLVT share                              4.45% (I3)
setup at SS, 1.0 / 1.1 GHz              +0.117 ns (I3) / +0.02 to +0.05 ns (P5 +0.028,
                                        B7 +0.049)
hold at FF / TT                         +0.005 / +0.015 ns (I3)
static IR drop, VDD / VSS               0.83% / 0.78% (I3)
sign-off mutants                        29 of 30 (M1.8), control 20 of 20
======================================= ===================================================

Bench
=====

Three phases were added, each in one of release 1.7's runs, so the
sign-off's bench keeps its twelve runs:

- invalidate_cases, answer turns: invalidate, configuration and sensor
  answers wait together behind ``host_rsp_ready`` held low and are then let
  go, in three rounds (a configuration answer held first, an invalidate
  answer held first, and a finished sensor read among them). The order must
  be the specification's, answer by answer.
- invalidate_cases, released write in every entry: the phase of the stall
  above, the released write read from its descriptor in each of the 35
  entries.
- invalidate_random, shared sets: a phase of its own (seed 17) in which 36
  extents share six sets, so that fills, evictions and invalidates of one
  set meet in random traffic. Lookups that the reference model cannot decide
  are counted and left unpredicted (106 of 192), and the counters are
  compared after every round.

The answer turn
---------------

The first round of the answer-turn phase with a finished sensor read failed
on the design:

.. code-block:: text

  BENCH FAIL cycle 39552: finished sensor read: answer 2 is a packet's id 0245,
  expected the invalidate id 0246, since the answer before was a packet's
  (order so far I0244 S0243 C0245)

The specification gives an invalidate answer the turn unless the answer
before was an invalidate's, and a sensor answer is a packet's. The turn flag
in the configuration unit changed only when an invalidate answer was loaded
or a packet executed. While the sensor converts, an invalidate answer fills
the response register, so the flag still named the invalidate when the
sensor answer left, and the next packet went first. The sensor answer now
clears the flag as a packet's execution does (4f2c618), and the fault
``turn_kept_after_sensor``, which reverts the change, fails invalidate_cases
with the line above. The specification and the interface state the turn
after a sensor answer, and the review table lists the finding.

Runs of release 1.7 against 1.8
-------------------------------

Release 1.7's figures come from its bench on its RTL, 1.8's from the new
bench on the 1.8 RTL. Ten of the twelve runs and both split runs print the
same lines in both simulators. Two change:

================================ ======= ======== ========= =========== =========================
Run or phase                     Cycles  Commands Beats out Completions Lookups predicted (hits /
                                                                        misses), unpredicted
================================ ======= ======== ========= =========== =========================
invalidate_cases, 1.7            38,250  521      20,370    154         479 (191 / 288), 12
invalidate_cases, 1.8            91,894  1,099    57,234    442         1,052 (471 / 581), 12
invalidate_random seed 16, 1.7   23,336  713      17,365    89          585 (308 / 277), 0
invalidate_random seed 16, 1.8   20,760  715      15,061    78          585 (303 / 282), 0
invalidate_random seed 17, 1.8   12,149  223      8,064     41          86 (5 / 81), 106
================================ ======= ======== ========= =========== =========================

invalidate_cases grows by its two new phases, and every phase of release 1.7
before them keeps its traffic and checks. The seed 16 phase of
invalidate_random sends the same random stream, but the answer turn after a
sensor read moves answers, and the traffic that the bench draws at the
cycles that follow moves with them. With the RTL change reverted, the phase
prints release 1.7's lines exactly. invalidate_cases answered 122
invalidates (77 in 1.7), and invalidate_random 120 and 59 (113).

The fourteen runs take about 18 s in the fast simulator and 16 s in the
four-state one with layout runs on the machine, the twelve about 15 s and
13 s. invalidate_cases takes 3.3 s and 1.5 s.

Mutants
-------

M1.8 caught 29 of 30 drawn mutants and 20 of 20 in control logic. The
entry-25 survivor of release 1.7 (``!retire_invalidate`` stuck at 0 in
``u_overlap_table.g_entry[25].cached_q``) is caught by the phase released
write in every entry. The survivor left is release 1.6's: the core clock
inverted at the clock pin of overlap entry 21's map gate. Its map fields
then load on the falling edge, half a cycle early, with the value that they
would take at the next rising edge, and nothing samples them at the end of
a cycle in which they load. A copy of the RTL with that gate inverted passes
all fourteen runs while a monitor sees the fields change on falling edges,
so no simulation without delays can see it (Testbench of the resolver, Inverted clock at
an entry's map gate). In silicon it is a timing fault, left to timing
analysis, equivalence and the scan shift simulation.

``make invalidate-mutants`` now builds seventeen hand mutants. The four new
ones (``turn_ignored``, and the released write's pin kept in entry 2, 25 or
34 alone) are killed by invalidate_cases with the rest:

.. code-block:: text

  turn_ignored   BENCH FAIL cycle 38576: configuration answer held: answer 2 is an
                 invalidate's id 0238, expected the packet id 0237
  stale_pin_2    BENCH FAIL cycle 87901: ... released by an invalidate in entry 2,
                 still pinned the cleared way
  stale_pin_25   BENCH FAIL cycle 69167: ... released by an invalidate in entry 25,
                 still pinned the cleared way
  stale_pin_34   BENCH FAIL cycle 82017: ... released by an invalidate in entry 34,
                 still pinned the cleared way

Layout targets
==============

Each target was traced on R1.7's databases before any build, and the fixes
that the traces justified went into the first build of each line of work.
The trial builds ran at 4 threads on release 1.7's RTL, so their figures
differ from the release layout's by the build-to-build spread.

SRAM clock lead
---------------

Both halves of the descriptor queue are register files with a read and a
write clock gate behind one BUFx8, fed in R1.7 over 145 and 136 um of M6
and M7 to the east edge, the longest feeds without a repeater (the reach was
150 um). Two things set them apart from the other SRAMs. The trim buffer
stood beside the two gates and drove both of them, which made its step
29.8 ps at SS against 21.8 ps for a one-gate SRAM, wider than the 20 ps
window, so the trim carried the high half 7.7 ps late already on the global
route's estimate. And both feeds came out 5 ps later once extracted than
that estimate, where the other SRAMs moved by -1 to +3 ps; a replay of the
estimate puts the whole gap in the feed wire and the slow edge it leaves
(64 to 71 ps). The trial build of release 1.7 whose low half came 16.9 ps
late fed it over 134 um from the same trunk net, again with no repeater and
two gates behind one buffer.

The trim buffer now drives the input of the buffer ahead of the gates, a
step of about 19 ps for every SRAM, and feeds over 120 um get a repeater
halfway. In B3 the queue then came out 1.2 ps later than the estimate
instead of 5 ps. A later fix moved each SRAM tap 10 um along its own feed
(Static IR drop, below). The queue stays the SRAM nearest the edge of the
window in every build, because the root net already feeds six SRAMs and no
trunk net that reaches the east edge in time has a free feed.

Register clock-pin slew
-----------------------

In R1.7 every register pin above release 1.6's 26.4 ps at TT hung on one of
eleven leaf nets with 32 to 53 registers, in crowded rows: staging channel
2's registers, which the passage limit pushed into the channel, the action
table's operands among the focus spares, and the write ingress port
registers. The tree stage set the figure (its own log read a largest slew of
38.9 ps against its aim of 32.6 ps), because nothing bounded the registers
of a leaf and the builder filled crowded clusters up to their 40 um span.
A bound of 40 registers a leaf (``CTS_CLUSTER_SIZE``) took the worst pin to
24.3 ps in B3 and 25.1 ps in B7. A bound of 36 (B1), as in release 1.5's
largest leaf, gave the same slew for 15 um2 more area.

Port-register skew
------------------

Our check reads the late SS arrival on the flow's extraction. In R1.7 one
gated branch set its figure: the 64 port registers of ``map_rsp_data``
behind the map port's response gate came 22.5 ps after the port-register
mean, because the gate hung alone on a leaf buffer that took 26 ps. The
sign-off's 19.2 ps was the early side, an answer slot register 19.2 ps
before the mean. The tree builder's own skew was 31.4 ps against its bound
of 30 ps, so no flow setting of ours had moved either figure. Three
attempts:

1. A clock gate whose registers arrive later than the mean by more than
   half of its own leaf buffer's delay moves up to that buffer's input
   (flow/cts.tcl). Replayed on R1.7's tree it moved the response gate alone
   (+13.4 to -9.1 ps), but the new trees balanced that branch by themselves
   and it moved no gate in B1 to B7.
2. The router's own repair of the built tree, bounded at 20 ps (B2). Its
   round made the skew worse and was undone, and B2's layout is B1's.
3. The leaf bound above balanced the response branch. Our check then read
   20.5, 19.7 and 19.2 ps in B1, B3 and B7 (19.9 ps in I3), set by ungated
   map port registers on the early side.

Our check meets its 20 ps. The sign-off's figure, which takes the midpoint of
early and late arrival, read 19.5 ps (B1) and 20.4 ps (B3, B7) against
19.2 ps, each time at an ungated port register on the early side, a
different one in each build. Most port registers sit behind clock gates, so
their mean lies about 20 ps after the mean of all registers, and ungated
port registers near the tree's mean read early. That target stays open, and
a next attempt would aim the ungated port registers at the port registers'
mean rather than the tree's.

Overflow after the tree
-----------------------

R1.7's 37 tracks were all horizontal, 32 on M6, and 21 of them in 20 um
squares along the south edge at x = 140 to 220 um, where seven staging
write-data nets took 12 overflowing cells each. The write data have two
stages. The port register writes banks 0 and 1 and feeds the second stage,
which writes banks 2 and 3, and each bit's pin lies at the same height on
every bank, from 47.0 um (bit 0) down to 10.4 um (bit 127). In R1.7, 134 of
the second stage's registers stood west of bank 2, in the bottom rows, up to
90 um from the pins that they drive, and both stages' wires ran east in the
same few bottom tracks of M6. The passage limit started over the mouth of
bank 0's channel, so it also pushed 121 cells of the overlap table into
that channel.

Both stages are now placed by the data flow before global placement, each
register level with the pin that it writes (flow/write_data_stages.tcl):
the second stage in bank 2's channel and the port register west of bank 0's
low half, two a row. The passage limit starts east of bank 0's channel. The
south-edge overflow is gone in every build since (at most 2 tracks in the
squares at y = 0 to 20 um), but what is left after the tree moves from
build to build:

======= ==================================================== ==========
Build   Write-data placement                                 overflow
                                                             trial /
                                                             after tree
======= ==================================================== ==========
R1.7    left to global placement                             8 / 37
P1      port register in bank 0's channel, second stage in   18 / 35
        bank 2's
P2      second stage in bank 2's channel alone               6 / 44
P3      port register west of bank 0, second stage in bank   2 / 17
        2's channel
P5      P3 with the blockage beside the sensor window        0 / 45
P6      P5 with each register's output inverter beside it    14 / 42
I1      release sources with P5's placement flow             1 / 15
I3      release sources                                      0 / 24
======= ==================================================== ==========

P3 and P5 differ by a 56 um2 blockage and gave 17 and 45, so a single
build's figure after the tree says little below about 45 tracks. In P1 the
overflow moved west of bank 0, where the port register's 256 inputs crossed
bank 0's low half on M6 to reach the channel. In P2 the port register
stood beside the ports again, and its short input paths put 281 more ends
into the tree stage's hold repair. In P6 the repairs' buffers pulled the
registers' first loads back into the bottom rows. Why those buffers gather
there was not traced. The target stays open with I3's 24 tracks after these
attempts. Every build's detailed route ended with no violation.

Hold buffers of the tree stage
------------------------------

R1.7's tree stage found 715 ends under its 10 ps margin and inserted 875
buffers, its table ending at the margin. We took those buffers out of
R1.7's tree database and timed every pin that a chain ends on with the
stage's estimates. Of 815 pins, 178 were under 0 ps without the buffers,
500 were at 0 to 10 ps, and 137 already met the margin (10 to 20 ps) and
came out at 26 to 39 ps. Replayed, the stage's repair put in 896 buffers and
padded 132 pins that met the margin, and with the route stage's option of
mending the missed ends alone it put in 744 and reached the same worst
slack. The tree stage now takes that option (tools/). The total fell from
1,388 to 992 in P5 and 1,101 in I3.

SLVT share
----------

The share at each stage of R1.7 against release 1.5's build (no release 1.6
build is kept) shows where it went:

=============================== =========== ===========
Stage database                  R1.7        R1.5
=============================== =========== ===========
global placement                8.86%       6.01%
after the tree stage            6.79%       5.98%
after the route stage's repairs 6.79%       3.49%
routed                          6.74%       3.48%
=============================== =========== ===========

Of R1.7's 4,283 SLVT cells, 2,261 came from global placement's sizing and
1,873 from the tree stage's repair, which sizes every cell. With R1.7's
extracted wires at 909 ps none lies on a path with under 30 ps of setup
slack, and 97% have over 60 ps, so the paths do not need them. In release
1.5 the route stage's repair happened to give most of them back, because its
worst path lay under the repair's own allowance, which made it size every
cell again. R1.7's worst path at that stage did not, and nothing in the flow
recovered power on purpose. The route stage now recovers power after its
repairs, keeping a 15 ps setup margin or the worst slack that the repairs
leave if that is less (flow/global_route_prepare.tcl). The share fell to
3.07% in P5 and 4.45% in I3.

Static IR drop
--------------

Two builds broke the drop limit that this release keeps. In B3 (1.49% and
1.66%) and P3 (1.68% and 1.34%) the worst cells were SRAM clock taps and a
level-one tree buffer stacked in the first rows east of the sensor's supply
window, which are fed from their east end only, since the digital M8 and M9
stop at the window. The SRAM plan put each tap at the trunk net's pin
nearest its SRAM, and six staging banks took the same pin. R1.7 had seven
taps stacked the same way at a luckier height. Each tap now stands 10 um
along its own feed (``SRAM_CLOCK_TAP_OFFSET``), and a hard placement
blockage keeps cells off the first 4 um of those rows above the banks. I3
reads 0.83% and 0.78%.

A port buffer lost
------------------

I2, the first build with both lines of fixes, failed the sign-off's
``port_buffers`` item: ``map_req_ready`` drove a NAND directly. At placement
the port met only a synthesized buffer, so the flow added none of its own,
and repair later took that buffer out. ``map_req_ready`` and
``eng_data_tready``, whose enables are setup-critical, now always get a
buffer of their own (``PORT_BUFFERS_ALWAYS``), and I3 passes.

Integrated builds
-----------------

======= ========================================== ========= =================== ====== ==========
Build   Sources                                    overflow  hold buffers        SLVT   electrical
                                                   trial /                              check
                                                   after
                                                   tree
======= ========================================== ========= =================== ====== ==========
I1      RTL change and the placement fixes,        1 / 15    794 / 231 / 89      -      -
        4 threads                                            (1,114)
I2      I1 with the clock-tree fixes, 4 threads    1 / 20    789 / 90 / 147      2.60%  fail
                                                             (1,026)
I3      I2 with the port buffers, 8 threads        0 / 24    861 / 144 / 96      4.45%  pass
                                                             (1,101)
======= ========================================== ========= =================== ====== ==========

Predicted against measured
==========================

R1.8 built I3's routed DEF (SHA-256 be504e305329d991...), so every
prediction taken from I3 held:

======================================= ===================== =====================
Item                                    Predicted             R1.8
======================================= ===================== =====================
standard-cell area                      10,627 um2            10,627.1 um2
power at TT, workload, 1.0 GHz          93.2 mW               93.22 mW
hold buffers                            1,101                 1,101 (861 / 144 / 96)
overflow, trial / after the tree        0 / 24                0 / 24
SRAM clocks within 10 ps at SS          20 of 20              20 of 20
register clock-pin slew at TT           about 25 ps           27.8 ps
port skew, own check / sign-off         19.9 / about 20.4 ps  19.9 / 23.2 ps
SLVT share                              4.45%                 4.45%
setup at SS, 1.0 / 1.1 GHz              +0.117 / +0.02 to     +0.117 / +0.026 ns
                                        +0.05 ns
hold at FF / TT                         +0.005 / +0.015 ns    +0.005 / +0.015 ns
static IR drop, VDD / VSS               0.83% / 0.78%         0.83% / 0.78%
sign-off mutants                        29 of 30              29 of 30
======================================= ===================== =====================

The register slew came out 2.7 ps over B7's, since the release layout is
I3's, built at 8 threads, and its worst pin (``u_write_ingress.order_entry``)
sits on another leaf. The sign-off's port skew came out 2.8 ps over B3's
and B7's. Its worst register is ``u_write_ingress.port_data[117]``, one of
the 256 write-data port registers that release 1.8 places against bank 0's
pins, clocked at 298.9 ps against the port registers' mean of 322.1 ps at
SS. In R1.7 these registers stood in the bottom rows further west and the
worst was an answer slot register at 19.2 ps.

Release 1.7 against release 1.8
===============================

================================ ============ ============ ============ ============
Figure                           1.7, 1.0 GHz 1.7, 1.1 GHz 1.8, 1.0 GHz 1.8, 1.1 GHz
                                 (R1.7)       (F1.7)       (R1.8)       (F1.8)
================================ ============ ============ ============ ============
cells at synthesis               51,617       same         51,529       same
standard cells                   63,559       same         63,918       same
standard-cell area (um2)         10,618.3     same         10,627.1     same
flops                            15,682       same         15,682       same
hold buffers                     1,388        same         1,101        same
overflow, trial / after the tree 8 / 37       same         0 / 24       same
routed wire (um)                 775,947      same         781,636      same
SRAM lead at SS, least to most   26.9 to      26.9 to      32.6 to      same
(ps)                             48.9         48.9         49.1
SRAM pins outside 40 +/- 10 ps   2 of 20      2 of 20      0 of 20      same
SRAM clock-pin slew, TT (ps)     37.6         37.6         37.8         same
register clock-pin slew, TT (ps) 32.6         same         27.8         same
port skew, sign-off / check (ps) 19.2 / 24.0  same         23.2 / 19.9  same
worst setup, func SS (ns)        +0.125       +0.034       +0.117       +0.026
worst setup, shift SS (ns)       +0.235       +0.144       +0.224       +0.133
worst hold, FF / TT (ns)         +0.007 /     same         +0.005 /     same
                                 +0.016                    +0.015
power at TT (mW)                 93.44        97.99        93.22        97.75
clock power (mW)                 6.20         -            6.17         -
drop VDD / VSS                   0.85% /      0.93% /      0.83% /      0.90% /
                                 1.05%        1.14%        0.78%        0.84%
drop sensor VDD / VSS            0.24% /      same         0.24% /      same
                                 0.25%                     0.25%
SLVT share                       6.74%        same         4.45%        same
spare clusters                   72           same         72           same
sign-off mutants, all / control  28 / 20      -            29 / 20      -
verdict                          OPEN,        FAIL         OPEN,        FAIL
                                 29 pass      (record)     29 pass      (record)
================================ ============ ============ ============ ============

Worst paths
===========

The sign-off's worst setup path at SS in R1.8 runs from ``map_req_ready``
through its port buffer, the map port's pop and the queue counter's adder
into ``u_map_port.queue_count_q[1]``. The north edge's input budget of
550 ps after the port registers' mean clock sets it:

.. code-block:: text

  0.3489 ^ u_config_registers.queue[3][34]$_DFF_P_/CLK   (reference register)
  0.8989 ^ input external delay                          (550 ps)
  0.9193 ^ port_buffer8919/Y (BUFx3_ASAP7_75t_SL)
  1.0306 v _061460_/Y (OR2x2_ASAP7_75t_SL)
  1.1202 v _074799_/SN (FAx1_ASAP7_75t_SL)
  1.1327 ^ u_map_port.queue_count_q[1]$_DFF_P_/D         data arrival
  1.2501   data required time
  0.1174   slack (MET)

The worst hold path at FF runs inside overlap entry 5, from its action
fields to its map fields, two gates long (54 ps). The two fields sit
behind their own clock gates, and the map gate's branch has three buffer
levels where the action gate's has two, so the capture clock comes 45 ps
after the launch:

.. code-block:: text

  0.2006 ^ u_overlap_table.g_entry[5].new_valid_q[0]$_DFF_P_/CLK   (launch)
  0.2545 v u_overlap_table.g_entry[5].map_q[0]$_DFF_P_/D          data arrival
  0.2454 ^ u_overlap_table.g_entry[5].map_q[0]$_DFF_P_/CLK        (capture)
  0.2493   data required time
  0.0052   slack (MET)

At 909 ps (F1.8) the same two paths are the worst. The setup path keeps its
550 ps input budget and loses the 91 ps of the shorter period, +0.026 ns.
The hold path does not depend on the period, +0.005 ns at FF.

Verdicts
========

- R1.8: ``make signoff TOOL_THREADS=8 SIGNOFF_FLAGS=--record`` from a clean
  clone of b429c4c, 53 minutes. SIGNOFF OPEN, 29 checks pass, ``frozen``
  and ``faults`` (eleven, the new answer-turn fault among them) included;
  goals open on the data rate alone. The own checks pass: four-state on the
  RTL and the routed netlist, SLVT share, scan shift through 16 chains of
  984 and 985 flops, port skew and the SRAM clock slew. The routed DEF's
  SHA-256 starts be504e305329d991, I3's.
- F1.8: ``make signoff SIGNOFF_PERIOD_PS=909 TOOL_THREADS=8`` in the same
  clone after R1.8, on the same layout, 46 minutes. SIGNOFF FAIL on the
  record check alone (its figures are the 1.0 GHz grade's), 29 checks pass,
  slack among them, the data-rate goal alone is open, and the own checks
  pass (port skew 19.9 ps against 45.4 ps).
- ``make views`` in the same clone built the hand-off views of R1.8's
  layout, and ``make flow-picture`` and ``make flow-pictures`` drew the
  README picture and the congestion map from it. The trial route had no
  overflow, so the router wrote no congestion report, and the picture
  script waited on the missing file until it was stopped. It now draws the
  map without markers in that case (flow/picture.tcl), and the committed
  pictures come from that script on R1.8's layout. The 24 tracks after the
  tree lie in the 20 um squares at (140, 40) um (14 tracks), (160, 40) um
  (3) and (120, 100) um (2), west of bank 0 where the write-data port
  register stands.

Last lines of the runs:

.. code-block:: text

  R1.8:
  OPEN  goals        5 of 6 items passed, 0 s
  PASS  faults       11 of 11 items passed, 513 s
  SIGNOFF OPEN resolver (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, record
  CLOCK SKEW PASSED: 1092 port registers within 19.9 ps of their mean (limit 50.0 ps)
  SRAM CLOCK PASSED: 20 macro clock pins, worst slew 37.8 ps at u_descriptor_queue.u_queue_high.u_macro/rclk (limit 60 ps)
  SRAM CLOCK LEAD: worst lead 49.1 ps at u_staging_buffer.u_bank1_low.u_macro/clk, 9.1 ps from the planned 40 ps, 0 of 20 pins outside the 10 ps tolerance (reported, not judged)

  F1.8:
  FAIL  record       20 of 24 items passed, 0 s
  SIGNOFF FAIL resolver (not signed off): 29 passed; failed: record; open: goals; not applicable: antenna, rebuilt, levels

Targets
=======

=================================== ===================== ===================== ======
Target                              Limit                 R1.8                  Met
=================================== ===================== ===================== ======
entry-walking phase                 passes, or explained  passes; stop          yes
                                                          explained (bench)
sign-off mutants                    at least 29 of 30     29 of 30              yes
SRAM clocks within 10 ps of lead    20 (19 at least)      20 of 20              yes
overflow, trial / after the tree    at most 10 / 20       0 / 24                no
hold buffers                        at most 1,400         1,101                 yes
register clock-pin slew at TT       at most 30 ps         27.8 ps               yes
port skew, own check                at most 20 ps         19.9 ps               yes
port skew, sign-off                 at most 19.2 ps       23.2 ps               no
setup at SS, 1.0 GHz / 909 ps       +0.100 ns / above 0   +0.117 / +0.026 ns    yes
hold at FF / TT                     above 0               +0.005 / +0.015 ns    yes
macro clock-pin slew at TT          at most 50 ps         37.8 ps               yes
standard-cell area                  at most 10,650 um2    10,627.1 um2          yes
power at TT, 1.0 GHz                at most 93.92 mW      93.22 mW              yes
spare clusters (focus clusters)     at least 72 (9)       72 (9)                yes
static IR drop, VDD / VSS           within 0.1 point of   0.83% / 0.78%         yes
                                    0.85% / 1.05%
=================================== ===================== ===================== ======

SLVT share fell to 4.45% from 6.74%; release 1.6 had 3.36%, and P5 3.07%.
The cause is named and the flow now recovers power after the route stage's
repairs, but the clock-tree changes leave the route stage fewer cells to
give back in I3 than in P5.

Open and weaknesses
===================

- The overflow after the tree is 24 tracks against 20, after four attempts
  in this release and three in release 1.7 (Layout targets). The detailed
  route is clean. Why the repairs' buffers on the write-data nets gather in
  the bottom rows was not traced.
- The sign-off's port skew is 23.2 ps against 19.2 ps, after three attempts
  aimed at the gated branch that set the own check's figure. Its worst
  register moved to the write-data port registers that this release places
  against bank 0's pins, which no attempt addressed.
- The sign-off mutant that survives (an inverted clock at entry 21's map
  gate) cannot be seen by a simulation without delays.
- The stall trace read the port transfers and the bench's own counts of the
  surviving binary. No waveform of it exists, so the entry states at the
  stop are inferred from those.
- invalidate_random's shared-sets phase leaves 106 of its 192 lookups
  unpredicted. The counters bound them, but no check names the way that a
  fill took.
- The data-rate goal stays open as in release 1.7.

Confirming run
==============

C1.8 is ``make signoff TOOL_THREADS=8`` from a clean clone of fdc1e97, the
commit with this record's runs, the sign-off's recorded figures and the
documents, 52 minutes. It built the same routed DEF as R1.8 (SHA-256
be504e305329d991...).

.. code-block:: text

  PASS  faults       11 of 11 items passed, 484 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF OPEN resolver (not signed off): 30 passed; open: goals; not applicable: antenna, rebuilt, levels

The own checks pass as in R1.8, and the mutant check caught 29 of 30. CI
(.ci/run under ``env -i`` with an empty HOME, on a clean clone of fdc1e97)
passed in 8 minutes 33 seconds, its mutant check at 29 of 30 as well.
