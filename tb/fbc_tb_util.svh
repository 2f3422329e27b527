    // HELPERS
    function logic [9:0] chan_addr(int ch, logic [6:0] offset);
      logic [1:0] number = ch[1:0];
      return {1'b1, number, offset};
    endfunction

    // Own generator, so that a run repeats whatever the simulator does with $urandom.
    function logic [31:0] rand32();
      rng = rng ^ (rng << 13);
      rng = rng ^ (rng >> 7);
      rng = rng ^ (rng << 17);
      return rng[63:32] ^ rng[31:0];
    endfunction

    function int unsigned below(int unsigned limit);
      return (limit == 0) ? 0 : rand32() % limit;
    endfunction

    function logic [63:0] rand64();
      return {rand32(), rand32()};
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction

    // ERRORS AND VERDICT
    function void fail(string text);
      errors++;
      $display("ERROR at %0.3f ns: %s", $realtime, text);
      if (errors >= 25) begin
        $display("BENCH FAIL: %0d errors, run stopped", errors);
        $finish;
      end
    endfunction

    task finish_run();
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d errors", errors);
      $finish;
    endtask
