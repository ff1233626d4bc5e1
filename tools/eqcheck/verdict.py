#!/usr/bin/env python3
import argparse
import json
import sys
from collections import defaultdict
from pathlib import Path

def bit_name(name, bits, index):
    return name if len(bits) == 1 else f"{name}[{index}]"


# compare points of the reference
# Outputs and the input pins of library cells (macros and clock gates) are
# the points of a job with free registers, named as the report names them.
def reference_points(module):
    points = defaultdict(list)
    readers = defaultdict(list)
    for port, value in module["ports"].items():
        if value["direction"] == "output":
            for index, bit in enumerate(value["bits"]):
                points[bit].append(bit_name(port, value["bits"], index))
    for name, cell in module["cells"].items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] != "input":
                continue
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    readers[bit].append(name)
                if not cell["type"].startswith("$"):
                    points[("pin", name, pin, index)].append(f"{name}.{bit_name(pin, bits, index)}")
    return points, readers


# every point that the register can reach, through logic and other registers
def fanout_points(module, points, readers, start):
    seen = set(start)
    queue = list(start)
    found = set()
    while queue:
        bit = queue.pop()
        found.update(points.get(bit, []))
        for name in readers[bit]:
            cell = module["cells"][name]
            if not cell["type"].startswith("$"):
                for pin, bits in cell["connections"].items():
                    if cell["port_directions"][pin] == "input":
                        for index, value in enumerate(bits):
                            if value == bit:
                                found.update(points[("pin", name, pin, index)])
                continue
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] != "output":
                    continue
                for value in bits:
                    if isinstance(value, int) and value not in seen:
                        seen.add(value)
                        queue.append(value)
    return found


def count_open(design):
    points = design["compare_points"]
    return (points["one_sided"] + points["agreed_open"] + points["open"] + points["broken"]
            + points["cell_mismatch"] + sum(points["skipped"].values()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("work")
    parser.add_argument("--status", type=int, required=True)
    parser.add_argument("--label", default="equiv")
    parser.add_argument("--follow", action="append", default=[])
    args = parser.parse_args()
    work = Path(args.work)
    problems = []
    proof = args.status == 0

    if args.status == 124:
        problems.append("the check timed out")
    elif args.status != 0:
        problems.append(f"the check ended with exit {args.status}")

    # reference and the points of each followed register
    follow = {name: None for name in args.follow}
    reference_total = None
    try:
        module = json.loads((work / "in/ref.json").read_text())["modules"]
        module = next(iter(module.values())) if len(module) == 1 else None
        if module is None:
            raise ValueError("the reference is not one flat module")
        points, readers = reference_points(module)
        reference_total = sum(len(names) for names in points.values())
        for name in follow:
            if name not in module["netnames"]:
                problems.append(f"{name} is not in the reference")
                continue
            follow[name] = fanout_points(module, points, readers, module["netnames"][name]["bits"])
            if not follow[name]:
                problems.append(f"{name} reaches no compare point")
    except (OSError, ValueError, KeyError, TypeError, StopIteration) as error:
        problems.append(f"no readable reference in {work / 'in/ref.json'}: {error}")

    # report
    try:
        report = json.loads((work / "report.json").read_text())
        golden, candidate = report["designs"]
        comparison = report["comparison"]
        total = golden["compare_points"]["collected"]
        compared = comparison["compare_points_compared"]
        print(f"report: {report['verdict']}, exit {report['exit_code']}, end {report['end']}, "
              f"{compared} of {total} compare points compared, solver {comparison['sat_result']}, "
              f"{report['resources']['wall_s']:.0f} s")
        if report["claim"]:
            print(f"claim: {report['claim']}")
        if report["why"]:
            print(f"why: {report['why']}")
        for reason in report["reasons"]:
            print(f"reason: {reason['code']}: {reason['detail']}")
        conditions = {
            "verdict EQUIVALENT": report["verdict"] == "EQUIVALENT",
            "exit code 0": report["exit_code"] == 0,
            "end pass": report["end"] == "pass",
            "a claim": bool(report["claim"]),
            "no reasons": not report["reasons"],
            "solver UNSAT": comparison["sat_result"] == "UNSAT",
            "no differences": comparison["differences_found"] == 0 and not comparison["differences"],
            "every point compared": compared == comparison["compare_points_comparable"] == total
                                    == golden["compare_points"]["common"],
            "no open, one-sided or skipped points": count_open(golden) == 0 and count_open(candidate) == 0,
        }
        missed = [name for name, held in conditions.items() if not held]
        if missed:
            proof = False
            problems.append(f"the report is no full proof, it lacks: {', '.join(missed)}")
        if reference_total is not None and reference_total != total:
            problems.append(f"the reference has {reference_total} compare points, the report {total}")
        differing = {entry["golden"] for entry in comparison["differences"]}
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        proof = False
        problems.append(f"no readable report in {work / 'report.json'}: {error}")
        total = reference_total if reference_total is not None else "?"
        differing = set()

    # verdict of each followed register
    # A run that is no full proof proves no point, as the checker keeps no
    # certificate of a part.
    proven = total if proof else 0
    unproven = "?" if total == "?" else total - proven
    verdicts = []
    for name, names in follow.items():
        if names:
            print(f"{name}: {len(names)} compare points: {', '.join(sorted(names))}")
        if names and names & differing:
            verdicts.append(f"{name} differs")
        elif names and proof and reference_total == total:
            verdicts.append(f"{name} proven")
        else:
            verdicts.append(f"{name} not proven")

    for problem in problems:
        print(f"problem: {problem}")
    result = "FAIL" if problems else "PASS"
    line = [f"{proven} of {total} compare points proven", f"{unproven} unproven"] + verdicts
    print(f"{args.label}: {', '.join(line)} {result}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
