=============
Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and again later by reading the plan against the
requirements. Each finding below has the case that fails, its severity, the
fix, and the test or run that covers it. Run names are the testbench's
(tb/README.rst) and the model checks' (model/README.rst).

First round
===========

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Finding and failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A fill blocked by pinned ways deadlocks. Write M misses in set S, four
       younger writes hit the four extents cached in S and pin every way. If
       M's fill waits for a completion, their descriptors queue behind M's
       and the in-order map responses stall every later miss.
     - high
     - A fill never waits. The fetched entry stays in its fetch slot and goes
       straight to its command; with all ways pinned the fill is skipped and
       the command goes on uncached, written through only.
     - pipeline and message models; run ``miss_storm``
   * - 2
     - A fill evicts the way that a lookup just hit. The hit's pin is
       registered after the fill picks its victim in the same set, so both
       use one way, and with completions reversed the cache returns one
       extent's image for another.
     - high
     - The fill reads the pins one cycle before it writes, which covers every
       hit but the one compared in the fill's own cycle. That lookup becomes
       a miss when it hits the fill's way, and fetches again behind any
       write-through.
     - pipeline model; run ``miss_storm`` (fill and hit in one set in
       adjacent slots, completions reversed)
   * - 3
     - Strict command order of descriptors breaks the 10-cycle latency. A hit
       behind an older miss leaves 11 to 14 cycles after its handshake, and a
       hit behind a chained write waits for that write's data.
     - high
     - A write may pass older waiting writes once all their unstaged sectors,
       one slot of its own and one spare slot can be reserved. A failed
       reservation counts as backpressure.
     - message model (deadlock); runs ``workload`` and ``staging_full``
       (``FIGURE hit_latency_cycles``)
   * - 4
     - Replays through the lookup slot break the rate. At one command per two
       cycles every slot is used, so a chained command released by a
       completion has no lookup slot.
     - medium
     - Lookup slots carry new commands only. A completion forwards the new
       entry, set and way to the released successor, and a fill hands its
       entry to its command.
     - pipeline model; run ``workload`` (``FIGURE commands_per_kcycle``)
   * - 5
     - A reset changes a sensor input at any phase of the running sensor
       clock, so a start flop cleared 0.45 ns before a sensor edge breaks the
       2 ns setup, unseen by timing because the multicycle assumes the
       enable.
     - medium
     - The divider is held at zero in reset, half a cycle before the sensor's
       input flops are reset, so those flops change only in enable cycles or
       with no sensor edge near. Assertions in the sensor interface check it.
     - assertions in every run; run ``reset_sensor``
   * - 6
     - Tag valid bits are never cleared, so random or all-ones SRAM contents
       give false hits after reset.
     - medium
     - The block clears all 256 sets of the four tag banks before
       ``host_cmd_ready`` rises.
     - gate simulation from random and all-ones starts; runs ``reset_alone``
       and ``reset_traffic`` (access in the first cycle after the sweep)
   * - 7
     - Ports still accept transfers after ``rst_n`` falls, because the
       synchronous reset reaches the port flops only after the pipeline.
     - medium
     - The synchronizer's output forces every ready and valid output low at
       once; they rise after the last reset stage and the tag sweep.
     - run ``reset_traffic`` (no handshake from the falling edge on)
   * - 8
     - Channel rows get no taps and the write ingress has no room: rows under
       14 um beside a macro get no taps from the stock script, and the west
       strip beside banks 0 and 1 is 5 to 15 um wide.
     - high
     - Taps in every channel row by the floorplan script; every west pin and
       the write ingress above the staging banks.
     - early sign-off run and the floorplan check in CI
   * - 9
     - The 256-bit buses overflow M6 over the staging macros: about 1,024
       nets cross banks 1 and 3 against about 850 usable tracks.
     - medium
     - Banks 0 and 1 are fed from the port register, banks 2 and 3 from a
       second stage north of the sensor; read data merge bank to bank.
     - global-route overflow and congestion map of the trial placement
   * - 10
     - Hold cells on the 1,856 SRAM inputs are missing from the budget,
       about 9,000 cells.
     - medium
     - Size counted at synthesis, placed budget of about 62,000 cells, SRAM
       clock arrival planned on the register tree.
     - cell counts in the runs table
   * - 11
     - The sensor's bump pair does not fit a 40 um window on the planned bump
       pitch, and digital bumps land in it.
     - medium
     - Bump map anchored on the sensor, 44 um window in the digital mesh.
     - ``ir`` on every rail in the first full sign-off
   * - 12
     - Nothing restores command order after resolve: an 8-sector write that
       misses, then a 1-sector hit; the hit's descriptor leaves first and
       the egress waits for beats behind 1,024 beats that fill staging.
     - high
     - The issue stage releases descriptors in acceptance order, or past
       waiting writes by the reservation rule of finding 3.
     - message model; run ``staging_full``
   * - 13
     - A fetch can pass a write-through: a trim retires while
       ``map_req_ready`` is low, its way is evicted, and a refetch reaches
       the manager first, so trimmed sectors come back valid.
     - high
     - Fetches and write-throughs share one in-order request queue; fills
       are not written through.
     - message model; run ``miss_storm`` (map request backpressure,
       eviction and refetch)
   * - 14
     - Replacement ages in the tag words undo fills, since rewriting other
       ways' tag words from an earlier read can overwrite a fill.
     - medium
     - Tag words are written only by fills, by the tag sweep and, from
       release 1.7, by an invalidate, which clears the valid bit in the way
       that it pins itself; pseudo-LRU state is kept in flops.
     - pipeline model; run ``miss_storm``; run ``invalidate_cases`` (fill
       and invalidate in one set)
   * - 15
     - A 64-bit entry cannot hold two image addresses after an overlay or
       split.
     - medium
     - The second image lies right after the base image; the entry holds one
       address and two lengths.
     - formats in the specification; run ``config_sensor`` (every action)
   * - 16
     - The sustained data rate of sequential writes to one extent depends on
       the engine's completion time, which nothing states.
     - medium
     - The specification assumes completion within 100 cycles of the last
       beat; the engine model keeps it.
     - run ``same_extent`` (see also second round, case 4)

Second round
============

These cases came from reading the specification against the requirements.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Finding and failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A passing write can reserve the whole staging buffer. W1 (2 sectors)
       hits and its descriptor leaves before its beats; W2 (7 sectors)
       misses; W3 (1 sector) reserves 7 + 1 = 8 slots. W1's beats then come
       first on the input and find no slot, and the egress waits for W1
       forever.
     - high
     - One spare slot is kept out of every reservation and can only be
       filled by issued writes: a write passes only when F - R >= X + own
       + 1, and an unissued, unreserved write fills only while F - R >= 2.
     - message model (that sequence); run ``staging_full``
   * - 2
     - A second split loses the first split's data. The entry has room for
       one second image, so a second write to other sectors that fails the
       overlay would need a third length and bitmap.
     - high
     - Split needs an empty second bitmap; otherwise the write becomes
       read-merge-recompress.
     - run ``config_sensor`` (two successive splits of one extent)
   * - 3
     - Completions and map responses from before a reset are applied to new
       commands that reuse the same entry or fetch slot.
     - high
     - The neighbours share ``rst_n`` and must drop every outstanding
       transfer before the ready outputs rise again. A completion that names
       an idle entry and a response with no fetch outstanding are dropped and
       counted.
     - run ``reset_traffic`` (late replies dropped by the models, idle-entry
       completion counted)
   * - 4
     - Sequential 4 KiB writes to one extent reach 518 beats per 1,000
       cycles when every completion comes 100 cycles after the write's last
       beat, because each waits for the previous completion.
     - medium
     - None yet. The specification states that the rate of one beat per
       cycle assumes other extents' writes, and the limit is listed as open.
     - run ``same_extent`` (``FIGURE one_extent_beats_per_kcycle``)
   * - 5
     - The message model found that a passer whose first sector was already
       staged keeps its own reserved slot for good: W2 (2 sectors) misses,
       stages its first sector, then passes W1 with X = 0 and own = 1, and
       its second sector arrives as an issued write's.
     - medium
     - ``own`` counts only for a write that holds no reservation, and the
       passer's next sector, first or not, takes that slot.
     - message model; run ``staging_full`` (repeated passes, then a
       full-extent write)
   * - 6
     - The message model found that a reserved write that passes again is
       counted twice: W3 passes W1 and W2, then W2 passes W1 with own = 1,
       and one slot stays reserved after all commands retire.
     - medium
     - Same fix as case 5.
     - message model; run ``staging_full``
   * - 7
     - A split leaves the written sectors in a second image after the base
       image. A write of five of the eight sectors to an extent above the
       split threshold, with its old data not all rewritten, splits, and
       every later read of that extent then reads two images for most of
       its newest data.
     - medium
     - Rule 3 of the Actions table also needs ``popcount(m) <= 4``; such a
       write falls to read-merge-recompress, which rebuilds one image. The
       limit is fixed, not a register.
     - runs ``split_rule`` (four and five sectors at the thresholds) and
       ``split_random``
   * - 8
     - A macro clock gate enabled by the lookup alone loses the tag sweep.
       After reset the tag banks are written in all 256 sets with
       ``cache_read`` low, so a gate on ``cache_read`` passes no edge, the
       valid bits stay unknown, and the first lookup may hit on garbage.
       The same holds for the entry writes of a fill.
     - high
     - Each gate takes its macro's own enable (``chip_enable``, or
       ``read_enable`` and ``write_enable`` apart for the register files),
       which includes every write and the sweep. An assertion in each
       wrapper fails when the macro is enabled with its gate closed.
     - every bench run (the wrappers' assertions); sign-off faults that hold
       each kind of gate closed
   * - 9
     - The gate samples its enable before the macro's clock edge. The SRAM
       clocks lead the registers by up to 40 ps and the gate sits ahead of
       the pin, so an enable decoded late in the cycle, such as the queue's
       write enable from the issue stage, has less time than it had to
       ``wen_in``.
     - medium
     - The enables stay decoded in the cycle of the access, and the
       sign-off times each gate's enable pin at both grades; the tightest,
       the queue's write gates, keep 80 ps at 909 ps. An enable one cycle
       early was not needed.
     - sign-off ``slack`` at 1.0 and 1.1 GHz

Release 1.7: extent invalidation
================================

These findings came from reading the requirements, the specification and
the interface specification against the change's requirements before it was
built.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Finding and failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A command accepted after an invalidate has no way to reach the map
       manager. W2 chained behind W1 or behind the invalidate is released
       with its predecessor's entry and way and uses the dropped entry; a
       lookup of its own would wait without bound or delay a hit.
     - high
     - A write or trim released by an invalidate is sent to fetch its
       extent and counts in ``MISS_COUNT``; the register's definition says
       so. Later commands of the chain start from its entry.
     - runs ``invalidate_cases`` (write behind an invalidate, relocation in
       between) and ``invalidate_random``
   * - 2
     - The answer can leave before a retired command's write-through: W1
       retires while ``map_req_ready`` is low, the invalidate finds nothing
       pending and is answered, and the firmware relocates from an entry
       that lacks W1's update.
     - high
     - The invalidate takes effect when a marker that it puts into the
       in-order map request queue reaches the port register, after every
       request queued before it has been handed over.
     - run ``invalidate_cases`` (write-through held at ``map_req``)
   * - 3
     - The reference cannot predict every lookup, because the victim of a
       fill depends on which of two updates takes the shared update cycle,
       and the victim with the pseudo-LRU way pinned was not stated.
     - high
     - The specification states the victim with pins; the reference
       predicts the lookups that the specification decides and counts the
       rest as unpredicted.
     - every run (predicted and unpredicted counts in the run record); all
       lookups of ``workload``, ``invalidate_cases`` and
       ``invalidate_random`` predicted
   * - 4
     - Opcode 6 is a bad opcode in the released bench, which sends it in the
       configuration and random runs, and reads 0x0B and 0x0C as unknown
       registers.
     - high
     - Bad opcodes become 0 and 7 to 15; ``INVALIDATE_COUNT`` takes 0x0D,
       which no released check reads.
     - runs ``config_sensor`` and the random runs (named in the run record)
   * - 5
     - The new runs do not fit the sign-off's bench of twelve runs, which
       release 1.6 fills.
     - high
     - The three backpressure runs of release 1.6 become three phases of
       one run, each with its seed, mix and checks, which frees two runs
       for ``invalidate_cases`` and ``invalidate_random``.
     - the sign-off's bench check (twelve runs)

Each case of the interface specification's table in which an invalidate
meets another request is covered by a phase of ``invalidate_cases``
(tb/README.rst gives each phase's sequence and check):

================================================= ===================================
Case                                              Covered by
================================================= ===================================
invalidate right behind a write or trim, and a    phase back to back (both orders,
write or trim right behind an invalidate          cached and not)
invalidate while a fetch of its extent is         phase fetch outstanding
outstanding
lookup compared in the cycle in which a fill      phase fill in the compare cycle
writes its way, or another way of the set         (both sweeps)
last pending entry of the extent retiring         phase retire cycle
in the same cycle
overlap table full; four invalidates outstanding  phase table full
behind a sensor read                              phase behind a sensor read
reset in any cycle of an invalidate               phase resets, and the resets of
                                                  ``invalidate_random``
invalidate that takes effect before an older one  ``invalidate_random`` (answer order
                                                  checked on every answer)
write-through of the extent held at ``map_req``   phase behind a write-through
write released by an invalidate, its pin          phase pin after a release, and phase
                                                  released write in every entry
invalidate answer waiting while a sensor answer   phase answer turns
leaves
writes whose completions are held back, released  phase released write in every entry
together
================================================= ===================================

Release 1.8: findings of the bench
==================================

These findings came from phases that release 1.8 added to the bench.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Finding and failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - After a finished sensor read's answer the block let a waiting packet
       answer go before a waiting invalidate answer. The turn flag kept the
       value from the invalidate answer that filled the response register
       during the conversion, while the specification gives the invalidate
       the turn after a packet's answer.
     - low
     - The sensor answer clears the turn flag, as a packet's execution
       does.
     - phase answer turns of ``invalidate_cases``, and the sign-off fault
       ``turn_kept_after_sensor``
   * - 2
     - A phase that walked the write released by an invalidate over the
       overlap entries stopped at entry 23, which looked like a deadlock.
       The block was streaming the data of 23 released writes at full rate
       when the phase's own 3,000-cycle limit ran out.
     - none (bench)
     - The phase holds back only the completions of its held writes and
       builds them up one entry at a time. The interface states what the
       block waits for when held completions are released together.
     - phase released write in every entry of ``invalidate_cases``


Release 1.9: derivative W256
============================

The derivative's plan was worked through with the 256x256 macro's pin map
and the base's floorplan before its layout, and its trial builds added the
rest. Each row names the case that failed.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Finding and failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The constraints derated a fixed list of typical-only macros that
       named ``fakeram_256x128``. On the derivative the list matches no
       such cell and leaves ``fakeram7_256x256`` at its typical view
       without the 10%.
     - medium
     - The list is every kit memory and the sensor among the loaded
       libraries.
     - the sign-off's constraint check on both designs; the base's routed
       DEF unchanged
   * - 2
     - Bank 0 carries bank 1's write data and the second stage's input
       across its 37 um write-data band on M6, which has about 390 tracks
       there. With the stage at bank 2's pins the repairs made these 512
       wires, and the trial route overflowed by 23 tracks along bank 0's
       pin edge (W9).
     - medium
     - The second stage stands in bank 1's channel, so each bit crosses
       bank 0 once (2 tracks, W10).
     - the trial route and the route after the tree of every build
   * - 3
     - Bank 0's channel has rows beside the sensor halo, where the base
       has a macro. They start at the sensor's supply window, which the
       digital M8 and M9 leave, and are fed from one end. A clock-tree
       buffer there dropped 1.29% on ``VDD`` and 1.31% on ``VSS`` (W6),
       over the derivative's 1.2% bound.
     - medium
     - The cell clearance east of the window reaches down to the
       window's bottom where rows start at it.
     - the sign-off's drop check; 0.83% and 0.85% in W10
   * - 4
     - A trim buffer moves an SRAM clock by about 17 ps against a 20 ps
       window, and extraction moves a clock by up to 3 ps after the trim.
       No trim threshold keeps 15 of 16 clocks in the window: W7 had 13
       and W8 14.
     - low
     - A fine step: the buffer that drives each SRAM's gates takes the
       size that brings the clock nearest its lead.
     - the own SRAM clock check (16 of 16 in W9 and W10)
   * - 5
     - The frozen check reads release 1.4's routed DEF with the
       configuration's views, and that DEF names eight 256x128 macros
       that the derivative's views lack, so the check ended in an error.
     - low (flow)
     - The check starts from that DEF without those eight instances;
       pins, rows and die are unchanged.
     - the sign-off's frozen check on the derivative
   * - 6
     - Upside down as in the base, the macros put their address, enable
       and clock pins at the core's south edge, and the router took
       wires under bank 0 (14 tracks at the trial route, W1).
     - low
     - Upright macros, each pin edge on a router gcell boundary.
     - the trial route of every build
