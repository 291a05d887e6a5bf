// Unit bench of the solver against the C model.
module solver_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import "DPI-C" function int solver_kinds();
  import "DPI-C" function void solver_make_sample(input int kind, input int number,
                                                  output int unsigned words[70]);
  import "DPI-C" function int solver_reference(input int unsigned words[70],
                                               output shortint unsigned candidates[90],
                                               output int dropped, output int cycles, output int roots,
                                               output int bound);

  localparam int KIND_WIDE = 10;          // random kinds are 0, 1 and this

  logic          clk = 1'b0;
  logic          rst = 1'b1;
  logic          flush = 1'b0;
  logic          sq_avail = 1'b0;
  logic          sq_rd_en;
  logic [5:0]    sq_rd_beat;
  logic [63:0]   sq_rd_data;
  logic          sq_pop;
  logic          store_ce;
  logic          store_we;
  logic [6:0]    store_addr;
  logic [63:0]   store_wdata;
  logic [63:0]   store_rdata;
  logic          post_valid;
  logic          post_ready = 1'b0;
  logic [3:0]    post_count;
  logic          post_buffer;
  logic          post_release = 1'b0;
  logic          cand_rd_req = 1'b0;
  logic          cand_rd_buffer = 1'b0;
  logic [3:0]    cand_rd_index = '0;
  logic          cand_rd_valid;
  logic [143:0]  cand_rd_data;
  logic          dropped_pulse;
  logic          active;
  logic [15:0]   last_solve_cycles;

  always #1 clk = !clk;

  solver dut (.*);

  // QUEUE HEAD
  logic [63:0] beat [36];
  logic [5:0]  read_beat;
  logic        read_pending;

  always_ff @(posedge clk) begin
    read_pending <= sq_rd_en;
    read_beat <= sq_rd_beat;
    if (read_pending)
      sq_rd_data <= beat[read_beat];
    else
      sq_rd_data <= {$urandom, $urandom};
  end

  // STORE
  logic [63:0] store [128];

  always_ff @(posedge clk) begin
    if (store_ce && store_we)
      store[store_addr] <= store_wdata;
    if (store_ce && !store_we)
      store_rdata <= store[store_addr];
  end

  // EXPECTED RESULTS
  typedef struct {
    int               count;
    int               dropped;
    int               cycles;
    int               roots;
    int               kind;
    int               buffer;
    int               bound;
    int               number;
    shortint unsigned candidate [90];
  } expected_t;

  expected_t expected [$];
  expected_t posted [$];
  int errors = 0;
  int samples = 0;
  int dropped_seen = 0;
  int dropped_expected = 0;
  int worst_cycles = 0;
  int worst_service = 0;
  int kind_samples [16];
  int kind_candidates [16];
  int kind_dropped [16];
  int kind_shared [16];

  task automatic present(input int kind, input int number);
    int unsigned words [70];
    expected_t entry;
    solver_make_sample(kind, number, words);
    entry.count = solver_reference(words, entry.candidate, entry.dropped, entry.cycles, entry.roots,
                                   entry.bound);
    entry.kind = kind;
    entry.number = number;
    beat[0] = {16'd0, 16'(number), 32'd0};
    for (int index = 0; index < 35; index++)
      beat[index + 1] = {words[2 * index + 1], words[2 * index]};
    expected.push_back(entry);
    @(negedge clk);
    sq_avail = 1'b1;
    @(posedge clk iff sq_pop);
    @(negedge clk);
    sq_avail = 1'b0;
  endtask

  // SCORER
  always_ff @(posedge clk) begin
    post_ready <= ($urandom % 4) != 0;
    if (dropped_pulse)
      dropped_seen <= dropped_seen + 1;
  end

  always @(posedge clk) begin
    if (post_valid && post_ready) begin
      expected_t entry;
      entry = expected.pop_front();
      samples++;
      if (post_count != 4'(entry.count)) begin
        $error("sample %0d kind %0d: %0d candidates, model %0d", samples, entry.kind, post_count, entry.count);
        errors++;
      end
      if (entry.roots > 0 && int'(dut.bound) != entry.bound) begin
        $error("sample %0d: bound exponent %0d, model %0d", samples, dut.bound, entry.bound);
        errors++;
      end
      if (int'(last_solve_cycles) != entry.cycles) begin
        $error("sample %0d: solve time %0d, model %0d", samples, last_solve_cycles, entry.cycles);
        errors++;
      end
      if (int'(last_solve_cycles) > worst_cycles)
        worst_cycles = int'(last_solve_cycles);
      dropped_expected += entry.dropped;
      kind_samples[entry.kind]++;
      kind_candidates[entry.kind] += entry.count;
      kind_dropped[entry.kind] += entry.dropped;
      kind_shared[entry.kind] += entry.roots - entry.count - entry.dropped;
      entry.buffer = int'(post_buffer);
      posted.push_back(entry);
    end
  end

  initial begin : scorer
    forever begin
      expected_t entry;
      wait (posted.size() > 0);
      entry = posted[0];
      repeat ($urandom % 3000) @(posedge clk);
      for (int index = 0; index < entry.count; index++) begin
        int wait_cycles;
        logic [143:0] want;
        @(negedge clk);
        cand_rd_req = 1'b1;
        cand_rd_buffer = entry.buffer[0];
        cand_rd_index = 4'(index);
        wait_cycles = 0;
        do begin
          @(posedge clk);
          wait_cycles++;
        end while (!cand_rd_valid);
        for (int element = 0; element < 9; element++)
          want[16 * element +: 16] = entry.candidate[9 * index + element];
        if (cand_rd_data !== want) begin
          $error("sample %0d kind %0d candidate %0d: %h, model %h", entry.number, entry.kind, index,
                 cand_rd_data, want);
          errors++;
        end
        if (wait_cycles > worst_service)
          worst_service = wait_cycles;
        @(negedge clk);
        cand_rd_req = 1'b0;
      end
      @(negedge clk);
      post_release = 1'b1;
      @(negedge clk);
      post_release = 1'b0;
      void'(posted.pop_front());
    end
  end

  // SEQUENCE
  initial begin
    int number;
    int random_samples;
    int first;
    if (!$value$plusargs("random=%d", random_samples))
      random_samples = 300;
    if (!$value$plusargs("first=%d", first))
      first = 0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    number = 0;

    for (int kind = 2; kind < solver_kinds(); kind++) begin
      for (int copy = 0; copy < 4; copy++) begin
        present(kind, number);
        number++;
      end
    end

    // Wide sample 245 rounds a product tie with an addend far below it, a case random vectors rarely reach.
    present(KIND_WIDE, 245);

    number = first + 1000;
    for (int index = 0; index < random_samples; index++) begin
      present(index % 3 == 2 ? KIND_WIDE : index % 3, number);
      number++;
    end

    // Flush in the middle of a solve, then solve the same sample again.
    wait (expected.size() == 0 && posted.size() == 0);
    repeat (10) @(posedge clk);
    begin
      int unsigned words [70];
      solver_make_sample(3, 7, words);
      for (int index = 0; index < 35; index++)
        beat[index + 1] = {words[2 * index + 1], words[2 * index]};
      @(negedge clk);
      sq_avail = 1'b1;
      repeat (3000) @(posedge clk);
      @(negedge clk);
      flush = 1'b1;
      sq_avail = 1'b0;
      @(negedge clk);
      flush = 1'b0;
      if (post_valid) begin
        $error("post after flush");
        errors++;
      end
      present(3, 7);
    end

    wait (expected.size() == 0 && posted.size() == 0);
    repeat (50) @(posedge clk);
    if (active) begin
      $error("active stays high when idle");
      errors++;
    end
    if (dropped_seen != dropped_expected) begin
      $error("%0d dropped pulses, model %0d", dropped_seen, dropped_expected);
      errors++;
    end
    for (int kind = 0; kind < solver_kinds(); kind++)
      $display("kind %0d: %0d samples, %0d candidates, %0d dropped, %0d shared", kind, kind_samples[kind],
               kind_candidates[kind], kind_dropped[kind], kind_shared[kind]);
    $display("samples %0d, dropped %0d, worst solve %0d cycles, worst candidate read %0d cycles",
             samples, dropped_seen, worst_cycles, worst_service);
    if (worst_service > 16) begin
      $error("candidate read took %0d cycles", worst_service);
      errors++;
    end
    if (errors == 0)
      $display("SOLVER PASS");
    else
      $display("SOLVER FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #40_000_000;
    $error("watchdog");
    $finish;
  end

endmodule
