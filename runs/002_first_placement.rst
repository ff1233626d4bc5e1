002 First placement
===================

The first run of the complete RTL through floorplan, SRAM placement, pins,
power grid, scan swap and stitch, global and detailed placement, with the
functional constraints. The RTL had changed since run 001, so synthesis ran
again at the start of this run (45,046 cells, the later 4-way build of
run 001)::

    make place
    make picture

It took about one minute on 8 threads. A second run under another name
(``make place RUN=repeat``) gave the same ``3_place.def`` and
``3_place.odb``, byte for byte.

Floorplan
---------

===========================  =================================================
Item                         Result
===========================  =================================================
die                          233.48 x 157.06 um
core                         229.39 x 152.82 um (height/width 0.666)
utilization at floorplan     52% (cells and SRAMs over the core)
utilization after placement  55% (19,347 um2, after scan swap and repair)
way SRAM row                 x 49.57 to 231.42 um, bottom at y 3.24 um
pin channels                 12.0 um between each facing pair
chain-head SRAMs             MY, x 132.62 to 174.08 um, against the north edge
===========================  =================================================

The way SRAMs stand R180 and MX in pairs, so every clock and address pin is at
the south end and every read-data pin at the north end. The row starts 47.5 um
from the west core edge, not the planned 40 um, because the core is 4.4 um
wider than planned and the channels were kept at 12 um. The row stands 1.08 um
above the core edge, the first row boundary at which the SRAM pins fall on M4
tracks.

Timing at placement
-------------------

All figures are for ``func`` at the slow corner, with ideal clocks, 5% OCV
derates, 33 ps setup uncertainty and placement parasitics.

===================  ==============  ====================
Stage                Worst setup     Worst hold (both corners)
===================  ==============  ====================
global placement     +121.5 ps       -5.7 ps
detailed placement   +128.6 ps       -5.7 ps
===================  ==============  ====================

TNS is 0. The worst paths at global placement (``3_3_place_gp_paths.rpt``):

========  =============================================  ==================================
Slack     Start point                                    End point
========  =============================================  ==================================
121.5 ps  ``u_miss_queue.entry_waiters[7][1][8]``        ``u_miss_queue.entry_valid[5]``
122.6 ps  ``u_miss_queue.entry_waiters[7][1][8]``        ``u_miss_queue.entry_valid[7]``
132.3 ps  ``u_miss_queue.entry_waiters[1][1][0]``        ``u_miss_queue.entry_valid[6]``
142.1 ps  ``u_walker.state[1]``                          ``u_walker.request_address[38]``
145.6 ps  ``u_walker.state[2]``                          ``u_bank0.s1_valid_bits[0]``
========  =============================================  ==================================

The miss queue path runs from the waiter bits of an entry to the valid bits,
30 cells deep (938 ps of data arrival). The way SRAM read data goes straight
into the read register (+772.9 ps at the worst bit, read on the database of
run 003, which has the same netlist). The slowest path through
any SRAM output is in the chain-head cache (``rd_out[45]`` to
``u_walker.u_chain_cache.valid_bits[136]``, +219.8 ps), and the slowest SRAM
input is ``ce_in`` of ``u_bank1.gen_way[2]`` from ``u_walker.state[2]``
(+254.5 ps). The hold misses are at the chain-head SRAMs' ``wd_in[0]``
(-5.7 ps and -0.2 ps at the fast corner), before any clock tree or hold
repair.

Congestion
----------

The placer ended at an overflow of 0.099. A trial global route of the placed
database (not a flow stage) left 7 gcell edges over their adjusted capacity
after 6 extra iterations, none short of tracks, with 17.9% of all resources
used (M4 28.7%, M6 27.6%).

Power grid
----------

The grid took 19.8% of the M6 tracks and 19.9% of the M7 tracks, counting a
track as taken where a wire on it would be within 0.072 um of a strap. An
estimate of static drop in the placement tool (slow corner, the flow's
default activity, 4 mW for each way SRAM and 1.5 mW for each chain-head SRAM,
71 mW in all, sources on the M7 straps at the 40 um feed array) gave:

=====  ==========  ==========
Net    Worst drop  Mean drop
=====  ==========  ==========
VDD    19.5 mV     9.1 mV
VSS    24.4 mV     15.7 mV
=====  ==========  ==========

VSS is over the specification's 3% (21 mV at 0.7 V). The feed array gives
VSS 15 points on the die against 24 for VDD, since its sites are offset by
20 um. Run 003 changes the grid.

Placement
---------

Cells fill the upper part of the die and the north ends of the pin channels,
where the read registers sit (centre of ``u_bank0`` read registers at
(100.2, 76.8) um, of ``u_bank1`` at (171.5, 76.5) um). The southwest corner
and the south ends of the channels stay nearly empty. Without region guides
the lookup-port registers settled near the middle of the die
(``u_if_port`` at (114, 101) um) and the valid and NRU bits of ``u_bank1``
west of bank 0 (centre (44, 98) um), not above their own SRAMs as the plan
shows. Timing does not suffer at this stage, so no guides were added.

Not checked
-----------

No clock tree was built, so the SRAM clock pins, skew and insertion delay are
not in these figures. No detailed routing and no DRC were run. The drop
figures are an estimate with the flow's default activity, not the sign-off
workload.
