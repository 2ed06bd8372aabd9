module bse_async_fifo (
  input  logic        write_clk,
  input  logic        write_rst_n,
  output logic        logic_rst_n,
  input  logic        write_valid,
  output logic        write_ready,
  input  logic [63:0] write_data,
  input  logic        write_last,
  input  logic        write_user,
  output logic        read_side_reset,
  output logic        read_side_lost,

  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        read_port_rst_n,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser
);

  localparam logic [65:0] ABORT_WORD = {1'b1, 1'b1, 1'b1, 63'd0};

  typedef enum logic [1:0] {
    WRITE_RUN,
    WRITE_REQUEST,
    WRITE_CLEAR,
    WRITE_RELEASE
  } write_state_t;

  typedef enum logic [2:0] {
    READ_PENDING,
    READ_SETTLE,
    READ_CLEARED,
    READ_RUN,
    READ_DRAIN,
    READ_CLEAR
  } read_state_t;

  logic [65:0]  storage [16];

  write_state_t write_state;
  logic         write_request;
  logic [4:0]   write_binary;
  logic [4:0]   write_binary_next;
  logic [4:0]   write_gray;
  logic [4:0]   delivered_gray_sync;
  logic         read_pending_sync;
  logic         read_ack_sync;
  logic         write_full;
  logic         write_enable;
  logic         write_clear;

  read_state_t  read_state;
  logic         read_pending;
  logic         read_ack;
  logic [4:0]   fetch_binary;
  logic [4:0]   fetch_binary_next;
  logic [4:0]   fetch_gray;
  logic [4:0]   delivered_binary;
  logic [4:0]   delivered_binary_next;
  logic [4:0]   delivered_gray;
  logic [4:0]   write_gray_sync;
  logic         write_request_sync;
  logic         output_valid;
  logic [65:0]  output_word;
  logic         packet_open;
  logic         packet_open_next;
  logic         deliver;
  logic         output_free;
  logic         fetch;
  logic         abort_load;
  logic         drain_done;
  logic         read_clear;

  // write side
  assign write_binary_next = write_binary + 5'd1;
  assign write_full        = write_gray == {~delivered_gray_sync[4:3], delivered_gray_sync[2:0]};
  assign write_ready       = write_state == WRITE_RUN && !write_full && !read_pending_sync;
  assign write_enable      = write_valid && write_ready;
  assign write_clear       = write_rst_n && write_state == WRITE_REQUEST && read_ack_sync && !read_pending_sync;

  // pending raised while running means the read side went through its own reset
  assign read_side_reset   = write_state == WRITE_RUN && read_pending_sync;
  assign read_side_lost    = write_gray != delivered_gray_sync;

  always_ff @(posedge write_clk) begin
    if (write_enable) begin
      storage[write_binary[3:0]] <= {write_user, write_last, write_data};
    end
  end

  // the write pointer is cleared only by the handshake, never by the reset
  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_binary <= 5'd0;
      write_gray   <= 5'd0;
    end else if (write_enable) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_state   <= WRITE_REQUEST;
      write_request <= 1'b1;
      logic_rst_n   <= 1'b0;
    end else begin
      case (write_state)
        WRITE_RUN: begin
          if (read_pending_sync) begin
            write_state   <= WRITE_REQUEST;
            write_request <= 1'b1;
          end
        end
        WRITE_REQUEST: begin
          // a read side in its own reset has nothing to drain, so the core may run on
          if (read_pending_sync) begin
            logic_rst_n <= 1'b1;
          end
          if (write_clear) begin
            write_state <= WRITE_CLEAR;
          end
        end
        WRITE_CLEAR: begin
          write_state   <= WRITE_RELEASE;
          write_request <= 1'b0;
          logic_rst_n   <= 1'b1;
        end
        default: begin
          if (read_pending_sync) begin
            write_state   <= WRITE_REQUEST;
            write_request <= 1'b1;
          end else if (!read_ack_sync) begin
            write_state <= WRITE_RUN;
          end
        end
      endcase
    end
  end

  // crossings
  bse_sync #(.WIDTH(5)) u_write_gray_sync (
    .clk   (read_clk),
    .rst_n (1'b1),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  bse_sync #(.WIDTH(1)) u_write_request_sync (
    .clk   (read_clk),
    .rst_n (1'b1),
    .d     (write_request),
    .q     (write_request_sync)
  );

  bse_sync #(.WIDTH(5)) u_delivered_gray_sync (
    .clk   (write_clk),
    .rst_n (1'b1),
    .d     (delivered_gray),
    .q     (delivered_gray_sync)
  );

  bse_sync #(.WIDTH(2)) u_read_flag_sync (
    .clk   (write_clk),
    .rst_n (1'b1),
    .d     ({read_pending, read_ack}),
    .q     ({read_pending_sync, read_ack_sync})
  );

  // read side
  // a beat counts as delivered only if the port showed it, which the reset gate decides
  assign deliver           = output_valid && read_port_rst_n && m_axis_tready;
  assign output_free       = !output_valid || deliver;
  assign fetch             = read_state == READ_RUN && output_free && fetch_gray != write_gray_sync;
  assign packet_open_next  = deliver ? !output_word[64] : packet_open;
  assign abort_load        = read_state == READ_DRAIN && output_free && packet_open_next;
  assign drain_done        = read_state == READ_DRAIN && output_free && !packet_open_next;
  assign read_clear        = read_rst_n && ((read_state == READ_PENDING && write_request_sync) || drain_done);
  assign fetch_binary_next = fetch_binary + 5'd1;
  assign delivered_binary_next = delivered_binary + 5'd1;

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      fetch_binary <= 5'd0;
      fetch_gray   <= 5'd0;
    end else if (fetch) begin
      fetch_binary <= fetch_binary_next;
      fetch_gray   <= fetch_binary_next ^ (fetch_binary_next >> 1);
    end
  end

  // the delivered pointer survives the read reset so that the write side can judge the loss
  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      delivered_binary <= 5'd0;
      delivered_gray   <= 5'd0;
    end else if (deliver) begin
      delivered_binary <= delivered_binary_next;
      delivered_gray   <= delivered_binary_next ^ (delivered_binary_next >> 1);
    end
  end

  always_ff @(posedge read_clk) begin
    if (fetch) begin
      output_word[63:0] <= storage[fetch_binary[3:0]][63:0];
    end else if (abort_load) begin
      output_word[63:0] <= ABORT_WORD[63:0];
    end
  end

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      output_valid       <= 1'b0;
      output_word[65:64] <= 2'b00;
      packet_open        <= 1'b0;
    end else begin
      output_valid <= fetch || abort_load || (output_valid && !deliver);
      packet_open  <= packet_open_next;
      if (fetch) begin
        output_word[65:64] <= storage[fetch_binary[3:0]][65:64];
      end else if (abort_load) begin
        output_word[65:64] <= ABORT_WORD[65:64];
      end
    end
  end

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_state   <= READ_PENDING;
      read_pending <= 1'b1;
      read_ack     <= 1'b0;
    end else begin
      case (read_state)
        READ_PENDING: begin
          if (write_request_sync) begin
            read_state <= READ_SETTLE;
            read_ack   <= 1'b1;
          end
        end
        READ_SETTLE: begin
          read_state   <= READ_CLEARED;
          read_pending <= 1'b0;
        end
        READ_CLEARED: begin
          if (!write_request_sync) begin
            read_state <= READ_RUN;
            read_ack   <= 1'b0;
          end
        end
        READ_RUN: begin
          if (write_request_sync) begin
            read_state <= READ_DRAIN;
          end
        end
        READ_DRAIN: begin
          if (drain_done) begin
            read_state <= READ_CLEAR;
          end
        end
        default: begin
          read_state <= READ_CLEARED;
          read_ack   <= 1'b1;
        end
      endcase
    end
  end

  assign m_axis_tvalid = output_valid && read_port_rst_n;
  assign m_axis_tdata  = output_word[63:0];
  assign m_axis_tlast  = output_word[64];
  assign m_axis_tuser  = output_word[65];

endmodule
