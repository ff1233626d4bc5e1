#!/usr/bin/env python3
"""usage: gds_stack.py GDS [--lyt LAYER_FILE]"""

import argparse
import os
import re
import sys

import klayout.db as db

ABOVE_M7 = ("V7", "M8", "V8", "M9", "V9")
DEFAULT_LYT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyt")

# The platform's layer map has no pad layer. Its number is that of the
# ASAP7 design rule manual, table 2.3.1 (back-end-of-line layers).
PAD_LAYER = 96


def fail(text):
    print(f"gds_stack: {text}")
    print("gds_stack FAIL (not checked)")
    sys.exit(1)


def forbidden_layers(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    numbers = {}
    for name, layer, datatype in re.findall(r"'(\w+)(?:\.\w+)?\s*:\s*(\d+)/(\d+)'", text):
        if name in ABOVE_M7:
            numbers.setdefault(name, set()).add(int(layer))
    missing = [name for name in ABOVE_M7 if name not in numbers]
    if missing:
        fail(f"{path} maps no GDS layer for {', '.join(missing)}")
    forbidden = {number: name for name, layers in numbers.items() for number in layers}
    forbidden[PAD_LAYER] = "Pad"
    return forbidden


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--lyt", default=DEFAULT_LYT)
    args = parser.parse_args()

    forbidden = forbidden_layers(args.lyt)
    print("layers above M7: " + ", ".join(f"{name} {number}" for number, name in sorted(forbidden.items())))
    if not os.path.isfile(args.gds):
        fail(f"{args.gds} not found")
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"{args.gds} not read: {error}")
    if layout.cells() == 0:
        fail(f"{args.gds} holds no cell")

    # every datatype of a forbidden layer counts, labels and pins included
    found = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in forbidden:
            continue
        count = sum(cell.shapes(index).size() for cell in layout.each_cell())
        if count:
            cells = sorted(cell.name for cell in layout.each_cell() if cell.shapes(index).size())
            print(f"{forbidden[info.layer]} ({info.layer}/{info.datatype}): {count} shapes in {', '.join(cells[:5])}"
                  + (" and more" if len(cells) > 5 else ""))
            found += count

    tops = layout.top_cells()
    top = tops[0].name if len(tops) == 1 else f"{len(tops)} top cells"
    verdict = "PASS" if found == 0 else "FAIL"
    print(f"gds_stack {found} shapes above M7 in {top} {verdict}")
    sys.exit(verdict != "PASS")


if __name__ == "__main__":
    main()
