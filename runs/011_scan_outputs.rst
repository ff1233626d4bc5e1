011 Gated scan outputs
======================

The four-state check of run 009's routed netlist found ``scan_out[4]``
unknown after reset: chain 7 ended on a flip-flop without reset, and its
output went straight to the port. The stitch now drives each scan output
through an AND gate with ``scan_en``, so the ports stay low outside shift,
as the RTL ties them. The flow was run again from the stitch at commit
67dc4dd::

    make gds routed_picture
    make own_checks

==========================  ==========  ==========  ==========  ==========
Stage                       Setup slow  Hold slow   Setup fast  Hold fast
==========================  ==========  ==========  ==========  ==========
global route                +56.2 ps    +24.0 ps    +272.3 ps   +9.9 ps
final, flow's extraction    +101.9 ps   +13.5 ps    +283.4 ps   +7.8 ps
==========================  ==========  ==========  ==========  ==========

Global routing had no overflow and the router left the same 3 markers at the
0.02 um gaps between back-to-back way SRAMs. All eight own checks passed,
the netlist four-state check included (1,351 ``clk`` samples, 0 unknown).

Sign-off on this layout
-----------------------

A whole sign-off run on this layout, with the RTL and testbench of commit
1701fc9, passed every check that reported except two. Electrical failed
``port_buffers``: the eight scan outputs met the AND gates with no buffer
between. Port buffering skips a net that case analysis makes constant, and
buffer removal before placement had taken out the stitch's own buffer, so
the gate drove the port. Mutants stayed open at 19 of 30, as listed in
``signoff/pending``.

=================  ====================================================
Check              Result
=================  ====================================================
equiv, lvs, drc    pass
gatesim            24 of 24
slack              36 of 36
ir                 pass
electrical         12 of 13 (``port_buffers``, the eight scan outputs)
mutants            19 of 30 (all), control bar met
=================  ====================================================

The stitch now adds a BUFx2 after each gate, marked so that buffer removal
leaves it, at commit 308eead.

Wider gaps between back-to-back SRAMs
-------------------------------------

The macros' obstructions cover M1 to M4 up to their edges, so the 0.02 um
gaps are below the 0.072 um M4 spacing to wide metal. A try placed the
back-to-back pairs 0.074 um apart. Its first pass stopped at the clock tree
stage, because repair had left one scan output gate on the ``scan_en`` port
net beside the tree's first buffer; the clock tree stage now gives the port
a root buffer in that case. The second pass stopped at the global-route gate
with 2 M4 gcell edges one track over their adjusted capacity (every edge
with free tracks), at x 106.0 to 108.3 um and y 70.7 to 73.0 um, over the
pin edge of ``u_bank0.gen_way[2]``. This is the same spot at which the
earlier abutting tries overflowed. The wider gaps were not kept.

Trial of the buffered outputs
-----------------------------

The flow with the buffered outputs and the ``scan_en`` root buffer was run in
a separate build folder before the main one (the sign-off run above was
still reading it). The chain tracers of the floorplan check and the shift
simulation first failed on it: repair builds the ``scan_en`` tree with
pairs of inverters, which the tracers did not follow, so chains 0, 1, 3 and
4 ended at their gates. They now follow ``scan_en`` through inverter pairs.

==========================  ==========  ==========  ==========  ==========
Stage                       Setup slow  Hold slow   Setup fast  Hold fast
==========================  ==========  ==========  ==========  ==========
global route                +62.8 ps    +16.9 ps    +295.3 ps   +6.0 ps
final, flow's extraction    +82.9 ps    +30.6 ps    +313.3 ps   +10.6 ps
==========================  ==========  ==========  ==========  ==========

Global routing had no overflow, the router left the same 3 markers, and the
eight own checks passed once the tracers were mended.
