package bench_pkg;

  // RING FLITS
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_RESPONSE = 2'd2;
  localparam logic [1:0] OP_RETRY = 2'd3;

  // REGISTER MAP
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_THRESHOLD = 16'h0001;
  localparam logic [15:0] REG_MAX_SAMPLES = 16'h0002;
  localparam logic [15:0] REG_STATUS = 16'h0003;
  localparam logic [15:0] REG_SAMPLES_DONE = 16'h0004;
  localparam logic [15:0] REG_BEST_INLIERS = 16'h0005;
  localparam logic [15:0] REG_FRAME_ERRORS = 16'h0006;
  localparam logic [15:0] REG_DROPPED = 16'h0007;
  localparam logic [15:0] REG_FRAMES = 16'h0008;
  localparam logic [15:0] REG_SOLVE_CYCLES = 16'h0009;
  localparam logic [15:0] REG_TABLE = 16'h0020;
  localparam logic [31:0] ID_VALUE = 32'h52414E53;
  localparam logic [31:0] THRESHOLD_RESET = 32'h00004000;
  localparam logic [31:0] MAX_SAMPLES_RESET = 32'd500;

  // RESET TIMING AT THE PORTS
  localparam int RESET_ACT_EDGES = 5;     // edges after a reset pin falls until the outputs show reset values
  localparam int RESET_END_EDGES = 3;     // edges after a reset pin rises until the synchronized reset ends
  localparam int RST_MIN_CLK = 48;        // shortest rst_n pulse in clk cycles
  localparam int RING_RST_MIN_RING = 8;   // shortest ring_rst_n pulse in ring_clk cycles

  // CASE FILE BOUNDS
  localparam int CORR_LINES = 1100;
  localparam int DSP_BEATS = 1440;
  localparam int EXPECT_WORDS = 520;
  localparam int CONFIG_LINES = 34;
  localparam int META_LINES = 10;

  // SLOW DSP PACE
  localparam int SLOW_SAMPLE_CYCLES = 30000;

  function automatic logic [31:0] table_reset(input int index);
    real ratio;
    real required;
    if (index == 0)
      return 32'd65535;
    ratio = index / 32.0;
    required = $ceil($ln(0.01) / $ln(1.0 - ratio ** 5));
    if (required > 65535.0)
      return 32'd65535;
    return 32'($rtoi(required));
  endfunction

endpackage
