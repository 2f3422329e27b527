// Turns queued window descriptors into record fragments, one failing vector a cycle.
module fbc_ch_encoder (
  input  logic        clk,
  input  logic        rst,
  input  logic        restart,
  input  logic        scan_en,
  input  logic        desc_valid,
  input  logic        desc_window,
  input  logic        desc_end,
  input  logic [7:0]  desc_vmask,
  input  logic [3:0]  desc_first,
  input  logic [15:0] desc_drops,
  input  logic        desc_overflow,
  input  logic [7:0]  desc_dropped,
  output logic        desc_pop,
  output logic [15:0] ring_select,
  input  logic [63:0] ring_data,
  output logic [15:0] slot_release,
  output logic        frag_valid,
  input  logic        frag_ready,
  output logic [87:0] frag_data,
  output logic [21:0] frag_flags,
  output logic [4:0]  frag_length,
  output logic        frag_end,
  output logic        frag_overflow,
  output logic [7:0]  frag_dropped
);

  localparam logic [1:0] OP_VECTOR = 2'd0;
  localparam logic [1:0] OP_EMPTY = 2'd1;
  localparam logic [1:0] OP_ESCAPE = 2'd2;
  localparam logic [1:0] OP_NONE = 2'd3;

  logic clear;

  assign clear = rst | restart;

  // PIPELINE CONTROL
  logic s1_valid;
  logic s2_valid;
  logic s3_valid;
  logic s1_ready;
  logic s2_ready;
  logic s3_ready;
  logic s1_advance;
  logic s2_advance;
  logic issue;

  logic       current_valid;
  logic [7:0] current_remaining;
  logic       current_vmask_pending;
  logic [7:0] current_vmask;
  logic [3:0] current_first;
  logic       current_end;
  logic       current_overflow;
  logic [7:0] current_dropped;

  assign s3_ready = ~s3_valid | frag_ready;
  assign s2_ready = ~s2_valid | s3_ready;
  assign s1_ready = ~s1_valid | s2_ready;
  assign issue = s1_ready & (current_valid | desc_valid);
  assign s1_advance = s1_valid & s2_ready;
  assign s2_advance = s2_valid & s3_ready;

  // The head descriptor issues its first operation straight from the queue,
  // so a window follows the previous one without a bubble.
  assign desc_pop = issue & ~current_valid;

  // SEQUENCER
  logic [7:0]  current_lowest;
  logic [7:0]  current_rest;
  logic [7:0]  desc_lowest;
  logic [7:0]  desc_rest;
  logic [31:0] current_rotated;
  logic [31:0] desc_rotated;
  logic [15:0] current_slot;
  logic [15:0] desc_slot;
  logic        desc_escape;

  assign current_lowest = current_remaining & (~current_remaining + 8'd1);
  assign current_rest = current_remaining & ~current_lowest;
  assign desc_lowest = desc_vmask & (~desc_vmask + 8'd1);
  assign desc_rest = desc_vmask & ~desc_lowest;
  assign current_rotated = {24'd0, current_lowest} << current_first;
  assign desc_rotated = {24'd0, desc_lowest} << desc_first;
  assign current_slot = current_rotated[15:0] | current_rotated[31:16];
  assign desc_slot = desc_rotated[15:0] | desc_rotated[31:16];
  assign desc_escape = desc_drops != 16'd0;

  logic [1:0]  issue_op;
  logic [15:0] issue_slot;
  logic        issue_with_vmask;
  logic [15:0] issue_argument;
  logic        issue_end;
  logic        issue_overflow;
  logic [7:0]  issue_dropped;
  logic        next_valid;
  logic [7:0]  next_remaining;

  always_comb begin
    issue_op = OP_VECTOR;
    issue_slot = current_slot;
    issue_with_vmask = current_vmask_pending;
    issue_argument = {8'd0, current_vmask};
    issue_end = current_end & (current_rest == 8'd0);
    issue_overflow = current_overflow;
    issue_dropped = current_dropped;
    next_valid = current_rest != 8'd0;
    next_remaining = current_rest;
    if (current_valid) begin
      if (current_remaining == 8'd0) begin
        issue_op = OP_EMPTY;
        issue_with_vmask = 1'b1;
        issue_end = current_end;
      end
    end else begin
      issue_slot = desc_slot;
      issue_with_vmask = 1'b1;
      issue_argument = {8'd0, desc_vmask};
      issue_overflow = desc_overflow;
      issue_dropped = desc_dropped;
      if (desc_escape) begin
        issue_op = OP_ESCAPE;
        issue_argument = desc_drops;
        issue_end = ~desc_window;
        next_valid = desc_window;
        next_remaining = desc_vmask;
      end else if (!desc_window) begin
        issue_op = OP_NONE;
        issue_end = 1'b1;
        next_valid = 1'b0;
      end else if (desc_vmask != 8'd0) begin
        issue_end = desc_end & (desc_rest == 8'd0);
        next_valid = desc_rest != 8'd0;
        next_remaining = desc_rest;
      end else begin
        issue_op = OP_EMPTY;
        issue_end = desc_end;
        next_valid = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      current_valid <= 1'b0;
    end else if (issue) begin
      current_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      current_remaining <= next_remaining;
      current_vmask_pending <= ~current_valid & desc_escape;
    end
    if (desc_pop) begin
      current_vmask <= desc_vmask;
      current_first <= desc_first;
      current_end <= desc_end;
      current_overflow <= desc_overflow;
      current_dropped <= desc_dropped;
    end
  end

  // STAGE 1: OPERATION
  logic [1:0]  s1_op;
  logic [15:0] s1_slot;
  logic        s1_with_vmask;
  logic [15:0] s1_argument;
  logic        s1_end;
  logic        s1_overflow;
  logic [7:0]  s1_dropped;
  logic        s1_clock;

  fbc_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (s1_clock)
  );

  always_ff @(posedge s1_clock) begin
    s1_op <= issue_op;
    s1_slot <= issue_slot;
    s1_with_vmask <= issue_with_vmask;
    s1_argument <= issue_argument;
    s1_end <= issue_end;
    s1_overflow <= issue_overflow;
    s1_dropped <= issue_dropped;
  end

  // STAGE 2: RING READ AND QUAD COMPACTION
  // Failing groups are packed inside each quad of four groups here. A group
  // that does not fail reads as zero, so packing is an OR of selected groups.
  logic        s1_vector;
  logic [15:0] group_mask;
  logic [63:0] quad_packed;          // four packed quads
  logic [3:0][4:0] quad_count;

  assign s1_vector = s1_op == OP_VECTOR;
  assign ring_select = s1_slot;
  assign slot_release = {16{s1_advance & s1_vector}} & s1_slot;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_mask[g] = ring_data[4 * g +: 4] != 4'd0;
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_quad
    logic [15:0] quad_groups;
    logic [3:0]  quad_mask;
    logic [15:0] packed_quad;
    logic [2:0]  rank;

    assign quad_groups = ring_data[16 * q +: 16];
    assign quad_mask = group_mask[4 * q +: 4];

    always_comb begin
      packed_quad = 16'd0;
      rank = 3'd0;
      for (int j = 0; j < 4; j++) begin
        for (int k = 0; k < 4; k++) begin
          if (quad_mask[j] && rank == 3'(k)) begin
            packed_quad[4 * k +: 4] = packed_quad[4 * k +: 4] | quad_groups[4 * j +: 4];
          end
        end
        rank = rank + 3'(quad_mask[j]);
      end
    end

    assign quad_packed[16 * q +: 16] = packed_quad;
    assign quad_count[q] = 5'd1 << rank;
  end

  logic [1:0]  s2_op;
  logic        s2_with_vmask;
  logic [15:0] s2_argument;
  logic        s2_end;
  logic        s2_overflow;
  logic [7:0]  s2_dropped;
  logic [15:0] s2_group_mask;
  logic [63:0] s2_quad_packed;
  logic [3:0][4:0] s2_quad_count;     // one-hot
  logic        s2_clock;

  fbc_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_advance),
    .test_enable (scan_en),
    .gated_clk   (s2_clock)
  );

  always_ff @(posedge s2_clock) begin
    s2_op <= s1_op;
    s2_with_vmask <= s1_with_vmask;
    s2_argument <= s1_argument;
    s2_end <= s1_end;
    s2_overflow <= s1_overflow;
    s2_dropped <= s1_dropped;
    s2_group_mask <= group_mask;
    s2_quad_packed <= quad_packed;
    s2_quad_count <= quad_count;
  end

  // STAGE 3: FRAGMENT ASSEMBLY
  // Quad offsets are kept one-hot, so that each placement is a short AND-OR.
  logic [4:0]  offset1;
  logic [8:0]  offset2;
  logic [12:0] offset3;
  logic [63:0] packed_groups;
  logic [15:0] packed_flags;
  logic [3:0][3:0] quad_fill;
  logic [3:0][2:0] quad_binary;
  logic [4:0]  group_total;
  logic [87:0] assembled_data;
  logic [21:0] assembled_flags;
  logic [4:0]  assembled_length;

  always_comb begin
    offset1 = s2_quad_count[0];
    offset2 = 9'd0;
    offset3 = 13'd0;
    for (int a = 0; a < 5; a++) begin
      for (int b = 0; b < 5; b++) begin
        offset2[a + b] = offset2[a + b] | (offset1[a] & s2_quad_count[1][b]);
      end
    end
    for (int a = 0; a < 9; a++) begin
      for (int b = 0; b < 5; b++) begin
        offset3[a + b] = offset3[a + b] | (offset2[a] & s2_quad_count[2][b]);
      end
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_fill
    assign quad_fill[q][0] = ~s2_quad_count[q][0];
    assign quad_fill[q][1] = s2_quad_count[q][2] | s2_quad_count[q][3] | s2_quad_count[q][4];
    assign quad_fill[q][2] = s2_quad_count[q][3] | s2_quad_count[q][4];
    assign quad_fill[q][3] = s2_quad_count[q][4];
    assign quad_binary[q] = {s2_quad_count[q][4], s2_quad_count[q][3] | s2_quad_count[q][2],
                             s2_quad_count[q][3] | s2_quad_count[q][1]};
  end

  always_comb begin
    packed_groups = {48'd0, s2_quad_packed[15:0]};
    packed_flags = {12'd0, quad_fill[0]};
    for (int s = 0; s < 5; s++) begin
      if (offset1[s]) begin
        packed_groups = packed_groups | (64'(s2_quad_packed[31:16]) << (4 * s));
        packed_flags = packed_flags | (16'(quad_fill[1]) << s);
      end
    end
    for (int s = 0; s < 9; s++) begin
      if (offset2[s]) begin
        packed_groups = packed_groups | (64'(s2_quad_packed[47:32]) << (4 * s));
        packed_flags = packed_flags | (16'(quad_fill[2]) << s);
      end
    end
    for (int s = 0; s < 13; s++) begin
      if (offset3[s]) begin
        packed_groups = packed_groups | (64'(s2_quad_packed[63:48]) << (4 * s));
        packed_flags = packed_flags | (16'(quad_fill[3]) << s);
      end
    end
    group_total = 5'(quad_binary[0]) + 5'(quad_binary[1]) + 5'(quad_binary[2]) + 5'(quad_binary[3]);
  end

  always_comb begin
    assembled_data = 88'd0;
    assembled_flags = 22'd0;
    assembled_length = 5'd0;
    case (s2_op)
      OP_VECTOR: begin
        if (s2_with_vmask) begin
          assembled_data = {packed_groups, s2_group_mask, s2_argument[7:0]};
          assembled_flags = {packed_flags, 6'd0};
          assembled_length = group_total + 5'd6;
        end else begin
          assembled_data = {8'd0, packed_groups, s2_group_mask};
          assembled_flags = {2'd0, packed_flags, 4'd0};
          assembled_length = group_total + 5'd4;
        end
      end
      OP_EMPTY: begin
        assembled_data = {80'd0, s2_argument[7:0]};
        assembled_length = 5'd2;
      end
      OP_ESCAPE: begin
        assembled_data = {48'd0, s2_argument, 16'h0000, 8'h01};
        assembled_length = 5'd10;
      end
      default: begin
        assembled_length = 5'd0;
      end
    endcase
  end

  logic s3_clock;

  fbc_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_advance),
    .test_enable (scan_en),
    .gated_clk   (s3_clock)
  );

  always_ff @(posedge s3_clock) begin
    frag_data <= assembled_data;
    frag_flags <= assembled_flags;
    frag_length <= assembled_length;
    frag_end <= s2_end;
    frag_overflow <= s2_overflow;
    frag_dropped <= s2_dropped;
  end

  // VALID BITS
  always_ff @(posedge clk) begin
    if (clear) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s1_valid <= issue | (s1_valid & ~s2_ready);
      s2_valid <= s1_advance | (s2_valid & ~s3_ready);
      s3_valid <= s2_advance | (s3_valid & ~frag_ready);
    end
  end

  assign frag_valid = s3_valid;

endmodule
