007 Routed design
=================

Run 006 reached the GDS with timing met, but the routed clock tree read
81.0 ps of skew in the project's check, over the 80 ps of the specification.
The SRAM clock pins were the earliest sinks only because OpenSTA had dropped
the wires of the SRAM branch from the SPEF (run 006). This run gives the
branch nets names of their own (``clk_sram_row`` for the south branch,
``clk_sram_pair_N`` for each channel's pair of clock pins) and takes the
double width out of the trunk rule, which M6 and M7 can't draw. The whole
flow was run from the synthesized netlist::

    make gds
    make routed_picture
    signoff run signoff/jambolan_tlb.toml --only slack,electrical -D flow=DIR --out /var/cache/jambolan/build/signoff_pd

The sign-off configuration names the placed DEF, so ``DIR`` held links named
as the configuration expects to ``6_final.def``, ``6_final.gds`` and the
synthesized netlist of this run.

Clock tree
----------

The tree builder made 295 buffers on ``clk`` (8,212 sinks, 10 of them SRAM
clock pins) and 30 on ``ring_clk`` (352 sinks). Below each foot buffer it
added one leaf buffer for each SRAM clock pin, and it put one repeater on the
south branch. A scratch run with the branch nets set dont_touch kept one
buffer between the branch and each pair of pins, but the SRAM pins then
became the earliest sinks at both corners, and the check read 65.9 ps of skew
after the tree against 56.4 ps without it, so the flow lets the tree builder
add those buffers. The trunk (``clk``, ``clknet_0_clk``, ``clknet_1_0__f_clk``) and
the branch (``clk_sram_row``, ``clknet_0_clk_sram_row``) were routed on M6 and
M7 at double spacing, with no wire tapered.

The project's clock tree check, after the tree (on the flow's own placement
estimate) and after routing (on the flow's extraction):

========================  =====================  =========  =====================  =========
Stage                     ``clk`` slow           skew       ``clk`` fast           skew
========================  =====================  =========  =====================  =========
clock tree, run 006       212.8 to 288.6 ps      75.8 ps    128.6 to 178.3 ps      49.7 ps
routed, run 006           206.5 to 287.6 ps      81.0 ps    127.1 to 179.6 ps      52.4 ps
clock tree, run 007       242.6 to 300.6 ps      58.0 ps    151.3 to 193.0 ps      41.7 ps
routed, run 007           225.1 to 285.7 ps      60.6 ps    142.6 to 178.2 ps      35.6 ps
========================  =====================  =========  =====================  =========

``ring_clk`` read 105.9 to 134.6 ps (28.7 ps of skew) at the slow corner and
62.0 to 79.9 ps (17.8 ps) at the fast corner after routing. The check counts
the early and late derates into skew, about 29 ps of the 60.6 ps.

Timing
------

========================  ==========  ==========  ==========  ==========
Stage                     Setup slow  Hold slow   Setup fast  Hold fast
========================  ==========  ==========  ==========  ==========
clock tree, before repair +118.6 ps   -41.7 ps    +261.3 ps   -33.7 ps
clock tree, repaired      +156.5 ps   +13.8 ps    +299.6 ps   +10.0 ps
global route              +150.7 ps   +29.3 ps    +321.7 ps   +10.1 ps
final, flow's extraction  +153.6 ps   +21.6 ps    +333.6 ps   +8.3 ps
========================  ==========  ==========  ==========  ==========

TNS was 0 after each repair. Hold repair added 1,068 buffers after the tree
and 936 after global routing. The sign-off run passed both checks:

=========  ===========  ===========
Corner     Setup        Hold
=========  ===========  ===========
SS         +161.8 ps    +17.4 ps
TT         +274.5 ps    +14.9 ps
FF         +336.2 ps    +7.7 ps
=========  ===========  ===========

The worst setup path runs from ``u_walker.state[0]`` to
``u_walker.request_address[38]``, the same path as at placement. The worst
hold is at the purge inputs (``pg_req_vpn[17]`` to ``u_purge.page_tag[17]``
at FF). The worst hold into an SRAM is +10.0 ps at FF, at ``wd_in[28]`` of
the first chain-head SRAM, so the SRAM need of 55 ps, the 8 ps of uncertainty
and the skew are all met. The electrical check found no pin over its slew or
capacitance limit, and the slowest slew was 244 ps (limit 320 ps) at the scan
enable pins of the read registers.

Routing and layout
------------------

=================================  ===============================================
Figure                             Run 007
=================================  ===============================================
global route overflow              0 (18.0% of resources used, M4 the most at 30.4%)
detailed route                     8 rounds, 3 violations left (Metal Spacing, M4)
standard cells                     51,341 (8,554 flip-flops, 358 clock buffers)
macros                             10
taps and fill                      5,239 taps, 493,358 fill cells
design area, utilization           19,595 um2, 56%
SLVT share                         1.2%
strap share of M6 and M7           25.1% and 24.8%
GDS shapes above M7                0
=================================  ===============================================

The 3 router violations are those of run 006, at the 0.02 um gaps between the
back-to-back way SRAMs (x 92.27, 138.65 and 185.04 um), where the M4
obstructions of the two macros come closer than the M4 spacing. They can be
removed only by moving the macros of each such pair to abut or to stand at
least one placement site apart, which changes the frozen floorplan.

The flow from synthesis to the GDS took about 6.5 minutes on 8 threads. A
second run under another name (``make gds RUN=repeat``) gave the same
netlist and the same DEF after the tree, global routing, detailed routing and
the final report, byte for byte. Its GDS differed only in the time stamps of
the GDS records, and KLayout's layout comparison found the two equal.

Checks in the flow
------------------

After the tree, the flow puts a root buffer on any clock whose port drives
more than one pin, and stops if ``scan_en`` drives anything but one buffer
from its port. Neither acted in this run. Both were seen to act in a scratch
session on the database after the tree, with one ``ring_clk`` flip-flop and
one scan enable moved onto their port nets::

    clock ring_clk drove 2 pins from its port: root buffer added
    Error: badcheck.tcl, 15 scan_en drives 2 pins from its port, not one buffer

A second sign-off run on this layout
(``--only placement,routing,clocks``) passed all three: placement 4 of 4,
routing 6 of 6 and clocks 16 of 16. The routing check did not count the three
markers between the back-to-back SRAMs, and it noted that it held the trunk
nets to the LEF's spacing, not to their rule's.

Not checked
-----------

DRC, LVS, IR drop and the power check of sign-off were not run on this
layout. Timing into and out of the SRAMs rests on their typical-only views and
is an estimate.
