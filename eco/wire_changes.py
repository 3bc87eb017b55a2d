#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="nets whose wires differ between release 1.1 and the ECO")
parser.add_argument("--start", required=True, help="release 1.1's final DEF")
parser.add_argument("--final", required=True, help="the ECO's final DEF")
parser.add_argument("--patch", required=True, help="the patch's nets")
parser.add_argument("--spares", required=True, help="the spares' nets")
parser.add_argument("--released", required=True, help="held nets released by the route, with reasons")
parser.add_argument("--report", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"wire_changes: {message}")


def read_section(path, keyword):
    statements = {}
    inside = False
    current = None
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if not inside:
                inside = bool(words) and words[0] == keyword
                continue
            if words[:2] == ["END", keyword]:
                break
            if current is None:
                match = re.match(r"\s*- (\S+)", line)
                if not match:
                    fail(f"unread line in {keyword} of {path}: {line.strip()}")
                current = [match.group(1), []]
            current[1].append(line.strip())
            if line.rstrip().endswith(";"):
                statements[current[0]] = " ".join(current[1])
                current = None
    if not inside:
        fail(f"no {keyword} section in {path}")
    return statements


def split(statement):
    """Pins, use and wiring of a net statement."""
    head, _, wiring = statement.partition("+ ROUTED")
    pins = frozenset(re.findall(r"\(\s*(\S+\s+\S+)\s*\)", head))
    use = re.search(r"\+ USE (\S+)", head)
    return pins, use.group(1) if use else "SIGNAL", wiring


def names(path, with_reason=False):
    result = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"([^#\s]\S*)\s*(.*)", line)
        if match:
            result[match.group(1)] = match.group(2)
    return result


start = read_section(args.start, "NETS")
final = read_section(args.final, "NETS")
patch = names(args.patch)
spares = names(args.spares)
released = names(args.released) if Path(args.released).exists() else {}

added = sorted(set(final) - set(start))
removed = sorted(set(start) - set(final))
rewired = []
repinned = []
for name in sorted(set(start) & set(final)):
    old_pins, old_use, old_wiring = split(start[name])
    new_pins, new_use, new_wiring = split(final[name])
    if old_wiring != new_wiring:
        rewired.append(name)
    if old_pins != new_pins:
        repinned.append(name)

# every change has its cause
problems = []
for name in added + rewired:
    if name not in patch and name not in spares and name not in released:
        problems.append(f"{name} has new wires, but is neither a patch, spare nor released net")
# a clock net is routed again only where the patch took one of its sinks away
clock_nets = [name for name in rewired if split(final[name])[1] == "CLOCK"]
for name in clock_nets:
    old_pins, new_pins = split(start[name])[0], split(final[name])[0]
    if name not in patch or not new_pins < old_pins:
        problems.append(f"clock net {name} has new wires, but lost no sink to the patch")
for name in repinned:
    if name not in patch:
        problems.append(f"{name} connects other pins, but is no patch net")
for name in list(patch) + list(spares):
    if name not in final:
        problems.append(f"{name} is listed, but not in the final DEF")
if read_section(args.start, "SPECIALNETS") != read_section(args.final, "SPECIALNETS"):
    problems.append("the supply nets' special wires differ")

lines = ["Nets whose wires differ from release 1.1's", ""]
lines.append(f"{'kind':<34} {'nets':>6}")
lines.append(f"{'new nets, routed':<34} {len(added):>6}")
lines.append(f"{'nets routed again':<34} {len(rewired):>6}")
lines.append(f"{'  of them patch nets':<34} {sum(1 for name in rewired if name in patch):>6}")
lines.append(f"{'  of them released held nets':<34} {sum(1 for name in rewired if name in released):>6}")
lines.append(f"{'nets removed with their drivers':<34} {len(removed):>6}")
lines.append(f"{'nets with other pins':<34} {len(repinned):>6}")
lines.append(f"{'new wires in all':<34} {len(added) + len(rewired):>6}")
lines.append("")
lines.append("Held nets released by the route, each routed again")
lines.append("")
for name in sorted(released):
    lines.append(f"{name}  {released[name]}")
if not released:
    lines.append("none")
lines.append("")
lines.append("Clock nets routed again, each without the sinks that the patch removed")
lines.append("")
for name in clock_nets:
    lost = sorted(split(start[name])[0] - split(final[name])[0])
    lines.append(f"{name}  {len(lost)} sinks removed: {', '.join(lost)}")
if not clock_nets:
    lines.append("none")
lines.append("")
lines.append("Every other net, the other clock nets and the clock trunk included, keeps release 1.1's wires.")
if problems:
    lines.append("")
    lines.append("Problems")
    lines.append("")
    lines.extend(problems)
Path(args.report).write_text("\n".join(lines) + "\n")
if problems:
    fail(f"{len(problems)} problems, first: {problems[0]}")
print(f"wire_changes: {len(added)} new nets and {len(rewired)} nets routed again, {len(clock_nets)} of them clock "
      f"nets, {len(released)} held nets released")
