`timescale 1ns / 1ps

// Control outputs of ircr after each reset at its minimum length, from an unknown start, in four states

module ircr_reset_x_tb;

  localparam real CLK_NS = 8.695;
  localparam real TCK_NS = 50.0;

  logic clk = 0;
  logic aclk = 0;
  logic tck = 0;
  logic rst_n = 0;
  logic aresetn = 0;
  logic trst_n = 0;

  logic [12:0] awaddr = '0;
  logic        awvalid = 0;
  logic [31:0] wdata = '0;
  logic        wvalid = 0;
  logic [12:0] araddr = '0;
  logic        arvalid = 0;
  logic        tms = 1;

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
  wire [7:0]  scan_out;

  ircr dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .aclk           (aclk),
    .aresetn        (aresetn),
    .s_axis_tdata   (32'd0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tlast   (1'b0),
    .s_axis_tready  (s_axis_tready),
    .s_axil_awaddr  (awaddr),
    .s_axil_awvalid (awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (wdata),
    .s_axil_wstrb   (4'hF),
    .s_axil_wvalid  (wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_araddr  (araddr),
    .s_axil_arvalid (arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .irq            (irq),
    .tck            (tck),
    .tms            (tms),
    .tdi            (1'b0),
    .tdo            (tdo),
    .trst_n         (trst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // clk, aclk at half its rate with rising edges together, and tck on its own
  initial forever begin
    #(CLK_NS / 2.0);
    clk = 1;
    aclk = !aclk;
    #(CLK_NS / 2.0);
    clk = 0;
  end

  initial begin
    #13.1;
    forever begin
      tck = 1;
      #(TCK_NS / 2.0);
      tck = 0;
      #(TCK_NS / 2.0);
    end
  end

  // Each reset held for exactly its minimum length from the start: 4 clk cycles, 4 aclk cycles, one tck period
  bit core_out = 0;
  bit bus_out = 0;
  bit tap_out = 0;

  initial begin
    repeat (4) @(posedge clk);
    #1 rst_n = 1;
    core_out = 1;
  end

  initial begin
    repeat (4) @(posedge aclk);
    #1 aresetn = 1;
    bus_out = 1;
  end

  initial begin
    @(posedge tck);
    #1 trst_n = 1;
    tap_out = 1;
  end

  // Each output counts from its own domain's release on
  localparam int OUTPUTS = 10;
  string names [0:OUTPUTS-1] = '{"s_axis_tready", "s_axil_awready", "s_axil_wready", "s_axil_bresp",
                                  "s_axil_bvalid", "s_axil_arready", "s_axil_rresp", "s_axil_rvalid", "irq", "tdo"};
  int    unknown [0:OUTPUTS-1];
  real   first_ns [0:OUTPUTS-1];
  int    samples [0:OUTPUTS-1];

  function automatic void sample(int index, logic [1:0] value, bit armed);
    if (!armed)
      return;
    samples[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0)
        first_ns[index] = $realtime;
      unknown[index]++;
    end
  endfunction

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown[i] = 0;
      samples[i] = 0;
    end
  end

  always @(negedge clk) begin
    sample(0, {1'b0, s_axis_tready}, core_out);
    sample(1, {1'b0, s_axil_awready}, bus_out);
    sample(2, {1'b0, s_axil_wready}, bus_out);
    sample(3, s_axil_bresp, bus_out);
    sample(4, {1'b0, s_axil_bvalid}, bus_out);
    sample(5, {1'b0, s_axil_arready}, bus_out);
    sample(6, s_axil_rresp, bus_out);
    sample(7, {1'b0, s_axil_rvalid}, bus_out);
    sample(8, {1'b0, irq}, bus_out);
  end

  always @(posedge tck)
    sample(9, {1'b0, tdo}, tap_out);

  // The accesses below must be answered, or the responses were never driven
  bit written = 0;
  bit read = 0;

  always @(posedge aclk) begin
    if (s_axil_bvalid === 1'b1)
      written = 1;
    if (s_axil_rvalid === 1'b1)
      read = 1;
  end

  // A register write and read once every reset is over, so the responses switch too
  int passed = 0;
  int failed = 0;

  initial begin
    wait (core_out && bus_out && tap_out);
    repeat (8) @(posedge aclk);
    awaddr = 13'h008;
    wdata = 32'h0000_0002;
    awvalid = 1;
    wvalid = 1;
    @(posedge aclk);
    while (!(s_axil_awready === 1'b1 && s_axil_wready === 1'b1) && $realtime < 2000.0)
      @(posedge aclk);
    #1;
    awvalid = 0;
    wvalid = 0;
    repeat (8) @(posedge aclk);
    araddr = 13'h000;
    arvalid = 1;
    @(posedge aclk);
    while (s_axil_arready !== 1'b1 && $realtime < 3000.0)
      @(posedge aclk);
    #1;
    arvalid = 0;

    // A few TAP states, so tdo is read outside Test-Logic-Reset as well
    @(negedge tck);
    tms = 0;
    repeat (4) @(negedge tck);
    tms = 1;
    repeat (8) @(posedge aclk);

    for (int i = 0; i < OUTPUTS; i++) begin
      if (samples[i] > 0 && unknown[i] == 0) begin
        $display("pass  %s known in all %0d samples after its reset", names[i], samples[i]);
        passed++;
      end else if (samples[i] == 0) begin
        $display("FAIL  %s was never sampled", names[i]);
        failed++;
      end else begin
        $display("FAIL  %s unknown in %0d of %0d samples after its reset, first at %0.1f ns", names[i],
                 unknown[i], samples[i], first_ns[i]);
        failed++;
      end
    end
    if (written && read) begin
      $display("pass  the register write and read were answered");
      passed++;
    end else begin
      $display("FAIL  the register write %s and the read %s", written ? "was answered" : "went unanswered",
               read ? "was answered" : "went unanswered");
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
