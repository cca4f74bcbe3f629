module jfr_tower_input
  import jfr_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset_n,
  input  logic                                test_enable,

  input  logic                                tower_valid,
  input  logic                                tower_first,
  input  logic [TOWER_BUS_BITS-1:0]           tower_data,

  input  logic [WORDS_PER_BC-2:0]             word_load,

  output logic                                word_valid,
  output logic                                word_first,
  output logic [FRAME_TOWERS*TOWER_BITS-1:0]  frame
);

  localparam int WORD_BITS = TOWER_BUS_BITS;
  localparam int LAST_WORD_BITS = FRAME_TOWERS * TOWER_BITS - (WORDS_PER_BC - 1) * WORD_BITS;

  logic [TOWER_BUS_BITS-1:0]              data_q;
  logic [WORDS_PER_BC-2:0][WORD_BITS-1:0] buffer_q;

  // input registers
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
      word_first <= 1'b0;
    end else begin
      word_valid <= tower_valid;
      word_first <= tower_first;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= tower_data;
  end

  // frame buffer for words 0 to 2
  for (genvar word = 0; word < WORDS_PER_BC - 1; word++) begin : g_buffer
    logic                 gated_clk;
    logic [WORD_BITS-1:0] word_q;

    jfr_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_load[word]),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word_q <= data_q;
    end

    assign buffer_q[word] = word_q;
  end

  // word 3 is still in the input register, and towers past the frame are unused
  assign frame = {data_q[LAST_WORD_BITS-1:0], buffer_q};

endmodule
