`timescale 1ns / 1ps

module jfr_slice_tb;

  import jfr_pkg::*;
  import jfr_slice_tb_pkg::*;

  localparam int BASE_JET_LATENCY = 11;
  localparam int CONFIG_SETTLE = 12;
  localparam int STATUS_LAG = 6;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam int RING_SPAN = RING_SLOTS;
  localparam int LATENCY_SUPPORTED = RING_SPAN - COPY_SLOTS - (COPY_SLOTS - ACCEPT_SPACING) * (DERAND_SLOTS - 1);

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_SEED = 12'h008;
  localparam logic [11:0] ADDR_LATENCY = 12'h00C;
  localparam logic [11:0] ADDR_SLICE = 12'h010;
  localparam logic [11:0] ADDR_ROW = 12'h020;
  localparam logic [11:0] ADDR_OCCUPANCY = 12'h040;
  localparam logic [11:0] ADDR_DROPPED_ACCEPTS = 12'h044;
  localparam logic [11:0] ADDR_EVENT_COUNT = 12'h048;
  localparam logic [11:0] ADDR_DROPPED_BCS = 12'h04C;

  localparam int OKAY = 0;
  localparam int SLVERR = 2;

  // outcomes of an accept
  localparam int STORED = 0;
  localparam int NOT_RUNNING = 1;
  localparam int SPACING = 2;
  localparam int FULL = 3;
  localparam int RANGE = 4;
  localparam int LATE = 5;
  localparam int UNSURE = 6;

  typedef struct packed {
    logic [1:0]                      control;
    logic [SUM_BITS-1:0]             seed;
    logic [LATENCY_BITS-1:0]         latency;
    logic [7:0]                      slice;
    logic [ETA_ROWS*TOWER_BITS-1:0]  thresholds;
  } regs_t;

  localparam regs_t REGS_RESET = '{control: 2'd0, seed: 14'h20, latency: 7'd40, slice: 8'd0, thresholds: '0};

  typedef struct packed {
    longint cycle;
    longint value;
    bit reset;
  } sample_t;

  class expected_fragment;
    int event_number;
    int accept_slot;
    longint accept_cycle;
    int dropped;
  endclass

  class response;
    int resp;
    logic [31:0] data;
    longint first_cycle;
    longint cycle;
  endclass

  // clocks, axi_clk rising with every second core_clk edge
  real period_ns = 6.237;
  logic core_clk = 0;
  logic axi_clk = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = 1;
      axi_clk = !axi_clk;
      #(period_ns / 2.0);
      core_clk = 0;
    end
  end

  // ports
  logic core_reset_n = 0;
  logic axi_reset_n = 0;
  logic tower_valid = 0;
  logic tower_first = 0;
  logic [TOWER_BUS_BITS-1:0] tower_data = '0;
  logic jet_valid;
  logic jet_first;
  logic [2*JET_BITS-1:0] jet_data;
  logic readout_valid;
  logic readout_last;
  logic [READOUT_BITS-1:0] readout_data;
  logic readout_ready = 1;
  logic l1_accept = 0;
  logic bc_reset = 0;
  logic s_axi_awvalid = 0;
  logic s_axi_awready;
  logic [AXI_ADDR_BITS-1:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 0;
  logic s_axi_wready;
  logic [AXI_DATA_BITS-1:0] s_axi_wdata = '0;
  logic [AXI_DATA_BITS/8-1:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 0;
  logic s_axi_arready;
  logic [AXI_ADDR_BITS-1:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1;
  logic [AXI_DATA_BITS-1:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_enable = 0;
  logic test_mode = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  jfr_slice dut (.*);

  // run state
  string test_name = "workload";
  longint cycle = 0;
  int errors = 0;
  int notes = 0;
  longint watchdog_cycles = 200000;
  bit pileup_revision = 0;
  bit verbose = 0;
  bit reset_checks = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %0d [%s] %s", cycle, test_name, text);
    end
  endfunction

  // random numbers, independent of the simulator's generator
  logic [63:0] prng = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random32();
    prng ^= prng >> 12;
    prng ^= prng << 25;
    prng ^= prng >> 27;
    return 32'((prng * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return pick(0, 99) < percent;
  endfunction

  // register model
  regs_t cfg[$];
  longint cfg_exec[$];
  longint cfg_certain[$];

  function automatic logic [31:0] register_value(regs_t regs, logic [11:0] address);
    case (address[11:2])
      10'h000: return {16'h4A46, pileup_revision ? 8'h02 : 8'h01, 8'(ETA_ROWS)};
      10'h001: return {30'd0, regs.control};
      10'h002: return {18'd0, regs.seed};
      10'h003: return {25'd0, regs.latency};
      10'h004: return {24'd0, regs.slice};
      default: begin
        if (address[11:2] >= 10'h008 && address[11:2] < 10'h008 + ETA_ROWS) begin
          return {22'd0, regs.thresholds[(address[11:2] - 10'h008) * TOWER_BITS +: TOWER_BITS]};
        end
        return '0;
      end
    endcase
  endfunction

  function automatic bit writable(logic [11:0] address);
    return address[11:2] >= 10'h001 && address[11:2] <= 10'h004
           || address[11:2] >= 10'h008 && address[11:2] < 10'h008 + ETA_ROWS;
  endfunction

  function automatic bit spare_row(logic [11:0] address);
    return address[11:2] >= 10'h008 + ETA_ROWS && address[11:2] < 10'h008 + ROW_REGISTERS;
  endfunction

  function automatic bit status_register(logic [11:0] address);
    return address[11:2] >= 10'h010 && address[11:2] <= 10'h013;
  endfunction

  function automatic bit mapped(logic [11:0] address);
    return address[11:2] == 10'h000 || writable(address) || spare_row(address) || status_register(address);
  endfunction

  function automatic regs_t register_write(regs_t regs, logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    logic [31:0] merged = (register_value(regs, address) & ~mask) | (data & mask);
    case (address[11:2])
      10'h001: regs.control = pileup_revision ? merged[1:0] : {1'b0, merged[0]};
      10'h002: regs.seed = merged[SUM_BITS-1:0] == 0 ? 14'd1 : merged[SUM_BITS-1:0];
      10'h003: regs.latency = merged[LATENCY_BITS-1:0];
      10'h004: regs.slice = merged[7:0];
      default: begin
        if (address[11:2] >= 10'h008 && address[11:2] < 10'h008 + ETA_ROWS) begin
          regs.thresholds[(address[11:2] - 10'h008) * TOWER_BITS +: TOWER_BITS] = merged[TOWER_BITS-1:0];
        end
      end
    endcase
    return regs;
  endfunction

  // states that the core may use between two times
  function automatic void cfg_window(longint low, longint high, output int first, output int last);
    first = 0;
    last = 0;
    for (int k = 0; k < cfg.size(); k++) begin
      if (cfg_certain[k] <= low) first = k;
      if (cfg_exec[k] <= high) last = k;
    end
    if (last < first) last = first;
  endfunction

  function automatic regs_t cfg_now();
    return cfg[cfg.size() - 1];
  endfunction

  // status history for reads
  sample_t history_events[$];
  sample_t history_dropped[$];
  sample_t history_occupancy[$];
  sample_t history_dropped_bcs[$];

  // a read may return any value the counter held in its last cycles, and 0 once the reset has reached it
  function automatic bit history_allows(sample_t history[$], longint low, longint high, longint value);
    longint least = 0;
    longint most = 0;
    for (int k = 0; k < history.size(); k++) begin
      if (history[k].cycle <= low || (history[k].reset && history[k].cycle < high)) begin
        least = history[k].value;
        most = history[k].value;
      end else if (history[k].cycle <= high) begin
        if (history[k].value < least) least = history[k].value;
        if (history[k].value > most) most = history[k].value;
      end
    end
    return value >= least && value <= most;
  endfunction

  // trigger reference
  bit running = 0;
  longint start_cycle = 0;
  int slot_now = -1;
  bit word_valid[4];
  bit word_first[4];
  bus_frame_t building;
  bit bc_reset_pending = 0;
  frame_t slot_frame[int];
  bit slot_received[int];
  logic [BC_ID_BITS-1:0] slot_bc[int];
  longint slot_end[int];
  jets_t slot_jets[int];
  int dropped_bcs = 0;
  int received_count = 0;

  typedef struct packed {
    int slot;
    longint due;
  } jet_due_t;

  jet_due_t jet_queue[$];
  jets_t jet_collect;
  int jet_latency_max = 0;
  int jet_lists_checked = 0;

  // accept and readout reference
  int event_count = 0;
  int dropped_total = 0;
  int drops_since_stored = 0;
  bit have_last_pulse = 0;
  int last_pulse_slot = 0;
  int copy_end = -1000000;
  int occupancy = 0;
  expected_fragment expected[$];
  int outcome_count[7];
  word_t fragment_words[$];
  longint fragment_valid_cycle = -1;
  longint last_trailer_cycle = -1000;
  int fragments_checked = 0;
  bit prev_readout_valid = 0;
  bit prev_readout_ready = 0;
  bit prev_readout_last = 0;
  word_t prev_readout_data = '0;
  longint event_interval_sum = 0;
  int event_interval_count = 0;
  longint previous_end_cycle = -1;
  int suppressed_fragments = 0;
  longint last_checked_accept_cycle = -1;
  int missing_fragments = 0;
  int flagged_fragments = 0;

  // reset tracking
  logic [2:0] core_pins = '0;
  logic [2:0] axi_pins = '0;
  bit core_active = 0;
  bit axi_active = 0;
  int axi_epoch = 0;
  longint core_release_cycle = 0;

  function automatic int slot_of(longint at);
    return int'((at - start_cycle) / 4);
  endfunction

  function automatic int phase_of(longint at);
    return int'((at - start_cycle) % 4);
  endfunction

  function automatic void reference_core_reset();
    running = 0;
    slot_now = -1;
    bc_reset_pending = 0;
    slot_frame.delete();
    slot_received.delete();
    slot_bc.delete();
    slot_end.delete();
    slot_jets.delete();
    file_jets.delete();
    jet_queue.delete();
    dropped_bcs = 0;
    event_count = 0;
    dropped_total = 0;
    drops_since_stored = 0;
    have_last_pulse = 0;
    copy_end = -1000000;
    occupancy = 0;
    expected.delete();
    fragment_words.delete();
    fragment_valid_cycle = -1;
    prev_readout_valid = 0;
    prev_readout_ready = 0;
    previous_end_cycle = -1;
    history_events.push_back('{cycle + 3, 0, 1});
    history_dropped.push_back('{cycle + 3, 0, 1});
    history_occupancy.push_back('{cycle + 3, 0, 1});
    history_dropped_bcs.push_back('{cycle + 3, 0, 1});
  endfunction

  // jets allowed for a slot, over the seed thresholds the core may have used
  function automatic bit jets_match(int slot, jets_t observed, output jets_t first_choice);
    int first;
    int last;
    longint ending = slot_end[slot];
    bit previous_received = slot_received.exists(slot - 1) ? slot_received[slot - 1] : 0;
    frame_t previous = slot_frame.exists(slot - 1) ? slot_frame[slot - 1] : '0;
    cfg_window(ending - 3, ending + 3, first, last);
    for (int k = first; k <= last; k++) begin
      jets_t candidate = find_jets(slot_frame[slot], int'(cfg[k].seed), pileup_revision && cfg[k].control[1],
                                   previous, previous_received);
      if (k == first) first_choice = candidate;
      if (candidate == observed) return 1;
    end
    return 0;
  endfunction

  // accept rules in the specification's order
  function automatic int accept_outcome(longint at, int latency, output int start);
    int accept_slot;
    int named;
    start = 0;
    if (!running || at <= start_cycle) return NOT_RUNNING;
    accept_slot = slot_of(at);
    if (have_last_pulse && accept_slot - last_pulse_slot < ACCEPT_SPACING) return SPACING;
    if (occupancy >= DERAND_SLOTS) return FULL;
    if (latency < LATENCY_MIN || latency > HISTORY_DEPTH) return RANGE;
    named = accept_slot - latency;
    start = accept_slot + 1 > copy_end + 1 ? accept_slot + 1 : copy_end + 1;
    if (start + COPY_SLOTS - 1 > named + RING_SPAN) return LATE;
    return STORED;
  endfunction

  // outcome over every latency the core may hold, UNSURE when they differ
  function automatic int accept_prediction(longint at, longint window_low, longint window_high);
    int first;
    int last;
    int outcome = -1;
    int start;
    cfg_window(window_low, window_high, first, last);
    for (int k = first; k <= last; k++) begin
      int this_outcome = accept_outcome(at, int'(cfg[k].latency), start);
      if (outcome >= 0 && this_outcome != outcome) return UNSURE;
      outcome = this_outcome;
    end
    return outcome;
  endfunction

  // fragments expected for an accept, over the settings the builder may have used
  function automatic void check_fragment();
    expected_fragment item;
    word_t reference[$];
    word_t best[$];
    int first;
    int last;
    int latency_first;
    int latency_last;
    bit matched = 0;
    int size = fragment_words.size();
    word_t header = fragment_words[0];
    word_t trailer = fragment_words[size - 1];

    // structure
    if (header[63:56] != 8'hA5) fail($sformatf("fragment header 0x%016h has no 0xA5 mark", header));
    if (trailer[63:56] != 8'h5A || trailer[55:48] != 0) fail($sformatf("fragment trailer 0x%016h malformed", trailer));
    if (int'(trailer[47:32]) != size) fail($sformatf("trailer counts %0d words, fragment has %0d", trailer[47:32], size));
    if (trailer[31:0] != crc32(fragment_words, size - 1)) begin
      fail($sformatf("trailer crc 0x%08h, words give 0x%08h", trailer[31:0], crc32(fragment_words, size - 1)));
    end
    begin
      int position = 1;
      for (int k = 0; k < 3; k++) begin
        int count = CORE_TOWERS;
        if (header[11]) begin
          if (position + 1 >= size) break;
          for (int t = CORE_TOWERS; t < 2 * READOUT_BITS; t++) begin
            if (fragment_words[position + t / 64][t % 64]) fail($sformatf("presence map word %0d sets bit %0d past the core",
                                                                          position + t / 64, t % 64));
          end
          count = $countones(fragment_words[position]) + $countones(fragment_words[position + 1]);
          position += 2;
        end
        for (int w = 0; w < (count + 5) / 6; w++) begin
          if (position < size && fragment_words[position][63:60] != 0) begin
            fail($sformatf("tower word %0d has bits [63:60] set", position));
          end
          position++;
        end
      end
      if (position + 4 != size) fail($sformatf("fragment parses to %0d words, has %0d", position + 4, size));
    end

    if (expected.size() == 0) begin
      fail($sformatf("fragment with event %0d was not expected", header[47:24]));
      return;
    end
    item = expected.pop_front();
    last_checked_accept_cycle = item.accept_cycle;
    if (header[11]) suppressed_fragments++;
    if (header[8]) missing_fragments++;
    if (header[9]) flagged_fragments++;

    cfg_window(item.accept_cycle, item.accept_cycle, latency_first, latency_last);
    cfg_window(item.accept_cycle, fragment_valid_cycle, first, last);
    for (int l = latency_first; l <= latency_last && !matched; l++) begin
      int named = item.accept_slot - int'(cfg[l].latency);
      for (int k = first; k <= last && !matched; k++) begin
        core_t slices[3];
        bit received[3];
        logic [BC_ID_BITS-1:0] bc_id;
        jets_t jets = '0;
        bit jets_valid = 0;
        for (int t = 0; t < 3; t++) begin
          int slot = named - 1 + t;
          received[t] = slot_received.exists(slot) ? slot_received[slot] : 0;
          slices[t] = received[t] ? core_of(slot_frame[slot]) : '0;
        end
        if (received[1]) begin
          jets_valid = 1;
          if (slot_jets.exists(named)) begin
            jets = slot_jets[named];
          end else begin
            jets = find_jets(slot_frame[named], int'(cfg[k].seed), pileup_revision && cfg[k].control[1],
                             slot_frame.exists(named - 1) ? slot_frame[named - 1] : '0,
                             slot_received.exists(named - 1) ? slot_received[named - 1] : 0);
          end
        end
        bc_id = slot_bc.exists(named) ? slot_bc[named] : '0;
        build_fragment(cfg[k].slice, EVENT_BITS'(item.event_number), bc_id, slices, received, jets, jets_valid,
                       cfg[k].control[0], cfg[k].thresholds, pileup_revision && cfg[k].control[1], item.dropped,
                       reference);
        if (reference == fragment_words) matched = 1;
        if (l == latency_first && k == first) best = reference;
      end
    end
    fragments_checked++;
    if (!matched) begin
      string text = $sformatf("fragment of event %0d (accept slot %0d) differs: %0d words, expected %0d",
                              item.event_number, item.accept_slot, size, best.size());
      for (int w = 0; w < size && w < best.size(); w++) begin
        if (fragment_words[w] != best[w]) begin
          text = {text, $sformatf("; first at word %0d: 0x%016h, expected 0x%016h", w, fragment_words[w], best[w])};
          break;
        end
      end
      fail(text);
    end
  endfunction

  // monitor, every core_clk edge
  always @(posedge core_clk) begin
    cycle++;
    core_pins = {core_pins[1:0], core_reset_n};
    core_active = &core_pins;
    if (axi_clk) begin
      axi_monitor();
    end

    if (!core_active) begin
      if (reset_checks && (jet_valid !== 1'b0 || readout_valid !== 1'b0)) begin
        fail($sformatf("jet_valid %b, readout_valid %b while the core is in reset", jet_valid, readout_valid));
      end
    end else begin
      tower_monitor();
      if (bc_reset) begin
        bc_reset_pending = 1;
      end
      readout_monitor();
      if (l1_accept) begin
        accept_monitor();
      end
      jet_monitor();
    end
  end

  function automatic void tower_monitor();
    int phase;
    if (!running && tower_valid && tower_first) begin
      running = 1;
      start_cycle = cycle;
    end
    if (!running) return;
    phase = phase_of(cycle);
    if (phase == 0) begin
      slot_now = slot_of(cycle);
      if (slot_now == 0 || bc_reset_pending) begin
        slot_bc[slot_now] = '0;
      end else begin
        slot_bc[slot_now] = slot_bc[slot_now - 1] + 1'b1;
      end
      bc_reset_pending = 0;
    end
    word_valid[phase] = tower_valid;
    word_first[phase] = tower_first;
    building[phase * TOWER_BUS_BITS +: TOWER_BUS_BITS] = tower_data;
    if (phase == 3) begin
      bit received = word_valid[0] && word_valid[1] && word_valid[2] && word_valid[3]
                     && word_first[0] && !word_first[1] && !word_first[2] && !word_first[3];
      bit seen = word_valid[0] || word_valid[1] || word_valid[2] || word_valid[3];
      slot_received[slot_now] = received;
      if (verbose) $display("%0d slot %0d valid %b%b%b%b first %b%b%b%b", cycle, slot_now, word_valid[3], word_valid[2],
                            word_valid[1], word_valid[0], word_first[3], word_first[2], word_first[1], word_first[0]);
      slot_frame[slot_now] = building[FRAME_TOWERS*TOWER_BITS-1:0];
      slot_end[slot_now] = cycle;
      if (seen && !received) begin
        dropped_bcs = (dropped_bcs + 1) % 65536;
        history_dropped_bcs.push_back('{cycle, dropped_bcs, 0});
      end
      if (received) begin
        received_count++;
        jet_queue.push_back('{slot_now, cycle + (pileup_revision ? BASE_JET_LATENCY + 1 : BASE_JET_LATENCY)});
      end
    end
  endfunction

  function automatic void accept_monitor();
    int latency_first;
    int latency_last;
    int outcome;
    int start;
    int number = event_count;
    event_count = (event_count + 1) % (1 << EVENT_BITS);
    history_events.push_back('{cycle, event_count, 0});
    cfg_window(cycle, cycle, latency_first, latency_last);
    outcome = accept_outcome(cycle, int'(cfg[latency_last].latency), start);
    for (int k = latency_first; k < latency_last; k++) begin
      int other_start;
      if (accept_outcome(cycle, int'(cfg[k].latency), other_start) != outcome) begin
        $display("NOTE %0d accept %0d outcome depends on a latency write in flight", cycle, number);
      end
    end
    outcome_count[outcome]++;
    if (outcome != STORED) begin
      dropped_total++;
      drops_since_stored++;
      history_dropped.push_back('{cycle, dropped_total, 0});
    end else begin
      expected_fragment item = new;
      item.event_number = number;
      item.accept_slot = slot_of(cycle);
      item.accept_cycle = cycle;
      item.dropped = drops_since_stored;
      expected.push_back(item);
      drops_since_stored = 0;
      occupancy++;
      history_occupancy.push_back('{cycle, occupancy, 0});
      copy_end = start + COPY_SLOTS - 1;
    end
    if (running && cycle > start_cycle) begin
      have_last_pulse = 1;
      last_pulse_slot = slot_of(cycle);
    end
  endfunction

  function automatic void readout_monitor();
    if (prev_readout_valid && !prev_readout_ready) begin
      if (!readout_valid || readout_data !== prev_readout_data || readout_last !== prev_readout_last) begin
        fail($sformatf("readout word changed while held: valid %b data 0x%016h last %b, held 0x%016h last %b",
                       readout_valid, readout_data, readout_last, prev_readout_data, prev_readout_last));
      end
    end
    if (readout_valid) begin
      if (fragment_valid_cycle < 0) begin
        fragment_valid_cycle = cycle;
      end
      if (readout_ready) begin
        fragment_words.push_back(readout_data);
        if (readout_last) begin
          check_fragment();
          if (previous_end_cycle >= 0 && last_checked_accept_cycle < previous_end_cycle) begin
            event_interval_sum += cycle - previous_end_cycle;
            event_interval_count++;
          end
          previous_end_cycle = cycle;
          fragment_words.delete();
          fragment_valid_cycle = -1;
          last_trailer_cycle = cycle;
          if (occupancy > 0) occupancy--;
          history_occupancy.push_back('{cycle, occupancy, 0});
        end else if (fragment_words.size() > 400) begin
          fail("fragment longer than 400 words without readout_last");
          fragment_words.delete();
        end
      end
    end
    prev_readout_valid = readout_valid;
    prev_readout_ready = readout_ready;
    prev_readout_data = readout_data;
    prev_readout_last = readout_last;
  endfunction

  function automatic void jet_monitor();
    if (jet_queue.size() > 0 && cycle >= jet_queue[0].due) begin
      int word = int'(cycle - jet_queue[0].due);
      int slot = jet_queue[0].slot;
      if (!jet_valid || jet_first != (word == 0)) begin
        fail($sformatf("slot %0d jet word %0d expected in cycle %0d: jet_valid %b jet_first %b",
                       slot, word, cycle, jet_valid, jet_first));
      end
      if (jet_valid && jet_first && word == 0) begin
        int latency = int'(cycle - slot_end[slot]);
        if (latency > jet_latency_max) jet_latency_max = latency;
      end
      jet_collect[word * 2 * JET_BITS +: 2 * JET_BITS] = jet_data;
      if (word == 3) begin
        jets_t reference;
        jet_queue.pop_front();
        slot_jets[slot] = jet_collect;
        jet_lists_checked++;
        if (!jets_match(slot, jet_collect, reference)) begin
          fail($sformatf("slot %0d jets 0x%040h, expected 0x%040h", slot, jet_collect, reference));
        end
        if (file_jets.exists(slot)) begin
          file_jet_lists++;
          if (file_jets[slot] != jet_collect) begin
            fail($sformatf("slot %0d jets 0x%040h, case file has 0x%040h", slot, jet_collect, file_jets[slot]));
          end
          file_jets.delete(slot);
        end
      end
    end else if (jet_valid || jet_first) begin
      string text = $sformatf("jet_valid %b jet_first %b with no jet word due", jet_valid, jet_first);
      if (jet_queue.size() > 0) begin
        text = {text, $sformatf(" (slot %0d due in cycle %0d, ended %0d)", jet_queue[0].slot, jet_queue[0].due,
                                slot_end[jet_queue[0].slot])};
      end
      fail(text);
    end
  endfunction

  // axi side of the monitor
  bit edge_aw = 0;
  bit edge_w = 0;
  bit edge_ar = 0;
  longint edge_cycle = 0;
  response write_responses[$];
  response read_responses[$];
  longint bvalid_first = -1;
  longint rvalid_first = -1;
  bit prev_bvalid = 0;
  bit prev_bready = 0;
  logic [1:0] prev_bresp = 0;
  bit prev_rvalid = 0;
  bit prev_rready = 0;
  logic [1:0] prev_rresp = 0;
  logic [31:0] prev_rdata = 0;
  logic [11:0] write_addresses[$];
  logic [35:0] write_data[$];
  logic [11:0] read_addresses[$];
  longint write_ready_cycle = 0;
  longint read_ready_cycle = 0;
  longint last_write_exec = -1;
  logic [11:0] last_write_address = 0;
  int same_edge_cases = 0;
  int aw_taken = 0;
  int w_taken = 0;
  int b_given = 0;
  int ar_taken = 0;
  int r_given = 0;

  function automatic void axi_monitor();
    axi_pins = {axi_pins[1:0], axi_reset_n};
    axi_active = &axi_pins;
    edge_cycle = cycle;
    edge_aw = 0;
    edge_w = 0;
    edge_ar = 0;
    if (!axi_active) begin
      if (reset_checks && (s_axi_awready !== 0 || s_axi_wready !== 0 || s_axi_arready !== 0 || s_axi_bvalid !== 0
                           || s_axi_rvalid !== 0)) begin
        fail($sformatf("axi outputs awready %b wready %b arready %b bvalid %b rvalid %b during axi reset",
                       s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      end
      prev_bvalid = 0;
      prev_rvalid = 0;
      return;
    end

    edge_aw = s_axi_awvalid && s_axi_awready;
    edge_w = s_axi_wvalid && s_axi_wready;
    edge_ar = s_axi_arvalid && s_axi_arready;
    if (edge_aw) begin
      aw_taken++;
      write_addresses.push_back(s_axi_awaddr);
      if (write_addresses.size() >= write_data.size() && cycle > write_ready_cycle) write_ready_cycle = cycle;
    end
    if (edge_w) begin
      w_taken++;
      write_data.push_back({s_axi_wstrb, s_axi_wdata});
      if (write_data.size() >= write_addresses.size() && cycle > write_ready_cycle) write_ready_cycle = cycle;
    end
    if (edge_ar) begin
      ar_taken++;
      read_addresses.push_back(s_axi_araddr);
      if (cycle > read_ready_cycle) read_ready_cycle = cycle;
    end

    // write responses
    if (prev_bvalid && !prev_bready && (!s_axi_bvalid || s_axi_bresp !== prev_bresp)) begin
      fail("write response changed before it was taken");
    end
    if (s_axi_bvalid) begin
      if (bvalid_first < 0) begin
        bvalid_first = cycle;
        if (write_addresses.size() == 0 || write_data.size() == 0) begin
          fail("write response with no write taken");
        end else begin
          logic [11:0] address = write_addresses.pop_front();
          logic [35:0] word = write_data.pop_front();
          longint executed = cycle - 2;
          if (executed - write_ready_cycle > 4) fail($sformatf("write executed %0d cycles after it could", executed - write_ready_cycle));
          if (writable(address)) begin
            cfg.push_back(register_write(cfg_now(), address, word[31:0], word[35:32]));
            cfg_exec.push_back(executed);
            cfg_certain.push_back(executed + 1 + CONFIG_SETTLE);
          end
          last_write_exec = executed;
          last_write_address = address;
        end
      end
      if (s_axi_bready) begin
        response item = new;
        item.resp = int'(s_axi_bresp);
        item.first_cycle = bvalid_first;
        item.cycle = cycle;
        write_responses.push_back(item);
        b_given++;
        if (write_addresses.size() > 0 && write_data.size() > 0) write_ready_cycle = cycle;
        bvalid_first = -1;
      end
    end
    prev_bvalid = s_axi_bvalid;
    prev_bready = s_axi_bready;
    prev_bresp = s_axi_bresp;

    // read responses
    if (prev_rvalid && !prev_rready && (!s_axi_rvalid || s_axi_rresp !== prev_rresp || s_axi_rdata !== prev_rdata)) begin
      fail("read response changed before it was taken");
    end
    if (s_axi_rvalid) begin
      if (rvalid_first < 0) begin
        rvalid_first = cycle;
        if (read_addresses.size() == 0) begin
          fail("read response with no read taken");
        end else begin
          logic [11:0] address = read_addresses.pop_front();
          longint executed = cycle - 2;
          if (executed - read_ready_cycle > 4) fail($sformatf("read executed %0d cycles after it could", executed - read_ready_cycle));
          if (last_write_exec == executed && last_write_address[11:2] == address[11:2]) same_edge_cases++;
        end
      end
      if (s_axi_rready) begin
        response item = new;
        item.resp = int'(s_axi_rresp);
        item.data = s_axi_rdata;
        item.first_cycle = rvalid_first;
        item.cycle = cycle;
        read_responses.push_back(item);
        r_given++;
        if (read_addresses.size() > 0) read_ready_cycle = cycle;
        rvalid_first = -1;
      end
    end
    prev_rvalid = s_axi_rvalid;
    prev_rready = s_axi_rready;
    prev_rresp = s_axi_rresp;
    prev_rdata = s_axi_rdata;
  endfunction

  // stimulus knobs
  localparam int TOWERS_IDLE = 0;
  localparam int TOWERS_CONTINUOUS = 1;
  int tower_mode = TOWERS_IDLE;
  int gap_percent = 0;
  int ready_percent = 100;
  int axi_ready_percent = 100;
  int frame_kind = -1;
  frame_t frame_source[$];
  bit source_has_jets[$];
  jets_t source_jets[$];
  jets_t file_jets[int];
  int file_jet_lists = 0;
  frame_t driven_frame;
  bit driven_idle = 0;

  typedef struct packed {
    logic valid;
    logic first;
    logic [TOWER_BUS_BITS-1:0] data;
  } tower_word_t;

  tower_word_t tower_script[$];
  int script_phase = -1;
  bit script_started = 0;

  longint accept_force[$];
  longint bc_reset_force[$];
  bit hold_trailer = 0;
  longint ready_release_cycle = -1;
  bit accept_request = 0;
  bit accept_every_cycle = 0;
  bit accept_any_outcome = 0;
  int accept_min_slot = 0;
  int accept_phase = -1;
  longint accept_sent_cycle = -1;
  bit bc_reset_request = 0;
  int bc_reset_phase = 0;
  longint bc_reset_sent_cycle = -1;

  function automatic frame_t random_frame();
    frame_t frame = '0;
    int kind = frame_kind >= 0 ? frame_kind : pick(0, 9);
    case (kind)
      0: ;
      1, 8: begin
        for (int k = pick(1, 6); k > 0; k--) begin
          frame[pick(0, FRAME_TOWERS - 1) * TOWER_BITS +: TOWER_BITS] = TOWER_BITS'(chance(50) ? pick(1, 60) : pick(20, 1023));
        end
      end
      2: begin
        for (int t = 0; t < FRAME_TOWERS; t++) frame[t * TOWER_BITS +: TOWER_BITS] = TOWER_BITS'(pick(0, 15));
        for (int k = pick(1, 3); k > 0; k--) frame[pick(0, FRAME_TOWERS - 1) * TOWER_BITS +: TOWER_BITS] = TOWER_BITS'(pick(40, 600));
      end
      3: begin
        for (int t = 0; t < FRAME_TOWERS; t++) frame[t * TOWER_BITS +: TOWER_BITS] = TOWER_BITS'(pick(0, 1023));
      end
      4: begin
        for (int k = pick(1, 3); k > 0; k--) begin
          int eta = pick(0, FRAME_ROWS - 1);
          int phi = pick(0, FRAME_COLS - 1);
          int size = pick(2, 4);
          for (int de = 0; de < size; de++) begin
            for (int dp = 0; dp < size; dp++) begin
              if (eta + de < FRAME_ROWS && phi + dp < FRAME_COLS) begin
                frame[(FRAME_COLS * (eta + de) + phi + dp) * TOWER_BITS +: TOWER_BITS] = chance(70) ? 10'd1023 : 10'd950;
              end
            end
          end
        end
      end
      5: begin
        int energy = pick(5, 300);
        for (int k = pick(2, 10); k > 0; k--) frame[pick(0, FRAME_TOWERS - 1) * TOWER_BITS +: TOWER_BITS] = TOWER_BITS'(energy);
      end
      6: begin
        for (int k = pick(1, 4); k > 0; k--) begin
          int eta = chance(50) ? (chance(50) ? pick(0, 1) : pick(FRAME_ROWS - 2, FRAME_ROWS - 1)) : pick(0, FRAME_ROWS - 1);
          int phi = chance(50) ? (chance(50) ? pick(0, 1) : pick(FRAME_COLS - 2, FRAME_COLS - 1)) : pick(0, FRAME_COLS - 1);
          frame[(FRAME_COLS * eta + phi) * TOWER_BITS +: TOWER_BITS] = TOWER_BITS'(pick(20, 1023));
        end
      end
      7: begin
        int energy = pick(1, 1023);
        for (int t = 0; t < FRAME_TOWERS; t++) frame[t * TOWER_BITS +: TOWER_BITS] = TOWER_BITS'(energy);
      end
      default: begin
        for (int t = 0; t < FRAME_TOWERS; t++) frame[t * TOWER_BITS +: TOWER_BITS] = chance(20) ? TOWER_BITS'(pick(0, 200)) : '0;
      end
    endcase
    return frame;
  endfunction

  function automatic logic [TOWER_BUS_BITS-1:0] junk();
    logic [TOWER_BUS_BITS+31:0] value;
    for (int k = 0; k < TOWER_BUS_BITS; k += 32) value[k +: 32] = random32();
    return value[TOWER_BUS_BITS-1:0];
  endfunction

  // places in the last word past the frame carry no tower, so they get junk
  function automatic logic [TOWER_BUS_BITS-1:0] bus_word(frame_t frame, int k);
    bus_frame_t words = bus_frame_t'(frame);
    logic [TOWER_BUS_BITS-1:0] word = words[k * TOWER_BUS_BITS +: TOWER_BUS_BITS];
    if (k == WORDS_PER_BC - 1 && FRAME_TOWERS < WORDS_PER_BC * TOWERS_PER_WORD) begin
      logic [TOWER_BUS_BITS-1:0] noise = junk();
      for (int b = FRAME_TOWERS * TOWER_BITS - k * TOWER_BUS_BITS; b < TOWER_BUS_BITS; b++) word[b] = noise[b];
    end
    return word;
  endfunction

  // drive the inputs of the next cycle
  always @(negedge core_clk) begin
    drive_inputs();
  end

  function automatic void drive_inputs();
    longint next = cycle + 1;
    int phase = running ? phase_of(next) : 0;

    // towers
    if (tower_script.size() > 0 && (script_started || script_phase < 0 || (running && phase == script_phase))) begin
      tower_word_t word = tower_script.pop_front();
      script_started = tower_script.size() > 0;
      tower_valid = word.valid;
      tower_first = word.first;
      tower_data = word.data;
    end else if (tower_mode == TOWERS_CONTINUOUS) begin
      if (phase == 0) begin
        driven_idle = chance(gap_percent);
        if (running && frame_source.size() > 0 && !driven_idle) begin
          driven_frame = frame_source.pop_front();
          if (source_has_jets.pop_front()) begin
            file_jets[slot_of(next)] = source_jets[0];
          end
          void'(source_jets.pop_front());
        end else begin
          driven_frame = random_frame();
        end
      end
      tower_valid = !driven_idle;
      tower_first = !driven_idle && phase == 0;
      tower_data = driven_idle ? junk() : bus_word(driven_frame, phase);
    end else begin
      tower_valid = 0;
      tower_first = 0;
      tower_data = junk();
    end

    // readout backpressure, optionally holding every trailer until released
    readout_ready = chance(ready_percent);
    if (hold_trailer && readout_valid && readout_last) readout_ready = 0;
    if (next == ready_release_cycle) readout_ready = 1;

    // accepts
    l1_accept = 0;
    if (accept_request && running && next > start_cycle + 4 && slot_of(next) >= accept_min_slot
        && (accept_phase < 0 || phase_of(next) == accept_phase)) begin
      int outcome = accept_prediction(next, next, next);
      if (accept_any_outcome || outcome != UNSURE) begin
        l1_accept = 1;
        accept_request = 0;
        accept_sent_cycle = next;
      end
    end

    while (accept_force.size() > 0 && accept_force[0] < next) void'(accept_force.pop_front());
    if (accept_force.size() > 0 && accept_force[0] == next) begin
      l1_accept = 1;
      void'(accept_force.pop_front());
    end
    if (accept_every_cycle) l1_accept = 1;

    // bunch-counter resets
    bc_reset = 0;
    while (bc_reset_force.size() > 0 && bc_reset_force[0] < next) void'(bc_reset_force.pop_front());
    if (bc_reset_force.size() > 0 && bc_reset_force[0] == next) begin
      bc_reset = 1;
      void'(bc_reset_force.pop_front());
    end
    if (bc_reset_request && (!running || phase_of(next) == bc_reset_phase)) begin
      bc_reset = 1;
      bc_reset_request = 0;
      bc_reset_sent_cycle = next;
    end

    // axi response backpressure
    if (axi_clk) begin
      s_axi_bready = chance(axi_ready_percent);
      s_axi_rready = chance(axi_ready_percent);
    end
  endfunction

  // waits
  task automatic cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic axi_step();
    @(negedge core_clk);
    while (!axi_clk) @(negedge core_clk);
  endtask

  task automatic wait_phase(int phase);
    @(negedge core_clk);
    while (!running || phase_of(cycle + 1) != phase) @(negedge core_clk);
  endtask

  task automatic wait_running();
    while (!running) @(negedge core_clk);
  endtask

  // axi master, one write and one read in flight
  bit axi_zero_delay = 0;
  longint last_read_taken = 0;
  bit write_busy = 0;
  bit read_busy = 0;
  int writes_done = 0;
  int reads_done = 0;

  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF, int expect_resp = -1);
    int epoch;
    int address_delay = axi_zero_delay ? 0 : pick(0, 2);
    int data_delay = axi_zero_delay ? 0 : pick(0, 2);
    bit address_done = 0;
    bit data_done = 0;
    longint address_cycle = 0;
    longint data_cycle = 0;
    response item;
    while (write_busy) axi_step();
    write_busy = 1;
    axi_step();
    epoch = axi_epoch;
    forever begin
      if (epoch != axi_epoch) begin
        write_busy = 0;
        return;
      end
      if (s_axi_awvalid && edge_aw) begin
        address_done = 1;
        address_cycle = edge_cycle;
        s_axi_awvalid = 0;
      end
      if (s_axi_wvalid && edge_w) begin
        data_done = 1;
        data_cycle = edge_cycle;
        s_axi_wvalid = 0;
      end
      if (address_done && data_done) break;
      if (!address_done && !s_axi_awvalid) begin
        if (address_delay == 0) begin
          s_axi_awvalid = 1;
          s_axi_awaddr = address;
        end else begin
          address_delay--;
          s_axi_awaddr = 12'(random32());
        end
      end
      if (!data_done && !s_axi_wvalid) begin
        if (data_delay == 0) begin
          s_axi_wvalid = 1;
          s_axi_wdata = data;
          s_axi_wstrb = strobe;
        end else begin
          data_delay--;
          s_axi_wdata = random32();
        end
      end
      axi_step();
    end

    while (write_responses.size() == 0) begin
      axi_step();
      if (epoch != axi_epoch) begin
        write_busy = 0;
        return;
      end
    end
    item = write_responses.pop_front();
    if (expect_resp < 0) expect_resp = mapped(address) ? OKAY : SLVERR;
    if (item.resp != expect_resp) begin
      fail($sformatf("write of 0x%08h to 0x%03h answered %0d, expected %0d", data, address, item.resp, expect_resp));
    end
    writes_done++;
    if (verbose) $display("%0d write 0x%03h 0x%08h strobe %b: resp %0d", cycle, address, data, strobe, item.resp);
    write_busy = 0;
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    int epoch;
    int address_delay = axi_zero_delay ? 0 : pick(0, 2);
    longint address_cycle = 0;
    response item;
    data = '0;
    while (read_busy) axi_step();
    read_busy = 1;
    axi_step();
    epoch = axi_epoch;
    forever begin
      if (epoch != axi_epoch) begin
        read_busy = 0;
        return;
      end
      if (s_axi_arvalid && edge_ar) begin
        address_cycle = edge_cycle;
        last_read_taken = edge_cycle;
        s_axi_arvalid = 0;
        break;
      end
      if (!s_axi_arvalid) begin
        if (address_delay == 0) begin
          s_axi_arvalid = 1;
          s_axi_araddr = address;
        end else begin
          address_delay--;
          s_axi_araddr = 12'(random32());
        end
      end
      axi_step();
    end
    while (read_responses.size() == 0) begin
      axi_step();
      if (epoch != axi_epoch) begin
        read_busy = 0;
        return;
      end
    end
    item = read_responses.pop_front();
    data = item.data;
    check_read(address, item, address_cycle);
    reads_done++;
    if (verbose) $display("%0d read 0x%03h: 0x%08h resp %0d", cycle, address, data, item.resp);
    read_busy = 0;
  endtask

  function automatic void check_read(logic [11:0] address, response item, longint address_cycle);
    int expect_resp = mapped(address) ? OKAY : SLVERR;
    bit good = 1;
    string what = "";
    if (item.resp != expect_resp) begin
      fail($sformatf("read of 0x%03h answered %0d, expected %0d", address, item.resp, expect_resp));
    end
    address_cycle = item.first_cycle - 2;
    if (!mapped(address) || address[11:2] == 10'h000 || spare_row(address)) begin
      good = item.data == register_value(REGS_RESET, address);
      what = $sformatf("0x%08h", register_value(REGS_RESET, address));
    end else if (writable(address)) begin
      int state = 0;
      for (int k = 0; k < cfg.size(); k++) begin
        if (cfg_exec[k] < address_cycle) state = k;
      end
      good = item.data == register_value(cfg[state], address);
      what = $sformatf("0x%08h", register_value(cfg[state], address));
    end else begin
      longint low = address_cycle - STATUS_LAG;
      longint high = address_cycle;
      case (address[11:2])
        10'h010: good = item.data[31:4] == 0 && history_allows(history_occupancy, low, high, longint'(item.data));
        10'h011: good = history_allows(history_dropped, low, high, longint'(item.data));
        10'h012: good = item.data[31:EVENT_BITS] == 0 && history_allows(history_events, low, high, longint'(item.data));
        default: good = item.data[31:16] == 0 && history_allows(history_dropped_bcs, low, high, longint'(item.data));
      endcase
      what = "a value the counter held during the read";
    end
    if (!good) fail($sformatf("read of 0x%03h gave 0x%08h, expected %s", address, item.data, what));
  endfunction

  task automatic read_check(logic [11:0] address);
    logic [31:0] data;
    axi_read(address, data);
  endtask

  task automatic read_status();
    read_check(ADDR_OCCUPANCY);
    read_check(ADDR_DROPPED_ACCEPTS);
    read_check(ADDR_EVENT_COUNT);
    read_check(ADDR_DROPPED_BCS);
  endtask

  // resets
  task automatic core_reset_pulse(int length);
    @(negedge core_clk);
    core_reset_n = 0;
    reference_core_reset();
    #0.01;
    if (jet_valid !== 0 || readout_valid !== 0) begin
      fail("jet_valid or readout_valid still high as the core reset asserts");
    end
    repeat (length) @(negedge core_clk);
    core_reset_n = 1;
    core_release_cycle = cycle;
  endtask

  function automatic void reference_axi_reset();
    axi_epoch++;
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    write_responses.delete();
    read_responses.delete();
    write_addresses.delete();
    write_data.delete();
    read_addresses.delete();
    bvalid_first = -1;
    rvalid_first = -1;
    aw_taken = 0;
    w_taken = 0;
    b_given = 0;
    ar_taken = 0;
    r_given = 0;
    cfg.push_back(REGS_RESET);
    cfg_exec.push_back(cycle);
    cfg_certain.push_back(cycle + 13);
  endfunction

  task automatic axi_reset_assert();
    axi_reset_n = 0;
    reference_axi_reset();
    #0.01;
    if (s_axi_awready !== 0 || s_axi_wready !== 0 || s_axi_arready !== 0 || s_axi_bvalid !== 0 || s_axi_rvalid !== 0) begin
      fail("axi ready or valid outputs still high as the axi reset asserts");
    end
  endtask

  task automatic axi_reset_pulse(int length);
    axi_step();
    axi_reset_assert();
    repeat (length) axi_step();
    axi_reset_n = 1;
  endtask

  // settle and compare every counter
  task automatic drain();
    int waited = 0;
    accept_request = 0;
    ready_percent = 100;
    while ((expected.size() > 0 || fragment_valid_cycle >= 0) && waited < 20000) begin
      cycles(1);
      waited++;
    end
    if (expected.size() > 0) fail($sformatf("%0d fragments never came", expected.size()));
    cycles(40);
    read_status();
  endtask

  task automatic start_bench();
    logic [31:0] id;
    core_reset_n = 0;
    axi_reset_n = 0;
    cycles(8);
    core_reset_n = 1;
    axi_reset_n = 1;
    cycles(6);

    // outputs are judged from here on, since at time 0 no reset edge has acted yet
    reset_checks = 1;
    axi_read(ADDR_ID, id);
    pileup_revision = id[15:8] == 8'h02;
  endtask

  // burst of accepts at a given spacing in slots
  task automatic accept_burst(int count, int spacing, bit any_outcome = 0);
    for (int k = 0; k < count; k++) begin
      wait_running();
      accept_min_slot = have_last_pulse ? last_pulse_slot + spacing : 0;
      accept_any_outcome = any_outcome;
      accept_request = 1;
      while (accept_request) cycles(1);
      cycles(1);
    end
    accept_any_outcome = 0;
    accept_min_slot = 0;
  endtask

  task automatic accept_at_phase(int phase, int min_slot, bit any_outcome = 1);
    accept_phase = phase;
    accept_min_slot = min_slot;
    accept_any_outcome = any_outcome;
    accept_request = 1;
    while (accept_request) cycles(1);
    cycles(1);
    accept_phase = -1;
    accept_any_outcome = 0;
    accept_min_slot = 0;
  endtask

  // background register traffic
  bit axi_traffic = 0;
  bit axi_traffic_writes = 0;

  task automatic axi_traffic_loop();
    forever begin
      if (!axi_traffic) begin
        axi_step();
        continue;
      end
      fork
        begin
          logic [31:0] data;
          logic [11:0] address;
          case (pick(0, 5))
            0: address = ADDR_ID;
            1: address = 12'(pick(0, 4095));
            2: address = ADDR_ROW + 12'(4 * pick(0, ROW_REGISTERS - 1));
            default: address = ADDR_OCCUPANCY + 12'(4 * pick(0, 3));
          endcase
          axi_read(address, data);
        end
        begin
          if (axi_traffic_writes && chance(60)) begin
            case (pick(0, 4))
              0: axi_write(ADDR_SLICE, random32(), 4'(pick(0, 15)));
              1: axi_write(ADDR_ROW + 12'(4 * pick(0, ETA_ROWS - 1)), pick(0, 3) == 0 ? 0 : pick(0, 40));
              2: axi_write(ADDR_CONTROL, random32() & 32'h1);
              3: axi_write(ADDR_SEED, pick(1, 300));
              default: axi_write(12'h014 + 12'(4 * pick(0, 2)), random32());
            endcase
          end
        end
      join
      repeat (pick(0, 10)) axi_step();
    end
  endtask

  initial begin
    cfg.push_back(REGS_RESET);
    cfg_exec.push_back(0);
    cfg_certain.push_back(0);
    fork
      axi_traffic_loop();
    join_none
  end

  // reference cross-check against the case files
  localparam int CASE_LINES = 256;
  logic [FRAME_TOWERS*TOWER_BITS+3:0] case_frames[CASE_LINES];
  logic [JET_LIST_BITS+3:0] case_jets[CASE_LINES];
  logic [JET_LIST_BITS+3:0] case_jets_other[CASE_LINES];
  logic [READOUT_BITS+3:0] case_words[CASE_LINES];

  function automatic int load_frames(string name);
    int count = 0;
    for (int k = 0; k < CASE_LINES; k++) case_frames[k] = {4'hF, {FRAME_TOWERS*TOWER_BITS{1'b0}}};
    $readmemh(name, case_frames);
    while (count < CASE_LINES && case_frames[count][FRAME_TOWERS*TOWER_BITS+3 -: 4] == 0) count++;
    return count;
  endfunction

  function automatic int load_jets(string name, bit other);
    int count = 0;
    for (int k = 0; k < CASE_LINES; k++) begin
      if (other) case_jets_other[k] = {4'hF, {JET_LIST_BITS{1'b0}}};
      else case_jets[k] = {4'hF, {JET_LIST_BITS{1'b0}}};
    end
    if (other) $readmemh(name, case_jets_other);
    else $readmemh(name, case_jets);
    while (count < CASE_LINES && (other ? case_jets_other[count][JET_LIST_BITS+3 -: 4] : case_jets[count][JET_LIST_BITS+3 -: 4]) == 0) count++;
    return count;
  endfunction

  function automatic int load_words(string name);
    int count = 0;
    for (int k = 0; k < CASE_LINES; k++) case_words[k] = {4'hF, 64'd0};
    $readmemh(name, case_words);
    while (count < CASE_LINES && case_words[count][READOUT_BITS+3 -: 4] == 0) count++;
    return count;
  endfunction

  function automatic void check_case_jets(string frames, string jets, int threshold, bit pileup, bit chained);
    int frame_count = load_frames(frames);
    int jet_count = load_jets(jets, 0);
    if (frame_count == 0 || frame_count != jet_count) begin
      fail($sformatf("%s holds %0d frames and %s %0d jet lists", frames, frame_count, jets, jet_count));
      return;
    end
    for (int k = 0; k < frame_count; k++) begin
      frame_t previous = k > 0 && chained ? case_frames[k - 1][FRAME_TOWERS*TOWER_BITS-1:0] : '0;
      jets_t found = find_jets(case_frames[k][FRAME_TOWERS*TOWER_BITS-1:0], threshold, pileup, previous, k > 0 && chained);
      if (found != case_jets[k][JET_LIST_BITS-1:0]) begin
        fail($sformatf("reference jets for %s line %0d are 0x%040h, file has 0x%040h", frames, k, found,
                       case_jets[k][JET_LIST_BITS-1:0]));
      end
    end
  endfunction

  typedef struct packed {
    int previous_line;
    int named_line;
    int next_line;
    int jets_line;
    logic [7:0] slice_id;
    logic [23:0] event_number;
    logic [11:0] bc_id;
    bit suppress;
    logic [ETA_ROWS*TOWER_BITS-1:0] thresholds;
    bit pileup;
    int dropped;
  } fragment_case_t;

  // the cases list eight thresholds and use those of the rows that exist
  function automatic logic [ETA_ROWS*TOWER_BITS-1:0] thresholds_of(int values[ROW_REGISTERS]);
    logic [ETA_ROWS*TOWER_BITS-1:0] thresholds;
    for (int r = 0; r < ETA_ROWS; r++) thresholds[r * TOWER_BITS +: TOWER_BITS] = TOWER_BITS'(values[r]);
    return thresholds;
  endfunction

  function automatic void check_case_fragment(string name, fragment_case_t item);
    int count;
    int frame_count = load_frames("tests/cases/frames_random.hex");
    int jet_count = load_jets("tests/cases/jets_random.hex", 0);
    core_t slices[3];
    bit received[3];
    int lines[3];
    word_t built[$];
    word_t loaded[$];
    lines[0] = item.previous_line;
    lines[1] = item.named_line;
    lines[2] = item.next_line;
    count = load_words(name);
    for (int k = 0; k < count; k++) loaded.push_back(case_words[k][63:0]);
    for (int k = 0; k < 3; k++) begin
      received[k] = lines[k] >= 0;
      slices[k] = lines[k] >= 0 ? core_of(case_frames[lines[k]][FRAME_TOWERS*TOWER_BITS-1:0]) : '0;
    end
    build_fragment(item.slice_id, item.event_number, item.bc_id, slices, received,
                   item.jets_line >= 0 ? case_jets[item.jets_line][JET_LIST_BITS-1:0] : '0, item.jets_line >= 0,
                   item.suppress, item.thresholds, item.pileup, item.dropped, built);
    if (count == 0 || built != loaded) begin
      fail($sformatf("reference fragment for %s differs from the file (%0d words, file %0d)", name, built.size(), count));
    end
  endfunction

  function automatic void check_cases();
    core_t zeros[3];
    bit received[3] = '{1, 1, 1};
    word_t words[$];
    word_t example[$];
    zeros[0] = '0;
    zeros[1] = '0;
    zeros[2] = '0;

    // the 8-row example fragment checks the crc at any row count
    example.push_back(64'hA503000005123000);
    for (int w = 0; w < 69; w++) example.push_back('0);
    if (crc32(example, example.size()) != 32'h9A79A223) begin
      fail($sformatf("crc of a header and 69 zero words is 0x%08h, expected 0x9A79A223", crc32(example, example.size())));
    end

    build_fragment(8'h03, 24'd5, 12'h123, zeros, received, '0, 1, 0, '0, 0, 0, words);
    example = {};
    example.push_back(64'hA503000005123000);
    for (int w = 0; w < 3 * TIMESLICE_WORDS + 3; w++) example.push_back('0);
    example.push_back({8'h5A, 8'h00, 16'(FULL_FRAGMENT_WORDS), crc32(example, example.size())});
    if (ETA_ROWS == 8 && example[example.size() - 1] != 64'h5A0000479A79A223) begin
      fail($sformatf("example trailer at 8 rows is 0x%016h, expected 0x5A0000479A79A223", example[example.size() - 1]));
    end
    if (words != example) begin
      fail($sformatf("reference fragment example gives %0d words, 0x%016h ... 0x%016h, expected %0d words ending 0x%016h",
                     words.size(), words[0], words[words.size() - 1], example.size(), example[example.size() - 1]));
    end
    check_case_jets("tests/cases/frames_random.hex", "tests/cases/jets_random.hex", 20, 0, 0);
    check_case_jets("tests/cases/frames_random.hex", "tests/cases/jets_random_t1.hex", 1, 0, 0);
    check_case_jets("tests/cases/frames_edges.hex", "tests/cases/jets_edges.hex", 20, 0, 0);
    if (test_name == "edges") begin
      check_case_jets("tests/cases/frames_pileup.hex", "tests/cases/jets_pileup.hex", 20, 1, 1);
      check_case_jets("tests/cases/frames_pileup.hex", "tests/cases/jets_pileup_off.hex", 20, 0, 1);
    end
    check_case_fragment("tests/cases/fragments_off.hex",
                        '{9, 10, 11, 10, 8'h3C, 24'd5, 12'h123, 0, '0, 0, 0});
    check_case_fragment("tests/cases/fragments_on.hex",
                        '{3, 4, 5, 4, 8'h01, 24'h00ABCD, 12'hFFF, 1, thresholds_of('{0, 5, 10, 20, 40, 80, 160, 1023}), 0, 3});
    check_case_fragment("tests/cases/fragments_on_all.hex",
                        '{13, 14, 15, 14, 8'h80, 24'hFFFFFF, 12'h000, 1, '0, 1, 0});
    check_case_fragment("tests/cases/fragments_on_none.hex",
                        '{2, 15, 2, 15, 8'h7E, 24'd77, 12'h800, 1, thresholds_of('{default: 1023}), 0, 1});
    check_case_fragment("tests/cases/fragments_missing.hex",
                        '{16, 17, -1, -1, 8'h02, 24'd1000, 12'h456, 0, '0, 0, 300});
  endfunction

  // frames of a case file, for the tower driver
  function automatic void queue_case_frames(string frames, string jets);
    int count = load_frames(frames);
    int jet_count = jets.len() > 0 ? load_jets(jets, 0) : 0;
    for (int k = 0; k < count; k++) begin
      frame_source.push_back(case_frames[k][FRAME_TOWERS*TOWER_BITS-1:0]);
      source_has_jets.push_back(k < jet_count);
      source_jets.push_back(k < jet_count ? case_jets[k][JET_LIST_BITS-1:0] : '0);
    end
  endfunction

  `include "jfr_slice_tests.svh"

  // watchdog
  initial begin
    longint limit;
    #1;
    while (cycle < watchdog_cycles) @(posedge core_clk);
    $display("ERROR %0d [%s] watchdog expired: running %b, %0d jet lists, %0d fragments, %0d fragments expected, %0d jet lists due",
             cycle, test_name, running, jet_lists_checked, fragments_checked, expected.size(), jet_queue.size());
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int seed = 1;
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("seed=%d", seed)) prng = prng ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    check_cases();
    run_test();
    $display("SUMMARY %s: %0d cycles, %0d jet lists, %0d fragments (%0d suppressed, %0d with missing data, %0d after drops), accepts stored %0d, dropped: not running %0d, spacing %0d, full %0d, range %0d, late %0d, register reads %0d, writes %0d",
             test_name, cycle, jet_lists_checked, fragments_checked, suppressed_fragments, missing_fragments,
             flagged_fragments, outcome_count[STORED], outcome_count[NOT_RUNNING], outcome_count[SPACING],
             outcome_count[FULL], outcome_count[RANGE], outcome_count[LATE], reads_done, writes_done);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
