026 Directed tests of the purge-start rule
==========================================

Release 1.4 raises no L2 request in a purge's start cycle (*Jambolan-TLB interface*,
section Where requests meet, row a purge and a walk). The bench patch of the release
(``eco/tb_metal.patch``, applied after ``eco/tb.patch``) adds two checks that act in
every run and a group of directed steps at the end of the ``purges`` run. The patch
changes no existing check and adds no run, so the sign-off still runs the twelve runs
of ``eco/design_metal.json``. ``tb/tlb_ref_model.sv`` is not changed.

Checks in every run
-------------------

==========================  ============================================================
check                       fails when
==========================  ============================================================
start cycle of a purge      an L2 request rises in the cycle after a handshake on the
                            purge port
steady L2 outputs           an ``l2_`` output differs between 0.05 and 0.95 of a ``clk``
                            period, and the message names the handshake cycle of a
                            purge when the change falls in one
==========================  ============================================================

A request rises in a cycle in which ``l2_req_valid`` is high and was low in the cycle
before, or in which the request before it was accepted. A request presented in the
handshake cycle and still waiting for ``l2_req_ready`` therefore passes, and a new
request after an acceptance in the handshake cycle fails. The bench keeps the rise cycle
of every request beside its L2 log. The bench drives the ``pg_`` inputs at 0.25 of the
period, and at 1.000 ns the ``ring_`` inputs change at 0.14, so both fall inside the
window of the second check. The ring's purge all has no handshake at the ports, so the
first check does not cover it. The ring steps below check it in the start cycle they
find.

Steps
-----

The steps run with ``l2_req_ready`` high and each beat in the second cycle after its
acceptance, except where a step holds one of them. Each purge of the steps is offered in
one cycle only and must be accepted in that cycle. The steps load a table of their own
(``anchor_base`` 0x0040_0000, ``anchor_size`` 12, ``inv_base`` 0x0041_0000,
``inv_size`` 14), and every walk starts from a new anchor, so no walk finds its head in
the chain-head cache.

==================================  ====  ===================================================
step                                runs  setting
==================================  ====  ===================================================
walk without a purge                1     a page at the end of a two-entry chain with R
                                          clear (anchor read, entry read of the head, entry
                                          read of the page, set-bits), whose request cycles
                                          after the MISS response are learned
handshake in every cycle            34    a page purge of a page that is not cached, with
                                          its handshake from 2 cycles before the MISS
                                          response to 1 cycle after the wake-up
``l2_req_ready`` low                18    ``l2_req_ready`` low for 1, 3 and 8 cycles from
                                          the rise of the second entry read, the handshake
                                          from the cycle before the rise to the cycle after
                                          the last low cycle
core reset in the handshake cycle   1     ``rst_n`` falls in the handshake cycle before the
                                          anchor read, and a lookup and a purge are offered
                                          until the first cycle after the reset
ring reset in the handshake cycle   1     ``ring_rst_n`` falls in the handshake cycle before
                                          the first entry read, and a read of ``id``
                                          starts in the first ring cycle after the reset
purge all on the port               1     lookups of a cached page in every cycle around a
                                          port purge all
ring purge all, learning walk       1     the same setting as the two steps below, with a
                                          page fault as the walk
ring purge all, anchor read         8     the anchor read due from 3 cycles before to 4
                                          after the expected ``pg_ack`` of an ASID purge
ring purge all, entry read          8     the entry read due in the same cycles
==================================  ====  ===================================================

The steps with a port purge are judged the same way. The requests of the walk that rose
by the handshake cycle must be the start of the walk. After the start cycle the whole
walk must follow again, without a set-bits command that the stale walk had already
sent, or nothing when the walk had sent all four requests and ended. The beat of each
request presented by the handshake cycle and taken after it must come before ``pg_ack``.
The walk's wake-up must be DONE, and a lookup of the page after it must hit. In the
``l2_req_ready`` step the request that rose in the first low cycle must be accepted in
the first cycle with ``l2_req_ready`` high. After the core reset no request may rise
until the reset has ended, the lookup and the purge must both be accepted in the first
cycle after it, and the lookup's walk must then run in full.

The bench sees only the ports, so each exact cycle is taken from a first walk. The walk
without a purge gives the anchor read 6 cycles after the MISS response, the entry reads
11 and 16, the set-bits command 20 and the wake-up 30. The handshake sweep counts, for
each of the four requests, the runs whose start cycle is the cycle in which that request
rose in the first walk, and it fails if one of them has none.

The ring steps find the start cycle from a lookup stream. In the purge-all step on the
port the first lookup that misses is the one accepted in the start cycle. Every purge
all clears the ways at once in its start cycle (*Jambolan-TLB interface*, section Purge
interface protocol), so the first miss of a stream gives the start cycle of the ring's
purge all as well. To put the purge unit's take at a known cycle, the control word with
purge all is sent while the walk of a page fault holds its anchor beat, so the word
cannot load. An ASID purge then makes that walk stale. The word loads when the repeat
has ended, while the sweep of the ASID purge is still running, and the purge unit takes
the purge all when that purge has finished. Ten lookups of a cached page in the other
bank are released by its ``pg_ack``. The learning walk gave ``pg_ack`` 263 cycles after
the ASID purge's start cycle and the anchor read of the next walk 10 cycles after the
beat that ends the repeat. The first walk gave the entry read 3 cycles after the anchor
beat. The anchor step releases the held beat of the repeat, and the entry step the
anchor beat of the walk, at the cycle that puts the request at the chosen offset from
the expected ``pg_ack``. Each run computes the cycle in which the held request was due
and checks it against the cycle in which the request did rise when it rose before the
handshake. The two sweeps fail if no run has the request due in the start cycle. The
walk has two requests (anchor read, entry read), and no request may rise in the start
cycle.

Commands
--------

Sources, with ``DIR`` the build folder, and release 1.3's RTL with both bench patches::

    make eco_sources metal_sources BUILD=DIR
    mkdir DIR/r13 && cp -r DIR/eco/src/tb DIR/r13/
    patch -d DIR/r13 -p1 < eco/tb_metal.patch

The file lists hold the files of ``eco/design_metal.json`` from ``DIR/metal/src`` (1.4)
or ``DIR/eco/src`` with ``DIR/r13/tb`` (1.3), the SRAM and clock-gate models and the
reference model. Each run in the simulator, and the same with ``+max_errors=1000`` to see
every failure::

    tools/checks_sim.sh FILES.f TB/jambolan_tlb_tb.sv jambolan_tlb_tb 1 rtl PLUSARGS +period_ns=1.0

Verilator 5.046, built with 4 jobs in 78 to 89 s for each release::

    verilator --binary --timing -j 4 -Wno-fatal --top-module jambolan_tlb_tb -f FILES.f --Mdir DIR/vl -o sim
    DIR/vl/sim PLUSARGS +period_ns=1.0

Results
-------

==================================  ==================================  ==========================
step                                release 1.3 RTL                     release 1.4 RTL
==================================  ==================================  ==========================
handshake in every cycle            fails with the handshake 5, 10, 15  34 runs pass, with 0 to 4
                                    and 19 cycles after the MISS        requests by the
                                    response, where the anchor read,    handshake in 8, 5, 5, 4
                                    both entry reads and the set-bits   and 12 runs, and 30
                                    rise in the start cycle and each    repeats
                                    repeat has one request too many
``l2_req_ready`` low                fails with the handshake in the     18 runs pass
                                    cycle before the rise, for 1, 3
                                    and 8 low cycles
core reset in the handshake cycle   fails: anchor read in the start     passes
                                    cycle, before the reset
ring reset in the handshake cycle   fails: entry read in the start      passes
                                    cycle
purge all on the port               first miss in the start cycle       the same
ring purge all, anchor read         fails in the run due 1 cycle after  8 runs pass, 1 due in
                                    ``pg_ack``                          the start cycle
ring purge all, entry read          fails in the run due 1 cycle after  8 runs pass, 1 due in
                                    ``pg_ack``                          the start cycle
purge during a walk (existing)      fails the start-cycle check 5       passes
                                    times (4 in the simulator)
twelve runs, Verilator              ``workload``, ``purges`` and        12 pass
                                    ``random`` fail the start-cycle
                                    check
twelve runs, simulator              ``workload`` and ``purges`` fail    12 pass
==================================  ==================================  ==========================

On release 1.3 the ``purges`` run in Verilator with ``+max_errors=1000`` gave 28 errors,
all from the new checks: 5 in the purge-during-walk step, 4 pairs in the handshake
sweep, 3 pairs in the ``l2_req_ready`` step, 3 for the core reset, 2 for the ring reset
and 2 pairs in the ring steps. The simulator gave the same errors, with 4 in the
purge-during-walk step. Cycle numbers differ between the two simulators, as they do for
the run without the patch. Lines from Verilator on release 1.3::

    ERROR cycle 16453 (16452750): l2 request read 0040001060 raised in the start cycle of the purge accepted in cycle 16452
    ERROR cycle 16490 (16490500): handshake 5 after the MISS response: requests after the start cycle read 0040001060 read 0040001060 read 0041066a00 read 0041000520 set 0041000520, expected read 0040001060 read 0041066a00 read 0041000520 set 0041000520
    ERROR cycle 17332 (17331750): l2 request set 0041053ac0 raised in the start cycle of the purge accepted in cycle 17331
    ERROR cycle 18379 (18378750): l2 request read 0041036c60 raised in the start cycle of the purge accepted in cycle 18378
    ERROR cycle 19593 (19593500): core reset in the handshake cycle before the anchor read: l2 request raised in cycle 19469, between the handshake and the end of the reset
    ERROR cycle 19618 (19617750): l2 request read 004100a640 raised in the start cycle of the purge accepted in cycle 19617
    ERROR cycle 24758 (24758142): ring purge all, anchor read due 1 after the expected pg_ack: l2 request raised in cycle 24543, the start cycle of the purge all
    ERROR cycle 30518 (30518142): ring purge all, entry read due 1 after the expected pg_ack: l2 request raised in cycle 30303, the start cycle of the purge all

The same steps in Verilator on release 1.4::

    cycle 16176: walk without a purge: anchor read 6, entry reads 11 and 16, set-bits 20 cycles after the MISS response, wake-up after 30
    cycle 16577: handshake 5 after the MISS response: 0 l2 requests by the handshake cycle, 4 after the start cycle
    cycle 17447: handshake 19 after the MISS response: 3 l2 requests by the handshake cycle, 4 after the start cycle
    cycle 18233: start cycle sweep: 34 runs with 0 to 4 requests by the handshake cycle in 8, 5, 5, 4 and 12, 30 repeated
    cycle 18491: l2_req_ready low 3 from the second entry read, handshake -1 after its rise: 2 l2 requests by the handshake cycle, 4 after the start cycle
    cycle 19653: core reset in the handshake cycle before the anchor read: 0 l2 requests by the handshake cycle, 4 after the start cycle
    cycle 19801: ring reset in the handshake cycle before the first entry read: 1 l2 requests by the handshake cycle, 4 after the start cycle
    cycle 20518: port purge all accepted in cycle 20487: lookups accepted from cycle 20488 miss
    cycle 24818: ring purge all, anchor read due 1 after the expected pg_ack: ASID purge started in cycle 24339, pg_ack in cycle 24602, purge all taken in cycle 24602
    cycle 24818: ring purge all, anchor read due 1 after the expected pg_ack: 0 l2 requests by the handshake cycle, 2 after the start cycle
    cycle 30578: ring purge all, entry read due 1 after the expected pg_ack: 1 l2 requests by the handshake cycle, 2 after the start cycle
    cycle 32738: ring purge all: 8 and 8 runs, 1 and 1 with the anchor and entry read due in the start cycle
    FIGURE hit_latency_cycles 6
    BENCH PASS

The lookups put the ring's purge all in the cycle of the ASID purge's ``pg_ack`` in every
run.
On release 1.4 the ``purges`` run also passed in the simulator at seeds 2 to 7, each with
every exact cycle met. The other eleven runs gave the same statistics lines with and
without the patch on release 1.4, in the simulator, so the new checks change no draw of
the bench's generator.

Run times
---------

Release 1.4 with the patched bench, in Verilator, one run at a time while other work
was running on the machine. The wall times are Verilator's own.

==============================  ==============  ==========
run                             simulated time  wall time
==============================  ==============  ==========
``workload``                    10 us           0.32 s
``pairs``                       7 us            0.27 s
``walks``                       12 us           0.36 s
``errors``                      4 us            0.11 s
``purges``                      33 us           0.92 s
``tables``                      6 us            0.16 s
``core_reset``                  17 us           0.61 s
``ring_reset``                  12 us           0.29 s
``ring``                        6 us            0.10 s
``parity``                      6 us            0.13 s
``random``                      9 us            0.30 s
``sets``                        182 us          4.63 s
all twelve                      304 us          8.21 s
==============================  ==============  ==========

Before the patch the ``purges`` run took 16 us and 0.44 s on release 1.4. The new steps
take about 17,300 ``clk`` cycles and end the run at cycle 32,757, below the bench's
watchdog of 60,000. In the simulator the twelve runs took 0.4 to 3.3 s each, including
the build.

Checks seen to fail
-------------------

The start-cycle checks, the sequence check after the start cycle and the reset check
fail on release 1.3's RTL, as listed above. The steady-output check passes on both
releases. It was seen to fail on two copies of release 1.4's RTL, built outside the
repository, whose top flips bit 39 of ``l2_req_addr`` while no request is presented,
one while ``pg_req_valid`` and ``pg_req_ready`` are high and one while
``ring_in_valid`` is high::

    ERROR cycle 2348 (2348450): an l2 output changed inside the handshake cycle of a purge
    ERROR cycle 12321 (12321450): an l2 output changed inside a cycle

Both copies pass with release 1.3's bench. The other items were each seen to fail on a
copy of the bench with that item broken: the sweeps cut short (each of the four
requests and the ring sweeps missed), a beat taken 20 cycles later than logged
(``pg_ack`` order), a low window one cycle longer than driven, the lookup of the
core-reset step offered before the reset took effect, a learned delay off by one, a
start cycle one cycle early (purge all taken before ``pg_ack``), and a purge offered
while the port was busy.

Not checked
-----------

* The start-cycle check of a ring purge all runs only in the ring steps, at the start
  cycle that the lookups give. It rests on the ring's purge all clearing the ways in its
  start cycle as the port's does, which the steps cannot see directly. In the other runs
  (``tables``, ``parity``, ``random``, ``ring_reset``) the start cycle of a ring purge
  all is not checked.
* The steady-output check samples twice a cycle. A change that is undone within the
  window, or one that follows an input outside it, is not seen. It does not tell a
  ``pg_`` input from another input driven at the same time.
* When a walk had sent all four requests by the handshake cycle, the check accepts both
  an end before the start cycle and a repeat, so the rule that a walk whose write would
  come in the start cycle writes nothing is seen only through the later hit.
* The rule that no walk takes its queue entry in the start cycle is not checked on its
  own. The handshakes before and at the take fall in the sweep, and their walks are
  judged only by their requests.
* Each reset step runs at one cycle (core reset at the anchor read, ring reset at the
  first entry read). ``l2_req_ready`` low is swept around the second entry read only.
  The ring steps cover the anchor read and the entry read after an anchor beat, not the
  entry read after an entry beat or the set-bits command.
* The port steps use page purges of a page that is not cached. ASID purges and port
  purges all meet the start-cycle check only where they occur in the runs.
* The L2 latency is fixed at a beat in the second cycle after acceptance, and
  ``l2_req_ready`` is high outside the low windows.
* The sign-off command was not run on the patch, so its bench, coverage and mutant
  checks on the new steps are not known. Verilator ran with the options above, not
  with the sign-off command's own. ``runs/runs.csv`` has no row for this run.
