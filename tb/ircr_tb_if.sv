`timescale 1ns / 1ps

// Inputs of ircr with its clocks, as the testbench classes drive them

interface ircr_tb_if;
  logic        clk;
  logic        aclk;
  logic        tck;
  real         aclk_rise_ns;

  logic        rst_n;
  logic        aresetn;
  logic        trst_n;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;

  logic [31:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tlast;

  logic [12:0] s_axil_awaddr;
  logic        s_axil_awvalid;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_bready;
  logic [12:0] s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_rready;

  logic        tms;
  logic        tdi;
endinterface
