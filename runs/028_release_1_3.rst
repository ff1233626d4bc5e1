028 Release 1.3: recorded sign-off and release run
==================================================

Record
------

``make signoff SIGNOFF_ARGS="--record -j 8"`` ran on the build of run 023 at commit
18daabc (the work tree held only document and protocol-model edits, which no stage and
no check of the configuration reads). It rebuilt nothing: the databases of releases 1.0
to 1.3 were current, and only the clock-tree checks of the earlier variants ran again on
new script dates. The sign-off took 78 minutes, most of it in the timing audits of the
``constrained``, ``clocks`` and ``exceptions`` checks, and the make 96 minutes with the
own checks and the drop map. The record commit is 50fa439, release 1.3's commit::

    SIGNOFF PASS jambolan_tlb_1ghz_spare: 30 passed; not applicable: antenna, levels,
        faults, record

=====================================  ==========================  ==========================
figure                                 release 1.3 (this run)      release 1.2 (run 021)
=====================================  ==========================  ==========================
setup at SS                            +96.1 ps, ``u_miss_queue``  +96.1 ps, same path
                                       ``entry_waiters[4][1][10]``
                                       to ``entry_valid[1]``
hold at FF                             +12.9 ps, ``u_bank1``       +12.9 ps, same path
                                       ``s2_data[2][65]`` to
                                       ``s2_data[1][55]/SI``
shift setup, hold                      +4.28 ns, +12.9 ps          the same
frozen (against release 1.2)           ports, pins, pin order,     ports, pins, pin order,
                                       outline, placement, clock   outline (against release
                                       tree 0 changes; 786 cells   1.1)
                                       added, 201 nets rerouted
placed cells, cell area                52,806, 7,589.7 um2         52,020, 7,485.5 um2
workload power at TT, leakage          85.581 mW, 1.3644 mW        85.579 mW, 1.3634 mW
drop VDD, VSS (required feed)          2.29% (16.0 mV), 2.47%      the same
                                       (17.3 mV)
DRC                                    0 violations, 77 of 384     0, 77 of 384 windows
                                       windows, 100,845 stock      (100,623 stock markers)
                                       markers not judged
coverage, mutants                      99.4% lines, 98.8%          the same
                                       branches; 30 of 30 and
                                       20 of 20
bench                                  1.46 lookups a cycle,       the same
                                       latency 6
=====================================  ==========================  ==========================

Own checks, 13 of 13 (``build/own_checks_1ghz_spare/summary.txt``): floorplan_scan 31 of
31, slvt_share 1.3%, strap_share 29.5% (M6 29.1%, M7 29.5%), gds_stack and lef_stack 0
shapes above M7, clock_tree 310.4 ps and 63.3 ps of skew, scan_shift 8,555 flip-flops,
xprop 0 unknown on RTL and netlist, equiv_final 1,483 of 1,483, model_budget least margin 103.1 ps (``pg_`` at SS),
model_arcs 5,128 arcs at five points with none optimistic (largest pessimism 1.487 ps),
view_sdc 0 differences.

The sign-off's 100,845 stock DRC markers are 222 more than release 1.2's, in the same 13
rules that the command leaves unjudged; the windows are the same 77.

The drop with the two bump arrays swapped was not measured on release 1.3: its run
(``--only ir`` with ``-D feed=signoff/power_sources_1ghz_swapped.toml``) was stopped
after ten minutes, before its drop step, because the release run beside it had reached
38 GB of the machine's 47. The spares draw 1 uW of leakage and switch nothing, so the
figure of release 1.2, VDD 4.07% (fails) and VSS 1.49% (run 020), is expected to stand;
that is an estimate, not a measurement.

Release run
-----------

The release run started from a clean clone of main in ``/work/rel13`` with an empty
``build/``. The flows (``make gds views`` for releases 1.0, 1.1, 1.2 and 1.3) ran from
commit 18daabc while the record above was being made, in 44 minutes. The clone was then
moved to the record commit 50fa439, which adds ``runs/signoff.csv`` and a run record and
changes no input of any stage, and ``make signoff SIGNOFF_ARGS="--release -j 8"`` found
every stage current and ran the sign-off (86 minutes with the own checks and the drop
map; 130 minutes from the empty ``build/``).

All four final DEFs came out equal byte for byte to the build of the record:

=========  ==================  ==================
release    record build        release build
=========  ==================  ==================
1.0        0c76132892b4d44c    0c76132892b4d44c
1.1        f099ca7ff215c758    f099ca7ff215c758
1.2        c0a71e58d871bae1    c0a71e58d871bae1
1.3        c7084a6a7076efac    c7084a6a7076efac
=========  ==================  ==================

(first 16 hexadecimal digits of each DEF's SHA-256; the spare plans were equal too)::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS jambolan_tlb_1ghz_spare: 31 passed; not applicable: antenna, levels,
        faults
    own checks: 13 passed, 0 failed

Every recorded figure was equal, the drop map gave the same worst points (VDD 16.0 mV,
VSS 17.3 mV), and make ended without an error.
