Jambolan-TLB specification
==========================

Jambolan-TLB translates the virtual addresses of one server core's instruction fetch
and operand access streams into real addresses. It is a hashed translation cache of two
banks with ``WAYS`` ways each, in front of a walker for the inverted page table in
memory. It is closed as one flat block, ``jambolan_tlb``, in ASAP7 with signals on M2 to
M7 and no shape above M7, at 900 MHz, and from release 1.2 on at 1.0 GHz in one layout that
serves both parts (section Speed grade of 1.0 GHz). What is seen at the ports and registers, with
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

In ``shift`` the case analysis holds ``scan_en`` at 1 at the scan flip-flops and the
gates of the scan outputs, its only loads besides the clock gates. The clock gates' SE
pins are left free, because with SE held at 1 the timer passes no clock through the
kit's gate and the registers behind it would go untimed. There is no other mode and no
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
that lost in the previous cycle wins. A tie goes to the port that did not win the bank's
previous tie, which one flip-flop per bank records and which changes only on a tie. The
loser's ready stays low and it wins in the next cycle. The purge unit and the walker use
bank cycles that no S0 request wants, and take turns at a free cycle that both want, so
that an ASID sweep, which wants every free cycle of its bank, cannot hold off the walker
until the guard stops both ports. Once either has been refused for 16 cycles, both ready
signals are held low until it has been granted, which happens within three further
cycles. S0 is empty after at most two of them, and the turns go on under the guard, so
the first free cycle can still go to the other unit. An accepted request is never delayed by them.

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
walk that started from a cached head and ends without a match, at the chain limit or
outside the table is walked once more from memory before a fault or an error is
reported, because a cached head can be older than the table. The steps and their limits are listed in
*Jambolan-TLB interface*, section Walk.

On a match whose reference bit is clear, or whose change bit is clear for a queued store
on a page that allows stores, the walker sends one interlocked set-bits command and
checks that the returned entry still has the same tag and valid bit. Otherwise it
restarts from memory. A store that protection forbids never sets the change bit, and its
replay gets PROT. From release 1.1 on, the walker reads its entry's store flag from the
miss queue in the match cycle (the entry's index is held for the whole walk), so a store
that joined the entry while the walk was in progress is counted. Release 1.0 sampled the
flag when the walk took the entry.

Before it installs, the walker reads the target set through the bank arbiter. A valid way
with the same tag is rewritten in place, else the victim is the lowest invalid way, else
the lowest way whose NRU bit is clear. The whole way word is written with both parities,
and the way's valid and NRU bits are set at the same edge.

A purge takes effect in its start cycle, the cycle after its handshake. A walk in
progress in that cycle is stale, and in the same cycle every chain-head cache valid bit
is cleared. A stale walk never fills the cache, never installs and reports no result.
When it ends, the walker repeats the same miss at once, and no purge is accepted until
the repeat has ended, so a stream of unrelated purges can't keep every walk from
installing. From release 1.4 on, the walker raises no L2 request in the start cycle. In
the handshake cycle it does not move on to present an anchor read, an entry read or a
set-bits command, so the stale walk ends at once instead of sending a read whose beat
would be dropped. A request already presented is kept until the L2 accepts it. A walk
that starts, takes an anchor beat or writes its install in the handshake or start cycle
is handled as given in *Jambolan-TLB interface*, section Where requests meet.

The walker has one L2 request outstanding at most. It takes no new miss while a
configuration word waits to load, so the word loads at the latest when the current walk
ends, and a steady stream of misses can't keep a table switch or a ring purge all from
loading.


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

The ordering of purge, lookup, walk and install was model-checked before ``tlb_purge``
and ``tlb_walker`` were written. The rules that the models settled are part of
*Jambolan-TLB interface* (sections Lookup port timing, Purge interface protocol and Where
requests meet). The models and what they leave out are described in *Protocol models*.


Register ring and crossings
---------------------------

The ring node forwards each byte one ``ring_clk`` cycle later and answers the frames
addressed to it (frame, registers and check byte in *Jambolan-TLB interface*, section
Register ring). It acts only on a complete frame with a good check byte.

The configuration crosses to ``clk`` as one word held stable under a toggle handshake
through two-flop ``tlb_sync`` stages. Only a ``control`` write sends it, so bases and
sizes change together. Purge all and counter clear stay set until the core has loaded the
word that carried them. A ``control`` write during a pending transfer is remembered, and
the newest word, with the registers as they were at its ``control`` write, is sent as
soon as that transfer completes. ``status`` bit 0 shows a waiting word. The core side
loads the word only while the walker is idle and empties the chain-head cache when a base
or size changes. Counter snapshots cross back the same way, continuously. Which word
carries purge all and counter clear, and the load latencies, are given in *Jambolan-TLB
interface*, section Configuration crossing.

Each domain's reset state also crosses to the other. The core's reset sets a flag that
is cleared only after a four-phase acknowledge from the ring side, so a core reset
shorter than a ``ring_clk`` cycle is still seen. While either side is in reset both hold
the handshake in its reset state, and when both are out of reset the ring side sends its
whole word once. The walker stays disabled until that word has loaded. Every word, the
whole word after a reset included, carries the registers as they were at the last
``control`` write, which the ring side keeps in 84 flip-flops from the cycle after each
such write (their reset values after a ring reset).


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
Each ``scan_out`` is driven by an AND gate of the chain's last flip-flop and ``scan_en``,
so the outputs stay low outside shift as in the RTL. Without it, a chain ending on a
flip-flop without reset leaves its output unknown after reset.


Clock gating
------------

Every clock gate is a ``tlb_clock_gate`` around ``ICGx1_ASAP7_75t_L``, with its test
enable on ``scan_en``. Gates serve each bank's read register, each port's request
register, the walker's L2 beat register and the ring node's register file. Everything
else runs on the free clock.


Floorplan
---------

The core area is the cell area plus the macro area, divided by the starting utilization
of 0.52, on a 1.5:1 rectangle with the long side east to west. It was first sized from an
estimate and then computed by the flow from the synthesized netlist with the same formula,
rounded to the site and row grid. At RTL freeze that gave the boxes below, and the flow now
sets them as fixed numbers (die 0 0 233.221 156.890 um, core 2.052 2.160 231.174 154.710 um),
so that a later netlist change can't move the outline. The floorplan check holds both boxes,
the 1.502:1 aspect ratio and a starting utilization of 52.1% within one point.

=============================  ===================================================
quantity                       value
=============================  ===================================================
way SRAM area                  8 x 16.72 x 84 = 11,235.8 um2
chain-head SRAM area           2 x 16.72 x 21.6 = 722.3 um2
macro area                     11,958.1 um2
cell area, estimate            5,600 um2 (planned, about 48,000 cells)
core area from the estimate    (5,600 + 11,958) / 0.52 = 33,766 um2
outline from the estimate      225 x 150 um (W = sqrt(1.5 x A), H = W / 1.5)
cell area, synthesized         6,003 um2, 44,761 cells (RTL freeze, run 012)
core, as built                 229.12 x 152.55 um, 1.502:1 east to west (run 012)
die, as built                  233.22 x 156.89 um (run 012)
starting utilization           52.1% (run 012)
=============================  ===================================================

The synthesized cell area is above the estimate, so the core is 4.1 um wider and 2.6 um
taller than planned. Runs 002 to 010 were built from earlier RTL with a core of
229.39 x 152.82 um.

Macro placement
~~~~~~~~~~~~~~~

An 84 um macro fits only once in the core height, so the eight way SRAMs form one row on
the south edge. The row stands 1.08 um above the core edge, the first row boundary at
which the SRAM pins fall on M4 tracks (run 002). The pins are on M4 along one vertical
edge, with read data at one end and clock and address at the other. Neighbouring macros
face each other across a shared pin channel and are mirrored about the x axis, so that
clock and address pins are at the south end and read-data pins at the north end, next to
the logic. The western macro of each pair is placed R180 and the eastern one MX. Bank 0
is the western four and bank 1 the eastern four. The row runs from x = 45.468 um to
231.154 um on the die (run 013). It ends flush with the east edge of the core, 0.02 um
inside it because the macros snap to the placement sites, and it starts 43.4 um from the
core's west edge, which leaves the southwest corner to the clock root, the reset synchronizers
and the scan ports.

Pairs stand back to back. The SRAM abstract obstructs M1 to M4 over the whole macro, to its
edges, so two obstructions face each other across the gap, and M4 needs 0.072 um between
metal wider than 0.024 um. The macro is 16.72 um wide, which is not a whole number of
0.054 um sites, so a pair placed from its neighbour's edge and snapped down to the site grid
lands 0.02 um plus a whole number of sites away. The gap is therefore the first such value
that holds the spacing:

===========================  ==================================================
quantity                     value
===========================  ==================================================
M4 spacing, wide metal       0.072 um
macro width                  16.72 um = 309 sites + 0.034 um
gaps on the site grid        0.02, 0.074, 0.128, ... um
back-to-back gap             0.074 um
===========================  ==================================================

The 0.02 um gap left one M4 spacing marker in each of the three gaps (runs 007 to 012).
The gap holds no routing track (a wire needs 0.072 um of spacing to each side) and no
placement site, because the rows end 1 um from each macro, so it needs no blockage of its
own. Abutting is not on the site grid.

When the gap was first widened to 0.074 um (run 011), global routing overflowed by one
track on two M4 edges 8 to 11 um above the row, at the mouth of bank 0's second pin
channel. About 400 nets leave each channel northward and turn east or west there, while
the placer filled the mouths to the same 60% as the rest of the die. Global placement
therefore sees a partial blockage of 40% density over each channel mouth, 12 um tall from
1 um above the row and 3 um wider than the channel on each side. The blockages are removed
after global placement, because the detailed placer counts the taps under them as
misplaced.

The two chain-head SRAMs stand side by side against the north edge just west of the walker,
mirrored about the y axis (MY) so that their pins face east to it. The east edge above
the row is kept for the L2 pins and registers.

Above the row, the lookup ports are planned at the west end, each bank's compare and
select logic above its own macros, the arbiter and miss queue between the banks, the
purge unit in the middle of the north side, and the walker, L2 registers, ring node and
register crossing in the northeast. Read registers and the hold buffers of the SRAM
inputs sit in the pin channels. No region guides are used. Without them the placer put
the lookup-port registers near the middle of the die and the valid and NRU bits of bank 1
west of bank 0 (run 002), and timing is met without them (run 007). The macro and pin
placement are scripts that find the macros and ports by query.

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
pin channel                           About 400 nets run north through each channel (256 read bits of
                                      the pair, 128 shared write bits, address and control). 12 um
                                      gives 333 M3 and 250 M5 tracks, so they take about 70%, and
                                      12 um is the least width.
pin channel, as built                 12.93 um (run 004). In the wider core, 12 um channels gave a
                                      181.9 um row starting 47.5 um from the west edge, so the
                                      channels were widened to bring the row to the planned length.
                                      The floorplan check holds them to 11.5 to 13.0 um.
macro row length                      8 x 16.72 + 4 channels x 12.93 + 3 gaps x 0.074 = 185.7 um
row start from the west edge          229.12 um of core less the row, 43.4 um (run 013)
height above the row                  152.82 - 1.08 - 84 = 67.7 um
west pin pitch                        300 pins on about 150 um, 0.5 um
east pin pitch                        305 pins on every fourth M4 track (0.192 um) need 58.6 um of the
                                      67.7 um above the row
ways that fit                         ``WAYS`` = 5 needs about 240 um of row in a 245 um outline, so
                                      only 3 or 4 fit this floorplan
====================================  ===============================================================

``WAYS`` sizing
~~~~~~~~~~~~~~~

``WAYS`` is 4 as planned (ten macros), and the architects accept 3 to 6. The first
synthesis was to set ``WAYS`` to 3 or 4, whichever gave the cell count nearer 48,000, and
to correct the planned size rather than pad the design if 4 still fell short. Five or six
ways need a new floorplan and a new design review before RTL freeze.

==========================  ======  =========  ==========  =========================================
build (run 001)             cells   registers  area (um2)  note
==========================  ======  =========  ==========  =========================================
``WAYS`` = 4, first RTL     44,071  8,551      17,909.4    11,958 um2 of it SRAM
``WAYS`` = 4, later RTL     45,046  8,554      18,002.8    11,958 um2 of it SRAM, placed in runs 002
                                                           to 004
``WAYS`` = 3, later RTL     42,306  7,256      14,549.2    9,146 um2 of it SRAM
==========================  ======  =========  ==========  =========================================

``WAYS`` stays at 4, the count nearer 48,000. The later build falls 6.2% short of the
48,000-cell estimate, so the planned size is corrected to the measured 45,046 cells, and
no logic is added to reach the estimate.


Clock tree
----------

The clock enters at the southwest corner, the farthest point from the walker and bank 1.
A trunk of large buffers on M6 and M7 runs from the pin to the centre of the sinks, and
the tree is built below it. A pair of SRAM clock pins is 50 fF about 60 um from the
nearest register, so a pin hung on a leaf after the tree is built would arrive 90 to
140 ps late. The SRAM clock pins are therefore sinks of the tree, on a branch along the
south edge that is balanced with the registers.

The tree builder, given every SRAM clock pin as a sink of its own, put them on leaves with
long wires and left 109.5 ps of skew at the slow corner (run 006). The flow therefore
builds the SRAM branch before the tree. One BUFx12f foot buffer at the south end of each
pin channel drives the two SRAM clock pins that face each other there, and a BUFx24 head
buffer at the west end of the row drives the four feet along the south edge. The tree
builder takes the head as one sink and balances it, counting the delay behind it. The
chain-head SRAMs are sinks of the tree itself.

The trunk and the south branch are routed on M6 and M7 at double spacing. This is a
deviation from the planned trunk, which also had double width. The width tables of M6 and M7 allow
0.032 um and then 0.16 um, so a double-width wire of 0.064 um can't be drawn there, and
the router wrote it as a taper without the extra spacing (run 006). The rule therefore
keeps the minimum width.

===================================  ========================================================
budget                               value
===================================  ========================================================
insertion delay, every corner        100 ps trunk + 200 ps below it + 50 ps reserve = 350 ps
skew, all sinks with SRAM pins       80 ps
SRAM input hold                      50 ps + 10% for the typical-only view + 8 ps uncertainty
                                     + skew = 63 ps + skew
===================================  ========================================================

The project's own clock tree check measures insertion and skew including the SRAM clock
pins, because the sign-off figures leave the macros out. On the routed design, with the
flow's extraction, it reads (run 007):

==============  ======  ======================  =========
clock           corner  arrival at the sinks    skew
==============  ======  ======================  =========
``clk``         slow    225.1 to 285.7 ps       60.6 ps
``clk``         fast    142.6 to 178.2 ps       35.6 ps
``ring_clk``    slow    105.9 to 134.6 ps       28.7 ps
``ring_clk``    fast    62.0 to 79.9 ps         17.8 ps
==============  ======  ======================  =========

Insertion stays under 350 ps and skew under 80 ps at both corners. The check counts the
early and late derates into the skew, about 29 ps of the 60.6 ps. The SRAM hold is met by
the flow's hold repair, and the worst hold into an SRAM is +10.0 ps at the fast corner
(run 007). Figures that involve the SRAM pins rest on the SRAMs' typical-only views and
are estimates. The clock checks of sign-off have not been run.


Power grid
----------

VDD and VSS use M1 and M2 rails, M5 straps running north to south over the rows and the
macros (where they meet the macros' M4 supply pins), M6 straps east to west and M7 straps
north to south. Straps take at most 30% of the M6 and M7 tracks. The grid was first drawn
at 20% of them, to leave room for the read-data return path.

The supply is taken to be fed at a 40 um array for each rail, with VDD and VSS offset by
20 um, on the M7 straps. The requirements give no feed pitch, so the IR-drop result
rests on this assumption, and *Integration notes* state it as a condition on the chip's
supply plan.

At 20% (0.544 um M6 and M7 straps at a 7.04 um pitch, M5 at 5.4 um) the placement
tool's estimate of static drop gave 24.4 mV on VSS, over the 21 mV limit (run 002). Most
of that drop is in the M6 and M7 mesh that spreads the current of each feed point, and
halving the M5 pitch alone gained only 2 to 3 mV (run 003). The grid was therefore made
denser on all three layers:

=========  ==========  ========  =================================================
layer      width       pitch     straps in one pitch
=========  ==========  ========  =================================================
M5         0.12 um     2.7 um    one VDD and one VSS
M6, M7     0.544 um    5.12 um   one VDD and one VSS
=========  ==========  ========  =================================================

A 0.544 um strap and its spacing block 11 of the 0.064 um tracks of M6 or M7, so one
pitch loses 22 of its 80 tracks, 27.5% (run 003). That is above the first 20% and under
the 30% limit. The project's strap-share check counts the tracks that each strap blocks on
the DEF's own track grid and reads 27.2% on M6 and 27.3% on M7 on the layouts of releases
1.0 and 1.1 (run 020). With a strap of each rail every 5.12 um,
every feed site lies within 2.56 um of a strap of its own rail and is moved onto it.

=================================  =================================================
item                               value
=================================  =================================================
way SRAM power                     8 x 4 mW = 32 mW (estimate)
chain-head SRAM power              2 x 1.5 mW = 3 mW (estimate)
macro power                        35 mW
total power, workload run          77.2 mW at TT (sign-off, run 013)
static IR drop limit, each rail    3% of 0.7 V = 21 mV, all at this level
static IR drop, estimate           VDD 13.1 mV, VSS 16.6 mV (run 003)
static IR drop, sign-off           VDD 12.6 mV (1.80%), VSS 20.4 mV (2.92%) (run 013)
=================================  =================================================

The estimate of run 003 is the placement tool's, at the slow corner with the flow's
default activity (71 mW with the SRAMs), and is not a sign-off figure.

The grid is drawn alike for both rails, but the feed is not. The 40 um array of each
rail starts 20 um (VDD) and 40 um (VSS) from the die's lower-left corner, so in a die of
233.2 x 156.9 um VDD has 6 x 4 = 24 feed points and VSS only 5 x 3 = 15. The VSS
column at x = 240 um and row at y = 160 um fall outside the die, which leaves no VSS
feed north of y = 120 um or east of x = 198 um. Both worst points lie at the chain-head
SRAMs on the north edge, the densest load there. The worst VSS point, (140.8, 142.2) um,
is 29 um from its nearest VSS feed (121.4, 120.0), while the worst VDD point,
(165.5, 142.6) um, is 15 um from the VDD feed at (180.3, 140.0). The drop map of
run 013 shows the same pattern over the whole die: VSS rises toward the north edge and
the east edge, where the VDD array still has its last row and column.

.. figure:: drop_map.png

   Static drop map of run 013 (VDD west, VSS east, 1 um bins, full scale 21 mV, white
   squares are feed points). Drawn by ``checks/drop_map.py`` from the sign-off solution.

The asymmetry is therefore a property of the assumed feed, not of the grid, and the grid
is left as it is. With the chip's own bump array the figures change, which is why
*Integration notes* state the feed as a condition. The VSS figure has 0.6 mV of margin.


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

Synthesis maps to LVT first and uses SLVT where timing needs it. Port delays count from
the mean clock arrival at the block's registers at each corner (from the ideal clock
before the tree is built), so a port path carries only its own register's distance from
that mean, which the skew limit bounds.

=============  ========  =================  ======================================
interface      budget    external           left inside, less uncertainty
=============  ========  =================  ======================================
``if_, op_``   35%       0.389 ns           0.689 ns
``l2_``        50%       0.556 ns           0.523 ns
``pg_``        45%       0.500 ns           0.578 ns
``ring_``      40%       4.000 ns           5.967 ns
``scan_``      50%       0.556 ns, 5.0 ns   0.523 ns in ``func``
=============  ========  =================  ======================================

The L2 budget is the tightest, so every L2 output leaves a flip-flop at the east edge
without logic after it. The minimum input delay is 0, so each of the 492 data and
handshake inputs of the lookup, L2 and purge interfaces needs a delay of at least the
time by which its capture flip-flop's clock arrives after the mean, plus 8 ps, at the fast
corner. The hold repair adds it near the pins.

Flat timing across a hierarchy does not apply, because the block is one flat level.


RTL freeze
----------

The RTL is frozen. Its last change is commit b42650a, and the freeze was declared once
the testbench met the coverage and mutant bars on it (commit 5594b33). The outline and
area below are those that the freeze fixes. A later change to the RTL needs a reason from
a report, a review or a failing test.

=============================  ===================================================
item                           value
=============================  ===================================================
RTL                            commit b42650a, ``WAYS`` = 4, ten SRAM macros
synthesized area               17,961.2 um2 with the macros (6,003.1 um2 of cells),
                               44,761 cells
core                           229.12 x 152.55 um
die                            233.22 x 156.89 um
=============================  ===================================================


Store-flag ECO (release 1.1)
----------------------------

Release 1.1 changes when the walk reads its entry's store flag (*Jambolan-TLB interface*,
section Revisions). The change is made as an ECO on release 1.0's routed database, whose
RTL and scripts stay as they are, so that ``make`` still rebuilds that database. The RTL
change is ``eco/rtl.patch`` and the test change ``eco/tb.patch``, applied to copies under
``build/eco/src`` (``make eco_sources``). In the walker the sampled flag
``u_walker.walk_store`` is removed, and the set-bits decision reads the miss queue's flag
of the entry that the walk holds. ``make gds RUN=eco`` then runs these steps:

#. Synthesis of the patched RTL, with release 1.0's script and constraints.
#. ``flow/eco_patch.py`` simulates release 1.0's final netlist and the new one on 8,192
   random patterns, with the register states, inputs and SRAM outputs shared. A register
   whose next state differs, or that read a removed register, is changed. Its fan-in cone
   in the new netlist is copied down to the nets whose value, and whose whole cone's
   values, the routed netlist already has. The removed register's place in its scan chain
   is bridged, and every gate left without a load is swept.
#. ``flow/eco.tcl`` applies the patch to release 1.0's final database, places the new
   cells between the cells that they connect, and legalizes them with every start cell
   locked and marked dont_touch, and every start net that gains no load of the new cones
   dont_touch too, so that repair buffers no start path. It repairs the new cones on
   global routes (setup margin
   30 ps, hold margin just under zero so that no start path is padded), routes the changed
   nets incrementally, repairs again on extracted wires, and fills.
#. The stock flow's final report and GDS merge run on the result (flow variant ``eco``).

The floorplan, pins, power grid and clock tree are not touched. The patch (run 015):

===============================  ==========================================================
item                             value
===============================  ==========================================================
registers changed                9: ``u_walker.state[3:0]``, ``fetch_kind[1:0]``,
                                 ``l2_req_cmd``, ``l2_req_bits[1:0]``
registers removed                1: ``u_walker.walk_store``
gates copied                     144, with the inverters for nets that the routed netlist
                                 has only inverted
gates swept                      62, the old next-state logic of the changed registers
start nets that feed the cones   151
nets of the removed cells        146
===============================  ==========================================================

The sign-off configuration ``signoff/jambolan_tlb_eco.toml`` holds the same limits, a
``[frozen]`` table that starts from release 1.0's final DEF and keeps ports, pins, pin
order, outline, clock tree and placement, and the goals below. Its ``except`` list holds
exactly the 63 removed cells, and the ECO stage stops if the patch removes any other.

==================  =====  ================================================================
goal                bound  derivation
==================  =====  ================================================================
``cells_removed``   63     the 62 swept gates and the removed register; start cells are
                           dont_touch, so repair removes none
``cells_moved``     0      start cells stay locked through every legalization
``cells_added``     288    the 144 copied gates and at most one repair buffer for each
``nets_rerouted``   660    406 nets that the patch touches (144 new, 262 start nets that
                           feed the cones or lose a removed cell's pin), one more for each
                           possible repair buffer (144), and a fifth on top for neighbours
                           that the detailed router moves
==================  =====  ================================================================


Speed grade of 1.0 GHz (release 1.2)
------------------------------------

Release 1.2 closes release 1.1's RTL a second time with ``clk`` at 1.000 ns, so that one
layout serves the 900 MHz and the 1.0 GHz parts and drops into the same place on the
chip. Outline, ports, pins, pin order, macro places and the clock entry are release 1.1's.
Synthesis, placement, clock tree, routing and the power grid are new (flow variant
``1ghz``). The RTL needs no change, because after detailed placement at 1.000 ns every
path group meets the period, the worst by +10.8 ps in the miss queue (run 019).

Timing budgets
~~~~~~~~~~~~~~

Every port keeps its share of the period, and the uncertainties stay 33 ps for setup and
8 ps for hold. At 1.000 ns the shares give:

=============  ==============  ==========  =============================
interface      share           outside     left inside, less uncertainty
=============  ==============  ==========  =============================
``if_, op_``   35%             350 ps      617 ps
``l2_``        50%             500 ps      467 ps
``pg_``        45%             450 ps      517 ps
``scan_``      50%             500 ps      467 ps in ``func``
``ring_``      40% of 10 ns    4.000 ns    5.967 ns
=============  ==============  ==========  =============================

The port budgets of the timing models keep their shares as well (65% for ``if_`` and
``op_``, 50% for ``l2_`` and 55% for ``pg_`` of ``clk``, 60% of ``ring_clk``), which are
650, 500 and 550 ps at 1.000 ns. The clock tree keeps its limits of 350 ps of insertion
delay and 80 ps of skew at every corner, SRAM clock pins included.

Threshold voltages
~~~~~~~~~~~~~~~~~~

SLVT stays limited to 35% of the cells, and LVT is unrestricted. The grade needs few SLVT
cells. After placement 2,597 of 49,442 cells (5.3%) were SLVT, put there by repair in the
miss queue's valid logic and the banks' stage-1 state (run 019). The final layout holds
1.3% SLVT cells (own check ``slvt_share``, run 020), because the repairs after the tree
and the route trade most of them back for LVT where slack allows.

Drop budget
~~~~~~~~~~~

The limit stays 3% of 0.7 V, 21 mV on each rail. The static drop follows the current,
which at one supply grows with the clock. The limits of the grade scale the SRAM
estimates by 1000/900 and round them up, and each estimate is added to the macro's own
Liberty power. The logic draws the workload's power of release 1.1 at the higher clock,
with the same activity.

======================================  ==================================================
item                                    value
======================================  ==================================================
way SRAM estimates                      8 x 4.45 mW = 35.6 mW (32 mW at 900 MHz)
chain-head SRAM estimates               2 x 1.67 mW = 3.34 mW (3 mW at 900 MHz)
logic power of the workload, 900 MHz    16.7 mW, the 77.2 mW of the sign-off less the
                                        SRAMs' 60.6 mW (release 1.1, run 018)
release 1.1's VSS drop, scaled          20.4 mV x 1000/900 = 22.7 mV
release 1.1's grid at 1.0 GHz           VDD 14.0 mV, VSS 22.6 mV (estimate, run 020)
======================================  ==================================================

Release 1.1's grid would leave VSS 1.6 mV over the limit, so the grade has a grid of its
own. Every grid estimate here comes from the placement tool's analysis, once in the
router's session and once in OpenROAD, each scaled by its own ratio to the sign-off's
drop on release 1.1's routed layout (run 020). Logic power is taken at one global
activity, which reproduces the sign-off's logic power at 900 MHz.

The drop of release 1.1's grid at 1.0 GHz was split by layer by raising each layer's
resistance by 10% in turn. The parts below, in mV of the router's estimate, add up to
97% of each drop (run 020):

======================  ======================  ======================  ======================
part                    VSS, chain-head way 0   VSS, bank 1 way 3       VDD, chain-head way 1
======================  ======================  ======================  ======================
drop                    21.5                    26.0                    13.3
M7                      9.8                     10.6                    3.4
M6                      6.4                     9.3                     5.8
M5                      2.4                     3.0                     1.8
M4 (SRAM pins) and V4   0.9                     1.0                     0.8
V5 and V6               0.8                     1.1                     0.8
M1 and M2 rails         0.5                     0.3                     0.3
======================  ======================  ======================  ======================

M6 and M7 carry three quarters of the VSS drop. About 3 mV arises within 2.5 um of the
feed points, where the current of a point spreads into the mesh, but the feed is a
requirement on the chip and stays a set of points. Vias carry about 5% of the drop.
Halving the pitch of M5 over the SRAMs alone saved 1.2 mV at the chain-head SRAM and
2.2 mV at bank 1 way 3.

Power grid of the grade
~~~~~~~~~~~~~~~~~~~~~~~

VSS has 15 feed points and VDD 24, so the grade gives VSS more of the M6 and M7 metal.
The grid is ``flow/pdn_1ghz.tcl``. It repeats the rails, the SRAM grid and the
connections of ``flow/pdn.tcl`` rather than sourcing it, because releases 1.0 and 1.1
rebuild from ``flow/pdn.tcl`` as it was signed off:

====================  ========  =========  ==========================================================
layer                 width     pitch      reason
====================  ========  =========  ==========================================================
M1, M2                0.018 um  row rails  the rows' own rails, which carry 0.5 mV of the drop
M5 over the core      0.12 um   2.7 um     unchanged, because a wider VSS strap gained only 0.7 mV for
                                           5 more points of M5 tracks over the logic
M5 over the SRAMs     0.12 um   1.35 um    keeps release 1.1's straps and adds a pair between them,
                                           which shortens the M4 path from the pin bars. Over the
                                           macros M5 holds 0.46 um of signal wire per um2 against
                                           2.36 elsewhere (release 1.1's routed layout).
M6 and M7, VSS        0.544 um  3.584 um   two VSS straps for each VDD strap give 43% more VSS metal
                                           on the two layers that carry three quarters of the VSS
                                           drop
M6 and M7, VDD        0.544 um  7.168 um   midway between two VSS straps, so each set of three straps
                                           takes 33 of 112 tracks, and VDD has 24 feed points and
                                           the margin
====================  ========  =========  ==========================================================

The VSS straps start at offsets of 2.5 um on M6 and 1.6 um on M7, and each VDD strap lies
1.792 um after a VSS strap. The M5 straps start at 0.3 um over the core and 1.0 um over
the SRAMs. The width of 0.544 um is the largest in the width tables of M6 and M7 and
blocks the fewest tracks for its metal, 11 of the 0.064 um tracks. The M6 offset of
2.5 um fits 63 straps into the core height instead of 64, which is 29.07% of the tracks
against 29.53%. The M6 to M7 vias have a cut pitch of 0.08 um, so that V6 cuts stay
48 nm apart, over the deck's 45 nm. With the SRAM M5 straps at an offset of 0.5 um the
grid generator warned of nine missing vias on a chain-head SRAM's pin bars, so the
offset is 1.0 um.

By the strap-share check's count, the grid takes 29.1% of the M6 tracks and 29.5% of the
M7 tracks at the worst cut, under the 30% limit (run 020, on release 1.0's placed
database). M5 takes 24.5% at a cut through the macro row and 16.0% above it. On the
grade's final layout the check reads 29.1% on M6 and 29.5% on M7 (run 020).

=======================  ============================  ============================
estimate, required feed  release 1.1's grid, 1.0 GHz   grade's grid, 1.0 GHz
=======================  ============================  ============================
VDD, router, OpenROAD    14.0 mV, 14.0 mV              15.6 mV, 15.6 mV
VSS, router, OpenROAD    22.6 mV, 22.6 mV              16.5 mV, 17.7 mV
=======================  ============================  ============================

The estimates put VSS at 2.4% to 2.5% and VDD at 2.2% of 0.7 V (run 020). The sign-off
gives VDD 16.0 mV (2.29%) and VSS 17.3 mV (2.47%), both at the chain-head SRAMs, with
85.6 mW of workload power at TT (run 020, and the same in the recorded sign-off of run
021).

.. figure:: drop_map_1ghz.png

   Static drop of the grade with the required feed, VDD west and VSS east, full scale
   21 mV (run 021; white squares are feed points). Drawn by ``checks/drop_map.py`` from
   the sign-off solution.

Supply feed
~~~~~~~~~~~

The grade is fed like releases 1.0 and 1.1, from a 40 um array for each rail with VDD
starting at (20, 20) um and VSS at (40, 40) um. This is a requirement on the chip's
supply plan and does not change with the grade. The points snap to the grade's own M7
straps, so the grade has feed files of its own, ``signoff/power_sources_1ghz.toml`` and
``signoff/power_sources_1ghz_swapped.toml`` with the arrays swapped, which
``signoff/power_sources.py`` writes from the grade's placed DEF. They hold 24 VDD and 15
VSS points, and no VSS site moves more than 1.8 um.

With the arrays swapped, the estimates put VDD at 27.5 mV (router) and 28.8 mV
(OpenROAD), 3.9% to 4.1%, against 23.9 mV (3.4%) on release 1.1's grid at 1.0 GHz. No
grid tried within the share limit meets 3% on both feeds, and the chosen one favours the
required feed, so the phase of the feed matters more on the grade than on release 1.1.
The sign-off drop with the swapped arrays is 28.5 mV (4.07%) on VDD, which fails, and
10.4 mV (1.49%) on VSS (run 020), and the same on releases 1.3 and 1.4 (run 034).

Changes against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

===============================  ====================================  ==========================================
item                             release 1.1                           release 1.2
===============================  ====================================  ==========================================
RTL and testbench                patched release 1.0 sources           the same
``clk`` in ``func``              1.111 ns                              1.000 ns
layout                           ECO on release 1.0's database         synthesis, placement, clock tree and
                                                                       routing anew
outline, ports, pins, pin order  release 1.0's                         release 1.1's, held by the frozen check
macros, clock entry              release 1.0's                         release 1.1's, placed by the same scripts
density above the way row        40% over the channel mouths           50% between the mouths as well (run 019)
M6 and M7 straps                 one VDD and one VSS every 5.12 um     VSS every 3.584 um, VDD every 7.168 um
M5 over the SRAMs                2.7 um                                1.35 um
hold margin of the last repair   -0.1 ps in the ECO                    10 ps (5 ps in release 1.0's flow)
SRAM power estimates             4.0 mW and 1.5 mW                     4.45 mW and 1.67 mW
feed files                       ``power_sources.toml`` and            ``power_sources_1ghz.toml`` and
                                 ``power_sources_swapped.toml``        ``power_sources_1ghz_swapped.toml``
committed views                  ``views/release_1.1/``                ``views/``
===============================  ====================================  ==========================================

The band of 50% density holds the 12 um above the way row between the pin channel mouths
during global placement. The first global route of the grade had two M2 and M4 edges one
track over capacity there, 2 to 4 um above the row, where the channels' read data spreads
east and west to the compare logic (run 019). The hold margin of the last repair is
there because the sign-off read 5.7 ps of hold at FF on the first routed layout of the
grade, 1 ps less than the flow.


Spare cells (release 1.3)
-------------------------

Release 1.3 adds islands of spare cells to release 1.2's routed layout, so that a later
logic fix changes only metal and via masks. Release 1.2's placement, clock tree and
closure stand. ``make gds RUN=spare`` runs two steps on the grade's final database:
``flow/spare_plan.py`` derives the islands from the synthesized netlist, the routed
netlist and the final DEF, and ``flow/spare.tcl`` places them.

Count and mix
~~~~~~~~~~~~~

The spares are 1.5% of the 45,180 logic cells of the synthesized netlist, 678 cells. Their
mix follows the netlist's use of each function, with one cell of each function in every
island. Every island also holds one tie-high and one tie-low cell.

============  ===============================  ==================  =========  ======
function      netlist cells counted            spare cells         drive      count
============  ===============================  ==================  =========  ======
NAND          NAND, AND (3,624)                NAND2x1             x1         85
NOR           NOR, OR (3,380)                  NOR2x1              x1         72
inverter      INV (9,251)                      INVx2               x2         114
buffer        BUF, HB (183)                    BUFx4               x4         54
AOI/OAI       AOI, OAI, AO, OA (19,202)        AOI21x1, OAI21x1,   x1         189
                                               AOI22x1, OAI22x1
XOR/XNOR      XOR, XNOR (726)                  XOR2x1, XNOR2x1     x1         54
flip-flop     SDFH (8,555)                     SDFHx1              x1         110
tie           one pair an island               TIEHIx1, TIELOx1               108
============  ===============================  ==================  =========  ======

Two-input inverting gates build every function that the netlist's AND, OR, AND-OR and
OR-AND gates implement, and take the fewest tracks to rewire. The buffers are x4 so that
one spare can drive a wire of about 100 um, such as one from the purge pins on the north
edge to the walker. The inverters are x2 because a fix often needs an inverted copy of a
net that already has loads. All spares are LVT, the flavour of most of the logic.

Islands
~~~~~~~

The core is divided into 10 by 7 squares of 22.91 by 21.79 um. A square that is at
least half free of macros (and their 1 um keep-outs) gets an island at its free centroid.
Squares that macros cover for the most part, those over the way row, are joined two by
two down their column, so that a pin channel between macros gets an island at about every
second square, and islands nearer than half a pitch are joined. Islands are then added at
the farthest logic cell until every logic cell lies within 20 um of an island. This gives
54 islands, eight of them added in the pin channels and at their south ends, where the
SRAM input buffers sit. The farthest logic cell lies 17.6 um from its island, and 99% lie
within 15.5 um (``build/flow/results/asap7/jambolan_tlb/spare/spare_plan.txt``).

An island's size grows with the cells around it, and a control cell counts three times.
Control cells are the registers of at most 16 bits in the walker, the purge unit, the miss
queue, the lookup ports and the arbiter (their states, valid bits, counters and IDs, but
not their tags, addresses or data), and the gates of the six logic levels in front of
their data inputs, 6,000 cells in all. Each island gets seven cells, one of each
function, and the other 300 spares are shared out by weight. Islands over the walker and
purge unit, the ports and the miss queue hold 20 to 31 spares, islands over the way row
seven or eight. The weighting was fixed from release 1.2's netlist before any fix was
designed.

Connections
~~~~~~~~~~~

Every spare input is tied through its own island's tie cells: NAND inputs to the tie-high
net ``spare_N_high``, every other input, the flip-flops' clock, data, scan enable and scan
input included, to the tie-low net ``spare_N_low``. Spare outputs stay open. The spare
flip-flops are therefore on no clock net and on no scan chain, and release 1.2's clock
tree and chains are unchanged. A revision that uses a spare flip-flop connects it to a
clock leaf and stitches it into a chain, and it then counts as functional. Cells are named
``spare_N_FUNCTION_K`` and ``spare_N_tie_hi`` or ``spare_N_tie_lo``, N being the island.

Insertion
~~~~~~~~~

``flow/spare.tcl`` opens the grade's final database, removes the fill cells within 4 um
of each island's centre, creates the island's cells at its centre, ties them, and
legalizes with every other cell locked, so that only spares move, into the freed sites.
The farthest spare lies 3.7 um from its island's centre. The spares are then fixed and
marked dont_touch, with their tie nets, so that no later repair or resize touches them.
The tie nets are routed incrementally and the rows refilled. The stage stops if any cell
of release 1.2 other than fill moved or was removed.

The sign-off configuration ``signoff/jambolan_tlb_1ghz_spare.toml`` keeps ports, pins,
pin order, outline, placement and clock tree against release 1.2's final DEF, with
``cells_moved`` and ``cells_resized`` at 0 and ``cells_added`` at most 786, the spares and
tie cells. The clock-tree item counts every added flip-flop as a change, so its
``except`` list names the spare flip-flops (``spare_*_flip_flop_*``), which are on no
clock net. The fill that gave way is not counted by the placement item.

The floorplan and scan check judges the islands: their number, the reach of 20 um, the
ties (every spare input on its own island's tie cells), the open outputs (no spare output
and no tie net with a load outside its island) and the fixed placement of every spare.
Its chain item and the scan shift check leave out a spare flip-flop only when every
input is on a tie cell and it is on no chain, because such a flip-flop holds no state
that the block uses. A functional flip-flop off the chains still fails both checks.


Metal-only revision (release 1.4)
---------------------------------

Release 1.4 changes one rule of the walk, in *Jambolan-TLB interface*, section Purge
interface protocol and the purge-and-walk row of Where requests meet: in a purge's start
cycle the walker raises no new L2 request. It is made from release 1.3's spares and new
wiring alone, on release 1.3's routed database, so that only metal and via masks change.

RTL
~~~

``eco/rtl_metal.patch`` applies to release 1.1's patched sources (``make metal_sources``
copies them to ``build/metal/src`` and applies it). The purge unit gives the walker
``purge_starting``, its handshake term (``port_accept || ring_start``), and the walker's
three moves into S_L2_REQUEST (from S_ANCHOR, S_ENTRY and S_CHECK) take
``purge_starting ? state : S_L2_REQUEST``. The hold acts on the state register, so
``l2_req_valid`` stays a decode of flip-flops. The testbench's new steps are
``eco/tb_metal.patch`` on top of ``eco/tb.patch``. ``eco/design_metal.json`` names these
sources and the twelve bench runs of release 1.1.

Netlist change
~~~~~~~~~~~~~~

The change is written by hand in ``flow/metal.tcl`` and not resynthesized, because a
copied cone would need more cells than the islands near the walker hold. The purge unit's
state goes to START (2'b01) exactly in a handshake cycle, so ``purge_starting`` is that
decode of the purge state register's next state. The walker's next state is S_L2_REQUEST
(4'b0110) exactly when it moves into that state or waits in it. It is never 4'b111x, and
it is 4'b0111 only from S_L2_REQUEST or S_L2_WAIT, whose bits 1 and 2 are 1 and bits 0
and 3 are 0. With ``s`` the purge's START decode, ``n`` the walker's old next state and
``q`` its state, the new next state is therefore

================  ==============================================
bit               new next state
================  ==============================================
1                 ``n1 & !(s & n2 & !q1)``
2                 ``n2 & !(s & n1 & !q2)``
0                 ``n0 | (s & n1 & n2 & q0)``
3                 ``n3 | (s & n1 & n2 & q3)``
================  ==============================================

which equals ``hold ? q : n`` with ``hold = s & (n == 4'b0110)`` for every state. Bits 1
and 2 carry the late path from ``l2_req_ready`` through the old next-state logic, so their
last gate is an AOI21 that takes the other bit directly. The change uses 17 spares: nine
inverters, four NAND2, one NOR2, two AOI21 and two OAI21. A first version with 14 spares,
which decoded ``n == 4'b0110`` and then muxed every bit, put five gates on that late path
and left 2.6 ps of setup in the flow's estimate (run 027).

``flow/spare.tcl`` and ``flow/metal.tcl`` repeat the opening lines and the incremental
route of ``flow/eco.tcl``. That script stays as release 1.1 was signed off, because a
change to it reruns its stage, and each of the three stays a plain sequence of the
router's commands.

Every spare that the script takes leaves its tie net and loses dont_touch. The script
takes the nearest free spare of each master to the mean place of ``u_walker.state``, in
the order of the critical path. The new nets, the state registers' old next-state nets
and output nets, the purge state's next-state nets and the tie nets that lost a load have
their wires destroyed, and the router routes them incrementally. No cell is created,
removed, moved or resized, and the fill stays.

Sign-off
~~~~~~~~

``signoff/jambolan_tlb_1ghz_metal.toml`` keeps base_layers, ports, pins, pin order and
outline against release 1.3's final DEF, with ``cells_added``, ``cells_removed``,
``cells_resized`` and ``cells_moved`` at 0. ``nets_rerouted`` is bounded at 64: the 17 new
nets and the 15 start nets that the spares join or leave, and as many again for neighbours
that the router moves. Its ``files.synth`` is the netlist synthesized from the revision's
RTL (``make synth RUN=metal``), to which the command's equivalence check compares the
final netlist. The floorplan and scan check counts the used spares (17): each has no tied
input and drives a load.

Next metal-only fix
~~~~~~~~~~~~~~~~~~~

A block owner makes the next fix in the same steps:

#. Write the rule in the interface specification, and update and run the protocol model
   when the rule touches the purge, walk, lookup or install ordering.
#. Write the RTL as a patch on the sources of the last release, and the bench's new steps
   as a patch of their own. Show that the steps fail on the last release and pass on the
   patch.
#. Synthesize the patched RTL in a flow variant of its own, for the equivalence proofs.
#. Write the netlist change by hand as a script on the last routed database: find the
   registers and nets by query, take free spares nearest first, disconnect them from their
   ties, connect them, destroy the wires of every touched net and route incrementally.
   Prefer forms where a late signal passes one gate.
#. Prove the final netlist equal to the patched RTL (``make equiv_final``), and check that
   the last release's netlist is not proved equal to it.
#. Sign off with ``[frozen]`` base_layers against the last release's final DEF and
   ``cells_*`` at 0. A spare flip-flop that the fix uses must be connected to a clock leaf
   and stitched into a chain.


Release 1.5
-----------

Release 1.5 mends three faults of release 1.4 (review table, DR-20 to DR-22): the kept
registers of the configuration word, the NRU marking of a hit and an install that meet in
one set, and the shift constraints of the clock gates. The kept word needs 84 flip-flops
and a multiplexer for each, which the spare islands cannot give, so release 1.5 is a new
layout and not a metal-only fix.

* RTL: ``eco/rtl_respin.patch`` on release 1.4's patched sources, and the bench's tests
  ``crossing`` and ``nru_meet`` in ``eco/tb_respin.patch``, which fail on release 1.4's
  RTL and pass on release 1.5's (run 036).
* Layout: the grade's flow and settings from synthesis at 1.000 ns (flow variant
  ``respin``), then release 1.3's spare plan and spare stage on its routed database
  (variant ``respin_spare``). The islands follow from the same rules, so there are again
  54, with 1.5% of the synthesized logic cells.
* Footprint: ports, pins, pin order, outline and the ten macros' places are release
  1.4's. ``signoff/jambolan_tlb_1ghz_respin.toml`` holds them frozen against
  ``views/release_1.4/jambolan_tlb_footprint.def``, which ``flow/footprint_def.py`` writes
  from release 1.4's final DEF and which holds only the die, rows, tracks, macros and
  pins. The grade's grid script is the same, and the abstract that the flow writes is
  byte-equal to release 1.4's.

Release 1.4's ECO, spare and metal stages are not part of release 1.5's build. They stay
in the tree with the configurations of releases 1.0 to 1.4.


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

The workload figure counts the hits that respond in 3000 ``clk`` cycles, from 100 cycles
after its 128 pages are installed. A cycle with both S0 requests on one bank grants one
lookup instead of two (section Arbitration and throughput), so with a given RTL the
figure follows from the random stream of requests. That stream is set by the seed
(``+seed``, 0x12345678 when none is given, as in the sign-off run) and also by the
period of ``clk`` (``+period_ns``, which the sign-off takes from the design
description), because ``ring_clk`` stays at 10 ns and one generator serves the drivers
of both clocks. The resets and the configuration before the workload take 70
``ring_clk`` cycles, which are 637 ``clk`` cycles at 1.111 ns and 708 at 1.000 ns, and
the ring driver draws once in every idle ``ring_clk`` cycle. The same seed therefore
gives other pages, another split of them between the banks and other requests at each
period. A split away from 64 and 64 raises the share of same-bank cycles. Over seeds 1
to 20 the figure lay between 1.47 and 1.51 at 1.111 ns and between 1.45 and 1.52 at
1.000 ns, with a mean of 1.49 at both (run 024), so two single runs at different periods
can differ by a few hundredths with the same RTL.
