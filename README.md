# Jambolan-TLB

Jambolan-TLB translates the virtual addresses of one server core's instruction
fetch and operand access streams into real addresses. Two lookup ports share a
hashed translation cache of two banks with four ways each, one 256x128 SRAM a
way. Misses queue for a walker that follows the collision chains of the
inverted page table through the L2 port, with a chain-head cache in two
128x64 SRAMs. A purge unit takes broadcast purges, and a register ring on its
own 100 MHz clock holds the table bases and the error counts. The block is
closed as one flat level, `jambolan_tlb`, in ASAP7 on a seven-metal stack
(signals on M2 to M7, nothing drawn above M7).

Release 1.2, the 1.0 GHz grade, closes the block at 1.0 GHz in one layout
that serves both the 900 MHz and the 1.0 GHz part and drops into release
1.1's place on the chip. Release 1.3 adds 678 spare cells in 54 islands to
that routed layout, so that a later logic fix needs only metal and via masks.
Release 1.4, the block's current release, is the first such fix: in a
purge's start cycle the walker raises no new L2 request, and the change uses
17 spares and new wiring on M1 to M7 alone. Release 1.3 is commit 50fa439,
which passed `make signoff SIGNOFF_ARGS=--release` (then release 1.3's
target) from a clean checkout with an empty `build/` (run 028). Release 1.4's recorded
sign-off is run 029 at commit eef8f1b, and release 1.4 is commit 7b09056,
which passed `make signoff SIGNOFF_ARGS=--release` from a clean checkout with
an empty `build/` (run 031). At 7b09056 (at 99b9737, which adds only a run
record, for release 1.1) the configurations of all five releases pass their
targets (runs 030 to 033 and 035).

![routed layout of release 1.4, run 027](doc/layout_routed.png)

The specification is in `doc/plan.rst` and `doc/interface.rst`, the review
table in `doc/design_review.rst`, the integration notes in
`doc/integration.rst`, the protocol models in `doc/protocol_models.rst` and
the project's own checks in `doc/checks.rst`. The releases and what each
changed are in `doc/release_notes.rst`. Runs are recorded in `runs/`.

## Targets and results

Release 1.4's figures come from run 029's recorded sign-off at commit
eef8f1b, `make signoff SIGNOFF_ARGS="--record -j 8"` with its 13 own
checks, and release 1.2's from run 021's at commit 87bdefe, unless another
run is named. Release 1.3's, which equal release 1.2's but for its cells, are
in run 028 and `doc/release_notes.rst`, with release 1.1's.

| target (specification) | limit | release 1.4, metal-only revision | release 1.2, 1.0 GHz |
|---|---|---|---|
| clock `clk` at SS, 0.63 V, 100 C, 5% OCV, 33 ps setup uncertainty | 1.000 ns | setup +37.0 ps at SS (`l2_req_ready` to `u_walker.state[3]`) | +96.1 ps |
| the revision's new path, from a `pg_` input (517 ps inside) to the walker's state | | +86.9 ps at SS (`pg_req_valid` to `u_walker.state[2]`, 5 spares) | none |
| hold at every corner, 8 ps uncertainty | 0 ps | +12.9 ps at FF | +12.9 ps at FF |
| setup and hold in `shift` (100 MHz) | 10 ns | setup +4.28 ns, hold +12.9 ps | setup +4.28 ns, hold +12.9 ps |
| no L2 request raised in a purge's start cycle | the interface specification | new steps pass; they fail on release 1.3 (run 026) | not met |
| hit latency | at most 6 cycles | 6 | 6 |
| lookups a cycle on random hitting addresses | at least 1.4 | 1.46 (seeds 1 to 20 on release 1.2: 1.45 to 1.52, run 024) | 1.46 |
| clock insertion delay, every sink with the SRAM clock pins | at most 350 ps | 310.4 ps | 310.4 ps |
| clock skew, same sinks | at most 80 ps | 63.3 ps | 63.3 ps |
| SLVT share of cells | at most 35% | 1.3% | 1.3% |
| outline, ports, pins, pin order | release 1.1's | 0 changes (frozen check against release 1.3, base layers too) | 0 changes (against release 1.1) |
| cells added, removed, resized or moved by the revision | none | 0, 0, 0, 0; 17 spares used, 32 nets rerouted | |
| spare cells | 1 to 2% of the logic, every logic cell within about 20 um of an island | 678 (1.50%) in 54 islands, farthest logic cell 17.6 um; 661 left | none |
| static IR drop per rail, fed at the required 40 um M7 arrays | at most 3% | VDD 2.29%, VSS 2.47% | VDD 2.29%, VSS 2.47% |
| the same with the two arrays swapped (reported only) | | VDD 4.07%, fails; VSS 1.49% (run 034) | VDD 4.07%, fails; VSS 1.49% (run 020) |
| power straps on M6 and M7 | at most 30% of tracks | M6 29.1%, M7 29.5% | the same |
| workload power at TT, leakage | | 85.56 mW, leakage 1.364 mW | 85.58 mW, leakage 1.363 mW |
| shapes above M7 in the GDS and the LEF abstract | none | 0 and 0 | 0 and 0 |
| DRC and LVS | clean | 0 DRC violations on 77 of 384 windows, 0 opens, 0 shorts | 0 DRC violations on 77 of 384 windows, 0 opens, 0 shorts |
| cells (plan's estimate 48,000) | sign-off bar 96,000 | 45,180 synthesized for release 1.2 (44,618 for the revision's proofs), 52,806 placed | 45,180 synthesized, 52,020 placed |
| port budgets of the timing models | `if_`, `op_` 65%, `l2_` 50%, `pg_` 55% of `clk`, `ring_` 60% of `ring_clk` | least margin 69.0 ps (`l2_` at SS; `pg_` 95.3 ps) | least margin 103.1 ps (`pg_` at SS) |
| timing models against the block's own timing | no optimistic arc | 5,128 arcs at five points, none optimistic, largest pessimism 1.483 ps | 5,128 arcs at five points, none optimistic |
| equivalence of the final netlist with the RTL | full proof | 1,483 of 1,483 compare points against the revision's RTL | 1,483 of 1,483 |
| scan chains | 8, chains 0 to 6 within 5% | 8 chains, 8,555 flip-flops, 110 unused spare flip-flops off the chains | 8 chains, 8,555 flip-flops |
| no control output unknown after reset | none | 0 unknown | 0 unknown |
| line and branch coverage | at least 90% | lines 99.4%, branches 98.8% | lines 99.4%, branches 98.8% |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 30 of 30, and 20 of 20 | 30 of 30, and 20 of 20 |

The figures that rest on the SRAMs' typical-only views (every path through an
SRAM, the power and the drop) are estimates.

## Status

Closed:

- The specification, interface, review table (DR-1 to DR-19, SG-1 to SG-5
  and MR-1 to MR-4) and integration notes, and two protocol models, which
  hold the purge-start rule with L2 back-pressure (run 025).
- Release 1.4, the metal-only revision: rule, models, bench steps that fail
  on release 1.3 and pass on release 1.4 (run 026), RTL patch, a hand-written
  netlist change of 17 spares proved equal to the patched RTL, and a
  metal-only layout with no cell added, removed, moved or resized (run 027),
  recorded with every own check (run 029).
- Release 1.4's release run from a clean checkout of 7b09056: SIGNOFF PASS
  under the release bars, record 17 of 17 equal, 13 of 13 own checks, the
  five final DEFs of releases 1.0 to 1.4 rebuilt byte for byte (run 031).
- Releases 1.0 and 1.1 signed off again in full under the current lock, one
  at a time: SIGNOFF PASS with records equal to runs 014 and 018 and 13 of
  13 own checks each (runs 030 and 032).
- Releases 1.3 and 1.2 signed off from a clean checkout of release 1.4's
  commit 7b09056, where their configurations read their views from
  `views/release_1.3/` and `views/release_1.2/`: SIGNOFF PASS under the
  release bars with records equal to runs 028 and 021 and 13 of 13 own
  checks each (runs 033 and 035).
- The drop with the two bump arrays swapped on releases 1.3 and 1.4: VDD
  4.07% (fails, reported only) and VSS 1.49%, within 0.001 points of release
  1.2 (run 034).
- Release 1.3, the spare cells, recorded and released from a clean checkout
  (runs 023 and 028); its four final DEFs and those of releases 1.0 to 1.2
  were rebuilt byte for byte from an empty `build/`.
- Release 1.2, the 1.0 GHz grade (run 021), and releases 1.0 and 1.1 (runs
  014 and 018).
- The throughput figure's dependence on the clock period, traced to the
  bench's random stream (run 024).

Open and known weaknesses:

- With the two bump arrays swapped VDD fails on releases 1.2 to 1.4 (4.07%
  against 3%, runs 020 and 034). The feed and its phase stay a requirement on
  the chip, and only the required feed and its swap are measured.
- The clock-tree item of release 1.3's frozen check counts every added
  flip-flop, so its except list names the 110 spare flip-flops, which are on
  no clock net.
- The revision uses 17 spares where the plan expected about ten, because the
  late `l2_req_ready` path through the walker's next state needs its own
  gate forms (run 027); it left island 28 without inverters or NAND gates.
- The ring's purge all has no handshake at the ports, so the bench finds its
  start cycle from the first missed lookup; the protocol models leave out the
  ring purge and resets (runs 025 and 026).
- M7 straps take 29.5% of the tracks, 0.5 points under the limit. Hold at FF
  has 12.9 ps of margin.
- The bench's seed does not fix its workload across clock periods, and one
  seed and one window give the throughput figure (run 024).
- The model check and the models are timed by the same router. The SRAMs'
  views are typical only. The DRC deck ran on 77 of 384 windows, and no
  device is extracted.
- No drawn mutant fell into the store-flag logic. Equivalence holds
  `scan_en` at 0 and leaves out the scan outputs.

## Building and testing

`RUN=metal` selects release 1.4, `RUN=spare` release 1.3, `RUN=1ghz` release
1.2, `RUN=eco` release 1.1, and no `RUN` release 1.0.

| target | what it does |
|---|---|
| `make synth RUN=1ghz` | synthesis at the slow corner |
| `make place RUN=1ghz` | floorplan, macros, pins, power grid, scan swap and stitch, placement |
| `make gds RUN=1ghz` | clock tree, repair, routing, fill and the GDS of release 1.2 |
| `make gds RUN=spare` | the spare islands of release 1.3 on release 1.2's final database, and its GDS |
| `make gds RUN=metal` | the revision's RTL synthesized for the proofs, the spares wired on release 1.3's final database, and its GDS |
| `make gds`, `make gds RUN=eco` | the GDS of release 1.0, and release 1.1's ECO on it |
| `make eco_sources`, `make metal_sources` | the patched RTL, bench and models of releases 1.1 to 1.3, and of release 1.4 |
| `make views RUN=metal` | the hand-off views of release 1.4 into `build/views_metal/` (`RUN=spare` into `build/views_spare/`, and so on) |
| `make update_views RUN=metal` | copies the built abstract and models into `views/` (earlier releases into `views/release_1.N/`) |
| `make equiv_final RUN=metal` | equivalence of the final routed netlist with the RTL |
| `make signoff` | rebuilds releases 1.0 to 1.3 with their views and release 1.4 on them, and signs off release 1.4's configuration with its own checks and the drop map (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`) |
| `make signoff_release_1_3`, `_1_2`, `_1_1`, `_1_0` | the same for the earlier releases' configurations |
| `make model`, `make model-faults` | the two protocol models (Rumur, outside CI) |
| `make ci` | the CI steps below |

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's `lock`, `design`, `bench`, `coverage` and `mutants` checks on
release 1.4's configuration, the grade's flow through detailed placement,
equivalence of the placed netlist with the RTL, the early sign-off on the
placed DEF, the floorplan and scan check, and the project's checks on their
bad inputs, the spare-cell items among them. `.ci/run` on a clean
checkout of 89855c8 with an empty HOME passed 7 of 7 steps in 8 minutes
26 seconds; the commits after it change only documents.

Required tools: the `signoff` command, which is the project's sign-off, the
synthesis, place-and-route, simulation and equivalence tools named with their
versions in `tools/README.rst`, OpenROAD-flow-scripts with its ASAP7
platform, OpenROAD, KLayout, Verilator, `patch` and Python 3.11 or later with
NumPy. Everything that names one of the four tools is in `tools/`. The ASAP7
platform is copied at run time into `build/platform/` with the technology cut
above M7, and nothing of the kit is committed.
