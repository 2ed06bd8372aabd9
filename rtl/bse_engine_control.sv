module bse_engine_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start_valid,
  output logic        start_ready,
  input  logic [14:0] start_origin,
  input  logic [31:0] start_crc,
  input  logic [1:0]  start_tag,
  input  logic [5:0]  start_stream,
  input  logic        start_flag_origin,
  input  logic        byte_valid,
  output logic        byte_ready,
  input  logic        byte_last,
  input  logic        byte_flag_len,
  output logic        idle,
  output logic [31:0] block_crc,
  output logic [14:0] block_origin,
  output logic [1:0]  block_tag,
  output logic [5:0]  block_stream,
  output logic        block_flag_origin,
  output logic        block_flag_len,
  input  logic        counter_ready,
  input  logic        counter_busy,
  output logic        load_start,
  input  logic        load_done,
  output logic        load_finish,
  output logic        init_start,
  input  logic        init_done,
  output logic        pass_start,
  input  logic        pass_done,
  output logic        build_start,
  input  logic        build_done,
  output logic        codes_start,
  input  logic        codes_done,
  output logic        emit_start,
  input  logic        emit_done,
  output logic        phase_load,
  output logic        phase_init,
  output logic        phase_builder,
  output logic        phase_emit,
  output logic        mtf_clock_en,
  output logic        builder_clock_en,
  output logic        emitter_clock_en
);

  typedef enum logic [3:0] {
    STATE_CLEAR,
    STATE_IDLE,
    STATE_LOAD_START,
    STATE_LOAD,
    STATE_LOAD_FINISH,
    STATE_LOAD_DRAIN,
    STATE_INIT,
    STATE_PASS,
    STATE_PASS_DRAIN,
    STATE_BUILD,
    STATE_CODES,
    STATE_EMIT
  } state_t;

  state_t     state;
  state_t     state_next;
  logic [1:0] pass_index;
  logic       last_seen;

  always_comb begin
    state_next = state;
    case (state)
      STATE_CLEAR: begin
        if (counter_ready) begin
          state_next = STATE_IDLE;
        end
      end
      STATE_IDLE: begin
        if (start_valid) begin
          state_next = STATE_LOAD_START;
        end
      end
      STATE_LOAD_START: begin
        state_next = STATE_LOAD;
      end
      STATE_LOAD: begin
        if (load_done) begin
          state_next = STATE_LOAD_FINISH;
        end
      end
      STATE_LOAD_FINISH: begin
        state_next = STATE_LOAD_DRAIN;
      end
      STATE_LOAD_DRAIN: begin
        if (!counter_busy) begin
          state_next = STATE_INIT;
        end
      end
      STATE_INIT: begin
        if (init_done) begin
          state_next = STATE_PASS;
        end
      end
      STATE_PASS: begin
        if (pass_done) begin
          state_next = STATE_PASS_DRAIN;
        end
      end
      STATE_PASS_DRAIN: begin
        if (!counter_busy) begin
          state_next = STATE_BUILD;
        end
      end
      STATE_BUILD: begin
        if (build_done) begin
          state_next = (pass_index == 2'd3) ? STATE_CODES : STATE_PASS;
        end
      end
      STATE_CODES: begin
        if (codes_done) begin
          state_next = STATE_EMIT;
        end
      end
      STATE_EMIT: begin
        if (emit_done) begin
          state_next = STATE_IDLE;
        end
      end
      default: begin
        state_next = STATE_CLEAR;
      end
    endcase
  end

  logic entering;

  assign entering = state_next != state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_CLEAR;
      pass_index <= '0;
      last_seen <= 1'b0;
      load_start <= 1'b0;
      load_finish <= 1'b0;
      init_start <= 1'b0;
      pass_start <= 1'b0;
      build_start <= 1'b0;
      codes_start <= 1'b0;
      emit_start <= 1'b0;
      phase_load <= 1'b0;
      phase_init <= 1'b0;
      phase_builder <= 1'b0;
      phase_emit <= 1'b0;
    end else begin
      state <= state_next;
      load_start <= entering & (state_next == STATE_LOAD_START);
      load_finish <= entering & (state_next == STATE_LOAD_FINISH);
      init_start <= entering & (state_next == STATE_INIT);
      pass_start <= entering & (state_next == STATE_PASS);
      build_start <= entering & (state_next == STATE_BUILD);
      codes_start <= entering & (state_next == STATE_CODES);
      emit_start <= entering & (state_next == STATE_EMIT);
      phase_load <= (state_next == STATE_LOAD_START) | (state_next == STATE_LOAD) | (state_next == STATE_LOAD_FINISH) | (state_next == STATE_LOAD_DRAIN);
      phase_init <= state_next == STATE_INIT;
      phase_builder <= (state_next == STATE_BUILD) | (state_next == STATE_CODES);
      phase_emit <= state_next == STATE_EMIT;
      if (state == STATE_INIT) begin
        pass_index <= '0;
      end else if (state == STATE_BUILD && build_done) begin
        pass_index <= pass_index + 2'd1;
      end
      if (state == STATE_LOAD_START) begin
        last_seen <= 1'b0;
      end else if (byte_valid && byte_ready && byte_last) begin
        last_seen <= 1'b1;
      end
    end
  end

  assign idle = state == STATE_IDLE;
  assign start_ready = idle;
  assign byte_ready = (state == STATE_LOAD) & ~last_seen;

  // block fields
  always_ff @(posedge clk) begin
    if (start_valid && start_ready) begin
      block_crc <= start_crc;
      block_origin <= start_origin;
      block_tag <= start_tag;
      block_stream <= start_stream;
      block_flag_origin <= start_flag_origin;
    end
    if (byte_valid && byte_ready && byte_last) begin
      block_flag_len <= byte_flag_len;
    end
  end

  // clock gates stay open a few cycles after their phase to let done pulses fall
  logic       mtf_active;
  logic       builder_active;
  logic       emitter_active;
  logic [1:0] mtf_hold;
  logic [1:0] builder_hold;
  logic [1:0] emitter_hold;
  logic       mtf_en;
  logic       builder_en;
  logic       emitter_en;

  assign mtf_active = (state_next == STATE_LOAD_START) | (state_next == STATE_LOAD);
  assign builder_active = (state_next == STATE_BUILD) | (state_next == STATE_CODES);
  assign emitter_active = state_next == STATE_EMIT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mtf_hold <= '0;
      builder_hold <= '0;
      emitter_hold <= '0;
      mtf_en <= 1'b0;
      builder_en <= 1'b0;
      emitter_en <= 1'b0;
    end else begin
      mtf_hold <= mtf_active ? 2'd3 : mtf_hold - 2'(mtf_hold != 2'd0);
      builder_hold <= builder_active ? 2'd3 : builder_hold - 2'(builder_hold != 2'd0);
      emitter_hold <= emitter_active ? 2'd3 : emitter_hold - 2'(emitter_hold != 2'd0);
      mtf_en <= mtf_active | (mtf_hold != 2'd0);
      builder_en <= builder_active | (builder_hold != 2'd0);
      emitter_en <= emitter_active | (emitter_hold != 2'd0);
    end
  end

  assign mtf_clock_en = mtf_en | ~rst_n;
  assign builder_clock_en = builder_en | ~rst_n;
  assign emitter_clock_en = emitter_en | ~rst_n;

endmodule
