020 Power grid of the 1.0 GHz grade
===================================

Run 019 placed and routed the grade with release 1.1's grid. At 1.0 GHz the block draws
about a ninth more current than at 900 MHz, and release 1.1's VSS drop of 20.4 mV had only
0.6 mV of margin. On that grid the drop estimate at the grade's powers came to 22.6 mV on
VSS, over the 21 mV of the specification, so the grade needs a grid of its own. Every
figure of the study below is an estimate of the placement tool's static analysis
(``flow/drop_estimate.tcl``), run once in the router's session and once in OpenROAD, and
none is a sign-off figure.

Calibration
-----------

Both estimators ran on release 1.1's routed layout at the 900 MHz powers, 77.27 mW in all
against the sign-off's 77.2 mW. Logic power comes from the timer at one global activity
of 0.05, which gives 16.7 mW, the sign-off's 77.2 mW less the SRAMs' 60.6 mW. Each SRAM
adds the estimate of the limits file to its own timer power.

=================  ================================  ================================  ==========================
estimator          VDD worst                         VSS worst                         sign-off over estimate,
                                                                                       VDD and VSS
=================  ================================  ================================  ==========================
router's session   12.00 mV at chain-head way 1,     23.44 mV at bank 1 way 3,         1.050 and 0.870, worst to
                   the sign-off's worst pin          19.40 mV at chain-head way 0      worst (VSS 1.052 at the
                                                                                       sign-off's worst pin)
OpenROAD           19.25 mV at chain-head way 1      29.24 mV at chain-head way 0,     0.654 and 0.698
                                                     the sign-off's worst pin
=================  ================================  ================================  ==========================

Every later figure is scaled by the worst-to-worst ratio of its estimator and rail. With
release 1.1's grid at the grade's powers both estimators then give 22.6 mV on VSS, close
to the 22.7 mV that release 1.1's sign-off figure gives when scaled with the clock.

Where the drop arises
---------------------

On release 1.1's grid at 1.0 GHz, each layer's resistance was raised by 10% in turn. M6
and M7 carry 16.2 of the 21.5 mV at chain-head way 0 and 19.9 of the 26.0 mV at bank 1
way 3, about three quarters of the VSS drop, and the parts of all layers add up to 97%.
The split of each layer is tabled in *Jambolan-TLB specification*, section Speed grade of
1.0 GHz (release 1.2). Growing the feed sources from 1 to 5 um lowered VSS at the
chain-head from 19.4 to 16.5 mV at 900 MHz, so about 3 mV arises within 2.5 um of the
feed points. The feed is a requirement on the chip and stays as points. Vias carry about
5% of the drop. Halving the M5 pitch over the SRAMs alone saved 1.2 mV at the chain-head
and 2.2 mV at bank 1 way 3.

Trials
------

Each trial replaced the grid on the placed database of release 1.0's netlist, at the
grade's powers. The drops are calibrated, in mV, and the track shares are those of the
strap-share check's count at the worst cut. A dash marks a trial that was not run in
OpenROAD.

=====  =================================================  ==========  ==========  ======  ======  ======
trial  grid                                               VDD         VSS         M6      M7      M5
                                                          router,     router,
                                                          OpenROAD    OpenROAD
=====  =================================================  ==========  ==========  ======  ======  ======
t01    release 1.1's grid                                 14.0, 14.0  22.6, 22.6  27.2%   27.4%   16.0%
t02    two VSS straps for each VDD strap on M6 and M7     17.3, -     18.1, -     29.5%   29.5%   16.0%
t03    t02 with M6 shifted                                17.0, 16.9  17.7, 18.4  29.1%   29.5%   16.0%
t05    t03 and VSS core M5 at 0.216 um                    17.1, -     17.1, -     29.1%   29.5%   21.4%
t06    t05 and SRAM M5 at 1.35 um                         15.8, -     15.8, -     29.1%   29.5%   27.0%
t07    t03 and SRAM M5 at 1.35 um                         15.6, 15.6  16.5, 17.7  29.1%   29.5%   24.5%
t08    two to one on M7 only                              11.7, 12.0  19.6, 20.4  27.2%   29.5%   24.5%
t09    two to one on M6 only                              16.5, 16.4  18.5, 19.0  29.1%   27.4%   24.5%
t10    SRAM M5 change only                                12.6, -     21.2, -     27.2%   27.4%   24.5%
t11    t07 with M7 at 7.296 um                            17.6, 17.4  16.5, 17.6  29.1%   28.9%   24.5%
=====  =================================================  ==========  ==========  ======  ======  ======

Trial t04 was t07 with the SRAM M5 straps at an offset of 0.5 um. The grid generator
warned of nine missing vias at a chain-head SRAM's pin bars, so the offset is 1.0 um. The
M5 share of 24.5% is taken at a cut through the macro row, and above the row the core's
M5 stays at 16.0%.

Trials t05 and t06 widen the VSS straps of the core's M5, which gained 0.7 mV for 5 more
points of M5 tracks over the logic. Without them, t07 and t11 give the lowest VSS drop,
and t07 keeps VDD 2 mV lower. t08 keeps VDD lower still but leaves VSS at 19.6 to
20.4 mV. With the two feed arrays swapped the estimates give:

===================  ============================  ============================
grid                 VDD, swapped                  VSS, swapped
===================  ============================  ============================
release 1.1's grid   23.9 mV (3.4%, fails)         13.1 mV
t07                  27.5 mV (router), 28.8 mV     9.8 to 10.2 mV
                     (OpenROAD), 3.9% to 4.1%,
                     fails
===================  ============================  ============================

No grid tried within the share limit meets 3% on both feeds. The chosen one favours the
required feed.

Fix
---

``flow/pdn_1ghz.tcl`` draws t07, and ``flow/config_1ghz.mk`` names it. The VSS straps of
M6 and M7 are 0.544 um wide at a 3.584 um pitch, and the VDD straps 0.544 um wide at
7.168 um, midway between two VSS straps. M5 keeps 0.12 um at 2.7 um over the core and
runs at 1.35 um over the SRAMs. The reasons for each width and pitch are given in
*Jambolan-TLB specification*, section Speed grade of 1.0 GHz (release 1.2).

The grade's feed files, ``signoff/power_sources_1ghz.toml`` and
``signoff/power_sources_1ghz_swapped.toml``, were generated by
``signoff/power_sources.py`` from the grade's own placed DEF. They hold 24 VDD and 15 VSS
points, and no VSS site moves more than 1.8 um onto its strap.

Results
-------

With t07 the grade ran through the flow to the GDS (``make gds RUN=1ghz``). Global route
ended with no over-full edge at 20.20% of the routing resources, and the detailed router
ended with 0 violations.

================================  =============================  ===============================
figure                            release 1.1's grid             grade's grid (t07)
================================  =============================  ===============================
VDD drop, required feed           14.0 mV (estimate)             15.6 mV (estimate)
VSS drop, required feed           22.6 mV (estimate)             16.5 to 17.7 mV (estimate)
M6 and M7 share, trial database   27.2%, 27.4%                   29.1%, 29.5%
global route, resources used      19.76% (run 019)               20.20%
global route, over-full edges     0 (run 019)                    0
worst setup at SS                 +67.6 ps (sign-off slack, run  +79.7 ps (flow estimate)
                                  019's routed trial)
worst hold at FF                  +5.7 ps (sign-off slack, run   +13.1 ps (flow estimate)
                                  019's routed trial)
================================  =============================  ===============================

The two timing rows come from different timers and do not compare one to one. The
sign-off slack of the grade's layout is in run 021. The own check ``clock_tree`` on it
(``make own_checks RUN=1ghz``, which passed 13 of 13) reads 310.4 ps of insertion delay
and 63.3 ps of skew for ``clk`` at SS, and the ``strap_share`` check 29.5% (M6 29.1%,
M7 29.5%).

Sign-off drop
-------------

The sign-off's drop check ran on this layout with each feed file, each with its own
output folder (``signoff run signoff/jambolan_tlb_1ghz.toml --only ir``, and with
``-D feed=signoff/power_sources_1ghz_swapped.toml``), at a workload power of 85.6 mW
at TT (77.2 mW on release 1.1):

=================  ===========================================  ===========================================
feed               VDD                                          VSS
=================  ===========================================  ===========================================
as required        2.29% (16.0 mV) at chain-head way 1, passes  2.47% (17.3 mV) at chain-head way 0, passes
arrays swapped     4.07% (28.5 mV) at chain-head way 0, fails   1.49% (10.4 mV)
=================  ===========================================  ===========================================

::

    PASS  ir           2 of 2 items passed, 1288 s
    drop/VDD  2.2877 % (at most 3), 16 mV at u_walker.u_chain_cache.g_way[1].u_sram.u_macro (165.5, 142.56)
    drop/VSS  2.4696 % (at most 3), 17.3 mV at u_walker.u_chain_cache.g_way[0].u_sram.u_macro (140.768, 142.176)
    FAIL  ir           1 of 2 items passed, 1273 s   (arrays swapped)
    fail drop/VDD: 4.0661 % (at most 3), 28.5 mV at u_walker.u_chain_cache.g_way[0].u_sram.u_macro (140.768, 142.56)

The sign-off's VSS figure lies inside the estimates' 16.5 to 17.7 mV, and VDD 0.4 mV
above the 15.6 mV estimate. VSS keeps 3.7 mV of margin. With the arrays swapped VDD has
15 feed points and half the straps, and fails, as the estimate foretold (3.9 to 4.1%).
The feed and its phase stay a requirement on the chip.

Strap share by the corrected count
----------------------------------

``strap_share`` now counts the tracks that each strap blocks on the DEF's own track grid,
11 for a 0.544 um strap. On the final layouts of releases 1.0 and 1.1 it reads 27.3%
(M6 27.2%, M7 27.3%), where the earlier count of one spacing for each strap read 24.9%.
Its new bad case, two 0.544 um straps every 4.352 um, passes the earlier count at 29.6%
and fails the new one at 32.6%.

Not checked
-----------

The two estimators disagree on where VSS is worst. The router's session puts it at bank 1
way 3 in the southeast, and OpenROAD and the sign-off at chain-head way 0. Each trial was
judged with both, but the calibration rests on one layout. Logic power is one global
activity, not the workload's own activity of each net. The trials ran on the placed
database of release 1.0's netlist, not on the grade's, so the grade's own layout is
judged only by the sign-off's drop above.
