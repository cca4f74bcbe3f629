module jfr_config_shadow
  import jfr_pkg::*;
#(
  parameter logic [SUM_BITS-1:0]     SEED_THRESHOLD_RESET,
  parameter logic [LATENCY_BITS-1:0] LATENCY_RESET
)
(
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic                           test_enable,

  // slot timing
  input  logic [1:0]                     slot_phase,
  input  logic                           slots_running,

  // configuration registers on the axi clock
  input  logic                           config_suppress,
  input  logic [SUM_BITS-1:0]            config_seed_threshold,
  input  logic [LATENCY_BITS-1:0]        config_latency,
  input  logic [7:0]                     config_slice_id,
  input  logic [ETA_ROWS*TOWER_BITS-1:0] config_row_thresholds,

  // shadow copies for the core
  output logic                           cfg_suppress,
  output logic [SUM_BITS-1:0]            cfg_seed_threshold,
  output logic [LATENCY_BITS-1:0]        cfg_latency,
  output logic [7:0]                     cfg_slice_id,
  output logic [ETA_ROWS*TOWER_BITS-1:0] cfg_row_thresholds
);

  logic load;
  logic shadow_clk;

  // The copies change only between phase 3 and phase 0, so every stage that samples them once a
  // slot sees one value for the whole slot.
  assign load = !slots_running || (slot_phase == 2'd3);

  jfr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge reset_n) begin
    if (!reset_n) begin
      cfg_suppress <= 1'b0;
      cfg_seed_threshold <= SEED_THRESHOLD_RESET;
      cfg_latency <= LATENCY_RESET;
      cfg_slice_id <= 8'd0;
      cfg_row_thresholds <= '0;
    end else begin
      cfg_suppress <= config_suppress;
      cfg_seed_threshold <= config_seed_threshold;
      cfg_latency <= config_latency;
      cfg_slice_id <= config_slice_id;
      cfg_row_thresholds <= config_row_thresholds;
    end
  end

endmodule
