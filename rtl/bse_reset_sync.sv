module bse_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic sync_rst_n
);

  logic reset_sync_ff_first;
  logic reset_sync_ff_second;

  // the only flops with an asynchronous clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_sync_ff_first  <= 1'b0;
      reset_sync_ff_second <= 1'b0;
    end else begin
      reset_sync_ff_first  <= 1'b1;
      reset_sync_ff_second <= reset_sync_ff_first;
    end
  end

  assign sync_rst_n = reset_sync_ff_second;

endmodule
