// Formal check of the fbc_ch_fifo flush handshake from an unknown power-up state, with resets at any phase.
module fifo_handshake_proof #(
  parameter int FIFO_DEPTH = 8,
  parameter int POWER_EDGES = 8,
  parameter int VEC_RESET_EDGES = 2,
  parameter int CORE_RESET_EDGES = 2
) (
  input logic        vec_clk,
  input logic        vec_rst,
  input logic        restart,
  input logic        fifo_wr_valid,
  input logic [67:0] fifo_wr_word,
  input logic        core_clk,
  input logic        core_rst,
  input logic        lw_credit,
  input logic        scan_en
);

  localparam int PTR_WIDTH = $clog2(FIFO_DEPTH) + 1;
  localparam logic [PTR_WIDTH-1:0] PTR_ZERO = '0;
  localparam logic [67:0] RESTART_MARKER = {2'b11, 1'b1, 59'd0, 6'd0};

  // SIGNALS OF THE RTL
  // The job script exposes these internal signals of fbc_ch_fifo as ports.
  logic        write_clear;
  logic        entry_write;
  logic [PTR_WIDTH-1:0] write_bin;
  logic        read_pop;
  logic [PTR_WIDTH-1:0] read_bin;
  logic        hold_vec_sync;
  logic [67:0] read_word;

  fbc_ch_fifo u_fifo (
    .vec_clk       (vec_clk),
    .vec_rst       (vec_rst),
    .restart       (restart),
    .fifo_wr_valid (fifo_wr_valid),
    .fifo_wr_word  (fifo_wr_word),
    .fifo_wr_ready (),
    .fifo_running  (),
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .lw_word       (),
    .lw_fails      (),
    .lw_valid      (),
    .lw_credit     (lw_credit),
    .scan_en       (scan_en),
    .write_clear   (write_clear),
    .entry_write   (entry_write),
    .write_bin     (write_bin),
    .read_pop      (read_pop),
    .read_bin      (read_bin),
    .hold_vec_sync (hold_vec_sync),
    .read_word     (read_word)
  );

  // CLOCKS AND INPUTS
  // clk_vec stays 2 or 3 steps in each phase and clk_core 2, so the core
  // clock runs 1.0 to 1.5 times as fast as the vector clock (1.25 nominal),
  // from any start phase. Inputs change only at a rising edge of their own
  // clock, as the synchronous logic in front of them does. Every data word is
  // zero, so it never matches the restart marker.
  localparam logic [2:0] VEC_HALF_MIN = 3'd2;
  localparam logic [2:0] VEC_HALF_MAX = 3'd3;
  localparam logic [2:0] CORE_HALF_MIN = 3'd2;
  localparam logic [2:0] CORE_HALF_MAX = 3'd2;

  logic       vec_clk_last;
  logic       core_clk_last;
  logic [2:0] vec_phase;                    // steps at the present level of the clock
  logic [2:0] core_phase;
  logic       vec_edge;
  logic       core_edge;

  assign vec_edge = vec_clk & ~vec_clk_last;
  assign core_edge = core_clk & ~core_clk_last;

  always @($global_clock) begin
    vec_clk_last <= vec_clk;
    core_clk_last <= core_clk;
    vec_phase <= (vec_clk != vec_clk_last) ? 3'd1 : vec_phase + 3'd1;
    core_phase <= (core_clk != core_clk_last) ? 3'd1 : core_phase + 3'd1;
  end

  logic       past_valid = 1'b0;
  logic       vec_rst_last;
  logic       restart_last;
  logic       fifo_wr_valid_last;
  logic       core_rst_last;
  logic       lw_credit_last;

  always @($global_clock) begin
    past_valid <= 1'b1;
    vec_rst_last <= vec_rst;
    restart_last <= restart;
    fifo_wr_valid_last <= fifo_wr_valid;
    core_rst_last <= core_rst;
    lw_credit_last <= lw_credit;
  end

  always_comb begin
    assume (~scan_en);
    assume (fifo_wr_word == '0);
    if (past_valid) begin
      if (vec_clk == vec_clk_last) assume (vec_phase < VEC_HALF_MAX);
      else assume (vec_phase >= VEC_HALF_MIN);
      if (core_clk == core_clk_last) assume (core_phase < CORE_HALF_MAX);
      else assume (core_phase >= CORE_HALF_MIN);
      if (~vec_edge) begin
        assume (vec_rst == vec_rst_last);
        assume (restart == restart_last);
        assume (fifo_wr_valid == fifo_wr_valid_last);
      end
      if (~core_edge) begin
        assume (core_rst == core_rst_last);
        assume (lw_credit == lw_credit_last);
      end
    end
  end

  // RESETS
  // Both resets are held from power-up for POWER_EDGES edges of each clock.
  // Later, a reset may start at any edge and lasts at least VEC_RESET_EDGES
  // or CORE_RESET_EDGES edges of its clock.
  logic [4:0] vec_rst_edges = 5'd0;
  logic [4:0] core_rst_edges = 5'd0;
  logic       powered = 1'b0;

  always @($global_clock) begin
    if (vec_edge) vec_rst_edges <= vec_rst_last ? ((vec_rst_edges == 5'd31) ? vec_rst_edges : vec_rst_edges + 5'd1) : 5'd0;
    if (core_edge) core_rst_edges <= core_rst_last ? ((core_rst_edges == 5'd31) ? core_rst_edges : core_rst_edges + 5'd1) : 5'd0;
    if ((vec_rst_edges >= POWER_EDGES) && (core_rst_edges >= POWER_EDGES)) powered <= 1'b1;
  end

  always_comb begin
    if (~powered) begin
      assume (vec_rst);
      assume (core_rst);
    end
    if (vec_rst_last && (vec_rst_edges < VEC_RESET_EDGES)) assume (vec_rst);
    if (core_rst_last && (core_rst_edges < CORE_RESET_EDGES)) assume (core_rst);
  end

  // PROPERTIES
  // Every data word that the core side reads was written after the last
  // clear of the write pointer, so no word crosses a flush and no unwritten
  // entry is read. A marker may be read once more after its round has been
  // given up, since it carries no data. After each clear of the read pointer,
  // the first word read is the restart marker.
  localparam int ADDR_WIDTH = PTR_WIDTH - 1;

  logic [FIFO_DEPTH-1:0] entry_written = '0;
  logic                  round_fresh = 1'b0;

  always_ff @(posedge vec_clk) begin
    if (write_clear) begin
      entry_written <= '0;
    end else if (entry_write) begin
      entry_written[write_bin[ADDR_WIDTH-1:0]] <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (hold_vec_sync) begin
      round_fresh <= 1'b1;
    end else if (read_pop) begin
      round_fresh <= 1'b0;
    end
  end

  always_comb begin
    if (powered & read_pop) begin
      if (read_word != RESTART_MARKER) begin
        read_written_entry: assert (entry_written[read_bin[ADDR_WIDTH-1:0]]);
      end
      if (round_fresh) begin
        marker_read_first: assert (read_word == RESTART_MARKER);
      end
    end
  end

endmodule
