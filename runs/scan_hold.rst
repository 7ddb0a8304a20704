==========================
Hold buffers on scan links
==========================

Hold repair added about 15,000 buffers, most of them on scan links. The
chains were stitched by location after the first global placement, before
the clock tree existed. A link from QN to the next SI has about 18 ps of hold
slack at zero skew at the fast corner, and neighbours on different gated
branches of the tree see 10 to 25 ps of skew, so most links between two
branches needed one to four buffers.

Fix
===

flow/scan_reorder.tcl stitches the 16 chains again once the tree is built,
before the hold repair that follows it. Flops are grouped by the clock net on
their clock pin, the die is cut by location into 16 bands of whole groups
with equal flop counts, and each chain runs through its band group by group.
The order of the groups weighs wire length against the hold slack that each
link between two groups would lack (8 um of wire for each ps), from the fast
corner's arrivals and the part of the clock path that both flops share.
Inside a group the flops follow nearest first. The chain ends stay on the
port buffers, the divider's four flops stay out as before, and no lockup
latch was needed. Chains hold 969 or 970 flops.

The first version moved the chain's last pin onto the wrong net where
placement repair had put the ``scan_out`` port buffer on a net that the last
flop's QN shared with functional loads: it moved that shared buffer, and a
write-data bit of staging bank 0 came from another register. The scan shift
check still passed, but the equivalence check of the routed netlist failed
(``Found difference for PO: u_staging_buffer.u_bank0_low.u_macro.wd_in[64]``)
and the sign-off's workload on the routed netlist stopped with a payload
error on bank 2's beat. The chain end is now the pin on the first shared net,
which alone moves, and the routed netlist is equivalent again.

Results
=======

Hold buffers counted by the pin that each chain of them ends on
(scripts/count_hold_buffers.tcl on the final DEF):

============================ ================ ================
Hold buffers ending on       Before           After
============================ ================ ================
scan SI                      12,327           595
functional D                 1,377            2,451
other logic                  277              1,225
SRAM inputs                  249              668
output ports                 29               9
total                        14,259           4,948
============================ ================ ================

Before is the rebuild of commit 5121f41 with the first grid. After is the
layout of the recorded ``make signoff`` at commit 57e1962, with the new
grid, the SRAM clocks fed from trunk nets and the chains stitched again.
At commit defa89c, before the M6 straps were narrowed, the same count gave
3,502 (708 on scan SI); the narrower straps changed the routing, and the
extra hold buffers sit on functional and SRAM inputs.
The first sign-off's table counted 15,742 buffers on commit 826e529, but
its method is not written down, so those columns may not compare exactly.
The placed cells of the routed block, as the sign-off counts them, fell from
73,214 to 63,494, against the plan's 62,000, and routed utilization from
57.2% to 55.8%. Worst hold stayed at +0.010 ns at FF.
