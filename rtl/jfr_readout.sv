module jfr_readout
  import jfr_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset_n,
  input  logic                               sync_reset_n,
  input  logic                               test_enable,

  // ports
  input  logic                               l1_accept,
  input  logic                               readout_ready,
  output logic                               readout_valid,
  output logic                               readout_last,
  output logic [READOUT_BITS-1:0]            readout_data,

  // slot timing and data from the trigger
  input  logic [1:0]                         slot_phase,
  input  logic                               slots_running,
  input  logic [RING_SLOT_BITS-1:0]          current_pointer,
  input  logic [BC_ID_BITS-1:0]              current_bc_id,
  input  logic                               slot_tick,
  input  logic                               slot_received,
  input  logic [RING_SLOT_BITS-1:0]          slot_pointer,
  input  logic [BC_ID_BITS-1:0]              slot_bc_id,
  input  logic [FRAME_TOWERS*TOWER_BITS-1:0] frame_towers,
  input  logic                               jet_list_valid,
  input  logic [JET_LIST_BITS-1:0]           jet_list,
  input  logic [RING_SLOT_BITS-1:0]          jet_list_pointer,

  // configuration
  input  logic [LATENCY_BITS-1:0]            cfg_latency,
  input  logic                               cfg_suppress,
  input  logic [ETA_ROWS*TOWER_BITS-1:0]     cfg_row_thresholds,
  input  logic [7:0]                         cfg_slice_id,

  // status
  output logic [3:0]                         occupancy,
  output logic [31:0]                        dropped_accepts,
  output logic [EVENT_BITS-1:0]              event_count
);

  logic [RING_SLOT_BITS-1:0]   named_pointer;
  logic [2:0]                  named_received;
  logic                        history_load;
  logic [JET_LIST_BITS-1:0]    named_jets;
  logic [BC_ID_BITS-1:0]       named_bc_id;
  logic                        named_valid;

  logic                        record_write;
  logic [2:0]                  record_slot;
  logic [READOUT_BITS-1:0]     record_info;

  logic                        ring_read_request;
  logic [RING_SLOT_BITS-1:0]   ring_read_pointer;
  logic                        ring_read_half;
  logic [2:0]                  ring_read_slot;
  logic [2:0]                  ring_read_chunk;
  logic                        drain_valid;
  logic [2:0]                  drain_step;
  logic                        drain_last;
  logic [2:0]                  drain_slot;
  logic [2:0]                  drain_chunk;
  logic [2*SRAM_DATA_BITS-1:0] drain_data;

  logic                        copy_busy;
  logic                        build_available;
  logic [2:0]                  build_slot;
  logic                        build_take;
  logic                        fragment_sent;

  logic                        derand_read_request;
  logic [2:0]                  derand_read_slot;
  logic [5:0]                  derand_read_word;
  logic                        derand_read_grant;
  logic                        derand_read_valid;
  logic [SRAM_DATA_BITS-1:0]   derand_read_data;

  logic                        unused_current_bc_id;

  assign unused_current_bc_id = ^current_bc_id;

  // accepts, copies and derandomizer slots
  jfr_accept_queue u_accept_queue (
    .clk             (clk),
    .reset_n         (reset_n),
    .sync_reset_n    (sync_reset_n),
    .l1_accept       (l1_accept),
    .slot_phase      (slot_phase),
    .slots_running   (slots_running),
    .current_pointer (current_pointer),
    .cfg_latency     (cfg_latency),
    .slot_tick       (slot_tick),
    .named_pointer   (named_pointer),
    .named_received  (named_received),
    .history_load    (history_load),
    .history_valid   (named_valid),
    .history_bc_id   (named_bc_id),
    .record_write    (record_write),
    .record_slot     (record_slot),
    .record_info     (record_info),
    .read_request    (ring_read_request),
    .read_pointer    (ring_read_pointer),
    .read_half       (ring_read_half),
    .read_slot       (ring_read_slot),
    .read_chunk      (ring_read_chunk),
    .drain_valid     (drain_valid),
    .drain_last      (drain_last),
    .drain_chunk     (drain_chunk),
    .copy_busy       (copy_busy),
    .build_available (build_available),
    .build_slot      (build_slot),
    .build_take      (build_take),
    .fragment_sent   (fragment_sent),
    .occupancy       (occupancy),
    .dropped_accepts (dropped_accepts),
    .event_count     (event_count)
  );

  // jet lists of the last slots
  jfr_jet_history u_jet_history (
    .clk              (clk),
    .reset_n          (reset_n),
    .test_enable      (test_enable),
    .slot_phase       (slot_phase),
    .slots_running    (slots_running),
    .slot_tick        (slot_tick),
    .slot_received    (slot_received),
    .slot_pointer     (slot_pointer),
    .slot_bc_id       (slot_bc_id),
    .jet_list_valid   (jet_list_valid),
    .jet_list         (jet_list),
    .jet_list_pointer (jet_list_pointer),
    .cfg_latency      (cfg_latency),
    .load             (history_load),
    .named_jets       (named_jets),
    .named_bc_id      (named_bc_id),
    .named_valid      (named_valid)
  );

  // towers of the last 128 slots
  jfr_latency_ring u_latency_ring (
    .clk            (clk),
    .reset_n        (reset_n),
    .test_enable    (test_enable),
    .slot_tick      (slot_tick),
    .slot_received  (slot_received),
    .slot_pointer   (slot_pointer),
    .frame_towers   (frame_towers),
    .named_pointer  (named_pointer),
    .named_received (named_received),
    .read_request   (ring_read_request),
    .read_pointer   (ring_read_pointer),
    .read_half      (ring_read_half),
    .read_slot      (ring_read_slot),
    .read_chunk     (ring_read_chunk),
    .drain_valid    (drain_valid),
    .drain_step     (drain_step),
    .drain_last     (drain_last),
    .drain_slot     (drain_slot),
    .drain_chunk    (drain_chunk),
    .drain_data     (drain_data)
  );

  // eight accepted events
  jfr_derandomizer u_derandomizer (
    .clk           (clk),
    .reset_n       (reset_n),
    .drain_valid   (drain_valid),
    .drain_step    (drain_step),
    .drain_slot    (drain_slot),
    .drain_chunk   (drain_chunk),
    .drain_data    (drain_data),
    .record_write  (record_write),
    .record_slot   (record_slot),
    .record_jets   (named_jets),
    .record_info   (record_info),
    .copy_busy     (copy_busy),
    .read_request  (derand_read_request),
    .read_slot     (derand_read_slot),
    .read_word     (derand_read_word),
    .read_grant    (derand_read_grant),
    .read_valid    (derand_read_valid),
    .read_data     (derand_read_data)
  );

  // fragments
  jfr_fragment_builder u_fragment_builder (
    .clk                (clk),
    .reset_n            (reset_n),
    .build_available    (build_available),
    .build_slot         (build_slot),
    .build_take         (build_take),
    .cfg_suppress       (cfg_suppress),
    .cfg_row_thresholds (cfg_row_thresholds),
    .cfg_slice_id       (cfg_slice_id),
    .read_request       (derand_read_request),
    .read_slot          (derand_read_slot),
    .read_word          (derand_read_word),
    .read_grant         (derand_read_grant),
    .read_valid         (derand_read_valid),
    .read_data          (derand_read_data),
    .readout_valid      (readout_valid),
    .readout_last       (readout_last),
    .readout_data       (readout_data),
    .readout_ready      (readout_ready),
    .fragment_sent      (fragment_sent)
  );

endmodule
