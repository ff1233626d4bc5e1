#!/usr/bin/env python3
"""usage: strap_share_grid.py OUTPUT_DEF"""

import sys

ROWS = 64
SITES = 322
CORE = 1000
STRAP = 544
FIRST = 1360
GAP = 2176
STRAPS = 8

# straps are centred on tracks of the 64 nm grid at origin 16, so each one
# blocks 11 tracks while a count of width and spacing gives 10
top = CORE + ROWS * 270
right = CORE + SITES * 54
lines = [
    "# generated test input, written by tests/cases/strap_share_grid.py",
    "VERSION 5.8 ;",
    'DIVIDERCHAR "/" ;',
    'BUSBITCHARS "[]" ;',
    "DESIGN strap_share_grid ;",
    "UNITS DISTANCE MICRONS 1000 ;",
    "DIEAREA ( 0 0 ) ( 20000 20000 ) ;",
]
for row in range(ROWS):
    orient = "N" if row % 2 == 0 else "FS"
    lines.append(f"ROW ROW_{row} asap7sc7p5t {CORE} {CORE + row * 270} {orient} DO {SITES} BY 1 STEP 54 0 ;")
lines += [
    "TRACKS X 16 DO 312 STEP 64 LAYER M7 ;",
    "TRACKS Y 16 DO 312 STEP 64 LAYER M7 ;",
    "TRACKS X 12 DO 416 STEP 48 LAYER M6 ;",
    "TRACKS Y 16 DO 312 STEP 64 LAYER M6 ;",
]

lines.append("SPECIALNETS 2 ;")
for net, use, offset in (("VDD", "POWER", 0), ("VSS", "GROUND", GAP)):
    lines.append(f"    - {net} ( * {net} ) + USE {use}")
    keyword = "+ ROUTED"
    for index in range(0, STRAPS, 2):
        centre = FIRST + offset + index * GAP
        lines.append(f"      {keyword} M6 {STRAP} + SHAPE STRIPE ( {CORE} {centre} ) ( {right} {centre} )")
        keyword = "NEW"
        lines.append(f"      NEW M7 {STRAP} + SHAPE STRIPE ( {centre} {CORE} ) ( {centre} {top} )")
    lines[-1] += " ;"
lines.append("END SPECIALNETS")

lines += [
    "NETS 1 ;",
    "    - link ( PIN link ) + USE SIGNAL",
    f"      + ROUTED M6 ( {CORE} 2384 ) ( {right} * ) ;",
    "END NETS",
    "END DESIGN",
]
with open(sys.argv[1], "w") as output:
    output.write("\n".join(lines) + "\n")
