import argparse
import re
import sys
from pathlib import Path

import odb

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("--config", action="append", help="flow settings, read in order so that a later file overrides; default flow/config.mk")
parser.add_argument("--min-utilization", type=float, default=0.50)
parser.add_argument("--max-utilization", type=float, default=0.62)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
failures = []
rows = []


def um(value):
    return value / dbu


def check(name, passed, detail):
    rows.append((name, "ok" if passed else "FAIL", detail))
    if not passed:
        failures.append(name)


def settings(paths):
    values = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


# UTILIZATION
# Filler and decap cells are left out, so the figure is the same before and after fill.
instances = [inst for inst in block.getInsts() if not inst.getMaster().getName().startswith(("FILLER", "DECAP"))]
macros = [inst for inst in instances if inst.getMaster().isBlock()]
cells = [inst for inst in instances if not inst.getMaster().isBlock()]
area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in instances)
core_area = core.dx() * core.dy()
utilization = area / core_area
check("utilization", args.min_utilization <= utilization <= args.max_utilization,
      f"{100 * utilization:.1f}% of {um(core.dx()):.2f} x {um(core.dy()):.2f} um core "
      f"(limits {100 * args.min_utilization:.0f} to {100 * args.max_utilization:.0f}%)")

aspect = die.dx() / die.dy()
check("outline", 1.8 <= aspect <= 2.2, f"die {um(die.dx()):.2f} x {um(die.dy()):.2f} um, aspect {aspect:.2f}")

# MACROS
by_master = {}
for inst in macros:
    by_master.setdefault(inst.getMaster().getName(), []).append(inst)
for group in by_master.values():
    group.sort(key=lambda inst: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", inst.getName())])

expected = {"fakeram_256x64": 2, "fakeram_256x128": 1, "fakeregfile_128x64": 4}
counts_ok = all(len(by_master.get(name, [])) == count for name, count in expected.items()) and len(macros) == 7
check("macro count", counts_ok, ", ".join(f"{name} {len(group)}" for name, group in sorted(by_master.items())))

if counts_ok:
    row_a, row_b = by_master["fakeram_256x64"]
    previous = by_master["fakeram_256x128"][0]
    quarter = by_master["fakeregfile_128x64"]
    columns = [(row_a, row_b, "MY"), (previous, None, "MY"), (quarter[0], quarter[2], "MY"), (quarter[1], quarter[3], "R0")]
    site = block.getRows()[0].getSite()
    for top, below, orientation in columns:
        for inst in [top] + ([below] if below else []):
            box = inst.getBBox()
            name = inst.getName()
            check(f"macro {name} orientation", inst.getOrient() == orientation, f"{inst.getOrient()}, wanted {orientation}")
            check(f"macro {name} fixed", inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), inst.getPlacementStatus())
            inside = core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()
            on_grid = (box.xMin() - core.xMin()) % site.getWidth() == 0 and (box.yMin() - core.yMin()) % site.getHeight() == 0
            check(f"macro {name} legal", inside and on_grid, f"({um(box.xMin()):.3f}, {um(box.yMin()):.3f}) inside core {inside}, on site grid {on_grid}")
        gap = core.yMax() - top.getBBox().yMax()
        check(f"macro {top.getName()} north", 0 <= gap <= round(2.16 * dbu), f"{um(gap):.2f} um below the core's north edge")
        if below:
            stacked = below.getBBox().yMax() <= top.getBBox().yMin() and below.getBBox().xMin() == top.getBBox().xMin()
            check(f"macro {below.getName()} stacked", stacked, f"below {top.getName()}")
    west_edges = [top.getBBox().xMin() for top, _, _ in columns]
    check("macro order", west_edges == sorted(west_edges) and len(set(west_edges)) == 4,
          "right rows, previous row, segment 0/2, segment 1/3 from west to east")
    for first in macros:
        for second in macros:
            if first.getName() < second.getName():
                a, b = first.getBBox(), second.getBBox()
                overlap = a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()
                if overlap:
                    check("macro overlap", False, f"{first.getName()} and {second.getName()}")

# KEEP-OUTS
config = settings(args.config or [str(Path(__file__).resolve().parent.parent / "flow" / "config.mk")])
halo_x = round(float(config.get("MACRO_ROWS_HALO_X", "0")) * dbu)
halo_y = round(float(config.get("MACRO_ROWS_HALO_Y", "0")) * dbu)
# Rows are cut around each macro by the halo, so no legal cell can enter it. Cells inside are only counted, since a global placement is not yet legal.
row_hits = []
cells_inside = 0
for macro in macros:
    box = macro.getBBox()
    x_low, y_low, x_high, y_high = box.xMin() - halo_x, box.yMin() - halo_y, box.xMax() + halo_x, box.yMax() + halo_y
    for row in block.getRows():
        other = row.getBBox()
        if other.xMin() < x_high and x_low < other.xMax() and other.yMin() < y_high and y_low < other.yMax():
            row_hits.append(f"{row.getName()} near {macro.getName()}")
    for cell in cells:
        other = cell.getBBox()
        if cell.isPlaced() and other.xMin() < x_high and x_low < other.xMax() and other.yMin() < y_high and y_low < other.yMax():
            cells_inside += 1
check("macro keep-outs", halo_x > 0 and halo_y > 0 and not row_hits,
      f"{um(halo_x):.2f} x {um(halo_y):.2f} um, {len(row_hits)} rows inside" + (f" ({row_hits[0]})" if row_hits else "")
      + f", {cells_inside} placed cells inside")

# PINS
def ports(names):
    result = []
    for name in names:
        if block.findBTerm(name):
            result.append(name)
            continue
        bits = []
        for bterm in block.getBTerms():
            match = re.fullmatch(re.escape(name) + r"\[(\d+)\]", bterm.getName())
            if match:
                bits.append((int(match.group(1)), bterm.getName()))
        if not bits:
            check(f"port {name}", False, "missing")
        result += [bit[1] for bit in sorted(bits)]
    return result


def stream(prefix):
    return [f"{prefix}_tdata", f"{prefix}_tvalid", f"{prefix}_tready", f"{prefix}_tlast"]


south = ports(stream("s_axis_left") + stream("s_axis_right") + stream("m_axis_result") + [
    "s_axil_awaddr", "s_axil_awvalid", "s_axil_awready", "s_axil_wdata", "s_axil_wstrb", "s_axil_wvalid",
    "s_axil_wready", "s_axil_bresp", "s_axil_bvalid", "s_axil_bready", "s_axil_araddr", "s_axil_arvalid",
    "s_axil_arready", "s_axil_rdata", "s_axil_rresp", "s_axil_rvalid", "s_axil_rready"])
west = ports(["clk", "axil_clk", "rst_n", "axil_rst_n", "scan_en", "scan_in", "scan_out"])


def side(bterm):
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        return None, None
    box = boxes[0]
    if box.yMin() == die.yMin():
        return "south", box.xMin()
    if box.xMin() == die.xMin():
        return "west", box.yMin()
    if box.yMax() == die.yMax():
        return "north", box.xMin()
    if box.xMax() == die.xMax():
        return "east", box.yMin()
    return "inside", None


places = {bterm.getName(): side(bterm) for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}
wrong_side = [name for name in south if places.get(name, (None,))[0] != "south"]
wrong_side += [name for name in west if places.get(name, (None,))[0] != "west"]
check("pin sides", not wrong_side, f"{len(south)} south, {len(west)} west" + (f", misplaced {wrong_side[:4]}" if wrong_side else ""))
stray = [name for name, (where, _) in places.items() if where in ("north", "east", "inside", None)]
check("north and east free", not stray, f"{len(stray)} pins" + (f" ({stray[:4]})" if stray else ""))
out_of_order = [(first, second) for first, second in zip(south, south[1:])
                if places[first][0] == places[second][0] == "south" and places[first][1] >= places[second][1]]
check("south pin order", not out_of_order and not wrong_side,
      "left, right, result, AXI4-Lite, LSB first west to east" + (f", broken at {out_of_order[0]}" if out_of_order else ""))

# SOUTH PIN OFFSETS
# The fabric below the block is wired once for every outline, so each south pin keeps its offset from the south-west corner: 6 um of clearance, 18 M5 tracks (0.864 um) from pin to pin and 6 um between interfaces, on the M5 track grid.
groups = [stream("s_axis_left"), stream("s_axis_right"), stream("m_axis_result")]
group_sizes = [len(ports(group)) for group in groups]
group_sizes.append(len(south) - sum(group_sizes))
expected = []
position = 6.0
for size in group_sizes:
    for _ in range(size):
        expected.append(0.012 + 0.048 * round((position - 0.012) / 0.048))
        position += 0.864
    position += 6.0 - 0.864
moved = []
for name, x in zip(south, expected):
    where, low = places.get(name, (None, None))
    if where != "south":
        continue
    bterm = block.findBTerm(name)
    box = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()][0]
    centre = (box.xMin() + box.xMax()) / 2 / dbu
    if abs(centre - x) > 0.001:
        moved.append(f"{name} at {centre:.3f} um, wanted {x:.3f}")
check("south pin offsets", not moved and len(south) == 211,
      f"{len(south)} pins from {expected[0]:.3f} to {expected[-1]:.3f} um" + (f", {len(moved)} moved ({moved[0]})" if moved else ""))

# LAYERS
check("signal layers", config.get("MIN_ROUTING_LAYER") == "M2" and config.get("MAX_ROUTING_LAYER") == "M7",
      f"{config.get('MIN_ROUTING_LAYER')} to {config.get('MAX_ROUTING_LAYER')}")
strap_layers = {}
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia() and max(box.getDX(), box.getDY()) > 5 * dbu:
                layer = box.getTechLayer().getName()
                strap_layers[layer] = strap_layers.get(layer, 0) + 1
check("power layers", set(strap_layers) == {"M1", "M2", "M5", "M6", "M7", "M8", "M9"},
      "straps on " + ", ".join(f"{layer} {count}" for layer, count in sorted(strap_layers.items())))
power_pins = {box.getTechLayer().getName() for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")
              for bpin in bterm.getBPins() for box in bpin.getBoxes()}
check("power pins", power_pins == {"M9"}, ", ".join(sorted(power_pins)) or "none")

# SUPPLIES
unconnected = []
for inst in instances:
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            net = iterm.getNet()
            if net is None or net.getSigType() != iterm.getSigType():
                unconnected.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
check("supply pins", not unconnected, f"{len(unconnected)} unconnected" + (f" ({unconnected[0]})" if unconnected else ""))

width = max(len(row[0]) for row in rows)
for name, verdict, detail in rows:
    print(f"{name:<{width}}  {verdict:<4}  {detail}")
print(f"floorplan check: {len(rows) - len(failures)} passed, {len(failures)} failed")
sys.exit(1 if failures else 0)
