Project checks
==============

Six targets of ``jambolan_tlb`` are not measured by the sign-off command, so short
scripts in ``checks/`` measure them on the files that the flow writes. Every script
prints its figures and ends with one line that gives the main figure, the limit and
PASS or FAIL. It exits with 1 on a miss, and also when it can't read its input, its
tool fails or a figure is missing. The limits are those of *Jambolan-TLB
specification*.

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
clock_tree      DEF after clock tree synthesis,      insertion delay at most  ``checks/clock_tree.sh DEF SDC [SPEF...]``
                SDC, Liberty of each corner, SPEF    350 ps, skew at most
                                                     80 ps
scan_shift      netlist with stitched chains         every chain shifts       ``checks/scan_shift.py NETLIST [--seed N]``
==============  ===================================  =======================  ======================================================

The commands run from the project's root. clock_tree needs the platform copy in
``build/platform/asap7`` (``make platform``), and the others read the kit's files under
``$FLOW_HOME`` where they need them. The simulations go through
``tools/checks_sim.sh``, and working files are written under ``build/checks/``.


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
Vias are not counted. The tracks of a layer are counted along cuts across its
preferred direction (M6 is horizontal and M7 vertical), one cut between each pair of
neighbouring strap ends. On each cut the straps that touch or overlap are merged, and a strap of
width *w* takes ceil((*w* + *s*) / *p*) tracks, where *p* is the layer's pitch (0.064
um on both layers) and *s* the spacing that the LEF's spacing table gives for width
*w* (0.072 um for any strap wider than 0.033 um). The capacity is the core's extent
across the layer divided by the pitch, rounded down. The share of a layer is that of
its worst cut, and the last line gives the larger of the two layers. A DEF without
straps on M6 or M7 in the core fails.


Stack (gds_stack)
-----------------

The GDS layer numbers of V7, M8, V8, M9 and V9 are read from the layer map of the
platform's KLayout technology file (75, 80, 85, 90 and 95). That map has no pad layer,
so its number, 96, is taken from the *ASAP7 design rule manual*, table 2.3.1. A shape
of any datatype on these layers, in any cell, fails the run, and so does a missing or
unreadable file or one without cells.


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
traced, a flip-flop on two chains or a scan flip-flop on none fails the run. Plain
flip-flops are counted and printed.

The testbench ``checks/scan_shift_tb.sv`` then holds ``scan_en`` at 1, runs ``clk`` and
``ring_clk`` together at 100 MHz and shifts random bits into all eight chains for the
length of the longest chain plus 64 cycles. From the cycle in which the first bit can
arrive, every bit at ``scan_out[i]`` is compared with the bit shifted in that many
cycles before, inverted where the chain inverts. The functional inputs are left open,
since a shift selects SI alone.


Test cases
----------

``tests/run_check_cases.sh`` runs every check on a bad input in ``tests/cases/`` and
passes only when each check fails with the expected last line. For scan_shift it also
runs the same chains with SE restored, which must pass.

============  ==============================  ==================================================
check         case                            defect
============  ==============================  ==================================================
slvt_share    ``slvt_share_40pct.v``          4 of 10 standard cells are SLVT (40.0%)
strap_share   ``strap_share_35pct.def``       M6 straps take 55 of 156 tracks (35.3%)
gds_stack     ``gds_stack_m8.py``             writes a GDS with one strap on M8 (layer 80)
clock_tree    ``clock_tree_skew.def``, .sdc   one register and an SRAM behind ten buffers,
                                              three registers at the clock pin
xprop         ``xprop_unreset_flop.v``        ``pg_ack`` from a flip-flop that no reset reaches
scan_shift    ``scan_shift_se_tied.v``        SE of one flip-flop of chain 5 tied low
scan_shift    made from the case above        chain 6 ends on an AND gate with ``scan_en``
                                              behind one inverter (two in the control run)
============  ==============================  ==================================================


Status
------

xprop has been run on the RTL and on a synthesized netlist, which has no scan chains
yet. slvt_share has been run on a synthesized netlist, and strap_share on a placed DEF
with the power grid. clock_tree has been run on the placed design, where no tree is
built yet and the run fails as expected, and on a small routed test design outside the
repository. scan_shift has been run only on the chains of ``tests/cases``, because no
stitched netlist exists yet, and gds_stack only on a GDS of that test design and on the
kit's cell library, because the block has no GDS yet.
