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

![routed layout, run 009](doc/layout_routed.png)

The specification is in `doc/plan.rst` and `doc/interface.rst`, the review
table in `doc/design_review.rst`, the integration notes in
`doc/integration.rst`, the protocol models in `doc/protocol_models.rst` and
the project's own checks in `doc/checks.rst`. Runs are recorded in `runs/`.

## Targets and results

The block is **not signed off**: the whole sign-off run has failing items,
listed under Status and in `signoff/pending`.

| target (specification) | limit | result | from |
|---|---|---|---|
| clock `clk` at SS, 0.63 V, 100 C, 5% OCV, 33 ps setup uncertainty | 1.111 ns | worst setup +140.1 ps at SS in `func` | sign-off run on run 009 |
| hold at every corner, 8 ps uncertainty | 0 ps | worst hold +8.5 ps at FF | sign-off run on run 009 |
| setup and hold in `shift` (100 MHz) | 10 ns | +4.37 ns setup, +8.5 ps hold | sign-off run on run 009 |
| hit latency | at most 6 cycles | 6 (5 without a lost arbitration) | bench, every run |
| lookups a cycle on random hitting addresses | at least 1.4 | 1.51 | bench run `test=workload` |
| clock insertion delay, every sink with the SRAM clock pins | at most 350 ps | 272.6 to 283.8 ps at SS | own check `clock_tree`, run 009 |
| clock skew, same sinks | at most 80 ps | 58.1 to 59.9 ps at SS, 34.7 ps at FF | own check `clock_tree`, run 009 |
| SLVT share of cells | at most 35% | 1.2% | own check `slvt_share`, run 009 |
| starting utilization and outline | 52%, 1.5:1, long side east-west | 52.0%, core 229.39 x 152.82 um | floorplan check, run 004 onwards |
| static IR drop per rail, fed at the 40 um M7 array | at most 3% | VDD 1.81%, VSS 2.89% (estimate, typical-only SRAM power) | sign-off run on run 009 |
| power straps on M6 and M7 | at most 30% of tracks | 24.8% (M6), 24.9% (M7) | own check `strap_share`, run 009 |
| shapes above M7 in the GDS | none | 0 | own check `gds_stack`, run 009 |
| DRC and LVS | clean | both pass | sign-off run on run 009 |
| cells (plan's estimate 48,000) | sign-off bar 96,000 | 45,046 synthesized, 50,744 placed and routed | runs 001 and 009 |
| scan chains | 8, chains 0 to 6 within 5% | 7 of 1,171 to 1,172 and one of 352 on `ring_clk`, shift simulation passes | own check `scan_shift`, run 009 |
| line and branch coverage | at least 90% | passes (with the testbench of 48177f9) | sign-off run on run 009 |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 19 of 30 (short), control logic passes | sign-off check on commit 1701fc9 |

Figures from runs 001 to 009 were made by the flow on the commits named in
`runs/runs.csv`. The sign-off figures come from one whole run of the sign-off
command on run 009's layout (made at commit 32ec74b) with the RTL and testbench of
commit 48177f9; the bench and mutant figures come from the testbench of
commit 1701fc9, which moved the tests into a class and added cases. SRAM timing and power rest on the macros' typical-only views
and are estimates.

## Status

Closed:

- The specification, interface, review table (DR-1 to DR-18) and integration
  notes, and two protocol models that pass with the fixes and fail without
  each of them.
- The RTL at full size (four ways, ten macros), and the testbench of twelve
  runs written from the specification, all passing in the simulator and in
  the sign-off command's Verilator build (bench check 16 of 16).
- Constraints by mode, synthesis, floorplan, macros, pins, power grid, scan,
  clock tree, routing and the GDS, each as a scripted, repeatable stage.
- In the whole sign-off run on run 009: lock, design, bench, coverage,
  gate-level simulation of both netlists, size, structure, crossings,
  equivalence, RTL match, placement, macros, grid, routing, power, IR drop,
  DRC, LVS, timing at every corner in both modes, electrical and parasitics
  pass. Its clocks, sdc, constrained and exceptions checks had not reported
  when this README was written; the early sign-off in CI passes sdc,
  constrained and exceptions on the placed DEF.

Open (the first two stand in `signoff/pending` with their figures):

- Mutants: 19 of 30 caught over all modules (bar 26); the control-logic bar
  is met. The survivors, mostly in the NRU update and the valid-bit install,
  need directed bench cases.
- The netlist four-state check finds `scan_out[4]` unknown after reset,
  because chain 7 ends on a flip-flop without reset.
- The router's own check leaves 3 M4 spacing markers at the 0.02 um gaps
  between back-to-back way SRAMs; the sign-off DRC and routing checks do not
  count them. Closing the gaps moved global-route overflow elsewhere
  (run 009).
- RTL freeze is not declared. Hold at FF has 8.5 ps of margin.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command on the sources (`lock`, `design`, `bench`, `mutants`), the flow
through detailed placement, equivalence of the placed netlist with the RTL,
the early sign-off on the placed DEF, the floorplan and scan check, and the
project's checks on their bad inputs. A run of `.ci/run` on a clean clone
of commit 1701fc9 took 15 minutes and ended with 7 passed, 0 failed.

| target | what it does |
|---|---|
| `make synth` | synthesis at the slow corner |
| `make place` | floorplan, macros, pins, power grid, scan swap and stitch, placement |
| `make gds` | clock tree, repair, routing, fill and the GDS |
| `make signoff` | the flow to the GDS, the whole sign-off, then the own checks |
| `make model`, `make model-faults` | the two protocol models (Rumur; outside CI) |
| `make ci` | the CI steps above |

Required tools: the `signoff` command (the project's sign-off), the synthesis,
place-and-route, simulation and equivalence tools named with their versions
in `tools/README.rst`, OpenROAD-flow-scripts with its ASAP7 platform,
OpenROAD, KLayout, Verilator and Python 3. Everything that names one of the
four tools is in `tools/`. The ASAP7 platform is copied at run time into
`build/platform/` with the technology cut above M7; nothing of the kit is
committed.
