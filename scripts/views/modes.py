#!/usr/bin/env python3
# Modes of a sign-off configuration
import sys
import tomllib
from pathlib import Path


def braced(word):
    """One Tcl word in braces, refusing a value that braces cannot hold."""
    text = str(word)
    if "{" in text or "}" in text or "\\" in text:
        sys.exit(f"modes.py: cannot pass {text!r} to Tcl")
    return "{" + text + "}"


def modes_of(path, parents=()):
    """Modes of a configuration and its includes, in the order that sign-off merges them: limits files first."""
    if Path(path).resolve() in parents:
        sys.exit(f"modes.py: {path} includes itself")
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    included = config.get("include", [])
    included = [included] if isinstance(included, str) else included
    ordered = [name for name in included if name.endswith(".limits.toml")]
    ordered += [name for name in included if not name.endswith(".limits.toml")]
    modes = []
    for name in ordered:
        modes += modes_of(name, (*parents, Path(path).resolve()))
    return modes + config.get("mode", [])


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: modes.py CONFIG (mode names) or modes.py CONFIG MODE (sdc and vars as a Tcl dict)")
    modes = modes_of(sys.argv[1])
    if not modes:
        sys.exit(f"modes.py: {sys.argv[1]} has no [[mode]] section")
    if len(sys.argv) == 2:
        print(" ".join(mode["name"] for mode in modes))
        return
    for mode in modes:
        if mode["name"] != sys.argv[2]:
            continue
        # A mode without files reads design.json's flow.sdc in sign-off, which no level here does
        if not mode.get("sdc"):
            sys.exit(f"modes.py: mode {sys.argv[2]} of {sys.argv[1]} names no SDC")
        files = " ".join(braced(name) for name in mode["sdc"])
        pairs = " ".join(f"{braced(name)} {braced(value)}" for name, value in mode.get("vars", {}).items())
        print(f"sdc {{{files}}} vars {{{pairs}}}")
        return
    sys.exit(f"modes.py: {sys.argv[1]} has no mode {sys.argv[2]}")


if __name__ == "__main__":
    main()
