`timescale 1ns/1ps

module drain_tb #(
  parameter int LANES = 3
);

  // register map
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CONFIG_ADDRESS = 12'h004;
  localparam logic [11:0] START_ADDRESS = 12'h008;
  localparam logic [11:0] STATUS_ADDRESS = 12'h00C;
  localparam logic [31:0] ID_VALUE = 32'h5052_4300 + LANES;

  localparam int GROUP_WORDS = 32;
  localparam int GROUPS = 24;
  localparam real CLK_PERIOD = 1.0;
  localparam real PCLK_PERIOD = 10.0;

  // bounds in clk cycles
  // channel_ready must be high SYNC_CYCLES + FREEZE_CYCLES after the pclk edge that completes LOAD_START, or
  // FREEZE_CYCLES after the last output beat if that comes later. A level crosses within three cycles of the
  // receiving clock (Precoder node specification, Crossings). The specification gives no bound for the freeze
  // itself, so FREEZE_CYCLES is the bench's own.
  localparam int SYNC_CYCLES = 3;
  localparam int FREEZE_CYCLES = 8;
  localparam int LOW_CYCLES = 200;
  localparam int RESUME_CYCLES = 8;
  localparam int SWEEP_LIMIT = 400;
  localparam int HOLD_CYCLES = 64;
  localparam int SWEEP_OFFSETS = 180;

  // pclk phases, as the delay of a pclk rising edge after a clk rising edge
  localparam int PHASES = 3;

  function automatic real phase_ns(input int index);
    case (index)
      0: return 0.183;
      1: return 0.5;
      default: return 0.75;
    endcase
  endfunction

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_in_valid = 1'b0;
  logic ring_in_first = 1'b0;
  logic ring_in_sweep = 1'b0;
  logic [4:0] ring_in_group = '0;
  logic [7:0] ring_in_index = '0;
  logic [127:0] ring_in_data = '0;
  wire ring_in_ready;
  logic channel_valid = 1'b0;
  logic [63:0] channel_data = '0;
  wire channel_ready;
  logic pclk = 1'b0;
  logic presetn = 1'b1;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  logic scan_enable = 1'b0;
  logic [16:0] scan_in = '0;
  wire [16:0] scan_out;
  logic ring_out_ready = 1'b1;
  wire ring_out_valid;
  wire ring_out_first;
  wire ring_out_sweep;
  wire [4:0] ring_out_group;
  wire [7:0] ring_out_index;
  wire [127:0] ring_out_data;
  logic tx_ready = 1'b1;
  wire tx_valid;
  wire tx_first;
  wire [7:0] tx_index;
  wire [127:0] tx_data;

`ifdef GATES
  precoder_node dut (.*);
`else
  precoder_node #(.LANES(LANES)) dut (.*);
`endif

  // run settings
  string check = "";
  int phase = 0;
  string condition = "power-up";
  bit failed = 1'b0;
  real watchdog_ns = 400000.0;
  int unsigned random_state = 32'h2545_F491;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %0d lanes, pclk +%0.3f ns, %s: %s (at %0.3f ns)", LANES, phase_ns(phase), condition, message,
               $realtime);
      $finish;
    end
  endtask

  initial begin
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    fail("watchdog expired");
  end

  // clocks
  // A new phase is taken at the next rising edge of pclk, whose low half is stretched to the phase.
  bit pclk_align = 1'b1;

  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  initial forever begin
    if (pclk_align) begin
      pclk_align = 1'b0;
      @(posedge clk);
      #(phase_ns(phase));
    end else begin
      #(PCLK_PERIOD / 2.0);
    end
    pclk = 1'b1;
    #(PCLK_PERIOD / 2.0);
    pclk = 1'b0;
  end

  // bench state
  bit checking = 1'b0;
  int cycle = 0;

  logic ring_valid_seen = 1'b0;
  logic ring_first_seen;
  logic ring_sweep_seen;
  logic [7:0] ring_index_seen;
  logic tx_valid_seen = 1'b0;
  logic tx_first_seen;
  logic [7:0] tx_index_seen;
  logic channel_ready_seen = 1'b0;

  // vectors in flight, in the order in which they leave
  localparam int PLAN = 16;
  bit ring_sweep_plan [0:PLAN-1];
  logic [7:0] ring_index_plan [0:PLAN-1];
  logic [7:0] tx_index_plan [0:PLAN-1];
  int ring_expected = 0;
  int tx_expected = 0;
  int ring_sent = 0;
  int tx_sent = 0;
  int first_output_edge = 0;
  realtime last_output_time = 0.0;

  // edges at which both readies were sampled high, each of which moves the pipeline on when no freeze holds
  int ready_edges = 0;
  int in_ready_edges = 0;
  int out_ready_edges = 0;
  int in_edge = 0;

  bit load_armed = 1'b0;
  bit ready_risen = 1'b0;
  bit ready_low_due = 1'b0;
  int load_words = 0;
  int words_taken = 0;
  realtime start_time = 0.0;
  realtime rise_time = 0.0;
  realtime last_word_time = 0.0;

  function automatic int pending();
    return ring_expected - ring_sent + tx_expected - tx_sent;
  endfunction

  function automatic realtime latest(input realtime first, input realtime second);
    return first > second ? first : second;
  endfunction

  function automatic realtime rise_deadline();
    return latest(start_time + SYNC_CYCLES * CLK_PERIOD, last_output_time) + FREEZE_CYCLES * CLK_PERIOD;
  endfunction

  function automatic int cycles_since(input realtime t);
    return int'(($realtime - t) / CLK_PERIOD - 0.5);
  endfunction

  // transfers at each clk edge, from the port values seen at the falling edge before it
  always @(posedge clk) begin
    cycle++;
    if (checking) begin
      if (ring_valid_seen) begin
        if (ring_sent >= ring_expected) begin
          fail("ring-out beat with no output due");
        end else if (ring_first_seen !== (ring_sent % 3 == 0) || ring_sweep_seen !== ring_sweep_plan[ring_sent / 3] ||
                     ring_index_seen !== ring_index_plan[ring_sent / 3]) begin
          fail($sformatf("ring-out beat %0d has first %b sweep %b index %0d, expected %b %b %0d", ring_sent,
                         ring_first_seen, ring_sweep_seen, ring_index_seen, ring_sent % 3 == 0,
                         ring_sweep_plan[ring_sent / 3], ring_index_plan[ring_sent / 3]));
        end
        ring_sent++;
      end
      if (tx_valid_seen) begin
        if (tx_sent >= tx_expected) begin
          fail("transmit beat with no output due");
        end else if (tx_first_seen !== (tx_sent % 2 == 0) || tx_index_seen !== tx_index_plan[tx_sent / 2]) begin
          fail($sformatf("transmit beat %0d has first %b index %0d, expected %b %0d", tx_sent, tx_first_seen,
                         tx_index_seen, tx_sent % 2 == 0, tx_index_plan[tx_sent / 2]));
        end
        tx_sent++;
      end
      if (ring_valid_seen || tx_valid_seen) begin
        if (ring_sent + tx_sent == ring_valid_seen + tx_valid_seen) first_output_edge = cycle;
        last_output_time = $realtime;
        out_ready_edges = ready_edges;
      end

      if (channel_valid && channel_ready_seen === 1'b1) begin
        if (!load_armed) begin
          fail("channel word taken with no load armed");
        end else begin
          words_taken++;
          if (words_taken == load_words) begin
            load_armed = 1'b0;
            last_word_time = $realtime;
            ready_low_due = 1'b1;
          end
        end
      end
    end
    if (ring_out_ready && tx_ready) ready_edges++;
  end

  // port checks between edges
  always @(negedge clk) begin
    ring_valid_seen = ring_out_valid;
    ring_first_seen = ring_out_first;
    ring_sweep_seen = ring_out_sweep;
    ring_index_seen = ring_out_index;
    tx_valid_seen = tx_valid;
    tx_first_seen = tx_first;
    tx_index_seen = tx_index;
    channel_ready_seen = channel_ready;
    if (checking) begin
      if ((^{channel_ready, ring_out_valid, tx_valid, ring_in_ready}) === 1'bx)
        fail("channel_ready, ring_in_ready or an output valid unknown");
      if (ring_out_valid && (^{ring_out_first, ring_out_sweep, ring_out_index}) === 1'bx)
        fail("ring-out sideband unknown");
      if (tx_valid && (^{tx_first, tx_index}) === 1'bx) fail("transmit sideband unknown");
      if (ready_low_due && channel_ready) fail("channel_ready still high after the last word");
      ready_low_due = 1'b0;

      if (channel_ready) begin
        if (!load_armed) fail("channel_ready high with no load armed");
        if (pending() > 0) fail($sformatf("channel_ready high with %0d output beats of the vector unsent", pending()));
        if (ring_out_valid || tx_valid) fail("output beat offered while channel_ready is high");
        if (!ready_risen) begin
          ready_risen = 1'b1;
          rise_time = $realtime;
        end
      end else if (load_armed) begin
        if (ready_risen)
          fail($sformatf("channel_ready fell after %0d of %0d words", words_taken, load_words));
        else if (pending() == 0 && $realtime > rise_deadline())
          fail($sformatf("channel_ready low %0d clk cycles after LOAD_START completed, with no output due",
                         cycles_since(start_time)));
      end
    end
  end

  // apb
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error, output realtime sampled,
                              output realtime done);
    int waited;
    @(posedge pclk);
    #(PCLK_PERIOD / 10.0);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    #(PCLK_PERIOD / 10.0);
    penable = 1'b1;
    waited = 0;
    @(negedge pclk);
    while (pready !== 1'b1) begin
      waited++;
      if (waited > 40) fail("pready low for 40 pclk cycles");
      @(negedge pclk);
    end
    read_data = prdata;
    error = pslverr;
    sampled = $realtime;
    @(posedge pclk);
    done = $realtime;
    #(PCLK_PERIOD / 10.0);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, output logic error,
                       output realtime done);
    logic [31:0] read_data;
    realtime sampled;
    apb_transfer(1'b1, address, data, read_data, error, sampled, done);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output realtime sampled);
    logic error;
    realtime done;
    apb_transfer(1'b0, address, 32'd0, data, error, sampled, done);
    if (error !== 1'b0) fail($sformatf("read of %h answered with pslverr %b", address, error));
  endtask

  // load steps
  int config_count = 0;

  task automatic set_config(input int first, input int count);
    logic error;
    realtime done;
    write(CONFIG_ADDRESS, {19'd0, 5'(count), 3'd0, 5'(first)}, error, done);
    if (error !== 1'b0) fail($sformatf("LOAD_CONFIG write answered with pslverr %b", error));
    config_count = count;
  endtask

  task automatic start_load();
    logic error;
    realtime done;
    logic [31:0] status;
    realtime sampled;
    write(START_ADDRESS, random_word(), error, done);
    if (error !== 1'b0) fail($sformatf("LOAD_START refused (pslverr %b)", error));
    load_words = GROUP_WORDS * config_count;
    words_taken = 0;
    ready_risen = 1'b0;
    start_time = done;
    load_armed = 1'b1;
    read(STATUS_ADDRESS, status, sampled);
    if (status !== 32'h1) fail($sformatf("STATUS reads %h after LOAD_START, expected 00000001", status));
  endtask

  task automatic wait_rise();
    int waited;
    waited = 0;
    while (!ready_risen) begin
      @(negedge clk);
      waited++;
      if (waited > 2000) fail("channel_ready not high 2000 clk cycles after LOAD_START");
    end
  endtask

  // Words are offered in three cycles of four, and channel_valid is held high after the last word so that
  // a word taken beyond the load is seen. Words and residuals are zero, because random coefficients keep the
  // multipliers toggling and slow the simulation several times over.
  task automatic feed_words();
    int waited;
    waited = 0;
    while (load_armed) begin
      @(negedge clk);
      channel_valid = cycle % 4 != 3;
      waited++;
      if (waited > 4 * load_words + 100)
        fail($sformatf("load not finished, %0d of %0d words taken", words_taken, load_words));
    end
    channel_valid = 1'b1;
    repeat (4) @(negedge clk);
    channel_valid = 1'b0;
  endtask

  // STATUS bound of the bench, from the synchronizer latencies and 16 clk cycles to close the load
  task automatic expect_idle();
    realtime bound;
    logic [31:0] status;
    realtime sampled;
    bound = latest(last_word_time, start_time + 8.0 * CLK_PERIOD + 4.0 * PCLK_PERIOD) + 16.0 * CLK_PERIOD +
            6.0 * PCLK_PERIOD;
    forever begin
      read(STATUS_ADDRESS, status, sampled);
      if (status === 32'h0) break;
      if (status !== 32'h1) fail($sformatf("STATUS reads %h during the close of a load", status));
      if (sampled > bound)
        fail($sformatf("STATUS still %h %0.1f ns after the last word", status, sampled - last_word_time));
    end
  endtask

  task automatic drive_readies(input bit ring_value, input bit tx_value);
    @(negedge clk);
    ring_out_ready = ring_value;
    tx_ready = tx_value;
  endtask

  // Both resets fall together 0.3 of a clk period after an edge and are held for their minimum lengths. They
  // start high, so the first fall finds every register unknown, as at power-up.
  task automatic power_up(input bit ring_value, input bit tx_value);
    logic [31:0] data;
    realtime sampled;
    int reads;
    checking = 1'b0;
    load_armed = 1'b0;
    ready_risen = 1'b0;
    clear_plan();
    last_output_time = 0.0;
    drive_readies(ring_value, tx_value);
    channel_valid = 1'b0;
    ring_in_valid = 1'b0;
    pclk_align = 1'b1;
    repeat (3) @(posedge pclk);

    @(posedge clk);
    #(0.3 * CLK_PERIOD);
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      #(4.0 * PCLK_PERIOD) presetn = 1'b1;
      #(64.0 * CLK_PERIOD) rst_n = 1'b1;
    join
    checking = 1'b1;

    read(ID_ADDRESS, data, sampled);
    if (data !== ID_VALUE) fail($sformatf("ID reads %h, expected %h", data, ID_VALUE));
    reads = 0;
    do begin
      read(STATUS_ADDRESS, data, sampled);
      reads++;
      if (data !== 32'h0 && data !== 32'h2) fail($sformatf("STATUS reads %h after power-up", data));
      if (reads > 12) fail("compute_reset still set 12 reads after power-up");
    end while (data !== 32'h0);
  endtask

  // after a reset
  task automatic after_reset(input bit ring_value, input bit tx_value);
    condition = ring_value ? "power-up with tx_ready low" :
                tx_value ? "power-up with ring_out_ready low" : "power-up with both readies low";
    power_up(ring_value, tx_value);
    set_config(0, 1);
    start_load();
    wait_rise();
    feed_words();
    expect_idle();
    $display("%0d lanes, pclk +%0.3f ns, %s: channel_ready %0d clk cycles after LOAD_START, %0d words taken",
             LANES, phase_ns(phase), condition, int'((rise_time - start_time) / CLK_PERIOD - 0.5), words_taken);
  endtask

  // traffic
  int drain_span [0:1];

  task automatic clear_plan();
    if (pending() != 0) fail($sformatf("%0d output beats still due from the step before", pending()));
    ring_expected = 0;
    tx_expected = 0;
    ring_sent = 0;
    tx_sent = 0;
  endtask

  task automatic send_vector(input bit sweep, input int index, input bit drop_readies);
    int waited;
    @(negedge clk);
    waited = 0;
    while (ring_in_ready !== 1'b1) begin
      waited++;
      if (waited > 100) fail("ring_in_ready low for 100 cycles in an idle node");
      @(negedge clk);
    end
    ring_sweep_plan[ring_expected / 3] = sweep;
    ring_index_plan[ring_expected / 3] = index;
    ring_expected += 3;
    if (sweep) begin
      tx_index_plan[tx_expected / 2] = index;
      tx_expected += 2;
    end
    for (int beat = 0; beat < 3; beat++) begin
      ring_in_valid = 1'b1;
      ring_in_first = beat == 0;
      ring_in_sweep = sweep;
      ring_in_group = index % GROUPS;
      ring_in_index = index;
      ring_in_data = '0;
      if (beat == 2) begin
        in_edge = cycle + 1;
        in_ready_edges = ready_edges;
        if (drop_readies) begin
          ring_out_ready = 1'b0;
          tx_ready = 1'b0;
        end
      end
      @(negedge clk);
    end
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
  endtask

  task automatic wait_sent(input int limit, input string what);
    int waited;
    waited = 0;
    while (pending() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) fail($sformatf("%0d output beats not sent %0s", pending(), what));
    end
  endtask

  // stops at the falling edge before the edge that carries the vector's last output beat
  task automatic find_last(output int last_edge);
    int waited;
    waited = 0;
    forever begin
      @(negedge clk);
      if (pending() > 0 && pending() == ring_out_valid + tx_valid) break;
      waited++;
      if (waited > SWEEP_LIMIT) fail($sformatf("vector not out %0d cycles after its last beat in", SWEEP_LIMIT));
    end
    last_edge = cycle + 1;
  endtask

  // stops at the falling edge before the edge that carries the vector's first output beat
  task automatic find_first();
    int waited;
    waited = 0;
    forever begin
      @(negedge clk);
      if (pending() == ring_expected + tx_expected && (ring_out_valid || tx_valid)) break;
      waited++;
      if (waited > SWEEP_LIMIT) fail($sformatf("no output %0d cycles after the last beat in", SWEEP_LIMIT));
    end
  endtask

  // The readies are sampled low from the edge at offset from E, the edge of the vector's last output beat.
  // For negative offsets E is taken from the span between the first and the last output beat of the cases
  // before. Readies are low whenever the node idles, because the pipeline runs with them high and costs
  // simulation time.
  task automatic drain_case(input bit sweep, input int offset, input int index);
    int last_edge;
    int low_edge;
    int held;
    condition = $sformatf("%0s sweep, readies low from E%0s%0d", sweep ? "second" : "first", offset > 0 ? "+" : "-",
                          offset > 0 ? offset : -offset);
    clear_plan();
    set_config(index % GROUPS, 1);
    drive_readies(1'b1, 1'b1);
    send_vector(sweep, index, 1'b0);

    if (offset > 0) begin
      find_last(last_edge);
      repeat (offset - 1) @(negedge clk);
      drive_readies(1'b0, 1'b0);
      drain_span[sweep] = last_edge - first_output_edge;
      repeat (3) @(negedge clk);
      start_load();
      wait_rise();
      feed_words();
      expect_idle();
      $display("%0d lanes, pclk +%0.3f ns, %s: channel_ready %0d clk cycles after LOAD_START, %0d words taken",
               LANES, phase_ns(phase), condition, int'((rise_time - start_time) / CLK_PERIOD - 0.5), words_taken);
    end else begin
      find_first();
      if (drain_span[sweep] + offset < 0) fail("bench cannot drop the readies before the first output beat");
      repeat (drain_span[sweep] + offset) @(negedge clk);
      ring_out_ready = 1'b0;
      tx_ready = 1'b0;
      low_edge = cycle + 1;
      repeat (3) @(negedge clk);
      start_load();
      while (cycle + 1 < low_edge + LOW_CYCLES) @(negedge clk);
      held = pending();
      if (held == 0 && offset <= -2) fail("every output beat sent although the readies were low before E-1");
      drive_readies(1'b1, 1'b1);
      wait_sent(RESUME_CYCLES, $sformatf("%0d clk cycles after the readies rose", RESUME_CYCLES));
      wait_rise();
      feed_words();
      drive_readies(1'b0, 1'b0);
      expect_idle();
      $display("%0d lanes, pclk +%0.3f ns, %s: %0d beats held for %0d cycles, channel_ready %0d clk cycles after the last beat",
               LANES, phase_ns(phase), condition, held, LOW_CYCLES, int'((rise_time - last_output_time) / CLK_PERIOD - 0.5));
    end
  endtask

  // The readies are sampled low from the edge at offset from L, the edge that takes the vector's last ring-in
  // beat, and a load is armed while they are low. Position is that edge's place against E, the edge of the
  // last output beat, counted over the edges with both readies high only, so that the stall is left out.
  task automatic sweep_case(input bit sweep, input int offset, input int index, output int position,
                            output int held);
    condition = $sformatf("%0s sweep, load armed with readies low from L+%0d", sweep ? "second" : "first", offset);
    clear_plan();
    drive_readies(1'b1, 1'b1);
    send_vector(sweep, index, offset == 0);
    if (offset > 0) begin
      repeat (offset - 1) @(negedge clk);
      ring_out_ready = 1'b0;
      tx_ready = 1'b0;
    end
    if (cycle + (offset > 0) != in_edge + offset) fail("bench lost its place in the sweep");

    // The load is held for 64 cycles after LOAD_START, far beyond the crossing and the freeze bound, so a
    // load that starts with output still due is caught by the port checks.
    repeat (3) @(negedge clk);
    start_load();
    while (cycles_since(start_time) < HOLD_CYCLES) @(negedge clk);
    held = pending();

    // rest of the sweep, then the load with the readies low from the edge after the last beat
    if (held > 0) begin
      drive_readies(1'b1, 1'b1);
      wait_sent(SWEEP_LIMIT, "after the readies rose");
      ring_out_ready = 1'b0;
      tx_ready = 1'b0;
    end
    wait_rise();
    feed_words();
    expect_idle();
    position = offset - (out_ready_edges - in_ready_edges);
  endtask

  // first sweeps in a batch, with the readies low from the edge after the last beat
  task automatic first_sweeps(input int first_index, input int count);
    clear_plan();
    drive_readies(1'b1, 1'b1);
    for (int index = first_index; index < first_index + count; index++) send_vector(1'b0, index, 1'b0);
    wait_sent(SWEEP_LIMIT * 4, "by the first sweeps");
    ring_out_ready = 1'b0;
    tx_ready = 1'b0;
  endtask

  // Offsets run from L until the readies fall at E, and every edge between must be met. Every case and
  // batch ends with the readies low from the edge after its last beat, so the pipeline stops at the same
  // turn phase each time and the positions of consecutive cases step by one. Second sweeps follow the
  // first sweeps of their indices, sent PLAN at a time.
  task automatic drain_sweep(input bit sweep);
    int position;
    int previous;
    int held;
    int most_held;
    int lowest;
    int index;
    full_load();
    set_config(0, 1);
    most_held = 0;
    for (int offset = 0; offset <= SWEEP_OFFSETS; offset++) begin
      index = 64 + offset;
      if (sweep && offset % PLAN == 0) begin
        condition = $sformatf("first sweeps ahead of the second sweeps from L+%0d", offset);
        first_sweeps(index, PLAN);
      end
      sweep_case(sweep, offset, index, position, held);
      if (offset == 0 || position < lowest) lowest = position;
      if (offset > 0 && position > previous + 1)
        fail($sformatf("readies never sampled low from E%0d, the sweep stepped from E%0d to E%0d", previous + 1,
                       previous, position));
      if (held > most_held) most_held = held;
      previous = position;
      if (position >= 0) begin
        condition = $sformatf("%0s sweep, load armed with readies low", sweep ? "second" : "first");
        $display("%0d lanes, pclk +%0.3f ns, %s: %0d offsets cover E%0d to E, up to %0d beats held",
                 LANES, phase_ns(phase), condition, offset + 1, lowest, most_held);
        return;
      end
    end
    fail($sformatf("readies not yet low at E %0d edges after L", SWEEP_OFFSETS));
  endtask

  // Second sweeps follow the first sweeps of their indices, which are sent together ahead of them.
  task automatic after_traffic();
    int offsets [0:7] = '{1, 2, 3, 4, 5, 6, -1, -2};
    full_load();

    for (int case_index = 0; case_index < 8; case_index++) drain_case(1'b0, offsets[case_index], 1 + case_index);

    condition = "first sweeps ahead of the second sweeps";
    clear_plan();
    drive_readies(1'b1, 1'b1);
    for (int case_index = 0; case_index < 8; case_index++) send_vector(1'b0, 101 + case_index, 1'b0);
    wait_sent(SWEEP_LIMIT, "by the first sweeps");
    for (int case_index = 0; case_index < 8; case_index++) drain_case(1'b1, offsets[case_index], 101 + case_index);
  endtask

  // idle sweeps
  // The slots rotate once per residual loop, slots x turn (Precoder node specification, Rates and sizes), so
  // 16 cycles at 3 lanes and 15 at 4.
  localparam int ROTATION = (LANES + 1) * (12 / LANES);
  localparam int IDLE_SWEEP_LIMIT = 160;
  localparam int IDLE_OFFSETS = 3 * ROTATION;
  localparam int IDLE_GAP = 32;

  // Starts lie whole rotations apart plus one edge, so each vector meets the rotation one phase later than
  // the vector before, and at least IDLE_GAP idle cycles follow a sweep within the limit.
  localparam int IDLE_SPACING = ((IDLE_SWEEP_LIMIT + IDLE_GAP) / ROTATION + 1) * ROTATION + 1;

  // one first sweep with beat 0 taken at start_edge, timed to the edge of its third ring-out beat
  task automatic idle_vector(input int index, input int start_edge, output int latency);
    int last_edge;
    clear_plan();
    ring_sweep_plan[0] = 1'b0;
    ring_index_plan[0] = index;
    ring_expected = 3;
    if (cycle + 1 > start_edge) fail("bench passed the edge for beat 0");
    while (cycle + 1 < start_edge) @(negedge clk);

    for (int beat = 0; beat < 3; beat++) begin
      if (ring_in_ready !== 1'b1) fail($sformatf("ring_in_ready low for beat %0d in an idle node", beat));
      ring_in_valid = 1'b1;
      ring_in_first = beat == 0;
      ring_in_sweep = 1'b0;
      ring_in_group = index % GROUPS;
      ring_in_index = index;
      ring_in_data = '0;
      @(negedge clk);
    end
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;

    find_last(last_edge);
    latency = last_edge - start_edge;
    @(negedge clk);
  endtask

  // The readies stay high from the full load to the end, so the rotation never stops and the offset of a
  // vector, taken modulo ROTATION, is its phase.
  task automatic idle_sweeps();
    int latency [0:IDLE_OFFSETS-1];
    bit phase_seen [0:ROTATION-1];
    bit latency_seen [0:IDLE_SWEEP_LIMIT];
    int base;
    int cycles;
    int lowest;
    int highest;
    int phases;
    int latencies;
    string per_phase;

    full_load();
    drive_readies(1'b1, 1'b1);
    base = cycle + 1 + IDLE_GAP;
    foreach (phase_seen[i]) phase_seen[i] = 1'b0;
    foreach (latency_seen[i]) latency_seen[i] = 1'b0;
    phases = 0;
    latencies = 0;

    for (int offset = 0; offset < IDLE_OFFSETS; offset++) begin
      condition = $sformatf("idle sweep, beat 0 at offset %0d", offset);
      // The latency comes back through a scalar, because Icarus crashes when a task writes an element of
      // an automatic array through an output argument.
      idle_vector(offset, base + offset * IDLE_SPACING, cycles);
      latency[offset] = cycles;
      $display("%0d lanes, idle sweep, beat 0 at offset %0d (phase %0d): %0d cycles", LANES, offset,
               offset % ROTATION, latency[offset]);
      if (latency[offset] > IDLE_SWEEP_LIMIT)
        fail($sformatf("%0d cycles, beyond the limit of %0d", latency[offset], IDLE_SWEEP_LIMIT));
      if (offset >= ROTATION && latency[offset] != latency[offset - ROTATION])
        fail($sformatf("%0d cycles, against %0d at offset %0d one rotation earlier", latency[offset],
                       latency[offset - ROTATION], offset - ROTATION));

      if (offset == 0 || latency[offset] < lowest) lowest = latency[offset];
      if (offset == 0 || latency[offset] > highest) highest = latency[offset];
      if (!phase_seen[offset % ROTATION]) phases++;
      phase_seen[offset % ROTATION] = 1'b1;
      if (!latency_seen[latency[offset]]) latencies++;
      latency_seen[latency[offset]] = 1'b1;
    end
    clear_plan();

    per_phase = "";
    for (int offset = 0; offset < ROTATION; offset++)
      per_phase = {per_phase, offset == 0 ? "" : " ", $sformatf("%0d", latency[offset])};
    condition = "idle sweep";
    $display({"%0d lanes, idle sweep: %0d vectors over %0d phases of a %0d-cycle rotation, each phase's ",
              "latency repeated a rotation later, %0d distinct latencies, phases 0 to %0d: %s"}, LANES,
             IDLE_OFFSETS, phases, ROTATION, latencies, ROTATION - 1, per_phase);
    $display("FIGURE sweep_cycles_min %0d", lowest);
    $display("FIGURE sweep_cycles_max %0d", highest);
  endtask

  // every group loaded with zeros after power-up
  task automatic full_load();
    condition = "full load with readies high";
    power_up(1'b1, 1'b1);
    set_config(0, GROUPS);
    start_load();
    wait_rise();
    feed_words();
    expect_idle();
    $display("%0d lanes, pclk +%0.3f ns, %s: channel_ready %0d clk cycles after LOAD_START, %0d words taken",
             LANES, phase_ns(phase), condition, int'((rise_time - start_time) / CLK_PERIOD - 0.5), words_taken);
  endtask

  // +check=NAME runs one part, +phase=N one pclk phase
  initial begin
    int first_phase;
    int last_phase;
    void'($value$plusargs("check=%s", check));
    first_phase = 0;
    last_phase = PHASES - 1;
    if ($value$plusargs("phase=%d", first_phase)) last_phase = first_phase;
    if ((check != "" && check != "power_up" && check != "traffic" && check != "first_sweep" &&
         check != "second_sweep" && check != "idle_sweep") || first_phase < 0 || first_phase >= PHASES) begin
      $display({"BENCH FAIL plusargs: check must be power_up, traffic, first_sweep, second_sweep or idle_sweep, ",
                "phase 0 to %0d"}, PHASES - 1);
      $finish;
    end
    for (phase = first_phase; phase <= last_phase; phase++) begin
      if (check == "" || check == "power_up") begin
        after_reset(1'b0, 1'b1);
        after_reset(1'b1, 1'b0);
        after_reset(1'b0, 1'b0);
      end
      if (check == "" || check == "traffic") after_traffic();
      if (check == "" || check == "first_sweep") drain_sweep(1'b0);
      if (check == "" || check == "second_sweep") drain_sweep(1'b1);
      if (check == "" || check == "idle_sweep") idle_sweeps();
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
