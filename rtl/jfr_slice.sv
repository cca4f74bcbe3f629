module jfr_slice
  import jfr_pkg::*;
(
  // clocks and resets
  input  logic                     core_clk,
  input  logic                     axi_clk,
  input  logic                     core_reset_n,
  input  logic                     axi_reset_n,

  // tower bus
  input  logic                     tower_valid,
  input  logic                     tower_first,
  input  logic [TOWER_BUS_BITS-1:0] tower_data,

  // jets
  output logic                     jet_valid,
  output logic                     jet_first,
  output logic [2*JET_BITS-1:0]    jet_data,

  // readout
  output logic                     readout_valid,
  output logic                     readout_last,
  output logic [READOUT_BITS-1:0]  readout_data,
  input  logic                     readout_ready,

  // trigger control
  input  logic                     l1_accept,
  input  logic                     bc_reset,

  // axi4-lite slave
  input  logic                     s_axi_awvalid,
  output logic                     s_axi_awready,
  input  logic [AXI_ADDR_BITS-1:0] s_axi_awaddr,
  input  logic                     s_axi_wvalid,
  output logic                     s_axi_wready,
  input  logic [AXI_DATA_BITS-1:0] s_axi_wdata,
  input  logic [AXI_DATA_BITS/8-1:0] s_axi_wstrb,
  output logic                     s_axi_bvalid,
  input  logic                     s_axi_bready,
  output logic [1:0]               s_axi_bresp,
  input  logic                     s_axi_arvalid,
  output logic                     s_axi_arready,
  input  logic [AXI_ADDR_BITS-1:0] s_axi_araddr,
  output logic                     s_axi_rvalid,
  input  logic                     s_axi_rready,
  output logic [AXI_DATA_BITS-1:0] s_axi_rdata,
  output logic [1:0]               s_axi_rresp,

  // test
  input  logic                     scan_enable,
  input  logic                     test_mode,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  logic core_rst_n;
  logic core_sync_rst_n;
  logic axi_rst_n;
  logic axi_sync_rst_n;

  logic [1:0]                      slot_phase;
  logic                            slots_running;
  logic [RING_SLOT_BITS-1:0]       current_pointer;
  logic [BC_ID_BITS-1:0]           current_bc_id;
  logic                            slot_tick;
  logic                            slot_received;
  logic [RING_SLOT_BITS-1:0]       slot_pointer;
  logic [BC_ID_BITS-1:0]           slot_bc_id;
  logic [FRAME_TOWERS*TOWER_BITS-1:0] frame_towers;
  logic                            jet_list_valid;
  logic [JET_LIST_BITS-1:0]        jet_list;
  logic [RING_SLOT_BITS-1:0]       jet_list_pointer;

  logic [SUM_BITS-1:0]             cfg_seed_threshold;
  logic [LATENCY_BITS-1:0]         cfg_latency;
  logic                            cfg_suppress;
  logic [ETA_ROWS*TOWER_BITS-1:0]  cfg_row_thresholds;
  logic [7:0]                      cfg_slice_id;

  logic [15:0]                     status_dropped_bcs;
  logic [3:0]                      status_occupancy;
  logic [31:0]                     status_dropped_accepts;
  logic [EVENT_BITS-1:0]           status_event_count;

  // resets
  jfr_reset_sync u_core_reset (
    .clk           (core_clk),
    .reset_n       (core_reset_n),
    .test_mode     (test_mode),
    .local_reset_n (core_rst_n),
    .sync_reset_n  (core_sync_rst_n)
  );

  jfr_reset_sync u_axi_reset (
    .clk           (axi_clk),
    .reset_n       (axi_reset_n),
    .test_mode     (test_mode),
    .local_reset_n (axi_rst_n),
    .sync_reset_n  (axi_sync_rst_n)
  );

  // trigger path
  jfr_trigger u_trigger (
    .clk                (core_clk),
    .reset_n            (core_rst_n),
    .sync_reset_n       (core_sync_rst_n),
    .test_enable        (scan_enable),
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
    .dropped_bcs        (status_dropped_bcs)
  );

  // readout path
  jfr_readout u_readout (
    .clk                (core_clk),
    .reset_n            (core_rst_n),
    .sync_reset_n       (core_sync_rst_n),
    .test_enable        (scan_enable),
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
    .occupancy          (status_occupancy),
    .dropped_accepts    (status_dropped_accepts),
    .event_count        (status_event_count)
  );

  // registers
  jfr_registers u_registers (
    .axi_clk                (axi_clk),
    .axi_reset_n            (axi_rst_n),
    .axi_sync_reset_n       (axi_sync_rst_n),
    .core_clk               (core_clk),
    .core_reset_n           (core_rst_n),
    .test_enable            (scan_enable),
    .s_axi_awvalid          (s_axi_awvalid),
    .s_axi_awready          (s_axi_awready),
    .s_axi_awaddr           (s_axi_awaddr),
    .s_axi_wvalid           (s_axi_wvalid),
    .s_axi_wready           (s_axi_wready),
    .s_axi_wdata            (s_axi_wdata),
    .s_axi_wstrb            (s_axi_wstrb),
    .s_axi_bvalid           (s_axi_bvalid),
    .s_axi_bready           (s_axi_bready),
    .s_axi_bresp            (s_axi_bresp),
    .s_axi_arvalid          (s_axi_arvalid),
    .s_axi_arready          (s_axi_arready),
    .s_axi_araddr           (s_axi_araddr),
    .s_axi_rvalid           (s_axi_rvalid),
    .s_axi_rready           (s_axi_rready),
    .s_axi_rdata            (s_axi_rdata),
    .s_axi_rresp            (s_axi_rresp),
    .slot_phase             (slot_phase),
    .slots_running          (slots_running),
    .status_dropped_bcs     (status_dropped_bcs),
    .status_occupancy       (status_occupancy),
    .status_dropped_accepts (status_dropped_accepts),
    .status_event_count     (status_event_count),
    .cfg_seed_threshold     (cfg_seed_threshold),
    .cfg_latency            (cfg_latency),
    .cfg_suppress           (cfg_suppress),
    .cfg_row_thresholds     (cfg_row_thresholds),
    .cfg_slice_id           (cfg_slice_id)
  );

  // chains are stitched in the layout
  assign scan_out = '0;

endmodule
