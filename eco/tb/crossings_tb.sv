`timescale 1ns/1ps

module crossings_tb;

  // register map
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CONFIG_ADDRESS = 12'h004;
  localparam logic [11:0] START_ADDRESS = 12'h008;
  localparam logic [11:0] STATUS_ADDRESS = 12'h00C;
  localparam logic [11:0] DISCARD_ADDRESS = 12'h010;
  localparam logic [11:0] OVERWRITE_ADDRESS = 12'h014;
  localparam logic [11:0] EMPTY_ADDRESS = 12'h018;
  localparam logic [11:0] TX_COUNT_ADDRESS = 12'h01C;
  localparam logic [31:0] ID_VALUE = 32'h5052_4303;

  localparam int GROUP_WORDS = 32;
  localparam int GROUPS = 24;
  localparam int DISCARD_LIMIT = 65535;
  localparam int HISTORY = 8192;
  localparam int RATIOS = 9;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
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
  logic presetn = 1'b0;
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

  precoder_node dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_first(ring_in_first),
    .ring_in_sweep(ring_in_sweep),
    .ring_in_group(ring_in_group),
    .ring_in_index(ring_in_index),
    .ring_in_data(ring_in_data),
    .ring_in_ready(ring_in_ready),
    .channel_valid(channel_valid),
    .channel_data(channel_data),
    .channel_ready(channel_ready),
    .pclk(pclk),
    .presetn(presetn),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_enable(scan_enable),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ring_out_ready(ring_out_ready),
    .ring_out_valid(ring_out_valid),
    .ring_out_first(ring_out_first),
    .ring_out_sweep(ring_out_sweep),
    .ring_out_group(ring_out_group),
    .ring_out_index(ring_out_index),
    .ring_out_data(ring_out_data),
    .tx_ready(tx_ready),
    .tx_valid(tx_valid),
    .tx_first(tx_first),
    .tx_index(tx_index),
    .tx_data(tx_data)
  );

  // run settings
  real clk_period = 1.0;
  real pclk_period = 10.0;
  real pclk_pause = 0.0;
  int unsigned seed = 1;
  int rounds = 16;
  int saturate = -1;
  int strict_age = 0;
  string step = "power-up";
  bit failed = 1'b0;
  realtime deadline = 0.0;
  real watchdog_ns = 0.0;

  // random streams, one for each thread so that the stimulus does not depend on thread order
  int unsigned main_state;
  int unsigned ring_state;
  int unsigned channel_state;

  function automatic int unsigned scramble(input int unsigned value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  function automatic int unsigned main_random(input int unsigned range);
    main_state = scramble(main_state);
    return main_state % range;
  endfunction

  function automatic real main_fraction();
    main_state = scramble(main_state);
    return (main_state % 10007) / 10007.0;
  endfunction

  function automatic int unsigned ring_random(input int unsigned range);
    ring_state = scramble(ring_state);
    return ring_state % range;
  endfunction

  function automatic int unsigned channel_random(input int unsigned range);
    channel_state = scramble(channel_state);
    return channel_state % range;
  endfunction

  function automatic logic [31:0] main_word();
    main_state = scramble(main_state);
    return main_state;
  endfunction

  // clocks
  initial forever #(clk_period / 2.0) clk = ~clk;

  initial forever begin
    if (pclk_pause > 0.0) begin
      #(pclk_pause);
      pclk_pause = 0.0;
    end
    #(pclk_period / 2.0) pclk = ~pclk;
  end

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL clk %0.2f ns pclk %0.2f ns, %s: %s (at %0.3f ns)", clk_period, pclk_period, step, message,
               $realtime);
      $finish;
    end
  endtask

  initial forever begin
    #1000;
    if (deadline > 0.0 && $realtime > deadline) fail("watchdog expired");
  end

  // model state
  bit checking = 1'b0;
  realtime rst_fall_time = 0.0;
  realtime rst_rise_time = 0.0;
  realtime presetn_fall_time = 0.0;
  realtime presetn_rise_time = 0.0;
  logic [4:0] config_first = '0;
  logic [4:0] config_count = '0;

  bit load_active = 1'b0;
  bit load_aborted = 1'b0;
  int load_words = 0;
  int words_taken = 0;
  realtime load_start_time = 0.0;
  realtime words_close_time = 0.0;
  realtime busy_clear_time = 0.0;
  bit ready_low_due = 1'b0;
  logic channel_ready_seen = 1'b0;

  int ring_mode = 0;
  bit ring_hold = 1'b1;
  int rst_high_edges = 0;
  int ring_progress = 0;
  int discard_model = 0;
  realtime history_time [0:HISTORY-1];
  realtime history_grace [0:HISTORY-1];
  int history_value [0:HISTORY-1];
  int history_count = 0;

  int loads_done = 0;
  int loads_aborted = 0;
  int starts_refused = 0;
  int clk_resets = 0;
  int pclk_resets = 0;
  int counter_reads = 0;
  int discard_peak = 0;

  function automatic real age_bound();
    return 12.0 * pclk_period + 8.0 * clk_period;
  endfunction

  function automatic realtime latest(input realtime first, input realtime second);
    return first > second ? first : second;
  endfunction

  function automatic realtime earliest(input realtime first, input realtime second);
    return first < second ? first : second;
  endfunction

  // compute_reset as the pclk side sees it
  function automatic bit reset_possible(input realtime t);
    return !rst_n || t <= rst_rise_time + 4.0 * clk_period + 4.0 * pclk_period;
  endfunction

  function automatic bit reset_certain(input realtime t);
    if (t < rst_fall_time + 4.0 * clk_period + 4.0 * pclk_period) return 1'b0;
    return !rst_n || t < rst_rise_time + 2.0 * clk_period + 0.5 * pclk_period;
  endfunction

  // 0 idle, 1 busy, 2 either
  function automatic int busy_expected(input realtime t);
    if (load_active) return 1;
    if (t >= busy_clear_time) return 0;
    return 2;
  endfunction

  function automatic void history_add(input realtime t, input int value, input realtime grace);
    history_time[history_count % HISTORY] = t;
    history_value[history_count % HISTORY] = value;
    history_grace[history_count % HISTORY] = grace;
    history_count++;
  endfunction

  // the count held at some time within the age bound before t
  function automatic bit history_holds(input int value, input realtime t);
    realtime lower;
    realtime stop;
    int index;
    lower = t - age_bound();
    stop = t;
    for (int entry = history_count - 1; entry >= 0 && entry > history_count - HISTORY; entry--) begin
      index = entry % HISTORY;
      if (stop < lower) return 1'b0;
      if (history_time[index] <= t && history_value[index] == value) return 1'b1;
      stop = history_time[index] + history_grace[index];
    end
    return 1'b0;
  endfunction

  // zero while compute_reset may be seen, and until the first copy after a reset of either domain
  function automatic bit zero_allowed(input realtime t);
    if (reset_possible(t)) return 1'b1;
    if (t <= presetn_rise_time + 15.0 * pclk_period + 8.0 * clk_period) return 1'b1;
    return t <= rst_rise_time + 11.0 * clk_period + 12.0 * pclk_period;
  endfunction

  // The clk side may still hold a copy made before a pclk reset, and the pclk side takes it as its first
  // copy after the reset, so its age exceeds the bound by the length of the reset. Unless +strict_age=1 is
  // given, that copy is accepted until the next round has had time to replace it.
  function automatic bit held_copy_allowed(input int value, input realtime t);
    if (strict_age != 0 || t > presetn_rise_time + 15.0 * pclk_period + 8.0 * clk_period) return 1'b0;
    return history_holds(value, presetn_fall_time + 3.0 * pclk_period);
  endfunction

  // load model
  task automatic abort_load(input realtime t);
    if (load_active) begin
      load_active = 1'b0;
      load_aborted = 1'b1;
      loads_aborted++;
    end
    words_close_time = rst_fall_time + 4.0 * clk_period;
    busy_clear_time = earliest(busy_clear_time, latest(t + pclk_period, rst_fall_time + 4.0 * clk_period +
                                                       4.0 * pclk_period) + 2.0 * clk_period + 2.0 * pclk_period);
  endtask

  task automatic accept_load(input realtime t);
    load_words = GROUP_WORDS * config_count;
    words_taken = 0;
    load_start_time = t;
    load_active = 1'b1;
    load_aborted = 1'b0;
    busy_clear_time = t + 1.0e9;
    if (!rst_n) abort_load(t);
  endtask

  // clk side: channel words, ring-in beats and the discard count
  always @(posedge clk) begin
    if (rst_n) begin
      if (rst_high_edges < 1000) rst_high_edges++;
    end else begin
      rst_high_edges = 0;
    end

    if (channel_valid && channel_ready_seen === 1'b1) begin
      if (load_active) begin
        words_taken++;
        if (words_taken == load_words) begin
          load_active = 1'b0;
          loads_done++;

          // The synchronizer latencies of the handshake give the pclk terms. No bound is given for the clk side
          // to drop its acknowledge after the last word, so 16 cycles are allowed for it.
          busy_clear_time = latest($realtime, load_start_time + 8.0 * clk_period + 4.0 * pclk_period) +
                            16.0 * clk_period + 6.0 * pclk_period;
          ready_low_due = 1'b1;
        end
      end else if (load_aborted && $realtime <= words_close_time) begin
        words_taken++;
        if (words_taken > load_words)
          fail($sformatf("word %0d taken by a load of %0d words cut by a clk reset", words_taken, load_words));
      end else begin
        fail("channel word taken with no load armed");
      end
    end

    if (ring_in_valid) begin
      int added;
      if (rst_high_edges < 4) fail("bench sent a ring-in beat near a clk reset");
      added = 0;
      if (ring_in_first) begin
        added = ring_progress;
        ring_progress = 1;
      end else if (ring_progress == 0) begin
        added = 1;
      end else begin
        ring_progress++;
        if (ring_progress == 3) fail("bench completed a ring-in vector");
      end
      if (added > 0 && discard_model < DISCARD_LIMIT) begin
        discard_model = discard_model + added > DISCARD_LIMIT ? DISCARD_LIMIT : discard_model + added;
        if (discard_model > discard_peak) discard_peak = discard_model;
        history_add($realtime, discard_model, 0.0);
      end
    end
  end

  // new inputs at the falling edge of clk
  always @(negedge clk) begin
    if (checking) begin
      if (channel_ready !== 1'b0 && channel_ready !== 1'b1) fail("channel_ready unknown");
      if (ready_low_due && channel_ready !== 1'b0) fail("channel_ready still high after the last word of the load");
    end
    ready_low_due = 1'b0;
    channel_ready_seen = channel_ready;
    channel_valid = channel_random(4) != 0;
    channel_data = {channel_random(1 << 30), channel_random(1 << 30)};
    ring_out_ready = channel_random(8) != 0;
    tx_ready = channel_random(8) != 0;

    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
    if (ring_mode != 0 && !ring_hold && rst_n && rst_high_edges >= 4) begin
      if (ring_mode == 2) begin
        ring_in_valid = 1'b1;
        ring_in_first = ring_progress == 2;
      end else if (ring_random(3) == 0) begin
        ring_in_valid = 1'b1;
        ring_in_first = ring_progress == 2 || ring_random(3) == 0;
      end
    end
    ring_in_sweep = ring_random(2);
    ring_in_group = ring_random(32);
    ring_in_index = ring_random(256);
    ring_in_data = {4{ring_random(1 << 30)}};
  end

  // apb
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error, output realtime sampled,
                              output realtime done);
    int waited;
    @(posedge pclk);
    #(pclk_period / 10.0);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : main_word();
    @(negedge pclk);
    if (checking && prdata !== 32'd0) fail($sformatf("prdata %h in the setup phase, expected zero", prdata));
    @(posedge pclk);
    #(pclk_period / 10.0);
    penable = 1'b1;
    waited = 0;
    @(negedge pclk);
    while (pready !== 1'b1) begin
      if (pready !== 1'b0) fail("pready unknown in the access phase");
      waited++;
      if (waited > 40) fail("pready low for 40 cycles");
      @(negedge pclk);
    end
    read_data = prdata;
    error = pslverr;
    sampled = $realtime;
    if (error !== 1'b0 && error !== 1'b1) fail("pslverr unknown in the access phase");
    if (write && prdata !== 32'd0) fail($sformatf("prdata %h in a write, expected zero", prdata));
    @(posedge pclk);
    done = $realtime;
    #(pclk_period / 10.0);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  task automatic expect_error(input string name, input logic error, input logic expected);
    if (error !== expected) fail($sformatf("%s: expected pslverr %0d, seen %b", name, expected, error));
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic error;
    realtime sampled;
    realtime done;
    int busy;
    bit valid;
    bit must_refuse;
    bit must_accept;
    apb_transfer(1'b1, address, data, read_data, error, sampled, done);
    case (address[11:2])
      CONFIG_ADDRESS[11:2]: begin
        expect_error("write of LOAD_CONFIG", error, 1'b0);
        config_first = data[4:0];
        config_count = data[12:8];
      end
      START_ADDRESS[11:2]: begin
        busy = busy_expected(done);
        valid = config_count != 0 && config_first + config_count <= GROUPS;
        must_refuse = !valid || busy == 1 || reset_certain(done);
        must_accept = valid && busy == 0 && !reset_possible(done);
        if (must_refuse && error !== 1'b1)
          fail($sformatf("LOAD_START with first %0d count %0d, load_busy %0d, compute_reset %0d: expected refused, seen pslverr %b",
                         config_first, config_count, busy, reset_certain(done), error));
        if (must_accept && error !== 1'b0)
          fail($sformatf("LOAD_START with first %0d count %0d while idle: expected accepted, seen pslverr %b",
                         config_first, config_count, error));
        if (error === 1'b0) accept_load(done);
        else starts_refused++;
      end
      default: expect_error($sformatf("write of read-only or unmapped %h", address), error, 1'b1);
    endcase
  endtask

  task automatic read(input logic [11:0] address);
    logic [31:0] data;
    logic error;
    realtime sampled;
    realtime done;
    int busy;
    int reset_bit;
    apb_transfer(1'b0, address, 32'd0, data, error, sampled, done);
    case (address[11:2])
      ID_ADDRESS[11:2]: begin
        expect_error("read of ID", error, 1'b0);
        if (data !== ID_VALUE) fail($sformatf("ID: expected %h, seen %h", ID_VALUE, data));
      end
      CONFIG_ADDRESS[11:2]: begin
        expect_error("read of LOAD_CONFIG", error, 1'b0);
        if (data !== {19'd0, config_count, 3'd0, config_first})
          fail($sformatf("LOAD_CONFIG: expected %h, seen %h", {19'd0, config_count, 3'd0, config_first}, data));
      end
      START_ADDRESS[11:2]: begin
        expect_error("read of LOAD_START", error, 1'b0);
        if (data !== 32'd0) fail($sformatf("LOAD_START: expected 0, seen %h", data));
      end
      STATUS_ADDRESS[11:2]: begin
        expect_error("read of STATUS", error, 1'b0);
        busy = busy_expected(sampled);
        reset_bit = reset_certain(sampled) ? 1 : reset_possible(sampled) ? 2 : 0;
        if (data[31:2] !== 30'd0 || (^data[1:0]) === 1'bx ||
            (busy != 2 && data[0] !== busy[0]) || (reset_bit != 2 && data[1] !== reset_bit[0]))
          fail($sformatf("STATUS: expected load_busy %s compute_reset %s, seen %h", bit_name(busy), bit_name(reset_bit),
                         data));
      end
      DISCARD_ADDRESS[11:2]: begin
        expect_error("read of DISCARD_COUNT", error, 1'b0);
        counter_reads++;
        if (data[31:16] !== 16'd0 || (^data) === 1'bx ||
            !(history_holds(data, sampled) || (data == 0 && zero_allowed(sampled)) || held_copy_allowed(data, sampled)))
          fail($sformatf("DISCARD_COUNT: expected the model count within %0.1f ns (%0d now), seen %0d",
                         age_bound(), discard_model, data));
      end
      OVERWRITE_ADDRESS[11:2], EMPTY_ADDRESS[11:2], TX_COUNT_ADDRESS[11:2]: begin
        expect_error($sformatf("read of counter %h", address), error, 1'b0);
        counter_reads++;
        if (data !== 32'd0) fail($sformatf("counter %h: expected 0, seen %h", address, data));
      end
      default: expect_error($sformatf("read of unmapped %h", address), error, 1'b1);
    endcase
  endtask

  function automatic string bit_name(input int value);
    if (value == 2) return "either";
    return value != 0 ? "1" : "0";
  endfunction

  task automatic read_counters();
    read(DISCARD_ADDRESS);
    read(OVERWRITE_ADDRESS);
    read(EMPTY_ADDRESS);
    read(TX_COUNT_ADDRESS);
  endtask

  // one STATUS or DISCARD_COUNT read
  task automatic poll();
    if (main_random(4) == 0) read(DISCARD_ADDRESS);
    else read(STATUS_ADDRESS);
  endtask

  task automatic set_config(input int first, input int count);
    write(CONFIG_ADDRESS, {main_word() & 32'hFFFF_E0E0} | {19'd0, 5'(count), 3'd0, 5'(first)});
  endtask

  // polls until both domains are out of reset and no load is pending
  task automatic wait_idle();
    realtime limit;
    limit = $realtime + (4.0 * load_words + 400.0) * clk_period + 200.0 * pclk_period;
    while (!rst_n || !presetn || load_active || reset_possible($realtime) || $realtime < busy_clear_time) begin
      if ($realtime > limit) begin
        if (load_active) fail($sformatf("load of %0d words not finished, %0d taken", load_words, words_taken));
        else fail("node not idle in time");
      end
      poll();
    end
    read(STATUS_ADDRESS);
  endtask

  // resets
  task automatic clk_reset(input real low);
    bit held;
    held = ring_hold;
    if (!held) begin
      ring_hold = 1'b1;
      repeat (2) @(posedge clk);
    end
    #(clk_period * (0.05 + 0.9 * main_fraction()));
    rst_n = 1'b0;
    rst_fall_time = $realtime;
    clk_resets++;
    abort_load($realtime);
    ring_progress = 0;
    if (discard_model != 0) history_add($realtime, 0, 4.0 * clk_period);
    discard_model = 0;
    #(low);
    rst_n = 1'b1;
    rst_rise_time = $realtime;
    ring_hold = held;
  endtask

  function automatic real clk_reset_length();
    real shortest;
    shortest = 64.0 * clk_period > 5.0 * pclk_period ? 64.0 * clk_period : 5.0 * pclk_period;
    return shortest * (1.0 + 0.6 * main_fraction() * main_fraction());
  endfunction

  task automatic pclk_reset(input real low);
    presetn = 1'b0;
    presetn_fall_time = $realtime;
    pclk_resets++;
    #(low);
    presetn = 1'b1;
    presetn_rise_time = $realtime;
    config_first = '0;
    config_count = '0;
  endtask

  function automatic real pclk_reset_length();
    return pclk_period * (4.0 + 3.0 * main_fraction() * main_fraction());
  endfunction

  // Both resets fall together. presetn rises once the clk domain has left reset and compute_reset has
  // crossed, so that the pclk synchronizers start from defined values; a pclk reset inside a clk reset is a
  // step of its own.
  task automatic power_up();
    real low;
    ring_hold = 1'b1;
    ring_mode = 0;
    rst_n = 1'b0;
    presetn = 1'b0;
    rst_fall_time = $realtime;
    abort_load($realtime);
    ring_progress = 0;
    discard_model = 0;
    discard_peak = 0;
    history_count = 0;
    history_add($realtime, 0, 0.0);
    low = 64.0 * clk_period > 8.0 * pclk_period ? 64.0 * clk_period : 8.0 * pclk_period;
    #(low * (1.0 + 0.5 * main_fraction()));
    rst_n = 1'b1;
    rst_rise_time = $realtime;
    #((4.0 * clk_period + 4.0 * pclk_period) * (1.0 + main_fraction()));
    presetn = 1'b1;
    presetn_fall_time = rst_fall_time;
    presetn_rise_time = $realtime;
    config_first = '0;
    config_count = '0;
    checking = 1'b1;
    ring_hold = 1'b0;
  endtask

  // steps
  task automatic register_checks();
    step = "registers";
    wait_idle();
    read(ID_ADDRESS);
    read(CONFIG_ADDRESS);
    read_counters();
    write(ID_ADDRESS, main_word());
    read(ID_ADDRESS);
    write(CONFIG_ADDRESS, 32'hFFFF_FFFF);
    read(CONFIG_ADDRESS);
    write(CONFIG_ADDRESS | 12'h3, main_word());
    read(CONFIG_ADDRESS | 12'h2);
    read(START_ADDRESS);
    write(STATUS_ADDRESS, main_word());
    write(DISCARD_ADDRESS, main_word());
    write(OVERWRITE_ADDRESS, main_word());
    write(EMPTY_ADDRESS, main_word());
    write(TX_COUNT_ADDRESS | 12'h1, main_word());
    write(12'h020, main_word());
    read(12'h020);
    write(12'hFFC, main_word());
    read(12'h800);
    read(CONFIG_ADDRESS);
    read(STATUS_ADDRESS);

    // refused starts: count 0 and first plus count over 24
    set_config(0, 0);
    write(START_ADDRESS, main_word());
    set_config(5, 20);
    write(START_ADDRESS, main_word());
    set_config(31, 1);
    write(START_ADDRESS, main_word());
    set_config(0, 31);
    write(START_ADDRESS, main_word());
    set_config(12, 13);
    write(START_ADDRESS, main_word());
    read(STATUS_ADDRESS);
  endtask

  task automatic one_load(input int first, input int count);
    wait_idle();
    set_config(first, count);
    write(START_ADDRESS, main_word());
    if (!load_active) fail("start of an idle node was not armed");
  endtask

  task automatic loads();
    int count;
    step = "load at the top group";
    count = 1 + main_random(3);
    one_load(GROUPS - count, count);
    write(START_ADDRESS, main_word());
    wait_idle();

    // new fields at once after the start, which the running load must not take
    step = "load with LOAD_CONFIG written during the request";
    one_load(main_random(10), 2 + main_random(3));
    set_config(main_random(4), 5 + main_random(10));
    read(CONFIG_ADDRESS);
    write(START_ADDRESS, main_word());
    read(STATUS_ADDRESS);
    wait_idle();

    step = "full load";
    one_load(0, GROUPS);
    repeat (3) poll();
    write(START_ADDRESS, main_word());
    wait_idle();

    step = "successive loads";
    repeat (3) begin
      count = 1 + main_random(4);
      one_load(main_random(GROUPS - count + 1), count);
    end
    wait_idle();
  endtask

  task automatic counters();
    real span;
    step = "discard count";
    ring_mode = 1;
    span = latest(200.0 * clk_period, 20.0 * pclk_period);
    repeat (6) begin
      reads_for(span);
      ring_mode = 0;
      #(age_bound() + pclk_period);
      read(DISCARD_ADDRESS);
      ring_mode = 1;
    end
    ring_mode = 0;
  endtask

  task automatic reads_for(input real span);
    realtime stop;
    stop = $realtime + span;
    while ($realtime < stop) begin
      read(DISCARD_ADDRESS);
      if (main_random(8) == 0) read_counters();
    end
  endtask

  // a stray beat each cycle until the count saturates
  task automatic saturation();
    step = "discard count at saturation";
    ring_mode = 2;
    while (discard_model < DISCARD_LIMIT) begin
      #(2000.0 * clk_period);
      read(DISCARD_ADDRESS);
    end
    reads_for(latest(100.0 * clk_period, 20.0 * pclk_period));
    ring_mode = 0;
    #(age_bound() + pclk_period);
    read(DISCARD_ADDRESS);
    ring_mode = 1;
    reads_for(latest(200.0 * clk_period, 20.0 * pclk_period));
    ring_mode = 0;
    #(age_bound() + pclk_period);
    read(DISCARD_ADDRESS);
    read_counters();
    if (discard_peak != DISCARD_LIMIT) fail("bench did not reach saturation");
    step = "clk reset after saturation";
    clk_reset(clk_reset_length());
    wait_idle();
    read_counters();
  endtask

  // a start and a pclk reset whose pin falls from 2.5 cycles before its completing edge to 3 cycles after
  task automatic pclk_reset_during_request(input int round);
    real offset;
    step = $sformatf("pclk reset during a load request %0d", round);
    wait_idle();
    ring_mode = 1;
    set_config(main_random(20), 1 + main_random(4));
    offset = (3.0 + 5.5 * main_fraction() - 2.5) * pclk_period;
    fork
      begin
        @(posedge pclk);
        write(START_ADDRESS, main_word());
        read(STATUS_ADDRESS);
        read(STATUS_ADDRESS);
      end
      begin
        @(posedge pclk);
        #(offset);
        pclk_reset(pclk_reset_length());
      end
    join
    wait_idle();
    read(CONFIG_ADDRESS);
    ring_mode = 0;
  endtask

  // a pclk reset with words moving, a status read held through it and a start right after it
  task automatic pclk_reset_during_load(input int round);
    int count;
    int wanted;
    step = $sformatf("pclk reset during a load %0d", round);
    count = 2 + int'(16.0 * pclk_period / (GROUP_WORDS * clk_period));
    if (count > GROUPS) count = GROUPS;
    one_load(main_random(GROUPS - count + 1), count);
    wanted = 1 + main_random(load_words / 2);
    while (words_taken < wanted && load_active) @(posedge clk);
    #(clk_period * main_fraction());
    fork
      pclk_reset(pclk_reset_length());
      begin
        #(pclk_period * 0.5);
        read(STATUS_ADDRESS);
        set_config(main_random(12), 1 + main_random(12));
        write(START_ADDRESS, main_word());
        read(STATUS_ADDRESS);
      end
    join
    wait_idle();
  endtask

  // a start and a clk reset whose pin falls from 1.5 pclk cycles before its completing edge to 6 clk cycles after
  task automatic clk_reset_during_request(input int round);
    real offset;
    step = $sformatf("clk reset during a load request %0d", round);
    wait_idle();
    ring_hold = 1'b1;
    set_config(main_random(20), 1 + main_random(4));
    offset = 3.0 * pclk_period - 1.5 * pclk_period * main_fraction() + 6.0 * clk_period * main_fraction();
    fork
      begin
        @(posedge pclk);
        write(START_ADDRESS, main_word());
        read(STATUS_ADDRESS);
      end
      begin
        @(posedge pclk);
        #(offset);
        clk_reset(clk_reset_length());
      end
    join
    ring_hold = 1'b0;
    after_clk_reset();
  endtask

  task automatic clk_reset_during_load(input int round);
    real low;
    int wanted;
    step = $sformatf("clk reset during a load %0d", round);
    one_load(main_random(16), 2 + main_random(6));
    wanted = 1 + main_random(load_words - 1);
    while (words_taken < wanted && load_active) @(posedge clk);
    low = clk_reset_length();
    fork
      clk_reset(low);
      begin
        #(4.0 * clk_period + 5.0 * pclk_period);
        if (!rst_n) begin
          read(STATUS_ADDRESS);
          set_config(main_random(12), 1 + main_random(12));
          write(START_ADDRESS, main_word());
          read(DISCARD_ADDRESS);
        end
      end
    join
    after_clk_reset();
  endtask

  // no word may move after a clk reset, and the next load must run whole
  task automatic after_clk_reset();
    wait_idle();
    read_counters();
    if (main_random(2) == 0) begin
      one_load(main_random(20), 1 + main_random(4));
      wait_idle();
    end
  endtask

  // a pclk reset inside a clk reset: compute_reset must read set, and a start must be refused, right after it
  task automatic pclk_reset_in_clk_reset(input int round);
    real low;
    step = $sformatf("pclk reset inside a clk reset %0d", round);
    wait_idle();
    low = clk_reset_length() + 16.0 * pclk_period;
    fork
      clk_reset(low);
      begin
        #(2.0 * clk_period + 4.0 * clk_period + 4.0 * pclk_period);
        read(STATUS_ADDRESS);
        fork
          pclk_reset(pclk_reset_length());
          begin
            #(pclk_period * 0.5);
            read(STATUS_ADDRESS);
            set_config(main_random(12), 1 + main_random(12));
            write(START_ADDRESS, main_word());
            read(STATUS_ADDRESS);
          end
        join
      end
    join
    after_clk_reset();
  endtask

  // resets at random points of the stray stream and of the counter handshake, with reads around them
  task automatic clk_reset_random(input int round);
    realtime stop;
    step = $sformatf("clk reset with counters moving %0d", round);
    wait_idle();
    ring_mode = 1;
    fork
      begin
        #((20.0 * clk_period + 2.0 * pclk_period) * (1.0 + 4.0 * main_fraction()));
        clk_reset(clk_reset_length());
      end
      begin
        stop = $realtime + 70.0 * clk_period + 40.0 * pclk_period;
        while ($realtime < stop) read(main_random(3) == 0 ? STATUS_ADDRESS : DISCARD_ADDRESS);
      end
    join
    reads_for(age_bound());
    ring_mode = 0;
    after_clk_reset();
  endtask

  task automatic pclk_reset_random(input int round);
    step = $sformatf("pclk reset with counters moving %0d", round);
    wait_idle();
    ring_mode = 1;
    if (main_random(2) == 0) one_load(main_random(20), 1 + main_random(4));
    fork
      begin
        #((2.0 * clk_period + 1.0 * pclk_period) * (1.0 + 8.0 * main_fraction()));
        pclk_reset(pclk_reset_length());
      end
      begin
        repeat (6) read(DISCARD_ADDRESS);
        reads_for(age_bound() + 20.0 * pclk_period);
      end
    join
    wait_idle();
    ring_mode = 0;
  endtask

  task automatic both_resets(input int round);
    step = $sformatf("resets of both domains %0d", round);
    wait_idle();
    ring_mode = 1;
    if (main_random(2) == 0) one_load(main_random(20), 1 + main_random(4));
    fork
      begin
        #(pclk_period * 4.0 * main_fraction());
        clk_reset(clk_reset_length());
      end
      begin
        #(pclk_period * 4.0 * main_fraction());
        pclk_reset(pclk_reset_length());
      end
      begin
        repeat (4) poll();
      end
    join
    ring_mode = 0;
    after_clk_reset();
  endtask

  task automatic run_ratio(input int clk_ps, input int pclk_ps, input bit with_saturation);
    int kind;
    clk_period = clk_ps / 1000.0;
    pclk_period = pclk_ps / 1000.0;
    main_state = scramble(scramble(seed * 32'h9E37_79B9 ^ clk_ps) ^ pclk_ps * 32'h85EB_CA6B) | 1;
    ring_state = scramble(main_state ^ 32'h2545_F491) | 1;
    channel_state = scramble(ring_state ^ 32'h1B87_3593) | 1;
    loads_done = 0;
    loads_aborted = 0;
    starts_refused = 0;
    clk_resets = 0;
    pclk_resets = 0;
    counter_reads = 0;
    deadline = $realtime + 400000.0 * clk_period + 40000.0 * pclk_period +
               (with_saturation ? 90000.0 * clk_period : 0.0);
    if (watchdog_ns > 0.0) deadline = $realtime + watchdog_ns;

    // pclk is held for part of a cycle so that each ratio starts from a phase of its own
    step = "power-up";
    pclk_pause = pclk_period * (0.1 + 0.8 * main_fraction()) + clk_period * 0.37;
    power_up();

    register_checks();
    loads();
    counters();
    if (with_saturation) saturation();

    for (int round = 0; round < rounds; round++) begin
      kind = round < 8 ? round : main_random(8);
      case (kind)
        0: pclk_reset_during_request(round);
        1: clk_reset_during_request(round);
        2: pclk_reset_during_load(round);
        3: clk_reset_during_load(round);
        4: pclk_reset_in_clk_reset(round);
        5: clk_reset_random(round);
        6: pclk_reset_random(round);
        default: both_resets(round);
      endcase
      if (main_random(3) == 0) pclk_reset_during_request(round + 100);
    end

    step = "end of ratio";
    wait_idle();
    read(CONFIG_ADDRESS);
    read_counters();
    $display("ratio clk %0.2f ns pclk %0.2f ns: %0d loads whole, %0d cut by a reset, %0d starts refused, %0d clk and %0d pclk resets, %0d counter reads, discard count up to %0d, at %0.1f ns",
             clk_period, pclk_period, loads_done, loads_aborted, starts_refused, clk_resets, pclk_resets, counter_reads,
             discard_peak, $realtime);
  endtask

  function automatic int ratio_clk_ps(input int index);
    case (index)
      0: return 1000;
      1: return 3000;
      2: return 9970;
      3: return 10000;
      4: return 10030;
      5: return 25000;
      6: return 40000;
      default: return 1000;
    endcase
  endfunction

  function automatic int ratio_pclk_ps(input int index);
    case (index)
      7: return 2500;
      8: return 40000;
      default: return 10000;
    endcase
  endfunction

  initial begin
    int clk_ps;
    int pclk_ps;
    bit single;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("saturate=%d", saturate));
    void'($value$plusargs("strict_age=%d", strict_age));
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    single = $value$plusargs("clk_ps=%d", clk_ps);
    if ($value$plusargs("pclk_ps=%d", pclk_ps)) single = 1'b1;
    else pclk_ps = 10000;
    if (single) begin
      if (!$value$plusargs("clk_ps=%d", clk_ps)) clk_ps = 1000;
      run_ratio(clk_ps, pclk_ps, saturate < 0 ? clk_ps == 1000 && pclk_ps == 10000 : saturate != 0);
    end else begin
      for (int index = 0; index < RATIOS; index++)
        run_ratio(ratio_clk_ps(index), ratio_pclk_ps(index), saturate < 0 ? index == 0 : saturate != 0);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
