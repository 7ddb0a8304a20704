================
Release 1.10 run
================

Release 1.10 mends the release pick and lays out both designs again. A
retire in update cycle U releases the next command of its chain, but that
command's state changed only at the end of U, while the update pick and the
action pick for the next update cycle are registered in U. The command was
therefore picked only in the update cycle after next, so a chain of trims
or invalidates on one extent retired one command every four cycles and
filled the overlap table, and a released write reached its action two
cycles late. The overlap table now raises ``update_wait`` (an invalidate, or
a trim not released by an invalidate) or ``action_wait`` (a write not
released by an invalidate) of the released entry already in U. Its map
entry, way and pin are loaded at the end of U and read in U + 1, as for any
other pick.

Runs named here:

- **B0**: the testbench's new ``same_extent`` phase (300 trims of one
  cached extent, each chained on the one before) on the sources before the
  mend, in both simulators.
- **B1**: ``make bench``, ``make bench-w256`` and ``make bench-compare`` on
  7a52196, the mend.
- **M1.10**: ``make measure-gap``, the one-extent gap and the lone hit
  latency, on 7a52196 and on the sources before the mend.
- **R1.10**: ``make signoff TOOL_THREADS=8 SIGNOFF_FLAGS=--record`` of the
  base from a clean clone of 7a52196.
- **R1.10W**: ``make signoff DESIGN=resolver_w256 TOOL_THREADS=8
  SIGNOFF_FLAGS=--record`` from a second clean clone of 7a52196, whose
  layout was built beside R1.10's and signed off after it.
- **F1.10**: ``make signoff TOOL_THREADS=8 SIGNOFF_PERIOD_PS=909`` in
  R1.10's clone after R1.10W, the same layout at 1.1 GHz.
- **C1.10B** and **C1.10W**: ``make signoff`` of the base and of the
  derivative from a clean clone of the release commit, the commit with this
  record and the documents.

Bench
=====

Before the mend the new phase failed in both simulators (B0):

.. code-block:: text

  chained trims of one extent: 200 accepted in 800 cycles
  BENCH FAIL cycle 23566: chained trims of one extent took 800 cycles for 200 acceptances, against one every two cycles

With the mend it takes 400 cycles for 200 acceptances in both, and all
fourteen runs pass in both simulators on the base and on the derivative
(B1). The derivative's figures and end-of-phase counts equal the base's in
every run (539 values). The one-extent stream of ``same_extent`` moves from
607 to 614 beats per 1,000 cycles in both designs. The other recorded bench
figures are unchanged.

The mend's paths are short. The release compare reads the stage register's
entry number and the entry's own predecessor field, both registers, and
the release term joins the pick's lowest-one search. OpenSTA on R1.10's
sign-off database and SS parasitics gives the update pick +0.151 ns and the
action pick +0.173 ns at 1.0 GHz, and +0.060 ns and +0.082 ns at 909 ps,
against a block-wide worst of +0.121 ns at 1.0 GHz on the map port's input.

One-extent gap
==============

The specification's figure for the one-extent stream is measured by an own
bench (tb/measure_gap_tb.sv): 24 single-sector writes to one cached
extent, each write's data sent long before it is needed, the engine always
ready, and every completion handed over exactly 100 cycles after the
write's last beat. Both simulators give the same figures (M1.10):

=================================================== =============== ===============
Figure                                              before the mend 7a52196
=================================================== =============== ===============
completion handshake to next ``eng_desc_valid``     11 or 12        9 or 10
descriptor handshake to first beat                  10 or 12        10 or 11
cycles a write, steady state                        248 to 254      246 to 248
beats per 1,000 cycles, steady state                511             518
lone hit, handshake to ``eng_desc_valid``           6               6
lone hit that waits for a lookup cycle              7               7
=================================================== =============== ===============

The gap's first figure is 9 when the completion falls in an update cycle
and 10 when it falls in a lookup cycle. In cycles after the completion's
handshake, the completion register is loaded in 1, the retiring entry waits
in 2, the update pick is made in 3 or 4, the retire (which now also
releases the next write into the action pick) in 4 or 5, the operand read
and action in 6 or 7, the issue in 8 or 9, and ``eng_desc_valid`` is high in
9 or 10. The first beat leaves 10 cycles after the descriptor's handshake,
or 11 when a host beat being written into the bank holds the first read
for a cycle, which happened in 11 of the 22 steady writes. Without that
stall a write takes 246 cycles (520 beats per 1,000 cycles).

The bench fails when its checks of the block's output fail, for example
with ``eng_data_tlast`` inverted on the egress's direct path
(``MEASURE FAIL cycle 307: eng_data_tlast misplaced``). The engine is
always ready in it, so it never exercises the egress buffer's own path, and
the same inversion there passed. It measures and is not part of the
sign-off.

Faults and mutants
==================

Both designs' faults pass (11 of 11 in the base, 12 of 12 in the
derivative). The sign-off's mutant check passes in both designs with 28 of
30 caught (93.3%, at least 85% asked) and all 20 control mutants. Two
survive:

- mutant 3, an inverted clock at an overlap entry's map gate, which no
  simulation without delays can see, as in release 1.9;
- mutant 6, ``pinned[2] && pinned[3]`` stuck at 0 in the fill's victim
  choice: with the tree naming the high pair and both of its ways pinned,
  the fill takes a pinned way of the high pair.

Mutant 6 is new in this release. Put by hand into the victim choice of
the sources before the mend, it fails the ``miss_storm`` run
(``write-through of extent a96cd12a is 5f90e178b5240080, expected
4b08d6bd218540c0``). Put into 7a52196, all fourteen runs pass: the mend
moves the random stream's timing, and no run now fills a set whose older
high pair has both ways pinned. The testbench is locked, so the better test
is the project's own. The fill victim test (tb/fill_victim_tb.sv, ``make
fill-victim``) fills four ways of one set, pins ways 2 and 3 with writes
whose completions are held, makes the tree name the high pair, and misses
a fifth extent into the set. It checks every descriptor, write-through and
fetch against a small model of the set. It passes in both simulators on
7a52196 and on the sources before the mend, and fails on the mutant
(``make fill-victim-mutant``, run in CI):

.. code-block:: text

  mutant killed: FILL VICTIM FAIL cycle 1793: write 0009 to extent 1234555c: descriptor old entry {flash 004006000, base 22, second 4, second bitmap 0c, valid 1f}, expected {flash 004008000, base 24, second 2, second bitmap 10, valid 1f}

The sign-off counts only the testbench, so its figure stays at 28 of 30,
against release 1.9's own target of 29, and signoff/pending lists it. The
test covers the high pair alone, not the mirror case with both low ways
pinned, and one command at a time, so none of the hazards where a fill and
a lookup of one set meet.

Verdicts
========

- R1.10, base at 1.0 GHz, 49 minutes with the layout: SIGNOFF OPEN, 29
  checks pass, ``frozen`` and ``faults`` (11 of 11) among them, the
  data-rate goal open, and the record written. The own checks pass: the
  four-state runs on the RTL and the routed netlist, SLVT 3.51% of 63,034
  cells, scan shift through 16 chains of 984 and 985 flops, port skew
  14.3 ps, and the macro clock-pin slew 37.2 ps, with all 20 macro clocks
  within 7.8 ps of their 40 ps lead.
- R1.10W, derivative, signed off after R1.10 on a layout built beside it:
  SIGNOFF OPEN, 29 checks pass, ``frozen`` and ``faults`` (12 of 12) among
  them, the data-rate goal open, and the record written. The own checks
  pass: SLVT 2.29% of 63,016 cells, scan shift, port skew 42.4 ps (limit
  50 ps), the macro clock-pin slew 37.4 ps, and all 16 macro clocks within
  9.8 ps of their lead.
- F1.10, base at 1.1 GHz on R1.10's layout: SIGNOFF FAIL on the record check
  alone, which holds the 1.0 GHz figures (period, setup, power and the
  maximum delay differ), with the other 29 checks passing and the own
  checks passing (port skew 14.3 ps against 45.4 ps).
- ``make views`` in both clones after the sign-off runs built each design's
  hand-off views (VIEWS CHECK PASSED), and ``make flow-picture
  flow-pictures`` drew the pictures and congestion maps in runs/. The trial
  route overflows by 2 tracks in the base and by none in the derivative.

.. code-block:: text

  R1.10:
  PASS  faults       11 of 11 items passed, 851 s
  N/A   record       22 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN resolver (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, record

  R1.10W:
  PASS  faults       12 of 12 items passed, 427 s
  N/A   record       22 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN resolver_w256 (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, record

  F1.10:
  FAIL  record       20 of 24 items passed, 0 s
          fail setup_slack_ns: 0.029613, recorded as 0.12061 (within 0.0182)
  SIGNOFF FAIL resolver (not signed off): 29 passed; failed: record; open: goals; not applicable: antenna, rebuilt, levels



Figures
=======

The release 1.9 columns are R1.8 and F1.8 (the base's layout, rebuilt in
release 1.9) and R1.9W.

================================ ============ ============ ============ ============ ============ ============
Figure                           base 1.0 GHz base 1.0 GHz base 1.1 GHz base 1.1 GHz W256         W256
                                 (R1.8)       (R1.10)      (F1.8)       (F1.10)      (R1.9W)      (R1.10W)
================================ ============ ============ ============ ============ ============ ============
cells at synthesis               51,529       52,002       same         same         51,670       51,134
standard cells                   63,918       63,034       same         same         63,907       63,016
standard-cell area (um2)         10,627.1     10,595.8     same         same         10,621.0     10,603.9
hold buffers                     1,101        953          same         same         1,106        1,220
overflow, trial / after the tree 0 / 24       2 / 35       same         same         2 / 8        0 / 29
routed wire (um)                 781,636      789,662      same         same         788,836      788,014
worst setup, func SS (ns)        +0.117       +0.121       +0.026       +0.030       +0.114       +0.114
worst setup, shift SS (ns)       +0.224       +0.208       +0.133       +0.117       +0.212       +0.160
worst hold, FF / TT (ns)         +0.005 /     +0.006 /     same         same         +0.007 /     +0.006 /
                                 +0.015       +0.014                                 +0.015       +0.016
port skew, sign-off / own (ps)   23.2 / 19.9  16.9 / 14.3  same         same         17.9 / 22.7  34.8 / 42.4
register / macro clock slew, TT  27.8 / 37.8  26.8 / 37.2  same         same         28.3 / 37.3  28.7 / 37.4
(ps)
SRAM lead at SS, least to most   32.6 to 49.1 34.6 to 47.8 same         same         35.4 to 41.6 30.2 to 41.0
(ps)
power at TT (mW)                 93.22        93.20        97.75        97.73        87.45        87.15
drop VDD / VSS                   0.83% /      0.83% /      0.90% /      0.90% /      0.83% /      0.92% /
                                 0.78%        0.82%        0.84%        0.88%        0.85%        0.91%
drop sensor VDD / VSS            0.24% /      0.24% /      same         same         0.24% /      0.24% /
                                 0.25%        0.25%                                  0.25%        0.25%
SLVT share                       4.45%        3.51%        same         same         3.39%        2.29%
spare clusters                   72           72           same         same         72           72
sign-off mutants, all / control  29 / 20      28 / 20      same         same         29 / 20      28 / 20
================================ ============ ============ ============ ============ ============ ============

The cells at synthesis move by about 500 in either direction for the same
small change, because synthesis restructures the logic as a whole. The
overflow after the tree has moved between 15 and 45 tracks from build to
build on the same placement rules since release 1.8, and the base's 35
stays over the project's 20. The derivative's port skew comes from the
map port's ``response_valid_q``, which the tree reaches through a far-sink
buffer below its leaf and so 35 ps after the port registers' mean.


Open and weaknesses
===================

- The data-rate goal stays open in both designs (995 beats per 1,000
  cycles), as in release 1.8.
- The one-extent stream is a limit of the specification (518 beats per
  1,000 cycles with completions 100 cycles after the last beat).
- The base's overflow after the tree is 35 tracks against the project's
  20 (signoff/pending).
- The sign-off's mutant check catches 28 of 30 against release 1.9's 29
  (signoff/pending); the project's fill victim test kills the new survivor.
- The derivative's port skew is 34.8 ps in the sign-off and 42.4 ps in the
  own check, within the 50 ps limit but twice release 1.9's. No attempt
  was made to move it in this release.
- A fill in an update cycle delivers its write or trim at the end of that
  cycle, after the cycle's picks, so a missed command still reaches its
  action or update one pick later, as before. The mend covers released
  commands alone, as the rates ask.
- The gap bench checks its own figures only on the engine's direct path,
  and the power and drop figures rest on the kit's typical-only macro views
  and the specification's assumed macro power, so they are estimates.

Confirming runs
===============

C1.10B and C1.10W are ``make signoff`` and ``make signoff
DESIGN=resolver_w256``, both ``TOOL_THREADS=8``, from one clean clone of
7f99add, the commit with this record, the recorded figures of both designs
and the documents. The base ran first (49 minutes, with release 1.4's
layout for the frozen check's start), then the derivative (46
minutes). Each built its layout again: the base's routed DEF is R1.10's
(SHA-256 efd87d5407bfbf33...), the derivative's R1.10W's
(5d2524d3a8f8b68a...). Both passed the record check, and the own checks
pass in both with R1.10's and R1.10W's figures.

.. code-block:: text

  C1.10B:
  PASS  faults       11 of 11 items passed, 820 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF OPEN resolver (not signed off): 30 passed; open: goals; not applicable: antenna, rebuilt, levels

  C1.10W:
  PASS  faults       12 of 12 items passed, 856 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF OPEN resolver_w256 (not signed off): 30 passed; open: goals; not applicable: antenna, rebuilt, levels

CI (.ci/run under ``env -i`` with an empty HOME, on a clean clone of
7f99add) passed in 703 s. It ran both designs' lock, design, bench,
coverage and mutant checks, the bench comparison, the fill victim test and
its mutant, and the flow through placement with its checks.
