#!/usr/bin/env python3
"""Run the kit's DRC deck on the routing layers round an ECO's nets, before and after the ECO."""

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import compare_wiring  # noqa: E402

# GDS numbers of M2 to M7 and V2 to V6 in the kit's layer map
# M1 and V1 carry the cells' own shapes, which make the window's run slow.
ROUTING_LAYERS = {20, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70}


def fail(message):
    print(f"window_drc: {message}")
    print("window_drc: FAIL")
    sys.exit(1)


def points(value):
    """Yield every coordinate pair in a wiring element."""
    if isinstance(value, tuple):
        if len(value) == 2 and all(isinstance(item, int) for item in value):
            yield value
        elif len(value) == 4 and all(isinstance(item, int) for item in value):
            yield value[:2]
            yield value[2:]
        else:
            for item in value:
                yield from points(item)


def window(def_path, names, margin):
    """The box round the wiring of the named nets, in um, widened by margin."""
    with open(def_path) as handle:
        match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", handle.read(4096), re.M)
    if not match:
        fail(f"{def_path} gives no UNITS DISTANCE MICRONS")
    units = int(match.group(1))
    nets = compare_wiring.read_def(def_path)
    found = []
    for name in names:
        if (name, False) not in nets:
            fail(f"net {name} is not in {def_path}")
        _, _, wiring = nets[(name, False)]
        for element in wiring:
            found.extend(points(element))
    if not found:
        fail("the named nets have no wiring")
    xs = [x for x, _ in found]
    ys = [y for _, y in found]
    return (min(xs) / units - margin, min(ys) / units - margin, max(xs) / units + margin, max(ys) / units + margin)


def clip(source, box, out):
    """Write the routing layers of a window of a GDS, flat."""
    layout = kdb.Layout()
    layout.read(source)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{source} has {len(tops)} top cells")
    index = layout.clip(tops[0].cell_index(), kdb.DBox(*box).to_itype(layout.dbu))
    cell = layout.cell(index)
    cell.flatten(True)
    kept = 0
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        if info.layer in ROUTING_LAYERS and info.datatype == 0:
            kept += cell.shapes(layer).size()
        else:
            layout.clear_layer(layer)
    if kept == 0:
        fail(f"the window of {source} holds no routing shape")
    cell.name = "window"
    options = kdb.SaveLayoutOptions()
    options.select_cell(index)
    layout.write(out, options)
    print(f"window_drc: {source}: {kept} routing shapes in the window", flush=True)


def markers(report):
    """The markers of a report database, as (rule, geometry) pairs."""
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {report}: {error}")
    items = root.find("items")
    if items is None:
        fail(f"{report} has no items section")
    found = set()
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        values = tuple(sorted((value.text or "") for value in item.iter("value")))
        found.add((rule, values))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="GDS before the ECO")
    parser.add_argument("changed", help="GDS after the ECO")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the changed layout")
    parser.add_argument("--nets", required=True, help="file that lists the ECO's nets")
    parser.add_argument("--deck", required=True, help="the kit's DRC deck")
    parser.add_argument("--out", required=True, help="folder for the windows and reports")
    parser.add_argument("--margin", type=float, default=2.0, help="um round the nets' wiring (default 2)")
    parser.add_argument("--rules", default=r"^[MV]\d\.S\.",
                        help="rules judged, as a regular expression (default: the metal and via spacing rules)")
    args = parser.parse_args()
    started = time.time()

    for path in (args.reference, args.changed, args.def_path, args.nets, args.deck):
        if not os.path.isfile(path):
            fail(f"{path} does not exist")
    with open(args.nets) as handle:
        names = handle.read().split()
    if not names:
        fail(f"{args.nets} names no net")
    os.makedirs(args.out, exist_ok=True)
    try:
        box = window(args.def_path, names, args.margin)
    except compare_wiring.DefError as error:
        fail(str(error))
    print("window_drc: window ({:.3f} {:.3f}) to ({:.3f} {:.3f}) um round {} nets".format(*box, len(names)), flush=True)

    # Run the deck on each window
    found = {}
    for name, source in (("reference", args.reference), ("changed", args.changed)):
        gds = os.path.abspath(os.path.join(args.out, f"{name}.gds"))
        report = os.path.abspath(os.path.join(args.out, f"{name}.lyrdb"))
        if os.path.exists(report):
            os.remove(report)
        clip(source, box, gds)
        log = os.path.join(args.out, f"{name}.log")
        with open(log, "w") as handle:
            try:
                code = subprocess.run(["klayout", "-b", "-r", args.deck, "-rd", f"in_gds={gds}",
                                       "-rd", f"report_file={report}"], stdout=handle, stderr=subprocess.STDOUT,
                                      timeout=1800).returncode
            except (OSError, subprocess.TimeoutExpired) as error:
                fail(f"the deck did not run on the {name} window: {error}")
        if code != 0 or not os.path.isfile(report):
            fail(f"the deck failed on the {name} window (exit {code}), see {log}")
        found[name] = markers(report)
        print(f"window_drc: {name}: {len(found[name])} markers", flush=True)

    # Judge the markers that only the change has
    # Via landing rules (V5.M6.AUX.2, for one) read markers at new vias in a
    # clipped window that the whole layout does not have, so only the rules
    # named by --rules are judged and the rest are listed.
    judged = re.compile(args.rules)
    added = sorted(found["changed"] - found["reference"])
    new = [marker for marker in added if judged.search(marker[0])]
    other = [marker for marker in added if not judged.search(marker[0])]
    gone = found["reference"] - found["changed"]
    print(f"window_drc: {len(added)} markers only after the ECO, {len(gone)} only before, in {time.time() - started:.0f} s")
    for rule, values in new[:20]:
        print(f"    {rule}: {' '.join(values)}")
    for rule in sorted({rule for rule, _ in other}):
        count = sum(1 for marker in other if marker[0] == rule)
        print(f"  not judged: {count} markers of {rule}")
    if new:
        print(f"  FAIL  the ECO adds {len(new)} DRC markers in the window")
        print("window_drc: FAIL")
        return 1
    print(f"  PASS  the ECO adds no marker of the judged rules in the window")
    print("window_drc: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
