// Top of the fail-bit compressor with its four channel partitions and the merge, log, directory, drain and register units.
module fbc_top (
  // fail vectors
  input  logic [63:0] fv0_fail,
  input  logic        fv0_valid,
  input  logic        fv0_pstart,
  input  logic        fv0_pend,
  input  logic [63:0] fv1_fail,
  input  logic        fv1_valid,
  input  logic        fv1_pstart,
  input  logic        fv1_pend,
  input  logic [63:0] fv2_fail,
  input  logic        fv2_valid,
  input  logic        fv2_pstart,
  input  logic        fv2_pend,
  input  logic [63:0] fv3_fail,
  input  logic        fv3_valid,
  input  logic        fv3_pstart,
  input  logic        fv3_pend,

  // vector clocks and resets
  input  logic        clk_vec0,
  input  logic        clk_vec1,
  input  logic        clk_vec2,
  input  logic        clk_vec3,
  input  logic        rst_vec0_n,
  input  logic        rst_vec1_n,
  input  logic        rst_vec2_n,
  input  logic        rst_vec3_n,

  // drain port
  output logic [63:0] drn_data,
  output logic        drn_valid,
  input  logic        drn_ready,

  // register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // clocks, resets and test
  input  logic        clk_core,
  input  logic        clk_ctl,
  input  logic        scan_clk,
  input  logic        rst_core_n,
  input  logic        rst_ctl_n,
  input  logic        test_mode,
  input  logic        scan_en,
  // Chains 16 to 19 are stitched by the flow, so their inputs stay open here.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [19:0] scan_out
);

  logic             core_clk;
  logic             ctl_clk;
  logic             core_rst;
  logic             ctl_rst;

  // channel links
  logic [3:0][61:0] lw_word;
  logic [3:0][5:0]  lw_fails;
  logic [3:0]       lw_valid;
  logic [3:0]       lw_credit;

  // channel configuration
  logic [3:0]       cfg_req;
  logic             cfg_we;
  logic [6:0]       cfg_addr;
  logic [31:0]      cfg_wdata;
  logic [3:0]       cfg_ack;
  logic [3:0][31:0] cfg_rdata;

  // channel buffer heads
  logic [3:0]       head_valid;
  logic [3:0][61:0] head_word;
  logic [3:0][5:0]  head_fails;
  logic [3:0]       head_data;
  logic [3:0]       head_end;
  logic [3:0]       head_restart;
  logic [3:0]       pop;

  // log write and read
  logic             wr_a_valid;
  logic [63:0]      wr_a_data;
  logic             wr_b_valid;
  logic [63:0]      wr_b_data;
  logic [10:0]      wr_addr0;
  logic [10:0]      wr_addr1;
  logic [10:0]      write_ptr;
  logic             rd_req;
  logic [10:0]      rd_addr;
  logic             rd_ready;
  logic             rd_accept;
  logic             rd_valid;
  logic [63:0]      rd_data;
  logic [7:0]       bank_ce;
  logic [7:0]       bank_we;
  logic [7:0][7:0]  bank_addr;
  logic [7:0][63:0] bank_wdata;
  logic [7:0][63:0] bank_rdata;

  // directory
  logic             close_valid;
  logic [31:0]      close_entry;
  logic             fill_full;
  logic             dir_head_valid;
  logic [31:0]      dir_head_entry;
  logic             dir_head_pop;

  // core registers
  logic             core_req;
  logic             core_we;
  logic [3:0]       core_addr;
  logic [11:0]      core_wdata;
  logic             core_ack;
  logic [31:0]      core_rdata;

  // CLOCKS AND RESETS
  fbc_top_clkrst u_clkrst (
    .clk_core   (clk_core),
    .clk_ctl    (clk_ctl),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .rst_core_n (rst_core_n),
    .rst_ctl_n  (rst_ctl_n),
    .core_clk   (core_clk),
    .ctl_clk    (ctl_clk),
    .core_rst   (core_rst),
    .ctl_rst    (ctl_rst)
  );

  // CHANNEL PARTITIONS
  // Each partition takes clk_core and rst_core_n from the pins, ahead of the
  // top's own mux and synchronizer.
  fbc_channel u_channel0 (
    .clk_vec    (clk_vec0),
    .rst_vec_n  (rst_vec0_n),
    .fv_fail    (fv0_fail),
    .fv_valid   (fv0_valid),
    .fv_pstart  (fv0_pstart),
    .fv_pend    (fv0_pend),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0]),
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .lw_word    (lw_word[0]),
    .lw_fails   (lw_fails[0]),
    .lw_valid   (lw_valid[0]),
    .lw_credit  (lw_credit[0]),
    .cfg_req    (cfg_req[0]),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[0]),
    .cfg_rdata  (cfg_rdata[0]),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en)
  );
  fbc_channel u_channel1 (
    .clk_vec    (clk_vec1),
    .rst_vec_n  (rst_vec1_n),
    .fv_fail    (fv1_fail),
    .fv_valid   (fv1_valid),
    .fv_pstart  (fv1_pstart),
    .fv_pend    (fv1_pend),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4]),
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .lw_word    (lw_word[1]),
    .lw_fails   (lw_fails[1]),
    .lw_valid   (lw_valid[1]),
    .lw_credit  (lw_credit[1]),
    .cfg_req    (cfg_req[1]),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[1]),
    .cfg_rdata  (cfg_rdata[1]),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en)
  );
  fbc_channel u_channel2 (
    .clk_vec    (clk_vec2),
    .rst_vec_n  (rst_vec2_n),
    .fv_fail    (fv2_fail),
    .fv_valid   (fv2_valid),
    .fv_pstart  (fv2_pstart),
    .fv_pend    (fv2_pend),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8]),
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .lw_word    (lw_word[2]),
    .lw_fails   (lw_fails[2]),
    .lw_valid   (lw_valid[2]),
    .lw_credit  (lw_credit[2]),
    .cfg_req    (cfg_req[2]),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[2]),
    .cfg_rdata  (cfg_rdata[2]),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en)
  );
  fbc_channel u_channel3 (
    .clk_vec    (clk_vec3),
    .rst_vec_n  (rst_vec3_n),
    .fv_fail    (fv3_fail),
    .fv_valid   (fv3_valid),
    .fv_pstart  (fv3_pstart),
    .fv_pend    (fv3_pend),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12]),
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .lw_word    (lw_word[3]),
    .lw_fails   (lw_fails[3]),
    .lw_valid   (lw_valid[3]),
    .lw_credit  (lw_credit[3]),
    .cfg_req    (cfg_req[3]),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[3]),
    .cfg_rdata  (cfg_rdata[3]),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en)
  );
  assign scan_out[19:16] = 4'd0;

  // CHANNEL BUFFERS
  fbc_chbuf u_chbuf0 (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .lw_word      (lw_word[0]),
    .lw_fails     (lw_fails[0]),
    .lw_valid     (lw_valid[0]),
    .lw_credit    (lw_credit[0]),
    .pop          (pop[0]),
    .head_valid   (head_valid[0]),
    .head_word    (head_word[0]),
    .head_fails   (head_fails[0]),
    .head_data    (head_data[0]),
    .head_end     (head_end[0]),
    .head_restart (head_restart[0])
  );
  fbc_chbuf u_chbuf1 (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .lw_word      (lw_word[1]),
    .lw_fails     (lw_fails[1]),
    .lw_valid     (lw_valid[1]),
    .lw_credit    (lw_credit[1]),
    .pop          (pop[1]),
    .head_valid   (head_valid[1]),
    .head_word    (head_word[1]),
    .head_fails   (head_fails[1]),
    .head_data    (head_data[1]),
    .head_end     (head_end[1]),
    .head_restart (head_restart[1])
  );
  fbc_chbuf u_chbuf2 (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .lw_word      (lw_word[2]),
    .lw_fails     (lw_fails[2]),
    .lw_valid     (lw_valid[2]),
    .lw_credit    (lw_credit[2]),
    .pop          (pop[2]),
    .head_valid   (head_valid[2]),
    .head_word    (head_word[2]),
    .head_fails   (head_fails[2]),
    .head_data    (head_data[2]),
    .head_end     (head_end[2]),
    .head_restart (head_restart[2])
  );
  fbc_chbuf u_chbuf3 (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .lw_word      (lw_word[3]),
    .lw_fails     (lw_fails[3]),
    .lw_valid     (lw_valid[3]),
    .lw_credit    (lw_credit[3]),
    .pop          (pop[3]),
    .head_valid   (head_valid[3]),
    .head_word    (head_word[3]),
    .head_fails   (head_fails[3]),
    .head_data    (head_data[3]),
    .head_end     (head_end[3]),
    .head_restart (head_restart[3])
  );
  // MERGE
  fbc_merge u_merge (
    .clk          (core_clk),
    .rst          (core_rst),
    .head_valid   (head_valid),
    .head_word    (head_word),
    .head_fails   (head_fails),
    .head_data    (head_data),
    .head_end     (head_end),
    .head_restart (head_restart),
    .pop          (pop),
    .wr_a_valid   (wr_a_valid),
    .wr_a_data    (wr_a_data),
    .wr_b_valid   (wr_b_valid),
    .wr_b_data    (wr_b_data),
    .wr_addr0     (wr_addr0),
    .wr_addr1     (wr_addr1),
    .write_ptr    (write_ptr),
    .read_free    (rd_accept),
    .close_valid  (close_valid),
    .close_entry  (close_entry),
    .fill_full    (fill_full),
    .core_req     (core_req),
    .core_we      (core_we),
    .core_addr    (core_addr),
    .core_wdata   (core_wdata),
    .core_ack     (core_ack),
    .core_rdata   (core_rdata)
  );

  // LOG WRITE AND MEMORY
  fbc_logwrite u_logwrite (
    .clk        (core_clk),
    .rst        (core_rst),
    .wr_a_valid (wr_a_valid),
    .wr_a_data  (wr_a_data),
    .wr_b_valid (wr_b_valid),
    .wr_b_data  (wr_b_data),
    .wr_addr0   (wr_addr0),
    .wr_addr1   (wr_addr1),
    .rd_req     (rd_req),
    .rd_addr    (rd_addr),
    .rd_ready   (rd_ready),
    .rd_accept  (rd_accept),
    .rd_valid   (rd_valid),
    .rd_data    (rd_data),
    .bank_ce    (bank_ce),
    .bank_we    (bank_we),
    .bank_addr  (bank_addr),
    .bank_wdata (bank_wdata),
    .bank_rdata (bank_rdata)
  );

  fbc_logmem u_logmem (
    .clk        (core_clk),
    .bank_ce    (bank_ce),
    .bank_we    (bank_we),
    .bank_addr  (bank_addr),
    .bank_wdata (bank_wdata),
    .bank_rdata (bank_rdata)
  );

  // DIRECTORY
  fbc_directory u_directory (
    .clk         (core_clk),
    .rst         (core_rst),
    .close_valid (close_valid),
    .close_entry (close_entry),
    .fill_full   (fill_full),
    .head_valid  (dir_head_valid),
    .head_entry  (dir_head_entry),
    .head_pop    (dir_head_pop)
  );

  // DRAIN
  fbc_drain u_drain (
    .clk         (core_clk),
    .rst         (core_rst),
    .write_ptr   (write_ptr),
    .close_valid (close_valid),
    .head_valid  (dir_head_valid),
    .head_entry  (dir_head_entry),
    .head_pop    (dir_head_pop),
    .rd_req      (rd_req),
    .rd_addr     (rd_addr),
    .rd_ready    (rd_ready),
    .rd_accept   (rd_accept),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data),
    .drn_valid   (drn_valid),
    .drn_data    (drn_data),
    .drn_ready   (drn_ready)
  );

  // REGISTERS
  fbc_regs u_regs (
    .clk        (ctl_clk),
    .rst        (ctl_rst),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .core_req   (core_req),
    .core_we    (core_we),
    .core_addr  (core_addr),
    .core_wdata (core_wdata),
    .core_ack   (core_ack),
    .core_rdata (core_rdata),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata)
  );

endmodule
