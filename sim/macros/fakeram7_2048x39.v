module fakeram7_2048x39 (
    input  wire          clk,
    input  wire          ce_in,
    input  wire          we_in,
    input  wire [10:0]   addr_in,
    input  wire [38:0]   wd_in,
    output reg  [38:0]   rd_out
);

    reg [38:0] mem [0:2047];

    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                mem[addr_in] <= wd_in;
            rd_out <= mem[addr_in];
        end
    end

    // a read above the highest word written since power-up is a failure. The first edges are not judged,
    // because the top's reset reaches the wrapper only after its synchronizers. The failure is printed, not
    // raised, so that scan shifting, which reads at random, runs on
    localparam integer SETTLE_EDGES = 7;

    integer    settle = 0;
    reg [11:0] written_words = 12'd0;
    reg        reported = 1'b0;
    reg [10:0] failed_word;

    always @(posedge clk) begin
        if (settle < SETTLE_EDGES) begin
            settle <= settle + 1;
        end else begin
            if (ce_in && we_in && addr_in >= written_words)
                written_words <= addr_in + 1'b1;
            if (ce_in && !we_in && !reported)
                assert (addr_in < written_words) else begin
                    reported <= 1'b1;
                    failed_word <= addr_in;
                end
        end
    end

    // the message has a process of its own, because printing from the clocked block made the four-state
    // scan simulation several times slower
    always @(posedge reported)
        $display("BENCH FAIL %m: read of word %0d at %0.3f ns, above the highest word written", failed_word, $realtime);

endmodule
