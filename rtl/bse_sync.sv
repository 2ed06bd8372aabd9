module bse_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_ff_first;
  logic [WIDTH-1:0] sync_ff_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_ff_first  <= '0;
      sync_ff_second <= '0;
    end else begin
      sync_ff_first  <= d;
      sync_ff_second <= sync_ff_first;
    end
  end

  assign q = sync_ff_second;

endmodule
