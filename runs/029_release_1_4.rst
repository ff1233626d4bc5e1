029 Release 1.4: recorded sign-off
==================================

``make signoff SIGNOFF_ARGS="--record -j 8"`` ran on the main build at commit eef8f1b,
the work tree holding only document edits and run 028's record. The make rebuilt
nothing for releases 1.0 to 1.3 and found release 1.4's flow current from ``make gds
views RUN=metal`` (run 027), so it went straight to the sign-off of
``signoff/jambolan_tlb_1ghz_metal.toml``. The 1.3 release run of run 028 had finished
its sign-off just before and ran its own checks beside the first minutes of this run.

The sign-off took 75 minutes::

    SIGNOFF PASS jambolan_tlb_1ghz_metal: 30 passed; not applicable: antenna, levels,
        faults, record

=====================================  ==============================  ==========================
figure                                 release 1.4 (this run)          release 1.3 (run 028)
=====================================  ==============================  ==========================
setup at SS                            +37.0 ps, ``l2_req_ready`` to   +96.1 ps, ``u_miss_queue``
                                       ``u_walker.state[3]``           path
new path from ``pg_req_valid``         +86.9 ps to ``u_walker.state``  none
                                       ``[2]``, through five spares
hold at FF                             +12.9 ps, the same scan path    +12.9 ps
shift setup, hold                      +4.28 ns, +12.9 ps              the same
frozen (against release 1.3)           base_layers, ports, pins,       (against release 1.2)
                                       pin order, outline 0 changes;
                                       0 cells added, removed,
                                       resized, moved; 32 nets
                                       rerouted (at most 64)
placed cells, cell area                52,806, 7,589.7 um2             the same
workload power at TT, leakage          85.556 mW, 1.3644 mW            85.581 mW, 1.3644 mW
drop VDD, VSS (required feed)          2.29% (16.0 mV), 2.47%          the same
                                       (17.3 mV)
DRC                                    0 violations, 77 of 384         0 violations (100,845)
                                       windows, 100,889 stock markers
                                       not judged
equiv (sign-off), against the          passed                          passed
netlist synthesized from the RTL
coverage, mutants                      99.4% lines, 98.8% branches;    the same
                                       30 of 30 and 20 of 20
bench                                  1.46 lookups a cycle, latency   the same
                                       6; the new steps of ``purges``
                                       pass
=====================================  ==============================  ==========================

The revision's setup at SS is the ``l2_`` input path through the walker's next-state
logic and the new AOI21 and OAI21 cells, 59 ps less than release 1.3's worst path but met
with 37.0 ps. The sign-off read 10 ps more than the flow's estimate (+26.8 ps). The new
path from the purge port has 86.9 ps inside its 517 ps. The workload power is 25 uW lower
than release 1.3's; the cause was not traced.

Own checks, 13 of 13 (``build/own_checks_1ghz_metal/summary.txt``), the make taking 84
minutes in all: floorplan_scan 32 of 32 (17 used spares, each with no tied input and a
load, 110 unused spare flip-flops left out of the chains), slvt_share 1.3%, strap_share
29.5% (M6 29.1%, M7 29.5%), gds_stack and lef_stack 0 shapes above M7, clock_tree 310.4 ps
and 63.3 ps of skew, scan_shift 8,555 flip-flops, xprop 0 unknown on RTL and netlist,
equiv_final 1,483 of 1,483 against the revision's RTL, model_budget least margin
69.0 ps (``l2_`` at SS, 106.5 ps on release 1.3; ``pg_`` 95.3 ps against 103.1 ps),
model_arcs 5,128 arcs at five points with none optimistic (largest pessimism 1.483 ps),
view_sdc 0 differences. The drop map gives VDD 16.0 mV and VSS 17.3 mV at the points that
the sign-off names.

Not run: a release run of release 1.4 from a clean checkout, and the drop with the two
bump arrays swapped.
