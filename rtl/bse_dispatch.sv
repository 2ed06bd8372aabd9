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

  logic               pin_valid;
  logic [65:0]        pin_beat;
  logic               slice_valid;
  logic [65:0]        slice_beat;
  logic [15:0]        slice_length;
  logic [15:0]        slice_pace;
  logic               slice_origin_error;
  logic               skid_valid;
  logic [65:0]        skid_beat;
  logic [15:0]        skid_length;
  logic [15:0]        skid_pace;
  logic               skid_origin_error;
  logic [15:0]        pin_length;
  logic [15:0]        pin_pace;
  logic               pin_origin_error;
  logic               buffer_room;
  logic               ready_q;
  logic               input_accept;
  logic               pin_load;
  logic               pin_leave;
  logic               pin_next;
  logic               slice_free;
  logic               slice_load;
  logic               slice_next;
  logic               skid_load;
  logic               skid_leave;
  logic               skid_next;
  logic               slice_take;
  logic               slice_user;
  logic               slice_last;
  logic [63:0]        slice_data;
  logic [14:0]        header_origin;

  dispatch_state_t    state;
  logic [ENGINES-1:0] enables;
  logic [5:0]         stream_id;
  logic [15:0]        pace_count;
  logic               pace_done;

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
  logic               expect_header_next;
  logic               start_possible;
  logic               entry_offered;
  logic               room_q;
  logic               full_q;
  logic               header_only_take;
  logic [1:0]         entry_engine;

  logic [10:0]        order_entry [8];
  logic [2:0]         order_head;
  logic [2:0]         order_tail;
  logic [3:0]         order_count;
  logic [3:0]         order_count_next;
  logic               order_push;
  logic [10:0]        entry_word;
  logic               head_from_push;
  logic               head_valid;
  logic [10:0]        head_entry;

  // input buffer
  // the first beat of a packet is taken only when a block could start from it at once, so that a
  // block's wait for an engine or for pacing is spent before its header is accepted; every place of
  // the buffer must be empty, because a beat ahead of the header could take the last queue entry or
  // disable the only idle engine
  assign start_possible = state == DISPATCH_IDLE && !pin_valid && !slice_valid && !skid_valid && pace_done
                          && candidates != '0 && !full_q;
  assign s_axis_tready  = ready_q && port_rst_n;
  assign input_accept   = s_axis_tvalid && s_axis_tready;

  assign expect_header_next = input_accept ? s_axis_tlast || (expect_header && s_axis_tuser) : expect_header;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_header <= 1'b1;
    end else begin
      expect_header <= expect_header_next;
    end
  end

  // a beat that was offered and not taken must be offered again unchanged, so a configuration or
  // header-only beat seen waiting can be taken next cycle without waiting for an engine, if the queue
  // has an entry for it and for every beat ahead of it
  // the room flag is two cycles old when such a beat is taken, so it also counts a beat that may be
  // accepted in its own cycle; pops reach it a cycle late
  assign entry_offered = s_axis_tvalid && !input_accept && (s_axis_tuser || s_axis_tlast) && room_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_q <= 1'b0;
    end else begin
      room_q <= {1'b0, order_count} + 5'(pin_valid) + 5'(slice_valid) + 5'(skid_valid)
                + 5'(s_axis_tready) < 5'd8;
    end
  end

  // places in beat order: slice, skid, pin
  // the pin register moves on only while the skid is empty, so the skid is written only when empty
  assign slice_free = slice_take || !slice_valid;
  assign pin_load   = input_accept;
  assign pin_leave  = pin_valid && !skid_valid;
  assign skid_load  = pin_leave && !slice_free;
  assign skid_leave = skid_valid && slice_free;
  assign slice_load = slice_free && (skid_valid || pin_valid);

  assign pin_next   = pin_load || (pin_valid && !pin_leave);
  assign skid_next  = skid_load || (skid_valid && !skid_leave);
  assign slice_next = slice_load || (slice_valid && !slice_take);

  // ready is one register, because the port has little of the cycle left for it; it rises only where
  // at most one place stays full after the edge, not counting a beat accepted in the cycle, so a beat
  // accepted in the last cycle before ready falls still finds the third place
  assign buffer_room = 2'(pin_valid && !pin_leave) + 2'(slice_next) + 2'(skid_next) < 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid   <= 1'b0;
      slice_valid <= 1'b0;
      skid_valid  <= 1'b0;
      ready_q     <= 1'b0;
    end else begin
      pin_valid   <= pin_next;
      slice_valid <= slice_next;
      skid_valid  <= skid_next;
      ready_q     <= buffer_room
                     && (!expect_header_next || (start_possible && !input_accept) || entry_offered);
    end
  end

  // the header is decoded from the pin register, and the skid keeps its own copy of the decode, so
  // no decode follows the port and none follows the choice between pin and skid
  assign pin_length       = {1'b0, pin_beat[61:47]} + 16'd1;
  assign pin_pace         = {1'b0, pin_beat[61:47]} + PACE_OVERHEAD;
  assign pin_origin_error = pin_beat[46:32] > pin_beat[61:47];

  // the pin data is written whenever the pin is empty or moves on, which ready implies, and the skid
  // data whenever the skid is empty, so no handshake term drives their enables
  always_ff @(posedge clk) begin
    if (!pin_valid || !skid_valid) begin
      pin_beat <= {s_axis_tuser, s_axis_tlast, s_axis_tdata};
    end
    if (!skid_valid) begin
      skid_beat         <= pin_beat;
      skid_length       <= pin_length;
      skid_pace         <= pin_pace;
      skid_origin_error <= pin_origin_error;
    end
    if (slice_load) begin
      slice_beat         <= skid_valid ? skid_beat : pin_beat;
      slice_length       <= skid_valid ? skid_length : pin_length;
      slice_pace         <= skid_valid ? skid_pace : pin_pace;
      slice_origin_error <= skid_valid ? skid_origin_error : pin_origin_error;
    end
  end

  assign slice_user    = slice_beat[65];
  assign slice_last    = slice_beat[64];
  assign slice_data    = slice_beat[63:0];
  assign header_origin = slice_data[46:32];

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
  assign header_start = state == DISPATCH_IDLE && slice_valid && !slice_user && !slice_last && !full_q
                        && pace_done && candidates != '0;
  assign header_only_take = state == DISPATCH_IDLE && slice_valid && !slice_user && slice_last && !full_q;
  assign config_take  = state == DISPATCH_IDLE && slice_valid && slice_user && !full_q;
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
      pace_done  <= 1'b1;
      beat_valid <= 1'b0;
      padding    <= 1'b0;
    end else begin
      if (header_start) begin
        pace_count <= slice_pace;
        pace_done  <= 1'b0;
      end else if (!pace_done) begin
        pace_count <= pace_count - 16'd1;
        pace_done  <= pace_count == 16'd1;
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
  // the head entry has a register of its own, so the arbiter and the status word start from flops;
  // it takes the pushed entry when the queue is empty or its one entry leaves in the same cycle
  // head_valid and full_q are the next count decoded a cycle ahead, exact on every cycle
  assign order_push       = header_start || header_only_take || config_error;
  assign order_count_next = order_count + 4'(order_push) - 4'(order_pop);
  assign head_from_push   = order_push && (order_count == 4'd0 || (order_count == 4'd1 && order_pop));

  assign order_valid = head_valid;
  assign {order_header_only, order_origin_error, order_status_only, order_engine, order_stream} = head_entry;

  // a configuration error and a header-only packet are both answered by one status word without an
  // engine, so one bit marks both; a header-only entry carries the header's tag in place of an engine
  assign entry_engine = header_only_take ? slice_data[63:62] : engine_index;
  assign entry_word   = {header_only_take, slice_origin_error, config_error || header_only_take, entry_engine,
                         stream_id};

  always_ff @(posedge clk) begin
    if (order_push) begin
      order_entry[order_tail] <= entry_word;
    end
    if (head_from_push) begin
      head_entry <= entry_word;
    end else if (order_pop) begin
      head_entry <= order_entry[order_head + 3'd1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_head  <= 3'd0;
      order_tail  <= 3'd0;
      order_count <= 4'd0;
      head_valid  <= 1'b0;
      full_q      <= 1'b0;
    end else begin
      if (order_push) begin
        order_tail <= order_tail + 3'd1;
      end
      if (order_pop) begin
        order_head <= order_head + 3'd1;
      end
      order_count <= order_count_next;
      head_valid  <= order_count_next != 4'd0;
      full_q      <= order_count_next[3];
    end
  end

  // assertions
  // a beat in the buffer is the first of its packet when the beat ahead of it ended a packet or was a
  // configuration, and the oldest one is a first beat when the dispatcher holds no beat of an open packet
  function automatic logic ends_packet(input logic [65:0] beat, input logic first);
    return beat[64] || (first && beat[65]);
  endfunction

  function automatic logic takes_entry(input logic [65:0] beat, input logic first);
    return first && (!beat[65] || (beat[ENGINES-1:0] & BUILT_ENGINES) == '0);
  endfunction

  function automatic logic [2:0] entries_ahead(input logic oldest_first,
                                               input logic in_slice, input logic [65:0] slice_word,
                                               input logic in_skid, input logic [65:0] skid_word,
                                               input logic in_pin, input logic [65:0] pin_word);
    logic after_slice;
    logic after_skid;
    after_slice = (in_slice && ends_packet(slice_word, oldest_first)) || (!in_slice && oldest_first);
    after_skid  = (in_skid && ends_packet(skid_word, after_slice)) || (!in_skid && after_slice);
    return 3'(in_slice && takes_entry(slice_word, oldest_first)) + 3'(in_skid && takes_entry(skid_word, after_slice))
           + 3'(in_pin && takes_entry(pin_word, after_skid));
  endfunction

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(input_accept && expect_header)
              || {1'b0, order_count}
                 + 5'(entries_ahead(state == DISPATCH_IDLE
                                    || (state == DISPATCH_STREAM && (padding || (beat_valid && beat_last))),
                                    slice_valid, slice_beat, skid_valid, skid_beat, pin_valid, pin_beat))
                 < 5'd8)
        else $error("first beat accepted without a free order-queue entry (%0d entries in the queue)", order_count);

      assert (!(pin_load && pin_valid && !pin_leave))
        else $error("pin register loaded while full");
      assert (!(slice_load && slice_valid && !slice_take))
        else $error("slice loaded while full");
      assert (!(skid_load && skid_valid && !skid_leave))
        else $error("skid register loaded while full");

      assert (!(state == DISPATCH_IDLE && slice_valid && !slice_user && !slice_last) || header_start)
        else $error("block header waiting in the slice");

      assert (!order_valid || head_entry == order_entry[order_head])
        else $error("order-queue head register differs from order_entry[order_head]");
    end
  end

endmodule
