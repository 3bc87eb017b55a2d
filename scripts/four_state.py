#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

# helpers shared with the scan shift script, without a bytecode cache in the checkout
sys.dont_write_bytecode = True
from scan_shift import ROOT, CheckError, Netlist, macro_files, port_declarations, simulate, write_cell_models

# control outputs with their clock and reset pin
# Readies, valids and pready are held low in reset, so they are checked from the fifth rising edge of their
# clock after the reset pin falls. The flags, pslverr and prdata are defined only outside reset and are checked
# at every rising edge at which the reset pin is high.
CONTROLS = {
    "ring_in_ready": ("clk", "rst_n", True),
    "channel_ready": ("clk", "rst_n", True),
    "ring_out_valid": ("clk", "rst_n", True),
    "tx_valid": ("clk", "rst_n", True),
    "ring_out_first": ("clk", "rst_n", False),
    "ring_out_sweep": ("clk", "rst_n", False),
    "tx_first": ("clk", "rst_n", False),
    "pready": ("pclk", "presetn", True),
    "pslverr": ("pclk", "presetn", False),
    "prdata": ("pclk", "presetn", False),
}
HELD_FROM = 5

# data outputs, counted in the beats that their valid qualifies but not judged
DATA = {"ring_out_valid": ("ring_out_group", "ring_out_index", "ring_out_data"),
        "tx_valid": ("tx_index", "tx_data")}

RING_BEATS = 12
TX_BEATS = 4

BENCH = """
  localparam integer WAIT_LIMIT = 1000;
  localparam [11:0] ID_ADDRESS = 12'h000;
  localparam [11:0] CONFIG_ADDRESS = 12'h004;
  localparam [11:0] START_ADDRESS = 12'h008;
  localparam [11:0] STATUS_ADDRESS = 12'h00C;
  localparam [11:0] TX_COUNT_ADDRESS = 12'h01C;
  localparam [11:0] UNMAPPED_ADDRESS = 12'h100;

  integer seed = SEED;
  reg apply_reset = APPLY_RESET;
  reg in_traffic = 1'b0;
  integer clk_edges = 0;
  integer pclk_edges = 0;
  integer ring_beats = 0;
  integer tx_beats = 0;
  integer words = 0;
  integer waited;
  integer timeouts = 0;
  reg aborted = 1'b0;
  integer beat;
  integer vector;
  reg [31:0] read_data;
  reg read_error;

  // clk at 1 ns, pclk at 10 ns and 3.183 ns off the clk grid
  always #0.5 clk = ~clk;
  initial begin
    #3.183;
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  end

  // random inputs in reset, defined idle values after it
  always @(negedge clk) begin
    if (!in_traffic) begin
      ring_in_valid = $random(seed);
      ring_in_first = $random(seed);
      ring_in_sweep = $random(seed);
      ring_in_group = $random(seed);
      ring_in_index = $random(seed);
      ring_in_data = {$random(seed), $random(seed), $random(seed), $random(seed)};
      channel_valid = $random(seed);
      channel_data = {$random(seed), $random(seed)};
      ring_out_ready = $random(seed);
      tx_ready = $random(seed);
    end
  end

  always @(posedge clk) begin
    if (ring_out_valid === 1'b1) ring_beats = ring_beats + 1;
    if (tx_valid === 1'b1) tx_beats = tx_beats + 1;
    if (channel_valid === 1'b1 && channel_ready === 1'b1 && in_traffic) words = words + 1;
  end

  // every wait is bounded, and after the first time-out the remaining traffic is skipped
  task apb(input write, input [11:0] address, input [31:0] data);
    if (!aborted) begin
      @(negedge pclk);
      psel = 1'b1;
      penable = 1'b0;
      pwrite = write;
      paddr = address;
      pwdata = data;
      @(negedge pclk);
      penable = 1'b1;
      waited = 0;
      @(posedge pclk);
      while (pready !== 1'b1 && waited < 100) begin
        waited = waited + 1;
        @(posedge pclk);
      end
      if (waited >= 100) begin
        $display("TIMEOUT pready at address %h", address);
        timeouts = timeouts + 1;
        aborted = 1'b1;
      end
      read_data = prdata;
      read_error = pslverr;
      @(negedge pclk);
      psel = 1'b0;
      penable = 1'b0;
      pwrite = 1'b0;
      paddr = $random(seed);
      pwdata = $random(seed);
    end
  endtask

  task beat_out(input first, input sweep, input [7:0] index);
    if (!aborted) begin
      waited = 0;
      @(posedge clk);
      while (ring_in_ready !== 1'b1 && waited < WAIT_LIMIT) begin
        waited = waited + 1;
        @(posedge clk);
      end
      if (waited >= WAIT_LIMIT) begin
        $display("TIMEOUT ring_in_ready");
        timeouts = timeouts + 1;
        aborted = 1'b1;
      end
      @(negedge clk);
      ring_in_valid = 1'b1;
      ring_in_first = first;
      ring_in_sweep = sweep;
      ring_in_group = 5'd0;
      ring_in_index = index;
      ring_in_data = {$random(seed), $random(seed), $random(seed), $random(seed)};
      @(negedge clk);
      ring_in_valid = 1'b0;
      ring_in_first = 1'b0;
    end
  endtask

  task send_vector(input sweep, input [7:0] index);
    for (beat = 0; beat < 3; beat = beat + 1)
      beat_out(beat == 0, sweep, index);
  endtask

  task wait_beats(input integer ring, input integer tx);
    if (!aborted) begin
      waited = 0;
      while ((ring_beats < ring || tx_beats < tx) && waited < WAIT_LIMIT) begin
        waited = waited + 1;
        @(posedge clk);
      end
      if (waited >= WAIT_LIMIT) begin
        $display("TIMEOUT %0d ring-out and %0d transmit beats, seen %0d and %0d", ring, tx, ring_beats, tx_beats);
        timeouts = timeouts + 1;
        aborted = 1'b1;
      end
    end
  endtask

  initial begin
    rst_n = !apply_reset;
    presetn = !apply_reset;
    scan_enable = 1'b0;
    scan_in = $random(seed);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = $random(seed);
    pwdata = $random(seed);

    // minimum reset lengths, both from time zero
    fork
      begin
        repeat (64) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
      end
    join

    @(negedge clk);
    in_traffic = 1'b1;
    ring_in_valid = 1'b0;
    channel_valid = 1'b0;
    ring_out_ready = 1'b1;
    tx_ready = 1'b1;
    repeat (8) @(posedge pclk);

    apb(1'b0, ID_ADDRESS, 32'd0);
    if (!aborted) $display("READ ID %h %b", read_data, read_error);

    // one-group load of group 0
    apb(1'b1, CONFIG_ADDRESS, 32'h0000_0100);
    apb(1'b1, START_ADDRESS, 32'd1);
    if (!aborted) $display("WRITE LOAD_START %b", read_error);
    @(negedge clk);
    channel_valid = 1'b1;
    channel_data = {$random(seed), $random(seed)};
    waited = 0;
    while (words < 32 && waited < WAIT_LIMIT && !aborted) begin
      @(negedge clk);
      channel_data = {$random(seed), $random(seed)};
      waited = waited + 1;
    end
    channel_valid = 1'b0;
    if (words < 32) begin
      $display("TIMEOUT channel load, %0d words taken", words);
      timeouts = timeouts + 1;
      aborted = 1'b1;
    end
    repeat (4) @(posedge pclk);
    apb(1'b0, STATUS_ADDRESS, 32'd0);
    if (!aborted) $display("READ STATUS %h %b", read_data, read_error);

    // two first sweeps, then their second sweeps
    for (vector = 0; vector < 2; vector = vector + 1)
      send_vector(1'b0, 8'd5 + vector);
    wait_beats(6, 0);
    for (vector = 0; vector < 2; vector = vector + 1)
      send_vector(1'b1, 8'd5 + vector);
    wait_beats(RING_BEATS, TX_BEATS);

    // refused start, unmapped address, transmit count
    apb(1'b1, CONFIG_ADDRESS, 32'd0);
    apb(1'b1, START_ADDRESS, 32'd1);
    if (!aborted) $display("WRITE LOAD_START %b", read_error);
    apb(1'b0, UNMAPPED_ADDRESS, 32'd0);
    if (!aborted) $display("READ UNMAPPED %h %b", read_data, read_error);
    apb(1'b0, TX_COUNT_ADDRESS, 32'd0);
    if (!aborted) $display("READ TX_COUNT %h %b", read_data, read_error);
    repeat (20) @(posedge clk);
    $display("BEATS %0d %0d", ring_beats, tx_beats);
    $display("TIMEOUTS %0d", timeouts);
    report;
    $display("TIME %0.1f ns", $realtime);
    $finish;
  end
"""


def bench(netlist, seed, apply_reset):
    declarations, instance = port_declarations(netlist, {})
    checks_clk = []
    checks_pclk = []
    counters = []
    report = []
    for name, (clock, reset, held) in CONTROLS.items():
        counters.append(f"  integer {name}_unknown = 0;")
        counters.append(f"  integer {name}_samples = 0;")
        counters.append(f"  real {name}_first = -1.0;")
        condition = f"{clock}_edges >= {HELD_FROM}" if held else f"{reset} === 1'b1"
        check = (f"    if ({condition}) begin\n"
                 f"      {name}_samples = {name}_samples + 1;\n"
                 f"      if (^{name} === 1'bx) begin\n"
                 f"        {name}_unknown = {name}_unknown + 1;\n"
                 f"        if ({name}_first < 0.0) {name}_first = $realtime;\n"
                 f"      end\n"
                 f"    end")
        (checks_clk if clock == "clk" else checks_pclk).append(check)
        report.append(f"      $display(\"CONTROL {name} %0d %0d %0.3f\", {name}_samples, {name}_unknown, {name}_first);")
    data_checks = []
    for valid, outputs in DATA.items():
        for name in outputs:
            counters.append(f"  integer {name}_beats = 0;")
            counters.append(f"  integer {name}_unknown = 0;")
            data_checks.append(f"    if ({valid} === 1'b1) begin\n"
                               f"      {name}_beats = {name}_beats + 1;\n"
                               f"      if (^{name} === 1'bx) {name}_unknown = {name}_unknown + 1;\n"
                               f"    end")
            report.append(f"      $display(\"DATA {name} %0d %0d\", {name}_beats, {name}_unknown);")

    text = BENCH.replace("SEED", str(seed)).replace("APPLY_RESET", "1'b1" if apply_reset else "1'b0")
    text = text.replace("RING_BEATS", str(RING_BEATS)).replace("TX_BEATS", str(TX_BEATS))
    lines = ["`timescale 1ns/1ps", "", "module four_state_bench;", ""]
    lines += declarations
    lines += ["", instance, ""]
    lines += counters
    lines += [text]
    lines += ["  // outputs sampled at the rising edge, before any register of the edge has changed",
              "  always @(posedge clk) begin"]
    lines += checks_clk
    lines += data_checks
    lines += ["    clk_edges = clk_edges + 1;", "  end", "",
              "  always @(posedge pclk) begin"]
    lines += checks_pclk
    lines += ["    pclk_edges = pclk_edges + 1;", "  end", "",
              "  task report;", "    begin"]
    lines += report
    lines += ["    end", "  endtask", "", "endmodule"]
    return "\n".join(lines) + "\n"


def judge(output):
    controls = {}
    data = {}
    timeouts = None
    beats = None
    notes = []
    for line in output:
        fields = line.split()
        if fields[:1] == ["CONTROL"] and len(fields) == 5:
            controls[fields[1]] = (int(fields[2]), int(fields[3]), float(fields[4]))
        elif fields[:1] == ["DATA"] and len(fields) == 4:
            data[fields[1]] = (int(fields[2]), int(fields[3]))
        elif fields[:1] == ["TIMEOUTS"] and len(fields) == 2:
            timeouts = int(fields[1])
        elif fields[:1] == ["BEATS"] and len(fields) == 3:
            beats = (int(fields[1]), int(fields[2]))
        elif fields[:1] in (["READ"], ["WRITE"], ["TIMEOUT"], ["TIME"]):
            notes.append(line)
        else:
            raise CheckError(f"simulation line not understood: {line}")
    if timeouts is None or beats is None:
        raise CheckError("simulation ended without its summary")

    for note in notes:
        print(f"  {note.lower()}")
    unknown = []
    print(f"{'output':<16}{'clock':<6}{'from':<12}{'samples':>8}{'unknown':>8}{'first_ns':>10}  result")
    for name, (clock, reset, held) in CONTROLS.items():
        if name not in controls:
            print(f"{name:<16}no result from the simulation  FAIL")
            unknown.append(name)
            continue
        samples, count, first = controls[name]
        good = samples > 0 and count == 0
        if not good:
            unknown.append(name)
        start = f"edge {HELD_FROM}" if held else f"{reset} high"
        print(f"{name:<16}{clock:<6}{start:<12}{samples:>8}{count:>8}{first if first >= 0 else '-':>10}  {'PASS' if good else 'FAIL'}")
    for name, (count, bad) in data.items():
        print(f"data {name}: unknown in {bad} of {count} beats (not judged)")
    print(f"ring-out beats {beats[0]} of {RING_BEATS}, transmit beats {beats[1]} of {TX_BEATS}, time-outs {timeouts}")
    traffic = timeouts == 0 and beats[0] >= RING_BEATS and beats[1] >= TX_BEATS
    return unknown, traffic


def run(netlist_path, work, seed, timeout, apply_reset=True):
    work.mkdir(parents=True, exist_ok=True)
    netlist = Netlist(netlist_path)
    required = {name: ("output", 1) for name in CONTROLS}
    required.update({"prdata": ("output", 32), "clk": ("input", 1), "pclk": ("input", 1), "rst_n": ("input", 1),
                     "presetn": ("input", 1), "scan_enable": ("input", 1)})
    netlist.require_ports(required)
    write_cell_models(netlist, work / "cells.v")
    (work / "bench.v").write_text(bench(netlist, seed, apply_reset))
    print(f"four_state: {netlist_path}, {len(netlist.cells)} cells, seed {seed}, "
          f"{'resets at their minimum lengths' if apply_reset else 'no reset'}")
    output, seconds = simulate(work, [work / "bench.v", work / "cells.v"] + macro_files(netlist) + [netlist_path],
                               timeout)
    unknown, traffic = judge(output)
    print(f"four_state: simulation took {seconds:.0f} s")
    return unknown, traffic


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of the precoder_node netlist.")
    parser.add_argument("--netlist", type=Path, default=ROOT / "build" / "flow" / "final.v")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "gatesim" / "four_state")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="simulation limit in seconds")
    parser.add_argument("--faults", action="store_true",
                        help="run without reset and pass only if unknown control outputs are found")
    args = parser.parse_args()

    try:
        if args.faults:
            unknown, _ = run(args.netlist, args.work / "no_reset", args.seed, args.timeout, apply_reset=False)
            print(f"fault no_reset: {'detected, unknown ' + ' '.join(unknown) if unknown else 'not detected'}")
            print(f"four_state faults: {'PASS' if unknown else 'FAIL'}")
            return 0 if unknown else 1
        unknown, traffic = run(args.netlist, args.work, args.seed, args.timeout)
    except CheckError as error:
        print(f"four_state: {error}")
        print("four_state: FAIL")
        return 1
    if unknown:
        print(f"four_state: FAIL, unknown control outputs: {' '.join(unknown)}")
        return 1
    if not traffic:
        print("four_state: FAIL, the traffic did not complete, so the run is undecided")
        return 1
    print("four_state: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
