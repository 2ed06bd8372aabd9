module bse_emitter (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  output logic                  done,
  input  logic [31:0]           block_crc,
  input  logic [14:0]           origin,
  input  logic [1:0]            tag,
  input  logic [5:0]            stream_id,
  input  logic                  flag_len,
  input  logic                  flag_origin,
  input  logic [15:0]           sym_count,
  input  logic [2:0]            last_selector,
  output logic                  sb_req,
  output logic [12:0]           sb_addr,
  input  logic [38:0]           sb_rdata,
  output logic                  len_req,
  output logic [7:0]            len_addr,
  input  logic [31:0]           len_rdata,
  output logic                  code_req,
  output logic [7:0]            code_addr,
  input  logic [127:0]          code_rdata,
  input  logic [5:0][1:0][4:0]  ab_len,
  input  logic [5:0][1:0][16:0] ab_code,
  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [63:0]           out_data,
  output logic                  out_status
);

  // item kinds, also the issue phases
  localparam logic [2:0] KIND_HEADER = 3'd0;
  localparam logic [2:0] KIND_SELECTOR = 3'd1;
  localparam logic [2:0] KIND_TABLE = 3'd2;
  localparam logic [2:0] KIND_LENGTH = 3'd3;
  localparam logic [2:0] KIND_DATA = 3'd4;
  localparam logic [2:0] KIND_FLUSH = 3'd5;
  localparam logic [2:0] KIND_STATUS = 3'd6;
  localparam logic [2:0] PHASE_IDLE = 3'd7;

  localparam logic [3:0] HEADER_LAST = 4'd13;
  localparam int RETURN_DEPTH = 6;
  localparam int WORD_DEPTH = 3;
  localparam int STAGES = 4;

  logic        run;
  logic        issue;
  logic        pop;
  logic [2:0]  phase;

  // final group index floor(S / 50), by restoring division
  logic [15:0] divide_remainder;
  logic [14:0] divide_step;
  logic        divide_take;
  logic [9:0]  final_group;
  logic        final_group_ready;

  assign divide_take = divide_remainder >= {1'b0, divide_step};

  always_ff @(posedge clk) begin
    if (start) begin
      divide_remainder <= sym_count;
      divide_step <= 15'd25600;
      final_group <= '0;
    end else if (!final_group_ready) begin
      if (divide_take) begin
        divide_remainder <= divide_remainder - {1'b0, divide_step};
      end
      final_group <= {final_group[8:0], divide_take};
      divide_step <= divide_step >> 1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final_group_ready <= 1'b1;
    end else if (start) begin
      final_group_ready <= 1'b0;
    end else if (divide_step == 15'd50) begin
      final_group_ready <= 1'b1;
    end
  end

  // the memories cannot be stalled, so an item is issued only against a free entry of the
  // return fifo, held from issue until the item leaves the fifo
  logic [3:0]  header_index;
  logic [9:0]  group_index;
  logic [13:0] group_base;  // half of the group's first symbol index
  logic [2:0]  table_index;
  logic [8:0]  symbol_index;
  logic [15:0] remaining;
  logic [1:0]  lane;
  logic [5:0]  group_offset;
  logic [2:0]  selector_hold;
  logic [2:0]  return_credits;

  logic        credit_available;
  logic        data_last;
  logic        group_final;
  logic [8:0]  data_symbol;
  logic        data_memory;
  logic [2:0]  data_selector;
  logic        word_pop;

  // word prefetch for the data phase
  logic [38:0] word_fifo [WORD_DEPTH];
  logic [1:0]  word_read;
  logic [1:0]  word_write;
  logic [1:0]  word_count;
  logic [1:0]  fetch_credits;
  logic [13:0] fetch_word;
  logic        fetch_enable;
  logic        fetch_issue;
  logic [38:0] word_head;

  assign credit_available = return_credits != 3'd0;
  assign group_final = group_index == final_group;
  assign data_last = remaining == 16'd0;

  // fifo heads are and-or selects, so a pointer past the depth reads zero
  always_comb begin
    word_head = '0;
    for (int k = 0; k < WORD_DEPTH; k++) begin
      if (word_read == 2'(k)) begin
        word_head = word_fifo[k];
      end
    end
  end

  always_comb begin
    case (lane)
      2'd0: data_symbol = word_head[8:0];
      2'd1: data_symbol = word_head[17:9];
      2'd2: data_symbol = word_head[26:18];
      default: data_symbol = word_head[35:27];
    endcase
    if (data_last) begin
      data_symbol = 9'd257;
    end
  end

  assign data_memory = data_symbol[8:1] != 8'd0;

  always_comb begin
    if (group_offset != 6'd0) begin
      data_selector = selector_hold;
    end else if (group_final) begin
      data_selector = last_selector;
    end else begin
      data_selector = word_head[38:36];
    end
  end

  always_comb begin
    case (phase)
      PHASE_IDLE: issue = 1'b0;
      KIND_HEADER: issue = credit_available && (header_index != HEADER_LAST || final_group_ready);
      KIND_DATA: issue = credit_available && (data_last || word_count != 2'd0);
      default: issue = credit_available;
    endcase
  end

  assign word_pop = issue && phase == KIND_DATA && !data_last && (lane == 2'd3 || remaining == 16'd1);

  // phase sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
    end else if (start) begin
      phase <= KIND_HEADER;
    end else if (issue) begin
      case (phase)
        KIND_HEADER: begin
          if (header_index == HEADER_LAST) begin
            phase <= KIND_SELECTOR;
          end
        end
        KIND_SELECTOR: begin
          if (group_final) begin
            phase <= KIND_TABLE;
          end
        end
        KIND_TABLE: phase <= KIND_LENGTH;
        KIND_LENGTH: begin
          if (symbol_index == 9'd257) begin
            phase <= (table_index == 3'd5) ? KIND_DATA : KIND_TABLE;
          end
        end
        KIND_DATA: begin
          if (data_last) begin
            phase <= KIND_FLUSH;
          end
        end
        KIND_FLUSH: phase <= KIND_STATUS;
        default: phase <= PHASE_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      header_index <= '0;
      group_index <= '0;
      group_base <= '0;
      table_index <= '0;
    end else if (issue) begin
      case (phase)
        KIND_HEADER: header_index <= header_index + 4'd1;
        KIND_SELECTOR: begin
          group_base <= group_base + 14'd25;
          group_index <= group_final ? 10'd0 : group_index + 10'd1;
        end
        KIND_LENGTH: begin
          if (symbol_index == 9'd257) begin
            table_index <= table_index + 3'd1;
          end
        end
        KIND_DATA: begin
          if (group_offset == 6'd49) begin
            group_index <= group_index + 10'd1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (issue && phase == KIND_TABLE) begin
      symbol_index <= '0;
    end else if (issue && phase == KIND_LENGTH) begin
      symbol_index <= symbol_index + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remaining <= sym_count;
      lane <= '0;
      group_offset <= '0;
    end else if (issue && phase == KIND_DATA) begin
      remaining <= remaining - 16'd1;
      lane <= lane + 2'd1;
      group_offset <= (group_offset == 6'd49) ? 6'd0 : group_offset + 6'd1;
      selector_hold <= data_selector;
    end
  end

  // prefetch runs once the selector reads are done
  assign fetch_enable = phase != PHASE_IDLE && phase != KIND_HEADER && phase != KIND_SELECTOR;
  assign fetch_issue = fetch_enable && fetch_credits != 2'd0 && {fetch_word, 2'b00} < sym_count;

  always_ff @(posedge clk) begin
    if (start) begin
      fetch_word <= '0;
    end else if (fetch_issue) begin
      fetch_word <= fetch_word + 14'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      fetch_credits <= 2'(WORD_DEPTH);
    end else begin
      fetch_credits <= fetch_credits - 2'(fetch_issue) + 2'(word_pop);
    end
  end

  // read requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sb_req <= 1'b0;
      len_req <= 1'b0;
      code_req <= 1'b0;
    end else begin
      sb_req <= fetch_issue || (issue && phase == KIND_SELECTOR && !group_final);
      len_req <= issue && ((phase == KIND_LENGTH && symbol_index[8:1] != 8'd0) || (phase == KIND_DATA && data_memory));
      code_req <= issue && phase == KIND_DATA && data_memory;
    end
  end

  always_ff @(posedge clk) begin
    sb_addr <= fetch_enable ? fetch_word[12:0] : group_base[13:1];
    len_addr <= (phase == KIND_DATA) ? data_symbol[7:0] - 8'd2 : symbol_index[7:0] - 8'd2;
    code_addr <= data_symbol[7:0] - 8'd2;
  end

  // items in flight over the read latency
  logic [STAGES-1:0]      token_valid;
  logic [STAGES-1:0]      token_fetch;
  logic [STAGES-1:0][2:0] token_kind;
  logic [STAGES-1:0][2:0] token_table;
  logic [STAGES-1:0][3:0] token_index;
  logic [STAGES-1:0]      token_memory;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_valid <= '0;
      token_fetch <= '0;
    end else begin
      token_valid <= {token_valid[STAGES-2:0], issue};
      token_fetch <= {token_fetch[STAGES-2:0], fetch_issue};
    end
  end

  always_ff @(posedge clk) begin
    token_kind[0] <= phase;
    case (phase)
      KIND_HEADER: begin
        token_table[0] <= '0;
        token_index[0] <= header_index;
        token_memory[0] <= 1'b0;
      end
      KIND_SELECTOR: begin
        token_table[0] <= '0;
        token_index[0] <= '0;
        token_memory[0] <= !group_final;
      end
      KIND_LENGTH: begin
        token_table[0] <= table_index;
        token_index[0] <= {3'd0, symbol_index[0]};
        token_memory[0] <= symbol_index[8:1] != 8'd0;
      end
      KIND_DATA: begin
        token_table[0] <= data_selector;
        token_index[0] <= {3'd0, data_symbol[0]};
        token_memory[0] <= data_memory;
      end
      default: begin
        token_table[0] <= table_index;
        token_index[0] <= '0;
        token_memory[0] <= 1'b0;
      end
    endcase
    for (int s = 1; s < STAGES; s++) begin
      token_kind[s] <= token_kind[s-1];
      token_table[s] <= token_table[s-1];
      token_index[s] <= token_index[s-1];
      token_memory[s] <= token_memory[s-1];
    end
  end

  // table fields of the returned words
  logic [4:0]  memory_length;
  logic [16:0] memory_code;
  logic [4:0]  ab_length_pick;
  logic [16:0] ab_code_pick;
  logic [4:0]  return_length;
  logic [16:0] return_value;

  always_comb begin
    memory_length = len_rdata[4:0];
    memory_code = code_rdata[16:0];
    ab_length_pick = ab_len[0][token_index[STAGES-1][0]];
    ab_code_pick = ab_code[0][token_index[STAGES-1][0]];
    for (int t = 1; t < 6; t++) begin
      if (token_table[STAGES-1] == 3'(t)) begin
        memory_length = len_rdata[5*t +: 5];
        memory_code = code_rdata[17*t +: 17];
        ab_length_pick = ab_len[t][token_index[STAGES-1][0]];
        ab_code_pick = ab_code[t][token_index[STAGES-1][0]];
      end
    end
  end

  assign return_length = token_memory[STAGES-1] ? memory_length : ab_length_pick;

  always_comb begin
    case (token_kind[STAGES-1])
      KIND_HEADER: return_value = {13'd0, token_index[STAGES-1]};
      KIND_SELECTOR: return_value = {14'd0, token_memory[STAGES-1] ? sb_rdata[38:36] : last_selector};
      KIND_DATA: return_value = token_memory[STAGES-1] ? memory_code : ab_code_pick;
      default: return_value = '0;
    endcase
  end

  // prefetched words
  always_ff @(posedge clk) begin
    if (token_fetch[STAGES-1]) begin
      word_fifo[word_write] <= sb_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      word_read <= '0;
      word_write <= '0;
      word_count <= '0;
    end else begin
      if (token_fetch[STAGES-1]) begin
        word_write <= (word_write == 2'(WORD_DEPTH - 1)) ? 2'd0 : word_write + 2'd1;
      end
      if (word_pop) begin
        word_read <= (word_read == 2'(WORD_DEPTH - 1)) ? 2'd0 : word_read + 2'd1;
      end
      word_count <= word_count + 2'(token_fetch[STAGES-1]) - 2'(word_pop);
    end
  end

  // returned items
  logic [2:0]  return_kind [RETURN_DEPTH];
  logic [16:0] return_values [RETURN_DEPTH];
  logic [4:0]  return_lengths [RETURN_DEPTH];
  logic [2:0]  return_read;
  logic [2:0]  return_write;
  logic [2:0]  return_count;

  always_ff @(posedge clk) begin
    if (token_valid[STAGES-1]) begin
      return_kind[return_write] <= token_kind[STAGES-1];
      return_values[return_write] <= return_value;
      return_lengths[return_write] <= return_length;
    end
  end

  assign pop = run && return_count != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_read <= '0;
      return_write <= '0;
      return_count <= '0;
      return_credits <= 3'(RETURN_DEPTH);
    end else begin
      if (token_valid[STAGES-1]) begin
        return_write <= (return_write == 3'(RETURN_DEPTH - 1)) ? 3'd0 : return_write + 3'd1;
      end
      if (pop) begin
        return_read <= (return_read == 3'(RETURN_DEPTH - 1)) ? 3'd0 : return_read + 3'd1;
      end
      return_count <= return_count + 3'(token_valid[STAGES-1]) - 3'(pop);
      return_credits <= return_credits - 3'(issue) + 3'(pop);
    end
  end

  // selector move-to-front and length deltas
  logic [2:0]  head_kind;
  logic [16:0] head_value;
  logic [4:0]  head_length;
  logic [5:0][2:0] selector_list;
  logic [5:0]  selector_match;
  logic [5:0]  selector_shift;
  logic [2:0]  selector_position;
  logic [4:0]  previous_length;
  logic        delta_up;
  logic [4:0]  delta_size;

  always_comb begin
    head_kind = '0;
    head_value = '0;
    head_length = '0;
    for (int k = 0; k < RETURN_DEPTH; k++) begin
      if (return_read == 3'(k)) begin
        head_kind = return_kind[k];
        head_value = return_values[k];
        head_length = return_lengths[k];
      end
    end
  end

  always_comb begin
    selector_position = '0;
    for (int k = 0; k < 6; k++) begin
      selector_match[k] = selector_list[k] == head_value[2:0];
      if (selector_match[k]) begin
        selector_position = 3'(k);
      end
    end
    for (int k = 0; k < 6; k++) begin
      selector_shift[k] = |(selector_match >> k);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      for (int k = 0; k < 6; k++) begin
        selector_list[k] <= 3'(k);
      end
    end else if (pop && head_kind == KIND_SELECTOR) begin
      selector_list[0] <= head_value[2:0];
      for (int k = 1; k < 6; k++) begin
        if (selector_shift[k]) begin
          selector_list[k] <= selector_list[k-1];
        end
      end
    end
  end

  assign delta_up = head_length > previous_length;
  assign delta_size = delta_up ? head_length - previous_length : previous_length - head_length;

  always_ff @(posedge clk) begin
    if (pop && (head_kind == KIND_TABLE || head_kind == KIND_LENGTH)) begin
      previous_length <= head_length;
    end
  end

  logic        item_valid;
  logic [2:0]  item_kind;
  logic [16:0] item_value;
  logic [4:0]  item_length;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_valid <= 1'b0;
    end else if (run) begin
      item_valid <= return_count != 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      item_kind <= head_kind;
      item_length <= head_length;
      case (head_kind)
        KIND_SELECTOR: item_value <= {14'd0, selector_position};
        KIND_LENGTH: item_value <= {11'd0, delta_up, delta_size};
        default: item_value <= head_value;
      endcase
    end
  end

  // fields of up to 33 bits
  logic        field_valid;
  logic        field_flush;
  logic        field_status;
  logic [32:0] field_value;
  logic [5:0]  field_length;
  logic [32:0] next_value;
  logic [5:0]  next_length;
  logic [32:0] header_value;
  logic [5:0]  header_length;
  logic [15:0] pair_on;
  logic [32:0] delta_value;
  logic [5:0]  selector_ones;

  always_comb begin
    header_value = {1'b0, 32'hffff_ffff};
    header_length = 6'd32;
    case (item_value[3:0])
      4'd0: begin
        header_value = 33'h31_4159;
        header_length = 6'd24;
      end
      4'd1: begin
        header_value = 33'h26_5359;
        header_length = 6'd24;
      end
      4'd2: begin
        header_value = {1'b0, block_crc};
        header_length = 6'd32;
      end
      4'd3: begin
        header_value = {18'd0, origin};
        header_length = 6'd25;
      end
      4'd12: begin
        header_value = {14'd0, 16'hffff, 3'd6};
        header_length = 6'd19;
      end
      4'd13: begin
        header_value = {23'd0, final_group + 10'd1};
        header_length = 6'd15;
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      pair_on[k] = item_value[4:0] > 5'(k);
      delta_value[2*k+2] = pair_on[k];
      delta_value[2*k+1] = pair_on[k] && !item_value[5];
    end
    delta_value[0] = 1'b0;
    for (int k = 0; k < 6; k++) begin
      selector_ones[k] = (k != 0) && item_value[2:0] >= 3'(k);
    end
  end

  always_comb begin
    case (item_kind)
      KIND_HEADER: begin
        next_value = header_value;
        next_length = header_length;
      end
      KIND_SELECTOR: begin
        next_value = {27'd0, selector_ones};
        next_length = {3'd0, item_value[2:0]} + 6'd1;
      end
      KIND_TABLE: begin
        next_value = {28'd0, item_length};
        next_length = 6'd5;
      end
      KIND_LENGTH: begin
        next_value = delta_value;
        next_length = {item_value[4:0], 1'b1};
      end
      KIND_DATA: begin
        next_value = {16'd0, item_value};
        next_length = {1'b0, item_length};
      end
      default: begin
        next_value = '0;
        next_length = '0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      field_valid <= 1'b0;
    end else if (run) begin
      field_valid <= item_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      field_flush <= item_kind == KIND_FLUSH;
      field_status <= item_kind == KIND_STATUS;
      field_value <= next_value;
      field_length <= next_length;
    end
  end

  // bit position within the output word
  logic [5:0]  fill;
  logic [13:0] words;
  logic [19:0] bit_length;
  logic [6:0]  field_end;
  logic        field_take;

  assign field_end = field_flush ? {fill != 6'd0, 6'd0} : {1'b0, fill} + {1'b0, field_length};
  assign field_take = run && field_valid && !field_status;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      fill <= '0;
      words <= '0;
    end else if (field_take) begin
      fill <= field_end[5:0];
      words <= words + 14'(field_end[6]);
    end
  end

  always_ff @(posedge clk) begin
    if (field_take && field_flush) begin
      bit_length <= {words, fill};
    end
  end

  logic        place_valid;
  logic        place_wrap;
  logic        place_status;
  logic [32:0] place_value;
  logic [6:0]  place_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_valid <= 1'b0;
      place_wrap <= 1'b0;
      place_status <= 1'b0;
    end else if (run) begin
      place_valid <= field_valid && !field_status;
      place_wrap <= field_valid && !field_status && field_end[6];
      place_status <= field_valid && field_status;
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      place_value <= field_value;
      place_end <= field_end;
    end
  end

  // window bit 96 is bit 0 of the current word, bits 32:0 spill into the next word
  logic [96:0]  place_shift;
  logic [96:0]  window;
  logic         window_valid;
  logic         window_wrap;
  logic         window_status;

  assign place_shift = 97'({place_value, 97'd0} >> place_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      window_wrap <= 1'b0;
      window_status <= 1'b0;
    end else if (run) begin
      window_valid <= place_valid;
      window_wrap <= place_wrap;
      window_status <= place_status;
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      window <= place_shift;
    end
  end

  // word assembly
  logic [63:0] word;
  logic [63:0] word_next;
  logic [63:0] push_data;
  logic        push;

  assign word_next = word | window[96:33];
  assign push = run && (window_wrap || window_status);

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      word <= '0;
    end else if (run && window_valid) begin
      word <= window_wrap ? {window[32:0], 31'd0} : word_next;
    end
  end

  always_comb begin
    if (window_status) begin
      push_data = {2'b00, flag_origin, flag_len, tag, stream_id, bit_length, block_crc};
    end else begin
      for (int b = 0; b < 8; b++) begin
        push_data[8*b +: 8] = word_next[63-8*b -: 8];
      end
    end
  end

  // output register with one skid entry; the pipeline runs while the skid entry is free
  logic        skid_valid;
  logic        skid_status;
  logic [63:0] skid_data;
  logic        out_take;

  assign run = !skid_valid;
  assign out_take = !out_valid || out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_take) begin
      out_valid <= skid_valid || push;
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_take) begin
      out_data <= skid_valid ? skid_data : push_data;
      out_status <= skid_valid ? skid_status : window_status;
    end else if (push) begin
      skid_data <= push_data;
      skid_status <= window_status;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= out_valid && out_ready && out_status;
    end
  end

endmodule
