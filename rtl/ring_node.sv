// Register ring node with a four-phase crossing to the configuration registers.
module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,
  input  logic        clk_in_reset,   // compute domain reset, not yet synchronized
  output logic        cfg_req,
  output logic        cfg_write,
  output logic [15:0] cfg_address,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic        cfg_retry,
  input  logic [31:0] cfg_rdata
);

  localparam logic [1:0] OP_RETRY = 2'd3;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RESPOND
  } node_state_t;

  node_state_t state;
  logic        ack_seen;
  logic        compute_in_reset;
  logic [1:0]  in_op;
  logic [5:0]  in_node;
  logic        for_this_node;
  logic        take;
  logic        answer;
  logic [7:0]  tag;
  logic        response_retry;
  logic [31:0] response_data;

  // SYNCHRONIZERS
  sync_2ff u_ack_sync (
    .clk(ring_clk),
    .d  (cfg_ack),
    .q  (ack_seen)
  );

  sync_2ff u_compute_reset_sync (
    .clk(ring_clk),
    .d  (clk_in_reset),
    .q  (compute_in_reset)
  );

  // FLIT DECODE
  assign in_op = ring_in_data[63:62];
  assign in_node = ring_in_data[61:56];
  assign for_this_node = ring_in_valid && !in_op[1] && in_node == ransac_pkg::NODE_ID;

  // A new request also waits until the previous acknowledge is seen low, so that the
  // handshake does not depend on the ratio of the two clock periods.
  assign take = for_this_node && state == IDLE && !ack_seen && !compute_in_reset;
  assign answer = state == WAIT && (ack_seen || compute_in_reset);

  // REQUEST STATE
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      state <= IDLE;
      cfg_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= WAIT;
            cfg_req <= 1'b1;
          end
        end
        WAIT: begin
          if (answer) begin
            state <= RESPOND;
            cfg_req <= 1'b0;
          end
        end
        default: begin
          if (!ring_in_valid) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // HELD REQUEST
  always_ff @(posedge ring_clk) begin
    if (take) begin
      cfg_write <= in_op[0];
      cfg_address <= ring_in_data[47:32];
      cfg_wdata <= ring_in_data[31:0];
      tag <= ring_in_data[55:48];
    end
  end

  // A compute reset seen before the acknowledge turns the answer into a retry.
  always_ff @(posedge ring_clk) begin
    if (answer) begin
      response_retry <= compute_in_reset || cfg_retry;
      response_data <= compute_in_reset || cfg_retry ? 32'd0 : cfg_rdata;
    end
  end

  // RING OUTPUT
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
    end else if (ring_in_valid) begin
      ring_out_valid <= !take;
    end else begin
      ring_out_valid <= state == RESPOND;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid) begin
      ring_out_data[63:62] <= for_this_node ? OP_RETRY : in_op;
      ring_out_data[61:32] <= ring_in_data[61:32];
      ring_out_data[31:0] <= for_this_node ? 32'd0 : ring_in_data[31:0];
    end else if (state == RESPOND) begin
      ring_out_data <= {1'b1, response_retry, ransac_pkg::NODE_ID, tag, cfg_address, response_data};
    end
  end

endmodule
