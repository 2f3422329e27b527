// Two-flop synchronizer, one pair of flops per bit.
module fbc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

  // No reset and no scan on these flops, so the first stage only ever sees the
  // asynchronous input.
  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
