# ============================================================================
# eco_picture.py  Picture of an ECO's cells on the layout
# ============================================================================
#
# Run with 'openroad -python'. Macros are dark grey, the start database's
# cells light grey by density, and every cell that the start lacks is
# marked: the patch's own cells in red, repair buffers and diodes in blue.

import argparse
import struct
import zlib

import numpy
import odb

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True)
parser.add_argument("--final", required=True)
parser.add_argument("--prefix", required=True, help="name prefix of the patch's cells")
parser.add_argument("--registers", nargs="*", default=[], help="names of the patch's registers and gates")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1600)
args = parser.parse_args()


def block_of(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


start_names = {inst.getName() for inst in block_of(args.start).getInsts()}
block = block_of(args.final)
die = block.getDieArea()
scale = args.width / die.dx()
height = max(1, int(die.dy() * scale))
image = numpy.full((height, args.width, 3), 255, dtype=numpy.uint8)
density = numpy.zeros((height, args.width))


def span(box):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
    return slice(max(0, y0), min(height, y1)), slice(max(0, x0), min(args.width, x1))


marks = []
for inst in block.getInsts():
    master = inst.getMaster()
    name = inst.getName()
    if master.isBlock():
        image[span(inst.getBBox())] = (90, 90, 90)
        continue
    if master.getName().startswith("sg13g2_fill"):
        continue
    if name in start_names:
        rows, columns = span(inst.getBBox())
        density[rows, columns] += 1.0
    else:
        own = name.startswith(args.prefix) or name in args.registers
        marks.append((inst.getBBox(), (220, 30, 30) if own else (40, 90, 220)))

shade = numpy.clip(density / max(1.0, numpy.percentile(density[density > 0], 95)), 0, 1)
cells = density > 0
image[cells] = (255 - 70 * shade[cells, None]).astype(numpy.uint8)

# Each new cell is drawn as a square of 5 pixels, so that one cell shows
for box, colour in marks:
    x = int(((box.xMin() + box.xMax()) / 2 - die.xMin()) * scale)
    y = int((die.yMax() - (box.yMin() + box.yMax()) / 2) * scale)
    image[max(0, y - 2):min(height, y + 3), max(0, x - 2):min(args.width, x + 3)] = colour

image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = (0, 0, 0)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)


raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
with open(args.out, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", args.width, height, 8, 2, 0, 0, 0)))
    stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    stream.write(chunk(b"IEND", b""))
print(f"{len(marks)} new cells drawn, {sum(1 for box, colour in marks if colour[0] == 220)} of the patch")
