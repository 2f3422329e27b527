// Reset synchronizer with asynchronous assertion and synchronous release.
module fbc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic meta;
  logic release_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      release_n <= 1'b0;
    end else begin
      meta <= 1'b1;
      release_n <= meta;
    end
  end

  // Held inactive in shift so that every other flop shifts freely.
  assign rst = ~release_n & ~test_mode;

endmodule
