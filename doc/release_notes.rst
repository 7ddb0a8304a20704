=============
Release notes
=============

Release 1.10
============

Release 1.10 is commit 7f99add with its record and documents, on the
layouts of 7a52196. It has one RTL change. A retire releases the next command of its
chain, but the update and action picks of that update cycle did not see the
released command yet, so it was picked only in the update cycle after
next. Trims or invalidates chained on one extent therefore retired one
every four cycles and filled the overlap table, and a released write
reached its action two cycles late. The released command now waits for its
update or action already in the retire's cycle, so chained trims run at
one every two cycles, as the specification's rates ask, and the next write
of a one-extent stream gives its descriptor 9 or 10 cycles after the
previous completion instead of 11 or 12. The locked testbench's new
``same_extent`` phase failed with 800 cycles for 200 chained trims and
passes with 400. No port, register, pin or outline changes.

Both designs are laid out again with the flow of release 1.9. ``make
signoff`` from a clean checkout of 7a52196 ends in SIGNOFF OPEN with 29
checks passing and the data-rate goal open, for the base at 1.0 GHz
(R1.10) and for the derivative (R1.10W). At 1.1 GHz every check of the
base passes but the record check (F1.10). Clean runs of 7f99add built the
same layouts and passed the record check as well (30 checks, C1.10B and
C1.10W). Setup at SS is
+0.121 ns (base, 1.0 GHz), +0.030 ns (base, 1.1 GHz) and +0.114 ns
(derivative). Power on the workload is 93.20 mW and 87.15 mW. The base's
sign-off port skew fell to 16.9 ps, which meets release 1.8's target of
19.2 ps, and its overflow after the tree rose to 35 tracks against 20. The
derivative's port skew rose to 34.8 ps, within the 50 ps limit.

The sign-off's mutant check catches 28 of 30 in both designs. The new
survivor is a stuck term in the fill's victim choice, which the testbench
killed before the mend and no longer reaches. A new directed test (``make
fill-victim``, in CI) kills it. An own bench (``make measure-gap``)
measures the one-extent gap: 4 KiB writes streamed to one extent run at
518 beats per 1,000 cycles when every completion comes 100 cycles after the
write's last beat.

The specification and the interface specification are corrected in ten
places: the outputs in reset, the one-extent gap, the hit latency (6
cycles for a lone hit, 7 when it waits for a lookup cycle), the sensor
capture (7.5 core cycles after the sensor edge), the fill as a use of the
tree bits, when an invalidate stops counting among the four outstanding,
the ready outputs in test mode (259 cycles), the answers to writes that
change no register, the earliest completion, and when a packet starts to
execute. The run record (Release 1.10 run) gives the runs and figures.


Release 1.9
===========

Release 1.9 is commit 105fd93 with its record and documents, on the
derivative's layout of a4c7ddf. It adds
the block's first derivative, W256 (``resolver_w256``), for chips whose
memory set has a 256-bit-wide staging macro. The derivative is the base's
RTL with ``STAGING_W256`` defined, which builds each staging bank from one
``fakeram7_256x256`` behind a new ``sram_256x256`` wrapper instead of two
``fakeram_256x128`` halves. It has the base's ports, pins, outline, clocks,
modes, budgets and function, cycle for cycle, so the chip team can put
either block in the same slot. The base is unchanged: its sources build
release 1.8's routed DEF bit for bit and keep its sign-off.

The derivative's layout follows from its macros, whose 525 pins all lie on
one edge at twice the base macro's density. The four banks stand upright
in bank order east of the sensor, each facing a 10 um channel, with each
pin edge on a router gcell boundary. The port write-data register stands
in bank 0's channel and the second write stage in bank 1's, so each
write-data bit crosses bank 0 once. The cell clearance east of the sensor's
supply window reaches down beside the halo, where bank 0's channel has
rows, and the SRAM clock trim has a fine step that sizes the buffer ahead
of each macro's gates. The constraints' list of typical-only macros
follows the configuration.

The derivative's ``make signoff`` from a clean checkout of a4c7ddf ends in
SIGNOFF OPEN with 29 checks passing, ``frozen`` and its 12 faults among
them, and the data-rate goal open as in the base (R1.9W). Its own checks
pass. Setup at SS is +0.114 ns, power on the workload 87.45 mW (87.24 mW
worked out before the runs), the standard cells take 10,621.0 um2 with
1,106 hold buffers, the drop is 0.83% and 0.85%, all 16 macro clocks lie
within 4.6 ps of their lead, and the trial route overflows by 2 tracks.
The bench's figures and end-of-phase counts on the derivative equal the
base's in all fourteen runs, and the sign-off's mutant check catches 29 of
30. The derivative has no 1.1 GHz grade. Clean runs of 105fd93 built the
same layouts: the derivative's passed its record check too (30 checks,
C1.9W), and the base's rebuilt release 1.8's routed DEF and passed 30
checks with the record (C1.9B). The run record (Release 1.9 run) gives the
trial builds and what each taught.


Release 1.8
===========

Release 1.8 is commit fdc1e97 with its record and documents, on the layout
of b429c4c. It is a full-layer revision inside release 1.4's pins and
outline, with one RTL change. A new bench phase found that after a finished sensor read's answer
the block let a waiting packet answer go before a waiting invalidate
answer, where the specification gives the invalidate the turn, and the
sensor answer now hands the turn over. A second new phase walks the write
released by an invalidate over all 35 overlap entries. Release 1.7 had
stopped an earlier version of it as a possible deadlock; its binary shows
that the block was streaming data at full rate when the phase's own
3,000-cycle limit ran out, so the block never stalled. The interface states
what the block waits for in that case. With the new phase the sign-off's
mutant check catches 29 of 30 again. invalidate_random gains a phase in
which extents share sets.

The flow changes at the causes that release 1.7's traces named. The
staging write-data registers are placed against the bank pins that they
write, the tree stage's hold repair mends only the ends under its margin,
the route stage recovers power after its repairs, a leaf of the clock tree
takes at most 40 registers, the SRAM clock trim drives the buffer ahead of
the gates with a repeater on feeds over 120 um, the SRAM clock taps stand
along their own feeds, and two setup-critical inputs always get a port
buffer. Hold buffers fell from 1,388 to 1,101, the SLVT share from 6.74%
to 4.45%, the register clock-pin slew at TT from 32.6 to 27.8 ps, and
all of the 20 macro clock pins are within 10 ps of their lead.

``make signoff`` from a clean checkout ends in SIGNOFF OPEN at 1.0 GHz with
29 checks passing and the data-rate goal open (R1.8), and at 1.1 GHz every
check passes but the record check (F1.8). A second clean run of fdc1e97
built the same layout and passed the record check as well (30 checks,
C1.8). Power on the workload is
93.22 mW, the standard cells take 10,627.1 um2, and setup at SS is
+0.117 ns at 1.0 GHz and +0.026 ns at 1.1 GHz. Two of the release's own
targets stay open: the overflow after the tree is 24 tracks against 20,
and the sign-off's port skew is 23.2 ps against 19.2 ps, where the own
check meets its 20 ps with 19.9 ps. The run record (Release 1.8 run) gives
the stall's trace, the mutants, each layout target's trace and the builds.

Release 1.7
===========

Release 1.7 is commit bcd5f27 with its record and documents. It adds
extent invalidation. The map manager moves an extent's compressed data when
it collects garbage and then rewrites the extent's map entry, and the
resolver's cached copy of that entry would still name the old place. An
invalidate (opcode 6) drops that copy in order with the writes and trims to
the extent, and is answered once every earlier command to the extent has
completed and every earlier write-through of it has left on ``map_req``.
A write or trim behind it fetches the entry afresh. Opcode 6 was a bad
opcode before, so the bad opcodes are now 0 and 7 to 15, and
``INVALIDATE_COUNT`` (0x0D) counts the invalidates. No port, width or pin
changes, and the layout is a full-layer revision inside release 1.4's
outline and pins.

The flow changes with it. The route stage's hold repair now mends only the
ends under its margin, and hold buffers fell from 2,101 to 1,388. Global
placement keeps the passage between the staging banks and the map cache at
most half full, the spare grid keeps at least 72 clusters, and the README
picture labels the sensor and its soft bands apart.

The bench takes the three backpressure runs of release 1.6 as phases of one
run, which frees two of the sign-off's twelve runs for invalidate_cases and
invalidate_random. It predicts hit or miss for every lookup that the
specification decides, checks the counters at the end of every run, and
catches a tag gate held closed by its own prediction.

``make signoff`` from a clean checkout ends in SIGNOFF OPEN at 1.0 GHz with
29 checks passing and the data-rate goal open, and at 1.1 GHz every
check passes but the record check. A second clean run of the commit with
the record (152092d) built the same layout and passed the record check as
well (30 checks, C1.7). The run record (Release 1.7 run) gives
the attribution, the builds, the bench's figures and both grades. Power on
the workload fell to 93.44 mW. Three of the release's own targets stay open:
the overflow after the tree is 37 tracks against 20, 18 of the 20
macro clock pins are within 10 ps of their lead at SS, against 19 in
release 1.6, and the sign-off's mutant check catches 28 of 30, against 29.

Release 1.6
===========

Release 1.6 is commit b7e5fe6 with its record and documents. It recovers
the hold buffers, routing resource and SRAM clock-plan margin that release
1.5 gave away. The RTL, the pins and the outline are release 1.5's, and the
layout is a full-layer revision built with three flow changes:

- The route stage reads the kit's extraction rules before its global route,
  so its repairs see the clock arrivals that extraction gives. Release
  1.5's estimate there put the gated clocks 19 ps late on average and up to
  47 ps apart, and its hold repair padded 2,044 paths that met hold once
  routed. Hold buffers fell from 3,214 to 2,101, and none is left on the
  chains from the overlap table into the issue stage.
- A 5 um soft ring round the sensor halo keeps the issue stage and the
  overlap table's entry-select logic off the halo's edge. Overflow fell
  from 26 to 2 tracks at the trial route and from 64 to 9 after the tree.
- The SRAM clock plan counts the macro clock gate, which is now ICGx5, puts
  a repeater on feeds longer than 150 um, serves the SRAMs farthest from
  the clock port first, and trims the clocks after the global route with
  small delay buffers. The macro clock-pin slew fell from 64.0 ps to
  37.8 ps at TT, and 19 of the 20 pins are within 10 ps of their lead at SS
  (10 in release 1.5).

``make signoff`` from a clean checkout ends in SIGNOFF OPEN at 1.0 GHz with
29 checks passing and the data-rate goal open, and at 1.1 GHz every check
passes but the record check. Two of the release's own targets stay open:
staging bank 0's high half is clocked 11.6 ps after its lead, and the power
is 93.57 mW, 0.12 mW over release 1.5. The run record (Release 1.6 run)
gives the attribution, the builds, predicted against measured and the
figures of both grades.

Release 1.5
===========

Release 1.5 is commit 550b949 with its record (9ead873) and its
documents. It lowers the power on the workload from 124.6 mW to 93.4 mW at
the typical corner. Each SRAM wrapper now gates its macro's clock with the
macro's own enable, since the kit's memory views charge a clock pin on every
edge, used or not. The RTL changed, so the layout is a full-layer revision,
placed and routed afresh inside release 1.4's outline and with release 1.4's
pins, which the chip top is built around.

- At the specification's 1.0 GHz, ``make signoff`` from a clean checkout
  ends in SIGNOFF OPEN. The 29 checks that passed in release 1.4 pass,
  ``frozen`` (pins and outline against release 1.4's layout, which the
  target rebuilds from its commit) and ``faults`` among them, and the own
  checks pass. The one open item is the data-rate goal, 995 beats per
  1,000 cycles against 1,000, in signoff/pending with its cause. A second
  clean run, of the commit with the record and documents, built the same
  layout and passed the record check as well (30 checks, C1.5).
- At 1.1 GHz, the project's own faster grade, ``make signoff
  SIGNOFF_PERIOD_PS=909`` on the same layout ends in SIGNOFF FAIL on the
  record check alone, as in 1.2 and 1.3, because the record holds the
  1.0 GHz figures. The other 29 checks pass, setup among them with
  +0.030 ns, so the grade that release 1.4's patch lost (33 endpoints at up
  to -23 ps) is back. The block draws 98.0 mW there.
- The hand-off views (``make views``) and the README picture come from the
  layout that ``make signoff`` signs.

What changed since 1.4:

- The power was attributed first (the run record, Release 1.5 run). 53.8 mW of
  release 1.4's 124.6 mW went to the 20 macro clock pins, charged on every
  edge, while the workload enables the tag banks and three entry banks in
  half the cycles, the staging banks in about half, and the queue's read
  port never. The planned changes were given predicted savings before the
  build: the macro gates about 31 mW, the other candidates (register
  gating, hold buffers, Vt recovery) well under 1 mW each apart from the
  flops, so only the macro gates were made.
- The RTL: every SRAM wrapper gates its macro's clock through
  ``clock_gate`` with the macro's enable, the register files' read and
  write clocks apart, with ``scan_en`` on the test enable. An assertion in
  each wrapper fails when a macro is enabled with its gate closed. The
  specification (Memories) states the gates and what an idle macro sees
  and holds, and the design review (Second round, cases 8 and 9) the two
  hazards. The testbench is release 1.4's, unchanged.
- The sign-off has five more faults, each holding one kind of gate enable
  at 0, which the bench runs catch.
- The layout: the 20 gates sit by their macros as ICGx3 and hang on the
  register tree as the SRAM clock pins did (the run record, Clock tree and hold
  buffers). The floorplan fixes every signal pin from a table taken from
  release 1.4's routed DEF (``make pin-table``), and ``frozen`` holds pins
  and outline to release 1.4's layout, which ``make eco`` rebuilds from
  its commit. The nine spare clusters about the action decision hold two
  AO21x2 and two OA21x2 each (the specification, Spare cells).
- Floorplan, power grid and clock plan are release 1.4's. Neither the
  attribution nor the drop map called for a change, and the drop fell with
  the power.
- The views and the picture are of the signed layout again. The
  port-register skew of 1.3 and 1.4, given as 19.9 ps, is the sign-off's
  own figure (read again on release 1.4's layout: 19.93 ps), while their
  release runs' skew check printed 17.7 ps. The tables now name both.

Predicted against measured, on the workload at 1.0 GHz:

================================= ============ ============ ============
Group (mW)                        1.4 (P1.4)   1.5 (R1.5)   predicted
================================= ============ ============ ============
staging banks                     21.87        11.08        -10.85
map cache entries and tags        21.63        12.22        -9.47
descriptor queue                  10.76        0.02         -10.74
macro clock gates                 -            0.13         +0.1 to 0.2
other standard cells, dynamic     22.82        22.55        0
leakage, every instance           2.98         2.94         0
macro power in the limits         44.50        44.50        0
total                             124.56       93.45        -30.9
================================= ============ ============ ============

Releases 1.0 to 1.4 stay buildable from the commits that their sections
name. R1.5 rebuilt release 1.4's layout and, inside that, release 1.3's,
and both routed DEFs matched their release runs' SHA-256; releases 1.0 to
1.2 were not rebuilt for this release.

Release 1.4 against 1.5 at each grade, each figure with its run (the run
record, Release 1.5 run, where P1.4 and P1.4F give 1.4's power by group):

============================ ========= ========= ========= =========
Figure                       1.4,      1.4,      1.5,      1.5,
                             1.0 GHz   1.1 GHz   1.0 GHz   1.1 GHz
                             (R1.4)    (F1.4)    (R1.5)    (F1.5)
============================ ========= ========= ========= =========
power at TT (mW)             124.6     132.2     93.4      98.0
macros' Liberty, dynamic     54.26     59.62     23.32     25.62
(mW; P1.4, P1.4F)
clock tree buffers (mW)      6.32      6.94      5.88      6.46
flops (mW)                   10.82     11.89     10.73     11.79
hold buffers (mW)            0.20      0.22      0.18      0.20
other logic and buffers (mW) 5.48      6.03      5.89      6.47
leakage (mW)                 2.98      2.98      2.94      2.94
drop VDD / VSS               1.16% /   1.27% /   0.95% /   1.03% /
                             1.36%     1.48%     0.98%     1.06%
worst setup, func SS (ns)    +0.068    -0.023    +0.121    +0.030
worst hold, FF / TT (ns)     +0.009 /  same      +0.011 /  same
                             +0.015              +0.018
function cells / spares      61,428 /  same      63,212 /  same
                             1,200               1,179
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

Still open:

- Hold buffers rose from 2,175 to 3,214. Most of the added ones start at
  the overlap table's entry registers and sit ahead of the entry-select
  logic into the issue stage's map entry register. The cause was not
  traced. Global-route overflow rose to 26 tracks at the trial route and
  64 after the tree, and the detailed router ends with no violation.
- The macro clock-pin slew at TT is up to 56.1 ps, under 60 ps but closer
  than 1.4's 49 ps, and the latest SRAM clocks lag their planned lead by up
  to 36 ps.
- A tag gate stuck closed is caught by the wrapper's assertion and by the
  goals (the command rate falls to 283), not by the bench's own checks.
- The output data rate, 995 beats per 1,000 cycles against 1,000, at both
  grades (the run record, Output data rate). The record holds one grade, so
  the 1.1 GHz run fails the record check.
- Sequential writes to one extent run at 607 beats per 1,000 cycles, a
  limit that the specification states; the SRAM and sensor views are
  estimates (the integration notes, Figures that are estimates).

Targets and measured figures at release 1.5
--------------------------------------------

The 1.0 GHz column comes from the recorded run (``make signoff
TOOL_THREADS=8 SIGNOFF_FLAGS=--record`` from a clean clone of 550b949,
43 minutes, in runs/signoff.csv), the 1.1 GHz column from the run at
909 ps right after it in the same clone (the run record, Release 1.5 run,
R1.5 and F1.5). Where a figure is not a register-to-register path, the row
says what sets it.

================================ ============== ==================== ====================
Target                           Specification  1.0 GHz              1.1 GHz (own grade)
================================ ============== ==================== ====================
clock period                     1.0 ns         1.0 ns               0.909 ns
setup at SS, func                >= 0           +0.121 ns            +0.030 ns (the same
                                                (``map_req_ready``   path)
                                                into the map port's
                                                queue count)
setup at SS, shift               >= 0           +0.230 ns (``rst_n`` +0.139 ns (the same
                                                to the ready         path, under
                                                outputs, under a     0.909 ns)
                                                one-cycle bound of
                                                1 ns)
hold at FF and TT                >= 0           +0.011 ns (FF),      +0.011 ns (FF),
                                                +0.018 ns (TT)       +0.018 ns (TT)
cells at synthesis               about 50,000   50,972               same
routed cells                     about 62,000   64,391, of them      same layout
                                                1,179 spares
utilization at placement         54%            54% (55.9% routed)   same layout
die area                         51,800 to      51,810 um2 (330 x    same layout
                                 51,820 um2     157 um), pins and
                                                outline of 1.4
router violations, DRC, LVS      none, clean    0, clean, pass       0, clean, pass
static IR drop                   2% per rail    VDD 0.95%, VSS       VDD 1.03%, VSS
                                                0.98%, sensor 0.24%, 1.06%, sensor 0.24%,
                                                0.25%                0.25%
clock-pin slew at TT             <= 60 ps       23.9 ps (registers), same layout
                                                56.1 ps (macros)
port-register skew               <= 50 ps       18.7 ps (sign-off),  same layout
                                                20.5 ps (own check)
                                 (45.5 ps at
                                 1.1 GHz)
commands per 1,000 cycles        >= 500         500                  500
beats per 1,000 cycles           >= 1000        995 (open)           995 (open)
hit latency (cycles)             <= 10          7                    7
macro area (um2)                 >= 16,900      16,911               same layout
SLVT share                       <= 28%         3.48%                same layout
sign-off verdict                 SIGNOFF PASS   OPEN, 29 pass        FAIL, 29 pass
                                                                     (record)
================================ ============== ==================== ====================

Power is a row of its own, because its target is the project's, for this
release: at most 105.9 mW at TT on the workload at 1.0 GHz, 15% under
release 1.4's 124.6 mW.

================================ ============== ==================== ====================
Power on the workload, TT        Target         1.0 GHz              1.1 GHz
================================ ============== ==================== ====================
block                            <= 105.9 mW    93.4 mW              98.0 mW
                                 (1.0 GHz)
macros and sensor, their         reported       26.1 mW              28.4 mW
Liberty views
macros and sensor, the           reported       44.5 mW              44.5 mW
specification's figure
standard cells                   reported       22.8 mW              25.1 mW
================================ ============== ==================== ====================

Each macro's power is what the kit's Liberty view gives, which follows the
clock and the activity, plus the specification's figure (3 mW for each
256x128 SRAM, 2 mW for each other SRAM, 0.5 mW for the sensor; 44.5 mW
in all), which is stated for 1.0 GHz. The 1.1 GHz power and drop use that
figure unscaled, as the locked limits give it (the run record, Release 1.2
run, Power and drop at 1.1 GHz, gives the bound for 10% more).

Release 1.4
===========

Release 1.4 is commit 08e5f8b with its record (c33ac77). ``make eco``
rebuilds its layout with that commit's own ECO stage, which first rebuilds
release 1.3 from a2b7de5; both routed DEFs are checked against their
release runs' SHA-256, and R1.5 passed both checks.

What changed since 1.3:

- The specification: rule 3 of its Actions table also needs
  ``popcount(m) <= 4``, with the reason; the interface (Actions at the
  ports) and the design review (Second round, case 7) say so. The limit is
  fixed and adds no register.
- The RTL: one condition in the action resolver. The synthesized new RTL is
  the equivalence check's reference.
- The bench: the reference model follows the new rule, and the runs
  ``split_rule`` and ``split_random`` test the limit at its boundaries and
  on both sides in random traffic. They failed on the release 1.3 RTL, as
  they must, and ``make rule-mutants`` shows the limit moved to 3 or 5,
  inverted or dropped caught (the testbench notes, Split rule). The rest of the
  testbench is 1.3's.
- The layout: a metal-only ECO (``make eco``, flow/eco/). The base is
  rebuilt from release 1.3's commit a2b7de5 and must have its release run's
  routed DEF (SHA-256 d71f6b90...), because the project commits no
  databases. The patch logic is synthesized onto the spare cells' masters,
  its gates are mapped to the nearest free spares, the spares' tie
  connections go, and only the touched nets are routed again: 35 spares
  used, 77 nets changed, 83 nets with new wires on M2 to M7, 0 router
  violations. ``frozen`` passes with ``pins``, ``outline`` and
  ``base_layers`` kept.

Releases 1.2, 1.3 and 1.4 at each grade, each figure naming its run (the
run record, Release 1.4 run):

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

Still open:

- The 1.1 GHz grade: the patched action paths miss 909 ps by up to 23 ps
  on 33 endpoints (31 ``g_entry[*].action_q[1]``, 2 ``new_second_q[6]``,
  all from ``lookup_slot_q`` through the base's decision and one OA21x2
  spare). The patch's output gates lie in clusters up to 20 um apart,
  because each cluster has one OA21x2 and the patch needs eleven. The
  1.0 GHz grade, which the specification asks for, is met with +0.068 ns.
- ``make views`` and ``make flow-picture`` worked on the flow's own
  build of the RTL (build/flow), not on the ECO layout. Release 1.5 signs
  build/flow again, so both now read the signed layout.
- The output data rate, 995 beats per 1,000 cycles against 1,000, at both
  grades (the run record, Output data rate).
- The record holds one grade, so the 1.1 GHz run fails the record check.
- The patch's nets moved wires on every signal layer (M2 to M7), so no
  layer is frozen beyond the base layers; the router also rerouted some
  neighbours to clear conflicts.
- The patch logic is written as a change of the action resolver's outputs,
  not derived by a tool; the equivalence check proves the patched layout
  against the new RTL. The base must be built from git history, so a
  shallow clone cannot run ``make signoff``.
- Global-route overflow of the base is 10 tracks at the trial route and 20
  after the tree; the detailed router ends with no violation.
- A second clean run of 1.4 with the record check was not made (1.3's, C1.3,
  passed it).
- Sequential writes to one extent run at 607 beats per 1,000 cycles, a
  limit that the specification states; the SRAM and sensor views are
  estimates (the integration notes, Figures that are estimates).

Release 1.3
===========

Release 1.3 is commit a2b7de5 with its record (416d7fc) and these
documents. It adds spare cells to the base layers, so that a late fix can be
made with metal and vias alone. The RTL, testbench, constraints, floorplan,
power grid and clock-tree plan are those of 1.2, and one layout built at
909 ps is signed off at both grades as in 1.2.

What changed since 1.2:

- A flow stage (flow/spare_cells.tcl) places 1,200 spare cells after the
  first global placement: 75 clusters of 16, on a 40 um grid, on a 20 um
  grid where the late-change logic is dense, and at an 8 um pitch about the
  action table's decision, clear of macros, the sensor's halo and band, and
  every channel. The specification (Spare cells) gives the mix and derives
  the pitch; the integration notes say what a chip team must know.
- The tree builder copies no gates. Its copy of the sensor clock divider's
  inverter had made 1.2's tree a level deeper; 1.3's has 9 levels.
- The scan enable tree also splits groups of flops that spread over more
  than 60 um, which the spare flops had caused.

At 1.0 GHz a clean clone of a2b7de5 gave SIGNOFF OPEN with the same 27
checks passing as in 1.2 (R1.3, recorded); at 1.1 GHz the same 27 pass and
only the record check fails, as in 1.2 (F1.3). Release 1.2 against 1.3,
each figure naming its run (the run record, Release 1.3 run):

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

Still open: the data-rate goal; the record holds one grade, so the 1.1 GHz
run fails the record check; global-route overflow of 10 tracks at the trial
route and 20 after the tree (the router ends with no violation). A second
clean run, of 9d0712b (the sources with the record and documents), gave
SIGNOFF OPEN with 28 checks passing, the record check among them (C1.3).
The data egress's clock gates stay where the tree builder puts them, because
both ways of placing them by their registers cost hold buffers and overflow
(the run record, Release 1.3 run).

Release 1.2
===========

Release 1.2 is commit 5f2e1b7 with its documents and its recorded
figures. The RTL, the testbench and the specification's targets are those
of 1.1; the constraints have a grade, and the layout is built for the
faster one.

What changed since 1.1:

- Constraints by grade: ``CORE_CLOCK_PERIOD_PS`` sets the core clock,
  1000 ps by default and 909 ps for the 1.1 GHz grade, and the reset's
  one-cycle bound follows it; the divided sensor clock follows with its
  multicycle paths. Uncertainty, derates, drivers, loads and the port
  budgets stay in nanoseconds at both grades. Synthesis and the layout are
  built at ``LAYOUT_CLOCK_PERIOD_PS`` (909); ``make signoff`` times the
  layout at ``SIGNOFF_PERIOD_PS`` (1000, or 909 into a folder of its own),
  and runs the workload that gives the power at that period too.
- The layout at 909 ps with the same outline, floorplan, power grid and
  clock-tree plan. It met 909 ps at the first build; no RTL change and no
  ECO was needed. The worst path of the grade is the ``map_req_ready``
  input into the map port's queue count, with 32 ps to spare.
- The descriptor queue's register files get a BUFx8 at their two clock
  pins instead of a BUFx4, so their clock slew at TT fell from 84 to 49 ps;
  every SRAM clock pin's slew is in the clock-tree record (Clock tree
  and hold buffers, SRAM clock pins, release 1.2), by ``make
  report-sram-clock-slew``.
- The README picture labels the sensor halo from its own shape (5 um) and
  the soft blockage band above it apart; the 1.1 picture labelled the two
  merged as a 25 um halo.
- The README's target table quotes the sign-off's own figures; 1.1's table gave
  +0.851 ns for setup in shift, the worst path to a register, where the
  sign-off's figure was +0.137 ns (``rst_n`` to the ready outputs).

Release 1.1 against release 1.2, each figure naming its run (the run
record, Release 1.2 run, where each run is described):

============================== ============ ============ ============ ============
Figure                         1.1 at 1.0   1.1 at 1.1   1.2 at 1.0   1.2 at 1.1
                               GHz          GHz          GHz          GHz
============================== ============ ============ ============ ============
worst setup, func SS           +0.049 ns    -0.042 ns    +0.123 ns    +0.032 ns
                               (R1.1)       (S1.1)       (R1.2)       (F1.2)
endpoints under 50 ps          1 (R1.1)     424, 54      0 (R1.2)     9 (F1.2)
                                            failing
                                            (S1.1)
worst hold, FF / TT (ns)       +0.010 /     +0.010 /     +0.010 /     +0.010 /
                               +0.018       +0.018       +0.015       +0.015
                               (R1.1)       (S1.1)       (R1.2)       (F1.2)
placed cells                   61,664       same         61,590       same
                               (R1.1)                    (R1.2)
hold buffers: scan SI /        2,374: 850   same         2,259: 846   same
functional D / other logic /   / 1,098 /                 / 1,143 /
SRAM inputs / ports            203 / 222 /               105 / 165 /
                               1 (H1.1)                  0 (H1.2)
global-route overflow, trial / 12 / 20      same         6 / 13       same
after the tree (tracks)        (T1.1, R1.1)              (T1.2, R1.2)
routed wire length (um)        782,372      same         772,462      same
                               (R1.1)                    (R1.2)
routed utilization             55.5% (R1.1) same         55.5% (R1.2) same
power at TT, logic / total     22.5 / 124.1 not run      22.7 / 124.3 25.0 / 131.9
(mW)                           (R1.1)                    (R1.2)       (F1.2)
static drop VDD / VSS          0.94% /      not run      1.09% /      1.19% /
                               1.30% (R1.1)              1.37% (R1.2) 1.49% (F1.2)
static drop VDD_SENSOR /       0.24% /      not run      0.24% /      0.24% /
VSS_SENSOR                     0.25% (R1.1)              0.25% (R1.2) 0.25% (F1.2)
clock tree levels              9 (R1.1)     same         10 (R1.2)    same
tree builder's insertion (ps)  287 to 311   same         321 to 348   same
                               (R1.1)                    (R1.2)
port-register skew, SS         19.0 ps      not run      16.6 ps      16.6 ps
                               (R1.1)                    (R1.2)       (F1.2)
SRAM clock-pin slew, TT (ps)   42.1 to 84.7 not run      42.2 to 49.3 same pins
                               (R1.1)                    (R1.2)
============================== ============ ============ ============ ============

"Same" marks a figure of the layout, which holds at both grades; "not
run" marks a figure that S1.1, a slack-only run, does not give.

RTL changes: none. The 909 ps report of the layout built for that period
has no failing path in either mode at any corner, so it gave no reason for
one (the run record, Release 1.2 run, RTL changes).

Still open:

- The output data rate, 995 beats per 1,000 cycles against 1,000, at both
  grades (the run record, Output data rate). Release 1.2 did not work on
  it, and the faster grade does not close it.
- The record check holds one grade: runs/signoff.csv holds the 1.0 GHz
  figures, so the 1.1 GHz run's record check compares its figures with
  them and fails. That run's figures are in its run record.
- Static drop at 1.0 GHz rose from 0.94% to 1.09% on VDD and from 1.30% to
  1.37% on VSS, both worst at the root buffer below one of the data
  egress's clock gates, which the placer put in the 8 um channel between
  the descriptor queue's halves, whose rows are 4 um stubs; 19 tree
  buffers and two SRAM clock taps sit in that channel. A soft blockage over
  the channel, tried after the release, took the VSS drop at 1.1 GHz from
  1.49% to 1.38% but raised hold buffers from 2,259 to 3,028 and the
  overflow after the tree from 13 to 19 tracks, and was left off (the run
  record, Release 1.2 run, What is open).
- The clock tree has 10 levels instead of 9, with about 35 ps more
  insertion; the cause was not traced.
- Global-route overflow is 6 tracks at the trial route and 13 after the
  tree, less than 1.1's 12 and 20 but not zero; the detailed router ends
  with no violation.
- Sequential writes to one extent run at 607 beats per 1,000 cycles, a limit
  that the specification states.
- The SRAM and sensor views are typical-only or data-sheet estimates, so
  timing through the macros, power and drop rest on them
  (the integration notes, Figures that are estimates).

Release 1.1
===========

Release 1.1 is commit 669885f. It stays buildable from that commit: a clean
clone of 669885f rebuilt its layout for release 1.2 (4 threads), and the
routed DEF came out identical (same SHA-256) to that of its release run. Its
recorded run gave SIGNOFF OPEN with 27 checks passing, and a second run of
2230a11 with the record check passing (the run record, Release 1.1 run,
where the 1.0 against 1.1 table is given). It moved the staging banks east
of the sensor, put core M7 pairs every 5.4 um, planned the clock tree from
the floorplan (hold buffers from 4,948 to 2,374), and kept the rst_n port
buffer through repair.

Release 1.0
===========

Release 1.0 is commit 8791756 (tagged ``v1.0``), with the sources of
57e1962. It stays buildable from that commit: a clean clone of 8791756
rebuilt its layout for release 1.1, and the sign-off's power and drop
checks on it gave 1.0's figures again (the runs table, row v1.0-power-ir).
Its own runs gave SIGNOFF OPEN with 27 checks passing, twice, the second
with the record check passing (the run record, Release 1.0 run). What it
closed stays closed in 1.1 and 1.2:

- The specification, the interface, the design review and the integration
  notes; both protocol models pass (``make model``).
- The RTL at ``OVERLAP_DEPTH`` 35, unchanged since the freeze; all twelve
  testbench runs pass in Verilator and the four-state simulator.
- The layout at the frozen outline, timing in both modes at SS, TT and FF,
  16 scan chains stitched again on the clock tree, and the hand-off views
  (``make views``: GDS, abstract, Liberty at SS, TT and FF, netlists,
  parasitics and the constraints of both modes).

Layout and flow at release 1.5
==============================

RTL freeze
----------

The RTL is frozen at commit 05f1c98. The outline for 54% utilization is
330 x 157 um (51,810 um2 of die, width 2.1 times the height), with the
sensor centred at 40% of the width and half the height. Later RTL changes
need a reason from a report, a review or a failing test. Two have been
kept since the freeze: the split limit of release 1.4, a change of the
specification, and the macro clock gates of release 1.5, from the power
attribution.

Layout
------

============================== ==========================================
Item                           Value
============================== ==========================================
die                            330 x 157 um (51,810 um2)
core                           325.68 x 152.68 um
sensor                         centre at 40% of the width, half the height
scan                           16 chains of 973 and 974 flops
macros                         staging banks east of the sensor, map cache
                               along the north edge, descriptor queue at the
                               east edge on the highest VDD bump row
power grid                     M1/M2 rails, M5/M6 every 5.4 um (M6 0.16 um),
                               M7 every 5.4 um, M8/M9 mesh every 5.56 um
============================== ==========================================

The block is flat, so the sign-off's own timing run is its flat timing.
runs/layout.png shows every routed layer.

Flow and hooks
--------------

The flow is the OpenROAD flow scripts with the project's own hooks
(flow/config.mk); flow/flow.mk runs each stage only when the content of its
inputs changes.

============================ ===================== ==========================================
Step                         Hook                  What it does
============================ ===================== ==========================================
floorplan, after reading     flow/scan_swap.tcl    swaps the flops for scan flops
macro placement              flow/floorplan.tcl    sensor and its halo, staging banks, map
                                                   cache, descriptor queue
taps                         flow/tapcell.tcl      taps, also in the macro channels
power grid                   flow/pdn.tcl          rails, straps and mesh, SRAM straps
after the power grid         flow/sensor_grid.tcl  sensor window and own straps, bump pins
pins, in the floorplan       flow/pins_release_1_4 every signal pin fixed as in release
                             .tcl                  1.4 (flow/pins.tcl, the pin sides from
                                                   the macros, with ``PIN_TABLE`` empty)
after global placement       flow/first_placement  the first placement where the stock step
                             .tcl                  skips it, spare cells
                                                   (flow/spare_cells.tcl), then
                                                   the chains stitched by location
                                                   (flow/scan_stitch.tcl)
after placement              flow/port_buffers.tcl port buffers, kept through repair, and
                                                   the scan enable tree
before the clock tree        flow/cts_prepare.tcl  clock wire values, SRAM clock gates off
                                                   the tree, moved by their macros
after the clock tree         flow/cts.tcl          far registers buffered, SRAM clock gates from
                                                   trunk nets through tap buffers, delay
                                                   buffers ahead of chosen clock gates,
                                                   chains stitched again
                                                   (flow/scan_reorder.tcl), timing repair
after detailed routing       flow/route_hold.tcl   hold and slew repair on extracted wires
final report                 flow/layer_rc.tcl     M8 and M9 resistance for the report
release 1.4's layout         flow/eco/eco.mk       rebuilt by its own commit's make eco
============================ ===================== ==========================================

