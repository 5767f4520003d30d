import re
import sys

# UNITS
# Each unit of the plan's size estimate and the RTL modules that make it up. Macros count apart.
units = [
    ("equivalence table and labeler", ["dru_equiv_table", "dru_labeler"]),
    ("moments and segment-table read-add-write", ["dru_moments", "dru_segment", "dru_sram_128x64_2p"]),
    ("solver", ["dru_solver", "dru_multiplier", "dru_divider"]),
    ("pass-two evaluator", ["dru_plane_eval"]),
    ("consistency check and right-row pack", ["dru_lr_check", "dru_right_writer", "dru_sram_256x64"]),
    ("previous-row port", ["dru_prev_row", "dru_sram_256x128"]),
    ("stream skids and result FIFO", ["dru_skid", "dru_result_fifo"]),
    ("AXI4-Lite, control, status", ["dru_axil_regs", "dru_ctrl", "dru_reset_sync", "dru_clock_gate", "dru_front", "dru"]),
]
unit_of = {module: name for name, modules in units for module in modules}


def read_stat(path):
    sizes = {}
    module = None
    for line in open(path):
        header = re.match(r"=== (.+) ===", line)
        if header:
            name = header.group(1)
            module = None if name == "design hierarchy" else name.split("$")[0]
            if module is not None and module not in unit_of and not name.startswith(("dru128", "dru ")):
                sys.exit(f"unit sizes: module {name} belongs to no unit")
            continue
        if module is None:
            continue
        cell = re.match(r"\s+(\d+)\s+([\d.E+]+)\s+(\S+)$", line)
        if not cell:
            continue
        count, area, master = int(cell.group(1)), float(cell.group(2)), cell.group(3)
        if master == "cells":
            continue
        unit = unit_of.get(module)
        if unit is None:
            sys.exit(f"unit sizes: cells in module {module}, which belongs to no unit")
        entry = sizes.setdefault(unit, {"cells": 0, "flops": 0, "area": 0.0, "macros": 0})
        if master.startswith("fake"):
            entry["macros"] += count
        else:
            entry["cells"] += count
            entry["area"] += area
            if re.match(r"(DFF|SDF|DHL|DLL)", master):
                entry["flops"] += count
    if not sizes:
        sys.exit(f"unit sizes: no cells read from {path}")
    return sizes


# TABLE
# Cells, flops and standard-cell area of each unit, from hierarchical synthesis reports given as NAME=PATH.
blocks = [argument.split("=", 1) for argument in sys.argv[1:]]
if not blocks or any(len(block) != 2 for block in blocks):
    sys.exit("usage: unit_sizes.py NAME=synth_stat.txt ...")
tables = {name: read_stat(path) for name, path in blocks}
header = f"{'unit':<42}" + "".join(f"{name + ' cells':>14}{'flops':>8}{'um2':>10}" for name, _ in blocks)
print(header)
totals = {name: [0, 0, 0.0] for name, _ in blocks}
for unit, _ in units:
    row = f"{unit:<42}"
    for name, _ in blocks:
        entry = tables[name].get(unit, {"cells": 0, "flops": 0, "area": 0.0})
        row += f"{entry['cells']:>14,}{entry['flops']:>8,}{entry['area']:>10.1f}"
        totals[name][0] += entry["cells"]
        totals[name][1] += entry["flops"]
        totals[name][2] += entry["area"]
    print(row)
print(f"{'total, macros excluded':<42}" + "".join(f"{totals[name][0]:>14,}{totals[name][1]:>8,}{totals[name][2]:>10.1f}" for name, _ in blocks))
