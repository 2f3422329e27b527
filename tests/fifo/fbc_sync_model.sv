// Test model of the two-flop synchronizer with crossing delay, late capture and an optional third stage.
`timescale 1ns/1fs
module fbc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // SETTINGS
  // Each bit reaches the first flop after its own wire delay, at most the
  // crossing budget of the constraints. A bit that arrives within the
  // capture window before an edge may resolve to its old value.
  real    delay_max;
  real    window;
  integer late_percent;
  integer third_percent;
  integer seed;
  logic   third_stage;
  real    wire_delay [WIDTH];

  initial begin
    string  name;
    integer base_seed;

    if (!$value$plusargs("sync_delay=%f", delay_max)) delay_max = 0.75;
    if (!$value$plusargs("sync_window=%f", window)) window = 0.05;
    if (!$value$plusargs("sync_late=%d", late_percent)) late_percent = 50;
    if (!$value$plusargs("sync_third=%d", third_percent)) third_percent = 0;
    if (!$value$plusargs("seed=%d", base_seed)) base_seed = 1;

    name = $sformatf("%m");
    seed = base_seed;
    for (int index = 0; index < name.len(); index++) begin
      seed = seed * 33 + name[index];
    end
    void'($random(seed));

    third_stage = (($random(seed) & 32'h7fffffff) % 100) < third_percent;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      wire_delay[bit_index] = delay_max * ((($random(seed) & 32'h7fffffff) % 1001) / 1000.0);
    end
  end

  // CROSSING WIRES
  logic [WIDTH-1:0] arrived;
  logic [WIDTH-1:0] previous;                // value before the last arrival
  real              arrival_time [WIDTH];

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_wire
    always @(d[bit_index]) begin
      arrived[bit_index] <= #(wire_delay[bit_index]) d[bit_index];
    end

    always @(arrived[bit_index]) begin
      previous[bit_index] = ~arrived[bit_index];
      arrival_time[bit_index] = $realtime;
    end
  end

  // STAGES
  logic [WIDTH-1:0] meta;
  logic [WIDTH-1:0] middle;
  logic [WIDTH-1:0] sample;

  always @(posedge clk) begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      if (($realtime - arrival_time[bit_index] < window)
          && ((($random(seed) & 32'h7fffffff) % 100) < late_percent)) begin
        sample[bit_index] = previous[bit_index];
      end else begin
        sample[bit_index] = arrived[bit_index];
      end
    end
    meta <= sample;
    middle <= meta;
    q <= third_stage ? middle : meta;
  end

endmodule
