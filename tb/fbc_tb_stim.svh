    // INPUT TRACKING
    function void count_pins(int ch, logic [63:0] bits);
      for (int p = 0; p < 64; p++)
        if (bits[p] && pin_count[ch][p] < 4095)
          pin_count[ch][p]++;
    endfunction

    // Applies the framing rules to what the port takes at this edge, in the order the channel sees it.
    function void track(int ch);
      logic [63:0] masked;
      if (!vec_reset_level(ch)) begin
        high_edges[ch] = 0;
        mask[ch] = '0;
        for (int p = 0; p < 64; p++)
          pin_count[ch][p] = 0;
      end else if (high_edges[ch] < 1000) begin
        high_edges[ch]++;
      end
      if (high_edges[ch] < TAKE_EDGE) begin
        chan_open[ch] = 1'b0;
        open_pattern[ch] = null;
        return;
      end
      if (!fv_valid[ch])
        return;
      if (!chan_open[ch]) begin
        if (!fv_pstart[ch])
          return;
        chan_open[ch] = 1'b1;
        open_pattern[ch] = null;
        if (record_live[ch]) begin
          open_pattern[ch] = new(ch, chan_started[ch]);
          open_pattern[ch].first_time = $realtime;
          expected[ch].push_back(open_pattern[ch]);
          chan_started[ch]++;
        end
      end
      masked = fv_fail[ch] & ~mask[ch];
      count_pins(ch, masked);
      if (count_log && masked[stuck_pin[ch]]) begin
        count_times[ch].push_back($realtime);
        count_values[ch].push_back(pin_count[ch][stuck_pin[ch]]);
      end
      taken_vectors[ch]++;
      if (open_pattern[ch] != null) begin
        open_pattern[ch].vectors.push_back(masked);
        open_pattern[ch].fails += $countones(masked);
      end
      if (fv_pend[ch]) begin
        chan_open[ch] = 1'b0;
        if (open_pattern[ch] != null) begin
          open_pattern[ch].ended = 1'b1;
          chan_completed[ch]++;
        end
        open_pattern[ch] = null;
      end
    endfunction

    // DRIVER QUEUES
    function bit drivers_idle();
      for (int n = 0; n < 4; n++)
        if (drive_q[n].size() != 0)
          return 1'b0;
      return 1'b1;
    endfunction

    task wait_drivers_idle();
      while (!drivers_idle())
        #10;
      #3;
    endtask

    // STIMULUS
    function logic [63:0] groups_vector(int groups);
      logic [15:0] keep = '1;
      logic [63:0] value = '0;
      int left = 16 - groups;
      while (left > 0) begin
        int g = below(16);
        if (keep[g]) begin
          keep[g] = 1'b0;
          left--;
        end
      end
      for (int g = 0; g < 16; g++)
        if (keep[g])
          value[4*g +: 4] = 4'(1 + below(15));
      return value;
    endfunction

    function logic [63:0] make_vector(int kind, int ch);
      logic [63:0] value = '0;
      case (kind)
        K_SPARSE:
          if (chance(12)) begin
            value[below(64)] = 1'b1;
            if (chance(30))
              value[below(64)] = 1'b1;
          end
        K_DENSE:
          value = groups_vector(10);
        K_GROUPS9:
          value = groups_vector(9);
        K_FULL:
          value = groups_vector(16);
        K_STUCK:
          value[stuck_pin[ch]] = 1'b1;
        K_HEAVY: begin
          value = rand64() | rand64() & rand64();
          value[stuck_pin[ch]] = 1'b1;
        end
        K_EVERY:
          value = groups_vector(1 + below(6));
        K_RANDOM:
          case (below(10))
            0, 1, 2, 3, 4: value = '0;
            5, 6:          value[below(64)] = 1'b1;
            7, 8:          value = groups_vector(1 + below(16));
            default:       value = rand64();
          endcase
        default:
          value = '0;
      endcase
      return value;
    endfunction

    function item_t idle_item();
      item_t item;
      item.fail = rand64();
      item.valid = 1'b0;
      item.pstart = rand32() % 2;
      item.pend = rand32() % 2;
      return item;
    endfunction

    function void add_idle(int ch, int cycles);
      for (int i = 0; i < cycles; i++)
        drive_q[ch].push_back(idle_item());
    endfunction

    // One pattern on one channel. With noise, valid vectors outside the pattern and a second pattern start inside it
    // are driven as well; the channel must ignore both.
    function void add_pattern(int ch, int length, int kind, int gap_percent = 0, bit noise = 1'b0);
      item_t item;
      if (noise) begin
        for (int i = below(3); i > 0; i--) begin
          item.fail = rand64();
          item.valid = 1'b1;
          item.pstart = 1'b0;
          item.pend = rand32() % 2;
          drive_q[ch].push_back(item);
        end
      end
      for (int i = 0; i < length; i++) begin
        while (gap_percent != 0 && chance(gap_percent))
          drive_q[ch].push_back(idle_item());
        item.fail = make_vector(kind, ch);
        item.valid = 1'b1;
        item.pstart = (i == 0) || (noise && chance(5));
        item.pend = (i == length - 1);
        drive_q[ch].push_back(item);
      end
    endfunction

    // Same pattern count on every channel, each with its own length and content.
    function void add_patterns_all(int count, int min_length, int max_length, int kind, int gap_percent = 0,
                                             bit noise = 1'b0, int idle_between = 0);
      for (int ch = 0; ch < 4; ch++)
        for (int i = 0; i < count; i++) begin
          add_pattern(ch, min_length + below(max_length - min_length + 1), kind, gap_percent, noise);
          if (idle_between != 0)
            add_idle(ch, below(idle_between + 1));
        end
    endfunction
