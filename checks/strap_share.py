#!/usr/bin/env python3
"""usage: strap_share.py DEF [--lef TECH_LEF]"""

import argparse
import bisect
import math
import os
import re
import sys

LAYERS = ("M6", "M7")
LIMIT_PERCENT = 30.0
DEFAULT_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                           "platforms/asap7/lef/asap7_tech_1x_201209.lef")


def fail(text):
    print(f"strap_share: {text}")
    print("strap_share FAIL (not measured)")
    sys.exit(1)


def read_lef(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    rules = {}
    for layer in LAYERS:
        block = re.search(rf"^LAYER\s+{layer}\s*$(.*?)^END\s+{layer}\s*$", text, re.S | re.M)
        if not block:
            fail(f"{path} has no layer {layer}")
        body = re.sub(r'PROPERTY\s+\w+\s+"[^"]*"\s*;', "", block.group(1))
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", body, re.M)
        pitch = re.search(r"^\s*PITCH\s+([\d.]+)", body, re.M)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
        if not (direction and pitch and width and spacing):
            fail(f"{path}: direction, pitch, width or spacing of {layer} not found")
        # wide straps need the spacing of their width from the table
        table = []
        if "SPACINGTABLE" in body:
            rows = re.findall(r"WIDTH\s+([\d.]+)\s+([\d.]+)", body.split("SPACINGTABLE")[1])
            table = [(float(width), float(space)) for width, space in rows]
        rules[layer] = {"horizontal": direction.group(1) == "HORIZONTAL", "pitch": float(pitch.group(1)),
                        "width": float(width.group(1)), "spacing": float(spacing.group(1)), "table": table}
    return rules


def spacing_for(rule, width):
    space = rule["spacing"]
    for row_width, row_space in rule["table"]:
        if width >= row_width:
            space = max(space, row_space)
    return space


def tokens_of(text):
    return re.findall(r"[()]|[^\s()]+", text)


def read_point(words, index, points, dbu):
    # a DEF point at words[index], where * repeats the last coordinate
    close = words.index(")", index)
    x, y = words[index + 1], words[index + 2]
    x = points[-1][0] if x == "*" else float(x) / dbu
    y = points[-1][1] if y == "*" else float(y) / dbu
    points.append((x, y))
    return close + 1


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if not units:
        fail(f"{path} has no UNITS line")
    dbu = float(units.group(1))

    rows = re.findall(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.M)
    if len(rows) < 2:
        fail(f"{path} has fewer than two rows, so the core is not known")
    xs = [int(r[0]) for r in rows]
    ys = sorted({int(r[1]) for r in rows})
    height = min(b - a for a, b in zip(ys, ys[1:]))
    core = (min(xs) / dbu, ys[0] / dbu,
            max(int(r[0]) + int(r[2]) * int(r[4]) for r in rows) / dbu, (ys[-1] + height) / dbu)

    section = re.search(r"^\s*SPECIALNETS\s+\d+\s*;(.*?)^\s*END\s+SPECIALNETS", text, re.S | re.M)
    if not section:
        fail(f"{path} has no SPECIALNETS section")
    shapes = {layer: [] for layer in LAYERS}
    for net in section.group(1).split(";"):
        words = tokens_of(net)
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "FIXED", "COVER", "NEW") or (word == "SHIELD" and index + 1 < len(words)):
                index += 2 if word == "SHIELD" else 1
                layer, width = words[index], float(words[index + 1]) / dbu
                index += 2
                points = []
                while index < len(words):
                    if words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                        index += 3
                    elif words[index] == "(":
                        index = read_point(words, index, points, dbu)
                    elif words[index] in ("NEW", "+") or words[index].startswith("-"):
                        break
                    elif words[index] == "DO":
                        index += 7
                    else:
                        index += 1
                if layer in shapes:
                    for (x1, y1), (x2, y2) in zip(points, points[1:]):
                        if x1 == x2 and y1 == y2:
                            continue
                        if y1 == y2:
                            shapes[layer].append((min(x1, x2), y1 - width / 2, max(x1, x2), y1 + width / 2))
                        elif x1 == x2:
                            shapes[layer].append((x1 - width / 2, min(y1, y2), x1 + width / 2, max(y1, y2)))
                        else:
                            fail(f"diagonal special wire on {layer}")
            elif word == "+" and index + 1 < len(words) and words[index + 1] in ("RECT", "POLYGON"):
                index += 2
                if words[index] == "+" and words[index + 1] == "MASK":
                    index += 3
                layer = words[index]
                index += 1
                numbers = []
                while index < len(words) and words[index] not in ("NEW", "+"):
                    if words[index] not in ("(", ")"):
                        numbers.append(float(words[index]) / dbu)
                    index += 1
                if layer in shapes:
                    # a polygon is taken as its bounding box
                    xs, ys = numbers[0::2], numbers[1::2]
                    shapes[layer].append((min(xs), min(ys), max(xs), max(ys)))
            else:
                index += 1
    return core, shapes, text, dbu


def read_tracks(text, dbu, rules):
    # centres of the preferred-direction tracks of each layer, in um
    grids = {layer: set() for layer in LAYERS}
    pattern = r"^\s*TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)(?:\s+MASK\s+\d+(?:\s+SAMEMASK)?)?\s+LAYER\s+([^;]+);"
    statements = re.findall(pattern, text, re.M)
    if len(statements) != len(re.findall(r"^\s*TRACKS\b", text, re.M)):
        fail("a TRACKS line of the DEF is not understood")
    for axis, origin, count, step, names in statements:
        for layer in names.split():
            if layer in grids and (axis == "Y") == rules[layer]["horizontal"]:
                grids[layer].update(int(origin) + index * int(step) for index in range(int(count)))
    for layer in LAYERS:
        if not grids[layer]:
            axis = "Y" if rules[layer]["horizontal"] else "X"
            fail(f"the DEF has no TRACKS {axis} line for {layer}")
    return {layer: [position / dbu for position in sorted(grids[layer])] for layer in LAYERS}


def grid_in_core(grid, core, rule):
    low, high = (core[1], core[3]) if rule["horizontal"] else (core[0], core[2])
    return grid[bisect.bisect_left(grid, low - 1e-6):bisect.bisect_right(grid, high + 1e-6)]


# signal wires on M6 and M7 with their width and spacing, None without a NETS section
def read_wires(text, dbu, rules):
    start = re.search(r"^\s*NETS\s+\d+\s*;", text, re.M)
    if not start:
        return None
    end = text.find("END NETS", start.end())
    if end < 0:
        fail("the NETS section has no end")
    rules_by_name = {}
    section = re.search(r"^\s*NONDEFAULTRULES\s+\d+\s*;(.*?)^\s*END\s+NONDEFAULTRULES", text, re.S | re.M)
    for rule in (section.group(1).split(";") if section else []):
        words = tokens_of(rule)
        if len(words) > 1 and words[0] == "-":
            layers = {}
            for at, word in enumerate(words):
                if word == "LAYER" and words[at + 1] in LAYERS:
                    pairs = dict(zip(words[at + 2:at + 6:2], words[at + 3:at + 7:2]))
                    layers[words[at + 1]] = (float(pairs["WIDTH"]) / dbu, float(pairs.get("SPACING", 0)) / dbu)
            rules_by_name[words[1]] = layers

    wires = []
    for net in text[start.end():end].split(";"):
        if " M6 " not in net and " M7 " not in net:
            continue
        words = tokens_of(net)
        rule = {}
        if "NONDEFAULTRULE" in words:
            name = words[words.index("NONDEFAULTRULE") + 1]
            if name not in rules_by_name:
                fail(f"net {words[1]} names the undefined rule {name}")
            rule = rules_by_name[name]
        index = 0
        while index < len(words):
            if words[index] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
                index += 1
                continue
            layer = words[index + 1]
            index += 2
            taper = False
            if index < len(words) and words[index] == "TAPER":
                taper, index = True, index + 1
            points = []
            via = False
            while index < len(words) and words[index] not in ("NEW", "+"):
                word = words[index]
                if word == "(":
                    if via:
                        fail(f"net {words[1]} goes on after a via on {layer}")
                    index = read_point(words, index, points, dbu)
                elif word in ("RECT", "VIRTUAL"):
                    # a patch or a virtual jump holds no wire along a track
                    index = words.index(")", index) + 1
                elif word == "MASK":
                    index += 2
                elif re.match(r"^[A-Za-z_]\w*$", word) and word not in ("TAPERRULE", "STYLE"):
                    via, index = True, index + 1
                else:
                    fail(f"net {words[1]}: '{word}' in its wiring on {layer} is not understood")
            if layer not in LAYERS:
                continue
            width, space = rules[layer]["width"], None
            if layer in rule and not taper:
                width, space = rule[layer]
            if not space:
                space = spacing_for(rules[layer], width)
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                if x1 != x2 and y1 != y2:
                    fail(f"net {words[1]} has a diagonal wire on {layer}")
                if (x1, y1) != (x2, y2):
                    wires.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), width, space))
    return wires


# tracks of one layer under signal wires, on average and at the worst cut,
# and under straps and wires together
def signal_use(wires, core, rule, straps, grid):
    horizontal = rule["horizontal"]
    low, high = (core[1], core[3]) if horizontal else (core[0], core[2])
    start, end = (core[0], core[2]) if horizontal else (core[1], core[3])
    capacity = len(grid)

    # wires along the tracks, merged on each centre line
    lines = {}
    jogs = 0
    jog_length = 0.0
    for _, x1, y1, x2, y2, width, space in wires:
        along = (x1, x2) if horizontal else (y1, y2)
        across = (y1 + y2) / 2 if horizontal else (x1 + x2) / 2
        if along[0] == along[1]:
            jogs += 1
            jog_length += abs((y2 - y1) if horizontal else (x2 - x1))
            continue
        if not low <= across <= high:
            continue
        a, b = max(along[0], start), min(along[1], end)
        if b > a:
            tracks = math.ceil((width + space) / rule["pitch"] - 1e-9)
            lines.setdefault((across, tracks), []).append((a, b))
    events = {}
    used = 0.0
    count = 0
    for (across, tracks), spans in lines.items():
        spans.sort()
        merged = []
        for a, b in spans:
            if merged and a <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], b)
            else:
                merged.append([a, b])
        for a, b in merged:
            used += tracks * (b - a)
            count += 1
            events[a] = events.get(a, 0) + tracks
            events[b] = events.get(b, 0) - tracks
    mean = 100.0 * used / (capacity * (end - start))

    # tracks taken along the layer, piece by piece
    positions = sorted(events)
    pieces = []
    level = 0
    for left, right in zip(positions, positions[1:]):
        level += events[left]
        pieces.append((left, right, level))

    # straps beside the wires, on the strap check's cuts
    spans = []
    for x1, y1, x2, y2 in straps:
        along = (x1, x2) if horizontal else (y1, y2)
        across = (max(y1, low), min(y2, high)) if horizontal else (max(x1, low), min(x2, high))
        if across[1] > across[0] and along[1] > start and along[0] < end:
            spans.append((max(along[0], start), min(along[1], end), across))
    edges = sorted({start, end} | {span[0] for span in spans} | {span[1] for span in spans}
                   | {piece[0] for piece in pieces} | {piece[1] for piece in pieces})
    worst_signal = (0, start)
    worst_both = (0, 0, start)
    piece = 0
    for left, right in zip(edges, edges[1:]):
        cut = (left + right) / 2
        while piece < len(pieces) and pieces[piece][1] <= cut:
            piece += 1
        signal = pieces[piece][2] if piece < len(pieces) and pieces[piece][0] <= cut else 0
        strap, _ = strap_tracks(spans, cut, rule, grid)
        if signal > worst_signal[0]:
            worst_signal = (signal, cut)
        if signal + strap > worst_both[0] + worst_both[1]:
            worst_both = (strap, signal, cut)
    return {"wires": count, "jogs": jogs, "jog_length": jog_length, "capacity": capacity, "mean": mean,
            "worst": worst_signal, "both": worst_both}


def strap_tracks(spans, cut, rule, grid):
    # straps that cross the cut, merged where they touch, and the tracks
    # on which a minimum-width wire would sit closer to them than their spacing
    intervals = sorted(span[2] for span in spans if span[0] <= cut < span[1])
    merged = []
    for a, b in intervals:
        if merged and a <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], b)
        else:
            merged.append([a, b])
    blocked = set()
    for a, b in merged:
        reach = spacing_for(rule, b - a) + rule["width"] / 2
        first = bisect.bisect_right(grid, a - reach + 1e-6)
        last = bisect.bisect_left(grid, b + reach - 1e-6)
        blocked.update(range(first, last))
    return len(blocked), len(merged)


def worst_cut(shapes, core, rule, grid):
    # tracks of a horizontal layer are counted along a vertical cut, and the
    # worst cut across the core is taken
    horizontal = rule["horizontal"]
    low, high = (core[1], core[3]) if horizontal else (core[0], core[2])
    start, end = (core[0], core[2]) if horizontal else (core[1], core[3])
    spans = []
    for x1, y1, x2, y2 in shapes:
        along = (x1, x2) if horizontal else (y1, y2)
        across = (max(y1, low), min(y2, high)) if horizontal else (max(x1, low), min(x2, high))
        if across[1] > across[0] and along[1] > start and along[0] < end:
            spans.append((max(along[0], start), min(along[1], end), across))
    edges = sorted({start, end} | {span[0] for span in spans} | {span[1] for span in spans})
    worst = (0, 0, start)
    for left, right in zip(edges, edges[1:]):
        cut = (left + right) / 2
        tracks, straps = strap_tracks(spans, cut, rule, grid)
        if tracks > worst[0]:
            worst = (tracks, straps, cut)
    return worst, len(grid)


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", default=DEFAULT_LEF)
    args = parser.parse_args()

    rules = read_lef(args.lef)
    try:
        core, shapes, text, dbu = read_def(args.def_file)
    except (ValueError, IndexError) as error:
        fail(f"special wiring of {args.def_file} not understood ({error})")
    try:
        wires = read_wires(text, dbu, rules)
    except (ValueError, IndexError, KeyError) as error:
        fail(f"signal wiring of {args.def_file} not understood ({error})")
    print(f"core ({core[0]:.3f} {core[1]:.3f}) ({core[2]:.3f} {core[3]:.3f}) um")

    grids = {}
    for layer, grid in read_tracks(text, dbu, rules).items():
        grids[layer] = grid_in_core(grid, core, rules[layer])
        if not grids[layer]:
            fail(f"no {layer} track lies in the core")
        axis = "y" if rules[layer]["horizontal"] else "x"
        print(f"{layer} tracks at {axis} = {grid[0]:.3f} to {grid[-1]:.3f} um, {len(grid)} tracks,"
              f" {len(grids[layer])} in the core")
    print(f"{'layer':6} {'pitch um':>9} {'straps':>7} {'tracks':>7} {'capacity':>9} {'share':>7}")

    shares = {}
    for layer in LAYERS:
        rule = rules[layer]
        (tracks, straps, cut), capacity = worst_cut(shapes[layer], core, rule, grids[layer])
        if straps == 0:
            print(f"strap_share: no {layer} straps in the core")
            print(f"strap_share FAIL (no {layer} straps, limit {LIMIT_PERCENT:g}%)")
            sys.exit(1)
        shares[layer] = 100.0 * tracks / capacity
        print(f"{layer:6} {rule['pitch']:9.3f} {straps:7d} {tracks:7d} {capacity:9d} {shares[layer]:6.1f}%"
              f"  (cut at {'x' if rule['horizontal'] else 'y'} = {cut:.3f} um)")

    # signal wires beside the straps, reported without a limit
    if wires is None:
        print("strap_share: the DEF has no NETS section, so the signal wires are not measured")
    else:
        print("signal wires on the same tracks (no limit in the specification)")
        print(f"{'layer':6} {'wires':>7} {'mean':>7} {'worst cut':>10} {'straps and wires there':>23}")
        for layer in LAYERS:
            rule = rules[layer]
            use = signal_use([wire for wire in wires if wire[0] == layer], core, rule, shapes[layer], grids[layer])
            axis = "x" if rule["horizontal"] else "y"
            strap, signal, cut = use["both"]
            print(f"{layer:6} {use['wires']:7d} {use['mean']:6.1f}% {100.0 * use['worst'][0] / use['capacity']:9.1f}%"
                  f" {100.0 * (strap + signal) / use['capacity']:22.1f}%"
                  f"  (worst cut at {axis} = {use['worst'][1]:.3f} um, both at {axis} = {cut:.3f} um,"
                  f" {use['jogs']} jogs of {use['jog_length']:.1f} um left out)")

    worst = max(shares, key=shares.get)
    verdict = "PASS" if shares[worst] <= LIMIT_PERCENT and wires is not None else "FAIL"
    figures = ", ".join(f"{layer} {shares[layer]:.1f}%" for layer in LAYERS)
    reason = " (signal wires not measured)" if shares[worst] <= LIMIT_PERCENT and wires is None else ""
    print(f"strap_share {shares[worst]:.1f}% ({figures}, limit {LIMIT_PERCENT:g}%) {verdict}{reason}")
    sys.exit(verdict != "PASS")


if __name__ == "__main__":
    main()
