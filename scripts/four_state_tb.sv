`timescale 1ns/1ps
module four_state_tb;

  logic [63:0] fv_fail [4];
  logic [3:0]  fv_valid = '0;
  logic [3:0]  fv_pstart = '0;
  logic [3:0]  fv_pend = '0;
  logic [3:0]  clk_vec = '0;
  logic [3:0]  rst_vec_n = '0;
  logic        clk_core = 1'b0;
  logic        clk_ctl = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_ctl_n = 1'b0;
  logic        drn_ready = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [9:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire  [63:0] drn_data;
  wire         drn_valid;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire  [19:0] scan_out;

  initial begin
    for (int channel = 0; channel < 4; channel++) begin
      fv_fail[channel] = '0;
    end
  end

  fbc_top dut (
    .fv0_fail   (fv_fail[0]),
    .fv0_valid  (fv_valid[0]),
    .fv0_pstart (fv_pstart[0]),
    .fv0_pend   (fv_pend[0]),
    .fv1_fail   (fv_fail[1]),
    .fv1_valid  (fv_valid[1]),
    .fv1_pstart (fv_pstart[1]),
    .fv1_pend   (fv_pend[1]),
    .fv2_fail   (fv_fail[2]),
    .fv2_valid  (fv_valid[2]),
    .fv2_pstart (fv_pstart[2]),
    .fv2_pend   (fv_pend[2]),
    .fv3_fail   (fv_fail[3]),
    .fv3_valid  (fv_valid[3]),
    .fv3_pstart (fv_pstart[3]),
    .fv3_pend   (fv_pend[3]),
    .clk_vec0   (clk_vec[0]),
    .clk_vec1   (clk_vec[1]),
    .clk_vec2   (clk_vec[2]),
    .clk_vec3   (clk_vec[3]),
    .rst_vec0_n (rst_vec_n[0]),
    .rst_vec1_n (rst_vec_n[1]),
    .rst_vec2_n (rst_vec_n[2]),
    .rst_vec3_n (rst_vec_n[3]),
    .drn_data   (drn_data),
    .drn_valid  (drn_valid),
    .drn_ready  (drn_ready),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .clk_core   (clk_core),
    .clk_ctl    (clk_ctl),
    .scan_clk   (1'b0),
    .rst_core_n (rst_core_n),
    .rst_ctl_n  (rst_ctl_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  // CONTROL SIGNALS
  // Counted as control: the valid, ready, request and acknowledge of every
  // port of fbc_top and fbc_channel, and each SRAM's enables. Not counted:
  // drn_data, reg_rdata, lw_word, lw_fails and cfg_rdata (data qualified by
  // a valid or acknowledge), cfg_we, cfg_addr and cfg_wdata (request fields
  // without reset, qualified by cfg_req), and scan_out, which carries the
  // last flop of a chain. An SRAM address is checked only while its
  // enable is high.
  localparam int CONTROLS = 2 + 4 * 4 + 2 * 10;
  localparam int SRAMS = 10;
  wire   [CONTROLS-1:0] control;
  string                control_name [CONTROLS];
  string                sram_name [SRAMS];
  wire   [SRAMS-1:0]    sram_ce;
  wire   [SRAMS-1:0]    sram_we;
  wire   [7:0]          sram_addr [SRAMS];

  assign control[0] = drn_valid;
  assign control[1] = reg_ack;
  assign control[2] = dut.u_channel0.lw_valid;
  assign control[3] = dut.u_channel0.cfg_ack;
  assign control[4] = dut.u_channel0.lw_credit;
  assign control[5] = dut.u_channel0.cfg_req;
  assign control[6] = dut.u_channel1.lw_valid;
  assign control[7] = dut.u_channel1.cfg_ack;
  assign control[8] = dut.u_channel1.lw_credit;
  assign control[9] = dut.u_channel1.cfg_req;
  assign control[10] = dut.u_channel2.lw_valid;
  assign control[11] = dut.u_channel2.cfg_ack;
  assign control[12] = dut.u_channel2.lw_credit;
  assign control[13] = dut.u_channel2.cfg_req;
  assign control[14] = dut.u_channel3.lw_valid;
  assign control[15] = dut.u_channel3.cfg_ack;
  assign control[16] = dut.u_channel3.lw_credit;
  assign control[17] = dut.u_channel3.cfg_req;

  // SRAM enables. The flattened netlist keeps the macros under escaped names.
`ifdef GATE_LEVEL
  assign sram_ce[0] = dut.\u_logmem/g_bank[0].u_bank/u_macro .ce_in;
  assign sram_we[0] = dut.\u_logmem/g_bank[0].u_bank/u_macro .we_in;
  assign sram_addr[0] = dut.\u_logmem/g_bank[0].u_bank/u_macro .addr_in;
  assign sram_ce[1] = dut.\u_logmem/g_bank[1].u_bank/u_macro .ce_in;
  assign sram_we[1] = dut.\u_logmem/g_bank[1].u_bank/u_macro .we_in;
  assign sram_addr[1] = dut.\u_logmem/g_bank[1].u_bank/u_macro .addr_in;
  assign sram_ce[2] = dut.\u_logmem/g_bank[2].u_bank/u_macro .ce_in;
  assign sram_we[2] = dut.\u_logmem/g_bank[2].u_bank/u_macro .we_in;
  assign sram_addr[2] = dut.\u_logmem/g_bank[2].u_bank/u_macro .addr_in;
  assign sram_ce[3] = dut.\u_logmem/g_bank[3].u_bank/u_macro .ce_in;
  assign sram_we[3] = dut.\u_logmem/g_bank[3].u_bank/u_macro .we_in;
  assign sram_addr[3] = dut.\u_logmem/g_bank[3].u_bank/u_macro .addr_in;
  assign sram_ce[4] = dut.\u_logmem/g_bank[4].u_bank/u_macro .ce_in;
  assign sram_we[4] = dut.\u_logmem/g_bank[4].u_bank/u_macro .we_in;
  assign sram_addr[4] = dut.\u_logmem/g_bank[4].u_bank/u_macro .addr_in;
  assign sram_ce[5] = dut.\u_logmem/g_bank[5].u_bank/u_macro .ce_in;
  assign sram_we[5] = dut.\u_logmem/g_bank[5].u_bank/u_macro .we_in;
  assign sram_addr[5] = dut.\u_logmem/g_bank[5].u_bank/u_macro .addr_in;
  assign sram_ce[6] = dut.\u_logmem/g_bank[6].u_bank/u_macro .ce_in;
  assign sram_we[6] = dut.\u_logmem/g_bank[6].u_bank/u_macro .we_in;
  assign sram_addr[6] = dut.\u_logmem/g_bank[6].u_bank/u_macro .addr_in;
  assign sram_ce[7] = dut.\u_logmem/g_bank[7].u_bank/u_macro .ce_in;
  assign sram_we[7] = dut.\u_logmem/g_bank[7].u_bank/u_macro .we_in;
  assign sram_addr[7] = dut.\u_logmem/g_bank[7].u_bank/u_macro .addr_in;
  assign sram_ce[8] = dut.\u_directory/g_page[0].u_page/u_macro .ce_in;
  assign sram_we[8] = dut.\u_directory/g_page[0].u_page/u_macro .we_in;
  assign sram_addr[8] = dut.\u_directory/g_page[0].u_page/u_macro .addr_in;
  assign sram_ce[9] = dut.\u_directory/g_page[1].u_page/u_macro .ce_in;
  assign sram_we[9] = dut.\u_directory/g_page[1].u_page/u_macro .we_in;
  assign sram_addr[9] = dut.\u_directory/g_page[1].u_page/u_macro .addr_in;
`else
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    assign sram_ce[bank] = dut.u_logmem.g_bank[bank].u_bank.u_macro.ce_in;
    assign sram_we[bank] = dut.u_logmem.g_bank[bank].u_bank.u_macro.we_in;
    assign sram_addr[bank] = dut.u_logmem.g_bank[bank].u_bank.u_macro.addr_in;
  end
  for (genvar page = 0; page < 2; page++) begin : g_page
    assign sram_ce[8 + page] = dut.u_directory.g_page[page].u_page.u_macro.ce_in;
    assign sram_we[8 + page] = dut.u_directory.g_page[page].u_page.u_macro.we_in;
    assign sram_addr[8 + page] = dut.u_directory.g_page[page].u_page.u_macro.addr_in;
  end
`endif

  for (genvar index = 0; index < SRAMS; index++) begin : g_sram
    assign control[18 + 2 * index] = sram_ce[index];
    assign control[19 + 2 * index] = sram_we[index];
  end

  initial begin
    control_name[0] = "drn_valid";
    control_name[1] = "reg_ack";
    for (int channel = 0; channel < 4; channel++) begin
      control_name[2 + 4 * channel] = $sformatf("u_channel%0d.lw_valid", channel);
      control_name[3 + 4 * channel] = $sformatf("u_channel%0d.cfg_ack", channel);
      control_name[4 + 4 * channel] = $sformatf("u_channel%0d.lw_credit", channel);
      control_name[5 + 4 * channel] = $sformatf("u_channel%0d.cfg_req", channel);
    end
    for (int bank = 0; bank < 8; bank++) begin
      sram_name[bank] = $sformatf("u_logmem bank %0d", bank);
    end
    for (int page = 0; page < 2; page++) begin
      sram_name[8 + page] = $sformatf("u_directory page %0d", page);
    end
    for (int index = 0; index < SRAMS; index++) begin
      control_name[18 + 2 * index] = {sram_name[index], " ce_in"};
      control_name[19 + 2 * index] = {sram_name[index], " we_in"};
    end
  end

  // CLOCKS
  // The four vector clocks run at one rate with unrelated phases.
  always #0.4 clk_core = ~clk_core;
  always #5.0 clk_ctl = ~clk_ctl;
  for (genvar channel = 0; channel < 4; channel++) begin : g_vec_clock
    initial begin
      #(0.11 + 0.25 * channel);
      forever #0.5 clk_vec[channel] = ~clk_vec[channel];
    end
  end

  // RESETS
  // Every reset is low from time 0 and is released at its minimum length.
  localparam real VEC_RESET = 16.0;
  localparam real CORE_RESET = 16.0;
  localparam real CTL_RESET = 40.0;
  initial begin
    #(VEC_RESET);
    rst_vec_n = '1;
  end
  initial begin
    #(CORE_RESET);
    rst_core_n = 1'b1;
  end
  initial begin
    #(CTL_RESET);
    rst_ctl_n = 1'b1;
  end

  // MONITOR
  // Samples fall between clock edges, after the flops have settled.
  localparam real CHECK_START = 100.0;
  logic                checking = 1'b0;
  logic [CONTROLS-1:0] after_reset;
  realtime             first_unknown [CONTROLS];
  int                  unknown_count [CONTROLS];
  realtime             sram_address_unknown [SRAMS];
  int                  sram_address_samples [SRAMS];
  int                  failures = 0;
  int                  samples = 0;

  initial begin
    for (int index = 0; index < CONTROLS; index++) begin
      first_unknown[index] = -1.0;
      unknown_count[index] = 0;
    end
    for (int index = 0; index < SRAMS; index++) begin
      sram_address_unknown[index] = -1.0;
      sram_address_samples[index] = 0;
    end
    #(CHECK_START);
    checking = 1'b1;
  end

  initial begin
    #0.05;
    forever begin
      #0.1;
      if (checking) begin
        if (samples == 0) begin
          after_reset = control;
        end
        samples++;
        for (int index = 0; index < CONTROLS; index++) begin
          if ($isunknown(control[index])) begin
            if (unknown_count[index] == 0) begin
              first_unknown[index] = $realtime;
            end
            unknown_count[index]++;
          end
        end
        for (int index = 0; index < SRAMS; index++) begin
          if (sram_ce[index] === 1'b1 && $isunknown(sram_addr[index])) begin
            if (sram_address_samples[index] == 0) begin
              sram_address_unknown[index] = $realtime;
            end
            sram_address_samples[index]++;
          end
        end
      end
    end
  end

  // MISS LINES
  // Names lose their spaces, dots and parentheses to make one word.
  string miss_log [$];

  function automatic string item_of(input string name);
    string item;
    byte   character;
    item = "";
    for (int index = 0; index < name.len(); index++) begin
      character = name[index];
      if (character == " " || character == ".") begin
        item = {item, "_"};
      end else if (character != "(" && character != ")") begin
        item = {item, name.substr(index, index)};
      end
    end
    return item;
  endfunction

  // REGISTER ACCESSES
  localparam int ACK_TIMEOUT = 100;      // clk_ctl cycles, five times an arm
  string access_log [$];
  logic  port_stuck = 1'b0;

  task automatic access(input logic write, input logic [9:0] address, input logic [31:0] data,
                        input logic [31:0] expected, input string name);
    logic [31:0] read_data;
    int          cycles;
    if (port_stuck) begin
      access_log.push_back($sformatf("%-28s skipped", name));
      return;
    end
    @(negedge clk_ctl);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    cycles = 0;
    while (reg_ack !== 1'b1 && cycles < ACK_TIMEOUT) begin
      @(negedge clk_ctl);
      cycles++;
    end
    read_data = reg_rdata;
    reg_req = 1'b0;
    if (reg_ack !== 1'b1) begin
      access_log.push_back($sformatf("FAIL  %s: no reg_ack within %0d clk_ctl cycles (reg_ack = %b)", name, ACK_TIMEOUT, reg_ack));
      miss_log.push_back($sformatf("MISS four_state access_%s 1 failures <=0", item_of(name)));
      failures++;
      port_stuck = 1'b1;
      return;
    end
    while (reg_ack !== 1'b0 && cycles < 2 * ACK_TIMEOUT) begin
      @(negedge clk_ctl);
      cycles++;
    end
    if (reg_ack !== 1'b0) begin
      access_log.push_back($sformatf("FAIL  %s: reg_ack stays %b after reg_req falls", name, reg_ack));
      miss_log.push_back($sformatf("MISS four_state access_%s 1 failures <=0", item_of(name)));
      failures++;
      port_stuck = 1'b1;
    end else if (!write && read_data !== expected) begin
      access_log.push_back($sformatf("FAIL  %s: read %h, expected %h", name, read_data, expected));
      miss_log.push_back($sformatf("MISS four_state access_%s 1 failures <=0", item_of(name)));
      failures++;
    end else begin
      access_log.push_back($sformatf("%-28s %s %h in %0d clk_ctl cycles", name, write ? "wrote" : "read ",
                                     write ? data : read_data, cycles));
    end
  endtask

  // SEQUENCE
  localparam int IDLE_CYCLES = 400;
  string  report_path;
  integer report;
  int     earliest;

  initial begin
    if (!$value$plusargs("report=%s", report_path)) begin
      $display("four_state_tb: no +report=<file> given");
      $finish;
    end
    #(CHECK_START);
    repeat (IDLE_CYCLES) @(posedge clk_core);

    access(1'b0, 10'h000, '0, 32'h4642_4301, "ID");
    access(1'b1, 10'h002, 32'h0000_0123, '0, "CAP");
    access(1'b0, 10'h002, '0, 32'h0000_0123, "CAP");
    access(1'b1, 10'h280, 32'h0000_F00F, '0, "channel 1 MASK_LO");
    access(1'b0, 10'h280, '0, 32'h0000_F00F, "channel 1 MASK_LO");
    access(1'b1, 10'h001, 32'h0000_0001, '0, "CONTROL (arm)");
    repeat (IDLE_CYCLES) @(posedge clk_core);
    access(1'b0, 10'h001, '0, 32'h0000_0001, "CONTROL");
    repeat (100) @(posedge clk_core);

    // REPORT
    report = $fopen(report_path, "w");
    $fdisplay(report, "resets low from 0 ns, released at %0.1f ns (rst_vec0_n to rst_vec3_n), %0.1f ns (rst_core_n), %0.1f ns (rst_ctl_n)",
              VEC_RESET, CORE_RESET, CTL_RESET);
    $fdisplay(report, "controls sampled every 100 ps from %0.1f ns to %0.1f ns", CHECK_START, $realtime);
    $fdisplay(report, "");
    $fdisplay(report, "%-28s %-12s %s", "signal", "after reset", "unknown");
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_count[index] == 0) begin
        $fdisplay(report, "%-28s %-12b never", control_name[index], after_reset[index]);
      end else begin
        $fdisplay(report, "%-28s %-12b %0d samples from %0.2f ns", control_name[index], after_reset[index],
                  unknown_count[index], first_unknown[index]);
      end
    end
    $fdisplay(report, "");
    foreach (access_log[index]) begin
      $fdisplay(report, "%s", access_log[index]);
    end
    $fdisplay(report, "");
    earliest = -1;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_count[index] > 0 && (earliest < 0 || first_unknown[index] < first_unknown[earliest])) begin
        earliest = index;
      end
    end
    if (earliest >= 0) begin
      $fdisplay(report, "first unknown: %s at %0.2f ns", control_name[earliest], first_unknown[earliest]);
    end
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_count[index] > 0) begin
        $fdisplay(report, "FAIL  %s is unknown from %0.2f ns (%0d samples)", control_name[index],
                  first_unknown[index], unknown_count[index]);
        miss_log.push_back($sformatf("MISS four_state %s %0d samples <=0", item_of(control_name[index]),
                                     unknown_count[index]));
        failures++;
      end
    end
    for (int index = 0; index < SRAMS; index++) begin
      if (sram_address_unknown[index] >= 0.0) begin
        $fdisplay(report, "FAIL  %s addr_in unknown while enabled at %0.2f ns", sram_name[index],
                  sram_address_unknown[index]);
        miss_log.push_back($sformatf("MISS four_state %s_addr_in %0d samples <=0", item_of(sram_name[index]),
                                     sram_address_samples[index]));
        failures++;
      end
    end
    foreach (miss_log[index]) begin
      $fdisplay(report, "%s", miss_log[index]);
    end
    $fdisplay(report, "four_state: %s, %0d controls, %0d failures", failures == 0 ? "PASS" : "FAIL", CONTROLS, failures);
    $fdisplay(report, "DONE four_state");
    $fclose(report);
    $finish;
  end

endmodule
