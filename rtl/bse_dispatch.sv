module bse_dispatch #(
  parameter int ENGINES = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               port_rst_n,

  input  logic               s_axis_tvalid,
  output logic               s_axis_tready,
  input  logic [63:0]        s_axis_tdata,
  input  logic               s_axis_tlast,
  input  logic               s_axis_tuser,

  output logic [ENGINES-1:0] start_valid,
  input  logic [ENGINES-1:0] start_ready,
  output logic [15:0]        start_length,
  output logic [14:0]        start_origin,
  output logic [31:0]        start_crc,
  output logic [1:0]         start_tag,
  output logic [5:0]         start_stream,
  output logic               start_flag_origin,

  output logic [ENGINES-1:0] byte_valid,
  input  logic [ENGINES-1:0] byte_ready,
  output logic [7:0]         byte_data,
  output logic               byte_last,
  output logic               byte_flag_len,

  input  logic [ENGINES-1:0] engine_idle,

  output logic               order_valid,
  output logic               order_status_only,
  output logic               order_header_only,
  output logic               order_origin_error,
  output logic [1:0]         order_engine,
  output logic [5:0]         order_stream,
  input  logic               order_pop
);

  localparam logic [ENGINES-1:0] BUILT_ENGINES = '1;
  localparam logic [15:0]        PACE_OVERHEAD = 16'd3700;

  typedef enum logic [1:0] {
    DISPATCH_IDLE,
    DISPATCH_STREAM,
    DISPATCH_DISCARD
  } dispatch_state_t;

  logic               slice_ready;
  logic               slice_valid;
  logic [65:0]        slice_beat;
  logic [15:0]        slice_length;
  logic               slice_origin_error;
  logic               skid_valid;
  logic [65:0]        skid_beat;
  logic [65:0]        slice_source;
  logic               input_accept;
  logic               slice_take;
  logic               slice_user;
  logic               slice_last;
  logic [63:0]        slice_data;
  logic [14:0]        header_length_minus_one;
  logic [14:0]        header_origin;

  dispatch_state_t    state;
  logic [ENGINES-1:0] enables;
  logic [5:0]         stream_id;
  logic [15:0]        pace_count;

  logic [ENGINES-1:0] candidates;
  logic [ENGINES-1:0] candidate_lowest;
  logic [1:0]         engine_index;
  logic               header_start;
  logic               config_take;
  logic               config_good;
  logic               config_error;

  logic [1:0]         stream_engine;
  logic [15:0]        bytes_left;
  logic [63:0]        beat_data;
  logic [2:0]         beat_index;
  logic               beat_valid;
  logic               beat_last;
  logic               padding;
  logic               byte_available;
  logic               selected_byte_ready;
  logic               byte_take;
  logic               block_end;
  logic               load_beat;
  logic               expect_header;
  logic               start_possible;
  logic               start_possible_q;
  logic               config_offered;
  logic               header_only_offered;
  logic               entry_free;
  logic               header_only_take;
  logic [1:0]         entry_engine;

  logic [10:0]        order_entry [8];
  logic [2:0]         order_head;
  logic [2:0]         order_tail;
  logic [3:0]         order_count;
  logic               order_full;
  logic               order_push;

  // input register slice
  // the first beat of a packet is taken only when a block could start from it at once, so that
  // a block's wait for an engine or for pacing is spent before its header is accepted
  assign start_possible = state == DISPATCH_IDLE && !slice_valid && !skid_valid && pace_count == 16'd0
                          && candidates != '0 && !order_full;
  assign s_axis_tready  = slice_ready && port_rst_n
                          && (!expect_header || start_possible_q || config_offered || header_only_offered);
  assign input_accept  = s_axis_tvalid && s_axis_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_header <= 1'b1;
    end else if (input_accept) begin
      expect_header <= s_axis_tlast || (expect_header && s_axis_tuser);
    end
  end

  // registered, because the engines' state is far from the port and the output budget is 285 ps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_possible_q <= 1'b0;
    end else begin
      start_possible_q <= start_possible && !(input_accept && expect_header);
    end
  end

  // a beat that was offered and not taken must be offered again unchanged, so a configuration or
  // header-only beat seen waiting last cycle can be taken now without waiting for an engine, if the
  // queue has an entry for it and for the beats already in the slice and skid register
  assign entry_free = {1'b0, order_count} + {4'd0, slice_valid} + {4'd0, skid_valid} < 5'd8;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_offered      <= 1'b0;
      header_only_offered <= 1'b0;
    end else begin
      config_offered      <= s_axis_tvalid && s_axis_tuser && !input_accept && entry_free;
      header_only_offered <= s_axis_tvalid && !s_axis_tuser && s_axis_tlast && !input_accept && entry_free;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_valid <= 1'b0;
      skid_valid  <= 1'b0;
      slice_ready <= 1'b0;
    end else if (slice_take || !slice_valid) begin
      slice_valid <= skid_valid || input_accept;
      skid_valid  <= 1'b0;
      slice_ready <= 1'b1;
    end else if (input_accept) begin
      skid_valid  <= 1'b1;
      slice_ready <= 1'b0;
    end
  end

  // the header's length and origin check are decoded on the way in, so the engine start is registered
  assign slice_source = skid_valid ? skid_beat : {s_axis_tuser, s_axis_tlast, s_axis_tdata};

  always_ff @(posedge clk) begin
    if (slice_take || !slice_valid) begin
      slice_beat         <= slice_source;
      slice_length       <= {1'b0, slice_source[61:47]} + 16'd1;
      slice_origin_error <= slice_source[46:32] > slice_source[61:47];
    end
    if (slice_ready) begin
      skid_beat <= {s_axis_tuser, s_axis_tlast, s_axis_tdata};
    end
  end

  assign slice_user              = slice_beat[65];
  assign slice_last              = slice_beat[64];
  assign slice_data              = slice_beat[63:0];
  assign header_length_minus_one = slice_data[61:47];
  assign header_origin           = slice_data[46:32];

  // engine choice, lowest idle enabled engine
  assign candidates       = enables & engine_idle & start_ready;
  assign candidate_lowest = candidates & (~candidates + 1'b1);

  always_comb begin
    engine_index = 2'd0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (candidate_lowest[engine]) begin
        engine_index = 2'(engine);
      end
    end
  end

  // packet decode
  assign header_start = state == DISPATCH_IDLE && slice_valid && !slice_user && !slice_last && !order_full
                        && pace_count == 16'd0 && candidates != '0;
  assign header_only_take = state == DISPATCH_IDLE && slice_valid && !slice_user && slice_last && !order_full;
  assign config_take  = state == DISPATCH_IDLE && slice_valid && slice_user && !order_full;
  assign config_good  = (slice_data[ENGINES-1:0] & BUILT_ENGINES) != '0;
  assign config_error = config_take && !config_good;

  assign start_valid       = header_start ? candidate_lowest : '0;
  assign start_length      = slice_length;
  assign start_origin      = header_origin;
  assign start_crc         = slice_data[31:0];
  assign start_tag         = slice_data[63:62];
  assign start_stream      = stream_id;
  assign start_flag_origin = slice_origin_error;

  // byte serialiser
  assign byte_available = state == DISPATCH_STREAM && (beat_valid || padding);
  assign byte_take      = byte_available && selected_byte_ready;
  assign block_end      = bytes_left == 16'd1;
  assign load_beat      = state == DISPATCH_STREAM && slice_valid && !padding
                          && (!beat_valid || (byte_take && beat_index == 3'd7 && !beat_last && !block_end));

  always_comb begin
    byte_valid          = '0;
    selected_byte_ready = 1'b0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (stream_engine == 2'(engine)) begin
        byte_valid[engine]  = byte_available;
        selected_byte_ready = byte_ready[engine];
      end
    end
  end

  // padding bytes come out as zero because the emptied beat register has shifted to zero
  assign byte_data     = beat_data[7:0];
  assign byte_last     = block_end;
  assign byte_flag_len = padding || !beat_last;

  assign slice_take = header_start || header_only_take || config_take || load_beat
                      || (state == DISPATCH_DISCARD && slice_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= DISPATCH_IDLE;
      enables    <= BUILT_ENGINES;
      stream_id  <= 6'd0;
      pace_count <= 16'd0;
      beat_valid <= 1'b0;
      padding    <= 1'b0;
    end else begin
      if (header_start) begin
        pace_count <= {1'b0, header_length_minus_one} + PACE_OVERHEAD;
      end else if (pace_count != 16'd0) begin
        pace_count <= pace_count - 16'd1;
      end

      if (config_take && config_good) begin
        enables   <= slice_data[ENGINES-1:0];
        stream_id <= slice_data[13:8];
      end

      case (state)
        DISPATCH_IDLE: begin
          if (header_start) begin
            state      <= DISPATCH_STREAM;
            beat_valid <= 1'b0;
            padding    <= slice_last;
          end
        end
        DISPATCH_STREAM: begin
          if (byte_take && block_end) begin
            state      <= padding || beat_last ? DISPATCH_IDLE : DISPATCH_DISCARD;
            beat_valid <= 1'b0;
            padding    <= 1'b0;
          end else if (byte_take && !padding && beat_index == 3'd7) begin
            beat_valid <= 1'b0;
            padding    <= beat_last;
          end
          if (load_beat) begin
            beat_valid <= 1'b1;
          end
        end
        default: begin
          if (slice_valid && slice_last) begin
            state <= DISPATCH_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (header_start) begin
      stream_engine <= engine_index;
      bytes_left    <= start_length;
    end else if (byte_take) begin
      bytes_left <= bytes_left - 16'd1;
    end

    if (header_start) begin
      beat_data <= 64'd0;
    end else if (load_beat) begin
      beat_data <= slice_data;
    end else if (byte_take) begin
      beat_data <= beat_data >> 8;
    end

    if (load_beat) begin
      beat_index <= 3'd0;
      beat_last  <= slice_last;
    end else if (byte_take) begin
      beat_index <= beat_index + 3'd1;
    end
  end

  // order queue
  assign order_push = header_start || header_only_take || config_error;
  assign order_full = order_count[3];
  assign order_valid = order_count != 4'd0;
  assign {order_header_only, order_origin_error, order_status_only, order_engine, order_stream} = order_entry[order_head];

  // a configuration error and a header-only packet are both answered by one status word without an
  // engine, so one bit marks both; a header-only entry carries the header's tag in place of an engine
  assign entry_engine = header_only_take ? slice_data[63:62] : engine_index;

  always_ff @(posedge clk) begin
    if (order_push) begin
      order_entry[order_tail] <= {header_only_take, slice_origin_error, config_error || header_only_take, entry_engine,
                                  stream_id};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_head  <= 3'd0;
      order_tail  <= 3'd0;
      order_count <= 4'd0;
    end else begin
      if (order_push) begin
        order_tail <= order_tail + 3'd1;
      end
      if (order_pop) begin
        order_head <= order_head + 3'd1;
      end
      if (order_push && !order_pop) begin
        order_count <= order_count + 4'd1;
      end else if (order_pop && !order_push) begin
        order_count <= order_count - 4'd1;
      end
    end
  end

endmodule
