027 Metal-only revision on release 1.3's layout
===============================================

Release 1.4's netlist change (flow variant ``metal``) was built with ``make gds
RUN=metal NUM_CORES=4`` in a work tree of the release 1.3 commit with the revision's
files, starting from the final database of run 023. Synthesis of the revision's RTL
(``eco/rtl_metal.patch`` on release 1.1's patched sources) gave 44,618 cells and 8,555
registers, with ``u_walker.state`` and ``u_purge.state`` kept in their binary codes. It
serves the equivalence proofs only. The change itself (``flow/metal.tcl``) took about
three minutes, of which the detailed route of the touched nets took under a minute.

First attempts
--------------

The first script named the state registers by a glob pattern, which matched nothing
because the database keeps the escapes of ``state\[0\]``, and then stopped with ODB-0370
when it disconnected the first spare, since release 1.3 marks the spares and their tie
nets dont_touch. The script now compares names with their escapes taken off, and lifts
dont_touch from each spare that it takes and from the tie nets that it leaves.

The first working version used 14 spares: the decode of the walker's next state
``n == 4'b0110``, an AND with the purge's START decode, and a mux on each state bit
(inverter and AOI21 or OAI21). The flow read::

    timing 6_final slow: setup 2.6 ps, tns 0.0 ps, hold 38.3 ps
    l2_req_ready -> u_walker.state[1] D: rebuffer984, _080599_ ... _080629_ (AO32x1),
        spare_28_nand_1, spare_28_nor_1, spare_28_nand_0, spare_28_inverter_1,
        spare_28_aoi_oai_4

``l2_req_ready`` reaches next-state bits 1 and 2 late through the old next-state logic,
and the decode added five gates after them. Release 1.2 had 79.6 ps on this path group
in the flow's estimate. The second version (the specification's table) takes bits 1 and
2 with an AOI21 whose inputs are the other bit and an early term of the purge decode and
the state register. Bits 0 and 3 need no bit 0 in their term, because the next state is
4'b0111 only from S_L2_REQUEST or S_L2_WAIT. It uses 17 spares.

Result
------

=============================  ===================  ===================
flow's estimate                first version        release 1.4
=============================  ===================  ===================
spares used                    14                   17
setup at SS                    +2.6 ps              +26.8 ps
worst path                     ``l2_req_ready`` to  ``l2_req_ready`` to
                               ``state[1]``         ``state[3]``
new path from ``pg_req_valid`` (not in the top 20)  +68.8 ps to
                                                    ``state[2]``
hold at FF                     13.1 ps              13.1 ps
=============================  ===================  ===================

Release 1.3 read +79.6 ps at SS and 13.1 ps of hold at FF in the flow's estimate, so the
revision leaves hold where it was. The spares, by distance from the mean place of
``u_walker.state``:

==========================  =======  ========  ==========================================
spare                       master   distance  role
==========================  =======  ========  ==========================================
``spare_28_aoi_oai_4``      AOI21x1  5.2 um    bit 1 of the new next state
``spare_28_inverter_0``     INVx2    5.2 um    next-state bit 1 inverted
``spare_28_aoi_oai_0``      AOI21x1  5.8 um    bit 2 of the new next state
``spare_28_inverter_1``     INVx2    7.1 um    next-state bit 2 inverted
``spare_28_inverter_3``     INVx2    7.2 um    purge next-state bit 0 inverted
``spare_28_nor_0``          NOR2x1   6.3 um    purge next state is START
``spare_28_nand_1``         NAND2x1  4.8 um    START and state bit 1 clear, inverted
``spare_28_inverter_2``     INVx2    7.3 um    the same, for bit 1
``spare_28_nand_0``         NAND2x1  5.7 um    START and state bit 2 clear, inverted
``spare_29_inverter_2``     INVx2    15.1 um   the same, for bit 2
``spare_29_nand_1``         NAND2x1  15.8 um   next-state bits 1 and 2, inverted
``spare_29_inverter_1``     INVx2    16.0 um   next-state bits 1 and 2
``spare_29_nand_0``         NAND2x1  16.3 um   START and bits 1 and 2, inverted
``spare_29_inverter_0``     INVx2    16.7 um   next-state bit 0 inverted
``spare_28_aoi_oai_1``      OAI21x1  6.2 um    bit 0 of the new next state
``spare_41_inverter_1``     INVx2    21.4 um   next-state bit 3 inverted
``spare_28_aoi_oai_5``      OAI21x1  7.7 um    bit 3 of the new next state
==========================  =======  ========  ==========================================

Island 28 (59.9, 121.5 um), next to the state registers, gave 12 of them. Its five
inverters and two NAND2 ran out, so five cells came from island 29 (81.7, 121.5 um) and
one from island 41 (59.9, 144.4 um). The script touched 32 nets, the 17 new ones and 15
start nets (the four old next-state nets, the four state outputs, the two purge
next-state nets and five tie nets). The detailed route ended with 0 violations and no
antenna violation.

Checks
------

``make equiv_final RUN=metal`` proved the final netlist equal to the revision's RTL,
1,483 of 1,483 compare points with ``u_walker.tag_parity``'s eight included. Release
1.3's final DEF against the same RTL ended ``INCONCLUSIVE (exit 2)``, not a proof, as it
must.

``signoff run signoff/jambolan_tlb_1ghz_metal.toml --only lock,frozen``: frozen passed
5 of 5 items (base_layers, ports, pins, pin_order, outline) with cells_added,
cells_removed, cells_resized and cells_moved 0 and nets_rerouted 32, so the router moved
no neighbour. The floorplan and scan check passed 32 of 32 on the revision's final DEF,
with 17 used spares, each with no tied input and a load, and 110 unused spare flip-flops
left out of the chains.

The LEF abstract of the revision equals release 1.3's byte for byte. ``make gds views
RUN=metal`` in the main work tree at 8 threads gave a final DEF, synthesized netlist and
views equal byte for byte to this run's at 4 threads. The sign-off figures are in run 029.
