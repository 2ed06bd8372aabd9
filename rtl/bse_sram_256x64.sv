module bse_sram_256x64 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        req,
    input  logic        we,
    input  logic [7:0]  addr,
    input  logic [63:0] wdata,
    output logic [63:0] rdata,
    output logic        rvalid
);

    logic        req_q;
    logic        we_q;
    logic [7:0]  addr_q;
    logic [63:0] wdata_q;
    logic [63:0] macro_rdata;
    logic        read_q;

    // macro inputs
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            req_q <= 1'b0;
        end else begin
            req_q <= req;
        end
    end

    always_ff @(posedge clk) begin
        we_q <= we;
        addr_q <= addr;
        wdata_q <= wdata;
    end

    fakeram_256x64 u_macro (
        .clk     (clk),
        .ce_in   (req_q),
        .we_in   (we_q),
        .addr_in (addr_q),
        .wd_in   (wdata_q),
        .rd_out  (macro_rdata)
    );

    // macro output
    always_ff @(posedge clk) begin
        rdata <= macro_rdata;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_q <= 1'b0;
            rvalid <= 1'b0;
        end else begin
            read_q <= req_q & ~we_q;
            rvalid <= read_q;
        end
    end

endmodule
