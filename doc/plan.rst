=====================================
Overwrite resolver: design and plan
=====================================

The resolver sits between the host front end and the compression engine of a
transparent-compression SSD controller. It takes write and trim commands for
32 KiB extents, looks up each extent's map entry in a four-way cache, keeps
writes to one extent in order, chooses how the engine must rebuild the extent,
and hands the engine a descriptor followed by the write's data. Configuration
and sensor readout travel as packets on the command channel. It is one flat
block, ``resolver``, in ASAP7 at 1.0 GHz with 18 SRAM macros and one thermal
and voltage sensor.

This page is the specification. Port-level behaviour, registers and the
outcome of colliding requests are in the interface specification
(doc/interface.rst). The design review's findings and their fixes are in the
review table (doc/design_review.rst).

Terms
=====

An *extent* is 32 KiB of logical space, named by a 32-bit extent number. It
holds eight *sectors* of 4 KiB. A *beat* is one 256-bit transfer, so a sector
is 128 beats. A write carries 1 to 8 sectors of one extent, named by an 8-bit
*sector mask* (bit *i* is sector *i*). An *entry* below means an overlap table
entry unless it is called a map entry.

Formats
=======

All fields are little-endian bit ranges of the port's data bus. Reserved
fields are sent as zero and ignored on receipt.

Command (``host_cmd_data``, 128 bits)
-------------------------------------

========== ================ ===============================================
Bits       Field            Meaning
========== ================ ===============================================
127:124    opcode           1 write, 2 trim, 3 configuration write,
                            4 configuration read, 5 sensor read,
                            6 invalidate
123:108    command_id       copied into the descriptor or the response
107:100    sector_mask      write and trim: sectors covered, never zero;
                            invalidate: ignored
99:40      reserved
39:32      register_address configuration packets
31:0       value            write, trim and invalidate: extent number;
                            configuration write: data; sensor read: bit 0
                            selects temperature (0) or voltage (1)
========== ================ ===============================================

A write or trim with a zero sector mask, and any other opcode (0 and 7 to
15), is not executed. It is answered on ``host_rsp`` with status 3 (bad
command) or 4 (bad opcode), in order with the configuration responses.

Response (``host_rsp_data``, 64 bits)
-------------------------------------

======= ================ ===================================================
Bits    Field            Meaning
======= ================ ===================================================
63:60   opcode           the packet's opcode
59:44   command_id       the packet's command_id
43:40   status           0 ok, 1 bad address, 2 read-only register,
                         3 bad command, 4 bad opcode
39:32   register_address the packet's register address (zero for an
                         invalidate)
31:0    value            read data, sensor result, or zero; an invalidate
                         answers 1 in bit 0 when it dropped a cached entry
======= ================ ===================================================

Map entry (64 bits)
-------------------

======= ============== ======================================================
Bits    Field          Meaning
======= ============== ======================================================
63:30   flash_address  start of the extent's image on flash, 512-byte units
29:23   base_length    length of the base image, 512-byte units
22:16   second_length  length of the second image, 512-byte units
15:8    second_bitmap  sectors whose newest data lie in the second image
7:0     valid_bitmap   sectors that hold data
======= ============== ======================================================

The second image, written by an overlay or a split, lies right after the base
image, at ``flash_address + base_length``, so one address serves both. An
extent that holds no data has an all-zero entry; this is also what the map
manager returns for an extent it has never seen.

Tag word (32 bits, in the tag banks)
------------------------------------

Bit 31 is the valid bit, bits 23:0 hold extent bits 31:8, and bits 30:24 are
zero. The set index is extent bits 7:0.

Descriptor (``eng_desc_data``, 128 bits)
----------------------------------------

======= ============== ======================================================
Bits    Field          Meaning
======= ============== ======================================================
127:126 action         0 recompress, 1 read-merge-recompress, 2 split
                       (at most four sectors), 3 overlay
125:120 entry          overlap entry that the completion must name
119:104 command_id     the write's command_id
103:96  sector_mask    the written sectors
95:64   extent         extent number
63:0    old_entry      the map entry before this write
======= ============== ======================================================

Completion (``eng_cpl_data``, 64 bits)
--------------------------------------

======= ============== ======================================================
Bits    Field          Meaning
======= ============== ======================================================
63:58   entry          the descriptor's entry
57:24   flash_address  new flash address
23:17   base_length    new base length
16:10   second_length  new second length
9:0     reserved
======= ============== ======================================================

Map request and response (``map_req_data``, ``map_rsp_data``, 128 bits)
-----------------------------------------------------------------------

A request has kind in bits 127:126 (1 fetch, 2 write-through), the extent in
bits 95:64 and, for a write-through, the new map entry in bits 63:0. A
response carries the extent in bits 95:64 and its map entry in bits 63:0.
Only fetches are answered. The map manager applies requests and answers
fetches in arrival order.

Normal operation
================

A write that hits
-----------------

The map SRAMs have a single port, so the cache alternates two kinds of cycle.
In a *lookup* cycle the banks read the set of one new command. In an *update*
cycle they take one write: a fill, the new entry of a completed write, or a
trim's result. Lookups serve new commands only.

Cycle by cycle, counted from the command handshake in cycle 0:

===== ==================================================================
Cycle Work
===== ==================================================================
1     The command sits in the port register. If this is a lookup cycle
      and an entry is free, the extent is compared with every chain
      tail, the command takes an entry, and the eight map banks get its
      set as the read address. Otherwise it waits one cycle.
2     Tag compare in all four ways. The hit way's map entry is selected,
      the way is pinned (recorded in the entry) and the tree pseudo-LRU
      bits of the set are updated.
3     The action is chosen from the old map entry, the sector mask and
      the thresholds. The new bitmaps are kept in the entry.
4     The issue stage picks the oldest resolved write that has not been
      issued.
5     Issue check: in order, or passing older waiting writes under the
      reservation rule below. The descriptor is built from the entry.
      When the queue is empty, it bypasses the queue into the ``eng_desc``
      output register in the same cycle.
6     ``eng_desc_valid`` is high.
===== ==================================================================

A lone hit therefore gives its descriptor 6 cycles after the handshake, 7
when it waits for a lookup cycle. A hit that passes older waiting writes takes one
cycle more, because the sum over the older writes is registered and the
grant is given when the request has stood unchanged for a cycle. The requirement is 10 cycles, with the port
registers and the map read included, also when older writes wait for a fetch
or in a chain. The data follow the descriptor on ``eng_data`` once the
descriptor has been handed over and the beats are staged.

A write that misses
-------------------

On a miss the entry waits while the map port fetches the extent. The request
goes into the map port's single in-order request queue. When the response
arrives, it is kept in its fetch slot (there are 8, so up to 8 fetches are
outstanding, and a miss that finds no free slot waits in its entry) and the
fill takes the next update cycle, ahead of completions and trims. The
request queue holds four requests besides the port register. The fill picks the least recently used way among those that no
entry pins, writes the tag and map entry there and pins that way for the
waiting command. The tree bits of a set name the older pair (bit 0, set for
ways 2 and 3) and the older way of each pair (bit 1 for ways 0 and 1, bit 2
for ways 2 and 3, set for the higher way). The fill takes the older pair
unless both of its ways are pinned, and in the chosen pair the older way
unless it is pinned. So with way 1 named and pinned, the fill takes way 0,
and with ways 0 and 1 both pinned it goes to the older way of ways 2 and 3. A
fill counts as a use: it points its set's tree bits away from the way that it
wrote, as a hit does. A skipped fill, the update of a completion or trim, and
an invalidate's lookup leave the bits alone. If all four ways are pinned, the fill is skipped and the
command goes on uncached: its completion is then written through only. Either
way the fetched entry is handed straight to the command, which goes to its
action without a second lookup. ``map_rsp_ready`` is high whenever the block
is out of reset, because every response has its slot.

A fill and a lookup of the same set can meet. A lookup reads the tags in a
lookup cycle and compares them in the next cycle, which is an update cycle.
The fill chooses its victim from the pins and the pseudo-LRU bits as they
stand in the update cycle before its own. The fill being written in that
cycle and the hit waiting in the compare stage count as pinned too, because
neither is recorded in an entry yet. That leaves the lookup whose compare
falls in the fill's own write cycle: when it hits the fill's way, the hit is
turned into a miss, because the fill replaces the extent that the lookup
found. The command then fetches its extent again, behind any write-through
of it. A pin released by a retire in the cycle of the choice still counts,
which costs nothing but a less recent victim.

Trims
-----

A trim takes an entry and is chained like a write. On a hit it updates the
map entry in a later update cycle: ``valid_bitmap`` and
``second_bitmap`` lose the trimmed sectors, and if no valid sector is left the
whole entry becomes zero. The result is written into the pinned way, sent to
the map manager as a write-through, and the trim retires. On a miss the
fetched entry is first filled like a write's, and the trim then takes an
ordinary update cycle on the filled way (or is only written through when
every way was pinned). Trims produce no
descriptor and no data.

Invalidates
-----------

The map manager moves an extent's compressed data when it collects garbage,
and then rewrites the extent's map entry. An invalidate (opcode 6) makes the
resolver forget its cached copy of that entry, in order with the writes and
trims to the extent, and answers once it has done so.

An invalidate takes an overlap entry and is chained like a write. When it
is not chained, it looks up its extent like any new command, and the lookup
counts in ``HIT_COUNT`` or ``MISS_COUNT`` like any other. A hit pins the way,
but the lookup leaves the pseudo-LRU bits alone. A chained invalidate does no
lookup and is released by its predecessor's retire, taking over the way that
the predecessor held, if any. Either way it then waits for an update cycle of
its own, taken round robin with completions and trims.

In that update cycle it clears the valid bit of the tag word in its way
(when it holds one) and retires, which releases the next command of its
chain. In place of a write-through it puts a *marker* into the map port's
request queue. The marker is never sent. It is dropped when it reaches the
port register, that is, once every request queued ahead of it has been
handed over on ``map_req``. That is the cycle in which the invalidate takes
effect. By then every earlier command to the extent has retired and its
write-through has reached the map manager, and no way holds the extent.

A write or trim chained directly behind an invalidate must not take the
dropped entry. When the invalidate retires, it is sent to fetch its extent,
and it counts in ``MISS_COUNT`` although it did no lookup. Its fetch enters
the queue behind the marker. Commands chained behind it take its new entry
as before, and a command that arrives after the invalidate has retired looks
up and misses. An invalidate behind an invalidate finds nothing cached.

The answer carries opcode 6, the command_id and status 0, with bit 0 of the
value set when the update cleared a way. Each invalidate holds one of four
answer slots from its acceptance to its answer. The slot keeps the
command_id, and its number travels in the entry's sector-mask field, which
an invalidate does not use. So the update cycle names the slot without a
new read port on the overlap table, whose entries lie on both sides of the
sensor. A fifth invalidate waits in the command port register, which holds
the port, until the oldest answer has been loaded into the response
register. Answers leave in acceptance
order, each once its invalidate has taken effect, and share the response
register with the answers of configuration and sensor packets
(Configuration and sensor packets, below).
``INVALIDATE_COUNT`` counts the invalidates that took effect. An invalidate
counts as one command for the command rate. The cases in which it meets
another request are in the interface specification.

Completions
-----------

A completion names its entry. The completion handler builds the new map entry
from the completion's address and lengths and the bitmaps chosen at the
action, and queues the entry for an update cycle. There the new entry is
written into the pinned way (unless the command went uncached) and sent to
the map manager as a write-through, and the entry retires. If another entry
is chained behind it, that entry receives the new map entry, set, way and
pin, and goes straight to its action (a write) or its update (a trim),
without a lookup. It is picked for that in the retire's own update cycle, as
an entry released by any retire is, so a chain of trims on one extent
retires one trim every two cycles. A completion that names an entry that is not waiting for a
completion is dropped and counted in ``ERROR_COUNT``.

Update cycles are shared in this priority: fills, then completions and
trims, taken round robin over the entries from the one after the entry
updated last. A trim that hits may take the first update cycle after its
compare when no other update waits. At the stated rate every update cycle is
used, so a fixed priority among entries would starve the high ones, whose
chains then fill the table. Every update but a plain fill is also a write-through,
so an evicted way never needs writing back.

Overlap table and chains
========================

The overlap table has ``OVERLAP_DEPTH`` entries (planned 32, allowed 24 to
48; the choice is recorded with the cell counts). Every write, trim and
invalidate takes an entry when it is accepted, and keeps it until it
retires. In the lookup
cycle in which a command takes its entry, its extent is compared with every
valid chain tail. On a match the new entry is chained behind that tail and
becomes the new tail; otherwise it becomes a tail of its own and goes to the
lookup. So at most one entry per extent is ever active, and commands to one
extent execute in acceptance order.

Retires happen only in update cycles and matches only in lookup cycles, so a
tail never retires in the cycle of a match. A tail that retired in the update
cycle before the match no longer matches, and the new command's lookup in the
same lookup cycle reads the map entry that the retire wrote. A tail that
retires one cycle after the match releases the new entry.

When no entry is free, ``host_cmd_ready`` stays low, for configuration
packets too: it comes from registers and cannot wait for the opcode.
Configuration packets do not use the table.

Actions
=======

The action resolver decides in this order, from the write's sector mask
``m``, the old map entry (``valid``, ``second``, ``base_length``) and the two
thresholds:

=== ========================================================= ====================== ======================================
#   Condition                                                 Action                 New bitmaps
=== ========================================================= ====================== ======================================
1   ``valid & ~m == 0`` (no old data, or all of it rewritten) recompress             valid = valid | m, second = 0
2   ``popcount(m | second) <= overlay_threshold``             overlay                valid = valid | m, second = second | m
3   ``base_length > split_threshold``, ``second == 0`` and    split                  valid = valid | m, second = m
    ``popcount(m) <= 4``
4   otherwise                                                 read-merge-recompress  valid = valid | m, second = 0
=== ========================================================= ====================== ======================================

``overlay_threshold`` is in sectors (4 bits, reset value 2; 0 turns overlay
off). ``split_threshold`` is in 512-byte units (7 bits, reset value 32, that
is 16 KiB). Split needs an empty second bitmap because the entry has room for
one second image only: a second split would have to describe three images.
So a second write that neither covers the old data nor fits the overlay
becomes read-merge-recompress.

Split is also limited to writes of at most four sectors. A split leaves the
written sectors in a second image after the base image. Where a write covers
more than half of the extent, most of the extent's newest data would lie
outside the base image, and every later read of the extent would read two
images. Read-merge-recompress rebuilds one image instead. For example, with
the reset thresholds, a 5-sector write to a 20 KiB extent (``base_length``
40) whose old data are not all rewritten and whose second bitmap is empty
is now read-merge-recompress with a new second bitmap of zero, where it used
to be a split. The limit of four is fixed and has no register.

The new map entry after the completion is the completion's flash address,
base length and second length with the new bitmaps above.

Issue order and the staging reservation
=======================================

Writes resolve out of order, because a fetch or a release comes late. The
issue stage keeps the acceptance order of writes in an age matrix and
normally issues descriptors in that order. Trims are not issued.

A resolved write W may pass older writes that are not issued yet (they wait
for a fetch, in a chain, or for the issue stage) when the staging buffer can
take all of their data that has not arrived, plus one slot for W, plus one
spare slot. With F the free staging slots, R the slots already reserved,
and X the sum of the sectors not yet staged of the older unissued writes
that hold no reservation yet, W passes when

    F - R >= X + own + 1

where ``own`` is 1 if W still has a sector to stage and holds no
reservation yet. On passing, those older writes are marked reserved and R
grows by X + own. W's next sector to arrive, first or not, takes its own
slot, and R falls by one. Without that, a passer whose first sector was
already staged, or a reserved write that passes again, would keep one slot
reserved for good (two counterexamples of the message model). A sector that
starts to arrive takes a slot as follows:

==================================== =====================================
Write of the arriving sector         Slot taken when
==================================== =====================================
reserved (it was passed)             always; R falls by one
the passer, next sector              always (its own reservation)
issued                               F - R >= 1
not issued, not reserved             F - R >= 2
==================================== =====================================

A sector takes its slot up to one sector ahead of its first beat, because
``host_wdata_tready`` comes from a register; claims still follow the stream
order and the table above, and a sector counts as staged for the rule once
it holds its slot. So two sectors of one write can hold slots before any of
their beats arrive, and a write behind an issued 2-sector write passes a
waiting write of 4 sectors but not one of 5. The spare slot keeps the data of issued writes
moving. Without it, a write
that passed could reserve the whole buffer for the data of a waiting write
while the beats of an older issued write, which come first on the input,
found no slot (review table, second round, case 1). When the check fails,
the staging buffer is full in effect, and that counts as backpressure for
the latency requirement. The message model checks that this rule never
deadlocks.

Staging buffer and data path
============================

The staging buffer holds eight 4 KiB sector slots in four banks of 256 bits
(each bank a pair of 256x128 macros). Beat *b* of the sector in slot *s* lies
in bank ``b mod 4`` at row ``32 s + b / 4``. Write data are registered at the
west port, which feeds banks 0 and 1, and again north of the sensor, which
feeds banks 2 and 3. Read data are registered in each bank's channel and
merged bank to bank eastward, so no macro carries more than 512 bus nets
over it on M6.

Writes have priority in a bank. A read that meets a write in its bank waits
one cycle, after which two streams that advance together do not meet again.

Write data arrive in acceptance order, each write's sectors in ascending
order, 128 beats each, with ``tlast`` on the last beat of the write.
``host_wdata_tready`` is high when a write is waiting for data and its next
sector has, or can take, a slot. A beat counts as staged once it is written
into its bank. A ``tlast`` in the wrong place is counted in ``ERROR_COUNT``;
the beat count from the sector mask decides where the write ends.

The data egress reads staged beats in descriptor order, after the
descriptor's handshake on ``eng_desc``, and streams them cut-through: a beat
may leave as soon as it is staged. A slot is freed when its 128th beat has
left. ``eng_data_tlast`` marks a write's last beat.

Configuration and sensor packets
================================

Configuration writes and reads and sensor reads are executed in packet order
and answered on ``host_rsp`` in that order, together with the answers to bad
commands. They are executed one at a time, so every packet behind a sensor
read waits until the sensor read has been answered, about 100 cycles. A
packet starts to execute only when the response register is empty, so a
packet, and a sensor read's conversion, wait while any answer, a packet's or
an invalidate's, stands untaken on ``host_rsp``. A sensor read accepted
behind a held answer therefore starts converting only once that answer is
taken, and its own answer comes about 100 cycles later. Packets
wait in a queue of four, so writes and trims behind them keep flowing; the
command port holds a packet only when that queue is full. A configuration write takes
effect in the cycle after it is executed; a write whose action is chosen
after the response has been sent uses the new value. The registers are in
the interface specification.

Invalidate answers are not packets of this queue. An invalidate's answer
may leave before the answers of packets accepted ahead of it, and a sensor
read never holds it. When an invalidate answer and a packet both wait for
the response register, the invalidate answer goes first unless the answer
before was also an invalidate's, so the two take turns. A finished sensor
read goes before both, and since its answer is a packet's, a waiting
invalidate answer goes right after it. Up to four invalidates wait without holding the
command port, and a fifth holds it until the oldest invalidate has been
answered.

Clocks, reset and test
======================

Clocks
------

``clk`` runs at 1.0 GHz in ``func`` and 100 MHz in ``shift``. ``sensor_clk``
is ``clk`` divided by 16 by a four-bit counter clocked on the falling edge of
``clk``, so every sensor edge lies half a core cycle from the core's edges.
There are no asynchronous clocks. Each macro clock pin gets ``clk`` through
a clock gate of its own, which passes an edge only in the cycles that
access the macro (Memories, below).

The sensor's inputs (``start``, ``select``) come from ``clk`` flops that
change only in the core cycle that starts half a cycle after a sensor rising
edge (the *enable cycle*), so they have 15.5 ns to the next sensor edge. The
sensor's outputs change within 3 ns after its rising edge and are captured by
``clk`` flops at the eighth rising edge of ``clk`` after that edge (count 15).
Because the sensor edge falls on a falling edge of ``clk``, that is 7.5 core
cycles after it. Both are multicycle paths in
``func``, and testbench assertions check the enables. In ``shift`` the half
cycle alone meets 2 ns setup, 0.3 ns hold and the 3 ns output delay.

A faster grade of the same layout runs ``clk`` at 1.1 GHz (909 ps) in
``func``. It is the project's own target, not a limit of this
specification, whose 1.0 GHz stays the grade that every target here is
stated for. Every cycle count stays the same at that grade; only the
times follow the clock: ``sensor_clk`` runs at 68.75 MHz, the sensor's
inputs have 14.1 ns to the next sensor edge, and its outputs are captured
6.8 ns after the edge that launched them, still more than their 3 ns. The
port budgets stay in nanoseconds (400 ps, and 550 ps on the map port), so
the block's share of each port path shrinks by 91 ps. The scan clock
stays at 100 MHz.

The divider's four flops are held at zero while the block is in reset, so
``sensor_clk`` has no rising edge during reset and the first one comes
8 core cycles after the reset is released. The divider sees the reset at the
falling edge half a cycle before the flops that drive the sensor's inputs are
reset. A reset therefore changes those flops either in an enable cycle or
with the sensor clock already held, at least 7.5 core cycles before the next
sensor edge and at least one core cycle after the last. The four divider
flops stay out of the scan chains, because shifting them would stop the
sensor clock.

A conversion is started with ``start`` high for one sensor cycle; ``done``
rises at the fourth sensor edge after the one that sampled it. A sensor
read therefore takes about 100 core cycles.

Memories
--------

The block has 18 kit memories, each behind a wrapper of its own, and every
macro clock pin has a clock gate in front of it:

================== ===== ===================== ==================================
Wrapper            Count Unit                  Gate enable, per clock pin
================== ===== ===================== ==================================
``sram_256x128``   8     staging banks         ``chip_enable``: a beat written or
                                               read in the bank
``sram_256x64``    4     map cache entries     ``chip_enable``: a lookup, or an
                                               entry written in this way
``sram_256x32``    4     map cache tags        ``chip_enable``: a lookup, a tag
                                               written in this way, or the sweep
``regfile_128x64`` 2     descriptor queue      ``read_enable`` on ``rclk``,
                                               ``write_enable`` on ``wclk``
================== ===== ===================== ==================================

The kit's memory views charge each clock pin 1.345 pJ on every clock edge,
rising and falling, whatever ``ce_in`` does. Ungated, a macro clock pin
costs 2.69 mW at 1.0 GHz, and the 20 pins 53.8 mW, whether the macros work
or not. On the workload the tag banks and three of the entry banks are used
in half the cycles, the staging banks in about half, and the queue's read
port not at all (runs, Release 1.5 run).

Each wrapper therefore gates its macro's clock through ``clock_gate``, with
the same enable that goes to the macro's ``ce_in``, ``ren_in`` or
``wen_in``, and ``scan_en`` on the test enable as on every other gate. In a
cycle whose enable is low the gate passes no edge. The macro then sees its
clock held low, keeps its contents and holds its read data, exactly as it
did with the clock running and the enable low, so nothing at the ports or
in the registers changes. In ``shift`` every gate is open.

The gate's latch samples the enable before the rising edge at the gate's
own clock pin, which is earlier than the macro's by the gate's delay. The
enables are decoded from registers in the cycle before the access, as
``ce_in`` always was, and meet the gate's setup at both grades, so none is
computed a cycle early. An assertion in each wrapper fails in any cycle in
which the macro is enabled and its gate is not.

Reset
-----

``rst_n`` is synchronized once (asynchronous assertion, release after two
``clk`` edges) and then distributed as a two-stage pipelined synchronous
reset, because ASAP7 scan flops have no reset pin. The synchronizer's output
forces every ``*_ready`` and ``*_valid`` output low at once when ``rst_n``
falls, so no port accepts or offers a transfer while the logic behind it is
in reset. They rise only after the last reset stage has released and the tag
sweep has ended. In test mode the synchronizer is bypassed.

The minimum reset is 8 ``clk`` cycles of ``rst_n`` low: two for the
synchronizer, two for the pipeline, one for the divider's falling-edge flops,
and margin. There is one reset, so both clocks are reset together.

After reset the tag banks hold anything, so the block writes valid = 0 into
all 256 sets of the four tag banks and clears the pseudo-LRU bits of each
set, one set per cycle (256 cycles), before ``host_cmd_ready`` rises. The
ready outputs rise 261 cycles after ``rst_n`` rises in ``func``, and 259
cycles after it in test mode, where the synchronizer is bypassed.

Everything in flight is lost at reset: commands, staged data, fetches and
descriptors. The host front end, the map manager and the engine share
``rst_n`` with the resolver and must drop every transfer outstanding with it
before its ready outputs rise again. A completion or map response that
arrives after the reset refers to nothing: a completion naming an idle entry
and a map response with no fetch outstanding are dropped and counted, but a
completion that names an entry reused by a new command cannot be told apart,
so the neighbours' rule is binding (review table, second round, case 3).

Test
----

``scan_en`` and ``test_mode`` are low in ``func``. There are 16 scan chains
(``scan_in[i]`` to ``scan_out[i]``), stitched by location after the first
global placement, with ``scan_en`` on every clock gate's test enable. Clock
gates are instantiated through ``clock_gate`` on wide register groups (the
overlap entries' fields, the staging data registers and the port registers)
and in front of every macro clock pin.

Rates
=====

Sustained rates are one command every two cycles with map hits, chained
commands included because they need no second lookup, and one data beat per
cycle in and out. The rates assume that the engine completes a write within
100 cycles of its last beat, and the testbench's engine model keeps that.
An invalidate counts as one command. A command released by an invalidate
fetches its extent, so like any miss it is not held to the 10-cycle hit
latency.

Sequential writes to one extent are chained on completions, so they do not
reach one beat per cycle, because each write waits for the previous write's
completion. Take 4 KiB writes to one extent, each with its data staged long
before, and every completion exactly 100 cycles after the write's last beat.
The next write's ``eng_desc_valid`` then rises 9 or 10 cycles after the
completion's handshake: the completion register, the update cycle of the
retire, which releases the next write and picks it for its action, then the
operand read, the action and the issue. Its first beat leaves 10 cycles
after the descriptor's handshake, while the egress finds the slot and the
read passes the banks and the port register, or 11 when a host beat being
written into the bank holds the first read for a cycle. A write then takes
246 to 248 cycles, and the stream runs at 518 beats per 1,000 cycles (runs,
Release 1.10 run). The rate of one beat per cycle applies to traffic in
which other extents' writes can fill that gap. This limit is listed as open
(review table, second round, case 4). The same_extent testbench run
measures the stream with its own completion times of 1 to 100 cycles, at
614 beats per 1,000 cycles.

Floorplan
=========

The outline is a rectangle about twice as wide as tall, between the host
front end (west) and the compression engine (east). The trial outline is
320 x 150 um; at RTL freeze it is recomputed for 54% utilization with a width
of 2.0 to 2.3 times the height.

=========================== ===================================================
Object                      Place
=========================== ===================================================
sensor                      centre at 40% of the width and half the height;
                            5 um halo with no cells and a routing blockage on
                            M1 to M5
staging banks               south edge east of the sensor halo, ending at the
                            east edge of the core, banks 0 to 3 from west to
                            east; each bank a pair (low half R180, high half
                            MX) facing a 10 um channel, so that the read data
                            pins, low on the unturned pin edge, face the band
                            above the banks
map cache                   north edge from about x = 60 um; each way a tag
                            bank (MY) and an entry bank (R0) facing a 12 um
                            channel
descriptor queue            12 um in from the east edge, centred on the
                            highest row of ``VDD`` bumps (y = 116 um); low
                            half MY and high half R0 facing an 8 um channel
band above the sensor       soft placement blockage from 20 um west to 20 um
                            east of the halo, between the halo and the map
                            cache, which keeps the one passage across the
                            sensor column on every layer for wires
passage east of the band    the band between the staging banks and the map
                            cache, from the soft band to the map cache's east
                            end, held to 50% cell density in global
                            placement, because only M6 runs east over the
                            banks and every other east-west wire below the
                            map cache passes here
west pins                   the whole west edge
map pins                    north edge between the map cache and the
                            descriptor queue, where no macro lies under them
engine pins                 east edge above the staging banks
command and write ingress,  west of the sensor
overlap table, lookup
data egress                 above the staging banks at the east edge, where
                            the read chain ends
=========================== ===================================================

The staging banks were first split by the sensor (banks 0 and 1 west, 2 and
3 east). Read data then crossed the sensor column twice and the global route
overflowed by 1,430 tracks after the clock tree. With all banks east, the
read chain runs one way into the egress; the trials that led to this
arrangement are in the floorplan record (runs, Floorplan by data flow).

Sizes
-----

The macro area is 8 x 16.72 x 84 (staging) + 4 x 16.72 x 42 (entries) +
4 x 8.36 x 42 (tags) + 2 x 8.36 x 33.6 (descriptor queue) + 30 x 30
(sensor) = 16,911 um2. At the plan's 9,000 um2 of placed cells, 54%
utilization needs a core of (16,911 + 9,000) / 0.54, about 48,000 um2, for
example 320 x 150 um. The outline is fixed from the placed cell area of the
frozen RTL.

The staging banks are 84 um tall, so the band north of them is 66 um on the
trial outline. The map cache's banks are 42 um tall, leaving 24 um between
them and the staging banks for the command path, and the sensor with its
halo (40 um) sits across that band at mid-height.

Channels between paired macros are 8 to 12 um wide, under the 14 um at which
the stock tap insertion gives up, so the floorplan script puts taps into every
channel row.

Spare cells
-----------

Spare cells sit in the base layers so that a late functional fix can be
made by changing metal and vias alone. They are placed after the first
global placement and before the scan chains are stitched (flow stage in
flow/spare_cells.tcl), on legal sites and fixed, in clusters of 16 cells
(19 about the action decision, below):

========================= ===== =============================================
Cell (LVT)                Count Typical use in a fix
========================= ===== =============================================
INVx2                     2     inversion, a mux select, drive
NAND2x1, NOR2x1           2, 2  gating a decision with a new condition
AOI21x1, OAI21x1          1, 1  a term added to an existing condition
AO21x2, OA21x2            1, 1  forcing or masking a bit of a word, with drive
                                for an existing net
AO22x2                    1     a 2-to-1 mux (the kit has no mux cell)
XOR2x1, XNOR2x1           1, 1  counts and compares on a bitmap
SDFHx1                    1     a new register, in a scan chain
TIELOx1                   2     tie-off of every gate and flop input
========================= ===== =============================================

Most fixes in this block gate or mask a decision, or change a count or a
compare on a sector bitmap (the action rules use ``popcount`` and
thresholds), so the mix favours gating cells, a mux and XOR cells. The x2
cells drive an existing broadcast net when a patch takes it over.

The pitch follows from how far a patch net may run at 1.0 GHz. At the slow
corner an x1 gate drives with about 5 kOhm and an x2 gate with about
2.5 kOhm, and M2 to M4 average about 34 Ohm/um and 0.18 fF/um. A net of
40 um (7 fF, 1.4 kOhm) into 1 fF of pins then costs an x1 gate about
5.0 x 8 + 0.5 x 1.4 x 7, or 40 ps, and an x2 gate about 22 ps, which is
small against the 91 ps by which the 1.0 GHz grade exceeds the layout's
909 ps. The grid therefore has one cluster in every 40 um square, and one in
every 20 um square where the overlap table, action resolver, issue stage,
lookup pipeline, map port or data egress place their registers more densely
than 1.5 times their mean. The action table's decision, the likeliest late
change, gets a further 3 x 3 clusters at an 8 um pitch about the registers
that feed it (the lookup pipeline's stage mask and the action resolver's
operand registers). These nine clusters hold two AO21x2 and two OA21x2
each, and a third tie cell for their inputs, 19 cells in all. A patch of the decision's outputs takes one of
these gates for every output bit, and with one of each a cluster release
1.4's patch had to reach 20 um for them, which missed the 1.1 GHz grade by
up to 23 ps.

The grid's count follows where the dense modules fall, and the block keeps
at least 72 clusters, release 1.6's count. When the grid gives fewer, the
densest 20 um squares of the other 40 um tiles get one cluster each until it
holds 72. Release 1.7's dense logic moved out from under the sensor, where
fewer clusters find room, and the grid alone gave 71.

Spares stay out of macros with a 2 um clearance, the sensor's halo and its
soft band, the descriptor queue's channel and every other gap under
12.5 um between two macros. Gate inputs are tied low through the cluster's
tie cells and outputs are left open. Gates, tie cells and tie nets are
dont_touch, so repair neither removes nor resizes them. The spare flops are
not: a dont_touch flop stops the tree builder. They take the core clock and
``scan_en``, D is tied low, and the stitching puts them into the chains by
location.

Power
-----

The digital grid has M1 and M2 rails, M5 and M6 straps, M7 straps and an M8
and M9 mesh. ``VDD`` and ``VSS`` bumps each lie on a 50 um grid, the ``VSS``
grid offset by 25 um in x and y, and are modelled as feed points on the M9
straps under a 16 um pad. The bump map is anchored on the sensor: the ``VDD``
site 12.5 um south-west of its centre and the ``VSS`` site 12.5 um north-east
of it belong to ``VDD_SENSOR`` and ``VSS_SENSOR``. Their two pads span 41 um,
so the digital mesh leaves a 44 um window over the sensor, where the sensor's
own M8 and M9 straps reach its M7 supply pins.

The static drop limit is 2% of 0.7 V, 14 mV, on each rail. The power that
the grid must carry is the sign-off's figure on the workload, about 125 mW
at the typical corner, of which about 102 mW is in the macros (their
Liberty power plus the specification's 3 mW per staging macro and 2 mW per
other macro). That is 180 mA on each rail, 9 mA a bump on average, and up
to 25 uA/um2 over a register file against about 1 uA/um2 over logic. We
split the 14 mV as follows and size each layer from its share:

=========================== ======= ==================================================
Part                        Budget  Grid
=========================== ======= ==================================================
bump to M8 (feed and mesh)  3 mV    M8 and M9 straps 1.6 um wide, one of each net every
                                    50/9 um (5.56 um), so that a strap of each net runs
                                    through every bump of that net and three lie under
                                    each pad; 0.4 x 5.56 / 1.6 = 1.4 ohm a square for
                                    one net in one direction
M7 and its vias             3 mV    0.288 um straps, one pair every 5.4 um (one M6
                                    pitch), so no M6 strap carries current more than
                                    2.7 um; about 14% of M7's tracks
M5, M6 and macro pins       6 mV    M6 0.16 um and M5 0.12 um, a pair every 5.4 um;
                                    over each SRAM its own M5 straps every 1.08 um,
                                    with a via into every M4 supply pin at each, and
                                    its own M7 pair every 5.4 um (2.7 um over the
                                    register files)
rails                       2 mV    M1 and M2 rails, joined to M5 every 5.4 um
=========================== ======= ==================================================

M8 and M9 carry no signals, so the mesh can be dense. M6 is the one
horizontal signal layer over the macros, so its straps are as narrow as the
2.7 um path to M7 allows. The first grid had one M7, M8 and M9 strap of
each net every 50 um, under the bump columns and rows only, and dropped
48.6 mV on ``VDD``, 31 mV of it in M7 and its vias (runs, Static IR drop).

Verification
============

Two Murphi models (``make model``) check the ordering protocol and the lookup
pipeline before their RTL. A SystemVerilog reference model is the
testbench's scoreboard. The testbench has at most 12 runs, under 40 s in
all, each with a watchdog; the workload run prints the rates and the hit
latency. The runs and what each covers are listed in tb/README.rst.

Two benches of the project's own sit beside it. The fill victim test
(``make fill-victim``) fills a set whose older pair has both ways pinned and
checks at the ports that the fill takes the low pair, and it must fail on a
mutant of the victim rule that the testbench's random runs do not reach.
The gap bench (``make measure-gap``) measures the one-extent gap and the
lone hit latency that Rates and A write that hits give.

Derivative W256
===============

The derivative W256 (``resolver_w256``) is the same block for chips whose
memory set has a 256-bit-wide staging macro. Its RTL, function, ports, pins,
outline, clocks, modes and budgets are the base's, and it is cycle for cycle
the base. Only the staging buffer's memories and the layout that follows
from them differ, so the chip team can put either block in the same slot.

Memories
--------

Each staging bank is one ``fakeram7_256x256`` behind a wrapper of its own,
``sram_256x256``, in place of the two ``sram_256x128`` halves. The wrapper
has one clock gate and a bank pair's interface and read latency.
rtl/staging_buffer.sv picks the wrapper per bank with the define
``STAGING_W256``, which only the derivative's design file
(designs/resolver_w256.json) sets. Without it the base's eight instances
are compiled exactly as before, so the base's netlist and layout do not
change.

=================== ============================ ============================
Item                Base (``resolver``)          Derivative (``resolver_w256``)
=================== ============================ ============================
staging macros      8 ``fakeram_256x128``        4 ``fakeram7_256x256``
staging clock gates 8                            4
SRAM macros, clock  18, 20                       14, 16
pins
macro area with the 16,911 um2                   16,847 um2
sensor
staging macro power 3 mW each, 24 mW             6 mW each, 24 mW
(assumed)
=================== ============================ ============================

The macro area is 4 x 33.25 x 84 (staging) + 4 x 16.72 x 42 (entries) +
4 x 8.36 x 42 (tags) + 2 x 8.36 x 33.6 (queue) + 30 x 30 (sensor) =
16,847 um2. The 256x256 macro's Liberty gives one clock pin with the clock
energy and leakage of one 256x128 macro, so a bank access costs half the
base's in the Liberty part of the power. The specification's assumed power
(6 mW a macro) is the two halves' that it replaces.

Floorplan
---------

The 256x256 macro is 33.25 x 84 um, with all 525 pins on its west edge on
M4: read data from 0.05 to 36.8 um, write data from 39.7 to 76.5 um, and
address, enables and clock above them. Data pins stand at 0.144 um, three
M4 tracks apart and twice the base macro's density, so each bank's 256
write-data and 256 read-data nets meet one edge instead of two.

=========================== ===================================================
Object                      Place
=========================== ===================================================
staging banks               south edge east of the sensor halo, ending at the
                            core's east edge, banks 0 to 3 from west to east;
                            each macro upright (R0), its pin edge facing a
                            10 um channel on its west side
write-data stages           the port register in bank 0's channel and the
                            second stage in bank 1's, each register level with
                            the pin of that bank that it writes, two to a row
read-data merge             each bank's channel register at the bank's read
                            pins, merged eastward through the channels
sensor window clearance     no cells in the first 4 um east of the sensor's
                            supply window, from the window's bottom up, which
                            now includes bank 0's channel beside the halo
=========================== ===================================================

The channels take their width from the room that is left. From the halo's
east edge (152.0 um) to the core's east edge (327.84 um) there are 175.8 um,
and the four macros take 133 um, so four channels can be 10.6 um at most.
Each channel holds what a base channel held: the 512 data nets of one bank,
a register at each read pin, and in banks 0 and 1 a register at each
write pin. At two registers a row (2.7 um of SDFHx1) beside the pins, a
10 um channel keeps about 7 um of each row for the hold buffers, the bank's
address and enable logic and the clock tree, and 208 M5 tracks for the
wires that leave the channel upward. The wires that cross a bank run on
M6, the one horizontal layer above its M1 to M4 blockage, and a bank's
37 um write-data band holds about 390 of them after the power straps and
the router's margin. The second write stage therefore stands in bank 1's
channel, where the port register's wires to bank 1 arrive anyway, so each
write-data bit crosses bank 0 once. With the stage at bank 2's pins, as in
the base, bank 1's data and the stage's input crossed bank 0's band as
512 wires.

All other objects are placed as in the base. Three further choices differ
from the base's staging plan, each from a trial build (runs, Release 1.9
run):

- The macros stand upright. Turned upside down, as the base's are, their
  address, enable and clock pins sat at the core's south edge, far from
  the staging control logic above the banks, and the trial route
  overflowed along bank 0's pin edge and under the bank.
- Each macro's pin edge moves west onto a router gcell boundary (0.57 um),
  so that the gcell column at the pins lies wholly outside the macro and
  keeps its lower layers.
- The clearance east of the sensor window reaches down beside the halo,
  because bank 0's channel now has rows there, fed from their east end
  only. A clock-tree buffer in those rows set the first trial's drop.

Clock plan
----------

The base's SRAM clock plan holds for the 16 macro clock pins: each aims
40 ps ahead of the registers' mean arrival at SS, within 10 ps, and at
least 15 of the 16 must be. The trim after the global route is finer
than the base's. A trim buffer moves a clock by about 17 ps, nearly the
width of the 20 ps window, so the derivative trims each clock until it is
at most 2 ps early and then gives the buffer that drives its gates the size
(BUFx2, BUFx3, BUFx4 or BUFx6f) that brings it nearest its lead. The sizes
differ by 3 to 9 ps.

Power grid
----------

The grid is the base's. The macro grid is defined over every ``fakeram``
cell, so the 256x256 macros get the same M5 straps every 1.08 um, with a
via into every M4 supply pin, and their own M7 pair every 5.4 um. The
static drop limit stays 2% on each rail, with no digital rail above 1.2%.
The derivative drops 0.92% on ``VDD``, 0.91% on ``VSS`` and 0.24% and
0.25% on the sensor's rails (runs, Release 1.10 run, R1.10W), against the
base's 0.83% and 0.82%. Its first routed trial dropped 1.29% and 1.31%,
at a clock buffer in bank 0's channel beside the halo, before the
clearance reached down there.

Power
-----

The derivative reads 87.15 mW at TT on the workload (runs, Release 1.10
run, R1.10W), 6.05 mW under the base. The staging macros' Liberty power
halves (6.07 mW), since each
bank access clocks one macro instead of two, and the specification's
assumed 24 mW for the staging macros is the same in both designs.

Verification
------------

The derivative runs the base's locked testbench unchanged, built with the
define (``make bench-w256``), and all fourteen runs pass in both
simulators. ``make bench-compare`` holds every FIGURE line and end-of-phase
count equal to the base's, run by run. Its sign-off configuration
(signoff/resolver_w256.toml) carries the base's faults that apply to it
and two of its own, a staging clock gate held closed and a beat's upper
half not written, each built and run on the derivative's sources.
