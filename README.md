# Jambolan-TLB

Jambolan-TLB translates the virtual addresses of one server core's instruction
fetch and operand access streams into real addresses. Two lookup ports share a
hashed translation cache of two banks with four ways each, one 256x128 SRAM a
way. Misses queue for a walker that follows the collision chains of the
inverted page table through the L2 port, with a chain-head cache in two
128x64 SRAMs. A purge unit takes broadcast purges, and a register ring on its
own 100 MHz clock holds the table bases and the error counts. The block is
closed as one flat level, `jambolan_tlb`, in ASAP7 on a seven-metal stack
(signals on M2 to M7, nothing drawn above M7). Release 1.2, the 1.0 GHz
grade, closes it at 1.0 GHz in one layout that serves both the 900 MHz and
the 1.0 GHz part and drops into release 1.1's place on the chip. Release 1.2
is commit fecfd07. It passed `make signoff SIGNOFF_ARGS=--release` on a
clean checkout with an empty `build/` (run 021).

![routed layout of release 1.2, run 020](doc/layout_routed.png)

The specification is in `doc/plan.rst` and `doc/interface.rst`, the review
table in `doc/design_review.rst`, the integration notes in
`doc/integration.rst`, the protocol models in `doc/protocol_models.rst` and
the project's own checks in `doc/checks.rst`. The releases and what each
changed are in `doc/release_notes.rst`. Runs are recorded in `runs/`.

## Targets and results

The grade's figures come from run 021's recorded sign-off at commit 87bdefe,
`make signoff SIGNOFF_ARGS=--record` with its 13 own checks, unless another
run is named. Release 1.1's come from run 018, recorded at commit 849de77 and
equal in the release run at commit 51007a2.

| target (specification) | limit | release 1.2, 1.0 GHz | release 1.1, 900 MHz |
|---|---|---|---|
| clock `clk` at SS, 0.63 V, 100 C, 5% OCV, 33 ps setup uncertainty | 1.000 ns (release 1.1: 1.111 ns) | setup +96.1 ps at SS | +92.5 ps |
| hold at every corner, 8 ps uncertainty | 0 ps | +12.9 ps at FF | +10.2 ps at FF |
| setup and hold in `shift` (100 MHz) | 10 ns | setup +4.28 ns, hold +12.9 ps | setup +4.43 ns, hold +10.2 ps |
| hit latency | at most 6 cycles | 6 | 6 |
| lookups a cycle on random hitting addresses | at least 1.4 | 1.46 | 1.51 |
| clock insertion delay, every sink with the SRAM clock pins | at most 350 ps | 310.4 ps | 281.9 ps |
| clock skew, same sinks | at most 80 ps | 63.3 ps | 64.7 ps |
| SLVT share of cells | at most 35% | 1.3% | 0.9% |
| outline, ports, pins, pin order | release 1.1's | 0 changes to each (frozen check) | die 233.221 x 156.890 um (36,590 um2) |
| static IR drop per rail, fed at the required 40 um M7 arrays | at most 3% | VDD 2.29%, VSS 2.47% | VDD 1.80%, VSS 2.92% |
| the same with the two arrays swapped (reported only) | | VDD 4.07%, fails; VSS 1.49% (run 020) | VDD 3.09%, fails; VSS 1.69% |
| power straps on M6 and M7 | at most 30% of tracks | M6 29.1%, M7 29.5% | M6 27.2%, M7 27.3% (run 020) |
| shapes above M7 in the GDS and the LEF abstract | none | 0 and 0 | 0 and 0 |
| DRC and LVS | clean | 0 DRC violations on 77 of 384 windows, 0 opens, 0 shorts | the same |
| router violations | none | 0 | 0 |
| cells (plan's estimate 48,000) | sign-off bar 96,000 | 45,180 synthesized, 52,020 placed | 45,043 synthesized, 50,961 placed |
| port budgets of the timing models | `if_`, `op_` 65%, `l2_` 50%, `pg_` 55% of `clk`, `ring_` 60% of `ring_clk` | least margin 103.1 ps (`pg_` at SS) | 130.4 ps (`l2_` at SS) |
| timing models against the block's own timing | no optimistic arc | 5,128 arcs at five points, none optimistic | 5,128 arcs at 80 ps and 5 fF, none optimistic |
| equivalence of the final netlist with the RTL | full proof | 1,483 of 1,483 compare points | 1,483 of 1,483 |
| scan chains | 8, chains 0 to 6 within 5% | 8 chains, 8,555 flip-flops | the same |
| no control output unknown after reset | none | 0 unknown | 0 unknown |
| line and branch coverage | at least 90% | lines 99.4%, branches 98.8% | the same |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 30 of 30, and 20 of 20 | the same |

Release 1.1 was signed off with a size bar of 144,000 cells. The bar is now
96,000 for every release (review finding SG-5). Release 1.1's strap share is
that of the corrected count, which run 018 did not yet use (review finding
SG-1). The figures that rest on the SRAMs' typical-only views (every path
through an SRAM, the power and the drop) are estimates.

## Status

Closed:

- The specification, interface, review table (DR-1 to DR-19 and SG-1 to
  SG-5) and integration notes, and two protocol models.
- The RTL and testbench of release 1.1, used unchanged by release 1.2.
- Release 1.2, the 1.0 GHz grade, signed off with every own check passing in
  release 1.1's outline, ports, pins and pin order, recorded and then under
  the release bars from a clean checkout (run 021). No path needed an RTL
  change (run 019).
- The grade's grid, with the drop measured with both feeds (run 020).
- Releases 1.0 and 1.1, signed off from clean checkouts (runs 014 and 018).
  Their final DEFs are still rebuilt byte for byte (run 021).
- The strap-share check on the DEF's own track grid, and the model check at
  five points of every table, each with a bad case.

Open and known weaknesses:

- The configurations of releases 1.0 and 1.1 were not signed off again in
  full under the new lock. Release 1.1's run passed its first nine checks
  and was then stopped by the out-of-memory killer; both passed their own
  checks, 13 of 13 (run 021).
- With the two bump arrays swapped, VDD fails by more on the grade (4.07%)
  than on release 1.1 (3.09%). The feed and its phase stay a requirement on
  the chip.
- M7 straps take 29.5% of the tracks, 0.5 points under the limit.
- Hold at FF has 12.9 ps of margin, on a scan path between two read-data
  registers of bank 1.
- The two drop estimates of the flow disagree on where VSS is worst, and the
  grid was chosen with both (run 020).
- The model check and the models are timed by the same router with the same
  method. Between table points the models are compared at 80 ps and 5 fF
  only.
- The SRAMs' views are typical only, so every path through an SRAM, the power
  and the drop are estimates.
- The sign-off's DRC deck ran on 77 of the die's 384 windows and does not
  judge 100,623 markers in 13 rules that stock blocks break too. The SRAMs
  are black boxes, and the kit has no LVS deck, so no device is extracted.
- No drawn mutant fell into the store-flag logic, so the mutant score says
  nothing about it. A missing set-bits command is caught only by the directed
  steps, and the purge-repeat step is not placed at the exact match boundary.
- Equivalence holds `scan_en` at 0 and leaves out the scan outputs. A fault
  planted on `u_walker.tag_parity`'s own path ended undecided after 12
  minutes on release 1.0, not refuted.
- The parity clear beside another invalid way is checked only in bank 1 set
  81. The sign-off allows twelve bench runs, so the random test runs at one
  seed.
- The floorplan check's back-to-back gap item has no bad case in CI.
- A purge takes effect one cycle after its handshake, so a stale walk may
  send one more read (in the interface specification).

## Building and testing

`RUN=1ghz` selects release 1.2, `RUN=eco` release 1.1, and no `RUN` release
1.0.

| target | what it does |
|---|---|
| `make synth RUN=1ghz` | synthesis at the slow corner |
| `make place RUN=1ghz` | floorplan, macros, pins, power grid, scan swap and stitch, placement |
| `make gds RUN=1ghz` | clock tree, repair, routing, fill and the GDS of release 1.2 |
| `make gds`, `make gds RUN=eco` | the GDS of release 1.0, and release 1.1's ECO on it |
| `make eco_sources` | the patched RTL, bench and models of releases 1.1 and 1.2 |
| `make views RUN=1ghz` | the hand-off views of release 1.2 into `build/views_1ghz/` (`RUN=eco` into `build/views_eco/`, none into `build/views/`) |
| `make update_views RUN=1ghz` | copies the built abstract and models into `views/` (`RUN=eco` into `views/release_1.1/`, none into `views/release_1.0/`) |
| `make equiv_final RUN=1ghz` | equivalence of the final routed netlist with the RTL |
| `make signoff` | rebuilds releases 1.0 and 1.1 and the grade with their views, and signs off the grade's configuration with its own checks and the drop map (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`) |
| `make signoff_release_1_1` | the same for release 1.1's configuration |
| `make signoff_release_1_0` | the same for release 1.0's configuration |
| `make model`, `make model-faults` | the two protocol models (Rumur, outside CI) |
| `make ci` | the CI steps below |

The test command is `make ci`, which `.ci/run` calls. On the grade it runs
the sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants`
checks, the flow through detailed placement, equivalence of the placed
netlist with the RTL, the early sign-off on the placed DEF, the floorplan and
scan check, and the project's checks on their bad inputs. `.ci/run` on a
clean checkout of the release commit fecfd07, with an empty HOME, passed 7 of
7 steps in 18 minutes 10 seconds.

Required tools: the `signoff` command, which is the project's sign-off, the
synthesis, place-and-route, simulation and equivalence tools named with their
versions in `tools/README.rst`, OpenROAD-flow-scripts with its ASAP7
platform, OpenROAD, KLayout, Verilator, `patch` and Python 3.11 or later with
NumPy. Everything that names one of the four tools is in `tools/`. The ASAP7
platform is copied at run time into `build/platform/` with the technology cut
above M7, and nothing of the kit is committed.
