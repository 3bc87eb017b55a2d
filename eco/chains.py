#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="scan chain report of the ECO: release 1.1's chains without the removed registers")
parser.add_argument("--start", required=True, type=Path, help="chain report of release 1.1's layout")
parser.add_argument("--removed", required=True, type=Path, help="registers that the patch removed, one a line")
parser.add_argument("--output", required=True, type=Path)
args = parser.parse_args()


def fail(message):
    sys.exit(f"eco chains: {message}")


def plain(name):
    return name.replace("\\", "")


removed = {plain(line.strip()) for line in args.removed.read_text().splitlines() if line.strip()}
lines = args.start.read_text().splitlines()
if not lines or lines[0].split()[:2] != ["chain", "clock"]:
    fail(f"{args.start} has no summary header")
end = lines.index("") if "" in lines else fail(f"{args.start} has no cell list")
summary = [line.split() for line in lines[1:end]]
header = lines[end + 1]
if header.split()[:3] != ["chain", "position", "instance"]:
    fail(f"{args.start} has no cell list header")

# cells in order, without the removed ones
cells = {}
found = set()
for line in lines[end + 2:]:
    if not line.strip():
        continue
    fields = line.split()
    if len(fields) != 7:
        fail(f"cell line not understood: {line}")
    if plain(fields[2]) in removed:
        found.add(plain(fields[2]))
        continue
    cells.setdefault(fields[0], []).append(fields)
if found != removed:
    fail(f"removed registers on no chain: {sorted(removed - found)}")

output = [lines[0]]
for fields in summary:
    listed = cells.get(fields[0], [])
    inverted = sum(int(cell[4]) for cell in listed) % 2 == 1
    output.append("  ".join(fields[:4] + [str(len(listed)), "yes" if inverted else "no"]))
output += ["", header]
for chain, listed in cells.items():
    for position, fields in enumerate(listed):
        output.append("  ".join([chain, str(position)] + fields[2:]))
args.output.write_text("\n".join(output) + "\n")
print(f"eco chains: {len(found)} registers taken out of {args.start.name}")
