module bse_counter (
  input  logic                  clk,
  input  logic                  rst_n,
  output logic                  ready,
  output logic                  busy,
  input  logic                  in_valid,
  input  logic [2:0]            in_slot,
  input  logic [8:0]            in_symbol,
  input  logic                  hist_clear,
  input  logic                  ab_clear,
  output logic [5:0][1:0][15:0] ab_count,
  output logic [1:0][15:0]      hist_ab,
  output logic [3:0]            cnt_ren,
  output logic [3:0][6:0]       cnt_raddr,
  input  logic [3:0][63:0]      cnt_rdata,
  output logic [3:0]            cnt_wen,
  output logic [3:0][6:0]       cnt_waddr,
  output logic [3:0][63:0]      cnt_wdata,
  output logic [3:0][63:0]      cnt_wmask
);

  // memory clear after reset
  logic       clear_active;
  logic [6:0] clear_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active <= 1'b1;
      clear_addr <= '0;
    end else if (clear_active) begin
      clear_addr <= clear_addr + 7'd1;
      if (clear_addr == 7'd127) begin
        clear_active <= 1'b0;
      end
    end
  end

  assign ready = ~clear_active;

  // input register
  logic       in_taken;
  logic       in_ab;
  logic [2:0] in_slot_q;
  logic [7:0] in_index;
  logic       in_symbol_bit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_taken <= 1'b0;
    end else begin
      in_taken <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_ab <= (in_symbol[8:1] == 8'd0);
    in_slot_q <= in_slot;
    in_index <= in_symbol[7:0] - 8'd2;
    in_symbol_bit <= in_symbol[0];
  end

  // runa and runb counts in flops, slot 6 is the histogram
  logic [6:0][1:0][15:0] ab_flops;
  logic                  ab_hit;
  logic [15:0]           ab_current;

  assign ab_hit = in_taken & in_ab;
  assign ab_current = ab_flops[in_slot_q][in_symbol_bit];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ab_flops <= '0;
    end else begin
      if (ab_hit) begin
        ab_flops[in_slot_q][in_symbol_bit] <= ab_current + 16'd1;
      end
      if (ab_clear) begin
        ab_flops[5:0] <= '0;
      end
      if (hist_clear) begin
        ab_flops[6] <= '0;
      end
    end
  end

  assign ab_count = ab_flops[5:0];
  assign hist_ab = ab_flops[6];

  // memory pipeline, read in stage 1, add in stage 4, write in stage 5
  logic [8:1]       stage_valid;
  logic [8:1][10:0] stage_key;
  logic [4:2][3:0]  stage_match;
  logic [8:5][15:0] stage_count;

  assign stage_valid[1] = in_taken & ~in_ab;
  assign stage_key[1] = {in_slot_q, in_index};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid[8:2] <= '0;
    end else begin
      stage_valid[8:2] <= stage_valid[7:1];
    end
  end

  always_ff @(posedge clk) begin
    stage_key[8:2] <= stage_key[7:1];
  end

  // a read misses the four updates ahead of it, so match them now
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      stage_match[2][k] <= stage_valid[k + 2] & (stage_key[k + 2] == stage_key[1]);
    end
    stage_match[3] <= stage_match[2];
    stage_match[4] <= stage_match[3];
  end

  logic [1:0]  read_macro;
  logic [63:0] read_word;
  logic [15:0] read_count;
  logic [15:0] base_count;

  assign read_macro = stage_key[4][10:9];
  assign read_word = cnt_rdata[read_macro];
  assign read_count = read_word[16 * stage_key[4][1:0] +: 16];

  always_comb begin
    base_count = read_count;
    for (int k = 3; k >= 0; k--) begin
      if (stage_match[4][k]) begin
        base_count = stage_count[k + 5];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_count[5] <= base_count + 16'd1;
    stage_count[8:6] <= stage_count[7:5];
  end

  // memory ports
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      cnt_ren[m] = stage_valid[1] & (stage_key[1][10:9] == 2'(m));
      cnt_raddr[m] = stage_key[1][8:2];
      if (clear_active) begin
        cnt_wen[m] = 1'b1;
        cnt_waddr[m] = clear_addr;
        cnt_wdata[m] = '0;
        cnt_wmask[m] = '1;
      end else begin
        cnt_wen[m] = stage_valid[5] & (stage_key[5][10:9] == 2'(m));
        cnt_waddr[m] = stage_key[5][8:2];
        cnt_wdata[m] = {4{stage_count[5]}};
        cnt_wmask[m] = 64'hffff << (16 * stage_key[5][1:0]);
      end
    end
  end

  assign busy = in_valid | in_taken | (|stage_valid[5:1]);

endmodule
