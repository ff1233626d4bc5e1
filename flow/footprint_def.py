#!/usr/bin/env python3
"""Footprint of a routed block as a DEF: die, rows, tracks, macros and pins, no other cells and no nets."""

import argparse
import fnmatch
import sys

KEPT = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN ", "UNITS", "DIEAREA", "ROW ", "TRACKS", "GCELLGRID")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--macro", action="append", required=True, help="master of a macro to keep")
    parser.add_argument("--note", required=True, help="comment line that names the source")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    macros = []
    in_pins = False
    in_components = False
    pins_seen = False
    with open(args.def_file) as source:
        for line in source:
            if line.startswith("PINS "):
                in_pins = True
                pins_seen = True
            elif line.startswith("COMPONENTS "):
                in_components = True
                lines.append(None)
                continue
            elif line.startswith("END COMPONENTS"):
                in_components = False
            if in_components:
                words = line.split()
                # every macro is one line in the router's DEF
                if len(words) > 2 and words[0] == "-" and any(fnmatch.fnmatch(words[2], pattern) for pattern in args.macro):
                    macros.append(line)
                continue
            if in_pins or line.startswith(KEPT) or line.startswith("END COMPONENTS"):
                lines.append(line)
            if line.startswith("END PINS"):
                in_pins = False
    if not pins_seen or in_pins or not any(line and line.startswith("DIEAREA") for line in lines):
        sys.exit(f"footprint_def: {args.def_file} has no complete DIEAREA and PINS sections")
    if not any(line and line.startswith("ROW ") for line in lines):
        sys.exit(f"footprint_def: {args.def_file} has no rows")
    if in_components or not macros or any(not line.rstrip().endswith(";") for line in macros):
        sys.exit(f"footprint_def: {args.def_file} has no complete COMPONENTS section with the macros {args.macro}")
    index = lines.index(None)
    lines[index:index + 1] = [f"COMPONENTS {len(macros)} ;\n"] + macros

    with open(args.out, "w") as out:
        out.write(f"# {args.note}\n")
        out.writelines(lines)
        out.write("END DESIGN\n")


if __name__ == "__main__":
    main()
