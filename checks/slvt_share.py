#!/usr/bin/env python3
"""usage: slvt_share.py NETLIST [--top MODULE]"""

import argparse
import re
import sys
from collections import Counter

LIMIT_PERCENT = 35.0
KEYWORDS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1",
            "assign", "parameter", "localparam", "defparam", "specparam"}
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^({NAME})\s*(?:#\s*\(.*?\)\s*)?({NAME})\s*\(", re.S)
# taps, fillers, decaps and macros are not counted
CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def fail(text):
    print(f"slvt_share: {text}")
    print("slvt_share FAIL (netlist not read)")
    sys.exit(1)


def read_modules(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)

    modules = {}
    for match in re.finditer(rf"\bmodule\s+({NAME})(.*?)\bendmodule\b", text, re.S):
        name, body = match.groups()
        statements = body.split(";")
        counts = Counter()
        for statement in statements[1:]:
            statement = statement.strip()
            if not statement or statement.split()[0] in KEYWORDS:
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                fail(f"module {name}: statement not understood: {statement[:80]}")
            counts[instance.group(1)] += 1
        modules[name] = counts
    if not modules:
        fail(f"{path} holds no module")
    return modules


def flatten(modules, top, scale, total):
    for master, count in modules[top].items():
        if master in modules:
            flatten(modules, master, scale * count, total)
        else:
            total[master] += scale * count


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top")
    args = parser.parse_args()

    modules = read_modules(args.netlist)
    used = {master for counts in modules.values() for master in counts}
    tops = [args.top] if args.top else [name for name in modules if name not in used]
    if len(tops) != 1 or tops[0] not in modules:
        fail(f"no single top module (found {', '.join(tops) or 'none'}); give --top")

    total = Counter()
    flatten(modules, tops[0], 1, total)
    flavours = Counter()
    physical = 0
    others = Counter()
    for master, count in total.items():
        flavour = CELL.search(master)
        if not flavour:
            others[master] += count
        elif PHYSICAL.match(master):
            physical += count
        else:
            flavours[flavour.group(1)] += count

    cells = sum(flavours.values())
    print(f"netlist {args.netlist}, top {tops[0]}")
    print(f"standard cells {cells}: " + ", ".join(f"{key} {flavours[key]}" for key in ("R", "L", "SL", "SRAM")))
    print(f"left out: {physical} physical-only cells, {sum(others.values())} other instances"
          + (f" ({', '.join(sorted(others))})" if others else ""))
    if cells == 0:
        print(f"slvt_share: no standard cells in {tops[0]}")
        print(f"slvt_share FAIL (no cells, limit {LIMIT_PERCENT:g}%)")
        sys.exit(1)

    share = 100.0 * flavours["SL"] / cells
    verdict = "PASS" if share <= LIMIT_PERCENT else "FAIL"
    print(f"slvt_share {share:.1f}% (limit {LIMIT_PERCENT:g}%) {verdict}")
    sys.exit(verdict != "PASS")


if __name__ == "__main__":
    main()
