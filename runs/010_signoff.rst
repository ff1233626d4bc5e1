010 Whole sign-off runs
=======================

Two whole runs of the sign-off command were made::

    signoff run signoff/jambolan_tlb.toml

The first read run 008's layout with the RTL of commit 8024332 and an early
state of the testbench. The second read run 009's layout (made at commit 32ec74b)
with the RTL and testbench of commit 48177f9. Both took about an hour on a
loaded machine.

=================  ==============================  ==============================
Check              Run 008 layout                  Run 009 layout
=================  ==============================  ==============================
bench              13 of 15 (purges, ring_reset)   15 of 15
gatesim            18 of 22 (the same two runs)    22 of 22
coverage           could not run (a run failed)    3 of 3
mutants            could not run (a run failed)    17 of 30 and 13 of 20 caught
structure          4 of 6 (ports not listed)       7 of 7
lvs, drc           pass                            pass
slack              36 of 36                        36 of 36
ir                 VDD 1.82%, VSS 2.94%            VDD 1.81%, VSS 2.89%
routing, grid      pass                            pass
=================  ==============================  ==============================

The bench failures of the first run had two causes. ``ring_out_valid`` was
loaded at the edge that asserts the synchronized ring reset and stayed high
for one cycle of it, which the RTL now masks. The purges run saw a hit where
the testbench expected a miss after a page purge; the same run passed in the
four-state simulator, and the cause was in the testbench, whose arrays of
queues lost their contents in the sign-off command's simulator. The
testbench now keeps those sets in fixed arrays with counts, and its check
that purges reach a walk under a purge stream was brought to the
specification, which lets no purge in while a repeated walk runs. Until every
run passed, the mutant and coverage checks could not start.

In the second run the slowest paths were::

    func SS  setup +140.1 ps   hold +22.4 ps
    func FF  setup +322.4 ps   hold +8.5 ps
    shift SS setup +4.37 ns    hold +22.4 ps

The mutant survivors are listed in ``signoff/pending``. They lie in the NRU
update, the valid-bit install, the chain-head cache valid bits, the walker's
index mask, the purge-accept staleness term, the miss queue's age matrix and
the error counters, all of which the runs reach only through effects that no
check reads yet. They need directed bench cases.

Not recorded: the command was not run with ``--record``, so runs/signoff.csv
does not exist yet. The coverage run may have read a testbench file that was
being edited in the work tree while it started; the CI run on a clean clone
repeated bench and mutants with the committed files and gave the same
figures for both.

Testbench in a class
--------------------

The testbench's build dominated both runs: Verilator inlined every test
into one initial process, whose C++ function took about 26 minutes to
compile. With the tests moved into a class, the bench check of
``signoff run ... --only lock,design,bench,mutants`` took 94 s, and the
whole command 9 minutes. The new cases raised the mutants caught from 17 to
19 of 30 over all modules and met the control-logic bar. Coverage and
gate-level simulation were not run again with this testbench.
