#!/usr/bin/env python3
"""SRAM clock activity and power from a slice's sign-off, beside the workload's access count."""

import re
import sys

PERIOD_NS = 0.941


def main():
    if len(sys.argv) != 3:
        print("usage: sram_activity.py SIGNOFF_DIR COUNT_LOG")
        return 2
    signoff, count_log = sys.argv[1:]
    print(f"sram_activity: reading {signoff}/activity/activity.tcl, {signoff}/power/instances.tsv and {count_log}")

    # Read the clock pin's toggle rate of each macro from the sign-off's activity
    toggles = {}
    pattern = re.compile(r'set "::so::activity\((\S+)\.u_macro\.clk\)" \{(\S+) (\S+)\}')
    with open(f"{signoff}/activity/activity.tcl") as activity:
        for line in activity:
            match = pattern.match(line)
            if match:
                toggles[match.group(1).replace("\\", "")] = float(match.group(2))

    # Read each macro's power from the instance table
    power = {}
    with open(f"{signoff}/power/instances.tsv") as table:
        header = table.readline().rstrip("\n").split("\t")
        for line in table:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            if row.get("cell") == "fakeram_256x64":
                power[row["instance"].replace("\\", "")[:-len(".u_macro")]] = float(row["total_w"]) * 1e3

    # Read slice 0's access count
    accesses = {}
    count = re.compile(r"SRAM_ACCESS \S*\.u_slice0\.(\S+)\.u_access_count cycles (\d+) reads (\d+) writes (\d+)")
    with open(count_log) as log:
        for line in log:
            match = count.match(line.strip())
            if match:
                cycles, reads, writes = (int(match.group(i)) for i in (2, 3, 4))
                accesses[match.group(1)] = (reads + writes) / cycles

    names = sorted(toggles)
    if len(names) != 10 or set(names) != set(power) or set(names) != set(accesses):
        print(f"sram_activity: FAIL, found {len(toggles)} clock activities, {len(power)} macro powers "
              f"and {len(accesses)} counts, for ten macros")
        return 1
    print(f"{'macro':<28} {'clock toggles/ns':>16} {'pulses a cycle':>15} {'accesses a cycle':>17} {'power mW':>9}")
    for name in names:
        pulses = toggles[name] * PERIOD_NS * 1e-9 / 2
        print(f"{name:<28} {toggles[name] * 1e-9:>16.4f} {pulses:>15.4f} {accesses[name]:>17.4f} {power[name]:>9.3f}")
    total_pulses = sum(toggles[name] * PERIOD_NS * 1e-9 / 2 for name in names)
    print(f"{'all ten':<28} {'':>16} {total_pulses:>15.4f} {sum(accesses.values()):>17.4f} {sum(power.values()):>9.3f}")
    print("sram_activity: power is the instance table's, without the 1.5 mW that the sign-off adds to each macro")
    return 0


if __name__ == "__main__":
    sys.exit(main())
