`timescale 1ns / 1ps

module jfr_readout_unit_tb;
  import jfr_pkg::*;

  localparam int MAX_SLOTS = 6000;
  localparam int JET_DELAY = 9;
  localparam int TIMESLICE_WORDS = (CORE_TOWERS + TOWERS_PER_READOUT_WORD - 1) / TOWERS_PER_READOUT_WORD;
  localparam int FRAGMENT_WORDS = 1 + 3 * TIMESLICE_WORDS + 3 + 1;

  // clock and reset
  logic clk = 1'b0;
  logic reset_pin = 1'b0;
  logic reset_n;
  logic sync_reset_n;

  always #3.1185 clk = !clk;

  jfr_reset_sync u_reset (
    .clk           (clk),
    .reset_n       (reset_pin),
    .test_mode     (1'b0),
    .local_reset_n (reset_n),
    .sync_reset_n  (sync_reset_n)
  );

  // unit under test
  logic                               l1_accept = 1'b0;
  logic                               readout_ready = 1'b0;
  logic                               readout_valid;
  logic                               readout_last;
  logic [READOUT_BITS-1:0]            readout_data;
  logic [1:0]                         slot_phase = '0;
  logic                               slots_running = 1'b0;
  logic [RING_SLOT_BITS-1:0]          current_pointer = '0;
  logic [BC_ID_BITS-1:0]              current_bc_id = '0;
  logic                               slot_tick = 1'b0;
  logic                               slot_received = 1'b0;
  logic [RING_SLOT_BITS-1:0]          slot_pointer = '0;
  logic [BC_ID_BITS-1:0]              slot_bc_id = '0;
  logic [FRAME_TOWERS*TOWER_BITS-1:0] frame_towers = '0;
  logic                               jet_list_valid = 1'b0;
  logic [JET_LIST_BITS-1:0]           jet_list = '0;
  logic [RING_SLOT_BITS-1:0]          jet_list_pointer = '0;
  logic [LATENCY_BITS-1:0]            cfg_latency = 7'd40;
  logic                               cfg_suppress = 1'b0;
  logic [ETA_ROWS*TOWER_BITS-1:0]     cfg_row_thresholds = '0;
  logic [7:0]                         cfg_slice_id = 8'h3C;
  logic [3:0]                         occupancy;
  logic [31:0]                        dropped_accepts;
  logic [EVENT_BITS-1:0]              event_count;

  jfr_readout dut (
    .clk                (clk),
    .reset_n            (reset_n),
    .sync_reset_n       (sync_reset_n),
    .test_enable        (1'b0),
    .l1_accept          (l1_accept),
    .readout_ready      (readout_ready),
    .readout_valid      (readout_valid),
    .readout_last       (readout_last),
    .readout_data       (readout_data),
    .slot_phase         (slot_phase),
    .slots_running      (slots_running),
    .current_pointer    (current_pointer),
    .current_bc_id      (current_bc_id),
    .slot_tick          (slot_tick),
    .slot_received      (slot_received),
    .slot_pointer       (slot_pointer),
    .slot_bc_id         (slot_bc_id),
    .frame_towers       (frame_towers),
    .jet_list_valid     (jet_list_valid),
    .jet_list           (jet_list),
    .jet_list_pointer   (jet_list_pointer),
    .cfg_latency        (cfg_latency),
    .cfg_suppress       (cfg_suppress),
    .cfg_row_thresholds (cfg_row_thresholds),
    .cfg_slice_id       (cfg_slice_id),
    .occupancy          (occupancy),
    .dropped_accepts    (dropped_accepts),
    .event_count        (event_count)
  );

  // slot contents
  logic [CORE_TOWERS*TOWER_BITS-1:0] slot_towers [MAX_SLOTS];
  logic [JET_LIST_BITS-1:0]          slot_jets [MAX_SLOTS];
  logic [BC_ID_BITS-1:0]             slot_bc [MAX_SLOTS];
  bit                                slot_good [MAX_SLOTS];

  // stored events
  int                                event_named [$];
  int                                event_number [$];
  int                                event_drops [$];
  bit                                mode_suppress [$];
  logic [ETA_ROWS*TOWER_BITS-1:0]    mode_thresholds [$];
  logic [7:0]                        mode_slice_id [$];

  // accept model
  int  cycle = 0;
  int  start_cycle = 40;
  bit  have_previous = 1'b0;
  int  previous_slot = 0;
  bit  have_copy = 1'b0;
  int  previous_copy_end = 0;
  int  pulses = 0;
  int  drops_total = 0;
  int  drops_pending = 0;
  int  stored_count = 0;
  int  sent_count = 0;
  int  drop_reasons [5];

  // traffic controls
  int  ready_percent = 100;
  int  received_percent = 100;
  int  accept_cycles [$];
  bit  accept_on_trailer = 1'b0;
  int  trailer_accepts = 0;

  // output checking
  logic [READOUT_BITS-1:0] expected [$];
  int  checked_fragments = 0;
  int  total_fragments = 0;
  int  word_index = 0;
  int  errors = 0;
  int  last_trailer_cycle = 0;
  int  trailer_gap_sum = 0;
  int  trailer_gap_count = 0;
  bit  measure_gaps = 1'b0;
  int  max_occupancy = 0;

  function automatic logic [31:0] crc32_step(logic [31:0] crc, logic [63:0] word);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 64; i++) begin
      if (value[0] ^ word[i]) begin
        value = {1'b0, value[31:1]} ^ 32'hEDB88320;
      end else begin
        value = {1'b0, value[31:1]};
      end
    end
    return value;
  endfunction

  function automatic logic [TOWER_BITS-1:0] tower_of(int slot, int t);
    if (slot < 0 || !slot_good[slot]) begin
      return '0;
    end
    return slot_towers[slot][t*TOWER_BITS +: TOWER_BITS];
  endfunction

  function automatic bit received_of(int slot);
    return slot >= 0 && slot_good[slot];
  endfunction

  task automatic append_towers(int values [$]);
    logic [READOUT_BITS-1:0] word;
    int count;
    word = '0;
    count = 0;
    foreach (values[i]) begin
      word[count*TOWER_BITS +: TOWER_BITS] = TOWER_BITS'(values[i]);
      count++;
      if (count == TOWERS_PER_READOUT_WORD) begin
        expected.push_back(word);
        word = '0;
        count = 0;
      end
    end
    if (count != 0) begin
      expected.push_back(word);
    end
  endtask

  task automatic build_expected(int index);
    int named;
    bit not_received;
    logic [READOUT_BITS-1:0] header;
    logic [JET_LIST_BITS-1:0] jets;
    logic [2*READOUT_BITS-1:0] presence;
    logic [31:0] crc;
    int kept [$];
    int count;

    named = event_named[index];
    not_received = !received_of(named - 1) || !received_of(named) || !received_of(named + 1);
    expected.delete();
    header = '0;
    header[63:56] = 8'hA5;
    header[55:48] = mode_slice_id[index];
    header[47:24] = EVENT_BITS'(event_number[index]);
    header[23:12] = named >= 0 ? slot_bc[named] : '0;
    header[11] = mode_suppress[index];
    header[9] = event_drops[index] != 0;
    header[8] = not_received;
    header[7:0] = event_drops[index] > 255 ? 8'hFF : 8'(event_drops[index]);
    expected.push_back(header);

    for (int slot = named - 1; slot <= named + 1; slot++) begin
      kept.delete();
      presence = '0;
      for (int t = 0; t < CORE_TOWERS; t++) begin
        logic [TOWER_BITS-1:0] energy;
        energy = tower_of(slot, t);
        if (!mode_suppress[index] || energy >= mode_thresholds[index][(t/PHI_COLS)*TOWER_BITS +: TOWER_BITS]) begin
          kept.push_back(int'(energy));
          presence[t] = 1'b1;
        end
      end
      if (mode_suppress[index]) begin
        expected.push_back(presence[63:0]);
        expected.push_back(presence[127:64]);
      end
      append_towers(kept);
    end

    jets = received_of(named) ? slot_jets[named] : '0;
    expected.push_back({4'h0, jets[59:0]});
    expected.push_back({4'h0, jets[119:60]});
    expected.push_back({24'h0, jets[159:120]});

    crc = 32'hFFFF_FFFF;
    foreach (expected[i]) begin
      crc = crc32_step(crc, expected[i]);
    end
    count = expected.size() + 1;
    expected.push_back({8'h5A, 8'h00, 16'(count), ~crc});
    if (!mode_suppress[index] && count != FRAGMENT_WORDS) begin
      $error("expected fragment of %0d words, the format gives %0d", count, FRAGMENT_WORDS);
      errors++;
    end
  endtask

  // accept rules of the specification, evaluated in the accept's port cycle
  task automatic model_accept(int port_cycle);
    int slot;
    int named;
    int copy_start;
    int setting;
    int reason;
    setting = int'(cfg_latency);
    reason = 0;
    if (port_cycle <= start_cycle) begin
      reason = 1;
    end else begin
      slot = (port_cycle - start_cycle) / 4;
      named = slot - setting;
      copy_start = have_copy && previous_copy_end + 1 > slot + 1 ? previous_copy_end + 1 : slot + 1;
      if (have_previous && slot - previous_slot < ACCEPT_SPACING) begin
        reason = 2;
      end else if (stored_count - sent_count >= DERAND_SLOTS) begin
        reason = 3;
      end else if (setting < LATENCY_MIN || setting > HISTORY_DEPTH) begin
        reason = 4;
      end else if (copy_start + COPY_SLOTS - 1 > named + RING_SLOTS) begin
        reason = 4;
      end
      have_previous = 1'b1;
      previous_slot = slot;
    end
    if (reason == 0) begin
      event_named.push_back(named);
      event_number.push_back(pulses);
      event_drops.push_back(drops_pending);
      drops_pending = 0;
      have_copy = 1'b1;
      previous_copy_end = copy_start + COPY_SLOTS - 1;
      stored_count++;
    end else begin
      drops_pending++;
      drops_total++;
    end
    drop_reasons[reason]++;
    pulses++;
  endtask

  // slot data
  initial begin
    int bc;
    bc = 0;
    for (int m = 0; m < MAX_SLOTS; m++) begin
      for (int t = 0; t < CORE_TOWERS; t++) begin
        int r;
        r = $urandom % 100;
        slot_towers[m][t*TOWER_BITS +: TOWER_BITS] =
          TOWER_BITS'(r < 50 ? $urandom % 16 : r < 85 ? $urandom % 200 : $urandom % 1024);
      end
      for (int j = 0; j < JETS; j++) begin
        slot_jets[m][j*JET_BITS +: JET_BITS] = JET_BITS'($urandom);
      end
      if ($urandom % 500 == 0) begin
        bc = 0;
      end
      slot_bc[m] = BC_ID_BITS'(bc);
      bc = (bc + 1) % 4096;
      slot_good[m] = 1'b1;
    end
  end

  // trigger side and ports, driven in the middle of each cycle
  always @(negedge clk) begin
    int slot;
    int phase;
    int closing;
    cycle++;

    slot = cycle >= start_cycle ? (cycle - start_cycle) / 4 : 0;
    phase = cycle >= start_cycle ? (cycle - start_cycle) % 4 : 0;
    slots_running <= reset_n && cycle > start_cycle;
    slot_phase <= (reset_n && cycle > start_cycle) ? 2'(phase) : 2'd0;
    current_pointer <= RING_SLOT_BITS'(slot);
    current_bc_id <= slot_bc[slot];

    // slot close with its frame
    closing = slot - 1;
    slot_tick <= 1'b0;
    if (reset_n && cycle > start_cycle && phase == 0 && closing >= 0) begin
      logic [FRAME_TOWERS*TOWER_BITS-1:0] frame;
      slot_good[closing] = ($urandom % 100) < received_percent;
      for (int i = 0; i < FRAME_TOWERS; i++) begin
        frame[i*TOWER_BITS +: TOWER_BITS] = TOWER_BITS'($urandom);
      end
      for (int t = 0; t < CORE_TOWERS; t++) begin
        frame[(FRAME_COLS*(t/PHI_COLS+1)+t%PHI_COLS+1)*TOWER_BITS +: TOWER_BITS] =
          slot_towers[closing][t*TOWER_BITS +: TOWER_BITS];
      end
      slot_tick <= 1'b1;
      slot_received <= slot_good[closing];
      slot_pointer <= RING_SLOT_BITS'(closing);
      slot_bc_id <= slot_bc[closing];
      frame_towers <= frame;
    end else begin
      logic [FRAME_TOWERS*TOWER_BITS-1:0] noise;
      for (int i = 0; i < FRAME_TOWERS; i++) begin
        noise[i*TOWER_BITS +: TOWER_BITS] = TOWER_BITS'($urandom);
      end
      frame_towers <= noise;
    end

    // jet list of a received slot
    jet_list_valid <= 1'b0;
    jet_list <= {(JET_LIST_BITS/32){$urandom}};
    if (reset_n && cycle > start_cycle + JET_DELAY) begin
      int jet_slot;
      int jet_phase;
      jet_slot = (cycle - start_cycle - JET_DELAY) / 4 - 1;
      jet_phase = (cycle - start_cycle - JET_DELAY) % 4;
      if (jet_phase == 0 && jet_slot >= 0 && slot_good[jet_slot]) begin
        jet_list_valid <= 1'b1;
        jet_list <= slot_jets[jet_slot];
        jet_list_pointer <= RING_SLOT_BITS'(jet_slot);
      end
    end

    // accepts
    l1_accept <= 1'b0;
    if (accept_cycles.size() != 0 && accept_cycles[0] == cycle) begin
      void'(accept_cycles.pop_front());
      l1_accept <= 1'b1;
    end

    // readout port; an armed accept lands on the cycle of a trailer transfer
    // while the derandomizer is full
    begin
      bit ready;
      ready = ($urandom % 100) < ready_percent;
      if (accept_on_trailer && readout_valid && readout_last && occupancy == 4'd8
          && slot - previous_slot >= ACCEPT_SPACING + 1 && accept_cycles.size() == 0) begin
        ready = 1'b1;
        l1_accept <= 1'b1;
        accept_on_trailer = 1'b0;
        trailer_accepts++;
      end
      readout_ready <= ready;
    end
  end

  // accepts and output words, taken at the edge that samples them
  always @(posedge clk) begin
    if (!reset_n) begin
      clear_model();
    end

    // mode sampled by the builder at this edge
    if (dut.u_fragment_builder.start) begin
      mode_suppress.push_back(cfg_suppress);
      mode_thresholds.push_back(cfg_row_thresholds);
      mode_slice_id.push_back(cfg_slice_id);
    end

    if (reset_n && readout_valid && readout_ready) begin
      if (word_index == 0) begin
        if (checked_fragments >= stored_count || checked_fragments >= mode_suppress.size()) begin
          $error("fragment %0d arrived without a stored event", checked_fragments);
          errors++;
        end else begin
          build_expected(checked_fragments);
        end
      end
      if (word_index < expected.size()) begin
        if (readout_data !== expected[word_index] || readout_last !== (word_index == expected.size() - 1)) begin
          if (errors < 20) begin
            $error("fragment %0d word %0d: got %h last %b, expected %h", checked_fragments, word_index,
                   readout_data, readout_last, expected[word_index]);
          end
          errors++;
        end
      end else begin
        $error("fragment %0d runs past %0d words", checked_fragments, expected.size());
        errors++;
      end
      word_index++;
      if (readout_last) begin
        checked_fragments++;
        total_fragments++;
        word_index = 0;
        sent_count++;
        if (measure_gaps) begin
          trailer_gap_sum += cycle - last_trailer_cycle;
          trailer_gap_count++;
        end
        last_trailer_cycle = cycle;
      end
    end
    // a trailer sent in this cycle frees its slot for an accept in it
    if (reset_n && l1_accept) begin
      model_accept(cycle);
    end

    if (int'(occupancy) > max_occupancy) begin
      max_occupancy = int'(occupancy);
    end
  end

  // scenario helpers
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic accept_at(int port_cycle);
    accept_cycles.push_back(port_cycle);
  endtask

  // accept in a given slot and phase, relative to the current cycle
  function automatic int slot_cycle(int slot, int phase);
    return start_cycle + 4 * slot + phase;
  endfunction

  function automatic int current_slot();
    return (cycle - start_cycle) / 4;
  endfunction

  // the model forgets everything the core reset clears
  task automatic clear_model();
    event_named.delete();
    event_number.delete();
    event_drops.delete();
    mode_suppress.delete();
    mode_thresholds.delete();
    mode_slice_id.delete();
    expected.delete();
    have_previous = 1'b0;
    have_copy = 1'b0;
    pulses = 0;
    drops_total = 0;
    drops_pending = 0;
    stored_count = 0;
    sent_count = 0;
    checked_fragments = 0;
    word_index = 0;
    for (int i = 0; i < 5; i++) begin
      drop_reasons[i] = 0;
    end
  endtask

  task automatic drain_all(int limit);
    int waited;
    waited = 0;
    while ((checked_fragments < stored_count || accept_cycles.size() != 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
  endtask

  task automatic randomize_thresholds();
    for (int r = 0; r < ETA_ROWS; r++) begin
      cfg_row_thresholds[r*TOWER_BITS +: TOWER_BITS] = TOWER_BITS'($urandom % 3 == 0 ? 0 : $urandom % 300);
    end
  endtask

  initial begin
    int base;
    for (int i = 0; i < 5; i++) begin
      drop_reasons[i] = 0;
    end

    // reset, one accept before the slots start
    wait_cycles(6);
    reset_pin = 1'b1;
    accept_at(20);

    // first slots: names slots before the start
    accept_at(slot_cycle(0, 2));
    accept_at(slot_cycle(1, 3));
    accept_at(slot_cycle(6, 0));
    wait_cycles(400);
    drain_all(4000);

    // sustained one accept per 160 cycles, suppression off, ready high
    base = current_slot() + 2;
    cfg_latency = 7'd40;
    for (int k = 0; k < 12; k++) begin
      accept_at(slot_cycle(base + 40 * k, k % 4));
    end
    wait_cycles(80 * 4);
    measure_gaps = 1'b1;
    drain_all(12 * 200);
    measure_gaps = 1'b0;
    $display("sustained: %0d fragments, mean %0d cycles between trailers, occupancy up to %0d",
             trailer_gap_count, trailer_gap_count == 0 ? 0 : trailer_gap_sum / trailer_gap_count, max_occupancy);

    // burst of eight at minimum spacing, largest latency
    wait_cycles(40);
    base = current_slot() + 2;
    cfg_latency = 7'(HISTORY_DEPTH);
    for (int k = 0; k < 8; k++) begin
      accept_at(slot_cycle(base + ACCEPT_SPACING * k, (3 * k) % 4));
    end
    wait_cycles(ACCEPT_SPACING * 4 * 8 + COPY_SLOTS * 4 * 8);
    trailer_gap_sum = 0;
    trailer_gap_count = 0;
    last_trailer_cycle = cycle;
    measure_gaps = 1'b1;
    drain_all(8000);
    measure_gaps = 1'b0;
    $display("burst: %0d fragments after the copies, mean %0d cycles each", trailer_gap_count,
             trailer_gap_count == 0 ? 0 : trailer_gap_sum / trailer_gap_count);

    // longer burst: late drops once the copies fall behind
    wait_cycles(40);
    base = current_slot() + 2;
    for (int k = 0; k < 14; k++) begin
      accept_at(slot_cycle(base + ACCEPT_SPACING * k, k % 4));
    end
    drain_all(12000);

    // stalled readout: full derandomizer and spacing drops
    received_percent = 85;
    cfg_latency = 7'd60;
    ready_percent = 0;
    base = current_slot() + 2;
    for (int k = 0; k < 12; k++) begin
      accept_at(slot_cycle(base + 5 * k, 3));
      if (k % 3 == 1) begin
        accept_at(slot_cycle(base + 5 * k + 2, 1));
      end
    end
    wait_cycles(12 * 5 * 4 + 200);
    ready_percent = 30;
    accept_on_trailer = 1'b1;
    drain_all(20000);
    if (trailer_accepts != 1) begin
      $error("no accept met a trailer transfer");
      errors++;
    end

    // suppression with random thresholds and random backpressure,
    // configuration changes inside fragments
    ready_percent = 60;
    cfg_suppress = 1'b1;
    randomize_thresholds();
    base = current_slot() + 2;
    for (int k = 0; k < 24; k++) begin
      accept_at(slot_cycle(base + 4 + 7 * k + ($urandom % 3), $urandom % 4));
    end
    for (int k = 0; k < 24 * 7 * 4 / 50; k++) begin
      wait_cycles(50);
      if ($urandom % 2 == 0) begin
        cfg_suppress = !cfg_suppress;
      end
      randomize_thresholds();
      cfg_slice_id = 8'($urandom);
      cfg_latency = 7'(4 + $urandom % 81);
    end
    drain_all(30000);

    // core reset while a fragment streams and copies wait
    cfg_suppress = 1'b0;
    cfg_latency = 7'd30;
    ready_percent = 50;
    received_percent = 100;
    base = current_slot() + 2;
    for (int k = 0; k < 6; k++) begin
      accept_at(slot_cycle(base + 5 * k, k % 4));
    end
    base = checked_fragments;
    while (!(checked_fragments == base + 2 && word_index > 20)) begin
      @(negedge clk);
    end
    reset_pin = 1'b0;
    @(negedge clk);
    if (readout_valid) begin
      $error("readout_valid high during the core reset");
      errors++;
    end
    wait_cycles(4);
    if (occupancy != 0 || dropped_accepts != 0 || event_count != 0) begin
      $error("status not cleared in the core reset");
      errors++;
    end
    accept_cycles.delete();
    accept_at(cycle + 1);
    wait_cycles(2);
    start_cycle = cycle + 30;
    reset_pin = 1'b1;
    $display("core reset in fragment 2, word %0d; slots restart in cycle %0d", 20, start_cycle);
    accept_at(slot_cycle(0, 0));
    accept_at(slot_cycle(0, 1));
    accept_at(slot_cycle(4, 3));
    accept_at(slot_cycle(40, 2));
    drain_all(4000);

    // latency outside the range
    cfg_suppress = 1'b0;
    ready_percent = 90;
    received_percent = 100;
    base = current_slot() + 2;
    cfg_latency = 7'd3;
    accept_at(slot_cycle(base, 1));
    wait_cycles(24);
    cfg_latency = 7'd90;
    accept_at(slot_cycle(base + 8, 2));
    wait_cycles(40);
    cfg_latency = 7'd4;
    accept_at(slot_cycle(base + 16, 0));
    drain_all(4000);
    wait_cycles(40);

    // status
    if (int'(event_count) != pulses) begin
      $error("event count %0d, expected %0d", event_count, pulses);
      errors++;
    end
    if (int'(dropped_accepts) != drops_total) begin
      $error("dropped accepts %0d, expected %0d", dropped_accepts, drops_total);
      errors++;
    end
    if (occupancy != 0) begin
      $error("occupancy %0d after the last fragment", occupancy);
      errors++;
    end
    if (checked_fragments != stored_count) begin
      $error("%0d fragments of %0d stored events", checked_fragments, stored_count);
      errors++;
    end

    $display("since the last reset: pulses %0d, stored %0d, dropped %0d (not running %0d, spacing %0d, full %0d, range or late %0d)",
             pulses, stored_count, drops_total, drop_reasons[1], drop_reasons[2], drop_reasons[3], drop_reasons[4]);
    if (errors == 0) begin
      $display("PASS: %0d fragments checked word by word at %0d eta rows, %0d words without suppression",
               total_fragments, ETA_ROWS, FRAGMENT_WORDS);
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
