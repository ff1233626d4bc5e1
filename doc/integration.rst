Integration notes
=================

``jambolan_tlb`` is placed once per core, between the core's load pipeline on its west
side, the L2 on its east side and the purge network and register ring on its north side.
It is one flat hard block on a seven-metal ASAP7 stack, with a die of 233.48 x 157.06 um
(run 002). The ports, encodings and protocols are specified in *Jambolan-TLB interface*,
and the floorplan and clocking in *Jambolan-TLB specification*.


Views
-----

The Makefile builds the hand-off views from the routed database.

==========  ==============================================================
view        contents
==========  ==============================================================
GDS         the routed block merged with the standard-cell and macro
            layouts, no shape above M7
LEF         abstract with pins, blockages on M1 to M7 and the supply pins
Liberty     timing model for each sign-off corner (SS for setup, SS and FF
            for hold)
netlist     the routed Verilog netlist
SPEF        parasitics for each corner
SDC         one file for each mode, ``func`` and ``shift``
==========  ==============================================================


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


Clocks
------

``clk`` enters at the southwest corner from the core's clock spine and ``ring_clk`` on
the north edge. The block's own tree has an insertion delay of at most 350 ps at every
corner and a skew of at most 80 ps, SRAM clock pins included. The measured figures are
given in *Jambolan-TLB specification*, section Clock tree. The chip balances its spine
against the insertion delay in the Liberty model. ``ring_clk`` is asynchronous to
``clk``, and all crossings between them are inside the block.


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


Power
-----

The grid's straps take 27.5% of the M6 and M7 tracks (run 003), under the limit of 30%.
The block's IR-drop result rests on this condition on the chip's supply plan:

   The supply is fed onto the block's M7 straps at a 40 um array for each rail, with
   VDD and VSS offset by 20 um.

The array is taken to start at the die's lower-left corner, with the first VDD site at
(20, 20) um and the first VSS site at (40, 40) um, and each site is moved onto the
nearest M7 strap of its rail. ``signoff/power_sources.py`` writes these feed points for
the IR-drop analysis. They must be generated again whenever the outline or the M7 grid
changes. A bump array that starts elsewhere, a coarser feed or a feed on another layer
invalidates the block's IR-drop figure.

The block takes the whole limit of 3% static drop per rail (21 mV at 0.7 V) between the
feed points and its cells. The drops of the levels add, so the drop of the chip's grid
above the feed points must be budgeted separately by the chip. Macro power is counted as
35 mW (eight 4 mW way SRAMs and two 1.5 mW chain-head SRAMs, estimates).


Metal stack
-----------

The stack has seven metals and the GDS has no shape above M7. M6 and M7 are shared
between the block's power straps and its signals, including the read-data return path
above the macro row, so the chip has no routing tracks over the block. Pins are on the
block's edges only.


Scan
----

Scan shift is entered with ``scan_en`` at 1 and both clocks at 100 MHz. There are eight
chains from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 6 are on ``clk`` and chain 7 is
on ``ring_clk``. Every scan flip-flop passes data on through its inverting output, so the
test program must invert the expected bits of a chain with an odd length. The chain
lengths are recorded by the stitching step. The scan ports are on the south edge at its
west end, next to ``clk`` and ``rst_n``.
