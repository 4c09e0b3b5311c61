#!/usr/bin/env python3
"""Faulty copies of a routed DEF for the wiring comparison."""

import re
import sys


def main():
    source, moved, truncated = sys.argv[1:4]
    with open(source) as handle:
        lines = handle.readlines()

    # Shift the first M3 segment of a clock leaf net by one M3 track (36 nm)
    # A clock leaf is the kind of held net that the ECO must never move.
    segment = re.compile(r"^(\s+NEW M3 \( )(\d+)( \d+ \) \( \* \d+ \)\s*)$")
    net = None
    for number, line in enumerate(lines):
        if line.startswith("    - "):
            net = line.split()[1]
        found = segment.match(line)
        if net and net.startswith("clknet_leaf") and found:
            lines[number] = f"{found.group(1)}{int(found.group(2)) + 36}{found.group(3)}"
            print(f"wiring_moved: shifted an M3 segment of {net} by 36 nm at line {number + 1}")
            break
    else:
        sys.exit("wiring_moved: no M3 segment of a clock leaf net found")
    with open(moved, "w") as handle:
        handle.writelines(lines)

    # Cut the file in the middle of its NETS section
    start = next(number for number, line in enumerate(lines) if line.startswith("NETS "))
    with open(truncated, "w") as handle:
        handle.writelines(lines[:start + (len(lines) - start) // 2])
    print(f"wiring_moved: cut the DEF at line {start + (len(lines) - start) // 2}")


if __name__ == "__main__":
    main()
