module jfr_sort_top8
  import jfr_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset_n,
  input  logic                                 test_enable,

  input  logic [3:0]                           phase_active,
  input  logic                                 candidates_valid,
  input  logic [CANDIDATES-1:0][JET_BITS-1:0]  candidates,

  output logic                                 jets_valid,
  output logic [JETS-1:0][JET_BITS-1:0]        jets
);

  localparam int STAGES = 7;
  localparam int GROUP = JETS;
  localparam int INPUTS = 4 * GROUP;
  localparam int FILLED = (CANDIDATES + GROUP - 1) / GROUP * GROUP;

  typedef logic [INPUTS-1:0][JET_BITS-1:0] list_t;

  // higher energy first, then the lower position
  function automatic logic ranks_above(logic [JET_BITS-1:0] a, logic [JET_BITS-1:0] b);
    return {a[JET_BITS-1:POSITION_BITS], ~a[POSITION_BITS-1:0]} > {b[JET_BITS-1:POSITION_BITS], ~b[POSITION_BITS-1:0]};
  endfunction

  // one bitonic level over the first count entries
  // A pair is descending where its lower index has the block bit clear, else
  // ascending. An equal pair may swap, because equal keys are equal jets.
  function automatic list_t exchange(list_t list, int count, int distance, int block);
    list_t result;
    result = list;
    for (int low = 0; low < count; low++) begin
      if ((low & distance) == 0) begin
        if (ranks_above(list[low+distance], list[low]) == ((low & block) == 0)) begin
          result[low] = list[low+distance];
          result[low+distance] = list[low];
        end
      end
    end
    return result;
  endfunction

  // one level of an odd-even merge sort in every group of 8
  // The pairs of the level are those whose lower index within the group has
  // its bit set in lows. Groups alternate between descending and ascending.
  function automatic list_t sort_level(list_t list, int lows, int distance);
    list_t result;
    result = list;
    for (int low = 0; low < INPUTS; low++) begin
      if (((lows >> (low % GROUP)) & 1) == 1) begin
        if (ranks_above(list[low+distance], list[low]) == ((low / GROUP) % 2 == 0)) begin
          result[low] = list[low+distance];
          result[low+distance] = list[low];
        end
      end
    end
    return result;
  endfunction

  // Each pair of groups holds one descending and one ascending list, so the
  // higher of entries i and i+8 leaves the top 8 of both as a bitonic list.
  // The lower halves cannot reach the top 8 and are not built.
  function automatic list_t merge(list_t list, int count);
    list_t result;
    result = '0;
    for (int group = 0; group < count / (2 * GROUP); group++) begin
      for (int index = 0; index < GROUP; index++) begin
        if (ranks_above(list[2*GROUP*group+GROUP+index], list[2*GROUP*group+index])) begin
          result[GROUP*group+index] = list[2*GROUP*group+GROUP+index];
        end else begin
          result[GROUP*group+index] = list[2*GROUP*group+index];
        end
      end
    end
    return result;
  endfunction

  list_t [STAGES:0]  stage_value;
  list_t [STAGES:1]  stage_next;
  logic  [STAGES:0]  stage_valid;

  // Fewer than 32 candidates are padded with empty ones, which rank below
  // every jet, so the network stays the same and their logic folds away.
  // Groups of padding alone stay constant up to the first merge and get no
  // stage registers, since synthesis keeps constant registers.
  assign stage_value[0] = list_t'(candidates);
  assign stage_valid[0] = candidates_valid;

  // sort groups of 8, alternating in direction, with 19 compare-exchanges each
  assign stage_next[1] = sort_level(sort_level(stage_value[0], 'b01010101, 1), 'b00110011, 2);
  assign stage_next[2] = sort_level(sort_level(stage_value[1], 'b00100010, 1), 'b00001111, 4);
  assign stage_next[3] = sort_level(sort_level(stage_value[2], 'b00001100, 2), 'b00101010, 1);

  // top 8 of each pair of groups, the two lists again opposite
  assign stage_next[4] = exchange(merge(stage_value[3], INPUTS), INPUTS / 2, 4, 8);
  assign stage_next[5] = exchange(exchange(stage_value[4], INPUTS / 2, 2, 8), INPUTS / 2, 1, 8);

  // top 8 of both, descending
  assign stage_next[6] = exchange(merge(stage_value[5], INPUTS / 2), JETS, 4, 2 * JETS);
  assign stage_next[7] = exchange(exchange(stage_value[6], JETS, 2, 2 * JETS), JETS, 1, 2 * JETS);

  // stage registers, loaded in the cycles T+3 to T+9
  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
    localparam int COUNT = (stage <= 3) ? FILLED : (stage <= 5) ? INPUTS / 2 : JETS;

    logic                             gated_clk;
    logic                             valid_q;
    logic [COUNT-1:0][JET_BITS-1:0]   value_q;

    jfr_clock_gate u_gate (
      .clk         (clk),
      .enable      (phase_active[(stage + 1) % 4]),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge reset_n) begin
      if (!reset_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= stage_valid[stage-1];
      end
    end

    always_ff @(posedge gated_clk) begin
      value_q <= stage_next[stage][COUNT-1:0];
    end

    assign stage_valid[stage] = valid_q;
    assign stage_value[stage] = list_t'(value_q);
  end

  assign jets_valid = stage_valid[STAGES];
  assign jets = stage_value[STAGES][JETS-1:0];

endmodule
