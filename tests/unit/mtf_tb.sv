module mtf_tb;

    localparam int LATENCY = 3;
    localparam int ENTRIES = 1 << 18;

    logic       clk = 1'b0;
    logic       rst_n = 1'b0;
    logic       clear = 1'b0;
    logic       in_valid = 1'b0;
    logic [7:0] in_byte = '0;
    logic       in_last = 1'b0;
    logic       out_valid;
    logic [7:0] out_rank;
    logic       out_last;

    logic [11:0] stimulus [ENTRIES];
    logic [11:0] expected [ENTRIES];
    string       vectors;
    int          errors = 0;
    int          checked = 0;
    int          blocks = 0;
    int          idle_percent;
    logic [LATENCY-1:0] valid_history = '0;

    bse_mtf dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .clear     (clear),
        .in_valid  (in_valid),
        .in_byte   (in_byte),
        .in_last   (in_last),
        .out_valid (out_valid),
        .out_rank  (out_rank),
        .out_last  (out_last)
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
        $readmemh({vectors, "/mtf.in.hex"}, stimulus);
        $readmemh({vectors, "/mtf.out.hex"}, expected);

        idle(4);
        @(negedge clk);
        rst_n = 1'b1;
        idle(2);

        for (int index = 0; !stimulus[index][11]; index++) begin
            logic dense;
            logic start;
            dense = stimulus[index][10];
            start = stimulus[index][9];
            if (start) begin
                if (!dense) begin
                    idle($urandom_range(2));
                end
                @(negedge clk);
                clear = 1'b1;
                in_valid = 1'b0;
                blocks++;
                idle_percent = $urandom_range(2) * 25;
                if (!dense) begin
                    idle($urandom_range(3));
                end
            end
            if (!dense && $urandom_range(99) < idle_percent) begin
                idle($urandom_range(1, 4));
            end
            @(negedge clk);
            clear = 1'b0;
            in_valid = 1'b1;
            in_byte = stimulus[index][7:0];
            in_last = stimulus[index][8];
        end
        idle(LATENCY + 4);

        if (!expected[checked][11]) begin
            $display("mtf_tb: %0d ranks expected but not seen", checked);
            errors++;
        end
        $display("mtf_tb: %0d blocks, %0d ranks checked, %0d errors, end at %0t", blocks, checked, errors, $time);
        if (errors != 0) begin
            $fatal(1, "mtf_tb: FAIL");
        end
        $display("mtf_tb: PASS");
        $finish;
    end

    // fixed latency and rank stream
    always @(posedge clk) begin
        if (rst_n) begin
            if (out_valid !== valid_history[LATENCY-1]) begin
                $display("mtf_tb: out_valid %b at %t, expected %b", out_valid, $time, valid_history[LATENCY-1]);
                errors++;
            end
            if (out_valid === 1'b1) begin
                if (expected[checked][11] || {out_last, out_rank} !== expected[checked][8:0]) begin
                    if (errors < 20) begin
                        $display("mtf_tb: rank %0d is last %b rank %0d, expected %03x", checked, out_last, out_rank,
                                 expected[checked]);
                    end
                    errors++;
                end
                if (!expected[checked][11]) begin
                    checked++;
                end
            end
        end
        valid_history <= {valid_history[LATENCY-2:0], in_valid & rst_n};
    end

endmodule
