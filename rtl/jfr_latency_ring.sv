module jfr_latency_ring
  import jfr_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset_n,
  input  logic                               test_enable,

  // closing slot
  input  logic                               slot_tick,
  input  logic                               slot_received,
  input  logic [RING_SLOT_BITS-1:0]          slot_pointer,
  input  logic [FRAME_TOWERS*TOWER_BITS-1:0] frame_towers,

  // received lookup for an accept
  input  logic [RING_SLOT_BITS-1:0]          named_pointer,
  output logic [2:0]                         named_received,

  // copy reads
  input  logic                               read_request,
  input  logic [RING_SLOT_BITS-1:0]          read_pointer,
  input  logic                               read_half,
  input  logic [2:0]                         read_slot,
  input  logic [2:0]                         read_chunk,

  // towers towards the derandomizer, two words a cycle
  output logic                               drain_valid,
  output logic [2:0]                         drain_step,
  output logic                               drain_last,
  output logic [2:0]                         drain_slot,
  output logic [2:0]                         drain_chunk,
  output logic [2*SRAM_DATA_BITS-1:0]        drain_data
);

  // Word 0 of a slot holds core towers 0 to 63 and word 1 the rest, so
  // with fewer than 8 rows the upper part of word 1 is written as zero.
  localparam int WORD_TOWERS = SRAM_DATA_BITS;
  localparam int WORD_BITS = WORD_TOWERS * TOWER_BITS;
  localparam int HIGH_TOWERS = CORE_TOWERS - WORD_TOWERS;
  localparam int HIGH_BITS = HIGH_TOWERS * TOWER_BITS;
  localparam int DRAIN_BITS = 2 * SRAM_DATA_BITS;
  localparam int LOW_STEPS = WORD_BITS / DRAIN_BITS;
  localparam int HIGH_STEPS = (HIGH_BITS + DRAIN_BITS - 1) / DRAIN_BITS;

  logic [WORD_BITS-1:0]        frame_low;
  logic [HIGH_BITS-1:0]        frame_high;
  logic                        unused_halo;

  logic                        tick_d1;
  logic                        tick_d2;
  logic [RING_SLOT_BITS-1:0]   write_pointer;
  logic                        hold_clk;
  logic [HIGH_BITS-1:0]        hold_data;
  logic [WORD_BITS-1:0]        hold_word;
  logic                        write_data_clk;
  logic [WORD_BITS-1:0]        write_data;

  logic                        sram_write;
  logic                        sram_read;
  logic [SRAM_ADDR_BITS-1:0]   sram_address;
  logic [WORD_BITS-1:0]        sram_read_data;

  logic [RING_SLOTS-1:0]       received;

  logic                        read_d1;
  logic                        read_d2;
  logic                        request_received;
  logic [2:0]                  request_slot;
  logic [2:0]                  request_chunk;
  logic                        capture_clk;
  logic [WORD_BITS-1:0]        capture;
  logic                        drain_received;
  logic [WORD_BITS-1:0]        capture_by_tower;

  // core towers of the frame, one bit plane per sram
  always_comb begin
    for (int k = 0; k < WORD_TOWERS; k++) begin
      for (int b = 0; b < TOWER_BITS; b++) begin
        frame_low[b*WORD_TOWERS+k] =
          frame_towers[TOWER_BITS*(FRAME_COLS*(k/PHI_COLS+1)+k%PHI_COLS+1)+b];
      end
    end
    for (int k = 0; k < HIGH_TOWERS; k++) begin
      for (int b = 0; b < TOWER_BITS; b++) begin
        frame_high[b*HIGH_TOWERS+k] =
          frame_towers[TOWER_BITS*(FRAME_COLS*((WORD_TOWERS+k)/PHI_COLS+1)+k%PHI_COLS+1)+b];
      end
    end
  end

  always_comb begin
    unused_halo = 1'b0;
    for (int i = 0; i < FRAME_TOWERS; i++) begin
      if (i / FRAME_COLS == 0 || i / FRAME_COLS == FRAME_ROWS - 1 ||
          i % FRAME_COLS == 0 || i % FRAME_COLS == FRAME_COLS - 1) begin
        unused_halo = unused_halo ^ (^frame_towers[i*TOWER_BITS +: TOWER_BITS]);
      end
    end
  end

  // write sequence
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      tick_d1 <= 1'b0;
      tick_d2 <= 1'b0;
      write_pointer <= '0;
    end else begin
      tick_d1 <= slot_tick;
      tick_d2 <= tick_d1;
      if (slot_tick) begin
        write_pointer <= slot_pointer;
      end
    end
  end

  // upper rows wait two cycles
  jfr_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (slot_tick),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= frame_high;
  end

  for (genvar b = 0; b < RING_SRAMS; b++) begin : g_hold_word
    if (HIGH_TOWERS < WORD_TOWERS) begin : g_pad
      assign hold_word[b*WORD_TOWERS +: WORD_TOWERS] =
        {{(WORD_TOWERS-HIGH_TOWERS){1'b0}}, hold_data[b*HIGH_TOWERS +: HIGH_TOWERS]};
    end else begin : g_full
      assign hold_word[b*WORD_TOWERS +: WORD_TOWERS] = hold_data[b*HIGH_TOWERS +: HIGH_TOWERS];
    end
  end

  // write data beside the sram rows
  jfr_clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (slot_tick || tick_d2),
    .test_enable (test_enable),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data <= slot_tick ? frame_low : hold_word;
  end

  // sram control
  // Writes fall one and three cycles after slot_tick and reads in the
  // cycles between, so no sram is read on two consecutive cycles.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sram_write <= 1'b0;
      sram_read <= 1'b0;
      sram_address <= '0;
    end else begin
      sram_write <= slot_tick || tick_d2;
      sram_read <= read_request;
      if (slot_tick) begin
        sram_address <= {slot_pointer, 1'b0};
      end else if (tick_d2) begin
        sram_address <= {write_pointer, 1'b1};
      end else if (read_request) begin
        sram_address <= {read_pointer, read_half};
      end
    end
  end

  for (genvar b = 0; b < RING_SRAMS; b++) begin : g_sram
    jfr_sram_256x64 u_sram (
      .clk        (clk),
      .enable     (sram_write || sram_read),
      .write      (sram_write),
      .read       (sram_read),
      .address    (sram_address),
      .write_data (write_data[b*SRAM_DATA_BITS +: SRAM_DATA_BITS]),
      .write_mask ({SRAM_DATA_BITS{1'b1}}),
      .read_data  (sram_read_data[b*SRAM_DATA_BITS +: SRAM_DATA_BITS])
    );
  end

  // received bits
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      received <= '0;
    end else if (slot_tick) begin
      received[slot_pointer] <= slot_received;
    end
  end

  assign named_received[0] = received[named_pointer - 1'b1];
  assign named_received[1] = received[named_pointer];
  assign named_received[2] = received[named_pointer + 1'b1];

  // read pipeline
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_d1 <= 1'b0;
      read_d2 <= 1'b0;
      request_received <= 1'b0;
      request_slot <= '0;
      request_chunk <= '0;
    end else begin
      read_d1 <= sram_read;
      read_d2 <= read_d1;
      if (read_request) begin
        request_received <= received[read_pointer];
        request_slot <= read_slot;
        request_chunk <= read_chunk;
      end
    end
  end

  // Read data are captured two cycles after the read: the macro's
  // clock-to-output does not fit one period at the slow corner.
  jfr_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_d2),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture <= sram_read_data;
  end

  // drain, two words a step; word 1 needs fewer steps below 8 rows
  assign drain_last = drain_step == (drain_chunk[0] ? 3'(HIGH_STEPS - 1) : 3'(LOW_STEPS - 1));

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      drain_valid <= 1'b0;
      drain_step <= '0;
      drain_slot <= '0;
      drain_chunk <= '0;
      drain_received <= 1'b0;
    end else if (read_d2) begin
      drain_valid <= 1'b1;
      drain_step <= '0;
      drain_slot <= request_slot;
      drain_chunk <= request_chunk;
      drain_received <= request_received;
    end else if (drain_valid) begin
      drain_valid <= !drain_last;
      drain_step <= drain_step + 1'b1;
    end
  end

  always_comb begin
    for (int k = 0; k < WORD_TOWERS; k++) begin
      for (int b = 0; b < TOWER_BITS; b++) begin
        capture_by_tower[k*TOWER_BITS+b] = capture[b*WORD_TOWERS+k];
      end
    end
  end

  always_comb begin
    drain_data = '0;
    for (int step = 0; step < LOW_STEPS; step++) begin
      if (drain_step == 3'(step) && drain_received) begin
        drain_data = capture_by_tower[step*DRAIN_BITS +: DRAIN_BITS];
      end
    end
  end

  // two-cycle read path
  property capture_two_cycles_after_read;
    @(posedge clk)
      read_d2 |-> $past(sram_read, 2) && !$past(sram_read, 1);
  endproperty

  property no_back_to_back_read;
    @(posedge clk)
      sram_read |=> !sram_read;
  endproperty

  property read_apart_from_write;
    @(posedge clk)
      sram_read |-> !sram_write;
  endproperty

  assert_capture_timing: assert property (capture_two_cycles_after_read);
  assert_read_spacing: assert property (no_back_to_back_read);
  assert_read_write_apart: assert property (read_apart_from_write);

endmodule
