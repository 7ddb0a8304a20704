==============================
Overwrite resolver: interface
==============================

This page gives what is seen at the resolver's ports and registers, and the
outcome wherever requests meet on one extent or resource. The formats of the
packets are in the specification (Formats).

The page holds for both products of the RTL. The derivative W256, whose
staging banks are single 256x256 macros, has the same ports, registers,
timing and ordering, cycle for cycle, so nothing here differs between the
two (the specification, Derivative W256).

Ports
=====

Every handshake is valid/ready: a transfer happens in a cycle in which both
are high at the rising edge of ``clk``. A valid, once high, stays high with
its data unchanged until the transfer. Every data port is registered at the
pin. Every valid and ready output is low while the block is in reset and
until the tag sweep has ended, and the data outputs hold any value while
their valid is low. The data outputs keep their power-up or last values
through a reset and the sweep, and ``scan_out`` carries the last flop of
each chain.

==================== ===== ====== ==========================================
Port                 Dir   Width  Meaning
==================== ===== ====== ==========================================
clk                  in    1      core clock, north edge
rst_n                in    1      reset, asynchronous assertion, active low
host_cmd_valid       in    1      command channel, west edge
host_cmd_ready       out   1
host_cmd_data        in    128    command
host_wdata_tvalid    in    1      write data, AXI4-Stream, west edge
host_wdata_tready    out   1
host_wdata_tdata     in    256    one beat
host_wdata_tlast     in    1      last beat of a write
host_rsp_valid       out   1      responses, west edge
host_rsp_ready       in    1
host_rsp_data        out   64     response
map_req_valid        out   1      map manager requests, north edge
map_req_ready        in    1
map_req_data         out   128    fetch or write-through
map_rsp_valid        in    1      map manager responses, north edge
map_rsp_ready        out   1      high whenever out of reset
map_rsp_data         in    128    fetched map entry
eng_desc_valid       out   1      descriptors, east edge
eng_desc_ready       in    1
eng_desc_data        out   128    descriptor
eng_data_tvalid      out   1      write data to the engine, east edge
eng_data_tready      in    1
eng_data_tdata       out   256    one beat
eng_data_tlast       out   1      last beat of a write
eng_cpl_valid        in    1      completions, east edge
eng_cpl_ready        out   1      high whenever out of reset
eng_cpl_data         in    64     completion
scan_en              in    1      scan shift enable, low in func
test_mode            in    1      bypasses the reset synchronizer
scan_in              in    16     scan chain inputs
scan_out             out   16     scan chain outputs
==================== ===== ====== ==========================================

Actions at the ports
--------------------

A descriptor's action field carries the decision of the specification's
Actions table. A split is sent only for a write of at most four sectors in
``sector_mask``. A write of five or more sectors that meets the other split
conditions is sent as read-merge-recompress, and its write-through carries a
second bitmap of zero. The limit is fixed and no register changes it.

Timing at the ports
-------------------

Input and output delays are 400 ps on the west and east edges and 550 ps on
the north edge, counted from the mean clock arrival at the registers, with a
minimum delay of 0.

What each neighbour must do
---------------------------

- The host sends each write's data in acceptance order of the writes, each
  sector in ascending order, 128 beats a sector. It may send commands ahead
  of data, and must not hold back a command until earlier data have been
  accepted.
- The map manager answers fetches in request order, one response per fetch,
  and applies write-throughs in request order.
- The engine completes each descriptor once, naming its entry, at the
  earliest in the cycle of the write's last beat on ``eng_data`` and within
  100 cycles after it for the stated data rate. Completions may come in any
  order.
- All three drop every outstanding transfer with the resolver when
  ``rst_n`` is asserted, before the resolver's ready outputs rise again.

Registers
=========

Registers are 32 bits wide and are reached by configuration packets
(opcode 3 write, 4 read) with an 8-bit register address.

======= ================== ====== ========== ====================================
Address Name               Access Reset      Meaning
======= ================== ====== ========== ====================================
0x00    IDENTITY           RO     0x4F575231 block identity
0x01    OVERLAY_THRESHOLD  RW     2          bits 3:0, sectors; values above 8
                                             act as 8
0x02    SPLIT_THRESHOLD    RW     32         bits 6:0, 512-byte units
0x03    STATUS             RO     \-         bits 7:0 OVERLAP_DEPTH, bits 15:8
                                             entries in use
0x04    WRITE_COUNT        RO     0          writes accepted, wraps
0x05    TRIM_COUNT         RO     0          trims accepted, wraps
0x06    HIT_COUNT          RO     0          lookups that hit, an
                                             invalidate's included, wraps
0x07    MISS_COUNT         RO     0          lookups that missed (a hit
                                             turned into a miss counts here),
                                             an invalidate's included, and
                                             writes and trims released by an
                                             invalidate, which fetch; other
                                             chained commands do no lookup
                                             and count in neither; wraps
0x08    ERROR_COUNT        RO     0          bits 7:0 completions that named an
                                             entry not waiting for one, 15:8 map
                                             responses with no fetch
                                             outstanding, 23:16 misplaced
                                             ``tlast``, 31:24 bad commands and
                                             opcodes; each field saturates
0x09    COUNTER_CLEAR      WO     \-         writing 1 in bit 0 clears
                                             registers 0x04 to 0x08 and
                                             0x0D
0x0A    SENSOR_RESULT      RO     0          bit 10 select, bits 9:0 result of
                                             the last sensor read
0x0D    INVALIDATE_COUNT   RO     0          invalidates that took effect,
                                             wraps
======= ================== ====== ========== ====================================

Writing bits of a register outside its field has no effect. A write to a
read-only register (IDENTITY included) answers status 2 with value 0 and
changes nothing, and a write of COUNTER_CLEAR answers value 0. The answer to
a write of one of the two threshold registers carries the register's new
value. A read of COUNTER_CLEAR answers 0 with status 0. Any other address
answers status 1.

A sensor read (opcode 5) starts a conversion of the selected quantity and is
answered when it ends, with bit 10 the select and bits 9:0 the result.

Invalidates
===========

An invalidate (opcode 6) carries a command_id and an extent number in the
value field. Its sector mask and register address are ignored. It drops the
resolver's cached map entry of the extent, in acceptance order with the
writes and trims to the extent, and is answered once it has taken effect:

======= ================ ===================================================
Bits    Field            Answer
======= ================ ===================================================
63:60   opcode           6
59:44   command_id       the invalidate's command_id
43:40   status           0
39:32   register_address 0
31:0    value            bit 0 is 1 when a cached entry was dropped, 0 when
                         the extent was not cached; bits 31:1 are 0
======= ================ ===================================================

When the answer appears, every write and trim to the extent accepted before
the invalidate has completed, and every write-through of the extent queued
before the invalidate took effect has been handed over on ``map_req``. No
way of the map cache holds the extent, and no fill of the old entry can
follow. The invalidate sends nothing on ``map_req`` of its own and never
changes the map manager's entry. Every write or trim to the extent accepted
after the invalidate fetches the extent's entry from the map manager, or
starts from the entry of a command to the extent that did. Invalidates are
answered in acceptance order, and at most four are outstanding: a fifth
stays in the command port register, with ``host_cmd_ready`` low, until the
oldest has been answered. An invalidate is answered, and stops counting
among the four, once its answer is loaded into the response register
(``host_rsp_valid`` high), before the host takes it. So with
``host_rsp_ready`` low, one answer can stand on ``host_rsp`` while four more
invalidates are outstanding, and a sixth then waits in the port register.
Their answers may pass the answers of
configuration and sensor packets accepted earlier (the specification,
Configuration and sensor packets). Reset drops an invalidate that has not
been answered.

The integration notes give the sequence that the firmware and the map
manager follow around a relocation.

Where requests meet
===================

================================================= ===============================================
Case                                              Outcome
================================================= ===============================================
Two writes (or a write and a trim) to one extent  Executed in acceptance order. The second is
accepted back to back                             chained behind the first in the cycle it takes
                                                  its entry, and starts from the first one's new
                                                  map entry.
A new command to an extent whose last entry       The tail retires in an update cycle and the
retires in the same cycle                         match is made in a lookup cycle, so this cannot
                                                  happen. If the tail retired a cycle earlier,
                                                  the command looks up and reads the retired
                                                  entry's update; if later, it is chained.
A fill and a hit in one set                       A fill never takes a way pinned by an entry. A
                                                  lookup whose tag compare falls in the cycle in
                                                  which a fill writes the way it hits becomes a
                                                  miss and fetches again.
Fill with all four ways pinned                    The fill is skipped; the command goes on
                                                  uncached and its completion is written through
                                                  only.
Insert and retire in one cycle                    Cannot happen in one entry: an entry retires in
                                                  an update cycle and is taken in a lookup cycle.
                                                  A retired entry can be taken in the next cycle.
Fetch and write-through of one extent             Both go through one in-order queue, so a fetch
                                                  never passes an earlier write-through.
Completions in any order                          Each retires its own entry, one update cycle
                                                  each. Updates of different extents may reach the
                                                  map manager in any order; those of one extent
                                                  keep acceptance order.
Writes whose completions are held back, then      Each write keeps its overlap entry until its
released together                                 own completion, and the data queued on
                                                  ``host_wdata`` leave at one beat a cycle. So 23
                                                  one-sector writes released together need at
                                                  least 2,944 cycles to drain, and the last
                                                  retires on its completion, which comes within
                                                  100 cycles of its last beat.
Completion naming an entry that is not waiting    Dropped, counted in ERROR_COUNT bits 7:0.
Map response with no fetch outstanding            Dropped, counted in ERROR_COUNT bits 15:8.
Configuration write against commands in flight    Takes effect in the cycle after it executes.
                                                  Writes whose action is chosen after its response
                                                  has been sent use the new value; the order
                                                  against commands still in flight is free.
Any packet behind a sensor read                   Waits until the sensor read has been answered,
                                                  so that answers stay in packet order. Up to four
                                                  packets wait without holding the command port.
Write passing older waiting writes                Issued only under the reservation rule; when
                                                  the staging buffer cannot take the older writes'
                                                  data, the write waits (counted as backpressure).
Data of several handed-over writes on             Sent in descriptor order, never interleaved:
``eng_data``                                      a write's sectors in ascending order, 128
                                                  beats each, ``eng_data_tlast`` on its last
                                                  beat. A beat may leave once it is staged, so
                                                  when a write passed one whose data come first
                                                  on the input, ``eng_data`` idles until its
                                                  own beats arrive.
Reset while a sensor conversion runs              The conversion is abandoned; the next sensor
                                                  read restarts the sensor.
Invalidate accepted right behind a write or trim  Chained behind it. It takes effect after the
to its extent                                     write's completion and write-through, and drops
                                                  the way that the write updated.
Write or trim accepted right behind an            Chained behind it. When the invalidate retires,
invalidate of its extent                          the command fetches its extent (one MISS_COUNT)
                                                  and starts from the map manager's entry.
Invalidate while a fetch of its extent is         The fetch belongs to an earlier command, so the
outstanding                                       invalidate is chained behind that command. The
                                                  fill installs the fetched entry, the command
                                                  retires, and the invalidate then drops the way.
Invalidate whose lookup compares in the cycle in  The fill replaces the extent, so the hit becomes
which a fill writes the way that holds its extent a miss. Nothing is dropped and the answer's bit
                                                  0 is 0.
Invalidate whose lookup compares in the cycle in  The hit stands and pins the way. The fill counts
which a fill writes another way of its set        that way as pinned and never takes it.
Invalidate of an extent whose last pending entry  Cannot happen in one cycle, as for any command.
retires in the same cycle                         If the entry retired a cycle earlier, the
                                                  invalidate looks up and reads that update; if
                                                  later, it is chained.
Invalidate with the overlap table full            ``host_cmd_ready`` is low, as for a write, until
                                                  an entry retires.
Invalidate with four invalidates outstanding      It waits in the command port register, which
                                                  holds the port, until the oldest has been
                                                  answered. Commands behind it wait too.
Invalidate behind a sensor read                   Not held. It takes effect and is answered while
                                                  the conversion runs; the sensor answer follows
                                                  in its place among the packets.
Reset during an invalidate, in any cycle          The invalidate is lost and never answered. A tag
                                                  already cleared stays clear, which loses nothing,
                                                  because the sweep clears every tag anyway.
Invalidate answer waiting while a finished        It goes right after the sensor answer, which is
sensor read's answer leaves                       a packet's, and from then on invalidate and
                                                  packet answers take turns.
Invalidate that takes effect before an older      Its answer waits for the older one's, since
one                                               answers keep acceptance order.
================================================= ===============================================
