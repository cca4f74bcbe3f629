module jfr_jet_output
  import jfr_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset_n,
  input  logic                              test_enable,

  input  logic [1:0]                        slot_phase,
  input  logic [RING_SLOT_BITS-1:0]         current_pointer,
  input  logic                              jets_valid,
  input  logic [JETS-1:0][JET_BITS-1:0]     jets,

  output logic                              jet_valid,
  output logic                              jet_first,
  output logic [2*JET_BITS-1:0]             jet_data,

  output logic                              jet_list_valid,
  output logic [JET_LIST_BITS-1:0]          jet_list,
  output logic [RING_SLOT_BITS-1:0]         jet_list_pointer
);

  // The list of slot n reaches the readout in phase 1 of slot n+3.
  localparam int LIST_SLOT_LAG = 3;

  logic [1:0] word;
  logic       gated_clk;

  // jet list to the readout
  assign jet_list_valid = jets_valid && (slot_phase == 2'd1);
  assign jet_list = jets;
  assign jet_list_pointer = current_pointer - RING_SLOT_BITS'(LIST_SLOT_LAG);

  // The sorted list is held from phase 1 to phase 0, so word w is taken in
  // phase w+1 and leaves one cycle later.
  assign word = slot_phase - 2'd1;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      jet_valid <= 1'b0;
      jet_first <= 1'b0;
    end else begin
      jet_valid <= jets_valid;
      jet_first <= jet_list_valid;
    end
  end

  // output registers
  jfr_clock_gate u_gate (
    .clk         (clk),
    .enable      (jets_valid),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      jet_data <= '0;
    end else begin
      jet_data <= {jets[2*word+1], jets[2*word]};
    end
  end

endmodule
