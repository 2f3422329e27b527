// Vector input registers, pin mask and pattern tracking.
module fbc_ch_capture (
  input  logic        clk,
  input  logic        rst,
  input  logic        restart,
  input  logic [63:0] fv_fail,
  input  logic        fv_valid,
  input  logic        fv_pstart,
  input  logic        fv_pend,
  input  logic [63:0] mask,
  output logic        vec_valid,
  output logic        vec_end,
  output logic        vec_fail,
  output logic [63:0] vec_data,
  output logic        pattern_open
);

  // PORT REGISTERS
  logic [63:0] port_fail;
  logic        port_valid;
  logic        port_pstart;
  logic        port_pend;

  always_ff @(posedge clk) begin
    port_fail <= fv_fail;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      port_pstart <= 1'b0;
      port_pend <= 1'b0;
    end else begin
      port_valid <= fv_valid;
      port_pstart <= fv_pstart;
      port_pend <= fv_pend;
    end
  end

  // MASK AND PATTERN TRACKING
  logic [63:0] masked;
  logic        in_pattern;

  assign masked = port_fail & ~mask;
  assign in_pattern = port_valid & (pattern_open | port_pstart);

  always_ff @(posedge clk) begin
    if (rst | restart) begin
      pattern_open <= 1'b0;
      vec_valid <= 1'b0;
      vec_end <= 1'b0;
    end else begin
      vec_valid <= in_pattern;
      vec_end <= in_pattern & port_pend;
      if (port_valid) begin
        pattern_open <= (pattern_open | port_pstart) & ~port_pend;
      end
    end
  end

  always_ff @(posedge clk) begin
    vec_data <= masked;
    vec_fail <= masked != 64'd0;
  end

endmodule
