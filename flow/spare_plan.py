#!/usr/bin/env python3
"""Spare-cell islands of release 1.3, derived from the netlist and the routed layout."""
import argparse
import collections
import math
import re
import sys

# families of the synthesized netlist and the spare master of each
# Two-input inverting gates build every function that the netlist's AND, OR,
# AND-OR and OR-AND gates implement, and need the fewest tracks to rewire.
FAMILIES = [
    ("nand", r"^(NAND|AND)\d", ["NAND2x1"]),
    ("nor", r"^(NOR|OR)\d", ["NOR2x1"]),
    ("inverter", r"^INV", ["INVx2"]),
    ("buffer", r"^(BUF|HB)", ["BUFx4"]),
    ("aoi_oai", r"^(AOI|OAI|AO|OA)\d", ["AOI21x1", "OAI21x1", "AOI22x1", "OAI22x1"]),
    ("xor", r"^(XOR|XNOR)\d", ["XOR2x1", "XNOR2x1"]),
    ("flip_flop", r"^(SDFH|DFFHQN)", ["SDFHx1"]),
]
SUFFIX = "_ASAP7_75t_L"
TIES = [("tie_hi", "TIEHIx1"), ("tie_lo", "TIELOx1")]

# units whose state machines and handshakes take late fixes
CONTROL_UNITS = ("u_walker", "u_purge", "u_miss_queue", "u_if_port", "u_op_port", "u_arbiter")
# a control register is a vector of at most this many bits in a control unit
CONTROL_WIDTH = 16
# logic levels traced back from a control register's data input
CONTROL_DEPTH = 6
# weight of a control cell against a datapath cell in an island's size
CONTROL_WEIGHT = 3.0

NOT_LOGIC = re.compile(r"^(FILLER|DECAP|TAPCELL|fakeram)")


def cell_family(master):
    base = master.split("_ASAP7")[0]
    for name, pattern, _ in FAMILIES:
        if re.match(pattern, base):
            return name
    return None


def read_netlist(path):
    """Instances as (name, master, {pin: net})."""
    text = open(path).read()
    body = re.sub(r"//.*", "", text)
    instances = []
    pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(body):
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        if "ASAP7" not in master and not master.startswith("fakeram"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
            connections[pin] = net.strip()
        instances.append((name.lstrip("\\"), master, connections))
    if not instances:
        sys.exit(f"spare_plan: no cells read from {path}")
    return instances


def read_def(path, lef_files):
    sizes = {}
    for lef in lef_files:
        macro = None
        for line in open(lef):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    units = None
    core = None
    rows = []
    places = {}
    in_components = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("ROW "):
            words = line.split()
            rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components and line.lstrip().startswith("- "):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", line)
            if match:
                name, master, x, y, orient = match.groups()
                places[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
    if units is None or not rows or not places:
        sys.exit(f"spare_plan: {path} has no units, rows or placed components")
    x_low = min(row[0] for row in rows) / units
    y_low = min(row[1] for row in rows) / units
    x_high = max(row[0] + row[2] * row[3] for row in rows) / units
    y_high = (max(row[1] for row in rows) + 270) / units
    core = (x_low, y_low, x_high, y_high)
    macros = []
    for name, (master, x, y, orient) in places.items():
        if master.startswith("fakeram"):
            width, height = sizes[master]
            macros.append((x, y, x + width, y + height))
    return core, macros, places


def control_cells(instances):
    """Control registers and the gates of their next-state logic."""
    drivers = {}
    by_name = {}
    for name, master, pins in instances:
        by_name[name] = (master, pins)
        for pin, net in pins.items():
            if pin in ("Y", "QN", "Q", "CON", "SN", "H", "L"):
                drivers[net] = name
    registers = [name for name, master, _ in instances if cell_family(master) == "flip_flop"]
    widths = collections.Counter()
    for name in registers:
        widths[re.sub(r"\[\d+\]", "", name)] += 1
    control = set()
    for name in registers:
        unit = name.split(".")[0]
        if unit in CONTROL_UNITS and widths[re.sub(r"\[\d+\]", "", name)] <= CONTROL_WIDTH:
            control.add(name)
    # breadth first, so that each gate is reached at its least depth
    frontier = collections.deque((by_name[name][1].get("D"), 0) for name in sorted(control))
    seen = set()
    while frontier:
        net, depth = frontier.popleft()
        driver = drivers.get(net)
        if driver is None or driver in seen or depth >= CONTROL_DEPTH:
            continue
        master, pins = by_name[driver]
        if cell_family(master) == "flip_flop" or master.startswith("fakeram"):
            continue
        seen.add(driver)
        control.add(driver)
        for pin in sorted(pins):
            if pin not in ("Y", "CON", "SN", "H", "L"):
                frontier.append((pins[pin], depth + 1))
    return control


def free_point(x, y, macros, halo):
    return not any(x0 - halo <= x <= x1 + halo and y0 - halo <= y <= y1 + halo for x0, y0, x1, y1 in macros)


def island_centres(core, macros, pitch, halo, least_share):
    """Islands on a pitch grid, at the free centroid of each square.

    Squares that macros cover for the most part are joined two by two down
    their column, since a pin channel between macros needs no island at every
    pitch, and islands nearer than half a pitch are joined.
    """
    x_low, y_low, x_high, y_high = core
    columns = max(1, round((x_high - x_low) / pitch))
    rows = max(1, round((y_high - y_low) / pitch))
    step_x = (x_high - x_low) / columns
    step_y = (y_high - y_low) / rows
    samples = 20
    groups = []
    for column in range(columns):
        pending = []
        for row in range(rows):
            points = []
            for i in range(samples):
                for j in range(samples):
                    x = x_low + (column + (i + 0.5) / samples) * step_x
                    y = y_low + (row + (j + 0.5) / samples) * step_y
                    if free_point(x, y, macros, halo):
                        points.append((x, y))
            share = len(points) / samples ** 2
            if share >= 0.5:
                groups.append(points)
            elif share >= least_share:
                pending.extend(points)
                if len(pending) >= 0.5 * samples ** 2:
                    groups.append(pending)
                    pending = []
        if pending:
            groups.append(pending)

    def centre(points):
        centre_x = sum(p[0] for p in points) / len(points)
        centre_y = sum(p[1] for p in points) / len(points)
        return min(points, key=lambda p: (p[0] - centre_x) ** 2 + (p[1] - centre_y) ** 2)

    joined = True
    while joined:
        joined = False
        centres = [centre(points) for points in groups]
        for a in range(len(groups)):
            for b in range(a + 1, len(groups)):
                if math.hypot(centres[a][0] - centres[b][0], centres[a][1] - centres[b][1]) < 0.5 * pitch:
                    groups[a] = groups[a] + groups[b]
                    del groups[b]
                    joined = True
                    break
            if joined:
                break
    centres = sorted((centre(points) for points in groups), key=lambda p: (round(p[1], 1), p[0]))
    return centres, step_x, step_y


def split(total, shares):
    """Largest-remainder split of total over shares, at least one each."""
    counts = {name: 1 for name in shares}
    rest = total - len(shares)
    if rest <= 0:
        return counts
    whole = sum(shares.values())
    exact = {name: rest * share / whole for name, share in shares.items()}
    for name in shares:
        counts[name] += int(exact[name])
    left = total - sum(counts.values())
    for name in sorted(shares, key=lambda n: exact[n] - int(exact[n]), reverse=True)[:left]:
        counts[name] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pitch", type=float, default=23.0)
    parser.add_argument("--halo", type=float, default=1.0)
    parser.add_argument("--least-share", type=float, default=0.25)
    parser.add_argument("--share", type=float, default=0.015)
    parser.add_argument("--reach", type=float, default=20.0)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    synth = read_netlist(args.synth)
    use = collections.Counter(cell_family(master) for _, master, _ in synth)
    logic_cells = sum(1 for _, master, _ in synth if not NOT_LOGIC.match(master))
    shares = {name: use[name] for name, _, _ in FAMILIES}
    if min(shares.values()) == 0:
        sys.exit(f"spare_plan: a family has no cell in {args.synth}: {shares}")

    final = read_netlist(args.netlist)
    control = control_cells(final)
    core, macros, places = read_def(args.def_file, args.lef)
    centres, step_x, step_y = island_centres(core, macros, args.pitch, args.halo, args.least_share)

    # islands added where a logic cell lies beyond the reach
    logic_places = [(places[name][1], places[name][2]) for name, master, _ in final
                    if not NOT_LOGIC.match(master) and name in places]
    while True:
        distance, x, y = max((min(math.hypot(x - cx, y - cy) for cx, cy in centres), x, y) for x, y in logic_places)
        if distance <= args.reach:
            break
        centres.append((x, y))

    # catchment of each island
    catchment = [[0, 0] for _ in centres]
    farthest = 0.0
    distances = []
    for name, master, _ in final:
        if NOT_LOGIC.match(master) or name not in places:
            continue
        _, x, y, _ = places[name]
        index, distance = min(((i, math.hypot(x - cx, y - cy)) for i, (cx, cy) in enumerate(centres)), key=lambda t: t[1])
        catchment[index][0] += 1
        catchment[index][1] += name in control
        distances.append(distance)
        farthest = max(farthest, distance)
    distances.sort()

    total = round(args.share * logic_cells)
    floor = len(FAMILIES)
    if total <= floor * len(centres):
        sys.exit(f"spare_plan: {total} spares cannot give {len(centres)} islands {floor} each")
    weights = [cells + (CONTROL_WEIGHT - 1) * controls for cells, controls in catchment]
    extra = split(total - floor * len(centres) + len(centres), {i: max(weight, 1) for i, weight in enumerate(weights)})
    sizes = {i: floor + extra[i] - 1 for i in extra}

    # islands and their cells
    lines = ["# generated by flow/spare_plan.py from the synthesized netlist and release 1.2's routed layout",
             "set spare_islands {"]
    mix_total = collections.Counter()
    report_rows = []
    for i, (cx, cy) in enumerate(centres):
        counts = split(sizes[i], shares)
        cells = []
        for family, _, masters in FAMILIES:
            for n in range(counts[family]):
                master = masters[n % len(masters)]
                cells.append((f"spare_{i}_{family}_{n}", master + SUFFIX))
                mix_total[master] += 1
        for tie, master in TIES:
            cells.append((f"spare_{i}_{tie}", master + SUFFIX))
            mix_total[master] += 1
        cell_text = " ".join(f"{{{name} {master}}}" for name, master in cells)
        lines.append(f"    {{{i} {cx:.3f} {cy:.3f} {{{cell_text}}}}}")
        report_rows.append((i, cx, cy, catchment[i][0], catchment[i][1], sizes[i], counts))
    lines.append("}")
    open(args.out, "w").write("\n".join(lines) + "\n")

    spares = sum(sizes.values())
    with open(args.report, "w") as report:
        report.write(f"logic cells of the synthesized netlist: {logic_cells}\n")
        report.write("use of functions: " + ", ".join(f"{name} {use[name]}" for name, _, _ in FAMILIES) + "\n")
        report.write(f"control cells of the routed netlist: {len(control)} (registers of at most {CONTROL_WIDTH} bits in "
                     f"{', '.join(CONTROL_UNITS)} and {CONTROL_DEPTH} levels of their next-state logic)\n")
        report.write(f"core {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f} um, pitch {step_x:.2f} x {step_y:.2f} um\n")
        report.write(f"islands: {len(centres)}\n")
        report.write(f"spares: {spares} ({100.0 * spares / logic_cells:.2f}% of logic cells), ties: {2 * len(centres)}\n")
        report.write(f"cells added: {spares + 2 * len(centres)}\n")
        report.write("mix: " + ", ".join(f"{master} {count}" for master, count in sorted(mix_total.items())) + "\n")
        report.write(f"distance to the nearest island: largest {farthest:.1f} um, "
                     f"99th percentile {distances[int(0.99 * (len(distances) - 1))]:.1f} um\n")
        report.write("island  x_um  y_um  cells  control  spares  " + " ".join(name for name, _, _ in FAMILIES) + "\n")
        for i, cx, cy, cells, controls, size, counts in report_rows:
            report.write(f"{i:3d} {cx:7.2f} {cy:7.2f} {cells:6d} {controls:6d} {size:4d}  "
                         + " ".join(str(counts[name]) for name, _, _ in FAMILIES) + "\n")
    print(open(args.report).read().split("island  x_um")[0], end="")


if __name__ == "__main__":
    main()
