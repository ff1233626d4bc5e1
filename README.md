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

![routed layout, run 012](doc/layout_routed.png)

The specification is in `doc/plan.rst` and `doc/interface.rst`, the review
table in `doc/design_review.rst`, the integration notes in
`doc/integration.rst`, the protocol models in `doc/protocol_models.rst` and
the project's own checks in `doc/checks.rst`. Runs are recorded in `runs/`.

## Targets and results

`make signoff` on a clean checkout of commit 465ed8d ended with **SIGNOFF
PASS** (28 checks passed, none pending) and all eight own checks passing
(runs/012). Its layout is run 012. The RTL is frozen at commit b42650a.

| target (specification) | limit | result | from |
|---|---|---|---|
| clock `clk` at SS, 0.63 V, 100 C, 5% OCV, 33 ps setup uncertainty | 1.111 ns | worst setup +106.2 ps at SS in `func` | sign-off, run 012 |
| hold at every corner, 8 ps uncertainty | 0 ps | worst hold +9.9 ps at FF | sign-off, run 012 |
| setup and hold in `shift` (100 MHz) | 10 ns | +4.31 ns setup, +9.9 ps hold | sign-off, run 012 |
| hit latency | at most 6 cycles | 6 (5 without a lost arbitration) | bench, every run |
| lookups a cycle on random hitting addresses | at least 1.4 | 1.51 | bench run `test=workload` |
| clock insertion delay, every sink with the SRAM clock pins | at most 350 ps | 235.0 to 301.1 ps at SS, 152.7 to 186.0 ps at FF | own check `clock_tree`, run 012 |
| clock skew, same sinks | at most 80 ps | 66.1 ps at SS, 33.3 ps at FF | own check `clock_tree`, run 012 |
| SLVT share of cells | at most 35% | 2.7% | own check `slvt_share`, run 012 |
| starting utilization and outline | 52%, 1.5:1, long side east-west | 52.1%, core 229.12 x 152.55 um (1.502:1) | own check `floorplan_scan`, run 012 |
| static IR drop per rail, fed at the 40 um M7 array | at most 3% | VDD 1.78%, VSS 2.85% (estimate, typical-only SRAM power) | sign-off, run 012 |
| power straps on M6 and M7 | at most 30% of tracks | 24.8% (M6), 24.9% (M7) | own check `strap_share`, run 012 |
| shapes above M7 in the GDS | none | 0 | own check `gds_stack`, run 012 |
| DRC and LVS | clean | both pass (the deck ran on 77 of 384 windows) | sign-off, run 012 |
| cells (plan's estimate 48,000) | sign-off bar 96,000 | 44,761 synthesized, 51,706 placed and routed | RTL freeze, run 012 |
| scan chains | 8, chains 0 to 6 within 5% | 7 of 1,172 and one of 352 on `ring_clk`, shift simulation passes | own check `scan_shift`, run 012 |
| no control output unknown after reset | none | 0 unknown (RTL and routed netlist) | own check `xprop`, run 012 |
| line and branch coverage | at least 90% | 99.4% of lines, 98.8% of branches | sign-off, run 012 |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 30 of 30, and 15 of 20 | sign-off, run 012 |

Every figure in the table comes from commit 465ed8d through `make signoff`
(runs/012), except the bench's latency and throughput, which every bench run
prints and which the same sign-off run read. The main figures of that run are
in `runs/signoff.csv`, written by the sign-off command. SRAM timing and power
rest on the macros' typical-only views and are estimates.

## Status

Closed:

- The specification, interface, review table (DR-1 to DR-18) and integration
  notes, and two protocol models that pass with the fixes and fail without
  each of them.
- The RTL at full size (four ways, ten macros), frozen at commit b42650a,
  with a core of 229.12 x 152.55 um, a die of 233.22 x 156.89 um and 44,761
  synthesized cells (17,961.2 um2 with the macros).
- The testbench of twelve runs, written from the specification, passing in
  the simulator, in the sign-off command's build and at gate level on both
  netlists.
- Constraints by mode, synthesis, floorplan, macros, pins, power grid, scan,
  clock tree, routing and the GDS, each as a scripted, repeatable stage, and
  the whole sign-off in both modes at every corner (SIGNOFF PASS).
- The eight own checks, each seen to fail on a bad input in `tests/cases`.

Open and known weaknesses:

- The router's own check leaves 3 M4 spacing markers at the 0.02 um gaps
  between back-to-back way SRAMs. The macros' obstructions fill M4 to their
  edges, so against a real SRAM layout these gaps would break the 0.072 um
  spacing to wide metal. The sign-off DRC and routing checks do not count
  them, because the SRAM GDS is empty. Wider gaps (0.074 um) and abutting
  SRAMs each overflowed global routing at one spot (runs 009 and 011).
- Hold at FF has 9.9 ps of margin.
- The sign-off command allows twelve bench runs, so the random test runs at
  one seed there, and the `sets` run took the place of its second seed.
- The `sets` run checks the parity clear in one set of each bank (sets 179
  and 81, chosen where the drawn mutants sat), because `+way_sram_flip`
  corrupts one write per macro in a run. It checks the NRU bits cleared by a
  core reset in one set in sixteen.
- Five control-logic mutants survive (the bar is met): the purge-accept term
  of the stale flag, the NRU reset of two bank 1 sets outside that sample,
  the miss queue's age matrix and the counter snapshot's load. The NRU
  mutants 20 and 21 are caught by the cycle on which a victim is chosen, so
  a timing change elsewhere could let them survive.
- A purge takes effect one cycle after its handshake, so a stale walk may
  send one more read, and a repeated walk does not resample the store flag
  (both in the interface specification).

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command on the sources (`lock`, `design`, `bench`, `coverage`, `mutants`), the flow
through detailed placement, equivalence of the placed netlist with the RTL,
the early sign-off on the placed DEF, the floorplan and scan check, and the
project's checks on their bad inputs. A run of `.ci/run` on a clean clone
of commit fb0b97a, with an empty home folder, took 17 minutes and ended with
7 passed, 0 failed.

| target | what it does |
|---|---|
| `make synth` | synthesis at the slow corner |
| `make place` | floorplan, macros, pins, power grid, scan swap and stitch, placement |
| `make gds` | clock tree, repair, routing, fill and the GDS |
| `make signoff` | the flow to the GDS, the whole sign-off, then the own checks (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`); about an hour, and the sign-off command needs about 22 GB |
| `make model`, `make model-faults` | the two protocol models (Rumur; outside CI) |
| `make ci` | the CI steps above |

Required tools: the `signoff` command (the project's sign-off), the synthesis,
place-and-route, simulation and equivalence tools named with their versions
in `tools/README.rst`, OpenROAD-flow-scripts with its ASAP7 platform,
OpenROAD, KLayout, Verilator and Python 3. Everything that names one of the
four tools is in `tools/`. The ASAP7 platform is copied at run time into
`build/platform/` with the technology cut above M7; nothing of the kit is
committed.
