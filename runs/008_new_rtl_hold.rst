008 Routed design on the changed RTL
====================================

The purge unit and the walker changed in the RTL after run 007, so synthesis
ran again (44,739 cells, 8,556 registers, against 45,046 cells before). The
flow of run 007 took the new netlist to the GDS with setup met, but with hold
at the fast corner down to +0.2 ps on the flow's extraction, and with gcell
edges over capacity after the repair at global routing. This run records
three changes to the flow, each tried once with ``make gds``.

Hold after routing
------------------

The worst hold paths of the first try run from input ports into the port
request registers (``6_final_paths.rpt``)::

    min 0.2 op_req_asid[0] u_op_port.s0_tag[52]$_DFF_P_
    min 0.6 pg_req_vpn[49] u_purge.page_tag[49]$_DFFE_PP_
    min 0.7 op_req_va[29] u_op_port.s0_tag[17]$_DFF_P_

The repair at global routing had left +10.1 ps on them, so they lost about
10 ps from the global route's estimate to the extracted wires. A second try
raised the hold margin of both repairs from 10 to 20 ps. It reached +7.4 ps,
but hold repair after the tree then added 5,775 buffers instead of 1,009,
because many short register paths lie between 10 and 20 ps. The margin went
back to 10 ps, and a repair on extracted wires with a hold margin of 5 ps now
follows detailed routing (``flow/detail_route.tcl``). It found 6 endpoints
and added 138 buffers, routed them and extracted again::

    [INFO RCX-0910] Routed: setup slack 83.315, total 0.000, hold slack -0.753, pins at or over limits 0.
    [INFO RCX-0911] Round 1 kept: setup slack 83.315, total 0.000, hold slack 10.806, pins at or over limits 0.

Overflow at global routing
--------------------------

The first full global route of the new netlist had no overflow, but the
incremental updates after repair left 2 gcell edges over their adjusted
capacity, each by one track with free tracks left::

    [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
    comment: capacity:19 usage:20 congestion:1
    bbox = (107.1600, 88.9200) - (107.7300, 89.4900) on Layer -

They lie just above the top of ``u_bank0`` way 2 (y 87.2 um), where the read
data leave the pin channels. A full global route of the repaired design now
ends the stage (``flow/global_route.tcl``), and it ended with no overflow
(19.3% of resources used). The Makefile stops before detailed routing when
that route reports an edge over capacity or prints no congestion table. The
stop was seen to act on the log of the first try with the marker line added,
and on a log with the marker line alone.

Results
-------

=================================  ============  ============  ============
Figure                             First try     Margin 20     Run 008
=================================  ============  ============  ============
hold buffers, tree / global route  1,009 / 591   5,775 / 315   1,009 / 591
hold buffers after routing         none          none          138
edges over capacity at the end     2             2             0
setup, slow, final                 +83.6 ps      +83.7 ps      +83.1 ps
hold, slow, final                  +0.6 ps       +10.5 ps      +24.4 ps
hold, fast, final                  +0.2 ps       +7.4 ps       +10.8 ps
design area                        19,551 um2    19,879 um2    19,557 um2
router violations                  3             3             3
=================================  ============  ============  ============

Run 008 in full:

========================  ==========  ==========  ==========  ==========
Stage                     Setup slow  Hold slow   Setup fast  Hold fast
========================  ==========  ==========  ==========  ==========
clock tree, before repair +68.4 ps    -38.3 ps    +285.7 ps   -31.2 ps
clock tree, repaired      +52.4 ps    +15.0 ps    +307.8 ps   +10.0 ps
global route              +81.5 ps    +14.4 ps    +323.1 ps   +6.5 ps
detailed route, repaired  +83.3 ps    +24.4 ps    +338.6 ps   +10.8 ps
final, flow's extraction  +83.1 ps    +24.4 ps    +338.6 ps   +10.8 ps
========================  ==========  ==========  ==========  ==========

TNS was 0 at every stage. Setup at the tree fell from +68.4 to +52.4 ps while
hold was repaired, and the repair at global routing brought it back. The worst
setup path runs from ``u_walker.beat_next[3]`` to
``u_walker.request_address[38]``.

The project's clock tree check:

===================  =====================  =========  =====================  =========
Stage                ``clk`` slow           skew       ``clk`` fast           skew
===================  =====================  =========  =====================  =========
clock tree           242.3 to 297.7 ps      55.4 ps    154.1 to 196.9 ps      42.7 ps
routed               225.7 to 283.8 ps      58.1 ps    145.2 to 179.9 ps      34.7 ps
===================  =====================  =========  =====================  =========

``ring_clk`` read 116.6 to 146.0 ps (29.4 ps) at the slow corner and 68.5 to
85.9 ps (17.3 ps) at the fast corner after routing.

=================================  ===============================================
Figure                             Run 008
=================================  ===============================================
standard cells                     50,744 (8,556 flip-flops, 337 clock buffers)
macros                             10
taps and fill                      5,229 taps, 490,683 fill cells
design area, utilization           19,557 um2, 56%
SLVT share                         1.5%
strap share of M6 and M7           24.8% and 24.9%
GDS shapes above M7                0
=================================  ===============================================

Sign-off
--------

``signoff run signoff/jambolan_tlb.toml --only slack,electrical`` passed on
this layout (36 of 36 slack items, 13 of 13 electrical items):

=========  ===========  ===========
Corner     Setup        Hold
=========  ===========  ===========
SS         +95.4 ps     +24.1 ps
TT         +287.6 ps    +17.4 ps
FF         +344.0 ps    +10.1 ps
=========  ===========  ===========

The worst hold at FF is a scan shift path (``u_bank0.s2_data[2][64]`` to the
SI pin of ``u_bank0.s2_data[1][35]``). The worst hold into an SRAM is +17.8 ps
at FF (``addr_in[0]`` of the second chain-head SRAM). The slowest slew was
255 ps (limit 320 ps) at SS, on ``rebuffer5426/Y``.

A sign-off run with ``--only placement,routing,clocks`` passed all three on
this layout: placement 4 of 4, routing 6 of 6 and clocks 16 of 16. Its clock
figures leave the SRAM pins out: a mean register arrival of 254 ps at SS,
15.1 ps of register skew, at most 10.4 ps between a port register and the
mean, and a clock pin slew of at most 24.3 ps at TT (limit 60 ps).

A second run under another name (``make gds RUN=repeat``) gave the same
netlist and the same DEF at every stage, and a GDS that KLayout's layout
comparison found equal.

Not checked
-----------

The repair after routing relies on the router's own extraction, not on the
sign-off extraction. DRC, LVS, IR drop and the power check of sign-off were
not run on this layout, and timing at the SRAM pins rests on their
typical-only views.
