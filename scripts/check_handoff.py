#!/usr/bin/env python3
import argparse
import bisect
import re
import struct
import sys
from pathlib import Path

DESIGN = "precoder_node"
CORNERS = ["SS", "FF"]
CLOCKS = {"clk", "pclk"}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M7"
SIGNAL_LAYERS = {f"M{index}" for index in range(1, 8)}

# rst_n and presetn are sampled by synchronizers, and their hold check is dropped in func.sdc
ASYNCHRONOUS = {"rst_n", "presetn"}

failures = []


def report(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def listed(names, count=8):
    names = sorted(names)
    more = f" and {len(names) - count} more" if len(names) > count else ""
    return ", ".join(names[:count]) + more


def read(path):
    if not path.is_file():
        raise FileNotFoundError(f"no {path}")
    return path.read_text(errors="replace")


def expand(width, names):
    ports = []
    for name in names:
        if width:
            high, low = int(width[0]), int(width[1])
            step = 1 if high >= low else -1
            ports += [f"{name}[{bit}]" for bit in range(low, high + step, step)]
        else:
            ports.append(name)
    return ports


def rtl_ports(path):
    text = re.sub(r"//[^\n]*", "", read(path))
    header = re.search(rf"module\s+{DESIGN}\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);", text, re.S)
    if not header:
        raise ValueError(f"no port list of {DESIGN} in {path}")
    ports = {}
    for match in re.finditer(r"\b(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)",
                             header.group(1)):
        width = match.group(2, 3) if match.group(2) else None
        for port in expand(width, [match.group(4)]):
            ports[port] = match.group(1)
    if not ports:
        raise ValueError(f"no ports parsed from {path}")
    return ports


# liberty
def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    root = {"type": "root", "args": [], "attrs": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if position + 1 < len(tokens) and tokens[position + 1] == ":":
            end = tokens.index(";", position)
            stack[-1]["attrs"][token] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
            continue
        if position + 1 < len(tokens) and tokens[position + 1] == "(":
            end = tokens.index(")", position)
            args = [item.strip('"') for item in tokens[position + 2:end] if item != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = {"type": token, "args": args, "attrs": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1]["attrs"][token] = args
                position = end + 2 if end + 1 < len(tokens) and tokens[end + 1] == ";" else end + 1
            continue
        raise ValueError(f"unparsed Liberty token {token!r} near token {position}")
    if len(stack) != 1:
        raise ValueError("unbalanced braces in Liberty")
    return root


def children(group, kind):
    return [item for item in group["groups"] if item["type"] == kind]


def numbers(value):
    return [float(item) for item in ",".join(value).replace('"', "").split(",") if item.strip()]


def liberty_pins(library):
    cells = [cell for cell in children(library, "cell") if cell["args"] == [DESIGN]]
    if len(cells) != 1:
        raise ValueError(f"expected one cell {DESIGN}, found {len(cells)}")
    pins = {}
    for pin in children(cells[0], "pin"):
        pins[pin["args"][0]] = pin
    for bus in children(cells[0], "bus"):
        for pin in children(bus, "pin"):
            pins[pin["args"][0]] = pin
    return pins


def arcs(pin):
    return [(timing["attrs"].get("related_pin", ""), timing["attrs"].get("timing_type", "combinational"), timing)
            for timing in children(pin, "timing")]


def table(timing, kind):
    groups = children(timing, kind)
    if len(groups) != 1:
        return None
    attrs = groups[0]["attrs"]
    values = numbers(attrs.get("values", []))
    index = numbers(attrs["index_1"]) if "index_1" in attrs else [0.0]
    if len(values) != len(index):
        raise ValueError(f"{kind} has {len(values)} values for {len(index)} loads")
    return index, values


def interpolate(index, values, point):
    if len(index) == 1:
        return values[0]
    position = min(max(bisect.bisect_left(index, point), 1), len(index) - 1)
    low, high = index[position - 1], index[position]
    return values[position - 1] + (values[position] - values[position - 1]) * (point - low) / (high - low)


def check_liberty(folder, ports, netlist):
    reached = netlist[1] if netlist else None
    found = {}
    for corner in CORNERS:
        path = folder / f"{DESIGN}_{corner}.lib"
        try:
            library = parse_liberty(read(path))
            libraries = children(library, "library")
            if len(libraries) != 1:
                raise ValueError("expected one library group")
            found[corner] = (libraries[0], liberty_pins(libraries[0]))
        except (OSError, ValueError) as error:
            report(False, f"liberty {corner}", str(error))
            continue
        pins = found[corner][1]
        missing = set(ports) - set(pins)
        extra = set(pins) - set(ports) - set(SUPPLIES)
        report(not missing and not extra, f"liberty {corner} ports",
               f"{len(pins)} pins" + (f", missing {listed(missing)}" if missing else "")
               + (f", not in the RTL {listed(extra)}" if extra else ""))

        faults = []
        unloaded = []
        for port, direction in ports.items():
            if port not in pins:
                continue
            pin = pins[port]
            if direction == "input" and port not in CLOCKS and (reached is None or port not in reached):
                if reached is None:
                    faults.append(f"{port} unchecked without a netlist")
                elif arcs(pin):
                    faults.append(f"{port} has arcs but no load in the netlist")
                else:
                    unloaded.append(port)
                continue
            kinds = {(related, kind) for related, kind, _ in arcs(pin)}
            if port in CLOCKS:
                if pin["attrs"].get("clock") != "true":
                    faults.append(f"{port} is no clock")
                if not {kind for _, kind in kinds} >= {"min_clock_tree_path", "max_clock_tree_path"}:
                    faults.append(f"{port} has no clock tree arcs")
            elif direction == "input":
                if not any(related in CLOCKS and kind.startswith("setup") for related, kind in kinds):
                    faults.append(f"{port} has no setup arc")
                if port not in ASYNCHRONOUS and not any(related in CLOCKS and kind.startswith("hold")
                                                        for related, kind in kinds):
                    faults.append(f"{port} has no hold arc")
            elif not any(related in CLOCKS and kind in ("rising_edge", "falling_edge") for related, kind in kinds):
                faults.append(f"{port} has no clock-to-output arc")
        report(not faults, f"liberty {corner} arcs",
               "every port has its clock arcs" if not faults else listed(faults, 6))
        if unloaded:
            print(f"note liberty {corner}: {len(unloaded)} inputs reach no cell and have no arc ({listed(unloaded)})")

    if len(found) < len(CORNERS):
        report(False, "liberty corners", "a corner is missing")
        report(False, "liberty FF clock-to-output below SS", "a corner is missing")
        return
    voltages = {corner: float(found[corner][0]["attrs"].get("nom_voltage", "nan")) for corner in CORNERS}
    report(voltages["SS"] < voltages["FF"], "liberty corners",
           f"nominal supply {voltages['SS']} V at SS and {voltages['FF']} V at FF")

    # clock-to-output, FF against SS at every load of the SS table
    compared = 0
    faults = []
    worst = None
    slow_pins = found["SS"][1]
    fast_pins = found["FF"][1]
    for port, direction in ports.items():
        if direction != "output" or port not in slow_pins:
            continue
        fast_arcs = {(related, kind): timing for related, kind, timing in arcs(fast_pins.get(port, {"groups": []}))}
        for related, kind, slow in arcs(slow_pins[port]):
            if related not in CLOCKS or kind not in ("rising_edge", "falling_edge"):
                continue
            fast = fast_arcs.get((related, kind))
            if fast is None:
                faults.append(f"{port} has no FF arc from {related}")
                continue
            for edge in ("cell_rise", "cell_fall"):
                slow_table = table(slow, edge)
                fast_table = table(fast, edge)
                if slow_table is None or fast_table is None:
                    faults.append(f"{port} {edge} from {related} is missing")
                    continue
                for load, slow_value in zip(*slow_table):
                    fast_value = interpolate(*fast_table, load)
                    compared += 1
                    ratio = fast_value / slow_value
                    if worst is None or ratio > worst[0]:
                        worst = (ratio, port, edge, load, slow_value, fast_value)
                    if fast_value >= slow_value:
                        faults.append(f"{port} {edge} at {load:g} fF: FF {fast_value:.1f} ps, SS {slow_value:.1f} ps")
    if not compared:
        faults.append("no clock-to-output arc compared")
    detail = f"{compared} points compared"
    if worst:
        ratio, port, edge, load, slow_value, fast_value = worst
        detail += (f", closest {port} {edge} at {load:g} fF: FF {fast_value:.1f} ps against SS {slow_value:.1f} ps"
                   f" ({100 * ratio:.0f}%)")
    report(not faults, "liberty FF clock-to-output below SS", detail if not faults else listed(faults, 4))


# lef
def check_lef(folder, ports, netlist):
    path = folder / f"{DESIGN}.lef"
    try:
        text = read(path)
    except OSError as error:
        report(False, "lef", str(error))
        return
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        body = match.group(2)
        layers = {}
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
                layers.setdefault(layer, 0)
            elif words[:1] in (["RECT"], ["POLYGON"]) and layer:
                layers[layer] += 1
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        pins[match.group(1)] = {"layers": {name: count for name, count in layers.items() if count},
                                "direction": direction.group(1).lower() if direction else "",
                                "use": use.group(1) if use else ""}
    missing = set(ports) - set(pins)
    extra = set(pins) - set(ports) - set(SUPPLIES)
    report(not missing and not extra, "lef ports",
           f"{len(pins)} pins" + (f", missing {listed(missing)}" if missing else "")
           + (f", not in the RTL {listed(extra)}" if extra else ""))

    faults = []
    for port, direction in ports.items():
        if port not in pins:
            continue
        pin = pins[port]
        if not pin["layers"]:
            faults.append(f"{port} has no shape")
        elif not set(pin["layers"]) <= SIGNAL_LAYERS:
            faults.append(f"{port} on {','.join(pin['layers'])}")
        if pin["direction"] != direction:
            faults.append(f"{port} is {pin['direction'] or 'undirected'}")
    used = sorted({layer for port in ports if port in pins for layer in pins[port]["layers"]})
    report(not faults, "lef signal pins", f"on {', '.join(used)}" if not faults else listed(faults, 6))

    for supply, use in SUPPLIES.items():
        pin = pins.get(supply)
        shapes = pin["layers"].get(SUPPLY_LAYER, 0) if pin else 0
        report(bool(pin) and pin["use"] == use and shapes > 0, f"lef {supply}",
               f"{shapes} shapes on {SUPPLY_LAYER}, use {pin['use']}" if pin else "no pin")


# netlist
# Returns the number of connections of each net, ports included, and the ports that reach an instance.
def netlist_nets(path, ports):
    text = re.sub(r"//[^\n]*", "", read(path))
    name = r"(\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)"
    connections = {}
    for match in re.finditer(r"\.\w+\s*\(\s*" + name + r"\s*\)", text):
        net = match.group(1).replace("\\", "").replace(" ", "")
        connections[net] = connections.get(net, 0) + 1
    if not connections:
        raise ValueError(f"no connections parsed from {path}")
    aliases = {}
    for match in re.finditer(r"\bassign\s+" + name + r"\s*=\s*" + name + r"\s*;", text):
        aliases[match.group(1).replace(" ", "")] = match.group(2).replace("\\", "").replace(" ", "")
    reached = set()
    for port in ports:
        net = aliases.get(port, port)
        if connections.get(net, 0):
            reached.add(port)
        connections[net] = connections.get(net, 0) + 1
    return connections, reached


# parasitics against the netlist
def check_spef(folder, ports, netlist):
    expected = None
    if netlist:
        expected = {net for net, count in netlist[0].items() if count >= 2}
    for corner in CORNERS:
        path = folder / f"{DESIGN}_{corner}.spef"
        try:
            text = read(path)
        except OSError as error:
            report(False, f"spef {corner}", str(error))
            continue
        names = {}
        section = re.search(r"^\*NAME_MAP\s*\n(.*?)^\*(?:PORTS|POWER_NETS|GROUND_NETS|D_NET)", text, re.S | re.M)
        if section:
            for line in section.group(1).splitlines():
                words = line.split()
                if len(words) >= 2:
                    names[words[0]] = words[1]
        nets = set()
        for match in re.finditer(r"^\*D_NET\s+(\S+)", text, re.M):
            nets.add(names.get(match.group(1), match.group(1)).replace("\\", ""))
        if not nets:
            report(False, f"spef {corner} nets", "no *D_NET parsed")
            continue
        if expected is None:
            report(False, f"spef {corner} nets", f"{len(nets)} nets, not compared without a netlist")
            continue
        missing = expected - nets
        report(not missing, f"spef {corner} nets",
               f"{len(nets)} nets for {len(expected)} connected nets of the netlist"
               + (f", missing {listed(missing)}" if missing else ""))


# constraints
def check_sdc(folder, ports, netlist):
    path = folder / f"{DESIGN}.sdc"
    try:
        text = read(path).replace("\\\n", " ")
    except OSError as error:
        report(False, "sdc", str(error))
        return
    clocks = set(re.findall(r"create_clock\s+-name\s+(\S+)", text))
    report(clocks >= CLOCKS, "sdc clocks", ", ".join(sorted(clocks)) or "none")
    budgets = {}
    for match in re.finditer(r"^set_(input|output)_delay\s+\S+.*?(-min|-max).*\[get_ports \{(\S+?)\}\]\s*$", text, re.M):
        budgets.setdefault(match.group(3), set()).add((match.group(1), match.group(2)))
    bounded = set()
    for match in re.finditer(r"^set_max_delay\b(.*)$", text, re.M):
        bounded |= set(re.findall(r"\[get_ports \{(\S+?)\}\]", match.group(1)))
    faults = []
    for port, direction in ports.items():
        if port in CLOCKS:
            continue
        if port in ASYNCHRONOUS:
            if port not in bounded:
                faults.append(f"{port} without set_max_delay")
            continue
        wanted = {(direction, "-min"), (direction, "-max")}
        if not wanted <= budgets.get(port, set()):
            faults.append(port)
    report(not faults, "sdc port budgets",
           f"{len(budgets)} ports with -min and -max delays" if not faults else f"no budget on {listed(faults)}")

    for corner in CORNERS:
        path = folder / f"{DESIGN}_{corner}.model.sdc"
        try:
            model = read(path)
        except OSError as error:
            report(False, f"model sdc {corner}", str(error))
            continue
        drivers = len(re.findall(r"^set_(?:driving_cell|drive)\b", model, re.M))
        uncertainty = re.findall(r"^set_clock_uncertainty\s+(?:-\w+\s+)*(\S+)", model, re.M)
        nonzero = [value for value in uncertainty if float(value) != 0.0]
        report(drivers == 0 and not nonzero, f"model sdc {corner}",
               f"{drivers} driving cells, uncertainty {', '.join(uncertainty) or 'unset'}")


# layout
def gds_structures(path):
    defined = []
    referenced = set()
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4:
            raise ValueError(f"bad record at byte {position}")
        body = data[position + 4:position + length]
        if kind == 0x0606:
            defined.append(body.rstrip(b"\0").decode())
        elif kind == 0x1206:
            referenced.add(body.rstrip(b"\0").decode())
        elif kind == 0x0400:
            return defined, referenced
        position += length
    raise ValueError("no end of library record")


def check_gds(folder, ports, netlist):
    path = folder / f"{DESIGN}.gds"
    if not path.is_file():
        report(False, "gds", f"no {path}")
        return
    try:
        defined, referenced = gds_structures(path)
    except ValueError as error:
        report(False, "gds", str(error))
        return
    tops = sorted(set(defined) - referenced)
    report(tops == [DESIGN], "gds top cell", f"{', '.join(tops) or 'none'} of {len(defined)} structures")


def main():
    root = Path(__file__).resolve().parent.parent
    parser = argparse.ArgumentParser(description="sanity checks of the hand-off views")
    parser.add_argument("folder", nargs="?", type=Path, default=root / "build" / "flow" / "handoff")
    parser.add_argument("--rtl", type=Path, default=root / "rtl" / f"{DESIGN}.v")
    args = parser.parse_args()

    try:
        ports = rtl_ports(args.rtl)
    except (OSError, ValueError) as error:
        report(False, "rtl ports", str(error))
        return 1
    print(f"{len(ports)} ports in {args.rtl}")

    netlist = None
    try:
        netlist = netlist_nets(args.folder / f"{DESIGN}.v", ports)
        report(True, "netlist", f"{len(netlist[0])} nets, {len(netlist[1])} ports reach a cell")
    except (OSError, ValueError) as error:
        report(False, "netlist", str(error))

    for check in (check_lef, check_liberty, check_spef, check_sdc, check_gds):
        try:
            check(args.folder, ports, netlist)
        except Exception as error:
            report(False, check.__name__, f"crashed: {error!r}")

    print(f"{len(failures)} failed" if failures else "all passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
