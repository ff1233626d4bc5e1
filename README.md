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

![routed layout, run 014](doc/layout_routed.png)

The specification is in `doc/plan.rst` and `doc/interface.rst`, the review
table in `doc/design_review.rst`, the integration notes in
`doc/integration.rst`, the protocol models in `doc/protocol_models.rst` and
the project's own checks in `doc/checks.rst`. Runs are recorded in `runs/`.

## Release 1.0

Release 1.0 is commit f5f3a41 (tag `v1.0`). `make signoff
SIGNOFF_ARGS=--release` on a clean checkout of it ended with **SIGNOFF
PASS** under the release bars, with nothing pending, and all eleven own
checks passing. Its figures were written to `runs/signoff.csv` by `make
signoff SIGNOFF_ARGS=--record` on a clean checkout of 424c85d, which differs
from the release only by that file and the layout pictures, and which also
passed. The release run was made in the same checkout, moved to f5f3a41 with
no local change, where the flow found its results up to date (runs/014). The
final DEF equals that of run 013 byte for byte. The RTL is frozen at commit
b42650a.

The release holds the RTL and testbench, the constraints of both modes, the
flow from synthesis to the GDS with its hooks, the sign-off configuration,
the own checks with their bad cases, and the hand-off views. `make views`
builds the merged GDS, a LEF abstract, Liberty timing models of mode `func`
at SS and FF, the netlist with and without physical cells, the SPEF of each
corner and a plain SDC of each mode into `build/views/`. The abstract and
the two models are also committed in `views/`, and the sign-off holds them
equal to the build. How each view is made and what the chip must budget is
in the integration notes.

## Targets and results

| target (specification) | limit | result | from |
|---|---|---|---|
| clock `clk` at SS, 0.63 V, 100 C, 5% OCV, 33 ps setup uncertainty | 1.111 ns | worst setup +97.6 ps at SS in `func` | sign-off, run 014 |
| hold at every corner, 8 ps uncertainty | 0 ps | worst hold +10.2 ps at FF | sign-off, run 014 |
| setup and hold in `shift` (100 MHz) | 10 ns | +4.43 ns setup, +10.2 ps hold | sign-off, run 014 |
| hit latency | at most 6 cycles | 6 (5 without a lost arbitration) | bench, every run |
| lookups a cycle on random hitting addresses | at least 1.4 | 1.51 | bench run `test=workload` |
| clock insertion delay, every sink with the SRAM clock pins | at most 350 ps | 217.2 to 281.9 ps at SS, 141.9 to 184.1 ps at FF | own check `clock_tree`, run 014 |
| clock skew, same sinks | at most 80 ps | 64.8 ps at SS, 42.2 ps at FF | own check `clock_tree`, run 014 |
| SLVT share of cells | at most 35% | 0.7% | own check `slvt_share`, run 014 |
| outline of RTL freeze | die at most 36,600 um2; 52%, 1.5:1, long side east-west | die 233.221 x 156.890 um (36,590 um2), core 229.12 x 152.55 um (1.502:1), starting utilization 52.1% | sign-off goal and own check `floorplan_scan`, run 014 |
| static IR drop per rail, fed at the 40 um M7 array | at most 3% | VDD 1.80%, VSS 2.92% (estimate, typical-only SRAM power) | sign-off, run 014 |
| power straps on M6 and M7 | at most 30% of tracks | 24.8% (M6), 24.9% (M7); signal wires beside them 17.3% (M6) and 5.5% (M7) on average, 28.0% and 13.1% at the busiest cut | own check `strap_share`, run 014 |
| shapes above M7 in the GDS and in the LEF abstract | none | 0 and 0 | own checks `gds_stack` and `lef_stack`, run 014 |
| DRC and LVS | clean | both pass (the deck ran on 77 of 384 windows) | sign-off, run 014 |
| router markers and global-route overflow | none | 0 and 0 | flow log, run 014 |
| cells (plan's estimate 48,000) | sign-off bar 96,000 | 44,761 synthesized, 50,811 placed and routed | synthesis log and sign-off, run 014 |
| port budgets of the timing models | `if_`, `op_` 65%, `l2_` 50%, `pg_` 55% of `clk`, `ring_` 60% of `ring_clk` | every group inside its share, least margin 150.4 ps (`l2_` at SS) | own check `model_budget`, run 014 |
| equivalence of the final netlist with the RTL | full proof | 1,483 of 1,483 compare points, `u_walker.tag_parity`'s included | own check `equiv_final`, run 014 |
| scan chains | 8, chains 0 to 6 within 5% | 7 of 1,172 and one of 352 on `ring_clk`, shift simulation passes | own check `scan_shift`, run 014 |
| no control output unknown after reset | none | 0 unknown (RTL and routed netlist) | own check `xprop`, run 014 |
| line and branch coverage | at least 90% | 99.4% of lines, 98.8% of branches | sign-off, run 014 |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 30 of 30, and 20 of 20 | sign-off, run 014 |

Every figure in the table comes from the release sign-off of commit f5f3a41
(runs/014), except the bench's latency and throughput, which every bench run
prints and which the same sign-off run read. The main figures of that run are
in `runs/signoff.csv`, written by the sign-off command. SRAM timing and power
rest on the macros' typical-only views and are estimates.

## Status

Closed:

- The specification, interface, review table (DR-1 to DR-18) and integration
  notes, and two protocol models that pass with the fixes and fail without
  each of them.
- The RTL at full size (four ways, ten macros), frozen at commit b42650a. The
  outline of RTL freeze is fixed in the flow (die 233.221 x 156.890 um, core
  229.12 x 152.55 um) and held by the floorplan check.
- The testbench of twelve runs, written from the specification, passing in
  the simulator, in the sign-off command's build and at gate level on both
  netlists. The `sets` run checks every set of both banks: the parity clear
  (one way of each set, every way of sets 179 and 81), the readback of every
  way, the NRU bits after a core reset and the victim way.
- Every drawn mutant is caught (30 of 30, and 20 of 20 in control logic).
- The back-to-back way SRAMs stand 0.074 um apart, the first gap on the site
  grid that holds the 0.072 um M4 spacing between their obstructions. Global
  routing ends without overflow and the router's own check without a marker.
- Equivalence of the final routed netlist with the RTL (`make equiv_final`,
  a step of `make signoff`).
- The hand-off views, their checks and the integration notes.

Open and known weaknesses:

- Hold at FF has 10.2 ps of margin, and VSS static drop 0.6 mV (2.92% of the
  3%). The VSS drop is higher than VDD because the assumed feed array puts 15
  VSS and 24 VDD points inside the die (plan, section Power grid).
- The Liberty models' output arcs are early against the block's own timing
  (16 to 36 ps at SS, 9 to 21 ps at FF, measured on run 012's layout and not
  repeated). The views' SDC files use ideal clocks, with port delays counted
  from the clock edge at the pin; with a propagated clock the mean arrival in
  each model's header must be added, as the integration notes say.
- Equivalence holds `scan_en` at 0 and leaves out the scan outputs. A fault
  planted on `u_walker.tag_parity`'s own path ended undecided after 12
  minutes, not refuted, so the final step fails on such a fault as "not
  proven" rather than naming the difference.
- The parity clear beside another invalid way is checked only in bank 1 set
  81. The sign-off allows twelve bench runs, so the random test runs at one
  seed.
- The floorplan check's back-to-back gap item has no bad case in CI (the
  small bad DEF has no way SRAMs). It failed on run 012's placement.
- A purge takes effect one cycle after its handshake, so a stale walk may
  send one more read, and a repeated walk does not resample the store flag
  (both in the interface specification).

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command on the sources (`lock`, `design`, `bench`, `coverage`, `mutants`), the flow
through detailed placement, equivalence of the placed netlist with the RTL,
the early sign-off on the placed DEF, the floorplan and scan check, and the
project's checks on their bad inputs. A run of `.ci/run` on a clean clone
of commit f5f3a41 (`v1.0`), with an empty home folder, took 14 minutes and
ended with 7 passed, 0 failed. Only documents and run records changed after
that commit.

| target | what it does |
|---|---|
| `make synth` | synthesis at the slow corner |
| `make place` | floorplan, macros, pins, power grid, scan swap and stitch, placement |
| `make gds` | clock tree, repair, routing, fill and the GDS |
| `make views` | the hand-off views from the routed database, into `build/views/` |
| `make update_views` | copies the built abstract and models into `views/` after a layout change |
| `make equiv_final` | equivalence of the final routed netlist with the RTL |
| `make signoff` | the flow to the GDS and the views, the whole sign-off, the own checks and the drop map (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`); about an hour, and the sign-off command needs about 22 GB |
| `make model`, `make model-faults` | the two protocol models (Rumur; outside CI) |
| `make ci` | the CI steps above |

Required tools: the `signoff` command (the project's sign-off), the synthesis,
place-and-route, simulation and equivalence tools named with their versions
in `tools/README.rst`, OpenROAD-flow-scripts with its ASAP7 platform,
OpenROAD, KLayout, Verilator and Python 3 with NumPy. Everything that names
one of the four tools is in `tools/`. The ASAP7 platform is copied at run
time into `build/platform/` with the technology cut above M7; nothing of the
kit is committed.
