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
  // Lengths count nibbles. The residue holds up to 36 nibbles, because a
  // fragment of 22 nibbles may be appended to 14 while the output is busy.
  logic [143:0] residue;
  logic [35:0]  residue_flags;            // nibble holds a group value
  logic [5:0]   residue_length;
  logic         residue_short;            // residue_length < 15
  logic         residue_spill;            // one word plus under 15 nibbles, not an ended tail
  logic [3:0]   append_at;                // where the next fragment lands
  logic         end_flush;                // residue holds the tail of an ended pattern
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

  // APPEND
  logic         accept;
  logic         take_slot;
  logic         end_blocked;
  logic [143:0] residue_base;
  logic [35:0]  residue_flags_base;
  logic [143:0] shifted_data;
  logic [35:0]  shifted_flags;
  logic [143:0] combined;
  logic [35:0]  combined_flags;
  logic [5:0]   combined_length;
  logic         combined_full;
  logic         combined_over;
  logic [3:0]   append_plus_one;
  logic [3:0]   append_plus_two;

  // A fragment is also taken while a full word leaves the residue, and an end
  // while the last marker of the previous end leaves. Back-to-back patterns
  // with a failing vector every cycle would otherwise lose a slot at each end.
  assign take_slot = residue_short | (residue_spill & ~marker_pending);
  assign end_blocked = marker_pending & (end_flush | ~marker_last);
  assign frag_ready = take_slot & room & ~(end_blocked & frag_end);
  assign accept = frag_valid & frag_ready;

  // Append behind what stays after this cycle's word, and at 0 behind an
  // ended tail, which leaves whole as its own flush word.
  assign residue_base = residue_short ? residue : {60'd0, residue[143:60]};
  assign residue_flags_base = residue_short ? residue_flags : {15'd0, residue_flags[35:15]};

  assign shifted_data = {56'd0, frag_data} << {append_at, 2'b00};
  assign shifted_flags = {14'd0, frag_flags} << append_at;
  assign combined = shifted_data | (residue_base & {144{~end_flush}});
  assign combined_flags = shifted_flags | (residue_flags_base & {36{~end_flush}});
  assign combined_length = {2'b00, append_at} + {1'b0, frag_length};
  // 15 - append_at is ~append_at, so the length tests need no adder
  assign combined_full = frag_length >= {1'b0, ~append_at};
  assign combined_over = frag_length >= 5'd15 + {1'b0, ~append_at};
  assign append_plus_one = append_at + frag_length[3:0] + 4'd1;
  assign append_plus_two = append_at + frag_length[3:0] + 4'd2;

  // OUTPUT SLOT
  // One word a cycle, in this order: the tail of an ended pattern, its
  // markers, then data of the next pattern.
  logic emit_residue;
  logic emit_combined;
  logic flush_end;
  logic flush_idle;
  logic flush_word;
  logic send_marker;
  logic normal_slot;
  logic word_out;

  assign emit_residue = room & ~residue_short & (end_flush | ~marker_pending);
  assign flush_end = room & end_flush & residue_short;
  assign send_marker = room & ~end_flush & marker_pending;
  assign normal_slot = room & ~end_flush & ~marker_pending & residue_short;
  assign emit_combined = normal_slot & accept & combined_full;
  assign flush_idle = normal_slot & ~frag_valid & idle_cycles[1] & (residue_length != 6'd0);
  assign flush_word = flush_end | flush_idle;
  assign word_out = emit_residue | emit_combined | flush_word | send_marker;

  // RESIDUE UPDATE
  logic         residue_load;
  logic         take_low;
  logic         take_high;
  logic [143:0] residue_next;
  logic [35:0]  residue_flags_next;
  logic [5:0]   length_next;
  logic [3:0]   append_next;
  logic         spill_length;
  logic         length_empty;
  logic         end_flush_next;
  logic         residue_clock;

  assign residue_load = clear | accept | emit_residue | flush_word;
  assign take_low = ~clear & accept & ~emit_combined;
  assign take_high = ~clear & emit_combined;

  // With a fragment taken beside an emitted word, the first and last terms
  // both hold the upper residue, so they may overlap.
  assign residue_next = ({144{take_low}} & combined)
                      | ({144{take_high}} & {60'd0, combined[143:60]})
                      | ({144{~clear & emit_residue}} & {60'd0, residue[143:60]});
  assign residue_flags_next = ({36{take_low}} & combined_flags)
                            | ({36{take_high}} & {15'd0, combined_flags[35:15]})
                            | ({36{~clear & emit_residue}} & {15'd0, residue_flags[35:15]});

  // Append position, spill and empty are formed beside each length, not from
  // length_next, to keep them off the length path. A spilling residue
  // appends at length_next - 15, which is + 1 in four bits.
  always_comb begin
    length_next = residue_length;
    append_next = append_at;
    spill_length = residue_spill;
    length_empty = residue_length == 6'd0;
    if (emit_combined) begin
      length_next = combined_length - 6'd15;
      append_next = combined_over ? append_plus_two : append_plus_one;
      spill_length = combined_over;
      length_empty = frag_length == {1'b0, ~append_at};
    end else if (accept) begin
      length_next = combined_length;
      append_next = combined_full ? append_plus_one : combined_length[3:0];
      spill_length = combined_full & ~combined_over;
      length_empty = (append_at == 4'd0) & (frag_length == 5'd0);
    end else if (emit_residue) begin
      length_next = residue_length - 6'd15;
      append_next = residue_length[3:0] + (residue_length >= 6'd30 ? 4'd2 : 4'd1);
      spill_length = residue_length >= 6'd30;
      length_empty = residue_length == 6'd15;
    end else if (flush_word) begin
      length_next = 6'd0;
      append_next = 4'd0;
      spill_length = 1'b0;
      length_empty = 1'b1;
    end
  end

  always_comb begin
    end_flush_next = end_flush;
    if (accept & frag_end) begin
      end_flush_next = ~length_empty;
    end else if (flush_end) begin
      end_flush_next = 1'b0;
    end else if (emit_residue) begin
      end_flush_next = end_flush & ~length_empty;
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
      residue_length <= 6'd0;
      residue_short <= 1'b1;
      residue_spill <= 1'b0;
      append_at <= 4'd0;
      end_flush <= 1'b0;
    end else begin
      residue_length <= length_next;
      residue_short <= length_next < 6'd15;
      residue_spill <= spill_length & ~end_flush_next;
      append_at <= end_flush_next ? 4'd0 : append_next;
      end_flush <= end_flush_next;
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
      terminator[4 * k] = flush_word & (residue_length == 6'(k));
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
