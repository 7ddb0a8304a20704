=====================
Output data rate
=====================

The workload run measures ``FIGURE beats_per_kcycle`` as the rate of beats
leaving on ``eng_data`` over the span from the first to the last beat of the
writes accepted in its 24,000-cycle window (Testbench of the resolver,
Figures). On every commit since the bench measured the output (4d145e1
onwards) it gave 995 against the specification's 1,000, while the input side
took 1,000 beats per 1,000 cycles::

  output of the window's writes: 24320 beats in 24448 cycles from cycle 3259 to 27706 (995 per 1,000 cycles)

Cause
=====

The loss is one gap of 128 cycles. Write 1d04 passed write 1cc4, which was
chained behind a pending write to its extent, and its descriptor left at
cycle 15,423; 1cc4's descriptor followed at 15,636. The host sends data in
acceptance order, so 1cc4's 128 beats arrived first (15,661 to 15,788) and
1d04's after them, while the egress, which sends in descriptor order, waited
for 1d04's beats. With the input running at one beat a cycle the output never
makes up the gap, so it lags the input by one more sector for the rest of
the window: 24,000 beats over 24,128 cycles.

A second cause showed up in the first attempt below. A chained write whose
data arrive before its release holds back every write behind it when nothing
may pass, and the egress idles just the same. Both come down to this: once
the egress has caught up with the input, any wait for beats that sit behind
another write's data is lost for good while the input keeps running. A pass
in the warm-up before the window hides it, which is why seeds 2 and 6 of the
workload already gave 1,000.

Attempts
========

Attempt 1, pass only writes whose data are in. A write could pass older
waiting writes only when every beat of theirs had been received, besides the
reservation rule, and the testbench counted a refused pass as backpressure.
A first version used the specification's sense of staged (the sector holds
its slot). It still gave 995, because a slot is claimed up to a sector ahead
of its beats, and staging_full failed (``W3 did not pass W2 of 6 sectors``).
The version on received beats gave::

  output of the window's writes: 24320 beats in 24408 cycles from cycle 3259 to 27666 (996 per 1,000 cycles)
  BENCH FAIL cycle 10738: hit behind a miss gave its descriptor after 76 cycles

The pass is gone, but now chained write 1e05, whose beats arrived at 16,303
and whose release came at 16,392, held up every write behind it, and the
output stood idle for 88 cycles. A hit behind a miss waits for the missed
write's data as well, which breaks the 10-cycle latency that the
specification requires also when older writes wait for a fetch or in a
chain. Rejected, and the model was not run for it.

Attempt 2, egress bursts. The egress starts a burst when the first sector of
its next handed-over write is completely staged, streams cut-through within
the burst, and ends the burst when no handed-over write has a beat left. The
idea was that in a burst the output runs a sector behind the input, so a
wait of up to 128 cycles for beats behind another write's data drains that
sector instead of leaving ``eng_data`` idle. The change was a compare of the
head slot's beat count with 128 and one flop in the egress, with a new rule
in the specification and a new row in the review table. It gave::

  output of the window's writes: 24064 beats in 24064 cycles from cycle 3387 to 27450 (1000 per 1,000 cycles)
  hit latency over 73 qualifying writes: largest 6, mean 6.00

The change then went to an independent reading, with only the requirements,
the specification and the change, as the first review did. The reading found
no deadlock, ordering or ``tlast`` fault, but showed that the figure did not
come from a faster output. The rule only adds a condition before a beat may
leave, and the egress serves writes in order, so no beat can leave earlier
than before. The first beat left 128 cycles later (3,387 against 3,259), and
the window's last beat left at cycle 27,450 in both runs, which moved the
start of the measured span and nothing else. Counted from the first beat in,
both runs give 994. It also found real costs: every beat waited about 140
cycles in place of 12, fixed workloads ran 9 to 20% longer, and a burst holds
one more staging slot, so a hit that passes within 10 cycles today could be
refused for several sectors. The workload window had no pass in it at all,
so the case that the change was for was not exercised. Attempt 2 was
rejected and taken out, and no RTL or specification change was kept.

Results
=======

============================== ========== ========== ==========
Figure                         before     attempt 1  attempt 2
============================== ========== ========== ==========
beats_per_kcycle               995        996        1000 (span moved)
hit_latency_cycles             7          6          6
one_extent_beats_per_kcycle    607        607        645
hit_behind_miss_latency_cycles 7          76         7
Verilator runs passing         12 of 12   11 of 12   12 of 12
four-state runs passing        12 of 12   not run    12 of 12
============================== ========== ========== ==========

The figures come from ``make bench-verilator BENCH_BUILD=build/tb_NAME`` and
``make bench-four-state BENCH_BUILD=build/tb_NAME``, which give the same
figures, on the tree before the change and with each attempt, and from
``signoff run signoff/resolver.toml --only lock,design,bench`` on attempt 2.
Over workload seeds 1 to 8 (``+test=workload +seed=N``) the figure was 995
on six seeds and 1,000 on two before the change.

The goal stays open at 995. The lag behind the input is bounded by the
staging buffer and comes back whenever the input pauses, so it is one sector
for each wait of this kind rather than a lasting loss of rate, but the
specification's window counts it, and we found no rule that removes the wait
without breaking the 10-cycle latency or descriptor order on ``eng_data``.
A third attempt was not made, because the two attempts bracket the
choice. Data arrive in acceptance order and leave in descriptor order, so a
write W that passes a chained write C leaves ``eng_data`` idle for as long
as C's beats still take the input ahead of W's. Only a pass over writes
whose data are all in avoids that (attempt 1), and forbidding the others
breaks the 10-cycle latency for a hit behind a miss or a chain, which the
specification requires. Any rule in between trades the one against the
other, case by case. The reading also noted that the interface
specification stated no rule for ``eng_data`` order and ``tlast``. It now has
one, in the table of cases where requests meet.
