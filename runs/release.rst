==================
Release 1.0 run
==================

``make signoff TOOL_THREADS=8 SIGNOFF_FLAGS=--record`` ran from a clean
clone of commit 57e1962, with ``build/`` linked to an empty folder. It
rebuilt the block from synthesis to GDS in about 2.5 minutes, ran the whole
sign-off in func and shift at SS, TT and FF, then the own checks, and took
25 minutes in all. It wrote the figures in runs/signoff.csv::

  PASS  slack        42 of 42 items passed, 288 s
  PASS  clocks       10 of 10 items passed, 1214 s
  PASS  ir           4 of 4 items passed, 1015 s
  PASS  routing      6 of 6 items passed, 625 s
  PASS  drc          3 of 3 items passed, 853 s
  PASS  lvs          7 of 7 items passed, 375 s
  OPEN  goals        5 of 6 items passed, 0 s
  N/A   record       22 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN resolver (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The open goal is ``bench_beats_per_kcycle`` at 995 against 1,000 (runs,
Output data rate). The own checks passed on the routed netlist::

  FOUR STATE PASSED: build/flow/final/resolver.v
  VT MIX PASSED: SLVT 1.60% of 63494 cells, limit 28%
  SCAN SHIFT PASSED: 16 chains of 969 to 970 flops
  CLOCK SKEW PASSED: 1081 port registers within 40.8 ps of their mean (limit 50.0 ps)

``make views`` then built every hand-off view from the same build in 57 s
and its check passed (``VIEWS CHECK PASSED``).

A second ``make signoff TOOL_THREADS=8`` from a clean clone of the tagged
release commit (8791756, ``v1.0``) gave the same verdict in 25 minutes, with
the record check comparing every figure with runs/signoff.csv::

  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF OPEN resolver (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults

An earlier candidate, commit c252c1f with full-width M6 straps, gave the
same verdict twice: recorded at defa89c, and again from a clean clone of
c252c1f, where the record check found every figure within 2% of the
recorded ones (28 checks passed). Its global route overflow of 2,508
tracks led to the narrower M6 straps of this release (runs, Congestion).

============================== ====================== ======================
Figure                         Clean rebuild, 2047307 Release run, 57e1962
============================== ====================== ======================
setup, func SS                 +0.079 ns              +0.056 ns
hold, func FF                  +0.010 ns              +0.010 ns
placed cells                   73,214                 63,494
routed utilization             57.2%                  55.8%
hold buffers                   15,742 (826e529)       4,948
static drop VDD, VSS           6.94%, 9.30%           1.18%, 1.78%
clock-pin slew, TT             84 ps                  33.2 ps
port-register skew, SS         21.1 ps                34.2 ps
power, TT                      125 mW                 125.2 mW
global route overflow          2,380 (826e529)        1,430
router violations, DRC, LVS    0, clean, pass         0, clean, pass
sign-off verdict               OPEN, 24 pass          OPEN, 27 pass
============================== ====================== ======================

The sign-off ran with ``--record``, so its own record check was not
compared; the next whole run compares its figures with this file. The
``--release`` run was not made, because it needs SIGNOFF PASS.
