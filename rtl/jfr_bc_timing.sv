module jfr_bc_timing
  import jfr_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      sync_reset_n,
  input  logic                      test_enable,

  input  logic                      word_valid,
  input  logic                      word_first,
  input  logic                      bc_reset,

  output logic [1:0]                slot_phase,
  output logic                      slots_running,
  output logic [3:0]                phase_active,
  output logic [RING_SLOT_BITS-1:0] current_pointer,
  output logic [BC_ID_BITS-1:0]     current_bc_id,

  output logic                      slot_tick,
  output logic                      slot_received,
  output logic [RING_SLOT_BITS-1:0] slot_pointer,
  output logic [BC_ID_BITS-1:0]     slot_bc_id,

  output logic [15:0]               dropped_bcs
);

  logic                      bc_reset_q;
  logic                      running_q;
  logic [1:0]                phase_q;
  logic [RING_SLOT_BITS-1:0] pointer_q;
  logic [BC_ID_BITS-1:0]     bc_id_q;
  logic                      bc_reset_pending_q;
  logic                      words_good_q;
  logic                      words_seen_q;

  logic                      start;
  logic                      slot_start;
  logic                      slot_end;
  logic [1:0]                word_phase;
  logic                      word_good;
  logic                      slot_seen;
  logic                      slot_gated_clk;

  // bc reset input register
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bc_reset_q <= 1'b0;
    end else begin
      bc_reset_q <= bc_reset;
    end
  end

  // current port cycle
  // The tower input register shows the first word one cycle late, so the
  // cycle after the starting word is already reported as running in phase 1.
  assign start = !running_q && word_valid && word_first;
  assign slots_running = running_q || start;
  assign slot_phase = {phase_q[1], phase_q[0] || start};
  assign slot_start = running_q && (phase_q == 2'd0);
  assign slot_end = running_q && (phase_q == 2'd3);
  assign current_pointer = pointer_q;

  // A pulse seen in phase 0 came from the port in phase 3, so it still zeroes
  // the slot that starts in this cycle.
  assign current_bc_id = (slot_start && bc_reset_q) ? '0 : bc_id_q;

  always_comb begin
    for (int phase = 0; phase < 4; phase++) begin
      phase_active[phase] = slots_running && (slot_phase == phase[1:0]);
    end
  end

  // phase, pointer and identifier
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      running_q <= 1'b0;
      phase_q <= 2'd0;
      pointer_q <= '0;
      bc_id_q <= '0;
      bc_reset_pending_q <= 1'b0;
    end else if (slots_running) begin
      running_q <= 1'b1;
      phase_q <= slot_phase + 2'd1;
      if (slot_end) begin
        pointer_q <= pointer_q + 1'b1;
        bc_id_q <= (bc_reset_pending_q || bc_reset_q) ? '0 : current_bc_id + 1'b1;
        bc_reset_pending_q <= 1'b0;
      end else begin
        bc_id_q <= current_bc_id;
        bc_reset_pending_q <= bc_reset_pending_q || (bc_reset_q && !slot_start);
      end
    end
  end

  // received tracking
  // The input register holds the word of the previous port cycle.
  assign word_phase = slot_phase - 2'd1;
  assign word_good = word_valid && (word_first == (word_phase == 2'd0));

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      words_good_q <= 1'b0;
      words_seen_q <= 1'b0;
    end else if (slots_running) begin
      if (word_phase == 2'd0) begin
        words_good_q <= word_good;
        words_seen_q <= word_valid;
      end else begin
        words_good_q <= words_good_q && word_good;
        words_seen_q <= words_seen_q || word_valid;
      end
    end
  end

  assign slot_tick = slot_start;
  assign slot_received = slot_start && words_good_q && word_good;
  assign slot_seen = words_seen_q || word_valid;

  // slot closing in this cycle
  jfr_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot_end),
    .test_enable (test_enable),
    .gated_clk   (slot_gated_clk)
  );

  always_ff @(posedge slot_gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      slot_pointer <= '0;
      slot_bc_id <= '0;
    end else begin
      slot_pointer <= current_pointer;
      slot_bc_id <= current_bc_id;
    end
  end

  // dropped bc counter, read by the axi clock
  always_ff @(posedge clk) begin
    if (!sync_reset_n) begin
      dropped_bcs <= '0;
    end else if (slot_tick && slot_seen && !slot_received) begin
      dropped_bcs <= dropped_bcs + 1'b1;
    end
  end

endmodule
