import argparse
import struct
import zlib

import odb

# Colours by unit, taken from the first part of each instance name.
UNIT_COLOURS = {
    "u_mixers": (220, 120, 40),
    "u_cordic": (60, 140, 200),
    "u_tracker": (150, 90, 190),
    "u_sequencer": (40, 160, 90),
    "u_parser": (200, 60, 80),
    "u_packer": (200, 60, 80),
    "u_rx_fifo": (230, 190, 40),
    "u_tx_fifo": (230, 190, 40),
}
OTHER = (120, 120, 120)
MACRO = (40, 40, 40)
BACKGROUND = (255, 255, 255)
TRUNK_MACRO = (210, 210, 210)
LAYER_COLOURS = {"Metal4": (40, 90, 220), "Metal5": (220, 40, 40)}
RESET_COLOURS = {"Metal2": (40, 160, 90), "Metal3": (230, 150, 30), "Metal4": (40, 90, 220), "Metal5": (220, 40, 40)}
LOWER_LAYER = (0, 0, 0)
ECO_BACKGROUND = (215, 215, 215)
ECO_CELL = (220, 30, 30)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=1200)
parser.add_argument("--trunks", action="store_true", help="draw the clock trunk nets' wires over the macros instead of the cells")
parser.add_argument("--resets", action="store_true", help="draw the designed reset trees' wires over the macros instead of the cells")
parser.add_argument("--eco-start", help="mark the cells that are not in this start database, over the others in grey")
arguments = parser.parse_args()
wires_only = arguments.trunks or arguments.resets

database = odb.dbDatabase.create()
odb.read_db(database, arguments.odb)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = arguments.width / die.dx()
width = arguments.width
height = int(die.dy() * scale) + 1
pixels = bytearray(BACKGROUND * (width * height))


def paint(box, colour):
    left = int((box.xMin() - die.xMin()) * scale)
    right = max(left + 1, int((box.xMax() - die.xMin()) * scale))
    top = int((die.yMax() - box.yMax()) * scale)
    bottom = max(top + 1, int((die.yMax() - box.yMin()) * scale))
    for y in range(max(top, 0), min(bottom, height)):
        for x in range(max(left, 0), min(right, width)):
            pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(colour)


start_names = None
if arguments.eco_start:
    start_database = odb.dbDatabase.create()
    odb.read_db(start_database, arguments.eco_start)
    start_names = {instance.getName() for instance in start_database.getChip().getBlock().getInsts()}

# CELLS AND MACROS
placed = 0
marked = []
for instance in block.getInsts():
    if not instance.isPlaced():
        continue
    master = instance.getMaster()
    if master.isBlock():
        paint(instance.getBBox(), TRUNK_MACRO if wires_only else MACRO)
        continue
    if wires_only or master.isFiller() or master.getName().startswith("sg13g2_fill"):
        continue
    if start_names is not None:
        if instance.getName() not in start_names:
            marked.append(instance)
        paint(instance.getBBox(), ECO_BACKGROUND)
        placed += 1
        continue
    unit = instance.getName().replace(".", "/").split("/")[0]
    paint(instance.getBBox(), UNIT_COLOURS.get(unit, OTHER))
    placed += 1

# ECO CELLS
# Each new cell is drawn as a square of a few pixels, since most are smaller than one.
for instance in marked:
    box = instance.getBBox()
    half = int(3 / scale)
    centre_x = (box.xMin() + box.xMax()) // 2
    centre_y = (box.yMin() + box.yMax()) // 2
    paint(odb.Rect(centre_x - half, centre_y - half, centre_x + half, centre_y + half), ECO_CELL)
if start_names is not None and not marked:
    raise SystemExit(f"no cell of {arguments.odb} is missing from {arguments.eco_start}")



def paint_wires(net, colours):
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            if not piece.shape.isVia():
                paint(piece.shape, colours.get(piece.shape.getTechLayer().getName(), LOWER_LAYER))


# CLOCK TRUNKS
# Wires of every net with the trunk rule, coloured by layer, so that lower-layer pieces stand out.
trunks = 0
if arguments.trunks:
    for net in block.getNets():
        rule = net.getNonDefaultRule()
        if rule is None or rule.getName() != "clock_trunk" or net.getWire() is None:
            continue
        trunks += 1
        paint_wires(net, LAYER_COLOURS)

# RESET TREES
# The reset trees are the signal nets held do-not-touch from the clock-tree step on.
resets = 0
if arguments.resets:
    for net in block.getNets():
        if net.getSigType() != "SIGNAL" or not net.isDoNotTouch() or net.getWire() is None:
            continue
        resets += 1
        paint_wires(net, RESET_COLOURS)
    if resets == 0:
        raise SystemExit(f"no routed reset tree net in {arguments.odb}")

# OUTLINE
for x in range(width):
    pixels[x * 3:x * 3 + 3] = bytes(MACRO)
    pixels[((height - 1) * width + x) * 3:((height - 1) * width + x) * 3 + 3] = bytes(MACRO)
for y in range(height):
    pixels[(y * width) * 3:(y * width) * 3 + 3] = bytes(MACRO)
    pixels[(y * width + width - 1) * 3:(y * width + width - 1) * 3 + 3] = bytes(MACRO)

write_png(arguments.png, width, height, pixels)
if arguments.resets:
    print(f"reset picture: {resets} reset tree nets of {arguments.odb} in {arguments.png}, {width} x {height}")
elif arguments.trunks:
    print(f"trunk picture: {trunks} trunk nets of {arguments.odb} in {arguments.png}, {width} x {height}")
elif start_names is not None:
    print(f"ECO picture: {len(marked)} new cells of {arguments.odb} marked among {placed} in {arguments.png}, {width} x {height}")
else:
    print(f"layout picture: {placed} cells of {arguments.odb} in {arguments.png}, {width} x {height}")
