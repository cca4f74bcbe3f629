  // scripted tower words
  function automatic void script_frame(frame_t frame, bit [3:0] valid, bit [3:0] first);
    for (int k = 0; k < WORDS_PER_BC; k++) begin
      tower_script.push_back('{valid[k], first[k], bus_word(frame, k)});
    end
  endfunction

  function automatic void script_idle(int words);
    for (int k = 0; k < words; k++) begin
      tower_script.push_back('{1'b0, 1'b0, junk()});
    end
  endfunction

  task automatic run_script(int phase);
    script_phase = phase;
    while (tower_script.size() > 0) cycles(1);
    script_phase = -1;
  endtask

  task automatic wait_idle_readout();
    while (expected.size() > 0 || fragment_valid_cycle >= 0) cycles(1);
  endtask

  task automatic settle_config();
    cycles(2 * CONFIG_SETTLE + 8);
  endtask

  task automatic write_latency(int latency);
    axi_write(ADDR_LATENCY, latency);
    settle_config();
  endtask

  task automatic expect_count(string what, int count, int low, int high);
    if (count < low || count > high) begin
      fail($sformatf("%s: %0d, expected %0d to %0d", what, count, low, high));
    end
  endtask

  task automatic print_figures();
    if (event_interval_count > 0) begin
      $display("FIGURE event_cycles %0d", (event_interval_sum + event_interval_count / 2) / event_interval_count);
    end else begin
      fail("no queued fragments to measure event_cycles");
    end
    $display("FIGURE jet_latency_cycles %0d", jet_latency_max);
  endtask

  // sustained workload at one accept per 160 cycles, in bursts
  task automatic test_workload();
    watchdog_cycles = 30000;
    start_bench();
    tower_mode = TOWERS_CONTINUOUS;
    axi_traffic = 1;
    wait_running();
    cycles(4 * 48);
    for (int burst = 0; burst < 14; burst++) begin
      longint opened = cycle;
      int size = pick(1, 4);
      accept_burst(size, ACCEPT_SPACING + pick(0, 2));
      while (cycle < opened + size * 160) cycles(1);
    end
    axi_traffic = 0;
    drain();
    expect_count("accepts dropped in the workload", dropped_total, 0, 0);
    print_figures();
    if (event_interval_count > 0 && event_interval_sum > 160 * event_interval_count) begin
      fail("mean interval between fragment ends exceeds 160 cycles");
    end
  endtask

  // R1, R2: bursts of eight at the minimum spacing and the largest supported latency
  task automatic test_burst_latency();
    int stored;
    watchdog_cycles = 30000;
    start_bench();
    tower_mode = TOWERS_CONTINUOUS;
    write_latency(LATENCY_SUPPORTED);
    wait_running();
    cycles(4 * (LATENCY_SUPPORTED + 4));
    for (int round = 0; round < 2; round++) begin
      stored = outcome_count[STORED];
      accept_burst(DERAND_SLOTS, ACCEPT_SPACING);
      expect_count("accepts stored from a burst of eight at the supported latency", outcome_count[STORED] - stored,
                   DERAND_SLOTS, DERAND_SLOTS);
      wait_idle_readout();
    end

    // the ninth accept of a stalled burst finds the derandomizer full
    ready_percent = 0;
    stored = outcome_count[STORED];
    accept_burst(DERAND_SLOTS + 2, ACCEPT_SPACING);
    expect_count("accepts stored while the readout is stalled", outcome_count[STORED] - stored, DERAND_SLOTS, DERAND_SLOTS);
    read_check(ADDR_OCCUPANCY);

    // an accept one cycle before the first trailer leaves is full, one in its cycle is stored
    hold_trailer = 1;
    ready_percent = 100;
    while (!(readout_valid && readout_last)) cycles(1);
    accept_force.push_back(cycle + 2);
    cycles(4 * ACCEPT_SPACING + 2);
    stored = outcome_count[STORED];
    accept_force.push_back(cycle + 2);
    ready_release_cycle = cycle + 2;
    cycles(4);
    expect_count("accepts stored in the cycle of a trailer transfer", outcome_count[STORED] - stored, 1, 1);
    hold_trailer = 0;
    wait_idle_readout();

    // and at the smallest latency
    write_latency(LATENCY_MIN);
    stored = outcome_count[STORED];
    accept_burst(DERAND_SLOTS, ACCEPT_SPACING);
    expect_count("accepts stored from a burst at the smallest latency", outcome_count[STORED] - stored, DERAND_SLOTS, DERAND_SLOTS);
    drain();
    expect_count("accepts dropped for full", outcome_count[FULL], 3, 3);
  endtask

  // R2: latencies past the supported range, and bursts whose rows are overwritten
  task automatic test_late_accept();
    int latencies[6] = '{HISTORY_DEPTH + 1, 127, LATENCY_MIN - 1, 0, 100, HISTORY_DEPTH + 2};
    watchdog_cycles = 40000;
    start_bench();
    tower_mode = TOWERS_CONTINUOUS;
    wait_running();
    cycles(4 * 100);
    foreach (latencies[k]) begin
      write_latency(latencies[k]);
      accept_burst(1, ACCEPT_SPACING);
    end
    write_latency(LATENCY_SUPPORTED);
    accept_burst(1, ACCEPT_SPACING);
    wait_idle_readout();
    expect_count("accepts dropped for range", outcome_count[RANGE], 6, 6);

    // long bursts overrun the copy engine
    for (int round = 0; round < 2; round++) begin
      accept_burst(14, ACCEPT_SPACING);
      wait_idle_readout();
      write_latency(LATENCY_SUPPORTED - 6);
    end
    accept_burst(1, ACCEPT_SPACING);
    drain();
    expect_count("accepts dropped as late inside the supported range", outcome_count[LATE], 0, 0);
    if (outcome_count[FULL] == 0) fail("no long burst filled the derandomizer");
    if (flagged_fragments < 3) fail("drops were not flagged in the following headers");
  endtask

  // R3: random readout and response backpressure
  task automatic test_backpressure();
    int levels[6] = '{100, 60, 25, 90, 5, 45};
    watchdog_cycles = 40000;
    start_bench();
    tower_mode = TOWERS_CONTINUOUS;
    gap_percent = 4;
    axi_ready_percent = 50;
    axi_traffic = 1;
    axi_traffic_writes = 1;
    wait_running();
    cycles(4 * 45);
    foreach (levels[k]) begin
      longint deadline = cycle + 2200;
      ready_percent = levels[k];
      while (cycle < deadline) begin
        accept_burst(pick(1, 3), ACCEPT_SPACING + pick(0, 3));
        cycles(pick(20, 200));
      end
    end
    axi_traffic = 0;
    axi_traffic_writes = 0;
    cycles(40);
    drain();
  endtask

  // R4: tower_first early and late, and broken BCs
  task automatic test_phase();
    watchdog_cycles = 20000;
    start_bench();
    write_latency(LATENCY_MIN + 2);

    // words without tower_first before the first BC start nothing
    script_idle(1);
    script_frame(random_frame(), 4'b1111, 4'b0000);
    script_frame(random_frame(), 4'b0111, 4'b0000);
    run_script(-1);
    tower_mode = TOWERS_CONTINUOUS;
    wait_running();
    cycles(4 * 12);

    for (int round = 0; round < 2; round++) begin
      // one cycle early, one and two late
      script_frame(random_frame(), 4'b1111, 4'b0001);
      run_script(3);
      cycles(4 * pick(3, 5));
      script_frame(random_frame(), 4'b1111, 4'b0001);
      run_script(1);
      cycles(4 * pick(3, 5));
      accept_burst(1, ACCEPT_SPACING);
      script_frame(random_frame(), 4'b1111, 4'b0001);
      run_script(2);
      cycles(4 * pick(3, 5));

      // missing, doubled and late tower_first, a hole, a short BC
      script_frame(random_frame(), 4'b1111, 4'b0000);
      run_script(0);
      script_frame(random_frame(), 4'b1111, 4'b0011);
      run_script(0);
      accept_burst(1, ACCEPT_SPACING);
      script_frame(random_frame(), 4'b1111, 4'b1001);
      run_script(0);
      script_frame(random_frame(), 4'b1101, 4'b0001);
      run_script(0);
      script_frame(random_frame(), 4'b0111, 4'b0001);
      run_script(0);
      script_frame(random_frame(), 4'b1110, 4'b0000);
      run_script(0);
      accept_burst(1, ACCEPT_SPACING);
      cycles(4 * 3);

      // a stream shifted by one cycle for ten BCs, then a pause
      for (int k = 0; k < 10; k++) script_frame(random_frame(), 4'b1111, 4'b0001);
      run_script(1);
      accept_burst(2, ACCEPT_SPACING);
      script_idle(4 * 5);
      run_script(0);
      accept_burst(2, ACCEPT_SPACING);
      cycles(4 * 10);
      read_check(ADDR_DROPPED_BCS);
    end
    drain();
    if (dropped_bcs < 20) fail($sformatf("only %0d BCs were dropped", dropped_bcs));
  endtask

  // R5: suppression and thresholds change while fragments stream
  task automatic test_suppression_switch();
    int with_suppression;
    watchdog_cycles = 40000;
    start_bench();
    tower_mode = TOWERS_CONTINUOUS;
    wait_running();
    cycles(4 * 45);
    for (int round = 0; round < 40; round++) begin
      ready_percent = round < 20 ? 100 : pick(30, 100);
      accept_burst(pick(1, 3), ACCEPT_SPACING + pick(0, 2));
      while (!readout_valid) cycles(1);
      cycles(pick(0, 70));
      case (pick(0, 3))
        0: axi_write(ADDR_CONTROL, cfg_now().control[0] ? 32'h0 : 32'h1);
        1: axi_write(ADDR_ROW + 12'(4 * pick(0, ETA_ROWS - 1)), pick(0, 3) == 0 ? 0 : pick(1, 600));
        2: begin
          fork
            axi_write(ADDR_CONTROL, pick(0, 1));
            begin
              logic [31:0] data;
              axi_read(ADDR_CONTROL, data);
            end
          join
        end
        default: begin
          for (int r = 0; r < ETA_ROWS; r++) axi_write(ADDR_ROW + 12'(4 * r), pick(0, 60));
        end
      endcase
      if (round % 6 == 5) begin
        frame_kind = pick(2, 3);
      end else begin
        frame_kind = -1;
      end
    end
    frame_kind = -1;
    drain();
    with_suppression = suppressed_fragments;
    if (with_suppression == 0 || with_suppression == fragments_checked) begin
      fail($sformatf("%0d of %0d fragments were suppressed, the test needs both kinds", with_suppression, fragments_checked));
    end
  endtask

  // R6 and the case files: edge deposits, random frames, thresholds 20 and 1
  task automatic test_edges();
    int lists;
    watchdog_cycles = 20000;
    start_bench();
    axi_write(ADDR_SEED, 20);
    write_latency(LATENCY_MIN + 1);
    tower_mode = TOWERS_CONTINUOUS;
    wait_running();
    queue_case_frames("tests/cases/frames_edges.hex", "tests/cases/jets_edges.hex");
    queue_case_frames("tests/cases/frames_random.hex", "tests/cases/jets_random.hex");
    lists = frame_source.size();
    while (frame_source.size() > 0) begin
      accept_burst(1, ACCEPT_SPACING + pick(0, 3));
    end
    cycles(4 * 8);

    axi_write(ADDR_SEED, 0);
    settle_config();
    queue_case_frames("tests/cases/frames_random.hex", "tests/cases/jets_random_t1.hex");
    lists += frame_source.size();
    while (frame_source.size() > 0) begin
      accept_burst(1, ACCEPT_SPACING + pick(0, 3));
    end
    cycles(4 * 8);

    // pile-up sequences: subtracted in the pile-up revision, ignored in the base
    axi_write(ADDR_SEED, 20);
    axi_write(ADDR_CONTROL, 32'h3);
    settle_config();
    queue_case_frames("tests/cases/frames_pileup.hex",
                      pileup_revision ? "tests/cases/jets_pileup.hex" : "tests/cases/jets_pileup_off.hex");
    lists += frame_source.size();
    while (frame_source.size() > 0) cycles(1);
    cycles(4 * 8);
    drain();
    expect_count("jet lists compared with the case files", file_jet_lists, lists, lists);
  endtask

  // each reset alone and together, at the minimum length, around crossings
  task automatic test_resets();
    logic [31:0] data;
    watchdog_cycles = 40000;
    start_bench();
    tower_mode = TOWERS_CONTINUOUS;
    wait_running();
    cycles(4 * 45);

    // core reset alone in mid-fragment, a status read crossing it
    accept_burst(3, ACCEPT_SPACING);
    while (fragment_words.size() < 12) cycles(1);
    tower_mode = TOWERS_IDLE;
    fork
      read_check(ADDR_EVENT_COUNT);
      begin
        core_reset_pulse(pick(4, 9));

        // of two accepts around the release only the one in the first cycle after it counts
        accept_force.push_back(core_release_cycle + 2);
        accept_force.push_back(core_release_cycle + 3);
      end
    join
    cycles(6);
    expect_count("accepts counted around the core reset release", event_count, 1, 1);
    read_check(ADDR_EVENT_COUNT);
    read_check(ADDR_DROPPED_ACCEPTS);

    // towers in the first cycle after a core reset start the slots
    tower_mode = TOWERS_CONTINUOUS;
    cycles(4 * 10);
    core_reset_pulse(pick(4, 9));
    cycles(5);
    if (!running || start_cycle != core_release_cycle + 3) begin
      fail($sformatf("slots started in cycle %0d, expected the first cycle after the core reset, %0d", start_cycle,
                     core_release_cycle + 3));
    end
    cycles(4 * 45);
    accept_burst(2, ACCEPT_SPACING);
    read_status();

    // axi reset alone with a write and a read in flight, the core streaming on
    accept_burst(2, ACCEPT_SPACING);
    axi_step();
    fork
      axi_write(ADDR_SEED, 16383);
      begin
        axi_read(ADDR_CONTROL, data);
      end
      begin
        repeat (pick(1, 3)) axi_step();
        axi_reset_assert();
        repeat (pick(4, 7)) axi_step();
        axi_reset_n = 1;
      end
    join

    // an access in the first axi cycle after the reset
    axi_step();
    fork
      axi_write(ADDR_SLICE, 32'h5A);
      read_check(ADDR_SEED);
    join
    read_check(ADDR_SLICE);
    read_check(ADDR_LATENCY);
    wait_idle_readout();

    // axi reset in each core cycle around a seed threshold write reaching the core
    for (int offset = 0; offset < 20; offset++) begin
      int states = cfg.size();
      fork
        axi_write(ADDR_SEED, 16383);
        begin
          while (cfg.size() == states) cycles(1);
          cycles(offset);
          axi_reset_assert();
          cycles(8 + pick(0, 1));
          while (!axi_clk) cycles(1);
          axi_reset_n = 1;
        end
      join
      axi_step();
      axi_step();
      read_check(ADDR_SEED);
      cycles(4 * pick(3, 6));
    end

    // core reset in each core cycle around a status read
    for (int offset = 0; offset < 12; offset++) begin
      accept_burst(1, ACCEPT_SPACING);
      fork
        read_check(offset % 2 ? ADDR_EVENT_COUNT : ADDR_DROPPED_BCS);
        begin
          cycles(offset);
          core_reset_pulse(4);
        end
      join
      cycles(4 * 6);
    end

    // minimum-length resets alone and together from random traffic
    axi_traffic = 1;
    axi_traffic_writes = 1;
    gap_percent = 5;
    for (int round = 0; round < 9; round++) begin
      longint deadline = cycle + pick(150, 600);
      ready_percent = pick(20, 100);
      while (cycle < deadline) begin
        accept_burst(1, ACCEPT_SPACING + pick(0, 4));
        cycles(pick(0, 60));
      end
      case (round % 3)
        0: core_reset_pulse(4);
        1: axi_reset_pulse(4);
        default: begin
          fork
            core_reset_pulse(4);
            begin
              cycles(pick(0, 3));
              axi_reset_pulse(4);
            end
          join
        end
      endcase
    end
    axi_traffic = 0;
    axi_traffic_writes = 0;
    gap_percent = 0;
    cycles(60);
    cycles(4 * 45);
    accept_burst(3, ACCEPT_SPACING);
    drain();
  endtask

  // register map, reset values, strobes, unmapped addresses, same-address access
  task automatic test_registers();
    logic [11:0] unmapped[10] = '{12'h014, 12'h018, 12'h01C, 12'h050, 12'h054, 12'h07C, 12'h0FC, 12'h400, 12'h800, 12'hFFC};
    logic [11:0] all[17];
    logic [31:0] data;
    watchdog_cycles = 30000;
    start_bench();
    all[0] = ADDR_ID;
    all[1] = ADDR_CONTROL;
    all[2] = ADDR_SEED;
    all[3] = ADDR_LATENCY;
    all[4] = ADDR_SLICE;
    for (int r = 0; r < ROW_REGISTERS; r++) all[5 + r] = ADDR_ROW + 12'(4 * r);
    all[13] = ADDR_OCCUPANCY;
    all[14] = ADDR_DROPPED_ACCEPTS;
    all[15] = ADDR_EVENT_COUNT;
    all[16] = ADDR_DROPPED_BCS;

    // reset values, with and without the low address bits
    foreach (all[k]) read_check(all[k]);
    foreach (all[k]) read_check(all[k] | 12'(pick(1, 3)));
    foreach (unmapped[k]) read_check(unmapped[k]);
    for (int k = 0; k < 20; k++) begin
      logic [11:0] address = 12'(pick(0, 4095));
      read_check(address);
    end

    // writes, full and by byte
    foreach (all[k]) begin
      axi_write(all[k], random32());
      read_check(all[k]);
      axi_write(all[k] | 12'(pick(1, 3)), random32(), 4'(pick(0, 15)));
      read_check(all[k]);
      axi_write(all[k], 32'hFFFFFFFF);
      read_check(all[k]);
      axi_write(all[k], 32'h0);
      read_check(all[k]);
    end
    axi_write(ADDR_SEED, 32'h0000_4000);
    read_check(ADDR_SEED);
    axi_write(ADDR_SEED, 32'h0000_0100, 4'b0001);
    read_check(ADDR_SEED);
    axi_write(ADDR_SEED, 32'h0000_0000, 4'b0010);
    read_check(ADDR_SEED);

    // row threshold bits 9:8 sit in byte 1 and keep their value while its strobe is low
    for (int r = 0; r < ETA_ROWS; r++) begin
      logic [11:0] address = ADDR_ROW + 12'(4 * r);
      axi_write(address, 32'h0000_03FF);
      axi_write(address, 32'h0000_0000, 4'b1101);
      read_check(address);
      axi_write(address, 32'h0000_0000);
      axi_write(address, 32'h0000_03FF, 4'b1101);
      read_check(address);
      axi_write(address, 32'h0000_0300, 4'b0010);
      read_check(address);
    end
    foreach (unmapped[k]) begin
      axi_write(unmapped[k], random32());
    end
    foreach (all[k]) read_check(all[k]);

    // a read and a write to one address executing at one edge, from idle
    axi_zero_delay = 1;
    for (int k = 0; k < 12; k++) begin
      logic [11:0] address = all[pick(1, 12)];
      axi_step();
      fork
        axi_write(address, random32());
        axi_read(address, data);
      join
    end
    axi_zero_delay = 0;
    if (same_edge_cases == 0) fail("no read and write to one address executed at the same edge");

    // a second write taken before the first has responded
    for (int k = 0; k < 4; k++) begin
      axi_ready_percent = 0;
      fork
        axi_post_write(ADDR_ROW + 12'(4 * pick(0, 7)), random32());
        begin
          axi_step();
          axi_post_write(k % 2 ? ADDR_SLICE : ADDR_ROW + 12'(4 * pick(0, 7)), random32());
        end
      join
      repeat (pick(0, 6)) axi_step();
      axi_ready_percent = 50;
      while (write_responses.size() < 2) axi_step();
      for (int r = 0; r < 2; r++) begin
        response item = write_responses.pop_front();
        if (item.resp != OKAY) fail("pipelined write not answered OKAY");
      end
      axi_ready_percent = 100;
      foreach (all[a]) read_check(all[a]);
    end

    // random traffic, both channels, with response backpressure
    axi_ready_percent = 40;
    for (int k = 0; k < 150; k++) begin
      logic [11:0] write_address = chance(80) ? all[pick(0, 16)] : 12'(pick(0, 4095));
      logic [11:0] read_address = chance(50) ? write_address : all[pick(0, 16)];
      fork
        axi_write(write_address | 12'(pick(0, 3)), random32(), 4'(pick(0, 15)));
        read_check(read_address);
      join
    end
    axi_ready_percent = 100;

    // status counters through the accept path
    tower_mode = TOWERS_CONTINUOUS;
    axi_write(ADDR_LATENCY, 40);
    wait_running();
    cycles(4 * 45);
    accept_burst(3, ACCEPT_SPACING);
    accept_burst(2, 1, 1);
    fork
      read_status();
      drain();
    join
  endtask

  // review cases: bc_reset, unreceived slots, event numbers, axi reset at a shadow load
  task automatic test_review_cases();
    logic [31:0] data;
    int mark;
    watchdog_cycles = 40000;
    start_bench();
    tower_mode = TOWERS_CONTINUOUS;
    frame_kind = 3;

    // identifiers of slots named across a bc_reset, pulse in each phase
    write_latency(80);
    wait_running();
    cycles(4 * 84);
    for (int phase = 0; phase < 4; phase++) begin
      int reset_slot;
      bc_reset_phase = phase;
      bc_reset_request = 1;
      while (bc_reset_request) cycles(1);
      reset_slot = slot_of(bc_reset_sent_cycle);
      accept_at_phase(pick(0, 3), reset_slot + 14, 0);
      cycles(4 * 70);
      accept_at_phase(pick(0, 3), reset_slot + 1 + 80, 0);
      accept_at_phase(pick(0, 3), reset_slot + 5 + 80, 0);
      if (!slot_bc.exists(reset_slot + 1) || slot_bc[reset_slot + 1] != 0) fail("bench lost a bc_reset");
      cycles(4 * pick(2, 5));
    end

    // unreceived slots read out as zeros, also right after a core reset
    write_latency(LATENCY_MIN + 2);
    for (int k = 0; k < 3; k++) begin
      script_idle(4 * 3);
      run_script(0);
      accept_burst(1, ACCEPT_SPACING);
      cycles(4 * pick(2, 8));
      script_frame(random_frame(), 4'b1111, 4'b0001);
      run_script(2);
      accept_burst(1, ACCEPT_SPACING);
    end
    wait_idle_readout();
    cycles(4 * 130);

    // a latency out of range written before the reset drops the first pulse that finds slots running
    write_latency(LATENCY_MIN - 1);
    core_reset_pulse(6);
    accept_force.push_back(core_release_cycle + 3);
    accept_force.push_back(core_release_cycle + 4);
    bc_reset_force.push_back(core_release_cycle + 3);
    wait_running();
    cycles(8);
    if (start_cycle != core_release_cycle + 3 || !slot_bc.exists(1) || slot_bc[1] != 0) begin
      fail($sformatf("slots started in cycle %0d after the release in %0d, bench expected the third edge",
                     start_cycle, core_release_cycle));
    end

    // slot 12 idle, so the accept naming slot 11 misses its third timeslice
    while (slot_of(cycle) < 11) cycles(1);
    script_idle(4);
    run_script(0);
    write_latency(80);
    accept_at_phase(pick(0, 3), 10, 0);
    accept_at_phase(0, 80, 0);
    accept_at_phase(0, 84, 0);
    accept_at_phase(pick(0, 3), 91, 0);
    wait_idle_readout();

    // event numbers go on through dropped accepts
    frame_kind = -1;
    write_latency(40);
    ready_percent = 0;
    mark = event_count;
    accept_burst(DERAND_SLOTS + 2, ACCEPT_SPACING);
    accept_burst(1, 1, 1);
    cycles(4 * ACCEPT_SPACING);
    accept_force.push_back(cycle + 2);
    accept_force.push_back(cycle + 3);
    cycles(4);
    ready_percent = 100;
    wait_idle_readout();
    accept_burst(1, ACCEPT_SPACING);
    wait_idle_readout();
    expect_count("pulses counted", event_count - mark, DERAND_SLOTS + 6, DERAND_SLOTS + 6);
    read_status();

    // axi reset in each phase of a slot, with an accept in that slot
    write_latency(80);
    cycles(4 * 20);
    for (int offset = 0; offset < 8; offset++) begin
      int states = cfg.size();
      wait_phase(offset % 4);
      axi_reset_assert();
      accept_force.push_back(cycle + 1 + offset / 4);
      cycles(8);
      while (!axi_clk) cycles(1);
      axi_reset_n = 1;
      cycles(4 * 6);
      write_latency(80);
      cycles(4 * 4);
    end
    wait_idle_readout();

    // pile-up enable: reads back only in the pile-up revision
    axi_write(ADDR_CONTROL, 32'h2);
    read_check(ADDR_CONTROL);
    if (!pileup_revision) $display("NOTE base revision, pile-up enable is reserved and reads 0");
    cycles(4 * 20);
    axi_write(ADDR_CONTROL, 32'h0);
    drain();
  endtask

  // everything at once
  task automatic test_random();
    watchdog_cycles = 40000;
    start_bench();
    tower_mode = TOWERS_CONTINUOUS;
    gap_percent = 3;
    axi_traffic = 1;
    axi_traffic_writes = 1;
    axi_ready_percent = 70;
    wait_running();
    cycles(4 * 45);
    for (int round = 0; round < 60; round++) begin
      ready_percent = pick(0, 3) == 0 ? pick(10, 60) : 100;
      case (pick(0, 9))
        0: begin
          script_frame(random_frame(), 4'b1111, 4'b0001);
          run_script(pick(1, 3));
        end
        1: begin
          bc_reset_phase = pick(0, 3);
          bc_reset_request = 1;
        end
        2: accept_burst(pick(2, 8), ACCEPT_SPACING);
        3: if (round % 20 == 19) core_reset_pulse(pick(4, 8));
        default: accept_burst(1, ACCEPT_SPACING + pick(0, 20));
      endcase
      cycles(pick(10, 150));
    end
    axi_traffic = 0;
    axi_traffic_writes = 0;
    gap_percent = 0;
    drain();
  endtask

  // event numbers across bit 21 of the counter, from 2^21 pulses with no slot
  // running and then one stored accept
  task automatic test_event_count();
    int pulses = 1 << 21;
    watchdog_cycles = pulses + 20000;
    start_bench();
    read_check(ADDR_EVENT_COUNT);
    accept_every_cycle = 1;
    cycles(pulses);
    accept_every_cycle = 0;
    cycles(STATUS_LAG + 2);
    expect_count("accept pulses", event_count, pulses, pulses);
    read_check(ADDR_EVENT_COUNT);
    read_check(ADDR_DROPPED_ACCEPTS);

    tower_mode = TOWERS_CONTINUOUS;
    wait_running();
    cycles(4 * 45);
    accept_burst(2, ACCEPT_SPACING);
    drain();
    expect_count("fragments with an event number past bit 21", fragments_checked, 2, 2);
  endtask

  // address and data phases only, the response is collected by the caller
  task automatic axi_post_write(logic [11:0] address, logic [31:0] data);
    bit address_done = 0;
    bit data_done = 0;
    axi_step();
    while (s_axi_awvalid || s_axi_wvalid) axi_step();
    s_axi_awvalid = 1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    while (!(address_done && data_done)) begin
      axi_step();
      if (s_axi_awvalid && edge_aw) begin
        address_done = 1;
        s_axi_awvalid = 0;
      end
      if (s_axi_wvalid && edge_w) begin
        data_done = 1;
        s_axi_wvalid = 0;
      end
    end
  endtask

  task automatic run_test();
    case (test_name)
      "event_count": test_event_count();
      "workload": test_workload();
      "burst_latency": test_burst_latency();
      "late_accept": test_late_accept();
      "backpressure": test_backpressure();
      "phase": test_phase();
      "suppression_switch": test_suppression_switch();
      "edges": test_edges();
      "resets": test_resets();
      "registers": test_registers();
      "review_cases": test_review_cases();
      "random": test_random();
      default: fail($sformatf("no test named %s", test_name));
    endcase
  endtask
