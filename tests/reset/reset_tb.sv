`timescale 1ns/1ps

module reset_tb;
  localparam real CORE_HALF = 4.1665;
  localparam real RING_HALF = 25.0;
  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 600;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  always #(CORE_HALF) clk = ~clk;
  always #(RING_HALF) ring_clk = ~ring_clk;

  logic        s_axi_awready;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_arready;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rlast;
  logic        s_axi_rvalid;
  logic        m_axi_awvalid;
  logic        m_axi_wlast;
  logic        m_axi_wvalid;
  logic        m_axi_bready;
  logic        m_axi_arvalid;
  logic        m_axi_rready;
  logic        stash_ready;
  logic        ring_out_valid;
  logic [7:0]  scan_out;

  // inputs idle: no request, every sink ready, data and test pins low
  vltava_l2c dut (
    .clk(clk), .rst_n(rst_n), .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(8'h00), .scan_out(scan_out),
    .s_axi_awid('0), .s_axi_awaddr('0), .s_axi_awlen('0), .s_axi_awsize('0), .s_axi_awburst('0),
    .s_axi_awvalid(1'b0), .s_axi_awready(s_axi_awready),
    .s_axi_wdata('0), .s_axi_wstrb('0), .s_axi_wlast(1'b0), .s_axi_wvalid(1'b0), .s_axi_wready(s_axi_wready),
    .s_axi_bid(), .s_axi_bresp(s_axi_bresp), .s_axi_bvalid(s_axi_bvalid), .s_axi_bready(1'b1),
    .s_axi_arid('0), .s_axi_araddr('0), .s_axi_arlen('0), .s_axi_arsize('0), .s_axi_arburst('0),
    .s_axi_arvalid(1'b0), .s_axi_arready(s_axi_arready),
    .s_axi_rid(), .s_axi_rdata(), .s_axi_rresp(s_axi_rresp), .s_axi_rlast(s_axi_rlast), .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b1),
    .m_axi_awid(), .m_axi_awaddr(), .m_axi_awlen(), .m_axi_awsize(), .m_axi_awburst(),
    .m_axi_awvalid(m_axi_awvalid), .m_axi_awready(1'b1),
    .m_axi_wdata(), .m_axi_wstrb(), .m_axi_wlast(m_axi_wlast), .m_axi_wvalid(m_axi_wvalid), .m_axi_wready(1'b1),
    .m_axi_bid('0), .m_axi_bresp('0), .m_axi_bvalid(1'b0), .m_axi_bready(m_axi_bready),
    .m_axi_arid(), .m_axi_araddr(), .m_axi_arlen(), .m_axi_arsize(), .m_axi_arburst(),
    .m_axi_arvalid(m_axi_arvalid), .m_axi_arready(1'b1),
    .m_axi_rid('0), .m_axi_rdata('0), .m_axi_rresp('0), .m_axi_rlast(1'b0), .m_axi_rvalid(1'b0),
    .m_axi_rready(m_axi_rready),
    .stash_valid(1'b0), .stash_ready(stash_ready), .stash_data('0), .stash_addr('0), .stash_lock(1'b0),
    .ring_in_valid(1'b0), .ring_in_data('0), .ring_out_valid(ring_out_valid), .ring_out_data()
  );

  int errors = 0;
  int checks = 0;
  int unknown [string];
  string first_seen [string];

  task automatic check_known(string signal, logic [7:0] value, int width, string phase);
    checks++;
    for (int i = 0; i < width; i++) begin
      if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
        errors++;
        if (!unknown.exists(signal)) begin
          unknown[signal] = 0;
          first_seen[signal] = phase;
        end
        unknown[signal]++;
        return;
      end
    end
  endtask

  task automatic check_core(string phase);
    check_known("s_axi_awready", 8'(s_axi_awready), 1, phase);
    check_known("s_axi_wready", 8'(s_axi_wready), 1, phase);
    check_known("s_axi_bvalid", 8'(s_axi_bvalid), 1, phase);
    check_known("s_axi_bresp", 8'(s_axi_bresp), 2, phase);
    check_known("s_axi_arready", 8'(s_axi_arready), 1, phase);
    check_known("s_axi_rvalid", 8'(s_axi_rvalid), 1, phase);
    check_known("s_axi_rlast", 8'(s_axi_rlast), 1, phase);
    check_known("s_axi_rresp", 8'(s_axi_rresp), 2, phase);
    check_known("m_axi_awvalid", 8'(m_axi_awvalid), 1, phase);
    check_known("m_axi_wvalid", 8'(m_axi_wvalid), 1, phase);
    check_known("m_axi_wlast", 8'(m_axi_wlast), 1, phase);
    check_known("m_axi_bready", 8'(m_axi_bready), 1, phase);
    check_known("m_axi_arvalid", 8'(m_axi_arvalid), 1, phase);
    check_known("m_axi_rready", 8'(m_axi_rready), 1, phase);
    check_known("stash_ready", 8'(stash_ready), 1, phase);
    check_known("scan_out", scan_out, 8, phase);
  endtask

  task automatic check_ring(string phase);
    check_known("ring_out_valid", 8'(ring_out_valid), 1, phase);
  endtask

  // +withhold=core or +withhold=ring leaves that reset unasserted, to show that the check catches it
  string withhold = "none";

  initial begin
    void'($value$plusargs("withhold=%s", withhold));
    if (withhold != "none" && withhold != "core" && withhold != "ring") begin
      $fatal(1, "unknown +withhold=%s", withhold);
    end

    // both resets asserted apart from any edge, held, and released one after the other
    #3;
    if (withhold != "core") rst_n = 1'b0;
    #7;
    if (withhold != "ring") ring_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge ring_clk);
    #2;
    rst_n = 1'b1;
    #11;
    ring_rst_n = 1'b1;

    fork
      begin
        for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
          @(negedge clk);
          check_core($sformatf("core cycle %0d after release", cycle));
        end
      end
      begin
        for (int cycle = 0; cycle < CHECK_CYCLES / 6; cycle++) begin
          @(negedge ring_clk);
          check_ring($sformatf("ring cycle %0d after release", cycle));
        end
      end
    join

    foreach (unknown[signal]) begin
      $error("%s unknown in %0d checks, first in %s", signal, unknown[signal], first_seen[signal]);
    end
    if (errors == 0) begin
      $display("RESET CHECK PASS: %0d checks over %0d core cycles, reset withheld: %s", checks, CHECK_CYCLES, withhold);
    end else begin
      $error("RESET CHECK FAIL: %0d of %0d checks found X or Z, reset withheld: %s", errors, checks, withhold);
    end
    $finish;
  end
endmodule
