# Single mutants of the crossing logic of release 1.2, applied to rtl/ with the ECO patch. Each entry
# replaces the text of "find", which must occur exactly once in "file", by "replace" ("\n" is a line break).
# An entry with "equivalent" cannot be told apart at the ports and is expected to survive.

name: compute_reset_sync_reset
file: apb_registers.v
find: .RESETTABLE(0)\n    ) compute_reset_synchronizer (
replace: .RESETTABLE(1)\n    ) compute_reset_synchronizer (
what: the compute_reset synchronizer is cleared by a pclk reset again, as in release 1.1

name: acknowledge_sync_reset
file: apb_registers.v
find: .RESETTABLE(0)\n    ) load_acknowledge_synchronizer (
replace: .RESETTABLE(1)\n    ) load_acknowledge_synchronizer (
what: the load acknowledge synchronizer is cleared by a pclk reset again, as in release 1.1

name: synchronizer_parameter_ignored
file: synchronizer.v
find: if (reset & (RESETTABLE != 0)) begin
replace: if (reset) begin
what: every synchronizer is reset, whatever RESETTABLE says

name: synchronizer_parameter_inverted
file: synchronizer.v
find: if (reset & (RESETTABLE != 0)) begin
replace: if (reset & (RESETTABLE == 0)) begin
what: the two crossings from clk are reset and the counter request synchronizer is not

name: request_cleared_by_pclk_reset
file: apb_registers.v
find: if (compute_reset_sync)\n            load_request_flag <= 1'b0;
replace: if (reset | compute_reset_sync)\n            load_request_flag <= 1'b0;
what: a pclk reset drops a request that the clk side has not answered, the clear term of release 1.1

name: request_kept_through_clk_reset
file: apb_registers.v
find: if (compute_reset_sync)\n            load_request_flag <= 1'b0;
replace: if (1'b0)\n            load_request_flag <= 1'b0;
what: compute_reset no longer drops a pending request, so it outlives a clk reset

name: request_kept_after_acknowledge
file: apb_registers.v
find: else if (load_acknowledge_sync)\n            load_request_flag <= 1'b0;
replace: else if (1'b0)\n            load_request_flag <= 1'b0;
what: the request stays up after the acknowledge, so the four-phase handshake never completes

name: fields_follow_config
file: apb_registers.v
find: if (start_accepted) begin\n            request_first
replace: if (config_write) begin\n            request_first
what: the group fields load on every LOAD_CONFIG write instead of on an accepted start

name: fields_on_refused_start
file: apb_registers.v
find: if (start_accepted) begin\n            request_first
replace: if (access & pwrite & mapped & start_selected) begin\n            request_first
what: the group fields also load on a refused start, which may change them under a running request

name: fields_cleared_by_pclk_reset
file: apb_registers.v
find: if (start_accepted) begin\n            request_first
replace: if (reset) begin\n            request_first <= 5'd0;\n            request_count <= 5'd0;\n        end else if (start_accepted) begin\n            request_first
what: the group fields are cleared by a pclk reset while the clk side may still take them

name: busy_without_acknowledge
file: apb_registers.v
find: assign load_busy = load_request_flag | load_acknowledge_sync;
replace: assign load_busy = load_request_flag;
what: load_busy drops the synchronized acknowledge and falls once the request falls, during the load

name: busy_without_request
file: apb_registers.v
find: assign load_busy = load_request_flag | load_acknowledge_sync;
replace: assign load_busy = load_acknowledge_sync;
what: load_busy drops the request and reads low until the acknowledge has crossed

name: start_ignores_compute_reset
file: apb_registers.v
find: assign start_refused = load_busy | compute_reset_sync | (config_count == 5'd0)
replace: assign start_refused = load_busy | (config_count == 5'd0)
what: a start is accepted while the clk domain is in reset

name: start_ignores_busy
file: apb_registers.v
find: assign start_refused = load_busy | compute_reset_sync | (config_count == 5'd0)
replace: assign start_refused = compute_reset_sync | (config_count == 5'd0)
what: a start is accepted while a load is armed or running

name: counter_take_on_fall
file: apb_registers.v
find: assign counter_take = counter_request_sync & ~counter_acknowledge_flag;
replace: assign counter_take = ~counter_request_sync & counter_acknowledge_flag;
what: the counter copy is taken as the synchronized request falls, a round later than specified

name: counter_take_level
file: apb_registers.v
find: assign counter_take = counter_request_sync & ~counter_acknowledge_flag;
replace: assign counter_take = counter_request_sync;
what: the counter copy is taken in every cycle of the synchronized request instead of its first
equivalent: the clk side holds its copy unchanged while the synchronized request is high, so every later take reloads the same values, and the one that can differ (zeros taken after a clk reset) is masked or falls where the counters are already zero
