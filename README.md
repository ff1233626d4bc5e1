# Jambolan-TLB

Jambolan-TLB translates the virtual addresses of one server core's instruction
fetch and operand access streams into real addresses. Two lookup ports share a
hashed translation cache of two banks with four ways each, one 256x128 SRAM a
way. Misses queue for a walker that follows the collision chains of the
inverted page table through the L2 port, with a chain-head cache in two
128x64 SRAMs. A purge unit takes broadcast purges, and a register ring on its
own 100 MHz clock holds the table bases and the error counts. The block is
closed as one flat level, `jambolan_tlb`, in ASAP7 on a seven-metal stack
(signals on M2 to M7, nothing drawn above M7) at 900 MHz.

![routed layout of release 1.1, run 018](doc/layout_routed.png)

The specification is in `doc/plan.rst` and `doc/interface.rst`, the review
table in `doc/design_review.rst`, the integration notes in
`doc/integration.rst`, the protocol models in `doc/protocol_models.rst` and
the project's own checks in `doc/checks.rst`. Runs are recorded in `runs/`.

## Releases

Releases are named by their commits; the repository holds no release tags.

**Release 1.1** is commit 51007a2, the block's current release. It passed
`make signoff SIGNOFF_ARGS=--release` on a clean checkout with an empty
`build/` (run 018). A walk now reads its miss-queue entry's store flag at its match instead of sampling it
when it takes the entry, so a store that joins a load's walk in progress gets
its change bit set by that walk and its replay hits (*Jambolan-TLB
interface*, section Revisions; review finding DR-19). A load and then a store
to a new page cost one walk instead of two:

| bench run `test=walks`, 64 load-then-store pairs on new pages | walks | walks per page |
|---|---|---|
| release 1.0 RTL | 128 | 2.00 |
| release 1.1 RTL | 64 | 1.00 |

The change was made as an ECO on release 1.0's routed database (plan,
section Store-flag ECO). Release 1.0's RTL and scripts are unchanged, and
`make` still rebuilds its database with a final DEF equal byte for byte to
run 014's. The RTL change is `eco/rtl.patch` and the test change
`eco/tb.patch`, both applied to copies under `build/eco/src/`. `make gds
RUN=eco` synthesizes the patched RTL, copies the fan-in cones of the nine
changed walker registers into release 1.0's final database (144 gates),
removes the sampled flag and the 62 gates left without a load, places the new
cells with every start cell locked, repairs, routes the changed nets and
fills. The sign-off counts 213 cells added (the patch's gates and repair's
buffers), 63 removed, 0 moved and 500 nets rerouted (run 018). Ports, pins,
outline, power grid, clock tree and every start cell stay as they were, which the sign-off's frozen check holds against release 1.0's
final DEF. `make signoff` rebuilds both databases from a clean checkout and
signs off release 1.1's configuration, `signoff/jambolan_tlb_eco.toml`.

Release 1.1 also closes three findings of the review of release 1.0:

- The timing models are no longer optimistic. The router wrote the
  clock-to-output arcs without the on-chip derates (up to 37 ps early at SS)
  and the setup arcs with too little of the data slew (5.5 ps, 238 ps on
  `rst_n`). The views script now times the block again at every table point.
  A new own check compares every port arc of both models with the block's own
  timing on the same layout, and none is optimistic; the largest pessimism is
  1.1 ps (run 018). The views' SDC files give the same slack as `constraints/` at every
  endpoint of both modes.
- Releases are named by commit.
- The chip's supply feed is stated as a requirement in the integration notes.
  With the two bump arrays swapped, VDD drops 3.09% and fails the 3% limit
  (run 018; 3.08% on release 1.0's layout, run 016).

**Release 1.0** is commit f5f3a41. It passed `make signoff
SIGNOFF_ARGS=--release` on a clean checkout (run 014). Its configuration is
`signoff/jambolan_tlb.toml`, signed off by `make signoff_release_1_0`, and
its views are kept in `views/release_1.0/`. On run 018's build that target
gave SIGNOFF PASS again (30 checks passed, every recorded figure equal to run
014's) with all 13 own checks passing.

## Targets and results of release 1.1

| target (specification) | limit | result | from |
|---|---|---|---|
| clock `clk` at SS, 0.63 V, 100 C, 5% OCV, 33 ps setup uncertainty | 1.111 ns | worst setup +92.5 ps at SS in `func` | sign-off, run 018 |
| hold at every corner, 8 ps uncertainty | 0 ps | worst hold +10.2 ps at FF | sign-off, run 018 |
| setup and hold in `shift` (100 MHz) | 10 ns | setup +4.43 ns, hold +10.2 ps | sign-off, run 018 |
| hit latency | at most 6 cycles | 6 (5 without a lost arbitration) | bench, every run |
| lookups a cycle on random hitting addresses | at least 1.4 | 1.51 | bench run `test=workload` |
| clock insertion delay, every sink with the SRAM clock pins | at most 350 ps | 281.9 ps (`clk` at SS) | own check `clock_tree`, run 018 |
| clock skew, same sinks | at most 80 ps | 64.7 ps (`clk` at SS) | own check `clock_tree`, run 018 |
| SLVT share of cells | at most 35% | 0.9% (471 of 50,961) | own check `slvt_share`, run 018 |
| outline of RTL freeze | die at most 36,600 um2; 52%, 1.5:1, long side east-west | die 233.221 x 156.890 um (36,590 um2), core 229.12 x 152.55 um (1.502:1) | sign-off goal and own check `floorplan_scan`, run 018 |
| static IR drop per rail, fed at the required 40 um M7 arrays | at most 3% | VDD 1.80% (12.6 mV), VSS 2.92% (20.4 mV) (estimate, typical-only SRAM power) | sign-off, run 018 |
| power straps on M6 and M7 | at most 30% of tracks | M6 24.8%, M7 24.9% | own check `strap_share`, run 018 |
| shapes above M7 in the GDS and in the LEF abstract | none | 0 and 0 | own checks `gds_stack` and `lef_stack`, run 018 |
| DRC and LVS | clean | 0 DRC violations (258 rules, on 77 of 384 windows), 0 opens and 0 shorts (no device extraction: the kit has no LVS deck) | sign-off, run 018 |
| router markers after the ECO's routing | none | 0 | ECO log, run 018 |
| ECO goals: cells added, removed, moved, nets rerouted | 288, 63, 0, 660 (plan) | 213, 63, 0, 500 | sign-off, run 018 |
| frozen: ports, pins, pin order, outline, clock tree, placement | unchanged but the 63 cells the change removes | 0 changes to each, 0 `except` names unmatched | sign-off, run 018 |
| cells (plan's estimate 48,000) | sign-off bar 96,000 | 45,043 synthesized from the patched RTL, 50,961 placed and routed | sign-off, run 018 |
| port budgets of the timing models | `if_`, `op_` 65%, `l2_` 50%, `pg_` 55% of `clk`, `ring_` 60% of `ring_clk` | every group inside its share, least margin 130.4 ps (`l2_` at SS) | own check `model_budget`, run 018 |
| timing models against the block's own timing | no optimistic arc | 5,128 arcs, none optimistic, largest pessimism 1.12 ps | own check `model_arcs`, run 018 |
| equivalence of the final netlist with the patched RTL | full proof | 1,483 of 1,483 compare points proven, `u_walker.tag_parity` included | own check `equiv_final`, run 018 |
| scan chains | 8, chains 0 to 6 within 5% | 8 chains, 8,555 flip-flops, `clk` chains of 1,171 and 1,172, no shift mismatch | own check `scan_shift`, run 018 |
| no control output unknown after reset | none | 0 unknown (patched RTL and routed netlist) | own check `xprop`, run 018 |
| line and branch coverage | at least 90% | lines 99.4%, branches 98.8% | sign-off, run 018 |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 30 of 30, and 20 of 20 | sign-off, run 018 |

The figures of release 1.1 come from run 018's recorded run, `make signoff
SIGNOFF_ARGS=--record` on a clean checkout of commit 849de77 with an empty
`build/`. It gave SIGNOFF PASS with 30 checks passed and all 13 own checks
passing. The make itself ended with status 2, because `tee` could not open
the sign-off log in a folder that did not exist yet; commit e73d78b makes the
folder first. The release run on a clean checkout of commit 51007a2 gave
SIGNOFF PASS under the release bars (31 checks passed, every figure equal to
the record), 13 of 13 own checks and make status 0. Later commits change
only documents and run records.

## Status

Closed:

- The specification, interface, review table (DR-1 to DR-19) and integration
  notes, and two protocol models that pass with the fixes and fail without
  each of them. The models leave out the store flag.
- The RTL at full size (four ways, ten macros), frozen for release 1.0 at
  commit b42650a, with release 1.1's change as a patch.
- The testbench of twelve runs, written from the specification, passing in
  the simulator, in the sign-off command's build and at gate level on both
  netlists. The test patch of release 1.1 adds the store-join steps to the
  `walks` and `purges` runs (below), each of which fails on the release 1.0
  RTL (run 015).
- The ECO of release 1.1 as a scripted stage, proven equal to the patched RTL,
  with its own sign-off configuration, frozen table and goals.
- Timing models without an optimistic arc, and the views' SDC files equal to
  `constraints/` in slack at every endpoint.
- The supply feed stated as a requirement on the chip, with the drop of both
  feeds (runs 016 and 018).
- Release 1.1 signed off from clean checkouts, recorded and under the release
  bars, and release 1.0's configuration signed off again on the same build
  (run 018).

The `walks` run checks the store-flag rule in two steps. In the first, a
load's entry beat is held while a store joins its walk, and the beat is then
released so that the store's MISS comes from two cycles after the match
cycle to six before it. A store whose MISS comes in or before the match
cycle must get C from that walk, with exactly one walk and a replay that
hits. A later store must be walked again, and a store that `prot[1]`
forbids must never set C and must replay to PROT. The second step runs 64
load-then-store pairs on new pages and prints the walks per page. The
`purges` run checks that stores which joined a stale walk, before or after
the purge, and stores that joined its repeat all get C from the repeat. In
every run, the L2 model checks each set-bits command against the store flag
as the walk reads it in its match cycle.

Open and known weaknesses:

- Hold at FF has 10.2 ps of margin, on a scan path inside `u_config_sync` (run 018). VSS static drop has 0.6 mV (2.92% of
  the 3%), and it holds only with the feed that the integration notes
  require; with the two bump arrays swapped VDD fails at 3.09% (run 018).
- No drawn mutant fell into the store-flag logic, so the mutant score says
  nothing about the new steps. RTL variants built outside the repository (a
  flag read a cycle late or early, a walker that ignores `prot[1]`) each
  failed them. A missing set-bits command is caught only by the directed
  steps, and the purge-repeat step is not placed at the exact match boundary.
- The ECO's patch script finds changed registers by random simulation and by
  which registers read a removed one. The final equivalence proof, not the
  script, shows that the patch is right.
- The model check and the models are timed by the same router with the same
  method, and the models were read at one condition (80 ps, 5 fF).
- Equivalence holds `scan_en` at 0 and leaves out the scan outputs. A fault
  planted on `u_walker.tag_parity`'s own path ended undecided after 12
  minutes on release 1.0, not refuted.
- The parity clear beside another invalid way is checked only in bank 1 set
  81. The sign-off allows twelve bench runs, so the random test runs at one
  seed.
- The floorplan check's back-to-back gap item has no bad case in CI (the
  small bad DEF has no way SRAMs). It failed on run 012's placement.
- A purge takes effect one cycle after its handshake, so a stale walk may
  send one more read (in the interface specification).
- The sign-off's DRC deck ran on 77 of the die's 384 windows and does not
  judge 92,951 markers in 13 rules that stock blocks break too; the SRAMs are
  black boxes, and the kit has no LVS deck, so no device was extracted (run
  018). The SRAMs' views are typical only, so every path through an SRAM, the
  power and the drop are estimates.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command on release 1.1's sources, the patched RTL and bench (`lock`,
`design`, `bench`, `coverage`, `mutants`), then release 1.0's flow through
detailed placement, equivalence of the placed netlist with the RTL, the
early sign-off on the placed DEF, the floorplan and scan check, and the
project's checks on their bad inputs. `.ci/run` on a clean checkout of
commit 5e44062, with an empty HOME, passed 7 of 7 steps in 16 minutes 24
seconds; later commits change only the README.

| target | what it does |
|---|---|
| `make synth` | synthesis at the slow corner |
| `make place` | floorplan, macros, pins, power grid, scan swap and stitch, placement |
| `make gds` | clock tree, repair, routing, fill and the GDS of release 1.0 |
| `make eco_sources` | the patched copies of RTL, bench and models of release 1.1 |
| `make gds RUN=eco` | release 1.1: synthesis of the patched RTL and the ECO on release 1.0's final database, to the GDS |
| `make views`, `make views RUN=eco` | the hand-off views of release 1.0 into `build/views/`, of release 1.1 into `build/views_eco/` |
| `make update_views` (`RUN=eco`) | copies the built abstract and models into `views/release_1.0/` (`views/`) after a layout change |
| `make equiv_final` (`RUN=eco`) | equivalence of the final routed netlist with the RTL (the patched RTL) |
| `make signoff` | both databases and their views, the whole sign-off of release 1.1, its own checks and the drop map (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`); about an hour, and the sign-off command needs about 22 GB |
| `make signoff_release_1_0` | the same for release 1.0's configuration |
| `make model`, `make model-faults` | the two protocol models (Rumur; outside CI) |
| `make ci` | the CI steps above |

Required tools: the `signoff` command (the project's sign-off), the synthesis,
place-and-route, simulation and equivalence tools named with their versions
in `tools/README.rst`, OpenROAD-flow-scripts with its ASAP7 platform,
OpenROAD, KLayout, Verilator, `patch` and Python 3.11 or later with NumPy.
Everything that names one of the four tools is in `tools/`. The ASAP7
platform is copied at run time into `build/platform/` with the technology cut
above M7; nothing of the kit is committed.
