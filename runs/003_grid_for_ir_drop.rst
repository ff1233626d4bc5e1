003 Power grid for IR drop
==========================

Run 002 built the grid at the planned 20% share of the M6 and M7 tracks, and
the estimate of static drop put VSS at 24.4 mV, over the 21 mV (3% of 0.7 V)
of the specification. Most of the drop is in the M6 and M7 mesh, which
spreads the current of each feed point: narrowing those straps to 0.288 um at
the same pitch nearly doubled it, while halving the M5 pitch gained only 2 to
3 mV.

Trials
------

Each variant was built on the placed database of run 002 in a scratch session
(old grid and supply pins removed, ``pdngen`` with the changed straps) and
analysed with the same powers and sources as in run 002. The M6 and M7 straps
are 0.544 um wide in all but the last row.

=========  ================  ============  ==========  ==========
M5 pitch   M6 and M7 pitch   M6/M7 share   VDD worst   VSS worst
=========  ================  ============  ==========  ==========
5.4 um     7.04 um           20%           19.5 mV     24.4 mV
5.4 um     5.12 um           27.5%         15.9 mV     18.5 mV
2.7 um     7.04 um           20%           16.6 mV     22.0 mV
2.7 um     5.12 um           27.5%         13.5 mV     16.6 mV
5.4 um     7.04 um           12.7%         30.3 mV     42.3 mV
=========  ================  ============  ==========  ==========

The first row reproduces run 002. The shares in this table are by design
(a 0.544 um strap takes 11 tracks and a 0.288 um strap 7, and each pitch
holds one VDD and one VSS strap); run 003 measures them on the database.

Fix
---

``flow/pdn.tcl`` now has M6 and M7 straps at a 5.12 um pitch and M5 straps at
2.7 um, in the core grid and over the SRAMs. The flow was run again with
``make place``.

Results
-------

======================================  ============  ============
Figure                                  Run 002       Run 003
======================================  ============  ============
M6 tracks taken                         19.8%         27.6%
M7 tracks taken                         19.9%         27.3%
VDD worst drop (estimate)               19.5 mV       13.1 mV
VSS worst drop (estimate)               24.4 mV       16.6 mV
worst setup at detailed placement       +128.6 ps     +127.7 ps
worst hold, both corners, ideal clock   -5.7 ps       -5.8 ps
trial global route, edges over          7             15
trial global route, resources used      17.9%         19.0%
M6 used at trial global route           27.6%         28.0%
======================================  ============  ============

A track counts as taken where a minimum-width wire on it would be closer than
0.072 um to a strap, the M6 and M7 spacing of wide wires. Both shares are under
the specification's 30%, but above the plan's aim of 20%. The trial route
ended with every over-full edge still having free tracks, and no edge short of
tracks. The drop estimate is from the placement tool at the slow corner with
the flow's default activity (71 mW with the SRAMs), so the sign-off figure with
the workload's activity at the typical corner is still to come.

Not checked
-----------

No sign-off IR analysis was run, and the feed points are the plan's assumed
40 um arrays. The effect of the denser M5 straps on routing of the SRAM pin
channels is not known before detailed routing.
