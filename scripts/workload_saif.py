#!/usr/bin/env python3
import argparse
import gzip
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGN = "precoder_node"
MACROS = ("fakeram_256x64", "fakeram_256x128", "fakeregfile_128x64")
CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
GROUPS = {"AO": "211120.lib.gz", "INVBUF": "220122.lib.gz", "OA": "211120.lib.gz", "SIMPLE": "211120.lib.gz",
          "SEQ": "220123.lib"}

# The kit's clock gate is a Liberty statetable, which Yosys does not model. Its latch is open while CLK
# is low, as in the kit's Verilog model.
CLOCK_GATE = """module ICGx1_ASAP7_75t_{flavour} (input CLK, input ENA, input SE, output GCLK);
  reg enabled;
  always @* if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
"""

# The bench writes no files, so a wrapper around it opens the SAIF. Verilator traces the whole design
# whatever scope $dumpvars names, and the reader takes only the instance under dut.
TRACE_TOP = """module workload_trace;
  precoder_node_tb bench ();
  string path;
  initial begin
    if (!$value$plusargs("saif=%s", path)) $fatal(1, "no +saif= path");
    $dumpfile(path);
    $dumpvars(0, bench.dut);
  end
endmodule
"""


def fail(message):
    sys.exit(f"workload_saif: {message}")


def run(command, log, cwd=None, timeout=None):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} did not end within {timeout} s, see {log}")
    if result.returncode != 0:
        fail(f"{command[0]} exited with {result.returncode}, see {log}")


def masters(netlist):
    text = netlist.read_text()
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if modules != [DESIGN]:
        fail(f"{netlist} must hold the flat module {DESIGN} alone, found {modules or 'none'}")
    found = {master for master in INSTANCE.findall(text) if master not in KEYWORDS}
    if not found:
        fail(f"no cell instances in {netlist}")
    return found


# cell models from the typical Liberty files of the flavours in use
def write_cell_models(used, work):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set, so the ASAP7 Liberty files cannot be found")
    lib_dir = Path(flow_home) / "platforms" / "asap7" / "lib" / "NLDM"
    flavours = set()
    unknown = []
    for master in used:
        match = CELL.match(master)
        if master in MACROS or (match and PHYSICAL_ONLY.match(master)):
            continue
        if not match:
            unknown.append(master)
            continue
        flavours.add(match.group(2))
    if unknown:
        fail(f"cells of no known kind: {', '.join(sorted(unknown))}")

    reads = []
    for flavour in sorted(flavours):
        for group, release in GROUPS.items():
            source = lib_dir / f"asap7sc7p5t_{group}_{FLAVOURS[flavour]}_TT_nldm_{release}"
            if not source.is_file():
                fail(f"no {source}")
            target = work / f"{group}_{flavour}.lib"
            opener = gzip.open if source.suffix == ".gz" else open
            with opener(source, "rb") as stream:
                target.write_bytes(stream.read())
            reads.append(f"read_liberty -ignore_miss_func {target}")
    cells = work / "cells.v"
    script = work / "cells.ys"
    script.write_text("\n".join(reads + [f"write_verilog -noattr {cells}"]) + "\n")
    run(["yosys", "-q", "-s", str(script)], work / "cells.log")

    # clock gates, and physical cells as empty modules
    gates = work / "clock_gates.v"
    text = "".join(CLOCK_GATE.format(flavour=flavour) for flavour in sorted(flavours))
    text += "".join(f"module {master};\nendmodule\n" for master in sorted(used) if PHYSICAL_ONLY.match(master))
    gates.write_text(text)
    modelled = set(re.findall(r"^module\s+(\w+)", cells.read_text() + gates.read_text(), re.M))
    missing = sorted(master for master in used
                     if master not in modelled and master not in MACROS and not PHYSICAL_ONLY.match(master))
    if missing:
        fail(f"no model for {', '.join(missing)}")
    return [cells, gates]


def workload_run(design):
    bench = design["bench"]
    runs = [entry for entry in bench["plusargs"] if "workload" in entry]
    if len(runs) != 1:
        fail(f"expected one workload run among the bench's plusargs, found {len(runs)}")
    period = design["clocks"][0]["period_ns"]
    return runs[0].split() + [f"+period_ns={period:g}"], bench


def main():
    parser = argparse.ArgumentParser(description="SAIF of the bench's workload run on the final netlist")
    parser.add_argument("netlist", type=Path, help="flat netlist, such as build/flow/handoff/precoder_node.v")
    parser.add_argument("saif", type=Path, help="SAIF file to write")
    parser.add_argument("--work", type=Path, help="build folder, by default beside the SAIF")
    parser.add_argument("--jobs", type=int, default=3, help="compile jobs")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for the simulation")
    args = parser.parse_args()

    for tool in ("yosys", "verilator"):
        if not shutil.which(tool):
            fail(f"{tool} not found on PATH")
    if not args.netlist.is_file():
        fail(f"no netlist {args.netlist}")
    netlist = args.netlist.resolve()
    saif = args.saif.resolve()
    work = (args.work or saif.parent / "workload").resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    design = json.loads((ROOT / "design.json").read_text())
    plusargs, bench = workload_run(design)
    models = write_cell_models(masters(netlist), work)
    top = work / "workload_trace.sv"
    top.write_text(TRACE_TOP)

    sources = [str(path) for path in models]
    sources += [str(netlist)] + [str(ROOT / "tb" / "models" / f"{macro}.v") for macro in MACROS]
    sources += [str(ROOT / path) for path in bench["files"]] + [str(top)]
    command = ["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore",
               "--timescale", bench.get("timescale", "1ns/1ps"), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-Wno-ZERODLY", "--top-module", "workload_trace",
               "-j", str(args.jobs), "--Mdir", str(work / "obj"), "-o", "bench"] + sources
    run(command, work / "build.log")

    saif.unlink(missing_ok=True)
    log = work / "run.log"
    run([str(work / "obj" / "bench")] + plusargs + [f"+saif={saif}"], log, cwd=ROOT, timeout=args.timeout)
    lines = log.read_text().splitlines()
    if not any(line.strip() == "BENCH PASS" for line in lines) or any("BENCH FAIL" in line for line in lines):
        fail(f"the workload run did not pass, see {log}")
    if not saif.is_file():
        fail(f"the workload run wrote no {saif}")
    with open(saif) as stream:
        head = stream.read(4096)
    duration = re.search(r"\(DURATION\s+(\d+)\)", head)
    timescale = re.search(r"\(TIMESCALE\s+(\S+)\)", head)
    if not duration or not timescale or int(duration.group(1)) == 0:
        fail(f"{saif} gives no duration")
    cycles = [line.strip() for line in lines if re.search(r"\d+ cycles", line)]
    summary = f"{' '.join(plusargs)} on {netlist.name}, {duration.group(1)} x {timescale.group(1)}"
    if cycles:
        summary += f", {cycles[-1]}"
    saif.with_suffix(".run").write_text(summary + "\n")
    print(f"workload_saif: {summary}, SAIF {saif}")


if __name__ == "__main__":
    main()
