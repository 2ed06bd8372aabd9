module zero_run_tb;

    localparam int ENTRIES = 1 << 19;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        clear = 1'b0;
    logic        in_valid = 1'b0;
    logic [7:0]  in_rank = '0;
    logic        in_last = 1'b0;
    logic        sym_valid;
    logic [8:0]  sym;
    logic        done;
    logic [15:0] sym_count;

    logic [11:0] stimulus [ENTRIES];
    logic [19:0] expected [ENTRIES];
    string       vectors;
    int          errors = 0;
    int          checked = 0;
    int          blocks = 0;
    int          blocks_done = 0;
    int          idle_percent;
    int          occupancy;
    int          occupancy_peak = 0;
    int          symbols_in_block = 0;
    logic        count_held = 1'b0;
    logic [15:0] count_at_done;

    bse_zero_run dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .clear     (clear),
        .in_valid  (in_valid),
        .in_rank   (in_rank),
        .in_last   (in_last),
        .sym_valid (sym_valid),
        .sym       (sym),
        .done      (done),
        .sym_count (sym_count)
    );

    always #0.357 clk = ~clk;

    // inputs change on the falling edge
    task automatic idle(int cycles);
        repeat (cycles) begin
            @(negedge clk);
            clear = 1'b0;
            in_valid = 1'b0;
        end
    endtask

    initial begin
        if (!$value$plusargs("vectors=%s", vectors)) begin
            vectors = ".";
        end
        $readmemh({vectors, "/zero_run.in.hex"}, stimulus);
        $readmemh({vectors, "/zero_run.out.hex"}, expected);

        idle(4);
        @(negedge clk);
        rst_n = 1'b1;
        idle(2);

        for (int index = 0; !stimulus[index][11]; index++) begin
            logic dense;
            logic start;
            logic early_clear;
            dense = stimulus[index][10];
            start = stimulus[index][9];
            early_clear = 1'b0;
            if (start) begin
                blocks++;
                idle_percent = $urandom_range(2) * 25;
                early_clear = !dense && $urandom_range(1) == 1;
                if (early_clear) begin
                    @(negedge clk);
                    clear = 1'b1;
                    in_valid = 1'b0;
                    idle($urandom_range(2));
                end
            end
            if (!dense && $urandom_range(99) < idle_percent) begin
                idle($urandom_range(1, 4));
            end
            @(negedge clk);
            clear = start && !early_clear;
            in_valid = 1'b1;
            in_rank = stimulus[index][7:0];
            in_last = stimulus[index][8];
        end
        idle(1);
        while (!expected[checked][19] && errors == 0) begin
            idle(1);
        end
        idle(8);

        if (!expected[checked][19]) begin
            $display("zero_run_tb: expected entry %0d not seen", checked);
            errors++;
        end
        $display("zero_run_tb: %0d blocks, %0d entries checked, queue peak %0d of %0d, %0d errors, end at %0t",
                 blocks, checked, occupancy_peak, dut.DEPTH, errors, $time);
        if (errors != 0) begin
            $fatal(1, "zero_run_tb: FAIL");
        end
        $display("zero_run_tb: PASS");
        $finish;
    end

    // block ends come after their last symbol, perhaps together with the next block's first
    always @(posedge clk) begin
        if (rst_n) begin
            if (done === 1'b1) begin
                if (expected[checked][19:16] !== 4'h1 || sym_count !== expected[checked][15:0]
                    || int'(sym_count) != symbols_in_block) begin
                    if (errors < 20) begin
                        $display("zero_run_tb: entry %0d is done with count %0d after %0d symbols, expected %05x",
                                 checked, sym_count, symbols_in_block, expected[checked]);
                    end
                    errors++;
                end
                checked++;
                blocks_done++;
                symbols_in_block = 0;
                count_held = 1'b1;
                count_at_done = sym_count;
            end else if (done !== 1'b0) begin
                $display("zero_run_tb: done unknown at %0t", $time);
                errors++;
            end
            if (sym_valid === 1'b1) begin
                if (expected[checked][19:16] !== 4'h0 || sym !== expected[checked][8:0]) begin
                    if (errors < 20) begin
                        $display("zero_run_tb: entry %0d is symbol %0d, expected %05x", checked, sym, expected[checked]);
                    end
                    errors++;
                end
                checked++;
                symbols_in_block++;
            end else if (sym_valid !== 1'b0) begin
                $display("zero_run_tb: sym_valid unknown at %0t", $time);
                errors++;
            end
            if (clear) begin
                count_held = 1'b0;
            end else if (count_held && !done && sym_count !== count_at_done) begin
                $display("zero_run_tb: sym_count changed to %0d before the next clear at %0t", sym_count, $time);
                errors++;
            end
            occupancy = int'(5'(dut.write_pointer - dut.read_pointer));
            if (occupancy > occupancy_peak) begin
                occupancy_peak = occupancy;
            end
        end
    end

endmodule
