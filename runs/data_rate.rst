=====================
Output data rate
=====================

The workload run measures ``FIGURE beats_per_kcycle`` as the rate of beats
leaving on ``eng_data`` over the span from the first to the last beat of the
writes accepted in its 24,000-cycle window (tb/README.rst). On every commit
since the bench measured the output (4d145e1 onwards) it gives 995 against
the specification's 1,000; the input side takes 1,000 beats per 1,000
cycles.

The loss is one gap of 128 cycles. Write 1d04 passed write 1cc4, which was
chained behind a pending write to its extent, and its descriptor left at
cycle 15,423; 1cc4's descriptor followed at 15,636. The host sends data in
acceptance order, so 1cc4's 128 beats arrived first (15,661 to 15,788) and
1d04's after them, while the egress, which sends in descriptor order, waited
for 1d04's beats. With the input running at one beat a cycle the output never
makes up the gap, so the output lags the input by one more sector for the
rest of the window: 24,000 beats over 24,128 cycles.

So the passing rule that keeps the hit latency at 7 cycles costs the output
a sector each time a write passes a chained write whose data come first. The
lag is bounded by the staging buffer, and the output catches up whenever the
input pauses, but a window with continuous input shows it. We have not found
a change within the specification's rules that removes it: holding the
descriptor back breaks the latency of the same write, and sending the chained
write's data early breaks descriptor order on ``eng_data``. It is listed as
open with its figure.
