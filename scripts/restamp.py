#!/usr/bin/env python3
# Stage stamps by content
"""Make each built stage look as fresh as its inputs' content says.

A fresh checkout gives every source a new date, so make alone would redo every stage. Each stage
records the SHA-256 of its inputs in TARGET.inputs when it is built (see `record`). Before make
reads the dates, this script sets every tracked source to one old date, then dates each recorded
target just after it, in the order the stages were built, when its inputs are unchanged, and before
it when any input changed or is missing, so that make redoes exactly the changed stages.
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
    stamps = []
    for stamp in (root / "build").rglob("*.inputs") if (root / "build").exists() else ():
        lines = stamp.read_text().splitlines()
        if not lines or not lines[0].startswith("built "):
            continue
        stamps.append((int(lines[0].split()[1]), stamp, lines[1:]))
    fresh = stale = 0
    for order, (_, stamp, lines) in enumerate(sorted(stamps), start=1):
        target = Path(str(stamp)[: -len(".inputs")])
        if not target.exists():
            continue
        unchanged = all(digest(root / line.split(" ", 1)[1]) == line.split(" ", 1)[0] for line in lines)
        when = BASE + order if unchanged else BASE - 1
        os.utime(target, (when, when))
        fresh += unchanged
        stale += not unchanged
    print(f"restamp: {fresh} stages unchanged, {stale} to redo", file=sys.stderr)


if __name__ == "__main__":
    if len(sys.argv) > 2 and sys.argv[1] == "record":
        record(sys.argv[2], sys.argv[3:])
    else:
        restamp(Path(__file__).resolve().parent.parent)
