module jfr_register_file
  import jfr_pkg::*;
#(
  parameter logic [SUM_BITS-1:0]     SEED_THRESHOLD_RESET,
  parameter logic [LATENCY_BITS-1:0] LATENCY_RESET
)
(
  input  logic                       clk,
  input  logic                       sync_reset_n,

  // register access
  input  logic                       write_enable,
  input  logic [AXI_ADDR_BITS-3:0]   write_address,
  input  logic [AXI_DATA_BITS-1:0]   write_data,
  input  logic [AXI_DATA_BITS/8-1:0] write_strobe,
  output logic                       write_error,
  input  logic [AXI_ADDR_BITS-3:0]   read_address,
  output logic [AXI_DATA_BITS-1:0]   read_data,
  output logic                       read_error,

  // status from the core
  input  logic [15:0]                status_dropped_bcs,
  input  logic [3:0]                 status_occupancy,
  input  logic [31:0]                status_dropped_accepts,
  input  logic [EVENT_BITS-1:0]      status_event_count,

  // configuration
  output logic                       config_suppress,
  output logic [SUM_BITS-1:0]        config_seed_threshold,
  output logic [LATENCY_BITS-1:0]    config_latency,
  output logic [7:0]                 config_slice_id,
  output logic [ETA_ROWS*TOWER_BITS-1:0] config_row_thresholds
);

  localparam int WORD_BITS = AXI_ADDR_BITS - 2;
  localparam logic [7:0] REVISION = 8'h01;
  localparam logic [31:0] ID_VALUE = {16'h4A46, REVISION, 8'(ETA_ROWS)};

  // word addresses
  localparam logic [WORD_BITS-1:0] WORD_ID = 10'h000;
  localparam logic [WORD_BITS-1:0] WORD_CONTROL = 10'h001;
  localparam logic [WORD_BITS-1:0] WORD_SEED_THRESHOLD = 10'h002;
  localparam logic [WORD_BITS-1:0] WORD_LATENCY = 10'h003;
  localparam logic [WORD_BITS-1:0] WORD_SLICE_ID = 10'h004;
  localparam logic [WORD_BITS-1:0] WORD_ROW_THRESHOLD = 10'h008;
  localparam logic [WORD_BITS-1:0] WORD_OCCUPANCY = 10'h010;
  localparam logic [WORD_BITS-1:0] WORD_DROPPED_ACCEPTS = 10'h011;
  localparam logic [WORD_BITS-1:0] WORD_EVENT_COUNT = 10'h012;
  localparam logic [WORD_BITS-1:0] WORD_DROPPED_BCS = 10'h013;

  logic [SUM_BITS-1:0]         write_mask;
  logic                        write_control;
  logic                        write_seed_threshold;
  logic                        write_latency;
  logic                        write_slice_id;
  logic [ETA_ROWS-1:0]         write_row_threshold;
  logic [SUM_BITS-1:0]         seed_threshold_merged;
  logic [ETA_ROWS-1:0][TOWER_BITS-1:0] row_thresholds;
  logic [TOWER_BITS-1:0]       row_threshold_read;

  // no field reaches beyond the seed threshold
  logic unused_write_bits;
  assign unused_write_bits = ^{write_data[AXI_DATA_BITS-1:SUM_BITS], write_strobe[AXI_DATA_BITS/8-1:2]};

  function automatic logic mapped(input logic [WORD_BITS-1:0] address);
    logic result;
    case (address)
      WORD_ID,
      WORD_CONTROL,
      WORD_SEED_THRESHOLD,
      WORD_LATENCY,
      WORD_SLICE_ID,
      WORD_OCCUPANCY,
      WORD_DROPPED_ACCEPTS,
      WORD_EVENT_COUNT,
      WORD_DROPPED_BCS: result = 1'b1;
      default: result = (address[WORD_BITS-1:3] == WORD_ROW_THRESHOLD[WORD_BITS-1:3]);
    endcase
    return result;
  endfunction

  // write decode
  assign write_mask = {{(SUM_BITS-8){write_strobe[1]}}, {8{write_strobe[0]}}};
  assign write_error = !mapped(write_address);
  assign write_control = write_enable && (write_address == WORD_CONTROL);
  assign write_seed_threshold = write_enable && (write_address == WORD_SEED_THRESHOLD);
  assign write_latency = write_enable && (write_address == WORD_LATENCY);
  assign write_slice_id = write_enable && (write_address == WORD_SLICE_ID);

  for (genvar row = 0; row < ETA_ROWS; row++) begin : g_row_write
    assign write_row_threshold[row] = write_enable && (write_address == WORD_ROW_THRESHOLD + WORD_BITS'(row));
  end

  // A seed threshold of 0 would make every empty window a seed, so 0 is stored as 1.
  assign seed_threshold_merged = (config_seed_threshold & ~write_mask)
                               | (write_data[SUM_BITS-1:0] & write_mask);

  // configuration registers
  always_ff @(posedge clk) begin
    if (!sync_reset_n) begin
      config_suppress <= 1'b0;
      config_seed_threshold <= SEED_THRESHOLD_RESET;
      config_latency <= LATENCY_RESET;
      config_slice_id <= 8'd0;
    end else begin
      if (write_control && write_strobe[0]) begin
        config_suppress <= write_data[0];
      end
      if (write_seed_threshold) begin
        config_seed_threshold <= (seed_threshold_merged == '0) ? SUM_BITS'(1) : seed_threshold_merged;
      end
      if (write_latency && write_strobe[0]) begin
        config_latency <= write_data[LATENCY_BITS-1:0];
      end
      if (write_slice_id && write_strobe[0]) begin
        config_slice_id <= write_data[7:0];
      end
    end
  end

  for (genvar row = 0; row < ETA_ROWS; row++) begin : g_row_threshold
    always_ff @(posedge clk) begin
      if (!sync_reset_n) begin
        row_thresholds[row] <= '0;
      end else if (write_row_threshold[row]) begin
        row_thresholds[row] <= (row_thresholds[row] & ~write_mask[TOWER_BITS-1:0])
                             | (write_data[TOWER_BITS-1:0] & write_mask[TOWER_BITS-1:0]);
      end
    end
  end

  assign config_row_thresholds = row_thresholds;

  // Rows beyond ETA_ROWS keep their addresses and read as zero.
  always_comb begin
    row_threshold_read = '0;
    for (int row = 0; row < ETA_ROWS; row++) begin
      if (read_address[2:0] == 3'(row)) begin
        row_threshold_read = row_thresholds[row];
      end
    end
  end

  // read multiplexer
  always_comb begin
    read_data = '0;
    read_error = 1'b0;
    case (read_address)
      WORD_ID: read_data = ID_VALUE;
      WORD_CONTROL: read_data = {31'd0, config_suppress};
      WORD_SEED_THRESHOLD: read_data = 32'(config_seed_threshold);
      WORD_LATENCY: read_data = 32'(config_latency);
      WORD_SLICE_ID: read_data = 32'(config_slice_id);
      WORD_OCCUPANCY: read_data = 32'(status_occupancy);
      WORD_DROPPED_ACCEPTS: read_data = status_dropped_accepts;
      WORD_EVENT_COUNT: read_data = 32'(status_event_count);
      WORD_DROPPED_BCS: read_data = 32'(status_dropped_bcs);
      default: begin
        if (read_address[WORD_BITS-1:3] == WORD_ROW_THRESHOLD[WORD_BITS-1:3]) begin
          read_data = 32'(row_threshold_read);
        end else begin
          read_error = 1'b1;
        end
      end
    endcase
  end

endmodule
