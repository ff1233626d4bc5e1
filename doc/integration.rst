Integration notes
=================

``jambolan_tlb`` is placed once per core, between the core's load pipeline on its west
side, the L2 on its east side and the purge network and register ring on its north side.
It is one flat hard block on a seven-metal ASAP7 stack, M1 to M7, with nothing drawn above
M7. The die is 233.221 x 156.890 um and the core 2.052 2.160 231.174 154.710 um, both
fixed since RTL freeze. The ports, encodings and protocols are specified in
*Jambolan-TLB interface*, and the floorplan and clocking in *Jambolan-TLB
specification*. Release 1.2, the speed grade of 1.0 GHz, has the section Speed grade of
1.0 GHz (release 1.2) below, releases 1.3 and 1.4 the section Spare cells and the
metal-only revision, and release 1.5, the block's current release, the section Release
1.5. Elsewhere the figures in these notes come from release 1.1's
layout as run 018 built and signed it off, unless another run is named. Release 1.0's
figures come from the run 013 layout, which run 014 rebuilt byte for byte.

Release 1.1 is an ECO on release 1.0's routed database. A walk now reads its miss-queue
entry's store flag at its match, so a store that joins a load's walk in progress gets
its change bit set by that walk (*Jambolan-TLB interface*, section Revisions). Nothing
that the chip sees moves: ports, pins and their order, outline, power grid, clock tree
and every start cell keep their places, which the sign-off's frozen check holds. Inside
the walker the ECO added 213 cells (the patch's gates and repair's buffers), removed 63,
among them the sampled flag ``u_walker.walk_store``, so one ``clk`` scan chain is one
flip-flop shorter, moved none and rerouted 500 nets (run 018). The L2 port sees fewer walks: a load and then a
store to a new page cost one walk instead of two.


Speed grade of 1.0 GHz (release 1.2)
------------------------------------

Release 1.2 is the block's current release. It closes release 1.1's RTL with ``clk`` at
1.000 ns in a layout of its own, and that one layout serves both the 900 MHz and the
1.0 GHz part. It drops into release 1.1's place on the chip. Outline, signal ports, pins
and pin order are release 1.1's, which the sign-off's frozen check of the grade holds
against release 1.1's final DEF, so the pin table in section Pins holds for it. ``clk``
enters at the same pin, and the macros are placed by the same script. The grade's
sign-off runs at 1.000 ns. A 900 MHz chip reads the same models at its own period, and each
port budget is the same share of either period.

The supply pins differ from release 1.1's. On M6 and M7 the grade has two VSS straps for
each VDD strap, a VSS strap every 3.584 um and a VDD strap every 7.168 um, each VDD strap
midway between two VSS straps. The M7 straps are the abstract's supply pins, so the chip
must take the grade's abstract, ``views/jambolan_tlb.lef``, and not release 1.1's. Its
supply pins are 32 VDD straps on M7 from x = 5.456 um every 7.168 um and 64 VSS straps
from x = 3.664 um every 3.584 um.

At 1.000 ns the port delays of section Port budgets become:

==========================  ============  =============  =============
interface                   clock         input delay    output delay
==========================  ============  =============  =============
``if_``, ``op_`` lookups    ``clk``       35%, 0.350 ns  35%, 0.350 ns
``l2_`` memory port         ``clk``       50%, 0.500 ns  50%, 0.500 ns
``pg_`` purge               ``clk``       45%, 0.450 ns  45%, 0.450 ns
``ring_`` register ring     ``ring_clk``  40%, 4.0 ns    40%, 4.0 ns
``scan_``                   both          50%            50%
==========================  ============  =============  =============

The views' ``jambolan_tlb_func.sdc`` is written from the grade's own ``func``
constraints, with ``clk`` at 1.000 ns, and ``jambolan_tlb_shift.sdc`` is unchanged. The
grade's figures for the chip are:

=====================================  ======================================================
item                                   grade
=====================================  ======================================================
clock tree of ``clk`` at SS            8,213 sinks with the 10 SRAM clock pins, 247.1 to
                                       310.4 ps, skew 63.3 ps; mean arrival at the
                                       registers 257.3 ps (162.9 ps at FF)
port budget margins of the models      least 103.1 ps (``pg_`` at SS), ``l2_`` 106.6 ps,
                                       ``if_`` 158.1 ps, ``op_`` 165.2 ps
model arcs against the block           5,128 arcs at five points, none optimistic,
                                       largest pessimism 1.488 ps
scan chains                            8 chains, 8,555 flip-flops, lengths 352 to 1,172
strap share, M6 and M7                 29.1% and 29.5% of the tracks
workload power at TT                   85.6 mW, with the SRAM estimates
=====================================  ======================================================

The SRAM power estimates of the grade are 4.45 mW for each way SRAM and 1.67 mW for each
chain-head SRAM, scaled with the clock from 4.0 and 1.5 mW.

Feed of the grade
~~~~~~~~~~~~~~~~~

The grade needs the same feed as release 1.1 (section Power), two 40 um arrays with VDD
from (20, 20) um and VSS from (40, 40) um. The sites snap to the grade's own M7 straps,
and ``signoff/power_sources.py`` writes them from the grade's placed DEF into
``signoff/power_sources_1ghz.toml`` (24 VDD and 15 VSS points) and, with the arrays
swapped, ``signoff/power_sources_1ghz_swapped.toml``. In the first file VDD sites move by
at most 2.8 um and VSS sites by at most 1.65 um onto their straps. A chip with another
feed must write its own contact points in that form and run
``signoff run signoff/jambolan_tlb_1ghz.toml -D feed=FILE --only ir``.

=========================  ======================================  ======================================
feed                       VDD                                     VSS
=========================  ======================================  ======================================
as required (signed off)   2.29% (16.0 mV)                         2.47% (17.3 mV)
arrays swapped             4.07% (28.5 mV), fails                  1.49% (10.4 mV)
=========================  ======================================  ======================================

With the arrays swapped, the sign-off puts VDD at 4.07% (run 020; the estimates gave 3.9%
to 4.1%), where release 1.1 measured 3.09%. The block does not meet the specification
with that feed, and the grade's grid, which gives VSS the denser straps, makes the phase
of the feed matter more than on release 1.1. Releases 1.3 and 1.4 measure the same with
the arrays swapped, VDD 4.07% (fails) and VSS 1.49% at the same pins, within 0.001 points
of release 1.2 (run 034).

Spare cells and the metal-only revision (releases 1.3 and 1.4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 is the grade's layout with 678 spare cells and 108 tie cells in 54 islands,
placed in free sites with every other cell in place. Release 1.4 is its first metal-only
revision and the block's current release: in a purge's start cycle the walker raises no
new L2 request, so the L2 no longer sees the one wasted read that a purge could cause
(*Jambolan-TLB interface*, section Revisions). Both keep the grade's ports, pins, pin
order, outline, supply straps and timing budgets, so everything above holds for them.

=================================  ===============================  ===============================
for the chip                       release 1.3 against 1.2          release 1.4 against 1.3
=================================  ===============================  ===============================
masks                              all: new cells in the base       metal and via only, M1 to M7
                                   layers and their tie wiring      and V1 to V6; the base layers
                                                                    are unchanged (frozen check)
LEF abstract                       equal byte for byte              equal byte for byte
timing models                      a few index points differ (tie   the walker's new next-state
                                   nets' coupling)                  logic; least port margin
                                                                    69.0 ps (``l2_`` at SS)
cells                              786 added (spares and ties)      none added, removed, moved or
                                                                    resized; 17 spares used, 32
                                                                    nets rerouted
leakage at TT                      1.3644 mW (1.3634 mW on 1.2),    1.3644 mW, as release 1.3
                                   the spares 1 uW
L2 traffic                         unchanged                        no read in a purge's start
                                                                    cycle
=================================  ===============================  ===============================

A chip that has placed release 1.2 can take release 1.3 or 1.4 without any change at its
level: the abstract is the same and the models differ only inside the block's budgets.
A later fix of the block's logic can use the 661 spares that remain, in the walker and
purge unit's islands above all; such a fix changes only metal and via masks if the
spares near the logic suffice.

Release 1.5
~~~~~~~~~~~

Release 1.5 is a new layout of the grade with three faults of release 1.4 mended
(*Jambolan-TLB interface*, section Revisions). Every configuration word, the whole word
after a reset included, carries the registers as they were at the last ``control``
write, so a table switch that meets a pending word or a reset reaches the walker whole. A hit and an install that meet in one set keep both NRU bits. Mode ``shift``
times the registers behind the clock gates (section Modes and constraints). Ports, pins,
pin order, outline, macro places, supply straps and timing budgets are release 1.4's, so
everything above holds for it.

=================================  =============================================
for the chip                       release 1.5 against 1.4
=================================  =============================================
masks                              all: a new layout
LEF abstract                       equal byte for byte
timing models                      new, from the new layout; least port margin
                                   107.2 ps (``l2_`` at SS)
hand-off shift SDC                 ``scan_en`` held at 8,648 pins instead of
                                   at the port
cells                              45,141 synthesized, 677 spare cells and
                                   108 tie cells in 54 islands, one port buffer
                                   (``op_req_valid``) put back by an ECO
workload power at TT               85.29 mW with the SRAM estimates (85.56 mW on
                                   release 1.4)
ring                               a ``control`` write takes effect for every base,
                                   size and limit written before it, and for none
                                   written after it
=================================  =============================================

A chip that has placed release 1.4 can take release 1.5 without any change at its
level but the shift constraints: the abstract is the same and the models differ only
inside the block's budgets. The spares of release 1.5 are all unused.

Open items of the grade
~~~~~~~~~~~~~~~~~~~~~~~

* Hold at FF has 12.9 ps of margin (run 021), on a scan path from
  ``u_bank1.s2_data[2][65]`` to the SI pin of ``u_bank1.s2_data[1][55]``. The first routed
  layout of the grade read 5.7 ps, on a purge input, and the last repair now keeps 10 ps.
* M7 straps take 29.5% of the tracks by design, 0.5 points under the 30% limit.
* The two drop estimators disagree on where VSS is worst (the router's session at bank 1
  way 3, OpenROAD and the sign-off at chain-head SRAM way 0).


Pins
----

Every signal pin lies on the die's edge, on M4 at the east and west edges and on M5 at
the north and south edges. Each is 0.024 um wide and reaches 0.084 um into the die. The
pins of the final DEF and of the abstract agree pin for pin (run 013), and release 1.1's
ECO changed no port, pin or pin order (frozen check, run 018):

================  ======  =====  ====  ============================================
group             edge    layer  pins  pin centres along the edge
================  ======  =====  ====  ============================================
``op_``           west    M4     150   y = 10.236 to 78.204 um
``if_``           west    M4     150   y = 78.684 to 154.620 um
``l2_``           east    M4     305   y = 89.340 to 154.764 um, above the macro row
``pg_``           north   M5     70    x = 58.812 to 127.884 um
``ring_clk``      north   M5     1     x = 179.052 um
``ring_``         north   M5     20    x = 181.452 to 226.668 um
``ring_rst_n``    north   M5     1     x = 229.020 um
``clk``           south   M5     1     x = 3.036 um
``rst_n``         south   M5     1     x = 5.100 um
``scan_``         south   M5     17    x = 7.212 to 40.428 um
================  ======  =====  ====  ============================================

That is 605 pins on M4 and 111 on M5. Within ``ring_``, the ten ``ring_in_`` pins take
x = 181.452 to 202.860 um and the ten ``ring_out_`` pins x = 205.212 to 226.668 um.
Within ``scan_``, ``scan_en`` is at x = 7.212 um, ``scan_in`` at 9.276 to 23.820 um and
``scan_out`` at 25.884 to 40.428 um, all west of the way SRAM row, which starts at
x = 45.468 um.

In releases 1.0 and 1.1 the supply pins are the grid's M7 straps, 44 of VDD and 45 of
VSS, each 0.544 um wide and running from y = 2.151 to 154.719 um. There is a strap of
each rail every 5.12 um, with VSS 2.56 um west of VDD (first centres at x = 3.664 um for
VSS and 6.224 um for VDD). The grade's straps differ (section Speed grade of 1.0 GHz).


Clocks
------

``clk`` enters at the southwest corner, on the south edge at x = 3.036 um. A trunk on M6
and M7 runs from the pin to the centre of the sinks. The clock pins of the eight way SRAMs
hang on a branch along the south edge that is balanced with the registers, and those of
the two chain-head SRAMs are sinks of the tree itself. ``ring_clk`` enters on the north
edge at x = 179.052 um. The two clocks are asynchronous to each other, and every
crossing between them is inside the block.

The chip must budget the block's own tree as insertion delay. The specification limits
it to 350 ps at every corner with at most 80 ps of skew, SRAM clock pins included. Run
018 gives, on release 1.1's layout:

============  ======  ===================  =======  ===========  ==============  ===================
clock         corner  sinks                skew     mean, model  mean, sign-off  model's tree paths
============  ======  ===================  =======  ===========  ==============  ===================
``clk``       SS      217.2 to 281.9 ps    64.7 ps  238.1 ps     245.2 ps        240.4 to 279.0 ps
``clk``       FF      142.1 to 184.1 ps    42.1 ps  154.5 ps     158.2 ps        157.7 to 182.8 ps
``ring_clk``  SS      90.7 to 116.2 ps     25.5 ps  85.7 ps      102.4 ps        98.5 to 112.3 ps
``ring_clk``  FF      53.3 to 67.6 ps      14.3 ps  53.4 ps      60.9 ps         60.1 to 67.9 ps
============  ======  ===================  =======  ===========  ==============  ===================

The sinks and the skew are those of the project's clock tree check on the routed design
with the flow's extraction (8,213 sinks of ``clk`` with the ten SRAM clock pins, 352 of
``ring_clk``). It drives each clock pin through the block's assumed
``BUFx4_ASAP7_75t_L`` and counts the early and late derates into the skew. The mean
arrival at the registers is given twice. The header of each Liberty model gives it for
an ideal edge at the pin, and the sign-off command for the pin driven through
``BUFx4_ASAP7_75t_L``. The model's tree paths are its earliest and latest clock tree
paths, read at 80 ps of slew at the clock pin as ``checks/model_budget.py`` prints them.

The port budgets count from the mean arrival, so the chip balances its clock spine
against it, at the slew of its own clock driver. With the assumed driver, the latest
sink of ``clk`` lies 36.7 ps after the mean at SS, and the sign-off found every port
register of ``clk`` within 16.4 ps of it.


Port budgets
------------

The block uses the share of the clock period below inside itself and leaves the rest
to the chip. Input and output delays count from the mean clock arrival at the block's
registers at each corner, not from the clock pin, and have a minimum of 0. Macros and
clock gates are left out of that mean.

==========================  ==========  ============  =============  =============
interface                   edge        clock         input delay    output delay
==========================  ==========  ============  =============  =============
``if_``, ``op_`` lookups    west        ``clk``       35%, 0.389 ns  35%, 0.389 ns
``l2_`` memory port         east        ``clk``       50%, 0.556 ns  50%, 0.556 ns
``pg_`` purge               north       ``clk``       45%, 0.500 ns  45%, 0.500 ns
``ring_`` register ring     north       ``ring_clk``  40%, 4.0 ns    40%, 4.0 ns
``scan_``                   south       both          50%            50%
==========================  ==========  ============  =============  =============

In ``shift`` every port has 50% of the 10 ns period. Every input is assumed to be
driven by ``BUFx4_ASAP7_75t_L`` and every output to drive 5 fF. A longer wire or a larger
load on the chip side must be budgeted there.


Modes and constraints
---------------------

=========  ===========================  ==========  ============  ==========================
mode       SDC                          ``clk``     ``ring_clk``  ``scan_en``
=========  ===========================  ==========  ============  ==========================
``func``   ``jambolan_tlb_func.sdc``    1.111 ns    10 ns         held at 0 by case analysis
``shift``  ``jambolan_tlb_shift.sdc``   10 ns       10 ns         held at 1 by case analysis
                                                                  at the scan flip-flops and
                                                                  scan-output gates
=========  ===========================  ==========  ============  ==========================

In ``shift`` the case analysis holds ``scan_en`` at the SE pins of the scan flip-flops
and the inputs of the scan-output gates, and not at the port, because the clock gates'
SE pins are on the same net and the timer passes no clock through the kit's clock gate
with SE held at 1. A chip that reads the block flat in shift mode must hold ``scan_en``
the same way, or the registers behind the block's ten clock gates go untimed.

Both modes have 33 ps of setup and 8 ps of hold uncertainty, 5% on-chip derates on cells
and nets and 10% on the SRAMs. There is no generated clock and no clock group. Every path
between ``clk`` and ``ring_clk``, and every path from ``rst_n`` and ``ring_rst_n``, is
bounded by ``set_max_delay -ignore_clock_latency`` of one ``clk`` period and has no hold
check, because each ends in a two-flop synchronizer or in data held stable by the
register crossing's handshake. The chip must keep these exceptions when it reads the
block flat.


Views
-----

``make views RUN=1ghz`` builds the views of release 1.2 from the grade's routed database
into ``build/views_1ghz/``, ``make views RUN=eco`` those of release 1.1 from the ECO's
into ``build/views_eco/``, and ``make views`` those of release 1.0 into
``build/views/``, with the rules in ``mk/views.mk``. Each script runs in a router session
of its own.

=======================  ===============================  ========  ===============================
view                     file                             corner    made by
=======================  ===============================  ========  ===============================
GDS                      ``jambolan_tlb.gds``             any       copy of the flow's merged GDS
abstract                 ``jambolan_tlb.lef``             any       ``flow/views_abstract.tcl``
netlists                 ``jambolan_tlb.v``,              any       ``flow/views_abstract.tcl``
                         ``jambolan_tlb_physical.v``
timing models            ``jambolan_tlb_ss.lib``,         SS, FF    ``flow/views.tcl``, one session
                         ``jambolan_tlb_ff.lib``                    for each corner
parasitics               ``jambolan_tlb_ss.spef``,        SS, FF    copy of the flow's extraction
                         ``jambolan_tlb_ff.spef``
constraints              ``jambolan_tlb_func.sdc``,       any       ``flow/views_sdc.tcl``
                         ``jambolan_tlb_shift.sdc``
=======================  ===============================  ========  ===============================

The netlist without a suffix leaves out taps, fill and decaps, and the physical one
keeps them. The abstract blocks every metal from M1 to M7 over the whole die but for the
pin shapes and the spacing their width needs, so the supply straps stay open for the
chip's feed. The LEF and the two Liberty models are committed in the repository, those
of release 1.2 in ``views/``, of release 1.1 in ``views/release_1.1/`` and of release 1.0
in ``views/release_1.0/``. The sign-off's rebuilt check of each release holds them equal
to the views just built. Their contents are described in *Hand-off views*.

The timing models are written in mode ``func`` from ``constraints/func.sdc`` without its
``set_driving_cell`` lines, because a driving cell on ``clk`` would be counted into every
arc and the chip drives the clock pin itself. Each corner is written in a session that
loads that corner's libraries alone, so the fast model can't take the slow corner's
clock-to-output delays. The arcs include the on-chip derates, and the chip must not
derate them again. The platform's extraction rules describe one process corner, so the
two SPEF files are the same extraction.

The SRAM macros have typical-only timing and power views, which serve both corners. Every
arc through an SRAM is therefore an estimate, and so is every power and IR-drop figure.
The router leaves out path exceptions with ``-to`` when it writes a model, so arcs
between ``clk`` and ``ring_clk`` can be tighter than the block's sign-off.

The arcs of both models are the block's own timing on the extracted layout, with the
on-chip derates and without clock uncertainty, because ``flow/views.tcl`` times the block
again at every table point of the router's model (*Hand-off views*). They were checked
against it at 80 ps of slew and 5 fF, and none of the 5,128 arcs was optimistic. The
largest pessimism is 1.12 ps (``make own-model_arcs RUN=eco``). The chip must apply its
own clock uncertainty, time the models with propagated clocks, and bound its paths to
``rst_n`` and ``ring_rst_n`` with ``set_max_delay -ignore_clock_latency`` of one ``clk``
period. The models that release 1.0 first shipped, written by the router alone, had
clock-to-output arcs up to 37 ps early at SS (run 017).

The SDC files of the views are written before the clock tree, so their clocks are ideal
and every port delay counts from its clock's edge at the block's pin. The block's own
constraints count from the mean register arrival through a register's clock pin, which
the chip can't see. With the clock propagated, add the mean arrival from the Liberty
header to every input delay and take it from every output delay. The clock table above
gives it as the model's mean. On release 1.1's layout, with ideal clocks at SS, each
written file gave the same setup and hold slack as its mode's file in ``constraints/`` at
every endpoint (``make own-view_sdc RUN=eco``).

The project's checks on the views and on the final layout give (run 018):

========================================  ============================================
check                                     result
========================================  ============================================
GDS stack (``make own-gds_stack``)        no shape on V7, M8, V8, M9, V9 or the pad
                                          layer
abstract stack (``make own-lef_stack``)   no shape above M7, no pin under a blockage,
                                          716 signal pins all on the edge
strap share (``make own-strap_share``)    M6 27.2%, M7 27.3% of the tracks, limit 30%
                                          (run 020, by the count of the tracks that
                                          each strap blocks, which run 018 did not
                                          yet use)
========================================  ============================================

``make own-strap_share`` also measures the signal wires on the same tracks, for which the
specification sets no limit:

=====  ======  ==================  ==================  ==========================
layer  wires   mean track share    worst cut           straps and wires there
=====  ======  ==================  ==================  ==========================
M6     12,450  17.6%               29.0%               53.7%
M7     4,017   5.6%                13.7%               38.6%
=====  ======  ==================  ==================  ==========================

``make own-model_budget`` reads both models and checks every port group against the
share of the period that the budget leaves to the block, from the model's latest clock
tree path for input setup and its earliest for output delay. Tables are read at 80 ps
of input slew and at 5 fF plus the pin's capacitance (``make own-model_budget RUN=eco``,
release 1.1):

=========  ======  =======  ============  ============  =========================
group      share   limit    margin, SS    margin, FF    closest port at SS
=========  ======  =======  ============  ============  =========================
``if_``    65%     722 ps   209.6 ps      457.3 ps      ``if_req_ready``
``op_``    65%     722 ps   171.9 ps      435.2 ps      ``op_req_ready``
``l2_``    50%     556 ps   130.4 ps      292.1 ps      ``l2_req_ready``
``pg_``    55%     611 ps   160.7 ps      373.2 ps      ``pg_req_ready``
``ring_``  60%     6000 ps  5442.5 ps     5696.1 ps     ``ring_in_valid``
=========  ======  =======  ============  ============  =========================

The scan ports and ``rst_n`` are in no group.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous at the pins and active low. Each is
synchronized inside the block to its own clock in both assertion and release, so the
reset takes effect two or three clock edges after the pin changes. A reset pin must be
held low for at least two cycles of its own clock, and that clock must run during the
reset. Either domain can be reset alone.

While the core domain is in reset, ``l2_cancel`` and ``pg_cancel`` are high and every
ready and valid output of the lookup, L2 and purge interfaces is low:

* The L2 must drop every response beat owed to the block and must send none of them
  after ``l2_cancel`` falls. A set-bits command already taken may or may not be done.
* The purge network must count an owed ``pg_ack`` as given.
* The core must treat every lookup response and wake-up owed to it as lost.

After a core reset the walker stays disabled until the ring side has resent the
configuration word, which happens without software. After a ring reset the walker is
disabled once the reset-value word loads, and software must write ``control`` again.


Register ring
-------------

The block is one node of the register ring. The previous node's output byte, valid and
start drive ``ring_in_data``, ``ring_in_valid`` and ``ring_in_start``, and
``ring_out_data``, ``ring_out_valid`` and ``ring_out_start`` drive the next node, all on
``ring_clk``. The input pins lie west of the output pins on the north edge, between the
``ring_clk`` pin and the ``ring_rst_n`` pin.

The node forwards every byte one ``ring_clk`` cycle later. A frame is 7 bytes with the
start signal on byte 0 and a check byte, the XOR of bytes 1 to 5, in byte 6. Each node
decrements the hop count in byte 0, and the node that receives a hop count of 0 is
addressed. It sets the done bit in byte 1, fills bytes 2 to 5 for a read, and recomputes
the check byte (inverted if the incoming one was bad). A write takes effect only after a
complete frame with a good check byte.

The ring master must check the done bit and the check byte of every returning frame and
retry a frame that came back without them. A node that is being reset forwards nothing,
and after its reset it forwards nothing until the next frame start, so a frame that was
passing through it is lost. The hop count is not covered by the check byte, and a ring
that needs protection against a corrupted hop count must provide it outside the block.


Scan
----

Scan shift is entered with ``scan_en`` at 1 and both clocks at 100 MHz. There are eight
chains from ``scan_in[n]`` to ``scan_out[n]``. Every scan flip-flop passes data on
through its inverting output, so a chain inverts the shifted bits when it holds an odd
number of flip-flops and inverters. Each ``scan_out`` is gated by ``scan_en`` and is 0
whenever ``scan_en`` is 0. The chains of release 1.1, as ``make own-scan_shift RUN=eco``
traces them through the final netlist, are:

=========  ============  ==============  ==========
chains     clock         flip-flops      inverting
=========  ============  ==============  ==========
0 to 3     ``clk``       1,172 each      no
4          ``clk``       1,171           yes
5, 6       ``clk``       1,172 each      no
7          ``ring_clk``  352             no
=========  ============  ==============  ==========

That is 8,555 scan flip-flops and no plain flip-flop. Chain 4 lost the walker's sampled
store flag in release 1.1's ECO, which bridged its neighbours, so it now inverts. In
release 1.0 every ``clk`` chain held 1,172 flip-flops and none inverted. The same check
shifted random bits through all eight chains in simulation with no mismatch (run 018).


Power
-----

The block's IR-drop figures hold only for the following feed, which the chip's supply
plan must provide. Sites are placed from the die's lower-left corner at the same pitch
in x and y, and each site contacts the M7 strap of its rail nearest to it.

=====================  =========================  =========================
item                   VDD                        VSS
=====================  =========================  =========================
first site             (20, 20) um                (40, 40) um
pitch, x and y         40 um                      40 um
layer                  M7 straps of VDD           M7 straps of VSS
sites inside the die   24 (6 columns, 4 rows)     15 (5 columns, 3 rows)
=====================  =========================  =========================

A strap of each rail runs every 5.12 um, so a site moves by at most 2.56 um onto its
strap. The snapped points are listed in ``signoff/power_sources.toml``, which
``signoff/power_sources.py`` writes from the placed DEF. The grade has files of its own
(section Feed of the grade). They must be generated again
whenever the outline or the M7 grid changes, and every listed point must be contacted.

The specification allows 3% static drop per rail at this level (21 mV at 0.7 V), between
the feed points and the cells. The drops of the levels add, so the chip's own drop down
to the feed points comes on top of the block's. The sign-off's static analysis, with
ideal supplies at the feed points and the 77.2 mW of the workload run at TT, gives:

=========================  ================  ================  =====================
feed                       VDD               VSS               run
=========================  ================  ================  =====================
as required (signed off)   12.6 mV, 1.80%    20.4 mV, 2.92%    018
arrays swapped             21.6 mV, 3.09%    11.8 mV, 1.69%    018
=========================  ================  ================  =====================

With the arrays swapped (VDD from (40, 40) um, VSS from (20, 20) um), VDD has the 15
sites and exceeds the limit by 0.6 mV, so the block does not meet the specification with
that feed. In both cases the worst point of the rail with 15 sites lies in chain-head
SRAM way 0 near the north edge, because that array has no site north of y = 120 um or
east of x = 201 um. The worst point of the rail with 24 sites lies in chain-head way 1.
The same 15-site array drops 1.2 mV more on VDD than on VSS, and the cause has not been
analysed. Both runs were made on release 1.1's layout. On release 1.0's layout the same
two feeds gave 1.80% and 2.92%, and 3.08% and 1.69% (runs 014 and 016).

A chip that can't provide this feed must write its own contact points in the form of
``signoff/power_sources.toml`` and run the block's drop check with them
(``signoff run signoff/jambolan_tlb_eco.toml -D feed=FILE --only ir``). The block may be
used with that feed only if both rails stay within 3%. Where they do not, the chip must
add contacts over the block's M7 straps, first near the north edge where both worst
points lie, or the block's grid must be changed in a new release.

The SRAMs take 60.6 mW of the 77.2 mW. That is what their typical-only Liberty views
give plus the sign-off configuration's estimates of 4 mW for each way SRAM and 1.5 mW
for each chain-head SRAM, so the power and the drop are estimates.

VSS drops more than VDD because fewer VSS feed points lie inside the die. The next VSS
column (x = 240 um) and row (y = 160 um) of the array fall outside it, so no VSS point
lies north of y = 120 um or east of x = 198.224 um. The north strip of 36.9 um and the
east strip of 35.0 um are fed through the mesh alone, while the outermost VDD points are
at y = 140 um and x = 221.264 um. The worst point of each rail lies in one of the two
chain-head SRAMs near the north edge, which draw their current at their own supply pins
(figure *Static drop map*).

.. figure:: drop_map.png

   Static drop map

   Static drop of VDD (west panel) and VSS (east panel) of run 018 in 1 um bins, north
   up, from no drop (dark blue) to the 21 mV limit (red). Grey bins hold no grid node
   (the SRAMs), and the squares are the feed points.


Metal stack
-----------

The stack has seven metals and the GDS has no shape above M7. M6 and M7 carry both
the block's power straps and its signals, including the read-data return path
above the macro row. On release 1.1's layout straps take 27.2% of the M6 tracks and
27.3% of the M7 tracks (run 020), and at the busiest cut straps and signal wires together
take 53.7% of M6 (run 018), so the chip has no routing tracks over the block. The grade's
straps take more (section Speed grade of 1.0 GHz). Pins are on the block's edges only.


Limits and open items
---------------------

Release 1.1 was signed off on its ECO layout (run 018): SIGNOFF PASS with 30 checks
passed in the recorded run and 31 under the release bars, its frozen table and goals
included, nothing pending, and all thirteen own checks passing in both. The worst slacks are +92.5 ps setup at SS and +10.2 ps hold at FF in
``func``, and +4.43 ns setup in ``shift``. The items below are open or limit what the
figures mean. Those of the grade are listed in section Open items of the grade.

* Hold at FF has 10.2 ps of margin, on a scan path inside ``u_config_sync``.
* The SRAM macros have typical-only views. Every timing arc through an SRAM, the SRAM
  hold margins, the power and the IR drop are estimates.
* The SRAMs are black boxes in sign-off DRC and LVS, taken as their LEF pins, and the kit
  has no LVS deck, so the GDS's metal and vias were traced to the cells' pins and no
  device was extracted. The DRC deck ran on 77 of the die's 384 windows, and the
  sign-off leaves out 92,951 markers in 13 rules that stock blocks break too.
* The back-to-back way SRAMs are 0.074 um apart, which holds the 0.072 um M4 spacing
  between their obstructions, and the router's own check ends without a marker (run
  013). Against a real SRAM layout this rests on the abstract's obstructions.
* VSS uses 97% of the 3% static drop allowed at this level with the required feed, and
  the chip's own drop adds to it. With the two arrays swapped VDD exceeds the limit
  (section Power).
* The models' arcs are the block's own timing, none optimistic against it (run 018), but
  the check and the models are timed by the same router with the same method, at one
  condition (80 ps, 5 fF). The models leave out path exceptions with ``-to``, so arcs
  between ``clk`` and ``ring_clk`` can be tighter than signed off. One extraction serves
  both corners.
* The abstract and models of release 1.1, now in ``views/release_1.1/``, equal the views
  built from run 018's layout, which the sign-off's rebuilt check confirmed. Release
  1.0's are kept in ``views/release_1.0/``.
* The sign-off's comparison with the RTL holds ``scan_en`` at 0, leaves out the scan
  outputs and rests one register, ``u_walker.tag_parity``, on 20,000 random cycles.
  ``make equiv_final`` proved all 1,483 compare points of release 1.1's final netlist
  against the patched RTL, that register's eight included, also with ``scan_en`` at 0
  and without the scan outputs.
* Every drawn mutant is caught (30 of 30, and 20 of 20 in control logic, run 018), but
  none fell into the store-flag logic of release 1.1. A fault planted on the path of
  ``u_walker.tag_parity`` itself ended undecided after 12 minutes on release 1.0 rather
  than refuted, so ``make equiv_final`` fails on such a fault as not proven, without
  naming the difference.
* The sign-off allows twelve bench runs, so the random test runs at one seed.
* Up to release 1.3 a purge takes effect one cycle after its handshake, so a stale walk may
  send one more read. Release 1.4 raises no L2 request in a purge's start cycle (in
  *Jambolan-TLB interface*).
