#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
sys.path.insert(0, str(ROOT / "eco"))
from scan_shift import CheckError  # noqa: E402
from crossings import ECO_RTL, PINNED, check_eco_rtl, judge, netlist_design, patched_rtl, rtl_design  # noqa: E402

BENCH = ROOT / "eco" / "tb" / "drain_tb.sv"
WORK = ROOT / "build" / "eco" / "drain_bench"
JOBS = 4
LANES = (3, 4)

# name and plusargs of each run. power_up and traffic cover the three pclk phases of the bench. A sweep takes
# one phase only, because its loads are armed with the pipeline stalled and the phase moves nothing but the
# arrival of the request. idle_sweep arms no load after the first, so one phase does there too.
RUNS = [
    ("power_up", ["+check=power_up"]),
    ("traffic", ["+check=traffic"]),
    ("first_sweep", ["+check=first_sweep", "+phase=0"]),
    ("second_sweep", ["+check=second_sweep", "+phase=2"]),
    ("idle_sweep", ["+check=idle_sweep", "+phase=0"]),
]

# figures that a passing run must print, shown with its outcome
FIGURES = {
    "idle_sweep": ("sweep_cycles_min", "sweep_cycles_max"),
}
FIGURE_LINE = re.compile(r"FIGURE (\w+) (-?\d+)$")

# Release 1.1's outcome of each run, without the simulation time at the end of the line
RELEASE_1_1 = {
    (3, "power_up"): "BENCH FAIL 3 lanes, pclk +0.183 ns, power-up with ring_out_ready low: channel_ready low 11 clk cycles after LOAD_START completed, with no output due",
    (3, "traffic"): "BENCH FAIL 3 lanes, pclk +0.183 ns, first sweep, readies low from E+1: channel_ready low 11 clk cycles after LOAD_START completed, with no output due",
    (4, "power_up"): "BENCH FAIL 4 lanes, pclk +0.183 ns, power-up with ring_out_ready low: channel_ready low 11 clk cycles after LOAD_START completed, with no output due",
    (4, "traffic"): "BENCH FAIL 4 lanes, pclk +0.183 ns, first sweep, readies low from E+1: channel_ready low 11 clk cycles after LOAD_START completed, with no output due",
    (3, "first_sweep"): "BENCH FAIL 3 lanes, pclk +0.183 ns, first sweep, load armed with readies low from L+0: channel_ready low 217 clk cycles after LOAD_START completed, with no output due",
    (3, "second_sweep"): "BENCH FAIL 3 lanes, pclk +0.750 ns, second sweep, load armed with readies low from L+0: channel_ready low 214 clk cycles after LOAD_START completed, with no output due",
    (4, "first_sweep"): "BENCH FAIL 4 lanes, pclk +0.183 ns, first sweep, load armed with readies low from L+0: channel_ready low 207 clk cycles after LOAD_START completed, with no output due",
    (4, "second_sweep"): "BENCH FAIL 4 lanes, pclk +0.750 ns, second sweep, load armed with readies low from L+0: channel_ready low 205 clk cycles after LOAD_START completed, with no output due",
}

# Release 1.1 passes these, because the drain takes no part in them
RELEASE_1_1_PASSES = {"idle_sweep"}

TIME_SUFFIX = re.compile(r" \(at [0-9.]+ ns\)$")

# simulations in flight, ended by their process group when the runner is interrupted
LIVE = set()
LIVE_LOCK = threading.Lock()
ABORT = threading.Event()


def interrupt(signum, frame):
    ABORT.set()
    with LIVE_LOCK:
        for process in LIVE:
            os.killpg(process.pid, signal.SIGKILL)
    raise SystemExit(f"drain: stopped by signal {signum}")


class Check:
    # one compiled bench and the outcome required of each of its runs (None for a pass)
    def __init__(self, label, binary, work, expected):
        self.label = label
        self.binary = binary
        self.work = work
        self.expected = expected


def compile_bench(design, work, lanes):
    # lanes None compiles for a netlist, which has no parameter
    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            raise CheckError(f"{tool} not found on PATH")
    if not BENCH.is_file():
        raise CheckError(f"{BENCH} not found")
    work.mkdir(parents=True, exist_ok=True)
    binary = work / "drain_tb.vvp"
    command = ["iverilog", "-g2012", "-s", "drain_tb", "-o", str(binary)]
    command += ["-DGATES"] if lanes is None else [f"-Pdrain_tb.LANES={lanes}"]
    command += [str(BENCH), str(design.cells)] + [str(path) for path in design.sources]
    result = subprocess.run(PINNED + command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    (work / "compile.log").write_text(output)
    if result.returncode != 0 or output.strip():
        raise CheckError(f"iverilog failed or warned, see {work / 'compile.log'}:\n{output[-2000:]}")
    return binary


def run_bench(check, run, timeout):
    name, plusargs = run
    log = check.work / f"{name}.log"
    errors = check.work / f"{name}.err"
    start = time.time()
    if ABORT.is_set():
        return "stopped", "not started", 0.0
    with open(log, "w") as output, open(errors, "w") as error_output:
        with LIVE_LOCK:
            process = subprocess.Popen(PINNED + ["vvp", "-n", str(check.binary)] + plusargs, stdout=output,
                                       stderr=error_output, cwd=check.work, start_new_session=True)
            LIVE.add(process)
        try:
            process.wait(timeout=timeout)
            verdict = None
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            verdict = ("error", f"no verdict within {timeout} s")
        with LIVE_LOCK:
            LIVE.discard(process)
    seconds = time.time() - start
    if verdict:
        return verdict + (seconds,)
    status, text = judge(log, errors, process.returncode)
    if status == "pass" and name in FIGURES:
        status, text = figures(log, FIGURES[name])
    return status, text, seconds


def figures(log, names):
    # each figure once and parsed, shown with the bench line before the first of them
    lines = log.read_text().splitlines()
    values = {}
    for line in lines:
        if not line.startswith("FIGURE"):
            continue
        match = FIGURE_LINE.match(line)
        if not match:
            return "error", f"unparsed line in {log}: {line}"
        if match[1] in values:
            return "error", f"FIGURE {match[1]} twice in {log}"
        values[match[1]] = match[2]
    missing = [name for name in names if name not in values]
    if missing:
        return "error", f"no FIGURE {', '.join(missing)} in {log}"
    first = next(index for index, line in enumerate(lines) if line.startswith("FIGURE"))
    shown = ", ".join(f"{name} {values[name]}" for name in names)
    return "pass", f"{shown}; {lines[first - 1]}" if first > 0 else shown


def report(name, outcome, expected):
    status, text, seconds = outcome
    if expected is None:
        good = status == "pass"
        label = "PASS" if good else status.upper()
    elif status == "fail":
        good = TIME_SUFFIX.sub("", text) == expected
        label = "as recorded" if good else "NOT AS RECORDED"
        if not good:
            text = f"{text}, but the recorded line is: {expected}"
    else:
        good = False
        label = "NOT AS RECORDED"
        text = f"{status}: {text}, but the recorded line is: {expected}"
    print(f"{name:<12} {label:<16} {seconds:6.1f} s  {text}")
    return good


def check_all(checks, timeout):
    jobs = [(index, run) for index in range(len(checks)) for run in RUNS]
    with ThreadPoolExecutor(max_workers=JOBS) as pool:
        outcomes = list(pool.map(lambda job: run_bench(checks[job[0]], job[1], timeout), jobs))
    passed = failed = 0
    for index, check in enumerate(checks):
        print(f"== {check.label}")
        for (job_index, run), outcome in zip(jobs, outcomes):
            if job_index == index:
                good = report(run[0], outcome, check.expected.get(run[0]))
                passed += good
                failed += not good
    return passed, failed


def main():
    parser = argparse.ArgumentParser(description="Channel load drain testbench of precoder_node.")
    parser.add_argument("design", nargs="?", default="rtl", choices=["rtl", "netlist"],
                        help="rtl: the patched RTL must pass and release 1.1's must fail as recorded, idle_sweep "
                             "apart, at 3 and 4 lanes; netlist: a flat netlist of 3 lanes must pass")
    parser.add_argument("netlist", nargs="?", type=Path, help="flat netlist for the netlist design")
    parser.add_argument("--timeout", type=int, default=None, help="limit of one run in seconds")
    args = parser.parse_args()
    signal.signal(signal.SIGTERM, interrupt)
    signal.signal(signal.SIGINT, interrupt)
    if args.timeout is None:
        args.timeout = 3600 if args.design == "netlist" else 120

    started = time.time()
    try:
        checks = []
        if args.design == "netlist":
            if args.netlist is None:
                parser.error("netlist needs the netlist file")
            work = WORK / "netlist" / re.sub(r"\W", "_", str(args.netlist))
            work.mkdir(parents=True, exist_ok=True)
            design = netlist_design(args.netlist.resolve(), work)
            checks.append(Check(f"netlist {args.netlist}", compile_bench(design, work, None), work, {}))
        else:
            check_eco_rtl(patched_rtl(WORK / "reference"))
            for lanes in LANES:
                work = WORK / f"eco_{lanes}"
                work.mkdir(parents=True, exist_ok=True)
                checks.append(Check(f"patched RTL {ECO_RTL.relative_to(ROOT)}, {lanes} lanes",
                                    compile_bench(rtl_design(ECO_RTL, work), work, lanes), work, {}))
            for lanes in LANES:
                work = WORK / f"release_1_1_{lanes}"
                work.mkdir(parents=True, exist_ok=True)
                expected = {name: RELEASE_1_1[(lanes, name)] for name, _ in RUNS if name not in RELEASE_1_1_PASSES}
                passes = " and ".join(sorted(RELEASE_1_1_PASSES))
                checks.append(Check(f"release 1.1 RTL rtl/, {lanes} lanes, expecting its recorded failures and a "
                                    f"pass of {passes}",
                                    compile_bench(rtl_design(ROOT / "rtl", work), work, lanes), work, expected))
        passed, failed = check_all(checks, args.timeout)
    except CheckError as error:
        print(f"drain: {error}")
        print("drain: 0 passed, 1 failed")
        return 1
    print(f"drain: {time.time() - started:.0f} s")
    print(f"drain: {passed} passed, {failed} failed")
    return 0 if failed == 0 and passed == len(checks) * len(RUNS) else 1


if __name__ == "__main__":
    sys.exit(main())
