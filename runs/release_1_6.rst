===============
Release 1.6 run
===============

Release 1.6 takes back the hold buffers, routing resource and SRAM clock
margin that release 1.5 gave away. The RTL, the pins and the outline are
1.5's. The changes are in the flow: the route stage's estimates, a soft
ring round the sensor halo, and the SRAM clock plan. The layout is a
full-layer revision, placed and routed afresh.

Runs named here:

- **R1.5**, **F1.5**: release 1.5's release runs. The 1.5 layout figures
  below come from the working tree's build of 550b949, whose routed DEF has
  R1.5's SHA-256 (ffd6a3a6e6dc...).
- **R1.4**: release 1.4's run. Its layout is release 1.3's base layers with
  a metal-only patch, so its cell and hold figures are read on the base
  build that ``make eco`` rebuilds from a2b7de5 inside 08e5f8b.
- **W1.6** to **W12.6**: trial builds in the working tree, ``make final
  TOOL_THREADS=8`` into folders of their own, each with its trial route.
  **T1** to **T3**: placement trials through the route stage.
- **R1.6**: ``make signoff TOOL_THREADS=8 SIGNOFF_FLAGS=--record`` from a
  clean clone of b7e5fe6, 33 minutes. Its routed DEF has the SHA-256
  1298c7c1ef413743..., the same as W9.6's, from which the layout figures
  that the sign-off does not print were read.
- **F1.6**: ``make signoff SIGNOFF_PERIOD_PS=909 TOOL_THREADS=8`` in the
  same clone after R1.6, on the same layout, 31 minutes.
- **C1.6**: the confirming ``make signoff TOOL_THREADS=8`` from a clean clone
  of 6ef1798, the commit with this record and the documents, 41 minutes
  (Confirming run, below).

Attribution
===========

Cells and area
--------------

``make report-cell-classes`` on each routed layout (um2):

======================= ========= ========= ========= ========= ========= =========
Class                   1.4 cells 1.4 um2   1.5 cells 1.5 um2   1.6 cells 1.6 um2
======================= ========= ========= ========= ========= ========= =========
synthesized logic       30,133    3,255.39  25,151    3,041.99  25,153    3,035.59
resized logic           4,026     351.80    9,483     540.31    9,504     553.72
flops                   15,514    5,655.58  15,514    5,657.29  15,514    5,657.30
register clock gates    147       38.58     147       38.58     147       38.58
macro clock gates       0         0         20        5.83      20        6.42
clock-tree buffers      1,601     367.40    1,534     354.48    1,574     359.24
timing-repair buffers   5,808     428.29    5,999     455.23    6,026     455.99
logic rebuilt by repair 407       42.09     315       31.73     286       30.12
tie cells               204       8.92      205       8.97      204       8.92
hold buffers            2,175     155.77    3,214     248.18    2,101     157.67
port buffers            811       51.00     1,036     64.09     1,002     62.13
scan-enable tree        602       70.89     594       69.55     582       67.53
spares                  1,200     138.87    1,179     135.55    1,179     135.55
standard cells          62,628    10,564.60 64,391    10,651.77 63,292    10,568.75
taps (apart)            7,605     221.76    7,605     221.76    7,605     221.76
======================= ========= ========= ========= ========= ========= =========

Release 1.5's growth is the hold buffers (+1,039 cells, +92 um2) and the
port buffers (+225). The resized logic grew too, because 1.5's repairs
swapped size where 1.4's swapped Vt.

Hold buffers
------------

``make report-hold-paths HOLD_STAGE=final`` counts each hold buffer under
the class of the worst path through it:

================= ======= ======= ============
Class             1.4     1.5     1.6 (R1.6)
================= ======= ======= ============
within a unit     285     422     279
between units     269     1,016   76
from input ports  691     919     1,011
scan-in           930     857     735
total             2,175   3,214   2,101
================= ======= ======= ============

In 1.5, 928 of the buffers between units sat on paths from the overlap
table into the issue stage. The flow inserts hold buffers in three passes,
and the route stage's pass grew most (1,060, 2,044 and 110 buffers in 1.5
against 917, 979 and 279 in 1.4). That pass repairs on the global route's
estimates. ``make report-hold-paths HOLD_STAGE=grt HOLD_ESTIMATES=`` routes
each clock-tree database as that stage does and lists the ends under the
10 ps margin before its repair, with their need below the margin in all,
the mean lag of the capture clock behind the launch clock (skew) and the
mean derate on the clock paths that launch and capture do not share (ps).
Old estimates are those of release 1.5 and before, rules those with the
extraction rules read:

================ ======== ===== ==== ====== ======== ===== ==== ====== ============== =====
Class            1.4 ends need  skew derate 1.5 ends need  skew derate 1.5 rules ends need
================ ======== ===== ==== ====== ======== ===== ==== ====== ============== =====
within a unit    8        20.0  41.7 18.3   60       493.5 43.9 16.1   0              0
between units    38       281.1 59.2 14.5   72       744.6 73.2 14.5   0              0
from input ports 36       100.1 32.4 14.5   135      772.4 35.8 10.1   42             169.2
scan-in          72       353.6 37.9 9.2    78       575.6 43.3 11.4   30             47.2
================ ======== ===== ==== ====== ======== ===== ==== ====== ============== =====

The ports' minimum delay is 0 ps from the mean register arrival in every
release, so the port class comes from registers clocked after the mean and
from the derate. The scan-in class comes from the order of the chains and
the skew between neighbours. The functional classes in 1.5 come from skew
that extraction does not confirm. ``make report-clock-estimates`` compares
the route stage's estimate of every clock pin with the routed layout's
extraction (fast corner):

====================================== =========== =========== ===========
Estimate less extraction, registers    mean (ps)   spread (ps) worst (ps)
====================================== =========== =========== ===========
1.4, old estimates                     17.9        3.3         47.3
1.5, old estimates                     19.2        8.4         52.1
1.5, with the extraction rules         -0.2        1.1         3.4
1.6 (R1.6), with the extraction rules  0.3         1.3         5.2
====================================== =========== =========== ===========

The router's estimate after a global route prices the routed clock trunks by
layer alone unless the extraction rules are read (tools/). On 1.5's tree it
put the clock gates 15.0 ps late on average and 8.6 ps apart, up to 47.5 ps
at the staging channels' gates and 31 ps at the overlap table's map and
action gates, where 1.4's tree was off by 13.8 ps and 3.5 ps apart. The
repair then padded paths that met hold once routed.

The chains into ``u_issue_stage.request_map_entry_q`` show it. In both
releases launch and capture share ``clk``, ``clkbuf_0_clk`` and
``clkbuf_1_0__f_clk``. The launch branch runs through an entry's map gate
and its three buffers, the capture branch through ``clkbuf_leaf_0_clk``,
the issue stage's request gate (ICGx1) and its tree. At the route stage's
old estimate, 1.4 had launch 186.8 ps and capture 234.3 ps (slack +17.1 ps
on the worst such chain), and 1.5 had launch 167.7 ps and capture 245.3 ps
(slack -14.8 ps, 51 ends under the margin). What moved is the capture
branch's estimate: the request gate drives a BUFx24 root in 1.5 where 1.4
had a BUFx12, and the estimate gave the gate 47.3 ps against 34.0 ps once
extracted, and ``clkbuf_leaf_0_clk`` 51.9 ps against 39.6 ps. Extracted,
1.5's capture clock arrives at 205.1 ps and its launch at 159.6 ps. With
the extraction rules no chain of this kind is under the margin.

Overflow
--------

Overflow in tracks, from the router's congestion reports and logs
(``congestion_squares.py REPORT 20 8 --log LOG --def DEF``):

======================== ===== ===== ===== ===== ===== ========================
Route                    M2    M4    M6    M7    total hottest 20 um squares
======================== ===== ===== ===== ===== ===== ========================
1.4 trial                2     2     6     0     10    (180, 0) 6
1.4 after the tree       1     10    9     0     20    (160, 80) 6
1.5 trial                4     11    6     5     26    (200, 0) 9, (140, 40) 6
1.5 after the tree       11    24    21    4+4   64    (100, 40) 18, (120, 40) 15
1.6 trial (R1.6)         0     1     1     0     2     (180, 0) 1, (220, 80) 1
1.6 after the tree       1     3     5     0     9     (180, 80) 4, (220, 80) 2
======================== ===== ===== ===== ===== ===== ========================

1.5's after-tree overflow (the M3 and M5 figures are 1 and 3) lies in the
band under the sensor halo, x = 100 to 160 um and y = 40 to 60 um. Its
cells are the issue stage and the overlap table's entry-select logic. The
nets of the three hottest squares are overlap-table logic (111, 115 and 15
of them), gated clock nets of the overlap table (24, 31 and 8) and a few
scan enables. Every overlap entry has about 97 registers west of the sensor
and 45 east of it (most of its ``map_q``), so its clock trees and its data
cross below the sensor, where the placer had packed cells against the halo.
1.4's trial route, which its base build lacked, was run on a copy of its
placed database at 4 threads.

Planned changes and predictions
-------------------------------

These were written from the attribution on 1.5's databases before W1.6,
the first build with them:

======================================= ===================================================
Change                                  Prediction
======================================= ===================================================
extraction rules before the route       the route stage's hold repair on 1.5's clock-tree
stage's estimates                       database inserted 506 buffers instead of 2,044, so
                                        about 1,680 hold buffers in all, and no chain into
                                        ``request_map_entry_q``
SRAM clock plan counting the gate       every SRAM clock within 10 ps of its lead at SS
(measured 45 to 50 ps at SS)
ICGx5 in front of the macro clock pins  slew under 50 ps at TT, without a figure
soft ring round the sensor halo         made after W1.6 to W3.6 showed the band under the
                                        sensor at 48 to 55 tracks after the tree, without a
                                        figure
======================================= ===================================================

No change was planned for area or power. Their targets rest on the hold
buffers going back to 1.4's count.

Builds
======

================ ========================================== ====================== ============ ===========
Build            Change on the one before                   hold buffers (CTS /    overflow     SRAM lead
                                                            route / detail)        trial /      at CTS, from
                                                                                   after tree   plan (ps)
================ ========================================== ====================== ============ ===========
1.5 (R1.5)       -                                          1,060 / 2,044 / 110    26 / 64      -36 to +10
W1.6             extraction rules, gate counted, ICGx5      1,276 / 577 / 90       - / 54       -40 to +9
W2.6             ten feeds a trunk net                      1,170 / 496 / 63       26 / 48      -14 to +11
W3.6             gate counted at 55 ps                      1,083 / 455 / 52       - / 55       -12 to +8
T1               ring of 5 um on W2.6                       1,096 / 831 / 162      2 / 24       -
W4.6             ring, gate at 45 ps, choice 20 ps early    1,073 / 944 / 125      2 / 24       -22 to +11
W5.6             repeater on feeds over 150 um              1,034 / 752 / 191      2 / 21       -24 to +11
W6.6             farthest SRAMs first                       1,104 / 811 / 123      2 / 35       -10 to +12
T2               ring of 8 um                               1,273 / 482 / 140      15 / 63      -
T3               placement density 0.58                     1,288 / 487 / -        - / 79       -
W7.6             six feeds a net                            1,006 / 930 / 90       2 / 20       -14 to +11
W8.6             useful-skew buffers ahead of the plan      1,010 / 835 / 115      2 / 9        -12 to +10
W9.6 (= R1.6)    trim after the global route                1,010 / 835 / 256      2 / 9        -12 to +10
W10.6            seven feeds a net                          1,033 / 924 / 283      - / 22       -
W11.6            BUFx8 taps and repeaters, no early choice  953 / 852 / 279        - / 28       -
W12.6            BUFx8 taps and repeaters                   1,024 / 1,054 / 244    - / 27       -
================ ========================================== ====================== ============ ===========


W3.6 and W11.6 to W12.6 were built with the settings on top of the build
named. W9.6 and a build with a choice 30 ps early gave the same routed DEF.
The lead column is the clock tree stage's own figure at the plan, on
placement estimates.

On W7.6's extracted layout the SRAMs ran 6 to 42 ps early, although the
plan had them within 14 ps. The clock tree stage aims at the registers'
mean as it stands then, and the useful-skew buffers, the timing repair and
the routes move that mean later by about 13 ps (296.1 ps at the plan, 312.5
ps on the extracted layout), while the long feeds come out faster once
extracted. The useful-skew buffers now go in ahead of the plan (W8.6), and
after the global route a trim step (flow/sram_clock_trim.tcl) compares each
SRAM clock with the registers' mean on the stage's estimates, which track
extraction, and puts BUFx2 delay buffers ahead of the gates of each early
one (W9.6, 14 buffers). Feeds past 150 um get a repeater halfway, the SRAMs
farthest from the clock port choose first, and a trunk net feeds at most
six, because ten on the root also took bank 0, whose three delay buffers a
half then crowded its channel's mouth (16 tracks in W6.6's square (180,
0)).

The ring (SENSOR_RING_BLOCKAGE = 5, a soft blockage 5 um wide west, east
and south of the halo) keeps cells off the halo's edge. It took the trial
route from 26 to 2 tracks. Its after-tree figure moves with the clock tree
(9 to 35 tracks on the same placement, W4.6 to W12.6), an 8 um ring gave 15 and 63, and a
lower placement density 79 after the tree.

Predicted against measured
==========================

======================================= ===================== =====================
Item                                    Predicted             R1.6
======================================= ===================== =====================
hold buffers                            about 1,680           2,101 (1,010 / 835 /
                                                              256)
chains into ``request_map_entry_q``     none under the margin none (0 buffers on
                                                              them, 928 in 1.5)
SRAM clocks within 10 ps of the lead    20 of 20              19 of 20
at SS
macro clock-pin slew at TT              under 50 ps           37.8 ps
======================================= ===================== =====================

The hold prediction was made on 1.5's placement. The ring changed the
placement, and the port class grew (1,011 buffers against 919): with the
extraction rules the route stage's pass still finds 58 port ends and 29
scan-in ends under the margin, 292 ps of need in all, and pads them with
835 buffers. The route stage's repair pads ends that fall short of the
margin by a few picoseconds with several buffers each, which the prediction
did not count.

Release 1.5 against release 1.6
===============================

================================ ============ ============ ============ ============
Figure                           1.5, 1.0 GHz 1.5, 1.1 GHz 1.6, 1.0 GHz 1.6, 1.1 GHz
                                 (R1.5)       (F1.5)       (R1.6)       (F1.6)
================================ ============ ============ ============ ============
standard cells                   64,391       same         63,292       same
standard-cell area (um2)         10,651.8     same         10,568.8     same
hold buffers                     3,214        same         2,101        same
overflow, trial / after the tree 26 / 64      same         2 / 9        same
routed wire (um)                 773,229      same         769,080      same
SRAM lead at SS, least to most   21.6 to      -            28.4 to      28.4 to
(ps)                             72.5                      48.2         48.2
SRAM pins outside 40 +/- 10 ps   10 of 20     -            1 of 20      1 of 20
SRAM clock-pin slew, TT (ps)     64.0         -            37.8         37.8
register clock-pin slew, TT (ps) 23.9         same         26.4         same
port skew, sign-off / check (ps) 18.7 / 20.5  same         17.4 / 10.9  same
worst setup, func SS (ns)        +0.121       +0.030       +0.130       +0.039
worst setup, shift SS (ns)       +0.230       +0.139       +0.224       +0.133
worst hold, FF / TT (ns)         +0.011 /     same         +0.009 /     same
                                 +0.018                    +0.016
power at TT (mW)                 93.45        98.00        93.57        98.13
clock tree buffers (mW)          5.88         6.46         6.03         6.63
hold buffers (mW)                0.18         0.20         0.17         0.19
drop VDD / VSS                   0.95% /      1.03% /      0.82% /      0.89% /
                                 0.98%        1.06%        0.95%        1.02%
drop sensor VDD / VSS            0.24% /      same         0.24% /      same
                                 0.25%                     0.25%
SLVT share                       3.48%        same         3.36%        same
verdict                          OPEN,        FAIL         OPEN,        FAIL
                                 29 pass      (record)     29 pass      (record)
================================ ============ ============ ============ ============

The SRAM rows of 1.5 are ``make check-sram-clock`` on R1.5's own sign-off
run. Release 1.5's record gave 56.1 ps as the worst macro clock-pin slew,
a figure that left out the register files' write clock pins, which read
64.0 ps. Power by group (``make report-power-groups``) moved only in the
clock tree buffers (+0.15 mW), other buffers (-0.03 mW) and hold buffers
(-0.01 mW). The SRAM clock plan's own cells draw 0.45 mW against 0.32 mW:
repeaters 0.09, delay buffers at the pins 0.05 and trim buffers 0.03, with
the taps 0.03 lower.

Verdicts
========

R1.6, at 1.0 GHz::

  PASS  frozen       2 of 2 items passed, 201 s
  PASS  slack        42 of 42 items passed, 258 s
  PASS  power        3 of 3 items passed, 861 s
  OPEN  goals        5 of 6 items passed, 0 s
  PASS  faults       9 of 9 items passed, 182 s
  SIGNOFF OPEN resolver (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, record
  SRAM CLOCK PASSED: 20 macro clock pins, worst slew 37.8 ps at u_descriptor_queue.u_queue_high.u_macro/rclk (limit 60 ps)
  SRAM CLOCK LEAD: worst lead 28.4 ps at u_staging_buffer.u_bank0_high.u_macro/clk, 11.6 ps from the planned 40 ps, 1 of 20 pins outside the 10 ps tolerance (reported, not judged)

The own checks passed: four-state on the RTL and the netlist, VT mix (SLVT
3.36% of 63,292 cells), scan shift (16 chains of 973 to 974 flops), clock
skew (1,088 port registers within 10.9 ps of their mean) and the SRAM clock
check. The spare report gives 72 clusters, nine of them the focus clusters
with two AO21x2 and two OA21x2 each, and no spare in a keep-out.

F1.6, at 1.1 GHz, on the same layout::

  FAIL  record       20 of 24 items passed, 0 s
          fail max_delays_ns: 0.909, recorded as 1 (within 0.02)
          fail period_ns: 0.909, recorded as 1 (within 0.02)
          fail power_mw: 98.127, recorded as 93.565 (within 1.87)
          fail setup_slack_ns: 0.038633, recorded as 0.12963 (within 0.0182)
  SIGNOFF FAIL resolver (not signed off): 29 passed; failed: record; open: goals; not applicable: antenna, rebuilt, levels

Every check that passes at 1.0 GHz passes at 1.1 GHz. The record fails
because runs/signoff.csv holds the 1.0 GHz figures, and the data-rate goal
is open at both grades. Setup is +0.039 ns at SS in ``func``
(``map_req_ready`` into the map port's entry register). The own checks
passed, the skew check against 45.4 ps.

``make views`` built the views of R1.6's layout in the clone (VIEWS CHECK
PASSED), and the README picture and runs/congestion.png come from the same
build.

Targets
=======

=================================== ===================== ===================== ======
Target                              Limit                 R1.6                  Met
=================================== ===================== ===================== ======
hold buffers                        at most 2,175         2,101                 yes
overflow, trial / after the tree    at most 10 / 20       2 / 9                 yes
SRAM clocks within 10 ps of the     20 of 20              19 of 20, bank 0 high no
lead at SS                                                half 11.6 ps late
SRAM clock-pin slew at TT           at most 50 ps         37.8 ps               yes
standard-cell area                  at most 10,651.8 um2  10,568.8 um2          yes
power at TT, 1.0 GHz                at most 93.45 mW      93.57 mW              no
=================================== ===================== ===================== ======

Two targets stay open, listed in signoff/pending:

- **SRAM lead.** Bank 0's high half is fed from the first trunk level,
  since the root net's six feeds go to the banks farther out, and the trim
  step can delay a clock but not advance it. Its clock comes 11.6 ps after
  the lead at SS. Attempts: the plan counting the gate (W1.6, up to 40 ps
  late), repeaters and a choice 20 ps early (W4.6 and W5.6, up to 24 ps
  late), the trim after the global route (R1.6, 1 pin 11.6 ps late), and
  seven feeds on the root (W10.6), which took 2,240 hold buffers and 22
  tracks after the tree.
- **Power.** 93.57 mW, 0.12 mW over 1.5, all of it in the SRAM clock plan's
  cells. Two attempts with BUFx8 taps and repeaters (W12.6, and W11.6 with no
  early choice) lowered the clock cells' estimate by 0.06 and 0.08 mW on
  OpenSTA's default activity, but gave 2,322 and 2,084 hold buffers, 27 and
  28 tracks after the tree and 4 SRAM pins outside their lead, so they were
  not taken. A third, after the release runs, left the delay buffers at the
  tree out and let the trim after the global route do all the delaying
  (W13.6, a working-tree edit of flow/cts.tcl that was not kept). It needed
  39 trim buffers, saved 0.02 mW on the same estimate, and gave 2,279 hold
  buffers, 41 tracks after the tree and 2 SRAM pins outside their lead.

Open and weaknesses
===================

- The data-rate goal (995 beats per 1,000 cycles) stays open, and the
  record holds one grade.
- The overflow after the tree moved between 9 and 35 tracks with the clock
  tree alone on one placement, so the figure of 9 is one draw of a spread.
- The route stage's hold repair inserts about ten buffers for each end
  under its margin, most on ports and scan links.
- The SS lead table and the slew are the project's own check, read on the
  sign-off's parasitics, and the lead is reported, not judged.
- The 1.5 figures of the cell, hold and clock-estimate tables come from the
  working tree's build with R1.5's routed DEF. The clock-estimate figures
  are at the fast corner.

Confirming run
==============

C1.6, a clean clone of 6ef1798 (the sources of R1.6 with this record and
the documents), built the same routed DEF (1298c7c1ef413743...) and passed
the record check as well::

  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF OPEN resolver (not signed off): 30 passed; open: goals; not applicable: antenna, rebuilt, levels
  SRAM CLOCK PASSED: 20 macro clock pins, worst slew 37.8 ps at u_descriptor_queue.u_queue_high.u_macro/rclk (limit 60 ps)

The other own checks passed as in R1.6. ``.ci/run`` with an empty HOME on a
clean clone of the same commit passed in 8 minutes, the checks' self-test
among it (11 cases, the three of the SRAM clock check included).
