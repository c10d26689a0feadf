# ============================================================================
# layout_picture.py
# Overview picture of a placed or routed level, drawn from its DEF
# ============================================================================

# Run as: python3 scripts/layout_picture.py --def TOP_DEF --lef LEF ...
#   [--part-def PART_DEF --part-master MASTER] --out PNG [--width PIXELS]
#   [--base-def TOP_DEF --part-base-def PART_DEF]
#
# The picture leaves out wires and the supply grid, so that the level's
# parts can be told apart:
#   - standard cells of the level in green, brighter where denser,
#   - standard cells inside each hardened partition in amber, drawn from
#     the partition's own DEF and placed by the instance's orientation,
#   - partition outlines in orange,
#   - SRAM macros (LEF class BLOCK, other than the partition) in blue,
#   - with --base-def, the cells that an ECO added (named in the DEF and
#     not in the base) as magenta squares, at every partition instance for
#     those of --part-base-def.
# Tap, fill and decap cells are left out. Only numpy and the standard
# library are used; the PNG is written by hand.
#
# Exits with status 1 when an input can't be read or holds no cells.

import argparse
import re
import struct
import sys
import zlib

import numpy as np

BACKGROUND = (18, 18, 22)
TOP_CELLS = (70, 200, 90)
PART_CELLS = (235, 170, 40)
PART_EDGE = (255, 110, 20)
MACRO_FILL = (60, 110, 200)
MACRO_EDGE = (170, 200, 255)
ADDED = (255, 40, 220)
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_lefs(paths):
    """Size and class of every macro in the LEF files, in um."""
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            if not size:
                raise ValueError(f"{path}: macro {name} has no SIZE")
            masters[name] = (float(size.group(1)), float(size.group(2)),
                             kind.group(1) if kind else "CORE")
    return masters


def read_def(path):
    """Die area and placed components of a DEF, in um."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
    if not (units and die and section):
        raise ValueError(f"{path}: no UNITS, DIEAREA or COMPONENTS")
    scale = float(units.group(1))
    box = tuple(int(v) / scale for v in die.groups())
    parts = []
    for entry in section.group(2).split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        head = entry.split()
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        if not place:
            continue
        parts.append((head[1], head[2], int(place.group(1)) / scale,
                      int(place.group(2)) / scale, place.group(3)))
    declared = int(section.group(1))
    if declared != len([e for e in section.group(2).split(";") if e.strip().startswith("-")]):
        raise ValueError(f"{path}: COMPONENTS count does not match its entries")
    return box, parts


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def footprint(master, orient):
    width, height, _ = master
    return (height, width) if orient in ("W", "E", "FW", "FE") else (width, height)


def inner_transform(x0, y0, width, height, orient):
    """Map a box inside a partition (its own origin) into the level."""
    def place(x, y, w, h):
        if orient == "N":
            return x0 + x, y0 + y
        if orient == "FN":
            return x0 + width - x - w, y0 + y
        if orient == "S":
            return x0 + width - x - w, y0 + height - y - h
        if orient == "FS":
            return x0 + x, y0 + height - y - h
        raise ValueError(f"partition orientation {orient} is not drawn")
    return place


class Canvas:
    def __init__(self, box, width):
        self.x0, self.y0, x1, y1 = box
        self.scale = width / (x1 - self.x0)
        self.width = width
        self.height = int(round((y1 - self.y0) * self.scale))
        self.cover = {key: np.zeros((self.height, self.width)) for key in ("top", "part")}
        self.image = np.zeros((self.height, self.width, 3))
        self.image[:, :] = BACKGROUND

    def span(self, x, y, w, h):
        c0 = (x - self.x0) * self.scale
        c1 = (x + w - self.x0) * self.scale
        r0 = self.height - (y + h - self.y0) * self.scale
        r1 = self.height - (y - self.y0) * self.scale
        return c0, r0, c1, r1

    def add_cell(self, layer, x, y, w, h):
        """Cell area into the pixel under the cell's centre."""
        c0, r0, c1, r1 = self.span(x, y, w, h)
        col = min(max(int((c0 + c1) / 2), 0), self.width - 1)
        row = min(max(int((r0 + r1) / 2), 0), self.height - 1)
        self.cover[layer][row, col] += w * h * self.scale * self.scale

    def fill(self, x, y, w, h, color, edge=None):
        c0, r0, c1, r1 = (int(round(v)) for v in self.span(x, y, w, h))
        c0, r0 = max(c0, 0), max(r0, 0)
        c1, r1 = min(c1, self.width), min(r1, self.height)
        if color is not None:
            self.image[r0:r1, c0:c1] = color
        if edge is not None:
            self.image[r0:r1, c0:min(c0 + 1, c1)] = edge
            self.image[r0:r1, max(c1 - 1, c0):c1] = edge
            self.image[r0:min(r0 + 1, r1), c0:c1] = edge
            self.image[max(r1 - 1, r0):r1, c0:c1] = edge

    def mark(self, x, y, w, h, color, size=5):
        """A square of a few pixels round the cell's centre, seen at any scale."""
        c0, r0, c1, r1 = self.span(x, y, w, h)
        col = min(max(int((c0 + c1) / 2), 0), self.width - 1)
        row = min(max(int((r0 + r1) / 2), 0), self.height - 1)
        half = size // 2
        self.image[max(row - half, 0):row + half + 1, max(col - half, 0):col + half + 1] = color

    def shade(self, radius=2):
        """Coverage averaged over a square of 2 * radius + 1 pixels."""
        for layer, color in (("top", TOP_CELLS), ("part", PART_CELLS)):
            padded = np.pad(self.cover[layer], radius)
            sums = padded.cumsum(0).cumsum(1)
            sums = np.pad(sums, ((1, 0), (1, 0)))
            size = 2 * radius + 1
            mean = (sums[size:, size:] - sums[:-size, size:] - sums[size:, :-size]
                    + sums[:-size, :-size]) / (size * size)
            density = np.clip(mean, 0.0, 1.0)[:, :, None]
            tint = np.array(color) * (0.25 + 0.75 * density)
            self.image = np.where(density > 0.02, tint, self.image)

    def write_png(self, path):
        pixels = np.clip(self.image, 0, 255).astype(np.uint8)
        raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(self.height))

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            handle.write(chunk(b"IEND", b""))


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

def draw(args):
    masters = read_lefs(args.lef)
    box, comps = read_def(args.def_file)
    canvas = Canvas(box, args.width)
    inner = read_def(args.part_def)[1] if args.part_def else []
    counts = {"top cells": 0, "partition cells": 0, "macros": 0, "partitions": 0}
    blocks = []

    # Cells added by an ECO, found by name against the base layout
    added = {"top": set(), "part": set()}
    marks = []
    for layer, base, now in (("top", args.base_def, comps), ("part", args.part_base_def, inner)):
        if base:
            before = {entry[0] for entry in read_def(base)[1]}
            added[layer] = {entry[0] for entry in now
                            if entry[0] not in before and not entry[1].startswith(PHYSICAL)}
            if not added[layer]:
                raise ValueError(f"no cell of {layer} is new against {base}")
            counts[f"added {layer} cells"] = len(added[layer])

    def cell(layer, name, master, x, y, orient, place=None):
        if master not in masters:
            raise ValueError(f"no LEF for {name} ({master})")
        w, h = footprint(masters[master], orient)
        if place is not None:
            x, y = place(x, y, w, h)
        if masters[master][2] == "BLOCK":
            blocks.append((x, y, w, h))
            counts["macros"] += 1
        elif not master.startswith(PHYSICAL):
            canvas.add_cell(layer, x, y, w, h)
            counts["top cells" if layer == "top" else "partition cells"] += 1
            if name in added[layer]:
                marks.append((x, y, w, h))

    partitions = []
    for name, master, x, y, orient in comps:
        if master == args.part_master:
            w, h = footprint(masters[master], orient)
            partitions.append((x, y, w, h))
            counts["partitions"] += 1
            place = inner_transform(x, y, w, h, orient)
            for iname, imaster, ix, iy, iorient in inner:
                cell("part", iname, imaster, ix, iy, iorient, place)
        else:
            cell("top", name, master, x, y, orient)

    if counts["top cells"] + counts["partition cells"] == 0:
        raise ValueError("no standard cells found")
    if args.part_master and not partitions:
        raise ValueError(f"no instance of {args.part_master} in {args.def_file}")
    canvas.shade()
    for x, y, w, h in blocks:
        canvas.fill(x, y, w, h, MACRO_FILL, MACRO_EDGE)
    for x, y, w, h in partitions:
        canvas.fill(x, y, w, h, None, PART_EDGE)
    for x, y, w, h in marks:
        canvas.mark(x, y, w, h, ADDED)
    canvas.write_png(args.out)
    print("layout_picture: " + ", ".join(f"{v} {k}" for k, v in counts.items())
          + f", {canvas.width} x {canvas.height} pixels, {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--part-def")
    parser.add_argument("--part-master")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=640)
    parser.add_argument("--base-def")
    parser.add_argument("--part-base-def")
    args = parser.parse_args()
    if bool(args.part_def) != bool(args.part_master):
        parser.error("--part-def and --part-master go together")
    if args.part_base_def and not args.part_def:
        parser.error("--part-base-def needs --part-def")
    try:
        draw(args)
    except (OSError, ValueError) as error:
        print(f"layout_picture: FAIL {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
