`timescale 1ns/1ps

module jfr_trigger_unit_tb;

  import jfr_pkg::*;

  localparam int CYCLES = 4200;
  localparam int FRAME_BITS = FRAME_TOWERS * TOWER_BITS;
  localparam int BUS_FRAME_BITS = WORDS_PER_BC * TOWER_BUS_BITS;
  localparam int MAX_SLOTS = CYCLES / WORDS_PER_BC + 1;
  localparam int JET_LATENCY = 11;
  localparam int LIST_LATENCY = 10;
  localparam int RESET_CYCLES = 4;
  localparam logic [SUM_BITS-1:0] DEFAULT_THRESHOLD = 14'd32;

  // reset assertions: cycle the pin falls
  localparam int RESET_AT [3] = '{0, 1703, 2962};

  typedef enum {
    SLOT_NORMAL,
    SLOT_IDLE,
    SLOT_WORD_MISSING,
    SLOT_FIRST_MISSING,
    SLOT_FIRST_EXTRA,
    SLOT_MISALIGNED
  } slot_mode_t;

  typedef enum {
    FRAME_ZERO,
    FRAME_SINGLE,
    FRAME_PAIR,
    FRAME_PLATEAU,
    FRAME_FULL,
    FRAME_SATURATED_BLOCK,
    FRAME_SPARSE,
    FRAME_DENSE,
    FRAME_LOW_NOISE,
    FRAME_EDGE_CLUSTER,
    FRAME_MANY_EQUAL
  } frame_kind_t;

  logic clk;
  logic reset_pin_n;
  logic reset_n;
  logic sync_reset_n;

  logic                                tower_valid;
  logic                                tower_first;
  logic [TOWER_BUS_BITS-1:0]           tower_data;
  logic                                bc_reset;
  logic [SUM_BITS-1:0]                 cfg_seed_threshold;

  logic                                jet_valid;
  logic                                jet_first;
  logic [2*JET_BITS-1:0]               jet_data;
  logic [1:0]                          slot_phase;
  logic                                slots_running;
  logic [RING_SLOT_BITS-1:0]           current_pointer;
  logic [BC_ID_BITS-1:0]               current_bc_id;
  logic                                slot_tick;
  logic                                slot_received;
  logic [RING_SLOT_BITS-1:0]           slot_pointer;
  logic [BC_ID_BITS-1:0]               slot_bc_id;
  logic [FRAME_BITS-1:0]               frame_towers;
  logic                                jet_list_valid;
  logic [JET_LIST_BITS-1:0]            jet_list;
  logic [RING_SLOT_BITS-1:0]           jet_list_pointer;
  logic [15:0]                         dropped_bcs;

  // port stream, one entry a cycle
  logic                      port_reset_n   [CYCLES];
  logic                      port_valid     [CYCLES];
  logic                      port_first     [CYCLES];
  logic [TOWER_BUS_BITS-1:0] port_data      [CYCLES];
  logic                      port_bc_reset  [CYCLES];
  logic [SUM_BITS-1:0]       port_threshold [CYCLES];

  // expected outputs, one entry a cycle
  logic                      expect_running       [CYCLES];
  logic [1:0]                expect_phase         [CYCLES];
  logic [RING_SLOT_BITS-1:0] expect_pointer       [CYCLES];
  logic [BC_ID_BITS-1:0]     expect_bc_id         [CYCLES];
  logic                      expect_tick          [CYCLES];
  logic                      expect_received      [CYCLES];
  logic [RING_SLOT_BITS-1:0] expect_slot_pointer  [CYCLES];
  logic [BC_ID_BITS-1:0]     expect_slot_bc_id    [CYCLES];
  logic [FRAME_BITS-1:0]     expect_frame         [CYCLES];
  logic                      expect_list_valid    [CYCLES];
  logic [JET_LIST_BITS-1:0]  expect_list          [CYCLES];
  logic [RING_SLOT_BITS-1:0] expect_list_pointer  [CYCLES];
  logic                      expect_jet_valid     [CYCLES];
  logic                      expect_jet_first     [CYCLES];
  logic [2*JET_BITS-1:0]     expect_jet_data      [CYCLES];
  logic                      check_dropped        [CYCLES];
  int                        expect_dropped       [CYCLES];

  int errors;
  int jets_checked;
  int lists_checked;
  int slots_dropped;
  int single_position;
  int ranks_filled [JETS+1];

  jfr_reset_sync u_reset (
    .clk           (clk),
    .reset_n       (reset_pin_n),
    .test_mode     (1'b0),
    .local_reset_n (reset_n),
    .sync_reset_n  (sync_reset_n)
  );

  jfr_trigger dut (
    .clk                (clk),
    .reset_n            (reset_n),
    .sync_reset_n       (sync_reset_n),
    .test_enable        (1'b0),
    .tower_valid        (tower_valid),
    .tower_first        (tower_first),
    .tower_data         (tower_data),
    .bc_reset           (bc_reset),
    .cfg_seed_threshold (cfg_seed_threshold),
    .jet_valid          (jet_valid),
    .jet_first          (jet_first),
    .jet_data           (jet_data),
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
    .dropped_bcs        (dropped_bcs)
  );

  initial begin
    clk = 1'b0;
    forever #3.1185 clk = !clk;
  end

  // reference model

  function automatic int tower_at(logic [FRAME_BITS-1:0] frame, int row, int col);
    if (row < 0 || row >= FRAME_ROWS || col < 0 || col >= FRAME_COLS) begin
      return 0;
    end
    return int'(frame[TOWER_BITS*(FRAME_COLS*row+col) +: TOWER_BITS]);
  endfunction

  // The 3x3 sum around a frame position, clipped to the frame: a full window
  // sum in the core and the partial sum on the halo.
  function automatic int window_at(logic [FRAME_BITS-1:0] frame, int row, int col);
    int sum;
    sum = 0;
    for (int dr = -1; dr <= 1; dr++) begin
      for (int dc = -1; dc <= 1; dc++) begin
        sum += tower_at(frame, row + dr, col + dc);
      end
    end
    return sum;
  endfunction

  function automatic logic [JET_LIST_BITS-1:0] reference_jets(logic [FRAME_BITS-1:0] frame, int threshold);
    int window [FRAME_ROWS][FRAME_COLS];
    int seed_energy [$];
    int seed_position [$];
    int block_seeds [(ETA_ROWS+1)/2][PHI_COLS/2];
    logic [JET_LIST_BITS-1:0] list;
    bit taken [$];

    for (int row = 0; row < FRAME_ROWS; row++) begin
      for (int col = 0; col < FRAME_COLS; col++) begin
        window[row][col] = window_at(frame, row, col);
      end
    end

    foreach (block_seeds[i, j]) begin
      block_seeds[i][j] = 0;
    end

    for (int eta = 0; eta < ETA_ROWS; eta++) begin
      for (int phi = 0; phi < PHI_COLS; phi++) begin
        int row;
        int col;
        int sum;
        bit is_seed;
        row = eta + 1;
        col = phi + 1;
        sum = window[row][col];
        is_seed = sum >= threshold;
        is_seed &= sum > window[row][col+1];
        is_seed &= sum > window[row+1][col-1];
        is_seed &= sum > window[row+1][col];
        is_seed &= sum > window[row+1][col+1];
        is_seed &= sum >= window[row][col-1];
        is_seed &= sum >= window[row-1][col-1];
        is_seed &= sum >= window[row-1][col];
        is_seed &= sum >= window[row-1][col+1];
        if (is_seed) begin
          seed_energy.push_back(sum > 8191 ? 8191 : sum);
          seed_position.push_back(PHI_COLS * eta + phi);
          taken.push_back(1'b0);
          block_seeds[eta/2][phi/2]++;
        end
      end
    end

    foreach (block_seeds[i, j]) begin
      if (block_seeds[i][j] > 1) begin
        $error("reference: %0d seeds in block (%0d, %0d)", block_seeds[i][j], i, j);
        errors++;
      end
    end

    list = '0;
    for (int rank = 0; rank < JETS; rank++) begin
      int best;
      best = -1;
      for (int k = 0; k < seed_energy.size(); k++) begin
        if (!taken[k]) begin
          if (best < 0 || seed_energy[k] > seed_energy[best] || (seed_energy[k] == seed_energy[best] && seed_position[k] < seed_position[best])) begin
            best = k;
          end
        end
      end
      if (best >= 0) begin
        taken[best] = 1'b1;
        list[JET_BITS*rank +: JET_BITS] = {ENERGY_BITS'(seed_energy[best]), POSITION_BITS'(seed_position[best])};
      end
    end
    return list;
  endfunction

  // stimulus

  function automatic logic [FRAME_BITS-1:0] set_tower(logic [FRAME_BITS-1:0] frame, int row, int col, int energy);
    logic [FRAME_BITS-1:0] result;
    result = frame;
    if (row >= 0 && row < FRAME_ROWS && col >= 0 && col < FRAME_COLS) begin
      result[TOWER_BITS*(FRAME_COLS*row+col) +: TOWER_BITS] = TOWER_BITS'(energy);
    end
    return result;
  endfunction

  function automatic int random_energy();
    case ($urandom_range(3))
      0: return 1023;
      1: return $urandom_range(40, 1);
      default: return $urandom_range(1023, 1);
    endcase
  endfunction

  function automatic logic [FRAME_BITS-1:0] make_frame(frame_kind_t kind);
    logic [FRAME_BITS-1:0] frame;
    int row;
    int col;
    int energy;
    int height;
    int width;
    frame = '0;
    case (kind)
      FRAME_SINGLE: begin
        // every frame position in turn, halo included
        row = single_position / FRAME_COLS;
        col = single_position % FRAME_COLS;
        single_position = (single_position + 1) % FRAME_TOWERS;
        frame = set_tower(frame, row, col, random_energy());
      end
      FRAME_PAIR: begin
        row = $urandom_range(FRAME_ROWS - 1);
        col = $urandom_range(FRAME_COLS - 1);
        energy = random_energy();
        frame = set_tower(frame, row, col, energy);
        case ($urandom_range(3))
          0: frame = set_tower(frame, row, col + 1, energy);
          1: frame = set_tower(frame, row + 1, col, energy);
          2: frame = set_tower(frame, row + 1, col + 1, energy);
          default: frame = set_tower(frame, row + 1, col - 1, energy);
        endcase
      end
      FRAME_PLATEAU: begin
        height = $urandom_range(4, 1);
        width = $urandom_range(4, 1);
        row = $urandom_range(FRAME_ROWS - 1);
        col = $urandom_range(FRAME_COLS - 1);
        energy = random_energy();
        for (int dr = 0; dr < height; dr++) begin
          for (int dc = 0; dc < width; dc++) begin
            frame = set_tower(frame, row + dr, col + dc, energy);
          end
        end
      end
      FRAME_FULL: begin
        energy = $urandom_range(1) ? 1023 : $urandom_range(1023, 1);
        for (int k = 0; k < FRAME_TOWERS; k++) begin
          frame[TOWER_BITS*k +: TOWER_BITS] = TOWER_BITS'(energy);
        end
      end
      FRAME_SATURATED_BLOCK: begin
        for (int block = 0; block < 3; block++) begin
          row = $urandom_range(FRAME_ROWS - 1);
          col = $urandom_range(FRAME_COLS - 1);
          for (int dr = 0; dr < 3; dr++) begin
            for (int dc = 0; dc < 3; dc++) begin
              frame = set_tower(frame, row + dr, col + dc, 1023);
            end
          end
        end
      end
      FRAME_SPARSE: begin
        for (int k = $urandom_range(20, 1); k > 0; k--) begin
          frame = set_tower(frame, $urandom_range(FRAME_ROWS - 1), $urandom_range(FRAME_COLS - 1), 100 * $urandom_range(4, 1));
        end
      end
      FRAME_DENSE: begin
        for (int k = 0; k < FRAME_TOWERS; k++) begin
          frame[TOWER_BITS*k +: TOWER_BITS] = TOWER_BITS'($urandom_range(1023));
        end
      end
      FRAME_LOW_NOISE: begin
        for (int k = 0; k < FRAME_TOWERS; k++) begin
          frame[TOWER_BITS*k +: TOWER_BITS] = TOWER_BITS'($urandom_range(3));
        end
      end
      FRAME_EDGE_CLUSTER: begin
        // small equal energies near an edge or corner, so that sums tie with
        // the partial sums of the halo
        row = $urandom_range(1) ? $urandom_range(3) : FRAME_ROWS - 1 - $urandom_range(3);
        col = $urandom_range(1) ? $urandom_range(3) : FRAME_COLS - 1 - $urandom_range(3);
        if ($urandom_range(1)) begin
          col = $urandom_range(FRAME_COLS - 1);
        end
        for (int k = $urandom_range(6, 2); k > 0; k--) begin
          frame = set_tower(frame, row + $urandom_range(4) - 2, col + $urandom_range(4) - 2, $urandom_range(3, 1));
        end

        // a sum equal to the partial sum of its lower neighbour in the halo column
        if ($urandom_range(3) == 0) begin
          frame = '0;
          row = $urandom_range(FRAME_ROWS - 4);
          energy = random_energy();
          frame = set_tower(frame, row, FRAME_COLS - 2, energy);
          frame = set_tower(frame, row + 1, FRAME_COLS - 2, energy);
          frame = set_tower(frame, row + 3, FRAME_COLS - 3, energy);
        end
      end
      FRAME_MANY_EQUAL: begin
        // isolated deposits on a grid of three, so more than 8 jets tie
        energy = random_energy();
        for (row = 1 + $urandom_range(1); row < FRAME_ROWS; row += 3) begin
          for (col = 1 + $urandom_range(2); col < FRAME_COLS; col += 3) begin
            frame = set_tower(frame, row, col, energy);
          end
        end
      end
      default: begin
      end
    endcase
    return frame;
  endfunction

  function automatic frame_kind_t random_frame_kind(int slot);
    if (slot < 2 * FRAME_TOWERS && slot % 2 == 0) begin
      return FRAME_SINGLE;
    end
    case ($urandom_range(17))
      0: return FRAME_ZERO;
      1, 2: return FRAME_SINGLE;
      3, 4: return FRAME_PAIR;
      5, 6: return FRAME_PLATEAU;
      7: return FRAME_FULL;
      8: return FRAME_SATURATED_BLOCK;
      9, 10: return FRAME_SPARSE;
      11, 12: return FRAME_DENSE;
      13: return FRAME_LOW_NOISE;
      14, 15, 16: return FRAME_EDGE_CLUSTER;
      default: return FRAME_MANY_EQUAL;
    endcase
  endfunction

  function automatic slot_mode_t random_slot_mode();
    case ($urandom_range(39))
      0, 1, 2: return SLOT_IDLE;
      3: return SLOT_WORD_MISSING;
      4: return SLOT_FIRST_MISSING;
      5: return SLOT_FIRST_EXTRA;
      6: return SLOT_MISALIGNED;
      default: return SLOT_NORMAL;
    endcase
  endfunction

  task automatic drive_word(int cycle, logic valid, logic first, logic [BUS_FRAME_BITS-1:0] words, int word);
    port_valid[cycle] = valid;
    port_first[cycle] = first;
    port_data[cycle] = words[TOWER_BUS_BITS*word +: TOWER_BUS_BITS];
  endtask

  // towers past the frame in the last word carry noise, which must not matter
  function automatic logic [BUS_FRAME_BITS-1:0] bus_words(logic [FRAME_BITS-1:0] frame);
    logic [BUS_FRAME_BITS-1:0] words;
    words = {(BUS_FRAME_BITS+31)/32{$urandom()}};
    words[FRAME_BITS-1:0] = frame;
    return words;
  endfunction

  // Fills the stream from the reset release to the next reset. The first
  // in-phase word 0 starts the slots; a few lone words without tower_first
  // come before it.
  task automatic generate_epoch(int begin_cycle, int end_cycle);
    int start;
    int slot;
    int threshold;
    int offset;
    slot_mode_t mode;
    logic [BUS_FRAME_BITS-1:0] words;

    start = begin_cycle + RESET_CYCLES + 6 + $urandom_range(9);
    for (int cycle = begin_cycle; cycle < end_cycle; cycle++) begin
      port_valid[cycle] = 1'b0;
      port_first[cycle] = 1'b0;
      port_data[cycle] = {(TOWER_BUS_BITS+31)/32{$urandom()}};
    end
    for (int cycle = begin_cycle + RESET_CYCLES + 3; cycle < start; cycle++) begin
      port_valid[cycle] = $urandom_range(3) == 0;
    end

    slot = 0;
    threshold = DEFAULT_THRESHOLD;
    while (start + WORDS_PER_BC * (slot + 2) <= end_cycle) begin
      int base;
      base = start + WORDS_PER_BC * slot;
      mode = (slot == 0) ? SLOT_NORMAL : random_slot_mode();
      words = bus_words(make_frame(random_frame_kind(slot)));

      // the seed threshold changes now and then, in the last epoch every cycle
      if ($urandom_range(7) == 0) begin
        case ($urandom_range(4))
          0: threshold = 1;
          1: threshold = DEFAULT_THRESHOLD;
          2: threshold = $urandom_range(300, 1);
          3: threshold = $urandom_range(9300, 1);
          default: threshold = 2;
        endcase
      end
      for (int k = 0; k < 2 * WORDS_PER_BC; k++) begin
        port_threshold[base+k] = (begin_cycle >= RESET_AT[2]) ? SUM_BITS'($urandom_range(400, 1)) : SUM_BITS'(threshold);
      end

      case (mode)
        SLOT_IDLE: begin
        end
        SLOT_MISALIGNED: begin
          offset = $urandom_range(3, 1);
          for (int word = 0; word < WORDS_PER_BC; word++) begin
            drive_word(base + offset + word, 1'b1, word == 0, words, word);
          end
          slot++;
        end
        default: begin
          for (int word = 0; word < WORDS_PER_BC; word++) begin
            drive_word(base + word, 1'b1, word == 0, words, word);
          end
          if (mode == SLOT_WORD_MISSING) begin
            port_valid[base + $urandom_range(3)] = 1'b0;
          end
          if (mode == SLOT_FIRST_MISSING) begin
            port_first[base] = 1'b0;
          end
          if (mode == SLOT_FIRST_EXTRA) begin
            port_first[base + $urandom_range(3, 1)] = 1'b1;
          end
        end
      endcase
      slot++;
    end
  endtask

  // expected outputs of one epoch, from its own port stream
  task automatic expect_epoch(int begin_cycle, int end_cycle);
    int start;
    int bc_id [MAX_SLOTS];
    int dropped;

    for (int cycle = begin_cycle; cycle < end_cycle; cycle++) begin
      check_dropped[cycle] = cycle >= begin_cycle + RESET_CYCLES + 3;
      expect_dropped[cycle] = 0;
    end

    start = -1;
    for (int cycle = begin_cycle + RESET_CYCLES + 2; cycle < end_cycle; cycle++) begin
      if (port_valid[cycle] && port_first[cycle]) begin
        start = cycle;
        break;
      end
    end
    if (start < 0) begin
      return;
    end

    // the cycle in which the pin falls still shows the old epoch
    for (int cycle = start + 1; cycle <= end_cycle && cycle < CYCLES; cycle++) begin
      int slot;
      slot = (cycle - start) / WORDS_PER_BC;
      expect_running[cycle] = 1'b1;
      expect_phase[cycle] = 2'((cycle - start) % WORDS_PER_BC);
      expect_pointer[cycle] = RING_SLOT_BITS'(slot);
    end

    bc_id[0] = 0;
    for (int slot = 1; start + WORDS_PER_BC * slot <= end_cycle; slot++) begin
      bit zero;
      zero = 1'b0;
      for (int cycle = start + WORDS_PER_BC * (slot - 1); cycle < start + WORDS_PER_BC * slot; cycle++) begin
        zero |= port_bc_reset[cycle];
      end
      bc_id[slot] = zero ? 0 : (bc_id[slot-1] + 1) % 4096;
    end
    for (int cycle = start + 1; cycle <= end_cycle && cycle < CYCLES; cycle++) begin
      expect_bc_id[cycle] = BC_ID_BITS'(bc_id[(cycle - start) / WORDS_PER_BC]);
    end

    dropped = 0;
    for (int slot = 0; start + WORDS_PER_BC * slot + WORDS_PER_BC <= end_cycle; slot++) begin
      int last;
      bit received;
      bit seen;
      logic [BUS_FRAME_BITS-1:0] words;
      logic [FRAME_BITS-1:0] frame;
      logic [JET_LIST_BITS-1:0] list;

      last = start + WORDS_PER_BC * slot + WORDS_PER_BC - 1;
      received = 1'b1;
      seen = 1'b0;
      for (int word = 0; word < WORDS_PER_BC; word++) begin
        int cycle;
        cycle = last - (WORDS_PER_BC - 1) + word;
        received &= port_valid[cycle] && (port_first[cycle] == (word == 0));
        seen |= port_valid[cycle];
        words[TOWER_BUS_BITS*word +: TOWER_BUS_BITS] = port_data[cycle];
      end
      frame = words[FRAME_BITS-1:0];

      expect_tick[last+1] = 1'b1;
      expect_received[last+1] = received;
      expect_slot_pointer[last+1] = RING_SLOT_BITS'(slot);
      expect_slot_bc_id[last+1] = BC_ID_BITS'(bc_id[slot]);
      expect_frame[last+1] = frame;

      if (seen && !received) begin
        dropped++;
        slots_dropped++;
        for (int cycle = last + 2; cycle < end_cycle; cycle++) begin
          expect_dropped[cycle] = dropped;
        end
      end

      if (received && last + 2 <= end_cycle) begin
        list = reference_jets(frame, int'(port_threshold[last+2]));
        if (last + LIST_LATENCY <= end_cycle) begin
          expect_list_valid[last+LIST_LATENCY] = 1'b1;
          expect_list[last+LIST_LATENCY] = list;
          expect_list_pointer[last+LIST_LATENCY] = RING_SLOT_BITS'(slot);
        end
        for (int word = 0; word < JETS / 2; word++) begin
          int cycle;
          cycle = last + JET_LATENCY + word;
          if (cycle <= end_cycle) begin
            expect_jet_valid[cycle] = 1'b1;
            expect_jet_first[cycle] = word == 0;
            expect_jet_data[cycle] = list[2*JET_BITS*word +: 2*JET_BITS];
          end
        end
      end
    end
  endtask

  task automatic build_stream();
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      port_reset_n[cycle] = 1'b1;
      port_bc_reset[cycle] = $urandom_range(30) == 0;
      port_threshold[cycle] = DEFAULT_THRESHOLD;
      expect_running[cycle] = 1'b0;
      expect_phase[cycle] = '0;
      expect_pointer[cycle] = '0;
      expect_bc_id[cycle] = '0;
      expect_tick[cycle] = 1'b0;
      expect_received[cycle] = 1'b0;
      expect_list_valid[cycle] = 1'b0;
      expect_jet_valid[cycle] = 1'b0;
      expect_jet_first[cycle] = 1'b0;
      check_dropped[cycle] = 1'b0;
      expect_dropped[cycle] = 0;
    end
    for (int epoch = 0; epoch < 3; epoch++) begin
      int end_cycle;
      end_cycle = (epoch < 2) ? RESET_AT[epoch+1] : CYCLES;
      for (int cycle = RESET_AT[epoch]; cycle < RESET_AT[epoch] + RESET_CYCLES; cycle++) begin
        port_reset_n[cycle] = 1'b0;
      end
      generate_epoch(RESET_AT[epoch], end_cycle);
      expect_epoch(RESET_AT[epoch], end_cycle);
    end
  endtask

  // checks

  task automatic compare(string name, int cycle, logic [JET_LIST_BITS-1:0] actual, logic [JET_LIST_BITS-1:0] expected);
    if (actual !== expected) begin
      errors++;
      if (errors <= 30) begin
        $error("cycle %0d: %s is %h, expected %h", cycle, name, actual, expected);
      end
    end
  endtask

  task automatic check_cycle(int cycle);
    compare("slots_running", cycle, JET_LIST_BITS'(slots_running), JET_LIST_BITS'(expect_running[cycle]));
    compare("jet_valid", cycle, JET_LIST_BITS'(jet_valid), JET_LIST_BITS'(expect_jet_valid[cycle]));
    compare("jet_first", cycle, JET_LIST_BITS'(jet_first), JET_LIST_BITS'(expect_jet_first[cycle]));
    compare("slot_tick", cycle, JET_LIST_BITS'(slot_tick), JET_LIST_BITS'(expect_tick[cycle]));
    compare("jet_list_valid", cycle, JET_LIST_BITS'(jet_list_valid), JET_LIST_BITS'(expect_list_valid[cycle]));
    if (expect_running[cycle]) begin
      compare("slot_phase", cycle, JET_LIST_BITS'(slot_phase), JET_LIST_BITS'(expect_phase[cycle]));
      compare("current_pointer", cycle, JET_LIST_BITS'(current_pointer), JET_LIST_BITS'(expect_pointer[cycle]));
      compare("current_bc_id", cycle, JET_LIST_BITS'(current_bc_id), JET_LIST_BITS'(expect_bc_id[cycle]));
    end
    if (expect_tick[cycle]) begin
      compare("slot_received", cycle, JET_LIST_BITS'(slot_received), JET_LIST_BITS'(expect_received[cycle]));
      compare("slot_pointer", cycle, JET_LIST_BITS'(slot_pointer), JET_LIST_BITS'(expect_slot_pointer[cycle]));
      compare("slot_bc_id", cycle, JET_LIST_BITS'(slot_bc_id), JET_LIST_BITS'(expect_slot_bc_id[cycle]));
      if (expect_received[cycle] && frame_towers !== expect_frame[cycle]) begin
        errors++;
        $error("cycle %0d: frame_towers differs", cycle);
      end
    end
    if (expect_list_valid[cycle]) begin
      compare("jet_list", cycle, jet_list, expect_list[cycle]);
      compare("jet_list_pointer", cycle, JET_LIST_BITS'(jet_list_pointer), JET_LIST_BITS'(expect_list_pointer[cycle]));
      lists_checked++;
      for (int rank = 0; rank <= JETS; rank++) begin
        if (rank == JETS || expect_list[cycle][JET_BITS*rank +: JET_BITS] == '0) begin
          ranks_filled[rank]++;
          break;
        end
      end
    end
    if (expect_jet_valid[cycle]) begin
      compare("jet_data", cycle, JET_LIST_BITS'(jet_data), JET_LIST_BITS'(expect_jet_data[cycle]));
      jets_checked++;
    end
    if (check_dropped[cycle]) begin
      compare("dropped_bcs", cycle, JET_LIST_BITS'(dropped_bcs), JET_LIST_BITS'(expect_dropped[cycle]));
    end
  endtask

  // Inputs change and outputs are sampled at the falling edge, so the values
  // seen there belong to the cycle that the next rising edge ends.
  initial begin
    int seed;
    errors = 0;
    jets_checked = 0;
    lists_checked = 0;
    slots_dropped = 0;
    single_position = 0;
    foreach (ranks_filled[rank]) begin
      ranks_filled[rank] = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    build_stream();

    // a falling edge puts the reset synchronizer into reset
    reset_pin_n = 1'b1;
    #1;
    reset_pin_n = 1'b0;
    tower_valid = 1'b0;
    tower_first = 1'b0;
    tower_data = '0;
    bc_reset = 1'b0;
    cfg_seed_threshold = DEFAULT_THRESHOLD;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      check_cycle(cycle);
      reset_pin_n = port_reset_n[cycle];
      tower_valid = port_valid[cycle];
      tower_first = port_first[cycle];
      tower_data = port_data[cycle];
      bc_reset = port_bc_reset[cycle];
      cfg_seed_threshold = port_threshold[cycle];
      if (!reset_pin_n) begin
        #0.5;
        if (jet_valid || jet_first || jet_list_valid || slot_tick || slots_running) begin
          errors++;
          $error("cycle %0d: outputs still active in reset", cycle);
        end
      end
    end

    $display("trigger unit: %0d jet words, %0d jet lists, %0d dropped slots checked", jets_checked, lists_checked, slots_dropped);
    $display("trigger unit: lists by number of jets %p", ranks_filled);
    $display("trigger unit: jet latency %0d cycles after the last tower word", JET_LATENCY);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $error("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
