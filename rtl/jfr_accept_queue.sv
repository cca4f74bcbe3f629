module jfr_accept_queue
  import jfr_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      sync_reset_n,

  // port cycle
  input  logic                      l1_accept,
  input  logic [1:0]                slot_phase,
  input  logic                      slots_running,
  input  logic [RING_SLOT_BITS-1:0] current_pointer,
  input  logic [LATENCY_BITS-1:0]   cfg_latency,
  input  logic                      slot_tick,

  // named slot lookups
  output logic [RING_SLOT_BITS-1:0] named_pointer,
  input  logic [2:0]                named_received,
  output logic                      history_load,
  input  logic                      history_valid,
  input  logic [BC_ID_BITS-1:0]     history_bc_id,

  // event record into the derandomizer
  output logic                      record_write,
  output logic [2:0]                record_slot,
  output logic [READOUT_BITS-1:0]   record_info,

  // ring reads of the copy
  output logic                      read_request,
  output logic [RING_SLOT_BITS-1:0] read_pointer,
  output logic                      read_half,
  output logic [2:0]                read_slot,
  output logic [2:0]                read_chunk,
  input  logic                      drain_valid,
  input  logic                      drain_last,
  input  logic [2:0]                drain_chunk,

  // fragment builder
  output logic                      copy_busy,
  output logic                      build_available,
  output logic [2:0]                build_slot,
  input  logic                      build_take,
  input  logic                      fragment_sent,

  // status, read by the axi clock
  output logic [3:0]                occupancy,
  output logic [31:0]               dropped_accepts,
  output logic [EVENT_BITS-1:0]     event_count
);

  localparam int SLOT_BITS = $clog2(DERAND_SLOTS);
  localparam int POINTER_BITS = SLOT_BITS + 1;
  localparam int BUSY_BITS = 7;
  localparam int LATE_LIMIT = RING_SLOTS - COPY_SLOTS + 1;
  localparam int COPY_CHUNKS = 6;
  localparam int CHUNK_CYCLES = 6;

  logic                      accept_q;
  logic                      running_q;
  logic [1:0]                phase_q;
  logic [LATENCY_BITS-1:0]   latency_q;

  logic                      slot_advance;
  logic [2:0]                since_previous;
  logic [2:0]                since_effective;
  logic [BUSY_BITS-1:0]      busy;
  logic [BUSY_BITS-1:0]      busy_effective;
  logic [BUSY_BITS-1:0]      copy_delay;
  logic [LATENCY_BITS:0]     copy_reach;
  logic                      spacing_drop;
  logic                      full_drop;
  logic                      range_drop;
  logic                      late_drop;
  logic                      store;
  logic                      drop;

  logic [POINTER_BITS-1:0]   allocate_pointer;
  logic [POINTER_BITS-1:0]   free_pointer;
  logic [POINTER_BITS-1:0]   copy_pointer;
  logic [POINTER_BITS-1:0]   copied_pointer;
  logic [POINTER_BITS-1:0]   build_pointer;
  logic [POINTER_BITS-1:0]   occupied;
  logic [RING_SLOT_BITS-1:0] job_pointer [DERAND_SLOTS];

  logic [7:0]                drops_since_store;
  logic                      store_q;
  logic                      drop_q;
  logic                      sent_q;
  logic [EVENT_BITS-1:0]     record_event;
  logic [7:0]                record_drops;
  logic [2:0]                record_received;

  logic                      tick_d1;
  logic                      copy_active;
  logic [2:0]                copy_cycle;
  logic [2:0]                copy_chunk;
  logic [2:0]                copy_slot;
  logic [RING_SLOT_BITS-1:0] copy_first_pointer;
  logic                      copy_start;
  logic                      copy_done;

  // accept input register and the port cycle beside it
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      accept_q <= 1'b0;
      running_q <= 1'b0;
      phase_q <= '0;
      latency_q <= '0;
      named_pointer <= '0;
    end else begin
      accept_q <= l1_accept;
      running_q <= slots_running;
      phase_q <= slot_phase;
      latency_q <= cfg_latency;
      named_pointer <= current_pointer - cfg_latency;
    end
  end

  // slot distances as seen in the accept's port cycle
  assign slot_advance = running_q && phase_q == 2'd0;
  assign since_effective = (slot_advance && since_previous != 3'(ACCEPT_SPACING)) ? since_previous + 1'b1 : since_previous;
  assign busy_effective = (slot_advance && busy != '0) ? busy - 1'b1 : busy;
  assign copy_delay = (busy_effective > BUSY_BITS'(1)) ? busy_effective : BUSY_BITS'(1);
  assign copy_reach = {1'b0, latency_q} + copy_delay[LATENCY_BITS-1:0];

  // drop rules, in the specification's order
  assign occupied = allocate_pointer - free_pointer;
  assign spacing_drop = since_effective < 3'(ACCEPT_SPACING);
  // a trailer sent in the accept's port cycle has already freed its slot
  assign full_drop = occupied - POINTER_BITS'(fragment_sent) == POINTER_BITS'(DERAND_SLOTS);
  assign range_drop = latency_q < LATENCY_BITS'(LATENCY_MIN) || latency_q > LATENCY_BITS'(HISTORY_DEPTH);
  assign late_drop = copy_reach > (LATENCY_BITS+1)'(LATE_LIMIT);
  assign store = accept_q && running_q && !spacing_drop && !full_drop && !range_drop && !late_drop;
  assign drop = accept_q && !store;
  assign history_load = store;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      since_previous <= 3'(ACCEPT_SPACING);
      busy <= '0;
      drops_since_store <= '0;
    end else begin
      if (accept_q && running_q) begin
        since_previous <= '0;
      end else begin
        since_previous <= since_effective;
      end
      if (store) begin
        busy <= copy_delay + BUSY_BITS'(COPY_SLOTS);
      end else begin
        busy <= busy_effective;
      end
      if (store) begin
        drops_since_store <= '0;
      end else if (drop && drops_since_store != 8'hFF) begin
        drops_since_store <= drops_since_store + 1'b1;
      end
    end
  end

  // event record, written from the next cycle on
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      record_event <= '0;
      record_drops <= '0;
      record_received <= '0;
    end else if (store) begin
      record_event <= event_count;
      record_drops <= drops_since_store;
      record_received <= named_received;
    end
  end

  assign record_write = store;
  assign record_slot = allocate_pointer[SLOT_BITS-1:0];
  assign record_info = {8'hA5, 8'h00, record_event, history_bc_id, 1'b0, 1'b0,
                        record_drops != 8'h00, !(history_valid && &record_received), record_drops};

  // derandomizer slots, used and freed in accept order
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      allocate_pointer <= '0;
      free_pointer <= '0;
      build_pointer <= '0;
      copied_pointer <= '0;
      for (int i = 0; i < DERAND_SLOTS; i++) begin
        job_pointer[i] <= '0;
      end
    end else begin
      if (store) begin
        allocate_pointer <= allocate_pointer + 1'b1;
        job_pointer[allocate_pointer[SLOT_BITS-1:0]] <= named_pointer;
      end
      if (fragment_sent) begin
        free_pointer <= free_pointer + 1'b1;
      end
      if (build_take) begin
        build_pointer <= build_pointer + 1'b1;
      end
      if (copy_done) begin
        copied_pointer <= copied_pointer + 1'b1;
      end
    end
  end

  assign build_available = build_pointer != copied_pointer;
  assign build_slot = build_pointer[SLOT_BITS-1:0];

  // copy engine
  // A copy is decided in the cycle after slot_tick and then owns the ring
  // reads for nine slots. Its six reads are six cycles apart and fall on the
  // ring's read cycles.
  assign copy_start = tick_d1 && !copy_active && copy_pointer != allocate_pointer;
  assign copy_done = drain_valid && drain_last && drain_chunk == 3'(COPY_CHUNKS - 1);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      tick_d1 <= 1'b0;
      copy_active <= 1'b0;
      copy_cycle <= '0;
      copy_chunk <= '0;
      copy_slot <= '0;
      copy_first_pointer <= '0;
      copy_pointer <= '0;
    end else begin
      tick_d1 <= slot_tick;
      if (copy_start) begin
        copy_active <= 1'b1;
        copy_cycle <= '0;
        copy_chunk <= '0;
        copy_slot <= copy_pointer[SLOT_BITS-1:0];
        copy_first_pointer <= job_pointer[copy_pointer[SLOT_BITS-1:0]] - 1'b1;
        copy_pointer <= copy_pointer + 1'b1;
      end else if (copy_active) begin
        if (copy_cycle == 3'(CHUNK_CYCLES - 1)) begin
          copy_cycle <= '0;
          copy_chunk <= copy_chunk + 1'b1;
        end else begin
          copy_cycle <= copy_cycle + 1'b1;
        end
        if (copy_chunk == 3'(COPY_CHUNKS - 1) && copy_cycle == 3'(CHUNK_CYCLES - 2)) begin
          copy_active <= 1'b0;
        end
      end
    end
  end

  assign copy_busy = copy_active || drain_valid;
  assign read_request = copy_active && copy_cycle == 3'd1;
  assign read_pointer = copy_first_pointer + RING_SLOT_BITS'(copy_chunk[2:1]);
  assign read_half = copy_chunk[0];
  assign read_slot = copy_slot;
  assign read_chunk = copy_chunk;

  // status counters, one cycle behind the decision
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      store_q <= 1'b0;
      drop_q <= 1'b0;
      sent_q <= 1'b0;
    end else begin
      store_q <= store;
      drop_q <= drop;
      sent_q <= fragment_sent;
    end
  end

  always_ff @(posedge clk) begin
    if (!sync_reset_n) begin
      occupancy <= '0;
      dropped_accepts <= '0;
      event_count <= '0;
    end else begin
      if (store_q && !sent_q) begin
        occupancy <= occupancy + 1'b1;
      end else if (sent_q && !store_q) begin
        occupancy <= occupancy - 1'b1;
      end
      if (drop_q) begin
        dropped_accepts <= dropped_accepts + 1'b1;
      end
      if (accept_q) begin
        event_count <= event_count + 1'b1;
      end
    end
  end

endmodule
