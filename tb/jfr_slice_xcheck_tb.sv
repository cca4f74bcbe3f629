`timescale 1ps/1ps

module jfr_slice_xcheck_tb;

  import jfr_pkg::*;

  localparam int CORE_HALF_PERIOD = 3118;
  localparam int AXI_PERIOD = 4 * CORE_HALF_PERIOD;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int AXI_RESET_CYCLES = 4;
  localparam int READY_HOLD_CYCLES = 8;

  logic core_clk;
  logic axi_clk;
  logic core_reset_n;
  logic axi_reset_n;

  logic                      tower_valid;
  logic                      tower_first;
  logic [TOWER_BUS_BITS-1:0] tower_data;
  logic                      jet_valid;
  logic                      jet_first;
  logic [2*JET_BITS-1:0]     jet_data;
  logic                      readout_valid;
  logic                      readout_last;
  logic [READOUT_BITS-1:0]   readout_data;
  logic                      readout_ready;
  logic                      l1_accept;
  logic                      bc_reset;

  logic                      s_axi_awvalid;
  logic                      s_axi_awready;
  logic [AXI_ADDR_BITS-1:0]  s_axi_awaddr;
  logic                      s_axi_wvalid;
  logic                      s_axi_wready;
  logic [AXI_DATA_BITS-1:0]  s_axi_wdata;
  logic [AXI_DATA_BITS/8-1:0] s_axi_wstrb;
  logic                      s_axi_bvalid;
  logic                      s_axi_bready;
  logic [1:0]                s_axi_bresp;
  logic                      s_axi_arvalid;
  logic                      s_axi_arready;
  logic [AXI_ADDR_BITS-1:0]  s_axi_araddr;
  logic                      s_axi_rvalid;
  logic                      s_axi_rready;
  logic [AXI_DATA_BITS-1:0]  s_axi_rdata;
  logic [1:0]                s_axi_rresp;

  logic [SCAN_CHAINS-1:0]    scan_out;

  jfr_slice dut (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_reset_n  (core_reset_n),
    .axi_reset_n   (axi_reset_n),
    .tower_valid   (tower_valid),
    .tower_first   (tower_first),
    .tower_data    (tower_data),
    .jet_valid     (jet_valid),
    .jet_first     (jet_first),
    .jet_data      (jet_data),
    .readout_valid (readout_valid),
    .readout_last  (readout_last),
    .readout_data  (readout_data),
    .readout_ready (readout_ready),
    .l1_accept     (l1_accept),
    .bc_reset      (bc_reset),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_enable   (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // axi rises on every second core edge
  initial begin
    core_clk = 1'b0;
    forever #(CORE_HALF_PERIOD) core_clk = ~core_clk;
  end

  initial begin
    axi_clk = 1'b0;
    #(CORE_HALF_PERIOD);
    forever begin
      axi_clk = 1'b1;
      #(AXI_PERIOD / 2);
      axi_clk = 1'b0;
      #(AXI_PERIOD / 2);
    end
  end

  // Checking of each domain starts on its third edge after the reset pin falls, when the
  // synchronous reset has reached the registers that the other domain reads.
  int core_edges_in_reset = 0;
  int axi_edges_in_reset = 0;
  bit core_checking = 0;
  bit axi_checking = 0;
  int core_unknown = 0;
  int axi_unknown = 0;
  int core_checked = 0;
  int axi_checked = 0;

  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      core_edges_in_reset++;
    end
    if (core_edges_in_reset >= 3) begin
      core_checking = 1;
    end
    if (core_checking) begin
      core_checked++;
      if ($isunknown({jet_valid, jet_first, readout_valid, readout_last})) begin
        core_unknown++;
        if (core_unknown <= 10) begin
          $display("XCHECK unknown at %0t ps: jet_valid=%b jet_first=%b readout_valid=%b readout_last=%b",
                   $time, jet_valid, jet_first, readout_valid, readout_last);
        end
      end
    end
  end

  always @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      axi_edges_in_reset++;
    end
    if (axi_edges_in_reset >= 3) begin
      axi_checking = 1;
    end
    if (axi_checking) begin
      axi_checked++;
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp})) begin
        axi_unknown++;
        if (axi_unknown <= 10) begin
          $display("XCHECK unknown at %0t ps: awready=%b wready=%b bvalid=%b bresp=%b arready=%b rvalid=%b rresp=%b",
                   $time, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp);
        end
      end
    end
  end

  // tower bus, accepts and readout backpressure
  bit traffic = 0;
  int core_cycle = 0;
  int bc_word = 0;
  int accept_wait = 0;
  int ready_hold = 0;

  always @(posedge core_clk) begin
    core_cycle++;
    if (!core_reset_n) begin
      ready_hold <= READY_HOLD_CYCLES;
    end else if (ready_hold > 0) begin
      ready_hold <= ready_hold - 1;
    end
    if (traffic && !(bc_word == 0 && $urandom_range(15) == 0)) begin
      tower_valid <= 1'b1;
      tower_first <= (bc_word == 0);
      for (int tower = 0; tower < TOWER_BUS_BITS / TOWER_BITS; tower++) begin
        tower_data[TOWER_BITS*tower +: TOWER_BITS] <= TOWER_BITS'($urandom);
      end
      bc_word <= (bc_word + 1) % WORDS_PER_BC;
    end else begin
      tower_valid <= 1'b0;
      tower_first <= 1'b0;
      tower_data <= '0;
    end
    if (traffic && accept_wait == 0) begin
      l1_accept <= 1'b1;
      accept_wait <= $urandom_range(60, 400);
    end else begin
      l1_accept <= 1'b0;
      if (traffic && accept_wait > 0) accept_wait <= accept_wait - 1;
    end
    bc_reset <= traffic && ($urandom_range(999) == 0);
    readout_ready <= (ready_hold == 0) && ($urandom_range(3) != 0);
  end

  // axi master: configuration writes and register reads
  int axi_hold = 0;

  function automatic logic [AXI_ADDR_BITS-1:0] register_address();
    case ($urandom_range(7))
      0: return 12'h000;
      1: return 12'h004;
      2: return 12'h008;
      3: return 12'h00C;
      4: return 12'h010;
      5: return 12'h020 + 12'(4 * $urandom_range(7));
      6: return 12'h040 + 12'(4 * $urandom_range(3));
      default: return 12'($urandom);
    endcase
  endfunction

  always @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      axi_hold <= READY_HOLD_CYCLES;
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
      s_axi_arvalid <= 1'b0;
      s_axi_bready <= 1'b0;
      s_axi_rready <= 1'b0;
    end else begin
      if (axi_hold > 0) axi_hold <= axi_hold - 1;
      if (!s_axi_awvalid || s_axi_awready) begin
        s_axi_awvalid <= traffic && ($urandom_range(3) == 0);
        s_axi_awaddr <= register_address();
      end
      if (!s_axi_wvalid || s_axi_wready) begin
        s_axi_wvalid <= traffic && ($urandom_range(3) == 0);
        s_axi_wdata <= $urandom;
        s_axi_wstrb <= 4'($urandom);
      end
      if (!s_axi_arvalid || s_axi_arready) begin
        s_axi_arvalid <= traffic && ($urandom_range(2) == 0);
        s_axi_araddr <= register_address();
      end
      s_axi_bready <= (axi_hold == 0) && ($urandom_range(3) != 0);
      s_axi_rready <= (axi_hold == 0) && ($urandom_range(3) != 0);
    end
  end

  task automatic core_reset_pulse();
    core_reset_n = 1'b0;
    #(2 * CORE_HALF_PERIOD * CORE_RESET_CYCLES);
    core_reset_n = 1'b1;
  endtask

  task automatic axi_reset_pulse();
    axi_reset_n = 1'b0;
    #(AXI_PERIOD * AXI_RESET_CYCLES);
    axi_reset_n = 1'b1;
  endtask

  task automatic run(input int cycles);
    repeat (cycles) @(posedge core_clk);
    #(1000 + $urandom_range(2 * CORE_HALF_PERIOD));
  endtask

  initial begin
    int cycles;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 2000;

    // inputs are known from the start, the design's state is not
    tower_valid = 1'b0;
    tower_first = 1'b0;
    tower_data = '0;
    readout_ready = 1'b0;
    l1_accept = 1'b0;
    bc_reset = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    core_reset_n = 1'b1;
    axi_reset_n = 1'b1;

    // both resets at their minimum length
    #1000;
    fork
      core_reset_pulse();
      axi_reset_pulse();
    join
    traffic = 1;
    run(cycles);

    // each reset alone and both together in mid-traffic, again at the minimum length
    axi_reset_pulse();
    run(cycles / 4);
    core_reset_pulse();
    run(cycles / 4);
    fork
      core_reset_pulse();
      axi_reset_pulse();
    join
    run(cycles / 4);

    $display("XCHECK checked %0d core and %0d axi edges, unknown at %0d and %0d",
             core_checked, axi_checked, core_unknown, axi_unknown);
    if (core_checked == 0 || axi_checked == 0 || core_unknown != 0 || axi_unknown != 0) begin
      $fatal(1, "XCHECK FAIL: a control output is unknown after reset");
    end
    $display("XCHECK PASS");
    $finish;
  end

endmodule
