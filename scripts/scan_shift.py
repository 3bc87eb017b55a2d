#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MACRO_MODELS = ROOT / "tb" / "models"
MACROS = ("fakeram_256x64", "fakeram_256x128", "fakeregfile_128x64")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(L|R|SL)$")
CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
CHAINS = 17

# Clock to output of every flip-flop, in ns. The gates and the clock tree have no delay, so without it a
# flip-flop on a deeper clock branch could take the new value of the flip-flop ahead of it, depending on the
# order in which the simulator evaluates events.
FLOP_DELAY = 0.01

# macro pins that must stay low while scan_enable is high
MACRO_ENABLES = {
    "fakeram_256x64": ("ce_in", "we_in"),
    "fakeram_256x128": ("ce_in", "we_in"),
    "fakeregfile_128x64": ("wen_in", "ren_in"),
}


class CheckError(Exception):
    pass


# netlist

KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)\s*;", re.M)


class Netlist:
    def __init__(self, path):
        if not path.is_file():
            raise CheckError(f"netlist {path} not found")
        self.path = path
        self.text = path.read_text()
        modules = re.findall(r"^\s*module\s+(\w+)", self.text, re.M)
        if modules != ["precoder_node"]:
            raise CheckError(f"{path} must hold the flat module precoder_node alone, found {modules or 'none'}")
        self.ports = {}
        for direction, high, low, name in PORT.findall(self.text):
            self.ports[name] = (direction, int(high) - int(low) + 1 if high else 1)
        self.cells = {}
        for master, name in INSTANCE.findall(self.text):
            if master in KEYWORDS:
                continue
            name = name.lstrip("\\")
            if name in self.cells:
                raise CheckError(f"instance {name} appears twice in {path}")
            self.cells[name] = master
        if not self.cells:
            raise CheckError(f"no cell instances found in {path}")

    def require_ports(self, names):
        for name, (direction, width) in names.items():
            if self.ports.get(name) != (direction, width):
                raise CheckError(f"port {name} is {self.ports.get(name)} in {self.path}, expected {direction} of {width}")

    def masters(self):
        return sorted(set(self.cells.values()))

    def scan_flops(self):
        return sorted(name for name, master in self.cells.items() if master.startswith("SDF"))

    def instances_of(self, master):
        return sorted(name for name, cell in self.cells.items() if cell == master)


def reference(name):
    # hierarchical reference to a flat instance, escaped where the name needs it
    if re.fullmatch(r"[A-Za-z_]\w*", name):
        return f"dut.{name}"
    return f"dut.\\{name} "


def reconnect(text, instance, pin, net):
    # new net on one pin of one instance, in netlist text
    start = re.search(rf"^\s*\w+\s+\\?{re.escape(instance)}\s*\(", text, re.M)
    if not start:
        raise CheckError(f"instance {instance} not found for the fault")
    end = text.index(";", start.end())
    body = text[start.end():end]
    connection = re.search(rf"\.{pin}\(([^()]*)\)", body)
    if not connection:
        raise CheckError(f"pin {pin} of {instance} not found for the fault")
    old = connection.group(1).strip()
    body = body[:connection.start(1)] + net + body[connection.end(1):]
    return text[:start.end()] + body + text[end:], old


# cell models
# The kit has Verilog models for RVT only. Every flavour that the netlist uses gets a renamed copy of the
# RVT model, with the timing checks and their delayed signals taken out.

def kit_models():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set, so the ASAP7 cell models cannot be found")
    folder = Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell"
    files = sorted(folder.glob("asap7sc7p5t_*_RVT_*.v"))
    if not files:
        raise CheckError(f"no ASAP7 RVT cell models in {folder}")
    modules = {}
    primitives = {}
    for file in files:
        text = file.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S):
            modules[match.group(1)] = match.group(0)
    return modules, primitives


def cell_model(base, flavour, source):
    text = source.replace(f"{base}_ASAP7_75t_R", f"{base}_ASAP7_75t_{flavour}", 1)
    ports = set(re.search(r"\(([^)]*)\)", text).group(1).replace(" ", "").split(","))
    if "// Timing" in text:
        text = text[:text.index("// Timing")].rstrip() + "\nendmodule"
    text = re.sub(r"\bdelayed_(\w+)", r"\1", text)

    # a delayed copy of a port is the port itself now
    def declaration(match):
        names = [name.strip() for name in match.group(2).split(",") if name.strip() not in ports]
        return f"{match.group(1)}wire {', '.join(names)};" if names else ""
    text = re.sub(r"^([ \t]*)wire\s+([^;]*);", declaration, text, flags=re.M)

    if "altos_dff" in text:
        text, count = re.subn(r"^(\s*)(buf|not)\s*\((QN?)\s*,", rf"\1\2 #({FLOP_DELAY}) (\3,", text, flags=re.M)
        if count != 1:
            raise CheckError(f"output of the flip-flop model {base} not found")
    return text


def write_cell_models(netlist, path):
    modules, primitives = kit_models()
    parts = ["`timescale 1ns/1ps", ""]
    parts += primitives.values()
    missing = []
    for master in netlist.masters():
        if master in MACROS:
            continue
        if PHYSICAL_ONLY.match(master):
            parts.append(f"module {master};\nendmodule")
            continue
        match = CELL.match(master)
        if not match or match.group(1) not in modules:
            missing.append(master)
            continue
        parts.append(cell_model(match.group(1), match.group(2), modules[match.group(1)]))
    if missing:
        raise CheckError(f"no model for {', '.join(missing)}")
    path.write_text("\n\n".join(parts) + "\n")


def macro_files(netlist):
    files = []
    for macro in MACROS:
        if netlist.instances_of(macro):
            file = MACRO_MODELS / f"{macro}.v"
            if not file.is_file():
                raise CheckError(f"macro model {file} not found")
            files.append(file)
    return files


FINISH = re.compile(r"^\S+:\d+: \$finish called at \d+ \(\w+\)$")


def simulate(work, files, timeout):
    # a warning from the compiler counts as a failure, port width mismatches among them
    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            raise CheckError(f"{tool} not found on PATH")
    binary = work / "bench.vvp"
    command = ["iverilog", "-g2005", "-o", str(binary)] + [str(file) for file in files]
    result = subprocess.run(command, capture_output=True, text=True)
    (work / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or (result.stdout + result.stderr).strip():
        raise CheckError(f"iverilog failed or warned, see {work / 'compile.log'}:\n{(result.stdout + result.stderr)[-2000:]}")
    start = time.time()
    try:
        result = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, timeout=timeout, cwd=work)
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation did not end within {timeout} s")
    (work / "simulation.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or result.stderr.strip():
        raise CheckError(f"vvp exited with {result.returncode} or wrote to stderr, see {work / 'simulation.log'}")
    lines = [line for line in result.stdout.splitlines() if not FINISH.match(line)]
    return lines, time.time() - start


def random_inputs(netlist, skip):
    # every other input takes a new random value in each cycle
    lines = []
    for name, (direction, width) in sorted(netlist.ports.items()):
        if direction != "input" or name in skip:
            continue
        words = ", ".join("$random(seed)" for _ in range((width + 31) // 32))
        lines.append(f"      {name} = {{{words}}};" if width > 32 else f"      {name} = {words};")
    return lines


def port_declarations(netlist, values):
    lines = []
    for name, (direction, width) in sorted(netlist.ports.items()):
        size = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            lines.append(f"  reg {size}{name} = {values.get(name, 0)};")
        else:
            lines.append(f"  wire {size}{name};")
    connections = ",\n".join(f"    .{name}({name})" for name in sorted(netlist.ports))
    return lines, f"  precoder_node dut (\n{connections}\n  );"


# chain report

def read_chains(path):
    if not path.is_file():
        raise CheckError(f"chain report {path} not found")
    lines = path.read_text().splitlines()
    summary = {}
    cells = {}
    index = 0
    if not lines or lines[0].split() != ["chain", "clock", "scan_in", "scan_out", "cells", "inverted"]:
        raise CheckError(f"{path}: first line is not the chain summary header")
    for index, line in enumerate(lines[1:], start=2):
        if not line.strip():
            break
        fields = line.split()
        if len(fields) != 6 or not fields[0].isdigit() or not fields[4].isdigit() or fields[5] not in ("yes", "no"):
            raise CheckError(f"{path}:{index}: summary line not understood: {line}")
        chain = int(fields[0])
        if chain in summary:
            raise CheckError(f"{path}:{index}: chain {chain} listed twice")
        summary[chain] = {"clock": fields[1], "scan_in": fields[2], "scan_out": fields[3],
                          "length": int(fields[4]), "inverted": fields[5] == "yes"}
    else:
        raise CheckError(f"{path}: no cell list after the summary")
    header = index
    if header >= len(lines) or lines[header].split()[:5] != ["chain", "position", "instance", "output", "inverting"]:
        raise CheckError(f"{path}:{header + 1}: cell list header missing")
    for number, line in enumerate(lines[header + 1:], start=header + 2):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 7 or not fields[0].isdigit() or not fields[1].isdigit() or fields[4] not in ("0", "1"):
            raise CheckError(f"{path}:{number}: cell line not understood: {line}")
        chain, position = int(fields[0]), int(fields[1])
        if chain not in summary:
            raise CheckError(f"{path}:{number}: chain {chain} is not in the summary")
        cells.setdefault(chain, [])
        if position != len(cells[chain]):
            raise CheckError(f"{path}:{number}: chain {chain} position {position} out of order")
        cells[chain].append((fields[2], fields[3], fields[4] == "1"))

    for chain in range(CHAINS):
        if chain not in summary:
            raise CheckError(f"{path}: chain {chain} is missing")
        entry = summary[chain]
        clock = "pclk" if chain == CHAINS - 1 else "clk"
        expected = (clock, f"scan_in[{chain}]", f"scan_out[{chain}]")
        if (entry["clock"], entry["scan_in"], entry["scan_out"]) != expected:
            raise CheckError(f"{path}: chain {chain} is on {entry['clock']} {entry['scan_in']} {entry['scan_out']}, "
                             f"expected {' '.join(expected)}")
        listed = cells.get(chain, [])
        if entry["length"] != len(listed):
            raise CheckError(f"{path}: chain {chain} has {entry['length']} cells in the summary and {len(listed)} listed")
        if entry["length"] == 0:
            raise CheckError(f"{path}: chain {chain} is empty")
        if entry["inverted"] != (sum(inverting for _, _, inverting in listed) % 2 == 1):
            raise CheckError(f"{path}: chain {chain} inversion disagrees with its cells")
        entry["cells"] = listed
    extra = sorted(set(summary) - set(range(CHAINS)))
    if extra:
        raise CheckError(f"{path}: unexpected chains {extra}")
    return [summary[chain] for chain in range(CHAINS)]


def tied_clock_flops(netlist, names):
    # spare flip-flops of an ECO take their clock from a tie-low cell and are no registers of the design
    tied = set(re.findall(r"^\s*TIELO\w*\s+\S+\s*\(\s*\.L\(\s*([^)\s]+)\s*\)", netlist.text, re.M))
    spares = set()
    for name in names:
        found = re.search(r"^\s*SDF\w*\s+\\?" + re.escape(name) + r"\s*\((.*?)\);", netlist.text, re.M | re.S)
        clock = re.search(r"\.CLK\(\s*([^)\s]+)\s*\)", found.group(1)) if found else None
        if clock and clock.group(1) in tied:
            spares.add(name)
    return spares


def check_coverage(chains, netlist):
    # every scan flip-flop on exactly one chain, with the pin that the report names
    seen = {}
    for number, chain in enumerate(chains):
        for name, output, _ in chain["cells"]:
            if name in seen:
                raise CheckError(f"{name} is on chain {seen[name]} and chain {number}")
            seen[name] = number
            master = netlist.cells.get(name)
            if master is None:
                raise CheckError(f"{name} of chain {number} is not in the netlist")
            if not master.startswith("SDF") or output not in ("Q", "QN"):
                raise CheckError(f"{name} of chain {number} is a {master} with output {output}, not a scan flip-flop")
    unchained = [name for name in netlist.scan_flops() if name not in seen]
    spares = tied_clock_flops(netlist, unchained)
    if spares:
        print(f"{len(spares)} spare scan flip-flops with their clock tied low are on no chain and left out")
    unchained = [name for name in unchained if name not in spares]
    if unchained:
        raise CheckError(f"{len(unchained)} scan flip-flops are on no chain, first {unchained[0]}")
    unscanned = sorted(name for name, master in netlist.cells.items() if re.match(r"(DFF|DHL|DLL)", master))
    if unscanned:
        raise CheckError(f"{len(unscanned)} flip-flops or latches without scan, first {unscanned[0]}")


# bench

def bench(netlist, chains, seed):
    cycles = 2 * max(chain["length"] for chain in chains) + 32
    inputs, instance = port_declarations(netlist, {"scan_enable": "1'b1", "rst_n": "1'b1", "presetn": "1'b1"})
    probes = []
    for macro in MACROS:
        for name in netlist.instances_of(macro):
            for pin in MACRO_ENABLES[macro]:
                probes.append((f"{name}.{pin}", f"{reference(name)}.{pin}"))

    lines = ["`timescale 1ns/1ps", "", "module scan_shift_bench;", ""]
    lines += inputs
    lines += ["", instance, ""]
    lines += [
        f"  localparam integer CYCLES = {cycles};",
        "  integer length [0:16];",
        "  reg inverted [0:16];",
        "  reg [16:0] applied [0:CYCLES - 1];",
        "  integer compared [0:16];",
        "  integer mismatches [0:16];",
        "  integer unknowns [0:16];",
        "  integer first_error [0:16];",
        "  integer misplaced [0:16];",
        f"  integer enable_errors [0:{max(len(probes), 1) - 1}];",
        f"  integer seed = {seed};",
        "  integer cycle;",
        "  integer chain;",
        "  reg expected;",
        "",
        "  always #5 clk = ~clk;",
        "  always #5 pclk = ~pclk;",
        "",
        "  initial begin",
    ]
    for number, chain in enumerate(chains):
        lines.append(f"    length[{number}] = {chain['length']};")
        lines.append(f"    inverted[{number}] = 1'b{int(chain['inverted'])};")
    lines += [
        "    for (chain = 0; chain < 17; chain = chain + 1) begin",
        "      compared[chain] = 0;",
        "      mismatches[chain] = 0;",
        "      unknowns[chain] = 0;",
        "      first_error[chain] = -1;",
        "      misplaced[chain] = 0;",
        "    end",
        f"    for (chain = 0; chain < {max(len(probes), 1)}; chain = chain + 1)",
        "      enable_errors[chain] = 0;",
        "",
        "    // new inputs at the falling edge, outputs sampled 1 ns before the rising edge",
        "    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin",
        "      scan_in = $random(seed);",
        "      applied[cycle] = scan_in;",
    ]
    lines += random_inputs(netlist, {"clk", "pclk", "rst_n", "presetn", "scan_enable", "scan_in"})
    lines += [
        "      #4;",
        "      for (chain = 0; chain < 17; chain = chain + 1)",
        "        if (cycle >= length[chain]) begin",
        "          compared[chain] = compared[chain] + 1;",
        "          expected = applied[cycle - length[chain]][chain] ^ inverted[chain];",
        "          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin",
        "            unknowns[chain] = unknowns[chain] + 1;",
        "            if (first_error[chain] < 0) first_error[chain] = cycle;",
        "          end else if (scan_out[chain] !== expected) begin",
        "            mismatches[chain] = mismatches[chain] + 1;",
        "            if (first_error[chain] < 0) first_error[chain] = cycle;",
        "          end",
        "        end",
    ]
    for number, (_, path) in enumerate(probes):
        lines.append(f"      if ({path} !== 1'b0) enable_errors[{number}] = enable_errors[{number}] + 1;")
    lines += [
        "      if (cycle >= CYCLES - 32) check_positions;",
        "      #6;",
        "    end",
        "",
        "    for (chain = 0; chain < 17; chain = chain + 1)",
        "      $display(\"CHAIN %0d %0d %0d %0d %0d %0d\", chain, compared[chain], mismatches[chain], unknowns[chain],",
        "               first_error[chain], misplaced[chain]);",
    ]
    for number, (name, _) in enumerate(probes):
        lines.append(f"    $display(\"ENABLE {name} %0d\", enable_errors[{number}]);")
    lines += [
        "    $display(\"CYCLES %0d\", CYCLES);",
        "    $finish;",
        "  end",
        "",
        "  // every flip-flop holds the bit that its position in the report gives",
        "  task check_positions;",
        "    begin",
    ]
    for number, chain in enumerate(chains):
        parity = 0
        for position, (name, output, inverting) in enumerate(chain["cells"]):
            parity ^= inverting
            lines.append(f"      if ({reference(name)}.{output} !== (applied[cycle - {position + 1}][{number}] ^ 1'b{parity})) "
                         f"misplaced[{number}] = misplaced[{number}] + 1;")
    lines += [
        "    end",
        "  endtask",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n", cycles, len(probes)


def judge(output, chains, probe_count):
    results = {}
    enables = {}
    cycles = None
    for line in output:
        fields = line.split()
        if fields[:1] == ["CHAIN"] and len(fields) == 7:
            results[int(fields[1])] = tuple(int(field) for field in fields[2:])
        elif fields[:1] == ["ENABLE"] and len(fields) == 3:
            enables[fields[1]] = int(fields[2])
        elif fields[:1] == ["CYCLES"] and len(fields) == 2:
            cycles = int(fields[1])
        else:
            raise CheckError(f"simulation line not understood: {line}")
    if cycles is None:
        raise CheckError("simulation ended without its summary")
    if len(enables) != probe_count:
        raise CheckError(f"simulation reported {len(enables)} of {probe_count} macro enables")

    failed = []
    print(f"{'chain':<6}{'clock':<6}{'cells':>6}{'inverted':>9}{'compared':>9}{'mismatch':>9}{'unknown':>8}"
          f"{'first':>7}{'misplaced':>10}  result")
    for number, chain in enumerate(chains):
        if number not in results:
            print(f"{number:<6}{chain['clock']:<6}{chain['length']:>6}  no result from the simulation  FAIL")
            failed.append(number)
            continue
        compared, mismatches, unknowns, first, misplaced = results[number]
        good = compared > chain["length"] and mismatches == 0 and unknowns == 0 and misplaced == 0
        if not good:
            failed.append(number)
        print(f"{number:<6}{chain['clock']:<6}{chain['length']:>6}{'yes' if chain['inverted'] else 'no':>9}"
              f"{compared:>9}{mismatches:>9}{unknowns:>8}{first if first >= 0 else '-':>7}{misplaced:>10}  "
              f"{'PASS' if good else 'FAIL'}")
    open_enables = {name: count for name, count in enables.items() if count}
    for name, count in sorted(open_enables.items()):
        print(f"macro enable {name} not low in {count} of {cycles} cycles")
    if not open_enables:
        print(f"macro enables: {probe_count} pins low in all {cycles} cycles")
    return failed, bool(open_enables)


def run(netlist_path, chains_path, work, seed, timeout, faults=None):
    work.mkdir(parents=True, exist_ok=True)
    netlist = Netlist(netlist_path)
    netlist.require_ports({"clk": ("input", 1), "pclk": ("input", 1), "rst_n": ("input", 1),
                           "presetn": ("input", 1), "scan_enable": ("input", 1),
                           "scan_in": ("input", CHAINS), "scan_out": ("output", CHAINS)})
    chains = read_chains(chains_path)
    check_coverage(chains, netlist)

    netlist_file = netlist_path
    if faults:
        text = netlist.text
        for instance, pin, net in faults:
            text, _ = reconnect(text, instance, pin, net)
        netlist_file = work / "netlist_with_faults.v"
        netlist_file.write_text(text)

    write_cell_models(netlist, work / "cells.v")
    text, cycles, probe_count = bench(netlist, chains, seed)
    (work / "bench.v").write_text(text)
    print(f"scan_shift: {netlist_path}, {len(netlist.cells)} cells, {len(netlist.scan_flops())} scan flip-flops, "
          f"{CHAINS} chains, {cycles} shift cycles, seed {seed}")
    output, seconds = simulate(work, [work / "bench.v", work / "cells.v"] + macro_files(netlist) + [netlist_file],
                               timeout)
    failed, enables_open = judge(output, chains, probe_count)
    print(f"scan_shift: simulation took {seconds:.0f} s")
    return failed, enables_open, output


# bad inputs
# Each fault must make the check fail, and in exactly the way expected. The three netlist faults share one
# simulation because each touches a chain of its own.

def self_test(netlist_path, chains_path, work, seed, timeout):
    good = True
    chains = read_chains(chains_path)

    def expect_error(label, path, text, words):
        nonlocal good
        path.write_text(text)
        try:
            run(netlist_path, path, work / label, seed, timeout)
            print(f"fault {label}: not detected")
            good = False
        except CheckError as error:
            caught = words in str(error)
            print(f"fault {label}: {'detected' if caught else 'failed for another reason'}: {error}")
            good = good and caught

    work.mkdir(parents=True, exist_ok=True)
    report = chains_path.read_text().splitlines()
    length_report = [re.sub(r"^(12\s+clk\s+\S+\s+\S+\s+)(\d+)", lambda m: f"{m.group(1)}{int(m.group(2)) + 1}", line)
                     if line.startswith("12 ") else line for line in report]
    expect_error("length", work / "chains_wrong_length.txt", "\n".join(length_report) + "\n",
                 "chain 12 has")
    missing_report = [line for line in report if not line.startswith("16 ")]
    expect_error("missing", work / "chains_missing.txt", "\n".join(missing_report) + "\n", "chain 16 is missing")

    # spare: an ECO's spare scan flip-flop with its clock taken from the tie cell onto the clock of the first
    # chained flip-flop, which must count as a flip-flop on no chain; a netlist without spares has no such
    # fault, and the report says that it was not run
    netlist = Netlist(netlist_path)
    chained = {name for chain in chains for name, _, _ in chain["cells"]}
    spares = sorted(tied_clock_flops(netlist, [name for name in netlist.scan_flops() if name not in chained]))
    if spares:
        clocked = chains[0]["cells"][0][0]
        _, clock_net = reconnect(netlist.text, clocked, "CLK", "x")
        spare_text, _ = reconnect(netlist.text, spares[0], "CLK", clock_net)
        spare_path = work / "netlist_spare_clocked.v"
        spare_path.write_text(spare_text)
        print(f"fault spare: CLK of {spares[0]} moved from its tie net to {clock_net}")
        try:
            run(spare_path, chains_path, work / "spare", seed, timeout)
            print("fault spare: not detected")
            good = False
        except CheckError as error:
            caught = "on no chain" in str(error)
            print(f"fault spare: {'detected' if caught else 'failed for another reason'}: {error}")
            good = good and caught
    else:
        print("fault spare: not run, the netlist has no spare scan flip-flop with a tied clock")

    # order: two neighbours of chain 2 exchanged in the report, which leaves its length and inversion alone
    order_report = list(report)
    rows = {}
    for index, line in enumerate(report):
        fields = line.split()
        if len(fields) == 7 and fields[0] == "2" and fields[1] in ("200", "201"):
            rows[fields[1]] = (index, fields[2])
    if len(rows) != 2:
        print("fault order: chain 2 is too short for the fault")
        return False
    (upper, upper_name), (lower, lower_name) = rows["200"], rows["201"]
    order_report[upper] = report[upper].replace(upper_name, lower_name)
    order_report[lower] = report[lower].replace(lower_name, upper_name)
    order_path = work / "chains_order.txt"
    order_path.write_text("\n".join(order_report) + "\n")

    # cut: one SI tied low; swap: the SI nets of two flip-flops two apart, which drops two cells from the
    # chain; unknown: one SI driven with x
    cut = chains[5]["cells"][len(chains[5]["cells"]) // 2][0]
    middle = len(chains[9]["cells"]) // 2
    first = chains[9]["cells"][middle - 1][0]
    third = chains[9]["cells"][middle + 1][0]
    netlist = Netlist(netlist_path)
    _, first_net = reconnect(netlist.text, first, "SI", "x")
    _, third_net = reconnect(netlist.text, third, "SI", "x")
    unknown = chains[13]["cells"][len(chains[13]["cells"]) // 4][0]
    faults = [(cut, "SI", "1'b0"), (first, "SI", third_net), (third, "SI", first_net), (unknown, "SI", "1'bx")]
    print(f"fault order: {upper_name} and {lower_name} (chain 2) exchanged in the report")
    print(f"fault cut: SI of {cut} (chain 5) tied low")
    print(f"fault swap: SI nets of {first} and {third} (chain 9) swapped")
    print(f"fault unknown: SI of {unknown} (chain 13) driven with x")
    try:
        failed, enables_open, output = run(netlist_path, order_path, work / "netlist", seed, timeout, faults)
    except CheckError as error:
        print(f"faults order, cut, swap, unknown: simulation failed for another reason: {error}")
        return False

    # chain: (mismatches, unknowns, misplaced) expected above zero
    results = {int(line.split()[1]): [int(field) for field in line.split()[2:]]
               for line in output if line.startswith("CHAIN ")}
    expected = {2: (False, False, True), 5: (True, False, True), 9: (True, False, True), 13: (False, True, True)}
    caught = sorted(failed) == sorted(expected) and not enables_open
    for chain, (mismatches, unknowns, misplaced) in expected.items():
        compared, mismatch_count, unknown_count, _, misplaced_count = results[chain]
        caught = caught and (mismatch_count > 0) == mismatches and (unknown_count > 0) == unknowns
        caught = caught and (misplaced_count > 0) == misplaced
    print(f"faults order, cut, swap, unknown: "
          f"{'detected on chains 2, 5, 9 and 13 alone' if caught else 'not detected as expected'}")
    return good and caught


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of every chain of the precoder_node netlist.")
    parser.add_argument("--netlist", type=Path, default=ROOT / "build" / "flow" / "final.v")
    parser.add_argument("--chains", type=Path, default=ROOT / "build" / "flow" / "reports" / "scan_chains.txt")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "gatesim" / "scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="simulation limit in seconds")
    parser.add_argument("--faults", action="store_true",
                        help="inject known faults and pass only if each is detected")
    args = parser.parse_args()

    try:
        if args.faults:
            good = self_test(args.netlist, args.chains, args.work / "faults", args.seed, args.timeout)
            print(f"scan_shift faults: {'PASS' if good else 'FAIL'}")
            return 0 if good else 1
        failed, enables_open, _ = run(args.netlist, args.chains, args.work, args.seed, args.timeout)
    except CheckError as error:
        print(f"scan_shift: {error}")
        print("scan_shift: FAIL")
        return 1
    if failed or enables_open:
        print(f"scan_shift: FAIL, chains failing: {' '.join(map(str, failed)) or 'none'}"
              f"{', macro enables not low' if enables_open else ''}")
        return 1
    print("scan_shift: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
