===============
Release 1.3 run
===============

Release 1.3 adds spare cells to the base layers, so that a late functional
fix can be made with metal and vias alone. The RTL, testbench, constraints,
floorplan, power grid and clock-tree plan are those of release 1.2, and one
layout is built at 909 ps and signed off at both grades as in 1.2. Two flow
changes came with it: the tree builder copies no gates, and the scan enable
tree splits widely spread groups of flops.

Runs named here:

- **R1.3**: ``make signoff TOOL_THREADS=8 SIGNOFF_FLAGS=--record`` from a
  clean clone of a2b7de5 at 1.0 GHz. It rebuilt the block from synthesis
  to GDS in 2.5 minutes and ran the whole sign-off in func and shift at
  SS, TT and FF, then the own checks, in 25.6 minutes. It wrote
  runs/signoff.csv. Its routed DEF has the SHA-256 d71f6b90... (in full in
  the ECO stage's settings), the same as the trial build of the same
  sources.
- **F1.3**: ``make signoff SIGNOFF_PERIOD_PS=909 TOOL_THREADS=8`` in the
  same clone right after R1.3, on the same layout, into its own folder.
- **Q1.3**: the same command as R1.3 on a clean clone of 0626cd0, the first
  commit with spare cells. ``electrical`` failed at every corner in both
  modes: the SE pins of one scan enable net reached 0.413 ns of slew
  against 0.32 at SS. The run was stopped after 17 minutes, with slack,
  equivalence, LVS, gate simulation and 13 other checks passed; a2b7de5
  holds the fix (below).
- **C1.3**: ``make signoff TOOL_THREADS=8`` from a clean clone of 9d0712b
  (release 1.3 with its record and documents), made after release 1.4:
  SIGNOFF OPEN with 28 checks passing, the record check among them
  (24 of 24 figures within tolerance), the same routed DEF (SHA-256
  d71f6b90...), and the own checks passing.
- **T1.3**: the trial global route (``make groute``, 4 threads) on R1.3's
  placed DEF.
- **H1.3**, **S1.3**: ``scripts/count_hold_buffers.tcl`` and
  ``make report-spares`` on R1.3's routed DEF, and the spare report on its
  placed DEF.
- R1.2, F1.2, T1.2 and H1.2 are release 1.2's (runs, Release 1.2 run).

Verdicts
========

R1.3, at 1.0 GHz::

  PASS  electrical   13 of 13 items passed, 303 s
  PASS  slack        42 of 42 items passed, 310 s
  PASS  ir           4 of 4 items passed, 1140 s
  PASS  clocks       10 of 10 items passed, 1293 s
  OPEN  goals        5 of 6 items passed, 0 s
  SIGNOFF OPEN resolver (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 27 checks that pass are those that passed in release 1.2, and the open
goal is still ``bench_beats_per_kcycle`` at 995 against 1,000. The own
checks passed on the routed netlist::

  SCAN SHIFT PASSED: 16 chains of 973 to 974 flops
  FOUR STATE PASSED: build/flow/final/resolver.v
  VT MIX PASSED: SLVT 7.43% of 62628 cells, limit 28%
  CLOCK SKEW PASSED: 1091 port registers within 17.7 ps of their mean (limit 50.0 ps)

F1.3, at 1.1 GHz, on the same layout::

  PASS  slack        42 of 42 items passed, 322 s
  FAIL  record       20 of 24 items passed, 0 s
  SIGNOFF FAIL resolver (not signed off): 27 passed; failed: record; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The same 27 checks pass. The record check compares with R1.3's 1.0 GHz
figures and fails on the four that the grade moves (period, the reset's
bound, setup slack 0.035 against 0.126 ns and power 132.2 against
124.5 mW). The own checks pass, the skew check at its 45.4 ps limit.

Spare cells
===========

The stage (flow/spare_cells.tcl, after the first global placement and
before the scan chains are stitched) placed 1,200 spare cells in 75
clusters of 16: 5 on the 40 um grid, 61 on the 20 um grid where the
late-change modules are dense, and 9 at an 8 um pitch about the action
table's decision. Twenty grid centres had no room and got no cluster. The
specification (Spare cells) gives the mix and derives the pitch. S1.3::

  share of the cells: 1.93% of 62274 (fillers, taps and row ends left out)
  spares in excluded regions: macro 0, halo 0, hard blockage 0, soft blockage 0, channel 0, queue channel 0,
  spares with a bad connection: 0
  spare flops: 75, in the 16 scan chains: 75 (chains of 973, 974 flops)

The spares are 138.9 um2 of cells. Sign-off counts 62,628 placed cells, of
which 61,428 are the function's. Its utilization of the routed block is
55.7% with the spares and 55.0% without them. At placement the spares take
the cells' share of the free core from 31.5% to 31.9% (S1.3 on the placed
DEF). The outline stays 330 x 157 um.

Two fixes were needed on the way:

- The first trial mix had one full adder (FAx1) and one AO22x1 a cluster.
  A trial patch of the split rule on it missed 909 ps by 113 ps on paths
  through three full adders, whose sum output drives about 10 kOhm at SS,
  and through x1 gates that drove the broadcast nets. The mix now has
  AO21x2, OA21x2 and AO22x2 in their place.
- The scan enable tree halves the flops along the wider side until 32 fit
  one buffer. With the spare flops among them, one group of 32 ran
  200 um across (x 115 to 316 um) and broke the slew limit (Q1.3). A
  group at the flops now also splits while its half-perimeter exceeds
  60 um (``SCAN_ENABLE_SPAN``). The tree has 602 buffers in 6 levels, and
  the worst SE slew at SS is 0.251 ns.

Clock tree
==========

In release 1.2 the tree builder reported 10 levels (path depth 7 to 10,
321 to 348 ps) against release 1.1's 9 (286 to 311 ps). Runs of the
builder alone on 1.2's placed database traced it to one copied gate. In the
909 ps placement the sensor clock divider's output inverter sat 16 um from
the sensor clock buffer. Because the inverter also feeds logic, the builder
copied it beside the buffer ("Made 1 copies of gates in the clock
network") and put a tree buffer on the divider's output. That branch took
43 ps instead of 16, and the whole tree came out a level deeper, with five
levels of H-tree buffers where 1.1 had four. On the same placement,
``-no_gate_clones`` gave 9 levels and 310 to 332 ps, so the option is now
set. The period itself was not the cause: 1.2's placement with the 1.0 GHz
constraints still gave 10 levels.

R1.3's builder report::

  [INFO CTS-0017]     Max level of the clock tree: 9.
  [INFO CTS-0102]  Path depth 6 - 9
  [INFO CTS-0901]  Latency 301.0 - 328.4 ps, skew 27.4 ps, largest slew at a register 39.2 ps, wire 68711 um

No gate was copied. The mean register arrival at SS in sign-off is
317 ps against 1.2's 329 ps. The level count also moves with placement:
trial builds of earlier spare mixes gave 8 and 10 levels with the same
settings.

The data egress's clock gates
=============================

The worst VSS point of release 1.2 was the root buffer below the data
egress's clock gates, in the descriptor queue's channel. Placing those
gates by their registers was tried on release 1.2's sources in two forms.
Neither met the rule of no added hold buffers and no added overflow, so
neither is in the flow:

======================== ============ =============== ===============
Figure                   1.2          gates held at   eight gates and
                                      their           their root
                                      registers       buffers moved
======================== ============ =============== ===============
hold buffers             2,259        2,594           3,482
overflow after the tree  13           52              18
drop at 1.0 GHz,         1.09% /      1.03% /         1.35% /
VDD / VSS                1.37%        1.47%           1.31%
root buffers left in     9            6               1
the channel
======================== ============ =============== ===============

The tree builder already pulls each gate to the middle of its registers,
and for the buffer gates that middle lies on the queue's low half, so a
legalized gate lands in the channel again. No spare lies in the channel.
In R1.3 the worst points moved away from it::

  drop/VDD  1.1633 % (at most 2), 8.14 mV at rebuffer3652 (172.773, 4.59)
  drop/VSS  1.3647 % (at most 2), 9.55 mV at load_slew8558 (172.8, 4.86)

Both lie on the south edge at x = 173 um. VDD rose by 0.07 points and VSS
fell by 0.01 against R1.2.

Release 1.2 against 1.3
=======================

Each column names its run; "same" marks a figure of the layout, which holds
at both grades.

============================== ========== ========== ========== ==========
Figure (run)                   1.2,       1.2,       1.3,       1.3,
                               1.0 GHz    1.1 GHz    1.0 GHz    1.1 GHz
                               (R1.2)     (F1.2)     (R1.3)     (F1.3)
============================== ========== ========== ========== ==========
worst setup, func SS           +0.123 ns  +0.032 ns  +0.126 ns  +0.035 ns
endpoints under 50 ps, func SS 0          9          0          7
worst hold, FF / TT            +0.010 /   same       +0.009 /   same
                               +0.015 ns             +0.015 ns
function cells (placed)        61,590     same       61,428     same
spare cells                    none       none       1,200      same
utilization, with / without    55.5% /    same       55.7% /    same
spares (sign-off, routed)      55.5%                 55.0%
hold buffers (H1.2, H1.3)      2,259      same       2,175      same
overflow, trial / after tree   6 / 13     same       10 / 20    same
(T1.2, T1.3; route logs)
routed wire                    772,462 um same       788,133 um same
power at TT                    124.3 mW   131.9 mW   124.5 mW   132.2 mW
drop VDD / VSS                 1.09% /    1.19% /    1.16% /    1.27% /
                               1.37%      1.49%      1.36%      1.48%
drop sensor VDD / VSS          0.24% /    same       0.24% /    same
                               0.25%                 0.25%
tree levels, builder latency   10,        same       9,         same
                               321-348 ps            301-328 ps
mean register arrival, SS      329 ps     same       317 ps     same
port skew, sign-off, SS        16.6 ps    same       19.9 ps    same
port skew, check, SS           17.3 ps    same       17.7 ps    same
verdict                        OPEN,      FAIL       OPEN,      FAIL
                               27 pass    (record)   27 pass    (record)
============================== ========== ========== ========== ==========

The port skew rows give two measures. The sign-off's own figure
(``port_skew_ns`` in its report) is 16.6 ps for 1.2 and 19.9 ps for 1.3 and
1.4; a run of the sign-off's ``clocks`` check on release 1.4's layout,
rebuilt for release 1.5, read 19.93 ps again (runs, Release 1.5 run,
C1.4). The project's skew check
printed 17.3 ps in R1.2 and 17.7 ps in R1.3 and R1.4 (``CLOCK SKEW PASSED:
1091 port registers within 17.7 ps of their mean``). This table first gave
the sign-off's figure under the check's name; release 1.5's documents name
both.

What stays open
===============

- The data-rate goal (995 against 1,000 beats per 1,000 cycles).
- Global-route overflow is 10 tracks at the trial route and 20 after the
  tree, up from 6 and 13; the router ends with 0 violations.
- The record holds one grade, so F1.3 fails the record check as F1.2 did.
