025 Protocol models of the purge-start rule
============================================

Release 1.4 raises no L2 request in a purge's start cycle. Both protocol models now hold
the handshake cycle and the start cycle as separate steps, the L2 request with
back-pressure, the hold of the walker in the handshake cycle and the rule that a
presented request stays until it is accepted. Two fault switches were added, FIX_MR1
(the walker raises its request at the edge that ends the handshake cycle) and FIX_MR2 (a
request presented in the start cycle is masked and the walker takes ``l2_req_ready`` as
its acceptance). Both targets ran with Rumur 2025.02.02 at 4 threads into a separate
build folder, on the build machine while other runs were going on::

    make model MODEL_THREADS=4
    make model-faults MODEL_THREADS=4

Changes to the models
---------------------

The message model decides each L2 request in one step and raises it in a later one. The
L2 takes a raised request after any number of steps. The purge unit accepts a purge in
one step and starts it in the next, and the start step marks the walk stale, empties the
chain-head cache and ends a walk whose request is decided but not raised.

The pipeline model has ``l2_req_ready`` as an input, a decision cycle before the first
request of a walk, a presented and a waiting phase for every request, the set-bits
command after a matching entry whose R bit is clear, and a start cycle between the
purge's handshake and its set read. Stale marking, the take block and the cache clear
moved from the handshake edge to the start cycle, as the design has them.

The first pipeline version passed with 4,442,342 states in 244 s, too close to the 300 s
limit. One L2 input in place of separate ready and beat inputs gave the same states in
193 s. Raising the next request at the edge of a beat, where the first version spent a
decision cycle, gave 4,371,684 states in 160 to 186 s. Keeping the NRU bits only with
lookups of two pages, since with one page they never pick a victim, gave 2,560,736
states in 104 to 112 s with no other change.

Results
-------

::

    model tlb_messages: PASS (1816592 states, 6569994 rules fired, 29 s wall)
    model tlb_pipeline: PASS (2560736 states, 22486440 rules fired, 112 s wall)
    model-faults tlb_messages FIX_DR2: PASS (fails "every owed wake-up is recorded" after 15 steps, 18065 states, 50859 rules fired, 0 s wall)
    model-faults tlb_messages FIX_DR4: PASS (fails "hit on a purged translation after pg_ack" after 23 steps, 444866 states, 1543879 rules fired, 2 s wall)
    model-faults tlb_messages FIX_51: PASS (fails "walker installs a purged translation" after 27 steps, 32848 states, 91808 rules fired, 0 s wall)
    model-faults tlb_messages FIX_MR1: PASS (fails "no L2 request is raised in the start cycle of a purge" after 8 steps, 258 states, 475 rules fired, 0 s wall)
    model-faults tlb_messages FIX_MR2: PASS (fails "deadlock" after 15 steps, 24305 states, 69371 rules fired, 1 s wall)
    model-faults tlb_pipeline FIX_DR2: PASS (fails "every owed wake-up is recorded once" after 13 steps, 558405 states, 3484255 rules fired, 16 s wall)
    model-faults tlb_pipeline FIX_DR3: PASS (fails "walker and purge are granted within the guard bound" after 9 steps, 2049 states, 2505 rules fired, 0 s wall)
    model-faults tlb_pipeline FIX_DR4: PASS (fails "hit on a purged translation after pg_ack" after 20 steps, 856732 states, 6122419 rules fired, 31 s wall)
    model-faults tlb_pipeline FIX_51: PASS (fails "walker installs a purged translation" after 30 steps, 3005352 states, 24298443 rules fired, 120 s wall)
    model-faults tlb_pipeline FIX_53: PASS (fails "a miss is made stale by one purge at most" after 15 steps, 163901 states, 503340 rules fired, 3 s wall)
    model-faults tlb_pipeline FIX_MR1: PASS (fails "no L2 request is raised in the start cycle of a purge" after 8 steps, 11839 states, 17365 rules fired, 0 s wall)
    model-faults tlb_pipeline FIX_MR2: PASS (fails "a waiting walker is owed its beat" after 11 steps, 26643 states, 37216 rules fired, 0 s wall)

==============================  ========================  ========================
fixed model                     before (same machine)     after
==============================  ========================  ========================
``tlb_messages``                1,225,285 states, 19 s    1,816,592 states, 29 s
``tlb_pipeline``                2,379,202 states, 72 s    2,560,736 states, 112 s
fault copies                    8, each fails its own     10, each fails its own
                                property                  property
==============================  ========================  ========================

Counterexamples
---------------

The shortest traces come from single-threaded runs of the fault copies. They are given
cycle by cycle in *Protocol models*, section Counterexamples and testbench cases, with
the testbench cases they suggest.

* FIX_MR1, pipeline, 7 edges: a miss of X in cycle 5, the walker decides its anchor read
  in cycle 6, a page purge is accepted in cycle 6, and ``l2_req_valid`` rises in the
  start cycle 7. The message model gives the same case in 7 steps.
* FIX_MR2, pipeline, 9 edges: the anchor read is presented from cycle 7 with
  ``l2_req_ready`` low, a purge is accepted in cycle 7, ``l2_req_ready`` is high in the
  start cycle 8 while the request is masked, and from cycle 9 the walker waits for a beat
  that no request owes. The message model shows the hang in 15 steps, as a deadlock with
  both ports waiting for wake-ups and the network for ``pg_ack``.
* a take that raises its first request at once, in a first pipeline version, 6 edges:
  the walker takes an entry in the handshake cycle and presents its anchor read in the
  start cycle, with the hold in place. The model now gives the take a decision cycle, as
  the design has at least three cycles between the take and the first request.

The old fault copies fail on the same properties as before, with longer traces because
of the added cycles and steps (pipeline DR-2 9 to 12 edges, DR-3 8 to 9, DR-4 16 to 19,
FIX_51 20 to 25, FIX_53 11 to 12; message DR-2 13 to 15 steps, DR-4 19 to 23, FIX_51 13
to 17). Their descriptions were updated to the new cycles.

Not checked
-----------

The design does not yet have the hold, so no simulation was run, and none of the
testbench cases is written. The message model's liveness property is Rumur's: from every
state a state with everything idle can be reached. It does not show that ``pg_ack``
comes when the L2 never accepts, which the specification rules out. The pipeline model
has no liveness property, so FIX_MR2 fails its beat invariant there and the hang itself
is shown by the message model only. A loaded purge all, resets, L2 error beats and the
chain limit are not in either model, so the hold at the start of a purge all and the
reset rules of the two cycles are unchecked. The pipeline model's cycle counts from a
take or a beat to the next request are shorter than the design's. The three one-off
variants of the pipeline model listed in *Protocol models*, section Other results, were
not run again.
