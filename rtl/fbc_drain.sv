// Log drain in address order, with a trailer word after the last word of each closed pattern.
module fbc_drain (
  input  logic        clk,
  input  logic        rst,

  // write side
  input  logic [10:0] write_ptr,
  input  logic        close_valid,

  // directory head
  input  logic        head_valid,
  input  logic [31:0] head_entry,
  output logic        head_pop,

  // log read port
  output logic        rd_req,
  output logic [10:0] rd_addr,
  input  logic        rd_ready,
  input  logic        rd_accept,
  input  logic        rd_valid,
  input  logic [63:0] rd_data,

  // drain port
  output logic        drn_valid,
  output logic [63:0] drn_data,
  input  logic        drn_ready
);

  logic [9:0]  closed_count;          // closed patterns without a trailer
  logic        closed_any;
  logic        end_loaded;            // end_addr holds the head's end
  logic        end_known;             // at_end is valid for the head
  logic [10:0] end_addr;
  logic [10:0] rd_addr_p1;            // rd_addr + 1, kept as a flop
  logic        avail;                 // committed words beyond rd_addr
  logic        at_end;
  logic        busy;
  logic        trailer_issue;
  logic        trailer1;
  logic        trailer2;
  logic [27:0] number;                // number of the next trailer
  logic [27:0] trailer_number;
  logic [63:0] trailer_word;
  logic [2:0]  outstanding;           // issued and not yet taken on drn_*
  logic        room;
  logic        issue;
  logic        taken;
  logic        ret_valid;
  logic [63:0] ret_data;
  logic [63:0] fifo_data [2];
  logic [1:0]  fifo_count;
  logic        fifo_read;
  logic        fifo_write;
  logic        fifo_nonempty;
  logic        fifo_push;
  logic        fifo_pop;
  logic        in_valid;
  logic        in_ready;
  logic [63:0] in_data;
  logic        skid_valid;
  logic [63:0] skid_data;

  // READ DECISION
  // With no closed pattern waiting, the drain follows the write pointer one
  // cycle late, which is the pointer committed to the bank registers. Otherwise
  // it stops at the end address of the oldest closed pattern, known from its
  // directory entry, and sends the trailer there. Every term is a flop, and
  // the compares are made a cycle ahead for both possible read addresses. The
  // trailer is held while a read waits at the banks, so that both never
  // return in one cycle.
  assign rd_req = room & ~busy & avail & (~closed_any | (end_known & ~at_end));
  assign trailer_issue = room & ~busy & closed_any & end_known & at_end & rd_ready;
  assign issue = rd_accept | trailer_issue;
  assign taken = drn_valid & drn_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_addr <= 11'd0;
      rd_addr_p1 <= 11'd1;
      avail <= 1'b0;
      at_end <= 1'b0;
    end else if (rd_accept) begin
      rd_addr <= rd_addr_p1;
      rd_addr_p1 <= rd_addr_p1 + 11'd1;
      avail <= (rd_addr_p1 != write_ptr);
      at_end <= (rd_addr_p1 == end_addr);
    end else begin
      avail <= (rd_addr != write_ptr);
      at_end <= (rd_addr == end_addr);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      room <= 1'b1;
      busy <= 1'b0;
      outstanding <= 3'd0;
      trailer1 <= 1'b0;
      trailer2 <= 1'b0;
    end else begin
      busy <= trailer_issue | trailer1;
      case ({issue, taken})
        2'b10: begin
          outstanding <= outstanding + 3'd1;
          room <= (outstanding != 3'd3);
        end
        2'b01: begin
          outstanding <= outstanding - 3'd1;
          room <= 1'b1;
        end
        default: begin
          outstanding <= outstanding;
          room <= room;
        end
      endcase
      trailer1 <= trailer_issue;
      trailer2 <= trailer1;
    end
  end

  // CLOSED PATTERNS
  always_ff @(posedge clk) begin
    if (rst) begin
      closed_count <= 10'd0;
      closed_any <= 1'b0;
    end else begin
      case ({close_valid, trailer2})
        2'b10: begin
          closed_count <= closed_count + 10'd1;
          closed_any <= 1'b1;
        end
        2'b01: begin
          closed_count <= closed_count - 10'd1;
          closed_any <= (closed_count != 10'd1);
        end
        default: begin
          closed_count <= closed_count;
          closed_any <= closed_any;
        end
      endcase
    end
  end

  // The end address is loaded a cycle before it is used, so that at_end has
  // been compared against it.
  always_ff @(posedge clk) begin
    if (rst) begin
      end_loaded <= 1'b0;
      end_known <= 1'b0;
    end else if (trailer2) begin
      end_loaded <= 1'b0;
      end_known <= 1'b0;
    end else begin
      end_loaded <= head_valid;
      end_known <= end_loaded;
    end
  end

  always_ff @(posedge clk) begin
    if (head_valid && !end_loaded) begin
      end_addr <= head_entry[10:0] + head_entry[21:11];
    end
  end

  // TRAILER
  // The trailer travels two cycles behind its issue, in step with a read that
  // does not wait, and takes its fields from the directory head, which is
  // popped on its arrival.
  // Bit 31 of a stored entry marks the first pattern since arming and is sent
  // as 0.
  assign trailer_number = head_entry[31] ? 28'd0 : number;
  assign trailer_word = {2'b00, 2'b11, trailer_number, 1'b0, head_entry[30:0]};
  assign head_pop = trailer2;

  always_ff @(posedge clk) begin
    if (rst) begin
      number <= 28'd0;
    end else if (trailer2) begin
      number <= trailer_number + 28'd1;
    end
  end

  // RETURN QUEUE
  // Four words can be outstanding: two in this queue and two in the output
  // skid buffer. A returning word bypasses the empty queue.
  assign ret_valid = rd_valid | trailer2;
  assign ret_data = trailer2 ? trailer_word : rd_data;
  assign fifo_nonempty = (fifo_count != 2'd0);
  assign in_valid = fifo_nonempty | ret_valid;
  assign in_data = fifo_nonempty ? fifo_data[fifo_read] : ret_data;
  assign in_ready = ~skid_valid;
  assign fifo_pop = fifo_nonempty & in_ready;
  assign fifo_push = ret_valid & (fifo_nonempty | ~in_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_count <= 2'd0;
      fifo_read <= 1'b0;
      fifo_write <= 1'b0;
    end else begin
      if (fifo_push) begin
        fifo_write <= ~fifo_write;
      end
      if (fifo_pop) begin
        fifo_read <= ~fifo_read;
      end
      case ({fifo_push, fifo_pop})
        2'b10: fifo_count <= fifo_count + 2'd1;
        2'b01: fifo_count <= fifo_count - 2'd1;
        default: fifo_count <= fifo_count;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_data[fifo_write] <= ret_data;
    end
  end

  // OUTPUT SKID BUFFER
  always_ff @(posedge clk) begin
    if (rst) begin
      drn_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!drn_valid || drn_ready) begin
      drn_valid <= skid_valid | in_valid;
      skid_valid <= 1'b0;
    end else if (in_valid && in_ready) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if ((!drn_valid || drn_ready) && (skid_valid || in_valid)) begin
      drn_data <= skid_valid ? skid_data : in_data;
    end else if (in_valid && in_ready) begin
      skid_data <= in_data;
    end
  end

endmodule
