import argparse
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("--max-slvt", type=float, default=0.35)
parser.add_argument("--min-rvt", type=float, default=0.30)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
core = block.getCoreArea()

# COUNT
# Fill and decap cells are left out of both figures. Taps count towards utilization only.
flavours = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
counts = {name: 0 for name in flavours.values()}
areas = {name: 0 for name in flavours.values()}
occupied = 0
unknown = []
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight()
    cell = master.getName()
    if cell.startswith(("FILLER", "DECAP")):
        continue
    occupied += area
    if master.isBlock() or cell.startswith("TAPCELL"):
        continue
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
    if not match:
        unknown.append(cell)
        continue
    counts[flavours[match.group(1)]] += 1
    areas[flavours[match.group(1)]] += area

# REPORT
total = sum(counts.values())
total_area = sum(areas.values())
print(f"{'Vt':<5} {'cells':>7} {'share':>7} {'area':>7}")
for name in ("SLVT", "LVT", "RVT"):
    print(f"{name:<5} {counts[name]:>7} {100 * counts[name] / total:>6.1f}% {100 * areas[name] / total_area:>6.1f}%")
print(f"{'all':<5} {total:>7}")
utilization = occupied / (core.dx() * core.dy())
print(f"utilization {100 * utilization:.1f}% (cells, taps and macros over the core)")

slvt = counts["SLVT"] / total
rvt = counts["RVT"] / total
misses = []
if slvt > args.max_slvt:
    misses.append(f"SLVT {100 * slvt:.1f}% above {100 * args.max_slvt:.0f}%")
if rvt < args.min_rvt:
    misses.append(f"RVT {100 * rvt:.1f}% below {100 * args.min_rvt:.0f}%")
if unknown:
    misses.append(f"{len(unknown)} cells of no known Vt ({unknown[0]})")
print("Vt mix: " + ("; ".join(misses) if misses else "within limits"))
sys.exit(1 if misses else 0)
