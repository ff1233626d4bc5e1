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

![routed layout, run 008](doc/layout_routed.png)

The specification is in `doc/plan.rst` and `doc/interface.rst`, the review
table in `doc/design_review.rst`, the integration notes in
`doc/integration.rst`, the protocol models in `doc/protocol_models.rst` and
the project's own checks in `doc/checks.rst`. Runs are recorded in `runs/`.

## Targets and results

The block is **not signed off**: the last whole sign-off run ended in
SIGNOFF FAIL on the items listed under Status. Figures come from commit
FIGURE_COMMIT unless a run is named.

TARGET_TABLE

## Status

STATUS_TEXT

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command on the sources (`lock`, `design`, `bench`, `mutants`), the flow
through detailed placement, equivalence of the placed netlist with the RTL,
the early sign-off on the placed DEF, the floorplan and scan check, and the
project's checks on their bad inputs. It takes about CI_MINUTES minutes,
most of it in building the testbench, whose initial process the simulator
compiles as one long function.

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
