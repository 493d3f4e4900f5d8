#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# repeater_map.py : two routed tops' repeaters side by side
# ----------------------------------------------------------------------------

import argparse
import os
import pathlib
import struct
import subprocess
import sys
import tempfile
import zlib

WIDTH, HEIGHT, GAP = 420, 338, 12
# Partitions blue, top repeaters yellow, hold cells red, rebuffers magenta
COLOURS = {"partition": (60, 90, 130), "wire": (250, 210, 40), "hold": (230, 60, 60),
           "rebuffer": (230, 60, 230), "other": (230, 230, 230)}
SCRIPT = pathlib.Path(__file__).resolve().with_suffix(".tcl")


def cells_of(odb, scratch):
    out = pathlib.Path(scratch) / (pathlib.Path(odb).stem + f".{abs(hash(str(odb)))}.txt")
    done = subprocess.run(["openroad", "-no_init", "-exit", str(SCRIPT)], capture_output=True, text=True,
                          env={**os.environ, "MAP_ODB": str(odb), "MAP_OUT": str(out)}, timeout=900)
    if done.returncode != 0 or not out.exists():
        raise SystemExit(f"repeater_map: openroad failed on {odb}: {done.stderr.strip()[-300:]}")
    rows = [line.split() for line in out.read_text().splitlines()]
    if not rows or rows[0][0] != "die":
        raise SystemExit(f"repeater_map: no die area read from {odb}")
    return [int(value) for value in rows[0][1:]], [(row[0], *map(int, row[1:])) for row in rows[1:]]


def draw(image, die, cells, left):
    scale_x, scale_y = (WIDTH - 1) / die[2], (HEIGHT - 1) / die[3]
    for kind, x0, y0, x1, y1 in sorted(cells, key=lambda cell: cell[0] != "partition"):
        colour = COLOURS[kind]
        if kind == "partition":
            for y in range(int(y0 * scale_y), int(y1 * scale_y) + 1):
                for x in range(int(x0 * scale_x), int(x1 * scale_x) + 1):
                    image[HEIGHT - 1 - y][left + x] = colour
            continue
        x, y = int((x0 + x1) / 2 * scale_x), int((y0 + y1) / 2 * scale_y)
        for dy in (0, 1):
            for dx in (0, 1):
                if 0 <= y + dy < HEIGHT and 0 <= x + dx < WIDTH:
                    image[HEIGHT - 1 - y - dy][left + x + dx] = colour


def write_png(path, image):
    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xffffffff)

    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in image)
    header = struct.pack(">IIBBBBB", len(image[0]), len(image), 8, 2, 0, 0, 0)
    pathlib.Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                                   + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main(argv=None):
    parser = argparse.ArgumentParser(description="repeater map of two routed tops, left and right")
    parser.add_argument("left", help="routed top database")
    parser.add_argument("right", help="routed top database")
    parser.add_argument("--out", required=True, help="PNG to write")
    args = parser.parse_args(argv)
    image = [[(0, 0, 0)] * (2 * WIDTH + GAP) for _ in range(HEIGHT)]
    for row in image:
        row[WIDTH:WIDTH + GAP] = [(128, 128, 128)] * GAP
    with tempfile.TemporaryDirectory() as scratch:
        for left, odb in ((0, args.left), (WIDTH + GAP, args.right)):
            die, cells = cells_of(odb, scratch)
            draw(image, die, cells, left)
    write_png(args.out, image)
    return 0


if __name__ == "__main__":
    sys.exit(main())
