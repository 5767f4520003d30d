#!/usr/bin/env python3
"""Check a scan chain order file against a netlist and write the chain table for the shift testbench.

Usage: scan_chains.py CHAINS NETLIST TABLE
"""
import re
import sys

CHAIN_COUNT = 8
FLOP_CELL = re.compile(r"SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
LATCH_CELL = re.compile(r"D[HL]Lx\d+_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)


def fail(message):
    sys.exit(f"scan_chains: {message}")


# The database escapes brackets in instance names and Verilog escapes whole names, so both
# sides are compared without backslashes.
def plain(name):
    return name.replace("\\", "")


def read_cells(netlist):
    with open(netlist) as handle:
        text = handle.read()
    cells = {}
    for cell, name in INSTANCE.findall(text):
        cells[plain(name)] = cell
    return cells


# The flow writes one element a line, 'CHAIN KIND INSTANCE CLOCK' under a header line. Each
# line is rewritten into the grammar below ('chain N', 'in PORT', flop names, 'latch NAME',
# 'out PORT'), so both are held to the same rules.
HEADER = "# chain kind instance clock"


def translate(path):
    with open(path) as handle:
        raw = handle.read().split("\n")
    if raw and raw[-1] == "":
        raw.pop()
    if not raw or raw[0] != HEADER:
        fail(f"{path}:1: expected the header '{HEADER}'")
    lines = []
    current = None
    for number, line in enumerate(raw[1:], 2):
        words = line.split(" ")
        if len(words) != 4 or not words[0].isdigit():
            fail(f"{path}:{number}: expected 'CHAIN KIND INSTANCE CLOCK', found '{line}'")
        chain, kind, name, clock = words
        if chain != current:
            lines.append(f"chain {chain}")
            current = chain
        if kind in ("scan_in", "scan_out") and clock == "-":
            lines.append(f"{'in' if kind == 'scan_in' else 'out'} {name}")
        elif kind in ("flop", "lockup") and clock in ("clk", "axil_clk"):
            lines.append(name if kind == "flop" else f"latch {name}")
        else:
            fail(f"{path}:{number}: unknown element '{line}'")
    return lines


def parse_chains(path, cells):
    chains = {}
    seen = set()
    ports_in = set()
    ports_out = set()
    current = None
    previous_latch = False

    lines = translate(path)

    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        words = line.split(" ")
        if line != line.strip() or "" in words:
            fail(f"{where}: stray white space in '{line}'")

        # CHAIN HEADER AND PORTS
        if words[0] == "chain":
            if current is not None:
                fail(f"{where}: chain {current['index']} has no out line")
            if len(words) != 2 or not words[1].isdigit():
                fail(f"{where}: expected 'chain N', found '{line}'")
            index = int(words[1])
            if index in chains or index >= CHAIN_COUNT:
                fail(f"{where}: chain {index} repeated or out of range")
            current = {"index": index, "in": None, "out": None, "flops": [], "latches": 0}
            previous_latch = False
            continue
        if current is None:
            fail(f"{where}: '{line}' before the first chain line")
        if words[0] == "in":
            match = re.fullmatch(r"scan_in\[(\d)\]", words[1]) if len(words) == 2 else None
            if current["in"] is not None or current["flops"] or not match:
                fail(f"{where}: expected one 'in scan_in[K]' right after the chain line, found '{line}'")
            if int(match[1]) >= CHAIN_COUNT or match[1] in ports_in:
                fail(f"{where}: scan_in[{match[1]}] out of range or used twice")
            ports_in.add(match[1])
            current["in"] = int(match[1])
            continue
        if current["in"] is None:
            fail(f"{where}: chain {current['index']} does not start with an in line")
        if words[0] == "out":
            match = re.fullmatch(r"scan_out\[(\d)\]", words[1]) if len(words) == 2 else None
            if not match or int(match[1]) >= CHAIN_COUNT or match[1] in ports_out:
                fail(f"{where}: expected 'out scan_out[K]' with K unused, found '{line}'")
            if not current["flops"] or previous_latch:
                fail(f"{where}: chain {current['index']} must end on a flop")
            ports_out.add(match[1])
            current["out"] = int(match[1])
            chains[current["index"]] = current
            current = None
            continue

        # ELEMENTS
        if words[0] == "latch":
            if len(words) != 2:
                fail(f"{where}: expected 'latch INSTANCE', found '{line}'")
            name = plain(words[1])
            if not current["flops"] or previous_latch:
                fail(f"{where}: lockup latch {name} must follow a flop")
            if not LATCH_CELL.match(cells.get(name, "")):
                fail(f"{where}: {name} is not a latch cell in the netlist ({cells.get(name, 'missing')})")
            current["latches"] += 1
            previous_latch = True
        elif len(words) == 1 and words[0] not in ("chain", "in", "out"):
            name = plain(words[0])
            if not FLOP_CELL.match(cells.get(name, "")):
                fail(f"{where}: {name} is not a scan flop in the netlist ({cells.get(name, 'missing')})")
            current["flops"].append(name)
            previous_latch = False
        else:
            fail(f"{where}: unknown line '{line}'")
        if name in seen:
            fail(f"{where}: {name} appears twice")
        seen.add(name)

    if current is not None:
        fail(f"{path}: chain {current['index']} has no out line")
    if sorted(chains) != list(range(CHAIN_COUNT)):
        fail(f"{path}: chains {sorted(chains)} found, {CHAIN_COUNT} expected")

    # Every scan flop of the netlist must be on exactly one chain.
    loose = sorted(name for name, cell in cells.items() if FLOP_CELL.match(cell) and name not in seen)
    if loose:
        fail(f"{len(loose)} scan flops of the netlist are on no chain, first {loose[0]}")
    return [chains[index] for index in range(CHAIN_COUNT)]


def main():
    if len(sys.argv) != 4:
        fail("usage: scan_chains.py CHAINS NETLIST TABLE")
    chains_path, netlist, table = sys.argv[1:]
    cells = read_cells(netlist)
    chains = parse_chains(chains_path, cells)

    with open(table, "w") as handle:
        handle.write("initial begin\n")
        for chain in chains:
            index = chain["index"]
            handle.write(f"  chain_in[{index}] = {chain['in']};\n")
            handle.write(f"  chain_out[{index}] = {chain['out']};\n")
            handle.write(f"  chain_length[{index}] = {len(chain['flops'])};\n")
        handle.write("end\n")

    for chain in chains:
        print(f"chain {chain['index']}: scan_in[{chain['in']}] to scan_out[{chain['out']}], "
              f"{len(chain['flops'])} flops, {chain['latches']} lockup latches")


if __name__ == "__main__":
    main()
