module ring_master (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        rst_n,
  output logic        ring_in_valid,
  output logic [63:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [63:0] ring_out_data
);
  timeunit 1ns;
  timeprecision 1ps;

  import bench_pkg::*;

  localparam logic [5:0] NODE = ransac_pkg::NODE_ID;
  localparam int RESPONSE_TIMEOUT = 400;  // ring cycles from take to response

  typedef enum logic [2:0] {FREE, QUEUED, SENT, TAKEN, DONE} state_t;

  // SETTINGS
  bit back_to_back = 0;        // send queued requests without waiting for responses
  int traffic_percent = 0;     // slots filled with flits for other nodes
  int max_resend_gap = 3;      // slots to wait after a retry
  bit first_slot = 0;          // send the next request in the first cycle after ring_rst_n rises

  // TRANSACTIONS BY TAG
  state_t      state [256];
  logic        is_write [256];
  logic [15:0] address [256];
  logic [31:0] write_data [256];
  bit          check [256];       // compare the read data with expected
  logic [31:0] expected [256];
  bit          want_retry [256];  // sent once, must come back as a retry
  bit          once [256];        // sent once, a retry ends it
  bit          retried [256];
  logic [31:0] read_data [256];
  bit          reset_overlap [256];
  int          queue [$];
  int          hold = 0;
  logic [7:0]  next_tag = 0;
  int          open_count = 0;

  // NODE AS SEEN FROM THE PORTS
  bit          node_busy = 0;
  int          busy_tag;
  int          busy_age;
  logic        sent_valid = 0;
  logic [63:0] sent_data;
  bit          sent_window = 1;  // sampled while the node may still have been in reset
  int          window_tag = -1;
  bit          maybe_taken = 0;
  int          high_edges = 0;
  int          low_edges = 0;
  int          compute_low_edges = 0;

  // COUNTS
  int          errors = 0;
  int          total_retries = 0;
  int          total_forwarded = 0;
  int          total_responses = 0;
  int          total_lost = 0;

  initial begin
    foreach (state[i])
      state[i] = FREE;
    ring_in_valid = 0;
    ring_in_data = '0;
  end

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ns ring: %s", $realtime, text);
  endfunction

  // REQUESTS FROM THE SEQUENCER
  function automatic int issue(input bit write, input logic [15:0] addr, input logic [31:0] data,
                               input bit check_read, input logic [31:0] value, input bit retry_only);
    int tag;
    tag = next_tag;
    if (state[tag] != FREE && state[tag] != DONE)
      fail($sformatf("tag %0d reused while open", tag));
    next_tag++;
    state[tag] = QUEUED;
    is_write[tag] = write;
    address[tag] = addr;
    write_data[tag] = write ? data : 32'd0;
    check[tag] = check_read;
    expected[tag] = value;
    want_retry[tag] = retry_only;
    once[tag] = retry_only;
    retried[tag] = 0;
    reset_overlap[tag] = 0;
    read_data[tag] = 'x;
    queue.push_back(tag);
    open_count++;
    return tag;
  endfunction

  // A request that is not sent again after a retry, so that its first answer can be judged.
  function automatic int issue_once(input bit write, input logic [15:0] addr, input logic [31:0] data,
                                    input logic [31:0] value);
    int tag;
    tag = issue(write, addr, data, !write, value, 0);
    once[tag] = 1;
    return tag;
  endfunction

  function automatic bit queued(input int tag);
    return state[tag] == QUEUED;
  endfunction

  task automatic wait_done(input int tag);
    while (state[tag] != DONE)
      @(posedge ring_clk);
  endtask

  task automatic wait_idle();
    while (open_count != 0)
      @(posedge ring_clk);
  endtask

  task automatic write(input logic [15:0] addr, input logic [31:0] data);
    void'(issue(1, addr, data, 0, 0, 0));
  endtask

  task automatic read_check(input logic [15:0] addr, input logic [31:0] value);
    void'(issue(0, addr, 0, 1, value, 0));
  endtask

  task automatic read(input logic [15:0] addr, output logic [31:0] value);
    int tag;
    tag = issue(0, addr, 0, 0, 0, 0);
    wait_done(tag);
    value = read_data[tag];
  endtask

  function automatic logic [63:0] flit(input logic [1:0] op, input logic [5:0] node, input logic [7:0] tag,
                                       input logic [15:0] addr, input logic [31:0] data);
    return {op, node, tag, addr, data};
  endfunction

  function automatic bit request_to_node(input logic [63:0] data);
    return data[63:62] <= OP_WRITE && data[61:56] == NODE;
  endfunction

  function automatic logic [63:0] other_flit();
    logic [5:0] node;
    logic [1:0] op;
    op = 2'($urandom_range(0, 3));
    node = 6'($urandom_range(0, 63));
    if (op <= OP_WRITE && node == NODE)
      node = node + 6'd1;
    return flit(op, node, 8'($urandom), 16'($urandom), $urandom);
  endfunction

  function automatic void finish(input int tag);
    state[tag] = DONE;
    open_count--;
  endfunction

  function automatic void requeue(input int tag);
    state[tag] = QUEUED;
    queue.push_back(tag);
  endfunction

  // SLOT CHECK
  // Every flit that the node sampled at the previous edge shows its outcome at this edge: forwarded unchanged,
  // taken (an empty slot), or turned into a retry. A response may only fill a slot that arrived empty.
  task automatic check_slot();
    logic [7:0] tag;
    if (sent_valid && request_to_node(sent_data)) begin
      tag = sent_data[55:48];
      if (ring_out_valid !== 1'b1) begin
        if (ring_out_valid !== 1'b0)
          fail("ring_out_valid unknown");
        if (sent_window) begin
          // A node still in reset drops it. Only a response or a retry of a later copy shows that it was taken.
          if (!node_busy) begin
            node_busy = 1;
            busy_tag = tag;
            busy_age = 0;
            maybe_taken = 1;
            state[tag] = TAKEN;
          end
          return;
        end
        if (node_busy && !(maybe_taken && tag == busy_tag))
          fail($sformatf("request tag %0d taken while tag %0d is outstanding", tag, busy_tag));
        if (compute_low_edges > RESET_ACT_EDGES)
          fail($sformatf("request tag %0d taken during a compute reset", tag));
        state[tag] = TAKEN;
        node_busy = 1;
        busy_tag = tag;
        busy_age = 0;
        maybe_taken = 0;
      end else if (ring_out_data === flit(OP_RETRY, NODE, tag, sent_data[47:32], 32'd0)) begin
        total_retries++;
        if (node_busy && maybe_taken && tag == busy_tag) begin
          if (!sent_window)
            maybe_taken = 0;
        end else if (once[tag]) begin
          retried[tag] = 1;
          finish(tag);
        end
        else if (tag != window_tag)
          requeue(tag);
      end else begin
        fail($sformatf("request %h came out as %h", sent_data, ring_out_data));
        if (tag != window_tag)
          requeue(tag);
      end
    end else if (sent_valid) begin
      total_forwarded++;
      if (ring_out_valid !== 1'b1 || ring_out_data !== sent_data)
        fail($sformatf("flit %h forwarded as valid %b data %h", sent_data, ring_out_valid, ring_out_data));
    end else if (ring_out_valid === 1'b1) begin
      tag = ring_out_data[55:48];
      if (!node_busy)
        fail($sformatf("flit %h in an empty slot with nothing outstanding", ring_out_data));
      else if (tag != busy_tag || ring_out_data[61:56] != NODE || ring_out_data[47:32] != address[busy_tag]
               || (ring_out_data[63:62] == OP_RETRY && ring_out_data[31:0] != 0))
        fail($sformatf("response %h does not match tag %0d address %h", ring_out_data, busy_tag, address[busy_tag]));
      else if (ring_out_data[63:62] == OP_RETRY) begin
        // refused table write or compute reset
        node_busy = 0;
        total_retries++;
        if (!reset_overlap[busy_tag] && !(is_write[busy_tag] && address[busy_tag] >= REG_TABLE
                                         && address[busy_tag] < REG_TABLE + 16'd32))
          fail($sformatf("retry %h as the response to a request that may not be refused", ring_out_data));
        if (once[busy_tag]) begin
          retried[busy_tag] = 1;
          finish(busy_tag);
        end else
          requeue(busy_tag);
      end else if (ring_out_data[63:62] != OP_RESPONSE)
        fail($sformatf("flit %h in an empty slot is not a response", ring_out_data));
      else begin
        total_responses++;
        node_busy = 0;
        maybe_taken = 0;
        read_data[busy_tag] = ring_out_data[31:0];
        if (want_retry[busy_tag])
          fail($sformatf("request tag %0d accepted, a retry was expected", busy_tag));
        if (is_write[busy_tag] && ring_out_data[31:0] != 0)
          fail($sformatf("write response %h carries data", ring_out_data));
        if (!is_write[busy_tag] && check[busy_tag] && ring_out_data[31:0] !== expected[busy_tag])
          fail($sformatf("read %h gave %h, expected %h", address[busy_tag], ring_out_data[31:0], expected[busy_tag]));
        finish(busy_tag);
      end
    end else if (ring_out_valid !== 1'b0) begin
      fail("ring_out_valid unknown");
    end
  endtask

  // NEXT SLOT
  // After a ring reset the first request goes out in every slot until one is sampled by a node that is surely out
  // of reset, because an empty slot cannot tell a dropped request from a taken one.
  task automatic send_slot();
    int tag;
    bit request_open;
    request_open = node_busy;
    foreach (state[i])
      if (state[i] == SENT)
        request_open = 1;
    if (hold > 0)
      hold--;
    ring_in_valid <= 0;
    ring_in_data <= '0;
    if (window_tag >= 0) begin
      tag = window_tag;
      ring_in_valid <= 1;
      ring_in_data <= flit(is_write[tag] ? OP_WRITE : OP_READ, NODE, 8'(tag), address[tag], write_data[tag]);
      if (high_edges + 1 > RESET_END_EDGES) begin
        window_tag = -1;
        if (state[tag] == QUEUED)
          state[tag] = SENT;
      end
    end else if (queue.size() != 0 && hold == 0 && (back_to_back || !request_open)
                 && $urandom_range(0, 99) >= traffic_percent) begin
      tag = queue.pop_front();
      state[tag] = SENT;
      ring_in_valid <= 1;
      ring_in_data <= flit(is_write[tag] ? OP_WRITE : OP_READ, NODE, 8'(tag), address[tag], write_data[tag]);
      hold = $urandom_range(0, max_resend_gap);
    end else if ($urandom_range(0, 99) < traffic_percent) begin
      ring_in_valid <= 1;
      ring_in_data <= other_flit();
    end
  endtask

  // RING CYCLE
  always @(posedge ring_clk) begin
    if (rst_n === 1'b0)
      compute_low_edges++;
    else
      compute_low_edges = 0;

    if (ring_rst_n !== 1'b1) begin
      low_edges++;
      high_edges = 0;
      if (low_edges > RESET_ACT_EDGES && ring_out_valid !== 1'b0)
        fail("ring_out_valid not low in ring reset");
      if (node_busy) begin
        total_lost++;
        finish(busy_tag);
        node_busy = 0;
        maybe_taken = 0;
      end
      if (sent_valid && request_to_node(sent_data) && state[int'(sent_data[55:48])] == SENT)
        requeue(int'(sent_data[55:48]));
      if (ring_in_valid && request_to_node(ring_in_data) && state[int'(ring_in_data[55:48])] == SENT)
        requeue(int'(ring_in_data[55:48]));
      sent_valid = 0;
      ring_in_valid <= 0;
      ring_in_data <= '0;
    end else begin
      low_edges = 0;
      high_edges++;
      check_slot();
      if (node_busy) begin
        busy_age++;
        if (compute_low_edges > 0)
          reset_overlap[busy_tag] = 1;
        if (busy_age > RESPONSE_TIMEOUT) begin
          if (maybe_taken && window_tag < 0) begin
            // every copy sent in the window was dropped
            node_busy = 0;
            maybe_taken = 0;
            total_lost++;
            requeue(busy_tag);
          end else begin
            fail($sformatf("no response to tag %0d address %h", busy_tag, address[busy_tag]));
            finish(busy_tag);
            node_busy = 0;
          end
        end
      end
      sent_valid = ring_in_valid;
      sent_data = ring_in_data;
      sent_window = high_edges <= RESET_END_EDGES;

      if (high_edges == 1 && first_slot && queue.size() != 0)
        window_tag = queue.pop_front();
      if (high_edges == 1)
        first_slot = 0;
      if (high_edges + 1 > RESET_END_EDGES || window_tag >= 0)
        send_slot();
      else begin
        ring_in_valid <= 0;
        ring_in_data <= '0;
      end
    end
  end

endmodule
