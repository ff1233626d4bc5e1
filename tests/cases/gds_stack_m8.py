#!/usr/bin/env python3
"""usage: gds_stack_m8.py OUTPUT_GDS"""

import sys

import klayout.db as db

# a block with wires on M6 and M7 and one strap on M8 (GDS layer 80)
layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("gds_stack_case")
cell.shapes(layout.layer(60, 0)).insert(db.Box(0, 0, 10000, 544))
cell.shapes(layout.layer(70, 0)).insert(db.Box(0, 0, 544, 10000))
cell.shapes(layout.layer(80, 0)).insert(db.Box(2000, 0, 2544, 10000))
layout.write(sys.argv[1])
