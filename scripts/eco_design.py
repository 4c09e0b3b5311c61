#!/usr/bin/env python3
# ECO design description
import json
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 4:
        print("usage: eco_design.py DESIGN_JSON PATCHED_RTL_DIR OUT_JSON", file=sys.stderr)
        return 1
    source, patched, out = sys.argv[1:]
    design = json.loads(Path(source).read_text())

    # Take every RTL file from the patched copy, bench files as they are
    missing = []
    moved = 0
    for key in ("files", "inc", "verilog"):
        names = design.get(key) or []
        for index, name in enumerate(names):
            if not name.startswith("rtl/"):
                continue
            copy = f"{patched}/{name[len('rtl/'):]}"
            if not Path(copy).exists():
                missing.append(copy)
            names[index] = copy
            moved += 1
    if missing:
        print(f"eco_design: missing from the patched copy: {' '.join(missing)}", file=sys.stderr)
        print("eco_design: FAIL", file=sys.stderr)
        return 1
    if moved == 0:
        print(f"eco_design: {source} names no file under rtl/", file=sys.stderr)
        print("eco_design: FAIL", file=sys.stderr)
        return 1

    # Write the description
    Path(out).parent.mkdir(parents=True, exist_ok=True)
    Path(out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_design: {out} takes {moved} RTL files from {patched}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
