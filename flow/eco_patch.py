#!/usr/bin/env python3
"""usage: eco_patch.py --routed NETLIST --patched NETLIST --lib LIB... --out PATCH.tcl [--frozen CONFIG]

Derives a functional patch for a routed database from the netlist of the patched RTL.
Both netlists are simulated on the same random register states, inputs and macro outputs.
A register of both whose next state differs is changed, and its fan-in cone in the patched
netlist is copied into the routed one down to the nets that the routed netlist already
has (equal signature, or its complement behind a new inverter). Registers that only the
routed netlist has are removed, with their scan chain bridged, and every gate left without
a load is swept. The patch is written as Tcl lists for flow/eco.tcl.
"""
import argparse
import gzip
import random
import re
import sys
import tomllib
from collections import defaultdict

WIDTH = 8192
MASK = (1 << WIDTH) - 1
# a net that is 1 or 0 in fewer patterns than this is not trusted as a match
RARE = 24
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(rf"^({NAME})\s+({NAME})\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = "INVx1_ASAP7_75t_L"


def fail(text):
    print(f"eco_patch: {text}", file=sys.stderr)
    sys.exit(1)


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


# liberty functions
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            body = block(text, match.end() - 1)
            cell = {"inputs": [], "outputs": {}, "next_state": None, "state": None, "clock_gate": False}
            if re.search(r"\bclock_gating_integrated_cell\s*:", body):
                cell["clock_gate"] = True
            flop = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{", body)
            if flop:
                ff = block(body, flop.end() - 1)
                cell["state"] = (flop.group(1), flop.group(2))
                cell["next_state"] = re.search(r"next_state\s*:\s*\"([^\"]*)\"", ff).group(1)
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = block(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    continue
                direction = direction.group(1)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if direction == "input":
                    cell["inputs"].append(pin.group(1))
                elif direction == "output":
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                bus_body = block(body, bus.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", bus_body).group(1)
                width = bus_width(text, bus_body)
                for index in range(width):
                    name = f"{bus.group(1)}[{index}]"
                    if direction == "input":
                        cell["inputs"].append(name)
                    else:
                        cell["outputs"][name] = None
            cells[match.group(1)] = cell
    return cells


BRACE = re.compile(r"[{}]")


def block(text, start):
    depth = 0
    for match in BRACE.finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return text[start + 1:match.start()]
    fail("unbalanced braces in a liberty file")


def bus_width(text, bus_body):
    kind = re.search(r"bus_type\s*:\s*\"?(\w+)", bus_body).group(1)
    definition = re.search(rf"type\s*\(\s*\"?{kind}\"?\s*\)\s*\{{", text)
    body = block(text, definition.end() - 1)
    return int(re.search(r"bit_width\s*:\s*(\d+)", body).group(1))


def compile_function(function):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^&|()']", function)
    out = []
    previous_operand = False
    for token in tokens:
        operand = token not in "!*+^&|()'" or token in "01"
        if (operand or token in "(!") and previous_operand:
            out.append("&")
        if token in ("0", "1"):
            out.append("0" if token == "0" else "MASK")
        elif operand:
            out.append(f"v['{token}']")
        elif token == "!":
            out.append("~")
        elif token in "*&":
            out.append("&")
        elif token in "+|":
            out.append("|")
        elif token == "'":
            fail(f"postfix negation not handled: {function}")
        else:
            out.append(token)
        previous_operand = operand or token == ")"
    return eval("lambda v, MASK: (" + " ".join(out) + ") & MASK")


# netlists
class Netlist:
    def __init__(self, path, cells):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        modules = re.findall(rf"\bmodule\s+({NAME})(.*?)\bendmodule\b", text, re.S)
        if len(modules) != 1:
            fail(f"{path}: expected one flat module, found {len(modules)}")
        self.inputs, self.outputs = [], []
        self.instances = {}
        self.aliases = {}
        for statement in modules[0][1].split(";")[1:]:
            statement = statement.strip()
            if not statement:
                continue
            word = statement.split()[0]
            if word in ("input", "output"):
                names = self.declared(statement)
                (self.inputs if word == "input" else self.outputs).extend(names)
                continue
            if word in ("wire", "inout", "supply0", "supply1"):
                continue
            if word == "assign":
                match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
                self.aliases[clean(match.group(1))] = clean(match.group(2))
                continue
            match = INSTANCE.match(statement)
            if not match:
                fail(f"{path}: statement not understood: {statement[:80]}")
            master, name = match.group(1), clean(match.group(2))
            if master not in cells:
                fail(f"{path}: no liberty cell {master}")
            pins = {}
            for pin, net in PIN.findall(match.group(3)):
                net = net.strip()
                if net.startswith("{"):
                    bits = [clean(bit) for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                elif net:
                    pins[pin] = clean(net)
            self.instances[name] = (master, pins)
        self.cells = cells
        self.index()

    def declared(self, statement):
        match = re.match(r"(?:input|output)\s*(?:wire\s*)?(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        names = [clean(name) for name in match.group(4).split(",")]
        if not match.group(1):
            return names
        high, low = int(match.group(2)), int(match.group(3))
        return [f"{name}[{index}]" for name in names for index in range(min(high, low), max(high, low) + 1)]

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            cell = self.cells[master]
            for pin, net in pins.items():
                if pin in cell["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for target, source in self.aliases.items():
            self.loads[source].append(("assign", target))

    def registers(self):
        return {name for name, (master, _) in self.instances.items() if self.cells[master]["state"]}

    def is_register(self, name):
        return self.cells[self.instances[name][0]]["state"] is not None


class Simulation:
    def __init__(self, netlist, variables):
        self.netlist = netlist
        self.variables = variables
        self.values = {}
        self.functions = {}

    def variable(self, key):
        if key not in self.variables:
            self.variables[key] = random.getrandbits(WIDTH)
        return self.variables[key]

    def net(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            value, missing = self.evaluate(current)
            if missing:
                stack.extend(missing)
                continue
            self.values[current] = value
            stack.pop()
        return self.values[net]

    def evaluate(self, net):
        netlist = self.netlist
        if net in ("1'b0", "1'h0"):
            return 0, None
        if net in ("1'b1", "1'h1"):
            return MASK, None
        if net == "scan_en":
            return 0, None
        if net in netlist.aliases:
            source = netlist.aliases[net]
            if source in self.values:
                return self.values[source], None
            return None, [source]
        if net not in netlist.driver:
            return self.variable(("input", net)), None
        name, pin = netlist.driver[net]
        master, pins = netlist.instances[name]
        cell = netlist.cells[master]
        if cell["state"]:
            state = self.variable(("register", name))
            function = cell["outputs"][pin]
            return (state if function.strip() == cell["state"][0] else ~state & MASK), None
        function = cell["outputs"][pin]
        if function is None or cell["clock_gate"]:
            return self.variable(("macro", name, pin)), None
        return self.apply(master, pin, function, pins)

    def apply(self, master, pin, function, pins):
        key = (master, pin)
        if key not in self.functions:
            self.functions[key] = compile_function(function)
        inputs = {}
        missing = []
        for input_pin in re.findall(r"[A-Za-z_]\w*", function):
            net = pins.get(input_pin)
            if net is None:
                fail(f"{master} pin {input_pin} unconnected")
            if net in self.values:
                inputs[input_pin] = self.values[net]
            elif net in ("1'b0", "1'b1", "scan_en"):
                inputs[input_pin] = self.evaluate(net)[0]
            else:
                missing.append(net)
        if missing:
            return None, missing
        return self.functions[key](inputs, MASK), None

    def next_state(self, name):
        master, pins = self.netlist.instances[name]
        cell = self.netlist.cells[master]
        function = cell["next_state"]
        key = (master, "next_state")
        if key not in self.functions:
            self.functions[key] = compile_function(function)
        inputs = {}
        for input_pin in set(re.findall(r"[A-Za-z_]\w*", function)):
            net = pins.get(input_pin)
            if input_pin == "SE" or net == "scan_en":
                inputs[input_pin] = 0
            else:
                inputs[input_pin] = self.net(net)
        return self.functions[key](inputs, MASK)


def trusted(value):
    ones = bin(value).count("1")
    return RARE <= ones <= WIDTH - RARE


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--frozen", help="sign-off configuration whose [frozen] except must list the removed cells")
    args = parser.parse_args()
    random.seed(args.seed)

    cells = read_liberty(args.lib)
    routed = Netlist(args.routed, cells)
    patched = Netlist(args.patched, cells)
    variables = {}
    old = Simulation(routed, variables)
    new = Simulation(patched, variables)

    # registers
    routed_registers = routed.registers()
    patched_registers = patched.registers()
    added = sorted(patched_registers - routed_registers)
    if added:
        fail(f"registers that the routed netlist lacks: {added[:5]}")
    removed = sorted(routed_registers - patched_registers)
    # Random patterns seldom reach a change that sits behind a wide compare, so a
    # register that read a removed one is taken as changed as well.
    readers = set()
    queue = [net for name in removed for pin, net in routed.instances[name][1].items()
             if pin in cells[routed.instances[name][0]]["outputs"]]
    seen = set(queue)
    while queue:
        net = queue.pop()
        for name, pin in routed.loads.get(net, ()):
            if name == "assign":
                continue
            master, pins = routed.instances[name]
            if cells[master]["state"]:
                if pin != "SI":
                    readers.add(name)
                continue
            for out_pin, out_net in pins.items():
                if out_pin in cells[master]["outputs"] and out_net not in seen:
                    seen.add(out_net)
                    queue.append(out_net)
    changed = []
    for name in sorted(patched_registers):
        if old.next_state(name) != new.next_state(name) or name in readers:
            changed.append(name)
    for name in sorted(set(routed.outputs) & set(patched.outputs)):
        if old.net(name) != new.net(name):
            fail(f"output {name} differs, which a register patch does not mend")

    # every net of the routed netlist by signature
    known = {}
    for net in list(routed.driver) + routed.inputs:
        if net == "scan_en" or net.startswith("clknet"):
            continue
        value = old.net(net)
        if not trusted(value):
            continue
        # logic first, then buffers, and an input port only where nothing else has
        # its value, so that new loads keep behind the port buffers
        if net in routed.driver:
            master = routed.instances[routed.driver[net][0]][0]
            rank = (1 if BUFFER.match(master) else 0, net)
        else:
            rank = (2, net)
        if value not in known or rank < known[value][0]:
            known[value] = (rank, net)

    # cones of the changed registers, down to known nets
    new_cells = []
    new_nets = []
    connections = []
    mapped = {}
    rewire = []

    # A net is taken from the routed netlist if its signature matches there and no
    # net of its fan-in cone is new, that is balanced and without a match. A rare net
    # (a wide compare) can't be matched by signature, so the cone is copied through
    # it, but it does not make the nets above it new.
    tainted = {}

    def is_tainted(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in tainted:
                stack.pop()
                continue
            value = new.net(current)
            fresh = trusted(value) and value not in known and (~value & MASK) not in known
            driver = patched.driver.get(current)
            if fresh or current in ("1'b0", "1'b1") or driver is None or patched.is_register(driver[0]):
                tainted[current] = fresh
                stack.pop()
                continue
            master, pins = patched.instances[driver[0]]
            if cells[master]["outputs"][driver[1]] is None:
                tainted[current] = fresh
                stack.pop()
                continue
            inputs = [cell_net for cell_pin, cell_net in pins.items() if cell_pin not in cells[master]["outputs"]]
            pending = [cell_net for cell_net in inputs if cell_net not in tainted]
            if pending:
                stack.extend(pending)
                continue
            tainted[current] = any(tainted[cell_net] for cell_net in inputs)
            stack.pop()
        return tainted[net]

    def is_clean(net):
        value = new.net(net)
        return trusted(value) and not is_tainted(net)

    def map_net(net):
        if net in mapped:
            return mapped[net]
        value = new.net(net)
        if net in ("1'b0", "1'b1"):
            mapped[net] = net
            return net
        if is_clean(net) and value in known:
            mapped[net] = known[value][1]
            return mapped[net]
        if is_clean(net) and (~value & MASK) in known:
            inverted = f"eco_net_{len(new_nets)}"
            new_nets.append(inverted)
            instance = f"eco_cell_{len(new_cells)}"
            new_cells.append((instance, INVERTER))
            connections.append((instance, "A", known[~value & MASK][1]))
            connections.append((instance, "Y", inverted))
            mapped[net] = inverted
            return inverted
        if net not in patched.driver:
            fail(f"net {net} of the patched cone has no driver and no match")
        name, pin = patched.driver[net]
        master, pins = patched.instances[name]
        if patched.is_register(name):
            fail(f"register output {net} of {name} has no match in the routed netlist")
        target = f"eco_net_{len(new_nets)}"
        new_nets.append(target)
        mapped[net] = target
        instance = f"eco_cell_{len(new_cells)}"
        new_cells.append((instance, master))
        for cell_pin, cell_net in sorted(pins.items()):
            if cell_pin == pin:
                connections.append((instance, cell_pin, target))
            elif cell_pin in cells[master]["outputs"]:
                continue
            else:
                connections.append((instance, cell_pin, map_net(cell_net)))
        return target

    for name in changed:
        _, pins = patched.instances[name]
        rewire.append((name, "D", map_net(pins["D"])))

    # sweep: loads left after the removals and the rewiring
    loads = defaultdict(set)
    for name, (master, pins) in routed.instances.items():
        if name in removed:
            continue
        for pin, net in pins.items():
            if pin not in cells[master]["outputs"]:
                loads[net].add((name, pin))
    for name, pin, net in rewire:
        loads[routed.instances[name][1][pin]].discard((name, pin))
    for instance, pin, net in connections:
        if pin not in cells[dict(new_cells)[instance]]["outputs"]:
            loads[net].add((instance, pin))
    bridges = []
    for name in removed:
        _, pins = routed.instances[name]
        chain_in = pins.get("SI")
        for pin, net in pins.items():
            if pin in cells[routed.instances[name][0]]["outputs"]:
                for load in sorted(loads.get(net, ())):
                    bridges.append((load[0], load[1], chain_in))
                    loads[chain_in].add(load)
                loads[net] = set()
    ports = set(routed.outputs)
    dead = []
    queue = [name for name in routed.instances if name not in removed]
    while queue:
        follow = []
        for name in queue:
            master, pins = routed.instances[name]
            cell = cells[master]
            if name in dead or cell["state"] or cell["clock_gate"] or any(cell["outputs"][pin] is None for pin in cell["outputs"]):
                continue
            outputs = [net for pin, net in pins.items() if pin in cell["outputs"]]
            if any(loads.get(net) or net in ports or net.startswith("clknet") for net in outputs):
                continue
            dead.append(name)
            for pin, net in pins.items():
                if pin not in cell["outputs"] and (name, pin) in loads.get(net, ()):
                    loads[net].discard((name, pin))
                    if net in routed.driver:
                        follow.append(routed.driver[net][0])
        queue = follow

    # bridged loads that are themselves swept need no bridge
    bridges = [bridge for bridge in bridges if bridge[0] not in dead]

    with open(args.out, "w") as out:
        out.write("# generated by flow/eco_patch.py from the routed and the patched netlist, do not edit\n")
        out.write(f"set eco_changed_registers {{{' '.join(tcl(name) for name in changed)}}}\n")
        out.write(f"set eco_removed_registers {{{' '.join(tcl(name) for name in removed)}}}\n")
        out.write("set eco_scan_bridges {\n" + "".join(f"    {{{tcl(a)} {b} {tcl(c)}}}\n" for a, b, c in bridges) + "}\n")
        out.write("set eco_new_nets {\n" + "".join(f"    {net}\n" for net in new_nets) + "}\n")
        out.write("set eco_new_cells {\n" + "".join(f"    {{{a} {b}}}\n" for a, b in new_cells) + "}\n")
        out.write("set eco_connections {\n" + "".join(f"    {{{a} {b} {tcl(c)}}}\n" for a, b, c in connections) + "}\n")
        out.write("set eco_rewire {\n" + "".join(f"    {{{tcl(a)} {b} {tcl(c)}}}\n" for a, b, c in rewire) + "}\n")
        out.write("set eco_dead_cells {\n" + "".join(f"    {tcl(name)}\n" for name in sorted(dead)) + "}\n")

    # the sign-off configuration names exactly what the patch removes
    if args.frozen:
        with open(args.frozen, "rb") as handle:
            listed = set(tomllib.load(handle).get("frozen", {}).get("except", []))
        gone = set(removed) | set(dead)
        if listed != gone:
            fail(f"{args.frozen} [frozen] except differs from the patch: "
                 f"{len(gone - listed)} removed cells not listed {sorted(gone - listed)[:5]}, "
                 f"{len(listed - gone)} listed cells not removed {sorted(listed - gone)[:5]}")

    print(f"registers: {len(changed)} changed, {len(removed)} removed, {len(added)} added")
    for name in changed:
        print(f"  changed {name}")
    for name in removed:
        print(f"  removed {name}")
    print(f"cells: {len(new_cells)} added, {len(dead)} swept, {len(removed)} registers removed")
    print(f"nets: {len(new_nets)} added, {len(bridges)} scan loads bridged")


def tcl(name):
    return "{" + name + "}"


if __name__ == "__main__":
    main()
