#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="fan-in cones of the changed registers in the patched synthesis")
parser.add_argument("--netlist", required=True, help="patched synthesis")
parser.add_argument("--changed", required=True, help="changed registers, one a line")
parser.add_argument("--tcl", required=True, help="cone as Tcl lists, read by the patch stage")
parser.add_argument("--report", required=True)
parser.add_argument("--prefix", default="eco_")
args = parser.parse_args()


def fail(message):
    sys.exit(f"cone: {message}")


# pin directions from the kit's LEF views
lef_dir = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lef"
lef_files = sorted(lef_dir.glob("asap7sc7p5t_28_*_1x_*.lef")) + sorted(lef_dir.glob("fake*.lef"))
outputs = {}
for lef in lef_files:
    macro = pin = None
    for line in lef.read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
            outputs.setdefault(macro, set())
        elif len(words) >= 2 and words[0] == "PIN" and macro:
            pin = words[1]
        elif len(words) >= 2 and words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
            outputs[macro].add(pin)
        elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
            pin = None

# netlist
text = Path(args.netlist).read_text()
ports = {}
for direction, name in re.findall(r"^\s*(input|output)\s+(?:\[\d+:\d+\]\s+)?(\S+);", text, re.M):
    ports[name] = direction
instances = {}
drivers = {}
assigned = set()
statement = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_]\S*)\s*\((.*?)\);", re.S | re.M)
connection = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
for master, name, body in statement.findall(text):
    if master in ("module", "input", "output", "wire", "assign"):
        continue
    if master not in outputs:
        fail(f"{name} is a {master}, which no LEF view has")
    name = name.lstrip("\\")
    pins = {pin: net.lstrip("\\") for pin, net in connection.findall(body)}
    instances[name] = (master, pins)
    for pin, net in pins.items():
        if pin in outputs[master]:
            if net in drivers:
                fail(f"net {net} has two drivers")
            drivers[net] = (name, pin)
for target in re.findall(r"^\s*assign\s+(\S+)", text, re.M):
    assigned.add(target)


def is_sequential(master):
    return master.startswith(("DFF", "SDF", "ICG", "DLL", "DHL", "fake"))


def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def new_name(name):
    return args.prefix + re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")


# cones back to registers, macros and input ports
cells = {}
leaves = {}
roots = []
order = []


def visit(net):
    if net in leaves or net in cells:
        return
    base = re.sub(r"\[\d+\]$", "", net)
    if net not in drivers:
        if ports.get(base) == "input" or ports.get(net) == "input":
            leaves[net] = ("port", net, "")
            return
        if net in assigned or base in assigned:
            fail(f"net {net} is driven by an assign")
        fail(f"net {net} has no driver")
    name, pin = drivers[net]
    master, pins = instances[name]
    if is_sequential(master):
        leaves[net] = ("pin", database_name(name), pin)
        return
    cells[net] = name
    for other, input_net in pins.items():
        if other not in outputs[master]:
            visit(input_net)
    order.append(name)


changed = [line.strip() for line in Path(args.changed).read_text().splitlines() if line.strip()]
for register in changed:
    if register not in instances:
        fail(f"register {register} is not in the patched synthesis")
    master, pins = instances[register]
    if not master.startswith("DFF") or "D" not in pins:
        fail(f"{register} is a {master}, not a flip-flop with D")
    visit(pins["D"])
    roots.append((database_name(register), pins["D"]))


# Tcl lists: cells {name master {pin net ...}}, leaves {net kind object pin}, roots {register net}
def quote(value):
    return "{" + value + "}"


def net_key(net):
    return quote(new_name(net))


lines = ["set eco_cells {"]
for name in order:
    master, pins = instances[name]
    pairs = " ".join(f"{pin} {net_key(net)}" for pin, net in pins.items())
    lines.append(f"    {{{quote(new_name(name))} {master} {{{pairs}}}}}")
lines.append("}")
lines.append("set eco_leaves {")
for net, (kind, item, pin) in leaves.items():
    lines.append(f"    {{{net_key(net)} {kind} {quote(item)} {quote(pin)}}}")
lines.append("}")
lines.append("set eco_roots {")
for register, net in roots:
    lines.append(f"    {{{quote(register)} {net_key(net)}}}")
lines.append("}")
Path(args.tcl).write_text("\n".join(lines) + "\n")

report = [f"Fan-in cones of the {len(changed)} changed registers in the patched synthesis", ""]
report.append(f"{len(order)} gates, {len(leaves)} leaves")
report.append("")
report.append(f"{'new cell':<28} {'master':<24} synthesis name")
for name in order:
    report.append(f"{new_name(name):<28} {instances[name][0]:<24} {name}")
report.append("")
report.append(f"{'leaf':<48} kind")
for net, (kind, item, pin) in sorted(leaves.items(), key=lambda entry: entry[1][1]):
    report.append(f"{item + ('/' + pin if pin else ''):<48} {'input port' if kind == 'port' else 'instance pin'}")
Path(args.report).write_text("\n".join(report) + "\n")
print(f"cone: {len(order)} gates, {len(leaves)} leaves, {len(roots)} roots")
