module bse_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        start_valid,
  output logic        start_ready,
  input  logic [15:0] start_length,
  input  logic [14:0] start_origin,
  input  logic [31:0] start_crc,
  input  logic [1:0]  start_tag,
  input  logic [5:0]  start_stream,
  input  logic        start_flag_origin,
  input  logic        byte_valid,
  output logic        byte_ready,
  input  logic [7:0]  byte_data,
  input  logic        byte_last,
  input  logic        byte_flag_len,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_status,
  output logic        idle
);

  // reset register
  // the pin loads this one register, which resets every unit; idle stays low while it is asserted,
  // so no start is sent to an engine whose units are still in reset
  logic unit_rst_n;
  logic control_idle;

  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  assign idle = control_idle && unit_rst_n;

  // control
  logic [31:0] block_crc;
  logic [14:0] block_origin;
  logic [1:0]  block_tag;
  logic [5:0]  block_stream;
  logic        block_flag_origin;
  logic        block_flag_len;
  logic        counter_ready;
  logic        counter_busy;
  logic        load_start;
  logic        load_done;
  logic        load_finish;
  logic        init_start;
  logic        init_done;
  logic        pass_start;
  logic        pass_done;
  logic        build_start;
  logic        build_done;
  logic        codes_start;
  logic        codes_done;
  logic        emit_start;
  logic        emit_done;
  logic        phase_load;
  logic        phase_init;
  logic        phase_builder;
  logic        phase_emit;
  logic        mtf_clock_en;
  logic        builder_clock_en;
  logic        emitter_clock_en;

  bse_engine_control u_control (
    .clk               (clk),
    .rst_n             (unit_rst_n),
    .start_valid       (start_valid),
    .start_ready       (start_ready),
    .start_origin      (start_origin),
    .start_crc         (start_crc),
    .start_tag         (start_tag),
    .start_stream      (start_stream),
    .start_flag_origin (start_flag_origin),
    .byte_valid        (byte_valid),
    .byte_ready        (byte_ready),
    .byte_last         (byte_last),
    .byte_flag_len     (byte_flag_len),
    .idle              (control_idle),
    .block_crc         (block_crc),
    .block_origin      (block_origin),
    .block_tag         (block_tag),
    .block_stream      (block_stream),
    .block_flag_origin (block_flag_origin),
    .block_flag_len    (block_flag_len),
    .counter_ready     (counter_ready),
    .counter_busy      (counter_busy),
    .load_start        (load_start),
    .load_done         (load_done),
    .load_finish       (load_finish),
    .init_start        (init_start),
    .init_done         (init_done),
    .pass_start        (pass_start),
    .pass_done         (pass_done),
    .build_start       (build_start),
    .build_done        (build_done),
    .codes_start       (codes_start),
    .codes_done        (codes_done),
    .emit_start        (emit_start),
    .emit_done         (emit_done),
    .phase_load        (phase_load),
    .phase_init        (phase_init),
    .phase_builder     (phase_builder),
    .phase_emit        (phase_emit),
    .mtf_clock_en      (mtf_clock_en),
    .builder_clock_en  (builder_clock_en),
    .emitter_clock_en  (emitter_clock_en)
  );

  // clock gates
  logic mtf_clk;
  logic builder_clk;
  logic emitter_clk;

  bse_clock_gate u_mtf_gate (
    .clk         (clk),
    .enable      (mtf_clock_en),
    .test_enable (scan_en),
    .gated_clk   (mtf_clk)
  );

  bse_clock_gate u_builder_gate (
    .clk         (clk),
    .enable      (builder_clock_en),
    .test_enable (scan_en),
    .gated_clk   (builder_clk)
  );

  bse_clock_gate u_emitter_gate (
    .clk         (clk),
    .enable      (emitter_clock_en),
    .test_enable (scan_en),
    .gated_clk   (emitter_clk)
  );

  // move-to-front and zero-run
  logic       rank_valid;
  logic [7:0] rank;
  logic       rank_last;
  logic       sym_valid;
  logic [8:0] sym;
  logic [15:0] sym_count;

  bse_mtf u_mtf (
    .clk       (mtf_clk),
    .rst_n     (unit_rst_n),
    .clear     (load_start),
    .in_valid  (byte_valid & byte_ready),
    .in_byte   (byte_data),
    .in_last   (byte_last),
    .out_valid (rank_valid),
    .out_rank  (rank),
    .out_last  (rank_last)
  );

  bse_zero_run u_zero_run (
    .clk       (clk),
    .rst_n     (unit_rst_n),
    .clear     (load_start),
    .in_valid  (rank_valid),
    .in_rank   (rank),
    .in_last   (rank_last),
    .sym_valid (sym_valid),
    .sym       (sym),
    .done      (load_done),
    .sym_count (sym_count)
  );

  // symbol buffer
  logic        select_sb_req;
  logic        select_sb_we;
  logic [12:0] select_sb_addr;
  logic [38:0] select_sb_wdata;
  logic        emit_sb_req;
  logic [12:0] emit_sb_addr;
  logic [38:0] sb_rdata;

  bse_symbol_buffer u_symbol_buffer (
    .clk         (clk),
    .rst_n       (unit_rst_n),
    .load_start  (load_start),
    .load_valid  (sym_valid),
    .load_symbol (sym),
    .load_flush  (load_finish),
    .req         (phase_emit ? emit_sb_req : select_sb_req),
    .we          (~phase_emit & select_sb_we),
    .addr        (phase_emit ? emit_sb_addr : select_sb_addr),
    .wdata       (select_sb_wdata),
    .rdata       (sb_rdata)
  );

  // counter, histogram into slot 6 while loading
  logic                  select_cnt_valid;
  logic [2:0]            select_cnt_slot;
  logic [8:0]            select_cnt_symbol;
  logic                  count_valid;
  logic [2:0]            count_slot;
  logic [8:0]            count_symbol;
  logic                  ab_count_clear;
  logic [5:0][1:0][15:0] ab_count;
  logic [1:0][15:0]      hist_ab;
  logic [3:0]            counter_ren;
  logic [3:0][6:0]       counter_raddr;
  logic [3:0]            counter_wen;
  logic [3:0][6:0]       counter_waddr;
  logic [3:0][63:0]      counter_wdata;
  logic [3:0][63:0]      counter_wmask;
  logic [3:0][63:0]      cnt_rdata;

  always_comb begin
    if (phase_load) begin
      count_valid = sym_valid | load_finish;
      count_slot = 3'd6;
      count_symbol = load_finish ? 9'd257 : sym;
    end else begin
      count_valid = select_cnt_valid;
      count_slot = select_cnt_slot;
      count_symbol = select_cnt_symbol;
    end
  end

  bse_counter u_counter (
    .clk        (clk),
    .rst_n      (unit_rst_n),
    .ready      (counter_ready),
    .busy       (counter_busy),
    .in_valid   (count_valid),
    .in_slot    (count_slot),
    .in_symbol  (count_symbol),
    .hist_clear (load_start),
    .ab_clear   (ab_count_clear),
    .ab_count   (ab_count),
    .hist_ab    (hist_ab),
    .cnt_ren    (counter_ren),
    .cnt_raddr  (counter_raddr),
    .cnt_rdata  (cnt_rdata),
    .cnt_wen    (counter_wen),
    .cnt_waddr  (counter_waddr),
    .cnt_wdata  (counter_wdata),
    .cnt_wmask  (counter_wmask)
  );

  // selector
  logic                 hist_ren;
  logic [6:0]           hist_raddr;
  logic                 hist_wen;
  logic [6:0]           hist_waddr;
  logic                 init_ab_we;
  logic                 init_ab_symbol;
  logic [2:0]           init_ab_table;
  logic                 select_len_req;
  logic                 select_len_we;
  logic [7:0]           select_len_addr;
  logic [31:0]          select_len_wdata;
  logic [31:0]          len_rdata;
  logic [5:0][1:0][4:0] ab_len;
  logic [2:0]           last_selector;

  bse_selector u_selector (
    .clk            (clk),
    .rst_n          (unit_rst_n),
    .sym_count      (sym_count),
    .init_start     (init_start),
    .init_done      (init_done),
    .hist_ab        (hist_ab),
    .hist_ren       (hist_ren),
    .hist_raddr     (hist_raddr),
    .hist_rdata     (cnt_rdata[3]),
    .hist_wen       (hist_wen),
    .hist_waddr     (hist_waddr),
    .init_ab_we     (init_ab_we),
    .init_ab_symbol (init_ab_symbol),
    .init_ab_table  (init_ab_table),
    .pass_start     (pass_start),
    .pass_done      (pass_done),
    .sb_req         (select_sb_req),
    .sb_we          (select_sb_we),
    .sb_addr        (select_sb_addr),
    .sb_wdata       (select_sb_wdata),
    .sb_rdata       (sb_rdata[35:0]),
    .len_req        (select_len_req),
    .len_we         (select_len_we),
    .len_addr       (select_len_addr),
    .len_wdata      (select_len_wdata),
    .len_rdata      (len_rdata),
    .ab_len         (ab_len),
    .cnt_valid      (select_cnt_valid),
    .cnt_slot       (select_cnt_slot),
    .cnt_symbol     (select_cnt_symbol),
    .last_selector  (last_selector)
  );

  // code builder
  logic [3:0]            build_ren;
  logic [3:0][6:0]       build_raddr;
  logic [3:0]            build_wen;
  logic [3:0][6:0]       build_waddr;
  logic [3:0][63:0]      build_wdata;
  logic [3:0][63:0]      build_wmask;
  logic                  build_len_req;
  logic                  build_len_we;
  logic [7:0]            build_len_addr;
  logic [31:0]           build_len_wdata;
  logic                  ab_len_we;
  logic [2:0]            ab_len_table;
  logic                  ab_len_symbol;
  logic [4:0]            ab_len_value;
  logic                  build_code_req;
  logic                  build_code_we;
  logic [7:0]            build_code_addr;
  logic [127:0]          build_code_wdata;
  logic [127:0]          code_rdata;
  logic [5:0][1:0][16:0] ab_code;

  bse_code_builder u_builder (
    .clk            (builder_clk),
    .rst_n          (unit_rst_n),
    .build_start    (build_start),
    .build_done     (build_done),
    .codes_start    (codes_start),
    .codes_done     (codes_done),
    .cnt_ren        (build_ren),
    .cnt_raddr      (build_raddr),
    .cnt_rdata      (cnt_rdata),
    .cnt_wen        (build_wen),
    .cnt_waddr      (build_waddr),
    .cnt_wdata      (build_wdata),
    .cnt_wmask      (build_wmask),
    .ab_count       (ab_count),
    .ab_count_clear (ab_count_clear),
    .len_req        (build_len_req),
    .len_we         (build_len_we),
    .len_addr       (build_len_addr),
    .len_wdata      (build_len_wdata),
    .len_rdata      (len_rdata),
    .ab_len_we      (ab_len_we),
    .ab_len_table   (ab_len_table),
    .ab_len_symbol  (ab_len_symbol),
    .ab_len_value   (ab_len_value),
    .ab_len         (ab_len),
    .code_req       (build_code_req),
    .code_we        (build_code_we),
    .code_addr      (build_code_addr),
    .code_wdata     (build_code_wdata),
    .code_rdata     (code_rdata),
    .ab_code        (ab_code)
  );

  // emitter
  logic       emit_len_req;
  logic [7:0] emit_len_addr;
  logic       emit_code_req;
  logic [7:0] emit_code_addr;

  bse_emitter u_emitter (
    .clk           (emitter_clk),
    .rst_n         (unit_rst_n),
    .start         (emit_start),
    .done          (emit_done),
    .block_crc     (block_crc),
    .origin        (block_origin),
    .tag           (block_tag),
    .stream_id     (block_stream),
    .flag_len      (block_flag_len),
    .flag_origin   (block_flag_origin),
    .sym_count     (sym_count),
    .last_selector (last_selector),
    .sb_req        (emit_sb_req),
    .sb_addr       (emit_sb_addr),
    .sb_rdata      (sb_rdata),
    .len_req       (emit_len_req),
    .len_addr      (emit_len_addr),
    .len_rdata     (len_rdata),
    .code_req      (emit_code_req),
    .code_addr     (emit_code_addr),
    .code_rdata    (code_rdata),
    .ab_len        (ab_len),
    .ab_code       (ab_code),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_status    (out_status)
  );

  // runa and runb lengths
  always_ff @(posedge clk) begin
    if (init_ab_we) begin
      for (int t = 0; t < 6; t++) begin
        ab_len[t][init_ab_symbol] <= (3'(t) == init_ab_table) ? 5'd0 : 5'd15;
      end
    end
    if (ab_len_we) begin
      ab_len[ab_len_table][ab_len_symbol] <= ab_len_value;
    end
  end

  // count memories by phase
  logic [3:0]       cnt_ren;
  logic [3:0][6:0]  cnt_raddr;
  logic [3:0]       cnt_wen;
  logic [3:0][6:0]  cnt_waddr;
  logic [3:0][63:0] cnt_wdata;
  logic [3:0][63:0] cnt_wmask;

  always_comb begin
    if (phase_builder) begin
      cnt_ren = build_ren;
      cnt_raddr = build_raddr;
      cnt_wen = build_wen;
      cnt_waddr = build_waddr;
      cnt_wdata = build_wdata;
      cnt_wmask = build_wmask;
    end else begin
      cnt_ren = counter_ren;
      cnt_raddr = counter_raddr;
      cnt_wen = counter_wen;
      cnt_waddr = counter_waddr;
      cnt_wdata = counter_wdata;
      cnt_wmask = counter_wmask;
      if (phase_init) begin
        cnt_ren[3] = hist_ren;
        cnt_raddr[3] = hist_raddr;
        cnt_wen[3] = hist_wen;
        cnt_waddr[3] = hist_waddr;
        cnt_wdata[3] = '0;
        cnt_wmask[3] = '1;
      end
    end
  end

  bse_sram_128x64 u_count_ram0 (
    .clk      (clk),
    .rst_n    (unit_rst_n),
    .rd_req   (cnt_ren[0]),
    .rd_addr  (cnt_raddr[0]),
    .rd_data  (cnt_rdata[0]),
    .rd_valid (),
    .wr_req   (cnt_wen[0]),
    .wr_addr  (cnt_waddr[0]),
    .wr_data  (cnt_wdata[0]),
    .wr_mask  (cnt_wmask[0])
  );

  bse_sram_128x64 u_count_ram1 (
    .clk      (clk),
    .rst_n    (unit_rst_n),
    .rd_req   (cnt_ren[1]),
    .rd_addr  (cnt_raddr[1]),
    .rd_data  (cnt_rdata[1]),
    .rd_valid (),
    .wr_req   (cnt_wen[1]),
    .wr_addr  (cnt_waddr[1]),
    .wr_data  (cnt_wdata[1]),
    .wr_mask  (cnt_wmask[1])
  );

  bse_sram_128x64 u_count_ram2 (
    .clk      (clk),
    .rst_n    (unit_rst_n),
    .rd_req   (cnt_ren[2]),
    .rd_addr  (cnt_raddr[2]),
    .rd_data  (cnt_rdata[2]),
    .rd_valid (),
    .wr_req   (cnt_wen[2]),
    .wr_addr  (cnt_waddr[2]),
    .wr_data  (cnt_wdata[2]),
    .wr_mask  (cnt_wmask[2])
  );

  bse_sram_128x64 u_count_ram3 (
    .clk      (clk),
    .rst_n    (unit_rst_n),
    .rd_req   (cnt_ren[3]),
    .rd_addr  (cnt_raddr[3]),
    .rd_data  (cnt_rdata[3]),
    .rd_valid (),
    .wr_req   (cnt_wen[3]),
    .wr_addr  (cnt_waddr[3]),
    .wr_data  (cnt_wdata[3]),
    .wr_mask  (cnt_wmask[3])
  );

  // lengths memory
  logic        len_req;
  logic        len_we;
  logic [7:0]  len_addr;
  logic [31:0] len_wdata;

  always_comb begin
    if (phase_builder) begin
      len_req = build_len_req;
      len_we = build_len_we;
      len_addr = build_len_addr;
      len_wdata = build_len_wdata;
    end else if (phase_emit) begin
      len_req = emit_len_req;
      len_we = 1'b0;
      len_addr = emit_len_addr;
      len_wdata = select_len_wdata;
    end else begin
      len_req = select_len_req;
      len_we = select_len_we;
      len_addr = select_len_addr;
      len_wdata = select_len_wdata;
    end
  end

  bse_sram_256x32 u_length_ram (
    .clk    (clk),
    .rst_n  (unit_rst_n),
    .req    (len_req),
    .we     (len_we),
    .addr   (len_addr),
    .wdata  (len_wdata),
    .rdata  (len_rdata),
    .rvalid ()
  );

  // codes memory
  logic       code_req;
  logic       code_we;
  logic [7:0] code_addr;

  always_comb begin
    if (phase_builder) begin
      code_req = build_code_req;
      code_we = build_code_we;
      code_addr = build_code_addr;
    end else begin
      code_req = emit_code_req;
      code_we = 1'b0;
      code_addr = emit_code_addr;
    end
  end

  bse_sram_256x128 u_code_ram (
    .clk    (clk),
    .rst_n  (unit_rst_n),
    .req    (code_req),
    .we     (code_we),
    .addr   (code_addr),
    .wdata  (build_code_wdata),
    .rdata  (code_rdata),
    .rvalid ()
  );

  // chains are stitched after placement
  assign scan_out = 4'd0;

endmodule
