module jfr_trigger
  import jfr_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset_n,
  input  logic                               sync_reset_n,
  input  logic                               test_enable,

  // tower bus
  input  logic                               tower_valid,
  input  logic                               tower_first,
  input  logic [TOWER_BUS_BITS-1:0]          tower_data,
  input  logic                               bc_reset,

  // configuration
  input  logic [SUM_BITS-1:0]                cfg_seed_threshold,

  // jets
  output logic                               jet_valid,
  output logic                               jet_first,
  output logic [2*JET_BITS-1:0]              jet_data,

  // slot timing
  output logic [1:0]                         slot_phase,
  output logic                               slots_running,
  output logic [RING_SLOT_BITS-1:0]          current_pointer,
  output logic [BC_ID_BITS-1:0]              current_bc_id,

  // slot to the readout
  output logic                               slot_tick,
  output logic                               slot_received,
  output logic [RING_SLOT_BITS-1:0]          slot_pointer,
  output logic [BC_ID_BITS-1:0]              slot_bc_id,
  output logic [FRAME_TOWERS*TOWER_BITS-1:0] frame_towers,

  // jet list to the readout
  output logic                               jet_list_valid,
  output logic [JET_LIST_BITS-1:0]           jet_list,
  output logic [RING_SLOT_BITS-1:0]          jet_list_pointer,

  // status
  output logic [15:0]                        dropped_bcs
);

  logic                                            word_valid;
  logic                                            word_first;
  logic [3:0]                                      phase_active;

  logic                                            sums_valid;
  logic [ETA_ROWS-1:0][PHI_COLS-1:0][SUM_BITS-1:0] core_sums;
  logic [1:0][FRAME_COLS-1:0][SUM_BITS-2:0]        halo_row_sums;
  logic [1:0][ETA_ROWS-1:0][SUM_BITS-2:0]          halo_column_sums;

  logic                                            candidates_valid;
  logic [CANDIDATES-1:0][JET_BITS-1:0]             candidates;

  logic                                            jets_valid;
  logic [JETS-1:0][JET_BITS-1:0]                   jets;

  jfr_tower_input u_tower_input (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .tower_valid (tower_valid),
    .tower_first (tower_first),
    .tower_data  (tower_data),
    .word_load   (phase_active[3:1]),
    .word_valid  (word_valid),
    .word_first  (word_first),
    .frame       (frame_towers)
  );

  jfr_bc_timing u_bc_timing (
    .clk             (clk),
    .reset_n         (reset_n),
    .sync_reset_n    (sync_reset_n),
    .test_enable     (test_enable),
    .word_valid      (word_valid),
    .word_first      (word_first),
    .bc_reset        (bc_reset),
    .slot_phase      (slot_phase),
    .slots_running   (slots_running),
    .phase_active    (phase_active),
    .current_pointer (current_pointer),
    .current_bc_id   (current_bc_id),
    .slot_tick       (slot_tick),
    .slot_received   (slot_received),
    .slot_pointer    (slot_pointer),
    .slot_bc_id      (slot_bc_id),
    .dropped_bcs     (dropped_bcs)
  );

  jfr_window_sum u_window_sum (
    .clk              (clk),
    .reset_n          (reset_n),
    .test_enable      (test_enable),
    .load             (slot_tick),
    .frame_valid      (slot_received),
    .frame            (frame_towers),
    .sums_valid       (sums_valid),
    .core_sums        (core_sums),
    .halo_row_sums    (halo_row_sums),
    .halo_column_sums (halo_column_sums)
  );

  jfr_local_max u_local_max (
    .clk                (clk),
    .reset_n            (reset_n),
    .test_enable        (test_enable),
    .load               (phase_active[1]),
    .cfg_seed_threshold (cfg_seed_threshold),
    .sums_valid         (sums_valid),
    .core_sums          (core_sums),
    .halo_row_sums      (halo_row_sums),
    .halo_column_sums   (halo_column_sums),
    .candidates_valid   (candidates_valid),
    .candidates         (candidates)
  );

  jfr_sort_top8 u_sort (
    .clk              (clk),
    .reset_n          (reset_n),
    .test_enable      (test_enable),
    .phase_active     (phase_active),
    .candidates_valid (candidates_valid),
    .candidates       (candidates),
    .jets_valid       (jets_valid),
    .jets             (jets)
  );

  jfr_jet_output u_jet_output (
    .clk              (clk),
    .reset_n          (reset_n),
    .test_enable      (test_enable),
    .slot_phase       (slot_phase),
    .current_pointer  (current_pointer),
    .jets_valid       (jets_valid),
    .jets             (jets),
    .jet_valid        (jet_valid),
    .jet_first        (jet_first),
    .jet_data         (jet_data),
    .jet_list_valid   (jet_list_valid),
    .jet_list         (jet_list),
    .jet_list_pointer (jet_list_pointer)
  );

endmodule
