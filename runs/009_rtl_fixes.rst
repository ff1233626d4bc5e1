009 RTL fixes and the back-to-back SRAM gaps
============================================

The RTL changed after run 008: the ring outputs are masked by the ring reset,
a walk from a cached head that runs out is walked again from memory, and the
purge unit and walker take turns at a shared free bank cycle. The whole flow
was run again from synthesis with the flow as committed::

    make gds routed_picture

It routed with no global-route overflow and left the same 3 router markers
as runs 006 to 008, at the 0.02 um gaps between back-to-back way SRAMs.

=========================  ==========  ==========  ==========  ==========
Stage                      Setup slow  Hold slow   Setup fast  Hold fast
=========================  ==========  ==========  ==========  ==========
global route               +124.9 ps   +20.2 ps    +317.3 ps   +9.8 ps
final, flow's extraction   +132.1 ps   +25.0 ps    +317.2 ps   +10.8 ps
=========================  ==========  ==========  ==========  ==========

The clock check after routing read 283.8 ps of insertion and 58.1 ps of skew
on ``clk`` at the slow corner, and 145.2 to 179.9 ps (34.7 ps) at the fast
corner. Design area is 19,580 um2 (56%).

Abutting the back-to-back SRAMs
-------------------------------

Two tries moved the back-to-back SRAMs of each pair to remove the 0.02 um
gaps, first to one placement site apart and then to abut exactly. Each moved
the row by up to 0.1 um and each stopped at the global-route gate with one
track over on 1 to 4 gcell edges, at x 106 to 109 um just above the top of
the row near the pin channel of bank 0's second pair (M2 and M4, every edge
with free tracks left). Lowering the M4 reserve from 25% to 15% moved the
overflow but did not clear it. Neither change was kept. The markers stay
open in the router's report, and the sign-off routing and DRC checks do not
count them (sign-off run of run 008's layout).

Not checked
-----------

The sign-off command has not yet been run on this layout.
