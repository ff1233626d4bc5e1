030 Release 1.0 signed off again in full under release 1.2's lock
=================================================================

Release 1.0's configuration (``signoff/jambolan_tlb.toml``) had not been signed off in
full since the lock of release 1.2. ``make signoff_release_1_0 SIGNOFF_ARGS="--record -j
8"`` ran at commit 7b09056 on a new machine with an empty ``build/``, so the make first
rebuilt release 1.0's flow and views (about ten minutes). The final DEF came out equal
byte for byte to every earlier build (sha256 ``0c76132892b4d44c...``). Beside the flow ran
only the flows of the release run of run 031 (laypnr, under 2 GB each); during the
sign-off itself nothing else large ran.

The sign-off command (``signoff 1.6d``) took 67 minutes, the own checks 7 more::

    SIGNOFF PASS jambolan_tlb: 29 passed; not applicable: frozen, antenna, levels,
        faults, record

``--record`` wrote the 15 figures to ``runs/signoff.csv`` equal to those that were there,
recorded by run 014 and matched again by run 018, so the file did not change.

==================================  =============================================
figure (release 1.0, 1.111 ns)      this run
==================================  =============================================
setup at SS                         +97.6 ps, ``u_miss_queue``
                                    ``entry_waiters[4][0][14]`` to
                                    ``entry_valid[3]``
hold at FF                          +10.2 ps, ``u_config_sync``
                                    ``counter_hold[15]`` to
                                    ``counter_hold[43]/SI``
shift setup at SS, hold at FF       +4.43 ns, +10.2 ps
placed cells, cell area             50,811, 7,474.0 um2
workload power at TT, leakage       77.21 mW, 1.360 mW
drop VDD, VSS (required feed)       1.80% (12.6 mV), 2.92% (20.4 mV)
DRC                                 0 violations, 92,332 stock markers not judged
equiv                               8,556 of 8,556 registers, 193 of 193 outputs
bench                               1.51 lookups a cycle, latency 6
==================================  =============================================

Own checks, 13 of 13 (``build/own_checks/summary.txt``): floorplan_scan 27 of 27,
slvt_share 0.7%, strap_share 27.3% (M6 27.2%, M7 27.3%), gds_stack and lef_stack 0
shapes above M7, clock_tree 281.9 ps and 64.8 ps of skew, scan_shift 8,556 flip-flops in
8 chains, xprop 0 unknown on RTL and netlist, equiv_final 1,483 of 1,483, model_budget 0
groups over their share, model_arcs 5,128 arcs at five points with none failed, view_sdc
0 differences.

Memory, read every 30 seconds: the sign-off held 18 to 36 GB in its first 45 minutes
(36.1 GB at its peak, about seven minutes in) and about 26 GB through the timing audits
of its last 20 minutes, so no second whole sign-off can run beside it on this machine's 47 GB.
