021 Release 1.2, the 1.0 GHz grade
==================================

The grade's layout of run 020 was signed off in the work tree at commit 87bdefe, with

::

    make signoff SIGNOFF_ARGS=--record

``make`` found the databases of releases 1.0, 1.1 and the grade and their views up to
date, so the run went straight to the sign-off command, which took 80 minutes, of which
the timing audit of the constraints took about 65. It ended with::

    SIGNOFF PASS jambolan_tlb_1ghz: 30 passed; not applicable: antenna, levels, faults, record

It wrote the grade's 15 figures to ``runs/signoff.csv``, committed as written in fecfd07.
The own checks passed 13 of 13, and the drop map was drawn.

Excerpts of the recorded run
----------------------------

::

    frozen   ports        0 changes
    frozen   pins         0 changes
    frozen   pin_order    0 changes
    frozen   outline      0 changes
    slack    setup/func/SS   0.096086 ns, u_miss_queue.entry_waiters[4][1][10]$_DFF_P_/QN to u_miss_queue.entry_valid[1]$_SDFFE_PP0P_/D
    slack    output_setup/func/SS   0.11831 ns, u_core_reset_sync.stage2$_DFF_P_/QN to pg_req_ready
    slack    hold/func/FF    0.012861 ns, u_bank1.s2_data[2][65]$_DFF_P_/QN to u_bank1.s2_data[1][55]$_DFF_P_/SI
    slack    output_hold/func/FF   0.047958 ns, u_if_port.rsp_id[2]$_SDFF_PP0_/QN to if_rsp_id[2]
    slack    setup/shift/SS  4.2814 ns, ring_in_start to u_ring_node.read_data[23]$_DFFE_PP_/D
    electrical slew/func/SS  0 pins over; worst rebuffer1116/Y 0.2632 ns (at most 0.32)
    size     cells        44982 cells (at most 96000), buffers and ties aside; 64000 planned
    power    total        85.58 mW on the run test=workload, mode func, corner TT
    ir       drop/VDD     2.2877 % (at most 3), 16 mV at u_walker.u_chain_cache.g_way[1].u_sram.u_macro (165.5, 142.56)
    ir       drop/VSS     2.4696 % (at most 3), 17.3 mV at u_walker.u_chain_cache.g_way[0].u_sram.u_macro (140.768, 142.176)
    drc      deck         ran 258 rules on 77 of the die's 384 windows; 0 violations, 100623 stock markers not judged
    lvs      opens        0 of 53920 nets open; shorts 0
    routing  rules        0 violations
    coverage lines        99.446 % (at least 90), 897 of 902 covered
    coverage branches     98.78 % (at least 90), 405 of 410 covered
    mutants  all          100 % (at least 85), 30 of 30 caught
    mutants  control      100 % (at least 70), 20 of 20 caught
    goals    bench_lookups_per_cycle 1.46 (at least 1.4); bench_max_hit_latency_cycles 6 (at most 6); die_area_um2 36590 (at most 36600)

The worst setup path at SS is in the miss queue, as in release 1.0, and the worst hold at
FF is a scan path between two read-data registers of bank 1, which the functional mode
times because the kit's SI checks do not depend on SE. The bench's throughput reads 1.46
lookups a cycle against 1.51 on release 1.1, with the same RTL and bench. The sign-off
runs the bench with ``clk`` at 1.000 ns and ``ring_clk`` at 10 ns, so the two clocks
stand in another ratio than at 900 MHz. Why the figure moves was not traced.

Own checks of the recorded run
------------------------------

::

    floorplan_scan: 26 passed, 0 failed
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

Drop with both feeds
--------------------

=================  =================================  =================================
feed               VDD                                VSS
=================  =================================  =================================
as required        2.29% (16.0 mV), passes            2.47% (17.3 mV), passes
arrays swapped     4.07% (28.5 mV), fails             1.49% (10.4 mV)
=================  =================================  =================================

The required feed is this run's. The swapped feed was measured on the same final DEF
in run 020 (``signoff run signoff/jambolan_tlb_1ghz.toml -D
feed=signoff/power_sources_1ghz_swapped.toml --only ir`` with its own output folder).

Against release 1.1
-------------------

=============================  =====================  =====================
figure                         release 1.1, run 018   release 1.2, run 021
=============================  =====================  =====================
period of ``clk``              1.111 ns               1.000 ns
setup at SS                    +92.5 ps               +96.1 ps
hold at FF                     +10.2 ps               +12.9 ps
cells synthesized              45,043                 45,180
cells placed and routed        50,961                 52,020
SLVT share                     0.9%                   1.3%
clock insertion, skew at SS    281.9 ps, 64.7 ps      310.4 ps, 63.3 ps
power at TT, workload          77.2 mW                85.6 mW
drop VDD, VSS                  1.80%, 2.92%           2.29%, 2.47%
strap share M6, M7             27.2%, 27.3%           29.1%, 29.5%
wire length                    452,534 um             477,797 um
=============================  =====================  =====================

Release 1.1's strap share is the corrected count (run 020), not run 018's.

Releases 1.0 and 1.1
--------------------

The same build holds release 1.0's and release 1.1's final DEFs equal byte for byte to
run 018's (sha256 ``0c761328...`` and ``f099ca7f...``). Their configurations were run
again under the new lock in this work, but not in full. ``make signoff_release_1_1``
passed lock, rebuilt, size, structure, bench, design, coverage, equiv and frozen, and
then the sign-off command was stopped by the kernel's out-of-memory killer, because two
drop runs and the grade's own checks ran beside it; its own checks then passed 13 of 13.
For release 1.0, ``signoff run signoff/jambolan_tlb.toml --only lock,size,rebuilt``
passed and ``make own_checks`` passed 13 of 13. The whole sign-off of either
configuration was not repeated.

Release run
-----------

The release run rebuilt everything from a clean checkout of commit fecfd07 in its own
folder, with an empty ``build/``:

::

    make signoff SIGNOFF_ARGS=--release

The flow rebuilt release 1.0's, release 1.1's and the grade's databases, each final DEF
equal byte for byte to those of the recorded run (sha256 ``0c761328...``,
``f099ca7f...`` and ``c0a71e58...``). The sign-off command took 83 minutes and ended
with::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS jambolan_tlb_1ghz: 31 passed; not applicable: antenna, levels, faults

Every recorded figure was equal to the record within its tolerance. The own checks then
passed 13 of 13 with the figures of the recorded run, the drop map gave the same worst
points, and the make ended with status 0 after 127 minutes in all. Release 1.2 is
commit fecfd07. The commits after it change only documents and run records.
