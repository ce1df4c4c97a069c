`timescale 1ns/10ps

module scan_shift_tb;
  localparam int CHAINS = 8;
  localparam real HALF_PERIOD = 20.0;
  localparam int MARGIN = 256;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic scan_en = 1'b1;

  always #(HALF_PERIOD) clk = ~clk;
  always #(HALF_PERIOD) ring_clk = ~ring_clk;

  // every functional input held idle; resets inactive, so the flops start unknown
  vltava_l2c dut (
    .clk(clk), .rst_n(1'b1), .ring_clk(ring_clk), .ring_rst_n(1'b1),
    .test_mode(1'b1), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
    .s_axi_awid('0), .s_axi_awaddr('0), .s_axi_awlen('0), .s_axi_awsize('0), .s_axi_awburst('0),
    .s_axi_awvalid(1'b0), .s_axi_awready(),
    .s_axi_wdata('0), .s_axi_wstrb('0), .s_axi_wlast(1'b0), .s_axi_wvalid(1'b0), .s_axi_wready(),
    .s_axi_bid(), .s_axi_bresp(), .s_axi_bvalid(), .s_axi_bready(1'b0),
    .s_axi_arid('0), .s_axi_araddr('0), .s_axi_arlen('0), .s_axi_arsize('0), .s_axi_arburst('0),
    .s_axi_arvalid(1'b0), .s_axi_arready(),
    .s_axi_rid(), .s_axi_rdata(), .s_axi_rresp(), .s_axi_rlast(), .s_axi_rvalid(), .s_axi_rready(1'b0),
    .m_axi_awid(), .m_axi_awaddr(), .m_axi_awlen(), .m_axi_awsize(), .m_axi_awburst(), .m_axi_awvalid(),
    .m_axi_awready(1'b0),
    .m_axi_wdata(), .m_axi_wstrb(), .m_axi_wlast(), .m_axi_wvalid(), .m_axi_wready(1'b0),
    .m_axi_bid('0), .m_axi_bresp('0), .m_axi_bvalid(1'b0), .m_axi_bready(),
    .m_axi_arid(), .m_axi_araddr(), .m_axi_arlen(), .m_axi_arsize(), .m_axi_arburst(), .m_axi_arvalid(),
    .m_axi_arready(1'b0),
    .m_axi_rid('0), .m_axi_rdata('0), .m_axi_rresp('0), .m_axi_rlast(1'b0), .m_axi_rvalid(1'b0),
    .m_axi_rready(),
    .stash_valid(1'b0), .stash_ready(), .stash_data('0), .stash_addr('0), .stash_lock(1'b0),
    .ring_in_valid(1'b0), .ring_in_data('0), .ring_out_valid(), .ring_out_data()
  );

`ifdef GATE_HOLD
  // every clock gate's GATE pin forced low, from the netlist's own list
  `include `GATE_HOLD

  int netlist_gates;
  int held = 0;
  int closed = 0;
  int opened = 0;
  int gate_errors = 0;
  int shown = 0;

  task automatic report_gates(string what, logic [GATES-1:0] failed);
    for (int gate = 0; gate < GATES; gate++) begin
      if (failed[gate]) begin
        gate_errors++;
        shown++;
        if (shown <= 20) $error("clock gate %s: %s", GATE_NAMES[gate], what);
      end
    end
  endtask

  // closed with scan_en low, then opened by scan_en alone
  task automatic check_gates();
    logic [GATES-1:0] failed;
    string count;
    if (!$value$plusargs("netlist_gates=%s", count) || count.len() == 0 || count != $sformatf("%0d", count.atoi())) begin
      $fatal(1, "no gate count of the netlist in +netlist_gates=N");
    end
    netlist_gates = count.atoi();
    if (GATES != netlist_gates) begin
      gate_errors++;
      $error("the netlist has %0d clock gates, the hold list %0d", netlist_gates, GATES);
    end
    @(posedge clk);
    #(HALF_PERIOD / 2);
    for (int gate = 0; gate < GATES; gate++) begin
      failed[gate] = gate_enable[gate] !== 1'b0;
      held += !failed[gate];
    end
    report_gates("GATE pin not held at 0", failed);
    for (int gate = 0; gate < GATES; gate++) begin
      failed[gate] = gate_clock[gate] !== 1'b0;
      closed += !failed[gate];
    end
    report_gates("clock passes with GATE and scan_en low", failed);
    @(negedge clk);
    scan_en = 1'b1;
    @(posedge clk);
    #(HALF_PERIOD / 2);
    for (int gate = 0; gate < GATES; gate++) begin
      failed[gate] = gate_clock[gate] !== 1'b1;
      opened += !failed[gate];
    end
    report_gates("clock stopped with scan_en high and GATE low", failed);
    if (held == 0 && netlist_gates > 0) begin
      gate_errors++;
      $error("none of the netlist's %0d clock gates is held low", netlist_gates);
    end
    $display("clock gates: %0d in the netlist, %0d held low, %0d closed by scan_en low, %0d opened by scan_en high",
             netlist_gates, held, closed, opened);
  endtask

  // scan_en starts low here, so that the gates are first seen closed
  initial scan_en = 1'b0;

  // the hold and the open gates kept through the shift
  bit shifting = 1'b0;

  always @(posedge clk) begin
    logic [GATES-1:0] failed;
    if (shifting) begin
      #(HALF_PERIOD / 2);
      for (int gate = 0; gate < GATES; gate++) failed[gate] = gate_enable[gate] !== 1'b0;
      report_gates("GATE pin released during the shift", failed);
      for (int gate = 0; gate < GATES; gate++) failed[gate] = gate_clock[gate] !== 1'b1;
      report_gates("clock stopped during the shift", failed);
    end
  end
`endif

  // chain lengths from the stitching step's list
  int length [CHAINS];
  string chain_file;

  initial begin
    int handle;
    int chain;
    int position;
    string clock_name;
    string instance_name;
    string line;

    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "no +chains=FILE");
    end
    handle = $fopen(chain_file, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", chain_file);
    end
    foreach (length[i]) length[i] = 0;
    while ($fgets(line, handle)) begin
      if (line.len() == 0 || line[0] == "#") continue;
      if ($sscanf(line, "%d %s %d %s", chain, clock_name, position, instance_name) != 4) begin
        $fatal(1, "unparsed line in %s: %s", chain_file, line);
      end
      if (chain < 0 || chain >= CHAINS || position != length[chain]) begin
        $fatal(1, "chain %0d position %0d out of order in %s", chain, position, chain_file);
      end
      length[chain]++;
    end
    $fclose(handle);
  end

  // pattern: a 0011 flush, then a 31-bit LFSR seeded per chain
  logic pattern [CHAINS][$];

  task automatic make_patterns(int cycles);
    logic [30:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 31'h1234567 ^ (31'(chain + 1) * 31'h9e3779b);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (cycle < 16) begin
          pattern[chain].push_back(logic'((cycle >> 1) & 1));
        end else begin
          state = {state[29:0], state[30] ^ state[27]};
          pattern[chain].push_back(state[0]);
        end
      end
    end
  endtask

  int cycles;
  int errors = 0;
  int compared [CHAINS];
  int mismatches [CHAINS];
  logic expected;

  initial begin
    #1;
    cycles = 0;
    foreach (length[i]) begin
      if (length[i] == 0) $fatal(1, "chain %0d is empty in %s", i, chain_file);
      cycles = (length[i] > cycles) ? length[i] : cycles;
      compared[i] = 0;
      mismatches[i] = 0;
    end
    cycles += MARGIN;
    make_patterns(cycles);
    for (int chain = 0; chain < CHAINS; chain++) begin
`ifdef GATE_HOLD
      $display("chain %0d: %0d flops, %0d behind clock gates", chain, length[chain], GATED_FLOPS[chain]);
`else
      $display("chain %0d: %0d flops", chain, length[chain]);
`endif
    end
`ifdef GATE_HOLD
    check_gates();
    shifting = 1'b1;
`endif

    // drive on the falling edge, compare before the next rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = pattern[chain][cycle - length[chain]];
          if (scan_out[chain] !== expected) begin
            errors++;
            mismatches[chain]++;
            if (errors <= 20) begin
              $error("chain %0d, cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
          compared[chain]++;
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
`ifdef GATE_HOLD
      $display("chain %0d: %0d bits compared, %0d mismatches", chain, compared[chain], mismatches[chain]);
`else
      $display("chain %0d: %0d bits compared", chain, compared[chain]);
`endif
    end
`ifdef GATE_HOLD
    shifting = 1'b0;
    if (gate_errors == 0) begin
      $display("GATE HOLD PASS: %0d of %0d clock gates held low for %0d cycles, opened by scan_en alone",
               held, netlist_gates, cycles);
    end else begin
      $error("GATE HOLD FAIL: %0d failed gate checks", gate_errors);
    end
`endif
    if (errors == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d cycles", CHAINS, cycles);
    end else begin
      $error("SCAN SHIFT FAIL: %0d mismatches", errors);
    end
    $finish;
  end
endmodule
