Design review
=============

The plan was reviewed against the requirements before design work began, by working
concrete cases through it and recomputing its budgets. Every finding below was shown by
a failing case, and the specification was corrected for each. DR-1 to DR-11 come from the
review of the first plan, DR-12 to DR-17 from a second review of the corrected plan, DR-18 from reading the
RTL against the settled rules, DR-19 from the review of release 1.0, SG-1 to SG-5 from
the review of the plan of the 1.0 GHz speed grade (release 1.2), and MR-1 to MR-4 from the
review of the plan of the spare cells and the metal-only revision (releases 1.3 and 1.4),
and DR-20 to DR-22 from the review of release 1.4, which release 1.5 mends.
The last column names the test or run that covers the finding. Results of runs are kept
in the runs table and of the protocol models in *Protocol models*. A bench case marked
planned is not yet among the testbench's runs, and no testbench result is recorded yet.

.. list-table::
   :header-rows: 1
   :widths: 7 33 13 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A request accepted in cycle 0 responds in cycle 5, or 6 after a lost arbitration,
       but the plan counted 4 and offered the sixth cycle for an extra register stage.
     - breaks a requirement if a stage is added
     - Latency is counted from the acceptance cycle to the response cycle (5, at most 6),
       and no stage may be added.
     - latency check of the testbench on every response, bench case test=workload
       (``FIGURE hit_latency_cycles``)
   * - DR-2
     - The install of page X is written at edge t. A load to X granted at t-1 misses at
       S4 at t+2 and joins the entry, whose wake-ups have already gone, so it is never
       woken.
     - lost request (hang)
     - A finished entry takes no new waiters, and a miss that matches it gets RETRY.
     - protocol models (``make model``, and ``make model-faults`` with FIX_DR2), bench
       case (planned) that lines a miss up with the install of its page
   * - DR-3
     - Both ports hit bank 0 every cycle. The guard dropped ready for one cycle, but the
       loser still in S0 took the bank in the next cycle, so no sweep or install ran and
       ``pg_ack`` never rose.
     - hang of purge and walker
     - The guard holds both ready signals low until the waiting unit is granted, for at
       most four cycles.
     - pipeline model (``make model``, and ``make model-faults`` with FIX_DR3), bench
       case (planned) with both ports colliding on one bank during an ASID purge and a
       walk, with a watchdog
   * - DR-4
     - A page purge clears the valid bit at edge 4. A lookup accepted at edge 1 selected
       the valid bits at edge 2 and returns the old translation at edge 5, after
       ``pg_ack`` at edge 4.
     - stale translation after the acknowledge
     - ``pg_ack`` waits until every lookup that selected its valid bits at or before the
       last clear has left S4.
     - protocol models (``make model``, and ``make model-faults`` with FIX_DR4), bench
       case (planned) with lookups to the purged page in every cycle around the purge
   * - DR-5
     - Software writes a new anchor base and then a new inverted-table base. A walk
       between the two loads follows a new head through the old table and reports a
       page fault for a mapped page.
     - false page faults
     - The word crosses only on a ``control`` write, loads only while the walker is idle,
       and a base or size change empties the chain-head cache.
     - bench case (planned) that switches tables while misses are walked
   * - DR-6
     - With toggle and acknowledge both 1, the ring sends a word and the core domain is
       reset before it sees the edge. Its acknowledge resets to 0, matches the toggle,
       and the word is never loaded.
     - wrong table bases
     - Each domain's reset state crosses to the other, both hold the handshake in reset,
       the ring side then sends its whole word once, and the walker stays disabled until
       it loads.
     - bench cases (planned) resetting each domain alone in mid-transfer, with an access
       in the first cycle after each reset
   * - DR-7
     - The walker issues a read and the core domain is reset. The first anchor read after
       the reset receives the beat owed to the old read and follows a wrong chain.
     - false page faults
     - ``l2_rsp_ready`` is low in reset, and ``l2_cancel`` is high while the core domain
       is in reset, during which the L2 drops every beat owed. ``pg_cancel`` does the same
       for an owed ``pg_ack``.
     - bench case (planned) resetting the core domain with an L2 read outstanding, whose
       L2 model checks the rule
   * - DR-8
     - A ring reset after byte 2 of a frame for another node drops bytes 3 and 4, and the
       rest is decoded downstream as part of another frame. The asynchronous fall of
       ``ring_out_valid`` could also break setup at the next node.
     - writes into another core's registers
     - Frames carry a start signal and a check byte, a node acts only on complete checked
       frames and after its reset forwards nothing until the next start, and resets are
       synchronized in assertion too.
     - bench case (planned) resetting the ring domain in mid-frame
   * - DR-9
     - Hung on a leaf after the tree is built, the SRAM clock pins (50 fF a pair, about
       60 um from the nearest register) arrive 90 to 140 ps late, and the SRAM hold need
       grows to 155 to 205 ps.
     - misses skew, insertion and hold
     - The SRAM clock pins are sinks of the tree, on a branch along the south edge that
       is built before the tree and balanced by it as one sink.
     - run 007, with the clock tree check (``checks/clock_tree.sh``) on the routed
       design at both corners, SRAM clock pins included
   * - DR-10
     - With the chain-head SRAMs on the east edge above the row, only about 20 um of the
       edge opens onto the walker, room for about 200 pins against 305 L2 pins.
     - degrades margin
     - The chain-head SRAMs move to the north edge west of the walker, pins facing east,
       and the row ends flush with the east edge.
     - floorplan check in CI (``checks/floorplan_scan.tcl``, pin sides and macro
       placement), and the global route of run 007 without overflow
   * - DR-11
     - Ten way SRAMs need about 240 um of row in a 245 um wide outline at 52% and 1.5:1,
       and twelve need 273 um in 259 um.
     - cannot be placed
     - ``WAYS`` is 3 or 4 with this floorplan. Five or six ways need a new floorplan and
       a new review before RTL freeze.
     - run 001 (``WAYS`` = 4 kept at 45,046 cells), and the outline built from it in
       run 002
   * - DR-12
     - A walk that started before a purge reads the old anchor from memory and fills the
       chain-head cache after the purge has emptied it. A later walk follows that head
       and installs the purged translation.
     - stale translation after the acknowledge
     - Acceptance marks every walk stale and empties the cache in the same cycle, stale
       walks never fill the cache, and no walk can start between the two.
     - protocol models (``make model``, and ``make model-faults`` with FIX_51), bench
       case (planned) with a walk in flight across a purge
   * - DR-13
     - A core reset of 4 ``clk`` cycles falls between two ``ring_clk`` edges. The ring
       side never sees it, never resends the word, and the walker stays disabled.
     - every later miss hangs
     - The core's reset state reaches the ring side through a flag cleared only after a
       four-phase acknowledge, and the ring side then resends the whole word.
     - bench case (planned) with a short core reset between two ``ring_clk`` edges
   * - DR-14
     - Purges of unrelated pages arrive faster than a walk lasts. Each marks the walk in
       progress stale, so no walk ever installs.
     - every miss hangs
     - After a stale walk the walker repeats the miss at once, and no purge is accepted
       until the repeat has ended.
     - pipeline model (``make model``, and ``make model-faults`` with FIX_53), bench
       case (planned) with back-to-back page purges during misses, with a watchdog on
       the wake-ups
   * - DR-15
     - A store to a page whose protection forbids stores, with the change bit clear,
       makes the walker set the change bit in memory.
     - wrong change bit in memory
     - The walker sets C only when stores are allowed. At S4 a protection failure has
       priority over a clear change bit, so the replay gets PROT.
     - bench case (planned) storing to a store-protected page and checking memory and
       the status
   * - DR-16
     - A ``control`` write with purge all is pending when a second ``control`` write
       arrives. The first word is replaced or dropped and the purge all is lost.
     - lost purge or counter clear
     - Purge all and counter clear stay set until the core loads the word that carried
       them, the newest word is sent as soon as the pending handshake completes, and
       ``status`` shows busy.
     - bench case (planned) with two ``control`` writes in quick succession
   * - DR-17
     - With ``P_req_ready`` registered a cycle ahead, a port whose request is granted
       can't accept the next one in that cycle. A cycle simulation of the arbitration
       gave 1.33 lookups a cycle on random hitting addresses, against 1.5.
     - breaks a requirement (1.4 lookups a cycle)
     - ``P_req_ready = !S0_valid | S0_granted``, a function of flip-flops only in the
       same cycle.
     - bench case test=workload (``FIGURE lookups_per_cycle``)
   * - DR-18
     - An ASID purge wants every free cycle of the bank it sweeps, and the purge unit
       came before the walker. A repeated walk waiting for its set read or install in
       that bank reached the 16-cycle guard, which then held both ports' ready low until
       the sweep of that bank ended, up to about 240 cycles with no port traffic.
     - throughput loss during ASID purges
     - The purge unit and the walker take turns at a free cycle that both want.
     - bench case (planned) with an ASID purge and a walk in one bank
   * - DR-19
     - A load misses on a new page and its walk is in progress. A store to the page
       misses and joins the entry, but the walk sampled the store flag when it took the
       entry, so C is not set. The store is woken with DONE, its replay misses on the
       clear change bit, and a second walk follows. A load and then a store to a newly
       touched page is the common case, so each such page costs two walks.
     - performance (a second walk and a second miss for each such store)
     - The walk reads the entry's store flag in its match cycle, so every store whose
       miss joined before it gets C set (unless ``prot[1]`` forbids it). Made in
       release 1.1 as an ECO on release 1.0's routed database.
     - bench steps ``walk_store_join`` and ``walk_store_pairs`` (run test=walks),
       ``purge_store_repeat`` (run test=purges) and the set-bits check of the L2
       model in every run, each failing on the release 1.0 RTL (run 015); walks per
       page 2.00 before and 1.00 after
   * - SG-1
     - The strap-share check counted ceil((*w* + *s*) / *p*) tracks for each strap, 10 for
       a 0.544 um strap, which blocks 11 tracks of the 0.064 um grid. Releases 1.0 and 1.1
       read 24.9% where their straps block 27.3%, and a grid of two 0.544 um straps every
       4.352 um, which blocks 32.6% of the M6 tracks, read 29.6% and passed.
     - a grid over the 30% limit passes
     - The check counts the tracks that each strap blocks on the DEF's own track grid.
       The grade's grid is sized by that count.
     - check case ``strap_share_grid.def`` (fails at 32.6%), releases 1.0 and 1.1 at
       27.3% (run 020), own check ``strap_share`` on the grade
       (M6 29.1%, M7 29.5%, run 020)
   * - SG-2
     - The feed files of releases 1.0 and 1.1 hold the required sites snapped to release
       1.0's M7 straps, a strap of each rail every 5.12 um. The grade's M7 straps have a
       VSS strap every 3.584 um and a VDD strap every 7.168 um, so a drop run with those
       files measures the grade at a feed that differs from the required one.
     - drop measured at a feed that the chip does not provide
     - The grade has feed files of its own, generated from its own placed DEF (24 VDD and
       15 VSS points) and named by its sign-off configuration.
     - the grade's drop runs with both feeds, run 020
   * - SG-3
     - The drop with the required feed and with the two arrays swapped measures two
       phases of the chip's arrays over the block. Every other offset of the arrays stays
       unmeasured, so two phases do not show that the phase is harmless.
     - unproven drop at the chip's feed
     - The feed stays a requirement on the chip (*Integration notes*, section Power). The
       drop with the arrays swapped is measured and reported only.
     - the grade's drop run with the swapped arrays, reported in *Integration notes*
       (VDD 4.07%, which fails, and VSS 1.49%, run 020; the same on releases 1.3 and
       1.4, run 034)
   * - SG-4
     - The pin script spreads the 70 ``pg_`` pins west of the chain-head SRAMs and the
       22 ring pins east of them, and the ``l2_``, scan, clock and reset pins by the way
       row. A grade that moves the chain-head SRAMs for room therefore moves 92 pins, and
       its layout no longer fits release 1.1's place on the chip.
     - breaks the drop-in requirement
     - Macros, pins and the clock entry stay release 1.1's. Room above the row comes from
       a density band in global placement instead.
     - frozen check of the grade's sign-off (ports, pins, pin order and outline against
       release 1.1's final DEF)
   * - SG-5
     - The limits set ``cells`` = 96000 as the planned size. The sign-off lets synthesis
       hold 1.5 times that setting, so the size bar was 144,000 cells, three times the
       plan's 48,000.
     - size bar looser than intended
     - ``cells`` = 64000 in both limits files, a bar of 96,000 cells, twice the plan.
     - size check of every sign-off
   * - MR-1
     - The rule first named the handshake cycle, but a read raised at the edge that ends
       the handshake cycle is already on the port from a register in the next cycle.
       Withdrawing it would need a path from a ``pg_`` input to ``l2_req_valid``.
     - the directed test cannot tell release 1.3 from 1.4
     - The rule and the test name the purge's start cycle, the cycle after the handshake
       or the ring's start. The walker's next state is held in the handshake cycle.
     - the model's start-cycle property and its fault switch FIX_MR1 (run 025), and the
       bench's new purge steps, which fail on release 1.3 and pass on release 1.4
       (run 026)
   * - MR-2
     - A request presented before the handshake and held by ``l2_req_ready`` low would
       be masked. The walker then waits for a beat that no request owes, the stale flag
       keeps the purge unit draining, and ``pg_ack`` never comes.
     - deadlock
     - A presented request stays until it is accepted. The rule covers only a request
       not yet presented, and the model and the test hold ``l2_req_ready`` low across
       the handshake.
     - the models with L2 back-pressure and fault switch FIX_MR2 (run 025), and the
       bench's step with ``l2_req_ready`` low across the handshake (run 026)
   * - MR-3
     - Release 1.1's resynthesized patch copied 144 gates for one changed term. With
       islands near a 23 um pitch, a 20 um circle around the walker's state logic holds
       about two islands, and a revision may add no cell.
     - the revision cannot be built from spares
     - A hand-written netlist change of 17 spares, proved equal to the patched RTL.
       Islands over control logic are larger, by a weighting fixed from release 1.2's
       netlist before the fix was designed.
     - the revision's frozen check with no cell added, removed, resized or moved, its
       own equivalence proof and the sign-off's equiv check (runs 027 and 029)
   * - MR-4
     - One clocked and stitched scan flip-flop per island adds a sink for each island,
       which release 1.3's frozen clock tree forbids. Left unclocked and off the chains,
       the same flip-flops fail the floorplan check's chain item and the scan shift check.
     - a kept check fails either way
     - Spare flip-flops are tied and on no chain. The scan checks leave out a spare
       flip-flop only when every input is on its island's ties, with the reason in the
       specification. A revision that uses one clocks and stitches it.
     - both scan checks on releases 1.3 and 1.4, with a bad case where a functional
       flip-flop off the chains fails, and release 1.3's frozen check

   * - DR-20
     - A ``control`` write made while a word is pending is remembered, then
       ``anchor_base`` is written as the first step of a table switch. The remembered
       word was built from the live registers when it was sent, so the next walk read
       table B's anchor line and table A's entries. The word sent after a core reset was
       built the same way.
     - wrong translations or faults on mapped pages
     - The ring side keeps the registers of the last ``control`` write and sends them
       with every word that is not launched in the cycle after its write.
     - bench test ``crossing`` (run with ``tables``), rounds 0 to 4 for a remembered
       word and 5 to 9 for the word after a core reset, which fail on release 1.4
       (run 036)
   * - DR-21
     - A hit and an install update one set in the same cycle, bits 0110, hit on way 0,
       install into way 3. The bank applied the install after the hit, and the set's
       bits became 1000 instead of 1001, so the next victim was the way just hit.
     - wrong victim, no data fault
     - The hit's and the install's ways are marked in one step, in the bank and in the
       pipeline model.
     - bench test ``nru_meet`` (run with ``walks``), which sweeps the hit over 13 cycles
       around the install and fails on release 1.4 (run 036)
   * - DR-22
     - ``scan_en`` held at 1 at the port holds every clock gate's SE at 1, and the timer
       then passes no clock through the kit's gate. In ``shift`` 1,894 endpoints behind
       the gates were untimed, and the placed-flow check passed them because ``func``
       timed them.
     - untimed shift paths in the block and in the hand-off SDC
     - The shift SDC holds SE at 1 at the scan flip-flops and the scan-output gates only,
       and the placed-flow check fails an endpoint that any mode leaves untimed.
     - the placed-flow check in CI, with a bad case that holds the port and must fail
       (run 036), and the sign-off's shift timing of release 1.5 (run 037)

One assumption was noted without a fault. The IR-drop result rests on a 40 um supply
feed array, which the requirements do not give, so *Integration notes* state it as a
condition on the chip's supply plan.
