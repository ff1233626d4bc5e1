006 First route
===============

The first run from the placed design of run 004 through the clock tree,
global and detailed routing, fill and the GDS merge::

    make gds
    make routed_picture

Clock tree
----------

The stock tree builder was tried first in a scratch session on the placed
database, with every SRAM clock pin as a sink of its own. It put the SRAM
pins on leaves with long wires. Measured by the project's clock tree check on
the placement estimate, the SRAM pins came last at both corners:

=========  ==========================  =========
Corner     Latency                     Skew
=========  ==========================  =========
slow       296.2 to 405.7 ps           109.5 ps
fast       207.9 to 300.6 ps           92.8 ps
=========  ==========================  =========

The flow therefore builds the SRAM branch before the tree
(``flow/clock_branch.tcl``). One buffer (``clk_sram_foot_N``, BUFx12f)
stands at the foot of each pin channel and drives the two SRAM clock pins that
face each other there. A head buffer (``clk_sram_branch``, BUFx24) at the west
end of the row drives the four feet along the south edge. The tree builder
then takes the head as one sink and balances it, counting the delay behind
it. The nets from the clock pin down to the top branch point and the south
branch are routed on M6 and M7 with a non-default rule
(``flow/clock_trunk.tcl``).

Global route
------------

The first global route ended with 9 gcell edges over their adjusted capacity
(5 after the repair on global-route parasitics), each by one track and each
with free tracks left::

    [INFO GRT-9010] 5 gcell edges exceed the adjusted capacity by 5 tracks; all have free tracks.
    violation type: Horizontal congestion
        comment: capacity:6 usage:7 congestion:1
        bbox = (75.2400, 78.6600) - (75.8100, 79.2300) on Layer -

All of them lie at the west edge of ``u_bank0`` way 1 (x 75.5 um) and just
above it. Nets that cross the SRAM row east to west can only use M6 over the
macros, whose obstructions cover M1 to M4, and M6 had lost 32% of its tracks
to the straps and the platform's 25% reserve. M6 and M7 reach no cell pin and
their straps are already counted as blockages, so their reserve was lowered
to 10% (``flow/route_layers.tcl``). The global route then ended with no
overflow on any layer.

========================  ============  ============
Figure                    First try     With the fix
========================  ============  ============
edges over capacity       5             0
M6 usage                  28.5%         22.6%
total usage               19.3%         18.0%
setup, slow, global route +126.0 ps     +130.8 ps
hold, fast, global route  +10.1 ps      +9.6 ps
========================  ============  ============

Detailed route and GDS
----------------------

Detailed routing took 8 rounds and about 10 seconds, and left 3 violations::

    Violations left: 3 Metal Spacing on M4.
      1 at ( 92.27 3.24 ) - ( 92.29 87.24 ): pins or wires hemmed in by obstructions or supply wires
      1 at ( 138.65 3.24 ) - ( 138.67 87.24 ): pins or wires hemmed in by obstructions or supply wires
      1 at ( 185.04 3.24 ) - ( 185.06 87.24 ): pins or wires hemmed in by obstructions or supply wires

Each marker is the 0.02 um gap between two way SRAMs that stand back to back,
whose M4 obstructions are closer than the M4 spacing. The macro placement is
fixed at RTL freeze, so these stay open. The router also reported that the
trunk rule could not be kept::

    [WARNING DRT-9973] Wires of wide rules on M6 M7 keep the least width and are written as taper, without the rule's spacing, since the cuts under them have to be as wide as the metal, or the layer's table of widths lacks theirs.

The rule asked for 0.064 um, and the width tables of M6 and M7 allow only
0.032, 0.16, 0.288, 0.416 and 0.544 um.

Timing after extraction (the router's own extraction with the platform's
rules, both corners) was met, with setup +135.5 ps at the slow corner and hold
+6.6 ps at the fast corner. The clock tree check on the routed design failed
on skew:

=========  ==========================  =========
Corner     Latency                     Skew
=========  ==========================  =========
slow       206.5 to 287.6 ps           81.0 ps
fast       127.1 to 179.6 ps           52.4 ps
=========  ==========================  =========

The earliest sinks were SRAM clock pins. Reading the same SPEF in OpenSTA
printed ``pin clk_sram_branch:30 not found`` and showed no wire on the nets
``clk_sram_branch`` and ``clk_sram_foot_N``. The script had given each of
these nets the name of the buffer that drives it, so the SPEF reader took the
net's inner nodes for pins of that instance. The router's own timer read the
same pin at 257 ps. Run 007 renames the nets.

Not checked
-----------

No sign-off run was made on this layout.
