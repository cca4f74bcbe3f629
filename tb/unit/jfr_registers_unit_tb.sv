`timescale 1ns/1ps

module jfr_registers_unit_tb;

  import jfr_pkg::*;

  localparam int CONFIG_BITS = 1 + SUM_BITS + LATENCY_BITS + 8 + ETA_ROWS * TOWER_BITS;
  localparam logic [SUM_BITS-1:0] SEED_THRESHOLD_RESET = 14'h0020;
  localparam logic [LATENCY_BITS-1:0] LATENCY_RESET = 7'd40;
  localparam int FORCE_CYCLES = 12;
  localparam int HISTORY = 16;

  typedef struct {
    logic [AXI_ADDR_BITS-1:0] address;
    logic [AXI_DATA_BITS-1:0] data;
    logic [3:0]               strobe;
  } write_t;

  // clocks and reset pins
  logic core_clk;
  logic axi_clk;
  logic core_reset_pin_n;
  logic axi_reset_pin_n;
  logic core_rst_n;
  logic core_sync_rst_n;
  logic axi_rst_n;
  logic axi_sync_rst_n;

  // axi port
  logic                     s_axi_awvalid;
  logic                     s_axi_awready;
  logic [AXI_ADDR_BITS-1:0] s_axi_awaddr;
  logic                     s_axi_wvalid;
  logic                     s_axi_wready;
  logic [AXI_DATA_BITS-1:0] s_axi_wdata;
  logic [3:0]               s_axi_wstrb;
  logic                     s_axi_bvalid;
  logic                     s_axi_bready;
  logic [1:0]               s_axi_bresp;
  logic                     s_axi_arvalid;
  logic                     s_axi_arready;
  logic [AXI_ADDR_BITS-1:0] s_axi_araddr;
  logic                     s_axi_rvalid;
  logic                     s_axi_rready;
  logic [AXI_DATA_BITS-1:0] s_axi_rdata;
  logic [1:0]               s_axi_rresp;

  // core side
  logic [1:0]               slot_phase;
  logic                     slots_running;
  logic [15:0]              status_dropped_bcs;
  logic [3:0]               status_occupancy;
  logic [31:0]              status_dropped_accepts;
  logic [EVENT_BITS-1:0]    status_event_count;
  logic [SUM_BITS-1:0]      cfg_seed_threshold;
  logic [LATENCY_BITS-1:0]  cfg_latency;
  logic                     cfg_suppress;
  logic [ETA_ROWS*TOWER_BITS-1:0] cfg_row_thresholds;
  logic [7:0]               cfg_slice_id;

  // axi rises on every second core edge
  initial begin
    core_clk = 1'b0;
    forever #3 core_clk = ~core_clk;
  end

  initial begin
    axi_clk = 1'b0;
    #3;
    forever begin
      axi_clk = 1'b1;
      #6;
      axi_clk = 1'b0;
      #6;
    end
  end

  jfr_reset_sync u_core_reset (
    .clk           (core_clk),
    .reset_n       (core_reset_pin_n),
    .test_mode     (1'b0),
    .local_reset_n (core_rst_n),
    .sync_reset_n  (core_sync_rst_n)
  );

  jfr_reset_sync u_axi_reset (
    .clk           (axi_clk),
    .reset_n       (axi_reset_pin_n),
    .test_mode     (1'b0),
    .local_reset_n (axi_rst_n),
    .sync_reset_n  (axi_sync_rst_n)
  );

  jfr_registers dut (
    .axi_clk                (axi_clk),
    .axi_reset_n            (axi_rst_n),
    .axi_sync_reset_n       (axi_sync_rst_n),
    .core_clk               (core_clk),
    .core_reset_n           (core_rst_n),
    .test_enable            (1'b0),
    .s_axi_awvalid          (s_axi_awvalid),
    .s_axi_awready          (s_axi_awready),
    .s_axi_awaddr           (s_axi_awaddr),
    .s_axi_wvalid           (s_axi_wvalid),
    .s_axi_wready           (s_axi_wready),
    .s_axi_wdata            (s_axi_wdata),
    .s_axi_wstrb            (s_axi_wstrb),
    .s_axi_bvalid           (s_axi_bvalid),
    .s_axi_bready           (s_axi_bready),
    .s_axi_bresp            (s_axi_bresp),
    .s_axi_arvalid          (s_axi_arvalid),
    .s_axi_arready          (s_axi_arready),
    .s_axi_araddr           (s_axi_araddr),
    .s_axi_rvalid           (s_axi_rvalid),
    .s_axi_rready           (s_axi_rready),
    .s_axi_rdata            (s_axi_rdata),
    .s_axi_rresp            (s_axi_rresp),
    .slot_phase             (slot_phase),
    .slots_running          (slots_running),
    .status_dropped_bcs     (status_dropped_bcs),
    .status_occupancy       (status_occupancy),
    .status_dropped_accepts (status_dropped_accepts),
    .status_event_count     (status_event_count),
    .cfg_seed_threshold     (cfg_seed_threshold),
    .cfg_latency            (cfg_latency),
    .cfg_suppress           (cfg_suppress),
    .cfg_row_thresholds     (cfg_row_thresholds),
    .cfg_slice_id           (cfg_slice_id)
  );

  int errors = 0;
  bit checking = 0;

  task automatic fail(input string message);
    if (!checking) return;
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  // reference register file
  logic                    model_suppress;
  logic [SUM_BITS-1:0]     model_seed_threshold;
  logic [LATENCY_BITS-1:0] model_latency;
  logic [7:0]              model_slice_id;
  logic [ETA_ROWS-1:0][TOWER_BITS-1:0] model_rows;

  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] result;
    for (int b = 0; b < 4; b++) begin
      result[8*b +: 8] = strobe[b] ? data[8*b +: 8] : old_value[8*b +: 8];
    end
    return result;
  endfunction

  function automatic logic [32:0] model_read(input logic [AXI_ADDR_BITS-1:0] address);
    logic [9:0] word;
    word = address[AXI_ADDR_BITS-1:2];
    if (word == 10'h000) return {1'b0, 16'h4A46, 8'h01, 8'(ETA_ROWS)};
    if (word == 10'h001) return {1'b0, 31'd0, model_suppress};
    if (word == 10'h002) return {1'b0, 32'(model_seed_threshold)};
    if (word == 10'h003) return {1'b0, 32'(model_latency)};
    if (word == 10'h004) return {1'b0, 32'(model_slice_id)};
    if (word >= 10'h008 && word <= 10'h00F) begin
      if (int'(word - 10'h008) < ETA_ROWS) return {1'b0, 32'(model_rows[word - 10'h008])};
      return 33'd0;
    end
    if (word == 10'h010) return {1'b0, 32'(status_occupancy)};
    if (word == 10'h011) return {1'b0, status_dropped_accepts};
    if (word == 10'h012) return {1'b0, 32'(status_event_count)};
    if (word == 10'h013) return {1'b0, 32'(status_dropped_bcs)};
    return {1'b1, 32'd0};
  endfunction

  function automatic logic mapped(input logic [AXI_ADDR_BITS-1:0] address);
    logic [32:0] result;
    result = model_read(address);
    return !result[32];
  endfunction

  function automatic logic [CONFIG_BITS-1:0] model_config();
    return {model_suppress, model_seed_threshold, model_latency, model_slice_id, model_rows};
  endfunction

  function automatic logic [CONFIG_BITS-1:0] reset_config();
    return {1'b0, SEED_THRESHOLD_RESET, LATENCY_RESET, 8'd0, {(ETA_ROWS*TOWER_BITS){1'b0}}};
  endfunction

  // stimulus settings, changed per epoch
  int aw_rate = 80;
  int w_rate = 80;
  int ar_rate = 80;
  int b_ready_rate = 70;
  int r_ready_rate = 70;
  bit draining = 0;
  bit force_access = 0;

  function automatic logic [AXI_ADDR_BITS-1:0] random_address();
    int pick;
    logic [AXI_ADDR_BITS-1:0] address;
    pick = $urandom_range(99);
    if (pick < 30) begin
      address = ($urandom_range(1) == 0) ? 12'h008 : 12'h020;
    end else if (pick < 75) begin
      case ($urandom_range(5))
        0: address = 12'h000 + 12'(4 * $urandom_range(4));
        1: address = 12'h020 + 12'(4 * $urandom_range(7));
        2: address = 12'h040 + 12'(4 * $urandom_range(3));
        3: address = 12'h004;
        4: address = 12'h00C;
        default: address = 12'h010;
      endcase
    end else if (pick < 85) begin
      address = 12'h014 + 12'(4 * $urandom_range(2));
    end else begin
      address = 12'($urandom);
    end
    address[1:0] = 2'($urandom);
    return address;
  endfunction

  function automatic write_t random_write();
    write_t item;
    item.address = random_address();
    item.data = $urandom;
    if ($urandom_range(9) == 0) begin
      item.data[15:0] = 16'd0;
    end
    item.strobe = ($urandom_range(1) == 0) ? 4'hF : 4'($urandom);
    return item;
  endfunction

  // transaction bookkeeping
  write_t writes[$];
  logic [AXI_ADDR_BITS-1:0] reads[$];
  int aw_id;
  int w_id;
  int write_done;
  int ar_id;
  int read_done;
  logic [1:0] b_expected[$];
  logic [33:0] r_expected[$];

  int write_count = 0;
  int read_count = 0;
  int slverr_count = 0;
  int strobe_count = 0;
  int collision_count = 0;
  int zero_seed_count = 0;
  int axi_resets = 0;
  int core_resets = 0;
  int both_resets = 0;
  int aw_handshake_cycle[$];
  int w_handshake_cycle[$];
  int ar_handshake_cycle[$];
  int write_latency_min = 1000;
  int write_latency_max = 0;
  int read_latency_min = 1000;
  int read_latency_max = 0;
  int axi_cycle = 0;
  int back_to_back = 0;
  bit aw_fire_last = 0;

  logic       b_valid_last;
  logic [1:0] b_resp_last;
  logic       b_ready_last;
  logic       r_valid_last;
  logic [33:0] r_last;
  logic       r_ready_last;

  // axi master and checker
  always @(posedge axi_clk) begin
    bit aw_fire;
    bit w_fire;
    bit ar_fire;
    bit b_fire;
    bit r_fire;
    bit write_execute;
    bit read_execute;
    logic [32:0] read_value;
    logic [31:0] merged;
    write_t item;

    axi_cycle++;
    aw_fire = s_axi_awvalid && s_axi_awready;
    w_fire = s_axi_wvalid && s_axi_wready;
    ar_fire = s_axi_arvalid && s_axi_arready;
    b_fire = s_axi_bvalid && s_axi_bready;
    r_fire = s_axi_rvalid && s_axi_rready;
    write_execute = dut.u_axi_slave.write_execute;
    read_execute = dut.u_axi_slave.read_execute;

    if (!axi_rst_n) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid) begin
        fail("axi port active during axi reset");
      end
    end

    if (!axi_reset_pin_n) begin
      aw_id = writes.size();
      w_id = writes.size();
      write_done = writes.size();
      ar_id = reads.size();
      read_done = reads.size();
      b_expected.delete();
      r_expected.delete();
      aw_handshake_cycle.delete();
      w_handshake_cycle.delete();
      ar_handshake_cycle.delete();
    end

    // response stability under backpressure
    if (axi_rst_n && b_valid_last && !b_ready_last && !(s_axi_bvalid && s_axi_bresp == b_resp_last)) begin
      fail("write response changed while held");
    end
    if (axi_rst_n && r_valid_last && !r_ready_last && !(s_axi_rvalid && {s_axi_rresp, s_axi_rdata} == r_last)) begin
      fail("read response changed while held");
    end
    b_valid_last = s_axi_bvalid;
    b_resp_last = s_axi_bresp;
    b_ready_last = s_axi_bready;
    r_valid_last = s_axi_rvalid;
    r_last = {s_axi_rresp, s_axi_rdata};
    r_ready_last = s_axi_rready;

    // handshakes
    if (aw_fire) begin
      aw_id++;
      aw_handshake_cycle.push_back(axi_cycle);
      if (aw_fire_last) begin
        back_to_back++;
      end
    end
    aw_fire_last = aw_fire;
    if (w_fire) begin
      w_id++;
      w_handshake_cycle.push_back(axi_cycle);
    end
    if (ar_fire) begin
      ar_id++;
      ar_handshake_cycle.push_back(axi_cycle);
    end

    // reads execute before writes of the same edge take effect
    if (read_execute) begin
      if (read_done >= ar_id) begin
        fail("read executed without an accepted address");
      end else begin
        if (dut.u_axi_slave.read_address != reads[read_done][AXI_ADDR_BITS-1:2]) begin
          fail($sformatf("read executed at word %h, expected %h", dut.u_axi_slave.read_address, reads[read_done][AXI_ADDR_BITS-1:2]));
        end
        read_value = model_read(reads[read_done]);
        r_expected.push_back({read_value[32], 1'b0, read_value[31:0]});
        if (write_execute && write_done < writes.size()
            && writes[write_done].address[AXI_ADDR_BITS-1:2] == reads[read_done][AXI_ADDR_BITS-1:2]) begin
          collision_count++;
        end
        read_done++;
        if (ar_handshake_cycle.size() != 0) begin
          int latency;
          latency = axi_cycle - ar_handshake_cycle.pop_front();
          if (latency < read_latency_min) read_latency_min = latency;
          if (latency > read_latency_max) read_latency_max = latency;
        end
      end
    end

    if (write_execute) begin
      if (write_done >= aw_id || write_done >= w_id) begin
        fail("write executed before its address and data were accepted");
      end else begin
        item = writes[write_done];
        if (dut.u_axi_slave.write_address != item.address[AXI_ADDR_BITS-1:2]
            || dut.u_axi_slave.write_data != item.data
            || dut.u_axi_slave.write_strobe != item.strobe) begin
          fail("write executed with the wrong address, data or strobe");
        end
        if (b_expected.size() != 0 || s_axi_bvalid) begin
          fail("second write in flight");
        end
        b_expected.push_back(mapped(item.address) ? 2'b00 : 2'b10);
        if (item.strobe != 4'hF) begin
          strobe_count++;
        end
        if (!mapped(item.address)) begin
          slverr_count++;
        end
        merged = merge(model_read(item.address), item.data, item.strobe);
        case (item.address[AXI_ADDR_BITS-1:2])
          10'h001: model_suppress <= merged[0];
          10'h002: begin
            if (merged[SUM_BITS-1:0] == '0) begin
              zero_seed_count++;
              model_seed_threshold <= SUM_BITS'(1);
            end else begin
              model_seed_threshold <= merged[SUM_BITS-1:0];
            end
          end
          10'h003: model_latency <= merged[LATENCY_BITS-1:0];
          10'h004: model_slice_id <= merged[7:0];
          10'h008, 10'h009, 10'h00A, 10'h00B, 10'h00C, 10'h00D, 10'h00E, 10'h00F: begin
            if (int'(item.address[4:2]) < ETA_ROWS) begin
              model_rows[item.address[4:2]] <= merged[TOWER_BITS-1:0];
            end
          end
          default: ;
        endcase
        write_done++;
        write_count++;
        begin
          int first;
          int latency;
          first = aw_handshake_cycle.pop_front();
          latency = w_handshake_cycle.pop_front();
          if (latency > first) first = latency;
          latency = axi_cycle - first;
          if (latency < write_latency_min) write_latency_min = latency;
          if (latency > write_latency_max) write_latency_max = latency;
        end
      end
    end

    if (!axi_sync_rst_n) begin
      model_suppress <= 1'b0;
      model_seed_threshold <= SEED_THRESHOLD_RESET;
      model_latency <= LATENCY_RESET;
      model_slice_id <= 8'd0;
      model_rows <= '0;
    end

    // responses
    if (b_fire) begin
      if (b_expected.size() == 0) begin
        fail("unexpected write response");
      end else if (s_axi_bresp != b_expected.pop_front()) begin
        fail("wrong write response");
      end
    end
    if (r_fire) begin
      if (r_expected.size() == 0) begin
        fail("unexpected read response");
      end else begin
        logic [33:0] expected;
        expected = r_expected.pop_front();
        if (s_axi_rdata != expected[31:0] || s_axi_rresp != expected[33:32]) begin
          fail($sformatf("read returned %h/%0d, expected %h/%0d", s_axi_rdata, s_axi_rresp, expected[31:0], expected[33:32]));
        end
        if (s_axi_rresp == 2'b10) begin
          slverr_count++;
        end
        read_count++;
      end
    end

    // drive the next cycle
    if (!axi_reset_pin_n) begin
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
      s_axi_arvalid <= 1'b0;
      s_axi_bready <= 1'b0;
      s_axi_rready <= 1'b0;
    end else begin
      if (!s_axi_awvalid || aw_fire) begin
        if (!draining && (force_access || $urandom_range(99) < aw_rate)) begin
          if (aw_id >= writes.size()) writes.push_back(random_write());
          s_axi_awvalid <= 1'b1;
          s_axi_awaddr <= writes[aw_id].address;
        end else begin
          s_axi_awvalid <= 1'b0;
          s_axi_awaddr <= 12'($urandom);
        end
      end
      if (!s_axi_wvalid || w_fire) begin
        if (!draining && (force_access || $urandom_range(99) < w_rate)) begin
          if (w_id >= writes.size()) writes.push_back(random_write());
          s_axi_wvalid <= 1'b1;
          s_axi_wdata <= writes[w_id].data;
          s_axi_wstrb <= writes[w_id].strobe;
        end else begin
          s_axi_wvalid <= 1'b0;
          s_axi_wdata <= $urandom;
          s_axi_wstrb <= 4'($urandom);
        end
      end
      if (!s_axi_arvalid || ar_fire) begin
        if (!draining && (force_access || $urandom_range(99) < ar_rate)) begin
          if (ar_id >= reads.size()) reads.push_back(random_address());
          s_axi_arvalid <= 1'b1;
          s_axi_araddr <= reads[ar_id];
        end else begin
          s_axi_arvalid <= 1'b0;
          s_axi_araddr <= 12'($urandom);
        end
      end
      s_axi_bready <= draining || ($urandom_range(99) < b_ready_rate);
      s_axi_rready <= draining || ($urandom_range(99) < r_ready_rate);
    end
  end

  // slot timing and status, as the core drives them
  int core_cycle = 0;
  always @(posedge core_clk) begin
    core_cycle++;
    if (!core_rst_n) begin
      slots_running <= 1'b0;
      slot_phase <= 2'd0;
    end else if (slots_running) begin
      slot_phase <= slot_phase + 2'd1;
      if (slot_phase == 2'd3 && $urandom_range(199) == 0) begin
        slots_running <= 1'b0;
        slot_phase <= 2'd0;
      end
    end else if ($urandom_range(19) == 0) begin
      slots_running <= 1'b1;
      slot_phase <= 2'd0;
    end
    if (!core_sync_rst_n) begin
      status_occupancy <= '0;
      status_dropped_accepts <= '0;
      status_event_count <= '0;
      status_dropped_bcs <= '0;
    end else if ($urandom_range(3) == 0) begin
      status_occupancy <= 4'($urandom_range(8));
      status_dropped_accepts <= status_dropped_accepts + 32'($urandom_range(1));
      status_event_count <= 24'($urandom);
      status_dropped_bcs <= status_dropped_bcs + 16'd1;
    end
  end

  // shadow registers against the reference
  logic [CONFIG_BITS-1:0] history[HISTORY];
  logic [CONFIG_BITS-1:0] shadow_last;
  logic                   load_last;
  int settle = 0;
  int force_delay_max = 0;
  int pending_change_cycle = -1;
  logic [CONFIG_BITS-1:0] pending_value;

  always @(posedge core_clk) begin
    logic [CONFIG_BITS-1:0] shadow;
    logic [CONFIG_BITS-1:0] reference;
    bit found;

    shadow = {cfg_suppress, cfg_seed_threshold, cfg_latency, cfg_slice_id, cfg_row_thresholds};
    reference = model_config();
    history[core_cycle % HISTORY] = reference;

    if (!core_rst_n) begin
      settle = FORCE_CYCLES + 1;
      pending_change_cycle = -1;
      if (shadow != reset_config()) begin
        fail("shadow registers not at reset values during core reset");
      end
    end else if (settle > 0) begin
      settle--;
    end else begin
      found = 0;
      for (int back = 0; back <= FORCE_CYCLES; back++) begin
        if (history[(core_cycle - back + HISTORY) % HISTORY] == shadow) found = 1;
      end
      if (!found) begin
        fail("shadow register value older than the write bound allows");
      end
      if (shadow != shadow_last && !load_last) begin
        fail("shadow registers changed inside a slot");
      end
    end

    // time from a change of the register file to the matching shadow value
    if (core_rst_n && pending_change_cycle >= 0 && shadow == pending_value) begin
      if (core_cycle - pending_change_cycle > force_delay_max) force_delay_max = core_cycle - pending_change_cycle;
      pending_change_cycle = -1;
    end
    if (core_rst_n && reference != history[(core_cycle - 1 + HISTORY) % HISTORY]) begin
      pending_change_cycle = core_cycle;
      pending_value = reference;
    end

    shadow_last = shadow;
    load_last = !slots_running || slot_phase == 2'd3;
  end

  // reset sequence and epochs
  task automatic axi_cycles(input int count);
    repeat (count) @(posedge axi_clk);
  endtask

  task automatic check_ports_idle(input string which);
    if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid) begin
      fail({"axi port not idle at once after ", which, " reset"});
    end
  endtask

  initial begin
    int epochs;
    int kind;
    int length;
    int offset;

    if (!$value$plusargs("epochs=%d", epochs)) epochs = 60;

    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_araddr = '0;
    slot_phase = 2'd0;
    slots_running = 1'b0;
    status_occupancy = '0;
    status_dropped_accepts = '0;
    status_event_count = '0;
    status_dropped_bcs = '0;
    model_suppress = 1'b0;
    model_seed_threshold = SEED_THRESHOLD_RESET;
    model_latency = LATENCY_RESET;
    model_slice_id = 8'd0;
    model_rows = '0;
    aw_id = 0;
    w_id = 0;
    write_done = 0;
    ar_id = 0;
    read_done = 0;
    b_valid_last = 1'b0;
    b_ready_last = 1'b0;
    r_valid_last = 1'b0;
    r_ready_last = 1'b0;
    shadow_last = '0;
    load_last = 1'b1;

    // Both resets are asserted at their minimum length once the synchronizers have released, so that
    // the asynchronous resets see an edge also from a random start state.
    core_reset_pin_n = 1'b1;
    axi_reset_pin_n = 1'b1;
    #37;
    core_reset_pin_n = 1'b0;
    axi_reset_pin_n = 1'b0;
    #0.5;
    checking = 1'b1;
    #47.5;
    core_reset_pin_n = 1'b1;
    axi_reset_pin_n = 1'b1;

    for (int epoch = 0; epoch < epochs; epoch++) begin
      aw_rate = (epoch % 4 == 0) ? 100 : $urandom_range(20, 100);
      w_rate = (epoch % 4 == 0) ? 100 : $urandom_range(20, 100);
      ar_rate = (epoch % 4 == 0) ? 100 : $urandom_range(20, 100);
      b_ready_rate = (epoch % 4 == 0) ? 100 : $urandom_range(5, 100);
      r_ready_rate = (epoch % 4 == 0) ? 100 : $urandom_range(5, 100);
      axi_cycles($urandom_range(100, 400));

      // one reset, alone or together, at its minimum length half of the time
      kind = epoch % 3;
      offset = $urandom_range(1, 11);
      #(offset);
      if (kind == 0 || kind == 2) begin
        length = ($urandom_range(1) == 0) ? 4 : $urandom_range(5, 12);
        axi_reset_pin_n = 1'b0;
        if (kind == 2) core_reset_pin_n = 1'b0;
        #0.5;
        check_ports_idle("axi");
        #(12 * length - 0.5);
        axi_reset_pin_n = 1'b1;
        if (kind == 2) core_reset_pin_n = 1'b1;
        if (kind == 0) axi_resets++;
        else both_resets++;
      end else begin
        length = ($urandom_range(1) == 0) ? 4 : $urandom_range(5, 20);
        core_reset_pin_n = 1'b0;
        #(6 * length);
        core_reset_pin_n = 1'b1;
        core_resets++;
      end

      // an access in the first cycles after the reset ends
      force_access = 1'b1;
      axi_cycles(4);
      force_access = 1'b0;
    end

    // drain and check that nothing is left
    draining = 1'b1;
    axi_cycles(100);
    if (b_expected.size() != 0 || r_expected.size() != 0 || write_done != aw_id || write_done != w_id || read_done != ar_id) begin
      fail("transactions left at the end of the run");
    end

    $display("writes %0d, reads %0d, error responses %0d, partial strobes %0d, zero seed writes %0d",
             write_count, read_count, slverr_count, strobe_count, zero_seed_count);
    $display("same-address read and write in one cycle %0d, back-to-back address handshakes %0d",
             collision_count, back_to_back);
    $display("resets: axi alone %0d, core alone %0d, both %0d", axi_resets, core_resets, both_resets);
    $display("handshake to execution, axi cycles: write %0d..%0d, read %0d..%0d",
             write_latency_min, write_latency_max, read_latency_min, read_latency_max);
    $display("register change to shadow value, core cycles: at most %0d", force_delay_max);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
