024 Throughput figure at 900 MHz and 1.0 GHz
=============================================

With the same RTL (release 1.1's patched sources) and the same bench, the sign-off read
``bench_lookups_per_cycle`` as 1.51 on release 1.1 (run 018) and 1.46 on release 1.2
(run 021). The sign-off runs ``+test=workload`` with no ``+seed`` and adds
``+period_ns`` from the first clock of the design description, 1.111 ns or 1.000 ns. The
bench keeps ``ring_clk`` at 10 ns in both runs. The difference comes from the random
stream, not from the design.

Cause
-----

One xorshift generator (``rand32``) serves every driver of the bench. The ``clk`` drivers
draw from it in every ``clk`` cycle, for the idle lookup ports among others, and the ring
driver draws from it for the data of every idle ``ring_clk`` cycle. The resets and the
configuration of table A before the workload take a fixed 70 ``ring_clk`` cycles
(708.1 ns), which are 637 ``clk`` cycles at 1.111 ns and 708 at 1.000 ns. The generator
therefore leaves the configuration in another state at each period, and from then on the
ring's draws fall between the port draws at another spacing (9.0 against 10 ``clk``
cycles). The same seed then picks another 128 pages, with another split between the two
banks, and another sequence of requests.

The figure counts the hits that respond in 3000 ``clk`` cycles, from 100 cycles after
the pages are installed. The window is counted in ``clk`` cycles and its length does not
move with the ratio. A cycle with both S0 requests on one bank grants one lookup, so
the figure is close to 2 minus the share of such cycles. With the sign-off's seed the
pages split 62 to 66 at 1.111 ns and 54 to 74 at 1.000 ns. The lopsided split raises the
share of same-bank cycles, and the 3000-cycle window adds its own sampling spread.

Evidence
--------

The seed of the sign-off run at both periods, from a copy of the patched bench with
``$display`` lines added in the build folder (it adds no draws, and each of its twelve
runs gave the locked bench's figure)::

    1.111 ns  DIAG config_done core_edge 637 ring_edge 70 time_ns 708.142 ring_draws 6 rng b82575da
    1.111 ns  DIAG pages bank0 62 bank1 66
    1.111 ns  DIAG window_start core_edge 4995 time_ns 5548.890 ring_draws 490
    1.111 ns  DIAG window pairs_same 741 pairs_apart 784 ties 741 collisions 1484 hits 4517
    1.111 ns  FIGURE lookups_per_cycle 1.51
    1.000 ns  DIAG config_done core_edge 708 ring_edge 70 time_ns 708.142 ring_draws 6 rng c3455298
    1.000 ns  DIAG pages bank0 54 bank1 74
    1.000 ns  DIAG window_start core_edge 5375 time_ns 5374.500 ring_draws 473
    1.000 ns  DIAG window pairs_same 719 pairs_apart 651 ties 719 collisions 1640 hits 4368
    1.000 ns  FIGURE lookups_per_cycle 1.46

``collisions`` counts the cycles of the window with both S0 requests on one bank. The
configuration ends at the same ``ring_clk`` cycle and time at both periods, and the
generator's state there already differs.

The copy also takes two plusargs to take the ratio out of the stream: one drives idle
ring data as 0 without a draw, and one reseeds the generator right after the
configuration. Each pair of figures below is at 1.111 ns and 1.000 ns, with the bank
split and the same-bank cycles of the window.

=========================================  =====================  =====================
bench, sign-off seed                       1.111 ns               1.000 ns
=========================================  =====================  =====================
as locked                                  1.51, 62/66, 1484      1.46, 54/74, 1640
idle ring data without a draw              1.49, 72/56, 1547      1.51, 67/61, 1466
reseeded (7) after the configuration       1.50, 65/63, 1497      1.51, 65/63, 1480
both                                       1.50, 65/63, 1490      1.50, 65/63, 1490
=========================================  =====================  =====================

With both changes the runs at the two periods are the same cycle for cycle from the end
of the configuration on: the pages installed 4436 cycles after it, 747 same-bank and 773
different-bank pairs taken, 1490 same-bank cycles and 4513 hits in the window. The RTL then gives the
same throughput in ``clk`` cycles at both ratios, and either change alone leaves the
streams apart.

Seeds 1 to 5, from the same copy:

======  ====================  ====================
seed    1.111 ns              1.000 ns
======  ====================  ====================
1       1.49, 73/55, 1525     1.45, 78/50, 1664
2       1.51, 67/61, 1488     1.50, 62/66, 1504
3       1.49, 71/57, 1543     1.50, 62/66, 1520
4       1.48, 52/76, 1563     1.52, 68/60, 1458
5       1.50, 63/65, 1499     1.49, 61/67, 1530
======  ====================  ====================

The low figures go with lopsided splits at either period (78/50, 54/74, 52/76). The
arbitration rule of the specification (section Arbitration and throughput) gives 1.50
expected for a 64/64 split. Worked out for a split, with a lost request on the fuller
bank more likely to lose again, it gives about 1.48 at 54/74 and 1.46 at 78/50. This is
a calculation, not a run. The rest of each difference is the sampling of the window.

Spread over seeds
-----------------

The locked bench, patched as for release 1.1, in the simulator through
``tools/checks_sim.sh``, every run ending in ``BENCH PASS``. "none" is the sign-off's
run, whose seed is 0x12345678.

============  ==========  ==========  ============
seed          1.111 ns    1.000 ns    difference
============  ==========  ==========  ============
none          1.51        1.46        -0.05
1             1.49        1.45        -0.04
2             1.51        1.50        -0.01
3             1.49        1.50        +0.01
4             1.48        1.52        +0.04
5             1.50        1.49        -0.01
6             1.48        1.51        +0.03
7             1.49        1.50        +0.01
8             1.47        1.48        +0.01
9             1.50        1.48        -0.02
10            1.47        1.49        +0.02
11            1.49        1.47        -0.02
12            1.50        1.51        +0.01
13            1.50        1.47        -0.03
14            1.49        1.49        +0.00
15            1.49        1.49        +0.00
16            1.49        1.51        +0.02
17            1.50        1.49        -0.01
18            1.49        1.49        +0.00
19            1.51        1.47        -0.04
20            1.49        1.50        +0.01
============  ==========  ==========  ============

=========================  ==========  ==========
seeds 1 to 20              1.111 ns    1.000 ns
=========================  ==========  ==========
mean                       1.4915      1.4905
minimum                    1.47        1.45
maximum                    1.51        1.52
standard deviation         0.011       0.017
=========================  ==========  ==========

The mean difference between the periods is -0.001, and single seeds differ by up to
0.04 either way. The sign-off's seed, at -0.05, lies just outside that range and within
the spread of either period. A Verilator build gave the
same figure as the simulator in all twelve runs it made (no seed and seeds 1 to 5 at
both periods), including 1.51 and 1.46 for the sign-off's seed. It was built with
``--binary --timing`` as the sign-off builds the bench, with warnings kept from stopping
the build.

Weaknesses of the bench
-----------------------

These are listed, not fixed, because the bench is locked.

#. The seed does not fix the workload. One generator serves both clock domains and the
   configuration lasts a fixed number of ``ring_clk`` cycles, so the pages and requests
   change with the period of ``clk``. The figures of two grades are not comparable run
   for run.
#. The 128 pages are not balanced between the banks. A lopsided split lowers the
   figure of that seed for the same RTL, by about 0.04 at 78/50 (calculated).
#. The figure comes from one seed and one window of 3000 cycles, printed to two
   decimals. Over seeds 1 to 20 it spread by 0.04 at 1.111 ns and 0.07 at 1.000 ns.
   The bar of 1.4 is well below every value seen, so the pass verdict is not at risk,
   but a change in the figure of a few hundredths says nothing about the RTL.

Commands
--------

DIR is a build folder of its own. The file list holds the three models, the 17 RTL files
in the order of the design description and the reference model, all from
``DIR/eco/src``. The bench file is given apart, and ``bench.f`` is the same list with the
bench last::

    make eco_sources BUILD=DIR
    tools/checks_sim.sh DIR/rtl_model.f DIR/eco/src/tb/jambolan_tlb_tb.sv jambolan_tlb_tb 1 rtl \
        +test=workload [+seed=N] +period_ns=P
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 -f DIR/bench.f \
        --top-module jambolan_tlb_tb -Mdir DIR/verilator/obj -o tb_bin
    DIR/verilator/obj/tb_bin +test=workload [+seed=N] +period_ns=P

P was 1.111 and 1.0, N 1 to 20 or left out, with two simulations at a time. Each
simulation took about 1.5 s with its build, each Verilator run 0.3 s, and the Verilator
build 71 s on 4 threads. The instrumented copy ran through the same wrapper, with
``+diag_ring_quiet`` and ``+diag_reseed=7`` for the changes above.

Not checked
-----------

The sign-off command was not run. Verilator ran the seeds 1 to 5 and the sign-off's
seed only, and the instrumented copy ran in the simulator only. The netlists were not
simulated. Other periods of ``clk`` and of ``ring_clk`` were not tried. The estimate of
the figure from the bank split is a calculation, and the share of the window's
sampling in each difference was not measured apart from it.
