018 Recorded sign-off and release 1.1
=====================================

Release 1.1 is the ECO of run 015 on release 1.0's routed database, with the models of
run 017. Between run 015 and this run the ECO script changed in one respect (commit
09c296c): besides every start cell, every start net that gains no load of the new cones
stays dont_touch through repair. Without that, repair on global routes buffered a start
net (``_003349_``) whose estimate differed from its extraction, and the new wire shifted
hold elsewhere: on the layout of run 015 the sign-off command's slack check
(``--only slack``) gave 7.05 ps of hold at FF. With the rule it gives 10.2 ps, as in
release 1.0, and the ECO adds 213 cells instead of 232 and reroutes 500 nets instead of
538.

Recorded run
------------

Commit 849de77 was cloned into an empty folder with ``build/`` linked to an empty
folder, and built and signed off with::

    make signoff SIGNOFF_ARGS=--record

The flow rebuilt release 1.0's database from scratch, with a final DEF equal byte for
byte to run 014's (sha256 ``0c761328...``), then the ECO, whose final DEF was the same as
in every earlier build of this script (sha256 ``f099ca7f...``), and the views of both.
The whole command took 86 minutes, of which the sign-off command took 59 and the own
checks 8. The sign-off command ended with::

    SIGNOFF PASS jambolan_tlb_eco: 30 passed; not applicable: antenna, levels, faults, record

It wrote release 1.1's figures to ``runs/signoff.csv``, committed as written in 6671546.
The own checks passed 13 of 13 and the drop map was drawn. The make still ended with
exit status 2: ``tee`` could not open the sign-off log in ``build/signoff/``, which did
not exist yet on a clean checkout, and the pipeline took its status. Commit e73d78b makes
the folder first.

Excerpts of the recorded run
----------------------------

::

    frozen   ports        0 changes
    frozen   pins         0 changes
    frozen   pin_order    0 changes
    frozen   outline      0 changes
    frozen   clock_tree   0 changes   (note: frozen.except allows 1 changes)
    frozen   placement    0 changes   (note: frozen.except allows 63 changes)
    frozen   listed       0 frozen.except names that match no change
    goals    cells_added     213 (at most 288)
    goals    cells_removed   63 (at most 63)
    goals    cells_moved     0 (at most 0)
    goals    nets_rerouted   500 (at most 660)
    goals    bench_lookups_per_cycle 1.51 (at least 1.4)
    goals    die_area_um2    36590 (at most 36600)
    setup/func/SS   0.09247 ns, u_walker.beat_next[4]$_DFF_P_/QN to u_walker.request_address[32]$_DFFE_PP_/D
    hold/func/FF    0.0102 ns, u_config_sync.counter_hold[15]$_DFFE_PP_/QN to u_config_sync.counter_hold[43]$_DFFE_PP_/SI
    setup/shift/SS  4.432 ns, ring_in_valid to u_ring_node.out_check[6]$_DFFE_PP_/D
    drop/VDD        1.8 % (at most 3), 12.6 mV at u_walker.u_chain_cache.g_way[1].u_sram.u_macro (165.5, 142.56)
    drop/VSS        2.9179 % (at most 3), 20.4 mV at u_walker.u_chain_cache.g_way[0].u_sram.u_macro (140.768, 142.176)
    lines           99.446 % (at least 90), 897 of 902 covered
    branches        98.78 % (at least 90), 405 of 410 covered
    mutants all     100 % (at least 85), 30 of 30 caught (2 others proved equivalent, 1 set aside)
    mutants control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
    equiv registers 8555 of 8555 registers' next states proved equal to the synthesised netlist
    rebuilt         views/jambolan_tlb.lef equals build/views_eco/jambolan_tlb.lef
    rebuilt         views/jambolan_tlb_ss.lib, _ff.lib: 0 entries differ from build/views_eco/
    routing rules   0 violations
    lvs opens       0 of 52884 nets open
    clocks          port_skew/func/SS/clk 0.016425 ns (at most 0.05555), 0 of 570 port registers over

Of the 213 added cells, 127 carry the names of the patch's copied gates, 24 were written
by repair's remapping of the new cones and 62 are repair buffers (49 for timing, 13 for
slew); filler and decap cells are not counted. The 63 removed cells are exactly the
``except`` list. The flow's own estimate after the ECO was +81.5 ps setup at SS and
+10.4 ps hold at FF; the sign-off's is +92.5 ps and +10.2 ps.

Own checks::

    floorplan_scan: 26 passed, 0 failed
    slvt_share 0.9% (limit 35%) PASS
    strap_share 24.9% (M6 24.8%, M7 24.9%, limit 30%) PASS
    gds_stack 0 shapes above M7 in jambolan_tlb PASS
    lef_stack 0 shapes above M7, 0 pin shapes blocked PASS
    clock_tree latency 281.9 ps (slow clk, limit 350), skew 64.7 ps (slow clk, limit 80) PASS
    scan_shift 8 chains, 8555 flip-flops, lengths 352 to 1172 PASS
    xprop rtl seed 1: 1351 clk samples, 141 ring_clk samples, 0 unknown PASS
    xprop netlist seed 1: 1351 clk samples, 141 ring_clk samples, 0 unknown PASS
    equiv_final: 1483 of 1483 compare points proven, 0 unproven, u_walker.tag_parity proven PASS
    model_budget 2 models: 0 groups over their share, 0 groups missing, 0 arcs outside the budgets PASS
    model_arcs 5128 arcs at 80 ps and 5 fF, 0 failed PASS
    view_sdc func, shift: 0 differences PASS
    own checks: 13 passed, 0 failed

``model_arcs`` gave a largest pessimism of 1.117 ps (SS setup, ``op_req_va[47]``), and its
bad case (the rising clock-to-output table of ``if_req_ready`` at 0) failed as it must,
752.994 ps optimistic. ``view_sdc`` compared 18,432 setup and 18,422 hold endpoints in
``func`` and 18,440 and 18,430 in ``shift``, and its bad case (100 ps of input delay on
``rst_n``) failed at ``u_core_reset_sync.stage1``. The drop map gives 12.6 mV on VDD and
20.4 mV on VSS at the same points as the sign-off.

Release run
-----------

Commit 51007a2, which holds the record above and the release documents, was cloned
into an empty folder with ``build/`` linked to an empty folder, and built and signed
off under the release bars with::

    make signoff SIGNOFF_ARGS=--release

The flow rebuilt release 1.0's final DEF (sha256 ``0c761328...``) and the ECO's
(``f099ca7f...``) byte for byte, and the views equal to the committed ones. The whole
command took 95 minutes, of which the sign-off command took 65. It started after the
sign-off command of release 1.0's run below had ended, while that run's own checks were
still running. It ended with::

    SIGNOFF PASS jambolan_tlb_eco: 31 passed; not applicable: antenna, levels, faults

Its record check compared all 15 figures with the recorded run and found each equal
(setup 0.09247 ns, hold 0.0102 ns, 45,043 synthesized cells, 77.231 mW among them). The
frozen check and the goals gave the same figures as the recorded run (0 changes to each
kept item; 213 added, 63 removed, 0 moved, 500 nets rerouted). The own checks passed 13
of 13 with the same lines as above, the drop map equals the committed one byte for
byte, and the make ended with status 0. Release 1.1 is commit 51007a2.

Drop with the arrays swapped, on release 1.1's layout
-----------------------------------------------------

Run 016 measured the swapped feed on release 1.0's layout. On the recorded run's build
of release 1.1 the same drop check ran with its own output folder::

    signoff run signoff/jambolan_tlb_eco.toml -D feed=signoff/power_sources_swapped.toml --only ir --out build/signoff/ir_swapped_eco

It took 21 minutes, beside another sign-off run, and ended SIGNOFF FAIL, as it must
with this feed::

    FAIL  ir           1 of 2 items passed, 1287 s
            fail drop/VDD: 3.0851 % (at most 3), 21.6 mV at u_walker.u_chain_cache.g_way[0].u_sram.u_macro (140.768, 142.56)
    drop/VSS | 1.6859 % (at most 3), 11.8 mV at u_walker.u_chain_cache.g_way[1].u_sram.u_macro (165.5, 142.176)

With the required feed the recorded run gave 1.80% on VDD and 2.92% on VSS. The ECO's
cells moved the drops by under 0.01 points against release 1.0's (runs 014 and 016).

Release 1.0's configuration on the same build
---------------------------------------------

On the recorded run's checkout (moved to commit 6671546, which changes no input of the
flow), release 1.0's configuration was signed off again with::

    make signoff_release_1_0

The databases and views were up to date, so the run went straight to the sign-off
command. It ran for 66 minutes (the whole make for 74), beside the drop run above and a
CI run, and ended with::

    SIGNOFF PASS jambolan_tlb: 30 passed; not applicable: frozen, antenna, levels, faults

Its record check compared all 15 recorded figures of release 1.0 and found each equal
to run 014's (setup 0.097647 ns, hold 0.010201 ns, 44,751 synthesized cells among
them). The rebuilt check found ``views/release_1.0/`` equal to the views just built.
The own checks passed 13 of 13 on release 1.0's layout, ``model_arcs`` and ``view_sdc``
included, and the make ended with status 0::

    slvt_share 0.7% (limit 35%) PASS
    clock_tree latency 281.9 ps (slow clk, limit 350), skew 64.8 ps (slow clk, limit 80) PASS
    scan_shift 8 chains, 8556 flip-flops, lengths 352 to 1172 PASS
    equiv_final: 1483 of 1483 compare points proven, 0 unproven, u_walker.tag_parity proven PASS
    model_arcs 5128 arcs at 80 ps and 5 fF, 0 failed PASS
    view_sdc func, shift: 0 differences PASS
    own checks: 13 passed, 0 failed
