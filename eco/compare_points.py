#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="changed compare points between release 1.1's synthesis and the patched one")
parser.add_argument("--ports", required=True, help="port list of the cut start design (yosys portlist)")
parser.add_argument("--status", required=True, help="equiv_status after equiv_simple")
parser.add_argument("--report", required=True)
parser.add_argument("--changed", required=True, help="changed registers, one a line")
parser.add_argument("--removed", required=True, help="registers of the start that the patched synthesis lacks")
args = parser.parse_args()


def fail(message):
    sys.exit(f"compare_points: {message}")


# compare points, one a bit
points = {}
for line in Path(args.ports).read_text().splitlines():
    match = re.fullmatch(r"(input|output) \[(\d+):(\d+)\] (\S+)", line.strip())
    if not match:
        if line.strip() and not line.startswith("module "):
            fail(f"unread line in the port list: {line}")
        continue
    direction, high, low, name = match.groups()
    if direction != "output":
        continue
    width = int(high) - int(low) + 1
    points[name] = width


def point_class(name):
    if "." not in name:
        return "output port"
    instance, pin = name.rsplit(".", 1)
    if instance.endswith("_reg"):
        return {"D": "register next state", "CLK": "register clock"}.get(pin, "register other")
    if pin in ("ENA", "SE", "CLK"):
        return "clock gate input"
    return "macro input"


# proof status
text = Path(args.status).read_text()
found = re.search(r"Found (\d+) \$equiv cells in \S+:\s*\n\s*Of those cells (\d+) are proven and (\d+) are unproven\.", text)
if not found:
    fail("no summary line in the equivalence status")
total, proven, unproven = (int(value) for value in found.groups())
bits = sum(points.values())
if total != bits:
    fail(f"{total} equivalence cells against {bits} compare points")
if proven + unproven != total:
    fail("proven and unproven do not add up")

changed_bits = {}
for line in text.splitlines():
    if "Unproven $equiv" not in line:
        continue
    match = re.search(r": \\(\S+)_gold(?: \[(\d+)\])? \\(\S+)_gate(?: \[(\d+)\])?$", line.strip())
    if not match or match.group(1) != match.group(3) or match.group(2) != match.group(4):
        fail(f"unread status line: {line}")
    name = match.group(1)
    if name not in points:
        fail(f"{name} is no compare point")
    changed_bits.setdefault(name, []).append(match.group(2))
if sum(len(value) for value in changed_bits.values()) != unproven:
    fail(f"{unproven} unproven cells, but {sum(len(value) for value in changed_bits.values())} listed")
if not changed_bits:
    fail("no compare point changed, so there is nothing to patch")

# only next-state functions are patched
changed = []
for name in sorted(changed_bits):
    if point_class(name) != "register next state":
        fail(f"{name} changed, which is not a register's next state")
    changed.append(name.rsplit(".", 1)[0])

classes = {}
for name, width in points.items():
    entry = classes.setdefault(point_class(name), [0, 0])
    entry[0] += width
    entry[1] += len(changed_bits.get(name, []))

lines = ["Compare points of release 1.1's synthesis against the patched synthesis", ""]
lines.append("Each point is proved by SAT on its whole combinational cone, registers, clock gates and macros cut by name.")
lines.append("")
lines.append(f"{'class':<24} {'bits':>7} {'proved':>7} {'changed':>8}")
for name in ("register next state", "register clock", "register other", "clock gate input", "macro input", "output port"):
    if name in classes:
        count, different = classes[name]
        lines.append(f"{name:<24} {count:>7} {count - different:>7} {different:>8}")
lines.append(f"{'total':<24} {bits:>7} {proven:>7} {unproven:>8}")
lines.append("")
lines.append("Output ports")
lines.append("")
lines.append(f"{'port':<20} {'bits':>5}  result")
for name, width in points.items():
    if point_class(name) == "output port":
        different = len(changed_bits.get(name, []))
        result = f"changed in {different} bits" if different else f"proved equal, {width} of {width} bits"
        lines.append(f"{name:<20} {width:>5}  {result}")
lines.append("")
lines.append(f"Changed points ({len(changed)}), each a register's next state")
lines.append("")
lines.extend(changed)
removed = [line.strip() for line in Path(args.removed).read_text().splitlines() if line.strip()]
lines.append("")
lines.append(f"Removed registers ({len(removed)}), left out of the comparison and taken out by the patch")
lines.append("")
lines.extend(removed)
Path(args.report).write_text("\n".join(lines) + "\n")
Path(args.changed).write_text("\n".join(changed) + "\n")
print(f"compare_points: {bits} points, {unproven} changed")
