#!/usr/bin/env python3
"""Compare the wiring of every net in two DEF files."""

import argparse
import sys
import time
from collections import Counter

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROUTING_STATUS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
SINGLE_VALUE = {"USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "PATTERN", "ORIGINAL", "ESTCAP",
                "VOLTAGE", "FIXEDBUMP", "FREQUENCY", "SHIELDNET", "XTALK"}
SPECIAL_MODIFIERS = {"SHAPE", "STYLE", "MASK"}


class DefError(Exception):
    pass


def section(lines, name, path):
    """Return the statements of a DEF section and the count that its header declares."""
    start = None
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == [name] and len(words) == 3 and words[2] == ";":
            start = number
            break
    if start is None:
        return None, []
    declared = int(lines[start].split()[1])
    body = []
    for line in lines[start + 1:]:
        if line.split()[:2] == ["END", name]:
            break
        body.append(line)
    else:
        raise DefError(f"{path}: section {name} has no END")
    text = " ".join(body)
    statements = [statement.split() for statement in text.split(";")]
    if statements and statements[-1]:
        raise DefError(f"{path}: section {name} ends inside a statement")
    statements = [words for words in statements if words]
    return declared, statements


def point(tokens, index, previous, path, net):
    """Read '( x y [ext] )' at index and return the point, its extension and the next index."""
    if tokens[index] != "(":
        raise DefError(f"{path}: net {net}: expected a point at '{' '.join(tokens[index:index + 4])}'")
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    if len(values) not in (2, 3):
        raise DefError(f"{path}: net {net}: malformed point {' '.join(tokens[index:end + 1])}")
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    extension = int(values[2]) if len(values) == 3 else None
    return (x, y), extension, end + 1


def wiring_elements(statement, special, vias, path, net):
    """Expand one routing statement into segments, vias and rectangles."""
    layer = statement[0]
    index = 1
    options = []
    if special:
        options.append(("width", statement[1]))
        index = 2
    while index < len(statement) and statement[index] != "(":
        word = statement[index]
        if special and word == "+" and statement[index + 1] in SPECIAL_MODIFIERS:
            options.append((statement[index + 1], statement[index + 2]))
            index += 3
        elif word == "TAPER":
            options.append(("TAPER", ""))
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            options.append((word, statement[index + 1]))
            index += 2
        else:
            raise DefError(f"{path}: net {net}: unknown routing word '{word}'")
    options = tuple(options)

    elements = []
    current, extension, index = point(statement, index, (0, 0), path, net)
    mask = None
    alone = True
    while index < len(statement):
        word = statement[index]
        if word == "(":
            following, next_extension, index = point(statement, index, current, path, net)
            ends = sorted([(current, extension), (following, next_extension)], key=lambda end: (end[0], end[1] or 0))
            elements.append(("segment", layer, options, mask, tuple(ends)))
            current, extension, mask, alone = following, next_extension, None, False
        elif word == "MASK":
            mask = statement[index + 1]
            index += 2
        elif word == "RECT":
            deltas = statement[index + 1:index + 7]
            if len(deltas) != 6 or deltas[0] != "(" or deltas[5] != ")":
                raise DefError(f"{path}: net {net}: malformed RECT")
            dx1, dy1, dx2, dy2 = (int(value) for value in deltas[1:5])
            box = (current[0] + dx1, current[1] + dy1, current[0] + dx2, current[1] + dy2)
            elements.append(("rect", layer, mask, box))
            mask, alone = None, False
            index += 7
        elif word == "VIRTUAL":
            following, _, index = point(statement, index + 1, current, path, net)
            elements.append(("virtual", layer, tuple(sorted([current, following]))))
            current, extension, alone = following, None, False
        elif word == "+" and special and index + 1 < len(statement) and statement[index + 1] in SPECIAL_MODIFIERS:
            options = options + ((statement[index + 1], statement[index + 2]),)
            index += 3
        else:
            name = word
            index += 1
            extra = []
            if index < len(statement) and statement[index] in ORIENTATIONS:
                extra.append(statement[index])
                index += 1
            if index < len(statement) and statement[index] == "DO":
                extra.extend(statement[index:index + 8])
                index += 8
            elements.append(("via", vias.get(name, name), mask, current, tuple(extra)))
            layer = f"{layer}>{name}"
            mask, alone = None, False
    if alone:
        elements.append(("point", layer, options, current, extension))
    return elements


def read_net(words, special, vias, path):
    """Return a net's name, its connections and a Counter of its wiring elements."""
    if words[0] != "-" or len(words) < 2:
        raise DefError(f"{path}: a net statement does not start with '- name': {' '.join(words[:6])}")
    name = words[1]
    connections = []
    index = 2
    while index < len(words) and words[index] == "(":
        end = words.index(")", index)
        connections.append(" ".join(words[index + 1:end]))
        index = end + 1
    attributes = []
    routing = []
    while index < len(words):
        if words[index] != "+":
            raise DefError(f"{path}: net {name}: unexpected '{words[index]}'")
        keyword = words[index + 1]
        index += 2
        if keyword in SINGLE_VALUE:
            attributes.append((keyword, words[index]))
            index += 1
        elif keyword == "PROPERTY":
            start = index
            while index < len(words) and words[index] != "+":
                index += 1
            attributes.append((keyword, " ".join(words[start:index])))
        elif keyword in ROUTING_STATUS:
            if keyword == "SHIELD":
                attributes.append(("SHIELD", words[index]))
                index += 1
            start = index
            while index < len(words):
                if words[index] == "+" and not (special and words[index + 1] in SPECIAL_MODIFIERS):
                    break
                index += 1
            statement = []
            for word in words[start:index]:
                if word == "NEW":
                    routing.append((keyword, statement))
                    statement = []
                else:
                    statement.append(word)
            routing.append((keyword, statement))
        elif special and keyword in ("RECT", "POLYGON", "VIA"):
            start = index
            while index < len(words) and words[index] != "+":
                index += 1
            routing.append((keyword, None, words[start:index]))
        else:
            raise DefError(f"{path}: net {name}: unknown keyword '+ {keyword}'")

    wiring = Counter()
    for entry in routing:
        status = entry[0]
        if len(entry) == 3:
            wiring[(status, tuple(entry[2]))] += 1
            continue
        if not entry[1]:
            raise DefError(f"{path}: net {name}: empty routing statement")
        for element in wiring_elements(entry[1], special, vias, path, name):
            wiring[(status,) + element] += 1
    return name, sorted(connections), attributes, wiring


def read_def(path):
    """Read the via definitions, nets and special nets of a DEF file."""
    print(f"compare_wiring: reading {path}", flush=True)
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise DefError(f"{path}: {error}")
    if not any(line.split() == ["END", "DESIGN"] for line in lines[-50:]):
        raise DefError(f"{path}: no END DESIGN line, the file is cut short")

    vias = {}
    declared, statements = section(lines, "VIAS", path)
    if declared is not None:
        if len(statements) != declared:
            raise DefError(f"{path}: VIAS declares {declared} vias and holds {len(statements)}")
        for words in statements:
            vias[words[1]] = "via:" + " ".join(words[2:])

    nets = {}
    for name, special in (("SPECIALNETS", True), ("NETS", False)):
        declared, statements = section(lines, name, path)
        if declared is None:
            if name == "NETS":
                raise DefError(f"{path}: no NETS section")
            continue
        if len(statements) != declared:
            raise DefError(f"{path}: {name} declares {declared} nets and holds {len(statements)}")
        for words in statements:
            net, connections, attributes, wiring = read_net(words, special, vias, path)
            key = (net, special)
            if key in nets:
                raise DefError(f"{path}: net {net} is listed twice in {name}")
            nets[key] = (connections, attributes, wiring)
    regular = sum(1 for _, special in nets if not special)
    print(f"compare_wiring: {path}: {regular} nets, {len(nets) - regular} special nets, {len(vias)} vias", flush=True)
    return nets


def describe(key):
    name, special = key
    return f"{name} (special)" if special else name


def main():
    parser = argparse.ArgumentParser(description="Compare the wiring of every net in two DEF files.")
    parser.add_argument("reference", help="DEF before the change")
    parser.add_argument("changed", help="DEF after the change")
    parser.add_argument("--allow", action="append", default=[], metavar="NET",
                        help="net whose wiring may differ (repeatable)")
    parser.add_argument("--allow-file", metavar="FILE", help="file of nets whose wiring may differ, one a line")
    parser.add_argument("--list", type=int, default=40, metavar="N", help="differing nets to print (default 40)")
    arguments = parser.parse_args()

    allowed = set(arguments.allow)
    try:
        if arguments.allow_file:
            with open(arguments.allow_file) as handle:
                allowed.update(line.strip() for line in handle if line.strip() and not line.startswith("#"))
        started = time.time()
        reference = read_def(arguments.reference)
        changed = read_def(arguments.changed)
    except (DefError, OSError, ValueError, IndexError) as error:
        print(f"  FAIL  cannot read the input: {error}")
        print("compare_wiring: FAIL")
        return 2

    # Compare net by net
    differing = []
    for key in sorted(set(reference) | set(changed)):
        before = reference.get(key)
        after = changed.get(key)
        if before is None or after is None:
            differing.append((key, "only in " + ("the changed DEF" if before is None else "the reference DEF"), ""))
            continue
        notes = []
        if before[1] != after[1]:
            notes.append("attributes differ")
        if before[0] != after[0]:
            notes.append("pins differ")
        if before[2] != after[2]:
            removed = sum((before[2] - after[2]).values())
            added = sum((after[2] - before[2]).values())
            layers = sorted({element[2] for element in (before[2] - after[2]) + (after[2] - before[2])
                             if element[1] in ("segment", "rect", "point")})
            differing.append((key, f"wiring differs, {removed} elements removed and {added} added",
                              ("on " + " ".join(layers) if layers else "") + (", " + ", ".join(notes) if notes else "")))
        elif "attributes differ" in notes:
            differing.append((key, "attributes differ", ", ".join(notes[1:])))

    outside = [entry for entry in differing if entry[0][0] not in allowed]
    print(f"compare_wiring: {len(set(reference) | set(changed))} nets compared in {time.time() - started:.0f} s, "
          f"{len(differing)} differ, {len(outside)} of them outside the {len(allowed)} allowed")
    for key, what, detail in differing[:arguments.list]:
        mark = "allowed" if key[0] in allowed else "NOT ALLOWED"
        print(f"    {describe(key):48s} {mark:12s} {what} {detail}".rstrip())
    if len(differing) > arguments.list:
        print(f"    ... and {len(differing) - arguments.list} more")
    unchanged = sorted(name for name in allowed if not any(key[0] == name for key, _, _ in differing))
    if unchanged:
        print(f"compare_wiring: allowed nets with unchanged wiring: {' '.join(unchanged)}")

    if outside:
        print(f"  FAIL  wiring differs on {len(outside)} nets outside the allowed list, "
              f"for example {describe(outside[0][0])}")
        print("compare_wiring: FAIL")
        return 1
    print("  PASS  every net outside the allowed list has the reference wiring")
    print("compare_wiring: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
