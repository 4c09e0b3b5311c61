#!/usr/bin/env python3
# Stage stamps by content
"""Make each built stage look as fresh as its inputs' content says.

A fresh checkout gives every source a new date, so make alone would redo every stage. Each stage
records the SHA-256 of its inputs in TARGET.inputs when it is built (see `record`). Before make
reads the dates, this script sets every tracked source to one old date, then dates each recorded
target just after the latest of its inputs when their content is unchanged, and before them when any
input changed or is missing, so that make redoes exactly the changed stages.
"""
import hashlib
import os
import subprocess
import sys
import time
from pathlib import Path

BASE = 1577836800  # 2020-01-01, older than any build


def digest(path):
    """SHA-256 of a file, or None when it is missing."""
    sha = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                sha.update(block)
    except OSError:
        return None
    return sha.hexdigest()


def record(target, inputs):
    """Write TARGET.inputs: the build order stamp, then a line for each input."""
    root = Path(__file__).resolve().parent.parent
    lines = [f"built {time.time_ns()}"]
    for path in inputs:
        if Path(path).is_file():
            name = os.path.relpath(Path(path).resolve(), root) if Path(path).resolve().is_relative_to(root) else path
            lines.append(f"{digest(path)} {name}")
    Path(f"{target}.inputs").write_text("\n".join(lines) + "\n")


def restamp(root):
    """Date the tracked sources and every recorded target by content."""
    tracked = subprocess.run(["git", "ls-files", "-z"], cwd=root, capture_output=True, check=True).stdout
    for name in filter(None, tracked.decode().split("\0")):
        path = root / name
        if path.is_file() and not path.is_symlink():
            os.utime(path, (BASE, BASE))
    stamps = {}
    for stamp in (root / "build").rglob("*.inputs") if (root / "build").exists() else ():
        lines = stamp.read_text().splitlines()
        if not lines or not lines[0].startswith("built "):
            continue
        target = Path(str(stamp)[: -len(".inputs")])
        if target.exists():
            stamps[target.resolve()] = [line.split(" ", 1) for line in lines[1:]]

    # Date a fresh target one second after the latest of its inputs, so that
    # a stage rebuilt with the same content leaves the stages after it fresh
    dates = {}

    def date(target):
        if target not in dates:
            lines = stamps[target]
            unchanged = all(digest(root / name) == sha for sha, name in lines)
            if unchanged:
                inputs = [(root / name).resolve() for _, name in lines]
                dates[target] = 1 + max([BASE] + [date(path) for path in inputs if path in stamps])
            else:
                dates[target] = BASE - 1
        return dates[target]

    fresh = stale = 0
    for target in stamps:
        when = date(target)
        os.utime(target, (when, when))
        fresh += when >= BASE
        stale += when < BASE
    print(f"restamp: {fresh} stages unchanged, {stale} to redo", file=sys.stderr)


def check(target):
    """Exit 0 when TARGET and its record exist and every recorded input is unchanged."""
    root = Path(__file__).resolve().parent.parent
    stamp = Path(f"{target}.inputs")
    if not Path(target).exists() or not stamp.exists():
        print(f"restamp: {target} has no record", file=sys.stderr)
        return 1
    for line in stamp.read_text().splitlines()[1:]:
        sha, name = line.split(" ", 1)
        if digest(root / name) != sha:
            print(f"restamp: {target} is older than {name}", file=sys.stderr)
            return 1
    return 0


if __name__ == "__main__":
    if len(sys.argv) > 2 and sys.argv[1] == "record":
        record(sys.argv[2], sys.argv[3:])
    elif len(sys.argv) == 3 and sys.argv[1] == "check":
        sys.exit(check(sys.argv[2]))
    else:
        restamp(Path(__file__).resolve().parent.parent)
