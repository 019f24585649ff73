// Depth unit testbench
`timescale 1ns/1ps

module depth_unit_tb;

  localparam int LANES = 8;
  localparam int PROGRAM_DEPTH = 16384;
  localparam int MASK_DEPTH = 16384;
  localparam int LANE_MASKS = 2048;
  localparam int FILL_RECORDS = 4096;
  localparam int LANE_FILLS = 1024;
  localparam int IMAGE_DEPTH = 16384;
  localparam int FIFO_DEPTH = 4096;
  localparam int PLANE_DEPTH = 256;
  localparam int L2_QUEUE_DEPTH = 64;
  localparam int FILL_DEPTH = 1024;
  localparam int RING_QUEUE_DEPTH = 64;
  localparam int ERROR_LIMIT = 20;
  localparam int HIT_LATENCY_LIMIT = 12;
  localparam int DIRECTED_CYCLE_LIMIT = 150000;

  // Hit latency of the specification's pipeline; lanes 5 to 7 have the repeater stage
  localparam int HIT_LATENCY_NEAR = 10;
  localparam int HIT_LATENCY_REPEATED = 11;
  localparam int FIRST_REPEATED_LANE = 5;

  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_CONFIG = 8'h01;
  localparam logic [7:0] OP_QUAD = 8'h02;
  localparam logic [7:0] OP_PLANE = 8'h03;
  localparam logic [7:0] OP_PLANE_WITH_QUAD = 8'h04;
  localparam logic [7:0] OP_RING_WRITE = 8'h05;
  localparam logic [7:0] OP_RING_READ = 8'h06;
  localparam logic [7:0] OP_POLL_STATUS = 8'h07;
  localparam logic [7:0] OP_WAIT_IDLE = 8'h08;
  localparam logic [7:0] OP_DELAY = 8'h09;
  localparam logic [7:0] OP_RESET_ASSERT = 8'h0A;
  localparam logic [7:0] OP_RESET_RELEASE = 8'h0B;
  localparam logic [7:0] OP_RING_RESET = 8'h0C;
  localparam logic [7:0] OP_ROP_HOLD = 8'h0D;
  localparam logic [7:0] OP_MEASURE = 8'h0E;
  localparam logic [7:0] OP_RING_FORWARD = 8'h0F;
  localparam logic [7:0] OP_SPURIOUS_FILL = 8'h10;
  localparam logic [7:0] OP_RING_BUSY = 8'h12;
  localparam logic [7:0] OP_PRINT = 8'h13;
  localparam logic [7:0] OP_L2_PACE = 8'h14;
  localparam logic [7:0] OP_ROUND_ROBIN = 8'h15;

  localparam logic [7:0] WRITE_STATE = 8'h01;
  localparam logic [7:0] WRITE_ON_RESPONSE = 8'h02;
  localparam logic [7:0] WRITE_ANY_STATUS = 8'h04;
  localparam logic [7:0] WRITE_NO_WAIT = 8'h08;
  localparam logic [7:0] WRITE_MAY_LOSE = 8'h10;
  localparam logic [7:0] WRITE_NO_BARRIER = 8'h20;
  localparam logic [7:0] READ_CONSISTENT = 8'h01;
  localparam logic [7:0] READ_ANY_STATUS = 8'h04;
  localparam logic [7:0] READ_WAIT = 8'h08;
  localparam logic [7:0] READ_ANY_DATA = 8'h10;

  localparam int STATUS_OK = 0;
  localparam int STATUS_RESET = 1;
  localparam int STATUS_BUSY = 3;
  localparam int STATUS_LOST = 4;

  localparam int KIND_WRITE = 0;
  localparam int KIND_READ = 1;
  localparam int KIND_POLL = 2;
  localparam int KIND_BUSY = 3;
  localparam int KIND_FORWARD = 4;

  localparam logic [11:0] ADDRESS_CTRL = 12'h000;
  localparam logic [11:0] ADDRESS_BASE = 12'h001;
  localparam logic [11:0] ADDRESS_COMMAND = 12'h002;
  localparam logic [11:0] ADDRESS_STATUS = 12'h003;
  localparam logic [11:0] ADDRESS_PATTERN = 12'h010;
  localparam logic [11:0] ADDRESS_DROPPED = 12'h01F;

  // Block ports
  // Start both resets high, so that asserting them at time zero is an edge
  // that clears the reset synchronizers from any power-up state.
  logic clk;
  logic rst_n = 1'b1;
  logic ring_clk;
  logic ring_rst_n = 1'b1;
  logic scan_en;
  logic test_mode;
  logic [38:0] scan_in;
  wire [38:0] scan_out;
  logic [7:0] rast_valid;
  wire [7:0] rast_ready;
  logic [319:0] rast_quad;
  logic rast_plane_valid;
  wire rast_plane_ready;
  logic [1:0] rast_plane_index;
  logic [103:0] rast_plane_data;
  wire [7:0] rop_valid;
  logic [7:0] rop_ready;
  wire [175:0] rop_mask;
  wire l2_link_up;
  wire l2_req_valid;
  wire l2_req_write;
  wire [29:0] l2_req_addr;
  wire [5:0] l2_req_len;
  wire [2:0] l2_req_id;
  wire [255:0] l2_req_data;
  logic l2_req_credit;
  logic l2_fill_valid;
  logic [2:0] l2_fill_id;
  logic [255:0] l2_fill_data;
  logic ring_in_valid;
  logic ring_in_resp;
  logic ring_in_write;
  logic [3:0] ring_in_hop;
  logic [11:0] ring_in_addr;
  logic [31:0] ring_in_data;
  logic [1:0] ring_in_status;
  wire ring_out_valid;
  wire ring_out_resp;
  wire ring_out_write;
  wire [3:0] ring_out_hop;
  wire [11:0] ring_out_addr;
  wire [31:0] ring_out_data;
  wire [1:0] ring_out_status;

  depth_unit dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .rast_valid(rast_valid),
    .rast_ready(rast_ready),
    .rast_quad(rast_quad),
    .rast_plane_valid(rast_plane_valid),
    .rast_plane_ready(rast_plane_ready),
    .rast_plane_index(rast_plane_index),
    .rast_plane_data(rast_plane_data),
    .rop_valid(rop_valid),
    .rop_ready(rop_ready),
    .rop_mask(rop_mask),
    .l2_link_up(l2_link_up),
    .l2_req_valid(l2_req_valid),
    .l2_req_write(l2_req_write),
    .l2_req_addr(l2_req_addr),
    .l2_req_len(l2_req_len),
    .l2_req_id(l2_req_id),
    .l2_req_data(l2_req_data),
    .l2_req_credit(l2_req_credit),
    .l2_fill_valid(l2_fill_valid),
    .l2_fill_id(l2_fill_id),
    .l2_fill_data(l2_fill_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_resp(ring_in_resp),
    .ring_in_write(ring_in_write),
    .ring_in_hop(ring_in_hop),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_in_status(ring_in_status),
    .ring_out_valid(ring_out_valid),
    .ring_out_resp(ring_out_resp),
    .ring_out_write(ring_out_write),
    .ring_out_hop(ring_out_hop),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data),
    .ring_out_status(ring_out_status)
  );

  // Run settings
  string test_name;
  string then_name;
  real period_ns;
  int unsigned seed;
  int l2_credits;
  int l2_latency;
  int rop_busy_percent;
  int fill_gap_percent;
  int l2_reset_offset;
  int max_cycles;
  bit trace;

  // Case files
  logic [191:0] program_memory [0:PROGRAM_DEPTH-1];
  logic [31:0] mask_memory [0:MASK_DEPTH-1];
  logic [31:0] fill_memory [0:FILL_RECORDS-1];
  logic [287:0] initial_image [0:IMAGE_DEPTH-1];
  logic [287:0] final_image [0:IMAGE_DEPTH-1];

  // Expected masks per lane
  logic [25:0] expected_mask [LANES][LANE_MASKS];
  int expected_count [LANES];
  int expected_index [LANES];
  logic [27:0] expected_fill [LANES][LANE_FILLS];
  int expected_fill_count [LANES];
  int expected_fill_index [LANES];
  int phase;

  // Bookkeeping
  int cycle;
  int errors;
  bit finished;
  bit sweeping;
  int reset_edges;
  int cycles_since_release;
  bit link_seen;
  int accepted [LANES];
  int received [LANES];
  int accepted_total;
  int checked_total;
  int accept_cycle [LANES][FIFO_DEPTH];
  bit accept_tag [LANES][FIFO_DEPTH];
  int latency_minimum;
  int latency_maximum;
  int tagged_quads [LANES];
  int hit_latency [LANES];
  bit rop_stalled [LANES];
  logic [21:0] rop_stalled_mask [LANES];
  bit plane_ready_before;
  bit draining;
  int drains;

  // Raster lanes and plane writes
  logic [57:0] lane_fifo [LANES][FIFO_DEPTH];
  int lane_head [LANES];
  int lane_tail [LANES];
  bit lane_taken [LANES];
  logic [125:0] plane_fifo [PLANE_DEPTH];
  int plane_head;
  int plane_tail;
  bit plane_taken;
  int planes_pushed;
  int planes_done;
  int pushed_index [4];
  int accepted_index [4];

  // Reset requests to the core-side driver
  bit reset_assert_request;
  bit reset_release_request;
  bit l2_release_request;
  int l2_release_countdown;
  bit rop_hold;
  int rop_hold_left;

  // L2 memory model
  logic [255:0] l2_memory [logic [29:0]];
  bit l2_written [logic [29:0]];
  bit l2_written_since_reset [logic [29:0]];
  bit l2_active;
  bit l2_link_seen;
  bit l2_initial_granted;
  int l2_credit_pending;
  int l2_granted;
  int l2_used;
  logic [29:0] l2_queue_address [L2_QUEUE_DEPTH];
  logic l2_queue_write [L2_QUEUE_DEPTH];
  logic [5:0] l2_queue_length [L2_QUEUE_DEPTH];
  logic [2:0] l2_queue_id [L2_QUEUE_DEPTH];
  logic [255:0] l2_queue_data [L2_QUEUE_DEPTH];
  int l2_queue_time [L2_QUEUE_DEPTH];
  int l2_queue_head;
  int l2_queue_tail;
  logic [2:0] fill_id_queue [FILL_DEPTH];
  logic [255:0] fill_data_queue [FILL_DEPTH];
  bit fill_last_queue [FILL_DEPTH];
  int fill_head;
  int fill_tail;
  int spurious_lane;
  int spurious_left;
  int l2_reads;
  int l2_writes;
  int credit_gap_percent;
  int trailing_percent;
  bit trailing;
  logic [2:0] trailing_id;
  int trailing_beats;
  logic [2:0] last_read_id;
  int robin_left;

  // Ring master
  int ring_op_kind [RING_QUEUE_DEPTH];
  logic [7:0] ring_op_flags [RING_QUEUE_DEPTH];
  logic [11:0] ring_op_address [RING_QUEUE_DEPTH];
  logic [31:0] ring_op_data [RING_QUEUE_DEPTH];
  logic [31:0] ring_op_alternate [RING_QUEUE_DEPTH];
  int ring_op_status [RING_QUEUE_DEPTH];
  int ring_op_count [RING_QUEUE_DEPTH];
  logic [11:0] ring_op_address2 [RING_QUEUE_DEPTH];
  logic [31:0] ring_op_data2 [RING_QUEUE_DEPTH];
  int ring_op_head;
  int ring_op_tail;
  int ring_done;
  bit ring_waiting;
  int ring_wait_cycles;
  int ring_cycle;
  int current_kind;
  logic [7:0] current_flags;
  logic [11:0] current_address;
  logic [31:0] current_expect;
  int current_result;
  int pending_count;
  bit pending_valid [2];
  logic pending_write [2];
  logic [11:0] pending_address [2];
  logic [31:0] pending_data [2];
  int pending_status [2];
  bit pending_any [2];
  int forward_left;
  bit forward_expected [4];
  logic [51:0] forward_packet [4];
  bit poll_resend;
  bit busy_second;
  logic [11:0] busy_address;
  logic [31:0] busy_data;
  int last_uncertain_status;
  int ring_last_status;
  bit ring_hold;
  bit ring_reset_request;
  bit ring_reset_busy;
  int ring_release_edge;
  int ring_reset_cycles;
  int ring_reset_left;
  int ring_reset_edges;
  bit ring_reset_dropped;
  logic [31:0] ring_reset_data;
  int ring_operations;
  logic [31:0] ring_last_data;
  real ring_sent_time;

  // Directed tests
  localparam int DIRECTED_RESET_WRITE = 1;
  localparam int DIRECTED_EARLY_FILL = 2;
  int directed_test = 0;
  bit directed_done = 0;

  // Early fill beats
  localparam int REQUEST_LOG_DEPTH = 8;
  bit early_armed;
  int early_lane;
  int early_ahead;
  int early_lead [LANES];
  int early_accept_cycle;
  int early_beat_cycle;
  logic [255:0] early_data;
  bit request_log_on;
  int request_log_count;
  logic request_log_write [REQUEST_LOG_DEPTH];
  logic [2:0] request_log_id [REQUEST_LOG_DEPTH];
  logic [29:0] request_log_address [REQUEST_LOG_DEPTH];
  logic [5:0] request_log_length [REQUEST_LOG_DEPTH];
  int request_log_cycle [REQUEST_LOG_DEPTH];

  // Random streams
  logic [31:0] rop_random;
  logic [31:0] fill_random;
  logic [31:0] ring_random;
  logic [31:0] credit_random;
  logic [31:0] trailing_random;

  function automatic logic [31:0] step_random(logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic logic [255:0] l2_read(logic [29:0] address);
    if (l2_memory.exists(address)) begin
      return l2_memory[address];
    end
    return '0;
  endfunction

  // Verdict

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1;
    $display("[%0d] summary: %0d quads accepted, %0d masks checked, %0d L2 reads, %0d L2 writes, %0d ring operations",
             cycle, accepted_total, checked_total, l2_reads, l2_writes, ring_operations);
    if (drains > 0 || trailing_beats > 0) begin
      $display("[%0d] %0d drains for state changes, %0d fill beats after the end of a read", cycle, drains, trailing_beats);
    end
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
      $error("depth unit bench failed with %0d errors", errors);
    end
    $finish;
  endtask

  task automatic report_error(string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("[%0d] ERROR %s", cycle, message);
    end
    // A sweep counts every violation and ends with its own summary
    if (errors >= ERROR_LIMIT && !sweeping) begin
      finish_run();
    end
  endtask

  // Clocks

  /* verilator lint_off ZERODLY */
  initial begin
    clk = 0;
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end
  /* verilator lint_on ZERODLY */

  initial begin
    ring_clk = 0;
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // Start-up

  task automatic initialise();
    rst_n = 0;
    ring_rst_n = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    rast_valid = '0;
    rast_quad = '0;
    rast_plane_valid = 0;
    rast_plane_index = '0;
    rast_plane_data = '0;
    rop_ready = '0;
    l2_req_credit = 0;
    l2_fill_valid = 0;
    l2_fill_id = '0;
    l2_fill_data = '0;
    ring_in_valid = 0;
    ring_in_resp = 0;
    ring_in_write = 0;
    ring_in_hop = '0;
    ring_in_addr = '0;
    ring_in_data = '0;
    ring_in_status = '0;

    cycle = 0;
    errors = 0;
    finished = 0;
    sweeping = 0;
    reset_edges = 0;
    cycles_since_release = 0;
    link_seen = 0;
    phase = 0;
    accepted_total = 0;
    checked_total = 0;
    latency_minimum = 1 << 30;
    latency_maximum = 0;
    plane_ready_before = 0;
    draining = 0;
    drains = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      accepted[lane] = 0;
      received[lane] = 0;
      expected_count[lane] = 0;
      expected_index[lane] = 0;
      expected_fill_count[lane] = 0;
      expected_fill_index[lane] = 0;
      lane_head[lane] = 0;
      lane_tail[lane] = 0;
      lane_taken[lane] = 0;
      rop_stalled[lane] = 0;
      rop_stalled_mask[lane] = '0;
      tagged_quads[lane] = 0;
      hit_latency[lane] = -1;
    end
    plane_head = 0;
    plane_tail = 0;
    plane_taken = 0;
    planes_pushed = 0;
    planes_done = 0;
    for (int index = 0; index < 4; index++) begin
      pushed_index[index] = 0;
      accepted_index[index] = 0;
    end
    reset_assert_request = 0;
    reset_release_request = 0;
    l2_release_request = 0;
    l2_release_countdown = -1;
    rop_hold = 0;
    rop_hold_left = 0;

    l2_active = 0;
    l2_link_seen = 0;
    l2_initial_granted = 0;
    l2_credit_pending = 0;
    l2_granted = 0;
    l2_used = 0;
    l2_queue_head = 0;
    l2_queue_tail = 0;
    fill_head = 0;
    fill_tail = 0;
    spurious_lane = 0;
    spurious_left = 0;
    l2_reads = 0;
    l2_writes = 0;
    credit_gap_percent = 0;
    trailing_percent = 0;
    trailing = 0;
    trailing_id = '0;
    trailing_beats = 0;
    last_read_id = '0;
    robin_left = 0;

    ring_op_head = 0;
    ring_op_tail = 0;
    ring_done = 0;
    ring_waiting = 0;
    ring_wait_cycles = 0;
    ring_cycle = 0;
    current_kind = 0;
    current_flags = '0;
    current_address = '0;
    current_expect = '0;
    current_result = 0;
    pending_count = 0;
    for (int i = 0; i < 2; i++) begin
      pending_valid[i] = 0;
    end
    forward_left = 0;
    for (int i = 0; i < 4; i++) begin
      forward_expected[i] = 0;
    end
    poll_resend = 0;
    busy_second = 0;
    last_uncertain_status = STATUS_RESET;
    ring_last_status = STATUS_OK;
    ring_hold = 0;
    ring_reset_request = 0;
    ring_reset_busy = 1;
    ring_release_edge = 0;
    ring_reset_cycles = 3;
    ring_reset_left = 3;
    ring_reset_edges = 0;
    ring_reset_dropped = 0;
    ring_reset_data = '0;
    ring_operations = 0;
    ring_last_data = '0;
    ring_sent_time = 0.0;
    early_beat_cycle = -1;
    early_armed = 0;
    request_log_on = 0;
    request_log_count = 0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("then=%s", then_name)) begin
      then_name = "";
    end
    trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    rop_random = 32'h9E3779B9 ^ seed;
    fill_random = 32'h7F4A7C15 ^ (seed << 3);
    ring_random = 32'h2545F491 ^ (seed << 7);
    credit_random = 32'h5851F42D ^ (seed << 11);
    trailing_random = 32'h14057B7E ^ (seed << 5);
  endtask

  // Core-side monitor: transfers, mask checks, reset checks and the L2 request side

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!finished && cycle > max_cycles && max_cycles > 0) begin
      report_error($sformatf("watchdog: run %s passed %0d cycles", test_name, max_cycles));
      finish_run();
    end

    if (rst_n) begin
      cycles_since_release++;
      check_drain();
      sample_raster();
      sample_masks();
      if (l2_link_up) begin
        link_seen = 1;
      end else if (link_seen) begin
        report_error("l2_link_up fell outside a core reset");
        link_seen = 0;
      end
      if (!link_seen && cycles_since_release == 12) begin
        report_error("l2_link_up did not rise after the core reset");
      end
    end else begin
      reset_edges++;
      draining = 0;
      plane_ready_before = 0;
      if (reset_edges >= 2) begin
        if (rast_ready != 0 || rast_plane_ready || rop_valid != 0 || l2_req_valid || l2_link_up) begin
          report_error($sformatf("outputs not held low in core reset: rast_ready %b plane_ready %b rop_valid %b l2_req_valid %b l2_link_up %b",
                                 rast_ready, rast_plane_ready, rop_valid, l2_req_valid, l2_link_up));
        end
      end
    end

    sample_l2();
  end

  // Every lane and the plane port close and open at the same edge. After a drain
  // every quad credit is back, so each lane must be ready in the cycle that the
  // plane port opens, and a quad held through the drain is accepted then.
  task automatic check_drain();
    int first;
    if (plane_ready_before && !rast_plane_ready) begin
      draining = 1;
      drains++;
      if (rast_ready != 0) begin
        report_error($sformatf("rast_ready %b still high in the cycle that rast_plane_ready fell", rast_ready));
      end
    end else if (!plane_ready_before && rast_plane_ready && draining) begin
      draining = 0;
      if (rast_ready != '1) begin
        report_error($sformatf("rast_ready %b in the cycle that rast_plane_ready rose after a drain", rast_ready));
      end
      first = $countones(rast_valid & rast_ready);
      if (first > 0) begin
        $display("[%0d] ready after a drain, %0d lanes accept a quad in the first ready cycle", cycle, first);
      end
    end
    plane_ready_before = rast_plane_ready;
  endtask

  task automatic sample_raster();
    logic [57:0] entry;
    bit quad_with_plane;
    quad_with_plane = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (rast_valid[lane] && rast_ready[lane]) begin
        entry = lane_fifo[lane][lane_head[lane] % FIFO_DEPTH];
        lane_head[lane]++;
        lane_taken[lane] = 1;
        accept_cycle[lane][accepted[lane] % FIFO_DEPTH] = cycle;
        if (early_armed && lane == early_lane) begin
          early_armed = 0;
          early_accept_cycle = cycle;
          if (early_ahead > 0) begin
            early_beat_cycle = cycle + early_lead[lane] - early_ahead;
          end
        end
        accept_tag[lane][accepted[lane] % FIFO_DEPTH] = entry[56];
        accepted[lane]++;
        accepted_total++;
        accepted_index[entry[37:36]]++;
        if (entry[57]) begin
          quad_with_plane = 1;
        end
      end
    end
    if (rast_plane_valid && rast_plane_ready) begin
      if (plane_fifo[plane_head % PLANE_DEPTH][125] && !quad_with_plane) begin
        report_error("bench: plane write and its quad were not accepted together");
      end
      plane_head++;
      plane_taken = 1;
      planes_done++;
    end else if (quad_with_plane) begin
      report_error("bench: quad accepted without its plane write");
    end
  endtask

  task automatic sample_masks();
    logic [21:0] mask;
    logic [25:0] expected;
    int index;
    int latency;
    for (int lane = 0; lane < LANES; lane++) begin
      mask = rop_mask[22 * lane +: 22];
      if (rop_stalled[lane] && (!rop_valid[lane] || mask != rop_stalled_mask[lane])) begin
        report_error($sformatf("lane %0d: rop_valid or rop_mask changed before the transfer", lane));
      end
      rop_stalled[lane] = rop_valid[lane] && !rop_ready[lane];
      rop_stalled_mask[lane] = mask;
      if (rop_valid[lane] && rop_ready[lane]) begin
        index = expected_index[lane];
        expected = index < expected_count[lane] ? expected_mask[lane][index] : '1;
        if (index >= expected_count[lane] || int'(expected[25:22]) != phase) begin
          report_error($sformatf("lane %0d: unexpected mask %06x after %0d masks of phase %0d", lane, mask, received[lane], phase));
        end else if (expected[21:0] != mask) begin
          report_error($sformatf("MISMATCH run %s lane %0d mask %0d of phase %0d: expected sequence %0d pass %04x, got sequence %0d pass %04x",
                                 test_name, lane, received[lane], phase, expected[21:16], expected[15:0], mask[21:16], mask[15:0]));
        end
        if (received[lane] < accepted[lane]) begin
          latency = cycle - accept_cycle[lane][received[lane] % FIFO_DEPTH];
          if (latency < latency_minimum) begin
            latency_minimum = latency;
          end
          if (latency > latency_maximum) begin
            latency_maximum = latency;
          end
          if (accept_tag[lane][received[lane] % FIFO_DEPTH]) begin
            $display("[%0d] lane %0d: hit latency %0d cycles", cycle, lane, latency);
            if (latency > hit_latency[lane]) begin
              hit_latency[lane] = latency;
            end
          end
        end else begin
          report_error($sformatf("lane %0d: mask before its quad was accepted", lane));
        end
        expected_index[lane]++;
        received[lane]++;
        checked_total++;
      end
    end
  endtask

  task automatic sample_l2();
    if (l2_req_valid) begin
      if (!rst_n && reset_edges < 2) begin
        // A request in the edge that asserts the reset is dropped with the reset.
      end else if (!l2_active || l2_granted - l2_used <= 0) begin
        report_error($sformatf("L2 request without a credit: granted %0d, used %0d", l2_granted, l2_used));
      end else if (l2_queue_tail - l2_queue_head >= L2_QUEUE_DEPTH) begin
        report_error("bench: L2 queue overflow");
      end else begin
        l2_used++;
        l2_queue_address[l2_queue_tail % L2_QUEUE_DEPTH] = l2_req_addr;
        l2_queue_write[l2_queue_tail % L2_QUEUE_DEPTH] = l2_req_write;
        l2_queue_length[l2_queue_tail % L2_QUEUE_DEPTH] = l2_req_len;
        l2_queue_id[l2_queue_tail % L2_QUEUE_DEPTH] = l2_req_id;
        l2_queue_data[l2_queue_tail % L2_QUEUE_DEPTH] = l2_req_data;
        l2_queue_time[l2_queue_tail % L2_QUEUE_DEPTH] = cycle;
        l2_queue_tail++;
        if (request_log_on && request_log_count < REQUEST_LOG_DEPTH) begin
          request_log_write[request_log_count] = l2_req_write;
          request_log_id[request_log_count] = l2_req_id;
          request_log_address[request_log_count] = l2_req_addr;
          request_log_length[request_log_count] = l2_req_len;
          request_log_cycle[request_log_count] = cycle;
          request_log_count++;
        end
        if (l2_req_write && l2_req_len != 0) begin
          report_error($sformatf("L2 write with l2_req_len %0d", l2_req_len));
        end
        if (!l2_req_write && l2_req_data != 0) begin
          report_error("L2 read with nonzero l2_req_data");
        end
        if (!l2_req_write && l2_req_addr[5:0] == 0) begin
          check_fill(int'(l2_req_id), l2_req_addr[29:6]);
        end
        check_round_robin();
      end
    end

    if (!l2_active) begin
      return;
    end
    if (l2_link_up) begin
      l2_link_seen = 1;
    end
    if (l2_req_credit) begin
      l2_granted++;
    end

    // Take one request out of the buffer
    if (l2_queue_head != l2_queue_tail && cycle - l2_queue_time[l2_queue_head % L2_QUEUE_DEPTH] >= l2_latency) begin
      int slot;
      slot = l2_queue_head % L2_QUEUE_DEPTH;
      if (l2_queue_write[slot]) begin
        l2_memory[l2_queue_address[slot]] = l2_queue_data[slot];
        l2_written[l2_queue_address[slot]] = 1;
        l2_written_since_reset[l2_queue_address[slot]] = 1;
        l2_writes++;
      end else begin
        for (int beat = 0; beat <= int'(l2_queue_length[slot]); beat++) begin
          fill_id_queue[fill_tail % FILL_DEPTH] = l2_queue_id[slot];
          fill_data_queue[fill_tail % FILL_DEPTH] = l2_read(l2_queue_address[slot] + 30'(beat));
          fill_last_queue[fill_tail % FILL_DEPTH] = beat == int'(l2_queue_length[slot]);
          fill_tail++;
        end
        l2_reads++;
      end
      l2_queue_head++;
      l2_credit_pending++;
    end
  endtask

  // While every slice waits with a read, grants go round in slice order from the last one
  task automatic check_round_robin();
    if (robin_left > 0) begin
      if (l2_req_write) begin
        report_error("bench: write request while every slice should wait with a read");
      end else if (l2_req_id != last_read_id + 3'd1) begin
        report_error($sformatf("round robin: read of slice %0d after slice %0d, where slice order gives slice %0d",
                               l2_req_id, last_read_id, last_read_id + 3'd1));
      end
      robin_left--;
      if (robin_left == 0) begin
        $display("[%0d] round robin: reads checked in slice order", cycle);
      end
    end
    if (!l2_req_write) begin
      last_read_id = l2_req_id;
    end
  endtask

  // A read of this slice that the L2 holds or has not finished returning
  function automatic bit read_waiting(logic [2:0] id);
    for (int i = l2_queue_head; i != l2_queue_tail; i++) begin
      if (!l2_queue_write[i % L2_QUEUE_DEPTH] && l2_queue_id[i % L2_QUEUE_DEPTH] == id) begin
        return 1;
      end
    end
    for (int i = fill_head + 1; i != fill_tail; i++) begin
      if (fill_id_queue[i % FILL_DEPTH] == id) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // A read of a slot's header beat starts the fill of that tile, in the model's order for each slice
  task automatic check_fill(int slice, logic [23:0] slot);
    int index;
    logic [27:0] expected;
    index = expected_fill_index[slice];
    expected = index < expected_fill_count[slice] ? expected_fill[slice][index] : '1;
    if (index >= expected_fill_count[slice] || int'(expected[27:24]) != phase) begin
      report_error($sformatf("slice %0d: fill of slot %06x that the model does not make, after %0d fills", slice, slot, index));
    end else if (expected[23:0] != slot) begin
      report_error($sformatf("MISMATCH run %s slice %0d fill %0d: expected slot %06x, got slot %06x", test_name, slice, index,
                             expected[23:0], slot));
    end
    expected_fill_index[slice]++;
  endtask

  // Core-side driver: raster lanes, plane writes, ROP ready, L2 credits and fills, resets

  always @(negedge clk) begin
    if (reset_assert_request) begin
      reset_assert_request = 0;
      assert_core_reset();
    end
    if (l2_release_request) begin
      l2_release_request = 0;
      l2_active = 1;
    end
    if (reset_release_request) begin
      reset_release_request = 0;
      rst_n = 1;
      cycles_since_release = 0;
      link_seen = 0;
    end
    if (rst_n && l2_release_countdown >= 0) begin
      if (l2_release_countdown == 0) begin
        l2_active = 1;
      end
      l2_release_countdown--;
    end

    if (!rst_n) begin
      rast_valid = '0;
      rast_plane_valid = 0;
      rop_ready = '0;
    end else begin
      drive_raster();
      drive_rop();
    end
    drive_l2();
  end

  task automatic assert_core_reset();
    rst_n = 0;
    reset_edges = 0;
    rast_valid = '0;
    rast_plane_valid = 0;
    rop_ready = '0;
    if (!sweeping) begin
      $display("[%0d] core reset: masks received in phase %0d per lane %0d %0d %0d %0d %0d %0d %0d %0d", cycle, phase,
               received[0], received[1], received[2], received[3], received[4], received[5], received[6], received[7]);
    end
    phase++;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_head[lane] = lane_tail[lane];
      lane_taken[lane] = 0;
      accepted[lane] = 0;
      received[lane] = 0;
      rop_stalled[lane] = 0;
      while (expected_index[lane] < expected_count[lane] && int'(expected_mask[lane][expected_index[lane]][25:22]) < phase) begin
        expected_index[lane]++;
      end
      while (expected_fill_index[lane] < expected_fill_count[lane]
             && int'(expected_fill[lane][expected_fill_index[lane]][27:24]) < phase) begin
        expected_fill_index[lane]++;
      end
    end
    plane_head = plane_tail;
    plane_taken = 0;
    planes_done = 0;
    for (int index = 0; index < 4; index++) begin
      accepted_index[index] = 0;
    end
    rop_hold = 0;
    rop_hold_left = 0;

    l2_active = 0;
    l2_link_seen = 0;
    l2_initial_granted = 0;
    l2_credit_pending = 0;
    l2_granted = 0;
    l2_used = 0;
    l2_written_since_reset.delete();
    l2_queue_head = l2_queue_tail;
    fill_head = fill_tail;
    spurious_left = 0;
    trailing = 0;
    l2_release_countdown = -1;
    l2_req_credit = 0;
    l2_fill_valid = 0;
  endtask

  task automatic drive_raster();
    logic [57:0] entry;
    logic [125:0] plane;
    int lane;
    for (int i = 0; i < LANES; i++) begin
      if (lane_taken[i]) begin
        lane_taken[i] = 0;
        rast_valid[i] = 0;
      end
      if (!rast_valid[i] && lane_head[i] != lane_tail[i]) begin
        entry = lane_fifo[i][lane_head[i] % FIFO_DEPTH];
        if (!entry[57] && planes_done >= int'(entry[55:40])) begin
          rast_valid[i] = 1;
          rast_quad[40 * i +: 40] = entry[39:0];
        end
      end
    end

    if (plane_taken) begin
      plane_taken = 0;
      rast_plane_valid = 0;
    end
    if (!rast_plane_valid && plane_head != plane_tail) begin
      plane = plane_fifo[plane_head % PLANE_DEPTH];
      if (accepted_index[plane[105:104]] >= int'(plane[121:106])) begin
        if (!plane[125]) begin
          rast_plane_valid = 1;
          rast_plane_index = plane[105:104];
          rast_plane_data = plane[103:0];
        end else begin
          // Offer the plane write and its quad in one cycle in which both are ready
          lane = int'(plane[124:122]);
          if (!rast_valid[lane] && lane_head[lane] != lane_tail[lane] && rast_ready[lane] && rast_plane_ready) begin
            entry = lane_fifo[lane][lane_head[lane] % FIFO_DEPTH];
            if (entry[57]) begin
              rast_plane_valid = 1;
              rast_plane_index = plane[105:104];
              rast_plane_data = plane[103:0];
              rast_valid[lane] = 1;
              rast_quad[40 * lane +: 40] = entry[39:0];
            end
          end
        end
      end
    end
  endtask

  task automatic drive_rop();
    if (rop_hold) begin
      rop_ready = '0;
      if (rop_hold_left > 0) begin
        rop_hold_left--;
        if (rop_hold_left == 0) begin
          rop_hold = 0;
          $display("[%0d] rop_ready released", cycle);
        end
      end
      return;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      rop_random = step_random(rop_random);
      rop_ready[lane] = int'(rop_random % 100) >= rop_busy_percent;
    end
  endtask

  task automatic drive_l2();
    l2_req_credit = 0;
    l2_fill_valid = 0;
    if (!l2_active) begin
      return;
    end
    if (!l2_initial_granted && l2_link_seen) begin
      l2_initial_granted = 1;
      l2_credit_pending += l2_credits;
    end
    if (l2_credit_pending > 0) begin
      if (credit_gap_percent > 0) begin
        credit_random = step_random(credit_random);
      end
      if (credit_gap_percent == 0 || int'(credit_random % 100) >= credit_gap_percent) begin
        l2_req_credit = 1;
        l2_credit_pending--;
      end
    end
    fill_random = step_random(fill_random);

    // Send the early beat so that the block samples it at early_beat_cycle
    if (early_beat_cycle >= 0 && cycle == early_beat_cycle - 1) begin
      if (fill_head != fill_tail || trailing) begin
        report_error("bench: the fill port is busy at the early beat");
      end
      early_beat_cycle = -1;
      l2_fill_valid = 1;
      l2_fill_id = 3'(early_lane);
      l2_fill_data = early_data;
      return;
    end

    if (trailing) begin
      // The slice's read has ended and it has no other, so it must ignore this beat
      trailing = 0;
      trailing_beats++;
      l2_fill_valid = 1;
      l2_fill_id = trailing_id;
      l2_fill_data = ~{8{fill_random}};
    end else if (fill_head != fill_tail) begin
      if (int'(fill_random % 100) >= fill_gap_percent) begin
        l2_fill_valid = 1;
        l2_fill_id = fill_id_queue[fill_head % FILL_DEPTH];
        l2_fill_data = fill_data_queue[fill_head % FILL_DEPTH];
        if (fill_last_queue[fill_head % FILL_DEPTH] && trailing_percent > 0) begin
          trailing_random = step_random(trailing_random);
          trailing = int'(trailing_random % 100) < trailing_percent && !read_waiting(l2_fill_id);
          trailing_id = l2_fill_id;
        end
        fill_head++;
      end
    end else if (spurious_left > 0) begin
      l2_fill_valid = 1;
      l2_fill_id = 3'(spurious_lane);
      l2_fill_data = {8{fill_random}};
      spurious_left--;
    end
  endtask

  // Ring master

  always @(posedge ring_clk) begin
    int slot;
    ring_cycle++;
    if (trace) begin
      if (ring_in_valid) begin
        $display("[%0d] ring %0d in : resp %b write %b hop %0d addr %03x data %08x status %0d rst %b", cycle, ring_cycle,
                 ring_in_resp, ring_in_write, ring_in_hop, ring_in_addr, ring_in_data, ring_in_status, ring_rst_n);
      end
      if (ring_out_valid) begin
        $display("[%0d] ring %0d out: resp %b write %b hop %0d addr %03x data %08x status %0d rst %b", cycle, ring_cycle,
                 ring_out_resp, ring_out_write, ring_out_hop, ring_out_addr, ring_out_data, ring_out_status, ring_rst_n);
      end
    end
    slot = ring_cycle % 4;
    if (!ring_rst_n || ring_release_edge != 0) begin
      ring_reset_edges++;
      if (ring_reset_edges >= 2 && ring_out_valid) begin
        report_error("ring_out_valid during the ring reset or the cycle after it");
      end
      forward_expected[slot] = 0;
    end else begin
      ring_reset_edges = 0;
      if (forward_expected[slot]) begin
        forward_expected[slot] = 0;
        if (!ring_out_valid || {ring_out_resp, ring_out_write, ring_out_hop, ring_out_addr, ring_out_data, ring_out_status} != forward_packet[slot]) begin
          report_error($sformatf("ring packet not forwarded one cycle later: expected %013x, got valid %b packet %013x", forward_packet[slot],
                                 ring_out_valid, {ring_out_resp, ring_out_write, ring_out_hop, ring_out_addr, ring_out_data, ring_out_status}));
        end
      end else if (ring_out_valid) begin
        ring_response();
      end
      // Count only cycles in which no state change or core reset can hold the access
      if (ring_waiting && rst_n && rast_plane_ready) begin
        ring_wait_cycles++;
        if (ring_wait_cycles == 200) begin
          report_error($sformatf("no ring response to the access of %03x within 200 idle ring cycles", current_address));
          abort_ring_operation(0);
        end
      end
    end
  end

  task automatic ring_response();
    int match;
    logic [31:0] expected;
    match = -1;
    if (!ring_out_resp || ring_out_hop != 0) begin
      report_error($sformatf("unexpected ring packet: resp %b hop %0d addr %03x", ring_out_resp, ring_out_hop, ring_out_addr));
      return;
    end
    for (int i = 0; i < 2; i++) begin
      if (pending_valid[i] && pending_write[i] == ring_out_write && pending_address[i] == ring_out_addr) begin
        match = i;
      end
    end
    if (match < 0) begin
      report_error($sformatf("unexpected ring response: write %b addr %03x data %08x status %0d", ring_out_write, ring_out_addr, ring_out_data, ring_out_status));
      return;
    end
    pending_valid[match] = 0;
    pending_count--;
    current_result = int'(ring_out_status);
    ring_last_data = ring_out_data;

    if (int'(ring_out_status) != pending_status[match] && !(pending_any[match] && int'(ring_out_status) == STATUS_RESET)) begin
      report_error($sformatf("ring %s of %03x: expected status %0d, got %0d", ring_out_write ? "write" : "read", ring_out_addr,
                             pending_status[match], ring_out_status));
    end

    if (current_kind == KIND_POLL && !ring_out_write) begin
      if (ring_out_status == 0 && ring_out_data[0]) begin
        poll_resend = 1;
      end else if (ring_out_data != pending_data[match]) begin
        report_error($sformatf("STATUS after the command: expected %08x, got %08x", pending_data[match], ring_out_data));
      end
    end else if (!(current_kind == KIND_READ && (current_flags & READ_ANY_DATA) != 0)) begin
      expected = ring_out_write || ring_out_status == 0 ? pending_data[match] : 32'h0;
      if (ring_out_data != expected) begin
        report_error($sformatf("ring %s of %03x with status %0d: expected data %08x, got %08x", ring_out_write ? "write" : "read",
                               ring_out_addr, ring_out_status, expected, ring_out_data));
      end
    end

    if (pending_count == 0 && !poll_resend && !busy_second && forward_left == 0) begin
      complete_ring_operation(current_result);
    end
  endtask

  task automatic complete_ring_operation(int status);
    ring_waiting = 0;
    ring_last_status = status;
    if (current_kind == KIND_WRITE && (current_flags & WRITE_ANY_STATUS) != 0) begin
      last_uncertain_status = status;
    end
    ring_done++;
  endtask

  always @(negedge ring_clk) begin
    ring_in_valid = 0;
    if (ring_reset_request) begin
      ring_reset_request = 0;
      ring_rst_n = 0;
      ring_reset_left = ring_reset_cycles;
      ring_reset_busy = 1;
      abort_ring_operation(1);
    end else if (!ring_rst_n) begin
      ring_reset_left--;
      if (ring_reset_left <= 0) begin
        ring_rst_n = 1;
        ring_release_edge = 2;
        if (ring_reset_dropped) begin
          // This request arrives in the first ring cycle after the release, so the node must drop it.
          send_packet(0, 1, 4'd0, ADDRESS_DROPPED, ring_reset_data, 2'd0);
        end
      end
    end else if (ring_release_edge == 2) begin
      ring_release_edge = 1;
      if (ring_reset_dropped) begin
        // Send it again in the second cycle, which the node must drop as well.
        send_packet(0, 1, 4'd0, ADDRESS_DROPPED, ring_reset_data, 2'd0);
        ring_reset_dropped = 0;
      end
    end else if (ring_release_edge == 1) begin
      ring_release_edge = 0;
      ring_reset_busy = 0;
      ring_hold = 0;
      ring_step();
    end else begin
      ring_step();
    end
  end

  task automatic send_packet(logic resp, logic write, logic [3:0] hop, logic [11:0] address, logic [31:0] data, logic [1:0] status);
    ring_in_valid = 1;
    ring_sent_time = $realtime;
    ring_in_resp = resp;
    ring_in_write = write;
    ring_in_hop = hop;
    ring_in_addr = address;
    ring_in_data = data;
    ring_in_status = status;
  endtask

  task automatic abort_ring_operation(bit in_reset);
    forward_left = 0;
    busy_second = 0;
    poll_resend = 0;
    for (int i = 0; i < 4; i++) begin
      forward_expected[i] = 0;
    end
    if (ring_waiting) begin
      if (!in_reset) begin
        $display("[%0d] access of %03x abandoned", cycle, current_address);
      end else if ((current_flags & WRITE_MAY_LOSE) != 0 && current_kind == KIND_WRITE) begin
        $display("[%0d] ring reset: response to the write of %03x lost", cycle, current_address);
      end else begin
        report_error($sformatf("ring reset cut off the access of %03x", current_address));
      end
      for (int i = 0; i < 2; i++) begin
        pending_valid[i] = 0;
      end
      pending_count = 0;
      complete_ring_operation(STATUS_LOST);
    end
  endtask

  task automatic expect_response(int i, logic write, logic [11:0] address, logic [31:0] data, int status, bit any);
    pending_valid[i] = 1;
    pending_write[i] = write;
    pending_address[i] = address;
    pending_data[i] = data;
    pending_status[i] = status;
    pending_any[i] = any;
    pending_count++;
  endtask

  task automatic ring_step();
    int slot;
    int op;
    logic [51:0] packet;
    logic [31:0] expected;
    if (forward_left > 0) begin
      ring_random = step_random(ring_random);
      packet[51] = ring_random[0];
      packet[50] = ring_random[1];
      packet[49:46] = packet[51] ? ring_random[5:2] : 4'(1 + int'(ring_random[5:2]) % 15);
      packet[45:34] = ring_random[17:6];
      ring_random = step_random(ring_random);
      packet[33:2] = ring_random;
      packet[1:0] = packet[51] ? ring_random[9:8] : 2'd0;
      send_packet(packet[51], packet[50], packet[49:46], packet[45:34], packet[33:2], packet[1:0]);
      if (!packet[51]) begin
        packet[49:46] = packet[49:46] - 4'd1;
      end
      slot = (ring_cycle + 2) % 4;
      forward_expected[slot] = 1;
      forward_packet[slot] = packet;
      forward_left--;
      if (forward_left == 0 && pending_count == 0) begin
        complete_ring_operation(current_result);
      end
      return;
    end
    if (busy_second) begin
      busy_second = 0;
      send_packet(0, 1, 4'd0, busy_address, busy_data, 2'd0);
      return;
    end
    if (poll_resend) begin
      poll_resend = 0;
      expect_response(0, 0, ADDRESS_STATUS, current_expect, STATUS_OK, 0);
      send_packet(0, 0, 4'd0, ADDRESS_STATUS, 32'h0, 2'd0);
      return;
    end
    if (ring_waiting || ring_hold || ring_op_head == ring_op_tail) begin
      return;
    end

    // Start the next access
    op = ring_op_head % RING_QUEUE_DEPTH;
    ring_op_head++;
    ring_operations++;
    ring_waiting = 1;
    ring_wait_cycles = 0;
    current_kind = ring_op_kind[op];
    current_flags = ring_op_flags[op];
    current_address = ring_op_address[op];
    current_result = STATUS_OK;
    case (current_kind)
      KIND_WRITE: begin
        expect_response(0, 1, current_address, ring_op_data[op], ring_op_status[op], (current_flags & WRITE_ANY_STATUS) != 0);
        send_packet(0, 1, 4'd0, current_address, ring_op_data[op], 2'd0);
      end
      KIND_READ: begin
        expected = ring_op_data[op];
        if ((current_flags & READ_CONSISTENT) != 0 && last_uncertain_status == STATUS_OK) begin
          expected = ring_op_alternate[op];
        end
        expect_response(0, 0, current_address, expected, ring_op_status[op], (current_flags & READ_ANY_STATUS) != 0);
        send_packet(0, 0, 4'd0, current_address, 32'h0, 2'd0);
      end
      KIND_POLL: begin
        current_expect = ring_op_data[op];
        expect_response(0, 0, ADDRESS_STATUS, current_expect, STATUS_OK, 0);
        send_packet(0, 0, 4'd0, ADDRESS_STATUS, 32'h0, 2'd0);
      end
      KIND_BUSY: begin
        expect_response(0, 0, current_address, ring_op_data[op], STATUS_OK, 0);
        expect_response(1, 1, ring_op_address2[op], ring_op_data2[op], STATUS_BUSY, 0);
        send_packet(0, 0, 4'd0, current_address, 32'h0, 2'd0);
        busy_second = 1;
        busy_address = ring_op_address2[op];
        busy_data = ring_op_data2[op];
      end
      default: begin
        expect_response(0, 0, current_address, ring_op_data[op], STATUS_OK, 0);
        send_packet(0, 0, 4'd0, current_address, 32'h0, 2'd0);
        forward_left = ring_op_count[op];
      end
    endcase
  endtask

  // Case program

  int pc;

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit lanes_sent();
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_head[lane] != lane_tail[lane] || rast_valid[lane]) begin
        return 0;
      end
    end
    return plane_head == plane_tail && !rast_plane_valid;
  endfunction

  function automatic bit lanes_answered();
    for (int lane = 0; lane < LANES; lane++) begin
      if (received[lane] != accepted[lane]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic bit ring_idle();
    return ring_op_head == ring_op_tail && !ring_waiting && !ring_reset_busy;
  endfunction

  function automatic bit l2_idle();
    return l2_queue_head == l2_queue_tail && fill_head == fill_tail && l2_credit_pending == 0 && spurious_left == 0;
  endfunction

  task automatic barrier();
    int stable;
    while (!lanes_sent() || !ring_idle()) begin
      @(negedge clk);
    end
    stable = 0;
    while (stable < 2) begin
      @(negedge clk);
      stable = rast_plane_ready ? stable + 1 : 0;
    end
  endtask

  task automatic wait_idle();
    barrier();
    while (!lanes_answered() || !l2_idle() || !lanes_sent() || !ring_idle()) begin
      @(negedge clk);
    end
  endtask

  task automatic push_quad(int lane, logic [39:0] word, bit tag, bit with_plane);
    while (lane_tail[lane] - lane_head[lane] >= FIFO_DEPTH) begin
      @(negedge clk);
    end
    lane_fifo[lane][lane_tail[lane] % FIFO_DEPTH] = {with_plane, tag, 16'(planes_pushed), word};
    lane_tail[lane]++;
    if (tag) begin
      tagged_quads[lane]++;
    end
    pushed_index[word[37:36]]++;
  endtask

  task automatic push_plane(logic [1:0] index, logic [103:0] data, bit with_quad, int lane);
    while (plane_tail - plane_head >= PLANE_DEPTH) begin
      @(negedge clk);
    end
    plane_fifo[plane_tail % PLANE_DEPTH] = {with_quad, 3'(lane), 16'(pushed_index[index]), index, data};
    plane_tail++;
    planes_pushed++;
  endtask

  function automatic int ring_enqueue(int kind, logic [7:0] flags, logic [11:0] address, logic [31:0] data,
                                      logic [31:0] alternate, int status, int count, logic [11:0] address2, logic [31:0] data2);
    int slot;
    slot = ring_op_tail % RING_QUEUE_DEPTH;
    ring_op_kind[slot] = kind;
    ring_op_flags[slot] = flags;
    ring_op_address[slot] = address;
    ring_op_data[slot] = data;
    ring_op_alternate[slot] = alternate;
    ring_op_status[slot] = status;
    ring_op_count[slot] = count;
    ring_op_address2[slot] = address2;
    ring_op_data2[slot] = data2;
    ring_op_tail++;
    return ring_op_tail;
  endfunction

  task automatic wait_ring(int ticket);
    while (ring_done < ticket) begin
      @(negedge clk);
    end
  endtask

  task automatic make_room_in_ring_queue();
    while (ring_op_tail - ring_op_head >= RING_QUEUE_DEPTH) begin
      @(negedge clk);
    end
  endtask

  // Issue a ring access and return its ticket, or 0 when the caller must not wait
  task automatic issue_ring_access(logic [191:0] entry, output int ticket, output bit blocking);
    logic [7:0] flags;
    flags = entry[183:176];
    make_room_in_ring_queue();
    blocking = 0;
    case (entry[191:184])
      OP_RING_WRITE: begin
        if ((flags & WRITE_STATE) != 0 && (flags & WRITE_NO_BARRIER) == 0) begin
          barrier();
        end
        ticket = ring_enqueue(KIND_WRITE, flags, entry[171:160], entry[159:128], '0, int'(entry[1:0]), 0, '0, '0);
        blocking = (flags & WRITE_NO_WAIT) == 0;
      end
      OP_RING_READ: begin
        ticket = ring_enqueue(KIND_READ, flags, entry[171:160], entry[159:128], entry[95:64], int'(entry[1:0]), 0, '0, '0);
        blocking = (flags & READ_WAIT) != 0;
      end
      default: begin
        ticket = 0;
      end
    endcase
  endtask

  task automatic finish_ring_write(logic [191:0] entry, int ticket);
    logic [7:0] flags;
    int waited;
    flags = entry[183:176];
    if ((flags & WRITE_STATE) != 0 && (flags & WRITE_ON_RESPONSE) == 0) begin
      // Release the quads that follow once the drain has begun, so the first one is offered in the first ready cycle
      waited = 0;
      while (rast_plane_ready) begin
        @(negedge clk);
        waited++;
        if (ring_done >= ticket && rast_plane_ready) begin
          if (ring_last_status == STATUS_OK) begin
            report_error($sformatf("state change write of %03x answered without rast_plane_ready falling", entry[171:160]));
          end
          return;
        end
        if (waited == 20000) begin
          report_error($sformatf("rast_plane_ready did not fall after the write of %03x", entry[171:160]));
          return;
        end
      end
    end else begin
      wait_ring(ticket);
    end
  endtask

  task automatic ring_access(logic [191:0] entry);
    int ticket;
    bit blocking;
    issue_ring_access(entry, ticket, blocking);
    if (!blocking) begin
      return;
    end
    if (entry[191:184] == OP_RING_WRITE) begin
      finish_ring_write(entry, ticket);
    end else begin
      wait_ring(ticket);
    end
  endtask

  task automatic core_reset_assert(int delay);
    wait_cycles(delay);
    reset_assert_request = 1;
    while (rst_n) begin
      @(negedge clk);
    end
    planes_pushed = 0;
    for (int index = 0; index < 4; index++) begin
      pushed_index[index] = 0;
    end
  endtask

  task automatic core_reset_release(int offset);
    logic [191:0] entry;
    // Queue the quads that follow, so they are offered in the first cycle after the reset
    entry = program_memory[pc];
    while (entry[191:184] == OP_QUAD) begin
      push_quad(int'(entry[178:176]), entry[39:0], entry[160], 0);
      pc++;
      entry = program_memory[pc];
    end
    if (offset < 0) begin
      l2_release_request = 1;
      wait_cycles(-offset);
    end else begin
      l2_release_countdown = offset;
    end
    reset_release_request = 1;
    while (!rst_n) begin
      @(negedge clk);
    end
    $display("[%0d] core reset released, L2 reset released %0d cycles %s", cycle, offset < 0 ? -offset : offset, offset < 0 ? "before" : "after");
  endtask

  task automatic ring_reset(logic [191:0] entry);
    logic [191:0] next;
    int ticket;
    bit blocking;
    wait_cycles(int'(entry[159:128]));
    while (ring_op_head != ring_op_tail || (ring_waiting && (current_flags & WRITE_MAY_LOSE) == 0)) begin
      @(negedge clk);
    end
    // Hold the access that follows until the node takes packets again, then send it in that very cycle
    ring_hold = 1;
    next = program_memory[pc];
    blocking = 0;
    ticket = 0;
    if (next[191:184] == OP_RING_WRITE || next[191:184] == OP_RING_READ) begin
      pc++;
      issue_ring_access(next, ticket, blocking);
    end
    ring_reset_cycles = int'(entry[175:160]);
    ring_reset_dropped = entry[176];
    ring_reset_data = entry[31:0];
    ring_reset_request = 1;
    $display("[%0d] ring reset for %0d ring cycles", cycle, ring_reset_cycles);
    while (ring_reset_request || ring_reset_busy) begin
      @(negedge clk);
    end
    $display("[%0d] ring reset released", cycle);
    if (blocking) begin
      if (next[191:184] == OP_RING_WRITE) begin
        finish_ring_write(next, ticket);
      end else begin
        wait_ring(ticket);
      end
    end
  endtask

  task automatic measure(int skip, int window);
    int start;
    int first;
    int count;
    real rate;
    start = accepted_total;
    while (accepted_total - start < skip) begin
      @(negedge clk);
    end
    first = accepted_total;
    wait_cycles(window);
    count = accepted_total - first;
    rate = 16.0 * count / window;
    $display("[%0d] %0d quads accepted in %0d cycles", cycle, count, window);
    $display("FIGURE hit_samples_per_cycle %0.2f", rate);
  endtask

  task automatic spurious_fill(int lane, int count);
    while (lane_head[lane] != lane_tail[lane] || rast_valid[lane] || received[lane] != accepted[lane]) begin
      @(negedge clk);
    end
    spurious_lane = lane;
    spurious_left = count;
    while (spurious_left > 0) begin
      @(negedge clk);
    end
  endtask

  task automatic load_case();
    string prefix;
    logic [31:0] word;
    logic [287:0] entry;
    int lane;
    int count;
    prefix = {"tests/cases/", test_name};
    $readmemh({prefix, "_program.hex"}, program_memory);
    $readmemh({prefix, "_masks.hex"}, mask_memory);
    $readmemh({prefix, "_fills.hex"}, fill_memory);
    $readmemh({prefix, "_l2_initial.hex"}, initial_image);
    $readmemh({prefix, "_l2_final.hex"}, final_image);

    if (program_memory[0][191:184] != OP_CONFIG) begin
      report_error($sformatf("%s_program.hex does not start with its settings", prefix));
      finish_run();
    end
    l2_credits = int'(program_memory[0][175:160]);
    max_cycles = int'(program_memory[0][159:128]);
    l2_latency = int'(program_memory[0][15:0]);
    rop_busy_percent = int'(program_memory[0][23:16]);
    fill_gap_percent = int'(program_memory[0][31:24]);
    l2_reset_offset = int'($signed(program_memory[0][47:32]));
    void'($value$plusargs("l2_credits=%d", l2_credits));
    void'($value$plusargs("l2_latency=%d", l2_latency));
    void'($value$plusargs("rop_busy=%d", rop_busy_percent));

    count = 0;
    for (int i = 0; i < MASK_DEPTH; i++) begin
      word = mask_memory[i];
      if (word == 32'hFFFFFFFF) begin
        break;
      end
      lane = int'(word[26:24]);
      expected_mask[lane][expected_count[lane]] = {word[31:28], word[21:0]};
      expected_count[lane]++;
      count++;
    end

    for (int i = 0; i < FILL_RECORDS; i++) begin
      word = fill_memory[i];
      if (word == 32'hFFFFFFFF) begin
        break;
      end
      lane = int'(word[26:24]);
      expected_fill[lane][expected_fill_count[lane]] = {word[31:28], word[23:0]};
      expected_fill_count[lane]++;
    end

    for (int i = 0; i < IMAGE_DEPTH; i++) begin
      entry = initial_image[i];
      if (entry[287:286] == 2'd3) begin
        break;
      end
      l2_memory[entry[285:256]] = entry[255:0];
    end
    $display("run %s: %0d masks to check, L2 credits %0d, L2 latency %0d, rop busy %0d%%, fill gaps %0d%%, seed %0d",
             test_name, count, l2_credits, l2_latency, rop_busy_percent, fill_gap_percent, seed);
  endtask

  // Settings of a directed test run on its own, without case files
  task automatic directed_settings();
    l2_credits = 8;
    max_cycles = DIRECTED_CYCLE_LIMIT;
    l2_latency = 4;
    rop_busy_percent = 0;
    fill_gap_percent = 0;
    l2_reset_offset = 0;
    program_memory[1] = {OP_END, 184'd0};
    final_image[0] = {2'd3, 286'd0};
    then_name = test_name;
    $display("run %s: directed, L2 credits %0d, L2 latency %0d, seed %0d", test_name, l2_credits, l2_latency, seed);
  endtask

  task automatic check_image();
    bit excluded [logic [23:0]];
    logic [255:0] expected [logic [29:0]];
    logic [287:0] entry;
    logic [255:0] actual;
    int compared;
    int mismatches;
    compared = 0;
    mismatches = 0;
    for (int i = 0; i < IMAGE_DEPTH; i++) begin
      entry = final_image[i];
      if (entry[287:286] == 2'd3) begin
        break;
      end
      if (entry[287:286] == 2'd1) begin
        excluded[entry[285:262]] = 1;
      end else begin
        expected[entry[285:256]] = entry[255:0];
      end
    end
    foreach (expected[address]) begin
      actual = l2_read(address);
      compared++;
      if (actual != expected[address]) begin
        mismatches++;
        report_error($sformatf("MISMATCH run %s L2 beat %08x (slot %06x beat %0d): expected %064x, got %064x", test_name,
                               address, address[29:6], address[5:0], expected[address], actual));
      end
    end
    foreach (l2_written_since_reset[address]) begin
      if (excluded.exists(address[29:6])) begin
        mismatches++;
        report_error($sformatf("L2 write to beat %08x after the last core reset, in slot %06x that was in use before it", address, address[29:6]));
      end
    end
    foreach (l2_written[address]) begin
      if (!excluded.exists(address[29:6]) && !expected.exists(address)) begin
        mismatches++;
        report_error($sformatf("L2 write to beat %08x (slot %06x beat %0d), which the model never writes", address, address[29:6], address[5:0]));
      end
    end
    $display("[%0d] L2 image: %0d beats compared, %0d slots excluded, %0d mismatches", cycle, compared, excluded.num(), mismatches);
  endtask

  // Hold every lane's hit latency to the specification's pipeline and limit, and report the worst lane
  task automatic report_hit_latency();
    int worst;
    int pipeline;
    bit any;
    string line;
    worst = -1;
    any = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (tagged_quads[lane] > 0) begin
        any = 1;
      end
    end
    if (!any) begin
      return;
    end
    line = "";
    for (int lane = 0; lane < LANES; lane++) begin
      line = {line, $sformatf(" %0d", hit_latency[lane])};
      pipeline = lane < FIRST_REPEATED_LANE ? HIT_LATENCY_NEAR : HIT_LATENCY_REPEATED;
      if (hit_latency[lane] < 0) begin
        report_error($sformatf("lane %0d: no hit latency measured", lane));
      end else if (hit_latency[lane] > HIT_LATENCY_LIMIT) begin
        report_error($sformatf("lane %0d: hit latency %0d cycles over the limit of %0d", lane, hit_latency[lane], HIT_LATENCY_LIMIT));
      end else if (hit_latency[lane] != pipeline) begin
        report_error($sformatf("lane %0d: hit latency %0d cycles, where the specification's pipeline gives %0d", lane,
                               hit_latency[lane], pipeline));
      end
      if (hit_latency[lane] > worst) begin
        worst = hit_latency[lane];
      end
    end
    $display("[%0d] hit latency per lane 0 to 7:%s cycles", cycle, line);
    $display("FIGURE hit_latency_cycles %0d", worst);
  endtask

  // Evict choice cases

  // These run on slice 0 after the encodings program, at a base that no
  // program uses. Every plane is flat, so a sample stores its plane's z0 in
  // D24 whatever its offsets.
  localparam int CHOICE_TILES = 8;
  localparam logic [23:0] CHOICE_BASE = 24'h600000;
  localparam logic [7:0] CHOICE_TILE_X = 8'd40;
  localparam logic [7:0] CHOICE_TILE_Y = 8'd60;
  localparam logic [31:0] UNIFORM_OFFSETS = 32'h622AE6AE;

  logic [31:0] choice_samples [CHOICE_TILES][16][16];
  bit choice_filled [CHOICE_TILES];
  bit choice_recorded [CHOICE_TILES];
  bit choice_broken [CHOICE_TILES];
  logic [103:0] choice_plane [CHOICE_TILES];
  logic [15:0] choice_fit_mask [CHOICE_TILES];
  logic [103:0] choice_plane_table [4];
  int choice_sequence;
  logic [255:0] choice_beats [33];
  int choice_beat_count;

  function automatic logic [31:0] flat_d24(logic [103:0] plane);
    logic signed [39:0] z;
    z = plane[39:0];
    if (z < 0) begin
      return 32'd0;
    end
    if (z[38:32] != 0) begin
      return 32'h00FFFFFF;
    end
    return {8'd0, z[31:8]};
  endfunction

  function automatic logic [15:0] choice_tile_address(int tile);
    return {CHOICE_TILE_Y, CHOICE_TILE_X + 8'(tile)};
  endfunction

  function automatic logic [23:0] choice_slot(int tile);
    return CHOICE_BASE + 24'(choice_tile_address(tile));
  endfunction

  task automatic choice_write(logic [11:0] address, logic [31:0] data);
    ring_access({OP_RING_WRITE, WRITE_STATE, 4'd0, address, data, 128'd0});
  endtask

  task automatic choice_plane_write(logic [1:0] index, logic [23:0] depth);
    logic [103:0] plane;
    plane = {64'd0, 8'd0, depth, 8'd0};
    choice_plane_table[index] = plane;
    push_plane(index, plane, 0, 0);
  endtask

  // Send one quad of a case tile with the function always and writes on
  task automatic choice_quad(int tile, int w, logic [15:0] coverage, logic [1:0] index);
    logic [9:0] qx;
    logic [9:0] qy;
    logic [103:0] plane;

    // Expect a fill at the tile's first quad
    if (!choice_filled[tile]) begin
      choice_filled[tile] = 1;
      expected_fill[0][expected_fill_count[0]] = {4'(phase), choice_slot(tile)};
      expected_fill_count[0]++;
    end

    // Expect every covered sample to pass
    expected_mask[0][expected_count[0]] = {4'(phase), 6'(choice_sequence), coverage};
    expected_count[0]++;
    choice_sequence++;

    // Store the covered samples
    plane = choice_plane_table[index];
    for (int k = 0; k < 16; k++) begin
      if (coverage[k]) begin
        choice_samples[tile][w][k] = flat_d24(plane);
      end
    end

    // Follow the plane-fit rules
    if (!choice_broken[tile]) begin
      if (!choice_recorded[tile]) begin
        choice_recorded[tile] = 1;
        choice_plane[tile] = plane;
      end
      if (choice_plane[tile] != plane) begin
        choice_broken[tile] = 1;
        choice_fit_mask[tile] = '0;
      end else if (coverage == 16'hFFFF) begin
        choice_fit_mask[tile][w] = 1'b1;
      end
    end

    qx = {CHOICE_TILE_X + 8'(tile), 2'(w % 4)};
    qy = {CHOICE_TILE_Y, 2'(w / 4)};
    push_quad(0, {2'b00, index, coverage, qy, qx}, 0, 0);
  endtask

  // Build the beats that the evict of a case tile must write
  task automatic choice_expected_beats(int tile);
    logic [31:0] base;
    logic signed [32:0] delta;
    bit fits;
    for (int i = 0; i < 33; i++) begin
      choice_beats[i] = '0;
    end

    // Choose plane for a tile that one plane wrote entirely under the uniform pattern
    if (choice_fit_mask[tile] == 16'hFFFF && !choice_broken[tile]) begin
      choice_beats[0][1:0] = 2'd2;
      choice_beats[0][79:40] = choice_plane[tile][39:0];
      choice_beats[0][111:80] = choice_plane[tile][71:40];
      choice_beats[0][143:112] = choice_plane[tile][103:72];
      choice_beats[0][175:144] = UNIFORM_OFFSETS;
      choice_beat_count = 1;
      return;
    end

    // Choose base-delta when every sample lies within 16 bits of the base
    base = choice_samples[tile][0][0];
    fits = 1;
    for (int w = 0; w < 16; w++) begin
      for (int k = 0; k < 16; k++) begin
        delta = $signed({1'b0, choice_samples[tile][w][k]}) - $signed({1'b0, base});
        if (delta < -33'sd32768 || delta > 33'sd32767) begin
          fits = 0;
        end
        choice_beats[1 + w][16 * k +: 16] = delta[15:0];
      end
    end
    if (fits) begin
      choice_beats[0][1:0] = 2'd1;
      choice_beats[0][63:32] = base;
      choice_beat_count = 17;
      return;
    end

    // Fall back to raw
    choice_beats[0] = '0;
    for (int w = 0; w < 16; w++) begin
      for (int k = 0; k < 16; k++) begin
        choice_beats[1 + 2 * w + k / 8][32 * (k % 8) +: 32] = choice_samples[tile][w][k];
      end
    end
    choice_beat_count = 33;
  endtask

  task automatic check_arrivals();
    for (int lane = 0; lane < LANES; lane++) begin
      if (expected_index[lane] != expected_count[lane]) begin
        report_error($sformatf("lane %0d: %0d masks never arrived", lane, expected_count[lane] - expected_index[lane]));
      end
      if (expected_fill_index[lane] != expected_fill_count[lane]) begin
        report_error($sformatf("slice %0d: %0d fills of the model never happened", lane, expected_fill_count[lane] - expected_fill_index[lane]));
      end
    end
  endtask

  // Evicts that turn on one quad or one sample
  task automatic evict_choice_cases();
    logic [29:0] address;
    logic [255:0] actual;
    int outlier_quad [6] = '{5, 12, 0, 3, 15, 9};
    int outlier_sample [6] = '{6, 14, 1, 10, 15, 3};

    $display("[%0d] evict choice cases on slice 0 at base %06x", cycle, CHOICE_BASE);
    for (int tile = 0; tile < CHOICE_TILES; tile++) begin
      choice_filled[tile] = 0;
      choice_recorded[tile] = 0;
      choice_broken[tile] = 0;
      choice_fit_mask[tile] = '0;
      for (int w = 0; w < 16; w++) begin
        for (int k = 0; k < 16; k++) begin
          choice_samples[tile][w][k] = '0;
        end
      end
      for (int beat = 0; beat < 64; beat++) begin
        if (l2_memory.exists({choice_slot(tile), 6'd0} + 30'(beat))) begin
          report_error($sformatf("bench: slot %06x of the evict choice cases is in use", choice_slot(tile)));
        end
      end
    end

    // Make pattern 0 uniform and active, write every covered sample, start at a fresh base
    for (int pixel = 0; pixel < 4; pixel++) begin
      choice_write(ADDRESS_PATTERN + 12'(pixel), UNIFORM_OFFSETS);
    end
    choice_write(ADDRESS_CTRL, 32'h0000000F);
    choice_write(ADDRESS_BASE, 32'(CHOICE_BASE));
    choice_sequence = accepted[0];

    // Write one tile with one plane, short of one sample in quad 2
    $display("[%0d] tile %04x: one plane, quad 2 one sample short", cycle, choice_tile_address(0));
    choice_plane_write(2'd0, 24'h007000);
    for (int w = 0; w < 16; w++) begin
      choice_quad(0, w, w == 2 ? 16'h7FFF : 16'hFFFF, 2'd0);
    end

    // Place a delta of +32767 whose lower 15 bits borrow from the base's
    $display("[%0d] tile %04x: delta +32767 with a borrow", cycle, choice_tile_address(1));
    choice_plane_write(2'd1, 24'h00EFFF);
    choice_quad(1, 0, 16'hFFFF, 2'd0);
    choice_quad(1, 9, 16'h0040, 2'd1);

    // Place single samples 36864 above the base, also with a borrow, at several positions
    choice_plane_write(2'd2, 24'h010000);
    for (int tile = 2; tile < CHOICE_TILES; tile++) begin
      $display("[%0d] tile %04x: quad %0d sample %0d out of the delta range", cycle, choice_tile_address(tile),
               outlier_quad[tile - 2], outlier_sample[tile - 2]);
      choice_quad(tile, 0, 16'hFFFF, 2'd0);
      choice_quad(tile, outlier_quad[tile - 2], 16'(1) << outlier_sample[tile - 2], 2'd2);
    end

    // Flush and wait for the evicts
    choice_write(ADDRESS_COMMAND, 32'h00000001);
    make_room_in_ring_queue();
    wait_ring(ring_enqueue(KIND_POLL, '0, ADDRESS_STATUS, 32'h00000002, '0, STATUS_OK, 0, '0, '0));
    wait_idle();
    check_arrivals();

    // Compare every beat of each evict
    for (int tile = 0; tile < CHOICE_TILES; tile++) begin
      choice_expected_beats(tile);
      address = {choice_slot(tile), 6'd0};
      actual = l2_read(address);
      $display("[%0d] tile %04x: encoding %0d written, %0d expected", cycle, choice_tile_address(tile), actual[1:0],
               choice_beats[0][1:0]);
      for (int beat = 0; beat < choice_beat_count; beat++) begin
        actual = l2_read(address + 30'(beat));
        if (actual != choice_beats[beat]) begin
          report_error($sformatf("MISMATCH run %s evict of tile %04x beat %0d: expected %064x, got %064x", test_name,
                                 choice_tile_address(tile), beat, choice_beats[beat], actual));
        end
      end
    end
  endtask

  // Ring writes across a core reset

  localparam int SWEEP_REGISTERS = 3;
  localparam int SWEEP_COMMAND = 2;
  localparam int SWEEP_PLAN_DEPTH = 320;
  localparam int SWEEP_STRETCHES = 23;
  localparam int SWEEP_FIRST_LENGTH = 8;

  // Plan single resets, then pairs. Gaps of 23 to 38 cycles make the second reset fall as the core arms again
  // after the first.
  int sweep_length [SWEEP_STRETCHES] = '{8, 8, 8, 8, 13, 13, 27, 27, 27, 68, 68, 68, 68,
                                         8, 8, 8, 8, 8, 8, 8, 8, 8, 8};
  int sweep_gap [SWEEP_STRETCHES] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
                                      10, 31, 31, 60, 23, 26, 29, 32, 35, 38};
  bit sweep_after_rise [SWEEP_STRETCHES] = '{0, 0, 1, 1, 0, 1, 0, 1, 1, 0, 1, 1, 1,
                                             0, 0, 1, 0, 0, 0, 0, 0, 0, 0};
  real sweep_from [SWEEP_STRETCHES] = '{-40.0, -2.0, 6.75, 24.0, -2.0, 7.0, -2.0, -3.0, 7.5, -2.0, -3.0, 7.5, 25.0,
                                        -3.0, -3.0, 25.0, -3.0, 10.0, 10.0, 10.0, 10.0, 10.0, 10.0};
  real sweep_to [SWEEP_STRETCHES] = '{-5.0, 14.0, 22.0, 60.0, 19.0, 22.0, 12.0, 6.0, 22.0, 12.0, 6.0, 22.0, 60.0,
                                      21.0, 24.0, 60.0, 21.0, 12.0, 12.0, 12.0, 12.0, 12.0, 12.0};
  real sweep_step [SWEEP_STRETCHES] = '{7.0, 0.25, 1.5, 3.0, 1.0, 1.5, 1.5, 1.5, 2.5, 1.5, 1.5, 2.5, 5.0,
                                        6.0, 3.0, 7.0, 8.0, 0.25, 0.25, 0.25, 0.25, 0.25, 0.25};
  logic [11:0] sweep_address [SWEEP_REGISTERS] = '{ADDRESS_BASE, ADDRESS_PATTERN + 12'd2, ADDRESS_COMMAND};
  logic [31:0] sweep_data [SWEEP_REGISTERS] = '{32'h00C16F18, 32'h5A3C96E1, 32'h00000003};
  string sweep_name [SWEEP_REGISTERS] = '{"DEPTH_BASE", "SAMPLE_PATTERN", "COMMAND"};
  real clock_period;
  int sweep_writes;
  int sweep_ok;
  int sweep_reset;
  int sweep_violations;

  task automatic ring_read_value(logic [11:0] address, output logic [31:0] value, output int status);
    int ticket;
    make_room_in_ring_queue();
    ticket = ring_enqueue(KIND_READ, READ_ANY_DATA, address, '0, '0, STATUS_OK, 0, '0, '0);
    wait_ring(ticket);
    value = ring_last_data;
    status = ring_last_status;
  endtask

  task automatic release_core_reset_now();
    rst_n = 1;
    cycles_since_release = 0;
    link_seen = 0;
    l2_active = 1;
  endtask

  // Send one write that reaches the node "arrival" core cycles after rst_n falls, then read it back. A gap above 0
  // adds an earlier reset of SWEEP_FIRST_LENGTH cycles, released "gap" cycles before that fall.
  task automatic reset_write_trial(int length, real arrival, int kind, int gap);
    real clock_rise;
    real start;
    real lead;
    real edge_time;
    real fall_time;
    real first_fall;
    real offset;
    real reached;
    int ticket;
    int write_status;
    int read_status;
    logic [31:0] value;
    bit applied;
    bit cleared;
    string verdict;
    string answer;
    string source;
    string note;
    string resets;

    barrier();

    // Hold the write until its planned ring edge
    ring_hold = 1;
    make_room_in_ring_queue();
    ticket = ring_enqueue(KIND_WRITE, WRITE_ANY_STATUS, sweep_address[kind], sweep_data[kind], '0, STATUS_OK, 0, '0, '0);

    // Place the reset against that edge
    @(posedge clk);
    clock_rise = $realtime;
    @(posedge ring_clk);
    start = $realtime;
    lead = (arrival > 0.0 ? arrival : 0.0) + (gap > 0 ? real'(SWEEP_FIRST_LENGTH + gap) : 0.0);
    edge_time = start + 10.0 * (1.0 + $ceil((lead * clock_period + 1.0) / 10.0));
    fall_time = edge_time - arrival * clock_period;

    // Keep every reset edge clear of the rising edge of clk, so the bench's own sampling has no race. Lengths and
    // gap are whole cycles, so the edges of a first reset share the phase of the fall.
    offset = (fall_time - clock_rise) / clock_period;
    offset = offset - $floor(offset);
    if (offset < 0.1) begin
      fall_time = fall_time + 0.15 * clock_period;
    end else if (offset > 0.9) begin
      fall_time = fall_time - 0.15 * clock_period;
    end
    reached = (edge_time - fall_time) / clock_period;
    first_fall = fall_time - (SWEEP_FIRST_LENGTH + gap) * clock_period;

    fork
      begin
        if (gap > 0) begin
          #(first_fall - $realtime);
          assert_core_reset();
          #(SWEEP_FIRST_LENGTH * clock_period);
          release_core_reset_now();
        end
        #(fall_time - $realtime);
        assert_core_reset();
        #(length * clock_period);
        release_core_reset_now();
      end
      begin
        #(edge_time - 8.0 - $realtime);
        ring_hold = 0;
      end
    join

    wait_ring(ticket);
    write_status = ring_last_status;
    if (ring_sent_time < edge_time - 5.01 || ring_sent_time > edge_time - 4.99) begin
      report_error($sformatf("bench: write sent at %0.3f ns, planned %0.3f ns", ring_sent_time, edge_time - 5.0));
    end

    // Give a late capture time to show before the read-back
    repeat (3) @(posedge ring_clk);
    barrier();

    // Read the register back, or STATUS until the command has finished
    for (int poll = 0; poll < 20; poll++) begin
      ring_read_value(kind == SWEEP_COMMAND ? ADDRESS_STATUS : sweep_address[kind], value, read_status);
      if (kind != SWEEP_COMMAND || read_status != STATUS_OK || !value[0]) begin
        break;
      end
    end
    applied = kind == SWEEP_COMMAND ? value == 32'h00000006 : value == sweep_data[kind];
    cleared = value == 0;

    // Judge by the interface's rule for each status
    sweep_writes++;
    verdict = "";
    if (read_status != STATUS_OK) begin
      verdict = $sformatf("the read-back was answered with status %0d", read_status);
    end else if (write_status == STATUS_RESET) begin
      sweep_reset++;
      if (!cleared) begin
        verdict = "answered RESET but took effect";
      end
    end else if (write_status == STATUS_OK) begin
      sweep_ok++;
      if (reached > 0.0 && !applied) begin
        verdict = "answered OK but had no effect";
      end else if (!applied && !cleared) begin
        verdict = "answered OK but left neither its value nor the reset value";
      end
    end else begin
      verdict = $sformatf("answered with status %0d", write_status);
    end

    if (write_status == STATUS_OK) begin
      answer = "OK";
    end else if (write_status == STATUS_RESET) begin
      answer = "RESET";
    end else begin
      answer = $sformatf("status %0d", write_status);
    end
    source = sweep_name[kind];
    if (kind == SWEEP_COMMAND) begin
      source = "STATUS";
    end
    note = "";
    if (verdict != "") begin
      note = ", a violation";
    end
    resets = $sformatf("rst_n low %0d cycles", length);
    if (gap > 0) begin
      resets = $sformatf("rst_n low %0d cycles, high %0d, low %0d cycles", SWEEP_FIRST_LENGTH, gap, length);
    end
    $display("[%0d] %s, %s write reaches the node %0.2f cycles after rst_n fell%s: %s, %s reads %08x%s", cycle, resets,
             sweep_name[kind], reached, gap > 0 ? " again" : "", answer, source, value, note);
    if (verdict != "") begin
      sweep_violations++;
      report_error($sformatf("MISMATCH run %s: %s write of %08x reached the node %0.2f cycles after rst_n fell%s (%s), %s, %s reads %08x",
                             test_name, sweep_name[kind], sweep_data[kind], reached, gap > 0 ? " again" : "", resets, verdict,
                             source, value));
    end
  endtask

  task automatic reset_write_test();
    real rise;
    int count;
    int pairs;
    real arrival;
    real last;
    int plan_length [SWEEP_PLAN_DEPTH];
    int plan_gap [SWEEP_PLAN_DEPTH];
    real plan_arrival [SWEEP_PLAN_DEPTH];

    sweeping = 1;
    sweep_writes = 0;
    sweep_ok = 0;
    sweep_reset = 0;
    sweep_violations = 0;
    @(posedge clk);
    rise = $realtime;
    @(posedge clk);
    clock_period = $realtime - rise;
    $display("[%0d] reset write sweep: rst_n low 8, 13, 27 and 68 cycles, and low twice for 8 cycles 10 to 60 cycles apart, with DEPTH_BASE, SAMPLE_PATTERN and COMMAND writes in turn",
             cycle);

    // Plan each stretch of arrivals, counted from the fall or, for the later ones, from the rise of rst_n
    count = 0;
    pairs = 0;
    for (int i = 0; i < SWEEP_STRETCHES; i++) begin
      arrival = sweep_from[i] + (sweep_after_rise[i] ? sweep_length[i] : 0.0);
      last = sweep_to[i] + (sweep_after_rise[i] ? sweep_length[i] : 0.0);
      while (arrival < last + 0.001 && count < SWEEP_PLAN_DEPTH) begin
        plan_length[count] = sweep_length[i];
        plan_gap[count] = sweep_gap[i];
        plan_arrival[count] = arrival;
        pairs += sweep_gap[i] > 0 ? 1 : 0;
        count++;
        arrival = arrival + sweep_step[i];
      end
    end

    $display("[%0d] %0d writes reaching the node from 40 cycles before rst_n falls to 60 cycles after it rises, every 0.25 cycles in an 8-cycle reset, %0d of them around the second reset of a pair",
             cycle, count, pairs);
    for (int index = 0; index < count; index++) begin
      reset_write_trial(plan_length[index], plan_arrival[index], index % SWEEP_REGISTERS, plan_gap[index]);
    end

    $display("[%0d] reset write sweep: %0d writes, %0d answered OK, %0d answered RESET, %0d violations", cycle, sweep_writes, sweep_ok,
             sweep_reset, sweep_violations);
    sweeping = 0;
  endtask

  // Fill beats ahead of a slice's read

  localparam logic [23:0] EARLY_BASE = 24'h700000;
  localparam logic [7:0] EARLY_TILE_Y = 8'd90;
  localparam int EARLY_ROUNDS = 10;
  localparam int EARLY_TRIALS = EARLY_ROUNDS * LANES;

  int check_quad [4] = '{0, 5, 10, 15};
  string early_style_name [3] = '{"plane", "raw", "base-delta"};
  string cycle_word [2] = '{"cycle", "cycles"};
  logic [1:0] early_style_bits [3] = '{2'd2, 2'd0, 2'd1};
  logic [31:0] early_samples [16][16];
  logic [255:0] early_beats [EARLY_TRIALS][33];
  int early_beat_count [EARLY_TRIALS];
  bit early_raw [EARLY_TRIALS];
  bit early_failed [EARLY_TRIALS];

  function automatic logic [23:0] early_slot(int trial);
    return EARLY_BASE + 24'({EARLY_TILE_Y, 8'(trial)});
  endfunction

  // Build a trial's tile and its beats. Quads 0, 5, 10 and 15 hold one depth each, for the EQUAL checks.
  task automatic early_tile(int trial, bit raw);
    logic [31:0] base;
    logic signed [32:0] delta;
    base = 32'h00400000 + 32'(trial) * 32'h100;
    for (int w = 0; w < 16; w++) begin
      for (int k = 0; k < 16; k++) begin
        if (w % 5 == 0) begin
          early_samples[w][k] = base + 32'(w * 1111);
        end else if (raw) begin
          early_samples[w][k] = base + 32'(((w * 16 + k) * 4951) % 32'h300000);
        end else begin
          early_samples[w][k] = base + 32'(((w * 16 + k) * 97) % 60000) - 32'd30000;
        end
      end
    end
    for (int i = 0; i < 33; i++) begin
      early_beats[trial][i] = '0;
    end
    if (raw) begin
      for (int w = 0; w < 16; w++) begin
        for (int k = 0; k < 16; k++) begin
          early_beats[trial][1 + 2 * w + k / 8][32 * (k % 8) +: 32] = early_samples[w][k];
        end
      end
      early_beat_count[trial] = 33;
    end else begin
      early_beats[trial][0][1:0] = 2'd1;
      early_beats[trial][0][63:32] = base;
      for (int w = 0; w < 16; w++) begin
        for (int k = 0; k < 16; k++) begin
          delta = $signed({1'b0, early_samples[w][k]}) - $signed({1'b0, base});
          early_beats[trial][1 + w][16 * k +: 16] = delta[15:0];
        end
      end
      early_beat_count[trial] = 17;
    end
  endtask

  task automatic early_trial(int round, int lane);
    int trial;
    int ahead;
    int style;
    int data_beats;
    int errors_before;
    int lead;
    logic [23:0] slot;
    logic [29:0] header;
    logic [9:0] qx;
    logic [9:0] qy;
    logic [31:0] random;
    string plan;
    string encoding;
    string result;

    trial = round * LANES + lane;
    ahead = round == 0 ? 0 : 1 + (round - 1) / 3;
    style = round == 0 ? -1 : (round - 1) % 3;

    // Give the real header an encoding other than the early beat's, so a taken beat changes the data read
    early_raw[trial] = style == 1 ? 1'b0 : style == 2 ? 1'b1 : 1'((lane + round) % 2);
    data_beats = early_raw[trial] ? 32 : 16;
    slot = early_slot(trial);
    header = {slot, 6'd0};
    errors_before = errors;

    // Load the real tile into the L2
    early_tile(trial, early_raw[trial]);
    for (int beat = 0; beat < 64; beat++) begin
      if (l2_memory.exists(header + 30'(beat))) begin
        report_error($sformatf("bench: slot %06x of the early fill cases is in use", slot));
      end
    end
    for (int beat = 0; beat < early_beat_count[trial]; beat++) begin
      l2_memory[header + 30'(beat)] = early_beats[trial][beat];
    end

    // Expect one fill and four quads that all pass under EQUAL
    expected_fill[lane][expected_fill_count[lane]] = {4'(phase), slot};
    expected_fill_count[lane]++;
    for (int i = 0; i < 4; i++) begin
      expected_mask[lane][expected_count[lane]] = {4'(phase), 6'(accepted[lane] + i), 16'hFFFF};
      expected_count[lane]++;
    end

    // Arm the beat ahead of the header read
    random = step_random(32'h3C6EF372 ^ 32'(trial * 7919 + 1));
    early_data = {random, ~random, random ^ 32'h5A5A5A5A, random, ~random, random ^ 32'hA5A5A5A5, random, ~random};
    if (style >= 0) begin
      early_data[1:0] = early_style_bits[style];
    end
    early_lane = lane;
    early_ahead = ahead;
    early_beat_cycle = -1;
    request_log_count = 0;
    request_log_on = 1;
    early_armed = 1;

    // Send the planes and the quads, the first of which misses
    for (int i = 0; i < 4; i++) begin
      push_plane(2'(i), {64'd0, 8'd0, early_samples[check_quad[i]][0][23:0], 8'd0}, 0, 0);
    end
    for (int i = 0; i < 4; i++) begin
      qx = {8'(trial), 2'(check_quad[i] % 4)};
      qy = {EARLY_TILE_Y, 2'(check_quad[i] / 4)};
      push_quad(lane, {2'b00, 2'(i), 16'hFFFF, qy, qx}, 0, 0);
    end
    wait_idle();
    request_log_on = 0;
    if (early_armed || early_beat_cycle >= 0) begin
      report_error($sformatf("bench: lane %0d trial %0d did not run as planned", lane, trial));
      early_armed = 0;
      early_beat_cycle = -1;
    end

    // Check the header read at its planned edge
    lead = request_log_cycle[0] - early_accept_cycle;
    if (request_log_count < 1 || request_log_write[0] || request_log_id[0] != 3'(lane) || request_log_address[0] != header
        || request_log_length[0] != 0) begin
      report_error($sformatf("MISMATCH run %s lane %0d: first L2 request is not the header read of slot %06x", test_name, lane, slot));
    end else if (round == 0) begin
      early_lead[lane] = lead;
    end else if (lead != early_lead[lane]) begin
      report_error($sformatf("bench: lane %0d header read left %0d cycles after the accept, planned %0d, so the beat was not %0d ahead",
                             lane, lead, early_lead[lane], ahead));
    end

    // Check that the data read follows the real header
    if (request_log_count < 2 || request_log_write[1] || request_log_id[1] != 3'(lane) || request_log_address[1] != header + 30'd1
        || int'(request_log_length[1]) != data_beats - 1) begin
      report_error($sformatf("MISMATCH run %s lane %0d: after the header read of slot %06x, expected a read of %08x length %0d, got %s",
                             test_name, lane, slot, header + 30'd1, data_beats - 1,
                             request_log_count < 2 ? "no request" : $sformatf("%s of %08x length %0d from slice %0d",
                             request_log_write[1] ? "a write" : "a read", request_log_address[1], request_log_length[1], request_log_id[1])));
    end else if (request_log_count > 2) begin
      report_error($sformatf("MISMATCH run %s lane %0d: %0d L2 requests for one fill, expected 2", test_name, lane, request_log_count));
    end

    if (round == 0) begin
      plan = "no beat ahead";
    end else begin
      plan = $sformatf("%s beat %0d %s ahead", early_style_name[style], ahead, cycle_word[ahead > 1]);
    end
    early_failed[trial] = errors > errors_before;
    encoding = "base-delta";
    if (early_raw[trial]) begin
      encoding = "raw";
    end
    result = "ok";
    if (early_failed[trial]) begin
      result = "FAIL";
    end
    $display("[%0d] lane %0d: %s of the header read (accept + %0d), real header %s: %s", cycle, lane, plan, lead, encoding, result);
  endtask

  // Flush the round's tiles and compare every beat written back
  task automatic early_flush_round(int round);
    int trial;
    int errors_before;
    logic [29:0] header;
    logic [255:0] actual;

    // Clear the slots, so a tile that is not written back shows
    for (int lane = 0; lane < LANES; lane++) begin
      header = {early_slot(round * LANES + lane), 6'd0};
      for (int beat = 0; beat < 64; beat++) begin
        l2_memory.delete(header + 30'(beat));
      end
    end
    choice_write(ADDRESS_COMMAND, 32'h00000001);
    make_room_in_ring_queue();
    wait_ring(ring_enqueue(KIND_POLL, '0, ADDRESS_STATUS, 32'h00000002, '0, STATUS_OK, 0, '0, '0));
    wait_idle();

    for (int lane = 0; lane < LANES; lane++) begin
      trial = round * LANES + lane;
      header = {early_slot(trial), 6'd0};
      errors_before = errors;
      if (!l2_memory.exists(header)) begin
        report_error($sformatf("MISMATCH run %s lane %0d: tile of slot %06x not written back by the flush", test_name, lane, early_slot(trial)));
      end else begin
        for (int beat = 0; beat < early_beat_count[trial]; beat++) begin
          actual = l2_read(header + 30'(beat));
          if (actual != early_beats[trial][beat]) begin
            report_error($sformatf("MISMATCH run %s lane %0d evict of slot %06x beat %0d: expected %064x, got %064x", test_name, lane,
                                   early_slot(trial), beat, early_beats[trial][beat], actual));
            break;
          end
        end
      end
      if (errors > errors_before) begin
        early_failed[trial] = 1;
      end
    end
  endtask

  task automatic early_fill_test();
    int failed;
    int trials;
    string lanes;

    sweeping = 1;
    trailing_percent = 0;
    credit_gap_percent = 0;
    fill_gap_percent = 0;
    rop_busy_percent = 0;
    $display("[%0d] early fill: a beat for the slice 1, 2 and 3 cycles ahead of its header read, plane, raw and base-delta, on lanes 0 to 7",
             cycle);

    // Test EQUAL with writes on in D24 at a base that no program uses
    for (int i = 0; i < 2; i++) begin
      choice_write(i == 0 ? ADDRESS_CTRL : ADDRESS_BASE, i == 0 ? 32'h0000000A : 32'(EARLY_BASE));
    end

    // Measure each lane's header read edge with no early beat, then run the rounds
    failed = 0;
    trials = 0;
    for (int round = 0; round < EARLY_ROUNDS; round++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        early_trial(round, lane);
      end
      early_flush_round(round);
      lanes = "";
      for (int lane = 0; lane < LANES; lane++) begin
        if (early_failed[round * LANES + lane]) begin
          lanes = {lanes, $sformatf(" %0d", lane)};
          failed++;
        end
      end
      if (round > 0) begin
        trials += LANES;
        if (lanes == "") begin
          lanes = " none";
        end
        $display("[%0d] early fill, %s beat %0d %s ahead: failing lanes%s", cycle, early_style_name[(round - 1) % 3],
                 1 + (round - 1) / 3, cycle_word[round > 3], lanes);
      end else if (lanes != "") begin
        $display("[%0d] early fill, fills with no beat ahead: failing lanes%s", cycle, lanes);
      end
    end
    $display("[%0d] early fill: %0d trials with an early beat and %0d without, %0d failed", cycle, trials, LANES, failed);
    sweeping = 0;
  endtask

  // Hand a directed test to its own process and wait for it
  task automatic run_directed(string name);
    max_cycles = cycle + DIRECTED_CYCLE_LIMIT;
    if (name != "reset_write" && name != "early_fill") begin
      report_error($sformatf("bench: no directed test %s", name));
      finish_run();
    end
    directed_done = 0;
    directed_test = name == "reset_write" ? DIRECTED_RESET_WRITE : DIRECTED_EARLY_FILL;
    wait (directed_done);
    wait_idle();
    check_arrivals();
  endtask

  // Each directed test runs in a process of its own, because inlined into the
  // program's process it makes the simulator's C++ build take many minutes.
  initial begin : reset_write_process
    wait (directed_test == DIRECTED_RESET_WRITE);
    reset_write_test();
    directed_done = 1;
  end

  initial begin : early_fill_process
    wait (directed_test == DIRECTED_EARLY_FILL);
    early_fill_test();
    directed_done = 1;
  end

  task automatic end_run();
    wait_idle();
    check_arrivals();
    check_image();
    report_hit_latency();
    if (latency_maximum > 0) begin
      $display("[%0d] mask latency from %0d to %0d cycles", cycle, latency_minimum, latency_maximum);
    end
    if (test_name == "encodings") begin
      evict_choice_cases();
    end
    if (then_name != "") begin
      run_directed(then_name);
    end
    finish_run();
  endtask

  initial begin : feeder
    logic [191:0] entry;
    logic [191:0] next;
    logic [127:0] text;
    initialise();
    if (test_name == "reset_write" || test_name == "early_fill") begin
      directed_settings();
    end else begin
      load_case();
    end

    // Leave the power-on reset: the ring first, then the core with the L2 at its offset
    while (ring_reset_busy) begin
      @(negedge clk);
    end
    wait_cycles(10);
    pc = 1;
    core_reset_release(l2_reset_offset);

    // Stop at the end of the run, because $finish lets this loop go on reading
    // past the program until the time step ends.
    while (!finished) begin
      entry = program_memory[pc];
      pc++;
      case (entry[191:184])
        OP_QUAD: begin
          push_quad(int'(entry[178:176]), entry[39:0], entry[160], 0);
        end
        OP_PLANE: begin
          push_plane(entry[177:176], entry[103:0], 0, 0);
        end
        OP_PLANE_WITH_QUAD: begin
          next = program_memory[pc];
          pc++;
          push_plane(entry[177:176], entry[103:0], 1, int'(entry[162:160]));
          push_quad(int'(entry[162:160]), next[39:0], 0, 1);
        end
        OP_RING_WRITE, OP_RING_READ: begin
          ring_access(entry);
        end
        OP_POLL_STATUS: begin
          make_room_in_ring_queue();
          wait_ring(ring_enqueue(KIND_POLL, '0, ADDRESS_STATUS, entry[159:128], '0, STATUS_OK, 0, '0, '0));
        end
        OP_RING_FORWARD: begin
          make_room_in_ring_queue();
          wait_ring(ring_enqueue(KIND_FORWARD, '0, entry[139:128], entry[31:0], '0, STATUS_OK, int'(entry[175:160]), '0, '0));
        end
        OP_RING_BUSY: begin
          make_room_in_ring_queue();
          wait_ring(ring_enqueue(KIND_BUSY, '0, entry[171:160], entry[159:128], '0, STATUS_OK, 0, entry[43:32], entry[31:0]));
        end
        OP_WAIT_IDLE: begin
          wait_idle();
        end
        OP_DELAY: begin
          wait_cycles(int'(entry[159:128]));
        end
        OP_RESET_ASSERT: begin
          core_reset_assert(int'(entry[159:128]));
        end
        OP_RESET_RELEASE: begin
          core_reset_release(int'($signed(entry[15:0])));
        end
        OP_RING_RESET: begin
          ring_reset(entry);
        end
        OP_ROP_HOLD: begin
          rop_hold = entry[176];
          rop_hold_left = int'(entry[159:128]);
          $display("[%0d] rop_ready %s", cycle, entry[176] ? "held low" : "released");
        end
        OP_MEASURE: begin
          measure(int'(entry[159:128]), int'(entry[175:160]));
        end
        OP_SPURIOUS_FILL: begin
          spurious_fill(int'(entry[178:176]), int'(entry[175:160]));
        end
        OP_PRINT: begin
          text = entry[127:0];
          $display("[%0d] %s", cycle, text);
        end
        OP_ROUND_ROBIN: begin
          robin_left = int'(entry[175:160]);
          $display("[%0d] the next %0d reads must go round in slice order", cycle, robin_left);
        end
        OP_L2_PACE: begin
          l2_latency = int'(entry[159:128]);
          credit_gap_percent = int'(entry[183:176]);
          trailing_percent = int'(entry[175:160]);
          $display("[%0d] L2 latency %0d, credit gaps %0d%%, beats after a read %0d%%", cycle, l2_latency,
                   credit_gap_percent, trailing_percent);
        end
        OP_END: begin
          end_run();
        end
        default: begin
          report_error($sformatf("bad program entry %0d: %048x", pc - 1, entry));
          finish_run();
        end
      endcase
    end
  end

endmodule
