#!/usr/bin/env python3
"""usage: model_arcs.py CORNER:LIBERTY:ARCS..."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from model_budget import interpolate, numbers, parse  # noqa: E402

# the block's figures are printed to 0.001 ps
TOLERANCE_PS = 0.001

KINDS = {"setup": "setup_rising", "hold": "hold_rising", "max": "rising_edge", "min": "rising_edge"}
TABLES = {"setup": ("rise_constraint", "fall_constraint"), "hold": ("rise_constraint", "fall_constraint"),
          "max": ("cell_rise", "cell_fall"), "min": ("cell_rise", "cell_fall")}


class Unreadable(Exception):
    pass


def read_block(path):
    header, ports, arcs = {}, {}, {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(str(error))
    if not lines or lines[-1] != "end":
        raise Unreadable(f"{path} is cut short")
    for number, line in enumerate(lines[:-1], 1):
        words = line.split()
        if len(words) == 2 and words[0] in ("corner", "slew", "load"):
            header[words[0]] = words[1]
        elif len(words) == 3 and words[0] == "port":
            ports[words[1]] = words[2]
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
    for word in ("corner", "slew", "load"):
        if word not in header:
            raise Unreadable(f"{path} names no {word}")
    return header, ports, arcs


class Model:
    def __init__(self, path, slew, load):
        try:
            library = parse(open(path).read())
        except (OSError, ValueError, IndexError) as error:
            raise Unreadable(f"{path} not read: {error}")
        if library.attributes.get("time_unit") != "1ps":
            raise Unreadable(f"{path}: time unit {library.attributes.get('time_unit')}, not 1ps")
        if library.attributes.get("capacitive_load_unit") != ["1", "fF"]:
            raise Unreadable(f"{path}: capacitance unit not 1 fF")
        cells = library.find("cell")
        if len(cells) != 1:
            raise Unreadable(f"{path} holds {len(cells)} cells, not one")
        self.templates = {group.args[0]: group for group in library.find("lu_table_template")}
        self.slew, self.load = slew, load
        self.pins = {}
        for group in cells[0].groups:
            if group.kind == "pin":
                self.pins[group.args[0]] = group
            elif group.kind == "bus":
                self.pins.update((pin.args[0], pin) for pin in group.find("pin"))
        self.supplies = {group.args[0]: group.attributes.get("pg_type") for group in cells[0].find("pg_pin")}

    # a table at the check's slew on every transition axis and at its load
    # beyond the pin's own capacitance
    def value(self, table, pin_load, what):
        rows = [numbers(row) for row in table.attributes.get("values", [])]
        if not rows:
            raise Unreadable(f"{what}: table without values")
        template = self.templates.get(table.args[0] if table.args else "")
        if template is None:
            raise Unreadable(f"{what}: template {table.args} not found")
        axes = []
        for number in (1, 2):
            variable = template.attributes.get(f"variable_{number}")
            if variable is None:
                break
            index = table.attributes.get(f"index_{number}", template.attributes.get(f"index_{number}"))
            if not isinstance(index, list):
                raise Unreadable(f"{what}: index_{number} not found")
            if variable.endswith("transition"):
                point = self.slew
            elif variable == "total_output_net_capacitance":
                point = self.load + pin_load
            else:
                raise Unreadable(f"{what}: variable {variable} not known")
            axes.append((numbers(index[0]), point))
        if len(axes) == 1 and len(rows) == 1 and len(rows[0]) == len(axes[0][0]):
            return interpolate(axes[0][0], rows[0], axes[0][1])
        if len(axes) == 2 and len(rows) == len(axes[0][0]) and all(len(row) == len(axes[1][0]) for row in rows):
            return interpolate(axes[0][0], [interpolate(axes[1][0], row, axes[1][1]) for row in rows], axes[0][1])
        raise Unreadable(f"{what}: table shape does not match its indices")

    # A timer takes the latest of several arcs for setup, hold and the latest
    # arrival, and the earliest for the earliest arrival.
    def arcs(self):
        found = {}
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
                        value = self.value(tables[0], pin_load, f"{name} {timing_type} {table_name}")
                        key = (name, kind, edge, timing.attributes.get("related_pin"))
                        if key in found:
                            value = min(value, found[key]) if kind == "min" else max(value, found[key])
                        found[key] = value
        return found


# how far the model lies on the safe side of the block
def pessimism(kind, model, block):
    return block - model if kind == "min" else model - block


def compare(corner, model_path, arcs_path):
    header, ports, block = read_block(arcs_path)
    if header["corner"] != corner:
        raise Unreadable(f"{arcs_path} holds corner {header['corner']}, not {corner}")
    model = Model(model_path, float(header["slew"]), float(header["load"]))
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

    arcs = model.arcs()
    extremes = {}
    for key in sorted(set(arcs) | set(block)):
        name, kind, edge, clock = key
        label = f"{corner} {name} {kind} {edge} against {clock}"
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
    return failures, extremes, len(block), header


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", metavar="CORNER:LIBERTY:ARCS")
    args = parser.parse_args()
    failures, compared, conditions = [], 0, set()
    for run in args.runs:
        try:
            corner, model_path, arcs_path = run.split(":")
            found, extremes, count, header = compare(corner, model_path, arcs_path)
        except (ValueError, Unreadable) as error:
            print(f"model_arcs: {error}")
            print("model_arcs FAIL (not compared)")
            return 1
        for line in found:
            print(f"FAIL {line}")
        for kind in KINDS:
            if kind not in extremes:
                failures.append(f"{corner}: no {kind} arc in the block")
                print(f"FAIL {failures[-1]}")
                continue
            (least, low), (most, high) = extremes[kind]
            print(f"{corner} {kind:5s} pessimism {least:8.3f} to {most:8.3f} ps "
                  f"(least at {low[0]} {low[2]}, most at {high[0]} {high[2]})")
        failures += found
        compared += count
        conditions.add(f"{header['slew']} ps and {header['load']} fF")
    verdict = "PASS" if not failures else "FAIL"
    print(f"model_arcs {compared} arcs at {', '.join(sorted(conditions))}, {len(failures)} failed {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
