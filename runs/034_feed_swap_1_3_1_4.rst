034 Drop with the two bump arrays swapped, on releases 1.3 and 1.4
==================================================================

The required feed brings VDD in at 24 points and VSS at 15 of the M7 straps. Run 020
measured the drop with the two arrays swapped on release 1.2's layout, and the spares of
release 1.3 and the revision's wiring of release 1.4 had not been measured with it. On
the build of run 033 (clean clone of 7b09056, all five final DEFs equal byte for byte to
the record builds), the sign-off's drop check ran once for each configuration, side by
side, each with its own output folder outside the tree and nothing else running::

    signoff run signoff/jambolan_tlb_1ghz_spare.toml -j 4 \
        -D feed=signoff/power_sources_1ghz_swapped.toml --only ir --out <build>/signoff/ir_swapped_spare
    signoff run signoff/jambolan_tlb_1ghz_metal.toml -j 4 \
        -D feed=signoff/power_sources_1ghz_swapped.toml --only ir --out <build>/signoff/ir_swapped_metal

The feed file is the one that run 020 generated (``signoff/power_sources.py --swap`` from
the grade's placed DEF, as is the required feed of every release of the grade). Each run took 8 minutes and
ended SIGNOFF FAIL, as it must with this feed::

    jambolan_tlb_1ghz_spare
    FAIL  ir           1 of 2 items passed, 495 s
            fail drop/VDD: 4.0664 % (at most 3), 28.5 mV at u_walker.u_chain_cache.g_way[0].u_sram.u_macro (140.768, 142.56)
    drop/VSS | 1.4889 % (at most 3), 10.4 mV at u_walker.u_chain_cache.g_way[1].u_sram.u_macro (165.5, 142.176)

    jambolan_tlb_1ghz_metal
    FAIL  ir           1 of 2 items passed, 490 s
            fail drop/VDD: 4.0657 % (at most 3), 28.5 mV at u_walker.u_chain_cache.g_way[0].u_sram.u_macro (140.768, 142.56)
    drop/VSS | 1.4886 % (at most 3), 10.4 mV at u_walker.u_chain_cache.g_way[1].u_sram.u_macro (165.5, 142.176)

=========================  ============================  ============================
feed                       VDD                           VSS
=========================  ============================  ============================
required, release 1.3      2.29% (16.0 mV), passes       2.47% (17.3 mV), passes
(run 033)
required, release 1.4      2.29% (16.0 mV), passes       2.47% (17.3 mV), passes
(run 031)
swapped, release 1.2       4.0661% (28.5 mV), fails      1.49% (10.4 mV)
(run 020)
swapped, release 1.3       4.0664% (28.5 mV), fails      1.4889% (10.4 mV)
swapped, release 1.4       4.0657% (28.5 mV), fails      1.4886% (10.4 mV)
=========================  ============================  ============================

The spares and the revision move the swapped-feed drop by under 0.001 points, at the same
worst pin, the chain-head SRAM of way 0. The figure is reported only: the specification
requires the feed as it is, and with the arrays swapped VDD fails on every release of
the grade. The feed and its phase stay a requirement on the chip.
