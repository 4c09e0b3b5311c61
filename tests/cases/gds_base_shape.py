#!/usr/bin/env python3
"""Faulty copies of a GDS for the layer comparison."""

import sys

import klayout.db as kdb


def main():
    source, added, truncated = sys.argv[1:4]

    # Add one gate (7/0) rectangle in the top cell, beside the configuration unit
    layout = kdb.Layout()
    layout.read(source)
    top = layout.top_cells()[0]
    gate = layout.layer(7, 0)
    box = kdb.DBox(130.0, 740.0, 130.02, 740.2)
    top.shapes(gate).insert(box)
    layout.write(added)
    print(f"gds_base_shape: added a 7/0 rectangle {box} to {top.name}")

    # Cut the file at half its length
    with open(source, "rb") as handle:
        data = handle.read()
    with open(truncated, "wb") as handle:
        handle.write(data[:len(data) // 2])
    print(f"gds_base_shape: cut the GDS at byte {len(data) // 2}")


if __name__ == "__main__":
    main()
