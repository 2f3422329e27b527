// Nonblocking, so that every flop on one clock edge samples its input
// before any of them changes.
module altos_dff (output reg q, input v, input clk, input d, input xcr);
  always @(posedge clk) q <= d;
endmodule

module altos_dff_err (output q, input clk, input d);
  assign q = 1'b0;
endmodule

module altos_dff_sr_0 (output reg q, input v, input clk, input d, input s, input r, input xcr);
  always @(posedge clk or posedge s or posedge r) begin
    if (r) q <= 1'b0;
    else if (s) q <= 1'b1;
    else q <= d;
  end
endmodule

module altos_dff_sr_err (output q, input clk, input d, input s, input r);
  assign q = 1'b0;
endmodule

module altos_latch (output reg q, input v, input clk, input d);
  always_latch if (clk) q = d;
endmodule
