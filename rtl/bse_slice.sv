module bse_slice #(
  parameter int WIDTH = 8,
  parameter int GROUP = WIDTH
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int GROUPS = (WIDTH + GROUP - 1) / GROUP;

  logic             main_valid;
  logic [WIDTH-1:0] main_data;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             main_free;
  logic             accept;

  // the ready toward the sender is a register, so no path crosses the slice in one cycle
  assign in_ready  = !skid_valid;
  assign accept    = in_valid && in_ready;
  assign main_free = !main_valid || out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (main_free) begin
      main_valid <= skid_valid || accept;
      skid_valid <= 1'b0;
    end else if (accept) begin
      skid_valid <= 1'b1;
    end
  end

  // a wide slice steers each group of data bits from its own copy of skid_valid, so that no single
  // register drives the whole width; where the copy is low, in_valid alone means accept
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int LOW  = group * GROUP;
    localparam int HIGH = LOW + GROUP < WIDTH ? LOW + GROUP - 1 : WIDTH - 1;

    logic skid_copy;

    if (group == 0) begin : g_first
      assign skid_copy = skid_valid;
    end else begin : g_copy
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          skid_copy <= 1'b0;
        end else if (main_free) begin
          skid_copy <= 1'b0;
        end else if (in_valid) begin
          skid_copy <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (main_free && (skid_copy || in_valid)) begin
        main_data[HIGH:LOW] <= skid_copy ? skid_data[HIGH:LOW] : in_data[HIGH:LOW];
      end
      if (in_valid && !skid_copy && !main_free) begin
        skid_data[HIGH:LOW] <= in_data[HIGH:LOW];
      end
    end
  end

  assign out_valid = main_valid;
  assign out_data  = main_data;

endmodule
