package jfr_slice_tb_pkg;

  import jfr_pkg::*;

  typedef logic [FRAME_TOWERS*TOWER_BITS-1:0] frame_t;
  typedef logic [WORDS_PER_BC*TOWER_BUS_BITS-1:0] bus_frame_t;
  typedef logic [CORE_TOWERS*TOWER_BITS-1:0]  core_t;
  typedef logic [JET_LIST_BITS-1:0]           jets_t;
  typedef logic [READOUT_BITS-1:0]            word_t;

  localparam int ENERGY_MAX = (1 << ENERGY_BITS) - 1;
  localparam int TIMESLICE_WORDS = (CORE_TOWERS + TOWERS_PER_READOUT_WORD - 1) / TOWERS_PER_READOUT_WORD;
  localparam int FULL_FRAGMENT_WORDS = 1 + 3 * TIMESLICE_WORDS + 3 + 1;
  localparam int ROW_REGISTERS = 8;

  // frame access
  function automatic int tower(frame_t frame, int eta, int phi);
    /*verilator no_inline_task*/
    if (eta < 0 || eta >= FRAME_ROWS || phi < 0 || phi >= FRAME_COLS) begin
      return 0;
    end
    return int'(frame[(FRAME_COLS * eta + phi) * TOWER_BITS +: TOWER_BITS]);
  endfunction

  function automatic core_t core_of(frame_t frame);
    /*verilator no_inline_task*/
    core_t towers;
    for (int e = 0; e < ETA_ROWS; e++) begin
      for (int p = 0; p < PHI_COLS; p++) begin
        towers[(PHI_COLS * e + p) * TOWER_BITS +: TOWER_BITS] = TOWER_BITS'(tower(frame, e + 1, p + 1));
      end
    end
    return towers;
  endfunction

  function automatic int core_row_sum(frame_t frame, int e);
    /*verilator no_inline_task*/
    int total = 0;
    for (int p = 0; p < PHI_COLS; p++) begin
      total += tower(frame, e + 1, p + 1);
    end
    return total;
  endfunction

  // window sums, seeds, block select and top 8
  function automatic jets_t find_jets(frame_t frame, int threshold, bit pileup, frame_t previous,
                                      bit previous_received);
    /*verilator no_inline_task*/
    int sums[FRAME_ROWS][FRAME_COLS];
    logic [JET_BITS-1:0] candidates[CANDIDATES];
    bit taken[CANDIDATES];
    jets_t jets;

    // sums and partial sums, index [e+1][p+1] for e = -1..ETA_ROWS, p = -1..PHI_COLS
    for (int e = -1; e <= ETA_ROWS; e++) begin
      for (int p = -1; p <= PHI_COLS; p++) begin
        int total = 0;
        for (int de = -1; de <= 1; de++) begin
          for (int dp = -1; dp <= 1; dp++) begin
            total += tower(frame, e + 1 + de, p + 1 + dp);
          end
        end
        sums[e + 1][p + 1] = total;
      end
    end

    // halo rows take the offset of the core row beside them
    if (pileup) begin
      for (int e = -1; e <= ETA_ROWS; e++) begin
        int row = previous_received ? core_row_sum(previous, e < 0 ? 0 : (e >= ETA_ROWS ? ETA_ROWS - 1 : e)) : 0;
        int subtract = (9 * row) / 16;
        for (int p = -1; p <= PHI_COLS; p++) begin
          sums[e + 1][p + 1] = sums[e + 1][p + 1] > subtract ? sums[e + 1][p + 1] - subtract : 0;
        end
      end
    end

    for (int b = 0; b < CANDIDATES; b++) begin
      candidates[b] = '0;
      taken[b] = 0;
    end

    for (int e = 0; e < ETA_ROWS; e++) begin
      for (int p = 0; p < PHI_COLS; p++) begin
        int s = sums[e + 1][p + 1];
        bit seed = s >= threshold
                   && s >  sums[e + 2][p] && s >  sums[e + 2][p + 1] && s >  sums[e + 2][p + 2]
                   && s >  sums[e + 1][p + 2]
                   && s >= sums[e][p] && s >= sums[e][p + 1] && s >= sums[e][p + 2]
                   && s >= sums[e + 1][p];
        if (seed) begin
          int block = (e / 2) * (PHI_COLS / 2) + p / 2;
          int energy = s > ENERGY_MAX ? ENERGY_MAX : s;
          if (taken[block]) begin
            $display("BENCH FAIL reference found two seeds in block %0d", block);
          end
          taken[block] = 1;
          candidates[block] = {ENERGY_BITS'(energy), 3'(e), 4'(p)};
        end
      end
    end

    // energy first, then the lower position
    for (int rank = 0; rank < JETS; rank++) begin
      int best = -1;
      for (int b = 0; b < CANDIDATES; b++) begin
        if (!taken[b]) continue;
        if (best < 0) begin
          best = b;
        end else if (candidates[b][JET_BITS-1:POSITION_BITS] > candidates[best][JET_BITS-1:POSITION_BITS]
                     || (candidates[b][JET_BITS-1:POSITION_BITS] == candidates[best][JET_BITS-1:POSITION_BITS]
                         && candidates[b][POSITION_BITS-1:0] < candidates[best][POSITION_BITS-1:0])) begin
          best = b;
        end
      end
      if (best >= 0) begin
        jets[rank * JET_BITS +: JET_BITS] = candidates[best];
        taken[best] = 0;
      end else begin
        jets[rank * JET_BITS +: JET_BITS] = '0;
      end
    end
    return jets;
  endfunction

  // crc-32 as zlib, bytes least significant first
  function automatic logic [31:0] crc32(word_t words[$], int count);
    /*verilator no_inline_task*/
    logic [31:0] crc = 32'hFFFFFFFF;
    for (int w = 0; w < count; w++) begin
      for (int b = 0; b < 8; b++) begin
        crc ^= {24'd0, words[w][8*b +: 8]};
        for (int k = 0; k < 8; k++) begin
          crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
        end
      end
    end
    return ~crc;
  endfunction

  function automatic bit kept(core_t towers, int t, logic [ETA_ROWS*TOWER_BITS-1:0] thresholds);
    /*verilator no_inline_task*/
    int e = t / PHI_COLS;
    return towers[t * TOWER_BITS +: TOWER_BITS] >= thresholds[e * TOWER_BITS +: TOWER_BITS];
  endfunction

  function automatic void pack_towers(core_t towers, bit select[CORE_TOWERS], inout word_t words[$]);
    /*verilator no_inline_task*/
    word_t word = '0;
    int slot = 0;
    for (int t = 0; t < CORE_TOWERS; t++) begin
      if (!select[t]) continue;
      word[slot * TOWER_BITS +: TOWER_BITS] = towers[t * TOWER_BITS +: TOWER_BITS];
      slot++;
      if (slot == TOWERS_PER_READOUT_WORD) begin
        words.push_back(word);
        word = '0;
        slot = 0;
      end
    end
    if (slot != 0) begin
      words.push_back(word);
    end
  endfunction

  // header, three timeslices, jets, trailer
  function automatic void build_fragment(logic [7:0] slice_id, logic [EVENT_BITS-1:0] event_number,
                                         logic [BC_ID_BITS-1:0] bc_id, core_t slices[3], bit received[3],
                                         jets_t jets, bit jets_valid, bit suppress,
                                         logic [ETA_ROWS*TOWER_BITS-1:0] thresholds, bit pileup,
                                         int dropped, output word_t words[$]);
    /*verilator no_inline_task*/
    word_t header;
    bit missing = !jets_valid;
    words = {};
    for (int k = 0; k < 3; k++) begin
      if (!received[k]) missing = 1;
    end
    header = {8'hA5, slice_id, event_number, bc_id, suppress, pileup, dropped > 0, missing,
              8'(dropped > 255 ? 255 : dropped)};
    words.push_back(header);

    for (int k = 0; k < 3; k++) begin
      core_t towers = received[k] ? slices[k] : '0;
      bit select[CORE_TOWERS];
      if (suppress) begin
        word_t map[2];
        map[0] = '0;
        map[1] = '0;
        for (int t = 0; t < CORE_TOWERS; t++) begin
          select[t] = kept(towers, t, thresholds);
          map[t / 64][t % 64] = select[t];
        end
        words.push_back(map[0]);
        words.push_back(map[1]);
      end else begin
        for (int t = 0; t < CORE_TOWERS; t++) begin
          select[t] = 1;
        end
      end
      pack_towers(towers, select, words);
    end

    for (int j = 0; j < 3; j++) begin
      word_t word = '0;
      for (int k = 0; k < 3; k++) begin
        int rank = 3 * j + k;
        if (rank < JETS && jets_valid) begin
          word[k * JET_BITS +: JET_BITS] = jets[rank * JET_BITS +: JET_BITS];
        end
      end
      words.push_back(word);
    end

    words.push_back({8'h5A, 8'h00, 16'(words.size() + 1), crc32(words, words.size())});
  endfunction

  function automatic string tower_list(core_t towers);
    /*verilator no_inline_task*/
    string text = "";
    for (int t = 0; t < CORE_TOWERS; t++) begin
      if (towers[t * TOWER_BITS +: TOWER_BITS] != 0) begin
        text = {text, $sformatf(" %0d:%0d", t, towers[t * TOWER_BITS +: TOWER_BITS])};
      end
    end
    return text;
  endfunction

endpackage
