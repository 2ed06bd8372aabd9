module bse_mtf (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       clear,
    input  logic       in_valid,
    input  logic [7:0] in_byte,
    input  logic       in_last,
    output logic       out_valid,
    output logic [7:0] out_rank,
    output logic       out_last
);

    localparam int LATENCY = 3;
    localparam int COPIES = 8;
    localparam int SPAN = 256 / COPIES;
    localparam int LEVELS = 8;

    logic [LATENCY-1:0]     valid_stage;
    logic [LATENCY-1:0]     last_stage;
    logic                   clear_q;
    logic                   byte_valid;
    logic [COPIES-1:0][7:0] byte_copy;
    logic [7:0]             byte_head;

    logic                   match_valid;
    logic [7:0]             match_byte;
    logic [255:0]           match;

    logic [255:0][7:0]      list;
    logic [255:0]           hit;
    logic                   repeat_byte;
    logic [255:0]           reach [LEVELS + 1];
    logic [255:0]           shift;
    logic [255:0]           match_next;
    logic [7:0][255:0]      rank_terms;
    logic [7:0]             rank;

    // stage flags
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            clear_q <= 1'b0;
            valid_stage <= '0;
        end else begin
            clear_q <= clear;
            valid_stage <= {valid_stage[LATENCY-2:0], in_valid};
        end
    end

    always_ff @(posedge clk) begin
        last_stage <= {last_stage[LATENCY-2:0], in_last};
    end

    assign byte_valid = valid_stage[0];
    assign match_valid = valid_stage[1];
    assign out_valid = valid_stage[LATENCY-1];
    assign out_last = last_stage[LATENCY-1];

    // each copy feeds SPAN comparators, the head copy feeds the repeat check and the list head
    always_ff @(posedge clk) begin
        for (int copy = 0; copy < COPIES; copy++) begin
            byte_copy[copy] <= in_byte;
        end
        byte_head <= in_byte;
    end

    // compare against the list before the current move
    always_comb begin
        for (int i = 0; i < 256; i++) begin
            hit[i] = byte_valid & (list[i] == byte_copy[i / SPAN]);
        end
        repeat_byte = byte_valid & (match_byte == byte_head);
    end

    // suffix or of the current match
    assign reach[0] = match;

    for (genvar level = 0; level < LEVELS; level++) begin : g_level
        for (genvar i = 0; i < 256; i++) begin : g_position
            if (i + (1 << level) < 256) begin : g_merge
                assign reach[level + 1][i] = reach[level][i] | reach[level][i + (1 << level)];
            end else begin : g_keep
                assign reach[level + 1][i] = reach[level][i];
            end
        end
    end

    assign shift = {reach[LEVELS][255:1], match_valid};

    // correct the next match for the current move
    always_comb begin
        match_next[0] = match_valid ? repeat_byte : hit[0];
        for (int i = 1; i < 256; i++) begin
            match_next[i] = shift[i] ? hit[i - 1] : hit[i];
        end
    end

    // match stage, cleared by the second reset cycle because every hit is gated by byte_valid
    always_ff @(posedge clk) begin
        match <= match_next;
        match_byte <= byte_head;
    end

    // list update
    always_ff @(posedge clk) begin
        if (!rst_n || clear_q) begin
            for (int i = 0; i < 256; i++) begin
                list[i] <= 8'(i);
            end
        end else begin
            if (match_valid) begin
                list[0] <= match_byte;
            end
            for (int i = 1; i < 256; i++) begin
                if (shift[i]) begin
                    list[i] <= list[i - 1];
                end
            end
        end
    end

    // rank encoding
    always_comb begin
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
            for (int i = 0; i < 256; i++) begin
                rank_terms[bit_index][i] = match[i] & i[bit_index];
            end
            rank[bit_index] = |rank_terms[bit_index];
        end
    end

    always_ff @(posedge clk) begin
        out_rank <= rank;
    end

    // a byte in the clear cycle would be compared with the old list
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(clear && in_valid));
        end
    end

endmodule
