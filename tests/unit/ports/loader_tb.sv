// Unit bench of the correspondence loader and the banks, each on its own gated clock.
module loader_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst;

  always #0.625 clk = !clk;

  reset_sync u_rst_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .rst  (rst)
  );

  // DESIGN
  logic        corr_valid = 1'b0;
  logic [63:0] corr_data = '0;
  logic        corr_last = 1'b0;
  logic        corr_ready;
  logic        load_allow = 1'b1;
  logic        wr_en;
  logic [9:0]  wr_index;
  logic [63:0] wr_data;
  logic        load_done;
  logic [10:0] n_corr;
  logic        overflow;
  logic        loader_active;
  logic        loader_clk;
  logic        rd_en = 1'b0;
  logic [9:0]  rd_index = '0;
  logic        rd_valid;
  logic [63:0] rd_data;
  logic [7:0]  bank_active;
  logic [7:0]  bank_clk;

  clock_gate u_loader_gate (
    .clk        (clk),
    .enable     (loader_active | rst),
    .test_enable(1'b0),
    .gated_clk  (loader_clk)
  );

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank_gate
    clock_gate u_bank_gate (
      .clk        (clk),
      .enable     (bank_active[bank] | rst),
      .test_enable(1'b0),
      .gated_clk  (bank_clk[bank])
    );
  end

  corr_loader u_loader (
    .clk       (loader_clk),
    .rst       (rst),
    .corr_valid(corr_valid),
    .corr_data (corr_data),
    .corr_last (corr_last),
    .corr_ready(corr_ready),
    .load_allow(load_allow),
    .wr_en     (wr_en),
    .wr_index  (wr_index),
    .wr_data   (wr_data),
    .load_done (load_done),
    .n_corr    (n_corr),
    .overflow  (overflow),
    .active    (loader_active)
  );

  corr_banks u_banks (
    .bank_clk   (bank_clk),
    .clk        (clk),
    .rst        (rst),
    .wr_en      (wr_en),
    .wr_index   (wr_index),
    .wr_data    (wr_data),
    .rd_en      (rd_en),
    .rd_index   (rd_index),
    .rd_valid   (rd_valid),
    .rd_data    (rd_data),
    .bank_active(bank_active)
  );

  // CHECKS
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  logic [63:0] expected [1024];
  int          taken = 0;            // words transferred in this frame
  int          done_pulses = 0;
  int          gap_percent = 30;
  bit          ready_must_be_low = 1'b0;
  logic        allow_before = 1'b1;

  logic rst_before = 1'b0;
  logic reset_acted = 1'b0;

  // Everything is sampled in the middle of the cycle and driven just after the rising edge.
  // The root gate passes its first edge one cycle after the synchronized reset rises.
  always @(negedge clk) begin
    rst_before <= rst;
    reset_acted <= reset_acted || rst_before;
    if (!rst && reset_acted) begin
      if (corr_valid && corr_ready) begin
        if (ready_must_be_low) begin
          fail("a word was taken after corr_last or with load_allow low");
        end
        if (taken < 1024) begin
          expected[taken] = corr_data;
        end
        taken++;
      end
      if (load_done) begin
        done_pulses++;
      end
      if (wr_en && int'(wr_index) >= taken) begin
        fail($sformatf("bank write of index %0d with %0d words taken", wr_index, taken));
      end
      if (wr_en && wr_data != expected[wr_index]) begin
        fail($sformatf("bank write of index %0d carries %h", wr_index, wr_data));
      end
      // Ready follows load_allow one cycle later.
      if (corr_ready && !allow_before) begin
        fail("corr_ready high one cycle after load_allow was low");
      end
      allow_before <= load_allow;
    end else if (rst_before && corr_ready !== 1'b0) begin
      fail("corr_ready high in reset");
    end
  end

  // Expected read stream, four cycles deep
  logic        read_pipe_valid [5] = '{default: 1'b0};
  logic [9:0]  read_pipe_index [5];
  int          reads_checked = 0;

  always @(negedge clk) begin
    read_pipe_valid[0] = rd_en && !rst;
    read_pipe_index[0] = rd_index;
    if (!rst && reset_acted) begin
      if (rd_valid != read_pipe_valid[4]) begin
        fail($sformatf("rd_valid %b where %b was due", rd_valid, read_pipe_valid[4]));
      end else if (rd_valid) begin
        reads_checked++;
        if (rd_data != expected[read_pipe_index[4]]) begin
          fail($sformatf("index %0d reads %h, expected %h", read_pipe_index[4], rd_data,
                         expected[read_pipe_index[4]]));
        end
      end
    end
    for (int stage = 4; stage > 0; stage--) begin
      read_pipe_valid[stage] = read_pipe_valid[stage - 1];
      read_pipe_index[stage] = read_pipe_index[stage - 1];
    end
  end

  // FEATURE MATCHER
  task automatic next_cycle();
    @(posedge clk);
    #0.2;
  endtask

  task automatic offer_set(int count, bit hold_allow_gaps = 0);
    bit accepted;
    for (int word = 0; word < count; word++) begin
      while ($urandom_range(0, 99) < gap_percent) begin
        corr_valid = 1'b0;
        next_cycle();
      end
      corr_valid = 1'b1;
      corr_data = {$urandom, $urandom};
      corr_last = word == count - 1;
      do begin
        if (hold_allow_gaps && gaps_running == 0 && $urandom_range(0, 19) == 0) begin
          fork
            allow_gap($urandom_range(1, 6));
          join_none
        end
        @(negedge clk);
        accepted = corr_ready && !rst;
        next_cycle();
      end while (!accepted);
    end
    corr_valid = 1'b0;
    corr_last = 1'b0;
    wait (gaps_running == 0);
  endtask

  int gaps_running = 0;

  task automatic allow_gap(int cycles);
    gaps_running++;
    load_allow = 1'b0;
    repeat (cycles) next_cycle();
    load_allow = 1'b1;
    gaps_running--;
  endtask

  task automatic read_back(int count, bit random_order);
    for (int read = 0; read < count; read++) begin
      rd_en = 1'b1;
      rd_index = random_order ? 10'($urandom_range(0, count - 1)) : 10'(read);
      next_cycle();
      if ($urandom_range(0, 9) == 0) begin
        rd_en = 1'b0;
        next_cycle();
      end
    end
    rd_en = 1'b0;
    repeat (6) next_cycle();
  endtask

  task automatic run_frame(int count, bit allow_gaps);
    taken = 0;
    done_pulses = 0;
    offer_set(count, allow_gaps);
    finish_frame(count);
  endtask

  // The matcher offers the next set's first word at once, which must wait.
  task automatic finish_frame(int count);
    int expected_n;
    ready_must_be_low = 1'b1;
    corr_valid = 1'b1;
    corr_data = {$urandom, $urandom};
    repeat (2) next_cycle();
    while (done_pulses == 0) begin
      next_cycle();
    end
    expected_n = count > 1024 ? 1024 : count;
    if (n_corr != 11'(expected_n) || overflow != (count > 1024)) begin
      fail($sformatf("set of %0d: n_corr %0d overflow %b", count, n_corr, overflow));
    end
    // The frame runs with load_allow low, then the next set may come.
    load_allow = 1'b0;
    repeat (3) next_cycle();
    if (done_pulses != 1) begin
      fail($sformatf("set of %0d: %0d load_done pulses", count, done_pulses));
    end
    read_back(expected_n, 0);
    read_back(expected_n, 1);
    corr_valid = 1'b0;
    ready_must_be_low = 1'b0;
    load_allow = 1'b1;
    next_cycle();
    $display("set of %0d: n_corr %0d, overflow %b", count, n_corr, overflow);
  endtask

  // WATCHDOG
  initial begin
    #2ms;
    $fatal(1, "loader_tb: FAIL (watchdog)");
  end

  initial begin
    repeat (3) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    wait (rst == 1'b0);

    run_frame(1, 0);
    run_frame(5, 0);
    run_frame(1024, 0);
    run_frame(1100, 1);
    gap_percent = 0;
    run_frame(1024, 1);
    gap_percent = 60;
    run_frame(333, 1);

    // Compute reset in mid-load, then a word offered in the first cycle after the reset.
    gap_percent = 10;
    taken = 0;
    fork
      offer_set(600);
      begin
        repeat (200) next_cycle();
        rst_n = 1'b0;
        repeat (48) next_cycle();
        rst_n = 1'b1;
      end
    join_any
    wait (rst == 1'b1);
    disable fork;
    corr_valid = 1'b1;
    corr_last = 1'b1;
    load_allow = 1'b1;
    wait (rst == 1'b0);
    taken = 0;
    done_pulses = 0;
    next_cycle();
    if (!corr_ready || taken != 0) begin
      fail("corr_ready not high in the first cycle after reset");
    end
    next_cycle();
    corr_valid = 1'b0;
    corr_last = 1'b0;
    finish_frame(1);
    run_frame(77, 0);

    if (errors == 0 && reads_checked > 4000) begin
      $display("loader_tb: %0d reads checked", reads_checked);
      $display("loader_tb: PASS");
    end else begin
      $fatal(1, "loader_tb: FAIL (%0d errors, %0d reads)", errors, reads_checked);
    end
    $finish;
  end

endmodule
