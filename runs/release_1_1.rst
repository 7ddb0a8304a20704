===============
Release 1.1 run
===============

``make signoff TOOL_THREADS=8 SIGNOFF_FLAGS=--record`` ran from a clean
clone of commit 669885f, with ``build/`` linked to an empty folder. It
rebuilt the block from synthesis to GDS in 2 minutes (synthesis 8 s,
floorplan 13 s, placement 19 s, clock tree 24 s, routing 37 s, final 24 s),
ran the whole sign-off in func and shift at SS, TT and FF, then the own
checks, and took 19 minutes in all. It wrote the figures in
runs/signoff.csv::

  PASS  electrical   13 of 13 items passed, 217 s
  PASS  slack        42 of 42 items passed, 223 s
  PASS  routing      6 of 6 items passed, 397 s
  PASS  drc          3 of 3 items passed, 703 s
  PASS  power        3 of 3 items passed, 753 s
  PASS  ir           4 of 4 items passed, 874 s
  PASS  clocks       10 of 10 items passed, 931 s
  OPEN  goals        5 of 6 items passed, 0 s
  N/A   record       22 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN resolver (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 27 checks that pass are those that passed in release 1.0. The open
goal is still ``bench_beats_per_kcycle`` at 995 against 1,000 (runs,
Output data rate). The own checks passed on the routed netlist::

  FOUR STATE PASSED: build/flow/final/resolver.v
  VT MIX PASSED: SLVT 1.38% of 61664 cells, limit 28%
  SCAN SHIFT PASSED: 16 chains of 969 to 970 flops
  CLOCK SKEW PASSED: 1091 port registers within 17.9 ps of their mean (limit 50.0 ps)

``make views`` then built every hand-off view from the same build in 23 s
and its check passed (``VIEWS CHECK PASSED``).

Since the run used ``--record``, its own record check was not compared. A
second ``make signoff TOOL_THREADS=8`` from a clean clone of 2230a11, which
holds the sources of 669885f with this record and the README, gave the same
verdict in 19 minutes and the same figures, with the record check comparing every figure with
runs/signoff.csv, and the same own-check lines as above::

  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF OPEN resolver (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The ``--release`` run was not made, because it needs SIGNOFF PASS.

1.0 against 1.1
===============

Runs named in the table:

- **R1.0**: the recorded release run of 57e1962 (runs table,
  release-record-2), whose figures a clean ``make signoff`` of c3755c5
  repeated.
- **P1.0**: ``signoff run --only power,ir`` on a flow rebuilt from a clean
  clone of 8791756 (v1.0) for this release. It gave the same
  power (125.245 mW) as R1.0 and the exact drop figures, which R1.0's
  record rounds.
- **F1.0**: the routed DEF of that rebuild, counted with
  ``scripts/count_hold_buffers.tcl``; its figures equal those of R1.0
  (4,948 in the same classes).
- **T1.0**: the 1.0 arrangement's trial global route (runs table,
  fp-1.0-arrangement, on the synthesis of c3755c5).
- **R1.1**: the release run above, at 669885f; hold buffers counted on its
  routed DEF, overflow from its route log.
- **T1.1**: the trial global route (``make groute``, 4 threads) on the
  placed DEF of R1.1, whose content is identical (same SHA-256).

============================== ======================== ========================
Figure                         1.0                      1.1
============================== ======================== ========================
global-route overflow, trial   494 tracks (T1.0)        12 tracks (T1.1):
                                                        M2 1, M4 1, M6 7, M7 3
global-route overflow after    1,430 tracks, nearly all 20 tracks (R1.1):
the tree                       on M6 (R1.0)             M2 2, M4 13, M6 3, M7 2
detailed-routing violations    0 (R1.0)                 0 (R1.1)
routed wire length             827,082 um (R1.0)        782,372 um (R1.1)
placed cells (sign-off count)  63,494 (R1.0)            61,664 (R1.1)
hold buffers                   4,948 (F1.0)             2,374 (R1.1)
- functional D                 2,451                    1,098
- other logic                  1,225                    203
- SRAM inputs                  668                      222
- scan SI                      595                      850
- output ports                 9                        1
routed utilization             55.8% (R1.0)             55.5% (R1.1)
power at TT on the workload    125.2 mW (R1.0)          124.1 mW (R1.1)
- in the macros                101.7 mW                 101.6 mW
- in the logic                 23.5 mW                  22.5 mW
worst setup, func SS           +0.056 ns (R1.0)         +0.049 ns (R1.1)
worst hold, func FF / TT       +0.010 / +0.015 ns       +0.010 / +0.018 ns
                               (R1.0)                   (R1.1)
static drop ``VDD``            1.18%, 8.23 mV (P1.0)    0.94%, 6.56 mV (R1.1)
static drop ``VSS``            1.78%, 12.5 mV (P1.0)    1.30%, 9.1 mV (R1.1)
static drop ``VDD_SENSOR``,    0.24%, 0.25% (P1.0)      0.24%, 0.25% (R1.1)
``VSS_SENSOR``
clock tree levels              10 (F1.0)                9 (R1.1)
tree builder's latency         344 to 374 ps (F1.0)     287 to 311 ps (R1.1)
port-register mean, SS         about 380 ps (R1.0)      296 ps (R1.1)
port-register skew, SS         34.2 ps (R1.0)           19.0 ps (R1.1)
clock-pin slew, TT             33.2 ps (R1.0)           28.9 ps (R1.1)
sign-off verdict               OPEN, 27 pass (R1.0)     OPEN, 27 pass (R1.1)
============================== ======================== ========================

Levels and the builder's latency are the clock-tree step's own report
(``CTS-0017``, ``CTS-0901``) in the stage log of each build. The worst
setup path of 1.1 runs from ``u_issue_stage.request_older_q[26]`` to
``u_write_ingress.older_sectors_q[7]``; the overlap table's entry state
registers, 1.0's five worst endpoints, now have +0.080 ns at worst (R1.1,
slow-corner timing table). Worst setup is 7 ps below 1.0's and still
passes; no endpoint of either mode misses at any corner.

Global route
============

Neither global route reaches zero overflow. Every edge over the router's
adjusted capacity is over by one track and still has free tracks, and the
detailed router ends with no violation. After the tree the overflow lies in
the band between the top of the staging banks and the map cache, 80 to
120 um high (``scripts/congestion_squares.py``: 5 tracks at (120, 100),
4 at (180, 100), 1 or 2 in seven other 20 um squares). 18 of the 20 are on
horizontal edges. That band carries the host side's traffic east to the
banks and the egress and holds the overlap table. Of the 260 nets through
the overflowing routing cells, 123 are driven by timing repair's buffers on
long nets, 46 by logic gates, 37 by clock-tree buffers and the rest by
registers and scan-enable buffers; no one unit or bus stands out. At the
trial route, 8 of the 12 tracks lie along the south edge under the western
banks (160 to 240 um), where the write data enter the channels. The trials that led here, and those that did no better, are in
the floorplan record (runs, Floorplan by data flow). The log lines are in
the tools notes.

Static drop maps
================

One pixel is a square micron, coloured by the largest drop of the pins in
it, from blue (none) to red at 14 mV and dark red above, drawn by
scripts/drop_map.py from the sign-off's ``ir/NET.voltage.csv`` of P1.0 and
R1.1.

============= ================================ ================================
Rail          1.0 (P1.0)                       1.1 (R1.1)
============= ================================ ================================
``VDD``       .. image:: ir_vdd_1_0.png        .. image:: ir_vdd_1_1.png
``VSS``       .. image:: ir_vss_1_0.png        .. image:: ir_vss_1_1.png
============= ================================ ================================

1.1's worst ``VDD`` pin is an SRAM clock delay buffer at the north edge
(147.0, 153.6), and its worst ``VSS`` pin the descriptor queue's upper half
(311.6, 115.6). The sensor rails are where they were.
