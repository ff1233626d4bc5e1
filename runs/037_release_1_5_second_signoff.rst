037 Release 1.5: sign-off of the rebuilt layout, one port without a buffer
==========================================================================

The layout of the RTL of b2c9d0c, with the bench of d6b32f3 and the shift SDC of
0ab1cfe, was signed off in the work tree at 9c8d1f0 with
``make signoff_run RUN=respin_spare SIGNOFF_ARGS="--record -j 8"`` (32 minutes)::

    SIGNOFF FAIL jambolan_tlb_1ghz_respin (not signed off): 29 passed; failed: electrical

The one failed item::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: op_req_valid

In the placed DEF ``op_req_valid`` drove ``rebuffer4393``, a buffer that placement's
repair had put in the place of the port's input buffer. Timing repair after the clock
tree took it out, and from the tree's DEF on the port drove the AND2 ``_047349_``
directly. Release 1.2's layout has 0 such ports. The fix is a scripted ECO on the routed
database (53c0cee): ``flow/port_buffers.tcl`` puts a BUFx2 between each such port and
its logic after the spare stage, with every other cell locked and only the two nets
routed again. It counts a buffer, a hold buffer, an inverter or a tie as a buffer, which
finds the same single port as the sign-off on this layout and none on release 1.2's. In
a clean clone of 53c0cee the stage placed ``port_buffer_op_req_valid`` at (2.160, 48.060)
um, removed 522 fill cells within 4 um and routed with 0 violations and 0 antenna
violations, and the flow's slacks did not move (+95.3 ps setup at SS, +13.0 ps hold at
FF). The timing models changed in the index points of that port's arcs, and the abstract
stayed byte-equal, so the models were committed again (767e755).

Everything else passed. The figures, which the next run records again with the buffer:

===================================  ===============================================
setup at SS, ``func``                +102.7 ps, ``l2_rsp_data[35]`` to
                                     ``u_walker.beat_next[3]``
hold at FF, ``func``                 +12.8 ps, ``u_bank1.s2_data[0][89]`` to
                                     ``s2_data[1][83]/SI``
setup at SS, ``shift``               +3.879 ns, ``scan_en`` to the SE pin of
                                     ``u_op_port.u_request_gate.u_icg``
frozen (against release 1.4's        ports, pins, pin order, outline, placement of
footprint)                           the ten macros: 0 changes
bench, gate-level simulation         16 of 16 items, 24 of 24 items (every run from
                                     all ones and three random start states, on the
                                     synthesized and the routed netlist)
coverage                             lines 99.45%, branches 98.81%
mutants                              29 of 30, and 20 of 20 in control logic
workload power at TT                 85.29 mW
drop VDD, VSS (required feed)        2.28% (16.0 mV), 2.46% (17.2 mV)
cells                                45,047 synthesized, buffers and ties aside
===================================  ===============================================

Mutant 24 survived again, ``u_bank0.install_way[2]`` stuck at 0 in the OR of one set's
marked ways (``tlb_bank.sv`` line 280), as in run 036. The row that run 037 wrote to
``runs/signoff.csv`` was not kept.
