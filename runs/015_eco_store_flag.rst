015 Store-flag ECO on release 1.0's routed database
===================================================

Release 1.1 reads a miss-queue entry's store flag at the walk's match instead of
sampling it when the walk takes the entry (*Jambolan-TLB interface*, section
Revisions). The RTL change (``eco/rtl.patch``) and the test change
(``eco/tb.patch``) are applied to copies of release 1.0's sources, and the layout is
an ECO on release 1.0's final database (plan, section Store-flag ECO).

Tests on both RTLs
------------------

The test patch adds three steps: ``walk_store_join`` and ``walk_store_pairs`` at the
end of the ``walks`` run and ``purge_store_repeat`` at the end of the ``purges`` run,
and a check in the L2 model, in every run, that each set-bits command carries the bits
that the entry and the store flag read in the match cycle give. The patched bench was
run once on the release 1.0 RTL and on the release 1.1 RTL, in Verilator with the
sign-off command's build options and in the simulator, all twelve runs each.

=====================================  ==================================  =============================
item                                   release 1.0 RTL                     release 1.1 RTL
=====================================  ==================================  =============================
twelve runs, Verilator                 ``walks`` and ``purges`` fail       12 pass (6.8 s together)
twelve runs, simulator                 ``walks``, ``purges`` and           12 pass
                                       ``random`` (seed 1) fail
``random`` at seeds 2 to 41, Verilator 16 fail on the set-bits check       40 pass
walks per page, 64 load-then-store     2.00 (128 walks)                    1.00 (64 walks)
pairs on new pages
lookups a cycle (``workload``)         1.51                                1.51
=====================================  ==================================  =============================

The first errors on release 1.0, and the new lines on release 1.1::

    1.0  ERROR cycle 7089 (7876269): set-bits 01 to page 92, expected 11 from the store flag in match cycle 7088
    1.0  ERROR cycle 15833 (17590853): set-bits 01 to page 115, expected 11 from the store flag in match cycle 15832
    1.0  cycle 8511: store joins: 7 with R clear and 7 with R set before the match cycle, 28 walks; 2 in it and 4 after it, 12 walks; 0 RETRY
    1.0  store_join: 64 load-then-store pairs on new pages, 128 walks, 2.00 walks per page
    1.1  cycle 8168: store joins: 7 with R clear and 7 with R set before the match cycle, 14 walks; 2 in it and 4 after it, 12 walks; 0 RETRY
    1.1  store_join: 64 load-then-store pairs on new pages, 64 walks, 1.00 walks per page
    1.1  cycle 15851: purge repeat (R 0): stores joined before the purge, after it and in the repeat, replayed 1, 1 and 1 times; 2 entry reads, set-bits 11
    1.1  cycle 15925: purge repeat (R 1): stores joined before the purge, after it and in the repeat, replayed 1, 1 and 1 times; 2 entry reads, set-bits 10

On release 1.0 with ``+max_errors=1000``, every one of the 14 joins before the match
cycle failed (two walks, set-bits ``01 10``, the store replayed twice). The joins in
the match cycle and after it, and the store that ``prot[1]`` forbids, behave the same
on both releases and pass on both. Each was seen to fail on a variant of the RTL that
was built outside the repository for this purpose: a flag read one cycle late fails the
in-match and after cases, one read a cycle early the boundary case, and a walker that
ignores ``prot[1]`` the protection case.

The sign-off command's source checks on the ECO configuration
(``--only lock,design,bench,coverage,mutants -j 4``) passed: 99.4% of lines (897 of
902), 98.8% of branches (405 of 410), mutants 30 of 30 and 20 of 20.

Layout
------

``make gds RUN=eco`` synthesized the patched RTL (45,053 cells against release 1.0's
44,761; the synthesis is redone whole) and derived the patch::

    registers: 9 changed, 1 removed, 0 added
    cells: 144 added, 62 swept, 1 registers removed
    nets: 144 added, 1 scan loads bridged

The first try placed each new cell at the centroid of its placed neighbours once, and
let the flow's repair on extracted wires run with the flow's hold margin. Setup after
global routing was -563.9 ps (a chain of eight new gates from ``l2_req_ready`` to
``u_walker.state[2]``, spread over the die), repair reached +5.6 ps in the flow's
estimate, 57 hold buffers went onto start paths that the hold margin padded, and 12
start cells moved when repair's legalization ran with them unlocked. The ECO script
now pulls the new cells together over 20 rounds, keeps every start cell locked and
dont_touch to the end, repairs the new cones at a 30 ps setup margin on global routes,
and holds the hold margin just under zero.

=====================================  ==========  ==========
figure (flow's estimate)               first try   run 015
=====================================  ==========  ==========
setup at global route, SS              -563.9 ps   -413.3 ps
setup after repair and route, SS       +5.6 ps     +81.4 ps
hold after route, FF                   +10.4 ps    +10.4 ps
start cells moved                      12          0
hold buffers on start paths            57          0
router violations left                 0           0
=====================================  ==========  ==========

The whole ECO, from the patch to the GDS, takes about a minute after synthesis. The
sign-off command's layout checks on the result (``--only frozen,equiv,structure,
crossings,placement,routing,antenna,slack,electrical,clocks,goals``) passed, with::

    figures: cells_added=232 cells_removed=63 cells_resized=0 cells_moved=0 nets_rerouted=538

The equivalence job proved the ECO's final netlist equal to the patched RTL, 1,483 of
1,483 compare points, ``u_walker.tag_parity``'s eight included.

Not checked
-----------

No drawn mutant fell into the store-flag logic, so the mutant score says nothing
about the new steps; the RTL variants above stand in for that. A missing set-bits
command (R set, C needed) is caught only by the directed steps, through walk counts and
replays. The purge-repeat step is not placed at the exact match boundary.
