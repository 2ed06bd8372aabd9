module bse #(
  parameter int ENGINES = 2
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        out_clk,
  input  logic        out_rst_n,

  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,

  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic                     core_port_rst_n;
  logic                     core_port_enable;
  logic                     core_reset_n;
  logic                     core_logic_rst_n;
  logic                     out_port_rst_n;
  logic                     out_port_enable;
  logic                     out_reset_n;

  logic [ENGINES-1:0]       start_valid;
  logic [ENGINES-1:0]       start_ready;
  logic [15:0]              start_length;
  logic [14:0]              start_origin;
  logic [31:0]              start_crc;
  logic [1:0]               start_tag;
  logic [5:0]               start_stream;
  logic                     start_flag_origin;
  logic [ENGINES-1:0]       byte_valid;
  logic [ENGINES-1:0]       byte_ready;
  logic [7:0]               byte_data;
  logic                     byte_last;
  logic                     byte_flag_len;
  logic [ENGINES-1:0]       engine_idle;
  logic [ENGINES-1:0]       engine_valid;
  logic [ENGINES-1:0]       engine_ready;
  logic [ENGINES-1:0][63:0] engine_data;
  logic [ENGINES-1:0]       engine_status;

  logic                     order_valid;
  logic                     order_config_error;
  logic [1:0]               order_engine;
  logic [5:0]               order_stream;
  logic                     order_pop;

  logic                     write_valid;
  logic                     write_ready;
  logic [63:0]              write_data;
  logic                     write_last;
  logic                     write_user;
  logic                     read_side_reset;
  logic                     read_side_lost;

  // resets
  // the port gates take the asynchronous assertion, the logic takes a copy that is synchronous on both edges
  bse_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .sync_rst_n (core_port_rst_n)
  );

  bse_sync #(.WIDTH(1)) u_core_reset_stage (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (core_port_rst_n),
    .q     (core_reset_n)
  );

  bse_reset_sync u_out_reset_sync (
    .clk        (out_clk),
    .rst_n      (out_rst_n),
    .sync_rst_n (out_port_rst_n)
  );

  bse_sync #(.WIDTH(1)) u_out_reset_stage (
    .clk   (out_clk),
    .rst_n (1'b1),
    .d     (out_port_rst_n),
    .q     (out_reset_n)
  );

  // a reset pulse shorter than two cycles releases the asynchronous copy before the logic copy has
  // asserted, so each port stays closed until both are high
  assign core_port_enable = core_port_rst_n && core_reset_n;
  assign out_port_enable  = out_port_rst_n && out_reset_n;

  bse_dispatch #(.ENGINES(ENGINES)) u_dispatch (
    .clk                (core_clk),
    .rst_n              (core_logic_rst_n),
    .port_rst_n         (core_port_enable),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (s_axis_tready),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tuser       (s_axis_tuser),
    .start_valid        (start_valid),
    .start_ready        (start_ready),
    .start_length       (start_length),
    .start_origin       (start_origin),
    .start_crc          (start_crc),
    .start_tag          (start_tag),
    .start_stream       (start_stream),
    .start_flag_origin  (start_flag_origin),
    .byte_valid         (byte_valid),
    .byte_ready         (byte_ready),
    .byte_data          (byte_data),
    .byte_last          (byte_last),
    .byte_flag_len      (byte_flag_len),
    .engine_idle        (engine_idle),
    .order_valid        (order_valid),
    .order_config_error (order_config_error),
    .order_engine       (order_engine),
    .order_stream       (order_stream),
    .order_pop          (order_pop)
  );

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    bse_engine u_engine (
      .clk               (core_clk),
      .rst_n             (core_logic_rst_n),
      .scan_en           (scan_en),
      .scan_in           (4'd0),
      .scan_out          (),
      .start_valid       (start_valid[engine]),
      .start_ready       (start_ready[engine]),
      .start_length      (start_length),
      .start_origin      (start_origin),
      .start_crc         (start_crc),
      .start_tag         (start_tag),
      .start_stream      (start_stream),
      .start_flag_origin (start_flag_origin),
      .byte_valid        (byte_valid[engine]),
      .byte_ready        (byte_ready[engine]),
      .byte_data         (byte_data),
      .byte_last         (byte_last),
      .byte_flag_len     (byte_flag_len),
      .out_valid         (engine_valid[engine]),
      .out_ready         (engine_ready[engine]),
      .out_data          (engine_data[engine]),
      .out_status        (engine_status[engine]),
      .idle              (engine_idle[engine])
    );
  end

  bse_out_arbiter #(.ENGINES(ENGINES)) u_arbiter (
    .clk                (core_clk),
    .rst_n              (core_logic_rst_n),
    .order_valid        (order_valid),
    .order_config_error (order_config_error),
    .order_engine       (order_engine),
    .order_stream       (order_stream),
    .order_pop          (order_pop),
    .engine_valid       (engine_valid),
    .engine_ready       (engine_ready),
    .engine_data        (engine_data),
    .engine_status      (engine_status),
    .write_valid        (write_valid),
    .write_ready        (write_ready),
    .write_data         (write_data),
    .write_last         (write_last),
    .write_user         (write_user),
    .read_side_reset    (read_side_reset),
    .read_side_lost     (read_side_lost)
  );

  bse_async_fifo u_fifo (
    .write_clk       (core_clk),
    .write_rst_n     (core_reset_n),
    .logic_rst_n     (core_logic_rst_n),
    .write_valid     (write_valid),
    .write_ready     (write_ready),
    .write_data      (write_data),
    .write_last      (write_last),
    .write_user      (write_user),
    .read_side_reset (read_side_reset),
    .read_side_lost  (read_side_lost),
    .read_clk        (out_clk),
    .read_rst_n      (out_reset_n),
    .read_port_rst_n (out_port_enable),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tuser    (m_axis_tuser)
  );

  // chains are stitched after placement
  assign scan_out = 16'd0;

endmodule
