module bse_code_builder (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  build_start,
  output logic                  build_done,
  input  logic                  codes_start,
  output logic                  codes_done,
  output logic [3:0]            cnt_ren,
  output logic [3:0][6:0]       cnt_raddr,
  input  logic [3:0][63:0]      cnt_rdata,
  output logic [3:0]            cnt_wen,
  output logic [3:0][6:0]       cnt_waddr,
  output logic [3:0][63:0]      cnt_wdata,
  output logic [3:0][63:0]      cnt_wmask,
  input  logic [5:0][1:0][15:0] ab_count,
  output logic                  ab_count_clear,
  output logic                  len_req,
  output logic                  len_we,
  output logic [7:0]            len_addr,
  output logic [31:0]           len_wdata,
  input  logic [31:0]           len_rdata,
  output logic                  ab_len_we,
  output logic [2:0]            ab_len_table,
  output logic                  ab_len_symbol,
  output logic [4:0]            ab_len_value,
  input  logic [5:0][1:0][4:0]  ab_len,
  output logic                  code_req,
  output logic                  code_we,
  output logic [7:0]            code_addr,
  output logic [127:0]          code_wdata,
  input  logic [127:0]          code_rdata,
  output logic [5:0][1:0][16:0] ab_code
);

  localparam logic [8:0] LAST_LEAF = 9'd258;
  localparam logic [8:0] STREAM_END = 9'd263;
  localparam logic [8:0] FILL_END = 9'd262;
  localparam logic [8:0] SWEEP_END = 9'd262;
  localparam logic [8:0] SWEEP_LAST_WRITE = 9'd261;

  // progress of the build, counted in tables
  logic       build_active;
  logic [2:0] sorted_tables;
  logic [2:0] merged_tables;
  logic [2:0] leveled_tables;
  logic [2:0] filled_tables;

  // workspace
  logic        work_req;
  logic        work_we;
  logic [7:0]  work_addr;
  logic [63:0] work_wdata;
  logic [63:0] work_rdata;

  bse_sram_256x64 u_workspace (
    .clk    (clk),
    .rst_n  (rst_n),
    .req    (work_req),
    .we     (work_we),
    .addr   (work_addr),
    .wdata  (work_wdata),
    .rdata  (work_rdata),
    .rvalid ()
  );

  // histogram and scatter of one table

  typedef enum logic [1:0] {
    PREP_IDLE,
    PREP_HISTOGRAM,
    PREP_HOLD,
    PREP_SCATTER
  } prep_state_t;

  prep_state_t prep_state;
  logic [2:0]  prep_table;
  logic [8:0]  stream_index;
  logic        stream_active;
  logic        stream_scatter;
  logic        stream_read;
  logic        stream_take;
  logic [1:0]  prep_macro;
  logic [63:0] prep_rdata;
  logic [8:0]  stream_symbol;
  logic [1:0]  stream_lane;
  logic [15:0] stream_count;
  logic [63:0] stream_word;
  logic        scatter_ready;

  assign stream_active = (prep_state == PREP_HISTOGRAM) || (prep_state == PREP_SCATTER);
  assign stream_scatter = (prep_state == PREP_SCATTER);
  assign prep_macro = prep_table[2:1];
  assign prep_rdata = cnt_rdata[prep_macro];
  assign stream_read = stream_active && (stream_index[1:0] == 2'd2) && !stream_index[8];
  assign stream_symbol = stream_index - 9'd3;
  assign stream_take = stream_active && (stream_index >= 9'd3) && (stream_index <= 9'd260);
  assign stream_lane = stream_index[1:0] - 2'd1;

  // the previous merge must be out of the workspace, and the table two back done with its run positions
  assign scatter_ready = (merged_tables == prep_table) && ({1'b0, filled_tables} + 4'd1 >= {1'b0, prep_table});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prep_state <= PREP_IDLE;
      prep_table <= '0;
      stream_index <= '0;
      sorted_tables <= '0;
    end else begin
      case (prep_state)
        PREP_IDLE: begin
          if (build_start) begin
            prep_state <= PREP_HISTOGRAM;
            prep_table <= '0;
            stream_index <= '0;
            sorted_tables <= '0;
          end
        end
        PREP_HISTOGRAM: begin
          stream_index <= stream_index + 9'd1;
          if (stream_index == STREAM_END) begin
            prep_state <= PREP_HOLD;
            stream_index <= '0;
          end
        end
        PREP_HOLD: begin
          if (scatter_ready) begin
            prep_state <= PREP_SCATTER;
          end
        end
        default: begin
          stream_index <= stream_index + 9'd1;
          if (stream_index == STREAM_END) begin
            stream_index <= '0;
            sorted_tables <= sorted_tables + 3'd1;
            if (prep_table == 3'd5) begin
              prep_state <= PREP_IDLE;
            end else begin
              prep_table <= prep_table + 3'd1;
              prep_state <= PREP_HISTOGRAM;
            end
          end
        end
      endcase
    end
  end

  // count of the current symbol, runa and runb from flops
  always_comb begin
    if (stream_symbol[8:1] == 8'd0) begin
      stream_count = ab_count[prep_table][stream_symbol[0]];
    end else if (stream_lane == 2'd0) begin
      stream_count = prep_rdata[15:0];
    end else begin
      stream_count = stream_word[16 * stream_lane +: 16];
    end
  end

  logic        stage1_valid;
  logic [15:0] stage1_count;
  logic [8:0]  stage1_symbol;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= stream_take;
    end
  end

  always_ff @(posedge clk) begin
    if (stream_active && (stream_index[1:0] == 2'd1)) begin
      stream_word <= prep_rdata;
    end
    stage1_count <= stream_count;
    stage1_symbol <= stream_symbol;
  end

  // sort key
  logic [15:0] stage1_weight;
  logic [5:0]  stage1_key;

  assign stage1_weight = (stage1_count == 16'd0) ? 16'd1 : stage1_count;

  always_comb begin
    stage1_key = {4'd0, stage1_weight[1:0]};
    for (int e = 2; e < 16; e++) begin
      if (stage1_weight[e] && ((stage1_weight >> (e + 1)) == 16'd0)) begin
        stage1_key = {4'(e - 1), stage1_weight[e - 1], stage1_weight[e - 2]};
      end
    end
  end

  logic        stage2_valid;
  logic [5:0]  stage2_key;
  logic [15:0] stage2_weight;
  logic [8:0]  stage2_symbol;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_key <= stage1_key;
    stage2_weight <= stage1_weight;
    stage2_symbol <= stage1_symbol;
  end

  // bucket starts, counted below each key by the histogram pass and advanced by the scatter pass
  logic [59:1][8:0] bucket;
  logic             bucket_clear;
  logic             scatter_valid;
  logic [8:0]       scatter_position;
  logic [15:0]      scatter_weight;
  logic [8:0]       scatter_symbol;
  logic             scatter_write;
  logic [7:0]       scatter_index;
  logic [1:0][15:0] leaf_top;
  logic [1:0][1:0][8:0] run_position;

  assign bucket_clear = (prep_state == PREP_HISTOGRAM) && (stream_index == 9'd0);
  assign scatter_write = scatter_valid && stream_scatter;
  assign scatter_index = scatter_symbol[7:0] - 8'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scatter_valid <= 1'b0;
    end else begin
      scatter_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    scatter_position <= bucket[stage2_key];
    scatter_weight <= stage2_weight;
    scatter_symbol <= stage2_symbol;
  end

  always_ff @(posedge clk) begin
    for (int i = 1; i < 60; i++) begin
      if (bucket_clear) begin
        bucket[i] <= '0;
      end else if (stage2_valid) begin
        if (stream_scatter) begin
          bucket[i] <= bucket[i] + 9'(stage2_key == 6'(i));
        end else begin
          bucket[i] <= bucket[i] + 9'(stage2_key < 6'(i));
        end
      end
    end
  end

  // positions 256 and 257 have no workspace word
  always_ff @(posedge clk) begin
    if (scatter_write && scatter_position[8]) begin
      leaf_top[scatter_position[0]] <= scatter_weight;
    end
    if (scatter_write && (scatter_symbol[8:1] == 8'd0)) begin
      run_position[prep_table[0]][scatter_symbol[0]] <= scatter_position;
    end
  end

  // two-queue merge

  typedef enum logic [1:0] {
    MERGE_IDLE,
    MERGE_SELECT,
    MERGE_ADD
  } merge_state_t;

  merge_state_t merge_state;
  logic         merge_active;
  logic         merge_start;
  logic [8:0]   node_index;
  logic [8:0]   child_total;
  logic [15:0]  node_first;
  logic [15:0]  node_second;
  logic [1:0]   node_children;
  logic [15:0]  node_sum;
  logic         node_last;
  logic         merge_add;

  assign merge_active = (merge_state != MERGE_IDLE);
  assign merge_start = (merge_state == MERGE_IDLE) && build_active && (merged_tables != sorted_tables)
                       && (leveled_tables == merged_tables);
  assign merge_add = (merge_state == MERGE_ADD);
  assign node_sum = node_first + node_second;
  assign node_last = node_index[8];

  // leaf reader
  logic [8:0]       leaf_request;
  logic [8:0]       leaf_taken;
  logic [8:0]       leaf_left;
  logic [7:0][15:0] leaf_queue;
  logic [3:0]       leaf_count;
  logic [2:0]       leaf_tag_valid;
  logic [2:0]       leaf_tag_top;
  logic [2:0]       leaf_tag_index;
  logic [1:0]       leaf_inflight;
  logic             leaf_issue;
  logic             leaf_return;
  logic [15:0]      leaf_return_value;
  logic [1:0]       leaf_pop;

  assign leaf_inflight = 2'(leaf_tag_valid[0]) + 2'(leaf_tag_valid[1]) + 2'(leaf_tag_valid[2]);
  assign leaf_issue = merge_active && (leaf_request != LAST_LEAF) && ((leaf_count + 4'(leaf_inflight)) < 4'd8);
  assign leaf_return = leaf_tag_valid[2];
  assign leaf_return_value = leaf_tag_top[2] ? leaf_top[leaf_tag_index[2]] : work_rdata[15:0];
  assign leaf_left = LAST_LEAF - leaf_taken;

  // internal nodes, the queue head in flops and the rest spilled to the upper half of count macro 3
  logic [7:0][15:0] inner_queue;
  logic [7:0]       inner_valid;
  logic [3:0]       inner_count;
  logic [2:0]       inner_tag_valid;
  logic [2:0][1:0]  inner_tag_lane;
  logic [2:0][2:0]  inner_tag_slot;
  logic [2:0]       inner_return_slot;
  logic [7:0]       spill_write;
  logic [7:0]       spill_read;
  logic [7:0]       spill_count;
  logic [8:0]       inner_total;
  logic             inner_issue;
  logic             inner_return;
  logic             inner_direct;
  logic             inner_spill;
  logic [1:0]       inner_pop;

  // a refill read reserves its slot when issued, so a new node may go straight behind it
  assign spill_count = spill_write - spill_read;
  assign inner_total = 9'(inner_count) + 9'(spill_count);
  assign inner_issue = merge_active && (spill_count != 8'd0) && (inner_count != 4'd8);
  assign inner_return = inner_tag_valid[2];
  assign inner_return_slot = inner_tag_slot[2] - 3'(inner_pop);
  assign inner_direct = merge_add && !node_last && (spill_count == 8'd0) && (inner_count != 4'd8);
  assign inner_spill = merge_add && !node_last && !inner_direct;

  // pick the two smallest heads, a leaf wins a tie
  logic        leaf_ready;
  logic        inner_ready;
  logic        merge_select;
  logic        first_leaf;
  logic        second_leaf;
  logic [15:0] pick_first;
  logic [15:0] pick_second;

  assign leaf_ready = (leaf_count >= 4'd2) || (9'(leaf_count) == leaf_left);
  assign inner_ready = ((inner_total == 9'd0) || inner_valid[0]) && ((inner_total < 9'd2) || inner_valid[1]);
  assign merge_select = (merge_state == MERGE_SELECT) && leaf_ready && inner_ready;

  always_comb begin
    first_leaf = (leaf_count != 4'd0) && ((inner_count == 4'd0) || (leaf_queue[0] <= inner_queue[0]));
    if (first_leaf) begin
      second_leaf = (leaf_count >= 4'd2) && ((inner_count == 4'd0) || (leaf_queue[1] <= inner_queue[0]));
      pick_first = leaf_queue[0];
      pick_second = second_leaf ? leaf_queue[1] : inner_queue[0];
    end else begin
      second_leaf = (leaf_count != 4'd0) && ((inner_count < 4'd2) || (leaf_queue[0] <= inner_queue[1]));
      pick_first = inner_queue[0];
      pick_second = second_leaf ? leaf_queue[0] : inner_queue[1];
    end
    if (merge_select) begin
      leaf_pop = 2'(first_leaf) + 2'(second_leaf);
    end else begin
      leaf_pop = 2'd0;
    end
    if (merge_select) begin
      inner_pop = 2'd2 - (2'(first_leaf) + 2'(second_leaf));
    end else begin
      inner_pop = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_state <= MERGE_IDLE;
      merged_tables <= '0;
    end else begin
      if (build_start) begin
        merged_tables <= '0;
      end
      case (merge_state)
        MERGE_IDLE: begin
          if (merge_start) begin
            merge_state <= MERGE_SELECT;
          end
        end
        MERGE_SELECT: begin
          if (merge_select) begin
            merge_state <= MERGE_ADD;
          end
        end
        default: begin
          if (node_last) begin
            merge_state <= MERGE_IDLE;
            merged_tables <= merged_tables + 3'd1;
          end else begin
            merge_state <= MERGE_SELECT;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leaf_tag_valid <= '0;
      inner_tag_valid <= '0;
    end else begin
      leaf_tag_valid <= {leaf_tag_valid[1:0], leaf_issue};
      inner_tag_valid <= {inner_tag_valid[1:0], inner_issue};
    end
  end

  always_ff @(posedge clk) begin
    leaf_tag_top <= {leaf_tag_top[1:0], leaf_request[8]};
    leaf_tag_index <= {leaf_tag_index[1:0], leaf_request[0]};
    inner_tag_lane <= {inner_tag_lane[1:0], spill_read[1:0]};
    inner_tag_slot[0] <= 3'(inner_count - 4'(inner_pop));
    inner_tag_slot[1] <= inner_tag_slot[0] - 3'(inner_pop);
    inner_tag_slot[2] <= inner_tag_slot[1] - 3'(inner_pop);
    if (merge_select) begin
      node_first <= pick_first;
      node_second <= pick_second;
      node_children <= inner_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_start) begin
      node_index <= '0;
      child_total <= '0;
      leaf_request <= '0;
      leaf_taken <= '0;
      leaf_count <= '0;
      inner_count <= '0;
      spill_write <= '0;
      spill_read <= '0;
    end else begin
      if (merge_add) begin
        node_index <= node_index + 9'd1;
        child_total <= child_total + 9'(node_children);
      end
      if (leaf_issue) begin
        leaf_request <= leaf_request + 9'd1;
      end
      leaf_taken <= leaf_taken + 9'(leaf_pop);
      leaf_count <= leaf_count - 4'(leaf_pop) + 4'(leaf_return);
      inner_count <= inner_count - 4'(inner_pop) + 4'(inner_issue) + 4'(inner_direct);
      if (inner_spill) begin
        spill_write <= spill_write + 8'd1;
      end
      if (inner_issue) begin
        spill_read <= spill_read + 8'd1;
      end
    end
  end

  // queue heads shift down by the pops, a push lands behind the last entry
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (i + int'(leaf_pop) < 8) begin
        leaf_queue[i] <= leaf_queue[i + int'(leaf_pop)];
      end
      if (leaf_return && (4'(i) == leaf_count - 4'(leaf_pop))) begin
        leaf_queue[i] <= leaf_return_value;
      end
      if (i + int'(inner_pop) < 8) begin
        inner_queue[i] <= inner_queue[i + int'(inner_pop)];
      end
      if (inner_return && (inner_return_slot == 3'(i))) begin
        inner_queue[i] <= cnt_rdata[3][16 * inner_tag_lane[2] +: 16];
      end
      if (inner_direct && (inner_count == 4'(i))) begin
        inner_queue[i] <= node_sum;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (merge_start) begin
      inner_valid <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (i + int'(inner_pop) < 8) begin
          inner_valid[i] <= inner_valid[i + int'(inner_pop)];
        end else begin
          inner_valid[i] <= 1'b0;
        end
        if ((inner_return && (inner_return_slot == 3'(i))) || (inner_direct && (inner_count == 4'(i)))) begin
          inner_valid[i] <= 1'b1;
        end
      end
    end
  end

  // the rebuild bound lets the merge wait only in its first five cycles, while the first two leaf reads return,
  // and leaf_request counts those cycles because no leaf is taken before the first pick
  // a state in which the children taken are not twice the nodes made is never reached from merge_start, only
  // from a random start before reset, so it is not judged
  always_ff @(posedge clk) begin
    if (rst_n) begin
      merge_no_late_wait: assert (!((merge_state == MERGE_SELECT) && !merge_select)
                                  || ((node_index == 9'd0) && (leaf_request < 9'd5))
                                  || ((leaf_taken + child_total) != {node_index[7:0], 1'b0}))
        else $error("merge waited past its first five cycles, a leaf or spilled node read late for node %0d (%0d leaves queued, %0d left, %0d nodes, heads %b)",
                    node_index, leaf_count, leaf_left, inner_total, inner_valid[1:0]);
    end
  end

  // leaf depths, length limit, bounds and lengths of one table

  typedef enum logic [2:0] {
    LEVEL_IDLE,
    LEVEL_STEP,
    LEVEL_TOTAL,
    LEVEL_LIMIT,
    LEVEL_BOUND,
    LEVEL_HOLD,
    LEVEL_FILL
  } level_state_t;

  level_state_t     level_state;
  logic [2:0]       level_table;
  logic [4:0]       level_index;
  logic [2:0]       level_phase;
  logic             level_read;
  logic [8:0]       level_boundary;
  logic [8:0]       level_next;
  logic [7:0]       level_previous;
  logic [8:0]       level_nodes;
  logic [8:0]       level_leaves;
  logic [17:1][8:0] depth_count;
  logic [8:0]       depth_last;
  logic [8:0]       depth_sum;
  logic [8:0]       kraft;
  logic             kraft_over;
  logic [16:1]      limit_top;
  logic [8:0]       limit_bulk;
  logic [8:0]       limit_move;
  logic [8:0]       limit_step;
  logic             limit_big;
  logic [4:0]       bound_index;
  logic [8:0]       bound_depth;
  logic [8:0]       bound_rest;
  logic [16:0]      bound_code;
  logic [16:1][8:0] bound;
  logic             fill_ready;

  assign level_table = filled_tables;
  assign level_read = (level_index != 5'd17) && (level_boundary != 9'd0);
  assign level_next = level_read ? len_rdata[8:0] : 9'd0;
  assign level_leaves = {level_previous, 1'b0} - level_nodes;
  // the Kraft sum of a full tree is exactly 2^17 plus an excess below 258 from the leaves deeper than 17,
  // so nine bits of it, taken modulo 512, are the excess itself
  assign kraft_over = (kraft != 9'd0);
  assign limit_bulk = (depth_count[16] < kraft) ? depth_count[16] : kraft;

  // the pass writes the table's own macro, which the next table's scatter shares
  assign fill_ready = (level_table == 3'd5) || ({1'b0, sorted_tables} >= {1'b0, level_table} + 4'd2);

  // deepest level above 17 that still holds a leaf
  always_comb begin
    for (int d = 1; d <= 16; d++) begin
      limit_top[d] = (depth_count[d] != 9'd0);
      for (int e = d + 1; e <= 16; e++) begin
        if (depth_count[e] != 9'd0) begin
          limit_top[d] = 1'b0;
        end
      end
    end
    // single moves from level 16 repeat until the excess or level 16 runs out, so they are made at once
    limit_move = limit_top[16] ? limit_bulk : 9'd1;
    limit_big = (limit_top[7:1] != 7'd0);
    limit_step = limit_top[16] ? limit_bulk : 9'd0;
    for (int d = 8; d < 16; d++) begin
      if (limit_top[d]) begin
        limit_step = 9'd1 << (16 - d);
      end
    end
  end

  // fill pass, positions to lengths in the table's own slot
  logic        fill_active;
  logic [8:0]  fill_index;
  logic        fill_read;
  logic        fill_take;
  logic [1:0]  fill_macro;
  logic [63:0] fill_rdata;
  logic [8:0]  fill_symbol;
  logic [1:0]  fill_lane;
  logic [8:0]  fill_source;
  logic [35:0] fill_word;
  logic        fill_stage1_valid;
  logic [8:0]  fill_stage1_symbol;
  logic [8:0]  fill_position;
  logic        fill_stage2_valid;
  logic [8:0]  fill_stage2_symbol;
  logic [7:0]  fill_stage2_index;
  logic [4:0]  fill_length;
  logic [4:0]  bank_length;

  assign fill_active = (level_state == LEVEL_FILL);
  assign fill_read = fill_active && (fill_index[1:0] == 2'd2) && !fill_index[8];
  assign fill_take = fill_active && (fill_index >= 9'd3) && (fill_index <= 9'd260);
  assign fill_macro = level_table[2:1];
  assign fill_rdata = cnt_rdata[fill_macro];
  assign fill_symbol = fill_index - 9'd3;
  assign fill_lane = fill_index[1:0] - 2'd1;
  assign fill_stage2_index = fill_stage2_symbol[7:0] - 8'd2;

  always_comb begin
    if (fill_symbol[8:1] == 8'd0) begin
      fill_source = run_position[level_table[0]][fill_symbol[0]];
    end else if (fill_lane == 2'd0) begin
      fill_source = fill_rdata[8:0];
    end else begin
      fill_source = fill_word[9 * fill_lane +: 9];
    end
  end

  // a position below bound[n] gives a length above n
  always_comb begin
    bank_length = 5'd1;
    for (int n = 1; n <= 16; n++) begin
      bank_length = bank_length + 5'(fill_position < bound[n]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_stage1_valid <= 1'b0;
      fill_stage2_valid <= 1'b0;
    end else begin
      fill_stage1_valid <= fill_take;
      fill_stage2_valid <= fill_stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_active && (fill_index[1:0] == 2'd1)) begin
      for (int lane = 0; lane < 4; lane++) begin
        fill_word[9 * lane +: 9] <= fill_rdata[16 * lane +: 9];
      end
    end
    fill_position <= fill_source;
    fill_stage1_symbol <= fill_symbol;
    fill_length <= bank_length;
    fill_stage2_symbol <= fill_stage1_symbol;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_state <= LEVEL_IDLE;
      leveled_tables <= '0;
      filled_tables <= '0;
    end else begin
      if (build_start) begin
        leveled_tables <= '0;
        filled_tables <= '0;
      end
      case (level_state)
        LEVEL_IDLE: begin
          if (build_active && (filled_tables != merged_tables)) begin
            level_state <= LEVEL_STEP;
          end
        end
        LEVEL_STEP: begin
          if ((level_phase == 3'd4) && (level_index == 5'd17)) begin
            level_state <= LEVEL_TOTAL;
          end
        end
        LEVEL_TOTAL: begin
          level_state <= LEVEL_LIMIT;
          leveled_tables <= leveled_tables + 3'd1;
        end
        LEVEL_LIMIT: begin
          if (!kraft_over) begin
            level_state <= LEVEL_BOUND;
          end
        end
        LEVEL_BOUND: begin
          if (bound_index == 5'd17) begin
            level_state <= LEVEL_HOLD;
          end
        end
        LEVEL_HOLD: begin
          if (fill_ready) begin
            level_state <= LEVEL_FILL;
          end
        end
        default: begin
          if (fill_index == FILL_END) begin
            level_state <= LEVEL_IDLE;
            filled_tables <= filled_tables + 3'd1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (level_state)
      LEVEL_IDLE: begin
        level_index <= 5'd1;
        level_phase <= '0;
        level_boundary <= 9'd256;
        level_previous <= 8'd1;
        depth_last <= '0;
        depth_sum <= '0;
        kraft <= '0;
        bound_index <= 5'd1;
        bound_rest <= LAST_LEAF;
        bound_code <= '0;
        fill_index <= '0;
      end
      LEVEL_STEP: begin
        case (level_phase)
          3'd0: begin
            kraft <= {kraft[7:0], 1'b0} + depth_last;
            depth_sum <= depth_sum + depth_last;
            level_phase <= level_read ? 3'd1 : 3'd3;
          end
          3'd3: begin
            level_nodes <= level_boundary - level_next;
            level_boundary <= level_next;
            level_phase <= 3'd4;
          end
          3'd4: begin
            if (level_index == 5'd17) begin
              depth_count[17] <= LAST_LEAF - depth_sum;
              depth_last <= LAST_LEAF - depth_sum;
            end else begin
              depth_count[level_index] <= level_leaves;
              depth_last <= level_leaves;
              level_previous <= level_nodes[7:0];
            end
            level_index <= level_index + 5'd1;
            level_phase <= '0;
          end
          default: begin
            level_phase <= level_phase + 3'd1;
          end
        endcase
      end
      LEVEL_TOTAL: begin
        kraft <= {kraft[7:0], 1'b0} + depth_last;
      end
      LEVEL_LIMIT: begin
        bound_depth <= depth_count[1];
        if (kraft_over) begin
          for (int d = 1; d <= 17; d++) begin
            if ((d <= 16) && limit_top[d]) begin
              depth_count[d] <= depth_count[d] - limit_move;
            end
            if ((d >= 2) && limit_top[d - 1]) begin
              depth_count[d] <= depth_count[d] + limit_move;
            end
          end
          if (limit_big || (limit_step >= kraft)) begin
            kraft <= '0;
          end else begin
            kraft <= kraft - limit_step;
          end
        end
      end
      LEVEL_BOUND: begin
        bound_rest <= bound_rest - bound_depth;
        bound_code <= {bound_code[15:0] + 16'(bound_depth), 1'b0};
        bound_index <= bound_index + 5'd1;
        if (bound_index != 5'd17) begin
          bound_depth <= depth_count[bound_index + 5'd1];
        end
        for (int n = 1; n <= 16; n++) begin
          if (bound_index == 5'(n)) begin
            bound[n] <= bound_rest - bound_depth;
          end
        end
      end
      LEVEL_FILL: begin
        fill_index <= fill_index + 9'd1;
      end
      default: begin
      end
    endcase
  end

  // runa and runb lengths through the strobe
  assign ab_len_we = fill_stage2_valid && (fill_stage2_symbol[8:1] == 8'd0);
  assign ab_len_table = level_table;
  assign ab_len_symbol = fill_stage2_symbol[0];
  assign ab_len_value = fill_length;

  // first code of each length, kept in the codes memory's spare bits during the build
  logic        base_write;
  logic [7:0]  base_addr;
  logic [16:0] base_mask;

  assign base_write = (level_state == LEVEL_BOUND);
  assign base_mask = ~(17'h1ffff << bound_index);

  always_comb begin
    base_addr = 8'(bound_index) - 8'd1;
    for (int t = 1; t < 6; t++) begin
      if (level_table == 3'(t)) begin
        base_addr = 8'(17 * t) + 8'(bound_index) - 8'd1;
      end
    end
  end

  // code assignment, one table at a time with one set of next codes
  typedef enum logic [1:0] {
    CODES_IDLE,
    CODES_LOAD,
    CODES_RUNS,
    CODES_SYMBOLS
  } codes_state_t;

  localparam logic [9:0] LOAD_END = 10'd19;
  localparam logic [9:0] SYMBOLS_END = 10'd513;

  codes_state_t      codes_state;
  logic [2:0]        codes_table;
  logic [9:0]        codes_index;
  logic              codes_read;
  logic              codes_write;
  logic              codes_take;
  logic [7:0]        codes_read_addr;
  logic [7:0]        codes_write_addr;
  logic [7:0]        codes_load_addr;
  logic [4:0]        codes_length;
  logic [16:0]       codes_value;
  logic [16:0]       codes_mask;
  logic [127:0]      codes_word;
  logic [17:1][16:0] code_next;

  assign codes_read = (codes_state == CODES_SYMBOLS) && !codes_index[0] && (codes_index <= 10'd510);
  assign codes_write = (codes_state == CODES_SYMBOLS) && codes_index[0] && (codes_index >= 10'd3);
  assign codes_take = codes_write || (codes_state == CODES_RUNS);
  assign codes_read_addr = codes_index[8:1];
  assign codes_write_addr = 8'((codes_index - 10'd3) >> 1);
  assign codes_mask = ~(17'h1ffff << codes_length);

  always_comb begin
    codes_load_addr = 8'(codes_index);
    for (int t = 1; t < 6; t++) begin
      if (codes_table == 3'(t)) begin
        codes_load_addr = 8'(17 * t) + 8'(codes_index);
      end
    end
  end

  // length of the symbol in hand, from flops for runa and runb
  always_comb begin
    codes_length = '0;
    for (int t = 0; t < 6; t++) begin
      if (codes_table == 3'(t)) begin
        if (codes_state == CODES_RUNS) begin
          codes_length = ab_len[t][codes_index[0]];
        end else begin
          codes_length = len_rdata[5 * t +: 5];
        end
      end
    end
  end

  always_comb begin
    codes_value = '0;
    for (int n = 1; n <= 17; n++) begin
      if (codes_length == 5'(n)) begin
        codes_value = code_next[n];
      end
    end
  end

  // the table's lane replaced, spare bits kept for the later tables and cleared by the last
  always_comb begin
    codes_word = code_rdata;
    for (int t = 0; t < 6; t++) begin
      if (codes_table == 3'(t)) begin
        codes_word[17 * t +: 17] = codes_value;
      end
    end
    if (codes_table == 3'd5) begin
      codes_word[127:102] = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      codes_state <= CODES_IDLE;
      codes_table <= '0;
      codes_index <= '0;
      codes_done <= 1'b0;
    end else begin
      codes_done <= 1'b0;
      codes_index <= codes_index + 10'd1;
      case (codes_state)
        CODES_IDLE: begin
          codes_index <= '0;
          if (codes_start) begin
            codes_state <= CODES_LOAD;
            codes_table <= '0;
          end
        end
        CODES_LOAD: begin
          if (codes_index == LOAD_END) begin
            codes_state <= CODES_RUNS;
            codes_index <= '0;
          end
        end
        CODES_RUNS: begin
          if (codes_index[0]) begin
            codes_state <= CODES_SYMBOLS;
            codes_index <= '0;
          end
        end
        default: begin
          if (codes_index == SYMBOLS_END) begin
            codes_index <= '0;
            if (codes_table == 3'd5) begin
              codes_state <= CODES_IDLE;
              codes_done <= 1'b1;
            end else begin
              codes_state <= CODES_LOAD;
              codes_table <= codes_table + 3'd1;
            end
          end
        end
      endcase
    end
  end

  // a load read returns three cycles after it is issued
  always_ff @(posedge clk) begin
    for (int n = 1; n <= 17; n++) begin
      if ((codes_state == CODES_LOAD) && (codes_index == 10'(n + 2))) begin
        code_next[n] <= code_rdata[118:102];
      end
      if (codes_take && (codes_length == 5'(n))) begin
        code_next[n] <= (codes_value + 17'd1) & codes_mask;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (codes_state == CODES_RUNS) begin
      for (int t = 0; t < 6; t++) begin
        if (codes_table == 3'(t)) begin
          ab_code[t][codes_index[0]] <= codes_value;
        end
      end
    end
  end

  // final sweep, lengths words from the six slots and the slots back to zero
  logic             sweep_active;
  logic [8:0]       sweep_index;
  logic             sweep_read;
  logic             sweep_take;
  logic             sweep_write;
  logic [1:0]       sweep_lane;
  logic [2:0][19:0] sweep_even;
  logic [2:0][19:0] sweep_odd;
  logic [2:0][4:0]  sweep_even_last;
  logic [5:0][4:0]  sweep_length;

  assign sweep_read = sweep_active && !sweep_index[8] && !sweep_index[1];
  assign sweep_take = sweep_active && (sweep_index >= 9'd5) && (sweep_index <= 9'd260);
  assign sweep_write = sweep_active && (sweep_index >= 9'd6) && (sweep_index <= SWEEP_LAST_WRITE);
  assign sweep_lane = sweep_index[1:0] - 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      build_active <= 1'b0;
      sweep_active <= 1'b0;
      sweep_index <= '0;
      build_done <= 1'b0;
      ab_count_clear <= 1'b0;
    end else begin
      build_done <= 1'b0;
      ab_count_clear <= 1'b0;
      if (build_start) begin
        build_active <= 1'b1;
      end
      if (build_active && !sweep_active && (filled_tables == 3'd6)) begin
        sweep_active <= 1'b1;
        sweep_index <= '0;
        ab_count_clear <= 1'b1;
      end
      if (sweep_active) begin
        sweep_index <= sweep_index + 9'd1;
        if (sweep_index == SWEEP_END) begin
          sweep_active <= 1'b0;
          build_active <= 1'b0;
          build_done <= 1'b1;
        end
      end
    end
  end

  // even slots are read a cycle ahead of odd ones, so the last even lane is kept apart
  always_ff @(posedge clk) begin
    for (int m = 0; m < 3; m++) begin
      if (sweep_active && (sweep_index[1:0] == 2'd3)) begin
        sweep_even_last[m] <= sweep_even[m][19:15];
        for (int lane = 0; lane < 4; lane++) begin
          sweep_even[m][5 * lane +: 5] <= cnt_rdata[m][16 * lane +: 5];
        end
      end
      if (sweep_active && (sweep_index[1:0] == 2'd0)) begin
        for (int lane = 0; lane < 4; lane++) begin
          sweep_odd[m][5 * lane +: 5] <= cnt_rdata[m][16 * lane +: 5];
        end
      end
      if (sweep_take) begin
        if (sweep_lane == 2'd3) begin
          sweep_length[2 * m] <= sweep_even_last[m];
        end else begin
          sweep_length[2 * m] <= sweep_even[m][5 * sweep_lane +: 5];
        end
        sweep_length[2 * m + 1] <= sweep_odd[m][5 * sweep_lane +: 5];
      end
    end
  end

  // memory ports

  always_comb begin
    work_req = 1'b0;
    work_we = 1'b0;
    work_addr = scatter_position[7:0];
    work_wdata = {48'd0, scatter_weight};
    if (scatter_write && !scatter_position[8]) begin
      work_req = 1'b1;
      work_we = 1'b1;
    end
    if (leaf_issue && !leaf_request[8]) begin
      work_req = 1'b1;
      work_addr = leaf_request[7:0];
    end
  end

  // the histogram and scatter, the fill pass and the sweep never drive the same macro at once
  always_comb begin
    cnt_ren = '0;
    cnt_raddr = '0;
    cnt_wen = '0;
    cnt_waddr = '0;
    cnt_wdata = '0;
    cnt_wmask = '0;
    for (int m = 0; m < 3; m++) begin
      if (stream_read && (prep_macro == 2'(m))) begin
        cnt_ren[m] = 1'b1;
        cnt_raddr[m] = {prep_table[0], stream_index[7:2]};
      end
      if (scatter_write && (scatter_symbol[8:1] != 8'd0) && (prep_macro == 2'(m))) begin
        cnt_wen[m] = 1'b1;
        cnt_waddr[m] = {prep_table[0], scatter_index[7:2]};
        cnt_wdata[m] = {4{7'd0, scatter_position}};
        cnt_wmask[m] = 64'hffff << (16 * scatter_index[1:0]);
      end
      if (fill_read && (fill_macro == 2'(m))) begin
        cnt_ren[m] = 1'b1;
        cnt_raddr[m] = {level_table[0], fill_index[7:2]};
      end
      if (fill_stage2_valid && (fill_stage2_symbol[8:1] != 8'd0) && (fill_macro == 2'(m))) begin
        cnt_wen[m] = 1'b1;
        cnt_waddr[m] = {level_table[0], fill_stage2_index[7:2]};
        cnt_wdata[m] = {4{11'd0, fill_length}};
        cnt_wmask[m] = 64'hffff << (16 * fill_stage2_index[1:0]);
      end
      if (sweep_read) begin
        cnt_ren[m] = 1'b1;
        cnt_raddr[m] = {sweep_index[0], sweep_index[7:2]};
        cnt_wen[m] = 1'b1;
        cnt_waddr[m] = {sweep_index[0], sweep_index[7:2]};
        cnt_wmask[m] = '1;
      end
    end
    if (inner_issue) begin
      cnt_ren[3] = 1'b1;
      cnt_raddr[3] = {1'b1, spill_read[7:2]};
    end
    if (inner_spill) begin
      cnt_wen[3] = 1'b1;
      cnt_waddr[3] = {1'b1, spill_write[7:2]};
      cnt_wdata[3] = {4{node_sum}};
      cnt_wmask[3] = 64'hffff << (16 * spill_write[1:0]);
    end
  end

  always_comb begin
    len_req = 1'b0;
    len_we = 1'b0;
    len_addr = '0;
    len_wdata = '0;
    if (merge_add && !node_last) begin
      len_req = 1'b1;
      len_we = 1'b1;
      len_addr = node_index[7:0];
      len_wdata = {23'd0, child_total + 9'(node_children)};
    end
    if ((level_state == LEVEL_STEP) && (level_phase == 3'd0) && level_read) begin
      len_req = 1'b1;
      len_addr = level_boundary[7:0] - 8'd1;
    end
    if (sweep_write) begin
      len_req = 1'b1;
      len_we = 1'b1;
      len_addr = sweep_index[7:0] - 8'd6;
      len_wdata = {2'd0, sweep_length[5], sweep_length[4], sweep_length[3], sweep_length[2], sweep_length[1],
                   sweep_length[0]};
    end
    if (codes_read) begin
      len_req = 1'b1;
      len_addr = codes_read_addr;
    end
  end

  always_comb begin
    code_req = 1'b0;
    code_we = 1'b0;
    code_addr = base_addr;
    code_wdata = {9'd0, bound_code & base_mask, 102'd0};
    if (base_write) begin
      code_req = 1'b1;
      code_we = 1'b1;
    end
    if (codes_state == CODES_LOAD) begin
      code_req = (codes_index <= 10'd16);
      code_addr = codes_load_addr;
    end
    if (codes_read) begin
      code_req = 1'b1;
      code_addr = codes_read_addr;
    end
    if (codes_write) begin
      code_req = 1'b1;
      code_we = 1'b1;
      code_addr = codes_write_addr;
      code_wdata = codes_word;
    end
  end

endmodule
