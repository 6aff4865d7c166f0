#!/usr/bin/env python3
"""PNG of the wires that an ECO added or removed, over the die's blocks, from two DEFs of one top.

Added wires are drawn by layer (met1 red, met2 green, met3 blue), removed ones grey, the die's outline dark
and the spare cells on a changed net as yellow squares.
"""
import argparse
import re
import struct
import zlib

import changes

COLOURS = {"met1": (220, 40, 40), "met2": (40, 170, 40), "met3": (50, 90, 230), "met4": (200, 0, 200),
           "met5": (0, 200, 200)}
GREY = (150, 150, 150)
OUTLINE = (90, 90, 90)
SPARE = (240, 200, 0)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    start_lines = open(args.start).read().split("\n")
    final_lines = open(args.final).read().split("\n")

    die = next(line for line in final_lines if line.startswith("DIEAREA"))
    numbers = [int(value) for value in re.findall(r"-?\d+", die)]
    x0, y0, x1, y1 = min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2])
    scale = args.width / (x1 - x0)
    width = args.width
    height = int((y1 - y0) * scale) + 1
    pixels = bytearray([255] * (width * height * 3))

    def plot(x, y, colour, size=1):
        px = int((x - x0) * scale)
        py = height - 1 - int((y - y0) * scale)
        for dx in range(-size + 1, size):
            for dy in range(-size + 1, size):
                if 0 <= px + dx < width and 0 <= py + dy < height:
                    at = ((py + dy) * width + px + dx) * 3
                    pixels[at:at + 3] = bytes(colour)

    def line(xa, ya, xb, yb, colour, size=1):
        steps = int(max(abs(xb - xa), abs(yb - ya)) * scale) + 1
        for step in range(steps + 1):
            plot(xa + (xb - xa) * step / steps, ya + (yb - ya) * step / steps, colour, size)

    components = changes.section(final_lines, "COMPONENTS")
    start_nets = changes.section(start_lines, "NETS")
    final_nets = changes.section(final_lines, "NETS")
    taken = set()
    for name, entry in final_nets.items():
        before = start_nets.get(name)
        if before == entry:
            continue
        _, gained = changes.shapes(entry)
        lost = changes.shapes(before)[1] if before else {}
        for (layer, words), _ in list(gained.items()):
            if (layer, words) in lost:
                continue
            draw_statement(words, COLOURS.get(layer), line)
        for (layer, words), _ in list(lost.items()):
            if (layer, words) not in gained:
                draw_statement(words, GREY, line)
        if name.endswith("_tie_lo"):
            continue
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", " ".join(entry).split("+")[0]):
            if inst.startswith("spare"):
                taken.add(inst)
    for inst in taken:
        found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", " ".join(components[inst]))
        if found:
            plot(int(found.group(1)), int(found.group(2)), SPARE, 3)

    # Die outline
    for xa, ya, xb, yb in ((x0, y0, x1, y0), (x1, y0, x1, y1), (x1, y1, x0, y1), (x0, y1, x0, y0)):
        line(xa, ya, xb, yb, OUTLINE, 2)
    write_png(args.output, width, height, pixels)
    print(f"picture: {len(taken)} spare cells taken, {width} x {height} pixels")


def draw_statement(words, colour, line):
    if colour is None:
        return
    parts = words.split()
    if "RECT" in parts:
        return
    points = []
    x = y = None
    index = 1
    while index < len(parts):
        if parts[index] == "(" and index + 3 < len(parts) and parts[index + 3] == ")":
            px, py = parts[index + 1], parts[index + 2]
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            points.append((x, y))
            index += 4
        else:
            index += 1
    for (xa, ya), (xb, yb) in zip(points, points[1:]):
        line(xa, ya, xb, yb, colour, 2)


if __name__ == "__main__":
    main()
