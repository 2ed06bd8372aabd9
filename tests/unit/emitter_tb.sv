module emitter_tb;

  parameter int OVERHEAD = 3700;
  localparam int WORDS = 1 << 14;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  logic done;

  logic [31:0] block_crc = '0;
  logic [14:0] origin = '0;
  logic [1:0]  tag = '0;
  logic [5:0]  stream_id = '0;
  logic        flag_len = 1'b0;
  logic        flag_origin = 1'b0;
  logic [15:0] sym_count = '0;
  logic [2:0]  last_selector = '0;
  logic [5:0][1:0][4:0]  ab_len = '0;
  logic [5:0][1:0][16:0] ab_code = '0;

  logic         sb_req;
  logic [12:0]  sb_addr;
  logic [38:0]  sb_rdata;
  logic         len_req;
  logic [7:0]   len_addr;
  logic [31:0]  len_rdata;
  logic         code_req;
  logic [7:0]   code_addr;
  logic [127:0] code_rdata;

  logic        out_valid;
  logic        out_ready = 1'b0;
  logic [63:0] out_data;
  logic        out_status;

  bse_emitter dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .done          (done),
    .block_crc     (block_crc),
    .origin        (origin),
    .tag           (tag),
    .stream_id     (stream_id),
    .flag_len      (flag_len),
    .flag_origin   (flag_origin),
    .sym_count     (sym_count),
    .last_selector (last_selector),
    .sb_req        (sb_req),
    .sb_addr       (sb_addr),
    .sb_rdata      (sb_rdata),
    .len_req       (len_req),
    .len_addr      (len_addr),
    .len_rdata     (len_rdata),
    .code_req      (code_req),
    .code_addr     (code_addr),
    .code_rdata    (code_rdata),
    .ab_len        (ab_len),
    .ab_code       (ab_code),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_status    (out_status)
  );

  always #1 clk = ~clk;

  logic [255:0] config_words [16];
  logic [38:0]  sb_memory [8192];
  logic [31:0]  len_memory [256];
  logic [127:0] code_memory [256];
  logic [67:0]  expected [WORDS];

  string folder;
  int    runs;
  int    seed;
  int    errors = 0;
  int    index = 0;
  int    mode = 0;
  int    block_bytes;
  int    stored_words;
  int    cycle = 0;
  int    start_cycle;
  int    done_cycle;
  int    done_count = 0;
  int    outfile;
  logic  active = 1'b0;
  logic  recording = 1'b0;
  logic  status_seen = 1'b0;
  logic  status_taken = 1'b0;
  logic  held_valid = 1'b0;
  logic [64:0] held_word;

  // read latency of three cycles, noise on every other cycle
  logic [1:0]       sb_pending;
  logic [1:0][12:0] sb_pending_addr;
  logic [1:0]       len_pending;
  logic [1:0][7:0]  len_pending_addr;
  logic [1:0]       code_pending;
  logic [1:0][7:0]  code_pending_addr;

  function automatic logic [127:0] noise();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  always @(posedge clk) begin
    sb_pending <= {sb_pending[0], sb_req};
    sb_pending_addr <= {sb_pending_addr[0], sb_addr};
    len_pending <= {len_pending[0], len_req};
    len_pending_addr <= {len_pending_addr[0], len_addr};
    code_pending <= {code_pending[0], code_req};
    code_pending_addr <= {code_pending_addr[0], code_addr};
    sb_rdata <= sb_pending[1] ? sb_memory[sb_pending_addr[1]] : 39'(noise());
    len_rdata <= len_pending[1] ? len_memory[len_pending_addr[1]] : 32'(noise());
    code_rdata <= code_pending[1] ? code_memory[code_pending_addr[1]] : noise();
  end

  // request checks
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if ((sb_req | len_req | code_req) !== 1'b0 && !active) begin
        $display("emitter_tb: read request outside a block at cycle %0d", cycle);
        errors++;
      end
      if (sb_req === 1'b1 && 32'(sb_addr) >= stored_words) begin
        $display("emitter_tb: symbol word %0d read, only %0d stored", sb_addr, stored_words);
        errors++;
      end
    end
  end

  // output checks
  always @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      if (out_valid === 1'bx || done === 1'bx) begin
        $display("emitter_tb: unknown control output at cycle %0d", cycle);
        errors++;
      end
      if (held_valid && (!out_valid || {out_status, out_data} !== held_word)) begin
        $display("emitter_tb: word %0d changed while not accepted", index);
        errors++;
      end
      held_valid <= out_valid && !out_ready;
      held_word <= {out_status, out_data};
      if (out_valid && out_ready) begin
        if (!active || status_seen) begin
          $display("emitter_tb: word outside a packet at cycle %0d", cycle);
          errors++;
        end else if (expected[index][67] || {out_status, out_status, out_data} !== expected[index][65:0]) begin
          if (errors < 10) begin
            $display("emitter_tb: word %0d is %b %016x, expected %017x", index, out_status, out_data, expected[index]);
          end
          errors++;
        end
        if (recording) begin
          $fdisplay(outfile, "%017x", {2'b00, out_status, out_status, out_data});
        end
        index++;
        status_seen <= out_status;
      end
      status_taken <= out_valid && out_ready && out_status;
      if (done !== status_taken) begin
        $display("emitter_tb: done is %b at cycle %0d, one cycle after the status word it should be %b", done, cycle,
                 status_taken);
        errors++;
      end
      if (done) begin
        done_cycle = cycle;
        done_count++;
      end
    end
  end

  // back-pressure: none, random cycles (also in the reset run), long bursts, rare acceptance
  int burst = 0;

  always @(negedge clk) begin
    case (mode)
      0: out_ready <= 1'b1;
      1, 4: out_ready <= $urandom_range(99) >= 40;
      2: begin
        if (burst == 0) begin
          burst = $urandom_range(1, 40);
          out_ready <= !out_ready;
        end
        burst--;
      end
      default: out_ready <= $urandom_range(99) < 8;
    endcase
  end

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      folder = ".";
    end
    if (!$value$plusargs("runs=%d", runs)) begin
      runs = 6;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $readmemh({folder, "/config.hex"}, config_words);
    $readmemh({folder, "/sb.hex"}, sb_memory);
    $readmemh({folder, "/len.hex"}, len_memory);
    $readmemh({folder, "/code.hex"}, code_memory);
    $readmemh({folder, "/expect.hex"}, expected);
    outfile = $fopen({folder, "/got.hex"}, "w");

    sym_count = config_words[0][15:0];
    last_selector = config_words[1][2:0];
    block_crc = config_words[2][31:0];
    origin = config_words[3][14:0];
    tag = config_words[4][1:0];
    stream_id = config_words[5][5:0];
    flag_len = config_words[6][0];
    flag_origin = config_words[7][0];
    ab_len = config_words[8][59:0];
    ab_code = config_words[9][203:0];
    block_bytes = int'(config_words[10][31:0]);
    stored_words = (int'(sym_count) + 3) / 4;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (int run = 0; run < runs; run++) begin
      int limit;
      int target;
      mode = run % 5;
      recording = run == 0;
      repeat (3) @(negedge clk);
      index = 0;
      status_seen = 1'b0;
      active = 1'b1;
      start = 1'b1;
      start_cycle = cycle;
      target = done_count + 1;
      @(negedge clk);
      start = 1'b0;

      // reset in the middle of a packet, then the next run must be clean
      if (mode == 4) begin
        repeat ($urandom_range(1, int'(sym_count) + 2200)) @(negedge clk);
        rst_n = 1'b0;
        active = 1'b0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (20) @(negedge clk);
        $display("emitter_tb: run %0d cut by reset after %0d words", run, index);
        continue;
      end

      limit = (mode == 0) ? 2 * (int'(sym_count) + OVERHEAD) : 30 * (int'(sym_count) + OVERHEAD) + 3000;
      for (int k = 0; k < limit && done_count < target; k++) begin
        @(negedge clk);
      end
      if (done_count < target) begin
        $display("emitter_tb: run %0d timed out after %0d words", run, index);
        errors++;
        break;
      end
      if (!expected[index][67]) begin
        $display("emitter_tb: run %0d ended after %0d words, more expected", run, index);
        errors++;
      end
      repeat (8) @(negedge clk);
      active = 1'b0;
      $display("emitter_tb: run %0d back-pressure %0d: %0d words, %0d cycles start to done", run, mode, index,
               done_cycle - start_cycle);
      if (mode == 0 && block_bytes != 0 && done_cycle - start_cycle > block_bytes + OVERHEAD) begin
        $display("emitter_tb: %0d cycles exceed n + %0d = %0d", done_cycle - start_cycle, OVERHEAD,
                 block_bytes + OVERHEAD);
        errors++;
      end
      if (recording) begin
        $fclose(outfile);
      end
    end

    $display("emitter_tb: %s S=%0d, %0d errors", folder, sym_count, errors);
    if (errors != 0) begin
      $fatal(1, "emitter_tb: FAIL");
    end
    $display("emitter_tb: PASS");
    $finish;
  end

endmodule
