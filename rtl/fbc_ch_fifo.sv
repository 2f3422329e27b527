// Asynchronous channel FIFO from the vector side to the core side, with its flush handshake.
module fbc_ch_fifo #(
  parameter int FIFO_DEPTH = 32
) (
  input  logic        vec_clk,
  input  logic        vec_rst,
  input  logic        restart,
  input  logic        fifo_wr_valid,
  input  logic [67:0] fifo_wr_word,
  output logic        fifo_wr_ready,
  output logic        fifo_running,
  input  logic        core_clk,
  input  logic        core_rst,
  output logic [61:0] lw_word,
  output logic [5:0]  lw_fails,
  output logic        lw_valid,
  input  logic        lw_credit,
  input  logic        scan_en
);

  localparam int ADDR_WIDTH = $clog2(FIFO_DEPTH);
  localparam int PTR_WIDTH = ADDR_WIDTH + 1;
  localparam logic [PTR_WIDTH-1:0] PTR_ZERO = '0;
  localparam logic [PTR_WIDTH-1:0] PTR_ONE = PTR_WIDTH'(1);
  localparam logic [67:0] RESTART_MARKER = {2'b11, 1'b1, 59'd0, 6'd0};
  localparam logic [2:0] CREDIT_MAX = 3'd4;
  localparam logic [2:0] PARK_CYCLES = 3'd7;

  // HANDSHAKE STATE
  // ack_core tells the vector side that the core side has seen hold_vec and
  // cleared its read pointer.
  logic hold_vec;
  logic wait_vec;                           // vector side released, waiting for ack_core to fall
  logic flush_pending;                      // reset or restart seen while waiting
  logic hold_core;
  logic ack_core;

  logic hold_vec_sync;
  logic hold_core_sync;
  logic ack_core_sync;

  logic [PTR_WIDTH-1:0] write_bin;
  logic [PTR_WIDTH-1:0] write_gray;
  logic [PTR_WIDTH-1:0] write_gray_sync;
  logic [PTR_WIDTH-1:0] read_bin;
  logic [PTR_WIDTH-1:0] read_gray;
  logic [PTR_WIDTH-1:0] read_gray_sync;

  logic [67:0] entries [FIFO_DEPTH];

  // CROSSINGS
  fbc_sync #(.WIDTH(PTR_WIDTH)) u_write_gray_sync (
    .clk (core_clk),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  fbc_sync #(.WIDTH(1)) u_hold_vec_sync (
    .clk (core_clk),
    .d   (hold_vec),
    .q   (hold_vec_sync)
  );

  fbc_sync #(.WIDTH(PTR_WIDTH)) u_read_gray_sync (
    .clk (vec_clk),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  fbc_sync #(.WIDTH(1)) u_hold_core_sync (
    .clk (vec_clk),
    .d   (hold_core),
    .q   (hold_core_sync)
  );

  fbc_sync #(.WIDTH(1)) u_ack_core_sync (
    .clk (vec_clk),
    .d   (ack_core),
    .q   (ack_core_sync)
  );

  // VECTOR SIDE CONTROL
  // A reset may cut a hold short, and an acknowledge that the core side
  // raised for it can still be on its way. The vector side stays parked for
  // PARK_CYCLES edges after the reset, longer than that round trip (two
  // core edges of synchronizer, the ack_core flop, two vector edges, and a
  // late capture on each side), so the waiting branch sees such an
  // acknowledge before it raises a new hold.
  logic [2:0] park_count;
  logic parked;

  assign parked = vec_rst | (park_count != 3'd0);

  always_ff @(posedge vec_clk) begin
    if (vec_rst) begin
      park_count <= PARK_CYCLES;
    end else if (park_count != 3'd0) begin
      park_count <= park_count - 3'd1;
    end
  end

  logic vec_running;
  logic vec_waiting;
  logic flush_request;
  logic hold_release;
  logic write_clear;
  logic fifo_full;
  logic data_write;
  logic marker_write;
  logic entry_write;
  logic [67:0] entry_data;
  logic [PTR_WIDTH-1:0] write_bin_next;

  assign vec_running = ~hold_vec & ~wait_vec;
  assign vec_waiting = ~hold_vec & wait_vec;
  assign flush_request = vec_rst | restart | hold_core_sync;

  // A release needs both pointers at zero as seen from this side, and an
  // acknowledge that was raised for this hold. The write pointer is compared
  // only once it has been cleared in the cycle before, so the first round
  // after power-up never reads its unknown start value.
  logic write_clear_last;

  // A wait that a reset has left pending may clear the pointer too. The core
  // side holds then, since its acknowledge falls only once it reads the
  // pointer at zero, and nothing is written while waiting.
  assign write_clear = (hold_vec | (wait_vec & flush_pending)) & ack_core_sync;
  assign hold_release = write_clear & write_clear_last & (write_bin == PTR_ZERO)
                      & (read_gray_sync == PTR_ZERO) & ~parked;

  always_ff @(posedge vec_clk) begin
    write_clear_last <= write_clear;
  end

  assign fifo_full = write_gray == {~read_gray_sync[PTR_WIDTH-1:PTR_WIDTH-2], read_gray_sync[PTR_WIDTH-3:0]};
  assign fifo_wr_ready = vec_running & ~fifo_full & ~flush_request;
  assign fifo_running = vec_running;

  // The restart marker goes in as the handshake completes, so it is always the
  // first word after a flush.
  assign data_write = fifo_wr_valid & fifo_wr_ready;
  assign marker_write = vec_waiting & ~ack_core_sync & ~flush_pending & ~flush_request;
  assign entry_write = data_write | marker_write;
  assign entry_data = marker_write ? RESTART_MARKER : fifo_wr_word;
  assign write_bin_next = write_bin + PTR_ONE;

  // A reset or restart that arrives while waiting is held in flush_pending and
  // starts a new hold only after ack_core has fallen. Raising hold_vec at once
  // could let a stale acknowledge from the last round release it before the
  // core side has seen it. The domain reset therefore always parks the vector
  // side in a pending wait, from any state, and the hold follows once the
  // park has ended and ack_core reads low. Illegal states take the last branch.
  always_ff @(posedge vec_clk) begin
    if (parked) begin
      hold_vec <= 1'b0;
      wait_vec <= 1'b1;
    end else if (vec_running) begin
      if (flush_request) begin
        hold_vec <= 1'b1;
      end
    end else if (vec_waiting) begin
      if (~ack_core_sync) begin
        hold_vec <= flush_pending | flush_request;
        wait_vec <= 1'b0;
      end
    end else begin
      hold_vec <= ~hold_release;
      wait_vec <= hold_release;
    end
  end

  always_ff @(posedge vec_clk) begin
    if (parked) begin
      flush_pending <= 1'b1;
    end else if (vec_waiting) begin
      flush_pending <= flush_pending | restart;
    end else begin
      flush_pending <= 1'b0;
    end
  end

  // The domain reset leaves the pointer alone. It is cleared only while both
  // sides hold, so the core side never sees it jump while reading.
  always_ff @(posedge vec_clk) begin
    if (write_clear) begin
      write_bin <= PTR_ZERO;
      write_gray <= PTR_ZERO;
    end else if (entry_write) begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // STORAGE
  for (genvar index = 0; index < FIFO_DEPTH; index++) begin : g_entry
    logic entry_enable;
    logic entry_clk;
    logic [67:0] entry;

    assign entry_enable = entry_write & (write_bin[ADDR_WIDTH-1:0] == ADDR_WIDTH'(index));

    fbc_clock_gate u_entry_gate (
      .clk         (vec_clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= entry_data;
    end

    assign entries[index] = entry;
  end

  // CORE SIDE CONTROL
  logic core_running;
  logic fifo_empty;
  logic read_pop;
  logic credit_return;
  logic [2:0] credit;
  logic [PTR_WIDTH-1:0] read_bin_next;
  logic [67:0] read_word;

  assign core_running = ~hold_core & ~ack_core & ~hold_vec_sync;
  assign fifo_empty = write_gray_sync == read_gray;
  // A credit returned in this cycle may be spent in this cycle, so the loop
  // through the top's buffer takes four cycles and one word a cycle flows.
  assign read_pop = core_running & ~fifo_empty & ((credit != 3'd0) | credit_return) & ~core_rst;
  assign read_bin_next = read_bin + PTR_ONE;
  assign read_word = entries[read_bin[ADDR_WIDTH-1:0]];

  // hold_core is released by the first acknowledge after the reset ends.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      hold_core <= 1'b1;
    end else if (ack_core) begin
      hold_core <= 1'b0;
    end
  end

  // ack_core follows hold_vec. It falls only once the vector pointer reads zero
  // here, so reading restarts from a consistent pair. In reset the pointer check
  // is skipped because hold_core forces one more round anyway.
  always_ff @(posedge core_clk) begin
    if (hold_vec_sync) begin
      ack_core <= 1'b1;
    end else if (core_rst | ((write_gray_sync == PTR_ZERO) & (read_bin == PTR_ZERO))) begin
      ack_core <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (hold_vec_sync) begin
      read_bin <= PTR_ZERO;
      read_gray <= PTR_ZERO;
    end else if (read_pop) begin
      read_bin <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  // CREDITS
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      credit_return <= 1'b0;
      credit <= CREDIT_MAX;
    end else begin
      credit_return <= lw_credit;
      credit <= credit - {2'b00, read_pop} + {2'b00, credit_return};
    end
  end

  // OUTPUT REGISTER
  logic output_clk;

  fbc_clock_gate u_output_gate (
    .clk         (core_clk),
    .enable      (read_pop),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      lw_valid <= 1'b0;
    end else begin
      lw_valid <= read_pop;
    end
  end

  always_ff @(posedge output_clk) begin
    lw_word <= read_word[67:6];
    lw_fails <= read_word[5:0];
  end

endmodule
