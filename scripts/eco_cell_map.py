#!/usr/bin/env python3
"""Picture of a placed DEF with the cells of a list drawn apart: die and
macros in outline, other standard cells in grey, the listed cells in red.
Written as a PNG without any imaging package."""
import argparse
import re
import struct
import zlib

BACKGROUND = (16, 16, 24)
OUTLINE = (230, 230, 230)
MACRO = (90, 150, 255)
CELL = (95, 95, 105)
LISTED = (255, 50, 40)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif master and words[:1] == ["SIZE"]:
                    sizes[master] = (float(words[1]), float(words[3]))
                elif words[:1] == ["END"] and len(words) > 1 and words[1] == master:
                    master = None
    return sizes


def read_def(path):
    units = None
    die = None
    cells = []
    with open(path) as source:
        inside = False
        for line in source:
            words = line.split()
            if words[:1] == ["UNITS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[:1] == ["COMPONENTS"]:
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                inside = False
            elif inside and words[:1] == ["-"]:
                found = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if found:
                    cells.append((words[1], words[2], int(found.group(1)), int(found.group(2)), found.group(3)))
    if units is None or die is None or not cells:
        raise SystemExit(f"{path}: no units, die area or placed components")
    return units, die, cells


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="source", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", required=True, help="cell names to draw in red, one a line")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per micron")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    sizes = read_sizes(options.lef)
    units, die, cells = read_def(options.source)
    with open(options.cells) as listing:
        listed = {line.strip() for line in listing if line.strip()}
    if not listed:
        raise SystemExit(f"{options.cells}: no cells")

    scale = options.scale / units
    width = int((die[2] - die[0]) * scale) + 1
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(x0, y0, x1, y1, colour, frame=False):
        left = max(0, int((x0 - die[0]) * scale))
        right = min(width - 1, int((x1 - die[0]) * scale))
        top = max(0, height - 1 - int((y1 - die[1]) * scale))
        bottom = min(height - 1, height - 1 - int((y0 - die[1]) * scale))
        for row in range(top, bottom + 1):
            for column in range(left, right + 1):
                if frame and top < row < bottom and left < column < right:
                    continue
                start = (row * width + column) * 3
                pixels[start:start + 3] = bytes(colour)

    row_height = min(size[1] for size in sizes.values()) * units
    drawn = 0
    macros = []
    for name, master, x, y, orient in cells:
        if master not in sizes:
            raise SystemExit(f"no LEF size for {master}")
        size_x, size_y = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        box = (x, y, x + int(size_x * units), y + int(size_y * units))
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        if size_y * units > 4 * row_height and name not in listed:
            macros.append(box)
            continue
        if name in listed:
            continue
        fill(*box, CELL)
    for box in macros:
        fill(*box, MACRO, frame=True)
    for name, master, x, y, orient in cells:
        if name in listed:
            size_x, size_y = sizes[master]
            fill(x, y, x + int(size_x * units), y + int(size_y * units), LISTED)
            drawn += 1
    fill(*die, OUTLINE, frame=True)
    if drawn != len(listed):
        raise SystemExit(f"{len(listed) - drawn} of the listed cells are not placed in {options.source}")
    write_png(options.out, width, height, pixels)
    print(f"{drawn} listed cells drawn on {width} x {height} pixels")


if __name__ == "__main__":
    main()
