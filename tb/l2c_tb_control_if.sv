`timescale 1ns/1ps

interface l2c_tb_control_if (
  input logic clk,
  input logic ring_clk
);
  logic rst_n;
  logic ring_rst_n;
  logic test_mode;
  logic m_axi_busy;
  longint cycle;
  longint ring_cycle;
  longint first_ready;

  initial begin
    rst_n = 0;
    ring_rst_n = 0;
    test_mode = 0;
    cycle = 0;
    first_ready = -1;
    ring_cycle = 0;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;
endinterface
