    // RESETS
    function bit vec_reset_level(int ch);
      case (ch)
        0: return rst_vec0_n;
        1: return rst_vec1_n;
        2: return rst_vec2_n;
        default: return rst_vec3_n;
      endcase
    endfunction

    function void set_vec_reset(int ch, bit level);
      case (ch)
        0: rst_vec0_n = level;
        1: rst_vec1_n = level;
        2: rst_vec2_n = level;
        default: rst_vec3_n = level;
      endcase
    endfunction

    task vec_reset(input int ch, input real length_ns = VEC_RESET_NS);
      set_vec_reset(ch, 1'b0);
      end_epoch_by(ch);
      #(length_ns);
      set_vec_reset(ch, 1'b1);
    endtask

    task core_reset(input real length_ns = CORE_RESET_NS);
      rst_core_n = 1'b0;
      end_epoch_core();
      #(length_ns);
      drained_words = 0;
      rst_core_n = 1'b1;
      core_release_time = $realtime;
    endtask

    task ctl_reset(input real length_ns = CTL_RESET_NS);
      rst_ctl_n = 1'b0;
      #(length_ns);
      rst_ctl_n = 1'b1;
    endtask

    // Every reset at its minimum length, each asserted within a few ns of the others.
    task all_resets(input bit spread = 1'b1);
      fork
        core_reset();
        ctl_reset();
        begin
          if (spread) #(0.001 * below(3000));
          vec_reset(0);
        end
        begin
          if (spread) #(0.001 * below(3000));
          vec_reset(1);
        end
        begin
          if (spread) #(0.001 * below(3000));
          vec_reset(2);
        end
        begin
          if (spread) #(0.001 * below(3000));
          vec_reset(3);
        end
      join
    endtask

    task wait_core_cycles(input int cycles);
      repeat (cycles) @(posedge clk_core);
    endtask

    task wait_vec_cycles(input int ch, input int cycles);
      case (ch)
        0: repeat (cycles) @(posedge clk_vec[0]);
        1: repeat (cycles) @(posedge clk_vec[1]);
        2: repeat (cycles) @(posedge clk_vec[2]);
        default: repeat (cycles) @(posedge clk_vec[3]);
      endcase
    endtask

    // Power-on: every reset is low from time 0 and released after its minimum length at its own phase.
    task power_on();
      fork
        begin
          #(CORE_RESET_NS + 0.137);
          rst_core_n = 1'b1;
          core_release_time = $realtime;
        end
        begin
          #(CTL_RESET_NS + 0.611);
          rst_ctl_n = 1'b1;
        end
        // A reset that is low from time 0 makes no falling edge, so the synchronizers assert at their first clock edge
        // and the outputs clear at the second. Outputs are judged from the second clk_ctl edge on.
        begin
          #18.0;
          started = 1'b1;
        end
        for (int n = 0; n < 4; n++) begin
          automatic int ch = n;
          fork
            begin
              #(VEC_RESET_NS + 0.291 * ch + 0.050);
              set_vec_reset(ch, 1'b1);
            end
          join_none
        end
      join
      wait fork;
      #200;
    endtask

    // QUIET POINTS
    // Waits until the drivers are idle, every pattern of a live epoch has its trailer and the drain has been idle a
    // while.
    task wait_quiet(input real limit_ns = 40000.0);
      real deadline = $realtime + limit_ns;
      wait_drivers_idle();
      forever begin
        if ((!log_live || rx_order_lost || rx_pattern >= min_completed()) && !drn_valid &&
            $realtime - last_word_time > 80.0 && $realtime > deadline - limit_ns + 80.0)
          break;
        if ($realtime > deadline) begin
          fail($sformatf("log not drained after %0.0f ns: %0d of %0d patterns closed, drn_valid %0d, drn_ready %0d",
                         limit_ns, rx_pattern, min_completed(), drn_valid, drn_ready));
          break;
        end
        #20;
      end
    endtask

    // Snapshot and check the performance counters at a quiet point.
    task check_perf();
      logic [31:0] words;
      logic [31:0] cycles;
      real requested = $realtime;
      real acknowledged;
      reg_write(A_SNAPSHOT, 32'h1);
      acknowledged = $realtime;
      reg_read(A_PERF_WORDS, words);
      reg_read(A_PERF_CYCLES, cycles);
      if (longint'(words) != drained_words)
        fail($sformatf("PERF_WORDS %0d, but %0d log words were drained since rst_core_n", words, drained_words));
      if (real'(cycles) < (requested - core_release_time) / 0.8 - 8.0 ||
          real'(cycles) > (acknowledged - core_release_time) / 0.8 + 8.0)
        fail($sformatf("PERF_CYCLES %0d outside %0.0f to %0.0f clk_core cycles since rst_core_n", cycles,
                       (requested - core_release_time) / 0.8, (acknowledged - core_release_time) / 0.8));
    endtask

    // Every counter of one channel against the pins the bench drove.
    task check_counters(input int ch, input int stride = 1);
      logic [31:0] data;
      for (int p = below(stride); p < 64; p += stride) begin
        chan_read(ch, C_COUNTER + 7'(p), data);
        if (data != 32'(pin_count[ch][p]))
          fail($sformatf("channel %0d COUNTER[%0d] reads %0d, driven %0d", ch, p, data, pin_count[ch][p]));
      end
    endtask

    // Channel status at a quiet point: no open pattern, handshake done, and the dropped windows the log showed.
    task check_channel_status(input int ch, input bit order_lost = 1'b0);
      logic [31:0] data;
      chan_read(ch, C_STATUS, data);
      if (data[2:0] != {1'b1, order_lost, 1'b0} || data[15:4] != 0)
        fail($sformatf("channel %0d STATUS %08h: expected running, no open pattern, order lost %0d", ch, data,
                       order_lost));
      if (drop_count_exact[ch] && !order_lost) begin
        longint want = (dropped_windows[ch] > 65535) ? 65535 : dropped_windows[ch];
        if (longint'(data[31:16]) != want || data[3] != (want != 0))
          fail($sformatf("channel %0d STATUS %08h: log shows %0d dropped windows", ch, data, want));
      end
    endtask

    // WORKLOAD
    // Reset values of every register, read once after power-on.
    task phase_reset_values();
      $display("PHASE reset values at %0.0f ns", $realtime);
      reg_check(A_ID, ID_VALUE, '1, "ID");
      reg_check(A_CONTROL, 32'h0, '1, "CONTROL");
      reg_check(A_CAP, 32'hFFF, '1, "CAP");
      reg_check(A_ENABLE, 32'hF, '1, "ENABLE");
      reg_check(A_STATUS, 32'h0000_000F, '1, "STATUS");
      reg_check(A_PATTERNS, 32'h0, '1, "PATTERNS");
      reg_check(A_PERF_WORDS, 32'h0, '1, "PERF_WORDS");
      reg_check(A_PERF_CYCLES, 32'h0, '1, "PERF_CYCLES");
      for (int ch = 0; ch < 4; ch++) begin
        reg_check(chan_addr(ch, C_MASK_LO), 32'h0, '1, "MASK_LO");
        reg_check(chan_addr(ch, C_MASK_HI), 32'h0, '1, "MASK_HI");
        reg_check(chan_addr(ch, C_CONTROL), 32'h0, '1, "channel CONTROL");
        reg_check(chan_addr(ch, C_STATUS), 32'h0000_0004, '1, "channel STATUS");
        reg_check(chan_addr(ch, C_COUNTER + 7'(below(64))), 32'h0, '1, "COUNTER");
      end
    endtask

    // Each channel in turn sends one pattern while the rest of the block is idle, so its first word meets no
    // contention.
    task phase_latency();
      $display("PHASE latency at %0.0f ns", $realtime);
      latency_probe = 1'b1;
      for (int round = 0; round < 2; round++) begin
        for (int ch = 0; ch < 4; ch++) begin
          item_t item;
          item.valid = 1'b1;
          item.pstart = 1'b1;
          item.pend = (round == 1);
          item.fail = groups_vector(1 + below(4));
          drive_q[ch].push_back(item);
          if (round == 0) begin
            for (int i = 1; i < 8; i++) begin
              item.pstart = 1'b0;
              item.pend = (i == 7);
              item.fail = (i == 3) ? 64'h10 : 64'h0;
              drive_q[ch].push_back(item);
            end
          end
          wait_drivers_idle();
          #80;
        end
      end
      wait_quiet();
      latency_probe = 1'b0;
      $display("latency: worst first word %0.3f ns after its first vector, limit %0.3f ns", latency_worst_ns,
               latency_limit_ns);
    endtask

    // Sustained sparse traffic on every channel, one vector every cycle, patterns back to back.
    task phase_sparse(input int vectors);
      longint logged_before [4];
      longint taken_before [4];
      real rate;
      $display("PHASE sparse workload at %0.0f ns", $realtime);
      no_overflow = 1'b1;
      for (int ch = 0; ch < 4; ch++) begin
        logged_before[ch] = logged_vectors[ch];
        taken_before[ch] = taken_vectors[ch];
      end

      // No idle cycle is driven, so the vectors taken are the vector cycles spent.
      for (int i = 0; i < vectors / 200; i++)
        for (int ch = 0; ch < 4; ch++)
          add_pattern(ch, 140 + below(121), K_SPARSE);
      wait_quiet();
      sparse_rate = 1.0e9;
      for (int ch = 0; ch < 4; ch++) begin
        longint logged = logged_vectors[ch] - logged_before[ch];
        longint taken = taken_vectors[ch] - taken_before[ch];
        rate = real'(logged) / real'(taken);
        $display("sparse: channel %0d logged %0d of %0d vectors", ch, logged, taken);
        if (rate < sparse_rate)
          sparse_rate = rate;
      end
      no_overflow = 1'b0;
      $display("FIGURE sparse_vector_rate %0.4f", sparse_rate);
      if (sparse_rate < 1.0)
        fail($sformatf("sparse workload logged %0.4f vectors per vector cycle, below 1", sparse_rate));
    endtask

    // Dense pattern on every channel from an empty log. The rate comes from two snapshots about 512 clk_core cycles
    // apart, the first about 64 cycles after the first word is written.
    task phase_dense_rate(input int length);
      logic [31:0] words [2];
      logic [31:0] cycles [2];
      longint start_words = drained_total;
      real first_word;
      $display("PHASE dense workload at %0.0f ns", $realtime);
      wait_quiet();
      for (int ch = 0; ch < 4; ch++)
        add_pattern(ch, length, K_DENSE);
      while (drained_total == start_words)
        @(posedge clk_core);
      first_word = $realtime;
      wait_core_cycles(40);
      for (int i = 0; i < 2; i++) begin
        if (i == 1)
          while ($realtime < first_word + 40 * 0.8 + 512 * 0.8 - 12.0)
            @(posedge clk_ctl);
        reg_write(A_SNAPSHOT, 32'h1);
        reg_read(A_PERF_WORDS, words[i]);
        reg_read(A_PERF_CYCLES, cycles[i]);
      end
      dense_rate = real'(words[1] - words[0]) / real'(cycles[1] - cycles[0]);
      $display("dense: %0d words in %0d clk_core cycles, from cycle %0d", words[1] - words[0], cycles[1] - cycles[0],
               cycles[0]);
      $display("FIGURE dense_word_rate %0.4f", dense_rate);
      if (cycles[1] - cycles[0] < 400 || cycles[1] - cycles[0] > 640)
        fail($sformatf("dense: snapshots %0d clk_core cycles apart", cycles[1] - cycles[0]));
      if (words[1] - words[0] < 2 * (cycles[1] - cycles[0]))
        fail($sformatf("dense workload wrote %0.4f words per clk_core cycle, below 2", dense_rate));
      wait_quiet();
      check_shares(0.20);
    endtask

    // Round robin with one grant per channel and cycle gives every busy channel half a word per cycle, so four
    // channels that all offer more than that share the pattern's words about evenly.
    task check_shares(input real lowest);
      int total = 0;
      for (int ch = 0; ch < 4; ch++)
        total += closed_channel_words[ch];
      for (int ch = 0; ch < 4; ch++) begin
        real share = real'(closed_channel_words[ch]) / real'((total == 0) ? 1 : total);
        $display("merge share: channel %0d wrote %0d of %0d words (%0.3f)", ch, closed_channel_words[ch], total, share);
        if (share < lowest)
          fail($sformatf("channel %0d got %0d of %0d merged words, under a share of %0.2f", ch,
                         closed_channel_words[ch], total, lowest));
      end
    endtask

    // Flush timing. Windows with six failing vectors leave the packer two idle cycles, too few for a flush, so a
    // pattern of them has one flushed word, at its end. Windows with one failing vector leave seven, so each window is
    // flushed on its own word.
    task phase_flush_rule(input int windows);
      $display("PHASE flush after three idle cycles at %0.0f ns", $realtime);
      no_overflow = 1'b1;
      for (int busy = 1; busy <= 6; busy += 5) begin
        for (int ch = 0; ch < 4; ch++)
          for (int i = 0; i < 8 * windows; i++) begin
            item_t item;
            item.valid = 1'b1;
            item.pstart = (i == 0);
            item.pend = (i == 8 * windows - 1);
            item.fail = (i % 8 < busy) ? 64'h1 << (4 * below(16) + below(4)) : 64'h0;
            drive_q[ch].push_back(item);
          end
        wait_quiet();
        for (int ch = 0; ch < 4; ch++) begin
          int want = (busy == 1) ? windows : 1;
          if (closed_flush_words[ch] != want || busy == 1 && closed_channel_words[ch] != windows)
            fail($sformatf("channel %0d: %0d flushed words of %0d for %0d windows of %0d failing vectors, expected %0d",
                           ch, closed_flush_words[ch], closed_channel_words[ch], windows, busy, want));
        end
      end
      no_overflow = 1'b0;
    endtask

    // Round robin after single grants. Channel x sends a long dense pattern while the other three send one empty
    // vector and start their next pattern at once, whose words then wait in full channel buffers. The last grants of
    // the first pattern go to x alone, one a cycle, so the priority pointer stands at x+1 when it closes, and the first
    // cycle of the next pattern must grant x+1 and x+2. Their two words lie at the pattern's first two addresses, in
    // either order. The interface leaves the order between channels free, so this holds the merge to its own
    // arbitration rule (specification, Top).
    task phase_merge_order();
      $display("PHASE round robin after single grants at %0.0f ns", $realtime);
      no_overflow = 1'b1;
      for (int x = 0; x < 4; x++) begin
        int first = (x + 1) % 4;
        int second = (x + 2) % 4;
        wait_quiet();
        for (int ch = 0; ch < 4; ch++)
          add_pattern(ch, (ch == x) ? 160 : 1, (ch == x) ? K_DENSE : K_ZERO);
        for (int ch = 0; ch < 4; ch++)
          add_pattern(ch, 24, K_DENSE);
        wait_quiet();
        if (closed_order.size() < 2)
          fail($sformatf("round robin: %0d data words in the pattern after channel %0d's", closed_order.size(), x));
        else if (!(closed_order[0] == first && closed_order[1] == second ||
                   closed_order[0] == second && closed_order[1] == first))
          fail($sformatf("round robin: after single grants to channel %0d the next pattern starts with channels %0d and %0d, expected %0d and %0d",
                         x, closed_order[0], closed_order[1], first, second));
      end
      no_overflow = 1'b0;
    endtask

    // One channel failing in 9 of 16 groups on every vector while the others send one-vector patterns.
    task phase_single_channel(input int busy, input int length);
      $display("PHASE single busy channel %0d at %0.0f ns", busy, $realtime);
      no_overflow = 1'b1;
      for (int ch = 0; ch < 4; ch++)
        if (ch == busy)
          add_pattern(ch, length, K_GROUPS9);
        else
          add_pattern(ch, 1, K_ZERO);
      wait_quiet();
      no_overflow = 1'b0;
    endtask

    // Channel 0 sends patterns of 64 vectors back to back, the next starting in the cycle after the last one ended,
    // with every vector failing in exactly the given number of groups. The other channels send sparse patterns of the
    // same length. Up to 10 groups the channel must keep up, so no window drops, at a pattern end or inside one.
    task phase_back_to_back(input int groups, input int count);
      logic [31:0] data;
      $display("PHASE back-to-back patterns on channel 0 in %0d of 16 groups at %0.0f ns", groups, $realtime);
      wait_quiet();
      no_overflow = 1'b1;
      for (int i = 0; i < count; i++) begin
        for (int v = 0; v < 64; v++) begin
          item_t item;
          item.fail = groups_vector(groups);
          item.valid = 1'b1;
          item.pstart = (v == 0);
          item.pend = (v == 63);
          drive_q[0].push_back(item);
        end
        for (int ch = 1; ch < 4; ch++)
          add_pattern(ch, 64, K_SPARSE);
      end
      wait_quiet();
      no_overflow = 1'b0;
      for (int ch = 0; ch < 4; ch++) begin
        chan_read(ch, C_STATUS, data);
        if (data[31:16] != 0 || data[3])
          fail($sformatf("channel %0d STATUS %08h: %0d windows dropped, overflow_seen %0d", ch, data, data[31:16],
                         data[3]));
      end
    endtask

    // A stuck pin on every channel, pattern lengths 8k+1 to 8k+7.
    task phase_stuck_pin();
      $display("PHASE stuck pin at %0.0f ns", $realtime);
      no_overflow = 1'b1;
      for (int ch = 0; ch < 4; ch++) begin
        stuck_pin[ch] = below(64);
        for (int k = 0; k < 3; k++)
          for (int j = 1; j < 8; j++)
            add_pattern(ch, 8 * (k == 2 ? 9 : k) + j, K_STUCK);
      end
      wait_quiet();
      no_overflow = 1'b0;
    endtask

    // CAP
    // Waits until the log has closed a number of patterns of this epoch.
    task wait_patterns(input int count, input real limit_ns = 40000.0);
      real deadline = $realtime + limit_ns;
      while (rx_pattern < count && $realtime < deadline)
        #20;
      if (rx_pattern < count)
        fail($sformatf("only %0d of %0d patterns closed after %0.0f ns", rx_pattern, count, limit_ns));
    endtask

    function void add_pattern_parts(int ch, int first_kind, int first_length, int last_kind, int last_length);
      item_t item;
      for (int i = 0; i < first_length + last_length; i++) begin
        item.fail = make_vector(i < first_length ? first_kind : last_kind, ch);
        item.valid = 1'b1;
        item.pstart = (i == 0);
        item.pend = (i == first_length + last_length - 1);
        drive_q[ch].push_back(item);
      end
    endfunction

    task phase_cap();
      int caps [9] = '{0, 1, 2, 3, 5, 9, 17, 40, 100};
      $display("PHASE cap at %0.0f ns", $realtime);
      foreach (caps[i]) begin
        wait_quiet();
        set_cap(caps[i]);
        for (int ch = 0; ch < 4; ch++)
          for (int p = 0; p < 3; p++)
            add_pattern(ch, 8 + below(150), (p == 1) ? K_EVERY : K_RANDOM, 5, 1'b1);
        wait_quiet();
      end

      // a disabled channel's words count nowhere
      wait_quiet();
      disarm_logging();
      set_enable(4'b1101);
      set_cap(6);
      arm_logging();
      reg_check(A_STATUS, 32'h0000_001D, 32'h0000_003F, "STATUS with channel 1 disabled");
      add_patterns_all(4, 10, 120, K_EVERY);
      wait_quiet();
      disarm_logging();
      set_enable(4'hF);
      set_cap(4095);
      arm_logging();
    endtask

    // One dense pattern far past 4,096 words with the cap at its maximum: the log keeps draining inside the open
    // pattern, the pattern ends with 4,095 data words and the cap tag.
    task phase_long_dense(input int length);
      longint caps_before = caps_seen;
      $display("PHASE long dense pattern, cap 4095 at %0.0f ns", $realtime);
      wait_quiet();
      set_cap(4095);
      for (int ch = 0; ch < 4; ch++)
        add_pattern(ch, length, K_DENSE);
      wait_quiet(80000.0);
      if (caps_seen != caps_before + 1)
        fail($sformatf("long dense pattern of %0d vectors was not capped", length));
    endtask

    // OVERFLOW
    // Full-width bursts overrun the packer, so windows drop. The sparse fails after them must decode at their true
    // vectors, and patterns that end inside a burst or with an empty last window must close with their escapes.
    task phase_overflow();
      $display("PHASE overflow at %0.0f ns", $realtime);
      for (int ch = 0; ch < 4; ch++) begin
        add_pattern_parts(ch, K_FULL, 60 + below(120), K_SPARSE, 40 + below(80));
        add_pattern_parts(ch, K_FULL, 40 + below(40), K_EVERY, 30 + below(40));
        add_pattern_parts(ch, K_EVERY, 20 + below(40), K_FULL, 30 + below(40));
        add_pattern_parts(ch, K_FULL, 30 + below(40), K_RANDOM, 30 + below(40));
      end
      wait_quiet();
      for (int ch = 0; ch < 4; ch++)
        check_channel_status(ch);
    endtask

    // Patterns that end inside a burst, so their last windows drop, and patterns whose last window is empty.
    task phase_overflow_ends();
      $display("PHASE overflow at pattern ends at %0.0f ns", $realtime);
      for (int ch = 0; ch < 4; ch++) begin
        for (int j = 1; j < 8; j++)
          add_pattern(ch, 8 * (4 + below(6)) + j, K_FULL);
        for (int j = 1; j < 8; j++)
          add_pattern_parts(ch, K_FULL, 8 * (4 + below(6)), K_ZERO, j);
        add_pattern_parts(ch, K_FULL, 64, K_ZERO, 8);
      end
      wait_quiet();
      for (int ch = 0; ch < 4; ch++)
        check_channel_status(ch);
    endtask

    // Wholly dropped patterns behind a stalled FIFO. With drn_ready low the directory fills and the merge stops, so each
    // channel's FIFO, ring and descriptor queue fill. Patterns of two windows that fail on every vector then find their
    // ring slots held, so each queues an end-only entry until the queue is full, and every later end folds into the last
    // entry, more than 128 of them but under the 255 that would lose the order. Released, every pattern must close with
    // its words or with an empty stream under the channel's overflow flag.
    task phase_deep_folds(input int count);
      logic [31:0] data;
      int tries = 0;
      $display("PHASE folded pattern ends at %0.0f ns", $realtime);
      wait_quiet();
      drn_mode = READY_LOW;
      for (int ch = 0; ch < 4; ch++)
        for (int i = 0; i < 270; i++)
          add_pattern(ch, 1, K_SPARSE);
      wait_drivers_idle();
      do begin
        reg_read(A_STATUS, data);
        tries++;
      end while (!data[6] && tries < 100);
      if (!data[6])
        fail($sformatf("STATUS %08h: fill page not full after 270 patterns with drn_ready low", data));
      #200;
      for (int ch = 0; ch < 4; ch++)
        for (int i = 0; i < count; i++)
          add_pattern(ch, 16, K_STUCK);
      wait_drivers_idle();
      for (int ch = 0; ch < 4; ch++) begin
        chan_read(ch, C_STATUS, data);
        if (data[1] || !data[3])
          fail($sformatf("channel %0d STATUS %08h after %0d patterns held back: overflow without order lost expected",
                         ch, data, count));
      end
      drn_mode = READY_ALWAYS;
      wait_quiet(60000.0);
      for (int ch = 0; ch < 4; ch++)
        check_channel_status(ch);
    endtask

    // drn_ready held low while many short patterns pass, past both directory pages; then every trailer must be right.
    task phase_ready_low(input int count);
      logic [31:0] data;
      $display("PHASE drn_ready low across %0d patterns at %0.0f ns", count, $realtime);
      drn_mode = READY_LOW;
      for (int ch = 0; ch < 4; ch++)
        for (int i = 0; i < count; i++)
          add_pattern(ch, 1 + below(4), (i % 3 == 0) ? K_ZERO : K_RANDOM);
      wait_drivers_idle();
      #3000;
      if (count > 260) begin
        reg_read(A_STATUS, data);
        if (!data[6])
          fail($sformatf("STATUS %08h: fill page not full after %0d patterns with drn_ready low", data, count));
      end
      drn_mode = READY_ALWAYS;
      wait_quiet();
      reg_check(A_STATUS, 32'h0, 32'h0000_0040, "fill page full after draining");
    endtask

    // Far more patterns than the channels can hold while drn_ready is low. Once the directory is full and the merge
    // stalls, every further pattern end folds into one queue entry, which saturates: every channel loses pattern order,
    // says so in its status and in the directory, and a new arm clears it.
    task phase_order_lost(input int count);
      logic [31:0] data;
      int tries = 0;
      $display("PHASE order lost at %0.0f ns", $realtime);
      order_lost_allowed = 1'b1;
      drn_mode = READY_LOW;
      for (int ch = 0; ch < 4; ch++)
        for (int i = 0; i < 300; i++)
          add_pattern(ch, 1, K_SPARSE);
      wait_drivers_idle();
      do begin
        reg_read(A_STATUS, data);
        tries++;
      end while (!data[6] && tries < 100);
      if (!data[6])
        fail($sformatf("STATUS %08h: fill page not full after 300 patterns with drn_ready low", data));
      #500;
      for (int ch = 0; ch < 4; ch++)
        for (int i = 0; i < count; i++)
          add_pattern(ch, 1, K_SPARSE);
      wait_drivers_idle();
      for (int ch = 0; ch < 4; ch++) begin
        chan_read(ch, C_STATUS, data);
        if (!data[1] || !data[3])
          fail($sformatf("channel %0d STATUS %08h after %0d patterns held back: order lost and overflow expected",
                         ch, data, count + 300));
      end
      drn_mode = READY_ALWAYS;
      wait_quiet(60000.0);
      if (!rx_order_lost)
        fail("no trailer showed the order-lost flag");
      disarm_logging();
      wait_quiet();
      arm_logging();
      order_lost_allowed = 1'b0;
      for (int ch = 0; ch < 4; ch++)
        reg_check(chan_addr(ch, C_STATUS), 32'h0000_0004, 32'hFFFF_000F, "channel STATUS after re-arm");
      add_patterns_all(3, 1, 40, K_RANDOM);
      wait_quiet();
    endtask

    // REGISTERS
    task phase_registers();
      logic [31:0] value;
      logic [31:0] data;
      logic [9:0] address;
      $display("PHASE registers at %0.0f ns", $realtime);

      // read-write fields
      for (int i = 0; i < 2; i++) begin
        value = rand32();
        reg_write(A_CAP, value);
        reg_check(A_CAP, value & 32'hFFF, '1, "CAP");
      end
      set_cap(4095);
      for (int i = 0; i < 3; i++) begin
        value = rand32();
        set_enable(value[3:0]);
        reg_check(A_ENABLE, value & 32'hF, '1, "ENABLE");
        reg_check(A_STATUS, value & 32'hF, 32'hF, "STATUS enables while disarmed");
      end
      set_enable(4'hF);

      // read-only registers ignore writes
      reg_write(A_ID, rand32());
      reg_check(A_ID, ID_VALUE, '1, "ID after write");
      reg_read(A_PATTERNS, value);
      reg_write(A_PATTERNS, ~value);
      reg_check(A_PATTERNS, value, '1, "PATTERNS after write");
      reg_read(A_PERF_WORDS, value);
      reg_write(A_PERF_WORDS, ~value);
      reg_check(A_PERF_WORDS, value, '1, "PERF_WORDS after write");
      reg_read(A_PERF_CYCLES, value);
      reg_write(A_PERF_CYCLES, ~value);
      reg_check(A_PERF_CYCLES, value, '1, "PERF_CYCLES after write");
      reg_write(A_STATUS, rand32());
      reg_check(A_STATUS, 32'h0000_000F, '1, "STATUS after write");

      // reserved top addresses, and the aliases with reg_addr[8:7] set, read 0 and take no write
      for (int i = 0; i < 8; i++) begin
        case (i)
          0: address = 10'h009;
          1: address = 10'h07F;
          2: address = 10'h00A + 10'(below(117));
          3: address = 10'h082;                    // CAP
          4: address = 10'h103;                    // ENABLE
          5: address = 10'h181;                    // CONTROL: must not arm
          6: address = 10'h108;                    // SNAPSHOT
          default: address = 10'h080 + 10'(below(384));
        endcase
        reg_write(address, (i == 5) ? 32'h1 : rand32());
        reg_check(address, 32'h0, '1, "reserved");
      end
      reg_check(A_CAP, 32'hFFF, '1, "CAP after alias writes");
      reg_check(A_ENABLE, 32'hF, '1, "ENABLE after alias writes");
      reg_check(A_CONTROL, 32'h0, '1, "CONTROL after alias writes");
      reg_check(A_PERF_CYCLES, value, '1, "PERF_CYCLES after alias writes");

      // channel registers
      for (int ch = 0; ch < 4; ch++) begin
        for (int i = 0; i < 2; i++) begin
          logic [63:0] bits = rand64();
          set_mask(ch, bits);
          reg_check(chan_addr(ch, C_MASK_LO), bits[31:0], '1, "MASK_LO");
          reg_check(chan_addr(ch, C_MASK_HI), bits[63:32], '1, "MASK_HI");
        end
        reg_check(chan_addr(ch, C_CONTROL), 32'h0, '1, "channel CONTROL");
        for (int i = 0; i < 3; i++) begin
          logic [6:0] offset = (i == 0) ? 7'h04 : (i == 1) ? 7'h3F : 7'(5 + below(58));
          chan_write(ch, offset, rand32());
          reg_check(chan_addr(ch, offset), 32'h0, '1, "channel reserved");
        end
        chan_write(ch, C_COUNTER + 7'(below(64)), rand32());
        chan_write(ch, C_STATUS, rand32());
        reg_check(chan_addr(ch, C_STATUS), 32'h0000_0004, '1, "channel STATUS after write");
        set_mask(ch, (ch == 1) ? 64'h0 : rand64() & rand64() & rand64());
      end
    endtask

    // Counters against the driven pins, masks included, then CLEAR_COUNTERS and saturation.
    task phase_counters();
      $display("PHASE counters at %0.0f ns", $realtime);
      for (int ch = 0; ch < 4; ch++)
        for (int i = 0; i < 5; i++)
          add_pattern(ch, 10 + below(100), (i % 2) ? K_RANDOM : K_EVERY, 5, 1'b1);
      wait_quiet();
      for (int ch = 0; ch < 4; ch++)
        check_counters(ch, 8);

      // a write of COUNTER leaves it alone
      chan_write(2, C_COUNTER + 7'd17, 32'hFFF);
      check_counters(2, 16);

      // clear
      for (int ch = 0; ch < 4; ch++) begin
        chan_write(ch, C_CONTROL, 32'h2);
        for (int p = 0; p < 64; p++)
          pin_count[ch][p] = 0;
      end
      check_counters(0, 9);
      check_counters(3, 13);

      // Saturation on a stuck pin, and every other pin failing in about 5 of 8 vectors, so that each counter ends at
      // its own value; then all 256 counters are read.
      for (int ch = 0; ch < 4; ch++) begin
        set_mask(ch, 64'h0);
        stuck_pin[ch] = 16 * ch + below(16);
        add_pattern(ch, 4100, K_HEAVY);
      end
      wait_quiet(60000.0);
      for (int ch = 0; ch < 4; ch++) begin
        reg_check(chan_addr(ch, C_COUNTER + 7'(stuck_pin[ch])), 32'd4095, '1, "saturated COUNTER");
        check_counters(ch, 1);
      end
    endtask

    // Counter reads while the pin fails on every vector. The channel returns the count at the access and holds it, and
    // its acknowledge passes two clk_ctl synchronizer stages before reg_ack rises, so the value lies between the counts
    // at reg_req rising and 10 ns before that reg_ack edge. Before that, group clocks without a count: pin 4g+k fails
    // only in vector k of a three-vector pattern, so pin 4g+3 is clocked three times and never counts.
    task phase_counter_reads(input int length);
      logic [31:0] data;
      int reads = 0;
      $display("PHASE counter reads while counting at %0.0f ns", $realtime);
      wait_quiet();
      for (int ch = 0; ch < 4; ch++) begin
        set_mask(ch, 64'h0);
        chan_write(ch, C_CONTROL, 32'h2);
        for (int p = 0; p < 64; p++)
          pin_count[ch][p] = 0;
        for (int k = 0; k < 3; k++) begin
          item_t item;
          item.valid = 1'b1;
          item.pstart = (k == 0);
          item.pend = (k == 2);
          item.fail = {16{4'b0001 << k}};
          drive_q[ch].push_back(item);
        end
      end
      wait_quiet();
      check_counters(0, 1);
      for (int ch = 1; ch < 4; ch++)
        check_counters(ch, 4);

      // reads in flight
      count_log = 1'b1;
      for (int ch = 0; ch < 4; ch++) begin
        stuck_pin[ch] = below(64);
        count_times[ch].delete();
        count_values[ch].delete();
        add_pattern(ch, length, K_STUCK);
      end
      #200;
      while (!drivers_idle()) begin
        int ch = reads % 4;
        int low;
        int high;
        chan_read(ch, C_COUNTER + 7'(stuck_pin[ch]), data);
        low = count_before(ch, req_time);
        high = count_before(ch, ack_time - 15.0);
        if (verbose)
          $display("counter read: channel %0d value %0d, bounds %0d to %0d", ch, data, low, high);
        if (int'(data) < low || int'(data) > high)
          fail($sformatf("channel %0d COUNTER[%0d] read %0d, expected %0d to %0d (counts at reg_req and 10 ns before reg_ack)",
                         ch, stuck_pin[ch], data, low, high));
        reads++;
      end
      count_log = 1'b0;
      $display("counter reads: %0d taken while counting", reads);
      wait_quiet();
      for (int ch = 0; ch < 4; ch++)
        reg_check(chan_addr(ch, C_COUNTER + 7'(stuck_pin[ch])), pin_count[ch][stuck_pin[ch]], '1, "COUNTER at rest");
    endtask

    // The stuck pin's count from vectors captured before a time.
    function int count_before(int ch, real time_ns);
      int value = (count_values[ch].size() == 0) ? 0 : count_values[ch][0] - 1;
      foreach (count_times[ch][i])
        if (count_times[ch][i] < time_ns)
          value = count_values[ch][i];
      return value;
    endfunction

    // RESTART through one channel's CONTROL while armed: the merge sees that channel's restart marker and disarms.
    task phase_channel_restart();
      $display("PHASE channel restart at %0.0f ns", $realtime);
      add_patterns_all(3, 10, 60, K_RANDOM);
      wait_quiet();
      end_epoch_by(1);
      chan_write(1, C_CONTROL, 32'h1);
      wait_disarmed();
      wait_quiet();
      for (int ch = 0; ch < 4; ch++)
        reg_check(chan_addr(ch, C_STATUS), 32'h0000_0004, 32'hFFFF_000F, "channel STATUS after restart");
      arm_logging();
      add_patterns_all(3, 10, 60, K_RANDOM);
      wait_quiet();
    endtask

    // Pattern starts on one channel during an arm. Its words reach the merge after its RESTART and before the sync
    // opens, so it never syncs: CONTROL reads arming after the acknowledge and keeps reading it, and nothing is logged.
    // A disarm then goes straight to disarmed.
    task phase_arm_unsynced(input int ch);
      $display("PHASE arm with pattern starts on channel %0d at %0.0f ns", ch, $realtime);
      wait_quiet();
      disarm_logging();
      wait_quiet();
      finish_epoch();
      rx_allow = 1'b0;
      for (int i = 0; i < 600; i++)
        add_pattern(ch, 1, K_STUCK);
      wait_vec_cycles(ch, 20);
      reg_write(A_CONTROL, 32'h1);
      reg_check(A_CONTROL, 32'h2, '1, "CONTROL after an arm met pattern starts");
      wait_drivers_idle();
      #300;
      reg_check(A_CONTROL, 32'h2, '1, "CONTROL with a channel that never synced");
      reg_check(A_STATUS, 32'h0000_002F, 32'h0000_007F, "STATUS with a channel that never synced");
      reg_write(A_CONTROL, 32'h0);
      reg_check(A_CONTROL, 32'h0, '1, "CONTROL after a disarm in arming");
      wait_quiet();
      arm_logging();
      add_patterns_all(3, 1, 40, K_RANDOM);
      wait_quiet();
      check_top_status();
    endtask

    // An arm written while armed, whose close waits for log room: drn_ready is low and a dense pattern has filled the
    // log memory. reg_ack waits for the close, which follows the release of drn_ready. Logging is then armed, and the
    // patterns after it are logged whole.
    task phase_arm_held(input int length);
      real release_time = 0.0;
      $display("PHASE arm while the close waits for log room at %0.0f ns", $realtime);
      wait_quiet();
      drn_mode = READY_LOW;
      for (int ch = 0; ch < 4; ch++)
        add_pattern(ch, length, K_DENSE);
      wait_drivers_idle();
      #500;
      end_epoch_by(-1);
      finish_epoch();
      fork
        reg_write(A_CONTROL, 32'h1);
        begin
          #1000;
          release_time = $realtime;
          drn_mode = READY_ALWAYS;
        end
      join
      if (ack_time < release_time)
        fail($sformatf("arm acknowledged at %0.3f ns, before drn_ready rose at %0.3f ns to make room for its close",
                       ack_time, release_time));
      wait_quiet();
      start_epoch();
      reg_check(A_CONTROL, 32'h1, '1, "CONTROL after an arm whose close waited");
      add_patterns_all(3, 1, 40, K_RANDOM);
      wait_quiet();
      check_top_status();
    endtask

    // Top STATUS and PATTERNS at a quiet point of a live epoch.
    task check_top_status();
      logic [31:0] data;
      reg_check(A_PATTERNS, 32'(rx_pattern), '1, "PATTERNS");
      reg_read(A_STATUS, data);
      if (data[31:16] != 16'(rx_pattern) || data[6:4] != 3'b001 || data[3:0] != enable_new || data[15:7] != 0)
        fail($sformatf("STATUS %08h after %0d patterns, enables %b", data, rx_pattern, enable_new));
    endtask

    // Arm states: the pattern-open status bit, SNAPSHOT reading 0, an arm written while armed, and a disarm in
    // mid-traffic, whose close carries the reset flag.
    task phase_arm_states();
      item_t item;
      logic [31:0] data;
      $display("PHASE arm states at %0.0f ns", $realtime);
      wait_quiet();
      check_top_status();
      reg_check(A_SNAPSHOT, 32'h0, '1, "SNAPSHOT");

      // pattern open
      item.valid = 1'b1;
      item.pstart = 1'b1;
      item.pend = 1'b0;
      item.fail = 64'h1;
      drive_q[0].push_back(item);
      wait_drivers_idle();
      reg_check(chan_addr(0, C_STATUS), 32'h0000_0005, 32'h0000_0007, "channel STATUS with a pattern open");
      item.pstart = 1'b0;
      item.pend = 1'b1;
      drive_q[0].push_back(item);
      for (int ch = 1; ch < 4; ch++)
        add_pattern(ch, 1, K_SPARSE);
      wait_quiet();
      reg_check(chan_addr(0, C_STATUS), 32'h0000_0004, 32'h0000_0007, "channel STATUS after the pattern end");
      check_top_status();

      // arm while armed
      arm_logging();
      check_top_status();
      add_patterns_all(2, 1, 30, K_RANDOM);
      wait_quiet();
      check_top_status();

      // disarm in mid-traffic
      add_patterns_all(10, 20, 80, K_RANDOM);
      wait_patterns(2);
      disarm_logging();
      reg_check(A_STATUS, 32'h0, 32'h0000_0030, "STATUS after disarm");
      wait_drivers_idle();
      wait_quiet();
      arm_logging();
      add_patterns_all(3, 1, 50, K_RANDOM);
      wait_quiet();
      check_top_status();
    endtask

    // ENABLE changed while patterns flow: each change takes effect at one pattern close, for whole patterns.
    task phase_enable_toggle();
      logic [3:0] values [4] = '{4'b1011, 4'b0110, 4'b1000, 4'b1111};
      $display("PHASE enable toggle at %0.0f ns", $realtime);
      add_patterns_all(64, 4, 50, K_RANDOM, 5, 1'b0, 12);
      foreach (values[i]) begin
        wait_patterns(rx_pattern + 6 + below(4));
        set_enable(values[i]);
        wait_patterns(enable_high + 1);
      end
      wait_quiet();
    endtask

    // Requests that meet a reset on the far side of their handshake complete once that reset ends.
    task phase_meeting();
      logic [31:0] data;
      logic [31:0] value = rand32();
      $display("PHASE register accesses meeting resets at %0.0f ns", $realtime);

      // channel write issued while its clk_vec domain is in reset
      fork
        vec_reset(2, 60.0);
        begin
          #5;
          chan_write(2, C_MASK_LO, value);
        end
      join
      reg_check(chan_addr(2, C_MASK_LO), value, '1, "MASK_LO written during rst_vec2_n");
      reg_check(chan_addr(2, C_MASK_HI), 32'h0, '1, "MASK_HI after rst_vec2_n");
      mask[2] = {32'h0, value};

      // top write issued while clk_core is in reset
      fork
        core_reset(60.0);
        begin
          #5;
          reg_write(A_CAP, 32'd77);
        end
      join
      cap_old = 77;
      cap_new = 77;
      reg_check(A_CAP, 32'd77, '1, "CAP written during rst_core_n");
      reg_check(A_ENABLE, 32'hF, '1, "ENABLE after rst_core_n");

      // arm while one channel is in reset: its RESTART waits for the reset to end
      wait_quiet();
      set_cap(4095);
      fork
        vec_reset(0, 300.0);
        begin
          #5;
          arm_logging();
        end
      join
      mask[0] = '0;
      add_patterns_all(4, 5, 60, K_RANDOM);
      wait_quiet();
    endtask

    // RESETS IN TRAFFIC
    function void add_random_traffic(int count, int max_length);
      for (int ch = 0; ch < 4; ch++)
        for (int i = 0; i < count; i++) begin
          int kind;
          case (below(8))
            0:       kind = K_ZERO;
            1, 2:    kind = K_SPARSE;
            3:       kind = K_EVERY;
            4:       kind = K_DENSE;
            default: kind = K_RANDOM;
          endcase
          add_pattern(ch, 1 + below(max_length), kind, below(3) * 5, chance(30));
          if (chance(40))
            add_idle(ch, below(30));
        end
    endfunction

    // The access in the first clk_ctl cycle after a reset of the channel's domain: channel STATUS must show a channel
    // fresh from reset.
    task check_channel_after_reset(input int ch);
      logic [31:0] data;
      chan_read(ch, C_STATUS, data);
      if (data[1] || data[3] || data[31:16] != 0)
        fail($sformatf("channel %0d STATUS %08h in the first access after rst_vec%0d_n", ch, data, ch));
      reg_check(chan_addr(ch, C_MASK_LO), 32'h0, '1, "MASK_LO after reset");
      reg_check(chan_addr(ch, C_MASK_HI), 32'h0, '1, "MASK_HI after reset");
    endtask

    // One clk_vec domain reset alone in mid-traffic, then a fresh arm.
    task phase_vec_reset_alone(input int ch);
      $display("PHASE rst_vec%0d_n alone at %0.0f ns", ch, $realtime);
      for (int n = 0; n < 4; n++)
        set_mask(n, (n == ch) ? rand64() & rand64() : mask[n]);
      add_random_traffic(14, 150);
      #(200 + below(1200));
      vec_reset(ch);
      check_channel_after_reset(ch);
      wait_drivers_idle();
      wait_disarmed();
      wait_quiet();
      check_counters(ch, 8);
      check_counters((ch + 1) % 4, 16);
      arm_logging();
      add_random_traffic(6, 100);
      wait_quiet();
    endtask

    // Vectors from the very first clk_vec edge after rst_vecN_n rises, each with a pattern start. The first two must be
    // ignored, the third cycle is kept idle, and the fourth opens the pattern, which the counters then show.
    task phase_vec_first_cycle(input int ch);
      item_t item;
      $display("PHASE vectors from the first cycle after rst_vec%0d_n at %0.0f ns", ch, $realtime);
      wait_quiet();
      set_vec_reset(ch, 1'b0);
      end_epoch_by(ch);
      #(VEC_RESET_NS);
      wait_vec_cycles(ch, 1);
      #0.300;
      drive_q[ch].delete();
      item.valid = 1'b1;
      item.pstart = 1'b1;
      item.fail = '1;
      for (int i = 0; i < 6; i++) begin
        item.pend = (i == 5);
        drive_q[ch].push_back(item);
      end
      wait_vec_cycles(ch, 1);
      #0.300;
      set_vec_reset(ch, 1'b1);
      wait_drivers_idle();
      wait_disarmed();
      wait_quiet();
      for (int p = 0; p < 64; p++)
        if (pin_count[ch][p] != 4)
          fail($sformatf("bench: pin %0d of channel %0d counted %0d after the first-cycle vectors", p, ch,
                         pin_count[ch][p]));
      check_counters(ch, 16);
      arm_logging();
    endtask

    // clk_core reset alone in mid-traffic, with one channel disabled before it. The reset brings the enables back to
    // 4'hF and no word from before it may reach the drain.
    task phase_core_reset_alone(input int disabled);
      logic [31:0] data;
      $display("PHASE rst_core_n alone, channel %0d disabled at %0.0f ns", disabled, $realtime);
      wait_quiet();
      if (disabled >= 0) begin
        disarm_logging();
        set_enable(4'hF & ~(4'h1 << disabled));
        arm_logging();
      end
      add_random_traffic(14, 150);
      #(200 + below(1200));
      core_reset();
      reg_check(A_CAP, 32'hFFF, '1, "CAP in the first access after rst_core_n");
      reg_check(A_ENABLE, 32'hF, '1, "ENABLE after rst_core_n");
      reg_check(A_CONTROL, 32'h0, '1, "CONTROL after rst_core_n");
      reg_check(A_STATUS, 32'h0000_000F, '1, "STATUS after rst_core_n");
      reg_check(A_PATTERNS, 32'h0, '1, "PATTERNS after rst_core_n");
      wait_drivers_idle();
      wait_quiet();
      check_perf();
      if (disabled >= 0)
        set_enable(4'hF & ~(4'h1 << disabled));
      arm_logging();
      add_random_traffic(6, 100);
      wait_quiet();
      if (disabled >= 0) begin
        disarm_logging();
        set_enable(4'hF);
        arm_logging();
      end
    endtask

    // clk_ctl reset alone in mid-traffic: logging stays armed and every pattern closes as usual.
    task phase_ctl_reset_alone();
      $display("PHASE rst_ctl_n alone at %0.0f ns", $realtime);
      add_random_traffic(10, 150);
      #(200 + below(1200));
      ctl_reset();
      reg_check(A_ID, ID_VALUE, '1, "ID in the first access after rst_ctl_n");
      reg_check(A_CONTROL, 32'h1, '1, "CONTROL after rst_ctl_n");
      reg_check(chan_addr(3, C_MASK_LO), mask[3][31:0], '1, "MASK_LO after rst_ctl_n");
      wait_quiet();
      if (!log_live)
        fail("bench: logging not live after rst_ctl_n");
    endtask

    // An arm written while rst_core_n is low, from the last cycles of traffic. The core request gets no acknowledge
    // until the reset ends, and the arm then runs on the state after the reset, while the restart markers of the
    // reset's own flush rounds are still on their way. reg_ack follows the release, CONTROL reads armed, and the
    // patterns after it are logged whole. The reset starts at a random clk_ctl phase and lasts 16 to 37 ns, so the old
    // markers meet different steps of the arm.
    task phase_arm_in_core_reset(input int trials);
      logic [31:0] data;
      $display("PHASE arm written during rst_core_n at %0.0f ns", $realtime);
      for (int trial = 0; trial < trials; trial++) begin
        real length = CORE_RESET_NS + 3.5 * trial + 0.001 * below(3000);
        real release_time;
        wait_quiet();
        if (trial % 2 == 0) begin
          add_random_traffic(2, 60);
          wait_drivers_idle();
        end
        @(posedge clk_ctl);
        #(0.100 + 0.001 * below(9800));
        release_time = $realtime + length;
        fork
          core_reset(length);
          begin
            #0.200;
            finish_epoch();
            reg_write(A_CONTROL, 32'h1);
          end
        join
        if (req_time > release_time)
          fail("bench: arm request raised after rst_core_n was released");
        if (ack_time < release_time)
          fail($sformatf("arm acknowledged at %0.3f ns while rst_core_n was low until %0.3f ns", ack_time,
                         release_time));
        start_epoch();
        reg_check(A_CONTROL, 32'h1, '1, "CONTROL after an arm written during rst_core_n");
        add_patterns_all(2, 1, 40, K_RANDOM);
        wait_quiet();
        check_top_status();
        reg_check(A_CONTROL, 32'h1, '1, "CONTROL after patterns that followed an arm written during rst_core_n");
      end
    endtask

    // Test mode with scan_en low, where scan_clk clocks every domain and the reset synchronizers hold their outputs
    // inactive. With every reset pin asserted, accesses must complete and no register may be cleared. Leaving test
    // mode with the pins still asserted then resets the block.
    task phase_test_mode();
      logic [31:0] value = rand32();
      logic [31:0] other = rand32();
      int cap = 1 + below(4000);
      int cap_later = 1 + below(4000);
      $display("PHASE test mode at %0.0f ns", $realtime);
      wait_quiet();
      if (log_live) begin
        disarm_logging();
        wait_quiet();
      end
      set_cap(cap);
      set_mask(0, {~value, value});
      drn_mode = READY_LOW;

      // enter test mode, then assert every reset
      scan_clk_on = 1'b1;
      #20;
      test_mode = 1'b1;
      #20;
      rst_core_n = 1'b0;
      rst_ctl_n = 1'b0;
      for (int n = 0; n < 4; n++) begin
        set_vec_reset(n, 1'b0);
        end_epoch_by(n);
      end
      end_epoch_core();
      #100;
      reg_check(A_CAP, 32'(cap), '1, "CAP in test mode with every reset asserted");
      reg_check(chan_addr(0, C_MASK_LO), value, '1, "MASK_LO in test mode with every reset asserted");
      reg_check(chan_addr(0, C_MASK_HI), ~value, '1, "MASK_HI in test mode with every reset asserted");
      reg_write(A_CAP, 32'(cap_later));
      chan_write(3, C_MASK_HI, other);
      reg_check(A_CAP, 32'(cap_later), '1, "CAP written in test mode");
      reg_check(chan_addr(3, C_MASK_HI), other, '1, "MASK_HI written in test mode");
      reg_check(A_ID, ID_VALUE, '1, "ID in test mode");

      // leave test mode with the resets still asserted
      test_mode = 1'b0;
      #20;
      scan_clk_on = 1'b0;
      #(CTL_RESET_NS);
      drained_words = 0;
      rst_core_n = 1'b1;
      core_release_time = $realtime;
      rst_ctl_n = 1'b1;
      for (int n = 0; n < 4; n++) begin
        set_vec_reset(n, 1'b1);
        mask[n] = '0;
      end
      reg_check(A_CAP, 32'hFFF, '1, "CAP after leaving test mode");
      reg_check(chan_addr(0, C_MASK_LO), 32'h0, '1, "MASK_LO after leaving test mode");
      reg_check(chan_addr(3, C_MASK_HI), 32'h0, '1, "MASK_HI after leaving test mode");
      drn_mode = READY_ALWAYS;
      wait_quiet();
      check_perf();
      arm_logging();
      add_random_traffic(3, 60);
      wait_quiet();
    endtask

    // rst_ctl_n in each clk_ctl cycle of a channel write and of a top write: the write lands or not, and the next
    // access, in the first cycle after the reset, completes.
    task phase_ctl_reset_sweep();
      logic [31:0] data;
      logic [31:0] old_value;
      logic [31:0] value;
      logic [31:0] unused;
      bit cut;
      $display("PHASE rst_ctl_n sweep at %0.0f ns", $realtime);
      for (int step = 0; step < 12; step++) begin
        bit top = step % 2;
        logic [9:0] address = top ? A_CAP : chan_addr(step % 4, C_MASK_HI);
        reg_read(address, old_value);
        value = top ? 32'(below(4096)) : rand32();
        fork
          reg_access(1'b1, address, value, unused, cut);
          begin
            @(posedge clk_ctl);
            repeat (step / 2) @(posedge clk_ctl);
            #(0.5 + 0.001 * below(9000));
            ctl_reset();
          end
        join
        reg_read(address, data);
        if (data != old_value && data != value)
          fail($sformatf("register %03h reads %08h after a write cut by rst_ctl_n, expected %08h or %08h", address,
                         data, old_value, value));
        if (!cut && data != value)
          fail($sformatf("register %03h reads %08h after a completed write of %08h", address, data, value));
        if (top)
          set_cap_bookkeeping(int'(data));
        else
          mask[step % 4][63:32] = data;
      end
      add_patterns_all(4, 5, 80, K_RANDOM);
      wait_quiet();
    endtask

    // Every reset at its minimum length at once, from random traffic, then a fresh arm.
    task phase_all_resets(input int rounds);
      for (int round = 0; round < rounds; round++) begin
        $display("PHASE all resets together, round %0d at %0.0f ns", round, $realtime);
        add_random_traffic(10, 120);
        #(100 + below(1500));
        all_resets(round % 2);
        reg_check(A_CONTROL, 32'h0, '1, "CONTROL in the first access after all resets");
        for (int ch = 0; ch < 4; ch++)
          mask[ch] = '0;
        wait_drivers_idle();
        wait_quiet();
        reg_check(A_CAP, 32'hFFF, '1, "CAP after all resets");
        check_counters(round % 4, 16);
        check_perf();
        arm_logging();
        add_random_traffic(5, 80);
        wait_quiet();
      end
    endtask

    // A reset at its minimum length in each cycle of a word's way from a channel to the drain. The pattern is cut or
    // completes, nothing stale follows, and the next arm logs cleanly.
    // which = -1 is rst_core_n, -2 every reset together, with rst_ctl_n as well.
    task phase_transfer_sweep(input int which, input int steps, input real first_ns, input real step_ns);
      string name = (which == -2) ? "every reset" : (which < 0) ? "rst_core_n" : $sformatf("rst_vec%0d_n", which);
      $display("PHASE %s across a word transfer at %0.0f ns", name, $realtime);
      for (int step = 0; step < steps; step++) begin
        real start;
        wait_quiet();
        for (int ch = 0; ch < 4; ch++)
          add_pattern(ch, 1 + below(3), K_EVERY);
        wait (expected[0].size() > rx_pattern && expected[1].size() > rx_pattern &&
              expected[2].size() > rx_pattern && expected[3].size() > rx_pattern);
        start = expected[(which < 0) ? 0 : which][rx_pattern].first_time;
        #(start + first_ns + step * step_ns - $realtime);
        if (which == -2) begin
          all_resets(1'b0);
          reg_check(A_CONTROL, 32'h0, '1, "CONTROL in the first access after every reset");
          for (int ch = 0; ch < 4; ch++)
            mask[ch] = '0;
        end else if (which < 0) begin
          core_reset();
        end else begin
          vec_reset(which);
        end
        wait_drivers_idle();
        if (which >= 0)
          wait_disarmed();
        wait_quiet();
        arm_logging();
        for (int ch = 0; ch < 4; ch++)
          add_pattern(ch, 1 + below(20), K_RANDOM);
        wait_quiet();
      end
    endtask

    // A reset at its minimum length starting in each cycle of a channel register write (clk_ctl to clk_vec and back,
    // one step per clk_vec cycle) and of a top register write (clk_ctl to clk_core and back, one step per clk_core
    // cycle). The write completes after the reset and acts on the state after it, so the register holds the new value,
    // unless the host had its acknowledge before the reset began, in which case the reset cleared it.
    task phase_handshake_sweep(input int channel_steps, input int core_steps);
      logic [31:0] data;
      logic [31:0] value;
      $display("PHASE resets across register handshakes at %0.0f ns", $realtime);
      wait_quiet();
      disarm_logging();
      for (int step = 0; step < channel_steps + core_steps; step++) begin
        bit top = (step >= channel_steps);
        real offset = top ? 0.8 * (step - channel_steps) : 1.0 * step;
        real reset_time;
        real start_time = $realtime;
        bit cleared;
        value = top ? 32'(1 + below(4094)) : rand32();
        fork
          if (top)
            reg_write(A_CAP, value);
          else
            chan_write(1, C_MASK_LO, value);
          begin
            wait (reg_req);
            #(offset + 0.001 * below(700));
            reset_time = $realtime;
            if (top)
              core_reset();
            else
              vec_reset(1);
          end
        join
        cleared = (ack_time > start_time && reset_time > ack_time);
        if (top) begin
          reg_read(A_CAP, data);
          if (data != value && data != 32'hFFF || cleared && data != 32'hFFF)
            fail($sformatf("CAP reads %08h after a write of %08h met rst_core_n %0.1f ns into it", data, value,
                           offset));
          set_cap_bookkeeping(int'(data));
        end else begin
          reg_read(chan_addr(1, C_MASK_LO), data);
          if (data != value && data != 32'h0 || cleared && data != 32'h0)
            fail($sformatf("MASK_LO reads %08h after a write of %08h met rst_vec1_n %0.1f ns into it", data, value,
                           offset));
          mask[1] = {32'h0, data};
        end
      end
      wait_quiet();
      set_cap(4095);
      arm_logging();
      add_patterns_all(3, 5, 60, K_RANDOM);
      wait_quiet();
    endtask

    // Every reset together at its minimum length, starting in each clk_ctl cycle of a channel write and of a top
    // write. The host may lose the access to rst_ctl_n, the master performs it once or not at all, and the slave's own
    // reset clears it unless it is performed after that reset. The register therefore holds its reset value or the new
    // one, and the reset value whenever the host had its acknowledge before the resets began.
    task phase_all_handshake_sweep(input int steps);
      logic [31:0] data;
      logic [31:0] value;
      logic [31:0] unused;
      bit cut;
      $display("PHASE every reset across register handshakes at %0.0f ns", $realtime);
      wait_quiet();
      for (int step = 0; step < 2 * steps; step++) begin
        bit top = step % 2;
        int ch = (step / 2) % 4;
        logic [9:0] address = top ? A_CAP : chan_addr(ch, C_MASK_LO);
        logic [31:0] reset_value = top ? 32'hFFF : 32'h0;
        real offset = 5.0 * (step / 2);
        real reset_time;
        real start_time = $realtime;
        bit cleared;
        value = top ? 32'(1 + below(4094)) : rand32() | 32'h1;
        fork
          reg_access(1'b1, address, value, unused, cut);
          begin
            wait (reg_req);
            #(offset + 0.001 * below(4000));
            reset_time = $realtime;
            all_resets(1'b0);
          end
        join
        cleared = (ack_time > start_time && reset_time > ack_time);
        for (int n = 0; n < 4; n++)
          mask[n] = '0;
        reg_read(address, data);
        if (data != value && data != reset_value)
          fail($sformatf("register %03h reads %08h after a write of %08h met every reset %0.1f ns into it", address, data,
                         value, offset));
        if (cleared && data != reset_value)
          fail($sformatf("register %03h reads %08h, but every reset followed the acknowledge of its write", address,
                         data));
        if (top)
          set_cap_bookkeeping(int'(data));
        else
          mask[ch] = {32'h0, data};
      end
      wait_quiet();
      set_cap(4095);
      for (int n = 0; n < 4; n++)
        set_mask(n, 64'h0);
      arm_logging();
      add_patterns_all(3, 5, 60, K_RANDOM);
      wait_quiet();
    endtask

    // A reset at its minimum length starting in each cycle of a channel register read (rst_vec1_n, one step per clk_vec
    // cycle) and of a top register read (rst_core_n, one step per clk_core cycle). The read returns the value before
    // the reset if the slave answered and its master saw that answer before the reset, and otherwise the reset value,
    // since the access is performed after the reset. Nothing else may come back. The top reads run only with
    // +top_reads=1, which only the top's own runs give, because the partition's sign-off runs this bench as well and
    // has no part in that crossing.
    task phase_read_sweep(input int channel_steps, input int core_steps);
      logic [31:0] data;
      logic [31:0] value;
      $display("PHASE resets across register reads at %0.0f ns", $realtime);
      wait_quiet();
      disarm_logging();
      for (int step = 0; step < channel_steps + core_steps; step++) begin
        bit top = (step >= channel_steps);
        logic [9:0] address = top ? A_CAP : chan_addr(1, C_MASK_LO);
        logic [31:0] reset_value = top ? 32'hFFF : 32'h0;
        real offset = top ? 0.8 * (step - channel_steps) : 1.0 * step;
        real reset_time;
        real start_time;
        value = top ? 32'(1 + below(4094)) : rand32() | 32'h1;
        reg_write(address, value);
        start_time = $realtime;
        fork
          reg_read(address, data);
          begin
            wait (reg_req);
            #(offset + 0.001 * below(700));
            reset_time = $realtime;
            if (top)
              core_reset();
            else
              vec_reset(1);
          end
        join
        if (data != value && data != reset_value)
          fail($sformatf("register %03h read %08h across a reset %0.1f ns into the read, expected %08h or %08h", address,
                         data, offset, value, reset_value));
        if (ack_time > start_time && reset_time > ack_time && data != value)
          fail($sformatf("register %03h read %08h, but its acknowledge came before the reset", address, data));
        if (top)
          set_cap_bookkeeping(4095);
        else
          mask[1] = '0;
      end
      wait_quiet();
      arm_logging();
      add_patterns_all(3, 5, 60, K_RANDOM);
      wait_quiet();
    endtask

    // RANDOM
    // Rounds of random traffic, masks, caps, enables and drn_ready, some of them with a reset at a random point.
    task phase_random(input int rounds);
      for (int round = 0; round < rounds; round++) begin
        int event_kind = below(10);
        $display("PHASE random round %0d at %0.0f ns", round, $realtime);
        wait_quiet();
        drn_mode = (below(3) == 0) ? READY_ALWAYS : READY_RANDOM;
        drn_level = 50 + below(200);
        if (chance(30))
          for (int ch = 0; ch < 4; ch++)
            set_mask(ch, chance(50) ? 64'h0 : rand64() & rand64());
        if (!log_live) begin
          if (chance(30))
            set_cap(chance(50) ? below(40) : 4095);
          if (chance(20))
            set_enable(4'(1 + below(15)));
          else
            set_enable(4'hF);
          arm_logging();
        end else if (chance(20)) begin
          set_cap(chance(50) ? 1 + below(60) : 4095);
        end
        add_random_traffic(4 + below(10), chance(20) ? 400 : 100);
        case (event_kind)
          0: begin
            #(100 + below(1500));
            vec_reset(below(4));
          end
          1: begin
            #(100 + below(1500));
            core_reset();
          end
          2: begin
            #(100 + below(1500));
            ctl_reset();
          end
          3: begin
            wait_patterns(rx_pattern + 1);
            set_enable(4'(1 + below(15)));
          end
          default: ;
        endcase
        wait_drivers_idle();
        if (event_kind == 0)
          wait_disarmed();
        wait_quiet();
        if (chance(30))
          check_counters(below(4), 7);
        if (!log_live) begin
          check_perf();
          if (event_kind != 0 && event_kind != 1)
            disarm_logging();
        end
      end
      drn_mode = READY_ALWAYS;
      wait_quiet();
    endtask
