module bse_zero_run (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,
    input  logic        in_valid,
    input  logic [7:0]  in_rank,
    input  logic        in_last,
    output logic        sym_valid,
    output logic [8:0]  sym,
    output logic        done,
    output logic [15:0] sym_count
);

    localparam int DEPTH = 16;
    localparam int POINTER = 4;

    // one record per run end: the run of zero ranks (run_index = length - 1), then the rank if not zero
    typedef struct packed {
        logic        last;
        logic [7:0]  rank;
        logic        run;
        logic [14:0] run_index;
    } record_t;

    logic              run_open;
    logic [14:0]       run_index;
    logic              zero_rank;
    logic              run_before;
    logic [14:0]       zero_index;
    logic              push;
    record_t           push_record;

    record_t           queue [DEPTH];
    logic [POINTER:0]  write_pointer;
    logic [POINTER:0]  read_pointer;
    logic              queue_empty;
    logic              queue_full;
    logic              bypass;
    logic              pop;

    logic              busy;
    record_t           current;
    logic              run_ends;
    logic              finish;
    logic              take;
    logic [15:0]       issued;
    logic              last_issued;

    // run tracking
    always_comb begin
        zero_rank = in_rank == 8'd0;
        run_before = run_open & ~clear;
        zero_index = run_before ? run_index + 15'd1 : 15'd0;
        push = in_valid & (~zero_rank | in_last);
        push_record.last = in_last;
        push_record.rank = in_rank;
        push_record.run = run_before | zero_rank;
        push_record.run_index = zero_rank ? zero_index : run_index;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            run_open <= 1'b0;
        end else if (in_valid) begin
            run_open <= zero_rank & ~in_last;
        end else if (clear) begin
            run_open <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (in_valid && zero_rank) begin
            run_index <= zero_index;
        end
    end

    // record queue
    always_comb begin
        queue_empty = write_pointer == read_pointer;
        queue_full = write_pointer == {~read_pointer[POINTER], read_pointer[POINTER-1:0]};
        run_ends = current.run_index < 15'd2;
        finish = busy & (~current.run | (run_ends & current.rank == 8'd0));
        take = ~busy | finish;
        bypass = push & queue_empty & take;
        pop = ~queue_empty & take;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
        end else begin
            if (push && !bypass) begin
                write_pointer <= write_pointer + 1'b1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (push && !bypass) begin
            queue[write_pointer[POINTER-1:0]] <= push_record;
        end
    end

    // expansion, one symbol per cycle
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
        end else begin
            busy <= pop | bypass | ~take;
        end
    end

    always_ff @(posedge clk) begin
        if (pop) begin
            current <= queue[read_pointer[POINTER-1:0]];
        end else if (bypass) begin
            current <= push_record;
        end else if (busy && current.run) begin
            current.run <= ~run_ends;
            current.run_index <= (current.run_index - 15'd2) >> 1;
        end
    end

    // symbol out
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sym_valid <= 1'b0;
            last_issued <= 1'b0;
            done <= 1'b0;
            issued <= '0;
        end else begin
            sym_valid <= busy;
            last_issued <= finish & current.last;
            done <= last_issued;
            if (last_issued) begin
                issued <= '0;
            end else if (sym_valid) begin
                issued <= issued + 16'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (current.run) begin
            sym <= {8'd0, current.run_index[0]};
        end else begin
            sym <= {1'b0, current.rank} + 9'd1;
        end
        if (last_issued) begin
            sym_count <= issued + 16'd1;
        end
    end

    // the queue never fills: a record adds no more symbols than the ranks it took in, so at most
    // the 16 symbols of the longest record are ever pending, and each queued record holds at least one
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(push && !bypass && queue_full && !pop));
        end
    end

endmodule
