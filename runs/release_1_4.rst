===============
Release 1.4 run
===============

Release 1.4 changes the specification's split rule and makes the change as
a metal-only ECO of release 1.3's layout. Rule 3 of the Actions table now
also needs ``popcount(m) <= 4``: a write of five sectors or more that would
have split is read-merge-recompress, with a second bitmap of zero. The RTL
change is one condition in the action resolver; the layout change uses
35 of the 1,200 spare cells and changes only metal and vias.

Runs named here:

- **R1.4**: ``make signoff TOOL_THREADS=8 SIGNOFF_FLAGS=--record`` from a
  clean clone of 08e5f8b at 1.0 GHz. It rebuilt the base layout from
  release 1.3's commit, checked its routed DEF against R1.3's SHA-256,
  ran the ECO stage, synthesized the new RTL for the equivalence check, and
  ran the whole sign-off and the own checks on the ECO layout, in
  27.6 minutes. Its ECO layout's routed DEF has the SHA-256 0996c026....
- **F1.4**: ``make signoff SIGNOFF_PERIOD_PS=909 TOOL_THREADS=8`` in the
  same clone right after R1.4, on the same layout, into its own folder.
- **P1.4**: ``signoff run --only frozen,equiv,slack,electrical`` on the ECO
  layout of a working tree of cff5a5b (4 threads), the first ECO that met
  1.0 GHz: frozen, equiv, slack and electrical passed, setup +0.068 ns.
- **E1** to **E5**: trial ECOs (``make eco``, 4 or 8 threads), whose slack
  is the stage's own report at 909 ps on extracted wires.
- **B1.4**: the two new runs of the bench on the release 1.3 RTL (the
  action resolver of 806321d, the same as a2b7de5's), in Verilator.
- **M1.4**: ``make rule-mutants`` in a working tree of 08e5f8b.
- R1.2, F1.2, R1.3 and F1.3 are the earlier releases' runs.

Verdicts
========

R1.4, at 1.0 GHz::

  PASS  equiv        6 of 6 items passed, 226 s
  PASS  slack        42 of 42 items passed, 241 s
  PASS  frozen       3 of 3 items passed, 245 s
  PASS  rtl          7 of 7 items passed, 906 s
  PASS  faults       4 of 4 items passed, 192 s
  N/A   record       22 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN resolver (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, record

The 27 checks that passed in release 1.3 pass, and two more apply now:
``frozen`` (pins, outline and base layers unchanged against the base;
cells added, removed, resized and moved 0, 0, 0 and 0; 83 nets rerouted)
and ``faults`` (the four mutants of the sector limit). ``equiv`` compares
the ECO layout's netlist with the new RTL synthesized again, and ``rtl``
with the new RTL itself. The own checks passed on the ECO netlist::

  SCAN SHIFT PASSED: 16 chains of 973 to 974 flops
  FOUR STATE PASSED: build/eco/final/resolver.v
  CLOCK SKEW PASSED: 1091 port registers within 17.7 ps of their mean (limit 50.0 ps)

F1.4, at 1.1 GHz, on the same layout::

  FAIL  slack        ...
          setup/func/SS -0.022631 ns (at least 0), u_lookup_pipeline.lookup_slot_q$_DFF_P_/QN to u_overlap_table.g_entry[22].action_q[1]$_DFF_P_/D; 33 of 32946 endpoints miss, by 0.3697 ns in all
  FAIL  record       20 of 24 items passed, 0 s
  SIGNOFF FAIL resolver (not signed off): 28 passed; failed: slack, record; open: goals; not applicable: antenna, rebuilt, levels

The 33 failing endpoints are the patched paths: 31 ``action_q[1]`` bits
(-23 to -2 ps) and two ``new_second_q[6]`` bits (under 1 ps), all from
``lookup_slot_q`` through the base's decision and one OA21x2 spare. Shift,
hold and every other check pass, and so do the own checks.

The start
=========

The ECO starts from release 1.3's routed database, rebuilt from committed
files. The stage builds it from release 1.3's commit (``git archive`` of
a2b7de5 into build/eco/base_source, then its own ``make final`` at 8
threads) rather than from a committed archive, because the project commits
no databases, DEF or GDS and the flow is deterministic at a fixed thread
count. The build stops unless its routed DEF has R1.3's SHA-256
(d71f6b902319601036d5d318f9a957325570322bc2be62c6874b9bbb5359d695). It
needs the git history, so a shallow clone cannot run it.

The patch
=========

``make eco`` runs flow/eco/eco.mk:

1. The patch logic (flow/eco/split_limit_patch.sv) states the new rule as a
   change of the action resolver's outputs. Where the base decides a split
   and the write's mask has five sectors or more, the action becomes
   read-merge-recompress and the second bitmap zero. Its inputs are the old
   action and bitmap and the registers that feed the resolver's mask mux
   (``lookup_slot_q``, ``stage_mask_q``, ``operand_mask_q``, at their
   inverted scan-flop outputs). The patch is written as a delta because no
   tool on this machine derives one; the equivalence check below proves
   the result against the new RTL.
2. Synthesis maps it onto the spare cells' masters only (tools/, with the
   constraints in flow/eco/split_limit_patch.sdc).
3. flow/eco/apply.tcl finds the cut points by query: for each bit of
   ``g_entry[*].action_q`` and ``new_second_q`` the net nearest the root
   that every register's D pin reaches through buffers and inverter pairs
   in true polarity, and checks that it reaches no other pin. It maps each
   patch gate to the nearest free spare of its function, the anchor being
   the mean place of its neighbours (three passes), moves each cut net's old
   driver to a net of its own, connects the spares, and takes their inputs
   off the tie nets. It adds, removes, moves and resizes no cell.
4. It destroys the wires of every net whose pins changed and routes them
   again with incremental global route (guides up to M5) and detailed route,
   then runs the flow's final report, GDS merge and export.

Its report (build/eco/patch_report.txt) in R1.4::

  Spares used (35)
  patch cell                   master                   spare                          x         y
  _035_                        AO21x2_ASAP7_75t_L       spare_73_ao21_8           88.452    95.580
  _046_                        OA21x2_ASAP7_75t_L       spare_69_oa21_9           80.838    87.480
  _047_                        OA21x2_ASAP7_75t_L       spare_70_oa21_9           88.830    87.480
  _048_                        AO21x2_ASAP7_75t_L       spare_70_ao21_8           88.452    87.480
  ... (35 spares in all)

  Nets changed (77; 42 had wires)
  ... (77 nets: the 10 cut nets and their 10 new driver nets, 17 register
  outputs, 25 inner patch nets and 15 tie nets)

  Routing against the base: 83 nets with changed wires (35 new), 0 components changed or moved, 0 added
  Added and removed: um of wire on a layer, a count of vias on a via
  layer or via       nets      added    removed
  M2                   80     225.76      69.58
  M3                   78     274.96      86.42
  M4                   64     390.03     165.50
  M5                   43     165.39      93.44
  M6                   30     267.57      68.52
  M7                   18     156.80      14.08
  VIA12                77     181.00     140.00
  VIA23                76     487.00     140.00
  VIA34                63     291.00      43.00
  VIA45                42     179.00      54.00
  VIA56                30     113.00      15.00
  VIA67                18     100.00      12.00

Every signal layer from M2 to M7 changed: the cut nets and the nets of the
mask registers were routed partly on M6 and M7 in the base, and the router
moved some neighbours on M6 and M7 as well. No layer above M1 is therefore
frozen in the sign-off beyond ``base_layers``; M8 and M9 (power only) and
M1 keep their shapes by the same check.

Timing of the patch
===================

The action paths had +0.126 ns at 1.0 GHz SS in R1.3. These trial ECOs led
to the released structure (E0 and E1 on trial bases, the others on R1.3's
base unless the row says otherwise):

==== ============================================== ================
Run  Patch structure and spares                     Worst setup at
                                                    909 ps (stage)
==== ============================================== ================
E0   kill decoded from the old action, 2-input      -406 ps
     muxes on every output, on a trial base with
     no spares at the decision
E1   the same with clusters about the decision;     -113 ps
     spare mix with FAx1 and AO22x1
E2   the same patch on the released mix             -34 ps on a
     (AO21x2, OA21x2, AO22x2 instead of FAx1 and    trial base,
     AO22x1)                                        -79 ps on R1.3's
E3   output slew bound, so that x2 spares drive     -80 ps
     the broadcast nets; synthesis then fed
     outputs into other outputs
E4   kept nets for the kill and the bitmap          -99 and -97 ps
     enable, in two forms
E5   one x2 gate per output after the old values    -47 ps
     (released)
==== ============================================== ================

E5 uses the base's own property that actions with bit 1 low (recompress
and read-merge-recompress) already have a second bitmap of zero, so bit 0
alone tells a split from an overlay. The paths from the old action then
pass one spare gate. In R1.4 the worst action path has +0.068 ns at
1.0 GHz, against +0.126 ns before the patch. At 1.1 GHz it misses by
23 ps (F1.4): the eleven output gates are OA21x2 and AO21x2 spares, of
which each cluster has one, so they lie up to 20 um apart around the cut
drivers, and the old action's driver takes ten spare inputs. A 1.1 GHz
patch would need two such cells a cluster about the decision, which is a
base-layer change; the specification's 1.0 GHz is met, so no all-layer
fallback was made.

Testbench
=========

The bench follows the new rule in its reference model and adds the runs
``split_rule`` (the 48 boundary cases) and ``split_random`` (both sides of
the limit in random traffic), described in tb/README.rst. Apart from those,
tb/ is release 1.3's. B1.4, the new runs on the release 1.3 RTL, failed as
they must::

  split_rule +seed=13:
  BENCH FAIL cycle 2815: descriptor id 000c action split, expected read-merge-recompress (mask 76, old 00c000001080007f, thresholds 2/32)
  split_random +seed=14:
  BENCH FAIL cycle 354: descriptor id 000b action split, expected read-merge-recompress (mask b7, old ee31487df880000c, thresholds 2/32)

M1.4 built the four mutants of the sector limit and ran both new runs on
each (7 minutes); every mutant failed both, and both runs passed on the
design::

  limit_3    split_rule     fails: BENCH FAIL cycle 321: descriptor id 0004 action read-merge-recompress, expected split
  limit_5    split_rule     fails: BENCH FAIL cycle 2815: descriptor id 000c action split, expected read-merge-recompress
  inverted   split_random   fails: BENCH FAIL cycle 354: descriptor id 000b action split, expected read-merge-recompress
  dropped    split_random   fails: BENCH FAIL cycle 354: descriptor id 000b action split, expected read-merge-recompress

The same four mutants are faults of the sign-off (``[[fault]]``), so the
``faults`` check plants each in a copy of the project and needs the split
runs to fail on it.

Releases 1.2, 1.3 and 1.4
=========================

Each column names its run; "same" marks a figure of the layout, which
holds at both grades.

============================ ========= ========= ========= ========= ========= =========
Figure                       1.2,      1.2,      1.3,      1.3,      1.4,      1.4,
                             1.0 GHz   1.1 GHz   1.0 GHz   1.1 GHz   1.0 GHz   1.1 GHz
                             (R1.2)    (F1.2)    (R1.3)    (F1.3)    (R1.4)    (F1.4)
============================ ========= ========= ========= ========= ========= =========
worst setup, func SS (ns)    +0.123    +0.032    +0.126    +0.035    +0.068    -0.023
endpoints under 50 ps,       0         9         0         7         0         226, 33
func SS                                                                        failing
worst hold, FF / TT (ns)     +0.010 /  same      +0.009 /  same      +0.009 /  same
                             +0.015              +0.015              +0.015
function cells (placed)      61,590    same      61,428    same      61,428    same
spare cells / used           none      none      1,200 /   same      1,200 /   same
                                                 0                   35
utilization, with / without  55.5% /   same      55.7% /   same      55.7% /   same
spares (routed)              55.5%               55.0%               55.0%
hold buffers                 2,259     same      2,175     same      2,175     same
overflow, trial / after the  6 / 13    same      10 / 20   same      as 1.3    same
tree (tracks)
routed wire (um)             772,462   same      788,133   same      789,116   same
power at TT (mW)             124.3     131.9     124.5     132.2     124.6     132.2
drop VDD / VSS               1.09% /   1.19% /   1.16% /   1.27% /   1.16% /   1.27% /
                             1.37%     1.49%     1.36%     1.48%     1.36%     1.48%
tree levels                  10        same      9         same      9         same
builder latency (ps)         321-348   same      301-328   same      301-328   same
port skew, sign-off (ps)     16.6      same      19.9      same      19.9      same
port skew, check (ps)        17.3      same      17.7      same      17.7      same
layers changed by the ECO    -         -         -         -         M2 to M7  same
frozen: cells added,         -         -         -         -         0, 0, 0,  same
removed, resized, moved;                                             0; 83
nets rerouted
verdict                      OPEN,     FAIL      OPEN,     FAIL      OPEN,     FAIL
                             27 pass   (record)  27 pass   (record)  29 pass   (slack,
                                                                               record)
============================ ========= ========= ========= ========= ========= =========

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

- The 1.1 GHz grade, as above: 33 endpoints of the patched action paths,
  by up to 23 ps.
- The data-rate goal (995 against 1,000 beats per 1,000 cycles).
- The record holds one grade, so the 1.1 GHz run fails the record check.
- Every signal layer changed, so no layer is frozen beyond the base layers.
- The patch logic is written as a change of the resolver's outputs; no tool
  here derives it. The equivalence check proves the result.
- The base needs the git history; a shallow clone cannot build it.
- A second clean run of 1.4 with the record check was not made; 1.3's
  (C1.3) passed it.
