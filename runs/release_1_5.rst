===============
Release 1.5 run
===============

Release 1.5 lowers the block's power on the workload by a quarter. Release
1.4 clocked all 20 macro clock pins in every cycle, and the kit's memory
views charge each pin on every edge whether the macro is enabled or not.
Each SRAM wrapper now gates its macro's clock with the macro's own enable.
The change is in the RTL, so the layout is a full-layer revision, placed
and routed afresh inside release 1.4's outline and with its pins.

Runs named here:

- **P1.4**: ``signoff run --only power`` on release 1.4's layout, rebuilt by
  ``make eco`` from 08e5f8b (8 threads), whose routed DEF has R1.4's
  SHA-256 (0996c026fe64...b9a239). It gave 124.56 mW, R1.4's figure.
  **P1.4F** is the same at 909 ps.
- **C1.4**: ``signoff run --only clocks`` on the same rebuilt layout of
  release 1.4, to read its port skew again (19.93 ps).
- **G1.5**: the bench's workload run in Verilator with one wrapper's gate
  enable forced wrong, to see the wrapper's assertion fail.
- **K1.5**: the five sign-off faults that hold a gate enable at 0, each run
  by hand in a copy, once as the sign-off runs them and once with
  Verilator's ``--no-assert``, to see what the bench's own checks catch.
- **A1.5**: ``make signoff TOOL_THREADS=8`` in the working tree with the
  sources of 34e696c, the first full-layer build.
- **Q1.5**: the first clean-clone release run, of cb986b0, stopped in the
  flow.
- **S1.5**: ``signoff run --only slack,electrical`` at 1.0 and 1.1 GHz
  (with ``frozen`` at 1.1 GHz) on the working tree's build of 550b949,
  before the release run.
- **R1.5**: ``make signoff TOOL_THREADS=8 SIGNOFF_FLAGS=--record`` from a
  clean clone of 550b949, 43 minutes. It rebuilt release 1.4's layout from
  its commit (and, inside that, release 1.3's from a2b7de5), checked both
  routed DEFs against their release runs' SHA-256, built the new layout and
  ran the whole sign-off and the own checks. Its routed DEF has the SHA-256
  ffd6a3a6e6dc...7939f2, the same as the working tree's build of 550b949,
  from which the layout figures below that the sign-off does not print were
  read.
- **F1.5**: ``make signoff SIGNOFF_PERIOD_PS=909 TOOL_THREADS=8`` in the
  same clone after R1.5, on the same layout. Its first start was killed
  six minutes in, with no check failed, most likely for memory, while two
  ``--only`` runs on release 1.4's layout ran beside it. It was started
  again alone.
- **C1.5**: ``make signoff TOOL_THREADS=8`` from a clean clone of
  5769416 (the sources with the record and documents), 41 minutes.
- R1.4 and F1.4 are release 1.4's runs.

Where the power went in 1.4
===========================

P1.4's power table by group (``make report-power-groups``), at TT on the
workload's 24,000-cycle window at 1.0 GHz:

=================================== ======== ==========================================
Group                               mW       Note
=================================== ======== ==========================================
staging banks (8 macros)            21.87    kit Liberty, dynamic
map cache entries (4)               10.82
map cache tags (4)                  10.81
descriptor queue (2 register files) 10.76
flops                               10.82    15,574 flops, 75 of them spares
clock tree buffers                  6.32     the builder's buffers, SRAM clock taps and
                                             buffers, delay buffers
other buffers and inverters         3.90     repeaters, port and scan buffers
other logic                         1.49
hold buffers                        0.20     2,175 cells
register clock gates                0.08
leakage, every instance             2.98     2.32 of it the 18 macros' views, 0.50 the
                                             sensor's, 0.16 the standard cells
macro power stated in the limits    44.50    a fixed figure
total                               124.56
=================================== ======== ==========================================

Of the 54.26 mW of the macros' Liberty power, 53.8 mW is internal power at
the clock pins: 2.69 mW for each of the 20 pins, the same for a macro that
is never enabled. From the workload's activity in the same run, the
share of cycles in which each pin's enable is high:

=============================================== ============ ===============
Macro clock pin                                 Enable high  Pin power (mW)
=============================================== ============ ===============
staging banks 0 to 3, low and high (8 pins)     49.87%       2.703 to 2.709
map cache entry way 0                           99.98%       2.703
map cache entry ways 1 to 3                     50.00%       2.703
map cache tag ways 0 to 3                       50.00%       2.703
descriptor queue ``rclk`` (2 pins)              0%           2.690
descriptor queue ``wclk`` (2 pins)              0.32%        2.690
=============================================== ============ ===============

Entry way 0 is also written in nearly every cycle without a lookup: the
workload keeps one extent a set, so every entry update goes to way 0. The
workload sends few descriptors (78 in the window), and each takes the
queue's bypass, so the queue is written but never read. The same shares come out of an RTL
simulation of the workload with a counter bound to each wrapper.

Planned changes and predicted savings
=====================================

These predictions were written from P1.4 before the new layout was built.

================================== ================ ===================================
Change                             Predicted        Basis
================================== ================ ===================================
gate every macro clock pin with    -31.1 mW, net    each pin's power times the share of
its macro's enable                 about -30.9 mW   idle cycles: staging -10.85, entries
                                                    -4.06, tags -5.41, queue -10.74.
                                                    The 20 ICGx3, clocked in every
                                                    cycle, add 0.1 to 0.2 mW
register clock gating where a bank at most part of   flops draw 10.8 mW in all, and the
loads rarely                       10.8 mW, not     wide register groups are already
                                   made             gated, and the macro gates alone
                                                    reach the target
fewer hold buffers                 at most 0.20 mW, all 2,175 hold buffers draw
                                   not made         0.20 mW
Vt and size recovery               at most 0.16 mW, the standard cells' leakage is
                                   not made         0.16 mW at TT
two AO21x2 and OA21x2 in the       under 0.01 mW    18 more tied-off gates, leakage only
focus spare clusters
================================== ================ ===================================

The target is at most 105.9 mW, 15% under 124.6 mW. The prediction for the
gating alone is about 93.7 mW, so the other changes were not made. Their
whole groups together are under 0.4 mW apart from the flops.

Predicted against measured
==========================

R1.5's power table by group, against P1.4:

=================================== ======== ======== ======== ==========
Group                               1.4      1.5      Change   Predicted
                                    (P1.4)   (R1.5)
=================================== ======== ======== ======== ==========
staging banks                       21.87    11.08    -10.79   -10.85
map cache entries                   10.82    6.79     -4.03    -4.06
map cache tags                      10.81    5.43     -5.38    -5.41
descriptor queue                    10.76    0.02     -10.74   -10.74
macro clock gates                   -        0.13     +0.13    +0.1 to
                                                               +0.2
flops                               10.82    10.73    -0.09    0
clock tree buffers                  6.32     5.88     -0.44    0
other buffers and inverters         3.90     4.16     +0.26    0
other logic                         1.49     1.52     +0.03    0
hold buffers                        0.20     0.18     -0.02    0
register clock gates                0.08     0.08     0        0
leakage, every instance             2.98     2.94     -0.04    0
macro power stated in the limits    44.50    44.50    0        0
total                               124.56   93.45    -31.11   -30.9
=================================== ======== ======== ======== ==========

The gated pins now see two edges in the cycles that their enable is high
and none otherwise (1.0 edges a cycle on the tag banks, 0.997 on the
staging banks, 0.0065 on the queue's write clocks, 0 on its read clocks).
The macros' change is within 0.1 mW of the prediction. The logic groups
moved by the new placement, the clock tree by 0.44 mW less, the other
buffers by 0.26 mW more. The block draws 93.4 mW, 25.0% less than 1.4, and
12.4 mW under the project's target of 105.9 mW.

Verdicts
========

R1.5, at 1.0 GHz::

  PASS  equiv        6 of 6 items passed, 271 s
  PASS  frozen       2 of 2 items passed, 278 s
  PASS  slack        42 of 42 items passed, 343 s
  PASS  power        3 of 3 items passed, 1024 s
  PASS  faults       9 of 9 items passed, 283 s
  N/A   record       22 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN resolver (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, record

The 29 checks that passed in release 1.4 pass. ``frozen`` now keeps the
pins and the outline against release 1.4's layout, and ``faults`` has nine
entries, the four of the split limit and five that hold a gate enable at
0. The own checks passed on the new netlist and layout::

  FOUR STATE PASSED: build/flow/final/resolver.v
  VT MIX PASSED: SLVT 3.48% of 64391 cells, limit 28%
  SCAN SHIFT PASSED: 16 chains of 973 to 974 flops
  CLOCK SKEW PASSED: 1085 port registers within 20.5 ps of their mean (limit 50.0 ps)

C1.5, a second clean run at 1.0 GHz with the record in place, built the
same routed DEF (ffd6a3a6e6dc...) and passed the record check too::

  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF OPEN resolver (not signed off): 30 passed; open: goals; not applicable: antenna, rebuilt, levels

F1.5, at 1.1 GHz, on the same layout::

  PASS  slack        42 of 42 items passed, 329 s
  PASS  power        3 of 3 items passed, 1075 s
  PASS  faults       9 of 9 items passed, 230 s
  FAIL  record       20 of 24 items passed, 0 s
          fail max_delays_ns: 0.909, recorded as 1 (within 0.02)
          fail period_ns: 0.909, recorded as 1 (within 0.02)
          fail power_mw: 97.999, recorded as 93.448 (within 1.87)
          fail setup_slack_ns: 0.030441, recorded as 0.12144 (within 0.0182)
  SIGNOFF FAIL resolver (not signed off): 29 passed; failed: record; open: goals; not applicable: antenna, rebuilt, levels

Every check that passes at 1.0 GHz passes at 1.1 GHz, and only the record
check fails, because runs/signoff.csv holds the 1.0 GHz figures. Setup is
+0.030 ns at SS in ``func`` (``map_req_ready`` into the map port's queue
count), with 8 endpoints under 50 ps, so the grade that release 1.4's
patch lost (33 endpoints at up to -23 ps) is back. The own checks pass as
at 1.0 GHz, the skew check against its 45.4 ps limit. The block draws
98.0 mW.

The macro clock gates
=====================

Each wrapper instantiates ``clock_gate`` in front of each macro clock pin,
with the macro's own enable and ``scan_en`` on the test enable, and asserts
that no cycle enables the macro with its gate closed. The gate's enable is
the same signal as ``ce_in``, ``ren_in`` or ``wen_in``, so the macro sees
exactly the edges that it used and nothing changes at the ports. The bench
passed all fourteen runs on the new RTL before the layout was built, and
``rtl``, ``gatesim``, ``equiv``, ``coverage`` and ``mutants`` pass in R1.5.

The gate samples its enable before the rising edge at its own clock pin,
earlier than the macro's. S1.5 and R1.5 time every gate's enable pin, and
the tightest at 909 ps, the queue's write gates from
``u_issue_stage.request_entry_q``, keep 80 ps. No enable had to be computed
a cycle early.

The flow takes the 20 gates' clock pins off ``clk`` before the tree, moves
each gate next to its macro's clock pin, sizes it to ICGx3, and hangs it
on the register tree as the pins were hung before (runs, Clock tree and
hold buffers, Macro clock gates, release 1.5). The slew at the macro clock
pins at TT is 52.9 to 56.1 ps, the tree has 9 levels, and the builder's
latency is 277.0 to 307.7 ps at SS.

G1.5: with the staging wrapper's gate enable changed to ``chip_enable &&
!write_enable`` in a copy of rtl/sram_256x128.sv, the workload run stopped
in its first write::

  [816000] %Error: sram_256x128.sv:35: Assertion failed in resolver_tb.dut.u_staging_buffer.u_bank0_low.access_finds_edge: 'assert' failed.

K1.5: each of the five stuck-closed faults fails its bench run in the
sign-off's ``faults`` check (9 of 9 passed in A1.5 and R1.5). In every
one the wrapper's assertion fires first. With the assertions off, the
bench's own checks catch four of them. The entry gate gave a write-through
of the wrong entry at cycle 818, the staging gate a data beat of the wrong
command at cycle 827, and either queue gate a descriptor with no command at
cycle 1406.
The tag gate stuck closed is not caught by the bench's checks alone: with
the tag banks never clocked, every lookup misses and the map manager's
entries still make every outcome right, only slower. The workload then
gives 283 commands per 1,000 cycles and a hit latency of 30 cycles, which
the sign-off's ``goals`` check fails, but its run ends in BENCH PASS. The
locked bench therefore depends on the wrapper's assertion, or on the goals,
for this fault.

Pins and the first build
========================

A1.5, the first full-layer build, passed every check but ``frozen`` and
``record``: the pin placer had placed the pins afresh, and 1,103 of them
moved against release 1.4 (``fail pins: 1103 changes: eng_cpl_data[0] (was
M4 329.916 90.24 330.0 90.264, is M6 329.931 88.704 330.0 88.736) ...``).
Its power was 93.56 mW. The floorplan now fixes every signal pin from a
table that ``make pin-table`` writes from release 1.4's routed DEF
(flow/pins_release_1_4.tcl). A first form of the table used ``place_pin``,
which rounded the 0.069 um M6 pins to 0.070 um, and ``frozen`` still found
401 changes. The table now writes each pin's shape in database units.

Q1.5, the first clean-clone run of that change, was stopped in the flow.
With every pin placed, the stock step skips the pin-less first placement,
so the spare stage found the cells at the origin: ``make report-spares``
on the working tree's build of the same commit listed 441 spares in
27 clusters with the focus at (0, 0). The first-placement hook now runs
that placement itself, with the pins, and the spare stage placed 1,179
spares in 72 clusters (9 of them the focus clusters of 18 cells). S1.5
then passed ``frozen``, ``slack`` and ``electrical`` at both grades.

Release 1.4 against release 1.5
===============================

============================ ========= ========= ========= =========
Figure                       1.4,      1.4,      1.5,      1.5,
                             1.0 GHz   1.1 GHz   1.0 GHz   1.1 GHz
                             (R1.4)    (F1.4)    (R1.5)    (F1.5)
============================ ========= ========= ========= =========
power at TT (mW)             124.6     132.2     93.4      98.0
macros' Liberty, dynamic     54.26     59.62     23.32     25.62
(mW)
macros, limits' figure (mW)  44.50     44.50     44.50     44.50
clock tree buffers (mW)      6.32      6.94      5.88      6.46
flops (mW)                   10.82     11.89     10.73     11.79
hold buffers (mW)            0.20      0.22      0.18      0.20
other logic and buffers (mW) 5.48      6.03      5.89      6.47
leakage (mW)                 2.98      2.98      2.94      2.94
drop VDD / VSS               1.16% /   1.27% /   0.95% /   1.03% /
                             1.36%     1.48%     0.98%     1.06%
drop sensor VDD / VSS        0.24% /   same      0.24% /   same
                             0.25%               0.25%
worst setup, func SS (ns)    +0.068    -0.023    +0.121    +0.030
endpoints under 50 ps,       0         226, 33   0         8
func SS                                failing
worst setup, shift SS (ns)   +0.214    +0.123    +0.230    +0.139
worst hold, FF / TT (ns)     +0.009 /  same      +0.011 /  same
                             +0.015              +0.018
function cells (placed)      61,428    same      63,212    same
spare cells                  1,200     same      1,179     same
SLVT share                   7.43%     same      3.48%     same
hold buffers                 2,175     same      3,214     same
port skew, sign-off (ps)     19.9      same      18.7      same
port skew, check (ps)        17.7      same      20.5      same
tree levels, builder         9,        same      9,        same
latency, SS                  301-328             277-308
                             ps                  ps
overflow, trial / after the  10 / 20   same      26 / 64   same
tree (tracks)
routed wire (um)             789,116   same      773,229   same
verdict                      OPEN,     FAIL      OPEN,     FAIL
                             29 pass   (slack,   29 pass   (record),
                                       record)             29 pass
============================ ========= ========= ========= =========

The 1.4 groups are P1.4's and P1.4F's, on R1.4's layout, and 1.4's totals are
R1.4's and F1.4's. "Other logic and buffers" is the other buffers and
inverters, the other logic, the clock gates and the spares together. The function
cells leave out the spares.

What stays open
===============

- Hold buffers rose from 2,175 to 3,214, many of them ahead of logic
  rather than at a register's D. 383 sit ahead of the entry-select gates
  (OA332x1, AND5x1) into ``u_issue_stage.request_map_entry_q``, and the
  chains that start at the overlap table's entry registers grew from 437
  to 677 buffers. The cause was not traced. They cost 0.18 mW in all.
- Global-route overflow rose from 10 to 26 tracks at the trial route and
  from 20 to 64 after the tree, most on M4 and M6. The detailed router ends
  with no violation.
- The latest SRAM clocks come out up to 36 ps behind their 40 ps lead,
  because the tree plan's delay estimate does not count the gate, and the
  macro clock-pin slew at TT is up to 56.1 ps, closer to 60 ps than 1.4's
  49 ps.
- A tag gate stuck closed fails only the wrapper's assertion and the goals,
  not the bench's own checks (K1.5).
- The spare stage placed 72 clusters where release 1.3 placed 75, because
  fewer 20 um tiles passed the density rule on the new placement.
- The output data rate, 995 beats per 1,000 cycles against 1,000, at both
  grades, and the record holds one grade, so the 1.1 GHz run fails the
  record check.
