module jfr_fragment_builder
  import jfr_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset_n,

  // copied events
  input  logic                             build_available,
  input  logic [2:0]                       build_slot,
  output logic                             build_take,

  // configuration, sampled at each header
  input  logic                             cfg_suppress,
  input  logic [ETA_ROWS*TOWER_BITS-1:0]   cfg_row_thresholds,
  input  logic [7:0]                       cfg_slice_id,

  // derandomizer reads
  output logic                             read_request,
  output logic [2:0]                       read_slot,
  output logic [5:0]                       read_word,
  input  logic                             read_grant,
  input  logic                             read_valid,
  input  logic [SRAM_DATA_BITS-1:0]        read_data,

  // readout port
  output logic                             readout_valid,
  output logic                             readout_last,
  output logic [READOUT_BITS-1:0]          readout_data,
  input  logic                             readout_ready,
  output logic                             fragment_sent
);

  localparam int FETCH_DEPTH = 6;
  localparam int OUTPUT_DEPTH = 4;
  // A timeslice is stored from word 20 * n of its derandomizer slot,
  // packed without gaps, whatever the row count.
  localparam int TIMESLICE_STRIDE = 2 * RING_SRAMS;
  localparam int TIMESLICE_WORDS = (CORE_TOWERS * TOWER_BITS + SRAM_DATA_BITS - 1) / SRAM_DATA_BITS;
  localparam int LAST_CHUNK = (CORE_TOWERS + TOWERS_PER_READOUT_WORD - 1) / TOWERS_PER_READOUT_WORD - 1;
  localparam int CHUNK_BITS = TOWERS_PER_READOUT_WORD * TOWER_BITS;
  localparam int CHUNK_NIBBLES = CHUNK_BITS / 4;
  localparam int LAST_TOWERS = CORE_TOWERS - LAST_CHUNK * TOWERS_PER_READOUT_WORD;
  localparam int LAST_NIBBLES = LAST_TOWERS * TOWER_BITS / 4;
  localparam int HALF_NIBBLES = SRAM_DATA_BITS / 4;
  localparam int PACK_TOWERS = 2 * TOWERS_PER_READOUT_WORD - 1;
  localparam int CARRY_TOWERS = TOWERS_PER_READOUT_WORD - 1;
  localparam logic [5:0] INFO_WORD = 6'd63;
  localparam logic [5:0] JET_WORD = 6'd60;

  typedef enum logic [1:0] {
    ISSUE_IDLE,
    ISSUE_HEADER,
    ISSUE_TOWERS,
    ISSUE_JETS
  } issue_state_t;

  typedef enum logic [2:0] {
    UNPACK_IDLE,
    UNPACK_HEADER,
    UNPACK_TOWERS,
    UNPACK_MAP_LOW,
    UNPACK_MAP_HIGH,
    UNPACK_FLUSH,
    UNPACK_JETS,
    UNPACK_TRAILER
  } unpack_state_t;

  typedef enum logic [3:0] {
    ITEM_HEADER,
    ITEM_PLAIN,
    ITEM_PRESENCE,
    ITEM_PACK,
    ITEM_MAP_LOW,
    ITEM_MAP_HIGH,
    ITEM_FLUSH,
    ITEM_JET,
    ITEM_TRAILER
  } item_t;

  // mode of the fragment
  logic                           fragment_active;
  logic                           suppress;
  logic [ETA_ROWS*TOWER_BITS-1:0] thresholds;
  logic [7:0]                     slice_id;

  // read issue
  issue_state_t                   issue_state;
  logic [1:0]                     issue_timeslice;
  logic                           issue_pass;
  logic [4:0]                     issue_word;
  logic [1:0]                     issue_jet;
  logic [2:0]                     issue_slot;
  logic [2:0]                     in_flight;
  logic                           granted_q;
  logic                           granted_odd_q;
  logic                           same_sram;
  logic                           start;

  // fetched words
  logic [SRAM_DATA_BITS-1:0]      fetch_entries [FETCH_DEPTH];
  logic [2:0]                     fetch_head;
  logic [2:0]                     fetch_tail;
  logic [2:0]                     fetch_count;
  logic                           fetch_pop;
  logic [SRAM_DATA_BITS-1:0]      fetch_word;

  // unpack stage
  unpack_state_t                  unpack_state;
  logic [1:0]                     unpack_timeslice;
  logic                           unpack_pass;
  logic [1:0]                     unpack_jet;
  logic [2*SRAM_DATA_BITS-1:0]    gear_data;
  logic [4:0]                     gear_offset;
  logic                           gear_half;
  logic [5:0]                     gear_fill;
  logic [5:0]                     gear_fill_after;
  logic [4:0]                     chunk_index;
  logic [4:0]                     pass_words;
  logic [6:0]                     tower_base;
  logic [CHUNK_BITS-1:0]          gear_window;
  logic [CHUNK_BITS-1:0]          chunk_data;
  logic                           last_chunk;
  logic                           emit_full;
  logic                           emit_last;
  logic                           pop_tower;
  logic                           advance;

  logic                           unpack_valid;
  item_t                          unpack_kind;
  logic [SRAM_DATA_BITS-1:0]      unpack_data;
  logic                           unpack_last;
  logic [6:0]                     unpack_base;

  // keep stage
  logic [5:0]                     keep;
  logic [2:0]                     prefix [TOWERS_PER_READOUT_WORD];
  logic [3:0]                     keep_total;
  logic [CORE_TOWERS-1:0]         presence;

  logic                           keep_valid;
  item_t                          keep_kind;
  logic [SRAM_DATA_BITS-1:0]      keep_data;
  logic [5:0]                     keep_mask;
  logic [2:0]                     keep_prefix [TOWERS_PER_READOUT_WORD];
  logic [3:0]                     keep_count;

  // pack stage
  logic [TOWER_BITS-1:0]          carry [CARRY_TOWERS];
  logic [2:0]                     carry_count;
  logic [TOWER_BITS-1:0]          packed_towers [PACK_TOWERS];
  logic [3:0]                     packed_total;
  logic [CHUNK_BITS-1:0]          packed_word;
  logic [CHUNK_BITS-1:0]          flush_word;

  logic                           emit_valid;
  logic                           emit_header;
  logic                           emit_trailer;
  logic [READOUT_BITS-1:0]        emit_data;

  // push stage
  logic [31:0]                    crc;
  logic [31:0]                    crc_next;
  logic [15:0]                    word_count;
  logic                           push;
  logic [READOUT_BITS-1:0]        push_data;

  // skid buffer and output register
  logic [READOUT_BITS:0]          output_entries [OUTPUT_DEPTH];
  logic [1:0]                     output_head;
  logic [1:0]                     output_tail;
  logic [2:0]                     output_count;
  logic                           output_load;
  logic                           output_pop;
  logic                           ready_q;
  logic                           last_shown_q;

  // fragment start
  assign start = issue_state == ISSUE_IDLE && !fragment_active && build_available;
  assign build_take = start;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      suppress <= 1'b0;
      thresholds <= '0;
      slice_id <= '0;
      issue_slot <= '0;
    end else if (start) begin
      suppress <= cfg_suppress;
      thresholds <= cfg_row_thresholds;
      slice_id <= cfg_slice_id;
      issue_slot <= build_slot;
    end
  end

  // read issue, one word a cycle at most
  // With an odd number of words per timeslice the next word after the last
  // one can sit in the same sram, so it waits one cycle.
  assign same_sram = granted_q && granted_odd_q == read_word[0];
  assign read_request = issue_state != ISSUE_IDLE && (in_flight + fetch_count) < 3'(FETCH_DEPTH) && !same_sram;
  assign read_slot = issue_slot;

  always_comb begin
    case (issue_state)
      ISSUE_TOWERS: read_word = 6'(TIMESLICE_STRIDE) * {4'b0000, issue_timeslice} + {1'b0, issue_word};
      ISSUE_JETS: read_word = JET_WORD + {4'b0000, issue_jet};
      default: read_word = INFO_WORD;
    endcase
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      issue_state <= ISSUE_IDLE;
      issue_timeslice <= '0;
      issue_pass <= 1'b0;
      issue_word <= '0;
      issue_jet <= '0;
    end else if (start) begin
      issue_state <= ISSUE_HEADER;
    end else if (read_grant) begin
      case (issue_state)
        ISSUE_HEADER: begin
          issue_state <= ISSUE_TOWERS;
          issue_timeslice <= '0;
          issue_pass <= 1'b0;
          issue_word <= '0;
        end
        ISSUE_TOWERS: begin
          if (issue_word != 5'(TIMESLICE_WORDS - 1)) begin
            issue_word <= issue_word + 1'b1;
          end else if (suppress && !issue_pass) begin
            issue_word <= '0;
            issue_pass <= 1'b1;
          end else if (issue_timeslice != 2'd2) begin
            issue_word <= '0;
            issue_pass <= 1'b0;
            issue_timeslice <= issue_timeslice + 1'b1;
          end else begin
            issue_state <= ISSUE_JETS;
            issue_jet <= '0;
          end
        end
        ISSUE_JETS: begin
          if (issue_jet == 2'd2) begin
            issue_state <= ISSUE_IDLE;
          end else begin
            issue_jet <= issue_jet + 1'b1;
          end
        end
        default: begin
          issue_state <= ISSUE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      granted_q <= 1'b0;
      granted_odd_q <= 1'b0;
    end else begin
      granted_q <= read_grant;
      if (read_grant) begin
        granted_odd_q <= read_word[0];
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      in_flight <= '0;
    end else if (read_grant && !read_valid) begin
      in_flight <= in_flight + 1'b1;
    end else if (read_valid && !read_grant) begin
      in_flight <= in_flight - 1'b1;
    end
  end

  // fetched words
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fetch_head <= '0;
      fetch_tail <= '0;
      fetch_count <= '0;
    end else begin
      if (read_valid) begin
        fetch_tail <= (fetch_tail == 3'(FETCH_DEPTH - 1)) ? '0 : fetch_tail + 1'b1;
      end
      if (fetch_pop) begin
        fetch_head <= (fetch_head == 3'(FETCH_DEPTH - 1)) ? '0 : fetch_head + 1'b1;
      end
      if (read_valid && !fetch_pop) begin
        fetch_count <= fetch_count + 1'b1;
      end else if (fetch_pop && !read_valid) begin
        fetch_count <= fetch_count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      fetch_entries[fetch_tail] <= read_data;
    end
  end

  assign fetch_word = fetch_entries[fetch_head];

  // the whole stream after the fetch buffer moves while the skid buffer has room
  assign advance = output_count != 3'(OUTPUT_DEPTH);

  // unpack: towers are cut into chunks of six from a two-word buffer
  assign last_chunk = chunk_index == 5'(LAST_CHUNK);
  assign emit_full = unpack_state == UNPACK_TOWERS && !last_chunk && gear_fill >= 6'(CHUNK_NIBBLES);
  assign emit_last = unpack_state == UNPACK_TOWERS && last_chunk && gear_fill >= 6'(LAST_NIBBLES);
  assign gear_fill_after = emit_full ? gear_fill - 6'(CHUNK_NIBBLES)
                         : emit_last ? gear_fill - 6'(LAST_NIBBLES)
                         : gear_fill;
  assign pop_tower = unpack_state == UNPACK_TOWERS && pass_words != 5'(TIMESLICE_WORDS)
                     && fetch_count != '0 && gear_fill_after <= 6'(HALF_NIBBLES);
  assign gear_window = CHUNK_BITS'({gear_data, gear_data} >> {gear_offset, 2'b00});
  assign chunk_data = last_chunk ? {{(CHUNK_BITS-LAST_TOWERS*TOWER_BITS){1'b0}}, gear_window[LAST_TOWERS*TOWER_BITS-1:0]}
                                 : gear_window;

  always_comb begin
    fetch_pop = 1'b0;
    if (advance) begin
      case (unpack_state)
        UNPACK_HEADER,
        UNPACK_JETS: fetch_pop = fetch_count != '0;
        UNPACK_TOWERS: fetch_pop = pop_tower;
        default: fetch_pop = 1'b0;
      endcase
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      unpack_state <= UNPACK_IDLE;
      unpack_timeslice <= '0;
      unpack_pass <= 1'b0;
      unpack_jet <= '0;
      gear_offset <= '0;
      gear_half <= 1'b0;
      gear_fill <= '0;
      chunk_index <= '0;
      pass_words <= '0;
      tower_base <= '0;
      unpack_valid <= 1'b0;
      unpack_kind <= ITEM_HEADER;
      unpack_last <= 1'b0;
      unpack_base <= '0;
    end else begin
      if (start) begin
        unpack_state <= UNPACK_HEADER;
      end
      if (advance) begin
        unpack_valid <= 1'b0;
        unpack_last <= 1'b0;
        case (unpack_state)
          UNPACK_HEADER: begin
            if (fetch_count != '0) begin
              unpack_valid <= 1'b1;
              unpack_kind <= ITEM_HEADER;
              unpack_state <= UNPACK_TOWERS;
              unpack_timeslice <= '0;
              unpack_pass <= 1'b0;
            end
          end
          UNPACK_TOWERS: begin
            if (emit_full || emit_last) begin
              unpack_valid <= 1'b1;
              unpack_kind <= !suppress ? ITEM_PLAIN : unpack_pass ? ITEM_PACK : ITEM_PRESENCE;
              unpack_last <= emit_last;
              unpack_base <= tower_base;
              gear_offset <= gear_offset + (emit_full ? 5'(CHUNK_NIBBLES) : 5'(LAST_NIBBLES));
              chunk_index <= chunk_index + 1'b1;
              tower_base <= tower_base + 7'(TOWERS_PER_READOUT_WORD);
            end
            if (pop_tower) begin
              gear_half <= !gear_half;
              pass_words <= pass_words + 1'b1;
            end
            gear_fill <= gear_fill_after + (pop_tower ? 6'(HALF_NIBBLES) : 6'd0);
            if (emit_last) begin
              gear_offset <= '0;
              gear_half <= 1'b0;
              gear_fill <= '0;
              chunk_index <= '0;
              pass_words <= '0;
              tower_base <= '0;
              if (suppress && !unpack_pass) begin
                unpack_state <= UNPACK_MAP_LOW;
              end else if (suppress) begin
                unpack_state <= UNPACK_FLUSH;
              end else if (unpack_timeslice != 2'd2) begin
                unpack_timeslice <= unpack_timeslice + 1'b1;
              end else begin
                unpack_state <= UNPACK_JETS;
                unpack_jet <= '0;
              end
            end
          end
          UNPACK_MAP_LOW: begin
            unpack_valid <= 1'b1;
            unpack_kind <= ITEM_MAP_LOW;
            unpack_state <= UNPACK_MAP_HIGH;
          end
          UNPACK_MAP_HIGH: begin
            unpack_valid <= 1'b1;
            unpack_kind <= ITEM_MAP_HIGH;
            unpack_state <= UNPACK_TOWERS;
            unpack_pass <= 1'b1;
          end
          UNPACK_FLUSH: begin
            unpack_valid <= 1'b1;
            unpack_kind <= ITEM_FLUSH;
            unpack_pass <= 1'b0;
            if (unpack_timeslice != 2'd2) begin
              unpack_state <= UNPACK_TOWERS;
              unpack_timeslice <= unpack_timeslice + 1'b1;
            end else begin
              unpack_state <= UNPACK_JETS;
              unpack_jet <= '0;
            end
          end
          UNPACK_JETS: begin
            if (fetch_count != '0) begin
              unpack_valid <= 1'b1;
              unpack_kind <= ITEM_JET;
              if (unpack_jet == 2'd2) begin
                unpack_state <= UNPACK_TRAILER;
              end else begin
                unpack_jet <= unpack_jet + 1'b1;
              end
            end
          end
          UNPACK_TRAILER: begin
            unpack_valid <= 1'b1;
            unpack_kind <= ITEM_TRAILER;
            unpack_state <= UNPACK_IDLE;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Each half has its own load. A single part-select at gear_half * 64
  // comes out of synthesis as a negative shift, and the simulator then
  // never loads the upper half in the flat netlist.
  always_ff @(posedge clk) begin
    if (advance && pop_tower && !gear_half) begin
      gear_data[SRAM_DATA_BITS-1:0] <= fetch_word;
    end
    if (advance && pop_tower && gear_half) begin
      gear_data[2*SRAM_DATA_BITS-1:SRAM_DATA_BITS] <= fetch_word;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (unpack_state == UNPACK_TOWERS) begin
        unpack_data <= {{(READOUT_BITS-CHUNK_BITS){1'b0}}, chunk_data};
      end else begin
        unpack_data <= fetch_word;
      end
    end
  end

  // keep: row thresholds against each tower of the chunk
  always_comb begin
    for (int k = 0; k < TOWERS_PER_READOUT_WORD; k++) begin
      logic [3:0] row;
      logic [TOWER_BITS-1:0] threshold;
      row = 4'(({1'b0, unpack_base} + 8'(k)) >> 4);
      threshold = '0;
      for (int r = 0; r < ETA_ROWS; r++) begin
        if (row == 4'(r)) begin
          threshold = thresholds[r*TOWER_BITS +: TOWER_BITS];
        end
      end
      keep[k] = (k < LAST_TOWERS || !unpack_last)
                && unpack_data[k*TOWER_BITS +: TOWER_BITS] >= threshold;
    end
    keep_total = '0;
    for (int k = 0; k < TOWERS_PER_READOUT_WORD; k++) begin
      prefix[k] = keep_total[2:0];
      keep_total = keep_total + {3'b000, keep[k]};
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      keep_valid <= 1'b0;
      keep_kind <= ITEM_HEADER;
    end else if (advance) begin
      keep_valid <= unpack_valid;
      keep_kind <= unpack_kind;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      keep_data <= unpack_data;
      keep_mask <= keep;
      keep_count <= keep_total;
      for (int k = 0; k < TOWERS_PER_READOUT_WORD; k++) begin
        keep_prefix[k] <= prefix[k];
      end
    end
  end

  // presence map of the timeslice, shifted in from the top
  always_ff @(posedge clk) begin
    if (advance && unpack_valid && unpack_kind == ITEM_PRESENCE) begin
      if (unpack_last) begin
        presence <= {keep[LAST_TOWERS-1:0], presence[CORE_TOWERS-1:LAST_TOWERS]};
      end else begin
        presence <= {keep, presence[CORE_TOWERS-1:TOWERS_PER_READOUT_WORD]};
      end
    end
  end

  // pack: kept towers join the ones carried from the previous chunk
  always_comb begin
    for (int j = 0; j < PACK_TOWERS; j++) begin
      packed_towers[j] = '0;
      if (j < CARRY_TOWERS && 3'(j) < carry_count) begin
        packed_towers[j] = carry[j];
      end
      for (int k = 0; k < TOWERS_PER_READOUT_WORD; k++) begin
        if (keep_mask[k] && {1'b0, carry_count} + {1'b0, keep_prefix[k]} == 4'(j)) begin
          packed_towers[j] = packed_towers[j] | keep_data[k*TOWER_BITS +: TOWER_BITS];
        end
      end
    end
    packed_total = {1'b0, carry_count} + keep_count;
    for (int j = 0; j < TOWERS_PER_READOUT_WORD; j++) begin
      packed_word[j*TOWER_BITS +: TOWER_BITS] = packed_towers[j];
    end
    flush_word = '0;
    for (int j = 0; j < CARRY_TOWERS; j++) begin
      if (3'(j) < carry_count) begin
        flush_word[j*TOWER_BITS +: TOWER_BITS] = carry[j];
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      carry_count <= '0;
      emit_valid <= 1'b0;
      emit_header <= 1'b0;
      emit_trailer <= 1'b0;
    end else if (advance) begin
      emit_valid <= 1'b0;
      emit_header <= 1'b0;
      emit_trailer <= 1'b0;
      if (keep_valid) begin
        case (keep_kind)
          ITEM_HEADER: begin
            emit_valid <= 1'b1;
            emit_header <= 1'b1;
          end
          ITEM_PLAIN,
          ITEM_JET,
          ITEM_MAP_LOW,
          ITEM_MAP_HIGH: begin
            emit_valid <= 1'b1;
          end
          ITEM_PACK: begin
            if (packed_total >= 4'(TOWERS_PER_READOUT_WORD)) begin
              emit_valid <= 1'b1;
              carry_count <= 3'(packed_total - 4'(TOWERS_PER_READOUT_WORD));
            end else begin
              carry_count <= packed_total[2:0];
            end
          end
          ITEM_FLUSH: begin
            emit_valid <= carry_count != '0;
            carry_count <= '0;
          end
          ITEM_TRAILER: begin
            emit_valid <= 1'b1;
            emit_trailer <= 1'b1;
          end
          default: begin
            emit_valid <= 1'b0;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && keep_valid) begin
      case (keep_kind)
        ITEM_HEADER: emit_data <= keep_data | {8'h00, slice_id, 36'd0, suppress, 11'd0};
        ITEM_MAP_LOW: emit_data <= presence[SRAM_DATA_BITS-1:0];
        ITEM_MAP_HIGH: emit_data <= READOUT_BITS'(presence[CORE_TOWERS-1:SRAM_DATA_BITS]);
        ITEM_PACK: emit_data <= {{(READOUT_BITS-CHUNK_BITS){1'b0}}, packed_word};
        ITEM_FLUSH: emit_data <= {{(READOUT_BITS-CHUNK_BITS){1'b0}}, flush_word};
        default: emit_data <= keep_data;
      endcase
      if (keep_kind == ITEM_PACK) begin
        for (int j = 0; j < CARRY_TOWERS; j++) begin
          carry[j] <= (packed_total >= 4'(TOWERS_PER_READOUT_WORD)) ? packed_towers[j+TOWERS_PER_READOUT_WORD]
                                                                    : packed_towers[j];
        end
      end
    end
  end

  // push with crc and word count; the trailer takes both
  assign push = advance && emit_valid;
  assign push_data = emit_trailer ? {8'h5A, 8'h00, word_count + 16'd1, ~crc} : emit_data;

  jfr_crc32 u_crc (
    .crc_in  (crc),
    .data    (emit_data),
    .crc_out (crc_next)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      crc <= 32'hFFFF_FFFF;
      word_count <= '0;
      fragment_active <= 1'b0;
    end else begin
      // The crc starts again after each trailer, so no seed select sits in
      // front of the xor tree
      if (push && emit_trailer) begin
        crc <= 32'hFFFF_FFFF;
      end else if (push) begin
        crc <= crc_next;
        word_count <= emit_header ? 16'd1 : word_count + 16'd1;
      end
      if (start) begin
        fragment_active <= 1'b1;
      end else if (push && emit_trailer) begin
        fragment_active <= 1'b0;
      end
    end
  end

  // skid buffer
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      output_head <= '0;
      output_tail <= '0;
      output_count <= '0;
    end else begin
      if (push) begin
        output_tail <= output_tail + 1'b1;
      end
      if (output_pop) begin
        output_head <= output_head + 1'b1;
      end
      if (push && !output_pop) begin
        output_count <= output_count + 1'b1;
      end else if (output_pop && !push) begin
        output_count <= output_count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      output_entries[output_tail] <= {emit_trailer, push_data};
    end
  end

  // output register; readout_ready is its hold enable
  assign output_load = readout_ready || !readout_valid;
  assign output_pop = output_load && output_count != '0;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      readout_valid <= 1'b0;
      readout_last <= 1'b0;
      readout_data <= '0;
    end else begin
      if (output_load) begin
        readout_valid <= output_count != '0;
      end
      if (output_pop) begin
        {readout_last, readout_data} <= output_entries[output_head];
      end
    end
  end

  // trailer transfer, seen one cycle later from registered state
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
      last_shown_q <= 1'b0;
    end else begin
      ready_q <= readout_ready;
      last_shown_q <= readout_valid && readout_last;
    end
  end

  assign fragment_sent = ready_q && last_shown_q;

endmodule
