005 Stage checks
================

The flow through global placement now stops on a constraint that names no
object, an unconstrained endpoint or other constraint gap, a macro that is
not fixed, lies outside the core or overlaps another, and a supply shape that
is cut off from its net. Detailed placement checks every cell's supply pins
again. The checks are in ``flow/global_place.tcl``, ``flow/detail_place.tcl``
and the Makefile, which searches the stage logs for the timer's warnings about
names that match nothing.

Each check was seen to fail once on a bad input:

- Constraint that names nothing: ``func.sdc`` with an added input delay on a
  missing port (``make gpl RUN=bad_names``). The floorplan stage stopped on
  ``port 'no_such_port' not found``.
- Unconstrained outputs: ``func.sdc`` without the L2 output delays
  (``make gpl RUN=bad_gaps``). Global placement stopped on
  ``There are 41 output ports missing set_output_delay``.
- Supply cut off at an SRAM: the placed database with the VDD vias over the
  east SRAM removed, checked as before cell legalizing (scratch session).
  The check failed with ``Check connectivity failed on VDD``.
- Supply cut off at a cell row: the placed database with four VDD rail pieces
  and their vias removed (scratch session). The full check failed with
  ``Cut off from the main part of net VDD``.
- Illegal macros: a chain-head SRAM moved onto its neighbour, then past the
  core edge (scratch session). The macro check stopped with ``overlap`` and
  ``lies outside the core``.

With the checks in place ``make place`` on the inputs of the 13.0 um try of
run 004 gave the same ``3_place.def`` as before, byte for byte, and
``check_setup -verbose`` wrote an empty report. The early sign-off run passed
its five checks (lock, placement taps, constrained, exceptions, sdc) on that
DEF and again on the DEF of run 004.

Not checked
-----------

The supply and macro failures were made in scratch sessions on the placed
database, not by a flow run with a broken grid or macro script.
