`timescale 1ns / 1ps

// Stuck-at capture through the bank clock gates of a gate netlist of ircr, held to bank_gates.svh

module ircr_capture_tb;

  `include "scan_chains.svh"
  `include "bank_gates.svh"

  // Shift and capture at 25 MHz, clk and aclk together, as the test modes' constraints have it
  localparam real PERIOD_NS = 40.0;

  logic              clk = 0;
  logic              aclk = 0;
  logic              tck = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Test mode throughout, with the resets released at the ports that test_mode hands them to
  logic scan_en = 1;
  logic test_mode = 1;
  logic rst_n = 1;
  logic aresetn = 1;
  logic trst_n = 0;

  // Data inputs, set with each pattern
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 0;
  logic        s_axis_tlast = 0;
  logic [12:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 0;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 0;
  logic        s_axil_bready = 0;
  logic [12:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 0;
  logic        s_axil_rready = 0;
  logic        tms = 0;
  logic        tdi = 0;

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
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .tck            (tck),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .trst_n         (trst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // One clock pulse on clk and aclk, with the inputs changed while the clocks are low
  task automatic pulse();
    #(PERIOD_NS / 2.0);
    clk = 1;
    aclk = 1;
    #(PERIOD_NS / 2.0);
    clk = 0;
    aclk = 0;
  endtask

  // Pattern 0 is all zeros and pattern 1 all ones. The rest are random, with the share of ones
  // stepping through 1/2, 1/4, 3/4, 1/8 and 7/8, because an enable decoded from many bits is
  // seldom reached with even odds.
  function automatic bit pattern_bit(int pattern);
    int ones [0:4] = '{4, 2, 6, 1, 7};
    if (pattern == 0)
      return 0;
    if (pattern == 1)
      return 1;
    return $urandom_range(7, 0) < ones[(pattern - 2) % 5];
  endfunction

  task automatic set_inputs(int pattern);
    for (int b = 0; b < 32; b++) begin
      s_axis_tdata[b] = pattern_bit(pattern);
      s_axil_wdata[b] = pattern_bit(pattern);
    end
    for (int b = 0; b < 13; b++) begin
      s_axil_awaddr[b] = pattern_bit(pattern);
      s_axil_araddr[b] = pattern_bit(pattern);
    end
    for (int b = 0; b < 4; b++)
      s_axil_wstrb[b] = pattern_bit(pattern);
    s_axis_tvalid = pattern_bit(pattern);
    s_axis_tlast = pattern_bit(pattern);
    s_axil_awvalid = pattern_bit(pattern);
    s_axil_wvalid = pattern_bit(pattern);
    s_axil_bready = pattern_bit(pattern);
    s_axil_arvalid = pattern_bit(pattern);
    s_axil_rready = pattern_bit(pattern);
    tms = pattern_bit(pattern);
    tdi = pattern_bit(pattern);
  endtask

  bit enable [0:GATES-1];
  bit d [0:BANK_FLOPS-1];
  bit q [0:BANK_FLOPS-1];
  bit clock [0:BANK_FLOPS-1];
  bit d_after [0:BANK_FLOPS-1];
  bit captured [0:BANK_FLOPS-1];
  int low [0:GATES-1];
  int low_moved [0:GATES-1];
  int high [0:GATES-1];
  int high_moved [0:GATES-1];
  int clock_errors [0:GATES-1];
  int data_errors [0:GATES-1];
  int first_error [0:GATES-1];
  int patterns = 5000;
  int passed = 0;
  int failed = 0;
  logic [CHAINS-1:0] bits;

  initial begin
    int seed;
    bit moved;
    string missing;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("patterns=%d", patterns));
    void'($urandom(seed));
    for (int g = 0; g < GATES; g++) begin
      low[g] = 0;
      low_moved[g] = 0;
      high[g] = 0;
      high_moved[g] = 0;
      clock_errors[g] = 0;
      data_errors[g] = 0;
      first_error[g] = -1;
    end
    #(PERIOD_NS);

    for (int pattern = 0; pattern < patterns; pattern++) begin

      // Load the chains
      scan_en = 1;
      set_inputs(pattern);
      for (int t = 0; t < LONGEST; t++) begin
        for (int c = 0; c < CHAINS; c++)
          bits[c] = pattern_bit(pattern);
        scan_in = bits;
        pulse();
      end

      // Capture, with the flops' clock pins read halfway through the pulse
      scan_en = 0;
      #(PERIOD_NS / 2.0);
      sample_enables(enable);
      sample_bank(d, q);
      clk = 1;
      aclk = 1;
      #(PERIOD_NS / 4.0);
      sample_clocks(clock);
      #(PERIOD_NS / 4.0);
      clk = 0;
      aclk = 0;
      #1;
      sample_bank(d_after, captured);

      // A held flop keeps Q and sees no clock edge, a loading flop takes D
      for (int g = 0; g < GATES; g++) begin
        moved = 0;
        for (int f = FIRST_FLOP[g]; f < FIRST_FLOP[g + 1]; f++) begin
          if (d[f] != q[f])
            moved = 1;
          if (clock[f] != enable[g])
            clock_errors[g]++;
          if (captured[f] != (enable[g] ? d[f] : q[f]))
            data_errors[g]++;
          if (first_error[g] < 0 && (clock_errors[g] > 0 || data_errors[g] > 0))
            first_error[g] = f;
        end
        if (enable[g]) begin
          high[g]++;
          high_moved[g] += moved;
        end else begin
          low[g]++;
          low_moved[g] += moved;
        end
      end
    end

    // A gate is judged once held and once loading a flop whose D differs from Q. Held banks often
    // have D equal to Q, as synthesis keeps the enable's mux in front of them, so a hold is judged
    // on the clock pins as well and counts without a differing D.
    for (int g = 0; g < GATES; g++) begin
      missing = "";
      if (low[g] == 0)
        missing = ", never seen held";
      if (high_moved[g] == 0)
        missing = {missing, ", never seen loading a D unlike Q"};
      if (first_error[g] < 0 && missing == "") begin
        $display("pass  %s: %0d flops, enable low in %0d patterns (%0d with D unlike Q), high in %0d (%0d)",
                 GATE_NAME[g], FIRST_FLOP[g + 1] - FIRST_FLOP[g], low[g], low_moved[g], high[g], high_moved[g]);
        passed++;
      end else begin
        $display("FAIL  %s: %0d flops, enable low in %0d patterns (%0d with D unlike Q), high in %0d (%0d)%s%s",
                 GATE_NAME[g], FIRST_FLOP[g + 1] - FIRST_FLOP[g], low[g], low_moved[g], high[g], high_moved[g],
                 first_error[g] < 0 ? "" : $sformatf(", %0d clock pins and %0d captures wrong, first at %s",
                                                     clock_errors[g], data_errors[g], FLOP_NAME[first_error[g]]),
                 missing);
        failed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
