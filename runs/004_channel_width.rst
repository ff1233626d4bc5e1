004 Pin channel width
=====================

With 12 um pin channels (runs 002 and 003) the way SRAM row was 181.9 um long
and started 47.5 um from the west edge of the core, against the plan's row of
about 185 um starting about 40 um from it. The core is 229.4 um wide, 4.4 um
more than the plan's estimate (run 001). Wider channels give the plan's row
length and leave more room for the read registers and the hold buffers of the
SRAM inputs. The channel width is set in ``flow/macros.tcl``, and each try was
run with ``make place``.

The first try asked for 13.0 um. Snapped to the placement sites, the channels
came out at 13.03 um, and the project's floorplan check, which holds the
channels to 11.5 to 13.0 um, failed on all four pairs. The second try asked
for 12.9 um and passed all 23 items of that check.

Floorplan
---------

=====================  ===================  ===================  ===================
Figure                 Run 003              13.0 um try          Run 004
=====================  ===================  ===================  ===================
pin channel            12.0 um              13.03 um             12.93 um
row                    49.57 to 231.42 um   45.47 to 231.42 um   45.90 to 231.42 um
row length             181.9 um             186.0 um             185.5 um
west gap to the core   47.5 um              43.4 um              43.8 um
=====================  ===================  ===================  ===================

The east SRAM ends 0.02 um inside the core edge, because its west edge is
snapped to the placement sites.

Results
-------

======================================  ============  ============  ============
Figure                                  Run 003       13.0 um try   Run 004
======================================  ============  ============  ============
worst setup at global placement         +121.5 ps     +124.9 ps     +125.9 ps
worst setup at detailed placement       +127.7 ps     +144.0 ps     +144.0 ps
worst hold, both corners, ideal clock   -5.8 ps       -3.2 ps       -1.2 ps
standard cells after placement          49,522        49,370        49,392
design area (55% of the core)           19,347 um2    19,341 um2    19,341 um2
trial global route, edges over          15            16            10
trial global route, resources used      19.0%         18.9%         19.05%
VDD worst drop (estimate)               13.1 mV       12.5 mV       13.2 mV
VSS worst drop (estimate)               16.6 mV       16.3 mV       16.4 mV
======================================  ============  ============  ============

The worst paths of run 004 after detailed placement
(``3_5_place_dp_paths.rpt``), in ``func`` at the slow corner with ideal
clocks:

========  ==============================================  ==================================
Slack     Start point                                     End point
========  ==============================================  ==================================
144.0 ps  ``u_walker.state[0]``                           ``u_walker.request_address[38]``
145.8 ps  ``u_walker.state[0]``                           ``u_walker.request_address[39]``
146.8 ps  ``u_miss_queue.entry_waiters[4][1][2]``         ``u_miss_queue.entry_valid[2]``
151.7 ps  ``u_miss_queue.entry_waiters[4][1][2]``         ``u_miss_queue.entry_valid[5]``
152.4 ps  ``u_walker.state[0]``                           ``u_walker.request_address[33]``
========  ==============================================  ==================================

The walker path is 33 cells deep (905 ps of data arrival): a choice by the
walker state followed by the 40-bit address sum, through five full adders and
two majority gates, into the L2 request address register. The miss queue path
runs from the waiter bits of an entry to its valid bit. At global placement the worst path was the
same walker path (+125.9 ps).

The constraints changed once more after this run. The rebuild that followed
(the same netlist) gave the same slack, hold, cell count and area, and passed
the floorplan check and the early sign-off checks again.

The trial global route found its tightest gcell just above ``u_bank0``
way 1, at (77.5, 87.8) um, at 100% of what detailed routing can fill, and
none above that.

Not checked
-----------

As in run 002: no clock tree, no routing, no DRC, and drop figures from an
estimate with the flow's default activity. The trial global route is not a
flow stage.
