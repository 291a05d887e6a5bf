// Counter of every SRAM macro's accesses by frame phase, bound into ransac and written out with +sram_counts=FILE.
module sram_access_monitor #(
  parameter int MACROS = 10,
  parameter int BANKS = 8
) (
  input logic              clk,
  input logic              rst,
  input logic [2:0]        phase,
  input logic              scoring,        // a scorer round is live
  input logic              read_request,   // scorer's bank read
  input logic              write_request,  // loader's bank write
  input logic [MACROS-1:0] macro_clk,
  input logic [MACROS-1:0] macro_ce,
  input logic [MACROS-1:0] macro_we
);

  localparam int PHASES = 8;

  function automatic string macro_name(int index);
    if (index < BANKS)
      return $sformatf("u_banks.u_bank[%0d]", index);
    return index == BANKS ? "u_queue.u_queue_ram" : "u_store";
  endfunction

  // COUNTS
  // Phases are those of frame_ctrl, and reset edges are kept apart, since every root gate opens in reset.
  longint cycles [PHASES];
  longint reset_cycles;
  longint read_requests [PHASES];
  longint write_requests [PHASES];
  longint shared_bank_cycles;
  longint reads [MACROS][PHASES];
  longint writes [MACROS][PHASES];
  longint idle_edges [MACROS][PHASES];
  longint reset_edges [MACROS];
  longint scoring_cycles;
  longint scoring_reads [MACROS];
  longint scoring_writes [MACROS];
  longint enabled_cycles [MACROS];
  longint accesses [MACROS];

  // FREE CLOCK
  // A chip enable seen on the free clock must meet an edge of the macro's own clock, else the access is lost.
  always @(posedge clk) begin
    if (rst === 1'b1) begin
      reset_cycles++;
    end else if (!$isunknown(phase)) begin
      cycles[phase]++;
      if (scoring === 1'b1)
        scoring_cycles++;
      if (read_request === 1'b1)
        read_requests[phase]++;
      if (write_request === 1'b1)
        write_requests[phase]++;
      if ($countones(macro_ce[BANKS-1:0]) > 1)
        shared_bank_cycles++;
      for (int m = 0; m < MACROS; m++) begin
        if (macro_ce[m] === 1'b1)
          enabled_cycles[m]++;
      end
    end
  end

  // MACRO CLOCKS
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    always @(posedge macro_clk[m]) begin
      if (rst === 1'b1) begin
        reset_edges[m]++;
      end else if (!$isunknown(phase)) begin
        if (macro_ce[m] !== 1'b1) begin
          idle_edges[m][phase]++;
        end else begin
          accesses[m]++;
          if (macro_we[m] === 1'b1) begin
            writes[m][phase]++;
            if (scoring === 1'b1)
              scoring_writes[m]++;
          end else begin
            reads[m][phase]++;
            if (scoring === 1'b1)
              scoring_reads[m]++;
          end
        end
      end
    end
  end

  // REPORT
  final begin
    string path;
    int file;
    if ($value$plusargs("sram_counts=%s", path)) begin
      file = $fopen(path, "w");
      if (file == 0) begin
        $display("ERROR sram_access_monitor: cannot write %s", path);
      end else begin
        $fdisplay(file, "# phase cycles read_requests write_requests");
        for (int p = 0; p < PHASES; p++)
          $fdisplay(file, "cycles %0d %0d %0d %0d", p, cycles[p], read_requests[p], write_requests[p]);
        $fdisplay(file, "reset_cycles %0d", reset_cycles);
        $fdisplay(file, "scoring_cycles %0d", scoring_cycles);
        $fdisplay(file, "shared_bank_cycles %0d", shared_bank_cycles);
        $fdisplay(file, "# macro phase reads writes idle_edges");
        for (int m = 0; m < MACROS; m++) begin
          for (int p = 0; p < PHASES; p++)
            $fdisplay(file, "macro %s %0d %0d %0d %0d", macro_name(m), p, reads[m][p], writes[m][p],
                      idle_edges[m][p]);
          $fdisplay(file, "reset_edges %s %0d", macro_name(m), reset_edges[m]);
          $fdisplay(file, "enabled_cycles %s %0d %0d", macro_name(m), enabled_cycles[m], accesses[m]);
          $fdisplay(file, "scoring %s %0d %0d", macro_name(m), scoring_reads[m], scoring_writes[m]);
        end
        $fclose(file);
      end
    end
  end

endmodule

// BINDING
// Macro order: the eight banks, the sample queue's macro, the store.
bind ransac sram_access_monitor u_sram_access_monitor (
  .clk          (clk),
  .rst          (rst),
  .phase        (phase),
  .scoring      (u_scorer.u_ctrl.round_live),
  .read_request (bank_read),
  .write_request(bank_write),
  .macro_clk    ({u_store.u_macro.clk, u_queue.u_queue_ram.u_macro.clk,
                  u_banks.u_bank[7].u_macro.clk, u_banks.u_bank[6].u_macro.clk,
                  u_banks.u_bank[5].u_macro.clk, u_banks.u_bank[4].u_macro.clk,
                  u_banks.u_bank[3].u_macro.clk, u_banks.u_bank[2].u_macro.clk,
                  u_banks.u_bank[1].u_macro.clk, u_banks.u_bank[0].u_macro.clk}),
  .macro_ce     ({u_store.u_macro.ce_in, u_queue.u_queue_ram.u_macro.ce_in,
                  u_banks.u_bank[7].u_macro.ce_in, u_banks.u_bank[6].u_macro.ce_in,
                  u_banks.u_bank[5].u_macro.ce_in, u_banks.u_bank[4].u_macro.ce_in,
                  u_banks.u_bank[3].u_macro.ce_in, u_banks.u_bank[2].u_macro.ce_in,
                  u_banks.u_bank[1].u_macro.ce_in, u_banks.u_bank[0].u_macro.ce_in}),
  .macro_we     ({u_store.u_macro.we_in, u_queue.u_queue_ram.u_macro.we_in,
                  u_banks.u_bank[7].u_macro.we_in, u_banks.u_bank[6].u_macro.we_in,
                  u_banks.u_bank[5].u_macro.we_in, u_banks.u_bank[4].u_macro.we_in,
                  u_banks.u_bank[3].u_macro.we_in, u_banks.u_bank[2].u_macro.we_in,
                  u_banks.u_bank[1].u_macro.we_in, u_banks.u_bank[0].u_macro.we_in})
);
