# ----------------------------------------------------------------------------
# layout_picture.py    draw a placed DEF as a small PNG, by unit
# ----------------------------------------------------------------------------

import glob
import os
import re
import struct
import sys
import zlib

# A top's DEF may be followed by its partitions' DEFs, drawn in place
def_path, png_path = sys.argv[1], sys.argv[2]
width_px = int(sys.argv[3]) if len(sys.argv) > 3 else 1200
partition_paths = sys.argv[4:]

# Cell sizes from the kit's LEF views
sizes = {}
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
for lef in glob.glob(os.path.join(lef_dir, "*.lef")):
    name = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and name:
            sizes[name] = (float(words[1]), float(words[3]))

# Units by the top-level instance that a cell belongs to
colours = {
    "u_ing_port": (230, 120, 40), "u_ing_packer": (240, 170, 40), "u_cell_asm": (200, 200, 40),
    "u_cell_header": (160, 200, 60), "u_tx_spray": (90, 180, 90), "g_plane": (40, 160, 160),
    "u_pool_write": (60, 120, 210), "u_pool": (110, 90, 210), "u_reorder": (170, 80, 200),
    "u_playout": (210, 80, 150), "u_egr_port": (220, 60, 80), "u_csr": (120, 120, 120),
    "u_apb_slave": (90, 90, 90), "u_time_base": (150, 110, 70),
}
other = (185, 185, 185)
macro_fill = (70, 70, 70)

text = open(def_path).read()
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1)
dbu = float(units)
die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
die_w = (die[2] - die[0]) / dbu
die_h = (die[3] - die[1]) / dbu
scale = width_px / die_w
height_px = max(1, int(round(die_h * scale)))
pixels = bytearray([255] * (width_px * height_px * 3))

def fill(x0, y0, x1, y1, colour):
    left = max(0, int(x0 * scale))
    right = min(width_px, max(left + 1, int(x1 * scale)))
    top = max(0, height_px - max(1, int(y1 * scale)))
    bottom = min(height_px, height_px - int(y0 * scale))
    for row in range(top, max(top + 1, bottom)):
        start = (row * width_px + left) * 3
        pixels[start:start + (right - left) * 3] = bytes(colour) * (right - left)

# Placed components; macros last, so they sit on top
pattern = re.compile(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
macros = []
blocks = {}


def draw(text, dx, dy, prefix):
    scale_dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    for match in pattern.finditer(section):
        inst, master, x, y, orient = match.groups()
        x0 = int(x) / scale_dbu + dx
        y0 = int(y) / scale_dbu + dy
        if master in partitions:
            blocks[master] = (x0, y0)
            continue
        size = sizes.get(master)
        if size is None:
            continue
        w, h = (size[1], size[0]) if orient in ("E", "W", "FE", "FW") else size
        if master.startswith("fakeram"):
            macros.append((x0, y0, w, h))
            continue
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        unit = inst.lstrip("\\").split(".")[0].split("/")[0]
        unit = "g_plane" if unit.startswith("g_plane") else unit
        fill(x0, y0, x0 + w, y0 + h, colours.get(unit, other))


partitions = {}
for path in partition_paths:
    part = open(path).read()
    partitions[re.search(r"^DESIGN (\S+) ;", part, re.M).group(1)] = part

draw(text, -die[0] / dbu, -die[1] / dbu, "")
for name, part in partitions.items():
    if name not in blocks:
        sys.exit("layout_picture: the top has no instance of %s" % name)
    x0, y0 = blocks[name]
    draw(part, x0, y0, name)

for x0, y0, w, h in macros:
    fill(x0, y0, x0 + w, y0 + h, macro_fill)
    fill(x0 + 1.0, y0 + 1.0, x0 + w - 1.0, y0 + h - 1.0, (150, 150, 150))

# PNG
raw = b"".join(b"\x00" + bytes(pixels[row * width_px * 3:(row + 1) * width_px * 3]) for row in range(height_px))

def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

with open(png_path, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width_px, height_px, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    png.write(chunk(b"IEND", b""))
print(f"layout_picture: {width_px} x {height_px} px, {die_w:.1f} x {die_h:.1f} um, {len(macros)} macros")
