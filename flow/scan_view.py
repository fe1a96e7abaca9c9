# ------------------------------------------------------------------
# scan_view.py    scan chain description of the hand-off netlist
# ------------------------------------------------------------------
import os
import re
import sys

from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from settings import Settings

if len(sys.argv) != 5:
    raise SystemExit("usage: openroad -python -exit scan_view.py DATABASE CHAIN_REPORT SHIFT_SDC OUTPUT")
database, chain_report, shift_sdc, output = sys.argv[1:5]
for path in (database, chain_report, shift_sdc):
    if not os.path.isfile(path):
        raise SystemExit(f"scan_view: {path} not found")
settings = Settings(os.path.join(os.path.dirname(os.path.abspath(__file__)), "settings.tcl"))
scan_family = re.compile(re.sub(r"_\d+$", "", settings.word("scan_cell")) + r"_\d+$")

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()


def plain_name(inst):
    return inst.getName().replace("\\", "")


# ------------------------------------------------------------------
# Shift settings
# ------------------------------------------------------------------
# Case analysis and periods come from the shift constraints. Both
# resets are held released, because test_mode hands rst_n straight to
# the core flip-flops and a low reset clears every chain.
constants = {}
periods = {}
with open(shift_sdc) as handle:
    for line in handle:
        match = re.match(r"^set_case_analysis\s+([01])\s+\[get_ports\s+(\w+)\]", line)
        if match:
            constants[match.group(2)] = match.group(1)
        match = re.match(r"^create_clock\s+-name\s+(\w+)\s+-period\s+([0-9.]+)\s", line)
        if match:
            periods[match.group(1)] = match.group(2)
for name in ("test_mode", "scan_en"):
    if name not in constants:
        raise SystemExit(f"scan_view: {shift_sdc} sets no case analysis on {name}")
if sorted(periods) != ["clk", "hclk"]:
    raise SystemExit(f"scan_view: {shift_sdc} defines clocks {sorted(periods)}, not clk and hclk")
constants.update({"rst_n": "1", "hresetn": "1"})

# ------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------
# Each clock port is followed forward through buffers, inverters and
# clock gates to the flip-flops' clock pins, counting inversions.
clock_cells = re.compile(r"^sg13g2_(buf|inv|slgcp|lgcp)_\d+$")
domains = {}
for port in periods:
    term = block.findBTerm(port)
    if term is None or term.getNet() is None:
        raise SystemExit(f"scan_view: clock port {port} is not connected")
    pending = [(term.getNet(), 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            if not iterm.isInputSignal() and iterm.getSigType() != "CLOCK":
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if scan_family.match(master) and iterm.getMTerm().getName() == "CLK":
                domains[inst.getName()] = (port, "falling" if inversions % 2 else "rising")
            elif clock_cells.match(master) and iterm.getMTerm().getName() in ("A", "CLK"):
                pending.append((inst.getFirstOutput().getNet(), inversions + ("_inv_" in master)))

# ------------------------------------------------------------------
# Chains traced back from the ports
# ------------------------------------------------------------------
# Each chain is walked from scan_out back through Q and SCD to
# scan_in. Repair and hold fixing may have put buffers and delay cells
# on the scan wires after stitching, so the walk passes those.
passing = re.compile(r"^sg13g2_(buf|dlygate4sd\d)_\d+$")


def source(net):
    while net is not None:
        inputs = [term.getName() for term in net.getBTerms() if term.getIoType() == "INPUT"]
        if inputs:
            return inputs[0], None
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            break
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if passing.match(master):
            net = inst.findITerm("A").getNet()
        elif scan_family.match(master) and drivers[0].getMTerm().getName() == "Q":
            return None, inst
        else:
            raise SystemExit(f"scan_view: scan wire {net.getName()} driven by {plain_name(inst)} ({master})")
    raise SystemExit("scan_view: a scan wire has no single driver")


def trace(number):
    term = block.findBTerm(f"scan_out[{number}]")
    if term is None:
        raise SystemExit(f"scan_view: no port scan_out[{number}]")
    flops = []
    port, inst = source(term.getNet())
    while inst is not None:
        if len(flops) > len(domains):
            raise SystemExit(f"scan_view: chain {number} loops")
        flops.append(inst)
        port, inst = source(inst.findITerm("SCD").getNet())
    if port != f"scan_in[{number}]":
        raise SystemExit(f"scan_view: chain {number} starts at {port}, not scan_in[{number}]")
    return flops[::-1]


# ------------------------------------------------------------------
# Chains against the stitch report
# ------------------------------------------------------------------
row = re.compile(r"^(\d+)\s+(\w+)\s+(\d+)\s+(\d+)\s+(\S+)\s+(\S+)$")
planned = {}
with open(chain_report) as handle:
    for number, line in enumerate(handle, 1):
        text = line.strip()
        if not text or text.startswith("#") or text.startswith("chain "):
            continue
        match = row.match(text)
        if not match:
            raise SystemExit(f"scan_view: {chain_report}:{number}: cannot parse: {text}")
        planned[int(match.group(1))] = (match.group(2), int(match.group(3)), match.group(5), match.group(6))
if sorted(planned) != list(range(len(planned))) or not planned:
    raise SystemExit(f"scan_view: {chain_report} lists chains {sorted(planned)}")

chains = []
for number in range(len(planned)):
    flops = trace(number)
    clocks = {domains.get(inst.getName(), ("none", "")) for inst in flops}
    if len(clocks) != 1:
        raise SystemExit(f"scan_view: chain {number} spans clocks {sorted(clocks)}")
    clock, edge = clocks.pop()
    found = (clock, len(flops), plain_name(flops[0]), plain_name(flops[-1]))
    if found != planned[number]:
        raise SystemExit(f"scan_view: chain {number} traces as {found}, the stitch report gives {planned[number]}")
    chains.append((clock, edge, flops))

stitched = len({inst.getName() for _, _, flops in chains for inst in flops})
if stitched != len(domains) or stitched != sum(len(flops) for _, _, flops in chains):
    raise SystemExit(f"scan_view: chains hold {stitched} of {len(domains)} scan flip-flops")

# ------------------------------------------------------------------
# Description
# ------------------------------------------------------------------
lines = [
    f"# scan chains of {block.getName()}, traced by flow/scan_view.py from {database}",
    "# cells run from scan_in to scan_out, named as in the hand-off netlist without escapes",
    "",
    "shift",
]
lines += [f"  {name:<10s} {value}" for name, value in sorted(constants.items())]
lines += [f"  {name:<10s} {period} ns" for name, period in sorted(periods.items())]
lines.append("")
for number, (clock, edge, flops) in enumerate(chains):
    lines += [
        f"chain {number}",
        f"  scan_in    scan_in[{number}]",
        f"  scan_out   scan_out[{number}]",
        f"  clock      {clock} {edge}",
        f"  length     {len(flops)}",
    ]
    lines += [f"  {position:5d}  {plain_name(inst)}" for position, inst in enumerate(flops, 1)]
    lines.append("")
with open(output, "w") as handle:
    handle.write("\n".join(lines))

for number, (clock, edge, flops) in enumerate(chains):
    print(f"scan_view: chain {number} {clock} {edge} {len(flops)} flip-flops")
print(f"scan_view: {len(chains)} chains, {stitched} flip-flops, written to {output}")
