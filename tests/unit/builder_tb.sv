`timescale 1ns / 1ps

module builder_tb;

  localparam int LINES = 1 << 18;
  localparam int ALPHABET = 258;
  localparam int BUILD_BUDGET = 7900;
  localparam int CODES_BUDGET = 3300;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  logic build_start = 1'b0;
  logic build_done;
  logic codes_start = 1'b0;
  logic codes_done;

  // count memories, driven by the testbench between builds
  logic                  bench_owns = 1'b1;
  logic [3:0]            bench_ren = '0;
  logic [3:0][6:0]       bench_raddr = '0;
  logic [3:0]            bench_wen = '0;
  logic [3:0][6:0]       bench_waddr = '0;
  logic [3:0][63:0]      bench_wdata = '0;
  logic [3:0][63:0]      bench_wmask = '0;
  logic [3:0]            dut_ren;
  logic [3:0][6:0]       dut_raddr;
  logic [3:0]            dut_wen;
  logic [3:0][6:0]       dut_waddr;
  logic [3:0][63:0]      dut_wdata;
  logic [3:0][63:0]      dut_wmask;
  logic [3:0][63:0]      cnt_rdata;

  for (genvar m = 0; m < 4; m++) begin : g_count
    bse_sram_128x64 u_count (
      .clk      (clk),
      .rst_n    (rst_n),
      .rd_req   (bench_owns ? bench_ren[m] : dut_ren[m]),
      .rd_addr  (bench_owns ? bench_raddr[m] : dut_raddr[m]),
      .rd_data  (cnt_rdata[m]),
      .rd_valid (),
      .wr_req   (bench_owns ? bench_wen[m] : dut_wen[m]),
      .wr_addr  (bench_owns ? bench_waddr[m] : dut_waddr[m]),
      .wr_data  (bench_owns ? bench_wdata[m] : dut_wdata[m]),
      .wr_mask  (bench_owns ? bench_wmask[m] : dut_wmask[m])
    );
  end

  // runa and runb counts and lengths, as the engine keeps them
  logic [5:0][1:0][15:0] ab_count;
  logic [5:0][1:0][15:0] ab_load_value = '0;
  logic                  ab_load = 1'b0;
  logic                  ab_count_clear;
  int                    clear_pulses = 0;
  logic                  ab_len_we;
  logic [2:0]            ab_len_table;
  logic                  ab_len_symbol;
  logic [4:0]            ab_len_value;
  logic [5:0][1:0][4:0]  ab_len = '0;
  logic [5:0][1:0][16:0] ab_code;

  always @(posedge clk) begin
    if (ab_count_clear) begin
      ab_count <= '0;
      clear_pulses <= clear_pulses + 1;
    end else if (ab_load) begin
      ab_count <= ab_load_value;
    end
    if (ab_len_we) begin
      ab_len[ab_len_table][ab_len_symbol] <= ab_len_value;
    end
  end

  // lengths and codes memories
  logic         bench_len_req = 1'b0;
  logic [7:0]   bench_len_addr = '0;
  logic         dut_len_req;
  logic         dut_len_we;
  logic [7:0]   dut_len_addr;
  logic [31:0]  dut_len_wdata;
  logic [31:0]  len_rdata;
  logic         bench_code_req = 1'b0;
  logic [7:0]   bench_code_addr = '0;
  logic         dut_code_req;
  logic         dut_code_we;
  logic [7:0]   dut_code_addr;
  logic [127:0] dut_code_wdata;
  logic [127:0] code_rdata;

  bse_sram_256x32 u_length (
    .clk    (clk),
    .rst_n  (rst_n),
    .req    (bench_owns ? bench_len_req : dut_len_req),
    .we     (bench_owns ? 1'b0 : dut_len_we),
    .addr   (bench_owns ? bench_len_addr : dut_len_addr),
    .wdata  (dut_len_wdata),
    .rdata  (len_rdata),
    .rvalid ()
  );

  bse_sram_256x128 u_code (
    .clk    (clk),
    .rst_n  (rst_n),
    .req    (bench_owns ? bench_code_req : dut_code_req),
    .we     (bench_owns ? 1'b0 : dut_code_we),
    .addr   (bench_owns ? bench_code_addr : dut_code_addr),
    .wdata  (dut_code_wdata),
    .rdata  (code_rdata),
    .rvalid ()
  );

  bse_code_builder dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .build_start    (build_start),
    .build_done     (build_done),
    .codes_start    (codes_start),
    .codes_done     (codes_done),
    .cnt_ren        (dut_ren),
    .cnt_raddr      (dut_raddr),
    .cnt_rdata      (cnt_rdata),
    .cnt_wen        (dut_wen),
    .cnt_waddr      (dut_waddr),
    .cnt_wdata      (dut_wdata),
    .cnt_wmask      (dut_wmask),
    .ab_count       (ab_count),
    .ab_count_clear (ab_count_clear),
    .len_req        (dut_len_req),
    .len_we         (dut_len_we),
    .len_addr       (dut_len_addr),
    .len_wdata      (dut_len_wdata),
    .len_rdata      (len_rdata),
    .ab_len_we      (ab_len_we),
    .ab_len_table   (ab_len_table),
    .ab_len_symbol  (ab_len_symbol),
    .ab_len_value   (ab_len_value),
    .ab_len         (ab_len),
    .code_req       (dut_code_req),
    .code_we        (dut_code_we),
    .code_addr      (dut_code_addr),
    .code_wdata     (dut_code_wdata),
    .code_rdata     (code_rdata),
    .ab_code        (ab_code)
  );

  // the builder touches nothing while it is idle
  always @(posedge clk) begin
    if (bench_owns && rst_n) begin
      if ((dut_ren != '0) || (dut_wen != '0) || dut_len_req || dut_code_req || ab_len_we) begin
        $error("builder drives a memory while idle");
      end
    end
  end

  logic [24:0] counts [LINES];
  logic [24:0] expected [LINES];
  logic [63:0] slot_six [64];
  int errors = 0;

  task automatic count_write(input int macro, input int address, input logic [63:0] data);
    bench_wen[macro] = 1'b1;
    bench_waddr[macro] = 7'(address);
    bench_wdata[macro] = data;
    bench_wmask[macro] = '1;
    @(negedge clk);
    bench_wen[macro] = 1'b0;
  endtask

  task automatic count_read(input int macro, input int address, output logic [63:0] data);
    bench_ren[macro] = 1'b1;
    bench_raddr[macro] = 7'(address);
    @(negedge clk);
    bench_ren[macro] = 1'b0;
    @(negedge clk);
    @(negedge clk);
    data = cnt_rdata[macro];
  endtask

  task automatic length_read(input int address, output logic [31:0] data);
    bench_len_req = 1'b1;
    bench_len_addr = 8'(address);
    @(negedge clk);
    bench_len_req = 1'b0;
    @(negedge clk);
    @(negedge clk);
    data = len_rdata;
  endtask

  task automatic code_read(input int address, output logic [127:0] data);
    bench_code_req = 1'b1;
    bench_code_addr = 8'(address);
    @(negedge clk);
    bench_code_req = 1'b0;
    @(negedge clk);
    @(negedge clk);
    data = code_rdata;
  endtask

  int pulses_before;
  int build_cycles;
  int codes_cycles;
  int build_worst = 0;
  int codes_worst = 0;
  int cases = 0;

  initial begin
    string vectors;
    logic [63:0] word;
    logic [31:0] length_word;
    logic [127:0] code_word;
    int base;
    int seed;

    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = ".";
    end
    $readmemh({vectors, "/counts.hex"}, counts);
    $readmemh({vectors, "/expect.hex"}, expected);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // slot 6 and the spare half of macro 3 hold data the builder must not disturb
    seed = 7;
    for (int a = 0; a < 64; a++) begin
      slot_six[a] = {$urandom(seed + a), $urandom(seed + 100 + a)};
      count_write(3, a, slot_six[a]);
    end

    base = 0;
    while (!counts[base][24]) begin
      // load counts of slots 0..5
      for (int t = 0; t < 6; t++) begin
        ab_load_value[t][0] = counts[base + 258 * t][15:0];
        ab_load_value[t][1] = counts[base + 258 * t + 1][15:0];
        for (int j = 0; j < 64; j++) begin
          for (int lane = 0; lane < 4; lane++) begin
            word[16 * lane +: 16] = counts[base + 258 * t + 2 + 4 * j + lane][15:0];
          end
          count_write(t / 2, 64 * (t % 2) + j, word);
        end
      end
      ab_load = 1'b1;
      @(negedge clk);
      ab_load = 1'b0;
      @(negedge clk);

      // build
      pulses_before = clear_pulses;
      bench_owns = 1'b0;
      build_start = 1'b1;
      @(negedge clk);
      build_start = 1'b0;
      build_cycles = 2;
      while (!build_done) begin
        @(negedge clk);
        build_cycles++;
        if (build_cycles > 20000) begin
          $fatal(1, "build does not finish");
        end
      end
      @(negedge clk);
      bench_owns = 1'b1;
      @(negedge clk);
      if (build_cycles > build_worst) begin
        build_worst = build_cycles;
      end

      if (clear_pulses - pulses_before != 1) begin
        $error("case %0d: %0d runa and runb clear pulses", cases, clear_pulses - pulses_before);
        errors++;
      end
      if (ab_count != '0) begin
        $error("case %0d: runa and runb counts not cleared", cases);
        errors++;
      end

      // lengths
      for (int t = 0; t < 6; t++) begin
        for (int v = 0; v < 2; v++) begin
          if (ab_len[t][v] != expected[base + 258 * t + v][21:17]) begin
            $error("case %0d table %0d symbol %0d: length %0d, expected %0d", cases, t, v, ab_len[t][v],
                   expected[base + 258 * t + v][21:17]);
            errors++;
          end
        end
      end
      for (int a = 0; a < 256; a++) begin
        length_read(a, length_word);
        if (length_word[31:30] != 2'd0) begin
          $error("case %0d: lengths word %0d has bits 31:30 set", cases, a);
          errors++;
        end
        for (int t = 0; t < 6; t++) begin
          if (length_word[5 * t +: 5] != expected[base + 258 * t + 2 + a][21:17]) begin
            $error("case %0d table %0d symbol %0d: length %0d, expected %0d", cases, t, a + 2,
                   length_word[5 * t +: 5], expected[base + 258 * t + 2 + a][21:17]);
            errors++;
          end
        end
      end

      // slots back to zero, slot 6 untouched
      for (int m = 0; m < 3; m++) begin
        for (int a = 0; a < 128; a++) begin
          count_read(m, a, word);
          if (word != '0) begin
            $error("case %0d: count macro %0d word %0d not cleared", cases, m, a);
            errors++;
          end
        end
      end
      for (int a = 0; a < 64; a++) begin
        count_read(3, a, word);
        if (word != slot_six[a]) begin
          $error("case %0d: slot 6 word %0d changed", cases, a);
          errors++;
        end
      end

      // codes
      repeat ($urandom_range(0, 5)) @(negedge clk);
      bench_owns = 1'b0;
      codes_start = 1'b1;
      @(negedge clk);
      codes_start = 1'b0;
      codes_cycles = 2;
      while (!codes_done) begin
        @(negedge clk);
        codes_cycles++;
        if (codes_cycles > 5000) begin
          $fatal(1, "codes do not finish");
        end
      end
      @(negedge clk);
      bench_owns = 1'b1;
      @(negedge clk);
      if (codes_cycles > codes_worst) begin
        codes_worst = codes_cycles;
      end

      for (int t = 0; t < 6; t++) begin
        for (int v = 0; v < 2; v++) begin
          if (ab_code[t][v] != expected[base + 258 * t + v][16:0]) begin
            $error("case %0d table %0d symbol %0d: code %05x, expected %05x", cases, t, v, ab_code[t][v],
                   expected[base + 258 * t + v][16:0]);
            errors++;
          end
        end
      end
      for (int a = 0; a < 256; a++) begin
        code_read(a, code_word);
        if (code_word[127:102] != '0) begin
          $error("case %0d: codes word %0d has bits 127:102 set", cases, a);
          errors++;
        end
        for (int t = 0; t < 6; t++) begin
          if (code_word[17 * t +: 17] != expected[base + 258 * t + 2 + a][16:0]) begin
            $error("case %0d table %0d symbol %0d: code %05x, expected %05x", cases, t, a + 2,
                   code_word[17 * t +: 17], expected[base + 258 * t + 2 + a][16:0]);
            errors++;
          end
        end
      end

      $display("case %0d: build %0d cycles, codes %0d cycles", cases, build_cycles, codes_cycles);
      cases++;
      base += 6 * ALPHABET;
      if (errors > 20) begin
        break;
      end
    end

    $display("builder: %0d cases, worst build %0d cycles, worst codes %0d cycles, %0d errors", cases,
             build_worst, codes_worst, errors);
    if (build_worst > BUILD_BUDGET) begin
      $error("build exceeds %0d cycles", BUILD_BUDGET);
      errors++;
    end
    if (codes_worst > CODES_BUDGET) begin
      $error("codes exceed %0d cycles", CODES_BUDGET);
      errors++;
    end
    if ((errors != 0) || (cases == 0)) begin
      $fatal(1, "builder: FAIL");
    end
    $display("builder: PASS");
    $finish;
  end

endmodule
