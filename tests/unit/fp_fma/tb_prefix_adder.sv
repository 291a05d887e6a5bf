// Exhaustive and random check of every prefix_adder network against a plain sum.
module tb_prefix_adder;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int KINDS = 4;
  localparam int WIDTHS = 11;
  localparam int WIDTH_LIST [WIDTHS] = '{1, 2, 3, 4, 5, 6, 7, 8, 23, 64, 76};
  localparam int EXHAUSTIVE_LIMIT = 8;
  localparam int RANDOM_VECTORS = 100000;

  function automatic string kind_name(int index);
    case (index)
      0: return "KOGGE_STONE";
      1: return "SKLANSKY";
      2: return "BRENT_KUNG";
      default: return "HAN_CARLSON";
    endcase
  endfunction

  int errors = 0;
  longint checks = 0;
  logic [KINDS*WIDTHS-1:0] done = '0;

  for (genvar k = 0; k < KINDS; k++) begin : kind
    for (genvar w = 0; w < WIDTHS; w++) begin : width
      localparam int WIDTH = WIDTH_LIST[w];
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic             cin;
      logic [WIDTH-1:0] sum;
      logic             cout;

      prefix_adder #(.WIDTH(WIDTH), .KIND(kind_name(k))) dut (
        .a    (a),
        .b    (b),
        .cin  (cin),
        .sum  (sum),
        .cout (cout)
      );

      task automatic check();
        logic [WIDTH:0] expected;
        #1;
        expected = {1'b0, a} + {1'b0, b} + {{WIDTH{1'b0}}, cin};
        checks++;
        if ({cout, sum} !== expected) begin
          errors++;
          if (errors <= 10)
            $display("FAIL %s WIDTH=%0d a=%h b=%h cin=%b got %h expected %h",
                     kind_name(k), WIDTH, a, b, cin, {cout, sum}, expected);
        end
      endtask

      initial begin
        if (WIDTH <= EXHAUSTIVE_LIMIT) begin
          for (int i = 0; i < (1 << (2 * WIDTH + 1)); i++) begin
            {cin, b, a} = (2 * WIDTH + 1)'(i);
            check();
          end
        end else begin
          for (int i = 0; i < RANDOM_VECTORS; i++) begin
            a = WIDTH'({$urandom, $urandom, $urandom});
            b = WIDTH'({$urandom, $urandom, $urandom});
            cin = 1'($urandom);
            // Long carry chains are rare in random data, so some vectors use b = ~a.
            if (i % 4 == 1)
              b = ~a;
            check();
          end
        end
        done[k*WIDTHS+w] = 1'b1;
      end
    end
  end

  initial begin
    wait (&done);
    $display("prefix_adder: %0d checks, %0d errors", checks, errors);
    if (errors != 0)
      $fatal(1, "prefix_adder check failed");
    $display("PASS prefix_adder");
    $finish;
  end

endmodule
