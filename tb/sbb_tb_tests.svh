  // common steps

  function automatic longint time_ns(longint edge_index);
    return longint'((real'(edge_index) + 0.5) * period_ns);
  endfunction

  task automatic wait_copy_command(input int timeout, input string what);
    wait_copy_count(copy_commands + 1, timeout, what);
  endtask

  task automatic wait_copy_count(input int target, input int timeout, input string what);
    longint start;
    start = cycle;
    while (copy_commands < target) begin
      tick();
      if (cycle - start > timeout) begin
        error($sformatf("%s: no copy command within %0d cycles", what, timeout));
        return;
      end
    end
  endtask

  task automatic wait_copy_done(input int timeout, input string what);
    longint start;
    start = cycle;
    while (copy_outstanding) begin
      tick();
      if (cycle - start > timeout) begin
        error($sformatf("%s: copy not finished within %0d cycles", what, timeout));
        return;
      end
    end
  endtask

  task automatic arm_swap(input int hot, input int cold);
    expect_hot = hot;
    expect_cold = cold;
    drain_candidate[hot] = 1;
    drain_candidate[cold] = 1;
    cpy_allowed = 1;
  endtask

  task automatic plan_copy(input int delay, input bit fails, input bit from_rise = 0);
    plan_delay.push_back(delay);
    plan_error.push_back(fails);
    plan_from_rise.push_back(from_rise);
  endtask

  // counts that make hot the hottest far range and cold the coldest near range
  // MIGRATE is cleared meanwhile, so that no scan ranks a half-written table
  task automatic set_ranking(input int hot, input int hot_count, input int cold, input int clear_list [$],
                             input int cold_count = 0);
    logic [31:0] ctrl;
    ctrl = m_ctrl;
    if (ctrl[1]) begin
      set_ctrl(ctrl[0], 0, int'(ctrl[11:8]));
      wait_status(ST_MIG_BUSY, 1'b0, 20000, "migration idle before the counts are set");
    end
    for (int r = 0; r < RANGES; r++)
      if (place_near(count_meta[0][r])) begin
        write_count(TABLE_COUNT0, r, r == cold ? cold_count : (r == 0 ? 5000 : 3000));
        write_count(TABLE_COUNT1, r, 0);
      end
    foreach (clear_list[i]) begin
      write_count(TABLE_COUNT0, clear_list[i], 0);
      write_count(TABLE_COUNT1, clear_list[i], 0);
    end
    write_count(TABLE_COUNT0, hot, hot_count);
    write_count(TABLE_COUNT1, hot, 20);
    if (ctrl[1])
      set_ctrl(ctrl[0], 1, int'(ctrl[11:8]));
  endtask

  // a finished swap leaves both replicas, the count words and the owner map consistent
  task automatic expect_swap_state(input int hot, input int cold, input string what);
    logic [31:0] data;
    expect_remap(hot, what);
    expect_remap(cold, what);
    expect_count_word(TABLE_COUNT0, hot, -1, what);
    expect_count_word(TABLE_COUNT1, hot, -1, what);
    expect_count_word(TABLE_COUNT0, cold, -1, what);
    expect_count_word(TABLE_COUNT1, cold, -1, what);
    if (place_near(count_meta[0][hot]))
      expect_owner(place_frame(count_meta[0][hot]), what);
    if (place_near(count_meta[0][cold]))
      expect_owner(place_frame(count_meta[0][cold]), what);
    reg_expect(REG_LAST_SWAP, last_swap_value(hot, cold), LAST_SWAP_MASK, {" (LAST_SWAP, ", what, ")"});
    reg_expect(REG_STATUS, 32'(model_gen) << ST_GEN, 32'h1 << ST_GEN, {" (STATUS.GEN, ", what, ")"});
  endtask

  task automatic wait_drain_end(input string what);
    wait_status(ST_DRAINING, 1'b0, 20000, what);
    wait_cycles(20);
  endtask

  // workload: sustained traffic on both ports, every unit active

  task automatic test_workload(input bit short_run);
    int sample_set [$];
    int counts [2][8];
    int window_length;
    logic [31:0] data;

    watchdog_cycles = 150000;
    phase = "setup";
    bring_up(16'h0123, 1, 40, 512, 1024, 0);
    reg_write(REG_EPOCH, 32'd3000);
    reg_write(REG_HYSTERESIS, 32'h1FFFF);
    set_rate(0, 'h200);
    set_burst(0, 'h1000);
    set_rate(1, 'h080);
    set_burst(1, 'h0C00);
    set_rate(2, 'h010);
    set_burst(2, 'h1800);
    set_rate(3, 'h400);
    set_burst(3, 'h4000);

    for (int i = 0; i < (short_run ? 8 : 48); i++) begin
      int r;
      r = rand_range(0, RANGE_MASK);
      remap_write(r, random_entry(85));
    end
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < 8; i++)
        hot_ranges[p].push_back(rand_range(0, RANGE_MASK));
      traffic_mix(p, 25, 15, 5);
    end
    alias_ranges = hot_ranges[0];
    cpl_delay_min = 4;
    cpl_delay_max = 40;
    occ_random = 1;
    occ_active_percent[0] = 80;
    occ_active_percent[1] = 40;
    inj_on = 1;
    inj_percent = 30;
    set_ctrl(1, 1, 2);
    traffic(100, 100);

    phase = "warm-up";
    wait_cycles(300);

    phase = "throughput";
    window_length = short_run ? 400 : 4000;
    window_start = cycle + 2;
    window_end = window_start + window_length;
    $display("FIGURE power_from_ns %0d", time_ns(window_start));
    while (cycle < window_end) begin
      check_level(rand_range(0, 31));
      if (chance(20))
        check_sum(rand_range(0, 1));
      if (chance(20))
        read_status(data);
    end
    $display("FIGURE power_to_ns %0d", time_ns(window_end));
    $display("FIGURE lookups_per_kcycle %0d", window_responses * 1000 / window_length);
    if (window_responses != 2 * window_length)
      error($sformatf("%0d lookups in %0d cycles of back-to-back requests on both ports, expected %0d",
                      window_responses, window_length, 2 * window_length));

    phase = "table access under traffic";
    for (int i = 0; i < (short_run ? 2 : 10); i++) begin
      int r;
      r = hot_ranges[i % 2][rand_range(0, 7)];
      remap_write(r, random_entry(90));
      expect_remap(hot_ranges[(i + 1) % 2][rand_range(0, 7)], "remap read under traffic");
      expect_count_word(TABLE_COUNT0 + (i % 2), hot_ranges[i % 2][rand_range(0, 7)], -1, "count read under traffic");
      expect_owner(rand_range(512, 1535), "owner read under traffic");
      check_level(rand_range(0, 31));
    end

    phase = "drain";
    quiesce();
    expect_inflight_zero("after the workload");
    reg_read(REG_SAMPLE_DROPS, data);
    note($sformatf("sample drops: port 0 %0d, port 1 %0d", data[15:0], data[31:16]));
    $display("FIGURE lookup_latency_max %0d", latency_max);
    if (latency_max != LOOKUP_LATENCY)
      error($sformatf("lookup latency reached %0d cycles", latency_max));
    if (short_run)
      return;

    // exact sample counts, one in 2^shift of the in-window lookups from the first after reset
    phase = "sampling";
    set_ctrl(1, 0, 3);
    wait_status(ST_MIG_BUSY, 1'b0, 4000, "scan before sampling");
    for (int i = 0; i < 8; i++) begin
      int r;
      do r = rand_range(0, RANGE_MASK); while (!entry[r][15] || r inside {sample_set});
      sample_set.push_back(r);
    end
    for (int shift = 3; shift >= 0; shift -= 3) begin
      logic [31:0] drops;
      set_ctrl(1, 0, shift);
      foreach (sample_set[i]) begin
        write_count(TABLE_COUNT0, sample_set[i], 0);
        write_count(TABLE_COUNT1, sample_set[i], 0);
        samples_expected[0][sample_set[i]] = 0;
        samples_expected[1][sample_set[i]] = 0;
      end
      reg_read(REG_SAMPLE_DROPS, drops);
      for (int p = 0; p < 2; p++) begin
        hot_ranges[p] = sample_set;
        traffic_mix(p, 80, 20, 0);
      end
      traffic(100, 100);
      wait_cycles(1000);
      quiesce();
      reg_expect(REG_SAMPLE_DROPS, drops, 32'hFFFF_FFFF, " (SAMPLE_DROPS with the banks free)");
      for (int p = 0; p < 2; p++)
        foreach (sample_set[i]) begin
          int count;
          read_count(TABLE_COUNT0 + p, sample_set[i], count);
          counts[p][i] = count;
          if (count != samples_expected[p][sample_set[i]])
            error($sformatf("port %0d range %0d counted %0d samples at shift %0d, expected %0d", p, sample_set[i], count,
                            shift, samples_expected[p][sample_set[i]]));
        end
    end

    // the ranking scan halves every count and keeps residency and frame
    phase = "scan";
    set_ctrl(1, 1, 0);
    wait_status(ST_MIG_BUSY, 1'b1, 8000, "epoch scan start");
    wait_status(ST_MIG_BUSY, 1'b0, 8000, "epoch scan end");
    set_ctrl(1, 0, 0);
    for (int p = 0; p < 2; p++)
      foreach (sample_set[i])
        expect_count_word(TABLE_COUNT0 + p, sample_set[i], counts[p][i] >> 1, "after one scan");
    expect_sticky(32'h0, "after the workload");
  endtask

  // idle: nothing moves, then each clock gate wakes on its first event

  task automatic test_idle();
    logic [31:0] data;
    longint lowered;
    longint idle_start;
    longint idle_stop;
    bit seen;

    watchdog_cycles = 80000;
    phase = "setup";
    bring_up(16'h0042, 0, 33, 0, 1024, 1024);
    set_rate(1, 'h020);
    set_burst(1, 'h0C00);
    reg_write(REG_EPOCH, 32'd3000);
    set_ctrl(1, 0, 1);
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < 4; i++)
        hot_ranges[p].push_back(rand_range(0, RANGE_MASK));
      traffic_mix(p, 30, 20, 0);
    end
    traffic(60, 60);
    wait_cycles(300);
    quiesce();
    expect_inflight_zero("before idle");
    expect_sticky(32'h0, "before idle");

    phase = "idle";
    idle_start = cycle;
    $display("FIGURE idle_from_ns %0d", time_ns(idle_start));
    repeat (20000) begin
      tick();
      if (rsp_valid !== 2'b00 || cpy_cmd_valid !== 1'b0 || seam_throttle !== 32'h0 || irq !== 1'b0 ||
          req_ready !== 2'b11 || axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0) begin
        error($sformatf("idle: outputs moved (rsp %b, copy %b, throttle %h, irq %b, ready %b)",
                        rsp_valid, cpy_cmd_valid, seam_throttle, irq, req_ready));
        break;
      end
    end
    idle_stop = cycle;
    $display("FIGURE idle_to_ns %0d", time_ns(idle_stop));
    reg_expect(REG_STATUS, 32'h0000_0001, 32'h0000_1F17, " (STATUS after idle)");
    expect_inflight_zero("after idle");
    reg_expect(REG_NEAR_SUM, 32'h0, 32'h003F_FFFF, " (NEAR_SUM after idle)");
    reg_expect(REG_FAR_SUM, 32'h0, 32'h003F_FFFF, " (FAR_SUM after idle)");
    reg_expect(REG_THROTTLE, 32'h0, 32'hFFFF_FFFF, " (THROTTLE after idle)");
    reg_expect(REG_LEVEL, 32'h0, 32'h0003_FFFF, " (LEVEL[0] after idle)");
    reg_expect(REG_LEVEL + 16'd124, 32'h0, 32'h0003_FFFF, " (LEVEL[31] after idle)");

    phase = "wake: request";
    directed[0].push_back(window_addr(7));
    req_on[0] = 1;
    wait_cycles(20);
    req_on[0] = 0;

    phase = "wake: completion";
    cpl_budget[1] = 0;
    directed[1].push_back(outside_addr(9));
    req_on[1] = 1;
    wait_cycles(20);
    req_on[1] = 0;
    wait_cycles(300);
    reg_expect(REG_INFLIGHT + 16'h4, 32'h0000_0001, 32'h0FFF_0FFF, " (INFLIGHT1 with a completion owed)");
    cpl_budget[1] = -1;
    wait_cycles(20);
    expect_inflight_zero("after a completion during idle");

    phase = "wake: filter";
    for (int k = 0; k < 2; k++) begin
      int c;
      c = k == 0 ? 5 : 20;
      wait_cycles(200);
      single_sample(c, 77);
      seen = 0;
      repeat (10) begin
        check_level(c);
        reg_read(REG_LEVEL + 16'(4 * c), data);
        seen |= data != 0;
      end
      if (!seen)
        error($sformatf("a single sample of 77 on channel %0d never reached LEVEL", c));
    end

    phase = "wake: throttle";
    wait_cycles(100);
    single_injection(3, 1);
    wait_cycles(3);
    if (seam_throttle[13] !== 1'b1)
      error("the first injection after idle did not raise the throttle of a bucket at 3 tokens");
    wait_cycles(100);
    inj_on = 0;

    phase = "wake: counter";
    write_count(TABLE_COUNT0, 33, 0);
    wait_cycles(200);
    directed[0].push_back(window_addr(33));
    directed[0].push_back(window_addr(33));
    req_on[0] = 1;
    wait_cycles(20);
    req_on[0] = 0;
    quiesce();
    expect_count_word(TABLE_COUNT0, 33, 1, "two lookups after idle at shift 1");

    // a lowered EPOCH reloads the timer at once
    phase = "wake: epoch";
    reg_write(REG_EPOCH, 32'd60000);
    set_ctrl(1, 1, 1);
    wait_cycles(300);
    reg_expect(REG_STATUS, 32'h0, 32'h1 << ST_MIG_BUSY, " (MIG_BUSY before EPOCH is lowered)");
    reg_write(REG_EPOCH, 32'd500);
    lowered = write_act;
    wait_status(ST_MIG_BUSY, 1'b1, 4000, "epoch after idle");
    if (read_act > lowered + 500 + 24)
      error($sformatf("the scan was first seen %0d cycles after EPOCH was lowered to 500", read_act - lowered));
    set_ctrl(1, 0, 1);
    wait_status(ST_MIG_BUSY, 1'b0, 4000, "scan after idle");
    expect_count_word(TABLE_COUNT0, 33, 0, "after the scan");
    expect_sticky(32'h0, "after idle");

    // a request presented in the last ready cycle after ENABLE is cleared while
    // idle is taken and counted, and RUN falls only after its response
    for (int p = 0; p < 2; p++) begin
      logic [1:0] resp;
      logic [31:0] expected;
      phase = $sformatf("stop with a request on port %0d", p);
      hold_one_gen = model_gen;
      hold_one_armed = 1;
      stop_probe_addr[p] = window_addr(40 + p);
      stop_probe[p] = 1;
      axi_write_and_read(REG_CTRL, 32'h0000_0100, p == 0 ? REG_INFLIGHT : REG_STATUS, resp, data);
      if (resp !== RESP_OKAY)
        error("clearing ENABLE answered an error");
      if (stop_probe_taken[p] != write_act + 1)
        error($sformatf("the request presented after ENABLE was cleared at edge %0d was taken at %0d", write_act,
                        stop_probe_taken[p]));
      expected = p == 0 ? 32'h1 << (model_gen ? 16 : 0) : 32'h1 << ST_RUN;
      if (data !== expected)
        error($sformatf("%s reads %h %0d edges after ENABLE was cleared, expected %h", p == 0 ? "INFLIGHT0" : "STATUS",
                        data, read_act - write_act, expected));
      wait_status(ST_RUN, 1'b0, 200, phase);
      expect_inflight_zero("after RUN fell with a completion owed");
      release_held_completion();
      wait_cycles(20);
      set_ctrl(1, 0, 1);
      expect_inflight_zero("after a completion presented while RUN was 0");
    end
  endtask

  // migration: swap, copy error, late copy, drain time-out, stop during a drain

  task automatic migrate_traffic(input int hot, input int cold);
    int others [$];
    others = '{hot, cold, hot ^ 1, cold ^ 1, 0};
    for (int p = 0; p < 2; p++) begin
      hot_ranges[p] = others;
      traffic_mix(p, 50, 10, 10);
    end
    alias_ranges = '{hot, cold};
  endtask

  task automatic test_migrate();
    int empty [$];
    int base;
    logic [31:0] data;

    watchdog_cycles = 300000;
    phase = "setup";
    bring_up(16'h00A5, 0, 44, 100, 4, 0);
    data_check = 1;
    for (int i = 0; i < 5; i++)
      expect_remap(i == 4 ? RANGE_MASK : (i == 3 ? 700 : i * 2), "after init");
    expect_owner(100, "after init");
    expect_owner(103, "after init");
    expect_owner(104, "after init");
    expect_owner(0, "after init");
    expect_count_word(TABLE_COUNT0, 3, 0, "after init");
    expect_count_word(TABLE_COUNT1, 700, 0, "after init");
    reg_write(REG_EPOCH, 32'd3000);
    reg_write(REG_COPY_WAIT, 32'd400);
    set_irq_enable(STICKY_MASK);
    cpy_ready_percent = 60;
    copy_delay = 80;
    set_ranking(700, 1000, 3, empty);
    migrate_traffic(700, 3);
    swap_window = 1;
    set_ctrl(1, 1, 15);
    traffic(70, 70);

    // no swap while the near channels are busy
    phase = "near threshold";
    reg_write(REG_NEAR_THRESHOLD, 32'd5000);
    occ_value[0] = 20;
    wait_cycles(7000);
    reg_expect(REG_LAST_SWAP, 32'h0, LAST_SWAP_MASK, " (LAST_SWAP with near channels busy)");
    expect_sticky(32'h0, "near threshold");
    occ_value[0] = 0;
    reg_write(REG_NEAR_THRESHOLD, NEAR_THRESHOLD_RESET);

    // the hottest range is near, so the second hottest is swapped; port 1 sends
    // only out-of-window aliases of the draining ranges and other ranges, so none
    // of its requests may be held
    phase = "swap";
    hot_ranges[1] = '{5, 6, 1000};
    traffic_mix(1, 30, 10, 40);
    arm_swap(700, 3);
    plan_copy(400 - 1, 0, 1);
    wait_copy_command(10000, phase);
    wait_copy_done(2000, phase);
    wait_drain_end(phase);
    expect_swap_state(700, 3, phase);
    expect_sticky(32'h1 << ST_SWAP_DONE, phase);
    clear_sticky();
    cpy_allowed = 0;

    // copy error, then the same swap retried and done late with the next epoch due
    phase = "copy error";
    set_ranking(1500, 1000, 700, '{3});
    migrate_traffic(1500, 700);
    arm_swap(1500, 700);
    plan_copy(80, 1);
    plan_copy(3900, 0);
    base = copy_commands;
    wait_copy_count(base + 1, 10000, phase);
    wait_copy_done(2000, phase);
    wait_drain_end(phase);
    expect_swap_state(1500, 700, phase);
    expect_sticky(32'h1 << ST_COPY_ERROR, phase);
    clear_sticky();

    // COPY_LATE while the engine still holds ready low
    phase = "late copy";
    cpy_ready_percent = 0;
    while (cpy_cmd_valid !== 1'b1)
      tick();
    wait_cycles(420);
    reg_expect(REG_STATUS, 32'h1 << ST_COPY_LATE, 32'h1 << ST_COPY_LATE, " (COPY_LATE before the command is taken)");
    if (copy_commands != base + 1)
      error("the copy command was taken while ready was low");
    cpy_ready_percent = 60;
    wait_copy_count(base + 2, 10000, phase);
    wait_status(ST_COPY_LATE, 1'b1, 3000, phase);
    if (irq !== 1'b1)
      error("COPY_LATE set without the interrupt");
    wait_copy_done(6000, phase);
    wait_drain_end(phase);
    expect_swap_state(1500, 700, phase);
    expect_sticky((32'h1 << ST_COPY_LATE) | (32'h1 << ST_SWAP_DONE), phase);
    clear_sticky();
    cpy_allowed = 0;
    wait_cycles(1000);
    expect_sticky(32'h0, "one COPY_LATE a command");

    // a completion held past the drain time-out and the next epoch
    phase = "drain time-out";
    hold_one_gen = model_gen;
    hold_one_armed = 1;
    wait_cycles(20);
    if (hold_one_armed)
      error("no response to hold a completion of");
    reg_write(REG_DRAIN_TIMEOUT, 32'd300);
    set_ranking(1200, 1000, 1, '{700});
    migrate_traffic(1200, 1);
    drain_candidate[1200] = 1;
    drain_candidate[1] = 1;
    expect_hot = 1200;
    expect_cold = 1;
    wait_status(ST_DRAIN_TIMEOUT, 1'b1, 10000, phase);
    model_gen = !model_gen;
    flip_count++;
    reg_expect(REG_LAST_SWAP, last_swap_value(1200, 1), LAST_SWAP_MASK, " (LAST_SWAP after the time-out)");
    wait_status(ST_SWAP_SKIPPED, 1'b1, 10000, "swap skipped with a completion owed");
    expect_remap(1200, "after the time-out");
    expect_remap(1, "after the time-out");
    release_held_completion();
    cpy_allowed = 1;
    plan_copy(60, 0);
    wait_copy_command(10000, "swap after the completion returned");
    wait_copy_done(2000, phase);
    wait_drain_end(phase);
    expect_swap_state(1200, 1, phase);
    expect_sticky((32'h1 << ST_DRAIN_TIMEOUT) | (32'h1 << ST_SWAP_SKIPPED) | (32'h1 << ST_SWAP_DONE), phase);
    clear_sticky();
    cpy_allowed = 0;
    reg_write(REG_DRAIN_TIMEOUT, DRAIN_TIMEOUT_RESET);

    // clearing ENABLE during a drain lets the swap finish after every old completion
    phase = "stop during drain";
    set_ranking(1800, 1000, 2, '{1});
    migrate_traffic(1800, 2);
    cpl_delay_min = 200;
    cpl_delay_max = 300;
    arm_swap(1800, 2);
    plan_copy(60, 0);
    wait_status(ST_DRAINING, 1'b1, 10000, phase);
    set_ctrl(0, 1, 15);
    wait_copy_command(4000, phase);
    wait_copy_done(2000, phase);
    wait_drain_end(phase);
    quiesce();
    wait_status(ST_RUN, 1'b0, 2000, "RUN after the stop");
    expect_inflight_zero("after the stop");
    expect_swap_state(1800, 2, phase);
    expect_sticky(32'h1 << ST_SWAP_DONE, phase);
    clear_sticky();
    cpy_allowed = 0;
    cpl_delay_min = 4;
    cpl_delay_max = 30;
    set_ctrl(1, 1, 15);
    traffic(70, 70);
    wait_cycles(1500);

    // a done with no command outstanding is ignored
    phase = "stray done";
    stray_done_pulses = 2;
    wait_cycles(20);
    expect_sticky(32'h0, phase);
    expect_remap(1800, phase);
    expect_remap(2, phase);

    // ENABLE cleared during the scan: the scan ends without a swap
    phase = "stop during scan";
    set_ranking(1900, 1000, 1500, '{2});
    migrate_traffic(1900, 1500);
    drain_candidate[1900] = 1;
    drain_candidate[1500] = 1;
    wait_status(ST_MIG_BUSY, 1'b1, 10000, phase);
    set_ctrl(0, 1, 15);
    wait_status(ST_RUN, 1'b0, 4000, "RUN after a stop during the scan");
    reg_expect(REG_LAST_SWAP, last_swap_value(1800, 2), LAST_SWAP_MASK, " (LAST_SWAP after a stop during the scan)");
    quiesce();
    expect_inflight_zero(phase);

    // ENABLE cleared while the copy runs: RUN and the locks hold until the replay ends
    phase = "stop during copy";
    arm_swap(1900, 1500);
    plan_copy(400, 0, 1);
    set_ctrl(1, 1, 15);
    traffic(70, 70);
    wait_copy_command(10000, phase);
    set_ctrl(0, 1, 15);
    reg_expect(REG_STATUS, 32'h1, 32'h1, " (RUN during a stopped copy)");
    reg_write(REG_WINDOW, 32'h0000_00A6, 4'hF, RESP_SLVERR);
    wait_copy_done(2000, phase);
    wait_drain_end(phase);
    wait_status(ST_RUN, 1'b0, 4000, "RUN after a stop during the copy");
    reg_expect(REG_WINDOW, 32'h0000_00A5 & WINDOW_MASK, 32'hFFFF_FFFF, " (WINDOW locked during the stop)");
    quiesce();
    expect_swap_state(1900, 1500, phase);
    expect_inflight_zero(phase);
    expect_sticky((32'h1 << ST_SWAP_DONE) | (32'h1 << ST_COPY_LATE), phase);
    clear_sticky();
    cpy_allowed = 0;

    // ENABLE cleared as the done arrives and the flip is written
    phase = "stop at the flip";
    set_ranking(1600, 1000, 1900, '{1500});
    migrate_traffic(1600, 1900);
    arm_swap(1600, 1900);
    plan_copy(200, 0);
    set_ctrl(1, 1, 15);
    traffic(70, 70);
    wait_copy_command(10000, phase);
    while (cycle < copy_cmd_cycle + 194)
      tick();
    set_ctrl(0, 1, 15);
    wait_copy_done(2000, phase);
    wait_drain_end(phase);
    wait_status(ST_RUN, 1'b0, 4000, "RUN after a stop at the flip");
    quiesce();
    expect_swap_state(1600, 1900, phase);
    expect_inflight_zero("after a stop at the flip");
    expect_sticky(32'h1 << ST_SWAP_DONE, phase);
    clear_sticky();
    cpy_allowed = 0;

    // a hot sum equal to the cold sum plus HYSTERESIS swaps nothing, and one more does
    phase = "hysteresis";
    for (int extra = 0; extra < 2; extra++) begin
      set_ranking(1700, 100 + 16 - 20 + extra, 1200, '{3, 700, 1, 2, 1500, 1900}, 100);
      if (extra > 0) begin
        arm_swap(1700, 1200);
        plan_copy(60, 0);
      end
      set_ctrl(1, 1, 15);
      if (extra == 0) begin
        wait_status(ST_MIG_BUSY, 1'b1, 10000, "scan at the hysteresis limit");
        wait_status(ST_MIG_BUSY, 1'b0, 4000, "scan at the hysteresis limit");
        reg_expect(REG_LAST_SWAP, last_swap_value(1600, 1900), LAST_SWAP_MASK, " (LAST_SWAP at the hysteresis limit)");
      end else begin
        wait_copy_command(10000, phase);
        wait_copy_done(2000, phase);
        wait_drain_end(phase);
        expect_swap_state(1700, 1200, phase);
      end
    end
    set_ctrl(1, 0, 15);
    expect_inflight_zero("at the end");
    expect_sticky(32'h1 << ST_SWAP_DONE, "at the end");
  endtask

  // hold queue filled during a drain, and the in-flight stop level

  task automatic wait_both_stopped(input int quiet, input int timeout);
    int still;
    longint start;
    still = 0;
    start = cycle;
    while (still < quiet) begin
      tick();
      still = req_ready == 2'b00 ? still + 1 : 0;
      if (cycle - start > timeout) begin
        error($sformatf("ready did not stay low with %0d and %0d completions owed", owed[0][0], owed[1][0]));
        break;
      end
    end
  endtask

  task automatic test_holdfull();
    int empty [$];
    int count [2];
    logic [31:0] data;
    longint earlier;
    longint late_before;

    watchdog_cycles = 200000;
    phase = "setup";
    bring_up(16'h0777, 1, 35, 1500, 4, 4);
    data_check = 1;
    set_ctrl(1, 0, 15);

    // ready drops at INFLIGHT_STOP outstanding and the count never wraps
    phase = "in-flight stop";
    cpl_budget[0] = 0;
    cpl_budget[1] = 0;
    traffic_mix(0, 0, 20, 0);
    traffic_mix(1, 0, 20, 0);
    traffic(100, 100);
    wait_both_stopped(100, 12000);
    for (int p = 0; p < 2; p++) begin
      reg_read(REG_INFLIGHT + 16'(4 * p), data);
      count[p] = int'(data[11:0]);
      note($sformatf("port %0d stopped with %0d lookups in flight", p, count[p]));
      if (count[p] != owed[p][0] || data[27:16] != 0)
        error($sformatf("INFLIGHT%0d reads %h with %0d completions owed", p, data, owed[p][0]));
      if (count[p] < INFLIGHT_STOP || count[p] > INFLIGHT_STOP + 2)
        error($sformatf("port %0d stopped at %0d in flight, expected %0d", p, count[p], INFLIGHT_STOP));
    end
    for (int p = 0; p < 2; p++) begin
      longint earlier;
      int released;
      released = 0;
      earlier = accepted_count[p];
      while (accepted_count[p] == earlier && released < 8) begin
        cpl_budget[p] = 1;
        released++;
        wait_cycles(10);
      end
      if (released != count[p] - (INFLIGHT_STOP - 1))
        error($sformatf("port %0d took a request after %0d completions, expected %0d",
                        p, released, count[p] - (INFLIGHT_STOP - 1)));
      for (int k = 0; k < 3; k++) begin
        earlier = accepted_count[p];
        wait_cycles(10);
        if (accepted_count[p] != earlier)
          error($sformatf("port %0d took a request at the stop level", p));
        reg_read(REG_INFLIGHT + 16'(4 * p), data);
        if (int'(data[11:0]) != owed[p][0] || data[11:0] < INFLIGHT_STOP || data[11:0] > INFLIGHT_STOP + 2)
          error($sformatf("INFLIGHT%0d reads %h at the stop level with %0d completions owed", p, data, owed[p][0]));
        released = 0;
        while (accepted_count[p] == earlier && released < 4) begin
          cpl_budget[p] = 1;
          released++;
          wait_cycles(10);
        end
        if (released != int'(data[11:0]) - (INFLIGHT_STOP - 1))
          error($sformatf("port %0d took a request after %0d completions with %0d in flight", p, released, data[11:0]));
      end
    end
    cpl_budget[0] = -1;
    cpl_budget[1] = -1;
    quiesce(40000);
    expect_inflight_zero("after the stop level");

    // both ports send back to back to the two draining ranges
    phase = "hold queue full";
    reg_write(REG_EPOCH, 32'd2000);
    swap_window = 1;
    cpl_delay_min = 150;
    cpl_delay_max = 250;
    for (int round = 0; round < 2; round++) begin
      int hot;
      int cold;
      hot = round == 0 ? 500 : 3;
      cold = round == 0 ? 3 : 500;
      set_ranking(hot, 1000, cold, empty);
      hot_ranges[0] = '{hot};
      hot_ranges[1] = '{cold};
      traffic_mix(0, 100, 0, 0);
      traffic_mix(1, 100, 0, 0);
      hold_longest[0] = 0;
      hold_longest[1] = 0;
      arm_swap(hot, cold);
      plan_copy(60, 0);
      set_ctrl(1, 1, 15);
      traffic(100, 100);
      wait_copy_command(10000, phase);
      wait_copy_done(2000, phase);
      wait_drain_end(phase);
      set_ctrl(1, 0, 15);
      wait_cycles(100);
      traffic(0, 0);
      wait_cycles(400);
      for (int p = 0; p < 2; p++) begin
        note($sformatf("round %0d: port %0d held %0d requests during the drain", round, p, hold_longest[p]));
        if (hold_longest[p] != HOLD_DEPTH + 1)
          error($sformatf("port %0d held %0d requests back to back during a drain, expected the queue and S0",
                          p, hold_longest[p]));
      end
      expect_swap_state(hot, cold, phase);
      cpy_allowed = 0;
      quiesce(40000);
      expect_inflight_zero("after the replay");
    end
    expect_sticky(32'h1 << ST_SWAP_DONE, phase);
    clear_sticky();

    // back-to-back requests to the draining ranges during the copy fill the
    // queue and leave one waiting in S0, and the done must still get the slots
    phase = "full queue at the done";
    set_ranking(500, 1000, 3, empty);
    cpl_delay_min = 4;
    cpl_delay_max = 30;
    arm_swap(500, 3);
    plan_copy(300, 0);
    set_ctrl(1, 1, 15);
    wait_copy_command(10000, phase);
    set_ctrl(1, 0, 15);
    earlier = accepted_count[0];
    late_before = late_count[0];
    for (int i = 0; i < HOLD_DEPTH + 6; i++)
      directed[0].push_back(window_addr(i % 3 == 0 ? 3 : 500));
    req_on[0] = 1;
    while (copy_outstanding && copy_due - cycle > 2)
      tick();
    if (accepted_count[0] - earlier != HOLD_DEPTH + 1)
      error($sformatf("port 0 took %0d requests to draining ranges before the done, expected %0d",
                      accepted_count[0] - earlier, HOLD_DEPTH + 1));
    wait_copy_done(400, phase);
    wait_drain_end(phase);
    while (directed[0].size() > 0)
      tick();
    req_on[0] = 0;
    expect_swap_state(500, 3, phase);
    cpy_allowed = 0;
    quiesce();
    if (late_count[0] - late_before != HOLD_DEPTH + 1)
      error($sformatf("%0d of the requests sent during the copy were held, expected %0d", late_count[0] - late_before,
                      HOLD_DEPTH + 1));
    expect_inflight_zero("after the held requests replayed");
    expect_sticky(32'h1 << ST_SWAP_DONE, phase);
  endtask

  // occupancy filters against the integer model

  task automatic test_filters();
    logic [31:0] data;
    longint near_total;
    longint far_total;

    watchdog_cycles = 120000;
    phase = "random";
    occ_random = 1;
    occ_active_percent[0] = 70;
    occ_active_percent[1] = 70;
    wait_cycles(100);
    repeat (120) begin
      check_level(rand_range(0, 31));
      if (chance(15))
        check_sum(rand_range(0, 1));
    end
    phase = "steady";
    occ_random = 0;
    near_total = 0;
    far_total = 0;
    for (int c = 0; c < 32; c++) begin
      occ_value[c] = rand_range(0, 255);
      if (c < 16)
        near_total += occ_value[c];
      else
        far_total += occ_value[c];
    end
    wait_cycles(200);
    for (int c = 0; c < 32; c++)
      reg_expect(REG_LEVEL + 16'(4 * c), 32'(1024 * occ_value[c]), 32'h0003_FFFF, $sformatf(" (LEVEL[%0d] steady)", c));
    reg_expect(REG_NEAR_SUM, 32'(1024 * near_total), 32'h003F_FFFF, " (NEAR_SUM steady)");
    reg_expect(REG_FAR_SUM, 32'(1024 * far_total), 32'h003F_FFFF, " (FAR_SUM steady)");

    phase = "full scale";
    for (int c = 0; c < 32; c++)
      occ_value[c] = 255;
    wait_cycles(200);
    reg_expect(REG_LEVEL + 16'd12, 32'd261120, 32'h0003_FFFF, " (LEVEL[3] full scale)");
    reg_expect(REG_LEVEL + 16'd100, 32'd261120, 32'h0003_FFFF, " (LEVEL[25] full scale)");
    reg_expect(REG_NEAR_SUM, 32'd4177920, 32'h003F_FFFF, " (NEAR_SUM full scale)");
    reg_expect(REG_FAR_SUM, 32'd4177920, 32'h003F_FFFF, " (FAR_SUM full scale)");

    phase = "cleared";
    for (int c = 0; c < 32; c++)
      occ_value[c] = 0;
    wait_cycles(300);
    reg_expect(REG_NEAR_SUM, 32'h0, 32'h003F_FFFF, " (NEAR_SUM cleared)");
    reg_expect(REG_FAR_SUM, 32'h0, 32'h003F_FFFF, " (FAR_SUM cleared)");
    reg_expect(REG_LEVEL + 16'd40, 32'h0, 32'h0003_FFFF, " (LEVEL[10] cleared)");

    // full scale dropping to zero at each of the 32 phases, then the group clears
    phase = "drop";
    for (int k = 0; k < 32; k++) begin
      int c;
      longint drop;
      c = (k * 7) % 32;
      occ_value[c] = 255;
      wait_cycles(100);
      while (((cycle - c - k) % 32 + 32) % 32 != 0)
        tick();
      occ_value[c] = 0;
      drop = cycle;
      repeat (10)
        check_level(c);
      check_sum(c / 16);
      while (cycle < drop + 200)
        tick();
      check_level(c);
      reg_expect(REG_LEVEL + 16'(4 * c), 32'h0, 32'h0003_FFFF, $sformatf(" (LEVEL[%0d] after the drop)", c));
      reg_expect(c < 16 ? REG_NEAR_SUM : REG_FAR_SUM, 32'h0, 32'h003F_FFFF, " (sum after the drop)");
    end

    // one nonzero sample wakes a cleared group
    // the wake-up falls at a different distance before each channel's next decimation
    phase = "single sample";
    for (int k = 0; k < 8; k++) begin
      int c;
      bit seen;
      c = (k * 11 + 3) % 32;
      wait_cycles(150);
      while (((cycle - filter_reset_edge - c - k / 2) % 32 + 32) % 32 != 0)
        tick();
      single_sample(c, 100 + k);
      seen = 0;
      repeat (8) begin
        check_sum(c / 16);
        check_level(c);
        reg_read(REG_LEVEL + 16'(4 * c), data);
        seen |= data != 0;
      end
      if (!seen)
        error($sformatf("a single sample on channel %0d never reached LEVEL", c));
    end
  endtask

  // throttle: late-reacting seam ports, starting levels, scales

  task automatic single_injection(input int port, input int c);
    inj_class_fixed[port] = c;
    inj_on = 1;
    inj_pulses[port]++;
    while (inj_pulses[port] > 0)
      tick();
    wait_cycles(4);
  endtask

  task automatic single_sample(input int c, input int value);
    occ_pulse_value = value;
    occ_pulse_channel = c;
    wait_cycles(2);
  endtask

  // full for four edges in a row, so that no injection is still on its way
  task automatic wait_bucket_full(input int b, input int timeout, input string what);
    longint start;
    int full;
    start = cycle;
    full = 0;
    while (full < 4) begin
      tick();
      full = bucket[b] >= burst_level(b & 3) ? full + 1 : 0;
      if (cycle - start > timeout) begin
        error($sformatf("%s: bucket %0d not full after %0d cycles", what, b, timeout));
        return;
      end
    end
    if (seam_throttle[b] !== 1'b0)
      error($sformatf("%s: throttle bit %0d still high with a full bucket", what, b));
  endtask

  task automatic set_scale(input int scale);
    for (int t = 0; t < 3; t++)
      reg_write(REG_FAR_THRESHOLD + 16'(4 * t), t < scale ? 32'd100000 : FAR_THRESHOLD_RESET);
    wait_cycles(4);
  endtask

  task automatic test_throttle();
    logic [31:0] data;
    longint start;

    watchdog_cycles = 150000;
    phase = "setup";
    occ_value[16] = 100;
    reg_write(REG_BURST + 16'h4, 32'h0000_0100);
    reg_expect(REG_BURST + 16'h4, BURST_FLOOR, 32'h0003_FFFF, " (BURST[1] written below 3 tokens)");
    set_rate(0, 'h004);
    set_burst(0, 'h1000);
    set_rate(1, 'h100);
    set_burst(1, 'h0C00);
    set_rate(2, 'h001);
    set_burst(2, 'h0C00);
    set_rate(3, 'h400);
    set_burst(3, 'h2000);
    wait_cycles(200);
    reg_expect(REG_FAR_SUM, 32'd102400, 32'h003F_FFFF, " (FAR_SUM with channel 16 at 100)");

    // the smallest rate refills at every scale, and a gated throttle wakes on one injection
    for (int scale = 0; scale < 4; scale++) begin
      phase = $sformatf("refill at scale %0d", scale);
      set_scale(scale);
      single_injection(7, 2);
      single_injection(6, 1);
      if (seam_throttle[30] !== 1'b1)
        error($sformatf("one injection into a bucket at 3 tokens did not raise its throttle at scale %0d", scale));
      wait_bucket_full(25, 40 << scale, phase);
      check_throttle_register();
      if (seam_throttle !== 32'h4000_0000)
        error($sformatf("throttle pins %h with only bucket 30 below 3 tokens", seam_throttle));
      wait_bucket_full(30, (1024 << scale) + 100, phase);
      inj_on = 0;
    end
    set_scale(0);

    // starting levels of 4, 3, 2 and 1 tokens under a port that reacts a cycle late
    check_throttle_register();

    phase = "starting levels";
    inj_class_fixed[0] = 0;
    inj_class_fixed[1] = 2;
    inj_class_fixed[2] = 1;
    inj_class_fixed[3] = 1;
    single_injection(2, 1);
    single_injection(3, 1);
    single_injection(3, 1);
    inj_on = 1;
    inj_force[3:0] = 4'b1111;
    wait_cycles(40);
    inj_force[3:0] = 4'b0000;
    inj_on = 0;

    phase = "random injections";
    for (int q = 0; q < 8; q++)
      inj_class_fixed[q] = -1;
    inj_on = 1;
    inj_percent = 60;
    wait_cycles(3000);
    inj_on = 0;
    inj_percent = 0;

    // a port that ignores its throttle drives the bucket down, and it must not wrap
    phase = "overdraw";
    wait_bucket_full(21, 200, phase);
    inj_class_fixed[5] = 1;
    inj_ignore[5] = 1;
    inj_force[5] = 1;
    inj_on = 1;
    start = cycle;
    wait_cycles(8);
    repeat (600) begin
      tick();
      if (seam_throttle[21] !== 1'b1) begin
        error("throttle fell while a port overdrew its bucket");
        break;
      end
    end
    inj_force[5] = 0;
    inj_ignore[5] = 0;
    inj_on = 0;
    start = cycle;
    while (seam_throttle[21] !== 1'b0 && cycle - start < 20000)
      tick();
    if (seam_throttle[21] !== 1'b0)
      error("throttle of an overdrawn bucket never fell");
    wait_cycles(50);

    // a bucket filled to a patterned BURST and drained by a port that ignores
    // its bit, so that the cycle in which the bit rises shows the burst's bits
    phase = "burst bits";
    for (int round = 0; round < 2; round++)
      for (int c = 0; c < 4; c++) begin
        int port;
        port = 2 * c + round;
        set_burst(c, round == 0 ? 'h2AAAA : 'h15555);
        set_rate(c, 'h3FFFF);
        wait_cycles(4);
        set_rate(c, 'h001);
        inj_class_fixed[port] = c;
        inj_ignore[port] = 1;
        inj_force[port] = 1;
        inj_on = 1;
        start = cycle;
        while (seam_throttle[4 * port + c] !== 1'b1 && cycle - start < 400)
          tick();
        if (seam_throttle[4 * port + c] !== 1'b1)
          error($sformatf("bucket %0d never fell below 3 tokens", 4 * port + c));
        inj_force[port] = 0;
        inj_ignore[port] = 0;
        inj_on = 0;
        set_rate(c, 'h3FFFF);
        wait_cycles(8);
      end

    // one injection into each bucket alone, whose bit falls again only if the
    // throttle clock stays on for the refill
    phase = "each bucket alone";
    for (int c = 0; c < 4; c++) begin
      set_rate(c, 'h400);
      set_burst(c, 'h0C00);
    end
    wait_cycles(400);
    for (int b = 0; b < 32; b++) begin
      single_injection(b / 4, b % 4);
      if (seam_throttle !== 32'h0)
        error($sformatf("throttle %h after one injection into bucket %0d had refilled", seam_throttle, b));
    end
  endtask

  // registers over axi

  typedef struct {
    logic [15:0] addr;
    logic [31:0] mask;
    logic [31:0] reset;
  } rw_register_t;

  // sticky bit cleared by software in the cycle that hardware sets it: the set wins
  task automatic sticky_trial(input int k);
    int empty [$];
    longint start;
    int wait_cycles_value;
    logic [31:0] status;
    bit seen;
    wait_cycles_value = 40 + (k & 1);
    reg_write(REG_COPY_WAIT, 32'(wait_cycles_value));
    set_ranking(expect_hot, 1000, expect_cold, empty);
    plan_copy(wait_cycles_value + 60, 1);
    wait_copy_command(10000, "sticky trial");
    start = copy_cmd_cycle;
    while (cycle < start + wait_cycles_value - 14 + (k >> 1) * 2)
      tick();
    irq_seen = 0;
    reg_write(REG_STATUS, 32'h1 << ST_COPY_LATE, 4'h2);
    wait_copy_done(400, "sticky trial");
    seen = irq_seen;
    read_status(status);
    note($sformatf("sticky trial %0d: clear sent %0d cycles after the command, irq seen %0d, COPY_LATE left %0d",
                   k, wait_cycles_value - 14 + (k >> 1) * 2, seen, status[ST_COPY_LATE]));
    if (!seen && !status[ST_COPY_LATE])
      error($sformatf("COPY_LATE event lost when cleared near its setting (trial %0d)", k));
    if (irq !== status[ST_COPY_LATE])
      error($sformatf("irq %0d with COPY_LATE %0d and only COPY_LATE enabled", irq, status[ST_COPY_LATE]));
    wait_drain_end("sticky trial");
    reg_write(REG_STATUS, STICKY_MASK);
  endtask

  task automatic issue_command(input logic [31:0] command, input logic [3:0] strb, input string what);
    reg_write(REG_TABLE_CMD, command, strb);
    wait_status(ST_TABLE_BUSY, 1'b0, 4000, what);
  endtask

  // an entry changed while no lookup can meet it
  function automatic void set_entry(int r, logic [15:0] value);
    entry[r] = value;
    old_entry[r] = value;
  endfunction

  // TABLE_RDATA and STATUS read at each reachable offset from a read command that
  // alternates between an owner and a remap word, the remap word read last before.
  // The result may change only once TABLE_BUSY reads 0, and has changed two edges later.
  task automatic table_result_offsets(input int owner_index, input int remap_index);
    logic [31:0] words [2];
    logic [31:0] data;
    bit seen [2][64];
    bit busy [64];
    bit fresh [64];
    longint issued;
    int current;
    words[0] = {16'h0, owner_words[owner_index]};
    words[1] = {16'h0, entry[remap_index]};
    if (words[0] == words[1])
      return;
    current = 1;
    for (int t = 0; t < 64; t++) begin
      seen[0][t] = 0;
      seen[1][t] = 0;
    end
    for (int kind = 0; kind < 2; kind++)
      for (int delay = 0; delay < 24; delay++) begin
        int offset;
        int w;
        w = 1 - current;
        reg_write(REG_TABLE_CMD, w == 0 ? table_command(OP_READ, TABLE_OWNER, owner_index) :
                                          table_command(OP_READ, TABLE_REMAP, remap_index));
        issued = write_act;
        wait_cycles(delay);
        reg_read(kind == 0 ? REG_STATUS : REG_TABLE_RDATA, data);
        offset = int'(read_act - issued);
        if (offset >= 0 && offset < 64) begin
          seen[kind][offset] = 1;
          if (kind == 0)
            busy[offset] = data[ST_TABLE_BUSY];
          else if (data === words[w])
            fresh[offset] = 1;
          else if (data === words[current])
            fresh[offset] = 0;
          else
            error($sformatf("TABLE_RDATA reads %h %0d edges after a read command, neither the word before nor the new one",
                            data, offset));
        end
        wait_status(ST_TABLE_BUSY, 1'b0, 4000, "table result offsets");
        current = w;
      end
    last_table_read = words[current];
    for (int k = 2; k < 64; k++)
      if (seen[0][k] && seen[1][k] && seen[0][k - 2]) begin
        if (fresh[k] && busy[k])
          error($sformatf("TABLE_RDATA took the new word by edge %0d after its read command, with TABLE_BUSY still 1", k));
        if (!fresh[k] && !busy[k - 2])
          error($sformatf("TABLE_RDATA still held the old word at edge %0d after its read command, TABLE_BUSY 0 since edge %0d",
                          k, k - 2));
      end
  endtask

  // each bit of each word position in a row of both banks, written as 0 and as 1,
  // read back and looked up on both ports. Replica B's spare bits reach no output,
  // so only the table read of replica A checks spare bits.
  task automatic remap_words_both_ports(input string what);
    logic [15:0] patterns [3];
    int rows [2];

    // valid at die 0 and at die 1, then not valid, over alternating low bits
    patterns[0] = 16'h9555;
    patterns[1] = 16'hEAAA;
    patterns[2] = 16'h1555;
    rows = '{37, 300};

    for (int round = 0; round < 3; round++) begin
      foreach (rows[i])
        for (int slot = 0; slot < SLOTS; slot++)
          remap_write(SLOTS * rows[i] + slot, patterns[(round + slot) % 3]);
      foreach (rows[i])
        for (int slot = 0; slot < SLOTS; slot++) begin
          expect_remap(SLOTS * rows[i] + slot, what);
          for (int p = 0; p < 2; p++)
            directed[p].push_back(window_addr(SLOTS * rows[i] + slot));
        end
      req_rate[0] = 0;
      req_rate[1] = 0;
      req_on[0] = 1;
      req_on[1] = 1;
      while (directed[0].size() > 0 || directed[1].size() > 0)
        tick();
      quiesce();
    end
  endtask

  task automatic test_axi();
    int rows [4] = '{2, 152, 256, 511};
    longint issued;
    longint busy_offset;
    rw_register_t regs [$];
    logic [31:0] model [$];
    logic [31:0] data;
    logic [1:0] resp;
    bit aborted;
    int empty [$];
    int set [$];

    watchdog_cycles = 300000;
    phase = "reset values";
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_CTRL, CTRL_RESET);
    reg_expect(REG_STATUS, 32'h0);
    reg_expect(REG_IRQ_ENABLE, IRQ_ENABLE_RESET);
    reg_expect(REG_WINDOW, 32'h0);
    reg_expect(REG_DIE, DIE_RESET);
    reg_expect(REG_POOL_NEAR, POOL_NEAR_RESET);
    reg_expect(REG_POOL_FAR, 32'h0);
    reg_expect(REG_EPOCH, EPOCH_RESET);
    reg_expect(REG_HYSTERESIS, HYSTERESIS_RESET);
    reg_expect(REG_NEAR_THRESHOLD, NEAR_THRESHOLD_RESET);
    reg_expect(REG_DRAIN_TIMEOUT, DRAIN_TIMEOUT_RESET);
    reg_expect(REG_COPY_WAIT, COPY_WAIT_RESET);
    for (int i = 0; i < 3; i++)
      reg_expect(REG_FAR_THRESHOLD + 16'(4 * i), FAR_THRESHOLD_RESET);
    for (int c = 0; c < 4; c++) begin
      reg_expect(REG_RATE + 16'(4 * c), RATE_RESET);
      reg_expect(REG_BURST + 16'(4 * c), BURST_RESET);
    end
    reg_expect(REG_TABLE_WDATA, 32'h0);
    reg_expect(REG_TABLE_RDATA, 32'h0);
    reg_expect(REG_LAST_SWAP, 32'h0);
    reg_expect(REG_SAMPLE_DROPS, 32'h0);
    reg_expect(REG_INFLIGHT, 32'h0);
    reg_expect(REG_INFLIGHT + 16'h4, 32'h0);
    reg_expect(REG_NEAR_SUM, 32'h0);
    reg_expect(REG_FAR_SUM, 32'h0);
    reg_expect(REG_THROTTLE, 32'h0);
    for (int c = 0; c < 32; c++)
      reg_expect(REG_LEVEL + 16'(4 * c), 32'h0);

    phase = "unmapped";
    begin
      logic [15:0] holes [8];
      holes = '{16'h06C, 16'h08C, 16'h090, 16'h0FC, 16'h180, 16'h200, 16'h1000, 16'hFFFC};
      foreach (holes[i]) begin
        reg_read(holes[i], data, RESP_SLVERR);
        reg_write(holes[i], 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
      end
    end

    phase = "read and write";
    regs.push_back('{REG_CTRL, 32'h0000_0F02, CTRL_RESET});
    regs.push_back('{REG_IRQ_ENABLE, 32'h0000_3F00, IRQ_ENABLE_RESET});
    regs.push_back('{REG_WINDOW, WINDOW_MASK, 32'h0});
    regs.push_back('{REG_DIE, 32'h0000_3F01, DIE_RESET});
    regs.push_back('{REG_POOL_NEAR, POOL_NEAR_MASK, POOL_NEAR_RESET});
    regs.push_back('{REG_POOL_FAR, POOL_FAR_MASK, 32'h0});
    regs.push_back('{REG_EPOCH, 32'hFFFF_FFFF, EPOCH_RESET});
    regs.push_back('{REG_HYSTERESIS, 32'h0001_FFFF, HYSTERESIS_RESET});
    regs.push_back('{REG_NEAR_THRESHOLD, 32'h003F_FFFF, NEAR_THRESHOLD_RESET});
    regs.push_back('{REG_DRAIN_TIMEOUT, 32'h00FF_FFFF, DRAIN_TIMEOUT_RESET});
    regs.push_back('{REG_COPY_WAIT, 32'hFFFF_FFFF, COPY_WAIT_RESET});
    for (int i = 0; i < 3; i++)
      regs.push_back('{REG_FAR_THRESHOLD + 16'(4 * i), 32'h003F_FFFF, FAR_THRESHOLD_RESET});
    for (int c = 0; c < 4; c++) begin
      regs.push_back('{REG_RATE + 16'(4 * c), 32'h0003_FFFF, RATE_RESET});
      regs.push_back('{REG_BURST + 16'(4 * c), 32'h0003_FFFF, BURST_RESET});
    end
    regs.push_back('{REG_TABLE_WDATA, 32'hFFFF_FFFF, 32'h0});
    foreach (regs[i])
      model.push_back(regs[i].reset);
    repeat (6) begin
      foreach (regs[i]) begin
        logic [31:0] value;
        logic [3:0] strb;
        value = rand32();
        strb = 4'(rand_range(1, 15));
        if (regs[i].addr == REG_CTRL)
          value[0] = 1'b0;
        if (regs[i].addr == REG_DIE)
          value[13:8] = 6'(rand_range(0, 47));
        if (regs[i].addr == REG_POOL_NEAR) begin
          value = (value & ~(32'(2 * RANGES - 1) << 16)) | (32'(rand_range(0, RANGES)) << 16);
          strb[3] = strb[2];
        end
        reg_write(regs[i].addr, value, strb);
        model[i] = merge_strobes(model[i], value, strb) & regs[i].mask;
        if (regs[i].addr >= REG_BURST && regs[i].addr < REG_BURST + 16'h10 && model[i] < BURST_FLOOR)
          model[i] = BURST_FLOOR;
      end
      foreach (regs[i])
        reg_expect(regs[i].addr, model[i], 32'hFFFF_FFFF, " (after strobed writes)");
    end

    // writes to read-only registers change nothing
    begin
      logic [15:0] fixed [6];
      fixed = '{REG_ID, REG_LAST_SWAP, REG_SAMPLE_DROPS, REG_INFLIGHT, REG_NEAR_SUM, REG_LEVEL + 16'h8};
      foreach (fixed[i])
        reg_write(fixed[i], 32'hFFFF_FFFF, 4'hF, RESP_OKAY);
      reg_expect(REG_TABLE_CMD, 32'h0, 32'hFFFF_FFFF, " (TABLE_CMD is write-only)");
      reg_expect(REG_ID, ID_VALUE);
      reg_expect(REG_LAST_SWAP, 32'h0);
      reg_expect(REG_SAMPLE_DROPS, 32'h0);
      reg_expect(REG_INFLIGHT, 32'h0);
      reg_expect(REG_NEAR_SUM, 32'h0);
      reg_expect(REG_LEVEL + 16'h8, 32'h0);
    end
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_STATUS, 32'h0);

    foreach (regs[i])
      reg_write(regs[i].addr, regs[i].reset);
    set_irq_enable(IRQ_ENABLE_RESET);
    wait_cycles(40);

    // locked registers while RUN
    phase = "locked while running";
    bring_up(16'h0300, 1, 37, 8, 1024, 1000);
    set_ctrl(1, 1, 4);
    wait_status(ST_RUN, 1'b1, 200, "RUN after ENABLE");
    reg_write(REG_WINDOW, 32'h0000_0301, 4'hF, RESP_SLVERR);
    reg_write(REG_DIE, 32'h0000_0C00, 4'hF, RESP_SLVERR);
    reg_write(REG_POOL_NEAR, 32'h0010_0010, 4'hF, RESP_SLVERR);
    reg_write(REG_POOL_FAR, 32'h0000_0123, 4'hF, RESP_SLVERR);
    reg_expect(REG_WINDOW, 32'h0000_0300);
    reg_expect(REG_DIE, 32'h0000_2501);
    reg_expect(REG_POOL_NEAR, 32'h0400_0008);
    reg_expect(REG_POOL_FAR, 32'h0000_03E8);
    remap_write(5, remap_entry(1'b1, 1'b0, 77));
    reg_write(REG_TABLE_CMD, table_command(OP_INIT, 0, 0), 4'hF, RESP_SLVERR);
    wait_status(ST_TABLE_BUSY, 1'b0, 40000, "init while running");
    expect_remap(5, "init refused while running");
    reg_write(REG_TABLE_CMD, table_command(3, TABLE_REMAP, 5), 4'hF, RESP_SLVERR);
    reg_expect(REG_STATUS, 32'h0, 32'h1 << ST_TABLE_BUSY, " (TABLE_BUSY after a reserved op)");
    expect_remap(5, "after a reserved op");

    // unstrobed command bytes kept from the last command, and no strobe at all
    // issuing it again with the current TABLE_WDATA
    phase = "table command strobes";
    remap_write(5, remap_entry(1'b1, 1'b1, 300));
    reg_write(REG_TABLE_WDATA, 32'h0000_8123);
    issue_command(table_command(OP_READ, TABLE_OWNER, 6), 4'b0001, "only the index strobed");
    set_entry(6, 16'h8123);
    reg_write(REG_TABLE_WDATA, 32'h0000_C456);
    issue_command(32'hFFFF_FFFF, 4'b0000, "no strobe");
    set_entry(6, 16'hC456);
    reg_expect(REG_TABLE_RDATA, {16'h0, remap_entry(1'b1, 1'b0, 77)}, 32'hFFFF_FFFF, " (TABLE_RDATA after two writes)");
    expect_remap(6, "a write issued again with no strobe");
    issue_command(table_command(OP_WRITE, TABLE_COUNT0, 1000), 4'b0100, "only the table strobed");
    reg_expect(REG_TABLE_RDATA, count_word(0, place_near(count_meta[0][6]), place_frame(count_meta[0][6])), COUNT_PLACE_MASK,
               " (count word read with op and index kept)");
    write_count(TABLE_COUNT0, 6, 1234);
    reg_write(REG_TABLE_CMD, table_command(3, TABLE_OWNER, 7), 4'b1111, RESP_SLVERR);
    reg_write(REG_TABLE_WDATA, count_word(4321, place_near(count_meta[0][6]), place_frame(count_meta[0][6])));
    issue_command(32'h0, 4'b0000, "no strobe after a refused command");
    expect_count_word(TABLE_COUNT0, 6, 4321, "a count write issued again with no strobe");

    // whole rows of random words, so that each row merge must keep the other slots
    phase = "table rows";
    foreach (rows[i]) begin
      logic [31:0] words [3][SLOTS];
      for (int slot = 0; slot < SLOTS; slot++) begin
        int index;
        index = SLOTS * rows[i] + slot;
        for (int t = 0; t < 3; t++)
          words[t][slot] = rand32();
        words[0][slot][31:16] = 16'h0;
        words[2][slot][31:16] = 16'h0;
        set_entry(index, words[0][slot][15:0]);
        table_write(TABLE_REMAP, index, words[0][slot]);
        count_meta[0][index] = word_place(words[1][slot]);
        table_write(TABLE_COUNT0, index, words[1][slot]);
        owner_words[index] = words[2][slot][15:0];
        table_write(TABLE_OWNER, index, words[2][slot]);
      end
      for (int slot = 0; slot < SLOTS; slot++)
        for (int t = 0; t < 3; t++) begin
          logic [31:0] data;
          table_read(t == 0 ? TABLE_REMAP : (t == 1 ? TABLE_COUNT0 : TABLE_OWNER), SLOTS * rows[i] + slot, data);
          if (data !== words[t][slot])
            error($sformatf("table %0d word %0d reads %h after its row was written, expected %h", t == 0 ? 0 : 2 * t - 1,
                            SLOTS * rows[i] + slot, data, words[t][slot]));
        end
    end

    // TABLE_RDATA read behind a read command at the same offset at which a
    // STATUS read saw TABLE_BUSY must still hold the result before
    phase = "table result held";
    axi_random = 0;
    reg_write(REG_TABLE_CMD, table_command(OP_READ, TABLE_OWNER, SLOTS * rows[1] + 2));
    issued = write_act;
    reg_read(REG_STATUS, data);
    busy_offset = data[ST_TABLE_BUSY] ? read_act - issued : -1;
    wait_status(ST_TABLE_BUSY, 1'b0, 4000, phase);
    reg_expect(REG_TABLE_RDATA, {16'h0, owner_words[SLOTS * rows[1] + 2]}, 32'hFFFF_FFFF, " (owner word read)");
    reg_write(REG_TABLE_CMD, table_command(OP_READ, TABLE_REMAP, SLOTS * rows[2] + 1));
    issued = write_act;
    reg_read(REG_TABLE_RDATA, data);
    if (read_act - issued == busy_offset && data !== {16'h0, owner_words[SLOTS * rows[1] + 2]})
      error($sformatf("TABLE_RDATA reads %h while the next read command is busy", data));
    wait_status(ST_TABLE_BUSY, 1'b0, 4000, phase);
    reg_expect(REG_TABLE_RDATA, {16'h0, entry[SLOTS * rows[2] + 1]}, 32'hFFFF_FFFF, " (remap word read)");
    table_result_offsets(SLOTS * rows[1] + 2, SLOTS * rows[2] + 1);
    axi_random = 1;

    phase = "write beside read";
    axi_write_and_read(REG_HYSTERESIS, 32'h0000_1234, REG_HYSTERESIS, resp, data);
    if (resp !== RESP_OKAY)
      error("a write presented with a read answered an error");
    if (data !== 32'h0000_1234)
      error($sformatf("a read sent with a write to the same register returned %h, expected the written %h", data, 32'h1234));
    reg_write(REG_HYSTERESIS, HYSTERESIS_RESET);

    // indirect access takes the bank slots once and starves no lookup
    phase = "table access under traffic";
    for (int i = 0; i < 6; i++)
      set.push_back(rand_range(0, RANGE_MASK));
    for (int p = 0; p < 2; p++) begin
      hot_ranges[p] = set;
      traffic_mix(p, 30, 10, 0);
    end
    traffic(100, 100);
    wait_cycles(200);
    for (int i = 0; i < 12; i++) begin
      int drops [2];
      int op;
      op = i % 4;
      drops = ready_drops;
      case (op)
        0: remap_write(set[i % 6], random_entry(90));
        1: expect_remap(set[(i + 1) % 6], "remap read under traffic");
        2: expect_count_word(TABLE_COUNT0 + (i % 2), set[i % 6], -1, "count read under traffic");
        default: expect_owner(rand_range(8, 1031), "owner read under traffic");
      endcase
      wait_cycles(20);
      for (int p = 0; p < 2; p++) begin
        int taken;
        taken = ready_drops[p] - drops[p];
        if (taken != 1)
          error($sformatf("port %0d ready dropped %0d times for one table command", p, taken));
        if (last_low_run[p] < TABLE_READY_LOW || last_low_run[p] > TABLE_READY_LOW + TABLE_EXTRA)
          error($sformatf("port %0d ready low for %0d cycles for one table command, expected %0d to %0d", p,
                          last_low_run[p], TABLE_READY_LOW, TABLE_READY_LOW + TABLE_EXTRA));
      end
    end
    quiesce();
    expect_inflight_zero("after table access");

    // table writes meeting a flip of a range in the same row
    phase = "table write during a flip";
    set_ctrl(0, 0, 4);
    wait_status(ST_RUN, 1'b0, 2000, "RUN after clearing ENABLE");
    bring_up(16'h0301, 0, 36, 200, 4, 0);
    data_check = 0;
    reg_write(REG_EPOCH, 32'd1200);
    reg_write(REG_COPY_WAIT, 32'd100000);
    swap_window = 1;
    set_ranking(900, 1000, 1, empty);
    arm_swap(900, 1);
    plan_copy(120, 0);
    for (int p = 0; p < 2; p++) begin
      hot_ranges[p] = '{900, 1, 901, 0};
      traffic_mix(p, 40, 10, 0);
    end
    set_ctrl(1, 1, 15);
    traffic(60, 60);
    wait_copy_count(copy_commands + 1, 1200 + 2000, "first swap after ENABLE with EPOCH at 1200");
    for (int trial = 0; trial < 4; trial++) begin
      int hot;
      int cold;
      int neighbour;
      longint target;
      hot = trial % 2 == 0 ? 900 : 1;
      cold = trial % 2 == 0 ? 1 : 900;
      neighbour = hot ^ (trial < 2 ? 1 : 2);
      if (trial > 0) begin
        set_ranking(hot, 1000, cold, empty);
        arm_swap(hot, cold);
        plan_copy(120, 0);
      end
      for (int p = 0; p < 2; p++) begin
        hot_ranges[p] = '{hot, cold, neighbour, cold ^ 1};
        traffic_mix(p, 40, 10, 0);
      end
      traffic(60, 60);
      if (trial > 0)
        wait_copy_command(10000, phase);
      target = copy_cmd_cycle + (trial < 2 ? 40 : 120 - 6 + 4 * (trial - 2));
      while (cycle < target)
        tick();
      remap_write(neighbour, remap_entry(1'b1, entry[neighbour][14], rand_range(0, RANGE_MASK)));
      wait_copy_done(2000, phase);
      wait_drain_end(phase);
      expect_swap_state(hot, cold, phase);
      expect_remap(neighbour, "row neighbour written during a flip");
      cpy_allowed = 0;
      wait_cycles(200);
    end
    quiesce();
    clear_sticky();

    phase = "sticky set and clear";
    copy_error_next = 1;
    set_irq_enable(32'h1 << ST_COPY_LATE);
    set_ranking(900, 1000, 1, empty);
    for (int p = 0; p < 2; p++) begin
      hot_ranges[p] = '{900, 1};
      traffic_mix(p, 20, 10, 0);
    end
    traffic(30, 30);
    arm_swap(900, 1);
    for (int k = 0; k < 14; k++)
      sticky_trial(k);
    cpy_allowed = 0;
    quiesce();
    clear_sticky();

    phase = "remap words on both ports";
    set_ctrl(1, 0, 15);
    wait_status(ST_MIG_BUSY, 1'b0, 4000, phase);
    remap_words_both_ports(phase);
    expect_inflight_zero(phase);
  endtask

  // resets

  // asserts the pin part way through a cycle, as an asynchronous reset may
  task automatic core_reset_at(input int eighths, input int length);
    tick();
    #(period_ns * real'(2 * (eighths % 8) + 1) / 16.0);
    rst_n = 1'b0;
    repeat (length) tick();
    #(period_ns * real'(2 * (eighths % 8) + 1) / 16.0);
    rst_n = 1'b1;
  endtask

  task automatic axi_reset_at(input int eighths, input int axi_length);
    tick();
    #(period_ns * real'(2 * (eighths % 8) + 1) / 16.0);
    rst_axi_n = 1'b0;
    repeat (axi_length) axi_edge();
    #(period_ns * real'(2 * (eighths % 8) + 1) / 16.0);
    rst_axi_n = 1'b1;
  endtask

  task automatic restore_config();
    program_pools(16'h0BB8, 1, 45, 64, 4, 0);
    reg_write(REG_EPOCH, 32'd2000);
  endtask

  task automatic test_resets();
    int empty [$];
    logic [31:0] data;
    logic [1:0] resp;
    bit aborted;

    watchdog_cycles = 300000;
    phase = "setup";
    bring_up(16'h0BB8, 1, 45, 64, 4, 0);
    data_check = 1;
    reg_write(REG_EPOCH, 32'd2000);
    set_ranking(900, 1000, 2, empty);
    for (int p = 0; p < 2; p++) begin
      hot_ranges[p] = '{900, 2, 901, 3};
      traffic_mix(p, 40, 15, 0);
    end
    swap_window = 1;
    arm_swap(900, 2);
    plan_copy(50, 0);
    set_ctrl(1, 1, 15);
    traffic(80, 80);
    wait_copy_command(10000, phase);
    wait_copy_done(2000, phase);
    wait_drain_end(phase);
    cpy_allowed = 0;
    swap_window = 0;
    wait_cycles(200);

    // core reset alone in mid-traffic with completions owed
    phase = "core reset in traffic";
    cpl_delay_min = 100;
    cpl_delay_max = 200;
    traffic(100, 100);
    wait_cycles(300);
    note($sformatf("core reset with %0d completions owed", owed_total()));
    core_reset_at(3, 4);
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, " (first access after the core reset)");
    reg_expect(REG_CTRL, CTRL_RESET, 32'hFFFF_FFFF, " (CTRL after the core reset)");
    while (owed_total() > 0)
      tick();
    wait_cycles(10);
    expect_inflight_zero("after stray completions");
    cpl_delay_min = 4;
    cpl_delay_max = 30;
    restore_config();
    expect_remap(900, "after the core reset");
    expect_remap(2, "after the core reset");
    directed[0].push_back(window_addr(900));
    directed[1].push_back(window_addr(2));
    set_ctrl(1, 0, 15);
    wait_cycles(300);
    quiesce();
    expect_inflight_zero("after the core reset");

    // core reset alone while BVALID and RVALID wait
    phase = "core reset with responses waiting";
    for (int which = 0; which < 2; which++) begin
      logic [1:0] kept_resp;
      logic [31:0] kept_data;
      axi_hold_responses = 1;
      fork
        begin
          if (which == 0)
            axi_write(REG_HYSTERESIS, 32'h0000_0321, 4'hF, kept_resp, aborted);
          else
            axi_read(REG_ID, kept_data, kept_resp, aborted);
        end
        begin
          wait (axi_response_waiting);
          core_reset_at(1, 4);
          repeat (10) axi_edge();
          if ((which == 0 ? s_bvalid : s_rvalid) !== 1'b1)
            error($sformatf("%s dropped by a core reset alone", which == 0 ? "BVALID" : "RVALID"));
          axi_hold_responses = 0;
        end
      join
      if (aborted || kept_resp !== RESP_OKAY || (which == 1 && kept_data !== ID_VALUE))
        error($sformatf("response waiting over a core reset: resp %0d data %h", kept_resp, kept_data));
    end
    restore_config();

    // axi reset alone in mid-traffic keeps the balancer running with its settings
    phase = "axi reset alone";
    set_ctrl(1, 0, 15);
    traffic(100, 100);
    fork
      begin
        repeat (8) begin
          logic [1:0] ignored;
          axi_read(REG_WINDOW, data, ignored, aborted);
        end
      end
      begin
        wait_cycles(37);
        axi_reset_at(5, 4);
      end
    join
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, " (first access after the AXI reset)");
    reg_expect(REG_WINDOW, 32'h0BB8, 32'hFFFF_FFFF, " (WINDOW after the AXI reset)");
    reg_expect(REG_CTRL, 32'h0000_0F01, 32'hFFFF_FFFF, " (CTRL after the AXI reset)");
    wait_cycles(200);

    // both resets together at their minimum lengths in mid-traffic
    phase = "both resets";
    fork
      core_reset_at(0, 4);
      axi_reset_at(0, 4);
    join
    reg_expect(REG_CTRL, CTRL_RESET, 32'hFFFF_FFFF, " (CTRL after both resets)");
    reg_expect(REG_WINDOW, 32'h0, 32'hFFFF_FFFF, " (WINDOW after both resets)");
    while (owed_total() > 0)
      tick();
    restore_config();
    set_ctrl(1, 0, 15);
    wait_cycles(300);

    // core reset at each cycle of a write and of a read crossing to the core
    phase = "core reset during an access";
    traffic(0, 0);
    for (int k = 0; k < 14; k++) begin
      fork
        reg_write(REG_HYSTERESIS, 32'(16'h100 + k));
        begin
          wait_cycles(k);
          core_reset_at(k % 8, 4);
        end
      join
      reg_read(REG_HYSTERESIS, data);
      if (data !== 32'd16 && data !== 32'(16'h100 + k))
        error($sformatf("HYSTERESIS reads %h after a core reset %0d cycles into its write", data, k));
      fork
        reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, " (read crossing a core reset)");
        begin
          wait_cycles(k);
          core_reset_at((k + 3) % 8, 4);
        end
      join
    end

    // axi reset at each cycle of an access
    phase = "axi reset during an access";
    reg_write(REG_HYSTERESIS, 32'h55);
    for (int k = 0; k < 14; k++) begin
      fork
        begin
          logic [1:0] ignored;
          axi_write(REG_HYSTERESIS, 32'(16'h200 + k), 4'hF, ignored, aborted);
        end
        begin
          wait_cycles(k);
          axi_reset_at(k % 8, 4);
        end
      join
      reg_read(REG_HYSTERESIS, data);
      if (data !== 32'h55 && data !== 32'(16'h200 + k))
        error($sformatf("HYSTERESIS reads %h after an AXI reset %0d cycles into a write", data, k));
      reg_write(REG_HYSTERESIS, 32'h55);
      fork
        begin
          logic [1:0] ignored;
          axi_read(REG_ID, data, ignored, aborted);
          if (!aborted && data !== ID_VALUE)
            error($sformatf("read of ID crossing an AXI reset returned %h", data));
        end
        begin
          wait_cycles(k);
          axi_reset_at((k + 5) % 8, 4);
        end
      join
      reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, " (first access after the AXI reset)");
    end

    // core reset in each step of a swap, then the recovery of the integration notes
    for (int step = 0; step < 3; step++) begin
      int hot;
      int cold;
      phase = $sformatf("core reset in swap step %0d", step);
      restore_config();
      hot = 1300;
      cold = 1;
      if (step == 0) begin
        table_init();
        data_check = 1;
      end
      set_ranking(hot, 1000, cold, empty);
      for (int p = 0; p < 2; p++) begin
        hot_ranges[p] = '{hot, cold, hot ^ 1};
        traffic_mix(p, 40, 10, 10);
      end
      alias_ranges = '{hot, cold};
      swap_window = 1;
      arm_swap(hot, cold);
      plan_copy(300, 0);
      cpl_delay_min = 100;
      cpl_delay_max = 160;
      set_ctrl(1, 1, 15);
      traffic(80, 80);
      case (step)
        0: wait_status(ST_DRAINING, 1'b1, 10000, phase);
        1: begin
          wait_copy_command(10000, phase);
          wait_cycles(100);
        end
        default: begin
          wait_copy_command(10000, phase);
          while (cycle < copy_cmd_cycle + 298)
            tick();
        end
      endcase
      core_reset_at(step + 2, 4);
      cpy_allowed = 0;
      while (copy_outstanding || owed_total() > 0)
        tick();
      wait_cycles(20);
      expect_sticky(32'h0, "after a core reset in a swap");
      restore_config();
      table_init();
      clear_drain_candidates();
      swap_window = 0;
      cpl_delay_min = 4;
      cpl_delay_max = 30;
      set_ctrl(1, 0, 15);
      wait_cycles(400);
      set_ctrl(0, 0, 15);
      wait_status(ST_RUN, 1'b0, 4000, "RUN after the recovery traffic");
      quiesce();
    end
    phase = "swap after the recovery";
    swap_window = 1;
    traffic(80, 80);
    set_ranking(1300, 1000, 1, empty);
    arm_swap(1300, 1);
    plan_copy(50, 0);
    set_ctrl(1, 1, 15);
    wait_copy_command(10000, phase);
    wait_copy_done(2000, phase);
    wait_drain_end(phase);
    expect_swap_state(1300, 1, phase);
    cpy_allowed = 0;
    set_ctrl(1, 0, 15);
    quiesce();
    swap_window = 0;

    // core reset at each phase of a request handshake
    phase = "core reset during requests";
    set_ctrl(0, 0, 15);
    wait_status(ST_RUN, 1'b0, 4000, phase);
    restore_config();
    set_ctrl(1, 0, 15);
    traffic(100, 100);
    for (int k = 0; k < 8; k++) begin
      wait_cycles(50 + k);
      core_reset_at(k, 4);
      while (owed_total() > 0)
        tick();
      restore_config();
      set_ctrl(1, 0, 15);
    end
    wait_cycles(200);
    quiesce();
    expect_inflight_zero("at the end");
    expect_remap(1300, "at the end");
    expect_remap(1, "at the end");

    // the result of the last table read returns to its reset value
    phase = "table result over a core reset";
    pulse_core_reset();
    wait_cycles(8);
    reg_expect(REG_TABLE_RDATA, 32'h0, 32'hFFFF_FFFF, " (TABLE_RDATA after a core reset)");
  endtask

  // HOLD_FULL: hold queues filled while a copy holds the drain

  int held_swaps;

  // a swap of ranges 500 and 3, each way in turn, whose copy takes delay cycles
  function automatic int held_hot();
    return held_swaps % 2 == 0 ? 500 : 3;
  endfunction

  function automatic int held_cold();
    return held_swaps % 2 == 0 ? 3 : 500;
  endfunction

  task automatic held_swap_start(input int delay);
    int empty [$];
    set_ranking(held_hot(), 1000, held_cold(), empty);
    arm_swap(held_hot(), held_cold());
    plan_copy(delay, 0);
    set_ctrl(1, 1, 15);
    wait_copy_command(10000, phase);
    set_ctrl(1, 0, 15);
  endtask

  // SWAP_DONE is set with the flip at an edge that the bench does not model
  task automatic held_swap_end();
    logic [31:0] status;
    wait_copy_done(2000, phase);
    other_known = 0;
    full_track[0] = 0;
    full_track[1] = 0;
    wait_drain_end(phase);
    while (directed[0].size() > 0 || directed[1].size() > 0)
      tick();
    req_on[0] = 0;
    req_on[1] = 0;
    expect_swap_state(held_hot(), held_cold(), phase);
    cpy_allowed = 0;
    quiesce();
    held_swaps++;
    read_status(status);
    m_other = status[12:8];
    m_irq = |({m_hold_full, m_other} & m_irq_enable[13:8]);
    other_known = 1;
  endtask

  // port p sends count requests back to back to the draining ranges
  task automatic send_held(input int p, input int count);
    full_track[p] = 1;
    full_count[p] = 0;
    full_s0[p] = 0;
    for (int i = 0; i < count; i++)
      directed[p].push_back(window_addr(i % 2 == 0 ? held_hot() : held_cold()));
    req_on[p] = 1;
  endtask

  task automatic wait_held(input int p, input int queued, input bit waiting);
    longint start;
    start = cycle;
    while (full_count[p] != queued || full_s0[p] != waiting) begin
      tick();
      if (cycle - start > 200) begin
        error($sformatf("port %0d: %0d requests queued and %0d in S0, expected %0d and %0d", p, full_count[p],
                        full_s0[p], queued, waiting));
        return;
      end
    end
  endtask

  task automatic wait_full_set(input int sets, input string what);
    longint start;
    start = cycle;
    while (full_sets < sets) begin
      tick();
      if (cycle - start > 200) begin
        error($sformatf("%s: the queue did not fill", what));
        return;
      end
    end
    wait_cycles(4);
  endtask

  // STATUS.HOLD_FULL against the model as it stood before the edge at which the read acts
  task automatic expect_hold_full(input bit value, input string what);
    logic [31:0] status;
    read_status(status);
    if (status[ST_HOLD_FULL] !== m_hold_full_seen[int'((read_act - 1) & 255)])
      error($sformatf("%s: HOLD_FULL reads %0d, the model gives %0d before edge %0d", what, status[ST_HOLD_FULL],
                      m_hold_full_seen[int'((read_act - 1) & 255)], read_act));
    else if (status[ST_HOLD_FULL] !== value)
      error($sformatf("%s: HOLD_FULL reads %0d, expected %0d", what, status[ST_HOLD_FULL], value));
  endtask

  task automatic clear_hold_full();
    reg_write(REG_STATUS, 32'h1 << ST_HOLD_FULL, 4'h2);
  endtask

  task automatic held_setup();
    bring_up(16'h0777, 1, 35, 1500, 4, 4);
    data_check = 1;
    reg_write(REG_EPOCH, 32'd2000);
    swap_window = 1;
    held_swaps = 0;
    set_ctrl(1, 0, 15);
    full_watch = 1;
  endtask

  task automatic test_fullflag();
    int sets;

    watchdog_cycles = 200000;
    phase = "setup";
    set_irq_enable(32'h1 << ST_HOLD_FULL);
    held_setup();

    phase = "one entry short of full";
    for (int p = 0; p < 2; p++) begin
      held_swap_start(200);
      send_held(p, HOLD_DEPTH - 1);
      wait_held(p, HOLD_DEPTH - 1, 0);
      wait_cycles(4);
      expect_hold_full(0, phase);
      held_swap_end();
      expect_hold_full(0, phase);
    end
    if (full_sets != 0 || irq_rises != 0)
      error($sformatf("%0d fills and %0d irq rises with queues one entry short of full", full_sets, irq_rises));

    // set at the second edge after the request that fills the queue is taken,
    // then cleared while the queue stays full, and not set again by the
    // replay, in which the request waiting in S0 enters with the first pop
    for (int p = 0; p < 2; p++) begin
      phase = $sformatf("fill of port %0d", p);
      sets = full_sets;
      held_swap_start(500);
      send_held(p, HOLD_DEPTH + 1);
      wait_full_set(sets + 1, phase);
      wait_held(p, HOLD_DEPTH, 1);
      if (irq_rise_edge != full_set_edge + 2)
        error($sformatf("HOLD_FULL set at edge %0d, irq first seen high at %0d", full_set_edge, irq_rise_edge));
      expect_hold_full(1, phase);

      phase = $sformatf("writes that leave HOLD_FULL on port %0d", p);
      reg_write(REG_STATUS, 32'hFFFF_DFFF);
      reg_write(REG_STATUS, 32'hFFFF_FFFF, 4'hD);
      reg_write(REG_HYSTERESIS, 32'h0000_2010);
      reg_write(REG_HYSTERESIS, HYSTERESIS_RESET);
      expect_hold_full(1, phase);

      phase = $sformatf("clear with port %0d full", p);
      clear_hold_full();
      wait_cycles(4);
      if (irq_fall_edge != write_act + 2)
        error($sformatf("HOLD_FULL cleared at edge %0d, irq first seen low at %0d", write_act, irq_fall_edge));
      expect_hold_full(0, phase);
      wait_cycles(40);
      expect_hold_full(0, phase);
      if (!copy_outstanding)
        error("the copy finished before the queue was seen full after the clear");

      phase = $sformatf("replay of port %0d", p);
      held_swap_end();
      expect_hold_full(0, phase);
      if (full_sets != sets + 1)
        error($sformatf("%0d fills of port %0d's queue, expected 1", full_sets - sets, p));
    end

    // the last request is presented so that HOLD_FULL is set at the edge at
    // which a clear acts, then one edge after it
    for (int offset = 0; offset < 2; offset++) begin
      int p;
      p = offset;
      phase = $sformatf("set and clear, offset %0d, port %0d", offset, p);
      sets = full_sets;
      held_swap_start(500);
      send_held(p, HOLD_DEPTH - 1);
      wait_held(p, HOLD_DEPTH - 1, 0);
      release_addr = window_addr(held_cold());
      release_offset = offset;
      release_port = p;
      clear_hold_full();
      wait_full_set(sets + 1, phase);
      if (full_set_edge != write_act + offset)
        error($sformatf("HOLD_FULL set at edge %0d, %0d edges after the clear acted, expected %0d", full_set_edge,
                        full_set_edge - write_act, offset));
      expect_hold_full(1, phase);
      clear_hold_full();
      expect_hold_full(0, phase);
      held_swap_end();
    end
    if (full_meets == 0)
      error("no fill met a clear at the same edge");

    // both queues fill together, and a core reset clears HOLD_FULL
    phase = "both ports";
    sets = full_sets;
    held_swap_start(500);
    send_held(0, HOLD_DEPTH + 1);
    send_held(1, HOLD_DEPTH + 1);
    wait_full_set(sets + 1, phase);
    wait_held(0, HOLD_DEPTH, 1);
    wait_held(1, HOLD_DEPTH, 1);
    expect_hold_full(1, phase);
    held_swap_end();
    expect_hold_full(1, phase);
    if (irq !== 1'b1)
      error("irq low with HOLD_FULL set and enabled");

    phase = "core reset";
    pulse_core_reset();
    wait_cycles(8);
    expect_hold_full(0, phase);
    reg_expect(REG_IRQ_ENABLE, IRQ_ENABLE_RESET, 32'hFFFF_FFFF, " (IRQ_ENABLE after a core reset)");
    if (irq !== 1'b0)
      error("irq high after a core reset");
  endtask

  // IRQ_ENABLE bit 13 and irq from HOLD_FULL, alone and with bits 12:8

  task automatic expect_irq_edge(input bit rises, input string what);
    longint edge_seen;
    wait_cycles(4);
    edge_seen = rises ? irq_rise_edge : irq_fall_edge;
    if (edge_seen != write_act + 2)
      error($sformatf("%s: irq %s first seen at edge %0d, the write acted at %0d", what, rises ? "high" : "low", edge_seen,
                      write_act));
    if (irq !== rises)
      error($sformatf("%s: irq %0d", what, irq));
  endtask

  task automatic expect_irq_steady(input bit value, input string what);
    int rises;
    int falls;
    rises = irq_rises;
    falls = irq_falls;
    wait_cycles(6);
    if (irq !== value || irq_rises != rises || irq_falls != falls)
      error($sformatf("%s: irq %0d after %0d rises and %0d falls, expected to stay %0d", what, irq, irq_rises - rises,
                      irq_falls - falls, value));
  endtask

  task automatic test_fullirq();
    int sets;

    watchdog_cycles = 200000;
    phase = "ID";
    reg_expect(REG_ID, ID_VALUE);

    phase = "IRQ_ENABLE bit 13";
    reg_expect(REG_IRQ_ENABLE, IRQ_ENABLE_RESET);
    set_irq_enable(32'h0000_2000);
    reg_expect(REG_IRQ_ENABLE, 32'h0000_2000);
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_DFFF, 4'hD);
    reg_expect(REG_IRQ_ENABLE, 32'h0000_2000);
    reg_write(REG_IRQ_ENABLE, 32'h0000_DFFF, 4'h2);
    reg_expect(REG_IRQ_ENABLE, 32'h0000_1F00);
    set_irq_enable(32'hFFFF_FFFF);
    reg_expect(REG_IRQ_ENABLE, 32'h0000_3F00);
    set_irq_enable(32'h0000_2000);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_HYSTERESIS, 32'h0000_DFFF);
    reg_write(REG_HYSTERESIS, HYSTERESIS_RESET);
    reg_expect(REG_IRQ_ENABLE, 32'h0000_2000);
    reg_expect(REG_STATUS, 32'h0);
    set_irq_enable(32'h0);
    reg_expect(REG_IRQ_ENABLE, 32'h0);

    phase = "setup";
    held_setup();

    // HOLD_FULL alone, with the enable written while it is set
    phase = "HOLD_FULL without its enable";
    sets = full_sets;
    held_swap_start(600);
    send_held(0, HOLD_DEPTH + 1);
    wait_full_set(sets + 1, phase);
    expect_irq_steady(0, phase);
    phase = "enable set";
    set_irq_enable(32'h0000_2000);
    expect_irq_edge(1, phase);
    phase = "enable cleared";
    set_irq_enable(32'h0000_1F00);
    expect_irq_edge(0, phase);
    phase = "enable set again";
    set_irq_enable(32'h0000_3F00);
    expect_irq_edge(1, phase);
    phase = "HOLD_FULL cleared";
    clear_hold_full();
    expect_irq_edge(0, phase);
    set_irq_enable(32'h0000_2000);
    held_swap_end();
    if (m_other != 5'b00001)
      error($sformatf("STATUS 12:8 reads %b after a swap, expected SWAP_DONE alone", m_other));

    // HOLD_FULL and SWAP_DONE both enabled: irq follows whichever is left
    phase = "SWAP_DONE enabled";
    set_irq_enable(32'h0000_2100);
    expect_irq_edge(1, phase);
    phase = "HOLD_FULL with SWAP_DONE";
    sets = full_sets;
    held_swap_start(600);
    send_held(1, HOLD_DEPTH + 1);
    wait_full_set(sets + 1, phase);
    expect_irq_steady(1, phase);
    phase = "HOLD_FULL cleared, SWAP_DONE left";
    clear_hold_full();
    expect_irq_steady(1, phase);
    phase = "SWAP_DONE cleared";
    reg_write(REG_STATUS, 32'h1 << ST_SWAP_DONE, 4'h2);
    expect_irq_edge(0, phase);
    held_swap_end();

    phase = "SWAP_DONE with HOLD_FULL";
    sets = full_sets;
    held_swap_start(600);
    expect_irq_steady(1, phase);
    send_held(0, HOLD_DEPTH + 1);
    wait_full_set(sets + 1, phase);
    phase = "SWAP_DONE cleared, HOLD_FULL left";
    reg_write(REG_STATUS, 32'h1 << ST_SWAP_DONE, 4'h2);
    expect_irq_steady(1, phase);
    phase = "HOLD_FULL enable cleared";
    set_irq_enable(32'h0000_0100);
    expect_irq_edge(0, phase);
    phase = "HOLD_FULL enable set with SWAP_DONE enabled";
    set_irq_enable(32'h0000_2100);
    expect_irq_edge(1, phase);
    phase = "HOLD_FULL cleared last";
    clear_hold_full();
    expect_irq_edge(0, phase);
    held_swap_end();

    phase = "end";
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    expect_sticky(32'h0, phase);
    expect_hold_full(0, phase);
  endtask

  // wide: the upper half of every table, the top range, window bit 33 and a full near pool

  // every range looked up once, the lower half on port 0 and the upper on port 1, each
  // sixteenth followed by its alias that differs from it in the lowest window bit alone
  task automatic sweep_window();
    for (int r = 0; r < RANGES / 2; r++)
      for (int p = 0; p < 2; p++) begin
        logic [47:0] addr;
        addr = window_addr(r + p * RANGES / 2);
        directed[p].push_back(addr);
        if (r % 16 == 0)
          directed[p].push_back(addr ^ (48'h1 << WINDOW_LOW));
      end
    req_rate[0] = 0;
    req_rate[1] = 0;
    req_on[0] = 1;
    req_on[1] = 1;
    while (directed[0].size() > 0 || directed[1].size() > 0)
      tick();
    quiesce();
  endtask

  task automatic expect_tables_at(input int ranges [$], input string what);
    foreach (ranges[i]) begin
      expect_remap(ranges[i], what);
      expect_count_word(TABLE_COUNT0, ranges[i], 0, what);
      expect_count_word(TABLE_COUNT1, ranges[i], 0, what);
      expect_owner(frame_of(ranges[i]), what);
    end
  endtask

  // software moves range r to a near frame in every table
  task automatic make_near(input int r, input int frame);
    logic [15:0] value;
    value = remap_entry(1'b1, 1'(m_die_id), frame);
    data_owner[entry[r][14]][frame_of(r)] = -1;
    data_owner[m_die_id][frame] = r;
    set_entry(r, value);
    table_write(TABLE_REMAP, r, {16'h0, value});
    count_meta[0][r] = place_of(1'b1, frame);
    count_meta[1][r] = count_meta[0][r];
    write_count(TABLE_COUNT0, r, 0);
    write_count(TABLE_COUNT1, r, 0);
    owner_words[frame] = owner_word(r);
    table_write(TABLE_OWNER, frame, {16'h0, owner_word(r)});
  endtask

  // TABLE_RDATA keeps the last read command's word over flips, scans, writes and initialisations
  task automatic expect_table_result(input string what);
    reg_expect(REG_TABLE_RDATA, last_table_read, 32'hFFFF_FFFF, {" (TABLE_RDATA, ", what, ")"});
  endtask

  task automatic swap_once(input int hot, input int cold, input string what);
    arm_swap(hot, cold);
    plan_copy(60, 0);
    for (int p = 0; p < 2; p++) begin
      hot_ranges[p] = '{hot, cold, hot ^ 1, cold ^ 1};
      traffic_mix(p, 50, 10, 10);
    end
    alias_ranges = '{hot, cold};
    swap_window = 1;
    set_ctrl(1, 1, 15);
    traffic(80, 80);
    wait_copy_command(10000, what);
    wait_copy_done(2000, what);
    wait_drain_end(what);
    expect_table_result({what, ", after the scan and the flip"});
    set_ctrl(1, 0, 15);
    quiesce();
    expect_swap_state(hot, cold, what);
    expect_sticky(32'h1 << ST_SWAP_DONE, what);
    clear_sticky();
    cpy_allowed = 0;
    swap_window = 0;
  endtask

  // ENABLE is set while the initialisation runs, so ready rises as it lets the slots go
  task automatic timed_init(input string what);
    longint issued;
    reg_write(REG_TABLE_CMD, table_command(OP_INIT, 0, 0));
    issued = write_act;
    reg_write(REG_CTRL, 32'h0000_0101);
    wait_status(ST_TABLE_BUSY, 1'b0, 40000, what);
    expect_table_result({what, ", after an initialisation"});
    model_init_tables();
    wait_cycles(4);
    note($sformatf("ready rose %0d and %0d cycles after the initialisation was issued", ready_rise_edge[0] - issued,
                   ready_rise_edge[1] - issued));
    for (int p = 0; p < 2; p++)
      if (ready_rise_edge[p] - issued < INIT_READY || ready_rise_edge[p] - issued > INIT_READY + INIT_EXTRA)
        error($sformatf("%s: port %0d ready rose %0d cycles after the initialisation was issued, expected %0d to %0d", what,
                        p, ready_rise_edge[p] - issued, INIT_READY, INIT_READY + INIT_EXTRA));
  endtask

  task automatic test_wide();
    int near_base;
    int top_row;
    int cold;
    int spots [$];
    int rows [$];
    int set [$];
    logic [31:0] drops;
    logic [31:0] data;

    watchdog_cycles = 200000;
    phase = "window register";
    reg_write(REG_WINDOW, 32'h0000_0ABD);
    reg_expect(REG_WINDOW, 32'h0000_0ABD & WINDOW_MASK);
    reg_expect(REG_ID, ID_VALUE);

    // the near pool starts above the middle frame, fills the window and wraps past the top frame
    phase = "full near pool";
    near_base = RANGES / 2 + 452;
    program_pools(16'h0ABC, 1, 34, near_base, RANGES, RANGES / 2 + 952);
    timed_init(phase);
    reg_expect(REG_POOL_NEAR, (32'(RANGES) << 16) | 32'(near_base));
    spots = '{0, RANGES / 2 - 1, RANGES / 2, RANGES - near_base - 1, RANGES - near_base, RANGE_MASK};
    expect_tables_at(spots, phase);
    expect_owner(0, phase);
    expect_owner(RANGE_MASK, phase);

    // every entry through a lookup, and the samples of whole rows in both count tables
    phase = "sweep of the full near pool";
    set_ctrl(1, 0, 1);
    reg_read(REG_SAMPLE_DROPS, drops);
    sweep_window();
    reg_expect(REG_SAMPLE_DROPS, drops, 32'hFFFF_FFFF, " (SAMPLE_DROPS with the banks free)");
    top_row = RANGES - SLOTS;
    rows = '{0, RANGES / 2, top_row};
    foreach (rows[i])
      for (int slot = 0; slot < SLOTS; slot++)
        for (int p = 0; p < 2; p++) begin
          int r;
          int count;
          r = rows[i] + slot;
          read_count(TABLE_COUNT0 + p, r, count);
          if (count != samples_expected[p][r])
            error($sformatf("port %0d range %0d counted %0d samples in the sweep, expected %0d", p, r, count,
                            samples_expected[p][r]));
        end

    // a reserved near count initialises as a full pool
    phase = "reserved near count";
    set_ctrl(0, 0, 1);
    wait_status(ST_RUN, 1'b0, 2000, phase);
    bring_up(16'h0ABC, 1, 34, near_base, RANGES + 4, RANGES / 2 + 952);
    reg_expect(REG_POOL_NEAR, (32'(RANGES + 4) << 16) | 32'(near_base));
    expect_tables_at(spots, phase);

    // both pools wrap past the top frame, and the far pool starts above the middle
    phase = "wrapped pools";
    set_ctrl(0, 0, 1);
    wait_status(ST_RUN, 1'b0, 2000, phase);
    program_pools(16'h0ABC, 0, 36, RANGES - 96, RANGES / 2 + 1000, RANGES / 2 + 52);
    timed_init(phase);
    spots = '{RANGES / 2 + 999, RANGES / 2 + 1000, RANGE_MASK, 95, 96};
    expect_tables_at(spots, phase);
    expect_owner(RANGES - 97, phase);
    set_ctrl(1, 0, 15);
    sweep_window();

    // table commands on the upper half under traffic, each with its slot window
    phase = "table commands on the upper half";
    set = '{RANGE_MASK, RANGE_MASK - 1, RANGES / 2, RANGES / 2 + SLOTS - 1, RANGES / 2 + 3 * SLOTS + 2};
    for (int p = 0; p < 2; p++) begin
      hot_ranges[p] = set;
      traffic_mix(p, 60, 10, 10);
    end
    alias_ranges = set;
    traffic(100, 100);
    wait_cycles(100);
    for (int i = 0; i < 10; i++) begin
      int r;
      r = set[i % set.size()];
      case (i % 3)
        0: remap_write(r, remap_entry(1'b1, 1'(i), RANGES / 2 + rand_range(0, RANGES / 2 - 1)));
        1: expect_remap(r, phase);
        default: expect_count_word(TABLE_COUNT0 + (i & 1), r, -1, phase);
      endcase
      wait_cycles(20);
      note($sformatf("ready low for %0d and %0d cycles for the table command", last_low_run[0], last_low_run[1]));
      for (int p = 0; p < 2; p++)
        if (last_low_run[p] < TABLE_READY_LOW || last_low_run[p] > TABLE_READY_LOW + TABLE_EXTRA)
          error($sformatf("port %0d ready low for %0d cycles for one table command, expected %0d to %0d", p,
                          last_low_run[p], TABLE_READY_LOW, TABLE_READY_LOW + TABLE_EXTRA));
    end
    quiesce();
    expect_inflight_zero(phase);

    // ranges moved to near frames in the upper half by hand, beside an all-far window
    phase = "near frames set by hand";
    set_ctrl(0, 0, 15);
    wait_status(ST_RUN, 1'b0, 2000, phase);
    bring_up(16'h0ABC, 0, 36, 0, 0, RANGES / 2 + 952);
    data_check = 1;
    cold = RANGES - 1096;
    make_near(cold, RANGES / 2 + 174);
    make_near(cold + 5, RANGES / 2 + 175);
    make_near(cold + 3, RANGES / 2 + 176);

    // one scan under back-to-back lookups, every second of them sampled, drops every
    // sample that reaches the counters while it runs
    phase = "scan length";
    reg_write(REG_EPOCH, 32'd1500);
    reg_write(REG_HYSTERESIS, 32'h1FFFF);
    set_ctrl(1, 0, 1);
    for (int p = 0; p < 2; p++) begin
      hot_ranges[p].delete();
      traffic_mix(p, 0, 0, 0);
    end
    traffic(100, 100);
    wait_cycles(50);
    reg_read(REG_SAMPLE_DROPS, drops);
    set_ctrl(1, 1, 1);
    wait_status(ST_MIG_BUSY, 1'b1, 4000, phase);
    wait_status(ST_MIG_BUSY, 1'b0, 4000, phase);
    set_ctrl(1, 0, 15);
    quiesce();
    expect_table_result("after a scan");
    reg_read(REG_SAMPLE_DROPS, data);
    for (int p = 0; p < 2; p++) begin
      int dropped;
      dropped = int'(data[16 * p +: 16]) - int'(drops[16 * p +: 16]);
      note($sformatf("port %0d dropped %0d samples in one scan", p, dropped));
      if (2 * dropped < SCAN_CYCLES - 1 || 2 * dropped > SCAN_CYCLES + SCAN_EXTRA + 1)
        error($sformatf("port %0d dropped %0d samples of one in two lookups in a scan, expected a scan of %0d to %0d cycles",
                        p, dropped, SCAN_CYCLES, SCAN_CYCLES + SCAN_EXTRA));
    end

    // the top range is the hottest and its row neighbour next, and the cold range wins by one count
    phase = "swap of the top range";
    reg_write(REG_HYSTERESIS, HYSTERESIS_RESET);
    write_count(TABLE_COUNT0, cold, 0);
    write_count(TABLE_COUNT1, cold, 0);
    write_count(TABLE_COUNT0, cold + 5, 1);
    write_count(TABLE_COUNT1, cold + 5, 0);
    write_count(TABLE_COUNT0, cold + 3, 5);
    write_count(TABLE_COUNT1, cold + 3, 0);
    write_count(TABLE_COUNT0, RANGE_MASK, 1000);
    write_count(TABLE_COUNT1, RANGE_MASK - 7, 999);
    swap_once(RANGE_MASK, cold, phase);

    // equal sums go to the lower index, for the hot and the cold range alike
    phase = "ties within a row";
    set = '{RANGE_MASK, cold + 5, cold + 3};
    foreach (set[i]) begin
      write_count(TABLE_COUNT0, set[i], 3);
      write_count(TABLE_COUNT1, set[i], 0);
    end
    write_count(TABLE_COUNT0, RANGE_MASK - 7, 0);
    write_count(TABLE_COUNT1, RANGE_MASK - 7, 0);
    write_count(TABLE_COUNT0, RANGE_MASK - 6, 800);
    write_count(TABLE_COUNT1, RANGE_MASK - 2, 800);
    swap_once(RANGE_MASK - 6, cold + 3, phase);
    expect_inflight_zero("at the end");
  endtask

  // flip: swaps under back-to-back lookups on both ports, with the hold queue
  // full, empty or partly filled when the flip takes the slots, and a swap of two
  // ranges of one row with the done presented as soon as the command is taken,
  // so that the flip follows the drain as closely as the controller allows

  localparam int PORTS_IDLE = -1;
  localparam int HELD_ALL = 0;
  localparam int HELD_NONE = 1;

  task automatic flip_round(input int hot, input int cold, input int mode, input int delay);
    int neighbours [$];
    int drop_before [2];
    longint taken [2];
    longint counted [2];
    int low;
    string what;
    what = $sformatf("flip of %0d and %0d, mode %0d", hot, cold, mode);
    phase = what;
    set_ranking(hot, 1000, cold, '{});
    arm_swap(hot, cold);
    plan_copy(delay, 0);
    neighbours = '{hot ^ 1, hot ^ (SLOTS - 1), cold ^ 1, cold ^ 2, RANGES / 2 + 700};
    for (int p = 0; p < 2; p++) begin
      hot_ranges[p] = neighbours;
      if (mode == HELD_ALL)
        hot_ranges[p] = '{hot, cold, RANGES / 2 + 700};
      traffic_mix(p, 80, 10, 10);
    end
    alias_ranges = '{hot, cold};
    drop_before = drop_lookups;
    set_ctrl(1, 1, 15);
    if (mode != PORTS_IDLE)
      traffic(100, 100);
    wait_copy_command(10000, what);

    // late holds: requests to the draining ranges from a few cycles before the done
    if (mode > HELD_NONE) begin
      while (cycle < copy_due - mode)
        tick();
      for (int i = 0; i < 12; i++)
        for (int p = 0; p < 2; p++)
          directed[p].push_back(window_addr((i + p) % 2 == 0 ? hot : cold));
    end

    // idle ports present both ranges while the flip holds ready low, to be taken
    // in the first cycle in which ready is high again
    if (mode == PORTS_IDLE) begin
      while (req_ready !== 2'b00 && copy_outstanding)
        tick();
      while (req_ready !== 2'b00)
        tick();
      for (int p = 0; p < 2; p++) begin
        directed[p].delete();
        directed[p].push_back(window_addr(p == 0 ? cold : hot));
        directed[p].push_back(window_addr(p == 0 ? hot : cold));
        taken[p] = -1;
        counted[p] = accepted_count[p];
      end
      req_rate[0] = 0;
      req_rate[1] = 0;
      req_on[0] = 1;
      req_on[1] = 1;
      while (taken[0] < 0 || taken[1] < 0) begin
        tick();
        for (int p = 0; p < 2; p++)
          if (taken[p] < 0 && accepted_count[p] != counted[p])
            taken[p] = cycle - 1;
      end
      for (int p = 0; p < 2; p++)
        if (taken[p] != ready_rise_edge[p])
          error($sformatf("%s: port %0d took its first request at edge %0d, ready rose at %0d", what, p, taken[p],
                          ready_rise_edge[p]));
    end
    wait_copy_done(2000, what);
    wait_drain_end(what);
    expect_table_result({what, ", after the scan and the flip"});
    set_ctrl(1, 0, 15);
    for (int p = 0; p < 2; p++) begin
      if (mode == HELD_NONE || mode == PORTS_IDLE) begin
        low = mode == PORTS_IDLE ? FLIP_READY_LOW_IDLE : FLIP_READY_LOW;
        note($sformatf("port %0d ready low for %0d cycles at the flip", p, last_low_run[p]));
        if (last_low_run[p] < low || last_low_run[p] > low + FLIP_EXTRA)
          error($sformatf("%s: port %0d ready low for %0d cycles at the flip, expected %0d to %0d", what, p,
                          last_low_run[p], low, low + FLIP_EXTRA));
        directed[p].push_back(window_addr(hot));
        directed[p].push_back(window_addr(cold));
      end else if (replays_after_flip[p] == 0)
        error($sformatf("%s: port %0d replayed nothing after the flip", what, p));
      if (mode == HELD_NONE && drop_lookups[p] == drop_before[p])
        error($sformatf("%s: no lookup on port %0d was taken as ready fell for the flip", what, p));
    end
    req_on[0] = mode != PORTS_IDLE;
    req_on[1] = mode != PORTS_IDLE;
    wait_cycles(40);
    quiesce();
    expect_swap_state(hot, cold, what);
    expect_sticky(32'h1 << ST_SWAP_DONE, what);
    clear_sticky();
    cpy_allowed = 0;
  endtask

  task automatic test_flip();
    int near_top;

    watchdog_cycles = 200000;
    phase = "setup";
    near_top = 2 * SLOTS + 1;
    bring_up(16'h0C0E, 0, 39, RANGES / 2 + 16, near_top + 1, RANGES / 2 + 100);
    data_check = 1;
    swap_window = 1;
    reg_write(REG_EPOCH, 32'd1000);
    set_ctrl(1, 0, 15);

    // the last near range and the first far range share a row, and are swapped and swapped back
    flip_round(near_top + 1, near_top, PORTS_IDLE, 0);
    flip_round(near_top, near_top + 1, HELD_ALL, 0);
    flip_round(RANGE_MASK, near_top - 1, HELD_NONE, 40);
    flip_round(RANGE_MASK - 9, near_top - 2, HELD_ALL, 53);
    flip_round(RANGE_MASK - 18, near_top - 3, 2, 0);
    flip_round(RANGE_MASK - 27, near_top - 4, 5, 79);
    flip_round(RANGE_MASK - 36, near_top - 5, HELD_NONE, 0);
    flip_round(RANGE_MASK - 45, near_top - 6, 9, 1);
    note($sformatf("held requests answered %0d to %0d cycles after the done", replay_delay_min, replay_delay_max));
    if (replay_delay_max > FLIP_REPLAY_MAX + FLIP_EXTRA || (!WIDE_WINDOW && replay_delay_min < FLIP_REPLAY_MIN))
      error($sformatf("held requests answered %0d to %0d cycles after the done, expected %0d to %0d", replay_delay_min,
                      replay_delay_max, FLIP_REPLAY_MIN, FLIP_REPLAY_MAX + FLIP_EXTRA));
    expect_inflight_zero("at the end");
  endtask
