module jfr_axi_slave
  import jfr_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,

  // axi4-lite port
  input  logic                       s_axi_awvalid,
  output logic                       s_axi_awready,
  input  logic [AXI_ADDR_BITS-1:0]   s_axi_awaddr,
  input  logic                       s_axi_wvalid,
  output logic                       s_axi_wready,
  input  logic [AXI_DATA_BITS-1:0]   s_axi_wdata,
  input  logic [AXI_DATA_BITS/8-1:0] s_axi_wstrb,
  output logic                       s_axi_bvalid,
  input  logic                       s_axi_bready,
  output logic [1:0]                 s_axi_bresp,
  input  logic                       s_axi_arvalid,
  output logic                       s_axi_arready,
  input  logic [AXI_ADDR_BITS-1:0]   s_axi_araddr,
  output logic                       s_axi_rvalid,
  input  logic                       s_axi_rready,
  output logic [AXI_DATA_BITS-1:0]   s_axi_rdata,
  output logic [1:0]                 s_axi_rresp,

  // register access
  output logic                       write_enable,
  output logic [AXI_ADDR_BITS-3:0]   write_address,
  output logic [AXI_DATA_BITS-1:0]   write_data,
  output logic [AXI_DATA_BITS/8-1:0] write_strobe,
  input  logic                       write_error,
  output logic [AXI_ADDR_BITS-3:0]   read_address,
  input  logic [AXI_DATA_BITS-1:0]   read_data,
  input  logic                       read_error
);

  localparam int WORD_BITS = AXI_ADDR_BITS - 2;
  localparam int STROBE_BITS = AXI_DATA_BITS / 8;
  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  logic                   aw_valid_in;
  logic [WORD_BITS-1:0]   aw_address_in;
  logic                   w_valid_in;
  logic [AXI_DATA_BITS-1:0] w_data_in;
  logic [STROBE_BITS-1:0] w_strobe_in;
  logic                   ar_valid_in;
  logic [WORD_BITS-1:0]   ar_address_in;

  logic                   aw_ready;
  logic                   aw_ready_seen;
  logic                   aw_taken;
  logic [1:0]             aw_count;
  logic [1:0]             aw_count_next;
  logic                   aw_head;
  logic                   aw_tail;
  logic [1:0][WORD_BITS-1:0] aw_entries;

  logic                   w_ready;
  logic                   w_ready_seen;
  logic                   w_taken;
  logic [1:0]             w_count;
  logic [1:0]             w_count_next;
  logic                   w_head;
  logic                   w_tail;
  logic [1:0][AXI_DATA_BITS-1:0] w_data_entries;
  logic [1:0][STROBE_BITS-1:0] w_strobe_entries;

  logic                   ar_ready;
  logic                   ar_ready_seen;
  logic                   ar_taken;
  logic [1:0]             ar_count;
  logic [1:0]             ar_count_next;
  logic                   ar_head;
  logic                   ar_tail;
  logic [1:0][WORD_BITS-1:0] ar_entries;

  logic                   write_execute;
  logic                   read_execute;
  logic                   b_valid;
  logic [1:0]             b_response;
  logic                   r_valid;
  logic [AXI_DATA_BITS-1:0] r_data;
  logic [1:0]             r_response;

  // byte lanes of the address are not decoded
  logic unused_address_bits;
  assign unused_address_bits = ^{s_axi_awaddr[1:0], s_axi_araddr[1:0]};

  // port input registers
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      aw_valid_in <= 1'b0;
      aw_address_in <= '0;
      w_valid_in <= 1'b0;
      w_data_in <= '0;
      w_strobe_in <= '0;
      ar_valid_in <= 1'b0;
      ar_address_in <= '0;
    end else begin
      aw_valid_in <= s_axi_awvalid;
      aw_address_in <= s_axi_awaddr[AXI_ADDR_BITS-1:2];
      w_valid_in <= s_axi_wvalid;
      w_data_in <= s_axi_wdata;
      w_strobe_in <= s_axi_wstrb;
      ar_valid_in <= s_axi_arvalid;
      ar_address_in <= s_axi_araddr[AXI_ADDR_BITS-1:2];
    end
  end

  // The ready outputs are registered, so a handshake is only known one cycle after it happened.
  // Each ready is raised only while its buffer has room for that transfer and for one more.
  assign aw_taken = aw_valid_in && aw_ready_seen;
  assign w_taken = w_valid_in && w_ready_seen;
  assign ar_taken = ar_valid_in && ar_ready_seen;

  // execution
  assign write_execute = (aw_count != 2'd0) && (w_count != 2'd0) && !b_valid;
  assign read_execute = (ar_count != 2'd0) && !r_valid;

  assign aw_count_next = aw_count + {1'b0, aw_taken} - {1'b0, write_execute};
  assign w_count_next = w_count + {1'b0, w_taken} - {1'b0, write_execute};
  assign ar_count_next = ar_count + {1'b0, ar_taken} - {1'b0, read_execute};

  // write address buffer
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      aw_ready <= 1'b0;
      aw_ready_seen <= 1'b0;
      aw_count <= 2'd0;
      aw_head <= 1'b0;
      aw_tail <= 1'b0;
      aw_entries <= '0;
    end else begin
      aw_ready <= (aw_count_next == 2'd0) || ((aw_count_next == 2'd1) && !aw_ready);
      aw_ready_seen <= aw_ready;
      aw_count <= aw_count_next;
      if (aw_taken) begin
        aw_entries[aw_tail] <= aw_address_in;
        aw_tail <= !aw_tail;
      end
      if (write_execute) begin
        aw_head <= !aw_head;
      end
    end
  end

  // write data buffer
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      w_ready <= 1'b0;
      w_ready_seen <= 1'b0;
      w_count <= 2'd0;
      w_head <= 1'b0;
      w_tail <= 1'b0;
      w_data_entries <= '0;
      w_strobe_entries <= '0;
    end else begin
      w_ready <= (w_count_next == 2'd0) || ((w_count_next == 2'd1) && !w_ready);
      w_ready_seen <= w_ready;
      w_count <= w_count_next;
      if (w_taken) begin
        w_data_entries[w_tail] <= w_data_in;
        w_strobe_entries[w_tail] <= w_strobe_in;
        w_tail <= !w_tail;
      end
      if (write_execute) begin
        w_head <= !w_head;
      end
    end
  end

  // read address buffer
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ar_ready <= 1'b0;
      ar_ready_seen <= 1'b0;
      ar_count <= 2'd0;
      ar_head <= 1'b0;
      ar_tail <= 1'b0;
      ar_entries <= '0;
    end else begin
      ar_ready <= (ar_count_next == 2'd0) || ((ar_count_next == 2'd1) && !ar_ready);
      ar_ready_seen <= ar_ready;
      ar_count <= ar_count_next;
      if (ar_taken) begin
        ar_entries[ar_tail] <= ar_address_in;
        ar_tail <= !ar_tail;
      end
      if (read_execute) begin
        ar_head <= !ar_head;
      end
    end
  end

  // register access
  assign write_enable = write_execute;
  assign write_address = aw_entries[aw_head];
  assign write_data = w_data_entries[w_head];
  assign write_strobe = w_strobe_entries[w_head];
  assign read_address = ar_entries[ar_head];

  // Only bready and rready reach these registers without a port register, and only as the hold
  // enable. A response is loaded while the register is empty, so execution never waits on them.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      b_valid <= 1'b0;
      b_response <= RESPONSE_OKAY;
    end else begin
      if (!b_valid || s_axi_bready) begin
        b_valid <= write_execute;
      end
      if (write_execute) begin
        b_response <= write_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      r_valid <= 1'b0;
      r_data <= '0;
      r_response <= RESPONSE_OKAY;
    end else begin
      if (!r_valid || s_axi_rready) begin
        r_valid <= read_execute;
      end
      if (read_execute) begin
        r_data <= read_data;
        r_response <= read_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
      end
    end
  end

  // port outputs
  assign s_axi_awready = aw_ready;
  assign s_axi_wready = w_ready;
  assign s_axi_arready = ar_ready;
  assign s_axi_bvalid = b_valid;
  assign s_axi_bresp = b_response;
  assign s_axi_rvalid = r_valid;
  assign s_axi_rdata = r_data;
  assign s_axi_rresp = r_response;

endmodule
