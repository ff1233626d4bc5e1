031 Release 1.4: release run from a clean checkout
==================================================

Release 1.4's recorded sign-off is run 029 at commit eef8f1b. Its release commit is
7b09056, the main line's head at the start of this run: it adds to eef8f1b only run
029's record in ``runs/signoff.csv``, run records and documents, which no stage and no
check of the configuration reads.

A clean clone of 7b09056 in ``/work/rel14``, on a new machine, with ``build/`` linked to
an empty folder, first built the flows and views of releases 1.0 to 1.4 (``make gds
views``, then with ``RUN=eco``, ``1ghz``, ``spare`` and ``metal``), in 87 minutes beside
the flow and sign-off of run 030. Then::

    make signoff SIGNOFF_ARGS="--release -j 8"

found every stage current and ran the sign-off of
``signoff/jambolan_tlb_1ghz_metal.toml`` under the release bars (70 minutes), the own
checks and the drop map (9 minutes more)::

    SIGNOFF PASS jambolan_tlb_1ghz_metal: 31 passed; not applicable: antenna, levels,
        faults

The record check compared 17 of 17 figures with run 029's record and found them equal.
The tree stayed clean (``git status`` empty after the run). All five final DEFs came out
equal byte for byte to the builds of the records:

=========  ==================  ==================
release    record build        release build
=========  ==================  ==================
1.0        0c76132892b4d44c    0c76132892b4d44c
1.1        f099ca7ff215c758    f099ca7ff215c758
1.2        c0a71e58d871bae1    c0a71e58d871bae1
1.3        c7084a6a7076efac    c7084a6a7076efac
1.4        7d339615d5bc78f8    7d339615d5bc78f8
=========  ==================  ==================

Figures of the release run, equal to run 029's:

===================================  ===============================================
setup at SS                          +37.0 ps, ``l2_req_ready`` to ``u_walker.state[3]``
hold at FF                           +12.9 ps, ``u_bank1.s2_data[2][65]`` to
                                     ``s2_data[1][55]/SI``
shift setup at SS, hold at FF        +4.28 ns, +12.9 ps
frozen (against release 1.3)         base_layers, ports, pins, pin order, outline:
                                     0 changes
goals                                cells added, removed, resized, moved 0, 0, 0, 0;
                                     nets rerouted 32 (at most 64); 1.46 lookups a
                                     cycle; latency 6
workload power at TT                 85.56 mW
drop VDD, VSS (required feed)        2.29% (16.0 mV), 2.47% (17.3 mV)
DRC                                  0 violations
===================================  ===============================================

Own checks, 13 of 13 (``build/own_checks_1ghz_metal/summary.txt`` in the clone):
floorplan_scan 32 of 32, slvt_share 1.3%, strap_share 29.5% (M6 29.1%, M7 29.5%),
gds_stack and lef_stack 0 shapes above M7, clock_tree 310.4 ps and 63.3 ps of skew,
scan_shift 8,555 flip-flops, xprop 0 unknown on RTL and netlist, equiv_final 1,483 of
1,483, model_budget 0 groups over their share, model_arcs 5,128 arcs at five points with
none failed, view_sdc 0 differences.

Not run: release 1.3's release run from this checkout (``make signoff_release_1_3
SIGNOFF_ARGS=--release``). Release 1.3 was released from a clean checkout of its own
commit 50fa439 (run 028); at 7b09056 its configuration reads release 1.3's views from
``views/release_1.3/``, and that configuration has not been signed off at this commit.
The machine runs one whole sign-off at a time (run 030), and the time went to the
release run above and to the full sign-offs of releases 1.0 and 1.1 (runs 030 and 032).
