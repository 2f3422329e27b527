// Packs encoder fragments into 60-bit log payloads and counts the fails in each word.
module fbc_ch_packer (
  input  logic        clk,
  input  logic        rst,
  input  logic        restart,
  input  logic        scan_en,
  input  logic        order_lost,
  input  logic        frag_valid,
  output logic        frag_ready,
  input  logic [87:0] frag_data,
  input  logic [21:0] frag_flags,
  input  logic [4:0]  frag_length,
  input  logic        frag_end,
  input  logic        frag_overflow,
  input  logic [7:0]  frag_dropped,
  output logic        fifo_wr_valid,
  output logic [67:0] fifo_wr_word,
  input  logic        fifo_wr_ready
);

  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_FLUSH = 2'd1;
  localparam logic [1:0] KIND_MARKER = 2'd3;

  logic clear;

  assign clear = rst | restart;

  // RESIDUE STATE
  // The residue holds three word slots, 45 nibbles. A pattern's end pads its
  // tail to a whole slot, and the next pattern's fragments are appended in
  // the slots above while the tail and the end markers take the output.
  logic [179:0] residue;
  logic [44:0]  residue_flags;            // nibble holds a group value
  logic [1:0]   slots;                    // whole slots held
  logic [3:0]   append_at;                // nibbles held above the whole slots
  logic [1:0]   end_slots;                // slots of an ended pattern, lowest first
  logic [3:0]   flush_at;                 // terminator nibble of the last end slot, 0 for none
  logic         residue_short;            // slots == 0
  logic [8:0]   marker_count;
  logic         marker_pending;
  logic         marker_first;
  logic         marker_last;              // marker_count == 1
  logic         marker_overflow;
  logic [1:0]   idle_cycles;
  logic [2:0]   inflight;                 // words in the word, count and queue stages
  logic         room;

  // Every word in flight has a queue entry waiting for it, so the output
  // stages never stall and the packer needs no ready from the FIFO.
  assign room = ~inflight[2];

  // OUTPUT SLOT
  // One word a cycle, in this order: the slots of an ended pattern, its
  // markers, then data of the next pattern.
  logic slot_word;
  logic send_marker;
  logic normal_slot;
  logic ending;

  assign ending = end_slots != 2'd0;
  assign slot_word = room & ~residue_short & (ending | ~marker_pending);
  assign send_marker = room & ~ending & marker_pending;
  assign normal_slot = room & ~ending & ~marker_pending & residue_short;

  // APPEND
  logic         accept;
  logic         fits;
  logic         end_blocked;
  logic [5:0]   free_stay;
  logic [1:0]   base_slot;
  logic [143:0] shifted_data;
  logic [35:0]  shifted_flags;
  logic [179:0] placed_data;
  logic [44:0]  placed_flags;
  logic [179:0] residue_base;
  logic [44:0]  residue_flags_base;
  logic [179:0] combined;
  logic [44:0]  combined_flags;
  logic         combined_full;
  logic         combined_over;
  logic [3:0]   append_plus_one;
  logic [3:0]   append_plus_two;

  // A fragment is taken whenever it fits above what stays after this
  // cycle's word. Back-to-back patterns with a failing vector every cycle
  // would otherwise lose an encoder cycle at each end.
  always_comb begin
    case (slots)
      2'd0: free_stay = 6'd45 - {2'b00, append_at};
      2'd1: free_stay = 6'd30 - {2'b00, append_at};
      2'd2: free_stay = 6'd15 - {2'b00, append_at};
      default: free_stay = 6'd0;
    endcase
  end

  assign fits = slot_word ? {1'b0, frag_length} <= free_stay + 6'd15 : {1'b0, frag_length} <= free_stay;
  assign end_blocked = ending | (marker_pending & ~marker_last);
  assign frag_ready = room & fits & ~(end_blocked & frag_end);
  assign accept = frag_valid & frag_ready;

  // The fragment lands at the nibble offset within its slot, then at the
  // first slot that stays after this cycle's word.
  assign base_slot = slots - 2'(slot_word);
  assign shifted_data = {56'd0, frag_data} << {append_at, 2'b00};
  assign shifted_flags = {14'd0, frag_flags} << append_at;

  always_comb begin
    case (base_slot)
      2'd0: begin
        placed_data = {36'd0, shifted_data};
        placed_flags = {9'd0, shifted_flags};
      end
      2'd1: begin
        placed_data = {shifted_data[119:0], 60'd0};
        placed_flags = {shifted_flags[29:0], 15'd0};
      end
      2'd2: begin
        placed_data = {shifted_data[59:0], 120'd0};
        placed_flags = {shifted_flags[14:0], 30'd0};
      end
      default: begin
        placed_data = 180'd0;
        placed_flags = 45'd0;
      end
    endcase
  end

  // 15 - append_at is ~append_at, so the length tests need no adder
  assign combined_full = frag_length >= {1'b0, ~append_at};
  assign combined_over = frag_length >= 5'd15 + {1'b0, ~append_at};
  assign append_plus_one = append_at + frag_length[3:0] + 4'd1;
  assign append_plus_two = append_at + frag_length[3:0] + 4'd2;

  logic emit_combined;
  logic flush_end;
  logic flush_idle;
  logic flush_word;
  logic word_out;
  logic shift_down;

  assign emit_combined = normal_slot & accept & combined_full;
  assign flush_end = slot_word & (end_slots == 2'd1) & (flush_at != 4'd0);
  assign flush_idle = normal_slot & ~frag_valid & idle_cycles[1] & (append_at != 4'd0);
  assign flush_word = flush_end | flush_idle;
  assign word_out = slot_word | emit_combined | flush_idle | send_marker;
  assign shift_down = slot_word | flush_idle;

  assign residue_base = shift_down ? {60'd0, residue[179:60]} : residue;
  assign residue_flags_base = shift_down ? {15'd0, residue_flags[44:15]} : residue_flags;
  assign combined = residue_base | (placed_data & {180{accept}});
  assign combined_flags = residue_flags_base | (placed_flags & {45{accept}});

  // RESIDUE UPDATE
  logic         residue_load;
  logic [179:0] residue_next;
  logic [44:0]  residue_flags_next;
  logic [1:0]   slots_next;
  logic [3:0]   append_next;
  logic [1:0]   end_slots_next;
  logic [3:0]   flush_at_next;
  logic         residue_clock;

  assign residue_load = clear | accept | shift_down;

  always_comb begin
    if (clear) begin
      residue_next = 180'd0;
      residue_flags_next = 45'd0;
    end else if (emit_combined) begin
      residue_next = {60'd0, combined[179:60]};
      residue_flags_next = {15'd0, combined_flags[44:15]};
    end else begin
      residue_next = combined;
      residue_flags_next = combined_flags;
    end
  end

  // A combined word that leaves at once is never counted as a slot.
  always_comb begin
    slots_next = base_slot;
    append_next = flush_idle ? 4'd0 : append_at;
    if (accept) begin
      if (combined_over) begin
        slots_next = base_slot + 2'd2 - 2'(emit_combined);
        append_next = append_plus_two;
      end else if (combined_full) begin
        slots_next = base_slot + 2'd1 - 2'(emit_combined);
        append_next = append_plus_one;
      end else begin
        append_next = append_at + frag_length[3:0];
      end
    end
  end

  // An end pads its tail to a whole slot.
  always_comb begin
    end_slots_next = end_slots - 2'(slot_word & ending);
    flush_at_next = flush_at;
    if (accept & frag_end) begin
      end_slots_next = slots_next + 2'(append_next != 4'd0);
      flush_at_next = append_next;
    end
  end

  fbc_clock_gate u_residue_gate (
    .clk         (clk),
    .enable      (residue_load),
    .test_enable (scan_en),
    .gated_clk   (residue_clock)
  );

  always_ff @(posedge residue_clock) begin
    residue <= residue_next;
    residue_flags <= residue_flags_next;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      slots <= 2'd0;
      residue_short <= 1'b1;
      append_at <= 4'd0;
      end_slots <= 2'd0;
      flush_at <= 4'd0;
    end else if (accept & frag_end) begin
      slots <= end_slots_next;
      residue_short <= end_slots_next == 2'd0;
      append_at <= 4'd0;
      end_slots <= end_slots_next;
      flush_at <= flush_at_next;
    end else begin
      slots <= slots_next;
      residue_short <= slots_next == 2'd0;
      append_at <= append_next;
      end_slots <= end_slots_next;
      flush_at <= flush_at_next;
    end
  end

  // IDLE FLUSH TIMER
  always_ff @(posedge clk) begin
    if (clear | accept) begin
      idle_cycles <= 2'd0;
    end else if (idle_cycles != 2'd3) begin
      idle_cycles <= idle_cycles + 2'd1;
    end
  end

  // END MARKERS
  always_ff @(posedge clk) begin
    if (clear) begin
      marker_count <= 9'd0;
      marker_pending <= 1'b0;
      marker_first <= 1'b0;
      marker_last <= 1'b0;
      marker_overflow <= 1'b0;
    end else if (accept & frag_end) begin
      marker_count <= {1'b0, frag_dropped} + 9'd1;
      marker_pending <= 1'b1;
      marker_first <= 1'b1;
      marker_last <= frag_dropped == 8'd0;
      marker_overflow <= frag_overflow;
    end else if (send_marker) begin
      marker_count <= marker_count - 9'd1;
      marker_pending <= marker_count != 9'd1;
      marker_first <= 1'b0;
      marker_last <= marker_count == 9'd2;
    end
  end

  // WORD STAGE
  logic [59:0] terminator;
  logic [59:0] marker_payload;
  logic [59:0] data_payload;
  logic        word_valid;
  logic [1:0]  word_kind;
  logic [59:0] word_payload;
  logic [14:0] word_flags;
  logic        word_clock;

  always_comb begin
    terminator = 60'd0;
    for (int k = 0; k < 15; k++) begin
      terminator[4 * k] = flush_word & ((flush_end ? flush_at : append_at) == 4'(k));
    end
  end

  assign marker_payload = {58'd0, order_lost, ~marker_first | marker_overflow};
  assign data_payload = emit_combined ? combined[59:0] : residue[59:0];

  fbc_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_out),
    .test_enable (scan_en),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge word_clock) begin
    if (send_marker) begin
      word_kind <= KIND_MARKER;
      word_payload <= marker_payload;
      word_flags <= 15'd0;
    end else begin
      word_kind <= flush_word ? KIND_FLUSH : KIND_DATA;
      word_payload <= data_payload | terminator;
      word_flags <= emit_combined ? combined_flags[14:0] : residue_flags[14:0];
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= word_out;
    end
  end

  // FAIL COUNT, FIRST HALF
  // Three nibbles are summed per slice here and the five slices in the queue
  // stage, so neither stage holds a full 60-bit population count.
  logic [14:0][2:0] nibble_fails;
  logic [4:0][3:0]  slice_fails;
  logic             count_valid;
  logic [1:0]       count_kind;
  logic [59:0]      count_payload;
  logic [4:0][3:0]  count_slices;
  logic             count_clock;

  for (genvar n = 0; n < 15; n++) begin : g_nibble
    logic [3:0] nibble;

    assign nibble = word_payload[4 * n +: 4];
    assign nibble_fails[n] = word_flags[n] ? 3'(nibble[0]) + 3'(nibble[1]) + 3'(nibble[2]) + 3'(nibble[3]) : 3'd0;
  end

  for (genvar s = 0; s < 5; s++) begin : g_slice
    assign slice_fails[s] = 4'(nibble_fails[3 * s]) + 4'(nibble_fails[3 * s + 1]) + 4'(nibble_fails[3 * s + 2]);
  end

  fbc_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (scan_en),
    .gated_clk   (count_clock)
  );

  always_ff @(posedge count_clock) begin
    count_kind <= word_kind;
    count_payload <= word_payload;
    count_slices <= slice_fails;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= word_valid;
    end
  end

  // OUTPUT QUEUE
  logic [5:0]  word_fails;
  logic [67:0] queue_entry [4];
  logic [3:0]  queue_clock;
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_count;
  logic        queue_pop;

  assign word_fails = 6'(count_slices[0]) + 6'(count_slices[1]) + 6'(count_slices[2])
                    + 6'(count_slices[3]) + 6'(count_slices[4]);

  for (genvar e = 0; e < 4; e++) begin : g_queue
    fbc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (count_valid & (queue_write == 2'(e))),
      .test_enable (scan_en),
      .gated_clk   (queue_clock[e])
    );

    logic [67:0] entry_word;

    always_ff @(posedge queue_clock[e]) begin
      entry_word <= {count_kind, count_payload, word_fails};
    end

    assign queue_entry[e] = entry_word;
  end

  assign fifo_wr_valid = queue_count != 3'd0;
  assign fifo_wr_word = queue_entry[queue_read];
  assign queue_pop = fifo_wr_valid & fifo_wr_ready;

  always_ff @(posedge clk) begin
    if (clear) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
      inflight <= 3'd0;
    end else begin
      queue_write <= queue_write + 2'(count_valid);
      queue_read <= queue_read + 2'(queue_pop);
      queue_count <= queue_count + 3'(count_valid) - 3'(queue_pop);
      inflight <= inflight + 3'(word_out) - 3'(queue_pop);
    end
  end

endmodule
