#!/usr/bin/env python3
"""usage: model_budget.py LIBERTY... [--design design.json] [--slew PS] [--load FF]"""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from timing_files import Library, Unreadable, stop  # noqa: E402

# share of the period that the port budgets leave inside the block
GROUPS = (("if_", "clk", 65), ("op_", "clk", 65), ("l2_", "clk", 50), ("pg_", "clk", 55), ("ring_", "ring_clk", 60))

# Tables are read at one slew on every transition axis. The default lies
# above the slowest input slew that the sign-off driver gives at SS (72 ps at
# l2_req_ready on the layout of run 012).
DEFAULT_SLEW_PS = 80.0
DEFAULT_LOAD_FF = 5.0

CHECKED = {"setup_rising", "rising_edge", "combinational"}
IGNORED = {"hold_rising", "recovery_rising", "removal_rising", "min_pulse_width", "minimum_period",
           "min_clock_tree_path", "max_clock_tree_path"}


def fail(text):
    stop("model_budget", text, "not checked")


class Model:
    def __init__(self, path, slew, load):
        try:
            self.liberty = Library(path)
        except Unreadable as error:
            fail(str(error))
        self.library = self.liberty.library
        self.path = path
        self.time = self.unit(self.library.attributes.get("time_unit"), {"ps": 1.0, "ns": 1000.0}, path)
        capacitance = self.library.attributes.get("capacitive_load_unit")
        if not isinstance(capacitance, list) or len(capacitance) != 2:
            fail(f"{path} has no capacitive_load_unit")
        self.capacitance = float(capacitance[0]) * {"ff": 1.0, "pf": 1000.0}.get(capacitance[1].lower(), 0)
        if not self.capacitance:
            fail(f"{path}: capacitance unit {capacitance[1]} not known")
        self.slew, self.load = slew, load

    @staticmethod
    def unit(text, scales, path):
        match = re.fullmatch(r"(\d+(?:\.\d+)?)(ps|ns)", (text or "").strip('"'))
        if not match:
            fail(f"{path}: time unit '{text}' not known")
        return float(match.group(1)) * scales[match.group(2)]

    def pins(self):
        return self.liberty.pins

    # a table at the check's slew, and at its load plus the one given, in ps
    def value(self, table, what, load=0.0):
        def point(variable):
            if variable.endswith("transition"):
                return self.slew / self.time
            if variable.endswith("capacitance"):
                return (self.load + load) / self.capacitance
            raise ValueError(f"{what}: variable {variable} not known")

        return self.liberty.lookup(table, point, what) * self.time

    # earliest and latest clock tree path of a clock pin, rising
    def insertion(self, clock):
        pin = next((pin for pin in self.pins() if pin.args[0] == clock), None)
        if pin is None:
            fail(f"{self.path} has no clock pin {clock}")
        found = {}
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type")
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                tables = timing.find("cell_rise")
                if not tables:
                    fail(f"{self.path}: {kind} of {clock} has no cell_rise")
                try:
                    found[kind] = self.value(tables[0], f"{clock} {kind}")
                except ValueError as error:
                    fail(f"{self.path}: {error}")
        if len(found) != 2:
            fail(f"{self.path}: {clock} lacks its clock tree paths, so the budgets have no reference")
        return found["min_clock_tree_path"], found["max_clock_tree_path"]


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--slew", type=float, default=DEFAULT_SLEW_PS)
    parser.add_argument("--load", type=float, default=DEFAULT_LOAD_FF)
    args = parser.parse_args()

    try:
        clocks = {clock["port"]: 1000.0 * float(clock["period_ns"]) for clock in json.load(open(args.design))["clocks"]}
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"clock periods not read from {args.design} ({error})")
    for _, clock, _ in GROUPS:
        if clock not in clocks:
            fail(f"{args.design} gives no period for {clock}")

    print(f"tables read at {args.slew:g} ps slew, outputs at {args.load:g} fF with their own pin capacitance")
    print("input setup counts from the latest clock tree path and output delay from the earliest,"
          " which bound the mean arrival")
    over = missing = stray = 0
    for path in args.liberty:
        model = Model(path, args.slew, args.load)
        name = model.library.args[0]
        reference = {clock: model.insertion(clock) for clock in {group[1] for group in GROUPS}}
        print(f"{name}: clock tree paths " + ", ".join(
            f"{clock} {low:.1f} to {high:.1f} ps" for clock, (low, high) in sorted(reference.items())))
        print(f"{'model':16} {'group':6} {'clock':9} {'share':>5} {'limit':>8}  {'ports':>5}"
              f"  {'worst input setup':28} {'worst output delay':28} {'margin':>8}")

        # worst arc of each port against its group's clock
        results = {prefix: {"ports": 0, "setup": None, "delay": None} for prefix, _, _ in GROUPS}
        clock_pins = {pin.args[0] for pin in model.pins() if pin.attributes.get("clock") == "true"}
        for pin in model.pins():
            port = pin.args[0]
            group = next((group for group in GROUPS if port.startswith(group[0])), None)
            if group is None or port in clock_pins:
                continue
            prefix, clock, _ = group
            result = results[prefix]
            result["ports"] += 1
            low, high = reference[clock]
            for timing in pin.find("timing"):
                kind = timing.attributes.get("timing_type", "combinational")
                related = timing.attributes.get("related_pin")
                if kind in IGNORED:
                    continue
                if kind not in CHECKED:
                    fail(f"{path}: {port} has a {kind} arc, which the budgets do not cover")
                if kind == "combinational":
                    print(f"FAIL {name} {port}: combinational arc from {related}, which no budget covers")
                    stray += 1
                    continue
                if related != clock:
                    print(f"FAIL {name} {port}: {kind} arc against {related}, not its budget's clock {clock}")
                    stray += 1
                    continue
                tables = [table for table in timing.groups
                          if table.kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")]
                if not tables:
                    fail(f"{path}: {kind} arc of {port} has no table")
                # The model gives each output the wire to its driver as pin
                # capacitance, and its tables count that into the load.
                try:
                    own = 0.0
                    if kind == "rising_edge":
                        own = float(pin.attributes.get("capacitance", 0)) * model.capacitance
                    worst = max(model.value(table, f"{port} {kind} {table.kind}", own) for table in tables)
                except ValueError as error:
                    fail(f"{path}: {error}")
                if kind == "setup_rising":
                    key, figure = "setup", worst + high
                else:
                    key, figure = "delay", worst - low
                if result[key] is None or figure > result[key][0]:
                    result[key] = (figure, port)

        for prefix, clock, share in GROUPS:
            result = results[prefix]
            if result["setup"] is None and result["delay"] is None:
                print(f"FAIL {name} {prefix}: no port of the group has an arc against {clock}")
                missing += 1
                continue
            limit = share / 100.0 * clocks[clock]
            worst = max(figure[0] for figure in (result["setup"], result["delay"]) if figure)
            verdict = "PASS" if worst <= limit else "FAIL"
            over += verdict == "FAIL"
            columns = [f"{figure[0]:7.1f} ps {figure[1]:17}" if figure else f"{'none':28}"
                       for figure in (result["setup"], result["delay"])]
            print(f"{name:16} {prefix:6} {clock:9} {share:4d}% {limit:5.0f} ps  {result['ports']:5d}"
                  f"  {columns[0]} {columns[1]} {limit - worst:5.1f} ps {verdict}")

    verdict = "PASS" if over + missing + stray == 0 else "FAIL"
    print(f"model_budget {len(args.liberty)} models: {over} groups over their share, {missing} groups missing,"
          f" {stray} arcs outside the budgets {verdict}")
    sys.exit(verdict != "PASS")


if __name__ == "__main__":
    main()
