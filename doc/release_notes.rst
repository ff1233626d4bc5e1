Release notes
=============

``jambolan_tlb`` has been released six times. Releases 1.1
to 1.3 carry the same RTL and testbench. Release 1.2 closes that RTL a second time at
1.000 ns, so that one layout serves both the 900 MHz and the 1.0 GHz part and drops into
release 1.1's place on the chip, release 1.3 adds spare cells to release 1.2's layout,
release 1.4 changes one rule of the walk with those spares and new metal alone, and
release 1.5 mends three faults of release 1.4 in a new layout of the same footprint.
Releases are named by their commits, and the repository holds no release tags.

=======  ========================  ========  ==============================  ==================================
release  commit                    ``clk``   layout                          target, and run of the release
=======  ========================  ========  ==============================  ==================================
1.5      4d93f19                   1.000 ns  new layout of the fixed RTL in  ``make signoff``, run 039
                                             release 1.4's footprint, with   (record run 038)
                                             spare islands
1.4      7b09056                   1.000 ns  metal-only revision of          ``make signoff_release_1_4``, run 031
                                             release 1.3                     (record run 029)
1.3      50fa439                   1.000 ns  spare islands on release 1.2's  ``make signoff_release_1_3``,
                                             routed database                 run 028
1.2      fecfd07                   1.000 ns  synthesized and placed anew in  ``make signoff_release_1_2``,
                                             release 1.1's outline and pins  run 021
1.1      51007a2                   1.111 ns  ECO on release 1.0's routed     ``make signoff_release_1_1``,
                                             database                        run 018
1.0      f5f3a41                   1.111 ns  first layout                    ``make signoff_release_1_0``,
                                                                             run 014
=======  ========================  ========  ==============================  ==================================

The configurations are ``signoff/jambolan_tlb_1ghz_respin.toml``,
``signoff/jambolan_tlb_1ghz_metal.toml``,
``signoff/jambolan_tlb_1ghz_spare.toml``, ``signoff/jambolan_tlb_1ghz.toml``,
``signoff/jambolan_tlb_eco.toml`` and ``signoff/jambolan_tlb.toml``, newest first.
``make signoff`` builds release 1.5 alone and signs it off. Releases 1.0 to 1.4 were
released with ``make signoff`` of their own commits, and the table names the targets that
sign them off at release 1.4's commit 7b09056, where ``make signoff_release_1_4``
rebuilds the databases of all five. Release 1.5 needs none of their ECO, spare or metal
stages, and the targets are not run at later commits. At 7b09056 each of the five
configurations has
passed its target: release 1.4 (run 031), release 1.3 (run 033) and release 1.2 (run 035)
under the release bars from clean checkouts, release 1.0 with the record check (run 030),
and release 1.1 with the record check at 99b9737, which adds only a run record (run
032).


Release 1.5
-----------

Release 1.5 is a new layout, flow variants ``respin`` (``make gds RUN=respin``) and
``respin_spare`` (``make gds RUN=respin_spare``), of release 1.4's RTL with three faults
mended (review table, DR-20 to DR-22, and *Jambolan-TLB interface*, section Revisions).
The kept word needs 84 flip-flops, which no spare island holds, so it is not a
metal-only fix.

* RTL: ``eco/rtl_respin.patch`` on release 1.4's patched sources. The ring side of the
  configuration crossing keeps the registers of the last ``control`` write, and every
  word is sent with them, also after a reset. The bank marks a hit's and an install's
  ways in one step. The pipeline model marks them the same way.
* Bench: ``eco/tb_respin.patch`` adds the tests ``crossing`` and ``nru_meet``, run after
  ``tables`` and ``walks`` (``+then=NAME``), since the sign-off allows twelve runs. Both
  fail on release 1.4's RTL and pass on release 1.5's (run 036). The ``sets`` test fills every way of every set with
  loads that are not replayed, so that a missing NRU mark on an install changes a victim
  (run 038).
* Constraints: ``constraints/shift.sdc`` holds ``scan_en`` at 1 at the scan flip-flops
  and the scan-output gates only, so the registers behind the clock gates are timed in
  ``shift``, and the placed-flow check in CI fails an endpoint that any mode leaves
  untimed.
* Layout: the grade's flow from synthesis at 1.000 ns, release 1.3's spare plan and
  spare stage on its routed database (677 spares and 108 tie cells in 54 islands),
  then ``flow/port_buffers.tcl``, a scripted ECO that puts a buffer between
  ``op_req_valid`` and its logic, where timing repair after the clock tree had taken the
  port's buffer out (run 037).
* Footprint: the frozen check holds ports, pins, pin order, outline and the ten macros'
  places against ``views/release_1.4/jambolan_tlb_footprint.def``, written from release
  1.4's final DEF. The LEF abstract equals release 1.4's byte for byte. Release 1.5's
  views are in ``views/``, and release 1.4's moved to ``views/release_1.4/``.

The recorded sign-off (run 038, ``make signoff SIGNOFF_ARGS="--record -j 8"`` at commit
767e755) ended with ``SIGNOFF PASS jambolan_tlb_1ghz_respin``: setup +102.7 ps at SS (``l2_rsp_data[35]`` to ``u_walker.beat_next[3]``), hold +12.8 ps at FF, ``shift`` setup +3.879 ns, 0 changes against release 1.4's footprint, drop 2.28% on VDD and 2.46% on VSS, and 85.29 mW on the workload at TT, with 13 of 13 own checks. Release 1.5
is commit 4d93f19, whose release run from a clean checkout with an empty ``build/``
passed under the release bars with figures equal to the record's (run 039). With the two
bump arrays swapped, VDD drops 4.05% and fails and VSS 1.48% (run 040).


Release 1.4
-----------

Release 1.4 is the first metal-only revision of release 1.3, flow variant ``metal``
(``make gds RUN=metal``). In a purge's start cycle the walker raises no new L2 request:
the purge's handshake (or the ring's start of a purge all) holds the walker's next state,
so the read that earlier releases sent and whose beat they dropped is no longer sent
(*Jambolan-TLB interface*, section Revisions). A request already presented stays until
it is accepted. ``pg_ack`` ordering and the hit latency are unchanged. Its netlist
change and the steps for the next such fix are in *Jambolan-TLB specification*, section
Metal-only revision (release 1.4).

* RTL: ``eco/rtl_metal.patch`` on release 1.1's patched sources. Bench: the twelve runs
  of release 1.1 with ``eco/tb_metal.patch``, which adds start-cycle checks to every run
  and new steps to ``purges``; each new step fails on release 1.3's RTL (run 026).
* Protocol models: both gain L2 back-pressure across the handshake and two fault switches,
  one per review finding MR-1 and MR-2 (run 025).
* Layout: 17 spares of release 1.3 near the walker's state registers, at most 21.4 um
  away, wired by new metal only. No cell was added, removed, moved or resized; 32 nets
  were rerouted, on M1 to M7. The frozen check holds base_layers, ports, pins, pin order
  and outline against release 1.3's final DEF.
* The final netlist is proved equal to the revision's RTL (1,483 of 1,483 compare
  points), and release 1.3's netlist is not.
* The LEF abstract equals release 1.3's (and release 1.2's) byte for byte. Release 1.4's
  views are in ``views/``, and release 1.3's moved to ``views/release_1.3/``.

The recorded sign-off (run 029, ``make signoff SIGNOFF_ARGS="--record -j 8"`` at commit
eef8f1b) ended with ``SIGNOFF PASS jambolan_tlb_1ghz_metal: 30 passed``: setup +37.0 ps
at SS (``l2_req_ready`` to ``u_walker.state[3]``), the new path from ``pg_req_valid``
+86.9 ps, hold +12.9 ps at FF, drop 2.29% on VDD and 2.47% on VSS, 85.56 mW on the
workload at TT, and 0 cells added, removed, resized or moved with 32 nets rerouted.
Release 1.4 is commit 7b09056, whose release run from a clean checkout with an empty
``build/`` passed under the release bars with figures equal to the record's and rebuilt
all five final DEFs byte for byte (run 031). With the two bump arrays swapped, VDD drops
4.07% and fails and VSS 1.49%, as on release 1.2 (run 034).


Release 1.3
-----------

Release 1.3 is release 1.2 with 678 spare cells in 54 islands, flow variant ``spare``
(``make gds RUN=spare``), so that a later logic fix needs only metal and via masks. Its
count, mix, islands and insertion are derived in *Jambolan-TLB specification*, section
Spare cells (release 1.3). RTL, testbench, constraints and every cell and wire of timing
are release 1.2's.

* The spares are 1.5% of the synthesized logic cells: NAND2, NOR2, inverters, x4
  buffers, AOI21, OAI21, AOI22, OAI22, XOR2, XNOR2 and the design's scan flip-flop, with a
  tie-high and a tie-low cell in every island. Every logic cell lies within 17.6 um of an
  island. Islands over the walker, purge unit, miss queue and ports are larger.
* Every spare input is tied through its island's tie cells, outputs are open, and the
  spares are fixed and marked dont_touch. The spare flip-flops are on no clock net and on
  no scan chain, and the scan checks leave them out by name.
* The insertion ran on release 1.2's final database with every other cell locked: 786
  cells added (spares and ties), 0 removed, resized or moved, and 201 nets rerouted, the
  108 tie nets and the wires that the router moved round them (run 028). Ports, pins,
  outline, placement and clock tree are release 1.2's, which the frozen check holds.
* The spares cost 104 um2 of cell area, 2 uW of workload power at TT (85.58 mW) and 1 uW
  of leakage. Setup, hold, clock tree, drop and strap share read as on release 1.2, the
  drop also with the two bump arrays swapped (VDD 4.07%, fails; VSS 1.49%; run 034).
* The LEF abstract equals release 1.2's byte for byte. The timing models differ in a few
  index points. Release 1.3's views are in ``views/``, and release 1.2's moved to
  ``views/release_1.2/``.
* The floorplan and scan check judges the islands, and the chain item and the scan shift
  check leave out unused spare flip-flops. CI runs the source checks on release 1.3's
  configuration.

The recorded sign-off (run 028, ``make signoff SIGNOFF_ARGS="--record -j 8"`` at commit
18daabc) ended with ``SIGNOFF PASS jambolan_tlb_1ghz_spare: 30 passed``, with 13 of 13
own checks.


Release 1.2
-----------

Release 1.2 is the speed grade of 1.0 GHz, flow variant ``1ghz`` (``make gds
RUN=1ghz``). Its commit is fecfd07, and its release sign-off is run
021. Its plan, budgets and grid are derived in
*Jambolan-TLB specification*, section Speed grade of 1.0 GHz (release 1.2).

The RTL is release 1.1's, the sources of ``eco/rtl.patch`` applied, and the testbench and
its twelve runs are release 1.1's (``eco/design_1ghz.json``). Synthesis starts from that
RTL at 1.000 ns with ``constraints/1ghz/func.sdc``, which differs from the 900 MHz file
only in the period. Mode ``shift`` keeps ``constraints/shift.sdc``, which does not depend
on the grade. The grade's flow settings are ``flow/config_1ghz.mk``, which includes the
settings of releases 1.0 and 1.1 and changes the following:

=====================================  ==========================================================
setting                                release 1.2
=====================================  ==========================================================
constraints of mode ``func``           ``constraints/1ghz/func.sdc``, ``clk`` at 1.000 ns
macro placement                        ``flow/macros_1ghz.tcl``, release 1.1's places with a
                                       band of 50% density above the way row (run 019)
power grid                             ``flow/pdn_1ghz.tcl``, two VSS straps for each VDD strap
                                       on M6 and M7 and M5 at half pitch over the SRAMs (run 020)
hold margin of the last repair         10 ps, against 5 ps in release 1.0's flow
=====================================  ==========================================================

The last repair runs on extracted wires. On the first routed layout of the grade the
sign-off read 5.7 ps of hold at FF on a purge input (``pg_req_vpn[38]`` to
``u_purge.page_tag[38]``) where the flow had read 6.7 ps, so that repair now keeps a
margin of 10 ps.

What the chip sees:

* Outline, signal ports, pins, pin order and the clock entry are release 1.1's. The
  sign-off's frozen table holds ports, pins, pin order and outline against release 1.1's
  final DEF. The macros are placed by release 1.1's script.
* The supply pins differ. The grade's M7 straps have a VSS strap every 3.584 um and a
  VDD strap every 7.168 um, so the chip must take the grade's abstract.
* The feed is the same pair of 40 um arrays. The feed points of the grade are generated
  from its own layout into ``signoff/power_sources_1ghz.toml`` and, with the arrays
  swapped, ``signoff/power_sources_1ghz_swapped.toml``.
* The timing models and the abstract of the grade are in ``views/``. Release 1.1's moved
  to ``views/release_1.1/``, and release 1.0's stay in ``views/release_1.0/``.

The limits of the grade are those of the 900 MHz grade with ``clk`` at 1.000 ns and
the SRAM power estimates scaled with the clock to 4.45 mW for each way SRAM and 1.67 mW
for each chain-head SRAM (``signoff/jambolan_tlb_1ghz.limits.toml``).

Changes to the checks, the limits and CI:

* Both limits files set ``cells`` = 64000, so the size bar is 96,000 cells, twice the
  planned 48,000. Releases 1.0 and 1.1 were signed off with ``cells`` = 96000 and so with
  a bar of 144,000 (review finding SG-5).
* ``strap_share`` counts the tracks that each strap blocks on the DEF's own track grid,
  11 for a 0.544 um strap. Releases 1.0 and 1.1 read 27.3% by that count (M6 27.2%,
  M7 27.3%, run 020) where the earlier count read 24.9% (review finding SG-1).
* ``model_arcs`` compares every arc at five points, at 80 ps and 5 fF and at the four
  corners of each table.
* CI runs on the grade (``make ci``).

The recorded sign-off of the grade (run 021, ``make signoff SIGNOFF_ARGS=--record`` at
commit 87bdefe) ended with ``SIGNOFF PASS jambolan_tlb_1ghz: 30 passed``, with 13 of 13
own checks: setup +96.1 ps at SS, hold +12.9 ps at FF, drop 2.29% on VDD and 2.47% on
VSS, and 85.6 mW on the workload at TT. The release run, ``make signoff
SIGNOFF_ARGS=--release`` on a clean checkout of fecfd07 with an empty ``build/``, rebuilt
the three final DEFs byte for byte and ended with ``SIGNOFF PASS jambolan_tlb_1ghz: 31
passed``, every figure equal to the record, 13 of 13 own checks and make status 0.
The README lists its results beside release 1.1's.


Release 1.1
-----------

Release 1.1 is commit 51007a2. It passed ``make signoff SIGNOFF_ARGS=--release`` on a
clean checkout with an empty ``build/`` (run 018). Its configuration is
``signoff/jambolan_tlb_eco.toml``, signed off by ``make signoff_release_1_1`` since
release 1.2. Under release 1.2's lock its final DEF is still rebuilt byte for byte and its
own checks pass 13 of 13, but its whole sign-off was not repeated: the one attempt passed
its first nine checks and was stopped by the out-of-memory killer (run 021).

A walk now reads its miss-queue entry's store flag at its match instead of sampling it
when it takes the entry. A store that joins a load's walk in progress therefore gets its
change bit set by that walk, and its replay hits (*Jambolan-TLB interface*, section
Revisions, and review finding DR-19). A load and then a store to a new page cost one walk
instead of two:

==================================================  =====  ==============
bench run ``test=walks``, 64 load-then-store pairs  walks  walks per page
on new pages
==================================================  =====  ==============
release 1.0 RTL                                     128    2.00
release 1.1 RTL                                     64     1.00
==================================================  =====  ==============

The change was made as an ECO on release 1.0's routed database (*Jambolan-TLB
specification*, section Store-flag ECO). Release 1.0's RTL and scripts are unchanged, and
``make`` still rebuilds its database with a final DEF equal byte for byte to run 014's.
The RTL change is ``eco/rtl.patch`` and the test change ``eco/tb.patch``, both applied to
copies under ``build/eco/src/``. ``make gds RUN=eco`` synthesizes the patched RTL, copies
the fan-in cones of the nine changed walker registers into release 1.0's final database
(144 gates), removes the sampled flag and the 62 gates left without a load, places the
new cells with every start cell locked, repairs, routes the changed nets and fills. The
sign-off counts 213 cells added (the patch's gates and repair's buffers), 63 removed,
0 moved and 500 nets rerouted (run 018). Ports, pins, outline, power grid, clock tree and
every start cell stay as they were, which the sign-off's frozen check holds against
release 1.0's final DEF.

The test patch adds store-join steps to the ``walks`` and ``purges`` runs, and each of
them fails on the release 1.0 RTL (run 015). In the first step of ``walks`` a load's
entry beat is held while a store joins its walk. The beat is then released so that the
store's MISS comes from two cycles after the match cycle to six before it. A store whose
MISS comes in or before the match cycle must get C from that walk, with one walk and a
replay that hits. A later store must be walked again, and a store that ``prot[1]``
forbids must not set C and must replay to PROT. The second step runs 64 load-then-store
pairs on new pages and prints the walks per page. The ``purges`` run checks that stores
which joined a stale walk, before or after the purge, and stores that joined its repeat
all get C from the repeat. In every run the L2 model checks each set-bits command
against the store flag as the walk reads it in its match cycle.

Release 1.1 also closes three findings of the review of release 1.0:

* The timing models are no longer optimistic. The router wrote the clock-to-output arcs
  without the on-chip derates (up to 37 ps early at SS) and the setup arcs with too
  little of the data slew (5.5 ps, and 238 ps on ``rst_n``). The views script now times
  the block again at every table point. The own check ``model_arcs`` compares every port
  arc of both models with the block's own timing on the same layout, and none is
  optimistic. The largest pessimism is 1.1 ps (run 018). The views' SDC files give the
  same slack as ``constraints/`` at every endpoint of both modes.
* Releases are named by commit.
* The chip's supply feed is stated as a requirement in *Integration notes*. With the two
  bump arrays swapped, VDD drops 3.09% and fails the 3% limit (run 018, and 3.08% on
  release 1.0's layout in run 016).

The figures of release 1.1 come from run 018's recorded run, ``make signoff
SIGNOFF_ARGS=--record`` on a clean checkout of commit 849de77 with an empty ``build/``.
It gave SIGNOFF PASS with 30 checks passed and all 13 own checks passing. The make
itself ended with status 2, because ``tee`` could not open the sign-off log in a folder
that did not exist yet. Commit e73d78b makes the folder first. The release run on a clean
checkout of commit 51007a2 gave SIGNOFF PASS under the release bars (31 checks passed,
every figure equal to the record), 13 of 13 own checks and make status 0.

Open items of release 1.1, as run 018 left them:

* The ECO's patch script finds changed registers by random simulation and by which
  registers read a removed one. The final equivalence proof, not the script, shows that
  the patch is right.
* Hold at FF has 10.2 ps of margin, on a scan path inside ``u_config_sync`` (run 018).
  VSS static drop has 0.6 mV of margin (2.92% of the 3%).


Release 1.0
-----------

Release 1.0 is commit f5f3a41, the first layout of the block at 900 MHz from the RTL
frozen at commit b42650a. It passed ``make signoff SIGNOFF_ARGS=--release`` on a clean
checkout (run 014). Its configuration is ``signoff/jambolan_tlb.toml``, signed off by
``make signoff_release_1_0``, and its views are kept in ``views/release_1.0/``. On run
018's build that target gave SIGNOFF PASS again (30 checks passed, every recorded figure
equal to run 014's) with all 13 own checks passing. Under release 1.2's lock its final
DEF is still rebuilt byte for byte, ``--only lock,size,rebuilt`` passes and its own checks
pass 13 of 13, but its whole sign-off was not repeated (run 021).
