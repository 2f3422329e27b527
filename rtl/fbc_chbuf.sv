// Four-entry buffer for one channel's log word link, with the credit return flop.
module fbc_chbuf (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // link from the partition
  input  logic [61:0] lw_word,
  input  logic [5:0]  lw_fails,
  input  logic        lw_valid,
  output logic        lw_credit,

  // head toward the merge
  input  logic        pop,
  output logic        head_valid,
  output logic [61:0] head_word,
  output logic [5:0]  head_fails,
  output logic        head_data,      // kind 0, 1 or 2
  output logic        head_end,       // end marker
  output logic        head_restart    // restart marker
);

  logic        entry_clk;
  logic [61:0] entry_word [4];
  logic [5:0]  entry_fails [4];
  logic [3:0]  entry_data;
  logic [3:0]  entry_end;
  logic [3:0]  entry_restart;
  logic [3:0]  write_sel;             // one-hot write position
  logic [3:0]  read_sel;              // one-hot head position
  logic [2:0]  count;
  logic [3:0]  next_sel;              // entry behind the head
  logic [2:0]  next_class;
  logic [2:0]  in_class;
  logic        take_input;
  logic        take_next;
  logic        in_marker;
  logic        in_data;
  logic        in_end;
  logic        in_restart;

  // ENTRY STORAGE
  fbc_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (lw_valid),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  assign in_marker = lw_word[61] & lw_word[60];
  assign in_data = ~in_marker;
  assign in_end = in_marker & ~lw_word[59];
  assign in_restart = in_marker & lw_word[59];

  // Credits guarantee that the selected entry is free, so a write never checks
  // the occupancy.
  always_ff @(posedge entry_clk) begin
    for (int i = 0; i < 4; i++) begin
      if (write_sel[i]) begin
        entry_word[i] <= lw_word;
        entry_fails[i] <= lw_fails;
        entry_data[i] <= in_data;
        entry_end[i] <= in_end;
        entry_restart[i] <= in_restart;
      end
    end
  end

  // POINTERS AND OCCUPANCY
  always_ff @(posedge clk) begin
    if (rst) begin
      write_sel <= 4'b0001;
      read_sel <= 4'b0001;
      count <= 3'd0;
      head_valid <= 1'b0;
    end else begin
      if (lw_valid) begin
        write_sel <= {write_sel[2:0], write_sel[3]};
      end
      if (pop) begin
        read_sel <= {read_sel[2:0], read_sel[3]};
      end
      case ({lw_valid, pop})
        2'b10: begin
          count <= count + 3'd1;
          head_valid <= 1'b1;
        end
        2'b01: begin
          count <= count - 3'd1;
          head_valid <= (count != 3'd1);
        end
        default: begin
          count <= count;
          head_valid <= head_valid;
        end
      endcase
    end
  end

  // HEAD SELECT
  always_comb begin
    head_word = '0;
    head_fails = '0;
    for (int i = 0; i < 4; i++) begin
      head_word = head_word | ({62{read_sel[i]}} & entry_word[i]);
      head_fails = head_fails | ({6{read_sel[i]}} & entry_fails[i]);
    end
  end

  // HEAD CLASS
  // The head's kind is kept in its own flops, so the merge's grant logic starts
  // from a flop and not from the entry mux with its wide select fanout.
  assign next_sel = {read_sel[2:0], read_sel[3]};
  assign in_class = {in_data, in_end, in_restart};
  assign take_input = lw_valid & ((count == 3'd0) | ((count == 3'd1) & pop));
  assign take_next = pop & (count >= 3'd2);

  always_comb begin
    next_class = 3'd0;
    for (int i = 0; i < 4; i++) begin
      next_class = next_class | ({3{next_sel[i]}} & {entry_data[i], entry_end[i], entry_restart[i]});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_data <= 1'b0;
      head_end <= 1'b0;
      head_restart <= 1'b0;
    end else if (take_input) begin
      {head_data, head_end, head_restart} <= in_class;
    end else if (take_next) begin
      {head_data, head_end, head_restart} <= next_class;
    end
  end

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    if (rst) begin
      lw_credit <= 1'b0;
    end else begin
      lw_credit <= pop;
    end
  end

endmodule
