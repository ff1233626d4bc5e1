#!/usr/bin/env python3
"""usage: model_arcs.py CORNER:LIBERTY:ARCS...
       model_arcs.py --conditions LIBERTY --slew PS --load FF"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from timing_files import Library, Unreadable, report_lines, stop  # noqa: E402

# the block's figures are printed to 0.001 ps
TOLERANCE_PS = 0.001

KINDS = {"setup": "setup_rising", "hold": "hold_rising", "max": "rising_edge", "min": "rising_edge"}
TABLES = {"setup": ("rise_constraint", "fall_constraint"), "hold": ("rise_constraint", "fall_constraint"),
          "max": ("cell_rise", "cell_fall"), "min": ("cell_rise", "cell_fall")}

# The chip's own reading point, and the ends of every table: the first end
# is taken on the clock pin's slew, the second on the data pin's slew or the
# output's load.
POINTS = {"model": None, "min_min": (0, 0), "min_max": (0, -1), "max_min": (-1, 0), "max_max": (-1, -1)}
CLOCK_SIDE = ("related_pin_transition", "input_net_transition")
PIN_SIDE = {"constrained_pin_transition": "slew", "total_output_net_capacitance": "load"}


def read_block(path):
    header, ports, conditions, arcs = {}, {}, {}, {}
    for number, line in report_lines(path):
        words = line.split()
        if len(words) == 2 and words[0] in ("corner", "point"):
            header[words[0]] = words[1]
        elif len(words) == 3 and words[0] == "port":
            ports[words[1]] = words[2]
        elif len(words) == 3 and words[0] in ("slew", "load"):
            try:
                conditions[(words[0], words[1])] = float(words[2])
            except ValueError:
                raise Unreadable(f"{path}:{number}: {words[0]} not a number: {line}")
        elif len(words) == 8 and words[0] == "arc":
            name, kind, edge, launch, capture, value, other = words[1:]
            if kind not in KINDS or edge not in ("rise", "fall"):
                raise Unreadable(f"{path}:{number}: arc of kind {kind} {edge} not known")
            clock = capture if launch == capture else f"{launch}>{capture}"
            key = (name, kind, edge, clock)
            worse = max if kind != "min" else min
            if key in arcs:
                value = worse(float(value), arcs[key][0])
            arcs[key] = (float(value), other)
        else:
            raise Unreadable(f"{path}:{number}: line not understood: {line}")
    for word in ("corner", "point"):
        if word not in header:
            raise Unreadable(f"{path} names no {word}")
    if header["point"] not in POINTS:
        raise Unreadable(f"{path}: point {header['point']} not known")
    return header, ports, conditions, arcs


class Model:
    def __init__(self, path):
        library = Library(path)
        if library.attributes.get("time_unit") != "1ps":
            raise Unreadable(f"{path}: time unit {library.attributes.get('time_unit')}, not 1ps")
        if library.attributes.get("capacitive_load_unit") != ["1", "fF"]:
            raise Unreadable(f"{path}: capacitance unit not 1 fF")
        self.library = library
        self.pins = {pin.args[0]: pin for pin in library.pins}
        self.supplies = {group.args[0]: group.attributes.get("pg_type") for group in library.cell.find("pg_pin")}

    # every compared table with its arc, the pin's own capacitance and a name
    def tables(self):
        for name, pin in self.pins.items():
            pin_load = float(pin.attributes.get("capacitance", 0))
            for timing in pin.find("timing"):
                timing_type = timing.attributes.get("timing_type")
                if timing_type in ("combinational", "combinational_rise", "combinational_fall"):
                    raise Unreadable(f"{name}: combinational arc from {timing.attributes.get('related_pin')}, which the check does not compare")
                for kind, expected in KINDS.items():
                    if timing_type != expected:
                        continue
                    for edge, table_name in zip(("rise", "fall"), TABLES[kind]):
                        tables = timing.find(table_name)
                        if len(tables) != 1:
                            raise Unreadable(f"{name} {timing_type}: {len(tables)} {table_name} tables")
                        key = (name, kind, edge, timing.attributes.get("related_pin"))
                        yield key, pin_load, tables[0], f"{name} {timing_type} {table_name}"

    # the port condition that sets a variable of a table, and its offset from
    # the table's index
    # An output's load counts beyond its pin capacitance.
    @staticmethod
    def condition(variable, key, pin_load, what):
        name, clock = key[0], key[3]
        if variable in CLOCK_SIDE:
            return ("slew", clock), 0.0
        if variable in PIN_SIDE:
            return (PIN_SIDE[variable], name), pin_load if variable == "total_output_net_capacitance" else 0.0
        raise Unreadable(f"{what}: variable {variable} not known")

    # A timer takes the latest of several arcs for setup, hold and the latest
    # arrival, and the earliest for the earliest arrival.
    def arcs(self, conditions, point):
        found = {}
        for key, pin_load, table, what in self.tables():
            def coordinate(variable):
                condition, offset = self.condition(variable, key, pin_load, what)
                if condition not in conditions:
                    raise Unreadable(f"{what}: no {condition[0]} of {condition[1]} at point {point}")
                return conditions[condition] + offset

            value = self.library.lookup(table, coordinate, what)
            if key in found:
                value = min(value, found[key]) if key[1] == "min" else max(value, found[key])
            found[key] = value
        return found

    # conditions of the ports at one end of every table
    def ends(self, ends):
        wanted = {}
        for key, pin_load, table, what in self.tables():
            for variable, index in self.library.axes(table, what):
                condition, offset = self.condition(variable, key, pin_load, what)
                value = index[ends[0] if variable in CLOCK_SIDE else ends[1]] - offset
                if condition in wanted and abs(wanted[condition] - value) > 1e-6:
                    raise Unreadable(f"{what}: {condition[0]} {value:g} at this end, {wanted[condition]:g} in another table of"
                                     f" {condition[1]}, which one point can't serve")
                if value < 0:
                    raise Unreadable(f"{what}: {condition[0]} {value:g} of {condition[1]} at the index end, which can't be set")
                wanted[condition] = value
        return wanted


# how far the model lies on the safe side of the block
def pessimism(kind, model, block):
    return block - model if kind == "min" else model - block


def compare_ports(corner, model, ports):
    failures = []
    for name, direction in sorted(ports.items()):
        if direction in ("power", "ground"):
            if model.supplies.get(name) != f"primary_{direction}":
                failures.append(f"{corner} {name}: {direction} port of the netlist is no primary {direction} pin of the model")
            continue
        pin = model.pins.get(name)
        wanted = "input" if direction == "clock" else direction
        if pin is None:
            failures.append(f"{corner} {name}: port of the netlist missing from the model")
        elif pin.attributes.get("direction") != wanted:
            failures.append(f"{corner} {name}: {wanted} in the netlist, {pin.attributes.get('direction')} in the model")
    for name in sorted(set(model.pins) - set(ports)) + sorted(set(model.supplies) - set(ports)):
        failures.append(f"{corner} {name}: pin of the model missing from the netlist")
    return failures


def compare(corner, point, model, ports, conditions, block):
    failures = []

    # At a table's end, every variable must sit on that end of its index.
    ends = POINTS[point]
    if ends is not None:
        wanted = model.ends(ends)
        for condition, value in sorted(wanted.items()):
            if abs(conditions.get(condition, float("inf")) - value) > 1e-4:
                failures.append(f"{corner} {point} {condition[1]}: {condition[0]} {conditions.get(condition)} timed,"
                                f" {value:g} at the tables' end")

    arcs = model.arcs(conditions, point)
    extremes = {}
    for key in sorted(set(arcs) | set(block)):
        name, kind, edge, clock = key
        label = f"{corner} {point} {name} {kind} {edge} against {clock}"
        if key not in block:
            failures.append(f"{label}: model {arcs[key]:.2f} ps, no path in the block")
            continue
        value, other = block[key]
        if other in ports:
            failures.append(f"{label}: path through the block to the port {other}, which the model can't carry")
            continue
        if key not in arcs:
            failures.append(f"{label}: block {value:.3f} ps ({other}), missing from the model")
            continue
        margin = pessimism(kind, arcs[key], value)
        if margin < -TOLERANCE_PS:
            failures.append(f"{label}: model {arcs[key]:.3f} ps, block {value:.3f} ps ({other}), optimistic by {-margin:.3f} ps")
        least, most = extremes.get(kind, ((margin, key), (margin, key)))
        extremes[kind] = (min(least, (margin, key)), max(most, (margin, key)))
    return failures, extremes


def write_conditions(path, slew, load):
    model = Model(path)
    inputs = [name for name, pin in model.pins.items() if pin.attributes.get("direction") == "input"]
    outputs = [name for name, pin in model.pins.items() if pin.attributes.get("direction") == "output"]
    lines = []
    for point, ends in POINTS.items():
        wanted = model.ends(ends) if ends is not None else {}
        conditions = {("slew", name): wanted.get(("slew", name), slew) for name in inputs}
        conditions.update({("load", name): wanted.get(("load", name), load) for name in outputs})
        model.arcs(conditions, point)
        lines.append(f"point {point}")
        lines += [f"{what} {name} {value:.6f}" for (what, name), value in conditions.items()]
    print("\n".join(lines + ["end"]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="*", metavar="CORNER:LIBERTY:ARCS")
    parser.add_argument("--conditions", metavar="LIBERTY")
    parser.add_argument("--slew", type=float, metavar="PS")
    parser.add_argument("--load", type=float, metavar="FF")
    args = parser.parse_args()

    if args.conditions:
        if args.runs or args.slew is None or args.load is None:
            parser.error("--conditions takes a model, --slew and --load alone")
        try:
            write_conditions(args.conditions, args.slew, args.load)
        except Unreadable as error:
            stop("model_arcs", error, "no conditions")
        return 0
    if not args.runs:
        parser.error("no model given")

    # each corner's model with the block's timing at each point
    corners = {}
    try:
        for run in args.runs:
            corner, model_path, arcs_path = run.split(":")
            header, ports, conditions, block = read_block(arcs_path)
            if header["corner"] != corner:
                raise Unreadable(f"{arcs_path} holds corner {header['corner']}, not {corner}")
            if corner not in corners:
                corners[corner] = {"path": model_path, "model": Model(model_path), "ports": ports, "points": {}}
            entry = corners[corner]
            if entry["path"] != model_path:
                raise Unreadable(f"corner {corner} given two models, {entry['path']} and {model_path}")
            if header["point"] in entry["points"]:
                raise Unreadable(f"corner {corner} given point {header['point']} twice")
            entry["points"][header["point"]] = (arcs_path, ports, conditions, block)
    except ValueError as error:
        stop("model_arcs", error)

    failures, arcs, timed, readings = [], 0, set(), set()
    for corner, entry in corners.items():
        model = entry["model"]
        found = compare_ports(corner, model, entry["ports"])
        keys = set()
        for point in POINTS:
            if point not in entry["points"]:
                found.append(f"{corner}: not timed at point {point}")
                continue
            arcs_path, ports, conditions, block = entry["points"][point]
            if ports != entry["ports"]:
                found.append(f"{corner} {point}: ports of {arcs_path} differ from those of the corner's other points")
            try:
                missed, extremes = compare(corner, point, model, ports, conditions, block)
            except ValueError as error:
                stop("model_arcs", error)
            found += missed
            for kind in KINDS:
                if kind not in extremes:
                    found.append(f"{corner} {point}: no {kind} arc in the block")
                    continue
                (least, low), (most, high) = extremes[kind]
                print(f"{corner} {point:7s} {kind:5s} pessimism {least:8.3f} to {most:8.3f} ps "
                      f"(least at {low[0]} {low[2]}, most at {high[0]} {high[2]})")
            keys |= set(block)
            timed.add(point)
            if POINTS[point] is None:
                slews = {value for (what, name), value in conditions.items() if what == "slew"}
                loads = {value for (what, name), value in conditions.items() if what == "load"}
                if len(slews) != 1 or len(loads) != 1:
                    found.append(f"{corner} {point}: {len(slews)} slews and {len(loads)} loads, not one of each")
                    continue
                readings.add(f"{slews.pop():g} ps and {loads.pop():g} fF")
        for line in found:
            print(f"FAIL {line}")
        failures += found
        arcs += len(keys)
    verdict = "PASS" if not failures else "FAIL"
    conditions = " and ".join(sorted(readings) + ["the ends of each table"])
    print(f"model_arcs {arcs} arcs at {len(timed)} points ({conditions}), {len(failures)} failed {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
