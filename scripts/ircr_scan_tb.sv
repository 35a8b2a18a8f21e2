`timescale 1ns / 1ps

// Scan shift through every chain of a gate netlist of ircr, held to the chains of scan_chains.svh

module ircr_scan_tb;

  `include "scan_chains.svh"

  // Shift at 25 MHz, clk and aclk together, as the shift mode's constraints have it
  localparam real PERIOD_NS = 40.0;

  logic              clk = 0;
  logic              aclk = 0;
  logic              tck = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Shift mode: scan_en and test_mode high, resets released at the ports that test_mode hands them to
  logic scan_en = 1;
  logic test_mode = 1;
  logic rst_n = 1;
  logic aresetn = 1;
  logic trst_n = 0;

  wire        s_axis_tready;
  wire        s_axil_awready;
  wire        s_axil_wready;
  wire [1:0]  s_axil_bresp;
  wire        s_axil_bvalid;
  wire        s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0]  s_axil_rresp;
  wire        s_axil_rvalid;
  wire        irq;
  wire        tdo;

  ircr dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .aclk           (aclk),
    .aresetn        (aresetn),
    .s_axis_tdata   (32'd0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tlast   (1'b0),
    .s_axis_tready  (s_axis_tready),
    .s_axil_awaddr  (13'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_araddr  (13'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .irq            (irq),
    .tck            (tck),
    .tms            (1'b1),
    .tdi            (1'b0),
    .tdo            (tdo),
    .trst_n         (trst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // One shift: the chain inputs change while the clocks are low, and scan_out is read before the rising edge
  logic [CHAINS-1:0] seen;

  task automatic shift(input logic [CHAINS-1:0] bits);
    scan_in = bits;
    #(PERIOD_NS / 2.0);
    seen = scan_out;
    clk = 1;
    aclk = 1;
    #(PERIOD_NS / 2.0);
    clk = 0;
    aclk = 0;
  endtask

  int  measured [0:CHAINS-1];
  int  out_errors [0:CHAINS-1];
  int  flop_errors [0:CHAINS-1];
  int  first_bad_flop [0:CHAINS-1];
  bit  pattern [0:CHAINS-1][0:2*LONGEST-1];
  bit  state [0:CHAINS-1][0:LONGEST-1];
  bit  wrong [0:CHAINS-1][0:LONGEST-1];
  bit  invert [0:CHAINS-1][0:LONGEST-1];
  int  passed = 0;
  int  failed = 0;
  logic [CHAINS-1:0] bits;

  initial begin
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    #(PERIOD_NS);

    // Chain lengths: flush with zeros, then time a single one to each scan_out
    for (int t = 0; t < LONGEST + 8; t++)
      shift('0);
    for (int c = 0; c < CHAINS; c++)
      measured[c] = -1;
    for (int t = 0; t <= 2 * LONGEST + 8; t++) begin
      shift(t == 0 ? '1 : '0);
      for (int c = 0; c < CHAINS; c++) begin
        if (t > 0 && measured[c] < 0 && seen[c] !== OUT_INVERT[c])
          measured[c] = t;
      end
    end

    // A random pattern through every chain. Each flop's state is read after every shift once the
    // chains are full, because a single read misses two flops that changed places whenever the
    // pattern holds the same bit at both.
    for (int c = 0; c < CHAINS; c++) begin
      out_errors[c] = 0;
      flop_errors[c] = 0;
      first_bad_flop[c] = -1;
      for (int t = 0; t < 2 * LONGEST; t++)
        pattern[c][t] = 1'($urandom_range(1, 0));
      for (int p = 0; p < LONGEST; p++)
        wrong[c][p] = 0;
    end
    for (int t = 0; t < 2 * LONGEST; t++) begin
      for (int c = 0; c < CHAINS; c++)
        bits[c] = pattern[c][t];
      shift(bits);
      for (int c = 0; c < CHAINS; c++) begin
        if (t >= LENGTH[c] && seen[c] !== (pattern[c][t - LENGTH[c]] ^ OUT_INVERT[c]))
          out_errors[c]++;
      end
      if (t >= LONGEST - 1) begin
        #1;
        sample_flops(state, invert);
        for (int c = 0; c < CHAINS; c++) begin
          for (int p = 0; p < LENGTH[c]; p++) begin
            if (!wrong[c][p] && state[c][p] !== (pattern[c][t - p] ^ invert[c][p])) begin
              wrong[c][p] = 1;
              flop_errors[c]++;
              if (first_bad_flop[c] < 0 || p < first_bad_flop[c])
                first_bad_flop[c] = p;
            end
          end
        end
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      if (measured[c] == LENGTH[c] && out_errors[c] == 0 && flop_errors[c] == 0) begin
        $display("pass  chain %0d: %0d flops, %0d bits shifted through", c, LENGTH[c], 2 * LONGEST);
        passed++;
      end else begin
        $display("FAIL  chain %0d: length %0d where %0d flops are listed, %0d bits wrong at scan_out, %0d flops wrong%s",
                 c, measured[c], LENGTH[c], out_errors[c], flop_errors[c],
                 first_bad_flop[c] < 0 ? "" : $sformatf(" from position %0d", first_bad_flop[c]));
        failed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
