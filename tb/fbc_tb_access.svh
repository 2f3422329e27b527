    // REGISTER PORT
    // Host side of the 4-phase handshake. Inputs change 2 ns after the rising clk_ctl edge and reg_ack is sampled at
    // the falling edge. Between accesses the address and data lines carry noise, which the block must ignore. cut = the
    // access met an rst_ctl_n assertion and was given up.
    task reg_access(input bit write, input logic [9:0] address, input logic [31:0] data, output logic [31:0] rdata,
                    output bit cut);
      int waited = 0;
      bit acked = 1'b0;
      cut = 1'b0;
      rdata = '0;
      while (reg_busy)
        wait (!reg_busy);
      reg_busy = 1'b1;
      while (!rst_ctl_n && !test_mode)
        @(posedge clk_ctl);
      @(posedge clk_ctl);
      #2.0;
      reg_we = write;
      reg_addr = address;
      reg_wdata = data;
      reg_req = 1'b1;
      req_time = $realtime;
      reg_accesses++;

      // acknowledge
      while (!acked && !cut && waited < REG_TIMEOUT) begin
        @(negedge clk_ctl);
        waited++;
        if (!rst_ctl_n && !test_mode)
          cut = 1'b1;
        else if (reg_ack)
          acked = 1'b1;
      end
      if (acked) begin
        rdata = reg_rdata;
        ack_time = $realtime;
      end
      else if (!cut)
        fail($sformatf("register %03h: no acknowledge in %0d clk_ctl cycles", address, REG_TIMEOUT));
      @(posedge clk_ctl);
      #2.0;
      reg_req = 1'b0;

      // release
      waited = 0;
      while (acked && !cut && waited < REG_TIMEOUT) begin
        @(negedge clk_ctl);
        waited++;
        if (!rst_ctl_n && !test_mode)
          cut = 1'b1;
        else if (!reg_ack)
          break;
        else if (!write && reg_rdata != rdata)
          fail($sformatf("register %03h: reg_rdata changed from %08h to %08h while reg_ack was high", address, rdata,
                         reg_rdata));
      end
      if (acked && !cut && waited >= REG_TIMEOUT)
        fail($sformatf("register %03h: reg_ack stays high after reg_req fell", address));
      @(posedge clk_ctl);
      #2.0;
      reg_we = rand32() % 2;
      reg_addr = 10'(rand32());
      reg_wdata = rand32();
      reg_busy = 1'b0;
    endtask

    task reg_write(input logic [9:0] address, input logic [31:0] data);
      logic [31:0] unused;
      bit cut;
      reg_access(1'b1, address, data, unused, cut);
      if (cut)
        fail($sformatf("register %03h: write cut by rst_ctl_n", address));
    endtask

    task reg_read(input logic [9:0] address, output logic [31:0] data);
      bit cut;
      reg_access(1'b0, address, '0, data, cut);
      if (cut)
        fail($sformatf("register %03h: read cut by rst_ctl_n", address));
    endtask

    task reg_check(input logic [9:0] address, input logic [31:0] want, input logic [31:0] care = '1,
                             input string name = "");
      logic [31:0] data;
      reg_read(address, data);
      if ((data & care) != (want & care))
        fail($sformatf("register %03h %s reads %08h, expected %08h (bits %08h)", address, name, data, want, care));
    endtask

    task chan_write(input int ch, input logic [6:0] offset, input logic [31:0] data);
      reg_write(chan_addr(ch, offset), data);
    endtask

    task chan_read(input int ch, input logic [6:0] offset, output logic [31:0] data);
      reg_read(chan_addr(ch, offset), data);
    endtask

    // CONFIGURATION
    // Masks change only while the channel has no open pattern, so the vector the write lands on does not matter.
    task set_mask(input int ch, input logic [63:0] value);
      chan_write(ch, C_MASK_LO, value[31:0]);
      chan_write(ch, C_MASK_HI, value[63:32]);
      mask[ch] = value;
    endtask

    // CAP and ENABLE apply at the next pattern close, or at once while disarmed. Written while armed, they leave a
    // range of patterns that may close under either value: from the first pattern that can still be open when the write
    // lands to the first that cannot have started before its acknowledge.
    function void set_cap_bookkeeping(int value, int low = -1);
      cap_old = cap_new;
      cap_new = value;
      if (!log_live) begin
        cap_old = value;
      end else begin
        cap_low = (low < 0) ? rx_pattern + 1 : low;
        cap_high = min_completed() + 1;
      end
    endfunction

    // Patterns that close while the write is in flight may see either value.
    task set_cap(input int value);
      set_cap_bookkeeping(value);
      cap_high = 1 << 30;
      reg_write(A_CAP, 32'(value));
      if (log_live)
        cap_high = min_completed() + 1;
    endtask

    function int min_completed();
      int low = chan_completed[0];
      for (int n = 1; n < 4; n++)
        if (chan_completed[n] < low)
          low = chan_completed[n];
      return low;
    endfunction

    function void set_enable_bookkeeping(logic [3:0] value, int low = -1);
      if (enable_old != enable_new && !enable_switched && log_live)
        fail("bench: enable changed again before the last change took effect");
      enable_old = enable_new;
      enable_new = value;
      enable_switched = 1'b0;
      if (!log_live) begin
        enable_old = value;
      end else begin
        enable_low = (low < 0) ? rx_pattern + 1 : low;
        enable_high = min_completed() + 1;
      end
    endfunction

    task set_enable(input logic [3:0] value);
      set_enable_bookkeeping(value);
      enable_high = 1 << 30;
      reg_write(A_ENABLE, {28'h0, value});
      if (log_live)
        enable_high = min_completed() + 1;
      if (verbose)
        $display("ENABLE %b -> %b at %0.3f ns: patterns from %0d may, from %0d must, use it", enable_old, enable_new,
                 $realtime, enable_low, enable_high);
    endtask

    // EPOCHS
    // An epoch runs from an arm to the next reset, disarm or channel restart. Pattern numbers count from its start.
    function void start_epoch();
      epoch++;
      log_live = 1'b1;
      record_live = 4'hF;
      rx_allow = 1'b1;
      rx_pattern = 0;
      rx_reset_allowed = 1'b0;
      rx_reset_channels = '0;
      rx_order_lost = 1'b0;
      enable_old = enable_new;
      enable_switched = 1'b0;
      cap_old = cap_new;
      clear_rx_pattern();
      for (int n = 0; n < 4; n++) begin
        expected[n].delete();
        chan_started[n] = 0;
        chan_completed[n] = 0;
        chan_open[n] = 1'b0;
        open_pattern[n] = null;
        dropped_windows[n] = 0;
        drop_count_exact[n] = 1'b1;
      end
    endfunction

    // A reset-closed pattern may follow; further words may not.
    function void end_epoch_by(int ch);
      if (ch >= 0)
        record_live[ch] = 1'b0;
      else
        record_live = '0;
      if (log_live || rx_reset_allowed) begin
        log_live = 1'b0;
        rx_reset_allowed = 1'b1;
        if (ch >= 0)
          rx_reset_channels[ch] = 1'b1;
      end
    endfunction

    function void end_epoch_core();
      log_live = 1'b0;
      record_live = '0;
      rx_allow = 1'b0;
      rx_reset_allowed = 1'b0;
      rx_reset_channels = '0;
      rx_addr = '0;
      rx_addr_known = 1'b1;
      clear_rx_pattern();
      cap_old = 4095;
      cap_new = 4095;
      enable_old = 4'hF;
      enable_new = 4'hF;
      enable_switched = 1'b0;
    endfunction

    // Before a new arm: a live epoch must have closed every pattern that all channels ended.
    function void finish_epoch();
      if (rx_words != 0)
        fail($sformatf("pattern %0d: %0d words drained with no trailer", rx_pattern, rx_words));
      if (log_live && !rx_order_lost && rx_pattern != min_completed())
        fail($sformatf("epoch %0d: %0d patterns closed, %0d ended on every channel", epoch, rx_pattern,
                       min_completed()));
      clear_rx_pattern();
    endfunction

    task arm_logging();
      logic [31:0] data;
      int tries = 0;
      finish_epoch();
      reg_write(A_CONTROL, 32'h1);
      start_epoch();
      do begin
        reg_read(A_CONTROL, data);
        tries++;
      end while (data[1:0] != 2'b01 && tries < 20);
      if (data[1:0] != 2'b01)
        fail($sformatf("CONTROL reads %08h after arming, expected armed", data));
    endtask

    task disarm_logging();
      logic [3:0] recording = record_live;

      // The close may come before the acknowledge, and patterns may still be merged until it.
      end_epoch_by(-1);
      record_live = recording;
      reg_write(A_CONTROL, 32'h0);
      record_live = '0;
      reg_check(A_CONTROL, 32'h0, 32'h3, "after disarm");
    endtask

    task wait_disarmed(input int tries = 40);
      logic [31:0] data;
      do begin
        reg_read(A_CONTROL, data);
        tries--;
      end while (data[1:0] != 2'b00 && tries > 0);
      if (data[1:0] != 2'b00)
        fail($sformatf("CONTROL reads %08h, expected disarmed", data));
    endtask
