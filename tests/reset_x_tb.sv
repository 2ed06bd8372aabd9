`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 0.625;
  localparam real OUT_PERIOD = 1.0;
  localparam real RESET_LENGTH = 4.0;
  localparam int  CHECK_CYCLES = 400;

  logic        core_clk = 1'b0;
  logic        out_clk = 1'b0;
  logic        core_rst_n;
  logic        out_rst_n;
  logic        s_axis_tvalid = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tuser = 1'b0;
  logic        m_axis_tready = 1'b1;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire         s_axis_tready;
  wire         m_axis_tvalid;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tlast;
  wire         m_axis_tuser;
  wire  [15:0] scan_out;
  int          errors = 0;
  int          words = 0;

  bse_quad dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .out_clk(out_clk), .out_rst_n(out_rst_n),
    .s_axis_tvalid(s_axis_tvalid), .s_axis_tready(s_axis_tready), .s_axis_tdata(s_axis_tdata),
    .s_axis_tlast(s_axis_tlast), .s_axis_tuser(s_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid), .m_axis_tready(m_axis_tready), .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast), .m_axis_tuser(m_axis_tuser),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #0.31;
    forever #(OUT_PERIOD / 2) out_clk = ~out_clk;
  end

  // control outputs, judged at every edge once the reset of their own clock has ended
  logic checking = 1'b0;

  always @(posedge core_clk)
    if (checking && core_rst_n === 1'b1 && $isunknown(s_axis_tready)) begin
      errors++;
      $display("unknown s_axis_tready at %0t", $time);
    end

  always @(posedge out_clk)
    if (checking && out_rst_n === 1'b1) begin
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)
        words++;
      if ($isunknown(m_axis_tvalid) || (m_axis_tvalid === 1'b1 && $isunknown({m_axis_tlast, m_axis_tuser}))) begin
        errors++;
        $display("unknown m_axis control (%b %b %b) at %0t", m_axis_tvalid, m_axis_tlast, m_axis_tuser, $time);
      end
      if ($isunknown(scan_out)) begin
        errors++;
        $display("unknown scan_out at %0t", $time);
      end
    end

  // a configuration beat and a one-byte block, so that the engines and the output leave idle
  task automatic send(input logic [63:0] data, input logic last, input logic user);
    s_axis_tdata <= data;
    s_axis_tlast <= last;
    s_axis_tuser <= user;
    s_axis_tvalid <= 1'b1;
    do @(posedge core_clk); while (s_axis_tready !== 1'b1);
    s_axis_tvalid <= 1'b0;
  endtask

  task automatic traffic();
    send({50'd0, 6'd5, 4'd0, 4'hf}, 1'b1, 1'b1);
    send({2'd1, 15'd0, 15'd0, 32'h1234_5678}, 1'b0, 1'b0);
    send(64'h41, 1'b1, 1'b0);
  endtask

  initial begin
    #100000;
    $error("RESET CHECK FAIL: time-out with %0d unknown control outputs", errors);
    $finish;
  end

  initial begin
    // power-up: both resets from an unknown state
    core_rst_n = 1'b0;
    out_rst_n = 1'b0;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    out_rst_n = 1'b1;
    checking = 1'b1;
    traffic();
    wait (words != 0);
    repeat (CHECK_CYCLES) @(posedge core_clk);

    // each reset alone, in traffic
    fork
      traffic();
      begin
        repeat (20) @(posedge core_clk);
        core_rst_n = 1'b0;
        #(RESET_LENGTH);
        core_rst_n = 1'b1;
      end
    join_any
    disable fork;
    s_axis_tvalid <= 1'b0;
    repeat (CHECK_CYCLES) @(posedge core_clk);
    traffic();
    out_rst_n = 1'b0;
    #(RESET_LENGTH);
    out_rst_n = 1'b1;
    repeat (CHECK_CYCLES) @(posedge core_clk);

    // the first block's packet must have come out, or nothing was exercised
    if (words == 0)
      errors++;
    if (errors == 0)
      $display("RESET CHECK PASS (%0d output words)", words);
    else
      $error("RESET CHECK FAIL: %0d unknown control outputs", errors);
    $finish;
  end

endmodule
