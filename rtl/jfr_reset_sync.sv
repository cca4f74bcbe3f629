module jfr_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic local_reset_n,
  output logic sync_reset_n
);

  logic [1:0] release_stages;
  logic [1:0] sync_stages;

  // asserts at once, releases on the second edge
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      release_stages <= 2'b00;
    end else begin
      release_stages <= {release_stages[0], 1'b1};
    end
  end

  // registers that the other clock reads take this one through their d input,
  // so that a reset edge never reaches them between clock edges
  always_ff @(posedge clk) begin
    sync_stages <= {sync_stages[0], reset_n};
  end

  // scan controls the resets directly
  assign local_reset_n = test_mode ? reset_n : release_stages[1];
  assign sync_reset_n = test_mode ? reset_n : sync_stages[1];

endmodule
