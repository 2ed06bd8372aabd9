module fakeregfile_128x64 (
    input  wire        wclk,
    input  wire        wen_in,
    input  wire [6:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in,
    input  wire        rclk,
    input  wire        ren_in,
    input  wire [6:0]  raddr_in,
    output reg  [63:0] rdata_out
);

    reg [63:0] mem [0:127];

    always @(posedge wclk) begin
        if (wen_in)
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end

    always @(posedge rclk) begin
        if (ren_in)
            rdata_out <= mem[raddr_in];
    end

    // a read above the highest word written since power-up is a failure. The first edges are not judged,
    // because the top's reset reaches the wrapper only after its synchronizers. The failure is printed, not
    // raised, so that scan shifting, which reads at random, runs on
    localparam integer SETTLE_EDGES = 7;

    integer    settle = 0;
    reg  [7:0] written_words = 8'd0;
    reg        reported = 1'b0;
    reg  [6:0] failed_word;

    always @(posedge wclk) begin
        if (settle == SETTLE_EDGES && wen_in && waddr_in >= written_words)
            written_words <= waddr_in + 1'b1;
    end

    always @(posedge rclk) begin
        if (settle < SETTLE_EDGES)
            settle <= settle + 1;
        else if (ren_in && !reported)
            assert (raddr_in < written_words) else begin
                reported <= 1'b1;
                failed_word <= raddr_in;
            end
    end

    // the message has a process of its own, because printing from the clocked block made the four-state
    // scan simulation several times slower
    always @(posedge reported)
        $display("BENCH FAIL %m: read of word %0d at %0.3f ns, above the highest word written", failed_word, $realtime);

endmodule
