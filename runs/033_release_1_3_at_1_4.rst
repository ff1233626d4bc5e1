033 Release 1.3's configuration released from release 1.4's commit
===================================================================

Release 1.3 was released from a clean checkout of its own commit 50fa439 (run 028).
At release 1.4's commit 7b09056 its configuration,
``signoff/jambolan_tlb_1ghz_spare.toml``, reads release 1.3's hand-off views from
``views/release_1.3/`` instead of ``views/``, and this run signs it off there.

A clean clone of 7b09056 in ``/work/rel14``, on a new machine, with ``build/`` linked to
an empty folder, ran::

    make signoff_release_1_3 SIGNOFF_ARGS="--release -j 8"

The make built the flows and views of releases 1.0 to 1.3 (21 minutes), ran the
sign-off of release 1.3's configuration under the release bars (29 minutes), then the
own checks and the drop map (5 minutes): 54 minutes 13 seconds in all, exit status 0.
Release 1.4's flow and views (``make gds views RUN=metal``) were built in the same clone
beside the sign-off, for run 034. The machine's memory in use peaked at 35.0 GB of 47,
sampled every 30 seconds.

::

    SIGNOFF PASS jambolan_tlb_1ghz_spare: 31 passed; not applicable: antenna, levels,
        faults

The ``rebuilt`` check found ``views/release_1.3/``'s LEF equal to the view just built
and 0 entries different in its SS and FF Liberty views. The record check compared 17 of
17 figures with release 1.3's record (run 028) and found them equal. The tree stayed
clean (``git status`` empty after the run). All five final DEFs came out equal byte for
byte to the builds of the records (sha256, first 16 digits):

=========  ==================  ==================
release    record build        this build
=========  ==================  ==================
1.0        0c76132892b4d44c    0c76132892b4d44c
1.1        f099ca7ff215c758    f099ca7ff215c758
1.2        c0a71e58d871bae1    c0a71e58d871bae1
1.3        c7084a6a7076efac    c7084a6a7076efac
1.4        7d339615d5bc78f8    7d339615d5bc78f8
=========  ==================  ==================

Figures of the run, equal to run 028's:

===================================  ===============================================
setup at SS                          +96.1 ps, ``u_miss_queue``
                                     ``entry_waiters[4][1][10]`` to ``entry_valid[1]``
hold at FF                           +12.9 ps, ``u_bank1.s2_data[2][65]`` to
                                     ``s2_data[1][55]/SI``
shift setup at SS, hold at FF        +4.28 ns, +12.9 ps
frozen (against release 1.2)         ports, pins, pin order, outline, placement, clock
                                     tree: 0 changes (the clock-tree item's except list
                                     names the 110 spare flip-flops)
goals                                cells added 786 (at most 786), resized 0, moved 0;
                                     1.46 lookups a cycle; latency 6; die 36,590 um2
placed cells, cell area              52,806, 7,589.7 um2
workload power at TT, leakage        85.58 mW, 1.364 mW
drop VDD, VSS (required feed)        2.29% (16.0 mV), 2.47% (17.3 mV)
DRC                                  0 violations on 77 of 384 windows, 100,845 stock
                                     markers not judged
===================================  ===============================================

Own checks, 13 of 13 (``build/own_checks_1ghz_spare/summary.txt`` in the clone)::

    floorplan_scan: 32 passed, 0 failed
    slvt_share 1.3% (limit 35%) PASS
    strap_share 29.5% (M6 29.1%, M7 29.5%, limit 30%) PASS
    gds_stack 0 shapes above M7 in jambolan_tlb PASS
    lef_stack 0 shapes above M7, 0 pin shapes blocked PASS
    clock_tree latency 310.4 ps (slow clk, limit 350), skew 63.3 ps (slow clk, limit 80) PASS
    scan_shift 8 chains, 8555 flip-flops, lengths 352 to 1172 PASS
    xprop rtl seed 1: 1351 clk samples, 141 ring_clk samples, 0 unknown PASS
    xprop netlist seed 1: 1351 clk samples, 141 ring_clk samples, 0 unknown PASS
    equiv_final: 1483 of 1483 compare points proven, 0 unproven, u_walker.tag_parity proven PASS
    model_budget 2 models: 0 groups over their share, 0 groups missing, 0 arcs outside the budgets PASS
    model_arcs 5128 arcs at 5 points (80 ps and 5 fF and the ends of each table), 0 failed PASS
    view_sdc func, shift: 0 differences PASS
    own checks: 13 passed, 0 failed

The floorplan and scan check has 32 items at 7b09056 against run 028's 31: release 1.4
added the item ``spare/used``, which passes on release 1.3 with no spare used.

Release 1.2's configuration, which reads its views from ``views/release_1.2/`` at this
commit, was signed off next on the same build (run 035).
