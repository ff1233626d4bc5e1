001 First synthesis
===================

The first synthesis of the complete RTL sets ``WAYS``, which the plan allows
to be 3 or 4 with this floorplan, to the value whose cell count is nearer the
planned 48,000. Synthesis ran with ``tools/synth.tcl`` and the functional
constraints, at the slow corner with LVT and SLVT cells::

    make synth
    make synth RUN=ways3 SYNTH_PARAMETERS=WAYS=3

The RTL changed in several modules between the first synthesis and the
placement runs, so the table gives both builds at 4 ways. The 3-way build was
made from the later RTL.

Results
-------

===============  ======  ======  =========  ==========  ===============  ==========
Build            WAYS    Cells   Registers  Area (um2)  Cell area (um2)  SLVT cells
===============  ======  ======  =========  ==========  ===============  ==========
first RTL        4       44,071  8,551      17,909.4    5,951            1.9%
later RTL        4       45,046  8,554      18,002.8    6,045            1.8%
later RTL        3       42,306  7,256      14,549.2    5,403            2.1%
===============  ======  ======  =========  ==========  ===============  ==========

Area includes the SRAMs (11,958 um2 for ten macros at 4 ways, 9,146 um2 for
eight at 3 ways). The later 4-way netlist is the one placed in runs 002 to
004. Its synthesis log ends with::

    Note: [FLOW-040] 45046 cells, 8554 of them registers, area 18002.8; the clock of
    1111 ps is met with 3 ps to spare, by an estimate of the layout
    Note: [PROOF-001] self-check: proved, each step from the design as read to the netlist

Decision
--------

``WAYS`` stays at 4. The first count was 3,929 cells (8.2%) below the planned
48,000 and the later one is 2,954 cells (6.2%) below it, while 3 ways are
5,694 cells below. Four ways therefore still fall short of the plan's
estimate, and the planned size is to be corrected to the measured count
rather than met by added logic. The cell area of about 6,000 um2 is 7% above
the 5,600 um2 of the plan's estimate, so the core comes out at
229.4 x 152.8 um against the planned 225 x 150 um (run 002).

Not checked
-----------

No equivalence check of these netlists against the RTL was run here. The
slack figures are the synthesis program's own estimate of the layout; with
ideal clocks and fan-out wires its reports give a worst slack of -276.6 ps
(first RTL) and -124.2 ps (later RTL) before any repair.
