Jambolan-TLB specification
==========================

Jambolan-TLB translates the virtual addresses of one server core's instruction fetch
and operand access streams into real addresses. It is a hashed translation cache of two
banks with ``WAYS`` ways each, in front of a walker for the inverted page table in
memory. It is closed as one flat block, ``jambolan_tlb``, in ASAP7 with signals on M2 to
M7 and no shape above M7, at 900 MHz. What is seen at the ports and registers, with
every encoding and memory format, is given in *Jambolan-TLB interface*.


Block diagram
-------------

Two lookup ports on the west side hash each request into a bank and a set. A bank
arbiter grants each bank one access a cycle among the two ports, the walker and the
purge unit. Each bank reads all its way SRAMs in parallel, compares the tags and selects
the hit way, and the result is steered back to the requesting port. Misses go to an
eight-entry miss queue. The walker takes one queued miss at a time, finds the anchor in
a chain-head cache or in memory, follows the collision chain through the L2 port on the
east side, sets the reference and change bits by interlocked commands and installs the
entry. The purge unit on the north side takes broadcast purges and removes matching
entries. A ring node in its own clock domain holds the configuration and error count
registers, which cross to the core domain by handshake.

======================  ======================  ====================================================
unit                    module                  job
======================  ======================  ====================================================
lookup port (two)       ``tlb_lookup_port``     request register with set and bank, response
                                                register, wake-up channel
hash                    ``tlb_hash``            set and bank from page and ASID, for lookups,
                                                installs and page purges
bank arbiter            ``tlb_bank_arbiter``    one access a cycle for each bank
bank (two)              ``tlb_bank``            ``WAYS`` way SRAMs, valid and NRU flip-flops, read
                                                register, tag compare, way select, parity check
miss queue              ``tlb_miss_queue``      eight entries merged by tag, with their waiters
walker                  ``tlb_walker``          anchor hash, chain walk, interlocked bit updates,
                                                install, L2 port
chain-head cache        ``tlb_chain_cache``     two ways of 128 sets in two 128x64 SRAMs, inside
                                                the walker
purge unit              ``tlb_purge``           page, ASID and full purges, acknowledge
ring node               ``tlb_ring_node``       ring protocol and registers, ``ring_clk`` domain
register crossing       ``tlb_config_sync``     configuration word in, counter snapshots out
error counters          ``tlb_error_counters``  parity, L2 error, chain-limit and page-fault counts
wrappers                ``tlb_way_sram``,       macros, clock gates, synchronizers
                        ``tlb_chain_sram``,
                        ``tlb_clock_gate``,
                        ``tlb_sync``,
                        ``tlb_reset_sync``
======================  ======================  ====================================================


Clocks and modes
----------------

==============  ============  ===================  ==================  ================
clock           port          mode ``func``        mode ``shift``      enters
==============  ============  ===================  ==================  ================
``clk``         ``clk``       1.111 ns (900 MHz)   10 ns               southwest corner
``ring_clk``    ``ring_clk``  10 ns, asynchronous  10 ns               north edge
==============  ============  ===================  ==================  ================

In ``shift`` the case analysis holds ``scan_en`` at 1. There is no other mode and no
generated clock. Setup uncertainty is 33 ps and hold uncertainty 8 ps in both modes. The
two clocks have no clock groups. Every path between them is bounded by
``set_max_delay -ignore_clock_latency`` of one ``clk`` period and has
``set_false_path -hold``, which is safe because every crossing is a two-flop
``tlb_sync`` or a bus held stable under a handshake.


Lookup pipeline
---------------

A request is accepted in cycle 0. Its set and bank are computed on the way into the
port's request register, so ``P_req_ready`` and the grant depend on flip-flops alone.
Edge *n* is the rising edge that ends cycle *n*.

=====  ===============  ======================================================  ====================
stage  register loads   work                                                    place
=====  ===============  ======================================================  ====================
S0     edge 0           request, set and bank                                   west
S1     edge 1           bank grant, SRAM address taken by every way of the      ports to the macro row
                        bank, valid and NRU bits selected
S2     edge 2           read register, 128 x ``WAYS`` bits                      pin channels
S3     edge 3           tag compare, hit vector, way select, NRU update         above the bank
S4     edge 4           parity and protection check, status, steering           west
=====  ===============  ======================================================  ====================

The request is in S0 during cycle 1 and in S4 during cycle 5, so a hit returns in 5
cycles. A request that loses arbitration waits one cycle in S0, so a hit returns in 6
cycles at most, which is the limit set by the core's load pipeline. There is no spare
cycle, and no register stage can be added. A miss, a parity error in the hit way and a
store to a page whose change bit is clear leave at S4 with MISS and enter the miss queue.
The status priority at S4 is given in *Jambolan-TLB interface*, section Encodings.


Arbitration and throughput
--------------------------

Each bank takes one access a cycle. When both ports' S0 requests want one bank, the one
that lost in the previous cycle wins, and a tie alternates by one flip-flop per bank. The
loser's ready stays low and it wins in the next cycle. The purge unit and then the walker
use bank cycles that no S0 request wants. Once either has waited 16 cycles, both ready
signals are held low until it has been granted, which takes at most two cycles because
S0 drains. An accepted request is never delayed by them.

The throughput follows from the ready rule

   ``P_req_ready = !reset & !guard & (!S0_valid | S0_granted)``

which is a function of flip-flops in the same cycle, so a port whose request is granted
accepts the next one in that cycle. With both ports offering a request every cycle to
random pages, a fresh request is on either bank with probability 1/2. A request that lost
is granted in the next cycle, and the other port's request is then fresh, so the two S0
requests collide with probability 1/2 in every cycle. Two lookups are granted in a cycle
without a collision and one in a cycle with one, which gives
2 x 1/2 + 1 x 1/2 = 1.5 lookups a cycle against the required 1.4. A ready registered a
cycle ahead can't see the grant and falls below 1.4 (see *Design review*). The workload
run of the testbench measures the figure as ``FIGURE lookups_per_cycle``.


Miss queue
----------

The queue has eight entries. An entry holds its tag, bank and set, a state (WAITING,
WALKING or FINISHED), a store flag and one waiter bit for each ID of each port. At S4 a
MISS is matched by tag. It joins a WAITING or WALKING entry, gets RETRY from a FINISHED
entry, allocates a free entry, or gets RETRY when none is free. An entry becomes FINISHED
in the cycle in which its install write is granted, or when its walk ends otherwise, and
takes no new waiters after that. A FINISHED entry sends one wake-up per port per cycle
and is freed when no waiter is left.


Walker
------

The walker takes the oldest WAITING entry while the loaded walker enable is 1. It hashes
page and ASID into the anchor index, looks the head up in the chain-head cache and reads
the anchor line from memory on a miss. It then reads one inverted-table entry per L2 beat
along the chain until the tag matches, the chain ends or ``chain_limit`` is reached. A
chain that ends without a match after a cached head is walked once more from memory
before a page fault is reported. The steps and their limits are listed in
*Jambolan-TLB interface*, section Walk.

On a match whose reference bit is clear, or whose change bit is clear for a queued store
on a page that allows stores, the walker sends one interlocked set-bits command and
checks that the returned entry still has the same tag and valid bit. Otherwise it
restarts from memory. A store that protection forbids never sets the change bit, and its
replay gets PROT.

Before it installs, the walker reads the target set through the bank arbiter. A valid way
with the same tag is rewritten in place, else the victim is the lowest invalid way, else
the lowest way whose NRU bit is clear. The whole way word is written with both parities,
and the way's valid and NRU bits are set at the same edge.

A purge accepted while a walk is in progress makes the walk stale. In the same cycle every chain-head cache
valid bit is cleared. A stale walk never fills the cache, never installs and reports no
result. When it ends, the walker repeats the same miss at once, and no purge is accepted
until the repeat has ended, so a stream of unrelated purges can't keep every walk from
installing. The walker takes no entry and requests no bank in the cycle in which a purge is
accepted.

The walker has one L2 request outstanding at most. It starts no walk while a
configuration word waits to load, so a new word loads at the latest when the current walk
ends.


Purge unit
----------

A purge names a page, an ASID or everything. A page purge reads one set of one bank and
clears each way whose tag matches. An ASID purge reads all 256 sets of both banks and
clears each valid way of that ASID. A full purge clears every valid bit at once. A ring
purge all runs as a full purge without ``pg_ack``. One purge runs at a time.

``pg_ack`` is raised once the sweep has finished, every lookup that selected its valid
bits at or before the last valid-bit clear has left S4, and every stale walk has ended.
A lookup that selected its valid bits before the clear can still return the old
translation, and the second condition keeps that response ahead of the acknowledge.

The ordering of purge, lookup, walk and install is model-checked before ``tlb_purge``
and ``tlb_walker`` are written. The rules settled that way, and what the models leave
out, are given in *Protocol models*.


Register ring and crossings
---------------------------

The ring node forwards each byte one ``ring_clk`` cycle later and answers the frames
addressed to it (frame, registers and check byte in *Jambolan-TLB interface*, section
Register ring). It acts only on a complete frame with a good check byte.

The configuration crosses to ``clk`` as one word held stable under a toggle handshake
through two-flop ``tlb_sync`` stages. Only a ``control`` write sends it, so bases and
sizes change together. Purge all and counter clear stay set until the core has loaded the
word that carried them, a ``control`` write during a pending transfer is sent again as
soon as that transfer completes, and ``status`` bit 0 shows a waiting word. The core side
loads the word only while the walker is idle and empties the chain-head cache when a base
or size changes. Counter snapshots cross back the same way, continuously.

Each domain's reset state also crosses to the other. The core's reset sets a flag that
is cleared only after a four-phase acknowledge from the ring side, so a core reset
shorter than a ``ring_clk`` cycle is still seen. While either side is in reset both hold
the handshake in its reset state, and when both are out of reset the ring side sends its
whole word once. The walker stays disabled until that word has loaded.


Resets
------

``rst_n`` and ``ring_rst_n`` are each synchronized in assertion and release by a
two-stage ``tlb_reset_sync`` of plain flip-flops, so the kit's scan flip-flops (which
have no asynchronous clear) serve everywhere and every output changes only at its own
clock edge. Control flip-flops reset synchronously, and flip-flops that hold only data
are not reset. While a domain's synchronized reset is asserted, every ready and valid
output of that domain is low, so no port accepts a transfer while the logic behind it is
in reset.

==================  ====================================================================
reset               what the interfaces see
==================  ====================================================================
core alone          Lookup, purge and L2 handshakes stop, owed responses, wake-ups and
                    ``pg_ack`` are dropped, and ``l2_cancel`` and ``pg_cancel`` are high.
                    The ring goes on and shows the core reset in ``status``. After the
                    reset, lookups are accepted at once and miss, and the walker waits for
                    the resent configuration word.
ring alone          The ring output is idle and the registers return to reset values.
                    Lookups, walks and purges go on. After the reset the node forwards from
                    the next frame start, and the reset-value word is sent, which disables
                    the walker once it loads.
both                Each interface as for its own domain. The reset-value word is sent once
                    both have ended.
==================  ====================================================================

The exact behaviour at every port is in *Jambolan-TLB interface*, section Resets.


Scan
----

Every flip-flop is the kit's SDFH scan flip-flop, whose QN output inverts the data along
the chain. There are eight chains. Chains 0 to 6 are in the ``clk`` domain and balanced
within 5%, and chain 7 holds the ``ring_clk`` domain. No chain ends on the first stage of
a synchronizer. Flip-flops are swapped to scan cells after the floorplan and stitched by
location after the first global placement, and ``scan_en`` gets its own buffer tree.


Clock gating
------------

Every clock gate is a ``tlb_clock_gate`` around ``ICGx1_ASAP7_75t_L``, with its test
enable on ``scan_en``. Gates serve each bank's read register, each port's request
register, the walker's L2 beat register and the ring node's register file. Everything
else runs on the free clock.


Floorplan
---------

The core area is the cell area plus the macro area, divided by the starting utilization
of 0.52, on a 1.5:1 rectangle with the long side east to west. It is fixed at RTL freeze.

=============================  ===================================================
quantity                       value
=============================  ===================================================
way SRAM area                  8 x 16.72 x 84 = 11,235.8 um2
chain-head SRAM area           2 x 16.72 x 21.6 = 722.3 um2
macro area                     11,958.1 um2
cell area, estimate            5,600 um2 (planned, about 48,000 cells)
cell area, synthesized         to be filled from the first synthesis run
core area from the estimate    (5,600 + 11,958) / 0.52 = 33,766 um2
outline from the estimate      225 x 150 um (W = sqrt(1.5 x A), H = W / 1.5)
=============================  ===================================================

The outline is recomputed from the synthesized cell area with the same formula and
rounded to the site and row grid.

Macro placement
~~~~~~~~~~~~~~~

An 84 um macro fits only once in a 150 um height, so the eight way SRAMs form one row on
the south edge. Their pins are on M4 along one vertical edge, with read data at one end
and clock and address at the other. Neighbouring macros face each other across a shared
pin channel of about 12 um and are mirrored about the x axis, so that clock and address
pins are at the south end and read-data pins at the north end, next to the logic. The
western macro of each pair is placed R180 and the eastern one MX. Bank 0 is the western
four and bank 1 the eastern four. The row ends flush with the east edge of the core and
starts about 40 um from the west edge, which leaves the southwest corner to the clock
root, the reset synchronizers and the scan ports.

The two chain-head SRAMs are stacked against the north edge just west of the walker,
mirrored about the y axis (MY) so that their pins face east to it. The east edge above
the row is kept for the L2 pins and registers.

Above the row, the lookup ports sit at the west end, each bank's compare and select logic
above its own macros, the arbiter and miss queue between the banks, the purge unit in the
middle of the north side, and the walker, L2 registers, ring node and register crossing
in the northeast. Read registers and the hold buffers of the SRAM inputs sit in the pin
channels. The macro placement, pin placement and region guides are scripts that find the
macros and ports by query.

Pin placement
~~~~~~~~~~~~~

=============================================  ===============================  =====
interface                                      edge                             pins
=============================================  ===============================  =====
``if_``, ``op_``                               west                             300
``l2_``                                        east, above the macro row        305
``pg_``                                        north, middle                    70
``ring_``, ``ring_clk``, ``ring_rst_n``        north, east part                 22
``scan_``                                      south, west of the macro row     17
``clk``, ``rst_n``                             southwest corner                 2
=============================================  ===============================  =====

The counts follow from the port list in *Jambolan-TLB interface*. Each lookup port has
84 request, 59 response and 7 wake-up pins, 150 in all. The L2 port has
1 + 1 + 1 + 40 + 2 + 1 + 1 + 256 + 1 + 1 = 305 pins. ``if_`` takes the northern half of
the west edge and ``op_`` the southern half.

Sizes and margins
~~~~~~~~~~~~~~~~~

====================================  ===============================================================
quantity                              derivation
====================================  ===============================================================
macro row length                      8 x 16.72 + 4 channels x 12 + 3 gaps of about 1 = about 185 um
row start from the west edge          225 - 185 = about 40 um
height above the row                  150 - 84 = 66 um
pin channel                           about 400 nets run north through each channel (256 read bits of
                                      the pair, 128 shared write bits, address and control). 12 um
                                      gives 333 M3 and 250 M5 tracks, so they take about 70%.
west pin pitch                        300 pins on about 150 um, 0.5 um
east pin pitch                        305 pins on every fourth M4 track (0.192 um) need 58.6 um of the
                                      66 um above the row
ways that fit                         ``WAYS`` = 5 needs about 240 um of row in a 245 um outline, so
                                      only 3 or 4 fit this floorplan
====================================  ===============================================================

``WAYS`` sizing
~~~~~~~~~~~~~~~

``WAYS`` is 4 as planned (ten macros), and the architects accept 3 to 6. At the first
synthesis ``WAYS`` is set to 3 or 4, whichever gives the cell count nearest 48,000. If 4
still falls short, the planned size is corrected rather than padded. Five or six ways
need a new floorplan and a new design review before RTL freeze.

==============================  ====================================================
item                            value
==============================  ====================================================
``WAYS`` chosen                 4 (planned)
cell count at ``WAYS`` = 4      to be filled from the first synthesis run
cell count at ``WAYS`` = 3      to be filled, if that synthesis is run
run                             to be filled (runs table)
==============================  ====================================================


Clock tree
----------

The clock enters at the southwest corner, the farthest point from the walker and bank 1.
A trunk of large buffers on M6 and M7, at double width and spacing, runs from the pin to
the centre of the sinks, and the tree is built below it. The SRAM clock pins are sinks of
the tree, on a branch along the south edge with one buffer at the foot of each pin
channel, balanced with the registers. A pair of SRAM clock pins is 50 fF about 60 um from
the nearest register, so a pin hung on a leaf after the tree is built would arrive 90 to
140 ps late.

===================================  ========================================================
budget                               value
===================================  ========================================================
insertion delay, every corner        100 ps trunk + 200 ps below it + 50 ps reserve = 350 ps
skew, all sinks with SRAM pins       80 ps
SRAM input hold                      50 ps + 10% for the typical-only view + 8 ps uncertainty
                                     + measured skew = 63 ps + skew (skew to be filled from
                                     the first clock tree run)
===================================  ========================================================

The SRAM hold is provided by delay cells placed before each shared net fans out to the
macros. The project's own script measures insertion and skew including the SRAM clock
pins, because the sign-off figures leave the macros out.


Power grid
----------

VDD and VSS use M1 and M2 rails, M5 straps running north to south over the rows and the
macros (where they meet the macros' M4 supply pins), M6 straps east to west and M7 straps
north to south. Straps take at most 30% of the M6 and M7 tracks, and the grid aims at 20%
to leave room for the read-data return path.

The supply is taken to be fed at a 40 um array for each rail, with VDD and VSS offset by
20 um, on the M7 straps. The requirements give no feed pitch, so the IR-drop result
rests on this assumption, and *Integration notes* state it as a condition on the chip's
supply plan. The M7 straps therefore alternate VDD and VSS at a 20 um pitch so that every
feed site lands on a strap of its own rail. One 20 um pitch holds 312 M7 tracks, so a
strap and its spacing may block about 62 of them at the 20% aim and 93 at the 30% limit.

=================================  =================================================
item                               value
=================================  =================================================
way SRAM power                     8 x 4 mW = 32 mW (estimate)
chain-head SRAM power              2 x 1.5 mW = 3 mW (estimate)
macro power                        35 mW
cell power                         to be filled from the workload run's activity
static IR drop limit, each rail    3% of 0.7 V = 21 mV, all at this level
static IR drop                     to be filled from the first sign-off run
=================================  =================================================


Technology
----------

The stack has seven metals. The setup step builds the technology LEF from the kit at run
time by removing V7, M8, V8, M9, V9, Pad and their via rules, so the kit's decks apply
unchanged. Signals route on M2 to M7, and M6 and M7 are shared between straps and
signals. The flow runs on the installed ASAP7 platform, copied at run time outside the
repository.


Timing targets
--------------

==========================  ==========================================================
target                      value
==========================  ==========================================================
setup corner                SS, 0.63 V, 100 C, 5% OCV
hold corners                SS and FF
setup uncertainty           33 ps
hold uncertainty            8 ps
clock insertion             at most 350 ps
clock skew                  at most 80 ps
SLVT share                  at most 35% of cells, LVT unrestricted
==========================  ==========================================================

Synthesis maps to LVT first and uses SLVT where timing needs it. Ports are timed against
the ideal clock at the pin, so an output path also carries its launch insertion delay.

=============  ========  =================  ======================================
interface      budget    external           left inside, less uncertainty
=============  ========  =================  ======================================
``if_, op_``   35%       0.389 ns           0.689 ns
``l2_``        50%       0.556 ns           0.523 ns
``pg_``        45%       0.500 ns           0.578 ns
``ring_``      40%       4.000 ns           5.967 ns
``scan_``      50%       0.556 ns, 5.0 ns   0.523 ns in ``func``
=============  ========  =================  ======================================

With 350 ps of launch insertion, an ``l2_`` output has 0.172 ns left, so every L2 output
leaves a flip-flop at the east edge without logic after it. A ``pg_`` output has 0.228 ns
and a lookup ready 0.339 ns. The minimum input delay is 0, so each of the 492 data and
handshake inputs of the lookup, L2 and purge interfaces needs a delay of at least its capture flip-flop's insertion plus 8 ps at the fast
corner, and the hold repair adds it near the pins.

Flat timing across a hierarchy does not apply, because the block is one flat level.


Checks of the project's own
---------------------------

These targets are not measured by the sign-off command and have their own short scripts:

* starting utilization and outline
* SLVT share
* clock insertion delay and skew, including the SRAM clock pins, at every corner
* strap share of the M6 and M7 tracks
* GDS stack, no shape above M7
* a scan shift simulation through every chain
* a four-state simulation in which no control output is unknown after reset
* the placed design and the flow's settings against the floorplan and scan targets
  (utilization, keep-outs, pin sides, macro orientation, chains, routing layers)

The testbench prints ``FIGURE lookups_per_cycle`` from its sustained random-hit workload
and ``FIGURE hit_latency_cycles`` as the longest hit latency seen in each run, counted
from the acceptance cycle to the response cycle.
