#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="splice the wiring of the routed nets into the patched DEF")
parser.add_argument("--patched", required=True, help="DEF of the patched database")
parser.add_argument("--routed", required=True, help="DEF of the scratch session, held nets special")
parser.add_argument("--nets", required=True, nargs="+", help="lists of the routed nets, a name first on each line")
parser.add_argument("--output", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"splice: {message}")


def sections(lines):
    """Line ranges of each top-level section, by its keyword."""
    found = {}
    start = None
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if start is None and words[0] in ("VIAS", "NETS", "SPECIALNETS", "COMPONENTS", "PINS"):
            start = (words[0], index)
        elif start and words[0] == "END" and len(words) > 1 and words[1] == start[0]:
            found[start[0]] = (start[1], index)
            start = None
    return found


def entries(lines, first, last):
    """Statements of a section: name and the list of their lines."""
    result = {}
    order = []
    current = None
    for line in lines[first + 1:last]:
        if current is None:
            match = re.match(r"\s*- (\S+)", line)
            if not match:
                fail(f"unread line in a section: {line.strip()}")
            current = [match.group(1), []]
        current[1].append(line)
        if line.rstrip().endswith(";"):
            result[current[0]] = current[1]
            order.append(current[0])
            current = None
    if current is not None:
        fail(f"statement of {current[0]} does not end")
    return result, order


def connections(statement):
    text = " ".join(statement)
    text = text.split("+ ROUTED")[0].split("+ FIXED")[0]
    return tuple(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text))


names = []
for path in args.nets:
    for line in Path(path).read_text().splitlines():
        match = re.match(r"([^#\s]\S*)", line)
        if match:
            names.append(match.group(1))
if len(set(names)) != len(names):
    fail("a net is listed twice")

patched = Path(args.patched).read_text().splitlines()
routed = Path(args.routed).read_text().splitlines()
patched_sections = sections(patched)
routed_sections = sections(routed)
for name in ("NETS", "COMPONENTS"):
    if name not in patched_sections or name not in routed_sections:
        fail(f"no {name} section")
patched_nets, patched_order = entries(patched, *patched_sections["NETS"])
routed_nets, routed_order = entries(routed, *routed_sections["NETS"])

# The scratch DEF lists the held nets here too, with their pins only.
missing = sorted(set(names) - set(routed_nets))
if missing:
    fail(f"listed nets missing from the routed DEF: {missing[:5]}")
wired = sorted(name for name, statement in routed_nets.items()
               if name not in names and re.search(r"\+ (ROUTED|FIXED|COVER)", " ".join(statement)))
if wired:
    fail(f"nets that are not listed have regular wires in the routed DEF: {wired[:5]}")
routed_nets = {name: routed_nets[name] for name in names}
if patched[patched_sections["COMPONENTS"][0]:patched_sections["COMPONENTS"][1]] != \
        routed[routed_sections["COMPONENTS"][0]:routed_sections["COMPONENTS"][1]]:
    fail("the components differ between the patched and the routed DEF")
for name in names:
    if name not in patched_nets:
        fail(f"net {name} is not in the patched DEF")
    if connections(patched_nets[name]) != connections(routed_nets[name]):
        fail(f"net {name} connects other pins in the routed DEF")

# vias the router defined
via_lines = []
if "VIAS" in routed_sections:
    routed_vias, routed_via_order = entries(routed, *routed_sections["VIAS"])
    patched_vias = entries(patched, *patched_sections["VIAS"])[0] if "VIAS" in patched_sections else {}
    for name in routed_via_order:
        if name in patched_vias:
            if patched_vias[name] != routed_vias[name]:
                fail(f"via {name} differs between the two DEFs")
        else:
            via_lines.extend(routed_vias[name])

output = []
first, last = patched_sections["NETS"]
for index, line in enumerate(patched[:first + 1]):
    output.append(line)
for name in patched_order:
    output.extend(routed_nets[name] if name in routed_nets else patched_nets[name])
output.extend(patched[last:])

new_vias = sum(1 for line in via_lines if re.match(r"\s*- ", line))
if via_lines:
    if "VIAS" in patched_sections:
        via_first, via_last = patched_sections["VIAS"]
        output[via_first] = f"VIAS {len(entries(patched, via_first, via_last)[0]) + new_vias} ;"
        output[via_last:via_last] = via_lines
    else:
        at = patched_sections["COMPONENTS"][0]
        output[at:at] = [f"VIAS {new_vias} ;", *via_lines, "END VIAS"]

Path(args.output).write_text("\n".join(output) + "\n")
print(f"splice: {len(names)} nets spliced, {new_vias} vias added")
