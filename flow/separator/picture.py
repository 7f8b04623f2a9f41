# Separator layout picture

import argparse
import os
import struct
import zlib

import odb

WHITE = (255, 255, 255)
COLORS = {
    "core": (244, 244, 244),
    "blockage": (250, 236, 190),
    "region": (196, 232, 196),
    "sram": (143, 168, 200),
    "read_edge": (30, 60, 120),
    "engine": (178, 150, 205),
    "cell": (208, 64, 32),
    "register": (20, 120, 40),
    "pin": (0, 0, 0),
}


class Canvas:
    def __init__(self, die, width):
        self.scale = width / die.xMax()
        self.width = width
        self.height = int(die.yMax() * self.scale) + 1
        self.rows = [bytearray(WHITE * self.width) for _ in range(self.height)]

    def box(self, x1, y1, x2, y2, color, least=1):
        left = int(x1 * self.scale)
        right = max(left + least, int(x2 * self.scale))
        bottom = int(y1 * self.scale)
        top = max(bottom + least, int(y2 * self.scale))
        left, right = max(0, left), min(self.width, right)
        for y in range(max(0, bottom), min(self.height, top)):
            self.rows[self.height - 1 - y][3 * left:3 * right] = bytes(color) * (right - left)

    def write(self, path):
        raw = b"".join(b"\x00" + bytes(row) for row in self.rows)

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as picture:
            picture.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
        print(f"picture: {path}, {self.width} x {self.height}, {os.path.getsize(path) // 1024} kB")


def draw(block, width, path):
    canvas = Canvas(block.getDieArea(), width)
    core = block.getCoreArea()
    canvas.box(core.xMin(), core.yMin(), core.xMax(), core.yMax(), COLORS["core"])

    # keep-outs and regions
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        canvas.box(box.xMin(), box.yMin(), box.xMax(), box.yMax(), COLORS["blockage"])
    members = set()
    for region in block.getRegions():
        for box in region.getBoundaries():
            canvas.box(box.xMin(), box.yMin(), box.xMax(), box.yMax(), COLORS["region"])
        for group in region.getGroups():
            members.update(inst.getName() for inst in group.getInsts())

    # macros, with each SRAM's read edge marked
    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        if master.isBlock():
            kind = "sram" if master.getName().startswith("sky130_sram") else "engine"
            canvas.box(box.xMin(), box.yMin(), box.xMax(), box.yMax(), COLORS[kind])
            if kind == "sram":
                for iterm in inst.getITerms():
                    if iterm.getMTerm().getName().startswith("dout1"):
                        pin = iterm.getBBox()
                        canvas.box(pin.xMin(), pin.yMin(), pin.xMax(), pin.yMax(), COLORS["read_edge"], least=2)

    # standard cells, taps left out
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() == "CORE_WELLTAP" or not inst.isPlaced():
            continue
        box = inst.getBBox()
        color = COLORS["register"] if inst.getName() in members else COLORS["cell"]
        canvas.box(box.xMin(), box.yMin(), box.xMax(), box.yMax(), color)

    # pins
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                canvas.box(box.xMin(), box.yMin(), box.xMax(), box.yMax(), COLORS["pin"], least=3)
    canvas.write(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--out", required=True, help="path without the .png")
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, args.db)
    block = database.getChip().getBlock()
    draw(block, 1800, args.out + ".png")
    draw(block, 900, args.out + "_small.png")


if __name__ == "__main__":
    main()
