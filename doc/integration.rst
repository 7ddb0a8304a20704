=================
Integration notes
=================

The resolver is delivered as one flat block with its GDS, LEF, Liberty,
netlist, SPEF and SDC, built by ``make`` from this repository. This page
lists what the chip around it must provide.

Neighbours
==========

The host front end sits west of the block, the compression engine east and
the map manager north; the pins lie on those edges. Each neighbour must keep
the rules in the interface specification (doc/interface.rst, What each
neighbour must do). Two of them are easy to miss:

- The engine must complete each write within 100 cycles of its last beat for
  the block to sustain one beat per cycle.
- The host, the map manager and the engine share ``rst_n`` with the resolver
  and must drop every transfer outstanding with it before the resolver's
  ready outputs rise again, 261 cycles after ``rst_n`` rises. The resolver
  cannot tell a late completion for a reused entry from a new one.

Clocks and reset
================

``clk`` enters on the north edge near the middle. The block divides it by 16
for the sensor internally (``sensor_clk``), so the chip provides one clock.
``rst_n`` is asynchronous on assertion and needs at least 8 ``clk`` cycles
low. Port timing budgets are 400 ps on the west and east edges and 550 ps on
the north edge, counted from the mean clock arrival at the block's port
registers.

Test
====

``scan_en`` and ``test_mode`` are low in functional mode. In shift mode
(``clk`` at 100 MHz) ``test_mode`` bypasses the reset synchronizer and the 16
chains run from ``scan_in[i]`` to ``scan_out[i]``. The sensor clock divider's
four flops are in no chain, because shifting them would stop the sensor
clock; the chip's test program must allow for them.

Power
=====

The block has four supply nets. ``VDD`` and ``VSS`` feed the digital grid
from bumps on a 50 um pitch (``VSS`` offset by 25 um in x and y). The sensor
runs from ``VDD_SENSOR`` and ``VSS_SENSOR``, fed by its own bump pair 12.5 um
south-west and north-east of the sensor's centre, inside a 44 um window that
the digital mesh leaves. The chip's bump map must keep that pair on the
sensor's rails and off the digital grid. The static drop limit of 2% is the
block's share of the chip's budget.

Layers
======

Signals use M1 to M7; M8 and M9 carry power only, so the chip may route its
own M8 and M9 over the block away from the sensor window.
