// Log memory of 2,048 words in eight 256 x 64 banks.
module fbc_logmem (
  input  logic             clk,
  input  logic [7:0]       bank_ce,
  input  logic [7:0]       bank_we,
  input  logic [7:0][7:0]  bank_addr,
  input  logic [7:0][63:0] bank_wdata,
  output logic [7:0][63:0] bank_rdata
);

  // BANKS
  for (genvar k = 0; k < 8; k++) begin : g_bank
    fbc_sram_256x64 u_bank (
      .clk   (clk),
      .ce    (bank_ce[k]),
      .we    (bank_we[k]),
      .addr  (bank_addr[k]),
      .wdata (bank_wdata[k]),
      .rdata (bank_rdata[k])
    );
  end

endmodule
