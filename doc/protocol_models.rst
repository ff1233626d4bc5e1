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
finds X. A translation of X counts as purged from the first page purge of X
after the unlink, in the pipeline model from its acceptance and in the message
model from its start step (see Message model).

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

============================  =============  ===========  ============================================================
run                           states         wall time    result
============================  =============  ===========  ============================================================
``tlb_messages``              1,816,592      29 s         no error found
``tlb_pipeline``              2,560,736      112 s        no error found
``tlb_messages``, FIX_DR2     18,065         0 s          fails "every owed wake-up is recorded"
``tlb_messages``, FIX_DR4     444,866        2 s          fails "hit on a purged translation after pg_ack"
``tlb_messages``, FIX_51      32,848         0 s          fails "walker installs a purged translation"
``tlb_messages``, FIX_MR1     258            0 s          fails "no L2 request is raised in the start cycle of a purge"
``tlb_messages``, FIX_MR2     24,305         1 s          fails on deadlock
``tlb_pipeline``, FIX_DR2     558,405        16 s         fails "every owed wake-up is recorded once"
``tlb_pipeline``, FIX_DR3     2,049          0 s          fails "walker and purge are granted within the guard bound"
``tlb_pipeline``, FIX_DR4     856,732        31 s         fails "hit on a purged translation after pg_ack"
``tlb_pipeline``, FIX_51      3,005,352      120 s        fails "walker installs a purged translation"
``tlb_pipeline``, FIX_53      163,901        3 s          fails "a miss is made stale by one purge at most"
``tlb_pipeline``, FIX_MR1     11,839         0 s          fails "no L2 request is raised in the start cycle of a purge"
``tlb_pipeline``, FIX_MR2     26,643         0 s          fails "a waiting walker is owed its beat"
============================  =============  ===========  ============================================================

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
read-entry and interlocked set-bits commands, one outstanding at a time. It
decides each request in one step and raises it (``l2_req_valid``) in a later
one. The L2 takes a raised request and answers it in one step, which can come
any number of steps later, so back-pressure and latency are one delay here.
The walker takes the beat in a later step, so a beat can be read before an
unlink and taken after the purge that follows it. The purge network sends one
page purge at a time, of X or Y, and takes ``pg_ack``. The other core unlinks
X once and frees the slot of X once the purge of X has been acknowledged. The
port and network traffic is not bounded.

The purge unit accepts a purge in one step (the handshake) and starts it in
its next step (the start cycle). The start step empties the chain-head cache,
marks the walk stale and ends at once a walk that has decided a request but
not raised it, which repeats its miss in the same step. A request already
raised stays raised until the L2 takes it. A walker step between the handshake
and the start step stands for the walker's own edge at the handshake, so a
request raised there would be valid in the start cycle, and the hold rule
keeps the walker from raising one there. An install in that interval stands
for a write in the handshake cycle, which is allowed, so X counts as purged
from the start step in this model.

A message that its receiver does not expect stops the check: a response or a
wake-up to a port that does not wait for one, a beat to an idle walker or of
the wrong command, ``pg_ack`` with no purge outstanding, and a second L2
request while one is outstanding. The model also checks:

* no L2 request is raised between the handshake and the start step of a
  purge,
* no port takes a HIT on X after ``pg_ack`` of the purge of X,
* the walker never installs X once that purge has started,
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
``pg_req_ready`` is high), the unlink of X by the other core, and one L2 input.
The L2 input is none, ``l2_req_ready`` high (offered only while the walker
presents a request), the beat owed for an accepted request, or that beat for
the matching entry with its R bit clear, which makes the walker send a
set-bits command. Every register is updated from the values before the edge.

=========  ==================================================================
edge       work in the model
=========  ==================================================================
S0         request loads, ``lost`` set when the bank goes to the other port
S1         bank grant; the valid bits and way words of the set are sampled
S2, S3     result carried; the NRU bit of the hit way is set on entry to S3
           (with two lookup pages), in one step with an install's in that cycle
S4         status from the queue state before the edge, miss enters the queue
=========  ==================================================================

The bank arbiter gives the bank to the S0 request that lost before, else
alternates on a tie, and gives cycles that no S0 request wants to the purge
unit first and then to the walker. The starvation guard counts the refused
cycles of each. The model leaves out the turns that the design's purge unit
and walker take at a free cycle that both want, which is why its guard bound
is ``GUARD`` + 2 refused cycles. With the turns the design can refuse the
guarded unit one cycle more (*Jambolan-TLB interface*, section Where requests
meet). The walker takes the oldest waiting entry and looks up the chain-head
cache in the same edge. It decides its first request in the next cycle, which
stands for the cycles of the design from the take to the first request. Each request is presented until ``l2_req_ready`` is high, for any
number of cycles, and its beat comes in any later cycle. At the edge of a beat
the walker raises its next request, an entry read or a set-bits command, at
once. A handshake in the cycle of either move holds the walker back for that
cycle, so it presents nothing in the start cycle. The set-bits reply always
matches, because the slot of X is not reused in this model, so the restart
after a changed entry is checked in the message model only. The walker
installs in three steps: a set read through the arbiter, two edges to its
compare, and a whole-word write through the arbiter that sets the valid bit.

A page purge spends its start cycle, the cycle after its handshake, without
the bank. In that cycle the walk is stale, no walk takes an entry, a walk
that presents nothing ends and is repeated, and the chain-head cache is
cleared at the edge. A repeat started at that edge looks up the cleared
cache. The purge then reads its set through the arbiter, clears the matching
valid bits two edges later, and waits for the lookups that sampled valid bits
at or before that edge to leave S4 and for the stale walk to end. The
chain-head cache is one valid bit and one head index.

Size and cuts, each set by a constant in the model:

* lookups name page X only (``LOOKUP_PAGES`` 1). Page Y is in the chain and
  can be purged. With lookups of both pages the check had not finished after
  283 s and 14.8 million states, so it was cut. As a result the NRU bits
  never pick a victim, because X always finds its own way or an invalid one,
  and they are kept only with ``LOOKUP_PAGES`` 2. Kept with one page they
  change no result and take the fixed model from 2,560,736 to 4,371,684
  states (186 s).
* the guard counts 4 cycles instead of 16 (``GUARD``). The bound on the grant
  after the guard (``GRANT_BOUND`` 2) does not depend on the count.
* a port owes at most two wake-ups (``NUM_IDS`` 2). The requester ID is bound
  when a MISS leaves S4, which stands for a port that always has a free ID at
  issue, so a port can present a lookup every cycle. Paths in which a third
  wake-up would be owed on one port are cut by an assumption.

The checks are the same data, install and wake-up properties as in the
message model, with a wake-up to a requester that does not wait for one as an
error, and these:

* ``l2_req_valid`` never rises in the start cycle of a purge (low in the
  handshake cycle and high in the start cycle is an error),
* a walker that waits for a beat is owed one by the L2,
* the walker and the purge unit are each refused the bank on at most
  ``GUARD`` + 2 consecutive cycles,
* a miss is made stale by one purge at most (the walker counts the stale ends
  of the miss it holds).

A liveness property like the message model's was tried on the pipeline model
and did not finish within 290 s, so it was removed. Rumur's deadlock check
finds nothing to report there, because the clock rule is always enabled, so
deadlock in this model is covered only by the two progress bounds, the beat
invariant and the wake-up invariant. The message model's liveness and deadlock
checks cover ``pg_ack`` after a purge that meets a walk.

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
FIX_51       a stale walk fills the chain-head cache, and a walk can     both (message model:
             take its entry in the start cycle and is then not stale     the fill only)
FIX_53       purges are accepted while the walker repeats a stale walk   pipeline
FIX_MR1      the walker raises a request at the edge that ends the       both
             handshake cycle, so it is valid in the start cycle
FIX_MR2      a request presented in the start cycle is masked, and the   both
             walker takes ``l2_req_ready`` as its acceptance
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

Pipeline trace, 12 edges. Lookup A of X is accepted in cycle 0 and leaves S4
with MISS in cycle 5, and the walker takes it. Lookup B of X is accepted in
cycle 7. The other core unlinks X in cycle 7, and the walk reads the anchor
(head Y, accepted in cycle 7) and entry Y (accepted in cycle 9) and ends with
a page fault at the end of cycle 10, while B is in S2. B reaches S4 in
cycle 12 and matches the FINISHED entry. With the fault it is answered MISS
and no wake-up is ever sent for it. The message model finds the same case in
15 steps.

Testbench case: ``op`` lookup A (ID 1) of X in cycle 0, ``op`` lookup B (ID 2)
of X in cycle 4, the anchor changed to point at Y before the walker's anchor
read. Expected: A gets MISS and then one wake-up with PAGE_FAULT, B gets
RETRY in cycle 9 and no wake-up. The case is repeated with the table left
unchanged, so the walk ends with its install write (the case given for DR-2 in the design
review), and with B swept from cycle 1 to the cycle of A's wake-up. Every B
must get HIT, RETRY, or MISS and then exactly one wake-up.

Bank starvation under colliding lookups (FIX_DR3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Pipeline trace, 9 edges. A page purge is accepted in cycle 0 and wants the
bank from cycle 2, after its start cycle. The ports keep S0 busy so that the bank is never
free. When the count reaches the guard, the ready signals drop for one cycle.
The two waiting requests collide, the port that loses still holds S0 and
takes the bank in the next cycle, and its port accepts a new lookup in that
same cycle. The purge is refused for the seventh time in a row, past
``GUARD`` + 2.

Testbench case: both ports present lookups to one bank in every cycle (pages
whose hash gives the same bank, IDs rotated), and a page purge is accepted in
cycle 0. Expected: both ready signals go low after the purge has been refused
the bank for 16 cycles and stay low for at most 4 cycles, and ``pg_ack`` is
high at most 6 cycles after the last of those cycles, two to the clear and
four for the lookups in S1 to S4 to leave. The same is repeated with a miss whose walk is ready to install, with
a watchdog on its wake-up.

Stale hit after the acknowledge (FIX_DR4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Pipeline trace, 19 edges. Lookup A of X misses, and the walk installs X with
its write at the end of cycle 14. The other core unlinks X in cycle 13, and
lookup B of X and the purge of X are both accepted in cycle 14. In the start
cycle (15) B is granted and samples the valid bit of X. The purge reads the
set in cycle 16 and clears the valid bit at the end of cycle 18. With the
fault ``pg_ack`` is high in cycle 19, the same cycle in which B returns HIT
for X. The fixed design holds ``pg_ack`` to cycle 20. The message model shows
the same fault in 23 steps, with the HIT taken by the port after the
acknowledge.

Testbench case: install X through a miss, change the anchor to point at Y,
and present a page purge of X in cycle P. Issue lookups of X on both ports in
every cycle from P - 4 to P + 4. Expected: no HIT for X in the cycle of
``pg_ack`` or later, and each lookup of X accepted after ``pg_ack`` ends with
a wake-up of PAGE_FAULT.

Purged translation brought back through the chain-head cache (FIX_51)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Message trace, 17 steps. A walk of X raises its anchor read and the L2
answers with head X. The other core unlinks X, and the purge of X is accepted
and its start step marks the walk stale before the walker takes the beat.
With the fault the stale walk fills the cache with head X, is repeated at
once, finds the entry of X through the cached head, sets its R bit and
installs X.

Pipeline trace, 25 edges. The first walk of X fills the cache with head X
and writes X at the end of cycle 14. Lookup B of X, accepted in cycle 12,
sampled the set before the install and gets its MISS in cycle 17, after the
first entry was freed, so it allocates a new entry. The anchor is changed to
Y in cycle 15, and the purge of X is accepted in cycle 16. With the fault the
walker takes B's entry in the start cycle (17), is not stale, reads the head
X from the cache before its clear, and writes X at the end of cycle 24, after
``pg_ack`` in cycle 21.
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

Pipeline trace, 12 edges. Lookup A of X misses in cycle 5. The walker takes
it in cycle 5, which is the handshake cycle of a page purge, so in the start
cycle the walk is stale, owes nothing, ends and is repeated. The repeat
presents its anchor read from cycle 8, and ``pg_ack`` is high in cycle 10.
With the fault the next purge is accepted in cycle 10, in which the L2 also
accepts the read, and its start cycle makes the repeat stale as well (the
beat in cycle 11 is dropped). After the second start the walker and the
purge unit are in the same states as after the first, apart from the count
and the repeat flag, so a purge offered at every acknowledge keeps the miss
from ever finishing.

Testbench case: lookup A of X misses, and ``pg_req_valid`` is held high with
page purges of Y from cycle 5 on, each new purge presented in the cycle after
the previous ``pg_ack``. Expected: ``pg_req_ready`` is low from the end of
the stale walk to the end of its repeat, and A gets its wake-up with DONE.
A watchdog of 200 cycles on the wake-up stops the run otherwise.

L2 request raised in the start cycle (FIX_MR1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Pipeline trace, 7 edges. Lookup A of X is accepted in cycle 0 and gets MISS
in cycle 5. The walker takes its entry at the end of cycle 5 and decides its
anchor read in cycle 6, which is also the handshake cycle of a page purge of
X. With the fault the walker moves on to the request at the end of cycle 6,
so ``l2_req_valid`` rises in the start cycle (7), when the walk is already
stale, and the read is sent and its beat dropped. With the fix the walker
presents nothing in cycle 7, the walk ends there and is repeated, and the
repeat presents its anchor read from cycle 9. The message model finds the
same case in 7 steps: the walk decides its anchor read, the purge is
accepted, and the walker raises the read before the start step.

Testbench cases, each with a checker that flags a cycle in which
``l2_req_valid`` is high when it was low in the cycle before and that cycle
held a purge handshake (``pg_req_valid`` and ``pg_req_ready`` high):

* anchor read: lookup A of X misses with the chain-head cache disabled, and a
  page purge of Y is presented for one cycle, swept over every cycle from A's
  MISS response to A's wake-up. Expected in every run: the checker stays
  quiet, one ``pg_ack`` comes, and A gets one wake-up with DONE. The sweep
  includes the cycle in which the walker takes A's entry.
* entry read: the same with a lookup of Y, whose walk reads the entry of X
  and then the entry of Y, so that one swept handshake falls in the cycle in
  which the walker decides the second entry read.
* set-bits command: the same with the entry of X holding R clear, so that the
  walk sends a set-bits command after its entry beat, and the handshake is
  swept over the cycles around that beat.
* each of the three repeated with ``l2_req_ready`` low for 0, 1 and 3 cycles
  before every acceptance.

A loaded purge all obeys the same rule, but its handshake cycle is not seen
at the ports, so a case for it needs the purge unit's start from the design's
state.

Presented request masked in the start cycle (FIX_MR2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Pipeline trace, 9 edges. Lookup A of X misses in cycle 5, and the walker
presents its anchor read from cycle 7 with ``l2_req_ready`` low. A page purge
is accepted in cycle 7, and ``l2_req_ready`` is high in the start cycle (8).
With the fault the request is masked in cycle 8, so the L2 does not take it,
but the walker takes ``l2_req_ready`` as its acceptance and waits from
cycle 9 for a beat that no request owes. The walk stays stale, the purge unit
never leaves its drain and ``pg_ack`` never comes. The pipeline model stops
on the beat invariant in cycle 9. The message model shows the hang itself in
15 steps: both ports miss on X, the walker raises its anchor read, the other
core unlinks X, the purge of X is accepted and its start step masks the read,
and after the sweep no step is enabled, with both ports waiting for their
wake-ups and the network for ``pg_ack``.

Testbench case: lookup A of X misses, and the L2 model holds ``l2_req_ready``
low for N cycles from the rise of the walk's first ``l2_req_valid`` (N = 1, 2,
3, 8 and 40). A page purge is presented for one cycle, swept over those N
cycles and the cycle after them, so that in one run ``l2_req_ready`` is high
in the start cycle. Expected in every run: ``l2_req_valid``, ``l2_req_cmd``
and ``l2_req_addr`` stay unchanged from the rise to the acceptance, the L2
model is owed exactly one beat for each accepted request and sends it,
``pg_ack`` comes after that beat has been taken, A gets exactly one wake-up,
and ``pg_req_ready`` is high again once the repeat has ended. A watchdog of
200 cycles after the last low cycle of ``l2_req_ready`` stops the run
otherwise.

Other results
-------------

The first run of the message model failed on a wake-up that overtook the MISS
response of the same port. The rule was then added that a wake-up is sent
only after the response has been delivered. The pipeline model meets it
because the wake-up is sent no earlier than the edge after the MISS enters
the entry.

Three variants of the fixed pipeline model were run once to test single
parts of the fix, before the L2 port and the start cycle were added to the
model. They were not run again.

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

While the start cycle was added, the pipeline model first let a take raise
its anchor read at its own edge. It failed "no L2 request is raised in the
start cycle of a purge" in 6 edges with the hold in place: lookup A of X
misses in cycle 5, the walker takes A's entry at the end of cycle 5, which is
the handshake cycle of a page purge, and presents the read in the start
cycle. The design spends at least three cycles between the take and its first
request, so the model now gives the take a decision cycle of its own, and the
testbench sweeps above include a handshake in the cycle of the take.

With the beat fixed in the cycle after acceptance, so that every delay comes
from ``l2_req_ready``, the fixed pipeline model reached the same 4,371,684
states (with the NRU bits kept) as with a beat in any later cycle. Outside
the start cycle a walker waiting for ``l2_req_ready`` and one waiting for its
beat are therefore alike to the rest of the model.

Rules settled by the models
---------------------------

These rules were not stated by the plan. The models hold them and pass. The
last two are release 1.4's.

#. A purge takes effect in its start cycle, the cycle after its handshake. A
   walk that takes its queue entry in the handshake cycle is stale in the
   start cycle like a walk already in progress, and no walk takes its entry in
   the start cycle. Without this rule a walk can read the chain-head cache
   before the clear and install a purged translation.
#. An anchor beat taken in the handshake or start cycle leaves no head in the
   chain-head cache after the start cycle.
#. A stale walk issues no further L2 read. It ends when its outstanding read
   returns, dropping the beat, or at once when it is in its install steps or
   has decided a request that it has not raised. It never reports a status,
   and it is repeated from a new chain-head cache lookup in the same cycle.
#. An install write in the handshake cycle is made. The purge reads its set
   later and clears the new way if it matches. A walk whose write would come
   in the start cycle is stale and writes nothing.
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
#. A port reuses a requester ID no earlier than the cycle after its HIT, PROT
   or RETRY response, or the cycle after the wake-up of its MISS. An ID is
   therefore never in the pipeline twice, and two MISS responses never share
   one waiter bit.
#. The starvation guard is raised after 16 refused cycles and stays until the
   waiting unit is granted. In the pipeline model, which leaves out the turns
   of the purge unit and the walker, the unit is granted within two further
   cycles. The design's bound is given in *Jambolan-TLB interface*, section
   Where requests meet.
#. No L2 request is raised in the start cycle of a purge. In the handshake
   cycle the walker does not move on to an anchor read, an entry read or a
   set-bits command, so a walk that would have raised one ends in the start
   cycle.
#. A request presented before the start cycle stays presented until the L2
   accepts it, for any number of cycles of ``l2_req_ready`` low, and its beat
   is dropped. Masking it leaves the walker waiting for a beat that is never
   owed and ``pg_ack`` never comes.

What the models leave out
-------------------------

ASID purges, full purges and the ring's purge-all are not modelled. Only page
purges are, so the hold at the start of a loaded purge all is not checked by
the models. Parity errors, protection checks, the store whose change bit is
clear, the chain limit, L2 error beats, resets and configuration loads are
left out of both models, and so are the reset rules of the handshake and
start cycles. Neither model holds a miss-queue entry's store flag, so the
cycle in which a walk reads it (at its match, from release 1.1 on) is not
modelled, and the models were not changed for that release. The pipeline
model has one bank, so two lookups in one cycle to different banks are not
exercised, and its set-bits reply always matches. It gives the walker one
cycle from the take to its first request and none from a beat to the next
request, where the design takes several, so the cycle numbers of its traces
are the model's and not the design's. Hashing is not modelled, because every
page falls into the one set and the one anchor chain.
