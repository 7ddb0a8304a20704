================
Clock-pin slew
================

The whole sign-off of the clean rebuild failed one clock pin at the typical
corner::

  fail slew/func/TT: 84 ps (at most 60), u_sensor_interface.u_clock_divider.count[3]$_DFF_N_/CLK; 1 of 15514 pins over

Two causes, one after the other
===============================

The first was our own SRAM clock step. After the tree is built, flow/cts.tcl
takes the SRAM clock pins off their own tree and hangs each on the ungated
tree net whose arrival suits it, with a buffer at the SRAM's pins. The choice
weighed arrival against feed length, and six SRAMs ended up fed over 94 to
214 um of wire. Bank 0's two macros hung 166 and 178 um of feed on
``clknet_leaf_1_clk``, the leaf net that also clocked the divider's last flop.
The feed now starts only from trunk nets, which drive tree buffers alone,
and from the pin of that net nearest to the SRAM. With that change the slew
fell to 65.5 ps, still over.

The second was the tree builder. The divider's flops are the only
falling-edge registers, and the builder put ``count[3]`` alone into a
cluster with two clock gates of the overlap table, so its leaf wire ran from
the buffer at (168, 106) um to the flop at (110, 143) um. Of all 15,514
register clock pins, it was the only one more than 40 um from the buffer
that drives it; 51 lie beyond 30 um. After the tree, each register further
than ``CLOCK_SINK_REACH`` (40 um) from its clock buffer now gets a BUFx4 of
its own beside it. In the final layout that applied to two registers.

Results
=======

=============================== ============= ============= =============
Figure                          first rebuild trunk feeds   far sinks
=============================== ============= ============= =============
worst register clock-pin slew,  76.0 ps       65.5 ps       44.1 ps
TT (limit 60 ps)
pins over the limit             1             1             0
worst port-register skew, SS    \-            \-            26.3 ps
=============================== ============= ============= =============

The first rebuild is commit 5121f41 with the first grid (the clean rebuild
at 2047307 read 84 ps on the same pin). The other two columns are layouts
of this work before it was committed, the second with the trunk feeds and
the third with the far-sink buffers as well, judged with ``signoff run
signoff/resolver.toml --only clocks,electrical,slack,power,ir``. In the
third, the worst clock pin is ``ready_q``'s, an ordinary leaf.
