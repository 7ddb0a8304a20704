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
T10.7   T9.7 with the passage limit at 70%               1,254 / 72 / 10    6 / 33    +25.6    72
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

R1.7 built T9.7's layout again (the same trial route and hold buffers) and
its overflow after the tree is 37 tracks, against 16 and 17 for T5.7 to
T8.7. The hottest squares lie on the south edge at x = 180 to 220 um, where
seven nets take 12 overflowing cells each on M6: the staging buffer's
write data from a register in the channel west of bank 1 to the banks' pins
and to the second write-data stage in the next channel. The passage limit
pushes those registers down into the channels between the bank pairs. T10.7
relaxed the limit to 70% and gave 33, and without a limit (T4.7) the band
under the sensor's south-east corner overflowed instead (23). The target
stays open after these three attempts (passage limit, answer slots without
new wiring to the entries, 70% limit).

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

Bench
=====

Release 1.6 used all twelve runs of the sign-off's bench. To make room for
the invalidate runs, its three backpressure runs (seeds 5, 6 and 12) became
three phases of one run. Each phase resets the bench's models, knobs, cycle
count and command ids to their values at time 0, seeds the random generator
from its own seed and resets the design for 10 cycles, so it sends exactly
the traffic of its release 1.6 run. Two runs were added: invalidate_cases,
with one phase for each case of the interface specification that names an
invalidate, and invalidate_random, which mixes invalidates with writes,
trims, configuration and sensor packets, relocations and resets. The
reference model now predicts the outcome of every lookup that the
specification decides, and every run ends by reading HIT_COUNT, MISS_COUNT
and INVALIDATE_COUNT against what the map port and the answers showed.

Runs of release 1.6 against 1.7
-------------------------------

Release 1.6's figures come from its bench on its RTL (commit 35f20f6), 1.7's
from the new bench on the 1.7 RTL (commit f9dbaeb). Every figure of every
release 1.6 run and phase is the same:

================= ======= ======== ========= =========== =========================
Run or phase      Cycles  Commands Beats out Completions Other figures
================= ======= ======== ========= =========== =========================
workload          27,805  13,128   26,752    86          500 commands and 995 beats
                                                         per 1,000 cycles, hit
                                                         latency 7
same_extent       22,345  106      15,104    88          one extent 607 beats per
                                                         1,000 cycles
miss_storm        66,875  8,256    39,552    308
staging_full      44,701  103      28,160    90          both latencies 7
backpressure 5    37,502  264      16,384    104
backpressure 6    49,857  261      18,816    113
backpressure 12   43,621  250      18,816    114
completion_order  12,603  88       9,472     376
config_sensor     39,381  133      15,232    71
reset_alone       5,680   121      2,907     16
reset_traffic     10,508  362      6,063     31
reset_sensor      46,834  0        0         0           sensor read 105 cycles
split_rule        35,810  88       29,696    64          candidates 6 and 6
split_random      41,460  103      33,408    56          candidates 11 and 9
================= ======= ======== ========= =========== =========================

The action counts and the peak of held entries are also the same. The
cycles are counted, as before, at the STATUS read that ends a run, ahead of
the three counter reads added after it.

Opcode 6
--------

Opcode 6 is the invalidate now. Bad opcodes are still drawn from 5 to 16 in
random traffic, and a draw of 6 is sent as opcode 0 without a further draw,
so no random stream moves. Two of release 1.6's runs change:

- config_sensor: the packet that carried opcode 6 carries opcode 0. It is
  still answered with status 4 and ``ERROR_COUNT`` still reads 0x0D000000.
  Only the opcode field of that packet and of its answer differ.
- reset_traffic: one bad opcode drawn as 6 is sent as 0, and its answer
  carries opcode 0.

The other runs and the three backpressure phases drew no 6.
invalidate_random drew four, sent as 0.

Lookups
-------

================= ========= ====== ====== =========== ============= =========================
Run or phase      Predicted Hits   Misses Unpredicted Maybe chained HIT_COUNT (range)
================= ========= ====== ====== =========== ============= =========================
workload          12,797    12,669 128    0           1,333         11,442 (11,336 to 12,669)
same_extent       37        35     2      0           12            26 (23 to 35)
miss_storm        3,306     44     3,262  4,926       114           3,788 (3,787 to 3,900)
staging_full      84        39     45     0           0             39 (39 to 39)
backpressure 5    80        20     60     150         62            33 (31 to 69)
backpressure 6    80        20     60     157         64            30 (29 to 65)
backpressure 12   83        23     60     132         44            66 (65 to 114)
completion_order  58        28     30     0           3             6 (6 to 6)
config_sensor     98        57     41     0           16            2 (2 to 13)
reset_alone       81        30     51     0           17            5 (5 to 16)
reset_traffic     166       26     140    75          66            0 (0 to 0)
reset_sensor      0         0      0      0           0             0 (0 to 0)
invalidate_cases  464       183    281    12          21            0 (0 to 0)
invalidate_random 585       308    277    0           81            1 (1 to 13)
split_rule        64        16     48     0           0             16 (16 to 16)
split_random      77        53     24     0           11            44 (42 to 53)
================= ========= ====== ====== =========== ============= =========================

MISS_COUNT and INVALIDATE_COUNT fall inside their ranges in every run, and
those ranges are a single value except in backpressure 5 (0 to 1) and 12
(2 to 10), config_sensor (0 to 1) and invalidate_random (MISS_COUNT 1 to
16), where a COUNTER_CLEAR falls among commands in flight. The counters
count from the last clear, which in reset_traffic, config_sensor and
invalidate_cases comes late in the run, so invalidate_cases also reads them
after every few phases.
The twelve unpredicted lookups of invalidate_cases are the invalidates on
the fill's own way, whose outcome turns on the cycle: bit 0 was 1 at 8 of
the 12 offsets and fell from 1 to 0 once, as required. invalidate_cases
answered 76 invalidates and invalidate_random 113, with 2 and 9
relocations.

Coverage
--------

The sign-off's coverage check on the 1.7 sources passes with 1,091 of 1,093
lines (99.8%) and 477 of 479 branches (99.6%), against 1,020 of 1,022 and
445 of 447 for release 1.6. Every line and branch added for the invalidate
is reached, so the holes are release 1.6's two: the default item of the
sensor interface's case (rtl/sensor_interface.sv:92, 93) and the test-mode
arm of the reset synchronizer (rtl/reset_synchronizer.sv:23). The check
counts lines and branches only, so the terms of a condition, such as the
turn between an invalidate answer and a packet's, are not measured.

Fault and mutants
-----------------

With the tag banks' gates held closed and the wrappers' assertion deleted
(fault ``tag_gate_stuck_closed_unasserted``), the workload fails on the
bench's own prediction:

.. code-block:: text

   workload           FAIL   0.04 s
   BENCH FAIL cycle 817: write id 0082 of extent e34e077a was predicted to hit, but it fetched

``make invalidate-mutants`` builds twelve hand mutants of the invalidate
logic and runs the twelve runs on each until one fails. Every one is killed,
all by invalidate_cases, and both invalidate runs pass on the design:

====================== ======================================================
Mutant                 First failing line
====================== ======================================================
no_tag_clear           answer to invalidate id 0008 of extent 4f0a5014: bit 0
                       is 1, but the lookup was predicted to give 0
wrong_way              the same line
no_release_fetch       write id 0019 of extent 53b7601e was predicted to miss,
                       but it went on without a fetch
early_answer           not quiet after 2000 cycles (an answer is lost)
marker_skipped         answer to invalidate id 019a of extent 171bea42 came
                       before trim id 0199, accepted ahead of it, was closed
dropped_inverted       answer to invalidate id 0005: bit 0 is 1, but the
                       lookup was predicted to give 0
count_stuck            read of 0x0D: value 00000000, expected 00000003
clear_skips_count      read of 0x0D: value 00000003, expected 00000000
not_chained            answer to invalidate id 0016 came before write id 0015,
                       accepted ahead of it, was closed
release_miss_uncounted read of MISS_COUNT: 8, expected 12 to 12
fifth_slot             command 6018e... taken with 5 invalidates unanswered
plru_touched           trim id 013e of extent 784a285a was predicted to hit,
                       but it fetched
stale_pin              write id 0233 fetched extent a721c8d2, so the fill for
                       write id 0230 was skipped while write id 0232, released
                       by an invalidate, still pinned the cleared way
====================== ======================================================

In R1.7 the sign-off's mutant check caught 28 of 30 drawn mutants and 20
of 20 in control logic, against 29 and 20 in release 1.6. One survivor is
release 1.6's (a clock gate's clock inverted at another gate's clock pin).
The other is new: the pin of a write released by an invalidate stuck at the
invalidate's own way (``retire_invalidate`` stuck at 0 in
``!retire_invalidate``, rtl/overlap_table.sv). Such a write keeps pinning
the cleared way while it fetches, and nothing else differs, so the bench
passed. The last phase of invalidate_cases (pin after a release) now fills
another extent of the set in that window, with the other three ways pinned,
and expects that extent to hit afterwards. That kills the change made in
every entry, the thirteenth of ``make invalidate-mutants`` (stale_pin
above). The sign-off's mutant acts in entry 25 alone, and the phase's
released write takes a lower entry, so the mutant still survives in C1.7
and in CI (28 of 30). A version of the phase that walks the released write
over the entries, with held writes below it, reached entries 5 to 34 but
hung on the design partway through and was not kept. Entries 0 to 4 cannot
be reached that way, since the phase's own five commands take them. The
design was not changed to remove the mutant, and the score stays open.

Times
-----

On the 1.7 RTL (f9dbaeb), with other work on the machine:

================= ========= =============
Run               Verilator Four-state
================= ========= =============
workload          1.14 s    1.83 s
same_extent       0.79 s    1.35 s
miss_storm        1.81 s    2.01 s
staging_full      0.89 s    1.63 s
backpressure      2.45 s    2.64 s
completion_order  0.25 s    1.03 s
config_sensor     0.70 s    1.95 s
reset_alone       0.10 s    0.64 s
reset_traffic     0.27 s    1.10 s
reset_sensor      1.09 s    1.91 s
invalidate_cases  0.67 s    1.77 s
invalidate_random 0.43 s    1.39 s
twelve runs       10.6 s    19.3 s
split_rule        0.67 s    1.35 s
split_random      1.11 s    1.45 s
================= ========= =============

Release 1.6's twelve took 9.9 s in Verilator on its RTL. The sign-off's
bench check passes the twelve runs (``signoff run --only design,bench``,
64 s with its own build).

What is not checked
-------------------

- HIT_COUNT is held to a range, not a value, wherever a command follows its
  extent's previous one within a few cycles of that one's retire, because the
  ports do not show whether it was chained. The ranges are in the table
  above; the widest is the workload's (1,333 such commands).
- Lookups in sets shared by extents that fill are left unpredicted outside
  the directed cases, because the bench models the tree pseudo-LRU only in
  miss_storm's replacement case. miss_storm and the backpressure and
  reset_traffic runs have 75 to 4,926 unpredicted lookups each.
- invalidate_random keeps every extent in a set of its own, so that every
  lookup is predicted. Fills and invalidates of one set meet only in the
  directed phases.
- The outcome of an invalidate on a fill's own way in the fill's write cycle
  is checked only as a pattern over twelve offsets (1 then 0, both seen),
  and the filled extent must still hit; the cycle itself cannot be seen.
- The turn-taking of invalidate answers and configuration answers that wait
  together, and a finished sensor answer going first, are not checked. The
  bench checks only that an invalidate answer never waits for a sensor read.
- The cycle in which an invalidate takes effect is not visible. The bench
  checks that its answer follows every earlier write-through of its extent
  and that commands behind it fetch what the map manager holds.
- The counter reads at the end of reset_traffic, config_sensor and
  invalidate_cases cover only the traffic since their last clear, which
  comes late in those runs.
- The bench reads "answered" in the specification's rule for a fifth
  invalidate as "shown on host_rsp", as it already did for sensor reads.
  With host_rsp_ready held low the design then takes six invalidates (one
  answer shown, four outstanding, one in the port register), which the
  table-full phase requires.
- The fault entries queue_read_gate_stuck_closed and
  queue_write_gate_stuck_closed now name the run backpressure, whose first
  phase is release 1.6's backpressure_5 run. The read fault was run again
  and fails in that phase on the wrapper's assertion (``read_finds_edge``,
  cycle 1,401 of the run), as before; the write fault was not run again.

Predicted against measured
==========================

======================================= ===================== =====================
Item                                    Predicted             R1.7
======================================= ===================== =====================
standard-cell area                      about 10,650 um2      10,618.3 um2
power at TT, workload, 1.0 GHz          93.9 mW               93.44 mW
hold buffers                            about 1,400           1,388 (875 / 57 / 456)
overflow, trial / after the tree        1 to 8 / 16 to 37     8 / 37
SRAM clocks within 10 ps at SS          15 to 20 of 20        18 of 20
setup at SS, 1.0 / 1.1 GHz              +0.10 / +0.01 ns      +0.125 / +0.034 ns
======================================= ===================== =====================

R1.7's layout is T9.7's, so the predictions that named a range of trial
builds held. Power came out 0.48 mW under the prediction: the clock tree
buffers drew 6.20 mW against S6.7's 6.61 mW and release 1.6's 6.26 mW, and
the workload's power moves by that much with the tree between builds. The
flops drew 10.86 mW against 10.78 mW in release 1.6, for 168 more. Of the
new registers, those in the answer slots and ``INVALIDATE_COUNT`` sit behind
clock gates that the workload never opens.

Release 1.6 against release 1.7
===============================

================================ ============ ============ ============ ============
Figure                           1.6, 1.0 GHz 1.6, 1.1 GHz 1.7, 1.0 GHz 1.7, 1.1 GHz
                                 (R1.6)       (F1.6)       (R1.7)       (F1.7)
================================ ============ ============ ============ ============
cells at synthesis               50,972       same         51,617       same
standard cells                   63,292       same         63,559       same
standard-cell area (um2)         10,568.8     same         10,618.3     same
flops                            15,514       same         15,682       same
hold buffers                     2,101        same         1,388        same
overflow, trial / after the tree 2 / 9        same         8 / 37       same
routed wire (um)                 769,080      same         775,947      same
SRAM lead at SS, least to most   28.4 to      28.4 to      26.9 to      26.9 to
(ps)                             48.2         48.2         48.9         48.9
SRAM pins outside 40 +/- 10 ps   1 of 20      1 of 20      2 of 20      2 of 20
SRAM clock-pin slew, TT (ps)     37.8         37.8         37.6         37.6
register clock-pin slew, TT (ps) 26.4         same         32.6         same
port skew, sign-off / check (ps) 17.4 / 10.9  same         19.2 / 24.0  same
worst setup, func SS (ns)        +0.130       +0.039       +0.125       +0.034
worst setup, shift SS (ns)       +0.224       +0.133       +0.235       +0.144
worst hold, FF / TT (ns)         +0.009 /     same         +0.007 /     same
                                 +0.016                    +0.016
power at TT (mW)                 93.57        98.13        93.44        97.99
clock power (mW)                 6.26         -            6.20         -
drop VDD / VSS                   0.82% /      0.89% /      0.85% /      0.93% /
                                 0.95%        1.02%        1.05%        1.14%
drop sensor VDD / VSS            0.24% /      same         0.24% /      same
                                 0.25%                     0.25%
SLVT share                       3.36%        same         6.74%        same
spare clusters                   72           same         72           same
sign-off mutants, all / control  29 / 20      -            28 / 20      -
verdict                          OPEN,        FAIL         OPEN,        FAIL
                                 29 pass      (record)     29 pass      (record)
================================ ============ ============ ============ ============

The SLVT share doubled and the register clock slew rose by 6 ps. Neither
comes near its limit (28% and 60 ps), and neither was traced. The port
skew of the own check rose from 10.9 to 24.0 ps, within its 50 ps (45.5 ps
at 1.1 GHz).

Verdicts
========

- R1.7: ``make signoff TOOL_THREADS=8 SIGNOFF_FLAGS=--record`` from a clean
  clone of b2575f2, 53 minutes. SIGNOFF OPEN, 29 checks pass, ``frozen``
  (pins and outline against release 1.4's layout) and ``faults`` (ten,
  the new tag-gate fault among them) included; goals open on the data rate
  alone. The own checks pass: four-state on the RTL and the routed netlist,
  SLVT share, scan shift through 16 chains of 984 and 985 flops, port skew
  and the SRAM clock slew. The routed DEF's SHA-256 starts 82592499a674a361.
- F1.7: ``make signoff SIGNOFF_PERIOD_PS=909 TOOL_THREADS=8`` in the same
  clone after R1.7, on the same layout, 45 minutes. SIGNOFF FAIL on the
  record check alone (its figures are the 1.0 GHz grade's), 29 checks pass,
  slack among them, and the own checks pass.
- ``make views`` in the same clone built the hand-off views of R1.7's
  layout, and ``make flow-picture`` and ``make flow-pictures`` drew the
  README picture and the congestion map from it.

Last lines of the two runs:

.. code-block:: text

  R1.7:
  OPEN  goals        5 of 6 items passed, 0 s
          fail bench_beats_per_kcycle: 995 (at least 1000) [open: ...]
  PASS  faults       10 of 10 items passed, 323 s
  N/A   record       22 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN resolver (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, record
  CLOCK SKEW PASSED: 1090 port registers within 24.0 ps of their mean (limit 50.0 ps)
  SRAM CLOCK PASSED: 20 macro clock pins, worst slew 37.6 ps at u_descriptor_queue.u_queue_high.u_macro/rclk (limit 60 ps)
  SRAM CLOCK LEAD: worst lead 26.9 ps at u_descriptor_queue.u_queue_high.u_macro/wclk, 13.1 ps from the planned 40 ps, 2 of 20 pins outside the 10 ps tolerance (reported, not judged)

  F1.7:
  FAIL  record       20 of 24 items passed, 0 s
  SIGNOFF FAIL resolver (not signed off): 29 passed; failed: record; open: goals; not applicable: antenna, rebuilt, levels

Targets
=======

=================================== ===================== ===================== ======
Target                              Limit                 R1.7                  Met
=================================== ===================== ===================== ======
hold buffers                        at most 2,101         1,388                 yes
overflow, trial / after the tree    at most 10 / 20       8 / 37                no
macro clock-pin slew at TT          at most 50 ps         37.6 ps               yes
SRAM clocks within 10 ps of lead    at least 19 of 20     18 of 20              no
standard-cell area                  at most 10,692.9 um2  10,618.3 um2          yes
power at TT, 1.0 GHz                at most 93.92 mW      93.44 mW              yes
spare clusters (focus clusters)     at least 72 (9)       72 (9)                yes
sign-off mutants                    at least 29 of 30     28 of 30              no
=================================== ===================== ===================== ======

The area limit is release 1.6's area plus the flow synthesis's 124.2 um2
for the change, and the power limit release 1.6's power plus the predicted
0.35 mW. The mutant row is the same in C1.7 and CI, after the new phase of
invalidate_cases (Bench, Fault and mutants).

Open and weaknesses
===================

- The overflow after the tree is 37 tracks against 20, after three
  attempts (Builds). The detailed route is clean.
- Two SRAM clock pins, the descriptor queue's high half, are 13.1 ps late
  at SS. The global route's estimate had them 7.7 ps late, within the
  tolerance. No attempt was made in this release, because any would have
  needed another release build.
- The route stage's hold repair now leaves ends that meet the margin
  alone. The tree stage's repair was not traced and may pad in the same way
  (875 buffers in R1.7).
- The answer turn between invalidate and configuration answers is not
  checked by the bench, and invalidate_random keeps one extent a set (Bench,
  What is not checked).
- The issue stage's 444 more cells in the unit synthesis are not traced
  beyond the reading that its own change is one term.
- The sign-off's mutant score is 28 of 30 against 29 (Bench, Fault and
  mutants).
- The data-rate goal stays open as in release 1.6.

Confirming run
==============

C1.7 is ``make signoff TOOL_THREADS=8`` from a clean clone of 152092d, the
commit with this record's runs and the documents, 57 minutes. It built the
same routed DEF as R1.7 (SHA-256 82592499a674a361...), and its bench
carries the phase pin after a release.

.. code-block:: text

  PASS  faults       10 of 10 items passed, 409 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF OPEN resolver (not signed off): 30 passed; open: goals; not applicable: antenna, rebuilt, levels

The own checks pass as in R1.7, and the mutant check caught 28 of 30.
CI (.ci/run under ``env -i`` with an empty HOME, on a clean clone of
152092d) passed in 10 minutes 12 seconds.

