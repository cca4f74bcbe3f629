module jfr_local_max
  import jfr_pkg::*;
(
  input  logic                                             clk,
  input  logic                                             reset_n,
  input  logic                                             test_enable,

  input  logic                                             load,
  input  logic [SUM_BITS-1:0]                              cfg_seed_threshold,
  input  logic                                             sums_valid,
  input  logic [ETA_ROWS-1:0][PHI_COLS-1:0][SUM_BITS-1:0]  core_sums,
  input  logic [1:0][FRAME_COLS-1:0][SUM_BITS-2:0]         halo_row_sums,
  input  logic [1:0][ETA_ROWS-1:0][SUM_BITS-2:0]           halo_column_sums,

  output logic                                             candidates_valid,
  output logic [CANDIDATES-1:0][JET_BITS-1:0]              candidates
);

  localparam int BLOCK_COLS = PHI_COLS / 2;

  // sums in frame order, partial sums on the halo
  logic [FRAME_ROWS-1:0][FRAME_COLS-1:0][SUM_BITS-1:0] window;

  // strict compares of each core sum against its east and upper neighbours
  logic [ETA_ROWS-1:0][PHI_COLS-1:0] beats_east;
  logic [ETA_ROWS-1:0][PHI_COLS-1:0] beats_north_west;
  logic [ETA_ROWS-1:0][PHI_COLS-1:0] beats_north;
  logic [ETA_ROWS-1:0][PHI_COLS-1:0] beats_north_east;

  logic [ETA_ROWS-1:0][PHI_COLS-1:0]                seed;
  logic [ETA_ROWS-1:0][PHI_COLS-1:0][JET_BITS-1:0]  jet;
  logic [CANDIDATES-1:0][JET_BITS-1:0]              selected;
  logic                                             gated_clk;

  // extended sum array
  for (genvar col = 0; col < FRAME_COLS; col++) begin : g_halo_rows
    assign window[0][col] = SUM_BITS'(halo_row_sums[0][col]);
    assign window[FRAME_ROWS-1][col] = SUM_BITS'(halo_row_sums[1][col]);
  end

  for (genvar eta = 0; eta < ETA_ROWS; eta++) begin : g_window_rows
    assign window[eta+1][0] = SUM_BITS'(halo_column_sums[0][eta]);
    assign window[eta+1][FRAME_COLS-1] = SUM_BITS'(halo_column_sums[1][eta]);
    for (genvar phi = 0; phi < PHI_COLS; phi++) begin : g_core
      assign window[eta+1][phi+1] = core_sums[eta][phi];
    end
  end

  // seed test
  // Each pair of core neighbours shares one strict compare, and the other
  // side takes its complement as the non-strict result.
  for (genvar eta = 0; eta < ETA_ROWS; eta++) begin : g_eta
    for (genvar phi = 0; phi < PHI_COLS; phi++) begin : g_phi
      logic [SUM_BITS-1:0] sum;
      logic                above_threshold;
      logic                beats_west;
      logic                beats_south_west;
      logic                beats_south;
      logic                beats_south_east;

      assign sum = core_sums[eta][phi];
      assign above_threshold = sum >= cfg_seed_threshold;

      assign beats_east[eta][phi] = sum > window[eta+1][phi+2];
      assign beats_north_west[eta][phi] = sum > window[eta+2][phi];
      assign beats_north[eta][phi] = sum > window[eta+2][phi+1];
      assign beats_north_east[eta][phi] = sum > window[eta+2][phi+2];

      if (phi > 0) begin : g_west_core
        assign beats_west = !beats_east[eta][phi-1];
      end else begin : g_west_halo
        assign beats_west = sum >= window[eta+1][phi];
      end

      if (eta > 0) begin : g_south_core
        assign beats_south = !beats_north[eta-1][phi];
      end else begin : g_south_halo
        assign beats_south = sum >= window[eta][phi+1];
      end

      if (eta > 0 && phi > 0) begin : g_south_west_core
        assign beats_south_west = !beats_north_east[eta-1][phi-1];
      end else begin : g_south_west_halo
        assign beats_south_west = sum >= window[eta][phi];
      end

      if (eta > 0 && phi < PHI_COLS - 1) begin : g_south_east_core
        assign beats_south_east = !beats_north_west[eta-1][phi+1];
      end else begin : g_south_east_halo
        assign beats_south_east = sum >= window[eta][phi+2];
      end

      assign seed[eta][phi] = above_threshold && beats_east[eta][phi] && beats_north_west[eta][phi] && beats_north[eta][phi] && beats_north_east[eta][phi] && beats_west && beats_south_west && beats_south && beats_south_east;

      // saturated energy and position
      assign jet[eta][phi][JET_BITS-1:POSITION_BITS] = sum[SUM_BITS-1] ? '1 : sum[ENERGY_BITS-1:0];
      assign jet[eta][phi][POSITION_BITS-1:0] = POSITION_BITS'(eta * PHI_COLS + phi);
    end
  end

  // one candidate per 2x2 block, since two seeds are never neighbours
  for (genvar block = 0; block < CANDIDATES; block++) begin : g_block
    localparam int ETA = 2 * (block / BLOCK_COLS);
    localparam int PHI = 2 * (block % BLOCK_COLS);

    logic [JET_BITS-1:0] lower_pair;

    assign lower_pair = ({JET_BITS{seed[ETA][PHI]}} & jet[ETA][PHI]) | ({JET_BITS{seed[ETA][PHI+1]}} & jet[ETA][PHI+1]);

    // an odd row count leaves the last block row one row high
    if (ETA + 1 < ETA_ROWS) begin : g_square
      assign selected[block] = lower_pair | ({JET_BITS{seed[ETA+1][PHI]}} & jet[ETA+1][PHI]) | ({JET_BITS{seed[ETA+1][PHI+1]}} & jet[ETA+1][PHI+1]);
    end else begin : g_single_row
      assign selected[block] = lower_pair;
    end
  end

  // candidate register
  jfr_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      candidates_valid <= 1'b0;
    end else begin
      candidates_valid <= sums_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    candidates <= selected;
  end

endmodule
