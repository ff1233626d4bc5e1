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

Release 1.5 is the block's current release. Every configuration word
carries the registers of its own `control` write, also when it is sent after
a wait, a hit and an install that meet in one set keep both NRU bits, and
mode `shift` times the registers behind the clock gates, three rules that
release 1.4 broke. The fixed RTL is laid out anew at 1.0 GHz, for the 900 MHz and the 1.0 GHz part,
in release 1.4's footprint (outline, pins, pin order and macro places), with
release 1.3's spare islands, 677 spare cells in 54 islands, and one
port buffer put back by a scripted ECO on the routed database. Release 1.5
is commit 4d93f19, which passed `make signoff SIGNOFF_ARGS=--release`
from a clean checkout with an empty `build/` (run 039); its recorded
sign-off is run 038 at commit 767e755.

Releases 1.0 to 1.4 are described in `doc/release_notes.rst`. Their ECO,
spare and metal stages and their sign-off configurations stay in the tree but
are not part of release 1.5's build or of CI. They run at commit 7b09056,
where each of the five configurations passed its target (runs 030 to 035;
release 1.1's at 99b9737, which adds only a run record).

![routed layout of release 1.5, run 039](doc/layout_routed.png)

The specification is in `doc/plan.rst` and `doc/interface.rst`, the review
table in `doc/design_review.rst`, the integration notes in
`doc/integration.rst`, the protocol models in `doc/protocol_models.rst` and
the project's own checks in `doc/checks.rst`. The releases and what each
changed are in `doc/release_notes.rst`. Runs are recorded in `runs/`.

## Targets and results

Release 1.5's figures come from run 038's recorded sign-off at commit
767e755, `make signoff SIGNOFF_ARGS="--record -j 8"` with its 13 own
checks, and release 1.4's from run 029's at commit eef8f1b, unless another
run is named.

| target (specification) | limit | release 1.5 | release 1.4, metal-only revision |
|---|---|---|---|
| clock `clk` at SS, 0.63 V, 100 C, 5% OCV, 33 ps setup uncertainty | 1.000 ns | setup +102.7 ps (`l2_rsp_data[35]` to `u_walker.beat_next[3]`) | +37.0 ps |
| hold at every corner, 8 ps uncertainty | 0 ps | +12.8 ps at FF | +12.9 ps at FF |
| setup and hold in `shift` (100 MHz), every endpoint timed | 10 ns | setup +3.88 ns, hold +12.8 ps; 0 endpoints untimed in either mode (placed-flow check in CI) | setup +4.28 ns, hold +12.9 ps, with the 1,894 endpoints behind the clock gates untimed in `shift` (run 036) |
| a word sent after a wait carries the registers of its `control` write | the interface specification | bench `crossing` passes; it fails on release 1.4 (run 036) | not met |
| a hit and an install in one set keep both NRU bits | the interface specification | bench `nru_meet` passes; it fails on release 1.4 (run 036) | not met |
| no L2 request raised in a purge's start cycle | the interface specification | met (release 1.4's steps pass) | met |
| hit latency | at most 6 cycles | 6 | 6 |
| lookups a cycle on random hitting addresses | at least 1.4 | 1.46 (seeds 1 to 20 on release 1.2: 1.45 to 1.52, run 024) | 1.46 |
| clock insertion delay, every sink with the SRAM clock pins | at most 350 ps | 294.4 ps | 310.4 ps |
| clock skew, same sinks | at most 80 ps | 74.0 ps | 63.3 ps |
| SLVT share of cells | at most 35% | 1.7% | 1.3% |
| outline, ports, pins, pin order | release 1.4's | 0 changes, the ten macros' places too (frozen check against release 1.4's footprint); abstract byte-equal | 0 changes |
| spare cells | 1 to 2% of the logic, every logic cell within about 20 um of an island | 677 (1.50%) in 54 islands, farthest logic cell 17.8 um; none used | 678 in 54 islands, 17 used |
| static IR drop per rail, fed at the required 40 um M7 arrays | at most 3% | VDD 2.28%, VSS 2.46% | VDD 2.29%, VSS 2.47% |
| the same with the two arrays swapped (reported only) | | VDD 4.05%, fails; VSS 1.48% (run 040) | VDD 4.07%, fails; VSS 1.49% (run 034) |
| power straps on M6 and M7 | at most 30% of tracks | M6 29.1%, M7 29.5% | M6 29.1%, M7 29.5% |
| workload power at TT | | 85.29 mW, leakage 1.370 mW | 85.56 mW |
| shapes above M7 in the GDS and the LEF abstract | none | 0 and 0 | 0 and 0 |
| DRC and LVS | clean | 0 DRC violations on 77 of 384 windows, 0 opens, 0 shorts | the same |
| cells (plan's estimate 48,000) | sign-off bar 96,000 | 45,141 synthesized, 52,349 placed | 44,618 synthesized for the revision's proofs, 52,806 placed |
| port budgets of the timing models | `if_`, `op_` 65%, `l2_` 50%, `pg_` 55% of `clk`, `ring_` 60% of `ring_clk` | least margin 107.2 ps (`l2_` at SS) | least margin 69.0 ps (`l2_` at SS) |
| timing models against the block's own timing | no optimistic arc | 5,128 arcs at five points, none optimistic | 5,128 arcs at five points, none optimistic |
| equivalence of the final netlist with the RTL | full proof | 1,483 of 1,483 compare points against release 1.5's RTL | 1,483 of 1,483 |
| scan chains | 8, chains 0 to 6 within 5% | 8 chains, 8,640 flip-flops, 109 unused spare flip-flops off the chains | 8 chains, 8,555 flip-flops |
| no control output unknown after reset | none | 0 unknown | 0 unknown |
| line and branch coverage | at least 90% | lines 99.45%, branches 98.81% | lines 99.4%, branches 98.8% |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 30 of 30, and 20 of 20 (run 039) | 30 of 30, and 20 of 20 |

The figures that rest on the SRAMs' typical-only views (every path through an
SRAM, the power and the drop) are estimates.

## Status

Closed:

- Release 1.5: the kept configuration word (also after a reset), the NRU
  marking of a hit and an install in one cycle, in the RTL and in the
  pipeline model, and the shift constraints of the clock gates, each with a
  check that fails on release 1.4 (run 036). The new layout in release 1.4's
  footprint, its port-buffer ECO (run 037) and its recorded sign-off with 13
  of 13 own checks (run 038), and its release from a clean checkout (run
  039), whose final DEF is byte-equal to run 038's.
- The mutant that survived runs 036 to 038 (an install's NRU mark stuck at 0)
  is caught by the `sets` test, which now installs without a replayed hit;
  30 of 30 mutants are caught (run 039).
- The documents: the starvation guard's bound of four cycles, and the rules
  of bank ties, NRU reset, the chain-head cache, the walk, the miss queue,
  request withdrawal and ID reuse, ring reads, `l2_errors`, the
  configuration crossing and the loaded purge all, in *Jambolan-TLB
  interface*, the specification, the review table and *Protocol models*.
- Releases 1.0 to 1.4, each signed off at release 1.4's commit 7b09056 (runs
  030 to 035; release 1.1 at 99b9737), and the throughput figure's dependence on the clock period,
  traced to the bench's random stream (run 024).

Open and known weaknesses:

- With the two bump arrays swapped VDD fails on releases 1.2 to 1.5 (4.05%
  against 3% on release 1.5, run 040). The feed and its phase stay a
  requirement on the chip, and only the required feed and its swap are
  measured.
- Release 1.5's frozen check reads release 1.4's footprint from
  `views/release_1.4/jambolan_tlb_footprint.def`, an excerpt that
  `flow/footprint_def.py` wrote from release 1.4's final DEF. That DEF is
  rebuilt only at commit 7b09056, and the excerpt's sha256 line names it.
- Timing repair after the clock tree took out the buffer of `op_req_valid`,
  and the flow does not keep port buffers from it. The port-buffer ECO puts
  such buffers back on every build, one on this layout (run 037).
- A crossing word after a ring reset with no `control` write since is not
  tested: it holds the registers' reset values, with the walker disabled, as
  in release 1.4. `nru_meet` and `crossing` run at WAYS = 4; WAYS = 3 was
  tried once in a scratch copy (run 036).
- The hand-off shift SDC holds `scan_en` at the block's scan flip-flops and
  scan-output gates by name, so a chip that reads the block flat must hold it
  the same way.
- The ring's purge all has no handshake at the ports, so the bench finds its
  start cycle from the first missed lookup; the protocol models leave out the
  ring purge and resets (runs 025 and 026).
- M7 straps take 29.5% of the tracks, 0.5 points under the limit. Hold at FF
  has 12.8 ps of margin.
- The bench's seed does not fix its workload across clock periods, and one
  seed and one window give the throughput figure (run 024).
- The model check and the models are timed by the same router. The SRAMs'
  views are typical only. The DRC deck ran on 77 of 384 windows, and no
  device is extracted.
- Equivalence holds `scan_en` at 0 and leaves out the scan outputs.

## Building and testing

`RUN=respin_spare` selects release 1.5 and `RUN=respin` its layout before the
spare stage. The variants of releases 1.0 to 1.4 (no `RUN`, `eco`, `1ghz`,
`spare`, `metal`) are kept for their commit 7b09056.

| target | what it does |
|---|---|
| `make respin_sources` | release 1.5's RTL, bench and models, patched in `build/respin/src/` |
| `make synth RUN=respin` | synthesis at the slow corner |
| `make place RUN=respin` | floorplan, macros, pins, power grid, scan swap and stitch, placement |
| `make gds RUN=respin` | clock tree, repair, routing, fill and the GDS of the layout before the spares |
| `make gds RUN=respin_spare` | the spare islands on that database, the port-buffer ECO, and the GDS of release 1.5 |
| `make views RUN=respin_spare` | the hand-off views of release 1.5 into `build/views_respin_spare/` |
| `make update_views RUN=respin_spare` | copies the built abstract and models into `views/` |
| `make equiv_final RUN=respin_spare` | equivalence of the final routed netlist with the RTL |
| `make signoff` | builds release 1.5 and signs off its configuration with its own checks and the drop map (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`) |
| `make signoff_release_1_4`, `_1_3`, `_1_2`, `_1_1`, `_1_0` | the earlier releases' builds and sign-offs, last run at commit 7b09056, where release 1.4's was `make signoff` |
| `make model`, `make model-faults` | the two protocol models (Rumur, outside CI) |
| `make ci` | the CI steps below |

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's `lock`, `design`, `bench`, `coverage` and `mutants` checks on
release 1.5's configuration, release 1.5's flow through detailed placement
with the placed-flow check of every mode, equivalence of the placed netlist
with the RTL, the early sign-off on the placed DEF, the floorplan and scan
check, and the project's checks on their bad inputs. `.ci/run` on a clean
checkout of ec23450 with an empty HOME passed 7 of 7 steps in 11 minutes
32 seconds; the commit after it changes only this paragraph.

Required tools: the `signoff` command, which is the project's sign-off, the
synthesis, place-and-route, simulation and equivalence tools named with their
versions in `tools/README.rst`, OpenROAD-flow-scripts with its ASAP7
platform, OpenROAD, KLayout, Verilator, `patch` and Python 3.11 or later with
NumPy. Everything that names one of the four tools is in `tools/`. The ASAP7
platform is copied at run time into `build/platform/` with the technology cut
above M7, and nothing of the kit is committed.
