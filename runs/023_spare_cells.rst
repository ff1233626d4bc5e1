023 Spare-cell islands on release 1.2's layout
==============================================

Release 1.3 places islands of spare cells on the grade's routed database (flow variant
``spare``). ``make gds RUN=spare`` ran at 8 threads on the build of run 021 in the work
tree ahead of the release 1.3 commit. The plan step (``flow/spare_plan.py``) takes 25 s,
the insertion, incremental route and refill (``flow/spare.tcl``) about 90 s.

First attempts
--------------

The first plan took the free centroid of each 23 um square and joined squares that
macros cover for the most part two by two down their column. That gave 46 islands, but
72 cells in the pin channels lay more than 19 um from an island, the farthest 23.2 um
(a hold buffer 20 um above the channel mouth at x = 73.7 um), because two islands cannot
serve the 85 um of a channel within 20 um. Islands are now added at the farthest logic
cell until every cell lies within 20 um, which added eight, in the four channels and at
their south ends.

The first weighting gave islands over the walker seven spares while islands elsewhere
got up to 26. The floor of seven cells an island had been added after the share-out and
taken back from the largest islands. The floor now comes first and only the rest is
shared by weight. The trace of the control logic also visited the netlist in the order
of a Python set, so the count of control cells moved between runs (5,575 to 5,640). It
is now breadth first over sorted names, and two runs with different hash seeds wrote the
same plan byte for byte.

The first insertion stopped at ``setPlacementStatus FIXED``, which the database names
FIRM.

Result
------

::

    islands: 54
    spares: 678 (1.50% of logic cells), ties: 108
    cells added: 786
    mix: AOI21x1 73, AOI22x1 37, BUFx4 54, INVx2 114, NAND2x1 85, NOR2x1 72, OAI21x1 48,
         OAI22x1 31, SDFHx1 110, TIEHIx1 54, TIELOx1 54, XOR2x1 54
    distance to the nearest island: largest 17.6 um, 99th percentile 15.5 um
    spare: 54 islands, 786 cells placed, 72855 fill cells removed
    spare: farthest cell 3.70 um from its island's centre
    spare: 0 start cells moved, 0 start cells removed, 4732 fill cells not placed again

The legalizer moved nine cells over up to 12 rows (``spare_42_flip_flop_0`` by 4.7 um in
the first attempt) where the window was crowded. The detailed route of the 108 tie nets
ended with 0 violations after three passes (203, 7, 0), and the antenna check found
none. The islands over the walker and purge unit (island 28 at 59.9, 121.5 um, next to
``u_walker.state`` at about 65, 122 um) hold 25 spares, those over the ports and the miss
queue in the west 21 to 31.

The flow's own timing is that of release 1.2 to the tenth of a picosecond, since no
start wire moved and the spares load no start net:

=================================  ===========  ===========
flow's estimate (``6_report``)     release 1.2  release 1.3
=================================  ===========  ===========
setup at SS                        79.6 ps      79.6 ps
hold at SS                         38.3 ps      38.3 ps
setup at FF                        265.5 ps     265.4 ps
hold at FF                         13.1 ps      13.1 ps
clock insertion, skew (own check)  310.4 ps,    310.4 ps,
                                   63.3 ps      63.3 ps
=================================  ===========  ===========

The LEF abstract is equal to release 1.2's byte for byte. The Liberty models differ in a
few index points (an input's slew index 1.5284 against 1.5589 ps, one output's load
index 313.006 against 313.014 fF), from the coupling of the tie nets.

Checks before the record
------------------------

``signoff run signoff/jambolan_tlb_1ghz_spare.toml --only lock,frozen,size``: frozen
first failed its clock-tree item with 110 changes, one for each spare flip-flop, and its
``listed`` item, because the ``FILLER_*`` pattern of the first configuration matched no
change (the placement item does not count fill). With the spare flip-flops listed under
``except`` (reason in the configuration), frozen passed 7 of 7 items: cells_added 786,
cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 193.

``--only structure,equiv,rtl,gatesim,clocks,constrained,electrical,exceptions,routing,lvs``
at ``-j 8``: structure, equiv, lvs and electrical passed; the rest is in the record run.

Own checks on the spare layout: floorplan_scan 31 of 31 (islands 54, reach 17.6 um, no
loose input, no loaded output, every spare fixed, 110 unused spare flip-flops left out of
the chains), scan_shift 8,555 flip-flops shifted with 110 unused spares left out,
equiv_final 1,483 of 1,483 compare points.
