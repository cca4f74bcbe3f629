module jfr_window_sum
  import jfr_pkg::*;
(
  input  logic                                                 clk,
  input  logic                                                 reset_n,
  input  logic                                                 test_enable,

  input  logic                                                 load,
  input  logic                                                 frame_valid,
  input  logic [FRAME_TOWERS*TOWER_BITS-1:0]                   frame,

  output logic                                                 sums_valid,
  output logic [ETA_ROWS-1:0][PHI_COLS-1:0][SUM_BITS-1:0]      core_sums,
  output logic [1:0][FRAME_COLS-1:0][SUM_BITS-2:0]             halo_row_sums,
  output logic [1:0][ETA_ROWS-1:0][SUM_BITS-2:0]               halo_column_sums
);

  localparam int PARTIAL_BITS = SUM_BITS - 1;
  localparam int ROW_BITS = TOWER_BITS + 2;
  localparam int PAIR_BITS = TOWER_BITS + 1;

  logic [FRAME_ROWS-1:0][FRAME_COLS-1:0][TOWER_BITS-1:0] towers;
  logic [FRAME_ROWS-1:0][PHI_COLS-1:0][ROW_BITS-1:0]     row_sums;
  logic [FRAME_ROWS-1:0][1:0][PAIR_BITS-1:0]             edge_pairs;
  logic                                                  gated_clk;

  assign towers = frame;

  // horizontal sums
  for (genvar row = 0; row < FRAME_ROWS; row++) begin : g_row
    for (genvar col = 0; col < PHI_COLS; col++) begin : g_col
      assign row_sums[row][col] = ROW_BITS'(towers[row][col]) + ROW_BITS'(towers[row][col+1]) + ROW_BITS'(towers[row][col+2]);
    end

    // two columns at each phi edge
    assign edge_pairs[row][0] = PAIR_BITS'(towers[row][0]) + PAIR_BITS'(towers[row][1]);
    assign edge_pairs[row][1] = PAIR_BITS'(towers[row][FRAME_COLS-2]) + PAIR_BITS'(towers[row][FRAME_COLS-1]);
  end

  // vertical sums, loaded in the cycle after the last word
  jfr_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      sums_valid <= 1'b0;
    end else begin
      sums_valid <= frame_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int eta = 0; eta < ETA_ROWS; eta++) begin
      for (int phi = 0; phi < PHI_COLS; phi++) begin
        core_sums[eta][phi] <= SUM_BITS'(row_sums[eta][phi]) + SUM_BITS'(row_sums[eta+1][phi]) + SUM_BITS'(row_sums[eta+2][phi]);
      end
    end

    // partial sums of the halo rows, corners from the edge pairs
    for (int side = 0; side < 2; side++) begin
      halo_row_sums[side][0] <= PARTIAL_BITS'(edge_pairs[side*(FRAME_ROWS-2)][0]) + PARTIAL_BITS'(edge_pairs[side*(FRAME_ROWS-2)+1][0]);
      halo_row_sums[side][FRAME_COLS-1] <= PARTIAL_BITS'(edge_pairs[side*(FRAME_ROWS-2)][1]) + PARTIAL_BITS'(edge_pairs[side*(FRAME_ROWS-2)+1][1]);
      for (int phi = 0; phi < PHI_COLS; phi++) begin
        halo_row_sums[side][phi+1] <= PARTIAL_BITS'(row_sums[side*(FRAME_ROWS-2)][phi]) + PARTIAL_BITS'(row_sums[side*(FRAME_ROWS-2)+1][phi]);
      end
    end

    // partial sums of the halo columns
    for (int side = 0; side < 2; side++) begin
      for (int eta = 0; eta < ETA_ROWS; eta++) begin
        halo_column_sums[side][eta] <= PARTIAL_BITS'(edge_pairs[eta][side]) + PARTIAL_BITS'(edge_pairs[eta+1][side]) + PARTIAL_BITS'(edge_pairs[eta+2][side]);
      end
    end
  end

endmodule
