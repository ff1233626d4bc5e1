Protocol models
===============

The ordering of lookups, purges, walks and installs in ``jambolan_tlb`` is
checked with two Murphi models before ``tlb_purge`` and ``tlb_walker`` are
written in RTL. ``model/tlb_messages.m`` holds the messages exchanged between
the lookup ports, the block, the walker, the L2 memory and the purge network.
``model/tlb_pipeline.m`` holds the lookup pipeline cycle by cycle, with the
walker, the miss queue, the chain-head cache and the purge unit that read and
write its state. Both are checked with Rumur (Debian package ``rumur``,
version 2025.02.02) and are built at the smallest size at which requests
collide: two ports, one set of two ways, two pages X and Y that share one
anchor chain, two miss-queue entries and one chain-head cache entry.

The inverted table in memory is the same in both models. The anchor points to
the entry of X, whose next index is the entry of Y, which ends the chain.
Another core can unlink X by pointing the anchor at Y, and then purges X.
The entry of X keeps its tag and valid bit after the unlink, as a table does
whose slot has not yet been reused, so a walk that still holds the old head
finds X. A translation of X counts as purged from the acceptance of the
first page purge of X after the unlink.

Running the models
------------------

``make model`` builds both models under ``build/model/`` and checks the fixed
design. ``make model-faults`` builds one copy of a model for each fault
switch, with that switch set to false, and passes only if every copy fails
on the property that the switch is about. A copy that does not build, runs
past the time limit, passes, or fails on another property fails the target.
Both targets stop with a message when ``rumur`` is not installed. The
generated C is compiled with ``-O2 -mcx16``, each checker runs with 4 threads
and a limit of 300 s (``MODEL_THREADS``, ``MODEL_TIMEOUT``).

Results of ``make model`` and ``make model-faults`` on the models as they
stand in this tree (wall times on the build machine, with 4 threads):

============================  =============  ===========  ====================================================
run                           states         wall time    result
============================  =============  ===========  ====================================================
``tlb_messages``              1,225,285      16 s         no error found
``tlb_pipeline``              2,379,202      65 s         no error found
``tlb_messages``, FIX_DR2     5,709          0 s          fails "every owed wake-up is recorded"
``tlb_messages``, FIX_DR4     110,155        1 s          fails "hit on a purged translation after pg_ack"
``tlb_messages``, FIX_51      17,989         0 s          fails "walker installs a purged translation"
``tlb_pipeline``, FIX_DR2     183,034        2 s          fails "every owed wake-up is recorded once"
``tlb_pipeline``, FIX_DR3     77,848         1 s          fails "walker and purge are granted within the guard bound"
``tlb_pipeline``, FIX_DR4     561,460        16 s         fails "hit on a purged translation after pg_ack"
``tlb_pipeline``, FIX_51      1,461,879      38 s         fails "walker installs a purged translation"
``tlb_pipeline``, FIX_53      588,502        15 s         fails "a miss is made stale by one purge at most"
============================  =============  ===========  ====================================================

The state counts of a failing run change from run to run, because the
threads stop at the first error they meet. The traces summarised below come
from single-threaded runs of the same fault copies, which give the shortest
counterexample.

Message model
-------------

Every unit is a set of rules that fire in any order, and every channel holds
at most one message. A port sends a lookup and waits for its response, and
after a MISS it waits for its wake-up. The block selects the valid bits of a
lookup in one step and retires it in a later step, which gives the response
and enters a miss into the queue. The walker takes a waiting entry, looks up
the chain-head cache and then reads the anchor and the entries from L2 with
read-entry and interlocked set-bits commands, one outstanding at a time. The
L2 answers a request in one step and the walker takes the beat in a later
step, so a beat can be read before an unlink and taken after the purge that
follows it. The purge network sends one page purge at a time, of X or Y, and
takes ``pg_ack``. The other core unlinks X once and frees the slot of X once
the purge of X has been acknowledged. The port and network traffic is not
bounded.

A message that its receiver does not expect stops the check: a response or a
wake-up to a port that does not wait for one, a beat to an idle walker or of
the wrong command, ``pg_ack`` with no purge outstanding, and a second L2
request while one is outstanding. The model also checks:

* no port takes a HIT on X after ``pg_ack`` of the purge of X,
* the walker never installs X once that purge has been accepted,
* no way holds X after that ``pg_ack``,
* every port that waits for a wake-up is a waiter of exactly one entry or has
  its wake-up in flight, and no page is held twice in the ways or the queue,
* from every state, a state can be reached in which every port, the purge
  network, the queue and the walker are idle (Rumur liveness), and no state is
  stuck (Rumur's stuttering deadlock check).

The model leaves out NRU bits (the set never needs a victim), the chain
limit, L2 error beats and resets.

Pipeline model
--------------

One rule is one clock edge. Its parameters are the inputs of the cycle before
the edge: a lookup of page X or none on each port (offered only while the
port's ready is high), a page purge of X or Y or none (offered only while
``pg_req_ready`` is high), the unlink of X by the other core, and whether the
L2 returns the beat of the walker's outstanding read. Every register is
updated from the values before the edge.

=========  ==================================================================
edge       work in the model
=========  ==================================================================
S0         request loads, ``lost`` set when the bank goes to the other port
S1         bank grant; the valid bits and way words of the set are sampled
S2, S3     result carried; the NRU bit of the hit way is set on entry to S3
S4         status from the queue state before the edge, miss enters the queue
=========  ==================================================================

The bank arbiter gives the bank to the S0 request that lost before, else
alternates on a tie, and gives cycles that no S0 request wants to the purge
unit and then to the walker. The starvation guard counts the refused cycles
of each. The walker takes the oldest waiting entry, looks up the chain-head
cache in the same edge, reads the anchor and entries from L2, and installs in
three steps: a set read through the arbiter, two edges to its compare, and a
whole-word write through the arbiter that sets the valid and NRU bits. A page
purge reads its set through the arbiter, clears the matching valid bits two
edges later, and then waits for the lookups that sampled valid bits at or
before that edge to leave S4 and for the stale walk to end. The chain-head
cache is one valid bit and one head index.

Size and cuts, each set by a constant in the model:

* lookups name page X only (``LOOKUP_PAGES`` 1). Page Y is in the chain and
  can be purged. With lookups of both pages the check had not finished after
  283 s and 14.8 million states, so it was cut. As a result the NRU bits are
  updated but never pick a victim, because X always finds its own way or an
  invalid one.
* the guard counts 4 cycles instead of 16 (``GUARD``). The bound on the grant
  after the guard (``GRANT_BOUND`` 2) does not depend on the count.
* a port owes at most two wake-ups (``NUM_IDS`` 2). The requester ID is bound
  when a MISS leaves S4, which stands for a port that always has a free ID at
  issue, so a port can present a lookup every cycle. Paths in which a third
  wake-up would be owed on one port are cut by an assumption.

The checks are the same data, install and wake-up properties as in the
message model, with a wake-up to a requester that does not wait for one as an
error, and two progress bounds:

* the walker and the purge unit are each refused the bank on at most
  ``GUARD`` + 2 consecutive cycles,
* a miss is made stale by one purge at most (the walker counts the stale ends
  of the miss it holds).

A liveness property like the message model's was tried on the pipeline model
and did not finish within 290 s, so it was removed. Rumur's deadlock check
finds nothing to report there, because the clock rule is always enabled, so
deadlock in this model is covered only by the two progress bounds and the
wake-up invariant.

Fault switches
--------------

Each switch is a boolean constant in the model that is true in the fixed
design. Set to false, it gives the behaviour that the plan had before the
fix.

===========  ==========================================================  =====================
switch       behaviour when false                                        models
===========  ==========================================================  =====================
FIX_DR2      a miss that matches a FINISHED entry is answered MISS and   both
             is recorded nowhere, as the waiters were already handed to
             the wake-up sender
FIX_DR3      the guard holds the ready signals low for one cycle         pipeline
FIX_DR4      ``pg_ack`` rises in the edge of the last valid-bit clear    both
FIX_51       a stale walk fills the chain-head cache, and a walk that    both (message model:
             starts in the cycle of the acceptance is not stale          the fill only)
FIX_53       purges are accepted while the walker repeats a stale walk   pipeline
===========  ==========================================================  =====================

Counterexamples and testbench cases
-----------------------------------

Cycles in the testbench cases are numbered from the cycle in which the first
lookup is accepted (cycle 0), so its response is valid in cycle 5. The table
in memory is as above, held by the testbench's L2 model: anchor to entry X,
entry X to entry Y, entry Y last. The L2 model answers a read in the cycle
after the request in these cases. With another latency, the cycles of the
later lookups and purges shift by the same amount, so every case sweeps the
cycle of its last request over a window and checks each run.

Late miss into a finished entry (FIX_DR2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Pipeline trace, 9 edges. Lookup A of X is accepted in cycle 0 and leaves S4
with MISS in cycle 5, and the walker takes it. Lookup B of X is accepted in
cycle 4. The other core unlinks X, the walk reads the anchor (head Y) and
entry Y and ends with a page fault at the end of cycle 7, while B is in S3.
B reaches S4 in cycle 9 and matches the FINISHED entry. With the fault it is
answered MISS and no wake-up is ever sent for it. The message model finds
the same case in 13 steps.

Testbench case: ``op`` lookup A (ID 1) of X in cycle 0, ``op`` lookup B (ID 2)
of X in cycle 4, the anchor changed to point at Y before the walker's anchor
read. Expected: A gets MISS and then one wake-up with PAGE_FAULT, B gets
RETRY in cycle 9 and no wake-up. The case is repeated with the table left
unchanged, so the walk ends with its install write (the case given for DR-2 in the design
review), and with B swept from cycle 1 to the cycle of A's wake-up. Every B
must get HIT, RETRY, or MISS and then exactly one wake-up.

Bank starvation under colliding lookups (FIX_DR3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Pipeline trace, 8 edges. A page purge is accepted in the first cycle and
wants the bank from then on. The ports keep S0 busy so that the bank is never
free. When the count reaches the guard, the ready signals drop for one cycle.
The two waiting requests collide, the port that loses still holds S0 and
takes the bank in the next cycle, and its port accepts a new lookup in that
same cycle. The purge is refused for the seventh time in a row, past
``GUARD`` + 2.

Testbench case: both ports present lookups to one bank in every cycle (pages
whose hash gives the same bank, IDs rotated), and a page purge is accepted in
cycle 0. Expected: both ready signals go low after the purge has been refused
the bank for 16 cycles and stay low for at most 3 cycles, and ``pg_ack`` is
high at most 6 cycles after the last of those cycles, two to the clear and
four for the lookups in S1 to S4 to leave. The same is repeated with a miss whose walk is ready to install, with
a watchdog on its wake-up.

Stale hit after the acknowledge (FIX_DR4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Pipeline trace, 16 edges. Lookup A of X misses, the walk installs X with its
write at the end of cycle 11, and lookup B of X is accepted in that cycle.
The other core unlinks X and the purge of X is accepted in cycle 12, while B
is granted and samples the valid bit of X. The purge reads the set in
cycle 13 and clears the valid bit at the end of cycle 15. With the fault
``pg_ack`` is high in cycle 16, the same cycle in which B returns HIT for X.
The fixed design holds ``pg_ack`` to cycle 17. The message model shows the
same fault in 19 steps, with the HIT taken by the port after the
acknowledge.

Testbench case: install X through a miss, change the anchor to point at Y,
and present a page purge of X in cycle P. Issue lookups of X on both ports in
every cycle from P - 4 to P + 4. Expected: no HIT for X in the cycle of
``pg_ack`` or later, and each lookup of X accepted after ``pg_ack`` ends with
a wake-up of PAGE_FAULT.

Purged translation brought back through the chain-head cache (FIX_51)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Message trace, 13 steps. A walk of X sends its anchor read and the L2 answers
with head X. The other core unlinks X, and the purge of X is accepted and
marks the walk stale before the walker takes the beat. With the fault the
stale walk fills the cache with head X, is repeated at once, finds the entry
of X through the cached head and installs X.

Pipeline trace, 20 edges. The first walk of X fills the cache with head X
and installs X. Lookup B of X, accepted in cycle 9, sampled the set before
the install and gets its MISS in cycle 14, after the first entry was freed,
so it allocates a new entry. The anchor is changed to Y, and the walker takes
B's entry in the edge in which the purge of X is accepted (end of cycle 14).
With the fault this walk is not stale, reads the head X from the cache before
the clear, and writes X at the end of cycle 19, after ``pg_ack`` in
cycle 18.
The pipeline model reads memory when the beat arrives, so it cannot show the
stale fill. The message model shows it.

Testbench cases:

* stale fill: a lookup of X misses, and the L2 model answers the walker's
  anchor read with head X but holds the beat. The anchor is then changed to
  Y, a page purge of X is accepted, and the beat is released. After
  ``pg_ack``, a lookup of X must miss, its walk must start with an anchor
  read (not a read of the entry of X on ``l2_req_addr``), and its wake-up must
  be PAGE_FAULT.
* walk start in the acceptance cycle: lookup A of X in cycle 0 installs X and
  leaves head X in the cache. Lookup B of X is accepted in cycle 9, so that it
  gets MISS in cycle 14 with a new entry. The anchor is changed to Y and a
  page purge of X is presented, swept over cycles 12 to 16. Expected in
  every run: B's wake-up is PAGE_FAULT and no HIT for X follows ``pg_ack``.

Livelock of a miss under a stream of purges (FIX_53)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Pipeline trace, 11 edges. Lookup A of X misses in cycle 5. The walker takes
it in the edge in which a page purge is accepted, so the walk is stale. The
walk ends with its anchor beat and is repeated, and ``pg_ack`` rises in the
same edge. With the fault, the next purge is accepted in the next cycle and
makes the repeat stale as well. After the second acceptance the walker and
the purge unit are in the same states as after the first, apart from the
count and the repeat flag, so a purge offered at every acknowledge keeps the
miss from ever finishing.

Testbench case: lookup A of X misses, and ``pg_req_valid`` is held high with
page purges of Y from cycle 5 on, each new purge presented in the cycle after
the previous ``pg_ack``. Expected: ``pg_req_ready`` is low from the end of
the stale walk to the end of its repeat, and A gets its wake-up with DONE.
A watchdog of 200 cycles on the wake-up stops the run otherwise.

Other results
-------------

The first run of the message model failed on a wake-up that overtook the MISS
response of the same port. The rule was then added that a wake-up is sent
only after the response has been delivered. The pipeline model meets it
because the wake-up is sent no earlier than the edge after the MISS enters
the entry.

Two variants of the fixed pipeline model were run once to test single parts
of the fix:

==========================================================  ===================================  ========================
variant                                                     result                               states
==========================================================  ===================================  ========================
``GRANT_BOUND`` 1                                           fails the guard bound                23,296
a walk that starts in the acceptance cycle is not stale     fails "walker installs a purged      1,951,743
                                                            translation"
fill allowed in the cycle of an acceptance                  no error found                       2,379,202
==========================================================  ===================================  ========================

The third variant passes only because the pipeline model reads memory at the
beat. A beat read by the L2 before the unlink can arrive in the acceptance
cycle, so the fill is still suppressed in that cycle.

Rules settled by the models
---------------------------

These rules were not stated by the plan. The models hold them and pass.

#. A walk that takes its queue entry in the cycle in which a purge is
   accepted is marked stale like a walk already in progress. Without this
   rule it reads the chain-head cache before the clear and can install a
   purged translation.
#. A purge accepted in the cycle of an anchor beat suppresses the chain-head
   cache fill from that beat, and the walk is stale from that cycle.
#. A stale walk issues no further L2 read. It ends when its outstanding read
   returns, dropping the beat, or at once when it is in its install steps. It
   never reports a status, and it is repeated from a new chain-head cache
   lookup in the same cycle.
#. A purge accepted in the cycle of an install write does not stop the write.
   The purge reads its set later and clears the new way if it matches.
#. The last valid-bit clear of a page purge is two cycles after its set read
   is granted. Lookups granted in the cycle of the clear count as having
   selected their valid bits before it.
#. ``pg_ack`` is high no earlier than the cycle after the last of those
   lookups was in S4, never in the same cycle. A purge can be accepted in the
   cycle in which ``pg_ack`` is high.
#. The S4 status of a miss uses the miss-queue state before the edge. A miss
   that leaves S4 in the cycle in which its entry's install is written joins
   the entry and gets a wake-up. One cycle later it gets RETRY.
#. A wake-up is sent no earlier than the cycle after the MISS response of the
   same request.
#. A port reuses a requester ID only after its HIT, PROT or RETRY response,
   or after the wake-up of its MISS. An ID is therefore never in the pipeline
   twice, and two MISS responses never share one waiter bit.
#. The starvation guard is raised after 16 refused cycles and stays until the
   waiting unit is granted. The unit is granted within two further cycles, so
   both ready signals are low for at most three cycles for each guard.

What the models leave out
-------------------------

ASID purges, full purges and the ring's purge-all are not modelled. Only page
purges are. Parity errors, protection checks, the store whose change bit is
clear, the chain limit, L2 error beats, resets and configuration loads are
left out of both models. Neither model holds a miss-queue entry's store flag, so
the cycle in which a walk reads it (at its match, from release 1.1 on) is not
modelled, and the models were not changed for that release. The pipeline model has one bank, so two lookups in
one cycle to different banks are not exercised, and it leaves out the
set-bits command, which the message model contains. Hashing is not modelled,
because every page falls into the one set and the one anchor chain.
