module jfr_registers
  import jfr_pkg::*;
(
  // clocks and resets
  input  logic                       axi_clk,
  input  logic                       axi_reset_n,
  input  logic                       axi_sync_reset_n,
  input  logic                       core_clk,
  input  logic                       core_reset_n,
  input  logic                       test_enable,

  // axi4-lite slave
  input  logic                       s_axi_awvalid,
  output logic                       s_axi_awready,
  input  logic [AXI_ADDR_BITS-1:0]   s_axi_awaddr,
  input  logic                       s_axi_wvalid,
  output logic                       s_axi_wready,
  input  logic [AXI_DATA_BITS-1:0]   s_axi_wdata,
  input  logic [AXI_DATA_BITS/8-1:0] s_axi_wstrb,
  output logic                       s_axi_bvalid,
  input  logic                       s_axi_bready,
  output logic [1:0]                 s_axi_bresp,
  input  logic                       s_axi_arvalid,
  output logic                       s_axi_arready,
  input  logic [AXI_ADDR_BITS-1:0]   s_axi_araddr,
  output logic                       s_axi_rvalid,
  input  logic                       s_axi_rready,
  output logic [AXI_DATA_BITS-1:0]   s_axi_rdata,
  output logic [1:0]                 s_axi_rresp,

  // slot timing
  input  logic [1:0]                 slot_phase,
  input  logic                       slots_running,

  // status
  input  logic [15:0]                status_dropped_bcs,
  input  logic [3:0]                 status_occupancy,
  input  logic [31:0]                status_dropped_accepts,
  input  logic [EVENT_BITS-1:0]      status_event_count,

  // configuration for the core
  output logic [SUM_BITS-1:0]        cfg_seed_threshold,
  output logic [LATENCY_BITS-1:0]    cfg_latency,
  output logic                       cfg_suppress,
  output logic [ETA_ROWS*TOWER_BITS-1:0] cfg_row_thresholds,
  output logic [7:0]                 cfg_slice_id
);

  localparam logic [SUM_BITS-1:0] SEED_THRESHOLD_RESET = 14'h0020;
  localparam logic [LATENCY_BITS-1:0] LATENCY_RESET = 7'd40;

  logic                       write_enable;
  logic [AXI_ADDR_BITS-3:0]   write_address;
  logic [AXI_DATA_BITS-1:0]   write_data;
  logic [AXI_DATA_BITS/8-1:0] write_strobe;
  logic                       write_error;
  logic [AXI_ADDR_BITS-3:0]   read_address;
  logic [AXI_DATA_BITS-1:0]   read_data;
  logic                       read_error;

  logic                       config_suppress;
  logic [SUM_BITS-1:0]        config_seed_threshold;
  logic [LATENCY_BITS-1:0]    config_latency;
  logic [7:0]                 config_slice_id;
  logic [ETA_ROWS*TOWER_BITS-1:0] config_row_thresholds;

  jfr_axi_slave u_axi_slave (
    .clk           (axi_clk),
    .reset_n       (axi_reset_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_strobe  (write_strobe),
    .write_error   (write_error),
    .read_address  (read_address),
    .read_data     (read_data),
    .read_error    (read_error)
  );

  jfr_register_file #(
    .SEED_THRESHOLD_RESET (SEED_THRESHOLD_RESET),
    .LATENCY_RESET        (LATENCY_RESET)
  ) u_register_file (
    .clk                    (axi_clk),
    .sync_reset_n           (axi_sync_reset_n),
    .write_enable           (write_enable),
    .write_address          (write_address),
    .write_data             (write_data),
    .write_strobe           (write_strobe),
    .write_error            (write_error),
    .read_address           (read_address),
    .read_data              (read_data),
    .read_error             (read_error),
    .status_dropped_bcs     (status_dropped_bcs),
    .status_occupancy       (status_occupancy),
    .status_dropped_accepts (status_dropped_accepts),
    .status_event_count     (status_event_count),
    .config_suppress        (config_suppress),
    .config_seed_threshold  (config_seed_threshold),
    .config_latency         (config_latency),
    .config_slice_id        (config_slice_id),
    .config_row_thresholds  (config_row_thresholds)
  );

  jfr_config_shadow #(
    .SEED_THRESHOLD_RESET (SEED_THRESHOLD_RESET),
    .LATENCY_RESET        (LATENCY_RESET)
  ) u_config_shadow (
    .clk                   (core_clk),
    .reset_n               (core_reset_n),
    .test_enable           (test_enable),
    .slot_phase            (slot_phase),
    .slots_running         (slots_running),
    .config_suppress       (config_suppress),
    .config_seed_threshold (config_seed_threshold),
    .config_latency        (config_latency),
    .config_slice_id       (config_slice_id),
    .config_row_thresholds (config_row_thresholds),
    .cfg_suppress          (cfg_suppress),
    .cfg_seed_threshold    (cfg_seed_threshold),
    .cfg_latency           (cfg_latency),
    .cfg_slice_id          (cfg_slice_id),
    .cfg_row_thresholds    (cfg_row_thresholds)
  );

endmodule
