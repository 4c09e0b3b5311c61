#!/usr/bin/env python3
"""A faulty copy of an ECO's GDS for the window DRC: two M3 squares whose corners stand 10 nm apart."""

import sys

import klayout.db as kdb


def main():
    source, out, x, y = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])

    # Put the squares at the point given, inside the ECO's window
    layout = kdb.Layout()
    layout.read(source)
    top = layout.top_cells()[0]
    metal3 = layout.layer(30, 0)
    first = kdb.DBox(x - 0.1, y - 0.1, x, y)
    second = kdb.DBox(x + 0.007, y + 0.007, x + 0.107, y + 0.107)
    top.shapes(metal3).insert(first)
    top.shapes(metal3).insert(second)
    layout.write(out)
    print(f"gds_corner_shapes: added M3 squares {first} and {second} to {top.name}")


if __name__ == "__main__":
    main()
