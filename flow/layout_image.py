# ==============================================================================
# layout_image.py                           small picture of the layout
# ==============================================================================

import os
import re
import struct
import sys
import zlib

import klayout.db as db
import numpy as np

gds_file, png_file = sys.argv[1], sys.argv[2]
def_file = sys.argv[3] if len(sys.argv) > 3 else None
platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
width = int(os.environ.get("IMAGE_WIDTH", "1200"))

layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()
die = top.dbbox()
scale = width / die.width()
height = round(die.height() * scale)

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# The SRAM macros are black boxes in the GDS, so they are recognised by a LEF
# of their own in the platform and drawn at the SIZE given there.
def macro_size(name):
    lef = f"{platform}/lef/{name}.lef"
    if not os.path.exists(lef):
        return None
    with open(lef) as text:
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text.read())
    return db.DBox(0, 0, float(size[1]), float(size[2]))

# Cell size comes from the BOUNDARY layer (100/0) where it is drawn, because
# the cells' metal reaches past their row.
boundary = layout.layer(100, 0)

def footprint(cell):
    box = cell.dbbox_per_layer(boundary)
    return cell.dbbox() if box.empty() else box

# Macros, logic cells and ECO cells
physical = re.compile(r"(VIA|FILLER|DECAP|TAPCELL)")
macros, cells, eco = [], [], []
for cell in layout.each_cell():
    if cell is top or physical.match(cell.name):
        continue
    outline = macro_size(cell.name)
    for parent in cell.each_parent_inst():
        instance = parent.child_inst()
        if outline is not None:
            macros.append(instance.dcplx_trans * outline)
            continue
        centre = instance.dcplx_trans * footprint(cell).center()
        cells.append((centre.x, centre.y, footprint(cell).area()))
        if str(instance.property(1)).startswith("eco_"):
            eco.append((centre.x, centre.y))

if not cells:
    sys.exit(f"layout_image: no placed cells under {top.name} in {gds_file}")

# ECO cells from the DEF, placed by their lower left corner
if def_file:
    eco = []
    component = re.compile(r"\s*- (eco_\S*) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    with open(def_file) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("END COMPONENTS"):
                break
            elif match := component.match(line):
                size = footprint(layout.cell(match[2]))
                eco.append((int(match[3]) / units + size.width() / 2,
                            int(match[4]) / units + size.height() / 2))

# ------------------------------------------------------------------------------
# Density
# ------------------------------------------------------------------------------

def column(x):
    return np.clip(((np.asarray(x) - die.left) * scale).astype(int), 0, width - 1)

def row(y):
    return np.clip(((die.top - np.asarray(y)) * scale).astype(int), 0, height - 1)

# Utilization over about 2 um
x, y, area = np.array(cells).T
density = np.zeros((height, width))
np.add.at(density, (row(y), column(x)), area)
kernel = np.ones(9) / 9
for axis in (0, 1, 0, 1):
    density = np.apply_along_axis(np.convolve, axis, density, kernel, mode="same")
density = np.clip(density * scale * scale, 0, 1)

# Colour ramp, steepest from 40 to 90 %
stops = [0.0, 0.4, 0.7, 1.0]
ramp = np.array([[10, 14, 30], [25, 60, 110], [40, 150, 150], [210, 245, 220]])
image = np.stack([np.interp(density, stops, ramp[:, c]) for c in range(3)], axis=-1)

# ------------------------------------------------------------------------------
# Macros, supply grid and ECO cells
# ------------------------------------------------------------------------------

def pixels(box):
    return (slice(row(box.top), row(box.bottom) + 1),
            slice(column(box.left), column(box.right) + 1))

# Macro fill
for box in macros:
    image[pixels(box)] = (110, 66, 20)

# Each supply strap is drawn as one faint line along its middle, because the
# M8 and M9 straps (1.7 um at a 2.7 um pitch) would cover most of the die.
for number in (80, 90):
    for shape in top.shapes(layout.layer(number, 0)).each():
        box = shape.dbbox()
        centre = box.center()
        if box.width() > box.height():
            line = (row(centre.y), pixels(box)[1])
        else:
            line = (pixels(box)[0], column(centre.x))
        image[line] = 0.7 * image[line] + 0.3 * 230

# Macro outlines
for box in macros:
    rows, columns = pixels(box)
    for edge in ((rows, columns.start), (rows, columns.stop - 1),
                 (rows.start, columns), (rows.stop - 1, columns)):
        image[edge] = (255, 170, 60)

# ECO markers, 5 x 5 pixels
for x, y in eco:
    image[max(row(y) - 2, 0):row(y) + 3, max(column(x) - 2, 0):column(x) + 3] = (255, 50, 255)

# ------------------------------------------------------------------------------
# PNG
# ------------------------------------------------------------------------------

def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data \
        + struct.pack(">I", zlib.crc32(kind + data))

# Up filter (type 2) on every scanline
raster = image.astype(np.int16).reshape(height, -1)
scanlines = np.insert(np.diff(raster, axis=0, prepend=0) % 256, 0, 2, axis=1)
with open(png_file, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n"
              + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
              + chunk(b"IDAT", zlib.compress(scanlines.astype(np.uint8).tobytes(), 9))
              + chunk(b"IEND", b""))

print(f"Image: {png_file}, {width} x {height} pixels, {len(cells)} cells, "
      f"{len(macros)} macros, {len(eco)} ECO cells")
