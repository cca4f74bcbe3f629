module jfr_derandomizer
  import jfr_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset_n,

  // copy from the ring
  input  logic                               drain_valid,
  input  logic [2:0]                         drain_step,
  input  logic [2:0]                         drain_slot,
  input  logic [2:0]                         drain_chunk,
  input  logic [2*SRAM_DATA_BITS-1:0]        drain_data,

  // event record
  input  logic                               record_write,
  input  logic [2:0]                         record_slot,
  input  logic [JET_LIST_BITS-1:0]           record_jets,
  input  logic [SRAM_DATA_BITS-1:0]          record_info,

  // fragment builder reads, held off while a copy runs
  input  logic                               copy_busy,
  input  logic                               read_request,
  input  logic [2:0]                         read_slot,
  input  logic [5:0]                         read_word,
  output logic                               read_grant,
  output logic                               read_valid,
  output logic [SRAM_DATA_BITS-1:0]          read_data
);

  localparam int CHUNK_ROWS = 5;
  localparam int JET_ROW = 30;
  localparam int RANK_BITS = 3 * JET_BITS;

  logic                          record_active;
  logic                          record_step;
  logic [2:0]                    record_target;
  logic [SRAM_DATA_BITS-1:0]     record_even;
  logic [SRAM_DATA_BITS-1:0]     record_odd;

  logic [4:0]                    drain_row;
  logic [1:0]                    sram_write;
  logic [1:0]                    sram_read;
  logic [SRAM_ADDR_BITS-1:0]     sram_address [2];
  logic [SRAM_DATA_BITS-1:0]     sram_write_data [2];
  logic [SRAM_DATA_BITS-1:0]     sram_read_data [2];

  logic [1:0]                    read_d1;
  logic [1:0]                    read_d2;

  // event record: jet words 60 to 62 and the header word 63, in two cycles
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      record_active <= 1'b0;
      record_step <= 1'b0;
      record_target <= '0;
    end else if (record_write) begin
      record_active <= 1'b1;
      record_step <= 1'b0;
      record_target <= record_slot;
    end else if (record_active && !drain_valid) begin
      record_active <= !record_step;
      record_step <= 1'b1;
    end
  end

  assign record_even = record_step ? {{(SRAM_DATA_BITS-2*JET_BITS){1'b0}}, record_jets[2*RANK_BITS +: 2*JET_BITS]}
                                   : {{(SRAM_DATA_BITS-RANK_BITS){1'b0}}, record_jets[0 +: RANK_BITS]};
  assign record_odd = record_step ? record_info
                                  : {{(SRAM_DATA_BITS-RANK_BITS){1'b0}}, record_jets[RANK_BITS +: RANK_BITS]};

  // port use: copy first, then the record, then the builder
  assign drain_row = CHUNK_ROWS[4:0] * {2'b00, drain_chunk} + {2'b00, drain_step};
  assign read_grant = read_request && !copy_busy && !drain_valid && !record_active;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sram_write <= '0;
      sram_read <= '0;
      sram_address[0] <= '0;
      sram_address[1] <= '0;
    end else begin
      sram_write <= {2{drain_valid || record_active}};
      sram_read <= {read_grant && read_word[0], read_grant && !read_word[0]};
      if (drain_valid) begin
        sram_address[0] <= {drain_slot, drain_row};
        sram_address[1] <= {drain_slot, drain_row};
      end else if (record_active) begin
        sram_address[0] <= {record_target, JET_ROW[4:0] + {4'b0000, record_step}};
        sram_address[1] <= {record_target, JET_ROW[4:0] + {4'b0000, record_step}};
      end else if (read_grant) begin
        sram_address[read_word[0]] <= {read_slot, read_word[5:1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain_valid) begin
      sram_write_data[0] <= drain_data[0 +: SRAM_DATA_BITS];
      sram_write_data[1] <= drain_data[SRAM_DATA_BITS +: SRAM_DATA_BITS];
    end else if (record_active) begin
      sram_write_data[0] <= record_even;
      sram_write_data[1] <= record_odd;
    end
  end

  for (genvar s = 0; s < DERAND_SRAMS; s++) begin : g_sram
    jfr_sram_256x64 u_sram (
      .clk        (clk),
      .enable     (sram_write[s] || sram_read[s]),
      .write      (sram_write[s]),
      .read       (sram_read[s]),
      .address    (sram_address[s]),
      .write_data (sram_write_data[s]),
      .write_mask ({SRAM_DATA_BITS{1'b1}}),
      .read_data  (sram_read_data[s])
    );
  end

  // Read data are captured two cycles after the read: the macro's
  // clock-to-output does not fit one period at the slow corner.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_d1 <= '0;
      read_d2 <= '0;
      read_valid <= 1'b0;
    end else begin
      read_d1 <= sram_read;
      read_d2 <= read_d1;
      read_valid <= |read_d2;
    end
  end

  always_ff @(posedge clk) begin
    if (|read_d2) begin
      read_data <= read_d2[1] ? sram_read_data[1] : sram_read_data[0];
    end
  end

  // two-cycle read path, per sram
  for (genvar s = 0; s < DERAND_SRAMS; s++) begin : g_check
    property capture_two_cycles_after_read;
      @(posedge clk)
        read_d2[s] |-> $past(sram_read[s], 2) && !$past(sram_read[s], 1);
    endproperty

    property no_back_to_back_read;
      @(posedge clk)
        sram_read[s] |=> !sram_read[s];
    endproperty

    assert_capture_timing: assert property (capture_two_cycles_after_read);
    assert_read_spacing: assert property (no_back_to_back_read);
  end

  property one_capture_source;
    @(posedge clk)
      read_d2[0] |-> !read_d2[1];
  endproperty

  assert_one_capture: assert property (one_capture_source);

endmodule
