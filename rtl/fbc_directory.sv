// Ping-pong pattern directory on two 256 x 32 pages, filled at pattern close and read by the drain.
module fbc_directory (
  input  logic        clk,
  input  logic        rst,

  // merge
  input  logic        close_valid,
  input  logic [31:0] close_entry,
  output logic        fill_full,

  // drain
  output logic        head_valid,
  output logic [31:0] head_entry,
  input  logic        head_pop
);

  logic        fill_page;             // page that takes new entries
  logic [8:0]  fill_count;
  logic        fill_any;
  logic [7:0]  drain_index;           // next entry to read from the drain page
  logic [8:0]  drain_left;            // entries of the drain page not yet read
  logic        drain_empty;
  logic        drain_idle;
  logic        page_swap;
  logic        read_issue;
  logic        read_valid1;
  logic        read_valid2;
  logic [1:0]  page_ce;
  logic [1:0]  page_we;
  logic [7:0]  page_addr [2];
  logic [31:0] page_wdata [2];
  logic [31:0] page_rdata [2];

  // PAGE CONTROL
  // A close and a swap never share a cycle: the swap waits while an entry is
  // written. fill_full is a flop because it gates the merge's close.
  assign drain_idle = ~head_valid & ~read_valid1 & ~read_valid2;
  assign page_swap = drain_idle & drain_empty & fill_any & ~close_valid;
  assign read_issue = drain_idle & ~drain_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_page <= 1'b0;
      fill_count <= 9'd0;
      fill_any <= 1'b0;
      fill_full <= 1'b0;
      drain_index <= 8'd0;
      drain_left <= 9'd0;
      drain_empty <= 1'b1;
    end else if (page_swap) begin
      fill_page <= ~fill_page;
      fill_count <= 9'd0;
      fill_any <= 1'b0;
      fill_full <= 1'b0;
      drain_index <= 8'd0;
      drain_left <= fill_count;
      drain_empty <= 1'b0;
    end else begin
      if (close_valid) begin
        fill_count <= fill_count + 9'd1;
        fill_any <= 1'b1;
        fill_full <= (fill_count == 9'd255);
      end
      if (read_issue) begin
        drain_index <= drain_index + 8'd1;
        drain_left <= drain_left - 9'd1;
        drain_empty <= (drain_left == 9'd1);
      end
    end
  end

  // PAGE INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      page_ce <= 2'd0;
      page_we <= 2'd0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (fill_page == p[0]) begin
          page_ce[p] <= close_valid;
          page_we[p] <= close_valid;
        end else begin
          page_ce[p] <= read_issue;
          page_we[p] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (fill_page == p[0]) begin
        page_addr[p] <= fill_count[7:0];
        if (close_valid) begin
          page_wdata[p] <= close_entry;
        end
      end else begin
        page_addr[p] <= drain_index;
      end
    end
  end

  // PAGES
  for (genvar p = 0; p < 2; p++) begin : g_page
    fbc_sram_256x32 u_page (
      .clk   (clk),
      .ce    (page_ce[p]),
      .we    (page_we[p]),
      .addr  (page_addr[p]),
      .wdata (page_wdata[p]),
      .rdata (page_rdata[p])
    );
  end

  // HEAD ENTRY
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid1 <= 1'b0;
      read_valid2 <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      read_valid1 <= read_issue;
      read_valid2 <= read_valid1;
      if (read_valid2) begin
        head_valid <= 1'b1;
      end else if (head_pop) begin
        head_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid2) begin
      head_entry <= fill_page ? page_rdata[0] : page_rdata[1];
    end
  end

endmodule
