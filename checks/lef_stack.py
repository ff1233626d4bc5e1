#!/usr/bin/env python3
"""usage: lef_stack.py LEF"""

import argparse
import re
import sys

ABOVE_M7 = ("V7", "M8", "V8", "M9", "V9", "Pad")
METALS = tuple(f"M{number}" for number in range(1, 8))

# statements of a macro abstract, and the blocks that end with END
STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE",
              "DIRECTION", "USE", "SHAPE", "LAYER", "RECT", "POLYGON", "PROPERTY", "DATABASE", "ANTENNAGATEAREA",
              "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA", "ANTENNAMODEL", "MUSTJOIN", "NETEXPR"}
BLOCKS = {"UNITS", "MACRO", "PIN", "PORT", "OBS"}


def fail(text):
    print(f"lef_stack: {text}")
    print("lef_stack FAIL (not checked)")
    sys.exit(1)


def statements(text):
    text = re.sub(r"#[^\n]*", "", text)
    for line in text.split(";"):
        words = line.split()
        if words:
            yield words


def read_lef(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    macros = []
    stack = []
    layer = None
    for words in statements(text):
        while words and words[0] in BLOCKS | {"END"}:
            keyword = words[0]
            if keyword == "END":
                if len(words) > 1 and words[1] == "LIBRARY":
                    words = words[2:]
                    continue
                if not stack:
                    fail(f"END without a block: {' '.join(words)}")
                block = stack.pop()
                words = words[2:] if block[0] in ("MACRO", "PIN", "UNITS") else words[1:]
            elif keyword == "MACRO":
                macros.append({"name": words[1], "size": None, "pins": {}, "obs": {}})
                stack.append(("MACRO", words[1]))
                words = words[2:]
            elif keyword == "PIN":
                macros[-1]["pins"][words[1]] = {"use": "SIGNAL", "shapes": []}
                stack.append(("PIN", words[1]))
                words = words[2:]
            else:
                stack.append((keyword, None))
                layer = None
                words = words[1:]
        if not words:
            continue
        keyword = words[0]
        if keyword not in STATEMENTS:
            fail(f"unparsed statement '{' '.join(words)[:60]}'")
        inside = [block[0] for block in stack]
        try:
            if keyword == "SIZE" and inside == ["MACRO"]:
                macros[-1]["size"] = (float(words[1]), float(words[3]))
            elif keyword == "USE" and inside[-1:] == ["PIN"]:
                macros[-1]["pins"][stack[-1][1]]["use"] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
                if "OBS" in inside:
                    macros[-1]["obs"].setdefault(layer, [])
            elif keyword in ("RECT", "POLYGON"):
                if layer is None:
                    fail(f"{keyword} before any LAYER")
                numbers = [float(word) for word in words[1:] if word not in ("MASK",)]
                if words[1] == "MASK":
                    numbers = numbers[1:]
                xs, ys = numbers[0::2], numbers[1::2]
                box = (layer, min(xs), min(ys), max(xs), max(ys))
                if "OBS" in inside:
                    macros[-1]["obs"][layer].append(box[1:])
                elif "PORT" in inside:
                    macros[-1]["pins"][stack[-2][1]]["shapes"].append(box)
                else:
                    fail(f"{keyword} outside a port or the obstructions")
        except (ValueError, IndexError):
            fail(f"unparsed statement '{' '.join(words)[:60]}'")
    if stack:
        fail(f"{stack[-1][0]} {stack[-1][1] or ''} is not closed")
    if not macros:
        fail(f"{path} holds no macro")
    return macros


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("lef")
    args = parser.parse_args()

    above = 0
    covered = 0
    for macro in read_lef(args.lef):
        size = macro["size"]
        print(f"macro {macro['name']}: {size[0]:g} x {size[1]:g} um" if size else f"macro {macro['name']}: no SIZE")

        # pins by use and layer
        layers = {}
        for name, pin in sorted(macro["pins"].items()):
            if not pin["shapes"]:
                fail(f"pin {name} has no shape")
            for layer in sorted({shape[0] for shape in pin["shapes"]}):
                layers.setdefault((pin["use"], layer), []).append(name)
        for (use, layer), names in sorted(layers.items()):
            listed = f" ({', '.join(names)})" if len(names) <= 4 else ""
            print(f"  {use.lower()} pins on {layer}: {len(names)}{listed}")
        if size:
            off_edge = [name for name, pin in macro["pins"].items() if pin["use"] == "SIGNAL" and not any(
                min(x1, y1) <= 0 or x2 >= size[0] or y2 >= size[1] for _, x1, y1, x2, y2 in pin["shapes"])]
            print(f"  signal pins off the block's edge: {len(off_edge)}")
        print(f"  blockages on {', '.join(sorted(macro['obs'])) or 'no layer'}")
        missing = [metal for metal in METALS if metal not in macro["obs"]]
        if missing:
            print(f"  note: no blockage on {', '.join(missing)}")

        # any layer above M7, in a pin or a blockage
        for layer in ABOVE_M7:
            pins = sorted(name for name, pin in macro["pins"].items() if any(s[0] == layer for s in pin["shapes"]))
            shapes = len(macro["obs"].get(layer, []))
            shapes += sum(1 for pin in macro["pins"].values() for shape in pin["shapes"] if shape[0] == layer)
            if shapes:
                print(f"FAIL stack: {shapes} shapes on {layer}" + (f", pins {', '.join(pins[:5])}" if pins else ""))
                above += shapes

        # a pin under a blockage of its own layer can't be reached
        for name, pin in sorted(macro["pins"].items()):
            for layer, *box in pin["shapes"]:
                hits = [obs for obs in macro["obs"].get(layer, []) if overlaps(box, obs)]
                if hits:
                    print(f"FAIL access: pin {name} on {layer} lies under {len(hits)} blockages")
                    covered += 1

    verdict = "PASS" if above == 0 and covered == 0 else "FAIL"
    print(f"lef_stack {above} shapes above M7, {covered} pin shapes blocked {verdict}")
    sys.exit(verdict != "PASS")


if __name__ == "__main__":
    main()
