    // RUNS
    task run_workload();
      watchdog_ns = 60000.0;
      phase_reset_values();
      arm_logging();
      phase_latency();
      phase_sparse(2400);
      phase_dense_rate(900);
      phase_flush_rule(16);
      phase_merge_order();
      run_case("sparse");
      run_case("r2_single");
      check_perf();
    endtask

    task run_cap();
      watchdog_ns = 80000.0;
      arm_logging();
      phase_cap();
      run_case("cap_small");
      run_case("cap_max");
      check_perf();
    endtask

    task run_overflow();
      watchdog_ns = 80000.0;
      arm_logging();
      phase_back_to_back(9, 16);
      phase_back_to_back(10, 16);
      phase_overflow();
      phase_single_channel(3, 1200);
      run_case("dense");
      run_case("random");
      check_perf();
    endtask

    task run_registers();
      watchdog_ns = 120000.0;
      phase_reset_values();
      phase_registers();
      arm_logging();
      phase_counters();
      phase_arm_states();
      phase_channel_restart();
      phase_arm_unsynced(2);
      phase_arm_held(1400);
      phase_enable_toggle();
      phase_meeting();
      phase_counter_reads(1600);
      check_perf();
    endtask

    task run_reset_each();
      watchdog_ns = 100000.0;
      arm_logging();
      for (int ch = 0; ch < 4; ch++)
        phase_vec_reset_alone(ch);
      for (int ch = 0; ch < 4; ch++)
        phase_vec_first_cycle(ch);
      phase_core_reset_alone(2);
      phase_core_reset_alone(-1);
      phase_arm_in_core_reset(6);
      phase_ctl_reset_alone();
      phase_test_mode();
    endtask

    task run_reset_all();
      watchdog_ns = 80000.0;
      arm_logging();
      phase_all_resets(6);
      phase_transfer_sweep(-2, 16, 12.0, 1.0);
      phase_all_handshake_sweep(16);
    endtask

    task run_reset_min();
      watchdog_ns = 100000.0;
      arm_logging();
      phase_transfer_sweep(-1, 24, 14.0, 0.8);
      phase_transfer_sweep(1, 18, 14.0, 1.0);
      phase_handshake_sweep(48, 60);
      phase_read_sweep(48, top_reads ? 60 : 0);
      phase_ctl_reset_sweep();
    endtask

    task run_random();
      watchdog_ns = 100000.0;
      arm_logging();
      phase_random(24);
    endtask

    task run_review_r1();
      watchdog_ns = 60000.0;
      arm_logging();
      phase_long_dense(5200);
      run_case("r1_long");
    endtask

    task run_review_r3();
      watchdog_ns = 40000.0;
      arm_logging();
      phase_stuck_pin();
      run_case("r3_stuck");
    endtask

    task run_review_r6();
      watchdog_ns = 60000.0;
      arm_logging();
      phase_overflow_ends();
      run_case("r6_short");
      phase_deep_folds(220);
      phase_order_lost(300);
      run_case("order_lost");
    endtask

    task run_review_drain_hold();
      watchdog_ns = 60000.0;
      arm_logging();
      phase_ready_low(300);
      run_case("dir_full");
    endtask

    task end_run();
      drn_mode = READY_ALWAYS;
      wait_quiet();
      if (log_live && !rx_order_lost)
        check_top_status();
      finish_epoch();
      $display("fbc_tb: %0d patterns checked, %0d of them against the model, %0d escapes, %0d capped", patterns_checked,
               model_patterns, escapes_seen, caps_seen);
      $display("fbc_tb: %0d patterns closed by a reset, %0d register accesses", reset_closes, reg_accesses);
      finish_run();
    endtask

    task run();
      case (test_name)
        "workload":          run_workload();
        "cap":               run_cap();
        "overflow":          run_overflow();
        "registers":         run_registers();
        "reset_each":        run_reset_each();
        "reset_all":         run_reset_all();
        "reset_min":         run_reset_min();
        "random":            run_random();
        "review_r1":         run_review_r1();
        "review_r3":         run_review_r3();
        "review_r6":         run_review_r6();
        "review_drain_hold": run_review_drain_hold();
        default:             fail($sformatf("unknown test %s", test_name));
      endcase
      end_run();
    endtask
