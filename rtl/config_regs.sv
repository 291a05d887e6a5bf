// Configuration and status registers of the verifier, reached from the register ring.
module config_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [15:0] cfg_address,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic        cfg_retry,
  output logic [31:0] cfg_rdata,
  output logic [31:0] threshold,
  output logic [15:0] max_samples,
  input  logic [4:0]  table_index,
  output logic [15:0] table_value,
  input  logic        frame_busy,
  input  logic [2:0]  phase,
  input  logic        overflow_last,
  input  logic [15:0] samples_done,
  input  logic [10:0] best_inliers,
  input  logic        frame_error,
  input  logic        dropped,
  input  logic [15:0] solve_cycles,
  input  logic        solve_posted,
  input  logic        frame_done
);

  // REGISTER MAP
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_THRESHOLD = 16'h0001;
  localparam logic [15:0] ADDRESS_MAX_SAMPLES = 16'h0002;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0003;
  localparam logic [15:0] ADDRESS_SAMPLES_DONE = 16'h0004;
  localparam logic [15:0] ADDRESS_BEST_INLIERS = 16'h0005;
  localparam logic [15:0] ADDRESS_FRAME_ERRORS = 16'h0006;
  localparam logic [15:0] ADDRESS_DROPPED = 16'h0007;
  localparam logic [15:0] ADDRESS_FRAMES = 16'h0008;
  localparam logic [15:0] ADDRESS_SOLVE_CYCLES = 16'h0009;
  localparam logic [10:0] TABLE_PAGE = 11'h001;      // 0x0020 to 0x003F

  localparam logic [31:0] ID_VALUE = 32'h5241_4E53;
  localparam logic [31:0] THRESHOLD_RESET = 32'h0000_4000;
  localparam logic [15:0] MAX_SAMPLES_RESET = 16'd500;

  // Required sample counts for 99% confidence with five-point samples, from
  // tests/unit/ports/table_reset.py.
  localparam logic [15:0] TABLE_RESET [32] = '{
    16'd65535, 16'd65535, 16'd65535, 16'd65535, 16'd65535, 16'd49446, 16'd19870, 16'd9192,
    16'd4714,  16'd2615,  16'd1543,  16'd958,   16'd619,   16'd414,   16'd286,   16'd202,
    16'd146,   16'd107,   16'd80,    16'd61,    16'd46,    16'd36,    16'd28,    16'd22,
    16'd17,    16'd14,    16'd11,    16'd9,     16'd7,     16'd5,     16'd4,     16'd3
  };

  logic        request;
  logic        captured;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;
  logic        table_hit;
  logic        table_locked;
  logic [31:0] read_value;

  logic [15:0] max_samples_value;
  logic [15:0] table_entry [32];
  logic [15:0] samples_last;
  logic [10:0] best_last;
  logic [15:0] frame_errors;
  logic [15:0] dropped_count;
  logic [15:0] frames;
  logic [15:0] solve_longest;                        // longest solve so far in this frame
  logic [15:0] solve_last;                           // longest solve of the last frame

  // CROSSING
  sync_2ff u_req_sync (
    .clk(clk),
    .d  (cfg_req),
    .q  (request)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      captured <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      captured <= request && !cfg_ack && !captured;
      if (captured) begin
        cfg_ack <= 1'b1;
      end else if (!request) begin
        cfg_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request && !cfg_ack && !captured) begin
      access_write <= cfg_write;
      access_address <= cfg_address;
      access_data <= cfg_wdata;
    end
  end

  // ACCESS
  assign table_hit = access_address[15:5] == TABLE_PAGE;
  assign table_locked = access_write && table_hit && frame_busy;

  always_comb begin
    read_value = '0;
    if (table_hit) begin
      read_value = {16'd0, table_entry[access_address[4:0]]};
    end else begin
      case (access_address)
        ADDRESS_ID: read_value = ID_VALUE;
        ADDRESS_THRESHOLD: read_value = threshold;
        ADDRESS_MAX_SAMPLES: read_value = {16'd0, max_samples_value};
        ADDRESS_STATUS: read_value = {23'd0, overflow_last, 5'd0, phase};
        ADDRESS_SAMPLES_DONE: read_value = {16'd0, samples_last};
        ADDRESS_BEST_INLIERS: read_value = {21'd0, best_last};
        ADDRESS_FRAME_ERRORS: read_value = {16'd0, frame_errors};
        ADDRESS_DROPPED: read_value = {16'd0, dropped_count};
        ADDRESS_FRAMES: read_value = {16'd0, frames};
        ADDRESS_SOLVE_CYCLES: read_value = {16'd0, solve_last};
        default: read_value = '0;
      endcase
    end
  end

  // The answer is not reset, so that a compute reset after the access cannot clear
  // data that the ring node is about to sample.
  always_ff @(posedge clk) begin
    if (captured) begin
      cfg_retry <= table_locked;
      cfg_rdata <= access_write ? 32'd0 : read_value;
    end
  end

  // CONFIGURATION
  always_ff @(posedge clk) begin
    if (rst) begin
      threshold <= THRESHOLD_RESET;
      max_samples_value <= MAX_SAMPLES_RESET;
    end else if (captured && access_write) begin
      if (access_address == ADDRESS_THRESHOLD) begin
        threshold <= access_data;
      end
      if (access_address == ADDRESS_MAX_SAMPLES) begin
        max_samples_value <= access_data[15:0];
      end
    end
  end

  // A maximum of zero is passed on as one.
  assign max_samples = {max_samples_value[15:1], max_samples_value[0] || max_samples_value == 16'd0};

  // REQUIRED SAMPLE TABLE
  always_ff @(posedge clk) begin
    if (rst) begin
      table_entry <= TABLE_RESET;
    end else if (captured && access_write && table_hit && !frame_busy) begin
      table_entry[access_address[4:0]] <= access_data[15:0];
    end
  end

  assign table_value = table_entry[table_index];

  // STATUS
  always_ff @(posedge clk) begin
    if (rst) begin
      samples_last <= '0;
      best_last <= '0;
      frames <= '0;
    end else if (frame_done) begin
      samples_last <= samples_done;
      best_last <= best_inliers;
      frames <= frames + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      solve_longest <= '0;
      solve_last <= '0;
    end else if (frame_done) begin
      solve_longest <= '0;
      solve_last <= solve_longest;
    end else if (solve_posted && solve_cycles > solve_longest) begin
      solve_longest <= solve_cycles;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_errors <= '0;
    end else if (frame_error && frame_errors != 16'hFFFF) begin
      frame_errors <= frame_errors + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dropped_count <= '0;
    end else if (dropped && dropped_count != 16'hFFFF) begin
      dropped_count <= dropped_count + 16'd1;
    end
  end

endmodule
