import subprocess
import sys
import tempfile

import struct
import zlib

database, picture = sys.argv[1], sys.argv[2]

# INSTANCE BOXES
dump = """
import odb, sys
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
scale = 1000 / block.getDbUnitsPerMicron()
with open(sys.argv[2], "w") as out:
    die = block.getDieArea()
    out.write(f"die {die.xMin() * scale:.0f} {die.yMin() * scale:.0f} {die.xMax() * scale:.0f} {die.yMax() * scale:.0f}\\n")
    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        name = master.getName()
        if master.isBlock():
            kind = "macro"
        elif name.startswith("TAPCELL") or master.getType() != "CORE":
            kind = "other"
        elif name.endswith("_SL"):
            kind = "slvt"
        elif name.endswith("_L"):
            kind = "lvt"
        else:
            kind = "rvt"
        out.write(f"{kind} {box.xMin() * scale:.0f} {box.yMin() * scale:.0f} {box.xMax() * scale:.0f} {box.yMax() * scale:.0f}\\n")
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            box = bpin.getBBox()
            out.write(f"pin {box.xMin() * scale:.0f} {box.yMin() * scale:.0f} {box.xMax() * scale:.0f} {box.yMax() * scale:.0f}\\n")
"""
with tempfile.TemporaryDirectory() as scratch:
    with open(f"{scratch}/dump.py", "w") as handle:
        handle.write(dump)
    subprocess.run(["openroad", "-python", "-exit", "-no_splash", f"{scratch}/dump.py", database, f"{scratch}/boxes.txt"],
                   check=True, capture_output=True)
    with open(f"{scratch}/boxes.txt") as handle:
        rows = [line.split() for line in handle]

    # RASTER
    die = next(row for row in rows if row[0] == "die")
    die_width, die_height = int(die[3]), int(die[4])
    width = 1000
    height = round(width * die_height / die_width)
    scale = width / die_width
    colours = {"die": (40, 40, 40), "other": (70, 70, 70), "rvt": (58, 123, 213), "lvt": (240, 160, 48),
               "slvt": (224, 48, 48), "macro": (176, 176, 176), "pin": (48, 208, 48)}
    pixels = [bytearray(bytes(colours["die"]) * width) for _ in range(height)]
    for kind in colours:
        for row in rows:
            if row[0] != kind or kind == "die":
                continue
            x0, y0, x1, y1 = (int(value) for value in row[1:])
            if kind == "pin":
                x0, y0, x1, y1 = x0 - 600, y0 - 600, x1 + 600, y1 + 600
            left = max(0, int(x0 * scale))
            right = min(width, max(left + 1, int(x1 * scale + 0.5)))
            for y in range(max(0, int(y0 * scale)), min(height, max(int(y0 * scale) + 1, int(y1 * scale + 0.5)))):
                line = pixels[height - 1 - y]
                line[3 * left:3 * right] = bytes(colours[kind]) * (right - left)

    # PNG
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    raw = b"".join(b"\x00" + bytes(line) for line in pixels)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    with open(picture, "wb") as handle:
        handle.write(png)
