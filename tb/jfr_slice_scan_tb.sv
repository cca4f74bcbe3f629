module jfr_slice_scan_tb;

  localparam int CHAINS = 16;
  localparam int PERIOD_NS = 40;
  localparam int MAX_CYCLES = 16384;
  localparam int MIN_COMPARED = 128;

  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // shift mode, functional inputs idle
  jfr_slice dut (
    .core_clk(core_clk),
    .axi_clk(axi_clk),
    .core_reset_n(1'b1),
    .axi_reset_n(1'b1),
    .test_mode(1'b1),
    .scan_enable(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .tower_data('0),
    .tower_valid(1'b0),
    .tower_first(1'b0),
    .l1_accept(1'b0),
    .bc_reset(1'b0),
    .readout_ready(1'b0),
    .s_axi_awaddr('0),
    .s_axi_awvalid(1'b0),
    .s_axi_wdata('0),
    .s_axi_wstrb('0),
    .s_axi_wvalid(1'b0),
    .s_axi_bready(1'b0),
    .s_axi_araddr('0),
    .s_axi_arvalid(1'b0),
    .s_axi_rready(1'b0)
  );

  int lengths [CHAINS];
  bit sent [CHAINS][MAX_CYCLES];
  bit received [CHAINS][MAX_CYCLES];
  logic [31:0] lfsr [CHAINS];
  int cycles;
  int failed;

  // first delay at which the output repeats the input, or -1
  function automatic int measured_delay(int chain);
    for (int delay = 0; delay + MIN_COMPARED <= cycles; delay++) begin
      int cycle;
      for (cycle = delay; cycle < cycles; cycle++) begin
        if (received[chain][cycle] != sent[chain][cycle - delay]) begin
          break;
        end
      end
      if (cycle == cycles) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    string name;
    int longest;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, lengths[chain]) || lengths[chain] < 1) begin
        $display("SCAN FAIL: no length for chain %0d", chain);
        $finish;
      end
      longest = lengths[chain] > longest ? lengths[chain] : longest;
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
    end
    cycles = longest + 4 * MIN_COMPARED;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: chains longer than %0d", MAX_CYCLES - 4 * MIN_COMPARED);
      $finish;
    end

    // shift
    // Inputs change and outputs are read in the low half of each period, so
    // the bit driven in cycle k leaves a chain of length L in cycle k + L.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain][cycle] = scan_out[chain];
        lfsr[chain] = {lfsr[chain][30:0], 1'b0} ^ (lfsr[chain][31] ? 32'h04c1_1db7 : 32'h0);
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
      #(PERIOD_NS / 2);
      core_clk = 1'b1;
      axi_clk = 1'b1;
      #(PERIOD_NS / 2);
      core_clk = 1'b0;
      axi_clk = 1'b0;
    end

    // compare
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int delay;
      delay = measured_delay(chain);
      if (delay == lengths[chain]) begin
        $display("SCAN chain %0d length %0d: pass, %0d bits compared", chain, lengths[chain], cycles - delay);
      end else if (delay < 0) begin
        $display("SCAN chain %0d length %0d: FAIL, the output follows the input at no delay", chain, lengths[chain]);
        failed++;
      end else begin
        $display("SCAN chain %0d length %0d: FAIL, the output follows the input by %0d cycles", chain, lengths[chain], delay);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
