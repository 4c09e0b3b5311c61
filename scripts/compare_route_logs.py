#!/usr/bin/env python3
"""Compare two detailed-route logs iteration by iteration."""

import re
import sys

ITERATION = re.compile(r"\[INFO DRT-0195\] Start (\d+)\w* (.+) iteration")
COMPLETE = re.compile(r"\[INFO DRT-0198\] Complete detail routing")
PROGRESS = re.compile(r"^\s*Completing (\d+)% with (\d+) violations")
VIOLATIONS = re.compile(r"\[INFO DRT-0199\]\s+Number of violations = (\d+)")
TOTALS = re.compile(r"^Total (wire length|wire length on LAYER \S+|number of vias)\b.*=\s*([\d.]+)")
TIMING = re.compile(r"(elapsed time|cpu time|memory)\s*=")


def read_log(path):
    """Return the router's iterations, each a list of figure lines, and its totals."""
    iterations = []
    totals = []
    table = False
    complete = False
    with open(path, errors="replace") as log:
        for line in log:
            line = line.rstrip("\n")
            start = ITERATION.search(line)
            if start:
                iterations.append([f"iteration {start.group(1)} ({start.group(2)})"])
                table = False
                continue
            if not iterations:
                continue
            if COMPLETE.search(line):
                complete = True
                table = False
                continue
            if TIMING.search(line):
                table = False
                continue
            progress = PROGRESS.match(line)
            if progress:
                iterations[-1].append(f"{progress.group(1)}%: {progress.group(2)} violations")
                continue
            violations = VIOLATIONS.search(line)
            if violations:
                iterations[-1].append(f"violations: {violations.group(1)}")
                table = True
                continue
            total = TOTALS.match(line)
            if total:
                (totals if complete else iterations[-1]).append(f"{total.group(1)}: {total.group(2)}")
                table = False
                continue
            if table and line.strip():
                iterations[-1].append(" ".join(line.split()))
    return iterations, totals


def main():
    if len(sys.argv) != 3:
        print("usage: compare_route_logs.py FIRST.log SECOND.log")
        return 2
    first_path, second_path = sys.argv[1:]
    first, first_totals = read_log(first_path)
    second, second_totals = read_log(second_path)
    for path, iterations, totals in ((first_path, first, first_totals), (second_path, second, second_totals)):
        print(f"compare_route_logs: {path}: {len(iterations)} iterations, {len(totals)} total lines")
        if not iterations or not totals:
            print(f"compare_route_logs: FAIL, {path} has no router iterations or no totals")
            return 2
    for index, (one, other) in enumerate(zip(first, second)):
        if one != other:
            print(f"compare_route_logs: the runs first differ in {one[0]} (iteration {index} of the log)")
            for line_one, line_other in zip(one, other):
                mark = "  " if line_one == line_other else "<>"
                print(f"  {mark} {line_one:<45} | {line_other}")
            for line in one[len(other):]:
                print(f"  <> {line:<45} |")
            for line in other[len(one):]:
                print(f"  <> {'':<45} | {line}")
            return 1
    if len(first) != len(second):
        print(f"compare_route_logs: the runs agree in their first {min(len(first), len(second))} iterations "
              f"and then stop at {len(first)} and {len(second)}")
        return 1
    if first_totals != second_totals:
        print("compare_route_logs: every iteration agrees, but the totals differ")
        for one, other in zip(first_totals, second_totals):
            print(f"  {'  ' if one == other else '<>'} {one:<45} | {other}")
        return 1
    print(f"compare_route_logs: the runs agree in all {len(first)} iterations and their totals")
    return 0


if __name__ == "__main__":
    sys.exit(main())
