038 Release 1.5: recorded sign-off
==================================

A clean clone of 767e755 with ``build/`` linked to an empty folder built release 1.5's
layouts and views with ``make gds RUN=respin`` and ``make gds views RUN=respin_spare``
(8 minutes 34 seconds), with the port-buffer ECO of run 037, and then ran::

    make signoff SIGNOFF_ARGS="--record -j 8"

The make found the flows and views current and went to the sign-off (31 minutes) and
the own checks and drop map (4 minutes), 35 minutes 30 seconds in all, exit status 0::

    SIGNOFF PASS jambolan_tlb_1ghz_respin: 30 passed; not applicable: antenna, levels, faults, record

The run wrote release 1.5's 15 record figures to ``runs/signoff.csv`` (4d93f19). The own
checks passed 13 of 13. The machine's memory in use peaked at 44 GB of 47, sampled every
20 seconds, at a time when a mutation run in another clone and a rebuild of the spare
stages ran beside it.

===================================  ===============================================
setup at SS, ``func``                +102.7 ps, ``l2_rsp_data[35]`` to
                                     ``u_walker.beat_next[3]``
hold at FF                           +12.8 ps, ``u_bank1.s2_data[0][89]`` to
                                     ``s2_data[1][83]/SI``
setup at SS, ``shift``               +3.879 ns, ``scan_en`` to the SE pin of
                                     ``u_op_port.u_request_gate.u_icg``
frozen (against release 1.4's        ports, pins, pin order, outline and the ten
footprint)                           macros' places: 0 changes
electrical                           ``port_buffers``: 0 ports meet logic with no
                                     buffer
goals                                1.46 lookups a cycle; latency 6; die 36,590 um2
cells                                45,141 synthesized (45,047 logic cells, 8,640
                                     registers), 52,349 placed, 7,499.7 um2
workload power at TT, leakage        85.29 mW, 1.370 mW
drop VDD, VSS (required feed)        2.28% (16.0 mV), 2.46% (17.2 mV)
DRC                                  0 violations on 77 of 384 windows, 102,647
                                     markers in 13 rules that stock blocks break
LVS, routing                         0 opens, 0 shorts, 0 router violations
coverage                             lines 99.45%, branches 98.81%
mutants                              29 of 30, and 20 of 20 in control logic
===================================  ===============================================

=============  ======================================================================
own check      result
=============  ======================================================================
clock_tree     insertion 294.4 ps, skew 74.0 ps, ``clk`` at SS, with the SRAM clock pins
floorplan      32 items passed; 54 islands, 677 spares, 109 of them unused flip-flops,
               every logic cell within 17.8 um of an island
scan_shift     8 chains, 8,640 flip-flops, lengths 437 to 1,172
equiv_final    1,483 of 1,483 compare points, ``u_walker.tag_parity`` included
model_budget   least margin 107.2 ps (``l2_`` at SS)
model_arcs     5,128 arcs at five points, none optimistic
slvt_share     1.7%
strap_share    29.5% (M6 29.1%, M7 29.5%)
others         gds_stack, lef_stack, xprop on the RTL and the netlist, view_sdc: pass
=============  ======================================================================

Mutant 24 survived again, since this run's bench (767e755) is the one of run 037. The
cause was in the bench. Every install that the bench made was a replayed miss, and the
replay's hit marks the way just written, so a missing install mark could never change a
victim. With that mutant planted for one chosen set and way, none of the twelve runs
caught it in bank 0's sets 0, 71, 179 and 255 or bank 1's sets 81 and 200, nor for the
other three ways of set 179. The ``sets`` test now fills every way of every set with
loads that are not replayed and checks the victims that follow (75c5664). It caught 520
of 520 such mutants (every way of every fourth set of each bank, and the two parity
sets), and a mutation run in another clone caught 30 of 30.
