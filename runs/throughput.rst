==========================
Command rate at full load
==========================

The workload run first gave ``FIGURE commands_per_kcycle 499`` against the
specification's 500 (commit 61dc7e5 and earlier). Between cycles 8,507 and
8,581 the command port took a command only every 3 to 5 cycles.

Every trim and every write completion needs one update cycle, and there is
one in two cycles, so at the stated rate the update cycles are all used and
the update queue never empties. The update pick took the lowest waiting
entry, so high entries starved: entry 30 waited 4,059 cycles once. A trim
waiting that long held its extent, later commands to that extent chained
behind it, and by cycle 8,500 chains held 30 of the 32 entries, so the port
waited for free entries. A second, smaller loss came from trim hits joining
the update queue a cycle after the pick for the next update cycle.

The fix (commit f23b388) serves update cycles round robin from the entry
after the one updated last, and lets a trim hit take the coming update cycle
when nothing else waits.

==================================== ======= ========
Workload, seed 1                     before  after
==================================== ======= ========
commands in the 24,000-cycle window  11,986  12,000
longest wait for an update (cycles)  4,059   40
chained trims, mean / peak           18 / 28 6.6 / 17
idle update cycles                   26      7
cycles with the table full           18      0
==================================== ======= ========

Over workload seeds 1 to 80, 17 seeds fell under 500 before and 2 after
(seeds 30 and 47, at 11,980 and 11,986 commands). In those two the table
holds 24 to 27 trims legitimately chained behind issued writes; a deeper
table absorbs that, and the depth was raised to 35 afterwards for size.
