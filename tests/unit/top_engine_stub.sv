// behavioural engine for the top-level unit tests: the n received bytes packed eight to a word,
// then a status word with bit length 8n
module bse_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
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
  typedef enum logic [1:0] {S_IDLE, S_LOAD, S_WAIT, S_EMIT} st_t;
  st_t st;
  logic [7:0] mem [32768];
  int n, count, delay, words, word_index;
  logic [31:0] crc; logic [1:0] tag; logic [5:0] stream; logic forg, flen;
  int delay_per_byte;
  int stall_percent;
  initial begin
    if (!$value$plusargs("stub_delay=%d", delay_per_byte)) delay_per_byte = 2;
    if (!$value$plusargs("stub_stall=%d", stall_percent)) stall_percent = 0;
  end
  assign idle = st == S_IDLE;
  assign start_ready = st == S_IDLE;
  assign byte_ready = st == S_LOAD;
  function automatic logic [63:0] word_at(int w);
    logic [63:0] r;
    for (int k = 0; k < 8; k++) r[8*k +: 8] = (8*w + k < n) ? mem[8*w + k] : 8'h00;
    return r;
  endfunction
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st <= S_IDLE; out_valid <= 0;
    end else begin
      if (st != S_LOAD && byte_valid) $error("stub: byte while not loading");
      if (st != S_IDLE && start_valid) $error("stub: start while busy");
      case (st)
        S_IDLE: if (start_valid) begin
          n <= int'(start_length); count <= 0; crc <= start_crc; tag <= start_tag;
          stream <= start_stream; forg <= start_flag_origin; st <= S_LOAD;
        end
        S_LOAD: if (byte_valid) begin
          mem[count] <= byte_data;
          count <= count + 1;
          if (byte_last != (count == n - 1)) $error("stub: byte_last at byte %0d of %0d", count, n);
          if (byte_last) begin
            flen <= byte_flag_len; st <= S_WAIT; delay <= n * delay_per_byte + 40;
          end
        end
        S_WAIT: if (delay == 0) begin
          st <= S_EMIT; words = (n + 7) / 8; word_index <= 0;
          out_valid <= 1; out_data <= word_at(0); out_status <= 0;
        end else delay <= delay - 1;
        S_EMIT: begin
          if (out_valid && out_ready) begin
            if (out_status) begin
              out_valid <= 0; st <= S_IDLE;
            end else if (word_index + 1 < (n + 7) / 8) begin
              word_index <= word_index + 1; out_data <= word_at(word_index + 1);
              out_valid <= ($urandom % 100) >= stall_percent;
            end else begin
              word_index <= word_index + 1;
              out_data <= {1'b0, 1'b0, forg, flen, tag, stream, 20'(n * 8), crc};
              out_status <= 1;
              out_valid <= ($urandom % 100) >= stall_percent;
            end
          end else if (!out_valid) out_valid <= ($urandom % 100) >= stall_percent;
        end
      endcase
    end
  end
endmodule
