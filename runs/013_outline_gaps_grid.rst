013 Fixed outline, legal SRAM gaps and the drop of each rail
============================================================

Commit d228a9d fixes the outline of RTL freeze in the flow, places the
back-to-back way SRAMs 0.074 um apart, and holds the pin-channel mouths to a
lower density in global placement. The flow ran to the GDS at 8 threads, and
``make signoff`` ran the whole sign-off and the own checks on it. A rebuild in
the main checkout at commit 2e3fa85 gave a byte-identical final DEF.

Outline
-------

``DIE_AREA`` and ``CORE_AREA`` now give the boxes of RTL freeze (die
0 0 233.221 156.890 um, core 2.052 2.160 231.174 154.710 um) in place of the
utilization and aspect ratio, so a netlist change can't move them. The
floorplan check holds both boxes, the 1.502:1 ratio and the starting
utilization (52.1% within one point); it passed 26 of 26 items here and fails
on run 012's placement (0.02 um gaps).

Back-to-back SRAMs
------------------

The SRAM abstract obstructs M1 to M4 to the macro's edges, so the 0.02 um gaps
of runs 007 to 012 broke the 0.072 um M4 spacing to wide metal, and the router
left one marker in each. The macro is 309 sites plus 0.034 um wide, so gaps on
the site grid are 0.02 um plus whole sites. The first one that holds the
spacing is 0.074 um. It holds no track and no site (the rows end 1 um from
each macro), so it needs no blockage.

That gap alone had overflowed global routing by one track on two M4 edges
8 to 11 um above the row, over the mouth of bank 0's second pin channel (run
011). The density map of that placement showed 55 to 60% at the mouths, the
same as the rest of the die, while about 400 nets of each channel turn there.
Global placement now sees a 40% density blockage over each mouth (12 um tall,
3 um wider than the channel each side), removed before detailed placement
because the detailed placer counts the taps under it as misplaced.

::

    way SRAM row: 8 macros from x 45.468 to 231.174 um
    Total          4158787        769766           18.51%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 0.
    timing 6_final slow: setup 81.6 ps, tns 0.0 ps, hold 29.6 ps, hold tns 0.0 ps
    timing 6_final fast: setup 324.9 ps, tns 0.0 ps, hold 10.4 ps, hold tns 0.0 ps

The first global route after the tree's repair still had one edge one track
over; the last full route after repair ended with none, and the Makefile's
gate passed.

Drop of each rail
-----------------

Sign-off read VDD 1.80% and VSS 2.92% (12.6 and 20.4 mV), both at the
chain-head SRAMs on the north edge. The grid is alike for both rails, and the
via arrays and straps are drawn by one script for both. The feed is not: the
40 um arrays start at (20, 20) um for VDD and (40, 40) um for VSS, which puts
24 VDD and 15 VSS feed points inside the die, with no VSS point north of
y = 120 um or east of x = 198 um. The worst VSS point is 29 um from its
nearest VSS feed, the worst VDD point 15 um from its VDD feed. The cause lies
in the assumed feed, not in the grid, so the grid was not changed.
``checks/drop_map.py`` draws both rails from the sign-off's solution
(``doc/drop_map.png``). VSS rose from 2.85% to 2.92% with the new
placement; 0.6 mV of margin is left.

Results
-------

::

    setup/func/SS   0.097647 ns, u_miss_queue.entry_waiters[4][0][14]$_DFF_P_/QN to u_miss_queue.entry_valid[3]$_SDFFE_PP0P_/D
    hold/func/FF    0.010201 ns, u_config_sync.counter_hold[15]$_DFFE_PP_/QN to u_config_sync.counter_hold[43]$_DFFE_PP_/SI
    setup/shift/SS  4.432 ns, ring_in_valid to u_ring_node.out_check[6]$_DFFE_PP_/D
    drop/VDD        1.7997 % (at most 3), 12.6 mV at u_walker.u_chain_cache.g_way[1].u_sram.u_macro (165.5, 142.56)
    drop/VSS        2.9164 % (at most 3), 20.4 mV at u_walker.u_chain_cache.g_way[0].u_sram.u_macro (140.768, 142.176)
    routing rules   0 violations
    FAIL  record    fail wire_length_um: 4.4669e+05, recorded as 4.754e+05 (within 9.51e+03)

=================================  ==============  ==============
figure                             run 012         run 013
=================================  ==============  ==============
back-to-back gap                   0.02 um         0.074 um
router markers                     3               0
global-route overflow              0               0
setup, sign-off SS                 +106.2 ps       +97.6 ps
hold, sign-off FF                  +9.9 ps         +10.2 ps
clock insertion, SS                301.1 ps        281.9 ps
clock skew, SS                     66.1 ps         64.8 ps
clock insertion, FF                186.0 ps        184.1 ps
static drop VDD / VSS              1.78% / 2.85%   1.80% / 2.92%
wire length                        475,400 um      446,690 um
SLVT share                         2.7%            0.7%
=================================  ==============  ==============

All other sign-off checks passed (28 in all). The only failure was
``record``: the wire length fell 6% against runs/signoff.csv, beyond its 2%,
as the new placement moved it. The next recorded run writes the new figures.
The own checks passed 8 of 8. ``make equiv_final`` on this final DEF proved
1,483 of 1,483 compare points, ``u_walker.tag_parity`` included. The
strap-share check read straps 24.8% (M6) and 24.9% (M7), and signal wires
17.3% (M6, 28.0% at the worst cut) and 5.5% (M7).

Not run
-------

This sign-off ran the testbench of commit d228a9d, before the every-set
checks and the new mutant tests, and its mutant figures (30 of 30, 15 of 20)
are from that testbench. The views were not part of this run.
