// Saturating fail counters, one per pin.
module fbc_ch_counters (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        clear_counters,
  input  logic        vec_valid,
  input  logic [63:0] vec_data,
  input  logic [5:0]  count_sel,
  output logic [11:0] count_value
);

  logic        clear;
  logic [11:0] count [64];
  logic [15:0] group_clock;

  assign clear = rst | clear_counters;

  // PIN GROUPS
  // A group is clocked only when one of its four pins fails or on a clear.
  for (genvar g = 0; g < 16; g++) begin : g_group
    fbc_clock_gate u_group_gate (
      .clk         (clk),
      .enable      (clear | (vec_valid & (vec_data[4 * g +: 4] != 4'd0))),
      .test_enable (scan_en),
      .gated_clk   (group_clock[g])
    );

    for (genvar k = 0; k < 4; k++) begin : g_pin
      logic [11:0] pin_count;

      always_ff @(posedge group_clock[g]) begin
        if (clear) begin
          pin_count <= 12'd0;
        end else if (vec_valid & vec_data[4 * g + k] & (pin_count != 12'hFFF)) begin
          pin_count <= pin_count + 12'd1;
        end
      end

      assign count[4 * g + k] = pin_count;
    end
  end

  assign count_value = count[count_sel];

endmodule
