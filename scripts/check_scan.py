import argparse
import re
import sys
from collections import Counter

import odb

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("chains", help="chain order written by the scan stitch step")
parser.add_argument("--chains-expected", type=int, default=8)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL  {message}")


def cell(inst):
    return inst.getMaster().getName()


def is_repeater(inst):
    return re.match(r"(BUF|HB)", cell(inst)) is not None


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


# Scan loads a net reaches through buffers: SI of a scan flop, D of a lockup latch, or a scan output port.
def scan_loads(net):
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        for bterm in current.getBTerms():
            if bterm.getName().startswith("scan_out["):
                found.append(("port", bterm.getName()))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if cell(inst).startswith("SDF") and pin == "SI":
                found.append(("flop", inst.getName()))
            elif cell(inst).startswith("DLL") and pin == "D":
                found.append(("lockup", inst.getName()))
            elif is_repeater(inst):
                next_net = output_net(inst)
                if next_net is not None:
                    pending.append(next_net)
    return found


def clock_source(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        bterms = list(net.getBTerms())
        if bterms:
            return bterms[0].getName()
        source = driver(net)
        if source is None:
            return None
        source_inst = source.getInst()
        if cell(source_inst).startswith("ICG"):
            net = source_inst.findITerm("CLK").getNet()
        elif re.match(r"(BUF|INV|HB)", cell(source_inst)):
            net = source_inst.findITerm("A").getNet()
        else:
            return None
    return None


def data_flops(net):
    found = []
    pending = [net]
    while pending:
        current = pending.pop()
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if cell(inst).startswith("SDF") and iterm.getMTerm().getName() == "D":
                found.append(inst.getName())
            elif re.match(r"(BUF|INV|HB)", cell(inst)):
                next_net = output_net(inst)
                if next_net is not None:
                    pending.append(next_net)
    return found


# CHAIN ORDER FILE
listed = {}
for line in open(args.chains):
    if line.startswith("#") or not line.strip():
        continue
    chain, kind, name, _ = line.split()
    listed.setdefault(int(chain), []).append(("port" if kind == "scan_out" else kind, name))
if sorted(listed) != list(range(args.chains_expected)):
    fail(f"chain file lists chains {sorted(listed)}, expected 0 to {args.chains_expected - 1}")

# SYNCHRONIZERS
first_stages = {}
for port in ("rst_n", "axil_rst_n"):
    bterm = block.findBTerm(port)
    stages = data_flops(bterm.getNet()) if bterm and bterm.getNet() else []
    if len(stages) != 1:
        fail(f"{port} reaches {len(stages)} flops, expected one synchronizer first stage")
        continue
    second = data_flops(output_net(block.findInst(stages[0])))
    first_stages[stages[0]] = second[0] if len(second) == 1 else None

# TRACE
scan_flops = {inst.getName() for inst in block.getInsts() if cell(inst).startswith("SDF")}
stitched = Counter()
lengths = []
lockups = 0
for chain in range(args.chains_expected):
    port = block.findBTerm(f"scan_in[{chain}]")
    if port is None or port.getNet() is None:
        fail(f"chain {chain}: no scan_in[{chain}]")
        continue
    traced = []
    net = port.getNet()
    while True:
        loads = scan_loads(net)
        if len(loads) != 1:
            fail(f"chain {chain}: after {traced[-1][1] if traced else port.getName()} the scan path reaches "
                 f"{len(loads)} scan loads {loads[:3]}")
            break
        kind, name = loads[0]
        traced.append(loads[0])
        if kind == "port":
            break
        inst = block.findInst(name)
        net = output_net(inst)
        if net is None or len(traced) > len(scan_flops) + 64:
            fail(f"chain {chain}: broken at {name}")
            break

    flops = [name for kind, name in traced if kind == "flop"]
    lengths.append(len(flops))
    stitched.update(flops)
    if traced and traced[-1] != ("port", f"scan_out[{chain}]"):
        fail(f"chain {chain}: ends at {traced[-1][1]}, expected scan_out[{chain}]")
    expected = [entry for entry in listed.get(chain, []) if entry[0] != "scan_in"]
    if traced != expected:
        fail(f"chain {chain}: netlist order differs from the chain file "
             f"({len(traced)} elements traced, {len(expected)} listed)")

    # Clock changes and lockup latches.
    previous_flop = None
    latch_between = None
    for kind, name in traced:
        if kind == "lockup":
            latch_between = name
            lockups += 1
            continue
        if kind != "flop":
            continue
        if previous_flop is not None:
            launch = clock_source(block.findInst(previous_flop))
            capture = clock_source(block.findInst(name))
            if launch != capture:
                if latch_between is None:
                    fail(f"chain {chain}: {previous_flop} ({launch}) to {name} ({capture}) without a lockup latch")
                elif clock_source(block.findInst(latch_between)) != launch:
                    fail(f"chain {chain}: lockup {latch_between} is not clocked by {launch}")
            elif latch_between is not None:
                fail(f"chain {chain}: lockup {latch_between} between flops of one clock")
        if previous_flop in first_stages and first_stages[previous_flop] != name:
            fail(f"chain {chain}: synchronizer first stage {previous_flop} feeds {name} in the chain")
        previous_flop = name
        latch_between = None
    if previous_flop in first_stages:
        fail(f"chain {chain}: ends on synchronizer first stage {previous_flop}")

# COVERAGE AND BALANCE
missing = scan_flops - set(stitched)
repeated = [name for name, count in stitched.items() if count > 1]
if missing:
    fail(f"{len(missing)} scan flops in no chain ({sorted(missing)[0]})")
if repeated:
    fail(f"{len(repeated)} flops in more than one chain ({repeated[0]})")
if lengths and max(lengths) - min(lengths) > 1:
    fail(f"chains unbalanced: {lengths}")

print(f"chains {len(lengths)}, flops {sum(lengths)} of {len(scan_flops)}, lengths {min(lengths, default=0)} to "
      f"{max(lengths, default=0)}, lockup latches {lockups}")
print(f"scan check: {len(failures)} failed")
sys.exit(1 if failures else 0)
