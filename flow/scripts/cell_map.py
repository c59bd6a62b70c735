# Cell map picture

import argparse
import os
import struct
import zlib

import klayout.db as kdb
import numpy as np

# Unit colours
# Tiles stacked in one column (0 and 4, 1 and 5, ...) get far-apart hues.
TILE_COLOURS = ["#4363d8", "#3cb44b", "#911eb4", "#42d4f4", "#bfef45", "#000075", "#469990", "#808000"]
UNIT_COLOURS = {
    "history": "#f58231",
    "engine": "#e6194b",
    "queue": "#ffe119",
    "select": "#f032e6",
    "top": "#9a6324",
    "buffers": "#a9a9a9",
    "other": "#606060",
}
CHANGE_COLOURS = {"added": "#ff0000", "resized": "#000000", "listed": "#ff0000"}
WHITE = np.array([255.0, 255.0, 255.0])


def rgb(hex_colour):
    return np.array([int(hex_colour[i:i + 2], 16) for i in (1, 3, 5)], dtype=float)


# Parse the arguments
parser = argparse.ArgumentParser(description="Draw a cell map dump from flow/scripts/cell_map.tcl as a PNG.")
parser.add_argument("dump", help="CSV written by cell_map.tcl")
parser.add_argument("png", help="picture to write")
parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
parser.add_argument("--title", help="title line; by default the database's file name")
args = parser.parse_args()

# Read the dump
source = base = ""
boxes = {}
macros = []
cells = []
with open(args.dump) as dump:
    for line in dump:
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split(",")
        kind = fields[0]
        if kind == "source":
            source = fields[1]
        elif kind == "base":
            base = fields[1]
        elif kind in ("die", "core"):
            boxes[kind] = [float(v) for v in fields[1:5]]
        elif kind == "macro":
            macros.append((fields[1], [float(v) for v in fields[2:6]]))
        elif kind == "cell":
            cells.append((fields[1], fields[2], *[float(v) for v in fields[3:7]]))
die = boxes.get("die")
core = boxes.get("core", die)
if die is None or not cells:
    raise SystemExit(f"cell_map: {args.dump} holds no die or no cells")
print(f"cell_map: read {len(cells)} cells and {len(macros)} macros from {args.dump}")

# Order the units
tiles = sorted({c[0] for c in cells if c[0].startswith("tile")}, key=lambda u: int(u[4:]))
others = sorted({c[0] for c in cells} - set(tiles) - set(UNIT_COLOURS))
units = tiles + [u for u in UNIT_COLOURS if any(c[0] == u for c in cells)] + others
colours = {}
for index, name in enumerate(tiles):
    colours[name] = rgb(TILE_COLOURS[index % len(TILE_COLOURS)])
for name in units:
    colours.setdefault(name, rgb(UNIT_COLOURS.get(name, UNIT_COLOURS["other"])))
counts = {u: sum(1 for c in cells if c[0] == u) for u in units}
changes = {k: sum(1 for c in cells if c[1] == k) for k in CHANGE_COLOURS}
changes = {k: n for k, n in changes.items() if n}

# Fade the map under marked changes
fade = 0.3 if changes else 1.0

# Lay out the picture
# The die sits left under a title line, the legend in a column to its right.
margin = 12
title_height = 30
legend_width = 190
die_width = die[2] - die[0]
die_height = die[3] - die[1]
scale = (args.width - legend_width - 3 * margin) / die_width
map_width = int(round(die_width * scale))
map_height = int(round(die_height * scale))
height = title_height + map_height + 2 * margin
image = np.tile(WHITE, (height, args.width, 1))
map_x = margin
map_y = title_height + margin


# Map a box in um to pixels, y growing down
def to_pixels(box):
    x0 = map_x + (box[0] - die[0]) * scale
    x1 = map_x + (box[2] - die[0]) * scale
    y0 = map_y + (die[3] - box[3]) * scale
    y1 = map_y + (die[3] - box[1]) * scale
    return x0, y0, x1, y1


def fill(x0, y0, x1, y1, colour):
    image[int(round(y0)):int(round(y1)), int(round(x0)):int(round(x1))] = colour


def outline(x0, y0, x1, y1, colour, width=1):
    x0, y0, x1, y1 = (int(round(v)) for v in (x0, y0, x1, y1))
    image[y0:y0 + width, x0:x1] = colour
    image[y1 - width:y1, x0:x1] = colour
    image[y0:y1, x0:x0 + width] = colour
    image[y0:y1, x1 - width:x1] = colour


# Rasterise text
# KLayout's stroke font has capitals only; its glyphs are 800 units high.
font = kdb.TextGenerator.default_generator()


def text(string, x, y, size, colour, centre=False):
    region = font.text(string.upper(), 0.001)
    step = int(round(800 / size))
    columns = int(region.bbox().right / step) + 2
    area = region.rasterize(kdb.Point(0, -200), kdb.Vector(step, step), kdb.Vector(step, step), columns, size + 2)
    alpha = np.clip(np.array(area, dtype=float)[::-1] / step ** 2, 0, 1)[..., None]
    if centre:
        x -= columns // 2
        y -= (size + 2) // 2
    x, y = int(x), int(y)
    rows, cols = alpha.shape[:2]
    rows, cols = min(rows, height - y), min(cols, args.width - x)
    patch = image[y:y + rows, x:x + cols]
    patch[:] = patch * (1 - alpha[:rows, :cols]) + colour * alpha[:rows, :cols]


# Draw the cells by unit
# Cells are filled on a grid oversample times finer and averaged down, so a
# pixel's strength is the share of its area that cells cover.
print(f"cell_map: drawing {map_width} x {map_height} pixels at {scale:.2f} px/um")
oversample = 4
fine_scale = scale * oversample
label = np.full((map_height * oversample, map_width * oversample), 255, dtype=np.uint8)
unit_index = {u: i for i, u in enumerate(units)}
for unit, change, x0, y0, x1, y1 in cells:
    c0 = int(round((x0 - die[0]) * fine_scale))
    c1 = max(c0 + 1, int(round((x1 - die[0]) * fine_scale)))
    r0 = int(round((die[3] - y1) * fine_scale))
    r1 = max(r0 + 1, int(round((die[3] - y0) * fine_scale)))
    label[r0:r1, c0:c1] = unit_index[unit]
palette = np.tile(WHITE, (256, 1))
for unit, index in unit_index.items():
    palette[index] = WHITE + (colours[unit] - WHITE) * fade
fine = palette[label]
coarse = fine.reshape(map_height, oversample, map_width, oversample, 3).mean(axis=(1, 3))
image[map_y:map_y + map_height, map_x:map_x + map_width] = coarse

# Draw the die, core and macros
outline(*to_pixels(core), rgb("#c8c8c8"))
outline(*to_pixels(die), rgb("#404040"))
macro_fill = WHITE + (rgb("#d4d4d4") - WHITE) * (0.6 if changes else 1.0)
for name, box in macros:
    x0, y0, x1, y1 = to_pixels(box)
    fill(x0, y0, x1, y1, macro_fill)
    outline(x0, y0, x1, y1, rgb("#6e6e6e"), 2)
    parts = name.split(".")
    table = parts[0][len("g_table["):-1] if parts[0].startswith("g_table[") else ""
    bank = parts[2][len("u_bank"):] if len(parts) > 2 and parts[2].startswith("u_bank") else ""
    if table and bank and x1 - x0 > 50:
        text(f"T{table} B{bank}", (x0 + x1) / 2, (y0 + y1) / 2, 13, rgb("#505050"), centre=True)

# Mark the changed cells
# A changed cell is a fraction of a pixel wide, so each gets a square of
# marker pixels with a dark rim, added cells above resized ones.
marker = 5
for kind in ("resized", "listed", "added"):
    for unit, change, x0, y0, x1, y1 in cells:
        if change != kind:
            continue
        px, py, _, _ = to_pixels(((x0 + x1) / 2, (y0 + y1) / 2) * 2)
        left, top = int(px) - marker // 2, int(py) - marker // 2
        fill(left - 1, top - 1, left + marker + 1, top + marker + 1, rgb("#000000"))
        fill(left, top, left + marker, top + marker, rgb(CHANGE_COLOURS[kind]))

# Write the title
title = args.title or f"Placed cells of {os.path.basename(source)}: {len(cells)} cells"
if changes and not args.title:
    title += ", " + ", ".join(f"{n} {k}" for k, n in changes.items())
    if base:
        title += f" against {os.path.basename(base)}"
text(title, margin, 9, 15, rgb("#202020"))

# Draw the legend
# Swatches show the full unit colour even when the map is faded.
x = map_x + map_width + margin
y = map_y
for unit in units:
    fill(x, y, x + 16, y + 14, colours[unit])
    name = f"tile {unit[4:]}" if unit in tiles else unit
    text(f"{name} {counts[unit]}", x + 24, y, 13, rgb("#202020"))
    y += 22
y += 10
fill(x, y, x + 16, y + 14, macro_fill)
outline(x, y, x + 16, y + 14, rgb("#6e6e6e"), 2)
text("SRAM", x + 24, y, 13, rgb("#202020"))
y += 22
for kind, number in changes.items():
    y += 4
    fill(x + 4, y + 3, x + 6 + marker, y + 5 + marker, rgb("#000000"))
    fill(x + 5, y + 4, x + 5 + marker, y + 4 + marker, rgb(CHANGE_COLOURS[kind]))
    text(f"{kind} {number}", x + 24, y, 13, rgb("#202020"))
    y += 22
y += 10
for note in ("Gates without a unit", "in their name take the", "unit of the nearest", "named register"):
    text(note, x, y, 9, rgb("#606060"))
    y += 13


# Write the PNG
# The speckle of single cells defeats PNG's row filters more often than not,
# so the three simple filters are tried on the whole picture and the
# smallest result kept.
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


pixels = np.clip(np.round(image), 0, 255).astype(np.int16)
left = np.concatenate([np.zeros((height, 1, 3), dtype=np.int16), pixels[:, :-1]], axis=1)
above = np.concatenate([np.zeros((1, args.width, 3), dtype=np.int16), pixels[:-1]], axis=0)
streams = []
for kind, rows in ((0, pixels), (1, pixels - left), (2, pixels - above)):
    rows = rows.astype(np.uint8).reshape(height, -1)
    streams.append(zlib.compress(np.hstack([np.full((height, 1), kind, dtype=np.uint8), rows]).tobytes(), 9))
idat = min(streams, key=len)
header = struct.pack(">IIBBBBB", args.width, height, 8, 2, 0, 0, 0)
with open(args.png, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", idat) + chunk(b"IEND", b""))
print(f"cell_map: wrote {args.png} ({args.width} x {height}, {os.path.getsize(args.png) // 1024} kB)")
