040 Release 1.5: drop with the two bump arrays swapped
======================================================

The swapped feed is reported only, and the required feed stays a condition on the chip.
On run 038's build (a clean clone of 767e755), beside the flow stage of run 039::

    signoff run signoff/jambolan_tlb_1ghz_respin.toml -j 4 -D feed=signoff/power_sources_1ghz_swapped.toml --only ir --out <own folder>

It took 8 minutes 52 seconds and ended with SIGNOFF FAIL, as expected:

=========  ====================================================  ==========================
rail       worst drop                                            release 1.4 (run 034)
=========  ====================================================  ==========================
VDD        4.0549% (28.4 mV), fails, at chain-head SRAM way 0     4.0657%, fails
VSS        1.4844% (10.4 mV), at chain-head SRAM way 1           1.4886%
=========  ====================================================  ==========================

With the required feed the same build drops 2.28% on VDD and 2.46% on VSS (run 038).
