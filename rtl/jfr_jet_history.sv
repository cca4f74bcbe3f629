module jfr_jet_history
  import jfr_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      test_enable,

  // slot timing
  input  logic [1:0]                slot_phase,
  input  logic                      slots_running,
  input  logic                      slot_tick,
  input  logic                      slot_received,
  input  logic [RING_SLOT_BITS-1:0] slot_pointer,
  input  logic [BC_ID_BITS-1:0]     slot_bc_id,

  // jet lists
  input  logic                      jet_list_valid,
  input  logic [JET_LIST_BITS-1:0]  jet_list,
  input  logic [RING_SLOT_BITS-1:0] jet_list_pointer,

  // named entry, read in the cycle after the accept's port cycle
  input  logic [LATENCY_BITS-1:0]   cfg_latency,
  input  logic                      load,
  output logic [JET_LIST_BITS-1:0]  named_jets,
  output logic [BC_ID_BITS-1:0]     named_bc_id,
  output logic                      named_valid
);

  localparam int INDEX_BITS = $clog2(HISTORY_DEPTH);
  localparam int PENDING = 3;

  logic [INDEX_BITS-1:0]     current_index;
  logic [INDEX_BITS-1:0]     closing_index;
  logic [INDEX_BITS-1:0]     named_index;
  logic signed [INDEX_BITS+1:0] named_difference;

  logic [PENDING-1:0]        pending_valid;
  logic [RING_SLOT_BITS-1:0] pending_pointer [PENDING];
  logic [BC_ID_BITS-1:0]     pending_bc_id [PENDING];
  logic [INDEX_BITS-1:0]     pending_index [PENDING];

  logic                      missing_valid;
  logic [INDEX_BITS-1:0]     missing_index;
  logic [BC_ID_BITS-1:0]     missing_bc_id;

  logic                      match_found;
  logic [BC_ID_BITS-1:0]     match_bc_id;
  logic [INDEX_BITS-1:0]     match_index;

  logic                      jet_write;
  logic                      missing_write;
  logic [INDEX_BITS-1:0]     write_index;
  logic [BC_ID_BITS-1:0]     write_bc_id;

  logic [HISTORY_DEPTH-1:0]  entry_valid;
  logic [BC_ID_BITS-1:0]     entry_bc_id [HISTORY_DEPTH];
  logic [JET_LIST_BITS-1:0]  entry_jets [HISTORY_DEPTH];

  logic                      named_clk;
  logic [JET_LIST_BITS-1:0]  named_entry_jets;

  // entry index of the current port slot, modulo the depth
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      current_index <= '0;
      closing_index <= '0;
    end else if (slots_running && slot_phase == 2'd3) begin
      closing_index <= current_index;
      current_index <= (current_index == INDEX_BITS'(HISTORY_DEPTH - 1)) ? '0 : current_index + 1'b1;
    end
  end

  // named entry, registered beside the accept input register
  assign named_difference = $signed({2'b00, current_index}) - $signed({2'b00, cfg_latency});

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      named_index <= '0;
    end else if (named_difference < 0) begin
      named_index <= INDEX_BITS'(named_difference + HISTORY_DEPTH);
    end else begin
      named_index <= INDEX_BITS'(named_difference);
    end
  end

  // received slots wait for their jet list
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pending_valid <= '0;
      for (int i = 0; i < PENDING; i++) begin
        pending_pointer[i] <= '0;
        pending_bc_id[i] <= '0;
        pending_index[i] <= '0;
      end
    end else if (slot_tick && slot_received) begin
      pending_valid <= {pending_valid[PENDING-2:0], 1'b1};
      pending_pointer[0] <= slot_pointer;
      pending_bc_id[0] <= slot_bc_id;
      pending_index[0] <= closing_index;
      for (int i = 1; i < PENDING; i++) begin
        pending_pointer[i] <= pending_pointer[i-1];
        pending_bc_id[i] <= pending_bc_id[i-1];
        pending_index[i] <= pending_index[i-1];
      end
    end
  end

  always_comb begin
    match_found = 1'b0;
    match_bc_id = pending_bc_id[0];
    match_index = pending_index[0];
    for (int i = PENDING - 1; i >= 0; i--) begin
      if (pending_valid[i] && pending_pointer[i] == jet_list_pointer) begin
        match_found = 1'b1;
        match_bc_id = pending_bc_id[i];
        match_index = pending_index[i];
      end
    end
  end

  // An unreceived slot gets no jet list. Its entry is marked invalid in the
  // next cycle without a jet list write, because both share the write bus.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      missing_valid <= 1'b0;
      missing_index <= '0;
      missing_bc_id <= '0;
    end else if (slot_tick && !slot_received) begin
      missing_valid <= 1'b1;
      missing_index <= closing_index;
      missing_bc_id <= slot_bc_id;
    end else if (missing_write) begin
      missing_valid <= 1'b0;
    end
  end

  // entry write bus
  assign jet_write = jet_list_valid && match_found;
  assign missing_write = missing_valid && !jet_write;
  assign write_index = jet_write ? match_index : missing_index;
  assign write_bc_id = jet_write ? match_bc_id : missing_bc_id;

  for (genvar i = 0; i < HISTORY_DEPTH; i++) begin : g_entry
    logic                     entry_clk;
    logic                     valid;
    logic [BC_ID_BITS-1:0]    bc_id;
    logic [JET_LIST_BITS-1:0] jets;

    jfr_clock_gate u_gate (
      .clk         (clk),
      .enable      ((jet_write || missing_write) && write_index == INDEX_BITS'(i)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge reset_n) begin
      if (!reset_n) begin
        valid <= 1'b0;
        bc_id <= '0;
      end else begin
        valid <= jet_write;
        bc_id <= write_bc_id;
      end
    end

    // jets of an invalid entry are masked on read
    always_ff @(posedge entry_clk) begin
      jets <= jet_list;
    end

    assign entry_valid[i] = valid;
    assign entry_bc_id[i] = bc_id;
    assign entry_jets[i] = jets;
  end

  // named entry register
  // An invalid entry's jets are masked behind the register, so that the
  // valid select does not fan out to 160 bits at the end of the read.
  jfr_clock_gate u_named_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (named_clk)
  );

  always_ff @(posedge named_clk or negedge reset_n) begin
    if (!reset_n) begin
      named_valid <= 1'b0;
      named_bc_id <= '0;
      named_entry_jets <= '0;
    end else begin
      named_valid <= entry_valid[named_index];
      named_bc_id <= entry_bc_id[named_index];
      named_entry_jets <= entry_jets[named_index];
    end
  end

  assign named_jets = named_valid ? named_entry_jets : '0;

endmodule
