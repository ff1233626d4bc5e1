Jambolan-TLB interface
======================

This is what ``jambolan_tlb`` shows at its ports and registers. The block translates
the virtual addresses of two lookup ports into real addresses from a hashed translation
cache and, on a miss, walks the inverted page table in memory through the L2 port. A purge
interface removes translations, and an 8-bit register ring carries the configuration and
the error counts.

Cycles are counted on ``clk`` unless the ``ring_clk`` domain is named. "Cycle 0" is the
cycle in which a transfer is accepted (valid and ready both high), and its register
loads at the rising edge that ends cycle 0. All outputs change only at a rising edge of
their own clock. Every ready output is a function of flip-flops only and never depends
on a valid input in the same cycle.

Parameters: ``WAYS`` = 4 (3 is also legal with this floorplan), 4 KB pages, 256 sets
per bank, two banks.


Ports
-----

The reset value is the value while the domain's synchronized reset is asserted. A data
output marked "none" is not reset and is meaningful only while its valid is high.

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

==============  ===  =====  ==========  ============================================  =====
name            dir  width  clock       meaning                                       reset
==============  ===  =====  ==========  ============================================  =====
``clk``         in   1                  core clock, 900 MHz                           
``rst_n``       in   1      async       core domain reset, active low                 
``ring_clk``    in   1                  ring clock, 100 MHz, asynchronous to ``clk``  
``ring_rst_n``  in   1      async       ring domain reset, active low                 
``scan_en``     in   1      both        scan shift enable, also the test enable of
                                        every clock gate
``scan_in``     in   8      see Scan    chain inputs, bit *n* feeds chain *n*
``scan_out``    out  8      see Scan    chain outputs                                 none
==============  ===  =====  ==========  ============================================  =====

Lookup ports
~~~~~~~~~~~~

There are two identical ports, instruction fetch (``P`` = ``if``) and operand access
(``P`` = ``op``). All signals are on ``clk``.

===================  ===  =====  ================================================  =====
name                 dir  width  meaning                                           reset
===================  ===  =====  ================================================  =====
``P_req_valid``      in   1      request present
``P_req_ready``      out  1      request can be accepted this cycle                0
``P_req_va``         in   64     virtual address (page number in bits 63:12)
``P_req_asid``       in   12     address-space ID
``P_req_type``       in   2      access type, see Encodings
``P_req_id``         in   4      requester ID, returned with the response and
                                 the wake-up
``P_rsp_valid``      out  1      response present, no back-pressure                0
``P_rsp_id``         out  4      ID of the request                                 none
``P_rsp_status``     out  3      see Encodings                                     none
``P_rsp_rpn``        out  40     real page number                                  none
``P_rsp_key``        out  4      storage key                                       none
``P_rsp_prot``       out  3      protection bits                                   none
``P_rsp_seg``        out  4      segment attributes                                none
``P_wake_valid``     out  1      wake-up present, no back-pressure                 0
``P_wake_id``        out  4      ID of a request that received MISS                none
``P_wake_status``    out  2      see Encodings                                     none
===================  ===  =====  ================================================  =====

L2 memory port
~~~~~~~~~~~~~~

All signals are on ``clk``.

==================  ===  =====  =================================================  =====
name                dir  width  meaning                                            reset
==================  ===  =====  =================================================  =====
``l2_req_valid``    out  1      request present                                    0
``l2_req_ready``    in   1      L2 takes the request
``l2_req_cmd``      out  1      0 read-entry, 1 interlocked set-bits               none
``l2_req_addr``     out  40     real byte address, bits 4:0 are 0                  none
``l2_req_bits``     out  2      set-bits only: bit 0 reference, bit 1 change,      none
                                0 for a read
``l2_rsp_valid``    in   1      response beat present
``l2_rsp_ready``    out  1      block takes the beat (high whenever the core       0
                                domain is out of reset)
``l2_rsp_data``     in   256    one inverted-table entry or one anchor line
``l2_rsp_error``    in   1      the beat carries an error, data is ignored
``l2_cancel``       out  1      the core domain is in reset                        1
==================  ===  =====  =================================================  =====

Purge interface
~~~~~~~~~~~~~~~

All signals are on ``clk``.

==================  ===  =====  =================================================  =====
name                dir  width  meaning                                            reset
==================  ===  =====  =================================================  =====
``pg_req_valid``    in   1      purge present
``pg_req_ready``    out  1      purge can be accepted this cycle                   0
``pg_req_kind``     in   2      0 page, 1 ASID, 2 all, 3 treated as all
``pg_req_vpn``      in   52     virtual page number, page purge only
``pg_req_asid``     in   12     address-space ID, page and ASID purges
``pg_ack``          out  1      one-cycle pulse per accepted purge                 0
``pg_cancel``       out  1      the core domain is in reset                        1
==================  ===  =====  =================================================  =====

Register ring
~~~~~~~~~~~~~

All signals are on ``ring_clk``.

===================  ===  =====  ===============================================  =====
name                 dir  width  meaning                                          reset
===================  ===  =====  ===============================================  =====
``ring_in_valid``    in   1      byte present
``ring_in_start``    in   1      first byte of a frame
``ring_in_data``     in   8      byte
``ring_out_valid``   out  1      byte present                                     0
``ring_out_start``   out  1      first byte of a frame                            0
``ring_out_data``    out  8      byte                                             none
===================  ===  =====  ===============================================  =====


Encodings
---------

Request type
~~~~~~~~~~~~

====  ========  ==========================
code  type      forbidden when
====  ========  ==========================
0     fetch     ``prot[2]`` is 1
1     load      ``prot[0]`` is 1
2     store     ``prot[1]`` is 1
3     reserved  treated as a load
====  ========  ==========================

Response status
~~~~~~~~~~~~~~~

====  =======  ==============================================================  ================
code  name     meaning                                                         wake-up
====  =======  ==============================================================  ================
0     HIT      translation returned in ``rpn``, ``key``, ``prot``, ``seg``     none
1     MISS     queued for the walker                                           exactly one later
2     RETRY    not queued, the requester replays                               none
3     PROT     hit, but the protection bits forbid the access type             none
4-7            never produced
====  =======  ==============================================================  ================

The status is decided at S4 in this order of priority:

1. No valid way matches the tag: MISS.
2. The hit way has a parity error (either parity bit): MISS. The way is invalidated and
   the error is counted.
3. The protection bits forbid the access type: PROT.
4. The access is a store and the change bit is clear: MISS.
5. Otherwise HIT.

A MISS from any of these cases becomes RETRY when the miss queue is full and holds no
entry for the tag, or when the matching entry has already finished (see Where requests
meet). The queue makes this decision in the cycle before the response (cycle 4 for a
request accepted in cycle 0 that did not lose arbitration) from its state in that cycle,
before the edge that ends it. If more than one way matches, the lowest-numbered way is
taken. The data fields are valid for HIT and PROT and are zero for MISS and RETRY.

Wake-up status
~~~~~~~~~~~~~~

====  ==========  ============================================================================
code  name        meaning
====  ==========  ============================================================================
0     DONE        the translation was installed, a replay hits unless it was purged or evicted
1     PAGE_FAULT  the inverted table holds no matching entry
2     ERROR       an L2 error beat, the chain limit reached, or an index outside the table
3                 never produced
====  ==========  ============================================================================


Lookup port timing
------------------

A request is accepted in a cycle in which ``P_req_valid`` and ``P_req_ready`` are both
high. Its response is valid in cycle 5, or in cycle 6 when it lost bank arbitration in
its first cycle in S0. Outside a core reset every request gets exactly one response, in
the order of acceptance on its port. The responses of the two ports are independent.

``P_req_ready`` is low while the core domain is in reset, while the starvation guard is
active (see Where requests meet), and while the port's S0 register holds a request that
is not granted this cycle. Otherwise it is high, so a port that is granted every cycle
accepts a request every cycle. The request may change or be withdrawn while
``P_req_ready`` is low.

A request that received MISS gets exactly one wake-up, with its ID, when the walk for its
page ends, unless a core reset comes first. The wake-up has no fixed latency, but it is
never sent before or in the cycle of the MISS response, so it comes in the cycle after
that response at the earliest. One wake-up per port per cycle is sent. HIT, PROT and
RETRY get no wake-up.

A port may reuse a requester ID from the cycle after the HIT, PROT or RETRY response of
the request that carried it, or from the cycle after the wake-up of its MISS. An ID is
therefore never in the pipeline twice on one port, and two MISS responses never share
one waiter. The outcome of an earlier reuse is not specified.

Lookups that hit and access random pages sustain 1.5 lookups a cycle over both ports
(derived in *Jambolan-TLB specification*, section Arbitration and throughput), and at
least 1.4 is required.


L2 port protocol
----------------

A request is accepted in a cycle in which ``l2_req_valid`` and ``l2_req_ready`` are both
high, and ``l2_req_valid`` and the request fields stay unchanged until then, also when a
purge starts while the request waits. The only exception is a core reset, at which
``l2_req_valid`` falls without acceptance. A request that was not accepted was never
issued. At most one request is outstanding.

The L2 may hold ``l2_req_ready`` low for any number of cycles. The walk waits as long, and
so does a ``pg_ack`` that waits for the walk, so the L2 must accept every request in a
finite time.

Every accepted request is answered by exactly one beat. The beat comes in the cycle after
acceptance at the earliest, never in the cycle of acceptance. It is taken in a cycle in
which ``l2_rsp_valid`` and ``l2_rsp_ready`` are both high, and ``l2_rsp_ready`` is high
whenever the core domain is out of reset. ``l2_req_valid`` stays low from the acceptance of a request through the
cycle in which its beat is taken. The L2 must not send a beat when none is owed.

============  ======================================================================
command       L2 action and beat
============  ======================================================================
read-entry    return the 32 bytes at ``l2_req_addr`` (an entry or an anchor line)
set-bits      atomically set the reference bit (``l2_req_bits[0]``) and the change
              bit (``l2_req_bits[1]``) of the entry at ``l2_req_addr`` and return the
              updated entry
============  ======================================================================

A beat with ``l2_rsp_error`` high ends the walk with ERROR, and its data is ignored. The
L2 counts as one beat per request in both cases.

``l2_cancel`` is high exactly while the core domain's synchronized reset is asserted.
While it is high the L2 must drop every beat owed to the block, and after it falls the L2
must not send a beat for any request accepted before. A set-bits command accepted before
the reset may or may not have been carried out, which is harmless because it only sets
bits.


Purge interface protocol
------------------------

A purge is accepted in a cycle in which ``pg_req_valid`` and ``pg_req_ready`` are both
high. The block takes one purge at a time. ``pg_req_ready`` is high only when the core
domain is out of reset, no purge (port or ring) is in progress or loaded and waiting, and
the walker is not repeating a stale walk. It can be high in the cycle of ``pg_ack``, so
the next purge can be accepted in that cycle. The request may change or be withdrawn
while ``pg_req_ready`` is low.

=========  ===================================================================
kind       effect
=========  ===================================================================
page       invalidates every way, in the page's own bank and set, whose tag
           equals ``{pg_req_asid, pg_req_vpn}``
ASID       invalidates every valid way of both banks whose tag bits 63:52
           equal ``pg_req_asid`` (a sweep of all 256 sets)
all        invalidates every way of both banks at once
=========  ===================================================================

The cycle in which a purge is accepted is its handshake cycle, and the cycle after it is
its start cycle. A loaded purge all has no handshake on the purge port. Its handshake
cycle is the cycle in which the purge unit takes it, the first cycle in which the unit is
idle and the walker is not repeating a stale walk. That can be the cycle of a port
purge's ``pg_ack``. Every purge, of any kind, takes effect in its start cycle. It marks
every walk in progress as stale and empties the chain-head cache in that cycle, and no
L2 request is raised in it. A stale walk installs nothing and is repeated (see Where
requests meet).

No purge is accepted, and no loaded purge all is taken, in a cycle in which a core reset
is in effect, so a handshake cycle is never a reset cycle. A core reset that takes effect
in the start cycle or later drops the purge, its ``pg_ack`` and the walk, as given under
Resets. A reset of the ring domain alone changes neither cycle, because a loaded purge
all and the walker work from the core domain's loaded word.

``pg_ack`` is a one-cycle pulse, exactly one per accepted purge. It is raised only when
the sweep has finished, every lookup that selected its valid bits at or before the last
valid-bit clear of the purge has given its response, and every stale walk has ended. The
last clear of a page purge is two cycles after its set read is granted the bank, and a
lookup granted in the cycle of that clear counts as having selected its valid bits before
it. ``pg_ack`` is high no earlier than the cycle after the last of those lookups has given
its response, never in the same cycle.
From the cycle of ``pg_ack`` on, no response returns HIT or PROT from a translation that
the purge removed, unless a walk that started after the acceptance installed it again.

``pg_cancel`` is high exactly while the core domain's synchronized reset is asserted,
and ``pg_ack`` is then low. An accepted purge whose ``pg_ack`` has not been given is
dropped, and the purge network must count it as acknowledged.


Memory formats
--------------

Way word
~~~~~~~~

Each way SRAM word is 128 bits and is always written whole, with both parity bits.
Valid and not-recently-used (NRU) bits are kept in flip-flops, not in the word.

=======  ===========================================================
bits     field
=======  ===========================================================
63:0     tag ``{asid[11:0], vpn[51:0]}``
103:64   ``rpn[39:0]``
107:104  ``key[3:0]``
110:108  ``prot[2:0]``: bit 0 load, bit 1 store, bit 2 fetch forbidden
114:111  ``seg[3:0]``
115      reference (R)
116      change (C)
125:117  zero
126      result parity, the XOR of bits 126:64 is 0
127      tag parity, the XOR of bits 127 and 63:0 is 0
=======  ===========================================================

On a hit (at S3) or an install, the way's NRU bit is set, and if that would set the NRU
bits of every way of the set, the bits of the other ways are cleared instead. When a hit
and an install update one set in the same cycle, both ways' bits are set and the same
rule applies. An install rewrites the way that already holds the tag, if any, else the
lowest invalid way, else the lowest way whose NRU bit is clear. Replacement is not seen at
the ports except as a later miss. NRU bits are 0 after a core reset, and an
invalidation by a purge or a parity error leaves them unchanged.

Anchor line
~~~~~~~~~~~

The anchor line is one 256-bit beat of eight 32-bit anchor words. Anchor word *j* is in
bits 32j+31:32j.

=====  =================================
bits   field
=====  =================================
31     valid (the chain is not empty)
30:24  ignored
23:0   head index
=====  =================================

Inverted-table entry
~~~~~~~~~~~~~~~~~~~~

An entry is one 256-bit beat at ``{inv_base, 8'b0} + index * 32`` (modulo 2^40), with a
24-bit index.

========  ======================================
bits      field
========  ======================================
63:0      tag ``{asid, vpn}``
103:64    ``rpn``
107:104   ``key``
110:108   ``prot``
114:111   ``seg``
115       R
116       C
126:117   ignored
127       entry valid
151:128   next index
152       last (end of chain)
255:153   ignored
========  ======================================

Chain-head word
~~~~~~~~~~~~~~~

The chain-head cache is internal and is not seen at the ports. It is two-way with 128
sets, one way in each 128x64 SRAM, and its valid bits are flip-flops. It caches only
anchors whose valid bit is 1. An anchor read from memory as invalid leaves a cached head
for it in place. The set is anchor index bits 6:0.

=====  ============================================================
bits   field
=====  ============================================================
12:0   anchor tag (anchor index bits 19:7)
36:13  head index
37     written as 1, a matching word with this bit clear is a miss
62:38  zero
63     parity, the XOR of bits 63:0 is 0
=====  ============================================================

A fill rewrites the way that matched the anchor at its lookup, if any, else the way
after the one filled last in that set (one bit per set, not changed by hits). A parity
error in a matching word is counted as a parity error, invalidates that way and is
handled as a cache miss.


Hashes
------

Lookup hash
~~~~~~~~~~~

The lookup hash serves the lookup ports, the walker's install and the page purge. Let
``x[71:0] = {8'b0, asid[11:0], vpn[51:0]}`` and

   ``h[8:0] = x[8:0] ^ x[17:9] ^ x[26:18] ^ x[35:27] ^ x[44:36] ^ x[53:45] ^ x[62:54] ^ x[71:63]``

Then ``bank = h[0]`` and ``set = h[8:1]``. Consecutive pages alternate banks.

Anchor hash
~~~~~~~~~~~

   ``a[19:0] = vpn[19:0] ^ vpn[39:20] ^ {8'b0, vpn[51:40]} ^ {8'b0, asid[11:0]}``

The anchor index is ``a & ((1 << n) - 1)``, where *n* is the loaded ``anchor_size``, with 0
taken as 1 and values above 20 taken as 20. The anchor line is at
``{anchor_base, 8'b0} + (index >> 3) * 32`` (modulo 2^40), and the anchor word is
``index[2:0]`` of that line.


Walk
----

The walk is not seen directly at the ports, but its L2 traffic and results are.

1. The walker takes the oldest waiting miss-queue entry, only while the loaded walker
   enable is 1. Of two entries allocated in one cycle, the ``if`` entry is the older. The
   entry's store flag is set when any store is among its waiters. The walk does not
   sample it here: it reads it at the match (step 5).
2. With the chain-head cache enabled, a cached head for the anchor index is used.
   Otherwise the anchor line is read. An anchor with valid 0 ends the walk with
   PAGE_FAULT. A head read from memory is filled into the cache unless the walk is stale
   or the cache is disabled.
3. Entries are read along the chain, one read-entry each, until an entry has valid 1 and
   a matching tag or has last set. At most ``chain_limit`` entries are read (0 taken as
   1), and a last permitted read that neither matches nor ends the chain ends the walk
   with ERROR. An index at or above ``1 << inv_size`` ends it with ERROR before it is
   read.
4. A walk that started from a head in the cache and ends without a match, at the chain
   limit or at an index outside the table is walked once more from memory (anchor read,
   cache bypassed), because the cached head can be older than the table. The read count
   starts again for that pass. An end without a match after a head from memory is
   PAGE_FAULT, and the other two ends are ERROR.
5. On a match the walker sets R if it is clear, and sets C if the entry's store flag is
   set, C is clear and ``prot[1]`` is 0. A store that protection forbids never sets C. If
   a bit is needed, one set-bits command is sent to the entry. If the returned entry's tag
   or valid bit differs from the matched entry, the walk restarts from the anchor read
   with the cache bypassed, and the restart counts against ``chain_limit`` like an entry
   read. A restart that leaves no entry read still reads the anchor, and then ends with
   ERROR, or with PAGE_FAULT if the anchor is invalid.

   The match cycle is the cycle after the one in which the matching entry's beat is
   taken; in it the walker decides the set-bits command, and it reads the store flag in
   that cycle. The flag then holds every store whose miss created or joined the entry in
   an earlier cycle, that is, every store whose MISS response came in or before the match
   cycle. Such a store gets C set by this walk, unless ``prot[1]`` forbids it, and its
   replay after DONE hits. A store whose miss joins in the match cycle or later (its MISS
   response comes after the match cycle) is still woken with DONE, but finds C clear on
   replay unless another walk set it, misses again and is walked a second time. A walk
   restarted after a set-bits reply, or repeated after a purge, reads the flag again at
   its own match.
6. The walker reads the target set and writes the way word, with the way's valid and NRU
   bits set in the same cycle. The target set is read at the walker's first grant after
   the match cycle, or after the set-bits reply when one is sent, and the victim is
   chosen from that read. After a set-bits command, the way word is taken from the entry
   that it returned. The entry finishes with DONE in the cycle in which that write is
   granted. Other results finish the entry when the walk ends.

A page fault, an L2 error beat, and a chain-limit or out-of-table end are each counted.
An L2 error beat taken by a stale walk is not counted.


Register ring
-------------

Frame
~~~~~

A frame is 7 bytes, one per ``ring_clk`` cycle, with ``ring_in_valid`` high in every
byte and ``ring_in_start`` high in byte 0 only.

====  ====================================================================
byte  contents
====  ====================================================================
0     hop count
1     bit 7 write (1) or read (0), bit 6 done, bits 5:0 register address
2-5   data, least significant byte first
6     check byte, the XOR of bytes 1 to 5
====  ====================================================================

The frame ends with byte 6. Valid bytes that follow without a start belong to no frame,
and are forwarded as received and ignored. Note that the hop count is not covered by the
check byte, because every node changes it.

Forwarding
~~~~~~~~~~

The node forwards every byte one ``ring_clk`` cycle later, with its valid and start.
Byte 0 is forwarded decremented by one (modulo 256). A node that receives a hop count of
0 is addressed. It forwards byte 1 with the done bit set, and for a read it replaces
bytes 2 to 5 with the register value, sampled once for the frame, in the cycle in which
byte 2 is received. It forwards byte 6 recomputed over the bytes it sent when the
incoming check byte was good, and inverted (the recomputed value XOR 0xFF) when it was
bad, so that a bad frame stays bad.

A write takes effect in the cycle after byte 6 is received, only when the check byte is
good and all seven bytes arrived in consecutive cycles with no start after byte 0. A
frame with an idle cycle or a new start inside has no effect. The bytes after the break
are forwarded as received, and a new start begins a new frame. Bytes already forwarded
are not recalled.

After a reset of the ring domain, and while it lasts, the node forwards nothing, and it
starts forwarding with the next byte that has ``ring_in_start`` high.

Register map
~~~~~~~~~~~~

Registers are 32 bits. Bits not listed read as 0 and ignore writes. Unknown addresses
read as 0 and ignore writes, and writes to read-only registers are ignored.

=======  ===================  ======  ==========  ===========================================================
address  name                 access  reset       fields
=======  ===================  ======  ==========  ===========================================================
0x00     ``id``               RO      0x544C4201  constant
0x01     ``anchor_base``      RW      0           bits 31:0, real address bits 39:8
0x02     ``anchor_size``      RW      0           bits 4:0, log2 of the number of anchors
0x03     ``inv_base``         RW      0           bits 31:0, real address bits 39:8
0x04     ``inv_size``         RW      0           bits 4:0, log2 of the number of entries (above 24 acts as 24)
0x05     ``chain_limit``      RW      8           bits 7:0, entry reads per walk
0x06     ``control``          RW      0           bit 0 walker enable, bit 1 chain-head cache enable,
                                                  bit 2 purge all, bit 3 counter clear
0x07     ``status``           RO      see below   bit 0 busy, bit 1 core domain in reset
0x08     ``parity_errors``    RO      0           bits 15:0, way and chain-head SRAM parity errors
0x09     ``l2_errors``        RO      0           bits 15:0, L2 error beats, except those taken by a
                                                  stale walk
0x0a     ``chain_limits``     RO      0           bits 15:0, chain limit reached or index outside the table
0x0b     ``page_faults``      RO      0           bits 15:0, page faults
=======  ===================  ======  ==========  ===========================================================

Purge all and counter clear are written as 1 and read as 1 until the core domain has
loaded the word that carried them. Writing 0 to them has no effect. ``status`` bit 0 reads
1 while a word is waiting to be loaded by the core domain, including a word remembered
for sending after the pending one, and falls within 7 ``ring_clk`` cycles after the last
word has loaded. Bit 1 reads 1 from when the ring side sees a core reset until the
four-phase acknowledge of that reset has finished.

The counters are 16-bit and saturate. Two events in one cycle count as two. A counter
clear and an event in the same cycle leave the counter at 0. A ring read returns the
latest snapshot from the core domain, and an event reaches it within 1 us.


Configuration crossing
----------------------

The core domain works from a loaded copy of the configuration word: ``anchor_base``,
``anchor_size``, ``inv_base``, ``inv_size``, ``chain_limit``, walker enable, cache
enable, and the purge-all and counter-clear requests. After a core reset the loaded copy
is all 0 with a chain limit of 8, so the walker is disabled.

1. Only a write of ``control`` sends the word. Writes of the other registers change the
   ring registers but reach the core domain with the next ``control`` write, so that
   bases and sizes change together.
2. A word is held stable while it crosses. A ``control`` write while a word is pending is
   remembered, and the newest word, with the registers as they were at its ``control``
   write, is sent as soon as the pending transfer completes. Purge all and counter clear
   stay set until the word that carried them is loaded, so no request is lost. A word
   carries purge all or counter clear only when the bit was written as 1 after the word
   before it was sent.
3. The core domain loads a word only in a cycle in which the walker is idle and no
   loaded purge all is still running. The walker takes no new miss while a word is
   waiting to load, so the word loads at the latest when the walk in progress (and its
   repeat, if it went stale) ends, and a steady stream of misses can't keep a table
   switch or a purge all from loading.
4. A loaded word whose base or size differs from the previous one empties the chain-head
   cache. A loaded purge all starts a full purge (without ``pg_ack``), and a loaded
   counter clear zeroes the counters.
5. While either domain is in reset, both sides hold the handshake in its reset state.
   When both are out of reset, the ring side sends its whole word once, with the
   registers as they were at the last ``control`` write (their reset values if none was
   made since the ring reset).

Once the walker is idle and no loaded purge all runs, a word loads within 3 ``ring_clk``
cycles after its ``control`` write takes effect, a remembered word within 8 ``ring_clk``
cycles after the word before it loaded, and the whole word within 15 ``ring_clk`` cycles
after both resets have ended.


Resets
------

Each reset pin is synchronized to its own clock by two flip-flops, in assertion and in
release, so a reset takes effect at the second or third rising edge after the pin
changes and lasts as long as the pin is low plus that delay. The pin must be held low
for at least two cycles of its own clock, and the clock must run during reset. A reset
of one domain alone leaves the other running.

Core domain reset
~~~~~~~~~~~~~~~~~

==============  =========================================================================
interface       seen during and after a core reset
==============  =========================================================================
lookup ports    ``P_req_ready``, ``P_rsp_valid`` and ``P_wake_valid`` are low. Requests
                accepted before get no response or wake-up. ``P_req_ready`` is high in
                the first cycle after the reset ends, and those lookups miss. Misses wait
                in the queue until a word with walker enable 1 has been loaded.
L2 port         ``l2_req_valid`` and ``l2_rsp_ready`` are low and ``l2_cancel`` is high.
                No request is sent after the reset until the walker is enabled again.
purge           ``pg_req_ready`` and ``pg_ack`` are low and ``pg_cancel`` is high. An
                owed ``pg_ack`` is dropped. ``pg_req_ready`` is high in the first cycle
                after the reset ends.
register ring   The ring keeps forwarding and its registers keep their values. ``status``
                bit 1 reads 1. Counters keep their last snapshot, and read 0 once the
                first snapshot after the reset has crossed. After the reset the whole
                word is sent again, and ``status`` bit 0 reads 1 until it is loaded.
==============  =========================================================================

A core reset of any length that meets the minimum above is seen by the ring side,
because the core's reset state reaches it through a flag that is cleared only after a
four-phase acknowledge from the ring side.

Ring domain reset
~~~~~~~~~~~~~~~~~

==============  =========================================================================
interface       seen during and after a ring reset
==============  =========================================================================
register ring   ``ring_out_valid`` and ``ring_out_start`` are low and input bytes are
                ignored. The registers return to their reset values. After the reset the
                node forwards nothing until the next ``ring_in_start``, and a frame that
                starts in the first cycle after the reset is handled in full.
lookup ports    Unchanged. Lookups, walks and purges go on with the loaded word.
L2 port         Unchanged.
purge           Unchanged.
==============  =========================================================================

When the ring reset ends, the ring side sends its reset-value word once. The core domain
loads it when the walker is idle, which disables the walker, so later misses wait until a
``control`` write enables it again.

Both domains in reset
~~~~~~~~~~~~~~~~~~~~~

Each interface behaves as for the reset of its own domain. When both resets have ended,
the ring side sends its reset-value word once, and the walker stays disabled until a
``control`` write enables it.


Scan
----

Scan shift is entered by holding ``scan_en`` at 1, with both clocks at 100 MHz. There are
eight chains. Chain *n* runs from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 6 are
clocked by ``clk`` and are balanced within 5% of each other, and chain 7 holds the
``ring_clk`` domain. Every scan flip-flop passes its data on through its inverting
output, so a chain of *k* flip-flops delivers a shifted bit inverted when *k* is odd. The
chain lengths are recorded by the stitching step. Before stitching, ``scan_out`` is tied
low. After stitching, each ``scan_out`` is gated by ``scan_en`` and is 0 whenever
``scan_en`` is 0.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests on one resource
     - outcome
   * - both ports on one bank
     - The request that lost in the previous cycle wins. If neither lost, the port that
       did not win the bank's previous tie wins, and the flip-flop that records it
       changes only on a tie. After a core reset ``if`` wins the first tie. The loser's
       ready is low and it is granted in the next cycle, so its response comes in
       cycle 6.
   * - a port and the walker or purge unit on one bank
     - The port wins. The purge unit and the walker use bank cycles that no S0
       request wants, and take turns at a free cycle that both want (the purge unit
       first after a core reset). Once either has been refused for 16 cycles, the
       starvation guard holds both ports' ready low until that unit is granted. It is
       granted within three further cycles, so the guard keeps both ready signals low
       for at most 4 cycles. The turns go on while the guard is up, so the first free
       cycle can still go to the other unit.
   * - a lookup and an install on one set
     - A lookup that read the set before the install write misses. If its miss is
       matched in or before the cycle in which the write is granted, it joins the entry
       and is woken with DONE. If it is matched later, it gets RETRY. A lookup granted
       after the write hits.
   * - a miss and a finishing walk on one queue entry
     - A miss matched in or before the cycle in which the entry finishes joins it and
       is woken with the entry's status. A miss matched after that gets RETRY. An entry
       freed by its last wake-up can be allocated by a miss whose queue decision falls
       in the cycle of that wake-up.
   * - a purge and a walk
     - A walk in progress in the purge's start cycle is stale. This includes a walk that
       took its queue entry in the handshake cycle, and no walk takes its entry in the
       start cycle.

       No L2 request is raised in the start cycle. In the handshake cycle the walker does
       not move on to present a new request, whether an anchor read, an entry read or a
       set-bits command, so ``l2_req_valid`` is high in the start cycle only if it was
       high in the handshake cycle. Such a held walk owes nothing and ends in the start
       cycle. The hold acts on the walker's state at the edge that ends the handshake
       cycle, so ``l2_req_valid`` still depends on flip-flops only, and no ``pg_`` or
       ``ring_`` input reaches an ``l2_`` output in the same cycle.

       A request presented in the handshake cycle stays presented, unchanged, until the
       L2 accepts it, however many cycles ``l2_req_ready`` stays low. Its beat is taken
       and dropped, and the walk ends in the cycle after the beat is taken. A stale walk
       that waits for a beat ends in the same way, and one in its install steps ends at
       once.

       A stale walk fills no chain-head entry, also not from an anchor beat taken in the
       handshake cycle or the start cycle. It installs nothing and reports nothing, and in
       the cycle after it ends the walker repeats the miss from a new chain-head cache
       lookup. The repeat reads the entry's store flag at its own match (Walk, step 5), so
       a store that joined the entry before that match, also one that joined during the
       stale walk or the repeat, gets C set by the repeat. No purge is accepted until the
       repeat ends. ``pg_ack`` waits for every stale walk to end, so after a presented
       request it comes only once that request's beat has been taken, and a held walk
       adds no wait for the L2.
   * - a purge and an install write in one cycle
     - A write in the purge's handshake cycle is made. The purge reads the set later and
       clears the new way if its tag matches. A walk that would write in the start cycle
       is stale by then and writes nothing.
   * - a purge and a lookup on one page
     - A lookup that selected its valid bits at or before the clear may still hit, and
       responds before ``pg_ack``. A later lookup misses.
   * - a sweep and a new install
     - An install by a walk that started after the acceptance may be removed by an ASID
       purge that is still sweeping. The next lookup then misses.
   * - a valid-bit set and clear on one way in one cycle
     - The install's set wins over a purge or parity clear in the same cycle, because
       the clear was decided on the old contents.
   * - two ports missing on one new tag
     - Both join one new entry.
   * - two new tags, one free entry
     - ``if`` gets the entry and ``op`` gets RETRY.
   * - a ring write and a walk
     - Only a ``control`` write sends the word. It loads only while the walker is idle,
       and no walk starts while it waits. Bases and sizes change together, and a change
       empties the chain-head cache.
   * - two wake-ups owed on one port
     - One per cycle, in a free order.
   * - two purges
     - One at a time. The next is accepted in the cycle of ``pg_ack`` at the earliest.
   * - a ring purge all and a port purge
     - One at a time. A port purge in progress finishes with its ``pg_ack`` first. A
       loaded purge all keeps ``pg_req_ready`` low until it is done, and gives no
       ``pg_ack``.
   * - a counter event and a counter clear
     - The counter reads 0 after that cycle.

The purge, lookup, walk and install ordering, the wake-up order and the ID rule were
settled by model checking. The models and their counterexamples are described in
*Protocol models*.


Revisions
---------

Release 1.1 reads a miss-queue entry's store flag at the walk's match (Walk, steps 1
and 5, and the purge-and-walk row of Where requests meet). Release 1.0 sampled it when
the walk took its entry, so a store that joined a load's walk in progress was woken with
DONE, found C clear on replay, missed again and was walked a second time.

Release 1.4 raises no L2 request in a purge's start cycle (Purge interface protocol, and
the purge-and-walk row of Where requests meet). In earlier releases a walk that moved on
to an anchor read, an entry read or a set-bits command at the edge that ended the
handshake cycle presented it in the start cycle, when the walk was already stale. The
request was sent, its beat was dropped, and the L2 transfer was wasted. A request
presented before the start cycle is kept until it is accepted, as before, and ``pg_ack``
ordering and the hit latency are unchanged.

Release 1.5 sends every configuration word with the registers as they were at its
``control`` write (Configuration crossing, items 2 and 5). Earlier releases took a
remembered word, and the word sent after a reset, from the registers as they were when
it was sent, so a base, size or ``chain_limit`` written after the ``control`` write went
with it, and walks could read a mix of two tables. Release 1.5 also follows the Way word
rule when a hit and an install update one set in the same cycle. Earlier releases applied
the install after the hit, so that where the hit alone did not fill the set, the install
cleared the hit's bit and the next victim could be the way just hit.
