===============
Release 1.2 run
===============

Release 1.2 is the released block with a faster grade: the same RTL,
outline, floorplan, power grid and clock-tree plan, with synthesis and the
layout built for a 909 ps core clock (1.1 GHz), and the one layout signed
off at both grades. The 1.1 GHz grade is the project's own target; the
specification's clock is 1.0 GHz and its targets stay stated for it.

Runs named here:

- **R1.2**: ``make signoff TOOL_THREADS=8 SIGNOFF_FLAGS=--record`` from a
  clean clone of commit 5f2e1b7, with ``build/`` linked to an empty
  folder, at the default grade (1.0 GHz). It rebuilt the block from
  synthesis to GDS in 2.7 minutes (synthesis 10 s, floorplan 16 s,
  placement 26 s, clock tree 37 s, routing 41 s, final 33 s), ran the
  whole sign-off in func and shift at SS, TT and FF, then the own checks,
  and took 33 minutes in all, beside two partial sign-offs of power and
  drop. It wrote runs/signoff.csv, whose figures equal A1.2's, and its
  routed DEF equals A1.2's (same SHA-256).
- **F1.2**: ``make signoff SIGNOFF_PERIOD_PS=909 TOOL_THREADS=8`` in the
  same clone right after R1.2, on the same layout (no stage reran), into
  its own folder: the whole sign-off and the own checks at 1.1 GHz, with
  the workload that gives the power run at 0.909 ns.
- **A1.2**: the same two runs on a clean clone of 51e019a, which holds the
  same RTL, constraints and flow and gave the same layout (same SHA-256 of
  the routed DEF). Its 1.0 GHz run gave the verdict and figures of R1.2.
  Its 1.1 GHz run failed ``power`` and ``ir``, because the workload that
  gives the power still ran its clock at 1 ns (the check wants the SDC's
  period within 1%), and ``record``. 5f2e1b7 passes the bench the grade's
  period (``+period_ns``) and is otherwise the same.
- **R1.1**: the release 1.1 run of 669885f (runs, Release 1.1 run).
- **S1.1**: ``signoff run --only slack -D period_ps=909`` on R1.1's layout,
  with the constraints of 51e019a, which differ from 669885f's only in
  the period variable.
- **T1.1**, **T1.2**: the trial global route (``make groute``, 4 threads)
  on each release's placed DEF; T1.2 ran on a build of the working tree of
  dbd0da6 whose placed and final DEF are identical to R1.2's (same
  SHA-256).
- **H1.1**, **H1.2**: ``scripts/count_hold_buffers.tcl`` on each release's
  routed DEF (for 1.2 on that of the dbd0da6 build, identical to R1.2's).

Verdicts
========

R1.2, at 1.0 GHz::

  PASS  slack        42 of 42 items passed, 301 s
  PASS  ir           4 of 4 items passed, 1128 s
  PASS  clocks       10 of 10 items passed, 1686 s
  PASS  sdc          20 of 20 items passed, 1687 s
  OPEN  goals        5 of 6 items passed, 0 s
  N/A   record       22 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN resolver (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 27 checks that pass are those that passed in release 1.1. The open goal
is still ``bench_beats_per_kcycle`` at 995 against 1,000 (runs, Output data
rate). The own checks passed on the routed netlist::

  FOUR STATE PASSED: build/flow/final/resolver.v
  VT MIX PASSED: SLVT 5.61% of 61590 cells, limit 28%
  SCAN SHIFT PASSED: 16 chains of 969 to 970 flops
  CLOCK SKEW PASSED: 1091 port registers within 17.3 ps of their mean (limit 50.0 ps)

A second ``make signoff TOOL_THREADS=8`` from a clean clone of a07f8fe,
which holds the sources of 5f2e1b7 with this record, the README and the
notes, gave the same verdict in 30 minutes with the record check comparing
every figure with runs/signoff.csv, the same routed DEF (same SHA-256) and
the same own-check lines::

  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF OPEN resolver (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults

F1.2, at 1.1 GHz::

  PASS  slack        42 of 42 items passed, 343 s
  PASS  power        3 of 3 items passed, 1052 s
  PASS  ir           4 of 4 items passed, 1229 s
  PASS  clocks       10 of 10 items passed, 1755 s
  OPEN  goals        5 of 6 items passed, 0 s
  FAIL  record       20 of 24 items passed, 0 s
  SIGNOFF FAIL resolver (not signed off): 27 passed; failed: record; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The 27 checks that pass are the same 27 that pass at 1.0 GHz. The record
check holds one grade: runs/signoff.csv holds R1.2's 1.0 GHz figures, and
the four that the grade moves fail against them (``period_ns`` and
``max_delays_ns`` 0.909 against 1, ``setup_slack_ns`` 0.032 against
0.123, ``power_mw`` 131.9 against 124.3); the other 20 pass. Its figures
are kept here. The own checks passed on the routed netlist at 909 ps::

  FOUR STATE PASSED: build/flow/final/resolver.v
  VT MIX PASSED: SLVT 5.61% of 61590 cells, limit 28%
  SCAN SHIFT PASSED: 16 chains of 969 to 970 flops
  CLOCK SKEW PASSED: 1091 port registers within 17.3 ps of their mean (limit 45.4 ps)

``make signoff`` exits non-zero for this run, since the sign-off's verdict
is FAIL.

Release sign-off figures
========================

============================== ============= ============= ============= =============
Figure                         1.1 at 1.0    1.1 at 1.1    1.2 at 1.0    1.2 at 1.1
                               GHz           GHz           GHz           GHz
============================== ============= ============= ============= =============
worst setup, func SS           +0.049 ns     -0.042 ns     +0.123 ns     +0.032 ns
                               (R1.1)        (S1.1)        (R1.2)        (F1.2)
endpoints under 50 ps, func SS 1             424, 54 of    0             9
                                             them failing
worst setup, shift SS          +0.137 ns     +0.046 ns     +0.241 ns     +0.150 ns
(sign-off's figure)            (R1.1)        (S1.1)        (R1.2)        (F1.2)
worst hold, func FF / TT       +0.010 /      +0.010 /      +0.010 /      +0.010 /
                               +0.018 ns     +0.018 ns     +0.015 ns     +0.015 ns
placed cells (sign-off count)  61,664 (R1.1)               61,590 (R1.2)
hold buffers                   2,374 (H1.1)                2,259 (H1.2)
- scan SI                      850                         846
- functional D                 1,098                       1,143
- other logic                  203                         105
- SRAM inputs                  222                         165
- output ports                 1                           0
global-route overflow, trial   12 tracks                   6 tracks
                               (T1.1)                      (T1.2): M6 5,
                                                           M7 1
global-route overflow after    20 tracks                   13 tracks
the tree                       (R1.1)                      (R1.2): M2 2,
                                                           M3 1, M4 7,
                                                           M6 3
routed wire length             782,372 um                  772,462 um
                               (R1.1)                      (R1.2)
routed utilization             55.5% (R1.1)                55.5% (R1.2)
SLVT share                     1.38% (R1.1)                5.61% (R1.2)
power at TT on the workload    124.1 mW      not run       124.3 mW      131.9 mW
                               (R1.1)                      (R1.2)        (F1.2)
- in the macros                101.6 mW                    101.6 mW      106.9 mW
- in the logic                 22.5 mW                     22.7 mW       25.0 mW
static drop ``VDD``            0.94%,        not run       1.09%,        1.19%,
                               6.56 mV                     7.63 mV       8.31 mV
static drop ``VSS``            1.30%,        not run       1.37%,        1.49%,
                               9.1 mV                      9.61 mV       10.4 mV
static drop ``VDD_SENSOR``,    0.24%,        not run       0.24%,        0.24%,
``VSS_SENSOR``                 0.25%                       0.25%         0.25%
clock tree levels              9 (R1.1)                    10 (R1.2)
tree builder's latency         287 to 311 ps               321 to 348 ps
                               (R1.1)                      (R1.2)
port-register mean, SS         296 ps (R1.1)               329 ps (R1.2)
port-register skew, SS         19.0 ps       not run       16.6 ps       16.6 ps
                               (R1.1)                      (R1.2)        (F1.2)
register clock-pin slew, TT    28.9 ps       not run       25.0 ps       25.0 ps
                               (R1.1)                      (R1.2)        (F1.2)
SRAM clock-pin slew, TT        42.1 to       not run       42.2 to       same pins
                               84.7 ps                     49.3 ps       and layout
                               (R1.1)                      (R1.2)
sign-off verdict               OPEN, 27 pass slack fails   OPEN, 27 pass FAIL, 27
                                             (slack alone                pass, record
                                             run)                        fails
============================== ============= ============= ============= =============

A figure in the 1.0 GHz column alone is one of the layout and holds at
both grades; "not run" marks a figure that S1.1, a slack-only run, does not
give. Hold comes from each column's run. Levels and the builder's latency are the clock-tree step's own
report (``CTS-0017``, ``CTS-0901``) in each build's stage log. The SRAM
clock-pin slews are in the clock-tree record (runs, Clock tree and hold
buffers, SRAM clock pins, release 1.2).

What sets the worst figures
===========================

- Setup in func at SS, both grades: ``map_req_ready`` into
  ``u_map_port.queue_count_q[2]`` and ``[1]`` (+0.123 and +0.131 ns at
  1.0 GHz, 91 ps less at 1.1 GHz), then ``eng_data_tready`` into
  ``u_data_egress.buffer_count[3]`` and
  ``u_issue_stage.request_older_q[17]`` into
  ``u_write_ingress.older_sectors_q[8]``. The input paths carry the
  neighbour's 550 ps (400 ps on the east) of the cycle at both grades.
- Setup in shift at SS is set by ``rst_n`` through the reset synchronizer's
  asynchronous clear to the ready and valid outputs (``eng_data_tvalid``
  first), under the one-core-cycle bound of ``set_max_delay``; the worst
  path to a register in shift is ``rst_n`` to ``reset_stage`` (+0.792 ns at
  1.0 GHz).
- Hold at FF: scan links and functional D pins, as in 1.1.

1.1's layout at 909 ps (S1.1) misses by up to 42 ps on 54 endpoints: 40 in
``u_map_port`` from ``map_req_ready`` (``request_extent_q``,
``request_map_entry_q``, ``queue_count_q`` and the queue pointers), 8 in
``u_write_ingress`` (``reserved_slots``, ``older_sectors_q``,
``order_count``), 4 overlap-table entries and 2 in ``u_data_egress``
(``write_count``). Synthesis and repair at 909 ps meet all of
them without a change to the RTL; the SLVT share rose from 1.38% to 5.61%
and leakage at TT from 2.93 to 2.96 mW.

RTL changes
===========

None. The RTL is that of the freeze (05f1c98). The expected kinds of change
(a registered ``map_req_ready``, a precomputed older-write mask, earlier
map-gate enables, the entry state update) were to follow the 909 ps report
where it gave a reason; no path of the layout built at 909 ps misses in
either mode at any corner, so none was made. The worst path of the grade is
the ``map_req_ready`` input with 32 ps to spare; registering that ready is
the first step if a later grade needs more.

Power and drop at 1.1 GHz
=========================

Sign-off gives each macro the power of the kit's Liberty view, which
follows the clock and the activity, and adds the specification's figure
to each instance (3 mW for each 256x128 SRAM, 2 mW for each other SRAM,
0.5 mW for the sensor; 44.5 mW in all). Those figures are given for the
block at 1.0 GHz and are locked as they are, so F1.2 adds them unscaled:
the macros draw 106.9 mW at 1.1 GHz against 101.6 mW at 1.0 GHz, the
difference being the Liberty part. The workload that gives the activity
runs the bench's clock at 0.909 ns (``+period_ns``), over the same
24,000 cycles.

If the macro power rose by 10% with the clock, the drop would rise by at
most 10%. Static drop is linear in the load currents, and each pin's drop
is a sum of the currents with non-negative weights, so with every macro
current 10% higher and the logic's unchanged no pin's drop grows by more
than 10%: at most 1.31% on ``VDD`` and 1.64% on ``VSS`` (F1.2's 1.19% and
1.49% times 1.1), and 0.26% and 0.28% on the sensor rails, against 2%.
This is a bound read from F1.2's drop figures, not a second run: the macro
powers are locked, and a configuration cannot raise them.

What is open
============

- The output data rate, 995 beats per 1,000 cycles against 1,000, as in 1.1
  (runs, Output data rate). At 1.1 GHz the same 995 beats per 1,000 cycles
  carry 280 Gb/s, but the goal is a per-cycle one and stays open in
  signoff/pending; the grade does not close it.
- The record check holds one grade: runs/signoff.csv holds R1.2's 1.0 GHz
  figures, so F1.2's record check compares 1.1 GHz figures with them and
  fails. F1.2's figures are kept here instead.
- Static drop rose from 0.94% to 1.09% on ``VDD`` and from 1.30% to 1.37%
  on ``VSS`` at 1.0 GHz. Both worst pins are ``clkbuf_0__017197_`` at
  (302.67, 116.4), a BUFx16f at the root of the branch below the data
  egress's buffer 0 clock gate. The placer put that gate, the gates of
  egress buffers 1 and 2, of the egress output register and of the queue's
  prefetch register in the 8 um channel between the descriptor queue's
  halves, whose rows are 4 um stubs, and the tree builder put their root
  buffers beside them: the routed DEF has 19 tree buffers in that channel,
  seven of them BUFx24, and two SRAM clock tap buffers. It is the spot that
  the queue's SRAM clock buffer left in 1.1. After the release, a soft
  blockage over that channel (``QUEUE_CHANNEL_BLOCKAGE``) was tried on the
  same sources: at 1.1 GHz the worst ``VDD`` drop went from 1.19% to 1.18%
  (now at the south edge) and ``VSS`` from 1.49% to 1.38% (at the queue's
  upper half), setup from +0.032 to +0.040 ns and hold stayed +0.010 ns,
  but hold buffers rose from 2,259 to 3,028 and the overflow after the tree
  from 13 to 19 tracks (``signoff run --only slack,electrical,power,ir``
  at 909 ps on that build; runs table, queue-channel-soft-blockage). It was
  left off.
- The tree has 10 levels instead of 9 and its insertion is about 35 ps
  longer; the cause was not traced. Port-register skew fell all the same.
- Global-route overflow is 6 tracks at the trial route and 13 after the
  tree, less than 1.1's 12 and 20 but not zero; detailed routing ends with
  no violation.
- No ECO stage was needed: no violation was left after routing in either
  mode at either grade, so none was written.
