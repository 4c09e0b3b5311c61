#!/usr/bin/env python3
# Layout picture from instance boxes
import re
import struct
import sys
import zlib

# Colour cells by the unit their name starts with
UNITS = [
    ("u_bank0", (31, 119, 180)),
    ("u_bank1", (44, 160, 44)),
    ("u_reqring", (255, 127, 14)),
    ("u_respring", (214, 39, 40)),
    ("u_client_port", (148, 103, 189)),
    ("u_maint", (140, 86, 75)),
    ("u_cfg", (227, 119, 194)),
    ("gen_link", (255, 127, 14)),
    ("gen_client", (148, 103, 189)),
]
MACRO = (90, 90, 90)
CELL = (200, 200, 200)
PIN = (220, 0, 0)
EDGE = (0, 0, 0)
SPARE = (0, 0, 0)
SPARE_PIXELS = 5


def colour(kind, name):
    """Fill colour of one box."""
    if kind == "macro":
        return MACRO
    if kind == "pin":
        return PIN
    for prefix, value in UNITS:
        if name.startswith(prefix):
            return value
    return CELL


def read(path):
    """The die and the boxes of one dump."""
    die, boxes = None, []
    with open(path) as handle:
        for line in handle:
            kind, x0, y0, x1, y1, name = line.rstrip("\n").split(",", 5)
            box = (float(x0), float(y0), float(x1), float(y1))
            if kind == "die":
                die = box
            else:
                boxes.append((kind, box, name))
    if die is None:
        sys.exit(f"layout_picture: {path} has no die line")
    return die, boxes


def write_png(path, width, height, pixels):
    """Write RGB rows as a PNG with the standard library alone."""
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    with open(path, "wb") as handle:
        handle.write(png)


def main():
    # Read OUT.png WIDTH IN.csv [IN.csv ...], drawing several inputs side by side
    out, width, inputs = sys.argv[1], int(sys.argv[2]), sys.argv[3:]
    designs = [read(path) for path in inputs]
    gap = 10.0
    span = sum(die[2] - die[0] for die, _ in designs) + gap * (len(designs) - 1)
    tall = max(die[3] - die[1] for die, _ in designs)
    scale = width / span
    height = int(tall * scale) + 1
    pixels = [bytearray(b"\xff" * (3 * width)) for _ in range(height)]

    # Fill each box, macros first so that cells and pins stay visible
    def fill(x0, y0, x1, y1, rgb):
        left, right = max(0, int(x0 * scale)), min(width - 1, max(int(x0 * scale), int(x1 * scale) - 1))
        top, bottom = max(0, height - 1 - int(y1 * scale)), min(height - 1, height - 1 - int(y0 * scale))
        for row in range(top, bottom + 1):
            pixels[row][3 * left:3 * (right + 1)] = bytes(rgb) * (right - left + 1)

    offset = 0.0
    for die, boxes in designs:
        dx, dy = offset - die[0], -die[1]
        for edge in ((die[0], die[1], die[2], die[1] + 1 / scale), (die[0], die[3] - 1 / scale, die[2], die[3]),
                     (die[0], die[1], die[0] + 1 / scale, die[3]), (die[2] - 1 / scale, die[1], die[2], die[3])):
            fill(edge[0] + dx, edge[1] + dy, edge[2] + dx, edge[3] + dy, EDGE)
        for rank in ("macro", "cell", "pin"):
            for kind, (x0, y0, x1, y1), name in boxes:
                if kind == rank:
                    fill(x0 + dx, y0 + dy, x1 + dx, y1 + dy, colour(kind, name))

        # Mark each spare cluster with a square, since its cells are too small to see
        clusters = {}
        for kind, (x0, y0, x1, y1), name in boxes:
            match = re.match(r"spare_(\d+)_", name)
            if kind == "cell" and match:
                old = clusters.get(match.group(1), (x0, y0, x1, y1))
                clusters[match.group(1)] = (min(old[0], x0), min(old[1], y0), max(old[2], x1), max(old[3], y1))
        half = SPARE_PIXELS / 2 / scale
        for x0, y0, x1, y1 in clusters.values():
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            fill(x - half + dx, y - half + dy, x + half + dx, y + half + dy, SPARE)
        print(f"layout_picture: {len(clusters)} spare clusters marked")
        offset += die[2] - die[0] + gap
    write_png(out, width, height, pixels)
    print(f"layout_picture: wrote {out} ({width} x {height})")


if __name__ == "__main__":
    main()
