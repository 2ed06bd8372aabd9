module bse_out_arbiter #(
  parameter int ENGINES = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     order_valid,
  input  logic                     order_status_only,
  input  logic                     order_header_only,
  input  logic                     order_origin_error,
  input  logic [1:0]               order_engine,
  input  logic [5:0]               order_stream,
  output logic                     order_pop,

  input  logic [ENGINES-1:0]       engine_valid,
  output logic [ENGINES-1:0]       engine_ready,
  input  logic [ENGINES-1:0][63:0] engine_data,
  input  logic [ENGINES-1:0]       engine_status,

  output logic                     write_valid,
  input  logic                     write_ready,
  output logic [63:0]              write_data,
  output logic                     write_last,
  output logic                     write_user,

  input  logic                     read_side_reset,
  input  logic                     read_side_lost
);

  localparam logic [63:0] ABORT_DATA = {1'b1, 63'd0};

  typedef enum logic [1:0] {
    ARBITER_IDLE,
    ARBITER_PASS,
    ARBITER_FINISH,
    ARBITER_DISCARD
  } arbiter_state_t;

  arbiter_state_t state;
  logic [1:0]     current_engine;

  logic           selected_valid;
  logic [63:0]    selected_data;
  logic           selected_status;
  logic           accept_word;
  logic           discard_word;
  logic           error_load;
  logic [64:0]    error_word;
  logic           buffer_in_valid;
  logic [64:0]    buffer_in_word;

  logic           main_valid;
  logic [64:0]    main_word;
  logic           skid_valid;
  logic [64:0]    skid_word;
  logic           buffer_empty;
  logic           drain;

  logic           abort_owed;
  logic           abort_write;
  logic           packet_started;
  logic           cut;

  // engine at the head of the order
  always_comb begin
    selected_valid  = 1'b0;
    selected_data   = 64'd0;
    selected_status = 1'b0;
    engine_ready    = '0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (current_engine == 2'(engine)) begin
        selected_valid       = engine_valid[engine];
        selected_data        = engine_data[engine];
        selected_status      = engine_status[engine];
        engine_ready[engine] = (state == ARBITER_PASS && !skid_valid) || state == ARBITER_DISCARD;
      end
    end
  end

  assign accept_word  = state == ARBITER_PASS && !skid_valid && selected_valid;
  assign discard_word = state == ARBITER_DISCARD && selected_valid;

  // configuration error and header-only status, formed here without an engine
  assign error_load = state == ARBITER_IDLE && order_valid && order_status_only;
  assign error_word = {1'b1, 1'b0, !order_header_only, order_header_only && order_origin_error, order_header_only,
                       order_header_only ? order_engine : 2'd0, order_stream, 52'd0};

  assign buffer_in_valid = accept_word || error_load;
  assign buffer_in_word  = error_load ? error_word : {selected_status, selected_data};
  assign buffer_empty    = !main_valid && !skid_valid;

  // write port, an owed abort goes ahead of the buffer
  assign write_valid = abort_owed || main_valid;
  assign write_data  = abort_owed ? ABORT_DATA : main_word[63:0];
  assign write_last  = abort_owed || main_word[64];
  assign write_user  = abort_owed || main_word[64];
  assign abort_write = abort_owed && write_ready;
  assign drain       = main_valid && write_ready && !abort_owed;

  // a read-side reset after part of the head packet went out ends that packet here
  assign cut = read_side_reset && packet_started;

  assign order_pop = (state == ARBITER_FINISH && (cut || buffer_empty))
                     || (state == ARBITER_PASS && cut && accept_word && selected_status)
                     || (discard_word && selected_status);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (cut) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (drain || !main_valid) begin
      main_valid <= skid_valid || buffer_in_valid;
      skid_valid <= 1'b0;
    end else if (buffer_in_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (drain || !main_valid) begin
      main_word <= skid_valid ? skid_word : buffer_in_word;
    end
    if (!skid_valid) begin
      skid_word <= buffer_in_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_owed     <= 1'b0;
      packet_started <= 1'b0;
    end else begin
      if (read_side_reset && (read_side_lost || packet_started)) begin
        abort_owed <= 1'b1;
      end else if (abort_write) begin
        abort_owed <= 1'b0;
      end

      if (cut) begin
        packet_started <= 1'b0;
      end else if (drain) begin
        packet_started <= !main_word[64];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ARBITER_IDLE;
    end else begin
      case (state)
        ARBITER_IDLE: begin
          if (order_valid) begin
            state <= order_status_only ? ARBITER_FINISH : ARBITER_PASS;
          end
        end
        ARBITER_PASS: begin
          if (cut) begin
            state <= accept_word && selected_status ? ARBITER_IDLE : ARBITER_DISCARD;
          end else if (accept_word && selected_status) begin
            state <= ARBITER_FINISH;
          end
        end
        ARBITER_FINISH: begin
          if (cut || buffer_empty) begin
            state <= ARBITER_IDLE;
          end
        end
        default: begin
          if (discard_word && selected_status) begin
            state <= ARBITER_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == ARBITER_IDLE && order_valid) begin
      current_engine <= order_engine;
    end
  end

endmodule
