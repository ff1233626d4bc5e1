019 First placement and route at 1.000 ns
==========================================

The 1.0 GHz grade (flow variant ``1ghz``) synthesizes release 1.1's patched RTL from
``constraints/1ghz/func.sdc``, which differs from ``constraints/func.sdc`` only in the
1,000 ps period, and goes through the flow of releases 1.0 and 1.1 with release 1.0's
outline, macro placement, pin script and power grid. ``make place RUN=1ghz`` and ``make
grt RUN=1ghz`` ran at 8 threads in the work tree of commit c0ed23a.

Synthesis and placement
-----------------------

Synthesis gave 45,190 cells (release 1.1: 45,043), 8,555 registers and 17,929 um2,
with a worst slack of -85.9 ps on its own wire estimate. Its worst paths run from
``u_purge.state`` through weakly driven nets (an ``INVx1`` driving 24 fF at 241 ps of
slew) into the banks' ``s1_nru`` and ``s1_valid_bits`` registers, which the placement's
repair resizes. At 1,111 ps the same synthesis step read -60.5 ps on release 1.0.

After detailed placement the worst setup slack at SS, with the scan flip-flops, the clock
gates, the 5% derates and 33 ps of uncertainty in, is +10.8 ps (ideal clocks, placement
parasitics). The groups that the plan watches:

=========================================  ==========  ====================================================
path group                                 slack (ps)  worst path
=========================================  ==========  ====================================================
walker ``beat_next`` to ``request_address``  +132.5    ``beat_next[3]`` to ``request_address[33]``
any endpoint in the walker                 +78.4       ``l2_rsp_valid`` to ``u_walker.state[2]``
way SRAM read data to registers            +664.5      ``rd_out[85]`` to ``u_bank1.s2_data[3][85]``
chain-head SRAM read data to registers     +109.8      ``rd_out[11]`` to ``valid_bits[189]``
into the way SRAMs                         +215.0      ``u_walker.state[2]`` to ``ce_in``
into the chain-head SRAMs                  +101.2      ``anchor_index[13]`` to ``wd_in[63]``
``if_`` and ``op_`` inputs (617 ps inside) +225.8      ``op_req_asid[10]`` to ``u_op_port.s0_set[7]``
``if_`` and ``op_`` outputs                +109.7      ``u_core_reset_sync.stage2`` to ``op_req_ready``
``l2_`` inputs (467 ps inside)             +78.4       ``l2_rsp_valid`` to ``u_walker.state[2]``
``l2_`` outputs                            +85.3       ``u_core_reset_sync.stage2`` to ``l2_req_valid``
``pg_`` inputs (517 ps inside)             +238.9      ``pg_req_valid`` to ``u_purge.asid_kind``
``pg_`` outputs                            +131.6      ``u_core_reset_sync.stage2`` to ``pg_req_ready``
clock gate enables                         +253.0      ``l2_rsp_valid`` to ``u_walker.u_beat_gate``
miss queue                                 +10.8       ``u_bank1.s3_word[43]`` to ``entry_valid[0]``
banks                                      +43.2       ``u_walker.state[2]`` to ``u_bank1.s1_nru[1]``
=========================================  ==========  ====================================================

So placed timing is within 1.1% of the period with every group met, and no path needs an
RTL change. The compare and select after the way SRAM reads, which the plan feared, is
not near: the read data is registered in the pin channels, and the compare starts from
those registers. SLVT is 2,597 of 49,442 cells (5.3%), placed by the repair on the
miss queue's valid logic and the banks' stage-1 state.

After the tree and its repair the flow read +66.0 ps of setup at SS and +10.0 ps of hold
at FF (its own estimate).

Global route
------------

The first global route ended with two M2 and M4 gcell edges one track over their
adjusted capacity, at (85.5 to 86.1, 89.5 to 92.3) um: 2 to 4 um above the way SRAM row
and 10 um east of the mouth of bank 0's first pin channel, where the read data of the
channels fans out east and west to the compare logic. Release 1.1 had no such edge, but
the grade's repair put about 400 more cells in the die, many of them in that band. The
Makefile stops on any over-full edge.

Fix: ``flow/macros_1ghz.tcl`` runs the macro script of releases 1.0 and 1.1 and then
holds the 12 um band above the way row between the mouths to 50% density during global
placement (the mouths keep their 40%). Global route then ended with no over-full edge
(``Total 4158707 821637 19.76% 0 / 0 / 0``), at +43.3 ps of setup at SS and +7.8 ps of
hold at FF (flow estimates).

==============================  ===============  ===============
figure                          first route      band at 50%
==============================  ===============  ===============
edges over adjusted capacity    2 (M2, M4)       0
routing resources used          19.79%           19.76%
setup at SS after repair        +51.6 ps         +43.3 ps
hold at FF after repair         -3.8 ps          +7.8 ps
==============================  ===============  ===============

Not checked here
----------------

These runs used release 1.1's grid, which the 1.0 GHz drop does not allow (run 020). No
sign-off was run on them.
