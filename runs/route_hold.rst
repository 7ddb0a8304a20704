=================================
Hold buffers of the route stage
=================================

Release 1.6 inserted 835 hold buffers at the global route and 256 after
detailed routing, where the release record counted 87 ends under the
margin at the global route and read that as about ten buffers an end. The
count is right but the reading is not. Both passes padded hundreds of ends
that already met their margin.

Builds named here, each ``make final TOOL_THREADS=4`` into a folder of its
own on the sources of release 1.6 (35f20f6) and the changes named:

- **H0**: no change. Its placed, clock-tree and routed DEFs are release
  1.6's (route-stage DEF 86afe1f4..., final DEF 1298c7c1...), so R1.6's sign-off figures stand for it.
- **H1**: the global route's hold repair on the ends under the margin alone
  (the router's option in ``HOLD_REPAIR_TOOL_OPTIONS``, tools/).
- **H2**: the same option on the pass after detailed routing as well.
- **H3**: H2 with that pass's margin at 10 ps.

Cause
=====

The verbose table of the global route's hold repair in R1.6 (and H0)
reaches the margin at the seventh pass and goes on for ten more, with the
worst slack fixed at 10.302 ps and no end left under it::

  [INFO RSZ-0046] Found 94 endpoints with hold violations.
          7 |       2 |     434 |   0 |  +0.1% |  10.302 |   0.000 | u_map_port.request_extent_q\[16\]$_DFFE_PP_/SI
      final |     217 |     835 |   0 |  +0.2% |  10.302 |   0.000 | u_map_port.request_extent_q\[16\]$_DFFE_PP_/SI
  [INFO RSZ-0032] Inserted 835 hold buffers.

The pass after detailed routing does the same on its 5 ps margin::

  [INFO RSZ-0046] Found 8 endpoints with hold violations.
          1 |       5 |      79 |   0 |  +0.0% |   7.641 |   0.000 | u_overlap_table.g_entry\[0\].map_q\[43\]$_DFF_P_/SI
      final |      16 |     256 |   0 |  +0.1% |   9.723 |   0.000 | u_staging_buffer.stage_data\[243\]$_DFF_P_/SI

We replayed the global route stage on H0's clock-tree database and traced
each new buffer to the pin that its chain ends on. The 835 buffers sit on
618 pins: 415 pins have one buffer, 189 two and 14 three, and every chain
drives a single pin. The last buffer of a chain is a BUFx2 on 472 pins and
a BUFx4 on 146. Of the 565 pins that end a timed path, 67 were under 10 ps
at the fast corner before the repair (in a replay that ran the setup
repair first) and took 99 buffers, and 498 had 10 to 30 ps and took 647.
These came out at 15 to 40 ps, most at 20 to 35 ps. They are port and
scan-in ends whose setup slack is over 200 ps, and the worst setup slack
stayed at 24.5 ps through the hold repair. So the buffer choice, the fanout
and setup do not explain the count, and neither does slew.

The margin that the repair works to is not the one that the flow sets.
Unless an option of the router's own says otherwise, its ``repair_timing``
keeps slack in hand at ends that meet the hold margin (tools/). With the
option, the same call on the same database put 121 buffers on 98 pins and
stopped at 10.071 ps. A negative margin, which the router's notes give as the other
way to end the padding, still put 235 buffers and left 7.7 ps.

Fix
===

``tools/global_route_settings.tcl`` is now the hook ahead of the global
route. It reads the extraction rules as before and adds
``HOLD_REPAIR_TOOL_OPTIONS`` (that option, from tools.mk) to the
stage's repair. ``flow/route_hold.tcl`` passes the same options to the
pass after detailed routing, whose margin is now 10 ps.

The margin came from H2. There, sign-off's worst hold at FF was 1.9 ps, on
a staging register into a staging SRAM's write data, which the flow's
extraction had at 7.0 ps. Sign-off's extraction puts that SRAM's clock
3.1 ps later and the data 1.9 ps earlier. The padding of R1.6 had hidden
this difference, since its pass after detailed routing left 99 SRAM
write-data pins at 26 to 47 ps. With 10 ps, that pass also repairs the 54
ends that H2 left between 5 and 10 ps (40 of them SRAM inputs), and
sign-off reads 5.9 ps.

Results
=======

Hold buffers by stage are the repair's own counts (RSZ-0032), the classes
``make report-hold-paths HOLD_STAGE=final`` and the area ``make
report-cell-classes``. Flow slacks are the final report's at the layout's
909 ps, and sign-off slacks are ``signoff run signoff/resolver.toml --only
timing`` at 1.0 GHz.

======================================= =============== =============== =============== ===============
Figure                                  H0 (= R1.6)     H1              H2              H3
======================================= =============== =============== =============== ===============
hold buffers, tree / global route /     1,010 / 835 /   1,010 / 121 /   1,010 / 121 /   1,010 / 121 /
after detailed route                    256             622             32              95
hold buffers in all                     2,101           1,753           1,163           1,226
within a unit / between units /         279 / 76 /      275 / 63 /      100 / 7 /       148 / 7 /
ports / scan-in                         1,011 / 735     713 / 702       621 / 435       623 / 448
hold buffer area (um2)                  157.67          121.13          86.59           90.41
standard cells                          63,292          62,944          62,354          62,417
standard-cell area (um2)                10,568.75       10,531.98       10,497.80       10,501.61
flow hold / setup at 909 ps (ps)        9.54 / 35.13    9.29 / 42.92    5.29 / 42.99    9.98 / 42.99
sign-off setup, func SS (ns)            +0.130          not run         +0.140          +0.140
sign-off hold, FF / TT (ns)             +0.009 / +0.016 not run         +0.002 / +0.015 +0.006 / +0.016
overflow, trial / after the tree        2 / 9           2 / 9           2 / 9           2 / 9
router violations                       0               0               0               0
routed wire (um)                        769,079         768,848         768,357         768,416
======================================= =============== =============== =============== ===============

Every build has release 1.6's placement and clock tree, so the route after
the tree is R1.6's, and the trial route of H3 gave 2 tracks as R1.6's did.
The SRAM clock trim put 14 buffers in each, and the hold at SS is +0.025 ns
in H2 and H3 against +0.030 ns. On H3, the SRAM clock check on the
sign-off's parasitics gives 37.7 ps of slew and bank 0's high half 10.8 ps
from its lead, the one pin of 20 outside the tolerance (R1.6: 37.8 ps and
11.6 ps), and the port registers are within 11.2 ps of their mean (R1.6:
10.9 ps). The committed sources rebuilt H3's routed DEF (15f34ec0...)
exactly.

Predicted against measured
==========================

Each prediction was written before its build.

======================================= ===================== ===================== =====
Item                                    Predicted             Measured              Build
======================================= ===================== ===================== =====
global route pass with the option       121                   121                   H1
pass after detailed route, unchanged    about 256             622                   H1
pass after detailed route, option, 5 ps about 35              32                    H2
sign-off hold at FF, H2                 +5 to +9 ps           +1.9 ps               H2
pass after detailed route, 10 ps        about 90              95                    H3
hold buffers in all, H3                 about 1,220           1,226                 H3
sign-off hold at FF, H3                 about +5 ps           +5.9 ps               H3
======================================= ===================== ===================== =====

H1 missed because the pass after detailed routing pads in the same way, and
the ends that the global route no longer padded fell into its reach. H2's
hold missed by the extraction difference above.

What was not checked
====================

- Only the timing group of the sign-off ran, on H2 and H3, with the SRAM
  clock and skew checks on H3. Power, IR drop, DRC, LVS, the other own
  checks and a recorded run did not.
- The clock tree's hold repair uses the same default and was not traced.
  It put 1,010 buffers for 775 ends, and its verbose table ends at the
  margin without passes after it, but a padding of met ends there would
  not show in that table.
- The extraction difference at the staging SRAMs was read on one path of
  each build. The 10 ps margin covers it there, and other macros were not
  compared.
