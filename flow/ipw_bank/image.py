# Picture of a placed level: openroad -python image.py LEVEL.odb OUT.png [PIXELS_PER_UM]
import struct
import sys
import zlib

import odb

SCALE = float(sys.argv[3]) if len(sys.argv) > 3 else 6  # pixels per um

COLORS = {
    "macro": (150, 150, 160),
    "halo": (215, 215, 220),
    "flop": (40, 90, 200),
    "gate": (220, 30, 30),
    "buffer": (40, 160, 60),
    "tap": (90, 90, 90),
    "logic": (240, 150, 40),
    "pin": (0, 0, 0),
    "macro pins": (60, 60, 70),
}


def kind(master):
    name = master.getName()
    if master.isBlock():
        return "macro"
    if name.startswith(("SDF", "DFF")):
        return "flop"
    if name.startswith("ICG"):
        return "gate"
    if name.startswith(("BUF", "INV", "HB")):
        return "buffer"
    if name.startswith("TAPCELL"):
        return "tap"
    if name.startswith(("FILLER", "DECAP")):
        return "fill"
    return "logic"


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                  + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


db = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int(die.dx() / dbu * SCALE) + 1
height = int(die.dy() / dbu * SCALE) + 1
pixels = bytearray([255]) * (width * height * 3)


def fill(x1, y1, x2, y2, color):
    # odb has y up and the picture y down
    left = max(0, int(x1 / dbu * SCALE))
    right = min(width - 1, max(left, int(x2 / dbu * SCALE) - 1))
    top = max(0, height - 1 - int(y2 / dbu * SCALE))
    bottom = min(height - 1, max(top, height - 1 - int(y1 / dbu * SCALE)))
    for y in range(top, bottom + 1):
        start = (y * width + left) * 3
        pixels[start:start + (right - left + 1) * 3] = bytes(color) * (right - left + 1)


core = block.getCoreArea()
fill(core.xMin(), core.yMin(), core.xMax(), core.yMax(), (245, 245, 245))

for inst in block.getInsts():
    box = inst.getBBox()
    group = kind(inst.getMaster())
    if group == "fill":
        continue
    if group == "macro" and inst.getHalo():
        halo = inst.getHalo()
        fill(box.xMin() - halo.xMin(), box.yMin() - halo.yMin(),
             box.xMax() + halo.xMax(), box.yMax() + halo.yMax(), COLORS["halo"])
    fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), COLORS[group])
    if group == "macro":
        pins = [iterm.getBBox() for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL"]
        fill(min(pin.xMin() for pin in pins) - dbu // 2, min(pin.yMin() for pin in pins),
             max(pin.xMax() for pin in pins) + dbu // 2, max(pin.yMax() for pin in pins),
             COLORS["macro pins"])

for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if bterm.getSigType() not in ("POWER", "GROUND"):
                fill(box.xMin(), box.yMin(), box.xMax(), box.yMax() + dbu, COLORS["pin"])

write_png(sys.argv[2], pixels, width, height)
