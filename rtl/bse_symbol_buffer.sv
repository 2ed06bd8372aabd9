module bse_symbol_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load_start,
  input  logic        load_valid,
  input  logic [8:0]  load_symbol,
  input  logic        load_flush,
  input  logic        req,
  input  logic        we,
  input  logic [12:0] addr,
  input  logic [38:0] wdata,
  output logic [38:0] rdata
);

  // packing of four symbols per word
  logic [1:0]      pack_lane;
  logic [12:0]     pack_word;
  logic [2:0][8:0] pack_hold;
  logic            pack_req;
  logic [12:0]     pack_addr;
  logic [38:0]     pack_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_lane <= '0;
      pack_word <= '0;
      pack_req <= 1'b0;
    end else begin
      pack_req <= 1'b0;
      if (load_start) begin
        pack_lane <= '0;
        pack_word <= '0;
      end else if (load_valid) begin
        pack_lane <= pack_lane + 2'd1;
        if (pack_lane == 2'd3) begin
          pack_word <= pack_word + 13'd1;
          pack_req <= 1'b1;
        end
      end else if (load_flush && pack_lane != 2'd0) begin
        pack_req <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_valid && pack_lane != 2'd3) begin
      pack_hold[pack_lane] <= load_symbol;
    end
    if (load_valid || load_flush) begin
      pack_addr <= pack_word;
      pack_data <= {3'd0, load_symbol, pack_hold};
    end
  end

  // banks by the two low word bits
  logic        bank_we;
  logic [12:0] bank_word;
  logic [38:0] bank_wdata;
  logic [3:0]  bank_req;
  logic [3:0][38:0] bank_rdata;
  logic [3:0]  bank_rvalid;

  assign bank_we = pack_req | we;
  assign bank_word = pack_req ? pack_addr : addr;
  assign bank_wdata = pack_req ? pack_data : wdata;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_req[b] = (pack_req | req) & (bank_word[1:0] == 2'(b));
    end
  end

  bse_sram_2048x39 u_bank0 (
    .clk    (clk),
    .rst_n  (rst_n),
    .req    (bank_req[0]),
    .we     (bank_we),
    .addr   (bank_word[12:2]),
    .wdata  (bank_wdata),
    .rdata  (bank_rdata[0]),
    .rvalid (bank_rvalid[0])
  );

  bse_sram_2048x39 u_bank1 (
    .clk    (clk),
    .rst_n  (rst_n),
    .req    (bank_req[1]),
    .we     (bank_we),
    .addr   (bank_word[12:2]),
    .wdata  (bank_wdata),
    .rdata  (bank_rdata[1]),
    .rvalid (bank_rvalid[1])
  );

  bse_sram_2048x39 u_bank2 (
    .clk    (clk),
    .rst_n  (rst_n),
    .req    (bank_req[2]),
    .we     (bank_we),
    .addr   (bank_word[12:2]),
    .wdata  (bank_wdata),
    .rdata  (bank_rdata[2]),
    .rvalid (bank_rvalid[2])
  );

  bse_sram_2048x39 u_bank3 (
    .clk    (clk),
    .rst_n  (rst_n),
    .req    (bank_req[3]),
    .we     (bank_we),
    .addr   (bank_word[12:2]),
    .wdata  (bank_wdata),
    .rdata  (bank_rdata[3]),
    .rvalid (bank_rvalid[3])
  );

  always_comb begin
    rdata = '0;
    for (int b = 0; b < 4; b++) begin
      if (bank_rvalid[b]) begin
        rdata = rdata | bank_rdata[b];
      end
    end
  end

endmodule
