# Placement map picture
#
# openroad -python -exit flow/placement_map.py DATABASE PICTURE
# Standard cells are drawn as a density map coloured by the unit of their flops, banks in grey,
# the notch hatched and the pins as dots, so the picture is not hidden by the grid.

import struct
import sys
import zlib

import openroad

WIDTH = 900
BIN_UM = 1.6
UNITS = (
    ("u_rotation_engine", (220, 60, 60)),
    ("u_selector", (240, 150, 40)),
    ("u_matrix_former", (60, 160, 60)),
    ("g_lane", (60, 160, 60)),
    ("u_point_banks", (60, 110, 220)),
    ("u_write_buffer", (60, 110, 220)),
    ("u_gather", (150, 80, 200)),
    ("u_intake", (150, 80, 200)),
    ("u_output_queue", (40, 170, 170)),
    ("u_axi_regs", (120, 120, 40)),
    ("u_event_counters", (120, 120, 40)),
)
OTHER = (150, 150, 150)


def colour_of(name):
    for prefix, colour in UNITS:
        if name.startswith(prefix):
            return colour
    return None


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


database, picture = sys.argv[1], sys.argv[2]
print(f"placement_map: reading {database}")
tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(database)
block = design.getBlock()
die = block.getDieArea()
scale = WIDTH / die.dx()
height = int(die.dy() * scale) + 1

# Accumulate cell area per bin, and the unit colour of the named cells
units = block.getDbUnitsPerMicron()
bin_size = int(BIN_UM * units)
columns = die.dx() // bin_size + 1
rows = die.dy() // bin_size + 1
area = [0.0] * (columns * rows)
tint = [[0.0, 0.0, 0.0, 0.0] for _ in range(columns * rows)]
banks = []
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    if master.isBlock():
        banks.append(box)
        continue
    if not master.isCore() or master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    column = ((box.xMin() + box.xMax()) // 2 - die.xMin()) // bin_size
    row = ((box.yMin() + box.yMax()) // 2 - die.yMin()) // bin_size
    index = row * columns + column
    cell = box.getDX() * box.getDY()
    area[index] += cell
    colour = colour_of(inst.getName())
    if colour:
        for channel in range(3):
            tint[index][channel] += colour[channel] * cell
        tint[index][3] += cell

# Paint each pixel from its bin
bin_area = float(bin_size) ** 2
pixels = bytearray([255] * (WIDTH * height * 3))
for y in range(height):
    row = int((height - 1 - y) / scale) // bin_size
    for x in range(WIDTH):
        index = row * columns + int(x / scale) // bin_size
        if index >= len(area) or area[index] == 0:
            continue
        density = min(1.0, area[index] / bin_area / 0.8)
        named = tint[index][3]
        colour = [tint[index][channel] / named for channel in range(3)] if named else OTHER
        for channel in range(3):
            pixels[(y * WIDTH + x) * 3 + channel] = int(255 - density * (255 - colour[channel]))

# Draw banks, notch, pins and outline
def fill(box, colour, hatch=False):
    x0 = int((box[0] - die.xMin()) * scale)
    x1 = int((box[2] - die.xMin()) * scale)
    y0 = int((die.yMax() - box[3]) * scale)
    y1 = int((die.yMax() - box[1]) * scale)
    for y in range(max(0, y0), min(height, y1 + 1)):
        for x in range(max(0, x0), min(WIDTH, x1 + 1)):
            if hatch and (x + y) % 8 > 1:
                continue
            pixels[(y * WIDTH + x) * 3:(y * WIDTH + x) * 3 + 3] = bytes(colour)


for box in banks:
    fill((box.xMin(), box.yMin(), box.xMax(), box.yMax()), (90, 90, 90))
for blockage in block.getBlockages():
    box = blockage.getBBox()
    if not blockage.isSoft():
        fill((box.xMin(), box.yMin(), box.xMax(), box.yMax()), (180, 120, 180), hatch=True)
for term in block.getBTerms():
    for pin in term.getBPins():
        box = pin.getBBox()
        size = 1.5 / scale
        x = (box.xMin() + box.xMax()) / 2
        y = (box.yMin() + box.yMax()) / 2
        fill((x - size, y - size, x + size, y + size), (0, 0, 0))
for x in range(WIDTH):
    for y in (0, height - 1):
        pixels[(y * WIDTH + x) * 3:(y * WIDTH + x) * 3 + 3] = b"\x00\x00\x00"
for y in range(height):
    for x in (0, WIDTH - 1):
        pixels[(y * WIDTH + x) * 3:(y * WIDTH + x) * 3 + 3] = b"\x00\x00\x00"

write_png(picture, WIDTH, height, pixels)
print(f"placement_map: wrote {picture}, {WIDTH} x {height} pixels")
