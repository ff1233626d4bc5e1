#!/usr/bin/env python3
"""usage: view_sdc.py MODE:REFERENCE:WRITTEN..."""

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from timing_files import Unreadable, report_lines, stop  # noqa: E402


def read_slacks(path):
    slacks = collections.defaultdict(list)
    for number, line in report_lines(path):
        words = line.split()
        if len(words) != 3 or words[0] not in ("setup", "hold"):
            raise Unreadable(f"{path}:{number}: line not understood: {line}")
        try:
            slacks[(words[0], words[1])].append(float(words[2]))
        except ValueError:
            raise Unreadable(f"{path}:{number}: slack not a number: {line}")
    return {key: sorted(values) for key, values in slacks.items()}


def compare(mode, reference_path, written_path):
    reference, written = read_slacks(reference_path), read_slacks(written_path)
    failures = []
    for key in sorted(set(reference) | set(written)):
        kind, endpoint = key
        before = ", ".join(f"{slack:.3f}" for slack in reference.get(key, []))
        after = ", ".join(f"{slack:.3f}" for slack in written.get(key, []))
        if key not in written:
            failures.append(f"{mode} {kind} {endpoint}: slack {before} ps from constraints/, no path with the written SDC")
        elif key not in reference:
            failures.append(f"{mode} {kind} {endpoint}: slack {after} ps with the written SDC, no path from constraints/")
        elif reference[key] != written[key]:
            failures.append(f"{mode} {kind} {endpoint}: slack {before} ps from constraints/, {after} ps with the written SDC")
    counts = collections.Counter(kind for kind, endpoint in reference)
    return failures, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", metavar="MODE:REFERENCE:WRITTEN")
    args = parser.parse_args()
    failures, summary = [], []
    for run in args.runs:
        try:
            mode, reference_path, written_path = run.split(":")
            found, counts = compare(mode, reference_path, written_path)
        except ValueError as error:
            stop("view_sdc", error)
        for line in found:
            print(f"FAIL {line}")
        if not counts["setup"] or not counts["hold"]:
            found.append(f"{mode}: no setup or no hold endpoint")
            print(f"FAIL {found[-1]}")
        print(f"{mode}: {counts['setup']} setup and {counts['hold']} hold endpoints, {len(found)} differences")
        failures += found
        summary.append(mode)
    verdict = "FAIL" if failures else "PASS"
    print(f"view_sdc {', '.join(summary)}: {len(failures)} differences {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
