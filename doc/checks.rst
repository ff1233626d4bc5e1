Project checks
==============

Several targets of ``jambolan_tlb`` are not measured by the sign-off command, so short
scripts in ``checks/`` measure them on the files that the flow writes. Every script
prints its figures and ends with one summary line, which gives PASS or FAIL or the count
of failed items. It exits with 1 on a miss, and also when it can't read its input, its
tool fails or a figure is missing. The limits are those of *Jambolan-TLB
specification*. ``make signoff`` runs each check on release 1.1's layout after the
sign-off command as ``make own-NAME RUN=eco``, writes its log to ``build/own_checks_eco/``
and fails when one of them fails. ``make signoff_release_1_0`` does the same on release
1.0's layout into ``build/own_checks/``.

==============  ===================================  =======================  ======================================================
check           reads                                limit                    command
==============  ===================================  =======================  ======================================================
xprop           RTL of ``design.json``, or a         no unknown control       ``checks/xprop.sh [SEED]``, with ``NETLIST_FILES``
                netlist                              output after reset       for a netlist
slvt_share      synthesized or final netlist         SLVT at most 35% of      ``checks/slvt_share.py NETLIST``
                                                     the cells
strap_share     DEF, technology LEF                  straps at most 30% of    ``checks/strap_share.py DEF [--lef TECH_LEF]``
                                                     the M6 and M7 tracks
gds_stack       GDS, the platform's KLayout          no shape above M7        ``$PYTHON_EXE checks/gds_stack.py GDS [--lyt LYT]``
                technology file
lef_stack       LEF abstract of the block            no shape above M7, no    ``checks/lef_stack.py LEF``
                                                     pin under a blockage
clock_tree      DEF after clock tree synthesis,      insertion delay at most  ``checks/clock_tree.sh DEF SDC [SPEF...]``
                SDC, Liberty of each corner, SPEF    350 ps, skew at most
                                                     80 ps
scan_shift      netlist with stitched chains         every chain shifts       ``checks/scan_shift.py NETLIST [--seed N]``
floorplan_scan  placed DEF, the platform's LEFs,     outline, utilization,    ``DEF=... PLATFORM_DIR=... FLOW_CONFIG=flow/config.mk``
                ``flow/config.mk``                   macros, pins and         ``openroad -exit checks/floorplan_scan.tcl``
                                                     chains as planned
model_budget    Liberty models of the block,         every port group within  ``checks/model_budget.py LIBERTY... [--slew PS]``
                ``design.json``                      its share of the period  ``[--load FF]``
equiv_final     final DEF, synthesis stages          a full proof against     ``make equiv_final``
                                                     the RTL
model_arcs      Liberty models and the final         no model arc             ``make own-model_arcs``
                layout with its SPEF                 optimistic against the
                                                     block's own timing
view_sdc        the views' SDC files and             the same slack as        ``make own-view_sdc``
                ``constraints/``, final layout       ``constraints/`` at
                                                     every endpoint
==============  ===================================  =======================  ======================================================

The commands run from the project's root. clock_tree needs the platform copy in
``build/platform/asap7`` (``make platform``), and the others read the kit's files under
``$FLOW_HOME`` where they need them. The simulations go through
``tools/checks_sim.sh``, and working files are written under ``build/checks/``.
``checks/drop_map.py`` draws the static drop of both rails after the sign-off. It is a
picture and judges nothing.


Control outputs after reset (xprop)
-----------------------------------

The testbench ``checks/xprop_tb.sv`` holds both resets low for 8 ``ring_clk`` cycles
with every input at 0 or idle, releases them and then runs this sequence:

#. 100 idle ``clk`` cycles
#. four lookups on each port (the last ``op_`` lookup a store), a page purge and 200
   cycles without requests
#. a ring write of the control register that enables the walker and the chain-head
   cache, so that the misses are walked, and step 2 again
#. step 2 again, with a reset of the core domain alone for 6 cycles in mid-traffic
#. a reset of the ring domain alone for 4 cycles, then step 2, the ring write and
   step 2 once more

The testbench answers every L2 read one cycle after it is accepted with an empty entry,
so every walk ends with a page fault and a wake-up. The control outputs are sampled at
every edge of their clock, from the fifth edge after their domain's reset is released.

================  =========================================================================
clock             control outputs
================  =========================================================================
``clk``           ``if_req_ready``, ``if_rsp_valid``, ``if_rsp_status``, ``if_wake_valid``,
                  ``if_wake_status``, the same five of ``op_``, ``l2_req_valid``,
                  ``l2_req_cmd``, ``l2_rsp_ready``, ``l2_cancel``, ``pg_req_ready``,
                  ``pg_ack``, ``pg_cancel``
``ring_clk``      ``ring_out_valid``, ``ring_out_start``, ``scan_out[7:0]``
================  =========================================================================

Any unknown or floating bit fails the run. The testbench also prints how many
responses, wake-ups, L2 requests, purge acknowledges and ring bytes it saw, so that a
run in which nothing moved can be told apart.

A netlist is given as ``NETLIST_FILES="A.v B.v" checks/xprop.sh``. It runs with the
kit's cell models, with their specify blocks off, and with the project's SRAM models.
The kit has Verilog models for RVT cells only. ``checks/xprop_cell_models.py`` writes a
copy under the names of every flavour (``_R``, ``_L``, ``_SL``) into the build folder at
run time, and nothing of the kit is kept in the repository. Note that after stitching,
``scan_out`` comes from the last flip-flop of a chain. If that flip-flop holds data
that no reset reaches, the netlist run fails although the RTL run passes.


SLVT share (slvt_share)
-----------------------

The script reads every module of a flat or hierarchical netlist and counts the
instances of the top module, through the hierarchy. Cells named ``*_ASAP7_75t_SL``
are SLVT. The share is taken of the kit's standard cells. Taps, fillers and decaps are
left out, which makes the share larger, and so are the SRAM macros. A statement that
is not a declaration, an assignment or an instance fails the run, and so does a
netlist with no standard cell.


Strap share (strap_share)
-------------------------

The core is the bounding box of the DEF's rows. Every special-net wire on M6 and M7
(paths, rectangles, and polygons taken as their bounding box) is clipped to the core.
Vias are not counted. The tracks of a layer are those of the DEF's own TRACKS lines for
that layer in its preferred direction (Y for M6, which is horizontal, and X for M7) whose
centres lie in the core, and their number is the layer's capacity. They are counted
along cuts across the preferred direction, one cut between each pair of neighbouring
strap ends. On each cut the straps that touch or overlap are merged. A strap of width
*w* blocks every track whose centre lies closer to the strap's centre than
*w*/2 + *s* + *m*/2, where *s* is the spacing that the LEF's spacing table gives for
width *w* (0.072 um for any strap wider than 0.033 um) and *m* the layer's minimum width
(0.032 um), because a minimum-width wire there would be too close to the strap. A track at
exactly that distance stays free, and a track blocked by two straps is counted once.
A 0.544 um strap centred on a track of the 0.064 um grid blocks 11 tracks. The share
of a layer is that of its worst cut, and the last line gives the larger of the two
layers. A DEF without straps on M6 or M7 in the core fails, and so does one without a
TRACKS line for M6 or M7 in the preferred direction or with a TRACKS line that the
script can't parse.

Signal wires
~~~~~~~~~~~~

The script also reads the DEF's signal wiring on M6 and M7 and reports the tracks it
takes beside the straps. The specification sets no limit on it, so it does not enter the
verdict, but a DEF without a NETS section fails with "signal wires not measured", and so
does wiring that the script can't parse. A wire has the default width of its layer and
the spacing that the LEF gives for that width, or the width and spacing of its net's
non-default rule where it is not a taper. It takes ceil((*w* + *s*) / *p*) tracks, and
wires on one centre line are merged. Patches and virtual jumps are skipped, and wires
across the preferred direction are counted as jogs and left out. Three figures are
printed for each layer:

==========================  =============================================================
figure                      meaning
==========================  =============================================================
mean                        track length under wires over the capacity times the core's
                            length along the layer
worst cut                   the most tracks under wires on one cut across the layer
straps and wires there      straps and wires together on the cut where their sum is largest
==========================  =============================================================


Stack (gds_stack)
-----------------

The GDS layer numbers of V7, M8, V8, M9 and V9 are read from the layer map of the
platform's KLayout technology file (75, 80, 85, 90 and 95). That map has no pad layer,
so its number, 96, is taken from the *ASAP7 design rule manual*, table 2.3.1. A shape
of any datatype on these layers, in any cell, fails the run, and so does a missing or
unreadable file or one without cells.


Abstract stack (lef_stack)
--------------------------

The script reads every statement of the LEF abstract and prints each macro's size, its
pins by use and layer, the number of its signal pins that do not touch the block's edge
and the layers it blocks. A shape on V7, M8, V8, M9, V9 or Pad, in a pin or a blockage, fails the run.
So does a pin shape that overlaps a blockage on its own layer, because the chip's router
could not reach it. A statement the script does not know, a block that is not closed, a
pin without a shape or a file without a macro stops the run with "not checked". Signal
pins off the edge and metals without a blockage are printed but not judged.


Clock tree (clock_tree)
-----------------------

The script reads the DEF with the technology, cell and SRAM LEFs of the platform copy,
the Liberty of one corner and the SDC, sets every clock propagated and takes the
parasitics from the SPEF of the corner, or estimates them from the placement with the
platform's RC values. The SPEF files are given slow first, and a single one serves both
corners. It runs once for the slow corner (SS libraries) and once for the fast corner
(FF libraries). The SRAM views are typical only and serve both corners, so figures that
depend on the SRAM clock pins are estimates.

The sinks of a clock are the clock pins of its registers and every input pin of a macro
that the clock reaches, so the SRAM clock pins are counted even where their Liberty
has no register. Clock gates are not sinks. The insertion delay is the latest late
arrival of the rising edge at a sink, and the skew is that arrival minus the earliest
early arrival at another sink of the same clock, with the derates of the SDC. A virtual
clock is skipped, and a clock with no sink or a sink without an arrival fails the run.
Before clock tree synthesis the figures have no meaning and fail by far.


Scan shift (scan_shift)
-----------------------

The script traces each chain from ``scan_in[i]`` to ``scan_out[i]`` through the SI and
QN pins of the scan flip-flops, through buffers and inverters, and through an AND gate
whose other input carries ``scan_en`` through buffers and an even number of inverters, as
at each scan output. It takes the length and the inversion of each chain from that trace. Every SDFH inverts, so the chain
inverts when the number of flip-flops and inverters is odd. A chain that can't be
traced, a flip-flop on two chains or a scan flip-flop on none fails the run. A spare
flip-flop (``spare_N_*``) whose clock, data, scan enable and scan input all come from a
tie cell is unused and left out of that count, and the number left out is printed. Plain
flip-flops are counted and printed.

The testbench ``checks/scan_shift_tb.sv`` then holds ``scan_en`` at 1, runs ``clk`` and
``ring_clk`` together at 100 MHz and shifts random bits into all eight chains for the
length of the longest chain plus 64 cycles. From the cycle in which the first bit can
arrive, every bit at ``scan_out[i]`` is compared with the bit shifted in that many
cycles before, inverted where the chain inverts. The functional inputs are left open,
since a shift selects SI alone.


Floorplan and scan (floorplan_scan)
-----------------------------------

The script reads the placed DEF and ``flow/config.mk`` and prints one PASS or FAIL line
for each item below. The last line counts them, and any failed item makes it exit
with 1. A missing DEF stops it with an error.

================  ==========================================================================
item              holds when
================  ==========================================================================
stack             the technology has no routing layer above M7, ``MAX_ROUTING_LAYER`` is
                  M7, and no supply or pin shape lies above M7
outline           the die box is exactly 0 0 233.221 156.890 um and the core box exactly
                  2.052 2.160 231.174 154.710 um, the boxes of RTL freeze, the core's
                  aspect ratio is 1.502:1 within 1%, and ``DIE_AREA`` and ``CORE_AREA``
                  in ``flow/config.mk`` give the same boxes
utilization       the starting utilization is 52.1% within one point
keep-outs         every macro has a halo of at least 1 um, with no standard cell inside it
way SRAM row      an even number of way SRAMs on the south edge, flush with the core's
                  east edge, bank 0 west of bank 1, each pair facing across a channel of
                  11.5 to 13.0 um with its clock pins south of its read data
back-to-back      every gap between neighbouring pairs is at least 0.072 um, the M4
gaps              spacing of wide metal, and the eastern SRAM of each gap sits on the
                  placement site grid
chain-head SRAMs  two, within 2 um of the north edge, pins facing east, in the east half
pin sides         each port on its planned edge, the scan ports west of the macro row and
                  ``clk`` and ``rst_n`` within 25 um of the southwest corner
spare islands     from release 1.3 on (``SPARE_ISLANDS`` set): the number of islands, every
                  logic cell within 20 um of an island's mean place, every input of an
                  unused spare on its own island's tie cells, no unused spare output and
                  no tie net with a load outside its island, every spare fixed, and as
                  many used spares as the revision names (``SPARES_USED``), each with no
                  tied input and a load. Without ``SPARE_ISLANDS`` the design must hold no
                  spare
scan              no flip-flop without scan, eight chains traced from ``scan_in``, each in
                  one clock domain (chain 7 on ``ring_clk``), none ending on a
                  synchronizer's first stage, every scan flip-flop on a chain except
                  unused spare flip-flops, and chains 0 to 6 within 5% of each other
================  ==========================================================================

The outline is compared as printed to 1 nm, so any change of either box fails. The die
area is printed beside the die box (the specification's goal is at most 36,600 um2) but
is not judged on its own. The starting utilization is the area of the cells and macros
over the core, less what the flow added after synthesis: the growth of each flip-flop
swapped to its scan cell and the cells that placement, repair, the clock tree and the
scan outputs insert, found by their instance names, spares among them. Taps, fill and
decaps are left out. The ECO and the spare and metal variants have no placement of their
own, so the check reads their final DEF.
The gaps are taken between the eastern SRAM of one pair and the western SRAM of the
next, so a row of eight way SRAMs has three.


Port budgets of the models (model_budget)
-----------------------------------------

The script reads each Liberty model of the block and the clock periods of
``design.json``. It checks that the block's own part of each port path fits in the share
of the period that the port budget leaves to it:

=========  ============  =====
group      clock         share
=========  ============  =====
``if_``    ``clk``       65%
``op_``    ``clk``       65%
``l2_``    ``clk``       50%
``pg_``    ``clk``       55%
``ring_``  ``ring_clk``  60%
=========  ============  =====

The reference is the model's clock tree path of the group's clock pin. An input counts
its setup arc plus the latest clock tree path, and an output its clock-to-output arc less
the earliest one. Both are pessimistic for a reference anywhere between the two paths,
as the mean register arrival that the budgets count from is. Every table is read at one
slew on every transition axis (80 ps, ``--slew``) and outputs at 5 fF (``--load``) plus
their own pin capacitance, because the model counts the wire to the pin into that
capacitance. Hold, recovery, removal and pulse-width arcs are
ignored. The worst figure of each group is compared with its share of the period.

A group over its share fails the run, and so does a group without any arc against its
clock, a combinational arc from one pin to another, an arc against the other clock or an
arc of a type the budgets do not cover. A model without the clock tree paths, with an
unknown unit, with more than one cell or with a statement the parser does not know
stops the run with "not checked". The scan ports, ``rst_n`` and the clock pins belong to
no group and are not checked. The Liberty parser and the table lookup are those of
``checks/timing_files.py``, which model_arcs and view_sdc also import.


Final equivalence (equiv_final)
-------------------------------

``make equiv_final`` proves the netlist of the final DEF, which the GDS and the sign-off
command read, equal to the RTL. The netlist is written from the DEF without taps, fill
and decaps, and the run stops if one of them touches a signal net. The reference is
synthesized from the RTL of ``design.json`` with ``scan_out`` removed, and ``scan_out``
is taken out of the layout netlist too. ``scan_en`` is held at 0 and both clocks are
declared. Registers are not paired one to one, the SRAMs and clock gates are compared at
their pins, glitches on clocks and resets are not searched for, and the synthesis stages
guide the proof. The step runs under a time-out of 30 minutes.

A verdict script reads the report. It passes only on a full proof: an equivalent
verdict with exit 0, every compare point compared, none open, one-sided or skipped, no
difference, and as many compare points in the report as in the reference. A time-out,
any other exit or a missing report fails the step, and no point then counts as proven.
The script also lists the compare points that ``u_walker.tag_parity`` reaches (the eight
``wd_in[127]`` pins of the way SRAMs) and states whether they were proven, because the
sign-off command's RTL check leaves that register to random cycles. The last line gives
the proven and unproven counts and PASS or FAIL. The tools that run the step are named in
*Tools*, section Equivalence.


Timing models against the block (model_arcs)
--------------------------------------------

``make own-model_arcs`` compares each Liberty model with the block's own timing on the
same layout and extraction, at five points for each corner. The first is the condition
at which the chip reads the models: 80 ps of slew on every input, the clock pins
included, and 5 fF on every output beyond its pin capacitance. The other four are the
ends of the tables. The clock pin's slew is at the smallest or the largest value of its
index, and the data pin's slew or the output's load at the smallest or the largest value
of its own. ``checks/model_arcs.py --conditions`` reads these ends from the written model
and lists the slew of every input and the load of every output at each point. A port
without a compared table keeps the first point's condition. One session sets one
condition on each port, so all tables of a pin, and all tables against one clock pin,
must end at the same values. Otherwise no list is written and the check fails.

``checks/model_arcs.tcl`` runs in a router session for each corner and point. It reads
the final DEF, the corner's libraries, the SPEF and the model's constraints, propagates
the clocks and removes the clock uncertainty. It sets the listed slew or load on every
port and stops when a port has none. Every port delay is then set to 0 at its own
clock's edge. For each input and data edge it takes the worst path to each capturing
clock. The setup requirement is the period less the slack, and the hold requirement is
the negative slack. A path under a ``set_max_delay`` bound needs the path and the setup
time instead. For each output and edge it takes the latest and the earliest arrival
after the launching edge. The session writes the conditions it set beside the arcs.
``checks/model_arcs.py`` reads each table at those conditions: the related pin's slew on
the clock axis, the pin's own slew on the data axis and its load plus its pin
capacitance on the load axis. It takes the latest of several arcs for setup, hold and
the latest arrival and the earliest for the earliest arrival, as a timer does.

An arc fails at a point when its setup or hold requirement or its latest arrival is more
than 0.001 ps below the block's, or its earliest arrival more than 0.001 ps above. A port
missing on either side, a differing direction, an arc on one side only, a path between
two ports and a path between the two clocks also fail. So do a corner without one of
the five points, a first point with more than one slew or load, and, at an end point, a
port whose condition lies more than 0.0001 ps or fF from the end of its tables. The
script prints the least and largest pessimism of each kind at each corner and point, a
line for each failure, and a last line with the number of arcs and points and PASS or
FAIL. A file that can't be read, a timing file cut short, an unknown table variable, a
table of the wrong shape, two models for one corner or a point given twice stops it
with "not compared". The target first runs a copy of the SS model whose rising
clock-to-output tables of ``if_req_ready`` are 0, and that run must fail on that arc's
latest arrival at each of the five points and on nothing else.

The generator and the check time the block with the same router and the same method, so
an error shared by both would pass. For that reason ``checks/model_arcs.tcl`` reads the
``set_max_delay`` bounds of the timing report with code of its own, although
``flow/views.tcl`` holds the same few lines, and only the Liberty and report parsers of
``checks/timing_files.py`` are shared among the checks. At the ends of a table the model holds the block's
own timing moved to the safe side, so there the check mainly shows that the tables were
written at the conditions that their indices name. Between index points the tables are
compared at 80 ps and 5 fF only. Clock tree paths, output transitions and pulse-width
arcs are not compared.


Constraints of the views (view_sdc)
-----------------------------------

``make own-view_sdc`` times the final layout at SS with ideal clocks, once with each
mode's file in ``constraints/`` and once with the written SDC of the views.
``checks/view_sdc.tcl`` prints the setup and hold slack of every endpoint, and
``checks/view_sdc.py`` compares the two lists. An endpoint on one side only or a slack
that differs at the printed 0.001 ps fails the run. The target first runs a copy of the
written ``func`` SDC with 100 ps of input delay on ``rst_n``, and that run must fail on
the setup slack of ``u_core_reset_sync.stage1`` alone.


Placed flow (CI)
----------------

``checks/placed_flow.tcl`` runs in CI on the placed DEF of the block's current release,
with the SDC of every mode (``SDC_FILES``). It reads each mode's SDC in turn and fails
on any warning or error in the reading, on any finding of ``check_setup``, and on any
endpoint that the mode leaves untimed, each mode on its own. Case analysis names no
clock, so the holds of the mode before, on the ports, the scan flip-flops' SE pins and
the scan-output gates, are taken back before the next SDC is read. It also fails on an
illegal placement, a macro that is not fixed, lies outside the core, is off the
manufacturing grid, turned or overlapping, and a supply pin on no supply net or a supply
net that ``check_power_grid`` does not pass.

ECO patch and the frozen list
-----------------------------

``flow/eco_patch.py``, which derives release 1.1's patch, also reads the ``[frozen]``
table of ``signoff/jambolan_tlb_eco.toml`` and stops when its ``except`` list differs
from the cells that the patch removes, so the list can't drift from the patch. With one
name taken out of a copy of the list, it stopped with ``1 removed cells not listed
['_048547_']`` (run 015).


Static drop map (drop_map)
--------------------------

``make drop_map`` runs ``checks/drop_map.py`` on the voltages of every grid node of VDD
and VSS that the sign-off's static IR analysis writes, with the feed points of the flow
variant's feed file (``signoff/power_sources_1ghz.toml`` for the grade,
``signoff/power_sources.toml`` for releases 1.0 and 1.1). It writes
``build/drop_map_1ghz.png``, ``build/drop_map_eco.png`` or ``build/drop_map.png``, with VDD in the west
panel and VSS in the east panel, north up. Each 1 um bin shows the largest drop of its
nodes, on a scale from dark blue at no drop to red at 3% of 0.7 V (21 mV), and white
above it. A bin without a node is grey, and every feed point is a white square. The
script prints the worst drop of each rail, where it lies and the number of feed points.
It judges nothing, but a missing voltage file or a rail without feed points stops it
with an error, and ``make signoff`` then fails. The picture of run 013 is the figure
*Static drop map* of *Integration notes*.


Test cases
----------

``tests/run_check_cases.sh`` runs the checks on bad inputs in ``tests/cases/`` and
passes only when each check fails with the expected last line. For some it also runs a
control that must pass. The script is run by hand. The CI's check-cases step (``make
ci``) runs the floorplan, placed-flow, equivalence, lef_stack, signal-wire and
model_budget cases itself.

==============  ==============================  ==================================================
check           case                            defect
==============  ==============================  ==================================================
slvt_share      ``slvt_share_40pct.v``          4 of 10 standard cells are SLVT (40.0%)
strap_share     ``strap_share_35pct.def``       M6 straps block 62 of 156 tracks (39.7%) on a
                                                64 nm grid starting at 16 nm
strap_share     ``strap_share_35pct.def``       no TRACKS lines, so the share can't be measured
                less its TRACKS lines
strap_share     ``strap_share_grid.def``,       0.544 um straps centred on tracks, two every
                written by                      4.352 um, block 88 of 270 M6 tracks (32.6%),
                ``strap_share_grid.py``         which ceil((*w* + *s*) / *p*) tracks a strap
                                                would pass at 29.6%
strap_share     ``strap_share_signals.def``     the NETS section removed, so the signal wires
                less its NETS section           can't be measured (the file with its NETS
                                                section passes, with 4 wires on M6)
gds_stack       ``gds_stack_m8.py``             writes a GDS with one strap on M8 (layer 80)
lef_stack       ``lef_stack_m8.lef``            a blockage on M8, and pin ``data_in`` under an
                                                M4 blockage
clock_tree      ``clock_tree_skew.def``, .sdc   one register and an SRAM behind ten buffers,
                                                three registers at the clock pin
xprop           ``xprop_unreset_flop.v``        ``pg_ack`` from a flip-flop that no reset reaches
scan_shift      ``scan_shift_se_tied.v``        SE of one flip-flop of chain 5 tied low
scan_shift      made from the case above        chain 6 ends on an AND gate with ``scan_en``
                                                behind one inverter (two in the control run)
floorplan_scan  ``floorplan_bad.def``           an 80 x 40 um die, a plain flip-flop, chain 0
                                                ending on a synchronizer's first stage and
                                                ``clk`` on the north edge
scan_shift      made from the case above        a tied spare flip-flop off the chains, which
                                                is left out and passes, and a functional
                                                flip-flop off the chains, which fails
floorplan_scan  ``spare_bad.def``               two islands: a spare input floating, a spare
                                                output with a load, a spare not fixed, a
                                                partly tied spare, a cell 57 um from the
                                                islands, a tied spare flip-flop and a
                                                functional one off the chains; with
                                                ``SPARES_USED=1`` and none used. Without
                                                ``SPARE_ISLANDS`` the spares themselves fail
model_budget    ``model_budget_over.lib``       ``l2_req_valid`` 44.5 ps over the ``l2_``
                                                share (100 ps lower, the same model passes)
equivalence     the placed netlist with its     one gate changed, so the proof must fail
                first ``AND2x2`` made an
                ``OR2x2``
model_arcs      the SS model, copied by         the rising clock-to-output tables of
                ``make own-model_arcs``         ``if_req_ready`` at 0
view_sdc        made by ``make own-view_sdc``   100 ps of input delay on ``rst_n``
                from the written ``func`` SDC
placed_flow     ``floorplan_bad.def`` with      a misspelled port, an output without output
                ``placed_flow_bad.sdc``         delay and untimed endpoints in its mode,
                                                macros outside the core and overlapping, and
                                                supply pins on no supply net
placed_flow     the placed DEF with a copy of   ``scan_en`` held at 1 at the port, so the
                ``constraints/shift.sdc``,      clock gates pass no clock and the endpoints
                made by ``make ci``             behind them are untimed in ``shift`` alone
==============  ==============================  ==================================================

The floorplan case has no way SRAMs, so it does not reach the way SRAM row, the pair
and the back-to-back gap items, and no case fails the gap item. The equivalence case
runs the proof on the placed netlist and checks its exit code, not the verdict script.


Results of run 021
------------------

``make signoff SIGNOFF_ARGS=--record`` on the build of release 1.2, the 1.0 GHz grade,
ran all thirteen own checks on the grade's final layout, and all passed. The last column
says which command gives the figure.

==============  =======================================================  ====================
check           result                                                   run by
==============  =======================================================  ====================
floorplan_scan  26 items passed on the placed DEF: die and core boxes    ``make signoff``
                of RTL freeze, 1.502:1, starting utilization, back-to-
                back gaps, chains and pin sides
slvt_share      1.3% of the cells are SLVT                               ``make signoff``
strap_share     29.5% (M6 29.1%, M7 29.5%), by the count of blocked      ``make signoff``
                tracks on the DEF's track grid
gds_stack       no shape above M7                                        ``make signoff``
lef_stack       no shape above M7, no pin under a blockage               ``make signoff``
clock_tree      insertion 310.4 ps and skew 63.3 ps, both of ``clk`` at  ``make signoff``
                SS, over 8,213 sinks with the 10 SRAM clock pins
scan_shift      8 chains, 8,555 flip-flops, lengths 352 to 1,172, no     ``make signoff``
                mismatch
xprop           no unknown control output, on the patched RTL and on     ``make signoff``
                the final netlist
equiv_final     1,483 of 1,483 compare points proven against the         ``make signoff``
                patched RTL, the eight of ``u_walker.tag_parity``
                included
model_budget    no group over its share at 1.000 ns, least margin        ``make signoff``
                103.1 ps (``pg_`` at SS)
model_arcs      5,128 arcs at five points, none optimistic, largest      ``make signoff``
                pessimism 1.488 ps; the bad case failed at each point
view_sdc        0 differences at every endpoint of ``func`` and          ``make signoff``
                ``shift``; the bad case failed
==============  =======================================================  ====================

The drop map that ``make signoff`` drew for run 021 gives a worst drop of 16.0 mV on VDD
and 17.3 mV on VSS, at the points that the sign-off names. The results of release 1.1
are in the record of run 018 and those of release 1.0 in the record of run 014.
