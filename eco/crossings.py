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
from scan_shift import FINISH, CheckError, Netlist, macro_files, write_cell_models  # noqa: E402

BENCH = ROOT / "eco" / "tb" / "crossings_tb.sv"
PATCHES = [ROOT / "eco" / "crossings.patch", ROOT / "eco" / "drain.patch"]
MUTANTS = ROOT / "eco" / "mutants.txt"
ECO_RTL = ROOT / "build" / "eco" / "rtl"
MACRO_MODELS = sorted((ROOT / "tb" / "models").glob("*.v"))
WORK = ROOT / "build" / "eco" / "bench"
# cores for the simulations, for instance BENCH_CORES=8-11 beside a layout run; all cores when unset
CORES = os.environ.get("BENCH_CORES", "")
PINNED = ["taskset", "-c", CORES] if CORES else []
JOBS = 4

# name, clk period, pclk period (ps), further plusargs
# The saturation of DISCARD_COUNT takes 65,535 clk cycles, so it runs on its own beside the ratios.
RUNS = [
    ("clk_9970", 9970, 10000, []),
    ("clk_40000", 40000, 10000, []),
    ("clk_25000", 25000, 10000, []),
    ("clk_3000", 3000, 10000, []),
    ("pclk_2500", 1000, 2500, []),
    ("clk_10000", 10000, 10000, []),
    ("clk_10030", 10030, 10000, []),
    ("pclk_40000", 1000, 40000, []),
    ("clk_1000", 1000, 10000, ["+saturate=0"]),
    ("saturation", 1000, 10000, ["+saturate=1", "+rounds=0"]),
]

# Release 1.1's outcome of each run at seed 1, without the simulation time at the end of the line. None is
# a pass.
RELEASE_1_1 = {
    "clk_9970": "BENCH FAIL clk 9.97 ns pclk 10.00 ns, pclk reset during a load request 0: STATUS: expected load_busy 1 compute_reset 0, seen 00000000",
    "clk_40000": "BENCH FAIL clk 40.00 ns pclk 10.00 ns, pclk reset during a load request 101: STATUS: expected load_busy 1 compute_reset 0, seen 00000000",
    "clk_25000": "BENCH FAIL clk 25.00 ns pclk 10.00 ns, pclk reset during a load request 0: STATUS: expected load_busy 1 compute_reset 0, seen 00000000",
    "clk_3000": "BENCH FAIL clk 3.00 ns pclk 10.00 ns, pclk reset during a load request 0: STATUS: expected load_busy 1 compute_reset 0, seen 00000000",
    "pclk_2500": "BENCH FAIL clk 1.00 ns pclk 2.50 ns, pclk reset during a load request 0: STATUS: expected load_busy 1 compute_reset 0, seen 00000000",
    "clk_10000": "BENCH FAIL clk 10.00 ns pclk 10.00 ns, pclk reset during a load request 0: STATUS: expected load_busy 1 compute_reset 0, seen 00000000",
    "clk_10030": "BENCH FAIL clk 10.03 ns pclk 10.00 ns, pclk reset during a load request 0: STATUS: expected load_busy 1 compute_reset 0, seen 00000000",
    "pclk_40000": "BENCH FAIL clk 1.00 ns pclk 40.00 ns, pclk reset during a load 2: STATUS: expected load_busy 1 compute_reset 0, seen 00000000",
    "clk_1000": "BENCH FAIL clk 1.00 ns pclk 10.00 ns, pclk reset during a load request 0: STATUS: expected load_busy 1 compute_reset 0, seen 00000000",
    "saturation": None,
}
KNOWN_FAILURE = "clk_9970"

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
    raise SystemExit(f"crossings: stopped by signal {signum}")


class Design:
    def __init__(self, sources, cells):
        self.sources = sources
        self.cells = cells


class CellList:
    # stands in for a netlist where only the clock gate of the RTL needs a kit model
    def masters(self):
        return ["ICGx1_ASAP7_75t_R"]


# designs

def rtl_design(folder, work):
    files = sorted(folder.glob("*.v"))
    if not files:
        raise CheckError(f"no RTL in {folder}")
    cells = work / "clock_gate_cell.v"
    write_cell_models(CellList(), cells)
    return Design(files + MACRO_MODELS, cells)


def netlist_design(path, work):
    netlist = Netlist(path)
    cells = work / "cells.v"
    write_cell_models(netlist, cells)
    return Design(macro_files(netlist) + [path], cells)


def patched_rtl(folder):
    # release 1.1's RTL with the ECO's patches, made the way the eco_rtl target makes it
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    shutil.copytree(ROOT / "rtl", folder / "rtl")
    for patch in PATCHES:
        result = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "--quiet", "-i", str(patch)], cwd=folder,
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise CheckError(f"{patch.name} does not apply to rtl/: {result.stdout}{result.stderr}")
    return folder / "rtl"


def check_eco_rtl(reference):
    if not ECO_RTL.is_dir():
        raise CheckError(f"{ECO_RTL} not found, run make eco_rtl")
    expected = sorted(path.name for path in reference.glob("*.v"))
    present = sorted(path.name for path in ECO_RTL.glob("*.v"))
    if expected != present:
        raise CheckError(f"{ECO_RTL} does not hold the files of rtl/, run make eco_rtl")
    for name in expected:
        if (reference / name).read_bytes() != (ECO_RTL / name).read_bytes():
            raise CheckError(f"{ECO_RTL / name} differs from rtl/ with the ECO patch, run make eco_rtl")


# simulation

# The simulate function of the scan shift check compiles with -g2005 and runs without plusargs, so the
# SystemVerilog bench is compiled and run here, with the same rule on warnings.
def compile_bench(design, work):
    work.mkdir(parents=True, exist_ok=True)
    binary = work / "crossings_tb.vvp"
    command = ["iverilog", "-g2012", "-s", "crossings_tb", "-o", str(binary), str(BENCH), str(design.cells)]
    command += [str(path) for path in design.sources]
    result = subprocess.run(PINNED + command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    (work / "compile.log").write_text(output)
    # a warning counts as a failure, port width mismatches among them
    if result.returncode != 0 or output.strip():
        raise CheckError(f"iverilog failed or warned, see {work / 'compile.log'}:\n{output[-2000:]}")
    return binary


def run_bench(binary, work, run, seed, extra, timeout, stop=None):
    name, clk_ps, pclk_ps, plusargs = run
    command = PINNED + ["vvp", "-n", str(binary), f"+clk_ps={clk_ps}", f"+pclk_ps={pclk_ps}",
               f"+seed={seed}"] + plusargs + extra
    log = work / f"{name}.log"
    start = time.time()
    if ABORT.is_set() or (stop is not None and stop.is_set()):
        return "stopped", "not started", 0.0
    with open(log, "w") as output, open(work / f"{name}.err", "w") as errors:
        with LIVE_LOCK:
            process = subprocess.Popen(command, stdout=output, stderr=errors, cwd=work, start_new_session=True)
            LIVE.add(process)
        verdict = None
        while process.poll() is None:
            if time.time() - start > timeout:
                verdict = ("error", f"no verdict within {timeout} s")
            elif ABORT.is_set() or (stop is not None and stop.is_set()):
                verdict = ("stopped", "stopped after another run failed")
            if verdict:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                break
            time.sleep(0.2)
        with LIVE_LOCK:
            LIVE.discard(process)
    seconds = time.time() - start
    if verdict:
        return verdict + (seconds,)
    return judge(log, work / f"{name}.err", process.returncode) + (seconds,)


def judge(log, errors, code):
    lines = [line for line in log.read_text().splitlines() if not FINISH.match(line)]
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    if code != 0 or errors.read_text().strip():
        return "error", f"vvp exited with {code} or wrote to stderr, see {log}"
    if len(failures) == 1 and not any(line == "BENCH PASS" for line in lines):
        return "fail", failures[0]
    if not failures and lines and lines[-1] == "BENCH PASS":
        return "pass", lines[-2] if len(lines) > 1 else ""
    return "error", f"no single verdict in {log}"


def run_all(jobs, seed, extra, timeout, stop_on_fail=False):
    # jobs: (key, binary, work, run); the longest runs are started first
    stop = threading.Event() if stop_on_fail else None
    order = {"saturation": 0, "pclk_40000": 1}

    def one(job):
        key, binary, work, run = job
        result = run_bench(binary, work, run, seed, extra, timeout, stop)
        if stop is not None and result[0] != "pass":
            stop.set()
        return key, run[0], result

    results = {}
    with ThreadPoolExecutor(max_workers=JOBS) as pool:
        for key, name, result in pool.map(one, sorted(jobs, key=lambda job: order.get(job[3][0], 2))):
            results.setdefault(key, {})[name] = result
    return {key: {run[0]: results[key][run[0]] for run in RUNS if run[0] in results[key]} for key in results}


# reports

def report(results, expected=None):
    passed = 0
    failed = 0
    for name, (status, text, seconds) in results.items():
        if expected is None:
            good = status == "pass"
            label = "PASS" if good else status.upper()
            detail = text.split(":")[0] if good else text
        else:
            recorded = expected.get(name)
            if status == "pass":
                good = recorded is None
                detail = "passed" if good else f"passed, but the recorded line is: {recorded}"
            elif status == "fail":
                good = TIME_SUFFIX.sub("", text) == recorded
                detail = text if good else f"{text}, but the recorded line is: {recorded}"
            else:
                good = False
                detail = f"{status}: {text}"
            label = "as recorded" if good else "NOT AS RECORDED"
        passed += good
        failed += not good
        print(f"{name:<12} {label:<16} {seconds:7.1f} s  {detail}")
    return passed, failed


def check(checks, runs, args):
    # checks: (label, design, work, expected)
    binaries = [compile_bench(design, work) for _, design, work, _ in checks]
    extra = ["+strict_age=1"] if args.strict_age else []
    jobs = [(index, binary, work, run) for index, (binary, (_, _, work, _)) in enumerate(zip(binaries, checks))
            for run in runs]
    results = run_all(jobs, args.seed, extra, args.timeout)
    passed = failed = 0
    for index, (label, _, _, expected) in enumerate(checks):
        print(f"== {label}")
        counts = report(results[index], expected)
        passed, failed = passed + counts[0], failed + counts[1]
    return passed, failed


# mutants

def read_mutants(path):
    mutants = []
    entry = {}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if line.startswith("#"):
            continue
        if not line.strip():
            if entry:
                mutants.append(entry)
                entry = {}
            continue
        key, separator, value = line.partition(": ")
        if not separator or key not in ("name", "file", "find", "replace", "what", "equivalent"):
            raise CheckError(f"{path}:{number}: line not understood: {line}")
        entry[key] = value.replace("\\n", "\n")
    if entry:
        mutants.append(entry)
    for entry in mutants:
        missing = {"name", "file", "find", "replace", "what"} - set(entry)
        if missing:
            raise CheckError(f"{path}: mutant {entry.get('name', '?')} lacks {', '.join(sorted(missing))}")
    return mutants


def make_mutant(base, mutant, folder):
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(base, folder)
    target = folder / mutant["file"]
    text = target.read_text()
    if text.count(mutant["find"]) != 1:
        raise CheckError(f"mutant {mutant['name']}: the text to replace occurs {text.count(mutant['find'])} times "
                         f"in {mutant['file']}")
    target.write_text(text.replace(mutant["find"], mutant["replace"]))
    return folder


def mutants(args):
    work = WORK / "mutants"
    base = patched_rtl(work / "patched")
    entries = read_mutants(MUTANTS)
    if args.only:
        entries = [entry for entry in entries if entry["name"] in args.only]

    unmutated = work / "unmutated"
    unmutated.mkdir(parents=True, exist_ok=True)
    passed, failed = check([("unmutated patched RTL", rtl_design(base, unmutated), unmutated, None)],
                           RUNS, args)
    if failed:
        print("the unmutated patched RTL fails, so no mutant can be judged")
        return 1

    caught = 0
    summary = []
    for entry in entries:
        folder = work / entry["name"]
        try:
            rtl = make_mutant(base, entry, folder / "rtl")
            binary = compile_bench(rtl_design(rtl, folder), folder)
        except CheckError as error:
            summary.append((entry["name"], "error", str(error).splitlines()[0]))
            continue
        results = run_all([(0, binary, folder, run) for run in RUNS], 1, [], args.timeout, stop_on_fail=True)[0]
        failures = [(name, text) for name, (status, text, _) in results.items() if status == "fail"]
        errors = [(name, text) for name, (status, text, _) in results.items() if status == "error"]
        if failures:
            caught += 1
            name, text = failures[0]
            summary.append((entry["name"], "caught", f"{name}: {TIME_SUFFIX.sub('', text)}"))
        elif errors:
            name, text = errors[0]
            summary.append((entry["name"], "error", f"{name}: {text}"))
        elif "equivalent" in entry:
            caught += 1
            summary.append((entry["name"], "survived", f"every run passed, as expected: {entry['equivalent']}"))
        else:
            summary.append((entry["name"], "survived", "every run passed"))
        print(f"{entry['name']:<34} {summary[-1][1]:<9} {summary[-1][2]}", flush=True)

    print("== mutants")
    for name, status, text in summary:
        print(f"{name:<34} {status}")
    equivalent = sum(1 for entry in entries if "equivalent" in entry and
                     any(name == entry["name"] and status == "survived" for name, status, _ in summary))
    print(f"mutants: {caught - equivalent} caught, {equivalent} equivalent, {len(summary) - caught} not caught")
    return 0 if caught == len(summary) else 1


def main():
    parser = argparse.ArgumentParser(description="Crossings testbench of precoder_node on RTL and netlists.")
    parser.add_argument("design", nargs="?", default="rtl", choices=["rtl", "eco", "release_1_1", "netlist", "mutants"],
                        help="rtl: the patched RTL and release 1.1's; eco or release_1_1 alone; netlist; mutants")
    parser.add_argument("netlist", nargs="?", type=Path, help="flat netlist for the netlist design")
    parser.add_argument("--expect-release-1-1", action="store_true",
                        help="pass only if every run fails or passes as release 1.1's RTL was recorded to")
    parser.add_argument("--runs", nargs="+", help="names of the runs to make")
    parser.add_argument("--only", nargs="+", help="names of the mutants to make")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--strict-age", action="store_true",
                        help="hold the first counter copy after a pclk reset to the age bound too")
    parser.add_argument("--timeout", type=int, default=None, help="limit of one run in seconds")
    args = parser.parse_args()
    signal.signal(signal.SIGTERM, interrupt)
    signal.signal(signal.SIGINT, interrupt)

    runs = RUNS
    if args.runs:
        runs = [run for run in RUNS if run[0] in args.runs]
        if len(runs) != len(args.runs):
            parser.error(f"runs are {', '.join(run[0] for run in RUNS)}")
    if args.expect_release_1_1 and args.seed != 1:
        parser.error("the failures of release 1.1 are recorded for seed 1")
    if args.timeout is None:
        args.timeout = 10800 if args.design == "netlist" else 600

    started = time.time()
    try:
        if args.design == "mutants":
            return mutants(args)
        checks = []
        if args.design == "netlist":
            if args.netlist is None:
                parser.error("netlist needs the netlist file")
            work = WORK / "netlist" / re.sub(r"\W", "_", str(args.netlist))
            work.mkdir(parents=True, exist_ok=True)
            checks.append((f"netlist {args.netlist}", netlist_design(args.netlist.resolve(), work), work,
                           RELEASE_1_1 if args.expect_release_1_1 else None))
        if args.design in ("rtl", "eco"):
            work = WORK / "eco"
            work.mkdir(parents=True, exist_ok=True)
            check_eco_rtl(patched_rtl(work / "reference"))
            checks.append((f"patched RTL {ECO_RTL.relative_to(ROOT)}", rtl_design(ECO_RTL, work), work, None))
        if args.design in ("rtl", "release_1_1"):
            work = WORK / "release_1_1"
            work.mkdir(parents=True, exist_ok=True)
            expected = RELEASE_1_1 if args.expect_release_1_1 or args.design == "rtl" else None
            label = "release 1.1 RTL rtl/" + (", expecting its recorded failures" if expected else "")
            checks.append((label, rtl_design(ROOT / "rtl", work), work, expected))
        passed, failed = check(checks, runs, args)
        if any(expected for _, _, _, expected in checks) and KNOWN_FAILURE in [run[0] for run in runs]:
            print(f"recorded failure of release 1.1: {RELEASE_1_1[KNOWN_FAILURE]}")
    except CheckError as error:
        print(f"crossings: {error}")
        print("crossings: 0 passed, 1 failed")
        return 1
    print(f"crossings: {time.time() - started:.0f} s")
    print(f"crossings: {passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
