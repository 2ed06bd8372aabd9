module bse_sram_128x64 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        rd_req,
    input  logic [6:0]  rd_addr,
    output logic [63:0] rd_data,
    output logic        rd_valid,
    input  logic        wr_req,
    input  logic [6:0]  wr_addr,
    input  logic [63:0] wr_data,
    input  logic [63:0] wr_mask
);

    logic        rd_req_q;
    logic [6:0]  rd_addr_q;
    logic        wr_req_q;
    logic [6:0]  wr_addr_q;
    logic [63:0] wr_data_q;
    logic [63:0] wr_mask_q;
    logic [63:0] macro_rdata;
    logic        read_q;

    // macro inputs
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rd_req_q <= 1'b0;
            wr_req_q <= 1'b0;
        end else begin
            rd_req_q <= rd_req;
            wr_req_q <= wr_req;
        end
    end

    always_ff @(posedge clk) begin
        rd_addr_q <= rd_addr;
        wr_addr_q <= wr_addr;
        wr_data_q <= wr_data;
        wr_mask_q <= wr_mask;
    end

    fakeregfile_128x64 u_macro (
        .wclk      (clk),
        .wen_in    (wr_req_q),
        .waddr_in  (wr_addr_q),
        .wdata_in  (wr_data_q),
        .wmask_in  (wr_mask_q),
        .rclk      (clk),
        .ren_in    (rd_req_q),
        .raddr_in  (rd_addr_q),
        .rdata_out (macro_rdata)
    );

    // macro output
    always_ff @(posedge clk) begin
        rd_data <= macro_rdata;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_q <= 1'b0;
            rd_valid <= 1'b0;
        end else begin
            read_q <= rd_req_q;
            rd_valid <= read_q;
        end
    end

endmodule
