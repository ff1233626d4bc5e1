039 Release 1.5 released from a clean checkout
==============================================

A clean clone of 4d93f19, which holds run 038's record, with ``build/`` linked to an
empty folder, ran::

    make signoff SIGNOFF_ARGS="--release -j 8"

The make built release 1.5's layouts and views (about 8 minutes), signed off under the
release bars (29 minutes) and ran the own checks and the drop map (5 minutes), 42
minutes 16 seconds in all, exit status 0. The drop run 040 ran beside it for its first
9 minutes. The machine's memory in use peaked at 32 GB of 47, sampled every 30 seconds::

    SIGNOFF PASS jambolan_tlb_1ghz_respin: 31 passed; not applicable: antenna, levels, faults

The ``rebuilt`` check found ``views/``'s LEF equal to the view just built and 0 entries
different in its SS and FF Liberty views. The record check compared 17 of 17 figures
with run 038's record and found them equal. The own checks passed 13 of 13 with run
038's figures. The final DEF's sha256 begins b1c6675d, as in run 038's build of 767e755,
so the bench patch and the route proc of ``flow/report.tcl`` that came after it changed
no byte of the layout.

===================================  ===============================================
setup at SS, ``func``                +102.7 ps, ``l2_rsp_data[35]`` to
                                     ``u_walker.beat_next[3]``
hold at FF                           +12.8 ps, ``u_bank1.s2_data[0][89]`` to
                                     ``s2_data[1][83]/SI``
setup at SS, ``shift``               +3.879 ns, ``scan_en`` to the SE pin of
                                     ``u_op_port.u_request_gate.u_icg``
frozen (against release 1.4's        ports, pins, pin order, outline and the ten
footprint)                           macros' places: 0 changes
mutants                              30 of 30, and 20 of 20 in control logic, with
                                     the ``sets`` test of 75c5664
coverage                             lines 99.45%, branches 98.81%
workload power at TT                 85.29 mW
drop VDD, VSS (required feed)        2.28% (16.0 mV), 2.46% (17.2 mV)
DRC, LVS                             0 violations on 77 of 384 windows, 0 opens,
                                     0 shorts
===================================  ===============================================
