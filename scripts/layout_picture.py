#!/usr/bin/env python3
"""Layout picture"""

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

# Unit colours, by top-level instance
UNITS = [
    ("u_hunt", (230, 80, 60)),
    ("u_synd", (70, 140, 230)),
    ("u_hold", (240, 200, 60)),
    ("u_tap", (80, 200, 120)),
    ("u_snap", (180, 110, 220)),
    ("u_align", (250, 140, 200)),
    ("u_rx", (255, 160, 40)),
    ("u_cfg", (150, 150, 150)),
    ("u_req_fifo", (150, 150, 150)),
    ("u_rsp_fifo", (150, 150, 150)),
]
OTHER = (110, 110, 110)
MACRO = (60, 60, 70)
EDGE = (200, 200, 200)
SPARE = (255, 0, 255)
USED_SPARE = (160, 255, 0)


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    block = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    for name, master, x, y, orient in re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", block):
        cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    if not cells:
        sys.exit(f"FAIL no placed components in {path}")
    return die, cells


def used_spares(path, cells):
    names = {name for name, *_ in cells}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != ["spare", "change_list", "line"]:
            sys.exit(f"FAIL {path}: unexpected header {header}")
        used = {line.split("\t")[0] for line in file if line.strip()}
    unknown = sorted(used - names)
    if unknown:
        sys.exit(f"FAIL {path}: spares not in the DEF: {', '.join(unknown[:5])}")
    return used


def colour(name):
    for prefix, rgb in UNITS:
        if name.startswith(prefix + ".") or name.startswith(prefix + "/"):
            return rgb
    return OTHER


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--congestion", help="the global router's congestion report, drawn as white squares")
    parser.add_argument("--used", help="the spares that the ECO used, one a row after a header; without it no spare is used")
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    die, cells = read_def(args.def_file)
    used = used_spares(args.used, cells) if args.used else set()
    scale = args.width / (die[2] - die[0])
    width, height = args.width, int((die[3] - die[1]) * scale) + 1
    pixels = bytearray(width * height * 3)

    # Draw one box in die coordinates
    def box(x0, y0, x1, y1, rgb):
        left, right = int((x0 - die[0]) * scale), int((x1 - die[0]) * scale)
        top, bottom = int((die[3] - y1) * scale), int((die[3] - y0) * scale)
        for row in range(max(top, 0), min(bottom + 1, height)):
            for col in range(max(left, 0), min(right + 1, width)):
                at = (row * width + col) * 3
                pixels[at:at + 3] = bytes(rgb)

    # Paint memories, then standard cells by unit
    placed = 0
    for name, master, x, y, orient in cells:
        if master.startswith("fakeram"):
            w, h = sizes[master]
            box(x, y, x + w, y + h, MACRO)
    for name, master, x, y, orient in cells:
        if master.startswith("fakeram") or master.startswith("TAP") or "FILLER" in master or "DECAP" in master:
            continue
        w, h = sizes.get(master, (0.2, 0.27))
        box(x, y, x + w, y + h, colour(name))
        placed += 1

    # Mark clock gates, enlarged: memory gates in cyan, the others in white
    gates = {"memory": 0, "register": 0}
    for name, master, x, y, orient in cells:
        if not master.startswith("ICG"):
            continue
        kind = "memory" if master.startswith("ICGx8DC") else "register"
        half = 2.5 if kind == "memory" else 1.2
        box(x - half, y - half, x + half, y + half, (0, 230, 230) if kind == "memory" else (255, 255, 255))
        gates[kind] += 1
    print(f"layout picture: {gates['memory']} memory clock gates (cyan), {gates['register']} other clock gates (white)")

    # Mark spare cells, enlarged: unused ones in magenta, used ones in lime on top
    spares = {"unused": 0, "used": 0}
    for kind, half, rgb in (("unused", 0.4, SPARE), ("used", 1.0, USED_SPARE)):
        for name, master, x, y, orient in cells:
            if not name.startswith("spare_") or (name in used) != (kind == "used"):
                continue
            w, h = sizes.get(master, (0.2, 0.27))
            box(x - half, y - half, x + w + half, y + h + half, rgb)
            spares[kind] += 1
    print(f"layout picture: {spares['unused']} unused spare cells (magenta), {spares['used']} used (lime)")

    # Mark congested gcells, enlarged so that one gcell shows
    marks = 0
    if args.congestion:
        for x0, y0, x1, y1 in re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", Path(args.congestion).read_text()):
            cx, cy = (float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2
            box(cx - 2, cy - 2, cx + 2, cy + 2, (255, 255, 255))
            marks += 1
        print(f"layout picture: {marks} congested gcells marked")

    # Outline the die
    box(die[0], die[1], die[2], die[1] + 1 / scale, EDGE)
    box(die[0], die[3] - 1 / scale, die[2], die[3], EDGE)
    box(die[0], die[1], die[0] + 1 / scale, die[3], EDGE)
    box(die[2] - 1 / scale, die[1], die[2], die[3], EDGE)

    write_png(args.png, width, height, pixels)
    print(f"layout picture: {placed} cells, {width} x {height} pixels, {args.png}")


if __name__ == "__main__":
    main()
