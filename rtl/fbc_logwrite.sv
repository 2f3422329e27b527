// Bank registers of the log memory, shared by the two merge writes and the drain's reads.
module fbc_logwrite (
  input  logic            clk,
  input  logic            rst,

  // merge output stage
  input  logic            wr_a_valid,
  input  logic [63:0]     wr_a_data,
  input  logic            wr_b_valid,
  input  logic [63:0]     wr_b_data,
  input  logic [10:0]     wr_addr0,
  input  logic [10:0]     wr_addr1,

  // drain read port
  input  logic            rd_req,
  input  logic [10:0]     rd_addr,
  output logic            rd_ready,
  output logic            rd_accept,
  output logic            rd_valid,
  output logic [63:0]     rd_data,

  // banks
  output logic [7:0]      bank_ce,
  output logic [7:0]      bank_we,
  output logic [7:0][7:0] bank_addr,
  output logic [7:0][63:0] bank_wdata,
  input  logic [7:0][63:0] bank_rdata
);

  logic       slot0_valid;
  logic       slot1_valid;
  logic [7:0] slot0_sel;
  logic [7:0] slot1_sel;
  logic [7:0] take_a;
  logic [7:0] bank_write;
  logic [7:0] read_hit;
  logic       read_pending;           // read held for one cycle by a write
  logic [10:0] pending_addr;
  logic       read_now;
  logic [10:0] read_addr;
  logic       read_conflict;
  logic       read_go;
  logic       read_valid1;
  logic [2:0] read_bank1;
  logic       read_valid2;
  logic [2:0] read_bank2;

  // BANK STEERING
  // Slot 0 takes word A when it is valid, otherwise word B. Slot 1 is word B
  // behind a valid A. Addresses a and a+1 always fall in different banks.
  assign slot0_valid = wr_a_valid | wr_b_valid;
  assign slot1_valid = wr_a_valid & wr_b_valid;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      slot0_sel[k] = slot0_valid & (wr_addr0[2:0] == k[2:0]);
      slot1_sel[k] = slot1_valid & (wr_addr1[2:0] == k[2:0]);
      take_a[k] = slot0_sel[k] & wr_a_valid;
      bank_write[k] = slot0_sel[k] | slot1_sel[k];
      read_hit[k] = read_go & (read_addr[2:0] == k[2:0]);
    end
  end

  // READ PORT
  // A read that meets a write on its bank waits one cycle in read_pending. The
  // next write pair moves two banks on, so it never waits twice. The drain is
  // only held off while a read waits, which keeps the bank decode out of its
  // accept path.
  assign rd_ready = ~read_pending;
  assign rd_accept = rd_req & ~read_pending;
  assign read_now = rd_req | read_pending;
  assign read_addr = read_pending ? pending_addr : rd_addr;
  assign read_conflict = |(bank_write & (8'd1 << read_addr[2:0]));
  assign read_go = read_now & ~read_conflict;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_now & read_conflict;
    end
  end

  always_ff @(posedge clk) begin
    if (!read_pending) begin
      pending_addr <= rd_addr;
    end
  end

  // BANK REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ce <= 8'd0;
      bank_we <= 8'd0;
    end else begin
      bank_ce <= bank_write | read_hit;
      bank_we <= bank_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (bank_write[k]) begin
        bank_addr[k] <= slot0_sel[k] ? wr_addr0[10:3] : wr_addr1[10:3];
        bank_wdata[k] <= take_a[k] ? wr_a_data : wr_b_data;
      end else begin
        bank_addr[k] <= read_addr[10:3];
      end
    end
  end

  // READ RETURN
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid1 <= 1'b0;
      read_valid2 <= 1'b0;
    end else begin
      read_valid1 <= read_go;
      read_valid2 <= read_valid1;
    end
  end

  always_ff @(posedge clk) begin
    read_bank1 <= read_addr[2:0];
    read_bank2 <= read_bank1;
  end

  assign rd_valid = read_valid2;
  assign rd_data = bank_rdata[read_bank2];

endmodule
