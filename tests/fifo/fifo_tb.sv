// Randomized unit testbench of fbc_ch_fifo and its flush handshake.
`timescale 1ns/1fs
module fifo_tb;

  localparam int FIFO_DEPTH = 32;
  localparam int WORD_LIMIT = 1 << 21;
  localparam int ROUND_LIMIT = 1 << 16;
  localparam int BURST_KINDS = 10;
  localparam int ERROR_LIMIT = 10;
  localparam logic [61:0] MARKER_WORD = {2'b11, 1'b1, 59'd0};
  localparam real SETTLE_TIME = 150.0;      // ns of traffic after the last release
  localparam real DRAIN_TIME = 120.0;

  // SETTINGS
  // The seed is read in the declarations, ahead of every initial block.
  function automatic integer plusarg_seed();
    integer value;
    if (!$value$plusargs("seed=%d", value)) value = 1;
    return value;
  endfunction

  integer seed_value = plusarg_seed();
  integer burst_count;
  integer burst_kind;                       // every burst of this kind, or mixed if negative
  real    run_bound;                        // ns from the last release to the marker read
  integer verbose;

  // Each process draws from its own stream, so that the order in which the
  // simulator runs processes at one time step does not change the run.
  localparam int MAIN = 0;
  localparam int VEC_CLOCK = 1;
  localparam int CORE_CLOCK = 2;
  localparam int DRIFT = 3;
  localparam int WRITER = 4;
  localparam int CREDITS = 5;

  integer main_state = seed_value * 6 + MAIN;
  integer vec_clock_state = seed_value * 6 + VEC_CLOCK;
  integer core_clock_state = seed_value * 6 + CORE_CLOCK;
  integer drift_state = seed_value * 6 + DRIFT;
  integer writer_state = seed_value * 6 + WRITER;
  integer credit_state = seed_value * 6 + CREDITS;

  function automatic integer draw(input integer stream);
    case (stream)
      VEC_CLOCK:  draw = $random(vec_clock_state);
      CORE_CLOCK: draw = $random(core_clock_state);
      DRIFT:      draw = $random(drift_state);
      WRITER:     draw = $random(writer_state);
      CREDITS:    draw = $random(credit_state);
      default:    draw = $random(main_state);
    endcase
  endfunction

  function automatic integer random_below(input integer limit, input integer stream = MAIN);
    random_below = (draw(stream) & 32'h7fffffff) % limit;
  endfunction

  function automatic real random_real(input real low, input real high, input integer stream = MAIN);
    random_real = low + (high - low) * (((draw(stream) & 32'h7fffffff) % 1000001) / 1000000.0);
  endfunction

  // ERRORS
  integer error_count = 0;
  integer checking = 0;

  task automatic report_error(input string message);
    error_count = error_count + 1;
    $display("ERROR %0.3f ns: %s", $realtime, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("fifo_sim: seed %0d FAIL after %0d errors", seed_value, error_count);
      $finish;
    end
  endtask

  // CLOCKS
  // Nominal 1.0 GHz and 1.25 GHz, each from a random phase, with a slow
  // random walk of up to 1% in its period.
  logic vec_clk = 1'b0;
  logic core_clk = 1'b0;
  real  vec_period = 1.0;
  real  core_period = 0.8;
  real  vec_drift = 0.0;
  real  core_drift = 0.0;

  initial begin
    #(0.001 + random_real(0.0, 1.0, VEC_CLOCK));
    forever begin
      vec_clk = 1'b1;
      #(vec_period / 2.0);
      vec_clk = 1'b0;
      #(vec_period / 2.0);
    end
  end

  initial begin
    #(0.001 + random_real(0.0, 0.8, CORE_CLOCK));
    forever begin
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    forever begin
      #(40.0);
      vec_drift = vec_drift + random_real(-0.0005, 0.0005, DRIFT);
      core_drift = core_drift + random_real(-0.0005, 0.0005, DRIFT);
      if (vec_drift > 0.01) vec_drift = 0.01;
      if (vec_drift < -0.01) vec_drift = -0.01;
      if (core_drift > 0.01) core_drift = 0.01;
      if (core_drift < -0.01) core_drift = -0.01;
      vec_period = 1.0 * (1.0 + vec_drift);
      core_period = 0.8 * (1.0 + core_drift);
    end
  end

  // DESIGN
  logic        vec_rst = 1'b1;
  logic        restart = 1'b0;
  logic        core_rst = 1'b1;
  logic        fifo_wr_valid = 1'b0;
  logic [67:0] fifo_wr_word = '0;
  logic        fifo_wr_ready;
  logic        fifo_running;
  logic [61:0] lw_word;
  logic [5:0]  lw_fails;
  logic        lw_valid;
  logic        lw_credit = 1'b0;

  fbc_ch_fifo #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) dut (
    .vec_clk       (vec_clk),
    .vec_rst       (vec_rst),
    .restart       (restart),
    .fifo_wr_valid (fifo_wr_valid),
    .fifo_wr_word  (fifo_wr_word),
    .fifo_wr_ready (fifo_wr_ready),
    .fifo_running  (fifo_running),
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .lw_word       (lw_word),
    .lw_fails      (lw_fails),
    .lw_valid      (lw_valid),
    .lw_credit     (lw_credit),
    .scan_en       (1'b0)
  );

  // REQUESTS
  // A request asks for a number of edges. The driver asserts the signal just
  // after an edge and releases it after exactly that many edges have sampled
  // it, so a length of 2 is the shortest synchronous domain reset.
  integer vec_rst_request = 0;
  integer restart_request = 0;
  integer core_rst_request = 0;
  integer vec_rst_left = 30;                // power-up resets
  integer restart_left = 0;
  integer core_rst_left = 40;
  real    last_release = 0.0;
  real    core_reset_release = 0.0;
  integer requests_in_state [3][3];         // request kind by vector side state
  integer stale_entries = 0;                // vector resets that met ack_core_sync high

  function automatic integer vec_state();
    if (dut.hold_vec === 1'b1) vec_state = 1;
    else if (dut.wait_vec === 1'b1) vec_state = 2;
    else vec_state = 0;
  endfunction

  always @(posedge vec_clk) begin
    if (vec_rst_request > vec_rst_left) vec_rst_left = vec_rst_request;
    vec_rst_request = 0;
    if (vec_rst_left > 0) begin
      if (!vec_rst && checking) requests_in_state[0][vec_state()] += 1;
      vec_rst <= 1'b1;
      vec_rst_left = vec_rst_left - 1;
    end else if (vec_rst) begin
      vec_rst <= 1'b0;
      if ($realtime > last_release) last_release = $realtime;
    end

    if (restart_request > restart_left) restart_left = restart_request;
    restart_request = 0;
    if (restart_left > 0) begin
      if (!restart && checking) requests_in_state[1][vec_state()] += 1;
      restart <= 1'b1;
      restart_left = restart_left - 1;
    end else if (restart) begin
      restart <= 1'b0;
      if ($realtime > last_release) last_release = $realtime;
    end

    if (vec_rst && dut.ack_core_sync === 1'b1 && checking) stale_entries += 1;
  end

  always @(posedge core_clk) begin
    if (core_rst_request > core_rst_left) core_rst_left = core_rst_request;
    core_rst_request = 0;
    if (core_rst_left > 0) begin
      if (!core_rst && checking) requests_in_state[2][vec_state()] += 1;
      core_rst <= 1'b1;
      core_rst_left = core_rst_left - 1;
    end else if (core_rst) begin
      core_rst <= 1'b0;
      core_reset_release = $realtime;
      if ($realtime > last_release) last_release = $realtime;
    end
  end

  function automatic logic requests_idle();
    requests_idle = (vec_rst_left == 0) && (restart_left == 0) && (core_rst_left == 0)
                  && (vec_rst_request == 0) && (restart_request == 0) && (core_rst_request == 0)
                  && !vec_rst && !restart && !core_rst;
  endfunction

  // WORDS
  // A data word carries its tag and a check pattern. Its payload bit 59 is 0,
  // so it never looks like the restart marker.
  function automatic logic [67:0] data_word(input integer tag);
    logic [63:0] hash;
    hash = {32'(tag), 32'(tag)} * 64'h9e3779b97f4a7c15;
    hash = hash ^ (hash >> 29);
    data_word = {hash[1:0], 1'b0, hash[28:2], 32'(tag), hash[34:29]};
  endfunction

  // WRITE SIDE
  // A round starts at the edge that writes its marker, the edge before
  // fifo_running is seen high.
  integer write_percent = 50;
  integer writes_on = 0;
  integer next_tag = 0;
  integer round_count = 0;
  int     tag_round [WORD_LIMIT];
  int     round_first_tag [ROUND_LIMIT];
  int     round_last_tag [ROUND_LIMIT];
  real    round_start [ROUND_LIMIT];
  real    round_marker_read [ROUND_LIMIT];
  logic   running_last = 1'b0;
  real    last_vec_edge = 0.0;
  logic   vec_request_last = 1'b0;
  integer full_cycles = 0;
  integer pending_sets = 0;
  integer entry_branches = 0;

  always @(posedge vec_clk) begin
    if (fifo_running === 1'b1 && running_last !== 1'b1) begin
      round_count = round_count + 1;
      if (round_count >= ROUND_LIMIT) begin
        report_error("round table full");
        $finish;
      end
      round_start[round_count] = last_vec_edge;
      round_first_tag[round_count] = -1;
      round_last_tag[round_count] = -1;
      round_marker_read[round_count] = -1.0;
      if (verbose) $display("%0.3f ns: round %0d started at %0.3f", $realtime, round_count, last_vec_edge);
    end

    // Step 1 at the first edge of a reset or restart
    if (checking && vec_request_last && fifo_running !== 1'b0) begin
      report_error("fifo_running still high after an edge with vec_rst or restart");
    end

    if (fifo_wr_valid && fifo_wr_ready === 1'b1) begin
      if (fifo_running !== 1'b1) report_error("write accepted while fifo_running is low");
      if (next_tag >= WORD_LIMIT) begin
        report_error("word table full");
        $finish;
      end
      tag_round[next_tag] = round_count;
      if (round_first_tag[round_count] < 0) round_first_tag[round_count] = next_tag;
      round_last_tag[round_count] = next_tag;
      next_tag = next_tag + 1;
    end

    if (checking) begin
      if ($isunknown(fifo_wr_ready) || $isunknown(fifo_running)) report_error("fifo_wr_ready or fifo_running unknown");
      if (fifo_wr_ready === 1'b1 && (vec_rst || restart)) report_error("fifo_wr_ready high during vec_rst or restart");
      if (dut.fifo_full === 1'b1 && dut.vec_running === 1'b1) full_cycles += 1;
      if (dut.vec_waiting === 1'b1 && dut.flush_pending !== 1'b1 && (vec_rst || restart)) pending_sets += 1;
      if (vec_rst && dut.ack_core_sync === 1'b0) entry_branches += 1;
    end

    running_last = fifo_running;
    vec_request_last = vec_rst | restart;
    last_vec_edge = $realtime;

    if (writes_on && random_below(100, WRITER) < write_percent) begin
      fifo_wr_valid <= 1'b1;
      fifo_wr_word <= data_word(next_tag);
    end else begin
      fifo_wr_valid <= 1'b0;
      fifo_wr_word <= '0;
    end
  end

  // READ SIDE AND CREDITS
  // The top's buffer returns each credit after a random number of cycles.
  // It is reset with the core side, so no credit is returned across a core
  // reset and four are available after it.
  integer read_round = 0;
  integer read_tag = -1;
  integer markers_waiting = 0;
  integer markers_read = 0;
  integer words_read = 0;
  real    marker_time = 0.0;
  real    last_core_edge = 0.0;
  logic   core_rst_last = 1'b0;
  integer credit_min = 1;
  integer credit_max = 4;
  integer credits_held = 0;
  integer credit_due [4];
  integer core_cycle = 0;

  task automatic check_word();
    integer tag;
    integer round;

    if ({lw_word, lw_fails} === {MARKER_WORD, 6'd0}) begin
      markers_waiting = markers_waiting + 1;
      markers_read = markers_read + 1;
      marker_time = last_core_edge;
      if (verbose) $display("%0.3f ns: marker read", $realtime);
      if (markers_read > round_count) report_error($sformatf("marker %0d read, only %0d rounds", markers_read, round_count));
      return;
    end

    tag = lw_word[31:0];
    if ($isunknown(lw_word) || $isunknown(lw_fails)) begin
      report_error($sformatf("unknown word read: %h %h", lw_word, lw_fails));
      return;
    end
    if (tag < 0 || tag >= next_tag) begin
      report_error($sformatf("word with tag %0d read, never written", tag));
      return;
    end
    if ({lw_word, lw_fails} !== data_word(tag)) begin
      report_error($sformatf("word %0d read as %h %h", tag, lw_word, lw_fails));
      return;
    end

    round = tag_round[tag];
    words_read = words_read + 1;
    if (markers_waiting == 0) begin
      if (round != read_round || tag != read_tag + 1) begin
        report_error($sformatf("word %0d of round %0d read after word %0d of round %0d", tag, round, read_tag, read_round));
      end
    end else begin
      if (round <= read_round) begin
        report_error($sformatf("marker followed by word %0d of old round %0d (last read round %0d)", tag, round, read_round));
      end else if (tag != round_first_tag[round]) begin
        report_error($sformatf("word %0d read first in round %0d, whose first word is %0d", tag, round, round_first_tag[round]));
      end else if (markers_waiting > round - read_round) begin
        report_error($sformatf("%0d markers before round %0d, last read round %0d", markers_waiting, round, read_round));
      end
      round_marker_read[round] = marker_time;
    end
    if (round_start[round] < core_reset_release) begin
      report_error($sformatf("word %0d of round %0d (started %0.3f) read after the core reset released at %0.3f",
                             tag, round, round_start[round], core_reset_release));
    end
    read_round = round;
    read_tag = tag;
    markers_waiting = 0;
  endtask

  always @(posedge core_clk) begin
    integer oldest;

    core_cycle = core_cycle + 1;
    if (checking && $isunknown(lw_valid)) report_error("lw_valid unknown");
    if (lw_valid === 1'b1) begin
      if (core_rst_last) report_error("lw_valid in the cycle after a core reset edge");
      check_word();
    end

    if (core_rst) begin
      credits_held = 0;
      lw_credit <= 1'b0;
    end else begin
      if (lw_valid === 1'b1) begin
        if (credits_held >= 4) report_error("word read without a credit");
        else begin
          credit_due[credits_held] = core_cycle + credit_min + random_below(credit_max - credit_min + 1, CREDITS);
          credits_held = credits_held + 1;
        end
      end
      oldest = -1;
      for (int index = 0; index < credits_held; index++) begin
        if (credit_due[index] <= core_cycle && (oldest < 0 || credit_due[index] < credit_due[oldest])) oldest = index;
      end
      if (oldest >= 0) begin
        for (int index = oldest; index < 3; index++) credit_due[index] = credit_due[index + 1];
        credits_held = credits_held - 1;
        lw_credit <= 1'b1;
      end else begin
        lw_credit <= 1'b0;
      end
    end

    core_rst_last = core_rst;
    last_core_edge = $realtime;
  end

  task automatic set_credit_delay(input integer low, input integer high);
    credit_min = low;
    credit_max = high;
    for (int index = 0; index < credits_held; index++) begin
      if (credit_due[index] > core_cycle + high) credit_due[index] = core_cycle + high;
    end
  endtask

  // HANDSHAKE EVENTS
  // A request in a random burst may wait for one of these changes, so that
  // it lands in a chosen step of a round.
  localparam int EVENT_KINDS = 14;
  integer event_hits [EVENT_KINDS];

  function automatic logic event_level(input integer kind);
    case (kind)
      0, 1:    event_level = dut.hold_vec;
      2, 3:    event_level = dut.ack_core;
      4, 5:    event_level = dut.ack_core_sync;
      6, 7:    event_level = dut.hold_vec_sync;
      8, 9:    event_level = dut.hold_core_sync;
      10:      event_level = dut.hold_core;
      11:      event_level = fifo_running;
      12:      event_level = dut.write_clear;
      default: event_level = lw_valid;
    endcase
  endfunction

  task automatic wait_event(input integer kind, input real timeout);
    logic   last;
    logic   now;
    logic   wanted;
    real    deadline;

    wanted = (kind < 10) ? kind[0] == 1'b0 : kind != 10;
    deadline = $realtime + timeout;
    last = event_level(kind);
    while ($realtime < deadline) begin
      @(vec_clk or core_clk);
      #(0.001);
      now = event_level(kind);
      if (now !== last && now === wanted) begin
        event_hits[kind] += 1;
        return;
      end
      last = now;
    end
  endtask

  task automatic fire(input integer kind, input integer length);
    case (kind)
      0: vec_rst_request = length;
      1: restart_request = 1;
      default: core_rst_request = length;
    endcase
    if (verbose) $display("%0.3f ns: request %0d length %0d", $realtime, kind, length);
  endtask

  // Edges of a domain reset after a pin pulse of the minimum length, with
  // two or three edges of the reset synchronizer after the release.
  function automatic integer spec_length(input integer kind);
    spec_length = ((kind == 0) ? 16 : 20) + 2 + random_below(2);
  endfunction

  // BURSTS
  string  burst_names [BURST_KINDS] = '{"vec_rst 2 edges", "core_rst 2 edges", "restart pulse",
                                        "vec_rst 16 ns", "core_rst 16 ns", "both 2 edges",
                                        "both 16 ns", "core_rst 2 edges at step 3", "random burst",
                                        "core_rst 2 edges at write_clear"};
  integer burst_runs [BURST_KINDS];
  real    run_longest [BURST_KINDS];
  real    read_longest [BURST_KINDS];
  real    read_shortest [BURST_KINDS];
  real    read_total [BURST_KINDS];
  real    read_overall = 0.0;
  real    run_overall = 0.0;
  integer burst_requests = 0;

  task automatic random_burst();
    integer count;
    integer kind;
    integer length;

    count = 2 + random_below(5);
    for (int index = 0; index < count; index++) begin
      kind = random_below(3);
      length = (random_below(3) == 0) ? 2 : 2 + random_below(23);
      if (random_below(2) == 0) begin
        wait_event(random_below(EVENT_KINDS), 40.0);
        #(random_real(0.0, 2.5));
      end else begin
        #(random_real(0.0, 25.0));
      end
      fire(kind, length);
      burst_requests += 1;
    end
  endtask

  // Any first request, then the shortest core resets, each 0 to 2 ns after
  // write_clear rises. A stale acknowledge across such a reset can release
  // the next hold early, and a round then reads old words or never ends.
  task automatic clear_burst();
    integer count;

    count = 2 + random_below(5);
    fire(random_below(3), 2 + random_below(23));
    #(random_real(0.0, 25.0));
    for (int index = 1; index < count; index++) begin
      wait_event(12, 40.0);
      #(random_real(0.0, 2.0));
      fire(2, 2);
    end
    burst_requests += count;
  endtask

  task automatic run_burst(input integer kind);
    case (kind)
      0: fire(0, 2);
      1: fire(2, 2);
      2: fire(1, 1);
      3: fire(0, spec_length(0));
      4: fire(2, spec_length(2));
      5, 6: begin
        if (random_below(2) == 0) begin
          fire(0, (kind == 5) ? 2 : spec_length(0));
          #(random_real(0.0, 3.0));
          fire(2, (kind == 5) ? 2 : spec_length(2));
        end else begin
          fire(2, (kind == 5) ? 2 : spec_length(2));
          #(random_real(0.0, 3.0));
          fire(0, (kind == 5) ? 2 : spec_length(0));
        end
      end
      // A restart starts a round, and each core reset lands as the vector
      // side clears its write pointer in the round that the last one started
      7: begin
        fire(1, 1);
        for (int index = 0; index < 12; index++) begin
          wait_event(12, 40.0);
          #(random_real(0.0, 2.0));
          fire(2, 2);
          burst_requests += 1;
        end
      end
      8: random_burst();
      default: clear_burst();
    endcase
  endtask

  task automatic traffic(input real duration);
    write_percent = 5 + random_below(96);
    case (random_below(4))
      0: set_credit_delay(1, 1);
      1: set_credit_delay(1, 6);
      2: set_credit_delay(4, 30);
      default: set_credit_delay(20, 120);
    endcase
    writes_on = 1;
    #(duration);
  endtask

  // Every word of the present round is read once writes stop.
  task automatic drain_and_check(input integer burst);
    integer round;

    writes_on = 0;
    set_credit_delay(1, 4);
    #(DRAIN_TIME);
    round = round_count;
    if (fifo_running !== 1'b1) begin
      report_error($sformatf("burst %0d: FIFO not running %0.3f ns after the last release", burst, $realtime - last_release));
    end else if (round_first_tag[round] < 0) begin
      report_error($sformatf("burst %0d: round %0d received no word", burst, round));
    end else if (read_round != round || read_tag != round_last_tag[round] || markers_waiting != 0) begin
      report_error($sformatf("burst %0d: round %0d wrote words %0d to %0d, read stopped at word %0d of round %0d",
                             burst, round, round_first_tag[round], round_last_tag[round], read_tag, read_round));
    end
  endtask

  // MAIN SEQUENCE
  initial begin
    integer kind;
    integer rounds_before;
    integer round;
    real    release_time;
    real    run_time;
    real    read_time;

    if (!$value$plusargs("bursts=%d", burst_count)) burst_count = 300;
    if (!$value$plusargs("burst_kind=%d", burst_kind)) burst_kind = -1;
    if (!$value$plusargs("bound=%f", run_bound)) run_bound = 40.0;
    if (!$value$plusargs("verbose=%d", verbose)) verbose = 0;
    $display("fifo_sim: seed %0d bursts %0d of kind %0d FIFO_DEPTH %0d", seed_value, burst_count, burst_kind, FIFO_DEPTH);
    for (int index = 0; index < BURST_KINDS; index++) begin
      burst_runs[index] = 0;
      run_longest[index] = 0.0;
      read_longest[index] = 0.0;
      read_shortest[index] = 1.0e9;
      read_total[index] = 0.0;
    end
    for (int index = 0; index < EVENT_KINDS; index++) event_hits[index] = 0;
    for (int row = 0; row < 3; row++) for (int column = 0; column < 3; column++) requests_in_state[row][column] = 0;
    round_first_tag[0] = -1;
    round_last_tag[0] = -1;
    round_start[0] = 0.0;

    // Power-up with every flop unknown
    writes_on = 1;
    set_credit_delay(1, 4);
    while (!requests_idle()) @(posedge vec_clk or posedge core_clk);
    #(SETTLE_TIME);
    if (fifo_running !== 1'b1) report_error("FIFO not running after power-up");
    checking = 1;
    drain_and_check(-1);

    for (int burst = 0; burst < burst_count; burst++) begin
      traffic(random_real(20.0, 300.0));

      kind = random_below(20);
      if (burst_kind >= 0) kind = burst_kind;
      else if (kind >= 11) kind = 8;
      else if (kind >= 9) kind = 9;
      else if (kind >= 7) kind = 7;
      rounds_before = round_count;
      run_burst(kind);
      while (!requests_idle()) @(posedge vec_clk or posedge core_clk);
      release_time = last_release;

      // Time to run again, with prompt credits
      set_credit_delay(1, 4);
      write_percent = 20 + random_below(81);
      #(SETTLE_TIME);
      round = round_count;
      if (round_start[round] < release_time) begin
        report_error($sformatf("burst %0d (%s): no round after the last release at %0.3f", burst, burst_names[kind], release_time));
      end else if (round_marker_read[round] < release_time) begin
        report_error($sformatf("burst %0d (%s): marker of round %0d not read", burst, burst_names[kind], round));
      end else begin
        run_time = round_start[round] - release_time;
        read_time = round_marker_read[round] - release_time;
        if (read_time > run_bound) begin
          report_error($sformatf("burst %0d (%s): marker read %0.3f ns after the last release, bound %0.1f",
                                 burst, burst_names[kind], read_time, run_bound));
        end
        burst_runs[kind] += 1;
        read_total[kind] += read_time;
        if (run_time > run_longest[kind]) run_longest[kind] = run_time;
        if (read_time > read_longest[kind]) read_longest[kind] = read_time;
        if (read_time < read_shortest[kind]) read_shortest[kind] = read_time;
        if (run_time > run_overall) run_overall = run_time;
        if (read_time > read_overall) read_overall = read_time;
        if (verbose) $display("%0.3f ns: burst %0d %s rounds %0d run %0.3f read %0.3f", $realtime, burst,
                              burst_names[kind], round - rounds_before, run_time, read_time);
      end
      drain_and_check(burst);

      // No round may start without a request
      rounds_before = round_count;
      traffic(random_real(20.0, 100.0));
      if (round_count != rounds_before) report_error($sformatf("burst %0d: round started during traffic", burst));
      drain_and_check(burst);
    end

    // SUMMARY
    $display("fifo_sim: seed %0d rounds %0d markers read %0d words written %0d read %0d FIFO full cycles %0d",
             seed_value, round_count, markers_read, next_tag, words_read, full_cycles);
    $display("fifo_sim: seed %0d requests (vec_rst restart core_rst) in RUN %0d %0d %0d HOLD %0d %0d %0d WAIT %0d %0d %0d",
             seed_value, requests_in_state[0][0], requests_in_state[1][0], requests_in_state[2][0],
             requests_in_state[0][1], requests_in_state[1][1], requests_in_state[2][1],
             requests_in_state[0][2], requests_in_state[1][2], requests_in_state[2][2]);
    $display("fifo_sim: seed %0d held requests %0d, reset entry edges %0d, reset edges with ack_core_sync high %0d, burst requests %0d",
             seed_value, pending_sets, entry_branches, stale_entries, burst_requests);
    $write("fifo_sim: seed %0d event triggers", seed_value);
    for (int index = 0; index < EVENT_KINDS; index++) $write(" %0d", event_hits[index]);
    $write("\n");
    for (int index = 0; index < BURST_KINDS; index++) begin
      if (burst_runs[index] > 0) begin
        $display("fifo_time: seed %0d kind %0d runs %0d run_max %0.3f read_min %0.3f read_mean %0.3f read_max %0.3f  %s",
                 seed_value, index, burst_runs[index], run_longest[index], read_shortest[index],
                 read_total[index] / burst_runs[index], read_longest[index], burst_names[index]);
      end
    end
    $display("fifo_sim: seed %0d longest run %0.3f ns, longest read %0.3f ns after the last release (bound %0.1f ns)",
             seed_value, run_overall, read_overall, run_bound);
    if (error_count == 0) $display("fifo_sim: seed %0d PASS (burst kind %0d)", seed_value, burst_kind);
    else $display("fifo_sim: seed %0d FAIL with %0d errors", seed_value, error_count);
    $finish;
  end

  // HANDSHAKE TRACE
  real trace_from;

  initial begin
    if ($value$plusargs("trace_from=%f", trace_from)) begin
      #(trace_from);
      forever begin
        @(dut.hold_vec or dut.wait_vec or dut.flush_pending or dut.ack_core_sync or dut.hold_core_sync
          or dut.hold_vec_sync or dut.ack_core or dut.hold_core or dut.write_clear or dut.write_clear_last
          or dut.write_gray or dut.write_gray_sync or dut.read_gray or dut.read_gray_sync or vec_rst or restart
          or core_rst or lw_valid or dut.credit);
        #(0.0001);
        $display("%0.3f vec: rst %b restart %b hold %b wait %b pending %b ack_sync %b hold_core_sync %b clear %b%b wbin %0d rsync %h | core: rst %b hold_vec_sync %b ack %b hold_core %b rbin %0d wsync %h credit %0d valid %b",
                 $realtime, vec_rst, restart, dut.hold_vec, dut.wait_vec, dut.flush_pending, dut.ack_core_sync,
                 dut.hold_core_sync, dut.write_clear, dut.write_clear_last, dut.write_bin, dut.read_gray_sync,
                 core_rst, dut.hold_vec_sync, dut.ack_core, dut.hold_core, dut.read_bin, dut.write_gray_sync,
                 dut.credit, lw_valid);
      end
    end
  end

  // Stop a run that makes no progress
  initial begin
    #(1.0e7);
    report_error("time limit reached");
    $display("fifo_sim: seed %0d FAIL", seed_value);
    $finish;
  end

endmodule
