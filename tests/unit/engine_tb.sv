module engine_tb;

  localparam int EXPECT_SIZE = 1 << 21;
  localparam int BLOCKS_SIZE = 1 << 18;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start_valid = 1'b0;
  logic        start_ready;
  logic [15:0] start_length = '0;
  logic [14:0] start_origin = '0;
  logic [31:0] start_crc = '0;
  logic [1:0]  start_tag = '0;
  logic [5:0]  start_stream = '0;
  logic        start_flag_origin = 1'b0;
  logic        byte_valid = 1'b0;
  logic        byte_ready;
  logic [7:0]  byte_data = '0;
  logic        byte_last = 1'b0;
  logic        byte_flag_len = 1'b0;
  logic        out_valid;
  logic        out_ready = 1'b1;
  logic [63:0] out_data;
  logic        out_status;
  logic        idle;

  always #1 clk = ~clk;

  bse_engine u_engine (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .start_valid       (start_valid),
    .start_ready       (start_ready),
    .start_length      (start_length),
    .start_origin      (start_origin),
    .start_crc         (start_crc),
    .start_tag         (start_tag),
    .start_stream      (start_stream),
    .start_flag_origin (start_flag_origin),
    .byte_valid        (byte_valid),
    .byte_ready        (byte_ready),
    .byte_data         (byte_data),
    .byte_last         (byte_last),
    .byte_flag_len     (byte_flag_len),
    .out_valid         (out_valid),
    .out_ready         (out_ready),
    .out_data          (out_data),
    .out_status        (out_status),
    .idle              (idle)
  );

  logic [31:0] blocks [BLOCKS_SIZE];
  logic [31:0] expect_data [EXPECT_SIZE];

  // shadows of the memories, written from the engine's own ports
  logic [38:0] sb_shadow [8192];
  logic [63:0] count_shadow [4][128];
  logic [31:0] length_shadow [256];

  int cycle = 0;
  int errors = 0;
  int checks = 0;
  bit full_check = 1'b0;
  bit gaps = 1'b0;
  bit stalls = 1'b0;
  int reset_block = -1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (rst_n) begin
      for (int b = 0; b < 4; b++) begin
        if (u_engine.u_symbol_buffer.bank_req[b] && u_engine.u_symbol_buffer.bank_we) begin
          sb_shadow[u_engine.u_symbol_buffer.bank_word] = u_engine.u_symbol_buffer.bank_wdata;
        end
      end
      for (int m = 0; m < 4; m++) begin
        if (u_engine.cnt_wen[m]) begin
          count_shadow[m][u_engine.cnt_waddr[m]] = (count_shadow[m][u_engine.cnt_waddr[m]] & ~u_engine.cnt_wmask[m])
                                                 | (u_engine.cnt_wdata[m] & u_engine.cnt_wmask[m]);
        end
      end
      if (u_engine.len_req && u_engine.len_we) begin
        length_shadow[u_engine.len_addr] = u_engine.len_wdata;
      end
    end
  end

  function automatic int count_of(int slot, int symbol);
    int j;
    int w;
    logic [63:0] data;
    if (symbol < 2) begin
      if (slot == 6) begin
        return int'(u_engine.u_counter.hist_ab[symbol]);
      end
      return int'(u_engine.u_counter.ab_count[slot][symbol]);
    end
    j = symbol - 2;
    w = slot * 64 + (j >> 2);
    data = count_shadow[w >> 7][w & 127];
    return int'(data[16 * (j & 3) +: 16]);
  endfunction

  function automatic int length_word(int symbol);
    int value;
    if (symbol >= 2) begin
      return int'(length_shadow[symbol - 2][29:0]);
    end
    value = 0;
    for (int t = 0; t < 6; t++) begin
      value = value | (int'(u_engine.ab_len[t][symbol]) << (5 * t));
    end
    return value;
  endfunction

  task automatic check(string what, int index, int got, int want);
    checks++;
    if (got !== want) begin
      errors++;
      if (errors <= 20) begin
        $display("MISMATCH %s[%0d]: got %0d, want %0d", what, index, got, want);
      end
    end
  endtask

  // per-block expectations
  int exp_base;
  int exp_s;
  int exp_hist;
  int exp_len;
  int exp_groups;
  int exp_sels;
  int exp_counts;
  int exp_words;
  int pass_number;
  int mark_start;
  int mark_load;
  int mark_init;
  int mark_pass [4];
  int mark_build [4];
  int mark_codes;
  int mark_emit;
  int mark_done;

  task automatic check_load();
    int s;
    logic [38:0] word;
    s = int'(u_engine.sym_count);
    check("S", 0, s, int'(expect_data[exp_base]));
    for (int i = 0; i < int'(expect_data[exp_base]); i++) begin
      word = sb_shadow[i >> 2];
      check("symbol", i, int'(word[9 * (i & 3) +: 9]), int'(expect_data[exp_base + 1 + i]));
    end
    for (int v = 0; v < 258; v++) begin
      check("histogram", v, count_of(6, v), int'(expect_data[exp_hist + v]));
    end
  endtask

  task automatic check_initial();
    for (int v = 0; v < 258; v++) begin
      check("initial lengths", v, length_word(v), int'(expect_data[exp_len + v]));
    end
    for (int v = 2; v < 258; v++) begin
      check("slot 6 cleared", v, count_of(6, v), 0);
    end
  endtask

  task automatic check_pass();
    int s;
    int g;
    logic [38:0] word;
    s = int'(expect_data[exp_base]);
    g = int'(expect_data[exp_groups]);
    for (int k = 0; k < g; k++) begin
      if (50 * k < s) begin
        word = sb_shadow[(50 * k) >> 2];
        check("selector", k, int'(word[38:36]), int'(expect_data[exp_sels + k]));
      end
    end
    check("last selector", g - 1, int'(u_engine.last_selector), int'(expect_data[exp_sels + g - 1]));
    for (int t = 0; t < 6; t++) begin
      for (int v = 0; v < 258; v++) begin
        check($sformatf("pass 1 count t%0d", t), v, count_of(t, v), int'(expect_data[exp_counts + 258 * t + v]));
      end
    end
  endtask

  task automatic check_clear(string what);
    for (int t = 0; t < 6; t++) begin
      for (int v = 0; v < 258; v++) begin
        check(what, 258 * t + v, count_of(t, v), 0);
      end
    end
  endtask

  always @(negedge clk) begin
    if (rst_n) begin
      if (u_engine.load_start) begin
        mark_load = cycle;
        for (int v = 2; v < 258; v++) begin
          check("slot 6 at block start", v, count_of(6, v), 0);
        end
      end
      if (u_engine.init_start) begin
        mark_init = cycle;
        check_load();
      end
      if (u_engine.pass_start) begin
        mark_pass[pass_number] = cycle;
        check_clear($sformatf("slots before pass %0d", pass_number + 1));
        if (pass_number == 0) begin
          check_initial();
        end
      end
      if (u_engine.build_start) begin
        mark_build[pass_number] = cycle;
        if (pass_number == 0) begin
          check_pass();
        end
        pass_number++;
      end
      if (u_engine.codes_start) begin
        mark_codes = cycle;
      end
      if (u_engine.emit_start) begin
        mark_emit = cycle;
      end
      if (u_engine.emit_done) begin
        mark_done = cycle;
      end
    end
  end

  // output words
  int out_count;

  always @(negedge clk) begin
    if (stalls) begin
      out_ready = ($urandom % 4) != 0;
    end
  end

  always @(negedge clk) begin
    if (rst_n && out_valid && out_ready) begin
      if (full_check) begin
        if (out_count < int'(expect_data[exp_words])) begin
          check("word", out_count, int'(out_data[63:32]), int'(expect_data[exp_words + 1 + 3 * out_count + 1]));
          check("word", out_count, int'(out_data[31:0]), int'(expect_data[exp_words + 1 + 3 * out_count + 2]));
          check("word flags", out_count, int'({out_status, out_status}), int'(expect_data[exp_words + 1 + 3 * out_count]));
        end else begin
          check("extra word", out_count, 1, 0);
        end
      end
      out_count = out_count + 1;
    end
  end

  initial begin
    int blocks_count;
    int position;
    int n;
    string blocks_file;
    string expect_file;

    if (!$value$plusargs("blocks=%s", blocks_file)) blocks_file = "engine_blocks.hex";
    if (!$value$plusargs("expect=%s", expect_file)) expect_file = "engine_expect.hex";
    full_check = $test$plusargs("full");
    gaps = $test$plusargs("gaps");
    stalls = $test$plusargs("stalls");
    if (!$value$plusargs("reset_block=%d", reset_block)) reset_block = -1;
    $readmemh(blocks_file, blocks);
    $readmemh(expect_file, expect_data);

    repeat (6) @(negedge clk);
    rst_n = 1'b1;

    blocks_count = int'(blocks[0]);
    position = 1;
    exp_base = 0;
    for (int k = 0; k < blocks_count; k++) begin
      n = int'(blocks[position]);
      exp_hist = exp_base + 1 + int'(expect_data[exp_base]);
      exp_len = exp_hist + 258;
      exp_groups = exp_len + 258;
      exp_sels = exp_groups + 1;
      exp_counts = exp_sels + int'(expect_data[exp_groups]);
      exp_words = exp_counts + 6 * 258;
      pass_number = 0;
      out_count = 0;

      @(negedge clk);
      start_valid = 1'b1;
      start_length = 16'(n);
      start_origin = 15'(blocks[position + 1]);
      start_crc = blocks[position + 2];
      start_tag = blocks[position + 3][1:0];
      start_stream = blocks[position + 3][7:2];
      start_flag_origin = int'(blocks[position + 1]) >= n;
      while (!start_ready) @(negedge clk);
      mark_start = cycle;
      @(negedge clk);
      start_valid = 1'b0;
      position += 4;

      for (int i = 0; i < n; i++) begin
        byte_valid = 1'b1;
        byte_data = 8'(blocks[position + i]);
        byte_last = i == n - 1;
        while (!byte_ready) @(negedge clk);
        @(negedge clk);
        if (gaps && ($urandom % 8) == 0) begin
          byte_valid = 1'b0;
          repeat ($urandom % 3 + 1) @(negedge clk);
        end
      end
      byte_valid = 1'b0;
      byte_last = 1'b0;
      position += n;

      // reset in the middle of the second pass, then send the block again
      if (k == reset_block) begin
        while (pass_number < 1) @(negedge clk);
        repeat (200) @(negedge clk);
        rst_n = 1'b0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        reset_block = -1;
        position -= n + 4;
        k--;
        continue;
      end

      @(negedge clk);
      while (!idle) @(negedge clk);
      check_clear("slots after the block");
      if (full_check) begin
        check("word count", k, out_count, int'(expect_data[exp_words]));
      end
      $display("block %0d n=%0d S=%0d: load %0d, init %0d, passes %0d %0d %0d %0d, builds %0d %0d %0d %0d, codes %0d, emit %0d, total %0d",
               k, n, int'(expect_data[exp_base]),
               mark_init - mark_load, mark_pass[0] - mark_init,
               mark_build[0] - mark_pass[0], mark_build[1] - mark_pass[1], mark_build[2] - mark_pass[2], mark_build[3] - mark_pass[3],
               mark_pass[1] - mark_build[0], mark_pass[2] - mark_build[1], mark_pass[3] - mark_build[2], mark_codes - mark_build[3],
               mark_emit - mark_codes, mark_done - mark_emit, mark_done - mark_start);
      exp_base = exp_words + 1 + 3 * int'(expect_data[exp_words]);
    end

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "engine unit test failed");
    end
    $finish;
  end

  initial begin
    #40000000;
    $fatal(1, "timeout");
  end

endmodule
