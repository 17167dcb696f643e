#!/usr/bin/env python3
"""Draws a PNG of a layout's cells from two DEFs: macros in grey, the cells that both
DEFs hold dim, and the cells that only the second one holds (the ECO's) bright. With --mark
and no start DEF, the cells whose names begin with the prefix are the bright ones."""

import argparse
import re
import struct
import sys
import zlib

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
DIE = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PHYSICAL = ("fill", "decap", "tapvpwrvgnd", "diode")


def read_def(path):
    die = None
    cells = {}
    inside = False
    with open(path) as def_file:
        for line in def_file:
            if die is None:
                match = DIE.match(line)
                if match:
                    die = tuple(int(value) for value in match.groups())
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y = match.groups()
                    cells[name] = (master, int(x), int(y))
    if die is None or not cells:
        raise SystemExit(f"eco_picture: no die or no placed components in {path}")
    return die, cells


def macro_sizes(lef_paths):
    sizes = {}
    macro = None
    for path in lef_paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                  + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start")
    parser.add_argument("--mark", help="name prefix of the cells to mark, in place of a start DEF")
    parser.add_argument("--final", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs that give the macros' sizes")
    parser.add_argument("--width", type=int, default=720)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    if bool(arguments.start) == bool(arguments.mark):
        parser.error("give either --start or --mark")
    die, final = read_def(arguments.final)
    if arguments.mark:
        start = {name for name in final if not name.startswith(arguments.mark)}
    else:
        _, start = read_def(arguments.start)
    sizes = macro_sizes(arguments.lef)
    units = 1000.0
    x0, y0, x1, y1 = die
    scale = arguments.width / (x1 - x0)
    width = arguments.width
    height = int((y1 - y0) * scale) + 1
    pixels = bytearray(width * height * 3)

    def paint(x, y, colour):
        column = min(width - 1, max(0, int((x - x0) * scale)))
        row = min(height - 1, max(0, height - 1 - int((y - y0) * scale)))
        index = 3 * (row * width + column)
        pixels[index:index + 3] = bytes(colour)

    for x in range(width):
        for y in (0, height - 1):
            pixels[3 * (y * width + x):3 * (y * width + x) + 3] = b"\x80\x80\x80"
    added = 0
    for name, (master, x, y) in final.items():
        if master in sizes:
            size_x, size_y = sizes[master]
            for px in range(int(size_x * units * scale)):
                for py in range(int(size_y * units * scale)):
                    paint(x + px / scale, y + py / scale, (70, 70, 90))
    for name, (master, x, y) in final.items():
        if master in sizes or any(word in master for word in PHYSICAL):
            continue
        if name in start:
            paint(x, y, (60, 110, 60))
    for name, (master, x, y) in final.items():
        if master in sizes or any(word in master for word in PHYSICAL) or name in start:
            continue
        reach = (-1, 0, 1) if arguments.mark else (0,)
        for dx in reach:
            for dy in reach:
                paint(x + dx / scale, y + dy / scale, (255, 60, 60))
        added += 1
    write_png(arguments.out, width, height, pixels)
    print(f"eco_picture: {added} cells marked of {len(final)} components")
    return 0


if __name__ == "__main__":
    sys.exit(main())
