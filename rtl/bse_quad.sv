module bse_quad (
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

  localparam int ENGINES = 4;

  logic                     core_port_rst_n;
  logic                     core_port_enable;
  logic                     core_reset_n;
  logic                     core_logic_rst_n;
  logic                     out_port_rst_n;
  logic                     out_port_enable;
  logic                     out_reset_n;

  // dispatcher side
  logic [ENGINES-1:0]       start_valid;
  logic [ENGINES-1:0]       start_ready;
  logic [15:0]              start_length;
  logic [14:0]              start_origin;
  logic [31:0]              start_crc;
  logic [1:0]               start_tag;
  logic [5:0]               start_stream;
  logic                     start_flag_origin;
  logic [55:0]              start_fields;
  logic [ENGINES-1:0]       byte_valid;
  logic [ENGINES-1:0]       byte_ready;
  logic [7:0]               byte_data;
  logic                     byte_last;
  logic                     byte_flag_len;
  logic [9:0]               byte_fields;
  logic [ENGINES-1:0]       engine_free;

  // arbiter side
  logic [ENGINES-1:0]       engine_valid;
  logic [ENGINES-1:0]       engine_ready;
  logic [ENGINES-1:0][63:0] engine_data;
  logic [ENGINES-1:0]       engine_status;

  // engine side
  logic [ENGINES-1:0]       engine_rst_n;
  logic [ENGINES-1:0]       engine_start_valid;
  logic [ENGINES-1:0]       engine_start_ready;
  logic [ENGINES-1:0][55:0] engine_start_fields;
  logic [ENGINES-1:0]       engine_byte_valid;
  logic [ENGINES-1:0]       engine_byte_ready;
  logic [ENGINES-1:0][9:0]  engine_byte_fields;
  logic [ENGINES-1:0]       engine_out_valid;
  logic [ENGINES-1:0]       engine_out_ready;
  logic [ENGINES-1:0][63:0] engine_out_data;
  logic [ENGINES-1:0]       engine_out_status;
  logic [ENGINES-1:0]       engine_idle;
  logic [ENGINES-1:0]       idle_seen;
  logic [ENGINES-1:0]       start_sent;

  logic                     order_valid;
  logic                     order_status_only;
  logic                     order_header_only;
  logic                     order_origin_error;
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
    .engine_idle        (engine_free),
    .order_valid        (order_valid),
    .order_status_only  (order_status_only),
    .order_engine       (order_engine),
    .order_stream       (order_stream),
    .order_pop          (order_pop),
    .order_header_only  (order_header_only),
    .order_origin_error (order_origin_error)
  );

  // the engine never reads start_length (the dispatcher counts the bytes), so the slice does not carry it
  assign start_fields = {start_flag_origin, start_stream, start_tag, start_crc, start_origin};
  assign byte_fields  = {byte_flag_len, byte_last, byte_data};

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    // engine reset, one register at the engine's pins
    always_ff @(posedge core_clk) begin
      engine_rst_n[engine] <= core_logic_rst_n;
    end

    // engine choice
    // idle reaches the dispatcher two cycles late, so an engine that was sent a start counts as
    // busy until its idle has been seen low
    always_ff @(posedge core_clk) begin
      if (!core_logic_rst_n) begin
        idle_seen[engine]  <= 1'b0;
        start_sent[engine] <= 1'b0;
      end else begin
        idle_seen[engine] <= engine_idle[engine] && engine_rst_n[engine];
        if (start_valid[engine] && start_ready[engine]) begin
          start_sent[engine] <= 1'b1;
        end else if (!idle_seen[engine]) begin
          start_sent[engine] <= 1'b0;
        end
      end
    end

    assign engine_free[engine] = idle_seen[engine] && !start_sent[engine];

    // start fields travel in the same entry as start_valid
    bse_slice #(.WIDTH(56)) u_start_slice (
      .clk       (core_clk),
      .rst_n     (core_logic_rst_n),
      .in_valid  (start_valid[engine]),
      .in_ready  (start_ready[engine]),
      .in_data   (start_fields),
      .out_valid (engine_start_valid[engine]),
      .out_ready (engine_start_ready[engine]),
      .out_data  (engine_start_fields[engine])
    );

    // the dispatcher never sends a start to an engine whose last one still waits in this slice, so its
    // skid entry stays empty
    always_ff @(posedge core_clk) begin
      if (core_logic_rst_n) begin
        assert (!(start_valid[engine] && start_ready[engine] && engine_start_valid[engine]
                  && !engine_start_ready[engine]))
          else $error("start slice's skid entry loaded (engine %0d)", engine);
      end
    end

    bse_slice #(.WIDTH(10)) u_byte_slice (
      .clk       (core_clk),
      .rst_n     (core_logic_rst_n),
      .in_valid  (byte_valid[engine]),
      .in_ready  (byte_ready[engine]),
      .in_data   (byte_fields),
      .out_valid (engine_byte_valid[engine]),
      .out_ready (engine_byte_ready[engine]),
      .out_data  (engine_byte_fields[engine])
    );

    bse_slice #(.WIDTH(65), .GROUP(17)) u_out_slice (
      .clk       (core_clk),
      .rst_n     (core_logic_rst_n),
      .in_valid  (engine_out_valid[engine]),
      .in_ready  (engine_out_ready[engine]),
      .in_data   ({engine_out_status[engine], engine_out_data[engine]}),
      .out_valid (engine_valid[engine]),
      .out_ready (engine_ready[engine]),
      .out_data  ({engine_status[engine], engine_data[engine]})
    );

    bse_engine u_engine (
      .clk               (core_clk),
      .rst_n             (engine_rst_n[engine]),
      .scan_en           (scan_en),
      .scan_in           (4'd0),
      .scan_out          (),
      .start_valid       (engine_start_valid[engine]),
      .start_ready       (engine_start_ready[engine]),
      .start_length      (16'd0),
      .start_origin      (engine_start_fields[engine][14:0]),
      .start_crc         (engine_start_fields[engine][46:15]),
      .start_tag         (engine_start_fields[engine][48:47]),
      .start_stream      (engine_start_fields[engine][54:49]),
      .start_flag_origin (engine_start_fields[engine][55]),
      .byte_valid        (engine_byte_valid[engine]),
      .byte_ready        (engine_byte_ready[engine]),
      .byte_data         (engine_byte_fields[engine][7:0]),
      .byte_last         (engine_byte_fields[engine][8]),
      .byte_flag_len     (engine_byte_fields[engine][9]),
      .out_valid         (engine_out_valid[engine]),
      .out_ready         (engine_out_ready[engine]),
      .out_data          (engine_out_data[engine]),
      .out_status        (engine_out_status[engine]),
      .idle              (engine_idle[engine])
    );
  end

  bse_out_arbiter #(.ENGINES(ENGINES)) u_arbiter (
    .clk                (core_clk),
    .rst_n              (core_logic_rst_n),
    .order_valid        (order_valid),
    .order_status_only  (order_status_only),
    .order_engine       (order_engine),
    .order_stream       (order_stream),
    .order_pop          (order_pop),
    .order_header_only  (order_header_only),
    .order_origin_error (order_origin_error),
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
