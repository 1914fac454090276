import struct
import sys
import zlib

import odb

database_file, image_file = sys.argv[-2:]
db = odb.dbDatabase.create()
odb.read_db(db, database_file)
block = db.getChip().getBlock()
die = block.getDieArea()

scale = 1600 / max(die.dx(), die.dy())
width = int(die.dx() * scale) + 1
height = int(die.dy() * scale) + 1
pixels = [bytearray(b"\xff\xff\xff" * width) for _ in range(height)]

colours = {
    "macro": (200, 170, 110),
    "flop": (60, 110, 200),
    "gate": (90, 170, 90),
    "buffer": (230, 150, 40),
    "physical": (200, 200, 200),
    "pin": (220, 30, 30),
}


def fill(box, colour, grow=0):
    x0 = max(0, int((box.xMin() - die.xMin()) * scale) - grow)
    x1 = min(width - 1, int((box.xMax() - die.xMin()) * scale) + grow)
    y0 = max(0, int((box.yMin() - die.yMin()) * scale) - grow)
    y1 = min(height - 1, int((box.yMax() - die.yMin()) * scale) + grow)
    run = bytes(colour) * (x1 - x0 + 1)
    for y in range(y0, y1 + 1):
        pixels[height - 1 - y][3 * x0:3 * (x1 + 1)] = run


def kind(inst):
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock():
        return "macro"
    if name.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "physical"
    if name.startswith(("SDF", "DFF", "ICG")):
        return "flop"
    if name.startswith(("BUF", "HB")):
        return "buffer"
    return "gate"


# cells, then macros over them, then signal pins
for inst in block.getInsts():
    if inst.isPlaced() and kind(inst) != "macro":
        fill(inst.getBBox(), colours[kind(inst)])
for inst in block.getInsts():
    if kind(inst) == "macro":
        fill(inst.getBBox(), colours["macro"])
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            fill(box, colours["pin"], grow=2)

for y in (0, height - 1):
    pixels[y][:] = b"\x00\x00\x00" * width
for row in pixels:
    row[0:3] = b"\x00\x00\x00"
    row[-3:] = b"\x00\x00\x00"


def chunk(tag, data):
    body = tag + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + bytes(row) for row in pixels)
with open(image_file, "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    image.write(chunk(b"IEND", b""))
print(f"{image_file}: {width} x {height} pixels")
