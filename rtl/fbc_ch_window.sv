// Window store: a ring of failing vectors and the in-order queue of window and pattern-end descriptors.
module fbc_ch_window (
  input  logic        clk,
  input  logic        rst,
  input  logic        restart,
  input  logic        scan_en,
  input  logic        vec_valid,
  input  logic        vec_end,
  input  logic        vec_fail,
  input  logic [63:0] vec_data,
  input  logic [15:0] ring_select,
  output logic [63:0] ring_data,
  input  logic [15:0] slot_release,
  output logic        desc_valid,
  output logic        desc_window,
  output logic        desc_end,
  output logic [7:0]  desc_vmask,
  output logic [3:0]  desc_first,
  output logic [15:0] desc_drops,
  output logic        desc_overflow,
  output logic [7:0]  desc_dropped,
  input  logic        desc_pop,
  output logic        order_lost,
  output logic        overflow_seen,
  output logic [15:0] dropped_windows
);

  logic clear;

  assign clear = rst | restart;

  // WINDOW STATE
  logic [3:0]  write_position;
  logic [2:0]  window_count;         // vectors already in the open window
  logic [3:0]  window_first;
  logic [7:0]  window_vmask;
  logic [15:0] window_slots;         // slots held by the open window
  logic        window_dropping;
  logic [15:0] drop_count;
  logic        pattern_overflow;
  logic [15:0] held;
  logic [15:0] occupied;             // queue fill, thermometer code

  logic [15:0] position_onehot;
  logic        slot_held;
  logic        dropping;
  logic        store;
  logic [7:0]  vmask_now;
  logic [3:0]  first_now;
  logic        closes;
  logic        keep;
  logic        drop;
  logic        push;
  logic        push_end_only;
  logic        fold;
  logic [15:0] drops_plus;
  logic [15:0] held_set;
  logic [15:0] held_clear;

  assign position_onehot = 16'd1 << write_position;
  assign slot_held = (held & position_onehot) != 16'd0;
  assign dropping = window_dropping | (vec_fail & slot_held);
  assign store = vec_valid & vec_fail & ~slot_held & ~window_dropping;
  assign vmask_now = window_vmask | (8'(vec_fail) << window_count);
  assign first_now = (window_count == 3'd0) ? write_position : window_first;
  assign closes = vec_valid & (vec_end | (window_count == 3'd7));

  // CLOSE DECISION
  // A window that does not end its pattern needs two free entries, so that
  // one is always left for the end. The last window carries the end itself.
  assign keep = closes & ~dropping & (vec_end ? ~occupied[15] : ~occupied[14]);
  assign drop = closes & ~keep;
  assign push_end_only = drop & vec_end & ~occupied[15];
  assign fold = drop & vec_end & occupied[15];
  assign push = keep | push_end_only;
  assign drops_plus = drop_count + 16'(drop_count != 16'hFFFF);

  assign held_set = {16{store & ~drop}} & position_onehot;
  assign held_clear = slot_release | ({16{drop}} & window_slots);

  always_ff @(posedge clk) begin
    if (clear) begin
      write_position <= 4'd0;
      window_count <= 3'd0;
      window_vmask <= 8'd0;
      window_slots <= 16'd0;
      window_dropping <= 1'b0;
    end else if (vec_valid) begin
      write_position <= write_position + 4'd1;
      if (closes) begin
        window_count <= 3'd0;
        window_vmask <= 8'd0;
        window_slots <= 16'd0;
        window_dropping <= 1'b0;
      end else begin
        window_count <= window_count + 3'd1;
        window_vmask <= vmask_now;
        window_slots <= window_slots | held_set;
        window_dropping <= dropping;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (vec_valid & (window_count == 3'd0)) begin
      window_first <= write_position;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      held <= 16'd0;
    end else begin
      held <= (held & ~held_clear) | held_set;
    end
  end

  always_ff @(posedge clk) begin
    if (clear | (closes & vec_end)) begin
      drop_count <= 16'd0;
      pattern_overflow <= 1'b0;
    end else if (keep) begin
      drop_count <= 16'd0;
    end else if (drop) begin
      drop_count <= drops_plus;
      pattern_overflow <= 1'b1;
    end
  end

  // RING
  logic [63:0] ring_slot [16];
  logic [15:0] slot_clock;

  for (genvar s = 0; s < 16; s++) begin : g_slot
    fbc_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (store & position_onehot[s]),
      .test_enable (scan_en),
      .gated_clk   (slot_clock[s])
    );

    logic [63:0] slot_data;

    always_ff @(posedge slot_clock[s]) begin
      slot_data <= vec_data;
    end

    assign ring_slot[s] = slot_data;
  end

  always_comb begin
    ring_data = 64'd0;
    for (int s = 0; s < 16; s++) begin
      ring_data = ring_data | ({64{ring_select[s]}} & ring_slot[s]);
    end
  end

  // DESCRIPTOR QUEUE
  // Entry 0 is the head. A pop shifts every entry down by one, so the encoder
  // reads its descriptor straight from flops.
  logic        entry_window [16];
  logic        entry_end [16];
  logic [7:0]  entry_vmask [16];
  logic [3:0]  entry_first [16];
  logic [15:0] entry_drops [16];
  logic        entry_overflow [16];
  logic [7:0]  entry_dropped [16];
  logic [15:0] entry_clock;

  logic [15:0] last_onehot;
  logic [15:0] free_onehot;
  logic [15:0] push_position;
  logic [15:0] fold_position;
  logic [15:0] load_new;
  logic [15:0] shift_in;

  logic        new_window;
  logic        new_end;
  logic [7:0]  new_vmask;
  logic [3:0]  new_first;
  logic [15:0] new_drops;
  logic        new_overflow;
  logic [7:0]  new_dropped;
  logic        dropped_saturated;

  assign last_onehot = occupied & ~{1'b0, occupied[15:1]};
  assign free_onehot = ~occupied & {occupied[14:0], 1'b1};
  assign push_position = desc_pop ? last_onehot : free_onehot;
  assign fold_position = desc_pop ? {1'b0, last_onehot[15:1]} : last_onehot;
  assign load_new = ({16{push}} & push_position) | ({16{fold}} & fold_position);
  assign shift_in = {16{desc_pop}} & {1'b0, occupied[15:1]};

  // A full queue always ends in an entry that carries an end, because a plain
  // window leaves a free entry behind it. A fold rewrites that last entry.
  assign dropped_saturated = entry_dropped[15] == 8'hFF;

  always_comb begin
    new_window = keep;
    new_end = vec_end;
    new_vmask = vmask_now;
    new_first = first_now;
    new_drops = drop_count;
    new_overflow = pattern_overflow;
    new_dropped = 8'd0;
    if (fold) begin
      new_window = entry_window[15];
      new_end = entry_end[15];
      new_vmask = entry_vmask[15];
      new_first = entry_first[15];
      new_drops = entry_drops[15];
      new_overflow = entry_overflow[15];
      new_dropped = dropped_saturated ? 8'hFF : entry_dropped[15] + 8'd1;
    end else if (!keep) begin
      new_drops = drops_plus;
      new_overflow = 1'b1;
    end
  end

  for (genvar e = 0; e < 16; e++) begin : g_entry
    logic        stored_window;
    logic        stored_end;
    logic [7:0]  stored_vmask;
    logic [3:0]  stored_first;
    logic [15:0] stored_drops;
    logic        stored_overflow;
    logic [7:0]  stored_dropped;

    fbc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (load_new[e] | shift_in[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[e])
    );

    if (e < 15) begin : g_shift
      always_ff @(posedge entry_clock[e]) begin
        if (load_new[e]) begin
          stored_window <= new_window;
          stored_end <= new_end;
          stored_vmask <= new_vmask;
          stored_first <= new_first;
          stored_drops <= new_drops;
          stored_overflow <= new_overflow;
          stored_dropped <= new_dropped;
        end else begin
          stored_window <= entry_window[e + 1];
          stored_end <= entry_end[e + 1];
          stored_vmask <= entry_vmask[e + 1];
          stored_first <= entry_first[e + 1];
          stored_drops <= entry_drops[e + 1];
          stored_overflow <= entry_overflow[e + 1];
          stored_dropped <= entry_dropped[e + 1];
        end
      end
    end else begin : g_tail
      always_ff @(posedge entry_clock[e]) begin
        stored_window <= new_window;
        stored_end <= new_end;
        stored_vmask <= new_vmask;
        stored_first <= new_first;
        stored_drops <= new_drops;
        stored_overflow <= new_overflow;
        stored_dropped <= new_dropped;
      end
    end

    assign entry_window[e] = stored_window;
    assign entry_end[e] = stored_end;
    assign entry_vmask[e] = stored_vmask;
    assign entry_first[e] = stored_first;
    assign entry_drops[e] = stored_drops;
    assign entry_overflow[e] = stored_overflow;
    assign entry_dropped[e] = stored_dropped;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      occupied <= 16'd0;
    end else if (push & ~desc_pop) begin
      occupied <= {occupied[14:0], 1'b1};
    end else if (desc_pop & ~push) begin
      occupied <= {1'b0, occupied[15:1]};
    end
  end

  assign desc_valid = occupied[0];
  assign desc_window = entry_window[0];
  assign desc_end = entry_end[0];
  assign desc_vmask = entry_vmask[0];
  assign desc_first = entry_first[0];
  assign desc_drops = entry_drops[0];
  assign desc_overflow = entry_overflow[0];
  assign desc_dropped = entry_dropped[0];

  // STATUS
  always_ff @(posedge clk) begin
    if (clear) begin
      order_lost <= 1'b0;
      overflow_seen <= 1'b0;
      dropped_windows <= 16'd0;
    end else begin
      if (fold & dropped_saturated) begin
        order_lost <= 1'b1;
      end
      if (drop) begin
        overflow_seen <= 1'b1;
        dropped_windows <= dropped_windows + 16'(dropped_windows != 16'hFFFF);
      end
    end
  end

endmodule
