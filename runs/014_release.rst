014 Recorded sign-off and release 1.0
=====================================

Commit 424c85d was cloned into an empty folder with ``build/`` linked to an
empty folder, and built and signed off with::

    make signoff SIGNOFF_ARGS=--record

The flow rebuilt the layout of run 013 from scratch, with a final DEF equal
byte for byte to run 013's, and ``make views`` built views equal byte for
byte to the committed ones. The sign-off command ran for 62 minutes and the
whole command for 69, and ended with::

    SIGNOFF PASS jambolan_tlb: 29 passed; not applicable: frozen, antenna, levels, faults, record

It wrote ``runs/signoff.csv``, committed as written in f5f3a41. A first try
gave ``--release`` and ``--record`` together, which the command refuses
(``SIGNOFF ERROR: CI and releases compare figures with the record; write it
in a run of your own``), so the record and the release are two runs.

The same checkout was then moved to f5f3a41, with no local change, and
signed off under the release bars::

    make signoff SIGNOFF_ARGS=--release

The flow and the views were up to date, so the run went straight to the
sign-off command (53 minutes; 58 for the whole command), which compared its
figures with the record and ended with::

    SIGNOFF PASS jambolan_tlb: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks passed 11 of 11 again, with the same lines as below, and the
figures equal those of the recorded run. Release 1.0 is commit f5f3a41. (This
record first named a tag ``v1.0`` here, which the repository never held; releases are
named by their commits.)

Excerpts of the recorded run
----------------------------

::

    setup/func/SS   0.097647 ns, u_miss_queue.entry_waiters[4][0][14]$_DFF_P_/QN to u_miss_queue.entry_valid[3]$_SDFFE_PP0P_/D
    hold/func/FF    0.010201 ns, u_config_sync.counter_hold[15]$_DFFE_PP_/QN to u_config_sync.counter_hold[43]$_DFFE_PP_/SI
    setup/shift/SS  4.432 ns, ring_in_valid to u_ring_node.out_check[6]$_DFFE_PP_/D
    drop/VDD        1.7997 % (at most 3), 12.6 mV at u_walker.u_chain_cache.g_way[1].u_sram.u_macro (165.5, 142.56)
    drop/VSS        2.9164 % (at most 3), 20.4 mV at u_walker.u_chain_cache.g_way[0].u_sram.u_macro (140.768, 142.176)
    mutants all     100 % (at least 85), 30 of 30 caught (2 others proved equivalent, 1 set aside)
    mutants control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
    rebuilt         views/jambolan_tlb.lef equals build/views/jambolan_tlb.lef
    goals           die_area_um2 36590 (at most 36600)
    routing rules   0 violations

Own checks::

    floorplan_scan: 26 passed, 0 failed
    slvt_share 0.7% (limit 35%) PASS
    strap_share 24.9% (M6 24.8%, M7 24.9%, limit 30%) PASS
    gds_stack 0 shapes above M7 in jambolan_tlb PASS
    lef_stack 0 shapes above M7, 0 pin shapes blocked PASS
    clock_tree latency 281.9 ps (slow clk, limit 350), skew 64.8 ps (slow clk, limit 80) PASS
    scan_shift 8 chains, 8556 flip-flops, lengths 352 to 1172 PASS
    xprop rtl seed 1: 1351 clk samples, 141 ring_clk samples, 0 unknown PASS
    xprop netlist seed 1: 1351 clk samples, 141 ring_clk samples, 0 unknown PASS
    equiv_final: 1483 of 1483 compare points proven, 0 unproven, u_walker.tag_parity proven PASS
    model_budget 2 models: 0 groups over their share, 0 groups missing, 0 arcs outside the budgets PASS

The drop map drawn after the run equals ``doc/drop_map.png`` byte for byte.

==============================  ==============  ==============
figure                          run 012         run 014
==============================  ==============  ==============
sign-off checks passed          28              29 (rebuilt)
own checks passed               8 of 8          11 of 11
router markers                  3               0
setup, SS                       +106.2 ps       +97.6 ps
hold, FF                        +9.9 ps         +10.2 ps
static drop VDD / VSS           1.78% / 2.85%   1.80% / 2.92%
mutants, all / control          30/30, 15/20    30/30, 20/20
bench runs, wall time together  2.0 s           7.9 s (7.4 s)
placed and routed cells         51,696          50,811
wire length                     475,398 um      446,692 um
==============================  ==============  ==============

The bench time in brackets is the release run's; the other run 014 figures
are the recorded run's and equal in both.

Not closed
----------

The DRC deck ran on 77 of the die's 384 windows, as in every run. The SRAM
views are typical only, so SRAM timing, power and drop are estimates. The
models' early output arcs and the SDC comparison were measured on run 012's
layout and not repeated.
