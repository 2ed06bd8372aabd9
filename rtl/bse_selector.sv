module bse_selector (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [15:0]          sym_count,
  input  logic                 init_start,
  output logic                 init_done,
  input  logic [1:0][15:0]     hist_ab,
  output logic                 hist_ren,
  output logic [6:0]           hist_raddr,
  input  logic [63:0]          hist_rdata,
  output logic                 hist_wen,
  output logic [6:0]           hist_waddr,
  output logic                 init_ab_we,
  output logic                 init_ab_symbol,
  output logic [2:0]           init_ab_table,
  input  logic                 pass_start,
  output logic                 pass_done,
  output logic                 sb_req,
  output logic                 sb_we,
  output logic [12:0]          sb_addr,
  output logic [38:0]          sb_wdata,
  input  logic [35:0]          sb_rdata,
  output logic                 len_req,
  output logic                 len_we,
  output logic [7:0]           len_addr,
  output logic [31:0]          len_wdata,
  input  logic [31:0]          len_rdata,
  input  logic [5:0][1:0][4:0] ab_len,
  output logic                 cnt_valid,
  output logic [2:0]           cnt_slot,
  output logic [8:0]           cnt_symbol,
  output logic [2:0]           last_selector
);

  localparam logic [8:0] EOB = 9'd257;

  // initial tables
  typedef enum logic [1:0] {
    WALK_IDLE,
    WALK_DIVIDE,
    WALK_STEP,
    WALK_FINISH
  } walk_state_t;

  walk_state_t walk_state;

  // histogram fetch, two words of credit
  // each slot 6 word is written to zero the cycle after its read, which leaves
  // the histogram clear for the next block
  logic             fetch_on;
  logic [6:0]       fetch_addr;
  logic [2:0]       fetch_flight;
  logic [1:0]       fifo_held;
  logic             fifo_head;
  logic [1:0][63:0] fifo_word;
  logic             fifo_pop;
  logic             fetch_issue;
  logic [1:0]       fetch_used;

  assign fetch_used = fifo_held + 2'(fetch_flight[0]) + 2'(fetch_flight[1]) + 2'(fetch_flight[2]);
  assign fetch_issue = fetch_on & ~fetch_addr[6] & (fetch_used < 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_on <= 1'b0;
      fetch_addr <= '0;
      fetch_flight <= '0;
      fifo_held <= '0;
      fifo_head <= 1'b0;
      hist_wen <= 1'b0;
    end else begin
      fetch_flight <= {fetch_flight[1:0], fetch_issue};
      hist_wen <= fetch_issue;
      if (init_start) begin
        fetch_on <= 1'b1;
        fetch_addr <= '0;
        fifo_held <= '0;
        fifo_head <= 1'b0;
      end else begin
        if (fetch_issue) begin
          fetch_addr <= fetch_addr + 7'd1;
        end
        fifo_held <= fifo_held + 2'(fetch_flight[2]) - 2'(fifo_pop);
        if (fifo_pop) begin
          fifo_head <= ~fifo_head;
        end
        if (walk_state == WALK_FINISH) begin
          fetch_on <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_flight[2]) begin
      fifo_word[fifo_head ^ fifo_held[0]] <= hist_rdata;
    end
    hist_waddr <= fetch_addr;
  end

  assign hist_ren = fetch_issue;
  assign hist_raddr = fetch_addr;

  // partition walk
  logic [2:0]       part;
  logic [15:0]      remaining;
  logic [15:0]      need;
  logic             took;
  logic [8:0]       walk_symbol;
  logic [15:0]      quotient;
  logic [2:0]       residue;
  logic [2:0]       divide_step;

  // the frequency of walk_symbol sits in lane 0 of a shifting window, which
  // starts with runa and runb and then takes one histogram word at a time
  logic [3:0][15:0] window;
  logic [2:0]       window_count;
  logic             window_load;

  logic [15:0]      walk_freq;
  logic             walk_ready;
  logic             walk_empty;
  logic             walk_enough;
  logic             walk_back;
  logic             walk_take;
  logic             walk_end;
  logic [15:0]      remaining_next;

  assign walk_freq = window[0];
  assign walk_ready = window_count != 3'd0;
  assign walk_empty = (need == 16'd0) | (walk_symbol == 9'd258);
  assign walk_enough = (walk_freq >= need) | (walk_symbol == EOB);

  // bzip2 gives the last symbol back on the second and fourth partitions
  assign walk_back = walk_enough & took & ((part == 3'd5) | (part == 3'd3));

  always_comb begin
    walk_take = 1'b0;
    walk_end = 1'b0;
    if (walk_state == WALK_STEP) begin
      if (walk_empty) begin
        walk_end = 1'b1;
      end else if (walk_ready) begin
        walk_take = ~walk_back;
        walk_end = walk_enough;
      end
    end
  end

  assign window_load = (fifo_held != 2'd0) & ((window_count == 3'd0) | (walk_take & (window_count == 3'd1)));
  assign fifo_pop = window_load;

  always_ff @(posedge clk) begin
    if (init_start) begin
      window <= {32'd0, hist_ab[1], hist_ab[0]};
      window_count <= 3'd2;
    end else if (window_load) begin
      window <= fifo_word[fifo_head];
      window_count <= 3'd4;
    end else if (walk_take) begin
      window <= {window[3], window[3:1]};
      window_count <= window_count - 3'd1;
    end
  end

  assign remaining_next = remaining - (walk_take ? walk_freq : 16'd0);

  // two quotient bits per cycle
  logic [3:0] trial_high;
  logic [2:0] residue_high;
  logic       bit_high;
  logic [3:0] trial_low;
  logic [2:0] residue_low;
  logic       bit_low;

  assign trial_high = {residue, quotient[15]};
  assign bit_high = trial_high >= {1'b0, part};
  assign residue_high = bit_high ? 3'(trial_high - {1'b0, part}) : trial_high[2:0];
  assign trial_low = {residue_high, quotient[14]};
  assign bit_low = trial_low >= {1'b0, part};
  assign residue_low = bit_low ? 3'(trial_low - {1'b0, part}) : trial_low[2:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_state <= WALK_IDLE;
      init_done <= 1'b0;
    end else begin
      init_done <= 1'b0;
      case (walk_state)
        WALK_IDLE: begin
          if (init_start) begin
            walk_state <= WALK_DIVIDE;
          end
        end
        WALK_DIVIDE: begin
          if (divide_step == 3'd7) begin
            walk_state <= WALK_STEP;
          end
        end
        WALK_STEP: begin
          if (walk_end) begin
            walk_state <= (part == 3'd1) ? WALK_FINISH : WALK_DIVIDE;
          end
        end
        WALK_FINISH: begin
          walk_state <= WALK_IDLE;
          init_done <= 1'b1;
        end
        default: begin
          walk_state <= WALK_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (init_start) begin
      part <= 3'd6;
      remaining <= sym_count + 16'd1;
      quotient <= sym_count + 16'd1;
      residue <= '0;
      divide_step <= '0;
      walk_symbol <= '0;
      took <= 1'b0;
    end else if (walk_state == WALK_DIVIDE) begin
      quotient <= {quotient[13:0], bit_high, bit_low};
      residue <= residue_low;
      divide_step <= divide_step + 3'd1;
      if (divide_step == 3'd7) begin
        need <= {quotient[13:0], bit_high, bit_low};
      end
    end else if (walk_state == WALK_STEP) begin
      if (walk_take) begin
        walk_symbol <= walk_symbol + 9'd1;
        need <= need - walk_freq;
        remaining <= remaining_next;
        took <= 1'b1;
      end
      if (walk_end) begin
        part <= part - 3'd1;
        took <= 1'b0;
        quotient <= remaining_next;
        residue <= '0;
        divide_step <= '0;
      end
    end
  end

  // initial lengths, 0 inside the partition and 15 outside
  logic        init_len_we;
  logic [7:0]  init_len_addr;
  logic [31:0] init_len_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_len_we <= 1'b0;
      init_ab_we <= 1'b0;
    end else begin
      init_len_we <= walk_take & (walk_symbol[8:1] != 8'd0);
      init_ab_we <= walk_take & (walk_symbol[8:1] == 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    init_len_addr <= walk_symbol[7:0] - 8'd2;
    init_ab_symbol <= walk_symbol[0];
    init_ab_table <= part - 3'd1;
  end

  always_comb begin
    init_len_data = '0;
    for (int t = 0; t < 6; t++) begin
      init_len_data[5 * t +: 5] = (3'(t) == init_ab_table) ? 5'd0 : 5'd15;
    end
  end

  // selection pass

  // the count stream replays the symbols 58 cycles behind the cost stream, so
  // a group's selector is known before its first symbol comes round again.
  // the delay is 2 modulo 4 to keep the reads of the two streams apart
  localparam logic [15:0] REPLAY_DELAY = 16'd58;

  logic        pass_on;
  logic [13:0] words_total;

  // cost stream
  logic        cost_on;
  logic [15:0] cost_pos;
  logic [13:0] cost_words;
  logic [12:0] cost_read_word;
  logic        cost_read;
  logic [35:0] cost_buf;
  logic        cost_live;
  logic [15:0] cost_index;
  logic [5:0]  cost_group_pos;
  logic [1:0]  cost_group;
  logic        cost_last;
  logic        cost_show;
  logic [8:0]  cost_symbol;

  // replay stream
  logic        replay_on;
  logic [15:0] replay_pos;
  logic [13:0] replay_words;
  logic [12:0] replay_read_word;
  logic        replay_read;
  logic [35:0] replay_buf;
  logic        replay_live;
  logic [15:0] replay_index;
  logic [5:0]  replay_group_pos;
  logic [1:0]  replay_group;
  logic        replay_last;
  logic        replay_show;
  logic [8:0]  replay_symbol;

  assign words_total = 14'((sym_count + 16'd3) >> 2);

  assign cost_read = cost_on & (cost_pos[1:0] == 2'd0) & (cost_words != 14'd0);
  assign cost_last = cost_index == sym_count;
  assign cost_show = cost_on & cost_live;
  assign cost_symbol = cost_last ? EOB : cost_buf[9 * cost_index[1:0] +: 9];

  assign replay_read = replay_on & (replay_pos[1:0] == 2'd0) & (replay_words != 14'd0);
  assign replay_last = replay_index == sym_count;
  assign replay_show = replay_on & replay_live;
  assign replay_symbol = replay_last ? EOB : replay_buf[9 * replay_index[1:0] +: 9];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_on <= 1'b0;
      cost_on <= 1'b0;
      replay_on <= 1'b0;
      pass_done <= 1'b0;
    end else begin
      pass_done <= 1'b0;
      if (pass_start) begin
        pass_on <= 1'b1;
        cost_on <= 1'b1;
      end
      if (pass_on && cost_pos == REPLAY_DELAY - 16'd1) begin
        replay_on <= 1'b1;
      end
      if (cost_show && cost_last) begin
        cost_on <= 1'b0;
      end
      if (replay_show && replay_last) begin
        replay_on <= 1'b0;
        pass_on <= 1'b0;
        pass_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      cost_pos <= '0;
      cost_words <= words_total;
      cost_read_word <= '0;
      cost_live <= 1'b0;
      cost_index <= '0;
      cost_group_pos <= '0;
      cost_group <= '0;
    end else begin
      if (pass_on) begin
        cost_pos <= cost_pos + 16'd1;
      end
      if (cost_read) begin
        cost_words <= cost_words - 14'd1;
        cost_read_word <= cost_read_word + 13'd1;
      end
      if (cost_on && cost_pos[1:0] == 2'd3) begin
        cost_buf <= sb_rdata;
        cost_live <= 1'b1;
      end
      if (cost_show) begin
        cost_index <= cost_index + 16'd1;
        cost_group_pos <= (cost_group_pos == 6'd49) ? 6'd0 : cost_group_pos + 6'd1;
        cost_group <= cost_group + 2'(cost_group_pos == 6'd49);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      replay_pos <= '0;
      replay_words <= words_total;
      replay_read_word <= '0;
      replay_live <= 1'b0;
      replay_index <= '0;
      replay_group_pos <= '0;
      replay_group <= '0;
    end else begin
      if (replay_on) begin
        replay_pos <= replay_pos + 16'd1;
      end
      if (replay_read) begin
        replay_words <= replay_words - 14'd1;
        replay_read_word <= replay_read_word + 13'd1;
      end
      if (replay_on && replay_pos[1:0] == 2'd3) begin
        replay_buf <= sb_rdata;
        replay_live <= 1'b1;
      end
      if (replay_show) begin
        replay_index <= replay_index + 16'd1;
        replay_group_pos <= (replay_group_pos == 6'd49) ? 6'd0 : replay_group_pos + 6'd1;
        replay_group <= replay_group + 2'(replay_group_pos == 6'd49);
      end
    end
  end

  // cost adders and argmin
  logic [3:1]      cost_valid;
  logic [3:1]      cost_first;
  logic [3:1]      cost_final;
  logic [3:1]      cost_eob;
  logic [3:1][1:0] cost_group_low;
  logic [3:1]      cost_ab;
  logic [2:1]      cost_ab_symbol;
  logic [5:0][4:0] ab_pick;
  logic [5:0][9:0] cost_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cost_valid <= '0;
    end else begin
      cost_valid <= {cost_valid[2:1], cost_show};
    end
  end

  always_ff @(posedge clk) begin
    cost_first <= {cost_first[2:1], cost_group_pos == 6'd0};
    cost_final <= {cost_final[2:1], (cost_group_pos == 6'd49) | cost_last};
    cost_eob <= {cost_eob[2:1], cost_last};
    cost_group_low <= {cost_group_low[2:1], cost_group};
    cost_ab <= {cost_ab[2:1], cost_symbol[8:1] == 8'd0};
    cost_ab_symbol <= {cost_ab_symbol[1], cost_symbol[0]};
    for (int t = 0; t < 6; t++) begin
      ab_pick[t] <= ab_len[t][cost_ab_symbol[2]];
    end
  end

  always_ff @(posedge clk) begin
    if (cost_valid[3]) begin
      for (int t = 0; t < 6; t++) begin
        cost_sum[t] <= (cost_first[3] ? 10'd0 : cost_sum[t]) + 10'(cost_ab[3] ? ab_pick[t] : len_rdata[5 * t +: 5]);
      end
    end
  end

  logic            sum_go;
  logic            sum_eob;
  logic [1:0]      sum_group;
  logic            pick_go;
  logic            pick_eob;
  logic [1:0]      pick_group;
  logic [2:0][9:0] pair_cost;
  logic [2:0][2:0] pair_table;
  logic [2:0]      choice;
  logic [3:0][2:0] group_selector;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_go <= 1'b0;
      pick_go <= 1'b0;
    end else begin
      sum_go <= cost_valid[3] & cost_final[3];
      pick_go <= sum_go;
    end
  end

  always_ff @(posedge clk) begin
    sum_eob <= cost_eob[3];
    sum_group <= cost_group_low[3];
    pick_eob <= sum_eob;
    pick_group <= sum_group;
    for (int p = 0; p < 3; p++) begin
      if (cost_sum[2 * p + 1] < cost_sum[2 * p]) begin
        pair_cost[p] <= cost_sum[2 * p + 1];
        pair_table[p] <= 3'(2 * p + 1);
      end else begin
        pair_cost[p] <= cost_sum[2 * p];
        pair_table[p] <= 3'(2 * p);
      end
    end
  end

  // lowest table wins a tie
  always_comb begin
    if (pair_cost[0] <= pair_cost[1] && pair_cost[0] <= pair_cost[2]) begin
      choice = pair_table[0];
    end else if (pair_cost[1] <= pair_cost[2]) begin
      choice = pair_table[1];
    end else begin
      choice = pair_table[2];
    end
  end

  // four selectors are kept because a short last group finishes early
  always_ff @(posedge clk) begin
    if (pick_go) begin
      group_selector[pick_group] <= choice;
      if (pick_eob) begin
        last_selector <= choice;
      end
    end
  end

  // replay into the counter and selector write-back
  logic        back_pending;
  logic [12:0] back_addr;
  logic [38:0] back_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_valid <= 1'b0;
      back_pending <= 1'b0;
    end else begin
      cnt_valid <= replay_show;
      back_pending <= replay_show & (replay_group_pos == 6'd0) & ~replay_last;
    end
  end

  always_ff @(posedge clk) begin
    cnt_slot <= group_selector[replay_group];
    cnt_symbol <= replay_symbol;
    back_addr <= replay_index[14:2];
    back_data <= {group_selector[replay_group], replay_buf};
  end

  // symbol buffer port, one access per cycle by phase
  always_comb begin
    sb_req = cost_read | replay_read | back_pending;
    sb_we = back_pending;
    sb_wdata = back_data;
    if (cost_read) begin
      sb_addr = cost_read_word;
    end else if (replay_read) begin
      sb_addr = replay_read_word;
    end else begin
      sb_addr = back_addr;
    end
  end

  // lengths memory port
  always_comb begin
    if (pass_on) begin
      len_req = cost_show;
      len_we = 1'b0;
      len_addr = cost_symbol[7:0] - 8'd2;
      len_wdata = init_len_data;
    end else begin
      len_req = init_len_we;
      len_we = 1'b1;
      len_addr = init_len_addr;
      len_wdata = init_len_data;
    end
  end

endmodule
