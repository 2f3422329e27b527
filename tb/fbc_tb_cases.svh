    // MODEL CASES
    function logic [31:0] case_word(int pattern, int word);
      return case_pat[32 * pattern + word];
    endfunction

    // Holds one closed pattern to the model's expected entry and streams. Called from close_pattern, before the
    // channel streams are cleared.
    function void case_check(logic [63:0] trailer);
      logic [31:0] entry = trailer[31:0];
      logic [31:0] flags;
      int          number = rx_pattern;
      string       label;
      if (number >= int'(case_meta[3])) begin
        fail($sformatf("case %s: trailer %0d past the %0d patterns expected", case_name, number, case_meta[3]));
        return;
      end
      label = $sformatf("case %s pattern %0d", case_name, number);
      flags = case_word(number, 3);
      case_patterns_checked++;
      model_patterns++;
      if (((entry ^ case_word(number, 0)) & case_word(number, 1)) != 0)
        fail($sformatf("%s: directory entry %08h, model %08h under mask %08h", label, entry, case_word(number, 0),
                       case_word(number, 1)));
      if (trailer[59:32] != case_word(number, 2)[27:0])
        fail($sformatf("%s: pattern number %0d, model %0d", label, trailer[59:32], case_word(number, 2)));
      if (flags[1] && !entry[28])
        fail($sformatf("%s: the model is certain of a cap, the log shows none", label));
      if (flags[2] && entry[28])
        fail($sformatf("%s: capped, but the model is certain of no cap", label));
      if (flags[3] || rx_order_lost)
        return;
      for (int ch = 0; ch < 4; ch++) begin
        int bits = int'(case_word(number, 4 + ch));
        int first = int'(case_word(number, 8 + ch));
        int size = rx_bits[ch].size();
        pattern_c pat = (number < expected[ch].size()) ? expected[ch][number] : null;
        if (pat == null) begin
          fail($sformatf("%s channel %0d: the bench saw no such pattern", label, ch));
          continue;
        end
        if (pat.vectors.size() != int'(case_word(number, 24 + ch)))
          fail($sformatf("%s channel %0d: bench framed %0d vectors, model %0d", label, ch, pat.vectors.size(),
                         case_word(number, 24 + ch)));
        if (pat.fails != longint'(case_word(number, 20 + ch)))
          fail($sformatf("%s channel %0d: bench counted %0d fails, model %0d", label, ch, pat.fails,
                         case_word(number, 20 + ch)));
        if (!case_meta[8][ch] || entry[24 + ch])
          continue;

        // no overflow: the stream is the model's, whole, or a prefix of it under the cap
        if (size > bits || (size < bits && !entry[28])) begin
          fail($sformatf("%s channel %0d: %0d stream bits, model %0d", label, ch, size, bits));
          continue;
        end
        for (int b = 0; b < size; b++)
          if (rx_bits[ch][b] != case_str[CASE_LINES * ch + first + b / 60][b % 60]) begin
            fail($sformatf("%s channel %0d: stream bit %0d differs from the model", label, ch, b));
            break;
          end
        if (size == bits && !entry[28] && (rx_channel_words[ch] > int'(case_word(number, 28 + ch)[31:16]) ||
                                            rx_channel_words[ch] < int'(case_word(number, 28 + ch)[15:0])))
          fail($sformatf("%s channel %0d: %0d data words outside the model's %0d to %0d", label, ch,
                         rx_channel_words[ch], case_word(number, 28 + ch)[15:0], case_word(number, 28 + ch)[31:16]));
      end
    endfunction

    // Runs one case from tests/cases: its register writes, its vectors on every channel, then the counters and status.
    task run_case(input string name);
      string folder = {"tests/cases/", name, "/"};
      logic [31:0] data;
      int patterns;
      int checks;
      $display("CASE %s at %0.0f ns", name, $realtime);
      wait_quiet();
      $readmemh({folder, "meta.hex"}, case_meta);
      if (case_meta[0] != 32'h4642_0001) begin
        fail($sformatf("case %s: meta.hex format %08h", name, case_meta[0]));
        return;
      end
      $readmemh({folder, "regs.hex"}, case_regs);
      $readmemh({folder, "pat.hex"}, case_pat);
      $readmemh({folder, "cnt.hex"}, case_cnt);
      for (int ch = 0; ch < 4; ch++) begin
        $readmemh($sformatf("%svec%0d.hex", folder, ch), case_vec, CASE_LINES * ch);
        $readmemh($sformatf("%sstr%0d.hex", folder, ch), case_str, CASE_LINES * ch);
      end
      patterns = int'(case_meta[3]);
      checks = int'(case_meta[4]);

      // register writes, the last of them the arm
      for (int i = 0; i < int'(case_meta[2]); i++) begin
        logic [9:0] address = case_regs[i][41:32];
        logic [31:0] value = case_regs[i][31:0];
        if (address == A_CONTROL && value[0]) begin
          case_name = name;
          case_active = 1'b1;
          case_patterns_checked = 0;
          order_lost_allowed = checks[2];
          no_overflow = checks[0];
          arm_logging();
          continue;
        end
        if (address == A_CONTROL) begin
          disarm_logging();
          continue;
        end
        reg_write(address, value);
        if (address == A_CAP)
          set_cap_bookkeeping(int'(value[11:0]));
        else if (address == A_ENABLE)
          set_enable_bookkeeping(value[3:0]);
        else if (address[9] && address[6:0] == C_MASK_LO)
          mask[address[8:7]][31:0] = value;
        else if (address[9] && address[6:0] == C_MASK_HI)
          mask[address[8:7]][63:32] = value;
        else if (address[9] && address[6:0] == C_CONTROL && value[1])
          for (int p = 0; p < 64; p++)
            pin_count[address[8:7]][p] = 0;
      end

      // vectors
      case (case_meta[5])
        1: drn_mode = READY_LOW;
        2: begin
          drn_mode = READY_RANDOM;
          drn_level = int'(case_meta[6]);
        end
        default: drn_mode = READY_ALWAYS;
      endcase
      for (int ch = 0; ch < 4; ch++)
        for (int line = 0; line < int'(case_meta[1]); line++) begin
          item_t item;
          logic [66:0] word = case_vec[CASE_LINES * ch + line];
          item.valid = word[66];
          item.pstart = word[65];
          item.pend = word[64];
          item.fail = word[63:0];
          drive_q[ch].push_back(item);
        end
      wait_drivers_idle();
      if (case_meta[5] == 1) begin
        wait_core_cycles(int'(case_meta[6]));
        drn_mode = READY_ALWAYS;
      end

      // trailers
      if (checks[2]) begin
        drn_mode = READY_ALWAYS;
        wait_quiet(80000.0);
        if (!rx_order_lost)
          fail($sformatf("case %s: no trailer shows order lost", name));
      end else begin
        wait_patterns(patterns, 80000.0);
        wait_quiet();
        if (rx_pattern != patterns)
          fail($sformatf("case %s: %0d trailers, model %0d", name, rx_pattern, patterns));
      end
      drn_mode = READY_ALWAYS;
      reg_check(A_PATTERNS, checks[2] ? 32'(rx_pattern) : case_meta[17], '1, "PATTERNS after the case");

      // counters and status
      // Every one of the bench's own counts is held to the model, and a sample of the counters is read: the busiest
      // pin of each channel and two more at random. A read costs about 60 ns of simulated time.
      for (int ch = 0; ch < 4; ch++) begin
        int busiest = 0;
        for (int p = 0; p < 64; p++) begin
          if (32'(pin_count[ch][p]) != {20'h0, case_cnt[64 * ch + p]})
            fail($sformatf("case %s: channel %0d pin %0d: bench counted %0d, model %0d", name, ch, p,
                           pin_count[ch][p], case_cnt[64 * ch + p]));
          if (case_cnt[64 * ch + p] > case_cnt[64 * ch + busiest])
            busiest = p;
        end
        for (int i = 0; i < 3; i++) begin
          int p = (i == 0) ? busiest : below(64);
          chan_read(ch, C_COUNTER + 7'(p), data);
          if (data != {20'h0, case_cnt[64 * ch + p]})
            fail($sformatf("case %s: channel %0d COUNTER[%0d] reads %0d, model %0d", name, ch, p, data,
                           case_cnt[64 * ch + p]));
        end
        chan_read(ch, C_STATUS, data);
        if (data[0] || !data[2])
          fail($sformatf("case %s: channel %0d STATUS %08h, expected running and no open pattern", name, ch, data));
        if (checks[0] && (data[3] || data[31:16] != 0))
          fail($sformatf("case %s: channel %0d STATUS %08h shows drops", name, ch, data));
        if (checks[1] && data[1])
          fail($sformatf("case %s: channel %0d STATUS %08h shows order lost", name, ch, data));
      end
      $display("case %s: %0d patterns held to the model", name, case_patterns_checked);
      case_active = 1'b0;
      no_overflow = 1'b0;
      if (checks[2]) begin
        disarm_logging();
        wait_quiet();
        order_lost_allowed = 1'b0;
      end
    endtask
