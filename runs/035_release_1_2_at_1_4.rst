035 Release 1.2's configuration released from release 1.4's commit
===================================================================

Release 1.2 was released from a clean checkout of its own commit fecfd07 (run 021). At
release 1.4's commit 7b09056 its configuration, ``signoff/jambolan_tlb_1ghz.toml``,
reads release 1.2's hand-off views from ``views/release_1.2/``, and this run signs it
off there. It ran in the clone of run 033 (``/work/rel14``, a clean clone of 7b09056 with
``build/`` linked to a folder that was empty before run 033), after runs 033 and 034 and
with nothing else running::

    make signoff_release_1_2 SIGNOFF_ARGS="--release -j 8"

The make found the flows and views of releases 1.0 to 1.2 current and went straight to
the sign-off under the release bars (35 minutes), then the own checks and the drop map
(4 minutes): 39 minutes 3 seconds in all, exit status 0. The machine's memory in use
peaked at 34.1 GB of 47, sampled every 30 seconds.

::

    SIGNOFF PASS jambolan_tlb_1ghz: 31 passed; not applicable: antenna, levels, faults

The ``rebuilt`` check found ``views/release_1.2/``'s LEF equal to the view just built
and 0 entries different in its SS and FF Liberty views. The record check compared 17 of
17 figures with release 1.2's record (run 021) and found them equal. The drop map came
out equal byte for byte to ``doc/drop_map_1ghz.png``, and the tree stayed clean.

Figures of the run, equal to run 021's:

===================================  ===============================================
setup at SS                          +96.1 ps, ``u_miss_queue``
                                     ``entry_waiters[4][1][10]`` to ``entry_valid[1]``
hold at FF                           +12.9 ps, ``u_bank1.s2_data[2][65]`` to
                                     ``s2_data[1][55]/SI``
shift setup at SS, hold at FF        +4.28 ns, +12.9 ps
frozen (against release 1.1)         ports, pins, pin order, outline: 0 changes
goals                                1.46 lookups a cycle; latency 6; die 36,590 um2
placed cells, cell area              52,020, 7,485.5 um2
workload power at TT, leakage        85.58 mW, 1.363 mW
drop VDD, VSS (required feed)        2.29% (16.0 mV), 2.47% (17.3 mV)
DRC                                  0 violations on 77 of 384 windows, 100,623 stock
                                     markers not judged
===================================  ===============================================

Own checks, 13 of 13 (``build/own_checks_1ghz/summary.txt`` in the clone)::

    floorplan_scan: 27 passed, 0 failed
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

On release 1.2, which has no islands, the floorplan and scan check has one spare item,
``spare/none``, which finds no island, and 27 items in all.
