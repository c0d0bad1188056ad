// Self-checking testbench of one msd_tile behind the top's lane tap
`timescale 1ns/1ps

// Filter lanes of the tile under test, 3 as shipped
`ifdef TILE_LANES
`define TILE_LANES_SET
`else
`define TILE_LANES 3
`endif

module msd_tile_tb;

  localparam int LANES = `TILE_LANES;

  localparam int COMMAND_DEPTH = 4096;
  localparam int PATCH_DEPTH = 2 * COMMAND_DEPTH;
  localparam int WINDOW_WORDS = 2 * 128 * 12;
  localparam int RESET_CYCLES = 20;
  localparam int WATCHDOG_CYCLES = 2000;
  localparam int READY_LIMIT = 1000;
  localparam int RUN_LIMIT = 400000;
  localparam int ERROR_PRINTS = 12;
  localparam int FETCH_FALL_LIMIT = 4;
  localparam int PLAN_DEPTH = 16384;
  localparam int FLIGHT_DEPTH = 32;
  localparam int RATE_COMMANDS = 60;
  localparam int RATE_FIRST_SAD = 10;
  localparam int RATE_LAST_SAD = 40;
  localparam logic [13:0] NOT_APPLICABLE = 14'h3FFF;

  // Checks
  localparam int CHECK_RESULTS = 1;
  localparam int CHECK_HANDSHAKE = 2;
  localparam int CHECK_ABORT = 3;
  localparam int CHECK_COUNT = 4;
  localparam int CHECK_FETCH = 5;
  localparam int CHECK_RESET = 6;
  localparam int CHECK_RATE = 7;
  localparam int CHECK_LAST = 7;

  // Command states
  localparam int COMMAND_WAITING = 0;
  localparam int COMMAND_HELD = 1;
  localparam int COMMAND_ABORTED = 2;
  localparam int COMMAND_DONE = 3;
  localparam int COMMAND_DROPPED = 4;
  localparam int COMMAND_SKIPPED = 5;

  // Plan events
  localparam int PLAN_SEQUENCE = 0;
  localparam int PLAN_START = 1;
  localparam int PLAN_COMMAND = 2;
  localparam int PLAN_ABORT = 3;

  // Driver states
  localparam int DRIVE_NEXT = 0;
  localparam int DRIVE_START = 1;
  localparam int DRIVE_GAP = 2;
  localparam int DRIVE_LOAD = 3;
  localparam int DRIVE_OFFER = 4;
  localparam int DRIVE_DONE = 5;

  // Clock
  real period_ns = 1.0;
  logic clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Tile ports
  logic           rst_n = 1'b0;
  logic           cmd_valid = 1'b0;
  logic           cmd_ready;
  logic [1:0]     cmd_tag = '0;
  logic [1:0]     cmd_pred = '0;
  logic           cmd_six_tap = 1'b0;
  logic [22:0]    cmd_l0 = '0;
  logic [22:0]    cmd_l1 = '0;
  logic [159:0]   cmd_src = '0;
  logic           lane_seq;
  logic           lane_a_valid;
  logic           lane_a_list;
  logic [6:0]     lane_a_row;
  logic [119:0]   lane_a_data;
  logic           lane_b_valid;
  logic           lane_b_list;
  logic [6:0]     lane_b_row;
  logic [119:0]   lane_b_data;
  logic           fetch_valid;
  logic           fetch_list;
  logic [3:0]     fetch_bank;
  logic           fetch_two;
  logic [6:0]     fetch_row;
  logic [3:0]     fetch_rows;
  logic           fetch_seq;
  logic           sad_valid;
  logic [1:0]     sad_tag;
  logic [13:0]    sad_value;
  logic           start_valid = 1'b0;
  logic [1:0]     start_tag = '0;
  logic           abort_valid = 1'b0;
  logic [1:0]     abort_tag = '0;
  logic           abort_flush = 1'b0;
  logic [3:0]     tag_busy;
  logic           busy;
  logic [3:0]     scan_out;

  // Tap outputs, and the lanes of the fixed-latency fetch
  logic           tap_seq;
  logic           tap_a_valid;
  logic           tap_a_list;
  logic [6:0]     tap_a_row;
  logic [119:0]   tap_a_data;
  logic           tap_b_valid;
  logic           tap_b_list;
  logic [6:0]     tap_b_row;
  logic [119:0]   tap_b_data;
  bit             direct_lanes = 1'b0;
  logic           direct_seq = 1'b0;
  logic           direct_a_valid = 1'b0;
  logic           direct_a_list = 1'b0;
  logic [6:0]     direct_a_row = '0;
  logic [119:0]   direct_a_data = '0;
  logic           direct_b_valid = 1'b0;
  logic [119:0]   direct_b_data = '0;

  // Trunk and tap select
  logic [11:0]        trunk_valid = '0;
  logic [11:0]        trunk_list = '0;
  logic [11:0][6:0]   trunk_row = '0;
  logic [11:0][119:0] trunk_data = '0;
  logic               select_valid = 1'b0;
  logic [3:0]         select_bank = '0;
  logic               select_two = 1'b0;
  logic               select_seq = 1'b0;

  // Tile clock gate, as the top drives it
  logic gate_enable_q = 1'b1;
  logic tile_clk;

  msd_cgate u_tile_gate (
    .clk     (clk),
    .en      (gate_enable_q),
    .test_en (1'b0),
    .gclk    (tile_clk)
  );

  msd_lane_tap u_tap (
    .clk           (clk),
    .select_valid  (select_valid),
    .select_bank   (select_bank),
    .select_two    (select_two),
    .select_seq    (select_seq),
    .trunk_valid   (trunk_valid),
    .trunk_list    (trunk_list),
    .trunk_row     (trunk_row),
    .trunk_data    (trunk_data),
    .lane_seq      (tap_seq),
    .lane_a_valid (tap_a_valid),
    .lane_a_list  (tap_a_list),
    .lane_a_row   (tap_a_row),
    .lane_a_data  (tap_a_data),
    .lane_b_valid (tap_b_valid),
    .lane_b_list  (tap_b_list),
    .lane_b_row   (tap_b_row),
    .lane_b_data  (tap_b_data)
  );

  // lanes at the tile's pins
  assign lane_seq = direct_lanes ? direct_seq : tap_seq;
  assign lane_a_valid = direct_lanes ? direct_a_valid : tap_a_valid;
  assign lane_a_list = direct_lanes ? direct_a_list : tap_a_list;
  assign lane_a_row = direct_lanes ? direct_a_row : tap_a_row;
  assign lane_a_data = direct_lanes ? direct_a_data : tap_a_data;
  assign lane_b_valid = direct_lanes ? direct_b_valid : tap_b_valid;
  assign lane_b_list = direct_lanes ? direct_a_list : tap_b_list;
  assign lane_b_row = direct_lanes ? direct_a_row : tap_b_row;
  assign lane_b_data = direct_lanes ? direct_b_data : tap_b_data;

  // Only a build that names the lane count overrides it, because the
  // mutant runs simulate the tile as Yosys elaborates it, with no parameter
`ifdef TILE_LANES_SET
  msd_tile #(
    .HFILT_LANES (LANES)
  ) dut (
`else
  msd_tile dut (
`endif
    .clk          (tile_clk),
    .rst_n        (rst_n),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .cmd_tag      (cmd_tag),
    .cmd_pred     (cmd_pred),
    .cmd_six_tap  (cmd_six_tap),
    .cmd_l0_bank  (cmd_l0[22:19]),
    .cmd_l0_off   (cmd_l0[18:15]),
    .cmd_l0_row   (cmd_l0[14:8]),
    .cmd_l0_fx    (cmd_l0[7:4]),
    .cmd_l0_fy    (cmd_l0[3:0]),
    .cmd_l1_bank  (cmd_l1[22:19]),
    .cmd_l1_off   (cmd_l1[18:15]),
    .cmd_l1_row   (cmd_l1[14:8]),
    .cmd_l1_fx    (cmd_l1[7:4]),
    .cmd_l1_fy    (cmd_l1[3:0]),
    .cmd_src      (cmd_src),
    .lane_seq     (lane_seq),
    .lane_a_valid (lane_a_valid),
    .lane_a_list  (lane_a_list),
    .lane_a_row   (lane_a_row),
    .lane_a_data  (lane_a_data),
    .lane_b_valid (lane_b_valid),
    .lane_b_list  (lane_b_list),
    .lane_b_row   (lane_b_row),
    .lane_b_data  (lane_b_data),
    .fetch_valid  (fetch_valid),
    .fetch_list   (fetch_list),
    .fetch_bank   (fetch_bank),
    .fetch_two    (fetch_two),
    .fetch_row    (fetch_row),
    .fetch_rows   (fetch_rows),
    .fetch_seq    (fetch_seq),
    .sad_valid    (sad_valid),
    .sad_tag      (sad_tag),
    .sad_value    (sad_value),
    .start_valid  (start_valid),
    .start_tag    (start_tag),
    .abort_valid  (abort_valid),
    .abort_tag    (abort_tag),
    .abort_flush  (abort_flush),
    .tag_busy     (tag_busy),
    .busy         (busy),
    .scan_en      (1'b0),
    .scan_in      (4'd0),
    .scan_out     (scan_out)
  );

  // Run settings
  string test_name = "model";
  string case_name = "";
  bit ungated = 1'b0;
  int gap_percent = 20;
  int gap_longest = 3;
  bit bursts = 1'b0;
  int stall_percent = 20;
  int noise_percent = 20;
  int garbage_percent = 10;
  int abort_per_mille = 0;
  int flush_per_mille = 0;
  int reset_count = 0;
  bit pause_after_flush = 1'b0;
  int rate_taps = 8;
  logic [31:0] driver_random = 32'h1234_5679;
  logic [31:0] trunk_random = 32'h0BAD_5EED;

  // Case
  logic [211:0] command_mem [0:COMMAND_DEPTH];
  logic [97:0]  expected_mem [0:COMMAND_DEPTH];
  logic [119:0] window_mem [0:WINDOW_WORDS];
  int command_count = 0;
  logic [38:0]  plan_mem [0:PLAN_DEPTH];
  int plan_count = 0;

  // Scoreboard
  int command_state [0:COMMAND_DEPTH-1];
  int command_accept_cycle [0:COMMAND_DEPTH-1];
  int queue_command [0:COMMAND_DEPTH-1];
  int queue_deadline [0:COMMAND_DEPTH-1];
  int queue_head = 0;
  int queue_tail = 0;
  int patch_command [0:PATCH_DEPTH-1];
  int patch_list [0:PATCH_DEPTH-1];
  bit patch_requested [0:PATCH_DEPTH-1];
  logic [15:0] patch_rows_a [0:PATCH_DEPTH-1];
  logic [15:0] patch_rows_b [0:PATCH_DEPTH-1];
  int patch_head = 0;
  int patch_tail = 0;
  int patch_current = -1;

  // Tag state seen at the pins
  bit tag_aborted [0:3];
  int tag_abort_cycle [0:3];
  bit tag_offered_after_abort [0:3];
  bit tag_busy_reported [0:3];
  int tag_last_held [0:3];
  bit tag_idle_reported [0:3];

  // Counters
  int cycle = 0;
  int errors [1:CHECK_LAST];
  int accepted = 0;
  int evaluated = 0;
  int dropped_after_abort = 0;
  int dropped_held = 0;
  int skipped = 0;
  int sads_seen = 0;
  int sads_matched = 0;
  int sads_in_grace = 0;
  int sads_unmatched = 0;
  int aborts_sent = 0;
  int flushes_sent = 0;
  int starts_sent = 0;
  int stall_cycles = 0;
  int ready_wait = 0;
  int ready_wait_longest = 0;
  int gap_cycles = 0;
  int back_to_back = 0;
  int requests = 0;
  int request_repeats = 0;
  int resets_done = 0;
  int sequences_begun = 0;
  int sequences_planned = 0;
  int late_commands = 0;
  int reused_seq = 0;
  int gated_cycles = 0;
  int own_reads = 0;
  int other_reads = 0;
  int stalled_reads = 0;
  int idle_checks = 0;
  int idle_fetch_checks = 0;
  int fetch_busy_checks = 0;
  int fetch_falls_judged = 0;
  int abort_busy_checks = 0;
  int tag_idle_checks = 0;
  int evaluated_after_restart = 0;
  bit tag_restarted [0:3];
  int latency_total = 0;
  int latency_longest = 0;
  int last_progress = 0;
  int last_accept_cycle = -100;
  int last_pulse_cycle = -100;
  int quiet_cycles = 0;
  bit quiet_reported = 1'b0;
  bit fetch_busy_reported = 1'b0;
  int taken_samples = 0;
  bit fetch_fall_reported = 1'b0;
  bit finished = 1'b0;
  bit out_of_reset = 1'b0;
  int reset_samples = 0;

  // Fetch observation
  bit previous_fetch_valid = 1'b0;
  logic previous_fetch_seq = 1'b0;
  logic [16:0] previous_fetch_fields = '0;
  logic [16:0] last_request_fields = '0;
  bit have_last_request = 1'b0;
  bit request_taken_seen = 1'b1;
  int fetch_low_samples = 0;
  logic [16:0] request_fields [0:1];
  int request_patch [0:1];
  logic [15:0] delivered_a [0:1];
  logic [15:0] delivered_b [0:1];

  // Driver state
  int drive_state = DRIVE_NEXT;
  int drive_index = 0;
  int drive_wait = 0;
  int offer_index = -1;
  bit withdraw_pending = 1'b0;
  bit burst = 1'b0;
  int occupancy [0:3];
  bit tag_live [0:3];
  bit tag_skip_rest [0:3];
  int pulse_window = 0;
  int reset_countdown = RESET_CYCLES;
  bit reset_request = 1'b0;
  bit resume_after_reset = 1'b0;
  int pause_until = 0;

  // Plan state
  int plan_index = 0;
  int plan_begin = -1;
  int offer_cycle = 0;
  int armed_tag = -1;
  int armed_offset = 0;
  int armed_request = -1;

  // Rate measurement
  int rate_sent = 0;
  int rate_first_cycle = -1;
  int rate_last_cycle = -1;
  int rate_idle_cycles = 0;

  // Fixed-latency fetch state
  int row_latency = 0;
  int seq_lead = 0;
  int lanes_clear_samples = 5;
  bit direct_seen_valid = 1'b0;
  logic direct_seen_seq = 1'b0;
  bit direct_pending = 1'b0;
  int issue_left = 0;
  logic issue_list = 1'b0;
  logic [3:0] issue_group = '0;
  logic [6:0] issue_row = '0;
  bit issue_two = 1'b0;
  logic issue_seq = 1'b0;
  int last_delivery = -100;
  bit flight_valid [0:FLIGHT_DEPTH-1];
  logic flight_list [0:FLIGHT_DEPTH-1];
  logic [6:0] flight_row [0:FLIGHT_DEPTH-1];
  logic [3:0] flight_group [0:FLIGHT_DEPTH-1];
  bit flight_two [0:FLIGHT_DEPTH-1];
  bit flight_move [0:FLIGHT_DEPTH-1];
  logic flight_seq [0:FLIGHT_DEPTH-1];

  // Random numbers
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic int driver_below(input int limit);
    driver_random = next_random(driver_random);
    return int'(driver_random % 32'(limit));
  endfunction

  function automatic int trunk_below(input int limit);
    trunk_random = next_random(trunk_random);
    return int'(trunk_random % 32'(limit));
  endfunction

  // Command fields
  function automatic bit command_first(input int index);
    return command_mem[index + 1][0];
  endfunction

  function automatic logic [1:0] command_tag(input int index);
    return command_mem[index + 1][2:1];
  endfunction

  function automatic logic [1:0] command_pred(input int index);
    return command_mem[index + 1][4:3];
  endfunction

  function automatic bit command_six(input int index);
    return command_mem[index + 1][5];
  endfunction

  function automatic logic [22:0] command_patch(input int index, input int list);
    return list == 0 ? command_mem[index + 1][28:6] : command_mem[index + 1][51:29];
  endfunction

  function automatic logic [13:0] expected_sad(input int index, input int variant);
    return expected_mem[index + 1][14 * variant +: 14];
  endfunction

  // Plan fields
  function automatic int plan_kind(input int j);
    return int'(plan_mem[j + 1][17:16]);
  endfunction

  function automatic int plan_cycle(input int j);
    return int'(plan_mem[j + 1][15:0]);
  endfunction

  function automatic int plan_tag(input int j);
    return int'(plan_mem[j + 1][19:18]);
  endfunction

  function automatic int plan_latency(input int j);
    return int'(plan_mem[j + 1][23:20]);
  endfunction

  function automatic int plan_lead(input int j);
    return int'(plan_mem[j + 1][25:24]);
  endfunction

  function automatic int plan_command(input int j);
    return int'(plan_mem[j + 1][37:26]);
  endfunction

  function automatic bit plan_after_request(input int j);
    return plan_mem[j + 1][38];
  endfunction

  // {list, bank, two, row, rows}, as the tile states them on fetch_*
  function automatic logic [16:0] patch_fields(input int index, input int list);
    logic [22:0] patch;
    logic [3:0] rows;
    patch = command_patch(index, list);
    rows = command_six(index) ? 4'd9 : 4'd11;
    return {1'(list), patch[22:19], 1'(({1'b0, patch[18:15]} + {1'b0, rows}) > 5'd12), patch[14:8], rows};
  endfunction

  function automatic string fields_text(input logic [16:0] fields);
    return $sformatf("list %0d bank %0d two %0d row %0d rows %0d", fields[16], fields[15:12], fields[11],
                     fields[10:4], fields[3:0]);
  endfunction

  function automatic string patch_text(input logic [22:0] patch);
    return $sformatf("bank %0d off %0d row %0d phase %0d,%0d", patch[22:19], patch[18:15], patch[14:8],
                     patch[7:4], patch[3:0]);
  endfunction

  function automatic string command_text(input int index);
    string lists;
    logic [1:0] pred;
    pred = command_pred(index);
    lists = "";
    if (pred[0]) begin
      lists = {lists, " L0 ", patch_text(command_patch(index, 0))};
    end
    if (pred[1]) begin
      lists = {lists, " L1 ", patch_text(command_patch(index, 1))};
    end
    return $sformatf("command %0d (tag %0d, pred %b, %s%s)", index, command_tag(index), command_pred(index),
                     command_six(index) ? "six-tap" : "eight-tap", lists);
  endfunction

  // Reporting
  function automatic void fail(input int check, input string message);
    int total;
    errors[check]++;
    total = 0;
    for (int c = 1; c <= CHECK_LAST; c++) begin
      total += errors[c];
    end
    if (total <= ERROR_PRINTS) begin
      $display("ERROR check %0d, cycle %0d: %s", check, cycle, message);
    end
  endfunction

  task automatic report_and_finish();
    int total;
    total = 0;
    $display("commands: %0d in case, %0d accepted, %0d evaluated, %0d dropped after an abort, %0d dropped while held, %0d skipped",
             command_count, accepted, evaluated, dropped_after_abort, dropped_held, skipped);
    $display("SADs: %0d seen, %0d matched, %0d in the abort grace; starts %0d, aborts %0d, flushes %0d, resets %0d",
             sads_seen, sads_matched, sads_in_grace, starts_sent, aborts_sent, flushes_sent, resets_done);
    $display("handshake: %0d stall cycles (longest %0d), %0d gap cycles, %0d back-to-back commands; %0d fetch requests, %0d repeated",
             stall_cycles, ready_wait_longest, gap_cycles, back_to_back, requests, request_repeats);
    $display("trunk: %0d reads for the tile, %0d stalled, %0d other rows; tile clock gated in %0d cycles",
             own_reads, stalled_reads, other_reads, gated_cycles);
    $display("busy: %0d idle cycles judged, %0d of them with a fetch request outstanding, %0d cycles with fetch_valid judged",
             idle_checks, idle_fetch_checks, fetch_busy_checks);
    $display("abort: %0d aborts with tag_busy judged, %0d commands evaluated after a restart; %0d idle falls of fetch_valid judged",
             abort_busy_checks, evaluated_after_restart, fetch_falls_judged);
    $display("tag_busy: %0d cycles judged low for a tag with nothing held while another tag was held", tag_idle_checks);
    if (evaluated > 0) begin
      $display("latency from accept to SAD: mean %0d, longest %0d cycles", latency_total / evaluated, latency_longest);
    end
    $display("FIGURE cycles %0d", cycle);
    report_check(CHECK_RESULTS, "every command gives one SAD with its tag, in order, equal to the model");
    report_check(CHECK_HANDSHAKE, "back-pressure on cmd_valid and cmd_ready");
    report_check(CHECK_ABORT, "start, abort, flush, tag_busy and busy");
    report_check(CHECK_COUNT, "watchdog and final count of commands and SADs");
    report_check(CHECK_FETCH, "fetch requests follow the commands' patches, and fetch_valid falls when idle");
    report_check(CHECK_RESET, "reset and known outputs");
    if (test_name == "rate") begin
      report_check(CHECK_RATE, "cycles per subblock within the plan's rate, with commands back to back");
    end
    for (int c = 1; c <= CHECK_LAST; c++) begin
      total += errors[c];
    end
    if (total == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", total);
    end
  endtask

  task automatic report_check(input int check, input string text);
    if (errors[check] == 0) begin
      $display("PASS check %0d: %s", check, text);
    end
    else begin
      $display("FAIL check %0d: %s (%0d errors)", check, text, errors[check]);
    end
  endtask

  task automatic watchdog_report(input string reason);
    int index;
    int unanswered;
    fail(CHECK_COUNT, reason);
    unanswered = 0;
    for (int k = queue_head; k < queue_tail; k++) begin
      if (queue_deadline[k] < 0) begin
        unanswered++;
      end
    end
    if (unanswered > 0) begin
      fail(CHECK_RESULTS, $sformatf("%0d commands held without a SAD", unanswered));
    end
    $display("  driver state %0d at command %0d, offer %0d, cmd_valid %b cmd_ready %b busy %b tag_busy %b",
             drive_state, drive_index, offer_index, cmd_valid, cmd_ready, busy, tag_busy);
    for (int k = queue_head; k < queue_tail; k++) begin
      index = queue_command[k];
      $display("  held %s, accepted at cycle %0d%s", command_text(index), command_accept_cycle[index],
               queue_deadline[k] >= 0 ? ", aborted" : "");
    end
    $display("  fetch_valid %b fetch_seq %b lane_seq %b", fetch_valid, fetch_seq, lane_seq);
    for (int seq = 0; seq < 2; seq++) begin
      if (request_patch[seq] >= 0) begin
        $display("  request seq %0d %s, rows seen on lane a %b, lane b %b", seq, fields_text(request_fields[seq]),
                 delivered_a[seq], delivered_b[seq]);
      end
    end
    report_and_finish();
  endtask

  // Case files
  task automatic read_case();
    string base;
    base = {"tests/cases/tile/", case_name};
    command_mem[0] = '1;
    expected_mem[0] = '1;
    window_mem[0] = '1;
    $readmemh({base, ".cmd.hex"}, command_mem);
    $readmemh({base, ".sad.hex"}, expected_mem);
    $readmemh("tests/cases/tile/window.hex", window_mem);
    if (command_mem[0] == '1 || expected_mem[0] == '1 || window_mem[0] != 120'(WINDOW_WORDS)) begin
      $display("BENCH FAIL");
      $fatal(1, "case %s or the window is missing", base);
    end
    command_count = int'(command_mem[0]);
    if (command_count != int'(expected_mem[0]) || command_count == 0 || command_count >= COMMAND_DEPTH) begin
      $display("BENCH FAIL");
      $fatal(1, "case %s has %0d commands and %0d expected SADs", base, command_count, int'(expected_mem[0]));
    end
    if (test_name == "plan") begin
      plan_mem[0] = '1;
      $readmemh({base, ".plan.hex"}, plan_mem);
      plan_count = int'(plan_mem[0]);
      if (plan_mem[0] == '1 || plan_count == 0 || plan_count >= PLAN_DEPTH) begin
        $display("BENCH FAIL");
        $fatal(1, "plan %s.plan.hex is missing or too long", base);
      end
      for (int j = 0; j < plan_count; j++) begin
        if (plan_kind(j) == PLAN_SEQUENCE) begin
          sequences_planned++;
        end
      end
    end
    $display("test %s, case %s: %0d commands, %0d filter lanes, clk period %0.3f ns", test_name, case_name,
             command_count, LANES, period_ns);
    if (ungated) begin
      $display("tile clock not gated");
    end
  endtask

  // Reference fetch model
  //
  // The fetch of one tile as the top builds it. A new request is seen on the
  // registered fetch_valid and fetch_seq, and it is loaded from fetch_* once
  // both slots of the previous one are done. The two slots walk the rows
  // together, one bank on per row, because group g of row r lies in bank
  // (g + r) mod 12. Other tiles are drawn at random: a requester of theirs on
  // a lower row of either bank, or a loader write, holds the row back, and
  // banks that the tile does not wait on read rows for others. A read
  // reaches the trunk two edges after its bank pins, and the tap select
  // follows it through as many, valid only for the tile's own rows.
  logic        fetch_valid_in_q = 1'b0;
  logic        fetch_seq_in_q = 1'b0;
  logic        fetch_valid_seen_q = 1'b0;
  logic        fetch_seq_seen_q = 1'b0;
  logic        request_pending = 1'b0;
  logic        request_loaded = 1'b0;
  logic        slot_list = 1'b0;
  logic        slot_seq = 1'b0;
  logic [3:0]  slot_group = '0;
  logic [1:0]  slot_active = '0;
  logic [3:0]  slot_bank [0:1];
  logic [6:0]  slot_row [0:1];
  logic [3:0]  slot_left [0:1];
  logic        select_valid_q = 1'b0;
  logic [3:0]  select_bank_q = '0;
  logic        select_two_q = 1'b0;
  logic        slot_two = 1'b0;
  logic        select_seq_q = 1'b0;
  logic [11:0] pin_read = '0;
  logic [11:0] pin_list = '0;
  logic [6:0]  pin_row [0:11];
  logic [11:0] data_valid = '0;
  logic [11:0] data_list = '0;
  logic [6:0]  data_row [0:11];

  function automatic logic [3:0] bank_group(input int bank, input logic [6:0] row);
    return 4'((bank + 12 - int'(row) % 12) % 12);
  endfunction

  always @(posedge clk) begin : trunk_driver
    logic       start;
    logic       load;
    logic [1:0] request;
    logic [1:0] advance;
    int         own;
    bit         read;
    bit         stall_row;
    logic       read_list;
    int         read_row;
    int         near;

    // The plan runs take their lanes from the fixed-latency fetch, and the tap stands idle.
    if (!rst_n || direct_lanes) begin
      fetch_valid_in_q = 1'b0;
      fetch_seq_in_q = 1'b0;
      fetch_valid_seen_q = 1'b0;
      fetch_seq_seen_q = 1'b0;
      request_pending = 1'b0;
      request_loaded = 1'b0;
      slot_list = 1'b0;
      slot_seq = 1'b0;
      slot_group = '0;
      slot_two = 1'b0;
      slot_active = '0;
      for (int lane = 0; lane < 2; lane++) begin
        slot_bank[lane] = '0;
        slot_row[lane] = '0;
        slot_left[lane] = '0;
      end
      pin_read = '0;
      data_valid = '0;
      trunk_valid <= '0;

      // Only the valid of the tap select is reset. The rest keeps shifting
      // and takes the slots' reset values.
      select_valid <= 1'b0;
      select_bank <= select_bank_q;
      select_two <= select_two_q;
      select_seq <= select_seq_q;
      select_valid_q = 1'b0;
      select_bank_q = slot_bank[0];
      select_two_q = slot_two;
      select_seq_q = slot_seq;
    end
    else begin
      start = fetch_valid_in_q & (~fetch_valid_seen_q | (fetch_seq_in_q ^ fetch_seq_seen_q));
      load = (start | request_pending) & ~|slot_active;
      request = slot_active & {2{fetch_valid_in_q}};
      // Both banks of a row are read in the same cycle or not at all
      stall_row = request != 2'b00 && trunk_below(100) < stall_percent;

      // launch registers
      for (int b = 0; b < 12; b++) begin
        if (data_valid[b]) begin
          trunk_valid[b] <= 1'b1;
          trunk_list[b] <= data_list[b];
          trunk_row[b] <= data_row[b];
          trunk_data[b] <= window_mem[1 + 1536 * int'(data_list[b]) + 12 * int'(data_row[b]) + int'(bank_group(b, data_row[b]))];
        end
        else begin
          trunk_valid[b] <= 1'b0;
          if (trunk_below(100) < garbage_percent) begin
            trunk_list[b] <= trunk_below(2) == 1;
            trunk_row[b] <= 7'(trunk_below(128));
            trunk_data[b] <= {trunk_random, next_random(trunk_random), trunk_random ^ 32'h5A5A_A5A5, 24'(trunk_below(1 << 24))};
          end
        end
      end

      // read data cycle
      data_valid = pin_read;
      data_list = pin_list;
      for (int b = 0; b < 12; b++) begin
        data_row[b] = pin_row[b];
      end

      // tap select, the second stage here and the third in the tap
      select_valid <= select_valid_q;
      select_bank <= select_bank_q;
      select_two <= select_two_q;
      select_seq <= select_seq_q;

      // bank pins
      advance = '0;
      for (int b = 0; b < 12; b++) begin
        own = -1;
        if (request[0] && slot_bank[0] == 4'(b)) begin
          own = 0;
        end
        else if (request[1] && slot_bank[1] == 4'(b)) begin
          own = 1;
        end
        read = 1'b0;
        read_list = 1'b0;
        read_row = 0;
        if (own >= 0 && stall_row) begin
          stalled_reads++;
          if ((slot_row[own] != 7'd0 || slot_list) && trunk_below(3) != 0) begin
            other_reads++;
            read = 1'b1;
            if (slot_list && trunk_below(4) == 0) begin
              read_row = int'(slot_row[own]);
            end
            else begin
              read_list = trunk_below(2) == 1;
              read_row = int'(slot_row[own]) - 1 - trunk_below(12);
              read_row = read_row < 0 ? 0 : read_row;
              if (read_row == int'(slot_row[own])) begin
                read_list = 1'b0;
              end
            end
          end
        end
        else if (own >= 0) begin
          own_reads++;
          read = 1'b1;
          read_list = slot_list;
          read_row = int'(slot_row[own]);
          advance[own] = 1'b1;
        end
        else if (trunk_below(100) < noise_percent) begin
          other_reads++;
          read = 1'b1;
          read_list = trunk_below(2) == 1;
          near = slot_active[0] ? int'(slot_row[0]) : 64;
          if (trunk_below(100) < 60) begin
            read_row = near - 3 + trunk_below(16);
            read_row = read_row < 0 ? 0 : (read_row > 127 ? 127 : read_row);
          end
          else begin
            read_row = trunk_below(128);
          end
        end
        pin_read[b] = read;
        pin_list[b] = read_list;
        pin_row[b] = 7'(read_row);
      end

      // The tap takes rows only in a cycle in which the tile's own were read
      select_valid_q = fetch_valid_in_q & request_loaded & |advance;
      select_bank_q = slot_bank[0];
      select_two_q = slot_two;
      select_seq_q = slot_seq;

      // slots
      if (load) begin
        request_pending = 1'b0;
        request_loaded = 1'b1;
        slot_list = fetch_list;
        slot_seq = fetch_seq;
        slot_group = fetch_bank;
        slot_active[0] = fetch_rows != 4'd0;
        slot_active[1] = fetch_two & (fetch_bank != 4'd11) & (fetch_rows != 4'd0);
        slot_two = fetch_two & (fetch_bank != 4'd11);
        slot_bank[0] = 4'((int'(fetch_bank) + int'(fetch_row) % 12) % 12);
        slot_bank[1] = slot_bank[0] == 4'd11 ? 4'd0 : slot_bank[0] + 4'd1;
        slot_row[0] = fetch_row;
        slot_row[1] = fetch_row;
        slot_left[0] = fetch_rows;
        slot_left[1] = fetch_rows;
      end
      else begin
        if (start) begin
          request_pending = 1'b1;
        end
        for (int lane = 0; lane < 2; lane++) begin
          if (advance[lane]) begin
            slot_active[lane] = slot_left[lane] != 4'd1;
            slot_bank[lane] = slot_bank[lane] == 4'd11 ? 4'd0 : slot_bank[lane] + 4'd1;
            slot_row[lane] = slot_row[lane] + 7'd1;
            slot_left[lane] = slot_left[lane] - 4'd1;
          end
        end
      end

      fetch_valid_seen_q = fetch_valid_in_q;
      fetch_seq_seen_q = fetch_seq_in_q;
      fetch_valid_in_q = fetch_valid;
      fetch_seq_in_q = fetch_seq;
    end
  end

  // Fixed-latency fetch
  //
  // The plan runs replace the fetch and tap with this model, which the
  // environment steps once a cycle. A new request is taken in the first
  // cycle in which the bench sees it, once the previous one has issued every
  // row. Its rows issue one a cycle while fetch_valid is high, and row i of
  // a request taken in cycle T reaches the lanes in cycle
  // T + row_latency + i. lane_seq moves with the first row, or up to
  // seq_lead cycles before it, but never before the previous request's last
  // row has been on the lanes.

  // Rows of a request that the tile gave up before they were issued wait
  // until fetch_valid rises again, as in the top's fetch, so they do not
  // count as work in flight.
  function automatic bit direct_idle();
    bit idle;
    idle = !direct_pending;
    for (int k = 0; k < FLIGHT_DEPTH; k++) begin
      idle = idle && !flight_valid[k] && !flight_move[k];
    end
    return idle;
  endfunction

  task automatic direct_fetch_cycle();
    int at;
    int next;
    int move;

    if (!rst_n) begin
      direct_seen_valid = 1'b0;
      direct_seen_seq = 1'b0;
      direct_pending = 1'b0;
      issue_left = 0;
      last_delivery = -100;
      for (int k = 0; k < FLIGHT_DEPTH; k++) begin
        flight_valid[k] = 1'b0;
        flight_move[k] = 1'b0;
      end
      direct_seq <= 1'b0;
      direct_a_valid <= 1'b0;
      direct_b_valid <= 1'b0;
      direct_a_list <= 1'b0;
      direct_a_row <= '0;
      direct_a_data <= '0;
      direct_b_data <= '0;
    end
    else begin
      // new request
      if (fetch_valid === 1'b1 && (!direct_seen_valid || fetch_seq !== direct_seen_seq)) begin
        direct_pending = 1'b1;
      end
      direct_seen_valid = fetch_valid === 1'b1;
      direct_seen_seq = fetch_seq;

      // take
      if (direct_pending && issue_left == 0) begin
        direct_pending = 1'b0;
        issue_left = int'(fetch_rows);
        issue_list = fetch_list;
        issue_group = fetch_bank;
        issue_row = fetch_row;
        issue_two = fetch_two && fetch_bank != 4'd11;
        issue_seq = fetch_seq;
        move = cycle + row_latency - seq_lead;
        move = move > last_delivery + 1 ? move : last_delivery + 1;
        move = move > cycle + 1 ? move : cycle + 1;
        flight_move[move % FLIGHT_DEPTH] = 1'b1;
        flight_seq[move % FLIGHT_DEPTH] = issue_seq;
      end

      // issue
      if (issue_left > 0 && fetch_valid === 1'b1) begin
        at = (cycle + row_latency) % FLIGHT_DEPTH;
        flight_valid[at] = 1'b1;
        flight_list[at] = issue_list;
        flight_row[at] = issue_row;
        flight_group[at] = issue_group;
        flight_two[at] = issue_two;
        last_delivery = cycle + row_latency;
        issue_row++;
        issue_left--;
      end

      // lanes in the next cycle, 0 without a row
      next = (cycle + 1) % FLIGHT_DEPTH;
      if (flight_move[next]) begin
        direct_seq <= flight_seq[next];
        flight_move[next] = 1'b0;
      end
      if (flight_valid[next]) begin
        direct_a_valid <= 1'b1;
        direct_a_list <= flight_list[next];
        direct_a_row <= flight_row[next];
        direct_a_data <= window_mem[1 + 1536 * int'(flight_list[next]) + 12 * int'(flight_row[next]) +
                                    int'(flight_group[next])];
        direct_b_valid <= flight_two[next];
        direct_b_data <= flight_two[next] ? window_mem[1 + 1536 * int'(flight_list[next]) + 12 * int'(flight_row[next]) +
                                                       int'(flight_group[next]) + 1] : '0;
        flight_valid[next] = 1'b0;
      end
      else begin
        direct_a_valid <= 1'b0;
        direct_b_valid <= 1'b0;
        direct_a_list <= 1'b0;
        direct_a_row <= '0;
        direct_a_data <= '0;
        direct_b_data <= '0;
      end
    end
  endtask

  // Scoreboard helpers
  function automatic int queue_count(input int tag);
    int count;
    count = 0;
    for (int k = queue_head; k < queue_tail; k++) begin
      if (command_tag(queue_command[k]) == 2'(tag)) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic lose_everything();
    for (int k = queue_head; k < queue_tail; k++) begin
      command_state[queue_command[k]] = COMMAND_DROPPED;
    end
    queue_head = queue_tail;
    patch_head = patch_tail;
    patch_current = -1;
    have_last_request = 1'b0;
    request_taken_seen = 1'b1;
    for (int seq = 0; seq < 2; seq++) begin
      request_patch[seq] = -1;
    end
    for (int t = 0; t < 4; t++) begin
      tag_aborted[t] = 1'b0;
      tag_busy_reported[t] = 1'b0;
    end
  endtask

  task automatic retire_expired();
    while (queue_head < queue_tail && queue_deadline[queue_head] >= 0 && cycle > queue_deadline[queue_head]) begin
      command_state[queue_command[queue_head]] = COMMAND_DROPPED;
      dropped_held++;
      queue_head++;
    end
  endtask

  function automatic string fault_name(input int variant);
    case (variant)
      1: return "phases swapped";
      2: return "the patch one row lower";
      3: return "the patch one column to the right";
      4: return "list 0 alone";
      5: return "list 1 alone";
      default: return "the other filter length";
    endcase
  endfunction

  task automatic explain_mismatch(input int index, input logic [13:0] value);
    for (int d = 1; d <= 6; d++) begin
      if (expected_sad(index, d) != NOT_APPLICABLE && expected_sad(index, d) == value) begin
        $display("  the SAD received equals the SAD with %s", fault_name(d));
      end
    end
    for (int k = 0; k < patch_tail; k++) begin
      if (patch_command[k] == index) begin
        $display("  list %0d patch %s: %s, rows seen on lane a %b, lane b %b", patch_list[k],
                 fields_text(patch_fields(index, patch_list[k])), patch_requested[k] ? "requested" : "never requested",
                 patch_rows_a[k], patch_rows_b[k]);
      end
    end
  endtask

  task automatic take_sad(input logic [1:0] tag, input logic [13:0] value);
    int k;
    int index;
    k = queue_head;
    while (k < queue_tail && queue_deadline[k] >= 0 && command_tag(queue_command[k]) != tag) begin
      k++;
    end
    if (k == queue_tail) begin
      sads_unmatched++;
      fail(CHECK_RESULTS, $sformatf("SAD %0d with tag %0d, but no command of that tag is held", value, tag));
    end
    else begin
      index = queue_command[k];
      if (command_tag(index) != tag) begin
        fail(CHECK_RESULTS, $sformatf("SAD %0d with tag %0d out of order: the oldest command held is %s",
                                      value, tag, command_text(index)));
      end
      else if (value != expected_sad(index, 0)) begin
        fail(CHECK_RESULTS, $sformatf("%s, accepted at cycle %0d: expected SAD %0d, got %0d", command_text(index),
                                      command_accept_cycle[index], expected_sad(index, 0), value));
        explain_mismatch(index, value);
      end
      else if (queue_deadline[k] >= 0) begin
        sads_in_grace++;
      end
      else begin
        sads_matched++;
      end
      for (int j = queue_head; j < k; j++) begin
        command_state[queue_command[j]] = COMMAND_DROPPED;
        dropped_held++;
      end
      if (queue_deadline[k] < 0) begin
        evaluated++;
        if (tag_restarted[tag]) begin
          evaluated_after_restart++;
        end
        latency_total += cycle - command_accept_cycle[index];
        if (cycle - command_accept_cycle[index] > latency_longest) begin
          latency_longest = cycle - command_accept_cycle[index];
        end
      end
      command_state[index] = COMMAND_DONE;
      queue_head = k + 1;
    end
  endtask

  // Counts the requests that take the sequence bit of a complete patch whose
  // command is still held, because the request between them was aborted.
  // Both that patch's capture slot, unless the filter has taken it, and the
  // new request's slot then match the rows tapped with this bit.
  task automatic note_reused_seq(input logic seq);
    int older;
    int between;
    logic [16:0] fields;
    logic [15:0] rows;
    older = request_patch[seq];
    between = request_patch[~seq];
    if (older >= 0 && between >= 0 && older != between) begin
      fields = patch_fields(patch_command[older], patch_list[older]);
      rows = 16'((1 << int'(fields[3:0])) - 1);
      if (command_state[patch_command[older]] == COMMAND_HELD &&
          (command_state[patch_command[between]] == COMMAND_ABORTED ||
           command_state[patch_command[between]] == COMMAND_DROPPED) &&
          patch_rows_a[older] == rows && (!fields[11] || patch_rows_b[older] == rows)) begin
        reused_seq++;
      end
    end
  endtask

  // A patch equal to the previous request may be skipped, because the tile
  // can filter again from the rows it holds.
  task automatic check_request(input logic [16:0] fields);
    int k;
    int skipped_patch;
    bit found;
    requests++;
    if (have_last_request && fields == last_request_fields) begin
      request_repeats++;
    end
    else begin
      k = patch_head;
      found = 1'b0;
      skipped_patch = -1;
      while (k < patch_tail && !found) begin
        if (patch_fields(patch_command[k], patch_list[k]) == fields) begin
          found = 1'b1;
        end
        else begin
          if (skipped_patch < 0 && command_state[patch_command[k]] == COMMAND_HELD &&
              !(have_last_request && patch_fields(patch_command[k], patch_list[k]) == last_request_fields)) begin
            skipped_patch = k;
          end
          k++;
        end
      end
      if (!found) begin
        fail(CHECK_FETCH, $sformatf("fetch request %s matches no patch outstanding", fields_text(fields)));
        patch_current = -1;
      end
      else begin
        if (skipped_patch >= 0) begin
          fail(CHECK_FETCH, $sformatf("fetch request %s skips list %0d of %s (%s)", fields_text(fields),
                                      patch_list[skipped_patch], command_text(patch_command[skipped_patch]),
                                      fields_text(patch_fields(patch_command[skipped_patch], patch_list[skipped_patch]))));
        end
        patch_head = k + 1;
        patch_current = k;
        patch_requested[k] = 1'b1;
      end
    end
    last_request_fields = fields;
    have_last_request = 1'b1;
  endtask

  // Monitor
  task automatic monitor_cycle();
    logic [16:0] fields;
    bit new_request;
    bit held_tag [0:3];
    bit quiet;
    int index;
    logic [1:0] pred;

    if (!rst_n) begin
      if (reset_samples == 0) begin
        lose_everything();
      end
      reset_samples++;
      // The gate opens one edge into the reset, so outputs are judged from the third reset sample.
      if (reset_samples >= 3) begin
        if (sad_valid !== 1'b0) begin
          fail(CHECK_RESET, "sad_valid is not low in reset");
        end
        if (cmd_ready !== 1'b0) begin
          fail(CHECK_RESET, "cmd_ready is not low in reset");
        end
        if (cmd_valid === 1'b1 && cmd_ready === 1'b1) begin
          fail(CHECK_HANDSHAKE, "a command was taken in reset");
        end
      end
      previous_fetch_valid = 1'b0;
      quiet_cycles = 0;
      taken_samples = 0;
      last_progress = cycle;
      for (int t = 0; t < 4; t++) begin
        tag_last_held[t] = cycle;
      end
    end
    else begin
      if (reset_samples > 0) begin
        out_of_reset = 1'b1;
      end
      reset_samples = 0;

      // known outputs
      if (out_of_reset) begin
        if ($isunknown(cmd_ready)) begin
          fail(CHECK_HANDSHAKE, "cmd_ready is unknown");
        end
        if ($isunknown({sad_valid, fetch_valid, busy, tag_busy})) begin
          fail(CHECK_RESET, $sformatf("unknown control output: sad_valid %b fetch_valid %b busy %b tag_busy %b",
                                      sad_valid, fetch_valid, busy, tag_busy));
        end
        if (sad_valid === 1'b1 && $isunknown({sad_tag, sad_value})) begin
          fail(CHECK_RESULTS, "unknown sad_tag or sad_value");
        end
        if (fetch_valid === 1'b1 && $isunknown({fetch_list, fetch_bank, fetch_two, fetch_row, fetch_rows, fetch_seq})) begin
          fail(CHECK_FETCH, "unknown fetch field");
        end
      end

      retire_expired();

      // held commands keep their tag busy
      for (int t = 0; t < 4; t++) begin
        held_tag[t] = 1'b0;
      end
      for (int k = queue_head; k < queue_tail; k++) begin
        if (queue_deadline[k] < 0 && cycle >= command_accept_cycle[queue_command[k]] + 2) begin
          held_tag[command_tag(queue_command[k])] = 1'b1;
        end
      end
      for (int t = 0; t < 4; t++) begin
        if (held_tag[t] && tag_busy[t] !== 1'b1) begin
          fail(CHECK_ABORT, $sformatf("tag_busy[%0d] is low while a command of that tag is held", t));
        end
      end
      if ((held_tag[0] | held_tag[1] | held_tag[2] | held_tag[3]) && busy !== 1'b1) begin
        fail(CHECK_ABORT, "busy is low while a command is held");
      end

      // results
      if (sad_valid === 1'b1) begin
        sads_seen++;
        if (sads_seen == RATE_FIRST_SAD) begin
          rate_first_cycle = cycle;
        end
        if (sads_seen == RATE_LAST_SAD) begin
          rate_last_cycle = cycle;
        end
        last_progress = cycle;
        if (busy !== 1'b1) begin
          fail(CHECK_ABORT, "busy is low while sad_valid is high");
        end
        if (tag_busy[sad_tag] !== 1'b1) begin
          fail(CHECK_ABORT, $sformatf("tag_busy[%0d] is low while a SAD of that tag is valid", sad_tag));
        end
        if (tag_aborted[sad_tag] && cycle > tag_abort_cycle[sad_tag] + 2) begin
          sads_unmatched++;
          fail(CHECK_ABORT, $sformatf("SAD %0d of tag %0d leaves %0d cycles after its abort", sad_value, sad_tag,
                                      cycle - tag_abort_cycle[sad_tag]));
        end
        else begin
          take_sad(sad_tag, sad_value);
        end
        if (occupancy[sad_tag] > 0) begin
          occupancy[sad_tag]--;
        end
      end

      // start, abort and flush at the pins
      if (start_valid === 1'b1) begin
        tag_restarted[start_tag] = tag_aborted[start_tag];
        tag_aborted[start_tag] = 1'b0;
        last_pulse_cycle = cycle;
      end
      if (abort_valid === 1'b1) begin
        last_pulse_cycle = cycle;
        for (int t = 0; t < 4; t++) begin
          if (abort_flush || abort_tag == 2'(t)) begin
            tag_aborted[t] = 1'b1;
            tag_abort_cycle[t] = cycle;
            tag_offered_after_abort[t] = 1'b0;
            tag_busy_reported[t] = 1'b0;
            for (int k = queue_head; k < queue_tail; k++) begin
              if (command_tag(queue_command[k]) == 2'(t) && queue_deadline[k] < 0) begin
                queue_deadline[k] = cycle + 2;
                command_state[queue_command[k]] = COMMAND_ABORTED;
              end
            end
          end
        end
      end
      if (cmd_valid === 1'b1 && tag_aborted[cmd_tag]) begin
        tag_offered_after_abort[cmd_tag] = 1'b1;
      end
      for (int t = 0; t < 4; t++) begin
        if (tag_aborted[t] && !tag_offered_after_abort[t] && cycle == tag_abort_cycle[t] + 4) begin
          abort_busy_checks++;
        end
        if (tag_aborted[t] && !tag_offered_after_abort[t] && !tag_busy_reported[t] &&
            cycle >= tag_abort_cycle[t] + 4 && tag_busy[t] !== 1'b0) begin
          fail(CHECK_ABORT, $sformatf("tag_busy[%0d] is still high %0d cycles after its abort", t,
                                      cycle - tag_abort_cycle[t]));
          tag_busy_reported[t] = 1'b1;
        end
      end

      // command handshake
      if (cmd_valid === 1'b1 && cmd_ready !== 1'b1) begin
        stall_cycles++;
        ready_wait++;
        if (ready_wait > ready_wait_longest) begin
          ready_wait_longest = ready_wait;
        end
        if (ready_wait == READY_LIMIT) begin
          fail(CHECK_HANDSHAKE, $sformatf("cmd_valid held for %0d cycles without cmd_ready", READY_LIMIT));
        end
      end
      else begin
        ready_wait = 0;
      end
      if (cmd_valid === 1'b1 && cmd_ready === 1'b1) begin
        index = offer_index;
        accepted++;
        last_progress = cycle;
        last_accept_cycle = cycle;
        command_accept_cycle[index] = cycle;
        if (tag_aborted[cmd_tag]) begin
          command_state[index] = COMMAND_DROPPED;
          dropped_after_abort++;
          if (occupancy[cmd_tag] > 0) begin
            occupancy[cmd_tag]--;
          end
        end
        else begin
          command_state[index] = COMMAND_HELD;
          queue_command[queue_tail] = index;
          queue_deadline[queue_tail] = -1;
          queue_tail++;
          pred = command_pred(index);
          for (int list = 0; list < 2; list++) begin
            if (pred[list]) begin
              patch_command[patch_tail] = index;
              patch_list[patch_tail] = list;
              patch_requested[patch_tail] = 1'b0;
              patch_rows_a[patch_tail] = '0;
              patch_rows_b[patch_tail] = '0;
              patch_tail++;
            end
          end
        end
      end

      // fetch requests
      fields = {fetch_list, fetch_bank, fetch_two, fetch_row, fetch_rows};
      new_request = fetch_valid === 1'b1 && (!previous_fetch_valid || fetch_seq != previous_fetch_seq);
      if (fetch_valid === 1'b1 && !new_request && fields != previous_fetch_fields) begin
        fail(CHECK_FETCH, $sformatf("fetch fields change from %s to %s without a new fetch_seq",
                                    fields_text(previous_fetch_fields), fields_text(fields)));
      end
      if (previous_fetch_valid && !request_taken_seen && (fetch_valid !== 1'b1 || new_request)) begin
        fail(CHECK_FETCH, $sformatf("request %s seq %b %s before lane_seq showed it taken",
                                    fields_text(previous_fetch_fields), previous_fetch_seq,
                                    fetch_valid !== 1'b1 ? "withdrawn" : "replaced"));
      end
      if (new_request) begin
        note_reused_seq(fetch_seq);
        check_request(fields);
        if (armed_tag >= 0 && armed_request < 0 && patch_current >= 0 &&
            command_tag(patch_command[patch_current]) == 2'(armed_tag)) begin
          armed_request = cycle;
        end
        request_fields[fetch_seq] = fields;
        request_patch[fetch_seq] = patch_current;
        delivered_a[fetch_seq] = '0;
        delivered_b[fetch_seq] = '0;
        request_taken_seen = 1'b0;
      end
      else if (lane_seq === fetch_seq) begin
        request_taken_seen = 1'b1;
      end

      // lane rows, counted for the request that the lanes were tapped for
      if (lane_a_valid === 1'b1 && lane_seq !== 1'bx && request_patch[lane_seq] >= 0) begin
        fields = request_fields[lane_seq];
        if (lane_a_list == fields[16] && lane_a_row >= fields[10:4] &&
            int'(lane_a_row) < int'(fields[10:4]) + int'(fields[3:0])) begin
          delivered_a[lane_seq][4'(lane_a_row - fields[10:4])] = 1'b1;
        end
      end
      if (lane_b_valid === 1'b1 && lane_seq !== 1'bx && request_patch[lane_seq] >= 0) begin
        fields = request_fields[lane_seq];
        if (fields[11] && lane_b_list == fields[16] && lane_b_row >= fields[10:4] &&
            int'(lane_b_row) < int'(fields[10:4]) + int'(fields[3:0])) begin
          delivered_b[lane_seq][4'(lane_b_row - fields[10:4])] = 1'b1;
        end
      end
      for (int seq = 0; seq < 2; seq++) begin
        if (request_patch[seq] >= 0) begin
          patch_rows_a[request_patch[seq]] = patch_rows_a[request_patch[seq]] | delivered_a[seq];
          patch_rows_b[request_patch[seq]] = patch_rows_b[request_patch[seq]] | delivered_b[seq];
        end
      end

      // The tap clears both lanes four edges after fetch_valid falls, and the
      // fixed-latency fetch once its last row is through.
      fetch_low_samples = fetch_valid === 1'b1 ? 0 : fetch_low_samples + 1;
      if (fetch_low_samples >= lanes_clear_samples && (lane_a_valid !== 1'b0 || lane_b_valid !== 1'b0 || lane_a_data !== '0 ||
                                     lane_b_data !== '0)) begin
        fail(CHECK_FETCH, $sformatf("lanes not 0 %0d cycles after the tile stopped fetching", fetch_low_samples));
      end

      // An outstanding request keeps busy high, one edge late because busy is registered.
      if (fetch_valid === 1'b1 && previous_fetch_valid) begin
        fetch_busy_checks++;
        if (busy !== 1'b1 && !fetch_busy_reported) begin
          fail(CHECK_ABORT, $sformatf("busy is low while fetch request seq %b is outstanding (lane_seq %b)",
                                      fetch_seq, lane_seq));
          fetch_busy_reported = 1'b1;
        end
      end
      else begin
        fetch_busy_reported = 1'b0;
      end

      fields = {fetch_list, fetch_bank, fetch_two, fetch_row, fetch_rows};
      previous_fetch_valid = fetch_valid === 1'b1;
      previous_fetch_seq = fetch_seq;
      previous_fetch_fields = fields;

      // nothing held
      quiet = queue_head == queue_tail && cycle - last_accept_cycle > 4 && cycle - last_pulse_cycle > 4 &&
              sad_valid !== 1'b1 && cmd_valid !== 1'b1;
      quiet_cycles = quiet ? quiet_cycles + 1 : 0;
      if (quiet_cycles == 0) begin
        quiet_reported = 1'b0;
      end
      if (quiet_cycles >= 3) begin
        idle_checks++;
        if (fetch_low_samples < 2) begin
          idle_fetch_checks++;
        end
      end
      if (quiet_cycles >= 3 && !quiet_reported && tag_busy !== 4'd0) begin
        fail(CHECK_ABORT, $sformatf("tag_busy %b while the tile holds no command and no SAD", tag_busy));
        quiet_reported = 1'b1;
      end

      // A tag of which the tile holds no command and no SAD is not busy, also
      // while other tags keep the tile at work. Its last command, SAD or
      // broadcast must be four cycles old, which covers the registered output.
      for (int t = 0; t < 4; t++) begin
        if (queue_count(t) > 0 || (sad_valid === 1'b1 && sad_tag == 2'(t)) || (cmd_valid === 1'b1 && cmd_tag == 2'(t)) ||
            (start_valid === 1'b1 && start_tag == 2'(t)) || (abort_valid === 1'b1 && (abort_flush || abort_tag == 2'(t)))) begin
          tag_last_held[t] = cycle;
        end
      end
      for (int t = 0; t < 4; t++) begin
        if (cycle - tag_last_held[t] >= 4 && queue_count((t + 1) % 4) + queue_count((t + 2) % 4) + queue_count((t + 3) % 4) > 0) begin
          tag_idle_checks++;
          if (tag_busy[t] !== 1'b0 && !tag_idle_reported[t]) begin
            fail(CHECK_ABORT, $sformatf("tag_busy %b while the tile holds no command and no SAD of tag %0d", tag_busy, t));
            tag_idle_reported[t] = 1'b1;
          end
        end
        else begin
          tag_idle_reported[t] = 1'b0;
        end
      end

      // The request counts for busy until fetch_valid has been low for two samples.
      if (quiet_cycles >= 3 && !quiet_reported && fetch_low_samples >= 2 && busy !== 1'b0) begin
        fail(CHECK_ABORT, $sformatf("busy %b while the tile holds nothing and fetch_valid has been low for %0d cycles",
                                    busy, fetch_low_samples));
        quiet_reported = 1'b1;
      end

      // idle request taken
      if (quiet && fetch_valid === 1'b1 && lane_seq === fetch_seq) begin
        taken_samples++;
      end
      else begin
        if (taken_samples > 0 && fetch_valid !== 1'b1) begin
          fetch_falls_judged++;
        end
        taken_samples = 0;
        fetch_fall_reported = 1'b0;
      end
      if (taken_samples > FETCH_FALL_LIMIT && !fetch_fall_reported) begin
        fail(CHECK_FETCH, $sformatf("fetch_valid still high %0d cycles after lane_seq showed request seq %b taken, with nothing held",
                                    taken_samples, fetch_seq));
        fetch_fall_reported = 1'b1;
      end
    end

    if (!finished && cycle - last_progress > WATCHDOG_CYCLES) begin
      watchdog_report($sformatf("watchdog: no command taken and no SAD for %0d cycles", WATCHDOG_CYCLES));
    end
  endtask

  // Driver of commands, starts and aborts
  function automatic bit tag_free(input int tag);
    return queue_count(tag) == 0 && (!tag_aborted[tag] || cycle >= tag_abort_cycle[tag] + 4) && tag_busy[tag] === 1'b0;
  endfunction

  function automatic bit abort_target(input int tag);
    bit sending;
    sending = drive_state != DRIVE_DONE && drive_state != DRIVE_NEXT && command_tag(drive_index) == 2'(tag);
    return tag_live[tag] && !tag_aborted[tag] && (sending || queue_count(tag) > 0);
  endfunction

  task automatic drive_command(input int index);
    logic [211:0] word;
    word = command_mem[index + 1];
    cmd_tag <= word[2:1];
    cmd_pred <= word[4:3];
    cmd_six_tap <= word[5];
    cmd_l0 <= word[28:6];
    cmd_l1 <= word[51:29];
    cmd_src <= word[211:52];
  endtask

  task automatic drive_junk();
    cmd_tag <= 2'(driver_below(4));
    cmd_pred <= 2'(driver_below(4));
    cmd_six_tap <= 1'(driver_below(2));
    cmd_l0 <= 23'(next_random(driver_random));
    cmd_l1 <= 23'(driver_below(1 << 23));
    cmd_src <= {next_random(driver_random), driver_random, ~driver_random, 64'(driver_below(1 << 30))};
  endtask

  task automatic send_abort(input bit flush);
    int live [0:3];
    int count;
    count = 0;
    for (int t = 0; t < 4; t++) begin
      if (abort_target(t)) begin
        live[count] = t;
        count++;
      end
    end
    if (count > 0) begin
      send_abort_pulse(live[driver_below(count)], flush);
    end
  endtask

  task automatic send_abort_pulse(input int tag, input bit flush);
    abort_valid <= 1'b1;
    abort_tag <= 2'(tag);
    abort_flush <= flush;
    pulse_window = 3;
    if (flush) begin
      flushes_sent++;
      // Pause so that the tile idles while its last request may still wait on the fetch.
      if (pause_after_flush) begin
        pause_until = cycle + 8 + driver_below(32);
      end
    end
    else begin
      aborts_sent++;
    end
    for (int t = 0; t < 4; t++) begin
      if (flush || t == tag) begin
        tag_live[t] = 1'b0;
        tag_skip_rest[t] = driver_below(2) == 1;
        occupancy[t] = 0;
        if (drive_state == DRIVE_LOAD && command_tag(drive_index) == 2'(t)) begin
          if (tag_skip_rest[t]) begin
            command_state[drive_index] = COMMAND_SKIPPED;
            skipped++;
            drive_index++;
            drive_state = DRIVE_NEXT;
          end
          else begin
            occupancy[t] = 1;
          end
        end
        if (drive_state == DRIVE_OFFER && command_tag(drive_index) == 2'(t)) begin
          if (!tag_skip_rest[t]) begin
            occupancy[t] = 1;
          end
          else if (driver_below(2) == 1) begin
            // Withdraw it now, as dispatch does on an abort.
            cmd_valid <= 1'b0;
            command_state[drive_index] = COMMAND_SKIPPED;
            skipped++;
            drive_index++;
            drive_state = DRIVE_NEXT;
          end
          else begin
            // Keep it through the abort cycle, in which a take must drop it.
            withdraw_pending = 1'b1;
          end
        end
      end
    end
  endtask

  // Driver of a plan
  //
  // A sequence begins once the tile and the fetch are idle, and its events
  // come at fixed offsets from that cycle. A command is planned to be taken
  // in its cycle, which the bench checks, and its tag's occupancy rises a
  // cycle earlier so that the gate is open. An abort may instead be timed
  // from the first fetch request of its tag, so that it lands while that
  // pass is requested or captured.
  function automatic bit plan_idle();
    return rst_n === 1'b1 && reset_countdown == 0 && queue_head == queue_tail && cmd_valid !== 1'b1 &&
           busy === 1'b0 && tag_busy === 4'd0 && fetch_valid === 1'b0 && lane_seq === fetch_seq &&
           direct_idle() && cycle - last_pulse_cycle > 4;
  endfunction

  task automatic send_plan_abort(input int tag);
    abort_valid <= 1'b1;
    abort_tag <= 2'(tag);
    aborts_sent++;
    pulse_window = 3;
    tag_live[tag] = 1'b0;
    occupancy[tag] = 0;
  endtask

  task automatic drive_plan();
    int tag;
    int index;

    // command taken
    if (drive_state == DRIVE_OFFER && cmd_valid === 1'b1 && cmd_ready === 1'b1) begin
      if (cycle != offer_cycle) begin
        late_commands++;
        fail(CHECK_HANDSHAKE, $sformatf("%s taken at cycle %0d, planned for %0d", command_text(drive_index), cycle,
                                        offer_cycle));
      end
      drive_index++;
      cmd_valid <= 1'b0;
      drive_state = DRIVE_NEXT;
    end

    // next sequence
    if (plan_begin < 0 && drive_state == DRIVE_NEXT) begin
      if (plan_index >= plan_count) begin
        drive_state = DRIVE_DONE;
      end
      else if (plan_kind(plan_index) != PLAN_SEQUENCE) begin
        $display("BENCH FAIL");
        $fatal(1, "plan word %0d is not the start of a sequence", plan_index);
      end
      else if (cycle >= plan_cycle(plan_index) && plan_idle()) begin
        plan_begin = cycle;
        row_latency = plan_latency(plan_index);
        seq_lead = plan_lead(plan_index);
        lanes_clear_samples = row_latency + 1 > 5 ? row_latency + 1 : 5;
        sequences_begun++;
        plan_index++;
      end
    end

    if (plan_begin >= 0) begin
      for (int j = plan_index; j < plan_count && plan_kind(j) != PLAN_SEQUENCE &&
           (plan_after_request(j) || plan_begin + plan_cycle(j) <= cycle + 2); j++) begin
        if (plan_kind(j) == PLAN_COMMAND && plan_begin + plan_cycle(j) == cycle + 2) begin
          occupancy[command_tag(plan_command(j))]++;
        end
      end

      // events of the next cycle
      while (plan_index < plan_count && plan_kind(plan_index) != PLAN_SEQUENCE &&
             (plan_after_request(plan_index) || plan_begin + plan_cycle(plan_index) <= cycle + 1) &&
             !(plan_kind(plan_index) == PLAN_COMMAND && drive_state == DRIVE_OFFER)) begin
        tag = plan_tag(plan_index);
        if (plan_after_request(plan_index)) begin
          armed_tag = tag;
          armed_offset = plan_cycle(plan_index);
          armed_request = -1;
          plan_index++;
          continue;
        end
        case (plan_kind(plan_index))
          PLAN_START: begin
            start_valid <= 1'b1;
            start_tag <= 2'(tag);
            starts_sent++;
            pulse_window = 3;
            tag_live[tag] = 1'b1;
          end
          PLAN_ABORT: begin
            send_plan_abort(tag);
          end
          default: begin
            index = plan_command(plan_index);
            if (index != drive_index) begin
              $display("BENCH FAIL");
              $fatal(1, "plan word %0d sends command %0d, but command %0d is next", plan_index, index, drive_index);
            end
            drive_command(index);
            cmd_valid <= 1'b1;
            offer_index = index;
            offer_cycle = plan_begin + plan_cycle(plan_index);
            drive_state = DRIVE_OFFER;
          end
        endcase
        plan_index++;
      end

      if (armed_tag >= 0 && armed_request >= 0 && cycle + 1 >= armed_request + armed_offset) begin
        send_plan_abort(armed_tag);
        armed_tag = -1;
      end

      if (drive_state != DRIVE_OFFER && armed_tag < 0 &&
          (plan_index >= plan_count || plan_kind(plan_index) == PLAN_SEQUENCE)) begin
        plan_begin = -1;
      end
    end

    if (drive_state != DRIVE_OFFER) begin
      drive_junk();
    end
  endtask

  // Driver of the rate run
  //
  // Every tag is started, and then the uni-predicted commands of one filter
  // length are offered in case order with cmd_valid held, so that one is
  // taken in every cycle in which cmd_ready is high.
  function automatic bit rate_command(input int index);
    return (command_pred(index) == 2'b01 || command_pred(index) == 2'b10) && command_six(index) == (rate_taps == 6);
  endfunction

  task automatic drive_rate(input bit tile_work);
    if (rate_first_cycle >= 0 && rate_last_cycle < 0 && cmd_valid !== 1'b1) begin
      rate_idle_cycles++;
    end

    // command taken
    if (drive_state == DRIVE_OFFER && cmd_valid === 1'b1 && cmd_ready === 1'b1) begin
      drive_index++;
      rate_sent++;
      drive_state = DRIVE_NEXT;
    end

    if (rst_n !== 1'b1 || reset_countdown > 0) begin
      cmd_valid <= 1'b0;
    end
    else if (starts_sent < 4) begin
      start_valid <= 1'b1;
      start_tag <= 2'(starts_sent);
      tag_live[starts_sent] = 1'b1;
      starts_sent++;
      pulse_window = 3;
    end
    else if (drive_state == DRIVE_NEXT && pulse_window == 0) begin
      while (drive_index < command_count && (!rate_command(drive_index) || rate_sent >= RATE_COMMANDS)) begin
        command_state[drive_index] = COMMAND_SKIPPED;
        skipped++;
        drive_index++;
      end
      if (drive_index >= command_count) begin
        drive_state = DRIVE_DONE;
      end
      else begin
        occupancy[command_tag(drive_index)]++;
        drive_command(drive_index);
        offer_index = drive_index;
        if (tile_work) begin
          if (cmd_valid === 1'b1) begin
            back_to_back++;
          end
          cmd_valid <= 1'b1;
          drive_state = DRIVE_OFFER;
        end
        else begin
          // The top's gate opens a cycle after the occupancy rises, so valid waits a cycle.
          cmd_valid <= 1'b0;
          drive_state = DRIVE_LOAD;
        end
      end
    end
    else if (drive_state == DRIVE_LOAD) begin
      cmd_valid <= 1'b1;
      drive_state = DRIVE_OFFER;
    end

    if (drive_state == DRIVE_NEXT || drive_state == DRIVE_DONE) begin
      cmd_valid <= 1'b0;
      drive_junk();
    end
  endtask

  // Rates of the plan's Throughput table in quarter cycles a subblock. At
  // three lanes four command entries keep a six-tap subblock every
  // (44 + L) / 4 cycles, and at four lanes a six-tap patch follows the
  // previous request by L + 2 cycles, so both rows depend on the latency.
  function automatic int table_quarters();
    case (LANES)
      2: return rate_taps == 6 ? 72 : 88;
      3: return rate_taps == 6 ? (44 + row_latency > 48 ? 44 + row_latency : 48) : 60;
      default: return rate_taps == 6 ? (row_latency + 2 > 9 ? 4 * (row_latency + 2) : 36) : 44;
    endcase
  endfunction

  // The window's ends are whole cycles, so one cycle of jitter in the SAD at
  // either end moves the figure by 1/30. The limit allows that one cycle.
  task automatic judge_rate();
    int window;
    int limit;
    real table_figure;
    window = RATE_LAST_SAD - RATE_FIRST_SAD;
    limit = (window * table_quarters() + 3) / 4 + 1;
    table_figure = real'(table_quarters()) / 4.0;
    if (rate_last_cycle < 0) begin
      fail(CHECK_RATE, $sformatf("only %0d SADs, too few to measure the rate", sads_seen));
    end
    else begin
      $display("rate: %0d uni %0d-tap commands of case %s taken back to back, %0d stall cycles, rows %0d cycles after issue",
               rate_sent, rate_taps, case_name, stall_cycles, row_latency);
      $display("rate: SAD %0d at cycle %0d, SAD %0d at cycle %0d: %0.2f cycles a subblock at %0d lanes (table %0.2f, limit %0.2f)",
               RATE_FIRST_SAD, rate_first_cycle, RATE_LAST_SAD, rate_last_cycle,
               real'(rate_last_cycle - rate_first_cycle) / real'(window), LANES, table_figure, real'(limit) / real'(window));
      if (rate_idle_cycles > 0) begin
        fail(CHECK_RATE, $sformatf("no command offered in %0d cycles of the window", rate_idle_cycles));
      end
      if (rate_last_cycle - rate_first_cycle > limit) begin
        fail(CHECK_RATE, $sformatf("%0.2f cycles a subblock, above the table's %0.2f",
                                   real'(rate_last_cycle - rate_first_cycle) / real'(window), table_figure));
      end
    end
  endtask

  task automatic drive_cycle(input bit tile_work, input bit releasing);
    bit moving;
    int tag;

    start_valid <= 1'b0;
    abort_valid <= 1'b0;
    abort_flush <= 1'b0;
    if (pulse_window > 0) begin
      pulse_window--;
    end

    if (test_name == "plan") begin
      drive_plan();
      return;
    end

    if (test_name == "rate") begin
      drive_rate(tile_work);
      return;
    end

    if (!rst_n && !releasing) begin
      if (reset_samples > 4) begin
        cmd_valid <= 1'b0;
        if (drive_state != DRIVE_DONE && drive_state != DRIVE_NEXT) begin
          command_state[drive_index] = COMMAND_SKIPPED;
          skipped++;
          drive_index++;
          drive_state = DRIVE_NEXT;
        end
        for (int t = 0; t < 4; t++) begin
          tag_live[t] = 1'b0;
          tag_skip_rest[t] = 1'b1;
          occupancy[t] = 0;
        end
        withdraw_pending = 1'b0;
        resume_after_reset = 1'b1;
      end
    end
    else begin
      // A command kept over an abort cycle goes now unless it was taken.
      if (withdraw_pending) begin
        withdraw_pending = 1'b0;
        if (drive_state == DRIVE_OFFER && !(cmd_valid === 1'b1 && cmd_ready === 1'b1)) begin
          cmd_valid <= 1'b0;
          command_state[drive_index] = COMMAND_SKIPPED;
          skipped++;
          drive_index++;
          drive_state = DRIVE_NEXT;
        end
      end

      // offered command taken
      if (drive_state == DRIVE_OFFER && cmd_valid === 1'b1 && cmd_ready === 1'b1) begin
        drive_index++;
        drive_state = DRIVE_NEXT;
        if (drive_index < command_count && !command_first(drive_index) && !tag_skip_rest[command_tag(drive_index)] &&
            (burst || driver_below(100) >= gap_percent)) begin
          // back to back with valid held
          back_to_back++;
          drive_command(drive_index);
          occupancy[command_tag(drive_index)]++;
          offer_index = drive_index;
          drive_state = DRIVE_OFFER;
        end
        else begin
          cmd_valid <= 1'b0;
        end
      end

      if (abort_per_mille + flush_per_mille > 0 && drive_state != DRIVE_DONE) begin
        if (sad_valid === 1'b1 && abort_target(int'(sad_tag)) && driver_below(100) < 15) begin
          // Abort as the cost unit does when this SAD pushes the cost past the best.
          send_abort_pulse(int'(sad_tag), 1'b0);
        end
        else if (driver_below(1000) < flush_per_mille) begin
          send_abort(1'b1);
        end
        else if (driver_below(1000) < abort_per_mille) begin
          send_abort(1'b0);
        end
      end

      moving = 1'b1;
      while (moving) begin
        moving = 1'b0;
        case (drive_state)
          DRIVE_NEXT: begin
            if (drive_index >= command_count) begin
              drive_state = DRIVE_DONE;
            end
            else begin
              tag = int'(command_tag(drive_index));
              if (command_first(drive_index)) begin
                if (resume_after_reset || (tag_free(tag) && pulse_window == 0 && cycle >= pause_until)) begin
                  resume_after_reset = 1'b0;
                  start_valid <= 1'b1;
                  start_tag <= 2'(tag);
                  starts_sent++;
                  pulse_window = 3;
                  tag_live[tag] = 1'b1;
                  tag_skip_rest[tag] = 1'b0;
                  // Five candidates with valid held, then five with gaps.
                  burst = bursts && (starts_sent / 5) % 2 == 1;
                  drive_wait = 1 + driver_below(3);
                  drive_state = DRIVE_START;
                end
              end
              else if (tag_skip_rest[tag]) begin
                command_state[drive_index] = COMMAND_SKIPPED;
                skipped++;
                drive_index++;
                last_progress = cycle;
                moving = 1'b1;
              end
              else begin
                drive_wait = 0;
                if (!burst && driver_below(100) < gap_percent) begin
                  drive_wait = 1 + driver_below(gap_longest);
                end
                drive_state = DRIVE_GAP;
                moving = 1'b1;
              end
            end
          end
          DRIVE_START: begin
            // start_valid leads the first command by at least two cycles.
            if (drive_wait > 0) begin
              drive_wait--;
            end
            else begin
              drive_state = DRIVE_GAP;
              moving = 1'b1;
            end
          end
          DRIVE_GAP: begin
            if (drive_wait > 0 || cycle < pause_until) begin
              drive_wait = drive_wait > 0 ? drive_wait - 1 : 0;
              gap_cycles++;
            end
            else if (tag_skip_rest[command_tag(drive_index)]) begin
              command_state[drive_index] = COMMAND_SKIPPED;
              skipped++;
              drive_index++;
              drive_state = DRIVE_NEXT;
              moving = 1'b1;
            end
            else begin
              occupancy[command_tag(drive_index)]++;
              drive_command(drive_index);
              offer_index = drive_index;
              if (tile_work) begin
                cmd_valid <= 1'b1;
                drive_state = DRIVE_OFFER;
              end
              else begin
                // The top's gate opens a cycle after the occupancy rises, so valid waits a cycle.
                drive_state = DRIVE_LOAD;
              end
            end
          end
          DRIVE_LOAD: begin
            cmd_valid <= 1'b1;
            drive_state = DRIVE_OFFER;
          end
          default: begin
          end
        endcase
      end
      if (drive_state != DRIVE_OFFER && drive_state != DRIVE_LOAD) begin
        drive_junk();
      end
    end
  endtask

  // One clock edge of the environment
  always @(posedge clk) begin : environment
    bit tile_work;
    cycle++;
    if (!gate_enable_q) begin
      gated_cycles++;
    end
    tile_work = (occupancy[0] | occupancy[1] | occupancy[2] | occupancy[3]) != 0;
    monitor_cycle();
    drive_cycle(tile_work, reset_countdown == 1);
    if (direct_lanes) begin
      direct_fetch_cycle();
    end

    // reset sequencing
    if (reset_countdown > 0) begin
      reset_countdown--;
      if (reset_countdown == 0) begin
        rst_n <= 1'b1;
      end
    end
    else if (reset_request) begin
      reset_request = 1'b0;
      rst_n <= 1'b0;
      reset_countdown = RESET_CYCLES;
      resets_done++;
    end

    gate_enable_q <= ungated || !rst_n || reset_countdown > 0 || tile_work || busy === 1'b1 || pulse_window > 0;
  end

  // Run selection
  initial begin
    int seed;
    int reset_points [0:2];
    for (int c = 1; c <= CHECK_LAST; c++) begin
      errors[c] = 0;
    end
    for (int t = 0; t < 4; t++) begin
      tag_aborted[t] = 1'b0;
      tag_abort_cycle[t] = -100;
      tag_offered_after_abort[t] = 1'b0;
      tag_busy_reported[t] = 1'b0;
      tag_last_held[t] = -100;
      tag_idle_reported[t] = 1'b0;
      occupancy[t] = 0;
      tag_live[t] = 1'b0;
      tag_skip_rest[t] = 1'b0;
      tag_restarted[t] = 1'b0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "model";
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = test_name == "rate" ? "model" : test_name;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      driver_random = 32'(seed) * 32'h9E37_79B9 + 32'd1;
      trunk_random = 32'(seed) * 32'h85EB_CA6B + 32'd7;
    end
    ungated = $test$plusargs("ungated");
    if (test_name == "model") begin
      gap_percent = 20;
      gap_longest = 3;
      stall_percent = 15;
      noise_percent = 20;
    end
    else if (test_name == "backpressure") begin
      gap_percent = 50;
      gap_longest = 150;
      bursts = 1'b1;
      stall_percent = 45;
      noise_percent = 50;
      garbage_percent = 50;
    end
    else if (test_name == "abort") begin
      gap_percent = 30;
      gap_longest = 6;
      abort_per_mille = 8;
    end
    else if (test_name == "flush") begin
      gap_percent = 30;
      gap_longest = 6;
      abort_per_mille = 3;
      flush_per_mille = 4;
      pause_after_flush = 1'b1;
    end
    else if (test_name == "reset") begin
      gap_percent = 20;
      gap_longest = 4;
      reset_count = 3;
    end
    else if (test_name == "plan") begin
      direct_lanes = 1'b1;
    end
    else if (test_name == "rate") begin
      direct_lanes = 1'b1;
      if (!$value$plusargs("latency=%d", row_latency)) begin
        row_latency = 7;
      end
      if (!$value$plusargs("taps=%d", rate_taps)) begin
        rate_taps = 8;
      end
      if (row_latency < 1 || row_latency > 16 || (rate_taps != 8 && rate_taps != 6) || LANES < 2 || LANES > 4) begin
        $display("BENCH FAIL");
        $fatal(1, "rate run with latency %0d, %0d taps and %0d lanes", row_latency, rate_taps, LANES);
      end
      seq_lead = 0;
      lanes_clear_samples = row_latency + 1 > 5 ? row_latency + 1 : 5;
    end
    else begin
      $display("BENCH FAIL");
      $fatal(1, "unknown test %s", test_name);
    end
    read_case();

    for (int r = 0; r < reset_count; r++) begin
      reset_points[r] = (r + 1) * command_count / (reset_count + 1);
    end
    for (int r = 0; r < reset_count; r++) begin
      wait (accepted >= reset_points[r]);
      repeat (3 + 5 * r) @(posedge clk);
      reset_request = 1'b1;
      wait (reset_countdown > 0);
      wait (reset_countdown == 0);
    end

    wait (drive_state == DRIVE_DONE && queue_head == queue_tail);
    finished = 1'b1;
    repeat (30) @(posedge clk);
    if (busy !== 1'b0 || tag_busy !== 4'd0) begin
      fail(CHECK_ABORT, $sformatf("busy %b and tag_busy %b after the last SAD", busy, tag_busy));
    end
    if (fetch_valid !== 1'b0) begin
      fail(CHECK_FETCH, "fetch_valid is still high after the last SAD");
    end

    // final count
    for (int index = 0; index < command_count; index++) begin
      if (command_state[index] == COMMAND_WAITING || command_state[index] == COMMAND_HELD) begin
        fail(CHECK_COUNT, $sformatf("%s was neither evaluated nor dropped", command_text(index)));
      end
    end
    if (accepted + skipped != command_count) begin
      fail(CHECK_COUNT, $sformatf("%0d commands accepted and %0d skipped, of %0d", accepted, skipped, command_count));
    end
    if (sads_seen != evaluated + sads_in_grace) begin
      fail(CHECK_COUNT, $sformatf("%0d SADs seen for %0d commands evaluated and %0d SADs in an abort's grace",
                                  sads_seen, evaluated, sads_in_grace));
    end
    if (test_name == "backpressure" && (stall_cycles == 0 || back_to_back == 0 || gap_cycles == 0)) begin
      fail(CHECK_HANDSHAKE, $sformatf("no back-pressure exercised: %0d stall cycles, %0d back to back, %0d gap cycles",
                                      stall_cycles, back_to_back, gap_cycles));
    end
    if ((test_name == "abort" || test_name == "flush") && (dropped_after_abort == 0 || dropped_held == 0 ||
        abort_busy_checks == 0 || evaluated_after_restart == 0)) begin
      fail(CHECK_ABORT, $sformatf("aborts not exercised: %0d commands dropped after an abort, %0d while held, %0d tag_busy checks, %0d evaluated after a restart",
                                  dropped_after_abort, dropped_held, abort_busy_checks, evaluated_after_restart));
    end
    if (tag_idle_checks == 0) begin
      fail(CHECK_ABORT, "tag_busy never judged for an idle tag while another tag was held");
    end
    if (test_name == "flush" && flushes_sent == 0) begin
      fail(CHECK_ABORT, "no flush sent");
    end
    if (test_name == "flush" && (idle_fetch_checks == 0 || fetch_falls_judged == 0)) begin
      fail(CHECK_FETCH, $sformatf("idle request not exercised: %0d idle cycles with fetch_valid high, %0d falls judged",
                                  idle_fetch_checks, fetch_falls_judged));
    end
    if (test_name == "reset" && resets_done != reset_count) begin
      fail(CHECK_RESET, $sformatf("%0d of %0d resets done", resets_done, reset_count));
    end
    if (test_name == "plan") begin
      $display("plan: %0d of %0d sequences, %0d commands taken late; %0d requests took the sequence bit of a complete patch after an abort",
               sequences_begun, sequences_planned, late_commands, reused_seq);
      if (sequences_begun != sequences_planned || drive_index != command_count) begin
        fail(CHECK_COUNT, $sformatf("%0d of %0d sequences begun, %0d of %0d commands sent", sequences_begun,
                                    sequences_planned, drive_index, command_count));
      end
      if (reused_seq == 0) begin
        fail(CHECK_ABORT, "no request took the sequence bit of a complete patch after an abort");
      end
    end
    if (test_name == "rate") begin
      judge_rate();
    end
    report_and_finish();
  end

  // Absolute limit
  initial begin
    wait (cycle > RUN_LIMIT);
    watchdog_report($sformatf("watchdog: run exceeded %0d cycles", RUN_LIMIT));
  end

  initial begin
    for (int index = 0; index < COMMAND_DEPTH; index++) begin
      command_state[index] = COMMAND_WAITING;
    end
    for (int seq = 0; seq < 2; seq++) begin
      request_patch[seq] = -1;
    end
  end

endmodule
