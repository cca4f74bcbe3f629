`timescale 1ns/1ps

module jfr_pileup_unit_tb;

  import jfr_pkg::*;

  localparam real PERIOD = 6.237;
  localparam int JET_WORD_DELAY = 11;
  localparam int LIST_DELAY = 10;
  localparam int CASE_FRAMES = 28;
  localparam int RANDOM_SLOTS = 600;

  typedef logic [FRAME_TOWERS*TOWER_BITS-1:0] frame_t;
  typedef logic [JET_LIST_BITS-1:0]           list_t;
  typedef int                                 row_sums_t [ETA_ROWS];

  typedef enum {SLOT_FRAME, SLOT_IDLE, SLOT_BROKEN} slot_kind_t;

  typedef struct {
    int    due;
    list_t jets;
    logic  pileup;
    int    pointer;
  } expected_t;

  logic clk;
  logic reset_n;
  logic tower_valid;
  logic tower_first;
  logic [TOWER_BUS_BITS-1:0] tower_data;
  logic [SUM_BITS-1:0] cfg_seed_threshold;
  logic cfg_pileup;

  logic                               jet_valid;
  logic                               jet_first;
  logic [2*JET_BITS-1:0]              jet_data;
  logic [1:0]                         slot_phase;
  logic                               slots_running;
  logic [RING_SLOT_BITS-1:0]          current_pointer;
  logic [BC_ID_BITS-1:0]              current_bc_id;
  logic                               slot_tick;
  logic                               slot_received;
  logic [RING_SLOT_BITS-1:0]          slot_pointer;
  logic [BC_ID_BITS-1:0]              slot_bc_id;
  logic [FRAME_TOWERS*TOWER_BITS-1:0] frame_towers;
  logic                               jet_list_valid;
  logic [JET_LIST_BITS-1:0]           jet_list;
  logic [RING_SLOT_BITS-1:0]          jet_list_pointer;
  logic                               jet_list_pileup;
  logic [15:0]                        dropped_bcs;

  jfr_trigger u_dut (
    .clk                (clk),
    .reset_n            (reset_n),
    .sync_reset_n       (reset_n),
    .test_enable        (1'b0),
    .tower_valid        (tower_valid),
    .tower_first        (tower_first),
    .tower_data         (tower_data),
    .bc_reset           (1'b0),
    .cfg_seed_threshold (cfg_seed_threshold),
    .cfg_pileup         (cfg_pileup),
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
    .jet_list_pileup    (jet_list_pileup),
    .dropped_bcs        (dropped_bcs)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = !clk;
  end

  // reference
  function automatic int tower(frame_t frame, int eta, int phi);
    return int'(frame[TOWER_BITS*(FRAME_COLS*eta+phi) +: TOWER_BITS]);
  endfunction

  function automatic void set_tower(ref frame_t frame, input int eta, input int phi, input int energy);
    frame[TOWER_BITS*(FRAME_COLS*eta+phi) +: TOWER_BITS] = TOWER_BITS'(energy);
  endfunction

  function automatic row_sums_t row_sums(frame_t frame);
    row_sums_t sums;
    for (int e = 0; e < ETA_ROWS; e++) begin
      sums[e] = 0;
      for (int p = 0; p < PHI_COLS; p++) begin
        sums[e] += tower(frame, e + 1, p + 1);
      end
    end
    return sums;
  endfunction

  // window sum centred on core (e, p), partial outside the core
  function automatic int window_sum(frame_t frame, int e, int p);
    int total;
    total = 0;
    for (int eta = e; eta < e + 3; eta++) begin
      for (int phi = p; phi < p + 3; phi++) begin
        if (eta >= 0 && eta < FRAME_ROWS && phi >= 0 && phi < FRAME_COLS) begin
          total += tower(frame, eta, phi);
        end
      end
    end
    return total;
  endfunction

  // previous: row sums of the slot before, all zero when it was not received
  function automatic list_t reference_jets(frame_t frame, row_sums_t previous, logic pileup, int threshold);
    int sums [FRAME_ROWS][FRAME_COLS];
    logic [JET_BITS-1:0] candidates [CANDIDATES];
    logic [JET_BITS-1:0] swap;
    list_t result;

    for (int e = -1; e <= ETA_ROWS; e++) begin
      int offset;
      int row;
      row = (e < 0) ? 0 : (e >= ETA_ROWS) ? ETA_ROWS - 1 : e;
      offset = pileup ? (9 * previous[row]) / 16 : 0;
      for (int p = -1; p <= PHI_COLS; p++) begin
        sums[e+1][p+1] = window_sum(frame, e, p) - offset;
        if (sums[e+1][p+1] < 0) begin
          sums[e+1][p+1] = 0;
        end
      end
    end

    for (int block = 0; block < CANDIDATES; block++) begin
      candidates[block] = '0;
      for (int k = 0; k < 4; k++) begin
        int e;
        int p;
        int centre;
        logic seed;
        e = 2 * (block / (PHI_COLS / 2)) + k / 2;
        p = 2 * (block % (PHI_COLS / 2)) + k % 2;
        // an odd row count leaves the last block row one row high
        if (e >= ETA_ROWS) begin
          continue;
        end
        centre = sums[e+1][p+1];
        seed = centre >= threshold;
        seed &= centre > sums[e+2][p] && centre > sums[e+2][p+1] && centre > sums[e+2][p+2] && centre > sums[e+1][p+2];
        seed &= centre >= sums[e][p] && centre >= sums[e][p+1] && centre >= sums[e][p+2] && centre >= sums[e+1][p];
        if (seed) begin
          candidates[block] = {ENERGY_BITS'((centre > 8191) ? 8191 : centre), POSITION_BITS'(e * PHI_COLS + p)};
        end
      end
    end

    // higher energy first, then the lower position
    for (int i = 0; i < CANDIDATES; i++) begin
      for (int j = i + 1; j < CANDIDATES; j++) begin
        if ({candidates[j][JET_BITS-1:POSITION_BITS], ~candidates[j][POSITION_BITS-1:0]}
            > {candidates[i][JET_BITS-1:POSITION_BITS], ~candidates[i][POSITION_BITS-1:0]}) begin
          swap = candidates[i];
          candidates[i] = candidates[j];
          candidates[j] = swap;
        end
      end
    end

    for (int rank = 0; rank < JETS; rank++) begin
      result[JET_BITS*rank +: JET_BITS] = candidates[rank];
    end
    return result;
  endfunction

  // stimulus state
  int cycle;
  int slot_count;
  int errors;
  int checked_lists;
  int checked_words;
  int jets_seen;
  int jets_changed;
  bit have_previous;
  row_sums_t previous_rows;
  logic next_pileup;
  int next_threshold;

  expected_t list_queue [$];
  expected_t port_queue [$];

  frame_t case_frames [CASE_FRAMES];
  list_t case_jets_on [CASE_FRAMES];
  list_t case_jets_off [CASE_FRAMES];

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  // outputs of the current cycle, sampled at the falling edge
  task automatic check_outputs();
    if (jet_list_valid) begin
      if (list_queue.size() == 0 || list_queue[0].due != cycle) begin
        fail("unexpected jet list");
      end else begin
        if (jet_list !== list_queue[0].jets) begin
          fail($sformatf("jet list %h, expected %h", jet_list, list_queue[0].jets));
        end
        if (jet_list_pileup !== list_queue[0].pileup) begin
          fail($sformatf("jet list pile-up flag %b, expected %b", jet_list_pileup, list_queue[0].pileup));
        end
        if (int'(jet_list_pointer) != list_queue[0].pointer) begin
          fail($sformatf("jet list pointer %0d, expected %0d", jet_list_pointer, list_queue[0].pointer));
        end
        void'(list_queue.pop_front());
        checked_lists++;
      end
    end else if (list_queue.size() != 0 && list_queue[0].due <= cycle) begin
      fail("missing jet list");
      void'(list_queue.pop_front());
    end

    if (port_queue.size() != 0 && cycle >= port_queue[0].due && cycle < port_queue[0].due + 4) begin
      int word;
      word = cycle - port_queue[0].due;
      if (jet_valid !== 1'b1 || jet_first !== (word == 0)) begin
        fail($sformatf("jet word %0d: valid %b first %b", word, jet_valid, jet_first));
      end
      if (jet_data !== port_queue[0].jets[2*JET_BITS*word +: 2*JET_BITS]) begin
        fail($sformatf("jet word %0d %h, expected %h", word, jet_data, port_queue[0].jets[2*JET_BITS*word +: 2*JET_BITS]));
      end
      checked_words++;
      if (word == 3) begin
        void'(port_queue.pop_front());
      end
    end else if (jet_valid !== 1'b0 || jet_first !== 1'b0) begin
      fail("jet word outside a slot's window");
    end
  endtask

  task automatic step(input logic valid, input logic first, input logic [TOWER_BUS_BITS-1:0] data);
    @(negedge clk);
    cycle++;
    tower_valid = valid;
    tower_first = first;
    tower_data = data;
    check_outputs();
  endtask

  // One slot on the port. The configuration on the trigger's inputs during
  // this slot is the one that applies to the previous slot, as the shadow
  // registers deliver it.
  task automatic send_slot(input slot_kind_t kind, input frame_t frame, input logic pileup, input int threshold);
    int broken_word;
    logic misplaced_first;
    broken_word = $urandom_range(1, 3);
    misplaced_first = ($urandom_range(1) == 0);
    cfg_pileup = next_pileup;
    cfg_seed_threshold = SUM_BITS'(next_threshold);

    for (int word = 0; word < WORDS_PER_BC; word++) begin
      logic [TOWER_BUS_BITS-1:0] data;
      data = frame[TOWER_BUS_BITS*word +: TOWER_BUS_BITS];
      case (kind)
        SLOT_FRAME: step(1'b1, word == 0, data);
        SLOT_IDLE: step(1'b0, 1'b0, {TOWER_BUS_BITS{1'bx}});
        SLOT_BROKEN: begin
          if (misplaced_first) begin
            step(1'b1, word == 0 || word == broken_word, data);
          end else begin
            step(word != broken_word, word == 0, data);
          end
        end
      endcase
    end

    if (kind == SLOT_FRAME) begin
      expected_t entry;
      row_sums_t previous;
      for (int e = 0; e < ETA_ROWS; e++) begin
        previous[e] = have_previous ? previous_rows[e] : 0;
      end
      entry.jets = reference_jets(frame, previous, pileup, threshold);
      entry.pileup = pileup;
      entry.pointer = slot_count % RING_SLOTS;
      entry.due = cycle + LIST_DELAY;
      list_queue.push_back(entry);
      entry.due = cycle + JET_WORD_DELAY;
      port_queue.push_back(entry);
      if (entry.jets != reference_jets(frame, previous, 1'b0, threshold)) begin
        jets_changed++;
      end
      if (entry.jets[JET_BITS-1:0] != '0) begin
        jets_seen++;
      end
      previous_rows = row_sums(frame);
      have_previous = 1'b1;
    end else begin
      have_previous = 1'b0;
    end

    next_pileup = pileup;
    next_threshold = threshold;
    slot_count++;
  endtask

  // random frames
  function automatic frame_t random_frame();
    frame_t frame;
    int kind;
    int level;
    frame = '0;
    kind = $urandom_range(5);
    level = (kind == 0) ? 15 : (kind == 1) ? 40 : (kind == 2) ? 120 : 0;
    for (int i = 0; i < FRAME_TOWERS; i++) begin
      frame[TOWER_BITS*i +: TOWER_BITS] = TOWER_BITS'($urandom_range(level));
    end

    // uniform rows, so that a row offset moves seeds
    if (kind == 3) begin
      for (int e = 0; e < FRAME_ROWS; e++) begin
        int base;
        base = $urandom_range(60);
        for (int p = 0; p < FRAME_COLS; p++) begin
          set_tower(frame, e, p, base + $urandom_range(8));
        end
      end
    end

    // saturating frame
    if (kind == 5) begin
      for (int i = 0; i < FRAME_TOWERS; i++) begin
        frame[TOWER_BITS*i +: TOWER_BITS] = TOWER_BITS'(1023 - $urandom_range(($urandom_range(1) == 0) ? 0 : 200));
      end
    end

    // deposits, halo included
    for (int d = 0; d < $urandom_range(6); d++) begin
      set_tower(frame, $urandom_range(FRAME_ROWS - 1), $urandom_range(FRAME_COLS - 1), $urandom_range(60, 1023));
    end
    return frame;
  endfunction

  initial begin
    int seed;
    frame_t zero;
    frame_t frame;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    $readmemh("tests/cases/frames_pileup.hex", case_frames);
    $readmemh("tests/cases/jets_pileup.hex", case_jets_on);
    $readmemh("tests/cases/jets_pileup_off.hex", case_jets_off);

    errors = 0;
    cycle = 0;
    slot_count = 0;
    have_previous = 1'b0;
    next_pileup = 1'b0;
    next_threshold = 20;
    cfg_pileup = 1'b0;
    cfg_seed_threshold = 14'd20;
    tower_valid = 1'b0;
    tower_first = 1'b0;
    tower_data = '0;
    zero = '0;

    reset_n = 1'b0;
    repeat (5) @(negedge clk);
    reset_n = 1'b1;
    repeat (3) step(1'b0, 1'b0, '0);

    // worked example: row sum 15 in core rows 1 to 3, one tower of 100 at
    // core (2, 8), so the seed at (3, 9) has 100 - floor(135 / 16) = 92
    send_slot(SLOT_FRAME, zero, 1'b1, 20);
    frame = '0;
    for (int e = 1; e <= 3; e++) begin
      set_tower(frame, e + 1, 1, 15);
    end
    send_slot(SLOT_FRAME, frame, 1'b1, 20);
    frame = '0;
    set_tower(frame, 3, 9, 100);
    send_slot(SLOT_FRAME, frame, 1'b1, 20);
    if (port_queue[$].jets != list_t'({ENERGY_BITS'(92), POSITION_BITS'(3 * PHI_COLS + 9)})) begin
      fail($sformatf("reference gives %h for the worked example", port_queue[$].jets[JET_BITS-1:0]));
    end

    // the model's pile-up sequences, on then off
    for (int pass = 0; pass < 2; pass++) begin
      for (int line = 0; line < CASE_FRAMES; line++) begin
        send_slot(SLOT_FRAME, case_frames[line], pass == 0, 20);
        if (port_queue[$].jets != ((pass == 0) ? case_jets_on[line] : case_jets_off[line])) begin
          fail($sformatf("reference disagrees with the model on line %0d, pile-up %s", line, (pass == 0) ? "on" : "off"));
        end
      end
    end

    // random slots, enable and threshold
    for (int n = 0; n < RANDOM_SLOTS; n++) begin
      int pick;
      logic pileup;
      int threshold;
      pick = $urandom_range(19);
      pileup = ($urandom_range(3) != 0);
      threshold = ($urandom_range(3) == 0) ? $urandom_range(1, 200) : 20;
      if (pick == 0) begin
        send_slot(SLOT_IDLE, '0, pileup, threshold);
      end else if (pick == 1) begin
        send_slot(SLOT_BROKEN, random_frame(), pileup, threshold);
      end else begin
        send_slot(SLOT_FRAME, random_frame(), pileup, threshold);
      end
    end

    // drain
    send_slot(SLOT_IDLE, '0, 1'b0, 20);
    repeat (5 * WORDS_PER_BC) step(1'b0, 1'b0, '0);
    if (list_queue.size() != 0 || port_queue.size() != 0) begin
      fail("jet lists left over");
    end

    $display("slots %0d, jet lists %0d, jet words %0d, lists with jets %0d, lists changed by pile-up %0d, dropped %0d",
             slot_count, checked_lists, checked_words, jets_seen, jets_changed, dropped_bcs);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
