016 Drop with the two bump arrays swapped
=========================================

The block's drop figures rest on the chip feeding VDD from a 40 um array starting at
(20, 20) um and VSS from one starting at (40, 40) um, which puts 24 VDD and 15 VSS
sites inside the die. To state that feed as a requirement, the drop check was run on
the release 1.0 layout with the two arrays exchanged, and once more with the present
feed by the same method.

``signoff/power_sources.py`` takes ``--swap``, which exchanges the arrays. The
swapped feed was written from the same placed DEF as the present one::

    python3 signoff/power_sources.py --def build/flow/results/asap7/jambolan_tlb/base/3_place.def --swap --out signoff/power_sources_swapped.toml

The present file, generated again without ``--swap``, is byte-identical to the
committed one. The configuration now includes its feed file through the ``feed``
entry of ``[vars]``, which names ``signoff/power_sources.toml``, so the default run
is unchanged. Both runs read the final DEF of runs 013 and 014 (sha256 0c761328...)::

    signoff run signoff/jambolan_tlb.toml --only ir -j 4 --out build/feeds11/signoff_default
    signoff run signoff/jambolan_tlb.toml -D feed=signoff/power_sources_swapped.toml --only ir -j 4 --out build/feeds11/signoff_swapped

The drop check measures the workload's power itself (77.2 mW in both). Each run took
15 minutes and 2.2 GB.

::

    default  drop/VDD  1.7997 % (at most 3), 12.6 mV at u_walker.u_chain_cache.g_way[1].u_sram.u_macro (165.5, 142.56)
    default  drop/VSS  2.9164 % (at most 3), 20.4 mV at u_walker.u_chain_cache.g_way[0].u_sram.u_macro (140.768, 142.176)
    swapped  drop/VDD  3.0839 % (at most 3), 21.6 mV at u_walker.u_chain_cache.g_way[0].u_sram.u_macro (140.768, 142.56)
    swapped  drop/VSS  1.6854 % (at most 3), 11.8 mV at u_walker.u_chain_cache.g_way[1].u_sram.u_macro (165.5, 142.176)

==================  ================  ================
figure              present feed      arrays swapped
==================  ================  ================
VDD feed points     24                15
VSS feed points     15                24
VDD worst drop      12.6 mV, 1.80%    21.6 mV, 3.08%
VSS worst drop      20.4 mV, 2.92%    11.8 mV, 1.69%
ir check            pass              fail (VDD)
==================  ================  ================

The default run repeats run 014's figures exactly, and its drop map equals the one of
run 014 byte for byte. With the arrays swapped, VDD exceeds the limit by 0.6 mV, so the
feed positions are a requirement on the chip and are stated as one in *Integration
notes*, section Power.

Not checked
-----------

Why the 15-site array drops 1.2 mV more on VDD than on VSS was not analysed. The run's
report does not record which feed file was included, only the point counts. The runs
were made on the release 1.0 layout, not on release 1.1's ECO layout, whose grid and
SRAMs are the same and whose power differs only by the ECO's cells.
