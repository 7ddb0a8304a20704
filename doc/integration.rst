=================
Integration notes
=================

The resolver is one flat, hard block of 330 x 157 um that sits between the
host front end on its west side and the compression engine on its east side,
with the map manager to the north. Commands and write data come in from the
host, descriptors and the write data leave towards the engine, and
completions come back from it. The chip gives the block one clock, one reset
and four supplies, which arrive on bumps that land directly on the block's
M9. This page gives what the chip needs beyond the hand-off views.

Hand-off views
==============

``make views`` builds the views from the routed layout that ``make signoff``
signs, the flow's final layout, into the ``views`` folder of the flow's build
(``build/flow/views`` by default), and ``make flow-picture`` draws the
README's picture from the same layout. In release 1.4 the signed layout was
the ECO layout, while these targets read the flow's own build of the RTL;
from release 1.5 on both read the one layout. The target
fails when a tool step fails, when a view is missing or empty, and when the
abstract or a timing model lacks a port of the netlist or gives it another
direction.

=============================== ============================================
File                            Contents
=============================== ============================================
``resolver.gds``                the merged layout at the 330 x 157 um outline
``resolver.lef``                abstract: size, the 1,206 signal pins on M4,
                                M5 and M6 at their edges, the supply pins on
                                M9 under the bump pads, obstructions on M1 to
                                M9 over the whole block but for 0.08 um
                                around each pin
``resolver_ss.lib``             timing model in ``func`` at SS (0.63 V,
                                100 C)
``resolver_tt.lib``             the same at TT (0.70 V, 25 C)
``resolver_ff.lib``             the same at FF (0.77 V, 0 C)
``resolver.v``                  routed netlist without supply pins, taps,
                                decaps and fillers
``resolver_power.v``            routed netlist with ``VDD``, ``VSS``,
                                ``VDD_SENSOR`` and ``VSS_SENSOR`` and every
                                cell, for comparison with the layout
``resolver.spef``               parasitics from the platform's extraction
                                rules
``resolver_func.sdc``,          the block's constraints by mode, as applied
``resolver_shift.sdc``          to the routed block
=============================== ============================================

The kit's extraction rules hold one model, so the one SPEF serves every
corner. Each timing model is written in a session of its own, because with
several corners loaded the fast model would get the slow clock-to-output
times. The models come from the functional constraints without their
``set_driving_cell`` lines, since the writer would otherwise count the
driver of ``clk`` into every arc. They hold the block's clock insertion on
``clk`` and the block's own derates inside their setup and hold checks, but
no clock uncertainty, and their delay arcs carry no derate. The chip applies
its own uncertainty and derates to them as to its other cells.

The written SDC files resolve the sign-off helper that the committed
constraints source: each port budget names, as its reference pin, the
register whose clock arrives nearest the mean at the slow corner.

Pins
====

Every data port is registered at the pin. The interface specification gives
the ports and their meaning.

====== ==================================== ====== ================================
Edge   Ports                                Layers Span
====== ==================================== ====== ================================
west   ``host_*``, ``scan_in``,             M4, M6 the whole edge, from 2 um above
       ``scan_out``, ``scan_en``,                  the south-west corner
       ``test_mode``
north  ``clk``, ``rst_n``                   M5     within 5 um of the middle
north  ``map_*``                            M5     from 2 um east of the map cache
                                                   to 2 um west of the descriptor
                                                   queue (about 213 to 289 um)
east   ``eng_*``                            M4, M6 from 2 um above the staging
                                                   banks to 2 um below the
                                                   north-east corner
====== ==================================== ====== ================================

The pin placer chose the order within each span to shorten the wires, so
bits do not follow their index. From release 1.5 the chip top is built
around release 1.4's pins, which are release 1.3's: the floorplan fixes
every signal pin from a table taken from release 1.4's routed DEF
(flow/pins_release_1_4.tcl, written by ``make pin-table``), and the sign-off
checks that pins and outline are unchanged against that layout. The
abstract of each release still gives every pin's place.

The pins lie on the block's own M4 to M6 tracks, which follow the platform's
track offsets from the block's origin. The block is therefore placed in R0
with its origin on a multiple of 2.88 um in x and 8.64 um in y from the
chip's origin, the least common multiple of the kit's track pitches (and, in
y, of the 0.27 um M2 pattern). Off that grid the pins fall between the chip's
tracks, and the router finds no access to them.

Some bits carry nothing. ``map_req_data[125:96]`` are reserved and driven
low. ``host_cmd_data[99:40]``, ``map_rsp_data[127:64]`` (reserved bits and
the extent echo, since responses are matched to fetches by order) and
``eng_cpl_data[9:0]`` are never read.

Neighbours
==========

The interface specification (What each neighbour must do) is the binding
text. In short:

================== ==========================================================
Neighbour          Must
================== ==========================================================
host front end     send each write's data in the acceptance order of the
                   writes, each sector in ascending order, 128 beats a
                   sector with ``tlast`` on the write's last beat, and never
                   hold a command back until earlier data have been taken
map manager        apply requests and answer fetches in arrival order, one
                   response per fetch (``map_rsp_ready`` is high whenever
                   the block is out of reset)
compression engine complete each descriptor exactly once, naming its entry,
                   in any order, and within 100 cycles of the write's last
                   beat; the stated rates of one command every two cycles
                   and one beat a cycle assume that time
all three          drop every transfer outstanding with the resolver when
                   ``rst_n`` is asserted, before the resolver's ready
                   outputs rise again
================== ==========================================================

The last rule matters because the block cannot tell a late completion for a
reused entry from a new one. A slower engine lowers the data rate but breaks
nothing else.

Clocks and reset
================

``clk`` runs at 1.0 GHz in ``func`` and at 100 MHz in ``shift``. The same
layout is also signed off at 1.1 GHz (909 ps) in ``func``, a faster grade
that is the project's own target rather than the specification's (README,
Targets and measured figures); the port budgets below stay in picoseconds
at that grade. The block makes ``sensor_clk`` itself by dividing ``clk`` by 16 on its falling edge
(62.5 MHz in ``func``), and no port runs on it, so the chip defines no clock
for it. The SDC views create it on the divider's buffer. There are no
asynchronous clocks.

The timing models carry the block's clock insertion on ``clk``
(``min_clock_tree_path`` and ``max_clock_tree_path``), which the chip's tree
balances against as it would a macro's clock pin. In the release 1.2 run at
commit 5f2e1b7 (runs, Release 1.2 run) the 1,091 port registers lay
within 17.3 ps of their mean insertion delay of 350 ps at the slow corner
in the project's skew check (16.6 ps from a mean of 329 ps in the
sign-off's own measure).

``rst_n`` is active low and asserts asynchronously. It must stay low for at
least 8 ``clk`` cycles: two for the synchronizer, two for the reset pipeline,
one for the divider's falling-edge flops, and margin. When ``rst_n`` falls,
every ``*_valid`` and ``*_ready`` output goes low at once through a
combinational path, which the models contain as arcs from ``rst_n``. After
release the block clears its tag banks, and the ready outputs rise 261
cycles after ``rst_n`` rises. In test mode the synchronizer is bypassed.

Every SRAM clock pin has a clock gate of its own in front of it, which
passes an edge only in a cycle in which the macro is read or written, and
which ``scan_en`` opens (the specification, Memories). The gates sit by the
macros and hang on the register tree, so the block's clock insertion and
the port registers' skew are set as before; the gates change nothing that
the chip sees at the ports.

Release 1.6 keeps release 1.5's pins, outline and ports, and its views are
built from its own signed layout. The block's clock insertion at the port
registers is 294 to 338 ps at SS (mean 311.6 ps), and the port registers
lie within 17.4 ps of their mean, so a top built around release 1.5's views
must take the new ones. The SRAM clocks inside lead the registers by 28 to
48 ps, which the chip does not see.

Release 1.8 keeps the same pins, outline and ports with a new layout. Its
port registers are clocked within 23.2 ps of their mean of 322.1 ps at SS
(runs, Release 1.8 run, R1.8), so a top must take its views.

Release 1.10 keeps them again, with new layouts of both designs. The
base's port registers are clocked within 16.9 ps of their mean of 323.1 ps
at SS (runs, Release 1.10 run, R1.10), and the derivative's within 34.8 ps
of 315.2 ps (R1.10W), so a top must take the new views.

Port budgets
============

The block was closed against these budgets, counted from the mean clock
arrival at its registers. Each input was timed with a
``BUFx2_ASAP7_75t_L`` driving it and each output with 4 fF, a register input
20 um away.

=========================== ================ ================
Ports                       Input delay (ps) Output delay (ps)
=========================== ================ ================
``host_*`` (west)           0 to 400         0 to 400
``scan_in``, ``scan_out``   0 to 400         0 to 400
``map_*`` (north)           0 to 550         0 to 550
``eng_*`` (east)            0 to 400         0 to 400
=========================== ================ ================

A neighbour's output may change no earlier than the block's mean clock
arrival and must settle within 400 ps of it (550 ps on the map port). The
block's outputs change no earlier than that arrival either, and settle
400 ps (550 ps) before the next one, which is what the neighbour has for its
wire and setup. A neighbour that drives more weakly or loads more
heavily is checked with the timing models at the chip.

Supplies, bumps and drop
========================

=============== ===============================================================
Supply          Use
=============== ===============================================================
``VDD``,        digital grid: M1 and M2 rails, M5 and M6 straps, an M8 and M9
``VSS``         mesh
``VDD_SENSOR``, the sensor alone, at core voltage from its own quiet supply, on
``VSS_SENSOR``  the sensor's own M8 and M9 straps inside a 44 um window that
                the digital mesh leaves over it
=============== ===============================================================

The chip must keep ``VDD_SENSOR`` and ``VSS_SENSOR`` apart from ``VDD`` and
``VSS`` up to the package.

Bumps sit on the block and land on its M9 straps. The ``VDD`` sites lie on a
50 um grid anchored 12.5 um south-west of the sensor's centre, and the
``VSS`` sites on the same grid moved 25 um in x and y. The ``VDD`` site next
to the sensor (south-west) belongs to ``VDD_SENSOR`` and the ``VSS`` site
next to it (north-east) to ``VSS_SENSOR``. A site whose 16 um pad would
reach past the core is left out. One M9 strap of each net runs through every
bump of that net, and three straps of the net lie under each pad. The
abstract's supply pins are the pieces of those straps under each pad, and
the power-sources step writes five feed points along each of them into
signoff/power_sources.toml for the drop analysis. The map is:

============== ============================================ ====================== =====
Net            x (um)                                       y (um)                 Pad
============== ============================================ ====================== =====
``VDD``        19.518, 69.518, 119.518, 169.518, 219.518,   15.924, 65.924,        16 um
               269.518, 319.518                             115.924, except
                                                            (119.518, 65.924)
``VSS``        44.518, 94.518, 144.518, 194.518, 244.518,   40.924, 90.924,        16 um
               294.518                                      140.924, except
                                                            (144.518, 90.924)
``VDD_SENSOR`` 119.518                                      65.924                 16 um
``VSS_SENSOR`` 144.518                                      90.924                 16 um
============== ============================================ ====================== =====

The static drop limit is 2% of 0.7 V, 14 mV, on each rail, the sensor's
included. The block is signed off against the whole of it, measured from the
bump pads to the cells, so the package and the bumps have no share left
within the 2%. The chip must budget them separately or give the block a
smaller share. In the release 1.2 run at commit 5f2e1b7, at 1.0 GHz, the
block takes 7.63 mV (1.09%) on ``VDD`` and 9.61 mV (1.37%) on ``VSS``,
both worst at a clock buffer between the descriptor queue's halves near
the east edge, and 1.7 and 1.8 mV on the sensor rails; at 1.1 GHz it takes
8.31 mV (1.19%) on ``VDD`` and 10.4 mV (1.49%) on ``VSS`` at the same pin (runs, Release 1.2 run). No bump site nearer to the
corners or to the north and east edges fits the lattice without a pad
crossing the die edge. The north-east corner lies 42 um from its nearest
``VDD`` bump, against 35 um at the middle of a bump square, and the mesh
carries it within the figure above.

Power
=====

The block draws 93.20 mW at the typical corner on the workload at 1.0 GHz
(runs, Release 1.10 run, R1.10), and 97.73 mW at 1.1 GHz (F1.10), with the
macros at the specification's 1.0 GHz figures. Of the 1.0 GHz figure,
44.5 mW is the specification's macro and sensor power, 26.1 mW the macros'
and the sensor's own views, and 22.6 mW the standard cells. The activity is that of the testbench's workload run (seed 1) over
its 24,000-cycle window: hits, writes and trims mixed at one command every
two cycles and one data beat a cycle, with no backpressure.

Each macro clock pin costs 2.69 mW at 1.0 GHz in the cycles that access
it and nothing in the others, so the macros' own power follows the
traffic. Release 1.4, whose macro clocks ran in every cycle, drew 124.6 mW
on the same workload. A chip team that models the block's power for other
traffic can take each pin's share of enabled cycles from that traffic.

Sensor
======

The thermal plan fixes the sensor's centre at 40% of the width and half the
height, (132.0, 78.5) um, and the floorplan check holds it within 0.3 um. It
is placed in R0. Within 5 um of it there are no cells and no routing below
M6, and the digital M8 and M9 mesh leaves a 44 um window over it (7 um on
each side) for the sensor's own supply straps and its two bump pads. Because
the abstract covers every layer, the chip routes nothing over the sensor,
and it must not put any other bump or supply in that window.

Sensor views from the data sheet
--------------------------------

The analog team gives the sensor as a data sheet statement only, so its
abstract, timing views and model are ours. The Sensor views notes give every
value.

=========================== ====================================================
Data sheet                  View
=========================== ====================================================
30 x 30 um                  abstract of that size, signal pins on M6 on its west
                            edge facing the sensor interface, obstructions on M1
                            to M7, supply pins on M7
outputs valid 3 ns after    clock-to-output of 3.0 ns in the slow view; the
its clock                   sheet gives only a latest time, so the typical
                            (2.0 ns) and fast (1.0 ns) times are assumed
inputs 2 ns setup, 0.3 ns   the same checks in every view
hold
5 um halo                   not in the abstract: the floorplan keeps cells out
                            of it and blocks M1 to M5 routing in it
own supply                  ``VDD_SENSOR`` and ``VSS_SENSOR`` as supply pins of
                            the abstract and power pins of the timing views,
                            with 0.5 mW of leakage on ``VDD_SENSOR``
=========================== ====================================================

Pin capacitances and output transitions are assumed as well.

Test
====

``scan_en`` and ``test_mode`` are low in ``func``. For scan, ``test_mode`` is
high, which bypasses the reset synchronizer, and ``clk`` runs at 100 MHz.
With ``scan_en`` high each chain shifts from ``scan_in[i]`` to
``scan_out[i]``, and with ``scan_en`` low the flops capture. ``scan_en`` also
drives the clock gates' test enables. There are 16 chains of 973 and 974
flops, stitched by location after placement and again, group by leaf clock
net, once the clock tree is built (runs, Hold buffers on scan links). The
order of the flops in a chain therefore follows the layout, and the test
program must take it from the routed netlist. Each scan flop shifts out on its inverted
output, so a chain's polarity follows its length and any inverting buffer on
it; the project's scan shift check reports both.

The four flops of the sensor clock divider
(``u_sensor_interface.u_clock_divider.count[3:0]``, falling edge) are in no
chain, because shifting them would stop the sensor clock. The test program
must treat them as state that it does not control, and the sensor as a black
box whose outputs are unknown.

Figures that are estimates
==========================

The kit's SRAMs have typical views only, and the sensor's views come from its
data sheet. These figures rest on them:

=================== ===========================================================
View                Estimated figures
=================== ===========================================================
GDS                 The 18 SRAMs and the sensor are empty cells, because the
                    kit has no layout for them. The chip merges their real
                    layouts.
LEF                 None. The SRAMs and the sensor lie under the block's full
                    obstructions.
Liberty             The clock insertion on ``clk``, since buffers of the tree
                    drive the SRAM clock pins, whose load comes from the
                    typical views at every corner. The port arcs themselves
                    pass through no SRAM and not the sensor. The block's
                    internal SRAM and sensor paths, which the models leave out,
                    were closed on typical views with a 10% derate.
netlist, SPEF       None.
SDC                 The 10% derate on the SRAM and sensor instances, which
                    stands for their missing corners.
power and drop      The macros' 102 mW and the sensor's 0.5 mW, and with them
                    the drop figures.
=================== ===========================================================

Layers
======

Signals use M1 to M7. M8 and M9 hold the power mesh and the bump landings,
so the chip routes nothing over the block and reaches its pins at the edges
on M4, M5 and M6.

Spare cells
===========

From release 1.3 the base layers hold spare cells for metal-only fixes.
Release 1.6, like 1.5, has 1,179 of them in 72 clusters: 63 of 16 (two INVx2, two
NAND2x1, two NOR2x1, AOI21x1, OAI21x1, AO21x2, OA21x2, AO22x2, XOR2x1,
XNOR2x1, one SDFHx1 scan flop and two TIELOx1) and nine of 19 about the
action decision, which hold two AO21x2, two OA21x2 and three TIELOx1. All
are LVT and their names start with ``spare_``. flow/spare_cells.tcl
places them after the first global placement, and the specification
(Spare cells) gives the mix, the grid and the keep-outs. Gate inputs are
tied low and outputs are open, so the gates draw only leakage. The 72
spare flops take ``clk`` and ``scan_en``, capture 0 in functional mode and
sit in the scan chains, which therefore hold 973 or 974 flops each. A chip
team that counts the block's cells or its scan flops must count them
apart, and a chip-level ECO may use them: ``make report-spares`` lists what
is free.

The split limit (release 1.4)
=============================

From release 1.4 a write splits only when it has at most four sectors in
its mask, besides the base length above ``split_threshold`` and an empty
second bitmap. A wider write that used to split now arrives at the engine
as read-merge-recompress (action 1) with a second bitmap of zero in its
write-through, so the engine sees more read-merge-recompress and fewer
splits for large partial overwrites. The descriptor format, the action codes
and the registers are unchanged, and no register sets the limit.

The change was a metal-only ECO of release 1.3: 35 spare cells near the
action resolver carried it, and the pins, the outline and every base layer
were those of release 1.3. Release 1.5 is a full-layer revision with the
same pins and outline, and the split limit is in its RTL and base layers,
so all its spares are free.


Extent invalidation (release 1.7)
=================================

From release 1.7 the command channel takes an invalidate (opcode 6), which
drops the resolver's cached map entry of one extent. It carries a
command_id and the extent number, is executed in acceptance order with the
writes and trims to that extent, and is answered on ``host_rsp`` with
opcode 6, status 0 and bit 0 of the value set when a cached entry was
dropped. The interface specification (Invalidates) gives the answer and its
order against the other answers. No port, width or pin changes, and no other
packet changes its meaning. Opcode 6 was a bad opcode (status 4) before, so
firmware that sent it to provoke that answer now gets an invalidate, and the
bad opcodes are 0 and 7 to 15. ``INVALIDATE_COUNT`` (register 0x0D) counts
the invalidates that took effect, and ``COUNTER_CLEAR`` clears it with the
other counters.

Invalidates exist for the map manager's garbage collection. When it moves an
extent's compressed data, the resolver's cached copy of the extent's entry
still names the old place, and a later read-merge-recompress, overlay or
split would start from it. The firmware and the map manager follow this
sequence for a relocation of extent E:

#. The firmware stops sending writes and trims to E.
#. It sends an invalidate of E and waits for the answer. From the answer on,
   every write and trim to E accepted before it has completed, each
   write-through of E has been handed to the map manager, and no way of the
   resolver's map cache holds E.
#. The map manager moves E's data and rewrites E's map entry, starting from
   its own entry, which holds every update that the resolver sent.
#. The firmware sends writes and trims to E again. The first one misses (or
   is sent to fetch, when it was chained behind the invalidate) and takes the
   new entry from the map manager. Later ones start from that entry.

Step 1 is needed because a write to E accepted between the invalidate and
the end of the relocation could fetch E's old entry before the map manager
rewrites it. The resolver never changes the map manager's entry for an
invalidate and sends nothing for it on ``map_req``.

From release 1.8 an invalidate answer that waits while a sensor read
finishes leaves right after the sensor answer, and invalidate and packet
answers then take turns. An engine that holds back completions keeps the
writes' overlap entries busy, and the block waits for nothing else: when
the completions come, the queued data drain at one beat a cycle.

Derivative W256 (release 1.9)
=============================

The derivative ``resolver_w256`` builds each staging bank from one
``fakeram7_256x256`` and is otherwise the base. The chip team can count on
the same outline (330 x 157 um), the same 1,206 pins with the same names,
layers and places (both are held to release 1.4's by the sign-off's frozen
check), the same ports, registers and behaviour cycle for cycle (the
bench's figures and end-of-run counts are equal run by run, runs/bench_w256_compare.txt),
the same clocks, modes, port budgets, bump map and sensor window, and the
same hand-off set, built by ``make views DESIGN=resolver_w256`` into
build/flow_w256/views.

What differs:

=========================== ============================ ============================
Item                        Base (R1.10)                 Derivative (R1.10W)
=========================== ============================ ============================
SRAM macros                 18 (8 ``fakeram_256x128``)   14 (4 ``fakeram7_256x256``)
macro area with the sensor  16,911 um2                   16,847 um2
power at TT, workload       93.20 mW                     87.15 mW
static drop VDD / VSS       0.83% / 0.82%                0.92% / 0.91%
clock insertion at SS       323 ps                       315 ps
port register skew at SS    16.9 ps                      34.8 ps
=========================== ============================ ============================

The power differs in the staging macros' Liberty part alone, since each
256x256 macro's view charges one clock pin per access where a pair charged
two. The specification's assumed power, 6 mW a macro, is the pair's
24 mW in all, and is included in both figures.

The ports' Liberty timing differs too, because the clock tree and the
placement differ. At SS, at the tables' first point (the later of rise and
fall) of the views that ``make views`` wrote from R1.10 and R1.10W, the
derivative's clock-to-output times lie from 72 ps earlier to 122 ps later
than the base's (``eng_desc_data[80]`` 535 ps against 414 ps), its input
hold times from 123 ps shorter to 61 ps longer (``eng_cpl_valid`` 219 ps
against 159 ps), and its setup times from 70 ps shorter to 143 ps longer
(``host_wdata_tdata[215]`` -35 ps against -178 ps). Both designs meet the
same port budgets, which the sign-off checks, but the chip must be timed
with the views of the design that it instantiates.
