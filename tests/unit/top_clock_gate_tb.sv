`timescale 1ps/1ps

module top_clock_gate_tb;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;

  bse_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  int errors = 0;
  int expected_edges = 0;
  int gated_edges = 0;
  logic open_at_edge;

  initial forever #357 clk = ~clk;

  // the gate must pass exactly the edges whose enable was set before the rising edge
  always @(posedge clk) begin
    open_at_edge = enable || test_enable;
    if (open_at_edge) begin
      expected_edges++;
    end
  end

  always @(posedge gated_clk) begin
    gated_edges++;
    if (!clk) begin
      errors++;
      $display("%0t ERROR gated clock rose while the clock is low", $time);
    end
  end

  // a changing enable in the high phase must not cut or stretch the pulse
  always @(gated_clk or clk) begin
    #1;
    if (gated_clk !== (clk && open_at_edge)) begin
      errors++;
      $display("%0t ERROR gated clock %b, clock %b, enable at the edge %b", $time, gated_clk, clk, open_at_edge);
    end
  end

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    repeat (4000) begin
      #(1 + $urandom % 700);
      // no change on the edge itself, which would be a setup violation
      if ($time % 357 < 3 || $time % 357 > 354) begin
        #5;
      end
      case ($urandom % 8)
        0: test_enable = $urandom % 2;
        default: enable = $urandom % 2;
      endcase
    end
    // scan enable alone opens the gate
    enable = 1'b0;
    test_enable = 1'b1;
    repeat (10) @(posedge clk);
    #10;
    test_enable = 1'b0;
    repeat (3) @(posedge clk);
    #10;
    $display("%0d clock edges passed, %0d expected, %0d errors", gated_edges, expected_edges, errors);
    if (errors == 0 && gated_edges == expected_edges) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
