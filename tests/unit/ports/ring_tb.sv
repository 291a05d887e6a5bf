// Unit bench of the ring node and the configuration registers across both clock domains.
module ring_tb;

  // The clock periods below need picosecond steps. Under a 1 ns default both clocks
  // would round to whole nanoseconds and run locked at a ratio of 5.
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [5:0] NODE = ransac_pkg::NODE_ID;
  localparam int COMPUTE_RESET_CYCLES = 48;
  localparam int RING_RESET_CYCLES = 8;

  localparam logic [15:0] ODD_ADDRESSES [7] = '{16'h0000, 16'h0003, 16'h0009, 16'h001F, 16'h0040, 16'h8020,
                                                 16'hFFFF};

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_RESPONSE = 2'd2;
  localparam logic [1:0] OP_RETRY = 2'd3;

  // CLOCKS AND RESETS
  // The ring clock is a little off 10 ns so that its phase against clk drifts through every value.
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic rst;
  logic ring_rst;

  always #0.625 clk = !clk;
  always #5.0031 ring_clk = !ring_clk;

  reset_sync u_rst_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .rst  (rst)
  );

  reset_sync u_ring_rst_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .rst  (ring_rst)
  );

  // DESIGN
  logic        ring_in_valid = 1'b0;
  logic [63:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [63:0] ring_out_data;
  logic        cfg_req;
  logic        cfg_write;
  logic [15:0] cfg_address;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic        cfg_retry;
  logic [31:0] cfg_rdata;
  logic [31:0] threshold;
  logic [15:0] max_samples;
  logic [4:0]  table_index = '0;
  logic [15:0] table_value;
  logic        frame_busy = 1'b0;
  logic [2:0]  phase = '0;
  logic        overflow_last = 1'b0;
  logic [15:0] samples_done = '0;
  logic [10:0] best_inliers = '0;
  logic        frame_error = 1'b0;
  logic        dropped = 1'b0;
  logic        frame_done = 1'b0;
  logic [15:0] solve_cycles = '0;
  logic        solve_posted = 1'b0;

  ring_node u_node (
    .ring_clk      (ring_clk),
    .ring_rst      (ring_rst),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .clk_in_reset  (rst),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_address   (cfg_address),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_retry     (cfg_retry),
    .cfg_rdata     (cfg_rdata)
  );

  config_regs u_regs (
    .clk          (clk),
    .rst          (rst),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_address  (cfg_address),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_retry    (cfg_retry),
    .cfg_rdata    (cfg_rdata),
    .threshold    (threshold),
    .max_samples  (max_samples),
    .table_index  (table_index),
    .table_value  (table_value),
    .frame_busy   (frame_busy),
    .phase        (phase),
    .overflow_last(overflow_last),
    .samples_done (samples_done),
    .best_inliers (best_inliers),
    .frame_error  (frame_error),
    .dropped      (dropped),
    .solve_cycles (solve_cycles),
    .solve_posted (solve_posted),
    .frame_done   (frame_done)
  );

  // RESULT COUNTS
  int errors = 0;
  int forwarded = 0;
  int same_slot_retries = 0;
  int taken_count = 0;
  int responses = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // REGISTER MODEL
  logic [31:0] model_threshold;
  logic [15:0] model_max;
  logic [15:0] model_table [32];
  int          model_frame_errors;
  int          model_dropped;
  logic [15:0] model_frames;
  logic [15:0] model_samples;
  logic [10:0] model_best;
  logic [15:0] model_solve;
  int          compute_resets = 0;

  function automatic logic [15:0] required_samples(int index);
    real ratio;
    real samples;
    if (index == 0) begin
      return 16'hFFFF;
    end
    ratio = index / 32.0;
    samples = $ceil($ln(0.01) / $ln(1.0 - ratio ** 5));
    return samples > 65535.0 ? 16'hFFFF : 16'(int'(samples));
  endfunction

  function automatic void model_reset();
    model_threshold = 32'h4000;
    model_max = 16'd500;
    for (int index = 0; index < 32; index++) begin
      model_table[index] = required_samples(index);
    end
    model_frame_errors = 0;
    model_dropped = 0;
    model_frames = '0;
    model_samples = '0;
    model_best = '0;
    model_solve = '0;
  endfunction

  function automatic logic [31:0] model_read(logic [15:0] address);
    if (address >= 16'h20 && address <= 16'h3F) begin
      return {16'd0, model_table[address[4:0]]};
    end
    case (address)
      16'h0000: return 32'h5241_4E53;
      16'h0001: return model_threshold;
      16'h0002: return {16'd0, model_max};
      16'h0003: return {23'd0, overflow_last, 5'd0, phase};
      16'h0004: return {16'd0, model_samples};
      16'h0005: return {21'd0, model_best};
      16'h0006: return model_frame_errors > 65535 ? 32'hFFFF : 32'(model_frame_errors);
      16'h0007: return model_dropped > 65535 ? 32'hFFFF : 32'(model_dropped);
      16'h0008: return {16'd0, model_frames};
      16'h0009: return {16'd0, model_solve};
      default: return 32'd0;
    endcase
  endfunction

  function automatic void model_write(logic [15:0] address, logic [31:0] data);
    if (address >= 16'h20 && address <= 16'h3F) begin
      model_table[address[4:0]] = data[15:0];
    end else if (address == 16'h0001) begin
      model_threshold = data;
    end else if (address == 16'h0002) begin
      model_max = data[15:0];
    end
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      model_reset();
      compute_resets++;
    end
  end

  // RING DRIVER
  // Flits are driven on the falling edge and both sides are checked on the next falling edge.
  typedef struct {
    logic [63:0] flit;
    int          compute_resets;   // compute resets seen when the request was taken
    logic [31:0] expected;          // model value when the request was taken
  } request_t;

  logic [63:0] send_queue [$];
  logic [63:0] urgent_queue [$];
  bit          background = 1'b0;
  int          idle_percent = 30;
  bit          auto_resend = 1'b1;
  bit          busy_writes_expected = 1'b0;
  bit          check_reads = 1'b1;

  logic [7:0]  next_tag = 8'd0;
  bit          done [256];
  logic [63:0] answer [256];
  bit          retried [256];
  bit          lost [256];

  int          ring_cycle = 0;
  int          taken_cycle = 0;
  int          answered_cycle = -1000;
  int          latency_min = 1000;
  int          latency_max = 0;
  int          reopen_min = 1000;
  bit          outstanding = 1'b0;
  request_t    outstanding_request;
  logic        sent_valid = 1'b0;
  logic [63:0] sent_flit = '0;
  logic        reset_at_edge;
  event        taken_event;
  logic [7:0]  taken_tag;

  always @(posedge ring_clk) begin
    reset_at_edge <= ring_rst;
  end

  function automatic bit is_request_here(logic [63:0] flit);
    return !flit[63] && flit[61:56] == NODE;
  endfunction

  function automatic logic [63:0] foreign_flit();
    logic [63:0] flit;
    flit = {$urandom, $urandom};
    if ($urandom_range(0, 3) == 0) begin
      flit[63] = 1'b1;            // a response that carries this node's id
      flit[61:56] = NODE;
    end else begin
      while (flit[61:56] == NODE) begin
        flit[61:56] = 6'($urandom);
      end
    end
    return flit;
  endfunction

  task automatic check_slot();
    logic [7:0] tag;
    if (reset_at_edge) begin
      if (ring_out_valid !== 1'b0) begin
        fail("ring_out_valid during ring reset");
      end
      if (sent_valid && is_request_here(sent_flit)) begin
        tag = sent_flit[55:48];
        lost[tag] = 1'b1;
        if (auto_resend) begin
          send_queue.push_back(sent_flit);
        end
      end
      if (outstanding) begin
        tag = outstanding_request.flit[55:48];
        lost[tag] = 1'b1;
        outstanding = 1'b0;
      end
      return;
    end

    if (sent_valid && is_request_here(sent_flit)) begin
      tag = sent_flit[55:48];
      if (!ring_out_valid) begin
        if (outstanding) begin
          fail($sformatf("request tag %0d taken with tag %0d outstanding", tag, outstanding_request.flit[55:48]));
        end
        outstanding = 1'b1;
        outstanding_request.flit = sent_flit;
        outstanding_request.compute_resets = compute_resets;
        outstanding_request.expected = model_read(sent_flit[47:32]);
        taken_count++;
        taken_cycle = ring_cycle;
        if (ring_cycle - answered_cycle < reopen_min) begin
          reopen_min = ring_cycle - answered_cycle;
        end
        taken_tag = tag;
        ->taken_event;
      end else begin
        if (ring_out_data != {OP_RETRY, sent_flit[61:32], 32'd0}) begin
          fail($sformatf("request %h came back as %h", sent_flit, ring_out_data));
        end
        same_slot_retries++;
        retried[tag] = 1'b1;
        if (auto_resend) begin
          send_queue.push_back(sent_flit);
        end
      end
    end else if (sent_valid) begin
      if (!ring_out_valid || ring_out_data != sent_flit) begin
        fail($sformatf("flit %h forwarded as %b %h", sent_flit, ring_out_valid, ring_out_data));
      end
      forwarded++;
    end else if (ring_out_valid) begin
      complete(ring_out_data);
    end
  endtask

  task automatic complete(logic [63:0] flit);
    logic [63:0] request;
    logic [7:0]  tag;
    if (!outstanding) begin
      fail($sformatf("response %h with no request outstanding", flit));
      return;
    end
    request = outstanding_request.flit;
    tag = request[55:48];
    outstanding = 1'b0;
    responses++;
    answered_cycle = ring_cycle;
    if (flit[63:62] == OP_RESPONSE && ring_cycle - taken_cycle < latency_min) begin
      latency_min = ring_cycle - taken_cycle;
    end
    if (ring_cycle - taken_cycle > latency_max && idle_percent > 0) begin
      latency_max = ring_cycle - taken_cycle;
    end
    if (flit[63:62] < OP_RESPONSE || flit[61:32] != request[61:32]) begin
      fail($sformatf("response %h does not match request %h", flit, request));
    end else if (flit[63:62] == OP_RETRY) begin
      if (flit[31:0] != 32'd0) begin
        fail($sformatf("retry %h carries data", flit));
      end
      if (outstanding_request.compute_resets == compute_resets && !rst
          && !(busy_writes_expected && request[62] && request[47:37] == 11'h001)) begin
        fail($sformatf("retry %h without a compute reset or a locked table", flit));
      end
    end else if (request[62]) begin
      if (flit[31:0] != 32'd0) begin
        fail($sformatf("write response %h carries data", flit));
      end
      // A write answered across a compute reset was cleared by it.
      if (outstanding_request.compute_resets == compute_resets && !rst) begin
        model_write(request[47:32], request[31:0]);
      end
    end else if (check_reads && flit[31:0] != outstanding_request.expected) begin
      fail($sformatf("read of %h returned %h, expected %h", request[47:32], flit[31:0],
                     outstanding_request.expected));
    end
    answer[tag] = flit;
    done[tag] = 1'b1;
  endtask

  // Nothing is judged before the first reset has acted.
  bit monitor_on = 1'b0;

  always @(negedge ring_clk) begin
    ring_cycle++;
    if (monitor_on) begin
      check_slot();
    end
    sent_valid = 1'b0;
    if (urgent_queue.size() != 0) begin
      sent_flit = urgent_queue.pop_front();
      sent_valid = 1'b1;
    end else if (send_queue.size() != 0 && $urandom_range(0, 99) >= idle_percent) begin
      sent_flit = send_queue.pop_front();
      sent_valid = 1'b1;
    end else if (background && $urandom_range(0, 2) == 0) begin
      sent_flit = foreign_flit();
      sent_valid = 1'b1;
    end
    ring_in_valid <= sent_valid;
    ring_in_data <= sent_valid ? sent_flit : {$urandom, $urandom};
  end

  // MASTER
  function automatic logic [7:0] launch(logic [1:0] op, logic [15:0] address, logic [31:0] data, bit urgent = 0);
    logic [7:0] tag;
    tag = next_tag;
    next_tag++;
    done[tag] = 1'b0;
    retried[tag] = 1'b0;
    lost[tag] = 1'b0;
    if (urgent) begin
      urgent_queue.push_back({op, NODE, tag, address, data});
    end else begin
      send_queue.push_back({op, NODE, tag, address, data});
    end
    return tag;
  endfunction

  task automatic wait_done(logic [7:0] tag, int ring_cycles = 2000);
    for (int cycle = 0; cycle < ring_cycles && !done[tag]; cycle++) begin
      @(negedge ring_clk);
    end
    if (!done[tag]) begin
      fail($sformatf("request tag %0d never answered", tag));
    end
  endtask

  task automatic access(logic [1:0] op, logic [15:0] address, logic [31:0] data, output logic [63:0] flit);
    logic [7:0] tag;
    tag = launch(op, address, data);
    wait_done(tag);
    flit = answer[tag];
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    logic [63:0] flit;
    access(OP_WRITE, address, data, flit);
    if (flit[63:62] != OP_RESPONSE) begin
      fail($sformatf("write of %h answered %h", address, flit));
    end
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] data);
    logic [63:0] flit;
    access(OP_READ, address, 32'd0, flit);
    if (flit[63:62] != OP_RESPONSE) begin
      fail($sformatf("read of %h answered %h", address, flit));
    end
    data = flit[31:0];
  endtask

  task automatic settle(int ring_cycles);
    repeat (ring_cycles) @(negedge ring_clk);
  endtask

  // RESET TASKS
  task automatic pulse_compute_reset(int cycles);
    @(posedge clk);
    #0.3;
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset(int cycles);
    @(posedge ring_clk);
    #1.7;
    ring_rst_n = 1'b0;
    repeat (cycles) @(posedge ring_clk);
    #1.7;
    ring_rst_n = 1'b1;
  endtask

  // Puts a request into the first slot that the node samples out of ring reset.
  task automatic request_after_ring_reset(logic [1:0] op, logic [15:0] address, logic [31:0] data,
                                          output logic [7:0] tag);
    @(negedge ring_rst);
    tag = launch(op, address, data, 1);
  endtask

  // TESTS
  task automatic test_reset_values();
    logic [31:0] value;
    for (int address = 0; address < 10; address++) begin
      read_register(16'(address), value);
    end
    for (int index = 0; index < 32; index++) begin
      read_register(16'h20 + 16'(index), value);
      if (value != {16'd0, required_samples(index)}) begin
        fail($sformatf("TABLE[%0d] resets to %0d", index, value));
      end
    end
    if (threshold != 32'h4000 || max_samples != 16'd500) begin
      fail("threshold or maximum outputs do not show the reset values");
    end
  endtask

  task automatic test_table_back_to_back();
    logic [7:0]  tags [32];
    logic [15:0] values [32];
    int          retries_before;
    retries_before = same_slot_retries;
    idle_percent = 10;
    background = 1'b1;
    for (int index = 0; index < 32; index++) begin
      values[index] = 16'($urandom);
      tags[index] = launch(OP_WRITE, 16'h20 + 16'(index), {16'($urandom), values[index]});
    end
    for (int index = 0; index < 32; index++) begin
      wait_done(tags[index]);
    end
    for (int index = 0; index < 32; index++) begin
      tags[index] = launch(OP_READ, 16'h20 + 16'(index), 32'd0);
    end
    for (int index = 0; index < 32; index++) begin
      wait_done(tags[index]);
      if (answer[tags[index]][31:0] != {16'd0, values[index]}) begin
        fail($sformatf("TABLE[%0d] reads %h after writing %h", index, answer[tags[index]][31:0], values[index]));
      end
    end
    for (int index = 0; index < 32; index++) begin
      table_index = 5'(index);
      #0.1;
      if (table_value != values[index]) begin
        fail($sformatf("table port %0d gives %h", index, table_value));
      end
    end
    if (same_slot_retries - retries_before < 32) begin
      fail($sformatf("only %0d retries in back-to-back traffic", same_slot_retries - retries_before));
    end
    idle_percent = 30;
    $display("table back to back: 64 requests, %0d retries", same_slot_retries - retries_before);
  endtask

  task automatic test_configuration();
    logic [31:0] value;
    logic [63:0] flit;
    write_register(16'h0001, 32'hCAFE_0123);
    write_register(16'h0002, 32'hFFFF_0000);
    settle(2);
    if (threshold != 32'hCAFE_0123 || max_samples != 16'd1) begin
      fail($sformatf("outputs %h %0d after writes", threshold, max_samples));
    end
    read_register(16'h0002, value);
    write_register(16'h0002, 32'd1234);
    settle(2);
    if (max_samples != 16'd1234) begin
      fail("maximum output does not follow the register");
    end

    // Unmapped and read-only addresses
    foreach (ODD_ADDRESSES[index]) begin
      write_register(ODD_ADDRESSES[index], 32'h1234_5678);
      read_register(ODD_ADDRESSES[index], value);
    end

    // Table locked during a frame
    frame_busy = 1'b1;
    busy_writes_expected = 1'b1;
    access(OP_WRITE, 16'h0025, 32'h0000_0BAD, flit);
    if (flit[63:62] != OP_RETRY) begin
      fail($sformatf("table write during a frame answered %h", flit));
    end
    read_register(16'h0025, value);
    write_register(16'h0001, 32'h0000_7777);
    frame_busy = 1'b0;
    busy_writes_expected = 1'b0;
    write_register(16'h0025, 32'h0000_0123);
    read_register(16'h0025, value);
  endtask

  task automatic pulse(ref logic signal, input int count);
    repeat (count) begin
      @(posedge clk);
      #0.3;
      signal = 1'b1;
      @(posedge clk);
      #0.3;
      signal = 1'b0;
    end
  endtask

  task automatic post_solve(logic [15:0] cycles);
    @(posedge clk);
    #0.3;
    solve_cycles = cycles;
    solve_posted = 1'b1;
    @(posedge clk);
    #0.3;
    solve_posted = 1'b0;
  endtask

  task automatic test_status();
    logic [31:0] value;
    phase = 3'd5;
    overflow_last = 1'b1;
    read_register(16'h0003, value);
    phase = 3'd0;
    overflow_last = 1'b0;

    pulse(frame_error, 3);
    model_frame_errors += 3;
    pulse(dropped, 5);
    model_dropped += 5;
    samples_done = 16'd321;
    best_inliers = 11'd777;
    post_solve(16'd120);
    post_solve(16'd410);
    post_solve(16'd95);
    solve_cycles = 16'd900;        // not posted, so not counted
    pulse(frame_done, 1);
    model_samples = 16'd321;
    model_best = 11'd777;
    model_frames += 16'd1;
    model_solve = 16'd410;
    samples_done = 16'd9;
    best_inliers = 11'd9;
    post_solve(16'd700);           // next frame, shown only after its end
    for (int address = 3; address < 10; address++) begin
      read_register(16'(address), value);
    end

    // Saturation and wrap
    @(posedge clk);
    #0.3;
    frame_error = 1'b1;
    dropped = 1'b1;
    repeat (65540) @(posedge clk);
    #0.3;
    frame_error = 1'b0;
    dropped = 1'b0;
    model_frame_errors = 65535;
    model_dropped = 65535;
    read_register(16'h0006, value);
    read_register(16'h0007, value);
  endtask

  task automatic test_compute_reset_retry();
    int retries_before;
    int taken_before;
    retries_before = same_slot_retries;
    write_register(16'h0001, 32'h0BAD_F00D);
    fork
      pulse_compute_reset(200);
      begin
        repeat (5) @(posedge ring_clk);
        taken_before = taken_count;
        auto_resend = 1'b0;
        idle_percent = 0;
        for (int index = 0; index < 12; index++) begin
          void'(launch(OP_WRITE, 16'h0001, 32'h5555_0000 + 32'(index)));
          settle(1);
        end

        // Resending stays off until the last slot has been judged, or its write would
        // come back after the reset and overwrite a later test's value.
        wait (send_queue.size() == 0);
        settle(2);
        auto_resend = 1'b1;
        idle_percent = 30;
        if (taken_count != taken_before) begin
          fail("a request was taken during a compute reset");
        end
      end
    join
    if (same_slot_retries - retries_before < 12) begin
      fail("requests during a compute reset were not all retried");
    end
    test_model_matches();
    $display("compute reset: %0d retries", same_slot_retries - retries_before);
  endtask

  // Checks THRESHOLD and a table entry against the model.
  task automatic test_model_matches();
    logic [31:0] value;
    read_register(16'h0001, value);
    read_register(16'h0025, value);
  endtask

  // A compute reset at every offset from a read being taken: never a normal answer with cleared data.
  // The offsets count clk edges from the rise of cfg_req, which is the edge that takes the read. The
  // node samples the acknowledge one ring_clk period (8 clk cycles) later, and rst rises 3 edges after
  // the offset. Offsets up to 5 therefore reach the node first and get a retry at any phase of the two
  // clocks, offset 6 can go either way, and offsets from 7 on find the acknowledge seen and get the old value.
  task automatic test_compute_reset_during_read();
    logic [7:0]  tag;
    logic [31:0] marker;
    int          normal = 0;
    int          retry = 0;
    int          last_retry = -1;
    for (int offset = 0; offset < 90; offset++) begin
      marker = 32'hA500_0000 + 32'(offset);
      write_register(16'h0001, marker);
      tag = launch(OP_READ, 16'h0001, 32'd0);
      @(posedge cfg_req);
      repeat (offset) @(posedge clk);
      pulse_compute_reset(COMPUTE_RESET_CYCLES);
      wait_done(tag);
      if (taken_tag != tag) begin
        fail($sformatf("offset %0d: the reset was timed from another request", offset));
      end
      if (answer[tag][63:62] == OP_RESPONSE) begin
        normal++;
        if (answer[tag][31:0] != marker) begin
          fail($sformatf("offset %0d: read across a compute reset returned %h", offset, answer[tag][31:0]));
        end
      end else begin
        retry++;
        last_retry = offset;
      end
      wait (rst == 1'b0);
      test_model_matches();
    end
    if (normal == 0 || retry == 0) begin
      fail($sformatf("compute reset sweep reached only one outcome (%0d normal, %0d retry)", normal, retry));
    end
    $display("compute reset during a read: %0d normal answers with old data, %0d retries up to offset %0d",
             normal, retry, last_retry);
  endtask

  // A ring reset at every offset from a request being taken, then a request in the first slot after it.
  task automatic test_ring_reset_phases();
    logic [7:0]  tag;
    logic [7:0]  first;
    logic [31:0] value;
    int          lost_count = 0;
    for (int offset = 0; offset < 80; offset++) begin
      value = 32'h5A00_0000 + 32'(offset);
      tag = launch(offset % 2 == 1 ? OP_WRITE : OP_READ, 16'h0001, value);
      @(taken_event iff taken_tag == tag);
      repeat (offset) @(posedge clk);
      fork
        pulse_ring_reset(RING_RESET_CYCLES);
        request_after_ring_reset(OP_READ, 16'h0002, 32'd0, first);
      join
      if (!done[tag]) begin
        lost_count++;
        if (offset % 2 == 1) begin
          // The write may or may not have landed. Read the register to resynchronize the model.
          wait_done(first);
          if (retried[first]) begin
            fail($sformatf("offset %0d: first request after the ring reset was retried", offset));
          end
          resync_threshold();
          continue;
        end
      end
      wait_done(first);
      if (retried[first]) begin
        fail($sformatf("offset %0d: first request after the ring reset was retried", offset));
      end
    end
    $display("ring reset sweep: 80 offsets, %0d requests lost to the reset", lost_count);
  endtask

  task automatic resync_threshold();
    logic [63:0] flit;
    check_reads = 1'b0;
    access(OP_READ, 16'h0001, 32'd0, flit);
    check_reads = 1'b1;
    model_threshold = flit[31:0];
  endtask

  // Both resets at their minimum lengths with several offsets between them.
  task automatic test_both_resets();
    logic [7:0]  tag;
    logic [31:0] value;
    for (int offset = 0; offset < 12; offset++) begin
      tag = launch(OP_WRITE, 16'h0030, 32'(offset));
      settle(1);
      fork
        pulse_compute_reset(COMPUTE_RESET_CYCLES);
        begin
          repeat (offset * 5) @(posedge clk);
          pulse_ring_reset(RING_RESET_CYCLES);
        end
      join
      wait (rst == 1'b0 && ring_rst == 1'b0);
      settle(4);

      // The ring reset can drop the answer of a write that has already landed, so the
      // write is repeated as a master would.
      if (lost[tag] && !done[tag]) begin
        write_register(16'h0030, 32'(offset));
      end
      read_register(16'h0030, value);
      read_register(16'h0001, value);
    end
  endtask

  // WATCHDOG
  initial begin
    #50ms;
    $fatal(1, "ring_tb: FAIL (watchdog)");
  end

  initial begin
    model_reset();
    #3.1;
    fork
      pulse_compute_reset(COMPUTE_RESET_CYCLES);
      pulse_ring_reset(RING_RESET_CYCLES);
      begin
        wait (ring_rst == 1'b1);
        repeat (2) @(posedge ring_clk);
        monitor_on = 1'b1;
      end
    join
    wait (rst == 1'b0 && ring_rst == 1'b0);
    settle(6);

    test_reset_values();
    background = 1'b1;
    test_table_back_to_back();
    test_configuration();
    test_status();
    test_compute_reset_retry();
    test_compute_reset_during_read();
    test_ring_reset_phases();
    test_both_resets();
    background = 1'b0;
    settle(10);

    $display("ring_tb: %0d forwarded, %0d taken, %0d responses, %0d same-slot retries",
             forwarded, taken_count, responses, same_slot_retries);
    $display("ring_tb: response %0d to %0d ring cycles after the request, next request taken %0d cycles after a response at the earliest",
             latency_min, latency_max, reopen_min);
    if (errors == 0 && forwarded > 100) begin
      $display("ring_tb: PASS");
    end else begin
      $fatal(1, "ring_tb: FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
