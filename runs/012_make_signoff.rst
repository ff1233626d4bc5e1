012 make signoff from a clean checkout
======================================

Commit 465ed8d (RTL freeze) was cloned into an empty folder beside the
project's other checkouts, with ``build/`` linked to an empty folder, and
built and signed off with::

    make signoff SIGNOFF_ARGS=--record

The first invocation built the platform copy, synthesis and the whole flow to
the GDS (about 8 minutes), but the sign-off command was killed by the
operating system 304 s into its run, while a CI run on another checkout took
memory at the same time (the ``rtl`` check's reader exited with signal 9).
The command needs about 22 GB on its own. A second ``make signoff`` in the
same checkout found the flow's results up to date, ran the sign-off command
alone (48 minutes) and then the own checks. The layout equals run 012 of the
main build folder (commit 308eead), which gave the same slack by the flow's
extraction.

The command ended with::

    SIGNOFF PASS jambolan_tlb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote its 15 figures to ``runs/signoff.csv``, which the command
generates and which is committed as written.

Excerpts of the report
----------------------

::

    setup/func/SS   0.10619 ns, u_miss_queue.entry_waiters[4][1][10]$_DFF_P_/QN to u_miss_queue.entry_valid[7]$_SDFFE_PP0P_/D
    hold/func/FF    0.009883 ns, u_bank1.s2_data[0][89]$_DFF_P_/QN to u_bank1.s2_data[1][78]$_DFF_P_/SI
    hold/func/SS    0.029672 ns, u_config_sync.counter_hold[28]$_DFFE_PP_/QN to u_config_sync.counter_hold[29]$_DFFE_PP_/SI
    setup/shift/SS  4.311 ns, ring_in_valid to u_ring_node.out_check[5]$_DFFE_PP_/D
    port_skew/func/SS/clk  0.009626 ns (at most 0.05555); 0 of 570 port registers over
    slew/func/TT    29.949 ps (at most 60); 0 of 8556 clock pins over
    drop/VDD        1.7839 % (at most 3), 12.5 mV at u_walker.u_chain_cache.g_way[1].u_sram.u_macro
    drop/VSS        2.8534 % (at most 3), 20 mV at u_walker.u_chain_cache.g_way[0].u_sram.u_macro
    lines           99.446 % (at least 90), 898 of 903 covered
    branches        98.78 % (at least 90), 405 of 410 covered
    mutants all     100 % (at least 85), 30 of 30 caught
    mutants control 75 % (at least 70), 15 of 20 caught
    total power     77.39 mW on the run test=workload, mode func, corner TT

Gate-level simulation passed all 12 runs on both the synthesized and the
final netlist (24 of 24), and bench 16 of 16. The notes of the run say what
it left out: the DRC deck ran on 77 of the die's 384 windows, the SRAM
timing and power rest on typical-only views and are estimates, activity
comes from a run without cell delays, and one of 27,121 compare points of
the RTL match (``u_walker.tag_parity``) rests on 20,000 random cycles
rather than a proof.

Own checks
----------

::

    floorplan_scan: 23 passed, 0 failed
    slvt_share 2.7% (limit 35%) PASS
    strap_share 24.9% (M6 24.8%, M7 24.9%, limit 30%) PASS
    gds_stack 0 shapes above M7 in jambolan_tlb PASS
    clock_tree latency 301.1 ps (slow clk, limit 350), skew 66.1 ps (slow clk, limit 80) PASS
    scan_shift 8 chains, 8556 flip-flops, lengths 352 to 1172 PASS
    xprop rtl seed 1: 1351 clk samples, 141 ring_clk samples, 0 unknown PASS
    xprop netlist seed 1: 1351 clk samples, 141 ring_clk samples, 0 unknown PASS

Not closed
----------

The router's own check still leaves 3 M4 spacing markers at the 0.02 um
gaps between back-to-back way SRAMs, which the sign-off checks do not count
(run 011). Hold at FF has 9.9 ps of margin.
