032 Release 1.1 signed off again in full under release 1.2's lock
=================================================================

Release 1.1's configuration (``signoff/jambolan_tlb_eco.toml``) had twice been stopped
by the out-of-memory killer under the lock of release 1.2 (runs 021 and 022), with small
runs beside it. ``make signoff_release_1_1 SIGNOFF_ARGS="--record -j 8"`` ran at commit
99b9737 (run 030's record on top of 7b09056; no stage input changed) on the main build,
whose release 1.1 flow and views had been rebuilt from the empty ``build/`` of run 030
(final DEF sha256 ``f099ca7ff215c758...``, as in every earlier build). Nothing large ran
beside the sign-off; the own checks of run 031 ran beside its first minutes.

The sign-off command took about 62 minutes, the own checks and drop map about 13 more::

    SIGNOFF PASS jambolan_tlb_eco: 30 passed; not applicable: antenna, levels, faults,
        record

``--record`` wrote 15 figures to ``runs/signoff.csv`` equal to those recorded by run 018,
so the file did not change.

==================================  =============================================
figure (release 1.1, 1.111 ns)      this run
==================================  =============================================
setup at SS                         +92.5 ps, ``u_walker.beat_next[4]`` to
                                    ``request_address[32]``
hold at FF                          +10.2 ps, ``u_config_sync``
                                    ``counter_hold[15]`` to
                                    ``counter_hold[43]/SI``
shift setup at SS                   +4.43 ns
frozen (against release 1.0)        ports, pins, pin order, outline, clock tree,
                                    placement: 0 changes
placed cells, cell area             50,961, 7,486.7 um2
workload power at TT, leakage       77.23 mW, 1.361 mW
drop VDD, VSS (required feed)       1.80% (12.6 mV), 2.92% (20.4 mV)
DRC                                 0 violations, 92,951 stock markers not judged
bench                               1.51 lookups a cycle, latency 6
==================================  =============================================

Own checks, 13 of 13 (``build/own_checks_eco/summary.txt``): floorplan_scan 27 of 27,
slvt_share 0.9%, strap_share 27.3%, gds_stack and lef_stack 0 shapes above M7,
clock_tree 281.9 ps and 64.7 ps of skew, scan_shift 8,555 flip-flops, xprop 0 unknown on
RTL and netlist, equiv_final 1,483 of 1,483, model_budget 0 groups over their share,
model_arcs 5,128 arcs with none failed, view_sdc 0 differences.

With this run and run 030, releases 1.0 and 1.1 are signed off in full under the lock
that releases 1.2 to 1.4 use.
