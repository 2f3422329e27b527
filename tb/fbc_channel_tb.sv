module fbc_channel_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // DESIGN PORTS
  logic        clk_vec = 1'b0;
  logic        clk_core = 1'b0;
  logic        rst_vec_n = 1'b0;
  logic        rst_core_n = 1'b0;
  logic [63:0] fv_fail = '0;
  logic        fv_valid = 1'b0;
  logic        fv_pstart = 1'b0;
  logic        fv_pend = 1'b0;
  wire  [3:0]  scan_out;
  wire  [61:0] lw_word;
  wire  [5:0]  lw_fails;
  wire         lw_valid;
  logic        lw_credit = 1'b0;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [6:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;

  fbc_channel dut (
    .clk_vec    (clk_vec),
    .rst_vec_n  (rst_vec_n),
    .fv_fail    (fv_fail),
    .fv_valid   (fv_valid),
    .fv_pstart  (fv_pstart),
    .fv_pend    (fv_pend),
    .scan_in    (4'h0),
    .scan_out   (scan_out),
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .lw_word    (lw_word),
    .lw_fails   (lw_fails),
    .lw_valid   (lw_valid),
    .lw_credit  (lw_credit),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_clk   (1'b0),
    .test_mode  (1'b0),
    .scan_en    (1'b0)
  );

  // RUN SETTINGS
  string       test_name = "latency";
  int unsigned seed = 1;
  bit          drift_on = 1'b0;
  bit          verbose = 1'b0;
  int          groups = 9;                // failing groups per vector, back_to_back
  int          errors = 0;
  longint unsigned rng = 64'h2545_F491_4F6C_DD1D;
  real         watchdog_ns = 40000.0;

  localparam real VEC_RESET_NS = 16.0;
  localparam real CORE_RESET_NS = 16.0;
  localparam int  LATENCY_CYCLES = 24;     // clk_vec cycles from capture to lw_valid
  localparam int  CREDITS = 4;
  localparam real MARKER_NS = 40.0;        // restart marker after the last release

  function automatic logic [31:0] rand32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[63:32] ^ rng[31:0];
  endfunction

  function automatic int unsigned below(int unsigned limit);
    return (limit == 0) ? 0 : rand32() % limit;
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, text);
    if (errors >= 25) begin
      $display("BENCH FAIL: %0d errors, run stopped", errors);
      $finish;
    end
  endfunction

  // CLOCKS
  // core_shift_ns stretches the next low phase of clk_core once, which moves its phase against clk_vec. With +drift=1
  // the clk_vec period wanders by up to 5 ps as well.
  real core_shift_ns = 0.0;
  real core_offset_ns = 0.050;

  initial begin
    int phase_ps = 50;
    void'($value$plusargs("phase_ps=%d", phase_ps));
    core_offset_ns = 0.001 * (phase_ps % 800);
    #(core_offset_ns);
    forever begin
      clk_core = 1'b1;
      #0.400;
      clk_core = 1'b0;
      #(0.400 + core_shift_ns);
      core_shift_ns = 0.0;
    end
  end

  initial begin
    longint unsigned state = 64'h9E37_79B9_7F4A_7C15;
    int offset_ps = 0;
    bit drift = 1'b0;
    void'($value$plusargs("drift=%d", drift));
    #0.110;
    forever begin
      clk_vec = 1'b1;
      #0.500;
      clk_vec = 1'b0;
      if (drift) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 7);
        state = state ^ (state << 17);
        if (state[3:0] == 0 && offset_ps < 5)
          offset_ps++;
        else if (state[3:0] == 1 && offset_ps > -5)
          offset_ps--;
      end
      #((500 + offset_ps) / 1000.0);
    end
  end

  // Every rising edge of both clocks, for the timing checks.
  real vec_edges [$];
  real core_edges [$];

  always @(posedge clk_vec)
    vec_edges.push_back($realtime);

  always @(posedge clk_core)
    core_edges.push_back($realtime);

  // The n-th edge strictly after a time, 0.0 if it has not come yet.
  function automatic real edge_after(bit core, real after_ns, int n);
    int low = 0;
    int high = core ? core_edges.size() : vec_edges.size();
    while (low < high) begin
      int middle = (low + high) / 2;
      real at = core ? core_edges[middle] : vec_edges[middle];
      if (at > after_ns + 0.0005)
        high = middle;
      else
        low = middle + 1;
    end
    low = low + n - 1;
    if (core)
      return (low < core_edges.size()) ? core_edges[low] : 0.0;
    return (low < vec_edges.size()) ? vec_edges[low] : 0.0;
  endfunction

  // WATCHDOG
  initial begin
    do
      #100;
    while ($realtime < watchdog_ns);
    fail($sformatf("watchdog: run not finished after %0.0f ns", watchdog_ns));
    $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // PATTERNS
  // The expected bit stream of each pattern, with the stream position at which each window's record starts and the
  // capture edge of the window's first vector.
  class pattern_c;
    bit  stream [$];
    bit  fail_bit [$];                   // a set bit of a 4-bit group value
    int  window_at [$];
    real capture [$];
    bit  timed;                          // its windows' first words are held to the latency limit
    bit  cut;                            // a reset may end it early
  endclass

  typedef struct {
    logic [63:0] fail;
    bit          valid;
    bit          pstart;
    bit          pend;
    int          pattern;                // index in patterns, or -1
    int          window;                 // window whose first vector this is, or -1
  } item_t;

  pattern_c patterns [$];
  item_t    drive_q [$];

  function automatic void push_field(pattern_c pat, logic [15:0] value, int width, bit value_bits);
    for (int k = 0; k < width; k++) begin
      pat.stream.push_back(value[k]);
      pat.fail_bit.push_back(value_bits && value[k]);
    end
  endfunction

  // Queues one pattern and builds its expected stream: per window the vector mask, then for each failing vector its
  // group mask and the values of its failing groups.
  function automatic void add_pattern(logic [63:0] vectors [$], bit timed);
    pattern_c pat = new;
    int number = patterns.size();
    pat.timed = timed;
    pat.cut = 1'b0;
    patterns.push_back(pat);
    for (int first = 0; first < vectors.size(); first += 8) begin
      int count = (vectors.size() - first < 8) ? vectors.size() - first : 8;
      logic [7:0] vmask = '0;
      for (int i = 0; i < count; i++)
        vmask[i] = (vectors[first + i] != 0);
      pat.window_at.push_back(pat.stream.size());
      pat.capture.push_back(0.0);
      push_field(pat, {8'h00, vmask}, 8, 1'b0);
      for (int i = 0; i < count; i++) begin
        logic [63:0] value = vectors[first + i];
        logic [15:0] groups;
        if (value == 0)
          continue;
        for (int g = 0; g < 16; g++)
          groups[g] = |value[4*g +: 4];
        push_field(pat, groups, 16, 1'b0);
        for (int g = 0; g < 16; g++)
          if (groups[g])
            push_field(pat, {12'h000, value[4*g +: 4]}, 4, 1'b1);
      end
    end
    for (int i = 0; i < vectors.size(); i++) begin
      item_t item;
      item.fail = vectors[i];
      item.valid = 1'b1;
      item.pstart = (i == 0);
      item.pend = (i == vectors.size() - 1);
      item.pattern = number;
      item.window = (i % 8 == 0) ? i / 8 : -1;
      drive_q.push_back(item);
    end
  endfunction

  function automatic void add_idle(int cycles);
    for (int i = 0; i < cycles; i++) begin
      item_t item;
      item.fail = {rand32(), rand32()};
      item.valid = 1'b0;
      item.pstart = rand32() % 2;
      item.pend = rand32() % 2;
      item.pattern = -1;
      item.window = -1;
      drive_q.push_back(item);
    end
  endfunction

  function automatic logic [63:0] groups_vector(int groups);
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

  // VECTOR DRIVER
  // Inputs change 200 ps after the rising edge. The port register takes them at the next edge, which is the capture
  // edge of a window's first vector.
  item_t driven;
  bit    driven_on = 1'b0;

  initial begin
    forever begin
      @(posedge clk_vec);
      if (driven_on && driven.window >= 0)
        patterns[driven.pattern].capture[driven.window] = $realtime;
      #0.200;
      driven_on = (drive_q.size() != 0);
      if (driven_on) begin
        driven = drive_q.pop_front();
        fv_fail = driven.fail;
        fv_valid = driven.valid;
        fv_pstart = driven.pstart;
        fv_pend = driven.pend;
      end else begin
        fv_fail = {rand32(), rand32()};
        fv_valid = 1'b0;
        fv_pstart = rand32() % 2;
        fv_pend = rand32() % 2;
      end
    end
  end

  task automatic wait_drivers_idle();
    while (drive_q.size() != 0)
      @(posedge clk_vec);
    @(posedge clk_vec);
  endtask

  // LINK MONITOR
  // Stands in for the top's channel buffer: every word is popped at once and its credit returned by a flop one cycle
  // later, one pulse per word. lw_valid is sampled at the falling edge after the rising edge that set it. A word may
  // use the credits that the partition's input register took up to the edge before.
  int          rx_pattern = 0;           // index in patterns of the pattern being received
  int          rx_bits = 0;
  int          rx_window = 0;
  bit          marker_expected = 1'b1;
  real         marker_time = 0.0;
  real         release_ns = 0.0;          // last release of either reset
  int          markers = 0;
  int          words = 0;
  int          credit_owed = 0;
  int          credit_avail = CREDITS;
  bit          credit_seen [2] = '{1'b0, 1'b0};
  real         latency_worst = 0.0;
  int          latency_windows = 0;
  bit          rx_stream [$];             // payload bits of the pattern being received
  bit          rx_diverged = 1'b0;        // left the expected stream, walked again at its end
  int          windows_dropped = 0;

  always @(posedge clk_core) begin
    #0.200;
    lw_credit = (credit_owed != 0);
    if (credit_owed != 0)
      credit_owed--;
  end

  always @(negedge clk_core) begin
    if (!rst_core_n) begin
      credit_avail = CREDITS;
      credit_seen = '{1'b0, 1'b0};
      credit_owed = 0;
    end else begin
      credit_avail += credit_seen[1];
      if (lw_valid) begin
        if (credit_avail < 1)
          fail($sformatf("lw_valid with no credit left, word %016h", lw_word));
        credit_avail--;
        credit_owed++;
        take_word(lw_word, lw_fails, core_edges[$]);
      end
      if (credit_avail > CREDITS)
        fail($sformatf("%0d credits returned for %0d words held", credit_avail, CREDITS));
      credit_seen[1] = credit_seen[0];
      credit_seen[0] = lw_credit;
    end
  end

  function automatic void take_word(logic [61:0] word, logic [5:0] fails, real edge_ns);
    logic [1:0] kind = word[61:60];
    pattern_c   pat;
    int         length = 60;
    int         want_fails = 0;
    words++;
    if (verbose)
      $display("word %016h fails %0d at %0.3f ns", word, fails, edge_ns);

    // markers
    if (kind == 2'd3) begin
      if (fails != 0)
        fail($sformatf("marker %016h with lw_fails %0d", word, fails));
      if (word[59]) begin
        if (word[58:0] != 0)
          fail($sformatf("restart marker %016h has payload bits set", word));
        if (!marker_expected && edge_ns > release_ns + MARKER_NS)
          fail($sformatf("restart marker %016h with no reset since the last one", word));
        marker_expected = 1'b0;
        marker_time = edge_ns;
        markers++;

        // patterns that a reset cut end here
        if (rx_diverged && rx_pattern < patterns.size())
          walk_stream(rx_pattern, 1'b1);
        while (rx_pattern < patterns.size() && patterns[rx_pattern].cut)
          rx_pattern++;
        clear_stream();
        return;
      end
      if (marker_expected && !(rx_pattern < patterns.size() && patterns[rx_pattern].cut)) begin
        fail($sformatf("end marker %016h before the restart marker", word));
        return;
      end
      if (rx_pattern >= patterns.size()) begin
        fail($sformatf("end marker %016h with no pattern sent", word));
        return;
      end
      pat = patterns[rx_pattern];
      if (word[58:0] != 0)
        fail($sformatf("pattern %0d: end marker %016h, expected no overflow and order kept", rx_pattern, word));
      if (rx_diverged)
        walk_stream(rx_pattern, pat.cut);
      else if (rx_bits != pat.stream.size() && !pat.cut)
        fail($sformatf("pattern %0d ended after %0d of %0d stream bits", rx_pattern, rx_bits, pat.stream.size()));
      rx_pattern++;
      clear_stream();
      return;
    end
    if (kind == 2'd2) begin
      fail($sformatf("word %016h of kind 2 on the link", word));
      return;
    end
    if (marker_expected) begin
      if (rx_pattern < patterns.size() && patterns[rx_pattern].cut) begin
        pat = patterns[rx_pattern];
      end else begin
        fail($sformatf("data word %016h before the restart marker", word));
        return;
      end
    end else if (rx_pattern >= patterns.size()) begin
      fail($sformatf("data word %016h with no pattern sent", word));
      return;
    end
    pat = patterns[rx_pattern];

    // stream bits
    if (kind == 2'd1) begin
      length = -1;
      for (int b = 59; b >= 0 && length < 0; b--)
        if (word[b])
          length = b;
      if (length <= 0 || length % 4 != 0) begin
        fail($sformatf("pattern %0d: flushed word %016h ends at bit %0d", rx_pattern, word, length));
        return;
      end
    end
    for (int b = 0; b < length; b++)
      rx_stream.push_back(word[b]);
    if (rx_diverged)
      return;
    if (rx_bits + length > pat.stream.size()) begin
      rx_diverged = 1'b1;
      return;
    end
    for (int b = 0; b < length; b++) begin
      if (word[b] != pat.stream[rx_bits + b]) begin
        if (verbose)
          $display("pattern %0d: word %016h differs at stream bit %0d", rx_pattern, word, rx_bits + b);
        rx_diverged = 1'b1;
        return;
      end
      want_fails += pat.fail_bit[rx_bits + b];
    end
    if (int'(fails) != want_fails)
      fail($sformatf("pattern %0d: word %016h carries lw_fails %0d, its group values hold %0d", rx_pattern, word,
                     fails, want_fails));

    // first words of windows
    while (rx_window < pat.window_at.size() && pat.window_at[rx_window] < rx_bits + length) begin
      if (pat.timed)
        check_latency(rx_pattern, rx_window, pat.capture[rx_window], edge_ns);
      rx_window++;
    end
    rx_bits += length;
  endfunction

  function automatic void clear_stream();
    rx_bits = 0;
    rx_window = 0;
    rx_stream.delete();
    rx_diverged = 1'b0;
  endfunction

  function automatic logic [15:0] stream_field(int position, int width);
    logic [15:0] value = '0;
    for (int k = 0; k < width; k++)
      value[k] = rx_stream[position + k];
    return value;
  endfunction

  // A pattern whose words left the expected stream is walked again at its end, record by record, where an escape
  // (8'h01, 16'h0000, count) stands for dropped windows. A drop is then reported as such, and any other difference
  // at the window whose record holds it. A cut pattern may stop anywhere.
  function automatic void walk_stream(int number, bit cut);
    pattern_c pat = patterns[number];
    int windows = pat.window_at.size();
    int position = 0;
    int window = 0;
    int dropped = 0;
    int escapes = 0;
    int first_drop = -1;
    while (position < rx_stream.size()) begin
      int first;
      int length;

      // escape
      if (rx_stream.size() - position >= 40 && stream_field(position, 8) == 8'h01 &&
          stream_field(position + 8, 16) == 16'h0000) begin
        int count = stream_field(position + 24, 16);
        if (first_drop < 0)
          first_drop = window;
        escapes++;
        dropped += count;
        window += count;
        position += 40;
        continue;
      end

      // window record
      if (window >= windows) begin
        fail($sformatf("pattern %0d: record at stream bit %0d after the last of %0d windows", number, position,
                       windows));
        return;
      end
      first = pat.window_at[window];
      length = ((window + 1 < windows) ? pat.window_at[window + 1] : pat.stream.size()) - first;
      for (int b = 0; b < length; b++) begin
        if (position + b >= rx_stream.size()) begin
          if (!cut)
            fail($sformatf("pattern %0d: stream ends inside the record of window %0d", number, window));
          return;
        end
        if (rx_stream[position + b] != pat.stream[first + b]) begin
          fail($sformatf("pattern %0d: window %0d differs at bit %0d of its record", number, window, b));
          return;
        end
      end
      position += length;
      window++;
    end
    windows_dropped += dropped;
    if (dropped != 0)
      fail($sformatf("pattern %0d: %0d of %0d windows dropped, from window %0d on, in %0d escape record%s", number,
                     dropped, windows, first_drop, escapes, (escapes == 1) ? "" : "s"));
    if (window > windows)
      fail($sformatf("pattern %0d: escapes run to window %0d of %0d", number, window, windows));
    else if (window < windows && !cut)
      fail($sformatf("pattern %0d: stream ends after %0d of %0d windows", number, window, windows));
  endfunction

  // The word must be on lw_* no later than the 24th clk_vec edge after the capture edge.
  function automatic void check_latency(int number, int window, real capture_ns, real edge_ns);
    real limit_ns = edge_after(1'b0, capture_ns, LATENCY_CYCLES);
    latency_windows++;
    if (capture_ns == 0.0) begin
      fail($sformatf("pattern %0d window %0d: first word before its first vector was captured", number, window));
      return;
    end
    if (edge_ns - capture_ns > latency_worst)
      latency_worst = edge_ns - capture_ns;
    if (verbose)
      $display("pattern %0d window %0d: first word %0.3f ns after capture", number, window, edge_ns - capture_ns);
    if (limit_ns != 0.0 && edge_ns > limit_ns + 0.0005)
      fail($sformatf("pattern %0d window %0d: first word on lw_valid %0.3f ns after its first vector, beyond %0d clk_vec cycles",
                     number, window, edge_ns - capture_ns, LATENCY_CYCLES));
  endfunction

  // CONFIGURATION PORT
  // One read through the four-phase handshake. The fields are set up with the request, half a clk_vec cycle clear of
  // the edges, as the top's master holds them.
  localparam logic [6:0] C_STATUS = 7'h03;

  task automatic cfg_read(input logic [6:0] address, output logic [31:0] data);
    real deadline;
    @(negedge clk_vec);
    cfg_we = 1'b0;
    cfg_addr = address;
    cfg_req = 1'b1;
    deadline = $realtime + 100.0;
    while (!cfg_ack && $realtime < deadline)
      @(negedge clk_vec);
    if (!cfg_ack)
      fail($sformatf("no cfg_ack within 100 ns of a read of address %02h", address));
    data = cfg_rdata;
    cfg_req = 1'b0;
    deadline = $realtime + 100.0;
    while (cfg_ack && $realtime < deadline)
      @(negedge clk_vec);
    if (cfg_ack)
      fail($sformatf("cfg_ack still high 100 ns after the request fell, address %02h", address));
  endtask

  // RESETS
  task automatic power_on();
    fork
      begin
        #(CORE_RESET_NS + 0.137);
        rst_core_n = 1'b1;
      end
      begin
        #(VEC_RESET_NS + 0.291);
        rst_vec_n = 1'b1;
      end
    join
    release_ns = $realtime;
    wait_marker(60.0);
  endtask

  // A reset asserted from now on ends the pattern being sent, and a restart marker must follow its release.
  task automatic assert_reset(input bit core);
    if (core)
      rst_core_n = 1'b0;
    else
      rst_vec_n = 1'b0;
    if (!core)
      drive_q.delete();
    if (rx_pattern < patterns.size())
      patterns[rx_pattern].cut = 1'b1;
    marker_expected = 1'b1;
  endtask

  task automatic release_reset(input bit core);
    if (core)
      rst_core_n = 1'b1;
    else
      rst_vec_n = 1'b1;
    release_ns = $realtime;
  endtask

  // Each reset at its minimum length, the first at delay_vec or delay_core from now.
  task automatic reset_pair(input real delay_vec, input real delay_core);
    fork
      begin
        #(delay_vec);
        assert_reset(1'b0);
        #(VEC_RESET_NS);
        release_reset(1'b0);
      end
      begin
        #(delay_core);
        assert_reset(1'b1);
        #(CORE_RESET_NS);
        release_reset(1'b1);
      end
    join
  endtask

  // The last release must be followed by a restart marker.
  task automatic wait_last_marker();
    real deadline = release_ns + MARKER_NS;
    while ((marker_expected || marker_time < release_ns) && $realtime < deadline)
      @(posedge clk_core);
    if (marker_expected || marker_time < release_ns)
      fail($sformatf("no restart marker within %0.0f ns of the last reset release", MARKER_NS));
  endtask

  task automatic wait_marker(input real limit_ns);
    real deadline = $realtime + limit_ns;
    while (marker_expected && $realtime < deadline)
      @(posedge clk_core);
    if (marker_expected)
      fail($sformatf("no restart marker within %0.0f ns", limit_ns));
  endtask

  task automatic wait_received(input real limit_ns = 2000.0);
    real deadline = $realtime + limit_ns;
    wait_drivers_idle();
    while (rx_pattern < patterns.size() && $realtime < deadline)
      @(posedge clk_core);
    if (rx_pattern < patterns.size())
      fail($sformatf("%0d of %0d patterns ended on the link after %0.0f ns", rx_pattern, patterns.size(), limit_ns));
    repeat (8) @(posedge clk_core);
  endtask

  // LATENCY
  // Patterns of two to four full windows, each window with no failing vector, one with one to four failing groups
  // (its first fragment stays under 60 bits, so its word waits for the flush after three idle cycles), one with a
  // fragment that fills a word at once, or every vector failing in up to nine groups, which the packer sustains.
  // Between patterns clk_core moves by 13 ps against clk_vec and the gap varies by one to four clk_vec cycles, so the
  // windows start at every alignment of the 5:4 clock ratio at about 3 ps steps.
  function automatic logic [63:0] latency_vector(int shape, int position, int lone);
    case (shape)
      0: return '0;
      1: return (position == lone) ? groups_vector(1 + below(4)) : 64'h0;
      2: return (position == 0) ? groups_vector(10 + below(6)) : 64'h0;
      default: return groups_vector(1 + below(9));
    endcase
  endfunction

  task automatic run_latency(input int count);
    $display("PHASE first-word latency at the link, %0d patterns", count);
    for (int p = 0; p < count; p++) begin
      logic [63:0] vectors [$];
      int windows = 2 + below(3);
      for (int w = 0; w < windows; w++) begin
        int shape = below(8);
        int lone = below(8);
        shape = (shape < 2) ? 0 : (shape < 5) ? 1 : (shape < 6) ? 2 : 3;
        for (int i = 0; i < 8; i++)
          vectors.push_back(latency_vector(shape, i, lone));
      end
      core_shift_ns = 0.013;
      add_idle(1 + below(4));
      add_pattern(vectors, 1'b1);
      wait_received();
    end
    $display("latency: %0d windows, worst first word %0.3f ns after capture, limit %0d clk_vec cycles",
             latency_windows, latency_worst, LATENCY_CYCLES);
    if (latency_windows < 2 * count)
      fail($sformatf("latency: only %0d windows timed", latency_windows));
  endtask

  // VECTOR RESET AND THE FIFO PARK
  // After rst_vec_n the vector side stays parked for seven clk_vec edges beyond its reset, then runs a flush round,
  // and the restart marker follows. Walking the edges of both clocks gives the earliest edge at which the marker can
  // reach lw_valid, with each synchronizer taking two edges of its clock after the source changes and its flop acting
  // at the next. The latest allows one late capture at every synchronizer and the reset release.
  function automatic real marker_edge(real from_ns, int late);
    real at;
    at = edge_after(1'b0, from_ns, 2 + late);    // reset released
    at = edge_after(1'b0, at, 8);                   // seven parked edges, hold_vec at the next
    at = edge_after(1'b1, at, 3 + late);            // hold_vec seen, ack_core set
    at = edge_after(1'b0, at, 4 + late);            // ack_core seen, pointer cleared, hold_vec falls
    at = edge_after(1'b1, at, 3 + late);            // hold_vec fall seen, ack_core falls
    at = edge_after(1'b0, at, 3 + late);            // ack_core fall seen, marker written
    at = edge_after(1'b1, at, 3 + late);            // write pointer seen, output register
    return at;
  endfunction

  task automatic run_park(input int trials);
    $display("PHASE rst_vec_n and the restart marker, %0d resets", trials);
    for (int trial = 0; trial < trials; trial++) begin
      real earliest;
      real latest;
      int mode = trial % 3;
      logic [63:0] vectors [$];

      // traffic: none, or a pattern that the reset cuts
      core_shift_ns = 0.001 * (17 + below(60));
      if (mode != 0) begin
        for (int i = 0; i < 16 + below(24); i++)
          vectors.push_back(groups_vector(1 + below(9)));
        add_pattern(vectors, 1'b0);
        repeat (4 + below(16)) @(posedge clk_vec);
      end
      @(posedge clk_vec);
      #(0.100 + 0.001 * below(800));
      assert_reset(1'b0);
      #(VEC_RESET_NS);
      release_reset(1'b0);

      // A pattern from the fourth edge after the release, the first that takes a vector for certain. Its words wait in
      // the channel until the FIFO runs.
      if (mode == 2) begin
        vectors.delete();
        for (int i = 0; i < 1 + below(20); i++)
          vectors.push_back(groups_vector(below(9)));
        repeat (3) @(posedge clk_vec);
        add_pattern(vectors, 1'b0);
      end
      wait_marker(80.0);
      repeat (40) @(posedge clk_vec);
      earliest = marker_edge(release_ns, 0);
      latest = marker_edge(release_ns, 1);
      if (verbose)
        $display("reset released at %0.3f ns: marker at %0.3f ns, window %0.3f to %0.3f ns", release_ns, marker_time,
                 earliest, latest);
      if (earliest == 0.0 || latest == 0.0)
        fail("bench: clock edges for the marker window not recorded");
      else if (marker_time < earliest - 0.0005)
        fail($sformatf("restart marker %0.3f ns after the release of rst_vec_n, before the earliest edge %0.3f ns that seven parked edges and a flush round allow",
                       marker_time - release_ns, earliest - release_ns));
      else if (marker_time > latest + 0.0005)
        fail($sformatf("restart marker %0.3f ns after the release of rst_vec_n, after the latest edge %0.3f ns of a flush round",
                       marker_time - release_ns, latest - release_ns));
      wait_received();
    end

    // traffic after the last reset
    for (int p = 0; p < 4; p++) begin
      logic [63:0] vectors [$];
      for (int i = 0; i < 1 + below(40); i++)
        vectors.push_back(groups_vector(below(9)));
      add_pattern(vectors, 1'b0);
    end
    wait_received();
  endtask

  // RESETS ACROSS FLUSH ROUNDS AND TRANSFERS
  // A second reset at its minimum length in each half clk_vec cycle of the flush round that the first one started, in
  // both orders, then both resets together in each half cycle of a word's way through the channel. After the last
  // release the restart marker must come, and the pattern sent after it must arrive whole, with no word from before.
  function automatic logic [63:0] any_vector();
    return groups_vector(below(9));
  endfunction

  task automatic send_check_pattern();
    logic [63:0] vectors [$];
    for (int i = 0; i < 1 + below(24); i++)
      vectors.push_back(any_vector());
    add_pattern(vectors, 1'b0);
    wait_received();
  endtask

  task automatic run_flush(input int round_steps, input int transfer_steps);
    $display("PHASE second reset across a flush round, %0d steps each way", round_steps);
    for (int order = 0; order < 2; order++)
      for (int step = 0; step < round_steps; step++) begin
        real delay = VEC_RESET_NS + 0.5 * step + 0.001 * below(500);
        core_shift_ns = 0.001 * below(400);
        @(posedge clk_vec);
        #(0.001 * below(1000));
        if (order == 0)
          reset_pair(delay, 0.0);
        else
          reset_pair(0.0, delay);
        wait_last_marker();
        send_check_pattern();
      end

    $display("PHASE both resets across a word's way, %0d steps", transfer_steps);
    for (int step = 0; step < transfer_steps; step++) begin
      logic [63:0] vectors [$];
      int number = patterns.size();
      core_shift_ns = 0.001 * below(400);
      for (int i = 0; i < 1 + below(3); i++)
        vectors.push_back(groups_vector(1 + below(9)));
      add_pattern(vectors, 1'b0);
      while (patterns[number].capture[0] == 0.0)
        @(posedge clk_vec);
      #(patterns[number].capture[0] + 8.0 + 0.5 * step - $realtime);
      reset_pair(0.001 * below(300), 0.001 * below(300));
      wait_last_marker();
      send_check_pattern();
    end
  endtask

  // BACK-TO-BACK PATTERNS
  // Patterns of 64 vectors, every vector failing in exactly the given number of the 16 groups, each pattern starting
  // in the cycle after the last one ended. With up to 10 groups the records stay under 60 bits a vector, so the
  // channel must keep up and drop no window, at a pattern end or inside one.
  localparam int BACK_TO_BACK_LENGTH = 64;

  task automatic run_back_to_back(input int count, input int fail_groups);
    logic [31:0] status;
    int   words_before = words;
    real  start_ns;
    $display("PHASE back-to-back patterns of %0d vectors in %0d of 16 groups, %0d patterns", BACK_TO_BACK_LENGTH,
             fail_groups, count);
    if (fail_groups < 1 || fail_groups > 16)
      fail($sformatf("back_to_back: %0d failing groups asked for", fail_groups));
    wait_drivers_idle();
    for (int p = 0; p < count; p++) begin
      logic [63:0] vectors [$];
      for (int i = 0; i < BACK_TO_BACK_LENGTH; i++)
        vectors.push_back(groups_vector(fail_groups));
      add_pattern(vectors, 1'b0);
    end
    start_ns = $realtime;
    wait_received(count * BACK_TO_BACK_LENGTH + 2000.0);

    // dropped windows seen by the channel itself
    cfg_read(C_STATUS, status);
    $display("back_to_back: %0d groups, %0d patterns, %0d words in %0.0f ns, %0d windows dropped in the stream, STATUS %08h",
             fail_groups, count, words - words_before, $realtime - start_ns, windows_dropped, status);
    if (status[31:16] != 0 || status[3])
      fail($sformatf("STATUS %08h: %0d windows dropped, overflow_seen %0d", status, status[31:16], status[3]));
    if (status[2:0] != 3'b100)
      fail($sformatf("STATUS %08h: expected the FIFO running, no pattern open and order kept", status));
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("drift=%d", drift_on));
    void'($value$plusargs("verbose=%d", verbose));
    void'($value$plusargs("groups=%d", groups));
    rng = rng ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    for (int i = 0; i < 8; i++)
      void'(rand32());
    $display("fbc_channel_tb: test %s, seed %0d, clk_vec drift %0d", test_name, seed, drift_on);
    power_on();
    case (test_name)
      "latency":      run_latency(240);
      "park":         run_park(60);
      "flush":        run_flush(48, 48);
      "back_to_back": run_back_to_back(30, groups);
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    $display("fbc_channel_tb: %0d words on the link, %0d restart markers, %0d patterns", words, markers,
             patterns.size());
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
